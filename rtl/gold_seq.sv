module gold_seq (
  input  logic       clk,
  input  logic       reset,
  input  logic [8:0] cur_data_id0,
  input  logic [8:0] cur_data_id1,
  input  logic [3:0] stream_subframe,
  input  logic       gold_start,
  output logic       gold_ready,
  input  logic       gold_load,
  input  logic       gold_set,
  input  logic [1:0] gold_advance,
  output logic [3:0] gold_bits,
  output logic       busy,
  output logic       busy_next
);

  // x1 and the x2 columns after 1600 steps
  localparam logic [30:0] X1_START = 31'h5e485840;
  localparam logic [30:0] X2_COLUMN [13] = '{
    31'h70889900, 31'h1199ab01, 31'h53bbcf03, 31'h57ff0707, 31'h2ffe0e0e,
    31'h5ffc1c1c, 31'h3ff83838, 31'h7ff07070, 31'h7fe0e0e1, 31'h7fc1c1c2,
    31'h7f838384, 31'h7f070708, 31'h7e0e0e11
  };

  logic        base_busy;
  logic        base_set;
  logic [12:0] c_init;
  logic [30:0] base_x2;
  logic [30:0] base [2];
  logic [30:0] x1;
  logic [30:0] x2;

  assign busy = base_busy;
  assign busy_next = gold_start || (base_busy && !base_set);

  // per-set base states
  always_comb begin
    c_init = {stream_subframe, base_set ? cur_data_id1 : cur_data_id0};
    base_x2 = '0;
    for (int i = 0; i < 13; i++) begin
      if (c_init[i]) begin
        base_x2 = base_x2 ^ X2_COLUMN[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      base_busy <= 1'b0;
      base_set <= 1'b0;
      gold_ready <= 1'b0;
    end else if (gold_start) begin
      base_busy <= 1'b1;
      base_set <= 1'b0;
      gold_ready <= 1'b0;
    end else if (base_busy) begin
      base_set <= 1'b1;
      if (base_set) begin
        base_busy <= 1'b0;
        gold_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (base_busy) begin
      base[base_set] <= base_x2;
    end
  end

  // running state
  always_ff @(posedge clk) begin
    if (gold_load) begin
      x1 <= X1_START;
      x2 <= base[gold_set];
    end else begin
      case (gold_advance)
        2'd1: begin
          x1 <= {x1[4:3] ^ x1[1:0], x1[30:2]};
          x2 <= {x2[4:3] ^ x2[3:2] ^ x2[2:1] ^ x2[1:0], x2[30:2]};
        end
        2'd2: begin
          x1 <= {x1[6:3] ^ x1[3:0], x1[30:4]};
          x2 <= {x2[6:3] ^ x2[5:2] ^ x2[4:1] ^ x2[3:0], x2[30:4]};
        end
        default: begin
          x1 <= x1;
          x2 <= x2;
        end
      endcase
    end
  end

  assign gold_bits = x1[3:0] ^ x2[3:0];

endmodule
