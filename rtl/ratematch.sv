module ratematch
  import epdcch_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     start,
  input  logic [6:0]               k,
  input  logic [LANES-1:0]         acc_valid,
  output logic [2*LANES-1:0]       acc_enable,
  output logic [2*LANES-1:0][1:0]  acc_row,
  output logic [2*LANES-1:0][6:0]  acc_column,
  input  logic                     run_start,
  output logic                     read_valid,
  output logic                     read_last,
  output logic [6:0]               read_column,
  output logic                     busy
);

  localparam int PORTS = 2 * LANES;

  // column permutation of the convolutional sub-block interleaver
  function automatic logic [4:0] permutation(logic [4:0] column);
    return {column[0], column[1], column[2], column[3], !column[4]};
  endfunction

  // decode parameters
  logic [6:0]  k_q;
  logic        setup_q;
  logic [1:0]  rows_q;
  logic [4:0]  dummies_q;
  logic [31:0] dummy_mask_q;
  logic [7:0]  k3_less_preroll;
  logic [6:0]  first_step;

  // first trellis step of the pre-roll, (-64) mod K
  assign k3_less_preroll = {1'b0, k_q} + {k_q, 1'b0} - 8'd64;

  always_comb begin
    if (k3_less_preroll >= {k_q, 1'b0}) begin
      first_step = 7'(k3_less_preroll - {k_q, 1'b0});
    end else if (k3_less_preroll >= {1'b0, k_q}) begin
      first_step = 7'(k3_less_preroll - {1'b0, k_q});
    end else begin
      first_step = k3_less_preroll[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      k_q <= k;
    end
    if (setup_q) begin
      rows_q <= k_q > 7'd64 ? 2'd3 : k_q > 7'd32 ? 2'd2 : 2'd1;
      dummies_q <= 5'(7'd0 - k_q);
    end
    for (int c = 0; c < 32; c++) begin
      dummy_mask_q[c] <= permutation(5'(c)) < dummies_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_q <= 1'b0;
    end else begin
      setup_q <= start;
    end
  end

  // accumulate positions
  // Soft bit x goes to row x div K, column x mod K. A step never crosses
  // more than one row end because K is at least 24.
  logic [3:0] step;

  always_comb begin
    step = '0;
    for (int l = 0; l < LANES; l++) begin
      step = step + (acc_valid[l] ? 4'd2 : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (start) begin
        acc_row[p] <= '0;
        acc_column[p] <= 7'(p);
      end else if (acc_valid[0]) begin
        if (acc_column[p] + 7'(step) >= k_q) begin
          acc_column[p] <= acc_column[p] + 7'(step) - k_q;
          acc_row[p] <= acc_row[p] == 2'd2 ? 2'd0 : acc_row[p] + 2'd1;
        end else begin
          acc_column[p] <= acc_column[p] + 7'(step);
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      acc_enable[p] = acc_valid[p / 2];
    end
  end

  // read column pipeline
  // It fills at decode start and stalls with the first column at its
  // output, so the Viterbi pass can read in the cycle after the last write.
  logic        run_q;
  logic        advance;
  logic [6:0]  step_q;
  logic [7:0]  remaining_q;
  logic        valid1_q;
  logic        last1_q;
  logic [4:0]  column1_q;
  logic [1:0]  row1_q;
  logic        valid2_q;
  logic        last2_q;
  logic [6:0]  base2_q;
  logic [4:0]  dummies2_q;
  logic        valid3_q;
  logic        last3_q;
  logic [6:0]  row_column;
  logic [31:0] preceding;
  logic [4:0]  dummy_count;
  logic [6:0]  column_times_rows;

  assign advance = !valid3_q || run_q || run_start;
  assign row_column = {2'b00, dummies_q} + step_q;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      preceding[c] = dummy_mask_q[c] && 5'(c) <= column1_q;
    end
    dummy_count = '0;
    for (int c = 0; c < 32; c++) begin
      dummy_count = dummy_count + 5'(preceding[c]);
    end
    column_times_rows = (rows_q[0] ? {2'b00, column1_q} : 7'd0) + (rows_q[1] ? {1'b0, column1_q, 1'b0} : 7'd0);
  end

  always_ff @(posedge clk) begin
    if (setup_q) begin
      step_q <= first_step;
    end else if (advance && remaining_q != 0) begin
      step_q <= step_q == k_q - 7'd1 ? 7'd0 : step_q + 7'd1;
    end
    if (advance) begin
      column1_q <= {!row_column[0], row_column[1], row_column[2], row_column[3], row_column[4]};
      row1_q <= row_column[6:5];
      last1_q <= remaining_q == 8'd1;
      base2_q <= column_times_rows + {5'b0, row1_q};
      dummies2_q <= dummy_count;
      last2_q <= last1_q;
      read_column <= base2_q - {2'b00, dummies2_q};
      last3_q <= last2_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining_q <= '0;
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
      run_q <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (setup_q) begin
        remaining_q <= 8'd120 + {1'b0, k_q};
      end else if (advance && remaining_q != 0) begin
        remaining_q <= remaining_q - 8'd1;
      end
      if (advance) begin
        valid1_q <= remaining_q != 0 && !setup_q;
        valid2_q <= valid1_q;
        valid3_q <= valid2_q;
      end
      if (read_last) begin
        run_q <= 1'b0;
      end else if (run_start) begin
        run_q <= 1'b1;
      end
      if (start) begin
        busy <= 1'b1;
      end else if (read_last) begin
        busy <= 1'b0;
      end
    end
  end

  assign read_valid = valid3_q && (run_q || run_start);
  assign read_last = read_valid && last3_q;

endmodule
