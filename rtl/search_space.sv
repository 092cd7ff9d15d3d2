module search_space (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [3:0]  subframe,
  input  logic [4:0]  pair_count,
  input  logic [15:0] pair_set,
  input  logic [1:0]  set_enable,
  input  logic [1:0]  set_distributed,
  input  logic [23:0] cand0,
  input  logic [23:0] cand1,
  input  logic [15:0] c_rnti,
  input  logic [15:0] sync_pairs,
  input  logic [2:0]  start_symbol,
  input  logic [1:0]  crs_ports,
  input  logic [2:0]  crs_shift,
  input  logic [19:0] csi_mask,
  input  logic        take,
  output logic        plan_valid,
  output logic        plan_exhausted,
  output logic        plan_set,
  output logic [2:0]  plan_level,
  output logic [2:0]  plan_candidate,
  output logic        plan_distributed,
  output logic [3:0]  plan_slots,
  output logic [31:0] plan_pairs,
  output logic [31:0] plan_ereg_high,
  output logic [3:0]  plan_ereg_low,
  output logic [1:0]  plan_port,
  output logic [3:0]  plan_last_symbol,
  output logic        busy
);

  localparam logic [18:0] MODULUS = 19'd65537;
  localparam logic [15:0] FACTOR [2] = '{16'd39827, 16'd39829};

  typedef enum logic [2:0] {
    IDLE,
    ENUMERATE,
    DIVIDE,
    PLACE,
    LAYOUT,
    SLOTS,
    SCAN,
    READY
  } state_t;

  state_t state;

  logic table_busy;
  logic y_busy;

  // waiting in READY changes nothing until take
  assign busy = table_busy || y_busy || (state != IDLE && state != READY);

  // set pair lists in stream order
  logic [4:0]  table_index;
  logic [3:0]  set_size [2];
  logic [3:0]  set_pair [2][8];

  always_ff @(posedge clk) begin
    if (reset) begin
      table_busy <= 1'b0;
    end else if (start) begin
      table_busy <= 1'b1;
    end else if (table_index == 5'd15) begin
      table_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      table_index <= '0;
      set_size[0] <= '0;
      set_size[1] <= '0;
    end else if (table_busy) begin
      table_index <= table_index + 5'd1;
      if (table_index < pair_count) begin
        set_pair[pair_set[table_index[3:0]]][set_size[pair_set[table_index[3:0]]][2:0]] <= table_index[3:0];
        set_size[pair_set[table_index[3:0]]] <= set_size[pair_set[table_index[3:0]]] + 4'd1;
      end
    end
  end

  // search-space start per set
  logic        y_set;
  logic [3:0]  y_iteration;
  logic [3:0]  y_bit;
  logic [16:0] y_accumulator;
  logic [16:0] y_operand;
  logic [16:0] y_value [2];
  logic [1:0]  y_ready;
  logic [18:0] y_sum;
  logic [16:0] y_next;

  always_comb begin
    y_sum = {1'b0, y_accumulator, 1'b0} + (FACTOR[y_set][y_bit] ? {2'b0, y_operand} : 19'd0);
    if (y_sum >= {MODULUS[17:0], 1'b0}) begin
      y_next = 17'(y_sum - {MODULUS[17:0], 1'b0});
    end else if (y_sum >= MODULUS) begin
      y_next = 17'(y_sum - MODULUS);
    end else begin
      y_next = 17'(y_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      y_busy <= 1'b0;
      y_ready <= '0;
    end else if (start) begin
      y_busy <= 1'b1;
      y_ready <= '0;
      y_set <= 1'b0;
      y_iteration <= '0;
      y_bit <= 4'd15;
      y_accumulator <= '0;
      y_operand <= {1'b0, c_rnti};
    end else if (y_busy) begin
      y_bit <= y_bit - 4'd1;
      y_accumulator <= y_next;
      if (y_bit == 4'd0) begin
        y_accumulator <= '0;
        y_operand <= y_next;
        y_iteration <= y_iteration + 4'd1;
        if (y_iteration == subframe) begin
          y_value[y_set] <= y_next;
          y_ready[y_set] <= 1'b1;
          y_set <= 1'b1;
          y_iteration <= '0;
          y_operand <= {1'b0, c_rnti};
          if (y_set) begin
            y_busy <= 1'b0;
          end
        end
      end
    end
  end

  // candidate enumeration
  logic        enum_set;
  logic [2:0]  enum_level;
  logic [3:0]  enum_candidate;
  logic [3:0]  candidates;
  logic [1:0]  set_order;
  logic [2:0]  span;

  assign candidates = enum_set ? cand1[4*enum_level +: 4] : cand0[4*enum_level +: 4];
  assign set_order = set_size[enum_set][3] ? 2'd3 : (set_size[enum_set][2] ? 2'd2 : 2'd1);
  assign span = 3'(set_order) + 3'd2 - enum_level;

  // quotient of m * 2^span / M_L
  logic [3:0]  divide_step;
  logic [7:0]  numerator;
  logic [4:0]  quotient;
  logic [3:0]  remainder;
  logic [4:0]  shifted;

  assign shifted = {remainder, numerator[7]};

  // first ECCE and its layout
  logic [4:0]  first_ecce;
  logic [4:0]  offset;
  logic [4:0]  last_ecce;
  logic [1:0]  ereg_low_first;
  logic [1:0]  ereg_low_last;
  logic        distributed;
  logic [2:0]  slot;
  logic [2:0]  slot_base;
  logic [2:0]  set_slot;
  logic [3:0]  stream_pair;
  logic        sync_subframe;
  logic        sync_skip;
  logic [3:0]  ereg_high;
  logic [2:0]  step;

  assign distributed = set_distributed[enum_set];
  assign sync_subframe = (subframe == 4'd0) || (subframe == 4'd5);
  assign step = (set_order == 2'd3) ? 3'd2 : 3'd1;
  assign set_slot = slot_base + slot;
  assign stream_pair = set_pair[enum_set][set_slot];

  always_comb begin
    offset = (y_value[enum_set][4:0] + quotient) & ((5'd1 << span) - 5'd1);
    last_ecce = first_ecce + ((5'd1 << enum_level) - 5'd1);
    if (distributed) begin
      ereg_low_first = 2'(first_ecce >> set_order);
      ereg_low_last = 2'(last_ecce >> set_order);
    end else if (enum_level >= 3'd2) begin
      ereg_low_first = 2'd0;
      ereg_low_last = 2'd3;
    end else begin
      ereg_low_first = first_ecce[1:0];
      ereg_low_last = last_ecce[1:0];
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [2:0] distance;
      distance = (slot - 3'(j) * step - first_ecce[2:0]) & ((3'd1 << set_order) - 3'd1);
      ereg_high[j] = !distributed || enum_level >= 3'(set_order) || {1'b0, distance} < (4'd1 << enum_level);
    end
  end

  // last symbol holding an element of the candidate
  logic [3:0]  scan_symbol;
  logic [11:0] scan_data;
  logic [47:0] scan_ereg;
  logic [11:0] unused_port_odd;
  logic [3:0]  used_high;
  logic        scan_hit;

  symbol_mask u_scan_mask (
    .symbol       (scan_symbol),
    .start_symbol (start_symbol),
    .crs_ports    (crs_ports),
    .crs_shift    (crs_shift),
    .csi_mask     (csi_mask),
    .data         (scan_data),
    .ereg         (scan_ereg),
    .port_odd     (unused_port_odd)
  );

  always_comb begin
    used_high = '0;
    for (int k = 0; k < 8; k++) begin
      used_high = used_high | plan_ereg_high[4*k +: 4];
    end
    scan_hit = 1'b0;
    for (int sc = 0; sc < 12; sc++) begin
      if (scan_data[sc] && plan_ereg_low[scan_ereg[4*sc +: 2]] && used_high[scan_ereg[4*sc + 2 +: 2]]) begin
        scan_hit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      plan_valid <= 1'b0;
      plan_exhausted <= 1'b0;
    end else if (start) begin
      state <= ENUMERATE;
      plan_valid <= 1'b0;
      plan_exhausted <= 1'b0;
      enum_set <= 1'b0;
      enum_level <= '0;
      enum_candidate <= '0;
    end else begin
      case (state)
        ENUMERATE: begin
          if (!table_busy) begin
            if (!set_enable[enum_set] || enum_candidate >= candidates) begin
              enum_candidate <= '0;
              if (set_enable[enum_set] && enum_level != 3'd5) begin
                enum_level <= enum_level + 3'd1;
              end else if (!enum_set) begin
                enum_set <= 1'b1;
                enum_level <= '0;
              end else begin
                state <= IDLE;
                plan_exhausted <= 1'b1;
              end
            end else if (y_ready[enum_set]) begin
              state <= DIVIDE;
              divide_step <= '0;
              numerator <= 8'({enum_candidate, 5'b0} >> (3'd5 - span));
              remainder <= '0;
              quotient <= '0;
            end
          end
        end

        DIVIDE: begin
          divide_step <= divide_step + 4'd1;
          numerator <= {numerator[6:0], 1'b0};
          if (shifted >= {1'b0, candidates}) begin
            remainder <= 4'(shifted - {1'b0, candidates});
            quotient <= {quotient[3:0], 1'b1};
          end else begin
            remainder <= shifted[3:0];
            quotient <= {quotient[3:0], 1'b0};
          end
          if (divide_step == 4'd7) begin
            state <= PLACE;
          end
        end

        PLACE: begin
          state <= LAYOUT;
          first_ecce <= offset << enum_level;
        end

        LAYOUT: begin
          state <= SLOTS;
          plan_set <= enum_set;
          plan_level <= enum_level;
          plan_candidate <= enum_candidate[2:0];
          plan_distributed <= distributed;
          plan_ereg_high <= '0;
          for (int a = 0; a < 4; a++) begin
            plan_ereg_low[a] <= (2'(a) >= ereg_low_first) && (2'(a) <= ereg_low_last);
          end
          if (distributed) begin
            slot_base <= '0;
            plan_slots <= 4'd1 << set_order;
            plan_port <= '0;
          end else begin
            slot_base <= first_ecce[4:2];
            plan_slots <= (enum_level <= 3'd2) ? 4'd1 : (4'd1 << (enum_level - 3'd2));
            plan_port <= first_ecce[1:0] + (c_rnti[1:0] & {enum_level >= 3'd2, enum_level >= 3'd1});
          end
          sync_skip <= 1'b0;
          slot <= '0;
        end

        SLOTS: begin
          slot <= slot + 3'd1;
          for (int entry = 0; entry < 8; entry++) begin
            if (slot == 3'(entry)) begin
              plan_pairs[4*entry +: 4] <= stream_pair;
              plan_ereg_high[4*entry +: 4] <= ereg_high;
            end
          end
          if (sync_subframe && sync_pairs[stream_pair] && ereg_high != '0) begin
            sync_skip <= 1'b1;
          end
          if (4'(slot) + 4'd1 == plan_slots) begin
            state <= SCAN;
            scan_symbol <= 4'd13;
          end
        end

        SCAN: begin
          if (sync_skip) begin
            state <= ENUMERATE;
            enum_candidate <= enum_candidate + 4'd1;
          end else begin
            scan_symbol <= scan_symbol - 4'd1;
            if (scan_hit || scan_symbol == {1'b0, start_symbol}) begin
              state <= READY;
              plan_valid <= 1'b1;
              plan_last_symbol <= scan_symbol;
            end
          end
        end

        READY: begin
          if (take) begin
            state <= ENUMERATE;
            plan_valid <= 1'b0;
            enum_candidate <= enum_candidate + 4'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
