// Sequencing of the engine reset and of the four lane resets.
module reset_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] cfg_lane_reset,
  input  logic [3:0] lane_rst_ack,
  input  logic [3:0] lane_idle,
  output logic       core_rst,
  output logic       ack_clear,
  output logic [3:0] lane_rst_req,
  output logic [3:0] lane_stop,
  output logic [3:0] lane_clear,
  output logic [3:0] lane_held
);

  typedef enum logic [2:0] {
    RUN,
    STOP,        // sorter finishes the frames it has taken from the lane, or the bit is cleared
    RESET,       // request asserted, held while the configuration asks
    RELEASE,     // request released, waiting for the lane to leave reset
    CLEAR_1,
    CLEAR_2
  } lane_state_e;

  lane_state_e [3:0] state;
  logic              all_acked;

  assign all_acked = &lane_rst_ack;

  // ACKNOWLEDGEMENT CLEAR
  // rst registered once, for the asynchronous clear of the lane acknowledgement
  // synchronizers. It has no reset of its own: the first edge that samples rst
  // high sets it, so after a one-cycle rst the synchronizers read 0 from that
  // edge on, and the sequencers below wait in RESET for the acknowledgements
  // to come back through them. A register, not the port, drives the clear, so
  // it changes only just after a core_clk edge, and its recovery and removal
  // are timed like any other core path.
  always_ff @(posedge clk) begin
    ack_clear <= rst;
  end

  // LANE SEQUENCERS
  // The request is a flop of its own because it drives the asynchronous
  // reset of a lane domain and must never glitch.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_rst     <= 1'b1;
      lane_rst_req <= '1;
      state        <= {4{RESET}};
    end else begin
      if (core_rst & ~|lane_rst_req) begin
        core_rst <= 1'b0;
      end

      for (int lane = 0; lane < 4; lane++) begin
        case (state[lane])
          RUN: begin
            if (cfg_lane_reset[lane] & ~core_rst) begin
              state[lane] <= STOP;
            end
          end

          // A bit cleared before the lane went idle cancels the reset.
          STOP: begin
            if (~cfg_lane_reset[lane]) begin
              state[lane] <= RUN;
            end else if (lane_idle[lane]) begin
              state[lane]        <= RESET;
              lane_rst_req[lane] <= 1'b1;
            end
          end

          RESET: begin
            if (core_rst ? all_acked : lane_rst_ack[lane] & ~cfg_lane_reset[lane]) begin
              state[lane]        <= RELEASE;
              lane_rst_req[lane] <= 1'b0;
            end
          end

          RELEASE: begin
            if (~lane_rst_ack[lane]) begin
              state[lane] <= CLEAR_1;
            end
          end

          CLEAR_1: begin
            state[lane] <= CLEAR_2;
          end

          default: begin
            state[lane] <= RUN;
          end
        endcase
      end
    end
  end

  // LANE CONTROLS
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_stop[lane]  = state[lane] != RUN;
      lane_held[lane]  = state[lane] != RUN && state[lane] != STOP;
      lane_clear[lane] = state[lane] == RESET ? lane_rst_ack[lane]
                                              : state[lane] != RUN && state[lane] != STOP;
    end
  end

endmodule
