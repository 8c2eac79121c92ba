// Checks in four states that the engine comes out of rst with known control outputs and
// works, from every register unknown and with no preset. Each run checks, from Interface of
// the ROI engine, section Resets: the reset completes (trk_ready rises); trk_ready is low from
// the edge that first samples rst until then; out_valid, out_sof, out_eof and the flags are low
// from the second cycle after that edge until then; no control output is X or Z in the cycles
// after it; a track word that waits from the cycle after rst is taken once the reset has
// completed; and the output stream is exactly the words expected, with out_sof, out_eof and
// the flags of each (sections Ports and Output stream). A word counts as transferred in a
// cycle in which out_valid and out_ready are both high, and no flag may be high in a cycle
// without a transfer (section Ports: each flag is a pulse in the cycle in which the first word
// of a header frame is transferred).
//
// Plusargs:
//   +rst_cycles=N     cycles of rst (0 gives no reset, one of the check's bad inputs)
//   +scenario=NAME    idle       lanes idle, one status request
//                     cut_frame  lane 0 sends a frame during and across rst (frame bit high
//                                at the edge that samples rst and when the reset completes);
//                                after the reset one event with a frame of lane 0, then a
//                                status request
//                     lane_reset after the reset, LANE_RESET of lane 1 set and later cleared;
//                                one event while lane 1 is held, one after, then a status
//                                request
//                     all_lanes  every lane sends a frame during and across rst, with the
//                                lane clocks at the phases of +phase; after the reset one
//                                event with a frame of each lane (E1) and a status request,
//                                then one with a frame of each lane's other sensor (E2); then
//                                a second one-cycle rst, sampled while every lane is at least
//                                CUT_SENT halfwords into a frame, after the whole of E2 has
//                                gone out (out_ready high) or while E2's first word is held
//                                (+out_ready=low); after it one event with a frame of each
//                                lane (E3) and a status request
//   +gap=N[,N1,N2,N3] low lane periods between a cut frame and the next frame of its lane
//                     (cut_frame: lane 0; all_lanes: one value for every lane, or one a
//                     lane; default 8; 0 joins the two frames into one run of high frame
//                     bits, one of the check's bad inputs)
//   +phase=F[,F1,F2,F3]
//                     (all_lanes, required) the phase of each lane clock against core_clk: its
//                     first rising edge after the core edge that first samples rst comes F
//                     core periods after that edge (0 <= F < 2.4); one value for every lane,
//                     or one a lane. These lane clocks run at exactly 2.4 core periods
//                     (20.0016 ns), their edges placed from the core edges, so each keeps its
//                     phase for the whole run; the second rst is sampled a multiple of 12
//                     core cycles (5 lane periods) after the first, at the same phases
//   +out_ready=low    (all_lanes) out_ready low from the start, through the first rst and
//                     after it, until E1's first word has been held HOLD_CYCLES cycles; high
//                     until E1's status frame is out; low again through E2, the second rst
//                     and after it, until E3's first word has been held HOLD_CYCLES cycles;
//                     then high. Without it out_ready is high throughout
//
// Frames cut by rst follow Interface of the ROI engine, section Resets: a frame in progress
// on a lane when rst is first sampled high is lost whole, even where its frame bit stays high
// after the reset; none of its halfwords reaches the output and no status counter counts it;
// the lane takes the first frame that starts after a halfword with its frame bit low, once the
// reset has completed. Each cut frame carries the trigger number of the event that follows
// and hits inside that event's ROIs, so that any of its words on the output would show.
//
// While out_ready is low (all_lanes with +out_ready=low), section Ports: a sender never
// withdraws a valid word, so a word on the output with out_ready low must stay, with the same
// out_data, out_sof and out_eof, until it is transferred; section Resets lets the reset take it
// away only from the second cycle after the edge that first samples rst. The word held when the
// second rst comes is never transferred, and after that reset the output must start with E3.
//
// rst rises after five core cycles. With the lane clocks running longer than two periods
// before the first rst, the RTL run fails on lane_rx's immediate assertion on the FIFO fill:
// the RTL's lane reset synchronizer settles low from an unknown request while the write
// pointer is still unknown. Netlists carry no assertion.
//
// Items are printed as "XCHECK pass|FAIL NAME TEXT", and last "XCHECK DONE N failures".
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam int PRE_RESET_CYCLES = 5;   // with every register unknown, before rst (see above)
  localparam int WAIT_CYCLES = 400;      // for the reset to complete
  localparam int WATCH_CYCLES = 300;     // at least, after it has completed
  localparam int TRACK_WAIT = 200;       // for one track word to be taken
  localparam int OUTPUT_WAIT = 400;      // for the words of one step to come out
  localparam int TAIL_CYCLES = 40;       // after the last expected word, for stray words
  localparam logic [15:0] TRIGGER = 16'h1234;

  // all_lanes
  localparam int  FIRST_RESET_EDGE = PRE_RESET_CYCLES + 1;  // core edge that samples the first rst
  localparam real LANE_HALF_CORE = 1.2;  // lane half period in core periods (phase-locked clocks)
  localparam int  PHASE_CYCLES = 12;     // core cycles in which the lane edges repeat (5 lane periods)
  localparam real PHASE_MARGIN = 0.05;   // least distance of a lane edge from a core edge, core periods
  localparam real PHASE_TOLERANCE = 0.01;
  localparam int  HOLD_CYCLES = 16;      // cycles a word is held with out_ready low before it rises
  localparam int  HOLD_WAIT = 600;       // for a word to be held that long
  localparam int  CUT_SENT = 8;          // halfwords of each lane's frame sent before the second rst
  // ROI centres (row, column) of the events' tracks, from Interface of the ROI engine, section
  // Intercept and ROI, with the reset values of the registers: a track (phi, z0) with no
  // curvature or dip hits layer 1 at u = phi and layer 2 at u = 2 phi, column z0, with a half
  // size of 8 rows and 4 columns. E1 and E3: one track a lane for sensors 0 to 3 (rows 100,
  // 132, 300 and 500), the first two also hit sensors 4 (row 200) and 6 (row 264): six ROIs.
  // E2: sensors 4 to 7 (rows 200, 132, 64 and 96) in layer 2, and two ROIs each on sensors 0
  // and 1 in layer 1: eight ROIs.
  localparam int E1_PHI [4] = '{100, 900, 1836, 2804};
  localparam int E1_ROW [4] = '{100, 132, 300, 500};
  localparam int E2_PHI [4] = '{100, 450, 800, 1200};
  localparam int E2_ROW [4] = '{200, 132, 64, 96};
  localparam int EVENT_COL [4] = '{50, 60, 70, 80};

  // CLOCKS
  // The lane clocks run at slightly different periods, as they are asynchronous. In all_lanes
  // they run at 2.4 core periods instead, each at the phase given by +phase.
  logic core_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  real lane_half [4] = '{10.0, 9.95, 10.05, 9.9};

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  function automatic bit all_lanes_run();
    string name;
    return $value$plusargs("scenario=%s", name) && name == "all_lanes";
  endfunction

  // +phase=F or +phase=F0,F1,F2,F3; 0 when absent, malformed or out of range
  function automatic bit phase_arg(input int lane, output real phase);
    string text;
    real values [4];
    int count;
    phase = 0.0;
    if (!$value$plusargs("phase=%s", text)) return 0;
    count = $sscanf(text, "%f,%f,%f,%f", values[0], values[1], values[2], values[3]);
    if (count == 1) phase = values[0];
    else if (count == 4) phase = values[lane];
    else return 0;
    return phase >= 0.0 && phase < 2.0 * LANE_HALF_CORE;
  endfunction

  function automatic real lane_half_period(input int lane);
    real phase;
    return all_lanes_run() && phase_arg(lane, phase) ? LANE_HALF_CORE * CORE_PERIOD : lane_half[lane];
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      real phase;
      real position;
      int  count;
      if (all_lanes_run() && phase_arg(lane, phase)) begin
        // The lane clock's edges come (phase + 1.2 k) core periods after the core edge that
        // samples the first rst, for whole k, each placed from the core edge before it, rising
        // for even k. The first is the earliest rising edge after the first core edge.
        position = phase;
        while (position - 2.0 * LANE_HALF_CORE >= 1.0 - FIRST_RESET_EDGE) position -= 2.0 * LANE_HALF_CORE;
        count = 0;
        for (int index = 0; ; index++) begin
          real at;
          at = position + LANE_HALF_CORE * index;
          while (count < FIRST_RESET_EDGE + $rtoi($floor(at))) begin
            @(posedge core_clk);
            count++;
          end
          #((at - $floor(at)) * CORE_PERIOD);
          rx_clk[lane] = (index % 2 == 0);
        end
      end else begin
        #(1.3 * (lane + 1));
        forever #(lane_half[lane]) rx_clk[lane] = ~rx_clk[lane];
      end
    end
  end

  // DESIGN
  logic        rst = 1'b0;
  logic [3:0][7:0] rx_data = '0;
  logic [3:0]  rx_frame = '0;
  logic [31:0] trk_data = '0;
  logic        trk_valid = 1'b0;
  logic        trk_ready;
  logic        out_ready = 1'b1;
  logic [31:0] out_data;
  logic        out_valid, out_sof, out_eof;
  logic [95:0] byp_out;
  logic        flag_mismatch, flag_overflow, flag_crc, flag_timeout;
  logic [15:0] scan_out;

  roi_engine dut (
    .core_clk      (core_clk),
    .rst           (rst),
    .rx_clk0       (rx_clk[0]),
    .rx_data0      (rx_data[0]),
    .rx_frame0     (rx_frame[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_data1      (rx_data[1]),
    .rx_frame1     (rx_frame[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_data2      (rx_data[2]),
    .rx_frame2     (rx_frame[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_data3      (rx_data[3]),
    .rx_frame3     (rx_frame[3]),
    .trk_data      (trk_data),
    .trk_valid     (trk_valid),
    .trk_ready     (trk_ready),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_sof       (out_sof),
    .out_eof       (out_eof),
    .out_ready     (out_ready),
    .byp_in        (96'h0),
    .byp_out       (byp_out),
    .flag_mismatch (flag_mismatch),
    .flag_overflow (flag_overflow),
    .flag_crc      (flag_crc),
    .flag_timeout  (flag_timeout),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  logic [7:0] control;
  assign control = {trk_ready, out_valid, out_sof, out_eof,
                    flag_mismatch, flag_overflow, flag_crc, flag_timeout};

  logic [3:0] flags;
  assign flags = {flag_timeout, flag_crc, flag_overflow, flag_mismatch};

  localparam string CONTROL_NAMES [8] = '{"trk_ready", "out_valid", "out_sof", "out_eof",
                                          "flag_mismatch", "flag_overflow", "flag_crc", "flag_timeout"};

  int failures = 0;

  task automatic result(input bit ok, input string name, input string text);
    if (ok) begin
      $display("XCHECK pass %s %s", name, text);
    end else begin
      failures++;
      $display("XCHECK FAIL %s %s", name, text);
    end
  endtask

  // FRAMES
  // Lane frames and output frames follow Interface of the ROI engine, sections Lane format,
  // CRC-32 and Output stream. The CRC is the interface's: polynomial 32'h04C11DB7, initial
  // value and final XOR zero, bits of each byte taken least significant first.
  typedef logic [15:0] halfwords_t [$];
  typedef logic [31:0] words_t [$];

  function automatic logic [31:0] crc_byte(input logic [31:0] crc_in, input logic [7:0] data);
    logic [31:0] crc_out;
    crc_out = crc_in;
    for (int i = 0; i < 8; i++) begin
      crc_out = {crc_out[30:0], 1'b0} ^ ({32{crc_out[31] ^ data[i]}} & 32'h04C11DB7);
    end
    return crc_out;
  endfunction

  function automatic logic [31:0] crc_halfwords(input halfwords_t halfwords);
    logic [31:0] crc;
    crc = '0;
    foreach (halfwords[index]) begin
      crc = crc_byte(crc, halfwords[index][15:8]);
      crc = crc_byte(crc, halfwords[index][7:0]);
    end
    return crc;
  endfunction

  // Halfwords with their CRC appended
  function automatic halfwords_t with_crc(input halfwords_t halfwords);
    halfwords_t result_words;
    logic [31:0] crc;
    crc = crc_halfwords(halfwords);
    result_words = halfwords;
    result_words.push_back(crc[31:16]);
    result_words.push_back(crc[15:0]);
    return result_words;
  endfunction

  // Two halfwords a word, the first in [31:16], an odd one padded with 16'h0000
  function automatic words_t pack(input halfwords_t halfwords);
    words_t packed_words;
    for (int index = 0; index < halfwords.size(); index += 2) begin
      packed_words.push_back({halfwords[index], index + 1 < halfwords.size() ? halfwords[index + 1] : 16'h0000});
    end
    return packed_words;
  endfunction

  function automatic logic [15:0] start_of_row(input int row);
    return {6'b100000, 10'(row)};
  endfunction

  function automatic logic [15:0] hit(input int column, input int charge);
    return {1'b0, 8'(column), 7'(charge)};
  endfunction

  // Track word: phi [31:20], z0 [19:12], curv [11:6], dip [5:0]
  function automatic logic [31:0] track(input int phi, input int z0);
    return {12'(phi), 8'(z0), 6'd0, 6'd0};
  endfunction

  // all_lanes: a frame of sensor s for an ROI centred on (row, column): a row 50 rows above
  // with a hit (dropped), the centre row with a hit at the centre (kept) and one 70 columns
  // right of it (dropped), and the row 4 below with a hit at the ROI's first column (kept)
  function automatic halfwords_t event_body(input int sensor, input logic [15:0] trigger,
                                            input int row, input int column);
    halfwords_t body;
    body.push_back({4'hD, 9'd0, 3'(sensor)});
    body.push_back(trigger);
    body.push_back(start_of_row(row - 50));
    body.push_back(hit(column - 2, 1));
    body.push_back(start_of_row(row));
    body.push_back(hit(column, 7));
    body.push_back(hit(column + 70, 3));
    body.push_back(start_of_row(row + 4));
    body.push_back(hit(column - 4, 9));
    return body;
  endfunction

  // What the engine keeps of event_body's frame, before its new CRC
  function automatic halfwords_t event_kept(input int sensor, input logic [15:0] trigger,
                                            input int row, input int column);
    halfwords_t kept;
    kept.push_back({4'hD, 9'd0, 3'(sensor)});
    kept.push_back(trigger);
    kept.push_back(start_of_row(row));
    kept.push_back(hit(column, 7));
    kept.push_back(start_of_row(row + 4));
    kept.push_back(hit(column - 4, 9));
    return kept;
  endfunction

  // A frame cut by rst: 34 halfwords (H0, H1, six rows from row - 4 with four hits each from
  // column - 3, all inside the ROI of sensor s in the event of the trigger number, and the CRC),
  // as cut_frame's for sensor 0 of the event after the first reset
  function automatic halfwords_t cut_body(input int sensor, input logic [15:0] trigger,
                                          input int row, input int column);
    halfwords_t body;
    body.push_back({4'hD, 9'd0, 3'(sensor)});
    body.push_back(trigger);
    for (int line = 0; line < 6; line++) begin
      body.push_back(start_of_row(row - 4 + 2 * line));
      for (int index = 0; index < 4; index++) body.push_back(hit(column - 3 + 2 * index, line + 1));
    end
    return body;
  endfunction

  // LANE DRIVERS
  // Each lane sends the halfwords queued for it, one a period, with the frame bit of each, and
  // idles with the frame bit low when its queue is empty. Each byte changes a quarter period
  // after the edge opposite to the one that samples it.
  logic [16:0] lane_queue [4][$];     // {frame bit, halfword}
  int          lane_periods [4] = '{0, 0, 0, 0};
  int          lane_in_frame [4] = '{0, 0, 0, 0};   // halfwords sent of the frame in progress

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_driver
    initial begin
      logic [16:0] item;
      real quarter;
      @(negedge rx_clk[lane]);
      quarter = lane_half_period(lane) / 2.0;
      forever begin
        item = lane_queue[lane].size() > 0 ? lane_queue[lane].pop_front() : 17'h0;
        #(quarter);
        rx_data[lane]  = item[15:8];
        rx_frame[lane] = item[16];
        @(posedge rx_clk[lane]);
        #(quarter);
        rx_data[lane]  = item[7:0];
        @(negedge rx_clk[lane]);
        lane_periods[lane]++;
        lane_in_frame[lane] = item[16] ? lane_in_frame[lane] + 1 : 0;
      end
    end
  end

  task automatic lane_send(input int lane, input halfwords_t halfwords);
    foreach (halfwords[index]) lane_queue[lane].push_back({1'b1, halfwords[index]});
  endtask

  task automatic lane_idle(input int lane, input int periods);
    repeat (periods) lane_queue[lane].push_back(17'h0);
  endtask

  // Returns once the lane has sent all that is queued
  task automatic lane_drain(input int lane);
    while (lane_queue[lane].size() > 0) @(negedge rx_clk[lane]);
    @(negedge rx_clk[lane]);
  endtask

  // TRACK INPUT
  // A word is put on trk_data just after a core_clk edge and held until an edge at which
  // trk_ready is high; trk_ready is sampled at the falling edge before it. A word not taken
  // within TRACK_WAIT cycles fails the item track_input, and the run goes on without the rest
  // of its traffic.
  bit track_stuck = 0;
  int track_taken = 0;
  string track_stuck_text = "";

  task automatic send_packet(input words_t words);
    logic ready_seen;
    int waited;
    foreach (words[index]) begin
      if (track_stuck) break;
      trk_data = words[index];
      trk_valid = 1'b1;
      waited = 0;
      forever begin
        @(negedge core_clk);
        ready_seen = trk_ready;
        @(posedge core_clk);
        if (ready_seen === 1'b1) begin
          track_taken++;
          break;
        end
        waited++;
        if (waited >= TRACK_WAIT) begin
          track_stuck = 1;
          track_stuck_text = $sformatf("word %h not taken in %0d cycles (trk_ready %b)",
                                       words[index], TRACK_WAIT, ready_seen);
          break;
        end
      end
      #1;
    end
    trk_valid = 1'b0;
    trk_data = '0;
  endtask

  // EXPECTED OUTPUT
  logic [31:0] expect_data [$];
  logic [1:0]  expect_ends [$];       // {sof, eof}
  logic [3:0]  expect_flags [$];      // flags in the cycle of the word

  task automatic expect_frame(input words_t words, input logic [3:0] frame_flags);
    foreach (words[index]) begin
      expect_data.push_back(words[index]);
      expect_ends.push_back({index == 0, index == words.size() - 1});
      expect_flags.push_back(index == 0 ? frame_flags : 4'h0);
    end
  endtask

  // Event header of Interface of the ROI engine, section Output stream
  task automatic expect_header(input logic [15:0] trigger, input logic [7:0] missing,
                               input logic [7:0] event_flags, input logic [15:0] rois,
                               input logic [3:0] port_flags);
    words_t words;
    words.push_back({8'hE0, 8'h00, trigger});
    words.push_back({missing, 8'h00, 8'h00, 8'h00});
    words.push_back({event_flags, 8'h00, rois});
    expect_frame(words, port_flags);
  endtask

  task automatic expect_status(input logic [15:0] timeouts, input logic [15:0] events_out);
    words_t words;
    words.push_back(32'hE200_0000);
    words.push_back(32'h0000_0000);           // late and bad frames
    words.push_back({16'h0000, timeouts});     // lost frames and timeouts
    words.push_back({events_out, 16'h0000});   // events and unknown packets
    expect_frame(words, 4'h0);
  endtask

  // The frames of an event of all_lanes: its header (event flag timeout, flag_timeout with its
  // first word) and the data frames of sensors first_sensor to first_sensor + 3, one a lane,
  // as event_kept gives them for the ROI rows given and EVENT_COL
  task automatic expect_event(input logic [15:0] trigger, input logic [7:0] missing,
                              input logic [15:0] rois, input int first_sensor,
                              input int rows [4]);
    expect_header(trigger, missing, 8'h01, rois, 4'b1000);
    for (int lane = 0; lane < 4; lane++) begin
      expect_frame(pack(with_crc(event_kept(first_sensor + lane, trigger, rows[lane], EVENT_COL[lane]))), 4'h0);
    end
  endtask

  // RESET STATE
  // The reset being watched (0, or 1 for the second reset of all_lanes), the core edge that
  // first samples rst high for each, its time, and whether it has completed
  int    current_reset = 0;
  int    reset_edge [2] = '{-1, -1};
  real   reset_time [2] = '{-1.0, -1.0};
  int    edges = 0;
  bit    completed [2] = '{0, 0};
  logic [3:0] frames_at_reset [2];    // rx_frame at the reset edge
  logic [3:0] frames_at_completion [2];
  logic  ready_at_reset [2];          // out_ready at the reset edge
  logic  ready_at_completion [2];

  // OUTPUT MONITOR
  // From the completion of the first reset on, every word transferred (out_valid and
  // out_ready high) is kept with its flags, every flag raised in a cycle without a transfer
  // is counted, and every cycle in which a control output is X or Z is counted. A word held
  // with out_ready low must still be on the output in the next cycle with the same out_data,
  // out_sof and out_eof (section Ports), unless that cycle is the second after a reset edge or
  // later, until the reset has completed (section Resets).
  logic [31:0] seen_data [$];
  logic [1:0]  seen_ends [$];
  logic [3:0]  seen_flags [$];
  int          stray_flags = 0;
  int          watched = 0;
  int          unknown [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  bit          watching = 0;
  bit          hold_pending = 0;
  logic [31:0] hold_data;
  logic [1:0]  hold_ends;
  int          held_cycles = 0;        // cycles with out_valid high and out_ready low
  int          hold_checked = 0;
  int          hold_bad = 0;
  string       hold_text = "";

  always @(negedge core_clk) begin
    if (watching) begin
      watched++;
      for (int index = 0; index < 8; index++) begin
        if ($isunknown(control[7 - index])) unknown[index]++;
      end
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        seen_data.push_back(out_data);
        seen_ends.push_back({out_sof, out_eof});
        seen_flags.push_back(flags);
      end else if (flags !== 4'h0) begin
        stray_flags++;
      end
      if (hold_pending && !(reset_edge[current_reset] >= 0 && !completed[current_reset]
                            && edges >= reset_edge[current_reset] + 1)) begin
        hold_checked++;
        if (out_valid !== 1'b1 || out_data !== hold_data || {out_sof, out_eof} !== hold_ends) begin
          if (hold_bad == 0) hold_text = $sformatf(", first at core edge %0d: %h sof/eof %b held, then valid %b with %h sof/eof %b",
                                                   edges, hold_data, hold_ends, out_valid, out_data, {out_sof, out_eof});
          hold_bad++;
        end
      end
      hold_pending = (out_valid === 1'b1 && out_ready === 1'b0);
      hold_data = out_data;
      hold_ends = {out_sof, out_eof};
      if (hold_pending) held_cycles++;
    end
  end

  // Waits until the output holds count words, at most OUTPUT_WAIT cycles
  task automatic wait_output(input int count);
    int waited;
    waited = 0;
    while (seen_data.size() < count && waited < OUTPUT_WAIT) begin
      @(posedge core_clk);
      waited++;
    end
    #1;
  endtask

  // Waits until out_valid has been high with out_ready low for HOLD_CYCLES cycles in a row, at
  // most HOLD_WAIT cycles; returns the longest run seen (the monitor checks that the word stays)
  task automatic wait_held(output int longest);
    int run;
    int waited;
    run = 0;
    waited = 0;
    longest = 0;
    while (longest < HOLD_CYCLES && waited < HOLD_WAIT) begin
      @(negedge core_clk);
      waited++;
      run = (out_valid === 1'b1 && out_ready === 1'b0) ? run + 1 : 0;
      if (run > longest) longest = run;
    end
  endtask

  // RESET MONITOR
  // Interface of the ROI engine, section Resets: trk_ready is low in every cycle in which rst
  // is high and stays low until the reset has completed; out_valid, out_sof and out_eof are low
  // from the second cycle after the clock edge that first samples rst high until then. The
  // flags pulse only with a header word on the output (section Ports), so they are held low in
  // the same cycles. Values are read at the falling edge in the middle of each cycle; X or Z
  // counts as a violation. all_lanes has a second reset, watched in the same way.
  int    ready_bad [2] = '{0, 0};
  int    ready_cycles [2] = '{0, 0};
  int    output_bad [2] = '{0, 0};
  int    output_cycles [2] = '{0, 0};
  string ready_text [2] = '{"", ""};
  string output_text [2] = '{"", ""};

  always @(posedge core_clk) begin
    edges++;
    if (reset_edge[current_reset] < 0 && rst === 1'b1) begin
      reset_edge[current_reset] = edges;
      reset_time[current_reset] = $realtime;
    end
  end

  always @(negedge core_clk) begin
    int r;
    r = current_reset;
    if (!completed[r] && (rst === 1'b1 || reset_edge[r] >= 0)) begin
      if (!(reset_edge[r] >= 0 && rst === 1'b0 && trk_ready === 1'b1)) begin
        ready_cycles[r]++;
        if (trk_ready !== 1'b0) begin
          if (ready_bad[r] == 0) ready_text[r] = $sformatf(", first %0d cycles after the reset edge, at %b", edges - reset_edge[r], trk_ready);
          ready_bad[r]++;
        end
      end
    end
    // In the cycle that ends with edge reset_edge + 2 and later
    if (!completed[r] && reset_edge[r] >= 0 && edges >= reset_edge[r] + 1 && !(rst === 1'b0 && trk_ready === 1'b1)) begin
      output_cycles[r]++;
      if ({out_valid, out_sof, out_eof, flags} !== 7'h0) begin
        if (output_bad[r] == 0) output_text[r] = $sformatf(", first %0d cycles after the reset edge, with valid %b sof %b eof %b flags %b",
                                                           edges - reset_edge[r], out_valid, out_sof, out_eof, flags);
        output_bad[r]++;
      end
    end
  end

  // LANE EDGE MONITOR (all_lanes)
  // Every lane clock edge is measured against the last core_clk rising edge, in core periods,
  // and the first rising edge of each lane after each reset edge against that edge.
  bit    locked_lanes;
  real   last_core_rise = 0.0;
  int    lane_edges = 0;
  int    near_edges = 0;
  real   nearest_edge = 1.0;
  string near_text = "";
  real   first_rise [2][4] = '{'{-1.0, -1.0, -1.0, -1.0}, '{-1.0, -1.0, -1.0, -1.0}};

  initial locked_lanes = all_lanes_run();

  always @(posedge core_clk) last_core_rise = $realtime;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_watch
    always @(posedge rx_clk[lane] or negedge rx_clk[lane]) begin
      real since;
      real distance;
      if (locked_lanes) begin
        since = ($realtime - last_core_rise) / CORE_PERIOD;
        distance = since < 0.5 ? since : 1.0 - since;
        if (distance < 0.0) distance = -distance;
        lane_edges++;
        if (distance < nearest_edge) nearest_edge = distance;
        if (distance < PHASE_MARGIN) begin
          if (near_edges == 0) near_text = $sformatf(", first lane %0d %s edge at %0.3f ns, %0.3f core periods from a core edge",
                                                     lane, rx_clk[lane] ? "rising" : "falling", $realtime, distance);
          near_edges++;
        end
        if (rx_clk[lane] === 1'b1) begin
          for (int r = 0; r < 2; r++) begin
            if (reset_time[r] >= 0.0 && first_rise[r][lane] < 0.0 && $realtime > reset_time[r])
              first_rise[r][lane] = ($realtime - reset_time[r]) / CORE_PERIOD;
          end
        end
      end
    end
  end

  // Waits for the reset to complete and prints its three items, with the suffix after each name
  task automatic await_reset(input int r, input int cycles, input string suffix);
    int waited;
    waited = 0;
    while (!(rst === 1'b0 && trk_ready === 1'b1) && waited < WAIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    completed[r] = (trk_ready === 1'b1);
    watching = 1;
    frames_at_completion[r] = rx_frame;
    ready_at_completion[r] = out_ready;
    if (completed[r]) begin
      result(1'b1, {"reset_complete", suffix},
             $sformatf("trk_ready high %0d cycles after rst fell (rst for %0d cycles)", waited, cycles));
    end else begin
      result(1'b0, {"reset_complete", suffix},
             $sformatf("trk_ready is %b %0d cycles after rst fell (rst for %0d cycles)", trk_ready, waited, cycles));
    end
    result(completed[r] && reset_edge[r] >= 0 && ready_bad[r] == 0, {"trk_ready_in_reset", suffix},
           reset_edge[r] < 0 ? "no core edge sampled rst high"
                             : $sformatf("not low in %0d of %0d cycles from the reset edge to %s%s",
                                         ready_bad[r], ready_cycles[r], completed[r] ? "completion" : "the end of the wait, reset not complete",
                                         ready_text[r]));
    result(completed[r] && reset_edge[r] >= 0 && output_bad[r] == 0 && output_cycles[r] > 0, {"output_in_reset", suffix},
           reset_edge[r] < 0 ? "no core edge sampled rst high"
                             : $sformatf("out_valid, out_sof, out_eof or a flag not low in %0d of %0d cycles from the second after the reset edge to %s%s",
                                         output_bad[r], output_cycles[r], completed[r] ? "completion" : "the end of the wait, reset not complete",
                                         output_text[r]));
  endtask

  // SEQUENCE
  string scenario;
  int    rst_cycles;
  int    gap;
  int    gaps [4];
  real   phases [4];
  bit    ready_low;
  int    expected_words;

  // cut_frame: the frame cut by rst, sensor 0 with the trigger of the event after the reset
  // and hits inside that event's ROI, so that any of its words on the output would show
  bit    cut_at_reset = 0;
  bit    cut_at_completion = 0;

  // all_lanes
  int          sent_at_reset [4] = '{0, 0, 0, 0};    // halfwords of each lane's frame, second rst
  int          hold_runs [3] = '{0, 0, 0};           // out_valid high, out_ready low, at E1, E2, E3
  logic        held_before_valid, held_before_ready, held_after_valid, held_after_ready;
  logic [31:0] held_before_data, held_after_data;
  logic [1:0]  held_before_ends, held_after_ends;
  int          track_base;

  // One track a lane for the sensors of an event (E1_PHI or E2_PHI, columns EVENT_COL)
  function automatic words_t track_packet(input logic [15:0] trigger, input int phis [4]);
    words_t words;
    words.push_back({4'h1, 4'h0, 8'd4, trigger});
    for (int lane = 0; lane < 4; lane++) words.push_back(track(phis[lane], EVENT_COL[lane]));
    return words;
  endfunction

  function automatic words_t timeout_packet();
    words_t words;
    words.push_back(32'h2001_0000);           // configuration packet of one write
    words.push_back(32'h0500_0040);           // TIMEOUT 64 cycles
    return words;
  endfunction

  initial begin
    int waited;
    int count;
    string text;
    halfwords_t body;
    halfwords_t frame;
    halfwords_t kept;
    words_t packet;

    if (!$value$plusargs("rst_cycles=%d", rst_cycles)) rst_cycles = 20;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "idle";
    gaps = '{8, 8, 8, 8};
    count = 1;
    if ($value$plusargs("gap=%s", text)) begin
      count = $sscanf(text, "%d,%d,%d,%d", gaps[0], gaps[1], gaps[2], gaps[3]);
      if (count == 1) gaps = '{gaps[0], gaps[0], gaps[0], gaps[0]};
    end
    gap = gaps[0];
    ready_low = $test$plusargs("out_ready=low");
    if (!(scenario inside {"idle", "cut_frame", "lane_reset", "all_lanes"}) || !(count inside {1, 4})) begin
      result(1'b0, "scenario", count inside {1, 4} ? {"unknown scenario ", scenario} : {"+gap=", text, " is not one value or four"});
      $display("XCHECK DONE %0d failures", failures);
      $error("reset X-check failed");
      $finish;
    end
    if (scenario == "all_lanes") begin
      bit phase_ok;
      phase_ok = 1;
      for (int lane = 0; lane < 4; lane++) phase_ok &= phase_arg(lane, phases[lane]);
      if (!phase_ok) begin
        result(1'b0, "scenario", "all_lanes needs +phase=F or +phase=F0,F1,F2,F3 with 0 <= F < 2.4");
        $display("XCHECK DONE %0d failures", failures);
        $error("reset X-check failed");
        $finish;
      end
      out_ready = !ready_low;
    end

    // The bench's CRC against the interface's check value for D0 00 00 0A
    body = {};
    body.push_back(16'hD000);
    body.push_back(16'h000A);
    result(crc_halfwords(body) === 32'hE10A8163, "bench_crc",
           $sformatf("CRC-32 of D0 00 00 0A is %h, the interface gives e10a8163", crc_halfwords(body)));

    // The frame cut by rst, queued from the lane's first period: 34 halfwords (H0, H1, rows 96
    // to 106 with four hits each at columns 47 to 53, all inside the ROI of sensor 0 of the
    // event after the reset, and the CRC), so that its frame bit is high at the edge that
    // samples rst and still high when the reset has completed
    if (scenario == "cut_frame") begin
      body = {};
      body.push_back(16'hD000);
      body.push_back(TRIGGER);
      for (int row = 0; row < 6; row++) begin
        body.push_back(start_of_row(96 + 2 * row));
        for (int column = 0; column < 4; column++) body.push_back(hit(47 + 2 * column, row + 1));
      end
      lane_send(0, with_crc(body));
    end

    // all_lanes: the same frame on every lane, of the lane's sensor of E1 inside its ROI; each
    // lane's first halfword is sampled at its second rising edge, before the reset edge
    if (scenario == "all_lanes") begin
      for (int lane = 0; lane < 4; lane++) lane_send(lane, with_crc(cut_body(lane, TRIGGER, E1_ROW[lane], EVENT_COL[lane])));
    end

    // Reset, with every register still unknown
    repeat (PRE_RESET_CYCLES) @(posedge core_clk);
    #1;
    rst = (rst_cycles > 0);
    repeat (rst_cycles) @(posedge core_clk);
    if (rst_cycles > 0) cut_at_reset = (rx_frame[0] === 1'b1);
    frames_at_reset[0] = rx_frame;
    ready_at_reset[0] = out_ready;
    #1;
    rst = 1'b0;

    // The first track packet waits on the input from the cycle after rst, so that a word taken
    // in reset would be lost and show: a status request in the idle runs, else a configuration
    // packet that sets TIMEOUT to 64 cycles, so that each event ends by its timeout
    packet = {};
    if (scenario == "idle") begin
      packet.push_back(32'h3000_0000);
    end else begin
      packet = timeout_packet();
    end
    fork
      send_packet(packet);
    join_none

    // Completion: trk_ready rises once every lane has acknowledged
    await_reset(0, rst_cycles, "");
    cut_at_completion = (frames_at_completion[0][0] === 1'b1);

    // TRAFFIC
    case (scenario)
      "idle": begin
        expect_status(16'd0, 16'd0);
        wait_output(4);
      end

      // Lane 0 ends the cut frame, idles for gap periods and sends sensor 0's frame of the
      // event: rows 50, 100 and 104 with hits, of which the ROI (rows 92..108, columns 46..54,
      // from the track below) keeps (100, 50) and (104, 46). The event ends by its timeout
      // with sensors 1 to 7 missing.
      "cut_frame": begin
        wait (track_taken == 2 || track_stuck);
        body = {};
        body.push_back(16'hD000);
        body.push_back(TRIGGER);
        body.push_back(start_of_row(50));
        body.push_back(hit(48, 1));
        body.push_back(start_of_row(100));
        body.push_back(hit(50, 7));
        body.push_back(hit(120, 3));
        body.push_back(start_of_row(104));
        body.push_back(hit(46, 9));
        lane_idle(0, gap);
        lane_send(0, with_crc(body));
        kept = {};
        kept.push_back(16'hD000);
        kept.push_back(TRIGGER);
        kept.push_back(start_of_row(100));
        kept.push_back(hit(50, 7));
        kept.push_back(start_of_row(104));
        kept.push_back(hit(46, 9));
        // header: sensors 1..7 missing, event flag timeout, 2 ROIs (sensors 0 and 4)
        expect_header(TRIGGER, 8'hFE, 8'h01, 16'd2, 4'b1000);
        expect_frame(pack(with_crc(kept)), 4'h0);
        expect_status(16'd1, 16'd1);

        lane_drain(0);
        repeat (16) @(posedge core_clk);
        #1;
        packet = {};
        packet.push_back({4'h1, 4'h0, 8'd1, TRIGGER});    // track packet, one track
        packet.push_back(track(100, 50));                  // ROIs on sensor 0 (row 100) and 4
        send_packet(packet);
        wait_output(7);
        packet = {32'h3000_0000};
        send_packet(packet);
        wait_output(11);
      end

      // LANE_RESET of lane 1, then a frame of sensor 1 that the held lane must ignore and the
      // frame of sensor 0 above; the event closes sensors 1 and 5 as held and the rest by its
      // timeout. Then the bit is cleared, lane 1 idles four periods after the write and sends
      // sensor 1's frame of the next event, which must be received: row 132 with hits at
      // columns 50 (kept, ROI rows 124..140, columns 46..54) and 10 (dropped).
      "lane_reset": begin
        wait (track_taken == 2 || track_stuck);
        #1;
        packet = {};
        packet.push_back(32'h2001_0000);
        packet.push_back(32'h0000_0020);        // CONTROL: LANE_RESET of lane 1
        send_packet(packet);
        repeat (30) @(posedge core_clk);
        #1;
        body = {};
        body.push_back(16'hD001);
        body.push_back(TRIGGER);
        body.push_back(start_of_row(132));
        body.push_back(hit(50, 11));
        body.push_back(hit(10, 2));
        lane_send(1, with_crc(body));
        body = {};
        body.push_back(16'hD000);
        body.push_back(TRIGGER);
        body.push_back(start_of_row(50));
        body.push_back(hit(48, 1));
        body.push_back(start_of_row(100));
        body.push_back(hit(50, 7));
        body.push_back(hit(120, 3));
        body.push_back(start_of_row(104));
        body.push_back(hit(46, 9));
        lane_send(0, with_crc(body));
        kept = {};
        kept.push_back(16'hD000);
        kept.push_back(TRIGGER);
        kept.push_back(start_of_row(100));
        kept.push_back(hit(50, 7));
        kept.push_back(start_of_row(104));
        kept.push_back(hit(46, 9));
        expect_header(TRIGGER, 8'hFE, 8'h01, 16'd2, 4'b1000);
        expect_frame(pack(with_crc(kept)), 4'h0);
        lane_drain(0);
        lane_drain(1);
        repeat (16) @(posedge core_clk);
        #1;
        packet = {};
        packet.push_back({4'h1, 4'h0, 8'd1, TRIGGER});
        packet.push_back(track(100, 50));
        send_packet(packet);
        wait_output(7);

        packet = {};
        packet.push_back(32'h2001_0000);
        packet.push_back(32'h0000_0000);        // CONTROL: LANE_RESET cleared
        send_packet(packet);
        lane_idle(1, 4);
        body = {};
        body.push_back(16'hD001);
        body.push_back(TRIGGER + 16'd1);
        body.push_back(start_of_row(132));
        body.push_back(hit(50, 11));
        body.push_back(hit(10, 2));
        lane_send(1, with_crc(body));
        kept = {};
        kept.push_back(16'hD001);
        kept.push_back(TRIGGER + 16'd1);
        kept.push_back(start_of_row(132));
        kept.push_back(hit(50, 11));
        // header: all sensors but 1 missing, event flag timeout, 2 ROIs (sensors 1 and 6)
        expect_header(TRIGGER + 16'd1, 8'hFD, 8'h01, 16'd2, 4'b1000);
        expect_frame(pack(with_crc(kept)), 4'h0);
        expect_status(16'd2, 16'd2);
        lane_drain(1);
        repeat (16) @(posedge core_clk);
        #1;
        packet = {};
        packet.push_back({4'h1, 4'h0, 8'd1, TRIGGER + 16'd1});
        packet.push_back(track(900, 50));                  // ROIs on sensor 1 (row 132) and 6
        send_packet(packet);
        wait_output(13);
        packet = {32'h3000_0000};
        send_packet(packet);
        wait_output(17);
      end

      // Each lane ends its cut frame, idles for its gap and sends the frame of its sensor of E1
      // (rows 50 above, at and 4 below the ROI centre; the ROI keeps two hits). A track packet
      // of one track a lane then opens E1, which ends by its timeout with sensors 4 to 7
      // missing, and a status request follows. With +out_ready=low, out_ready rises only once
      // E1's first word has been held HOLD_CYCLES cycles.
      "all_lanes": begin
        wait (track_taken == 2 || track_stuck);
        for (int lane = 0; lane < 4; lane++) begin
          lane_idle(lane, gaps[lane]);
          lane_send(lane, with_crc(event_body(lane, TRIGGER, E1_ROW[lane], EVENT_COL[lane])));
        end
        expect_event(TRIGGER, 8'hF0, 16'd6, 0, E1_ROW);
        for (int lane = 0; lane < 4; lane++) lane_drain(lane);
        repeat (16) @(posedge core_clk);
        #1;
        send_packet(track_packet(TRIGGER, E1_PHI));
        if (ready_low) begin
          wait_held(hold_runs[0]);
          @(posedge core_clk);
          #1;
          out_ready = 1'b1;
        end
        wait_output(expect_data.size());
        expect_status(16'd1, 16'd1);
        packet = {32'h3000_0000};
        send_packet(packet);
        wait_output(expect_data.size());

        // E2: a frame of each lane's layer-2 sensor (4 to 7) and a track packet with ROIs on
        // them; sensors 0 to 3 missing. With out_ready high it goes out whole; with
        // +out_ready=low its first word is held from here to the second reset and never taken.
        if (ready_low) begin
          @(posedge core_clk);
          #1;
          out_ready = 1'b0;
        end
        for (int lane = 0; lane < 4; lane++) begin
          lane_send(lane, with_crc(event_body(lane + 4, TRIGGER + 16'd1, E2_ROW[lane], EVENT_COL[lane])));
        end
        for (int lane = 0; lane < 4; lane++) lane_drain(lane);
        repeat (16) @(posedge core_clk);
        #1;
        if (!ready_low) expect_event(TRIGGER + 16'd1, 8'h0F, 16'd8, 4, E2_ROW);
        send_packet(track_packet(TRIGGER + 16'd1, E2_PHI));
        if (ready_low) wait_held(hold_runs[1]);
        else wait_output(expect_data.size());

        // Second reset: every lane sends a frame of its sensor of E3 inside E3's ROI, and rst
        // is sampled at the first core edge at the phases of the first reset (a multiple of
        // PHASE_CYCLES after it) once every lane has sent CUT_SENT halfwords of it
        for (int lane = 0; lane < 4; lane++) begin
          lane_send(lane, with_crc(cut_body(lane, TRIGGER + 16'd2, E1_ROW[lane], EVENT_COL[lane])));
        end
        waited = 0;
        while (!(lane_in_frame[0] >= CUT_SENT && lane_in_frame[1] >= CUT_SENT
                 && lane_in_frame[2] >= CUT_SENT && lane_in_frame[3] >= CUT_SENT) && waited < OUTPUT_WAIT) begin
          @(posedge core_clk);
          waited++;
        end
        forever begin
          @(posedge core_clk);
          #1;
          if ((edges + 1 - (reset_edge[0] >= 0 ? reset_edge[0] : FIRST_RESET_EDGE)) % PHASE_CYCLES == 0) break;
        end
        current_reset = 1;
        track_base = track_taken;
        rst = 1'b1;
        @(negedge core_clk);
        held_before_valid = out_valid;
        held_before_ready = out_ready;
        held_before_data = out_data;
        held_before_ends = {out_sof, out_eof};
        @(posedge core_clk);
        frames_at_reset[1] = rx_frame;
        ready_at_reset[1] = out_ready;
        sent_at_reset = lane_in_frame;
        #1;
        rst = 1'b0;
        packet = timeout_packet();
        fork
          send_packet(packet);
        join_none
        fork
          begin
            @(negedge core_clk);
            held_after_valid = out_valid;
            held_after_ready = out_ready;
            held_after_data = out_data;
            held_after_ends = {out_sof, out_eof};
          end
        join_none
        await_reset(1, 1, "_2");

        // E3 as E1, after the second reset: the status frame counts from it
        wait (track_taken == track_base + 2 || track_stuck);
        for (int lane = 0; lane < 4; lane++) begin
          lane_idle(lane, gaps[lane]);
          lane_send(lane, with_crc(event_body(lane, TRIGGER + 16'd2, E1_ROW[lane], EVENT_COL[lane])));
        end
        expect_event(TRIGGER + 16'd2, 8'hF0, 16'd6, 0, E1_ROW);
        for (int lane = 0; lane < 4; lane++) lane_drain(lane);
        repeat (16) @(posedge core_clk);
        #1;
        send_packet(track_packet(TRIGGER + 16'd2, E1_PHI));
        if (ready_low) begin
          wait_held(hold_runs[2]);
          @(posedge core_clk);
          #1;
          out_ready = 1'b1;
        end
        wait_output(expect_data.size());
        expect_status(16'd1, 16'd1);
        packet = {32'h3000_0000};
        send_packet(packet);
        wait_output(expect_data.size());
      end
    endcase

    while (watched < WATCH_CYCLES) @(posedge core_clk);
    repeat (TAIL_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    watching = 0;

    // RESULTS
    for (int index = 0; index < 8; index++) begin
      result(unknown[index] == 0, CONTROL_NAMES[index],
             $sformatf("unknown in %0d of %0d cycles after the reset", unknown[index], watched));
    end
    result(!track_stuck, "track_input",
           track_stuck ? track_stuck_text : $sformatf("%0d words taken", track_taken));
    if (scenario == "cut_frame") begin
      result(cut_at_reset && cut_at_completion, "cut_frame_spans_reset",
             $sformatf("rx_frame0 %b at the last edge of rst and %b when the reset %s",
                       cut_at_reset, cut_at_completion, completed[0] ? "completed" : "wait ended, reset not complete"));
    end
    if (scenario == "all_lanes") begin
      // The stimulus: frames across both resets on every lane, and the lane clock phases
      result(frames_at_reset[0] === 4'hF && frames_at_completion[0] === 4'hF, "cut_frames_span_reset",
             $sformatf("rx_frame3..0 %b at the edge that sampled rst and %b when the reset %s",
                       frames_at_reset[0], frames_at_completion[0], completed[0] ? "completed" : "wait ended, reset not complete"));
      result(frames_at_reset[1] === 4'hF && frames_at_completion[1] === 4'hF
             && sent_at_reset[0] >= CUT_SENT && sent_at_reset[1] >= CUT_SENT
             && sent_at_reset[2] >= CUT_SENT && sent_at_reset[3] >= CUT_SENT, "cut_frames_span_reset_2",
             $sformatf("rx_frame3..0 %b at the edge that sampled the second rst, with %0d, %0d, %0d and %0d halfwords of lanes 0 to 3 sent, and %b when the reset %s",
                       frames_at_reset[1], sent_at_reset[0], sent_at_reset[1], sent_at_reset[2], sent_at_reset[3],
                       frames_at_completion[1], completed[1] ? "completed" : "wait ended, reset not complete"));
      begin
        bit    phase_ok;
        string phase_text;
        phase_ok = (near_edges == 0 && lane_edges > 0);
        phase_text = "";
        for (int r = 0; r < 2; r++) begin
          phase_text = {phase_text, $sformatf("; after reset edge %0d", r + 1)};
          for (int lane = 0; lane < 4; lane++) begin
            real off;
            off = first_rise[r][lane] - phases[lane];
            if (off < 0.0) off = -off;
            if (first_rise[r][lane] < 0.0 || off > PHASE_TOLERANCE) phase_ok = 0;
            phase_text = {phase_text, $sformatf(" lane %0d %0.3f (%0.1f)", lane, first_rise[r][lane], phases[lane])};
          end
        end
        result(phase_ok, "lane_phase",
               $sformatf("%0d lane clock edges, nearest %0.3f core periods from a core edge (at least %0.2f)%s; first rising edge, core periods (asked)%s",
                         lane_edges, nearest_edge, PHASE_MARGIN, near_text, phase_text));
      end
      if (ready_low) begin
        result(hold_bad == 0 && hold_checked > 0 && hold_runs[0] >= HOLD_CYCLES && hold_runs[1] >= HOLD_CYCLES
               && hold_runs[2] >= HOLD_CYCLES && ready_at_reset[0] === 1'b0 && ready_at_reset[1] === 1'b0
               && ready_at_completion[0] === 1'b0 && ready_at_completion[1] === 1'b0, "output_hold",
               $sformatf("out_ready %b and %b at the reset edges and %b and %b at completion; out_valid high with out_ready low %0d, %0d and %0d cycles in a row at E1, E2 and E3 (%0d asked); %0d such cycles, the word changed or withdrawn in %0d of the %0d cycles after them checked%s",
                         ready_at_reset[0], ready_at_reset[1], ready_at_completion[0], ready_at_completion[1],
                         hold_runs[0], hold_runs[1], hold_runs[2], HOLD_CYCLES, held_cycles, hold_bad, hold_checked, hold_text));
        result(held_before_valid === 1'b1 && held_before_ready === 1'b0
               && held_before_data === {8'hE0, 8'h00, TRIGGER + 16'd1} && held_before_ends === 2'b10
               && held_after_valid === 1'b1 && held_after_ready === 1'b0
               && held_after_data === held_before_data && held_after_ends === held_before_ends, "held_word_at_reset_2",
               $sformatf("in the cycle of the second rst valid %b ready %b %h sof/eof %b (E2's first word %h sof/eof 10), in the cycle after the edge that sampled it valid %b ready %b %h sof/eof %b",
                         held_before_valid, held_before_ready, held_before_data, held_before_ends, {8'hE0, 8'h00, TRIGGER + 16'd1},
                         held_after_valid, held_after_ready, held_after_data, held_after_ends));
      end
    end

    // Every word, its out_sof and out_eof, and the flags in its cycle
    begin
      int mismatch;
      int flag_mismatch_at;
      mismatch = -1;
      flag_mismatch_at = -1;
      for (int index = 0; index < seen_data.size() && index < expect_data.size(); index++) begin
        if (mismatch < 0 && (seen_data[index] !== expect_data[index] || seen_ends[index] !== expect_ends[index]))
          mismatch = index;
      end
      if (mismatch >= 0) begin
        result(1'b0, "output_stream",
               $sformatf("word %0d of %0d is %h sof/eof %b, expected %h sof/eof %b",
                         mismatch, seen_data.size(), seen_data[mismatch], seen_ends[mismatch],
                         expect_data[mismatch], expect_ends[mismatch]));
      end else if (seen_data.size() != expect_data.size()) begin
        result(1'b0, "output_stream",
               $sformatf("%0d words out, expected %0d", seen_data.size(), expect_data.size()));
      end else begin
        result(1'b1, "output_stream", $sformatf("%0d words out as expected", seen_data.size()));
      end
      for (int index = 0; index < seen_flags.size() || index < expect_flags.size(); index++) begin
        if (flag_mismatch_at < 0
            && (index < seen_flags.size() ? seen_flags[index] : 4'h0) !== (index < expect_flags.size() ? expect_flags[index] : 4'h0))
          flag_mismatch_at = index;
      end
      if (flag_mismatch_at >= seen_flags.size()) begin
        result(1'b0, "flags",
               $sformatf("no word %0d, whose cycle should have flags %b (timeout, crc, overflow, mismatch)",
                         flag_mismatch_at, expect_flags[flag_mismatch_at]));
      end else if (flag_mismatch_at >= 0) begin
        result(1'b0, "flags",
               $sformatf("flags %b with word %0d, expected %b (timeout, crc, overflow, mismatch)",
                         seen_flags[flag_mismatch_at], flag_mismatch_at,
                         flag_mismatch_at < expect_flags.size() ? expect_flags[flag_mismatch_at] : 4'h0));
      end else begin
        result(stray_flags == 0, "flags",
               $sformatf("%0d header flag pulses expected and seen with their words, %0d cycles with a flag and no word",
                         count_flags(), stray_flags));
      end
    end

    $display("XCHECK DONE %0d failures", failures);
    if (failures) $error("reset X-check failed");
    $finish;
  end

  function automatic int count_flags();
    int count;
    count = 0;
    foreach (expect_flags[index]) if (expect_flags[index] != 4'h0) count++;
    return count;
  endfunction

endmodule
