// Two-cycle register delay of the raw bypass bus.
module bypass_pipe (
  input  logic        clk,
  input  logic [95:0] byp_in,
  output logic [95:0] byp_out
);

  logic [95:0] stage;

  always_ff @(posedge clk) begin
    stage   <= byp_in;
    byp_out <= stage;
  end

endmodule
