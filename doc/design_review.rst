Design review
=============

The plan was reviewed twice by reviewers who had no part in it and worked only from the requirements and the
plan. Every fault below was shown with a failing case and fixed in the plan before the RTL was written. The
last rows were found by the ordering models and changed the plan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - A trie that stores every pushed leaf in a fixed 16-slot block needs about 642K words for 256K random
       /32 prefixes, 631K for random /24s and 875K for a nested /24-heavy list, against a 512K-word region.
     - high
     - Nodes carry a presence bitmap, so an absent child costs no word. The walker carries the best match,
       and a flag marks a covering leaf at word base x 2, read only when the walk ends below it. Children
       always start at base x 2 + 1, so a block without a covering leaf starts on an odd word and blocks pack
       without padding. At most six reads.
     - capacity_nested24, capacity_random24 and capacity_random32 pass at 452,876, 374,610 and 379,862 of
       458,752 words. With children at base x 2 + cover, nested24 needed 485,456 words.
   * - DR-2
     - A synchronous release of the quad-SPI reset on CS_N swallows the first two SCLK edges, which is the
       whole command byte. CS_N rising soon after the last edge clears the write data and the handshake
       toggle before the core samples them, so writes are lost, zeroed or doubled and a commit can be undone.
     - high
     - CS_N clears only the bit counter and the command state, asynchronously while SCLK is low. Holding
       registers and toggles have no reset and start from their configuration values. A read pops the event FIFO after its last bit.
     - tests/cases/reset_qspi, and the host unit testbench (aborts in each phase, back-to-back transactions)
   * - DR-3
     - Decisions are matched to frames by order. A core reset with descriptors in flight leaves frames
       without a decision, and every later frame takes the decision of another. A transmit reset, a short
       RXC stop and a re-arm do the same.
     - high
     - The descriptor, the decision and the frame-start word carry the port's frame number. Stale decisions
       are discarded, and a frame without a decision is dropped and counted.
     - tests/cases/reset_core, reset_tx, reset_rx, rxc_stop
   * - DR-4
     - A core reset during a pipelined SRAM write, which is pending in about 38% of cycles under a flood,
       stores zeros or a floating bus. A counter is lost or a bucket is emptied for up to 100 ms.
     - high
     - The SRAM controllers take the reset through a synchronizer and finish every accepted write with its
       own data. Their I/O data and output-enable registers have no reset.
     - tests/cases/reset_core (every record compared with the model after the reset)
   * - DR-5
     - A 16-bit token field refilled every 100 ms holds at most 655 kframes/s or 335 Mb/s in 64-byte units,
       and coarser units misprice a 64-byte frame by two times or more.
     - high
     - 19-bit committed and peak token fields and 15-bit counters with wrap events. The walker reads and
       writes both words, 21.0 M accesses a second, 44.8 M of 63 M in all.
     - tests/cases/flood_64, flood_1518
   * - DR-6
     - All 13 balls of bank 8 have configuration functions, and quad master-SPI configuration leaves only 8
       of them while the host side needs 12 and the flash select.
     - high
     - x1 configuration. LED clock and data on W2 and V2, the flash select R2 driven high, the other ten
       signals on the remaining balls.
     - flow/check_pins.py, and the pin and bank plan
   * - DR-7
     - A walker that refills every 17 cycles finishes a pass in 8,912,896 cycles (99.03 ms), so every rate is
       0.98% high, which a replay check cannot see.
     - medium
     - A modulo-9,000,000 accumulator stepped by 524,288 issues refills 17 or 18 cycles apart, exactly
       9,000,000 cycles per pass.
     - the refill spacing and pass checks of the model in every top-level case
   * - DR-8
     - Byte-mode charging needs the length before the frame ends, and a frame can carry more bytes than its
       header declares (1,518 bytes with total length 46 passes 24 times its charge).
     - medium
     - The charge length comes from the L2 header, tags, IPv4 total length and FCS, padded to 64. A longer
       frame is cut off with an inverted FCS and counted.
     - tests/cases/length_mismatch
   * - DR-9
     - Launching quad-SPI read data on the falling edge leaves 10 ns (9 ns at 45/55 duty), while the path from
       a bank 8 ball through a global buffer and back is about 9.7 ns before the host's setup.
     - medium
     - Read data is launched on the rising SCLK edge and sampled one full period later.
     - the quad-SPI budget in the I/O timing budgets
   * - DR-10
     - A commit completed when the walks were done, while old-epoch meter operations could still be in the
       engine. It could not be made to fail within the host's turnaround time.
     - low
     - Closed anyway. A commit completes only when no old-epoch descriptor remains in the walkers, the
       reorder buffers or the meter engine.
     - murphi/commit.m, and tests/cases/commit_mid_traffic
   * - S1
     - A VLAN-tagged minimum frame padded to 46 bytes of payload is longer than L2 + total length + FCS, so
       it was cut off and sent with a bad FCS.
     - high
     - The cut-off limit uses the larger of the total length and 46. The charge length is unchanged.
     - tests/cases/vlan_padded
   * - S2
     - A flood spread over every prefix brings all 1,048,576 counters to the wrap together, and wrap events
       arrive at up to 11.9 M a second, far above the host's harvest rate, so counts are lost.
     - high
     - The refill walker drains a counter at 16,384 or more and queues a DRAIN event while the FIFO keeps a
       reserve of 2,048 words for true wraps. The host reads at least 500,000 words a second while EVENT_COUNT
       is 1,024 or more (specification, section Harvest duty).
     - tests/cases/spread_flood_drain
   * - S3
     - SRAM address and data change on the same edge that clocks the SRAM, so hold time depends only on
       board skew.
     - high
     - The SRAM clock pins are driven from a second, phase-shifted output of the core PLL, and the shift is
       chosen in the SRAM budget.
     - the SRAM budget in the I/O timing budgets
   * - S4
     - With a full table, a replaced prefix must hand its bucket to the new one, and the new prefix starts
       with the old prefix's tokens and counts.
     - medium
     - The host lists the bucket in REUSE. At the epoch boundary the meter engine reports the old record and
       re-initializes the bucket before any new-epoch operation.
     - tests/cases/bucket_reuse, and murphi/commit.m
   * - S5
     - A short receive reset restarted the frame number at 0, so a stale decision matched a new frame and
       the gap logic dropped many frames.
     - high
     - The frame number is reset only at power-on.
     - tests/cases/reset_rx, rxc_stop
   * - M1
     - In the meter pipeline a write burst can fall between the two reads of one bucket. Compared against the
       second read, forwarding returns a record with a new word 1 and an old word 0.
     - high
     - Forwarding compares against the first read of the bucket, and an in-flight entry is kept until every
       operation that read before its write has been computed.
     - murphi/meter_pipeline.m, and tests/cases/meter_torn_record: both ports flood one bucket, two packets
       and the refill of that bucket are computed within 6 cycles, 241 reads go out ahead of an older write,
       and the ``meter_reads`` check sees no write between the two reads of a record
   * - M2
     - A reuse hold on the merged stream lets a new-epoch frame of one port block the single output slot,
       while an old-epoch frame of the other port is still walking. Nothing retires again.
     - high
     - New-epoch operations wait in their own port's reorder buffer while a reuse list is pending, and busy
       stays set until the list has run.
     - murphi/commit.m, and tests/cases/commit_reuse_two_ports: two reuse commits at line rate, port 0 on
       prefixes whose walks take six reads, port 2 alternating misses and hits

Review of later changes
-----------------------

Changes made after the plan was fixed were reviewed in the same way, from the requirements, the plan and
the specification's description of each change. The first review covered the trie layout, the decision
time-out, the reuse list and the drain reserve (C1 to C6), and the second the operation ports of the host,
the harvest duty, the dropped-header sampler, the SRAM bus turn, the frame abort and the commit split (C7 and
later). Rows marked none give what was checked where no fault was found. The figures in C1 come from the
model library, and those in C6 from an event simulation of the refill walker, the event FIFO and the host
harvest.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - Copy-on-write changes break the free words of the packed trie into short runs, while the split of a
       change into commits counts words only. With the nested24 list cut to 262,000 prefixes in both tries
       (452,162 words), five changes that each move 140 source prefixes to new /24s with spare buckets are
       placed. The sixth needs 39,327 new words with 72,194 free. The compiler takes it as one commit,
       because more than 4,096 words are left over, and staging it then fails with "trie region full".
       After two changes of about 50,000 words on the full nested24 list, most free runs are 1 to 17 words
       long and start on either parity, and 1,446 of them are single words that only a root word can use.
     - medium
     - Fixed. The compiler plans every commit on a copy of both tries with the previous commit's words freed,
       and halves a commit until it places. Blocks take the shortest free run that holds them, and when a
       trie's largest free run falls below 16,384 words a relocation commit rebuilds the entries of one
       16,384-word window elsewhere, as an ordinary commit.
     - ``make -C model test``: the 140-prefix change applied ten times to nested24 at 262,000 prefixes, every
       commit staged, each lands in one commit (the old compiler failed at the sixth). ``make -C model churn``
       (make full): 1,000 change sets land on each 256K list
   * - C2
     - No fault found in the walk. With children at base x 2 + 1 a walk still reads at most six words, five
       nodes and a leaf, or four nodes, a leaf whose tail fails and the covering leaf. The word at base x 2
       of a node without a covering leaf is never read, so a host write to it while it belongs to another
       block is invisible to walks of either epoch. Sixty commits of 16 replaced prefixes each (the reuse
       limit) were placed on the full nested24 list after the allocator had wrapped past word 524,287.
     - none
     - none needed
     - make -C model test and capacity
   * - C3
     - The decision time-out is given in neither the specification nor the interface specification. The
       interface specification says that a frame whose decision was lost is counted when the forwarder
       next compares frame numbers, so a testbench written from it expects a frame with no decision and no
       later traffic to stay in the hold buffer. The forwarder drops it 6.1 to 6.3 us after its first byte
       and counts a lost decision.
     - low
     - State the time-out (49 ticks of 128 ns after the first byte is written) and the one-step skip in
       the frame number rules of the specification and in the outcome table of the interface
       specification.
     - Phase 10 of the frame unit testbench, and tests/cases/decision_timeout: after a core reset with no
       later traffic the last frame is dropped 6,203 ns after its first byte (allowed 6,100 to 6,400 ns)
   * - C4
     - No fault found in the time-out itself. A decision that uses the whole 4 us bound still arrives at
       least 2.1 us before the earliest time-out (48 whole ticks, 6.14 us). A meter drop of a 64-byte frame
       holds the forwarder for 14 + 65 cycles (632 ns), less than the 672 ns between minimum frames, so a
       run of drops builds no backlog on either port. A head frame waits at most until its own time-out,
       so none is older than about 6.4 us, and the hold buffer of 2,048 bytes drains in 16.4 us. Both are
       well inside the 32.8 us stamp wrap. After a 1 us core reset about five lost frames are skipped at
       112 ns each, which adds about 0.6 us to the first new frame. The time-out does fire when the core
       holds decisions much longer, which is C5.
     - none
     - none needed
     - tests/cases/latency and reset_core (latency check)
   * - C5
     - The new epoch waits for the reuse list, and the reuse list waits for room in the event FIFO, so the
       frame path stops until the host harvests. During a drain backlog the FIFO stays at the 256-word
       reserve. After 163 wraps (the specification's own bound for 250 ms) and 16 host record reads since
       the last harvest, 45 words are free, and a commit with 16 reused buckets finds room for 15 records.
       New-epoch packet operations of both ports are then held until the host next empties the FIFO, up to
       250 ms later. Every inspected frame in that time times out and is dropped as a lost decision, about
       744,000 minimum frames. A host that polls for busy to clear before it harvests, as the compiled host
       script does, never sees it clear. The wrap burst of C6 fills the FIFO and stops the frame path the
       same way.
     - high
     - Fixed. The top 48 words of the event FIFO (16 records of 3 words) are kept for the reuse list, so the
       list never waits for room. Drains stop at the drain line of 2,000 words. Wraps and LOST words are not written into
       the top 48 words, and a wrap that finds no other room is lost and counted. A host record read waits
       for room outside them, and packet and refill operations pass it meanwhile. The reserve arithmetic
       now counts host record reads.
     - ``stream_reserve`` of the meter unit testbench (``tb/unit/meter/run.sh``), which fills the FIFO with
       host reads until they wait and then runs a 16-bucket reuse list, which must finish within 200
       cycles, and tests/cases/drain_reserve (make full): drains hold the FIFO at the drain line at line rate,
       a 16-bucket reuse list runs and busy clears within 2.4 us, no frame loses its decision
   * - C6
     - A counter whose drain is refused stays above 16,384 and wraps after fewer than 16,384 more counts, so
       true wraps arrive in bursts that the reserve cannot hold. Start from the specification's spread
       flood, with every counter just past 16,384 and 1,048,576 drains waiting. The flood then narrows to
       128 source and 128 destination prefixes at 4 counts a frame and 2.976 Mframes/s. Drains reach only
       about 7,680 buckets a second, so almost all 512 counters wrap together 0.69 s later. With a harvest
       every 250 ms the simulation gives 510 wraps and 254 lost, 756 lost with 256 + 256 prefixes and none
       with 64 + 64. The bound of 72 + 363 t also takes 32,768 counts per wrap, while a drained counter wraps
       after 16,385, which gives 72 + 726 t.
     - high
     - Fixed with a harvest duty and a larger wrap reserve, not by holding packet issue, which would make
       frames wait. Drains stop at 2,000 words, so 2,048 words lie between the drain line and the 48 words of
       the reuse list. While EVENT_COUNT is 1,024 or more the host reads at least 5,000 words in every 10 ms,
       under a third of the quad-SPI port's 1.6 M words a second. Every waiting counter is then drained within
       2.2 s, so at most 11.9 M x 2.3 s / 16,385 = 1,674 wraps fall together, and with 48 words of host
       record reads that is 1,722 of 2,048 (1,738 with the 64 words that record reads can take, row C16). With a slower host each lost WRAP is counted exactly in LOST
       words, and packet operations never wait.
     - ``stream_wrap_bursts`` of the meter unit testbench: the case on the left with no harvest loses no
       event (248 lost with the old reserve), the largest burst the duty allows (1,676 wraps and 16 record
       reads) loses none, and 4,096 wraps with no harvest lose exactly what the LOST words count.
       tests/cases/event_overflow (make full) reaches the full FIFO and LOST words at the top level, and
       ``make -C model harvest`` runs the worst case at the duty with none lost
   * - C7
     - A harvest read of EVENT_LO and EVENT_HI that starts on an empty FIFO returns a torn word when an event
       is pushed between the two reads. EVENT_LO reads 0, EVENT_HI then shows bit 31 set with the new word's
       type, and the word is popped. A WRAP is applied to bucket 0, or a LOST count is read as 0, with no flag.
       An event pushed 180 to 340 ns after CS_N falls is torn, 17 of 62 push times spaced 10 ns.
     - high
     - Fixed. An EVENT_HI read that directly follows an EVENT_LO read answers with the valid bit and type
       that EVENT_LO saw, so the pushed word stays for the next read.
     - The push-race step of the host unit testbench (17 of 62 torn on the old register file, none now)
   * - C8
     - The wrap reserve allows for 16 host record reads, but a record read was written up to 4,048 words. With
       600 record reads issued before the frames of C6, 256 of 512 wraps are lost. A record written by the
       host with both counters at 32,767 wraps after one count, which the bound does not allow for (344 of
       2,400 wraps lost with 600 + 600 such buckets).
     - medium
     - Fixed. A host record read passes while the FIFO and its staging hold fewer than 2,048 words, and the
       specification requires a record written by the host to leave both counters below 16,384.
     - The C6 case with 600 record reads in the meter unit testbench (events lost with the old limit, none
       now). The host-written case rests on the written rule, because the hardware does not check it.
   * - C9
     - No fault found in the operation ports. The trie arbiter is round-robin over three requesters, so the
       host waits at most two grants. Two operation writes are at least 13 core cycles apart after the
       request synchronizer, while a trie operation leaves the register file in 4 cycles at worst. STATUS bits
       15 and 16 are set only by the host's own writes, so a host that polls before METER_CMD and REUSE is
       never refused.
     - none
     - none needed
     - Host unit testbench (held-port and random busy-port steps)
   * - C10
     - No fault found in the harvest bound itself. T = (1,048,576 + 49,927) / 498,546 = 2.203 s, and 11.904 M
       x 2.303 s / 16,385 = 1,673 wraps. A host may go 6.9 ms without reading and still keep the duty, which
       adds 5 wraps, so 1,726 of 2,048 words. A receiver that accepts 8-byte gaps raises the burst to 1,803
       words. One event word is 30 SCLK cycles plus one with CS_N high, 1.61 M words a second.
     - none
     - none needed
     - make -C model harvest, and the bound step of the meter unit testbench
   * - C11
     - The fix of C7 holds only inside one transaction. A read of EVENT_LO alone makes the quad-SPI target
       prefetch EVENT_HI, and an EVENT_HI read in a second transaction then shows the live head word again.
     - low
     - Fixed in the interface specification, which requires EVENT_LO and EVENT_HI in one read transaction and
       says why.
     - The register table of the interface specification
   * - C12
     - The event FIFO limits in the documents were not the ones that the engine computes. Drains stop at
       1,992 words with nothing in flight, and the record-read limit also reserved 28 words for operations in
       flight, so only about nine record reads fitted above a FIFO held at the drain line, not 16.
     - low
     - Fixed. The record-read limit counts the FIFO and its staging only, reads already past the check add at
       most 21 words, and both limits are given as the engine computes them.
     - The reserve and bound steps of the meter unit testbench (host reads stop at 2,064 words, 16 record
       reads pass above the drain line)
   * - C13
     - The documents said that the trie arbiter grants a waiting host request within 3 core cycles. With the
       free cycle at a change of direction it takes up to 4, which the arbiter check shows with both walkers
       requesting every cycle. Trie operation writes are still 13 cycles apart, so none is refused.
     - low
     - Fixed in both documents (4 core cycles).
     - The held-port step of the host unit testbench
   * - C14
     - No fault found in the SRAM access budget with turns. The meter engine changes direction only through a
       free cycle and keeps the reads of an operation together, so (2.976 M + 5.243 M) x 2 = 16.4 M free
       cycles and 44.8 M accesses give 61.2 M of 63 M. On the trie SRAM only host writes turn the bus, 45.7 M
       of 63 M at worst. The overlap and gap figures of the I/O timing budgets follow from their assumed
       figures.
     - none
     - none needed
     - ``sram_pins`` in every top-level case, and the direction check of the SRAM controller
   * - C15
     - No fault found in the frame abort after a receive reset. At the 200 ppm clock limit a 1,518-byte frame
       loses 0.3 of its 8 entries of lead, so a running receive side never causes an error byte. Error bytes
       are counted over the whole frame, so no frame carries five. The TX_EN bound adds up to 13.25 byte times,
       and 14.25 when the frame is already in its FCS.
     - none
     - none needed
     - rxc_stop and reset_rx (``tx_abort`` and ``rx_reset_end``), and phase 11 of the frame unit testbench
   * - C16
     - The harvest duty said that host record reads take at most 48 words of the reserve. Reads already past
       the check add up to 21 more, and the reserve step fills the FIFO with record reads to 2,064 words, so
       they take up to 64 words. The reserve still holds the bound, 1,674 + 64 = 1,738 of 2,048 words.
     - low
     - Fixed in the specification (64 words, 1,738 of 2,048).
     - The reserve step of the meter unit testbench (reads stop at 2,064 words)
   * - C17
     - The sampler did not build in Icarus: its tail-byte store and head-lane loop index packed arrays with
       variables. The four-state run of vlan_padded and the Icarus half of the sampler unit testbench failed
       at the build, and CI in Verilator did not see it.
     - medium
     - Fixed. The tail is an array of bytes, and the head lanes are a generate loop.
     - The four-state run of make full, and the sampler unit testbench in Icarus (5,002 passed)
   * - C18
     - No fault found in the dropped-header sampler. Both ports offered 64-byte samples, their first bytes
       meeting in one cycle now and then, while the host read and popped entries: 4,000 samples gave 1,539
       entries and LOST 2,461, and every entry came back whole, in first-byte order, with its stamp. One
       entry costs 189 SCLK cycles of host reads, so the host keeps at most 264,550 entries a second, 8.9% of
       a two-port flood of dropped minimum frames.
     - none
     - none needed
     - A line-rate stress in a scratch testbench, which two planted sampler faults fail (not in the
       repository), and tests/cases/sampler_flood and sampler_full
   * - C19
     - The model description said that a relocation commit goes ahead of a change whenever a trie's largest
       free run has fallen below 16,384 words. With seed 1 the relocations stop after about 800 of 1,000
       change sets, because no window's entries place elsewhere any more. Changes still land.
     - low
     - Fixed in the model description, which states when relocations stop.
     - make -C model churn with seeds 1, 2 and 3
   * - C20
     - No fault found in the commit split and the relocation. With seeds 1, 2 and 3, 1,000 change sets on
       nested24 land in 1,240 to 1,289 commits (at most 6 for one change), no commit writes a word in use or in
       its window, and the final walks equal the brute-force match.
     - none
     - none needed
     - make -C model churn

Faults found by tests
---------------------

These faults were found by the testbenches, the place and route runs and the checks, not by a review. Each
row gives the case that showed it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - A TRIE_DATA_HI, TRIE_CMD, METER_CMD or REUSE write whose port still held the previous operation stalled
       the register file, and the next quad-SPI request rewrote the held fields 6 to 8 SCLK periods later.
       The core then performed a request twice, or two requests were lost. The old register file lost 24 of
       88 requests in the held-port step of the host unit testbench.
     - high
     - The register file never waits. An operation write that finds its port busy has no effect and sets
       STATUS bit 13, and bits 14 to 16 show the trie, meter and reuse ports busy. The host polls bit 15 before
       METER_CMD and bit 16 before REUSE.
     - Host unit testbench: held-port step, and 100 random operations against ports busy for 0 to 150 cycles.
       Every generated host script reads STATUS bit 13 as 0 at its end.
   * - F2
     - The quad-SPI request registers took the oscillator power-on reset, whose release is not synchronized
       to SCLK, so the host had to keep SCLK quiet for 2 us after configuration.
     - medium
     - The request side of the target has no reset and starts from its configuration values.
     - Host unit testbench power-up step (a read clocked across the oscillator reset release)
   * - F3
     - With no turnaround cycle the SRAM and the FPGA both drove the data bus at each change of direction,
       0.72 ns (read to write) and 1.78 ns (write to read) at the SRAM pins on assumed figures. flood_64
       showed 435 contentions and latency 500.
     - high
     - A free cycle at every change of direction on both buses. The meter engine lets reads go ahead of
       queued writes while the bus reads, so the budget is 61.2 M of 63 M accesses a second.
     - ``sram_pins`` in every top-level case (contention from the drive enables in both simulators), the
       direction check of the SRAM controller, and the meter mutant ``no_free_cycle``
   * - F4
     - When RXC stopped or a receive domain was reset while its frame was being cut through, the forwarder
       kept TX_EN high with TX_ER until the supervisor reset the port: frames of 752 and 925 bytes in
       rxc_stop, although the frames are 64 bytes long.
     - medium
     - A frame ends on its fourth byte time without an entry, with TX_ER. TX_EN is low within 15 byte times
       of a receive reset.
     - Frame unit testbench phase 11, and ``tx_abort`` and ``rx_reset_end`` in rxc_stop and reset_rx
   * - F5
     - Synthesis merged 12 pairs of identical synchronizers, so one reset synchronizer served loads in both
       pairs across the die. Seed 2 missed tx_clk at 117.2 MHz on that path.
     - high
     - Every reset and bit synchronizer keeps its flip-flops, and the forwarder's flush is a register fed by
       the read-side synchronizer.
     - runs/2026-12-20-pnr-reset-sync.rst; the crossing check finds each synchronizer
   * - F6
     - The floorplan constrained flip-flops only. nextpnr places a carry chain with its flip-flops, a LUT with
       the flip-flop it drives and distributed RAM as one cluster, so a cluster whose flip-flops belonged to
       two regions had no legal site and the static legaliser never ended.
     - medium
     - flow/floorplan.py puts each cluster whole into the region of its flip-flops, leaves a cluster that
       spans two regions free, and stops on an unknown unit or a region over 60% full. The regions are on by
       default.
     - runs/2026-12-20-pnr-floorplan-fixed.rst, and two planted bad floorplans that stop the run
   * - F7
     - With the PHY receive delay on and 90 taps, the RGMII receive window kept 0.1 ns at the worst corner on
       assumed tap and injection delays.
     - medium
     - PHY receive delay off (strap) and 18 taps, 0.24 ns at the worst corner, still on assumed figures. The
       tap count must be measured on a board.
     - The RGMII receive budget of the I/O timing budgets; the I/O register check requires 18 taps; the
       IDDRX1F model stops on a data change within 700 ps of its sample
   * - F8
     - The watchdog counted milliseconds of the nominal on-chip oscillator. At its assumed slow corner a
       timeout of 6 ms or more released the relays more than 1 ms after the host's deadline.
     - low
     - The watchdog counts milliseconds of the slow corner and lapses 0.74 to 1.0 times the timeout after
       the last restart.
     - Host unit testbench at 0 and +/-15% (the old count lapses at 1,176.9 us at -15%), and watchdog_lapse at
       0.85 and 1.15 (make full)
   * - F9
     - A core PLL that stops just after a core_clk edge loses the SRAM clock edge after it, and the writes in
       flight are taken with the data of their neighbours. pll_stop failed 6 record checks.
     - medium
     - Each SRAM controller replays its last writes after every core reset (five since the fix of F10), and
       the other core units leave reset 16 cycles later.
     - pll_stop (``sram_edges`` requires a lost edge; 6 record failures with the replay disabled)
   * - F10
     - A core reset between the two writes of one meter record clears word 1 in the meter engine before the
       SRAM controller takes it, so the record is left torn with a new word 0 and an old word 1. pll_stop
       failed 2 record checks on bucket 262,899. A core reset from the RESET register can land in the same
       cycle.
     - medium
     - The meter engine hands word 1's data to the SRAM controller with word 0, and the controller writes word
       1 in the next cycle from its own copy whatever the reset does. Word 1 always follows word 0, so a
       refill selected with word 0 reads after word 1. The write history grows from four to five entries,
       because with four the completed word 1 pushed a damaged write out of the replay (pll_stop then failed
       on buckets 756 and 262,897).
     - SRAM controller unit testbench (reset at three points between the two words, for 1 to 3 edges; the old
       behaviour fails 20 checks), pll_stop (22,643 passed), the meter testbench's pair check and its
       split_pair mutant, and the pipeline model with whole pairs
   * - F11
     - A transmit PLL that stops just after TX_CTL rises leaves a frame of one preamble byte, which the
       specification allows at a transmit reset, but the testbench counted it as a framing error.
     - low
     - The monitor counts a frame cut inside a correct preamble as aborted, which is allowed only during a
       disturbance.
     - pll_stop (``tx_framing`` passes), and the ``abort`` planted fault
   * - F12
     - Sampling every frame that the forwarder discards. When the decision of a later frame arrives, every
       frame ahead of it whose decision was lost is discarded at once, and copying 64 bytes of each held the
       next forwarded frame: frame 1487 of the frame unit testbench left 4.42 us after it arrived.
     - high
     - Meter drops, decision time-outs and overruns are sampled. A lost decision without a time-out keeps the
       one-step skip and is not sampled.
     - Phase 9 of the frame unit testbench (latency), and its three time-out cases, whose samples are required
   * - F13
     - A sample shorter than 64 bytes wrote only its first lanes, so its time stamp and length, kept in the
       ninth bits of every lane, would partly be those of the earlier entry in the same slot.
     - medium
     - At the end of a sample every remaining lane is written in one cycle, and bytes 56 to 63 are held in
       registers until the end.
     - The short-sample and cut steps of the sampler unit testbench
   * - F14
     - A clear moves the sampler's head pointer by up to 1,024 slots at once. Crossed to tx_clk as it is, its
       gray code would change in many bits, and the write side could free slots still held.
     - high
     - The copy that crosses to tx_clk follows the head pointer one slot per core cycle. A full sampler is free
       again 11.4 us after a clear.
     - Structure only: the crossing check finds one source register per gray row. The CLEAR step of the
       sampler unit testbench refills the sampler after a clear.
   * - F15
     - A reset of the transmit domain alone would clear the sampler's write pointer while the read side kept
       its own, so the count and the slots to write would disagree.
     - medium
     - The sampler is reset by the AND of both domain resets on each side, so either reset empties it.
     - The reset steps of the sampler unit testbench, and sampler_flood (nine transmit resets)
   * - F16
     - The EVENT_LO fix used the register file's write strobe above its declaration. Verilator accepted it,
       but synthesis and every Icarus build failed.
     - high
     - Fixed by declaring the strobe first.
     - make synth in CI, and every Icarus run
   * - F17
     - In the release place and route ``rgmii_rxc[2]`` missed 125 MHz on seeds 1, 3 and 4 (119.2 to 122.7 MHz) on
       paths from pair B's frame-end queue into its hold-buffer EBR, which shares EBR row 22 with the sampler's
       32 EBRs and lands far from its write logic.
     - high
     - The storage write is registered before the EBR, and the write pointer that crosses to the read side
       advances from that stage. Two simulation checks stop the run if an entry is published or fetched before
       its word is stored.
     - runs/2026-12-21-pnr-timing-fix.rst (every receive clock above 141 MHz on all four seeds); the two checks
       in the frame unit testbench, each seen to fail on a planted fault
   * - F18
     - In the release place and route ``tx_clk`` missed 125 MHz on seeds 2 and 4 (117.1 and 117.5 MHz) inside the
       sampler, from the logic that takes bytes to the enable of its byte counter, across the top region.
     - high
     - The drop streams of both forwarders are registered at the sampler, the time stamp comes from the time
       counter one cycle old, and the byte position restarts when a sample closes.
     - runs/2026-12-21-pnr-timing-fix.rst (seeds 2 and 4 meet every clock); the sampler unit testbench checks
       the position between samples
   * - F19
     - After F17 and F18, seed 1 misses ``tx_clk`` at 124.9 MHz on a path from pair B's return forwarder
       through the return buffer's pop, output-register load and queue push into its prefetch count (10 LUT
       levels), and seed 3 misses ``core_clk`` at 89.4 MHz on a path from the event FIFO's EBR, placed in row
       22 far from the meter engine, through the register file's read mux.
     - medium
     - The hold buffer prepares its queue update with and without a pop from registers, so the pop and the
       skip select at the last level (7 levels), and it stops a simulation if a pop meets an empty output
       register or a skip. The event FIFO copies its EBR read word into a fabric register before it leaves,
       so a word pushed into an empty FIFO appears one core cycle later. The event FIFO's EBRs are still not
       constrained to a region.
     - runs/2026-12-21-pnr-return-event-fix.rst (all four seeds meet every clock); the frame, host and meter
       unit testbenches; the two pop checks each stop the frame testbench on a planted forwarder fault
   * - F20
     - After F19 the worst ``tx_clk`` path on every seed is the bit-serial gray-to-binary conversion of a hold
       buffer's synchronized pointer, mapped to a chain of 11 LUTs (6.99 to 7.53 ns, 132.8 MHz on seed 4).
     - low
     - Each bit is the XOR reduction of the bits above it, the same function (all 4,096 values compared) in
       two or three levels.
     - the release run's seeds
   * - F22
     - A skip moves the hold buffer's read pointer back when the fetch has run past the end of the skipped
       frame, and the release pointer, which followed the read pointer one slot a cycle, then ran once around
       the pointer space. The write side saw a full buffer for about 2,048 cycles and then more free slots than
       there were, so frames overran and unread words could be overwritten. It happens when a frame of at most 3
       bytes, or a cut frame with at most 3 bytes left, is discarded while the next frame is already fetched.
     - high
     - The release pointer follows the pop pointer, which never moves back. The words read ahead count as used
       until they are popped, 5 of 2,048 slots.
     - Hold buffer unit testbench (a 2-byte frame skipped with the next frame fetched failed with an overrun
       at 26 words held and the buffer's own fetch check; random pass, discard and skip orderings at 64 and
       2,048 entries; five broken copies caught)
   * - F23
     - In ``make full`` the netlist smoke part ran ``vlan_padded`` on the RTL as its reference in the same folder
       as CI's ``vlan_padded`` stage, which now runs beside it, and the CI stage stopped on the folder lock in
       the release run.
     - low
     - The reference run takes a folder of its own (12c4f71).
     - the netlist smoke case run alone on 12c4f71 (298 lines compared), and a ``make full`` of 12c4f71 whose
       CI part passed every stage
   * - F21
     - ``bash .ci/run`` from an empty ``build/`` took 1,604 s, above the twenty-minute aim. The stages ran one
       after another, the reference model was compiled twice one file at a time, and the four design mutants
       ran one after another.
     - medium
     - ``make ci`` runs each unit testbench, case, planted fault, mutant and flow stage as its own stage under
       ``make -k -j``, after one model build and one top-level Verilator build, with a line per stage at the
       end. A stage without a result counts as failed.
     - ``bash .ci/run`` from an empty ``build/`` and HOME: 601 s and 341 s on a shared machine; a planted
       missing case and a planted build error each fail the run
