// Region-of-interest pixel reduction engine of one detector sector.
module roi_engine #(
  parameter int ROIS_PER_SENSOR = 16
) (
  // CORE
  input  logic        core_clk,
  input  logic        rst,

  // LANES
  input  logic        rx_clk0,
  input  logic [7:0]  rx_data0,
  input  logic        rx_frame0,
  input  logic        rx_clk1,
  input  logic [7:0]  rx_data1,
  input  logic        rx_frame1,
  input  logic        rx_clk2,
  input  logic [7:0]  rx_data2,
  input  logic        rx_frame2,
  input  logic        rx_clk3,
  input  logic [7:0]  rx_data3,
  input  logic        rx_frame3,

  // TRACK INPUT
  input  logic [31:0] trk_data,
  input  logic        trk_valid,
  output logic        trk_ready,

  // OUTPUT STREAM
  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eof,
  input  logic        out_ready,

  // BYPASS
  input  logic [95:0] byp_in,
  output logic [95:0] byp_out,

  // FLAGS
  output logic        flag_mismatch,
  output logic        flag_overflow,
  output logic        flag_crc,
  output logic        flag_timeout,

  // SCAN
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // The track input takes no word in a cycle in which rst is high, although
  // the units see the reset one cycle later through core_rst.
  logic track_ready;

  assign trk_ready = track_ready & ~rst;

  // RESET
  logic       core_rst;
  logic       ack_clear;
  logic [3:0] lane_rst_req;
  logic [3:0] lane_rst_ack;
  logic [3:0] lane_stop;
  logic [3:0] lane_idle;
  logic [3:0] lane_clear;
  logic [3:0] lane_held;

  // CONFIGURATION
  logic        cfg_roi_list;
  logic        cfg_keep_all;
  logic [3:0]  cfg_lane_reset;
  logic [7:0]  cfg_half_row;
  logic [7:0]  cfg_half_col;
  logic [7:0]  cfg_curv_gain;
  logic [9:0]  cfg_radius1;
  logic [7:0]  cfg_bend1;
  logic [9:0]  cfg_radius2;
  logic [7:0]  cfg_bend2;
  logic [7:0]  cfg_slope1;
  logic [7:0]  cfg_slope2;
  logic [15:0] cfg_timeout;
  logic [7:0]  cfg_window;
  logic        status_req;
  logic [15:0] st_unknown;

  // LANE FIFOS
  logic [3:0][8:0]  frames_ready;
  logic [3:0]       fifo_rd_en;
  logic [3:0][8:0]  fifo_rd_addr;
  logic [3:0][31:0] fifo_rd_data;
  logic [3:0][9:0]  release_ptr;

  // TRACKS
  logic        tk_valid;
  logic [31:0] tk_word;
  logic        tk_begin;
  logic        tk_end;
  logic [15:0] tk_trigger;
  logic        tk_list;
  logic        accept_packet;

  logic [1:0]       ex_valid;
  logic [1:0][1:0]  ex_sensor;
  logic [1:0][35:0] ex_rect;
  logic             ex_begin;
  logic             ex_end;
  logic [15:0]      ex_trigger;
  logic             ex_list;

  // ROI BANKS
  logic [1:0]            bank_full;
  logic [1:0][15:0]      bank_trigger;
  logic [1:0]            bank_list;
  logic [1:0][7:0][5:0]  bank_count;
  logic [1:0][7:0]       bank_over;
  logic [1:0][8:0]       bank_total;
  logic [1:0]            bank_done;
  logic                  match_rd_en;
  logic                  match_rd_bank;
  logic [7:0]            match_rd_addr;
  logic                  copy_rd_en;
  logic                  copy_rd_bank;
  logic [7:0]            copy_rd_addr;
  logic                  copy_rd_grant;
  logic [47:0]           roi_rd_data;

  // EVENT CONTROL
  logic        ev_open;
  logic        ev_bank;
  logic        ev_close;
  logic [7:0]  ev_missing;
  logic [3:0]  ev_flags;
  logic [1:0]  asm_ready;
  logic        space_low;
  logic [15:0] st_late;
  logic [15:0] st_bad;
  logic [15:0] st_lost;
  logic [15:0] st_timeouts;

  // HIT PATH
  logic        hs_valid;
  logic [31:0] hs_data;
  logic [1:0]  hs_keep;
  logic        hs_first;
  logic        hs_last;
  logic        hs_trunc;
  logic [2:0]  hs_sensor;
  logic        hs_bank;
  logic        hs_crc_ok;
  logic        hs_load;
  logic        next_valid;
  logic [2:0]  next_sensor;
  logic        next_bank;
  logic        next_load;
  logic        after_valid;
  logic [2:0]  after_sensor;
  logic        after_bank;
  logic        next_ready;

  logic        hm_valid;
  logic [31:0] hm_data;
  logic [1:0]  hm_keep;
  logic [1:0]  hm_sor;
  logic [1:0]  hm_inroi;
  logic        hm_first;
  logic        hm_last;
  logic        hm_trunc;
  logic [2:0]  hm_sensor;
  logic        hm_bank;
  logic        hm_crc_ok;

  logic        fr_wr_en;
  logic        fr_wr_bank;
  logic [8:0]  fr_wr_addr;
  logic [63:0] fr_wr_data;
  logic [3:0]  fr_wr_mask;
  logic        fr_done;
  logic [2:0]  fr_sensor;
  logic        fr_bank;
  logic [10:0] fr_length;
  logic        fr_trunc;
  logic        fr_crc_ok;
  logic [1:0][8:0] frame_base;

  reset_ctrl u_reset_ctrl (
    .clk            (core_clk),
    .rst            (rst),
    .cfg_lane_reset (cfg_lane_reset),
    .lane_rst_ack   (lane_rst_ack),
    .lane_idle      (lane_idle),
    .core_rst       (core_rst),
    .ack_clear      (ack_clear),
    .lane_rst_req   (lane_rst_req),
    .lane_stop      (lane_stop),
    .lane_clear     (lane_clear),
    .lane_held      (lane_held)
  );

  // LANE RECEIVERS
  logic [3:0]      rx_clk;
  logic [3:0][7:0] rx_data;
  logic [3:0]      rx_frame;

  assign rx_clk   = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_data  = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign rx_frame = {rx_frame3, rx_frame2, rx_frame1, rx_frame0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lane_rx #(
      .LANE (lane)
    ) u_lane_rx (
      .rx_clk       (rx_clk[lane]),
      .rx_data      (rx_data[lane]),
      .rx_frame     (rx_frame[lane]),
      .scan_en      (scan_en),
      .core_clk     (core_clk),
      .core_rst     (core_rst),
      .ack_clear    (ack_clear),
      .lane_rst_req (lane_rst_req[lane]),
      .lane_rst_ack (lane_rst_ack[lane]),
      .frames_ready (frames_ready[lane]),
      .rd_en        (fifo_rd_en[lane]),
      .rd_addr      (fifo_rd_addr[lane]),
      .rd_data      (fifo_rd_data[lane]),
      .release_ptr  (release_ptr[lane])
    );
  end

  // TRACK PATH
  track_in u_track_in (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .trk_data       (trk_data),
    .trk_valid      (trk_valid),
    .trk_ready      (track_ready),
    .accept_packet  (accept_packet),
    .tk_valid       (tk_valid),
    .tk_word        (tk_word),
    .tk_begin       (tk_begin),
    .tk_end         (tk_end),
    .tk_trigger     (tk_trigger),
    .tk_list        (tk_list),
    .cfg_roi_list   (cfg_roi_list),
    .cfg_keep_all   (cfg_keep_all),
    .cfg_lane_reset (cfg_lane_reset),
    .cfg_half_row   (cfg_half_row),
    .cfg_half_col   (cfg_half_col),
    .cfg_curv_gain  (cfg_curv_gain),
    .cfg_radius1    (cfg_radius1),
    .cfg_bend1      (cfg_bend1),
    .cfg_radius2    (cfg_radius2),
    .cfg_bend2      (cfg_bend2),
    .cfg_slope1     (cfg_slope1),
    .cfg_slope2     (cfg_slope2),
    .cfg_timeout    (cfg_timeout),
    .cfg_window     (cfg_window),
    .status_req     (status_req),
    .st_unknown     (st_unknown)
  );

  track_extrap u_track_extrap (
    .clk           (core_clk),
    .rst           (core_rst),
    .cfg_half_row  (cfg_half_row),
    .cfg_half_col  (cfg_half_col),
    .cfg_curv_gain (cfg_curv_gain),
    .cfg_radius1   (cfg_radius1),
    .cfg_bend1     (cfg_bend1),
    .cfg_radius2   (cfg_radius2),
    .cfg_bend2     (cfg_bend2),
    .cfg_slope1    (cfg_slope1),
    .cfg_slope2    (cfg_slope2),
    .tk_valid      (tk_valid),
    .tk_word       (tk_word),
    .tk_begin      (tk_begin),
    .tk_end        (tk_end),
    .tk_trigger    (tk_trigger),
    .tk_list       (tk_list),
    .ex_valid      (ex_valid),
    .ex_sensor     (ex_sensor),
    .ex_rect       (ex_rect),
    .ex_begin      (ex_begin),
    .ex_end        (ex_end),
    .ex_trigger    (ex_trigger),
    .ex_list       (ex_list)
  );

  roi_merge #(
    .ROIS_PER_SENSOR (ROIS_PER_SENSOR)
  ) u_roi_merge (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .ex_valid      (ex_valid),
    .ex_sensor     (ex_sensor),
    .ex_rect       (ex_rect),
    .ex_begin      (ex_begin),
    .ex_end        (ex_end),
    .ex_trigger    (ex_trigger),
    .ex_list       (ex_list),
    .accept_packet (accept_packet),
    .bank_full     (bank_full),
    .bank_trigger  (bank_trigger),
    .bank_list     (bank_list),
    .bank_count    (bank_count),
    .bank_over     (bank_over),
    .bank_total    (bank_total),
    .bank_done     (bank_done),
    .match_rd_en   (match_rd_en),
    .match_rd_bank (match_rd_bank),
    .match_rd_addr (match_rd_addr),
    .copy_rd_en    (copy_rd_en),
    .copy_rd_bank  (copy_rd_bank),
    .copy_rd_addr  (copy_rd_addr),
    .copy_rd_grant (copy_rd_grant),
    .roi_rd_data   (roi_rd_data)
  );

  // HIT PATH
  hit_sorter u_hit_sorter (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .frames_ready (frames_ready),
    .rd_en        (fifo_rd_en),
    .rd_addr      (fifo_rd_addr),
    .rd_data      (fifo_rd_data),
    .release_ptr  (release_ptr),
    .lane_stop    (lane_stop),
    .lane_idle    (lane_idle),
    .lane_clear   (lane_clear),
    .lane_held    (lane_held),
    .cfg_lane_reset (cfg_lane_reset),
    .cfg_timeout  (cfg_timeout),
    .cfg_window   (cfg_window),
    .bank_full    (bank_full),
    .bank_trigger (bank_trigger),
    .bank_count   (bank_count),
    .bank_over    (bank_over),
    .asm_ready    (asm_ready),
    .space_low    (space_low),
    .ev_open      (ev_open),
    .ev_bank      (ev_bank),
    .ev_close     (ev_close),
    .ev_missing   (ev_missing),
    .ev_flags     (ev_flags),
    .hs_valid     (hs_valid),
    .hs_data      (hs_data),
    .hs_keep      (hs_keep),
    .hs_first     (hs_first),
    .hs_last      (hs_last),
    .hs_trunc     (hs_trunc),
    .hs_sensor    (hs_sensor),
    .hs_bank      (hs_bank),
    .hs_crc_ok    (hs_crc_ok),
    .hs_load      (hs_load),
    .next_valid   (next_valid),
    .next_sensor  (next_sensor),
    .next_bank    (next_bank),
    .next_load    (next_load),
    .after_valid  (after_valid),
    .after_sensor (after_sensor),
    .after_bank   (after_bank),
    .next_ready   (next_ready),
    .st_late      (st_late),
    .st_bad       (st_bad),
    .st_lost      (st_lost),
    .st_timeouts  (st_timeouts)
  );

  hit_match #(
    .ROIS_PER_SENSOR (ROIS_PER_SENSOR)
  ) u_hit_match (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .bank_count    (bank_count),
    .bank_over     (bank_over),
    .keep_all      (cfg_keep_all),
    .match_rd_en   (match_rd_en),
    .match_rd_bank (match_rd_bank),
    .match_rd_addr (match_rd_addr),
    .roi_rd_data   (roi_rd_data),
    .hs_valid      (hs_valid),
    .hs_data       (hs_data),
    .hs_keep       (hs_keep),
    .hs_first      (hs_first),
    .hs_last       (hs_last),
    .hs_trunc      (hs_trunc),
    .hs_sensor     (hs_sensor),
    .hs_bank       (hs_bank),
    .hs_crc_ok     (hs_crc_ok),
    .hs_load       (hs_load),
    .next_valid    (next_valid),
    .next_sensor   (next_sensor),
    .next_bank     (next_bank),
    .next_load     (next_load),
    .after_valid   (after_valid),
    .after_sensor  (after_sensor),
    .after_bank    (after_bank),
    .next_ready    (next_ready),
    .hm_valid      (hm_valid),
    .hm_data       (hm_data),
    .hm_keep       (hm_keep),
    .hm_sor        (hm_sor),
    .hm_inroi      (hm_inroi),
    .hm_first      (hm_first),
    .hm_last       (hm_last),
    .hm_trunc      (hm_trunc),
    .hm_sensor     (hm_sensor),
    .hm_bank       (hm_bank),
    .hm_crc_ok     (hm_crc_ok)
  );

  frame_rebuild u_frame_rebuild (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .ev_open    (ev_open),
    .ev_bank    (ev_bank),
    .hm_valid   (hm_valid),
    .hm_data    (hm_data),
    .hm_keep    (hm_keep),
    .hm_sor     (hm_sor),
    .hm_inroi   (hm_inroi),
    .hm_first   (hm_first),
    .hm_last    (hm_last),
    .hm_trunc   (hm_trunc),
    .hm_sensor  (hm_sensor),
    .hm_bank    (hm_bank),
    .hm_crc_ok  (hm_crc_ok),
    .frame_base (frame_base),
    .fr_wr_en   (fr_wr_en),
    .fr_wr_bank (fr_wr_bank),
    .fr_wr_addr (fr_wr_addr),
    .fr_wr_data (fr_wr_data),
    .fr_wr_mask (fr_wr_mask),
    .fr_done    (fr_done),
    .fr_sensor  (fr_sensor),
    .fr_bank    (fr_bank),
    .fr_length  (fr_length),
    .fr_trunc   (fr_trunc),
    .fr_crc_ok  (fr_crc_ok)
  );

  reassembly u_reassembly (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .ev_open       (ev_open),
    .ev_bank       (ev_bank),
    .ev_close      (ev_close),
    .ev_missing    (ev_missing),
    .ev_flags      (ev_flags),
    .keep_all      (cfg_keep_all),
    .asm_ready     (asm_ready),
    .space_low     (space_low),
    .bank_done     (bank_done),
    .bank_trigger  (bank_trigger),
    .bank_list     (bank_list),
    .bank_count    (bank_count),
    .bank_over     (bank_over),
    .bank_total    (bank_total),
    .copy_rd_en    (copy_rd_en),
    .copy_rd_bank  (copy_rd_bank),
    .copy_rd_addr  (copy_rd_addr),
    .copy_rd_grant (copy_rd_grant),
    .roi_rd_data   (roi_rd_data),
    .fr_wr_en      (fr_wr_en),
    .fr_wr_bank    (fr_wr_bank),
    .fr_wr_addr    (fr_wr_addr),
    .fr_wr_data    (fr_wr_data),
    .fr_wr_mask    (fr_wr_mask),
    .fr_done       (fr_done),
    .fr_sensor     (fr_sensor),
    .fr_bank       (fr_bank),
    .fr_length     (fr_length),
    .fr_trunc      (fr_trunc),
    .fr_crc_ok     (fr_crc_ok),
    .frame_base    (frame_base),
    .status_req    (status_req),
    .st_late       (st_late),
    .st_bad        (st_bad),
    .st_lost       (st_lost),
    .st_timeouts   (st_timeouts),
    .st_unknown    (st_unknown),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_sof       (out_sof),
    .out_eof       (out_eof),
    .out_ready     (out_ready),
    .flag_mismatch (flag_mismatch),
    .flag_overflow (flag_overflow),
    .flag_crc      (flag_crc),
    .flag_timeout  (flag_timeout)
  );

  // BYPASS
  bypass_pipe u_bypass_pipe (
    .clk     (core_clk),
    .byp_in  (byp_in),
    .byp_out (byp_out)
  );

endmodule
