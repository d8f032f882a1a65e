User guide
==========

The meter sits between the edge router and the protected network as two bump-in-the-wire pairs. Pair A
joins RGMII ports 0 (upstream) and 1 (protected), pair B joins ports 2 (upstream) and 3 (protected). Frames
from the upstream ports are classified, looked up in the source and destination tries and metered before
they are cut through or dropped. Frames from the protected ports are counted and passed unmetered. A host
CPU loads the tables, harvests the counters and keeps a watchdog alive over a quad-SPI port. Two relays put
the box inline, and when they drop the links are joined past the FPGA.

This guide gives what a board team and a software team need. The detailed rules are in the specification,
the interface specification, the pin and bank plan, the clock and reset plan, the I/O timing budgets and the
floorplan, which this guide names where you need more.

Board
-----

Banks and I/O standards
~~~~~~~~~~~~~~~~~~~~~~~

Every bank runs at one voltage. The LPF (``constraints/mastiff.lpf``) gives every ball, and the pin and bank
plan, section Ports and balls, lists them by port.

.. list-table::
   :header-rows: 1

   * - Side
     - Banks
     - VCCIO
     - I/O standard
     - Balls used
     - Connects to
   * - Top
     - 0, 1
     - 2.5 V
     - LVCMOS25
     - 53
     - four RGMII PHYs, MDC, MDIO, PHY reset and interrupt, 25 MHz oscillator on A6
   * - Left
     - 6, 7
     - 1.8 V
     - LVCMOS18
     - 65
     - trie SRAM, 1M x 36 pipelined no-turnaround (clock on G2)
   * - Right
     - 2, 3
     - 1.8 V
     - LVCMOS18
     - 65
     - meter SRAM, 1M x 36 pipelined no-turnaround (clock on K20)
   * - Bottom
     - 8
     - 3.3 V
     - LVCMOS33
     - 13
     - quad-SPI host port, two relay drives, LED chain, host interrupt, flash select

The design uses 196 of the 205 user I/O balls. D20 and P16, the VREF balls of banks 2 and 3, are left free.

Configuration and power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~

Configure the device in x1 master-SPI mode. Every bank 8 ball has a configuration function, and the quad
configuration modes would take two of the host data balls. After configuration the flash select (R2) is
driven high. The relay drives are high to energize the relays, so the board must pull them low for an
unconfigured FPGA, which then leaves traffic bypassed.

The PHY reset is held low for at least 11.7 ms after configuration. The design has no MDIO master, so strap
the PHYs for RGMII at 1000 Mb/s with the internal receive clock delay off. The FPGA delays the receive data by
18 taps of its input delay instead, which leaves 0.24 ns of setup and hold at the worst corner on assumed
figures (the RGMII receive budget of the I/O timing budgets). Measure the eye on your board before you rely on
that tap count.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source on the board
   * - board oscillator
     - 25 MHz
     - A6, the dedicated input of the upper-left PLL; feeds the transmit PLL (125 MHz) and the core PLL
       (90 MHz, also the SRAM clocks)
   * - RXC of each PHY
     - 125 MHz
     - a PCLKT ball per port
   * - quad-SPI SCLK
     - up to 50 MHz
     - host, on R1

The SRAM clock pins run a quarter period ahead of the core clock. The SRAM, RGMII and quad-SPI timing
assume the board traces and part figures marked as assumed in the I/O timing budgets. Check them against
your layout and parts.

Resets and fail-open
~~~~~~~~~~~~~~~~~~~~

There is no reset pin. A supervisor on the on-chip oscillator holds every clock domain in reset until its
PLL locks and its clock runs, and it resets a receive port whose RXC stops. A port whose RXC stops does not
disturb the others and recovers when RXC returns. The specification, section Clocks and resets, gives what a
reset of each domain does.

The supervisor releases both relays and passes traffic unmetered within 1 ms of either PLL losing lock, the
core or transmit clock stopping, or the watchdog lapsing. The box then stays bypassed until you arm it
again. The relays' own switching time belongs to the board.

Floorplan
~~~~~~~~~

Each unit is placed next to its pins: the MACs, hold buffers, forwarders and the dropped-header sampler in a
region along the top next to the PHYs, the lookup path and the trie SRAM controller in a region on the left,
the meter engine, the refill walker and the meter SRAM controller in a region on the right. ``make pnr``
applies the regions of the floorplan document by default.

Host port
---------

The port is SPI mode 0 with every phase on IO[3:0], most significant nibble first. A transaction is CS_N
low, a command byte, a 16-bit word address and 32-bit data words; the address increments after each word.

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - After the address
   * - write
     - 0x38
     - 32-bit words, 8 cycles each
   * - read
     - 0xEB
     - 8 dummy cycles, then 32-bit words, 8 cycles each

On a read the device launches each nibble on the rising SCLK edge, and you sample it on the next rising
edge, one full period later. The quad-SPI port section of the interface specification gives the rest.

Register map
------------

Registers are 32 bits wide. Unlisted addresses read as 0 and ignore writes. The specification, section
Register map, and the interface specification, section Register behaviour, give every field and outcome.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Use
   * - 0x0000, 0x0001
     - ID, VERSION
     - 0x4D535446 and the design version
   * - 0x0002
     - CONTROL
     - bit 0 arm, bit 1 force bypass
   * - 0x0003
     - STATUS
     - bypass, PLL locks, RXC alive per port, commit busy, active bank, sticky error bits (event lost,
       table write while busy, watchdog lapsed, operation refused) and the busy bits of the trie, meter and
       reuse ports (14 to 16)
   * - 0x0004, 0x0005
     - WDOG_KICK, WDOG_TIMEOUT
     - watchdog restart and timeout in ms (0 disables)
   * - 0x0006, 0x0007
     - COMMIT, REUSE
     - bank flip and busy, buckets to re-initialize at the next commit
   * - 0x0008
     - RESET
     - 1 us reset pulse per clock domain
   * - 0x0010 to 0x0012
     - EVENT_LO, EVENT_HI, EVENT_COUNT
     - counter events (wrap, drain, record, lost)
   * - 0x0040 to 0x0046, 0x0050 to 0x005F
     - SAMPLE_*
     - dropped-header samples: control, count, lost count, time, pop, head entry and its 64 bytes
   * - 0x0020 to 0x0025
     - TRIE_*
     - trie SRAM write and read
   * - 0x0030 to 0x0035
     - METER_*
     - meter record write and read
   * - 0x0100 + 16 x port + n
     - port counters
     - eight 32-bit counters per port
   * - 0x1000, 0x1100, 0x1200, 0x8000
     - RULE, PROFILE, RANGE, L1
     - shadow-bank tables

Host programming sequence
-------------------------

Bring-up
~~~~~~~~

#. Wait for STATUS bits 1 and 2 (both PLLs locked) and read ID.
#. Load the first tables as a commit (below), with every new bucket's record written through METER_* after
   the commit has completed.
#. Write CONTROL bit 0 to arm, and poll STATUS bit 0 until the box is inline.
#. Set WDOG_TIMEOUT and kick the watchdog from then on, at least every 0.7 x WDOG_TIMEOUT.

Loading tables
~~~~~~~~~~~~~~

Tables change by copy-on-write. The C++ table compiler in ``model/`` builds the trie images and the register
writes for you, and its host script shows the exact order.

#. Write the new trie words into free trie SRAM words: set TRIE_ADDR once, then write TRIE_DATA_LO and
   TRIE_DATA_HI for each word. The address increments after each word.
#. Write the shadow bank of the first levels, rules, profiles and ranges.
#. For each bucket that a replaced prefix hands to a new one, write its number to REUSE, at most 16 a
   commit.
#. Write 1 to COMMIT, and poll COMMIT bit 0 until busy clears. Only then may you reuse old trie words, write
   the shadow bank again or start another commit.

A commit is limited by the free trie words, so a large change is loaded as a sequence of commits, each of
them atomic. A frame sees either the old tables or the new ones, never a mix.

Meter operations
~~~~~~~~~~~~~~~~

TRIE_DATA_HI, TRIE_CMD, METER_CMD and REUSE writes hand one operation to a port that holds one at a time. A
write that finds its port busy is refused, changes nothing and sets STATUS bit 13. Poll STATUS bit 15 before
every METER_CMD write and bit 16 before every REUSE write. Trie operations need no poll. A record that you
write must leave both counters below 16,384. The interface specification, section Host programming, gives the
sequences.

Harvesting counters
~~~~~~~~~~~~~~~~~~~

Hit and drop counters are 15 bits wide, and you keep the full counts by applying every event word. Read
EVENT_LO and EVENT_HI in one read transaction. A read of EVENT_HI with bit 31 set pops the word. While
EVENT_COUNT shows 1,024 words or more, read at least 5,000 words in every 10 ms. That is under a third of the
port, and with it no event is lost under any traffic. A slower host loses events, and each loss is counted in a
LOST word. The specification, section Harvest duty, derives the figure.

Dropped-header samples
~~~~~~~~~~~~~~~~~~~~~~

The sampler keeps the first 64 bytes of up to 1,024 frames that the inspected ports dropped for a meter
decision, a decision time-out or an overrun, with the port, the reason, the length and a time stamp in
transmit clock cycles. Read SAMPLE_COUNT, then for each entry SAMPLE_INFO, SAMPLE_STAMP and the data words,
and write SAMPLE_POP. Samples that arrive while all 1,024 entries are held are counted in SAMPLE_LOST. A reset
of the transmit or the core domain empties the sampler.

Watchdog and bypass
~~~~~~~~~~~~~~~~~~~

Any write to WDOG_KICK restarts the watchdog. It lapses 0.74 to 1.0 times WDOG_TIMEOUT after the last
restart, because it is timed by the on-chip oscillator, whose frequency is known only to 15%. When it lapses,
the box bypasses and STATUS bit 12 is set. To
go inline again after any bypass, find and clear the cause, clear the sticky STATUS bits, check both PLL lock
bits, and write CONTROL bit 0. Arming takes effect only while both PLLs are locked and the clocks run.

Known issues
------------

These are the known issues of release 1.0 that a board or software team meets. The README gives each with its
figure and the run that measured it.

* The RGMII receive window keeps about 0.24 ns of setup and hold at the worst corner on assumed tap and clock
  network delays. Confirm the 18-tap setting on your board.
* The design has no MDIO master, so the PHYs run on their straps.
* ``core_clk`` keeps only a few MHz of margin above 90 MHz on some place and route seeds. Build the bitstream
  from the committed seed (2).
* The watchdog lapses as early as 0.74 of WDOG_TIMEOUT when the on-chip oscillator runs fast.
* The host can read out at most about 265,000 dropped-header samples a second, so during a flood most dropped
  frames are counted in SAMPLE_LOST. Frames whose decision was lost without a time-out are not sampled.
* A host that writes meter records at the port's full rate during a two-port flood of minimum frames would
  need more of the meter SRAM than the 63 M accesses a second of the budget.
