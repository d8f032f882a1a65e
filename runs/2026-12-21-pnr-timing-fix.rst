Place and route after the release timing fixes
===============================================

The first release candidate (42e583f) missed a clock on every seed. Two changes followed, and ``make seeds`` was run again at commit
551e456 with the floorplan regions on, in a clone of its own while the release's full-size case was still
running on the machine.

* The hold buffer registers its storage write (address, data and enable) before the EBR, and the write
  pointer that crosses to the read side advances from that stage. In the first candidate run ``rgmii_rxc[2]`` missed
  on paths from pair B's frame-end queue into its hold-buffer EBR, which shares EBR row 22 with the sampler.
* The sampler registers the drop streams of both forwarders at its inputs and restarts its byte position when
  a sample closes. In the first candidate run ``tx_clk`` missed inside the sampler's byte-taking logic.

.. list-table:: Fmax in MHz, the first release candidate (42e583f) against 551e456
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``core_clk``
     - 90.0
     - 97.0, 93.2
     - 95.6, 100.0
     - 97.0, **89.4**
     - 96.1, 98.8
   * - ``tx_clk``
     - 125.0
     - 129.0, **124.9**
     - **117.1**, 141.2
     - 125.1, 140.6
     - **117.5**, 125.6
   * - ``rgmii_rxc[0]``
     - 125.0
     - 135.1, 148.2
     - 139.3, 150.9
     - 137.1, 155.1
     - 141.8, 148.7
   * - ``rgmii_rxc[1]``
     - 125.0
     - 132.0, 146.1
     - 132.0, 145.6
     - 139.6, 145.4
     - 143.4, 165.1
   * - ``rgmii_rxc[2]``
     - 125.0
     - **119.4**, 141.6
     - 141.1, 142.8
     - **119.2**, 145.2
     - **122.7**, 147.1
   * - ``rgmii_rxc[3]``
     - 125.0
     - 141.8, 156.3
     - 156.3, 163.5
     - 125.6, 160.9
     - 140.8, 148.4
   * - ``qspi_sclk``
     - 50.0
     - 117.2, 124.6
     - 123.9, 113.7
     - 127.7, 120.5
     - 128.7, 117.3
   * - ``osc_clk``
     - 11.2
     - 165.8, 167.7
     - 160.4, 164.9
     - 153.4, 167.0
     - 171.6, 173.4

The receive clocks now keep 16 to 40 MHz of margin on every seed. Seeds 2 and 4 meet every clock. Seed 1
misses ``tx_clk`` by 0.1 MHz on a path from pair B's return-buffer frame-end queue into its fetch logic (8.01
ns), and seed 3 misses ``core_clk`` at 89.4 MHz on a path from the event FIFO's EBR, which the placer put in
row 22 at column 28, to the register file's read data (11.19 ns with a 2.54 ns route). Every seed passes the
hold check (75,318 endpoints), the routed crossing check (120 of 120) and the I/O register check, and every
bitstream packs. ``bash .ci/run`` passed at the same commit in 1,767 s.

The committed seed is 2 from then on, one of the two seeds that meet every clock, and ``make seeds`` runs seeds
2, 1, 3 and 4. The full-size case and the other release runs were not repeated at 551e456. The placement picture is seed 2
(``2026-12-21-pnr-timing-fix.png``).

Not checked: the event FIFO's EBR is not constrained to the right region, so it can land far from the meter
engine, and the return buffer's frame-end queue keeps a deep path on ``tx_clk``; neither was changed.
