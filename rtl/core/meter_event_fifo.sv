// Meter event FIFO

module meter_event_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  wvalid,
  input  logic [WIDTH-1:0]      wdata,
  output logic                  full,

  output logic                  rvalid,
  output logic [WIDTH-1:0]      rdata,
  input  logic                  rready,

  output logic [DEPTH_LOG2:0]   count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]      memory [DEPTH];
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;
  logic [DEPTH_LOG2:0]   stored;
  logic                  push;
  logic                  fetch;
  logic                  move;
  logic                  take;
  logic [WIDTH-1:0]      read_word;
  logic                  read_full;

  logic [DEPTH_LOG2:0] count_next;

  // The read word and the output register count toward the depth, so count never passes DEPTH.
  assign push       = wvalid && !full;
  assign count_next = count + (DEPTH_LOG2 + 1)'(push) - (DEPTH_LOG2 + 1)'(take);
  assign take  = rvalid && rready;
  assign move  = read_full && (!rvalid || take);
  assign fetch = (stored != '0) && (!read_full || move);

  // Write port
  always_ff @(posedge clk) begin
    if (push) memory[write_pointer] <= wdata;
  end

  // Read port
  always_ff @(posedge clk) begin
    if (fetch) read_word <= memory[read_pointer];
  end

  // Copy the read word into a fabric register before it leaves. The EBRs can be placed far from
  // the register file, and their slow output and word mux would otherwise feed its read mux.
  always_ff @(posedge clk) begin
    if (move) rdata <= read_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_full     <= 1'b0;
      rvalid        <= 1'b0;
      count         <= '0;
      full          <= 1'b0;
    end else begin
      if (push)  write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer  <= read_pointer + 1'b1;
      stored <= stored + (DEPTH_LOG2 + 1)'(push) - (DEPTH_LOG2 + 1)'(fetch);
      if (fetch)     read_full <= 1'b1;
      else if (move) read_full <= 1'b0;
      if (move)      rvalid <= 1'b1;
      else if (take) rvalid <= 1'b0;
      count <= count_next;
      full  <= count_next == (DEPTH_LOG2 + 1)'(DEPTH);
    end
  end

endmodule
