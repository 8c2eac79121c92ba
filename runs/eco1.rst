ECO 1 on the routed release
===========================

ECO 1 changes two RTL files of release 1.0. In the reset control, a LANE_RESET
bit that is cleared while the lane waits to go idle cancels the reset. In the
sorter, a queue of six unloaded frames stands between the next frame and the
loaded frame announced behind them. The change comes as patches of the RTL,
which the flow applies to a copy, so release 1.0 and ``make`` stay as they
were. The layout is the routed, filled database of release 1.0 with the new
logic patched in, rerouted where it changed.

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
places; they gain these 22 buffers as loads.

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

Results
-------

Figures of ``make eco1`` at four threads, in ``build/eco1/eco1.rpt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Endpoints changed (simulation) / after the proof
     - 82 / 82 + 143
   * - Registers added / removed
     - 174 / 0
   * - Cells added by the patch (flops, logic, inverters, ties, clock buffers)
     - 3,070 (174, 2,804, 49, 21, 22)
   * - Cells added in all, with repair buffers
     - 3,311
   * - Cells removed / resized / moved
     - 868 / 0 / 0
   * - Nets touched before routing (new nets)
     - 4,251 (3,311)
   * - Nets rerouted, by the DEF: existing nets (untouched among them), new, removed
     - 5,687: 1,508 (568), 3,311, 868
   * - Router violations after the last detailed route
     - 0
   * - Repair rounds after routing
     - none needed in either mode

Timing on extracted wires (ns), release database against ECO database:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, slow
     - +0.083 / +0.081
     - +0.361 / +0.361
   * - func, fast
     - +0.633 / +0.633
     - +0.134 / +0.131
   * - shift, slow
     - +0.856 / +0.779
     - +0.361 / +0.361
   * - shift, fast
     - +1.552 / +1.528
     - +0.124 / +0.124

TNS is 0 everywhere. These are the router's own figures, which read the
port-to-port path from ``rst`` to ``trk_ready`` low (section Still open of the
project README).

The ECO netlist is equal to the patched RTL by ``make eco1-equiv``
(EQUIVALENT, exit 0, 55 s, ``scan_en`` held at 0). The scan shift bench
passes all 16 chains (``make eco1-scan-shift``), the four lane chains at 250
flops and the core chains at 806 or 807.

Sign-off
--------

The logic checks ran on their own first::

   signoff run signoff/roi_engine_eco1.toml --only equiv,rtl,structure,frozen --out build/signoff_eco1_logic

structure, equiv, rtl and frozen passed. The rtl check rests 45 of 34,935
compare points (``u_track_extrap.bend_product``) on 20,000 random cycles, as
for the release. The frozen check allows the 868 removed cells under
placement and the 174 new flops and 22 leaf buffers under clock_tree.

The whole run, ``signoff run signoff/roi_engine_eco1.toml -j 7 --out
build/signoff_eco1_trial`` (1,947 s), ended SIGNOFF FAIL with 24 checks
passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing, drc, lvs, antenna, grid, placement, macros, ir
     - pass, no router or DRC violation
   * - slack, clocks, electrical, corners, parasitics, sdc, constrained, exceptions
     - pass; setup +0.252 ns (func, slow), hold +0.124 ns (shift, fast), clock
       skew 0.268 ns
   * - equiv, rtl, structure, crossings, frozen, power, design, size
     - pass
   * - bench, coverage, mutants, gatesim
     - fail: the test ``lanereset`` fails on the patched RTL and on both netlists
       (flags 1000 where 0000 is expected, cycle 27,214); the cases and the model
       are those of release 1.0
   * - goals
     - fail: ``nets_rerouted`` 5,687 against 4,251. That goal counted the nets
       touched before routing but not the 868 removed nets, which sign-off counts
       too. It is now their sum, 5,119, and ``--only frozen,goals`` fails it with
       the same 5,687 (``build/signoff_eco1_goals``)
   * - record
     - error: ``runs/signoff.csv`` has no row for the ECO configuration

The project's clock, lane capture and pointer skew checks, run on this layout
with the parasitics of that run, pass. The ``core_clk`` skew at the slow
corner is 0.560 ns against 0.6 (0.495 ns in the release): the latest clock
pin is now a new flop (``u_hit_sorter.wait_sensor[0]``, 1.906 ns).

Still open
----------

- The bench fails its ``lanereset`` test on the patched RTL, before any
  layout, so bench, coverage, mutants and gatesim fail. The test cases and the
  reference model have not been changed with the RTL.
- The router reroutes 568 nets that the ECO did not touch, so
  ``nets_rerouted`` exceeds its goal of 5,119. Holding them would take a
  scratch routing session from the DEF with the other nets made special, and
  their wires spliced back. Because the ECO adds cells, every layer changes
  anyway.
- The patch is larger than the change needs. Where the proof fails, the whole
  cone is copied, because a net that random patterns pair with the new one
  cannot be trusted there. Proving candidate nets one by one would let more
  old gates serve.
- The 22 new leaf buffers are additions to the clock tree, which the sign-off
  configuration lists as exceptions, and they bring the slow-corner skew of
  ``core_clk`` within 0.04 ns of its limit.
- The goals and exceptions of the sign-off configuration are written by the
  ECO report from the figures before routing, so a new patch updates them
  without a hand edit.
