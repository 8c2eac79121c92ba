Runs
====

Each row is one run of the flow from a clean build folder, at four threads
unless the Commit column says otherwise, on the commit named. Setup and hold are the worst slack at the slow corner
(1.08 V, 125 C) and the fast corner (1.32 V, -40 C) with 5% derate and the
specification's uncertainties. Overflow counts global-route tracks over the
reduced capacity that the flow gives each layer, and in brackets the edges
short of real tracks. Area is standard-cell area with utilization of the core.
The trial runs ran on scratch copies of the working tree, whose state the
Commit column gives, and reused its synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS / TNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - place-1
     - aa9c60d
     - placement
     - +0.086 / 0 (placement estimate)
     - not timed
     - 896 on 812 edges (0)
     - not routed
     - 2,092,758 (59%)
   * - final-1
     - 70997bb
     - routed, filled, GDS
     - +0.098 / 0 (extracted)
     - +0.247 / +0.055
     - 1,952 on 1,611 edges (0)
     - 0
     - 2,148,473 (60%)
   * - final-2
     - 51c091a
     - routed, filled, GDS
     - +0.110 / 0 (extracted)
     - +0.164 / +0.011
     - 921 on 783 edges (0)
     - 0
     - 2,155,292 (61%)
   * - place-2 (CI)
     - 0abf9c7
     - placement
     - +0.002 / 0 (placement estimate)
     - not timed
     - 444 on 405 edges (0)
     - not routed
     - 2,092,386 (59%)
   * - trial-1
     - 7935490 with the flow changes of 46d3786 in progress
     - routed
     - -0.040 / -0.124 (extracted)
     - +0.214 / +0.050
     - 77 (not measured)
     - 0
     - 2,155,312 (61%)
   * - trial-2
     - as trial-1, routability-driven placement at full capacity
     - routed, ECO, GDS; sign-off timing only
     - +0.078 / 0 (extracted); +0.107 at sign-off
     - +0.347 / +0.126; shift +0.056 at sign-off
     - 49 (not measured)
     - 0
     - 2,167,071 (61%)
   * - trial-3
     - as trial-2, routability target 0.9
     - routed
     - +0.070 / 0 (extracted)
     - +0.059 / +0.001
     - 3 (not measured)
     - 0
     - 2,156,034 (61%)
   * - trial-4
     - stopped at the ECO stage, replaced by trial-5
     - 
     - 
     - 
     - 
     - 
     - 
   * - trial-5
     - as trial-3, repair to margins at global route, hold ECO in both modes
     - routed, ECO, GDS; sign-off timing only
     - +0.194 / 0 (extracted); +0.240 at sign-off
     - +0.342 / +0.128; shift +0.124, +0.127 at sign-off
     - 6 (not measured)
     - 0
     - 2,174,737 (61%)
   * - trial-6
     - as trial-5, forecast estimates for hold
     - routed, ECO, GDS
     - +0.190 / 0 (extracted)
     - +0.337 / +0.129; shift +0.129
     - 3 (not measured)
     - 0
     - 2,174,486 (61%)
   * - final-3
     - 1f58d5c, clean clone
     - routed, ECO, filled, GDS, whole sign-off
     - +0.083 / 0 (extracted; the router's timer credits no common clock path on
       the port-to-port path); +0.252 at sign-off
     - +0.361 / +0.134; sign-off +0.353 / +0.139, shift +0.124
     - 189 (0 against all tracks)
     - 0
     - 2,186,610 (62%)
   * - eco1
     - 148b5ad, clean clone
     - final-3 rebuilt, then ECO 1 patched, rerouted incrementally, filled, GDS,
       whole sign-off of both layouts
     - +0.081 / 0 (extracted, router's timer); +0.252 at sign-off
     - sign-off +0.353 / +0.132, shift +0.124
     - not global-routed anew
     - 0
     - 2,218,008 (62.4%)
   * - eco1-2
     - 96fb8f6, clean clone
     - final-3 rebuilt, then ECO 1 reworked: patched, placed off release
       wiring, routed with release wiring held, filled, GDS, whole sign-off of
       both layouts
     - +0.084 / 0 (extracted, router's timer); +0.195 at sign-off
     - sign-off +0.353 / +0.125, shift +0.124
     - ECO nets only, release wiring held
     - 0
     - 2,208,419 (62.1%)
   * - speed-0
     - 9469401 (eight threads, synthesized netlist of the same RTL copied in)
     - routed, filled, GDS at 8.333 ns with release 1.2's pins
     - -0.272 / -0.272 (extracted, router's timer, rst to trk_ready)
     - +0.340 / +0.135
     - 67 on 67 edges (0)
     - 0
     - 2,198,944 (62%)
   * - speed-1
     - ff9aae9 (eight threads)
     - first full pass: routed, filled, GDS, whole sign-off
     - -0.360 / -0.360 (router's timer); -0.175 at sign-off
     - sign-off +0.126 (fast)
     - 71 on 71 edges (0)
     - 0
     - 2,203,339 (62%)
   * - speed-2
     - f666433
     - routed, filled, GDS, whole sign-off
     - +0.145 / 0 (router's timer); +0.329 at sign-off
     - sign-off +0.065 (fast, rst to trk_ready)
     - 71 on 71 edges (0)
     - 0
     - 2,203,520 (62%)
   * - speed-3
     - f724533
     - routed, filled, GDS, whole sign-off
     - -0.024 / -0.024 (router's timer, rst to trk_ready); +0.161 at sign-off
     - sign-off +0.131 (fast)
     - 67 on 67 edges (0)
     - 0
     - 2,203,870 (62%)
   * - speed-4
     - 86b5e86
     - routed, filled, GDS, sign-off stopped after 22 checks
     - -0.024 / -0.024 (router's timer); +0.137 at sign-off
     - sign-off +0.131 (fast)
     - 67 on 67 edges (0)
     - 0
     - 2,204,671 (62%)
   * - speed-5
     - cfbdab9
     - routed, filled, GDS, whole sign-off
     - -0.025 / -0.025 (router's timer, rst to trk_ready); +0.161 at sign-off
     - sign-off +0.133 func, +0.112 shift (fast)
     - 64 on 64 edges (0)
     - 0
     - 2,204,335 (62%)
   * - rel2
     - cfbdab9, clean clone
     - routed, filled, GDS, views, whole sign-off with every own check
     - -0.025 / -0.025 (router's timer, rst to trk_ready); +0.161 at sign-off
     - sign-off +0.357 / +0.133, shift +0.112
     - 64 on 64 edges (0)
     - 0
     - 2,204,335 (62%)
   * - pw-1
     - 205e056, eight threads
     - routed, filled, GDS, whole sign-off with every own check
     - +0.032 (router's timer); +0.212 at sign-off
     - sign-off +0.314 / +0.103, shift +0.103
     - 1 on 1 edge (0)
     - 0
     - 2,178,538 (61%)
   * - pw-2
     - f6fad08, eight threads
     - routed, filled, GDS, whole sign-off with every own check
     - +0.022 (router's timer); +0.212 at sign-off
     - sign-off +0.103 (fast), shift +0.103
     - 1 on 1 edge (0)
     - 0
     - 2,169,003 (61%)
   * - pw-3
     - e2eb9e5, eight threads
     - routed, filled, GDS, floorplan check, with pw-2's synthesized netlist
     - +0.030 (router's timer)
     - +0.111 / +0.016 (router's timer, rst to trk_ready)
     - 93 on 92 edges (0)
     - 0
     - 2,168,793 (61%)
   * - pw-4
     - e2eb9e5, clean clone, eight threads
     - routed, filled, GDS, views, whole sign-off with every own check
     - +0.030 (router's timer); +0.232 at sign-off
     - sign-off +0.308 / +0.102, shift +0.102
     - 93 on 92 edges (0)
     - 0
     - 2,168,793 (61%)
   * - rel21
     - 9581843, clean clone, eight threads
     - routed, filled, GDS, views, whole sign-off with every own check
     - +0.041 (router's timer); +0.236 at sign-off
     - sign-off +0.307 / +0.102, shift +0.102
     - 219 on 179 edges (0)
     - 0
     - 2,164,979 (61%)
   * - hold-2
     - 2dc35d1 (cts to final from rel21's placement)
     - routed, filled (unit roots under dont_touch)
     - +0.070 (router's timer)
     - router's timer, 2,106 hold and delay cells
     - not recorded
     - 0
     - not recorded
   * - spares-1
     - 139b636 and 7e276ef on release 2.1's flow, eight threads
     - routed, filled, GDS, views, sign-off in three parts
     - +0.054 (router's timer); +0.221 at sign-off
     - sign-off +0.305 / +0.101
     - 2 on 2 edges (0)
     - 0
     - 2,257,176 (64%)
   * - spares-2
     - 1beb0d7, clean clone, eight threads
     - routed, filled; sign-off stopped by hand
     - +0.023 (router's timer)
     - +0.127 / +0.020 (router's timer)
     - not recorded
     - 0
     - not recorded
   * - spares-3
     - 3ed47d3, clean clone, eight threads
     - routed, filled; sign-off stopped by hand
     - +0.027 (router's timer)
     - +0.129 / +0.026 (router's timer)
     - 4 on 4 edges (0)
     - 0
     - 2,203,444 (62%)
   * - rel22
     - d6a4bcd, clean clone, eight threads
     - routed, filled, GDS, views, whole sign-off with every own check
     - -0.060 (router's timer, ``rst`` to ``trk_ready``); +0.141 at sign-off
     - sign-off +0.321 / +0.118, shift +0.117
     - 689 on 508 edges (0)
     - 0
     - 2,203,968 (62%)
   * - metal-3
     - 2335ac4, ECO trial on rel22's final database
     - metal-only ECO, frozen, equiv, rtl, timing, routing, drc, lvs
     - +0.141 at sign-off
     - sign-off +0.321 / +0.117
     - not routed globally (7 nets rerouted)
     - 0
     - rel22's
   * - metal-4
     - 2335ac4, one spare flop on rel22's final database
     - metal-only ECO, frozen, equiv, timing, routing
     - +0.141 at sign-off
     - sign-off +0.321 / +0.117
     - not routed globally (7 nets rerouted)
     - 0
     - rel22's
   * - eco2-1
     - 533f902 with ``eco/keep_all.eco`` of ``buf_8`` repeaters, on rel22's final
       database
     - metal-only ECO; partial sign-off: frozen, equiv, rtl, structure, timing,
       routing, antenna, drc, lvs (16 passed)
     - +0.141 at sign-off
     - sign-off +0.321 / +0.117
     - not routed globally (36 nets rerouted, 2 released)
     - 0
     - rel22's
   * - eco2-2
     - 533f902, on rel22's final database
     - metal-only ECO; floorplan check 40 of 40, 35 nets rerouted
     - -0.060 (router's timer, as rel22), patched endpoints +0.344
     - patched endpoints +0.504 / +0.167
     - not routed globally (35 nets rerouted, 0 released)
     - 0
     - rel22's
   * - pre23
     - 77c2f4e, clean clone, eight threads
     - rel22's DEF and eco2-2's byte for byte; sign-off stopped before the
       review's fixes (every check reached had passed)
     - as rel22 and eco2-2
     - as rel22 and eco2-2
     - as rel22
     - 0
     - rel22's
   * - eco2-r1
     - a20f5a8's stage, the review's one-flop patch on eco2-2's database
     - metal-only ECO; the flop maps to cluster 43, not to cluster 23 whose
       gate the fix holds
     - -0.060 (router's timer)
     - as eco2-2
     - not routed globally
     - 0
     - rel22's
   * - rel23
     - a623a20, clean clone, eight threads; release run at 5dfc86b
     - release 2.2 and ECO 2 routed, filled, GDS, views; SIGNOFF PASS for
       ``roi_engine_120`` and ``roi_engine_eco2``; own checks pass but the
       four-state reset run on the netlist with a one-cycle ``rst``
     - +0.141 at sign-off, both layouts
     - sign-off +0.321 / +0.118, shift +0.117, both layouts
     - 689 on 508 edges (0), as rel22; ECO 35 nets rerouted
     - 0
     - 2,203,968 (62%)
   * - base30
     - 26553d6 (release 3.0's RTL with release 2.3's flow), for comparison;
       synthesized netlist of spares-5
     - routed, filled, GDS; sign-off's timing group (8 passed)
     - +0.018 (router's timer); +0.206 at sign-off
     - sign-off +0.316 / +0.104, shift +0.104
     - 39 on 38 edges (0)
     - 0
     - 2,207,713 (62%)
   * - spares-5
     - 1d63cc9 (release 3.0's spares)
     - routed, filled, GDS; sign-off's timing, structure, crossings and equiv
       (11 passed), power (7 of 7) and gatesim (24 of 24); lane capture 42 of
       42, clock report 8 of 8, floorplan check 40 of 40, four-state reset 20
       of 20 on the netlist, spare report passed
     - +0.054 (router's timer); +0.197 at sign-off
     - sign-off +0.309 / +0.102, shift +0.102
     - 185 on 158 edges (0)
     - 0
     - 2,210,938 (62%)
   * - metal-5
     - 3134f7f, ``make eco-trial`` on spares-5's final database
     - metal-only ECO (a spare flop, its gate on the tie-high net); frozen,
       equiv, rtl, structure, timing, routing, drc, lvs (15 passed),
       ``cells_added`` 0
     - +0.197 at sign-off
     - sign-off +0.273 / +0.078, shift +0.078
     - not routed globally (13 nets rerouted)
     - 0
     - spares-5's
   * - lane-flop-1
     - 3134f7f, ``tests/eco_trial/lane_flop.patch`` on spares-5's final
       database
     - metal-only ECO (a spare flop on ``rx_clk2`` into lane chain 2); scan
       shift 16 of 16
     - patched endpoints +18.728 (router's timer)
     - patched endpoints +0.532 / +0.180
     - not routed globally (6 nets rerouted)
     - 0
     - spares-5's
   * - tie-high-1
     - 3134f7f, ``tests/eco_trial/tie_high_load.patch`` on spares-5's final
       database
     - metal-only ECO (both spare flops of cluster 12 off the tie-high net,
       which keeps a delay cell's input)
     - patched endpoints +4.770 (router's timer)
     - patched endpoints +0.492 / +0.171
     - not routed globally (14 nets rerouted, 1 released)
     - 0
     - spares-5's
   * - try-1
     - 26553d6 at eight threads (release 3.0's RTL, release 2.3's flow)
     - routed, filled, GDS, views; sign-off's slack, electrical, clocks and
       crossings (4 passed), then every layout and logic check but the
       function ones (18 passed); the same figures as base30
     - +0.018 (router's timer); +0.206 at sign-off
     - sign-off +0.316 / +0.104, shift +0.104; power 29.095 mW
     - 71 on 69 edges (0)
     - 0
     - 2,207,713 (62%)
   * - try-3
     - b60bb87 (1d63cc9 merged: tie-high load on the spare flops'
       ``RESET_B``)
     - routed, filled, GDS, views; whole sign-off, record aside (29 passed);
       ``core_clk`` tree of 3,103 cells with inverter pairs
     - +0.054 (router's timer); +0.197 at sign-off
     - sign-off +0.102 (fast); power 29.319 mW
     - not kept
     - 0
     - 1,166,432 um2 of cells at sign-off
   * - try-4
     - eaa4e1c (tie-high load on two spare NAND inputs)
     - routed, filled, GDS, views; whole sign-off, record aside (29 passed);
       own checks, floorplan check, view checks and spare report passed;
       ``make drc-extra`` on its GDS (PASS, 3 of 3 items in 2,630 s, density not checked)
     - +0.027 (router's timer); +0.214 at sign-off
     - sign-off +0.314 / +0.103, shift +0.103; power 29.506 mW
     - 148 on 118 edges (0)
     - 0
     - 2,211,981 (62%)
   * - metal-6
     - bb0b1ac, ``make eco-trial`` on try-4's final database
     - metal-only ECO (a spare flop without reset, its gate and ``RESET_B``
       on the tie-high net); frozen, equiv, rtl, structure, timing, routing,
       drc, lvs (15 passed), ``cells_added`` 0, 14 nets rerouted; the spare
       report then fails one register at 284.5 um from a free spare flop
     - +0.214 at sign-off
     - sign-off +0.095 (fast)
     - not routed globally (14 nets rerouted)
     - 0
     - try-4's
   * - rel30
     - 80b1193, clean clone, eight threads; release run at 983b964
     - routed, filled, GDS, views; SIGNOFF PASS for ``roi_engine_120`` (29 passed), every own and view check passed, exit 0 in 28 minutes; release run SIGNOFF PASS (30 passed, record 16 of 16)
     - +0.027 (router's timer); +0.214 at sign-off
     - sign-off +0.314 / +0.103, shift +0.103; power 29.51 mW
     - 148 on 118 edges (0)
     - 0
     - 2,211,981 (62%)
   * - rel32
     - 719d74e, clean clone, eight threads, on a replaced machine; release
       run and ``make drc-extra`` on its build
     - routed, filled, GDS, views; SIGNOFF PASS for ``roi_engine_120`` (28
       passed, lock not applicable outside the project folder), every own
       and view check passed, exit 0 in 22 minutes; the same figures as
       rel30 and the same layout picture, byte for byte; release run SIGNOFF
       PASS (30 passed, lock 2 of 2, record 16 of 16); ``make drc-extra`` on
       its own GDS PASS (3 of 3 items in 2,183 s, density not checked)
     - +0.027 (router's timer); +0.214 at sign-off
     - sign-off +0.314 / +0.103, shift +0.103; power 29.51 mW
     - 148 on 118 edges (0)
     - 0
     - 2,211,981 (62%)

   * - base30
     - 6973bab, clean clone, eight threads
     - routed, filled, GDS, views and model comparison (``make gds views views-models``) of release 3.0's layout, kept as ``runs/views_3_0.lef`` and ``runs/views_models_3_0.rpt``; DEF as run rel30's (SHA-256 f288dc207f7cf788)
     - not read
     - not read
     - 148 on 118 edges (0)
     - 0
     - as rel30
   * - c1
     - 0642bb0, release 4.0's outline, scratch build
     - routed, filled; ``signoff run --only slack,electrical``: electrical failed (``scan_in[1]`` without its port buffer)
     - +0.016 (router's timer); +0.068 at sign-off
     - sign-off +0.113 (fast)
     - 277 on 210 edges (0); placement 302 on 196
     - 0
     - 2,207,911 (78%)
   * - c2
     - ae9cd2d (working tree), scratch build
     - routed, filled; slack and electrical passed
     - -0.012 (router's timer, ``rst`` to ``trk_ready``); +0.146 at sign-off
     - sign-off +0.113 (fast)
     - 516 on 341 edges (0)
     - 0
     - 2,207,937 (78%)
   * - c3
     - da0364e, scratch build, then read by the placement review
     - routed, filled; slack and electrical passed; whole sign-off 29 passed, record not yet written
     - +0.009 (router's timer); +0.122 at sign-off
     - sign-off +0.109 (fast); power 30.08 mW
     - 2,203 on 1,203 edges (0); placement 929 on 546
     - 0
     - 2,218,305 (78%, from sign-off's cell area)
   * - c4
     - 28b2bef (working tree), scratch build
     - routed, filled; slack and electrical passed
     - +0.036 (router's timer); +0.235 at sign-off
     - sign-off +0.106 (fast)
     - 1,564 on 1,209 edges (4); placement 731 on 562
     - 0
     - 2,219,859 (78%)
   * - rel40a
     - 9687eaa, clean clone, eight threads
     - routed, filled, GDS, views; SIGNOFF FAIL (electrical: slew on the tie-high tree, 27 passed); own checks failed current density, supply feed list and the spare report's second cover; stopped in the records
     - +0.064 (router's timer)
     - sign-off fast +0.10
     - 1,351 on 1,042 edges (0)
     - 0
     - 2,227,962 (79%)
   * - sp2
     - 7e7bbfa (working tree) on rel40a's netlist, scratch build
     - routed, filled; spare report 1 passed (122 clusters)
     - not read
     - not read
     - not read
     - 0
     - not read
   * - rel40c
     - 7e7bbfa, clean clone, eight threads; release run at 2138e38
     - routed, filled, GDS, views; SIGNOFF PASS for ``roi_engine_compact`` (28 passed, lock not applicable outside the project folder), every own and view check passed, exit 0 in 21 minutes; release run at 2138e38 SIGNOFF PASS (30 passed, lock 3 of 3, record 16 of 16, mutants 29 of 30 and 17 of 20); ``make eco-trial`` on its database at 9db3a0d passed (15 checks, 0 cells added, 2 nets released); ``make drc-extra`` on its own GDS PASS (3 of 3 items in 1,895 s, density not checked)
     - +0.038 (router's timer); +0.233 at sign-off
     - sign-off +0.310 / +0.103, shift +0.103; power 30.46 mW
     - 1,273 on 687 edges (17)
     - 0
     - 2,234,911 (79%)
   * - r41a
     - the mended RTL in the working tree of 47f3bb5, then 6a85c0f; eight threads
     - first try stopped in placement (second spare cover); then routed, filled, GDS, views; ``make signoff`` SIGNOFF PASS (29 passed), every own and view check passed; pins slid along their edges against release 4.0's
     - +0.123 at sign-off
     - sign-off +0.108 (fast); power 30.08 mW
     - not read
     - 0
     - 2,225,895 (79%, from sign-off's cell area)
   * - base40
     - d1cb4f1, clean clone, eight threads
     - routed, filled, GDS, views and model comparison (``make gds views views-models``) of release 4.0's layout, kept as ``runs/views_4_0.lef`` and ``runs/views_models_4_0.rpt``; DEF as run rel40c's (SHA-256 5e0ebb66b407378e)
     - as rel40c
     - as rel40c
     - 1,273 on 687 edges (17)
     - 0
     - as rel40c
   * - rel41
     - c98e5da, clean clone, eight threads
     - routed, filled, GDS, views; SIGNOFF FAIL (antenna: ``trk_data[24]`` on Metal5, ratio 566.84 against 200; 28 passed); every own and view check passed
     - not read
     - not read
     - not read
     - 0
     - not read
   * - rel41b
     - c37e9fc, clean clone, eight threads; release run at d8386ff
     - routed, filled, GDS, views; SIGNOFF PASS for ``roi_engine_compact`` (29 passed), every own and view check passed, exit 0 in 22 minutes; release run at d8386ff SIGNOFF PASS (30 passed, lock 3 of 3, record 16 of 16, mutants 29 of 30 and 17 of 20); ``make eco-trial`` on the same layout passed (15 checks, 0 cells added, 0 nets released); ``make drc-extra`` on its own GDS PASS (3 of 3 items in 1,745 s, density not checked)
     - +0.040 (router's timer); +0.230 at sign-off
     - sign-off +0.317 / +0.105, shift +0.105; power 30.02 mW
     - 37 on 37 edges (0)
     - 0
     - 2,232,199 (79%)

Records
-------

- *First synthesis and the choice of ROIS_PER_SENSOR* (``first_synthesis.rst``)
- *First whole sign-off* (``signoff_1.rst``)
- *Second whole sign-off: the clock tree balanced* (``signoff_2.rst``)
- *Third whole sign-off: SIGNOFF PASS* (``signoff_3.rst``)
- *Hold margin and clock skew against sign-off* (``hold_and_skew.rst``)
- *Congestion of final-2 and routability-driven placement* (``congestion.rst``)
- *The kit's extra DRC rules* (``extra_drc.rst``)
- *Fourth whole sign-off: clean rebuild of final-3* (``signoff_4.rst``)
- *Release 1.0* (``release_1.rst``)
- *Hand-off views of the signed-off layout* (``views_1.rst``)
- *Functional ECO 1 and release 1.1* (``eco_1.rst``)
- *ECO 1 reworked and release 1.2* (``eco_1_rework.rst``)
- *Speed grade 120 MHz* (``speed_grade_120.rst``)
- *Release 2.0* (``release_2.rst``)
- *Power recovery* (``power_recovery.rst``)
- *Hold cells and copies of the unit roots* (``hold_cells.rst``)
- *Metal-only ECO trial* (``eco_trial.rst``)
- *Spare cells and release 2.2* (``spares.rst``)
- *Metal-only ECO 2 (release 2.3)* (``eco_2.rst``)
- *Release 3.0* (``release_3_0.rst``)
- *Compact derivative, release 4.0* (``release_4_0.rst``)
- *Bank space cut, release 4.1* (``release_4_1.rst``)

``signoff.csv`` holds the main figures of release 4.1 under
``roi_engine_compact``, from run rel41b (release 4.0's, from run rel40c, are
in commit 2138e38), those of release 3.0 under
``roi_engine_120``, from run rel30, those of release 2.3 under
``roi_engine_eco2``, from run rel23 (a level that main no longer builds), and
those of releases 1.0 and 1.2 under ``roi_engine`` and ``roi_engine_eco1``,
from run eco1-2, whose configurations are those of commit 753a861. The
sign-off command writes it with ``--record`` and compares every later run
with it.
