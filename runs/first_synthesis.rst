First synthesis and the choice of ROIS_PER_SENSOR
=================================================

The RTL was synthesized at the slow corner with each value of
``ROIS_PER_SENSOR`` that the plan allows, with the parameter set for the count
only (``make synth PARAMS=ROIS_PER_SENSOR=N``). Logic cells are counted as the
sign-off size check counts them, buffers, inverters used as buffers and ties
aside.

.. list-table::
   :header-rows: 1

   * - ROIS_PER_SENSOR
     - Logic cells
     - All cells
     - Registers
   * - 16
     - 41,350
     - 44,096
     - 10,639
   * - 20
     - 46,136
     - 49,116
     - 12,119
   * - 24
     - 50,429
     - 54,478
     - 13,599
   * - 28
     - 55,107
     - 59,680
     - 15,079
   * - 32
     - 60,058
     - 64,720
     - 16,559

Each step of four ROIs adds about 4,400 cells, almost all of them in the
merger's working set (two layers by four sensors by four rectangles of 36
bits) and in the matcher's two sets. The plan's estimate of 32,000 instances
at about 20 ROIs was low: the merger alone is about 19,000 cells at 16 ROIs,
against the plan's 9,000, because every rectangle register has its own
comparators and bounding-box logic.

We set ``ROIS_PER_SENSOR`` to 16, the value nearest 32,000. The design is 29%
over the planned count and within the specification's ceiling of 64,000
cells. The die is sized from this netlist at 53% utilization.
