// Two-flop synchronizer for a Gray-coded or level bus.
module sync_bits #(
  parameter int WIDTH       = 1,
  parameter bit ASYNC_RESET = 1'b0   // 1 in the lane domains and the acknowledgement
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        stage1 <= '0;
        stage2 <= '0;
      end else begin
        stage1 <= async_in;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (rst) begin
        stage1 <= '0;
        stage2 <= '0;
      end else begin
        stage1 <= async_in;
        stage2 <= stage1;
      end
    end
  end

  assign sync_out = stage2;

endmodule
