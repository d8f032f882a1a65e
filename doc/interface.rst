Mastiff interface specification
===============================

The meter connects to four RGMII PHYs, two pipelined SRAMs, a host on quad-SPI, two bypass relays and a
chain of status LEDs. Field layouts, the register map and the quad-SPI command set are in the specification.
Where two requests can meet on one address or resource, the outcome is given below, or the order is free and
what is then guaranteed is given.

Device pins
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bank
     - I/O standard
     - Function
   * - clk25
     - in
     - 0
     - LVCMOS25
     - 25 MHz board oscillator, input of both PLLs
   * - rgmii_rxc[3:0]
     - in
     - 0, 1
     - LVCMOS25
     - receive clock of ports 0 to 3, 125 MHz
   * - rgmii_rxd[4n+3:4n], rgmii_rx_ctl[n]
     - in
     - 0, 1
     - LVCMOS25
     - receive data and control of port n, DDR on rgmii_rxc[n]
   * - rgmii_txc[n], rgmii_txd[4n+3:4n], rgmii_tx_ctl[n]
     - out
     - 0, 1
     - LVCMOS25
     - transmit clock, data and control of port n, DDR, TXC 90 degrees after the data
   * - phy_mdc, phy_mdio
     - out, inout
     - 0, 1
     - LVCMOS25
     - PHY management, idle (MDC low, MDIO released)
   * - phy_rst_n
     - out
     - 0, 1
     - LVCMOS25
     - PHY reset, low for 2^17 oscillator cycles (13.5 ms nominal) after configuration
   * - phy_int_n
     - in
     - 0, 1
     - LVCMOS25
     - PHY interrupt, passed to host_int_n
   * - trie_sram_*, meter_sram_*
     - out, inout
     - 6, 7 and 2, 3
     - LVCMOS18
     - clk, addr[19:0], dq[35:0], ce_n, we_n, adv_ld_n, oe_n, bw_n[3:0] of each SRAM
   * - qspi_sclk, qspi_cs_n
     - in
     - 8
     - LVCMOS33
     - host clock, up to 50 MHz, and chip select
   * - qspi_io[3:0]
     - inout
     - 8
     - LVCMOS33
     - host data
   * - host_int_n
     - out
     - 8
     - LVCMOS33
     - low while the box is bypassed, while the event FIFO holds a word, or while a PHY interrupts
   * - relay_inline[1:0]
     - out
     - 8
     - LVCMOS33
     - high energizes the relay of pair A (bit 0) and pair B (bit 1) and puts the pair inline
   * - led_clk, led_data, led_latch
     - out
     - 8
     - LVCMOS33
     - status LED shift register, 16 bits, most significant first, data changes on the falling edge of
       led_clk, then one latch pulse
   * - flash_cs_n
     - out
     - 8
     - LVCMOS33
     - configuration flash select, driven high after configuration

The pin and bank plan gives every ball. The I/O timing budgets give the timing at every interface.

RGMII ports
-----------

Every port runs at 1000 Mb/s. A received frame starts with seven 0x55 bytes and 0xD5 with RX_CTL high, and the
MAC accepts a preamble only after RX_CTL has been low. Frames of ports 0 and 2 go through the meter and leave on
ports 1 and 3. Frames of ports 1 and 3 leave on ports 0 and 2 unmetered.

Every transmitted frame has a preamble, the received bytes and a regenerated FCS. The FCS is inverted when the
received FCS was bad, RX_ER was asserted during the frame, or the frame was cut off at its cut-off limit. The
gap between transmitted frames is 12 bytes, and 8 bytes at the least while a backlog is being recovered.

.. list-table:: Outcome per received frame of an inspected port
   :header-rows: 1

   * - Condition
     - On the partner port
     - Counted in
   * - decision forward
     - sent, from the first byte, within 4 us of its first bit in
     - tx frames
   * - decision drop
     - absent, first 64 bytes to the sampler
     - dropped by the meter
   * - decision forward and frame longer than cut_len
     - sent up to cut_len bytes with inverted FCS
     - cut off
   * - decision lost (reset, or the decision FIFO not ready)
     - absent
     - lost decisions
   * - no decision 6.1 to 6.3 us after the first byte
     - absent, first 64 bytes to the sampler
     - lost decisions
   * - hold buffer full
     - absent, the bytes stored (up to 64) to the sampler
     - overruns
   * - receive reset of the port, or its RXC stopping, while the frame is being sent
     - ends with at most 4 bytes of TX_ER, the last of them its last byte, so the next hop drops it. TX_EN
       falls within 15 byte times of a receive reset. After an RXC stop the bytes received before the stop are
       sent first. The rest of the frame is discarded if RXC resumes.
     - tx frames
   * - bypass
     - sent, FCS regenerated as above
     - tx frames

Each port counter is 32 bits and wraps. A read returns a snapshot taken while the register access is served.
The exact cycle of the snapshot is free.

SRAM ports
----------

Each SRAM is a 1M x 36 pipelined synchronous SRAM with no turnaround cycles. The controller keeps ADV/LD# low
and OE# low, and issues at most one read or write every core cycle, with a free cycle at each change between
reading and writing. Write data goes out two clocks after its address. The SRAM clock pin is driven from the
second output of the core PLL, shifted as given in the SRAM budget of the I/O timing budgets. Address,
control, output data and output enable are driven from I/O registers.

Inside the device, each controller accepts one request per core cycle and returns read data exactly 6 core
cycles after the read request. A request in the other direction from the previous cycle's request is not
allowed, and the requesters (the trie arbiter and the meter engine) hold it for one cycle. A read issued after
a write to the same address returns the written data. During a core reset the controller accepts no new
request, and the writes already accepted still go to the pins. A meter record write is accepted whole: with
word 0 the meter engine gives word 1's data and asserts ``req_pair``, and the controller writes word 1 at the
odd address in the next cycle even if the reset asserts in between. The engine must present the same word 1 in
that cycle, and the controller ignores it. When its reset ends, the controller issues its
last 5 accepted writes again in the order accepted, one per cycle, and the requesters leave reset 16 cycles
after the controller, so the replay never meets a request. After every core reset each SRAM word therefore
holds the data of the last write to it that the controller accepted, even when a stopped core PLL made the
SRAM take the writes in flight with the wrong data. At the pins you see up to 5 writes in the first cycles after
each core reset, which repeat earlier writes, and before them at most one word 1 that completes a record.

Quad-SPI port
-------------

SCLK must idle low while CS_N is high. A write transaction performs each 32-bit word once its last nibble has
been shifted in. A read transaction fetches the first word during the 8 dummy cycles, so the register file
must answer within 160 ns of the last address nibble at 50 MHz. The words of a transaction go to consecutive
addresses.

A transaction aborted by CS_N rising performs the words already complete and nothing else. A read pops
EVENT_HI only after its last bit has been shifted out. The target has no power-on reset and starts from its
configuration values, so you can start the first transaction as soon as configuration has ended. The first
falling edge of CS_N starts a transaction, and the first SCLK rising edge shifts in the top nibble of the
command. Accesses while the core is in reset are dropped, and reads then return 0.

The register file completes every access within 8 core cycles of its request, before the next request can
arrive at 50 MHz. You can therefore issue transactions back to back with the minimum CS_N high time, and no
access is lost or performed twice.

Register behaviour
------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Behaviour
   * - CONTROL
     - Arm takes effect when both PLLs are locked and every core and transmit clock runs. Force bypass
       overrides arm until it is written 0.
   * - STATUS
     - Bits 10 to 13 are set by their event and cleared by writing 1 to them. An event in the same cycle as
       the clear leaves the bit set. Bits 14 to 16 show a busy operation port (see Host programming). A busy
       bit is set only by your own operation write, so once you have read it as 0 it stays 0 until your
       next operation write of that kind.
   * - WDOG_KICK, WDOG_TIMEOUT
     - The watchdog restarts on every kick, on every write of WDOG_TIMEOUT and on arm. It lapses between
       0.74 x WDOG_TIMEOUT and WDOG_TIMEOUT milliseconds after the last restart, which drives bypass and sets
       STATUS bit 12. It counts milliseconds of the on-chip oscillator at its slowest assumed corner (15%
       below nominal), so it never lapses late, and a fast oscillator makes it lapse early. Kick at least
       every 0.7 x WDOG_TIMEOUT.
   * - COMMIT
     - Writing 1 while not busy flips the active bank and sets busy. Writing 1 while busy is ignored.
   * - REUSE
     - Each write adds one bucket to the list for the next commit, at most 16. A write during a commit
       belongs to the following commit. A write while STATUS bit 16 is set is refused.
   * - RESET
     - Each set bit starts a 1 us reset of its domain, timed by the supervisor. The write completes before the
       reset starts.
   * - EVENT_LO, EVENT_HI
     - EVENT_LO shows the head word without a side effect. A read of EVENT_HI with bit 31 set pops the head
       word after the read has completed. Read EVENT_LO and EVENT_HI in one read transaction, EVENT_LO first.
       A read of EVENT_LO alone prefetches EVENT_HI, so a separate EVENT_HI read can show a newer word. An EVENT_HI
       read that directly follows an EVENT_LO read answers with the valid bit and type that EVENT_LO saw, so a word
       pushed into an empty FIFO between the two reads stays for the next read and is never popped half read.
   * - EVENT_COUNT
     - words in the FIFO, at most 4,096
   * - TRIE_ADDR, TRIE_DATA_LO, TRIE_DATA_HI
     - A TRIE_DATA_HI write performs the SRAM write of {HI[3:0], LO} at TRIE_ADDR and then increments
       TRIE_ADDR. Writes are performed in the order written. A TRIE_DATA_HI write while STATUS bit 14 is
       set is refused.
   * - TRIE_CMD, TRIE_RDATA_LO, TRIE_RDATA_HI
     - Writing 1 clears TRIE_RDATA_HI bit 31 and reads TRIE_ADDR. The data and bit 31 appear when the read
       returns. Only the last outstanding read sets bit 31. Poll bit 31 before you read the data. A TRIE_CMD
       write while STATUS bit 14 is set is refused.
   * - METER_BUCKET, METER_W0_LO to W1_HI, METER_CMD
     - Writing 1 to METER_CMD queues a host write of the record, and 2 a host read. A record that you
       write must leave both counters below 16,384, which the harvest duty assumes. A read waits in the
       engine while the event FIFO and its staging registers hold 2,048 words or more, and it then queues a
       RECORD
       header and both record words in the event FIFO. A METER_CMD write while STATUS bit 15 is set is
       refused.
   * - RULE, PROFILE, RANGE, L1
     - Writes go to the shadow bank. A write while busy is ignored and sets STATUS bit 11.
   * - SAMPLE_CONTROL
     - Bit 0 enables the sampler and is 1 after reset. A change applies to samples whose first byte comes
       100 ns or more after the write, and a sample already started is completed. Writing 1 to bit 1 removes
       the entries held and zeroes SAMPLE_LOST. Every write sets bit 0, so write 3 to clear and stay enabled.
   * - SAMPLE_COUNT, SAMPLE_POP
     - SAMPLE_COUNT gives the entries held. An entry is counted within 200 ns after the last byte of it and
       of every earlier entry. A SAMPLE_POP write removes the head entry and is ignored when the count is 0.
   * - SAMPLE_INFO, SAMPLE_STAMP, SAMPLE_DATA
     - They show the head entry without a side effect, and read 0 when the sampler is empty.
   * - SAMPLE_LOST
     - Samples offered while enabled and not kept, 32 bits, wrapping.
   * - SAMPLE_TIME
     - The time counter as seen in the core domain, never ahead and at most 89 ns behind it.

Dropped-header sampler
----------------------

The sampler keeps the first 64 bytes of frames that the forwarder of port 0 or port 2 discards, with the
reason and a time stamp. Frames dropped by the meter, timed out or overrun are sampled. Frames whose decision
was lost without a time-out are not. The specification gives the reasons and the time base. You drain the
sampler as a FIFO.

.. list-table:: Head entry registers
   :header-rows: 1

   * - Register
     - Bits
     - Content
   * - SAMPLE_INFO
     - 6:0
     - length, the number of valid bytes (1 to 64)
   * -
     - 7
     - cut, the sample was ended by a receive reset of its port
   * -
     - 9:8
     - reason code: 0 meter drop, 1 decision time-out, 2 hold buffer overrun
   * -
     - 11:10
     - receive port, 0 or 2
   * -
     - 31
     - valid, the FIFO holds an entry
   * - SAMPLE_STAMP
     - 31:0
     - tx_clk cycle count when the first byte was copied
   * - SAMPLE_DATA0 to SAMPLE_DATA15
     - 31:0
     - bytes 4k (bits 31:24), 4k + 1, 4k + 2 and 4k + 3 (bits 7:0), byte 0 being the first byte of the
       destination MAC address. Bytes at or past the length read 0.

To drain the sampler, read SAMPLE_COUNT, and for each entry read SAMPLE_INFO and SAMPLE_STAMP, then the data
words from 0x0050 in one burst (as many as the length needs), and then write SAMPLE_POP. The data registers
always show the current head, so pop only after the reads of that entry are complete. SAMPLE_LOST wraps, so
use the difference of two reads.

Each frame of these kinds is offered once, if at least one of its bytes was copied. While the sampler is
enabled, each offered sample is either kept as an entry or counted in SAMPLE_LOST, never both. A reset of the
core or the transmit domain empties the sampler, zeroes SAMPLE_LOST and restarts the time counter. While the
sampler is in reset its registers read 0 and ignore writes. The sampler leaves reset two core cycles after
both domains have, and the register file passes it each write a cycle after performing it, so a write
performed in the first cycle after a core reset is applied. A read in that first cycle returns 0, and reads
return the values after reset (SAMPLE_CONTROL 1) from the next cycle on. After a transmit reset alone, allow 50 ns before
you access the sampler.

Host programming
----------------

Writes of TRIE_DATA_HI, of 1 to TRIE_CMD, of 1 or 2 to METER_CMD and of REUSE are operation writes. Each
hands one operation to the trie SRAM port, the meter engine or the reuse list, and each of these holds one
operation from the register file at a time. An operation write that finds its port busy is refused. It
changes nothing and sets STATUS bit 13. A refused TRIE_DATA_HI leaves TRIE_ADDR alone, and a refused
TRIE_CMD leaves TRIE_RDATA_HI bit 31 alone. The staging registers (TRIE_ADDR, TRIE_DATA_LO, METER_BUCKET
and METER_W0_LO to W1_HI) are never refused. Each operation copies them when it is accepted, so you can
write them for the next operation while the previous one waits.

.. list-table::
   :header-rows: 1

   * - Operation write
     - Busy bit
     - Busy while
     - Poll before the write
   * - TRIE_DATA_HI, TRIE_CMD = 1
     - STATUS bit 14
     - the trie arbiter has not yet granted the previous trie operation
     - not needed
   * - METER_CMD = 1 or 2
     - STATUS bit 15
     - the meter engine has not yet taken the previous meter operation
     - required
   * - REUSE
     - STATUS bit 16
     - the previous bucket has not yet been taken, or the list holds 16 buckets
     - required

The trie arbiter grants a waiting host request within 4 core cycles (3, and a free cycle when the bus
turns), and two trie operation writes are at
least 8 SCLK periods apart, which is 13 core cycles or more at 50 MHz. A trie operation is therefore never
refused, and you need not poll bit 14. The meter engine can hold a host operation for longer, because a
refill wins the issue slot and a host read waits while the event FIFO holds 2,048 words or more. Bit 15 then
stays set until you read events.

A meter record is written as follows:

#. Write METER_BUCKET and METER_W0_LO to METER_W1_HI, in one burst if you like.
#. Read STATUS until bit 15 is 0.
#. Write 1 to METER_CMD.

A meter read is the same with METER_BUCKET alone and 2 written to METER_CMD. The RECORD header and the two
record words then appear in the event FIFO. A REUSE write is preceded by a read of STATUS until bit 16 is
0. Trie words are written with one TRIE_ADDR write and then a TRIE_DATA_LO and TRIE_DATA_HI pair per
word. After a sequence you can read STATUS bit 13 to check that no operation was refused, and clear it by
writing 1 to it.

Harvest
-------

You keep the full hit and drop counts in the host by reading the event FIFO and applying each word. Read
EVENT_LO and EVENT_HI together in one read transaction at address 0x0010. EVENT_HI bit 31 clear means that
the FIFO was empty and nothing was popped. Otherwise apply the word by its type:

.. list-table::
   :header-rows: 1

   * - Type
     - Action
   * - WRAP
     - add 32,768 to the counter named by bits 19:0
   * - DRAIN
     - add 16,384 to that counter
   * - RECORD
     - read two more words, which are word 0 and word 1 of the bucket's record. For a reuse list, add the
       record's hits and drops to the old prefix's counts, which end there.
   * - LOST
     - add bits 31:0 to your count of lost events, and write 1 to STATUS bit 10

The full count of a counter is the sum of its events plus the counter in its latest record. The RECORD
event of a record read (METER_CMD 2) falls in issue order among the other events.

While EVENT_COUNT shows 1,024 words or more, you must read at least 5,000 words in every 10 ms (500,000 words
a second). A host that keeps this duty loses no event under any traffic. The derivation is in the
specification, section Harvest duty. You can poll EVENT_COUNT, or use host_int_n, which is low while the FIFO
holds a word. A LOST word means that the host fell behind, and the counts are then short by 32,768 for each
lost WRAP.

Collisions
----------

The meter engine executes every operation in its issue order. Every operation sees the result of every
earlier one. A refill waiting for the issue slot always wins it, then a host operation, then a packet
operation.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - packet and refill on one bucket
     - Both are applied, in issue order. The refill is issued first if both wait for the same slot. Each sees
       the other's result if it is later, whatever is still in flight in the SRAM.
   * - packet and host write on one bucket
     - The order against the frame stream is free, because the host cannot tell which frames come before its
       write. Both are applied in issue order. Every packet issued after the host write sees the host record,
       and the meter log shows the order.
   * - two ports on one bucket
     - The ports are merged round-robin. Each port keeps its own order, and the order between ports is free.
       Both operations are applied in merge order, and the later one sees the earlier result.
   * - two buckets of one frame
     - Both are read before either is written. The decision covers both, and both are written by the same
       operation.
   * - commit against walks in flight
     - A frame uses only the tables of the epoch stamped when the classifier accepted it, the old tables or
       the new ones, never a mix. Busy stays set until the last old-epoch operation has retired and the reuse
       list has run.
   * - reuse list against operations in flight
     - Every old-epoch operation on a listed bucket is applied and counted in the RECORD event. No new-epoch
       operation is applied before the re-initialization. New-epoch operations wait in their port's reorder
       buffer, so the other port's old-epoch operations still pass.
   * - host read of a counter that is wrapping
     - The read is an operation in issue order. A WRAP or DRAIN event of an earlier operation comes before the
       RECORD header in the FIFO, and one of a later operation comes after the record words. The full count
       is the sum of the events ahead of the record plus the counter in the record.
   * - drain against a wrap
     - A drain belongs to a refill and a wrap to a packet operation, so they are applied and queued in issue
       order. A counter is drained only at 16,384 or more, and each event accounts for counts that no other
       event accounts for.
   * - register write during a commit
     - Shadow-table writes are ignored and set STATUS bit 11. A COMMIT write is ignored. REUSE writes apply to
       the next commit. Trie SRAM writes are performed.
   * - operation write against the previous operation of its port
     - The previous operation is applied once. The new write is refused unless the port has taken the
       previous one, which STATUS bits 14 to 16 show. Accesses to other registers are served meanwhile.
   * - trie host write against walks
     - The trie arbiter orders host writes and walk reads at the SRAM. A walk reads a word written by the host
       before or after the write, and the order is free. You must write only words that no epoch can reach
       (copy-on-write), and reuse old words only after the commit that unlinks them has completed. Then no
       walk sees the write.
   * - event FIFO full
     - The top 48 words are kept for the reuse list, which therefore never waits. A WRAP event that finds
       4,048 words or more in the FIFO is lost and counted, STATUS bit 10 is set, and a LOST word with the
       count is queued once there is room. A drain is not done unless the FIFO and its staging registers
       hold fewer than 1,992 words (the 2,000-word drain line less 8 for drains in flight), and the counter
       stays for a later pass. A host record read waits in the meter engine until the FIFO and its staging
       registers hold fewer than 2,048 words. Packet operations never wait.
   * - decisions for a port in reset
     - While the transmit domain is in reset, the meter engine drops the decisions of both pairs, and the
       frames are counted as lost decisions when the forwarder next compares frame numbers. After a receive
       reset, decisions for frames flushed from the hold buffer are older than the head frame and are
       discarded.
   * - EVENT_HI read against a new event
     - A push and a pop in one cycle both happen. EVENT_COUNT shows the new count after both.
   * - port counter read against a frame end
     - The snapshot includes the frame or does not, and the order is free. Counts are never lost.
   * - sampler first bytes in one cycle
     - Port 0's sample comes first. With one free slot, port 0's is kept and port 2's is counted in
       SAMPLE_LOST.
   * - sampler full against SAMPLE_POP
     - A slot freed by a pop is available to a sample whose first byte comes 150 ns or more after the pop is
       performed. Closer together, the sample is kept or counted in SAMPLE_LOST, and the order is free.
   * - SAMPLE_POP against a new entry
     - Both happen, and SAMPLE_COUNT shows the count after both.
   * - sampler clear against samples being written
     - The clear removes the entries counted when it is performed. A sample still being written is kept and
       appears later. The cleared slots are freed one per core cycle, so after a full sampler is cleared
       every slot is free again within 12 us. A sample refused less than 100 ns before the clear may be
       counted in SAMPLE_LOST after it.
   * - watchdog kick against the lapse
     - A kick that reaches the supervisor before the timeout ends restarts it. When both fall in one
       oscillator cycle the order is free, and the box is then either still inline or bypassed until armed.
