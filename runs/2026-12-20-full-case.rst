Full-size case on the RTL
=========================

The ``full`` case loads 262,144 prefixes into each trie (nested24 in the source trie, random32 in the
destination trie), runs all four ports at line rate for 101 ms, which holds one whole refill pass, and
compares every decision, every record and every harvested event with the model. It was run with
``tb/top/run.sh full verilator`` on the RTL of commit 3e0f64f.

What the case holds
-------------------

The earlier case held the random24 and random32 lists, with a comment that nested24 does not fit. The capacity
test gives 452,876 words for nested24 against the limit of 458,752, so it fits, and the 71,412 words left in its
region take the copy-on-write words of the mid-traffic commits (23,138 at most). Two tries take two lists, so
random24 is left out. It needs fewer words than nested24 and no deeper walks than random32.

The case now floods single prefixes from both inspected ports while the refill walker passes their buckets, and
commits three changes in mid-traffic: 50 prefixes removed from each trie, 50 added on the freed buckets, and a
reuse list of 16 source buckets. With every bucket of both tries in use, new prefixes need freed buckets, so the
removal comes first. The generator got a ``walker+N`` flood target, a ``start=`` option that places a flood at a
given time, a ``remove=K`` commit and a ``replace`` that finds free buckets anywhere in the trie.

Results
-------

Two versions of the case were run side by side on the same RTL. The first has one source and one destination
flood, and the destination flood mixes 1,518-byte frames. The second, which is the committed case, has three
source and three destination floods of 64-byte frames, so that six refills meet dense packet operations.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time
     - Rate
     - Result
   * - first version
     - 102.55 ms
     - 8,209 s
     - 12.9 µs/s
     - passes, 7,170,243 checks, 0 failed
   * - committed case
     - 102.57 ms
     - 8,113 s
     - 12.7 µs/s
     - passes, 7,224,825 checks, 0 failed

Lines of the first run::

    check: meter.log 265100 packet, 537644 refill, 116 host write, 0 host read operations; refill pacing off by at most 9 cycles; 13356 buckets seen twice
    check: meter_final.hex 1048576 words compared, 0 written around the end of the log (the last operation in flight, or the next refill after it)
    check: events.log 48 words, model 48 words, 0 reported lost, 0 events queued too late for the last harvest
    7170243 passed, 0 failed

In the first run the refill of the flooded source bucket issued 19 cycles after a packet operation on it and 19
cycles before the next, and the commits flipped the bank at 33.4, 57.7 and 72.2 ms, the last one during the
destination flood. The destination flood gave packet operations only every few hundred cycles, which is why the
committed case floods with 64-byte frames. In the committed case the six refills of flooded buckets issued 2,
8 and 15 cycles after a packet operation on the destination buckets, and 2, 12 and 19 cycles before the next one
on the source buckets, so at least the refills 2 cycles from a packet operation met it in flight at the 6-cycle
read latency. Its commits flipped the bank at 34.7, 57.9 and 65.5 ms.

Lines of the committed case::

    check: meter.log 269530 packet, 537734 refill, 116 host write, 0 host read operations; refill pacing off by at most 9 cycles; 13446 buckets seen twice
    check: meter_final.hex 1048576 words compared, 0 written around the end of the log (the last operation in flight, or the next refill after it)
    check: events.log 48 words, model 48 words, 0 reported lost, 0 events queued too late for the last harvest
    7224825 passed, 0 failed

Wall time
---------

The run takes over two hours in Verilator on a machine shared with other jobs. A profile of the running
simulation puts about 40% of the time in Verilator's trigger evaluation (``eval_triggers_vec__act`` and
``eval_act``), which runs at every edge of seven unrelated clocks, and little in the design itself. Over the same
3 ms of the case, the CI build ran at 17.0 µs/s, a build with ``OPT_FAST=-O3`` at 14.6 µs/s, and a build with
``--threads 4`` slower still on the loaded machine, so the case uses the CI build. The traffic was cut from 112
to 101 ms, which still covers one whole refill pass after the traffic starts. The trie and meter images were
already preloaded.

What was not checked
--------------------

No check asserts that a refill met a packet operation still in flight. The case places each flood around its
refill, and the distances above come from the meter log. random24 was not run on the RTL.
