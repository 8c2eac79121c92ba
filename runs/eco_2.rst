Metal-only ECO 2 (release 2.3)
==============================

Release 2.3 adds ``CONTROL`` bit 1, ``KEEP_ALL`` (*Interface of the ROI
engine*, section Keeping every hit), on release 2.2's routed database, in metal
and vias alone. The RTL change is ``eco/rtl.patch``, the testbench and model
change ``eco/bench.patch`` and ``eco/model.patch``, and the gate-level patch
``eco/keep_all.eco``, which the flow's metal-only ECO stage maps onto spare
cells (``make eco2``).

Gate-level patch
----------------

Synthesis of the patched copy (41,416 cells against 41,319) put
``cfg_keep_all`` on the control register's gated clock, with the D net that
bit 1 of every other configuration register already shares (``trk_data[1]``
with ``rst`` masked, net ``_24364_`` of the layout). It made
``frame_keep_all`` a free-running flop behind a load multiplexer, and bit 60
of the output queue's push data a NAND of two AOIs with the header kind. The
patch follows the RTL rather than that structure where the layout offers a
simpler one:

- Both registers are spare flops on their clusters' spare clock gates, whose
  enable and scan enable the patch moves onto nets of the layout: the control
  gate's enable (``_03572_``, ``rst`` or a write to ``CONTROL``) and the
  matcher's ``hs_valid & hs_first`` (``_00941_``). No multiplexer is needed.
- ``dec_over`` takes ``frame_keep_all`` through a NOR2 and an inverter.
- For header item B, bit 60 of the pushed item was a constant 0, so a MUX2 on
  the layout's "kind is not header B" net (``_04329_``) selects ``keep_all``
  there and the old bit elsewhere.
- ``keep_all`` crosses about 2,200 um from the track parser to the reassembly.
  Four inverters, one a cluster, repeat it about every 500 um. The matcher
  takes it after two and the reassembly after four, so both see it true.

Cells added by sign-off's count
-------------------------------

The one-flop patch of the stage's trial (run metal-4 on release 2.2's
database) read ``cells_added = 1`` in sign-off, where the flag trial read 0,
although the stage found no cell added. The start and final instance lists
that the frozen check wrote were identical (173,196 rows each, same names,
masters and places), and the two netlists differed only in connections. The
one-flop patch had connected the cluster's tie-high cell, which has no
connection at all in the released layout. Two sign-off runs of the frozen
check alone against release 2.2's final DEF settled it:

.. list-table::
   :header-rows: 1

   * - DEF against release 2.2's
     - cells_added
     - nets_rerouted
   * - only the free tie-high cell's output connected to a new net
     - 1
     - 0
   * - only a spare clock gate's enable moved to an existing tie-high net
     - 0
     - 0

The figure therefore counts the cell that gained its first connection, not
the flop that became a clock sink. The cause lies in the spare layout: a cell
with no connection is left out of a netlist, and connecting it adds it there.
The stage now takes a logic one from a spare inverter whose input already sits
on its cluster's tie-low net, and never uses the tie-high cell. Release 2.2's
layout stays as it is. A later respin should give that cell a load or leave it
out. No pending row was needed: the count is right for what it measures.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Patch
     - Cells added
     - Nets rerouted (released)
     - Floorplan check
   * - eco2-1
     - repeaters on ``buf_8`` at four clusters, frame register in cluster 43
     - 0
     - 36 (2)
     - failed: ``buf_8`` 292.1 um, ``nor2_2`` and ``slgcp_1`` 281.3 um from the
       nearest free spare of their kind, bound 280
   * - eco2-2
     - repeaters on ``inv_1``, one a cluster, frame register in cluster 23,
       ``nor2_1`` and ``inv_1`` into ``dec_over``
     - 0
     - 35 (0)
     - 40 of 40

Run eco2-1 passed a partial sign-off (frozen with the top metals kept, equiv,
rtl, structure, timing, routing, antenna, DRC, LVS: 16 passed), but took the
only ``buf_8`` of four clusters in a row, the only ``nor2_2`` of cluster 43
and the spare clock gate of cluster 43, which left cells beyond the spares'
bound. A kind of which a cluster holds two (``inv_1``, ``nor2_1``) can be
taken without that, and the gate of a cluster can be taken where a
neighbouring cluster's gate still lies within the bound. Each choice of
eco2-2 was checked before the run by leaving the taken spares out of the
reach figures of ``scripts/spare_report.py``.

Stage report of eco2-2 (slack in ns, the block's worst and the worst of the 13
patched endpoints, before and after the patch; the flow's timer, which reads
setup from port to port about 0.2 ns worse than sign-off):

.. code-block:: text

   mode   corner side  block_start block_after ends_start ends_after
   func   slow   setup     -0.060     -0.060      0.577      0.344
   func   slow   hold       0.155      0.155      0.498      0.504
   func   fast   setup      0.377      0.377      5.352      2.703
   func   fast   hold       0.035      0.035      0.170      0.167
   shift  slow   setup      0.852      0.852     42.244     36.812
   shift  slow   hold       0.162      0.162      0.498      0.504
   shift  fast   setup      1.558      1.558     47.019     38.682
   shift  fast   hold       0.036      0.036      0.170      0.167

Picture of the fix
------------------

.. image:: ../doc/eco2.png
   :width: 900

The nets of eco2-2 as run rel23 rebuilt it, over the macros' outlines: green
the nets that the fix made, yellow the nets of release 2.2 that it joins or
leaves (``make eco-picture``; 23 of the 35 rerouted nets, since the 12 tie
nets that the taken spares left are not drawn). ``keep_all`` runs from the
control register in the track parser (left) through four repeaters to the
reassembly (right), with the matcher in the middle.

Release run rel23
-----------------

Run rel23 is a clean clone of commit a623a20 with an empty ``build`` (a link
to a cache folder), ``make signoff THREADS=8 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--record`` with an empty ``HOME``: 38 minutes from synthesis to
the mask comparison. It rebuilt release 2.2's layout and the fix on it, and
the sign-off command gave SIGNOFF PASS for ``roi_engine_120`` (29 passed;
frozen, rebuilt, levels, faults and record not applicable) and for
``roi_engine_eco2`` (30 passed; rebuilt, levels, faults and record not
applicable). ``roi_engine_120``'s recorded figures came out as run rel22's.

Own checks on release 2.3's layout: lane capture 42 of 42, clock report 8 of
8, pointer skew 18 of 18, latency 11 of 11, current density 20 of 20, scan
shift 16 of 16 chains on the stage's chain list, floorplan check 40 of 40 with
the taken spares left out, view timing 6 of 6 in each mode, models 50 of 50,
port slack against release 2.2 48 groups. The four-state reset run on the
routed netlist passed with a 20-cycle ``rst`` and failed with a one-cycle one
(10 passed, 10 failed), as on release 2.2's netlist (*Integration notes*,
section Release 2.3), so ``make signoff`` ended with an error; every other
step passed. The diagnosis that followed on the same build (``make
reset-xcheck-presets`` with ``LAYOUT=eco2`` and ``LAYOUT=release``, added
after run rel23) started the lane acknowledgement synchronizers from all 0,
all 1, 0101 and 1110: 40 of 40 items passed on each netlist, and the bad
input with lane 3's synchronizer left unknown failed all 10 items. The
one-cycle failure comes from those eight flops alone. The bench of the patched copy passed its thirteen runs
(twelve locked, keepall) on the patched RTL and on the fix's routed netlist.
The same own checks on release 2.2's layout passed (7 of 7 steps).

Before and after
~~~~~~~~~~~~~~~~

Sign-off figures of ``roi_engine_120`` (release 2.2) and ``roi_engine_eco2``
(release 2.3) in run rel23:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - (no start)
     - 0, 0, 0, 0
   * - ``nets_rerouted`` (ceiling 35)
     - (no start)
     - 35
   * - Setup slack ``func`` slow / typical / fast (ns)
     - +0.141 / +0.345 / +0.461
     - the same
   * - Setup slack ``shift`` slow / typical / fast (ns)
     - +0.856 / +1.314 / +1.559
     - the same
   * - Hold slack ``func`` slow / typical / fast (ns)
     - +0.321 / +0.200 / +0.118
     - the same
   * - Hold slack ``shift`` slow / typical / fast (ns)
     - +0.321 / +0.200 / +0.117
     - the same
   * - Power, workload run, typical (mW)
     - 29.200
     - 29.204
   * - of which clock network / combinational (mW, ``make power-tables``)
     - 9.698 / 2.239
     - 9.706 / 2.236
   * - Wire length (um) and vias
     - 4,704,655 and 480,232
     - 4,709,499 and 480,321
   * - Wire added on Metal1 / 2 / 3 / 4 / 5 (um)
     -
     - +47 / +267 / -47 / +1,323 / +3,255
   * - ``core_clk`` insertion / skew, slow (ns)
     - 2.309 / 0.456
     - 2.312 / 0.462
   * - Scan chains, longest
     - 16, 821 flops
     - 16, 822 flops (chains 8 and 14 grew by one)

The block's worst slack does not move because the fix's paths are not the
worst ones: its 13 patched endpoints kept +0.344 ns of setup (slow, ``func``)
and +0.167 ns of hold (fast) in the stage's own timing, and the worst setup
path stays ``rst`` to ``trk_ready``. The power rises by 0.004 mW, mostly in
the two spare clock gates and four spare flops that are now clocked.

Spares used, by kind and distance (from the stage's report,
``build/eco2/final/spare_eco.rpt``; distance from the middle of the cells each
joins, or from the place the patch gives):

.. list-table::
   :header-rows: 1

   * - Kind
     - Spares (cluster, um)
   * - ``sdfrbpq_1``
     - ``keep_all`` c5 136.0; ``frame_keep_all`` c23 9.9
   * - ``inv_1``
     - repeaters c76 45.4, c88 44.6, c49 44.7, c60 41.2; ``over_keep`` c23
       100.7; logic one c5 and c23 (on the cluster's tie-low net)
   * - ``nor2_1``
     - ``over_keep_n`` c23 144.5
   * - ``mux2_1``
     - flag 4 into bit 60, c64 37.9
   * - ``slgcp_1``
     - clusters 5 and 23, enables moved onto nets of the layout

The floorplan check then counts 15 spares taken (the 11 above, the two gates,
and the second flop of clusters 5 and 23, which now sits behind an enabled
gate) and 2,837 left. Every standard cell still has a free spare of each kind
within 240.6 um, against the bound of 280 um.

Masks
~~~~~

``make mask-diff`` in run rel23 (KLayout, 79 s with eight processes)
compared release 2.3's GDS with release 2.2's over the flattened top cell:
nine layers changed, Metal1 to Metal5 and Via1 to Via4, and none of the other
25 (base layers, pins, texts, TopVia1, TopMetal1). The shape counts are in
*Integration notes*, section Release 2.3.

Release
~~~~~~~

At commit 5dfc86b, which adds these figures to ``runs/signoff.csv``, ``signoff
run signoff/roi_engine_eco2.toml -j 10 --release`` on run rel23's build (14
minutes) gave SIGNOFF PASS roi_engine_eco2: 31 passed, with lock (77 of 77
locked files equal, no pending row) and record (16 of 16 figures as
recorded); rebuilt, levels and faults not applicable. At a release the bars
count the design's own bench alone, without the keepall run: lines and
branches 100% (1,597 and 575), mutants 28 of 30 (survivors 11 and 22) and 17
of 20 in the control logic (survivors 100, 102 and 109), where the whole run
with the extra runs ``queuedcrc`` and keepall counted 29 of 30. Survivor 22
is caught only by ``queuedcrc``, as in release 2.2; none of the survivors
lies in the new logic. The goals held: no cell added, removed, moved or resized, 35 nets
rerouted against the ceiling of 35, power 29.204 mW against 38.0.

The kit's extra DRC rules, ``make drc-extra LAYOUT=eco2`` on release 2.3's
GDS of run rel23 (two threads, beside the sign-off runs), gave ``PASS drc 3
of 3 items passed`` in 93 minutes; the SRAMs are black boxes there and
density was not checked. CI (``.ci/run``) on a clean clone of commit 45a831b
with an empty ``HOME`` passed its eight steps in 262 s, ECO 2's function
checks on the patched copy included.
