Hold margin and clock skew against sign-off
===========================================

The flow repairs hold with 0.1 ns in hand, yet the routed layout of run final-2
kept +0.011 ns (flow) and +0.015 ns (sign-off) at the fast corner, on the ROI
bank inputs, and +0.015 ns in shift. Its clock report gave a ``core_clk`` skew
of 0.459 ns after routing, against 0.506 ns from the project's clock check on
the sign-off parasitics. We traced both on the routed database of final-2 and
then in the trial runs below, each a full flow from the netlist in a scratch
build folder at four threads.

Where the hold margin went
--------------------------

The same path was timed on the route stage's database with placement
estimates, with a fresh global route and on the flow's extraction (fast corner,
``u_roi_merge.write_rect[17]`` to ``u_bank0/A_DIN[17]``):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Data arrival
     - SRAM clock
     - SRAM hold time
     - Slack
   * - global route estimate
     - 1.092 ns
     - 0.633 ns
     - 0.339 ns (input slew 0.108 ns)
     - +0.117 ns
   * - extracted
     - 0.980 ns
     - 0.569 ns
     - 0.393 ns (input slew 0.043 ns)
     - +0.011 ns

The estimate put 0.093 pF on the last net of the path where extraction found
0.063 pF. Over a sample of 3,715 nets the global-route estimate carried 18%
more wire capacitance than extraction (median), and the SRAM input nets about
50% more. Data therefore arrives 0.11 ns earlier after routing, and the SRAM's
hold time rises by 0.05 ns with the sharper input slew, while its clock comes
0.06 ns earlier. Hold was repaired only before detailed routing, so nothing
took the 0.1 ns back. The SRAM fast view (-55 C, the kit has no -40 C view) is
the one that sign-off reads too, so it is not the cause.

Three attempts went at this cause:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Run
     - Fast hold at global route after repair
     - Fast hold after detailed routing
   * - fast-corner estimate scaled by 0.85, the measured ratio
     - trial-1, trial-2, trial-5
     - +0.089, +0.100, +0.100 ns
     - +0.050, +0.035, +0.008 ns
   * - the router's forecast of extraction from the rules file, for hold
     - trial-6
     - +0.100 ns
     - +0.016 ns
   * - hold repair of both modes on extracted wires, in the ECO stage
     - trial-5, trial-6
     - 
     - +0.128 and +0.129 ns (func), +0.124 and +0.129 ns (shift)

Neither estimate closed the gap: on trial-5 the worst endpoints are event bank
data inputs, where the global-route estimate read the wire from a register
that drives 116 fF 0.08 ns slower than extraction (``copy_buffer[42]``, its
``a22oi`` load 0.182 against 0.099 ns) and the launching clock 0.04 ns late.
Both estimate changes were dropped again. The flow now repairs hold on
extracted wires in the ECO stage, first with the functional constraints and
then with the shift constraints, whose lane inputs have no minimum delay at
the pins (trial-2 left +0.056 ns there at sign-off). The ECO inserted about
1,800 hold buffers in the functional round and 420 in the shift round, routed
with no violation. Hold repair may not take setup below the worst setup slack
that it finds.

Via resistance
--------------

The platform's RC script sets every via to a tenth of the technology LEF's
resistance (2 against 20 ohm on Via1 to Via4, 0.4 against 4 on TopVia1) and
writes that into the database, where extraction reads it. Sign-off sets the
LEF's values before it extracts. The median clock net had 3.8 times the
resistance in the sign-off SPEF that it had in the flow's. The flow now takes
the LEF's cut resistance in the database and in the estimates.

Clock skew
----------

The 0.047 ns between the flow's clock report and the clock check had two parts:

- The flow took each sink's latency midway between its early and late arrival.
  The clock check reads the late arrival with the 5% derate, which scales the
  skew by 1.05 (0.459 to 0.482 ns). The flow now reads the late arrival too.
- The remaining 0.024 ns came from the via resistance above.

On trial-5 the flow's report after the ECO and the clock check on that run's
sign-off parasitics agreed within 0.004 ns:

.. list-table::
   :header-rows: 1

   * - ``core_clk``
     - Flow, final stage
     - Clock check, sign-off SPEF
   * - insertion, slow
     - 1.693 ns
     - 1.694 ns
   * - skew, slow
     - 0.432 ns
     - 0.436 ns
   * - skew, fast
     - 0.236 ns
     - 0.233 ns

The flow's extraction and sign-off's still differ by about 3.6% in wire
capacitance (median over all nets), because they run different extraction
engines on the same rules.

Setup
-----

With repair aimed at 0 ns, trial-2 kept a ``nand3_1`` driving 80 fF on an
event bank read path, and sign-off read setup at +0.107 ns, against +0.230 ns
on final-2. Setup is now repaired with 0.2 ns in hand before routing, and
trial-5 gave +0.240 ns at sign-off (``--only timing``) with hold at +0.138 ns
(func) and +0.127 ns (shift). That run also broke one capacitance limit after
extraction (312 fF against 300 on ``rebuffer3859``), so the ECO stage now
repairs design rules that extraction breaks.
