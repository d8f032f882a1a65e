SRAM write replay after a core reset
====================================

The SRAM clock pins run 270 degrees after ``core_clk`` from the same PLL. When the core PLL stops its outputs
between a ``core_clk`` edge and the SRAM clock edge after it, that SRAM edge is lost, and the SRAM falls one
edge behind the controller's pipeline. Each SRAM controller now keeps its last 4 writes and issues them again
after every core reset, while the rest of the core domain is held in reset for 16 more cycles.

Cause
-----

The controller registers a write's address at one edge and drives its data two edges later, and it has no
reset, so the writes in flight go on to the pins after the restart. The SRAM counts its own edges, so after the
lost edge it takes each write's data one edge late. The pins of ``pll_stop`` with the stop set 1 ns after a
``core_clk`` edge, on the design before the fix::

    287656337 meter_sram write 805e2 001680000
    287667447 meter_sram write 805e3 000780000
    287678557 meter_sram write 005e2 001d80000
    287689667 meter_sram write 005e3 000a80000      last core_clk edge, the stop follows 1 ns later
    307699539 meter takes write 805e2 000780000     the data of 805e3
    307710649 meter takes write 805e3 001d80000     the data of 005e2
    307721759 meter takes write 005e3 000a80000

The address of 005e2 was on the pins at the lost edge, so the SRAM never took it. The lines come from a run
with print statements added to the controller and the SRAM model. The case as committed set the
stop at the host's time, which fell after the SRAM clock edge, so it lost no edge and did not show the fault.
Its two record failures on the design before the fix came from a torn record instead (below).

Fix
---

The history holds address and data of the last 4 writes taken from the core, oldest first, in registers with
no reset, and it is filled from the request register so that it holds exactly the writes that reach the pins.
A replay counter, reset by ``core_rst_n``, issues the 4 entries in the first 4 cycles after the reset ends. A
5-bit counter in the top level releases ``core_unit_rst_n`` for every other core unit 16 cycles after
``core_rst_n``. A simulation check in the controller stops the run if a request arrives during the replay.
The testbench now sets every core PLL stop 1 ns after a ``core_clk`` edge and requires a lost SRAM clock edge
in ``pll_stop`` (``sram_edges``), and it adds the replayed writes to the count at which it dumps the meter SRAM.
Synthesis grows by 355 LUT4 and 469 flip-flops (21,529 and 28,016 against 21,174 and 27,547). The worst
``core_clk`` path on seed 1 lies in the meter engine (``reuse_start``), not in the controllers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``pll_stop``, stop 1 ns after a ``core_clk`` edge
     - 4 ``record`` failures (buckets 753, 262,895, 756, 262,897), ``tx_framing``
     - 2 ``record`` failures (torn record of bucket 262,899), ``tx_framing``
   * - ``pll_stop``, the same with the replay disabled and the 16-cycle release kept
     - 6 ``record`` failures
     -
   * - ``pll_stop``, stop at the host's time (``+PLANT=lost_sram_edge``)
     - 2 ``record`` failures (torn record of bucket 753), ``tx_framing``
     - no ``record`` failure, ``tx_framing``, ``sram_edges`` (planted)
   * - ``reset_core``, ``decision_timeout``, ``pll_fail``, ``flood_64``, ``latency``, ``bucket_reuse``
     - pass (earlier record)
     - pass, 8, 4, 0, 0, 0 and 0 meter writes replayed
   * - ``flood_64``, Icarus
     - pass (earlier record)
     - pass
   * - Crossing check on the packed design
     - not run
     - 112 passed, 0 failed
   * - Full design, seed 1 (``make pnr``)
     - ``core_clk`` 97.7 MHz (release record)
     - ``core_clk`` 105.7 MHz, ``tx_clk`` 138.3 MHz, every clock met, routed crossing check 112 passed

With the release delay removed (the core units leaving reset with the controllers), ``reset_core``,
``decision_timeout`` and ``pll_stop`` sent no request during a replay, so the controller's check stayed
silent. With a replay that never ends it stopped ``reset_core`` at the first read. ``reset_core`` failed once
after the change, because a refill logged just before the RESET pulse lost its write and the walker restarted
before it reached that bucket again. The model check now accepts a bucket's absence from the dump under the
same rule as an older record, and it still fails when a bucket away from any reset is missing.

Still open
----------

The meter engine issues the two words of a record in consecutive cycles, and a core reset between them leaves
the record with the new word 0 and the old word 1. The replay cannot repair it, because word 1 never reached the
controller. ``pll_stop`` fails two ``record`` checks on it. The transmit PLL stop cuts a frame after 1 byte, and
``tx_framing`` counts that as an error. No case stops the clock during a replay, and a clock that
glitches rather than stopping cleanly was not simulated. Only seed 1 was placed and routed, and hold was not
checked.
