Place and route with the floorplan regions restored
===================================================

The floorplan regions (Floorplan, section Regions) are applied again, by default, in ``make pnr`` and
``make seeds``. The four seeds were placed and routed with ``make seeds SEED_JOBS=4`` on the RTL of commit
2290a2b, which is the RTL of the release record, except for the RGMII receive delay (18 taps instead of 90).
The figures below therefore compare the same logic with and without regions.

Cause
-----

nextpnr packs some cells into clusters that it places as one piece from their first cell: a carry chain with
the flip-flops on its sum outputs, a LUT with the one flip-flop it drives, the LUTs of a wide function and the
slices of a distributed RAM. The old script constrained only the flip-flops, by their hierarchical names, and
left every other cell of a cluster free. That broke placement in two ways.

At commit 34e2b6c, where the regions first failed, one carry chain of the meter engine (``meter_engine.sv``,
line 357) drove five flip-flops. Yosys had named four of them after a net of the pair B decision FIFO and the
fifth after the meter engine's reuse list::

    pair_b.decision_fifo.push_LUT4_Z_D_TRELLIS_FF_Q_DI_..._LUT4_Z_D_TRELLIS_FF_Q   -> region top
    core.meter.reuse_list.0.4_WAD_LUT4_Z_D_TRELLIS_FF_Q                          -> region right

The cluster then had no legal site at all. The static placer's legaliser has no limit of attempts for one
cell, so it searched without end, and the heap placer gave up.

The meter engine changed before 2290a2b, and no cluster is split in the present netlist. The old script then
legalises with the static placer (seed 1, placement only), but the heap placer still stops::

    ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_342$CCU2_COMB0' of type 'TRELLIS_COMB'
    after 10001 attempts, check constraints and utilisation.

That chain is the event FIFO read pointer of the meter engine, 16 carry cells with 12 flip-flops in region
right. The heap placer keeps a cell inside its region, and searches for a site only there, when the cell
itself carries the region. The first carry cell carried none, so the search started outside the region and ran
out of attempts. The debug log gives this chain a legalisation priority of 27 rather than 16, and a lone LUT
that drives one flip-flop a priority of 2, which shows that the flip-flops are members of these clusters.

Fix
---

``flow/floorplan.py`` now groups the cells of each cluster from the connections of the packed netlist and puts
every cell of a group into the region of its flip-flops. A group whose flip-flops fall into two regions is left
free and counted. The script stops the run when a unit prefix matches no cell or a region's flip-flops take
more than 60% of its sites. The top region now ends at row 23, so that it takes in EBR row 22 for the sampler,
and the left and right regions start at row 24. ``flow/pnr.sh`` runs the script unless ``FLOORPLAN`` is set
empty.

A first version grouped only carry chains. It placed and routed all four seeds with every clock met, but the
heap placer then stopped on the next kind of cluster, a LUT and its flip-flop
(``core.meter.events.write_pointer_TRELLIS_FF_Q_DI_LUT4_Z``). The runs below use the final version.

.. list-table:: Placement trials
   :header-rows: 1

   * - Netlist
     - Script
     - Placer
     - Result
   * - 34e2b6c
     - flip-flops only
     - static
     - legaliser not finished after 23 minutes on 42,380 cells, four seeds (release record)
   * - 34e2b6c
     - carry chains grouped
     - static
     - 1 split chain left free, 42,380 cells legalised, seed 1, stopped in the annealer
   * - 34e2b6c
     - all clusters grouped
     - none
     - 1 split cluster left free (script run alone)
   * - 2290a2b
     - flip-flops only
     - heap
     - stopped on ``$nextpnr_CCU2C_342$CCU2_COMB0`` after 10,001 attempts
   * - 2290a2b
     - flip-flops only, flip-flops of chains left free
     - heap
     - legalised, stopped by hand after 8 iterations
   * - 2290a2b
     - flip-flops only
     - static
     - 42,332 cells legalised, seed 1, stopped in the annealer
   * - 2290a2b
     - carry chains grouped
     - heap
     - stopped on ``core.meter.events.write_pointer_TRELLIS_FF_Q_DI_LUT4_Z`` after 10,001 attempts
   * - 2290a2b
     - carry chains grouped
     - static
     - four seeds placed and routed, every clock met (``core_clk`` 99.7 to 105.8 MHz, ``tx_clk`` 133.2 to 150.2
       MHz)
   * - 2290a2b
     - all clusters grouped
     - heap
     - legalised, stopped by hand after 2 iterations
   * - 2290a2b, 18 taps
     - all clusters grouped
     - static
     - four seeds placed and routed, below

The script reports for every seed::

    floorplan: region top, 9073 cells (5709 flip-flops, 29% of 19680 sites)
    floorplan: region left, 16869 cells (15183 flip-flops, 45% of 33800 sites)
    floorplan: region right, 7758 cells (5370 flip-flops, 18% of 30160 sites)
    floorplan: 1013 flip-flops of other units left free, 0 clusters split between regions left free

Results
-------

.. list-table:: Fmax in MHz, without regions (release record) and with them
   :header-rows: 1

   * - Clock (target)
     - Seed 1 before
     - Seed 1 after
     - Seed 2 before
     - Seed 2 after
     - Seed 3 before
     - Seed 3 after
     - Seed 4 before
     - Seed 4 after
   * - ``core_clk`` (90 MHz)
     - 97.7
     - 98.2
     - 97.6
     - 98.7
     - 100.3
     - 102.0
     - 100.4
     - 98.1
   * - ``tx_clk`` (125 MHz)
     - 129.6
     - 141.9
     - **117.2**
     - 136.0
     - 130.5
     - 145.2
     - 142.8
     - 144.6
   * - ``rgmii_rxc[0]`` (125 MHz)
     - 146.8
     - 137.6
     - 142.8
     - 141.7
     - 143.6
     - 138.6
     - 141.9
     - 152.3
   * - ``rgmii_rxc[1]`` (125 MHz)
     - 148.0
     - 156.0
     - 146.0
     - 156.7
     - 148.5
     - 142.7
     - 149.3
     - 156.9
   * - ``rgmii_rxc[2]`` (125 MHz)
     - 135.4
     - 148.7
     - 127.8
     - 137.3
     - 125.7
     - 144.3
     - 143.5
     - 131.5
   * - ``rgmii_rxc[3]`` (125 MHz)
     - 132.0
     - 141.9
     - 126.2
     - 157.0
     - 142.9
     - 164.4
     - 129.6
     - 155.8
   * - ``qspi_sclk`` (50 MHz)
     - 165.8
     - 126.2
     - 183.6
     - 131.9
     - 163.4
     - 126.7
     - 169.5
     - 122.9
   * - ``osc_clk`` (11.2 MHz)
     - 146.6
     - 168.4
     - 159.3
     - 168.8
     - 156.0
     - 163.2
     - 146.1
     - 169.1

Every seed meets every clock with the regions, so the release condition (the committed seed and at least one
other) holds on all four. Without them seed 2 missed ``tx_clk``. That miss came from the read-reset
synchronizer of a hold-buffer end queue, whose path crossed the die from (31, 37) to (85, 11). The same kind of
synchronizer still starts the worst ``tx_clk`` path of seeds 1 and 3, but with the pairs held in the top region
it spans at most 22 tiles. The worst ``core_clk`` path ends in the read data of the register file, which has
no region, on seeds 1, 2 and 4::

    seed 1 tx_clk:   7.05 ns, 5.03 ns routing, pair_a.inspect_buffer.end_queue.read_reset.stages (58, 15) -> (51, 12)
    seed 2 tx_clk:   7.35 ns, 4.98 ns routing, pair_b.inspect_buffer.write_gray_rclk (66, 3) -> (66, 4)
    seed 3 tx_clk:   6.89 ns, 5.05 ns routing, pair_b.return_buffer.end_queue.read_reset.stages (77, 13) -> (99, 13)
    seed 4 tx_clk:   6.91 ns, 4.54 ns routing, pair_a.return_buffer.write_gray_rclk (35, 9) -> (33, 6)
    seed 1 core_clk: 10.18 ns, 7.63 ns routing, core.registers.request_addr (67, 43) -> rsp_rdata (79, 35)
    seed 3 core_clk:  9.80 ns, 6.89 ns routing, core.lookup.u_src_walker.fetched_data (56, 28) -> (53, 37)

``core_clk`` gains 0.5 MHz to 1.7 MHz on seeds 1 to 3 and loses 2.3 MHz on seed 4. ``qspi_sclk`` loses 37 MHz
to 52 MHz on every seed but still runs at more than twice its target. Each seed uses 28,883 LUTs and carry
cells (34.5%), 27,275 flip-flops, 38 EBRs, 196 I/O, 10 global clocks and 2 PLLs, and every bitstream packed.

.. list-table:: Share of each unit's logic cells inside its region
   :header-rows: 1

   * - Unit
     - Region
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``core.lookup``
     - left
     - 98.4%
     - 98.4%
     - 98.3%
     - 98.4%
   * - ``trie_sram``
     - left
     - 97.0%
     - 97.0%
     - 97.0%
     - 97.0%
   * - ``core.meter``
     - right
     - 98.7%
     - 98.7%
     - 98.6%
     - 98.6%
   * - ``core.refill``, ``meter_sram``
     - right
     - 100%
     - 100%
     - 100%
     - 100%
   * - ``pair_a``
     - top
     - 96.2%
     - 95.6%
     - 95.7%
     - 95.5%
   * - ``pair_b``
     - top
     - 96.0%
     - 97.6%
     - 96.2%
     - 97.1%

The shares come from ``flow/draw_placement.py --regions flow/floorplan.py`` and count LUTs, flip-flops,
distributed RAM and EBRs. The cells outside their region are ones that the script leaves free.

.. image:: 2026-12-20-pnr-floorplan-fixed.png

Seed 1. The lookup path (blue) fills the left region, the meter engine (red) the upper right, and the pairs
(greens) the top, with the register file (orange) and the quad-SPI target and supervisor (brown) between them.
The black lines are the region edges.

Checks
------

The routed crossing check passed 113 of 113 rows on each seed, the I/O register check passed on each routed
design with 18 receive taps in every RXD and RX_CTL cell, and all four bitstreams packed. The summary step of
``make seeds`` gives::

    check_timing: seeds build/pnr/seed1/report.json PASS, build/pnr/seed2/report.json PASS,
                  build/pnr/seed3/report.json PASS, build/pnr/seed4/report.json PASS
    check_timing: PASS

Not checked
-----------

* Hold, which nextpnr-ecp5 does not analyse.
* The heap placer was run with the final script only to its second iteration, and the other trials were
  stopped after legalisation, so only the eight seeds of the two static runs were routed.
* The groups are found from the connections, not read from nextpnr, whose clusters the Python interface does
  not show. A cluster of a kind the script does not know would be missed, and with flip-flops in two regions
  it would again stop the static placer.
* A flip-flop that Yosys names after a net of another unit is still placed in that unit's region. Outside a
  cluster this stays legal, but it can lengthen a path.
* The sampler is not in the netlist, so the room left for it in the top region is derived, not placed.
