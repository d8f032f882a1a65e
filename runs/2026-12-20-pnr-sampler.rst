Place and route with the dropped-header sampler
===============================================

The whole design was placed and routed with the sampler built in, on all four seeds. Seeds 1, 3
and 4 met every clock before it, and none of the four meets every clock now. The worst paths are not in
the sampler. They are the MAC length counters, the return buffers' frame-end push and their
reset fan-out, which lost their margin when the sampler's 32 EBRs, 1,500 LUTs and 1,600
flip-flops joined the placement.

How it was run
--------------

From the checkout, with the committed constraints and without the floorplan regions::

    make pnr                             (seed 1)
    flow/pnr.sh build/pnr/seed2 2
    flow/pnr.sh build/pnr/seed3 3
    flow/pnr.sh build/pnr/seed4 4

Results
-------

Yosys 0.69 and nextpnr-ecp5, static placer. 30,512 LUTs and carries (36.5%), 28,909 flip-flops,
70 of 208 EBRs. The figures before the sampler are those of the README.

=========================  ==============  ==============  ==============  ==============
Clock (target)             Seed 1          Seed 2          Seed 3          Seed 4
=========================  ==============  ==============  ==============  ==============
core_clk (90)              92.6 (97.7)     98.6            95.0 (100.3)    93.1 (100.4)
tx_clk (125)               127.6 (129.6)   129.9 (117.2)   **122.0**       **121.1**
                                                           (130.5)         (142.8)
rgmii_rxc[0] (125)         125.9           141.0           145.4           135.4
rgmii_rxc[1] (125)         131.4           159.3           142.7           130.3
rgmii_rxc[2] (125)         127.4           **114.3**       139.5           **123.1**
rgmii_rxc[3] (125)         **124.4**       **111.8**       138.5           **120.5**
=========================  ==============  ==============  ==============  ==============

Figures are in MHz, with the figure before the sampler in parentheses where the README gives
one. Failures are in bold. The crossing check passed on every seed (121 passed, 0 failed), and
every sampler row met its bound, for example on seed 1::

    PASS row 122 gray tx_clk -> core_clk sampler.commit_gray_meta, 11 inputs, 1.40 ns, bound 7.71 ns
    PASS row 128 gray core_clk -> tx_clk sampler.read_gray_meta, 11 inputs, 0.97 ns, bound 7.71 ns

Worst paths::

    seed 1  rgmii_rxc[3]  8.04 ns  pair_b.return_buffer.end_queue.write_reset.stages -> pair_b.return_buffer.end_queue.storage
    seed 2  rgmii_rxc[3]  8.95 ns  pair_b.prot_mac.length -> pair_b.prot_mac.length
    seed 2  rgmii_rxc[2]  8.75 ns  pair_b.up_mac.data_valid -> pair_b.up_mac.length
    seed 3  tx_clk        8.20 ns  pair_a.return_buffer.end_queue.read_reset.stages -> pair_a.return_buffer.push_queue
    seed 4  tx_clk        8.26 ns  pair_b.return_buffer.end_queue.read_reset.stages -> pair_b.return_buffer.push_queue
    seed 4  rgmii_rxc[3]  8.30 ns  pair_b.prot_mac.length -> pair_b.prot_mac.length

Open
----

The release rule (every clock met on the committed seed and on one other) is not met with the
sampler. Seed 2, which missed ``tx_clk`` before, now meets it and misses both pair B receive
clocks instead. The sampler
itself leaves a third of its period spare out of context (see the record "Dropped-header sampler
out of context"),
so the fix belongs to the paths above or to the floorplan, which does not place the sampler yet.
