`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 5.0;

  logic         clk = 0;
  logic         pclk = 0;
  logic         scan_en = 1;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  logic         tone_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic [15:0]  res_tag;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  epdcch_bd dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .tone_valid   (1'b0),
    .tone_ready   (tone_ready),
    .tone_last    (1'b0),
    .tone_data    (120'b0),
    .tone_carrier (3'b0),
    .tone_subframe(4'b0),
    .tone_frame   (3'b0),
    .res_valid    (res_valid),
    .res_ready    (1'b0),
    .res_data     (res_data),
    .res_tag      (res_tag),
    .pclk         (pclk),
    .presetn      (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'b0),
    .apb_pwdata   (32'b0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int clk_cycles;
  int pclk_cycles;

  // One clock shifts while the other is held low, so a chain that crosses into the other domain shows up as broken.
  initial begin
    if (!$value$plusargs("clk_cycles=%d", clk_cycles) || !$value$plusargs("pclk_cycles=%d", pclk_cycles)) begin
      $display("SHIFT ERROR: +clk_cycles and +pclk_cycles are required");
      $finish;
    end

    // core chains
    #HALF_PERIOD;
    for (int cycle = 0; cycle < clk_cycles; cycle++) begin
      scan_in[7:0] = $urandom;
      $display("clk %0d %b %b", cycle, scan_in[7:0], scan_out[7:0]);
      #HALF_PERIOD clk = 1;
      #HALF_PERIOD clk = 0;
    end

    // apb chain
    for (int cycle = 0; cycle < pclk_cycles; cycle++) begin
      scan_in[8] = $urandom;
      $display("pclk %0d %b %b", cycle, scan_in[8], scan_out[8]);
      #HALF_PERIOD pclk = 1;
      #HALF_PERIOD pclk = 0;
    end

    // every scan_out must fall with scan_en, whatever the chains hold
    scan_en = 0;
    #HALF_PERIOD;
    $display("gated %b", scan_out);

    $display("SHIFT DONE");
    $finish;
  end

endmodule
