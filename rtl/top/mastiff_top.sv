// Mastiff DDoS meter top level

module mastiff_top (
  input  logic        clk25,

  // RGMII, port n on bits [n] and [4n+3:4n]
  input  logic [3:0]  rgmii_rxc,
  input  logic [15:0] rgmii_rxd,
  input  logic [3:0]  rgmii_rx_ctl,
  output logic [3:0]  rgmii_txc,
  output logic [15:0] rgmii_txd,
  output logic [3:0]  rgmii_tx_ctl,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_rst_n,
  input  logic        phy_int_n,

  // trie SRAM
  output logic        trie_sram_clk,
  output logic [19:0] trie_sram_addr,
  inout  wire  [35:0] trie_sram_dq,
  output logic        trie_sram_ce_n,
  output logic        trie_sram_we_n,
  output logic        trie_sram_adv_ld_n,
  output logic        trie_sram_oe_n,
  output logic [3:0]  trie_sram_bw_n,

  // meter SRAM
  output logic        meter_sram_clk,
  output logic [19:0] meter_sram_addr,
  inout  wire  [35:0] meter_sram_dq,
  output logic        meter_sram_ce_n,
  output logic        meter_sram_we_n,
  output logic        meter_sram_adv_ld_n,
  output logic        meter_sram_oe_n,
  output logic [3:0]  meter_sram_bw_n,

  // host port, relays and LEDs
  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        host_int_n,
  output logic [1:0]  relay_inline,
  output logic        led_clk,
  output logic        led_data,
  output logic        led_latch,
  output logic        flash_cs_n
);

  import mastiff_pkg::*;

  // clocks
  logic tx_clk;
  logic tx_clk90;
  logic tx_pll_lock;
  logic core_clk;
  logic sram_clk;
  logic core_pll_lock;
  logic osc_clk;

  clocks clock_gen (
    .clk25       (clk25),
    .tx_clk      (tx_clk),
    .tx_clk90    (tx_clk90),
    .tx_locked   (tx_pll_lock),
    .core_clk    (core_clk),
    .sram_clk    (sram_clk),
    .core_locked (core_pll_lock),
    .osc_clk     (osc_clk)
  );

  // Hold the supervisor in reset for 15 oscillator cycles after configuration
  /* verilator lint_off PROCASSINIT */
  logic [3:0] power_on_count = '0;
  /* verilator lint_on PROCASSINIT */
  logic       osc_rst_n;

  always_ff @(posedge osc_clk) begin
    if (power_on_count != 4'hF) power_on_count <= power_on_count + 1'b1;
  end

  assign osc_rst_n = (power_on_count == 4'hF);

  // supervisor
  logic        kick_toggle;
  logic        arm_toggle;
  logic        force_bypass;
  logic [15:0] wdog_timeout;
  logic [5:0]  reset_toggle;
  logic        bypass;
  logic        core_arst_n;
  logic        tx_arst_n;
  logic [3:0]  rx_arst_n;
  logic        tx_pll_locked;
  logic        core_pll_locked;
  logic [3:0]  rx_alive;
  logic        wdog_lapsed;

  supervisor fail_open (
    .osc_clk         (osc_clk),
    .osc_rst_n       (osc_rst_n),
    .tx_pll_lock     (tx_pll_lock),
    .core_pll_lock   (core_pll_lock),
    .core_clk        (core_clk),
    .tx_clk          (tx_clk),
    .rx_clk          (rgmii_rxc),
    .kick_toggle     (kick_toggle),
    .arm_toggle      (arm_toggle),
    .force_bypass    (force_bypass),
    .wdog_timeout    (wdog_timeout),
    .reset_toggle    (reset_toggle),
    .relay_drive     (relay_inline),
    .bypass          (bypass),
    .core_arst_n     (core_arst_n),
    .tx_arst_n       (tx_arst_n),
    .rx_arst_n       (rx_arst_n),
    .tx_pll_locked   (tx_pll_locked),
    .core_pll_locked (core_pll_locked),
    .rx_alive        (rx_alive),
    .wdog_lapsed     (wdog_lapsed)
  );

  // domain resets
  // The SRAM controllers sample core_rst_n as a synchronous input, and the release counter below
  // takes it as an asynchronous reset.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic tx_rst_n;

  reset_sync core_reset (.clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_n));
  reset_sync tx_reset   (.clk(tx_clk),   .arst_n(tx_arst_n),   .rst_n(tx_rst_n));

  // Release the rest of the core domain 16 cycles after the SRAM controllers, which replay
  // their last writes in that window and take no request while they do.
  logic [4:0] core_release_count;
  logic       core_unit_rst_n;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)                 core_release_count <= '0;
    else if (!core_release_count[4]) core_release_count <= core_release_count + 1'b1;
  end

  assign core_unit_rst_n = core_release_count[4];

  // quad-SPI pins
  logic [3:0]  qspi_in;
  logic [3:0]  qspi_out;
  logic        qspi_oe;
  logic        host_req_toggle;
  logic        host_req_write;
  logic [15:0] host_req_addr;
  logic [31:0] host_req_wdata;
  logic        host_pop_toggle;
  logic [31:0] host_rsp_rdata;

  for (genvar i = 0; i < 4; i++) begin : qspi_pins
    BB pad (.I(qspi_out[i]), .T(!qspi_oe), .O(qspi_in[i]), .B(qspi_io[i]));
  end

  qspi_target host_port (
    .sclk         (qspi_sclk),
    .cs_n         (qspi_cs_n),
    .io_in        (qspi_in),
    .io_out       (qspi_out),
    .io_oe        (qspi_oe),
    .req_toggle   (host_req_toggle),
    .req_write    (host_req_write),
    .req_addr     (host_req_addr),
    .req_wdata    (host_req_wdata),
    .pop_toggle   (host_pop_toggle),
    .rsp_rdata    (host_rsp_rdata),
    .reset_toggle (reset_toggle)
  );

  // frame path
  logic [1:0]  desc_valid;
  logic [1:0]  desc_ready;
  descriptor_t desc_a;
  descriptor_t desc_b;
  logic [1:0]  dec_valid;
  logic [1:0]  dec_ready;
  decision_t   dec;
  logic        cnt_port;
  logic [2:0]  cnt_index;
  logic [31:0] cnt_value_a;
  logic [31:0] cnt_value_b;

  logic [1:0]      drop_valid;
  logic [1:0]      drop_first;
  logic [1:0]      drop_last;
  logic [1:0][7:0] drop_data;
  logic [1:0][1:0] drop_reason;
  logic [1:0]      drop_cut;

  pair_datapath #(.PAIR(0)) pair_a (
    .up_rx_clk      (rgmii_rxc[0]),
    .up_rxd         (rgmii_rxd[3:0]),
    .up_rx_ctl      (rgmii_rx_ctl[0]),
    .up_rx_arst_n   (rx_arst_n[0]),
    .prot_rx_clk    (rgmii_rxc[1]),
    .prot_rxd       (rgmii_rxd[7:4]),
    .prot_rx_ctl    (rgmii_rx_ctl[1]),
    .prot_rx_arst_n (rx_arst_n[1]),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_unit_rst_n),
    .bypass         (bypass),
    .up_txd         (rgmii_txd[3:0]),
    .up_tx_ctl      (rgmii_tx_ctl[0]),
    .prot_txd       (rgmii_txd[7:4]),
    .prot_tx_ctl    (rgmii_tx_ctl[1]),
    .desc_valid     (desc_valid[0]),
    .desc_ready     (desc_ready[0]),
    .desc           (desc_a),
    .dec_valid      (dec_valid[0]),
    .dec_ready      (dec_ready[0]),
    .dec            (dec),
    .drop_valid     (drop_valid[0]),
    .drop_first     (drop_first[0]),
    .drop_last      (drop_last[0]),
    .drop_data      (drop_data[0]),
    .drop_reason    (drop_reason[0]),
    .drop_cut       (drop_cut[0]),
    .cnt_port       (cnt_port),
    .cnt_index      (cnt_index),
    .cnt_value      (cnt_value_a)
  );

  pair_datapath #(.PAIR(1)) pair_b (
    .up_rx_clk      (rgmii_rxc[2]),
    .up_rxd         (rgmii_rxd[11:8]),
    .up_rx_ctl      (rgmii_rx_ctl[2]),
    .up_rx_arst_n   (rx_arst_n[2]),
    .prot_rx_clk    (rgmii_rxc[3]),
    .prot_rxd       (rgmii_rxd[15:12]),
    .prot_rx_ctl    (rgmii_rx_ctl[3]),
    .prot_rx_arst_n (rx_arst_n[3]),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_unit_rst_n),
    .bypass         (bypass),
    .up_txd         (rgmii_txd[11:8]),
    .up_tx_ctl      (rgmii_tx_ctl[2]),
    .prot_txd       (rgmii_txd[15:12]),
    .prot_tx_ctl    (rgmii_tx_ctl[3]),
    .desc_valid     (desc_valid[1]),
    .desc_ready     (desc_ready[1]),
    .desc           (desc_b),
    .dec_valid      (dec_valid[1]),
    .dec_ready      (dec_ready[1]),
    .dec            (dec),
    .drop_valid     (drop_valid[1]),
    .drop_first     (drop_first[1]),
    .drop_last      (drop_last[1]),
    .drop_data      (drop_data[1]),
    .drop_reason    (drop_reason[1]),
    .drop_cut       (drop_cut[1]),
    .cnt_port       (cnt_port),
    .cnt_index      (cnt_index),
    .cnt_value      (cnt_value_b)
  );

  // dropped-header sampler
  logic [4:0]  sample_read_addr;
  logic [31:0] sample_rdata;
  logic        sample_write;
  logic [4:0]  sample_write_addr;
  logic [1:0]  sample_wdata;

  header_sampler sampler (
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .drop_valid      (drop_valid),
    .drop_first      (drop_first),
    .drop_last       (drop_last),
    .drop_data       (drop_data),
    .drop_reason     (drop_reason),
    .drop_cut        (drop_cut),
    .host_read_addr  (sample_read_addr),
    .host_rdata      (sample_rdata),
    .host_write      (sample_write),
    .host_write_addr (sample_write_addr),
    .host_wdata      (sample_wdata)
  );

  // Transmit clocks from the 90 degree PLL output, centred in the data eye
  for (genvar port = 0; port < 4; port++) begin : txc_pins
    ODDRX1F clock_out (.SCLK(tx_clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc[port]));
  end

  // SRAM controllers
  logic        trie_req_valid;
  logic        trie_req_write;
  logic [19:0] trie_req_addr;
  logic [35:0] trie_req_wdata;
  logic        trie_rd_valid;
  logic [35:0] trie_rd_data;
  logic        meter_req_valid;
  logic        meter_req_write;
  logic [19:0] meter_req_addr;
  logic [35:0] meter_req_wdata;
  logic        meter_req_pair;
  logic [35:0] meter_req_second_wdata;
  logic        meter_rd_valid;
  logic [35:0] meter_rd_data;

  sram_ctrl trie_sram (
    .clk           (core_clk),
    .pin_clk       (sram_clk),
    .rst_n         (core_rst_n),
    .req_valid     (trie_req_valid),
    .req_write     (trie_req_write),
    .req_addr      (trie_req_addr),
    .req_wdata     (trie_req_wdata),
    .req_pair      (1'b0),
    .req_second_wdata ('0),
    .rd_valid      (trie_rd_valid),
    .rd_data       (trie_rd_data),
    .sram_clk      (trie_sram_clk),
    .sram_addr     (trie_sram_addr),
    .sram_dq       (trie_sram_dq),
    .sram_ce_n     (trie_sram_ce_n),
    .sram_we_n     (trie_sram_we_n),
    .sram_adv_ld_n (trie_sram_adv_ld_n),
    .sram_oe_n     (trie_sram_oe_n),
    .sram_bw_n     (trie_sram_bw_n)
  );

  sram_ctrl meter_sram (
    .clk           (core_clk),
    .pin_clk       (sram_clk),
    .rst_n         (core_rst_n),
    .req_valid     (meter_req_valid),
    .req_write     (meter_req_write),
    .req_addr      (meter_req_addr),
    .req_wdata     (meter_req_wdata),
    .req_pair      (meter_req_pair),
    .req_second_wdata (meter_req_second_wdata),
    .rd_valid      (meter_rd_valid),
    .rd_data       (meter_rd_data),
    .sram_clk      (meter_sram_clk),
    .sram_addr     (meter_sram_addr),
    .sram_dq       (meter_sram_dq),
    .sram_ce_n     (meter_sram_ce_n),
    .sram_we_n     (meter_sram_we_n),
    .sram_adv_ld_n (meter_sram_adv_ld_n),
    .sram_oe_n     (meter_sram_oe_n),
    .sram_bw_n     (meter_sram_bw_n)
  );

  // core domain
  logic event_pending;

  core_top core (
    .core_clk            (core_clk),
    .core_rst_n          (core_unit_rst_n),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_a              (desc_a),
    .desc_b              (desc_b),
    .dec_valid           (dec_valid),
    .dec_ready           (dec_ready),
    .dec                 (dec),
    .trie_req_valid      (trie_req_valid),
    .trie_req_write      (trie_req_write),
    .trie_req_addr       (trie_req_addr),
    .trie_req_wdata      (trie_req_wdata),
    .trie_rd_valid       (trie_rd_valid),
    .trie_rd_data        (trie_rd_data),
    .meter_req_valid     (meter_req_valid),
    .meter_req_write     (meter_req_write),
    .meter_req_addr      (meter_req_addr),
    .meter_req_wdata     (meter_req_wdata),
    .meter_req_pair      (meter_req_pair),
    .meter_req_second_wdata (meter_req_second_wdata),
    .meter_rd_valid      (meter_rd_valid),
    .meter_rd_data       (meter_rd_data),
    .host_req_toggle     (host_req_toggle),
    .host_req_write      (host_req_write),
    .host_req_addr       (host_req_addr),
    .host_req_wdata      (host_req_wdata),
    .host_pop_toggle     (host_pop_toggle),
    .host_rsp_rdata      (host_rsp_rdata),
    .kick_toggle         (kick_toggle),
    .arm_toggle          (arm_toggle),
    .force_bypass        (force_bypass),
    .wdog_timeout        (wdog_timeout),
    .sup_bypass          (bypass),
    .sup_tx_pll_locked   (tx_pll_locked),
    .sup_core_pll_locked (core_pll_locked),
    .sup_rx_alive        (rx_alive),
    .sup_wdog_lapsed     (wdog_lapsed),
    .cnt_port            (cnt_port),
    .cnt_index           (cnt_index),
    .cnt_value_a         (cnt_value_a),
    .cnt_value_b         (cnt_value_b),
    .sample_read_addr    (sample_read_addr),
    .sample_rdata        (sample_rdata),
    .sample_write        (sample_write),
    .sample_write_addr   (sample_write_addr),
    .sample_wdata        (sample_wdata),
    .event_pending       (event_pending)
  );

  // PHY management. There is no MDIO master, so MDC idles low and MDIO is left to its pull-up.
  logic mdio_unused;

  assign phy_mdc = 1'b0;
  BB mdio_pad (.I(1'b0), .T(1'b1), .O(mdio_unused), .B(phy_mdio));

  // Hold the PHYs in reset for 2^17 oscillator cycles (13.5 ms nominal) after configuration
  logic [17:0] phy_reset_count;

  always_ff @(posedge osc_clk or negedge osc_rst_n) begin
    if (!osc_rst_n)                    phy_reset_count <= '0;
    else if (!phy_reset_count[17])     phy_reset_count <= phy_reset_count + 1'b1;
  end

  assign phy_rst_n = phy_reset_count[17];

  // Raise the host interrupt while bypassed, while events wait or while a PHY interrupts
  logic event_pending_osc;
  logic phy_int_osc;

  sync_bit event_sync   (.clk(osc_clk), .d(event_pending), .q(event_pending_osc));
  sync_bit phy_int_sync (.clk(osc_clk), .d(!phy_int_n),    .q(phy_int_osc));

  always_ff @(posedge osc_clk or negedge osc_rst_n) begin
    if (!osc_rst_n) host_int_n <= 1'b1;
    else            host_int_n <= !(bypass || event_pending_osc || phy_int_osc);
  end

  // status LEDs
  led_serial status_leds (
    .clk       (osc_clk),
    .rst_n     (osc_rst_n),
    .status    ({4'b0000, phy_int_osc, event_pending_osc, wdog_lapsed, rx_alive, core_pll_locked,
                 tx_pll_locked, !bypass, relay_inline}),
    .led_clk   (led_clk),
    .led_data  (led_data),
    .led_latch (led_latch)
  );

  // Keep the configuration flash deselected
  assign flash_cs_n = 1'b1;

endmodule
