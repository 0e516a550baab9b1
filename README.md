# meerschaum-demod

The VL-SNR header acquisition and spread-frame demodulator of a DVB-S2X mobile satellite terminal chip, implemented RTL to GDS in IHP SG13G2 at 115.2 MHz. It searches the 990-symbol extended header over 64 timing offsets and 64 frequency hypotheses with four copies of one hardened hypothesis engine, 4,096 accumulator cells in eight two-port banks behind a fixed-rotation crossbar, then tracks and demodulates the spread frame and sends soft bits to the LDPC decoder. Control is AXI4-Lite on a 57.6 MHz register clock gated from the core clock.

<img src="doc/images/demod_routed.png" alt="Routed block: the north engines at the north edge with the control strip under them, eight banks around the crossbar channel with the wires in the three bank gaps, the south engines, the sample SRAM in the north-west corner, the symbol buffers in the south-east and the keep-out at the north-east corner" width="640">

The routed block (run demod-r24): the two north engines at the north edge with the control strip under them, the eight accumulator banks facing each other across the crossbar channel, with the wires that cross the bank rows in the three gaps, the two south engines, the sample SRAM in the north-west corner, the symbol buffers in the south-east, and the keep-out hatched at the north-east corner. Metal5 is drawn over the other layers. The placed pictures are doc/images/demod_placed.png and doc/images/engine_placed.png, the routed engine doc/images/engine_routed.png (run engine-f11), and the global-route congestion of the top doc/images/demod_congestion_r22.png.

## Status

The RTL changed after the last sign-off: commit 1f6ab0b sets `IRQ_STATUS.FRAME_END` on every transfer of the frame's last soft bit and has the back end take the header angle before tracking starts, and commit fdfa2d3 lets its header command act only in the back end's idle state. The layouts that were signed off (engine-f11 and demod-r24, below) are of the RTL before them, and the layout of the present RTL is not signed off yet.

- Present RTL, top: run demod-r31 (runs/demod-r31.rst), `make -j2 THREADS=4 signoff SIGNOFF_ARGS=--record` at commit cbc0b5d, which went on from the repair stage on a copy of the build folder of runs demod-r27 and demod-r30 (synthesis to detailed route are demod-r27's, from an empty build folder at commit 200c3e9). `signoff run`: SIGNOFF FAIL, 29 checks passed and one failed, `electrical`: one net, `u_crossbar.g_bank[1].u_slice.readout_served` (a flop's Q), carries 566.7 fF at slow against 300, and its 8 loads see 3.684 ns of slew at slow against 2.507. Its capacitance was 0.077 pF after the repair stage and 0.478 pF after the ECO's final session, whose second antenna round put a diode on it and routed it again about six times as long; no step of the flow reads slew and capacitance after an antenna round. Every other check passed, DRC, LVS, equivalence, antennas and timing among them: setup +0.256 ns at slow (demod-r27 after detailed route: -2.576 ns; the 21 `sg13g2_buf_8` of commit ab92135 and the repair took it to -0.170 ns, the budget stage's last one to +0.256 ns), hold +0.080 ns, power 77.052 mW. The own checks passed, among them the strict antenna reading of the top's GDS (0 gates reported; demod-r24 had 5 over 200) and the spread of the engines' clk-pin insertion (0.095 ns at slow, 0.039 ns at fast; demod-r24: 0.322 ns at slow). The repair stage took 7,116 s, its detailed route about 90 minutes at 12 threads with the guides cut (demod-r29: 11,824 s), the ECO 5,511 s and the budget stage 525 s. So the top of the present RTL is not signed off; one net stands between it and sign-off. runs/signoff.csv holds demod-r31's figures, as `signoff run --record` wrote them.
- Engine, run engine-f13 (the engine of demod-r27): SIGNOFF PASS with 27 checks, and `signoff run --release` SIGNOFF PASS with 28. Setup +2.205 ns at slow, +2.836 ns at typ, +3.197 ns at fast; hold +0.173, +0.091 and +0.038 ns; drop 0.038%; power 4.97 mW; the strict antenna reading passes. Its final.def is byte for byte engine-f12's (run demod-r25).
- The AXI4-Lite and `irq` pins stand on the north edge, not on the west edge that the floorplan requirement gives (`signoff/pending`, `pin_edges`): on the west edge they fit only below the sample SRAM, and three arrangements there overflowed by 52 to 621 at global route with setup 2.4 to 3.9 ns short (runs demod-r25 and demod-r26, runs/demod-r25.rst), against an overflow of 7 and -0.831 ns with the pins on the north edge. CI's floorplan check and the target check hold the pins to the west edge and print this as a listed miss.

Previous sign-off, of the RTL before commit 1f6ab0b:

- Engine, run engine-f11: SIGNOFF PASS with 27 checks, and `signoff run --release` SIGNOFF PASS with 28. Setup +2.227 ns at slow, +2.848 ns at typ, +3.203 ns at fast; hold +0.171, +0.089 and +0.036 ns; drop 0.038%; power 4.96 mW. The strict antenna reading of its GDS passes. Its final.def is byte for byte the one that run engine-f10's two chains gave once the scan-repair stage stopped running `optimize_mirroring`, so three builds from the same inputs now give one layout.
- Top, run demod-r24: SIGNOFF PASS with 30 checks. Setup +0.118 ns at slow, +1.734 ns at typ, +2.418 ns at fast; hold +0.227, +0.145 and +0.088 ns in both modes; shift setup +17.251 ns; port skew 0.279 ns; DRC (3,683 s), LVS, antennas, equivalence and RTL checks clean; drop 0.227%; power 77.0 mW; global route overflow 0; detailed route 0 markers. `signoff run --release` on the same files, once the `--record` run had written demod-r24's figures: SIGNOFF PASS with 31 checks (a first one, started before the record was written, failed only its record check against demod-r22's figures).
- Own checks on demod-r24's sign-off files (`make signoff`, 370 s): flat timing passes at slow and fast, with every engine port inside its budget at all four placements; the latency table passes (worst return setup +0.458 ns at slow); all eight chains of the top and both of the engine flush bit for bit at 40 ns; the boundary skew of every engine passes at both corners (worst +0.209 ns, engine 2 at slow); the added drop 0.265% passes. Missed: the strict antenna reading of the top's GDS (5 gates over 200, one of them over 220: 232.3 at a delay cell that the budget stage put on an engine output, `signoff/pending`), and the spread of the four engines' clk-pin insertion at slow, 0.322 ns against 0.300, since the tree now delays engine 1's clk pin by three buffers to meet its partners. The pin-order check then read the AXI pins along the north edge (commit 10a3148); since commit 1f6ab0b it holds them to the west edge again, and on demod-r24's layout it prints them as the listed miss `pin_edges`.

The history of earlier runs is in runs/README.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV and 260 ps | 8.68 ns | engine +2.227 ns, top +0.118 ns at slow, +1.734 ns at typ, +2.418 ns at fast; signed off at both levels | engine-f11, demod-r24 |
| Hold at slow and fast, 50 ps | met | engine +0.036 ns; top +0.227 ns at slow, +0.145 ns at typ, +0.088 ns at fast, the same in shift | engine-f11, demod-r24 |
| Register clock | 17.36 ns, gated from `clk` | a generated clock on the gate; its registers arrive at 4.214 ns at slow against 4.233 ns for `clk`'s | demod-r24 |
| Scan shift clock | 40 ns | the engine's two chains of 524 flops and the top's eight chains of 1,044 or 1,045 flops (with the engines' chains and lockup latches) flush bit for bit in shift at 40 ns on the final netlists; shift setup +17.251 ns, port skew 0.279 ns against 1.2 | demod-r24 |
| Port budgets | samples 3.5, soft bits 4.8, irq 4.3, AXI 7.8 ns | `sdc`, `constrained` and `exceptions` pass at both levels; in flat timing every engine port meets its budget at all four placements | engine-f11, demod-r24 |
| Engine boundary skew | 0.3 ns | every engine within it at slow and fast (worst +0.209 ns, engine 2 at slow); the clk pins' insertion spreads 0.322 ns at slow (missed) and 0.132 ns at fast | demod-r24 |
| Starting utilization | 52% | engine 52.0%; top 51.8% flat, keep-out excluded | demod-r5 |
| Outline | 3152 x 1970 um, fixed at RTL freeze (`die_area_um2` at most 6,209,440) | 3152 x 1970 um (6.21 mm2), keep-out 788 x 788 um at the north-east corner; the floorplan stops if the synthesized areas need a wider die (they need 3,151 um) | demod-r24 |
| Pin edges | samples, AXI4-Lite and `irq` on the west edge, soft bits on the south edge (Floorplan) | samples, scan, clock and resets on the west edge (y = 24.78 to 1000.02 um), soft bits on the south edge; AXI4-Lite and `irq` on the north edge, x = 145.44 to 419.04 um (missed, `signoff/pending` `pin_edges`): the sample SRAM blocks the west edge's north half, and below it the pins congest the passage to the west column (runs/demod-r25.rst) | demod-r27 |
| Channels between partitions | at most 40 um | 39.84 um between the engines of each row | demod-r24 |
| Bank read latency | six cycles from every bank | bench `test=latency` for all 32 pairs; flat timing: every pair meets setup and hold at both corners, worst return setup +0.458 ns at slow | bench, demod-r24 |
| Throughput | one segment in 1,024 cycles | `FIGURE segment_cycles 1024` | bench `test=workload` |
| Static IR drop | 3% (2% top, 1% engine) | engine 0.038%, top 0.227%, added 0.265% | engine-f11, demod-r24 |
| DRC and LVS | clean | clean at both levels | engine-f11, demod-r24 |
| Antennas, strict reading of the GDS | no gate over 200 | engine: none; top: 5 gates over 200, one over 220 (missed) | engine-f11, demod-r24 |
| Global route | no overflow before detailed routing | 0 | demod-r24 |
| Cells | about 15,000 an engine, 16,000 top (corrected to about 15,800 and 28,000 after synthesis, specification's Cell count) | engine 15,849 synthesized, 17,288 placed; top 27,845 (25,272 without buffers and ties), 41,039 placed | engine-f11, demod-r24 |

Closed: the specification, interface, integration and review documents; the reference model; the RTL, frozen, with the two fixes of commit 1f6ab0b; the testbench (12 runs pass at both levels, with the frame-end sweep and the header-phase check; coverage 99.7% of lines and 99.0% of branches at the top, in CI of commit 200c3e9; mutants 29 of 30 and 14 of 20 in control at the engine, 27 of 30 and 16 of 20 at the top, each survivor listed with its reason in the specification's Verification section); the engine's sign-off on the present RTL (engine-f13, also under `--release`); the hand-off views of the previous sign-off (`make handoff RUN=demod-r24`: 35 files with their manifest; the stand-alone SDC times both final databases to the project's figures within 1 ps at every mode and corner).

Open: sign-off of the top on the present RTL (run demod-r31 failed only `electrical`, on the one net that the ECO's second antenna round routed again; it needs a scripted ECO on the routed database, and the antenna rounds a reading of slew and capacitance); the pin edges (`signoff/pending`, `pin_edges`: the AXI4-Lite and `irq` pins on the north edge after three west-edge arrangements missed at global route); the strict antenna reading of the top, which demod-r24 missed (5 gates over 200) and demod-r31's GDS passes (0 gates reported), open until a signed-off layout has it; the clk-pin insertion spread at slow (demod-r24: 0.322 ns against 0.300; demod-r31: 0.095 ns), open on the same terms; engine 2's partners arrive early and the tree cannot advance an engine; release 1.0, which stands on those. Known weaknesses: the repair stage's `repair_timing` adds no buffer, and since commit ab92135 the stage puts a `sg13g2_buf_8` beside weak drivers of long routes on failing paths first (-0.725 ns in demod-r24, -1.605 ns on the readout port's `ro_data` in demod-r27 without it); in demod-r31 the repair stage reached -0.170 ns with them and the budget stage +0.256 ns; the repair stage's incremental detailed route took 2 h 32 min in demod-r28 and 11,824 s in demod-r29, against 1,260 to 1,380 s for demod-r24's whole repair stage: the placement after the repair, with 289 delay buffers and 351 further cells, routes more slowly than the one before it (a fresh route of it stood at 1,498 violations after four iterations, the detailed-route stage's at 241), its optimization iterations run one worker alone for 3 to 10 minutes in the crossbar channel, and the guides-tiles worker that took 1 h 45 min came from whole guide rectangles, which commit 3956bd4 cuts (demod-r31: the route about 90 minutes at 12 threads, that iteration 10 min 51 s, the stage 7,116 s); the repair after routing and its ECO time the nets they create without wires, with margins of 0.10 ns for hold and 0.1 ns for setup derived from the measured gaps (specification, ECO margins); the budget stage keeps a margin of 0.03 ns for the engines' ports and left one, engine 2's `eng_done`, 0.022 ns short of it in demod-r24 (flat timing passes it; demod-r31 left none short); the L corridors that keep detoured nets off the banks are laid by rule; the detailed router's last iterations can run one worker alone for 15 to 45 minutes (demod-r17 to demod-r19); one tie cell per tied pin makes 5,583 ties at the top (specification, Cell count); `optimize_mirroring` still runs in detailed placement and at the tree, where run engine-f10 saw no change over four environments but whose tie is the same as the scan-repair stage's.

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
