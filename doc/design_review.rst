Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. Each finding below came with a
failing case. The plan was changed as stated, and the last column names the
testbench run or flow run that covers the case. A second set of cases, found by
reading the plan and the requirements, follows in the same form.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Frames tied to events by their position in the lane: one lost frame or
       one trigger without a track packet shifts the lane against every later
       event.
     - serious
     - Frames are assigned by the trigger number in their descriptor. Older
       frames are discarded and counted, a newer frame closes the lane's slot
       as missing. The receiver keeps one FIFO word free for a descriptor. One
       track packet per trigger, also with no track.
     - bench runs ``errors`` and ``overflow``
   * - Admission to the event bank by raw length: a later frame that would
       reduce to a few words is refused, and the sorter stalls to the timeout.
     - serious
     - Admission on the space actually written; reads stop at the admitted
       space, and the frame in progress is closed as truncated and flagged.
     - bench run ``overlimit``
   * - Lane resets crossed domains without a handshake: a one-cycle ``rst`` can
       be missed, a ghost frame appears, the Gray pointer jumps, and a stopped
       ``rx_clk`` never clears a synchronous reset.
     - serious
     - Reset handshake per lane, asynchronous assertion and synchronous
       release (held off by ``scan_en``), acknowledgement before the read side
       is cleared, ``rst`` held until every lane has acknowledged.
     - bench runs ``reset`` and ``lanereset``
   * - Frames over about 600 halfwords overflow the 1,024-halfword lane FIFOs
       at the full line rate, and the throughput window hides it.
     - serious
     - The frame-length limit at the full line rate is derived and stated (540
       halfwords). A longer frame is truncated with its descriptor.
     - bench run ``linerate``
   * - The event timeout could fire while a frame of the event was being
       written, so the output read a half-written bank.
     - serious
     - The timeout only stops new frames of the event; the frame in progress
       drains first. Missing sensors are flagged, a late frame is discarded and
       counted.
     - bench run ``timeout``
   * - The ROI bank was freed only after the ROI list had been sent, so list
       reads, the next merge and the first shadow load ran one after another.
     - serious
     - The ROI list is copied into the event bank in free write cycles, and the
       ROI bank is released once the event's last frame has been matched.
     - bench runs ``workload`` and ``config`` (ROI list on)
   * - Frames shorter than twice the ROI count stalled the hit path during the
       shadow load.
     - serious
     - Only valid entries are loaded, and the load is skipped for frames
       without hit words and for sensors over the limit. The bound
       L >= 2 (n + 2) is stated.
     - bench run ``short``
   * - A start-of-row word waited for a later kept hit and broke the eight-cycle
       latency.
     - minor
     - The start-of-row word is written at once and taken back if its row ends
       with no kept hit.
     - latency assertion in the rebuild RTL, bench runs
   * - The Metal1 rails were to be fed through Metal5 straps, but both layers
       are horizontal.
     - serious
     - Rails reach the TopMetal1 straps through stacked vias at every crossing.
       Metal5 straps only cross the SRAMs' Metal4 supply pins.
     - sign-off grid check, and the early check in CI
   * - The chip's TopMetal2 drop adds to the block's 3%.
     - minor
     - No change: the block is one level, and 3% is its own target from its
       supply pins. The integration notes state the assumed TopMetal2 feed.
     - sign-off IR run
   * - The count after the clock tree and repair is higher than at synthesis.
     - minor
     - The rule stands. The count is the first synthesis' logic cells, buffers
       and ties aside.
     - first synthesis count in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A write pointer published only at frame end jumps by many words, so
       several Gray bits change at once and the core can decode a value that
       was never written. The release pointer has the same fault when a frame
       is skipped.
     - serious
     - The lane publishes a Gray count of complete frames, which moves by one
       a frame, and the core locates frames by their descriptor lengths. The
       release pointer steps one word a cycle through skipped words.
     - the 2 ns bound on every Gray bit in the constraints and the project's
       pointer skew check; bench runs ``errors`` and ``overflow``, which skip
       frames while the lanes write. Zero-delay simulation cannot show a
       torn Gray value, so the single-step rule rests on the RTL structure
       (frame count and release pointer move by one)
   * - A bit error in a frame's trigger number makes it look newer than the
       filling event, so it closes the lane's slots and blocks the lane for
       many events.
     - serious
     - A newer frame waits and closes slots only if its CRC is good and it
       lies within ``WINDOW`` triggers ahead. Otherwise it is discarded,
       counted and flagged.
     - bench run ``errors``
   * - Hit data of over-limit sensors can fill the event bank and leave no room
       for the ROI list or the remaining frames' headers and CRCs.
     - serious
     - When an event opens, entries are reserved for its whole ROI list and for
       a header and a trailer of each of its eight frames. Hit words are
       admitted only into the remaining space.
     - bench run ``overlimit``

Release 1.1 change
------------------

The RTL change of release 1.1 (the queue of unloaded frames in ``hit_sorter``
and the cancelled lane reset in ``reset_ctrl``) was reviewed by a reviewer who
had no part in it and was given only the specification, the interface and the
change. The cases were worked through a small bench of the two changed modules
against models of the lanes, the matcher and the ROI banks written from the
specification. Each row below came with a failing case. The covering cases
were then added to the testbench and seen to fail on the RTL before the fix
(``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The lane reset marks were reloaded when an event was activated, and a
       held lane's sensors were closed while the event was active but not yet
       open. The queue lets an event be activated up to nine frames before it
       opens, so an event that opened after the bit was cleared closed the
       lane's sensors as missing and discarded its frames as bad.
     - serious
     - The marks are taken when an event opens, and a held lane's sensors are
       closed only in an open event.
     - bench run ``lanereset``, last case (event 0x0E41), which fails on the
       RTL before the fix with ``output word 2822 is 44000000``
   * - A lane shows its next frame about five cycles after the one in front of
       it was chosen, so a loaded frame behind an unloaded frame of its own
       lane is announced up to five cycles after the previous loaded frame
       started, and the interface's throughput statement is missed by as
       much.
     - moderate
     - The interface and the specification state the lane-head delay as a
       condition of the statement. A second descriptor register in each lane
       would remove it, which is more than this ECO changes, so it stays open.
     - bench run ``short``, case 19, against a bound that adds the delay
       (92 cycles against 96)
   * - Frames already chosen when the timeout expires are still read into the
       event, up to nine of them against two before the change, where the
       interface said that the timeout stops new frames from starting.
     - minor
     - The interface states that frames chosen before the timeout are read
       into the event.
     - bench run ``timeout``, last case (event 0x0810)
   * - The documents did not match the change in several places: the sorter
       still chooses a loaded frame while the queue is full; six, not seven,
       unloaded frames stand between two loaded frames of one event; the
       specification and the interface gave different events for the lane
       reset marks; a cancelled reset keeps the frames but not their timing;
       the 5,000-cycle figure for a sure lane reset was not derived.
     - minor
     - The specification and the interface were corrected as listed.
     - review of the documents only

Release 2.0 change
------------------

Release 2.0 moved four pin groups along their edges to close the paths from
port to port at 8.333 ns (``rst`` to the west end of the north edge, the flags
to its east end, ``trk_ready`` and ``out_ready`` to the top of the west and
east edges). No RTL, pipeline or latency changed. A reviewer who had no part
in the change was given the specification, the integration notes, the
constraints and the change, worked the moved ports' paths through static
timing of the routed first pass at both corners, and reported these faults.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The routed first pass failed setup on ``rst`` to ``trk_ready`` by
       0.175 ns at sign-off. Now 210 um long, the path read as a hold miss in
       the router's timer, and the shift hold round, which does not see
       functional setup, replaced the port buffer with a 0.648 ns delay cell.
     - serious
     - The shift rounds keep the cells and nets of port paths with under 1 ns
       of functional setup slack (commit f666433).
     - run speed-2, setup +0.329 ns on the path at sign-off
       (run record *Speed grade 120 MHz*)
   * - ``rst`` to ``trk_ready`` must take more than 0.05 ns at the fast corner
       and less than 0.673 ns at the slow one. Routed bare it left +0.065 ns
       for hold at sign-off, and the router's timer read that as a miss it
       could not repair.
     - moderate
     - One ``sg13g2_buf_1`` ahead of the port buffer, kept out of later
       repairs (commit f724533), and port-to-port paths left out of the
       flow's miss test.
     - run speed-3, +0.161 ns setup and +0.133 ns hold at sign-off
   * - The integration notes gave the pins of release 1.2 and said nothing of
       the moves, and the interface claimed that the block serves a chip at
       115 MHz without saying that the pins moved.
     - moderate
     - Integration notes, section Release 2.0, with every moved pin and its
       reason, and the Pins table of release 2.0. The interface names the
       pin change.
     - review of the documents only
   * - The flag move has no timing need: at release 1.2's places the flags
       passed routed sign-off timing by +0.161 ns at 8.333 ns, though they
       missed on placement estimates.
     - minor
     - The move is kept as a margin choice and recorded with these figures
       (+0.204 ns after the move).
     - run record *Speed grade 120 MHz*, section Review of the pin moves

Release 2.1 change
------------------

Release 2.1 put 102 clock gates on register banks that hold their value in
most cycles, each enabled with the bank's old load condition, and made the
single-port SRAM wrappers hold their write and read enables low with the
macro enable. A reviewer who had no part in the change was given the
specification, the interface and the RTL before and after, and worked these
cases through it: the first cycle after an enable rises and falls, reset and
``rst`` during gated cycles, scan shift and capture, a lane reset, the ROI
list, the sorter's wait queue and the event banks held while another fills,
and every access of the SRAM wrappers. The old and new RTL ran side by side
on the twelve bench runs and 36 random runs, in two and four states, with
1,146 internal signals compared in every cycle, and every gate was pulsed in
shift. One fault was found.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - In the bench's ``reset`` run, ``rst`` pulses while the reassembly sends
       a data frame. The gate of the sequencer address was enabled by
       ``seq_step`` alone, so the address stepped from 0x05b to 0x05c in a
       reset cycle, where the old code held it, and the event banks' read
       address differed for 518 cycles. No port showed it, because the macro
       enable stayed low and every read state reloads the address.
     - minor
     - The gate's enable is ``!rst && seq_step`` (commit 9581843).
     - An assertion in ``reassembly`` that the address holds through a reset
       cycle. It fails the ``reset`` run on the RTL before the fix (at
       44,066 ns) and passes after.

The reviewer also pointed out, without a fault, that the enables of the
sorter's head address gates come through its frame choice, 24 cells deep,
and read -0.17 ns on the synthesis estimate with ideal clocks. Routed, the
gating checks of release 2.1 (run rel21) keep at least +0.830 ns of setup
(``u_track_in.u_control_gate``, fed from the track port) and +0.246 ns of
hold at sign-off, and the head address gates +1.58 ns of setup. The
specification now lists the RTL changes of release 2.1 with their reasons.

Release 2.2 change
------------------

Release 2.2 adds spare cells to the layout and a metal-only ECO stage that
uses them. A reviewer who had no part in the change read the specification's
section Spare cells, the place and clock tree stages and the ECO stage, and
worked five fixes through them on the routed database of the release
candidate: a flag condition inverted (one XOR2), a missing term in a compare
(a NAND2 and a MUX2), one more register bit on a spare flop with its clock,
reset and scan, a hold fix on a patched path, and an 18-gate fix in the
middle of the merger array. The first, second and fourth went through with
no routing violation and the block's slack unchanged; the first also passed
sign-off's frozen, timing and routing checks. Five faults were found.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A register bit on a spare flop: the stage stopped with a Metal1
       spacing violation between the flop's new output wire and the delay
       cell abutting it. Every one of the 184 spare flops had a
       ``dlygate4sd3_1`` against its output side, and held nets cannot make
       way, so no spare flop could be used.
     - serious
     - Each spare is followed by one free site, and each spare flop and
       clock gate by two, where no cell but fill fits (commit ebe3f9e). The
       base layers change, so the layout of release 2.2 was built again.
     - The one-flop patch of the trial (``tests/eco_trial/spare_flop.patch``)
       on the rebuilt candidate: routed with no violation, clocked by
       ``core_clk``, and the scan shift check passes on the new chain list
       (run record *Metal-only ECO trial*, section Review cases); on the
       release layout sign-off's frozen, equiv, timing and routing checks
       passed (run metal-4).
   * - The 18-gate fix in the merger: the cells were mapped from the middle
       of every pin on their nets, so a chain walked to clusters 394 to 510 um
       from the register while nearer spares stayed free, and the stage
       wrote a layout at -7.08 ns of setup without failing.
     - moderate
     - Cells are mapped from the cells that they join, a spare beyond the
       280 um bound stops the stage, and a patched endpoint that misses setup
       or hold fails it after its outputs are written (commit 7216c06). The
       patch's own inputs lie 64 to 523 um apart, so its cells still reach
       distant clusters, and the stage now fails on it.
     - Cases review-1 to review-5 before and after the change, and a patch
       of eight XOR2 cells that stops at the bound (section Review cases).
   * - Using a spare flop took steps that were not written down: the cluster's
       gate enable, the scan splice and the chain list had to be done by
       hand, and no step wrote the new chain list for the scan shift check.
     - moderate
     - The stage requires the flop's reset net, moves the gate's enable to the
       cluster's tie-high cell, splices the flop into the nearest chain and
       writes the chain list beside the layout, and fails when the timer sees
       no clock at the flop (commit 7216c06). *Integration notes*, section Release 2.2 (ECO stage).
     - The one-flop patch above. The scan shift check fails on the old chain
       list (chain 11) and passes on the new one; a flop patch without a
       reset net stops the stage.
   * - The README gave four as the default thread count, and the Makefile
       has eight.
     - minor
     - README corrected (commit 5ae48bc).
     - Reading.
   * - The run record of the trial cited commits of a branch that was not
       merged as such.
     - minor
     - The record names the commits of main (commit 5ae48bc).
     - Reading.

Release 2.3 change
------------------

Release 2.3 adds ``CONTROL`` bit 1, ``KEEP_ALL``, as a metal-only fix on
release 2.2's routed database: the RTL patch, the gate-level patch on spares,
and the ECO stage's run eco2-2 (11 spares, 35 nets rerouted, no cell added). A
reviewer who had no part in the change read the interface and specification
sections, the four patches, the stage and its report, and worked the cases
below through them on the routed netlist of eco2-2, tracing the new nets by
name. ``keepall`` was played on the patched RTL and on the routed netlist
(3,008 words, the same frame outcomes on both), the scan shift check and the
four-state reset run were made on the new netlist, and the new paths were
timed in both modes at both corners in the router's timer. No fault was found
in the new logic or its timing. Two moderate and two minor faults were found
around it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A one-flop patch placed by cluster 23 on release 2.3's database mapped
       onto that cluster's second flop, moved the cluster gate's enable from
       ``hs_valid & hs_first`` to the logic one and passed. ``frame_keep_all``
       would then load in every cycle, so a write while a frame is reduced
       could split the frame. Cluster 5 had the same trap for
       ``cfg_keep_all``. The stage counted a flop free whatever drove its
       clock gate.
     - moderate
     - A spare flop whose cluster gate has its enable or test enable off the
       tie-low net is taken, and the stage refuses to move such a gate's pins.
       The spare report and the floorplan check count those flops as taken
       (15 spares taken on eco2-2).
     - The same one-flop patch on eco2-2's database (run eco2-r1) now maps to
       cluster 43.
   * - ``make eco2-equiv`` was declared with no rule and exited 0 having done
       nothing, and the Makefile named a netlist mode of ``eco2-bench`` that
       did not exist, so ``keepall`` had not been played on a netlist.
     - moderate
     - The empty target is gone: the equivalence of the ECO's netlist with
       the patched RTL and its synthesis is sign-off's equiv and rtl on level
       ``roi_engine_eco2``. ``eco2-bench`` gained a netlist mode
       (``ECO_BENCH_NETLIST``).
     - Sign-off of run rel23, equiv and rtl; ``keepall`` on the routed netlist
       of the ECO.
   * - With ``KEEP_ALL`` at 1 an event's frames are cut by the event bank once
       its hit data exceed 496 entries less one a listed ROI, about eight
       frames of 240 halfwords, well under what the lanes carry. The
       interface said the bit keeps every hit word and did not give the bound,
       and no case cuts a frame with the bit at 1.
     - minor
     - *Interface of the ROI engine*, section Keeping every hit, states the
       bound and that cut frames are flagged as usual. The cut itself is
       release 2.2's path for a sensor over the limit.
     - Reading. No ``keepall`` case cuts a frame with the bit at 1; the
       testbench notes list it as not covered.
   * - The documents described the first run eco2-1 and the stage before
       release 2.3: spare buffers about every 500 um where eco2-2 takes four
       ``inv_1``, and a spare flop's gate moved to the tie-high cell with its
       test enable low.
     - minor
     - Specification, sections Release 2.3, Kinds and Clock and scan of the
       spare flops, and *Integration notes*, section Release 2.2 (ECO stage),
       corrected.
     - Reading.

Cases worked and found correct:

- A write right before an event's track packet. The write loads
  ``cfg_keep_all`` in the cycle after its word is taken, and a frame reaches
  the matcher only after its event's tracks are merged, so every frame of the
  event and its flag 4 take the new value. Event 0x1112 of ``keepall`` shows it
  on the RTL and on the netlist.
- A write while a frame is reduced. ``_00941_`` is an AND2 of ``hs_first`` and
  ``hs_valid`` and drives only the new gate's enable; the gating check leaves
  +6.598 ns of setup (slow) and +0.319 ns of hold (fast). The first word
  carries no hit, so from the second word on ``dec_over`` reads the value the
  first word loaded. The two writes of ``keepall`` land 24 and 18 cycles into
  a frame, and every frame matches one whole outcome, in order.
- ``rst`` with the bit at 1. The gate enable ``_03572_`` is the control gate's
  own, which includes ``rst``, and the D net ``_24364_`` is ``trk_data[1]``
  with ``rst`` masked, shared with bit 1 of six other registers. The write in
  the first cycle that ``trk_ready`` allows takes effect (event 0x1158).
  ``frame_keep_all`` has no reset, but ``rst`` clears ``hs_valid``,
  ``dec_hit`` and the lanes, so every hit after ``rst`` follows a first word
  that reloads it (event 0x1148).
- Scan. The new flops sit in chain 14 after ``u_track_extrap.intercept_u[0][10]``
  and in chain 8 after ``u_hit_match.g_entry[14].shadow[10]``, on the rising
  edge of ``core_clk``, and each gate's test enable is on a ``scan_en``
  buffer net. The scan shift check passes 16 of 16 chains on the new chain
  list, and fails chains 8 and 14 on release 2.2's.
- A sensor over the limit with the ROI list on. Only ``dec_over`` takes the
  bit; events 0x1100 and 0x1101 show the over mask, 24 ROIs and the list frame
  unchanged.
- The new long nets. The repeaters run at 0.68 to 0.88 ns of slew and 0.113 to
  0.132 pF at the slow corner (limits 2.507 ns and 0.3 pF). The control gate's
  enable lost 0.135 ns of setup to the new load (+0.536 to +0.401 ns) and bit 60
  of the output queue 0.233 ns to the new MUX2 (+0.577 to +0.344 ns). The
  port paths into the new flop and its enable leave +1.684 and +0.831 ns of
  setup and +0.368 and +0.448 ns of hold, ``keep_all`` into the matcher and the
  reassembly +5.244 and +2.986 ns, and the new chain links +0.167 and +0.221 ns
  of shift hold.
- The four-state reset run on the new netlist. With a 20-cycle ``rst`` it
  passes and ``keep_all`` is 0 from the second reset cycle. With a one-cycle
  ``rst`` it fails as on release 2.2's netlist, because the lane
  acknowledgement synchronizers have no reset (*Integration notes*, section
  Release 2.3), and the new flops change nothing there.
- The bit-60 MUX2 selects ``keep_all`` for header item B alone, and the old D
  net drove only the four moved pins; the old D net of ``dec_over`` had no
  other load; the spare gates of the repeaters' clusters stay held off.

Release 3.0 change
------------------

Release 3.0 is a full-layer respin of release 2.3. It takes ``KEEP_ALL`` into
the RTL source, clears the lane acknowledgement synchronizers
(``g_lane[*].u_lane_rx.u_ack_sync``) asynchronously from ``ack_clear``, which
is ``rst`` registered once and ANDed with ``~scan_en``, returns to a one-cycle
``rst`` at power-up, and changes the spare clusters: each cluster's tie-high
cell drives its spare flops' ``RESET_B``, and in each lane one cluster clocks
its two spare flops from ``rx_clk<lane>`` with its clock gate held off on
``core_clk``. The review read the RTL difference against release 2.3's
patched RTL, the 3.0 RTL of ``reset_ctrl``, ``lane_rx``, ``sync_bits`` and
``reset_sync``, the ``KEEP_ALL`` logic in ``track_in``, ``hit_match`` and
``reassembly``, and the spare change to the settings, place and clock tree
stages as proposed for release 3.0 (not yet on this branch). It also read
*Interface of the ROI engine*, sections Configuration registers, Keeping
every hit, Event bank limits and Resets, the specification's sections Reset
and crossings, Registers without a reset, Release 2.3, Release 3.0 and Spare
cells, *Integration notes*, sections Scan and Reset, both constraint modes,
the crossing entries of the sign-off configuration, the scan swap and the
chain stitching of the place stage, the metal-only ECO stage's spare search,
flop handling and chain splice, the spare report and the floorplan check's
spare and scan items, the bench list and the test generator. The cases were
worked by reading alone. No simulation, flow step or sign-off check was run
for this review, and the worktree holds no 3.0 layout. Not read: the sorter,
the rebuild and the reassembly beyond the flag byte, the scan shift bench, the
lane capture script beyond its capture and insertion items, and the sign-off
command's own crossing rules. One serious, two moderate and three minor
faults were found.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - ``KEEP_ALL`` is in 3.0's source (commit 26553d6), but no run of the
       release sets it. The ``keepall`` bench case and the model's
       ``KEEP_ALL`` left main with the ECO 2 chain (commit 3583565). The twelve
       bench runs of the bench list and the extra ``queuedcrc`` run never
       write ``CONTROL`` bit 1, the reference model has no ``KEEP_ALL``, and
       the test generator's lane reset writes ``CONTROL`` as bit 0 and
       ``LANE_RESET`` alone, so it would clear the bit. A fault in
       ``frame_keep_all``, in its OR into ``dec_over`` or in event flag 4 of
       3.0's RTL or netlists would pass every bench run and the gate-level
       check, and sign-off's mutants in that logic would survive. Only the
       equivalence of the netlists with the RTL, and release 2.3's run on its
       patched copy at 2.3's commit, stand behind the function.
     - serious
     - Fix: the ``keepall`` run, the model's ``KEEP_ALL`` and the bench
       changes of release 2.3 in main's testbench (commit 0bd681e), with the
       new case sets ``keepflag`` (writes during reduction and while a header
       is held; flag 4 tied to how the frames were rebuilt, and writes with a
       ``LANE_RESET`` bit that carry or drop bit 1), ``keepbank`` and
       ``keepedge`` (kept hits against the bank space); ``keepall,keepflag``
       and ``keepbank,keepedge`` are sign-off runs (*Top-level testbench*).
     - Covered by: sign-off's bench and gate-level checks in run rel30
       (the twelve runs on the RTL and on the synthesized and routed
       netlists), coverage 100% / 100%, mutants 28 of 30 / 17 of 20 at the release (29 of 30 with the extra run queuedcrc).
   * - The floorplan check's spare count (``used_spares``) treats a spare
       pin as idle only on a net named ``spare_c<N>_tie<digits>`` or
       ``spare_c<N>_clock``. The new tie-high net is ``spare_c<N>_tiehi``, so
       on 3.0's placed layout every spare flop (``RESET_B``) and every
       tie-high cell (``L_HI``) counts as taken by a fix, three cells in
       every cluster. The item "spares within reach" then finds no free
       ``sg13g2_sdfrbpq_1`` and no free ``sg13g2_tiehi`` and fails, and the
       280 um bound for spare flops is no longer measured.
     - moderate
     - Fix: the spare report counts a spare input on the tie-high net as
       idle, and only a clock gate's enable there as taken (commit 48dfa3a);
       from commit eaa4e1c the tie-high cell loads two spare NAND inputs and
       the spare flops stay on the tie-low net.
     - Covered by: the floorplan check (40 of 40) and the spare report on run
       rel30's layout; the report fails on a clock gate enabled from the
       tie-high net, as after the trial fix of run metal-6.
   * - A spare flop on a lane clock counts as free in the metal-only ECO
       stage, because its clock net is driven by a buffer of the lane tree
       and the stage's held-gate test passes any clock net whose driver is
       no spare clock gate. The stage maps flops by distance alone, so a
       ``core_clk`` register fixed in a lane's core side (the FIFO read
       data, the release pointer, the count or acknowledgement
       synchronizers) maps onto the lane cluster beside it. The stage then
       looks up ``GATE`` and ``SCE`` on the lane tree's buffer and stops on a
       script error, or stops with "no clock gate drives" where the flop sits
       on the port net. A register in a lane domain, the purpose of the
       change, cannot be made at all: the stage requires ``core_clk`` at
       every new flop and splices it into a ``core_clk`` chain, which would
       mix clocks in a chain against the shift constraints.
     - moderate
     - Fix: the stage maps a flop only onto spare flops of the clock that
       the patch names (``clock=``, ``core_clk`` by default), takes no clock
       gate for a lane flop and splices it into its lane's chain after a
       rising-edge flop, and stops on a new flop whose D cone holds a
       register of another clock (commits d9922c6 and 3134f7f).
     - Covered by: run lane-flop-1 (a flop on ``rx_clk2`` into lane chain 2,
       scan shift 16 of 16) and the same patch without ``clock=``, which
       stops the stage; both on run spares-5's layout (run record *Spare
       cells and release 2.2*), not rerun on the release layout.
   * - A change of ``scan_en`` with ``ack_clear`` at 1 (for example shift
       entered while ``rst`` is high, or a capture whose shift data left a 1
       in ``ack_clear``) asserts or releases the clear of both
       ``u_ack_sync`` flops at the ``scan_en`` edge, asynchronously to
       ``core_clk``. The path from ``scan_en`` to their reset pins is a
       constant in both constraint modes and is timed in neither, as for the
       lane reset synchronizers. A release near a ``core_clk`` edge can leave
       a flop metastable or lose the first shifted bit. *Integration notes*,
       section Scan, gives no rule for ``scan_en`` edges against the clocks,
       and does not say that the acknowledgement synchronizers are held off
       in shift or that ``rst`` must follow shift before functional use.
     - minor
     - Fix: *Integration notes*, section Scan, states the three rules
       (commit 176d98b).
     - Covered by: reading only; no run raises ``scan_en`` with ``rst`` high.
   * - The specification's sections Kinds and Clock and scan of the spare
       flops still describe release 2.3's spares: the tie-high cell stands
       free, a spare flop's reset is held active so that its output is a
       known 0, and the lane clusters' flops sit behind their gates on
       ``core_clk``. With the 3.0 change a spare flop behind a held-off gate
       has its reset released and is never clocked, so its output is unknown
       in a four-state run of the routed netlist (it drives nothing), and
       eight flops run on the lane clocks. Section Release 3.0 lists no flow
       change, and the ECO stage's comment on the logic one still says that
       the tie-high cell has no connection.
     - minor
     - Fix: the specification's spare sections and section Release 3.0
       describe release 3.0's spares (commit 73128cc), and the ECO stage
       takes its logic one from the tie-high net (commit d9922c6).
     - Covered by: reading, and the ECO trial of run metal-6 (logic one from
       the tie-high net, ``cells_added`` 0).
   * - *Interface of the ROI engine*, section Keeping every hit, says that with
       the bit at 1 every flag and counter other than the kept hits is
       unchanged, and two paragraphs later that an event whose kept hits
       exceed the bank space has its frames cut and flagged truncated. Such
       an event differs in the truncated-frame mask of header word 1 and in
       ``flag_overflow``.
     - minor
     - Fix: the section says that the flags and counters follow the kept
       frames (commit bc05211); section Event bank limits gives the cut as
       the engine has it (commit a30dba0).
     - Covered by: ``keepbank`` and ``keepedge``, whose cut events must show
       the truncated frames in header word 1 and ``flag_overflow`` (run
       rel30).

Cases worked and found correct:

- A one-cycle ``rst`` at power-up with every register unknown. Edge 0 sets
  ``ack_clear``, ``core_rst`` and every ``lane_rst_req``. The clear holds both
  ``u_ack_sync`` flops at 0 until just after edge 1, the sequencers wait in
  ``RESET`` on ``all_acked``, the first stage takes the lane reset state at
  edge 2, and the requests fall at edge 4 and ``core_rst`` at edge 5, as
  section Registers without a reset gives them. ``ack_clear`` is unknown only
  before edge 0.
- A one-cycle ``rst`` while frames arrive. The lane domains enter reset
  asynchronously from edge 0, ``core_clear`` holds the frame count
  synchronizer and the release pointer from edge 1 until the acknowledgement
  falls after the lane's release, and the cut frame is lost whole, as section
  Resets states. The clear adds no path into the lane.
- ``rst`` during a lane reset, and ``rst`` with a lane clock stopped. The lane
  reset state stays high, the acknowledgement is cleared and comes back two
  edges later, and the sequencers complete the engine reset. A lane whose
  clock is stopped waits in ``RELEASE`` and stays held until its clock
  returns, as in release 2.3. ``LANE_RESET`` with a
  stopped clock does not touch ``ack_clear``.
- The crossing. The first stage's D is still the lane reset state with no
  core gate in front of it, the clear acts on the reset pins, and
  ``ack_clear`` is a ``core_clk`` register, so the clear is a same-domain
  path whose recovery and removal are timed in the functional mode. The
  ``scan_en`` AND in front of the lane reset state is release 2.3's, and the
  crossing entry of the sign-off configuration still names the right start
  and end.
- Scan. ``ack_clear`` and both ``u_ack_sync`` flops are ``core_clk`` scan
  flops. The place stage stitches each ``stage1`` straight into its own
  ``stage2`` and stops when a chain would end on a first stage. In shift the
  clear is a constant 0, so shift data in ``ack_clear`` reaches no reset pin,
  and recovery and removal have no arc there.
- ``KEEP_ALL`` in the RTL against release 2.3's patched RTL. The register,
  its load with a frame's first word, the OR into ``dec_over`` and flag 4 at
  header queueing are unchanged, a write during reduction leaves each frame
  wholly one way, ``rst`` clears ``cfg_keep_all``, and the bank overflow takes
  the sensor-over-limit path. This rests on reading and on release 2.3's
  runs only (first fault above).
- Spare flops on a lane clock in timing and crossings. ``D``, ``SCD`` and
  ``SCE`` sit on tie-low nets and ``RESET_B`` on the tie-high net, and ``Q``
  is open, so no data path and no crossing starts or ends at them, and they
  are on no chain. They add one sink a lane to the tree, next to the capture
  flops. Whether this moves a lane's insertion, capture skew or capture hold
  was not judged in the review, because no 3.0 layout was at hand. On run
  rel30's layout (where ``RESET_B`` is back on the tie-low net, commit
  eaa4e1c) the lane capture report passed 42 of 42 (capture skew at most
  0.042 ns, spread at most 0.151 ns, windows at least +1.847 ns) and
  sign-off's clock and timing checks passed.

Release 4.0 change
------------------

Release 4.0 lays out release 3.0's netlist again in a 2:1 outline of at most
80% of 3.0's die area (specification, section Release 4.0 floorplan). The
review came from outside the floorplan work and read the requirements, the
plan note of the compact derivative, the specification's floorplan plan, and
the first placement of that plan (trial c3): its picture with the cells
shaded by unit, its placement-stage global-route congestion map and report,
its worst setup paths and path classes at the slow corner, the macro and pin
reports, the settings and the power grid stage, with release 3.0's layout
picture and congestion map beside them. It read part of the spare report and
of the floorplan check, release 3.0's LEF and the two-port SRAM's LEF for the
pin order. It read no netlist, no hold report and no routed result, and ran
nothing. Figures are placement estimates with ideal clocks. Two serious and
three moderate faults were found; the review stopped at five.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Reassembly cells fill the north band above the upper event bank, the
       37 um gap under the lower one and the 40 um corridor east of both. No
       wire crosses an SRAM north to south, so their wires reach the bank
       pins down the corridor or round the upper bank's north-west corner:
       160 corridor gcells overflow vertically (435 tracks, y 655 to 986 um),
       the largest overflow of the placement, on the unit of the worst
       register path (event bank read, +0.271 ns) and on the ``out_ready``
       wire that the corridor exists for (``out_ready`` to the flags +0.354
       ns). Release 3.0's corridor and north-east band are nearly empty.
     - serious
     - Fix: a soft placement blockage over the corridor beside the event
       banks, and the lower bank four rows down (next row), so that the gap
       under it holds no row (commit 28b2bef). The band above the banks stays
       open to cells: it is where the reassembly's output side meets the
       flags, and the bypass stage there needs its neighbours' wires no more
       than in 3.0.
     - Covered by: trial c4, whose corridor shows no overflow at placement
       (731 tracks over in all, 929 in c3) and whose ``out_ready`` paths met
       at sign-off (``--only slack,electrical``: setup +0.235 ns, ``rst`` to
       ``trk_ready``); the release run's figures in the run record *Compact
       derivative, release 4.0*.
   * - The event bank channel's west mouth overflows horizontally (79 gcells
       at x 1,570 to 1,606 um, y 770 to 864 um, 22 to 26 tracks used of 19 to
       22) and 61 gcells vertically on its approach, with the rebuild's write
       data, the reassembly's ROI list copy and merger nets. Merger, sorter
       and track cells stand in the channel rows that the plan keeps for the
       reassembly's read registers and multiplexers, on the worst register
       path (+0.271 ns; an ``a22oi_1`` drove 58 fF over 284 um of this
       channel in trial c1).
     - serious
     - Fix: the channel widened from 110 to 126 um at no cost in area, the
       lower bank taking the rows of the gap under it (commit 28b2bef). The
       channel is not fenced to the reassembly: the placer offers no fence
       that holds through its timing-driven pass here, and the routed
       database is repaired for setup under 0.1 ns (commit ae9cd2d).
     - Covered by: trial c4: event bank read path +0.255 ns at sign-off
       (c3: +0.122 ns). The channel itself still overflows at global route
       (horizontal, x 1,730 to 2,250 um), which detailed routing closes with
       no violation; run record *Compact derivative, release 4.0*.
   * - The frame rebuild's cells reach into the mouth of the south-east
       FIFO channel (x 1,583 to 1,714 um, y 247 to 566 um), where lanes 2
       and 3 write their FIFOs and their clocks enter: 15 gcells overflow
       horizontally at x 1,690 to 1,740 um with ``rx_clk2``, ``rx_clk3``, the
       lanes' write data and the release synchronizers, against the lane
       skew and data spread budgets.
     - moderate
     - Fix: a 50 um soft placement blockage in front of both FIFO channel
       mouths (commit 28b2bef).
     - Covered by: trial c4 and the release run: the lane capture report
       (skew, data spread and window at both corners) and sign-off's clock
       checks; the mouths still show a few gcells of horizontal overflow at
       global route, which detailed routing closes.
   * - The lane-clock spare flops do not reach the lanes' write logic: one
       cluster a lane on its clock, all four at y = 39.8 um beside the lane
       pins, while each lane's write logic fills its FIFO channel along the
       whole 685 um pin edge, so a lane 0 register at the channel's west end
       lies about 920 um from the spare flop on its clock. The plan note asks
       for each lane's spare flops within the bound of that lane's
       registers, and the spare report bounds only the capture flops.
     - moderate
     - Fix: clusters on each lane's clock placed to cover all of the lane's
       registers, and the spare report fails a lane register beyond the
       bound (specification, section Spare cells).
     - Covered by: the spare report and floorplan check of the release run
       (run record *Compact derivative, release 4.0*, section Spares).
   * - Wires wrap round the upper ROI bank through the 10 um die margin: 24
       gcells overflow vertically at x < 15 um beside the bank (y 777 to 906
       um), and 17 more at its north-east corner, with the merger's nets,
       because the merger north of the bank reaches the channel round both
       ends. Release 3.0's congestion map shows the same strip, so the plan's
       reading of it (overflow only at the east mouth) was not quite right.
     - moderate
     - Fix: a 20.16 um corridor between the core's west edge and the ROI
       banks (commit 28b2bef); the open middle shrinks from 970 to 950 um.
     - Covered by: trial c4, routed with no violation; its global route
       still overflows in that corridor, by fewer tracks than the margin
       did in c3 (run record *Compact derivative, release 4.0*).

Not counted among the five: the first stage of each lane's reset
acknowledgement synchronizer takes its D through a ``nor2`` whose other input
is ``scan_en``. The RTL (``lane_rx``) holds the lane reset state off in
shift, as release 2.3 did, and the same gate stands in release 3.0; in the
functional mode ``scan_en`` is 0 by case analysis, so the crossing signal is
the lane reset state alone, and sign-off's crossing check passes on it. The
review noted it without reading the netlist; the netlist was read afterwards
(``_50912_``, inputs ``scan_en`` and the lane reset state). It is left as in
release 3.0, whose RTL 4.0 keeps. The review also found the supply grid
sound: the corridor beside the event banks has its TopMetal1 straps, and every
supply shape is connected.
