// Checks in four states that the control outputs are known once the reset has completed.
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam int WAIT_CYCLES = 400;     // for the reset to complete
  localparam int WATCH_CYCLES = 300;    // after it has completed

  // CLOCKS
  // The lane clocks run at slightly different periods, as they are asynchronous.
  logic core_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  real lane_half [4] = '{10.0, 9.95, 10.05, 9.9};

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(1.3 * (lane + 1));
      forever #(lane_half[lane]) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // DESIGN
  logic        rst = 1'b0;
  logic [31:0] trk_data = '0;
  logic        trk_valid = 1'b0;
  logic        trk_ready;
  logic [31:0] out_data;
  logic        out_valid, out_sof, out_eof;
  logic [95:0] byp_out;
  logic        flag_mismatch, flag_overflow, flag_crc, flag_timeout;
  logic [15:0] scan_out;

  roi_engine dut (
    .core_clk      (core_clk),
    .rst           (rst),
    .rx_clk0       (rx_clk[0]),
    .rx_data0      (8'h00),
    .rx_frame0     (1'b0),
    .rx_clk1       (rx_clk[1]),
    .rx_data1      (8'h00),
    .rx_frame1     (1'b0),
    .rx_clk2       (rx_clk[2]),
    .rx_data2      (8'h00),
    .rx_frame2     (1'b0),
    .rx_clk3       (rx_clk[3]),
    .rx_data3      (8'h00),
    .rx_frame3     (1'b0),
    .trk_data      (trk_data),
    .trk_valid     (trk_valid),
    .trk_ready     (trk_ready),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_sof       (out_sof),
    .out_eof       (out_eof),
    .out_ready     (1'b1),
    .byp_in        (96'h0),
    .byp_out       (byp_out),
    .flag_mismatch (flag_mismatch),
    .flag_overflow (flag_overflow),
    .flag_crc      (flag_crc),
    .flag_timeout  (flag_timeout),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  logic [7:0] control;
  assign control = {trk_ready, out_valid, out_sof, out_eof,
                    flag_mismatch, flag_overflow, flag_crc, flag_timeout};

  localparam string CONTROL_NAMES [8] = '{"trk_ready", "out_valid", "out_sof", "out_eof",
                                          "flag_mismatch", "flag_overflow", "flag_crc", "flag_timeout"};

  int failures = 0;

  task automatic result(input bit ok, input string name, input string text);
    if (ok) begin
      $display("XCHECK pass %s %s", name, text);
    end else begin
      failures++;
      $display("XCHECK FAIL %s %s", name, text);
    end
  endtask

  // SEQUENCE
  initial begin
    int rst_cycles;
    int waited;
    int unknown [8];
    int frame_words;
    bit frame_seen;

    if (!$value$plusargs("rst_cycles=%d", rst_cycles)) rst_cycles = 20;

    // Reset, with every register still unknown
    repeat (5) @(posedge core_clk);
    #1;
    rst = (rst_cycles > 0);
    repeat (rst_cycles) @(posedge core_clk);
    #1;
    rst = 1'b0;

    // Completion: trk_ready rises once every lane has acknowledged
    waited = 0;
    while (trk_ready !== 1'b1 && waited < WAIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (trk_ready === 1'b1) begin
      result(1'b1, "reset_complete",
             $sformatf("trk_ready high %0d cycles after rst fell (rst for %0d cycles)", waited, rst_cycles));
    end else begin
      result(1'b0, "reset_complete",
             $sformatf("trk_ready is %b %0d cycles after rst fell (rst for %0d cycles)", trk_ready, waited, rst_cycles));
    end

    // Watch, with one status request so that the output stream moves
    frame_words = 0;
    frame_seen = 0;
    foreach (unknown[index]) unknown[index] = 0;
    fork
      begin
        @(posedge core_clk);
        #1;
        trk_data = 32'h3000_0000;
        trk_valid = 1'b1;
        for (int wait_cycle = 0; wait_cycle < WATCH_CYCLES; wait_cycle++) begin
          @(posedge core_clk);
          if (trk_ready === 1'b1) break;
        end
        #1;
        trk_valid = 1'b0;
        trk_data = '0;
      end
      begin
        for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
          @(negedge core_clk);
          for (int index = 0; index < 8; index++) begin
            if ($isunknown(control[7 - index])) begin
              unknown[index]++;
            end
          end
          if (out_valid === 1'b1) begin
            frame_words++;
            if (out_eof === 1'b1 && frame_words == 4) frame_seen = 1;
          end
        end
      end
    join

    for (int index = 0; index < 8; index++) begin
      result(unknown[index] == 0, CONTROL_NAMES[index],
             $sformatf("unknown in %0d of %0d cycles after the reset", unknown[index], WATCH_CYCLES));
    end
    result(frame_seen, "status_frame", $sformatf("%0d output words after a status request", frame_words));

    $display("XCHECK DONE %0d failures", failures);
    if (failures) $error("reset X-check failed");
    $finish;
  end

endmodule
