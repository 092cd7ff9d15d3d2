module traceback (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [6:0]  k,
  input  logic [5:0]  best_state,
  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data,
  output logic        bit_valid,
  output logic        bit_valid_next,
  output logic        bit_value,
  output logic        busy,
  output logic        busy_next
);

  // word reads, newest step first
  logic [7:0] reads_left_q;

  always_ff @(posedge clk) begin
    if (start) begin
      read_address <= k + 7'd55;
    end else if (read_enable) begin
      read_address <= read_address - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reads_left_q <= '0;
    end else if (start) begin
      reads_left_q <= {1'b0, k} + 8'd56;
    end else if (read_enable) begin
      reads_left_q <= reads_left_q - 8'd1;
    end
  end

  assign read_enable = reads_left_q != 0;

  // state recursion on the returned words
  logic [1:0] word_valid_q;
  logic [6:0] word_index_q;
  logic [5:0] state_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid_q <= '0;
    end else begin
      word_valid_q <= {word_valid_q[0], read_enable};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      state_q <= best_state;
      word_index_q <= k + 7'd55;
    end else if (word_valid_q[1]) begin
      state_q <= {state_q[4:0], read_data[state_q]};
      word_index_q <= word_index_q - 7'd1;
    end
  end

  // the bit of a step is the top state bit after it
  assign bit_valid = word_valid_q[1] && word_index_q < k;
  assign bit_valid_next = word_valid_q[0] && !start && word_index_q - 7'(word_valid_q[1]) < k;
  assign bit_value = state_q[5];
  assign busy = read_enable || word_valid_q != '0;
  assign busy_next = start || read_enable || word_valid_q[0];

endmodule
