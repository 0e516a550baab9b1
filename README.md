# meerschaum-demod

The VL-SNR header acquisition and spread-frame demodulator of a DVB-S2X mobile satellite terminal chip, implemented RTL to GDS in IHP SG13G2 at 115.2 MHz. It searches the 990-symbol extended header over 64 timing offsets and 64 frequency hypotheses with four copies of one hardened hypothesis engine, 4,096 accumulator cells in eight two-port banks behind a fixed-rotation crossbar, then tracks and demodulates the spread frame and sends soft bits to the LDPC decoder. Control is AXI4-Lite on a 57.6 MHz register clock gated from the core clock.

<img src="doc/images/demod_routed.png" alt="Routed block: the north engines at the north edge with the control strip under them, eight banks around the crossbar channel with the wires in the three bank gaps, the south engines, the sample SRAM in the north-west corner, the symbol buffers in the south-east and the keep-out at the north-east corner" width="640">

The routed block (run demod-r19): the two north engines at the north edge with the control strip under them, the eight accumulator banks facing each other across the crossbar channel, with the wires that cross the bank rows in the three gaps, the two south engines, the sample SRAM in the north-west corner, the symbol buffers in the south-east, and the keep-out hatched at the north-east corner. Metal5 is drawn over the other layers. The placed pictures are doc/images/demod_placed.png and doc/images/engine_placed.png, and the routed engine doc/images/engine_routed.png.

## Status

Both levels are signed off: `signoff` gives SIGNOFF PASS at each level. The RTL is frozen (see below).

- Engine: run engine-f8 (commit 57fb05f, the engine rebuilt from its floorplan), SIGNOFF PASS with 27 checks, as engine-f3, engine-f6 and engine-f7 before it; rebuilds with the same flow and inputs give one of two layouts, which differ in their antenna diodes (runs/engine-f4.rst), so the engine's detailed route is not repeatable. Engine-f9 (commit c7526d1, from the tree stage) gave a DEF identical to engine-f8's and SIGNOFF PASS again.
- Top: run demod-r19 (runs/demod-r19.rst), SIGNOFF PASS with 30 checks: demod-r18's final-session database (demod-r17's stages from synthesis at commit 4fa2ac6, the repair stage's final session at commit 52eb069) taken through the second route with gap corridors and the ECO's four sessions with the code of commit 57fb05f, by hand with make's commands, and signed off with engine-f8's views, whose abstract is engine-f7's byte for byte. Setup +0.297 ns at slow, hold met at every corner in both modes (worst +0.004 ns at fast), no slew, capacitance, fanout or clock miss, routing, DRC, LVS and antennas clean, IR drop 0.211%. `signoff/pending` holds no sign-off row; its two rows are the project's own checks: the engines' port budgets in flat timing, and the top's scan flush, whose chain report of that build was lost.

The top's database is not one make invocation's, and the current flow differs from the one that built it: commit beba1dc gives the south strip between the south engines and banks 4 to 7 20 um more (70 um between the engines and the banks), inside the same outline; commit c7526d1 brings back tree buffers that the tree builder leaves outside the core; commit 40da125 makes each session of the repair stage a make target, so that a stopped build takes up again after the last session that ended; and commit 140dfd3 takes the second route round the symbol buffers. A build from the floorplan with the first two (run demod-r20, runs/demod-r20.rst) reached global route with an overflow of 199 (demod-r17: 599), routed in detail to 0 markers, antennas included, in 63 minutes on 8 threads (demod-r17: 83 minutes), and left after the repair stage's final session setup -0.229 ns at slow and 28 shorts of one net over the upper symbol buffer, which the second route of 140dfd3 cleared (0 markers) where the earlier one left 12. Make at 140dfd3 ran the repair stage again from its extraction, repeated the final session's figures and routed that net clean with the new second route; the ECO and sign-off have not run, and the next build starts from the ECO's first route. The history of earlier runs is in runs/README.rst. Figures come from the runs named in the last column and the commits those records give.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV and 260 ps | 8.68 ns | engine +1.883 ns, top +0.297 ns at slow, +1.601 ns at typ, +2.246 ns at fast; signed off at both levels | engine-f8, demod-r19 |
| Hold at slow and fast, 50 ps | met | engine +0.039 ns; top +0.152 ns at slow, +0.052 ns at typ, +0.004 ns at fast, the same in shift | engine-f8, demod-r19 |
| Register clock | 17.36 ns, gated from `clk` | a generated clock on the gate; its registers arrive at 3.940 ns at slow against 3.963 ns for `clk`'s; its tree passes the fanout limit of 8 after the ECO split the tree builder's two 16-load nets | demod-r19 |
| Scan shift clock | 40 ns | the engine's two chains and the top's eight (1,044 or 1,045 flops each, with lockup latches) trace from scan_in to scan_out and flush bit for bit in shift at 40 ns on the final netlists; the top's chains were not compared with their chain report, which was lost; shift setup +17.731 ns, port skew 0.314 ns against 1.2 | demod-r19 |
| Port budgets | samples 3.5, soft bits 4.8, irq 4.3, AXI 7.8 ns | `sdc`, `constrained` and `exceptions` pass at both levels; the top's SDC bounds every engine input to 3.5 ns; in flat timing engine 3's `cfg_` (3.628 ns) and `eng_` (3.547 ns) still miss at slow, and at fast inputs of engines 1 and 2 arrive up to 0.126 ns early and outputs of engines 2 and 3 need up to 0.065 ns of hold beyond their budget | engine-f8, demod-r19 |
| Starting utilization | 52% | engine 52.0%; top 51.8% flat, keep-out excluded | demod-r5 |
| Outline | 1.6:1, fixed at RTL freeze | 3152 x 1970 um (6.21 mm2), keep-out 788 x 788 um at the north-east corner | demod-r5 |
| Channels between partitions | at most 40 um | 39.84 um between the engines of each row | demod-r19 |
| Bank read latency | six cycles from every bank | checked at the ports for all 32 engine-bank pairs by the bench run `test=latency`; flat timing on the final files: every pair meets setup and hold at both corners, worst return setup +0.337 ns at slow ([latency table](doc/handoff/latency_table.rst)) | bench, demod-r19 |
| Throughput | one segment in 1,024 cycles | `FIGURE segment_cycles 1024` | bench `test=workload` |
| Static IR drop | 3% (2% top, 1% engine) | engine 0.038%, top 0.211%, added 0.249% | engine-f8, demod-r19 |
| DRC and LVS | clean | clean at both levels | engine-f8, demod-r19 |
| Cells | about 15,000 an engine, 16,000 top | engine 15,849 (14,970 without buffers and ties); top 27,845 (25,272) | engine-f8, demod-r19 |

Closed: the specification, interface and review documents; the reference model; the RTL, frozen; the testbench (12 runs pass at both levels; coverage 99.7% of lines and 99.1% of branches at the top, in CI; mutants 29 of 30 and 14 of 20 in control at the engine, 27 of 30 and 17 of 20 at the top); the flow through every stage at both levels with make; sign-off at both levels (engine-f8, demod-r19); the top's latency table, floorplan and pin targets, engine boundary skew and clk pin spread, and the strict antenna reading on demod-r19's files. Open, with their figures in `signoff/pending`: the engines' input budgets at engine 3 (slow) and engines 1 to 3 (fast) in flat timing, and the comparison of the top's traced scan chains with their chain report. Open without a row, since sign-off passes on demod-r19: the top built by the current flow and signed off (demod-r20 was not taken to sign-off). Known weaknesses: demod-r19's database came from four invocations by hand with make's commands on two flows' code, and make signoff has not run end to end in one invocation; the repair after routing and its ECO time the nets they create without wires, and keep fixed margins of 0.08 ns for hold and 0.1 ns for setup; the L corridors that keep detoured nets off the banks are laid by rule rather than by the global router; the tree stage's hold repair put 1,473 buffers on the tree in demod-r10; the engine's detailed route is not repeatable; the detailed router's last iterations, where it builds one worker over the merged guides of each marker's nets, ran one worker alone for 15 to 45 minutes at a time in demod-r17 and demod-r18 and twice in demod-r19's first ECO route (12 and 13 minutes of its antenna round's 33); the sample SRAM's clock arrives 0.33 ns after its capture registers' mean at slow (demod-r18), for want of a tree net near it that arrives earlier; the ECO's shift-mode hold session read +0.015 ns at fast on its input in demod-r19, where sign-off had read -0.160 ns on demod-r18's database before the second route and the ECO's first route (which routed 14 nets again); the gap was not traced: with two corners loaded the SDC picks another reference register for the port budgets than with one (on demod-r19's final database acc_cell[10] against acc_cell[0]), but those two arrive within 3 ps of each other at fast there, so that choice does not explain it; the session's margin of 0.08 ns closed those paths.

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
