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
       the line's error index. The top-level testbench runs it with the PHY's internal RX delay off
       (``RX_DELAY_PS`` of 0), so the data change on the RXC edges, as the RGMII receive budget of the I/O
       timing budgets requires. Its own self-test keeps the 2 ns delay of a PHY with the delay on. Each port
       has its own frequency offset and a slow triangular wander that stay within +/-100 ppm (see below), and
       the measured mean period is printed every 100 us.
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
       the newest data. The model checks setup and hold at its pins and reports unknown controls, address or
       write data. It reports bus contention whenever its own drive and the controller's drive enable are on
       together at either end of the trace, and it reports write data taken while that enable is off. The
       testbench takes the enables from the tristate registers of the data pins, which switch at the pads,
       so the check works in Verilator too. The netlist has no stable names for these registers, and its run
       leaves the check out. At the end the model prints its reads, writes, changes of direction and
       contentions. Every word starts at 0, ``trie.hex`` and
       ``meter.hex`` are preloaded with ``$readmemh``, and ``meter_final.hex`` lists every word written through
       the pins.
   * - ``qspi_host``
     - Runs ``host.txt`` in SPI mode 0 at 50 MHz with the minimum CS_N high time (20 ns) between
       transactions. It drives IO on the falling edge, and it samples read nibble *k* of a transaction on rising
       edge 14 + *k*, one full period after the target launched it. RXSTOP and PLLFAIL start their event and
       the script goes on at once. PLLFAIL drops LOCK of the PLL model (``sim_unlock``) while its clocks keep
       running, and ``PLLFAIL <tx|core> <us> stop`` also stops the PLL's output clocks (``sim_stop``). The model
       notes the end of every write to WDOG_KICK, WDOG_TIMEOUT and CONTROL with arm set, for the fail-open
       figure. Writes ``host.log`` and ``events.log``.

The board traces and the SRAM figures below are assumed typical values, and they are parameters of the models.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Source
   * - RXC delay inside the PHY, off in the top-level testbench
     - 0 ns
     - PHY strap
   * - Clock injection that the IDDRX1F model adds before it samples (``ECP5_IO_INJECTION_PS``)
     - 2.25 ns
     - assumed
   * - SRAM setup and hold at the pins
     - 1.4 ns, 0.4 ns
     - assumed
   * - SRAM clock to data valid, data hold after the clock, clock to low and to high impedance
     - 3.2 ns, 1.5 ns, 1.5 ns, 3.0 ns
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
With ``--build-only`` and no case, the script builds the simulator and stops. ``make test`` does this once and
then runs every case listed in ``tb/top/ci_cases.txt`` side by side. ``make full`` runs the longer cases of
``tb/top/full_cases.txt``, one case name and any plusargs a line.

The testbench also writes ``meter.log``, one line per operation that the meter engine logs, taken from the engine's
log port by a hierarchical reference. The port is sampled 1 ps after each core clock edge, so an operation
computed on the last edge before a core PLL stops its clock is still logged. The cycle count in it is the number
of core clock edges since time 0, up to the one that presented the operation.
At the end of a run the log is closed first. Every logged operation except a host read writes both words of each
bucket it hits, so the testbench counts those writes and dumps ``meter_final.hex`` at the moment the meter SRAM has
received exactly that many. The writes that the meter SRAM controller replays after each core reset are counted
separately, through a hierarchical reference to the controller's request register, and added to the total.
The dump then holds every logged operation and nothing later. Two cases break the exact count, and both make the
dump late, never early. A write that the meter engine computed but had not issued at a core reset is logged
and never written, and a write whose address was on the pins at a lost SRAM clock edge reaches the SRAM only as
a replayed write. The model check accepts the next few refills after the end of the log for that reason.

The host script format has three commands beyond the exchange format:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Action
   * - ``ABORT <W|R> <addr> <phase> [data]``
     - Raises CS_N in the middle of the command (after 1 SCLK cycle), address (4), dummy (10, reads only) or data
       phase (10 for a write, 18 for a read). An aborted write must change nothing and an aborted read of EVENT_HI
       must not pop, which the next ``R`` or ``EVENTS`` line shows.
   * - ``RB <addr> <count>``
     - Reads ``count`` words in one burst and logs each of them in ``host.log`` without comparing it.
   * - ``SYNC_RESET <core|tx> <ps>``
     - Waits until the reset of the named domain starts, then the given time. A case uses it to place the next
       access on a chosen core cycle near the end of the reset.

The testbench also writes ``sampler.log`` in an RTL run. It holds every sample that the two inspected forwarders
hand to the sampler (port, reason, CUT, the time and transmit cycle of the first byte, the cycle of the last
byte and the bytes), every start and release of the sampler reset (transmit or core reset) with its transmit
cycle, every write that reaches the sampler, and the total of transmit cycles at the end. The transmit cycle count
is the number of ``tx_clk`` edges since time 0, counted by the bench.

A case file can also name requirements of the testbench in ``bench`` lines, which the model copies into
``case.txt`` and otherwise ignores. An unknown ``bench`` line stops the run.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Line
     - Requirement
   * - ``bench = fail_open tx|core|watchdog``
     - the run must give a ``fail_open`` figure for that failure
   * - ``bench = decision_timeout P``
     - runs the ``decision_timeout`` check on the last frame of inspected port P
   * - ``bench = meter_overlap``
     - ``meter_reads`` must count at least one read ahead of an older write
   * - ``bench = tx_abort``
     - ``tx_abort`` must see at least one frame aborted with TX_ER
   * - ``bench = rx_reset_end``
     - ``rx_reset_end`` must time at least one frame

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
     - No ``R`` mismatch, no ``POLL`` time-out, no unknown read data, no unparsed script line. The generated
       script polls the STATUS busy bit before every ``METER_CMD`` and ``REUSE`` write and reads STATUS bit 13
       (operation refused) as 0 before ``END``, so a refused operation fails this check.
   * - ``sram_pins``
     - No setup, hold, unknown-control or contention error at either SRAM once the checks are armed. The line
       gives the number of contentions among the errors, and on the netlist it says that contention was not
       checked.
   * - ``tx_framing``
     - Every transmitted frame has a correct preamble and SFD and no unknown data. A frame aborted with TX_ER,
       or cut inside a correct preamble (as a transmit reset ends a frame with TX_CTL low), is allowed only while
       a disturbance lasts, which is from a write to CONTROL or RESET, an RXSTOP or a PLLFAIL until 100 us after
       its end.
   * - ``meter_dump``
     - The meter SRAM receives the writes of every logged operation, and every replayed write, within 5 us of
       the end of the run.
   * - ``fail_open``
     - Both ``relay_inline`` bits fall within 1 ms of each PLL lock loss (the PLLFAIL start) and of each nominal
       watchdog lapse, which is WDOG_TIMEOUT ms after the end of the last kick, timeout write or arm. The box
       must be inline when the failure starts. A release up to 50 us before the nominal lapse counts as the
       watchdog's, because the oscillator can run fast. The line is written when a failure happened or the
       case asks for a figure, and it gives the worst time of each kind.
   * - ``decision_timeout``
     - The last frame of the port is not sent, and the last lost-decision pulse of its pair (the forwarder's
       ``count_lost``, by a hierarchical reference) comes 6.1 to 6.4 us after the frame's first byte at the
       pins. The 0.1 us above the specification's 6.3 us covers the receive path from the pins to the hold
       buffer. RTL only, so a netlist run that asks for it fails.
   * - ``meter_reads``
     - At the meter SRAM pins no write of a bucket falls between the reads of its word 0 and word 1, which is
       the rule the meter engine uses against a torn record. The line also counts reads of word 0 issued
       while an earlier read of the same bucket, at most 64 cycles older, still waits for its write. Such a
       read is ahead of an older write, so the operation must take the in-flight record.
   * - ``tx_abort``
     - No transmitted frame carries more than 4 bytes with TX_EN and TX_ER both asserted, so an aborted frame
       ends within 4 byte times of its first error byte.
   * - ``rx_reset_end``
     - When the receive reset of port n (``rx_arst_n``, RTL only) asserts while the port that sends port n's
       frames has TX_EN high, TX_EN is low at a rising TXC edge within 15 byte times (120 ns). The line is
       written when such a frame was timed or the case asks for one.
   * - ``sram_edges``
     - A case with ``bench = lost_sram_edge`` must lose at least one SRAM clock edge at a core PLL stop. The
       testbench counts the rising edges of ``core_clk`` and of the SRAM clock (RTL only) and takes the
       difference right after each SRAM clock edge. The line also gives the number of replayed writes.
   * - ``sampler_reset_access``
     - Every read of the sampler window that the register file takes while the sampler's core side is in reset
       returns 0, and every read in the 4 core cycles after the first one out of reset returns the reset values
       (SAMPLE_CONTROL = 1, 0 for every other register but SAMPLE_TIME). In the first cycle out of reset the
       interface leaves the outcome open, so 0 is also accepted there. The line counts the reads taken in that
       first cycle and how many of them returned 0. A read's cycle is the one in which the register file takes
       the value, and the register file's prefetches of the next addresses count as reads.

A run that hits the time-out writes ``FAIL timeout``.

When a case stops the core PLL, the testbench sets the stop 1 ns after the next ``core_clk`` edge, so the SRAM
clock edge that belongs to that ``core_clk`` edge is always lost. That is the worst case for the SRAM writes in
flight, and a stop at a random time would miss it one time in four.

Sampler checks
--------------

The model checks ``sampler.log`` and the sampler reads of ``host.log`` in every RTL run, in two groups. The
``sample_stream`` group checks what the forwarders offer:

- Every sample carries the tag of a frame of its port, and its bytes are the first min(L, 64) bytes of that frame.
- A sample with reason 0 (meter drop) belongs to a frame that the model drops. Reasons 1 (time-out) and 2
  (overrun) and CUT are allowed only in a case with a reset or an RXC stop, because the model cannot predict
  them. Reason 3 is never allowed.
- Each forwarder's count of meter drops equals its number of reason 0 samples (in a case with a reset it may be
  higher, because a transmit reset abandons the sample being handed over), and its count of lost decisions is
  at least its number of reason 1 samples (a lost decision without a time-out is not sampled).
- Each port's samples come in frame order, and every frame that the model drops is offered exactly once. In a
  case with a reset or an RXC stop, missing samples are counted and allowed.

The ``sampler`` group predicts the FIFO from these samples and compares what the host reads:

- The samples are ordered by the transmit cycle of the first byte, port 0 first in a tie. From each release of the
  sampler reset (or each CLEAR), the first 1,024 samples taken while enabled are entries, and every later one counts
  in LOST. A sample within 4 cycles of the release, within 100 ns of an enable change or within 12 us after a
  CLEAR may go either way, and the entry reads decide.
- Every entry read (SAMPLE_INFO, SAMPLE_STAMP and SAMPLE_DATA0 to 15) must equal the predicted head entry field for
  field and byte for byte. Reads after the last entry must return 0.
- Stamps are checked against the bench's transmit cycle count. The offset between the two is fixed by the first
  entry after each release and must be 2 or 3 cycles, because the transmit side of the sampler leaves reset 2
  cycles after the release (3 when a core reset ends last, across the clocks). Every later entry must have exactly
  the same offset, so every difference of two stamps equals the difference of the cycles of their first bytes.
- SAMPLE_COUNT and SAMPLE_LOST reads must lie between the counts of samples complete and visible before the read
  and of samples started before it. SAMPLE_TIME must lie within 16 cycles below the transmit cycle count at the
  read, and at or above the stamp of every entry already kept.
- A case that uses ``SYNC_RESET`` must have at least one read in the first cycle after the sampler reset
  (``sampler_reset_access``).

The check does not model a POP or an entry read while samples still arrive. It fails such a case instead.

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
       numbers continue. The frames being sent at the resets are timed by ``rx_reset_end``.
     - DR-3, S5
   * - ``reset_qspi``
     - Back-to-back register writes and reads, transactions aborted in each phase, an event harvest and a record
       read during line-rate traffic.
     - DR-2
   * - ``rxc_stop``
     - RXC of an inspected and a protected port stops in mid-traffic and returns. The frames aborted at the
       stops are checked by ``tx_abort``.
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
   * - ``event_overflow``
     - Drains are refused at the drain line, the FIFO fills with wraps and the rest are lost. The LOST word
       and every full count must match the model. In ``make full`` only, because it takes about 4.5 minutes.
     - C6
   * - ``bucket_reuse``
     - Buckets of removed prefixes are given to new prefixes at a commit.
     - S4
   * - ``pll_fail``
     - The transmit PLL loses lock in mid-traffic. The box goes to bypass and passes frames unmetered, and
       metering resumes after the host re-arms it. Gives the fail-open figure of the transmit PLL.
     -
   * - ``pll_stop``
     - The transmit PLL and later the core PLL lose lock with their output clocks stopped for 20 us. After the
       core failure the host waits for the core domain, commits the tables twice and re-arms. The core stop
       loses an SRAM clock edge with meter writes in flight (``bench = lost_sram_edge``), so the records
       match the model only if the SRAM controllers replay their last writes after the core reset. Gives the
       fail-open figures of both PLLs with stopped clocks.
     -
   * - ``watchdog_lapse``
     - WDOG_TIMEOUT is set to 1 ms and never kicked while 1,518-byte frames flow on both inspected ports.
       Gives the fail-open figure of the watchdog.
     -
   * - ``meter_torn_record``
     - Both inspected ports flood one source prefix with aligned minimum frames, so two packet operations on
       one bucket issue every 60 cycles a few cycles apart. The refill walker's operation on that bucket is
       computed 2 cycles after such a pair, and five host writes of the record fall between packet
       operations. ``meter_reads`` must count reads ahead of older writes and see no torn read.
     - M1
   * - ``commit_reuse_two_ports``
     - Two reuse commits at line rate. Port 0 sends frames that hit two /32 prefixes with six-read walks
       (five nodes and a leaf), and port 2 alternates misses and hits, so old-epoch frames of one port are
       still walking while new-epoch frames of the other wait.
     - M2
   * - ``decision_timeout``
     - A core reset at the second last frame of port 0, with no traffic after it. The last frame has no
       decision and must be dropped as a lost decision 6.1 to 6.3 us after its first byte.
     - C3
   * - ``drain_reserve``
     - 2,000 buckets preloaded past the drain threshold in both counters, a spread flood at line rate on both
       ports, and a commit with 16 reused buckets once the DRAIN words have filled the event FIFO to its
       reserve. The commit must complete and no frame may lose its decision. Outside CI (about 6 minutes).
     - C5
   * - ``full``
     - 262,144 prefixes per trie (nested24 and random32) at line rate for more than one refill pass. One
       source and one destination prefix are flooded from both inspected ports while the walker refills them,
       and three commits (prefixes removed, prefixes added on freed buckets, a reuse list) land in mid-traffic.
       Every record and event is compared at the end. Outside CI.
     - DR-7
   * - ``sampler_flood``
     - Both inspected ports flood one prefix at line rate, so about 9 frames in 10 are meter drops. Nine transmit
       resets each place a SAMPLE_CONTROL read on a different core cycle around the end of the sampler reset.
       After the last reset the sampler fills past 1,024 entries and counts LOST. When the traffic has ended the
       host reads SAMPLE_INFO and SAMPLE_STAMP of 1,030 heads, and the data of the first and last 16, popping each.
     -
   * - ``sampler_full``
     - The same traffic and resets, with the data of every entry read back, outside CI.
     -
   * - ``host_flood``
     - Two commits during a line-rate flood write trie words and new records back to back, polling STATUS bit 15
       before every METER_CMD. The host then reads back every trie word and record that each commit wrote. Every
       word must equal the model's, every record read must equal the model's record, and STATUS bit 13 must stay 0.
     -
   * - ``host_refused``
     - The host fills the reuse list with 16 unused buckets during traffic and writes a 17th without polling.
       STATUS bits 13 and 16 must be set, the next commit must re-initialize exactly the 16 buckets, and a
       second commit must find nothing pending.
     -

Sampler unit testbench
----------------------

``tb/unit/sampler/run.sh [all|icarus|verilator|mutant]`` drives ``header_sampler`` alone, with a 125 MHz transmit
clock and a 90 MHz core clock. Samples enter a byte per transmit cycle on each port, as a forwarder hands them over.
Register accesses are made as the register file makes them: the address is held for four core cycles and the
value taken at the fourth edge, and a write strobe lasts one core cycle. Every read of an entry is compared with
the expected head field by field (INFO, STAMP, DATA0 to DATA15). Stamps are compared with the bench's transmit
cycle count at each first byte, with one offset per reset. On every transmit cycle the bench also checks that
each port's byte position is 0 while no sample is being received, because a new sample starts from that
register without a select.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Expected outcome
   * - both ports in the same cycle
     - Both kept, port 0 first, with the same stamp.
   * - short frames, reasons and CUT
     - Lengths 1 to 5, 13, 60, 63, 64 and 100 give lengths 1 to 64, and all four values of the reason field
       pass through. Bytes past the length read 0.
   * - a long sample and a later short one
     - The short sample of the other port waits and leaves second.
   * - POP on an empty FIFO
     - Ignored. COUNT, INFO, STAMP and DATA stay 0 and the next samples are kept in order.
   * - disable and enable
     - Samples while disabled are neither kept nor counted. A sample that started before the disable is kept.
   * - full with one free slot
     - Both ports in one cycle: port 0 kept, port 2 counted in LOST. Later samples are counted. A POP frees a slot
       for a sample 150 ns later. All 1,024 entries are then read back, and CLEAR empties the FIFO and zeroes
       LOST.
   * - fill all 1,024 slots
     - Every entry is read back and popped. LOST keeps its count.
   * - transmit reset, core reset
     - With the FIFO full, LOST at 1 and a sample in flight, each reset empties the sampler, zeroes LOST,
       enables it and restarts TIME. A sample during the reset is neither kept nor counted. After a transmit
       reset, TIME is 0 two or three transmit cycles after the release.
   * - accesses in each cycle after a reset
     - For each of the 8 core cycles from the one in which the reset rises, one trial reads SAMPLE_CONTROL and
       another writes 0 to it (a disable). Once a write is applied, every later one must be, and once a read
       returns 1, every later one must. The first applied write must be in cycle 2 (3 allowed after a transmit
       reset). Reads must return 1 from that cycle or the next, and the run prints which.

``all`` runs Icarus, Verilator and three broken copies of the sampler in Verilator. Each copy must fail more checks
than the sampler itself: port 2 kept instead of port 0 at the last slot, refusals of port 2 not counted in LOST,
and a POP that acts on an empty FIFO. CI runs the Verilator step.

SRAM controller unit testbench
------------------------------

``tb/unit/sram/run.sh [all|icarus|verilator|mutant]`` drives ``sram_ctrl`` alone against the pipelined SRAM
model, with the SRAM clock 270 degrees after a 90 MHz core clock. Requests are driven as the meter engine drives
them, and the core reset clears the request at once, as the engine's asynchronous reset does. Every record is
checked twice, in the SRAM model's memory and by reading it back through the controller.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Expected outcome
   * - 8 records back to back
     - Both words of every record read back.
   * - reset between word 0 and word 1
     - Asserted 1 ps, a third and two thirds of a cycle after word 0 is taken, held for 1 to 3 edges. Both new
       words are in the SRAM.
   * - reset before word 0 is taken
     - Both old words stay.
   * - record in the first cycle after a reset, split by a second reset
     - Both new words are in the SRAM.
   * - pins
     - No setup or hold violation at the SRAM model.

The ``mutant`` step runs the testbench on a copy of the controller that never writes word 1 from its own copy,
as before the record pairs, and passes only if the testbench fails (20 failed checks). A run that prints an
``ERROR`` from the controller's simulation checks fails.

Core PLL stop testbench
-----------------------

``tb/unit/pllstop/run.sh [all|icarus|verilator|mutant]`` drives ``sram_ctrl`` against the SRAM model with a
clock source that can stop. A stop holds core_clk and the SRAM clock pins low after a core_clk edge and before
the SRAM clock edge that follows it, so the SRAM loses that edge. The core reset asserts while the clock is
stopped and the request is cleared at once, as a lock loss does, and the reset is held for 2 to 4 edges after
the clock returns. The request stream is that of the meter engine: up to three record writes back to back, a
free cycle at each turn, and record reads. After each trial the SRAM model's memory must hold, at every
address, the last write that the controller accepted, where word 1 of a record counts as accepted with its
word 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Expected outcome
   * - stop after each of 14 edges of the stream, reset held 2, 3 and 4 edges
     - Every word holds its last accepted write. At least one stop must damage a word before the replay,
       so that the check is not vacuous (37 of 49 stops do).
   * - a second stop at each of the first 7 edges after the reset ends
     - The same. The stop before the second reset is placed after word 0 of the third record in a row.

The ``mutant`` step runs three broken copies of the controller, which must each fail: a history of 4 writes,
which fails only for a stop right after word 0 of the third record in a row, no replay, and word 1 taken only
from the requester.

Hold buffer unit testbench
--------------------------

``tb/unit/hold/run.sh [all|icarus|verilator|mutant]`` drives ``hold_buffer`` alone, with an 8 ns receive clock and
a transmit clock of 7.8 to 8.2 ns. Frames enter as the receive MAC gives them: a start, bytes back to back and an
end with a random status. The read side is driven as the forwarder drives it. It pops the start word, waits up
to 6 cycles for a decision, and then passes the frame, discards it, or passes part of it and discards the rest.
A discard pops entries as they arrive and skips the frame once the head is complete. The bench keeps the
expected words of every stored frame and checks each popped word, its time stamp (0 to 2 ticks before the read
time at the frame start), the head status at each skip, and the available count. An overrun is allowed only when
the bench's count of held words or frames, with a margin of 12 words and 6 frames for the crossings, says the
buffer is full.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Expected outcome
   * - a 2-byte frame skipped while the next frame is already fetched
     - The next frame comes out whole, and no overrun follows with the reader keeping up.
   * - fast reader, then slow reader, then a stalled reader
     - Every stored frame comes out in order. With the reader stalled the buffer fills and overruns.
   * - 40 resets in mid-traffic
     - The reset asserts at a random point of either clock. Half the resets cut a frame, whose remaining bytes
       and end are ignored. The first cycle after the write side leaves reset carries the cut frame's end or a
       new start, and the new frame is stored.
   * - drain after each step
     - No word is left, and the empty buffer shows no entry, no complete head and nothing available.

It runs at 64 entries with frames of up to 100 bytes, so that the pointers wrap often, and at the full 2,048
entries with frames of up to 1,518 bytes. The ``mutant`` step runs five broken copies of the buffer at 64
entries in Icarus: the time stamp converted without its top bit, the bypass word not written into the queue
tail slot, the head complete before its end word has crossed, the room flag one slot short, and the head status
bits reordered. Each must fail.

Event FIFO unit testbench
-------------------------

``tb/unit/events/run.sh [all|icarus|verilator|mutant]`` drives ``meter_event_fifo`` at 8 and at 4,096 words against
a reference queue, with a push and a pop drawn at random in every cycle. In every cycle the count must equal the
reference, full must be set exactly when it holds the depth, and a shown word must be the reference's head.
A word must be shown within 3 cycles of its push into an empty FIFO, within 4 cycles of any push, and within 2
cycles of the pop of the word before it. Phases run balanced traffic, a full FIFO popped now and then, a push
and a pop in every cycle, sparse pushes, and 30 resets asserted at a random point of the cycle, each followed by
a push in the first cycle after it. The ``mutant`` step runs three broken copies, which must each fail: full
taken from the old count, the output word copied on the memory read, and a pop that clears the valid flag as
the next word moves in.

Model self-tests
----------------

Each model has a directed self-test in ``tb/models/selftest``, run by::

   tb/models/selftest/run.sh [icarus|verilator|both] [--broken]

Every test prints ``N passed, N failed``. The SRAM test covers preload, read latency, read after write on the
next cycle, byte writes, a burst, bus release, and one planted setup, hold and contention error each. It also
checks that a read on the edge after a write is reported as contention, that a free cycle at each change of
direction is not, and that write data taken without the drive enable is reported. The PHY test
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
``meter.log`` and the ``meter_dump`` check are left out, and the replayed writes are not counted. The netlist run
dumps the meter SRAM at the end of the run, and that dump is not compared. Instead the script runs the same case
on the RTL, which must pass its model check, and requires the netlist's ``tx0.log`` to ``tx3.log``, ``host.log``
and ``events.log`` to equal the RTL's to the byte and the picosecond. A ``frames_out`` check also fails if a port
received frames while its partner sent none. Icarus can run the netlist too, but it is too slow for a case of 200 us. The Verilator build of the netlist takes about
8 minutes with the C++ compiler's optimization off, and a 230 us case then runs in 3 minutes.

Planted faults in the testbench checks
--------------------------------------

``tb/top/plant.sh`` shows that each testbench check can fail. It runs a case once per planted fault, selected by
the plusarg ``+PLANT=<check>``, four at a time, and it passes only if every run fails with the expected ``FAIL``
line. Faults named on its command line run alone, so ``make test`` runs each fault as a stage of its own, and
``--list`` prints the names and simulators.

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
   * - ``fail_open``
     - ``pll_fail``
     - The limit drops to 100 ns, so ``fail_open`` must fail.
   * - ``decision_timeout``
     - ``decision_timeout``
     - The measured time grows by 1 us, so ``decision_timeout`` must fail.
   * - ``meter_reads``
     - ``meter_torn_record``
     - Word 1 is taken as the first read of a bucket, so the writes between operations look torn.
   * - ``tx_abort``
     - ``reset_rx``
     - No TX_ER byte is allowed, so the frames aborted at the resets fail ``tx_abort``.
   * - ``rx_reset_end``
     - ``reset_rx``
     - The limit drops to 1 byte time, so ``rx_reset_end`` must fail.
   * - ``contention``
     - ``vlan_padded``
     - The meter SRAM model holds its outputs one period longer after a read, so it overlaps the write after
       the free cycle and ``sram_pins`` must fail.
   * - ``lost_sram_edge``
     - ``pll_stop``
     - The core PLL stops when the host asks, not just after a ``core_clk`` edge, and in this case that falls
       after the SRAM clock edge, so no edge is lost and ``sram_edges`` must fail.

Results
-------

The results of every case, testbench and planted fault come from the release run and are given in its run
record (``runs/2026-12-21-release-1.0.rst``), with the README's Met and Open tables. The case table there is
written by ``flow/case_table.py`` from the run's logs, so each figure belongs to that run. Earlier runs are
recorded under ``runs/`` with the commits they were made on.

Known issues
------------

- The write history of five entries is checked by ``pll_stop`` and by the core PLL stop testbench, which
  stops the clock after every edge of a stream with up to three record writes in a row. With four entries the
  testbench fails only for a stop right after word 0 of the third record in a row, where the writes of the 3
  cycles before the last edge, the write of the last edge and the record's word 1 are 5 writes. The
  testbench's SRAM loses exactly one edge, and the core reset asserts before the clock returns. A clock that
  returns before the reset asserts is not covered, and the specification does not state that it cannot. The
  controller's check that a record pair never meets the replay has not been seen to fire.
- A packet or refill operation that is logged while its record write still waits in the meter engine loses
  that write at a core reset. The model check accepts the record before it, and accepts the bucket's absence
  from ``meter_final.hex`` when that was its first write, so such a loss is not reported as a failure.
- ``decision_timeout`` and ``rx_reset_end`` take internal signals by hierarchical reference, so they do not run
  on the netlist.
- ``meter_torn_record`` puts the refill of the flooded bucket 6 cycles after two packet operations, which is
  the order of the specification's counterexample with packets in place of the first refill. The placement
  depends on the pipeline's timing, so the case requires the refill's SRAM read to be stale
  (``min_refill_meets``), and a change that moves the refill away fails it. A second refill
  of one bucket within a few cycles cannot happen at the top level, because the walker reaches each bucket once
  per pass.
- ``watchdog_lapse`` lets the checker accept any frame sent in bypass, so frames that the meter dropped before
  the lapse are not checked against their decisions. For the same reason the sampler check accepts a frame that
  the model drops but the box did not sample, in every case that sets a watchdog timeout or fails a PLL.
- A sampler read in the first cycle after the sampler leaves reset returns 0, as the interface specification
  states, but ``sampler_reset_access`` and the unit testbench accept 0 or the reset value in that one cycle.
- The sampler checks cannot predict time-outs, overruns and CUT, so they allow them, and missing samples, in a
  case with a reset or an RXC stop without bounding their number. They do not model a POP or an entry read
  while samples arrive, and no case writes to the sampler in the first cycle after a core reset at the top
  level (the unit testbench does).
- ``sampler_full`` reads back the data of every entry and runs in ``make full``.
- The PHY models ignore ``phy_rst_n``.
- The SRAM bus contention check takes the controller's drive enables from the RTL hierarchy, so a netlist run
  does not check contention.
- The ``full`` case takes about two and a quarter hours in Verilator (102.6 ms at 12.7 us/s on a shared machine).
  random24 is not run on the RTL.
