Pair datapath out of context
============================

``pair_datapath`` (two RGMII MACs, the IPv4 parser, the inspected hold buffer, the return
buffer, both forwarders and the port counters of one pair) was placed and routed alone. The
receive and transmit clocks run at 125 MHz in service, so every clock was given a target a
third higher, 166.7 MHz. The module meets it on both seeds after the changes below. The first
build did not, at 132 MHz on the receive clocks and 139 MHz on ``tx_clk``.

How it was run
--------------

``flow/ooc.sh`` cannot take this module. Its ``read_slang`` has no definition of the DDR I/O
cells, and nextpnr will not pack an ``ODDRX1F`` whose output is not a pin::

    ERROR: ODDRX1F 'up_tx_mac.g_txd[3].txd_ddr' Q output must be connected only to a top level output

The run therefore called yosys and nextpnr directly, writing into the build folder. The cells were
read as black boxes from ``+/ecp5/cells_bb.v`` and then retyped with ``chtype`` to small fabric
stand-ins (rising and falling flip-flops for ``IDDRX1F``, two rising flip-flops and an XOR for
``ODDRX1F``), so the fabric paths around them are timed and the I/O cell timing is left to the
full design. The stand-ins add 50 flip-flops and 10 LUTs. The rest follows ``flow/ooc.sh``::

    synth_ecp5 -nowidelut -top pair_datapath
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
        --freq 166.7 --seed 1 (and 2)

Results
-------

Yosys 0.69 and nextpnr-ecp5, LFE5U-85F speed 8. The intermediate runs used the default placer
at 166 MHz on seed 1, the final runs the static placer at 166.7 MHz.

=====================================================  ============  ============  ============  ========
Run                                                    up_rx_clk     prot_rx_clk   tx_clk        core_clk
=====================================================  ============  ============  ============  ========
First build                                            131.98        132.01        138.64        250.88
Buffer and forwarder registers                         154.56        175.32        181.69        236.24
Parser with one-hot byte positions                     169.92        161.37        170.27        232.77
Counter increments registered                          191.86        214.50        172.80        257.80
Final, seed 1                                          185.36        205.63        193.24        259.27
Final, seed 2                                          183.15        211.37        191.17        259.34
Lost-frame skip and decision time-out, seed 1          177.49        174.34        187.65        235.07
Lost-frame skip and decision time-out, seed 2          179.69        184.06        186.36        248.39
=====================================================  ============  ============  ============  ========

Figures are in MHz. The final netlist uses 3,554 LUTs (``TRELLIS_COMB``), 2,781 flip-flops,
57 LUT RAM blocks and 4 EBRs, with no multipliers. The four EBRs are the two 2,048 x 18 hold
buffers. Between the last two rows the forwarder waits for the head frame's end status to
settle, bypass keeps taking stale decisions, and the end-of-frame queues grew to 32 entries.

Lines from the final seed 1 report::

    Info: Max frequency for clock 'prot_rx_clk': 205.63 MHz (PASS at 166.70 MHz)
    Info: Max frequency for clock   'up_rx_clk': 185.36 MHz (PASS at 166.70 MHz)
    Info: Max frequency for clock    'core_clk': 259.27 MHz (PASS at 166.70 MHz)
    Info: Max frequency for clock      'tx_clk': 193.24 MHz (PASS at 166.70 MHz)

Causes and fixes
----------------

In the first build the receive clocks were limited by the hold buffer's write side. The room
check subtracted the synchronized read pointer and compared the result within the cycle that
decided the write, and the result fanned out to the end-queue write enable (7.57 ns). The room
flag is now registered a cycle early and keeps one more slot free to cover its age. On
``tx_clk`` the forwarder compared the decision's frame number with the head frame, muxed the
prefetch queue and checked the cut length in one cycle (7.21 ns, ten LUT levels). The buffer
now has a registered output stage, the frame-number comparison is registered in its own
state, and the cut length is a down-counter with a flag prepared a byte early.

The upstream receive clock was then limited by the parser. Its 11-bit offset counter was
compared with header offsets that depended on the tag count and the IHL, and the emit
decision drove the clock enables of the whole descriptor (6.3 to 6.5 ns, eight or nine LUT
levels, mostly routing). The parser now takes the stream through a register stage that
decodes the type words and the version byte, tracks byte positions in one-hot shift
registers, counts the IPv4 header down with its last-byte flag prepared a byte early, and
loads the descriptor a cycle after it decides to emit. The MAC decodes the preamble and SFD
in its GMII register stage.

Last, the protected receive clock was limited by the overrun strobe running through the
counter's 32-bit carry chain. The counter increments are now registered.

The limiting paths left are the parser's state logic on ``up_rx_clk`` (5.39 ns), a hold
buffer write-data path on ``prot_rx_clk`` (4.86 ns) and the EBR read on ``tx_clk``
(4.26 ns clock to output and 0.91 ns of routing into the first fabric register). Yosys does
not map the EBR output register, so the last path cannot be shortened without instantiating
``DP16KD``, which the coding rules keep out of this block.

Lost decisions and dropped frames
---------------------------------

The forwarder used to discard a frame by popping it one entry per ``tx_clk`` cycle. A lost
decision is noticed only when the next frame's decision arrives. By then a long head frame is
complete in the buffer, so the next frame waited up to 12 us behind it, far past the 4 us bound.
A frame whose decision never came waited for the next decision however long that took.

The frame-end queue now carries the position of each end word, and the hold buffer counts a
head frame as complete only once that word is below the synchronized write pointer. The
forwarder skips a complete lost, dropped or cut frame in one cycle by moving the read pointer
past its end word, and pops a frame that is still arriving as it comes in until its end word is
there. When the next frame is already in the buffer, a skipped frame holds it for 14
``tx_clk`` cycles (112 ns) in simulation, for the refetch and the frame-number comparison. A
meter drop first copies the first 64 bytes to the sampler, one byte a cycle, which adds at most
65 cycles (520 ns). The pointer that crosses back to the receive side still steps one slot a
cycle, because its gray code may change in only one bit at a time, so the skipped space is
returned at that rate.

A head frame that still has no decision 49 ticks of 128 ns after its first byte was written is
dropped and counted as a lost decision, 6.1 to 6.3 us after that byte. Every data and end word
of a frame carries an 8-bit start stamp, taken from a ``tx_clk`` timer whose gray code crosses to
the receive side. The descriptor leaves at most 104 bytes (0.83 us) into the frame and the core
decides within about 1.3 us of it under full load, so a decision that is not lost arrives about
2.2 us after the first byte. Even a decision that uses all the queueing time of the 4 us bound
arrives 2 us before the time-out, so it cannot fire in normal operation. A decision that arrives after its frame was
timed out is older than the new head frame and is discarded.

The unit testbench shows both. The first column is the new testbench run in Verilator against
the previous RTL, with the time-out ``force`` left out, and the second the same testbench against
the new RTL. Icarus gives 2.25 us, 2.21 us, 6.20 to 6.28 us and 4,572 passed with none failed.

==========================================================  =====================  ====================
Unit testbench figure                                       Before                 After
==========================================================  =====================  ====================
Longest latency, mixed frames (phase 1)                     9.34 us                2.25 us
Longest latency, lost and dropped frames (phase 9)          124.79 us              2.46 us
Frame without a decision and no later traffic (phase 10)    not dropped            dropped 6.22 to
                                                                                   6.27 us after its
                                                                                   first byte
Checks passed and failed, whole run                         4,427 and 149          4,584 and 0
==========================================================  =====================  ====================

The new RTL adds 456 LUTs (4,010 ``TRELLIS_COMB``), 147 flip-flops (2,928) and 12 LUT RAM
blocks (69), most of them in the wider frame-end queues and the skip and release pointers of
both buffers. The limiting paths on seed 1 are now on the write side of both buffers, 5.74 ns on
``prot_rx_clk`` and 5.63 ns on ``up_rx_clk``. They run from the frame-end queue's write reset
through its full flag into the entry multiplexer and the memory write.

Lines from the seed 1 report::

    Info: Max frequency for clock 'prot_rx_clk': 174.34 MHz (PASS at 166.70 MHz)
    Info: Max frequency for clock   'up_rx_clk': 177.49 MHz (PASS at 166.70 MHz)
    Info: Max frequency for clock    'core_clk': 235.07 MHz (PASS at 166.70 MHz)
    Info: Max frequency for clock      'tx_clk': 187.65 MHz (PASS at 166.70 MHz)

What was not checked
--------------------

- The DDR I/O cells are stand-ins here, so the paths from the input cells into the fabric and
  from the fabric into the output cells are timed only in the full design.
- nextpnr does not time the crossings: the gray-coded buffer pointers, the descriptor,
  decision and end-of-frame FIFOs, the counter snapshot handshake and the reset
  synchronizers. They need the full design's crossing check.
- Only seeds 1 and 2 were run on the final netlist and on the netlist with the lost-frame skip.
- The start-stamp timer crossing from ``tx_clk`` to each receive clock is one more gray-coded
  crossing for the full design's crossing check.
- No overrun is reachable in the unit testbench with the time-out in place, so the overrun
  paths are reached there only with the time-out held off by a ``force``.

Separate reset synchronizers
----------------------------

Synthesis merged each hold buffer's reset synchronizers with those of its frame-end queue, and the decision
FIFO synchronizers and the bypass synchronizer of both pairs with each other. In the full design the merged
read-side flip-flop sat away from part of its loads, and on seed 2 of the release candidate its output crossed
the die in front of eight LUT levels (``tx_clk`` at 117.2 MHz). Every ``reset_sync`` and ``sync_bit`` now
carries a keep attribute, and the flush into the forwarder is a register fed by the read-side synchronizer. In
the same change the forwarder abandons a frame on its fourth byte time without an entry.

These runs use ``flow/ooc.sh`` itself, with ``flow/ooc_io_cells.sv`` named first. That file defines fabric
stand-ins for ``DELAYG`` (a wire), ``IDDRX1F`` (a rising and a falling flip-flop and an output register) and
``ODDRX1F`` (two rising flip-flops and an XOR), in place of the ``chtype`` stand-ins above::

    SEED=1 flow/ooc.sh pair_datapath 166.7 flow/ooc_io_cells.sv rtl/pkg/mastiff_pkg.sv rtl/mac/mac_pkg.sv \
        rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv rtl/mac/rgmii_rx.sv \
        rtl/mac/rgmii_tx.sv rtl/mac/ipv4_parser.sv rtl/mac/counter_bank.sv rtl/fwd/hold_buffer.sv \
        rtl/fwd/forwarder.sv rtl/fwd/pair_datapath.sv

The first two columns are the RTL before the change, run the same way.

=====================  ============  ============  ============  ============
Figure                 Before, 1     Before, 2     After, 1      After, 2
=====================  ============  ============  ============  ============
``up_rx_clk``          184.33        189.25        178.64        177.68
``prot_rx_clk``        186.43        184.64        184.98        184.43
``tx_clk``             179.60        182.48        183.65        184.50
``core_clk``           239.69        236.13        281.93        257.47
LUTs                   3,999                       4,012
Flip-flops             2,928                       2,942
=====================  ============  ============  ============  ============

Figures are in MHz against a target of 166.7 MHz, which every clock meets on both seeds. The change adds 13
LUTs and 14 flip-flops. Of these, 2 are the flush registers, 8 the frame-end queue synchronizers that are no
longer merged and 4 the stall counts of the two forwarders. One pair alone cannot show the merge across pairs,
so the full design was placed and routed as well (see the place and route record of the separate reset
synchronizers). An intermediate version with a third synchronizer for the flush gave 182.45 and 190.77 MHz on
``up_rx_clk``, 201.94 and 194.33 on ``prot_rx_clk`` and 189.79 and 186.57 on ``tx_clk``.

Lines from the seed 1 log after the change::

    Info: Max frequency for clock 'prot_rx_clk': 184.98 MHz (PASS at 166.70 MHz)
    Info: Max frequency for clock   'up_rx_clk': 178.64 MHz (PASS at 166.70 MHz)
    Info: Max frequency for clock    'core_clk': 281.93 MHz (PASS at 166.70 MHz)
    Info: Max frequency for clock      'tx_clk': 183.65 MHz (PASS at 166.70 MHz)
