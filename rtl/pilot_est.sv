module pilot_est (
  input  logic              clk,
  input  logic              reset,
  input  logic              stream_start,
  input  logic [3:0]        stream_subframe,
  input  logic              stream_end,
  input  logic [2:0]        stream_errors,
  input  logic              pair_written,
  input  logic [3:0]        pair_written_index,
  input  logic [4:0]        cur_pair_count,
  input  logic [16*7-1:0]   cur_pair_prb,
  input  logic [15:0]       cur_pair_set,
  input  logic [8:0]        cur_dmrs_id0,
  input  logic [8:0]        cur_dmrs_id1,
  output logic              pilot_read,
  output logic [1:0]        pilot_read_bank,
  output logic [7:0]        pilot_read_address,
  input  logic              pilot_grant,
  input  logic [3:0][127:0] tone_read_data,
  output logic [1:0]        est_write,
  output logic [4:0]        est_write_address,
  output logic [45:0]       est_write_data0,
  output logic [45:0]       est_write_data1,
  output logic              est_done,
  output logic              est_done_next,
  output logic              busy
);

  logic stream_failed;
  logic abort;

  assign stream_failed = stream_end && stream_errors != 3'd0;
  assign abort = stream_start || stream_failed;

  // pilot sequence of each pair
  logic        sequence_valid;
  logic [23:0] sequence_bits;
  logic        sequence_parity;
  logic        sequence_take;
  logic        sequence_enabled;

  pilot_sequence u_sequence (
    .clk            (clk),
    .reset          (reset),
    .stream_start   (stream_start),
    .stop           (stream_failed),
    .stream_subframe(stream_subframe),
    .cur_pair_count (cur_pair_count),
    .cur_pair_prb   (cur_pair_prb),
    .cur_pair_set   (cur_pair_set),
    .cur_dmrs_id0   (cur_dmrs_id0),
    .cur_dmrs_id1   (cur_dmrs_id1),
    .sequence_valid (sequence_valid),
    .sequence_bits  (sequence_bits),
    .sequence_parity(sequence_parity),
    .sequence_take  (sequence_take),
    .enabled        (sequence_enabled)
  );

  // pair bookkeeping
  logic [4:0]  written_count;
  logic [4:0]  done_count;
  logic [3:0]  pair;
  logic        pair_busy;
  logic [23:0] pair_bits;
  logic        pair_parity;
  logic        searchable;
  logic        done_sent;
  logic        all_done;
  logic        last_write;

  assign sequence_take = !pair_busy && sequence_valid && done_count < written_count;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      written_count <= '0;
      done_count <= '0;
      pair_busy <= 1'b0;
    end else begin
      if (pair_written) begin
        written_count <= {1'b0, pair_written_index} + 5'd1;
      end
      if (sequence_take) begin
        pair_busy <= 1'b1;
      end else if (last_write) begin
        pair_busy <= 1'b0;
        done_count <= done_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_take) begin
      pair <= done_count[3:0];
      pair_bits <= sequence_bits;
      pair_parity <= sequence_parity;
    end
  end

  assign all_done = searchable && !done_sent && done_count == cur_pair_count;
  assign est_done_next = all_done && !stream_start;

  // the unit works from stream_start until est_done has been sent, or until a failed stream stops the sequence
  assign busy = (sequence_enabled && !done_sent) || est_done;

  always_ff @(posedge clk) begin
    if (reset || stream_start) begin
      searchable <= 1'b0;
      done_sent <= 1'b0;
      est_done <= 1'b0;
    end else begin
      if (stream_end && stream_errors == 3'd0) begin
        searchable <= 1'b1;
      end
      if (all_done) begin
        done_sent <= 1'b1;
      end
      est_done <= all_done;
    end
  end

  // pilot reads
  // a pair takes 24 reads, one per pilot tone, subcarriers 0, 1, 5, 6, 10, 11
  // of symbols 5, 6, 12, 13, so the beats holding two pilot tones are read
  // twice. a read refused by pilot_grant is retried four cycles later, one
  // turn of the despreading rings, so that tone k still lands on element k mod 4.
  logic [1:0] phase;
  logic [1:0] issue_phase;
  logic       issuing;
  logic [1:0] issue_symbol;
  logic [2:0] issue_tone;
  logic       granted;
  logic [7:0] address_step;

  assign pilot_read = issuing && phase == issue_phase;
  assign granted = pilot_read && pilot_grant;

  always_comb begin
    case (issue_tone)
      3'd0, 3'd4: address_step = 8'd0;
      3'd5: address_step = issue_symbol == 2'd1 ? 8'd21 : 8'd1;
      default: address_step = 8'd1;
    endcase
  end

  // the phase stops while the unit's gate is closed. only its distance to issue_phase matters.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      issuing <= 1'b0;
    end else if (sequence_take) begin
      issuing <= 1'b1;
    end else if (granted && issue_symbol == 2'd3 && issue_tone == 3'd5) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_take) begin
      issue_phase <= phase + 2'd1;
      issue_symbol <= '0;
      issue_tone <= '0;
      pilot_read_bank <= done_count[1:0];
      pilot_read_address <= 8'd56 * {6'd0, done_count[3:2]} + 8'd20;
    end else if (granted) begin
      issue_phase <= issue_phase + 2'd1;
      if (issue_tone == 3'd5) begin
        issue_tone <= '0;
        issue_symbol <= issue_symbol + 2'd1;
      end else begin
        issue_tone <= issue_tone + 3'd1;
      end
      pilot_read_address <= pilot_read_address + address_step;
    end
  end

  // read pipeline
  logic       read_valid1;
  logic       read_valid2;
  logic [4:0] read_step1;
  logic [4:0] read_step2;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
    end else begin
      read_valid1 <= granted;
      read_valid2 <= read_valid1;
    end
  end

  always_ff @(posedge clk) begin
    read_step1 <= {issue_symbol, issue_tone};
    read_step2 <= read_step1;
  end

  // pilot tone
  // the tone is zero between pilots, so the rings keep their sums while they turn
  logic [1:0]  tone_symbol;
  logic [2:0]  tone_index;
  logic [1:0]  tone_position;
  logic [5:0]  tone_window;
  logic [1:0]  tone_bits;
  logic [39:0] tone_selected;

  logic [39:0] tone;
  logic        tone_sign0;
  logic        tone_sign1;
  logic        tone_first;
  logic        tone_final;

  assign tone_symbol = read_step2[4:3];
  assign tone_index = read_step2[2:0];
  assign tone_window = pair_bits[6*tone_symbol +: 6];
  assign tone_bits = tone_window[2*tone_index[2:1] +: 2];

  always_comb begin
    case (tone_index)
      3'd0, 3'd3: tone_position = 2'd0;
      3'd1, 3'd4: tone_position = 2'd1;
      default: tone_position = 2'd2;
    endcase
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0] read_words;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_words = tone_read_data;

  always_comb begin
    tone_selected = '0;
    for (int b = 0; b < 4; b++) begin
      for (int t = 0; t < 3; t++) begin
        if (read_valid2 && pilot_read_bank == 2'(b) && tone_position == 2'(t)) begin
          tone_selected = tone_selected | read_words[128*b + 40*t +: 40];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tone <= tone_selected;
    tone_sign0 <= tone_bits[0];
    tone_sign1 <= tone_bits[1];
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      tone_first <= 1'b0;
      tone_final <= 1'b0;
    end else begin
      tone_first <= read_valid2 && tone_symbol == 2'd0 && tone_index < 3'd4;
      tone_final <= read_valid2 && tone_symbol == 2'd3 && tone_index == 3'd5;
    end
  end

  // despreading rings
  // one ring of four sums per antenna and I or Q, turned every cycle. tone k
  // of a pair is added to element k mod 4. elements 0 and 2 take ports
  // 109/110, elements 1 and 3 ports 107/108. elements 0 and 1 hold the tones
  // whose cover of port 108 or 110 has the sign of the pair's first tone,
  // elements 2 and 3 the others.
  logic signed [13:0] ring [4][4];
  logic signed [13:0] ring_sum [4];
  logic signed [9:0]  tone_i [2];
  logic signed [9:0]  tone_q [2];

  function automatic logic signed [13:0] signed_term(input logic signed [9:0] value, input logic negate);
    return negate ? -14'(value) : 14'(value);
  endfunction

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      tone_i[a] = tone[20*a +: 10];
      tone_q[a] = tone[20*a + 10 +: 10];
      ring_sum[2*a] = (tone_first ? 14'sd0 : ring[2*a][0])
                    + signed_term(tone_i[a], tone_sign0)
                    + signed_term(tone_q[a], tone_sign1);
      ring_sum[2*a+1] = (tone_first ? 14'sd0 : ring[2*a+1][0])
                      + signed_term(tone_q[a], tone_sign0)
                      + signed_term(tone_i[a], !tone_sign1);
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      ring[u][0] <= ring[u][1];
      ring[u][1] <= ring[u][2];
      ring[u][2] <= ring[u][3];
      ring[u][3] <= ring_sum[u];
    end
  end

  // combining
  // from the cycle after the last tone, ring positions 0 and 2 hold elements
  // f and f + 2 (mod 4) at step f. steps 0 to 7 give the sums (ports 107, 109)
  // and steps 8 to 15 the differences (ports 108, 110), ports 109/110 and
  // 107/108 in turn, antenna 0 I and Q, then antenna 1.
  logic               combining;
  logic [3:0]         combine_step;
  logic signed [13:0] combine_first;
  logic signed [13:0] combine_second;
  logic               combine_swap;

  logic               total_valid;
  logic [3:0]         total_step;
  logic signed [14:0] total;

  logic [3:0]         combine_unit;

  always_comb begin
    combine_first = '0;
    combine_second = '0;
    for (int u = 0; u < 4; u++) begin
      if (combine_unit[u]) begin
        combine_first = combine_first | ring[u][0];
        combine_second = combine_second | ring[u][2];
      end
    end
  end

  assign combine_swap = combine_step[1] ^ pair_parity;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      combining <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      if (tone_final) begin
        combining <= 1'b1;
      end else if (combine_step == 4'd15) begin
        combining <= 1'b0;
      end
      total_valid <= combining;
    end
  end

  // one-hot unit select, to keep the decoder off the adder path
  always_ff @(posedge clk) begin
    if (tone_final) begin
      combine_step <= '0;
      combine_unit <= 4'b0001;
    end else begin
      combine_step <= combine_step + 4'd1;
      if (combine_step[0]) begin
        combine_unit <= {combine_unit[2:0], combine_unit[3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    total_step <= combine_step;
    if (!combine_step[3]) begin
      total <= 15'(combine_first) + 15'(combine_second);
    end else if (combine_swap) begin
      total <= 15'(combine_second) - 15'(combine_first);
    end else begin
      total <= 15'(combine_first) - 15'(combine_second);
    end
  end

  // total / 16, ties away from zero
  logic [10:0] estimate;
  logic        round_up;
  logic [10:0] estimate_shift [8];

  assign round_up = total[3] && (!total[14] || total[2:0] != 3'd0);
  assign estimate = total[14:4] + {10'd0, round_up};

  always_ff @(posedge clk) begin
    estimate_shift[0] <= estimate;
    for (int i = 1; i < 8; i++) begin
      estimate_shift[i] <= estimate_shift[i-1];
    end
  end

  // estimate bank writes
  logic write_pulse;
  logic write_odd;

  assign last_write = write_pulse && write_odd;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      write_pulse <= 1'b0;
    end else begin
      write_pulse <= total_valid && total_step[2:0] == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    write_odd <= total_step[3];
  end

  assign est_write = {write_pulse, write_pulse};
  assign est_write_address = {pair, write_odd};
  assign est_write_data0 = {2'b00, estimate_shift[0], estimate_shift[2], estimate_shift[4], estimate_shift[6]};
  assign est_write_data1 = {2'b00, estimate_shift[1], estimate_shift[3], estimate_shift[5], estimate_shift[7]};

endmodule
