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
  output logic        soft_last,
  output logic [4:0]  soft_even,
  output logic [4:0]  soft_odd
);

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

  logic [3:0]         valid_pipe;
  logic [3:0]         last_pipe;
  logic [1:0]         scramble_pipe [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], valid};
    end
  end

  always_ff @(posedge clk) begin
    last_pipe <= {last_pipe[2:0], last};
    scramble_pipe[0] <= scramble;
    scramble_pipe[1] <= scramble_pipe[0];
    scramble_pipe[2] <= scramble_pipe[1];
  end

  // stage 1: one antenna's products each
  logic signed [21:0] real0;
  logic signed [21:0] real1;
  logic signed [21:0] imag0;
  logic signed [21:0] imag1;

  always_ff @(posedge clk) begin
    real0 <= h0_i * y0_i + h0_q * y0_q;
    real1 <= h1_i * y1_i + h1_q * y1_q;
    imag0 <= h0_i * y0_q - h0_q * y0_i;
    imag1 <= h1_i * y1_q - h1_q * y1_i;
  end

  // stage 2: antenna sum as sign and magnitude
  logic signed [22:0] real_sum;
  logic signed [22:0] imag_sum;
  logic signed [22:0] real_negated;
  logic signed [22:0] imag_negated;
  logic               real_sign;
  logic               imag_sign;
  logic [22:0]        real_magnitude;
  logic [22:0]        imag_magnitude;

  // both signs of the sum are formed in parallel to keep the negation off the adder path
  assign real_sum = 23'(real0) + 23'(real1);
  assign imag_sum = 23'(imag0) + 23'(imag1);
  assign real_negated = -23'(real0) - 23'(real1);
  assign imag_negated = -23'(imag0) - 23'(imag1);

  always_ff @(posedge clk) begin
    real_sign <= real_sum[22];
    imag_sign <= imag_sum[22];
    real_magnitude <= real_sum[22] ? real_negated : real_sum;
    imag_magnitude <= imag_sum[22] ? imag_negated : imag_sum;
  end

  // stage 3: round half away from zero and saturate
  logic [3:0] real_level;
  logic [3:0] imag_level;
  logic       real_sign_late;
  logic       imag_sign_late;

  function automatic logic [3:0] round_level(input logic [22:0] magnitude, input logic [4:0] amount);
    logic [31:0] extended;
    logic [31:0] above;
    logic        half;
    logic [4:0]  sum;
    extended = {9'b0, magnitude};
    above = extended >> amount;
    half = (amount != 5'd0) && extended[amount - 5'd1];
    sum = {1'b0, above[3:0]} + {4'b0, half};
    if ((above[31:4] != '0) || sum[4]) begin
      round_level = 4'd15;
    end else begin
      round_level = sum[3:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    real_level <= round_level(real_magnitude, shift);
    imag_level <= round_level(imag_magnitude, shift);
    real_sign_late <= real_sign;
    imag_sign_late <= imag_sign;
  end

  // stage 4: sign and descrambling
  always_ff @(posedge clk) begin
    soft_even <= (real_sign_late ^ scramble_pipe[2][0]) ? -{1'b0, real_level} : {1'b0, real_level};
    soft_odd <= (imag_sign_late ^ scramble_pipe[2][1]) ? -{1'b0, imag_level} : {1'b0, imag_level};
  end

  assign soft_valid = valid_pipe[3];
  assign soft_last = last_pipe[3];

endmodule
