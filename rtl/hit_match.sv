// Matcher of hit words against the ROI rectangles of their sensor.
module hit_match #(
  parameter int ROIS_PER_SENSOR = 20
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // ROI BANKS
  input  logic [1:0][7:0][5:0] bank_count,
  input  logic [1:0][7:0]      bank_over,
  input  logic                 keep_all,
  output logic                 match_rd_en,
  output logic                 match_rd_bank,
  output logic [7:0]           match_rd_addr,
  input  logic [47:0]          roi_rd_data,

  // SORTER
  input  logic                 hs_valid,
  input  logic [31:0]          hs_data,
  input  logic [1:0]           hs_keep,
  input  logic                 hs_first,
  input  logic                 hs_last,
  input  logic                 hs_trunc,
  input  logic [2:0]           hs_sensor,
  input  logic                 hs_bank,
  input  logic                 hs_crc_ok,
  input  logic                 hs_load,
  input  logic                 next_valid,
  input  logic [2:0]           next_sensor,
  input  logic                 next_bank,
  input  logic                 next_load,
  input  logic                 after_valid,
  input  logic [2:0]           after_sensor,
  input  logic                 after_bank,
  output logic                 next_ready,

  // REBUILD
  output logic                 hm_valid,
  output logic [31:0]          hm_data,
  output logic [1:0]           hm_keep,
  output logic [1:0]           hm_sor,
  output logic [1:0]           hm_inroi,
  output logic                 hm_first,
  output logic                 hm_last,
  output logic                 hm_trunc,
  output logic [2:0]           hm_sensor,
  output logic                 hm_bank,
  output logic                 hm_crc_ok
);

  localparam int ROIS = ROIS_PER_SENSOR;

  // SHADOW LOAD
  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_READ,
    LOAD_LAST,
    LOAD_READY
  } load_state_t;

  load_state_t     load_state;
  logic [4:0]      load_index;     // next entry to read
  logic [5:0]      load_count;
  logic [ROIS-1:0] shadow_valid;   // entries of the loaded set
  logic            fill_valid;     // roi_rd_data holds entry fill_index
  logic [4:0]      fill_index;
  logic [5:0]      announced_count;
  logic [5:0]      next_count;
  logic            load_free;      // the shadow set can take the next announcement
  logic            load_next;      // the next frame needs a load
  logic            load_valid;
  logic [2:0]      load_sensor;
  logic            load_bank;
  logic            load_start;
  logic            load_end;
  logic            swap;
  logic [2:0]      ready_sensor;   // announcement the shadow set was loaded for
  logic            ready_bank;
  logic            ready_match;

  // The first announced frame that needs a load is loaded. A frame announced
  // behind the next one always needs a load.
  assign load_next   = next_valid && next_load;
  assign load_valid  = load_next || after_valid;
  assign load_sensor = load_next ? next_sensor : after_sensor;
  assign load_bank   = load_next ? next_bank : after_bank;

  assign announced_count = bank_count[load_bank][load_sensor];
  assign swap       = hs_valid && hs_first && hs_load;
  assign load_free  = (load_state == LOAD_IDLE) || ((load_state == LOAD_READY) && swap);
  assign load_start = load_free && load_valid;
  assign load_end   = ({1'b0, load_index} == load_count - 6'd1);
  assign ready_match = (next_sensor == ready_sensor) && (next_bank == ready_bank);

  // The next load reads its first entry in the swap cycle. Ready is given
  // two reads before the end of the load: the frame's first word reaches the
  // swap three cycles after the sorter issues it, by which time the last entry
  // is in the shadow set. While a loaded set waits for its first word, the
  // sorter may already announce the following frame, so ready is given only
  // for the announcement the set was loaded for. The first term reads the next
  // frame's count straight from the bank, which keeps the load choice off the
  // path from the sorter's state to its read start.
  logic load_early;

  assign next_count = bank_count[next_bank][next_sensor];
  assign load_early = (load_free && load_next && (next_count <= 6'd2))
                   || ((load_state == LOAD_READ) && ({1'b0, load_index} >= load_count - 6'd2) && ready_match);

  assign next_ready = load_early
                   || ((load_state == LOAD_LAST) && ready_match)
                   || ((load_state == LOAD_READY) && !swap && ready_match);

  assign match_rd_en   = load_start || (load_state == LOAD_READ);
  assign match_rd_bank = load_start ? load_bank : ready_bank;
  assign match_rd_addr = {load_start ? load_sensor : ready_sensor, load_index};

  logic load_clk;

  clock_gate u_load_gate (
    .clk       (clk),
    .enable    (rst | load_start),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (rst) begin
      shadow_valid <= '0;
      ready_sensor <= '0;
      ready_bank   <= 1'b0;
      load_count   <= '0;
    end else begin
      for (int i = 0; i < ROIS; i++) begin
        shadow_valid[i] <= 6'(i) < announced_count;
      end
      ready_sensor <= load_sensor;
      ready_bank   <= load_bank;
      load_count   <= announced_count;
    end
  end

  logic load_index_clk;

  clock_gate u_load_index_gate (
    .clk       (clk),
    .enable    (rst | (load_start & (announced_count > 6'd1)) | (load_state == LOAD_READ)),
    .scan_en   (scan_en),
    .gated_clk (load_index_clk)
  );

  always_ff @(posedge load_index_clk) begin
    if (rst) begin
      load_index <= '0;
    end else if (load_start) begin
      load_index <= 5'd1;
    end else if (load_end) begin
      load_index <= '0;
    end else begin
      load_index <= load_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_state <= LOAD_IDLE;
      fill_valid <= 1'b0;
      fill_index <= '0;
    end else begin
      fill_valid <= match_rd_en;
      fill_index <= load_index;

      case (load_state)
        LOAD_IDLE,
        LOAD_READY: begin
          if (load_start) begin
            if (announced_count <= 6'd1) begin
              load_state <= LOAD_LAST;
            end else begin
              load_state <= LOAD_READ;
            end
          end else if (swap) begin
            load_state <= LOAD_IDLE;
          end
        end

        LOAD_READ: begin
          if (load_end) begin
            load_state <= LOAD_LAST;
          end
        end

        default: begin
          load_state <= LOAD_READY;
        end
      endcase
    end
  end

  // ROI SETS
  logic [ROIS-1:0][35:0] active_rect;
  logic [ROIS-1:0]       active_valid;

  for (genvar i = 0; i < ROIS; i++) begin : g_entry
    logic        shadow_clk;
    logic        active_clk;
    logic        shadow_enable;
    logic        active_enable;
    logic [35:0] shadow;
    logic [35:0] active;

    assign shadow_enable = fill_valid && (fill_index == 5'(i));
    assign active_enable = swap && shadow_valid[i];

    clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (shadow_enable),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    clock_gate u_active_gate (
      .clk       (clk),
      .enable    (active_enable),
      .scan_en   (scan_en),
      .gated_clk (active_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow <= roi_rd_data[35:0];
    end

    always_ff @(posedge active_clk) begin
      active <= shadow;
    end

    assign active_rect[i] = active;
  end

  logic active_valid_clk;

  clock_gate u_active_valid_gate (
    .clk       (clk),
    .enable    (rst | swap),
    .scan_en   (scan_en),
    .gated_clk (active_valid_clk)
  );

  always_ff @(posedge active_valid_clk) begin
    if (rst) begin
      active_valid <= '0;
    end else begin
      active_valid <= shadow_valid;
    end
  end

  // DECODE
  logic [15:0] upper_half;
  logic [15:0] lower_half;
  logic [1:0]  word_sor;
  logic [1:0]  word_hit;
  logic [9:0]  row_current;
  logic        row_seen;
  logic        row_known;

  assign upper_half = hs_data[31:16];
  assign lower_half = hs_data[15:0];
  assign word_sor[1] = hs_valid && hs_keep[1] && !hs_first && upper_half[15];
  assign word_sor[0] = hs_valid && hs_keep[0] && !hs_first && lower_half[15];
  assign word_hit[1] = hs_valid && hs_keep[1] && !hs_first && !upper_half[15];
  assign word_hit[0] = hs_valid && hs_keep[0] && !hs_first && !lower_half[15];
  assign row_known   = row_seen && !hs_first;

  // A frame that was not loaded (no hit words, no ROIs, or over the limit)
  // leaves the active set to the frame that owns it.
  logic frame_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_loaded <= 1'b0;
    end else if (hs_valid && hs_first) begin
      frame_loaded <= hs_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_seen <= 1'b0;
    end else if (hs_valid) begin
      row_seen <= row_known || (word_sor != 2'b00);
    end
  end

  logic row_current_clk;

  clock_gate u_row_current_gate (
    .clk       (clk),
    .enable    (word_sor[0] | word_sor[1]),
    .scan_en   (scan_en),
    .gated_clk (row_current_clk)
  );

  always_ff @(posedge row_current_clk) begin
    if (word_sor[0]) begin
      row_current <= lower_half[9:0];
    end else begin
      row_current <= upper_half[9:0];
    end
  end

  logic             dec_valid;
  logic [31:0]      dec_data;
  logic [1:0]       dec_keep;
  logic             dec_first;
  logic             dec_last;
  logic             dec_trunc;
  logic [2:0]       dec_sensor;
  logic             dec_bank;
  logic             dec_crc_ok;
  logic             dec_over;
  logic             dec_loaded;
  logic             frame_keep_all;
  logic [1:0]       dec_sor;
  logic [1:0]       dec_hit;
  logic [1:0][9:0]  dec_row;

  // KEEP_ALL is taken once a frame, with its first word, so that a write
  // while frames are reduced leaves each frame wholly kept or wholly matched.
  // The first word holds no hit, so no hit sees the value before it is taken.
  always_ff @(posedge clk) begin
    if (hs_valid && hs_first) begin
      frame_keep_all <= keep_all;
    end
  end

  // A hit ahead of the first start-of-row word belongs to no row and is
  // dropped, also on a sensor over the limit.
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      dec_sor   <= '0;
      dec_hit   <= '0;
    end else begin
      dec_valid  <= hs_valid;
      dec_sor    <= word_sor;
      dec_hit[1] <= word_hit[1] && row_known;
      dec_hit[0] <= word_hit[0] && (row_known || word_sor[1]);
    end
  end

  always_ff @(posedge clk) begin
    dec_data   <= hs_data;
    dec_keep   <= hs_keep;
    dec_first  <= hs_first;
    dec_last   <= hs_last;
    dec_trunc  <= hs_trunc;
    dec_sensor <= hs_sensor;
    dec_bank   <= hs_bank;
    dec_crc_ok <= hs_crc_ok;
    dec_over   <= bank_over[hs_bank][hs_sensor] | frame_keep_all;
    dec_loaded <= hs_first ? hs_load : frame_loaded;
    dec_row[1] <= row_current;
    dec_row[0] <= word_sor[1] ? upper_half[9:0] : row_current;
  end

  // COMPARE
  logic [1:0][7:0] dec_column;
  logic [1:0]      in_rect;

  assign dec_column[1] = dec_data[30:23];
  assign dec_column[0] = dec_data[14:7];

  always_comb begin
    in_rect = '0;
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < ROIS; i++) begin
        if (active_valid[i]
            && (dec_row[half] >= active_rect[i][35:26])
            && (dec_row[half] <= active_rect[i][25:16])
            && (dec_column[half] >= active_rect[i][15:8])
            && (dec_column[half] <= active_rect[i][7:0])) begin
          in_rect[half] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hm_valid <= 1'b0;
      hm_sor   <= '0;
      hm_inroi <= '0;
    end else begin
      hm_valid <= dec_valid;
      hm_sor   <= dec_sor;
      hm_inroi <= dec_hit & ((in_rect & {2{dec_loaded}}) | {2{dec_over}});
    end
  end

  always_ff @(posedge clk) begin
    hm_data   <= dec_data;
    hm_keep   <= dec_keep;
    hm_first  <= dec_first;
    hm_last   <= dec_last;
    hm_trunc  <= dec_trunc;
    hm_sensor <= dec_sensor;
    hm_bank   <= dec_bank;
    hm_crc_ok <= dec_crc_ok;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (hm_valid == $past(hs_valid, 2));
      assert (!swap || (load_state == LOAD_READY));
      assert (!load_start || (announced_count <= 6'(ROIS)));
    end
  end

endmodule
