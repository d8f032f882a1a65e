// Core clock domain

module core_top (
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  // descriptors and decisions, index 0 for pair A and 1 for pair B
  input  logic [1:0]                desc_valid,
  output logic [1:0]                desc_ready,
  input  mastiff_pkg::descriptor_t  desc_a,
  input  mastiff_pkg::descriptor_t  desc_b,
  output logic [1:0]                dec_valid,
  input  logic [1:0]                dec_ready,
  output mastiff_pkg::decision_t    dec,

  // trie SRAM controller
  output logic                      trie_req_valid,
  output logic                      trie_req_write,
  output logic [19:0]               trie_req_addr,
  output logic [35:0]               trie_req_wdata,
  input  logic                      trie_rd_valid,
  input  logic [35:0]               trie_rd_data,

  // meter SRAM controller
  output logic                      meter_req_valid,
  output logic                      meter_req_write,
  output logic [19:0]               meter_req_addr,
  output logic [35:0]               meter_req_wdata,
  output logic                      meter_req_pair,
  output logic [35:0]               meter_req_second_wdata,
  input  logic                      meter_rd_valid,
  input  logic [35:0]               meter_rd_data,

  // quad-SPI requests
  input  logic                      host_req_toggle,
  input  logic                      host_req_write,
  input  logic [15:0]               host_req_addr,
  input  logic [31:0]               host_req_wdata,
  input  logic                      host_pop_toggle,
  output logic [31:0]               host_rsp_rdata,

  // supervisor
  output logic                      kick_toggle,
  output logic                      arm_toggle,
  output logic                      force_bypass,
  output logic [15:0]               wdog_timeout,
  input  logic                      sup_bypass,
  input  logic                      sup_tx_pll_locked,
  input  logic                      sup_core_pll_locked,
  input  logic [3:0]                sup_rx_alive,
  input  logic                      sup_wdog_lapsed,

  // port counters
  output logic                      cnt_port,
  output logic [2:0]                cnt_index,
  input  logic [31:0]               cnt_value_a,
  input  logic [31:0]               cnt_value_b,

  // dropped-header sampler
  output logic [4:0]                sample_read_addr,
  input  logic [31:0]               sample_rdata,
  output logic                      sample_write,
  output logic [4:0]                sample_write_addr,
  output logic [1:0]                sample_wdata,

  output logic                      event_pending
);

  import mastiff_pkg::*;

  // table writes
  logic                  rule_we;
  logic [5:0]            rule_index;
  logic [1:0]            rule_word;
  logic [31:0]           rule_wdata;
  logic                  l1_we;
  logic                  l1_trie;
  logic [L1_INDEX_W-1:0] l1_index;
  logic [L1_ENTRY_W-1:0] l1_wdata;
  logic                  profile_we;
  logic [5:0]            profile_index;
  logic [1:0]            profile_word;
  logic [31:0]           profile_wdata;
  logic                  range_we;
  logic                  range_trie;
  logic [5:0]            range_index;
  logic [5:0]            range_wdata;

  // host access to the trie SRAM and the meter
  logic                  trie_host_valid;
  logic                  trie_host_ready;
  logic                  trie_host_write;
  logic [19:0]           trie_host_addr;
  logic [35:0]           trie_host_wdata;
  logic                  trie_host_rd_valid;
  logic [35:0]           trie_host_rd_data;
  logic                  meter_host_valid;
  logic                  meter_host_ready;
  logic                  meter_host_write;
  logic [BUCKET_W-1:0]   meter_host_bucket;
  meter_record_t         meter_host_record;
  logic                  event_rd_valid;
  logic [35:0]           event_rd_data;
  logic                  event_pop;
  logic [12:0]           event_count;
  logic                  event_lost;

  // commit
  logic [1:0]            enter_valid;
  logic [1:0]            enter_epoch;
  logic                  retire_valid;
  logic                  retire_epoch;
  logic                  commit_request;
  logic                  shadow_refused;
  logic                  error_clear;
  logic                  active_bank;
  logic                  commit_busy;
  logic                  commit_pulse;
  logic                  write_error;
  logic                  reuse_valid;
  logic                  reuse_ready;
  logic [BUCKET_W-1:0]   reuse_bucket;
  logic                  reuse_pending;
  logic                  old_epoch_empty;

  // packet and refill operations
  logic                  pkt_valid;
  logic                  pkt_ready;
  meter_req_t            pkt;
  logic                  refill_valid;
  logic                  refill_ready;
  logic [BUCKET_W-1:0]   refill_bucket;
  // The pass pulse is for the testbench only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  refill_pass_done;
  /* verilator lint_on UNUSEDSIGNAL */

  // Meter log, read by the testbench through the hierarchy
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  log_valid;
  logic [1:0]            log_kind;
  logic                  log_port;
  logic [15:0]           log_frame_no;
  logic                  log_epoch;
  logic                  log_hit0;
  logic [BUCKET_W-1:0]   log_bucket0;
  logic                  log_hit1;
  logic [BUCKET_W-1:0]   log_bucket1;
  logic [LEN_W-1:0]      log_charge_len;
  logic                  log_forward;
  meter_record_t         log_record0;
  meter_record_t         log_record1;
  logic [1:0]            log_in_flight;
  /* verilator lint_on UNUSEDSIGNAL */

  lookup_path lookup (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc0          (desc_a),
    .desc1          (desc_b),
    .active_bank    (active_bank),
    .reuse_pending  (reuse_pending),
    .enter_valid    (enter_valid),
    .enter_epoch    (enter_epoch),
    .rule_we        (rule_we),
    .rule_index     (rule_index),
    .rule_word      (rule_word),
    .rule_wdata     (rule_wdata),
    .l1_we          (l1_we),
    .l1_trie        (l1_trie),
    .l1_index       (l1_index),
    .l1_wdata       (l1_wdata),
    .host_req_valid (trie_host_valid),
    .host_req_ready (trie_host_ready),
    .host_req_write (trie_host_write),
    .host_req_addr  (trie_host_addr),
    .host_req_wdata (trie_host_wdata),
    .host_rd_valid  (trie_host_rd_valid),
    .host_rd_data   (trie_host_rd_data),
    .sram_req_valid (trie_req_valid),
    .sram_req_write (trie_req_write),
    .sram_req_addr  (trie_req_addr),
    .sram_req_wdata (trie_req_wdata),
    .sram_rd_valid  (trie_rd_valid),
    .sram_rd_data   (trie_rd_data),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt            (pkt)
  );

  meter_engine meter (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt            (pkt),
    .refill_valid   (refill_valid),
    .refill_ready   (refill_ready),
    .refill_bucket  (refill_bucket),
    .host_valid     (meter_host_valid),
    .host_ready     (meter_host_ready),
    .host_write     (meter_host_write),
    .host_bucket    (meter_host_bucket),
    .host_record    (meter_host_record),
    .profile_we     (profile_we),
    .profile_index  (profile_index),
    .profile_word   (profile_word),
    .profile_wdata  (profile_wdata),
    .range_we       (range_we),
    .range_trie     (range_trie),
    .range_index    (range_index),
    .range_wdata    (range_wdata),
    .active_bank    (active_bank),
    .old_epoch_empty (old_epoch_empty),
    .reuse_pending  (reuse_pending),
    .reuse_valid    (reuse_valid),
    .reuse_ready    (reuse_ready),
    .reuse_bucket   (reuse_bucket),
    .commit_pulse   (commit_pulse),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec            (dec),
    .event_rd_valid (event_rd_valid),
    .event_rd_data  (event_rd_data),
    .event_pop      (event_pop),
    .event_count    (event_count),
    .event_lost     (event_lost),
    .retire_valid   (retire_valid),
    .retire_epoch   (retire_epoch),
    .sram_req_valid (meter_req_valid),
    .sram_req_write (meter_req_write),
    .sram_req_addr  (meter_req_addr),
    .sram_req_wdata (meter_req_wdata),
    .sram_req_pair  (meter_req_pair),
    .sram_req_second_wdata (meter_req_second_wdata),
    .sram_rd_valid  (meter_rd_valid),
    .sram_rd_data   (meter_rd_data),
    .log_valid      (log_valid),
    .log_kind       (log_kind),
    .log_port       (log_port),
    .log_frame_no   (log_frame_no),
    .log_epoch      (log_epoch),
    .log_hit0       (log_hit0),
    .log_bucket0    (log_bucket0),
    .log_hit1       (log_hit1),
    .log_bucket1    (log_bucket1),
    .log_charge_len (log_charge_len),
    .log_forward    (log_forward),
    .log_record0    (log_record0),
    .log_record1    (log_record1),
    .log_in_flight  (log_in_flight)
  );

  refill_walker refill (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .enable        (1'b1),
    .refill_valid  (refill_valid),
    .refill_ready  (refill_ready),
    .refill_bucket (refill_bucket),
    .pass_done     (refill_pass_done)
  );

  host_regs registers (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .req_toggle          (host_req_toggle),
    .req_write           (host_req_write),
    .req_addr            (host_req_addr),
    .req_wdata           (host_req_wdata),
    .pop_toggle          (host_pop_toggle),
    .rsp_rdata           (host_rsp_rdata),
    .rule_we             (rule_we),
    .rule_index          (rule_index),
    .rule_word           (rule_word),
    .rule_wdata          (rule_wdata),
    .l1_we               (l1_we),
    .l1_trie             (l1_trie),
    .l1_index            (l1_index),
    .l1_wdata            (l1_wdata),
    .profile_we          (profile_we),
    .profile_index       (profile_index),
    .profile_word        (profile_word),
    .profile_wdata       (profile_wdata),
    .range_we            (range_we),
    .range_trie          (range_trie),
    .range_index         (range_index),
    .range_wdata         (range_wdata),
    .trie_req_valid      (trie_host_valid),
    .trie_req_ready      (trie_host_ready),
    .trie_req_write      (trie_host_write),
    .trie_req_addr       (trie_host_addr),
    .trie_req_wdata      (trie_host_wdata),
    .trie_rd_valid       (trie_host_rd_valid),
    .trie_rd_data        (trie_host_rd_data),
    .meter_valid         (meter_host_valid),
    .meter_ready         (meter_host_ready),
    .meter_write         (meter_host_write),
    .meter_bucket        (meter_host_bucket),
    .meter_record        (meter_host_record),
    .event_rd_valid      (event_rd_valid),
    .event_rd_data       (event_rd_data),
    .event_pop           (event_pop),
    .event_count         (event_count),
    .event_lost          (event_lost),
    .commit_request      (commit_request),
    .shadow_refused      (shadow_refused),
    .error_clear         (error_clear),
    .commit_busy         (commit_busy),
    .active_bank         (active_bank),
    .write_error         (write_error),
    .reuse_valid         (reuse_valid),
    .reuse_ready         (reuse_ready),
    .reuse_bucket        (reuse_bucket),
    .kick_toggle         (kick_toggle),
    .arm_toggle          (arm_toggle),
    .force_bypass        (force_bypass),
    .wdog_timeout        (wdog_timeout),
    .sup_bypass          (sup_bypass),
    .sup_tx_pll_locked   (sup_tx_pll_locked),
    .sup_core_pll_locked (sup_core_pll_locked),
    .sup_rx_alive        (sup_rx_alive),
    .sup_wdog_lapsed     (sup_wdog_lapsed),
    .cnt_port            (cnt_port),
    .cnt_index           (cnt_index),
    .cnt_value_a         (cnt_value_a),
    .cnt_value_b         (cnt_value_b),
    .sample_read_addr    (sample_read_addr),
    .sample_rdata        (sample_rdata),
    .sample_write        (sample_write),
    .sample_write_addr   (sample_write_addr),
    .sample_wdata        (sample_wdata)
  );

  commit_seq commit (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .commit_request (commit_request),
    .enter_valid    (enter_valid),
    .enter_epoch    (enter_epoch),
    .retire_valid   (retire_valid),
    .retire_epoch   (retire_epoch),
    .shadow_refused (shadow_refused),
    .error_clear    (error_clear),
    .reuse_pending  (reuse_pending),
    .active_bank    (active_bank),
    .old_epoch_empty (old_epoch_empty),
    .busy           (commit_busy),
    .commit_pulse   (commit_pulse),
    .write_error    (write_error)
  );

  // Flag waiting events for the host interrupt
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) event_pending <= 1'b0;
    else             event_pending <= event_rd_valid;
  end

endmodule
