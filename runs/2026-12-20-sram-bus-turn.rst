SRAM bus turn
=============

Both SRAM buses had no free cycle at a change of direction, and OE# is tied low. The SRAM and the FPGA then
drove the 36 data lines together for up to 1.92 ns on the assumed figures of the I/O timing budgets. The
requesters now leave one free cycle at each change of direction, and the meter engine reorders its reads so
that the free cycles fit in the meter SRAM budget and the refill pacing.

Cause
-----

After a read the SRAM turns off t_chz (3.0 ns) after its edge, while the FPGA starts to drive the next write
data L (2.78 ns) after the same edge. After a write the FPGA stops driving L after the edge at which the SRAM
turns on t_clz (1.5 ns) after it. The earlier SRAM model checked contention only in Icarus and only while the
SRAM drove known data, and it drives unknown data in both windows, so it never saw the overlap.

The model now compares the SRAM's own drive with the controller's drive enables, which the testbench takes
from the tristate registers of the data pins. On the design before the fix::

    meter: 4880 reads, 4906 writes, 3678 changes of direction, 108 read to write and 327 write to read with no free cycle, 435 contentions, longest 1423 ps
      FAIL sram_pins: 0 trie and 435 meter SRAM setup, hold, unknown or contention errors, 0 and 435 of them bus contention

Icarus gave the same 435. The trie SRAM showed none at the top level, because the host writes of these cases
do not meet a walk. The lookup unit testbench, which runs host writes among walks, counted 275 changes with
no free cycle in 1,002.

Fix
---

The trie arbiter holds a grant in the other direction for one cycle. The meter engine leaves an issue slot
empty. With that alone the meter unit testbench failed its pacing check, because the free cycles made refills
wait longer behind queued writes::

    FAIL at 566925000: refill delay spreads over 13 cycles, bound 12

Keeping the reads of an operation together (the first read of the second bucket ahead of queued writes) fixed
seed 1 at exactly 12, but seeds 2 and 3 still spread over 16 and 13 cycles, against 10 and 11 on the design
before the fix. The engine now lets reads go on ahead of queued writes while the bus is reading, and sends the
reads of a refill ahead of queued writes. The refill spread is then 10 cycles or less on seeds 1 to 6 of the
pacing stream. The pipeline model was given the same rule and passed with an in-flight table of 6 entries and
a write queue of 8 words, one entry and two words more than the writes-first rule needs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``flood_64``, Verilator and Icarus
     - 435 contentions in each
     - none, every one of 3,650 changes of direction with a free cycle
   * - ``latency``, Verilator
     - 500 contentions, worst 1.88 us (short) and 2.00 us (long)
     - none, worst 1.88 us and 2.02 us
   * - ``line_rate``, ``bucket_reuse``, ``reset_core``, ``commit_mid_traffic``, Verilator
     - not run
     - pass, no contention
   * - Lookup unit testbench, Verilator
     - 275 of 1,002 changes with no free cycle
     - 16,988 passed, 0 failed
   * - Meter unit testbench, refill raised to logged, seeds 1, 2, 3
     - 15 to 25, 15 to 25, 15 to 26 cycles
     - 15 to 25, 15 to 25, 15 to 24 cycles
   * - ``meter_engine`` out of context at 120 MHz, seeds 1 and 2
     - 129.58 and 139.47 MHz (earlier record)
     - 131.32 and 121.27 MHz
   * - ``lookup_path`` out of context at 120 MHz, seeds 1 and 2
     - 132.24 and 136.99 MHz (earlier record)
     - 131.48 and 126.10 MHz
   * - Full design, ``core_clk`` (90 MHz), seeds 1 and 3
     - 97.7 and 100.3 MHz (release record)
     - 100.9 and 101.0 MHz
   * - Full design, ``tx_clk`` (125 MHz), seeds 1 and 3
     - 129.6 and 130.5 MHz (release record)
     - 127.9 and 120.3 MHz (seed 3 fails)

Neither worst path of ``lookup_path`` passes through the trie arbiter (a classifier group select on seed 1,
a dispatch ready into a reorder buffer slot on seed 2). The worst path of both ``meter_engine`` runs is the
compute step, from the record found for lane 0 to the result register, which this change does not touch.
Seed 2 lost 18 MHz on it through placement alone::

    Info: Max frequency for clock 'clk': 121.27 MHz (PASS at 120.00 MHz)
    Info: 2.63 ns logic, 5.62 ns routing

The full design was placed and routed on seeds 1 and 3 with ``flow/pnr.sh``. Seed 1 meets every clock, and
its 28,901 LUTs, 27,276 flip-flops and 38 EBRs are within 20 LUTs of the release. Both seeds pass the I/O
register check and all 113 crossing rows. Seed 3 misses ``tx_clk`` on the hold-buffer read-reset path that
seed 2 of the release already missed, which this change does not touch::

    ERROR: Max frequency for clock                     '$glbnet$tx_clk': 120.29 MHz (FAIL at 125.00 MHz)
      path posedge $glbnet$tx_clk -> posedge $glbnet$tx_clk: 8.31 ns, 19 steps, pair_b.return_buffer.end_queue.read_reset.stages_TRELLIS_FF_DI -> ...

What was not run
----------------

Seeds 2 and 4 of the full design were not run. The netlist run does not check contention, because the
tristate registers have no stable names there. The refill spread above line rate was not measured again. The
figures of the SRAM, the board and the pads are assumed, and the free cycle leaves a gap of at least 9.19 ns
on them.
