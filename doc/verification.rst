Verification
============

The top-level testbench (``tb/top/tb_top.sv``) places ``mastiff_top`` on a model board and drives every pin that
carries traffic. Four RGMII PHY models send the frames of a test case, a monitor on each transmit port decodes
what the device sends, two SRAM models stand in for the trie and meter SRAMs, and a quad-SPI host model runs the
case's register script. The reference model (``build/model/mastiff-model``) writes the stimulus of a case and
then checks the files that the testbench writes. The bench uses no DPI, so the same sources run in Icarus
(``iverilog -g2012``), in Verilator (``--binary --timing``) and on the synthesized netlist.

Models
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Model
     - Behaviour
   * - ``rgmii_phy``
     - Sends ``rx<N>.txt``: the idle gap of each line first, then 7 bytes of 0x55, 0xD5 and the frame. RX_CTL
       carries RX_DV on the rising edge and RX_DV xor RX_ER on the falling edge, and RX_ER is set for the byte at
       the line's error index. The PHY's internal RX delay is modelled, so RXC lags the data by 2 ns and its
       edges are centred in the data eye. Each port has its own frequency offset and a slow triangular wander
       that stay within +/-100 ppm (see below), and the measured mean period is printed every 100 us.
       RXSTOP holds RXC low once the frame in progress has ended. Writes ``rx<N>.log``.
   * - ``rgmii_monitor``
     - Samples TXD and TX_CTL on both TXC edges, checks the preamble and SFD, flags unknown data and writes
       ``tx<N>.log``. A frame with TX_ER in any byte has been aborted on the wire, so it is counted but left out
       of the log. The monitor decodes the frame tag for the latency check.
   * - ``sram_model``
     - 1M x 36 pipelined no-turnaround SRAM. An address is taken on a rising edge with CE# and ADV/LD# low,
       read data is driven after the next edge and captured by the controller on the edge after that, and
       write data is taken two edges after its address. Byte writes are taken with the address and ADV/LD#
       high continues a linear burst. Writes are applied before reads at each edge, so a read always returns
       the newest data. The model checks setup and hold at its pins, reports unknown controls, address or
       write data, and in Icarus it reports bus contention. Every word starts at 0, ``trie.hex`` and
       ``meter.hex`` are preloaded with ``$readmemh``, and ``meter_final.hex`` lists every word written through
       the pins.
   * - ``qspi_host``
     - Runs ``host.txt`` in SPI mode 0 at 50 MHz with the minimum CS_N high time (20 ns) between
       transactions. It drives IO on the falling edge, and it samples read nibble *k* of a transaction on rising
       edge 14 + *k*, one full period after the target launched it. RXSTOP and PLLFAIL start their event and
       the script goes on at once. PLLFAIL drops LOCK of the PLL model (``sim_unlock``) while its clocks keep
       running. Writes ``host.log`` and ``events.log``.

The board traces and the SRAM figures below are assumed typical values, and they are parameters of the models.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Source
   * - RXC delay inside the PHY (RGMII-ID)
     - 2.0 ns
     - assumed
   * - SRAM setup and hold at the pins
     - 1.4 ns, 0.4 ns
     - assumed
   * - SRAM clock to data valid, data hold after the clock, clock to high impedance
     - 3.2 ns, 1.5 ns, 3.0 ns
     - assumed
   * - SRAM board trace, clock and other pins
     - 0.6 ns each
     - assumed
   * - Quad-SPI board trace, each direction
     - 1.0 ns
     - assumed
   * - 25 MHz oscillator offset
     - -20 ppm
     - chosen
   * - RXC offset and wander, ports 0 to 3
     - +85 +/-15, -60 +/-30, +20 +/-40, -90 +/-10 ppm
     - chosen

Note that the PHY models ignore ``phy_rst_n``. The device holds it low for 13.5 ms after configuration, which no
short case can afford.

Running a case
--------------

You run one case with::

   tb/top/run.sh <case> [icarus|verilator] [--netlist] [--coverage]

The script builds the model, generates ``build/tb/<case>/stim`` from ``tests/cases/<case>.case``, builds the
simulator once per set of sources (Verilator by default), simulates into ``build/tb/<case>/out`` and runs the
model check. It exits non-zero if the simulator fails, ``summary.txt`` is missing or has a ``FAIL`` line, or the
check reports a failure or no summary line. ``TB_TIMEOUT_US`` sets the simulation time-out, which is otherwise twice the traffic time of the case and at least 5,000 us.
``make test`` runs every case listed in ``tb/top/ci_cases.txt``.

The testbench also writes ``meter.log``, one line per operation that the meter engine logs, taken from the engine's
log port by a hierarchical reference. The cycle count in it is the number of core clock edges since time 0.
At the end of a run the log is closed first. Every logged operation except a host read writes both words of each
bucket it hits, so the testbench counts those writes and dumps ``meter_final.hex`` at the moment the meter SRAM has
received exactly that many. The dump then holds every logged operation and nothing later.

The host script format has one command beyond the exchange format, ``ABORT <W|R> <addr> <phase> [data]``. It
raises CS_N in the middle of the command (after 1 SCLK cycle), address (4), dummy (10, reads only) or data phase
(10 for a write, 18 for a read). An aborted write must change nothing and an aborted read of EVENT_HI must not
pop, which the next ``R`` or ``EVENTS`` line shows.

Testbench checks
----------------

The model checks the decisions, records, lookups, frame contents and order. The testbench checks what only the
pins show, and it writes one line per check into ``summary.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - ``no_unknown_controls``
     - From 2 us after both PLLs lock, ``relay_inline``, ``rgmii_tx_ctl``, CE#, WE# and OE# of both SRAMs are never
       unknown, and no quad-SPI IO pin is ever X (a floating pin is allowed). Only four-state simulation (Icarus)
       can see a violation.
   * - ``latency``
     - Every frame sent on port 1 or 3 is matched to the frame received on port 0 or 2 by the tag in its source
       MAC address (02, receiving port, 32-bit index in the stimulus file). The time from the RXC edge that takes
       the first preamble nibble to the TXC edge that sends it must not exceed 4 us. A frame without a valid tag,
       or one that leaves after a later frame of the same port, fails.
   * - ``return_path``
     - The same matching from ports 1 and 3 to ports 0 and 2, without a limit.
   * - ``host_script``
     - No ``R`` mismatch, no ``POLL`` time-out, no unknown read data, no unparsed script line.
   * - ``sram_pins``
     - No setup, hold, unknown-control or contention error at either SRAM once the checks are armed.
   * - ``tx_framing``
     - Every transmitted frame has a correct preamble and SFD and no unknown data. A frame aborted with TX_ER is
       allowed only while a disturbance lasts, which is from a write to CONTROL or RESET, an RXSTOP or a PLLFAIL
       until 100 us after its end.
   * - ``meter_dump``
     - The meter SRAM receives the writes of every logged operation within 5 us of the end of the run.

A run that hits the time-out writes ``FAIL timeout``.

Test cases
----------

The model owner writes the cases in ``tests/cases``. ``tb/top/ci_cases.txt`` lists the ones that CI runs.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Case
     - What it shows
     - Review finding
   * - ``line_rate``
     - 64- and 1,518-byte frames back to back on both inspected ports with hits, misses, no-match and non-IPv4
       frames, return traffic on ports 1 and 3, and tables loaded through the register map.
     -
   * - ``flood_64``
     - Single-prefix flood of minimum frames from both inspected ports, with the refill walker passing the
       flooded bucket.
     - DR-5
   * - ``flood_1518``
     - The same at 1,518 bytes on byte-unit profiles at the top of both unit ranges.
     - DR-5
   * - ``commit_mid_traffic``
     - Two table commits at line rate. No frame sees a mix of old and new tables.
     -
   * - ``reset_core``
     - Core reset during traffic and a single-prefix flood. Lost decisions drop their frames, later decisions
       and every record match the model, and the first register access after the reset works.
     - DR-3, DR-4
   * - ``reset_tx``
     - Transmit-domain reset in mid-traffic.
     - DR-3
   * - ``reset_rx``
     - Receive-domain resets of an inspected and a protected port. Other ports are not disturbed and frame
       numbers continue.
     - DR-3, S5
   * - ``reset_qspi``
     - Back-to-back register writes and reads, transactions aborted in each phase, an event harvest and a record
       read during line-rate traffic.
     - DR-2
   * - ``rxc_stop``
     - RXC of an inspected and a protected port stops in mid-traffic and returns.
     - DR-3
   * - ``length_mismatch``
     - Frames longer and shorter than their IPv4 total length on a byte-unit profile.
     - DR-8
   * - ``latency``
     - 64- and 1,518-byte frames with the longest headers at line rate, against the 4 us bound.
     -
   * - ``vlan_padded``
     - Tagged minimum frames with padding, IPv4 options and fragments pass unchanged.
     - S1
   * - ``spread_flood_drain``
     - Counters near their limits wrap and drain, and the host harvests the events.
     - S2
   * - ``bucket_reuse``
     - Buckets of removed prefixes are given to new prefixes at a commit.
     - S4
   * - ``pll_fail``
     - The transmit PLL loses lock in mid-traffic. The box goes to bypass and passes frames unmetered, and
       metering resumes after the host re-arms it.
     -
   * - ``full``
     - 262,144 prefixes per trie (nested24 and random32) at line rate for more than one refill pass. One
       source and one destination prefix are flooded from both inspected ports while the walker refills them,
       and three commits (prefixes removed, prefixes added on freed buckets, a reuse list) land in mid-traffic.
       Every record and event is compared at the end. Outside CI.
     - DR-7

Model self-tests
----------------

Each model has a directed self-test in ``tb/models/selftest``, run by::

   tb/models/selftest/run.sh [icarus|verilator|both] [--broken]

Every test prints ``N passed, N failed``. The SRAM test covers preload, read latency, read after write on the
next cycle, byte writes, a burst, bus release, and one planted setup, hold and contention error each. The PHY test
loops the PHY into the transmit monitor and compares bytes, start times, gaps, tags, RX_ER, the measured period at
+100 ppm, the wander and an RXC stop. The quad-SPI test runs a script against a small register target and checks
the writes, reads, two planted script failures, the event harvest, the PLL and RXSTOP requests, SCLK period and
CS_N high time. With ``--broken`` the script plants one fault in a copy of each model and passes only if every
self-test then fails. The planted faults are write data taken one edge early (SRAM), nibbles swapped (PHY) and read
data sampled one edge early (quad-SPI host).

Coverage, four-state and netlist runs
-------------------------------------

``tb/top/coverage.sh`` runs the CI cases with Verilator line coverage, merges the data and prints the share of
RTL lines hit per file and in total. It fails below 90%. A case that fails its checks still adds to the coverage,
but the script then exits non-zero.

The four-state run is ``tb/top/run.sh vlan_padded icarus``. Its ``no_unknown_controls`` line is the result.

``tb/top/run.sh <case> verilator --netlist`` synthesizes the design with yosys (``synth_ecp5 -nowidelut``, the
vendor primitives kept as black boxes), writes the netlist and simulates it with the yosys ECP5 cell models and the
primitive models of ``sim/ecp5_models.sv``. ``tb/top/netlist_cells.py`` copies the cell models into the build
folder and gives TRELLIS_IO the pad delays (3 ns out, 1 ns in), because the netlist maps the I/O registers onto
plain flip-flops. For the same reason the testbench delays the SRAM address, CE# and WE# pins by 3 ns in a netlist
run. It also gives ``DP16KD`` a behavioural body, because yosys ships it as an empty black box, and it stops the run
on any block RAM setting that the body does not model. The netlist has no meter log port, so the model check,
``meter.log`` and the ``meter_dump`` check are left out. Instead the script runs the same case on the RTL, which must
pass its model check, and requires the netlist's ``tx0.log`` to ``tx3.log``, ``host.log`` and ``events.log`` to equal
the RTL's to the byte and the picosecond. A ``frames_out`` check also fails if a port received frames while its
partner sent none. Icarus
can run the netlist too, but it is too slow for a case of 200 us. The Verilator build of the netlist takes about
8 minutes with the C++ compiler's optimization off, and a 230 us case then runs in 3 minutes.

Planted faults in the testbench checks
--------------------------------------

``tb/top/plant.sh`` shows that each testbench check can fail. It runs a case once per planted fault, selected by
the plusarg ``+PLANT=<check>``, and it passes only if every run fails with the expected ``FAIL`` line.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Planted fault
     - Case
     - Effect
   * - ``latency``
     - ``vlan_padded``
     - The limit drops to 100 ns, so ``latency`` must fail.
   * - ``dump``
     - ``vlan_padded``
     - One million writes too many are expected, so ``meter_dump`` must fail.
   * - ``abort``
     - ``reset_rx``
     - Disturbance windows are ignored, so the frames aborted at the receive reset fail ``tx_framing``.
   * - ``timeout``
     - ``vlan_padded``
     - A 50 us time-out, so ``timeout`` must fail.
   * - ``unknown_control``
     - ``vlan_padded`` (Icarus)
     - ``relay_inline`` is forced unknown for 1 ns, so ``no_unknown_controls`` must fail.

Results
-------

These runs were made on the design as integrated on this branch, with Verilator 5.046 and Icarus 13.

.. list-table::
   :header-rows: 1
   :widths: 24 10 18 18 30

   * - Case
     - Result
     - Worst latency, port 0 / port 2 (us)
     - Model check
     - Notes
   * - ``line_rate``
     - pass
     - 1.32 / 1.21
     - 33,258 passed
     -
   * - ``flood_64``
     - pass
     - 1.04 / 1.04
     - 18,018 passed
     -
   * - ``flood_1518``
     - pass
     - 1.03 / 1.03
     - 16,582 passed
     -
   * - ``commit_mid_traffic``
     - pass
     - 1.42 / 1.42
     - 23,572 passed
     -
   * - ``reset_core``
     - pass
     - 1.31 / 1.50
     - 15,001 passed
     -
   * - ``reset_tx``
     - pass
     - 1.64 / 1.61
     - 22,804 passed
     -
   * - ``reset_rx``
     - pass
     - 1.66 / 1.63
     - 15,424 passed
     - 2 frames aborted with TX_ER at the resets
   * - ``reset_qspi``
     - pass
     - 1.57 / 1.54
     - 14,963 passed
     - refill pacing off by at most 8 cycles
   * - ``rxc_stop``
     - pass
     - 1.55 / 1.53
     - 15,643 passed
     - 2 frames aborted with TX_ER, 750 and 925 bytes long
   * - ``length_mismatch``
     - pass
     - 1.70 / 1.68
     - 17,976 passed
     -
   * - ``latency``
     - pass
     - 1.99 / 2.00
     - 21,310 passed
     -
   * - ``vlan_padded``
     - pass
     - 1.58 / 1.86
     - 11,108 passed
     -
   * - ``spread_flood_drain``
     - pass
     - 1.37 / 1.36
     - 17,932 passed
     -
   * - ``bucket_reuse``
     - pass
     - 1.26 / 1.27
     - 12,767 passed
     -
   * - ``pll_fail``
     - pass
     - 1.44 / 1.41
     - 18,938 passed
     -

Every case reported 0 failed in the model check and a ``PASS`` on every testbench line. ``reset_qspi`` had
failed one check on an earlier meter engine, where one refill operation left 13 cycles late while both
inspected ports ran at line rate; a waiting refill now takes the next issue slot. A case takes 10 to 65 s in
Verilator, 14 to 28 us of simulated time per second, plus about 40 s when the design has changed and the
simulator is rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - Model self-tests, Icarus and Verilator
     - SRAM 23 passed (22 in Verilator, which has no contention check), PHY 31 passed, quad-SPI 14 passed,
       0 failed
   * - Model self-tests with planted faults
     - every test fails (SRAM 7 in Icarus and 6 in Verilator, PHY 15, quad-SPI 3 failures)
   * - Planted faults in the testbench checks
     - all five caught
   * - Line coverage, 15 CI cases
     - 97.2% of 1,963 RTL line points (target 90%), lowest file ``supervisor.sv`` at 90.9%, every case passing
   * - Netlist smoke run, ``vlan_padded`` in Verilator
     - passes: 120 and 120 frames out, 7 of 7 testbench checks, 280 of 280 compared lines equal to the RTL run.
       Build 8 min, run 3 min, plus the RTL run.
   * - Four-state run, ``vlan_padded`` in Icarus
     - passes: ``no_unknown_controls`` and every other testbench check, 11,108 model checks passed. An earlier
       run failed because the profile table started unknown and refills before the first commit wrote unknown
       tokens; the profile and range tables now power up at zero.

The coverage figure counts Verilator's line coverage points in ``rtl/``, which are statement blocks rather than
every source line. The figure comes from a fresh clone of the release candidate, in which every case passed.

Known issues
------------

- When RXC stops or a receive domain is reset while its frame is being sent, the forwarder keeps TX_EN high with
  TX_ER for up to 925 byte times, although the frames are 64 bytes long. The frame is aborted correctly, but the
  port is blocked for about 7 us.
- The PHY models ignore ``phy_rst_n``.
- The ``full`` case takes about two and a quarter hours in Verilator (102.6 ms at 12.7 µs/s on a shared machine).
  No check asserts that a refill met a packet operation in flight, and random24 is not run on the RTL.
- Every PLL failure in the cases only drops LOCK. No case stops a PLL clock (``sim_stop`` of the PLL model).
