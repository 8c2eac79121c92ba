Release 1.0
===========

Release 1.0 is the layout of run final-3, the clean rebuild of commit
1f58d5c (run record *Fourth whole sign-off: clean rebuild of final-3*). The
release run was made at commit 37c3659, which adds to 1f58d5c only records,
documents, the worst-path report script and the picture script's size option,
in a checkout beside the locked limits and on the build folder of that clean
rebuild. Every layout stage's content stamp matched, so no stage was rebuilt;
make redid the views and the picture, whose rules follow file dates. The
command was::

   make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release

It ended with status 0 after 2,322 s.

Verdict
-------

The sign-off command's lines, with the release bars and the record of the
fourth run compared::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  bench        19 of 19 items passed, 22 s
   PASS  placement    3 of 3 items passed, 55 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  coverage     4 of 4 items passed, 75 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  antenna      1 of 1 items passed, 149 s
   PASS  crossings    6 of 6 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 231 s
   PASS  parasitics   3 of 3 items passed, 281 s
   PASS  electrical   19 of 19 items passed, 283 s
   PASS  corners      12 of 12 items passed, 293 s
   PASS  slack        36 of 36 items passed, 293 s
   PASS  macros       15 of 15 items passed, 294 s
   PASS  gatesim      24 of 24 items passed, 366 s
   PASS  exceptions   3 of 3 items passed, 571 s
   PASS  clocks       34 of 34 items passed, 571 s
   PASS  constrained  19 of 19 items passed, 572 s
   PASS  sdc          24 of 24 items passed, 574 s
   PASS  mutants      2 of 2 items passed, 606 s
   PASS  power        7 of 7 items passed, 682 s
   PASS  ir           2 of 2 items passed, 1077 s
   PASS  routing      6 of 6 items passed, 1122 s
   PASS  rtl          7 of 7 items passed, 1174 s
   PASS  lvs          12 of 12 items passed, 1473 s
   PASS  drc          3 of 3 items passed, 1600 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS roi_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Then the project's checks, the view checks and the records::

   == lane-capture      42 passed, 0 failed
   == clock-report       8 passed, 0 failed
   == pointer-skew      18 passed, 0 failed
   == latency-check     11 passed, 0 failed
   == current-density   20 passed, 0 failed
   == reset-xcheck      20 passed, 0 failed
   == scan-shift        16 passed, 0 failed
   7 passed, 0 failed
   views-timing func 6 passed, 0 failed; shift 6 passed, 0 failed
   views-models 50 passed, 0 failed
   reports: worst paths func 6 passed, shift 6 passed; congestion picture written

The written SDCs reproduced the sign-off setup and hold WNS of both modes at
both corners, and the Liberty models differed from flat timing of the routed
block by at most +0.007 ns (setup of ``trk_data[2]``, pessimistic), with no
port more than 0.0001 ns optimistic.

Lane capture report
-------------------

The per-lane capture report of the project's checks on the release run's
parasitics (``build/reports/lane_capture.rpt``), without the list of each
capture flop's insertion delay. The views carry the same report from the
handed-off SPEF (``build/views/lane_capture.rpt``), whose figures differ by at
most 0.009 ns (an insertion delay of lane 3)::

   slow: mode func, corner slow, layout roi_engine.def, parasitics extracted (slow_1p08V_125C.spef)
   fast: mode func, corner fast, layout roi_engine.def, parasitics extracted (fast_1p32V_m40C.spef)
   pass lane0/capture_flops/slow 18 capture flops for 9 inputs (one per edge each)
   pass lane0/skew/slow 0.007 ns (limit 0.5), insertion rise 0.745 to 0.748, fall 0.749 to 0.753
   pass lane0/data_spread/slow rise 0.051 ns, fall 0.020 ns (limit 0.4)
   pass lane0/window_setup/slow worst slack 2.168 ns
   pass lane0/window_hold/slow worst slack 2.053 ns
   pass lane1/capture_flops/slow 18 capture flops for 9 inputs (one per edge each)
   pass lane1/skew/slow 0.008 ns (limit 0.5), insertion rise 0.820 to 0.826, fall 0.827 to 0.828
   pass lane1/data_spread/slow rise 0.169 ns, fall 0.189 ns (limit 0.4)
   pass lane1/window_setup/slow worst slack 2.183 ns
   pass lane1/window_hold/slow worst slack 2.030 ns
   pass lane2/capture_flops/slow 18 capture flops for 9 inputs (one per edge each)
   pass lane2/skew/slow 0.009 ns (limit 0.5), insertion rise 0.766 to 0.775, fall 0.770 to 0.771
   pass lane2/data_spread/slow rise 0.058 ns, fall 0.023 ns (limit 0.4)
   pass lane2/window_setup/slow worst slack 2.200 ns
   pass lane2/window_hold/slow worst slack 2.029 ns
   pass lane3/capture_flops/slow 18 capture flops for 9 inputs (one per edge each)
   pass lane3/skew/slow 0.019 ns (limit 0.5), insertion rise 0.952 to 0.970, fall 0.951 to 0.953
   pass lane3/data_spread/slow rise 0.121 ns, fall 0.027 ns (limit 0.4)
   pass lane3/window_setup/slow worst slack 2.294 ns
   pass lane3/window_hold/slow worst slack 1.929 ns
   pass lane0/capture_flops/fast 18 capture flops for 9 inputs (one per edge each)
   pass lane0/skew/fast 0.013 ns (limit 0.5), insertion rise 0.316 to 0.317, fall 0.323 to 0.329
   pass lane0/data_spread/fast rise 0.016 ns, fall 0.007 ns (limit 0.4)
   pass lane0/window_setup/fast worst slack 2.232 ns
   pass lane0/window_hold/fast worst slack 2.266 ns
   pass lane1/capture_flops/fast 18 capture flops for 9 inputs (one per edge each)
   pass lane1/skew/fast 0.017 ns (limit 0.5), insertion rise 0.340 to 0.344, fall 0.356 to 0.357
   pass lane1/data_spread/fast rise 0.060 ns, fall 0.065 ns (limit 0.4)
   pass lane1/window_setup/fast worst slack 2.240 ns
   pass lane1/window_hold/fast worst slack 2.255 ns
   pass lane2/capture_flops/fast 18 capture flops for 9 inputs (one per edge each)
   pass lane2/skew/fast 0.013 ns (limit 0.5), insertion rise 0.314 to 0.320, fall 0.327 to 0.328
   pass lane2/data_spread/fast rise 0.018 ns, fall 0.008 ns (limit 0.4)
   pass lane2/window_setup/fast worst slack 2.236 ns
   pass lane2/window_hold/fast worst slack 2.265 ns
   pass lane3/capture_flops/fast 18 capture flops for 9 inputs (one per edge each)
   pass lane3/skew/fast 0.012 ns (limit 0.5), insertion rise 0.392 to 0.397, fall 0.402 to 0.404
   pass lane3/data_spread/fast rise 0.048 ns, fall 0.010 ns (limit 0.4)
   pass lane3/window_setup/fast worst slack 2.279 ns
   pass lane3/window_hold/fast worst slack 2.214 ns
   42 passed, 0 failed

Every lane meets its budget: capture-flop skew at most 0.019 ns (limit 0.5),
data spread at most 0.189 ns (limit 0.4), and at least 1.929 ns of the window
left on either edge at both corners.
