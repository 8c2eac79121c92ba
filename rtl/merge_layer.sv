// ROI working set and merge engine of one detector layer.
module merge_layer #(
  parameter int ROIS_PER_SENSOR = 20
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // NEW ROIS
  input  logic            roi_valid,
  input  logic [1:0]      roi_sensor,
  input  logic [35:0]     roi_rect,

  // WORKING SET
  input  logic            clear,
  input  logic            read_enable,
  input  logic [1:0]      read_sensor,
  input  logic [4:0]      read_index,
  output logic [35:0]     read_rect,
  output logic [3:0][5:0] count,
  output logic [3:0]      over,
  output logic            busy
);

  typedef struct packed {
    logic [9:0] row_min;
    logic [9:0] row_max;
    logic [7:0] col_min;
    logic [7:0] col_max;
  } rect_t;

  typedef logic [ROIS_PER_SENSOR-1:0] entry_mask_t;

  rect_t       held [4][ROIS_PER_SENSOR];
  rect_t       incoming;
  rect_t       write_rect;

  // Stage 2 holds the decision for the ROI taken in the cycle before
  logic        update_merge;
  logic        update_append;
  logic        update_over;
  logic [1:0]  update_sensor;
  rect_t       update_rect;
  entry_mask_t [3:0] update_select;   // one-hot entry to merge, append or read out
  logic        update_write;

  assign incoming     = roi_rect;
  assign update_write = update_merge | update_append;

  // ENTRY STORAGE
  // Each entry has its own clock gate, enabled only in the cycle it is written
  for (genvar sensor = 0; sensor < 4; sensor++) begin : g_sensor
    for (genvar index = 0; index < ROIS_PER_SENSOR; index++) begin : g_entry
      logic  gated_clk;
      rect_t rect;

      clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (update_write & update_select[sensor][index]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        rect <= write_rect;
      end

      assign held[sensor][index] = rect;
    end
  end

  // STAGE 1: COMPARE WITH THE HELD RECTANGLES
  logic [5:0]  held_count;
  logic        forward_same;
  entry_mask_t forward_select;
  logic [3:0]  forward_overlap;
  logic [3:0]  held_overlap [ROIS_PER_SENSOR];
  entry_mask_t hit;
  entry_mask_t first_hit;
  entry_mask_t append_at;
  logic        full;
  logic        blocked;
  entry_mask_t decision_select;
  logic        decide_merge;
  logic        decide_append;
  logic        decide_over;

  assign held_count     = count[roi_sensor];
  assign forward_same   = (update_sensor == roi_sensor);
  assign forward_select = update_select[roi_sensor];

  // The ROI in stage 2 is written at the end of this cycle. Its entry is
  // compared as it will be: the bounding box after a merge, the ROI itself
  // after an append. Each half-comparison against a bounding box is the OR of
  // the two parts, so only the stage-2 ROI needs an extra comparator set.
  assign forward_overlap[0] = incoming.row_min <= update_rect.row_max;
  assign forward_overlap[1] = update_rect.row_min <= incoming.row_max;
  assign forward_overlap[2] = incoming.col_min <= update_rect.col_max;
  assign forward_overlap[3] = update_rect.col_min <= incoming.col_max;

  always_comb begin
    for (int index = 0; index < ROIS_PER_SENSOR; index++) begin
      held_overlap[index][0] = incoming.row_min <= held[roi_sensor][index].row_max;
      held_overlap[index][1] = held[roi_sensor][index].row_min <= incoming.row_max;
      held_overlap[index][2] = incoming.col_min <= held[roi_sensor][index].col_max;
      held_overlap[index][3] = held[roi_sensor][index].col_min <= incoming.col_max;

      if (forward_select[index] && update_append) begin
        hit[index] = &forward_overlap;
      end else if (forward_select[index] && update_merge) begin
        hit[index] = &(held_overlap[index] | forward_overlap);
      end else begin
        hit[index] = (6'(index) < held_count) & (&held_overlap[index]);
      end
    end
  end

  always_comb begin
    for (int index = 0; index < ROIS_PER_SENSOR; index++) begin
      first_hit[index] = hit[index] & ~|(hit & entry_mask_t'((64'd1 << index) - 64'd1));
    end
  end

  // Append position and limit, counting an append still in stage 2
  always_comb begin
    if (forward_same && update_append) begin
      append_at = forward_select << 1;
      full      = forward_select[ROIS_PER_SENSOR-1];
    end else begin
      for (int index = 0; index < ROIS_PER_SENSOR; index++) begin
        append_at[index] = (held_count == 6'(index));
      end
      full = (held_count == 6'(ROIS_PER_SENSOR));
    end
  end

  assign blocked = over[roi_sensor] | (forward_same & update_over);

  assign decide_merge  = roi_valid & ~blocked & (|hit);
  assign decide_append = roi_valid & ~blocked & ~(|hit) & ~full;
  assign decide_over   = roi_valid & ~blocked & ~(|hit) & full;

  assign decision_select = decide_merge ? first_hit : (decide_append ? append_at : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_merge  <= 1'b0;
      update_append <= 1'b0;
      update_over   <= 1'b0;
    end else begin
      update_merge  <= decide_merge;
      update_append <= decide_append;
      update_over   <= decide_over;
    end
  end

  // A read-out request uses the stage-2 select too. Reads and new ROIs never
  // come in the same cycle, so the two are simply ORed.
  always_ff @(posedge clk) begin
    update_sensor <= roi_sensor;
    update_rect   <= incoming;
    for (int sensor = 0; sensor < 4; sensor++) begin
      for (int index = 0; index < ROIS_PER_SENSOR; index++) begin
        update_select[sensor][index] <= (roi_sensor == 2'(sensor) && decision_select[index])
                                     || (read_enable && read_sensor == 2'(sensor) && read_index == 5'(index));
      end
    end
  end

  // STAGE 2: SELECT, BOUNDING BOX AND WRITE
  rect_t selected;

  always_comb begin
    selected = '0;
    for (int sensor = 0; sensor < 4; sensor++) begin
      for (int index = 0; index < ROIS_PER_SENSOR; index++) begin
        if (update_select[sensor][index]) begin
          selected = selected | held[sensor][index];
        end
      end
    end
  end

  assign read_rect = selected;

  always_comb begin
    write_rect = update_rect;
    if (update_merge) begin
      if (selected.row_min < update_rect.row_min) begin
        write_rect.row_min = selected.row_min;
      end
      if (selected.row_max > update_rect.row_max) begin
        write_rect.row_max = selected.row_max;
      end
      if (selected.col_min < update_rect.col_min) begin
        write_rect.col_min = selected.col_min;
      end
      if (selected.col_max > update_rect.col_max) begin
        write_rect.col_max = selected.col_max;
      end
    end
  end

  // COUNTS AND LIMIT FLAGS
  for (genvar sensor = 0; sensor < 4; sensor++) begin : g_count
    logic       count_clk;
    logic [5:0] value;

    clock_gate u_count_gate (
      .clk       (clk),
      .enable    (rst | clear | (update_append & (update_sensor == 2'(sensor)))),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst || clear) begin
        value <= '0;
      end else begin
        value <= value + 6'd1;
      end
    end

    assign count[sensor] = value;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      over <= '0;
    end else if (update_over) begin
      over[update_sensor] <= 1'b1;
    end
  end

  assign busy = update_write | update_over;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) {update_merge, update_append, update_over} inside {3'b000, 3'b001, 3'b010, 3'b100});
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (update_select[update_sensor] & (update_select[update_sensor] - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !update_write || update_select[update_sensor] != '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_enable || clear) || !busy);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_enable && roi_valid));

endmodule
