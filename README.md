# meerschaum-demod

The VL-SNR header acquisition and spread-frame demodulator of a DVB-S2X mobile satellite terminal chip, implemented RTL to GDS in IHP SG13G2 at 115.2 MHz. It searches the 990-symbol extended header over 64 timing offsets and 64 frequency hypotheses with four copies of one hardened hypothesis engine, 4,096 accumulator cells in eight two-port banks behind a fixed-rotation crossbar, then tracks and demodulates the spread frame and sends soft bits to the LDPC decoder. Control is AXI4-Lite on a 57.6 MHz register clock gated from the core clock.

<img src="doc/images/demod_routed.png" alt="Routed block: the north engines at the north edge with the control strip under them, eight banks around the crossbar channel with the wires in the three bank gaps, the south engines, the sample SRAM in the north-west corner, the symbol buffers in the south-east and the keep-out at the north-east corner" width="640">

The routed block (run demod-r6): the two north engines at the north edge with the control strip under them, the eight accumulator banks facing each other across the crossbar channel, with the wires that cross the bank rows in the three gaps, the two south engines, the sample SRAM in the north-west corner, the symbol buffers in the south-east, and the keep-out hatched at the north-east corner. Metal5 is drawn over the other layers. The placed pictures are doc/images/demod_placed.png and doc/images/engine_placed.png, and the routed engine doc/images/engine_routed.png.

## Status

The design is not signed off. The RTL is frozen (see below). The engine is signed off: `signoff` gives SIGNOFF PASS at its level (run engine-f3, and again on both levels' rebuilds from synthesis, engine-f6 and engine-f7); two rebuilds with the same flow and inputs gave two layouts that differ in their antenna diodes only, both signed off, so the engine's detailed route is not repeatable (runs/engine-f4.rst). The top goes through every stage with make: placement estimates scaled to extraction, the engines' input budgets in its SDC, a clock tree kept off detours round the SRAM rows with the SRAMs clocked with the registers that capture their read data, gap buffers for nets that cross a bank row, a repair stage on its routed database that takes its own new nets through the gaps or along L guides and corridors, a second route of the nets that the repair leaves shorted, and an ECO on the final database with margins for sign-off's RC scaling.

The top's last sign-off of a final database gives SIGNOFF OPEN (run demod-r14, commit 698e786, on demod-r11's final database, commit c51d8eb): 27 checks pass, routing, DRC, LVS, antennas, IR drop and recovery among them, and three stay open with small misses: slack (setup -0.057 ns at slow at 2 endpoints; hold passes at every corner in both modes), clocks (one clock pin at 529 ps of slew at typ against 150 ps) and electrical (12 slew and 2 capacitance pins at slow on long nets). Every open item is a row of `signoff/pending` with that run's figure. The current flow (commits 52eb069 and 0a3d49b) has no sign-off of a final top database yet. Its latest build, run demod-r18 (runs/demod-r18.rst: demod-r17's databases from synthesis to the repair stage's hold sessions, commit 4fa2ac6, then the repair stage's final session of 52eb069), was signed off at the repair stage's second route, before the ECO: setup -0.065 ns at slow at 1 endpoint, no slew or capacitance miss, no clock slew miss, and the misses that the ECO is there to mend (hold in shift on AXI inputs, -0.160 ns at fast; the register clock's two 16-load tree nets over the fanout limit), with 23 routing markers (Metal4 and Metal5 shorts of a few nets in the south control strip and over bank 5) that fail routing and LVS. The ECO on that database did not end: its routes left more markers than they were given (28, then 186 after its antenna rounds) and it was stopped; commit 0a3d49b takes the second route's guides through the gaps, which on demod-r18's database routed the same 9 nets with 0 markers (against 23) and left 3 antenna violations that the second route does not repair; that database was not timed or signed off. The history of earlier runs is in runs/README.rst. Figures come from the runs named in the last column and the commits those records give.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV and 260 ps | 8.68 ns | engine +2.009 ns, signed off; top -0.057 ns at slow (2 endpoints, TNS -0.08 ns), +1.669 ns at typ, +2.284 ns at fast; recovery +1.592 ns at slow | engine-f3, demod-r14 |
| Hold at slow and fast, 50 ps | met | engine +0.039 ns; top +0.118 ns at slow, +0.071 ns at typ, +0.027 ns at fast; in shift +0.118, +0.075 and +0.006 ns | engine-f3, demod-r14 |
| Register clock | 17.36 ns, gated from `clk` | a generated clock on the gate; its registers arrive at 3.732 ns at slow against 3.611 ns for the rest, and its port skew is 0.030 ns; its tree passes the fanout limit of 8 after the ECO splits the tree builder's two 16-load nets | demod-r14 |
| Scan shift clock | 40 ns | the engine's two chains and the top's eight (1,044 or 1,045 flops each, with 12 lockup latches) flush in shift at 40 ns on the final netlists; shift setup +17.580 ns, port skew 0.341 ns against 1.2 | demod-r14 |
| Port budgets | samples 3.5, soft bits 4.8, irq 4.3, AXI 7.8 ns | `sdc`, `constrained` and `exceptions` pass at both levels; the top's SDC bounds every engine input to 3.5 ns; in flat timing engine 3's `cfg_` (3.838 ns) and engine 2's `cfg_` (3.579 ns) still miss at slow, and inputs of engines 0 to 2 arrive up to 0.175 ns early at fast | engine-f3, demod-r14 |
| Starting utilization | 52% | engine 52.0%; top 51.8% flat, keep-out excluded | demod-r5 |
| Outline | 1.6:1, fixed at RTL freeze | 3152 x 1970 um (6.21 mm2), keep-out 788 x 788 um at the north-east corner | demod-r5 |
| Channels between partitions | at most 40 um | 39.84 um between the engines of each row | demod-r5 |
| Bank read latency | six cycles from every bank | checked at the ports for all 32 engine-bank pairs by the bench run `test=latency`; flat timing on the final files: requests meet setup and hold in every pair, and every hold passes; return setup misses in the 4 pairs of bank 2 by 0.025 ns at the SRAM read into S4 ([latency table](doc/handoff/latency_table.rst)) | bench, demod-r14 |
| Throughput | one segment in 1,024 cycles | `FIGURE segment_cycles 1024` | bench `test=workload` |
| Static IR drop | 3% (2% top, 1% engine) | engine 0.038%, top 0.194%, added 0.232% | engine-f3, demod-r14 |
| DRC and LVS | clean | clean at both levels | engine-f3, demod-r14 |
| Cells | about 15,000 an engine, 16,000 top | engine 15,849 (14,970 without buffers and ties); top 27,845 (25,272) | engine-f3, demod-r14 |

Closed: the specification, interface and review documents; the reference model; the RTL, frozen; the testbench (12 runs pass at both levels; coverage 99.7% of lines and 99.1% of branches at the top, in CI; mutants 29 of 30 and 14 of 20 in control at the engine, 27 of 30 and 17 of 20 at the top); the flow through every stage at both levels with make; the engine's sign-off (engine-f3's layout, again with the abstract's antenna figures as engine-f5); at the top, routing, DRC, LVS, antennas, recovery, hold at every corner in both modes, fanout, the drop, the scan flush, the strict antenna reading, the shift port skew and the floorplan and pin targets. Open, with their figures in `signoff/pending`: at the top, setup at slow at 2 endpoints, slew and capacitance on long nets, the clock slew at typ on 1 pin, the engines' input budgets at engines 2 and 3 (slow) and 0 to 2 (fast) in flat timing, return setup of bank 2 in the latency table, and the clock at the boundary of engines 0 and 1 with the clk pins' spread. Known weaknesses, listed in runs/demod-r6.rst to runs/demod-r10.rst: the repair after routing and its ECO time the nets they create without wires, and keep fixed margins of 0.08 ns for hold and 0.1 ns for setup from the time when they read the nominal extraction (since commit 44de29c they read sign-off's scaled one); demod-r14's slew and capacitance misses are on nets detoured round the bank rows, and the strong buffers that its ECO meant for them were never inserted (the pin lookup fault above); and the L corridors that keep its detoured nets off the banks are laid by rule rather than by the global router; on demod-r10's final database 63 tree nets have a load over 300 um from its driver; the tree stage's hold repair still puts 1,473 buffers on the tree (demod-r8: 1,091); global route overflow is about 855 and bank crossings are mended after the global route; the engine's detailed route is not repeatable; demod-r10 to demod-r15 ran by hand with make's commands, demod-r16 and demod-r17 ran from synthesis with make but neither reached the end, demod-r18 took demod-r17's databases and ran its later sessions by hand with make's commands, and make signoff has not run end to end in one invocation; the detailed router's last iterations, where it builds one worker over the merged guides of each marker's nets, ran one worker alone for 15 to 45 minutes at a time in demod-r17 and demod-r18 (about an hour of demod-r18's repair stage); the repair stage's new nets crowd the 50 um south control strip between engines 2 and 3 and banks 4 to 7, where demod-r18's last markers lie; the sample SRAM's clock arrives 0.33 ns after its capture registers' mean at slow (4.314 against 3.987 ns, demod-r18), for want of a tree net near it that arrives earlier. The top's signed-off figures of a final database, own checks and routed picture are from run demod-r14 (commit 698e786, on demod-r11's final database: commit c51d8eb, the tree stage from commit 2a82511 and the stages up to the repair stage's hold sessions from ed2755e, as run demod-r10), the engine's from runs engine-f3, engine-f4 and engine-f5 (commit 39e0dc0).

### RTL freeze

The RTL is frozen at this point. It has the planned hypothesis count of 16, and the outline that 52% gives is 3152 x 1970 um. A later RTL change needs a reason from a report, a review or a failing test, named in its commit. Changed since the freeze: `rtl/sample_buffer.sv` keeps the sample counter's incremented count as a net of its own, for the sign-off timing report of run demod-r7 (`sample_valid` to `next_count[26]`, -0.979 ns at slow), commit b9124a5; the function is unchanged and the bench, coverage and mutant runs of CI pass on it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the checks that CI runs (about 20 minutes on 15 cores) |
| `make engine` | Engine: synthesis, floorplan, scan flops, power grid, placement and its abstract and timing views |
| `make demod` | Assembled block through placement, on the engine's views |
| `make engine-final`, `make demod-final` | A level through routing, at the top the repair on the routed database, and its GDS |
| `make signoff` | Both levels to GDS, `signoff run` at each level, and the project's own checks |
| `make handoff` | Collects the hand-off views in build/handoff/: GDS, netlists, SPEF, SDC, the engine's LEF and Liberty, and the edge pin orders |
| `make images`, `make images-routed` | Layout pictures of the placed and of the routed levels in doc/images/ |
| `make check-floorplan` | Holds both placed levels to the floorplan and scan targets |
| `python3 model/check_model.py` | Self-checks of the reference model |
| `python3 model/make_cases.py` | Regenerates the vectors in tests/cases/ from the model |

The project needs these installed tools: `signoff` (the sign-off command, version 1.6), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT` with OpenROAD-flow-scripts' platform files under `$FLOW_HOME`. `scripts/install_tools.sh` checks for them and installs the Debian packages that are missing. `build/` holds every generated file and is not committed.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Targets, plan, floorplan and clocking, with the derived sizes and margins |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and the exact arithmetic, enough to verify from |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | Units and the cycle timing between them |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and the test or run that covers each |
| [runs/README.rst](runs/README.rst) | Run table and the records of the runs that decided something |
| [tests/cases/README.rst](tests/cases/README.rst) | Test vectors and how they are made |
