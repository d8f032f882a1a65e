Place and route with separate reset synchronizers
=================================================

At commit 2290a2b seed 2 missed ``tx_clk`` at 117.2 MHz on a path from the read-side reset synchronizer of a
return-buffer frame-end queue across the die (see the place and route record of the release candidate). These
runs remove that cause and place and route the result on four seeds with ``flow/pnr.sh``, without floorplan
regions, as the release candidate was.

Cause
-----

Yosys merges flip-flops that have the same clock, reset and data. In the synthesized netlist of 2290a2b every
hold buffer's read-side and write-side reset synchronizers were merged with those of its frame-end queue, and
the decision FIFO reset synchronizers and the bypass synchronizers of pair A and pair B were merged with each
other, twelve merged pairs in all. The merged read-side synchronizer drove the reset pins of both blocks, the
FIFO's valid term and the flush into the forwarder, which passes through several levels of logic. The placer
put it away from part of these loads, so its output crossed the die in front of that logic.

A control netlist shows the same path on two more seeds. It holds only the forwarder change of this work
(below) and leaves the synchronizers as they were. On both seeds its worst ``tx_clk`` path starts at
``pair_b.return_buffer.end_queue.read_reset`` with 3.12 ns of routing::

    clk-to-q  0.40  0.40 Source pair_b.return_buffer.end_queue.read_reset.stages_TRELLIS_FF_DI.Q
    routing   3.12  3.52 Net pair_b.return_buffer.end_head_... (38,33) -> (86,12)
    1.84 ns logic, 5.89 ns routing

Fix
---

Every ``reset_sync`` and ``sync_bit`` now carries a keep attribute on its flip-flops, so synthesis keeps each
instance and the placer can put it next to its own loads. The synthesized netlist has no merged synchronizer
left. A first version gave each hold buffer a third synchronizer for the flush into the forwarder. On seed 4
that synchronizer was still placed away from the forwarder and started the worst ``tx_clk`` path (2.59 ns of
routing, 135.6 MHz). The flush is now a plain register fed by the read-side synchronizer, so the synchronizer
drives only reset pins and that register, and the register is placed among the forwarder's loads. The flush
asserts and releases one cycle after the read reset.

The same netlist holds the forwarder change that ends a frame on its fourth byte time without an entry.

Results
-------

Fmax in MHz from nextpnr's report. The first two column groups are the release candidate and the control
netlist. "Flush synchronizer" is the first version of the fix and "flush register" the final one.

.. list-table::
   :header-rows: 1

   * - Clock (target)
     - 2290a2b seeds 1 / 2 / 3 / 4
     - Control seeds 1 / 2
     - Flush synchronizer seeds 1 / 2 / 3 / 4
     - Flush register seeds 1 / 2 / 3 / 4
   * - ``core_clk`` (90)
     - 97.7 / 97.6 / 100.3 / 100.4
     - 96.7 / 102.5
     - 99.0 / 101.0 / 99.4 / 100.1
     - 99.7 / 93.6 / 102.3 / 96.3
   * - ``tx_clk`` (125)
     - 129.6 / **117.2** / 130.5 / 142.8
     - 127.5 / 129.4
     - 143.5 / 138.7 / 140.5 / 135.6
     - 141.7 / 143.1 / 143.9 / 127.2
   * - ``rgmii_rxc[0]`` (125)
     - 146.8 / 142.8 / 143.6 / 141.9
     - 145.8 / 140.5
     - 135.8 / 134.6 / 126.4 / 126.7
     - 127.8 / 138.7 / 130.7 / 131.6
   * - ``rgmii_rxc[1]`` (125)
     - 148.0 / 146.0 / 148.5 / 149.3
     - 129.2 / 137.6
     - 137.6 / **124.4** / 129.6 / 136.5
     - 140.8 / 131.5 / 132.8 / 135.0
   * - ``rgmii_rxc[2]`` (125)
     - 135.4 / 127.8 / 125.7 / 143.5
     - 133.7 / **112.4**
     - 127.1 / 137.5 / 145.1 / 127.6
     - **113.5** / **122.1** / 134.8 / 126.2
   * - ``rgmii_rxc[3]`` (125)
     - 132.0 / 126.2 / 142.9 / 129.6
     - 141.5 / **123.1**
     - 133.6 / 134.5 / 138.6 / 130.3
     - **120.7** / 132.6 / 125.9 / 136.0
   * - ``qspi_sclk`` (50)
     - 165.8 / 183.6 / 163.4 / 169.5
     - 169.2 / 172.2
     - 173.2 / 183.4 / 173.5 / 186.1
     - 179.3 / 176.4 / 169.6 / 170.9
   * - ``osc_clk`` (11.2)
     - 146.6 / 159.3 / 156.0 / 146.1
     - 156.5 / 166.0
     - 157.1 / 168.6 / 145.3 / 149.2
     - 160.6 / 150.4 / 174.0 / 174.3

The fix raises the slowest ``tx_clk`` of four seeds from 117.2 MHz to 127.2 MHz. On every seed the worst
path now starts at a hold buffer's synchronized write pointer and runs through its gray-to-binary conversion,
eleven LUT levels within a few tiles (2.38 ns logic, 4.6 to 5.5 ns routing). No worst ``tx_clk`` path starts
at a synchronizer. Seed 4 keeps the least margin (127.2 MHz). The final netlist uses 28,965 LUTs and carry cells,
27,309 flip-flops, 38 EBRs and 196 I/O. On every run the I/O register check passed, the crossing check passed
113 of 113 rows and the bitstream packed.

Receive clocks
--------------

The fix does not close the design. The final netlist meets every clock on seeds 3 and 4 but misses receive
clocks on the committed seed 1 and on seed 2, so the release condition (the committed seed and one other) is
not met. The first version met every clock on seeds 1, 3 and 4 and missed ``rgmii_rxc[1]`` on seed 2, and the
control netlist misses two receive clocks on seed 2. Every one of these misses is the
same path inside an RGMII receive MAC, from the GMII register stage to the clock enable of the length
counter, with three LUTs and 7 to 8 ns of routing. From seed 1 of the final netlist::

    clk-to-q  0.40  0.40 Source pair_b.up_mac.data_valid_TRELLIS_FF_Q.Q
    routing   3.22  3.62 Net pair_b.up_mac.data_error_..._Q[0] (76,19) -> (45,53)
    routing   2.12  6.13 Net pair_b.up_mac.data_sfd_..._Z[3] (45,53) -> (41,21)
    routing   2.50  8.81 Net pair_b.up_mac.data_sfd_..._Z[2] (41,21) -> (38,60)
    0.94 ns logic, 7.88 ns routing

The GMII register stage sits next to the input cells, near row 19, while the MAC's state, length and CRC
registers sit near row 60 beside the port's counter bank and the register file. Which
MAC is split, and how far, changes from seed to seed and with any change to the netlist. The control netlist,
which has no synchronizer change, shows the same split, so these misses do not come from that change. The floorplan regions, which keep each pair's units together, are the
expected cure. They were not used in these runs.

One more receive path of the same kind as the ``tx_clk`` cause remains. On seed 3 the worst ``rgmii_rxc[2]``
path (134.8 MHz, 5.68 ns of routing) starts at the write-side reset synchronizer of a hold buffer, which gates
the frame start and the frame-end queue's write enable as data. It meets its target, and registering that use
as the flush is registered would remove it.

Not checked
-----------

* Hold, which nextpnr-ecp5 does not analyse.
* Pad and clock-injection delays, which nextpnr does not time.
* Floorplan regions. Every run here placed without them.
* The control netlist was run on seeds 1 and 2 only.
