module symbol_mask (
  input  logic [3:0]  symbol,
  input  logic [2:0]  start_symbol,
  input  logic [1:0]  crs_ports,
  input  logic [2:0]  crs_shift,
  input  logic [19:0] csi_mask,
  output logic [11:0] data,
  output logic [47:0] ereg,
  output logic [11:0] port_odd
);

  // pilot symbols carry data only on subcarriers 2, 3, 4, 7, 8 and 9
  localparam logic [11:0] PILOT_DATA = 12'h39c;
  localparam logic [2:0] PILOT_INDEX [12] = '{3'd0, 3'd0, 3'd0, 3'd1, 3'd2, 3'd2, 3'd2, 3'd3, 3'd4, 3'd5, 3'd5, 3'd5};

  logic        pilot;
  logic [4:0]  first_element;
  logic [11:0] crs;
  logic [11:0] csi;
  logic [2:0]  crs_offset;
  logic [1:0]  crs_offset3;

  assign pilot = (symbol == 4'd5) || (symbol == 4'd6) || (symbol == 4'd12) || (symbol == 4'd13);

  // element number of subcarrier 0 modulo 32
  always_comb begin
    case (symbol)
      4'd0: first_element = 5'd0;
      4'd1: first_element = 5'd12;
      4'd2: first_element = 5'd24;
      4'd3: first_element = 5'd4;
      4'd4: first_element = 5'd16;
      4'd5: first_element = 5'd28;
      4'd6: first_element = 5'd2;
      4'd7: first_element = 5'd8;
      4'd8: first_element = 5'd20;
      4'd9: first_element = 5'd0;
      4'd10: first_element = 5'd12;
      4'd11: first_element = 5'd24;
      4'd12: first_element = 5'd4;
      default: first_element = 5'd10;
    endcase
  end

  always_comb begin
    for (int sc = 0; sc < 12; sc++) begin
      logic [4:0] element;
      element = first_element + (pilot ? 5'(PILOT_INDEX[sc]) : 5'(sc));
      ereg[4*sc +: 4] = element[3:0];
      port_odd[sc] = element[4];
    end
  end

  // cell-specific reference signals
  always_comb begin
    crs = '0;
    crs_offset = (symbol == 4'd4 || symbol == 4'd11) ? ((crs_shift >= 3'd3) ? crs_shift - 3'd3 : crs_shift + 3'd3) : crs_shift;
    crs_offset3 = (crs_shift >= 3'd3) ? 2'(crs_shift - 3'd3) : crs_shift[1:0];
    if (crs_ports == 2'd0) begin
      if (symbol == 4'd0 || symbol == 4'd7 || symbol == 4'd4 || symbol == 4'd11) begin
        crs[{1'b0, crs_offset}] = 1'b1;
        crs[{1'b0, crs_offset} + 4'd6] = 1'b1;
      end
    end else if (symbol == 4'd0 || symbol == 4'd4 || symbol == 4'd7 || symbol == 4'd11 ||
                 (crs_ports == 2'd2 && (symbol == 4'd1 || symbol == 4'd8))) begin
      for (int q = 0; q < 4; q++) begin
        crs[{2'b0, crs_offset3} + 4'(3 * q)] = 1'b1;
      end
    end
  end

  // two-port CSI-RS configurations
  always_comb begin
    csi = '0;
    case (symbol)
      4'd5, 4'd6: begin
        csi[9] = csi_mask[0];
        csi[8] = csi_mask[5];
        csi[3] = csi_mask[10];
        csi[2] = csi_mask[11];
      end
      4'd9, 4'd10: begin
        csi[11] = csi_mask[1];
        csi[9] = csi_mask[2];
        csi[7] = csi_mask[3];
        csi[10] = csi_mask[6];
        csi[8] = csi_mask[7];
        csi[6] = csi_mask[8];
        csi[5] = csi_mask[12];
        csi[4] = csi_mask[13];
        csi[3] = csi_mask[14];
        csi[2] = csi_mask[15];
        csi[1] = csi_mask[16];
        csi[0] = csi_mask[17];
      end
      4'd12, 4'd13: begin
        csi[9] = csi_mask[4];
        csi[8] = csi_mask[9];
        csi[3] = csi_mask[18];
        csi[2] = csi_mask[19];
      end
      default: begin
        csi = '0;
      end
    endcase
  end

  always_comb begin
    if (symbol < {1'b0, start_symbol}) begin
      data = '0;
    end else begin
      data = (pilot ? PILOT_DATA : 12'hfff) & ~crs & ~csi;
    end
  end

endmodule
