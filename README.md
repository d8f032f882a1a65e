# mastiff-ddos

Production image of an inline DDoS meter on a Lattice ECP5-85 (LFE5U-85F, speed grade 8, CABGA381). The device
sits between an upstream router and the network it protects as two gigabit bump-in-the-wire pairs over four RGMII
ports. Frames from the upstream side are classified by a 64-entry ternary rule table, their IPv4 source and
destination addresses walk multibit tries of up to 256K prefixes each in one 1M x 36 SRAM, and every hit updates
a token bucket with hit and drop counters in a second SRAM before the frame is cut through or dropped. A refill and
aging walker sweeps all 512K buckets every 100 ms, a quad-SPI host port loads tables with atomic commits and
harvests counters, and a supervisor on the on-chip oscillator bypasses the box within 1 ms of a PLL, clock or
watchdog failure.

The design is described in `doc/specification.rst` and, at the ports and registers, in `doc/interface.rst`. A
board and software team starts from `doc/user_guide.rst`.

## Building and testing

The test command is

    bash .ci/run

It installs the Debian packages it needs, checks that the FPGA tools are present, and runs `make ci UNIT_SIM=verilator`.
That target runs its stages side by side, one per core and at most twelve at a time (`JOBS=<n>` sets another
number): Verilator lint of the whole design, each unit testbench, the reference model's tests (including the three
256K-prefix capacity lists), the pin, hold-check and stamp tests of the flow, each short top-level case of
`tb/top/ci_cases.txt` against the reference model, each planted fault of the testbench and each row of
`tests/mutations.tsv`, synthesis, packing for the device and the structural clock-crossing check. The reference model
and the top-level Verilator model are built once, before the stages that use them. Each stage writes its own log to
`build/logs/<stage>.log`, and a failing stage does not stop the others. The run ends with one line for each stage and
a count of passed and failed stages, and it fails if any stage failed or did not run.

| Target | What it runs |
|---|---|
| `make ci` | the CI set above, side by side (`UNIT_SIM=all` adds Icarus to the unit tests) |
| `make pnr` | place and route on the committed seed inside the floorplan regions, timing, hold, I/O register and routed crossing checks, bitstream |
| `make seeds` | the committed seed (2) and seeds 1, 3 and 4 side by side, with a summary |
| `make model` | the two Murphi ordering models (rumur), outside CI |
| `make unit-use` | resource use of each unit of the requirements' table, from a synthesis that keeps the hierarchy |
| `make full` | the release runs side by side: CI with both simulators, every seed, coverage, the four-state run, the netlist smoke case, the full-size case, the long cases of `tb/top/full_cases.txt`, the compiler churn test, the ordering models and the resource use |

Tools: yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1 and ecppack, Verilator 5.046, Icarus Verilog 13, g++ 12,
python3, and rumur 2025.02.02 from Debian for `make model`. `build/` holds every generated file. Each stage is
redone when the content of its inputs changes (`flow/stamp.sh`).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `pkg` formats, `common` crossing cells, `mac` RGMII and parser, `fwd` hold buffers, forwarders and the dropped-header sampler, `core` lookup path, meter engine and refill walker, `host` quad-SPI port, registers, commit and supervisor, `top` clocks, SRAM controllers and top level |
| `constraints/` | LPF (pins, I/O standards, clocks) and the clock-crossing list |
| `flow/` | synthesis, place and route, floorplan, pin, I/O register, timing, crossing and planted-fault scripts |
| `sim/` | behavioural models of the ECP5 primitives for simulation |
| `tb/` | unit testbenches, the top-level testbench and its PHY, SRAM and quad-SPI host models |
| `model/` | C++17 table compiler, stimulus generator and reference checker, with its own and independent tests |
| `murphi/` | ordering models of the meter pipeline and the table commit |
| `tests/` | named top-level cases, bad inputs for the flow checks and the planted-fault table |
| `doc/` | user guide, specification, interface, review table, pins, clocks, timing budgets, floorplan, verification, model |
| `runs/` | records of the runs that decided something, with report excerpts and placement pictures |

## Status

Release 1.0 is commit 6c9e8f0. Its figures come from one `make full` in a fresh clone of that commit with an empty
`build/`, on 2026-12-21, recorded in `runs/2026-12-21-release-1.0.rst`. Later commits change documents, run records
and, in 12c4f71, the folder of the netlist smoke case's RTL reference run (see Open). Where a figure comes from another
run, the table says so. An earlier run of 42e583f, the first release candidate, missed a clock on every seed and
failed `pll_stop` (`runs/2026-12-21-release-candidate-1.rst`).

### Met

| Requirement | Figure | Commit, run |
|---|---|---|
| Every clock on the committed seed and one other | every seed meets every clock with the floorplan regions on: `core_clk` 92.9, 91.6, 97.5 and 95.5 MHz (target 90) on seeds 2, 1, 3 and 4, `tx_clk` 140.6 to 161.8 (target 125), the receive clocks 148.4 to 194.9 (125), `qspi_sclk` 108.3 to 122.0 (50) and `osc_clk` 167.1 to 194.5 MHz (11.2) | 6c9e8f0, release run (seeds) |
| Every port on its ball and I/O standard | 196 ports on 196 balls in banks 0, 1 (2.5 V), 2, 3, 6, 7 (1.8 V) and 8 (3.3 V); the pin check fails on `tests/cases/pins_bad.lpf` | 6c9e8f0, release run (CI part) |
| I/O registers in the I/O cells | all SRAM address, control, data and clock pins, all RGMII pins (receive with an 18-tap input delay) and the quad-SPI read data, on each of the four routed designs | 6c9e8f0, release run (seeds) |
| Every clock crossing listed, synchronized and bounded | 120 of 120 rows of `constraints/crossings.tsv` in the packed netlist and within their routed bounds on all four seeds; a list with a row removed is caught | 6c9e8f0, release run |
| Hold on every same-clock path, as far as nextpnr's delays allow | 75,739 endpoints on each of the four routed designs, none failing with 0.3 ns of assumed clock skew; worst slack 0.042 ns (RGMII input cells) and 0.108 ns in the fabric; `tests/cases/hold_bad` is caught | 6c9e8f0, release run (seeds) |
| Trie capacity, three 256K-prefix lists within 448K words, walks of at most six reads | nested /24-heavy 452,876, random /24 374,610, random /32 379,862 words; worst walk 4, 4 and 6 reads | 6c9e8f0, release run (model tests) |
| Prefix changes land while traffic flows, also after fragmentation | the 140-prefix change applied ten times to nested24 at 262,000 prefixes lands in one commit each (the old compiler failed at the sixth); 1,000 change sets land on each 256K list (`make -C model churn`) | 6c9e8f0, release run |
| Self-checking top-level testbench against the reference model | 22 of 23 CI cases pass in the release run's CI part (8,028 to 91,088 model checks each) and `vlan_padded`, stopped there by a folder lock (see Open), passes on a rerun in the same clone with 11,532; the 5 long cases of `make full` pass; 12 planted faults in the testbench's own checks are caught | 6c9e8f0, release run |
| Every drop decision and counter equal to the model at full size | `full`: nested24 and random32 at 256K prefixes per trie, six single-prefix floods placed where the refill walker passes, a change-set commit and a reuse-list commit in mid-traffic, and 101 ms of traffic, so one whole 9,000,000-cycle refill pass falls inside it; 8,321,939 checks passed, 0 failed: every decision, all 524,288 records and the harvested events equal to the model, and 2 refills found a packet operation's record in flight (102.6 ms simulated in 10,661 s) | 6c9e8f0, release run |
| 4 us from first bit in to first bit out, at 64 and 1,518 bytes under load | worst 1.89 us (short frames) and 2.02 us (1,518 bytes) in `latency` | 6c9e8f0, release run |
| Refill pass of exactly 9,000,000 core cycles | two full passes of exactly 9,000,000 cycles, intervals of 17 or 18, in the walker unit test | 6c9e8f0, release run |
| Refills that meet packet operations in flight | `meter_torn_record` and `full` require refills whose SRAM read was stale because a packet operation on the same bucket was in flight; `meter_torn_record` has 1 and `full` 2, and the check fails when `flood_64`, which has none, is made to require one | 6c9e8f0, release run |
| Dropped-header sampler, 1,024 x 64 bytes | `sampler_flood`: both ports drop at line rate through nine transmit resets, 1,024 entries read back and equal to the model field by field, 316 samples counted in LOST; `sampler_full` compares all 65,536 data bytes; unit testbench 5,003 checks in Verilator and Icarus, three broken copies caught | 6c9e8f0, release run |
| No host access lost or applied twice | `host_flood`: back-to-back trie and meter accesses during a line-rate flood, every word and record read back equal to the model, nothing refused; `host_refused`: a 17th REUSE refused and flagged with no effect; host unit testbench 4,894 (Icarus) and 5,128 (Verilator) checks | 6c9e8f0, release run |
| Counter events exact with a host that meets the harvest duty (500,000 words a second while EVENT_COUNT is 1,024 or more) | meter unit testbench: the review's narrowed flood loses no event, 4,096 wraps with no harvest lose exactly what the LOST words count; `event_overflow` reaches the full FIFO and LOST words at the top level; harvest simulation at the duty loses none | 6c9e8f0, release run |
| No SRAM bus contention | a free cycle at every change of direction; no contention in any RTL top-level case in Verilator and in the Icarus four-state run (the netlist run cannot check it), and the planted overlap is caught; meter SRAM budget 61.2 M of 63 M accesses a second with the turns | 6c9e8f0, release run |
| Meter records whole across a core reset | `pll_stop` (a core PLL stop with a lost SRAM edge) passes with 22,642 checks; the SRAM controller testbench resets between the two words of a record at three points of the cycle for 1 to 3 edges and finds both new words, and fails 20 checks on the old controller | 6c9e8f0, release run |
| Fail open within 1 ms | relays released 255 ns after the transmit PLL drops lock, 242 ns and 263 ns after the transmit and the core PLL stop their clocks, and for a lapsed 1 ms watchdog 295 ns after the deadline at the oscillator's slow corner and 150 us and 261 us before it at nominal and fast | 6c9e8f0, release run (`pll_fail`, `pll_stop`, `watchdog_lapse` at 0.85, 1.0 and 1.15) |
| Unit testbenches | frame 6,437, host 5,128, lookup 16,988, meter engine 465,324 and walker 1,631,121, sampler 5,003, SRAM controller 64, hold buffer 836,419 and 889,207 (64 and 2,048 entries), event FIFO 342,820 and 986,600 (8 and 4,096 words), core PLL stop 425 checks in Verilator, 0 failed, with Icarus as well; every unit mutant caught | 6c9e8f0, release run |
| Reference model tests and independent model tests | 182 passed and 42 passed, 0 failed | 6c9e8f0, release run |
| Planted faults in the design and constraints | 4 of 4 caught (`tests/mutations.tsv`) | 6c9e8f0, release run |
| Ordering models | meter pipeline 1,332,128, 579,808 and 383,328 states (three issue rules, the engine's with whole record pairs), commit 6,724,206 states, no error, drain and completion proved | 6c9e8f0, release run (`make model`) |
| Smoke test on the synthesized netlist | `vlan_padded`: 298 result lines equal to the RTL run | 6c9e8f0, release run |
| Four-state run after reset | `vlan_padded` in Icarus: no unknown control output, 11,532 model checks passed | 6c9e8f0, release run |
| Line coverage of the RTL, 90% or more | 98.1% of 2,341 Verilator line points over the CI cases; lowest files `forwarder.sv` 92.8%, `pair_datapath.sv` 95.8%, `hold_buffer.sv` 95.9% | 6c9e8f0, release run |
| Every bitstream packs | all four seeds | 6c9e8f0, release run |
| Quad-SPI read timing at 50 MHz | read data 7.3 ns and the first nibble's output enable 4.9 ns of slack, with the routed enable path of the four seeds (1.08 to 1.91 ns) and assumed pad, clock-injection and host figures | 6c9e8f0, release run (seeds, `flow/io_paths.py`), I/O timing budgets |
| CI within about twenty minutes | `bash .ci/run` from an empty `build/` and an empty HOME passed in 381 s at 12c4f71 (58 of 58 stages) and in 290 s at 0b6f7a6 (55 stages), each while a full-size case and other runs shared the 15-core machine, against 1,604 s with the stages one after another | 12c4f71 and 0b6f7a6, `bash .ci/run` in fresh clones |

### Resources

The requirements' LUT and EBR counts are estimates, not targets. The table is `make unit-use` of the release run: a
synthesis that keeps the hierarchy, whose totals differ slightly from the flat netlist (23,003 LUT4, 1,508 carry cells,
30,115 flip-flops and 70 EBRs; 31,127 of 83,640 logic cells after placement on the committed seed). LUT equivalents
count a carry cell as 2 LUTs and a distributed RAM cell as 6. No multiplier is used.

| Unit | Estimate, LUTs | LUT4 | CCU2C | DPR16X4 | LUT equivalents | Flip-flops | Estimate, EBRs | EBRs |
|---|---|---|---|---|---|---|---|---|
| RGMII MAC, IPv4 parser, port counters | 4 x 2,800 | 1,977 | 566 | 76 | 3,565 | 3,992 | 4 x 4 | 0 |
| Cut-through hold buffer and forwarder | 2 x 2,000 | 3,306 | 392 | 66 | 4,486 | 2,200 | 2 x 4 | 8 |
| Rule classifier | 2 x 2,400 | 9,237 | 0 | 27 | 9,399 | 13,903 | 2 x 0 | 0 |
| Trie walker, first levels in block RAM | 2 x 5,500 | 1,631 | 74 | 188 | 2,907 | 1,027 | 2 x 16 | 22 |
| SRAM controller and arbiter | 2 x 1,400 | 671 | 0 | 0 | 671 | 1,400 | 2 x 2 | 0 |
| Meter and counter engine with hazard forwarding | 1 x 6,500 | 5,353 | 221 | 342 | 7,847 | 5,429 | 1 x 8 | 8 |
| Refill and aging walker | 1 x 2,500 | 19 | 22 | 0 | 63 | 58 | 1 x 4 | 0 |
| Register bus, shadow-table commit, counter harvest | 1 x 3,500 | 690 | 28 | 0 | 746 | 754 | 1 x 10 | 0 |
| Dropped-header sampler, 1,024 x 64 bytes | 1 x 1,800 | 1,166 | 125 | 0 | 1,416 | 1,652 | 1 x 32 | 32 |
| Supervisor, clocks, LED chain and top level | - | 308 | 96 | 0 | 500 | 342 | - | 0 |
| total | 48,100 | 24,358 | 1,524 | 699 | 31,600 | 30,757 | 114 | 70 |

The classifier holds both banks of 64 rules in flip-flops, far above its estimate, while each trie walker keeps its
first levels in EBRs and small LUT RAM, and the refill arithmetic lives in the meter engine.

### Open

Each item is a target not met, a test that fails, a part not built or a weakness found, with its figure and cause.

| Item | State and reason |
|---|---|
| Full-size case run time | the full-size case takes about three hours in Verilator on a shared machine, so only `make full` runs it; random24 is not run on the RTL |
| CI stage in the release run | the CI part of the release run failed 1 of 58 stages: `vlan_padded` stopped on a folder lock held by the netlist part's RTL reference run of the same case; it passed on a rerun in the same clone (11,532 checks), and 12c4f71 gives the reference run a folder of its own |
| `core_clk` margin | the committed seed keeps 2.9 MHz and seed 1 only 1.6 MHz above 90 MHz; the worst paths run from the register file's request registers into its trie address register (seed 1) and into the host request handshake (seeds 2 and 4), with 8.3 to 8.7 ns of their 10.5 to 10.9 ns in routing, and inside the destination trie walker (seed 3). The register file's request registers are not kept in a floorplan region; the meter engine alone out of context runs at 120.5 to 129.1 MHz, just above a third of margin |
| RGMII receive window | 0.24 ns of setup and hold at the worst corner with the PHY receive delay off and 18 taps, entirely on assumed tap and clock-network figures; the tap count must be measured on a board |
| Hold analysis | the fabric check uses nextpnr's single route-delay estimate and an assumed 0.3 ns clock skew; paths between clocks are bounded from above only |
| Write replay depth | the SRAM controllers replay their last 5 writes after a core reset; `pll_stop` and the core PLL stop testbench need all 5 (with 4 the testbench fails for a stop right after word 0 of the third record in a row), and the specification's figure of 3 damaged cycles was not rederived |
| Refill pacing margin | in the meter testbench a refill waited at most 13 cycles (Icarus) and 12 (Verilator) for issue against the testbench's bound of 16, now that word 1 of a record always follows word 0; starvation beyond the testbench's streams was not measured |
| Replay after a clock stop | the write replay assumes that the core reset asserts before a stopped core clock returns, which the supervisor's timing gives but the specification does not state; a clock that returns first is not covered |
| Hold buffer pop | the hold buffer no longer guards its pop in hardware; a forwarder that popped an empty entry or during a skip is caught only by simulation checks |
| MDIO management | no MDIO master is built; the PHYs run on their straps |
| Later peak-rate change | the record keeps the 19-bit peak field and the profile two reserved words; the meter SRAM budget with bus turns is 61.2 M of 63 M accesses a second, so 1.8 M are left, and a host writing records at the port's full rate during a two-port flood would exceed 63 M; the change itself was not tried |
| Ordering models cut down | the pipeline model reaches three operations in flight against about five in the RTL; larger sizes did not finish within the time limit |
| Dropped-header sampler limits | frames whose decision was lost without a time-out are not sampled (copying them broke the 4 us bound); the host reads out at most about 265,000 entries a second, 8.9% of a two-port flood of dropped minimum frames |
| Trie growth under churn | after 1,000 random change sets the churned nested24 trie takes 462,160 words, above 458,752, so its copy-on-write reserve is 62,128 words; all changes still land |
| Checker leniency | cases with a reset, an RXC stop, a PLL failure or a watchdog lapse accept missing frames, missing samples and a record lost at a core reset; the sampler check cannot predict time-outs and overruns |
| Event FIFO placement | the event FIFO's EBRs are not constrained to a floorplan region; its read word is registered in the fabric, so a far placement no longer reaches the register file |
