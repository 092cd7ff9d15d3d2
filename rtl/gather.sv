module gather (
  input  logic         clk,
  // clk is gated from free_clk by a gate whose enable is clk_enable. The gates inside this unit take free_clk
  // and AND clk_enable into their own enables, so that every register is one gate below the free clock tree.
  input  logic         free_clk,
  input  logic         clk_enable,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         stream_start,
  input  logic         stream_end,
  input  logic [2:0]   stream_errors,
  input  logic [9:0]   stream_beats,
  input  logic [2:0]   stream_carrier,
  input  logic [3:0]   stream_subframe,
  input  logic [2:0]   stream_frame,
  input  logic         est_done,

  input  logic         cur_valid,
  input  logic [4:0]   cur_pair_count,
  input  logic [2:0]   cur_start_symbol,
  input  logic [1:0]   cur_crs_ports,
  input  logic [2:0]   cur_crs_shift,
  input  logic [4:0]   cur_softbit_shift,
  input  logic [5:0]   cur_size0,
  input  logic [5:0]   cur_size1,
  input  logic [5:0]   cur_size2,
  input  logic [1:0]   cur_size_count,
  input  logic [1:0]   cur_set_enable,
  input  logic [1:0]   cur_set_distributed,
  input  logic [8:0]   cur_data_id0,
  input  logic [8:0]   cur_data_id1,
  input  logic [23:0]  cur_cand0,
  input  logic [23:0]  cur_cand1,
  input  logic [15:0]  cur_c_rnti,
  input  logic [3:0]   cur_rnti_enable,
  input  logic         cur_ant_sel,
  input  logic [63:0]  cur_rnti,
  input  logic [30:0]  cur_csi_nzp,
  input  logic [30:0]  cur_csi_zp,
  input  logic [15:0]  cur_sync_pairs,
  input  logic [111:0] cur_pair_prb,
  input  logic [15:0]  cur_pair_set,

  output logic [3:0]   gather_read,
  output logic [31:0]  gather_read_address,
  input  logic [511:0] tone_read_data,

  output logic [1:0]   est_read,
  output logic [9:0]   est_read_address,
  input  logic [45:0]  est_read_data0,
  input  logic [45:0]  est_read_data1,

  output logic         banks_free,
  output logic         stall_pulse,
  output logic         stall_pulse_next,
  output logic         search_busy,

  output logic         job_valid,
  output logic         job_valid_next,
  input  logic         job_ready,
  output logic         job_done_only,
  output logic         job_final,
  output logic [6:0]   job_k,
  output logic [15:0]  job_tag,
  output logic [1:0]   job_size_index,
  output logic [3:0]   job_rnti_enable,
  output logic         job_ant_sel,
  output logic [63:0]  job_rnti,
  output logic [15:0]  job_done_tag,
  output logic [27:0]  job_done_status,

  output logic [1:0]   acc_valid,
  output logic [1:0]   acc_valid_next,
  output logic [19:0]  acc_soft,
  output logic         acc_last,

  output logic         busy
);

  localparam int QUEUE_BITS = 3;
  localparam int QUEUE_DEPTH = 1 << QUEUE_BITS;
  localparam int QUEUE_ROWS = QUEUE_DEPTH / 2;

  logic [150:0] unused_inputs;

  assign unused_inputs = {tone_read_data[511:504], tone_read_data[383:376], tone_read_data[255:248], tone_read_data[127:120],
                          est_read_data0[45:44], est_read_data1[45:44], cur_csi_nzp[23], cur_csi_zp[23], cur_valid, cur_pair_prb};

  // stream sequencing
  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    SEARCH,
    REPORT
  } phase_t;

  phase_t      phase;
  logic        estimates_ready;
  logic        search_start;
  logic        table_start;
  logic [2:0]  search_carrier;
  logic [3:0]  search_subframe;
  logic [2:0]  done_frame;
  logic [4:0]  search_shift;
  logic [19:0] search_csi;
  logic        search_decodes;
  logic        search_finished;
  logic        job_taken;

  // CSI-RS presence in this subframe
  function automatic logic csi_present(input logic [2:0] period, input logic [6:0] offset, input logic [2:0] frame, input logic [3:0] subframe);
    logic [6:0] position;
    case (period)
      3'd0: position = (subframe >= 4'd5) ? 7'(subframe - 4'd5) : 7'(subframe);
      3'd1: position = 7'(subframe);
      3'd2: position = 7'(frame[0] * 4'd10) + 7'(subframe);
      3'd3: position = 7'(frame[1:0] * 5'd10) + 7'(subframe);
      default: position = 7'(frame * 7'd10) + 7'(subframe);
    endcase
    csi_present = (position == offset);
  endfunction

  assign search_start = (phase == IDLE) && stream_end && (stream_errors == 3'b0);

  // the current table is valid one cycle after stream_start, so planning starts then
  always_ff @(posedge clk) begin
    if (reset) begin
      table_start <= 1'b0;
    end else begin
      table_start <= stream_start;
    end
  end

  assign job_taken = job_valid && job_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      estimates_ready <= 1'b0;
    end else begin
      if (est_done) begin
        estimates_ready <= 1'b1;
      end
      case (phase)
        IDLE: begin
          if (stream_end) begin
            phase <= (stream_errors == 3'b0) ? PREPARE : REPORT;
          end
        end
        PREPARE: begin
          if (estimates_ready) begin
            phase <= SEARCH;
            estimates_ready <= 1'b0;
          end
        end
        SEARCH: begin
          if (search_finished) begin
            phase <= search_decodes ? IDLE : REPORT;
          end
        end
        default: begin
          if (job_taken) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  assign job_done_tag = {2'b01, search_carrier, search_subframe, done_frame, 4'b0};

  always_ff @(posedge clk) begin
    if ((phase == IDLE) && stream_end) begin
      search_carrier <= stream_carrier;
      search_subframe <= stream_subframe;
      done_frame <= stream_frame;
      job_done_status <= {stream_errors, 6'b0, 9'b0, stream_beats};
    end
    if (search_start) begin
      search_shift <= cur_softbit_shift;
    end
    if (table_start) begin
      search_csi <= (csi_present(cur_csi_nzp[22:20], cur_csi_nzp[30:24], stream_frame, stream_subframe) ? cur_csi_nzp[19:0] : 20'b0) |
                    (csi_present(cur_csi_zp[22:20], cur_csi_zp[30:24], stream_frame, stream_subframe) ? cur_csi_zp[19:0] : 20'b0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      banks_free <= 1'b0;
    end else begin
      banks_free <= ((phase == SEARCH) && search_finished && search_decodes) || ((phase == REPORT) && job_taken);
    end
  end

  assign search_busy = (phase != IDLE);

  // candidate planning
  logic        plan_valid;
  logic        plan_exhausted;
  logic        plan_set;
  logic [2:0]  plan_level;
  logic [2:0]  plan_candidate;
  logic        plan_distributed;
  logic [3:0]  plan_slots;
  logic [31:0] plan_pairs;
  logic [31:0] plan_ereg_high;
  logic [3:0]  plan_ereg_low;
  logic [1:0]  plan_port;
  logic [3:0]  plan_last_symbol;
  logic        plan_take;
  logic        planning;

  search_space u_search_space (
    .clk              (clk),
    .reset            (reset),
    .start            (table_start),
    .subframe         (stream_subframe),
    .pair_count       (cur_pair_count),
    .pair_set         (cur_pair_set),
    .set_enable       (cur_set_enable),
    .set_distributed  (cur_set_distributed),
    .cand0            (cur_cand0),
    .cand1            (cur_cand1),
    .c_rnti           (cur_c_rnti),
    .sync_pairs       (cur_sync_pairs),
    .start_symbol     (cur_start_symbol),
    .crs_ports        (cur_crs_ports),
    .crs_shift        (cur_crs_shift),
    .csi_mask         (search_csi),
    .take             (plan_take),
    .plan_valid       (plan_valid),
    .plan_exhausted   (plan_exhausted),
    .plan_set         (plan_set),
    .plan_level       (plan_level),
    .plan_candidate   (plan_candidate),
    .plan_distributed (plan_distributed),
    .plan_slots       (plan_slots),
    .plan_pairs       (plan_pairs),
    .plan_ereg_high   (plan_ereg_high),
    .plan_ereg_low    (plan_ereg_low),
    .plan_port        (plan_port),
    .plan_last_symbol (plan_last_symbol),
    .busy             (planning)
  );

  // candidate in service
  logic        candidate_valid;
  logic        candidate_set;
  logic [2:0]  candidate_level;
  logic [2:0]  candidate_index;
  logic        candidate_distributed;
  logic [3:0]  candidate_slots;
  logic [31:0] candidate_pairs;
  logic [31:0] candidate_ereg_high;
  logic [3:0]  candidate_ereg_low;
  logic [1:0]  candidate_port;
  logic [3:0]  candidate_last_symbol;
  logic [1:0]  jobs_issued;
  logic [1:0]  jobs_read;
  logic        candidate_done;
  logic        cache_loaded;
  logic        cache_loading;
  logic [3:0]  cache_slot;
  logic        cache_request;

  logic        issue_active;
  logic        issue_end;
  logic        reader_active;
  logic        reader_finish;
  logic        gold_ready;
  logic        gold_load;
  logic        final_known;
  logic        present_job;

  assign candidate_done = candidate_valid && (jobs_issued == cur_size_count) && (jobs_read == cur_size_count) && !job_valid;
  assign plan_take = (phase == SEARCH) && !candidate_valid && plan_valid;
  assign search_finished = !candidate_valid && !plan_valid && plan_exhausted;

  logic candidate_valid_next;

  assign candidate_valid_next = plan_take || (candidate_valid && !candidate_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= candidate_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_take) begin
      candidate_set <= plan_set;
      candidate_level <= plan_level;
      candidate_index <= plan_candidate;
      candidate_distributed <= plan_distributed;
      candidate_slots <= plan_slots;
      candidate_pairs <= plan_pairs;
      candidate_ereg_high <= plan_ereg_high;
      candidate_ereg_low <= plan_ereg_low;
      candidate_port <= plan_port;
      candidate_last_symbol <= plan_last_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_take) begin
      jobs_issued <= '0;
      jobs_read <= '0;
    end else begin
      if (job_taken && !job_done_only) begin
        jobs_issued <= jobs_issued + 2'd1;
      end
      if (reader_finish) begin
        jobs_read <= jobs_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      search_decodes <= 1'b0;
    end else if (job_taken && !job_done_only) begin
      search_decodes <= 1'b1;
    end
  end

  // estimate cache load
  // the load waits until the previous job has issued its last element, because issue reads the cache directly
  logic [2:0] cache_pipe_valid;
  logic [2:0] cache_pipe_slot [3];
  logic       cache_pipe_port_high [3];
  logic       cache_pipe_distributed [3];

  logic cache_loaded_next;

  assign cache_loaded_next = !plan_take && (cache_loaded || (cache_loading && !cache_request && cache_pipe_valid == 3'b0));

  always_ff @(posedge clk) begin
    if (reset || plan_take) begin
      cache_loaded <= 1'b0;
      cache_loading <= 1'b0;
    end else if (candidate_valid && !cache_loaded && !cache_loading && !issue_active) begin
      cache_loading <= 1'b1;
      cache_slot <= '0;
    end else if (cache_loading) begin
      if (cache_request) begin
        cache_slot <= cache_slot + 4'd1;
      end
      if (!cache_request && cache_pipe_valid == 3'b0) begin
        cache_loading <= 1'b0;
        cache_loaded <= 1'b1;
      end
    end
  end

  assign cache_request = cache_loading && (cache_slot < candidate_slots);

  always_ff @(posedge clk) begin
    if (reset) begin
      est_read <= '0;
      cache_pipe_valid <= '0;
    end else begin
      est_read[0] <= cache_request && (candidate_distributed || !candidate_port[1]);
      est_read[1] <= cache_request && (candidate_distributed || candidate_port[1]);
      cache_pipe_valid <= {cache_pipe_valid[1:0], cache_request};
    end
  end

  always_ff @(posedge clk) begin
    est_read_address <= {2{candidate_pairs[4*cache_slot[2:0] +: 4], candidate_port[0] && !candidate_distributed}};
    cache_pipe_slot[0] <= cache_slot[2:0];
    cache_pipe_port_high[0] <= candidate_port[1];
    cache_pipe_distributed[0] <= candidate_distributed;
    for (int s = 1; s < 3; s++) begin
      cache_pipe_slot[s] <= cache_pipe_slot[s-1];
      cache_pipe_port_high[s] <= cache_pipe_port_high[s-1];
      cache_pipe_distributed[s] <= cache_pipe_distributed[s-1];
    end
  end

  logic [43:0] cache_port0;
  logic [87:0] cache_entry [8];

  assign cache_port0 = (cache_pipe_port_high[2] && !cache_pipe_distributed[2]) ? est_read_data1[43:0] : est_read_data0[43:0];

  for (genvar k = 0; k < 8; k++) begin : u_cache
    logic        gated_clk;
    logic [87:0] entry;

    clock_gate u_gate (
      .clk       (free_clk),
      .enable    (clk_enable && (reset || (cache_pipe_valid[2] && cache_pipe_slot[2] == 3'(k)))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= {est_read_data1[43:0], cache_port0};
    end

    assign cache_entry[k] = entry;
  end

  // job hand-over
  logic [1:0] last_size;

  assign last_size = cur_size_count - 2'd1;
  assign final_known = (jobs_issued != last_size) || plan_valid || plan_exhausted;
  assign present_job = (phase == SEARCH) && candidate_valid && cache_loaded && !job_valid && !issue_active &&
                       (jobs_issued != cur_size_count) && gold_ready && final_known;
  assign gold_load = present_job;

  assign job_valid_next = !job_taken && (job_valid || present_job || phase == REPORT);

  always_ff @(posedge clk) begin
    if (reset) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= job_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (present_job) begin
      job_done_only <= 1'b0;
      job_final <= (jobs_issued == last_size) && !plan_valid;
      job_size_index <= jobs_issued;
      case (jobs_issued)
        2'd0: job_k <= {1'b0, cur_size0} + 7'd16;
        2'd1: job_k <= {1'b0, cur_size1} + 7'd16;
        default: job_k <= {1'b0, cur_size2} + 7'd16;
      endcase
      job_tag <= {2'b00, search_carrier, search_subframe, candidate_set, candidate_level, candidate_index};
      job_rnti_enable <= cur_rnti_enable;
      job_ant_sel <= cur_ant_sel;
      job_rnti <= cur_rnti;
    end else if (phase == REPORT && !job_valid) begin
      job_done_only <= 1'b1;
      job_final <= 1'b1;
    end
  end

  logic issue_active_next;

  assign issue_active_next = (job_taken && !job_done_only) || (issue_active && !issue_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_active <= 1'b0;
    end else begin
      issue_active <= issue_active_next;
    end
  end

  // tone reader
  logic [3:0]  reader_symbol;
  logic [95:0] reader_vector;
  logic [11:0] reader_port;
  logic [3:0]  mask_symbol;
  logic [11:0] mask_data;
  logic [47:0] mask_ereg;
  logic [11:0] mask_port_odd;
  logic [95:0] symbol_vector;
  logic        reader_start;
  logic [QUEUE_BITS:0] reserved;
  logic [1:0]  picks;
  logic [1:0]  pops;

  assign mask_symbol = reader_active ? reader_symbol + 4'd1 : {1'b0, cur_start_symbol};

  symbol_mask u_symbol_mask (
    .symbol       (mask_symbol),
    .start_symbol (cur_start_symbol),
    .crs_ports    (cur_crs_ports),
    .crs_shift    (cur_crs_shift),
    .csi_mask     (search_csi),
    .data         (mask_data),
    .ereg         (mask_ereg),
    .port_odd     (mask_port_odd)
  );

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int sc = 0; sc < 12; sc++) begin
        symbol_vector[12*k + sc] = mask_data[sc] && candidate_ereg_low[mask_ereg[4*sc +: 2]] &&
                                   candidate_ereg_high[4*k + 32'(mask_ereg[4*sc + 2 +: 2])];
      end
    end
  end

  logic [31:0] words;
  logic [31:0] one_before;
  logic [31:0] two_before;
  logic [31:0] first_word;
  logic [31:0] second_word;
  logic        has_one;
  logic        has_two;
  logic        has_three;
  logic [1:0]  first_bank;
  logic [1:0]  second_bank;
  logic [2:0]  first_slot;
  logic [2:0]  second_slot;
  logic [1:0]  first_index;
  logic [1:0]  second_index;
  logic        pick_first;
  logic        pick_second;
  logic        reader_empty;
  logic [95:0] picked_bits;
  logic [5:0]  row [4];

  // saturating count of earlier words as a log-depth prefix, to keep the pick loop short
  logic [31:0] prefix_one [6];
  logic [31:0] prefix_two [6];
  logic [31:0] prefix_three [6];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      words[i] = |reader_vector[3*i +: 3];
    end
    prefix_one[0] = words;
    prefix_two[0] = '0;
    prefix_three[0] = '0;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (i >= (1 << level)) begin
          prefix_one[level+1][i] = prefix_one[level][i] | prefix_one[level][i - (1 << level)];
          prefix_two[level+1][i] = prefix_two[level][i] | prefix_two[level][i - (1 << level)] |
                                   (prefix_one[level][i] & prefix_one[level][i - (1 << level)]);
          prefix_three[level+1][i] = prefix_three[level][i] | prefix_three[level][i - (1 << level)] |
                                     (prefix_two[level][i] & prefix_one[level][i - (1 << level)]) |
                                     (prefix_one[level][i] & prefix_two[level][i - (1 << level)]);
        end else begin
          prefix_one[level+1][i] = prefix_one[level][i];
          prefix_two[level+1][i] = prefix_two[level][i];
          prefix_three[level+1][i] = prefix_three[level][i];
        end
      end
    end
    one_before = {prefix_one[5][30:0], 1'b0};
    two_before = {prefix_two[5][30:0], 1'b0};
    first_word = words & ~one_before;
    second_word = words & one_before & ~two_before;
    has_one = prefix_one[5][31];
    has_two = prefix_two[5][31];
    has_three = prefix_three[5][31];

    first_bank = '0;
    second_bank = '0;
    first_slot = '0;
    second_slot = '0;
    first_index = '0;
    second_index = '0;
    for (int i = 0; i < 32; i++) begin
      if (first_word[i]) begin
        first_bank = first_bank | candidate_pairs[4*(i/4) +: 2];
        first_slot = first_slot | 3'(i/4);
        first_index = first_index | 2'(i%4);
      end
      if (second_word[i]) begin
        second_bank = second_bank | candidate_pairs[4*(i/4) +: 2];
        second_slot = second_slot | 3'(i/4);
        second_index = second_index | 2'(i%4);
      end
    end
  end

  // reserved counts queued and in-flight words, so a read always finds a free entry
  assign pick_first = reader_active && has_one && (reserved < (QUEUE_BITS+1)'(QUEUE_DEPTH));
  assign pick_second = pick_first && has_two && (second_bank != first_bank) && (reserved < (QUEUE_BITS+1)'(QUEUE_DEPTH - 1));
  assign reader_empty = !has_one || (pick_first && !has_two) || (pick_second && !has_three);
  assign reader_finish = reader_active && reader_empty && (reader_symbol == candidate_last_symbol);
  assign reader_start = (phase == SEARCH) && candidate_valid && !reader_active && (jobs_read != cur_size_count);
  assign picks = 2'(pick_first) + 2'(pick_second);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      picked_bits[3*i +: 3] = {3{(pick_first && first_word[i]) || (pick_second && second_word[i])}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reader_active <= 1'b0;
    end else if (reader_start) begin
      reader_active <= 1'b1;
    end else if (reader_finish) begin
      reader_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reader_start || (reader_active && reader_empty)) begin
      reader_symbol <= mask_symbol;
      reader_vector <= symbol_vector;
      reader_port <= candidate_distributed ? mask_port_odd : 12'b0;
    end else begin
      reader_vector <= reader_vector & ~picked_bits;
    end
  end

  // word address 56 * (pair / 4) + 4 * symbol + word
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      row[x] = 6'(14 * x) + {2'b0, reader_symbol};
    end
  end

  logic [7:0] first_address;
  logic [7:0] second_address;

  assign first_address = {row[candidate_pairs[4*first_slot + 2 +: 2]], first_index};
  assign second_address = {row[candidate_pairs[4*second_slot + 2 +: 2]], second_index};

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_read <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        gather_read[b] <= (pick_first && first_bank == 2'(b)) || (pick_second && second_bank == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      gather_read_address[8*b +: 8] <= (pick_first && first_bank == 2'(b)) ? first_address : second_address;
    end
  end

  // word tags along the read latency
  typedef struct packed {
    logic [2:0] slot;
    logic [2:0] mask;
    logic [2:0] port;
    logic       last;
  } word_tag_t;

  logic [1:0]  tag_valid [3];
  logic [1:0]  bank_first [3];
  logic [1:0]  bank_second [3];
  word_tag_t   tag_first [3];
  word_tag_t   tag_second [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 3; s++) begin
        tag_valid[s] <= '0;
      end
    end else begin
      tag_valid[0] <= {pick_second, pick_first};
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_first[0] <= '{slot: first_slot, mask: reader_vector[12*first_slot + 3*first_index +: 3],
                      port: reader_port[3*first_index +: 3], last: reader_finish && !pick_second};
    tag_second[0] <= '{slot: second_slot, mask: reader_vector[12*second_slot + 3*second_index +: 3],
                       port: reader_port[3*second_index +: 3], last: reader_finish};
    bank_first[0] <= first_bank;
    bank_second[0] <= second_bank;
    bank_first[1] <= bank_first[0];
    bank_second[1] <= bank_second[0];
    bank_first[2] <= bank_first[1];
    bank_second[2] <= bank_second[1];
    tag_first[1] <= tag_first[0];
    tag_first[2] <= tag_first[1];
    tag_second[1] <= tag_second[0];
    tag_second[2] <= tag_second[1];
  end

  // word queue
  // even and odd entries are kept apart so that each half takes at most one word a cycle and needs no write select
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0]   queue_count;
  logic         even_write;
  logic         odd_write;
  logic [QUEUE_BITS-2:0] even_row;
  logic [QUEUE_BITS-2:0] odd_row;
  word_tag_t    even_tag;
  word_tag_t    odd_tag;
  logic [1:0]   even_bank;
  logic [1:0]   odd_bank;
  logic [119:0] even_data;
  logic [119:0] odd_data;
  logic [1:0]   pushes;
  logic [119:0] even_word [QUEUE_ROWS];
  logic [119:0] odd_word [QUEUE_ROWS];
  word_tag_t    even_word_tag [QUEUE_ROWS];
  word_tag_t    odd_word_tag [QUEUE_ROWS];

  always_comb begin
    even_write = queue_tail[0] ? tag_valid[2][1] : tag_valid[2][0];
    odd_write = queue_tail[0] ? tag_valid[2][0] : tag_valid[2][1];
    even_tag = queue_tail[0] ? tag_second[2] : tag_first[2];
    odd_tag = queue_tail[0] ? tag_first[2] : tag_second[2];
    even_row = queue_tail[QUEUE_BITS-1:1] + (QUEUE_BITS-1)'(queue_tail[0]);
    odd_row = queue_tail[QUEUE_BITS-1:1];
    even_bank = queue_tail[0] ? bank_second[2] : bank_first[2];
    odd_bank = queue_tail[0] ? bank_first[2] : bank_second[2];
    even_data = tone_read_data[128*even_bank +: 120];
    odd_data = tone_read_data[128*odd_bank +: 120];
    pushes = 2'(tag_valid[2][0]) + 2'(tag_valid[2][1]);
  end

  for (genvar r = 0; r < QUEUE_ROWS; r++) begin : u_queue
    logic even_clk;
    logic odd_clk;

    clock_gate u_even_gate (
      .clk       (free_clk),
      .enable    (clk_enable && (reset || (even_write && even_row == (QUEUE_BITS-1)'(r)))),
      .scan_en   (scan_en),
      .gated_clk (even_clk)
    );

    clock_gate u_odd_gate (
      .clk       (free_clk),
      .enable    (clk_enable && (reset || (odd_write && odd_row == (QUEUE_BITS-1)'(r)))),
      .scan_en   (scan_en),
      .gated_clk (odd_clk)
    );

    logic [119:0] even_entry;
    logic [119:0] odd_entry;
    word_tag_t    even_entry_tag;
    word_tag_t    odd_entry_tag;

    always_ff @(posedge even_clk) begin
      even_entry <= even_data;
      even_entry_tag <= even_tag;
    end

    always_ff @(posedge odd_clk) begin
      odd_entry <= odd_data;
      odd_entry_tag <= odd_tag;
    end

    assign even_word[r] = even_entry;
    assign odd_word[r] = odd_entry;
    assign even_word_tag[r] = even_entry_tag;
    assign odd_word_tag[r] = odd_entry_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      reserved <= '0;
    end else begin
      queue_tail <= queue_tail + QUEUE_BITS'(pushes);
      queue_head <= queue_head + QUEUE_BITS'(pops);
      queue_count <= queue_count + (QUEUE_BITS+1)'(pushes) - (QUEUE_BITS+1)'(pops);
      reserved <= reserved + (QUEUE_BITS+1)'(picks) - (QUEUE_BITS+1)'(pops);
    end
  end

  // element issue
  logic [QUEUE_BITS-2:0] head_row;
  logic [119:0] head_word;
  logic [119:0] next_word;
  word_tag_t    head_tag;
  word_tag_t    next_tag;
  logic         head_present;
  logic         next_present;
  logic [2:0]   taken;
  logic [2:0]   head_left;
  logic [2:0]   first_tone;
  logic [2:0]   head_rest;
  logic [2:0]   second_tone;
  logic [2:0]   next_rest;
  logic         second_in_head;
  logic         issue_first;
  logic         issue_second;
  logic         first_last;
  logic         second_last;
  logic         pop_head;
  logic         pop_next;
  logic [39:0]  first_data;
  logic [39:0]  second_data;
  logic [2:0]   second_slot_issue;
  logic         first_port;
  logic         second_port;
  logic [3:0]   gold_bits;

  function automatic logic [2:0] lowest(input logic [2:0] bits);
    lowest = bits & (~bits + 3'd1);
  endfunction

  always_comb begin
    head_row = queue_head[QUEUE_BITS-1:1];
    head_word = queue_head[0] ? odd_word[head_row] : even_word[head_row];
    head_tag = queue_head[0] ? odd_word_tag[head_row] : even_word_tag[head_row];
    next_word = queue_head[0] ? even_word[head_row + 1'b1] : odd_word[head_row];
    next_tag = queue_head[0] ? even_word_tag[head_row + 1'b1] : odd_word_tag[head_row];
    head_present = (queue_count != '0);
    next_present = (queue_count > (QUEUE_BITS+1)'(1));

    head_left = head_tag.mask & ~taken;
    first_tone = lowest(head_left);
    head_rest = head_left & ~first_tone;
    issue_first = issue_active && head_present;
    first_last = head_tag.last && (head_rest == 3'b0);

    second_in_head = (head_rest != 3'b0);
    second_tone = second_in_head ? lowest(head_rest) : lowest(next_tag.mask);
    next_rest = next_tag.mask & ~second_tone;
    issue_second = issue_first && !first_last && (second_in_head || (!head_tag.last && next_present));
    second_last = second_in_head ? (head_tag.last && (head_rest & ~second_tone) == 3'b0) : (next_tag.last && next_rest == 3'b0);

    pop_head = issue_first && ((head_rest == 3'b0) || (issue_second && second_in_head && (head_rest & ~second_tone) == 3'b0));
    pop_next = issue_second && !second_in_head && (next_rest == 3'b0);
    pops = 2'(pop_head) + 2'(pop_next);
    issue_end = (issue_first && first_last) || (issue_second && second_last);

    first_data = '0;
    second_data = '0;
    first_port = 1'b0;
    second_port = 1'b0;
    for (int t = 0; t < 3; t++) begin
      if (first_tone[t]) begin
        first_data = first_data | head_word[40*t +: 40];
        first_port = first_port | head_tag.port[t];
      end
      if (second_tone[t]) begin
        second_data = second_data | (second_in_head ? head_word[40*t +: 40] : next_word[40*t +: 40]);
        second_port = second_port | (second_in_head ? head_tag.port[t] : next_tag.port[t]);
      end
    end
    second_slot_issue = second_in_head ? head_tag.slot : next_tag.slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= '0;
    end else if (pop_head) begin
      taken <= (issue_second && !second_in_head && !pop_next) ? second_tone : 3'b0;
    end else if (issue_first) begin
      taken <= taken | first_tone | ((issue_second && second_in_head) ? second_tone : 3'b0);
    end
  end

  assign stall_pulse_next = issue_active && !issue_second && !(issue_first && first_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      stall_pulse <= 1'b0;
    end else begin
      stall_pulse <= stall_pulse_next;
    end
  end

  // scrambling sequence
  // the sequence moves only at table_start, at a job's load and while elements issue. the load can come only while a
  // candidate has its estimates and no job is presented, which keeps the enable on registered terms.
  logic gold_busy;
  logic gold_busy_next;
  logic gold_clock_enable;
  logic gold_clock_enable_next;
  logic gold_clock_enable_q;
  logic gold_clk;

  assign gold_clock_enable = reset || table_start || gold_busy || issue_active || (candidate_valid && cache_loaded && !job_valid);

  assign gold_clock_enable_next = reset || stream_start || gold_busy_next || issue_active_next
                               || (candidate_valid_next && cache_loaded_next && !job_valid_next);

  always_ff @(posedge clk) begin
    gold_clock_enable_q <= gold_clock_enable_next;
  end

  clock_gate u_gold_clock_gate (
    .clk      (free_clk),
    .enable   (clk_enable && (gold_clock_enable_q || reset)),
    .scan_en  (scan_en),
    .gated_clk(gold_clk)
  );

  gold_seq u_gold_seq (
    .clk             (gold_clk),
    .reset           (reset),
    .cur_data_id0    (cur_data_id0),
    .cur_data_id1    (cur_data_id1),
    .stream_subframe (stream_subframe),
    .gold_start      (table_start),
    .gold_ready      (gold_ready),
    .gold_load       (gold_load),
    .gold_set        (candidate_set),
    .gold_advance    (2'(issue_first) + 2'(issue_second)),
    .gold_bits       (gold_bits),
    .busy            (gold_busy),
    .busy_next       (gold_busy_next)
  );

  // lane inputs
  logic [1:0]  lane_valid;
  logic [1:0]  lane_last;
  logic [39:0] lane_tone [2];
  logic [43:0] lane_est [2];
  logic [1:0]  lane_scramble [2];
  logic [1:0]  lane_valid_next;

  assign lane_valid_next = {issue_second, issue_first};

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
      lane_last <= '0;
    end else begin
      lane_valid <= lane_valid_next;
      lane_last <= {second_last && issue_second, first_last && issue_first};
    end
  end

  // The lane inputs load only while a job issues, so the lanes' multipliers do not follow the queue head between
  // jobs.
  logic issue_clk;

  clock_gate u_issue_gate (
    .clk      (free_clk),
    .enable   (clk_enable && (issue_active || reset)),
    .scan_en  (scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    lane_tone[0] <= first_data;
    lane_tone[1] <= second_data;
    lane_est[0] <= cache_entry[head_tag.slot][44*first_port +: 44];
    lane_est[1] <= cache_entry[second_slot_issue][44*second_port +: 44];
    lane_scramble[0] <= gold_bits[1:0];
    lane_scramble[1] <= gold_bits[3:2];
  end

  // lanes
  logic [1:0] soft_last;
  logic [1:0] lane_busy;
  logic [1:0] lane_busy_next;
  logic [1:0] lanes_clock_enable;

  for (genvar i = 0; i < 2; i++) begin : u_lane
    logic lane_clock_enable;
    logic lane_clock_enable_q;
    logic lane_clk;

    assign lane_clock_enable = reset || lane_valid[i] || lane_busy[i];
    assign lanes_clock_enable[i] = lane_clock_enable;

    always_ff @(posedge clk) begin
      lane_clock_enable_q <= reset || lane_valid_next[i] || lane_busy_next[i];
    end

    clock_gate u_lane_clock_gate (
      .clk      (free_clk),
      .enable   (clk_enable && (lane_clock_enable_q || reset)),
      .scan_en  (scan_en),
      .gated_clk(lane_clk)
    );

    lane u_lane (
      .clk             (lane_clk),
      .reset           (reset),
      .valid           (lane_valid[i]),
      .last            (lane_last[i]),
      .tone            (lane_tone[i]),
      .est             (lane_est[i]),
      .scramble        (lane_scramble[i]),
      .shift           (search_shift),
      .soft_valid      (acc_valid[i]),
      .soft_valid_next (acc_valid_next[i]),
      .soft_last       (soft_last[i]),
      .soft_even       (acc_soft[10*i +: 5]),
      .soft_odd        (acc_soft[10*i + 5 +: 5]),
      .busy            (lane_busy[i]),
      .busy_next       (lane_busy_next[i])
    );
  end

  assign acc_last = |soft_last;

  // group enable
  // Every registered valid, pulse and read output stays in the enable until it is back at zero, so that it never
  // holds at 1 under a closed gate. The issue, queue and lanes drain after the search has returned to IDLE.
  assign busy = table_start || (phase != IDLE) || job_valid || planning || banks_free || stall_pulse
             || cache_loading || (cache_pipe_valid != '0) || (est_read != '0)
             || reader_active || (gather_read != '0) || (tag_valid[0] != '0) || (tag_valid[1] != '0) || (tag_valid[2] != '0)
             || (queue_count != '0) || issue_active || (lane_valid != '0)
             || (lanes_clock_enable != '0) || gold_clock_enable;

endmodule
