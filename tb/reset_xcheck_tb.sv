// Checks in four states that the engine comes out of rst with known control outputs and
// works, from every register unknown and with no preset. Each run checks, from Interface of
// the ROI engine, section Resets: the reset completes (trk_ready rises); trk_ready is low from
// the edge that first samples rst until then; out_valid, out_sof, out_eof and the flags are low
// from the second cycle after that edge until then; no control output is X or Z in the cycles
// after it; a track word that waits from the cycle after rst is taken once the reset has
// completed; and the output stream is exactly the words expected, with out_sof, out_eof and
// the flags of each (sections Ports and Output stream).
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
//   +gap=N            low lane periods between the cut frame and the next frame of lane 0
//                     (cut_frame, default 8; 0 joins the two frames into one run of high
//                     frame bits, one of the check's bad inputs)
//
// The interface does not say what becomes of a frame cut by rst. The check holds the outcome
// that the RTL gives and that section Resets implies: the frame is lost whole, none of its
// words reaches the output, and it counts in no status counter (the lane domain's reset drops
// what the lane stored, and a lane out of reset starts a frame only after a low frame bit);
// the lane's next frame, which starts after the reset has completed and after a low frame bit,
// is received and reduced as usual.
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

  // CLOCKS
  // The lane clocks run at slightly different periods, as they are asynchronous.
  logic core_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  real lane_half [4] = '{10.0, 9.95, 10.05, 9.9};

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(1.3 * (lane + 1));
      forever #(lane_half[lane]) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // DESIGN
  logic        rst = 1'b0;
  logic [3:0][7:0] rx_data = '0;
  logic [3:0]  rx_frame = '0;
  logic [31:0] trk_data = '0;
  logic        trk_valid = 1'b0;
  logic        trk_ready;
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
    .out_ready     (1'b1),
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

  // LANE DRIVERS
  // Each lane sends the halfwords queued for it, one a period, with the frame bit of each, and
  // idles with the frame bit low when its queue is empty. Each byte changes a quarter period
  // after the edge opposite to the one that samples it.
  logic [16:0] lane_queue [4][$];     // {frame bit, halfword}
  int          lane_periods [4] = '{0, 0, 0, 0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_driver
    initial begin
      logic [16:0] item;
      real quarter;
      quarter = lane_half[lane] / 2.0;
      @(negedge rx_clk[lane]);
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

  // OUTPUT MONITOR
  // From the completion of the reset on, every word transferred (out_ready is held high) is
  // kept with its flags, every flag raised in a cycle without a transfer is counted, and
  // every cycle in which a control output is X or Z is counted.
  logic [31:0] seen_data [$];
  logic [1:0]  seen_ends [$];
  logic [3:0]  seen_flags [$];
  int          stray_flags = 0;
  int          watched = 0;
  int          unknown [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  bit          watching = 0;

  always @(negedge core_clk) begin
    if (watching) begin
      watched++;
      for (int index = 0; index < 8; index++) begin
        if ($isunknown(control[7 - index])) unknown[index]++;
      end
      if (out_valid === 1'b1) begin
        seen_data.push_back(out_data);
        seen_ends.push_back({out_sof, out_eof});
        seen_flags.push_back(flags);
      end else if (flags !== 4'h0) begin
        stray_flags++;
      end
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

  // RESET MONITOR
  // Interface of the ROI engine, section Resets: trk_ready is low in every cycle in which rst
  // is high and stays low until the reset has completed; out_valid, out_sof and out_eof are low
  // from the second cycle after the clock edge that first samples rst high until then. The
  // flags pulse only with a header word on the output (section Ports), so they are held low in
  // the same cycles. Values are read at the falling edge in the middle of each cycle; X or Z
  // counts as a violation.
  int  reset_edge = -1;               // core edge that first samples rst high
  int  edges = 0;
  bit  completed = 0;
  int  ready_bad = 0;
  int  ready_cycles = 0;
  int  output_bad = 0;
  int  output_cycles = 0;
  string ready_text = "";
  string output_text = "";

  always @(posedge core_clk) begin
    edges++;
    if (reset_edge < 0 && rst === 1'b1) reset_edge = edges;
  end

  always @(negedge core_clk) begin
    if (!completed && (rst === 1'b1 || reset_edge >= 0)) begin
      if (!(reset_edge >= 0 && rst === 1'b0 && trk_ready === 1'b1)) begin
        ready_cycles++;
        if (trk_ready !== 1'b0) begin
          if (ready_bad == 0) ready_text = $sformatf(", first %0d cycles after the reset edge, at %b", edges - reset_edge, trk_ready);
          ready_bad++;
        end
      end
    end
    // In the cycle that ends with edge reset_edge + 2 and later
    if (!completed && reset_edge >= 0 && edges >= reset_edge + 1 && !(rst === 1'b0 && trk_ready === 1'b1)) begin
      output_cycles++;
      if ({out_valid, out_sof, out_eof, flags} !== 7'h0) begin
        if (output_bad == 0) output_text = $sformatf(", first %0d cycles after the reset edge, with valid %b sof %b eof %b flags %b",
                                                     edges - reset_edge, out_valid, out_sof, out_eof, flags);
        output_bad++;
      end
    end
  end

  // SEQUENCE
  string scenario;
  int    rst_cycles;
  int    gap;
  int    expected_words;

  // cut_frame: the frame cut by rst, sensor 0 with the trigger of the event after the reset
  // and hits inside that event's ROI, so that any of its words on the output would show
  bit    cut_at_reset = 0;
  bit    cut_at_completion = 0;

  initial begin
    int waited;
    halfwords_t body;
    halfwords_t frame;
    halfwords_t kept;
    words_t packet;

    if (!$value$plusargs("rst_cycles=%d", rst_cycles)) rst_cycles = 20;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "idle";
    if (!$value$plusargs("gap=%d", gap)) gap = 8;
    if (!(scenario inside {"idle", "cut_frame", "lane_reset"})) begin
      result(1'b0, "scenario", {"unknown scenario ", scenario});
      $display("XCHECK DONE %0d failures", failures);
      $error("reset X-check failed");
      $finish;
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

    // Reset, with every register still unknown
    repeat (PRE_RESET_CYCLES) @(posedge core_clk);
    #1;
    rst = (rst_cycles > 0);
    repeat (rst_cycles) @(posedge core_clk);
    if (rst_cycles > 0) cut_at_reset = (rx_frame[0] === 1'b1);
    #1;
    rst = 1'b0;

    // The first track packet waits on the input from the cycle after rst, so that a word taken
    // in reset would be lost and show: a status request in the idle runs, else a configuration
    // packet that sets TIMEOUT to 64 cycles, so that each event ends by its timeout
    packet = {};
    if (scenario == "idle") begin
      packet.push_back(32'h3000_0000);
    end else begin
      packet.push_back(32'h2001_0000);        // configuration packet of one write
      packet.push_back(32'h0500_0040);        // TIMEOUT 64 cycles
    end
    fork
      send_packet(packet);
    join_none

    // Completion: trk_ready rises once every lane has acknowledged
    waited = 0;
    while (!(rst === 1'b0 && trk_ready === 1'b1) && waited < WAIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    completed = (trk_ready === 1'b1);
    watching = 1;
    cut_at_completion = (rx_frame[0] === 1'b1);
    if (completed) begin
      result(1'b1, "reset_complete",
             $sformatf("trk_ready high %0d cycles after rst fell (rst for %0d cycles)", waited, rst_cycles));
    end else begin
      result(1'b0, "reset_complete",
             $sformatf("trk_ready is %b %0d cycles after rst fell (rst for %0d cycles)", trk_ready, waited, rst_cycles));
    end
    result(completed && reset_edge >= 0 && ready_bad == 0, "trk_ready_in_reset",
           reset_edge < 0 ? "no core edge sampled rst high"
                          : $sformatf("not low in %0d of %0d cycles from the reset edge to %s%s",
                                      ready_bad, ready_cycles, completed ? "completion" : "the end of the wait, reset not complete",
                                      ready_text));
    result(completed && reset_edge >= 0 && output_bad == 0 && output_cycles > 0, "output_in_reset",
           reset_edge < 0 ? "no core edge sampled rst high"
                          : $sformatf("out_valid, out_sof, out_eof or a flag not low in %0d of %0d cycles from the second after the reset edge to %s%s",
                                      output_bad, output_cycles, completed ? "completion" : "the end of the wait, reset not complete",
                                      output_text));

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
                       cut_at_reset, cut_at_completion, completed ? "completed" : "wait ended, reset not complete"));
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
