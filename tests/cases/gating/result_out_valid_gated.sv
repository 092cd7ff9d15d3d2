module result_out (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        clk_enable,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        reserve,
  input  logic [1:0]  reserve_count,
  input  logic        release_slot,
  output logic [2:0]  room,
  input  logic        push,
  input  logic [79:0] push_record,
  input  logic        res_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic [15:0] res_tag,
  output logic        busy
);

  localparam int DEPTH = 4;

  // Room counts the FIFO and the port register together. A record is always
  // reserved before it is pushed, so a push never finds the FIFO full.
  logic [DEPTH-1:0][79:0] record;
  logic [1:0]             write_pointer_q;
  logic [1:0]             read_pointer_q;
  logic [2:0]             count_q;
  logic                   port_valid_q;
  logic                   take;
  logic                   load;

  assign take = port_valid_q && res_ready;
  assign load = (!port_valid_q || take) && count_q != 0;

  // record storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk      (free_clk),
      .enable   (clk_enable && ((push && write_pointer_q == 2'(i)) || reset)),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    logic [79:0] slot_q;

    always_ff @(posedge slot_clk) begin
      slot_q <= push_record;
    end

    assign record[i] = slot_q;
  end

  // port register
  logic port_clk;

  clock_gate u_port_gate (
    .clk      (free_clk),
    .enable   (clk_enable && (load || reset)),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    {res_tag, res_data} <= record[read_pointer_q];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      port_valid_q <= 1'b0;
      room <= 3'(DEPTH + 1);
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (load) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_q + 3'(push) - 3'(load);
      if (load) begin
        port_valid_q <= 1'b1;
      end else if (take) begin
        port_valid_q <= 1'b0;
      end
      room <= room - (reserve ? {1'b0, reserve_count} : 3'd0) + 3'(take) + 3'(release_slot);
    end
  end

  // the port must drop in the first cycle of reset
  assign res_valid = port_valid_q && !reset;
  // this copy leaves a record that waits for res_ready out of the unit's work, so its gate closes over it
  // and the record is taken again on every edge once res_ready rises (DR23)
  assign busy = count_q != '0;

endmodule
