ECO 1 reworked and release 1.2
==============================

Release 1.1 carried the right function, but its layout was not signed off:
the router had rerouted 568 release nets that the ECO did not touch, so
``nets_rerouted`` exceeded its goal, and the ECO was larger and less tidy
than the change needs (run record *Functional ECO 1 and release 1.1*). The
rework changes the physical ECO only. ``eco/rtl.patch`` and
``eco/bench.patch`` are as in release 1.1, so the bench cases, the design
review rows and the failing lines on release 1.0 still stand, and release 1.0
is rebuilt by ``make`` as before.

Patch
-----

In release 1.1 a net of the new netlist took any layout net of the same
random-pattern signature, and where the endpoint proof then failed, the
whole cone of the endpoint was copied back to registers (154 endpoints,
2,804 logic cells). Now every pair of a new net and a candidate layout net is
proven before use, all pairs of a round in one miter swept by ABC's
``fraig``, and where every candidate of a net is refuted only its driver is
copied and its inputs bring the next pairs. Five rounds of pair proofs
(1,662 pairs proven, 584 refuted) and two endpoint proofs settle the patch,
and no cone is copied whole.

The patch adds 1,679 logic cells, against 2,804 in release 1.1 and the
synthesized difference of about 1,270. What stops it going lower is the
synthesized netlist itself. Of the copied logic cells, 281 had candidates
that the proof refuted (``difference.rpt``), and the rest drive a function
for which no layout net carries the signature or its complement, apart from
a few in one class of rarely toggling nets too large to try. Equal functions
give equal signatures, so no equal net exists for those: synthesis
restructured the changed logic, and a smaller patch needs it resynthesized on
top of existing nets, which this flow does not do. Counted net of removals,
the patch grows the netlist by 1,200 cells, against 1,267 between the two
synthesized netlists.

Placement off release wiring
----------------------------

A new cell on a free site under a release wire on Metal1, Via1 or Metal2
leaves its pins no way in but through that wire, and the router moved such
release nets. Before placement the stage marks every free site under release
wiring, and fills the marked sites with locked one-site blockers during the
incremental global placement and each legalization. A new cell that the
blockers push more than 20 um goes back and is legalized again with only the
sites under Metal1 and Via1 blocked, to avoid a long wire. In the clean run,
54 of the 2,172 new cells sit under release Metal2 and none under Metal1 or
Via1.

Bounded rerouting
-----------------

The router moves neighbours to make way for new wires, and neither a
``dont_touch`` net nor a fixed wire stops it: a trial on the development
build with every other net ``dont_touch`` rerouted the same 568 neighbours. The stage therefore holds
every release net that the ECO does not touch. Its wire is set aside, its
shapes stand in as special wiring, which the router only avoids, and the
wire goes back after routing, so a held net comes out exactly as in release
1.0. The router runs five iterations at a time. Where violations remain, the
held nets with a shape on the violation's layer or the next cut and metal
layers, within 0.4 um, are released (their wires destroyed and routed again
with the ECO nets). A violation that is still there next round looks 1.5 um
out, then 3 and 6 um (a site is the violation's layer and position to the
micron). The stage report names every violation site, its reach and the nets
released there.

The goal on ``nets_rerouted`` is the nets of the netlist difference (touched
and removed) plus an allowance of 5% of them for these releases
(``scripts/eco_report.py``), written from the figures before routing. The
repair rounds after routing reroute only the nets of the cells that they
change.

Scan
----

The new flops go into the ``core_clk`` chains as groups of flops that share a
clock net, each into the opening with the smallest detour among the chains
that stay within 5% of the longest release chain (807 flops, so 847 at
most). They joined chains 4 to 8, and the longest chain has 847 flops (978 in
release 1.1). No new flop stands behind a synchronizer's first stage, as
before.

Clock
-----

In release 1.1 the 22 new leaf buffers hung on upper nets at the usual depth,
up to four on one net, some behind buffers of strength 2 and up to 300 um
from their driver. The added load made the whole upper net later, release
leaves included, and ``core_clk`` skew at the slow corner rose from 0.495 to
0.560 ns. Now:

- the new flops are grouped again after placement, eight at most, and each
  leaf buffer stands at the middle of its group, a size stronger where the
  group is wider than nine in ten release leaves.
- a leaf buffer hangs on an upper net only where the net's driver has
  strength 4 or more and lies within 120 um, the net has room under the
  fanout limit and no other new buffer, and the release registers under it
  arrive at least 0.08 ns (slow) and 0.03 ns (fast) ahead of the tree's
  latest register, since the new load delays them and the new flops arrive
  about as late as their siblings.
- the other leaf buffers hang, six at a time, on new graft buffers of the
  upper level's usual master, which join the level above at its nearest net
  with the same conditions, at any distance. Their flops then sit as deep in
  the tree as the registers under the release leaf buffers.

The tree's own buffers keep their masters and places. The new leaf and graft
buffers and the new flops are ``clock_tree`` exceptions of the sign-off
configuration, with that reason.

Run
---

The figures below come from one clean build of commit 96fb8f6: a clone with
``build`` linked to an empty cache folder, and::

   make signoff THREADS=4 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record

It built release 1.0 from synthesis to its GDS and views, then the reworked
ECO 1 on that routed database, the ECO's views and picture, ran the sign-off
command on both configurations side by side, and the project's checks, the
view checks and the records on both layouts. The ECO stage wrote the same
exceptions and goals as the development build, and ``make
eco1-frozen-check`` found the committed copy equal.

From ``build/eco1/eco1.rpt``::

   cells_added                           2172
   cells_removed                          757
   cells_resized                            0
   cells_moved                              0
   nets_rerouted                         3700
     existing nets rerouted               771
       of them not touched by the ECO      41
       of them released from held wiring      43
     nets removed                         757
   release round 1: 39 violations, 35 held nets near them
   release round 2: 5 violations, 8 held nets near them
   new cells: 2172, under release Metal2: 54, under release Metal1 or Via1: 0

The two release rounds looked at 44 violations. In the first, 20 had held
nets within 0.4 um, 14 had none (an ECO net against a cell or another ECO
net, gone after the next routing pass), and five more at sites already seen
in that report looked 1.5 um out. The five violations of the second round
were at sites seen before and released held nets within 1.5 um. All lie
around the sorter but one, at the reassembly's fill pointer. Four of the 43
released nets are ``core_clk`` leaf nets. Of the 43, 41 came out on new wires
and two on their old ones.

Before and after
----------------

ECO 1 as released in 1.1 is the clean run of commit 148b5ad (run record
*Functional ECO 1 and release 1.1*), the rework is run eco1-2, and release
1.0 is the same run's sign-off of ``signoff/roi_engine.toml``. Timing is at
the slow corner for setup and the fast one for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 in release 1.1
     - ECO 1 in release 1.2
     - Release 1.0
   * - Cells added by the patch (flops, logic, inverters, ties, leaf buffers)
     - 3,070 (174, 2,804, 49, 21, 22)
     - 1,957 (174, 1,679, 61, 21, 22)
     -
   * - Cells added in all (graft buffers, repair buffers)
     - 3,311 (0, 241)
     - 2,172 (3, 212)
     -
   * - Cells removed / resized / moved
     - 868 / 0 / 0
     - 757 / 0 / 0
     -
   * - Nets rerouted (existing, of them untouched by the ECO; new; removed)
     - 5,687 (1,508, 568; 3,311; 868)
     - 3,700 (771, 41; 2,172; 757)
     -
   * - Goal on nets rerouted
     - 5,119, failed
     - 3,848, met
     -
   * - Held nets released, at violation sites
     - none held
     - 43 at 44 sites
     -
   * - Longest scan chain
     - 978
     - 847
     - 807
   * - ``core_clk`` insertion, slow (clock report)
     - 1.906 ns
     - 1.842 ns
     - 1.842 ns
   * - ``core_clk`` skew, slow / fast (clock report, limit 0.6)
     - 0.560 / 0.222 ns
     - 0.495 / 0.217 ns
     - 0.495 / 0.217 ns
   * - Setup slack, ``func`` / ``shift``
     - +0.252 / +0.779 ns
     - +0.195 / +0.770 ns
     - +0.252 / +0.860 ns
   * - Hold slack, ``func`` / ``shift``
     - +0.132 / +0.124 ns
     - +0.125 / +0.124 ns
     - +0.139 / +0.124 ns
   * - Lane capture skew, data spread, window slack
     - 0.019, 0.189, +1.929 ns
     - 0.019, 0.189, +1.929 ns
     - 0.019, 0.189, +1.929 ns
   * - Gray pointer bit-to-bit skew (limit 2)
     - 0.397 ns
     - 0.315 ns
     - 0.228 ns
   * - Static IR drop, VDD / VSS
     - 0.099% / 0.162%
     - 0.10% / 0.162%
     - 0.099% / 0.162%
   * - Power, typical corner, workload run
     - 40.49 mW
     - 40.52 mW
     - 39.27 mW
   * - Utilization after routing
     - 62.4%
     - 62.1%
     - 61.5%
   * - Mutants caught, all modules / control logic
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The worst setup path of release 1.0 and 1.1 (``rst`` to ``trk_ready``) keeps
its +0.252 ns. The worst path of the rework now ends in the sorter's new
queue, from ``u_reassembly.done_count[0]`` to
``u_hit_sorter.wait_length[36]``::

     6   63.2355    0.2098    0.3391    7.2937 ^ fanout22671/X (sg13g2_buf_2)
     8   59.4230    0.3219    0.3885    7.6822 v eco1_cell_237/Y (sg13g2_inv_1)
     ...
     6   86.1865    0.4455    0.4933    8.7204 v fanout22732/X (sg13g2_buf_1)
                                        0.1951   slack (MET)

Repair before routing ran on placement estimates with the release's 0.2 ns
margin, and after routing only a real miss is repaired, so weak cells and
fanout buffers that repair put on the new nets stay where the slack is
positive. The new flops' clock arrives through a graft buffer, as deep in the
tree as the rest. The ``core_clk`` insertion and skew at both corners are
release 1.0's, because their latest and earliest sinks are release 1.0's
(a register of the merger and an ROI bank clock pin).

Verdict
-------

From the run's logs::

   SIGNOFF PASS roi_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS roi_engine_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every project check passed on both layouts (lane capture 42, clock report 8,
pointer skew 18, latency 11, current density 20, four-state reset 20, scan
shift 16 chains), as did the view checks, and the ECO netlist is EQUIVALENT
to the patched RTL (``make eco1-equiv``, with ``scan_en`` held at 0).

The hand-off views of release 1.2 passed the abstract check, the plain SDCs
against the sign-off figures (6 of 6 a mode) and the Liberty models against
flat timing (50 of 50). Their LEF is byte for byte release 1.0's, and the
port slack of the models moved against release 1.0 by -0.359 ns at ``rst``
setup and -0.110 ns at ``trk_ready`` clock to output (slow corner), and by
at most 0.05 ns everywhere else (*Integration notes*, section Release 1.2).

Release run
-----------

Commit 753a861 adds the records of this run to commit 96fb8f6, so no layout
stage was rebuilt. The release run on the same build was::

   signoff run signoff/roi_engine_eco1.toml -j 8 --release

It compared the lock and the record (16 of 16 figures within bounds of
``runs/signoff.csv``) and passed, in 28 minutes::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS roi_engine_eco1: 31 passed; not applicable: rebuilt, levels, faults

CI (``.ci/run``) on a clean clone of commit 753a861, with an empty
environment and ``HOME``, passed its eight steps in 865 s.

Still open
----------

- The patch adds 1,679 logic cells where the synthesized netlists differ by
  about 1,270, for the reason given under Patch.
- 54 new cells sit under release Metal2, where the nearest clean site was
  more than 20 um away.
- The rework's worst setup path (+0.195 ns) runs through weak repair cells on
  new nets.
- Four ``core_clk`` leaf nets were released and rerouted. The tree's
  insertion and skew stayed release 1.0's, but these nets' wires are new.
- A violation's site is its layer and position to the micron, so two
  violations at one site within a round count as seen twice.
- Only one neighbour allowance (5%) and one release reach schedule were run;
  the stage used under a quarter of the allowance (41 of 183).
