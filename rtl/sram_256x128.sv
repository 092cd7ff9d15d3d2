module sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [119:0] write_data,
  output logic [119:0] read_data
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] macro_read;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  ({8'b0, write_data}),
    .rd_out (macro_read)
  );

  // macro output is registered before any logic
  always_ff @(posedge clk) begin
    read_data <= macro_read[119:0];
  end

endmodule
