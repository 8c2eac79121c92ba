// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic async_rst,   // active high
  input  logic scan_en,     // holds the reset off in shift
  output logic sync_rst
);

  logic stage1;
  logic stage2;
  logic clear;

  assign clear = async_rst & ~scan_en;

  always_ff @(posedge clk or posedge clear) begin
    if (clear) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // Shift data in the two stages must not reach the reset pins
  assign sync_rst = stage2 & ~scan_en;

endmodule
