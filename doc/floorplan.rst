Floorplan
=========

The die of the LFE5U-85F is a grid of 127 columns by 96 rows of tiles. Column 0 holds the left I/O banks (6 and
7), column 126 the right banks (2 and 3), row 0 the top banks (0 and 1) and row 95 the bottom bank (8). The
logic tiles fill columns 2 to 124 and rows 2 to 93, except for the EBR rows 22, 46, 70 and 82 and the DSP rows
10, 34 and 58. Each unit is placed next to the pins it serves, so that the SRAM buses and the RGMII ports never
cross the die:

* The trie walkers, the classifier, the reorder buffers and the trie SRAM controller are on the left, next to
  the trie SRAM in banks 6 and 7.
* The meter engine, the refill walker and the meter SRAM controller are on the right, next to the meter SRAM
  in banks 2 and 3.
* The MACs, parsers, hold buffers and forwarders of both pairs are along the top, next to the PHYs in banks 0
  and 1, and so is the dropped-header sampler, with its EBRs in row 22.
* The register file, the commit sequencer, the quad-SPI target and the supervisor are left free. They settle
  between the units they connect.

The transmit PLL sits in the upper-left corner, next to its input A6, and the core PLL in the lower-left
corner. Every clock uses a global buffer.

Regions
-------

``flow/floorplan.py`` applies the regions below through the ``--pre-place`` hook of nextpnr whenever you run
``flow/pnr.sh``, ``make pnr`` or ``make seeds``. Set ``FLOORPLAN`` empty to place without them. The script
constrains the flip-flops of each unit by their hierarchical name, together with the cells that nextpnr
places with them (see Clusters below). The remaining LUTs and the EBRs follow them, and the I/O cells are
fixed by the LPF. A unit that the table does not name is left free and settles by its connections. To give it
a region, add its instance prefix to the table and check the placement picture of the next run.

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Logic tiles
     - EBR sites
     - Units
     - Cells after synthesis
     - Flip-flop fill
   * - top
     - 1 to 125
     - 1 to 23
     - 2,460
     - 52
     - ``pair_a``, ``pair_b``, ``sampler``
     - 11,281 cells, 7,348 FFs, 40 EBRs
     - 37%
   * - left
     - 1 to 66
     - 24 to 94
     - 4,225
     - 84
     - ``core.lookup``, ``trie_sram``
     - 17,163 cells, 15,419 FFs, 22 EBRs
     - 46%
   * - right
     - 67 to 125
     - 24 to 94
     - 3,770
     - 72
     - ``core.meter``, ``core.refill``, ``meter_sram``
     - 8,076 cells, 5,622 FFs, 8 EBRs
     - 19%

The fill is the share of the region's flip-flop sites that its constrained flip-flops take. The script stops
the run if any region is more than 60% full, or if a unit prefix matches no cell, because a renamed unit would
otherwise lose its region without notice.

The top region ends at row 23 so that it contains EBR row 22. The sampler takes 32 EBRs and about 1,500 LUT4
on ``tx_clk`` and ``core_clk``, and it takes bytes from both forwarders. With the 8 EBRs of the pairs it uses 40
of the 52 EBR sites in that row, so the hold buffers' EBRs can land far from their write logic (see the known
issues in the README). The cell and flip-flop counts above are those that the script reported for the final
netlist. The left region is the
fullest, because the two banks of the 64-entry rule table take most of its flip-flops. The later peak-rate
change grows the meter engine, the refill walker and the forwarders by a tenth at most, which the right and top
regions hold with room to spare.

Clusters
--------

nextpnr packs some cells into clusters that it places as one piece from their first cell: a carry chain with
the flip-flops on its sum outputs, the LUTs of a wide function, the slices of a distributed RAM, and a LUT
with the one flip-flop it drives. The script finds these groups from the connections of the packed netlist
and puts every cell of a group into the region of its flip-flops. A group whose flip-flops belong to two
regions is left free, and the script reports how many there are (none in the present design).

If you constrain the flip-flops alone, the first cell of a cluster stays free while some of its members are
bound to a region. A cluster with members in two regions then has no legal site, and the static placer's
legaliser runs without end. A cluster with a free first cell but members in one region is legalised by the
static placer, but the heap placer searches for it outside the region and gives up. The first runs with
regions failed in both ways.

Results
-------

.. list-table:: Centre of each unit's cells (column, row) and share of its logic cells in its region, seed 1
   :header-rows: 1

   * - Unit
     - Region
     - Centre
     - Inside its region
   * - lookup path (``core.lookup``)
     - left
     - 40, 56
     - 98.4%
   * - trie SRAM controller
     - left
     - 15, 47
     - 97.0%
   * - meter engine
     - right
     - 102, 41
     - 98.7%
   * - refill walker, meter SRAM controller
     - right
     - 90, 31 and 119, 46
     - 100%
   * - pair A
     - top
     - 52, 13
     - 96.2%
   * - pair B
     - top
     - 77, 13
     - 96.0%
   * - register file and commit (free)
     - none
     - 76, 30
     -
   * - quad-SPI target and supervisor (free)
     - none
     - 71, 35
     -

Every unit sits in its region on all four seeds of the run record (Place and route with the floorplan regions
restored), with 95.5% to 98.7% of its logic cells inside. The cells outside are ones that the script leaves
free. The free units settle between the pairs and the core, as planned. Every clock meets its target on
all four seeds. Against the same logic placed without regions, ``tx_clk`` gains 1.8 MHz to 18.8 MHz and
``core_clk`` moves by -2.3 MHz to +1.7 MHz.
