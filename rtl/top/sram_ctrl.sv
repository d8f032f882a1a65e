// Pipelined SRAM controller

module sram_ctrl (
  input  logic        clk,
  input  logic        pin_clk,
  // The core reset is used here as a synchronous input only.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [19:0] req_addr,
  input  logic [35:0] req_wdata,
  input  logic        req_pair,
  input  logic [35:0] req_second_wdata,
  output logic        rd_valid,
  output logic [35:0] rd_data,

  output logic        sram_clk,
  output logic [19:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  output logic [3:0]  sram_bw_n
);

  import mastiff_pkg::*;

  localparam int HISTORY = 5;

  // The capture edge is set by the SRAM pipeline and the clock shift, not by the package constant.
  if (SRAM_RD_LATENCY != 6) begin : latency_check
    $error("sram_ctrl returns read data 6 cycles after the request");
  end

  // The pipeline has no reset, so a write that was accepted before a core reset still reaches
  // the pins. rst_n only blocks new requests and cancels read returns.
  /* verilator lint_off PROCASSINIT */
  logic        request_valid  = 1'b0;
  logic        request_write  = 1'b0;
  logic        request_replay = 1'b0;
  logic        write_stage2   = 1'b0;
  logic        write_stage3   = 1'b0;
  logic [SRAM_RD_LATENCY-1:1] read_pending = '0;
  logic [HISTORY-1:0] history_valid = '0;
  logic [2:0]  replay_step    = 3'(HISTORY);
  logic        pair_pending   = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [19:0] request_addr;
  logic [35:0] request_data;
  logic [35:0] data_stage2;
  logic [35:0] data_stage3;
  logic [35:0] capture;
  logic [HISTORY-1:0][19:0] history_addr;
  logic [HISTORY-1:0][35:0] history_data;
  logic        replaying;
  logic        next_valid;
  logic        next_write;
  logic [19:0] next_addr;
  logic [35:0] next_data;
  logic [19:0] pair_addr;
  logic [35:0] pair_data;

  // A core PLL that stops between a core_clk edge and its SRAM clock edge loses that SRAM edge, and
  // the writes in flight then take the data of their neighbours. Keep the last 5 writes, oldest
  // first, and write them again in order after every core reset, while the rest of the core domain
  // is still held in reset. The fifth entry is needed because word 1 of a record can follow the
  // damaged writes after the restart. Rewriting is harmless because no other agent writes the SRAM.
  assign replaying = rst_n && replay_step != 3'(HISTORY);

  // Step through the history once after each reset
  always_ff @(posedge clk) begin
    if (!rst_n)         replay_step <= '0;
    else if (replaying) replay_step <= replay_step + 1'b1;
  end

  // A write with req_pair set is word 0 of a record, and word 1 goes to the odd address in the next
  // cycle from the data held here, even if the core reset asserts in between. The requester issues
  // the same word in that cycle, which is ignored, so a reset can never leave a record half written.
  always_ff @(posedge clk) begin
    pair_pending <= !replaying && !pair_pending && rst_n && req_valid && req_write && req_pair;
    pair_addr    <= {req_addr[19:1], 1'b1};
    pair_data    <= req_second_wdata;
  end

  // Take a replayed write, the second word of a pair or the core request
  always_comb begin
    if (replaying) begin
      next_valid = history_valid[replay_step];
      next_write = 1'b1;
      next_addr  = history_addr[replay_step];
      next_data  = history_data[replay_step];
    end else if (pair_pending) begin
      next_valid = 1'b1;
      next_write = 1'b1;
      next_addr  = pair_addr;
      next_data  = pair_data;
    end else begin
      next_valid = req_valid && rst_n;
      next_write = req_write;
      next_addr  = req_addr;
      next_data  = req_wdata;
    end
  end

  // Register the request
  always_ff @(posedge clk) begin
    request_valid  <= next_valid;
    request_write  <= next_write;
    request_replay <= replaying;
    request_addr   <= next_addr;
    request_data   <= next_data;
  end

  // Record each write taken from the core. It is taken from the request register, so that the
  // history holds exactly the writes that go to the pins, even if the reset asserts at the edge.
  always_ff @(posedge clk) begin
    if (request_valid && request_write && !request_replay) begin
      history_valid <= {1'b1, history_valid[HISTORY-1:1]};
      history_addr  <= {request_addr, history_addr[HISTORY-1:1]};
      history_data  <= {request_data, history_data[HISTORY-1:1]};
    end
  end

  // Delay write data to the second SRAM clock after its address
  always_ff @(posedge clk) begin
    write_stage2 <= request_valid && request_write;
    write_stage3 <= write_stage2;
    data_stage2  <= request_data;
    data_stage3  <= data_stage2;
  end

`ifndef SYNTHESIS
  // Check the free cycle at each change of direction
  always @(posedge clk) begin
    if (next_valid && request_valid && next_write != request_write)
      $error("sram_ctrl: %s requested right after a %s, with no free cycle for the bus to turn",
             next_write ? "write" : "read", next_write ? "read" : "write");
  end

  // Check that the core stays in reset until the replay is over
  always @(posedge clk) begin
    if (replaying && req_valid)
      $error("sram_ctrl: %s requested at %05h during the write replay after a core reset",
             req_write ? "write" : "read", req_addr);
  end

  // Check the pairs
  always @(posedge clk) begin
    if (replaying && pair_pending)
      $error("sram_ctrl: word 1 of the record at %05h meets the write replay", pair_addr);
    if (rst_n && req_valid && req_write && req_pair && req_addr[0])
      $error("sram_ctrl: pair requested at the odd address %05h", req_addr);
    if (rst_n && pair_pending && !(req_valid && req_write && req_addr == pair_addr && req_wdata == pair_data))
      $error("sram_ctrl: the requester's word 1 at %05h is not the held one (%0s %05h %09h, held %09h)",
             pair_addr, req_valid ? (req_write ? "write" : "read") : "no request", req_addr, req_wdata,
             pair_data);
  end
`endif

  // Track reads to the return cycle
  always_ff @(posedge clk) begin
    if (!rst_n) read_pending <= '0;
    else        read_pending <= {read_pending[SRAM_RD_LATENCY-2:1], next_valid && !next_write};
  end

  // Register the read data once in the fabric
  always_ff @(posedge clk) begin
    rd_valid <= read_pending[SRAM_RD_LATENCY-1] && rst_n;
    rd_data  <= capture;
  end

  // Forward the clock
  ODDRX1F clock_out (.SCLK(pin_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));

  // Address and control in the I/O cells. The B-type cells come up at 1 on configuration,
  // so the SRAM stays deselected until the first request.
  for (genvar i = 0; i < 20; i++) begin : address_pins
    OFS1P3DX address_reg (.D(request_addr[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(sram_addr[i]));
  end

  OFS1P3BX chip_enable_reg  (.D(!request_valid), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(sram_ce_n));
  OFS1P3BX write_enable_reg (.D(!(request_valid && request_write)), .SP(1'b1), .SCLK(clk), .PD(1'b0),
                             .Q(sram_we_n));

  // Tie the static controls
  assign sram_adv_ld_n = 1'b0;
  assign sram_oe_n     = 1'b0;
  assign sram_bw_n     = 4'b0000;

  // Data pins with output, tristate and capture registers in the I/O cells
  for (genvar i = 0; i < 36; i++) begin : data_pins
    logic pin_out;
    logic pin_tristate;
    logic pin_in;

    OFS1P3DX data_reg     (.D(data_stage3[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(pin_out));
    OFS1P3BX tristate_reg (.D(!write_stage3), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(pin_tristate));
    BB       pad          (.I(pin_out), .T(pin_tristate), .O(pin_in), .B(sram_dq[i]));
    IFS1P3DX capture_reg  (.D(pin_in), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(capture[i]));
  end

endmodule
