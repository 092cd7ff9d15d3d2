module softbit_rf
  import epdcch_pkg::*;
(
  input  logic                       clk,
  // clk is gated from free_clk by a gate whose enable is clk_enable. The gates inside this unit take free_clk
  // and AND clk_enable into their own enables, so that every register is one gate below the free clock tree.
  input  logic                       free_clk,
  input  logic                       clk_enable,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       clear,
  input  logic [2*LANES-1:0]         acc_enable,
  input  logic [2*LANES-1:0][1:0]    acc_row,
  input  logic [2*LANES-1:0][6:0]    acc_column,
  input  logic [2*LANES-1:0][4:0]    acc_soft,
  input  logic                       read_enable,
  input  logic [6:0]                 read_column,
  output logic [2:0][5:0]            read_data
);

  // Entry i*K + u is held at row i, column u, so the three Viterbi reads of
  // a step share one column select.
  localparam int PORTS = 2 * LANES;
  localparam int COLUMNS = 72;
  localparam int BANKS = PORTS <= 4 ? 4 : 8;
  localparam int SLOTS = COLUMNS / BANKS;
  localparam int HIGHS = (SLOTS + 7) / 8;
  localparam int STARTS = PORTS - 1;

  // Within one row the ports of a cycle write consecutive columns, so every
  // column bank (u mod BANKS) takes at most one soft bit. Only the first
  // STARTS columns of a row can meet a port that has just crossed a row end,
  // and they take their soft bit from a start slot instead.
  logic                            clear_q;
  logic [BANKS-1:0][4:0]           bank_soft_q;
  logic [BANKS-1:0][3*HIGHS-1:0]   bank_high_q;
  logic [BANKS-1:0][7:0]           bank_low_q;
  logic [STARTS-1:0][4:0]          start_soft_q;
  logic [STARTS-1:0][2:0]          start_row_q;
  logic [8:0]                      read_high_q;
  logic [7:0]                      read_low_q;
  logic [2:0][COLUMNS-1:0][5:0]    entries;

  // accumulate routing
  always_ff @(posedge clk) begin
    clear_q <= clear;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_route
    logic [4:0]         soft_value;
    logic [3*HIGHS-1:0] high;
    logic [7:0]         low;

    always_comb begin
      soft_value = '0;
      high = '0;
      low = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (acc_enable[p] && acc_column[p] >= 7'(STARTS) && acc_column[p] % 7'(BANKS) == 7'(b)) begin
          soft_value = acc_soft[p];
          high[32'(acc_row[p]) * HIGHS + 32'(acc_column[p]) / BANKS / 8] = 1'b1;
          low[32'(acc_column[p]) / BANKS % 8] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      bank_soft_q[b] <= soft_value;
      bank_high_q[b] <= high;
      bank_low_q[b] <= low;
    end
  end

  for (genvar s = 0; s < STARTS; s++) begin : g_start_route
    logic [4:0] soft_value;
    logic [2:0] row;

    always_comb begin
      soft_value = '0;
      row = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (acc_enable[p] && acc_column[p] == 7'(s)) begin
          soft_value = acc_soft[p];
          row[acc_row[p]] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      start_soft_q[s] <= soft_value;
      start_row_q[s] <= row;
    end
  end

  // entries
  for (genvar i = 0; i < 3; i++) begin : g_row
    for (genvar u = 0; u < COLUMNS; u++) begin : g_column
      logic       select;
      logic [4:0] addend;
      logic [6:0] sum;
      logic [5:0] saturated;
      logic [5:0] value_q;
      logic       gated_clk;

      if (u < STARTS) begin : g_start
        assign select = start_row_q[u][i];
        assign addend = start_soft_q[u];
      end else begin : g_bank
        assign select = bank_high_q[u % BANKS][i * HIGHS + u / BANKS / 8] && bank_low_q[u % BANKS][u / BANKS % 8];
        assign addend = bank_soft_q[u % BANKS];
      end

      assign sum = {value_q[5], value_q} + {{2{addend[4]}}, addend};

      // clamp to -31 .. +31, so -32 saturates as well
      always_comb begin
        if (!sum[6] && sum[5]) begin
          saturated = 6'sd31;
        end else if (sum[6] && (!sum[5] || sum[4:0] == 5'd0)) begin
          saturated = -6'sd31;
        end else begin
          saturated = sum[5:0];
        end
      end

      // one gate per entry replaces the hold multiplexers
      clock_gate u_gate (
        .clk      (free_clk),
        .enable   (clk_enable && (clear_q || select || reset)),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (clear_q) begin
          value_q <= '0;
        end else begin
          value_q <= saturated;
        end
      end

      assign entries[i][u] = value_q;
    end
  end

  // read select
  always_ff @(posedge clk) begin
    for (int g = 0; g < 9; g++) begin
      read_high_q[g] <= read_enable && read_column[6:3] == 4'(g);
    end
    for (int y = 0; y < 8; y++) begin
      read_low_q[y] <= read_column[2:0] == 3'(y);
    end
  end

  // read trees
  for (genvar i = 0; i < 3; i++) begin : g_read
    logic [COLUMNS*6-1:0] row_bits;
    logic [5:0]           data;

    assign row_bits = entries[i];

    always_comb begin
      data = '0;
      for (int g = 0; g < 9; g++) begin
        logic [5:0] group_data;
        group_data = '0;
        for (int y = 0; y < 8; y++) begin
          group_data = group_data | ({6{read_low_q[y]}} & row_bits[6 * (8 * g + y) +: 6]);
        end
        data = data | ({6{read_high_q[g]}} & group_data);
      end
    end

    always_ff @(posedge clk) begin
      read_data[i] <= data;
    end
  end

endmodule
