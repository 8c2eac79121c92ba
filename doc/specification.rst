Specification of the ROI engine
===============================

The ROI engine reduces the pixel data of one detector sector of the vertex
detector. It serves eight sensors of 768 rows by 250 columns, four on each of
two layers, through four DDR lanes, and keeps only the hits that fall inside a
region of interest predicted from the outer tracker's tracks. Each frame is
rebuilt with a new CRC-32, and each event leaves in trigger order behind a
header frame. The detector uses 40 concentrators, each with one engine.

The block is flat: one level, ``roi_engine``, in IHP SG13G2, with eight SRAM
macros and a planned 32,000 instances. The ports, formats, registers and the
behaviour seen at the ports are given in *Interface of the ROI engine*. This
document gives the structure, clocking, derived sizes and floorplan.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Drives
   * - ``core_clk``
     - 8.333 ns (120 MHz), also run at 8.695 ns (115 MHz)
     - chip clock tree, north pin
     - engine, SRAM read ports, bypass stages
   * - ``rx_clk0`` .. ``rx_clk3``
     - 20 ns, both edges
     - forwarded with each lane, south pins
     - lane capture, frame delineation, FIFO write port

The lane clocks are asynchronous to ``core_clk`` and to each other. There are
two modes: ``func``, and ``shift`` (scan shift with ``scan_en`` = 1, every clock
at 50 ns). Timing targets are setup and hold at the slow corner
(1.08 V, 125 C) with 5% OCV and hold at the fast corner, with 0.26 ns setup and
0.05 ns hold uncertainty.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Storage
     - Function
   * - ``lane_rx`` (x4)
     - ``rx_clk<i>``, FIFO read side on ``core_clk``
     - 2P 512x32 FIFO
     - DDR capture, frame delineation, CRC-32 check, word assembly, descriptor, Gray frame count, reset handshake
   * - ``track_in``
     - core
     - registers
     - packet parser, configuration registers, status request
   * - ``track_extrap``
     - core
     - pipeline
     - helix to intercept on both layers, ROI half-size, one track a cycle
   * - ``roi_merge``
     - core
     - 2 x 1P 256x48
     - two layer engines with a working set of four sensors by ``ROIS_PER_SENSOR`` rectangles, ping-pong ROI banks
   * - ``hit_sorter``
     - core
     - FIFO read side
     - event control, frame choice, FIFO reads, lane reset control
   * - ``hit_match``
     - core
     - registers
     - active and shadow ROI sets, two hits a cycle against every ROI
   * - ``frame_rebuild``
     - core
     - pipeline
     - drops outside hits and empty rows, new CRC-32, packs 64-bit words
   * - ``reassembly``
     - core
     - 2 x 1P 512x64
     - event banks, frame table, ROI list copy, header, list and status frames, output stream
   * - ``bypass_pipe``
     - core
     - 192 flops
     - two register stages

Wrappers hold every kit cell and macro: ``sram_2p_512x32``, ``sram_1p_256x48``,
``sram_1p_512x64`` (``A_DLY`` and ``B_DLY`` tied to 1, BIST inputs tied off),
``clock_gate`` (``sg13g2_slgcp_1``), ``sync_bits`` (two-flop synchronizer) and
``reset_sync`` (asynchronous assertion, synchronous release).

Clock gating
~~~~~~~~~~~~

A register bank that holds its value in most cycles is clocked through its own
``clock_gate``, whose enable is the bank's load condition, with the synchronous
reset added where the bank has one. The gate is a latch gate, so a bank loads
at exactly the edges where the same enable would have loaded it through a hold
multiplexer. ``scan_en`` opens every gate, so shift sees a free clock. Gated
banks are:

- the ROI entries of the merger and the matcher's active and shadow sets (one
  gate an entry, since release 1.0),
- in the reassembly, the event registers of each bank, the frame table (one
  gate a bank and sensor), the copy buffer entries, the output FIFO entries,
  the sequencer's address and counts and the output data register,
- in the frame rebuild, its pointers and CRC registers,
- in the sorter, the lane heads, the wait queue (one gate an entry), the event
  timer and close registers and the read position,
- the track parser's header and configuration registers, the merger's bank
  status and counts and the matcher's load registers.

Registers loaded in most cycles, single flops, synchronizers, the reset
controller and the lane clock domains have no gate. Since release 2.1 the
block holds 262 gates over 7,918 of its 10,849 registers.

Sizing parameter
~~~~~~~~~~~~~~~~

``ROIS_PER_SENSOR`` (16 to 32) sets the rectangles held per sensor in the
merger's working set and in the matcher's ROI sets. The ROI bank always has 32
entries per sensor. The value is chosen at the first synthesis so that the
logic cells come nearest 32,000. The first synthesis gave 41,350 logic cells
at 16 and 60,058 at 32, about 1,100 cells for each ROI, so we set 16. The
design is therefore 29% over the planned count, within the specification's
ceiling of 64,000 cells (run record *First synthesis and the choice of
ROIS_PER_SENSOR*).

Data path
---------

A lane receiver captures the rising-edge byte and the falling-edge byte of each
``rx_clk`` period, forms the halfword and writes two halfwords a word into its
FIFO. It writes a frame after one reserved word, and at frame end writes the
descriptor into that word and then increments a Gray count of complete frames.
The count, not the write pointer, crosses into the core domain, so each change
moves one bit. The core locates frames by the lengths in their descriptors.

Descriptor word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:16]
     - trigger number (H1)
   * - [15:6]
     - halfwords stored, 0 to 1020
   * - [5]
     - format error
   * - [4]
     - layer (sensor bit 2)
   * - [3]
     - CRC good
   * - [2]
     - truncated (the stored halfwords hold no CRC)
   * - [1]
     - frame has at least one hit word
   * - [0]
     - a frame before this one was lost

The core returns a release pointer of 10 bits (9 address bits and a wrap bit),
in Gray code. It advances by one word a core cycle towards the start of the
next unread frame, including when a frame is skipped, so that the lane never
sees a multi-bit change. The lane compares it with its write pointer and keeps
one word free.

The sorter keeps the next descriptor of each lane. It chooses the next frame of
the filling event among the lane heads, lowest sensor first, and reads it one
word a cycle. It announces the frame to the matcher one frame ahead, and the
matcher loads that sensor's ROIs into its shadow set, one a cycle. When the
announced frame needs no load, the sorter goes on choosing frames, holds those
that need no load in a queue of six, and announces the first loaded frame
behind them, so the load can run while the unloaded frames wait and are read. The frame starts when its shadow set is loaded (or no load is
needed), and the shadow set becomes active as the frame's first word enters
the compare stage.

Stages from FIFO read to event bank write:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Unit
   * - 0
     - FIFO read address
     - ``hit_sorter``
   * - 1
     - macro read data
     - ``lane_rx``
   * - 2
     - read register beside the macro, lane select
     - ``lane_rx``, ``hit_sorter``
   * - 3
     - decode
     - ``hit_match``
   * - 4
     - compare
     - ``hit_match``
   * - 5 and 6
     - keep flags and row reduction, compaction and CRC, packing
     - ``frame_rebuild``
   * - 7
     - bank write, straight from the rebuild's output register
     - ``reassembly``

The FIFO macro's read data settles about 6.5 ns after the clock at the slow
corner, so it is registered beside the macro before it crosses the die. The
latency is therefore 7 cycles, and 8 when a write that spans two entries, or a
frame start meeting the previous frame's last entry, waits one cycle in the
rebuild's hold entry. The limit of 8, which the back-pressure threshold sets,
is met, and an assertion in the rebuild checks that no write waits longer.
A start-of-row word is written at once and taken back (write
pointer, halfword mask and CRC state restored) when its row ends with no kept
hit, so no word waits for a later one.

Internal interfaces
-------------------

The units meet at the interfaces below, all on ``core_clk`` except where noted.

Lane to sorter (one set a lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (lane)
     - Function
   * - ``frames_ready[8:0]``
     - out
     - complete frames published by the lane, binary, after the synchronizer
   * - ``rd_en``, ``rd_addr[8:0]``
     - in
     - FIFO read, data on ``rd_data[31:0]`` one cycle later
   * - ``release_ptr[9:0]``
     - in
     - binary release pointer, steps by at most one a cycle
   * - ``lane_rst_req``
     - in
     - level; resets the lane domain asynchronously
   * - ``lane_rst_ack``
     - out
     - the lane domain is in reset, after the synchronizer

Sorter to matcher
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
   * - ``hs_valid``
     - a word of the current frame
   * - ``hs_data[31:0]``
     - two halfwords, the first in [31:16]
   * - ``hs_keep[1:0]``
     - halfword valid, bit 1 for [31:16]; CRC halfwords and padding are cleared
   * - ``hs_first``, ``hs_last``
     - first word (H0, H1) and last word of the frame
   * - ``hs_trunc``
     - with ``hs_last``: the frame was cut, in the lane or by bank space
   * - ``hs_sensor[2:0]``, ``hs_bank``, ``hs_crc_ok``
     - the frame's sensor, event bank and CRC status, steady over the frame
   * - ``hs_load``
     - the frame was announced with a load; only such a frame swaps the ROI sets
   * - ``next_valid``, ``next_sensor[2:0]``, ``next_bank``, ``next_load``
     - the next frame, its bank, and whether its ROIs must be loaded (held until ``next_ready``)
   * - ``after_valid``, ``after_sensor[2:0]``, ``after_bank``
     - a loaded frame behind an unloaded next frame and the unloaded frames queued behind it (held until the last of them is issued)
   * - ``next_ready`` (from matcher)
     - the shadow set holds the announced frame's ROIs; the frame may start

The announcement is a level. The sorter raises ``next_valid`` with
``next_sensor``, ``next_bank`` and ``next_load`` and keeps all four steady
until it issues the announced frame's first word. While the next frame needs
no load, the sorter goes on choosing frames as usual. A chosen frame that
needs no load enters a queue of six entries behind the next frame. The first
chosen frame that needs a load is announced on ``after_valid``,
``after_sensor`` and ``after_bank``, and the sorter then chooses no more
frames until that frame is the next one. While the queue is full it still
chooses a loaded frame into that place, but no unloaded one. When the next frame is issued, the oldest queued frame becomes the next
frame with ``next_load`` low. Once the queue is empty, issuing the next frame
moves the announced loaded frame to ``next_valid``, ``next_sensor`` and
``next_bank`` with ``next_load`` high. The choice itself is unchanged (lowest
sensor among the lane heads of the filling event), so only its time moves
forward. A lane counts as busy, and its release pointer stays at its oldest
chosen frame, while any of its frames is queued.

The matcher loads the first announced frame that needs a load, which is the
next frame when ``next_load`` is high and otherwise the frame behind it. A
frame without a load is issued without waiting for the matcher. A loaded frame
is issued in a cycle in which ``next_valid`` and ``next_ready`` are both high.
``next_ready`` rises two reads before the shadow load ends, because the frame's
first word reaches the swap three cycles after it is issued. It answers only
when the loaded sensor and bank are those of ``next_sensor`` and
``next_bank``, so a ready left over from one frame, or given for the frame
behind, is never taken for the next. The two announced frames never share
both sensor and bank, because an event takes each sensor once and the events
in the hit path use different banks. The shadow set becomes the active set
when the loaded frame's first word (``hs_first`` with ``hs_load``) reaches the
matcher, and the next load starts in that cycle.

Matcher to rebuild
~~~~~~~~~~~~~~~~~~

The matcher passes the sorter's word two cycles later as ``hm_valid``,
``hm_data``, ``hm_keep``, ``hm_first``, ``hm_last``, ``hm_trunc``,
``hm_sensor``, ``hm_bank`` and ``hm_crc_ok``, with two more bits a halfword:
``hm_sor`` (a start-of-row word) and ``hm_inroi`` (a hit word inside an ROI of
its sensor, or any hit word of a sensor over the limit or, from release 2.3, of
a frame that started with ``KEEP_ALL`` set). Header halfwords have neither bit
set.

Rebuild to reassembly
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
   * - ``frame_base[b][8:0]``
     - first entry for frames in event bank b, after the ROI list reservation; steady while the event fills
   * - ``fr_wr_en``, ``fr_wr_bank``, ``fr_wr_addr[8:0]``, ``fr_wr_data[63:0]``, ``fr_wr_mask[3:0]``
     - bank write, one enable a halfword, halfword 0 in [63:48]
   * - ``fr_done``, ``fr_sensor[2:0]``, ``fr_bank``, ``fr_length[10:0]``, ``fr_trunc``, ``fr_crc_ok``
     - pulse after the frame's last write: its sensor, bank, rebuilt length in halfwords (CRC included) and flags

Every frame starts on a new entry. The rebuild keeps its own write pointer,
loaded from ``frame_base`` at the first frame after each ``ev_open`` of that
bank and advanced frame by frame. The reassembly reads ``bank_count`` to copy
the ROI list sensor by sensor.

Event control
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Function
   * - ``ev_open``, ``ev_bank``
     - sorter
     - pulse: the next event begins filling ROI bank and event bank ``ev_bank``
   * - ``ev_close``, ``ev_missing[7:0]``, ``ev_flags[3:0]``
     - sorter
     - pulse after the event's last word has left the sorter; missing sensors and event flags
   * - ``asm_ready[1:0]``
     - reassembly
     - event bank free for a new event
   * - ``space_low``
     - reassembly
     - the admitted space of the filling event is used up; the sorter ends the frame as truncated,
       and once it has cut a frame so it cuts every later frame of the event from its start
       (``space_cut``, held until the next ``ev_open``)
   * - ``bank_done[1:0]``
     - reassembly
     - pulse: the ROI bank is released (last frame matched, list copied)

ROI banks
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
   * - ``bank_full[1:0]``
     - the merger has written bank b, and it is not released yet
   * - ``bank_trigger[b][15:0]``, ``bank_list[b]``
     - the event's trigger number and ROI list request
   * - ``bank_count[b][s][5:0]``, ``bank_over[b][7:0]``, ``bank_total[b][8:0]``
     - valid entries per sensor, sensors over the limit, entries in total
   * - ``match_rd_en``, ``match_rd_bank``, ``match_rd_addr[7:0]``
     - shadow load read, data on ``roi_rd_data[47:0]`` one cycle later
   * - ``copy_rd_en``, ``copy_rd_bank``, ``copy_rd_addr[7:0]``, ``copy_rd_grant``
     - list copy read, taken in a cycle without a shadow load read

Bank entry ``{sensor, index}`` holds ``{12'h0, row_min[9:0], row_max[9:0],
col_min[7:0], col_max[7:0]}``. Entries 0 to count-1 of a sensor are valid.
Events use the banks in turn, 0, 1, 0, and so on.

Throughput
----------

Each lane delivers one halfword every 20 ns, so the four lanes offer 200 M
halfwords/s. The hit path takes two halfwords a core cycle, 240 M halfwords/s
at 120 MHz, so it is busy 83% of the time at the full line rate. A chip that
runs ``core_clk`` at 115 MHz gets 230 M halfwords/s and 87%, and the limits
below are derived at that slower clock, so they hold at both.

Frame-length limit at the full line rate. Let the four lanes send frames of L
halfwords in phase, sensor ``i`` and then sensor ``i + 4``. Each frame takes 20L
ns on its lane and 4.35L ns in the core. Lane 3's first frame is complete at
20L and is read last of the four, so it leaves at 20L + 4 x 4.35L = 37.4L, by
which time 0.87L of its next frame has arrived. The same holds for the second
frame. A lane therefore holds up to 1.87L halfwords plus two descriptors. With
1,022 halfwords usable, L <= 1,018 / 1.87 = 544, and we state 540 halfwords.

Shadow load bound: the matcher loads the next loaded frame's n ROIs one a
cycle from the swap of the previous loaded frame, and gives ready two reads
before the end, because the frame's first word reaches the swap three cycles
after the sorter issues it. The next frame therefore follows without a stall
after n + 1 cycles, which is within the stated n + 2, that is L >= 2 (n + 2)
for the loaded frame before it. A frame that needs no load (no hit words, no
ROIs, or over the limit) starts without waiting for the matcher.

A loaded frame behind up to seven unloaded frames is announced behind them, so
its load also starts at the swap of the previous loaded frame, provided that it
is a lane head by then. A lane shows its next frame five cycles after the one
in front of it was chosen, so a loaded frame behind an unloaded frame of its
own lane can start up to five cycles late. One event has eight sensors, so up
to seven unloaded frames of an event can stand in front of its first loaded
frame, and six between two loaded frames of one event. Across an event change
there can be up to fourteen. A loaded frame behind more than seven is
announced when the eighth unloaded frame in front of it is issued, and its
load then runs while the last seven are read. An unloaded frame of at least
four halfwords takes two cycles or more, so that load overlaps at least 14
cycles, and the frame stalls by at most n - 12 cycles beyond the interface's
statement, which only a sensor with more than 12 ROIs can reach.

Reset and crossings
-------------------

The only crossings are the Gray frame counts into the core, the Gray release
pointers into the lanes, the lane reset requests and acknowledgements, and
the frame data inside the FIFO macros. Each Gray bus passes a two-flop
synchronizer with a bit-to-bit skew of at most 2 ns.

.. list-table:: Crossings (the sign-off configuration names each)
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
     - Bound
   * - frame count, 9-bit Gray
     - ``frame_gray`` (``rx_clk<i>``)
     - ``u_count_sync`` (``core_clk``)
     - two-flop synchronizer, cleared synchronously by ``core_rst`` or the
       acknowledgement
     - 2 ns from clock to the first stage, so the bit-to-bit skew is under 2 ns
   * - release pointer, 10-bit Gray
     - ``release_gray`` (``core_clk``)
     - ``u_release_sync`` (``rx_clk<i>``)
     - two-flop synchronizer, cleared asynchronously by the lane reset
     - 2 ns, as above
   * - lane reset request
     - ``lane_rst_req`` (``core_clk``)
     - ``u_reset_sync`` (``rx_clk<i>``)
     - asynchronous assertion, release through two flops of the lane clock,
       held off by ``scan_en``
     - 2 ns to the asynchronous clear
   * - lane reset acknowledgement
     - ``u_reset_sync.stage2`` (``rx_clk<i>``)
     - ``u_ack_sync`` (``core_clk``)
     - two-flop synchronizer; from release 3.0 its flops are cleared
       asynchronously by ``ack_clear``, a ``core_clk`` register, held off by
       ``scan_en``
     - 2 ns to the first stage
   * - frame data and descriptors
     - FIFO write port (``rx_clk<i>``)
     - FIFO read port (``core_clk``)
     - inside the two-port SRAM; a word is read only after the frame count
       that covers it has passed its synchronizer
     - none needed

A lane reset is a handshake. The sorter stops choosing frames of the lane,
reads those it has already chosen, and then ``reset_ctrl`` asserts
``lane_rst_req``. A ``LANE_RESET`` bit cleared before that cancels the reset.
The lane domain is reset asynchronously and released synchronously to its own
clock, with ``scan_en`` holding the reset off in shift. Once the lane's reset
state has returned through a synchronizer as ``lane_rst_ack``, the core clears
its read pointer, release pointer and frame count. The lane counts as empty
until two cycles after the acknowledgement. ``rst`` asserts every
``lane_rst_req`` and keeps them until all four acknowledgements have returned.
While a lane is held, the sorter closes its two sensors as missing in the
filling event, but only once that event has opened, and only if it was open
at some time while the lane's ``LANE_RESET`` bit was set. An event can be
activated up to nine frames before it opens, so an event that opens after the
bit was cleared keeps the lane's frames.

Registers without a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst`` may be a pulse of a single cycle (*Interface of the ROI engine*,
section Resets). Call edge 0 the first ``core_clk`` edge that samples it high.
Edge 0 sets ``core_rst``, every ``lane_rst_req`` and ``ack_clear``. With
``scan_en`` low each lane domain enters reset asynchronously at once,
``ack_clear`` holds the acknowledgement synchronizers clear until edge 1, and
they take the lane reset state at edges 2 and 3. The sequencers release the
requests at edge 4 and ``core_rst`` falls at edge 5, so the units sample
``core_rst`` high at edges 1 to 5 and leave reset at edge 6. Every register
reset to a constant holds its reset value from edge 1, and the lane domains,
the DDR capture stage included, hold the lane reset.

The registers below have no reset, or in the case of ``reset_marked`` no
constant reset value. Apart from ``ack_clear`` and the bypass stages, none is
read except through a qualifier that is reset (a valid bit, a count or a
state), and each qualifier is set only at or after the edge that writes the
register. Until then an unknown value after power-up, or a stale one after a
later reset, reaches no port, control decision, flag, counter or crossing. The
SRAM macros hold no registers: their contents are read only under the lane
frame counts, the ROI bank status and the frame table, and their read outputs
go only into registers of the rows below.

3.0's synthesized netlist (the synthesis of commit 26553d6) holds 10,852
registers: 1,008 with an asynchronous reset, 981 with a synchronous reset to a
constant, 4 whose reset loads another register (``reset_marked``) and 8,859
without a reset. A register is counted without a reset when its reset pin is
tied inactive and, with ``rst`` and ``core_rst`` high, ``scan_en`` low and
every other input and register unknown, its D input is not a constant or its
clock gate is not open. ``ack_clear``, whose D input is ``rst``, is counted
with them. Each unit's count is that of its RTL less the bits that synthesis
removed as unused or constant: 28 product bits in ``track_extrap`` and
``ev_flags[2]`` in ``hit_sorter``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Count in 3.0's synthesized netlist
     - Qualifier
     - Why safe
   * - ``reset_ctrl``
     - ``ack_clear``
     - 1
     - none, loaded from ``rst``
     - Written at every edge with ``rst``: high from edge 0 to edge 1 after a
       one-cycle ``rst``, then low. It is unknown only before the first edge
       after power-up, and only clears the acknowledgement synchronizers.
   * - ``lane_rx`` (x4)
     - ``rd_data``, the FIFO read-data register
     - 128
     - ``head_arrive``, ``hs_valid``
     - Written every cycle from the macro. The sorter takes it only two cycles
       after a read it issued: as a descriptor with ``head_arrive`` and as
       ``hs_data`` with ``hs_valid``. ``core_rst`` clears both, and the
       lane's clear clears ``head_arrive``.
   * - ``bypass_pipe``
     - ``stage``, ``byp_out``
     - 192
     - none
     - A two-cycle delay of ``byp_in``, which the interface defines without
       ``rst``. It feeds no other logic; after power-up ``byp_out`` is unknown
       for two edges whatever ``rst`` does.
   * - ``track_in``
     - ``tk_word``; ``tk_trigger``, ``tk_list``
     - 49
     - ``tk_valid``, ``tk_begin``
     - ``tk_word`` is written every cycle and read only behind ``tk_valid``.
       ``tk_trigger`` and ``tk_list`` are written when a track header is
       taken, at least one cycle before that packet's ``tk_begin``; no word is
       taken before ``trk_ready`` rises after edge 6.
   * - ``track_extrap``
     - stage 1 to 3 data and products, ``ex_sensor``, ``ex_rect``,
       ``ex_trigger``, ``ex_list``, ``list_pipe``, ``trigger_pipe``
     - 429
     - ``valid_pipe``, ``begin_pipe``, ``end_pipe``
     - Written every cycle, each word beside its control bit in the reset
       pipeline. ``ex_valid`` is ``valid_pipe[2]`` and the hit term, so no
       unknown intercept can raise it.
   * - ``roi_merge``
     - ``packet_trigger``, ``packet_list``; bank status (trigger, list,
       counts, limit flags, total) of both banks; ``fetch_address``,
       ``write_address``, ``write_rect``; ``read_bank``
     - 234
     - ``state``, ``bank_full``, ``write_valid``
     - The packet registers are written at ``ex_begin`` in ``IDLE`` and copied
       into a bank's status at ``DONE``, the edge that sets its
       ``bank_full``; the status is used only for a full bank. The write
       registers are written every cycle and used with ``write_valid``.
       ``read_bank`` is written with each bank read and selects the read data
       one cycle later.
   * - ``merge_layer`` (x2)
     - ROI entries (4 sensors by ``ROIS_PER_SENSOR``); ``update_rect``,
       ``update_sensor``, ``update_select``
     - 4,812
     - ``count``, ``update_merge``, ``update_append``, ``update_over``
     - An entry is compared only below its sensor's count, which ``core_rst``
       and each clear set to 0, and an append writes the entry at the count
       at the edge that raises the count. The stage-2 registers are written
       every cycle and used only with the three reset decision bits or in
       ``WRITE``; ``update_select`` is 0 from edge 2.
   * - ``hit_sorter``
     - lane descriptors; head classes and ``class_bank``; fields of the next,
       after and waiting frames; fields and position of the frame being read;
       ``ev_missing``, ``ev_flags``
     - 459
     - ``head_valid``, ``class_valid``, ``next_valid``, ``after_valid``,
       ``wait_valid``, ``read_valid``, ``ev_close``
     - Each field is written at the edge that sets its valid bit (descriptor
       with ``head_arrive``, next, after and waiting frames with the commit,
       shift or promotion, the read frame with ``promote``), and the choice,
       ``lane_idle``, the release pointer target and the counters read it
       only under that bit. The classes are written every cycle and used only
       through ``class_valid`` for the filling bank, which is full.
       ``ev_missing`` and ``ev_flags`` are written at the edge that raises
       ``ev_close``.
   * - ``hit_sorter``
     - ``reset_marked``
     - 4
     - ``core_rst``, reset value ``cfg_lane_reset``
     - Its reset loads ``cfg_lane_reset``, which is cleared at edge 1, so it
       is unknown (or stale) after edge 1 and 0 from edge 2, three edges
       before ``core_rst`` falls.
   * - ``hit_match``
     - shadow and active ROI entries; ``row_current``; ``frame_keep_all``;
       decode and output data
     - 1,269
     - ``shadow_valid``, ``active_valid``, ``row_seen``, ``dec_valid``,
       ``dec_hit``, ``hm_valid``
     - The shadow entries that a load marks in ``shadow_valid`` are written
       by that load before its swap, which copies them into the active set
       at the edge that sets ``active_valid``; only entries marked there are
       compared. ``row_current`` is used once ``row_seen`` is set by a
       start-of-row word of the frame. ``frame_keep_all`` is written with each
       frame's first word, which holds no hit, and is used only with
       ``dec_hit``. The data stages are written every cycle and read under
       ``dec_valid`` and ``hm_valid``.
   * - ``frame_rebuild``
     - reduction, placement and done data; ``crc``, ``crc_saved``; hold entry
       data, entry and bank; ``fr_wr_bank``, ``fr_wr_addr``, ``fr_wr_data``,
       ``fr_wr_mask``
     - 348
     - ``red_valid``, ``red_first``, ``red_rewind``, ``place_valid``,
       ``hold_mask``, ``fr_wr_en``, ``done_valid``, ``fr_done``
     - ``crc`` is written with each word and starts from zero at a frame's
       first word, and the first word after a reset is a first word.
       ``crc_saved`` is written at each pending start-of-row word and read only
       by the rewind behind it. The hold registers are written every cycle
       with ``hold_mask``; the other stages are written every cycle and used
       under their valid bits.
   * - ``reassembly``
     - event registers and frame table of both banks; copy buffer and
       ``copy_inflight_sensor``; ``seq_tail``, ``seq_addr``, ``read_addr``;
       item pipe kinds, banks and formats; output FIFO entries; ``out_data``
     - 938
     - ``bank_state``, ``event_closed``, ``frame_present``, ``copy_fill``,
       ``copy_inflight``, ``seq_state``, ``read_en``, ``pipe_b_valid``,
       ``out_count``, ``out_valid``
     - The event registers are written at ``ev_open`` and ``ev_close`` and
       read only while the bank is complete or being sent. A frame table
       entry is written at the edge that sets its ``frame_present`` bit. The
       sequencer registers are written in ``SEQ_PICK`` or ``SEQ_LIST_HEAD``
       before every state that reads them (``seq_addr`` holds through reset
       cycles); ``read_addr`` is written every cycle and used with
       ``read_en``. The copy buffer, pipe and FIFO entries are written at the
       edge that counts them, and ``copy_inflight_sensor`` every cycle for
       ``copy_inflight``. ``out_data`` is a port: it is unknown or stale only
       while ``out_valid`` is low, and the interface gives it meaning only
       with ``out_valid``.

This is an argument from the RTL. The four-state reset check
(``make reset-xcheck``) covers the control outputs only, and no run checks
each register listed here.

RTL freeze
----------

The RTL is frozen as of commit d9db8e3, and the die outline with it. The die
is 2,699.04 um by 1,349.46 um (3.642 mm2), with a core of 2,678.88 um by
1,326.78 um inside margins of 10.08 um and 11.34 um. It was sized from the
synthesized netlist so that cells and macros fill 53% of the core, and stays
fixed from here on (``frozen_die`` in the flow settings).

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

A change asked for as an ECO is made on the frozen design's database, with its
RTL change kept as a patch. A fault that a failing testbench run shows is
mended in the RTL itself, with that run as its reason, and every stage is then
rebuilt inside the frozen outline.

One change was made to the RTL after the freeze, in ``hit_sorter`` and
``hit_match``: the announcement of a loaded frame behind an unloaded one
(``after_valid``, ``after_sensor``, ``after_bank``) and the matcher's load of
the first announced frame that needs a load. Its reason is the ``short`` run of
the testbench, which failed on the frozen RTL with ``short frames took 463
cycles, bound 451``, because a frame of 14 ROIs behind an unloaded frame of 4
halfwords loaded only once that frame started. With the change the run takes
447 cycles (``tb/run.sh short``).

A second change, in ``hit_sorter``, closes a held lane's sensors only in an
event that was filling while the lane's ``LANE_RESET`` bit was set
(``reset_marked``). Its reason is the last case of the ``lanereset`` run, which
failed with ``output word 1142 is 11000000``: a reset that waited for an
announced frame past the clearing of its bit held the lane into the next event,
whose sensors 0 and 4 the sorter then closed as missing, although the lane's
frames for that event started 400 cycles after the bit was cleared.

Functional ECO 1 (release 1.1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.0 had two faults against the interface, found by reading the RTL.
Release 1.1 mends both as a functional ECO on release 1.0's routed database.
The RTL change was kept as a patch until release 1.2, and release 1.0's RTL
stays as it was at commit 1f58d5c.

- In ``reset_ctrl``, a ``LANE_RESET`` bit that is cleared while the lane is
  still stopping (its chosen frames not yet read) returns the lane to normal
  operation, so the reset is cancelled. Release 1.0 still reset the lane once
  those frames had been read, and lost a frame that started in between.
- In ``hit_sorter``, the queue of six unloaded frames behind the next frame
  described in section Sorter to matcher. Release 1.0 held only one unloaded
  frame ahead of the announced loaded frame, so a loaded frame behind two or
  more unloaded frames was announced late and stalled.
- In ``hit_sorter``, the lane reset marks are taken when an event opens
  instead of when it is activated, and a held lane's sensors are closed only
  in an open event (section Reset and crossings). The queue lets an event be
  activated up to nine frames before it opens, and the design review of the
  change showed an event that opened after the bit was cleared losing the
  lane's frames (*Design review*, section Release 1.1 change).

The ``lanereset``, ``short`` and ``timeout`` runs of the testbench carry the
cases of these faults and of the review. Each case fails on the RTL before its
fix and passes on that of release 1.1 (``tb/README.rst``).

Assertions after the freeze
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Assertions were added to the frozen RTL at commit 6ac8974. They state rules
that the design already relies on and change no logic. Synthesis ignores them.
``make synth`` at that commit gave a netlist byte for byte equal to the one of
the frozen RTL (44,198 cells, 10,642 registers), and ``make equiv`` passed
against the RTL at that commit, on the placed database built from the same
netlist.

.. list-table::
   :header-rows: 1

   * - Module
     - Rule
   * - ``sram_1p_512x64``, ``sram_1p_256x48``
     - the macro is never read and written in the same cycle
   * - ``lane_rx``
     - the Gray frame count stays or moves one code forward in each ``rx_clk``
       cycle, and falls to zero only in the lane reset
   * - ``lane_rx``
     - the Gray release pointer stays or moves one code forward in each
       ``core_clk`` cycle, and falls to zero only when the core reset or
       ``lane_rst_ack`` clears it

Release 2.0 (120 MHz)
^^^^^^^^^^^^^^^^^^^^^

Release 2.0 runs ``core_clk`` at 8.333 ns. Its RTL is release 1.2's, with the
patch of ECO 1 merged into ``rtl/`` at commit 9469401, and the testbench,
model and cases of release 1.2 are kept unchanged. The RTL of release 2.0 is
frozen as of that commit, after the first full pass at 8.333 ns (run speed-1,
record *Speed grade 120 MHz*). No RTL change was needed for the faster clock:
the two paths from port to port that missed setup were closed by moving their
pins along their edges (*Integration notes*, section Release 2.0). A later RTL
change needs a reason from a report, a review or a failing testbench run, and
is listed here.

Release 2.1 (power)
^^^^^^^^^^^^^^^^^^^

Release 2.1 brings the power of the ``workload`` run at the typical corner
under 38.0 mW at 8.333 ns. Two RTL changes serve it, each with its reason in
the sign-off power report of release 2.0 (run record *Power recovery*):

- 102 clock gates on the register banks listed under *Clock gating*, whose
  2,233 registers with an enable took 10.6 mW (commits ef5fcb2 and 205e056).
- The single-port SRAM wrappers hold the macro's write and read enables low
  with its macro enable, since the macro's view charges 0.31 to 0.55 pJ a cycle
  for an idle macro with either of them high (commit 2a1ba58).

The RTL of release 2.1 was frozen as of commit 205e056, after the first full
pass of the gated design (run pw-1). The design review of the change then
found that the gate of the reassembly's sequencer address left out reset
cycles, where the address used to hold (*Design review*, section Release 2.1
change), and commit 9581843 adds ``!rst`` to that enable, with an assertion
that the address holds through a reset cycle. The RTL of release 2.1 is frozen
as of commit 9581843. Behaviour at the ports and the latencies are those of
release 2.0.

Release 2.3 (metal-only ECO 2)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.3 adds ``CONTROL`` bit 1, ``KEEP_ALL`` (*Interface of the ROI
engine*, section Keeping every hit), as a metal-only fix on release 2.2's
routed database. The RTL, scripts and locked files of release 2.2 stay as they
are, and make rebuilds release 2.2 from them. The RTL change and the new
testbench run are patches in ``eco/`` that make applies to a copy, and the
layout change is a gate-level patch that the flow's metal-only ECO stage maps
onto spare cells (section Metal-only fix).

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``track_in``
     - register ``cfg_keep_all``, loaded from bit 1 of a ``CONTROL`` write and
       cleared by ``rst`` with the other ``CONTROL`` bits; output ``keep_all``
   * - ``hit_match``
     - register ``frame_keep_all``, loaded from ``keep_all`` with each frame's
       first word (``hs_valid`` and ``hs_first``); it is ORed into
       ``dec_over``, so every hit word of the frame is marked in ROI
   * - ``reassembly``
     - event flag 4 of header word 2 is ``keep_all`` as it stands when the
       header's second item enters the output queue

The frame register gives each frame one value, because the decode stage
already treats a frame as a whole (``dec_loaded``, ``dec_over``), and a write
made while frames are reduced must leave every frame wholly rebuilt one way or
the other. The first word of a frame carries H0 and H1 and no hit, so the
register has settled before the frame's first hit word is decoded. The flag
is read when the header is queued rather than kept with the event, because
the interface asks for the value when the header frame is sent.

``cfg_keep_all`` is built as the other ``CONTROL`` bits are: its D is
``trk_data[1]`` with ``rst`` masked, shared with bit 1 of the other
configuration registers, and it loads when the control register's clock enable
is high, which includes reset cycles. ``frame_keep_all`` has no reset, like the
decode registers beside it, because every frame loads it before its first hit
word. Each is a spare flop whose spare clock gate takes the enable and scan
enable of the existing logic, and the metal-only ECO stage splices it into the
nearest scan chain. ``keep_all`` crosses the die from the track parser at the
west edge to the matcher in the middle and the reassembly at the north-east,
through four spare inverters, one a cluster, about 550 um apart, and is
timed without exception in both
modes at both corners. With ``KEEP_ALL`` at 0 the block is release 2.2 cycle
for cycle.

In release 3.0 the model, testbench and cases of that patch are part of the
testbench itself. Its sign-off runs take several case sets each where needed,
so that ``keepall`` is one of the twelve and sign-off's gate-level check plays
it, and the case sets ``keepflag`` and ``keepbank`` check flag 4 at a write
and the event bank space with ``KEEP_ALL`` at 1 (*Top-level testbench*,
sections Runs and case sets, Flag 4 at a write, and Kept hits against the
event bank).

Release 3.0 (full-layer respin)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 3.0 is a full mask set: release 2.3's function built again from the
RTL, at 8.333 ns, in release 2.2's outline, pins, supply straps and spare
cluster plan. ``KEEP_ALL`` behaves at the ports as in release 2.3 (*Interface
of the ROI engine*, section Keeping every hit). The RTL changes against
release 2.3's patched RTL, each with its reason:

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Reason
   * - ``track_in``, ``hit_match``, ``reassembly``, ``roi_engine``
     - ``KEEP_ALL`` written into the source: ``cfg_keep_all`` is bit 1 of the
       ``CONTROL`` register beside ``cfg_roi_list``, ``frame_keep_all`` is
       loaded with each frame's first word and ORed into ``dec_over``, and
       event flag 4 is ``keep_all`` as the header is queued, as the table of
       section Release 2.3 gives them (commit 26553d6)
     - release 2.3 held the change only as patches applied to a copy; the
       spare flops, spare clock gates and spare inverters of its gate-level
       patch do not carry over, and synthesis maps the registers and the
       ``keep_all`` net as any other
   * - ``reset_ctrl``, ``lane_rx``
     - register ``ack_clear`` (``rst`` registered once, no reset of its own)
       clears the two flops of each lane's acknowledgement synchronizer
       (``u_ack_sync``) asynchronously, through an AND with ``~scan_en``
       (commit 26553d6)
     - the four-state reset run on release 2.3's routed netlist failed with a
       one-cycle ``rst`` (10 of 20 items in run rel23, and on release 2.2's
       netlist too): the synchronizers had no reset, so the lane sequencers
       took their unknown value in the first reset cycles and kept it

Nothing else in the RTL changed. The acknowledgement clear acts on the
flops' reset pins and adds no gate in front of the first stage's D. That D is
the lane's reset state as the lane's reset synchronizer gives it, through its
AND with ``~scan_en``, which is open outside shift. The clear comes from a
register, not from the ``rst`` port, so it changes only just after a ``core_clk`` edge and cannot glitch. Its recovery
and removal against ``core_clk`` at the synchronizer flops are timed in the
functional mode without an exception. In shift ``scan_en`` holds the clear
off, as it holds off the lane resets (section Reset and crossings), so shift
data in ``ack_clear`` never reaches a reset pin; the clear is then a constant
and has no timing arc, and both synchronizer flops and ``ack_clear`` stay on
their ``core_clk`` chains. A one-cycle ``rst`` sets ``ack_clear`` at the edge
that samples it, which clears both stages within that cycle, while the lane
sequencers enter their reset state at the same edge; from the next edge on the
sequencers read 0 until the lanes' reset state has come through the two
stages, and the engine completes its reset as with a long ``rst``.

The layout flow of release 3.0 is release 2.3's, stage for stage, with two
changes to the spare clusters (section Spare cells): each cluster's tie-high
cell drives two spare NAND inputs, so that a fix takes a logic one from it
without an added cell, and in each lane one cluster clocks its two spare
flops from the lane's clock. The placement rule's lane cluster now aims half
way between the lane's pins and its capture flops.


Release 4.0 (compact derivative)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 4.0 changes no RTL. It lays out release 3.0's RTL again in a smaller
outline (section Release 4.0 floorplan); no report, review or failing test of
its runs gave a reason for an RTL change, and every long path of the smaller
die closed in the layout (run record *Compact derivative, release 4.0*). Each
lane's reset acknowledgement synchronizer is release 3.0's (section Release
3.0; design review, section Release 4.0 change).

Release 4.1 (bank space cut)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 4.1 mends one fault in ``hit_sorter`` and is built again from
synthesis in release 4.0's outline, floorplan, pins and straps.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Reason
   * - ``hit_sorter``
     - register ``space_cut``: set when a frame of the open event is cut for
       bank space, cleared by the next event's opening (and by ``rst``); while
       it is set the sorter ends every frame of the event at its start, as
       with ``space_low`` high
     - the case set ``bankcut`` of the testbench (*Top-level testbench*,
       section A frame after a cut for bank space) failed on release 4.0's
       RTL: a frame cut from its start gives back both of its reserved
       entries and takes one, so the space count fell back below its end
       after three such frames, and the event's last frame was read with rows
       again
   * - ``lane_rx``
     - the comment above the acknowledgement synchronizer (comment only)
     - it said the first stage had no gate in front of its D

The first frame that is cut keeps its cut point: ``space_cut`` acts only from
the cycle after a cut, and the count that makes the first cut is unchanged
(*Interface of the ROI engine*, section Event bank limits, gives that count).

Floorplan
---------

The die is a rectangle with an aspect of 2:1, long edge south. Releases 1.0
to 3.0 sized it so that cells and macros filled 53% of the core (2,699.04 x
1,349.46 um); release 4.0 takes 2,411.52 x 1,205.82 um (section Release 4.0
floorplan). Signals route on Metal1 to Metal5. The grid uses the Metal1
rails, TopMetal1 vertical straps (the block's supply pins) and Metal5
horizontal straps over the SRAMs to reach their Metal4 supply pins. TopMetal2
is the chip's.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (mm2)
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 4
     - 0.603
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - 2
     - 0.142
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 2
     - 0.300

The macros take 1.045 mm2. The placement follows the data flow:

- The four FIFOs stand in two stacks of two at the south-west and south-east
  corners, the lower one flipped so that the pins of both face the channel
  between them.
- Lanes 0 and 1 have their pins on the south edge east of the south-west stack,
  lanes 2 and 3 west of the south-east stack, with the capture flops beside the
  pins.
- The ROI banks stack above the south-west FIFOs, with the track pins, the
  extrapolator and the merger north of them on the west edge.
- The event banks stack at the north-east, with their channel facing the output
  pins on the east edge.
- The sorter sits between the FIFO stacks and the match array in the middle.
- The bypass bus crosses the north band, which holds no macro. Its first stage
  stands a third of the way across and its second two thirds, each in four
  columns of 24 flops in the order of the pins, so that the three wires of the
  bus are of equal length.
- Every clock gate stands in the middle of the registers that it clocks, and
  the clock tree gives each unit a root buffer of its own, so that a unit hangs
  on a single branch. The tree builder may not copy these roots.
- Since release 2.2, 92 clusters of spare cells stand over the core, about
  300 um apart and closer in the control-heavy units (section Spare cells).
- ``core_clk`` and the scan pins stay in the middle of the north edge. Since
  release 2.0, ``rst`` sits at the west end of the north edge next to
  ``trk_ready`` at the top of the track pins, and the flags at the east end
  next to ``out_ready`` at the top of the east edge, because ``trk_ready``
  depends combinationally on ``rst`` and each flag on ``out_ready``.

Release 4.0 floorplan
~~~~~~~~~~~~~~~~~~~~~

Release 4.0 lays out release 3.0's netlist again in at most 80% of its die
area, 2,913,800 um2, as a 2:1 rectangle with the long edge south. This is the
plan, written before the first whole run; the runs that judged it are in the
run record *Compact derivative, release 4.0*.

*Outline.* 2,411.52 x 1,205.82 um (2,907,859 um2, 99.8% of the goal): the
core keeps release 3.0's margins of 21 sites and 3 rows and holds 4,982 sites
by 313 rows, 2,391.36 x 1,183.14 um. One row more would take the die over the
goal. With 3.0's synthesized cells (828,363 um2 at synthesis) and the macros
(1,044,505 um2) the starting utilization is 66.2% of the core, against 52.7%
in 3.0. After the tree, hold, repair and spare cells, the standard cells are
expected near 65 to 70% of the core outside the macros and halos, against
under 50% in 3.0.

*Macros.* Release 3.0's topology stands, since it follows the data flow and
every stack still fits at full size: the west column holds the FIFO stack of
lanes 0 and 1 (529.54 um), a 20 um gap and the ROI bank stack (337.56 um), 887
um of the 1,183 um core height, and leaves 176 um under the north band for the
track parser and the extrapolator (317 um in 3.0); the east column holds the
FIFO stack of lanes 2 and 3 and, 22 um above it, the event bank stack (508.86
um) under the north band. Each stack stands against the core edge on which it
has no pins: the FIFO stacks in the south-west and south-east corners, the ROI
banks on the west edge behind a 20 um corridor, and the event banks behind a
40 um corridor on the east edge. In every stack the lower macro is flipped (pins up) and the upper
one upright (pins down), so that all pins face the channel between them, and
the channels open towards the middle of the die (FIFO and ROI stacks) or
towards the output pins (event banks). What shrinks is the open middle: 1,020
um between the FIFO stacks (1,308 in 3.0) and 950 um between the ROI and the
event banks (1,258).

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower-left corner (um)
     - Orientation
   * - Lane 0 FIFO
     - (10.08, 11.34)
     - flipped, pins north
   * - Lane 1 FIFO
     - (10.08, 321.30)
     - upright, pins south
   * - Lane 2 FIFO
     - (1,715.52, 11.34)
     - flipped, pins north
   * - Lane 3 FIFO
     - (1,715.52, 321.30)
     - upright, pins south
   * - ROI bank 0
     - (30.24, 563.22)
     - flipped, pins north
   * - ROI bank 1
     - (30.24, 782.46)
     - upright, pins south
   * - Event bank 0
     - (1,576.80, 563.22)
     - flipped, pins north
   * - Event bank 1
     - (1,576.80, 880.74)
     - upright, pins south

*Channels and halos.* Each SRAM has all its signal pins on one edge (Metal2),
376 on a FIFO, 266 on an ROI bank and 348 on an event bank, about half of them
BIST and bit-mask pins held constant by tie cells. The channels keep 3.0's
widths but one, because release 3.0's congestion map (run base30) shows no
overflow in any channel or at a channel mouth but round the ROI banks, and
because each channel is sized from the wires that cross it; the event bank
channel is wider, for the cells that must stand in it:

- FIFO channels, 90 um: the write logic and read registers of both lanes, and
  the lanes' roughly 150 used pins a macro. The read data path from B_DOUT to
  the lane's read register is the second-worst path of the block, so the
  registers stay at the pins.
- ROI bank channel, 100 um, a soft placement blockage for wires only: about
  210 used pins of both banks leave by its east mouth on Metal3 and Metal5,
  240 tracks on each layer, about 65% of the capacity left after the global
  router's adjustments. Narrower, the horizontal demand at the mouth rises
  while the overflow that 3.0 shows sits in vertical wires turning north at
  the upper bank's north-east corner, which a narrower channel would not
  relieve.
- Event bank channel, 126 um (110 in 3.0), for the reassembly's read
  registers and read multiplexers, which must sit at the pins: the event bank
  read path (6.7 ns of clock to output at the slow corner) is the worst
  register path of the block. About 140 used pins a bank: write data enter
  from the west mouth, read data leave to the east mouth and the output pins.
  The lower bank stands four rows lower than a 110 um channel would put it,
  which costs nothing: the gap under it was 37 um, and in the first placement
  it filled with reassembly cells whose wires then had only the east corridor
  to reach the channel (design review, section Release 4.0 change).
- Halo 10 um round every macro, and the rows of each channel are cut 10 um
  from the pin edges; hold buffers for the SRAM inputs go in the channel rows
  next to the halo, where the inputs' wires are.
- Gaps between pinless edges: 20 um between the west stacks, 22 um between
  the east ones, which leaves no row between the halos.
- Soft blockages, which global placement leaves to the wires and
  legalization may still use for repair and hold buffers: the ROI bank
  channel, 50 um in front of each FIFO channel's mouth, where both lanes'
  write wires and clocks enter, and the east corridor beside the event banks.
- West corridor, 20 um, between the core's west edge and the ROI banks: the
  merger north of the upper bank reaches the channel round both ends of the
  bank, and with the banks on the core edge the wires round the west end had
  only the 10 um die margin.

*East corridor and north band.* The 40 um corridor east of the event banks
carries ``out_ready`` from its pin, at the top of the east edge, down past the
upper event bank to the read logic in the channel, since no wire can cross a
bank north to south; a soft blockage keeps the placement's cells out of it. The north band, 120 um, holds no macro: the bypass bus
crosses it in three wires of equal length, with its two stages a third and two
thirds of the way across (797 and 1,594 um from the core's west edge, in
four columns of 24 flops that take 91 um of the band's height).

*Pins.* Every pin keeps its edge and its order along the edge from release 3.0
(whose pins are release 2.0's) and moves along the edge with the macros it
serves: lanes 0 and 1 from 20 um east of the south-west FIFO stack (unmoved),
lanes 2 and 3 ending 20 um west of the south-east stack (287.5 um further west
than in 3.0); the track pins on the west edge above the ROI banks, with
``trk_ready`` at the top of them and the bypass inputs in the band above; the
output stream on the east edge at the event bank channel, ``out_ready`` at the
top of the east edge under the bypass outputs; ``rst`` at the west end of the
north edge, the flags at its east end, ``core_clk`` and the scan pins in its
middle. The floorplan check compares every pin's edge and order with release
2.0's pin list, and the LEF comparison reports each pin's move against release
3.0's LEF. From release 4.1 the pins stage puts every signal pin back at its
place in release 4.0's abstract (``flow/pins_release_4_0.txt``), the
floorplan check holds each pin to that list, and the LEF comparison reports
the moves against release 4.0's LEF. After the ports are buffered, each
port's own buffer goes to its pin, also where the timing-driven placement
had already put a buffer of its own on the port's net.

*Capture regions.* Each lane's capture flops, the 18 flops whose D takes a
data or frame pin of the lane, stand in a block of three columns by six rows
(about 55 x 23 um) in the lowest rows beside the lane's pins on the south
edge, in the order of the pins: lanes 0 and 1 in the open area east of the
south-west stack, lanes 2 and 3 west of the south-east stack, pushed apart and
out of the stacks' halos where the blocks would meet. The flow puts them there
before the timing-driven placement and keeps them through it. Left free, the
placement pulled the capture flops of lanes 1 and 2 up to 780 um into the FIFO
channels, towards the lanes' write logic, and their data spread from pin to
capture flop rose to 0.28 ns (release 3.0: at most 0.15 ns).

*Clock tree, hold and repair cells.* The tree's root buffer stands below
``core_clk`` in the middle of the north edge and each unit keeps a root buffer
of its own; the tree's buffers stand among the registers they drive, and its
trunk routes on Metal4 and Metal5. Hold buffers go beside the SRAM input pins
in the channels and beside the capture flops; repair buffers stand on the long
paths between units, across the open middle. The port path pad of
``trk_ready`` stays beside its pin.

*Supply grid.* Layers and rules as release 3.0: Metal1 rails, TopMetal1
straps of 2.2 um as the block's supply pins, Metal5 straps over the SRAMs to
their Metal4 pins, TopMetal2 the chip's. The TopMetal1 straps are pitched for
the new width: 40 pairs at 59.52 um (124 Metal2 tracks), VDD from 20 um east of
the core's west edge, so that the last VSS strap stands 20.32 um from the
east edge, as the first VDD strap stands 20 um from the west one (3.0: 60 um,
44 pairs). The IR analysis feeds the straps at an assumed 200 um TopMetal2
grid as before, and the current density is checked against the technology
LEF again.

*Spares.* The cluster plan of release 2.2 with its 280 um bound, on tiles
scaled to the smaller core (section Spare cells).

Spare cells
-----------

Since release 2.2 the layout holds spare cells, so that a logic fix found after
tape-out can be made in metal and vias alone: the cells, their places, the
wells, the diffusion and the poly stay as they are (the base layers), and only
Metal1 to Metal5 and their vias change. The RTL holds no spare: the layout
flow adds them, and the RTL of release 2.1 stands.

Kinds
~~~~~

A metal fix in this design is most often a changed condition of a flag, a
state transition or a compare (a gate or two, sometimes a multiplexer), a term
added to a CRC or a compare (an exclusive OR), a register bit added with its
clock, reset and scan, or a hold or drive fix on a patched net. The spares
are the kinds and strengths that such fixes take, out of the cells that the
design already uses. Each cluster holds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells (count)
     - For
   * - inverter
     - ``sg13g2_inv_1`` (2), ``sg13g2_inv_4`` (1)
     - a polarity, or a net that a patch loads more
   * - buffer
     - ``sg13g2_buf_2`` (1), ``sg13g2_buf_8`` (1)
     - a long or heavily loaded patched net
   * - delay
     - ``sg13g2_buf_1`` (1), ``sg13g2_dlygate4sd1_1`` (1),
       ``sg13g2_dlygate4sd3_1`` (2)
     - hold on a patched path, at the three steps that hold repair uses here;
       a metal fix cannot run hold repair, so its delay cells must be there
   * - NAND2
     - ``sg13g2_nand2_1`` (2), ``sg13g2_nand2_2`` (1)
     - conditions
   * - NOR2
     - ``sg13g2_nor2_1`` (2), ``sg13g2_nor2_2`` (1)
     - conditions
   * - AOI
     - ``sg13g2_a21oi_1`` (1), ``sg13g2_a22oi_1`` (1)
     - a term added to an AND-OR; the a22oi is the design's most used gate
   * - OAI
     - ``sg13g2_o21ai_1`` (1)
     - a term added to an OR-AND (the kit's only OAI)
   * - MUX2
     - ``sg13g2_mux2_1`` (1)
     - a selected value, a hold multiplexer
   * - XOR2, XNOR2
     - ``sg13g2_xor2_1`` (1), ``sg13g2_xnor2_1`` (1)
     - CRC terms and equality compares
   * - scan flop
     - ``sg13g2_sdfrbpq_1`` (2)
     - a register bit, with reset and scan, the design's own flop
   * - clock gate
     - ``sg13g2_slgcp_1`` (1)
     - the clock of the cluster's spare flops, or of a new enable group
   * - tie
     - ``sg13g2_tielo`` (6), ``sg13g2_tiehi`` (1)
     - the spares' inputs. From release 3.0 the tie-high cell drives input B
       of the two ``sg13g2_nand2_1`` spares and gives a fix its constant 1;
       in releases 2.2 and 2.3 it stood free, and a fix took its 1 from a
       spare inverter on the tie-low net (section Clock and scan of the
       spare flops)

A cluster is 24 spare cells and 7 tie cells, about 445 um2.

Count
~~~~~

The spares are sized for fixes of tens of cells. A fix of the size of ECO 1
(1,679 logic cells) is a respin, not a metal fix. A fix of ten to twenty gates
in one unit must find, near the cells that it joins, four or more of each
two-input kind, two or more of each other kind, four scan flops and six or
more delay cells, which is three or four clusters. The rule below gives 92
clusters, or 2,852 cells: about 5% of the placed cells and 3.5% of their area.
A first draft on tiles of 200 and 100 um gave 195 clusters (6,045 cells, a
tenth of the placed cells), more than fixes of this size need. The figures of
each release are in its reports.

Placement
~~~~~~~~~

Clusters are placed by a rule, from the first (wire-length) placement, after
the scan chains are stitched:

- The core is cut into tiles of 300 um. Each tile that holds cells gets a
  cluster at the middle of its cells.
- In the sorter, the reassembly, the matcher and the track parser, which hold
  most of the block's control logic, each tile of 150 um whose registers
  belong mostly to one of these units gets a cluster of its own.
- Each lane gets a cluster beside its capture flops.
- Where a cell, a signal pin or a free site still lies more than 240 um from
  every cluster, a cluster is added among the cells around it, until none
  does. Free sites count because the timing-driven placement moves cells into
  gaps that the first placement left empty.

Since release 4.0 two rules follow, from the same first placement:

- Each lane gets clusters of its own until every register of the lane (its
  capture flops, its FIFO write logic and its synchronizers) and each of its
  pins lies within 240 um of one, in place of the single cluster beside its
  capture flops. After the timing-driven placement, clusters are taken for
  the lane's clock, the lane's own first, until every register of the lane
  lies within 260 um of a spare flop on its clock; a cluster that no lane
  owns is taken only where every ``core_clk`` register keeps two other
  clusters within the bound.
- Every ``core_clk`` register, and every row of the channels between stacked
  macros that take cells, lies within 240 um of two clusters whose flops stay
  on ``core_clk``. A fix that takes a spare flop enables its cluster's clock
  gate, which clocks the cluster's other flop too, so a register needs a
  second cluster within the bound once a fix has emptied the nearest one
  (release 3.0's trial fix left a matcher register 284.5 um from a free spare
  flop). The channel rows count because the timing-driven placement pulls the
  SRAM read registers into them.

With these rules release 4.0 has 122 clusters (3,782 cells) on a core of 80%
of release 3.0's, against 91 on 3.0's (run record *Compact derivative,
release 4.0*, section Spares), and release 4.1, placed again on the same
core, has 118 (3,658 cells; run record *Bank space cut, release 4.1*). A
register whose first cover is a lane cluster can need two new clusters for
the second cover, and gets them.

The merger array is covered by the 300 um tiles alone. The bound is stated on
the final layout: every standard cell has a spare of each kind within 280 um
(Manhattan, from cell centre to cell centre), which leaves room for the half
width of a cluster. The floorplan check holds the placed layout to it, and the
reports give the largest distance for each kind.

Each cluster is put down as a block of three rows before the timing-driven
placement, which places the design around it, and stays fixed from then on.
The clusters go in there and not into the routed database of release 2.1,
because the spare clock gates must be sinks that the tree builder balances,
and because a cluster then takes its block of rows where the rule puts it,
the dense merger array included, where a routed layout would offer only the
gaps between placed cells. Release 2.1's layout is therefore built again: its placement,
tree and repairs change, and with them its slack and its hold cells (run
record *Spare cells and release 2.2*).
One free site follows each spare and two follow each spare flop and clock
gate, whose outputs sit at the cell's edge. No cell but fill fits in two
sites, and the free sites give a metal fix room to reach the pins: with the
cells abutted, a wire from a spare flop's output met the next cell's Metal1.

Clock and scan of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop can reach ``core_clk`` in three ways:

.. list-table::
   :header-rows: 1

   * - Choice
     - Power
     - Skew
     - To use a flop
   * - on the tree, each flop a sink
     - each flop's clock pin toggles, about 150 flops and the leaf buffers
       that feed them
     - balanced by the tree builder
     - connect D, Q, reset and scan
   * - behind a spare clock gate held off (taken)
     - one gate's clock pin a cluster, about 1.8 uW each at the typical
       corner (a disabled gate of release 2.1), and the branches that reach
       the clusters; the flops draw no clock power
     - balanced by the tree builder, through the gate
     - as above, and move the gate's enable from the tie-low cell to a
       logic one or to an enable net
   * - clock tied off
     - none
     - a clock pin joined to a leaf net by a fix adds an unbalanced load and
       arrival, and the flop's hold has to be re-timed by hand; an unclocked
       register also shows in the constraint checks
     - join the clock pin to a leaf net of the tree

Each cluster's clock gate hangs on the ``core_clk`` tree, with its enable and
test enable tied low, and clocks the cluster's two spare flops. It joins the
root buffer of the unit whose clock pins lie nearest, so that the upper tree
still balances the unit roots alone. With the gates hung on the upper tree,
the tree builder balanced the unit roots differently at the fast corner, and
the layout took 2,926 hold cells instead of 2,110. Because the enable is tied
low, the timer sees no clock at the spare flops. A flop's data,
scan data and scan enable are tied low and its reset is held active, so its
output is a known 0 in every mode. From release 3.0, in each lane the
cluster nearest the lane's capture flops as placed has its two spare flops on
``rx_clk<lane>`` directly, as sinks of the lane's tree beside the capture
flops, with no gate (the lanes hold no clock gate); that cluster's gate stays
on ``core_clk``, held off, with its output open. The lane capture report and
sign-off's clock checks judge the lane trees with them. In releases 2.2 and
2.3 every gate and flop was on ``core_clk``.

Spare flops are not in the scan chains. When a fix uses one, the ECO stage
either moves the cluster gate's enable and test enable onto nets of the
layout that the fix names (a gated register, as in release 2.3), or moves the
enable to a logic one, so the gate passes the clock in every mode and its
test enable can stay low. The logic one is the net of the cluster's
tie-high cell, which from release 3.0 drives two spare NAND inputs and so
stands in the netlist. In releases 2.2 and 2.3 the tie-high cell had no
connection, a netlist reader left it out, and sign-off counted it as an
added cell once it drove a net (run record *Metal-only ECO 2*), so the logic
one was a spare inverter of the cluster whose input sat on the tie-low net;
the stage still takes that route on such a layout. Once a
cluster's gate has an enable of the layout, the cluster's other flop counts
as taken, because a register there would load with that enable. The stage
then splices the flop into the nearest ``core_clk`` chain: after the nearest chain
flop that is neither a synchronizer's first stage nor the end of its chain,
the flop takes that flop's output as scan data and its ``scan_en`` buffer net
as scan enable, and the next flop's scan data moves to the new flop's output.
The stage writes the new chain list beside the layout, and the scan shift
check runs on it. A flop on a lane clock (``clock=rx_clk<lane>`` in the
patch) takes a spare flop of that lane's cluster and is spliced into that
lane's chain after a rising-edge flop, so the falling-edge flops stay first
and the chain keeps one clock. The fix must name the flop's reset net, or 1
for none, since a spare flop is held in reset. Shift hold on the new links is judged with the other
patched endpoints and mended with spare delay cells if short.

Names and protection
~~~~~~~~~~~~~~~~~~~~

Every spare, tie cell and tie net is named ``spare_c<cluster>_...``. Their
inputs are tied through the cluster's tie cells, at most eight loads a tie
cell (the kit's fanout limit), so no input lies on a supply net and none
floats; their outputs stay open. Spares are kept out of every repair,
resizing and removal, out of the clock gate moves, and out of scan
stitching. The sign-off configuration needs no
allowance for them: the structure check finds no constant output, unread input
or undriven net among them, and an allowance for ``spare_*`` fails as one that
matches nothing.

Metal-only fix
~~~~~~~~~~~~~~

A fix is a gate-level patch: new cells by kind with their connections to nets
and pins of the released layout, and pins moved from one net to another. The
flow's metal-only ECO stage maps each new cell onto the nearest free spare of
its kind, reconnects in metal and vias only (no cell added, moved, resized or
removed, and fill untouched), reroutes the changed nets with every other net
held, extracts, and leaves the remaining spares tied. A hold fix takes spare
delay cells and buffers. Sign-off then judges the result against the released
layout with the base layers, pins and outline kept, and against the patched
RTL.
