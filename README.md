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

Release 1.0 is commit 42e583f. Its figures come from one `make full` in a fresh clone of that commit with an empty
`build/`, on 2026-12-21, recorded in `runs/2026-12-21-release-1.0.rst`. Later commits change documents, the
`make full` log folder, the committed seed and the two timing fixes named in the Open table, whose own runs are
named there. Where a figure comes from another run, the table says so.

### Met

| Requirement | Figure | Commit, run |
|---|---|---|
| Every port on its ball and I/O standard | 196 ports on 196 balls in banks 0, 1 (2.5 V), 2, 3, 6, 7 (1.8 V) and 8 (3.3 V); the pin check fails on `tests/cases/pins_bad.lpf` | 42e583f, release run (CI part) |
| I/O registers in the I/O cells | all SRAM address, control, data and clock pins, all RGMII pins (receive with an 18-tap input delay) and the quad-SPI read data, on each of the four routed designs | 42e583f, release run (seeds) |
| Every clock crossing listed, synchronized and bounded | 120 of 120 rows of `constraints/crossings.tsv` (the sampler's included) in the packed netlist and within their routed bounds on all four seeds; a list with a row removed is caught | 42e583f, release run |
| Hold on every same-clock path, as far as nextpnr's delays allow | 75,026 endpoints on each of the four routed designs, none failing with 0.3 ns of assumed clock skew; worst slack 0.042 ns (RGMII input cells) and 0.108 ns in the fabric; `tests/cases/hold_bad` is caught | 42e583f, release run (seeds) |
| Trie capacity, three 256K-prefix lists within 448K words, walks of at most six reads | nested /24-heavy 452,876, random /24 374,610, random /32 379,862 words; worst walk 4, 4 and 6 reads | 42e583f, release run (model tests) |
| Prefix changes land while traffic flows, also after fragmentation | the 140-prefix change applied ten times to nested24 at 262,000 prefixes lands in one commit each (the old compiler failed at the sixth); 1,000 change sets land on each 256K list (`make -C model churn`) | 42e583f, release run |
| Self-checking top-level testbench against the reference model | 22 of 22 CI cases pass in Verilator (8,029 to 91,088 model checks each), and 6 of the 7 long cases of `make full` (`pll_stop` fails, see Open); 12 planted faults in the testbench's own checks are caught | 42e583f, release run |
| Every drop decision and counter equal to the model at full size | `full`: nested24 and random32 at 256K prefixes per trie, six single-prefix floods placed where the refill walker passes, a change-set commit and a reuse-list commit in mid-traffic, and 101 ms of traffic, so one whole 9,000,000-cycle refill pass falls inside it; 8,321,938 checks passed, 0 failed: every decision, all 524,288 records and the harvested events equal to the model (102.6 ms simulated in 11,006 s) | 42e583f, release run |
| 4 us from first bit in to first bit out, at 64 and 1,518 bytes under load | worst 1.89 us (short frames) and 2.02 us (1,518 bytes) in `latency` | 42e583f, release run |
| Refill pass of exactly 9,000,000 core cycles | two full passes of exactly 9,000,000 cycles, intervals of 17 or 18, in the walker unit test | 42e583f, release run |
| Dropped-header sampler, 1,024 x 64 bytes | `sampler_flood`: both ports drop at line rate through nine transmit resets, 1,024 entries read back and equal to the model field by field, 316 samples counted in LOST; `sampler_full` compares all 65,536 data bytes; unit testbench 5,002 checks in Verilator and Icarus, three broken copies caught | 42e583f, release run |
| No host access lost or applied twice | `host_flood`: back-to-back trie and meter accesses during a line-rate flood, every word and record read back equal to the model, nothing refused; `host_refused`: a 17th REUSE refused and flagged with no effect; host unit testbench 4,894 (Icarus) and 5,128 (Verilator) checks | 42e583f, release run |
| Counter events exact with a host that meets the harvest duty (500,000 words a second while EVENT_COUNT is 1,024 or more) | meter unit testbench: the review's narrowed flood loses no event, 4,096 wraps with no harvest lose exactly what the LOST words count; `event_overflow` reaches the full FIFO and LOST words at the top level; harvest simulation at the duty loses none | 42e583f, release run |
| No SRAM bus contention | a free cycle at every change of direction; no contention in any RTL top-level case in Verilator and in the Icarus four-state run (the netlist run cannot check it), and the planted overlap is caught; meter SRAM budget 61.2 M of 63 M accesses a second with the turns | 42e583f, release run |
| Fail open within 1 ms | relays released 255 ns after the transmit PLL drops lock, 242 ns and 263 ns after the transmit and the core PLL stop their clocks, and for a lapsed 1 ms watchdog 295 ns after the deadline at the oscillator's slow corner and 150 us and 261 us before it at nominal and fast | 42e583f, release run (`pll_fail`, `pll_stop`, `watchdog_lapse` at 0.85, 1.0 and 1.15) |
| Unit testbenches | frame 6,437, host 5,128, lookup 16,988, meter engine and walker 1,631,121, sampler 5,002 checks, 0 failed, with Icarus as well in the release run | 42e583f, release run |
| Reference model tests and independent model tests | 182 passed and 42 passed, 0 failed | 42e583f, release run |
| Planted faults in the design and constraints | 4 of 4 caught (`tests/mutations.tsv`) | 42e583f, release run |
| Ordering models | meter pipeline 1,332,128, 579,808 and 417,072 states (three orderings), commit 6,724,206 states, no error, drain and completion proved | 42e583f, release run (`make model`) |
| Smoke test on the synthesized netlist | `vlan_padded`: 298 result lines equal to the RTL run | 42e583f, release run |
| Four-state run after reset | `vlan_padded` in Icarus: no unknown control output, 11,532 model checks passed | 42e583f, release run |
| Line coverage of the RTL, 90% or more | 98.1% of 2,276 Verilator line points over the 22 CI cases; lowest files `forwarder.sv` 92.8%, `hold_buffer.sv` 95.3%, `pair_datapath.sv` 95.8% | 42e583f, release run |
| Every bitstream packs | all four seeds | 42e583f, release run |
| Quad-SPI read timing at 50 MHz | read data 7.3 ns and the first nibble's output enable 4.4 ns of slack, with the routed enable path of the four seeds (1.19 to 2.40 ns) and assumed pad, clock-injection and host figures | 42e583f, release run (seeds), I/O timing budgets |


### Resources

The requirements' LUT and EBR counts are estimates, not targets. The table is `make unit-use` of the release run: a
synthesis that keeps the hierarchy, whose totals differ slightly from the flat netlist (22,805 LUT4, 1,508 carry cells,
29,688 flip-flops and 70 EBRs; 30,929 of 83,640 logic cells after placement). LUT equivalents count a carry cell as 2
LUTs and a distributed RAM cell as 6. No multiplier is used.

| Unit | Estimate, LUTs | LUT4 | CCU2C | DPR16X4 | LUT equivalents | Flip-flops | Estimate, EBRs | EBRs |
|---|---|---|---|---|---|---|---|---|
| RGMII MAC, IPv4 parser, port counters | 4 x 2,800 | 1,977 | 566 | 76 | 3,565 | 3,992 | 4 x 4 | 0 |
| Cut-through hold buffer and forwarder | 2 x 2,000 | 3,302 | 392 | 66 | 4,482 | 2,076 | 2 x 4 | 8 |
| Rule classifier | 2 x 2,400 | 9,238 | 0 | 27 | 9,400 | 13,903 | 2 x 0 | 0 |
| Trie walker, first levels in block RAM | 2 x 5,500 | 1,624 | 74 | 188 | 2,900 | 1,027 | 2 x 16 | 22 |
| SRAM controller and arbiter | 2 x 1,400 | 435 | 0 | 0 | 435 | 1,174 | 2 x 2 | 0 |
| Meter and counter engine with hazard forwarding | 1 x 6,500 | 5,196 | 221 | 342 | 7,690 | 5,349 | 1 x 8 | 8 |
| Refill and aging walker | 1 x 2,500 | 19 | 22 | 0 | 63 | 58 | 1 x 4 | 0 |
| Register bus, shadow-table commit, counter harvest | 1 x 3,500 | 696 | 28 | 0 | 752 | 754 | 1 x 10 | 0 |
| Dropped-header sampler, 1,024 x 64 bytes | 1 x 1,800 | 1,175 | 125 | 0 | 1,425 | 1,593 | 1 x 32 | 32 |
| Supervisor, clocks, LED chain and top level | - | 308 | 96 | 0 | 500 | 342 | - | 0 |
| total | 48,100 | 23,970 | 1,524 | 699 | 31,212 | 30,268 | 114 | 70 |

The classifier holds both banks of 64 rules in flip-flops, far above its estimate, while each trie walker keeps its
first levels in EBRs and small LUT RAM, and the refill arithmetic lives in the meter engine.

### Open

Each item is a target not met, a test that fails, a part not built or a weakness found, with its figure and cause.

| Item | State and reason |
|---|---|
| Every clock on the committed seed and one other | not met by release 1.0: every seed misses one clock. `rgmii_rxc[2]` reaches 119.4, 119.2 and 122.7 MHz on seeds 1, 3 and 4 (target 125) on paths from pair B's frame-end queue into its hold-buffer EBR, which sits in EBR row 22 far from its write logic because the sampler's 32 EBRs share that row; `tx_clk` reaches 117.1 and 117.5 MHz on seeds 2 and 4 inside the sampler's byte-taking logic, which spreads between the two forwarders. `core_clk` meets 90 MHz on every seed (95.6 to 97.0). Earlier attempts: removing the reset from the FIFO read paths (reverted), keeping synchronizers apart (removed the old tx_clk path), floorplan regions (seeds 1 and 2 met every clock before the sampler joined). After the release, commit 551e456 registers the hold-buffer storage write and the sampler's inputs: seeds 2 and 4 then meet every clock (`core_clk` 100.0 and 98.8, `tx_clk` 141.2 and 125.6, every receive clock above 141 MHz), seed 1 misses `tx_clk` at 124.9 and seed 3 misses `core_clk` at 89.4 MHz, and the committed seed is 2 from 775a078 on (`runs/2026-12-21-pnr-timing-fix.rst`). The full-size case and the other release runs were not repeated at 551e456, so the release figures stay those of 42e583f |
| Torn meter record at a core reset (review table F10) | a core reset between the two writes of one record leaves word 0 new and word 1 old; `pll_stop` fails 2 record checks on it (make full). The meter engine would have to hand both words to the SRAM controller as one request |
| RGMII receive window | 0.24 ns of setup and hold at the worst corner with the PHY receive delay off and 18 taps, entirely on assumed tap and clock-network figures; the tap count must be measured on a board |
| Hold analysis | the fabric check uses nextpnr's single route-delay estimate and an assumed 0.3 ns clock skew; paths between clocks are bounded from above only |
| MDIO management | no MDIO master is built; the PHYs run on their straps |
| Later peak-rate change | the record keeps the 19-bit peak field and the profile two reserved words; the meter SRAM budget with bus turns is 61.2 M of 63 M accesses a second, so 1.8 M are left, and a host writing records at the port's full rate during a two-port flood would exceed 63 M; the change itself was not tried |
| Ordering models cut down | the pipeline model reaches three operations in flight against about five in the RTL; larger sizes did not finish within the time limit |
| Dropped-header sampler limits | frames whose decision was lost without a time-out are not sampled (copying them broke the 4 us bound); the host reads out at most about 265,000 entries a second, 8.9% of a two-port flood of dropped minimum frames |
| Full-size case run time | the full-size case takes about three hours in Verilator on a shared machine, so only `make full` runs it; random24 is not run on the RTL |
| Trie growth under churn | after 1,000 random change sets the churned nested24 trie takes 462,160 words, above 458,752, so its copy-on-write reserve is 62,128 words; all changes still land |
| Checker leniency | cases with a reset, an RXC stop, a PLL failure or a watchdog lapse accept missing frames, missing samples and a record lost at a core reset; the sampler check cannot predict time-outs and overruns |
| CI time | `bash .ci/run` passed at 551e456 in 1,767 s (29 minutes) and at 58b51a9 in 1,701 s, both while the full-size case and other jobs shared the machine; the CI list grew to 22 top-level cases. Above the twenty-minute aim |
