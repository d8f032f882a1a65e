// ECP5 primitive models for simulation

// Every primitive shares this one file.
/* verilator lint_off DECLFILENAME */

// Pad delays of the I/O cells in ps, assumed until routed figures replace them: output register or
// ODDR clock to pad, and pad to input register.
`ifndef ECP5_IO_OUT_PS
`define ECP5_IO_OUT_PS 3000
`endif
`ifndef ECP5_IO_IN_PS
`define ECP5_IO_IN_PS 1000
`endif

// I/O buffers and I/O flip-flops. Yosys cells_sim.v defines these too, so define ECP5_CELLS_SIM
// when you simulate a synthesized netlist together with it.
`ifndef ECP5_CELLS_SIM

module BB (
  input  wire I,
  input  wire T,
  output wire O,
  inout  wire B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

module IB (
  input  wire I,
  output wire O
);
  assign O = I;
endmodule

module OB (
  input  wire I,
  output wire O
);
  assign O = I;
endmodule

// Power-up values follow GSR: the D types start at 0, the B types at 1.
module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SP,
  input  wire SCLK,
  input  wire CD,
  output reg  Q
);
  timeunit 1ps;
  timeprecision 1ps;

  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD)
    if (CD) Q <= #(`ECP5_IO_OUT_PS) 1'b0;
    else if (SP) Q <= #(`ECP5_IO_OUT_PS) D;
endmodule

module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SP,
  input  wire SCLK,
  input  wire PD,
  output reg  Q
);
  timeunit 1ps;
  timeprecision 1ps;

  initial Q = 1'b1;
  always @(posedge SCLK or posedge PD)
    if (PD) Q <= #(`ECP5_IO_OUT_PS) 1'b1;
    else if (SP) Q <= #(`ECP5_IO_OUT_PS) D;
endmodule

module IFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SP,
  input  wire SCLK,
  input  wire CD,
  output reg  Q
);
  timeunit 1ps;
  timeprecision 1ps;

  wire pad = D;
  wire #(`ECP5_IO_IN_PS) delayed = pad;

  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= delayed;
endmodule

`endif

// The simulation has no clock network, so the IDDRX1F model takes each sample this long after the
// SCLK edge at its pin, where the hardware clock reaches the cell (assumed t_inj - t_in). It stops
// the run when D changes closer to a sample than the setup or hold time plus the path mismatch.
`ifndef ECP5_IO_INJECTION_PS
`define ECP5_IO_INJECTION_PS 2250
`endif
`ifndef ECP5_IO_WINDOW_PS
`define ECP5_IO_WINDOW_PS 700
`endif

// Q0 is the sample taken on a rising SCLK edge and Q1 the sample taken on the falling edge that
// follows it. Both appear together on the next rising edge.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);
  timeunit 1ps;
  timeprecision 1ps;

  reg rise_sample = 1'b0;
  reg fall_sample = 1'b0;

  initial begin
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end

  // Sample after the clock injection. The delayed copy of SCLK keeps every edge, because the
  // injection is shorter than half a period.
  wire sclk_late;
  assign #(`ECP5_IO_INJECTION_PS) sclk_late = SCLK;

  time last_change = 0;
  time last_sample = 0;

  always @(posedge sclk_late) begin
    if ($time - last_change < `ECP5_IO_WINDOW_PS)
      $fatal(1, "IDDRX1F %m: D changed %0d ps before the sample", $time - last_change);
    last_sample = $time;
    rise_sample <= RST ? 1'b0 : D;
  end

  always @(negedge sclk_late) begin
    if ($time - last_change < `ECP5_IO_WINDOW_PS)
      $fatal(1, "IDDRX1F %m: D changed %0d ps before the sample", $time - last_change);
    last_sample = $time;
    fall_sample <= RST ? 1'b0 : D;
  end

  // check hold
  always @(D) begin
    if (last_sample != 0 && $time - last_sample < `ECP5_IO_WINDOW_PS)
      $fatal(1, "IDDRX1F %m: D changed %0d ps after the sample", $time - last_sample);
    last_change = $time;
  end
endmodule

// Fixed input delay in taps of 25 ps (assumed). The named modes take the tap counts that
// nextpnr-ecp5 writes for them.

(* blackbox *)
module DELAYG #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  wire A,
  output wire Z
);
  timeunit 1ps;
  timeprecision 1ps;

  // Synthesis keeps this module as a black box and passes every parameter on to the cell, so
  // the tap count is a function here rather than a localparam.
  function automatic int taps();
    case (DEL_MODE)
      "USER_DEFINED":  return DEL_VALUE;
      "SCLK_ALIGNED":  return 50;
      "SCLK_CENTERED": return 39;
      "SCLK_ZEROHOLD": return 59;
      default:         return -1;
    endcase
  endfunction

  initial begin
    if (taps() < 0 || taps() > 127)
      $fatal(1, "DELAYG %m: unsupported DEL_MODE %s or DEL_VALUE %0d", DEL_MODE, DEL_VALUE);
  end

  /* verilator lint_off ZERODLY */
  assign #(taps() * 25) Z = A;
  /* verilator lint_on ZERODLY */
endmodule

// D0 and D1 are taken on the rising edge. D0 drives Q while SCLK is high and D1 while it is low.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);
  timeunit 1ps;
  timeprecision 1ps;

  reg first  = 1'b0;
  reg second = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end

  wire selected = SCLK ? first : second;
  assign #(`ECP5_IO_OUT_PS) Q = selected;
endmodule

// Delays in these models are computed at run time.
/* verilator lint_off ZERODLY */

// Internal oscillator, nominal 310 MHz divided by DIV
module OSCG #(
  parameter int DIV = 128
) (
  output reg OSC
);
  timeunit 1ps;
  timeprecision 1ps;

  // The testbench may set this to model the oscillator's tolerance.
  real frequency_scale = 1.0;

  initial begin
    OSC = 1'b0;
    forever begin
      #(1.0e6 * DIV / 310.0 / 2.0 / frequency_scale);
      OSC = ~OSC;
    end
  end
endmodule

// PLL with feedback from CLKOP. The output period is taken from the measured CLKI period, and
// LOCK rises after 32 stable input cycles. A testbench can force a failure through the two
// flags: sim_unlock drops LOCK with the outputs still running, and sim_stop also stops them.
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string REFIN_RESET      = "DISABLED",
  parameter string SYNC_ENABLE      = "DISABLED",
  parameter string INT_LOCK_STICKY  = "ENABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output wire LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);
  timeunit 1ps;
  timeprecision 1ps;

  bit sim_unlock = 1'b0;
  bit sim_stop   = 1'b0;

  realtime last_edge  = 0;
  realtime in_period  = 0;
  int      stable     = 0;
  bit      locked     = 1'b0;

  // measure the reference
  always @(posedge CLKI) begin
    if (last_edge > 0) begin
      if (in_period > 0 && ($realtime - last_edge > 1.01 * in_period || $realtime - last_edge < 0.99 * in_period))
        stable = 0;
      else if (stable < 32)
        stable = stable + 1;
      in_period = $realtime - last_edge;
    end
    last_edge = $realtime;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) locked <= 1'b0;
    else     locked <= (stable >= 32);
  end

  assign LOCK     = locked && !sim_unlock && !sim_stop;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  // The phase of each output is its CPHASE and FPHASE in VCO cycles, relative to CLKOP.
  function automatic real vco_period();
    return in_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
  endfunction

  function automatic real offset(int cphase, int fphase);
    return vco_period() * ((cphase - CLKOP_CPHASE) + (fphase - CLKOP_FPHASE) / 8.0);
  endfunction

  // One process per output; a macro keeps Icarus away from reference arguments.
  `define ECP5_PLL_OUTPUT(clock, divider, cphase, fphase, enable) \
    initial begin : clock``_run \
      realtime half; \
      realtime shift; \
      clock = 1'b0; \
      if (enable == "ENABLED") forever begin \
        wait (locked && !sim_stop); \
        half  = vco_period() * divider / 2.0; \
        shift = offset(cphase, fphase); \
        while (shift < 0) shift = shift + 2.0 * half; \
        #(shift); \
        while (locked && !sim_stop) begin \
          clock = 1'b1; \
          #(half); \
          clock = 1'b0; \
          #(half); \
        end \
      end \
    end

  `ECP5_PLL_OUTPUT(CLKOP,  CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE,  CLKOP_ENABLE)
  `ECP5_PLL_OUTPUT(CLKOS,  CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE,  CLKOS_ENABLE)
  `ECP5_PLL_OUTPUT(CLKOS2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_ENABLE)
  `ECP5_PLL_OUTPUT(CLKOS3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_ENABLE)
  `undef ECP5_PLL_OUTPUT
endmodule

/* verilator lint_on ZERODLY */
