// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic [1:0] stages;

  // Keep every instance. Synthesis would otherwise merge synchronizers that share a clock and a
  // reset, and the merged one serves loads that may sit across the die.
  (* keep *)
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) stages <= 2'b00;
    else         stages <= {stages[0], 1'b1};
  end

  assign rst_n = stages[1];

endmodule
