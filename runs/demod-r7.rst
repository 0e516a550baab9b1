demod-r7: the repair after routing again, with the port-register balancing kept to flops
=========================================================================================

Run demod-r6's repair after routing had delayed the register clock gate, which it took for a port register, by
seven buf_4. This run repeats the top's repair after routing and the second route with the flow of commit bb0fdf1
(the balancing kept to flops, commit 0a957b2), on the routed database of demod-r6, through make (the routed
database held as built with ``make -o build/demod/routed.odb``; the stages before it are demod-r6's, whose global
route script differs from this commit's only by the helper that commit c47c854 stopped repeating).

Repair after routing
--------------------

The balancing now finds the 104 port registers of clk that sign-off counts and none more than 0.25 ns ahead of the
mean, so it adds nothing. The rest of the stage did as in demod-r6: 161 slew, 57 capacitance and 20 fanout misses,
97 cells resized and 53 buffers; 24 cells resized and 15 pins swapped for setup; two antenna rounds; 3 markers on
the same net as before, which the second route took to 0 markers. The flow's own extraction reads -0.520 ns at
slow (TNS -7.1 ns) against -1.329 ns in demod-r6.

Sign-off
--------

``signoff run signoff/demod.toml -j 14 --record --out build/signoff/demod_r7`` on the final files, with the
engine of run engine-f3::

  PASS  antenna      1 of 1 items passed
  OPEN  electrical   7 of 19 items passed
  OPEN  slack        33 of 39 items passed
  OPEN  clocks       10 of 13 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed, 1866 s
  PASS  levels       1 of 1 items passed
  SIGNOFF OPEN demod (not signed off): 26 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check at slow unless named
     - demod-r7
     - demod-r6
     - demod-r5
   * - Setup WNS (TNS, endpoints)
     - -0.979 ns (-17.4, 79)
     - -1.630 ns (-20.3, 94)
     - -3.238 ns (-126.7, 184)
   * - Setup at typ and fast
     - +0.998 ns, +1.767 ns
     - -0.063 ns, +0.892 ns
     - +1.342 ns, +2.151 ns
   * - Recovery (endpoints)
     - -0.099 ns (3)
     - -0.126 ns (6)
     - -2.931 ns (142)
   * - Hold in func
     - passes at slow and typ; -0.059 ns at fast (1, an engine 1 ``cfg_`` input)
     - -0.163, -0.214, -0.162 ns
     - +0.112, +0.080, -0.005 ns
   * - Hold in shift at slow (endpoints)
     - -1.350 ns (115)
     - -2.375 ns (116)
     - passes
   * - Slew and capacitance pins
     - 94 and 15
     - 91 and 14
     - 251 and 124
   * - Clock slew at typ
     - 239.2 ps on 4 pins
     - 254.6 ps on 5 pins
     - 527.9 ps on 12 pins
   * - Port skew in shift at slow
     - 1.374 ns
     - 2.359 ns
     - passes

The worst setup path is now the sample strobe port into the sample counter (``sample_valid`` to
``next_count[26]``), where synthesis folded the strobe into the counter's carry chain. The shift-mode hold misses
(AXI inputs into ``reg_clk`` registers) and the shift port skew remain: the ``reg_clk`` registers still arrive about
1.4 ns after the rest at slow, behind the register clock gate, which in demod-r6 drove its branch through a long wire at a 1.87 ns slew.

Routing, DRC, LVS and antennas pass; IR drop 0.301% on VDD and 0.213% on VSS; power 74.7 mW; mutants, coverage,
equivalence and the bench pass as in demod-r6. The figures went to runs/signoff.csv.

Not run for this run
--------------------

The own checks (scan flush, flat timing, latency table, targets) read sign-off's files from its default folder,
which holds demod-r6's, so their figures in signoff/pending and the latency table are demod-r6's. The routed
picture is demod-r6's as well.
