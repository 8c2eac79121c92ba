Integration notes
=================

The ROI engine is one hard block for the data concentrator top. These notes
give what the chip integration needs beyond the interface document.

Hand-off views
--------------

``make views`` builds the views from the routed database:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``build/final/roi_engine.gds``
   * - Abstract
     - ``build/views/roi_engine.lef``
   * - Timing, one file a corner
     - ``build/views/roi_engine_<corner>.lib``
   * - Netlist
     - ``build/final/roi_engine.v``
   * - Parasitics
     - ``build/final/roi_engine_<corner>.spef``
   * - Constraints
     - ``constraints/roi_engine_func.sdc``, ``constraints/roi_engine_shift.sdc``

Each timing view is written in a session of its own, with one corner loaded, so
that the fast view does not take the slow corner's clock-to-output delays.

Clocks
------

- ``core_clk`` enters at the middle of the north edge. The block's tree has an
  insertion delay of at most 2.7 ns and a skew of at most 0.6 ns, SRAM clock
  pins included. The chip tree must balance against that insertion delay.
- ``rx_clk0`` to ``rx_clk3`` enter on the south edge with their lanes and are
  not balanced with ``core_clk`` or with each other. The lane data must arrive
  at the block pins within the window of the interface (valid at least 2.5 ns
  before and after each edge).
- In scan shift every clock runs at 50 ns from its own pin, and ``scan_en`` is
  held at 1. The sixteen chains are listed in ``build/place/scan_chains.txt``.

Power
-----

The supply pins are the TopMetal1 vertical straps (``VDD`` and ``VSS``).
TopMetal2 belongs to the chip. The block's static IR drop of at most 3% per
rail is met with the feed points at the crossings of the chip's TopMetal2
straps, assumed at a 200 um pitch. A wider pitch, or a drop in the chip's own
grid, adds to the block's figure, and the chip budget must allow for it.

Resets
------

``rst`` is synchronous to ``core_clk``. The block keeps itself in reset after a
pulse of ``rst`` until all four lane domains have acknowledged, which takes a
few ``rx_clk`` periods. With a lane clock stopped, the lane domain is still
reset, because its reset is asserted asynchronously. ``trk_ready`` and
``out_valid`` stay low until the reset has completed.

Bypass bus
----------

``byp_in`` to ``byp_out`` is exactly two ``core_clk`` cycles, through two
register stages a third and two thirds of the way across the north band.
Both ends carry 3.5 ns of outside delay.
