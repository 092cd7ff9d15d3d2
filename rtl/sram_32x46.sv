module sram_32x46 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [43:0] write_data,
  output logic [43:0] read_data
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] macro_read;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeram_32x46 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  ({2'b0, write_data}),
    .rd_out (macro_read)
  );

  // macro output is registered before any logic
  always_ff @(posedge clk) begin
    read_data <= macro_read[43:0];
  end

endmodule
