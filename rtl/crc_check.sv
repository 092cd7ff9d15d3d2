module crc_check (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [6:0]  k,
  input  logic [3:0]  rnti_enable,
  input  logic [63:0] rnti,
  input  logic        mask_enable,
  input  logic        bit_valid,
  input  logic        bit_value,
  output logic        result_valid,
  output logic        result_valid_next,
  output logic        hit,
  output logic [1:0]  rnti_index,
  output logic        masked,
  output logic        both,
  output logic [55:0] payload,
  output logic        busy,
  output logic        busy_next
);

  // The bits arrive last first, so each payload bit adds its own remainder
  // D^(16+d) mod g, d bits from the end of the payload, instead of running
  // the usual shift register.
  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  logic [6:0]  index_q;
  logic [15:0] weight_q;
  logic [15:0] remainder_q;
  logic [15:0] parity_q;
  logic        compare_q;
  logic        compare_next;

  always_ff @(posedge clk) begin
    if (start) begin
      index_q <= k - 7'd1;
      weight_q <= POLYNOMIAL;
      remainder_q <= '0;
      payload <= '0;
    end else if (bit_valid) begin
      index_q <= index_q - 7'd1;
      if (index_q >= k - 7'd16) begin
        parity_q <= {bit_value, parity_q[15:1]};
      end else begin
        remainder_q <= remainder_q ^ ({16{bit_value}} & weight_q);
        weight_q <= {weight_q[14:0], 1'b0} ^ ({16{weight_q[15]}} & POLYNOMIAL);
        payload <= {bit_value, payload[55:1]};
      end
    end
  end

  // RNTI compare. The unmasked compares of the enabled RNTIs come first, in
  // index order. With mask_enable (antenna selection, payload size index 0)
  // the same RNTIs XOR the port-1 mask 0x0001 follow, in index order; the
  // port-0 mask is all zeros, so its compare is the unmasked one.
  localparam logic [15:0] PORT1_MASK = 16'h0001;

  logic [3:0] match;
  logic [3:0] match_masked;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      match[r] = rnti_enable[r] && parity_q == (remainder_q ^ rnti[16 * r +: 16]);
      match_masked[r] = mask_enable && rnti_enable[r]
                     && parity_q == (remainder_q ^ rnti[16 * r +: 16] ^ PORT1_MASK);
    end
  end

  assign compare_next = bit_valid && index_q == 7'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_q <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      compare_q <= compare_next;
      result_valid <= compare_q;
    end
  end

  assign busy = compare_q || result_valid;
  assign result_valid_next = compare_q;
  assign busy_next = compare_next || compare_q;

  always_ff @(posedge clk) begin
    if (compare_q) begin
      hit <= |match || |match_masked;
      masked <= !(|match) && |match_masked;
      both <= |match && |match_masked;
      if (|match) begin
        rnti_index <= match[0] ? 2'd0 : match[1] ? 2'd1 : match[2] ? 2'd2 : 2'd3;
      end else begin
        rnti_index <= match_masked[0] ? 2'd0 : match_masked[1] ? 2'd1 : match_masked[2] ? 2'd2 : 2'd3;
      end
    end
  end

endmodule
