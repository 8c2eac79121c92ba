Release 3.0
===========

Release 3.0 is a full mask set of the 2.x line: release 2.3's function built
again from the RTL at 8.333 ns, level ``roi_engine_120`` with its locked
limits and the power goal of 38.0 mW, in release 2.2's floorplan (outline,
macro places, pin places, TopMetal1 supply straps and spare cluster plan).
The specification, section Release 3.0, lists the RTL changes with their
reasons; this record gives how the release was built and how its figures
compare with release 2.3's. Every flow run ran at eight threads.

RTL, testbench and reset check
------------------------------

- RTL (commit 26553d6): release 2.3's patch ``eco/rtl.patch`` folded into
  ``rtl/``, and the lane reset acknowledgement synchronizers cleared
  asynchronously by ``ack_clear`` (``rst`` registered once), held off by
  ``scan_en``. The twelve runs of release 2.2's bench passed on it at once.
- Testbench, model and case generator: release 2.3's ``eco/model.patch`` and
  ``eco/bench.patch`` folded in, with additions only. The bench takes at most
  twelve runs, so ``+test`` plays several case sets in turn (``linerate,random``,
  ``overflow,overlimit``, ``keepall,keepflag``, ``keepbank,keepedge``), and
  sign-off's gate-level check plays ``keepall`` on the routed netlist. The
  bench's and model's differences against release 2.3's patched ones are
  ``runs/bench_3_0.diff`` and ``runs/model_3_0.diff`` (written by
  ``runs/diff_3_0.sh``); *Top-level testbench* describes the runs, the flag 4
  tie and the bank cases. The generator still writes the 72 locked case files
  byte for byte (``signoff lock``: 74 of 74 locked files equal).
- Four-state reset check (``make reset-xcheck``): on the routed netlist with
  every register unknown and no presets, a 20-cycle and a one-cycle ``rst``
  with the lanes idle, a one-cycle ``rst`` cut into a frame of lane 0, and a
  one-cycle ``rst`` followed by a ``LANE_RESET`` write. Release 2.3's routed
  netlist, kept gzipped as the check's bad input, fails the same runs
  (18 passed, 43 failed; every one-cycle run with ``trk_ready`` unknown).

The bank space rule
~~~~~~~~~~~~~~~~~~~

The first ``keepbank`` case set checked an event whose kept hits overflow
the bank against the interface's wording of the time, by which hit words
fill the space to its last entry, and failed: the engine stops reading with
a margin, as it has since release 1.0 (reads stop at eight free entries by
the reassembly's count, for the words still on their way). The interface was
wrong, not the engine. A case set of edge events (``keepedge``) then
showed that the count holds up to three header and trailer entries twice
for a few cycles around each frame's start and end, so that an event leaving
ten entries free had its last frame cut from its start. *Interface of the
ROI engine*, section Event bank limits, now states the rule as the engine has
it (commit a30dba0): twelve or more entries free, never cut; more than the
space, always cut and nothing written past it; in between, no cut or one
frame cut where it stands with the later ones cut from their start. The
model and the bench check exactly that, with boundary events on both sides.
The engine is unchanged.

On the engine the twelve sign-off runs then passed, ``keepbank,keepedge``
included, with the outcomes that *Top-level testbench* lists: events
leaving nine or ten entries free had their last frame cut from its start,
one leaving six entries free had it cut after its last kept word, events one
entry over the space were cut, and events leaving seven to twelve entries
free were not cut. A copy of the reassembly whose count stops reads twelve
entries early, and one that writes past the space, each fail the run.

Spares
------

Release 2.2's cluster plan and its 280 um bound stand (run record *Spare
cells and release 2.2*, sections Release 3.0: tie-high loads and lane clocks,
and Tie-high load on NAND inputs). Each cluster's tie-high cell drives input B
of its two ``sg13g2_nand2_1`` spares, so that it stands in the netlist and a
fix takes a logic one from it with no cell added; the ECO stage takes it
there. In each lane the cluster nearest the capture flops has its two spare
flops on the lane's clock, and the lane budgets stay inside their limits
(table below). ``make eco-trial`` on release 3.0's database (run metal-6):
a spare flop without reset (``lost_seen``) whose clock gate and
``RESET_B`` take the logic one from the cluster's tie-high net, an inverter
and a NOR2: ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0, 14 nets rerouted, and 15 sign-off checks passed
(frozen, equiv, rtl, structure, timing, routing, drc, lvs). Setup stayed
+0.214 ns and hold went to +0.095 ns at the fast corner (the patched
endpoints +0.099 ns). After the fix the spare report found a matcher
register 284.5 um from the nearest free spare flop, beyond the bound, since
the fix took both flops of its cluster; this is listed as open.

Layout runs
-----------

The first full pass of the 3.0 RTL on release 2.3's flow (run try-1, commit
26553d6) met every timing, electrical and layout check of sign-off at once:
setup +0.206 ns, hold +0.104 ns, power 29.10 mW. The spare changes then
moved the figures within the spread of placement (``runs/index.rst``, rows
base30, spares-5 and try-1 to try-4):

.. list-table::
   :header-rows: 1

   * - Run
     - Spares
     - Setup / hold (ns)
     - Power (mW)
     - ``core_clk`` tree cells
     - Hold cells
   * - try-1 (26553d6)
     - release 2.3's
     - +0.206 / +0.104
     - 29.095
     - 2,248 (four threads, base30)
     - 2,210 (base30)
   * - try-3 (b60bb87)
     - tie-high load on the flops' ``RESET_B``, lane clocks
     - +0.197 / +0.102
     - 29.319
     - 3,103
     - not counted
   * - try-4 (eaa4e1c); rel30
     - tie-high load on two NAND inputs, lane clocks
     - +0.214 / +0.103
     - 29.506
     - 2,320
     - 2,567

A trial layout at eight threads (``make final`` in a scratch clone) gave
2,389 hold cells with the 3.0 spares but no lane-clock flops, so the hold
cell count follows the placement of the spares rather than one change. No
stage setting changed. The worst setup path is ``rst`` to ``trk_ready``, and
the worst hold path at the fast corner the same port pair, as in release
2.3. Global routing ended with 148 tracks over the reduced capacity on 118
edges, against 689 on 508 in release 2.3, and detailed routing was clean.

Against release 2.3
-------------------

Figures of run rel30 (clean run of 80b1193) beside release 2.3's (run
rel23), at the corners of the specification:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 3.0
   * - Setup slack, ``func``, slow
     - +0.141 ns
     - +0.214 ns
   * - Hold slack, ``func``, fast / slow
     - +0.118 / +0.321 ns
     - +0.103 / +0.314 ns
   * - Scan shift setup / hold
     - +0.856 / +0.117 ns
     - +0.965 / +0.103 ns
   * - Power, typical corner, workload run (clock network)
     - 29.20 mW (9.71)
     - 29.51 mW (9.97)
   * - ``core_clk`` insertion, slow; skew slow / fast
     - 2.312 ns; 0.462 / 0.257 ns
     - 2.170 ns; 0.412 / 0.178 ns
   * - Lane capture skew / data spread / window slack
     - 0.023 / 0.126 / +2.035 ns
     - 0.042 / 0.151 / +1.847 ns
   * - Gray pointer bit-to-bit skew
     - 0.222 ns
     - 0.134 ns
   * - FIFO read to event bank write
     - 7 cycles (8 with a held write)
     - the same (latency check 11 of 11)
   * - Current density, worst Metal1
     - 0.258 mA/um
     - 0.243 mA/um
   * - Static IR drop, VDD / VSS
     - 0.063% / 0.118%
     - 0.067% / 0.128%
   * - Global route overflow
     - 689 on 508 edges (0 short of real tracks)
     - 148 on 118 edges (0)
   * - Hold cells (``hold*``)
     - 2,208
     - 2,567
   * - Cells at synthesis; cell area after routing
     - 41,416 (patched RTL), layout of 41,319; 1.159 mm2
     - 41,551; 1.167 mm2
   * - Spares: clusters, cells; farthest free spare of each kind
     - 92, 2,837 left after the fix; 240.6 um
     - 91, 2,821; 249.2 um (the tie-high cell; 244.3 um for every other kind)
   * - Four-state reset check on the routed netlist
     - failed with a one-cycle ``rst`` (10 of 20 items)
     - 61 of 61 items, one-cycle ``rst`` in three of its four runs


Figures worse than release 2.3's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Power, +0.31 mW (1%): the clock network draws 0.26 mW more (9.97 mW
  against 9.71), from clock trees of 2,320 cells (``core_clk`` 2,140 with
  566 mm of wire at the tree step) against 2,182 (2,016 with 512 mm) in
  release 2.2's layout, which release 2.3 kept. The layouts of 3.0's RTL gave 29.10 to 29.51 mW with the spare
  placement alone changing (section Layout runs), so the figure sits at the
  top of that spread; the goal is 38.0 mW.
- Hold slack at the fast corner, -0.015 ns: the same path, ``rst`` to
  ``trk_ready``, whose pin and gate placement moves it by that much between
  layouts (+0.102 to +0.104 ns over the 3.0 runs).
- Hold cells, +359: the count followed the spare placement over the trial
  layouts (2,210 with release 2.3's spares, 2,389 with 3.0's spares but no
  lane-clock flops, 2,567 with both); they sit in the middle of the die
  between the matcher, merger and sorter, where release 2.3 had most of its
  hold cells near the track parser.
- Lane figures: capture skew 0.042 ns (lane 3, slow) against 0.023, spread
  0.151 against 0.126, and window slack +1.847 against +2.035 ns. The lane
  trees reach the capture flops 0.03 to 0.21 ns later than in release 2.3,
  which the trial layouts without lane-clock spare flops showed too (mean
  lane arrival 0.72 to 0.97 ns against 0.75 to 0.81). All stay far inside
  their limits (0.5, 0.4 and 0 ns).
- IR drop, +0.01% on VSS, with the power.
- Spares: the farthest distance to a free spare of a kind, 249.2 um, is the
  tie-high cell's, now counted since it stands in the netlist; every other
  kind lies within 244.3 um, and the bound is 280 um. One cluster fewer (91)
  came from the placement rule with the new lane aim.


Sign-off
--------

Run rel30: a fresh clone of commit 80b1193, an empty ``build`` linked to the
cache, ``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record``, exit
0 in 28 minutes. From its log:

.. code-block:: text

   SIGNOFF PASS roi_engine_120: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_lane_words_per_cycle=2 synth_cells=41551 die_area_um2=3.6422e+06
     core_area_um2=3.5543e+06 cell_area_um2=1.1675e+06 wire_length_um=4.8058e+06
     power_mw=29.506 period_ns=8.333 setup_slack_ns=0.2144 hold_slack_ns=0.1033
     timed_endpoints=46350 exceptions=10 excepted_endpoints=328 max_delays_ns=2
   == lane-capture      42 passed, 0 failed
   == clock-report       8 passed, 0 failed
   == pointer-skew      18 passed, 0 failed
   == latency-check     11 passed, 0 failed
   == current-density   20 passed, 0 failed
   == reset-xcheck      61 passed, 0 failed
   == scan-shift        16 passed, 0 failed
   == check-floorplan   40 passed, 0 failed
   == views-timing       6 passed, 0 failed (each mode)
   == views-models      50 passed, 0 failed
   == views-diff        48 groups compared, 0 failed; LEF 1 passed, 0 failed

The release run on that build at commit 983b964 (``signoff run
signoff/roi_engine_120.toml -j 8 --release``): ``SIGNOFF PASS roi_engine_120: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with lock 2 of 2, record 16 of 16 (every figure within 2% of run rel30's), mutants 28 of 30 and 17 of 20 by the design's bench alone (survivors 11, 22, 100, 102 and 109; 22 is caught by the extra run ``queuedcrc``, which a release does not count) and coverage 100% of lines and branches, in 13 minutes.

``make drc-extra`` (the kit's extra rules, density not checked): PASS drc, 3 of 3 items, in 2,630 s on the GDS of run try-4 (commit eaa4e1c's layout), whose DEF and netlist equal run rel30's and whose GDS equals rel30's with the 533 modification-time fields of its library and structure records zeroed; the SRAMs are black boxes and density was not checked.

Run rel32 rebuilt commit 719d74e (release 3.0 with documentation commits
only) on a replaced machine: ``make signoff THREADS=8 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build gave exit 0 in
22 minutes, ``SIGNOFF PASS roi_engine_120: 28 passed; not applicable: lock,
frozen, rebuilt, levels, faults, record`` (lock is compared only in the
project folder), every own and view check passed with the counts above, the
same figures line as run rel30, ``runs/signoff.csv`` unchanged, and a layout
picture equal byte for byte to ``doc/layout.png``. On that build, from the
project folder, ``signoff run signoff/roi_engine_120.toml -j 7 --release
--out build/signoff_release`` printed ``SIGNOFF PASS roi_engine_120: 30
passed; not applicable: frozen, rebuilt, levels, faults`` (lock 2 of 2,
record 16 of 16, mutants 28 of 30 and 17 of 20 with the same five survivors,
coverage 100% of lines and branches) in 13 minutes, and ``make drc-extra
THREADS=8`` on rel32's own GDS printed ``PASS drc 3 of 3 items passed`` in
2,183 s (SRAMs black boxes, density not checked). CI on a clean clone of
719d74e with an empty environment: 7 of 7 steps passed in 238 s.

``runs/signoff.csv`` holds run rel30's figures under ``roi_engine_120``
(commit 983b964). CI (``.ci/run`` on a clean clone of 983b964 with an empty
environment): 7 of 7 steps passed in 285 s (lock not applicable there, since the clone has no locked files beside it).

