// Fail-open supervisor

module supervisor #(
  parameter int OSC_HZ      = 9_687_500,
  parameter int BEACON_BIT  = 6,
  parameter int DEAD_GAP    = 64,
  parameter int ALIVE_EDGES = 16,
  parameter int PULSE_TICKS = 12
) (
  input  logic        osc_clk,
  input  logic        osc_rst_n,

  input  logic        tx_pll_lock,
  input  logic        core_pll_lock,
  input  logic        core_clk,
  input  logic        tx_clk,
  input  logic [3:0]  rx_clk,

  input  logic        kick_toggle,
  input  logic        arm_toggle,
  input  logic        force_bypass,
  input  logic [15:0] wdog_timeout,
  input  logic [5:0]  reset_toggle,

  output logic [1:0]  relay_drive,
  output logic        bypass,
  output logic        core_arst_n,
  output logic        tx_arst_n,
  output logic [3:0]  rx_arst_n,

  output logic        tx_pll_locked,
  output logic        core_pll_locked,
  output logic [3:0]  rx_alive,
  output logic        wdog_lapsed
);

  // The watchdog counts milliseconds of the oscillator's slowest corner (15% below nominal),
  // so a timeout never lapses later than WDOG_TIMEOUT in real time. A fast oscillator lapses
  // early instead, at 0.74 of the timeout.
  localparam int MS_TICKS = OSC_HZ / 1000 * 85 / 100;
  localparam int MS_W     = $clog2(MS_TICKS);
  localparam int GAP_W    = $clog2(DEAD_GAP + 1);
  localparam int RUN_W    = $clog2(ALIVE_EDGES + 1);
  localparam int PULSE_W  = $clog2(PULSE_TICKS + 1);

  // clock beacons
  logic [5:0] clocks;
  logic [5:0] beacon;
  logic [5:0] beacon_osc;
  logic [5:0] beacon_last;
  logic [5:0] clock_alive;

  assign clocks = {rx_clk, tx_clk, core_clk};

  // Each beacon counter runs without a reset in its own domain, so a domain held in reset
  // still shows that its clock is running.
  for (genvar index = 0; index < 6; index++) begin : g_beacon
    /* verilator lint_off PROCASSINIT */
    logic [BEACON_BIT:0] count = '0;
    /* verilator lint_on PROCASSINIT */
    logic [GAP_W-1:0]    gap;
    logic [RUN_W-1:0]    run;

    always_ff @(posedge clocks[index]) count <= count + 1'b1;
    assign beacon[index] = count[BEACON_BIT];

    sync_bit beacon_sync (.clk(osc_clk), .d(beacon[index]), .q(beacon_osc[index]));

    // time the gaps between beacon edges
    always_ff @(posedge osc_clk or negedge osc_rst_n) begin
      if (!osc_rst_n) begin
        beacon_last[index] <= 1'b0;
        gap                <= '0;
        run                <= '0;
        clock_alive[index] <= 1'b0;
      end else begin
        beacon_last[index] <= beacon_osc[index];
        if (beacon_osc[index] != beacon_last[index]) begin
          gap <= '0;
          if (run != RUN_W'(ALIVE_EDGES)) run <= run + 1'b1;
          else                            clock_alive[index] <= 1'b1;
        end else if (gap != GAP_W'(DEAD_GAP)) begin
          gap <= gap + 1'b1;
        end else begin
          run                <= '0;
          clock_alive[index] <= 1'b0;
        end
      end
    end
  end

  // PLL lock
  sync_bit tx_lock_sync   (.clk(osc_clk), .d(tx_pll_lock),   .q(tx_pll_locked));
  sync_bit core_lock_sync (.clk(osc_clk), .d(core_pll_lock), .q(core_pll_locked));

  // host controls
  logic       kick_osc, kick_last;
  logic       arm_osc, arm_last;
  logic       force_osc;
  logic       kick, arm;
  logic [15:0] timeout_sample, timeout_prev, timeout_ms;

  sync_bit kick_sync  (.clk(osc_clk), .d(kick_toggle),  .q(kick_osc));
  sync_bit arm_sync   (.clk(osc_clk), .d(arm_toggle),   .q(arm_osc));
  sync_bit force_sync (.clk(osc_clk), .d(force_bypass), .q(force_osc));

  assign kick = kick_osc != kick_last;
  assign arm  = arm_osc != arm_last;

  // The timeout is sampled as a bus and taken only when two samples in a row agree, so a
  // sample that straddles a register write is never used.
  always_ff @(posedge osc_clk or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      kick_last      <= 1'b0;
      arm_last       <= 1'b0;
      timeout_sample <= '0;
      timeout_prev   <= '0;
      timeout_ms     <= '0;
    end else begin
      kick_last      <= kick_osc;
      arm_last       <= arm_osc;
      timeout_sample <= wdog_timeout;
      timeout_prev   <= timeout_sample;
      if (timeout_sample == timeout_prev) timeout_ms <= timeout_prev;
    end
  end

  // watchdog
  logic [MS_W-1:0] ms_prescale;
  logic [15:0]     ms_count;
  logic            restart;

  assign restart = kick || arm || timeout_sample != timeout_prev || timeout_ms == '0;

  always_ff @(posedge osc_clk or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      ms_prescale <= '0;
      ms_count    <= '0;
      wdog_lapsed <= 1'b0;
    end else if (restart) begin
      ms_prescale <= '0;
      ms_count    <= '0;
      wdog_lapsed <= 1'b0;
    end else if (!wdog_lapsed) begin
      if (ms_prescale == MS_W'(MS_TICKS - 1)) begin
        ms_prescale <= '0;
        ms_count    <= ms_count + 1'b1;
        if (ms_count + 1'b1 == timeout_ms) wdog_lapsed <= 1'b1;
      end else begin
        ms_prescale <= ms_prescale + 1'b1;
      end
    end
  end

  // arm and bypass
  logic clocks_good, healthy, armed, inline;

  assign clocks_good = tx_pll_locked && core_pll_locked && clock_alive[0] && clock_alive[1];
  assign healthy     = clocks_good && !wdog_lapsed;
  assign inline      = armed && healthy && !force_osc;

  always_ff @(posedge osc_clk or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      armed       <= 1'b0;
      relay_drive <= 2'b00;
      bypass      <= 1'b1;
    end else begin
      // An arm also restarts the watchdog, so it may follow a lapse without a kick.
      if (arm && clocks_good) armed <= 1'b1;
      else if (!healthy)      armed <= 1'b0;
      relay_drive <= {2{inline}};
      bypass      <= !inline;
    end
  end

  // reset pulses from the RESET register: core, tx, rx[3:0]
  logic [5:0] reset_osc, reset_last, reset_active;

  for (genvar index = 0; index < 6; index++) begin : g_pulse
    logic [PULSE_W-1:0] remaining;

    sync_bit reset_sync (.clk(osc_clk), .d(reset_toggle[index]), .q(reset_osc[index]));

    always_ff @(posedge osc_clk or negedge osc_rst_n) begin
      if (!osc_rst_n) begin
        reset_last[index] <= 1'b0;
        remaining         <= '0;
      end else begin
        reset_last[index] <= reset_osc[index];
        if (reset_osc[index] != reset_last[index]) remaining <= PULSE_W'(PULSE_TICKS);
        else if (remaining != '0)                   remaining <= remaining - 1'b1;
      end
    end

    assign reset_active[index] = remaining != '0;
  end

  // domain resets
  always_ff @(posedge osc_clk or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      core_arst_n <= 1'b0;
      tx_arst_n   <= 1'b0;
      rx_arst_n   <= '0;
    end else begin
      core_arst_n <= core_pll_locked && clock_alive[0] && !reset_active[0];
      tx_arst_n   <= tx_pll_locked && clock_alive[1] && !reset_active[1];
      rx_arst_n   <= clock_alive[5:2] & ~reset_active[5:2];
    end
  end

  assign rx_alive = clock_alive[5:2];

endmodule
