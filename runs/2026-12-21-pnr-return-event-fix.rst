Place and route after the return-buffer and event-FIFO fixes
=============================================================

At 42ec1b2 seeds 2 and 4 met every clock, but seed 1 missed ``tx_clk`` at 124.9 MHz and seed 3 missed
``core_clk`` at 89.4 MHz. Two RTL changes followed in commit dc0fdf1 (on 42ec1b2), and ``make seeds
SEED_JOBS=4`` was run on that tree with the floorplan regions on, from 04:08 to 04:32 UTC on 2026-12-21. The
floorplan itself was not changed. The placement picture is seed 2 (``2026-12-21-pnr-return-event-fix.png``).

Causes
------

The seed 1 path started at a register of pair B's return forwarder and ended at the prefetch count of the
return buffer (8.01 ns, 10 LUT levels after synthesis). The report names its first LUTs after the frame-end
queue, because they also drive that queue's pop, but the late signals are the forwarder's ``entry_pop`` and
``skip``. Inside the buffer they passed through the pop, the load of the output register and the queue push
before they reached the prefetch count, pointers and output register::

    Info:   clk-to-q  0.40  0.40 Source pair_b.return_buffer.end_queue.pop_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    Info:      setup  0.00  8.01 Source pair_b.return_buffer.fetch_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1_DI_TRELLIS_FF_DI.DI
    Info: 2.19 ns logic, 5.81 ns routing

The seed 3 path started at the event FIFO's EBR, which the placer had put at column 28 of row 22, and ran
through the FIFO's word mux and the register file's read mux into ``rsp_rdata``. The FIFO's read data was
the EBR output itself, with no register in the fabric::

    Info:   clk-to-q  4.26  4.26 Source core.meter.events.memory.0.7.DOB5
    Info:    routing  2.54  6.80 Net core.meter.events.memory.0.7_DOB5[0] (28,22) -> (71,25)
    Info:      setup  0.00 11.19 Source core.registers.rsp_rdata_TRELLIS_FF_Q_1.DI

Fixes
-----

* The hold buffer prepares its prefetch count, queue pointers and output register for both cases, with and
  without a pop, from registers only. ``entry_pop`` and ``skip`` then select at the last logic level. A word
  that bypasses the queue is also written into the queue's free tail slot, so the queue write no longer waits
  for the pop. The buffer takes ``entry_pop`` as the pop, and two simulation checks stop the run if the
  forwarder pops an empty output register or pops while it skips.
* The event FIFO copies the word read from its EBRs into a fabric register (``rdata``) before it leaves the
  FIFO. The read word and the output register both count toward the depth, so ``count`` and the limits
  computed from it are unchanged. A pop loads the next word in the same cycle as before when the read word is
  full. A word pushed into an empty FIFO appears one core cycle later than before.

Results
-------

.. list-table:: Fmax in MHz, 42ec1b2 against dc0fdf1
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``core_clk``
     - 90.0
     - 93.2, 92.2
     - 100.0, 96.4
     - **89.4**, 95.3
     - 98.8, 102.2
   * - ``tx_clk``
     - 125.0
     - **124.9**, 140.0
     - 141.2, 143.0
     - 140.6, 136.2
     - 125.6, 132.8
   * - ``rgmii_rxc[0]``
     - 125.0
     - 148.2, 142.3
     - 150.9, 159.9
     - 155.1, 154.5
     - 148.7, 148.2
   * - ``rgmii_rxc[1]``
     - 125.0
     - 146.1, 135.8
     - 145.6, 153.0
     - 145.4, 146.2
     - 165.1, 146.4
   * - ``rgmii_rxc[2]``
     - 125.0
     - 141.6, 144.5
     - 142.8, 157.8
     - 145.2, 140.0
     - 147.1, 135.2
   * - ``rgmii_rxc[3]``
     - 125.0
     - 156.3, 139.0
     - 163.5, 146.5
     - 160.9, 151.2
     - 148.4, 159.3
   * - ``qspi_sclk``
     - 50.0
     - 124.6, 116.7
     - 113.7, 111.4
     - 120.5, 122.3
     - 117.3, 118.2
   * - ``osc_clk``
     - 11.2
     - 167.7, 176.9
     - 164.9, 180.0
     - 167.0, 161.3
     - 173.4, 171.7

Every seed now meets every clock. Every seed passes the hold check (75,379 endpoints), the routed crossing
check (120 of 120, and the planted bad list fails as it must) and the I/O register check, and every bitstream
packs. ``check_timing`` passes on all four reports.

The worst ``tx_clk`` path on every seed is now the gray-to-binary conversion of a hold buffer's synchronized
write pointer, a chain of 11 XOR LUTs (6.99 to 7.53 ns)::

    Info:   clk-to-q  0.40  0.40 Source pair_a.inspect_buffer.write_gray_rclk_TRELLIS_FF_Q.Q
    Info:      setup  0.00  7.53 Source pair_a.inspect_buffer.write_gray_rclk_LUT4_D_Z_..._TRELLIS_FF_DI.DI

The worst ``core_clk`` paths are in the trie walkers and the trie arbiter on seeds 1 to 3 (10.37 to 10.85 ns)
and in the meter engine's event-room logic on seed 4 (9.78 ns). None of them passes through the changed
logic. Seed 1 keeps only 2.2 MHz on ``core_clk``.

Out of context
--------------

``flow/ooc.sh`` cannot time the forwarder's pop into the hold buffer when it places the buffer alone,
because the pop then comes from a port. The buffer was therefore run with a return forwarder in a wrapper
that was kept in the build folder only (``return_path``, 166.7 MHz, a third above ``tx_clk``), and the event
FIFO was run alone at 120 MHz.

.. list-table:: Out-of-context Fmax in MHz, before and after, seeds 1 and 2
   :header-rows: 1

   * - Module
     - Clock
     - Target
     - Before
     - After
   * - ``return_path``
     - ``tx_clk``
     - 166.7
     - 190.8, 183.3
     - 190.8, 191.4
   * - ``return_path``
     - ``wclk``
     - 166.7
     - 205.6, 193.3
     - 213.5, 211.1
   * - ``meter_event_fifo``
     - ``clk``
     - 120.0
     - 215.2, 217.8
     - 166.7, 164.0

In both ``return_path`` runs the worst path is the EBR read into ``read_data_q``, so these figures do not
show the change. In the full netlist the deepest path into the return buffer's fetch and prefetch registers
fell from 10 to 7 LUT levels, counted after synthesis. The event FIFO had no internal path from its EBRs
before, because its read data left the module straight from the EBRs. After the change its worst path is
the EBR read through the word mux into ``rdata`` (6.00 ns). It uses 206 LUTs and 176 flip-flops, against 203
and 139.

Tests
-----

The frame, host and meter unit testbenches passed in Icarus and Verilator, and ``make lint`` was clean. The
top-level cases event_overflow, drain_reserve, host_flood, line_rate, flood_64, reset_tx, commit_mid_traffic,
meter_torn_record, latency, reset_rx, rxc_stop, decision_timeout and sampler_flood passed in Verilator. The two
new pop checks of the hold buffer each stopped the frame unit testbench on a planted forwarder fault.

Not run
-------

The event FIFO's EBRs are still not constrained to the right region, and the meter engine was not placed
out of context again. The full-size case and the four-state and netlist runs were not repeated at dc0fdf1.
The gray-code chain named above was shortened afterwards in c3161f6, whose seeds are in the release record.
