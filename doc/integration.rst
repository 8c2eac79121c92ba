Integration notes
=================

The ROI engine is one hard block for the data concentrator top. These notes
give what the chip integration needs beyond the interface document: the views,
the pins, the clock and port timing, scan, reset and supply.

Every figure names the run that made it. Release 4.1 (commit d8386ff) is
release 4.0 with one fault of the sorter mended, built again from the RTL in
release 4.0's outline and pins in the clean run rel41b of commit c37e9fc, and
its section gives what changed for the chip against release 4.0. Release 4.0 (commit 2138e38) is a
compact derivative of release 3.0, built in the clean run rel40c of commit
7e7bbfa, and its section gives what changed for the chip against release 3.0.
Release 3.0 (commit 983b964) is a
full mask set built from the RTL in the clean run rel30, and its section gives
what changed for the chip against release 2.3. Release 2.3 (commit 5dfc86b) is
release 2.2's layout with a metal-only fix, built in the clean run rel23 of
commit a623a20, and its section below gives what changed for the chip against
release 2.2. Release 2.2 (commit 1854501) is the layout of the clean run
rel22 of commit d6a4bcd, and its section gives what changed for the chip
against release 2.1. Release 2.1 (commit 7b8b1bf) is
the layout of the clean run rel21 of commit 9581843, and its section gives what
changed against release 2.0. Release 2.0 (commit 9853689) is the layout of
the clean run rel2 of commit cfbdab9, and its section gives what changed
against release 1.2. The Pins section gives the pins of release 2.0, which
releases 2.1 to 3.0 keep. The other sections after Release 1.1 give release 1.0's figures (run final-3, clean
rebuild of commit 1f58d5c), which later releases change only as their own
sections state. Release 1.2 supersedes release 1.1, which was not signed off.

Release 4.1
-----------

Release 4.1 is release 4.0 with one RTL change in the sorter, built again
from synthesis in release 4.0's outline, pins, supply straps and floorplan
plan (specification, section Release 4.1 (bank space cut)). The figures
below are from the clean run rel41b of commit c37e9fc and the release run at
commit d8386ff on its build.

What the chip changes
~~~~~~~~~~~~~~~~~~~~~

- Function: once a frame of an event is cut for the event bank's space,
  every later frame of that event is cut from its start (H0, H1 and the CRC)
  and flagged truncated, as *Interface of the ROI engine*, section Event
  bank limits, states. Release 4.0 could write rows into a later frame of
  such an event after some frames cut from their start; no word was
  overwritten and every cut frame was flagged. Events that need no cut are
  reduced as before.
- LEF: the same outline (2,411.52 x 1,205.82 um) and every signal pin at its
  place in release 4.0's LEF: the pins stage puts each pin back at its
  place in release 4.0's abstract, and ``make views-diff`` compares the LEF
  pin by pin with release 4.0's, kept in ``runs/views_4_0.lef`` (run rel41b:
  341 signal pins on their edges, in their order, shapes unchanged, every
  move 0.00 um). The supply pins are the same 40 pairs of TopMetal1 straps.
  Antenna figures and the netlist behind the pins differ.
- Views: the chip takes the new GDS, netlist, SPEF, Liberty models and SDCs
  from ``build/final`` and ``build/views``, made in run rel41b (section
  Hand-off views), each timing model in a session of its own corner. The
  timing models passed their checks (6 of 6 for each mode against the
  sign-off figures, 50 of 50 against flat timing).
- Spares: 118 clusters (3,658 cells), against 122 in release 4.0, placed by
  the same rules: every lane register has a spare flop on its lane clock
  within 230 um, and every ``core_clk`` register two clusters within 229 um.

What stays
~~~~~~~~~~

- Clocks, modes, constraints and port budgets: release 4.0's.
- Latency and throughput: 7 cycles from FIFO read to bank write (8 through
  the hold entry), 2.0 lane words a cycle.
- Reset: a one-cycle ``rst``; the four-state reset check passes 149 of 149
  items on the routed netlist of run rel41b. The interface now states when a
  lane takes its first frame after ``rst``: a frame that starts at least four
  ``rx_clk<i>`` periods after ``trk_ready`` rises, behind a halfword with its
  frame bit low (section Reset). The engine behaves there as release 4.0.
- Scan: 16 chains, the lanes' four on their own clocks.

Port slack of the models
~~~~~~~~~~~~~~~~~~~~~~~~

The port slack of release 4.1's models moved against release 4.0's as below
(``make views-diff``, which reads release 4.0's model report kept in
``runs/views_models_4_0.rpt``; run rel41b, slow corner). The logic behind the
pins was placed again, so the slack moves both ways. Every port meets its
budget at sign-off.

.. list-table::
   :header-rows: 1

   * - Group and check
     - Change (ns)
   * - ``trk_data`` setup / hold
     - -1.11 to +0.36 / -0.52 to +0.60
   * - ``byp_in`` setup / hold, ``byp_out`` clock to output, latest
     - -0.35 to +0.44 / -0.32 to +0.31, -0.65 to +0.53
   * - ``out_*`` clock to output, latest / earliest
     - -0.12 to +0.58 / -0.46 to +0.08
   * - lanes, setup / hold
     - -0.33 to +0.34 / -0.19 to +0.18
   * - flags, clock to output, latest
     - -0.19 to -0.07
   * - ``rst``, ``out_ready`` and ``trk_ready``
     - -0.05 to +0.46

The track inputs' setup moved most. The worst functional setup path of the
block now runs from ``trk_data[31]`` to the track parser's clock gate of
unknown packets, whose ends lie 1,934 um apart in this placement (+0.230 ns
at sign-off; release 4.0's worst was a lane 3 FIFO read at +0.233 ns).

Rebuilding 4.1 and 4.0
~~~~~~~~~~~~~~~~~~~~~~

Release 4.1 is rebuilt on main: ``make signoff`` in a clean clone of d8386ff
(or a later commit of this line) with an empty ``build`` and the pinned
eight threads. Release 4.0 is rebuilt from commit d1cb4f1 in the same way;
run base40 did so and wrote release 4.0's routed DEF byte for byte. Run
rel41b wrote these files (SHA-256, first 16 hex digits):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/synth/roi_engine.v``
     - 1795ee1347dbbf5c
   * - ``build/final/roi_engine.def``
     - 3d2db6fcf94d7460
   * - ``build/final/roi_engine.v``
     - 19a2a0271544a47b
   * - ``build/views/roi_engine.lef``
     - bb4406a4b874a555

Release 4.0
-----------

Release 4.0 is release 3.0's RTL, function, clocks, modes, pin edges and port
budgets at 8.333 ns, laid out again in a 2:1 outline of 79.8% of release
3.0's die area for a chip with less room (specification, section Release 4.0
floorplan). The figures below are from the clean run rel40c of commit 7e7bbfa
and the release run at commit 2138e38 on its build.

What the chip changes
~~~~~~~~~~~~~~~~~~~~~

- Outline: 2,411.52 x 1,205.82 um (2,907,859 um2), against 3.0's 2,699.04 x
  1,349.46 um. The core keeps 3.0's margins (10.08 um east and west, 11.34 um
  north and south).
- LEF: new. Every signal pin keeps its edge, its order along the edge, its
  layer and its shape; pins move along their edges with the outline. ``make
  views-diff`` compares the LEF pin by pin with release 3.0's, kept in
  ``runs/views_3_0.lef`` (run rel40c: 341 signal pins on their edges, in
  their order, shapes unchanged). Largest moves: south edge -288.00 um
  (lanes 2 and 3; lanes 0 and 1 move -3.84 um or not at all), west edge
  -143.64 um (``trk_ready``), north edge -287.04 um (the flags), east edge
  -143.64 um (``out_ready``); the bypass pins move down with the north band.
  Pin groups in run rel40c, in um from the die's lower left corner:

  .. list-table::
     :header-rows: 1

     * - Pins
       - Edge
       - Place along the edge (um)
     * - ``rx_*0``, ``rx_*1``, ``rx_*2``, ``rx_*3`` (10 each, clock in the middle)
       - south
       - x 716.16 to 724.80, 775.68 to 784.32, 1,626.24 to 1,634.88,
         1,686.72 to 1,695.36
     * - ``trk_valid``, ``trk_data``; ``trk_ready``; ``byp_in``
       - west
       - y 911.40 to 938.28; 1,055.04; 1,081.92 to 1,161.72
     * - ``out_valid``, ``out_sof``, ``out_eof``, ``out_data``;
         ``out_ready``; ``byp_out``
       - east
       - y 812.28 to 840.84; 1,055.04; 1,082.76 to 1,162.56
     * - ``rst``; ``core_clk``; ``scan_en``, ``scan_in``, ``scan_out``;
         flags
       - north
       - x 59.52; 1,205.76; 1,237.44 to 1,268.16; 2,292.48 to 2,295.36

- Supply: the same layers and rules, TopMetal1 straps of 2.2 um as the
  block's supply pins, now 40 pairs at a pitch of 59.52 um (3.0: 60 um), the
  first VDD strap 20 um east of the core's west edge and the last VSS strap
  20.32 um west of its east edge; Metal5 straps over the SRAMs. The chip's
  TopMetal2 straps cross them as before. Static IR drop 0.068% on VDD and
  0.080% on VSS, fed at an assumed 200 um TopMetal2 grid (3.0: 0.067% and
  0.128%); worst Metal1 current density 0.242 mA/um against 1.
- Views: the chip takes the new GDS, netlist, SPEF, Liberty models and SDCs
  from ``build/final`` and ``build/views``, made in run rel40c (section
  Hand-off views). The timing models passed their checks (6 of 6 for each
  mode against the sign-off figures, 50 of 50 against flat timing).
- Spares: 122 clusters (3,782 cells) in place of 91. Every lane register has
  a spare flop on its lane clock within 280 um, and every ``core_clk``
  register two clusters within 280 um (specification, section Spare cells).
  A metal fix follows the ECO stage as for release 3.0.

What stays
~~~~~~~~~~

- Function, cycle behaviour, latency and throughput: release 3.0's RTL,
  unchanged (specification, section Release 4.0 (compact derivative)); the
  bench, model, case generator and case files are 3.0's, locked.
- Clocks and modes: ``core_clk`` at 8.333 ns, the four lane clocks at 20 ns,
  ``func`` and ``shift``, the same constraints and port budgets.
- Reset: a one-cycle ``rst`` at power-up, as in 3.0 (section Reset). The
  four-state reset check on the routed netlist now also cuts a frame on every
  lane, runs the lane clocks at two phases and holds ``out_ready`` low
  through the reset (149 of 149 items in run rel40c).
- Scan: 16 chains, the lanes' four on their own clocks (section Scan).

Port slack of the models
~~~~~~~~~~~~~~~~~~~~~~~~

The port slack of release 4.0's models moved against release 3.0's as below
(``make views-diff``, which reads release 3.0's model report kept in
``runs/views_models_3_0.rpt``; run rel40c, slow corner unless stated). Every
port meets its budget at sign-off.

.. list-table::
   :header-rows: 1

   * - Group and check
     - Change (ns)
     - Cause
   * - ``byp_in`` setup / hold, ``byp_out`` clock to output, latest
     - -0.52 to +0.23 / -0.25 to +0.38, -0.60 to +0.26
     - the stages stand at a third and two thirds of a narrower core, and
       the second stage over the event banks' west end, in the busiest part
       of the band
   * - ``out_*`` clock to output, latest / earliest
     - -0.66 to +0.17 / -0.12 to +0.53
     - output stage placed again in the wider event bank channel
   * - ``trk_data`` setup / hold
     - -0.81 to +0.94 / -0.67 to +0.54
     - track parser placed again in the narrower space above the ROI banks
   * - lanes, setup / hold
     - -0.32 to +0.13 / -0.24 to +0.32
     - capture flops now in blocks beside the pins; lane trees built again
   * - ``rst`` and ``out_ready``, setup / hold
     - -0.34 / -0.15 and -0.07 / +0.04
     - port pairs placed again with their pins; ``rst`` to ``trk_ready``
       keeps +0.240 ns of setup and +0.103 ns of hold at sign-off

Rebuilding 4.0 and 3.0
~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 is rebuilt on main: ``make signoff`` in a clean clone of 2138e38
(or a later commit of this line) with an empty ``build`` and the pinned eight
threads. Release 3.0 is rebuilt from its own commit 983b964 in the same way
(README, section Releases), where the sign-off command's lock check now fails
on the one locked file that came after it. Run rel40c wrote these files
(SHA-256, first 16 hex digits):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/synth/roi_engine.v``
     - 482176141ccdb8b6 (release 3.0's, unchanged)
   * - ``build/final/roi_engine.def``
     - 5e0ebb66b407378e
   * - ``build/final/roi_engine.v``
     - 6a631e04fe888df7
   * - ``build/views/roi_engine.lef``
     - 7bf42fbf2232247e

Release 3.0
-----------

Release 3.0 is a full mask set: release 2.3's function built again from the
RTL at 8.333 ns, in release 2.2's outline, with the same pin places and
TopMetal1 supply straps (specification, section Release 3.0). The figures
below are from the clean run rel30 of commit 80b1193 and the release run at
commit 983b964 on its build.

What the chip changes
~~~~~~~~~~~~~~~~~~~~~

- Views: the chip takes the new GDS, netlist, SPEF, Liberty models and SDCs
  from ``build/final`` and ``build/views``. The LEF equals release 2.3's but
  for antenna figures: ``make views-diff`` compares it line by line with
  release 2.3's LEF, kept in ``runs/views_2_3.lef`` (3,037 lines equal,
  343 pins, in run rel30), so the chip's floorplan, pin access and TopMetal2
  straps stand.
- Reset: ``rst`` may be a single cycle at power-up again (section Reset). The
  20-cycle advice applies to release 2.3 only (section Release 2.3, Reset at
  power-up). The lane reset acknowledgement synchronizers are cleared by
  ``rst`` registered once, held off by ``scan_en`` (section Scan).
- ``KEEP_ALL``: unchanged at the ports (*Interface of the ROI engine*,
  section Keeping every hit). The interface now states the bank space rule as
  the engine has always had it: an event that leaves twelve or more entries
  of its space free is never cut, and within the last eleven entries a frame
  may be cut (section Event bank limits). With ``KEEP_ALL`` at 1 that decides
  where a frame of an event that fills its bank is cut.
- Spares: the 91 clusters follow release 2.2's plan and 280 um bound. Each
  cluster's tie-high cell drives two spare inputs, so it stands in the
  netlist and a fix takes a logic one from its net. In each lane one cluster
  has its two spare flops on ``rx_clk<lane>`` (section Release 2.2, Spares,
  which gives release 3.0's spares too).

Port slack of the models
~~~~~~~~~~~~~~~~~~~~~~~~

The timing models of release 3.0 passed their checks in run rel30 (6 of 6
for each mode against the sign-off figures, 50 of 50 against flat timing).
Their port slack moved against release 2.3's as below (slow corner, ``make
views-diff``, which reads release 2.3's model report kept in
``runs/views_models_2_3.rpt``); every port still meets its budget at
sign-off, and the lane windows keep at least +1.85 ns (lane capture report).

.. list-table::
   :header-rows: 1

   * - Group and check
     - Change (ns)
     - Cause
   * - ``trk_data`` setup / hold
     - -0.96 to +0.89 / -0.10 to +0.77
     - track parser placed again; the smallest setup slack of the group is
       +7.51 ns (2.3: +6.94) and the largest hold need 1.26 ns (2.3: 1.23)
   * - ``byp_in`` setup / hold, ``byp_out`` clock to output, latest
     - -0.40 to +0.26 / -0.26 to +0.35, -0.78 to +0.18
     - bypass stages placed again; smallest ``byp_out`` slack +4.72 ns (2.3:
       +4.73)
   * - lanes, setup / hold
     - +0.02 to +0.24 / -0.26 to -0.05
     - the lane trees reach the capture flops 0.03 to 0.21 ns later than in
       release 2.3 (0.82 to 1.01 ns at the slow corner), so the inputs need
       up to 0.23 ns more hold from outside (at most 0.52 ns, lane 0); the
       layouts of release 3.0's RTL spread by as much without the lane-clock
       spare flops
   * - ``rst`` setup / hold
     - +0.47 / -0.21
     - ``rst`` to ``trk_ready`` and to the reset registers placed again;
       the hold need is 0.60 ns (2.3: 0.39)
   * - ``out_ready`` setup / hold, outputs clock to output
     - +0.25 / 0.00, -0.27 to +0.13
     - output stage placed again

The track inputs still need about 1.3 ns of hold from outside at the slow
corner, since the configuration registers behind them have no hold
multiplexers. Sign-off holds every input to the interface's budgets and
passes.

Rebuilding 3.0 and 2.3
~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is rebuilt on main: ``make signoff`` in a clean clone of
983b964 (or a later commit of this line) with an empty ``build`` and the
pinned eight threads. Release 2.3 and release 2.2 are rebuilt from release
2.3's commit 5dfc86b as section Release 2.3 says; main no longer holds the
ECO 2 chain. Run rel30 wrote these files (SHA-256, first 16 hex digits):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/synth/roi_engine.v``
     - 482176141ccdb8b6
   * - ``build/final/roi_engine.def``
     - f288dc207f7cf788
   * - ``build/final/roi_engine.v``
     - 3e2ae3e7a26ae881
   * - ``build/views/roi_engine.lef``
     - c5567c208d17aadf

The GDS differs from build to build only in the modification times that its
library and structure records carry (run rel30 and run try-4 wrote the same
DEF, and their GDS files were equal with those 533 time fields zeroed).

Release 2.3
-----------

Release 2.3 is release 2.2's routed layout with ``CONTROL`` bit 1,
``KEEP_ALL``, added in metal and vias alone on spare cells (run record
*Metal-only ECO 2 (release 2.3)*). Its layout is built by ``make eco2`` on the
database that ``make`` rebuilds for release 2.2, with the gate-level patch
``eco/keep_all.eco``, and signed off on ``signoff/roi_engine_eco2.toml``
against a synthesis of the patched RTL. The figures below are from the clean
run rel23 of commit a623a20 and the release run at commit 5dfc86b on its
build. The make targets, files and levels that this section names are those
of release 2.3's commit 5dfc86b (and of its records up to 4a783da); main no
longer holds them from release 3.0 on.

The new bit
~~~~~~~~~~~

As the chip sees it (*Interface of the ROI engine*, section Keeping every hit):

- ``CONTROL`` (``8'h00``) bit 1 is ``KEEP_ALL``, reset 0 and cleared by
  ``rst``. It is written like the other ``CONTROL`` bits and takes effect in
  the cycle after its word is accepted. A ``CONTROL`` write sets every field,
  so software that sets a ``LANE_RESET`` bit must write ``KEEP_ALL`` with it
  to keep it at 1.
- With the bit at 1 the matcher keeps every hit word of every sensor and sets
  no over-limit bit for it. ROIs, the ROI list frame, the masks, the other
  flags and the counters are as with the bit at 0. Kept hits take event bank
  space, so a busy event can have frames cut and flagged truncated that would
  fit with the bit at 0.
- Header word 2 carries the bit as event flag 4 ([28]).
- The bit should be changed only while no event is open. What a write does
  while frames are being reduced is stated in the interface's section.
- With the bit at 0 the block is release 2.2 cycle for cycle: the twelve bench
  runs of release 2.2 pass unchanged on the patched RTL and on release 2.3's
  routed netlist, and so does the run ``keepall`` that exercises the bit
  (``make eco2-bench``, and with ``ECO_BENCH_NETLIST`` on the netlist).

Pins, abstract and timing
~~~~~~~~~~~~~~~~~~~~~~~~~

- Pins and abstract: unchanged. Release 2.3's LEF equals release 2.2's byte
  for byte in run rel23, antenna figures included.
- Timing at sign-off: the block's worst setup and hold slack at each mode and
  corner equal release 2.2's to the picosecond: setup +0.141 ns (slow,
  ``func``, ``rst`` to ``trk_ready``) and hold +0.118 ns (``func``) and
  +0.117 ns (``shift``) at the fast corner. The ECO's own endpoints keep +0.344 ns of
  setup at the slow corner and +0.167 ns of hold at the fast corner (ECO
  stage, flow timer). ``keep_all`` reaches the matcher and the reassembly with
  +5.244 and +2.986 ns of setup (*Design review*, section Release 2.3 change).
- Clock tree: ``core_clk`` insertion 2.312 / 1.037 ns and skew with the SRAM
  clock pins 0.462 / 0.257 ns (slow / fast; release 2.2: 2.309 / 1.035 and
  0.456 / 0.256 ns). The four spare flops behind the two spare clock gates
  taken now count as sinks (9,861 against 9,857).
- Port slack of the timing models against release 2.2's, from the same build
  (``make views-diff LAYOUT=eco2``, 48 groups): the track inputs' setup slack
  moved by -0.195 to +0.006 ns (worst ``trk_valid``, slow) and their hold
  slack by -0.001 to +0.028 ns, since the control register's gate enable now
  drives one more clock gate; ``trk_ready`` moved by -0.004 ns, and every
  other port by less than 0.001 ns. Every port still meets its budget at
  sign-off.
- Scan: 16 chains. Chains 8 and 14 take one new flop each (822 flops, from
  821); the chain list is ``build/eco2/final/scan_chains.txt``. The scan shift
  check passes on every chain of that list.
- Power: 29.204 mW in the workload run at the typical corner (release 2.2:
  29.200 mW), with the bit at 0 as in release 2.2's workload.

Masks
~~~~~

The fix changes nine masks: Metal1 to Metal5 and Via1 to Via4. ``make
mask-diff`` compares release 2.3's GDS with release 2.2's of the same build,
layer by layer over the flattened top cell, as exact polygons and as merged
XOR area (run rel23):

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes removed / added
     - XOR area (um2)
   * - Metal1
     - 77 / 99
     - 13.3
   * - Via1
     - 30 / 42
     - 2.4
   * - Metal2
     - 295 / 357
     - 146.4
   * - Via2
     - 100 / 128
     - 8.2
   * - Metal3
     - 260 / 341
     - 542.5
   * - Via3
     - 27 / 47
     - 2.7
   * - Metal4
     - 112 / 191
     - 794.4
   * - Via4
     - 32 / 61
     - 3.3
   * - Metal5
     - 101 / 130
     - 1,572.0

No other of the 34 layers in the GDS changed: the base layers (Activ,
GatPoly, Cont, NWell, pSD), the pin and text layers, TopVia1 and TopMetal1 are
equal shape for shape. The report is ``build/eco2/reports/mask_diff.rpt``.
This is a record for the chip team, not a sign-off check; sign-off's frozen
check holds the base layers, the pins and the outline.

Handed over
~~~~~~~~~~~

The views are written as for release 2.2, from ``build/eco2``: the GDS
``build/eco2/final/roi_engine.gds``, and in ``build/eco2/views`` the LEF, the
netlist, the SPEF and Liberty model of each corner and the SDC of each mode.
In run rel23 the views passed their checks: the abstract read back, the
constraints timed the block as sign-off did (6 of 6 for each mode), the models
agreed with flat timing (50 of 50) and their port slack was compared with
release 2.2's (48 groups). The SDCs equal release 2.2's but for the header
line naming the folder. The chip takes the new GDS, netlist, SPEF, Liberty
views and SDC. The LEF may stay as released.

Reset at power-up
~~~~~~~~~~~~~~~~~

The four-state reset run on release 2.3's routed netlist passes with a
20-cycle ``rst`` and fails with a one-cycle ``rst`` (10 of 20 items failed in
run rel23): ``trk_ready``, ``out_valid`` and the flags stay unknown. Release
2.2's netlist fails in the same way; its release judged the RTL, where the
run passes. The lane reset acknowledgement synchronizers have no reset, so in
the first cycles after a one-cycle ``rst`` at power-up the reset sequencer
reads an unknown acknowledgement and its state stays unknown in a four-state
simulation. In silicon the synchronizers hold 0 or 1. ``make
reset-xcheck-presets LAYOUT=eco2`` (at release 2.3's records, commit 4a783da) runs the same one-cycle reset on the
routed netlist with the eight synchronizer flops started at given values and
every other register unknown. In run rel23's build, on release 2.3's netlist
and on release 2.2's, it passed 40 of 40 items: from all four synchronizers
at 0 and from two mixed patterns (0101, 1110) ``trk_ready`` rose 6 cycles
after ``rst`` fell, and from all four at 1 after 4 cycles, since the
sequencer then releases the lane requests in the first cycle after ``rst``,
when the lane domains have already been reset by the asynchronous assertion.
With one synchronizer left unknown the run fails as without presets. The
lanes were idle in these runs, so a frame arriving during such a reset was
not simulated. Release 3.0 gives the synchronizers a reset (section Release
3.0). With release 2.3 the chip should hold ``rst`` for at least 20
``core_clk`` cycles at power-up, the case
that passes on the netlist from unknown synchronizers. A later one-cycle
``rst`` starts from known synchronizers.

Rebuilding 2.2 and 2.3
~~~~~~~~~~~~~~~~~~~~~~

Both releases are rebuilt from release 2.3's commit 5dfc86b (main no longer
holds the ECO 2 chain from release 3.0 on) in a clean clone with an empty
``build``: ``make signoff`` builds
release 2.2's layout in ``build/final`` at the pinned eight threads, then the
ECO in ``build/eco2``, and signs off both levels. Its own checks run on both
layouts, then the bench of ``eco/`` on the patched RTL and netlist and the mask
comparison. Release 2.2's RTL, scripts and locked files are those of this
commit; the RTL, model, bench and case changes of 2.3 are patches under
``eco/`` that ``make eco2-src`` applies to a copy in ``build/eco2/src``. Run
rel23 wrote these files (SHA-256, first 16 hex digits), which a rebuild
reproduces:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/final/roi_engine.def`` (2.2)
     - 54b3bb45c272dcc2
   * - ``build/final/roi_engine.gds`` (2.2)
     - df0d47c8ef452130
   * - ``build/eco2/final/roi_engine.def`` (2.3)
     - a60a4171332eff13
   * - ``build/eco2/final/roi_engine.gds`` (2.3)
     - a0f4a8c8e1826c96

Release 2.2
-----------

Release 2.2 is release 2.1 with spare cells placed by the flow and a scripted
metal-only ECO stage that uses them (specification, section Spare cells; run
records *Spare cells and release 2.2*, *Metal-only ECO trial* and *Hold cells
and copies of the unit roots*). The RTL and every limit are release 2.1's.
For the chip:

- Function, latency, throughput, clock and port budgets: release 2.1's.
- Pins and abstract: every signal pin stands where release 2.0 put it. The
  LEF of release 2.2 equals release 2.1's line for line once the antenna
  figures of the pins are left out, so the abstract is pin compatible with
  releases 2.0 and 2.1.
- Clock tree: ``core_clk`` insertion 2.309 / 1.035 ns and skew with the SRAM
  clock pins 0.456 / 0.256 ns (slow / fast; release 2.1: 2.238 / 0.988 and
  0.432 / 0.250 ns). The mean arrival at the registers, from which the port
  budgets count, is 1.908 / 0.821 ns at sign-off (release 2.1: 1.965 /
  0.827 ns). The tree builder no longer copies the unit root buffers onto
  other branches, which had split units such as the matcher across two
  top-level leaves. The hold cells are 2,208 (release 2.1: 2,636, release
  2.0: 2,778).
- Scan: 16 chains of release 2.1's lengths (821 flops at most). The spare
  flops are not in the chains.
- Power: 29.20 mW in the workload run at the typical corner (release 2.1:
  28.66 mW), all from VDD, by group below. The spares themselves take
  0.165 mW (section Spares).
- Static IR drop 0.063% on VDD and 0.118% on VSS, fed at the same assumed
  200 um TopMetal2 grid.

.. list-table::
   :header-rows: 1

   * - Group (mW, ``make power-tables``)
     - Release 2.2
     - Release 2.1
   * - Clock network
     - 9.698
     - 9.416
   * - Registers
     - 13.970
     - 13.872
   * - Combinational logic
     - 2.239
     - 2.082
   * - SRAMs
     - 3.275
     - 3.273
   * - Leakage
     - 0.017
     - 0.017
   * - Total
     - 29.200
     - 28.660

The SRAM figure is weighted as in release 2.1 (section Release 2.1). The
event banks read 2.0 mW less than at their real access rate, and counted at
that rate release 2.2 takes about 31.2 mW.

Spares
~~~~~~

The block holds 92 clusters of 24 spare cells and 7 tie cells, placed by a
rule before the timing-driven placement: 2,852 cells and 40,897 um2 (4.9% of
the placed cells, 3.5% of their area). Every standard cell has a spare of
each kind within 241 um (Manhattan), against a stated bound of 280 um.
``make reports`` writes the spares by kind and unit into ``spares.rpt``, and
the floorplan check holds the bound. By kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - inverter
     - 184 ``inv_1``, 92 ``inv_4``
     - 2,003
   * - buffer
     - 92 ``buf_2``, 92 ``buf_8``
     - 3,005
   * - delay
     - 92 ``buf_1``, 92 ``dlygate4sd1_1``, 184 ``dlygate4sd3_1``
     - 5,008
   * - NAND2, NOR2
     - 184 ``nand2_1``, 92 ``nand2_2``, 184 ``nor2_1``, 92 ``nor2_2``
     - 4,674
   * - AOI, OAI
     - 92 ``a21oi_1``, 92 ``a22oi_1``, 92 ``o21ai_1``
     - 2,671
   * - MUX2, XOR2, XNOR2
     - 92 each of ``mux2_1``, ``xor2_1``, ``xnor2_1``
     - 4,340
   * - scan flop
     - 184 ``sdfrbpq_1``
     - 11,685
   * - clock gate
     - 92 ``slgcp_1``
     - 2,838
   * - tie
     - 552 ``tielo``, 92 ``tiehi`` (free)
     - 4,674
   * - total
     - 2,852
     - 40,897

Spare outputs are open and their inputs tied low, so the spares change no
function and no timing at the ports. The two scan flops of each cluster sit
behind its clock gate, which hangs on the ``core_clk`` tree with its enable
low and is therefore held off. The spares take 0.165 mW, 0.164 mW of it in
the clock pins of the 92 held-off gates. The other spares take only
leakage.

For release 3.0 the flow changes the clusters in two ways (run record *Spare
cells and release 2.2*, section Release 3.0: tie-high loads and lane clocks;
run spares-5, a build of the layout stages on release 3.0's RTL, not a
release). Each cluster's tie-high cell drives input B of its two
``sg13g2_nand2_1`` spares, so that it stands in the netlist and a fix takes a
logic one from it with no cell added; every other spare input is still low,
the spare flops are held in reset as in release 2.2, and the outputs are
open. Run spares-5 had the tie-high cell on the spare flops' ``RESET_B``
instead, which the release moved (run record *Spare cells and release 2.2*,
section Tie-high load on NAND inputs). And in each lane the cluster nearest the lane's capture
flops hangs its two spare flops on ``rx_clkN`` directly, as sinks of the
lane's tree; that cluster's clock gate stays on ``core_clk``, held off, with
its output open. In run spares-5 these were clusters 65, 7, 27 and 54 for
lanes 0 to 3, and every lane budget kept its limit (lane capture skew at most
0.034 ns, data spread at most 0.091 ns, port registers at most 0.022 ns from
their clock's mean arrival, window slack at least 1.953 ns).

Metal-only fix
~~~~~~~~~~~~~~

A logic fix after tape-out changes only Metal1 to Metal5 and Via1 to Via4,
nine masks. The base layers (the wells, Activ, GatPoly, the implants and
Cont), TopVia1, TopMetal1 and the supply grid stay as they are, and so does
every pin, so the abstract and the chip's routing over the block do not
change.

The chip team hands over the fix as a patch to the released RTL, with the
failing case that it mends. The block team writes the gate-level patch
against the released netlist (section ECO stage below), runs the
ECO stage on the released database (``make spare-eco ECO_PATCH=...``) and
signs the result off with a configuration whose ``[frozen]`` start is the
released DEF, with the base layers, the pins and the outline kept, against a
synthesis of the patched RTL (``signoff/roi_engine_trial.toml`` is the
pattern). A fix that is released runs the whole sign-off on that
configuration, the bench on the patched RTL, the project's own checks with
the stage's chain list and the views. The chip then takes the block's new
GDS, netlist, SPEF, Liberty views and SDC. The LEF stays as released.

The trial of the stage (``make eco-trial``, run record *Metal-only ECO
trial*, run metal-3) made a two-gate change to a flag condition on release
2.2's database: no cell added, moved or resized, 7 nets rerouted, and
sign-off's frozen, equiv, rtl, timing, routing, drc and lvs checks passed.
Since release 3.0 the trial also takes a spare flop whose clock gate takes
its logic one from the cluster's tie-high cell (same record, section Trial
on release 3.0, run metal-5 on a build of release 3.0's RTL): no cell added,
moved or resized, 13 nets rerouted, and the same checks with structure
passed. The trial's layout is not released.

ECO stage
~~~~~~~~~

``make spare-eco ECO_PATCH=FILE`` runs ``flow/spare_eco.tcl`` on the routed
database named by ``ECO_START`` (``build/final/roi_engine.odb`` by default)
and writes the patched layout with its report into ``ECO_OUT``
(``build/spare_eco`` by default). The patch holds three kinds of line:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``cell NAME KIND PIN=NET ...``
     - a new cell, put on the nearest free spare of the kind (``inv``, ``buf``, ``delay``,
       ``nand2``, ``nor2``, ``a21oi``, ``a22oi``, ``o21ai``, ``mux2``, ``xor2``, ``xnor2``,
       ``flop``, ``clock_gate``, ``tiehi``) or of the cell named without the kit prefix
       (``inv_4``, ``dlygate4sd3_1``); a flop takes ``clock=PORT`` for a spare flop on that
       clock (``core_clk`` when left out)
   * - ``connect INST/PIN NET``
     - moves a pin of the layout onto another net
   * - ``# ...``
     - a comment

A net is written as ``@INST/PIN``, the net on that pin in the start database,
so that a patch does not depend on the names that synthesis gave its nets. A
name that no net has makes a new net. Spare inputs that a patch leaves out
stay on their tie-low cells. ``NAME`` only labels the cell in the patch and
the report, and the spare keeps its own instance name.

Each cell goes to the free spare of its kind nearest to the middle of the
cells that it joins: the driver of each input net (a cell of the layout or a
spare already mapped), the pins moved onto its output net, and the mapped
spares that its output drives. The other loads of its input nets do not
count, because a high-fanout input would pull the cell away from the logic it
serves. A cell whose nearest free spare lies farther than the spare bound of
the settings (280 um, Manhattan) stops the stage with the cell and kind
named.

The stage reconnects the pins, reroutes only the nets whose pins changed
while every other net is held, extracts, and times both modes at both
corners. A patched endpoint that misses hold gets a spare delay cell in front
of it, in up to three rounds. The stage stops with an error if any cell was
added, removed, moved, resized or turned, fill included. Its report
(``spare_eco.rpt``) gives each mapping with its distance, the spares used by
cell and cluster, the nets rerouted, and the setup and hold slack of the
block and of the patched endpoints before and after. When a patched endpoint
still misses setup or hold at either corner, the stage writes its outputs and
report, lists the endpoints under ``MISSED`` and then fails, so that ``make``
fails too. The target of ``make spare-eco`` is ``spare_eco.done``, which is
written only when the stage passes.

A register bit is written as ``cell NAME flop D=... RESET_B=... Q=...``, one
line from which the stage clocks, resets and splices the flop. ``RESET_B``
must be given, either on a reset net or as 1, since a spare flop is held in
reset. A pin given as 1 goes to a logic one of the spare's cluster: since
release 3.0 the net of the cluster's tie-high cell, which two spare NAND
inputs load, so that the cell is in the netlist and sign-off counts no cell
added. On a layout whose tie-high
cells have no connection (releases 2.2 and 2.3) the logic one is still a
spare inverter whose input sits on the tie-low net, as in release 2.3's fix.
``at=X,Y`` places a cell (a repeater, say) by a point in um instead of by the
cells it joins. The stage then does the rest:

- A flop takes only a free spare flop whose clock pin traces to the port of
  its ``clock=`` (``core_clk`` by default). In each lane the spare flops of
  one cluster (release 3.0) or of three to eight clusters (release 4.0) hang
  on ``rx_clkN`` directly, without a clock gate, as the lanes hold none: such a flop is clocked as it stands, and a register with an enable
  takes a ``mux2`` in the patch; ``gate.GATE`` on it stops the stage.
- On ``core_clk`` the cluster's clock gate takes the ``gate.GATE`` and
  ``gate.SCE`` nets that the flop's line gives (a gated register), or else
  has its ``GATE`` pin moved to the cluster's logic one, so that the flop is
  clocked by ``core_clk`` in both modes with ``SCE`` low. A flop whose
  cluster gate already has an enable of the layout is not free, and the stage
  refuses to move such a gate's pins.
- Unless the patch gives ``SCD`` and ``SCE``, the flop is spliced into the
  nearest scan chain of its own clock, as chains never cross clocks. The
  chain flop P is the nearest flop on the rising edge of the flop's clock
  that is neither a synchronizer first stage (``*stage1*``) nor the last of
  its chain, so a flop on ``rx_clkN`` goes into lane chain N among its
  rising-edge flops, after the falling-edge ones. The new flop takes P's
  output as scan data and P's scan enable net, and the flop that followed P
  takes the new output as scan data. The chain list is read from
  ``ECO_SCAN_CHAINS`` (``build/place/scan_chains.txt`` by default), and the
  updated list is written to ``scan_chains.txt`` in ``ECO_OUT`` for the scan
  shift check. A spare flop that no fix takes is on no chain.
- A patch that moves every load off a cluster's tie-high net (both spare
  flops onto reset nets) would leave the cell out of the netlist; the stage
  then moves the first tie-low input of a free spare of that cluster onto the
  tie-high net, and fails where the cluster has none.
- The flop's ``D`` and ``SCD``, and the scan data pin of the flop after it,
  join the patched endpoints. The stage fails when the timer sees no
  clock of the flop's ``clock=`` at the new flop, and when a register of
  another clock lies in the cone of its ``D`` (a crossing with no
  synchronizer, as when a lane register's line lacks ``clock=``); data from
  ports alone is not checked so.

The scan shift check is then run on the patched netlist and the updated list,
with its work folder under the stage's folder:

.. code-block:: text

   ROI_BUILD=build/eco bash scripts/scan_shift.sh build/eco/roi_engine.v build/eco/scan_chains.txt

``tests/eco_trial/spare_flop.patch`` is a patch of one register bit
(``lost_seen <= fill_lost`` in the hit sorter) for the stage alone;
``lane_flop.patch`` takes a spare flop on ``rx_clk2``, and
``tie_high_load.patch`` moves every load off one cluster's tie-high net.

Port slack of the models
~~~~~~~~~~~~~~~~~~~~~~~~

The timing models of release 2.2 passed the same checks as before in run
rel22 (6 of 6 for each mode against the sign-off figures, 50 of 50 against
flat timing). Their port slack moved against release 2.1's as below (slow
corner, ``make views-diff``); every port still meets its budget at sign-off.

.. list-table::
   :header-rows: 1

   * - Group and check
     - Change (ns)
     - Cause
   * - ``byp_in`` setup / hold
     - -0.44 to +0.01 / +0.02 to +0.44
     - bypass stages placed again around the clusters
   * - ``byp_out`` clock to output, latest
     - -0.05 to +0.83
     - as above; the spread over the bits is 0.84 ns (release 2.1: 0.67)
   * - ``trk_data`` setup / hold
     - -0.53 to +0.24 / -0.06 to +0.24
     - track parser placed again
   * - ``rst`` setup / hold
     - -0.17 / -0.05
     - ``rst`` to ``trk_ready``: its gate drives a longer wire to the pad
       buffer
   * - ``out_ready`` setup / hold
     - -0.17 / +0.17
     - as above, for the paths to the flags
   * - lanes
     - -0.12 to +0.16
     - lane capture placed again, the tree rebuilt

The track inputs still need about 1.2 ns of hold from outside at the slow
corner, as in release 2.1, since the configuration registers behind them
have no hold multiplexers. Sign-off holds them to the interface's budgets and
passes.

Release 2.1
-----------

Release 2.1 is release 2.0 with its power brought from 42.25 to 28.66 mW in
the workload run at the typical corner (run record *Power recovery*). The RTL
of release 2.1 is frozen as of commit 9581843, which mends the one fault that
the design review of the gates found (*Design review*, section Release 2.1
change). For the chip:

- Function, latency, throughput, clock and port budgets: release 2.0's. The
  clock gates inside the block change no behaviour at the ports.
- Pins and abstract: every signal pin stands where release 2.0 put it
  (``flow/pins_release_2_0.txt``), on the same layer, and the outline, the
  supply pins and the obstructions are unchanged. Only the antenna figures of the pins changed. The abstract is pin
  compatible with release 2.0.
- Gating seen from outside: none. The 262 clock gates sit inside the block,
  behind ``core_clk``, and ``scan_en`` opens every gate, so the chip's scan
  controller drives shift and capture as before. There is no new port and no
  test mode.
- Scan: 16 chains, four lane chains of 250 flops and twelve core chains of
  820 or 821 flops, as in release 2.0.
- Clock tree: ``core_clk`` insertion 2.238 / 0.988 ns and skew with the SRAM
  clock pins 0.432 / 0.250 ns (slow / fast; release 2.0: 1.956 / 0.866 and
  0.456 / 0.222 ns). The mean arrival at the registers, from which the port
  budgets count, is 1.965 / 0.827 ns at sign-off (release 2.0: 1.748 /
  0.747 ns).
- Static IR drop 0.060% on VDD and 0.095% on VSS, fed at the same assumed
  200 um TopMetal2 grid.

Inside the block, release 2.1 changed the following:

- 102 clock gates on the register banks that hold their value in most
  cycles, in the reassembly, frame rebuild, sorter, track parser, merger and
  matcher, each through the ``clock_gate`` wrapper with the bank's load
  condition as its enable and transparent in shift. The gated registers went
  from 5,760 to 7,918 of 10,849, and the registers' power from 23.2 to
  13.9 mW.
- The single-port SRAM wrappers hold the write and read enables low with the
  macro enable.
- The clock tree gives each unit a root buffer of its own, so that a unit no
  longer straddles two branches whose fast-corner arrivals differ, and every
  clock gate stands in the middle of its registers. The hold cells are 2,636
  (release 2.0: 2,778, release 1.2: 2,487).
- The bypass stages stand a third and two thirds across the north band (see
  the port slack below).
- The flow's timer credits the common clock path of the two paths from port
  to port, which it read 0.18 ns (setup) and 0.08 ns (hold) worse than
  sign-off, so its repair rounds count them again.

The block has one supply pair. VDD feeds the standard cells and both SRAM
supplies (``VDD!`` and ``VDDARRAY!``), so all of the power below is drawn
from VDD at 1.2 V (typical corner, 25 C, workload run, mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.1
     - Release 2.0
   * - Clock network
     - 9.416
     - 10.833
   * - Registers
     - 13.872
     - 23.161
   * - Combinational logic
     - 2.082
     - 2.772
   * - SRAMs
     - 3.273
     - 5.468
   * - Leakage
     - 0.017
     - 0.017
   * - Total
     - 28.660
     - 42.251

For the chip's budget, note that the power analysis weighs an SRAM's access
states by the product of its enable pins' shares of time high. The event
banks are accessed as often as in release 2.0, but their read enable is now
high only during a read, and the analysis reads them 2.0 mW lower than their
access rate gives. Counted at that rate the block takes about 30.7 mW.

The timing models of release 2.1 passed the same checks as before in run
rel21 (6 of 6 for each mode against the sign-off figures, 50 of 50 against
flat timing). Their port slack moved against release 2.0's as below (slow
corner, ``make views-diff``); every port still meets its budget at sign-off.

.. list-table::
   :header-rows: 1

   * - Group and check
     - Change (ns)
     - Cause
   * - ``byp_in`` setup / hold
     - -0.43 to +1.05 / -0.93 to +0.22
     - both bypass stages placed a third and two thirds across the die
   * - ``byp_out`` clock to output, latest
     - -0.74 to +0.65
     - as above; the spread over the bits fell from 1.29 ns (release 1.2:
       1.46 ns) to 0.67 ns at the slow corner
   * - ``trk_data`` setup / hold
     - -0.02 to +1.05 / -0.83 to -0.13
     - the configuration and header registers now load through clock
       gates, without a hold multiplexer in front; the inputs need up to
       1.26 ns of hold from outside (0.43 ns before)
   * - flags clock to output, latest
     - -0.47 to -0.45
     - flag registers placed afresh; +4.69 ns of slack is left
   * - ``out_*`` clock to output, latest
     - -0.25 to +0.06
     - output registers gated and placed afresh; +5.30 ns left at ``out_sof``
   * - ``rst`` setup / hold
     - +0.03 / +0.18
     - ``rst`` to ``trk_ready`` sped up by the route stage's setup round
   * - ``out_ready`` setup / hold
     - +0.36 / -0.26
     - as above, for the paths to the flags
   * - lanes
     - -0.20 to +0.18
     - the lane capture is release 2.0's, with the tree rebuilt

Release 2.0
-----------

Release 2.0 runs ``core_clk`` at 8.333 ns (120 MHz), with the RTL of release
1.2 implemented afresh (run record *Speed grade 120 MHz*). Every other budget
of the interface stands. For the chip:

- Clock: ``core_clk`` period 8.333 ns. The block also serves a chip that runs
  it at 8.695 ns.
- Function, latency and throughput: release 1.2's. No RTL, pipeline stage or
  latency changed, and the FIFO read still reaches the event bank write
  within 7 cycles (8 when a write waits in the rebuild's hold entry).
- Pins: four groups moved along their edges, and the pin placer moved four
  more groups within their ranges (table below). The abstract is not pin
  compatible with release 1.2. The outline, the pin sides and layers, and the
  supply pins are unchanged.
- Scan: 16 chains as before, the four lane chains of 250 flops and twelve
  core chains of 820 or 821 flops, so the longest chain holds 821 flops (847
  in release 1.2). ``build/place/scan_chains.txt`` lists them.
- Clock tree: ``core_clk`` insertion 1.956 / 0.866 ns and skew with the SRAM
  clock pins 0.456 / 0.222 ns (slow / fast; release 1.2: 1.842 / 0.811 and
  0.495 / 0.217 ns). The mean arrival at the registers, from which
  the port budgets count, is 1.748 / 0.747 ns (sign-off).
- Power at the typical corner in the workload run: 42.3 mW (release 1.2:
  40.5 mW at 8.695 ns). Static IR drop is 0.116% on VDD and 0.192% on VSS,
  fed at the same assumed 200 um TopMetal2 grid.

.. list-table::
   :header-rows: 1

   * - Pins
     - Release 1.2 (um)
     - Release 2.0 (um)
     - Reason
   * - ``rst``, north
     - x 1335.36
     - x 59.52
     - ``trk_ready`` follows ``rst`` through one gate; the pair sits side by
       side at the north-west corner
   * - ``trk_ready``, west
     - y 918.96
     - y 1198.68
     - as ``rst``
   * - ``flag_crc`` .. ``flag_timeout``, north
     - x 1336.32 to 1339.20
     - x 2579.52 to 2582.40
     - each flag follows ``out_ready`` through one gate; the pins sit side by
       side at the north-east corner
   * - ``out_ready``, east
     - y 913.92
     - y 1198.68
     - as the flags
   * - ``trk_valid``, ``trk_data``, west
     - y 918.12 to 945.84
     - y 911.40 to 938.28
     - placed again within the range after ``trk_ready`` left the group
   * - ``out_valid``, ``out_sof``, ``out_eof``, ``out_data``, east
     - y 914.76 to 943.32
     - y 938.28 to 966.84
     - placed again within the range after ``out_ready`` left the group
   * - lane 0 (``rx_data0``, ``rx_clk0``, ``rx_frame0``), south
     - x 718.08 to 726.72
     - x 720.00 to 728.64
     - placed again within the range by the pin placer
   * - lane 3 (``rx_data3``, ``rx_clk3``, ``rx_frame3``), south
     - x 1944.96 to 1953.60
     - x 1973.76 to 1982.40
     - placed again within the range by the pin placer
   * - ``scan_en``, ``scan_in``, ``scan_out``, north
     - x 1361.28 to 1392.00
     - x 1360.32 to 1391.04
     - placed again within the range by the pin placer

``rst`` to ``trk_ready`` and ``out_ready`` to the flags stay combinational.
Across the die they missed setup at 8.333 ns (``rst`` to ``trk_ready`` by
0.27 ns after routing). Side by side, ``rst`` to ``trk_ready`` takes more than
the 0.05 ns hold uncertainty at the fast corner and less than the 0.673 ns
that the budgets leave at the slow one, with a buffer in the block to hold
both sides: +0.161 ns setup and +0.133 ns hold at sign-off. The flags have
+0.204 ns setup. The chip routes its reset to the north-west corner and takes
the flags at the north-east corner, and the port budgets are unchanged.

The views of release 2.0 are written by ``make views`` into ``build/views``,
as described below, and passed the same checks as before in run rel2: the
abstract read back against the DEF, the plain SDCs against the sign-off
figures (6 of 6 for each mode) and the Liberty models against flat timing (50
of 50, at most +0.009 ns apart, none optimistic). In the LEF, 128 pins moved
and 134 more changed only their antenna figures. The supply pins, the
obstructions and the size are release 1.2's.

The port slack of the timing models moved against release 1.2's as below
(``make views-diff`` against release 1.2's model comparison report, kept in
``runs/views_models_1_2.rpt``; slack of release 2.0 minus that of release
1.2). The models' slack counts against the period without the outside
budgets, so -0.362 ns of every setup and latest clock-to-output change is the
shorter period. The bypass bus moved most, because its registers were placed
afresh: the clock-to-output delay of ``byp_out[81]`` grew by 1.23 ns at the
slow corner, behind a weak register output and a long wire. Every bypass port
still meets its 3.5 ns budget (``byp_out[81]`` with +2.48 ns in the flow's
timer on the final layout), but the chip has that much less to spare.

.. list-table::
   :header-rows: 1

   * - Port group, figure
     - Slow (ns)
     - Fast (ns)
   * - bypass, latest clock to output
     - -1.5932 to +0.6155
     - -0.7612 to -0.0254
   * - bypass, earliest clock to output
     - -0.7429 to +0.9815
     - -0.2563 to +0.3165
   * - bypass, hold
     - -0.9086 to +0.3919
     - -0.2627 to +0.1460
   * - bypass, setup
     - -0.9066 to +0.7624
     - -0.5574 to -0.0365
   * - lane0, hold
     - -0.0031 to +0.1104
     - -0.0030 to +0.0307
   * - lane0, setup
     - -0.0067 to +0.1131
     - +0.0069 to +0.0434
   * - lane1, hold
     - -0.1630 to +0.0675
     - -0.0435 to +0.0257
   * - lane1, setup
     - -0.1415 to -0.0086
     - -0.0582 to -0.0063
   * - lane2, hold
     - -0.0812 to -0.0433
     - -0.0388 to -0.0268
   * - lane2, setup
     - +0.0228 to +0.1780
     - +0.0238 to +0.0853
   * - lane3, hold
     - -0.0308 to +0.1690
     - -0.0158 to +0.0410
   * - lane3, setup
     - -0.0878 to +0.1097
     - -0.0242 to +0.0444
   * - output, latest clock to output
     - -0.6507 to +0.0140
     - -0.4563 to -0.2080
   * - output, earliest clock to output
     - -0.3243 to +0.2612
     - -0.1322 to +0.0866
   * - output, hold
     - -0.2111
     - -0.0441
   * - output, setup
     - -0.1658
     - -0.3021
   * - reset_flags, latest clock to output
     - +0.3293 to +0.3593
     - -0.0590 to -0.0414
   * - reset_flags, earliest clock to output
     - -0.3318 to -0.3041
     - -0.1608 to -0.1412
   * - reset_flags, hold
     - +0.1122
     - +0.0954
   * - reset_flags, setup
     - -0.1160
     - -0.2853
   * - track, latest clock to output
     - -0.0877
     - -0.3194
   * - track, earliest clock to output
     - -0.1582
     - -0.0653
   * - track, hold
     - -0.3303 to +0.2777
     - -0.1154 to +0.0979
   * - track, setup
     - -0.8498 to +0.2248
     - -0.5004 to -0.1454

Release 1.2
-----------

Release 1.2 has the function of release 1.1 in a reworked layout of ECO 1
(run record *ECO 1 reworked and release 1.2*). Against release 1.0, in the
clean run of commit 96fb8f6:

- Ports, pins and outline: nothing changed. The sign-off frozen check found
  the ports, the pin shapes, the pin order on each edge and the die and core
  outline equal to release 1.0's, and the LEF abstract is byte for byte that
  of release 1.0.
- Function: as release 1.1, below.
- Scan: 174 new scan flops joined chains 4 to 8, which now hold 847, 822, 844,
  846 and 847 flops. The longest chain, and with it the shift time, grew from
  807 to 847 flops. ``build/eco1/scan_chains.txt`` lists the chains.
- Clock: ``core_clk`` insertion (1.842 ns slow, 0.811 ns fast) and skew
  (0.495 ns slow, 0.217 ns fast) are those of release 1.0, since the new flops
  arrive within release 1.0's range at both corners.
- Power at the typical corner in the workload run is 40.5 mW (39.3).

The views of release 1.2 are written at commit 753a861 by ``make views LAYOUT=eco1`` into
``build/eco1/views``, with the same files as below, from the ECO layout. In
the clean run they passed the same checks as release 1.0's: the abstract read
back against the DEF, the plain SDCs against the sign-off figures of the ECO
(6 of 6 for each mode) and the Liberty models against flat timing of the ECO
layout (50 of 50).

The port slack of the timing models moved against release 1.0's as below
(``make views-diff`` on the two model comparison reports of that run; model
slack of release 1.2 minus that of release 1.0, so a negative figure is time
that the chip loses). Every other port group moved by less than 0.01 ns.

.. list-table::
   :header-rows: 1

   * - Port, figure
     - Slow
     - Fast
   * - ``rst``, setup
     - -0.359 ns
     - 0.000 ns
   * - ``rst``, hold
     - +0.047 ns
     - +0.011 ns
   * - ``trk_ready``, latest clock to output
     - -0.110 ns
     - -0.036 ns
   * - ``trk_data``, setup
     - -0.012 to +0.034 ns
     - -0.003 to +0.012 ns

``rst`` and ``trk_ready`` meet through the reset control, whose logic the ECO
changed. The block's own worst path from ``rst`` to ``trk_ready`` kept its
+0.252 ns at sign-off.

Release 1.1
-----------

Release 1.1 (commit 7755365, 115 MHz) is release 1.0's routed layout with
functional ECO 1 (run record *Functional ECO 1 and release 1.1*). It was not
signed off, and release 1.2 replaces its layout. For the chip, it changed:

- Ports, pins and outline: nothing. The sign-off frozen check found the ports,
  the pin shapes, the pin order on each edge and the die and core outline of
  the ECO layout equal to release 1.0's, and the LEF abstract of release 1.1
  is byte for byte that of release 1.0 (clean run of commit 148b5ad).
- Function: a ``LANE_RESET`` bit cleared before the lane reset has started
  cancels it, and a loaded frame behind up to seven unloaded frames no longer
  stalls (*Interface of the ROI engine*, sections Resets and Throughput).
- Scan: 174 new scan flops joined chains 4 and 6, which now hold 978 and 809
  flops. The longest chain, and with it the shift time, grew from 807 to 978
  flops. ``build/eco1/scan_chains.txt`` lists the chains of release 1.1.
- Clock: ``core_clk`` insertion at the slow corner is 1.906 ns (1.842 in
  release 1.0), and the skew 0.560 ns (0.495), because the new flops hang on
  22 new leaf buffers.
- Power at the typical corner in the workload run is 40.5 mW (39.3).

The views of release 1.1 are written at commit 7755365 by ``make views LAYOUT=eco1`` into
``build/eco1/views``, with the same files as below, from the ECO layout. In
the clean run of commit 148b5ad they passed the same checks as release 1.0's:
the abstract read back against the DEF, the plain SDCs against the sign-off
figures of the ECO (6 of 6 for each mode) and the Liberty models against flat
timing of the ECO layout (50 of 50).

The port slack of the timing models moved against release 1.0's as below
(``scripts/views_diff.py``, which ``make views-diff`` runs, on the two model
comparison reports of that run; model slack of release 1.1 minus that of
release 1.0, so a negative figure is time that the chip loses). Every other
port group moved by less than 0.01 ns.

.. list-table::
   :header-rows: 1

   * - Port, figure
     - Slow
     - Fast
   * - ``rst``, setup
     - -0.276 ns
     - 0.000 ns
   * - ``rst``, hold
     - -0.079 ns
     - -0.036 ns
   * - ``trk_ready``, latest clock to output
     - -0.260 ns
     - -0.093 ns
   * - ``trk_data``, setup
     - -0.008 to +0.039 ns
     - -0.000 to +0.024 ns

``rst`` and ``trk_ready`` meet through the reset control, whose logic the ECO
changed. The block's own worst setup path, from ``rst`` to ``trk_ready``, kept
its +0.252 ns at sign-off.

Hand-off views
--------------

``make views`` writes the views from the routed database in ``build/final``.
The set described here was made by ``make views`` at commit 37c3659 on the
layout of run final-3, in the build of the release run (run record *Release
1.0*). The checks of the views are described in the run record *Hand-off views
of the signed-off layout*, which made them first on final-2.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``build/final/roi_engine.gds``
     - with the cells and SRAMs merged in
   * - Abstract
     - ``build/views/roi_engine.lef``
     - read back against the DEF by ``make views``
   * - Netlist
     - ``build/views/roi_engine.v``
     - flat, without fill cells
   * - Parasitics, one file a corner
     - ``build/views/roi_engine_<corner>.spef``
     - extracted by the flow; sign-off extracts its own
   * - Timing models, one file a corner
     - ``build/views/roi_engine_<corner>.lib``
     - each written in a session with that corner alone
   * - Constraints, one file a mode
     - ``build/views/roi_engine_func.sdc``, ``build/views/roi_engine_shift.sdc``
     - plain SDC with every reference resolved
   * - Lane capture report
     - ``build/views/lane_capture.rpt``
     - from the handed-off SPEF and functional SDC

The corners are slow (1.08 V, 125 C) and fast (1.32 V, -40 C). The SRAMs have
no view at -40 C, so their -55 C view stands in at the fast corner.

The constraints in ``constraints/`` source a helper of the sign-off command and
cannot be read without it. The written SDCs carry the same constraints, with
the reasons of the exceptions as comments, and read in any timer session once
the netlist is linked. ``make views-timing`` times the routed block with them
and reproduces the sign-off setup and hold WNS of both modes at both corners
(difference below 0.1 ps, tolerance 5 ps).

Pins
----

Signal pins lie on the die edge, two routing tracks apart: Metal2 on the north
and south edges (0.96 um pitch), Metal3 on the east and west edges (0.84 um
pitch). Positions are the pin centres in um from the die's lower left corner,
along the edge. The abstract gives the exact shapes. The positions are those of
release 2.0. The flow places the pins again in every run inside the ranges of
``flow/pins.tcl``, and a pin can move within its range when the netlist or the
placement changes (section Release 2.0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - West
     - Metal3
     - ``trk_valid``, ``trk_data[31:0]``
     - y 911.40 to 938.28
   * - West
     - Metal3
     - ``trk_ready``
     - y 1198.68
   * - West
     - Metal3
     - ``byp_in[95:0]``
     - y 1218.84 to 1298.64
   * - East
     - Metal3
     - ``out_valid``, ``out_sof``, ``out_eof``, ``out_data[31:0]``
     - y 938.28 to 966.84
   * - East
     - Metal3
     - ``out_ready``
     - y 1198.68
   * - East
     - Metal3
     - ``byp_out[95:0]``
     - y 1218.84 to 1298.64
   * - North
     - Metal2
     - ``rst``
     - x 59.52
   * - North
     - Metal2
     - ``core_clk``
     - x 1349.76
   * - North
     - Metal2
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - x 1360.32 to 1391.04
   * - North
     - Metal2
     - ``flag_crc``, ``flag_mismatch``, ``flag_overflow``, ``flag_timeout``
     - x 2579.52 to 2582.40
   * - South
     - Metal2
     - ``rx_data0[7:0]``, ``rx_clk0``, ``rx_frame0``
     - x 720.00 to 728.64
   * - South
     - Metal2
     - ``rx_data1[7:0]``, ``rx_clk1``, ``rx_frame1``
     - x 775.68 to 784.32
   * - South
     - Metal2
     - ``rx_data2[7:0]``, ``rx_clk2``, ``rx_frame2``
     - x 1914.24 to 1922.88
   * - South
     - Metal2
     - ``rx_data3[7:0]``, ``rx_clk3``, ``rx_frame3``
     - x 1973.76 to 1982.40

Each lane clock pin sits among its lane's data pins. There are 341 signal pins
and the two supply pins.

The abstract blocks Metal1 to TopMetal1 over the whole die, so the chip routes
nothing across the block below TopMetal2. The pin shapes lie inside the
obstruction of their layer, as OpenROAD writes abstracts, and a router must
reach each pin on its own shape from outside the die edge.

Clocks
------

``core_clk`` enters at the middle of the north edge. The block's tree was
measured with the sign-off parasitics of the fourth whole sign-off run, by the
sign-off command (mean) and by the clock report of the project's checks
(range, SRAM clock pins included):

.. list-table::
   :header-rows: 1

   * - ``core_clk`` insertion (ns)
     - Slow
     - Fast
   * - Mean over the registers
     - 1.653
     - 0.719
   * - Earliest (ROI bank clock pin)
     - 1.346
     - 0.594
   * - Latest register
     - 1.842
     - 0.811

The chip tree must balance against the mean. The flops of the chip that talk to
the block should be clocked one mean insertion after the block's ``core_clk``
pin. Port budgets count from the mean clock arrival at the block's port
registers, not from the clock pin: in the written SDCs each core port delay
has ``-reference_pin`` on the register whose clock arrival is closest to that
mean at both corners. With the Liberty model, which holds the tree inside its
arcs, a chip balanced in this way sees the same budgets.

``rx_clk0`` to ``rx_clk3`` are not balanced with ``core_clk`` or with each
other. Their insertion to the capture flops is 0.752 to 0.979 ns at the slow
corner and 0.316 to 0.406 ns at the fast one (lane capture report of the views).

Port timing
-----------

The budgets outside the block, counted from the mean clock arrival at the port
registers, are:

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Outside delay, max (ns)
     - min (ns)
   * - Track stream, west
     - ``trk_data``, ``trk_valid``, ``trk_ready``
     - 4.3
     - 0.0
   * - Output stream, east
     - ``out_*``
     - 3.9
     - 0.0
   * - Reset and flags, north
     - ``rst``, ``flag_*``
     - 3.1
     - 0.0
   * - Bypass bus
     - ``byp_in``, ``byp_out``
     - 3.5
     - 0.0

Inputs are driven by an ``sg13g2_buf_4`` and outputs drive 10 fF in these
budgets. Note that ``trk_ready`` depends combinationally on ``rst``, because
it must be low in every cycle in which ``rst`` is high. This path through the
block takes the whole cycle left by the two outside budgets and is the worst
setup path of the block, +0.252 ns at the slow corner (fourth whole sign-off).
A chip timer that credits no common clock path at a reference pin reads it
0.162 ns worse.

Lanes
-----

Each lane is source-synchronous: the data and frame bit are launched on one
edge of ``rx_clk<i>`` and captured on the next. At the pins, the data must be
stable from 2.5 ns before each edge of ``rx_clk<i>`` to 2.5 ns after it. The
routed block measures as follows at its pins (lane capture report of the
views):

.. list-table::
   :header-rows: 1

   * - Lane
     - Capture-flop skew, slow / fast (ns)
     - Pin-to-flop spread, slow / fast (ns)
     - Window slack setup, slow / fast (ns)
     - Window slack hold, slow / fast (ns)
   * - 0
     - 0.005 / 0.013
     - 0.048 / 0.015
     - 2.173 / 2.234
     - 2.049 / 2.264
   * - 1
     - 0.007 / 0.017
     - 0.185 / 0.064
     - 2.189 / 2.242
     - 2.027 / 2.254
   * - 2
     - 0.009 / 0.013
     - 0.059 / 0.018
     - 2.200 / 2.237
     - 2.023 / 2.263
   * - 3
     - 0.021 / 0.012
     - 0.123 / 0.049
     - 2.298 / 2.280
     - 1.924 / 2.212

A lane can therefore lose about 1.9 ns of its window on the chip (board, pads
and wires) before the block fails to capture it.

Timing models
-------------

The chip must derate the block's instance as it derates its own cells (5%,
early and late, on cell delays). The clock-to-output arcs of the models are
written without a derate, while the setup and hold times already hold the
block's derated paths. Timed so, each model agrees with flat timing of the
routed block at its corner within 8 ps at every port, never on the optimistic
side (``make views-models``, run record *Hand-off views of the signed-off
layout*). Without the derate on the instance, the late clock-to-output times
are up to 0.209 ns too short and the early ones up to 0.143 ns too long at the
slow corner.

Use one model a corner. The fast model was written with the fast corner alone,
so it does not carry the slow clock-to-output times.

Scan
----

The block has 16 scan chains, stitched by location. ``scan_en`` is active high:
1 shifts, 0 is the functional mode, in which ``scan_en`` must be held low.
Shift runs every clock at 50 ns (20 MHz), from its own pin, and each scan port
has a fifth of that period outside the block. ``build/place/scan_chains.txt``
lists every flop in chain order (10,675 scan flops on final-3).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - Notes
   * - 0 to 3
     - ``rx_clk0`` to ``rx_clk3``, one chain each
     - 250 each
     - 9 falling-edge flops first, then 241 rising-edge ones
   * - 4, 8, 12
     - ``core_clk``
     - 807 each
     -
   * - 5 to 7, 9 to 11, 13 to 15
     - ``core_clk``
     - 806 each
     -

A chain of length L shows its first bit at ``scan_out`` after L periods, or
L - 1 for chains 0 to 3, which start with falling-edge flops. In shift the
lane reset synchronizers are held off and the clock gates are open. From
release 3.0 the clear of the lane acknowledgement synchronizers (from
``ack_clear``, ``rst`` registered once) is held off too, and the
synchronizers and ``ack_clear`` stay on their ``core_clk`` chains.

``scan_en`` changes with every clock stopped, or at least one shift period
away from any clock edge: an edge of ``scan_en`` while a shifted 1 stands in
a lane reset request or in ``ack_clear`` sets or releases that asynchronous
clear at once, out of step with the clocks, and neither mode times it.
After shift the flops hold shift data, so a functional test after a scan
test starts with ``rst`` (one cycle is enough from release 3.0).

Reset
-----

``rst`` is synchronous to ``core_clk`` and active high. The sequence is:

1. ``core_clk`` runs and ``scan_en`` is low.
2. ``rst`` is high for at least one ``core_clk`` cycle, at power-up too, from
   release 3.0 on. Release 2.3 needs 20 cycles at power-up (section Release
   2.3, Reset at power-up).
3. The block asserts the reset of every lane domain asynchronously and holds
   it until each lane has acknowledged through a synchronizer. This works with
   a lane clock stopped.
4. ``trk_ready`` rises when the reset has completed. ``trk_ready`` and
   ``out_valid`` stay low until then, and the first transfer can take place in
   the first cycle in which ``trk_ready`` or ``out_valid`` is high.

A lane leaves reset on the edges of its own clock. It takes the first frame
that starts at least four ``rx_clk<i>`` periods after ``trk_ready`` rises,
behind a halfword with its frame bit low; a frame that starts earlier can be
lost whole, with no counter and no flag.

Power
-----

The supply pins are the TopMetal1 vertical straps, 2.2 um wide and running the
full height of the die:

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Position (x, um)
   * - ``VDD``
     - 45
     - 30.08 + 60 k, k = 0 to 44
   * - ``VSS``
     - 44 full height, 2 short
     - 60.08 + 60 k, k = 0 to 43; short straps at 2662.40 from y 706.23 to 926.73 and from 1008.63 to 1229.13

TopMetal2 belongs to the chip, which joins the straps from its own TopMetal2
grid. The static IR drop of the block was computed with feed points where an
assumed 200 um TopMetal2 grid (y = 100, 300 to 1300 um) crosses the straps. It is
0.099% on ``VDD`` and 0.162% on ``VSS`` at 1.2 V, at most 1.9 mV, worst at
the input buffers on the west edge (fourth whole sign-off). This is the block's share of the 3% static
budget, and the chip's grid and package take the rest. A wider TopMetal2 pitch
raises the block's share.

The power at the typical corner (1.2 V, 25 C) in the workload run of the
testbench is 39.3 mW, of which the clock network takes 10.0 mW and the SRAMs
5.3 mW, with 0.017 mW of leakage (fourth whole sign-off).

Bypass bus
----------

``byp_in`` to ``byp_out`` is exactly two ``core_clk`` cycles, through two
register stages a third and two thirds of the way across the north band.
Both ends carry 3.5 ns of outside delay.
