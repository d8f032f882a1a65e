// Level synchronizer

module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // power-up value only, so the chain has no reset to cross
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [STAGES-1:0] stages = '0;
  /* verilator lint_on PROCASSINIT */

  // kept apart from identical chains, as in the reset synchronizer
  (* keep *)
  always_ff @(posedge clk) stages <= {stages[STAGES-2:0], d};

  assign q = stages[STAGES-1];

endmodule
