Bank space cut, release 4.1
===========================

Release 4.1 mends one fault of release 4.0's sorter and builds the block
again from synthesis in release 4.0's outline, pins, supply straps and
floorplan plan (level ``roi_engine_compact``). This record gives the fault
and its test, the layout runs and their fixes, the release runs and every
figure against release 4.0 (run rel40c, rebuilt as run base40). Rows of the
runs are in ``runs/index.rst``; every layout run here ran at eight threads.

The fault
---------

*Interface of the ROI engine*, section Event bank limits, cuts every later
frame of an event from its start once a frame of it was cut for bank space.
In release 4.0 the sorter ended frames while ``space_low`` was high, and
``space_low`` is a level of the reassembly's count ``fill pointer + 24 - 2 x
frames done``. A frame cut from its start takes one entry (H0, H1 and the
CRC) and gives back both of its reserved entries when it is done, so each
such frame lowered the count by one; after three of them the count fell
below its end, ``space_low`` fell, and the next frame was read with rows.

The case set ``bankcut`` (*Top-level testbench*, section A frame after a cut
for bank space) plays five events with ``KEEP_ALL`` at 1 and the ROI list
requested, all frames stored before the track packet. It was written from the
interface, its expected words come from the reference model, and it is
played in the twelfth run of the bench (``+test=queuedcrc,bankcut
+cases=tests/extra``). On release 4.0's RTL (commit d1cb4f1, run at 724b118)
it failed at sensor 7 of event 0x1240, which carried 16 row halfwords where
the model has its CRC::

   BENCH FAIL: output word 1007 is 81261b3f sof 0 eof 0, expected fa79ccb4 sof 0 eof 1 (care ffffffff, entry 1020) (test bankcut, 40557000 ps, cycle 4866)

The mend (commit b15ab53, specification section Release 4.1 (bank space
cut)) adds the sorter register ``space_cut``: set when a frame of the open
event is cut for space, cleared when the next event opens, and ORed into
``space_low`` where the sorter decides to end a frame. The first cut frame
keeps its cut point. On the mended RTL ``tb/run.sh tests/extra/bankcut``
passed (5,032 words checked), and ``make bench`` passed its twelve entries
and ``keepeleven``. The locked pending row ``bank-space-cut`` was removed in
the same commit.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - What followed
   * - r41a
     - the mended RTL in the working tree of 47f3bb5, then 6a85c0f
     - placement stopped in the second spare cover: a matcher register at
       (1205.0, 308.7) um whose first cover was a lane cluster had no
       ``core_clk`` cluster within the radius and needed two new ones, where
       the stage allowed one. With the stage going on while each new
       cluster brings the register nearer (6a85c0f): routed, 27 clusters
       added for the cover; ``make signoff`` SIGNOFF PASS (29 passed), every
       own and view check passed; setup +0.123 ns, hold +0.108 ns, 30.08 mW
     - ``make views-diff`` against release 4.0's LEF showed whole pin groups
       slid along their edges (south -25.92 um, west and east +19.32 um,
       north -19.20 um): the pin placer places groups by their ranges, and
       the changed netlist moved them. The pins stage now puts every signal
       pin back at its place in release 4.0's abstract (5778313)
   * - rel41
     - c98e5da, clean clone
     - every pin in place; SIGNOFF FAIL on antenna (28 passed): the net of
       ``trk_data[24]`` broke the rule on Metal5 at ``rebuffer12935/A``
       (ratio 566.84 against 200); every own and view check passed
     - timing-driven global placement had kept one of its buffers on that
       port's net, 1,082 um from the pin, so the port got no buffer of its
       own, and the port nets are kept from placement on, so the router's
       antenna repair could not touch it. Each port's own buffer now moves
       to its pin after the ports are buffered (c37e9fc; 1 buffer moved
       1,069.6 um)
   * - rel41b
     - c37e9fc, clean clone; release run at d8386ff
     - SIGNOFF PASS (29 passed), every own and view check passed, exit 0 in
       21 minutes 32 seconds; the release build
     -
   * - base40
     - d1cb4f1, clean clone
     - release 4.0 built again: routed DEF SHA-256 5e0ebb66b407378e, equal
       to run rel40c's; its LEF and model report are kept as
       ``runs/views_4_0.lef`` and ``runs/views_models_4_0.rpt``, the
       references of the view comparison
     -

In every run detailed routing closed with no violation.

Placement and congestion
------------------------

The global placement of rel41b arranges the units otherwise than rel40c:
the matcher stands north of the middle beside the rebuild and the event
banks, and the sorter south of it between the FIFO stacks (``doc/layout.png``;
release 4.0 had the matcher in the south between the stacks). Global route
ends with 37 tracks of overflow on 37 edges, none short of real tracks,
against 1,273 on 687 edges (17) in rel40c (``make reports``):

.. image:: congestion_rel41b.png
   :width: 600

The bypass stages stand where they stood in release 4.0, over the event
banks' west end, and the band above the banks no longer overflows. Release
4.0's overflow there therefore came with that run's placement of the units
round the stage, not from the stage's place alone, as release 4.0's record
took it. The two placements were not compared further than the pictures.

Spares
------

118 clusters with 3,658 cells (rel40c: 122 and 3,782), 27 of them added for
the second cover of the ``core_clk`` registers. Every kind lies within 188.8
um of every cell; every lane register has a spare flop on its clock within
229.4 um, every ``core_clk`` register one within 189.7 um and a second
cluster within 228.2 um. The second lane cluster lies 358 to 565 um from a
lane register (rel40c: 328 to 483).

``make eco-trial`` on the layout of c37e9fc (a build whose routed DEF equals
rel41b's; the trial RTL patch applied to the mended sorter with an offset of
14 lines): 15 checks passed, 0 cells
added, 0 nets released; the spare report of the patched layout passed, with
depth 2 of ``core_clk`` a figure there, since the fix takes spares.

Against release 4.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1 (rel41b)
     - Release 4.0 (rel40c)
   * - Utilization, starting; routed (cells and macros; cells over the free core)
     - 66.18%; 78.90% (66.54%)
     - 66.20%; 78.99% (66.7%)
   * - Cells at synthesis
     - 41,549
     - 41,551
   * - Setup, slow, ``func``
     - +0.230 ns (``trk_data[31]`` to the track parser's clock gate of
       unknown packets; ``rst`` to ``trk_ready`` +0.232)
     - +0.233 ns (lane 3 FIFO read; ``rst`` to ``trk_ready`` +0.240)
   * - Hold fast / slow
     - +0.105 / +0.317 ns
     - +0.103 / +0.310 ns
   * - Shift setup / hold
     - +0.941 / +0.105 ns
     - +0.957 / +0.103 ns
   * - Power, typical, workload run (clock network)
     - 30.02 mW (10.11)
     - 30.46 mW (10.51)
   * - ``core_clk`` insertion; skew slow / fast
     - 2.125 ns; 0.400 / 0.209 ns
     - 2.179 ns; 0.397 / 0.202 ns
   * - Lane capture skew; data spread; window
     - at most 0.030 ns; 0.153 ns; at least +1.868 ns
     - at most 0.032 ns; 0.140 ns; at least +1.829 ns
   * - Gray pointer skew
     - at most 0.182 ns
     - at most 0.108 ns
   * - Latency, FIFO read to bank write
     - 7 cycles (8 through the hold entry)
     - the same
   * - IR drop VDD / VSS; worst Metal1 current density
     - 0.053% / 0.081%; 0.226 mA/um
     - 0.068% / 0.080%; 0.242 mA/um
   * - Wire length
     - 4.56 m
     - 4.58 m
   * - Global route overflow
     - 37 on 37 edges (0 short of real tracks)
     - 1,273 on 687 edges (17)
   * - Hold cells; cell area after routing
     - 2,533; 1.188 mm2
     - 2,775; 1.190 mm2
   * - Spares' farthest distance, every kind
     - 189 um
     - 218 um

Figures worse than release 4.0's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Gray pointer skew, 0.182 against 0.108 ns (limit 2 ns): lane 3's frame
  count bits, placed again with the FIFO write logic.
- Lane data spread, 0.153 against 0.140 ns (limit 0.4 ns): lane 2's pins to
  capture flops at the slow corner; the capture blocks stand as before and
  the lane trees were built again.
- Setup, +0.230 against +0.233 ns, shift setup +0.941 against +0.957 ns,
  ``core_clk`` skew 0.400 / 0.209 against 0.397 / 0.202 ns: placement noise
  far inside the limits.
- Starting utilization: 66.18%, a miss of the requirements' 53%, as in
  release 4.0, whose outline it keeps.

Release runs
------------

Run rel41b: a fresh clone of c37e9fc with ``build`` linked to an empty cache
folder, ``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record``,
exit 0 in 21 minutes 32 seconds. The sign-off log (record written with
``--record``)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        19 of 19 items passed, 20 s
   PASS  antenna      1 of 1 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  slack        36 of 36 items passed, 124 s
   PASS  electrical   19 of 19 items passed, 120 s
   PASS  clocks       34 of 34 items passed, 256 s
   PASS  power        7 of 7 items passed, 431 s
   PASS  lvs          12 of 12 items passed, 565 s
   PASS  routing      6 of 6 items passed, 613 s
   PASS  drc          3 of 3 items passed, 622 s
   PASS  ir           2 of 2 items passed, 704 s
   PASS  rtl          7 of 7 items passed, 718 s
   PASS  mutants      2 of 2 items passed, 724 s
   SIGNOFF PASS roi_engine_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own and view checks of the same run: lane capture 42 of 42, clock report 8
of 8, pointer skew 18 of 18, latency 11 of 11, current density 20 of 20,
supply feed list passed, reset 149 of 149, scan shift 16 of 16 (all eight steps passed),
floorplan 40 of 40 (every pin at its place in release 4.0's list, starting
utilization 66.18%, routed 78.90%), views timing 6 and 6, models 50 of 50,
views diff 48 groups and LEF 6 of 6 (every move 0.00 um), reports 6, 6 and
4, and the spare report 1 of 1.

The release run, ``signoff run signoff/roi_engine_compact.toml -j 7
--release --out build/signoff_release`` from the project folder at commit
d8386ff on rel41b's build (12 minutes 36 seconds)::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        19 of 19 items passed, 22 s
   PASS  coverage     4 of 4 items passed, 147 s
   PASS  mutants      2 of 2 items passed, 751 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS roi_engine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Mutants: 29 of 30 caught (1 set aside by the command) and 17 of 20 in the
control logic (1 proved equivalent), the survivors 11, 100, 102 and 109 as
in release 4.0; no mutant of the draw touches the space count or
``space_cut``. Coverage 100% of lines and branches.

``make drc-extra THREADS=6`` on rel41b's own GDS (the kit's extra rules,
which whole runs leave out), run beside the release run::

   PASS  drc          3 of 3 items passed, 1745 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The SRAMs are black boxes to the deck and density was not checked, as for
releases 3.0 and 4.0.

CI: ``.ci/run`` on a clean clone of d8386ff with an empty HOME passed 7 of 7
steps in 3 minutes 53 seconds.
