// Shifts a pattern through every scan chain of the layout netlist and checks the chain lengths.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 50.0;
  localparam real INPUT_DELAY = 10.0;   // after the rising edge
  localparam real STROBE = 1.0;         // before the next rising edge
  localparam int MAX_BITS = 8192;

  // CLOCKS
  logic core_clk = 1'b0;
  logic [3:0] rx_clk = '0;

  always #(PERIOD / 2) begin
    core_clk = ~core_clk;
    rx_clk   = ~rx_clk;
  end

  // DESIGN
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [31:0] out_data;
  logic [95:0] byp_out;
  logic        trk_ready, out_valid, out_sof, out_eof;
  logic        flag_mismatch, flag_overflow, flag_crc, flag_timeout;

  roi_engine dut (
    .core_clk      (core_clk),
    .rst           (1'b0),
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
    .trk_data      (32'h0),
    .trk_valid     (1'b0),
    .trk_ready     (trk_ready),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_sof       (out_sof),
    .out_eof       (out_eof),
    .out_ready     (1'b0),
    .byp_in        (96'h0),
    .byp_out       (byp_out),
    .flag_mismatch (flag_mismatch),
    .flag_overflow (flag_overflow),
    .flag_crc      (flag_crc),
    .flag_timeout  (flag_timeout),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN
  // Each chain gets its own maximal-length sequence, so that no shorter or longer chain can
  // reproduce it at the expected delay.
  logic sent [CHAINS][MAX_BITS];
  logic seen [CHAINS][MAX_BITS];
  int   lag [CHAINS];
  int   compare_bits;
  int   cycles;

  function automatic logic [15:0] next_state(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    logic [15:0] state [CHAINS];
    int failures;
    int longest;

    if (!$value$plusargs("bits=%d", compare_bits)) compare_bits = 256;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("lag%0d=%%d", chain);
      if (!$value$plusargs(name, lag[chain])) begin
        $display("SCAN FAIL chain %0d: no +lag%0d given", chain, chain);
        $finish;
      end
      if (lag[chain] > longest) longest = lag[chain];
      state[chain] = 16'hACE1 ^ 16'(chain * 16'h1357);
    end
    cycles = longest + compare_bits;
    if (cycles > MAX_BITS) begin
      $display("SCAN FAIL %0d cycles needed, the bench holds %0d", cycles, MAX_BITS);
      $finish;
    end

    // SHIFT
    @(posedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(INPUT_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
        state[chain] = next_state(state[chain]);
      end
      #(PERIOD - INPUT_DELAY - STROBE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      @(posedge core_clk);
    end

    // COMPARE
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first;
      wrong = 0;
      first = -1;
      for (int bit_index = 0; bit_index < compare_bits; bit_index++) begin
        if (seen[chain][bit_index + lag[chain]] !== sent[chain][bit_index]) begin
          wrong++;
          if (first < 0) first = bit_index;
        end
      end
      if (wrong == 0) begin
        $display("SCAN pass chain %0d: %0d bits out after %0d cycles", chain, compare_bits, lag[chain]);
      end else begin
        failures++;
        $display("SCAN FAIL chain %0d: %0d of %0d bits differ after %0d cycles, first at bit %0d",
                 chain, wrong, compare_bits, lag[chain], first);
      end
    end
    $display("SCAN DONE %0d failures", failures);
    $finish;
  end

endmodule
