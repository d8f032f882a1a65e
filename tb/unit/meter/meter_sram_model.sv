// Meter SRAM model, core side

module meter_sram_model
  import mastiff_pkg::*;
(
  input  logic                   clk,
  input  logic                   req_valid,
  input  logic                   req_write,
  input  logic [SRAM_ADDR_W-1:0] req_addr,
  input  logic [SRAM_DATA_W-1:0] req_wdata,
  input  logic                   req_pair,
  input  logic [SRAM_DATA_W-1:0] req_second_wdata,
  output logic                   rd_valid,
  output logic [SRAM_DATA_W-1:0] rd_data
);

  logic [SRAM_DATA_W-1:0] memory [0:(1 << SRAM_ADDR_W) - 1];
  logic                   pipe_valid [SRAM_RD_LATENCY];
  logic [SRAM_DATA_W-1:0] pipe_data  [SRAM_RD_LATENCY];

  initial begin
    for (int index = 0; index < SRAM_RD_LATENCY; index++) pipe_valid[index] = 1'b0;
  end

  // A write lands at its request, so a later read in request order returns it.
  always @(posedge clk) begin
    if (req_valid && req_write) memory[req_addr] <= req_wdata;
    pipe_valid[0] <= req_valid && !req_write;
    pipe_data[0]  <= memory[req_addr];
    for (int index = 1; index < SRAM_RD_LATENCY; index++) begin
      pipe_valid[index] <= pipe_valid[index - 1];
      pipe_data[index]  <= pipe_data[index - 1];
    end
  end

  // The request is seen in cycle 0 and the data is valid in cycle SRAM_RD_LATENCY.
  assign rd_valid = pipe_valid[SRAM_RD_LATENCY - 1];
  assign rd_data  = pipe_data[SRAM_RD_LATENCY - 1];

  // Count changes of direction, and those with no free cycle between them
  int   turns       = 0;
  int   tight_turns = 0;
  logic seen        = 1'b0;
  logic last_valid  = 1'b0;
  logic last_write  = 1'b0;

  always @(posedge clk) begin
    if (req_valid) begin
      if (seen && req_write != last_write) begin
        turns++;
        if (last_valid) tight_turns++;
      end
      seen       = 1'b1;
      last_write = req_write;
    end
    last_valid = req_valid;
  end

  // Count pairs, and those whose word 1 did not follow word 0 at once with the same data
  int                     pairs       = 0;
  int                     split_pairs = 0;
  logic                   pair_open   = 1'b0;
  logic [SRAM_ADDR_W-1:0] pair_addr;
  logic [SRAM_DATA_W-1:0] pair_data;

  always @(posedge clk) begin
    if (pair_open && !(req_valid && req_write && req_addr == pair_addr && req_wdata == pair_data))
      split_pairs++;
    pair_open = req_valid && req_write && req_pair;
    if (pair_open) begin
      pairs++;
      pair_addr = {req_addr[SRAM_ADDR_W-1:1], 1'b1};
      pair_data = req_second_wdata;
    end
  end

endmodule
