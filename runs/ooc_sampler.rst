Dropped-header sampler out of context
=====================================

``header_sampler`` was placed and routed alone. In service ``tx_clk`` runs at 125 MHz and
``core_clk`` at 90 MHz, so the targets are a third higher, 166.7 MHz and 120 MHz. The first
build reached 108 MHz on ``tx_clk`` and 103 MHz on ``core_clk``, below even the service clocks.
After the three changes below it meets both targets.

How it was run
--------------

The intermediate runs used ``flow/ooc.sh``, which gives every clock the same target::

    flow/ooc.sh header_sampler 166.7 rtl/pkg/mastiff_pkg.sv rtl/common/reset_sync.sv \
        rtl/common/sync_bit.sv rtl/fwd/header_sampler.sv

The script gives ``core_clk`` the ``tx_clk`` target as well, so it reports a failure whenever
``core_clk`` is under 166.7 MHz. The final runs therefore took the netlist that the script
synthesized and called nextpnr with the same options and a pre-pack script that sets each clock
on its own (``ctx.addClock("tx_clk", 166.7)`` and ``ctx.addClock("core_clk", 120.0)``)::

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
        --seed 1 (and 2) --pre-pack clocks.py --json header_sampler.json

Results
-------

Yosys 0.69 and nextpnr-ecp5, LFE5U-85F speed 8, static placer, seed 1 unless noted.

==============================================  ========  ==========  ==========  ========
Run                                             LUTs      Flip-flops  tx_clk      core_clk
==============================================  ========  ==========  ==========  ========
First build                                     1,449     957         108.15      102.74
EBR outputs registered, full flags registered   1,562     1,548       155.69      171.20
Full flags from marks of the read pointer       1,512     1,591       153.33      181.09
Byte path independent of the allocation         1,523     1,593       190.48      166.14
Final, per-clock targets, seed 1                1,523     1,593       190.48      166.14
Final, per-clock targets, seed 2                1,523     1,593       192.09      171.41
Drop streams registered at the input, seed 1    1,540     1,652       189.90      172.50
Drop streams registered at the input, seed 2    1,540     1,652       196.58      169.12
==============================================  ========  ==========  ==========  ========

The last two rows were run with ``flow/ooc.sh`` itself (``SEED=1`` and ``SEED=2``), so both clocks had
the 166.7 MHz target.

Figures are in MHz. LUTs are ``TRELLIS_COMB`` cells. Every run uses 32 EBRs and no multipliers.
On seed 1 the per-clock run placed the netlist exactly as the run before it, so its figures are
the same.

Lines from the final seed 1 log::

    Info: Max frequency for clock 'core_clk': 166.14 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock   'tx_clk': 190.48 MHz (PASS at 166.72 MHz)

Causes and fixes
----------------

On ``core_clk`` the head entry came straight from the EBR outputs, which have no output
register in this mapping (``REGMODE_B`` is ``NOREG``, 4.26 ns clock to output), into the 16-way
data word mux. The outputs are now taken into fabric flip-flops first. The head registers then
follow a new head pointer three cycles later, and the read side blocks the head for those cycles
after a pop or a clear. The register file still has two cycles of margin before it takes the data.

On ``tx_clk`` the first build subtracted the synchronized read pointer from the allocation
pointer, compared the result with 1,024, decided port 0, added port 0's slot for port 2's
comparison, and then decided port 2 and every byte register behind it (9.2 ns). The full and
one-left flags are now registered. Each cycle they are prepared for zero, one and two slots
taken, by comparing the allocation pointer with marks that are formed from the read pointer a
cycle earlier, and the number actually taken selects one. A released slot is therefore offered
two cycles later, which errs only towards full.

The next limit was the byte path, which still waited for the allocation decision (6.5 ns).
A port now collects every sample that it opens and only writes it when the sample was kept. The
allocation decides only the slot, the kept flag and the LOST count.

In the whole design the byte path still missed ``tx_clk`` (117.1 MHz on the worst seed), although it met
190 MHz here. There the sampler's logic spreads between the forwarders of the two pairs, and the failing
paths ran from a flip-flop feeding the take-byte logic through the open decision and the byte position
select to the clock enables of the byte registers (8.0 to 8.5 ns, with three routes of 1.0 to 1.8 ns).
Two changes shorten them. The drop streams are now registered at
the sampler, and the stamp is taken from a copy of the time counter one cycle old, so a stamp is still the
time of the cycle in which the forwarder presented the first byte. The byte position also returns to 0
when a sample closes, so a new sample starts from the position register and the select on the open
decision is gone. Every sampler behaviour is unchanged, one transmit cycle later. Out of context the figures
stay near 190 MHz because this run has no distant forwarders.

With both changes the whole design was placed and routed again on the two seeds that had missed
(``make synth``, then ``make pnr SEED=2`` and ``SEED=4``, floorplan regions on). Every clock met its target,
and the routed hold and crossing checks passed. The worst ``tx_clk`` paths are now in the pair datapaths,
not in the sampler. Seeds 1 and 3 were not rerun.

=========  ===========  ==========
Seed       Before       After
=========  ===========  ==========
2          117.1        143.58
4          117.5        135.80
=========  ===========  ==========

Figures are ``tx_clk`` in MHz, target 125 MHz.

Not checked
-----------

The EBR ports have no timing arc between them in nextpnr, so the time from a lane write to the
read of the released entry is covered only by the clock crossing list and its structure check.
Inside the whole design every sampler crossing met its routed bound. The whole-design clock figures with the
sampler are in the release run records and in the README.
