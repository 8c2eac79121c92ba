Metal-only ECO trial
====================

The trial change is in the hit sorter's close flags. Today a frame that is
lost and then times out reports both the loss (``close_flags[3]``) and the
timeout (``close_flags[0]``). In the trial a lost frame clears the timeout
flag, so the loss is reported alone::

   close_flags <= {fill_lost, 1'b0, fill_mismatch, timed_out & ~all_done & ~fill_lost};

The change is never released. It was chosen because it is the most common
kind of metal fix in this design (a flag's condition in a register's next
state), it lies away from the tight paths from port to port (``out_ready`` to
the flags, ``rst`` to ``trk_ready``), and it needs two gates.

In the released netlist the register's D is one ``nor3_1`` of ``rst``,
``timed_out`` and ``all_done``, so the new term is ANDed after it, as an
inverter and a NOR2 on spares:

.. code-block:: text

   cell timeout_keep_n inv A=@u_hit_sorter.close_flags[0]$_SDFF_PP0_/D Y=eco_close_timeout_n
   cell timeout_flag nor2 A=eco_close_timeout_n B=@u_hit_sorter.fill_lost$_SDFFE_PP0P_/Q Y=eco_close_timeout
   connect u_hit_sorter.close_flags[0]$_SDFF_PP0_/D eco_close_timeout

The gate-level patch was written by hand from the netlist. What proves it is
the sign-off comparison of the patched layout with a synthesis of the patched
RTL (equiv) and with the patched RTL itself (rtl).

``make eco-trial`` runs the trial from ``tests/eco_trial``: the RTL change
(``rtl.patch``), its gate-level patch written from the released netlist
(``gates.patch``), synthesis of a patched copy of the RTL in
``build/trial/src``, the ECO stage, and the sign-off checks frozen, equiv,
rtl, timing, routing, drc and lvs on ``signoff/roi_engine_trial.toml``, which
compare the result with the start database and with the patched RTL.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Start database
     - Free spares
     - Spares used
   * - metal-1
     - the working tree that became a0369da and 0a53060, before the report's number
       format, the default output folder and one comment were changed
     - development database: the release 2.1 routed database with three clusters put on
       fill sites near the register (cluster 1 about 36 um away, 2 and 3 about 170 and
       270 um), their inputs tied and their tie nets routed by the stage itself
     - 75
     - ``inv_1`` and ``nor2_1`` of cluster 1, 48 and 45 um from the middle of their pins
   * - metal-2
     - 918ff30
     - copy of the first routed database with spares of the place stage, 195 clusters
     - 4,875
     - ``inv_1`` and ``nor2_1`` of cluster 89, 18 and 44 um from the middle of their pins

In both runs the stage added, removed, moved and resized no cell
(``cells_added`` 0), and rerouted six nets: the two new nets, the register's
old D net, ``u_hit_sorter.fill_lost`` and the two tie nets that the spares
left. Every other net was held, 55,907 in metal-1 and 57,599 in metal-2. The
router left no violation at the first try, so no held net was released. No
patched endpoint missed hold, so no delay cell was used.

Slack
-----

Slack in ns from the stage's report, on its own extraction, at the slow and
fast corners. The block's worst slack did not move in either run, because the
patched path has several nanoseconds of setup slack. The patched endpoint is
the register's D pin.

.. list-table::
   :header-rows: 1

   * - Run
     - Mode
     - Corner
     - Block setup before / after
     - Block hold before / after
     - Endpoint setup before / after
     - Endpoint hold before / after
   * - metal-1
     - func
     - slow
     - 0.048 / 0.048
     - 0.114 / 0.114
     - 5.489 / 4.971
     - 0.850 / 0.581
   * - metal-1
     - func
     - fast
     - 0.412 / 0.412
     - 0.021 / 0.021
     - 7.110 / 6.932
     - 0.299 / 0.196
   * - metal-1
     - shift
     - slow
     - 0.865 / 0.865
     - 0.111 / 0.111
     - 47.156 / 46.638
     - 0.850 / 0.581
   * - metal-1
     - shift
     - fast
     - 1.553 / 1.553
     - 0.019 / 0.019
     - 48.777 / 48.599
     - 0.299 / 0.196
   * - metal-2
     - func
     - slow
     - 0.054 / 0.054
     - 0.119 / 0.119
     - 5.632 / 5.313
     - 0.777 / 0.633
   * - metal-2
     - func
     - fast
     - 0.414 / 0.414
     - 0.022 / 0.022
     - 7.148 / 7.029
     - 0.256 / 0.197
   * - metal-2
     - shift
     - slow
     - 0.805 / 0.805
     - 0.122 / 0.122
     - 47.299 / 46.980
     - 0.777 / 0.633
   * - metal-2
     - shift
     - fast
     - 1.540 / 1.540
     - 0.024 / 0.024
     - 48.815 / 48.696
     - 0.256 / 0.197

The block's setup figures of the stage are lower than sign-off's (0.048
against 0.236 ns in metal-1), because the block's worst path runs from port
to port (``rst`` to ``trk_ready``) and the flow's timer gives it no credit for
the common clock path.

Sign-off
--------

Both runs used ``signoff run signoff/roi_engine_trial.toml -j 4 --only
frozen,equiv,rtl,timing,routing,drc,lvs``, with the start database's DEF as
the frozen start. Every check that ran passed, and nothing failed. The verdict
lines:

.. code-block:: text

   metal-1: SIGNOFF PARTIAL roi_engine_trial (not signed off): 14 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, placement, macros, grid, antenna, power, ir, rebuilt, levels, goals, faults, record
   metal-2: SIGNOFF PARTIAL roi_engine_trial (not signed off): 14 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, placement, macros, grid, antenna, power, ir, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - metal-1
     - metal-2
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 6
     - 6
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - setup slack, func slow (ns)
     - 0.236
     - 0.221
   * - hold slack, func fast (ns)
     - 0.102
     - 0.101
   * - frozen (base layers, pins, outline)
     - 3 of 3 passed
     - 3 of 3 passed
   * - equiv, rtl
     - 6 of 6, 7 of 7 passed
     - 6 of 6, 7 of 7 passed

The rtl check notes that 46 of 34,935 compare points (``u_track_extrap.bend_product``)
rest on 20,000 random cycles and not on a proof. They are outside the patch.

Trial on release 2.2
--------------------

Run metal-3 is the trial on the final database of the clean run rel22, the
layout of release 2.2, with the stage of commit 2335ac4 (mapping from the
cells that a new cell joins). It ran as ``ECO_START=<rel22>/build/final/roi_engine.odb
make eco-trial THREADS=4`` in another clone of the same commit, so the
release build was only read.

.. code-block:: text

   MAPPING (um from the middle of the cells each joins)
     timeout_keep_n   spare_c81_inv_1_0          c81      67.3
     timeout_flag     spare_c81_nor2_1_0         c81      51.9
   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0
   nets_rerouted 7, nets_released 0
   func slow setup   block -0.060 / -0.060, patched endpoint 3.969 / 3.461
   func fast hold    block  0.035 /  0.035, patched endpoint 0.282 / 0.215
   SIGNOFF PARTIAL roi_engine_trial (not signed off): 14 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, placement, macros, grid, antenna, power, ir, rebuilt, levels, goals, faults, record

Sign-off passed frozen (base layers, pins and outline kept against the
released DEF), equiv against a synthesis of the patched RTL, rtl against the
patched RTL, every timing check, routing, drc and lvs. It counted
``cells_added`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 7 (the two new
nets, the register's old D net ``_06359_``, ``u_hit_sorter.fill_lost`` and
the three tie nets of cluster 81 that the spares left), with setup slack +0.141 ns and hold slack +0.117 ns, the
released layout's own figures, since the patched path has several
nanoseconds of slack. The block's setup figure of the stage, -0.060 ns, is
the path from ``rst`` to ``trk_ready``, whose common clock path the router's
timer does not credit. The trial's layout is not released.

Spare flop through sign-off
---------------------------

Run metal-4 took the one-flop patch (``tests/eco_trial/spare_flop.patch``,
``lost_seen <= fill_lost`` on the hit sorter's reset) through the stage of
commit 2335ac4 on rel22's final database. The flop went to
``spare_c81_sdfrbpq_1_1``, 113.2 um from the cells it joins, its cluster's
gate was enabled from the tie-high cell, and the flop was spliced into chain
11 after ``u_roi_merge.g_bank[0].count[1]``. Seven nets were rerouted with no
violation. The new register drives only the scan chain, so the design's
function is unchanged, and a sign-off configuration with the released RTL,
the released DEF as the frozen start and the base layers, pins and outline
kept gave::

   SIGNOFF PARTIAL flop_check (not signed off): 11 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, drc, lvs

with frozen (0 changes on each kept item), equiv, every timing check
(clocks 34 of 34, with the flop clocked by ``core_clk``) and routing
passing, setup +0.141 ns and hold +0.117 ns. Sign-off's ``cells_added``
figure reads 1 here, where the flag trial reads 0; which count of the newly
clocked flop it makes was not traced. DRC and LVS were not run on this case.

Faults found on the way
-----------------------

- In the layout with spares the tie nets are dont_touch, and the database
  refuses to disconnect a pin from them. The first attempt at metal-2 stopped
  there. The stage now lifts dont_touch from the cell and both nets for each
  pin move, and puts it back after (918ff30).
- Hold repair was not needed by the trial, so it was exercised in a scratch
  copy of the stage with the hold threshold raised from 0 to 0.25 ns, on the
  development database. The first version rerouted only the two nets of the
  delay cell and not the tie net that the cell left, whose old wire still
  reached the cell's input. The router flagged it, and the stage released the
  tie net and one held neighbour to mend it. After the fix (6dacc5e) two
  ``buf_1`` spares (clusters 1 and 2) went in front of the endpoint in two
  rounds, three nets were routed in each round with no violation, and the
  endpoint's fast hold rose from 0.196 to 0.375 ns.

Checks seen to fail
-------------------

Each was run on the development database:

- a patch whose new cell drives ``u_hit_sorter.fill_lost`` stops the stage
  ("net u_hit_sorter.fill_lost has 2 drivers and 2 loads after the patch")
- a patch that asks for a ``nand3`` stops it ("no spare kind or cell nand3")
- a fill cell moved by one site in a scratch copy of the stage stops it ("the
  patch changed cells: added 0 removed 0 moved 1 resized 0")

Not covered
-----------

- The bench was not run on the patched RTL, and the model was not changed, so
  the trial's function rests on the equivalence checks alone.
- The other sign-off checks (structure, crossings, gatesim, antenna, power
  and the rest) were not run on the trial.
- No spare flop or clock gate was used, so the scan splice and the gate's
  enable move have not been tried. A patch can only do them with ``connect``
  lines on the spare's own pins.
- When the shift mode needs a hold cell, the stage's functional figures are
  taken before that cell, because a session cannot time the functional mode
  again. Sign-off still judges both modes.
- metal-2 ran on the first routed database with spares, at 918ff30. The
  stage alone was run again at 6dacc5e on the same start, without sign-off.
  Its DEF, netlist and report are the same as metal-2's, and its GDS differs
  only in the date stamps of the library and cell records.
- At 57c16a6, which stops on a routing violation left, the stage ran the trial
  patch on the development database again, without sign-off, and reported the
  same spares, nets and slack as metal-1.

Review cases
------------

Six patches were run through the stage on the release candidate of release
2.2, whose spare clusters leave free sites beside each spare, once before the
stage was changed (ebe3f9e) and once after (7216c06). Each ran as ``make
spare-eco`` with four threads, from the routed database of that build.

.. list-table::
   :header-rows: 1

   * - Run
     - Patch
   * - review-1
     - ``close_flags[1]`` takes the inverse of ``fill_mismatch``, one XOR2
   * - review-2
     - a term added to the loss flag ``close_flags[3]``, a NAND2 and a MUX2
   * - review-3
     - a register bit ``lost_seen`` on a spare flop, with the clock gate's
       enable, a tie-high cell and the scan links written in the patch
   * - review-4
     - review-1's patch, with the hold threshold of a scratch copy of each
       version raised from 0 to 0.5 ns so that the hold rounds run
   * - review-5
     - an 18-gate function of 22 ``rect`` bits of one merger entry, into
       ``rect[6]`` of that entry
   * - review-flop
     - ``tests/eco_trial/spare_flop.patch``, the bit of review-3 as one cell
       line with ``D``, ``RESET_B`` and ``Q``

The review-3 patch named cluster 80 of an earlier layout. In this layout
both versions put its flop in cluster 81, so the patch was run with 81.

Before the change, a cell went to the spare nearest the middle of every pin
on its nets, the loads of its input nets included. A cell on a net of many
loads was pulled towards them, and each later cell of a chain took the
earlier spares along. The stage passed whatever slack it reached, it could
not splice or clock a spare flop, and a flop patch without scan links
stopped on its open output:

.. code-block:: text

   Error: spare_eco.tcl, 336 net eco_lost_seen has 1 drivers and 0 loads after the patch

Now a cell is placed from the cells that it joins (the drivers of its
inputs, the pins moved onto its output and the mapped spares it drives), a
spare beyond the spare bound of 280 um stops the stage, and a patched endpoint
that misses setup or hold after the hold rounds fails the stage once its
layout and report are written. A flop patch gets its cluster's gate enabled
and a scan splice:

.. code-block:: text

   scan: spare_c81_sdfrbpq_1_1 into chain 11 after u_roi_merge.g_bank\[0\].count\[1\]$_DFF_P_ (19.0 um) and before u_roi_merge.g_bank\[0\].count\[24\]$_DFF_P_
   clock gate spare_c81_slgcp_1_0: GATE on spare_c81_one (spare_c81_tiehi_0)
   lost_seen: spare_c81_sdfrbpq_1_1/CLK clocked by core_clk
   violations after routing: 0

Distances are Manhattan, in um, from the middle of the points that each
version maps from (every pin before, the joined cells after). Slack is that of
the patched endpoints in ns, at the start and after the patch. Every run that
routed left no routing, DRC or antenna violation, and no cell was added,
removed, moved or resized.

.. list-table::
   :header-rows: 1

   * - Run
     - Version
     - Spares (cluster, distance)
     - Nets rerouted
     - Endpoints
     - Setup, func slow
     - Hold, func fast
     - Stage
   * - review-1
     - before
     - ``xor2_1`` c81 145.9
     - 4
     - 1
     - 6.006 / 5.151
     - 0.311 / 0.447
     - passed
   * - review-1
     - after
     - ``xor2_1`` c23 149.1
     - 4
     - 1
     - 6.006 / 5.262
     - 0.311 / 0.435
     - passed
   * - review-2
     - before
     - ``nand2_2`` c43 118.1, ``mux2_1`` c23 146.1
     - 7
     - 1
     - 5.672 / 5.149
     - 0.196 / 0.364
     - passed
   * - review-2
     - after
     - ``nand2_2`` c43 69.1, ``mux2_1`` c23 119.5
     - 7
     - 1
     - 5.672 / 5.149
     - 0.196 / 0.364
     - passed
   * - review-3
     - before
     - ``tiehi`` c81 39.1, ``sdfrbpq_1`` c81 48.9
     - 7
     - 1
     - 6.789 / 7.168
     - 0.275 / 0.189
     - passed
   * - review-3
     - after
     - ``tiehi`` c81 39.1, ``sdfrbpq_1`` c81 85.4
     - 7
     - 3
     - 6.789 / 5.554
     - 0.275 / 0.189
     - passed
   * - review-4
     - before
     - ``xor2_1`` c81 145.9, ``buf_1`` c81 and c23 in two hold rounds
     - 8
     - 1
     - 6.006 / 4.849
     - 0.311 / 0.567
     - passed
   * - review-4
     - after
     - ``xor2_1`` c23 149.1, ``buf_1`` c81 in one hold round
     - 6
     - 1
     - 6.006 / 4.753
     - 0.311 / 0.554
     - passed
   * - review-5
     - before
     - 18 in c7, c8, c13, c78, c79, c84, c87, 3.4 to 222.9 (111 to 522 from
       the register, mean 383)
     - 57 (2 released)
     - 1
     - 1.794 / -6.429
     - 0.504 / 0.428
     - passed
   * - review-5
     - after
     - 18 in c7, c8, c12, c13, c78, c84, c87, 3.4 to 234.6 (111 to 502 from
       the register, mean 338)
     - 55
     - 1
     - 1.794 / -6.743
     - 0.504 / 0.433
     - failed on the endpoint
   * - review-flop
     - before
     - ``sdfrbpq_1`` c81 115.6
     - none
     - none
     - none
     - none
     - stopped on the open output
   * - review-flop
     - after
     - ``sdfrbpq_1`` c81 113.2, its gate and tie-high cell
     - 7
     - 3
     - 7.117 / 5.550
     - 0.225 / 0.176
     - passed

In review-3 and review-flop the endpoints after the change are the flop's
``D`` and ``SCD`` and the scan data pin of the next chain flop, so the worst
of them is lower than the start's single endpoint. Shift hold at the fast
corner on the same endpoints was 0.189 and 0.176 ns.

Review-5 still reaches clusters 500 um from its register, because its inputs
are spread. The 22 ``rect`` flops of the entry lie 64 to 523 um from
``rect[6]``, and the cells follow their drivers. The mapping was within the
bound for every cell, and the endpoint missed setup by 6.743 ns, so the stage
wrote its layout and report and then failed:

.. code-block:: text

   MISSED
     u_roi_merge.g_layer[0].u_merge_layer.g_sensor[0].g_entry[10].rect[6]$_DFF_P_/D func slow setup -6.743 ns
   make: *** [Makefile:111: build/review5/spare_eco.done] Error 1

Before the change the same patch reached -6.429 ns and ``make`` passed.

The scan shift check ran on review-flop's netlist with the stage's chain list
and passed (16 passed, 0 failed, chain 11 at 821 flops). With the chain list
of the place stage it failed on chain 11 ("119 of 256 bits differ after 820
cycles").

Review-4 and review-5 were each run twice after the change from the same
inputs. The reports, the lists of rerouted nets and the DEFs were identical,
so the mapping, its distances and the hold rounds did not vary between runs.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

- a flop without ``RESET_B`` stops the stage ("flop lost_seen gives no
  RESET_B: a spare flop is held in reset, ...")
- eight XOR2 cells on the same two bits stop it at the fifth ("cell x5
  (xor2): the nearest free spare spare_c88_xor2_1_0 is 358.6 um from the
  middle of the cells it joins, beyond the bound of 280 um")
- the flop patch with a line that moves the gate's ``SCE`` onto its own tie
  net, so that the stage leaves the gate alone and its enable low, stops it
  ("the timer sees no core_clk at spare_c81_sdfrbpq_1_1/CLK (lost_seen)")
- review-5 fails the stage on its patched endpoint, as above
- the scan shift check fails on the old chain list, as above

Not covered
~~~~~~~~~~~

- No sign-off check was run on these cases, and review-3 was not given the
  scan shift check.
- Review-4's figures come from scratch copies of the stage, not from the
  stage in the repository.
- The specification, section Spare cells, also moves the gate's test enable
  to a ``scan_en`` buffer net. The stage leaves it low, because ``GATE`` high
  passes the clock in both modes.
- The block figures of the stage start at -0.060 ns func slow setup on this
  database, the port-to-port path that the flow's timer gives no common-path
  credit. Only review-3 (-0.062) and review-5 moved them.

Trial on release 3.0
--------------------

Release 3.0's clusters give the tie-high cell a load (the spare flops'
``RESET_B``) and hang one cluster's spare flops on each lane clock (run
record *Spare cells and release 2.2*, section Release 3.0: tie-high loads
and lane clocks). The trial now takes a spare flop and a logic one from the
tie-high cell. Its RTL change delays the loss flag by a register without
reset and lets it clear the timeout flag::

   always_ff @(posedge clk) begin
     lost_seen <= fill_lost;
   end
   close_flags <= {fill_lost, 1'b0, fill_mismatch, timed_out & ~all_done & ~lost_seen};

and its gate-level patch is a flop, an inverter and a NOR2:

.. code-block:: text

   cell lost_seen flop D=@u_hit_sorter.fill_lost$_SDFFE_PP0P_/Q RESET_B=1 Q=eco_lost_seen
   cell timeout_keep_n inv A=@u_hit_sorter.close_flags[0]$_SDFF_PP0_/D Y=eco_close_timeout_n
   cell timeout_flag nor2 A=eco_close_timeout_n B=eco_lost_seen Y=eco_close_timeout
   connect u_hit_sorter.close_flags[0]$_SDFF_PP0_/D eco_close_timeout

In run metal-5 ``RESET_B=1`` left the flop's reset where that layout put it,
on the tie-high net. On the release layout, whose spare flops are held in
reset on the tie-low net (run record *Spare cells and release 2.2*, section
Tie-high load on NAND inputs), the stage moves ``RESET_B`` to the tie-high
net. The flop's clock gate takes its ``GATE`` from the same net, so that the
flop is clocked by ``core_clk`` in both modes.

Run metal-5 is ``make eco-trial THREADS=4`` at commit 3134f7f on the routed
database of run spares-5 (a build of release 3.0's RTL with the flow of
commit 1d63cc9). A first run at commit d9922c6, before the stage's clock
check of the flop's data, gave the same report, nets and sign-off figures.
The stage's report:

.. code-block:: text

   map lost_seen -> spare_c45_sdfrbpq_1_0 (sg13g2_sdfrbpq_1, cluster 45), 98.3 um from the middle of the cells it joins (1 points)
   map timeout_keep_n -> spare_c42_inv_4_0 (sg13g2_inv_4, cluster 42), 16.4 um from the middle of the cells it joins (1 points)
   map timeout_flag -> spare_c45_nor2_1_0 (sg13g2_nor2_1, cluster 45), 57.9 um from the middle of the cells it joins (3 points)
   logic one of cluster 45: spare_c45_tiehi_0 on spare_c45_tiehi
   scan: spare_c45_sdfrbpq_1_0 into chain 6 after u_reassembly.g_event\[1\].trigger\[2\]$_DFF_P_ (6.2 um) and before u_reassembly.g_event\[1\].trigger\[5\]$_DFF_P_
   clock gate spare_c45_slgcp_1_0: GATE on spare_c45_tiehi
   lost_seen: spare_c45_sdfrbpq_1_0/CLK clocked by core_clk
   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0
   nets_rerouted 13, nets_released 0
   func slow setup   block 0.054 / 0.054, patched endpoints 5.134 / 4.790
   func fast hold    block 0.023 / 0.023, patched endpoints 0.202 / 0.076

The 13 rerouted nets are the three new nets, the register's old D net
``_06609_``, ``u_hit_sorter.fill_lost``, the scan splice's two nets
(``u_reassembly.g_event[1].trigger[2]`` and the scan enable net ``net3317``),
the tie-high net ``spare_c45_tiehi`` that the gate's ``GATE`` joined, and
the five tie-low nets that the taken spares left. Sign-off
(``signoff run signoff/roi_engine_trial.toml -j 4 --only
frozen,equiv,rtl,structure,timing,routing,drc,lvs``, 18 minutes):

.. code-block:: text

   SIGNOFF PARTIAL roi_engine_trial (not signed off): 15 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, crossings, placement, macros, grid, antenna, power, ir, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - metal-5
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 13
   * - frozen (base layers, pins, outline)
     - 3 of 3 passed, 0 changes each
   * - equiv, rtl, structure
     - 6 of 6, 7 of 7, 6 of 6 passed
   * - setup slack, func slow (ns)
     - +0.197, as the start
   * - hold slack, func fast / shift fast (ns)
     - +0.078 / +0.078, against +0.102 at the start
   * - routing, drc, lvs
     - 6 of 6, 3 of 3 (0 violations), 12 of 12 passed

The rtl check proved 10,808 of 10,853 registers' next states and left the
rest to 64 random runs of 20,000 cycles, with no difference. The scan shift
check on metal-5's netlist and chain list passed 16 of 16 chains (chain 6 at
822 flops). The floorplan check on its routed DEF, with its chain list, kept
every scan rule but failed two items: the spare flop kind is 281.5 um from
``u_hit_match.g_entry[4].shadow[26]`` once cluster 45's flops are taken
(bound 280), and the rule for clock gates, which follows buffers alone,
finds 260 gates without registers behind spares-5's inverter tree (run
record *Spare cells and release 2.2*, section Weaknesses). Hold falls to
+0.078 ns at one of the patched endpoints, which the stage puts at +0.076 ns
on its own extraction; the stage repairs only negative slack, so this stays
short of the flow's margin of 0.1 ns while it passes sign-off.

Two more patches ran through the stage alone on the same database:

- Run lane-flop-1, ``make spare-eco
  ECO_PATCH=tests/eco_trial/lane_flop.patch ECO_OUT=build/lane_flop``: a
  flop on ``rx_clk2`` (``clock=rx_clk2``) from lane 2's rising-edge frame
  flop. It took ``spare_c27_sdfrbpq_1_0`` (119.8 um), which hangs on the
  tree of ``rx_clk2`` with no clock gate, kept its ``RESET_B`` on the
  tie-high net, and went into lane chain 2 after the rising-edge flop
  ``g_lane[2].u_lane_rx.half[9]`` (7.1 um). 0 cells added, 6 nets rerouted,
  patched endpoints +18.728 ns setup (slow) and +0.180 ns hold (fast). The
  scan shift check on its netlist and chain list (``ROI_BUILD=build/lane_flop
  bash scripts/scan_shift.sh ...``) passed 16 of 16 chains, chain 2 at 251
  flops, and the floorplan check's scan rules on its DEF passed (every flop
  on a chain, lane chains on their own clock, falling edge first).
- Run tie-high-1, ``tests/eco_trial/tie_high_load.patch``: both spare flops
  of cluster 12 on a reset net of the layout and on the enables of a clock
  gate of the layout, so that nothing was left on ``spare_c12_tiehi``. The
  stage moved ``spare_c12_dlygate4sd3_1_0/A`` onto it ("tie-high net
  spare_c12_tiehi keeps a load"), routed 14 nets with one held net released,
  and added no cell; ``spare_report.py`` on its DEF counts the two flops and
  the gate taken and the delay cell free.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

- ``lane_flop.patch`` with ``clock=rx_clk2`` taken out maps the flop onto a
  ``core_clk`` spare flop of cluster 67 and stops the stage: "flop lane_seen
  on core_clk takes data from g_lane[2].u_lane_rx.rise_frame$_DFF_PP0_/CLK
  (rx_clk2): give clock= of its data".
- ``spare_report.py`` on release 2.3's final DEF fails the four lane clocks
  ("no free spare flop on it"), and on spares-5's DEF with a copy of the
  settings whose spare bound is 100 um it fails ``core_clk`` and the capture
  flops of lanes 1 to 3.

Not covered
~~~~~~~~~~~

- Sign-off was not run on lane-flop-1 or tie-high-1, and the floorplan
  check's clock gate rule fails on their routed DEFs as on spares-5's (run
  record *Spare cells and release 2.2*, section Weaknesses).
- The bench was not run on the trial's patched RTL; its function rests on
  the equiv and rtl checks.
- The stage's error where a cluster has no free spare to keep its tie-high
  net loaded was not reached.
