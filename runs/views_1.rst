Hand-off views of the signed-off layout
=======================================

We wrote the chip integration views from the layout of run final-2, the one
signed off in the third whole sign-off, and checked them against that run.
``make views``, ``make views-timing`` and ``make views-models`` ran at commit
6cfc97e with four threads. ``make views`` took 40 s, ``views-timing`` 2 min
47 s and ``views-models`` 8 s. Every check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Items
     - Result
   * - Abstract read back against the DEF
     - 15
     - 15 passed
   * - Lane capture of the views, both corners
     - 42
     - 42 passed
   * - Written SDCs against the sign-off figures, per mode
     - 6 and 6
     - 12 passed
   * - Liberty models against flat timing
     - 50
     - 50 passed

Constraints
-----------

Both SDCs source the port helper of the sign-off command, which turns every
core port delay into one that counts from the register clock pin nearest the
mean arrival of its clock. The views flow now records each constraint as the
SDC applies it and writes it out with its objects named, its comments, and the
helper's choice of pin as ``-reference_pin``. The pin is chosen with both
corners loaded, where sign-off chooses one at each corner: ``core_clk`` gets
``g_entry[7].rect[23]`` of merger sensor 3, and sign-off took ``g_entry[0].rect[31]``
of the same sensor at the slow corner and ``u_hit_match.g_entry[1].shadow[21]``
at the fast one. The worst slacks come out the same:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, written SDC / sign-off (ns)
     - Hold WNS, written SDC / sign-off (ns)
   * - func, slow
     - +0.2299 / +0.2299
     - +0.1552 / +0.1552
   * - func, fast
     - +0.6797 / +0.6797
     - +0.0149 / +0.0149
   * - shift, slow
     - +0.7432 / +0.7432
     - +0.1552 / +0.1552
   * - shift, fast
     - +1.5173 / +1.5173
     - +0.0149 / +0.0149

The comparison first ran in the router's timer, and its functional setup WNS
was 0.162 ns low at the slow corner and 0.070 ns low at the fast one::

   FAIL setup/func/slow written SDC +0.0677 ns, sign-off +0.2299 ns, difference -0.1622 ns (tolerance 0.005)
   pass hold/func/slow written SDC +0.1550 ns, sign-off +0.1552 ns, difference -0.0002 ns (tolerance 0.005)

The worst path runs from ``rst`` to ``trk_ready``, whose delays both count from
the reference pin. The router's timer takes the late arrival at that pin for
the launch and the early one for the capture, and credits no common path. The
comparison now runs in OpenROAD, the sign-off command's timer, which
reproduces the figures to 0.1 ps. *Tools*, section Timer for the SDC
comparison, shows the path. With the
reference pins removed from the written SDC, the same target fails three of
its four slack items (setup -0.504 ns, hold -1.189 and -0.578 ns).

Abstract
--------

The abstract as written so far grew the block's shapes and merged them, which
left routing room over the block on every signal layer. It is now written with
every used layer closed over the die. Pins and supply pins are unchanged:

.. list-table::
   :header-rows: 1

   * - Layer
     - Blocked before (%)
     - Blocked now (%)
   * - Metal1
     - 95.1
     - 100
   * - Metal2
     - 80.8
     - 100
   * - Metal3
     - 84.3
     - 100
   * - Metal4
     - 72.9
     - 100
   * - Metal5
     - 65.0
     - 100
   * - TopMetal1
     - 97.9
     - 100

The read-back found all 341 signal pins with the DEF's layer and shape::

   pass pins/east 132 pins on Metal3 (floorplan: Metal3)
   pass pins/north 39 pins on Metal2 (floorplan: Metal2)
   pass pins/south 40 pins on Metal2 (floorplan: Metal2)
   pass pins/west 130 pins on Metal3 (floorplan: Metal3)
   pass supply/VDD 45 TopMetal1 straps in the DEF, 45 covered by pin shapes; pin shapes on {'TopMetal1': 135}
   pass supply/VSS 46 TopMetal1 straps in the DEF, 46 covered by pin shapes; pin shapes on {'TopMetal1': 134}

Timing models
-------------

Each model was timed in a wrapper with zero port delays at the clock pins and
compared port by port with the routed block and the same SPEF. Without a
derate on the model's instance, 16 items failed at the clock-to-output times,
up to 0.209 ns short (``trk_ready``, slow) and 0.143 ns long (``byp_out[43]``,
slow). The setup and hold times matched. The models' output arcs hold the
block's delays without the 5% derate, while the checks hold the derated paths,
so the chip must derate the block's instance like its own cells. With that, the
largest difference over all groups and both corners is +0.008 ns (hold of
``trk_data[14]``, slow, pessimistic), and no port is optimistic by more than
0.1 ps. The fast model given as the slow one fails 17 items.

Lane capture
------------

The report now comes from the handed-off SPEF and the written functional SDC.
The flow's extraction gives slightly smaller figures than the sign-off SPEF
(run record *Third whole sign-off: SIGNOFF PASS*): capture-flop skew at most
0.018 ns against 0.021, data spread at most 0.034 ns against 0.036, window
slack at least +1.929 ns against +1.91.

Not checked
-----------

- The written SDC keeps one reference pin a clock for both corners. The worst
  slacks agree with sign-off, but single ports can differ by the gap between
  its pin and sign-off's, a few picoseconds. Ports were not compared one by
  one.
- The models were compared at one operating point: no driving cell and 10 fF
  on each output. Other slews and loads, read from the tables between their
  points, were not compared. The models are of the functional mode only, and
  the router warns that they leave out exceptions with ``-to``, so the crossing
  bounds are not in them.
- The pin shapes of the abstract lie inside the obstruction of their layer. No
  chip-level router has been run against the abstract.
- The views are rebuilt from whatever layout ``build/final`` holds, and the
  figures here will change with the release layout.
