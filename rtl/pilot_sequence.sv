module pilot_sequence (
  input  logic            clk,
  input  logic            reset,
  input  logic            stream_start,
  input  logic            stop,
  input  logic [3:0]      stream_subframe,
  input  logic [4:0]      cur_pair_count,
  input  logic [16*7-1:0] cur_pair_prb,
  input  logic [15:0]     cur_pair_set,
  input  logic [8:0]      cur_dmrs_id0,
  input  logic [8:0]      cur_dmrs_id1,
  output logic            sequence_valid,
  output logic [23:0]     sequence_bits,
  output logic            sequence_parity,
  input  logic            sequence_take,
  output logic            enabled
);

  // Gold sequence of TS 36.211, clause 7.2
  // the x1 and x2 registers hold x(n) to x(n+30) in bits 0 to 30
  function automatic logic [30:0] x1_steps(input logic [30:0] state, input int count);
    for (int i = 0; i < count; i++) begin
      state = {state[3] ^ state[0], state[30:1]};
    end
    return state;
  endfunction

  function automatic logic [30:0] x2_steps(input logic [30:0] state, input int count);
    for (int i = 0; i < count; i++) begin
      state = {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
    end
    return state;
  endfunction

  // start states after the Nc = 1600 advance
  // c_init is product * 2^16 + 2, so x2 after 1600 steps is a fixed vector
  // plus one column per product bit
  function automatic logic [14*31-1:0] x2_product_columns();
    logic [14*31-1:0] columns;
    for (int j = 0; j < 14; j++) begin
      columns[31*j +: 31] = x2_steps(31'(1) << (16 + j), 1600);
    end
    return columns;
  endfunction

  localparam logic [30:0] X1_START = x1_steps(31'd1, 1600);
  localparam logic [30:0] X2_FIXED = x2_steps(31'd2, 1600);
  localparam logic [14*31-1:0] X2_COLUMNS = x2_product_columns();

  // a walk step is 66 or 6 sequence bits. a pair starts 6 * n_prb bits in
  // and each pilot symbol lies 660 bits after the previous one, so the
  // distance left is counted in units of 6 bits.
  localparam logic [6:0] SYMBOL_UNITS = 7'd110;
  localparam logic [6:0] LONG_UNITS = 7'd11;

  logic [4:0]      pair;
  logic            multiplying;
  logic            loading;
  logic            walking;
  logic [6:0]      remaining;
  logic [1:0]      symbol;
  logic [8:0]      pair_dmrs_id;
  logic [13:0]     product;
  logic [30:0]     x1;
  logic [30:0]     x2;
  logic [30:0]     x2_start;
  logic            start_pair;
  logic            capture;
  logic            long_step;
  logic            short_step;

  logic [6:0] pair_prb;
  logic       pair_set;
  logic [8:0] dmrs_id;

  assign pair_prb = cur_pair_prb[7*pair[3:0] +: 7];
  assign pair_set = cur_pair_set[pair[3:0]];
  assign dmrs_id = pair_set ? cur_dmrs_id1 : cur_dmrs_id0;

  assign start_pair = enabled && !stream_start && !multiplying && !loading && !walking && !sequence_valid && pair < cur_pair_count;
  assign long_step = remaining >= LONG_UNITS;
  assign short_step = !long_step && remaining != 7'd0;
  assign capture = walking && remaining == 7'd0;

  always_comb begin
    x2_start = X2_FIXED;
    for (int j = 0; j < 14; j++) begin
      if (product[j]) begin
        x2_start = x2_start ^ X2_COLUMNS[31*j +: 31];
      end
    end
  end

  // pair control
  always_ff @(posedge clk) begin
    if (reset || stop) begin
      enabled <= 1'b0;
      multiplying <= 1'b0;
      loading <= 1'b0;
      walking <= 1'b0;
      sequence_valid <= 1'b0;
    end else if (stream_start) begin
      enabled <= 1'b1;
      pair <= '0;
      multiplying <= 1'b0;
      loading <= 1'b0;
      walking <= 1'b0;
      sequence_valid <= 1'b0;
    end else begin
      multiplying <= start_pair;
      loading <= multiplying;
      if (loading) begin
        walking <= 1'b1;
      end else if (capture && symbol == 2'd3) begin
        walking <= 1'b0;
      end
      if (capture && symbol == 2'd3) begin
        sequence_valid <= 1'b1;
        pair <= pair + 5'd1;
      end else if (sequence_take) begin
        sequence_valid <= 1'b0;
      end
    end
  end

  // pair parameters
  // start_pair is held off in the stream_start cycle, so that the table read
  // here is the one the new stream applied
  always_ff @(posedge clk) begin
    if (start_pair) begin
      pair_dmrs_id <= dmrs_id;
      sequence_parity <= pair_prb[0];
    end
    if (multiplying) begin
      product <= {10'd0, stream_subframe + 4'd1} * {4'd0, pair_dmrs_id, 1'b1};
    end
  end

  // walk
  always_ff @(posedge clk) begin
    if (start_pair) begin
      remaining <= pair_prb;
      symbol <= '0;
    end else if (capture) begin
      remaining <= SYMBOL_UNITS - LONG_UNITS;
      symbol <= symbol + 2'd1;
    end else if (walking && long_step) begin
      remaining <= remaining - LONG_UNITS;
    end else if (walking && short_step) begin
      remaining <= remaining - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      x1 <= X1_START;
      x2 <= x2_start;
    end else if (walking && short_step) begin
      x1 <= x1_steps(x1, 6);
      x2 <= x2_steps(x2, 6);
    end else if (walking) begin
      x1 <= x1_steps(x1, 66);
      x2 <= x2_steps(x2, 66);
    end
  end

  // each field is written by its own constant select, because Yosys's
  // slang frontend kept only field 0 of a part-select indexed by symbol
  always_ff @(posedge clk) begin
    for (int field = 0; field < 4; field++) begin
      if (capture && symbol == 2'(field)) begin
        sequence_bits[6*field +: 6] <= x1[5:0] ^ x2[5:0];
      end
    end
  end

endmodule
