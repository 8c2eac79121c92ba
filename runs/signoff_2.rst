Second whole sign-off: the clock tree balanced
==============================================

Run final-2 (commit 51c091a) rebuilt the layout with the SRAM clock pins
balanced by delay cells and the FIFO read clocks on their own buffers, and the
sign-off command ran on it with ``-j 10`` and the extra DRC rules left out. It
took 26 minutes and ended in SIGNOFF FAIL with 28 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-1
     - final-2
   * - ``core_clk`` skew, slow / fast (project's clock report)
     - 0.700 / 0.282 ns
     - 0.506 / 0.262 ns
   * - Setup slack, slow (sign-off)
     - passed
     - +0.230 ns
   * - Hold slack, fast (sign-off)
     - passed
     - +0.015 ns
   * - Clock buffers over the fanout limit
     - 1
     - 0
   * - DRC, LVS
     - not finished, passed
     - passed, passed

The two checks that failed::

   ERROR ir           1 of 2 items passed, 1004 s
           error drop/VSS: power.sources: ['TopMetal1', 2662.4, 100.0] lies on no wire of VSS
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for roi_engine: run once with --record, and commit it

The grid over the event banks has short TopMetal1 straps, and the feed-point
script placed points along their whole x line. It now places a point only
where a strap runs. The VDD drop in the same run was 0.07% of the supply. The
record file did not exist yet, so the next run records it.

Among the project's own checks, the current-density check had no current file
for VSS (because of the same ``ir`` error), and the four-state reset run failed
on assertions that fired while the registers were still unknown before the
first reset. The assertions now wait for the reset, which synthesis does not
see, so the layout is unchanged.
