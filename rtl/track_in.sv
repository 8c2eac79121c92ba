// Track input parser with the configuration registers.
module track_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // TRACK INPUT
  input  logic [31:0] trk_data,
  input  logic        trk_valid,
  output logic        trk_ready,

  // TRACK STREAM
  input  logic        accept_packet,
  output logic        tk_valid,
  output logic [31:0] tk_word,
  output logic        tk_begin,
  output logic        tk_end,
  output logic [15:0] tk_trigger,
  output logic        tk_list,

  // CONFIGURATION
  output logic        cfg_roi_list,
  output logic        cfg_keep_all,
  output logic [3:0]  cfg_lane_reset,
  output logic [7:0]  cfg_half_row,
  output logic [7:0]  cfg_half_col,
  output logic [7:0]  cfg_curv_gain,
  output logic [9:0]  cfg_radius1,
  output logic [7:0]  cfg_bend1,
  output logic [9:0]  cfg_radius2,
  output logic [7:0]  cfg_bend2,
  output logic [7:0]  cfg_slope1,
  output logic [7:0]  cfg_slope2,
  output logic [15:0] cfg_timeout,
  output logic [7:0]  cfg_window,

  // STATUS
  output logic        status_req,
  output logic [15:0] st_unknown
);

  localparam logic [3:0] TYPE_TRACK  = 4'h1;
  localparam logic [3:0] TYPE_CONFIG = 4'h2;
  localparam logic [3:0] TYPE_STATUS = 4'h3;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_HALF    = 8'h01;
  localparam logic [7:0] ADDR_LAYER1  = 8'h02;
  localparam logic [7:0] ADDR_LAYER2  = 8'h03;
  localparam logic [7:0] ADDR_SLOPE   = 8'h04;
  localparam logic [7:0] ADDR_TIMEOUT = 8'h05;
  localparam logic [7:0] ADDR_WINDOW  = 8'h06;

  typedef enum logic [1:0] {
    HEADER,
    TRACKS,
    CONFIG,
    HOLD      // track header taken, waiting for the merger
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       ready;
  logic       take;
  logic [7:0] remaining;        // payload words left, or the held track count
  logic       merge_pending;    // last track packet not yet seen by the merger
  logic       start;
  logic [3:0] header_type;
  logic [7:0] header_count;
  logic       last_word;

  // HANDSHAKE
  // The word is decoded in the cycle it is taken, so ready must come from
  // registers alone. It also drops with rst at once, because a word taken in
  // the first reset cycle would be lost.
  assign trk_ready = ready & ~rst;
  assign take      = trk_valid & trk_ready;

  assign header_type  = trk_data[31:28];
  assign header_count = trk_data[23:16];
  assign last_word    = (remaining == 8'd1);

  // A new packet may only start once the merger has taken the previous one
  // and freed its working set, which it shows by dropping accept_packet.
  assign start = (state == HOLD) & accept_packet & ~merge_pending;

  // PARSER STATE
  always_comb begin
    state_next = state;
    case (state)
      HEADER: begin
        if (take) begin
          if (header_type == TYPE_TRACK) begin
            state_next = HOLD;
          end else if (header_type == TYPE_CONFIG && header_count != 8'd0) begin
            state_next = CONFIG;
          end
        end
      end
      HOLD: begin
        if (start) begin
          state_next = (remaining == 8'd0) ? HEADER : TRACKS;
        end
      end
      default: begin
        if (take && last_word) begin
          state_next = HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEADER;
      ready <= 1'b0;
    end else begin
      state <= state_next;
      ready <= (state_next != HOLD);
    end
  end

  logic remaining_clk;

  clock_gate u_remaining_gate (
    .clk       (clk),
    .enable    (rst | take),
    .scan_en   (scan_en),
    .gated_clk (remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    if (rst) begin
      remaining <= '0;
    end else if (state == HEADER) begin
      remaining <= header_count;
    end else begin
      remaining <= remaining - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_pending <= 1'b0;
    end else begin
      merge_pending <= start | (merge_pending & accept_packet);
    end
  end

  // TRACK STREAM
  always_ff @(posedge clk) begin
    if (rst) begin
      tk_valid <= 1'b0;
      tk_begin <= 1'b0;
      tk_end   <= 1'b0;
    end else begin
      tk_valid <= take & (state == TRACKS);
      tk_begin <= start;
      tk_end   <= (start & (remaining == 8'd0)) | (take & (state == TRACKS) & last_word);
    end
  end

  always_ff @(posedge clk) begin
    tk_word <= trk_data;
  end

  // Configuration cannot change while a header is held, so ROI_LIST is taken
  // here with the same value it has when the packet starts.
  logic trigger_clk;

  clock_gate u_trigger_gate (
    .clk       (clk),
    .enable    (take & (state == HEADER) & (header_type == TYPE_TRACK)),
    .scan_en   (scan_en),
    .gated_clk (trigger_clk)
  );

  always_ff @(posedge trigger_clk) begin
    tk_trigger <= trk_data[15:0];
    tk_list    <= trk_data[24] | cfg_roi_list;
  end

  // STATUS AND UNKNOWN PACKETS
  always_ff @(posedge clk) begin
    if (rst) begin
      status_req <= 1'b0;
    end else begin
      status_req <= take & (state == HEADER) & (header_type == TYPE_STATUS);
    end
  end

  logic unknown;
  logic unknown_clk;

  assign unknown = take & (state == HEADER) & !(header_type inside {TYPE_TRACK, TYPE_CONFIG, TYPE_STATUS});

  clock_gate u_unknown_gate (
    .clk       (clk),
    .enable    (rst | unknown),
    .scan_en   (scan_en),
    .gated_clk (unknown_clk)
  );

  always_ff @(posedge unknown_clk) begin
    if (rst) begin
      st_unknown <= '0;
    end else begin
      st_unknown <= st_unknown + 16'd1;
    end
  end

  // CONFIGURATION REGISTERS
  logic       config_write;
  logic [7:0] config_address;

  assign config_write   = take & (state == CONFIG);
  assign config_address = trk_data[31:24];

  logic control_clk;

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (rst | (config_write & (config_address == ADDR_CONTROL))),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      cfg_roi_list   <= 1'b0;
      cfg_keep_all   <= 1'b0;
      cfg_lane_reset <= 4'd0;
    end else begin
      cfg_roi_list   <= trk_data[0];
      cfg_keep_all   <= trk_data[1];
      cfg_lane_reset <= trk_data[7:4];
    end
  end

  logic half_clk;

  clock_gate u_half_gate (
    .clk       (clk),
    .enable    (rst | (config_write & (config_address == ADDR_HALF))),
    .scan_en   (scan_en),
    .gated_clk (half_clk)
  );

  always_ff @(posedge half_clk) begin
    if (rst) begin
      cfg_half_row  <= 8'd8;
      cfg_half_col  <= 8'd4;
      cfg_curv_gain <= 8'd16;
    end else begin
      cfg_half_row  <= trk_data[7:0];
      cfg_half_col  <= trk_data[15:8];
      cfg_curv_gain <= trk_data[23:16];
    end
  end

  logic layer1_clk;

  clock_gate u_layer1_gate (
    .clk       (clk),
    .enable    (rst | (config_write & (config_address == ADDR_LAYER1))),
    .scan_en   (scan_en),
    .gated_clk (layer1_clk)
  );

  always_ff @(posedge layer1_clk) begin
    if (rst) begin
      cfg_radius1 <= 10'd256;
      cfg_bend1   <= 8'd64;
    end else begin
      cfg_radius1 <= trk_data[9:0];
      cfg_bend1   <= trk_data[17:10];
    end
  end

  logic layer2_clk;

  clock_gate u_layer2_gate (
    .clk       (clk),
    .enable    (rst | (config_write & (config_address == ADDR_LAYER2))),
    .scan_en   (scan_en),
    .gated_clk (layer2_clk)
  );

  always_ff @(posedge layer2_clk) begin
    if (rst) begin
      cfg_radius2 <= 10'd512;
      cfg_bend2   <= 8'd128;
    end else begin
      cfg_radius2 <= trk_data[9:0];
      cfg_bend2   <= trk_data[17:10];
    end
  end

  logic slope_clk;

  clock_gate u_slope_gate (
    .clk       (clk),
    .enable    (rst | (config_write & (config_address == ADDR_SLOPE))),
    .scan_en   (scan_en),
    .gated_clk (slope_clk)
  );

  always_ff @(posedge slope_clk) begin
    if (rst) begin
      cfg_slope1 <= 8'd16;
      cfg_slope2 <= 8'd32;
    end else begin
      cfg_slope1 <= trk_data[7:0];
      cfg_slope2 <= trk_data[15:8];
    end
  end

  logic timeout_clk;

  clock_gate u_timeout_gate (
    .clk       (clk),
    .enable    (rst | (config_write & (config_address == ADDR_TIMEOUT))),
    .scan_en   (scan_en),
    .gated_clk (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (rst) begin
      cfg_timeout <= 16'd4096;
    end else begin
      cfg_timeout <= trk_data[15:0];
    end
  end

  logic window_clk;

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (rst | (config_write & (config_address == ADDR_WINDOW))),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      cfg_window <= 8'd8;
    end else begin
      cfg_window <= trk_data[7:0];
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !tk_end || tk_valid || tk_begin);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(tk_valid && tk_begin));

endmodule
