module lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        valid,
  input  logic        last,
  input  logic [39:0] tone,
  input  logic [43:0] est,
  input  logic [1:0]  scramble,
  input  logic [4:0]  shift,
  output logic        soft_valid,
  output logic        soft_valid_next,
  output logic        soft_last,
  output logic [4:0]  soft_even,
  output logic [4:0]  soft_odd,
  output logic        busy,
  output logic        busy_next
);

  // four radix-4 Booth products of five rows each and one row for the last sign corrections
  localparam int WIDTH = 23;
  localparam int ROWS = 21;
  localparam int LEVELS = 7;

  function automatic int reduced(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = reduced(rows);
    end
    return rows;
  endfunction

  // the +1 of a negated row goes into the free low bits of the next row
  function automatic void booth_rows(input logic [10:0] multiplicand, input logic [9:0] multiplier, input logic subtract,
                                     output logic [WIDTH-1:0] rows [5], output logic top_negate);
    logic [11:0] single;
    logic [11:0] double;
    logic        carry_in;
    single = {multiplicand[10], multiplicand};
    double = {multiplicand, 1'b0};
    carry_in = 1'b0;
    for (int k = 0; k < 5; k++) begin
      logic [2:0]       bits;
      logic             one;
      logic             two;
      logic             negate;
      logic [11:0]      select;
      logic [WIDTH-1:0] extended;
      bits = {multiplier[2*k+1], multiplier[2*k], (k == 0) ? 1'b0 : multiplier[2*k-1]};
      one = bits[1] ^ bits[0];
      two = (bits == 3'b100) || (bits == 3'b011);
      negate = (bits[2] && !(bits[1] && bits[0])) ^ (subtract && (one || two));
      select = one ? single : (two ? double : 12'b0);
      extended = {{(WIDTH-12){select[11]}}, select};
      rows[k] = ((negate ? ~extended : extended) << (2 * k)) | (WIDTH'(carry_in) << (2 * k - 2));
      carry_in = negate;
    end
    top_negate = carry_in;
  endfunction

  logic signed [9:0]  y0_i;
  logic signed [9:0]  y0_q;
  logic signed [9:0]  y1_i;
  logic signed [9:0]  y1_q;
  logic signed [10:0] h0_i;
  logic signed [10:0] h0_q;
  logic signed [10:0] h1_i;
  logic signed [10:0] h1_q;

  assign y0_i = tone[9:0];
  assign y0_q = tone[19:10];
  assign y1_i = tone[29:20];
  assign y1_q = tone[39:30];
  assign h0_i = est[10:0];
  assign h0_q = est[21:11];
  assign h1_i = est[32:22];
  assign h1_q = est[43:33];

  logic [3:0] valid_pipe;
  logic [3:0] last_pipe;
  logic [1:0] scramble_pipe [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      last_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], valid};
      last_pipe <= {last_pipe[2:0], last};
    end
  end

  always_ff @(posedge clk) begin
    scramble_pipe[0] <= scramble;
    scramble_pipe[1] <= scramble_pipe[0];
    scramble_pipe[2] <= scramble_pipe[1];
  end

  // partial products to carry-save form
  logic [WIDTH-1:0] real_rows [ROWS];
  logic [WIDTH-1:0] imag_rows [ROWS];

  always_comb begin
    logic [WIDTH-1:0] rows [5];
    logic [3:0]       top_real;
    logic [3:0]       top_imag;
    logic [2:0]       real_count;
    logic [2:0]       imag_count;

    booth_rows(h0_i, y0_i, 1'b0, rows, top_real[0]);
    real_rows[0:4] = rows;
    booth_rows(h0_q, y0_q, 1'b0, rows, top_real[1]);
    real_rows[5:9] = rows;
    booth_rows(h1_i, y1_i, 1'b0, rows, top_real[2]);
    real_rows[10:14] = rows;
    booth_rows(h1_q, y1_q, 1'b0, rows, top_real[3]);
    real_rows[15:19] = rows;
    real_count = 3'(top_real[0]) + 3'(top_real[1]) + 3'(top_real[2]) + 3'(top_real[3]);
    real_rows[20] = WIDTH'(real_count) << 8;

    booth_rows(h0_i, y0_q, 1'b0, rows, top_imag[0]);
    imag_rows[0:4] = rows;
    booth_rows(h0_q, y0_i, 1'b1, rows, top_imag[1]);
    imag_rows[5:9] = rows;
    booth_rows(h1_i, y1_q, 1'b0, rows, top_imag[2]);
    imag_rows[10:14] = rows;
    booth_rows(h1_q, y1_i, 1'b1, rows, top_imag[3]);
    imag_rows[15:19] = rows;
    imag_count = 3'(top_imag[0]) + 3'(top_imag[1]) + 3'(top_imag[2]) + 3'(top_imag[3]);
    imag_rows[20] = WIDTH'(imag_count) << 8;
  end

  for (genvar l = 0; l < LEVELS; l++) begin : u_level
    localparam int INPUTS = rows_at(l);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = reduced(INPUTS);

    logic [WIDTH-1:0] real_in [INPUTS];
    logic [WIDTH-1:0] imag_in [INPUTS];
    logic [WIDTH-1:0] real_out [OUTPUTS];
    logic [WIDTH-1:0] imag_out [OUTPUTS];

    if (l == 0) begin : u_first
      assign real_in = real_rows;
      assign imag_in = imag_rows;
    end else begin : u_next
      assign real_in = u_level[l-1].real_out;
      assign imag_in = u_level[l-1].imag_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : u_adder
      assign real_out[2*g] = real_in[3*g] ^ real_in[3*g+1] ^ real_in[3*g+2];
      assign real_out[2*g+1] = ((real_in[3*g] & real_in[3*g+1]) | (real_in[3*g] & real_in[3*g+2]) | (real_in[3*g+1] & real_in[3*g+2])) << 1;
      assign imag_out[2*g] = imag_in[3*g] ^ imag_in[3*g+1] ^ imag_in[3*g+2];
      assign imag_out[2*g+1] = ((imag_in[3*g] & imag_in[3*g+1]) | (imag_in[3*g] & imag_in[3*g+2]) | (imag_in[3*g+1] & imag_in[3*g+2])) << 1;
    end

    for (genvar p = 2 * GROUPS; p < OUTPUTS; p++) begin : u_pass
      assign real_out[p] = real_in[p + GROUPS];
      assign imag_out[p] = imag_in[p + GROUPS];
    end
  end

  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] real_carry;
  logic [WIDTH-1:0] imag_sum;
  logic [WIDTH-1:0] imag_carry;

  always_ff @(posedge clk) begin
    real_sum <= u_level[LEVELS-1].real_out[0];
    real_carry <= u_level[LEVELS-1].real_out[1];
    imag_sum <= u_level[LEVELS-1].imag_out[0];
    imag_carry <= u_level[LEVELS-1].imag_out[1];
  end

  // carry-propagate add
  // a negative sum keeps its one's complement and the missing one is added in the rounding
  logic [WIDTH-1:0] real_value;
  logic [WIDTH-1:0] imag_value;
  logic [WIDTH-2:0] real_magnitude;
  logic [WIDTH-2:0] imag_magnitude;
  logic             real_sign;
  logic             imag_sign;

  assign real_value = real_sum + real_carry;
  assign imag_value = imag_sum + imag_carry;

  always_ff @(posedge clk) begin
    real_sign <= real_value[WIDTH-1];
    imag_sign <= imag_value[WIDTH-1];
    real_magnitude <= real_value[WIDTH-2:0] ^ {(WIDTH-1){real_value[WIDTH-1]}};
    imag_magnitude <= imag_value[WIDTH-2:0] ^ {(WIDTH-1){imag_value[WIDTH-1]}};
  end

  // rounding and saturation
  function automatic logic [3:0] round_level(input logic [WIDTH-2:0] magnitude, input logic sign, input logic [4:0] amount);
    logic [31:0] extended;
    logic [31:0] above;
    logic [31:0] all_ones;
    logic        half;
    logic        carry;
    logic [4:0]  level;
    extended = {{(33-WIDTH){1'b0}}, magnitude};
    above = extended >> amount;
    all_ones[0] = 1'b1;
    for (int i = 1; i < 32; i++) begin
      all_ones[i] = all_ones[i-1] && extended[i-1];
    end
    half = (amount != 5'd0) && extended[amount - 5'd1];
    carry = half || (sign && ((amount == 5'd0) || all_ones[amount - 5'd1]));
    level = {1'b0, above[3:0]} + {4'b0, carry};
    if ((above[31:4] != '0) || level[4]) begin
      round_level = 4'd15;
    end else begin
      round_level = level[3:0];
    end
  endfunction

  logic [3:0] real_level;
  logic [3:0] imag_level;
  logic       real_sign_late;
  logic       imag_sign_late;

  always_ff @(posedge clk) begin
    real_level <= round_level(real_magnitude, real_sign, shift);
    imag_level <= round_level(imag_magnitude, imag_sign, shift);
    real_sign_late <= real_sign;
    imag_sign_late <= imag_sign;
  end

  // sign and descrambling
  always_ff @(posedge clk) begin
    soft_even <= (real_sign_late ^ scramble_pipe[2][0]) ? -{1'b0, real_level} : {1'b0, real_level};
    soft_odd <= (imag_sign_late ^ scramble_pipe[2][1]) ? -{1'b0, imag_level} : {1'b0, imag_level};
  end

  assign soft_valid = valid_pipe[3];
  assign soft_last = last_pipe[3];
  assign busy = |valid_pipe;
  assign soft_valid_next = valid_pipe[2];
  assign busy_next = valid || valid_pipe[2:0] != '0;

endmodule
