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

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
    end else if (take) begin
      if (state == HEADER) begin
        remaining <= header_count;
      end else begin
        remaining <= remaining - 8'd1;
      end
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
  always_ff @(posedge clk) begin
    if (take && state == HEADER && header_type == TYPE_TRACK) begin
      tk_trigger <= trk_data[15:0];
      tk_list    <= trk_data[24] | cfg_roi_list;
    end
  end

  // STATUS AND UNKNOWN PACKETS
  always_ff @(posedge clk) begin
    if (rst) begin
      status_req <= 1'b0;
      st_unknown <= '0;
    end else begin
      status_req <= take & (state == HEADER) & (header_type == TYPE_STATUS);
      if (take && state == HEADER && !(header_type inside {TYPE_TRACK, TYPE_CONFIG, TYPE_STATUS})) begin
        st_unknown <= st_unknown + 16'd1;
      end
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_roi_list   <= 1'b0;
      cfg_lane_reset <= 4'd0;
      cfg_half_row   <= 8'd8;
      cfg_half_col   <= 8'd4;
      cfg_curv_gain  <= 8'd16;
      cfg_radius1    <= 10'd256;
      cfg_bend1      <= 8'd64;
      cfg_radius2    <= 10'd512;
      cfg_bend2      <= 8'd128;
      cfg_slope1     <= 8'd16;
      cfg_slope2     <= 8'd32;
      cfg_timeout    <= 16'd4096;
      cfg_window     <= 8'd8;
    end else if (take && state == CONFIG) begin
      case (trk_data[31:24])
        ADDR_CONTROL: begin
          cfg_roi_list   <= trk_data[0];
          cfg_lane_reset <= trk_data[7:4];
        end
        ADDR_HALF: begin
          cfg_half_row  <= trk_data[7:0];
          cfg_half_col  <= trk_data[15:8];
          cfg_curv_gain <= trk_data[23:16];
        end
        ADDR_LAYER1: begin
          cfg_radius1 <= trk_data[9:0];
          cfg_bend1   <= trk_data[17:10];
        end
        ADDR_LAYER2: begin
          cfg_radius2 <= trk_data[9:0];
          cfg_bend2   <= trk_data[17:10];
        end
        ADDR_SLOPE: begin
          cfg_slope1 <= trk_data[7:0];
          cfg_slope2 <= trk_data[15:8];
        end
        ADDR_TIMEOUT: begin
          cfg_timeout <= trk_data[15:0];
        end
        ADDR_WINDOW: begin
          cfg_window <= trk_data[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !tk_end || tk_valid || tk_begin);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(tk_valid && tk_begin));

endmodule
