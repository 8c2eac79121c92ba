Runs
====

Each row is one run of the flow from a clean build folder, at four threads,
on the commit named. Setup and hold are the worst slack at the slow corner
(1.08 V, 125 C) and the fast corner (1.32 V, -40 C) with 5% derate and the
specification's uncertainties. Overflow counts global-route tracks over the
reduced capacity that the flow gives each layer, and in brackets the edges
short of real tracks. Area is standard-cell area with utilization of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS / TNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - place-1
     - aa9c60d
     - placement
     - +0.086 / 0 (placement estimate)
     - not timed
     - 896 on 812 edges (0)
     - not routed
     - 2,092,758 (59%)
   * - final-1
     - 70997bb
     - routed, filled, GDS
     - +0.098 / 0 (extracted)
     - +0.247 / +0.055
     - 1,952 on 1,611 edges (0)
     - 0
     - 2,148,473 (60%)
   * - final-2
     - 51c091a
     - routed, filled, GDS
     - +0.110 / 0 (extracted)
     - +0.164 / +0.011
     - 921 on 783 edges (0)
     - 0
     - 2,155,292 (61%)
   * - place-2 (CI)
     - 0abf9c7
     - placement
     - +0.002 / 0 (placement estimate)
     - not timed
     - 444 on 405 edges (0)
     - not routed
     - 2,092,386 (59%)

Records
-------

- *First synthesis and the choice of ROIS_PER_SENSOR* (``first_synthesis.rst``)
- *First whole sign-off* (``signoff_1.rst``)
- *Second whole sign-off: the clock tree balanced* (``signoff_2.rst``)
- *Third whole sign-off: SIGNOFF PASS* (``signoff_3.rst``)
- *Hand-off views of the signed-off layout* (``views_1.rst``)

``signoff.csv`` holds the main figures of the third run. The sign-off command
writes it with ``--record`` and compares every later run with it.
