First release candidate run
===========================

This run of commit 42e583f was the first release candidate. It missed a clock on every seed and failed
``pll_stop``, so the release was made later from another commit (see the release 1.0 run record). The run was ``make full`` in a fresh clone of that commit with an empty ``build/``
folder, started at 00:10 UTC on 2026-12-21 on a 15-core machine that other jobs shared at times. ``make full``
runs its parts side by side after one synthesis and one model build. The last part, the full-size case, ended
at 03:20 UTC, and ``make full`` returned 2: the seeds miss timing, ``pll_stop`` fails as a known issue, and three
summary files could not be written (below). The placement picture of seed 1 is ``2026-12-21-release-candidate-1.png``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Part
     - Result
     - Figures
   * - CI, both simulators
     - pass, 971 s
     - lint clean; unit testbenches frame 6,437, host 5,128, lookup 16,988, meter 1,631,121, sampler 5,002
       checks with 0 failed, Icarus included; model tests 182 and 42 passed; 22 of 22 top-level cases; 12 of
       12 testbench plants and 4 of 4 design mutants caught; synthesis, pack and 120 of 120 crossing rows
   * - seeds 1 to 4
     - fail, 1,460 s
     - every seed misses one clock (table below); hold 75,026 endpoints passed on each; crossings 120 of 120
       on each; I/O registers and 18 receive taps on each; all four bitstreams pack
   * - four-state run
     - pass, 190 s
     - ``vlan_padded`` in Icarus, 11,532 checks, no unknown control output
   * - netlist smoke
     - pass, 1,067 s
     - ``vlan_padded`` on the synthesized netlist, 298 result lines equal to the RTL run
   * - coverage
     - pass, 1,518 s
     - 98.1% of 2,276 line points; lowest ``forwarder.sv`` 92.8%, ``hold_buffer.sv`` 95.3%
   * - long cases
     - fail, 754 s
     - ``drain_reserve`` 103,861, ``event_overflow`` 196,255, ``sampler_full`` 181,202 and ``watchdog_lapse``
       at 0.85 and 1.15 with 50,727 and 50,697 checks pass; ``pll_stop`` fails 2 record checks (torn record)
   * - compiler churn
     - pass, 793 s
     - 1,000 change sets land on each of the three 256K lists
   * - ordering models
     - pass, 495 s
     - 1,332,128, 579,808, 417,072 and 6,724,206 states, no error
   * - resource use
     - pass, 295 s
     - the table of the README
   * - full-size case
     - pass, 11,006 s
     - 8,321,938 checks, 0 failed, over 102.6 ms: every decision, all 524,288 records and the harvested
       events equal to the model

.. list-table:: Fmax in MHz, floorplan regions on
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``core_clk``
     - 90.0
     - 97.0
     - 95.6
     - 97.0
     - 96.1
   * - ``tx_clk``
     - 125.0
     - 129.0
     - **117.1**
     - 125.1
     - **117.5**
   * - ``rgmii_rxc[0]``
     - 125.0
     - 135.1
     - 139.3
     - 137.1
     - 141.8
   * - ``rgmii_rxc[1]``
     - 125.0
     - 132.0
     - 132.0
     - 139.6
     - 143.4
   * - ``rgmii_rxc[2]``
     - 125.0
     - **119.4**
     - 141.1
     - **119.2**
     - **122.7**
   * - ``rgmii_rxc[3]``
     - 125.0
     - 141.8
     - 156.3
     - 125.6
     - 140.8
   * - ``qspi_sclk``
     - 50.0
     - 117.2
     - 123.9
     - 127.7
     - 128.7
   * - ``osc_clk``
     - 11.2
     - 165.8
     - 160.4
     - 153.4
     - 171.6

Causes
------

The ``rgmii_rxc[2]`` misses run from pair B's frame-end queue (its push logic or write pointer) into the
hold-buffer EBR, 8.15 to 8.39 ns with a last route of 1.1 to 1.8 ns. The EBR sits in row 22, the only EBR row
of the top region, which it now shares with the sampler's 32 EBRs, so it lands far from its write logic. The
``tx_clk`` misses run inside the sampler, from a register that feeds its byte-taking logic to the clock enable
of its byte counter, 8.0 to 8.5 ns with three routes of 1.0 to 1.8 ns across the region. A ``make seeds`` run at d2603fa,
whose sampler differed only in the Icarus rewrite of two loops, met every clock on seeds 1 and 2 and missed
``rgmii_rxc[2]`` on seeds 3 and 4 (114.1 and 118.0 MHz), so which seeds miss moves with placement. ``core_clk`` keeps 5.6 to 7.0 MHz of margin.

What failed and what followed
-----------------------------

A first release run at b0068bb was stopped after 26 minutes. ``watchdog_lapse`` failed in CI and at both
oscillator corners, because the sampler check expected a sample of every frame that the model drops, although
after the lapse the box passes them in bypass. The host unit testbench failed in Icarus, because 0x0040 had
become the sampler's control register and the sampler's read data floated there. The commit ordering model ran
past its 300 s wall-clock limit under the load of the run. Commits 88f9612 and 42e583f fixed the first two and
made the model limit count CPU time, and the run was started again.

In this run ``make`` counted the CI, seeds and coverage parts as failed even where the part itself passed,
because their ``tee`` started before any part had made ``build/logs``. The part logs show the results above.
Commit 58b51a9 makes the folder first.
