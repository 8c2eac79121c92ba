Power recovery
==============

Release 2.0 signed off at 8.333 ns with 42.25 mW in the ``workload`` run at
the typical corner (run rel2). Release 2.1 must come under 38.0 mW with the
same outline, pins, limits and cycle behaviour. The measure is the sign-off
command's: the whole ``workload`` run of the locked testbench on the final
netlist with extracted parasitics, mode ``func``, typical corner. All runs
below are ``make signoff`` at eight threads for the flow and ``-j 10`` for the
sign-off command, each in a build folder of its own.

Where the power goes in release 2.0
-----------------------------------

``make power-tables`` (``scripts/power_tables.py``) breaks a sign-off run's
power table down by group, unit, register class, clock tree, SRAM and buffer
kind. On the build of run rel2 it gives, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Power
   * - Clock network
     - 2,350
     - 5.121
     - 5.712
     - 10.833
   * - Sequential
     - 10,849
     - 22.296
     - 0.865
     - 23.161
   * - Combinational
     - 46,765
     - 0.559
     - 2.214
     - 2.772
   * - Macro (SRAM)
     - 8
     - 5.461
     - 0.007
     - 5.468
   * - Leakage
     -
     -
     -
     - 0.017
   * - Total
     -
     -
     -
     - 42.251

The registers take 55%, and almost all of it is clock pin power: a scan flop
draws about 4.6 uW at 120 MHz whether or not it changes. By class:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Power (mW)
     - Q toggles a cycle
   * - gated (ROI entries, matcher sets)
     - 5,760
     - 0.087
     - under 0.001
   * - with an enable (hold multiplexer)
     - 3,002
     - 12.473
     - 0.0001 to 0.05 in most banks
   * - free-running
     - 2,087
     - 10.608
     - bypass 0.25, the rest mostly under 0.03

Of the registers with an enable, 2,233 lie in the core's units (10.6 mW), 752
in the lanes (1.8 mW at 50 MHz) and 17 in the reset controller. The largest banks were the output FIFO
of the reassembly (256 flops, 1.12 mW), its frame table (320 flops,
1.51 mW), the copy buffer (128, 0.62 mW), the sorter's lane heads (128,
0.62 mW) and the merger's bank counts (96, 0.47 mW), each loaded in well under
1% of the cycles. Among the free-running registers, the bypass stages (192,
1.96 mW) change every cycle, and the extrapolator's pipeline (442, 2.07 mW)
has no enable in the RTL.

The clock network takes a quarter. Its leaf level holds 1,313 buffers (389 of
them ``buf_16``) on 43.9 pF of wire and 26.3 pF of pins, 5.19 mW. By unit the
reassembly's branch took 2.20 mW, the merger's 1.99 mW (gated, but 1,116
buffers), the sorter's 1.45 mW, and 1.12 mW sat on branches shared by several
units.

The SRAMs took 5.47 mW. Every macro enable was already low without an access:
the lane FIFOs write in 45 to 51% of the lane cycles and read in 10% of the
core cycles, the event banks are enabled in 15 and 17% of the cycles and the
ROI banks in under 1%. The 2,873 hold cells took 0.097 mW and the 10,849 other
repair buffers 1.92 mW, of which 1.06 mW drive the bypass bus and 0.38 mW the
ports.

Levers
------

By size, the levers were:

1. Clock gates on the core's register banks with an enable (10.6 mW of clock
   pin power), one gate a bank through the ``clock_gate`` wrapper, enabled
   with the bank's load condition and transparent in shift.
2. The clock tree's leaf buffers (5.19 mW). A trial on release 2.0's
   placement with the tree built from ``buf_1`` to ``buf_8`` only, leaves of
   ``buf_2`` and ``buf_4``, cut the clock network from 11.2 to 10.2 mW on
   placement estimates, but took 4,817 tree buffers against 2,163, raised the
   insertion from 1.88 to 2.06 ns and the skew from 0.605 to 0.662 ns on the
   same estimates. Not taken, since the gates reached the goal with 9 mW to
   spare.
3. SRAM enables: with no access left to remove, only the idle pins remained.
   An idle single-port macro costs 0.31 to 0.55 pJ a cycle with its write or
   read enable high and nothing with all three low, about 0.05 mW a bank.
4. Hold and repair buffers (about 2 mW together), which the tree's spread
   sets (below).

Lanes, the reset controller, synchronizers, single flops and banks loaded in
most cycles keep their clock. The extrapolator's pipeline and the bypass
stages would need a new enable or have none to give, and were left.

RTL changes
-----------

Two RTL changes went in, each named with its reason from this report in its
commit: the SRAM wrappers hold ``A_WEN`` and ``A_REN`` low with ``A_MEN``
(commit 2a1ba58), and 102 clock gates on the banks of the reassembly, frame
rebuild, sorter, track parser, merger and matcher (commits ef5fcb2 and
205e056). The gated banks and their enabled shares in the RTL workload run
(``BENCH_ARGS=+gate_share tb/run.sh workload``, 9,121 cycles):

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Registers gated
     - Enabled share
   * - reassembly
     - 42
     - 1,042
     - 0.04% (event and frame table) to 13% (fill pointers); output data 9.7%
   * - frame rebuild
     - 6
     - 108
     - 0.8% to 40% (CRC and write pointer)
   * - sorter
     - 27
     - 562
     - 0.03% (wait queue) to 11% (release pointers); timer, read position and
       word select 37 to 40%
   * - track parser
     - 10
     - 146
     - 0.09% to 0.7%
   * - merger and merge layers
     - 13
     - 243
     - 0.04% (bank status) to 21% (read index)
   * - matcher
     - 4
     - 57
     - 0.4% to 21% (row register)

All twelve bench runs passed in both simulators, the four-state reset check
and the latency check passed, and the equivalence checker proved the gated
RTL's netlist equal to the RTL before the change with ``scan_en`` at 0.
Registers by class after the change (run pw-2):

.. list-table::
   :header-rows: 1

   * - Registers
     - Release 2.0
     - Release 2.1
   * - gated
     - 5,760
     - 7,918
   * - with an enable
     - 3,002
     - 848 (752 in the lanes)
   * - free-running
     - 2,087
     - 2,083

First full pass
---------------

Run pw-1 built the gated RTL of commit 205e056 with the flow of release 2.0
and the flow timer's port path credit (below), and ran the whole sign-off::

   PASS  power        7 of 7 items passed
   FAIL  record       12 of 16 items passed
         fail power_mw: 28.493, recorded as 42.251 (within 0.845)
   SIGNOFF FAIL roi_engine_120 (not signed off): 29 passed; failed: record

Only the record failed, whose figures the release run updates. Power fell to
28.49 mW, setup was +0.212 ns and hold +0.103 ns, and every own check passed.
We then froze the RTL of release 2.1 at commit 205e056. Two things were not
right in this layout: 40 of the 262 gates stood over 20 um outside the box of
their registers (up to 420 um, pulled by the enable logic and the clock root),
and the hold cells rose to 3,460.

Hold cells and the clock tree
-----------------------------

Release 2.0 had 2,778 hold cells against 2,487 in release 1.2. The tree
builder splits the core's sinks by place, top down. In release 2.0 the track
parser and extrapolator lie across the border of two top-level branches, the
west one (with the merger) and the middle one (with the matcher). Both are
balanced at the slow corner, 1.827 ns mean each, but at the fast corner the
west branch, with longer trunk wires (651 and 545 um against 419 and 425 um),
is 18 ps later after the tree and 40 ps later routed, because wire delay
shrinks less than cell delay there. On sign-off's fast parasitics this split
alone gave 18.6 of the 21.4 ps of spread in the track parser and 19.3 of
22.8 ps in the extrapolator (release 1.2: 3.4 and 3.6 ps), and the hold paths
across it carried 124 hold cells that release 1.2 did not have. Settings,
period, clustering, levels, clock gates and SRAM delay cells were ruled out
by comparing the two trees.

Commit 38fbcfa gives each unit's clock pins one root buffer before the tree
is built, so each unit hangs on a single branch. On release 2.0's placement
this took the fast spread of the track parser and extrapolator from 0.021 and
0.022 ns to 0.011 and 0.007 ns and the routed hold cells from 2,778 to 2,385.
Commit 8914e66 moves every clock gate to the middle of its registers before
legalization. With both (run pw-2) the gated design has 2,712 hold cells and
the floorplan check finds every gate within 20 um of its registers' box.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells named hold*
     - Hold and delay cells
     - Their power (mW)
   * - release 1.2
     - 2,487
     - 2,537
     - 0.082
   * - release 2.0 (rel2)
     - 2,778
     - 2,873
     - 0.097
   * - pw-1, gated RTL, release 2.0 tree
     - 3,460
     - 3,537
     - 0.086
   * - pw-2, with unit roots and gates at their registers
     - 2,712
     - 2,787
     - 0.108

The second column adds the flow's other delay cells off the clock trees, and
the power is theirs (``make power-tables``). The unit roots cost 0.35 mW of clock network power (pw-1 against pw-2). The
count of hold cells moves by hundreds with small changes: run pw-4, whose
only difference from pw-2 is that every pin is back at its place in release
2.0, has 2,008 hold cells (2,050 hold and delay cells, 0.100 mW), and the
release run rel21, whose netlist differs from pw-4's in one gate enable, has
2,636 (0.136 mW).

Flow timer on the port-to-port paths
------------------------------------

The router's timer read ``rst`` to ``trk_ready`` and ``out_ready`` to the
flags 0.18 ns worse for setup and 0.08 ns worse for hold than sign-off. Full
path reports of both on the release 2.0 database showed one term: the input
and output delays of these paths count from the same register clock pin, and
the router's timer takes the late arrival there at launch and the early one
at capture, with no common path credit (1.9150 against 1.7326 ns at the slow
corner, 0.7332 against 0.8104 ns at the fast), while sign-off takes one
arrival at both ends. Every other term (port slew and driver, output load,
each net's delay, derates, uncertainty) agreed within 0.003 ns, also with the
router's timer on sign-off's own SPEF. Commit 269da9a gives such a path back
that gap in the flow's miss test and hold guard. On the release 2.0 database:

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Sign-off
     - Flow before
     - Flow after
   * - ``rst`` to ``trk_ready``
     - setup, slow
     - 0.1606
     - -0.0250
     - 0.1574
   * - ``rst`` to ``trk_ready``
     - hold, fast
     - 0.1334
     - 0.0569
     - 0.1341
   * - ``out_ready`` to ``flag_mismatch``
     - setup, slow
     - 0.3851
     - 0.2027
     - 0.3851
   * - ``out_ready`` to ``flag_crc``
     - hold, fast
     - 0.1661
     - 0.0888
     - 0.1660

All 20 path, corner and side figures agree within 0.0032 ns. The router's own
repair still sees the raw figure. The routed-repair stage now also reads its
constraints after extraction, so that port budgets take their reference pin
from extracted arrivals.

Bypass stages
-------------

Release 2.0 placed the bypass registers where global placement left them,
both stages spread over x = 1,100 to 2,100 um, and ``byp_out[81]`` left the
block 1.2 ns later than in release 1.2. Commit 8914e66 places the first stage
a third and the second two thirds across the north band, four columns of 24
flops in pin order, held through global placement. ``make reports``
(``scripts/bypass_arrivals.tcl``) gives the arrival of each bit at its port,
clock latency included, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Layout
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Spread (ns)
     - ``byp_out[81]`` (ns)
   * - release 1.2
     - 2.629
     - 3.292
     - 4.084
     - 1.455
     - 2.629
   * - release 2.0
     - 2.849
     - 3.441
     - 4.138
     - 1.289
     - 3.836
   * - pw-2
     - 2.902
     - 3.188
     - 3.624
     - 0.722
     - 3.344
   * - pw-4
     - 3.002
     - 3.290
     - 3.536
     - 0.534
     - 3.388
   * - release 2.1 (rel21)
     - 3.121
     - 3.380
     - 3.789
     - 0.667
     - 3.161

The spread over the 96 bits fell to 0.53 to 0.67 ns at the slow corner,
with the mean arrival near release 1.2's (3.29 to 3.38 ns against 3.29 ns).
Each bit now takes three wires of about 900 um, so no bit is as early as the
shortest of release 1.2, and ``byp_out[81]`` lies in the lower half of the
range.

Results
-------

Commit e2eb9e5 then put every pin back at its place in release 2.0 (the pin
placer had slid whole groups by 3.4 to 14.3 um, 247 of 341 pins, when the
netlist changed), and the clean run pw-4 built it from an empty build folder
in a fresh clone (``make signoff THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record``, 47 minutes with the views, the own checks and
the records)::

   PASS  power        7 of 7 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS roi_engine_120: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check and view check passed. Its placed and routed DEFs are the
same, byte for byte, as those of a run of the same commit at eight threads
with the synthesized netlist of run pw-2 (run pw-3, flow only).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (rel2)
     - pw-1
     - pw-2
     - pw-4
     - Release 2.1 (rel21)
   * - Power (mW)
     - 42.251
     - 28.493
     - 28.839
     - 28.807
     - 28.660
   * - Clock network / registers (mW)
     - 10.833 / 23.161
     - 9.193 / 13.889
     - 9.505 / 13.284
     - 9.487 / 13.305
     - 9.416 / 13.872
   * - Combinational / SRAMs (mW)
     - 2.772 / 5.468
     - 2.119 / 3.276
     - 2.758 / 3.276
     - 2.725 / 3.273
     - 2.082 / 3.273
   * - Setup, slow (ns)
     - +0.161
     - +0.212
     - +0.212
     - +0.232
     - +0.236
   * - Hold, fast, func / shift (ns)
     - +0.133 / +0.112
     - +0.103 / +0.103
     - +0.103 / +0.103
     - +0.102 / +0.102
     - +0.102 / +0.102
   * - Hold cells named hold*
     - 2,778
     - 3,460
     - 2,712
     - 2,008
     - 2,636
   * - Cell area (mm2)
     - 1.160
     - 1.134
     - 1.124
     - 1.124
     - 1.120
   * - Cells at synthesis
     - 45,631
     - 41,459
     - 41,459
     - 41,459
     - 41,319
   * - ``core_clk`` skew, slow / fast (ns)
     - 0.456 / 0.222
     - 0.424 / 0.175
     - 0.439 / 0.215
     - 0.435 / 0.192
     - 0.432 / 0.250
   * - Insertion, slow (ns)
     - 1.956
     - 2.008
     - 2.043
     - 2.089
     - 2.238

In run pw-4 the worst setup and hold paths were both ``rst`` to
``trk_ready``. Once the flow's miss test counted this path, the route stage's
setup round sped it up, from +0.161 to +0.232 ns of setup, and took 0.031 ns
of its hold margin (+0.102 ns).

The design review of the change (*Design review*, section Release 2.1
change) then found that the gate of the reassembly's sequencer address left
out reset cycles, where the address used to hold. No port showed it, but an
assertion that the address holds through a reset cycle failed the bench's
``reset`` run. Commit 9581843 adds ``!rst`` to that enable, and the clean run
rel21 of that commit built the release (``make signoff THREADS=8
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``, 41 minutes)::

   PASS  power        7 of 7 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS roi_engine_120: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check (lane capture, clock report, pointer skew, latency, current
density, four-state reset, scan shift through all sixteen chains), the
floorplan check and every view check passed. Its worst setup path is a lane
FIFO read (+0.236 ns), and its worst hold path ``rst`` to ``trk_ready``
(+0.102 ns at the fast corner). The gating checks keep at least +0.830 ns of
setup and +0.246 ns of hold. Its 2,636 hold cells (2,685 with the other delay
cells) take 0.136 mW.

The SRAM figure needs care. Sign-off reads the macros' clock energy from
their views' ``when`` states, and weighs each state by the product of its
pins' shares of time high, as if ``A_MEN``, ``A_WEN`` and ``A_REN`` were
independent. With ``A_REN`` now high only during a read, the products of the
access states fell, and the event banks read 0.46 and 0.51 mW against 1.45
and 1.57 mW in release 2.0, although they are written in 12.9 and 14.2% and
read in 2.2 and 2.6% of the cycles in both releases. Counted at those shares
(80.0 pJ a write, 68.9 pJ a read), they take 1.42 and 1.58 mW, so about
2.0 mW of the macro group's drop comes from the weighting and not from the
macros. The block's power on that count is about 30.7 mW in release 2.1,
still 7 mW under the goal.

Release
-------

Release 2.1 is commit 7b8b1bf, the records of run rel21 on top of commit
9581843. The release run at that commit on rel21's build (``signoff run
signoff/roi_engine_120.toml -j 10 --release``, 23 minutes) compared the lock
and the record::

   PASS  record       16 of 16 items passed
   SIGNOFF PASS roi_engine_120: 30 passed; not applicable: frozen, rebuilt, levels, faults

At release the extra run ``queuedcrc`` does not count, so the mutants check
caught 28 of 30 and 17 of 20, against bars of 26 and 14.

The kit's extra DRC rules, which whole runs of this size leave out, ran on
the GDS of run rel21, the released one (``make drc-extra`` in rel21's build,
78 minutes)::

   PASS  drc          3 of 3 items passed, 4658 s
         note: density was not checked

CI (``.ci/run``) on a clean clone of commit 7b8b1bf with an empty environment
passed its seven steps in 520 s.

What was not done
-----------------

- The leaf buffer sizes of the clock tree and the extrapolator's pipeline
  were left as they are (above).
- The hold cells of the release are 149 more than in release 1.2, and their
  count moves by hundreds between runs with small changes. The matcher's
  spread lies between its gate groups and was not traced further.
- The track inputs now need up to 1.26 ns of hold from outside at the slow
  corner, against 0.43 ns in release 2.0, because the configuration
  registers behind them load through clock gates without a hold multiplexer.
  Sign-off holds them to the interface's budgets and passes.
