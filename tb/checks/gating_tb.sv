`timescale 1ns / 1ps

module gating_tb;

  localparam int APB_DEPTH = 4096;
  localparam int TONE_DEPTH = 32768;
  localparam int RECORD_DEPTH = 4096;
  localparam real PCLK_PERIOD = 10.0;
  localparam real APB_SKEW = 2.0;
  localparam real RESET_NS = 80.0;
  localparam int APB_TIMEOUT = 400;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int HOLD_CYCLES = 1000;
  localparam int DRAIN_CYCLES = 2000;
  localparam int ERROR_LIMIT = 20;

  // run options
  string case_name = "backtoback";
  string case_root = "tests/cases";
  int idle_cycles = 6000;
  real period_ns = 1.01725;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.217;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // design
  logic rst_n = 1'b0;
  logic tone_valid = 1'b0;
  wire tone_ready;
  logic tone_last = 1'b0;
  logic [119:0] tone_data = '0;
  logic [2:0] tone_carrier = '0;
  logic [3:0] tone_subframe = '0;
  logic [2:0] tone_frame = '0;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [63:0] res_data;
  wire [15:0] res_tag;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  epdcch_bd dut (
    .clk(clk),
    .rst_n(rst_n),
    .tone_valid(tone_valid),
    .tone_ready(tone_ready),
    .tone_last(tone_last),
    .tone_data(tone_data),
    .tone_carrier(tone_carrier),
    .tone_subframe(tone_subframe),
    .tone_frame(tone_frame),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_tag(res_tag),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= ERROR_LIMIT) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  // case and progress
  logic [51:0] apb_list [APB_DEPTH];
  logic [143:0] tone_list [TONE_DEPTH];
  logic [79:0] record_list [RECORD_DEPTH];
  int tone_count = 0;
  int stream_count = 0;
  int record_count = 0;
  int apb_index = 0;
  int streams_allowed = 0;
  bit apb_done = 1'b0;
  int beats_taken = 0;
  int streams_sent = 0;
  bit tones_done = 1'b0;
  int records_taken = 0;
  int done_taken = 0;
  int held_takes = 0;
  bit hold_done = 1'b0;
  logic [15:0] held_tag = '0;
  logic [63:0] held_data = '0;

  // checks start once rst_n has been low for eight clk cycles, so that nothing is judged before the reset has acted
  bit armed = 1'b0;
  int edges_in_reset = 0;
  longint cycle = 0;
  longint progress_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    edges_in_reset <= rst_n ? 0 : edges_in_reset + 1;
    if (!rst_n && edges_in_reset >= 8) armed <= 1'b1;
    if (!finished && cycle - progress_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles (apb op %0d, beats %0d of %0d, records %0d of %0d)",
                     WATCHDOG_CYCLES, apb_index, beats_taken, tone_count, records_taken, record_count));
      finish_run();
    end
    if (!finished && errors > ERROR_LIMIT) finish_run();
  end

  initial begin
    #400us;
    fail("time limit of 400 us reached");
    finish_run();
  end

  // case data
  task automatic load_case();
    string folder = {case_root, "/", case_name, "/"};
    int index;

    for (index = 0; index < APB_DEPTH; index++) apb_list[index] = {4'hF, 48'h0};
    for (index = 0; index < TONE_DEPTH; index++) tone_list[index] = {1'b0, 12'hFFF, 131'h0};
    for (index = 0; index < RECORD_DEPTH; index++) record_list[index] = {16'hC000, 64'h0};
    $readmemh({folder, "apb.hex"}, apb_list);
    $readmemh({folder, "tones.hex"}, tone_list);
    $readmemh({folder, "records.hex"}, record_list);

    for (index = 0; index < APB_DEPTH; index++) begin
      if (apb_list[index][51:48] > 4'd7) begin
        fail($sformatf("%sapb.hex: entry %0d is missing or has no op", folder, index));
        break;
      end
      if (apb_list[index][51:48] == 4'd0) break;
    end

    for (index = 0; index < TONE_DEPTH && !tone_list[index][143]; index++) begin
      if (tone_list[index][142:131] != 12'h0) break;
      tone_count++;
      if (tone_list[index][120]) stream_count++;
    end
    if (index == TONE_DEPTH || tone_list[index][142:131] != 12'h0)
      fail($sformatf("%stones.hex: entry %0d is missing or malformed", folder, index));
    else if (index > 0 && !tone_list[index - 1][120])
      fail($sformatf("%stones.hex: the last stream has no tone_last", folder));

    for (index = 0; index < RECORD_DEPTH && record_list[index][79:64] != 16'hFFFF; index++) begin
      if (record_list[index][79:78] > 2'b01) break;
      record_count++;
    end
    if (index == RECORD_DEPTH || record_list[index][79:64] != 16'hFFFF)
      fail($sformatf("%srecords.hex: entry %0d is missing or malformed", folder, index));
    else if (record_count == 0 || record_list[record_count - 1][79:78] != 2'b01)
      fail($sformatf("%srecords.hex: the case does not end with a done record", folder));
    if (stream_count < 2) fail($sformatf("case %s has %0d streams, at least two are needed", case_name, stream_count));

    $display("case %s: %0d streams, %0d beats, %0d records", case_name, stream_count, tone_count, record_count);
  endtask

  // apb master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit completed);
    read_data = '0;
    error = 1'b0;
    completed = 1'b0;
    @(posedge pclk);
    #(APB_SKEW);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;

    @(posedge pclk);
    #(APB_SKEW);
    apb_penable = 1'b1;

    for (int waited = 0; ; waited++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      if (waited == APB_TIMEOUT) begin
        fail($sformatf("apb %s of %03h never completed", write ? "write" : "read", address));
        break;
      end
    end

    read_data = apb_prdata;
    error = apb_pslverr;
    completed = apb_pready === 1'b1;
    #(APB_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // register list of the case
  task automatic run_apb_list();
    logic [3:0] op;
    logic [11:0] address;
    logic [31:0] data, read_data;
    bit error, completed;
    for (apb_index = 0; apb_index < APB_DEPTH; apb_index++) begin
      op = apb_list[apb_index][51:48];
      address = apb_list[apb_index][47:36];
      data = apb_list[apb_index][31:0];
      if (op == 4'd0) break;
      if (op >= 4'd1 && op <= 4'd4) begin
        apb_transfer(op == 4'd1 || op == 4'd3, address, data, read_data, error, completed);
        if (completed && error != (op >= 4'd3))
          fail($sformatf("apb op %0d (%0d of the list) at %03h: pslverr %0d", op, apb_index, address, error));
        else if (completed && op == 4'd2 && read_data !== data)
          fail($sformatf("apb read %0d of the list at %03h: %08h, expected %08h", apb_index, address, read_data, data));
      end else if (op == 4'd5) begin
        while (done_taken < data) @(posedge pclk);
      end else if (op == 4'd6) begin
        repeat (data) @(posedge pclk);
      end else if (op == 4'd7) begin
        streams_allowed += data;
      end else begin
        fail($sformatf("apb list entry %0d has op %0d", apb_index, op));
        break;
      end
      progress_cycle = cycle;
    end
    apb_done = 1'b1;
  endtask

  // tone streams
  task automatic next_clk();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // A stream waits with its block idle before it: the first after configuration, the second after every record of
  // the first has been taken. The others follow as the case plays them.
  task automatic idle_before(int stream);
    if (stream == 1) begin
      while (done_taken < 1) next_clk();
    end
    for (int count = 0; count < idle_cycles; count++) begin
      if (tone_valid || res_valid === 1'b1 || apb_psel) begin
        fail($sformatf("traffic during the idle gap before stream %0d", stream));
        break;
      end
      progress_cycle = cycle;
      next_clk();
    end
    $display("stream %0d offered after %0d idle cycles", stream, idle_cycles);
  endtask

  task automatic drive_streams();
    logic [143:0] entry;
    bit first, taken;
    int index = 0;
    next_clk();
    for (int stream = 0; stream < stream_count; stream++) begin
      while (streams_allowed <= stream) next_clk();
      if (stream < 2) idle_before(stream);
      first = 1'b1;
      do begin
        entry = tone_list[index];
        tone_valid = 1'b1;
        tone_last = entry[120];
        tone_data = entry[119:0];
        tone_carrier = entry[123:121];
        tone_subframe = entry[127:124];
        tone_frame = entry[130:128];
        do begin
          @(posedge clk);
          taken = tone_ready === 1'b1;
          if (first && stream < 2 && !taken)
            fail($sformatf("stream %0d: first beat after the idle gap not taken in the cycle it was offered", stream));
          first = 1'b0;
          #(period_ns / 4.0);
        end while (!taken);
        beats_taken++;
        progress_cycle = cycle;
        index++;
      end while (!entry[120]);
      tone_valid = 1'b0;
      streams_sent++;
    end
    tones_done = 1'b1;
  endtask

  // result port
  always @(posedge clk) begin
    if (armed && rst_n && res_valid === 1'b1 && res_ready === 1'b1) begin
      progress_cycle = cycle;
      if (hold_done && res_tag === held_tag && res_data === held_data) held_takes++;
      if (records_taken >= record_count) begin
        fail($sformatf("record %0d is extra: tag %04h data %016h", records_taken, res_tag, res_data));
      end else if ({res_tag, res_data} !== record_list[records_taken]) begin
        fail($sformatf("record %0d: tag %04h data %016h, expected tag %04h data %016h", records_taken, res_tag,
                       res_data, record_list[records_taken][79:64], record_list[records_taken][63:0]));
      end
      records_taken++;
      if (res_tag[15:14] == 2'b01) done_taken++;
    end
  end

  // The last record of the case is left on the port for HOLD_CYCLES, so that every group has gone idle behind it,
  // and then taken.
  task automatic drive_result_port();
    next_clk();
    res_ready = 1'b1;
    while (!(res_valid === 1'b1 && records_taken == record_count - 1)) next_clk();
    res_ready = 1'b0;
    held_tag = res_tag;
    held_data = res_data;
    $display("last record held on the port at %0.3f ns: tag %04h data %016h", $realtime, held_tag, held_data);
    repeat (HOLD_CYCLES) begin
      next_clk();
      progress_cycle = cycle;
      if (res_valid !== 1'b1 || res_tag !== held_tag || res_data !== held_data) begin
        fail($sformatf("held record dropped or changed to valid %b tag %04h data %016h", res_valid, res_tag, res_data));
        break;
      end
    end
    hold_done = 1'b1;
    res_ready = 1'b1;
  endtask

  // gate groups, generated from the groups file
  `include "gating_groups.svh"

  longint sampled_cycles = 0;
  longint closed_cycles [GROUP_COUNT];
  longint violations [GROUP_COUNT];

  initial begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      closed_cycles[group] = 0;
      violations[group] = 0;
    end
  end

  // A gate decides at the rising edge from what its latch saw while clk was low. The bench drives its inputs before
  // the falling edge, so the falling edge sees the value that the latch will hold.
  always @(negedge clk) begin
    if (armed && rst_n) begin
      sampled_cycles++;
      sample_groups();
    end
  end

  function automatic bit gate_closed(int group, logic enable, logic test_enable);
    if (enable !== 1'b0 || test_enable !== 1'b0) return 1'b0;
    closed_cycles[group]++;
    return 1'b1;
  endfunction

  function automatic void check_enable(int group, string path, logic value);
    if (value !== 1'b0)
      fail($sformatf("group %s: %s is %b while the gate is closed", group_name(group), path, value));
  endfunction

  function automatic void check_rest(int group, string path, logic [63:0] value, logic [63:0] rest);
    if (value !== rest) begin
      violations[group]++;
      fail($sformatf("group %s: %s is %0h while the gate is closed, rest value %0h", group_name(group), path, value,
                     rest));
    end
  endfunction

  task automatic report_groups();
    for (int group = 0; group < GROUP_COUNT; group++) begin
      $display("group %s: gate closed in %0d of %0d cycles, %0d outputs away from rest", group_name(group),
               closed_cycles[group], sampled_cycles, violations[group]);
      if (closed_cycles[group] == 0) fail($sformatf("group %s: gate never closed, outputs unchecked", group_name(group)));
    end
  endtask

  // main sequence
  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("idle=%d", idle_cycles));
    $display("gating bench: case %s, %0d idle cycles, %0d groups", case_name, idle_cycles, GROUP_COUNT);
    load_case();
    check_widths();
    if (errors != 0) finish_run();

    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    fork
      run_apb_list();
      drive_streams();
      drive_result_port();
    join_none

    while (!(apb_done && tones_done && hold_done)) @(posedge clk);
    repeat (DRAIN_CYCLES) @(posedge clk);

    if (streams_sent != stream_count) fail($sformatf("%0d of %0d streams sent", streams_sent, stream_count));
    if (records_taken < record_count)
      fail($sformatf("%0d of %0d records taken, next expected tag %04h data %016h", records_taken, record_count,
                     record_list[records_taken][79:64], record_list[records_taken][63:0]));
    if (held_takes != 1) fail($sformatf("the held record was taken %0d times after res_ready rose", held_takes));
    report_groups();
    $display("%0d beats taken, %0d records checked, %0d cycles sampled", beats_taken, records_taken, sampled_cycles);
    finish_run();
  end

endmodule
