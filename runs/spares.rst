Spare cells and release 2.2
===========================

Release 2.2 is release 2.1 with 92 spare clusters placed by the flow, the
clock tree's unit roots under dont_touch, and a metal-only ECO stage that
uses the spares (specification, section Spare cells; run records *Hold cells
and copies of the unit roots* and *Metal-only ECO trial*). The RTL is
release 2.1's. All runs below ran at eight threads.

First draft
-----------

Run spares-1 (the spare commits 139b636 and 7e276ef on release 2.1's flow,
without the unit roots' dont_touch) laid down the rule
on tiles of 200 um, 100 um tiles in the control-heavy units and a cover
radius of 160 um: 195 clusters, 6,045 cells (about a tenth of the placed
cells), every cell within 159 um of each kind. The cover counts free sites
as well as cells, because covering the cells of the first placement alone
left 365 cells over the bound after the timing-driven placement. The layout
routed clean and sign-off's structure, equivalence, timing, layout and deck
checks passed with no allowance for the spares (an allowance for
``spare_*`` fails structure as matching nothing). Power rose to 30.47 mW,
1.31 mW of it in the clock network that reached 195 spare gates.

The count was more than fixes of tens of cells need. On tiles of 300 um,
150 um tiles in the control-heavy units and a cover radius of 240 um the
rule gives 92 clusters and 2,852 cells (4.9% of the placed cells, 3.5% of
their area), with a bound of 280 um on the layout (commit 1beb0d7).

Spare gates on the upper tree
-----------------------------

Run spares-2 (commit 1beb0d7, with the unit roots under dont_touch of commit
2dc35d1) had the 92 spare gates on the upper tree of ``core_clk``. It ended
with 2,926 hold cells, where the unit roots alone had given 2,106 on release
2.1's placement (run hold-2), and a fast skew of 0.250 ns. The gates, spread
over the core, changed how the tree builder balanced the unit roots at the
fast corner. Commit 3ed47d3 hangs each spare gate on the root of the unit
whose clock pins lie nearest. Run spares-3, the same placement from the
clock tree on, then had 2,110 hold cells and a fast skew of 0.195 ns.

Free sites beside the spares
----------------------------

The review of the change (*Design review*, section Release 2.2 change) found
that no spare flop could be used: every spare flop abutted a delay cell on
its output side, and the new output wire of a fix met that cell's Metal1.
Commit ebe3f9e leaves one free site after each spare and two after each spare
flop and clock gate. This changes the base layers, so the layout was built
again. On run spares-4, the one-flop patch then routed with no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Clusters (cells)
     - Router's setup slow / hold fast (ns)
     - Hold cells
     - ``core_clk`` skew slow / fast (ns)
     - Overflow
     - Utilization
   * - rel21 (release 2.1)
     - none
     - +0.041 / +0.019
     - 2,636
     - 0.433 / 0.250
     - 219
     - 61%
   * - spares-1
     - 195 (6,045)
     - +0.054 / +0.022
     - 2,443
     - 0.418 / 0.190
     - 2
     - 64%
   * - spares-3
     - 92 (2,852)
     - +0.027 / +0.026
     - 2,110
     - 0.421 / 0.195
     - 4
     - 62%
   * - rel22 (spares-4)
     - 92 (2,852)
     - -0.060 / +0.035
     - 2,208
     - 0.461 / 0.255
     - 689
     - 62%

The router's setup figure of rel22 is the path from ``rst`` to
``trk_ready``, whose common clock path the router's timer does not credit
(0.198 ns); sign-off reads it at +0.141 ns. Skew here is the flow's
extraction, and overflow the last global route's tracks over the reduced
capacity (no edge short of tracks in any run). Detailed routing ended with
no violation in every run.

Clean run rel22
---------------

Run rel22 is ``make signoff THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` in a fresh clone of commit d6a4bcd with an empty
build folder, 41 minutes. Its final DEF is byte for byte that of run spares-4,
built from the same flow files in another folder. Two earlier clean runs, of
commits 3ed47d3 and d6a4bcd, stopped at the sign-off call with ``SIGNOFF
ERROR ... holds files that signoff did not write``, because a sign-off
process of a run on the same path, stopped by hand when its layout was
superseded, had gone on writing into the folder. Run rel22 started again
from an empty folder with no such process left. The sign-off command gave::

   SIGNOFF PASS roi_engine_120: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed: lane capture 42, clock report 8, pointer skew 18,
latency 11, current density 20, four-state reset 20, scan shift through all
16 chains, the floorplan check 40 (spares within reach: 2,852 spares, 0 of
21 kinds missing, farthest 240.6 um against 280), views-timing 6 and 6,
views-models 50 of 50 and views-diff 48 groups. ``make reports`` then failed
in the power tables, which counted the 92 held-off spare gates in the clock
network where sign-off does not (9.864 against 9.700 mW); commit 3fec84b
leaves a gate whose enables all come from tie-low cells out of the clock
network, and the tables then agree with sign-off to 0.001 mW on this build
and on release 2.1's.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel22
     - rel21
   * - Power, workload run (mW)
     - 29.20
     - 28.66
   * - Clock network / registers / combinational / SRAM (mW), leakage apart
     - 9.698 / 13.970 / 2.239 / 3.275
     - 9.416 / 13.872 / 2.082 / 3.273
   * - Spare cells' own power (mW)
     - 0.165, of it 0.164 in the 92 gates
     - none
   * - Setup slack, slow, ``func`` (ns)
     - +0.141 (``rst`` to ``trk_ready``)
     - +0.236 (lane FIFO read)
   * - Hold slack, fast, ``func`` / ``shift`` (ns)
     - +0.118 / +0.117
     - +0.102 / +0.102
   * - ``core_clk`` insertion, skew slow / fast (ns)
     - 2.309 / 1.035, 0.456 / 0.256
     - 2.238 / 0.988, 0.432 / 0.250
   * - Hold cells (named ``hold*``)
     - 2,208
     - 2,636
   * - Placed cells, cell area, utilization
     - 57,840, 1.159 mm2, 62.0%
     - 55,375, 1.120 mm2, 60.9%
   * - Static IR drop VDD / VSS
     - 0.063% / 0.118%
     - 0.060% / 0.095%
   * - Gray pointer skew, largest
     - 0.222 ns
     - 0.034 ns
   * - ``byp_out`` arrival spread, slow
     - 0.836 ns
     - 0.667 ns

Margins given away against release 2.1, each still inside its limit:

- Setup falls from +0.236 to +0.141 ns. The path from ``rst`` to
  ``trk_ready`` is four cells. Its ``nor2b_2`` now drives 15.0 fF to the pad
  buffer ahead of the port buffer, which the placement put further from it
  (2.5 fF in release 2.1), and the path's cells take 0.504 ns against
  0.414 ns.
- ``core_clk`` skew with the SRAM clock pins rises by 0.024 / 0.006 ns, the
  bypass spread by 0.17 ns and the pointer skew to 0.222 ns (limit 2 ns), as
  the design was placed again around the clusters.
- Power rises by 0.54 mW, to 29.20 mW against the goal of 38.0.

Release 2.2 is commit 1854501, which adds these records to d6a4bcd and
leaves its layout stages as they are. The release run at that commit on the
build of rel22 (``signoff run signoff/roi_engine_120.toml -j 10
--release``, 28 minutes) compared the lock and the record, 16 of 16
figures::

   SIGNOFF PASS roi_engine_120: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules, ``make drc-extra`` on the GDS of rel22, gave
``PASS drc 3 of 3 items passed`` in 79 minutes (density not checked). CI (``.ci/run``) on a clean clone of 1854501 with an empty
environment passed its seven steps in 567 s, beside the release run.

Not checked: the bench on a netlist with a spare in use, which only the ECO
trial's equivalence checks cover.
