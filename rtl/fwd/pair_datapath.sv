// Bump-in-the-wire pair datapath

module pair_datapath
  import mastiff_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PAIR = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  // upstream port, inspected on receive
  input  logic        up_rx_clk,
  input  logic [3:0]  up_rxd,
  input  logic        up_rx_ctl,
  input  logic        up_rx_arst_n,
  output logic [3:0]  up_txd,
  output logic        up_tx_ctl,

  // protected port
  input  logic        prot_rx_clk,
  input  logic [3:0]  prot_rxd,
  input  logic        prot_rx_ctl,
  input  logic        prot_rx_arst_n,
  output logic [3:0]  prot_txd,
  output logic        prot_tx_ctl,

  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        bypass,

  // core side
  output logic        desc_valid,
  input  logic        desc_ready,
  output descriptor_t desc,
  input  logic        dec_valid,
  output logic        dec_ready,
  input  decision_t   dec,

  // dropped-header sampler, tx_clk
  output logic        drop_valid,
  output logic        drop_first,
  output logic        drop_last,
  output logic [7:0]  drop_data,
  output logic [1:0]  drop_reason,
  output logic        drop_cut,

  // port counters, core_clk
  input  logic        cnt_port,
  input  logic [2:0]  cnt_index,
  output logic [31:0] cnt_value
);

  // The 4 us bound alone needs about 530 entries (500 bytes at line rate plus two words a frame).
  // 2,048 entries also hold a whole 1,518-byte frame whose decision was lost together with the
  // next frame up to its own decision, so a lost decision costs no overrun.
  localparam int HOLD_LOG2 = 11;

  // The buffer ticks every 16 tx cycles (128 ns). A head frame still without a decision 49 ticks
  // after its start stamp is dropped as a lost decision, 6.1 to 6.3 us after its first byte was
  // written. A decision that meets the 4 us bound comes at least 2 us earlier, so only a lost one
  // waits that long.
  localparam int TICK_LOG2     = 4;
  localparam int TIMEOUT_TICKS = 49;

  // upstream receive
  logic        up_rx_rst_n;
  logic        up_start, up_byte_valid, up_end, up_fcs_good, up_error;
  logic [7:0]  up_byte;
  logic [10:0] up_length;

  reset_sync up_rx_reset (.clk(up_rx_clk), .arst_n(up_rx_arst_n), .rst_n(up_rx_rst_n));

  rgmii_rx up_mac (
    .rx_clk       (up_rx_clk),
    .rst_n        (up_rx_rst_n),
    .rxd          (up_rxd),
    .rx_ctl       (up_rx_ctl),
    .frame_start  (up_start),
    .byte_valid   (up_byte_valid),
    .byte_data    (up_byte),
    .frame_end    (up_end),
    .end_fcs_good (up_fcs_good),
    .end_error    (up_error),
    .end_length   (up_length)
  );

  // Frame numbers run on from power-up, never from a receive reset, so decisions of frames
  // flushed by a reset always compare as older than the frames that follow.
  /* verilator lint_off PROCASSINIT */
  logic [FRAME_NO_W-1:0] up_frame_no = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge up_rx_clk) begin
    if (up_start) up_frame_no <= up_frame_no + 1'b1;
  end

  // descriptors to the core
  logic        parsed_valid;
  descriptor_t parsed;

  ipv4_parser parser (
    .rx_clk      (up_rx_clk),
    .rst_n       (up_rx_rst_n),
    .in_start    (up_start),
    .frame_no    (up_frame_no),
    .in_valid    (up_byte_valid),
    .in_byte     (up_byte),
    .in_end      (up_end),
    .desc_valid  (parsed_valid),
    .desc        (parsed)
  );

  // A descriptor the FIFO cannot take is dropped, and the forwarder then counts its frame as lost.
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH($bits(descriptor_t)), .DEPTH_LOG2(4)) descriptor_fifo (
    .arst_n (up_rx_arst_n && core_rst_n),
    .wclk   (up_rx_clk),
    .wvalid (parsed_valid),
    .wready (),
    .wdata  (parsed),
    .rclk   (core_clk),
    .rvalid (desc_valid),
    .rready (desc_ready),
    .rdata  (desc)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // decisions from the core
  logic      decision_valid, decision_ready;
  decision_t decision;

  async_fifo #(.WIDTH($bits(decision_t)), .DEPTH_LOG2(4)) decision_fifo (
    .arst_n (tx_rst_n && core_rst_n),
    .wclk   (core_clk),
    .wvalid (dec_valid),
    .wready (dec_ready),
    .wdata  (dec),
    .rclk   (tx_clk),
    .rvalid (decision_valid),
    .rready (decision_ready),
    .rdata  (decision)
  );

  // inspected hold buffer
  logic                 inspect_overrun, inspect_flush, inspect_valid, inspect_pop, inspect_skip;
  logic                 inspect_complete;
  logic [17:0]          inspect_entry;
  logic [HOLD_LOG2:0]   inspect_avail;
  logic [2:0]           inspect_status;
  logic [7:0]           inspect_time;

  hold_buffer #(.DEPTH_LOG2(HOLD_LOG2), .TICK_LOG2(TICK_LOG2)) inspect_buffer (
    .arst_n        (up_rx_arst_n && tx_rst_n),
    .wclk          (up_rx_clk),
    .frame_start   (up_start),
    .frame_no      (up_frame_no),
    .byte_valid    (up_byte_valid),
    .byte_data     (up_byte),
    .frame_end     (up_end),
    .end_status    ({up_error, up_fcs_good}),
    .overrun       (inspect_overrun),
    .rclk          (tx_clk),
    .read_flush    (inspect_flush),
    .entry_valid   (inspect_valid),
    .entry         (inspect_entry),
    .entry_pop     (inspect_pop),
    .skip          (inspect_skip),
    .avail         (inspect_avail),
    .read_time     (inspect_time),
    .head_complete (inspect_complete),
    .head_status   (inspect_status)
  );

  // protected receive
  logic        prot_rx_rst_n;
  logic        prot_start, prot_byte_valid, prot_end, prot_fcs_good, prot_error;
  logic [7:0]  prot_byte;
  logic [10:0] prot_length;

  reset_sync prot_rx_reset (.clk(prot_rx_clk), .arst_n(prot_rx_arst_n), .rst_n(prot_rx_rst_n));

  rgmii_rx prot_mac (
    .rx_clk       (prot_rx_clk),
    .rst_n        (prot_rx_rst_n),
    .rxd          (prot_rxd),
    .rx_ctl       (prot_rx_ctl),
    .frame_start  (prot_start),
    .byte_valid   (prot_byte_valid),
    .byte_data    (prot_byte),
    .frame_end    (prot_end),
    .end_fcs_good (prot_fcs_good),
    .end_error    (prot_error),
    .end_length   (prot_length)
  );

  // return buffer
  logic                 return_overrun, return_flush, return_valid, return_pop, return_skip;
  logic                 return_complete;
  logic [17:0]          return_entry;
  logic [HOLD_LOG2:0]   return_avail;
  logic [2:0]           return_status;
  logic [7:0]           return_time;

  hold_buffer #(.DEPTH_LOG2(HOLD_LOG2), .TICK_LOG2(TICK_LOG2)) return_buffer (
    .arst_n        (prot_rx_arst_n && tx_rst_n),
    .wclk          (prot_rx_clk),
    .frame_start   (prot_start),
    .frame_no      ('0),
    .byte_valid    (prot_byte_valid),
    .byte_data     (prot_byte),
    .frame_end     (prot_end),
    .end_status    ({prot_error, prot_fcs_good}),
    .overrun       (return_overrun),
    .rclk          (tx_clk),
    .read_flush    (return_flush),
    .entry_valid   (return_valid),
    .entry         (return_entry),
    .entry_pop     (return_pop),
    .skip          (return_skip),
    .avail         (return_avail),
    .read_time     (return_time),
    .head_complete (return_complete),
    .head_status   (return_status)
  );

  // forwarders
  logic       bypass_tx;
  logic       prot_en, prot_er, up_en, up_er;
  logic [7:0] prot_data, up_data;
  logic       prot_sent, meter_drop, lost, cut, up_sent;

  sync_bit bypass_sync (.clk(tx_clk), .d(bypass), .q(bypass_tx));

  forwarder #(.INSPECT(1'b1), .DEPTH_LOG2(HOLD_LOG2), .TIMEOUT_TICKS(TIMEOUT_TICKS)) inspect_forwarder (
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .bypass           (bypass_tx),
    .read_flush       (inspect_flush),
    .entry_valid      (inspect_valid),
    .entry            (inspect_entry),
    .entry_pop        (inspect_pop),
    .skip             (inspect_skip),
    .avail            (inspect_avail),
    .read_time        (inspect_time),
    .head_complete    (inspect_complete),
    .head_status      (inspect_status),
    .dec_valid        (decision_valid),
    .dec_ready        (decision_ready),
    .dec              (decision),
    .out_en           (prot_en),
    .out_er           (prot_er),
    .out_data         (prot_data),
    .drop_valid       (drop_valid),
    .drop_first       (drop_first),
    .drop_last        (drop_last),
    .drop_data        (drop_data),
    .drop_reason      (drop_reason),
    .drop_cut         (drop_cut),
    .count_sent       (prot_sent),
    .count_meter_drop (meter_drop),
    .count_lost       (lost),
    .count_cut        (cut)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  forwarder #(.INSPECT(1'b0), .DEPTH_LOG2(HOLD_LOG2), .TIMEOUT_TICKS(TIMEOUT_TICKS)) return_forwarder (
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .bypass           (1'b0),
    .read_flush       (return_flush),
    .entry_valid      (return_valid),
    .entry            (return_entry),
    .entry_pop        (return_pop),
    .skip             (return_skip),
    .avail            (return_avail),
    .read_time        (return_time),
    .head_complete    (return_complete),
    .head_status      (return_status),
    .dec_valid        (1'b0),
    .dec_ready        (),
    .dec              ('0),
    .out_en           (up_en),
    .out_er           (up_er),
    .out_data         (up_data),
    .drop_valid       (),
    .drop_first       (),
    .drop_last        (),
    .drop_data        (),
    .drop_reason      (),
    .drop_cut         (),
    .count_sent       (up_sent),
    .count_meter_drop (),
    .count_lost       (),
    .count_cut        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  rgmii_tx prot_tx_mac (
    .tx_clk     (tx_clk),
    .rst_n      (tx_rst_n),
    .frame_en   (prot_en),
    .frame_er   (prot_er),
    .frame_data (prot_data),
    .txd        (prot_txd),
    .tx_ctl     (prot_tx_ctl)
  );

  rgmii_tx up_tx_mac (
    .tx_clk     (tx_clk),
    .rst_n      (tx_rst_n),
    .frame_en   (up_en),
    .frame_er   (up_er),
    .frame_data (up_data),
    .txd        (up_txd),
    .tx_ctl     (up_tx_ctl)
  );

  // port counters
  logic [3:0][31:0] up_counts, prot_counts;
  logic [4:0][31:0] tx_counts;

  counter_bank #(.COUNT(4)) up_counters (
    .src_clk   (up_rx_clk),
    .increment ({{10'd0, inspect_overrun},
                 {10'd0, up_end && (!up_fcs_good || up_error)},
                 up_end ? up_length : 11'd0,
                 {10'd0, up_end}}),
    .core_clk  (core_clk),
    .value     (up_counts)
  );

  counter_bank #(.COUNT(4)) prot_counters (
    .src_clk   (prot_rx_clk),
    .increment ({{10'd0, return_overrun},
                 {10'd0, prot_end && (!prot_fcs_good || prot_error)},
                 prot_end ? prot_length : 11'd0,
                 {10'd0, prot_end}}),
    .core_clk  (core_clk),
    .value     (prot_counts)
  );

  counter_bank #(.COUNT(5)) tx_counters (
    .src_clk   (tx_clk),
    .increment ({{10'd0, cut}, {10'd0, lost}, {10'd0, meter_drop}, {10'd0, prot_sent}, {10'd0, up_sent}}),
    .core_clk  (core_clk),
    .value     (tx_counts)
  );

  // select a counter for the register bus
  always_comb begin
    cnt_value = '0;
    if (!cnt_port) begin
      case (cnt_index)
        3'd0: cnt_value = up_counts[0];
        3'd1: cnt_value = up_counts[1];
        3'd2: cnt_value = up_counts[2];
        3'd3: cnt_value = tx_counts[0];
        3'd4: cnt_value = tx_counts[2];
        3'd5: cnt_value = tx_counts[3];
        3'd6: cnt_value = up_counts[3];
        3'd7: cnt_value = tx_counts[4];
        default: ;
      endcase
    end else begin
      case (cnt_index)
        3'd0: cnt_value = prot_counts[0];
        3'd1: cnt_value = prot_counts[1];
        3'd2: cnt_value = prot_counts[2];
        3'd3: cnt_value = tx_counts[1];
        3'd6: cnt_value = prot_counts[3];
        default: ;
      endcase
    end
  end

endmodule
