module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // the second stage reloads itself instead of taking the first, so the reset never leaves the synchronizer
  always_ff @(posedge clk) begin
    first_stage <= ~reset_n;
    second_stage <= second_stage;
  end

  assign reset = test_mode ? ~reset_n : second_stage;

endmodule
