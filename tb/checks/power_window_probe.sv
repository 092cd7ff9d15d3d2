module power_window_probe (
  input logic        clk,
  input logic        tone_valid,
  input logic        tone_ready,
  input logic        res_valid,
  input logic        res_ready,
  input logic [15:0] res_tag,
  input logic        pclk,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic        apb_pready
);

  logic beat_seen = 1'b0;

  always @(posedge clk) begin
    if (tone_valid && tone_ready && !beat_seen) begin
      beat_seen <= 1'b1;
      $display("WINDOW first_beat %0.3f", $realtime);
    end
    if (res_valid && res_ready && res_tag[15:14] == 2'b01) $display("WINDOW done_record %0.3f", $realtime);
  end

  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_pready && !apb_pwrite && apb_paddr == 12'h00C)
      $display("WINDOW stalls_read %0.3f", $realtime);
  end

  final $display("WINDOW end %0.3f", $realtime);

endmodule

bind epdcch_bd power_window_probe u_power_window_probe (.*);
