// Event banks, frame table and output stream of the ROI engine.
module reassembly (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // EVENT CONTROL
  input  logic                 ev_open,
  input  logic                 ev_bank,
  input  logic                 ev_close,
  input  logic [7:0]           ev_missing,
  input  logic [3:0]           ev_flags,
  input  logic                 keep_all,
  output logic [1:0]           asm_ready,
  output logic                 space_low,
  output logic [1:0]           bank_done,

  // ROI BANKS
  input  logic [1:0][15:0]     bank_trigger,
  input  logic [1:0]           bank_list,
  input  logic [1:0][7:0][5:0] bank_count,
  input  logic [1:0][7:0]      bank_over,
  input  logic [1:0][8:0]      bank_total,
  output logic                 copy_rd_en,
  output logic                 copy_rd_bank,
  output logic [7:0]           copy_rd_addr,
  input  logic                 copy_rd_grant,
  input  logic [47:0]          roi_rd_data,

  // REBUILD
  input  logic                 fr_wr_en,
  input  logic                 fr_wr_bank,
  input  logic [8:0]           fr_wr_addr,
  input  logic [63:0]          fr_wr_data,
  input  logic [3:0]           fr_wr_mask,
  input  logic                 fr_done,
  input  logic [2:0]           fr_sensor,
  input  logic                 fr_bank,
  input  logic [10:0]          fr_length,
  input  logic                 fr_trunc,
  input  logic                 fr_crc_ok,
  output logic [1:0][8:0]      frame_base,

  // STATUS
  input  logic                 status_req,
  input  logic [15:0]          st_late,
  input  logic [15:0]          st_bad,
  input  logic [15:0]          st_lost,
  input  logic [15:0]          st_timeouts,
  input  logic [15:0]          st_unknown,

  // OUTPUT STREAM
  output logic [31:0]          out_data,
  output logic                 out_valid,
  output logic                 out_sof,
  output logic                 out_eof,
  input  logic                 out_ready,
  output logic                 flag_mismatch,
  output logic                 flag_overflow,
  output logic                 flag_crc,
  output logic                 flag_timeout
);

  // ev_close comes no earlier than the last hs_* word of the event, and the
  // last fr_wr_* and fr_done of the event come 6 cycles after that word. The
  // event leaves the filling state DRAIN_CYCLES + 2 cycles after ev_close, so
  // 5 keeps both inside the filling state.
  localparam logic [3:0] DRAIN_CYCLES = 4'd5;
  localparam int         OUT_DEPTH    = 4;

  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_FILLING,
    BANK_COMPLETE,
    BANK_SENDING
  } bank_state_t;

  // EVENT STATE
  bank_state_t      bank_state [2];
  logic [1:0]       event_closed;
  logic [1:0][3:0]  drain;
  logic [1:0]       list_copied;
  logic [1:0]       event_ready;
  logic             close_bank;      // bank of the oldest event not yet closed
  logic [1:0][15:0] event_trigger;
  logic [1:0]       event_list;
  logic [1:0][8:0]  event_total;
  logic [1:0][7:0]  event_over;
  logic [1:0][7:0]  event_missing;
  logic [1:0][2:0]  event_flags;     // lost, mismatch, timeout
  logic [8:0]       list_entries;
  logic [1:0]       send_start;
  logic [1:0]       send_end;
  logic [1:0]       copy_finish;
  logic [1:0]       opening;         // ev_open for the bank
  logic [1:0]       closing;         // ev_close for the bank

  assign list_entries = bank_list[ev_bank] ? bank_total[ev_bank] : 9'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
      event_closed  <= '0;
      list_copied   <= '0;
      close_bank    <= 1'b0;
    end else begin
      if (ev_close) begin
        close_bank <= !close_bank;
      end

      for (int b = 0; b < 2; b++) begin
        case (bank_state[b])
          BANK_FREE: begin
            if (ev_open && (ev_bank == b[0])) begin
              bank_state[b] <= BANK_FILLING;
            end
          end
          BANK_FILLING: begin
            if (event_ready[b]) begin
              bank_state[b] <= BANK_COMPLETE;
            end
          end
          BANK_COMPLETE: begin
            if (send_start[b]) begin
              bank_state[b] <= BANK_SENDING;
            end
          end
          default: begin
            if (send_end[b]) begin
              bank_state[b] <= BANK_FREE;
            end
          end
        endcase

        if (ev_open && (ev_bank == b[0])) begin
          event_closed[b] <= 1'b0;
          list_copied[b]  <= (list_entries == 9'd0);
        end else if (copy_finish[b]) begin
          list_copied[b] <= 1'b1;
        end

        if (ev_close && (close_bank == b[0])) begin
          event_closed[b] <= 1'b1;
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_event
    logic        open_clk;
    logic        close_clk;
    logic        drain_clk;
    logic [15:0] trigger;
    logic        list;
    logic [8:0]  total;
    logic [7:0]  over;
    logic [7:0]  missing;
    logic [2:0]  flags;
    logic [3:0]  countdown;

    assign opening[b] = ev_open && (ev_bank == 1'(b));
    assign closing[b] = ev_close && (close_bank == 1'(b));

    clock_gate u_open_gate (
      .clk       (clk),
      .enable    (opening[b]),
      .scan_en   (scan_en),
      .gated_clk (open_clk)
    );

    clock_gate u_close_gate (
      .clk       (clk),
      .enable    (closing[b]),
      .scan_en   (scan_en),
      .gated_clk (close_clk)
    );

    clock_gate u_drain_gate (
      .clk       (clk),
      .enable    (rst || closing[b] || (countdown != 4'd0)),
      .scan_en   (scan_en),
      .gated_clk (drain_clk)
    );

    always_ff @(posedge open_clk) begin
      trigger <= bank_trigger[b];
      list    <= bank_list[b];
      total   <= bank_total[b];
      over    <= bank_over[b];
    end

    always_ff @(posedge close_clk) begin
      missing <= ev_missing;
      flags   <= {ev_flags[3], ev_flags[1:0]};
    end

    always_ff @(posedge drain_clk) begin
      if (rst) begin
        countdown <= '0;
      end else if (closing[b]) begin
        countdown <= DRAIN_CYCLES;
      end else begin
        countdown <= countdown - 4'd1;
      end
    end

    assign event_trigger[b] = trigger;
    assign event_list[b]    = list;
    assign event_total[b]   = total;
    assign event_over[b]    = over;
    assign event_missing[b] = missing;
    assign event_flags[b]   = flags;
    assign drain[b]         = countdown;
  end

  for (genvar b = 0; b < 2; b++) begin : g_ready
    assign event_ready[b] = (bank_state[b] == BANK_FILLING) && event_closed[b]
                         && (drain[b] == 4'd0) && list_copied[b];
    assign asm_ready[b]   = (bank_state[b] == BANK_FREE);
  end

  assign bank_done = event_ready;

  // FRAME TABLE
  logic [1:0][7:0][8:0]  frame_start;
  logic [1:0][7:0][10:0] frame_length;
  logic [1:0][7:0]       frame_present;
  logic [1:0][7:0]       frame_trunc;
  logic [1:0][7:0]       frame_crc_ok;
  logic [1:0][8:0]       next_start;
  logic [1:0][3:0]       done_count;
  logic [1:0][9:0]       fill_ptr;     // entry after the last one written
  logic [8:0]            done_span;     // entries of the finished frame

  assign done_span = 9'((fr_length + 11'd3) >> 2);

  for (genvar b = 0; b < 2; b++) begin : g_table
    logic       frame_done;
    logic       frame_write;
    logic       base_clk;
    logic       done_clk;
    logic       fill_clk;
    logic [8:0] base_entry;
    logic [7:0] present;
    logic [3:0] frames_done;
    logic [8:0] next_entry;
    logic [9:0] fill;

    assign frame_done  = fr_done && (fr_bank == 1'(b));
    assign frame_write = fr_wr_en && (fr_wr_bank == 1'(b));

    clock_gate u_base_gate (
      .clk       (clk),
      .enable    (rst || opening[b]),
      .scan_en   (scan_en),
      .gated_clk (base_clk)
    );

    clock_gate u_done_gate (
      .clk       (clk),
      .enable    (rst || opening[b] || frame_done),
      .scan_en   (scan_en),
      .gated_clk (done_clk)
    );

    clock_gate u_fill_gate (
      .clk       (clk),
      .enable    (rst || opening[b] || frame_write),
      .scan_en   (scan_en),
      .gated_clk (fill_clk)
    );

    always_ff @(posedge base_clk) begin
      if (rst) begin
        base_entry <= '0;
      end else begin
        base_entry <= list_entries;
      end
    end

    always_ff @(posedge done_clk) begin
      if (rst) begin
        present     <= '0;
        frames_done <= '0;
        next_entry  <= '0;
      end else if (opening[b]) begin
        present     <= '0;
        frames_done <= '0;
        next_entry  <= list_entries;
      end else begin
        present[fr_sensor] <= 1'b1;
        frames_done        <= frames_done + 4'd1;
        next_entry         <= next_entry + done_span;
      end
    end

    always_ff @(posedge fill_clk) begin
      if (rst) begin
        fill <= '0;
      end else if (opening[b]) begin
        fill <= {1'b0, list_entries};
      end else begin
        fill <= {1'b0, fr_wr_addr} + 10'd1;
      end
    end

    assign frame_base[b]    = base_entry;
    assign frame_present[b] = present;
    assign done_count[b]    = frames_done;
    assign next_start[b]    = next_entry;
    assign fill_ptr[b]      = fill;

    for (genvar s = 0; s < 8; s++) begin : g_sensor
      logic        frame_clk;
      logic [8:0]  start_entry;
      logic [10:0] length;
      logic        trunc;
      logic        crc_ok;

      clock_gate u_frame_gate (
        .clk       (clk),
        .enable    (frame_done && (fr_sensor == 3'(s))),
        .scan_en   (scan_en),
        .gated_clk (frame_clk)
      );

      always_ff @(posedge frame_clk) begin
        start_entry <= next_entry;
        length      <= fr_length;
        trunc       <= fr_trunc;
        crc_ok      <= fr_crc_ok;
      end

      assign frame_start[b][s]  = start_entry;
      assign frame_length[b][s] = length;
      assign frame_trunc[b][s]  = trunc;
      assign frame_crc_ok[b][s] = crc_ok;
    end
  end

  // SPACE
  // Two entries stay reserved for each frame not yet done, and eight more
  // for the words that are already past the sorter when it sees space_low.
  logic [1:0] space_short;

  for (genvar b = 0; b < 2; b++) begin : g_space
    logic [9:0] claimed;

    assign claimed = fill_ptr[b] + 10'd24 - {5'd0, done_count[b], 1'b0};
    assign space_short[b] = (bank_state[b] == BANK_FILLING) && !event_closed[b] && (claimed >= 10'd512);
  end

  assign space_low = space_short[close_bank];

  // LIST COPY
  logic             copy_active;
  logic             copy_bank;
  logic [1:0]       copy_waiting;
  logic [2:0]       copy_sensor;
  logic [5:0]       copy_index;
  logic             copy_scanned;    // every entry of the list has been read
  logic             copy_inflight;   // roi_rd_data holds a list entry
  logic [2:0]       copy_inflight_sensor;
  logic [8:0]       copy_entry;
  logic [1:0][63:0] copy_buffer;
  logic [1:0]       copy_fill;
  logic [5:0]       copy_count;
  logic             copy_sensor_done;
  logic             copy_room;
  logic             copy_push;
  logic             copy_pop;
  logic [63:0]      copy_word;
  logic             copy_start;
  logic             copy_next_sensor;
  logic             copy_index_clk;
  logic             copy_entry_clk;
  logic [1:0]       copy_load;
  logic [1:0][63:0] copy_next;

  assign copy_count       = bank_count[copy_bank][copy_sensor];
  assign copy_sensor_done = (copy_index == copy_count);
  assign copy_room        = (copy_fill == 2'd0) || ((copy_fill == 2'd1) && !copy_inflight);
  assign copy_rd_en       = copy_active && !copy_scanned && !copy_sensor_done && copy_room;
  assign copy_rd_bank     = copy_bank;
  assign copy_rd_addr     = {copy_sensor, copy_index[4:0]};
  assign copy_push        = copy_inflight;
  assign copy_pop         = (copy_fill != 2'd0) && !(fr_wr_en && (fr_wr_bank == copy_bank));
  assign copy_word        = {copy_inflight_sensor, 3'b000, roi_rd_data[35:26],
                             6'b000000, roi_rd_data[25:16],
                             16'h0000, roi_rd_data[15:8], roi_rd_data[7:0]};

  for (genvar b = 0; b < 2; b++) begin : g_copy_finish
    assign copy_finish[b] = copy_active && (copy_bank == b[0]) && copy_scanned
                         && !copy_inflight && (copy_fill == 2'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_active   <= 1'b0;
      copy_bank     <= 1'b0;
      copy_waiting  <= '0;
      copy_sensor   <= '0;
      copy_scanned  <= 1'b0;
      copy_inflight <= 1'b0;
      copy_fill     <= '0;
    end else begin
      copy_inflight <= copy_rd_en && copy_rd_grant;

      if (ev_open && (list_entries != 9'd0)) begin
        copy_waiting[ev_bank] <= 1'b1;
      end

      if (!copy_active) begin
        if (copy_waiting != 2'b00) begin
          copy_active  <= 1'b1;
          copy_bank    <= !copy_waiting[0];
          copy_waiting[!copy_waiting[0]] <= 1'b0;
          copy_sensor  <= '0;
          copy_scanned <= 1'b0;
        end
      end else begin
        if (!copy_scanned) begin
          if (copy_sensor_done) begin
            if (copy_sensor == 3'd7) begin
              copy_scanned <= 1'b1;
            end else begin
              copy_sensor <= copy_sensor + 3'd1;
            end
          end
        end
        if (copy_finish[copy_bank]) begin
          copy_active <= 1'b0;
        end
      end

      case ({copy_push, copy_pop})
        2'b10:   copy_fill <= copy_fill + 2'd1;
        2'b01:   copy_fill <= copy_fill - 2'd1;
        default: copy_fill <= copy_fill;
      endcase
    end
  end

  assign copy_start       = !copy_active && (copy_waiting != 2'b00);
  assign copy_next_sensor = copy_active && !copy_scanned && copy_sensor_done && (copy_sensor != 3'd7);

  clock_gate u_copy_index_gate (
    .clk       (clk),
    .enable    (rst || copy_start || copy_next_sensor || (copy_rd_en && copy_rd_grant)),
    .scan_en   (scan_en),
    .gated_clk (copy_index_clk)
  );

  clock_gate u_copy_entry_gate (
    .clk       (clk),
    .enable    (rst || copy_start || (copy_active && copy_pop)),
    .scan_en   (scan_en),
    .gated_clk (copy_entry_clk)
  );

  always_ff @(posedge copy_index_clk) begin
    if (rst) begin
      copy_index <= '0;
    end else if (!copy_active || copy_sensor_done) begin
      copy_index <= '0;
    end else begin
      copy_index <= copy_index + 6'd1;
    end
  end

  always_ff @(posedge copy_entry_clk) begin
    if (rst) begin
      copy_entry <= '0;
    end else if (!copy_active) begin
      copy_entry <= '0;
    end else begin
      copy_entry <= copy_entry + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    copy_inflight_sensor <= copy_sensor;
  end

  always_comb begin
    copy_load    = '0;
    copy_next[0] = copy_buffer[1];
    copy_next[1] = copy_word;
    case ({copy_push, copy_pop})
      2'b10: begin
        copy_load[copy_fill[0]] = 1'b1;
        copy_next[copy_fill[0]] = copy_word;
      end
      2'b01: begin
        copy_load[0] = 1'b1;
      end
      2'b11: begin
        if (copy_fill == 2'd1) begin
          copy_load[0] = 1'b1;
          copy_next[0] = copy_word;
        end else begin
          copy_load = 2'b11;
        end
      end
      default: begin
      end
    endcase
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_copy_buffer
    logic        entry_clk;
    logic [63:0] data;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (copy_load[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= copy_next[entry];
    end

    assign copy_buffer[entry] = data;
  end

  // SEQUENCER
  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_STATUS,
    SEQ_HEADER,
    SEQ_LIST_HEAD,
    SEQ_LIST,
    SEQ_PICK,
    SEQ_FRAME,
    SEQ_END
  } seq_state_t;

  typedef enum logic [2:0] {
    ITEM_READ,
    ITEM_HEADER_A,
    ITEM_HEADER_B,
    ITEM_LIST_HEAD,
    ITEM_STATUS_A,
    ITEM_STATUS_B
  } item_kind_t;

  seq_state_t  seq_state;
  logic        send_bank;
  logic [8:0]  seq_addr;
  logic [8:0]  seq_left;        // entries after the current one
  logic [1:0]  seq_tail;        // frame length modulo 4
  logic        seq_first;
  logic [7:0]  seq_remaining;   // sensors still to send
  logic [2:0]  pick_sensor;
  logic [10:0] pick_length;
  logic [7:0]  status_pending;
  logic [15:0] events_out;
  logic        room;
  logic        pipe_empty;

  logic        issue_valid;
  item_kind_t  issue_kind;
  logic        issue_two;
  logic        issue_sof;
  logic        issue_eof;
  logic        issue_zero_tail;
  logic        seq_read;

  logic        pipe_a_valid;
  logic        pipe_b_valid;
  logic [2:0]  out_count;

  logic        status_add;
  logic        status_sent;
  logic        seq_pick;
  logic        seq_step;        // seq_addr and seq_left load
  logic        event_sent;
  logic        status_pending_clk;
  logic        seq_remaining_clk;
  logic        seq_addr_clk;
  logic        seq_left_clk;
  logic        events_out_clk;

  assign room        = ({1'b0, out_count} + {3'd0, pipe_a_valid} + {3'd0, pipe_b_valid}) < 4'(OUT_DEPTH);
  assign pipe_empty  = !pipe_a_valid && !pipe_b_valid;
  assign pick_length = frame_length[send_bank][pick_sensor];

  always_comb begin
    pick_sensor = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (seq_remaining[s]) begin
        pick_sensor = 3'(s);
      end
    end
  end

  always_comb begin
    issue_valid     = 1'b0;
    issue_kind      = ITEM_READ;
    issue_two       = 1'b1;
    issue_sof       = 1'b0;
    issue_eof       = 1'b0;
    issue_zero_tail = 1'b0;
    send_start      = '0;

    case (seq_state)
      SEQ_IDLE: begin
        if (room) begin
          if (status_pending != 8'd0) begin
            issue_valid = 1'b1;
            issue_kind  = ITEM_STATUS_A;
            issue_sof   = 1'b1;
          end else if (bank_state[send_bank] == BANK_COMPLETE) begin
            issue_valid           = 1'b1;
            issue_kind            = ITEM_HEADER_A;
            issue_sof             = 1'b1;
            send_start[send_bank] = 1'b1;
          end
        end
      end
      SEQ_STATUS: begin
        issue_valid = room;
        issue_kind  = ITEM_STATUS_B;
        issue_eof   = 1'b1;
      end
      SEQ_HEADER: begin
        issue_valid = room;
        issue_kind  = ITEM_HEADER_B;
        issue_two   = 1'b0;
        issue_eof   = 1'b1;
      end
      SEQ_LIST_HEAD: begin
        issue_valid = room;
        issue_kind  = ITEM_LIST_HEAD;
        issue_two   = 1'b0;
        issue_sof   = 1'b1;
        issue_eof   = (event_total[send_bank] == 9'd0);
      end
      SEQ_LIST: begin
        issue_valid = room;
        issue_eof   = (seq_left == 9'd0);
      end
      SEQ_FRAME: begin
        issue_valid     = room;
        issue_sof       = seq_first;
        issue_eof       = (seq_left == 9'd0);
        issue_two       = !((seq_left == 9'd0) && (seq_tail[1] != seq_tail[0]));
        issue_zero_tail = (seq_left == 9'd0) && seq_tail[0];
      end
      default: begin
      end
    endcase
  end

  assign seq_read = issue_valid && (issue_kind == ITEM_READ);

  assign status_add  = status_req && !((seq_state == SEQ_STATUS) && room) && (status_pending != 8'hFF);
  assign status_sent = !status_req && (seq_state == SEQ_STATUS) && room;
  assign seq_pick    = (seq_state == SEQ_PICK) && (seq_remaining != 8'd0);
  assign seq_step    = (((seq_state == SEQ_LIST_HEAD) || (seq_state == SEQ_LIST) || (seq_state == SEQ_FRAME)) && room)
                    || seq_pick;
  assign event_sent  = (seq_state == SEQ_END) && pipe_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_state <= SEQ_IDLE;
      seq_first <= 1'b0;
    end else begin
      case (seq_state)
        SEQ_IDLE: begin
          if (issue_valid) begin
            seq_state <= (issue_kind == ITEM_STATUS_A) ? SEQ_STATUS : SEQ_HEADER;
          end
        end
        SEQ_STATUS: begin
          if (room) begin
            seq_state <= SEQ_IDLE;
          end
        end
        SEQ_HEADER: begin
          if (room) begin
            seq_state <= event_list[send_bank] ? SEQ_LIST_HEAD : SEQ_PICK;
          end
        end
        SEQ_LIST_HEAD: begin
          if (room) begin
            seq_state <= (event_total[send_bank] == 9'd0) ? SEQ_PICK : SEQ_LIST;
          end
        end
        SEQ_LIST, SEQ_FRAME: begin
          if (room) begin
            seq_first <= 1'b0;
            if (seq_left == 9'd0) begin
              seq_state <= SEQ_PICK;
            end
          end
        end
        SEQ_PICK: begin
          if (seq_remaining == 8'd0) begin
            seq_state <= SEQ_END;
          end else begin
            seq_tail  <= pick_length[1:0];
            seq_first <= 1'b1;
            seq_state <= SEQ_FRAME;
          end
        end
        default: begin
          if (pipe_empty) begin
            seq_state <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

  clock_gate u_status_pending_gate (
    .clk       (clk),
    .enable    (rst || status_add || status_sent),
    .scan_en   (scan_en),
    .gated_clk (status_pending_clk)
  );

  clock_gate u_seq_remaining_gate (
    .clk       (clk),
    .enable    (rst || ((seq_state == SEQ_HEADER) && room) || seq_pick),
    .scan_en   (scan_en),
    .gated_clk (seq_remaining_clk)
  );

  clock_gate u_seq_addr_gate (
    .clk       (clk),
    .enable    (!rst && seq_step),
    .scan_en   (scan_en),
    .gated_clk (seq_addr_clk)
  );

  clock_gate u_seq_left_gate (
    .clk       (clk),
    .enable    (rst || seq_step),
    .scan_en   (scan_en),
    .gated_clk (seq_left_clk)
  );

  clock_gate u_events_out_gate (
    .clk       (clk),
    .enable    (rst || event_sent),
    .scan_en   (scan_en),
    .gated_clk (events_out_clk)
  );

  always_ff @(posedge status_pending_clk) begin
    if (rst) begin
      status_pending <= '0;
    end else if (status_add) begin
      status_pending <= status_pending + 8'd1;
    end else begin
      status_pending <= status_pending - 8'd1;
    end
  end

  always_ff @(posedge seq_remaining_clk) begin
    if (rst) begin
      seq_remaining <= '0;
    end else if (seq_state == SEQ_HEADER) begin
      seq_remaining <= frame_present[send_bank];
    end else begin
      seq_remaining[pick_sensor] <= 1'b0;
    end
  end

  always_ff @(posedge seq_addr_clk) begin
    case (seq_state)
      SEQ_LIST_HEAD: begin
        seq_addr <= '0;
      end
      SEQ_PICK: begin
        seq_addr <= frame_start[send_bank][pick_sensor];
      end
      default: begin
        seq_addr <= seq_addr + 9'd1;
      end
    endcase
  end

  always_ff @(posedge seq_left_clk) begin
    if (rst) begin
      seq_left <= '0;
    end else begin
      case (seq_state)
        SEQ_LIST_HEAD: begin
          seq_left <= event_total[send_bank] - 9'd1;
        end
        SEQ_PICK: begin
          seq_left <= 9'((pick_length - 11'd1) >> 2);
        end
        default: begin
          seq_left <= seq_left - 9'd1;
        end
      endcase
    end
  end

  always_ff @(posedge events_out_clk) begin
    if (rst) begin
      send_bank  <= 1'b0;
      events_out <= '0;
    end else begin
      send_bank  <= !send_bank;
      events_out <= events_out + 16'd1;
    end
  end

  // Freed only once the pipe is empty, because the header words are built
  // from the event registers as they leave the pipe.
  always_comb begin
    send_end = '0;
    if ((seq_state == SEQ_END) && pipe_empty) begin
      send_end[send_bank] = 1'b1;
    end
  end

  // BANK PORTS
  logic [1:0]       port_en;
  logic [1:0]       port_wr;
  logic [1:0][8:0]  port_addr;
  logic [1:0][63:0] port_data;
  logic [1:0][3:0]  port_mask;
  logic [1:0][63:0] port_bit_mask;
  logic [1:0][63:0] bank_rd_data;

  // Rebuild and list-copy writes go to the macro in the cycle they are
  // made, to keep FIFO read to bank write within 8 cycles. Output reads keep
  // their register, and never meet a write: a bank is either filling or
  // being sent.
  logic [1:0]      read_en;
  logic [1:0][8:0] read_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_en <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        read_en[b] <= seq_read && (send_bank == b[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      read_addr[b] <= seq_addr;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      port_en[b]   = read_en[b];
      port_wr[b]   = 1'b0;
      port_addr[b] = read_addr[b];
      port_data[b] = fr_wr_data;
      port_mask[b] = fr_wr_mask;
      if (fr_wr_en && (fr_wr_bank == b[0])) begin
        port_en[b]   = 1'b1;
        port_wr[b]   = 1'b1;
        port_addr[b] = fr_wr_addr;
      end else if (copy_pop && (copy_bank == b[0])) begin
        port_en[b]   = 1'b1;
        port_wr[b]   = 1'b1;
        port_addr[b] = copy_entry;
        port_data[b] = copy_buffer[0];
        port_mask[b] = 4'hF;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst) begin
        assert (!(read_en[b] && ((fr_wr_en && (fr_wr_bank == b[0])) || (copy_pop && (copy_bank == b[0])))));
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_mask
    for (genvar half = 0; half < 4; half++) begin : g_half
      assign port_bit_mask[b][16 * half +: 16] = {16{port_mask[b][half]}};
    end
  end

  sram_1p_512x64 u_bank0 (
    .clk     (clk),
    .en      (port_en[0]),
    .wr      (port_wr[0]),
    .addr    (port_addr[0]),
    .wr_data (port_data[0]),
    .wr_mask (port_bit_mask[0]),
    .rd_data (bank_rd_data[0])
  );

  sram_1p_512x64 u_bank1 (
    .clk     (clk),
    .en      (port_en[1]),
    .wr      (port_wr[1]),
    .addr    (port_addr[1]),
    .wr_data (port_data[1]),
    .wr_mask (port_bit_mask[1]),
    .rd_data (bank_rd_data[1])
  );

  // ITEM PIPE
  // Stage a is the bank read, stage b holds the read data.
  item_kind_t  pipe_a_kind;
  logic        pipe_a_bank;
  logic [3:0]  pipe_a_format;   // two words, sof, eof, zero tail
  item_kind_t  pipe_b_kind;
  logic        pipe_b_bank;
  logic [3:0]  pipe_b_format;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_a_valid <= 1'b0;
      pipe_b_valid <= 1'b0;
    end else begin
      pipe_a_valid <= issue_valid;
      pipe_b_valid <= pipe_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    pipe_a_kind   <= issue_kind;
    pipe_a_bank   <= send_bank;
    pipe_a_format <= {issue_two, issue_sof, issue_eof, issue_zero_tail};
    pipe_b_kind   <= pipe_a_kind;
    pipe_b_bank   <= pipe_a_bank;
    pipe_b_format <= pipe_a_format;
  end

  logic [7:0]  trunc_mask;
  logic [7:0]  crc_mask;
  logic [7:0]  flag_byte;
  logic [63:0] push_data;
  logic [3:0]  push_flags;      // overflow, crc, mismatch, timeout

  assign trunc_mask = frame_present[pipe_b_bank] & frame_trunc[pipe_b_bank];
  assign crc_mask   = frame_present[pipe_b_bank] & ~frame_crc_ok[pipe_b_bank];
  assign flag_byte  = {3'h0, keep_all, event_flags[pipe_b_bank][2], event_list[pipe_b_bank],
                       event_flags[pipe_b_bank][1:0]};

  always_comb begin
    push_flags = '0;
    case (pipe_b_kind)
      ITEM_HEADER_A: begin
        push_data  = {8'hE0, 8'h00, event_trigger[pipe_b_bank],
                      event_missing[pipe_b_bank], event_over[pipe_b_bank], trunc_mask, crc_mask};
        push_flags = {(trunc_mask != 8'd0) || event_flags[pipe_b_bank][2], crc_mask != 8'd0,
                      event_flags[pipe_b_bank][1],
                      event_flags[pipe_b_bank][0] && (event_missing[pipe_b_bank] != 8'd0)};
      end
      ITEM_HEADER_B: begin
        push_data = {flag_byte, 8'h00, 7'd0, event_total[pipe_b_bank], 32'h0};
      end
      ITEM_LIST_HEAD: begin
        push_data = {8'hE1, 8'h00, 7'd0, event_total[pipe_b_bank], 32'h0};
      end
      ITEM_STATUS_A: begin
        push_data = {8'hE2, 24'h0, st_late, st_bad};
      end
      ITEM_STATUS_B: begin
        push_data = {st_lost, st_timeouts, events_out, st_unknown};
      end
      default: begin
        push_data = bank_rd_data[pipe_b_bank];
      end
    endcase
  end

  // OUTPUT FIFO
  logic [OUT_DEPTH-1:0][63:0] fifo_data;
  logic [OUT_DEPTH-1:0][3:0]  fifo_format;
  logic [OUT_DEPTH-1:0][3:0]  fifo_flags;
  logic [1:0]                 fifo_head;
  logic [1:0]                 fifo_tail;
  logic                       fifo_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      out_count <= '0;
    end else begin
      if (pipe_b_valid) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      out_count <= out_count + {2'd0, pipe_b_valid} - {2'd0, fifo_pop};
    end
  end

  for (genvar entry = 0; entry < OUT_DEPTH; entry++) begin : g_fifo_entry
    logic        entry_clk;
    logic [63:0] data;
    logic [3:0]  format;
    logic [3:0]  flags;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (pipe_b_valid && (fifo_tail == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data   <= push_data;
      format <= pipe_b_format;
      flags  <= push_flags;
    end

    assign fifo_data[entry]   = data;
    assign fifo_format[entry] = format;
    assign fifo_flags[entry]  = flags;
  end

  // OUTPUT STAGE
  logic [63:0] head_data;
  logic        head_two;
  logic        head_sof;
  logic        head_eof;
  logic        head_zero_tail;
  logic        head_last_word;
  logic        out_word;        // second word of the head entry is next
  logic        out_load;
  logic [3:0]  out_flags;
  logic [31:0] next_word;
  logic        out_data_clk;

  assign head_data      = fifo_data[fifo_head];
  assign {head_two, head_sof, head_eof, head_zero_tail} = fifo_format[fifo_head];
  assign head_last_word = !head_two || out_word;
  assign out_load       = (out_count != 3'd0) && (!out_valid || out_ready);
  assign fifo_pop       = out_load && head_last_word;
  assign next_word      = out_word ? head_data[31:0] : head_data[63:32];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_word  <= 1'b0;
      out_flags <= '0;
      out_sof   <= 1'b0;
      out_eof   <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
      out_word  <= !head_last_word;
      out_flags <= out_word ? 4'h0 : fifo_flags[fifo_head];
      out_sof   <= head_sof && !out_word;
      out_eof   <= head_eof && head_last_word;
    end else if (out_ready) begin
      out_valid <= 1'b0;
      out_flags <= '0;
    end
  end

  clock_gate u_out_data_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    out_data[31:16] <= next_word[31:16];
    out_data[15:0]  <= (head_last_word && head_zero_tail) ? 16'h0000 : next_word[15:0];
  end

  // FLAGS
  logic out_taken;

  assign out_taken     = out_valid && out_ready;
  assign flag_overflow = out_taken && out_flags[3];
  assign flag_crc      = out_taken && out_flags[2];
  assign flag_mismatch = out_taken && out_flags[1];
  assign flag_timeout  = out_taken && out_flags[0];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!ev_open || (bank_state[ev_bank] == BANK_FREE));
      assert (!fr_wr_en || (bank_state[fr_wr_bank] == BANK_FILLING));
      assert (!fr_done || (bank_state[fr_bank] == BANK_FILLING));
      assert (!seq_read || (bank_state[send_bank] == BANK_SENDING));
      assert (done_count[0] <= 4'd8);
      assert (done_count[1] <= 4'd8);
    end
  end

  assert property (@(posedge clk) rst |=> $stable(seq_addr))
    else $error("sequencer address moved in a reset cycle");

endmodule
