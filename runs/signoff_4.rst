Fourth whole sign-off: clean rebuild of final-3
===============================================

Commit 1f58d5c was cloned into an empty folder, with ``build`` a link to an
empty cache folder, and rebuilt with::

   make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record

The flow ran at its pinned four threads, from synthesis to the GDS in about
five minutes, then the views, the sign-off command with ten cores (23
minutes), the project's checks, the view checks and the records: 2,425 s in
all. The layout is run final-3, the first on the RTL with both changes after
the freeze (the second announcement of the hit path and the lane reset marks,
specification section RTL freeze).

Verdict
-------

From the run's log::

   PASS  equiv        6 of 6 items passed, 181 s
   PASS  slack        36 of 36 items passed, 232 s
   PASS  gatesim      24 of 24 items passed, 431 s
   PASS  mutants      2 of 2 items passed, 737 s
   PASS  routing      6 of 6 items passed, 1012 s
   PASS  ir           2 of 2 items passed, 1082 s
   PASS  rtl          7 of 7 items passed, 1254 s
   PASS  lvs          12 of 12 items passed, 1331 s
   PASS  drc          3 of 3 items passed, 1377 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS roi_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in that folder, which has no locked
limits beside it; the release run compares them. The project's checks and the
view checks all passed::

   == lane-capture      42 passed, 0 failed
   == clock-report       8 passed, 0 failed
   == pointer-skew      18 passed, 0 failed
   == latency-check     11 passed, 0 failed
   == current-density   20 passed, 0 failed
   == reset-xcheck      20 passed, 0 failed
   == scan-shift        16 passed, 0 failed
   7 passed, 0 failed
   views-timing func 6 passed, shift 6 passed; views-models 50 passed

``make signoff`` still exited with status 2, because its last step, the
worst-path record, could not parse a path under ``set_max_delay
-ignore_clock_latency`` (the Gray count into the core in shift), whose report
has no clock lines. The parser was mended at commit e0f6146 and ``make
reports`` then passed in the same build folder for both modes.

Repeatability
-------------

A second clean clone of 1f58d5c, rebuilt with ``make final THREADS=4`` into
another empty folder (277 s), gave a synthesized netlist and DEF files of the
placement, clock-tree, route, ECO and final stages byte for byte equal to those
of this run, and the same timing and clock reports. The two GDS files have the
same size and differ only in 3,198 bytes, the time stamps of the library and
its cell records.

Against the record of final-2
-----------------------------

``runs/signoff.csv`` now holds this run's figures. Against those of the third
sign-off (final-2):

.. list-table::
   :header-rows: 1

   * - Figure
     - final-2
     - final-3
     - Why
   * - ``setup_slack_ns``
     - 0.2299
     - 0.2515
     - setup repaired with 0.2 ns in hand before routing
   * - ``hold_slack_ns``
     - 0.0149
     - 0.1245
     - hold repaired on extracted wires in both modes (ECO stage)
   * - ``synth_cells``
     - 44,190
     - 44,447
     - second announcement of the hit path and the lane reset marks
   * - ``cell_area_um2``
     - 1.1108e+06
     - 1.1421e+06
     - about 2,100 hold buffers of the ECO stage, and the RTL changes
   * - ``wire_length_um``
     - 4.619e+06
     - 4.537e+06
     - routability-driven placement
   * - ``power_mw``
     - 38.95
     - 39.27
     - more cells
   * - ``timed_endpoints``
     - 45,352
     - 45,484
     - RTL changes

Other figures of the run: IR drop 0.099% on ``VDD`` and 0.162% on ``VSS`` (the
worst point is an input buffer at the west edge, x = 11 um, outside the
assumed feed grid), 0 DRC markers in 590 rules, LVS over 176,124 instances,
utilization 61.5%, coverage 100% of 1451 lines and 561 branches, mutants 29 of
30 and 18 of 20.

Clocks and lanes
----------------

``core_clk`` from the clock check on this run's parasitics, against the flow's
own report of the final stage:

.. list-table::
   :header-rows: 1

   * - ``core_clk``
     - Flow, final stage
     - Clock check, sign-off SPEF
   * - insertion, slow
     - 1.840 ns
     - 1.842 ns
   * - skew, slow
     - 0.493 ns
     - 0.495 ns
   * - skew, fast
     - 0.215 ns
     - 0.217 ns

Lane capture (``build/reports/lane_capture.rpt``), worst of the four lanes:
capture-flop skew 0.019 ns, pin-to-flop data spread 0.189 ns (lane 1, slow),
window slack +1.929 ns. The spread grew from 0.036 ns on final-2 because the
shift round of the ECO put hold buffers on some lane data inputs, which have no
minimum delay outside in shift; it stays under the 0.4 ns limit. Gray pointer
skew is at most 0.228 ns.

Worst paths
-----------

``make reports`` writes the five worst setup and hold paths of each mode at
each corner (``build/reports/worst_paths_func.rpt`` and ``_shift.rpt``), in the
sign-off timer on the sign-off parasitics. Setup, ``func``, slow corner:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - From
     - To
     - Cells
     - Cell / wire (ns)
     - Limited by
   * - +0.252
     - ``rst``
     - ``trk_ready``
     - 5
     - 0.694 / 0.069
     - port budgets, a path from port to port across 1,765 um
   * - +0.372
     - ``u_reassembly.u_bank1`` (read)
     - ``u_reassembly.fifo_data[211]``
     - 5
     - 7.936 / 0.081
     - SRAM access (6.7 ns of it in the macro)
   * - +0.397, +0.400, +0.409
     - ``out_ready``
     - ``flag_overflow``, ``flag_timeout``, ``flag_crc``
     - 8
     - 0.96 / 0.06
     - port budgets, port to port across 1,796 um

Hold, fast corner: in ``func`` the five worst (+0.139 to +0.140 ns) are
shadow-to-active ROI register copies in ``u_hit_match``, one flop to the next
with the capture clock 0.08 ns after the launch clock. In ``shift`` the four
worst are lane inputs to their capture flops (+0.124 to +0.128 ns), which have
no minimum delay outside, then the same ROI register copies. No wire across
the floorplan and no high fan-out limits any of them; a faster speed grade
starts from the two port-to-port paths and the event bank read.
