# meerschaum-demod

The VL-SNR header acquisition and spread-frame demodulator of a DVB-S2X mobile satellite terminal chip, implemented RTL to GDS in IHP SG13G2 at 115.2 MHz. It searches the 990-symbol extended header over 64 timing offsets and 64 frequency hypotheses with four copies of one hardened hypothesis engine, 4,096 accumulator cells in eight two-port banks behind a fixed-rotation crossbar, then tracks and demodulates the spread frame and sends soft bits to the LDPC decoder. Control is AXI4-Lite on a 57.6 MHz register clock gated from the core clock.

<img src="doc/images/demod_routed.png" alt="Routed block: the north engines at the north edge with the control strip under them, eight banks around the crossbar channel with the three bank gaps, the south engines, the sample SRAM in the north-west corner, the symbol buffers in the south-east and the keep-out at the north-east corner" width="640">

The routed block (run demod-r4): the two north engines at the north edge with the control strip under them, the eight accumulator banks facing each other across the crossbar channel with the wires of the three bank gaps, the two south engines, the sample SRAM in the north-west corner, the symbol buffers in the south-east, and the keep-out hatched at the north-east corner. Metal5 is drawn over the other layers. The placed pictures are doc/images/demod_placed.png and doc/images/engine_placed.png, and the routed engine doc/images/engine_routed.png.

## Status

The design is not signed off. The RTL is frozen (see below). The engine has been through the whole flow, and `signoff` passes every check that applies but the control-logic mutant bar (13 of 20 against 70%). The top has been through every stage once, to GDS and a whole `signoff` run (run demod-r4, commit cc99daa), without any repair after routing: its routing leaves shorts where wires cross two banks outside a gap, and its timing, slew and capacitance miss; every miss is a row of `signoff/pending`. Figures come from the runs named in the last column (see [runs/README.rst](runs/README.rst)) and the commits those records give.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV and 260 ps | 8.68 ns | engine +2.009 ns signed off (extracted, every corner and mode); top -4.304 ns at sign-off (216 endpoints), -0.017 ns after the tree | engine-f2, demod-r4 |
| Hold at slow and fast, 50 ps | met | engine +0.039 ns; top -0.375 ns at slow and -0.331 ns at fast at sign-off, no repair after routing | engine-f2, demod-r4 |
| Register clock | 17.36 ns, gated from `clk` | a generated clock on the gate; its 150 registers balanced to the free registers within 0.03 ns | demod-r4 |
| Scan shift clock | 40 ns | the engine's two chains and the top's eight (1,044 or 1,045 flops each, with 12 lockup latches) flush in shift at 40 ns on the final netlists | demod-r4 |
| Port budgets | samples 3.5, soft bits 4.8, irq 4.3, AXI 7.8 ns | `sdc`, `constrained` and `exceptions` pass at both levels; in flat timing on the final files the engines' budgets miss (`rst_n` and `cfg_` inputs up to 7.66 ns against 3.5 ns) | engine-f2, demod-r4 |
| Starting utilization | 52% | engine 52.0%; top 51.8% flat, keep-out excluded | demod-r4 |
| Outline | 1.6:1, fixed at RTL freeze | 3152 x 1970 um (6.21 mm2), keep-out 788 x 788 um at the north-east corner | demod-r4 |
| Channels between partitions | at most 40 um | 39.84 um between the engines of each row | demod-r4 |
| Bank read latency | six cycles from every bank | checked at the ports for all 32 engine-bank pairs by the bench run `test=latency`; flat timing on the final files gives request setup down to -1.508 ns and return setup at least +0.090 ns ([latency table](doc/handoff/latency_table.rst)) | bench, demod-r4 |
| Throughput | one segment in 1,024 cycles | `FIGURE segment_cycles 1024` | bench `test=workload` |
| Static IR drop | 3% (2% top, 1% engine) | engine 0.038%, top 0.265%, added 0.303% | engine-f2, demod-r4 |
| DRC and LVS | clean | engine clean; top 22 DRC markers and one supply short in LVS, at the routes over banks B1 and B5 | engine-f2, demod-r4 |
| Cells | about 15,000 an engine, 16,000 top | engine 15,849 (14,970 without buffers and ties); top 27,746 (25,144) | engine-f2, demod-r4 |

Closed: the specification, interface and review documents, with the five cases of the plan's second review (R14 to R18); the reference model; the RTL, frozen; the testbench (12 runs pass at both levels; coverage 99.8% of lines and 99.2% of branches, in CI; top mutants 27 of 30 and 17 of 20 in control); the flow through every stage at both levels, with the engine signed off but for its mutant bar; the scan flush of both levels' final netlists. Open, with their figures in `signoff/pending`: the engine's control-logic mutant bar (the seven survivors cannot be seen at the ports); at the top, a repair stage after routing, the routes that cross banks B1 and B5 outside a gap (shorts, DRC and LVS), antennas on two nets, the clock slew at typ, the engines' port budgets and boundary skew, and the latency table. Known weaknesses, listed in runs/demod-r4.rst: hold repair at the tree runs with both corners loaded and repairs false fast-corner misses on `reg_clk` paths; the tree's insertion delay is about 4.4 ns at slow; the engines' request and return pins lie away from their bank gaps, and moving them shifted the overflow rather than removing it. The figures are from commit cc99daa and the runs named above.

### RTL freeze

The RTL is frozen at this point. It has the planned hypothesis count of 16, and the outline that 52% gives is 3152 x 1970 um. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the checks that CI runs (about 20 minutes on 15 cores) |
| `make engine` | Engine: synthesis, floorplan, scan flops, power grid, placement and its abstract and timing views |
| `make demod` | Assembled block through placement, on the engine's views |
| `make engine-final`, `make demod-final` | A level through routing and its GDS |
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
