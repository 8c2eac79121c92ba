Interface of the ROI engine
===========================

The ROI engine receives zero-suppressed pixel frames from eight sensors on four
DDR lanes and one track packet per trigger on the track input. It keeps the hits
that fall inside a region of interest (ROI) predicted from the tracks, rebuilds
each frame with a new CRC-32 and sends every event on the output stream in
trigger order, behind a header frame. A 96-bit bypass bus crosses the block in
exactly two core cycles.

This document gives everything that is seen at the ports: the formats, the
configuration registers, the order of events and the outcome wherever two
requests meet on one resource. All numbers are decimal unless written as
Verilog literals.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 120 MHz (8.333 ns); the block also serves a chip at 115 MHz (8.695 ns), with the pins of release 2.0 (*Integration notes*, section Release 2.0)
   * - ``rst``
     - in
     - 1
     - core_clk
     - Synchronous reset, active high
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     - 1
     - 
     - Forwarded lane clocks, 50 MHz, data on both edges
   * - ``rx_data0`` .. ``rx_data3``
     - in
     - 8
     - rx_clk<i>
     - Lane data, one byte on each edge
   * - ``rx_frame0`` .. ``rx_frame3``
     - in
     - 1
     - rx_clk<i>
     - Frame bit, high for every byte of a frame
   * - ``trk_data``
     - in
     - 32
     - core_clk
     - Track and configuration stream
   * - ``trk_valid``
     - in
     - 1
     - core_clk
     - Word on ``trk_data`` is valid
   * - ``trk_ready``
     - out
     - 1
     - core_clk
     - Engine accepts the word
   * - ``out_data``
     - out
     - 32
     - core_clk
     - Reduced output stream
   * - ``out_valid``
     - out
     - 1
     - core_clk
     - Word on ``out_data`` is valid
   * - ``out_sof``
     - out
     - 1
     - core_clk
     - First word of an output frame
   * - ``out_eof``
     - out
     - 1
     - core_clk
     - Last word of an output frame
   * - ``out_ready``
     - in
     - 1
     - core_clk
     - Receiver accepts the word
   * - ``byp_in``
     - in
     - 96
     - core_clk
     - Raw bypass bus from the link block
   * - ``byp_out``
     - out
     - 96
     - core_clk
     - Bypass bus, ``byp_in`` delayed by exactly two cycles
   * - ``flag_mismatch``
     - out
     - 1
     - core_clk
     - Event left with a trigger-number mismatch
   * - ``flag_overflow``
     - out
     - 1
     - core_clk
     - Event left with a truncated or lost frame
   * - ``flag_crc``
     - out
     - 1
     - core_clk
     - Event left with a CRC error on an input frame
   * - ``flag_timeout``
     - out
     - 1
     - core_clk
     - Event left by timeout with a missing sensor
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable
   * - ``scan_in``
     - in
     - 16
     - 
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - Scan chain outputs, not specified outside shift (see below)

A transfer on a valid/ready stream takes place in a cycle in which both valid
and ready are high. A sender never withdraws a valid word. ``out_valid`` never
depends combinationally on ``out_ready``, and ``trk_ready`` never depends on
``trk_valid``.

The RTL drives ``scan_out`` low, and the layout connects each bit to the
last flop of its chain, so outside shift its value is not specified and must
not be used.

Each flag is a pulse of one ``core_clk`` cycle, asserted in the cycle in which
the first word of the event's header frame is transferred on the output.

Lane format
-----------

Each lane carries the frames of sensor ``i`` (layer 1) and sensor ``i + 4``
(layer 2), where ``i`` is the lane number. The lane sends one byte on the rising
edge of ``rx_clk<i>`` and one on the falling edge. The two bytes of one clock
period form one 16-bit lane word (a halfword): the rising-edge byte is bits
[15:8] and the following falling-edge byte bits [7:0]. The frame bit is sampled
on both edges and must be equal on both edges of a period. A frame is the run of
halfwords for which the frame bit is high, and at least one halfword with the
frame bit low separates two frames. A period whose two frame bits differ ends
the frame in progress as a format error.

A frame is a sequence of halfwords:

.. list-table::
   :header-rows: 1

   * - Position
     - Halfword
     - Contents
   * - 0
     - H0
     - [15:12] type, ``4'hD`` for pixel data; [11:3] zero; [2:0] sensor
   * - 1
     - H1
     - [15:0] trigger number
   * - 2 .. L-3
     - rows
     - start-of-row and hit words
   * - L-2
     - CRC high
     - CRC-32 bits [31:16]
   * - L-1
     - CRC low
     - CRC-32 bits [15:0]

A start-of-row word has bit 15 set and carries the row in bits [9:0] (0 to 767);
bits [14:10] are zero. A hit word has bit 15 clear and carries the column in
bits [14:7] (0 to 249) and the charge in bits [6:0]. Every hit word belongs to
the row of the last start-of-row word before it. A hit word before the first
start-of-row word belongs to no row and is dropped by the engine.

A frame needs at least four halfwords. A frame of fewer, a type other than
``4'hD``, or a sensor number other than ``i`` or ``i + 4`` is a format error.

CRC-32
~~~~~~

The CRC of a frame covers all its halfwords before the CRC, high byte first.
It follows the ROI Selection Core v1.16 components, section B.4 (CRC_GEN):

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Polynomial
     - ``32'h04C11DB7`` (Ethernet)
   * - Initial value
     - ``32'h00000000``
   * - Input
     - bits of each byte reflected (least significant bit first)
   * - Output
     - not reflected
   * - Final XOR
     - ``32'h00000000``

Check values:

.. list-table::
   :header-rows: 1

   * - Bytes
     - CRC-32
   * - ASCII ``123456789``
     - ``32'h11B4BFB4``
   * - ``D0 00 00 0A``
     - ``32'hE10A8163``
   * - ``80``
     - ``32'h04C11DB7``
   * - ``00 00 00 00``
     - ``32'h00000000``

Track input
-----------

The track input carries packets of 32-bit words. The first word of a packet is
its header, and bits [31:28] give the packet type.

.. list-table::
   :header-rows: 1

   * - Type
     - Header
     - Payload
   * - ``4'h1`` track packet
     - [27:24] flags, [23:16] track count N, [15:0] trigger number
     - N track words
   * - ``4'h2`` configuration packet
     - [23:16] word count N, other bits zero
     - N register writes
   * - ``4'h3`` status request
     - other bits zero
     - none

A header of any other type is dropped on its own, counted as an unknown packet,
and the next word is read as a header. Flag bit 0 of a track packet requests the
ROI list frame for that event. The trigger link sends one track packet for every
trigger, with N = 0 when it has no track. Track packets must arrive in trigger
order.

Track word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:20]
     - ``phi``
     - azimuth in the sector, unsigned, in row pitches at the layer-1 radius
   * - [19:12]
     - ``z0``
     - column at radius zero, unsigned, in column pitches
   * - [11:6]
     - ``curv``
     - curvature, signed
   * - [5:0]
     - ``dip``
     - slope of z over radius, signed

Intercept and ROI
~~~~~~~~~~~~~~~~~

For each layer ``n`` (1 and 2) the engine computes, in integers, with ``>>`` an
arithmetic shift that rounds towards minus infinity:

.. code-block:: text

   u    = ((phi * RADIUS_n) >> 8) + ((curv * BEND_n) >> 2)
   v    = z0 + ((dip * SLOPE_n) >> 4)
   half = HALF_ROW + ((|curv| * CURV_GAIN) >> 4)

The track hits layer ``n`` when 0 <= u < 3072 and 0 <= v < 250. It then
predicts one ROI on sensor ``s = 4 (n - 1) + u / 768``, centred on row
``r = u mod 768`` and column ``v``:

.. code-block:: text

   row_min = max(r - half, 0)        row_max = min(r + half, 767)
   col_min = max(v - HALF_COL, 0)    col_max = min(v + HALF_COL, 249)

An ROI never extends into a neighbouring sensor. A track that misses a layer
predicts no ROI on it.

ROI merging
~~~~~~~~~~~

ROIs of one packet are merged per sensor in the order of the tracks, layer 1
before layer 2 of each track. A new ROI is compared with the rectangles already
held for its sensor, lowest index first. If it overlaps one (the row ranges and
the column ranges both intersect, edges included), that rectangle becomes the
bounding box of the two and no further rectangle is changed. Otherwise the ROI
is appended. When an ROI must be appended to a sensor that already holds
``ROIS_PER_SENSOR`` rectangles, the sensor is over the limit: it keeps its
rectangles, takes no further ROIs of the packet, and passes all its hits.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

A configuration packet carries register writes, one a word: [31:24] address,
[23:0] value. A write to an address not listed is ignored. A write takes effect
in the cycle after its word is accepted. The extrapolator and merger use the
values that stand when a track word is accepted. The event controls
(``TIMEOUT``, ``WINDOW``) are read live. ``ROI_LIST`` is taken when the event's
track packet header is accepted.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - ``8'h00``
     - ``CONTROL``
     - [0] ``ROI_LIST``, [1] ``KEEP_ALL`` (from release 2.3), [7:4] ``LANE_RESET``
     - 0
     - ROI list frame for every event; keep every hit word; hold lane 3..0 in reset
   * - ``8'h01``
     - ``HALF``
     - [7:0] ``HALF_ROW``, [15:8] ``HALF_COL``, [23:16] ``CURV_GAIN``
     - 8, 4, 16
     - ROI half-size and curvature term
   * - ``8'h02``
     - ``LAYER1``
     - [9:0] ``RADIUS_1``, [17:10] ``BEND_1``
     - 256, 64
     - Layer-1 intercept
   * - ``8'h03``
     - ``LAYER2``
     - [9:0] ``RADIUS_2``, [17:10] ``BEND_2``
     - 512, 128
     - Layer-2 intercept
   * - ``8'h04``
     - ``SLOPE``
     - [7:0] ``SLOPE_1``, [15:8] ``SLOPE_2``
     - 16, 32
     - Slope factors
   * - ``8'h05``
     - ``TIMEOUT``
     - [15:0]
     - 4096
     - Event timeout in core cycles
   * - ``8'h06``
     - ``WINDOW``
     - [7:0]
     - 8
     - Trigger window ahead of the filling event

Keeping every hit
~~~~~~~~~~~~~~~~~

From release 2.3, ``CONTROL`` bit 1 (``KEEP_ALL``) makes the engine keep every
hit word of every sensor, as it does for a sensor over the limit, but without
marking any sensor as over the limit. A hit word ahead of a frame's first
start-of-row word is still dropped, and rows and CRCs are rebuilt as usual.
The ROIs are predicted, merged, counted and listed as with the bit at 0, and
the over-limit mask is unchanged. The other flags and counters follow the
frames as they are kept: a frame cut for bank space (below) is flagged
truncated, in header word 1 and ``flag_overflow``, as with the bit
at 0. Header word 2 shows the bit as event flag 4. ``rst`` clears it. A ``CONTROL`` write
sets all of its fields, so a write that sets a ``LANE_RESET`` bit must carry
``KEEP_ALL`` as well to keep it at 1.

Kept hit words take bank space as section Event bank limits gives it: an
event has a space of 496 entries for the rows of its eight frames, beyond the
two entries reserved for each frame, less one entry for each ROI of a
requested list, and an event whose kept hits
come within eleven entries of the end of that space may have a frame cut. With the bit at 1 an event
whose hit data exceed that has its frames cut and flagged truncated, where
the same event with the bit at 0 may fit.

The bit should be changed only while no event is open. An event is open from
the acceptance of its track packet's header until the last word of its last
output frame has been taken. A write made while no event is open applies to
every later event. A write made while events are open has these outcomes:

- Each data frame is rebuilt with the value that stands when the frame's first
  word reaches the matcher, so a frame is rebuilt wholly with the old value or
  wholly with the new one. Frames are reduced oldest event first, and a frame
  reduced after one that took the new value takes it too.
- Every frame of an event whose track packet follows the write takes the new
  value.
- Event flag 4 shows the value that stands when the event's header frame is
  queued for output, which happens after the event has ended and before the
  header's first word is offered. For an event that was open at the write it
  can show either value, whichever way its frames were rebuilt.

Output stream
-------------

The output carries frames of 32-bit words, with ``out_sof`` on the first word
and ``out_eof`` on the last. An event leaves as its header frame, then the ROI
list frame when requested, then its data frames in sensor order. A status frame
is sent between two events.

Event header frame, three words:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - [31:24] ``8'hE0``, [23:16] zero, [15:0] trigger number
   * - 1
     - [31:24] missing sensors, [23:16] sensors over the limit, [15:8] truncated frames, [7:0] CRC errors
   * - 2
     - [31:24] event flags, [23:16] zero, [15:0] number of ROIs in the event

Each sensor mask has bit ``s`` for sensor ``s``. The event flags are: bit 0
timeout, bit 1 trigger mismatch, bit 2 ROI list present, bit 3 a frame was lost
before it reached the FIFO, and from release 2.3 bit 4 ``KEEP_ALL`` (section
Keeping every hit).

ROI list frame, one word and then two words for each ROI, sensor by sensor in
the order of the bank:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - [31:24] ``8'hE1``, [23:16] zero, [15:0] number of ROIs
   * - 2k + 1
     - [31:29] sensor, [28:26] zero, [25:16] row_min, [15:10] zero, [9:0] row_max
   * - 2k + 2
     - [31:16] zero, [15:8] col_min, [7:0] col_max

Data frame: the rebuilt frame, two halfwords a word, the first halfword in bits
[31:16]. A frame with an odd number of halfwords ends with ``16'h0000`` in bits
[15:0]. The rebuilt frame keeps H0 and H1, every kept hit word, the start-of-row
word of each row that keeps at least one hit, and ends with a new CRC-32 over
those halfwords. A sensor whose frame is missing has no data frame.

Status frame, four words: word 0 is ``{8'hE2, 24'h0}``; word 1 is
``{late_frames, bad_frames}``; word 2 is ``{lost_frames, timeouts}``; word 3 is
``{events_out, unknown_packets}``. Each counter is 16 bits, counts from reset
and wraps.

Events and frames
-----------------

Every track packet opens one event, in the order of the packets, with the
trigger number of its header. Events are filled one at a time, oldest first.
A frame belongs to an event by the trigger number in its H1, never by its
position on the lane.

Let E be the trigger number of the event being filled, and T that of the frame
at the head of a lane, with D = T - E taken modulo 2^16 as a signed number.

.. list-table::
   :header-rows: 1

   * - Head frame
     - Outcome
   * - format error
     - discarded, counted as bad
   * - D < 0
     - discarded, counted as late, event flag trigger mismatch
   * - D = 0, sensor not yet received in the event
     - reduced into the event
   * - D = 0, sensor already received or closed as missing
     - discarded, counted as bad
   * - 0 < D <= ``WINDOW`` and CRC good
     - waits; the lane's sensors not yet received in E are closed as missing
   * - D > ``WINDOW`` or CRC bad with D > 0
     - discarded, counted as bad, event flag trigger mismatch

The frames of an event are reduced oldest event first and then lowest sensor
first among the lane heads that belong to it. An event ends when each of its
eight sensors has been received or closed as missing, or when ``TIMEOUT`` core
cycles have passed since it began filling. The timeout only stops new frames of
the event from being chosen. A frame in progress is completed first, and frames
that were already chosen when the timeout expired (at most nine, against two in
release 1.0) are still read into the event. Sensors not received by then are
flagged missing, and a frame of the event that arrives later is discarded as
late.

A frame is reduced against the ROIs of its own sensor in its own event. A frame
with a bad CRC is still reduced, and its sensor is flagged in the CRC error mask.

Lane FIFO limits
~~~~~~~~~~~~~~~~

Each lane buffers whole frames in a FIFO of 512 words of 32 bits. A frame takes
one descriptor word and one word for every two halfwords. One word is always
kept free. A frame that meets a full FIFO is cut: the halfwords received so far
are kept, the rest is dropped, and the frame is flagged truncated. A cut
frame's CRC is still checked over the whole frame as received. A frame that
finds no room for its descriptor and its first word is lost; the next frame stored carries the
lost flag, which sets event flag bit 3 and counts in ``lost_frames``.
``lost_frames`` counts one for each frame that carries the flag, however many
frames were lost ahead of it.

At the full line rate with the four lanes in phase and equal frames, a lane
holds up to 1.87 frame lengths before its frame is read (see the specification,
section Throughput). Frames of up to 540 halfwords are therefore never cut at
the full line rate. Longer frames can be cut and are flagged.

Event bank limits
~~~~~~~~~~~~~~~~~

Each event is rebuilt into a bank of 512 entries of 64 bits. When an event
begins filling, the engine reserves one entry for each ROI of its list (when
requested) and two entries for the header and trailer of each of its eight
frames. Hit words are admitted only into the space that remains. A frame of
n kept row halfwords takes ceil((n + 4) / 4) entries, since H0, H1 and its
CRC share entries with its rows, and counts against the space with the
entries beyond its two reserved ones. While a frame is read, the engine stops
reading once its count of the space shows eight or fewer entries free. For a few cycles at the start and end of each
frame that count holds up to three of the frames' header and trailer
entries both as written and as reserved, so it can stop with up to eleven
entries of the space truly free, and up to eight entries of words are then
still on their way to the bank. It ends the frame being read with a CRC over
what was written, flags it truncated and drops the rest of it from the lane.
The event's later frames are cut in the same way from their start, whatever
the count shows after the cut. The exact
cut point depends on the timing of the words in flight:

- an event whose hit data leave twelve or more entries of the space free is
  never cut;
- an event whose hit data would need more than the space always has a frame
  cut, and no frame is written past the space;
- in between, either no frame is cut, or the frame being read when the count
  reaches its end is cut where it stands, possibly at its start, with every
  later frame of the event cut from its start; up to eleven entries can stay
  unused.

Throughput
~~~~~~~~~~

The hit path takes two halfwords a core cycle from the lane FIFOs. A frame's
ROIs are loaded one a cycle while the frames before it are reduced. The load
starts when the previous frame that needed a load begins, so a frame whose
sensor holds n ROIs follows without a stall when the frames since that start
have taken at least n + 2 cycles. For a frame that follows a loaded frame of L
halfwords, this is L >= 2 (n + 2), and a shorter frame costs the difference in
cycles. This holds with up to seven frames that need no load in between,
provided that the loaded frame has reached the head of its lane FIFO in time.
A lane shows its next frame five core cycles after the frame in front of it was
chosen, but not while a frame of its own is being read, because the FIFO's read
port serves the frame words first. A loaded frame that waits in its lane behind
one of those unloaded frames can therefore be chosen five cycles after that
frame was chosen, or five cycles after its read ended, later than the statement
allows.
Release 1.0 held the statement with at most one unloaded frame in between. A frame without
hit words, a sensor without ROIs, and a sensor over the limit need no load, and
such a frame starts without waiting for one.

Three limits at the level of events come on top of the hit path. They do not
bind at the full line rate with frames of more than about 40 halfwords, but
they can bind with short frames:

- ROI preparation. A track packet of N tracks that gives R ROIs takes about
  N + R + 12 core cycles from its header to a full ROI bank, and the next
  packet is taken only after that. With two ROI banks, an event cannot start
  before its ROIs are ready.
- Output. The output sends one word a cycle. An event bank is free for the
  event after next only once its own event has been sent, so an event whose
  frames reduce little can hold back the event after next.
- Event change. The first frame of an event is chosen once the event opens,
  which is when the previous event has taken its last frame, its ROI bank is
  full and its event bank is free. With both banks ready in time, the change
  costs no cycle.

Resets
------

``rst`` resets the whole engine, including the four lane domains. It may be a
pulse of a single cycle. The engine holds every lane domain in reset until each
lane has acknowledged it, and no port accepts a transfer while the logic behind
it is in reset. ``trk_ready`` is low in every cycle in which ``rst`` is high,
and stays low until the reset has completed. ``out_valid``, ``out_sof`` and
``out_eof`` are low from the second cycle after the clock edge that first
samples ``rst`` high until the reset has completed, so a word on the output in
the two cycles before is still a complete transfer. An output frame cut by the reset has no ``out_eof``. The
first transfer after the reset can take place in the first cycle in which
``trk_ready`` or ``out_valid`` is high again.

A frame in progress on a lane when ``rst`` is first sampled high is lost
whole, even where its frame bit stays high after the reset: none of its
halfwords reaches the output and no status counter counts it. The lane takes
the first frame that starts at least four ``rx_clk<i>`` periods after
``trk_ready`` rises, behind a halfword with its frame bit low.

A lane is reset alone by setting its bit of ``LANE_RESET``. The engine stops
choosing frames from that lane, and the reset starts once it has read the
lane's frames that it had already chosen (the frame in progress and those
chosen behind it). The engine then resets the lane domain and empties the
lane. The frames emptied from the lane, and a frame that it is receiving when
its domain is reset, are lost whole and counted nowhere. From then on, while
the bit is set, the lane is held in reset, its frames are ignored, and its sensors are closed as missing in every event. A
lane reset works with ``rx_clk<i>`` stopped. When the bit is cleared after the
reset has started, the lane accepts the first frame that starts at least four
``rx_clk<i>`` periods later. An event that opens after the bit was cleared
never counts the lane's sensors as missing because of it.

A bit that is cleared before the reset has started cancels it. The lane is
then not reset, loses no frame, and its frames are read as if the bit had
never been set, only later. At most nine frames are
chosen ahead of the reset, and each takes at most 512 cycles to read and 18 to
load, so a bit that stays set for 5,000 core cycles (43.5 us) always resets the
lane. The core
clock domain and the other lanes are not affected by a lane reset. Release 1.0
reset the lane even when the bit was cleared before the reset had started, and
lost a frame that started between the clear and that reset.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Lane FIFO write port
     - lane words, descriptor
     - the descriptor is written after the last word of its frame
   * - Lane FIFO read port
     - descriptor prefetch, frame words
     - frame words first; descriptors in free cycles
   * - Hit path
     - four lane heads
     - oldest event, then lowest sensor
   * - ROI bank port
     - merger write, shadow load, ROI list copy
     - a bank is written only while no event uses it; the shadow load has
       priority over the list copy
   * - Event bank port
     - rebuild write, ROI list copy, output read
     - the output reads only a complete event's bank; the rebuild write has
       priority over the list copy
   * - Track input
     - configuration write, track packet
     - in the order of the stream
   * - Output stream
     - event frames, status frame
     - the status frame waits until the event being sent has ended. An event
       that is still filling is not being sent, so the status frame leaves
       ahead of it.
