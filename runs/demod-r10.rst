demod-r10 to demod-r14: the tree's gap links counted once, the repair stage's new nets kept off the banks, and an ECO
=====================================================================================================================

What changed from demod-r9
--------------------------

Demod-r9 stopped in the repair stage's final session, whose incremental global route laid 69 new nets over the
banks, and its tree stage had put 1,975 hold buffers into the bank channel. Reading demod-r9's tree database found
why the tree stage asked for so many, and demod-r10's routed database and sign-off run found three more faults,
each mended in a run of its own:

- Tree (commit 2a82511, ``flow/cts.tcl``): the gap step's three passes each took the link that the pass before had
  made across a bank row again, so that a crossing had up to three buffer pairs in a row: of the 251 gap buffers in
  demod-r9's tree database, 207 are driven by another gap buffer. A gap buffer's input now counts as the end of its
  link, and each link has one buffer, at the gap's far mouth (a probe of demod-r9 with the far buffer alone, before
  the fix, took the tree stage's hold buffers from 1,975 to 1,671).
- Repair stage (commit ed2755e, ``flow/route_repair.tcl``, ``flow/load.tcl``): after its incremental global
  route, new nets that cross a bank row get a buffer pair at the nearest gap, as in the global-route stage, and new
  nets over a bank with all their pins on one side get L guides, as in the second route (demod-r9's 27 such
  nets went over the banks for congestion).
- Repair stage (commit c51d8eb): an SRAM clock pin is balanced only onto a driver within the tree's longest wire
  (300 um) of it, and a new net whose guides run over twice its pins' half perimeter and 200 um more, with its
  pins on one side of the rows, gets an L corridor three gcells wide on Metal2 to Metal5.
- Repair stage (run demod-r12 only): the two clock nets over the fanout limit of 8 are split in the final session;
  the split is committed in the ECO instead (below).
- ECO (commit cc8c4d2, run demod-r13): after the second route, hold is repaired in the shift mode at slow and
  fast, clock nets over the fanout limit are split, and the functional repairs and routes are repeated.
- ECO margins (commit 698e786, run demod-r14): hold to 0.08 ns and setup to 0.1 ns, and a strong buffer beside the
  driver of each net that still misses the slew or capacitance limit.

Runs
----

Demod-r10 is demod-r8's scan-stitched database (the engine of engine-f3, with engine-f5's abstract) taken through
the stages from the tree on by hand, each stage with the command and thread count that make gives it, on the flow
of commit ed2755e (the tree stage on 2a82511's ``flow/cts.tcl``). Demod-r11 is the repair stage's final session,
second route and GDS again from demod-r10's hold database on the flow of commit c51d8eb; demod-r12 the same with
the clock nets split (the split as commit cc8c4d2 has it, called from the final session).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage (the flow's own timing, slow corner unless named)
     - demod-r10
     - demod-r9
   * - Tree: gap buffers, hold buffers, setup and hold at fast after repair
     - 61 gap buffers, none driven by another; 1,473 hold buffers; -0.047 ns (TNS -0.06), +0.028 ns
     - 139 pairs, 207 of 251 gap buffers driven by another; 1,975; -0.237 ns (TNS -1.3), +0.027 ns
   * - Global route overflow, bank crossings
     - 855; 14 nets crossed, 12 gap buffer pairs, 3 still cross
     - 814; 7 nets crossed, 6 pairs, 2 still cross
   * - Detailed route: markers, antenna nets, setup, hold at fast
     - 18 markers (31 minutes); 350, 11, then 0 antenna nets; -2.400 ns (TNS -58.1), -1.570 ns
     - 36 markers; 398, 10, then 3; -4.590 ns (TNS -185.7), -1.479 ns
   * - Hold sessions of the repair stage
     - both corners: 157 cells, slow +0.095 ns, fast +0.050 ns; fast alone: 4 cells
     - both corners: 101 cells; fast alone: none

Global route of demod-r10 (``global_route_layers.txt`` and ``bank_channel.txt`` of its build): overflow 855,
of it 566 on Metal5, 189 on Metal3 and 99 on Metal4; the bank channel's cuts use up to 94.1% of their Metal3
tracks and 79.3% of Metal5 at the gap at x = 1683.70 um:

.. code-block:: text

   cut        x_um layer    wires tracks use_pct
   gap      920.75 Metal3     310    405   76.5
   bank    1308.59 Metal3     363    405   89.6
   bank    1308.59 Metal5     317    405   78.3
   gap     1683.70 Metal3     381    405   94.1
   gap     1683.70 Metal5     321    405   79.3
   bank    2058.82 Metal3     242    405   59.8

The repair stage's final session
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Final session (the flow's own timing at slow)
     - demod-r10 (ed2755e)
     - demod-r11 (c51d8eb)
     - demod-r12 (c51d8eb and the split)
   * - Cells new, moved or resized; nets that lost their wires
     - 293; 375
     - 293; 371
     - 297; 373
   * - New nets over a bank; gap pairs; L-guided; left across a row
     - 45; 26; 19; 0
     - 37; 25; 12; 0
     - 44; 27; 17; 0
   * - Detoured new nets given L corridors
     - (no such step)
     - 61
     - 57
   * - Detailed route: markers after iteration 0, final markers, time
     - 14,234, then 10; about 20 minutes
     - 15,551, then 6; about 27 minutes
     - 16,396, then 2; about 42 minutes
   * - Setup, hold at slow on the extracted routes
     - -1.840 ns (TNS -7.2), -0.571 ns
     - +0.029 ns, +0.143 ns
     - -0.726 ns (1 endpoint), +0.138 ns
   * - Second route: nets, markers
     - 3 nets, 0 markers
     - 1 net, 0 markers
     - 1 net, 0 markers

In demod-r10 the worst setup path ran from ``cfg_freq_step[12]`` into engine 3 through a buffer of the repair
(``wire21805``) whose 800 um net to the engine's input the incremental global route took up through the bank
gaps and back (241 guides; 1.35 pF of routed wire, 6.3 ns of slew at the pin); the next ones had the same
shape (``wire21790``, 1.31 pF into ``bcast_q[48]``, -0.972 ns). The worst hold path ran into the sample SRAM's
data inputs: the balancing of SRAM clock pins had put its A_CLK onto a gap buffer 1.2 mm away, whose routed wire
took 1.18 ns at slow. Commit c51d8eb answers both.

Sign-off
--------

Whole ``signoff run signoff/demod.toml --record`` from the checkout of commit ed2755e (demod-r10) and c51d8eb
(demod-r11), 7 cores each, on engine-f5's sign-off of the engine. Both give SIGNOFF OPEN with 27 checks passed
(demod-r7: 26), routing, DRC, LVS, antennas, IR drop and recovery among them, and three open: slack, clocks and
electrical. Excerpts of demod-r11's report:

.. code-block:: text

   PASS  routing      6 of 6 items passed        0 of 40160 signal nets open, 0 shorts, 0 violations
   PASS  antenna      1 of 1 items passed        0 nets break an antenna rule
   PASS  drc          3 of 3 items passed        deck ran 862 KLayout rules
   PASS  lvs          12 of 12 items passed      compared 148488 instances, 40482 nets and 167 ports
   PASS  ir           2 of 2 items passed        drop/VDD 0.1935 % (at most 2), 2.32 mV
   fail setup/func/slow_1p08V_125C: -0.061269 ns, u_back_end.last_phase[0]$_DFFE_PN0P_/Q to
        u_back_end.u_derotator.difference[15]$_DFFE_PP_/D; 4 of 9401 endpoints miss, by 0.1743 ns in all
   fail hold/func/fast_1p32V_m40C: -0.038287 ns, scan_in[0] to sample_count[16]$_DFFE_PN0P_/SCD; 2 of 9397
   fail hold/shift/fast_1p32V_m40C: -0.094378 ns, s_axi_wdata[22] to threshold[22]$_DFFE_PN0P_/D; 45 of 9393
   fail slew/func/slow_1p08V_125C: 21 pins over; worst ret_data[100]$_DFF_P_/D 4.182 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst cfg_freq_base[13]$_DFFE_PN0P_/Q 708.9 fF
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_1_0_0_reg_clk/X 16 (at most 8)
   fail slew/func/typ_1p20V_25C (clocks): 528.42 ps (at most 150), bcast_valid[3]$_DFF_PN0_/CLK; 1 of 4179
   pass port_skew/shift/slow_1p08V_125C/scan_clk 0.34455 ns (at most 1.2)
   pass port_skew/func/slow_1p08V_125C/reg_clk 0.038933 ns; clk 0.34833 ns (at most 0.5)

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Sign-off figure
     - demod-r7 (bb0fdf1)
     - demod-r10 (ed2755e)
     - demod-r11 (c51d8eb)
   * - Setup at slow, typ, fast
     - -0.979 ns (79 endpoints, TNS -17.4), +0.998, +1.767
     - -2.435 ns (47 endpoints, TNS -23.5), -1.275, -0.428 (engine 3's ``cfg_freq_step[12]``)
     - -0.061 ns (4 endpoints, TNS -0.17), +1.244, +1.866
   * - Recovery at slow
     - -0.099 ns
     - +1.602 ns
     - +1.599 ns
   * - Hold at slow, typ, fast (func)
     - +0.074, +0.059, -0.059 ns
     - -0.629, -0.669, -0.653 ns (44 to 75 endpoints, sample SRAM inputs)
     - -0.013, -0.019, -0.038 ns (1 or 2 endpoints, ``scan_in[0]`` into an SCD)
   * - Hold in shift at slow, typ, fast
     - -1.350 ns at slow (115 endpoints)
     - -0.629, -0.669, -0.653 ns (sample SRAM inputs)
     - -0.013, -0.064 (21 endpoints), -0.094 ns (45 endpoints, AXI inputs to ``reg_clk`` registers)
   * - Electrical at slow: slew, capacitance, fanout pins
     - 94, 15, 0
     - 68 (worst 7.101 ns at engine 3's input diode), 6, 2
     - 21, 3, 2
   * - Clock slew at typ; port skew in shift
     - 239.2 ps on 4 pins; 1.374 ns
     - 528.5 ps on 1 pin; passes
     - 528.4 ps on 1 pin; 0.345 ns (passes)
   * - Register clock against the free registers at slow
     - about 1.4 ns late
     - 3.646 against 3.584 ns (mean arrivals)
     - 3.719 against 3.613 ns
   * - IR drop; routing, DRC, LVS, antennas
     - 0.301%; pass
     - 0.195%; pass
     - 0.194%; pass

Own checks on demod-r11's final files, from the same checkout (make's own-check commands with FINAL=1, one by one;
the chain report and the floorplan report of demod-r8's build were copied into the build first, since demod-r10
started from demod-r8's scan-stitched database; the first scan-flush and target runs failed on their absence):

- Scan flush: both levels pass; the top's eight chains (1,044 or 1,045 flops) flush in shift at 40 ns.
- Flat timing: setup -0.061 ns at slow, hold +0.140 ns at slow and -0.025 ns at fast (TNS -0.096 ns); input
  budgets at slow miss at engine 3 (``cfg_`` 4.279 ns) and engine 2 (``cfg_`` 3.728 ns) against 3.5 ns; at fast,
  ``cfg_``, ``corr_`` and ``ret_`` inputs of engines 0, 1 and 2 arrive up to 0.177 ns early against 0.
- Latency table (doc/handoff/latency_table.rst): the 4 pairs of bank 2 miss return setup at slow by 0.053 ns at
  M3-S4; every request and every hold passes (demod-r6: 20 pairs, -0.243 ns, and engine 0's return hold).
- Targets: floorplan, channels, keep-out, pin sides and order, and the added drop (0.193% + 0.038%) pass; the
  clock at the engine boundary fails for engines 0 and 1 (port registers 0.574 and 0.725 ns after the top's at
  slow) and the four clk pins spread by 0.682 ns at slow.
- Strict antenna reading: the engine's GDS reports no gate; the top's reports 6 gates between 200.7 and 201.8,
  none over 220, and passes (demod-r7's GDS: 19 over 200, 5 over 220).

The ECO (demod-r13)
-------------------

Commit cc8c4d2 adds an ECO to the repair stage, which make runs after the second route: ``PART=eco_hold`` repairs
hold on the final database with the shift mode's constraints at slow and fast (scan_clk clocks every register
there, so the generated reg_clk does not get in the way, and sign-off's shift-mode hold misses on the AXI inputs
were timed by no earlier session), and ``PART=eco_final`` splits clock nets over the fanout limit of 8, repeats
the final session's functional repairs at slow and routes the changes; a second route follows for any net left
shorted. Run demod-r13 is that ECO on demod-r11's final database, from the checkout of cc8c4d2 by hand with
make's commands:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Session (the flow's own timing)
     - demod-r13
   * - eco_hold, shift mode, slow and fast
     - hold at fast -0.046 ns before, +0.050 ns after; 134 cells new, moved or resized (6 minutes)
   * - eco_final, func mode, slow
     - the register clock's two 16-load nets split (4 buffers); 25 cells; 4 detoured new nets given corridors;
       0 routing markers; setup +0.030 ns, hold +0.175 ns (7 minutes)
   * - Second route
     - no net with markers

Sign-off of demod-r13 (whole ``signoff run signoff/demod.toml -j 14 --record`` from the checkout of cc8c4d2):
SIGNOFF OPEN with 27 checks passed; fanout now passes, and hold passes at slow and typ in both modes.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.063316 ns, u_back_end.last_phase[0]$_DFFE_PN0P_/Q to
        u_back_end.u_derotator.difference[15]$_DFFE_PP_/D; 4 of 9401 endpoints miss, by 0.1727 ns in all
   pass hold/func/slow_1p08V_125C 0.010193 ns; typ 0.004317 ns
   fail hold/func/fast_1p32V_m40C: -0.020172 ns, scan_in[1] to be_first_sample[19]$_DFFE_PN0P_/SCD; 1 of 9397
   pass hold/shift/slow_1p08V_125C 0.010193 ns; typ 0.006265 ns
   fail hold/shift/fast_1p32V_m40C: -0.027155 ns, s_axi_wdata[0] to cmd_start$_DFF_PN0_/D; 7 of 9393
   fail slew/func/slow_1p08V_125C: 14 pins over; worst ret_data[100]$_DFF_P_/D 4.156 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place15839/X 399.4 fF (at most 300)
   pass fanout at every corner and mode
   fail slew/func/typ_1p20V_25C (clocks): 528.45 ps (at most 150), bcast_valid[3]$_DFF_PN0_/CLK; 1 of 4179
   PASS  routing, antenna, drc, lvs; ir drop/VDD 0.1935 %

The flow's timing read +0.030 ns of setup at slow and +0.050 ns of hold at fast in shift where sign-off reads
-0.063 and -0.027 ns. Sign-off's note on the extraction rules says that its max and min RC are the nominal
capacitance times 1.12 and 0.88; the flow's repairs read the nominal extraction, and no margin of theirs covers
the difference yet.

Own checks on demod-r13's final files (make's own-check commands with FINAL=1, one by one, from the same
checkout): scan flush passes at both levels; flat timing gives setup -0.063 ns at slow and hold -0.025 ns at fast,
engine 3's ``cfg_`` inputs at 3.908 ns and engine 2's at 3.646 ns against 3.5 ns at slow, and inputs of engines 0
to 2 up to 0.176 ns early at fast; the latency table misses return setup in bank 2's 4 pairs by 0.052 ns; the
targets pass but for the engine boundary clock of engines 0 and 1 (0.573 and 0.723 ns at slow) and the clk pins'
spread (0.682 ns); the strict antenna reading passes on both GDS files (the top's: 6 gates between 200.7 and 201.8, none over 220).

The ECO with margins (demod-r14)
--------------------------------

A probe of a second ECO with a hold margin of 0.15 ns in eco_hold, a setup margin of 0.15 ns and a strong buffer
beside each driver whose net still misses the slew or capacitance limit was stopped in its eco_final session: at
that margin eco_hold put 2,266 cells in, where 0.05 ns had asked for 134 and sign-off reported 8 hold endpoints
(where the cells went was not read). Commit 698e786 sets the margins to 0.08 ns for hold and 0.1 ns for setup and
keeps the strong buffers (``buffer_weak_drivers``). Run demod-r14 is the ECO of that commit on demod-r11's final
database, by hand with make's commands:

- eco_hold: 255 cells new, moved or resized; hold at fast in shift +0.080 ns after (6.5 minutes).
- eco_final: the two clock nets split; a buf_8 beside the drivers of 3 nets over the slew or capacitance limit in
  the flow's timing (``u_crossbar.g_engine[3].u_tap.lane_data[4]``, ``net21345``, ``cfg_freq_base[13]``); 30
  cells; 6 detoured new nets given corridors; 0 routing markers; setup +0.055 ns and hold +0.191 ns at slow in
  the flow's timing (17 minutes). Second route: no net with markers.

Sign-off of demod-r14 (whole ``signoff run signoff/demod.toml -j 15 --record`` from the checkout of commit
8657835, whose sign-off inputs are those of 698e786): SIGNOFF OPEN with 27 checks passed; hold now passes at every corner in both modes (worst +0.006 ns at
fast in shift), setup misses at 2 endpoints, and routing, DRC, LVS, antennas, IR drop (0.194%) and fanout pass.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.056803 ns, u_back_end.last_phase[0]$_DFFE_PN0P_/Q to
        u_back_end.u_derotator.difference[15]$_DFFE_PP_/D; 2 of 9401 endpoints miss, by 0.08155 ns in all
   pass hold at slow, typ and fast in func and shift
   fail slew/func/slow_1p08V_125C: 12 pins over; worst ret_data[100]$_DFF_P_/D 4.163 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place15839/X 404.1 fF (at most 300)
   fail slew/func/typ_1p20V_25C (clocks): 528.81 ps (at most 150), bcast_valid[3]$_DFF_PN0_/CLK; 1 of 4179

The buffer beside ``lane_data[4]``'s driver left ``ret_data[100]``'s D at 4.163 ns: the slew there comes from the
wire's resistance, which a stronger driver does not shorten; such a net needs buffers along its route.
Correction (run demod-r15's record): that buffer was never inserted. The ECO looked its loads up with get_pins on
names with escaped bus brackets, which matched nothing, so ``lane_data[4]`` kept its driver, ``net21345`` got 3 of
its 8 loads, and the paragraph above judges a strong driver on no evidence. The net's slew came from its detour
round the bank row (0.70 pF of wire for a 370 um span).

Own checks on demod-r14's final files (make's own-check commands with FINAL=1 from the same checkout; the target
check ran again after the sign-off run had written its report, which its first run, started before the end of
the sign-off run, failed to find): scan flush passes at both levels; flat timing gives setup -0.057 ns at slow and
hold -0.024 ns at fast (TNS -0.090 ns), engine 3's ``cfg_`` inputs at 3.838 ns and engine 2's at 3.579 ns against
3.5 ns at slow, and inputs of engines 0 to 2 up to 0.175 ns early at fast; the latency table misses return setup
in bank 2's 4 pairs by 0.025 ns at M3-S4, every other figure passing (doc/handoff/latency_table.rst); the targets
pass but for the engine boundary clock of engines 0 and 1 (0.571 and 0.721 ns at slow) and the clk pins' spread
(0.683 ns); the strict antenna reading passes on both GDS files (the top's: 6 gates between 200.7 and 201.8, none over
220).

Left open
---------

- Demod-r14's last misses (signoff/pending): setup -0.057 ns at 2 endpoints of the back end, 12 slew and 2
  capacitance pins on long nets whose slew comes from the wire (they need buffers along the route), and one far
  clock pin. Demod-r12, the repair stage's final session again with the two clock nets split, ended at -0.726 ns
  of setup in the flow's timing on one net that a repair buffer drove through a corridor; the ECO, which changes
  far less, did not.
- The tree: on demod-r10's final database 63 tree nets still have a load over 300 um from its driver (among them
  repeaters that legalization moved out of the SRAM rows, and ``bcast_valid[3]`` behind the clock slew miss); the
  tree builder leaves the register clock's first-level buffers with 16 loads. Both belong in the tree stage, with a
  full run from the tree.
- The engines' boundary clock (engines 0 and 1 late against the top's registers) and the four clk pins' spread.
- Demod-r10 to demod-r14 were run by hand stage by stage with make's commands; make has not rebuilt them end to end.
