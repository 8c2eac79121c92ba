First whole sign-off
====================

The first whole run of the sign-off command on the routed layout of run
final-1 (commit 70997bb), with ``-j 4``. It was stopped after 75 minutes, in
the kit's extra DRC rules, so it gave no verdict. Every check that had ended
by then is below.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, structure, grid, placement, equiv, crossings,
       antenna, parasitics, slack (36 of 36), corners, coverage, exceptions,
       constrained, clocks, sdc, lvs, macros
   * - fail
     - bench, electrical, gatesim
   * - error
     - power, ir
   * - not finished
     - drc (main front-end and well rules and five of six extra-rule groups
       clean; back-end rules and the first extra group still running), rtl,
       mutants, routing, goals, record

Causes and fixes
----------------

- **bench**: the short-frame run found no case files, because the cases were
  being generated again while the run read them. It passes on the same tree
  when run alone.
- **gatesim, power, ir**: every bench run on the final netlist stopped at
  ``BENCH FAIL: scan_out not low``. The RTL drives ``scan_out`` low, but the
  layout connects each bit to the end of its scan chain. The interface now
  leaves ``scan_out`` unspecified outside shift and the bench no longer reads
  it; all 96 gate-level runs then passed, and the power run gave 38.78 mW at
  the typical corner.
- **electrical**: one clock buffer drove nine pins against the kit's fanout
  limit of eight::

     fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_6_10_0_core_clk/X 9 (at most 8)

  The clock tree was rebuilt with the SRAM clock pins balanced by delay cells
  (commit 00bd282), and a sign-off run of slack, clocks and electrical on that
  layout passed.
- The project's clock report also failed on this layout: ``core_clk`` skew was
  0.700 ns at the slow corner against 0.6, with the event bank's clock pin
  first at 1.101 ns and the latest register at 1.801 ns. The same change
  brought it to 0.459 ns.

The whole DRC with the extra rules takes over an hour on this die, and a
release over 10,000 cells leaves those rules out, so later whole runs do the
same (``[decks] extra_rules = false``).
