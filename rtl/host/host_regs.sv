// Host register file

module host_regs
  import mastiff_pkg::*;
#(
  parameter int READ_WAIT = 3
) (
  input  logic                      core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                      core_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // quad-SPI requests, held in the qspi_sclk domain
  input  logic                      req_toggle,
  input  logic                      req_write,
  input  logic [REG_ADDR_W-1:0]     req_addr,
  input  logic [REG_DATA_W-1:0]     req_wdata,
  input  logic                      pop_toggle,
  output logic [REG_DATA_W-1:0]     rsp_rdata,

  // shadow tables
  output logic                      rule_we,
  output logic [5:0]                rule_index,
  output logic [1:0]                rule_word,
  output logic [31:0]               rule_wdata,
  output logic                      l1_we,
  output logic                      l1_trie,
  output logic [L1_INDEX_W-1:0]     l1_index,
  output logic [L1_ENTRY_W-1:0]     l1_wdata,
  output logic                      profile_we,
  output logic [5:0]                profile_index,
  output logic [1:0]                profile_word,
  output logic [31:0]               profile_wdata,
  output logic                      range_we,
  output logic                      range_trie,
  output logic [5:0]                range_index,
  output logic [5:0]                range_wdata,

  // trie SRAM host port
  output logic                      trie_req_valid,
  input  logic                      trie_req_ready,
  output logic                      trie_req_write,
  output logic [SRAM_ADDR_W-1:0]    trie_req_addr,
  output logic [SRAM_DATA_W-1:0]    trie_req_wdata,
  input  logic                      trie_rd_valid,
  input  logic [SRAM_DATA_W-1:0]    trie_rd_data,

  // meter host operation and event FIFO
  output logic                      meter_valid,
  input  logic                      meter_ready,
  output logic                      meter_write,
  output logic [BUCKET_W-1:0]       meter_bucket,
  output mastiff_pkg::meter_record_t meter_record,
  input  logic                      event_rd_valid,
  input  logic [SRAM_DATA_W-1:0]    event_rd_data,
  output logic                      event_pop,
  input  logic [12:0]               event_count,
  input  logic                      event_lost,

  // commit
  output logic                      commit_request,
  output logic                      shadow_refused,
  output logic                      error_clear,
  input  logic                      commit_busy,
  input  logic                      active_bank,
  input  logic                      write_error,
  output logic                      reuse_valid,
  input  logic                      reuse_ready,
  output logic [BUCKET_W-1:0]       reuse_bucket,

  // supervisor, osc_clk domain
  output logic                      kick_toggle,
  output logic                      arm_toggle,
  output logic                      force_bypass,
  output logic [15:0]               wdog_timeout,
  input  logic                      sup_bypass,
  input  logic                      sup_tx_pll_locked,
  input  logic                      sup_core_pll_locked,
  input  logic [3:0]                sup_rx_alive,
  input  logic                      sup_wdog_lapsed,

  // port counters, port 2*pair + cnt_port
  output logic                      cnt_port,
  output logic [2:0]                cnt_index,
  input  logic [31:0]               cnt_value_a,
  input  logic [31:0]               cnt_value_b,

  // dropped-header sampler
  output logic [4:0]                sample_read_addr,
  input  logic [31:0]               sample_rdata,
  output logic                      sample_write,
  output logic [4:0]                sample_write_addr,
  output logic [1:0]                sample_wdata
);

  // request crossing
  logic req_core, pop_core;
  logic take, pop_new;

  logic                  request_valid;
  logic                  request_write;
  logic [REG_ADDR_W-1:0] request_addr;
  logic [REG_DATA_W-1:0] request_wdata;
  logic [$clog2(READ_WAIT+1)-1:0] read_wait;

  sync_bit req_sync (.clk(core_clk), .d(req_toggle), .q(req_core));
  sync_bit pop_sync (.clk(core_clk), .d(pop_toggle), .q(pop_core));

  // Track the toggles while in reset instead of clearing the seen flags, so that
  // requests made during a core reset are dropped and none is replayed after it.
  /* verilator lint_off PROCASSINIT */
  logic req_seen = 1'b0;
  logic pop_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign take    = core_rst_n && req_core != req_seen && !request_valid;
  assign pop_new = pop_core != pop_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_seen <= req_core;
      pop_seen <= pop_core;
    end else begin
      if (take)    req_seen <= req_core;
      if (pop_new) pop_seen <= pop_core;
    end
  end

  // address decode
  logic sel_rule, sel_profile, sel_range, sel_l1, sel_port;

  assign sel_rule    = request_addr[15:8] == REG_RULE_BASE[15:8];
  assign sel_profile = request_addr[15:8] == REG_PROFILE_BASE[15:8];
  assign sel_range   = request_addr[15:7] == REG_RANGE_BASE[15:7];
  assign sel_l1      = request_addr[15:13] == REG_L1_BASE[15:13];
  assign sel_port    = request_addr[15:6] == REG_PORT_BASE[15:6] && !request_addr[3];

  // sampler window
  logic sel_sample;

  assign sel_sample       = request_addr[15:5] == REG_SAMPLE_CONTROL[15:5];
  assign sample_read_addr = request_addr[4:0];

  // registers
  logic [31:0]            scratch;
  logic [SRAM_ADDR_W-1:0] trie_addr;
  logic [31:0]            trie_data_lo;
  logic [SRAM_DATA_W-1:0] trie_rdata;
  logic                   trie_rdata_valid;
  logic [2:0]             trie_reads;
  logic [BUCKET_W-1:0]    meter_bucket_reg;
  logic [SRAM_DATA_W-1:0] meter_word0;
  logic [SRAM_DATA_W-1:0] meter_word1;
  logic                   event_lost_sticky;
  logic                   wdog_sticky;
  logic                   refused_sticky;

  // status from the supervisor
  logic       bypass_core, tx_locked_core, core_locked_core, lapsed_core;
  logic [3:0] rx_alive_core;

  sync_bit bypass_sync      (.clk(core_clk), .d(sup_bypass),          .q(bypass_core));
  sync_bit tx_locked_sync   (.clk(core_clk), .d(sup_tx_pll_locked),   .q(tx_locked_core));
  sync_bit core_locked_sync (.clk(core_clk), .d(sup_core_pll_locked), .q(core_locked_core));
  sync_bit lapsed_sync      (.clk(core_clk), .d(sup_wdog_lapsed),     .q(lapsed_core));

  for (genvar port = 0; port < 4; port++) begin : g_rx_alive
    sync_bit alive_sync (.clk(core_clk), .d(sup_rx_alive[port]), .q(rx_alive_core[port]));
  end

  // operation ports
  logic trie_busy, meter_busy, reuse_busy;

  // The meter engine drives reuse_ready while its list has room, so a full list reads as busy.
  assign trie_busy  = trie_req_valid;
  assign meter_busy = meter_valid;
  assign reuse_busy = reuse_valid || !reuse_ready;

  logic [31:0] status;

  assign status = {15'b0, reuse_busy, meter_busy, trie_busy, refused_sticky, wdog_sticky, write_error,
                   event_lost_sticky, active_bank, commit_busy, rx_alive_core, 1'b0, core_locked_core,
                   tx_locked_core, bypass_core};

  // counter select
  assign cnt_port  = request_addr[4];
  assign cnt_index = request_addr[2:0];

  // event word read in two halves
  logic       after_event_lo;
  logic       event_lo_valid;
  logic [3:0] event_lo_type;

  // read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (sel_port) begin
      read_value = request_addr[5] ? cnt_value_b : cnt_value_a;
    end else if (sel_sample) begin
      read_value = sample_rdata;
    end else begin
      case (request_addr)
        REG_ID:            read_value = DEVICE_ID;
        REG_VERSION:       read_value = 32'h0001_0000;
        REG_STATUS:        read_value = status;
        REG_WDOG_TIMEOUT:  read_value = {16'b0, wdog_timeout};
        REG_COMMIT:        read_value = {30'b0, active_bank, commit_busy};
        REG_SCRATCH:       read_value = scratch;
        REG_EVENT_LO:      read_value = event_rd_valid ? event_rd_data[31:0] : '0;
        REG_EVENT_HI:      read_value = after_event_lo ?
                                        {event_lo_valid, 27'b0, event_lo_valid ? event_lo_type : 4'h0} :
                                        {event_rd_valid, 27'b0, event_rd_valid ? event_rd_data[35:32] : 4'h0};
        REG_EVENT_COUNT:   read_value = {19'b0, event_count};
        REG_TRIE_ADDR:     read_value = {12'b0, trie_addr};
        REG_TRIE_RDATA_LO: read_value = trie_rdata[31:0];
        REG_TRIE_RDATA_HI: read_value = {trie_rdata_valid, 27'b0, trie_rdata[35:32]};
        REG_METER_BUCKET:  read_value = {13'b0, meter_bucket_reg};
        REG_METER_W0_LO:   read_value = meter_word0[31:0];
        REG_METER_W0_HI:   read_value = {28'b0, meter_word0[35:32]};
        REG_METER_W1_LO:   read_value = meter_word1[31:0];
        REG_METER_W1_HI:   read_value = {28'b0, meter_word1[35:32]};
        default:           read_value = '0;
      endcase
    end
  end

  // Every write completes in the cycle after it is taken. An operation that finds its port
  // busy is refused and flagged instead of waiting, because a waiting request would be
  // overwritten by the next quad-SPI request, which has no way to wait.
  logic execute_write;
  logic table_write;
  logic trie_op, meter_op, reuse_op;
  logic trie_start, meter_start, reuse_start, refuse;

  assign execute_write = request_valid && request_write;
  assign table_write   = execute_write && (sel_rule || sel_profile || sel_range || sel_l1);

  assign trie_op  = execute_write && (request_addr == REG_TRIE_DATA_HI ||
                                      (request_addr == REG_TRIE_CMD && request_wdata == 32'd1));
  assign meter_op = execute_write && request_addr == REG_METER_CMD &&
                    (request_wdata == 32'd1 || request_wdata == 32'd2);
  assign reuse_op = execute_write && request_addr == REG_REUSE;

  assign trie_start  = trie_op && !trie_busy;
  assign meter_start = meter_op && !meter_busy;
  assign reuse_start = reuse_op && !reuse_busy;
  assign refuse      = (trie_op && trie_busy) || (meter_op && meter_busy) || (reuse_op && reuse_busy);

  // An event pushed between the EVENT_LO and EVENT_HI reads of an empty FIFO must not be
  // popped with the EVENT_LO value of the empty FIFO, so EVENT_HI right after EVENT_LO
  // answers with the valid bit and type that EVENT_LO saw.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      after_event_lo <= 1'b0;
      event_lo_valid <= 1'b0;
      event_lo_type  <= '0;
    end else if (request_valid && !request_write && read_wait == '0) begin
      after_event_lo <= request_addr == REG_EVENT_LO;
      event_lo_valid <= event_rd_valid;
      event_lo_type  <= event_rd_data[35:32];
    end else if (execute_write) begin
      after_event_lo <= 1'b0;
    end
  end

  // request sequencing
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
      read_wait     <= '0;
      rsp_rdata     <= '0;
    end else if (take) begin
      request_valid <= 1'b1;
      request_write <= req_write;
      request_addr  <= req_addr;
      request_wdata <= req_wdata;
      read_wait     <= ($clog2(READ_WAIT+1))'(READ_WAIT);
    end else if (request_valid && !request_write) begin
      if (read_wait != '0) begin
        read_wait <= read_wait - 1'b1;
      end else begin
        rsp_rdata     <= read_value;
        request_valid <= 1'b0;
      end
    end else if (execute_write) begin
      request_valid <= 1'b0;
    end
  end

  // Pass each sampler write on a cycle later, so a write in the first cycle after a core reset
  // reaches the sampler after its own reset has ended.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_write      <= 1'b0;
      sample_write_addr <= '0;
      sample_wdata      <= '0;
    end else begin
      sample_write      <= execute_write && sel_sample;
      sample_write_addr <= request_addr[4:0];
      sample_wdata      <= request_wdata[1:0];
    end
  end

  // table writes, gated while a commit is busy
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rule_we        <= 1'b0;
      profile_we     <= 1'b0;
      range_we       <= 1'b0;
      l1_we          <= 1'b0;
      shadow_refused <= 1'b0;
      rule_index     <= '0;
      rule_word      <= '0;
      rule_wdata     <= '0;
      profile_index  <= '0;
      profile_word   <= '0;
      profile_wdata  <= '0;
      range_trie     <= 1'b0;
      range_index    <= '0;
      range_wdata    <= '0;
      l1_trie        <= 1'b0;
      l1_index       <= '0;
      l1_wdata       <= '0;
    end else begin
      shadow_refused <= table_write && commit_busy;
      rule_we       <= table_write && sel_rule && !commit_busy;
      profile_we    <= table_write && sel_profile && !commit_busy;
      range_we      <= table_write && sel_range && !commit_busy;
      l1_we         <= table_write && sel_l1 && !commit_busy;
      rule_index    <= request_addr[7:2];
      rule_word     <= request_addr[1:0];
      rule_wdata    <= request_wdata;
      profile_index <= request_addr[7:2];
      profile_word  <= request_addr[1:0];
      profile_wdata <= request_wdata;
      range_trie    <= request_addr[6];
      range_index   <= request_addr[5:0];
      range_wdata   <= request_wdata[5:0];
      l1_trie       <= request_addr[12];
      l1_index      <= request_addr[11:0];
      l1_wdata      <= request_wdata[L1_ENTRY_W-1:0];
    end
  end

  // control registers, commit, status
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scratch           <= '0;
      commit_request    <= 1'b0;
      error_clear       <= 1'b0;
      event_lost_sticky <= 1'b0;
      wdog_sticky       <= 1'b0;
      refused_sticky    <= 1'b0;
      event_pop         <= 1'b0;
    end else begin
      commit_request <= execute_write && request_addr == REG_COMMIT && request_wdata[0];
      error_clear    <= execute_write && request_addr == REG_STATUS && request_wdata[11];
      event_pop      <= pop_new && event_rd_valid;

      if (execute_write && request_addr == REG_SCRATCH) scratch <= request_wdata;

      if (event_lost)                                                   event_lost_sticky <= 1'b1;
      else if (execute_write && request_addr == REG_STATUS && request_wdata[10]) event_lost_sticky <= 1'b0;

      if (lapsed_core)                                                  wdog_sticky <= 1'b1;
      else if (execute_write && request_addr == REG_STATUS && request_wdata[12]) wdog_sticky <= 1'b0;

      if (refuse) refused_sticky <= 1'b1;
      else if (execute_write && request_addr == REG_STATUS && request_wdata[STATUS_REFUSED]) begin
        refused_sticky <= 1'b0;
      end
    end
  end

  // Supervisor controls and toggles have no core reset, so a core reset can neither re-arm
  // the box nor switch the watchdog off. They are set when the device is configured.
  /* verilator lint_off PROCASSINIT */
  logic        kick_q    = 1'b0;
  logic        arm_q     = 1'b0;
  logic        force_q   = 1'b0;
  logic [15:0] timeout_q = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk) begin
    if (execute_write) begin
      if (request_addr == REG_WDOG_KICK)                        kick_q    <= !kick_q;
      if (request_addr == REG_CONTROL && request_wdata[0])      arm_q     <= !arm_q;
      if (request_addr == REG_CONTROL)                          force_q   <= request_wdata[1];
      if (request_addr == REG_WDOG_TIMEOUT)                     timeout_q <= request_wdata[15:0];
    end
  end

  assign kick_toggle  = kick_q;
  assign arm_toggle   = arm_q;
  assign force_bypass = force_q;
  assign wdog_timeout = timeout_q;

  // trie host port
  logic trie_read_issue, trie_read_waiting, trie_read_start;

  assign trie_read_issue   = trie_req_valid && trie_req_ready && !trie_req_write;
  assign trie_read_waiting = trie_req_valid && !trie_req_write;
  assign trie_read_start   = trie_start && request_addr == REG_TRIE_CMD;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trie_addr        <= '0;
      trie_data_lo     <= '0;
      trie_req_valid   <= 1'b0;
      trie_req_write   <= 1'b0;
      trie_req_addr    <= '0;
      trie_req_wdata   <= '0;
      trie_rdata       <= '0;
      trie_rdata_valid <= 1'b0;
      trie_reads       <= '0;
    end else begin
      if (trie_req_valid && trie_req_ready) trie_req_valid <= 1'b0;

      if (execute_write) begin
        case (request_addr)
          REG_TRIE_ADDR:    trie_addr    <= request_wdata[SRAM_ADDR_W-1:0];
          REG_TRIE_DATA_LO: trie_data_lo <= request_wdata;
          default: ;
        endcase
      end

      if (trie_start) begin
        trie_req_valid <= 1'b1;
        trie_req_addr  <= trie_addr;
        if (request_addr == REG_TRIE_DATA_HI) begin
          trie_req_write <= 1'b1;
          trie_req_wdata <= {request_wdata[3:0], trie_data_lo};
          trie_addr      <= trie_addr + 1'b1;
        end else begin
          trie_req_write   <= 1'b0;
          trie_rdata_valid <= 1'b0;
        end
      end

      // Valid is set only by the last read outstanding, so a repeated TRIE_CMD never
      // shows the data of an earlier read as valid.
      trie_reads <= trie_reads + 3'(trie_read_issue) - 3'(trie_rd_valid);
      if (trie_rd_valid) begin
        trie_rdata <= trie_rd_data;
        if (trie_reads == 3'd1 && !trie_read_waiting && !trie_read_start) begin
          trie_rdata_valid <= 1'b1;
        end
      end
    end
  end

  // meter host operation
  mastiff_pkg::meter_record_t record_regs;

  assign record_regs = record_from_words(meter_word0, meter_word1);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      meter_bucket_reg <= '0;
      meter_word0      <= '0;
      meter_word1      <= '0;
      meter_valid      <= 1'b0;
      meter_write      <= 1'b0;
      meter_bucket     <= '0;
      meter_record     <= '0;
    end else begin
      if (meter_valid && meter_ready) meter_valid <= 1'b0;

      if (execute_write) begin
        case (request_addr)
          REG_METER_BUCKET: meter_bucket_reg   <= request_wdata[BUCKET_W-1:0];
          REG_METER_W0_LO:  meter_word0[31:0]  <= request_wdata;
          REG_METER_W0_HI:  meter_word0[35:32] <= request_wdata[3:0];
          REG_METER_W1_LO:  meter_word1[31:0]  <= request_wdata;
          REG_METER_W1_HI:  meter_word1[35:32] <= request_wdata[3:0];
          default: ;
        endcase
      end

      if (meter_start) begin
        meter_valid  <= 1'b1;
        meter_write  <= request_wdata == 32'd1;
        meter_bucket <= meter_bucket_reg;
        meter_record <= record_regs;
      end
    end
  end

  // reuse list
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reuse_valid  <= 1'b0;
      reuse_bucket <= '0;
    end else begin
      if (reuse_valid && reuse_ready) reuse_valid <= 1'b0;
      if (reuse_start) begin
        reuse_valid  <= 1'b1;
        reuse_bucket <= request_wdata[BUCKET_W-1:0];
      end
    end
  end

endmodule
