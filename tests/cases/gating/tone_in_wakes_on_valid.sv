module tone_in (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic         tone_last,
  input  logic [119:0] tone_data,
  input  logic [2:0]   tone_carrier,
  input  logic [3:0]   tone_subframe,
  input  logic [2:0]   tone_frame,
  input  logic         cur_valid,
  input  logic [4:0]   cur_pair_count,
  output logic         stream_start,
  output logic         stream_start_next,
  output logic         stream_start_held,
  output logic         hold_claim,
  output logic         hold_claim_next,
  output logic [2:0]   hold_carrier,
  output logic [2:0]   stream_carrier,
  output logic [3:0]   stream_subframe,
  output logic [2:0]   stream_frame,
  output logic         tone_write,
  output logic [1:0]   tone_write_bank,
  output logic [7:0]   tone_write_address,
  output logic [119:0] tone_write_data,
  output logic         pair_written,
  output logic [3:0]   pair_written_index,
  output logic         stream_end,
  output logic         stream_end_next,
  output logic [9:0]   stream_beats,
  output logic [2:0]   stream_errors,
  input  logic         banks_free
);

  // pin capture
  // these flops load every cycle, without enable or reset, so that nothing
  // but a flop sits behind an input pin
  logic         capture_valid;
  logic         capture_ready;
  logic         capture_last;
  logic [119:0] capture_data;
  logic [2:0]   capture_carrier;
  logic [3:0]   capture_subframe;
  logic [2:0]   capture_frame;
  logic         ready_reg;

  assign tone_ready = ready_reg && !reset;

  always_ff @(posedge clk) begin
    capture_valid <= tone_valid;
    capture_ready <= tone_ready;
    capture_last <= tone_last;
    capture_data <= tone_data;
    capture_carrier <= tone_carrier;
    capture_subframe <= tone_subframe;
    capture_frame <= tone_frame;
  end

  logic taken;

  assign taken = capture_valid && capture_ready;

  // hold register
  // a taken beat is written to its bank from here, or waits here while the
  // banks still hold the previous stream
  logic         hold_last;
  logic [3:0]   hold_subframe;
  logic [2:0]   hold_frame;
  logic         hold_active;
  logic         hold_waiting;
  logic         busy;

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (taken || reset),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_last <= capture_last;
    tone_write_data <= capture_data;
    hold_carrier <= capture_carrier;
    hold_subframe <= capture_subframe;
    hold_frame <= capture_frame;
  end

  // stream state
  logic ending;
  logic busy_next;
  logic release_beat;
  logic activate;
  logic hold_waiting_next;
  logic stream_open;
  logic starting;

  assign ending = hold_active && hold_last;
  assign busy_next = (busy && !banks_free) || ending;
  assign release_beat = hold_waiting && !busy_next;
  assign activate = (taken && !busy_next) || release_beat;
  assign hold_waiting_next = (taken || hold_waiting) && busy_next;
  assign starting = activate && !stream_open;
  assign stream_start_next = starting;

  // a beat that waits is the first of the next stream, which takes the commit pending one cycle
  // later, as a stream does at stream_start
  assign hold_claim_next = taken && busy_next;

  // this copy raises ready only once a beat has been offered, as a port that
  // wakes up on tone_valid would, so the first beat after an idle gap waits a cycle
  // ready drops as soon as tone_last reaches the capture flops. the beat
  // taken in the cycle after it belongs to the next stream and waits in the
  // hold register.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_reg <= 1'b0;
      busy <= 1'b0;
      hold_active <= 1'b0;
      hold_waiting <= 1'b0;
      stream_open <= 1'b0;
      stream_start <= 1'b0;
      stream_start_held <= 1'b0;
      hold_claim <= 1'b0;
    end else begin
      // a released beat with tone_last ends its stream in the next cycle, so ready stays low
      ready_reg <= capture_valid && !busy_next && !hold_waiting_next && !(taken && capture_last) && !(release_beat && hold_last);
      busy <= busy_next;
      hold_active <= activate;
      hold_waiting <= hold_waiting_next;
      stream_open <= (stream_open && !ending) || activate;
      stream_start <= starting;
      stream_start_held <= starting && hold_waiting;
      hold_claim <= hold_claim_next;
    end
  end

  // stream fields, sampled with the first beat
  always_ff @(posedge clk) begin
    if (starting) begin
      if (hold_waiting) begin
        stream_carrier <= hold_carrier;
        stream_subframe <= hold_subframe;
        stream_frame <= hold_frame;
      end else begin
        stream_carrier <= capture_carrier;
        stream_subframe <= capture_subframe;
        stream_frame <= capture_frame;
      end
    end
  end

  // beat counters of the active beat
  logic [5:0] beat_in_pair;
  logic [4:0] pair_index;
  logic [9:0] beat_count;
  logic [7:0] write_address;
  logic       pair_complete;

  assign pair_complete = beat_in_pair == 6'd55;

  always_ff @(posedge clk) begin
    if (starting) begin
      beat_in_pair <= '0;
      pair_index <= '0;
      beat_count <= 10'd1;
      write_address <= '0;
    end else if (activate) begin
      beat_in_pair <= pair_complete ? 6'd0 : beat_in_pair + 6'd1;
      if (pair_complete && pair_index != 5'd31) begin
        pair_index <= pair_index + 5'd1;
      end
      if (beat_count != 10'd1023) begin
        beat_count <= beat_count + 10'd1;
      end
      if (pair_complete && pair_index[1:0] != 2'd3) begin
        write_address <= write_address - 8'd55;
      end else begin
        write_address <= write_address + 8'd1;
      end
    end
  end

  // bank write
  // the first beat is written before the new table is visible. it lies inside
  // the pair count of every legal table.
  assign tone_write = hold_active && (stream_start || (cur_valid && pair_index < cur_pair_count));
  assign tone_write_bank = pair_index[1:0];
  assign tone_write_address = write_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_written <= 1'b0;
    end else begin
      pair_written <= tone_write && pair_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (tone_write && pair_complete) begin
      pair_written_index <= pair_index[3:0];
    end
  end

  // stream end and error flags
  // the flags are taken one cycle after the last beat, so that a one-beat
  // stream is checked against the table its own stream_start applied
  logic        closing;
  logic [10:0] expected_beats;

  assign expected_beats = {cur_pair_count, 6'b0} - {3'b0, cur_pair_count, 3'b0};
  assign stream_beats = beat_count;
  assign stream_end_next = closing;

  always_ff @(posedge clk) begin
    if (reset) begin
      closing <= 1'b0;
      stream_end <= 1'b0;
      stream_errors <= '0;
    end else begin
      closing <= ending;
      stream_end <= closing;
      if (closing) begin
        stream_errors[2] <= !cur_valid && stream_carrier <= 3'd4;
        stream_errors[1] <= stream_carrier > 3'd4;
        stream_errors[0] <= cur_valid && {1'b0, beat_count} != expected_beats;
      end
    end
  end

endmodule
