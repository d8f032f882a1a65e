// Fabric stand-ins for out-of-context runs

// The real cells sit in the I/O ring, which an out-of-context run cannot use. These stand-ins
// keep the fabric paths into and out of them timed, and leave the I/O cell timing to the full
// design.

module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);
  assign Z = A;
endmodule

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  logic rise, fall;

  always_ff @(posedge SCLK) rise <= D;
  always_ff @(negedge SCLK) fall <= D;

  // present both halves on the rising edge, as the cell does
  always_ff @(posedge SCLK) begin
    Q0 <= rise;
    Q1 <= fall;
  end
endmodule

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D0,
  input  logic D1,
  input  logic SCLK,
  input  logic RST,
  output logic Q
);
  logic first, second;

  always_ff @(posedge SCLK) begin
    first  <= D0;
    second <= D1;
  end

  assign Q = first ^ second;
endmodule
