module sram_128x64 (
  input  logic         clk,
  // clk is gated from free_clk by a gate whose enable is clk_enable. The gates inside this unit take free_clk
  // and AND clk_enable into their own enables, so that every register is one gate below the free clock tree.
  input  logic         free_clk,
  input  logic         clk_enable,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [6:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic [63:0] macro_read;

  // The macro is clocked only in the cycles that access it: its clock gate takes the access as enable (forced on
  // while the domain is in reset, and opened by scan_en). The flow hangs the gate's clock pin on the net above a
  // register leaf and drives the macro's clock pin from the gate through a clock buffer of its own, beside the pin.
  logic macro_clk;

  clock_gate u_macro_gate (
    .clk      (free_clk),
    .enable   (clk_enable && (enable || reset)),
    .scan_en  (scan_en),
    .gated_clk(macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk    (macro_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (macro_read)
  );

  // The macro's output is registered before any logic. The read register loads only in the cycle after a read and
  // holds the last word read otherwise.
  logic read_q;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_q <= enable && !write && !reset;
  end

  clock_gate u_read_gate (
    .clk      (free_clk),
    .enable   (clk_enable && (read_q || reset)),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_read;
  end

endmodule
