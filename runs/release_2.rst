Release 2.0
===========

Release 2.0 is the layout of run rel2, ``make signoff`` in a fresh clone of
commit cfbdab9 with an empty build folder::

   make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

It built the layout and its views, ran the sign-off command on
``signoff/roi_engine_120.toml`` and every own check, view check and record,
and ended after 40 minutes. Its synthesized netlist and its routed, ECO and
final DEFs are byte for byte those of run speed-5, which was built from the
same commit in another folder.

Verdict
-------

The sign-off command's lines, with the locked limits compared::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  bench        19 of 19 items passed, 23 s
   PASS  placement    3 of 3 items passed, 55 s
   PASS  structure    6 of 6 items passed, 64 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  coverage     4 of 4 items passed, 123 s
   PASS  antenna      1 of 1 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  crossings    6 of 6 items passed, 188 s
   PASS  parasitics   3 of 3 items passed, 231 s
   PASS  electrical   19 of 19 items passed, 233 s
   PASS  corners      12 of 12 items passed, 236 s
   PASS  macros       15 of 15 items passed, 236 s
   PASS  slack        36 of 36 items passed, 237 s
   PASS  gatesim      24 of 24 items passed, 477 s
   PASS  exceptions   3 of 3 items passed, 586 s
   PASS  clocks       34 of 34 items passed, 587 s
   PASS  constrained  19 of 19 items passed, 587 s
   PASS  sdc          24 of 24 items passed, 590 s
   PASS  power        7 of 7 items passed, 591 s
   PASS  mutants      2 of 2 items passed, 676 s
   PASS  ir           2 of 2 items passed, 979 s
   PASS  routing      6 of 6 items passed, 1031 s
   PASS  rtl          7 of 7 items passed, 1087 s
   PASS  lvs          12 of 12 items passed, 1300 s
   PASS  drc          3 of 3 items passed, 1426 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS roi_engine_120: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Then the project's checks, the view checks and the records::

   == lane-capture      42 passed, 0 failed
   == clock-report       8 passed, 0 failed
   == pointer-skew      18 passed, 0 failed
   == latency-check     11 passed, 0 failed
   == current-density   20 passed, 0 failed
   == reset-xcheck      20 passed, 0 failed
   == scan-shift        16 passed, 0 failed
   7 passed, 0 failed
   == check-floorplan   35 passed, 0 failed
   == views-timing      func 6 passed, 0 failed; shift 6 passed, 0 failed
   == views-models      50 passed, 0 failed
   == views-diff        48 groups compared, 0 failed
   == reports           worst paths func 6 passed, shift 6 passed; congestion picture written

Release run
-----------

Release 2.0 is commit 9853689, which adds to cfbdab9 only records, documents,
the floorplan picture and ``runs/signoff.csv``. The release run used the
build folder of run rel2 in its clone, pulled to that commit::

   signoff run signoff/roi_engine_120.toml -j 10 --release

It took 21 minutes and compared the lock and the record::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS roi_engine_120: 30 passed; not applicable: frozen, rebuilt, levels, faults

It noted that the kit's extra rules were not run, as for every release of
over 10,000 cells. CI (``.ci/run``) on a clean clone of the same commit, with
an empty environment, passed its seven steps (function checks, synthesis,
placement, the placed checks, equivalence, the early sign-off and the
floorplan check) in 468 s.

Worst paths
-----------

From ``build/reports/worst_paths_func.rpt`` of the run (sign-off timer and
parasitics)::

   func slow setup #1 slack 0.161 ns
     from rst (top)
     to   trk_ready (top)
     depth 6 cells, cell 0.498 ns, wire 0.003 ns (largest 0.002), fan-out up to 2, ends 210 um apart
     limited by port budgets (a path through the block from port to port)
   func slow setup #2 slack 0.255 ns
     from g_lane[1].u_lane_rx.u_fifo.u_macro/B_CLK (g_lane[1])
     to   g_lane[1].u_lane_rx.rd_data[13]$_DFF_P_/D (g_lane[1])
     limited by SRAM access
   func slow setup #3 slack 0.277 ns
     from u_reassembly.u_bank0.u_macro/A_CLK (u_reassembly)
     to   u_reassembly.fifo_data[154]$_DFFE_PP_/D (u_reassembly)
     limited by SRAM access

Setup is held by ``rst`` to ``trk_ready``, whose pad keeps +0.133 ns for
hold, and then by the SRAM reads of the lane FIFOs and the event banks. The
written SDCs reproduced the sign-off setup and hold of both modes at both
corners, to within 0.0001 ns in the functional mode and 0.0011 ns (hold, and
pessimistic) in shift, and the Liberty models differed from flat timing
of the routed block by at most +0.009 ns (``trk_ready``, pessimistic), with no
port optimistic.

Mutants
-------

29 of 30 and 18 of 20 were caught. The survivors are numbers 10 and 101, as
in release 1.0, and 104, as in release 1.2 (``tb/README.rst``).

Not run
-------

The kit's extra DRC rules, which whole runs and releases of this size leave
out (``make drc-extra``), were not run on this layout.
