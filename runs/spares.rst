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

Release 3.0: tie-high loads and lane clocks
-------------------------------------------

Release 3.0 is a respin of all layers, so the spare clusters could change
where release 2.3's fix had met their limits (run record *Metal-only ECO 2
(release 2.3)*, section Cells added by sign-off's count). Two changes went
in, each with its reason in ``flow/settings.tcl`` (section SPARES):

- Each cluster's tie-high cell drives the ``RESET_B`` pins of the cluster's
  two spare flops (commit 1d63cc9). ``RESET_B`` is active low, so 1 is its
  idle value, and a spare flop then stands as synthesis leaves a register
  without reset, whose ``RESET_B`` is on a tie-high cell. Its output is open,
  so its state reaches nothing. The cell now stands in the netlist, and a
  fix takes a logic one from its net with no cell added. The ECO stage does
  so (commit d9922c6); it keeps the route of release 2.3, a spare inverter on
  the tie-low net, only for a layout whose tie-high cells have no connection
  (releases 2.2 and 2.3), so that a later fix on those chips can still be
  written.
- In each lane the cluster nearest the lane's capture flops, as placed, has
  its two spare flops on ``rx_clkN`` directly (``spare_lane_clocks``). The
  lanes hold no clock gate; their registers with an enable take a
  multiplexer, and a spare flop hung on the lane's tree is one of its sinks,
  which the tree builder balances with the capture flops, where a held-off
  gated branch would be balanced only coarsely against the free leaves
  (*Integration notes*, section Spares). A register added at a lane input
  then gets the capture flops' clock arrival. The cluster's clock gate stays
  on ``core_clk``, held off, with its output open. The lane cluster of the
  placement rule now aims half way between the lane's pins and its capture
  flops of the first placement, which leaves the pins out; aimed at the
  middle of all the lane's flops, as before, release 2.3's clusters lay 100
  to 500 um from the capture groups, in the FIFO channels.

Scan: a spare flop that no fix takes is on no chain (``SCD``, ``SCE`` and
``D`` low), whatever its clock. When a fix takes one on ``rx_clkN``, the
ECO stage splices it into lane chain N after a rising-edge flop of that
chain, which come after the falling-edge ones, so the chain keeps one clock
and its order. The shift constraints time it as they time the lane's chain
(the lane clock at 50 ns, ``scan_in`` and ``scan_out`` of chain N at the
mean arrival of ``rx_clkN``), and the stage repairs hold on it in both
modes.

Runs, each ``make gds THREADS=4`` from an empty folder on release 3.0's RTL
(commit 26553d6's synthesized netlist, 41,559 cells), then sign-off's
timing group with four jobs on the build:

- base30: the layout stages of commit 26553d6, the spares as in release 2.3,
  for comparison (``signoff run ... --only timing``: 8 passed).
- spares-5: commit 1d63cc9 (``signoff run signoff/roi_engine_120.toml -j 4
  --only timing,structure,crossings,equiv --out build/signoff_spares``:
  ``SIGNOFF PARTIAL roi_engine_120 (not signed off): 11 passed``).

The flow ran in about 10 minutes a build, and each sign-off part in about
5 minutes. On spares-5 sign-off's power check alone (``--only power``) passed
7 of 7 and its gate-level bench (``--only gatesim``) 24 of 24; on base30 the
power check passed 7 of 7.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel23 (release 2.3)
     - base30
     - spares-5
   * - Clusters (spare and tie cells)
     - 92 (2,852)
     - 92 (2,852)
     - 91 (2,821)
   * - Farthest cell from a free spare of each kind (um, bound 280)
     - 240.6
     - 249.2 (the tie-high cell; 241.9 for the other kinds)
     - 244.3
   * - Spare flops on ``core_clk``, farthest ``core_clk`` register (um)
     - 184, 238.3
     - 184, 227.8
     - 174, 232.6
   * - Spare flops on each lane clock, farthest capture flop (um)
     - none
     - none
     - 2 each; 68.5, 142.6, 135.5, 144.2 for lanes 0 to 3
   * - Setup slack, sign-off, ``func`` slow (ns)
     - +0.141
     - +0.206
     - +0.197
   * - Hold slack, sign-off, ``func`` fast / ``shift`` fast (ns)
     - +0.117 / +0.117
     - +0.104 / +0.104
     - +0.102 / +0.102
   * - Hold cells (named ``hold*``)
     - 2,208
     - 2,210
     - 2,188
   * - ``core_clk`` tree: cells, kind, levels
     - 2,016 buffers, 7 to 11
     - 2,076 buffers, 7 to 11
     - 2,894 buffers and inverters, 8 to 13
   * - Clock skew, sign-off figure (ns)
     - 0.434
     - 0.303
     - 0.278
   * - Overflow after global routing
     - 689 on 508 edges (0)
     - 39 on 38 edges (0)
     - 185 on 158 edges (0)
   * - Cell area, utilization
     - 2,203,968 um2, 62%
     - 2,207,713 um2, 62%
     - 2,210,938 um2, 62%
   * - Power, workload run, typical (mW, goal 38.0)
     - 29.200
     - 29.095
     - 29.319

The rel23 column is release 2.2's layout as run rel23 rebuilt it, which
release 2.3 keeps but for its fix (release 2.3 itself: power 29.204 mW,
clock skew 0.439 ns, the farthest spare of each kind 240.6 um with the taken
spares left out; its lanes were not touched). The farthest distances are
those of ``spare_report.py`` on each final DEF
(``make spare-report``; for rel23 and base30 with a copy of the settings
that names no lane clock), which in spares-5 names a repair buffer beside the
south-east FIFO stack for most kinds. Power is sign-off's power check alone
(``--only power``) on spares-5 and base30, and the figure recorded for rel23.
Of spares-5's 0.22 mW over base30, its instance table puts 0.12 mW in the
clock tree's cells, 0.05 mW in the registers, 0.017 mW in the eight spare
flops on the lane clocks and 0.017 mW more in the other spares. base30
runs release 2.3's flow files (nothing under ``flow``, ``constraints`` or
``tools`` changed between commits a623a20 and 26553d6) on release 3.0's RTL,
at four threads where rel23 ran at eight: base30 against spares-5 shows what
the spare change did, and rel23 against base30 what the RTL and the run did.

The lanes at sign-off's parasitics (``make lane-capture`` and, for the port
registers' distance from their clock's mean arrival over all its sinks,
sign-off's clocks check), slow / fast:

.. list-table::
   :header-rows: 1

   * - Lane
     - Run
     - Capture skew (ns, limit 0.5)
     - Data spread rise, fall (ns, limit 0.4)
     - Window slack setup, hold (ns)
     - Port registers from the mean (ns, limit 0.6)
   * - 0
     - rel23
     - 0.013 / 0.011
     - 0.029, 0.025 / 0.009, 0.009
     - 2.209, 2.036 / 2.249, 2.253
     - 0.015 / 0.012
   * - 0
     - spares-5
     - 0.009 / 0.008
     - 0.032, 0.016 / 0.010, 0.005
     - 2.278, 1.953 / 2.304, 2.199
     - 0.005 / 0.007
   * - 1
     - rel23
     - 0.004 / 0.015
     - 0.126, 0.037 / 0.049, 0.014
     - 2.195, 2.043 / 2.243, 2.263
     - 0.005 / 0.009
   * - 1
     - spares-5
     - 0.034 / 0.012
     - 0.091, 0.078 / 0.038, 0.025
     - 2.163, 2.026 / 2.258, 2.229
     - 0.021 / 0.006
   * - 2
     - rel23
     - 0.019 / 0.016
     - 0.034, 0.026 / 0.010, 0.009
     - 2.173, 2.035 / 2.231, 2.266
     - 0.015 / 0.013
   * - 2
     - spares-5
     - 0.022 / 0.024
     - 0.058, 0.037 / 0.019, 0.014
     - 2.224, 1.996 / 2.244, 2.254
     - 0.013 / 0.015
   * - 3
     - rel23
     - 0.023 / 0.018
     - 0.102, 0.070 / 0.031, 0.023
     - 2.167, 2.068 / 2.230, 2.280
     - 0.022 / 0.013
   * - 3
     - spares-5
     - 0.009 / 0.008
     - 0.043, 0.024 / 0.013, 0.009
     - 2.200, 2.001 / 2.260, 2.234
     - 0.022 / 0.011

Every lane figure of spares-5 stays inside its limit by a wide margin, and
the lane clocks' sign-off checks passed (clocks 34 of 34, slack 36 of 36).
The flow's clock report of spares-5 (``build/final/clocks.rpt``) counts 253
sinks on each lane clock, the two spare flops among them, against 251.

Clusters that took a lane clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The place stage of spares-5 chose one cluster a lane, the nearest to the
middle of the lane's 18 capture flops after detailed placement:

.. list-table::
   :header-rows: 1

   * - Lane
     - Cluster (placement rule)
     - From the capture flops' middle (um)
     - Farthest capture flop (um)
   * - 0
     - c65 (lane)
     - 23.5
     - 68.5
   * - 1
     - c7 (tile)
     - 69.1
     - 142.6
   * - 2
     - c27 (tile)
     - 82.4
     - 135.5
   * - 3
     - c54 (control, ``u_hit_match``)
     - 83.1
     - 144.2

The lane clusters of lanes 1 to 3 (c66, c67, c68) stayed on ``core_clk``:
the timing-driven placement put the capture groups of lanes 1 and 3 at the
mouths of the FIFO channels (their middles at y = 226 and 235 um on the
placed DEF) and lane 2's at y = 87 um, away from where the lane clusters
aimed, and a tile or control cluster lay nearer. No other cluster took a lane clock: the lanes' other registers, the
FIFO write logic along the channels, lie up to 549 to 768 um from a lane
spare flop (``spares.rpt``), so a fix there has no spare flop on its clock
within the bound, and giving more clusters the lane clocks would take their
flops from the core registers beside them, whose farthest spare flop on
``core_clk`` is already 232.6 um away.

ECO stage on release 3.0's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage of commit 3134f7f ran on spares-5's routed database (run record
*Metal-only ECO trial*, section Trial on release 3.0): ``make eco-trial
THREADS=4`` (run metal-5) took a spare flop on ``core_clk`` whose clock gate
took its logic one from the cluster's tie-high cell, and sign-off counted
``cells_added`` 0 where release 2.2's one-flop patch had read 1. A flop on
``rx_clk2`` (run lane-flop-1) went into lane chain 2 with no clock gate, and
a patch that moved both ``RESET_B`` pins of one cluster off its tie-high net
(run tie-high-1) left the net a spare's input as its load.

Weaknesses
~~~~~~~~~~

- One cluster a lane. A fix in a lane's FIFO write logic, up to 768 um from
  the lane's spare flops, has no spare flop on its clock within the bound.
  ``spare_report.py`` gives the figure but holds only the capture flops to
  the bound.
- The lane cluster of the placement rule is aimed before the timing-driven
  placement, which moved the capture groups of lanes 1 and 3 into the FIFO
  channels' mouths; lanes 1 to 3 took a tile or control cluster instead, and
  the lane clusters c66 to c68 serve ``core_clk`` beside the pins.
- The spare flops are no longer held in reset. Behind a held-off gate a core
  spare flop keeps an unknown state in four-state simulation, and a lane
  spare flop loads 0 from its first clock edge; their outputs are open, so
  no port sees it. The four-state reset run on spares-5's routed netlist
  (``make reset-xcheck XCHECK_NETLIST=build/final/roi_engine.v``) passed 20
  of 20 items, with a 20-cycle and a one-cycle ``rst``, and sign-off's
  gate-level bench (``--only gatesim``) 24 of 24, from random starts and
  from all ones.
- The two spare flops of each lane cluster toggle their clock pins at the
  lane clock: 0.017 mW for the eight at sign-off's workload.
- spares-5's tree builder built ``core_clk`` from buffers and inverters
  (2,894 cells, 8 to 13 levels), where base30's and rel23's are buffers
  alone (2,076 and 2,016). Nothing in the flow asks for either; the
  placement differs with the clusters. It costs about 0.12 mW against
  base30, and met every clock target. The floorplan check's rule for clock
  gates follows buffers alone, so on spares-5's routed DEF it finds 260 of
  349 gates without registers; ``make check-floorplan`` reads the placed
  DEF, where it passed 40 of 40, but the check of an ECO layout
  (``LAYOUT=eco2``) reads the routed one and would fail there.
- The farthest cell from a free spare of each kind grew from 240.6 to
  244.3 um, and the core spare flops fell from 184 to 174.
- The spare flop kind has no margin around cluster 45. After run metal-5
  took its flop with the gate enabled, which takes the cluster's second
  flop too, the floorplan check on metal-5's DEF finds
  ``u_hit_match.g_entry[4].shadow[26]`` 281.5 um from a free spare flop
  (bound 280); the next flops lie in clusters 23 and 50. The lane clocks do
  not enter here, since the check counts spare flops of every clock.
- Lane 3 took a control cluster of the matcher (c54) for its clock, whose
  two flops the matcher's registers beside it then lack; its other spares
  stay with the matcher, and no ``core_clk`` register lies farther than
  232.6 um from a free spare flop on its clock.
- A patch must name a lane register's clock (``clock=``). The stage stops on
  a flop whose ``D`` cone holds a register of another clock, but not on one
  fed from a lane's ports alone.
- The trial's patched endpoint keeps +0.078 ns of hold at sign-off (fast),
  short of the flow's repair margin of 0.1 ns; the stage repairs only
  negative slack.
- The stage's keep-a-load rule was seen to work once (tie-high-1); that
  sign-off would count a tie-high cell left without a load as removed is
  reasoned from release 2.3's added cell, not tried.

Tie-high load on NAND inputs
----------------------------

With the tie-high cell on the spare flops' ``RESET_B`` (commit 1d63cc9), the
tree builder built ``core_clk`` from buffers and inverters: 2,894 cells in
run spares-5 at four threads and 3,103 in a sign-off run of commit b60bb87
at eight threads, against 2,076 to 2,182 buffers in release 2.3 and in
base30. Trial layouts at eight threads (``make final``, scratch clones, the
``core_clk`` tree counted in the stage's ``cts.rpt``) separated the causes:

.. list-table::
   :header-rows: 1

   * - Trial
     - Spare flops' ``RESET_B``
     - Lane clocks on spare flops
     - Tree cells
   * - release 2.3's spare flow on 3.0's RTL
     - tie-low
     - no
     - 2,248
   * - 3.0's spare flow, tie-high load left off
     - tie-low
     - yes
     - 2,276
   * - 3.0's spare flow, no lane clocks
     - tie-high
     - no
     - 3,103
   * - 3.0's spare flow, tie-high cell on the NAND inputs
     - tie-low
     - yes
     - 2,320

The tie-high load on ``RESET_B`` alone made the difference, so commit
eaa4e1c moved it to input B of the cluster's two ``sg13g2_nand2_1`` spares,
whose idle outputs stay constant and open, and the spare flops went back to
the tie-low net, held in reset as in release 2.2. Sign-off runs on main's
build, at eight threads, before and after (the whole command, record check
aside):

.. list-table::
   :header-rows: 1

   * - Figure
     - b60bb87 (``RESET_B`` load)
     - eaa4e1c (NAND load)
   * - ``core_clk`` tree cells
     - 3,103
     - 2,320, buffers only
   * - Placed cells
     - 59,673
     - 58,731
   * - Wire (m)
     - 4.855
     - 4.806
   * - Power, typical (mW); clock network
     - 29.319; 9.759
     - 29.506; 9.967
   * - Setup, slow / hold, fast (ns)
     - +0.197 / +0.102
     - +0.214 / +0.103

The NAND load took 942 cells and 49 mm of wire off the layout, but its
buffer tree drew 0.21 mW more than the tree with inverter pairs, so the power
went up by 0.19 mW. Both lie within the spread of the 3.0 layouts built this
way (29.10 to 29.51 mW; run record *Release 3.0*). The ECO stage takes its
logic one from the tie-high net either way; on the release layout it moves a
taken flop's ``RESET_B`` from the tie-low net to it (make eco-trial, run
metal-6 in the run record *Metal-only ECO trial*). Run tie-high-1, which moved
both ``RESET_B`` pins off the tie-high net, was a case of the earlier layout
and was not run on the NAND load.


Release 4.0: lane covers and a second cluster
---------------------------------------------

Release 4.0 lays release 3.0's RTL out in a smaller outline and keeps release
2.2's cluster plan and its 280 um bound for every kind. Release 3.0 left two
gaps in it (run record *Release 3.0*, section Spares, and section Weaknesses
above): a lane's spare flops lay in one cluster near its capture flops, far
from its FIFO write logic, and a fix on ``core_clk`` could leave a register
beyond the bound of the next free spare flop. Commit 071952f closes both in
the place stage (``flow/place.tcl``, sections SPARE CELLS and SPARE FLOPS ON
THE LANE CLOCKS; ``flow/settings.tcl``, section SPARES).

Why the bound failed after a fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix that takes a spare flop on ``core_clk`` enables the cluster's clock
gate, and the gate clocks the cluster's other flop too, so the fix takes both
flops of the cluster. What the bound rests on after it is the register's
second nearest cluster with flops on ``core_clk``. The cover of the plan
places each cell within 240 um of one cluster and says nothing of the second:
on release 4.0's outline, release 3.0's rule (run sp40-base below) leaves
``core_clk`` registers up to 369.9 um from their second cluster, and one
register (``g_lane[1].u_lane_rx.rd_data[10]``) with a single cluster within
the bound. In run spares-5 the lane clock of lane 3 on a control cluster of
the matcher (c54) took that cluster's flops from the matcher's registers as
well.

The rule of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~

- Lane covers, before the timing-driven placement: from the lane's cluster
  of release 3.0 (half way between its pins and its capture flops), each
  lane of ``spare_lane_clocks`` gets clusters of its own by the greedy cover
  of the plan, with its radius (``spare_cover``, 240 um), of the lane's
  registers as first placed and its data, frame and clock pins, towards
  which the capture flops move. These clusters hold the plan's cells, named
  as every cluster.
- Second cover of the core registers, after the cover of every cell: each
  ``core_clk`` register as first placed lies within the cover radius of
  ``spare_flop_depth`` (2) clusters other than the lane clusters; the
  register farthest from its second such cluster gets a cluster in the
  middle of the core registers within half the radius of it.
- Lane clocks, after detailed placement: for each lane, greedily, the
  cluster with a spare flop within ``spare_flop_reach`` (260 um, the bound
  less 20 um for the moves of later legalization) of the most registers of
  ``rx_clk<lane>`` not yet covered takes the lane clock, first among the
  lane's own clusters, then among the clusters that no lane has taken. A
  lane register left beyond that reach stops the stage. The chosen clusters'
  two flops move from the cluster's gate onto the lane's clock net, as in
  release 3.0: sinks of the lane's tree, no clock gate, the gate held off on
  ``core_clk`` with its output open, D, SCD, SCE and ``RESET_B`` low.

The names (``spare_c<cluster>_<cell>``), the ties, the gaps, the exclusion
from repair and the scan treatment are unchanged; the ECO stage needed no
change, since it already takes any free spare flop whose clock traces to the
flop's ``clock=``. The cluster cover is driven by the registers' placed
locations alone, so a change of the macro places or channels moves the
clusters with it.

Runs
~~~~

Each at four threads on release 3.0's RTL and release 4.0's first outline
(commit 1d95606's floorplan):

- sp40-base: ``flow/place.tcl`` of commit 1d95606 (release 3.0's spare rule)
  and the later stages of that commit, each stage script run into a build
  folder of its own, then ``signoff run ... -j 4 --only power,timing`` on its
  final layout (a configuration that names its files).
- sp40-1: commit 071952f, ``make final THREADS=4`` (about 2 minutes), then ``signoff run signoff/roi_engine_compact.toml -j 4
  --only power,timing`` (``SIGNOFF PARTIAL``, 9 passed) and ``make
  lane-capture`` on that sign-off's parasitics (42 passed).
- metal-7: ``make eco-trial THREADS=4`` on sp40-1's routed database (18
  minutes).

.. list-table::
   :header-rows: 1

   * - Figure
     - sp40-base
     - sp40-1
   * - Clusters (spare and tie cells)
     - 82 (2,542)
     - 126 (3,906)
   * - Clusters by rule
     - tile 32, control 32, lane 4, cover 14
     - tile 32, control 32, lane 21, cover 14, second cover 27
   * - Spares' share of the placed cells, of their area (routed)
     - 4.36%, 3.13%
     - 6.53%, 4.70%
   * - Clusters on each lane clock (lanes 0 to 3)
     - 1, 1, 1, 1
     - 2, 4, 5, 6 (2 of them tile clusters)
   * - Farthest cell from a free spare of each kind, placed / routed (um)
     - 223.4 / 223.4
     - 196.7 / 196.7
   * - Farthest ``core_clk`` register from a spare flop on its clock, placed
       / routed (um)
     - 221.9 / 216.7
     - 186.0 / 186.0
   * - Farthest ``core_clk`` register from its second cluster, placed /
       routed (um); fewest clusters within the bound of one register
     - 369.9 / 370.9; 1
     - 231.5 / 231.5; 2
   * - Farthest register of lanes 0 to 3 from a spare flop on its clock,
       routed (um)
     - 433.6, 562.7, 1,224.7, 829.3
     - 251.0, 193.1, 256.6, 203.2
   * - of it the capture flops (um)
     - 137.1, 276.5, 524.5, 158.5
     - 146.1, 87.6, 256.6, 133.2
   * - of it the lane's other registers (um)
     - 433.6, 562.7, 1,224.7, 829.3
     - 251.0, 193.1, 252.8, 203.2
   * - Power, workload run, typical (mW, goal 38.0)
     - 29.48
     - 30.33
   * - Spares' own power (mW): clock gates, lane spare flops
     - 0.164: 0.146, 0.017
     - 0.297: 0.225, 0.072
   * - Clock network, registers, combinational (mW)
     - 9.818, 14.254, 2.132
     - 10.395, 14.367, 2.290
   * - Setup slow / hold fast, sign-off (ns)
     - +0.068 / +0.113
     - +0.181 / +0.106
   * - Clock skew, sign-off figure (ns)
     - 0.264
     - 0.282
   * - Hold cells (named ``hold*``)
     - 2,463
     - 2,810

Distances are those of ``spare_report.py`` (Manhattan, cell centre to cell
centre) on each placed and routed DEF; power is sign-off's power check, the
spares' share from its instance table. On lanes 0 to 3 of sp40-1 the flow's
lane capture check at sign-off's parasitics gave capture skew 0.008, 0.010,
0.017, 0.013 ns slow and 0.011, 0.015, 0.017, 0.011 ns fast (limit 0.5),
data spread at most 0.177 ns (limit 0.4) and window slack at least 1.915 ns.
The flow's clock report puts the lane port registers 0.006 to 0.052 ns apart
at the slow corner (sp40-base: 0.007 to 0.061). Each lane spare flop of
sp40-1 hangs on a leaf buffer of its lane's tree (all 34, read from the
routed DEF). The flow's clock report counts
253 sinks on each lane in both runs, whatever the number of lane spare
flops, so the spare flops held in reset are not among its sinks; their clock
arrival is not measured by it.

Of the 0.85 mW that sp40-1 takes over sp40-base, 0.13 mW is the spares' own
(the 44 more held-off gates on ``core_clk`` and the 26 more spare flops on
the lane clocks). The rest, mostly in the clock network (0.58 mW) and the
wire capacitance (751 against 719 pF typical), goes with the placement of
the design around 44 more clusters; release 3.0's layouts of one RTL spread
over 0.41 mW (run record *Release 3.0*), so this run alone does not separate
the clusters' share from that spread. The power stays 7.7 mW inside the
goal.

The second cover's radius trades clusters for margin. Placement-only trials
with scratch copies of the place stage, the same rule with the radius raised
(the lane covers at 240 um), gave 119 clusters and 253.3 um to the second
cluster at 250 um, and 116 clusters and 260.8 um at 260 um, by the stage's
own figure; with the lane covers at 260 um as well, 113 clusters, and a lane
that took a core cluster left one ``core_clk`` register 287.5 um from its
second cluster. The release rule keeps the plan's radius
of 240 um for both covers.

Trial fix on release 4.0's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run metal-7 mapped the trial's flop onto ``spare_c17_sdfrbpq_1_1``
(67.7 um), its inverter onto ``spare_c41_inv_4_0`` and its NOR2 onto
``spare_c17_nor2_2_0``, took the logic one from ``spare_c17_tiehi`` and
spliced the flop into chain 7: ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` 0, 15 nets rerouted, 0 violations after
routing. Sign-off (``--only frozen,equiv,rtl,structure,timing,routing,drc,lvs``):

.. code-block:: text

   SIGNOFF PARTIAL roi_engine_trial (not signed off): 15 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, crossings, placement, macros, grid, antenna, power, ir, rebuilt, levels, goals, faults, record

with setup +0.181 ns (slow) and hold +0.106 ns (fast). The spare report on
the patched DEF, which the trial now runs, passed: 5 spares taken (two flops,
the gate, ``inv_4`` and ``nor2_2``), every kind within 221.1 um of every
cell, every ``core_clk`` register within 217.7 um of a free spare flop on its
clock, and still two clusters within the bound of every register.

After how many fixes the bound fails: on sp40-1, 19 ``core_clk`` registers
(in the ROI merger, the track input, the matcher and the FIFO read side of
lanes 0 and 1, such as ``g_lane[0].u_lane_rx.rd_data[2]``) have two clusters
with spare flops on ``core_clk`` within the bound, seven pairs of clusters in
all, and every other register three or more. The bound therefore holds after
any one fix of the trial's size, wherever it lies; two such fixes that take
both clusters of one of those pairs leave a register beyond it, the worst
296.0 um from its third cluster (``g_lane[1].u_lane_rx.rd_data[13]``). A lane fix
takes one spare flop and leaves the cluster's other flop on the lane clock,
so the lane bound holds after one fix in any cluster; the second nearest
lane cluster is up to 657.5 um away (lane 2), so a lane with a cluster's
two flops taken may lose the bound.

Run lane-flop-2, ``make spare-eco ECO_PATCH=tests/eco_trial/lane_flop.patch
ECO_OUT=build/lane_flop THREADS=4`` on sp40-1's routed database, took
``spare_c76_sdfrbpq_1_1`` on ``rx_clk2`` (78.1 um; c76 is a lane cluster of
lane 2) and spliced it into lane chain 2 after
``g_lane[2].u_lane_rx.publish`` (37.1 um): 0 cells added, 6 nets rerouted, 0
violations after routing, patched endpoints +18.117 ns setup (slow) and
+0.299 ns hold (fast). The scan shift check on its netlist and chain list
passed 16 of 16 chains (chain 2 at 251 flops), and the spare report on its DEF passed, with the
cluster's other flop still on ``rx_clk2`` (lane 2's farthest register
256.6 um from a free spare flop on its clock, as before the fix).

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

- The place stage with a copy of the settings whose ``spare_flop_reach`` is
  100 um stops on lane 0: ``lane 0: 6 registers beyond 100 um of every
  cluster left, such as g_lane\[0\].u_lane_rx.crc\[0\]$_DFFE_PP0P_ at
  (926.2, 13.2) um``.
- ``spare_report.py`` on sp40-base's placed and routed DEFs: all four lane
  clocks (``rx_clk2: register g_lane[2].u_lane_rx.frame_gray[5]$_DFFE_PP0P_
  1224.7 um from a spare flop on its clock, bound 280``) and ``core_clk``
  (``register g_lane[1].u_lane_rx.rd_data[10]$_DFF_P_ within the bound of 1
  cluster with free spare flops on its clock, 2 needed``).
- On sp40-1's routed DEF with a copy of the settings whose bound is 250 um:
  ``rx_clk0`` (251.0 um) and ``rx_clk2`` (256.6 um); with
  ``spare_flop_depth`` 3: ``core_clk``.

Not covered
~~~~~~~~~~~

- The bench on a netlist with a lane spare in use was not run, and no
  sign-off check ran on lane-flop-2.
- The second cover's error (a new cluster that leaves its register beyond
  the radius) was not reached.
- No whole sign-off ran on sp40-1; its groups were power and timing, and the
  trial's groups on metal-7. The floorplan check on sp40-1's placed DEF
  passed 38 items, its spare item among them (196.7 um), and failed the two
  items of the outline that fail on sp40-base too (utilization at
  floorplan 66.2% against 53%, and no frozen pin list).
- sp40-base's sign-off timing failed the electrical check on one port
  (``port_buffers: scan_in[1]``); sp40-1 passed it. That layout was built
  only for the comparison.
- Both covers are greedy and aimed at the first placement. The lane covers
  placed 21 clusters, of which 15 took a lane clock after placement and 6
  stayed on ``core_clk``, while 2 tile clusters took a lane clock; a cover
  aimed at the placed registers would need fewer, but the clusters must be
  down before the timing-driven placement.
