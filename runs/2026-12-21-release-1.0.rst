Release 1.0 run
===============

Release 1.0 is commit 6c9e8f0. The run was ``make full`` in a fresh clone of that commit with an empty
``build/`` folder, started at 06:00 UTC on 2026-12-21 on a 15-core machine that other jobs shared at times.
``make full`` runs its parts side by side after one synthesis and one model build. The full-size case ended
last, at 09:02 UTC, and ``make full`` returned 2, because one stage of the CI part failed on a folder lock
(below). Every other part passed. The placement picture of the committed seed (2) is ``2026-12-21-release-1.0.png``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Part
     - Result
     - Figures
   * - CI, both simulators
     - FAIL, 1,198 s
     - 57 of 58 stages passed: lint clean; unit testbenches (Icarus and Verilator) frame
       6,406 and 6,437, host 4,894 and 5,128, lookup 3,170 and 16,988, meter engine 442,647 and 465,324 with walker
       116,509 and 1,631,121, sampler 5,003, SRAM controller 64, hold buffer 804,992 to 921,488,
       event FIFO 342,940 to 986,600, core PLL stop 425 checks, 0 failed, and every unit mutant caught;
       model self-tests 15, model tests 182 and 42 passed; 22 of 23 top-level cases; 12 of 12 testbench
       plants and 4 of 4 design mutants caught; synthesis, pack and 120 of 120 crossing rows
   * - seeds 2, 1, 3 and 4
     - pass, 1,537 s
     - every seed meets every clock (table below); hold 75,739 endpoints passed on each, worst slack
       0.108 ns in the fabric and 0.042 ns at the I/O cells; crossings 120 of 120 on each; I/O registers and 18
       receive taps on each; routed I/O paths on each (``flow/io_paths.py``); all four bitstreams pack
   * - four-state run
     - pass, 251 s
     - ``vlan_padded`` in Icarus, 11,532 checks, no unknown control output
   * - netlist smoke
     - pass, 1,063 s
     - ``vlan_padded`` on the synthesized netlist, 298 result lines equal to the RTL run
   * - coverage
     - pass, 1,565 s
     - 98.1% of 2,341 line points; lowest ``forwarder.sv`` 92.8%, ``pair_datapath.sv`` 95.8%, ``hold_buffer.sv`` 95.9%
   * - long cases
     - pass, 851 s
     - ``drain_reserve`` 103,861, ``event_overflow`` 196,255, ``sampler_full`` 181,202 and ``watchdog_lapse``
       at 0.85 and 1.15 with 50,727 and 50,697 checks
   * - compiler churn
     - pass, 867 s
     - 1,000 change sets land on each of the three 256K lists
   * - ordering models
     - pass, 497 s
     - meter pipeline 1,332,128, 579,808 and 383,328 states (three issue rules), commit 6,724,206 states, no
       error
   * - resource use
     - pass, 350 s
     - the table of the README
   * - full-size case
     - pass, 10,661 s
     - 8,321,939 checks, 0 failed, over 102.6 ms: every decision, all 524,288 records and the
       harvested events against the model; 2 refills found a packet operation's record in flight, and
       3 packet operations a refill's

.. list-table:: Fmax in MHz, floorplan regions on
   :header-rows: 1

   * - Clock
     - Target
     - Seed 2
     - Seed 1
     - Seed 3
     - Seed 4
   * - ``core_clk``
     - 90.0
     - 92.9
     - 91.6
     - 97.5
     - 95.5
   * - ``tx_clk``
     - 125.0
     - 161.8
     - 149.0
     - 156.0
     - 140.6
   * - ``rgmii_rxc[0]``
     - 125.0
     - 151.0
     - 158.2
     - 157.4
     - 153.6
   * - ``rgmii_rxc[1]``
     - 125.0
     - 155.0
     - 164.7
     - 178.0
     - 158.2
   * - ``rgmii_rxc[2]``
     - 125.0
     - 159.9
     - 165.0
     - 164.3
     - 148.4
   * - ``rgmii_rxc[3]``
     - 125.0
     - 174.9
     - 194.9
     - 177.9
     - 192.9
   * - ``qspi_sclk``
     - 50.0
     - 122.0
     - 119.1
     - 108.3
     - 116.4
   * - ``osc_clk``
     - 11.2
     - 194.5
     - 167.1
     - 170.3
     - 180.8

``core_clk`` keeps the least margin, 2.9 MHz on the committed seed and 1.6 MHz on seed 1. Its worst paths run
from the register file's request registers, which the floorplan leaves free, into its trie address register
and the host request handshake, with 8.3 to 8.7 ns of routing, and on seed 3 inside the destination trie
walker. The routed I/O path figures of every seed are in the timing budgets.

Top-level cases
---------------

The table is the output of ``flow/case_table.py build/logs tb/top/ci_cases.txt tb/top/full_cases.txt`` on the
logs of this run. The last column counts refills whose SRAM read was stale because a packet operation on the
same bucket was in flight, and packet operations that met a refill the same way.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Worst latency, port 0 / port 2 (us)
     - Model check
     - Stale refill / packet reads
   * - ``sampler_flood``
     - pass
     - 1.01 / 1.02
     - 91,088 passed
     - 0 / 1
   * - ``watchdog_lapse``
     - pass
     - 1.41 / 1.40
     - 50,711 passed
     - 0 / 0
   * - ``line_rate``
     - pass
     - 1.31 / 1.27
     - 33,890 passed
     - 0 / 0
   * - ``commit_mid_traffic``
     - pass
     - 1.45 / 1.44
     - 24,058 passed
     - 0 / 0
   * - ``pll_stop``
     - pass
     - 1.58 / 1.52
     - 22,642 passed
     - 1 / 0
   * - ``latency``
     - pass
     - 1.98 / 2.02
     - 21,704 passed
     - 1 / 0
   * - ``host_flood``
     - pass
     - 1.53 / 1.54
     - 45,396 passed
     - 0 / 2
   * - ``reset_tx``
     - pass
     - 1.63 / 1.61
     - 23,226 passed
     - 0 / 0
   * - ``flood_1518``
     - pass
     - 1.02 / 1.07
     - 17,154 passed
     - 0 / 0
   * - ``length_mismatch``
     - pass
     - 1.71 / 1.70
     - 18,302 passed
     - 0 / 0
   * - ``flood_64``
     - pass
     - 1.08 / 1.09
     - 20,458 passed
     - 0 / 1
   * - ``reset_core``
     - pass
     - 1.32 / 1.49
     - 16,077 passed
     - 0 / 0
   * - ``spread_flood_drain``
     - pass
     - 1.39 / 1.36
     - 20,450 passed
     - 0 / 0
   * - ``reset_rx``
     - pass
     - 1.69 / 1.63
     - 15,885 passed
     - 0 / 0
   * - ``rxc_stop``
     - pass
     - 1.54 / 1.53
     - 16,067 passed
     - 0 / 1
   * - ``pll_fail``
     - pass
     - 1.42 / 1.41
     - 20,291 passed
     - 1 / 0
   * - ``reset_qspi``
     - pass
     - 1.52 / 1.55
     - 15,403 passed
     - 0 / 2
   * - ``meter_torn_record``
     - pass
     - 1.09 / 1.04
     - 16,207 passed
     - 1 / 0
   * - ``host_refused``
     - pass
     - 1.79 / 1.78
     - 14,198 passed
     - 1 / 0
   * - ``commit_reuse_two_ports``
     - pass
     - 1.62 / 1.66
     - 15,294 passed
     - 0 / 0
   * - ``bucket_reuse``
     - pass
     - 1.28 / 1.26
     - 13,310 passed
     - 0 / 0
   * - ``vlan_padded``
     - fail
     - -
     - no summary line
     - -
   * - ``decision_timeout``
     - pass
     - 1.65 / 1.63
     - 8,028 passed
     - 0 / 0
   * - ``event_overflow``
     - pass
     - 0.00 / 0.00
     - 196,255 passed
     - 2 / 1
   * - ``drain_reserve``
     - pass
     - 1.97 / 2.01
     - 103,861 passed
     - 1 / 0
   * - ``watchdog_lapse +OSC_SCALE=0.85``
     - pass
     - 1.41 / 1.38
     - 50,727 passed
     - 0 / 0
   * - ``watchdog_lapse +OSC_SCALE=1.15``
     - pass
     - 1.41 / 1.38
     - 50,697 passed
     - 0 / 0
   * - ``sampler_full``
     - pass
     - 1.01 / 1.02
     - 181,202 passed
     - 0 / 1

Failed or not checked
---------------------

The CI part failed one of its 58 stages. Its ``vlan_padded`` case found the case folder locked by the netlist
part, which ran the same case on the RTL as its reference at the same moment, and stopped without simulating
(``run: FAIL, another run of vlan_padded is using ...``). The netlist part's own RTL run of ``vlan_padded``
passed, and the stage passed when it was rerun alone in the same clone after the run (``make top-vlan_padded``,
11,532 checks). Commit 12c4f71 gives the reference run a folder of its own. A ``make full`` of 12c4f71 passed
every part but the full-size case, which was stopped at 20 ms to leave the machine to this run, and
``bash .ci/run`` passed at 12c4f71 in 381 s with 58 of 58 stages.

The table above shows ``vlan_padded`` as it failed in the run. Hold is checked only against nextpnr's single
route delay and an assumed 0.3 ns clock skew, and the RGMII receive window rests on assumed tap and clock
network delays.

