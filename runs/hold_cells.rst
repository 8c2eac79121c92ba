Hold cells and copies of the unit roots
=======================================

The ROI engine's ``core_clk`` tree hangs every unit on a root buffer of its own
(``unit_clock_*``, section UNIT ROOTS of ``flow/cts.tcl``), so that each unit
sits on one branch of the upper tree. Run pw-4 ended with 2,050 hold and delay
cells and the release run rel21 with 2,685, although their RTL differs in one
gate enable of the reassembly (both netlists hold 262 clock gates). We traced
the 635 extra cells to the units whose endpoints they serve, compared the
clock arrivals of both layouts per gate group and per unit, and reran the flow
from the cts stage with a fix.

Hold cells are the cells named ``hold*`` plus the other delay cells off the
clock trees, as in the power tables. Each one was followed forward through
buffers to the register, SRAM or port that it serves, and counted in the unit
of that endpoint. Arrivals are the late rising arrival at the fast (1.32 V,
-40 C) and slow corners, derated as in the clock report, on the flow's
extraction for routed layouts and on placement estimates for the cts stage.

Where the extra cells sit
-------------------------

Against pw-4, rel21 has 233 more cells at merger endpoints, 189 at the frame
rebuild, 118 at the matcher, 76 at the track parser and 67 in the bypass
pipe. Fewer sit in the sorter (37) and the lanes. Of the difference, 80 cells
come at the cts stage, 182 at the route stage and 373 in the ECO stage on
extracted wires.

Cause
-----

The tree builder copies a heavily loaded root buffer and hangs the copy on
another leaf of the upper tree, even when we inserted that buffer ourselves.
Only the clock gates were under dont_touch, so every root was open to this.
In rel21 it made 23 copies, 17 of them of unit roots and the rest of the
inverters on the lane clocks. The units it splits differ between the two
netlists:

- pw-4: the merger (2,696 and 2,437 registers on the two copies), the sorter,
  the extrapolator, lanes 0 and 1, the bypass pipe and the reset control.
- rel21: the matcher, the sorter, the extrapolator, lane 1, the bypass pipe
  and the reset control.

A split unit is back on two upper branches, which is what commit 38fbcfa set
out to prevent. In rel21 the matcher's copy took 873 of its 1,335 registers,
with 20 of its 32 entry gates, to a second top-level leaf. Its gate groups
then spread by 58 ps at the fast corner (136 ps slow) against 35 ps (73 ps)
in pw-4. The hold cells on paths from its shadow to its active entry
registers rose from 18 to 116.

The rest of the upper tree moves with the split. On sign-off's parasitics the
unit roots of rel21 lie between 0.385 ns (merger) and 0.644 ns (frame rebuild)
at the fast corner, and the frame rebuild's registers come 0.933 ns after the
clock port, against 0.861 ns for the matcher. Hold paths from other units into
the frame rebuild (125 cells from the reassembly, 80 from the matcher) part
near the top of the tree and lose 0.18 ns on average to clock skew and derate,
against 0.10 ns in pw-4.

The clock costs a hold path the capture arrival less the launch arrival less
the common path credit. With the 5% derate, every nanosecond of clock path
that the two registers do not share adds 0.1 ns to it. The merger is not
explained this way. Between its entry gate groups the repaired paths lose
0.151 ns on average in rel21 and 0.145 ns in pw-4, yet they carry 449 cells
against 195, and pw-4 is the layout whose merger was split. We did not find
what else moved there.

Fix
---

The unit roots are put under dont_touch right after insertion, next to the
clock gates, so the builder keeps one root a unit (commit ``2aa9960``,
``flow/cts.tcl`` only). The builder still copies four to seven inverters on
the lane clocks, which the fix leaves alone.

Runs
----

Runs hold-2 and hold-3 reran the cts, route, ECO and final stages at four
threads from the placed database named, in a scratch build folder. The stage
scripts of pw-4 and rel21 hash the same as those of 6680408, the commit before
the fix. Run hold-1 reran rel21's cts stage with that flow and gave the same
DEF byte for byte, so the figures below compare the trees alone. The build of
rel21 was then taken through ``make final`` at 2aa9960, which passed the log
checks of every stage and gave hold-2's DEF byte for byte at each stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Flow
     - Split units
   * - pw-4
     - pw-4
     - before the fix
     - 7
   * - rel21
     - rel21
     - before the fix
     - 6
   * - hold-1
     - rel21
     - 6680408, cts stage only
     - 6
   * - hold-2
     - rel21
     - 2aa9960
     - none
   * - hold-3
     - pw-4
     - 2aa9960
     - none

Hold and delay cells after each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - pw-4
     - hold-3
     - rel21
     - hold-2
   * - cts
     - 281
     - 332
     - 361
     - 422
   * - route
     - 499
     - 551
     - 761
     - 689
   * - ECO
     - 2,050
     - 2,075
     - 2,685
     - 2,106
   * - of these named ``hold*``
     - 2,008
     - 2,030
     - 2,636
     - 2,050

Between the two netlists the count now differs by 31 cells, against 635
before. The fix adds 51 and 61 cells at the cts stage.

Hold and delay cells after the ECO stage by the unit of their endpoint:

.. list-table::
   :header-rows: 1

   * - Unit
     - pw-4
     - hold-3
     - rel21
     - hold-2
   * - u_roi_merge
     - 469
     - 622
     - 702
     - 355
   * - u_reassembly
     - 545
     - 560
     - 577
     - 746
   * - u_hit_match
     - 94
     - 140
     - 212
     - 108
   * - u_frame_rebuild
     - 50
     - 35
     - 239
     - 118
   * - u_track_in
     - 90
     - 38
     - 166
     - 199
   * - u_hit_sorter
     - 193
     - 99
     - 156
     - 53
   * - u_track_extrap
     - 147
     - 124
     - 149
     - 50
   * - u_bypass_pipe
     - 29
     - 1
     - 96
     - 83
   * - lanes 0 to 3
     - 317
     - 346
     - 252
     - 274
   * - ports and u_reset_ctrl
     - 116
     - 110
     - 136
     - 120

Spread of the gate group means within a unit, at the fast and the slow corner,
on the routed layouts (ps):

.. list-table::
   :header-rows: 1

   * - Unit
     - pw-4
     - hold-3
     - rel21
     - hold-2
   * - u_hit_match (37 groups)
     - 35 / 73
     - 42 / 89
     - 58 / 136
     - 34 / 91
   * - u_roi_merge (142 groups)
     - 79 / 183
     - 66 / 170
     - 79 / 184
     - 64 / 140
   * - u_reassembly (43 groups)
     - 98 / 156
     - 103 / 200
     - 107 / 201
     - 64 / 182
   * - spread of the unit means
     - 45 / 74
     - 61 / 77
     - 74 / 105
     - 44 / 90

Per unit the counts still move by up to 270 cells between the two
placements. In hold-2 the reassembly gains 169 cells, mostly on paths into it
from the frame rebuild, the merger and the sorter that part near the top of
the tree, and in hold-3 the merger gains 153. The fix removes the copies. It
does not balance the units against each other at the fast corner.

Clocks and setup
----------------

The figures come from ``clocks.rpt`` and ``timing.rpt`` of each stage
(``core_clk``, limits 2.7 ns insertion and 0.6 ns skew). Setup is the worst
slack at the slow corner by the flow's timer, on placement estimates after the
cts stage and on the flow's extraction after the final stage.

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - pw-4
     - hold-3
     - rel21
     - hold-2
   * - cts: insertion slow / fast (ns)
     - 2.081 / 0.908
     - 1.856 / 0.922
     - 2.148 / 0.933
     - 1.938 / 0.874
   * - cts: skew slow / fast (ns)
     - 0.429 / 0.182
     - 0.460 / 0.317
     - 0.445 / 0.201
     - 0.396 / 0.208
   * - cts: setup WNS (ns)
     - -0.006
     - +0.013
     - +0.014
     - +0.033
   * - final: insertion slow / fast (ns)
     - 2.104 / 0.909
     - 1.933 / 0.832
     - 2.248 / 0.991
     - 2.074 / 0.858
   * - final: skew slow / fast (ns)
     - 0.444 / 0.192
     - 0.426 / 0.175
     - 0.433 / 0.250
     - 0.430 / 0.155
   * - final: setup WNS (ns)
     - +0.030
     - +0.058
     - +0.041
     - +0.070
   * - cell area (um2)
     - 2,168,793
     - 2,168,308
     - 2,164,979
     - 2,161,272

The final lines of hold-2's clock report:

.. code-block:: text

   clock     corner  sinks     first      mean      last    skew  ports  port_skew port_offset
   core_clk  slow    9857     1.644     1.820     2.074   0.430    446      0.190      0.122
   core_clk  fast    9857     0.703     0.775     0.858   0.155    446      0.094      0.070

No stage reported a missed clock target. The skew of hold-3 at the cts stage
rose to 0.317 ns at the fast corner, set by a FIFO read clock pin, and fell to
0.175 ns after routing. The routed insertion is about 0.17 ns lower at the
slow corner. On extracted wires the ECO stage found SRAM clock pins ahead of
their window (three in hold-3, five in hold-2) and gave them delay cells, in
one and two rounds, where pw-4 and rel21 had none. The final stage found no
DRC or antenna fault in either run.

Not checked
-----------

- The sign-off command was not run on hold-2 or hold-3, so their sign-off
  timing, power and clock check are unknown. The build's sign-off folder still
  holds the results of rel21.
- Clock network power was not measured. The copies that the fix removes were
  buffers of the largest size (sg13g2_buf_16).
- Equivalence, the bench and the floorplan check were not run on the new
  layouts. The fix changes no logic cell.
- The shift mode was only seen through the ECO stage, which met hold in both
  modes in every run.
- Balancing the units against each other at the fast corner was not tried.
