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
