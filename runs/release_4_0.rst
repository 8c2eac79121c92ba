Compact derivative, release 4.0
===============================

Release 4.0 lays out release 3.0's netlist again in a 2:1 outline of at most
2,913,800 um2, 80% of release 3.0's die area (level ``roi_engine_compact``).
The RTL, bench, model, case generator and case files are release 3.0's; the
bench runs are regrouped so that a release counts every mutant the bench
catches. This record gives the floorplan runs, the review, the spares, the
tests, the release runs and every figure against release 3.0 (run rel30).
Rows of the runs are in ``runs/index.rst``; all layout runs here ran at eight
threads.

Floorplan runs
--------------

The outline is fixed by the goal: 2,411.52 x 1,205.82 um, 313 rows and 4,982
sites inside release 3.0's margins (2,907,859 um2). One row more would pass
the goal. Release 3.0's stacks all fit at full size, so the plan kept its
topology and channel widths (specification, section Release 4.0 floorplan) and
judged each change at placement and global route, then on the routed layout
with ``signoff run --only slack,electrical``:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow, placement / global route (edges short of real tracks)
     - Setup / hold at sign-off (ns)
     - What it showed
   * - c1
     - 3.0's macro rules in the new outline, pins by group
     - 302 / 277 on 210 edges (0)
     - +0.068 / +0.113; electrical failed
     - ``scan_in[1]`` lost its port buffer in the tree stage's repair; an
       ``a22oi_1`` drove 58 fF over 284 um of the event bank channel
   * - c2
     - port nets kept from placement on; routed setup repaired under 0.1 ns
     - 302 / 516 on 341 (0)
     - +0.146 / +0.113
     - capture flops of lanes 1 and 2 pulled up to 782 um into the FIFO
       channels, data spread 0.28 ns (3.0: 0.15)
   * - c3
     - capture flops in blocks beside their pins; straps at 59.52 um; the
       plan written into the specification
     - 929 / 2,203 on 1,203 (0)
     - +0.122 / +0.109
     - first placement of the plan, read by the review (design review,
       section Release 4.0 change): corridor and event channel mouth
       overloaded, rebuild in the south-east FIFO mouth, wires round the
       ROI banks through the die margin
   * - c4
     - the review's fixes: event channel 126 um, soft blockages at the FIFO
       mouths and in the east corridor, 20 um corridor west of the ROI banks
     - 731 / 1,564 on 1,209 (4)
     - +0.235 / +0.106
     - corridor clear; overflow moved to the north band over the event banks
   * - rel40a
     - clean run of 9687eaa with the new spares
     - 1,185 / 1,351 on 1,042 (0)
     - electrical failed (slew 2.696 ns on ``RESET_B``)
     - the tie-high tree of the registers without a reset, which the
       router's timer takes as constant: one ``sg13g2_buf_1`` drove 0.43 pF;
       the current density and feed-list checks and the spare report's
       second cover failed too
   * - rel40c
     - tie tree sized by the ECO stage; the own checks mended; second cover
       over the channel rows
     - 890 / 1,273 on 687 (17)
     - +0.233 / +0.103
     - SIGNOFF PASS and every own and view check; the release build

Overflow is counted against the reduced capacity that the flow plans for
each layer. In every run detailed routing closed with no violation.

Where the overflow stands
~~~~~~~~~~~~~~~~~~~~~~~~~

The global route of run rel40c (``make reports``; orange where horizontal
layers overflow, violet vertical ones, SRAMs grey, pins green):

.. image:: congestion_rel40c.png
   :width: 600

Most of it lies in the north band above the upper event bank's west end,
where the bypass's second stage stands: at two thirds of a core 287 um
narrower than 3.0's, the stage falls over the event banks, where the band is
the only room for the bus, the flags and the reassembly's wires north of the
banks. The rest is the west corridor round the ROI banks, the mouth of the
event bank channel and a few gcells at the FIFO mouths. Release 3.0 had 148
tracks over on 118 edges at 47% of its free core in standard cells; release
4.0 has 67%. The 17 edges short of real tracks lie in the band; detailed
routing closed them. The bypass stages stand where the architecture puts
them (a third and two thirds of the way across, so the bus's three wires are
equal) and were not moved.

Layout
~~~~~~

.. image:: ../doc/layout.png
   :width: 900

Release 4.0 keeps 3.0's topology. The reassembly (cyan) fills its channel
and the band above the upper event bank, the frame rebuild (blue) stands at
the channel's west mouth and beside the south-east FIFOs, and the matcher
(yellow) and the sorter (magenta) between the FIFO stacks. The dark bands at
the FIFO mouths and in the ROI channel are soft blockages.

Spares
------

Release 3.0's plan on the smaller core would give 82 clusters (trial c1).
Release 4.0 adds lane covers and a second cover of the core registers
(specification, section Spare cells; *Spare cells and release 2.2*, section
Release 4.0: lane covers and a second cluster). In run rel40c (spare report):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (rel40c)
     - Release 3.0 (rel30)
   * - Clusters, spare and tie cells
     - 122, 3,782 (4.6% of the cell area)
     - 91, 2,821
   * - Farthest cell from a spare of each kind
     - 218 um
     - 249 um
   * - Lanes 0 to 3: clusters on the lane clock, farthest lane register
     - 3, 5, 5, 8; 231, 185, 205, 238 um
     - 1 each; up to 781 um
   * - ``core_clk`` registers: farthest from a second cluster
     - 237.8 um (every register has two within the bound)
     - not held (284.5 um after run metal-6's fix)
   * - Lane registers: farthest from a second lane-clock cluster
     - 328 to 483 um (one cluster within the bound)
     - one cluster a lane

The trial fix of ``make eco-trial`` (``tests/eco_trial``, run on rel40c's
database at commit 9db3a0d, eight threads, 13 minutes) took a spare flop, a
NOR2, an inverter and the cluster's clock gate and logic one from clusters 17
and 41, added, removed, moved and resized no cell, and sign-off's trial
configuration passed its 15 checks (frozen 3 of 3, equivalence, timing at
+0.233 / +0.103 ns, routing, DRC and LVS). The first attempt, at 7e7bbfa, left
one Metal1 spacing violation between the cluster's tie-low net and a pin of a
held net, ``u_roi_merge.packet_trigger[9]``, with no held wire within the
first reach of 0.4 um, and the stage stopped; the stage now widens the reach
at once (commit 9db3a0d), and the second attempt released two held nets at
1.5 um and routed clean. After the fix the spare report passed: a free spare
of each kind within 218.4 um of every cell, a free spare flop on its clock
within 211.5 um of every ``core_clk`` register and within 237.8 um of every
lane register. Release 3.0's trial (run metal-6) had left a register 284.5
um from one.

Tests
-----

- Bench runs: twelve, as before, with ``config`` and ``errors`` in one run
  and ``queuedcrc`` (of ``tests/extra``) as the twelfth, so that the design's
  bench plays it and a release counts mutant 22 (*Top-level testbench*). The
  release run counts 29 of 30 and 17 of 20 mutants; coverage 100% of lines
  and branches.
- Reset: the four-state check on the routed netlist holds 149 items: release
  3.0's 61, and four runs of every lane with a frame cut by a one-cycle
  ``rst``, lane clocks at two phases against ``core_clk``, and ``out_ready``
  low during and after the reset. 149 of 149 pass on rel40c's netlist; release
  2.3's routed netlist fails 123 of 149 (*Project checks*).
- Bank space rule: no event can be cut with exactly eleven free entries. The
  reassembly's space count runs at most two entries ahead of the space
  really free, so a cut needs ten or fewer; the extra case set
  ``keepeleven`` drives the count at its tightest timing (*Top-level
  testbench*, section The bank space rule at eleven entries).

Against release 3.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (rel40c)
     - Release 3.0 (rel30)
   * - Die area; core
     - 2,907,859 um2; 2,391.36 x 1,183.14 um
     - 3,642,247 um2; 2,678.88 x 1,326.78 um
   * - Utilization, starting; routed (cells and macros; cells over the free core)
     - 66.2%; 79.0% (66.7%)
     - 52.7%; 62% (47%)
   * - Setup, slow, ``func``
     - +0.233 ns (lane 3 FIFO read; ``rst`` to ``trk_ready`` +0.240)
     - +0.214 ns (``rst`` to ``trk_ready``)
   * - Hold fast / slow
     - +0.103 / +0.310 ns
     - +0.103 / +0.314 ns
   * - Shift setup / hold
     - +0.957 / +0.103 ns
     - +0.965 / +0.103 ns
   * - Power, typical, workload run (clock network)
     - 30.46 mW (10.51)
     - 29.51 mW (9.97)
   * - ``core_clk`` insertion; skew slow / fast
     - 2.179 ns; 0.397 / 0.202 ns
     - 2.170 ns; 0.412 / 0.178 ns
   * - Lane capture skew; data spread; window
     - at most 0.032 ns; 0.140 ns; at least +1.829 ns
     - at most 0.042 ns; 0.151 ns; at least +1.847 ns
   * - Gray pointer skew
     - at most 0.108 ns
     - at most 0.134 ns
   * - Latency, FIFO read to bank write
     - 7 cycles (8 through the hold entry)
     - the same
   * - IR drop VDD / VSS; worst Metal1 current density
     - 0.068% / 0.080%; 0.242 mA/um
     - 0.067% / 0.128%; 0.243 mA/um
   * - Wire length
     - 4.58 m
     - 4.81 m
   * - Global route overflow
     - 1,273 on 687 edges (17 short of real tracks)
     - 148 on 118 edges (0)
   * - Hold cells; cell area after routing
     - 2,775; 1.190 mm2
     - 2,567; 1.167 mm2
   * - Spares' farthest distance, every kind
     - 218 um
     - 249 um

Figures worse than release 3.0's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Power, +0.95 mW (3%): the clock network draws 0.54 mW more (10.51 against
  9.97 mW). It reaches 122 held-off spare clock gates in place of 91 and 34
  lane spare flops in place of 8, and drives 208 more hold cells. The spares'
  own power was 0.30 mW against 0.16 mW in the comparison of *Spare cells and
  release 2.2*, section Release 4.0; the rest of the rise is within the
  spread of placements of this RTL (29.10 to 29.51 mW in release 3.0's runs).
- Hold cells, +208, and cell area, +23,000 um2: 961 more spare cells
  (54,232 um2 of spares in all), and hold cells that follow the placement
  (2,463 to 3,000 in this job's trials c1 to c4, 2,188 to 2,567 in release
  3.0's runs).
- Global route overflow, 1,273 tracks against 148: the bypass's second stage
  over the event banks and the tighter space (section Where the overflow
  stands). Detailed routing closed with no violation.
- ``core_clk`` skew at the fast corner, 0.202 against 0.178 ns, and
  insertion, 2.179 against 2.170 ns: within the spread of 3.0's runs, far
  inside the limits.
- Shift setup, +0.957 against +0.965 ns; hold slow, +0.310 against +0.314 ns;
  lane window, +1.829 against +1.847 ns: placement noise, with a wide margin.

Release runs
------------

Run rel40c: a fresh clone of 7e7bbfa with ``build`` linked to an empty
cache folder, ``make signoff THREADS=8 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--record``, exit 0 in 21 minutes 21 seconds. The sign-off log
(lock not applicable outside the project folder, record written with
``--record``)::

   PASS  bench        19 of 19 items passed, 18 s
   PASS  equiv        6 of 6 items passed, 73 s
   PASS  electrical   19 of 19 items passed, 133 s
   PASS  slack        36 of 36 items passed, 134 s
   PASS  coverage     4 of 4 items passed, 198 s
   PASS  clocks       34 of 34 items passed, 309 s
   PASS  power        7 of 7 items passed, 376 s
   PASS  lvs          12 of 12 items passed, 551 s
   PASS  routing      6 of 6 items passed, 597 s
   PASS  drc          3 of 3 items passed, 650 s
   PASS  mutants      2 of 2 items passed, 735 s
   PASS  ir           2 of 2 items passed, 740 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS roi_engine_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Own and view checks of the same run: lane capture 42 of 42, clock report 8
of 8, pointer skew 18 of 18, latency 11 of 11, current density 20 of 20,
supply feed list 1 of 1, reset 149 of 149, scan shift 16 of 16, floorplan
42 of 42 (starting utilization 66.20%, routed 78.99%), views timing 6 and 6,
models 50 of 50, views diff 48 groups and LEF 6 of 6, reports 6 of 6 and the
spare report 1 of 1.

The release run, ``signoff run signoff/roi_engine_compact.toml -j 7
--release --out build/signoff_release`` from the project folder at commit
2138e38 on rel40c's build (13 minutes 40 seconds)::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  coverage     4 of 4 items passed, 126 s
   PASS  mutants      2 of 2 items passed, 802 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS roi_engine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lock: 0 of 102 locked files missing or changed. Mutants: 29 of 30 caught (1
set aside by the command) and 17 of 20 in the control logic (1 proved
equivalent); coverage 1,599 of 1,599 lines and 575 of 575 branches.

``make drc-extra THREADS=6`` on rel40c's own GDS (the kit's extra rules,
which whole runs leave out)::

   PASS  drc          3 of 3 items passed, 1895 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran 862 rules. The SRAMs are black boxes to it and density was not
checked, as for release 3.0.

CI: ``.ci/run`` on a clean clone of 9db3a0d with an empty HOME passed 7 of 7
steps in 3 minutes 52 seconds.

Rebuild: the flow from the tree stage on, run again on rel40c's placed
database after a comment change in the tree stage's script, wrote the same
routed DEF (SHA-256 5e0ebb66b407378e), so the layout depends on the scripts'
content and the pinned thread count, not on the run.
