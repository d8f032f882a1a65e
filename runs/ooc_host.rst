Host block out of context
=========================

The quad-SPI target and the register file were placed and routed out of context, each on
its own clock, with ``flow/ooc.sh``. The targets are a third above the operating
frequencies, so ``qspi_sclk`` was run at 66.7 MHz (50 MHz in service) and ``core_clk`` at
120 MHz (90 MHz in service). The commit sequencer and the supervisor were run as well. Every
clock met its target on both seeds that were run, and nothing was changed.

Results
-------

Yosys 0.69 and nextpnr-ecp5 0.11.1, LFE5U-85F speed 8, static placer.

=============  ==========  ======  ===========  ===========  ====  ===
Module         Clock       Target  Seed 1       Seed 2       LUTs  FFs
=============  ==========  ======  ===========  ===========  ====  ===
qspi_target    qspi_sclk   66.7    217.4 MHz    237.4 MHz    164   152
host_regs      core_clk    120     161.7 MHz    155.5 MHz    418   566
commit_seq     core_clk    120     205.0 MHz    not run      72    27
supervisor     osc_clk     166.7   223.1 MHz    not run      502   280
=============  ==========  ======  ===========  ===========  ====  ===

No block uses an EBR or a multiplier. In the supervisor run every clock was given 166.7 MHz.
Its beacon counters on ``core_clk``, ``tx_clk`` and the four ``rx_clk`` reached 470 to
508 MHz, and ``osc_clk`` itself runs at about 9.7 MHz.

Lines from the seed 1 reports::

    Info: Max frequency for clock 'core_clk': 161.68 MHz (PASS at 120.00 MHz)
    Info: 1.48 ns logic, 4.71 ns routing
    Info: Max frequency for clock 'sclk': 217.39 MHz (PASS at 66.70 MHz)
    Info: 1.29 ns logic, 3.31 ns routing

Limiting paths
--------------

In ``host_regs`` the worst path (6.18 ns) runs from the latched request address through the
address compare, the busy-port stall and the write enable to the clock enable of the copy of
the meter record. It is routing-bound, with six LUT levels. In ``qspi_target`` the worst path
(4.60 ns) runs from the word address through the ``EVENT_HI`` and ``RESET`` compares to the
enables of the pop flag and the reset toggles.

Read deadline
-------------

A read request leaves the ``qspi_sclk`` domain on the edge that samples the last address
nibble, and the target loads the answer into its shift register on the last dummy edge, 8
SCLK periods later (160 ns at 50 MHz). The prefetch of each following word has the same 8
periods. The core side needs at most two synchronizer cycles, one cycle to latch the
request, three cycles of counter read latency and one cycle to register the data, which is
7 cycles or 78 ns at 90 MHz. The unit testbench measures the time from the request toggle
to the data register in every read. Its longest figure was 77.8 ns, which leaves 82 ns of
the 160 ns.

Unit test
---------

``tb/unit/host/run.sh`` runs the unit testbench in Icarus at the nominal oscillator
frequency, in Verilator at the nominal frequency and at the assumed tolerance of the OSCG
output (310 MHz / 32, within 15 %), and then a copy of ``qspi_target`` that pops
``EVENT_HI`` one edge early, on the edge that launches the last nibble. The copy must fail.

==================  ======  ======  =====================  ==================
Run                 Passed  Failed  core_clk stop, bypass  PLL unlock, bypass
==================  ======  ======  =====================  ==================
Icarus, nominal     1981    0       7.02 us                0.27 to 0.31 us
Verilator, nominal  1990    0       6.71 us                0.27 to 0.31 us
Verilator, -15 %    1990    0       7.90 us                0.27 to 0.37 us
Verilator, +15 %    1990    0       5.57 us                0.26 to 0.27 us
Early pop copy      1818    5       not run                not run
==================  ======  ======  =====================  ==================

The early pop was caught by the reads aborted before their last sampling edge::

    FAIL at 71344.7 ns: aborted reads popped 2 events
    FAIL at 72500.3 ns: read ending on the last sampling edge pops

A watchdog lapse reached bypass 0.30 to 0.42 us after the lapse, and the longest stall of a
write behind a busy port was 12 core cycles. Outside the assumed tolerance, Verilator was
also run at 30 % off the nominal frequency. The slow end passed, with 10.03 us from a clock
stop to bypass. The fast end failed two checks, because the 12-cycle reset pulses fell to
953 ns. They stay at 1 us or more up to 23.9 % above nominal.

What was not checked
--------------------

- ``flow/ooc.sh`` stopped on the supervisor run with ``no Fmax line for clock core_clk in the
  log``, because nextpnr pads short clock names in its Fmax lines and the script's pattern
  does not allow the padding. The supervisor figures above were read from the nextpnr log.
- Out of context, the SCLK path from its bank 8 ball through the global buffer to the I/O
  registers is not timed. The quad-SPI budget belongs to the routed full design.
- nextpnr does not time the crossing from the core-side read data register into the SCLK
  shift register. Its margin rests on the read deadline above.
- The recovery time from CS_N falling (the asynchronous clear) to the first SCLK edge is not
  checked by any tool.

Operations on busy ports
------------------------

The register file used to hold an operation write (TRIE_DATA_HI, TRIE_CMD, METER_CMD or REUSE) until its
port had taken the previous one. The quad-SPI target keeps only one request and cannot hold the host off, so
the next request rewrote the held fields 6 to 8 SCLK periods later. The core then took the newer fields
under the older toggle and performed them twice, or two toggles cancelled and both requests were lost. Reads
behind the stall returned the previous value. The register file now completes every access at once. An
operation write whose port is busy is refused, has no effect and sets STATUS bit 13, and STATUS bits 14 to
16 show the busy ports. The model's host scripts poll bit 15 before METER_CMD and bit 16 before REUSE, and
read bit 13 as 0 before their end.

The power-on reset of the target's request registers was removed at the same time. Its release was not
synchronized to SCLK, which is why the host had to keep SCLK quiet for 2 us after configuration. The
registers now start from their configuration values, and the ``quiet`` crossing row is gone.

The unit testbench gained a step with the trie, meter and reuse ports held busy while trie and meter
operations arrive back to back, and two runs of random operations against ports that stay busy for 0 to
150 cycles, without and with a poll first. A monitor fails any request that reaches the target before the
core has taken the previous one. The same testbench run against the previous register file (Icarus, without
the supervisor step) failed as follows::

    FAIL at 100306.7 ns: request to 0020 overwrites one the core has not taken
    FAIL at 102311.7 ns: SCRATCH behind held ports: read 0009 = 00000000, expected 5c5c0001 mask ffffffff
    FAIL at 116797.7 ns: requests sent 88, taken 64
    FAIL at 185376.0 ns: requests sent 372, taken 364
    FAIL at 304306.0 ns: 16 requests overwritten before the core took them

=======================================  ======================  =====================
Run                                      Before                  After
=======================================  ======================  =====================
Unit testbench, Icarus                   3465 passed, 22 failed  3838 passed, 0 failed
Unit testbench, Verilator 0, -15, +15 %  not run                 4072 passed, 0 failed
Random operations without a poll         8 requests not taken    38 applied, 6 refused
host_regs, core_clk at 120 MHz, seed 1   158.5 MHz, 421 LUTs     175.2 MHz, 468 LUTs
host_regs, seed 2                        not run                 173.9 MHz, 468 LUTs
qspi_target, sclk at 66.7 MHz, seed 1    not run                 237.0 MHz, 162 LUTs
qspi_target, seed 2                      not run                 257.5 MHz, 162 LUTs
=======================================  ======================  =====================

A second broken copy, which accepts a meter operation while the port still holds the previous one, is now
part of ``tb/unit/host/run.sh``. It failed 13 checks, among them::

    FAIL at 106569.7 ns: meter ops 1, first bucket 00222
    FAIL at 186498.4 ns: meter ops 15, expected 14

The worst ``host_regs`` path (5.71 ns) now runs from the latched request address through the read multiplexer
into ``rsp_rdata``. The out-of-context runs of ``qspi_target`` used a copy without the ``syn_useioff``
attribute, because nextpnr stops with ``Failed to pack flipflop 'read_nibble_TRELLIS_FF_Q_3' with
'syn_useioff' set into IOLOGIC`` when the module has no pads. The read nibble register is therefore timed
here as a fabric register.

Not checked: a top-level case that holds a port busy long enough to refuse an operation. The four top-level
cases run after the change (reset_qspi, commit_mid_traffic, bucket_reuse, spread_flood_drain) passed with
nothing refused.
