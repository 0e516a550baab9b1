# meerschaum-demod

The VL-SNR header acquisition and spread-frame demodulator of a DVB-S2X mobile satellite terminal chip, implemented RTL to GDS in IHP SG13G2 at 115.2 MHz. It searches the 990-symbol extended header over 64 timing offsets and 64 frequency hypotheses with four copies of one hardened hypothesis engine, 4,096 accumulator cells in eight two-port banks behind a fixed-rotation crossbar, then tracks and demodulates the spread frame and sends soft bits to the LDPC decoder. Control is AXI4-Lite on a 57.6 MHz register clock gated from the core clock.

<img src="doc/images/demod_routed.png" alt="Routed block: the north engines at the north edge with the control strip under them, eight banks around the crossbar channel with the wires in the three bank gaps, the south engines, the sample SRAM in the north-west corner, the symbol buffers in the south-east and the keep-out at the north-east corner" width="640">

The routed block (run demod-r32): the two north engines at the north edge with the control strip under them, the eight accumulator banks facing each other across the crossbar channel, with the wires that cross the bank rows in the three gaps, the two south engines, the sample SRAM in the north-west corner, the symbol buffers in the south-east, and the keep-out hatched at the north-east corner. Metal5 is drawn over the other layers. The placed pictures are doc/images/demod_placed.png and doc/images/engine_placed.png (the same runs), the routed engine doc/images/engine_routed.png (run engine-f14), and the global-route congestion of the top doc/images/demod_congestion_r22.png.

## Status

The layout of the present RTL is signed off at both levels: runs engine-f14 and demod-r32 (runs/demod-r32.rst), built by `make -j2 THREADS=4 signoff SIGNOFF_ARGS=--record` from an empty build folder with the flow of commit 1e4d8e1 (the stages through the top's detailed route ran at commit 4826812, whose inputs to them are the same). The figures below are that run's unless a row names another.

- Top, run demod-r32: SIGNOFF PASS with 30 checks. Setup +0.256 ns at slow, +1.447 ns at typ, +2.130 ns at fast; hold +0.205, +0.135 and +0.082 ns in both modes; shift setup +17.365 ns; port skew 0.387 ns on `clk` at slow; DRC (3,166 s), LVS, antennas, equivalence, RTL and electrical checks clean; drop 0.294%; power 77.05 mW. The flow's last session reads every pin against the slew and capacitance limits on the budget stage's extraction at slow and repairs each net over one: a net whose guides are a detour is routed again in a corridor through the nearest gap, any other net that a cell drives gets a `sg13g2_buf_8` beside its driver. In demod-r32 it found one net, `u_crossbar.g_bank[1].u_slice.readout_served`, which an antenna round of the ECO had routed again on 2,362 um of guides for a span of 328 um, and routed it in a corridor: 0.4897 pF before and 0.0780 pF after in the slow extraction, and no pin over a limit on the session's own extraction. `signoff run --release` was not run on demod-r32.
- Own checks on demod-r32's sign-off files (`make signoff`, 258 s): flat timing passes at slow and fast, with every engine port inside its budget at all four placements; the latency table passes (worst return setup +0.381 ns at slow); all eight chains of the top and both of the engine flush bit for bit at 40 ns; the boundary skew of every engine passes at both corners (worst 0.276 ns, engine 2 at slow); the spread of the four engines' clk-pin insertion is 0.095 ns at slow and 0.039 ns at fast; the added drop 0.332% passes; the strict antenna reading of the top's GDS reports no gate. The pin-order checks print the listed miss `pin_edges` (below).
- Engine, run engine-f14: SIGNOFF PASS with 27 checks. Setup +2.205 ns at slow, +2.836 ns at typ, +3.197 ns at fast; hold +0.173, +0.091 and +0.038 ns; drop 0.038%; power 4.97 mW; the strict antenna reading passes. Its final.def is byte for byte that of run engine-f13, which passes `signoff run --release` with 28 checks.
- Hand-off views: `make -j2 handoff RUN=demod-r32` in a clean checkout of commit 1e4d8e1 wrote the 35 files with their manifest; the stand-alone SDC times both final databases to the project's figures within 1 ps at every mode and corner (largest difference 0.0 ps). doc/handoff/ holds the latency table and both pin orders from it.
- The AXI4-Lite and `irq` pins stand on the north edge, not on the west edge that the floorplan requirement gives (`signoff/pending`, `pin_edges`): on the west edge they fit only below the sample SRAM, and three arrangements there overflowed by 52 to 621 at global route with setup 2.4 to 3.9 ns short (runs demod-r25 and demod-r26, runs/demod-r25.rst), against an overflow of 7 and -0.831 ns with the pins on the north edge. CI's floorplan check and the target check hold the pins to the west edge and print this as a listed miss.

runs/signoff.csv holds demod-r32's and engine-f14's figures, as `signoff run --record` wrote them. The history of earlier runs is in runs/README.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV and 260 ps | 8.68 ns | engine +2.205 ns, top +0.256 ns at slow, +1.447 ns at typ, +2.130 ns at fast; signed off at both levels | engine-f14, demod-r32 |
| Hold at slow and fast, 50 ps | met | engine +0.038 ns; top +0.205 ns at slow, +0.135 ns at typ, +0.082 ns at fast, the same in shift | engine-f14, demod-r32 |
| Register clock | 17.36 ns, gated from `clk` | a generated clock on the gate; its registers arrive at 4.112 ns on average at slow against 4.232 ns for `clk`'s | demod-r32 |
| Scan shift clock | 40 ns | the engine's two chains of 524 flops and the top's eight chains of 1,045 or 1,046 flops (with the engines' chains and lockup latches) flush bit for bit in shift at 40 ns on the final netlists; shift setup +17.365 ns, port skew 0.382 ns against 1.2 | demod-r32 |
| Port budgets | samples 3.5, soft bits 4.8, irq 4.3, AXI 7.8 ns | `sdc`, `constrained` and `exceptions` pass at both levels; in flat timing every engine port meets its budget at all four placements | engine-f14, demod-r32 |
| Engine boundary skew | 0.3 ns | every engine within it at slow and fast (worst 0.276 ns, engine 2 at slow); the clk pins' insertion spreads 0.095 ns at slow and 0.039 ns at fast | demod-r32 |
| Starting utilization | 52% | engine 52.0%; top 51.8% flat, keep-out excluded | demod-r5 |
| Outline | 3152 x 1970 um, fixed at RTL freeze (`die_area_um2` at most 6,209,440) | 3152 x 1970 um (6.21 mm2), keep-out 788 x 788 um at the north-east corner; the floorplan stops if the synthesized areas need a wider die (they need 3,151 um) | demod-r32 |
| Pin edges | samples, AXI4-Lite and `irq` on the west edge, soft bits on the south edge (Floorplan) | samples, scan, clock and resets on the west edge (y = 24.78 to 1000.02 um), soft bits on the south edge; AXI4-Lite and `irq` on the north edge, x = 145.44 to 419.04 um (missed, `signoff/pending` `pin_edges`): the sample SRAM blocks the west edge's north half, and below it the pins congest the passage to the west column (runs/demod-r25.rst) | demod-r32 |
| Channels between partitions | at most 40 um | 39.84 um between the engines of each row | demod-r32 |
| Bank read latency | six cycles from every bank | bench `test=latency` for all 32 pairs; flat timing: every pair meets setup and hold at both corners, worst return setup +0.381 ns at slow | bench, demod-r32 |
| Throughput | one segment in 1,024 cycles | `FIGURE segment_cycles 1024` | bench `test=workload` |
| Static IR drop | 3% (2% top, 1% engine) | engine 0.038%, top 0.294%, added 0.332% | engine-f14, demod-r32 |
| DRC and LVS | clean | clean at both levels | engine-f14, demod-r32 |
| Antennas, strict reading of the GDS | no gate over 200 | no gate reported at either level | engine-f14, demod-r32 |
| Global route | no overflow before detailed routing | engine 0; top 7 (missed), which the detailed route resolved with 0 markers | engine-f14, demod-r32 |
| Cells | about 15,000 an engine, 16,000 top (corrected to about 15,800 and 28,000 after synthesis, specification's Cell count) | engine 15,849 synthesized, 17,290 placed; top 27,913 synthesized (25,304 without buffers and ties), 41,342 placed | engine-f14, demod-r32 |

Closed: the specification, interface, integration and review documents; the reference model; the RTL, frozen, with the two fixes of commit 1f6ab0b; the testbench (12 runs pass at both levels, with the frame-end sweep and the header-phase check; coverage 99.7% of lines and 99.0% of branches at the top, in CI of commit 200c3e9; mutants 29 of 30 and 14 of 20 in control at the engine, 27 of 30 and 16 of 20 at the top, each survivor listed with its reason in the specification's Verification section); sign-off of the present RTL at both levels (engine-f14 and demod-r32; the engine's layout also under `--release`, as engine-f13); the project's own checks on demod-r32, the strict antenna reading and the clk-pin insertion spread among them; the hand-off views of demod-r32.

Open: the pin edges (`signoff/pending`, `pin_edges`: the AXI4-Lite and `irq` pins on the north edge after three west-edge arrangements missed at global route); the top's global route ends with an overflow of 7 before detailed routing; `signoff run --release` on demod-r32; release 1.0, which stands on those. Known weaknesses: engine 2's partners arrive early (boundary skew 0.276 ns at slow against 0.3) and the tree cannot advance an engine; the repair stage's `repair_timing` adds no buffer, and the stage puts a `sg13g2_buf_8` beside weak drivers of long routes on failing paths first (-1.605 ns on the readout port's `ro_data` in demod-r27 without them; in demod-r32 the repair stage reached -0.170 ns with them and the budget stage +0.256 ns); the repair stage's incremental detailed route is slow: the placement after the repair, with 289 delay buffers and 351 further cells, routes more slowly than the one before it, its optimization iterations run one worker alone for minutes in the crossbar channel, and its final session took 9,255 s in demod-r32; the repair after routing and its ECO time the nets they create without wires, with margins of 0.10 ns for hold and 0.1 ns for setup derived from the measured gaps (specification, ECO margins); the budget stage keeps a margin of 0.03 ns for the engines' ports (demod-r32 left none short); the L corridors that keep detoured nets off the banks are laid by rule; an antenna round routes each net that takes a new diode again from the global route up with congestion allowed, and only the last session reads slew and capacitance afterwards, in one round, since a session cannot extract and then route: what that round leaves goes to sign-off, and a buffer beside the driver mends slew but leaves a long wire's capacitance on the buffer; the pin lookup of a violators' report stands twice, in the ECO's first session and in the last session; the detailed-route stage took 3,975 s in demod-r27 and 9,439 s in demod-r32, whose guides-tiles iterations ran one worker alone for long stretches; one tie cell per tied pin makes 6,104 ties at the top in demod-r32 (specification, Cell count); `optimize_mirroring` still runs in detailed placement and at the tree, where run engine-f10 saw no change over four environments but whose tie is the same as the scan-repair stage's.

### RTL freeze

The RTL is frozen at this point. It has the planned hypothesis count of 16, and the outline that 52% gives is 3152 x 1970 um. A later RTL change needs a reason from a report, a review or a failing test, named in its commit. Changed since the freeze: `rtl/sample_buffer.sv` keeps the sample counter's incremented count as a net of its own, for the sign-off timing report of run demod-r7 (`sample_valid` to `next_count[26]`, -0.979 ns at slow), commit b9124a5; the function is unchanged and the bench, coverage and mutant runs of CI pass on it. Commit 1f6ab0b records every transfer of the frame's last soft bit in `IRQ_STATUS.FRAME_END` (the `faults` run's frame-end sweep failed four placements, where an ABORT or a missing strobe met the bit at the port at E+2 or E+3) and has the back end take the header angle before tracking starts (the `back_end` run's header-phase check read the previous lock's `HEADER_PHASE` after STATUS first showed tracking, and kept it after an ABORT or a strobe fault); both checks came with commit 4f36878.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the checks that CI runs (about 20 minutes on 15 cores) |
| `make engine` | Engine: synthesis, floorplan, scan flops, power grid, placement and its abstract and timing views |
| `make demod` | Assembled block through placement, on the engine's views |
| `make engine-final`, `make demod-final` | A level through routing, at the top the repair on the routed database, and its GDS |
| `make -j2 signoff SIGNOFF_ARGS=--record` | Both levels to GDS, `signoff run` at each level as soon as its files stand, the strict antenna reading of each GDS beside it, then the project's own checks; the engine's sign-off runs beside the top's stages |
| `make handoff RUN=NAME` | After `make signoff`: the hand-off views of run NAME in build/handoff/ (GDS, LEF and Liberty of the block, netlists, SPEF, stand-alone SDC, the engine's views and budgets, pin orders, latency table) with a manifest |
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
| [doc/integration.rst](doc/integration.rst) | Hand-off to the chip: outline, keep-out, pins, supplies, clocks, resets, test, constraints and known weaknesses |
| [runs/README.rst](runs/README.rst) | Run table and the records of the runs that decided something |
| [tests/cases/README.rst](tests/cases/README.rst) | Test vectors and how they are made |
