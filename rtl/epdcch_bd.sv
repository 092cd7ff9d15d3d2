module epdcch_bd
  import epdcch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic         tone_last,
  input  logic [119:0] tone_data,
  input  logic [2:0]   tone_carrier,
  input  logic [3:0]   tone_subframe,
  input  logic [2:0]   tone_frame,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic [15:0]  res_tag,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // resets
  logic reset;
  logic preset;

  reset_sync u_rst_clk (
    .clk      (clk),
    .reset_n  (rst_n),
    .test_mode(test_mode),
    .reset    (reset)
  );

  reset_sync u_rst_pclk (
    .clk      (pclk),
    .reset_n  (presetn),
    .test_mode(test_mode),
    .reset    (preset)
  );

  // register access
  logic        reg_request;
  logic        reg_request_next;
  logic        reg_write;
  logic [11:2] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_response;
  logic [31:0] reg_read_data;
  logic        reg_error;

  apb_bridge u_apb (
    .pclk            (pclk),
    .preset          (preset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr[11:2]),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .reset           (reset),
    .reg_request     (reg_request),
    .reg_request_next(reg_request_next),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_response    (reg_response),
    .reg_read_data   (reg_read_data),
    .reg_error       (reg_error),
    .scan_en         (scan_en)
  );

  // current table
  logic          cur_valid;
  logic [4:0]    cur_pair_count;
  logic [2:0]    cur_start_symbol;
  logic [1:0]    cur_crs_ports;
  logic [2:0]    cur_crs_shift;
  logic [4:0]    cur_softbit_shift;
  logic [5:0]    cur_size0;
  logic [5:0]    cur_size1;
  logic [5:0]    cur_size2;
  logic [1:0]    cur_size_count;
  logic [1:0]    cur_set_enable;
  logic [1:0]    cur_set_distributed;
  logic [8:0]    cur_data_id0;
  logic [8:0]    cur_data_id1;
  logic [8:0]    cur_dmrs_id0;
  logic [8:0]    cur_dmrs_id1;
  logic [23:0]   cur_cand0;
  logic [23:0]   cur_cand1;
  logic [15:0]   cur_c_rnti;
  logic [3:0]    cur_rnti_enable;
  logic          cur_ant_sel;
  logic [63:0]   cur_rnti;
  logic [30:0]   cur_csi_nzp;
  logic [30:0]   cur_csi_zp;
  logic [15:0]   cur_sync_pairs;
  logic [16*7-1:0] cur_pair_prb;
  logic [15:0]   cur_pair_set;

  // stream events
  logic        stream_start;
  logic        stream_start_next;
  logic        stream_start_held;
  logic        hold_claim;
  logic        hold_claim_next;
  logic [2:0]  hold_carrier;
  logic [2:0]  stream_carrier;
  logic [3:0]  stream_subframe;
  logic [2:0]  stream_frame;
  logic        stream_end;
  logic        stream_end_next;
  logic [9:0]  stream_beats;
  logic [2:0]  stream_errors;
  logic        pair_written;
  logic [3:0]  pair_written_index;
  logic        est_done;
  logic        est_done_next;
  logic        banks_free;

  // counters and status
  logic stall_pulse;
  logic stall_pulse_next;
  logic decode_pulse;
  logic decode_pulse_next;
  logic hit_pulse;
  logic hit_pulse_next;
  logic search_busy;

  config_regs u_config (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .reg_request        (reg_request),
    .reg_request_next   (reg_request_next),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_response       (reg_response),
    .reg_read_data      (reg_read_data),
    .reg_error          (reg_error),
    .stream_start       (stream_start),
    .stream_start_next  (stream_start_next),
    .stream_start_held  (stream_start_held),
    .stream_carrier     (stream_carrier),
    .hold_claim         (hold_claim),
    .hold_claim_next    (hold_claim_next),
    .hold_carrier       (hold_carrier),
    .stall_pulse        (stall_pulse),
    .stall_pulse_next   (stall_pulse_next),
    .decode_pulse       (decode_pulse),
    .decode_pulse_next  (decode_pulse_next),
    .hit_pulse          (hit_pulse),
    .hit_pulse_next     (hit_pulse_next),
    .search_busy        (search_busy),
    .cur_valid          (cur_valid),
    .cur_pair_count     (cur_pair_count),
    .cur_start_symbol   (cur_start_symbol),
    .cur_crs_ports      (cur_crs_ports),
    .cur_crs_shift      (cur_crs_shift),
    .cur_softbit_shift  (cur_softbit_shift),
    .cur_size0          (cur_size0),
    .cur_size1          (cur_size1),
    .cur_size2          (cur_size2),
    .cur_size_count     (cur_size_count),
    .cur_set_enable     (cur_set_enable),
    .cur_set_distributed(cur_set_distributed),
    .cur_data_id0       (cur_data_id0),
    .cur_data_id1       (cur_data_id1),
    .cur_dmrs_id0       (cur_dmrs_id0),
    .cur_dmrs_id1       (cur_dmrs_id1),
    .cur_cand0          (cur_cand0),
    .cur_cand1          (cur_cand1),
    .cur_c_rnti         (cur_c_rnti),
    .cur_rnti_enable    (cur_rnti_enable),
    .cur_ant_sel        (cur_ant_sel),
    .cur_rnti           (cur_rnti),
    .cur_csi_nzp        (cur_csi_nzp),
    .cur_csi_zp         (cur_csi_zp),
    .cur_sync_pairs     (cur_sync_pairs),
    .cur_pair_prb       (cur_pair_prb),
    .cur_pair_set       (cur_pair_set)
  );

  // tone input
  logic         tone_write;
  logic [1:0]   tone_write_bank;
  logic [7:0]   tone_write_address;
  logic [119:0] tone_write_data;

  tone_in u_tone_in (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .tone_valid        (tone_valid),
    .tone_ready        (tone_ready),
    .tone_last         (tone_last),
    .tone_data         (tone_data),
    .tone_carrier      (tone_carrier),
    .tone_subframe     (tone_subframe),
    .tone_frame        (tone_frame),
    .cur_valid         (cur_valid),
    .cur_pair_count    (cur_pair_count),
    .stream_start      (stream_start),
    .stream_start_next (stream_start_next),
    .stream_start_held (stream_start_held),
    .hold_claim        (hold_claim),
    .hold_claim_next   (hold_claim_next),
    .hold_carrier      (hold_carrier),
    .stream_carrier    (stream_carrier),
    .stream_subframe   (stream_subframe),
    .stream_frame      (stream_frame),
    .tone_write        (tone_write),
    .tone_write_bank   (tone_write_bank),
    .tone_write_address(tone_write_address),
    .tone_write_data   (tone_write_data),
    .pair_written      (pair_written),
    .pair_written_index(pair_written_index),
    .stream_end        (stream_end),
    .stream_end_next   (stream_end_next),
    .stream_beats      (stream_beats),
    .stream_errors     (stream_errors),
    .banks_free        (banks_free)
  );

  // tone bank readers
  logic [3:0][127:0] tone_read_data;
  logic              pilot_read;
  logic [1:0]        pilot_read_bank;
  logic [7:0]        pilot_read_address;
  logic              pilot_grant;
  logic [3:0]        gather_read;
  logic [3:0][7:0]   gather_read_address;

  // estimate banks
  logic [1:0]        est_write;
  logic [4:0]        est_write_address;
  // bits 45:44 of an estimate word are always zero and are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0]       est_write_data0;
  logic [45:0]       est_write_data1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]        est_read;
  logic [1:0][4:0]   est_read_address;
  logic [45:0]       est_read_data0;
  logic [45:0]       est_read_data1;
  logic [1:0][43:0]  est_bank_read;

  // pilot estimation
  logic pilot_busy;
  logic pilot_clock_enable;
  logic pilot_clock_enable_q;
  logic pilot_clk;

  assign pilot_clock_enable = reset || stream_start || pilot_busy;

  always_ff @(posedge clk) begin
    pilot_clock_enable_q <= pilot_clock_enable || stream_start_next;
  end

  clock_gate u_pilot_clock_gate (
    .clk      (clk),
    .enable   (pilot_clock_enable_q || reset),
    .scan_en  (scan_en),
    .gated_clk(pilot_clk)
  );

  pilot_est u_pilot (
    .clk               (pilot_clk),
    .reset             (reset),
    .stream_start      (stream_start),
    .stream_subframe   (stream_subframe),
    .stream_end        (stream_end),
    .stream_errors     (stream_errors),
    .pair_written      (pair_written),
    .pair_written_index(pair_written_index),
    .cur_pair_count    (cur_pair_count),
    .cur_pair_prb      (cur_pair_prb),
    .cur_pair_set      (cur_pair_set),
    .cur_dmrs_id0      (cur_dmrs_id0),
    .cur_dmrs_id1      (cur_dmrs_id1),
    .pilot_read        (pilot_read),
    .pilot_read_bank   (pilot_read_bank),
    .pilot_read_address(pilot_read_address),
    .pilot_grant       (pilot_grant),
    .tone_read_data    (tone_read_data),
    .est_write         (est_write),
    .est_write_address (est_write_address),
    .est_write_data0   (est_write_data0),
    .est_write_data1   (est_write_data1),
    .est_done          (est_done),
    .est_done_next     (est_done_next),
    .busy              (pilot_busy)
  );

  // decode jobs and soft bits
  logic          job_valid;
  logic          job_valid_next;
  logic          job_ready;
  logic          job_done_only;
  logic          job_final;
  logic [6:0]    job_k;
  logic [15:0]   job_tag;
  logic [1:0]    job_size_index;
  logic [3:0]    job_rnti_enable;
  logic          job_ant_sel;
  logic [63:0]   job_rnti;
  logic [15:0]   job_done_tag;
  logic [27:0]   job_done_status;
  logic [LANES-1:0]        acc_valid;
  logic [LANES-1:0]        acc_valid_next;
  logic [2*LANES-1:0][4:0] acc_soft;
  logic                    acc_last;

  // gather and lanes
  logic gather_busy;
  logic gather_clock_enable;
  logic gather_clock_enable_q;
  logic gather_clk;

  assign gather_clock_enable = reset || stream_start || stream_end || est_done || gather_busy;

  always_ff @(posedge clk) begin
    gather_clock_enable_q <= gather_clock_enable || stream_start_next || stream_end_next || est_done_next;
  end

  clock_gate u_gather_clock_gate (
    .clk      (clk),
    .enable   (gather_clock_enable_q || reset),
    .scan_en  (scan_en),
    .gated_clk(gather_clk)
  );

  gather u_gather (
    .clk                (gather_clk),
    .free_clk           (clk),
    .clk_enable         (gather_clock_enable_q || reset),
    .reset              (reset),
    .scan_en            (scan_en),
    .stream_start       (stream_start),
    .stream_carrier     (stream_carrier),
    .stream_subframe    (stream_subframe),
    .stream_frame       (stream_frame),
    .stream_end         (stream_end),
    .stream_beats       (stream_beats),
    .stream_errors      (stream_errors),
    .est_done           (est_done),
    .cur_valid          (cur_valid),
    .cur_pair_count     (cur_pair_count),
    .cur_start_symbol   (cur_start_symbol),
    .cur_crs_ports      (cur_crs_ports),
    .cur_crs_shift      (cur_crs_shift),
    .cur_softbit_shift  (cur_softbit_shift),
    .cur_size0          (cur_size0),
    .cur_size1          (cur_size1),
    .cur_size2          (cur_size2),
    .cur_size_count     (cur_size_count),
    .cur_set_enable     (cur_set_enable),
    .cur_set_distributed(cur_set_distributed),
    .cur_data_id0       (cur_data_id0),
    .cur_data_id1       (cur_data_id1),
    .cur_cand0          (cur_cand0),
    .cur_cand1          (cur_cand1),
    .cur_c_rnti         (cur_c_rnti),
    .cur_rnti_enable    (cur_rnti_enable),
    .cur_ant_sel        (cur_ant_sel),
    .cur_rnti           (cur_rnti),
    .cur_csi_nzp        (cur_csi_nzp),
    .cur_csi_zp         (cur_csi_zp),
    .cur_sync_pairs     (cur_sync_pairs),
    .cur_pair_prb       (cur_pair_prb),
    .cur_pair_set       (cur_pair_set),
    .gather_read        (gather_read),
    .gather_read_address(gather_read_address),
    .tone_read_data     (tone_read_data),
    .est_read           (est_read),
    .est_read_address   (est_read_address),
    .est_read_data0     (est_read_data0),
    .est_read_data1     (est_read_data1),
    .banks_free         (banks_free),
    .stall_pulse        (stall_pulse),
    .stall_pulse_next   (stall_pulse_next),
    .search_busy        (search_busy),
    .job_valid          (job_valid),
    .job_valid_next     (job_valid_next),
    .job_ready          (job_ready),
    .job_done_only      (job_done_only),
    .job_final          (job_final),
    .job_k              (job_k),
    .job_tag            (job_tag),
    .job_size_index     (job_size_index),
    .job_rnti_enable    (job_rnti_enable),
    .job_ant_sel        (job_ant_sel),
    .job_rnti           (job_rnti),
    .job_done_tag       (job_done_tag),
    .job_done_status    (job_done_status),
    .acc_valid          (acc_valid),
    .acc_valid_next     (acc_valid_next),
    .acc_soft           (acc_soft),
    .acc_last           (acc_last),
    .busy               (gather_busy)
  );

  // decoder
  logic decoder_busy;
  logic decoder_clock_enable;
  logic decoder_clock_enable_q;
  logic decoder_clk;

  assign decoder_clock_enable = reset || job_valid || acc_valid != '0 || decoder_busy;

  always_ff @(posedge clk) begin
    decoder_clock_enable_q <= decoder_clock_enable || job_valid_next || acc_valid_next != '0;
  end

  clock_gate u_decoder_clock_gate (
    .clk      (clk),
    .enable   (decoder_clock_enable_q || reset),
    .scan_en  (scan_en),
    .gated_clk(decoder_clk)
  );

  decoder u_decoder (
    .clk              (decoder_clk),
    .free_clk         (clk),
    .clk_enable       (decoder_clock_enable_q || reset),
    .reset            (reset),
    .scan_en          (scan_en),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_done_only    (job_done_only),
    .job_final        (job_final),
    .job_k            (job_k),
    .job_tag          (job_tag),
    .job_size_index   (job_size_index),
    .job_rnti_enable  (job_rnti_enable),
    .job_ant_sel      (job_ant_sel),
    .job_rnti         (job_rnti),
    .job_done_tag     (job_done_tag),
    .job_done_status  (job_done_status),
    .acc_valid        (acc_valid),
    .acc_soft         (acc_soft),
    .acc_last         (acc_last),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .res_tag          (res_tag),
    .decode_pulse     (decode_pulse),
    .decode_pulse_next(decode_pulse_next),
    .hit_pulse        (hit_pulse),
    .hit_pulse_next   (hit_pulse_next),
    .busy             (decoder_busy)
  );

  // tone banks, tone_in write before pilot_est read before gather read
  assign pilot_grant = pilot_read && !(tone_write && tone_write_bank == pilot_read_bank);

  for (genvar bank = 0; bank < 4; bank++) begin : u_tone_bank
    logic         tone_hit;
    logic         pilot_hit;
    logic         enable;
    logic [7:0]   address;
    logic [119:0] read_data;

    assign tone_hit = tone_write && tone_write_bank == bank;
    assign pilot_hit = pilot_read && pilot_read_bank == bank;
    assign enable = tone_hit || pilot_hit || gather_read[bank];

    always_comb begin
      if (tone_hit) begin
        address = tone_write_address;
      end else if (pilot_hit) begin
        address = pilot_read_address;
      end else begin
        address = gather_read_address[bank];
      end
    end

    sram_256x128 u_sram (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .enable    (enable),
      .write     (tone_hit),
      .address   (address),
      .write_data(tone_write_data),
      .read_data (read_data)
    );

    assign tone_read_data[bank] = {8'b0, read_data};
  end

  // estimate banks, pilot_est write before gather read
  for (genvar bank = 0; bank < 2; bank++) begin : u_est_bank
    logic [4:0]  address;
    logic [43:0] write_data;

    assign address = est_write[bank] ? est_write_address : est_read_address[bank];
    assign write_data = bank == 0 ? est_write_data0[43:0] : est_write_data1[43:0];

    sram_32x46 u_sram (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .enable    (est_write[bank] || est_read[bank]),
      .write     (est_write[bank]),
      .address   (address),
      .write_data(write_data),
      .read_data (est_bank_read[bank])
    );
  end

  assign est_read_data0 = {2'b0, est_bank_read[0]};
  assign est_read_data1 = {2'b0, est_bank_read[1]};

endmodule
