Congestion of final-2 and routability-driven placement
======================================================

Global routing of final-2 ended with 921 tracks of overflow against the
capacity that the flow plans (Metal2 454, Metal3 207, Metal4 136, Metal5 124),
on 620 gcells. None of it was short of real tracks, and detailed routing closed
with no violation, but the overflow sat where the layout picture shows the
densest wiring. ``scripts/congestion_map.py`` draws each gcell of the
congestion report over the die, the SRAMs (grey) and the pins (green), orange
where horizontal layers overflow and violet where vertical ones do, darker the
more tracks are missing:

.. image:: congestion_final2.png
   :width: 600

Where and why
-------------

All of it lay in the north-west, between the ROI banks and the bypass band,
from x = 400 to 900 um and y = 870 to 1,250 um. The router named the tightest
area at (518, 1166) um, 111% of what detailed routing can fill. The nets in
these gcells are the ROI merge array's rectangle registers
(``u_roi_merge.g_layer[*].u_merge_layer.g_sensor[*].g_entry[*].rect[*]``), the
gated clock nets of its entries and the track extrapolator's outputs. A second,
vertical cluster sat at the north-east corner of the upper ROI bank, where the
bank's pin wires turn north around the macro.

The placement was timing-driven only. It packed the merge array, registers,
comparators and clock gates, at the target density without regard to routes:
the placed design of CI run place-2 already overflowed by 444 tracks, and the
clock tree and hold buffers added the rest. The floorplan and the pins are not
the cause. The ROI bank channel is already a soft blockage, the bypass pins
sit on the west and east edges of the north band, and the hot spot lies inside
the logic, not at a pin edge or a channel mouth.

Fix
---

Global placement is now routability-driven, with the route stage's layer
adjustments already in force, so that it plans against the same reduced
capacity as global routing. Cells in congested areas swell until demand is at
most 90% of that capacity, which leaves room for the clock tree and the hold
buffers of later stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Overflow at placement
     - Overflow at global route
   * - final-2
     - timing-driven
     - 444 (place-2)
     - 921
   * - trial-1
     - timing-driven, new estimates
     - 24
     - 77
   * - trial-2
     - routability-driven, demand up to the capacity
     - 17
     - 49
   * - trial-3
     - routability-driven, demand up to 90%
     - 3
     - 3
   * - trial-5
     - as trial-3, with the later repairs
     - 3
     - 6
   * - final-3
     - as trial-5, on the RTL with the changes after the freeze
     - 247
     - 189

Trial-1 shows that the overflow of a timing-driven placement moves a lot with
small changes elsewhere (here the via resistance in the estimates), so the
routability-driven runs were compared over several flows rather than one.

The overflow that remains
-------------------------

The trials ran the frozen RTL. On the RTL with the changes after the freeze,
the signed-off layout final-3 moved the overflow to another place:

.. image:: congestion_final3.png
   :width: 600

The router counts 189 tracks of overflow, all on Metal2. Its report lists 91
gcells: 4 in the merge array in the north-west, one track over each, and 87
with 167 tracks missing, most of them in the 40 um corridor between the lower
event bank and the east edge, from y = 700 to 900 um, below the output pins,
and at the west mouth of the event bank channel (the router's tightest area,
(1786, 878) um). Its nets are the output FIFO's data registers
(``u_reassembly.fifo_data[*]``), which take the event banks' read data from the
channel, and the sorter's status bits. These are wires through a narrow
corridor with no cells in it, so the swelling of cells in routability-driven
placement cannot open it, and the placed design already overflowed there by
243 tracks.

We measured why detailed routing does not mind. The flow takes 65% of
Metal2's tracks out of the global router's capacity, half of Metal3's and 15%
of those above, to keep detailed routing fast. The same clock-tree database of
final-3 routed globally against all tracks (every adjustment at 0) had no
overflow on any layer, with Metal2 at 14% of its 688,641 track units, and
detailed routing of final-3 finished in 35 s of wall time with no violation.
So the planned Metal2 capacity is too conservative in the east corridor, not
the corridor too narrow. We kept the planned capacity and the floorplan, and
detailed routing starts with 189 tracks of planned overflow.

The same was true in the trials: trial-3 left three gcells each one track
over (two at (382, 1159) um at the west end of the merge array), with 20 or
21 tracks in use where about 34 real horizontal tracks exist.
