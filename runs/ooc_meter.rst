Meter engine out of context
===========================

The meter engine (``meter_engine`` with ``meter_inflight``, ``meter_lane`` and
``meter_event_fifo``) was placed and routed alone with ``flow/ooc.sh`` at 120 MHz, a third
above the 90 MHz core clock. The first netlist reached 78.6 MHz. Six changes to the pipeline
brought it to 138.3 MHz on the worse of two seeds. The reuse-list change then cost most of that
margin, and registering the list start won part of it back, to 129.6 MHz. Moving the drain line
for the harvest duty left 127.7 MHz on the worse seed. Yosys 0.69 and
nextpnr-ecp5 0.11.1 were used, LFE5U-85F speed 8, static placer.

Results
-------

The current netlist, version 11, combines the two changes made after version 9: a free cycle at each change of
direction on the SRAM bus with the reads reordered around it, and the drain line moved from 3,792 to 2,000
words with host record reads limited to 48 words above it. It uses 7,782 LUTs, 5,349 FFs, 342 LUT RAM cells
(``TRELLIS_RAMW``) and 8 EBRs, all of them in the event FIFO (4,096 words of 36 bits). It uses no multiplier.

======  ===========  ===========  ============
Seed    Fmax         Target       Result
======  ===========  ===========  ============
1       133.19 MHz   120 MHz      pass
2       125.58 MHz   120 MHz      pass
======  ===========  ===========  ============

Lines from the two reports of version 11::

    seed 1
    Info: Max frequency for clock 'clk': 133.19 MHz (PASS at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source event_count_TRELLIS_FF_Q_7.Q
    Info:      setup  0.00  7.51 Source bundle_wrap_memory.0.0_DO_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
    Info: 2.87 ns logic, 4.64 ns routing
    seed 2
    Info: Max frequency for clock 'clk': 125.58 MHz (PASS at 120.00 MHz)
    Info:      setup  0.00  7.96 Source reuse_start_TRELLIS_FF_Q.DI
    Info: 2.12 ns logic, 5.84 ns routing

The seed 1 path runs from the FIFO count through the room compare into the wrap flag of the event
serializer, and the seed 2 path from the drain-room flag through the issue room into the registered list
start. Each of the two changes alone was timed as version 10 on its own branch (drain line: 130.65 and
127.65 MHz; free cycle: 131.32 and 121.27 MHz).

Version 9, before both changes, used 7,812 LUTs. Its report lines::


    Info:          TRELLIS_COMB:    7812/  83640     9%
    Info:            TRELLIS_FF:    5348/  83640     6%
    seed 1
    Info: Max frequency for clock 'clk': 129.58 MHz (PASS at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source lanes[0].comp_found_TRELLIS_FF_Q_5.Q
    Info:      setup  0.00  7.72 Source done_result_TRELLIS_FF_Q_16.M
    Info: 1.84 ns logic, 5.88 ns routing
    seed 2
    Info: Max frequency for clock 'clk': 139.47 MHz (PASS at 120.00 MHz)
    Info:      setup  0.00  7.17 Source reuse_start_TRELLIS_FF_Q.DI
    Info: 2.12 ns logic, 5.05 ns routing

In version 10 the worst path of seed 1 runs from the FIFO count through the room compare and the load
condition of the event serializer into its wrap flag, and that of seed 2 ends at the compute result, as the
seed 1 path of version 9 did. The drain-line compare is on neither path.

On seed 1 the worst path is the compute step, which every op of one bucket depends on. It runs
from the record found for a lane through the token subtraction (whose borrow is the conform
bit), the forward decision of both lanes and the token select into the result register. On
seed 2 it runs from the issue-room logic through the reuse-list take and the next armed count
into the registered list start. Both are single-cycle paths with no further stage to add
without lengthening the compute loop or delaying the list by a cycle.

Changes
-------

Each version was run through the unit testbench and then timed. The table gives the worst
path of each version and the change that followed it.

=======  ====================  ===========================================  ==========================================
Version  Fmax                  Worst path                                   Change that followed
=======  ====================  ===========================================  ==========================================
1        78.6 (seed 1)         profile table read from EBR (4.26 ns         tables in LUT RAM, charge derived one
                               clock-to-out) into the charge rounding       cycle after the read
2        97.6 (seed 1)         in-flight compare of 8 entries and the       compare and select split over two
                               priority select in one cycle                 cycles, the match moved when a record
                                                                            is pushed in between
3        109.2, 104.0          compute to event valid to the staged word    event bundle registered before staging
                               count and the drain-room compare
4        104.8, 105.7          reuse and packet priority chain to the       candidate register in front of the
                               select and the op-queue write enables        issue, room flags registered
5        114.3, 111.3          in-flight select built as a chain of eight   one-hot newest match in the first
         (seeds 3, 4)          2:1 multiplexers                             cycle, AND-OR select in the second,
                                                                            write-back queue cut from 16 to 8 pairs
6        125.6 (seed 3),       compute through the result select into the   result registered once more before the
         116.9, 117.1          write-back queue, and the event FIFO count   write-back queue, log and decisions,
                               through its full flag into the staging       FIFO full flag registered
7        143.9, 138.3          charge derivation, outside every loop        reuse list run only after the old epoch
                                                                            drains, busy held for it
8        121.1, 122.7          armed reuse count through the list-start     list-start condition registered from the
                               condition and the op selection into the      next armed count, refill issued from the
                               reset of the candidate-op register           walker ahead of the candidate, top 48
                                                                            event words kept for the reuse list
9        129.6, 139.5          compute step (seed 1), issue room into the   free cycle at each change of direction,
                               registered list start (seed 2)               reads ahead of queued writes while the
                                                                            bus reads, refill reads ahead of writes
10       130.7, 127.7 and      FIFO count into the serializer, compute      both changes merged
         131.3, 121.3          step (two branches, see above)
11       133.2, 125.6          FIFO count into the wrap flag (seed 1),      none
                               drain room into the list start (seed 2)
=======  ====================  ===========================================  ==========================================

Figures are in MHz, from seeds 1 and 2 unless noted. Version 5 was timed on seeds 3 and 4
because seeds 1 and 2 hung in the static placer on it. Version 5 to 6 cut about 1,500 LUTs and
700 FFs and raised the flood cost in the unit test from 10.8 to 12.6 cycles per op, still well
inside the 30 cycles of two ports at line rate.

In version 8 the reuse list started when the armed count was non-zero and the old epoch had
drained. That condition picked the reuse op in the candidate multiplexer, and the worst path ran
from the armed count through the op selection to the local reset pin of the candidate-op
register, where yosys had placed part of that multiplexer. Version 9 registers the start from
the armed count of the next cycle. The list starts on the same cycle as before, because the flag
is computed from the same old-epoch sample, and the candidate multiplexer sees only a flop. The
same version also issues a waiting refill straight from the walker ahead of the candidate, and
keeps 48 words of the event FIFO for the reuse list. Both changes passed the unit testbench
before they were timed.

Open points
-----------

The static placer sometimes never legalizes this netlist. The ``RAM`` overlap stays at 50.0%
for thousands of iterations while the other groups go to zero (seeds 1 and 2 on version 5, seed 4
on version 6). ``flow/ooc.sh`` bounds every nextpnr run with ``OOC_TIMEOUT`` (3,600 s unless
set) and fails when it expires, and those runs were stopped by hand after about 15 minutes.
Seeds 3 and 4 were not run on the final netlist. The version 8 figures come from the run made
before this change and were not repeated, and only seeds 1 and 2 were timed for versions 9 and 10.

An earlier netlist of version 9, without the wrap flag on the event bundles and with a waiting
host read still blocking the candidate, failed on seed 2 at 112.96 MHz. Its worst path was the
compute step (8.85 ns, 6.34 ns of it routing), which the later changes did not touch, and its
seed 1 run was stopped when the netlist changed. The compute loop therefore still depends on
placement for the 120 MHz target::

    Info:   clk-to-q  0.40  0.40 Source lanes[0].comp_found_TRELLIS_FF_Q_8.Q
    Info:      setup  0.00  8.85 Source done_result_TRELLIS_FF_Q_77.M
    ERROR: Max frequency for clock 'clk': 112.96 MHz (FAIL at 120.00 MHz)

The paths into and out of the module ports are not constrained out of context, so the SRAM
read data and the request outputs are only timed in the full design.
