// Trie SRAM model, core side

module trie_sram_model
  import mastiff_pkg::*;
(
  input  logic                   clk,
  input  logic                   req_valid,
  input  logic                   req_write,
  input  logic [SRAM_ADDR_W-1:0] req_addr,
  input  logic [SRAM_DATA_W-1:0] req_wdata,
  output logic                   rd_valid,
  output logic [SRAM_DATA_W-1:0] rd_data
);

  logic [SRAM_DATA_W-1:0] memory [1 << SRAM_ADDR_W];

  logic [SRAM_RD_LATENCY-1:0] valid_pipe = '0;
  logic [SRAM_DATA_W-1:0]     data_pipe [SRAM_RD_LATENCY];

  // Write at the request so that a later read in request order sees the new word.
  always @(posedge clk) begin
    if (req_valid && req_write) memory[req_addr] <= req_wdata;
    valid_pipe   <= {valid_pipe[SRAM_RD_LATENCY-2:0], req_valid && !req_write};
    data_pipe[0] <= memory[req_addr];
    for (int k = 1; k < SRAM_RD_LATENCY; k++) data_pipe[k] <= data_pipe[k-1];
  end

  assign rd_valid = valid_pipe[SRAM_RD_LATENCY-1];
  assign rd_data  = data_pipe[SRAM_RD_LATENCY-1];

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

endmodule
