Functional ECO 1 and release 1.1
================================

Release 1.0 had two faults against the interface, both found by reading the
RTL: a ``LANE_RESET`` bit cleared before the lane's frame in progress was read
still reset the lane once that frame ended and lost a frame that started in
between, and a loaded frame behind two or more unloaded frames was announced
late and stalled. ECO 1 mends both in two RTL files, as a functional ECO on
release 1.0's routed database. In the reset control, a bit that is cleared
while the lane waits to go idle cancels the reset. In the sorter, a queue of
six unloaded frames stands between the next frame and the loaded frame
announced behind them, and the lane reset marks are taken when an event opens.
The change comes as patches (``eco/rtl.patch``, ``eco/bench.patch``) that make
applies to a copy, so release 1.0's sources and ``make`` stay as they were.

Tests first
-----------

The cases of both faults were written from the interface and the
specification before the RTL change, and run on release 1.0's RTL
(``tb/README.rst``, sections Lane reset cleared during its frame and Loaded
frames behind unloaded frames). The bench has twelve runs at most, so they
extend ``lanereset`` and ``short``. On release 1.0's RTL::

   lanereset     FAIL    1.5 s  BENCH FAIL: output word 1197 is 10000000 sof 0 eof 0, expected 00000000 sof 0 eof 0 (care ffffffff, entry 1220) (test lanereset, 264563000 ps, cycle 30423)
   short         FAIL    0.5 s  BENCH FAIL: case 1 took 168 cycles, bound 158 (test short, 103756000 ps, cycle 11931)

For fault 1 the interface now states one outcome: a bit cleared before the
reset has started cancels it (*Interface of the ROI engine*, section Resets).

Design review
-------------

A reviewer who had no part in the change worked cases through it from the
specification, the interface and the change alone (*Design review*, section
Release 1.1 change). It found one serious fault, the lane reset marks taken
when an event was activated, which the queue lets happen up to nine frames
before the event opens. The RTL was changed for it, and the case at the end
of ``lanereset`` fails on the RTL before that change. The lane-head delay
(moderate) and the frames chosen at a timeout (minor) went into the documents,
each with a case in ``short`` and ``timeout``.

Build
-----

.. list-table::
   :header-rows: 1

   * - Target
     - Does
     - Writes
   * - ``eco1-src``
     - copies the RTL, bench, model and test cases, applies every ECO patch in
       name order and points a new ``design.json`` into the copy
     - ``build/eco1/src/``
   * - ``eco1-synth``
     - synthesizes the copy with the release's synthesis script
     - ``build/eco1/synth/roi_engine.v``
   * - ``eco1-patch``
     - the functional patch and the new scan chain list
     - ``build/eco1/patch/``, ``build/eco1/scan_chains.txt``
   * - ``eco1``
     - the ECO stage on the routed release database, timing of both databases,
       the figures and the sign-off exceptions and goals
     - ``build/eco1/final/``, ``build/eco1/eco1.rpt``,
       ``build/eco1/signoff.toml``
   * - ``eco1-equiv``
     - the ECO netlist against the patched RTL
     - ``build/eco1/equivalence/``
   * - ``eco1-scan-shift``
     - the scan shift bench on the ECO netlist and chain list
     - ``build/eco1/checks/scan_shift/``

Each step reruns only when the content of its inputs changes. The ECO's
sign-off configuration is ``signoff/roi_engine_eco1.toml``, with the
synthesized netlist of the patched RTL as ``files.synth``.

Functional patch
----------------

No tool computes the patch, so ``scripts/eco_patch.py`` does. It reads the
release netlist, the netlist of the patched RTL and the netlist, DEF and scan
chains of the routed database. Registers are paired by name, macros and clock
gates by instance and ports by name. These outputs are free inputs of a
random simulation of all three netlists (16,384 patterns, in blocks where a
bit is 1 with 1/2, 1/4, 3/4, 1/16 or 15/16), which gives every net a
signature:

- an endpoint (register data and reset pin, macro and clock gate input,
  output port) whose signature differs between the two synthesized netlists
  has changed. The routed database is first checked to agree with the
  release netlist at every endpoint.
- the cone of a changed endpoint and of a new register is copied from the new
  netlist. A net whose signature (or its complement) already exists in the
  routed database is taken from there, so the existing gates, repair buffers,
  clones and resized cells are reused, and only the rest is new.
- old gates that drive nothing afterwards are removed, back to the registers.

Random patterns can miss a change that only rare states show, and can pair a
new net with an old one that differs only there. The script therefore proves
the patched database against the new netlist at every endpoint, as a
combinational miter in Yosys swept by ABC's ``fraig``. Endpoints that do not
prove are patched again with their whole cone copied back to registers,
macros and ports, and the proof is repeated. In this run the first proof left
153 of 24,406 endpoints open, all in the sorter (the head addresses, the
consumed counts and the frame announced behind). The second left one
(``fill_open``), whose cone took another old net of the same signature once
the new cells had moved, and the third none. The cones of 154 endpoints are
copied whole.

New flops take the scan flop of the swap table, the nearest ``scan_en`` net
with room, and a place in a chain of their own clock where the chain passes
near them: between two flops of the chain, never behind a synchronizer's
first stage. The new chain list goes to ``build/eco1/scan_chains.txt``.

Clock
-----

The ``core_clk`` leaves have room for only 69 more flops in all (435 of 498
leaf nets already drive eight), none of it within 60 um of the sorter. A flop
hung on a net above the leaves arrived up to 0.7 ns early, and a buffer of
strength 1 on such a net was driven 1.9 ns late by eight more loads. The new
flops are therefore grouped by place, eight at most, each group behind a new
leaf buffer (the master most leaves use) on a net that drives leaf buffers at
the usual depth of the tree. The tree's own buffers keep their masters and
places; they gain these 22 buffers as loads. The sign-off configuration keeps
``clock_tree`` and lists the new flops and the 22 buffers as exceptions, with
that reason.

The new flops joined chain 4 (171 flops, now 978) and chain 6 (3, now 809),
where those chains pass the sorter, so the longest chain, and with it the
shift time, grew from 807 to 978 flops.

Layout stage
------------

``flow/eco1.tcl`` starts from the routed, filled database of release 1.0. It
extracts the wires as the release's hold stage does, removes the fill and
locks every release cell until the database is written. Then it:

#. applies the patch and connects the supplies.
#. spreads the new cells by an incremental global placement among the locked
   cells at a density of 0.8 (the only value tried), then legalizes them.
   Legalized straight from their start places, over 800 new cells moved more
   than 12 rows (up to 190 um) and setup missed by 1.6 ns after routing.
#. repairs design rules, setup and hold (0.1 ns) with every release cell and
   every net outside the ECO set dont_touch. Clock nets and the new leaf
   buffers stay dont_touch too.
#. writes the figures before routing, destroys the wires of the ECO nets and
   reroutes them from the incremental global route.
#. restores the fill, extracts, and repeats repair and routing in rounds where
   the functional mode, then scan shift, still misses.

It fails if a release cell was moved or resized.


Run
---

The figures below come from one clean build of commit 148b5ad: a clone with
``build`` linked to an empty cache folder, and::

   make signoff THREADS=4 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record

It built release 1.0 from synthesis to its GDS and views, then ECO 1 on that
routed database, the ECO's views and picture, ran the sign-off command on
both configurations side by side, and the project's checks, the view checks
and the records on both layouts. The ECO stage gave the same figures and the
same exceptions and goals as the development build, and
``make eco1-frozen-check`` found the committed copy equal.

Netlist change
--------------

From ``build/eco1/eco1.rpt`` and the sign-off frozen check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Endpoints changed (simulation) / patched again after the proof
     - 82 / 143
   * - Registers added / removed
     - 174 / 0
   * - Cells added by the patch (flops, logic, inverters, ties, clock leaf buffers)
     - 3,070 (174, 2,804, 49, 21, 22)
   * - Cells added in all, with repair buffers
     - 3,311
   * - Cells removed / resized / moved
     - 868 / 0 / 0
   * - Nets touched before routing (new nets)
     - 4,251 (3,311)
   * - Nets rerouted (existing nets, of them untouched; new; removed)
     - 5,687 (1,508, 568; 3,311; 868)
   * - Router violations, DRC markers
     - 0, 0

The ECO netlist is equal to the patched RTL by the equivalence checker
(``make eco1-equiv``, EQUIVALENT with ``scan_en`` held at 0) and, in the
sign-off run, by ``equiv`` against the resynthesized patched RTL and ``rtl``
against the patched RTL.

Before and after
----------------

Release 1.0 is the same run's sign-off of ``signoff/roi_engine.toml``, ECO 1
that of ``signoff/roi_engine_eco1.toml``, with the project's checks on each
layout. Timing is at the slow corner for setup and the fast one for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Setup slack, ``func`` / ``shift``
     - +0.252 / +0.860 ns
     - +0.252 / +0.779 ns
   * - Hold slack, ``func`` / ``shift``
     - +0.139 / +0.124 ns
     - +0.132 / +0.124 ns
   * - ``core_clk`` insertion, slow (clock report)
     - 1.842 ns
     - 1.906 ns, at a new flop
   * - ``core_clk`` skew, slow / fast (clock report, limit 0.6)
     - 0.495 / 0.217 ns
     - 0.560 / 0.222 ns
   * - Lane capture skew, data spread, window slack
     - 0.019, 0.189, +1.929 ns
     - 0.019, 0.189, +1.929 ns
   * - Gray pointer bit-to-bit skew (limit 2)
     - 0.228 ns
     - 0.397 ns
   * - Static IR drop, VDD / VSS
     - 0.099% / 0.162%
     - 0.099% / 0.162%
   * - Current density, worst Metal1
     - 0.223 mA/um
     - 0.223 mA/um
   * - Power, typical corner, workload run
     - 39.27 mW
     - 40.49 mW
   * - Cells at synthesis / registers
     - 44,447 / 10,675
     - 45,714 / 10,849
   * - Utilization after routing
     - 61.5%
     - 62.4%
   * - Mutants caught, all modules / control logic
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The worst setup path (``rst`` to ``trk_ready``) and the worst hold paths lie
outside the change, so their slacks did not move. The new leaf buffers arrive
later than the rest of the tree, which raises the ``core_clk`` skew at the
slow corner by 0.065 ns. The release pointers come from the changed sorter,
and their Gray buses now spread by up to 0.397 ns, well inside 2 ns.

Verdict
-------

From the run's logs::

   SIGNOFF PASS roi_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL roi_engine_eco1 (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

The one failure is the goal on ``nets_rerouted``: 5,687 against the 5,119 of
the netlist difference (4,251 nets touched and 868 removed). The detailed
router rerouted 568 nets that the ECO did not touch, where new cells sit on
release wiring or the new nets reach pins among it. The item stands in
``signoff/pending``, so the configuration now ends SIGNOFF OPEN. Every
project check passed on both layouts (lane capture 42, clock report 8,
pointer skew 18, latency 11, current density 20, four-state reset 20, scan
shift 16 chains), as did the view checks.

Release run
-----------

After the records of this run were committed (commit 7755365, which adds to
148b5ad the records, the last cases of the bench patch and the comparison of
the views, so no layout stage was rebuilt and the ECO's synthesized netlist
came out equal), the release run on the same build was::

   signoff run signoff/roi_engine_eco1.toml -j 8 --release

It passed 30 checks, among them the lock and the record (16 of 16 figures
within bounds of ``runs/signoff.csv``), with the bench, coverage, mutants and
gate-level checks on the final bench patch. A release accepts no pending item,
so the goal fails there too::

   FAIL  goals        4 of 5 items passed, 0 s
           fail nets_rerouted: 5687 (at most 5119) [open: ...]
   SIGNOFF FAIL roi_engine_eco1 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

CI (``.ci/run``) on a clean clone of commit 7755365, with an empty ``HOME``
and environment, passed its eight steps in 912 s, among them the function
checks of the patched copy.

Holding the other nets
----------------------

The help of the sign-off command describes holding every other net: a
scratch routing session from the DEF, in which each held net is special with
its shapes as special wires, routes the ECO nets alone, and their wiring is
spliced back. Three variants of it were run on the development build, none of
which reached a clean route:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router violations left
   * - Held nets only (58,010 nets, 1,097,558 shapes)
     - about 730, not converging
   * - and new cells kept off held Metal1 wires
     - 651, not converging
   * - and new cells kept off held Metal2 wires
     - 21 after 24 rounds

The remaining violations sit at release pins that the new nets join, hemmed
in by held wires, so a clean route there needs release wiring to move. The
goal leaves no room for that, since it counts only the nets that the netlist
difference touches. The stage therefore keeps the incremental route, and the
goal stays pending with its figure.

Still open
----------

- ``nets_rerouted`` exceeds its goal, as above.
- The patch is larger than the change needs. Where the proof fails, the whole
  cone is copied, so more old gates could serve if candidate nets were proven
  one by one.
- The lane-head delay and loaded frames behind more than seven unloaded frames
  across an event change still stall, as the specification's Throughput
  section states.
- Mutant 104 of the ECO's draw survives. It acts on the last place of the
  queue, which cannot hold a frame of the next event when the finished event
  closes (``tb/README.rst``). Mutants 10 and 101 survive as in release 1.0.
