// Frame rebuild: row reduction, new CRC-32 and packing into the event banks.
module frame_rebuild (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // EVENT CONTROL
  input  logic            ev_open,
  input  logic            ev_bank,

  // MATCHER
  input  logic            hm_valid,
  input  logic [31:0]     hm_data,
  input  logic [1:0]      hm_keep,
  input  logic [1:0]      hm_sor,
  input  logic [1:0]      hm_inroi,
  input  logic            hm_first,
  input  logic            hm_last,
  input  logic            hm_trunc,
  input  logic [2:0]      hm_sensor,
  input  logic            hm_bank,
  input  logic            hm_crc_ok,

  // REASSEMBLY
  input  logic [1:0][8:0] frame_base,
  output logic            fr_wr_en,
  output logic            fr_wr_bank,
  output logic [8:0]      fr_wr_addr,
  output logic [63:0]     fr_wr_data,
  output logic [3:0]      fr_wr_mask,   // bit 3 for halfword 0 in [63:48]
  output logic            fr_done,
  output logic [2:0]      fr_sensor,
  output logic            fr_bank,
  output logic [10:0]     fr_length,
  output logic            fr_trunc,
  output logic            fr_crc_ok
);

  // CRC-32, input bytes reflected, high byte of the halfword first
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [15:0] half);
    logic [31:0] state;
    logic        feedback;
    state = crc;
    for (int byte_index = 1; byte_index >= 0; byte_index--) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = state[31] ^ half[8 * byte_index + bit_index];
        state    = {state[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
      end
    end
    return state;
  endfunction

  // ROW REDUCTION
  logic [1:0]  header;
  logic [1:0]  sor;
  logic [1:0]  kept_hit;
  logic        frame_end;
  logic        row_pending;   // a written start-of-row word still waits for a kept hit
  logic        pending_in;
  logic        pending_out;
  logic        upper_closed;
  logic        rewind;
  logic [1:0]  keep_half;
  logic        tail_sor;

  assign header    = (hm_valid && hm_first) ? hm_keep : 2'b00;
  assign sor       = hm_valid ? (hm_keep & hm_sor) : 2'b00;
  assign kept_hit  = hm_valid ? (hm_keep & hm_inroi) : 2'b00;
  assign frame_end = hm_valid && hm_last;
  assign pending_in = row_pending && !hm_first;

  // A start-of-row word is taken back when another start-of-row word or the
  // frame end comes before a kept hit. A rewind takes back the one written in
  // an earlier cycle.
  assign upper_closed = (sor[0] || kept_hit[0]) ? sor[0] : frame_end;
  assign rewind = pending_in && ((sor[1] || kept_hit[1]) ? sor[1] : upper_closed);
  assign keep_half[1] = header[1] || kept_hit[1] || (sor[1] && !upper_closed);
  assign keep_half[0] = header[0] || kept_hit[0] || (sor[0] && !frame_end);
  assign pending_out = sor[0] || (!kept_hit[0] && (sor[1] || (!kept_hit[1] && pending_in)));
  assign tail_sor = pending_out && !frame_end && (sor != 2'b00);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_pending <= 1'b0;
    end else if (hm_valid) begin
      row_pending <= pending_out && !hm_last;
    end
  end

  logic        red_valid;
  logic        red_first;
  logic        red_last;
  logic        red_rewind;
  logic        red_tail;
  logic [1:0]  red_count;
  logic [15:0] red_half0;
  logic [15:0] red_half1;
  logic        red_trunc;
  logic        red_crc_ok;
  logic [2:0]  red_sensor;
  logic        red_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      red_valid  <= 1'b0;
      red_first  <= 1'b0;
      red_last   <= 1'b0;
      red_rewind <= 1'b0;
      red_tail   <= 1'b0;
      red_count  <= '0;
    end else begin
      red_valid  <= hm_valid;
      red_first  <= hm_valid && hm_first;
      red_last   <= frame_end;
      red_rewind <= rewind;
      red_tail   <= tail_sor;
      red_count  <= {1'b0, keep_half[1]} + {1'b0, keep_half[0]};
    end
  end

  always_ff @(posedge clk) begin
    red_half0  <= keep_half[1] ? hm_data[31:16] : hm_data[15:0];
    red_half1  <= hm_data[15:0];
    red_trunc  <= hm_trunc;
    red_crc_ok <= hm_crc_ok;
    red_sensor <= hm_sensor;
    red_bank   <= hm_bank;
  end

  // PLACEMENT AND CRC
  logic [1:0]  reload;        // next frame of the bank starts at frame_base
  logic [10:0] write_ptr;     // next free halfword
  logic [10:0] sor_ptr;       // halfword of the pending start-of-row word
  logic [10:0] frame_start;
  logic [10:0] next_frame;    // entry-aligned start of the following frame
  logic [31:0] crc;
  logic [31:0] crc_saved;     // CRC before the pending start-of-row word
  logic [10:0] start_ptr;
  logic [10:0] base;
  logic [10:0] end_ptr;
  logic [10:0] trailer_end;
  logic [31:0] crc_in;
  logic [31:0] crc_one;
  logic [31:0] crc_two;
  logic        red_tail_valid;
  logic        write_ptr_clk;
  logic        sor_ptr_clk;
  logic        frame_start_clk;
  logic        next_frame_clk;
  logic        crc_clk;
  logic        crc_saved_clk;

  assign start_ptr   = reload[red_bank] ? {frame_base[red_bank], 2'b00} : next_frame;
  assign base        = red_first ? start_ptr : (red_rewind ? sor_ptr : write_ptr);
  assign end_ptr     = base + {9'd0, red_count};
  assign trailer_end = end_ptr + 11'd2;
  assign crc_in      = red_first ? 32'h0 : (red_rewind ? crc_saved : crc);
  assign crc_one     = crc_step(crc_in, red_half0);
  assign crc_two     = crc_step(crc_one, red_half1);

  always_ff @(posedge clk) begin
    if (rst) begin
      reload <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (ev_open && (ev_bank == b[0])) begin
          reload[b] <= 1'b1;
        end else if (red_valid && red_first && (red_bank == b[0])) begin
          reload[b] <= 1'b0;
        end
      end
    end
  end

  assign red_tail_valid = red_valid && red_tail;

  clock_gate u_write_ptr_gate (
    .clk       (clk),
    .enable    (rst || red_valid),
    .scan_en   (scan_en),
    .gated_clk (write_ptr_clk)
  );

  clock_gate u_sor_ptr_gate (
    .clk       (clk),
    .enable    (rst || red_tail_valid),
    .scan_en   (scan_en),
    .gated_clk (sor_ptr_clk)
  );

  clock_gate u_frame_start_gate (
    .clk       (clk),
    .enable    (rst || (red_valid && red_first)),
    .scan_en   (scan_en),
    .gated_clk (frame_start_clk)
  );

  clock_gate u_next_frame_gate (
    .clk       (clk),
    .enable    (rst || (red_valid && red_last)),
    .scan_en   (scan_en),
    .gated_clk (next_frame_clk)
  );

  clock_gate u_crc_gate (
    .clk       (clk),
    .enable    (red_valid),
    .scan_en   (scan_en),
    .gated_clk (crc_clk)
  );

  clock_gate u_crc_saved_gate (
    .clk       (clk),
    .enable    (red_tail_valid),
    .scan_en   (scan_en),
    .gated_clk (crc_saved_clk)
  );

  always_ff @(posedge write_ptr_clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= end_ptr;
    end
  end

  always_ff @(posedge sor_ptr_clk) begin
    if (rst) begin
      sor_ptr <= '0;
    end else begin
      sor_ptr <= end_ptr - 11'd1;
    end
  end

  always_ff @(posedge frame_start_clk) begin
    if (rst) begin
      frame_start <= '0;
    end else begin
      frame_start <= start_ptr;
    end
  end

  always_ff @(posedge next_frame_clk) begin
    if (rst) begin
      next_frame <= '0;
    end else begin
      next_frame <= {trailer_end[10:2] + {8'd0, trailer_end[1:0] != 2'b00}, 2'b00};
    end
  end

  always_ff @(posedge crc_clk) begin
    case (red_count)
      2'd2:    crc <= crc_two;
      2'd1:    crc <= crc_one;
      default: crc <= crc_in;
    endcase
  end

  always_ff @(posedge crc_saved_clk) begin
    crc_saved <= (red_count == 2'd2) ? crc_one : crc_in;
  end

  logic        place_valid;
  logic        place_first;
  logic        place_last;
  logic [10:0] place_base;
  logic [1:0]  place_count;
  logic [15:0] place_half0;
  logic [15:0] place_half1;
  logic [10:0] place_length;
  logic        place_trunc;
  logic        place_crc_ok;
  logic [2:0]  place_sensor;
  logic        place_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid <= 1'b0;
      place_first <= 1'b0;
      place_last  <= 1'b0;
      place_count <= '0;
    end else begin
      place_valid <= red_valid;
      place_first <= red_first;
      place_last  <= red_last;
      place_count <= red_count;
    end
  end

  always_ff @(posedge clk) begin
    place_base   <= base;
    place_half0  <= red_half0;
    place_half1  <= red_half1;
    place_length <= trailer_end - (red_first ? start_ptr : frame_start);
    place_trunc  <= red_trunc;
    place_crc_ok <= red_crc_ok;
    place_sensor <= red_sensor;
    place_bank   <= red_bank;
  end

  // PACKING
  logic [3:0][15:0] sequence_half;
  logic [2:0]       sequence_count;
  logic [7:0][15:0] window;
  logic [7:0]       window_mask;
  logic [8:0]       base_entry;
  logic [1:0]       base_slot;

  assign base_entry = place_base[10:2];
  assign base_slot  = place_base[1:0];

  always_comb begin
    sequence_half    = '0;
    sequence_half[0] = (place_count == 2'd0) ? crc[31:16] : place_half0;
    sequence_half[1] = (place_count == 2'd2) ? place_half1
                     : (place_count == 2'd1) ? crc[31:16] : crc[15:0];
    sequence_half[2] = (place_count == 2'd2) ? crc[31:16] : crc[15:0];
    sequence_half[3] = crc[15:0];
    sequence_count   = place_valid ? ({1'b0, place_count} + (place_last ? 3'd2 : 3'd0)) : 3'd0;

    window      = '0;
    window_mask = '0;
    for (int slot = 0; slot < 8; slot++) begin
      for (int index = 0; index < 4; index++) begin
        if ((slot == index + int'(base_slot)) && (index < int'(sequence_count))) begin
          window[slot]      = sequence_half[index];
          window_mask[slot] = 1'b1;
        end
      end
    end
  end

  // Slot 0 of an entry is its first halfword and goes to [63:48].
  logic [3:0][15:0] low_half;
  logic [3:0]       low_mask;
  logic [3:0][15:0] high_half;
  logic [3:0]       high_mask;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      low_half[3 - slot]  = window[slot];
      low_mask[3 - slot]  = window_mask[slot];
      high_half[3 - slot] = window[slot + 4];
      high_mask[3 - slot] = window_mask[slot + 4];
    end
  end

  // A halfword that does not fit the one write of this cycle waits in the
  // hold entry and is written in the next cycle.
  logic [3:0][15:0] hold_half;
  logic [3:0]       hold_mask;
  logic [8:0]       hold_entry;
  logic             hold_bank;
  logic             hold_dirty;
  logic             fresh_entry;
  logic             write_hold_alone;
  logic [3:0][15:0] merged_half;

  assign hold_dirty       = (hold_mask != 4'b0000);
  assign fresh_entry      = (sequence_count != 3'd0) && (place_first || (hold_entry != base_entry));
  assign write_hold_alone = hold_dirty && fresh_entry;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      merged_half[slot] = low_mask[slot] ? low_half[slot] : hold_half[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fr_wr_en  <= 1'b0;
      hold_mask <= '0;
    end else begin
      if (write_hold_alone) begin
        fr_wr_en  <= 1'b1;
        hold_mask <= low_mask;
      end else begin
        fr_wr_en  <= hold_dirty || (low_mask != 4'b0000);
        hold_mask <= high_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_hold_alone) begin
      fr_wr_bank <= hold_bank;
      fr_wr_addr <= hold_entry;
      fr_wr_data <= hold_half;
      fr_wr_mask <= hold_mask;
      hold_half  <= low_half;
      hold_entry <= base_entry;
    end else begin
      fr_wr_bank <= hold_dirty ? hold_bank : place_bank;
      fr_wr_addr <= hold_dirty ? hold_entry : base_entry;
      fr_wr_data <= merged_half;
      fr_wr_mask <= hold_mask | low_mask;
      hold_half  <= high_half;
      hold_entry <= base_entry + 9'd1;
    end
    hold_bank <= place_bank;
  end

  // DONE
  logic        done_valid;
  logic [10:0] done_length;
  logic        done_trunc;
  logic        done_crc_ok;
  logic [2:0]  done_sensor;
  logic        done_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      fr_done    <= 1'b0;
    end else begin
      done_valid <= place_valid && place_last;
      fr_done    <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_length <= place_length;
    done_trunc  <= place_trunc;
    done_crc_ok <= place_crc_ok;
    done_sensor <= place_sensor;
    done_bank   <= place_bank;
    fr_length   <= done_length;
    fr_trunc    <= done_trunc;
    fr_crc_ok   <= done_crc_ok;
    fr_sensor   <= done_sensor;
    fr_bank     <= done_bank;
  end

  // LATENCY CHECKS
  // A halfword reaches the packing stage two cycles after hm_valid, in cycle
  // 5 after its FIFO read. It leaves on fr_wr_* in cycle 6 and is in the bank
  // in cycle 7, or it waits one cycle in the hold entry and is in the bank in
  // cycle 8. The CRC halfwords go with the last word of the frame. The checks
  // cover the stage count, every held halfword in the next write, and no
  // overflow that would need a third entry.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (place_valid == $past(hm_valid, 2));
      assert (!write_hold_alone || (high_mask == 4'b0000));
      if ($past(hold_mask) != 4'b0000) begin
        assert (fr_wr_en
                && (fr_wr_addr == $past(hold_entry))
                && (fr_wr_bank == $past(hold_bank))
                && ((fr_wr_mask & $past(hold_mask)) == $past(hold_mask)));
      end
    end
  end

endmodule
