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

  // The capture edge is set by the SRAM pipeline and the clock shift, not by the package constant.
  if (SRAM_RD_LATENCY != 6) begin : latency_check
    $error("sram_ctrl returns read data 6 cycles after the request");
  end

  // The pipeline has no reset, so a write that was accepted before a core reset still reaches
  // the pins with its own data. rst_n only blocks new requests and cancels read returns.
  /* verilator lint_off PROCASSINIT */
  logic        request_valid  = 1'b0;
  logic        request_write  = 1'b0;
  logic        write_stage2   = 1'b0;
  logic        write_stage3   = 1'b0;
  logic [SRAM_RD_LATENCY-1:1] read_pending = '0;
  /* verilator lint_on PROCASSINIT */
  logic [19:0] request_addr;
  logic [35:0] request_data;
  logic [35:0] data_stage2;
  logic [35:0] data_stage3;
  logic [35:0] capture;

  // Register the request
  always_ff @(posedge clk) begin
    request_valid <= req_valid && rst_n;
    request_write <= req_write;
    request_addr  <= req_addr;
    request_data  <= req_wdata;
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
    if (rst_n && req_valid && request_valid && req_write != request_write)
      $error("sram_ctrl: %s requested right after a %s, with no free cycle for the bus to turn",
             req_write ? "write" : "read", req_write ? "read" : "write");
  end
`endif

  // Track reads to the return cycle
  always_ff @(posedge clk) begin
    if (!rst_n) read_pending <= '0;
    else        read_pending <= {read_pending[SRAM_RD_LATENCY-2:1], req_valid && !req_write};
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
