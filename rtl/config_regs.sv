module config_regs
  import epdcch_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          reg_request,
  input  logic          reg_request_next,
  input  logic          reg_write,
  input  logic [11:2]   reg_address,
  input  logic [31:0]   reg_write_data,
  output logic          reg_response,
  output logic [31:0]   reg_read_data,
  output logic          reg_error,

  input  logic          stream_start,
  input  logic          stream_start_next,
  input  logic          stream_start_held,
  input  logic [2:0]    stream_carrier,
  input  logic          hold_claim,
  input  logic          hold_claim_next,
  input  logic [2:0]    hold_carrier,
  input  logic          stall_pulse,
  input  logic          stall_pulse_next,
  input  logic          decode_pulse,
  input  logic          decode_pulse_next,
  input  logic          hit_pulse,
  input  logic          hit_pulse_next,
  input  logic          search_busy,

  output logic          cur_valid,
  output logic [4:0]    cur_pair_count,
  output logic [2:0]    cur_start_symbol,
  output logic [1:0]    cur_crs_ports,
  output logic [2:0]    cur_crs_shift,
  output logic [4:0]    cur_softbit_shift,
  output logic [5:0]    cur_size0,
  output logic [5:0]    cur_size1,
  output logic [5:0]    cur_size2,
  output logic [1:0]    cur_size_count,
  output logic [1:0]    cur_set_enable,
  output logic [1:0]    cur_set_distributed,
  output logic [8:0]    cur_data_id0,
  output logic [8:0]    cur_data_id1,
  output logic [8:0]    cur_dmrs_id0,
  output logic [8:0]    cur_dmrs_id1,
  output logic [23:0]   cur_cand0,
  output logic [23:0]   cur_cand1,
  output logic [15:0]   cur_c_rnti,
  output logic [3:0]    cur_rnti_enable,
  output logic          cur_ant_sel,
  output logic [63:0]   cur_rnti,
  output logic [30:0]   cur_csi_nzp,
  output logic [30:0]   cur_csi_zp,
  output logic [15:0]   cur_sync_pairs,
  output logic [16*7-1:0] cur_pair_prb,
  output logic [15:0]   cur_pair_set
);

  typedef logic [TABLE_WORDS-1:0][31:0] table_t;

  function automatic logic [31:0] word_mask(input logic [5:0] word);
    if (word >= 6'(TABLE_PAIR0) && word < 6'(TABLE_WORDS)) begin
      return 32'h0000_017F;
    end
    case (word)
      6'(TABLE_STREAM):      return 32'h1F07_371F;
      6'(TABLE_PAYLOAD):     return 32'h033F_3F3F;
      6'(TABLE_SET0):        return 32'h01FF_1FF3;
      6'(TABLE_SET1):        return 32'h01FF_1FF3;
      6'(TABLE_SET0_CAND):   return 32'h00FF_FFFF;
      6'(TABLE_SET1_CAND):   return 32'h00FF_FFFF;
      6'(TABLE_C_RNTI):      return 32'h0000_FFFF;
      6'(TABLE_RNTI_ENABLE): return 32'h0000_000F;
      6'(TABLE_RNTI0):       return 32'h0000_FFFF;
      6'(TABLE_RNTI0 + 1):   return 32'h0000_FFFF;
      6'(TABLE_RNTI0 + 2):   return 32'h0000_FFFF;
      6'(TABLE_RNTI0 + 3):   return 32'h0000_FFFF;
      6'(TABLE_CSI_NZP):     return 32'h7F7F_FFFF;
      6'(TABLE_CSI_ZP):      return 32'h7F7F_FFFF;
      6'(TABLE_SYNC_PAIRS):  return 32'h0000_FFFF;
      default:               return 32'h0;
    endcase
  endfunction

  // access decode
  logic [3:0] access_table;
  logic [5:0] access_word;
  logic [2:0] access_carrier;
  logic       access_global;
  logic       access_carrier_table;
  logic       access_write;

  assign access_table = reg_address[11:8];
  assign access_word = reg_address[7:2];
  assign access_carrier = 3'(access_table - 4'd1);
  assign access_global = access_table == 4'd0;
  assign access_carrier_table = access_table >= 4'd1 && access_table <= 4'(CARRIERS);
  assign access_write = reg_request && reg_write;

  logic [CARRIERS-1:0] pending;
  logic [CARRIERS-1:0] refused;
  logic [CARRIERS-1:0] active_valid;
  logic [CARRIERS-1:0] apply;
  logic                held_commit;

  // shadow tables
  // every shadow register sits behind its own clock gate and loads the write
  // bus without an enable mux. the bus is forced to zero in reset, when every
  // gate is open, which clears the tables.
  logic [31:0] write_value;
  table_t      shadow_word [CARRIERS];
  logic [CARRIERS-1:0] shadow_ant_sel;

  assign write_value = reset ? 32'h0 : reg_write_data;

  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : shadow_table
    for (genvar word = 0; word < TABLE_WORDS; word++) begin : shadow_register
      localparam logic [31:0] MASK = word_mask(6'(word));

      if (MASK != 32'h0) begin : stored
        logic        enable;
        logic        gated_clk;
        logic [31:0] value;

        assign enable = reset
                     || (access_write && access_carrier_table
                         && access_carrier == 3'(carrier) && access_word == 6'(word)
                         && !pending[carrier]);

        clock_gate u_gate (
          .clk      (clk),
          .enable   (enable),
          .scan_en  (scan_en),
          .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          value <= write_value & MASK;
        end

        assign shadow_word[carrier][word] = value;

        // ant_sel (RNTI_ENABLE bit 8) is held beside the table word, which keeps bits 3:0 only
        if (word == TABLE_RNTI_ENABLE) begin : antenna
          logic ant_sel;

          always_ff @(posedge gated_clk) begin
            ant_sel <= write_value[8];
          end

          assign shadow_ant_sel[carrier] = ant_sel;
        end
      end else begin : unused
        assign shadow_word[carrier][word] = 32'h0;
      end
    end
  end

  // active tables
  // an active table has no reset of its own. its gate is open in reset and it
  // copies the shadow table, which is cleared from the first reset cycle, so
  // the reset must last at least two cycles.
  table_t active_word [CARRIERS];
  logic [CARRIERS-1:0] active_ant_sel;

  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : active_table
    logic   gated_clk;
    table_t value;

    // a beat that waited in the hold register applies the commit it claimed when it was taken
    assign apply[carrier] = stream_start && stream_carrier == 3'(carrier)
                         && (stream_start_held ? held_commit : pending[carrier]);

    clock_gate u_gate (
      .clk      (clk),
      .enable   (reset || apply[carrier]),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    logic ant_sel;

    always_ff @(posedge gated_clk) begin
      value <= shadow_word[carrier];
      ant_sel <= shadow_ant_sel[carrier];
    end

    assign active_word[carrier] = value;
    assign active_ant_sel[carrier] = ant_sel;
  end

  // control registers
  // Counters, the commit check and the current table change only on a register access, a check in progress, a
  // stream start or a count pulse, so they share one gate. The tables keep gates of their own on the free clock.
  logic checking;
  logic evaluate;
  logic control_clock_enable;
  logic control_clock_enable_next;
  logic control_clock_enable_q;
  logic control_clk;

  assign control_clock_enable = reset || reg_request || reg_response || checking || evaluate || stream_start
                             || hold_claim || stall_pulse || decode_pulse || hit_pulse;

  // a response, check or evaluate step in the next cycle can only follow a request, check or evaluate step in this one
  assign control_clock_enable_next = reset || reg_request || checking || evaluate || reg_request_next || stream_start_next
                                  || hold_claim_next || stall_pulse_next || decode_pulse_next || hit_pulse_next;

  always_ff @(posedge clk) begin
    control_clock_enable_q <= control_clock_enable_next;
  end

  clock_gate u_control_clock_gate (
    .clk      (clk),
    .enable   (control_clock_enable_q || reset),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  // current table
  logic [CARRIERS-1:0] current_select;
  table_t              current;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      current_select <= '0;
      cur_valid <= 1'b0;
      active_valid <= '0;
    end else begin
      active_valid <= active_valid | apply;

      if (stream_start) begin
        cur_valid <= 1'b0;
        for (int carrier = 0; carrier < CARRIERS; carrier++) begin
          current_select[carrier] <= stream_carrier == 3'(carrier);
          if (stream_carrier == 3'(carrier) && (apply[carrier] || active_valid[carrier])) begin
            cur_valid <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    current = '0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (current_select[carrier]) begin
        current = current | active_word[carrier];
      end
    end
  end

  assign cur_pair_count = current[TABLE_STREAM][4:0];
  assign cur_start_symbol = current[TABLE_STREAM][10:8];
  assign cur_crs_ports = current[TABLE_STREAM][13:12];
  assign cur_crs_shift = current[TABLE_STREAM][18:16];
  assign cur_softbit_shift = current[TABLE_STREAM][28:24];
  assign cur_size0 = current[TABLE_PAYLOAD][5:0];
  assign cur_size1 = current[TABLE_PAYLOAD][13:8];
  assign cur_size2 = current[TABLE_PAYLOAD][21:16];
  assign cur_size_count = current[TABLE_PAYLOAD][25:24];
  assign cur_set_enable = {current[TABLE_SET1][0], current[TABLE_SET0][0]};
  assign cur_set_distributed = {current[TABLE_SET1][1], current[TABLE_SET0][1]};
  assign cur_data_id0 = current[TABLE_SET0][12:4];
  assign cur_data_id1 = current[TABLE_SET1][12:4];
  assign cur_dmrs_id0 = current[TABLE_SET0][24:16];
  assign cur_dmrs_id1 = current[TABLE_SET1][24:16];
  assign cur_cand0 = current[TABLE_SET0_CAND][23:0];
  assign cur_cand1 = current[TABLE_SET1_CAND][23:0];
  assign cur_c_rnti = current[TABLE_C_RNTI][15:0];
  assign cur_rnti_enable = current[TABLE_RNTI_ENABLE][3:0];
  assign cur_ant_sel = |(current_select & active_ant_sel);
  assign cur_csi_nzp = current[TABLE_CSI_NZP][30:0];
  assign cur_csi_zp = current[TABLE_CSI_ZP][30:0];
  assign cur_sync_pairs = current[TABLE_SYNC_PAIRS][15:0];

  for (genvar index = 0; index < 4; index++) begin : rnti_field
    assign cur_rnti[16*index +: 16] = current[TABLE_RNTI0 + index][15:0];
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : pair_field
    assign cur_pair_prb[7*pair +: 7] = current[TABLE_PAIR0 + pair][6:0];
    assign cur_pair_set[pair] = current[TABLE_PAIR0 + pair][8];
  end

  // shadow lookup, shared by register reads and the commit check
  logic [2:0] check_carrier;
  logic [4:0] check_step;
  logic [4:0] check_address;
  logic [2:0] lookup_carrier;
  logic [4:0] lookup_word;
  logic [31:0] lookup_value;

  always_comb begin
    case (check_step)
      5'd0:    check_address = 5'(TABLE_STREAM);
      5'd1:    check_address = 5'(TABLE_SET0);
      5'd2:    check_address = 5'(TABLE_SET1);
      5'd3:    check_address = 5'(TABLE_PAYLOAD);
      5'd4:    check_address = 5'(TABLE_C_RNTI);
      5'd5:    check_address = 5'(TABLE_CSI_NZP);
      5'd6:    check_address = 5'(TABLE_CSI_ZP);
      5'd23:   check_address = 5'(TABLE_SET0_CAND);
      5'd24:   check_address = 5'(TABLE_SET1_CAND);
      default: check_address = check_step + 5'(TABLE_PAIR0 - 7);
    endcase
  end

  assign lookup_carrier = checking ? check_carrier : access_carrier;
  assign lookup_word = checking ? check_address : access_word[4:0];

  always_comb begin
    lookup_value = 32'h0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (lookup_carrier == 3'(carrier)) begin
        lookup_value = shadow_word[carrier][lookup_word];
      end
    end
  end

  // register reads and writes
  logic [31:0] stalls;
  logic [31:0] decodes;
  logic [31:0] hits;
  logic [31:0] read_value;
  logic        access_error;
  logic        commit_write;
  logic [CARRIERS-1:0] commit_request;

  always_comb begin
    read_value = 32'h0;
    access_error = 1'b0;

    if (access_global) begin
      case (access_word)
        6'(REG_ID >> 2):      read_value = ID_VALUE;
        6'(REG_COMMIT >> 2):  read_value = 32'(pending);
        6'(REG_STATUS >> 2):  read_value = {23'h0, search_busy, 3'h0, refused};
        6'(REG_STALLS >> 2):  read_value = stalls;
        6'(REG_DECODES >> 2): read_value = decodes;
        6'(REG_HITS >> 2):    read_value = hits;
        default:              access_error = 1'b1;
      endcase
    end else if (access_carrier_table && word_mask(access_word) != 32'h0) begin
      read_value = lookup_value;
      access_error = reg_write && pending[access_carrier];
    end else begin
      access_error = 1'b1;
    end
  end

  assign commit_write = access_write && access_global && access_word == 6'(REG_COMMIT >> 2);

  logic ant_sel_read;

  always_comb begin
    ant_sel_read = 1'b0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (access_carrier_table && access_carrier == 3'(carrier) && shadow_ant_sel[carrier]) begin
        ant_sel_read = 1'b1;
      end
    end
  end
  assign commit_request = reg_write_data[CARRIERS-1:0] & ~pending;

  // a counter write clears the count before the event of the same cycle, so
  // that event is counted.
  always_ff @(posedge control_clk) begin
    if (reset) begin
      stalls <= 32'h0;
      decodes <= 32'h0;
      hits <= 32'h0;
    end else begin
      if (access_write && access_global && access_word == 6'(REG_STALLS >> 2)) begin
        stalls <= 32'(stall_pulse);
      end else if (stall_pulse && stalls != 32'hFFFF_FFFF) begin
        stalls <= stalls + 32'd1;
      end

      if (access_write && access_global && access_word == 6'(REG_DECODES >> 2)) begin
        decodes <= 32'(decode_pulse);
      end else if (decode_pulse) begin
        decodes <= decodes + 32'd1;
      end

      if (access_write && access_global && access_word == 6'(REG_HITS >> 2)) begin
        hits <= 32'(hit_pulse);
      end else if (hit_pulse) begin
        hits <= hits + 32'd1;
      end
    end
  end

  // commit check
  logic [CARRIERS-1:0] check_remaining;
  logic [CARRIERS-1:0] check_next;
  logic [2:0]          check_next_carrier;
  logic                check_last_step;
  logic [4:0]          evaluate_step;
  logic [31:0]         check_word;
  logic                check_error;
  logic                word_error;
  logic [4:0]          check_pair_count;
  logic [1:0]          check_set_enable;
  logic [1:0][4:0]     set_pairs;
  logic [1:0][6:0]     set_last_prb;
  logic [1:0][4:0]     set_pairs_next;
  logic [1:0][6:0]     set_last_prb_next;

  assign check_last_step = evaluate && evaluate_step == 5'd24;

  always_comb begin
    check_next = check_remaining;
    check_next[check_carrier] = 1'b0;
    check_next_carrier = 3'd0;
    for (int carrier = CARRIERS - 1; carrier >= 0; carrier--) begin
      if (check_next[carrier]) begin
        check_next_carrier = 3'(carrier);
      end
    end
  end

  function automatic logic size_bad(input logic [5:0] size);
    return size < 6'd8 || size > 6'd56;
  endfunction

  function automatic logic [6:0] csi_period(input logic [2:0] code);
    case (code)
      3'd0:    return 7'd5;
      3'd1:    return 7'd10;
      3'd2:    return 7'd20;
      3'd3:    return 7'd40;
      default: return 7'd80;
    endcase
  endfunction

  // word checks, one shadow word a cycle
  always_comb begin
    logic       pair_set;
    logic [6:0] pair_prb;
    logic [4:0] pair_index;
    logic       cand_set;
    logic [4:0] count;

    word_error = 1'b0;
    set_pairs_next = set_pairs;
    set_last_prb_next = set_last_prb;
    pair_set = check_word[8];
    pair_prb = check_word[6:0];
    pair_index = evaluate_step - 5'd7;
    cand_set = evaluate_step == 5'd24;
    count = set_pairs[cand_set];

    case (evaluate_step)
      5'd0: begin
        word_error = check_word[4:0] == 5'd0 || check_word[4:0] > 5'd16
                  || check_word[10:8] > 3'd4 || check_word[13:12] == 2'd3
                  || check_word[18:16] > 3'd5;
      end

      5'd1, 5'd2: begin
        word_error = check_word[0] && (check_word[12:4] > 9'd503 || check_word[24:16] > 9'd503);
      end

      5'd3: begin
        word_error = check_word[25:24] == 2'd0
                  || size_bad(check_word[5:0])
                  || (check_word[25:24] >= 2'd2 && size_bad(check_word[13:8]))
                  || (check_word[25:24] == 2'd3 && size_bad(check_word[21:16]));
      end

      5'd4: begin
        word_error = check_word[15:0] == 16'h0;
      end

      5'd5, 5'd6: begin
        word_error = check_word[22:20] > 3'd4 || check_word[30:24] >= csi_period(check_word[22:20]);
      end

      5'd23, 5'd24: begin
        if (check_set_enable[cand_set]) begin
          word_error = count != 5'd2 && count != 5'd4 && count != 5'd8;
          for (int level = 0; level < 6; level++) begin
            if (check_word[4*level +: 4] > 4'd8) begin
              word_error = 1'b1;
            end
            if (check_word[4*level +: 4] != 4'd0 && (7'd1 << level) > 7'(count) * 7'd4) begin
              word_error = 1'b1;
            end
          end
        end
        if (cand_set && check_set_enable == 2'b00) begin
          word_error = 1'b1;
        end
      end

      default: begin
        if (pair_index < check_pair_count && check_set_enable[pair_set]) begin
          word_error = pair_prb > 7'd109
                    || (set_pairs[pair_set] != 5'd0 && pair_prb <= set_last_prb[pair_set]);
          set_pairs_next[pair_set] = set_pairs[pair_set] + 5'd1;
          set_last_prb_next[pair_set] = pair_prb;
        end
      end
    endcase
  end

  // check sequencing
  always_ff @(posedge control_clk) begin
    if (reset) begin
      checking <= 1'b0;
      evaluate <= 1'b0;
      pending <= '0;
      held_commit <= 1'b0;
      refused <= '0;
      reg_response <= 1'b0;
    end else begin
      reg_response <= 1'b0;
      pending <= pending & ~apply;

      // a pending commit claimed by a waiting first beat stays pending, and its shadow table
      // locked, until the beat leaves the hold register
      if (hold_claim) begin
        held_commit <= 1'b0;
        for (int carrier = 0; carrier < CARRIERS; carrier++) begin
          if (hold_carrier == 3'(carrier) && pending[carrier]) begin
            held_commit <= 1'b1;
          end
        end
      end
      evaluate <= checking && check_step != 5'd25;

      if (reg_request && !commit_write) begin
        reg_response <= 1'b1;
        reg_error <= access_error;
        reg_read_data <= read_value;
        if (access_write && access_global && access_word == 6'(REG_STATUS >> 2)) begin
          refused <= refused & ~reg_write_data[CARRIERS-1:0];
        end
      end

      if (reg_request && commit_write) begin
        if (commit_request == '0) begin
          reg_response <= 1'b1;
          reg_error <= 1'b0;
          reg_read_data <= 32'h0;
        end else begin
          checking <= 1'b1;
          check_remaining <= commit_request;
          check_step <= 5'd0;
          for (int carrier = CARRIERS - 1; carrier >= 0; carrier--) begin
            if (commit_request[carrier]) begin
              check_carrier <= 3'(carrier);
            end
          end
        end
      end

      if (checking && check_step != 5'd25) begin
        check_step <= check_step + 5'd1;
      end

      if (check_last_step) begin
        if (check_error || word_error) begin
          refused[check_carrier] <= 1'b1;
        end else begin
          pending[check_carrier] <= 1'b1;
        end
        check_remaining <= check_next;
        check_carrier <= check_next_carrier;
        check_step <= 5'd0;
        if (check_next == '0) begin
          checking <= 1'b0;
          reg_response <= 1'b1;
          reg_error <= 1'b0;
          reg_read_data <= 32'h0;
        end
      end

      // ant_sel reads back in bit 8 of RNTI_ENABLE
      if (reg_request && !reg_write && access_word == 6'(TABLE_RNTI_ENABLE) && ant_sel_read) begin
        reg_read_data[8] <= 1'b1;
      end
    end
  end

  // check state
  always_ff @(posedge control_clk) begin
    check_word <= lookup_value;
    evaluate_step <= check_step;

    if (evaluate) begin
      check_error <= (check_error && evaluate_step != 5'd0) || word_error;
      set_pairs <= set_pairs_next;
      set_last_prb <= set_last_prb_next;

      if (evaluate_step == 5'd0) begin
        check_pair_count <= check_word[4:0];
      end

      if (evaluate_step == 5'd1 || evaluate_step == 5'd2) begin
        check_set_enable[evaluate_step[1]] <= check_word[0];
        set_pairs[evaluate_step[1]] <= 5'd0;
      end
    end
  end

endmodule
