Mastiff inline DDoS meter specification
=======================================

Mastiff sits between the edge router of a network and the network it protects. It polices two gigabit links
against blocklists of up to 256K IPv4 prefixes per trie, on one LFE5U-85F-8BG381. The device joins four RGMII
ports into two bump-in-the-wire pairs. Pair A joins port 0 (upstream) to port 1 (protected), and pair B joins
port 2 to port 3. Frames received on ports 0 and 2 are inspected, metered and then forwarded or dropped. Frames
received on ports 1 and 3 are counted and forwarded unchanged.

A management CPU, called the host in this document, loads the tables and harvests the counters through a
quad-SPI register port. What each port and register shows, and the outcome when two requests meet, is given
in the interface specification.

Frame path
----------

An inspected frame is written into its pair's hold buffer as it arrives. The parser extracts the IPv4
addresses, the protocol, the L4 ports and the TCP flags, and it sends a header descriptor to the core clock
domain. The rule classifier matches the descriptor against the 64-entry ternary rule table. The winning rule
says whether the source address, the destination address or both are metered. Each metered address is looked
up in its own trie, which returns a bucket or a miss. A reorder buffer per port joins the two results and
restores arrival order. The meter engine performs one packet operation on the one or two hit buckets and
returns a decision, which crosses to the transmit domain. The forwarder starts to transmit the frame as soon
as its decision is known, while the rest of the frame is still arriving. A dropped frame is discarded, and its
first 64 bytes go to the dropped-header sampler.

Every frame of an inspected port gets exactly one decision, in order. A frame that is not IPv4, matches no rule
or hits no prefix gets a forward decision through the same ordered path.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Clock
     - LUTs
     - EBRs
     - Contents
   * - RGMII MAC, IPv4 parser, port counters
     - 4
     - rx_clk[n], tx_clk
     - 2,800
     - 4
     - DDR I/O cells, preamble and FCS check, VLAN tags (0x8100, 0x88A8, two tags), IPv4 options and
       fragments, descriptor FIFO, port counters
   * - Cut-through hold buffer and forwarder
     - 2
     - rx_clk, tx_clk
     - 2,000
     - 4
     - hold buffer of the inspected direction, return FIFO, decision FIFO, gap deficit, FCS regeneration,
       bypass
   * - Rule classifier
     - 2
     - core_clk
     - 2,400
     - 0
     - 64 value and mask entries on protocol, ports and TCP flags, priority encoder, two banks
   * - Trie walker
     - 2
     - core_clk
     - 5,500
     - 16
     - source or destination trie for both inspected ports, first level in EBR with two banks, many walks in
       flight
   * - SRAM controller and arbiter
     - 2
     - core_clk
     - 1,400
     - 2
     - one per SRAM, forwarded shifted clock, pipelined no-turnaround protocol
   * - Meter and counter engine
     - 1
     - core_clk
     - 6,500
     - 8
     - profile and range tables, in-flight table with forwarding, event FIFO
   * - Refill and aging walker
     - 1
     - core_clk
     - 2,500
     - 4
     - paced sweep of all 524,288 buckets every 100 ms, counter drain
   * - Register bus, shadow commit, counter harvest
     - 1
     - qspi_sclk, core_clk
     - 3,500
     - 10
     - quad-SPI target, register file, commit sequencer, watchdog kick, LED serial output
   * - Dropped-header sampler
     - 1
     - tx_clk, core_clk
     - 1,800
     - 32
     - 1,024 slots of 64 bytes, metadata in the ninth bit of each byte lane
   * - Fail-open supervisor
     - 1
     - osc_clk
     - small
     - 0
     - PLL lock and clock activity monitors, watchdog, relay drive, domain reset requests

The LUT and EBR figures are the requirements' estimates (48,100 LUTs, 114 of 208 EBRs, no DSP blocks).

Descriptor
~~~~~~~~~~

The parser emits one descriptor per received frame of an inspected port, in arrival order, as soon as the
header fields are known or at the end of the frame, whichever comes first.

.. list-table:: descriptor_t (fields from most to least significant)
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - frame_no
     - 16
     - frame number of the port, see `Frame numbers`_
   * - ipv4
     - 1
     - EtherType 0x0800 after up to two tags (0x8100, or 0x88A8 outer and 0x8100 inner), version 4,
       IHL at least 5, and the whole IPv4 header present
   * - l4_valid
     - 1
     - ipv4, protocol TCP (6) or UDP (17), fragment offset 0, and the L4 ports (and the TCP flags for TCP)
       present
   * - src_ip, dst_ip
     - 32 each
     - IPv4 addresses, zero when ipv4 is clear
   * - protocol
     - 8
     - IPv4 protocol
   * - src_port, dst_port
     - 16 each
     - L4 ports, zero unless l4_valid
   * - tcp_flags
     - 8
     - TCP flags byte, zero unless l4_valid and TCP
   * - charge_len
     - 11
     - charge length in bytes, see `Charge length and cut-off limit`_
   * - cut_len
     - 11
     - cut-off limit in bytes, 0 for no limit

Lengths count from the destination MAC address through the FCS, without the preamble.

Decision rule
~~~~~~~~~~~~~

A frame is forwarded only if every bucket that it hits conforms. A frame whose rule meters neither address,
whose lookups all miss, or which is not IPv4, is forwarded. Tokens are charged only for forwarded frames.
Every hit bucket counts a hit, and every hit bucket of a dropped frame counts a drop. Hits minus drops is
therefore the number of forwarded frames of that prefix.

.. list-table:: decision_t
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - frame_no
     - 16
     - frame number of the descriptor
   * - forward
     - 1
     - 1 to transmit the frame, 0 to drop it
   * - cut_len
     - 11
     - cut-off limit copied from the descriptor

Charge length and cut-off limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is decided before it ends, so its length is taken from its header. The charge length is the L2 header
with its tags, plus the IPv4 total length, plus 4 bytes of FCS, and at least 64. The cut-off limit is the L2
header with its tags, plus the larger of the IPv4 total length and 46, plus 4. A forwarded frame that runs past
its cut-off limit is truncated at the limit, sent with an inverted FCS and counted as cut off. Non-IPv4 frames
have a charge length of 64, which is never used, and no cut-off limit.

The floor of 46 in the cut-off limit lets a tagged minimum frame with Ethernet padding pass, while the charge
stays at the declared length.

.. list-table::
   :header-rows: 1

   * - Frame
     - Bytes on the wire
     - charge_len
     - cut_len
     - Result
   * - untagged, UDP, total length 28, padded
     - 64
     - 64
     - 64
     - sent whole
   * - one tag, UDP, total length 28, padded to 46
     - 68
     - 64
     - 68
     - sent whole
   * - two tags, UDP, total length 28, padded to 46
     - 72
     - 64
     - 72
     - sent whole
   * - untagged, total length 46, 1,518 bytes on the wire
     - 1,518
     - 64
     - 64
     - cut off at 64 bytes, FCS inverted
   * - untagged, total length 1,500, 1,000 bytes on the wire
     - 1,000
     - 1,518
     - 1,518
     - sent whole, charged 1,518

The forwarder regenerates the FCS of every frame that it sends, and inverts it when the received FCS was bad,
RX_ER was asserted, or the frame was cut off.

Frame numbers
~~~~~~~~~~~~~

Each inspected port numbers its received frames modulo 2^16. The descriptor, the decision and the frame-start
word in the hold buffer all carry the number. The counter is reset only at power-on, never by a reset of the
receive domain, so numbers keep increasing across every domain reset.

The forwarder compares each decision with the frame at the head of its hold buffer, using half-range modulo
arithmetic.

.. list-table::
   :header-rows: 1

   * - Decision number against head frame
     - Action
   * - older
     - discard the decision
   * - equal
     - apply it to the head frame
   * - newer
     - the head frame's decision was lost, so drop the head frame, count it as a lost decision and compare
       the same decision with the next frame

A frame whose decision was lost to a reset is therefore dropped and counted, and it never takes another
frame's decision. After a receive reset, decisions from before the reset are older than the new head frame
and are discarded.

A head frame that has no decision 6.1 to 6.3 us after its first byte was written is also dropped and counted as
a lost decision, so a lost decision never holds the port until later traffic arrives. The time is kept by an
8-bit stamp of 128 ns ticks written with every entry. It cannot fire in normal operation, because a decision
comes about 2.2 us after the first byte under full load and at least 2 us before the time-out even when the
frame uses all the queueing that the 4 us bound allows. A decision that arrives after its frame timed out is
older than the new head frame and is discarded. A dropped or lost frame is skipped in one step by the position
of its end word (112 ns to the next frame). A frame that is sampled is first popped one entry per cycle while
its first 64 bytes are copied to the sampler (up to 520 ns more), which is never longer than the frame takes on
the wire. Frames whose decision was lost and that did not time out are not sampled. When the decision of a
later frame arrives, all the lost frames ahead of it are discarded at once, and copying each of them would
hold the next forwarded frame past the 4 us bound. Behind a timed-out frame every frame is already later than
the bound, so a time-out is sampled.

Dropped-header sampler
~~~~~~~~~~~~~~~~~~~~~~

The sampler keeps the first 64 bytes of frames that the inspected forwarders (ports 0 and 2) discard, so you
can see what the meter is dropping. It is a FIFO of 1,024 entries that is filled in tx_clk and read by the
host in core_clk. Every discarded frame except a lost decision without time-out is offered to it with a
reason code.

.. list-table::
   :header-rows: 1

   * - Code
     - Reason
     - Counted in the port counter
   * - 0
     - the decision is drop
     - dropped by the meter
   * - 1
     - no decision 6.1 to 6.3 us after the first byte, also when a later frame's decision has come
     - lost decisions
   * - 2
     - the hold buffer filled while the frame was received (also in bypass)
     - overruns

A sample holds the first min(L, 64) bytes of the frame as stored in the hold buffer, where L counts from the
destination MAC address through the FCS. For an overrun frame L is the number of bytes stored before the
buffer filled. A receive reset that flushes the hold buffer during a sample ends the sample with the bytes
copied so far and sets its cut bit. A discarded frame of which no byte was copied gives no sample and is not
counted.

Each entry carries the receive port, the reason, the length (1 to 64 valid bytes), the cut bit and a time
stamp. The time counter counts tx_clk cycles in 32 bits and wraps. It is 0 in the first tx_clk cycle after
the sampler's reset ends. The stamp is its value in the cycle in which the forwarder hands over the sample's
first byte, so the difference of two stamps is the exact number of tx_clk cycles between their first bytes.

Entries leave the FIFO in the order of their first bytes, and port 0 comes first when both first bytes fall in
one cycle. The two ports' samples are written at the same time, so an overlap loses nothing. A sample is kept
if the sampler is enabled and fewer than 1,024 entries are held or being written when its first byte arrives.
Otherwise it is counted in LOST, so that, while the sampler is enabled, every offered sample is kept or
counted exactly once. With one slot left and two first bytes in one cycle, port 0 is kept. A sample that
begins while the sampler is disabled is neither kept nor counted. The sampler also refuses and counts a first
byte that arrives while the same port's previous sample is still being written. This cannot happen with the
forwarder, which spaces samples by at least 10 cycles, while the sampler finishes an entry within 5 cycles of
its last byte.

The store is 32 EBRs of 1,024 x 18, one per pair of byte lanes, so each EBR holds bytes 2j and 2j+1 of every
entry. The ninth bit of byte i carries bit i of the metadata: bits 31:0 the time stamp, bits 33:32 the port,
bits 35:34 the reason, bits 62:56 the length and bit 63 the cut bit. Bits 55:36 are 0. Each port writes every
other tx_clk cycle, with the address and data of the lane pair that it has just completed. At the end of a
sample it writes all the remaining lanes in one cycle, because the length and cut bit in lanes 28 to 31 are
known only then. For that reason bytes 56 to 63 are held in registers until the end. Lanes past the length
keep unspecified data, which the register file masks to 0. An entry is released to the reader through a
gray-coded pointer once it and every earlier entry are complete. The host reads the head entry from all 32
EBRs at once, so the metadata and every data word come from one read address.

The sampler is reset while the transmit domain or the core domain is in reset. Its reset is the AND of both
domain resets, synchronized into each side, so a reset of either domain empties it, zeroes LOST, restarts the
time counter and abandons the samples being written. A receive reset of one port cuts only that port's
current sample. While the sampler is in reset its registers read 0 and ignore writes, and samples that begin
are neither kept nor counted.

Transmit gap
~~~~~~~~~~~~

The receive clock of a port and tx_clk can differ by up to 200 ppm. When the receive side runs faster, the
forwarder shortens the inter-packet gap, down to no less than 8 bytes, until the backlog is gone. A frame is
dropped and counted as an overrun only if the hold buffer still fills. Shortening 12 bytes to 8 recovers 4
bytes per frame, which is 47,600 ppm at 84-byte frame slots and 2,600 ppm at 1,538-byte slots, so the gap
alone absorbs the clock difference at every frame size.

Abandoned frames
~~~~~~~~~~~~~~~~

During cut-through the hold buffer gains one entry per byte time, and a frame starts only with at least 8
entries ahead, so the forwarder never runs out of entries while the receive side runs. A byte time in which it
finds no entry is sent as an error byte, with TX_EN and TX_ER asserted. On the fourth error byte of a frame the
forwarder ends the frame with that byte, counts it as sent and discards whatever of the frame arrives later.
A stopped RXC therefore ends the frame being sent at most 4 byte times after the bytes received before the
stop run out. Note that the last byte before the stop reaches the reader only when RXC returns, because the
hold buffer writes each byte into its EBR one RXC edge after it arrives. The frame does not wait for the
supervisor, which needs about 7 us (64 oscillator cycles plus one beacon half period of 64 RXC cycles) to see
the stopped clock and reset the port.

A receive reset flushes the hold buffer and ends the frame being sent with an error byte. TX_EN is low at the
partner port's pins within 15 byte times (120 ns) of the reset, derived as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Byte times
   * - reset asserted to the first tx_clk edge, which registers the flush
     - at most 1
   * - error byte at the second edge, forwarder output low at the third
     - 2
   * - transmitter preamble delay (8 stages) and output register
     - 9
   * - DDR output cell
     - 1
   * - TXC, the 90 degree copy of tx_clk, samples TX_CTL
     - 0.25
   * - total, plus the pad delay
     - 13.25
   * - frame already in its FCS, which is sent whole
     - 1 more, 14.25

The hold buffer offers no entry from the first edge on, so that edge may add one more error byte to the frame.

Every transmitted frame thus carries at most 4 error bytes, and the last byte of an abandoned frame is an
error byte.

Lookup
------

Rule classifier
~~~~~~~~~~~~~~~

Rule i matches when it is enabled, the descriptor is IPv4, and for each of protocol, TCP flags, source port and
destination port the field masked by the rule's mask equals the rule's value masked the same way. A rule whose
port or flag masks are not zero also needs l4_valid. The lowest matching index wins, and its meter_src and
meter_dst bits select the lookups. No match means the frame is forwarded unmetered.

The classifier stamps each descriptor with its epoch (the active bank) when it accepts it. Every later table
read for that frame uses the bank equal to its epoch: rules, first level, range table and profile table.

Trie format
~~~~~~~~~~~

The trie SRAM holds both tries, 512K words each, at address {trie, pointer[18:0]} (trie 0 for the source,
1 for the destination). A walk starts in the first level, a 4,096-entry EBR table per trie and bank indexed by
address bits 31:20.

.. list-table:: First-level entry (21 bits)
   :header-rows: 1

   * - Bits 20:19 (type)
     - Bits 18:0
     - Meaning
   * - 0 (L1_MISS)
     - unused
     - no prefix, walk ends with a miss
   * - 1 (L1_LEAF)
     - bits 17:0 bucket
     - walk ends with a hit on that bucket
   * - 2 (L1_NODE)
     - pointer
     - continue at the node word at that pointer
   * - 3
     - unused
     - treated as a miss

.. list-table:: Node word (36 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 35
     - 0
     - node
   * - 34
     - cover
     - the word at base x 2 is the covering leaf of this node
   * - 33:16
     - base
     - the children start at word base x 2 + 1
   * - 15:0
     - bitmap
     - bit n set when the child for nibble value n exists

The child for nibble n is at base x 2 + 1 + popcount(bitmap[n-1:0]) whether cover is set or not, so an absent
child costs no word. The covering leaf holds the longest prefix that covers the node's whole range and is shorter
than the node's depth. When cover is clear, the word at base x 2 is not part of the node's block and may hold
any other word, so blocks are placed back to back without padding.

.. list-table:: Leaf word (36 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 35
     - 1
     - leaf
   * - 34:17
     - bucket
     - local bucket of the prefix
   * - 16:0
     - tail code
     - remaining prefix bits, most significant first, then a single 1, then zeros

The tail length is 16 minus the index of the lowest set bit of the tail code. A tail code of 0 is invalid and
reads as a miss.

The walker reads the first-level entry, and for a node it sets the consumed bit count to 12. It then reads the
word at the pointer. At a node it records the covering leaf if cover is set, takes the next nibble of the
address, and follows the child if the bitmap bit is set. At a leaf it compares the tail with the next address
bits and hits on a match. A walk that ends without a match reads the recorded covering leaf, if any, and hits
on its bucket, or else misses. A /24 takes three SRAM reads, and no walk takes more than six. The meter bucket
is {trie, local bucket}, 19 bits.

Meter
-----

Meter record
~~~~~~~~~~~~

The meter SRAM holds 524,288 records of two words at address {bucket[18:0], word}, the source buckets first.

.. list-table:: meter_record_t
   :header-rows: 1

   * - Word
     - Bits 35:34
     - Bits 33:19
     - Bits 18:0
   * - 0
     - age[1:0]
     - hits (15 bits)
     - tokens (19 bits)
   * - 1
     - age[3:2]
     - drops (15 bits)
     - peak (19 bits)

The peak field is kept for the planned peak-rate bucket. It is written back exactly as it was read.

Profile and range tables
~~~~~~~~~~~~~~~~~~~~~~~~

A bucket's profile is found through its range. Each trie and bank has a 64-entry range table indexed by
bucket bits 17:12, so the host allocates buckets of one profile in blocks of 4,096. A range entry is the
6-bit index of a profile, and each bank has 64 profiles.

.. list-table:: profile_t
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - count_only
     - 1
     - the bucket always conforms and is never charged, only counted
   * - byte_mode
     - 1
     - 0 for packet units, 1 for units of 2^unit_shift bytes
   * - unit_shift
     - 4
     - 0 to 10
   * - increment
     - 19
     - tokens added per refill pass (100 ms)
   * - burst
     - 19
     - token ceiling

Token units
~~~~~~~~~~~

In packet mode every frame costs one token. In byte mode a frame costs its charge length divided by
2^unit_shift, rounded up, so the meter never undercharges and overcharges by less than one unit. A profile's
rate is its increment per 100 ms.

.. list-table::
   :header-rows: 1

   * - Mode
     - Charge per frame
     - Lowest rate (increment 1)
     - Highest rate (increment 524,287)
   * - packet
     - 1
     - 10 frames/s
     - 5.24 Mframes/s
   * - bytes, unit_shift 0
     - charge_len
     - 80 b/s
     - 41.9 Mb/s
   * - 64-byte units, unit_shift 6
     - ceil(charge_len / 64)
     - 5.12 kb/s
     - 2.68 Gb/s
   * - 1,024-byte units, unit_shift 10
     - ceil(charge_len / 1,024)
     - 81.9 kb/s
     - 42.9 Gb/s

In 64-byte units a minimum frame costs exactly one unit, and a 65-byte frame costs two. You get the least
rounding error from the smallest unit whose highest rate covers the profile. Both inspected ports together can
send at most 2.976 Mframes/s or 2 Gb/s of charged bytes into one bucket. A profile at or above that rate can
never drop, so you must load it as count-only. The burst must be at least the largest charge of a frame,
otherwise such a frame never conforms.

Operations
~~~~~~~~~~

The meter engine is the only user of the meter SRAM. It executes packet, refill and host operations in one
order, its issue order, and every operation sees the result of every earlier one, whatever is still in flight
in the SRAM pipeline. In the rules below, charge is 1 in packet mode and ceil(charge_len / 2^unit_shift) in
byte mode.

.. list-table::
   :header-rows: 1

   * - Operation
     - Effect
   * - packet, on one or two hit buckets
     - Each bucket conforms if its profile is count-only or tokens >= charge. Forward is set when all conform.
       Every hit bucket gets hits + 1 and age 0. If forward is set, tokens -= charge on every bucket that is
       not count-only. If forward is clear, drops + 1 on every hit bucket.
   * - refill, one bucket in walker order 0 to 524,287
     - tokens = min(tokens + increment, burst), age = min(age + 1, 15), then the counter drain below
   * - host write
     - the record is written as given
   * - host read
     - the record is queued in the event FIFO as a header word and both record words

Refill and host operations use the profile and range tables of the active bank. Packet operations use the
bank of their epoch.

The refill walker is paced by an accumulator that adds 524,288 every core cycle modulo 9,000,000 and issues a
refill on each wrap. Refills are therefore 17 or 18 cycles apart, and a pass takes exactly 9,000,000 cycles
(100 ms). A refill goes straight into the next issue slot, ahead of any host, reuse or packet operation that
is waiting, so it waits only for the operation that is issuing its reads and for room in the write-back
queue. Its reads go ahead of the write-backs already queued, after a free cycle if the bus is writing. With
both ports at line rate a refill is executed 15 to 25 cycles after it is raised, so the executed refills keep
within 12 cycles of the pacing. Above line rate the spread grew to about 20 cycles on the engine before the
free cycles were added, and it has not been measured since.

Events and counter harvest
~~~~~~~~~~~~~~~~~~~~~~~~~~

Hit and drop counters are 15 bits wide. The host keeps the full counts by applying every event word that it
reads from the event FIFO.

.. list-table:: Event words (36 bits)
   :header-rows: 1

   * - Type (35:32)
     - Bits 31:0
     - Meaning
   * - 1 (WRAP)
     - bits 31:20 zero, bit 19 counter (0 hits, 1 drops), bits 18:0 bucket
     - the counter wrapped from 32,767 to 0, add 32,768
   * - 2 (DRAIN)
     - as WRAP
     - the refill walker subtracted 16,384 from the counter, add 16,384
   * - 3 (RECORD)
     - bits 31:19 zero, bits 18:0 bucket
     - header of a record, followed by word 0 and word 1 of that record
   * - 4 (LOST)
     - count
     - this many events were lost because the FIFO was full

The FIFO holds 4,096 words. The top 48 words are kept for the RECORD events of a reuse list (16 records of 3
words), and only the reuse list writes them. Below them, drains stop at the drain line of 2,000 words, so the
2,048 words between 2,000 and 4,048 form the wrap reserve. It holds the wraps and host record reads that come
while drains are refused.

.. list-table:: Event FIFO limits
   :header-rows: 1

   * - Event
     - Written while the FIFO holds
     - Otherwise
   * - RECORD of a reuse list
     - fewer than 4,096 words
     - lost and counted
   * - WRAP, LOST
     - fewer than 4,048 words
     - lost and counted (WRAP), or held until there is room (LOST)
   * - RECORD of a host read
     - fewer than 2,048 words, with the staged words counted, when the read passes the check (reads already
       past it can add up to 21 words)
     - the read waits in the engine while packet and refill operations go on
   * - DRAIN
     - fewer than 1,992 words, with the staged words counted (8 words less than the drain line of 2,000, for
       the drains in flight)
     - the counter is left for a later pass

When a refill finds hits or drops at 16,384 or more, it subtracts 16,384 and queues a DRAIN event if the limit
above allows it. A refused drain loses nothing, because the counter keeps its count until a later pass drains
it. A packet operation never waits for room, so the frame path never stops for the event FIFO.

Harvest duty
~~~~~~~~~~~~

While EVENT_COUNT shows 1,024 words or more, you must read at least 5,000 event words in every 10 ms, which is
500,000 words a second. You then lose no event under any traffic. One event word costs one read transaction
of EVENT_LO and EVENT_HI, which is 30 SCLK cycles (command 2, address 4, dummy 8, data 16) plus at least one
cycle with CS_N high. At 50 MHz that is 0.62 us a word, so the port can read about 1.6 M words a second, and the
duty takes under a third of it while it applies. Below 1,024 words no reading is needed for the count to stay
exact, but the events are then older when you read them.

The duty and the reserve follow from the worst case, a spread flood that brings every counter past 16,384,
followed by a flood narrowed to the counters that the refill walker drains last.

* Both ports deliver at most 2.976 Mframes/s, each with up to four counter increments (hit and drop on two
  buckets), so the counters gain at most R = 11.9 M counts a second.
* After the spread flood, up to all 1,048,576 counters wait for a drain. While they wait the FIFO stays at the
  drain line, and every word that you read lets the walker drain one more counter within a pass. New counters
  reach 16,384 at no more than R / 16,384 = 727 a second, and wraps take at most another 727 words a second.
  At 500,000 words a second every counter is therefore drained within T = (1,048,576 + 0.1 s x 499,273) /
  498,546 = 2.2 s of its first refused drain.
* A counter that wraps was below 16,384 after a refill no more than T + 0.1 s = 2.3 s earlier, and it has
  gained more than 16,384 counts since. All the wraps that can fall together in the reserve are therefore at
  most R x 2.3 s / 16,385 = 1,674 words.
* A host record read passes its check only below 2,048 words, and the reads already past it add at most 21
  more, so record reads take at most 64 words of the reserve, and the reserve must hold 1,738 words. It holds
  2,048, and the 310 spare words also cover the few drains in flight when drains stop.
* The bound takes 16,385 counts a wrap, so it holds only for counters that the hardware itself brought past
  16,384. A record that you write must therefore leave both counters below 16,384.

In the narrowed flood of the design review (128 source and 128 destination buckets, all waiting), the 512
counters wrap together about 0.69 s later, and the 512 words fit in the reserve. The harvest simulation in the
model description runs this case and wider ones at the duty. None loses an event, and the FIFO peaks 320 words
above the drain line.

The bound depends only on R and on how fast you read, not on the traffic pattern. A packet operation could
also drain the counter that it takes past 16,384, but that would not lower the duty, because traffic that
touches other waiting counters right after each harvest takes the room first. Packet operations therefore
only wrap.

Lost events
~~~~~~~~~~~

With a slower host, a WRAP event that finds 4,048 words or more in the FIFO, or a RECORD event of a reuse list
that finds it full, is lost. Packet operations go on as before. Each loss adds one to a lost count and sets
STATUS bit 10, which stays set until you clear it. A LOST word with the count is queued as soon as the FIFO
holds fewer than 4,048 words, ahead of any later event, and the count then restarts at 0. The LOST words
therefore add up to exactly the number of events lost. A lost WRAP is 32,768 counts of a counter that the word
does not name, so after a LOST word the full counts are short by that much in total, and you cannot tell where.

Table commit
------------

The host changes tables by copy-on-write. It writes new trie words into free SRAM words, writes the shadow
bank (the bank that is not active) of the first levels, rules, profiles and ranges, and then writes 1 to
COMMIT. The commit flips the active bank in one cycle, seen by both classifiers on the same cycle, and sets
busy. Each descriptor carries its epoch, so a frame sees either the old tables or the new ones and never a
mix.

The commit sequencer counts the descriptors of each epoch, up when a classifier accepts one and down when the
meter engine retires its operation. Busy clears when the old epoch's count is zero and the reuse list of the
commit has been executed. Only then may you reuse old trie words, write the shadow bank or start another
commit. Shadow-table writes while busy are ignored and set STATUS bit 11. A commit is limited by the free
trie words, so a full replacement of 256K prefixes is loaded as a sequence of commits, each of them atomic.

Bucket reuse
~~~~~~~~~~~~

With a full table, a replaced prefix must hand its bucket to the new prefix. You list each such bucket in
REUSE before the commit, up to 16 per commit. The list applies to the next commit. When the old epoch's count
reaches zero, the meter engine queues a RECORD event with the bucket's final record for each listed bucket,
writes the record to tokens = burst of its new profile, with counters and age at 0, and then releases the
new epoch's packet operations. Until then, no new-epoch packet operation leaves its port's reorder buffer, so
the other port's old-epoch operations can still pass the merged stream into the meter engine. The
re-initialization is done even when no old-epoch operation is in flight at the commit.

The reuse list never waits for room in the event FIFO, because its RECORD events use the top 48 words. It
runs as soon as the old epoch has drained, however full the rest of the FIFO is, so the frame path is never
held for a harvest. The 48 words are free again once you have read 48 event words after the previous list.
A list that starts before that loses its surplus RECORD events and counts them.

Host port
---------

Quad-SPI commands
~~~~~~~~~~~~~~~~~

The port uses SPI mode 0 with every phase on IO[3:0], most significant nibble first. A transaction starts
with CS_N low, a command byte (2 cycles) and a 16-bit word address (4 cycles).

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - After the address
   * - write
     - 0x38
     - 32-bit words of 8 cycles each, the address increments after every word
   * - read
     - 0xEB
     - 8 dummy cycles, then 32-bit words of 8 cycles each, the address increments after every word

On a read the device drives IO from the first data cycle until CS_N rises. It launches each read nibble on the
rising SCLK edge, and the host samples it on the following rising edge, one full period later. This is needed
because half a period at 50 MHz is less than the path from a bank 8 ball through a global buffer and back.
CS_N high clears only the bit counter and the command state. A read of EVENT_HI pops the FIFO only after its
last bit has been shifted out, so an aborted transaction changes nothing.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide at 16-bit word addresses. Unlisted addresses read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ID
     - R
     - 0x4D535446
   * - 0x0001
     - VERSION
     - R
     - 0x00010000
   * - 0x0002
     - CONTROL
     - W
     - bit 0 arm (leave bypass when both PLLs are locked and the clocks run), bit 1 force bypass
   * - 0x0003
     - STATUS
     - R, W1C
     - bit 0 bypass, bit 1 transmit PLL lock, bit 2 core PLL lock, bits 7:4 RXC alive per port, bit 8 commit
       busy, bit 9 active bank, bit 10 event lost, bit 11 table write while busy, bit 12 watchdog lapsed,
       bit 13 operation refused, bit 14 trie port busy, bit 15 meter port busy, bit 16 reuse list busy or
       full. Bits 10 to 13 are sticky and cleared by writing 1.
   * - 0x0004
     - WDOG_KICK
     - W
     - any write restarts the watchdog
   * - 0x0005
     - WDOG_TIMEOUT
     - RW
     - timeout in ms, 0 disables, reset value 0; the lapse comes 0.74 to 1.0 times the timeout after the
       last restart
   * - 0x0006
     - COMMIT
     - RW
     - write 1 to commit, read bit 0 busy and bit 1 active bank
   * - 0x0007
     - REUSE
     - W
     - bucket[18:0] to re-initialize at the next commit, refused while STATUS bit 16 is set
   * - 0x0008
     - RESET
     - W
     - bit 0 core reset, bit 1 transmit reset, bits 7:4 receive reset of ports 0 to 3, each a 1 us pulse
   * - 0x0009
     - SCRATCH
     - RW
     - no function
   * - 0x0010
     - EVENT_LO
     - R
     - event word bits 31:0, no side effect
   * - 0x0011
     - EVENT_HI
     - R
     - bits 3:0 event word bits 35:32, bit 31 valid, a read with valid set pops the word
   * - 0x0012
     - EVENT_COUNT
     - R
     - words in the event FIFO
   * - 0x0020
     - TRIE_ADDR
     - RW
     - 20-bit trie SRAM address, increments after each TRIE_DATA_HI write
   * - 0x0021
     - TRIE_DATA_LO
     - W
     - data bits 31:0
   * - 0x0022
     - TRIE_DATA_HI
     - W
     - bits 3:0 data bits 35:32, the write performs the SRAM write, refused while STATUS bit 14 is set
   * - 0x0023
     - TRIE_CMD
     - W
     - 1 reads the word at TRIE_ADDR into TRIE_RDATA, refused while STATUS bit 14 is set
   * - 0x0024
     - TRIE_RDATA_LO
     - R
     - data bits 31:0
   * - 0x0025
     - TRIE_RDATA_HI
     - R
     - bits 3:0 data bits 35:32, bit 31 valid (cleared by TRIE_CMD)
   * - 0x0030
     - METER_BUCKET
     - RW
     - bucket[18:0]
   * - 0x0031 to 0x0034
     - METER_W0_LO, W0_HI, W1_LO, W1_HI
     - RW
     - record words for a host write, bits 3:0 of the HI registers hold word bits 35:32
   * - 0x0035
     - METER_CMD
     - W
     - 1 writes the record, 2 reads it into the event FIFO, refused while STATUS bit 15 is set
   * - 0x0040
     - SAMPLE_CONTROL
     - RW
     - bit 0 enable (reset value 1), writing 1 to bit 1 clears the sampler, bit 1 reads 0
   * - 0x0041
     - SAMPLE_COUNT
     - R
     - entries held, 0 to 1,024
   * - 0x0042
     - SAMPLE_LOST
     - R
     - samples not kept, 32 bits and wrapping
   * - 0x0043
     - SAMPLE_TIME
     - R
     - the sampler's time counter, in tx_clk cycles
   * - 0x0044
     - SAMPLE_POP
     - W
     - any write removes the head entry
   * - 0x0045
     - SAMPLE_INFO
     - R
     - head entry, bits 6:0 length, bit 7 cut, bits 9:8 reason, bits 11:10 receive port, bit 31 valid
   * - 0x0046
     - SAMPLE_STAMP
     - R
     - head entry time stamp
   * - 0x0050 + k
     - SAMPLE_DATA
     - R
     - head entry bytes 4k to 4k + 3, byte 4k in bits 31:24
   * - 0x0100 + 16 x port + n
     - port counters
     - R
     - n = 0 received frames, 1 received bytes, 2 FCS errors, 3 transmitted frames, 4 dropped by the meter,
       5 lost decisions, 6 overruns, 7 cut off, each 32 bits and wrapping
   * - 0x1000 + 4 x rule + k
     - RULE
     - W
     - k = 0 {protocol mask, protocol value, flags mask, flags value} from bit 31 down, k = 1 {source port
       mask, source port value}, k = 2 {destination port mask, value}, k = 3 bit 31 enable, bit 1 meter_dst,
       bit 0 meter_src
   * - 0x1100 + 4 x profile + k
     - PROFILE
     - W
     - k = 0 bits 18:0 burst, 27:24 unit_shift, 30 byte_mode, 31 count_only, k = 1 bits 18:0 increment,
       k = 2 and 3 kept for the peak rate
   * - 0x1200 + 64 x trie + range
     - RANGE
     - W
     - bits 5:0 profile
   * - 0x8000 + 0x1000 x trie + index
     - L1
     - W
     - bits 20:0 first-level entry

RULE, PROFILE, RANGE and L1 writes go to the shadow bank.

Operation ports
~~~~~~~~~~~~~~~

The quad-SPI target has no way to hold the host off, and it keeps a single request for the core. The
register file therefore completes every access within 8 core cycles (89 ns), less than the 6 SCLK periods
(120 ns at 50 MHz) between two requests, and it never waits for a unit. The trie SRAM port, the meter engine
and the reuse list each hold one operation from the register file. An operation write (TRIE_DATA_HI,
TRIE_CMD, METER_CMD or REUSE) that finds its port still holding the previous one is refused. It has no
effect and sets STATUS bit 13, and STATUS bits 14 to 16 show which port is busy. A busy bit is set only by
an operation write, so a poll that reads it as 0 guarantees that the next write of that kind is accepted.

The trie arbiter grants the host within 4 core cycles, and two trie operation writes are at least 13 core
cycles apart at 50 MHz, so trie operations are never refused. A meter operation waits behind refills,
and a host read also waits while the event FIFO holds 2,048 words or more, so you must poll bit 15 before
each METER_CMD write. You must poll bit 16 before each REUSE write, because the list refuses a 17th bucket.
The interface specification gives the sequences.

Clocks and resets
-----------------

The clocks are rx_clk[0..3] (125 MHz from each PHY), tx_clk (125 MHz from the transmit PLL, with a 90 degree
copy for TXC), core_clk (90 MHz from the core PLL, with a second, phase-shifted output that drives the SRAM
clock pins), qspi_sclk (up to 50 MHz from the host) and osc_clk (the on-chip oscillator, for the supervisor).
The SRAM clock phase is chosen in the SRAM budget of the I/O timing budgets. The clock and reset plan lists
every crossing.

Every domain has its own reset, asserted asynchronously and released synchronously. No port accepts a
transfer while the logic behind it is in reset. The table gives what a reset of each domain alone does.

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Cause
     - Effect
     - First access after release
   * - rx_clk of one port
     - RXC stopped, or RESET bits 7:4
     - The port's MAC, parser and the write sides of its descriptor FIFO and hold buffer (or return FIFO) are
       reset, and both FIFOs are flushed from both sides. The frame in progress is lost, and if it is being
       sent it ends with TX_ER (see `Abandoned frames`_). The frame number keeps counting. Decisions already
       in flight for frames of the flushed buffer are discarded as older than the head frame. The other three
       ports are not disturbed.
     - The MAC waits for RX_CTL low before it accepts a preamble, so a frame that started during the reset
       is ignored, and the next whole frame gets the next frame number.
   * - tx_clk
     - transmit PLL unlocked, tx_clk stopped, or RESET bit 1
     - Both forwarders, both transmitters and the sampler are reset, and the sampler is emptied. Hold
       buffers, return FIFOs and decision FIFOs are flushed. A frame being sent ends early with TX_CTL low.
       While the domain is in reset the meter engine drops decisions for both pairs, and the receive side
       counts overruns.
     - The forwarder starts with the next frame that begins in the hold buffer. Decisions older than it are
       discarded, and frames whose decisions were dropped are dropped and counted as lost decisions.
   * - core_clk
     - core PLL unlocked, core_clk stopped, or RESET bit 0
     - Classifiers, walkers, reorder buffers, meter engine, refill walker, register file and commit sequencer
       are reset. Operations in flight are lost, and a record whose word 0 the meter SRAM controller has
       accepted is completed with its word 1 (see `Record pairs`_). When the reset ends, each SRAM
       controller writes its last 5 accepted writes again, in order, so every SRAM word holds the data of the last write to it that the
       controller accepted, also after a stop of the SRAM clock (below). Table contents in EBR and both SRAMs
       are kept. Bank 0 becomes active, busy clears, the reuse list, the event FIFO and the sampler are
       emptied, and the refill walker restarts at bucket 0. Force bypass and WDOG_TIMEOUT keep their values,
       and the other registers return to their reset values.
     - The rest of the core domain leaves reset 16 core cycles after the SRAM controllers. The first
       descriptor after that is classified with bank 0. Frames whose decisions were lost are dropped and
       counted. You must reload and commit the tables if bank 1 was active.
   * - qspi_sclk
     - CS_N high, for the bit counter and command state only
     - CS_N high ends the transaction. The address and data holding registers and the handshake toggles have
       no reset and start from their configuration values, so a register access already handed to the core
       domain completes, and no reset release can meet an SCLK edge.
     - The first SCLK edge after CS_N falls shifts the first command bit, from the end of configuration on.
   * - osc_clk (supervisor)
     - power-on only
     - The supervisor holds every other domain in reset and the relay released (bypass).
     - The box stays in bypass until you arm it.

The SRAM clock pins run 270 degrees after core_clk from the same PLL. If the core PLL stops its outputs
between a core_clk edge and the SRAM clock edge that follows it, that SRAM edge is lost and the SRAM falls one
edge behind the controller's pipeline. Only writes accepted in the 3 cycles before the last core_clk edge are
hit. The write whose address was on the pins at the lost edge is not taken at all, and the two before it take
the data that the controller drives one cycle later, which is the next write's data or an undriven bus. The
SRAM only ever samples addresses that the controller drove, so no other word is touched.

Each SRAM controller therefore keeps its last 5 accepted writes (address and data, oldest first) in registers
without a reset, and after every core reset it issues them again in their original order, in the first 5
cycles after its own reset ends. The fifth entry is needed because word 1 of a record can be issued after the
restart (see `Record pairs`_), and with 4 entries it pushed a damaged write out of the history. The other core units are held in reset for 16 more cycles, so the replay never
meets a request, and the free cycle before the first read follows from the gap. The history has no valid
entries after configuration. Writing the same data again changes nothing, because no other agent writes the
SRAMs, so a core reset with the clock running (RESET bit 0) leaves the SRAM contents as they were. A stop during
the replay asserts the core reset again, and the next release replays the same 5 writes from the start.

Record pairs
~~~~~~~~~~~~

A meter record is written as two words, word 0 at the even address and word 1 at the odd address in the next
cycle. The meter engine's reset is asynchronous, so a core reset between the two writes would clear word 1
before the controller takes it and leave the record with a new word 0 and an old word 1. The meter engine
therefore hands word 1's data to the controller together with word 0 (``req_pair`` and
``req_second_wdata``), and the controller writes word 1 from its own copy in the next cycle, whether or not the
reset has asserted. A record is thus written whole or not at all. The engine still issues word 1 itself in that
cycle, and the controller ignores it, so the bus pacing and the engine's direction logic see the same requests
as before. To keep that slot, word 1 always follows word 0 directly, and a refill selected with word 0 reads
after word 1. The trie controller ties ``req_pair`` low.

The pair's word 1 goes through the request register like any other write, so the history holds exactly the
writes that reach the pins. A pair never meets the replay, because the replay starts at the first edge with the
reset released, and word 1 takes the edge right after word 0, which was accepted with the reset released. The
controller's simulation checks stop the run if either happens, if a pair starts at an odd address, or if the
engine's own word 1 differs from the stored one.

The replay assumes that every SRAM clock edge that does arrive is a whole edge. A PLL that produces runt pulses
as it loses lock can violate the SRAM's setup and hold at any address, and that case is not covered.

Fail-open
---------

The supervisor runs on the on-chip oscillator. It releases both relay drives and tells the forwarders to pass
traffic unmetered within 1 ms of either PLL losing lock, core_clk or tx_clk stopping, or the watchdog lapsing.
The relay is energized to put the box inline, so an unconfigured FPGA leaves traffic bypassed. In bypass the
forwarders discard every decision and pass every frame unchanged. The box stays bypassed until you write
CONTROL bit 0 (arm). Arming takes effect only while both PLLs are locked and the clocks run, and force bypass
(CONTROL bit 1) overrides it. The relay's own switching time belongs to the board.

Budgets
-------

Rates
~~~~~

A minimum frame takes 84 bytes on the wire including preamble and gap, so a gigabit port delivers 1.488
Mframes/s. The two inspected ports deliver 2.976 Mframes/s, one frame every 30.2 core cycles, and 5.95 M
lookups a second.

SRAM accesses
~~~~~~~~~~~~~

Each SRAM gives about 63 M accesses a second (90 MHz at 70% efficiency). The data bus needs one free cycle at
each change between reading and writing (I/O timing budgets, SRAMs), and the budget below counts the free
cycles against the same 63 M.

The meter engine sends the reads of an operation back to back, and writes each record back as two adjacent
words. In the worst mix the reads of every operation are preceded and followed by writes, which costs two
free cycles per operation. The trie SRAM is read-only except for host writes, and a host write costs at most
two free cycles. The quad-SPI port carries at most one trie write per two register words (16 SCLK cycles at
50 MHz), 3.1 M a second.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Derivation
     - Per second
   * - meter, packet accesses
     - 2.976 M frames x 2 records x 2 words x (read + write)
     - 23.8 M
   * - meter, refill walker accesses
     - 524,288 buckets x 2 words x (read + write) / 100 ms
     - 21.0 M
   * - meter, free cycles
     - (2.976 M frames + 5.24 M refills) x 2
     - 16.4 M
   * - meter, total
     - 44.8 M accesses and 16.4 M free cycles
     - 61.2 M of 63 M
   * - trie, typical
     - 5.95 M lookups x 3 reads
     - 17.9 M of 63 M
   * - trie, worst
     - 5.95 M lookups x 6 reads, 3.1 M host writes and 6.2 M free cycles
     - 45.0 M of 63 M

The requirements count 10.5 M accesses for a walker that touches one word per bucket. This walker reads and
writes both words of every record, because the age and the drop counter live in word 1, so it takes 21.0 M.
If the reads of the two buckets of an operation were split by writes, as a strict writes-first order allows,
the meter SRAM would need 22.4 M free cycles and 67.2 M in all, over the 63 M. That is why the engine keeps
the reads of an operation together.

Host operations on the meter SRAM are left out. A host write of a record takes six register words, so the
quad-SPI port carries at most about 0.9 M of them a second, and with two writes and two free cycles each they
could take another 3.7 M. At that host rate during a two-port flood of minimum frames the meter SRAM would
need 64.9 M, over the 63 M.

Counter drains use the refill walker's own write, so they add no access. The peak-rate change uses the
reserved field of the same two words, so it needs neither new words nor new accesses.

Latency
~~~~~~~

The requirement is 4 us from the first bit in to the first bit out on the inspected path, for any frame up to
1,518 bytes.

.. list-table::
   :header-rows: 1

   * - Step
     - Derivation
     - Time
   * - header arrival
     - preamble 8 + MAC 14 + two tags 8 + IPv4 with options 60 + TCP to the flags 14 = 104 bytes at 8 ns
     - 832 ns
   * - descriptor crossing and classifier
     - about 10 cycles
     - 100 ns
   * - walk
     - first level, then 6 reads of about 8 cycles each at worst
     - 550 ns
   * - reorder, merge and meter
     - 4 reads after up to 1 free cycle, 6 cycles of read latency, compute, about 16 cycles
     - 180 ns
   * - decision crossing and transmit start
     - about 6 transmit cycles
     - 50 ns
   * - total before queueing
     -
     - about 1.7 us

That leaves about 2.3 us, some 200 core cycles, for queueing behind other walks and meter operations.

Block RAM and pins
~~~~~~~~~~~~~~~~~~

Each first level holds 4,096 entries of 21 bits per bank, which takes 6 EBRs in the 4K x 4 shape, 12 per
walker for both banks. The sampler holds 1,024 x 64 bytes with a ninth bit per byte, 589,824 bits or 32 EBRs.
The event FIFO holds 4,096 words of 36 bits in 8 EBRs. With the other units the total is 114 of 208 EBRs.

The PHY side uses 53 balls (four RGMII ports of 12, MDC, MDIO, PHY reset, PHY interrupt and the oscillator),
each SRAM 65, and the host side 13, for 196 of the 205 user I/O. The pin and bank plan gives each ball.

Ordering
--------

Two Murphi models check the ordering rules before the RTL: ``murphi/meter_pipeline.m`` and
``murphi/commit.m``. ``make model`` runs both with rumur, the pipeline model under three issue rules. Each
must finish within five minutes. Idle queue slots are undefined inside the models, because rumur has no option
that does it.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - meter_pipeline
     - 1,332,128
     - 102 s
     - no error, drain proved
   * - meter_pipeline with the second read ahead of writes
     - 579,808
     - 40 s
     - no error, drain proved
   * - meter_pipeline with the engine's issue rule
     - 417,072
     - 55 s
     - no error, drain proved
   * - commit
     - 6,724,206
     - 258 s
     - no error, drain and commit completion proved

Meter pipeline model
~~~~~~~~~~~~~~~~~~~~

The model follows the engine cycle by cycle at the full read latency of 6 cycles. It has two buckets, up to
three operations in flight, packet operations on one or two buckets, refills and host writes. A host write
reads nothing, because it replaces the whole record. The issue stage sends one request per cycle, a queued
write ahead of any read, and the reads of an operation in order. A request in the other direction from the
previous cycle's request waits one free cycle, in which nothing is sent. Read data returns in request order,
and the oldest operation is computed once all its words are back. Compute uses
the in-flight table with a one-cycle loop, and its writes go to the write queue. A record is reduced to a
version counter in each word, advanced by every operation, and compute must see both words at the version left
by the previous operation on that bucket in issue order. The model checks this on every compute, checks that
an idle pipeline leaves the SRAM equal to sequential execution, and proves that the pipeline can always
drain.

The model lets any operation enter on any cycle. That covers every order that the refill, host and packet
arbiter can produce, so the model leaves out the arbiter's priority and the refill pacing. It also leaves out
the event FIFO, the drain and the profile lookup. The FIFO and the drain are safe to leave out, because a drain
changes only the value that a refill writes, and the one operation that waits for room, a host record read,
waits before it is issued, which the free entry of the model covers.

What the model needed:

* A queued write takes the next SRAM slot, so a write burst can fall between the two reads of one bucket.
  Compared against the second read, the operation then takes a torn record with a new word 1 and an old
  word 0. Either the in-flight comparison must use the first read of a bucket (word 0), or the second read of
  a bucket must go ahead of queued writes. The meter engine does the latter, and the model checks both.
* Compute takes the newest entry for the bucket. It uses that entry if the entry's write is still queued, or
  if its own word-0 read went out before the entry's second write. Otherwise it uses the SRAM data.
* An entry may leave the table only once its second write has gone out and no operation still waiting for
  compute read the bucket before that write.
* An operation counts as in flight from issue until its last write has gone out. Counted only until compute,
  host writes (which need no read) outrun the one request per cycle, and the write queue grows without bound.
* At three operations in flight, the in-flight table needs 5 entries and the write queue 6 words. At two
  operations in flight the table needs 4.
* Every change between reading and writing costs a free cycle. The engine therefore lets reads go on ahead of
  queued writes while the bus is reading, which keeps the reads of an operation together, and it sends the
  reads of a refill ahead of queued writes, so that writes arriving during its wait do not push it off its
  pacing. Writes then stay queued longer, and at three operations in flight the in-flight table needs 6
  entries and the write queue 8 words. The engine's table keeps 8 records per lane, and its write-back queue
  takes no operation whose pairs it could not hold.

Commit model
~~~~~~~~~~~~

The model exchanges messages between the host, the register file, two ports with their walks, the merged
stream into the meter engine and the meter engine. An unexpected message in a state is an error. Each table
is reduced to the version that it holds, and every table word that a frame reads must carry the version of
its epoch. The host writes a trie word into a free word, then the shadow first level, rules and profiles,
optionally lists the bucket for reuse, commits and polls busy, and frees the previous trie word once busy is
clear. It may also write a shadow table once during a commit. The model checks that no frame reads a table of
another version, that no trie word is rewritten while a walk can reach it, that no operation counts into a
reused bucket under the wrong prefix, and that the epoch counts match the frames in flight. It proves that
the frame path always drains and that every commit completes.

Port 0 can have two descriptors in flight, of either epoch, and port 2 one. With two on each port the model
did not finish in five minutes, so walks of both epochs inside port 2 are covered only through port 0.

What the model needed:

* The hold for a reuse list must be applied per port, before the two ports are merged. If the meter engine
  holds the merged stream instead, a new-epoch frame of one port blocks the single output slot, and an
  old-epoch frame of the other port, still walking, can never retire. The frame path deadlocks.
* Busy must stay set until the reuse list has run. Otherwise the next commit can replace a list that never
  ran, and a frame of the new prefix counts into the old prefix's record.
* The old epoch's count must drop at the meter engine's retire, not when it takes the operation. Otherwise the
  reuse re-initializes a bucket under an operation that is still in the engine.
* A shadow-table write during a commit must be ignored, because frames of the old epoch still read that bank.

Each of these was seen to fail when the rule was changed. ``make -C murphi mutants`` plants eleven such
faults and passes only if the verifier refuses every one.

Test plan
---------

The top-level cases are described in the verification plan. The cases below come from the counterexamples of
the Murphi models. Each must pass in the meter engine's unit testbench or the top-level testbench. The meter
engine's unit testbench runs commit_reuse_two_ports, commit_reuse_in_engine and commit_reuse_idle, with the
two ports' queues in front of the merge held as the lookup path holds them. The host unit testbench checks
the rule of commit_back_to_back_reuse, that busy stays set until the reuse list has run. The top-level
testbench runs meter_torn_record, which also issues reads ahead of older writes and host writes between packet
operations on the same bucket, and commit_reuse_two_ports. commit_write_while_busy has not been written yet.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Pass condition
   * - meter_torn_record
     - refill, refill and a packet on one bucket back to back, so the packet's two reads straddle the
       refills' writes
     - the packet sees the record of the second refill in both words
   * - meter_read_before_write
     - a packet whose read goes out before an older operation's write on the same bucket, with that write
       issued before the packet is computed
     - the packet uses the older operation's result, which must still be in the in-flight table
   * - meter_host_write_burst
     - back-to-back host writes between packet operations on one bucket
     - no write is lost, and every later packet sees the newest host record
   * - commit_reuse_two_ports
     - a commit with a reuse list while port 0 has an old-epoch frame on the listed bucket in a six-read
       walk, and port 2 sends a new-epoch frame that misses, then one that hits the listed bucket
     - every frame is decided, the old-epoch frame is counted in the RECORD event, and the new-epoch frame
       counts into the re-initialized record
   * - commit_reuse_in_engine
     - a commit with a reuse list while an old-epoch operation on the listed bucket is inside the meter
       engine
     - the RECORD event includes that operation, and the bucket is re-initialized after it
   * - commit_reuse_idle
     - a commit with a reuse list and no traffic, then one new-epoch frame on the listed bucket
     - the frame sees the re-initialized record
   * - commit_back_to_back_reuse
     - a second commit started as soon as busy clears after a commit with a reuse list
     - the first reuse list has run before busy clears
   * - commit_write_while_busy
     - a profile write during a commit with old-epoch frames in flight
     - the write is ignored, STATUS bit 11 is set, and old-epoch frames are charged by the old profile
