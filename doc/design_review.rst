Design review
=============

The plan was reviewed against the targets before design work began, by reading it three times for three kinds of failure: ordinary operation, limits and mode changes, and the budgets. Each finding below has a failing case that was worked through, and the plan was changed as stated. R14 to R18 came from a second reading of the plan, made after the trial netlist, and each was run as a directed test on the design as it stood: two needed a change to the design, and three were already handled. The last column names the test or run that shows the fix and its state at the commit that this file belongs to.

.. list-table::
   :header-rows: 1
   :widths: 5 17 24 9 22 23

   * - Id
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Accumulators clip at ordinary levels
     - A clean header at quarter scale reaches a coherent magnitude of 44,800 against 32,767. I clips after 17 segments, and a weaker cell at 45 degrees heads the list.
     - serious
     - The rotated value is rounded to 1/8 before the add, so a whole header sums to at most 22,448.
     - Bench run ``test=full_scale``: clean full-scale headers at 0 and 45 degrees, no saturation, right cell wins, every cell equal to the model's. Passes. The model's check of the same cases passes.
   * - R2
     - A first-order phase filter lags a residual frequency
     - A carrier half a hypothesis step off turns the phase about 90 degrees between pilot blocks, and y += a (x - y) lags a ramp. The header phase is 495 symbols old at the first data symbol.
     - serious
     - Second-order loop tracking phase and frequency, whose frequency term corrects the NCO. The header phase is dated at the header's middle.
     - Bench run ``test=residual``: soft bits equal to the model's, worst phase error of the derotated data 46.6 degrees against a bound of 50. Passes. The model shows the first-order loop settling about 90 degrees behind.
   * - R3
     - Register clock phase set by a reset release
     - ``reg_rst_n`` released near a ``clk`` edge starts a divider one core cycle off the fabric's, and the AXI paths then have 8.68 - 7.8 - 0.26 = 0.62 ns, which static timing cannot see.
     - serious
     - The ``clk``-synchronous input ``reg_phase`` enables the register clock gate. ``reg_rst_n`` resets only the register logic.
     - Bench runs ``test=resets``: the AXI monitor checks at every ``clk`` edge that AXI outputs change only at ``reg_clk`` edges, with ``reg_rst_n`` released at each ``clk`` phase. Passes. The SDC times ``reg_phase`` against ``clk``.
   * - R4
     - AXI accesses accepted while the core is in reset
     - ``rst_n`` asserts while a readout is in S2, the pipeline is cleared and RVALID never rises. A readout right after an aborted attempt can meet the last write-back on one address.
     - serious
     - ``axi_regs`` refuses core accesses with SLVERR during core reset, one in flight included. The readout waits for 11 idle cycles after the last engine request.
     - Bench runs ``test=resets``, ``test=latency`` and ``test=faults``: core reset in mid readout, access during core reset, readouts swept over the cycles after a strobe-fault abort. Pass.
   * - R5
     - One-cycle events lost between ``clk`` and ``reg_clk``
     - An attempt-done pulse on the ``clk`` edge between two ``reg_clk`` edges never sets its flag. A start pulse one ``reg_clk`` long is seen twice by the core.
     - serious
     - Event flags and counters live in the core domain and are only read by ``axi_regs``. Commands and clears reach the core as one-cycle pulses.
     - Bench runs ``test=offsets`` and ``test=faults``: decisions and strobe faults on both ``clk`` phases set their flags, and one START gives exactly one attempt. Pass.
   * - R6
     - A register-domain reset alone changes a running attempt
     - ``reg_rst_n`` pulsed in segment 20 returns the threshold to its reset value, and the block reports lock on noise.
     - serious
     - Attempt settings are copied into core registers at start, and back-end settings at lock.
     - Bench run ``test=reset_attempt``: ``reg_rst_n`` alone in segment 20, with the settings moved and the threshold at the best M, leaves the attempt's result unchanged. Passes.
   * - R7
     - The bank array does not fit below the keep-out
     - 4 x 685.49 um of banks reaches under the keep-out, whose lower edge is at 1.275 mm. South engines of 0.70 mm plus two bank rows leave 110 um for the channel, its halos and strips.
     - serious
     - The vertical stack is derived in the specification (Floorplan): west column about 0.2 mm, engines about 1.15 x 0.60 mm, stack 1.23 mm.
     - Floorplan check script in CI and the placement picture: on the 52% outline of 3152 x 1970 um the bank array ends 31 um below the keep-out (run demod-r2). Passes.
   * - R8
     - Crossbar wires exceed the channel's tracks
     - A cut between the tap gaps carries 256 return wires plus 210 request wires, 466, against 524 Metal3 and Metal5 tracks in a 110 um channel before any cell uses them.
     - serious
     - Return lanes with distributed AND-OR instead of 8:1 selects, 370 wires at a cut, at most 70% of free tracks, channel about 150 um.
     - Global route of the top. Run demod-r1: 51,394 overflow, the channel's middle cuts at up to 92%. Run demod-g1 moved the north engines to the north edge and the sample SRAM to the north-west corner, which took the overflow to about 1,000 to 3,000. Run demod-r2: 3,177 overflow after 15 iterations, and the middle cuts at up to 97% of their Metal3 tracks and 85% of Metal5 against 70%. Run demod-r3 found the overflow over the banks to be wires that cross a bank row away from a gap, and the gaps full. Run demod-r4 sized the gaps to the measured crossings (90, 65 and 44 um) and kept cells out of them: 1,972 overflow, the middle cuts at up to 91% of Metal3 and 76% of Metal5. Its detailed route left 1,871 markers, mostly Metal4 shorts with the SRAMs' supply pins where routes cross banks B1 and B5. A probe with the engines' request and return pins moved to the middle of their edge took the overflow over B1 from about 750 to 481 but left the total at 1,954. Run demod-r5 found the gaps full at the global router's Metal2 and Metal4 adjustments, which left about 20 of a gap's 30 tracks in each gcell: with adjustments of 0.4, 0.3, 0 and 0.1 on Metal2 to Metal5 the overflow is 368, no route crosses a bank, the middle cuts use up to 85% of their Metal3 tracks and 77% of Metal5, and the detailed router ends with 0 violations. Routing, DRC and LVS pass at sign-off. The channel's use stays above the 70% of the plan, so the finding is closed by the routed result rather than by its margin. In run demod-r6 the buffers of the scaled estimates took the overflow to 655, and the global router laid eight nets between the control strips and the channel straight across a bank row; the global-route stage now puts Metal2 and Metal4 obstructions over the SRAMs and takes such nets through the nearest gap with a buffer pair, and one net that then ran through the obstruction near a bank's edge got a second route. Routing, DRC, LVS and antennas pass at sign-off. The closure stands on the routed result. Runs demod-r9 to demod-r11: the repair stage's incremental global route laid its own new nets over the banks (69 in demod-r9, where the detailed route did not converge), so the repair stage now takes them through the gaps or along L guides, and gives L corridors to new nets that detour for congestion; demod-r10's global route, on which demod-r11 and demod-r13 build, overflows by 855, with the bank channel's cuts at up to 94.1% of their Metal3 tracks and 79.3% of Metal5 (runs/demod-r10.rst), and routing, DRC, LVS and antennas pass at sign-off. Run demod-r20, on the floorplan with a south strip 20 um taller, overflows by 199 at global route (demod-r17: 599) and routes in detail to 0 markers; its ECO database, taken through the budget stage as runs demod-r21 and demod-r22, passes routing, DRC, LVS and antennas at sign-off.
   * - R9
     - One engine abstract cannot line up with its bank gap at both placements of a row
     - Engines repeat every 1.19 mm and gaps every 0.73 mm, so one engine of each row is up to 315 um off its gap. P1 and P5 were placed in two places at once.
     - serious
     - A strip between each engine row and its bank row holds P1, P5 and the last broadcast stage at the same place relative to each engine, and carries the jog.
     - Flat timing latency table: request and return slack for all 32 engine-bank pairs (doc/handoff/latency_table.rst). On placed netlists (estimates, run demod-r2) every pair met setup. On signoff's final files of the routed top without repair after routing (run demod-r4) all 32 pairs had a negative figure. After the repair stage (run demod-r5) every pair meets setup and hold: request setup at least +2.176 ns and return setup +0.227 ns at slow, request hold +0.021 ns and return hold +0.038 ns at fast. Passes. Run demod-r6: requests still pass in every pair (setup at least +1.036 ns), but return setup at slow misses in 20 pairs by up to 0.243 ns at the SRAM read into S4, and return hold at fast in engine 0's 8 pairs by 0.061 ns. Open again, in signoff/pending. Run demod-r11: requests and every hold pass (request setup at least +2.294 ns, return hold at least +0.056 ns at fast), and return setup at slow misses only in the 4 pairs of bank 2, by 0.053 ns at M3-S4; after the ECO (run demod-r13) by 0.052 ns, and with the ECO's margins (run demod-r14) by 0.025 ns, with requests at least +2.327 ns and return hold at least +0.055 ns at fast. Run demod-r19, after the second route and the ECO on demod-r18's database: every pair meets setup and hold at both corners, return setup at least +0.337 ns and request setup at least +2.066 ns at slow, request hold at least +0.051 ns and return hold at least +0.101 ns at fast. Passes. Run demod-r21, the top built by make with the current flow: every pair meets setup and hold at both corners, return setup at least +0.127 ns and request setup at least +2.917 ns at slow, request hold at least +0.075 ns and return hold at least +0.076 ns at fast. Passes. Run demod-r22, with the engines' clk pins delayed to their partners: return setup at least +0.127 ns and request setup at least +2.918 ns at slow, request hold at least +0.075 ns and return hold at least +0.080 ns at fast. Passes.
   * - R10
     - The engine grid has no layer that crosses its rails
     - Metal1 rails and Metal5 straps both run east to west, so about 168 of 186 rails of a 0.7 mm engine would float.
     - serious
     - Sparse Metal4 straps running north to south in the engine, counted in its routing budget.
     - ``signoff`` grid and ir at the engine level, run engine-f1: every rail joined, drop 0.039%. At the top (run demod-r5) grid and ir pass too, and the drops of the top and of an engine add to 0.300% against 3%. Passes.
   * - R11
     - SRAM inputs need more hold than a flop gives
     - At the slow corner B_DIN needs 1.04 ns and the addresses 0.85 ns of hold against about 0.4 ns of clock-to-output.
     - minor
     - About 500 inputs take delay cells, and the channel has room for them.
     - Hold at the SRAM inputs at slow and fast. Placed, before repair, the latency table gives -0.709 ns at slow and -0.289 ns at fast at S2-M3 (run demod-r2). After the tree and repair the whole top holds +0.028 ns at slow. Routed, without repair after routing (run demod-r4), sign-off gave -0.375 ns at slow at the symbol buffer's ``B_DIN``. After the repair stage (run demod-r5) hold passes at slow (+0.112 ns) and typ, every SRAM input included, and at fast one engine output misses by 0.005 ns. Passes at the SRAM inputs. Run demod-r6: no SRAM input misses hold at any corner; the hold misses of that run are on clk to ``reg_clk`` paths behind the delayed register clock gate and, at fast, at one engine input. Passes at the SRAM inputs. Run demod-r10: the sample SRAM's data inputs missed hold by up to 0.669 ns at every corner, because the repair stage had balanced its clock pin onto a tree buffer 1.2 mm away; with the balancing kept within 300 um of the pin, runs demod-r11 and demod-r13 have no SRAM input among their hold misses at any corner, and demod-r14 misses hold nowhere; neither does demod-r19 (worst +0.004 ns at fast, a removal check of the core reset), nor demod-r21 and demod-r22, whose sign-offs meet hold at every corner in both modes (worst +0.054 and +0.054 ns at fast in shift). Passes at the SRAM inputs.
   * - R12
     - Die arithmetic
     - 3.4 x 2.1 mm is 1.62:1.
     - minor
     - 3.40 x 2.125 mm, 6.50 mm2 less the keep-out.
     - Outline at RTL freeze: 52% flat utilization gives 3152 x 1970 um (6.21 mm2), 1.6:1, keep-out 788 x 788 um, checked by the floorplan check script (run demod-r2). Passes.
   * - R13
     - Some correlator pairs need 17 word reads
     - A pair whose first sample lies inside a word spans 17 words, so a schedule of 16 reads falls 32 cycles behind each segment.
     - minor
     - 17 read slots a pair, at most 544 of 1,024 port cycles.
     - Bench run ``test=offsets``: attempts starting at each sample position modulo 4, every cell exact. Passes.
   * - R14
     - The back end could start on the live stream after the first data symbols
     - With the header won at offset 0, lock needs sample 2041, so a back end that takes samples as they arrive loses at least 62 samples of the first codeword, and an odd loss pairs symbols from different spread pairs.
     - serious
     - None needed. The back end reads the sample SRAM from sample n0 + t_w + 1980, which the 256-sample buffer still holds, whatever the offset. A simulation assertion in ``sample_fetch`` checks that no word is read after it could have been overwritten.
     - Bench run ``test=back_end``: locks at offsets 0 and 63 with the samples between frame symbols replaced by noise, first soft bits exact. Passes. At most 152 samples behind the write point.
   * - R15
     - Asserting one reset can corrupt the domain that keeps running
     - ``rst_n`` falls alone just before a ``reg_clk`` edge while a read of a core register is in flight. Core flops clear at once, inside the setup window of ``axi_regs``, and the read can be answered twice or not at all. RTL simulation resolves it cleanly.
     - serious
     - Both edges of each reset pass through its two-flop synchronizer on ``clk``, so every flop enters and leaves reset at a ``clk`` edge and each crossing is timed. The interface gives the entry at the second edge after the input falls.
     - Bench runs ``test=resets``: ``rst_n`` asserted at random points of the cycle across register and window reads, ``reg_rst_n`` across a START, at both ``clk`` phases, with the AXI monitor counting one response per request. Pass. Sign-off crossings lists both ports as synchronized.
   * - R16
     - A readout request could write the cell that it reads
     - Every valid request writes port B eight cycles later, and the readout carries write data too, so a read of the best cell after lock would overwrite it with 0.
     - serious
     - None needed. The write-back delay line of each bank slice takes engine reads only.
     - Bench run ``test=readout``: 11 cells, the best cell and its neighbours among them, read twice at 0 to 10 ``reg_clk`` cycles apart after a lock and after no lock, each read exact. Passes.
   * - R17
     - The loop starts without the residual frequency
     - At half a hypothesis step with phase and frequency gains of 1/4 and 1/32 (``LOOP_GAIN`` 0x52), the phase error grows to 155 degrees at the second pilot block and the soft bits invert.
     - serious
     - The block estimates the residual from the magnitudes of the best cell's two neighbours in frequency, starts the NCO and the loop with it, and reports it in ``FREQ_OFFSET``.
     - Model check (residual frequency at low gain): 1.2 degrees in the first three data blocks. Bench run ``test=back_end``: ``residual_low_gain`` bit-exact, 11.7 degrees against a bound of 30, and 0 at the grid edges. Pass.
   * - R18
     - The control and AXI could meet on the single readout port
     - After lock the control reads the best cell while software polls the window, and with one request bus and no priority the control can take another cell as the header phase.
     - serious
     - None needed. The window answers SLVERR and START is refused until the attempt leaves the deciding state, which happens only after the control's reads have returned.
     - Bench run ``test=readout``: back-to-back window polling and START writes across the decision, every read SLVERR until the state leaves deciding, ``HEADER_PHASE`` and ``FREQ_OFFSET`` exact. Passes.
   * - R19
     - Engine-to-control wires have no room beside the engines
     - Each engine has about 120 wires to the control, the correlator and the register logic besides its 74 bank wires, and with the north engines directly over the north bank row all of them ran along 40 um strips and through the west column beside the sample SRAM. The first global route of the top overflowed by 51,394.
     - serious
     - The north engines stand at the north edge, so the control strip lies between them and the north bank row, and the sample SRAM moved to the north-west corner. The names, pin sides and the stack of the south half are unchanged.
     - Global-route study, run demod-g1, and run demod-r2: overflow about 1,000 to 3,177 on the same die, placed slack +0.265 ns. The remaining overflow is open under R8.
   * - R20
     - The repair stage's reroutes leave SRAM inputs over the strict antenna ratio
     - On the top's GDS of run demod-r22 the strict reading finds six SRAM input gates over 200, up to 267.4 on bank 1's ``B_ADDR[6]``. Each route climbs to Metal4 or Metal5 at its driver and comes down in stages to the pin, so the gate holds all the lower metal before the driver's diffusion joins. The router's check counts that diffusion wherever it joins and passes them.
     - serious
     - ``scripts/antenna_predict.py`` predicts the strict reading of every gate of every routed net, and each gate at 150 or more gets a diode beside it in every routed antenna round (``repair_routed_antennas``).
     - Probe on demod-r22's final database: the prediction matched the deck's three flagged pins within 1.2, one round of 14 diodes cleared them, and the deck then flagged a port's input buffer at 233.8 (predicted 234.3), which the port nets' prediction now covers. Run demod-r24, the first full run of that flow: no SRAM input over 200 in the strict reading of its GDS, but 5 gates on nets that the prediction does not cover over 200, one at 232.3 (a budget delay cell on an engine output). Run demod-r32, with the prediction on every net: the strict reading of the top's GDS reports no gate, and sign-off passes. Passes.
   * - R21
     - A gated SRAM could be clocked past its gate
     - The repair stage's clock balancing offered every SRAM the free tree's nets, and in run demod-r20 it moved the symbol buffers' four clock pins off the back end's gated branch. Sign-off's equivalence and RTL checks failed on them.
     - serious
     - ``balance_sram_clock_pins`` offers a gated SRAM only its own branch, and ``check_gated_sram_clocks`` stops every stage that moves SRAM clock pins, and the budget stage, when a pin no longer traces to its gate.
     - The check fails on demod-r20's final database (4 of 4 pins off their branch) and passes on demod-r22's and on the tree stage of run demod-r23.
   * - R22
     - The tree clocks an engine ahead of the registers that talk to it
     - The tree builder balances an engine's clk pin only against the other macros. On the tree of demod-r22, on placement estimates, the top's registers that talk to engine 1 arrived 0.230 ns after engine 1's at slow and 0.109 ns at fast, and only a buffer that the budget stage added after routing kept the boundary skew inside 0.3 ns (0.185 ns at slow on the final database).
     - moderate
     - The tree stage measures each engine against its partner registers at slow and fast and delays an early engine's clk pin there. The budget stage only reports the figures.
     - Tree stage of run demod-r23: engine 1 took three buffers, from +0.457 and +0.219 ns to +0.055 and +0.063 ns at slow and fast, engine 0 two, and engines 2 and 3 stood within 0.04 ns. After routing, in run demod-r24 on sign-off's files, every engine meets 0.3 ns at slow and fast (worst 0.209 ns, engine 2 at slow), but the four clk pins spread 0.322 ns at slow against the project's 0.300. Run demod-r32 on sign-off's files: every engine within 0.3 ns (worst 0.276 ns, engine 2 at slow), the clk pins 0.095 ns apart at slow and 0.039 ns at fast. Passes.
   * - R23
     - The top's global route overflows
     - Demod-r22's global route left an overflow of 199, which the detailed router cleared. On the same flow in run demod-r23, 57 of 169 lay over the sample SRAM, where the AXI nets from pins behind it crossed, and 72 in the channel at the gap mouths.
     - moderate
     - The AXI pins moved to the north edge above the register logic, Metal5 keeps all its tracks, and the global router runs 30 congestion iterations.
     - Probes of run demod-r23 from the floorplan: overflow 6 at 15 iterations, none at 30, setup -0.62 ns at global route against -1.30 ns. The detailed routes of demod-r23 and demod-r24 start from no overflow. The north edge departs from the floorplan requirement, listed in ``signoff/pending`` (``pin_edges``): with the pins on the west edge below the sample SRAM, runs demod-r25 and demod-r26 overflowed by 358 and 247 at global route, with setup at -3.891 and -3.633 ns, and a third arrangement, with no cells in the west column below the SRAM, by 621 at -2.444 ns (runs/demod-r25.rst).
   * - R24
     - The engine's layout is not repeatable
     - Rebuilds of the engine from the same inputs gave one of two layouts, which differ in their antenna diodes (run engine-f4).
     - moderate
     - The scan-repair stage legalizes without ``optimize_mirroring``, whose tie between equal nets followed their place in memory: an unread environment variable of 300 characters turned one flop and gave the other layout.
     - Run engine-f10: the detailed-route stage repeated five times from one global route; without the mirroring two full chains, with and without that variable, gave the same ``final.def``. The other stages' ``optimize_mirroring`` (detailed placement, tree) held in the four environments tried. Run engine-f11, a third build in another folder, gave the same ``final.def`` byte for byte and is signed off.
   * - R25
     - The flow's timing and sign-off's disagree on shift hold
     - The ECO's shift hold session read +0.015 ns at fast where sign-off had read -0.160 ns (run demod-r19), and the ECO's margins of 0.08 and 0.1 ns stood on one run's figures.
     - moderate
     - The repair sessions read the SPEF before the SDC, so that the port budgets' reference register is sign-off's, and the ECO's shift hold runs at fast alone. The margins are derived from the measured gaps (specification, ECO margins): 0.10 ns for hold, 0.1 ns for setup.
     - With that order the flow read sign-off's shift hold on the final databases of demod-r18, demod-r19, demod-r20 and demod-r22 (-0.160, +0.085, +0.054 and +0.054 ns). The two cancelled pieces of the budget stage (putting SRAM clock pins back, the engine clk-pin buffer) are now a check and a report (R21, R22).
   * - R26
     - The top has far more cells than the plan
     - The top synthesizes to 27,845 cells against the planned 16,000 and places 41,518 (run demod-r22).
     - minor
     - The specification counts cells by unit and by stage (``scripts/cell_table.py``) and corrects the planned size to about 28,000 at the top after synthesis and 15,800 an engine.
     - The cell count tables of the specification, generated from demod-r22's reports and stage databases; the RTL stays frozen, since no report shows logic that serves no function beyond one tie cell.
   * - R27
     - Tie cells far from the SRAM pins that they tie
     - After global placement of run demod-r24 the sample SRAM's 204 tie cells stood up to 870 um from their pins, where the logic beside the SRAM had pushed them; after routing two of those SRAM inputs were over the slew limit in the flow's reading (``A_BIST_DIN[16]``, 0.74 ns against 0.60), and on demod-r22 one was over the strict antenna ratio (``A_BIST_BM[16]``, 205.2).
     - moderate
     - The detailed-placement stage moves every tie cell more than 20 um from its loads onto them before legalization, and reports the farthest tie after it.
     - Probe on demod-r24's global placement: 702 of 6,103 ties moved, the farthest 111.9 um from its loads after legalization, timing unchanged. Run demod-r32: 758 of 6,104 ties moved, the farthest 124.1 um from its loads; sign-off's electrical check passes.
   * - R28
     - The ECO stopped on a macro's bus-bit pin
     - The ECO's first session of run demod-r24 looked up the pins of the electrical report with their brackets escaped and did not find ``u_sample_buffer.u_sram.u_macro/A_BIST_DIN[16]``, so make stopped after 7,546 s.
     - minor
     - The instance part of the name stays escaped and the port part is tried as written; a name that still matches nothing stops the session.
     - Probe on demod-r24's repair-stage database: a bus bit, a macro pin, a flop pin and an output port found, an unknown name refused; the second invocation of demod-r24 ran the ECO to its end.
   * - R29
     - The frame's last soft bit leaves without FRAME_END
     - The decoder holds ``soft_ready`` low on the last bit of a frame, and an ABORT (handshake at edge E) or a missing strobe (due at edge E) ends the frame. The bit stays on offer up to edge E+3, so a transfer at E+2 or E+3 reached the decoder and ``SOFT_COUNT``, but ``IRQ_STATUS.FRAME_END`` stayed clear.
     - moderate
     - The back end's ``frame_end`` follows every transfer of the last bit, and ``acq_control`` sets the flag from it in any state (commit 1f6ab0b).
     - Bench run ``faults``: the sink releases the last bit in each cycle from E-1 to E+4 after an ABORT and after a missing strobe; four placements failed before 1f6ab0b, and all twelve pass since (transfers at E+0 to E+3 set the flag, none at E+4 or E+5).
   * - R30
     - HEADER_PHASE is written after tracking starts
     - With lock, ``HEADER_PHASE`` still read the previous lock's Phi for about 40 cycles after ``STATUS`` first showed tracking, because the back end took the header angle only after its start, and an ABORT or strobe fault in those cycles kept the old value for good.
     - moderate
     - The back end's CORDIC takes the header cell's angle while the neighbours are read, and the NCO starts at the estimate's phase plus that angle (commit 1f6ab0b).
     - Bench run ``back_end``: three locks with three Phi, each read at the first ``STATUS`` that shows tracking, once with an ABORT and once with a missing strobe at that point; seven reads failed before 1f6ab0b, and all pass since.
   * - R31
     - An antenna round routes a net again as a detour
     - Each antenna round gives the nets that take a new diode a new global route with congestion allowed, and no stage read slew and capacitance after it. In run demod-r31 the ECO's second antenna round routed bank 1's ``readout_served`` (a flop's output with 8 loads) again about six times as long, and sign-off failed ``electrical``: 566.7 fF against 300 fF and 3.684 ns of slew against 2.507 ns at slow.
     - serious
     - The flow's last session reads every pin against the slew and capacitance limits on the budget stage's extraction at slow: a net whose guides are a detour is routed again in a corridor through the nearest gap, any other net that a cell drives gets a ``sg13g2_buf_8`` beside its driver, and the pins still over a limit on the session's own extraction are printed (commit 1e4d8e1).
     - Run demod-r32: the session found that net alone (2,362 um of guides for 328 um) and routed it in a corridor, from 0.4897 to 0.0780 pF in the slow extraction; sign-off's ``electrical`` passes all 19 items. Passes. One round only: a buffer beside the driver leaves a long wire's capacitance on the buffer, and what the round leaves goes to sign-off.
