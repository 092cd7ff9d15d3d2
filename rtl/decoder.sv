module decoder
  import epdcch_pkg::*;
(
  input  logic                     clk,
  // clk is gated from free_clk by a gate whose enable is clk_enable. The gates inside this unit take free_clk
  // and AND clk_enable into their own enables, so that every register is one gate below the free clock tree.
  input  logic                     free_clk,
  input  logic                     clk_enable,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     job_valid,
  output logic                     job_ready,
  input  logic                     job_done_only,
  input  logic                     job_final,
  input  logic [6:0]               job_k,
  input  logic [15:0]              job_tag,
  input  logic [1:0]               job_size_index,
  input  logic [3:0]               job_rnti_enable,
  input  logic                     job_ant_sel,
  input  logic [63:0]              job_rnti,
  input  logic [15:0]              job_done_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0]              job_done_status,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0]         acc_valid,
  input  logic [2*LANES-1:0][4:0]  acc_soft,
  input  logic                     acc_last,
  output logic                     res_valid,
  input  logic                     res_ready,
  output logic [63:0]              res_data,
  output logic [15:0]              res_tag,
  output logic                     decode_pulse,
  output logic                     decode_pulse_next,
  output logic                     hit_pulse,
  output logic                     hit_pulse_next,
  output logic                     busy
);

  typedef struct packed {
    logic        ant_sel;
    logic        final_job;
    logic [6:0]  k;
    logic [15:0] tag;
    logic [1:0]  size_index;
    logic [3:0]  rnti_enable;
    logic [63:0] rnti;
    logic [15:0] done_tag;
    logic [2:0]  errors;
    logic [9:0]  beats;
  } job_context_t;

  job_context_t job_context;
  job_context_t accumulate_context_q;
  job_context_t viterbi_context_q;
  job_context_t traceback_context_q;

  always_comb begin
    job_context.final_job = job_final;
    job_context.k = job_k;
    job_context.tag = job_tag;
    job_context.size_index = job_size_index;
    job_context.rnti_enable = job_rnti_enable;
    job_context.ant_sel = job_ant_sel;
    job_context.rnti = job_rnti;
    job_context.done_tag = job_done_tag;
    job_context.errors = job_done_status[27:25];
    job_context.beats = job_done_status[9:0];
  end

  // stage occupancy
  logic job_take;
  logic decode_take;
  logic pass_start;
  logic accumulate_full_q;
  logic accumulate_complete_q;
  logic accumulate_done_only_q;
  logic viterbi_full_q;

  assign job_take = job_valid && job_ready;
  assign decode_take = job_take && !job_done_only;
  assign pass_start = accumulate_full_q && accumulate_complete_q && !viterbi_full_q;

  // rate matching and register file
  logic                     read_valid;
  logic                     read_last;
  logic [6:0]               read_column;
  logic [2:0][5:0]          read_data;
  logic [1:0]               read_valid_q;
  logic [2*LANES-1:0]       acc_enable;
  logic [2*LANES-1:0][1:0]  acc_row;
  logic [2*LANES-1:0][6:0]  acc_column;
  logic                     matcher_busy;

  ratematch u_ratematch (
    .clk         (clk),
    .reset       (reset),
    .start       (decode_take),
    .k           (job_k),
    .acc_valid   (acc_valid),
    .acc_enable  (acc_enable),
    .acc_row     (acc_row),
    .acc_column  (acc_column),
    .run_start   (pass_start && !accumulate_done_only_q),
    .read_valid  (read_valid),
    .read_last   (read_last),
    .read_column (read_column),
    .busy        (matcher_busy)
  );

  softbit_rf u_softbit_rf (
    .clk         (clk),
    .free_clk    (free_clk),
    .clk_enable  (clk_enable),
    .reset       (reset),
    .scan_en     (scan_en),
    .clear       (decode_take),
    .acc_enable  (acc_enable),
    .acc_row     (acc_row),
    .acc_column  (acc_column),
    .acc_soft    (acc_soft),
    .read_enable (read_valid),
    .read_column (read_column),
    .read_data   (read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= '0;
    end else begin
      read_valid_q <= {read_valid_q[0], read_valid};
    end
  end

  // Job contexts are written once a decode, so they sit behind clock gates
  logic accumulate_clk;
  logic viterbi_context_clk;
  logic traceback_context_clk;

  clock_gate u_accumulate_gate (
    .clk      (free_clk),
    .enable   (clk_enable && (job_take || reset)),
    .scan_en  (scan_en),
    .gated_clk(accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulate_context_q <= job_context;
    accumulate_done_only_q <= job_done_only;
  end

  logic accumulate_full_next;
  logic accumulate_complete_next;
  logic accumulate_done_only_next;

  always_comb begin
    accumulate_full_next = accumulate_full_q;
    accumulate_complete_next = accumulate_complete_q;
    if (job_take) begin
      accumulate_full_next = 1'b1;
      accumulate_complete_next = job_done_only;
    end else if (pass_start) begin
      accumulate_full_next = 1'b0;
      accumulate_complete_next = 1'b0;
    end else if (acc_valid[0] && acc_last) begin
      accumulate_complete_next = 1'b1;
    end
  end

  assign accumulate_done_only_next = job_take ? job_done_only : accumulate_done_only_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_full_q <= 1'b0;
      accumulate_complete_q <= 1'b0;
    end else begin
      accumulate_full_q <= accumulate_full_next;
      accumulate_complete_q <= accumulate_complete_next;
    end
  end

  // The register file is free for the next job once the last Viterbi read
  // has been issued, which is before the pass ends.
  always_ff @(posedge clk) begin
    if (reset) begin
      job_ready <= 1'b0;
    end else begin
      job_ready <= !job_take
                && !(accumulate_full_q && !pass_start)
                && !(matcher_busy && !read_last);
    end
  end

  // Viterbi stage
  logic        viterbi_done;
  logic [5:0]  viterbi_best;
  logic        viterbi_finished_q;
  logic [5:0]  viterbi_best_q;
  logic        viterbi_bank_q;
  logic        viterbi_done_only_q;
  logic        next_bank_q;
  logic        survivor_write;
  logic [6:0]  survivor_address;
  logic [63:0] survivor_data;
  logic        handoff;
  logic        traceback_idle;
  logic [2:0]  room;
  logic [1:0]  room_needed;

  // viterbi pass
  logic viterbi_start;
  logic viterbi_busy;
  logic viterbi_clock_enable;
  logic viterbi_clock_enable_q;
  logic viterbi_clk;
  logic viterbi_full_next;
  logic viterbi_finished_next;
  logic pass_start_next;

  assign viterbi_start = pass_start && !accumulate_done_only_q;
  assign viterbi_clock_enable = reset || viterbi_start || read_valid_q[1] || viterbi_busy;
  assign pass_start_next = accumulate_full_next && accumulate_complete_next && !viterbi_full_next;

  always_ff @(posedge clk) begin
    viterbi_clock_enable_q <= viterbi_clock_enable || (pass_start_next && !accumulate_done_only_next) || read_valid_q[0];
  end

  clock_gate u_viterbi_clock_gate (
    .clk      (free_clk),
    .enable   (clk_enable && (viterbi_clock_enable_q || reset)),
    .scan_en  (scan_en),
    .gated_clk(viterbi_clk)
  );

  viterbi u_viterbi (
    .clk             (viterbi_clk),
    .free_clk        (free_clk),
    .clk_enable      (clk_enable && (viterbi_clock_enable_q || reset)),
    .reset           (reset),
    .scan_en         (scan_en),
    .start           (viterbi_start),
    .k               (accumulate_context_q.k),
    .entry_valid     (read_valid_q[1]),
    .entries         (read_data),
    .survivor_write  (survivor_write),
    .survivor_address(survivor_address),
    .survivor_data   (survivor_data),
    .done            (viterbi_done),
    .best_state      (viterbi_best),
    .busy            (viterbi_busy)
  );

  // A decode goes to traceback only when the result FIFO can take its hit
  // and, for the last decode of a stream, the done record.
  assign room_needed = !viterbi_done_only_q && viterbi_context_q.final_job ? 2'd2 : 2'd1;
  assign handoff = viterbi_full_q && viterbi_finished_q && traceback_idle && room >= {1'b0, room_needed};

  clock_gate u_viterbi_context_gate (
    .clk      (free_clk),
    .enable   (clk_enable && (pass_start || reset)),
    .scan_en  (scan_en),
    .gated_clk(viterbi_context_clk)
  );

  always_ff @(posedge viterbi_context_clk) begin
    viterbi_context_q <= accumulate_context_q;
    viterbi_done_only_q <= accumulate_done_only_q;
    viterbi_bank_q <= next_bank_q;
  end

  always_ff @(posedge clk) begin
    if (viterbi_done) begin
      viterbi_best_q <= viterbi_best;
    end
  end

  always_comb begin
    viterbi_full_next = viterbi_full_q;
    viterbi_finished_next = viterbi_finished_q;
    if (pass_start) begin
      viterbi_full_next = 1'b1;
      viterbi_finished_next = accumulate_done_only_q;
    end else if (handoff) begin
      viterbi_full_next = 1'b0;
      viterbi_finished_next = 1'b0;
    end else if (viterbi_done) begin
      viterbi_finished_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      viterbi_full_q <= 1'b0;
      viterbi_finished_q <= 1'b0;
      next_bank_q <= 1'b0;
    end else begin
      viterbi_full_q <= viterbi_full_next;
      viterbi_finished_q <= viterbi_finished_next;
      if (pass_start && !accumulate_done_only_q) begin
        next_bank_q <= !next_bank_q;
      end
    end
  end

  // traceback stage
  typedef enum logic [1:0] {
    TRACE_IDLE,
    TRACE_DECODE,
    TRACE_DONE
  } trace_state_t;

  trace_state_t trace_state_q;
  trace_state_t trace_state_next;
  logic         traceback_bank_q;
  logic         trace_start_q;
  logic         trace_start_next;
  logic         trace_bit_valid_next;
  logic         result_valid_next;
  logic         trace_read;
  logic [6:0]   trace_address;
  logic [63:0]  trace_data;
  logic         trace_bit_valid;
  logic         trace_bit;
  logic         result_valid;
  logic         hit;
  logic [1:0]   rnti_index;
  logic         masked;
  logic         both;
  logic [55:0]  payload;

  assign traceback_idle = trace_state_q == TRACE_IDLE;

  logic traceback_busy;
  logic traceback_busy_next;
  logic traceback_clock_enable;
  logic traceback_clock_enable_q;
  logic traceback_clk;

  assign traceback_clock_enable = reset || trace_start_q || traceback_busy;

  always_ff @(posedge clk) begin
    traceback_clock_enable_q <= reset || trace_start_next || traceback_busy_next;
  end

  clock_gate u_traceback_clock_gate (
    .clk      (free_clk),
    .enable   (clk_enable && (traceback_clock_enable_q || reset)),
    .scan_en  (scan_en),
    .gated_clk(traceback_clk)
  );

  traceback u_traceback (
    .clk           (traceback_clk),
    .reset         (reset),
    .start         (trace_start_q),
    .k             (traceback_context_q.k),
    .best_state    (viterbi_best_q),
    .read_enable   (trace_read),
    .read_address  (trace_address),
    .read_data     (trace_data),
    .bit_valid     (trace_bit_valid),
    .bit_valid_next(trace_bit_valid_next),
    .bit_value     (trace_bit),
    .busy          (traceback_busy),
    .busy_next     (traceback_busy_next)
  );

  logic crc_check_busy;
  logic crc_check_busy_next;
  logic crc_check_clock_enable;
  logic crc_check_clock_enable_q;
  logic crc_check_clk;

  assign crc_check_clock_enable = reset || trace_start_q || trace_bit_valid || crc_check_busy;

  always_ff @(posedge clk) begin
    crc_check_clock_enable_q <= reset || trace_start_next || trace_bit_valid_next || crc_check_busy_next;
  end

  clock_gate u_crc_check_clock_gate (
    .clk      (free_clk),
    .enable   (clk_enable && (crc_check_clock_enable_q || reset)),
    .scan_en  (scan_en),
    .gated_clk(crc_check_clk)
  );

  crc_check u_crc_check (
    .clk              (crc_check_clk),
    .reset            (reset),
    .start            (trace_start_q),
    .k                (traceback_context_q.k),
    .rnti_enable      (traceback_context_q.rnti_enable),
    .rnti             (traceback_context_q.rnti),
    .mask_enable      (traceback_context_q.ant_sel && traceback_context_q.size_index == 2'd0),
    .bit_valid        (trace_bit_valid),
    .bit_value        (trace_bit),
    .result_valid     (result_valid),
    .result_valid_next(result_valid_next),
    .hit              (hit),
    .rnti_index       (rnti_index),
    .masked           (masked),
    .both             (both),
    .payload          (payload),
    .busy             (crc_check_busy),
    .busy_next        (crc_check_busy_next)
  );

  clock_gate u_traceback_context_gate (
    .clk      (free_clk),
    .enable   (clk_enable && (handoff || reset)),
    .scan_en  (scan_en),
    .gated_clk(traceback_context_clk)
  );

  always_ff @(posedge traceback_context_clk) begin
    traceback_context_q <= viterbi_context_q;
    traceback_bank_q <= viterbi_bank_q;
  end

  assign trace_start_next = handoff && !viterbi_done_only_q;

  always_comb begin
    trace_state_next = trace_state_q;
    case (trace_state_q)
      TRACE_IDLE: begin
        if (handoff && viterbi_done_only_q) begin
          trace_state_next = TRACE_DONE;
        end else if (handoff) begin
          trace_state_next = TRACE_DECODE;
        end
      end
      TRACE_DECODE: begin
        if (result_valid && traceback_context_q.final_job) begin
          trace_state_next = TRACE_DONE;
        end else if (result_valid) begin
          trace_state_next = TRACE_IDLE;
        end
      end
      default: begin
        trace_state_next = TRACE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      trace_start_q <= 1'b0;
      trace_state_q <= TRACE_IDLE;
    end else begin
      trace_start_q <= trace_start_next;
      trace_state_q <= trace_state_next;
    end
  end

  // survivor banks
  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0][6:0]   bank_address;
  logic [1:0][63:0]  bank_read_data;

  for (genvar b = 0; b < 2; b++) begin : u_surv_bank
    assign bank_write[b] = survivor_write && viterbi_bank_q == 1'(b);
    assign bank_enable[b] = bank_write[b] || (trace_read && traceback_bank_q == 1'(b));
    assign bank_address[b] = bank_write[b] ? survivor_address : trace_address;

    sram_128x64 u_sram (
      .clk       (clk),
      .free_clk  (free_clk),
      .clk_enable(clk_enable),
      .reset     (reset),
      .scan_en   (scan_en),
      .enable    (bank_enable[b]),
      .write     (bank_write[b]),
      .address   (bank_address[b]),
      .write_data(survivor_data),
      .read_data (bank_read_data[b])
    );
  end

  assign trace_data = bank_read_data[traceback_bank_q];

  // records and stream counts
  logic        decode_result;
  logic        push;
  logic [79:0] push_record;
  logic [8:0]  stream_decodes_q;
  logic [5:0]  stream_hits_q;

  assign decode_result = trace_state_q == TRACE_DECODE && result_valid;
  assign decode_pulse_next = decode_result;
  assign hit_pulse_next = decode_result && hit;
  assign push = (decode_result && hit) || trace_state_q == TRACE_DONE;

  always_comb begin
    if (trace_state_q == TRACE_DONE) begin
      push_record = {traceback_context_q.done_tag, 36'd0, traceback_context_q.errors,
                     stream_hits_q, stream_decodes_q, traceback_context_q.beats};
    end else begin
      push_record = {traceback_context_q.tag, rnti_index, traceback_context_q.size_index,
                     2'd0, both, masked, payload};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_decodes_q <= '0;
      stream_hits_q <= '0;
      decode_pulse <= 1'b0;
      hit_pulse <= 1'b0;
    end else begin
      if (trace_state_q == TRACE_DONE) begin
        stream_decodes_q <= '0;
        stream_hits_q <= '0;
      end else if (decode_result) begin
        stream_decodes_q <= stream_decodes_q + 9'd1;
        if (hit && stream_hits_q != 6'd63) begin
          stream_hits_q <= stream_hits_q + 6'd1;
        end
      end
      decode_pulse <= decode_pulse_next;
      hit_pulse <= hit_pulse_next;
    end
  end

  logic result_out_busy;
  logic result_out_clock_enable;
  logic result_out_clock_enable_next;
  logic result_out_clock_enable_q;
  logic result_out_clk;

  // a record held by res_ready keeps the gate open, so port_valid_q falls on the edge that takes it
  assign result_out_clock_enable = reset || handoff || decode_result || trace_state_q == TRACE_DONE || result_out_busy;

  // the next handoff is taken without its room test. room is short only while records wait at the port, and the
  // gate is open then anyway.
  assign result_out_clock_enable_next = result_out_clock_enable
                                     || (viterbi_full_next && viterbi_finished_next && trace_state_next == TRACE_IDLE)
                                     || (trace_state_next == TRACE_DECODE && result_valid_next)
                                     || trace_state_next == TRACE_DONE;

  always_ff @(posedge clk) begin
    result_out_clock_enable_q <= result_out_clock_enable_next;
  end

  clock_gate u_result_out_clock_gate (
    .clk      (free_clk),
    .enable   (clk_enable && (result_out_clock_enable_q || reset)),
    .scan_en  (scan_en),
    .gated_clk(result_out_clk)
  );

  result_out u_result_out (
    .clk          (result_out_clk),
    .free_clk     (free_clk),
    .clk_enable   (clk_enable && (result_out_clock_enable_q || reset)),
    .reset        (reset),
    .scan_en      (scan_en),
    .reserve      (handoff),
    .reserve_count(room_needed),
    .release_slot (decode_result && !hit),
    .room         (room),
    .push         (push),
    .push_record  (push_record),
    .res_ready    (res_ready),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_tag      (res_tag),
    .busy         (result_out_busy)
  );

  // group enable
  // Each inner group's enable is covered: the Viterbi start comes with accumulate_full_q, handoff with
  // viterbi_full_q, decode_result with trace_state_q, and trace_bit_valid with the traceback's busy. job_ready
  // rises in the first cycle after reset and after each pass, so its low state counts as work.
  assign busy = !job_ready || accumulate_full_q || viterbi_full_q || trace_state_q != TRACE_IDLE || trace_start_q
             || decode_pulse || hit_pulse || read_valid_q != '0 || matcher_busy
             || viterbi_busy || traceback_busy || crc_check_busy || result_out_busy;

endmodule
