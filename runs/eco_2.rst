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
neighbouring cluster's gate still lies within the bound. We checked each
choice by leaving the taken spares out of the reach figures of
``scripts/spare_report.py`` before the run.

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
