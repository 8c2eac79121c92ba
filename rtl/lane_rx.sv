// Receiver of one DDR lane with its frame FIFO and the crossings into the core.
module lane_rx #(
  parameter int LANE = 0
) (
  // LANE
  input  logic        rx_clk,
  input  logic [7:0]  rx_data,
  input  logic        rx_frame,
  input  logic        scan_en,

  // CORE
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ack_clear,
  input  logic        lane_rst_req,
  output logic        lane_rst_ack,
  output logic [8:0]  frames_ready,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic [9:0]  release_ptr
);

  localparam logic [1:0] LANE_ID = LANE[1:0];

  // CRC-32 over one byte, fed least significant bit first
  function automatic logic [31:0] crc_byte(input logic [31:0] crc_in, input logic [7:0] data);
    logic [31:0] crc_out;
    crc_out = crc_in;
    for (int i = 0; i < 8; i++) begin
      crc_out = {crc_out[30:0], 1'b0} ^ ({32{crc_out[31] ^ data[i]}} & 32'h04C11DB7);
    end
    return crc_out;
  endfunction

  // LANE RESET
  logic lane_rst;

  reset_sync u_reset_sync (
    .clk       (rx_clk),
    .async_rst (lane_rst_req),
    .scan_en   (scan_en),
    .sync_rst  (lane_rst)
  );

  // DDR CAPTURE
  logic [7:0] rise_data;
  logic       rise_frame;
  logic [7:0] fall_data;
  logic       fall_frame;

  always_ff @(posedge rx_clk or posedge lane_rst) begin
    if (lane_rst) begin
      rise_data  <= '0;
      rise_frame <= 1'b0;
    end else begin
      rise_data  <= rx_data;
      rise_frame <= rx_frame;
    end
  end

  always_ff @(negedge rx_clk or posedge lane_rst) begin
    if (lane_rst) begin
      fall_data  <= '0;
      fall_frame <= 1'b0;
    end else begin
      fall_data  <= rx_data;
      fall_frame <= rx_frame;
    end
  end

  // HALFWORD
  logic [15:0] half;
  logic        half_high;       // frame bit high on both edges
  logic        half_split;      // frame bit differs between the edges
  logic [1:0]  settle;

  // The capture and halfword stages hold stale bytes after a reset (the lane
  // clock may have been stopped), so nothing is decoded until both have been
  // refilled from the pins.
  always_ff @(posedge rx_clk or posedge lane_rst) begin
    if (lane_rst) begin
      half       <= '0;
      half_high  <= 1'b0;
      half_split <= 1'b0;
      settle     <= '0;
    end else begin
      half       <= {rise_data, fall_data};
      half_high  <= rise_frame & fall_frame;
      half_split <= rise_frame ^ fall_frame;
      settle     <= {settle[0], 1'b1};
    end
  end

  // RELEASE POINTER CROSSING
  logic       core_clear;
  logic [9:0] release_gray;
  logic [9:0] release_sync;
  logic [9:0] release_bin;

  assign core_clear = core_rst | lane_rst_ack;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      release_gray <= '0;
    end else begin
      release_gray <= release_ptr ^ (release_ptr >> 1);
    end
  end

  sync_bits #(
    .WIDTH       (10),
    .ASYNC_RESET (1'b1)
  ) u_release_sync (
    .clk      (rx_clk),
    .rst      (lane_rst),
    .async_in (release_gray),
    .sync_out (release_sync)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      release_bin[i] = ^(release_sync >> i);
    end
  end

  // FRAME STATE
  logic        armed;           // a low frame bit was seen, a frame may start
  logic        active;
  logic        kept;            // descriptor word reserved
  logic        storing;
  logic [2:0]  position;        // halfwords of the frame, saturating at 4
  logic        bad_header;
  logic        layer;
  logic [15:0] trigger;
  logic [15:0] upper;
  logic [15:0] previous;
  logic [15:0] earlier;
  logic [31:0] crc;
  logic        has_hit;
  logic        truncated;
  logic        lost;
  logic [9:0]  wr_ptr;
  logic [9:0]  desc_addr;
  logic [9:0]  stored;
  logic [8:0]  frame_gray;
  logic        publish;
  logic        fifo_wr_en;
  logic [8:0]  fifo_wr_addr;
  logic [31:0] fifo_wr_data;

  logic [9:0]  used;
  logic        room_frame;
  logic        room_word;
  logic        start;
  logic        data;
  logic        finish;
  logic        header_ok;
  logic        frame_bad;
  logic        crc_ok;
  logic [31:0] crc_next;
  logic [8:0]  count_bin;
  logic [8:0]  count_next;

  assign used       = wr_ptr - release_bin;
  assign room_frame = used <= 10'd509;
  assign room_word  = used <= 10'd510;
  assign start      = settle[1] & ~active & armed & half_high;
  assign data       = settle[1] & active & half_high;
  assign finish     = settle[1] & active & ~half_high;
  assign header_ok  = (half[15:12] == 4'hD) & (half[1:0] == LANE_ID);
  assign frame_bad  = bad_header | half_split | ~position[2];
  assign crc_ok     = crc == {earlier, previous};
  assign crc_next   = crc_byte(crc_byte(crc, earlier[15:8]), earlier[7:0]);

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      count_bin[i] = ^(frame_gray >> i);
    end
  end

  assign count_next = count_bin + 9'd1;

  always_ff @(posedge rx_clk or posedge lane_rst) begin
    if (lane_rst) begin
      armed        <= 1'b0;
      active       <= 1'b0;
      kept         <= 1'b0;
      storing      <= 1'b0;
      position     <= '0;
      bad_header   <= 1'b0;
      layer        <= 1'b0;
      trigger      <= '0;
      upper        <= '0;
      previous     <= '0;
      earlier      <= '0;
      crc          <= '0;
      has_hit      <= 1'b0;
      truncated    <= 1'b0;
      lost         <= 1'b0;
      wr_ptr       <= '0;
      desc_addr    <= '0;
      stored       <= '0;
      frame_gray   <= '0;
      publish      <= 1'b0;
      fifo_wr_en   <= 1'b0;
      fifo_wr_addr <= '0;
      fifo_wr_data <= '0;
    end else begin
      fifo_wr_en <= 1'b0;
      publish    <= 1'b0;

      // Gray count of complete frames
      if (publish) begin
        frame_gray <= count_next ^ (count_next >> 1);
      end

      // Idle line
      if (settle[1] & ~active & ~half_high) begin
        armed <= ~half_split;
      end

      // Frame start, H0 goes into the first data word
      if (start) begin
        active     <= 1'b1;
        position   <= 3'd1;
        bad_header <= ~header_ok;
        layer      <= half[2];
        upper      <= half;
        previous   <= half;
        crc        <= '0;
        has_hit    <= 1'b0;
        truncated  <= 1'b0;
        kept       <= room_frame;
        storing    <= room_frame & header_ok;
        stored     <= {9'd0, room_frame & header_ok};
        if (room_frame) begin
          desc_addr    <= wr_ptr;
          wr_ptr       <= wr_ptr + 10'd1;
          fifo_wr_en   <= header_ok;
          fifo_wr_addr <= wr_ptr[8:0] + 9'd1;
          fifo_wr_data <= {half, 16'h0000};
        end else begin
          lost <= 1'b1;
        end
      end

      // Frame body
      if (data) begin
        previous <= half;
        earlier  <= previous;
        if (~position[2]) begin
          position <= position + 3'd1;
        end
        if (position == 3'd1) begin
          trigger <= half;
        end
        if (position >= 3'd2) begin
          crc <= crc_next;
        end
        if (position[2] & ~earlier[15]) begin
          has_hit <= 1'b1;
        end
        if (storing) begin
          if (stored[0]) begin
            fifo_wr_en   <= 1'b1;
            fifo_wr_addr <= wr_ptr[8:0];
            fifo_wr_data <= {upper, half};
            wr_ptr       <= wr_ptr + 10'd1;
            stored       <= stored + 10'd1;
          end else if (room_word) begin
            fifo_wr_en   <= 1'b1;
            fifo_wr_addr <= wr_ptr[8:0];
            fifo_wr_data <= {half, 16'h0000};
            upper        <= half;
            stored       <= stored + 10'd1;
          end else begin
            storing   <= 1'b0;
            truncated <= 1'b1;
          end
        end
      end

      // Frame end, descriptor into the reserved word
      if (finish) begin
        active  <= 1'b0;
        armed   <= ~half_split;
        kept    <= 1'b0;
        storing <= 1'b0;
        if (kept) begin
          fifo_wr_en   <= 1'b1;
          fifo_wr_addr <= desc_addr[8:0];
          fifo_wr_data <= {trigger, frame_bad ? 10'd0 : stored, frame_bad, layer,
                           crc_ok, truncated, has_hit, lost};
          lost         <= 1'b0;
          publish      <= 1'b1;
          if (frame_bad) begin
            wr_ptr <= desc_addr + 10'd1;
          end else if (stored[0]) begin
            wr_ptr <= wr_ptr + 10'd1;
          end
        end
      end

      // Before the first reset the counts are unknown, and the check waits for it
      assert (lane_rst !== 1'b0 || used <= 10'd511);
    end
  end

  // LANE FIFO
  logic [31:0] fifo_rd_data;

  sram_2p_512x32 u_fifo (
    .wr_clk  (rx_clk),
    .wr_en   (fifo_wr_en),
    .wr_addr (fifo_wr_addr),
    .wr_data (fifo_wr_data),
    .rd_clk  (core_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (fifo_rd_data)
  );

  // The macro's read data settles about 6.5 ns after the clock at the slow
  // corner, so it is registered here, beside the macro, before it crosses the die.
  always_ff @(posedge core_clk) begin
    rd_data <= fifo_rd_data;
  end

  // FRAME COUNT CROSSING
  logic [8:0] count_sync;

  sync_bits #(
    .WIDTH       (9),
    .ASYNC_RESET (1'b0)
  ) u_count_sync (
    .clk      (core_clk),
    .rst      (core_clear),
    .async_in (frame_gray),
    .sync_out (count_sync)
  );

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      frames_ready[i] = ^(count_sync >> i);
    end
  end

  // RESET ACKNOWLEDGE
  // The two flops are cleared asynchronously by the registered core reset, so
  // that a one-cycle rst leaves neither unknown. The first stage samples the
  // lane's reset state through the AND with ~scan_en at the output of the
  // lane's reset synchronizer, which is its only gate and is open outside
  // shift. In shift the clear is held off, as the lane reset is, so that shift
  // data in the clear register never reaches the reset pins and both flops
  // stay on their chain.
  logic ack_sync_clear;

  assign ack_sync_clear = ack_clear & ~scan_en;

  sync_bits #(
    .WIDTH       (1),
    .ASYNC_RESET (1'b1)
  ) u_ack_sync (
    .clk      (core_clk),
    .rst      (ack_sync_clear),
    .async_in (lane_rst),
    .sync_out (lane_rst_ack)
  );

  // CHECKS
  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    for (int i = 0; i < 10; i++) begin
      gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  // Each Gray bus into the other domain stays or moves one code forward in a
  // cycle of its own clock. It may fall back to zero only when cleared, by the
  // lane reset for the frame count, and by rst or the acknowledged lane reset
  // for the release pointer. Only a known violation fires. In a four-state
  // run the lane reset settles low before the first reset arrives, while the
  // counts are still unknown.
  assert property (@(posedge rx_clk) disable iff (lane_rst !== 1'b0)
    1'b1 |=> (9'(gray_to_binary({1'b0, frame_gray}) - gray_to_binary({1'b0, $past(frame_gray)})) <= 9'd1) !== 1'b0)
    else $error("lane %0d: frame count Gray code moved back or by more than one step", LANE);

  assert property (@(posedge core_clk) core_clear === 1'b0
    |=> (10'(gray_to_binary(release_gray) - gray_to_binary($past(release_gray))) <= 10'd1) !== 1'b0)
    else $error("lane %0d: release pointer Gray code moved back or by more than one step", LANE);

endmodule
