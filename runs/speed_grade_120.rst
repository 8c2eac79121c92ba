Speed grade 120 MHz
===================

Release 2.0 runs ``core_clk`` at 8.333 ns instead of 8.695 ns. We merged the
RTL of ECO 1 into ``rtl/`` (commit 9469401), locked the bench of release 1.2
and set the period in ``design.json`` and the functional SDC. Every other
target stays as it was. The runs below took the block from the first timing
at the new clock to a layout that passes sign-off and every own check. Runs
speed-0 and speed-1 ran at eight threads and the later ones at four. The two
thread counts gave the same layout in this flow, as runs speed-1 and speed-2
showed for every stage before the ECO stage.

Timing at the new clock
-----------------------

Run speed-0 placed and routed release 1.2's RTL at 8.333 ns with the pins of
release 1.2. ``make path-classes`` grouped the setup paths under 0.5 ns of
slack by the units or ports at their ends, on placement estimates at both
corners::

   class                               endpoints   worst_ns
   port rst -> port trk_ready                  1     -0.414
   u_track_extrap -> u_roi_merge              80     -0.082
   port out_ready -> port flag_timeout         1     -0.079
   port out_ready -> port flag_mismatch        1     -0.075
   port out_ready -> port flag_crc             1     -0.055
   port out_ready -> port flag_overflow        1     -0.054
   g_lane[2].u_lane_rx SRAM -> g_lane[2]      17      0.090
   u_reassembly SRAM -> u_reassembly         256      0.107

After routing only ``rst`` to ``trk_ready`` still missed (-0.271 ns in the
router's timer). The flags were at +0.017 ns, the event bank read at +0.283 ns
and the extrapolator to merger class at +0.349 ns, which the repairs of the
clock-tree and route stages had recovered. The sorter's queue of ECO 1 had more
than 0.5 ns left.

Both failing classes are paths from port to port: ``trk_ready`` is the
stream's ready gated with ``rst``, and each flag is ``out_taken`` gated with
its flag register, so ``out_ready`` reaches it through one gate. With the
pins of release 1.2 both paths crossed the die (about 1,765 and 1,796 um), and
the budgets leave them 8.333 - 3.1 - 4.3 - 0.26 = 0.673 ns and
8.333 - 3.9 - 3.1 - 0.26 = 1.073 ns less derate.

Pins
----

Commit ff9aae9 moved ``rst`` to the west end of the north edge and
``trk_ready`` to the top of the west edge below the bypass pins, and the flags
to the east end of the north edge with ``out_ready`` at the top of the east
edge. Every pin stays on its side. In run speed-1 placed setup went from
-0.362 to +0.203 ns (the place stage's own report), and routed setup from
-0.271 to +0.145 ns.

The first full pass (run speed-1, whole sign-off at -j 10, 23 minutes) then
failed on the same path::

   FAIL  slack  35 of 36 items passed
         fail output_setup/func/slow_1p08V_125C: -0.17458 ns (at least 0), rst to trk_ready
   SIGNOFF FAIL roi_engine_120 (not signed off): 28 passed; failed: slack, record

Now 210 um long, the path took only 0.115 ns at the fast corner. The router's
timer read its hold 0.013 ns short, and the shift hold round of the ECO stage,
which does not see functional setup, turned the port buffer into a 0.648 ns
delay cell. Commit f666433 keeps the cells and nets of every port path with
under 1 ns of functional setup slack out of the shift rounds. Run speed-2 then
passed every sign-off check but the record (no row for the new configuration
yet), with ``rst`` to ``trk_ready`` at +0.329 ns setup and +0.065 ns hold.

Review of the pin moves
-----------------------

The design review of the change (*Design review*, section Release 2.0 change)
showed that +0.065 ns of hold on that path is too thin: the path must take more
than 0.05 ns at the fast corner and less than 0.673 ns at the slow one. Commit
f724533 puts one ``sg13g2_buf_1`` (0.063 ns fast, 0.13 ns slow) ahead of the
``trk_ready`` port buffer at placement and keeps it out of later repairs. In
run speed-3 the path had +0.161 ns setup and +0.133 ns hold at sign-off. The
review also found the flag move a margin choice, not a need: at the old places
the flags passed routed sign-off timing by +0.161 ns. We kept the move, which
gives them +0.204 ns.

Clock skew with the SRAM pins
-----------------------------

Runs speed-2 and speed-3 passed sign-off, but the project's clock report failed::

   FAIL core_clk/skew/slow 0.617 ns (limit 0.6) over 9857 sinks, earliest 1.332 at g_lane[1].u_lane_rx.u_fifo.u_macro/B_CLK

The route stage puts every SRAM clock pin within 0.45 ns of the latest
register on the global-route estimates. Extraction then read the SRAM clock
pins 0.16 to 0.28 ns earlier than those estimates and the latest register
only 0.10 ns earlier (FIFO read clock of lane 1: 1.607 ns estimated, 1.332 ns
extracted). In release 1.0 the latest register was 0.1 ns earlier and the same
shift left 0.49 ns of skew. Commit 86b5e86 balances the SRAM clock pins once
more in the ECO stage, on extracted wires, one delay cell a pin and round. Run
speed-4 needed seven cells in the first round and one in the second, and the
flow's clock report gave 0.432 ns.

Repairs on port paths
---------------------

The router's timer derates the clock arrival at a port path's reference pin
differently at launch and capture, so it reads ``rst`` to ``trk_ready`` about
0.18 ns worse for setup and 0.08 ns worse for hold than sign-off. In runs
speed-3 and speed-4 it read -0.024 ns setup on that path, so every ECO round
counted a setup miss, ran a second functional round and let hold repair take
setup down to 0 (the guard is the worst setup slack found). Commit cfbdab9
leaves the paths from port to port out of the miss test and the guard. Run
speed-5 ran one functional round and one shift round, and the internal worst
slack in the flow's timer was +0.249 ns setup and +0.137 ns hold. At sign-off
it passed every check but the record::

   SIGNOFF FAIL roi_engine_120 (not signed off): 29 passed; failed: record

with +0.161 ns setup (``rst`` to ``trk_ready``), +0.133 ns functional and
+0.112 ns shift hold, and all own checks passed (clock report 8 of 8, lane
capture 42, pointer skew 18, latency 11, current density 20, four-state reset
20, scan shift 16 chains, floorplan check 15).

Hold buffers and area
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - speed-2
     - speed-4
     - speed-5
   * - Hold buffers (cells named ``hold*``)
     - 2,487
     - 2,626
     - 2,845
     - 2,778
   * - Cell area at sign-off (mm2)
     - 1.164
     - 1.159
     - not reached
     - 1.160
   * - Area with fill excluded, flow report (um2)
     - 2,186,610
     - 2,203,520
     - 2,204,671
     - 2,204,335

The hold buffers grew by 291 against release 1.2 in run speed-5. The growth
sits at the D and scan inputs of the track parser, the extrapolator, the
matcher and the sorter (+270), and these units' register clocks spread more in
the new tree. At the fast corner on the flow's extraction, the standard
deviation of their clock arrivals rose from 0.010 to 0.022 ns in
``u_track_extrap``, from 0.015 to 0.021 ns in ``u_track_in`` and from 0.010 to
0.014 ns in ``u_hit_match`` (range 0.038 to 0.092 ns in the extrapolator). The
tree builder reported no skew spent on purpose in either tree and about 0.58 ns
of tree skew in both, with 6% more clock wire in the new one. We did not trace
why its clusters came out wider in these units. Between the runs the count
moved by up to 133 as the repair rounds changed: +133 in speed-3 (101 of them
at the merger's scan inputs), +86 in speed-4 and -67 in speed-5. We did not
trace these steps to single repairs.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Setup / hold at sign-off (ns)
     - Own checks
     - Verdict
   * - speed-0
     - 9469401
     - not signed off (router -0.272 final)
     - not run
     - not run
   * - speed-1
     - ff9aae9
     - -0.175 / +0.126
     - not run
     - FAIL: slack, record
   * - speed-2
     - f666433
     - +0.329 / +0.065
     - clock report failed (skew 0.619 ns)
     - FAIL: record
   * - speed-3
     - f724533
     - +0.161 / +0.131
     - clock report failed (skew 0.617 ns)
     - FAIL: record
   * - speed-4
     - 86b5e86
     - +0.137 / +0.131
     - clock report passed in the flow (0.432 ns)
     - stopped after 22 passed checks, for speed-5
   * - speed-5
     - cfbdab9
     - +0.161 / +0.112
     - all passed
     - FAIL: record

Not checked in these runs: the views against release 1.2's before the clean
run, and the kit's extra DRC rules, which whole runs leave out.
