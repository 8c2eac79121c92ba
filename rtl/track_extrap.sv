// Track extrapolation to the ROI of each layer, one track a cycle.
module track_extrap (
  input  logic             clk,
  input  logic             rst,

  // CONFIGURATION
  input  logic [7:0]       cfg_half_row,
  input  logic [7:0]       cfg_half_col,
  input  logic [7:0]       cfg_curv_gain,
  input  logic [9:0]       cfg_radius1,
  input  logic [7:0]       cfg_bend1,
  input  logic [9:0]       cfg_radius2,
  input  logic [7:0]       cfg_bend2,
  input  logic [7:0]       cfg_slope1,
  input  logic [7:0]       cfg_slope2,

  // TRACK STREAM
  input  logic             tk_valid,
  input  logic [31:0]      tk_word,
  input  logic             tk_begin,
  input  logic             tk_end,
  input  logic [15:0]      tk_trigger,
  input  logic             tk_list,

  // ROI STREAM
  output logic [1:0]       ex_valid,
  output logic [1:0][1:0]  ex_sensor,
  output logic [1:0][35:0] ex_rect,
  output logic             ex_begin,
  output logic             ex_end,
  output logic [15:0]      ex_trigger,
  output logic             ex_list
);

  localparam logic [9:0] ROW_LAST    = 10'd767;
  localparam logic [7:0] COLUMN_LAST = 8'd249;

  // Control bits travel with the words through the three inner stages and
  // reach the outputs in the fourth.
  logic [2:0]       valid_pipe;
  logic [2:0]       begin_pipe;
  logic [2:0]       end_pipe;
  logic [2:0]       list_pipe;
  logic [2:0][15:0] trigger_pipe;

  // STAGE 1: TRACK WORD AND CONFIGURATION
  logic [11:0]      in_phi;
  logic [7:0]       in_z0;
  logic [5:0]       in_curv;
  logic [5:0]       in_dip;
  logic [7:0]       in_half_row;
  logic [7:0]       in_half_col;
  logic [7:0]       in_curv_gain;
  logic [1:0][9:0]  in_radius;
  logic [1:0][7:0]  in_bend;
  logic [1:0][7:0]  in_slope;

  always_ff @(posedge clk) begin
    in_phi       <= tk_word[31:20];
    in_z0        <= tk_word[19:12];
    in_curv      <= tk_word[11:6];
    in_dip       <= tk_word[5:0];
    in_half_row  <= cfg_half_row;
    in_half_col  <= cfg_half_col;
    in_curv_gain <= cfg_curv_gain;
    in_radius    <= {cfg_radius2, cfg_radius1};
    in_bend      <= {cfg_bend2, cfg_bend1};
    in_slope     <= {cfg_slope2, cfg_slope1};
  end

  // STAGE 2: PRODUCTS
  logic [5:0]                curv_magnitude;
  logic [1:0][21:0]          phi_product;
  logic signed [13:0]        bend_product [2];
  logic signed [13:0]        slope_product [2];
  logic [12:0]               gain_full;
  logic [8:0]                gain_product;
  logic [7:0]                product_z0;
  logic [7:0]                product_half_row;
  logic [7:0]                product_half_col;

  // A curvature of -32 has the magnitude 32, which still fits in six bits
  assign curv_magnitude = in_curv[5] ? (6'd0 - in_curv) : in_curv;
  assign gain_full      = 13'(curv_magnitude * in_curv_gain);

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < 2; layer++) begin
      phi_product[layer]   <= in_phi * in_radius[layer];
      bend_product[layer]  <= 14'($signed(in_curv) * $signed({1'b0, in_bend[layer]}));
      slope_product[layer] <= 14'($signed(in_dip) * $signed({1'b0, in_slope[layer]}));
    end
    gain_product     <= 9'(gain_full >> 4);
    product_z0       <= in_z0;
    product_half_row <= in_half_row;
    product_half_col <= in_half_col;
  end

  // STAGE 3: INTERCEPTS AND HALF-SIZE
  logic signed [15:0]      intercept_u [2];
  logic signed [10:0]      intercept_v [2];
  logic [9:0]              half_rows;
  logic [7:0]              half_cols;

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < 2; layer++) begin
      intercept_u[layer] <= $signed({2'b00, phi_product[layer][21:8]})
                          + 16'(bend_product[layer] >>> 2);
      intercept_v[layer] <= $signed({3'b000, product_z0})
                          + 11'(slope_product[layer] >>> 4);
    end
    half_rows <= {2'b00, product_half_row} + {1'b0, gain_product};
    half_cols <= product_half_col;
  end

  // STAGE 4: SENSOR, CLIPPING AND MISS
  logic [1:0]       hit;
  logic [1:0][1:0]  sensor;
  logic [1:0][3:0]  row_page;
  logic [1:0][9:0]  row;
  logic [1:0][10:0] row_low;
  logic [1:0][10:0] row_high;
  logic [1:0][8:0]  column_low;
  logic [1:0][8:0]  column_high;
  logic [1:0][35:0] rect;

  // Rows are 768 = 3 x 256, so the sensor and the row follow from u[11:8]
  // alone and need no divider.
  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      hit[layer] = (intercept_u[layer] >= 16'sd0) & (intercept_u[layer] < 16'sd3072)
                 & (intercept_v[layer] >= 11'sd0) & (intercept_v[layer] < 11'sd250);

      if (intercept_u[layer][11:8] >= 4'd9) begin
        sensor[layer] = 2'd3;
      end else if (intercept_u[layer][11:8] >= 4'd6) begin
        sensor[layer] = 2'd2;
      end else if (intercept_u[layer][11:8] >= 4'd3) begin
        sensor[layer] = 2'd1;
      end else begin
        sensor[layer] = 2'd0;
      end
      row_page[layer] = intercept_u[layer][11:8] - 4'(3 * sensor[layer]);
      row[layer]      = {row_page[layer][1:0], intercept_u[layer][7:0]};

      row_low[layer]     = {1'b0, row[layer]} - {1'b0, half_rows};
      row_high[layer]    = {1'b0, row[layer]} + {1'b0, half_rows};
      column_low[layer]  = {1'b0, intercept_v[layer][7:0]} - {1'b0, half_cols};
      column_high[layer] = {1'b0, intercept_v[layer][7:0]} + {1'b0, half_cols};

      rect[layer][35:26] = row_low[layer][10] ? 10'd0 : row_low[layer][9:0];
      rect[layer][25:16] = (row_high[layer] > {1'b0, ROW_LAST}) ? ROW_LAST : row_high[layer][9:0];
      rect[layer][15:8]  = column_low[layer][8] ? 8'd0 : column_low[layer][7:0];
      rect[layer][7:0]   = (column_high[layer] > {1'b0, COLUMN_LAST}) ? COLUMN_LAST : column_high[layer][7:0];
    end
  end

  always_ff @(posedge clk) begin
    ex_sensor  <= sensor;
    ex_rect    <= rect;
    ex_trigger <= trigger_pipe[2];
    ex_list    <= list_pipe[2];
  end

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      begin_pipe <= '0;
      end_pipe   <= '0;
      ex_valid   <= '0;
      ex_begin   <= 1'b0;
      ex_end     <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], tk_valid};
      begin_pipe <= {begin_pipe[1:0], tk_begin};
      end_pipe   <= {end_pipe[1:0], tk_end};
      ex_valid   <= {2{valid_pipe[2]}} & hit;
      ex_begin   <= begin_pipe[2];
      ex_end     <= end_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    list_pipe    <= {list_pipe[1:0], tk_list};
    trigger_pipe <= {trigger_pipe[1:0], tk_trigger};
  end

endmodule
