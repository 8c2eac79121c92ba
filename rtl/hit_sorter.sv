// Event control, frame choice and lane FIFO reads of the hit path.
module hit_sorter (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // LANES
  input  logic [3:0][8:0]      frames_ready,
  output logic [3:0]           rd_en,
  output logic [3:0][8:0]      rd_addr,
  input  logic [3:0][31:0]     rd_data,
  output logic [3:0][9:0]      release_ptr,
  input  logic [3:0]           lane_stop,
  output logic [3:0]           lane_idle,
  input  logic [3:0]           lane_clear,
  input  logic [3:0]           lane_held,
  input  logic [3:0]           cfg_lane_reset,

  // CONFIGURATION
  input  logic [15:0]          cfg_timeout,
  input  logic [7:0]           cfg_window,

  // ROI BANKS
  input  logic [1:0]           bank_full,
  input  logic [1:0][15:0]     bank_trigger,
  input  logic [1:0][7:0][5:0] bank_count,
  input  logic [1:0][7:0]      bank_over,

  // EVENT CONTROL
  input  logic [1:0]           asm_ready,
  input  logic                 space_low,
  output logic                 ev_open,
  output logic                 ev_bank,
  output logic                 ev_close,
  output logic [7:0]           ev_missing,
  output logic [3:0]           ev_flags,

  // HIT PATH
  output logic                 hs_valid,
  output logic [31:0]          hs_data,
  output logic [1:0]           hs_keep,
  output logic                 hs_first,
  output logic                 hs_last,
  output logic                 hs_trunc,
  output logic [2:0]           hs_sensor,
  output logic                 hs_bank,
  output logic                 hs_crc_ok,
  output logic                 hs_load,
  output logic                 next_valid,
  output logic [2:0]           next_sensor,
  output logic                 next_bank,
  output logic                 next_load,
  output logic                 after_valid,
  output logic [2:0]           after_sensor,
  output logic                 after_bank,
  input  logic                 next_ready,

  // STATUS
  output logic [15:0]          st_late,
  output logic [15:0]          st_bad,
  output logic [15:0]          st_lost,
  output logic [15:0]          st_timeouts
);

  // Descriptor flags
  localparam int FORMAT    = 5;
  localparam int LAYER     = 4;
  localparam int CRC_GOOD  = 3;
  localparam int TRUNCATED = 2;
  localparam int HAS_HIT   = 1;
  localparam int LOST      = 0;

  function automatic logic [8:0] word_count(input logic [9:0] length);
    return length[9:1] + {8'd0, length[0]};
  endfunction

  function automatic logic [1:0] lowest(input logic [3:0] bits);
    logic [1:0] index;
    index = 2'd3;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i]) begin
        index = i[1:0];
      end
    end
    return index;
  endfunction

  // LANE HEADS
  logic [3:0]       head_valid;
  logic [3:0]       head_pending;   // descriptor read issued
  logic [3:0]       head_arrive;    // descriptor in the lane's read register
  logic [3:0][31:0] head;
  logic [3:0][9:0]  head_addr;
  logic [3:0][8:0]  consumed;

  // HEAD CLASSES
  logic [3:0]       class_valid;
  logic             class_bank;     // bank whose trigger the classes were taken against
  logic [3:0]       class_zero;     // head belongs to the event
  logic [3:0]       class_late;
  logic [3:0]       class_wait;     // inside the window with a good CRC
  logic [3:0]       class_load;
  logic [3:0][9:0]  class_next;     // descriptor address of the frame behind

  // FILLING EVENT
  logic             fill_active;
  logic             fill_open;      // announced to reassembly
  logic             fill_bank;
  logic             turn;
  logic [7:0]       got;
  logic [7:0]       closed;
  logic             fill_mismatch;
  logic             fill_lost;
  logic [15:0]      timer;
  logic             expired;

  // CLOSING EVENT
  logic             close_pending;
  logic             close_word;     // close, aligned with the macro's read data
  logic             close_bank;
  logic [7:0]       close_missing;
  logic [3:0]       close_flags;
  logic             open_recent;

  // ANNOUNCED FRAME
  logic [1:0]       next_lane;
  logic [9:0]       next_addr;
  logic [9:0]       next_length;
  logic             next_truncated;
  logic             next_crc_ok;

  // UNLOADED FRAMES BEHIND IT
  // Frames without a load, chosen behind an unloaded next frame so that the
  // first loaded frame behind them can be announced at once. One event has
  // eight sensors, so seven unloaded frames can stand ahead of a loaded one.
  localparam int WAITING = 6;

  logic [WAITING-1:0]       wait_valid;     // entry 0 is the oldest
  logic [WAITING-1:0][1:0]  wait_lane;
  logic [WAITING-1:0][2:0]  wait_sensor;
  logic [WAITING-1:0]       wait_bank;
  logic [WAITING-1:0][9:0]  wait_addr;
  logic [WAITING-1:0][9:0]  wait_length;
  logic [WAITING-1:0]       wait_truncated;
  logic [WAITING-1:0]       wait_crc_ok;

  // FRAME ANNOUNCED BEHIND THEM
  // Holds only a loaded frame behind an unloaded next frame.
  logic [1:0]       after_lane;
  logic [9:0]       after_addr;
  logic [9:0]       after_length;
  logic             after_truncated;
  logic             after_crc_ok;

  // FRAME BEING READ
  logic             read_valid;
  logic [1:0]       read_lane;
  logic [9:0]       read_addr;
  logic [8:0]       read_words;
  logic [9:0]       read_halves;    // data halfwords left, CRC excluded
  logic             read_first;
  logic             read_truncated;
  logic [2:0]       read_sensor;
  logic             read_bank;
  logic             read_crc_ok;
  logic             read_load;
  logic [1:0]       hs_select;

  // EVENT DECISIONS
  logic             class_source;
  logic [7:0]       done;
  logic             all_done;
  logic             timed_out;
  logic             taking;
  logic             close_now;
  logic             open_now;
  logic             finish;
  logic             activate;

  assign done          = got | closed;
  assign all_done      = &done;
  assign timed_out     = fill_open & expired;
  assign taking        = fill_active & ~all_done & ~timed_out;

  // Once the filling event takes no more frames the heads are classified
  // against the next event in turn, so that its first frame can be chosen in
  // the cycle it is activated.
  assign class_source  = taking ? fill_bank : turn;
  logic wait_closing;

  always_comb begin
    wait_closing = 1'b0;
    for (int entry = 0; entry < WAITING; entry++) begin
      wait_closing = wait_closing | (wait_valid[entry] & (wait_bank[entry] == close_bank));
    end
  end

  assign close_now     = close_pending
                       & ~(read_valid & (read_bank == close_bank))
                       & ~(next_valid & (next_bank == close_bank))
                       & ~wait_closing;
  assign open_now      = fill_active & ~fill_open & (~close_pending | close_now);
  assign finish        = fill_active & fill_open & (all_done | timed_out);
  assign activate      = (~fill_active | finish) & bank_full[turn] & asm_ready[turn];

  // HEAD CHOICE
  logic [3:0][2:0]  head_sensor;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_sensor[lane] = {head[lane][LAYER], lane[1:0]};
    end
  end

  logic [3:0] layers;
  logic [3:0] usable;
  logic [3:0] own_done;
  logic [3:0] candidate;
  logic [3:0] reject;
  logic [3:0] waiting;
  logic [3:0] mismatch;
  logic [3:0] first_layer;
  logic [1:0] pick;
  logic [1:0] reject_pick;
  logic [1:0] taken;
  logic       commit;
  logic       fill_next;
  logic       fill_wait;
  logic       fill_after;
  logic       discard;
  logic [3:0] take;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      layers[lane]    = head[lane][LAYER];
      usable[lane]    = class_valid[lane] & (class_bank == fill_bank) & fill_active
                      & ~lane_stop[lane] & ~lane_held[lane];
      own_done[lane]  = done[head_sensor[lane]];
      candidate[lane] = usable[lane] & ~head[lane][FORMAT] & class_zero[lane] & ~own_done[lane];
      waiting[lane]   = usable[lane] & ~head[lane][FORMAT] & class_wait[lane];
      mismatch[lane]  = ~head[lane][FORMAT] & (class_late[lane] | (~class_zero[lane] & ~class_wait[lane]));
      reject[lane]    = usable[lane] & (head[lane][FORMAT] | mismatch[lane] | (class_zero[lane] & own_done[lane]));
    end
  end

  assign first_layer = candidate & ~layers;
  assign pick        = lowest(|first_layer ? first_layer : candidate);
  assign reject_pick = lowest(reject);

  // READ DECISIONS
  logic promote;
  logic read_last;
  logic space_apply;
  logic read_cut;
  logic read_end;

  // A frame without an ROI load starts without the matcher. For a loaded one
  // the matcher gives ready only for the sensor and bank it loaded, so a ready
  // left over from the frame just started is never taken for the next one.
  assign read_last    = read_words == 9'd1;

  // Reassembly switches its space count to a new event one or two cycles
  // after ev_open, so space_low is ignored for that long. Once a frame of the
  // open event has been cut for space, space_cut holds the cut until the next
  // event opens, so that every later frame of the event is cut from its start
  // even where the count falls back (a frame cut from its start gives back
  // more reserved entries than it takes).
  logic space_cut;

  assign space_apply  = (space_low | space_cut) & (read_bank == ev_bank) & ~ev_open & ~open_recent;
  assign read_cut     = space_apply & ~read_last;
  assign read_end     = read_valid & (read_last | space_apply);
  assign promote      = next_valid & (next_ready | ~next_load) & (~read_valid | read_end);

  always_ff @(posedge clk) begin
    if (rst | open_now) begin
      space_cut <= 1'b0;
    end else if (read_valid & read_cut) begin
      space_cut <= 1'b1;
    end
  end

  // A loaded frame is announced behind unloaded ones, so that its ROIs can
  // load while the frames in front are read.
  logic wait_pop;
  logic wait_room;

  assign wait_pop   = promote & wait_valid[0];
  assign wait_room  = wait_pop | ~wait_valid[WAITING-1];
  assign fill_next  = ~next_valid | (promote & ~wait_valid[0] & ~after_valid);
  assign fill_wait  = next_valid & ~next_load & ~after_valid & ~fill_next & ~class_load[pick] & wait_room;
  assign fill_after = next_valid & ~next_load & ~after_valid & ~fill_next & class_load[pick];

  assign commit  = taking & (fill_next | fill_wait | fill_after) & |candidate;
  assign discard = taking & ~commit & |reject;
  assign taken   = commit ? pick : reject_pick;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      take[lane] = (commit | discard) & (taken == lane[1:0]);
    end
  end

  // FIFO PORTS
  logic [3:0]      reading;
  logic [3:0]      fetch;
  logic [3:0][9:0] target;
  logic [3:0]      waiting_lane;
  logic [3:0][9:0] waiting_addr;    // oldest unloaded frame of the lane

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      waiting_lane[lane] = 1'b0;
      waiting_addr[lane] = '0;
      for (int entry = WAITING - 1; entry >= 0; entry--) begin
        if (wait_valid[entry] & (wait_lane[entry] == lane[1:0])) begin
          waiting_lane[lane] = 1'b1;
          waiting_addr[lane] = wait_addr[entry];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      reading[lane]   = read_valid & (read_lane == lane[1:0]);
      fetch[lane]     = ~reading[lane] & ~head_valid[lane] & ~head_pending[lane] & ~head_arrive[lane]
                      & ~lane_stop[lane]
                      & (frames_ready[lane] != consumed[lane]);
      rd_en[lane]     = reading[lane] | fetch[lane];
      rd_addr[lane]   = reading[lane] ? read_addr[8:0] : head_addr[lane][8:0];
      lane_idle[lane] = ~reading[lane] & ~(next_valid & (next_lane == lane[1:0])) & ~waiting_lane[lane]
                      & ~(after_valid & (after_lane == lane[1:0])) & ~head_pending[lane]
                      & ~head_arrive[lane];
      if (reading[lane]) begin
        target[lane] = read_addr;
      end else if (next_valid & (next_lane == lane[1:0])) begin
        target[lane] = next_addr;
      end else if (waiting_lane[lane]) begin
        target[lane] = waiting_addr[lane];
      end else if (after_valid & (after_lane == lane[1:0])) begin
        target[lane] = after_addr;
      end else begin
        target[lane] = head_addr[lane];
      end
    end
  end

  // LANE STATE
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst | lane_clear[lane]) begin
        head_valid[lane]   <= 1'b0;
        head_pending[lane] <= 1'b0;
        head_arrive[lane]  <= 1'b0;
      end else begin
        head_pending[lane] <= fetch[lane];
        head_arrive[lane]  <= head_pending[lane];
        if (head_arrive[lane]) begin
          head_valid[lane] <= 1'b1;
        end
        if (take[lane]) begin
          head_valid[lane] <= 1'b0;
        end
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        head_clk;
    logic        head_addr_clk;
    logic        release_clk;
    logic [31:0] descriptor;
    logic [9:0]  address;
    logic [8:0]  frames;
    logic [9:0]  pointer;

    clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_arrive[lane]),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      descriptor <= rd_data[lane];
    end

    clock_gate u_head_addr_gate (
      .clk       (clk),
      .enable    (rst | lane_clear[lane] | take[lane]),
      .scan_en   (scan_en),
      .gated_clk (head_addr_clk)
    );

    always_ff @(posedge head_addr_clk) begin
      if (rst | lane_clear[lane]) begin
        address <= '0;
        frames  <= '0;
      end else begin
        address <= class_next[lane];
        frames  <= frames + 9'd1;
      end
    end

    // One word a cycle, so the Gray copy in the lane changes one bit at a time
    clock_gate u_release_gate (
      .clk       (clk),
      .enable    (rst | lane_clear[lane] | (pointer != target[lane])),
      .scan_en   (scan_en),
      .gated_clk (release_clk)
    );

    always_ff @(posedge release_clk) begin
      if (rst | lane_clear[lane]) begin
        pointer <= '0;
      end else begin
        pointer <= pointer + 10'd1;
      end
    end

    assign head[lane]        = descriptor;
    assign head_addr[lane]   = address;
    assign consumed[lane]    = frames;
    assign release_ptr[lane] = pointer;
  end

  // HEAD CLASSIFICATION
  // Both banks are compared and the result selected afterwards, to keep the
  // subtractors off the path from the event state.
  logic [3:0][1:0][15:0] distance;  // head trigger minus bank trigger
  logic [3:0][1:0]       zero;
  logic [3:0][1:0]       late;
  logic [3:0][1:0]       in_window;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 2; bank++) begin
        distance[lane][bank]  = head[lane][31:16] - bank_trigger[bank];
        zero[lane][bank]      = distance[lane][bank] == 16'd0;
        late[lane][bank]      = distance[lane][bank][15];
        in_window[lane][bank] = distance[lane][bank] <= {8'd0, cfg_window};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      class_zero[lane] <= zero[lane][class_source];
      class_late[lane] <= late[lane][class_source];
      class_wait[lane] <= ~zero[lane][class_source] & in_window[lane][class_source] & head[lane][CRC_GOOD];
      class_load[lane] <= head[lane][HAS_HIT] & ~bank_over[class_source][head_sensor[lane]]
                        & (bank_count[class_source][head_sensor[lane]] != 6'd0);
      class_next[lane] <= head_addr[lane] + 10'd1 + {1'b0, word_count(head[lane][15:6])};

      if (rst) begin
        class_valid[lane] <= 1'b0;
      end else begin
        class_valid[lane] <= head_valid[lane] & ~take[lane] & ~lane_clear[lane];
      end
    end
    class_bank <= class_source;
  end

  // LANE RESET MARKS
  // A held lane's sensors are closed only in an event that has opened, and that
  // was open at some time while the lane's LANE_RESET bit was set. An event can
  // be activated several frames before it opens, so one that opens after the
  // bit was cleared leaves the lane's frames to arrive.
  logic [3:0] reset_marked;

  always_ff @(posedge clk) begin
    if (rst | open_now) begin
      reset_marked <= cfg_lane_reset;
    end else begin
      reset_marked <= reset_marked | cfg_lane_reset;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_active   <= 1'b0;
      fill_open     <= 1'b0;
      fill_bank     <= 1'b0;
      turn          <= 1'b0;
      closed        <= '0;
      fill_mismatch <= 1'b0;
      fill_lost     <= 1'b0;
      expired       <= 1'b0;
      close_pending <= 1'b0;
      ev_open       <= 1'b0;
      ev_bank       <= 1'b0;
      close_word    <= 1'b0;
      open_recent   <= 1'b0;
    end else begin
      ev_open     <= open_now;
      close_word  <= close_now;
      open_recent <= ev_open;
      if (open_now) begin
        ev_bank <= fill_bank;
      end

      if (activate) begin
        fill_active   <= 1'b1;
        fill_open     <= 1'b0;
        fill_bank     <= turn;
        turn          <= ~turn;
        closed        <= '0;
        fill_mismatch <= 1'b0;
        fill_lost     <= 1'b0;
        expired       <= 1'b0;
      end else if (finish) begin
        fill_active <= 1'b0;
      end else if (fill_active) begin
        if (open_now) begin
          fill_open <= 1'b1;
        end
        expired <= timer >= cfg_timeout;
        closed <= closed | {2{(lane_held & reset_marked & {4{fill_open}}) | waiting}};
        if (discard & mismatch[reject_pick]) begin
          fill_mismatch <= 1'b1;
        end
        if ((commit | discard) & head[taken][LOST]) begin
          fill_lost <= 1'b1;
        end
      end

      if (finish) begin
        close_pending <= 1'b1;
      end else if (close_now) begin
        close_pending <= 1'b0;
      end
    end
  end

  // The count term needs no ~finish, because finish with the timer running
  // needs all_done.
  logic timer_clk;

  clock_gate u_timer_gate (
    .clk       (clk),
    .enable    (rst | activate | (fill_active & fill_open & ~expired & ~all_done)),
    .scan_en   (scan_en),
    .gated_clk (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (rst | activate) begin
      timer <= '0;
    end else begin
      timer <= timer + 16'd1;
    end
  end

  // A commit only comes while the event takes frames, so never with activate
  logic got_clk;

  clock_gate u_got_gate (
    .clk       (clk),
    .enable    (rst | activate | commit),
    .scan_en   (scan_en),
    .gated_clk (got_clk)
  );

  always_ff @(posedge got_clk) begin
    if (rst | activate) begin
      got <= '0;
    end else begin
      got[head_sensor[pick]] <= 1'b1;
    end
  end

  logic close_clk;

  clock_gate u_close_gate (
    .clk       (clk),
    .enable    (rst | finish),
    .scan_en   (scan_en),
    .gated_clk (close_clk)
  );

  always_ff @(posedge close_clk) begin
    if (rst) begin
      close_bank    <= 1'b0;
      close_missing <= '0;
      close_flags   <= '0;
    end else begin
      close_bank    <= fill_bank;
      close_missing <= ~got;
      close_flags   <= {fill_lost, 1'b0, fill_mismatch, timed_out & ~all_done};
    end
  end

  // The close waits one more cycle for the last word to leave through the
  // lane's read register.
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_close <= 1'b0;
    end else begin
      ev_close <= close_word;
    end
  end

  logic close_report_clk;

  clock_gate u_close_report_gate (
    .clk       (clk),
    .enable    (close_word),
    .scan_en   (scan_en),
    .gated_clk (close_report_clk)
  );

  always_ff @(posedge close_report_clk) begin
    ev_missing <= close_missing;
    ev_flags   <= close_flags;
  end

  // ANNOUNCED FRAMES
  logic next_clk;

  clock_gate u_next_gate (
    .clk       (clk),
    .enable    (wait_pop | (promote & after_valid) | (commit & fill_next)),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (wait_pop) begin
      next_lane      <= wait_lane[0];
      next_sensor    <= wait_sensor[0];
      next_bank      <= wait_bank[0];
      next_load      <= 1'b0;
      next_addr      <= wait_addr[0];
      next_length    <= wait_length[0];
      next_truncated <= wait_truncated[0];
      next_crc_ok    <= wait_crc_ok[0];
    end else if (promote & after_valid) begin
      next_lane      <= after_lane;
      next_sensor    <= after_sensor;
      next_bank      <= after_bank;
      next_load      <= 1'b1;
      next_addr      <= after_addr;
      next_length    <= after_length;
      next_truncated <= after_truncated;
      next_crc_ok    <= after_crc_ok;
    end else begin
      next_lane      <= pick;
      next_sensor    <= head_sensor[pick];
      next_bank      <= fill_bank;
      next_load      <= class_load[pick];
      next_addr      <= head_addr[pick];
      next_length    <= head[pick][15:6];
      next_truncated <= head[pick][TRUNCATED];
      next_crc_ok    <= head[pick][CRC_GOOD];
    end
  end

  logic after_clk;

  clock_gate u_after_gate (
    .clk       (clk),
    .enable    (commit & fill_after),
    .scan_en   (scan_en),
    .gated_clk (after_clk)
  );

  always_ff @(posedge after_clk) begin
    after_lane      <= pick;
    after_sensor    <= head_sensor[pick];
    after_bank      <= fill_bank;
    after_addr      <= head_addr[pick];
    after_length    <= head[pick][15:6];
    after_truncated <= head[pick][TRUNCATED];
    after_crc_ok    <= head[pick][CRC_GOOD];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid  <= 1'b0;
      after_valid <= 1'b0;
    end else begin
      if (commit) begin
        next_valid <= 1'b1;
      end else if (promote) begin
        next_valid <= wait_valid[0] | after_valid;
      end

      if (commit & fill_after) begin
        after_valid <= 1'b1;
      end else if (promote & ~wait_valid[0]) begin
        after_valid <= 1'b0;
      end
    end
  end

  // WAITING FRAMES
  // A shift queue: the oldest entry moves to the next frame, and a new frame
  // enters the first free entry after the shift.
  logic [WAITING-1:0] wait_kept;
  logic [WAITING-1:0] wait_push;

  always_comb begin
    for (int entry = 0; entry < WAITING; entry++) begin
      if (entry == WAITING - 1) begin
        wait_kept[entry] = wait_valid[entry] & ~wait_pop;
      end else begin
        wait_kept[entry] = wait_pop ? wait_valid[entry + 1] : wait_valid[entry];
      end
    end
    for (int entry = 0; entry < WAITING; entry++) begin
      if (entry == 0) begin
        wait_push[entry] = commit & fill_wait & ~wait_kept[entry];
      end else begin
        wait_push[entry] = commit & fill_wait & ~wait_kept[entry] & wait_kept[entry - 1];
      end
    end
  end

  for (genvar entry = 0; entry < WAITING; entry++) begin : g_wait
    logic       wait_clk;
    logic [1:0] lane;
    logic [2:0] sensor;
    logic       bank;
    logic [9:0] address;
    logic [9:0] length;
    logic       truncated;
    logic       crc_ok;

    if (entry < WAITING - 1) begin : g_shift
      clock_gate u_wait_gate (
        .clk       (clk),
        .enable    (wait_push[entry] | wait_pop),
        .scan_en   (scan_en),
        .gated_clk (wait_clk)
      );

      always_ff @(posedge wait_clk) begin
        if (wait_push[entry]) begin
          lane      <= pick;
          sensor    <= head_sensor[pick];
          bank      <= fill_bank;
          address   <= head_addr[pick];
          length    <= head[pick][15:6];
          truncated <= head[pick][TRUNCATED];
          crc_ok    <= head[pick][CRC_GOOD];
        end else begin
          lane      <= wait_lane[entry + 1];
          sensor    <= wait_sensor[entry + 1];
          bank      <= wait_bank[entry + 1];
          address   <= wait_addr[entry + 1];
          length    <= wait_length[entry + 1];
          truncated <= wait_truncated[entry + 1];
          crc_ok    <= wait_crc_ok[entry + 1];
        end
      end
    end else begin : g_last
      clock_gate u_wait_gate (
        .clk       (clk),
        .enable    (wait_push[entry]),
        .scan_en   (scan_en),
        .gated_clk (wait_clk)
      );

      always_ff @(posedge wait_clk) begin
        lane      <= pick;
        sensor    <= head_sensor[pick];
        bank      <= fill_bank;
        address   <= head_addr[pick];
        length    <= head[pick][15:6];
        truncated <= head[pick][TRUNCATED];
        crc_ok    <= head[pick][CRC_GOOD];
      end
    end

    assign wait_lane[entry]      = lane;
    assign wait_sensor[entry]    = sensor;
    assign wait_bank[entry]      = bank;
    assign wait_addr[entry]      = address;
    assign wait_length[entry]    = length;
    assign wait_truncated[entry] = truncated;
    assign wait_crc_ok[entry]    = crc_ok;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= '0;
    end else begin
      wait_valid <= wait_kept | wait_push;
    end
  end

  // FRAME READ
  logic read_frame_clk;
  logic read_position_clk;

  clock_gate u_read_frame_gate (
    .clk       (clk),
    .enable    (promote),
    .scan_en   (scan_en),
    .gated_clk (read_frame_clk)
  );

  always_ff @(posedge read_frame_clk) begin
    read_lane      <= next_lane;
    read_truncated <= next_truncated;
    read_sensor    <= next_sensor;
    read_bank      <= next_bank;
    read_crc_ok    <= next_crc_ok;
    read_load      <= next_load;
  end

  clock_gate u_read_position_gate (
    .clk       (clk),
    .enable    (promote | read_valid),
    .scan_en   (scan_en),
    .gated_clk (read_position_clk)
  );

  always_ff @(posedge read_position_clk) begin
    if (promote) begin
      read_addr   <= next_addr + 10'd1;
      read_words  <= word_count(next_length);
      read_halves <= next_truncated ? next_length : next_length - 10'd2;
    end else begin
      read_addr   <= read_addr + 10'd1;
      read_words  <= read_words - 9'd1;
      read_halves <= read_halves > 10'd1 ? read_halves - 10'd2 : 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
    end else if (promote) begin
      read_valid <= 1'b1;
      read_first <= 1'b1;
    end else if (read_valid) begin
      read_valid <= ~read_end;
      read_first <= 1'b0;
    end
  end

  // HIT PATH OUTPUT
  // The word's controls follow it through the macro (cycle 1) and the lane's
  // read register (cycle 2).
  logic       word_valid;
  logic [1:0] word_keep;
  logic       word_first;
  logic       word_last;
  logic       word_trunc;
  logic [1:0] word_select;
  logic [2:0] word_sensor;
  logic       word_bank;
  logic       word_crc_ok;
  logic       word_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_keep  <= '0;
      word_first <= 1'b0;
      word_last  <= 1'b0;
      word_trunc <= 1'b0;
    end else begin
      word_valid <= read_valid;
      word_keep  <= {2{read_valid}} & {read_halves != 10'd0, read_halves > 10'd1};
      word_first <= read_valid & read_first;
      word_last  <= read_end;
      word_trunc <= read_end & (read_truncated | read_cut);
    end
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (rst | read_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (rst) begin
      word_select <= '0;
      word_sensor <= '0;
      word_bank   <= 1'b0;
      word_crc_ok <= 1'b0;
      word_load   <= 1'b0;
    end else begin
      word_select <= read_lane;
      word_sensor <= read_sensor;
      word_bank   <= read_bank;
      word_crc_ok <= read_crc_ok;
      word_load   <= read_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hs_valid  <= 1'b0;
      hs_keep   <= '0;
      hs_first  <= 1'b0;
      hs_last   <= 1'b0;
      hs_trunc  <= 1'b0;
      hs_select <= '0;
      hs_sensor <= '0;
      hs_bank   <= 1'b0;
      hs_crc_ok <= 1'b0;
      hs_load   <= 1'b0;
    end else begin
      hs_valid  <= word_valid;
      hs_keep   <= word_keep;
      hs_first  <= word_first;
      hs_last   <= word_last;
      hs_trunc  <= word_trunc;
      hs_select <= word_select;
      hs_sensor <= word_sensor;
      hs_bank   <= word_bank;
      hs_crc_ok <= word_crc_ok;
      hs_load   <= word_load;
    end
  end

  assign hs_data = rd_data[hs_select];

  // STATUS COUNTERS
  // The increments are registered first to keep the frame choice off the
  // counter carry chains.
  logic count_late;
  logic count_bad;
  logic count_lost;
  logic count_timeout;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_late    <= 1'b0;
      count_bad     <= 1'b0;
      count_lost    <= 1'b0;
      count_timeout <= 1'b0;
      st_late       <= '0;
      st_bad        <= '0;
      st_lost       <= '0;
      st_timeouts   <= '0;
    end else begin
      count_late    <= discard & ~head[reject_pick][FORMAT] & class_late[reject_pick];
      count_bad     <= discard & (head[reject_pick][FORMAT] | ~class_late[reject_pick]);
      count_lost    <= (commit | discard) & head[taken][LOST];
      count_timeout <= finish & timed_out & ~all_done;
      st_late       <= st_late + {15'd0, count_late};
      st_bad        <= st_bad + {15'd0, count_bad};
      st_lost       <= st_lost + {15'd0, count_lost};
      st_timeouts   <= st_timeouts + {15'd0, count_timeout};
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && commit) begin
      assert (head[pick][15:6] >= (head[pick][TRUNCATED] ? 10'd2 : 10'd4));
    end
    if (!rst && (wait_valid[0] || after_valid)) begin
      assert (next_valid && !next_load);
    end
  end

endmodule
