Reference model and table compiler
==================================

The model is a C++17 library with one command-line tool, ``mastiff-model``. It has two jobs. As the host's
table compiler it turns prefix lists, rules, profiles and range allocations into the trie images and register
writes that the host loads, including copy-on-write changes while traffic flows. As the reference it generates
the stimulus of every top-level test case and checks the testbench's results against its own replay of the
meter engine.

You build it with ``make -C model``, which places ``mastiff-model`` and ``libmastiff.a`` in ``build/model/``.
Pass ``BUILD=<folder>`` to build elsewhere. The library headers are in ``model/src/`` and every function that a
test may call is documented there.

.. list-table:: Library headers
   :header-rows: 1

   * - Header
     - Contents
   * - ``format.h``
     - sizes, first-level entries, node and leaf words, register addresses, as in ``mastiff_pkg``
   * - ``trie.h``
     - prefix lists, brute-force match, the hardware walk, the trie compiler with copy-on-write updates
   * - ``meter.h``
     - meter records, profiles, charge, packet and refill operations, event words, refill pacing
   * - ``tables.h``
     - rules, descriptors, classification, banks and their register writes
   * - ``frame.h``
     - frame builder, the parser's descriptor, the forwarder's output frame, CRC-32
   * - ``compiler.h``
     - table text format and the commit sequence of both banks
   * - ``lists.h``
     - the three capacity lists and random prefix lists
   * - ``stimulus.h``, ``check.h``, ``capacity.h``
     - the ``gen``, ``check`` and ``capacity`` commands

Table compiler
--------------

You describe the tables that you want active in a text file, one item per line, with ``#`` comments. Numbers
are decimal or ``0x`` hexadecimal. A value and mask pair is written ``V/M``.

.. list-table:: Table file lines
   :header-rows: 1

   * - Line
     - Meaning
   * - ``prefix src|dst a.b.c.d/len B``
     - prefix in the source or destination trie with local bucket ``B`` (0 to 262,143)
   * - ``prefix src|dst a.b.c.d/len auto [profile=P]``
     - the same with the lowest free bucket, or the lowest free bucket in a range that maps to profile ``P``
   * - ``rule N meter=src|dst|both|none [proto=V/M] [flags=V/M] [sport=V/M] [dport=V/M] [disabled]``
     - ternary rule ``N``, enabled unless ``disabled``
   * - ``profile N burst=B increment=I [bytes shift=K] [count_only]``
     - profile ``N`` in packet units, or in units of 2^K bytes
   * - ``range src|dst R|* P``
     - buckets ``R*4096`` to ``R*4096+4095`` of that trie use profile ``P`` (``*`` sets all 64 ranges)

``mastiff-model compile <tables> <out> [--from <old tables>] [--preload]`` writes ``host.txt`` in the host
script format of the testbench, ``trie.hex`` (the image of both tries after the change), ``l1.hex`` (the
first-level bank of the new tables, source trie then destination trie), ``freed.txt`` and, with ``--preload``,
``meter.hex``. The host script writes the trie words through ``TRIE_ADDR`` and ``TRIE_DATA`` and the records of
new buckets through ``METER_CMD``, then the shadow tables, the ``REUSE`` list and the commit, and polls until the
commit completes. The records of a first load are written after the commit instead. Every ``METER_CMD`` and
``REUSE`` write is preceded by a ``POLL`` of its STATUS busy bit, and the script ends with a read of STATUS that
expects bit 13 (operation refused) clear. With ``--preload`` the trie
words and records are left out, and you load them from the images. With ``--from`` the old tables are built
first, so the change lands in words that the old tables do not use. Because the tool cannot know what the shadow
bank holds, it then writes every entry of the shadow bank. ``freed.txt`` lists the trie words that you may reuse
once the last commit has completed.

A change is applied by copy-on-write at the granularity of a first-level entry. Every first-level entry whose
prefixes change is rebuilt in free words, its shadow first-level entry is written, and its old words are freed
after the commit. A bucket that gets a new prefix or a new profile goes on the ``REUSE`` list, at most 16 per
commit, and a bucket that was unused gets its record written before the commit. The compiler keeps both banks as
the hardware holds them, so the writes of a commit are the differences to the shadow bank, which holds the
tables from two commits back.

A change can need more words than are free, or more than the free runs can hold once earlier changes have broken
them up. The compiler therefore plans each commit by building it on a copy of both tries, with the words of the
commit before already freed, and keeps only commits that place. It first takes as many changed entries as leave
4,096 words free, and halves the set until it places. Entries tied together by a changed prefix of 12 bits or fewer
move in one commit, and the rules, profiles and ranges change with the last commit. The host script then holds the
commits one after the other, each waiting for the completion of the one before. A change that moves a bucket
between first-level entries cannot be split this way and is refused, so you must split it by hand.

A relocation commit keeps the tables as they are and rebuilds some first-level entries into other free words. It
is an ordinary commit of new trie words and first-level entries, so the hardware sees nothing new. The compiler
picks a window of 16,384 words whose entries take the fewest words to rebuild, builds those entries outside the
window, and the window is one free run once the commit has completed. A relocation commit goes ahead of a change
when a trie's largest free run has fallen below 16,384 words and the entries of some window place outside it, and
ahead of any entry that does not place alone. It must run while the free words still hold some long runs, because
the relocated entries need room too. After long churn no window may place elsewhere any more: with seed 1, 1,000
change sets on nested24 stop relocating after about 800, and the compiler then goes on without relocations, with
changes split into more commits.

Note that the refill walker sets every record it passes to at most the burst of its profile in the active bank.
Before the first commit that bank holds zero profiles, so you must write the initial records after the first
commit, or place them where the walker will not pass before the commit. ``gen`` does both.

Trie layout
-----------

The compiler builds each first-level entry from the prefixes that lie in its /12 block and the longest prefix
that covers the whole block.

* An entry with no prefix is a miss. An entry with only a covering prefix is a first-level leaf.
* An entry with one prefix of length 13 to 28 and no covering prefix points straight at a leaf word.
* Otherwise the entry points at a root node. A node's child for a nibble is absent when no prefix lies in it, a
  leaf when one prefix lies in it, and a node otherwise. A prefix that ends inside a nibble is pushed into
  every slot that it spans, as a leaf with an empty tail or as the covering leaf of the child node.
* A node sets its covering flag only when its longest covering prefix differs from that of its parent, so the
  walker's last covering leaf is always the right fallback.

A node's covering leaf, when it has one, is at word base x 2, and its children always follow from base x 2 + 1.
A block with a covering leaf therefore starts on an even word and any other block on an odd word. The compiler
builds every tree of a change first and then places the blocks one at a time, each time taking a block whose
first word has the parity of the next free word, and preferring one that ends on the same parity. When no such
block is left, a single root or first-level leaf word turns the parity, and only when those have run out too is
a word left empty. A trie's footprint is one past its highest used word, and the holes below it count as used.

A change places its blocks differently. Each block and root word takes the shortest free run that holds it at its
parity, so an exact fit leaves no remainder and single free words are taken by root words. Placing from the cursor
instead, as a first build does, breaks the free words up quickly. On nested24 at 262,000 prefixes, two changes that
each move 140 prefixes to new /24s left a largest free run of 215 words that way, and 17,678 words after ten such
changes with the shortest fit.

Capacity
--------

``mastiff-model capacity`` (or ``make -C model capacity``) builds three lists of 262,144 prefixes from fixed
seeds, compares every walk on each prefix's edges and on one million random addresses with the brute-force
match, and fails when a footprint exceeds 458,752 words (448K of the 512K region, 64K kept for copy-on-write) or
a walk needs more than six SRAM reads. The nested list draws prefix lengths roughly as in a public IPv4 routing
table (62% /24, 23% /22 and /23, the rest /8 to /21), and 60% of its prefixes are drawn inside a shorter one.

.. list-table:: Capacity results
   :header-rows: 1

   * - Test
     - Footprint (words)
     - Words written
     - Holes
     - Worst walk (reads)
     - Result
   * - ``capacity_nested24``
     - 452,876 (98.7%)
     - 452,876
     - 0
     - 4
     - passes
   * - ``capacity_random24``
     - 374,610 (81.7%)
     - 349,359
     - 25,251
     - 4
     - passes
   * - ``capacity_random32``
     - 379,862 (82.8%)
     - 352,983
     - 26,879
     - 6
     - passes

The nested list is the tight one, with 5,876 words (1.3%) left below the limit. Its cost is leaf pushing inside
the 4-bit stride. A /17 to /19 in a /16 that holds other prefixes becomes 8, 4 or 2 leaves, and a /21 to /23 in
a crowded /20 the same, so the list needs 322,882 leaves for 262,144 prefixes, and every node below a new
covering prefix needs its own covering leaf (33,369). The random lists have no covering leaf, so all their
blocks start on odd words and each block of odd size still leaves one hole. Their footprint is the same as with
blocks on even words, give or take the first word.

The nested list failed with the first layout. The layouts tried on it, each on the same trees, are listed below.

.. list-table:: Layouts tried on capacity_nested24
   :header-rows: 1

   * - Layout
     - Footprint (words)
     - Result
   * - Children at base x 2 + cover, every block on an even word, root words placed after all blocks
     - 485,456 (105.8%). Of 36,148 holes after odd blocks, root words filled 3,568.
     - fails
   * - The same, with a node's covering leaf shared with the last leaf of the block before it
     - about 500 blocks qualified, so it saves at most about 500 words
     - not kept
   * - Children at base x 2 + 1, blocks placed by parity
     - 452,876 (98.7%), no holes
     - passes

Test cases
----------

A case lives in ``tests/cases/<name>.case`` as ``key = value`` lines with ``#`` comments. Keys marked as
repeatable keep every value in order. Every case except ``full`` loads all its tables through the register map,
and ``full`` preloads the SRAM images.

.. list-table:: Case keys
   :header-rows: 1

   * - Key
     - Value
   * - ``seed``
     - seed of every random choice (default 1)
   * - ``load``
     - ``registers`` loads trie words and records through the register map, ``preload`` writes ``trie.hex``
       and ``meter.hex`` and loads only the banked tables through registers
   * - ``table`` (repeatable)
     - a table file line. A bucket written ``walker+N`` is the one the refill walker reaches N µs after the
       traffic starts.
   * - ``src_prefixes``, ``dst_prefixes`` (repeatable)
     - ``count shortest longest [profile=P] [from=B|from=walker+N]``: random prefixes with automatic buckets,
       or consecutive buckets from ``B``
   * - ``full_lists``
     - two capacity list names, loaded into the source and destination tries
   * - ``preset``
     - ``hits=H drops=D tokens=T age=A``: starting record of every bucket of the first tables
   * - ``traffic`` (repeatable)
     - ``port count key=value...``: frames appended to that port's stream
   * - ``at`` (repeatable)
     - ``port frame command``: a host action when that frame of that port has started
   * - ``start_us``, ``watchdog_ms``
     - start of the traffic (default from the host setup estimate), watchdog timeout written after arming
   * - ``min_refill_meets``
     - the least number of refills whose SRAM read was stale because a packet operation on the same bucket
       was still in flight (the check fails below it)
   * - ``bench`` (repeatable)
     - a requirement of the top-level testbench, ignored by the model (see the verification plan)

.. list-table:: Traffic options
   :header-rows: 1

   * - Option
     - Meaning
   * - ``kind``
     - ``hit`` (both addresses in prefixes), ``src`` (source only), ``miss``, ``nomatch`` (ICMP, matches no
       UDP or TCP rule), ``nonip``, ``flood`` (one address of ``flood=src|dst:prefix``), ``return``. A flood
       target written ``walker+N`` is an address whose longest match is the bucket that the refill walker reaches
       N µs after the traffic starts, which must lie in that trie.
   * - ``mix``
     - weighted kinds, for example ``hit:6,miss:2,nonip:1``
   * - ``size``
     - frame lengths with FCS, used in turn: ``64,1518``, ``64*63,1518`` or ``random``
   * - ``gap``, ``pause``, ``start``
     - inter-packet gap in bytes (default 12), extra idle µs before the line's first frame, and the earliest
       start of the line's first frame in µs after the traffic starts
   * - ``tags``
     - ``0``, ``1`` (0x8100), ``2`` (0x88A8 and 0x8100) or ``mix``
   * - ``ihl``
     - IPv4 header length in words, 5 to 15 (options are NOPs), or ``mix``
   * - ``proto``
     - ``udp``, ``tcp`` or ``mix``
   * - ``frag``
     - ``none``, ``first`` (more fragments, offset 0), ``later`` (offset above 0) or ``mix``
   * - ``declared``
     - IPv4 total length: a value, or ``+N`` / ``-N`` against the bytes present
   * - ``bad_fcs``, ``rx_er``
     - percentage of frames with an inverted FCS, or with RX_ER on one byte after the headers
   * - ``sport``, ``dport``, ``flags``, ``version``
     - L4 ports, TCP flags (default SYN), the table version that addresses are drawn from

.. list-table:: Host actions
   :header-rows: 1

   * - Command
     - Action
   * - ``commit replace=K``
     - replace K prefixes of each trie by new /24 prefixes with new buckets, the next free ones from the old
       bucket's range on
   * - ``commit remove=K``
     - remove K prefixes of each trie, which frees their buckets for a later ``replace``
   * - ``commit reuse=K``
     - replace K source prefixes by new ones that keep their buckets (``REUSE`` list)
   * - ``commit rule=N,meter=...,proto=V/M``
     - change one rule (combine with the options above)
   * - ``reset core|tx|rxN``
     - pulse the domain reset through ``RESET``, then access ``ID`` and ``SCRATCH``. After a core reset the
       tables are committed twice (see below).
   * - ``rxstop P US``, ``pllfail tx|core US [stop]``
     - stop a receive clock, or drop a PLL lock, with its output clocks stopped too when ``stop`` is given.
       After a core PLL failure the host waits for the lock and the core domain, then commits the tables
       twice as after a core reset.
   * - ``write_record B|walker+N [tokens=T hits=H drops=D age=A peak=P]``
     - write a meter record through ``METER_CMD``, unnamed fields 0
   * - ``events``, ``read_record B``, ``wait US``, ``raw <line>``
     - harvest the event FIFO, read a record, wait, or any host script line

``mastiff-model gen <case file> <out>`` writes ``rx0.txt`` to ``rx3.txt``, ``host.txt``, ``trie.hex`` and
``meter.hex`` for preloaded cases, ``versions.txt`` (every table version in the order the host activates it,
the model's own copy) and ``case.txt``. Every frame carries its port and its position in its file in the source
MAC address (``02``, port, four bytes of index), which is how you match sent frames to received ones. The first
frame of each port waits until the host setup is likely to be done, which is estimated from the register
traffic at 50 MHz plus 30 µs. The estimate is about 1.5 times what the testbench's host model takes. Frames
after a commit aim at the new prefixes. The host script ends by waiting for the last frame of every port and
30 µs more, then harvests the event FIFO.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - What it shows
   * - ``line_rate``
     - 64- and 1,518-byte frames back to back with hits, misses, unmatched and non-IPv4 frames, bad FCS and
       RX_ER, return traffic
   * - ``flood_64``, ``flood_1518``
     - one prefix flooded from both ports on profiles at the top of the packet and byte unit ranges, with the
       refill walker passing the flooded bucket during the flood
   * - ``commit_mid_traffic``
     - two commits that replace prefixes and change rules at line rate
   * - ``reset_core``, ``reset_tx``, ``reset_rx``
     - each domain reset alone in mid-traffic, then the first register access
   * - ``reset_qspi``
     - register traffic during line-rate frames
   * - ``rxc_stop``
     - receive clocks of an inspected and a protected port stopped for a while
   * - ``length_mismatch``
     - frames longer and shorter than their total length on byte-unit profiles
   * - ``latency``
     - 64 and 1,518 bytes with two tags and full IPv4 options on all ports
   * - ``vlan_padded``
     - tagged minimum frames with padding, options and fragments
   * - ``spread_flood_drain``
     - counters near their limits, wrap and drain events, harvest during the flood
   * - ``event_overflow``
     - every counter one count short of its wrap, the walker's drains refused at the drain line, and more
       wraps than the FIFO holds with no harvest until the end, so wraps are lost and counted in a LOST word.
       It runs in about 4.5 minutes, so ``make full`` runs it and CI does not.
   * - ``bucket_reuse``
     - a commit that gives three buckets to new prefixes, and a record read
   * - ``pll_fail``
     - the transmit PLL loses lock in mid-traffic, the box goes to bypass, and the host re-arms it
   * - ``pll_stop``, ``watchdog_lapse``
     - both PLLs fail with their clocks stopped, and a watchdog that is never kicked, each timed to the relay
   * - ``meter_torn_record``, ``commit_reuse_two_ports``
     - the counterexamples of the ordering models at the top level
   * - ``decision_timeout``
     - a core reset followed by silence, so the last frame times out
   * - ``drain_reserve``
     - preloaded counters past the drain threshold fill the event FIFO to its reserve before a reuse commit,
       outside CI
   * - ``full``
     - 262,144 prefixes per trie (``nested24`` and ``random32``), all ports at line rate for 101 ms, floods of
       three source and three destination prefixes from both inspected ports, each while the walker refills
       its bucket, and three commits in mid-traffic (50 prefixes removed, 50 added on the freed buckets, 16
       buckets reused). Outside CI.

Checking results
----------------

``mastiff-model check <stimulus> <results>`` replays ``host.txt`` to rebuild each table version and the trie
SRAM at each commit, then replays ``meter.log`` in its order. It prints its progress, a count per group and a
final ``N passed, N failed`` line, and exits non-zero on any failure. A missing file or a line it cannot parse
is a failure.

``meter.log`` has one line per operation: ``cycle kind port frame_no epoch hit0 bucket0 hit1 bucket1
charge_len forward r0 r1 stale``. Every field is decimal except ``r0`` and ``r1``, the 72-bit packed records in 18
hex digits. Bit 0 of ``stale`` is set when the SRAM read for ``bucket0`` returned an older record than the one the
in-flight table supplied, and bit 1 likewise for ``bucket1``. A log without the last field is read as if no read
were stale. ``hit0``, ``bucket0`` and ``r0`` belong to the source trie, ``port`` is 0 for port 0 and 1 for port
2. A refill or host operation carries its bucket in ``bucket0`` and its record in ``r0``, and its epoch is the
active bank it used. A packet operation that hits nothing may be left out of the log.

.. list-table:: Checks
   :header-rows: 1

   * - Group
     - Rule
   * - ``lookup``
     - the frame's buckets equal the walk of the trie image that the host wrote, with the first level of the
       frame's epoch, and equal the brute-force match of that version's prefix list. No walk needs more than
       six reads.
   * - ``meter``, ``decision``, ``record``
     - charge length as the parser derives it, the forward bit and every written record equal the model's
       operation on the records so far. A frame that hits a prefix must have an operation.
   * - ``refill``
     - buckets in walker order from 0, each operation within 12 cycles of the 9,000,000/524,288 pacing from the
       first one, and a bucket seen twice exactly 9,000,000 cycles apart within the same 12 cycles. When a counter
       has reached 2^14, the refill may drain it or not, because the exact room in the event FIFO is not
       modeled. A case with ``min_refill_meets`` needs that many refills whose stale read was corrected from a
       packet operation in flight.
   * - ``drains``
     - a refill leaves a counter at 2^14 or more only when the FIFO can hold 1,984 words or more. The bound
       is the model's event words queued up to the refill's cycle, lost ones included, plus the LOST words,
       less the pops that ``host.log`` shows before the earliest time of that cycle (c × 11,111 ps). Lost
       events never held a word, so after many losses the bound is loose.
   * - ``host``
     - host writes and reads appear in the order of the script, and a reuse re-initialization writes the
       burst of the new profile with zero counters and age, keeping the peak field
   * - ``transmit``
     - each forwarded frame appears on the partner port in order, byte for byte, cut at its limit, with the FCS
       regenerated and inverted when the received FCS was bad, RX_ER was seen or the frame was cut. Dropped
       frames are absent and return frames are unchanged.
   * - ``latency``
     - first preamble bit out minus first preamble bit in, at most 4 µs for every forwarded inspected frame
   * - ``final``, ``events``
     - every word of ``meter_final.hex`` equals the model's record. For a bucket whose last operation is in
       the last 64 logged cycles the record before it is also accepted, because its write may still be in
       flight at the dump, and for the four buckets that the walker refills next the record after one more
       refill is accepted, because those writes may land after the log has closed. The event FIFO words follow
       the model's order. Every event queued before the last ``EVENT_HI`` read of ``host.log`` must have been
       read or counted in a LOST word, and the LOST words may not count more than the events missing from the
       log (a loss after the last read may be counted there too). An operation of cycle c counts as queued by
       c × 11,111 ps + 20 µs, because the core clock starts within 20 µs. After a core reset, which empties the
       FIFO, only the first rule applies.
   * - ``counters``
     - the full count of every counter, rebuilt as the host does from the events read and the final record
       (RECORD events of a reuse list included, counting from the last host write), plus the counts in events
       that were not read, equals the model's count of every hit and drop since the start. Counters whose
       final word was accepted as written around the end of the log are left out, and so is every counter
       after a core reset.
   * - ``testbench``
     - every ``FAIL`` line of ``summary.txt``

The epoch of an operation selects its table version. Refill and host operations take the active bank when they
issue, and the log is in issue order, so they show each flip of the bank. A packet operation carries the epoch of
its classification, so with the other bank it belongs to the version before the flip (it was in flight) or to the
next version, and the next refill or host operation in the log tells which, because a commit waits until every
operation of the version before it has retired.

When the host script resets a domain, stops a receive clock or fails a PLL, frames may be lost, so the rules
below apply to that case only.

* Missing frames are allowed, and a sent frame that differs from the expected one is allowed if its FCS is bad.
* Frames that never got a frame number make the numbers lag the file. A new lag of up to 64 frames (or a lead of
  up to 8) is accepted when the operation and the next three of its port all match the frames that it implies,
  and the log notes every change.
* After a core reset an operation may start from the record before the last logged one, because a computed write
  that was not yet issued is lost, and the log notes every such case. For the same reason the final record of a
  bucket whose last operation came within 400 cycles before the walker restarted may be the record before it,
  and such a bucket may be missing from ``meter_final.hex`` when that operation was its first write. The SRAM
  controllers' replay after a core reset only writes again what logged operations wrote, so the checker does
  not need to know of it.
* After a PLL failure, or in a case that sets a watchdog timeout, frames sent in bypass are accepted whatever
  their decision.

A core reset makes bank 0 active and keeps the tables of both banks. A core PLL failure counts as a core reset at
its ``PLLFAIL`` line. The checker fails when the first refill after
the walker restarts at bucket 0 shows bank 1. ``gen`` commits the tables twice after a core reset, writing every
entry that is non-zero or differs in either bank, so that both banks hold them again.

Tests
-----

``make -C model test`` runs ``model-test``. It checks the trie walk against the brute-force match on ten random
lists of 3,000 prefixes and on corner cases (default route, lone /32, nested chains). On a nested list it walks the
image with a decoder of its own, which must match with children at base x 2 + 1 and must not match with children at
base x 2 + cover, and it checks that no word is reached twice and that blocks without a covering leaf start next to
another block. It builds the three capacity lists as ``make -C model capacity`` does. It also checks eight rounds
of copy-on-write changes (the old tables stay intact while the new words are written, and no new word lands on a
word still in use), a change of 26,000 prefixes split into several commits, the meter semantics on hand-computed
cases, frame parsing and classification, and the table text. On the nested24 list cut to 262,000 prefixes in both
tries it moves 140 source prefixes to new /24s ten times and stages every commit, checking that no new word lands
on a word in use, and then forces a relocation commit ahead of an eleventh change and checks that its window is
free afterwards and that every walk still matches. The word allocator must keep out of a fence and take the
shortest run that fits. It then generates every case but ``full``, runs each
one without a clock stop or PLL failure through an ideal sequential device (``model/tests/emulator.h``) and checks
the results. It corrupts the ``line_rate`` results in nine ways and the ``reset_rx`` results in two, and the
checker must reject each. ``model-test --break`` expects a wrong rounding of the byte charge and fails one test,
which shows that the harness reports a failure. ``model-test --emulate <stimulus> <results>`` runs one stimulus
folder through the ideal device, which gives you a reference set of result files.

``make -C model churn`` runs outside CI and takes about 13 minutes, with the three lists side by side. On each
capacity list in the source trie, with 1,000 random prefixes in the destination trie, it applies 1,000 change
sets. Each moves 1 to 600 prefixes longer than 12 bits to new addresses of the same length, on buckets freed by
earlier changes, and every commit is staged with the same checks. At the end it reports the free words, their
runs and the largest change that still lands in one commit, and walks the final trie against the brute-force
match. ``make full`` runs it.

The ideal device loses frames at a receive reset and frames in transmission at a transmit reset. At a core reset
it loses the decisions in flight and the last computed write, returns the active bank to 0 and restarts the
walker. It has no model of clock stops or
PLL failures, so ``rxc_stop`` and ``pll_fail`` are only generated, and the checker's rules for bypass have not
been exercised here.

.. list-table:: Model results
   :header-rows: 1

   * - Run
     - Result
   * - ``make -C model test``
     - 165 passed, 0 failed, about 25 s once built
   * - ``model-test --break``
     - 121 passed, 1 failed (the wrong rounding)
   * - ``make -C model capacity``
     - 3 passed, 0 failed, about 5 s
   * - ``full`` through the ideal device and ``check``
     - 6,827,026 passed, 0 failed, 760,504 logged operations including a full refill pass, 12 s and 446 MB for
       the device, 36 s and 430 MB for the check
   * - ``make -C model churn``, nested24
     - passes. 1,000 change sets moving 69,682 prefixes land in 1,286 commits, of which 87 are relocations,
       and 96 changes take more than one commit (5 at most). At the end the trie takes 462,160 words, and
       62,128 are free in 17,792 runs with a largest run of 16,529. The largest change that lands in one
       commit moves 128 prefixes (33,803 new words). 768 s.
   * - ``make -C model churn``, random24
     - passes. 1,000 change sets land in 1,000 commits with no relocation. At the end 175,659 words are free
       in 28,184 runs with a largest run of 43,409, and a change of 1,024 prefixes (127,502 new words) still
       lands in one commit. 550 s.
   * - ``make -C model churn``, random32
     - passes. 1,000 change sets land in 1,000 commits with no relocation. At the end 171,985 words are free
       in 29,783 runs with a largest run of 37,209, and a change of 1,024 prefixes (129,471 new words) still
       lands in one commit. 721 s.

Note that the churned nested24 trie ends above the 458,752-word limit, although it holds fewer prefixes than at
the start. The churn moves each prefix to a random address of the same length, where it shares no nodes with the
prefixes nested around it before, so the list takes more words as the churn goes on. The commits still land,
because the copy-on-write reserve takes the growth, but the reserve is then smaller than the 65,536 words that the
capacity figures assume.


Harvest simulation
------------------

``make -C model harvest`` runs ``model/tests/harvest_sim.cpp``, a simulation of the refill walker, the event FIFO
and the host after the worst spread flood. Every counter starts waiting at 16,384 with the FIFO at the drain line,
and the flood then narrows onto the counters of the buckets that the walker visits last, at 11.9 M counts a
second. Each step is one walker visit. The host reads as a steady flow while the FIFO holds 1,024 words or more,
or, under the earlier rule, empties the FIFO at once every 250 ms. Host record reads and the operations in flight
are left out. The run fails if a host at the duty loses an event or leaves a counter waiting after 4 s.

.. list-table:: Harvest simulation, 4 s
   :header-rows: 1

   * - Host
     - Counters
     - Wraps
     - Lost
     - FIFO peak (words)
     - All drained after
   * - 500,000 words a second
     - 512
     - 344
     - 0
     - 2,320
     - 2.11 s
   * - 500,000 words a second
     - 1,024
     - 348
     - 0
     - 2,304
     - 2.11 s
   * - 500,000 words a second
     - 1,600, 2,048 or 4,096
     - 0
     - 0
     - 2,000
     - 2.10 s
   * - 250,000 words a second
     - 512
     - 1,284
     - 0
     - 2,416
     - not within 4 s
   * - 250,000 words a second
     - 1,600
     - 764
     - 0
     - 2,729
     - not within 4 s
   * - drain line 3,792, emptied every 250 ms
     - 512
     - 1,536
     - 768
     - 4,048
     - not within 4 s
   * - drain line 3,792, emptied every 250 ms
     - 1,600
     - 1,600
     - 1,344
     - 4,048
     - not within 4 s

The walker drains a waiting counter wherever it finds room, so the counters that it visits last are not all
drained last, and fewer of them wrap than the bound in the specification allows. The bound is the figure that
sizes the reserve. The rows at 250,000 words a second, half the duty, lose nothing within 4 s, but their
waiting counters are not all drained in that time, and the bound gives no assurance for them.
