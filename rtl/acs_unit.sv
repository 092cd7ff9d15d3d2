module acs_unit (
  input  logic       clk,
  // clk is gated from free_clk by a gate whose enable is clk_enable. The gates inside this unit take free_clk
  // and AND clk_enable into their own enables, so that every register is one gate below the free clock tree.
  input  logic       free_clk,
  input  logic       clk_enable,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       step,
  input  logic [9:0] metric_zero,
  input  logic [9:0] metric_one,
  input  logic [6:0] branch_zero,
  input  logic [6:0] branch_one,
  input  logic [7:0] branch_difference,
  output logic       decision,
  output logic [9:0] metric_q
);

  logic [9:0]        candidate_zero;
  logic [9:0]        candidate_one;
  logic signed [9:0] difference;
  logic              gated_clk;

  assign candidate_zero = metric_zero + {3'b000, branch_zero};
  assign candidate_one = metric_one + {3'b000, branch_one};

  // The sign of candidate_one - candidate_zero is taken from the metric
  // difference plus the precomputed branch difference, which keeps one adder
  // out of the compare path. The two candidates never differ by more than
  // 511, so the 10-bit difference carries the sign.
  assign difference = metric_one - metric_zero + {{2{branch_difference[7]}}, branch_difference};
  assign decision = difference < 0;

  // metrics hold between passes for the end-state search
  clock_gate u_gate (
    .clk      (free_clk),
    .enable   (clk_enable && (step || clear || reset)),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!step) begin
      metric_q <= '0;
    end else if (decision) begin
      metric_q <= candidate_one;
    end else begin
      metric_q <= candidate_zero;
    end
  end

endmodule
