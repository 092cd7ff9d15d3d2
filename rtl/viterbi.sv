module viterbi (
  input  logic             clk,
  // clk is gated from free_clk by a gate whose enable is clk_enable. The gates inside this unit take free_clk
  // and AND clk_enable into their own enables, so that every register is one gate below the free clock tree.
  input  logic             free_clk,
  input  logic             clk_enable,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             start,
  input  logic [6:0]       k,
  input  logic             entry_valid,
  input  logic [2:0][5:0]  entries,
  output logic             survivor_write,
  output logic [6:0]       survivor_address,
  output logic [63:0]      survivor_data,
  output logic             done,
  output logic [5:0]       best_state,
  output logic             busy
);

  localparam logic [6:0] GENERATOR0 = 7'h5B;
  localparam logic [6:0] GENERATOR1 = 7'h79;
  localparam logic [6:0] GENERATOR2 = 7'h75;

  // code bits of the branch from state 2*(n mod 32) into state n, bit i for generator i
  function automatic logic [2:0] code_word(logic [5:0] next);
    logic [6:0] register;
    register = {next, 1'b0};
    return {^(register & GENERATOR2), ^(register & GENERATOR1), ^(register & GENERATOR0)};
  endfunction

  // branch metrics
  logic [2:0][4:0] cost_zero;
  logic [2:0][4:0] cost_one;
  logic [7:0][6:0] metric;
  logic [7:0][6:0] metric_q;
  logic            metric_valid_q;
  logic [7:0][6:0] branch_q;
  logic [7:0][7:0] difference_q;
  logic            step;

  for (genvar i = 0; i < 3; i++) begin : g_cost
    assign cost_zero[i] = entries[i][5] ? 5'(-entries[i]) : 5'd0;
    assign cost_one[i] = !entries[i][5] ? entries[i][4:0] : 5'd0;
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic [6:0] total;
      total = '0;
      for (int i = 0; i < 3; i++) begin
        total = total + {2'b00, w[i] ? cost_one[i] : cost_zero[i]};
      end
      metric[w] = total > 7'd73 ? 7'd73 : total;
    end
  end

  always_ff @(posedge clk) begin
    metric_q <= metric;
    branch_q <= metric_q;
    for (int w = 0; w < 8; w++) begin
      difference_q[w] <= {1'b0, metric_q[7 - w]} - {1'b0, metric_q[w]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      metric_valid_q <= 1'b0;
      step <= 1'b0;
    end else begin
      metric_valid_q <= entry_valid;
      step <= metric_valid_q;
    end
  end

  // add-compare-select array
  logic [63:0]      decision;
  logic [63:0][9:0] path_metric;

  // Every generator taps the oldest register bit, so the branch from the
  // odd predecessor carries the complement of the even one's code word.
  for (genvar n = 0; n < 64; n++) begin : g_acs
    localparam logic [2:0] WORD = code_word(6'(n));

    acs_unit u_acs (
      .clk              (clk),
      .free_clk         (free_clk),
      .clk_enable       (clk_enable),
      .reset            (reset),
      .scan_en          (scan_en),
      .clear            (start),
      .step             (step),
      .metric_zero      (path_metric[2 * (n % 32)]),
      .metric_one       (path_metric[2 * (n % 32) + 1]),
      .branch_zero      (branch_q[WORD]),
      .branch_one       (branch_q[~WORD]),
      .branch_difference(difference_q[WORD]),
      .decision         (decision[n]),
      .metric_q         (path_metric[n])
    );
  end

  // step count and survivor words
  logic [7:0] step_count_q;
  logic [7:0] last_step_q;
  logic       last_q;

  always_ff @(posedge clk) begin
    if (start) begin
      step_count_q <= '0;
      last_step_q <= {1'b0, k} + 8'd119;
    end else if (step) begin
      step_count_q <= step_count_q + 8'd1;
    end
    survivor_data <= decision;
    survivor_address <= step_count_q[6:0] - 7'd64;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      survivor_write <= 1'b0;
      last_q <= 1'b0;
    end else begin
      survivor_write <= step && step_count_q >= 8'd64;
      last_q <= step && step_count_q == last_step_q;
    end
  end

  // best end state
  // The frozen path metrics are scanned four states a cycle in state order.
  // A later state replaces the best only with a smaller metric, so the
  // lowest state wins a tie. The scan multiplexers span the whole ACS array,
  // so their outputs are registered before the first compare.
  function automatic logic [15:0] pick(logic [15:0] lower, logic [15:0] upper);
    return 10'(upper[9:0] - lower[9:0]) >= 10'd512 ? upper : lower;
  endfunction

  logic             scan_q;
  logic [3:0]       scan_index_q;
  logic [3:0]       candidate_index_q;
  logic [3:0][9:0]  candidate_metric_q;
  logic [3:0][15:0] candidate;
  logic             candidate_valid_q;
  logic             candidate_first_q;
  logic             candidate_last_q;
  logic [1:0][15:0] pair_next;
  logic [3:0]       pair_index_q;
  logic [1:0]       pair_low_q;
  logic [1:0][9:0]  pair_metric_q;
  logic [1:0][15:0] pair;
  logic             pair_valid_q;
  logic             pair_first_q;
  logic             pair_last_q;
  logic [15:0]      group_best;
  logic [15:0]      best_q;

  // the state number of each candidate is its position, so only the metrics are stored
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate[i] = {candidate_index_q, 2'(i), candidate_metric_q[i]};
    end
    pair_next[0] = pick(candidate[0], candidate[1]);
    pair_next[1] = pick(candidate[2], candidate[3]);
    for (int j = 0; j < 2; j++) begin
      pair[j] = {pair_index_q, 1'(j), pair_low_q[j], pair_metric_q[j]};
    end
  end

  assign group_best = pick(pair[0], pair[1]);

  always_ff @(posedge clk) begin
    if (scan_q) begin
      candidate_index_q <= scan_index_q;
      for (int i = 0; i < 4; i++) begin
        candidate_metric_q[i] <= path_metric[{scan_index_q, 2'(i)}];
      end
    end
    if (candidate_valid_q) begin
      pair_index_q <= candidate_index_q;
      for (int j = 0; j < 2; j++) begin
        pair_low_q[j] <= pair_next[j][10];
        pair_metric_q[j] <= pair_next[j][9:0];
      end
    end
    if (pair_valid_q) begin
      best_q <= pair_first_q ? group_best : pick(best_q, group_best);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_q <= 1'b0;
      scan_index_q <= '0;
      candidate_valid_q <= 1'b0;
      candidate_first_q <= 1'b0;
      candidate_last_q <= 1'b0;
      pair_valid_q <= 1'b0;
      pair_first_q <= 1'b0;
      pair_last_q <= 1'b0;
      done <= 1'b0;
    end else begin
      if (last_q) begin
        scan_q <= 1'b1;
      end else if (scan_index_q == 4'd15) begin
        scan_q <= 1'b0;
      end
      if (scan_q) begin
        scan_index_q <= scan_index_q + 4'd1;
      end
      candidate_valid_q <= scan_q;
      candidate_first_q <= scan_q && scan_index_q == 4'd0;
      candidate_last_q <= scan_q && scan_index_q == 4'd15;
      pair_valid_q <= candidate_valid_q;
      pair_first_q <= candidate_first_q;
      pair_last_q <= candidate_last_q;
      done <= pair_valid_q && pair_last_q;
    end
  end

  assign best_state = best_q[15:10];
  assign busy = metric_valid_q || step || survivor_write || last_q || scan_q || candidate_valid_q || pair_valid_q || done;

endmodule
