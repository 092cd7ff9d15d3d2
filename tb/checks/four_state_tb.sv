`timescale 1ns/1fs

module four_state_tb;

  localparam real CLK_PERIOD = 1.01725;
  localparam real PCLK_PERIOD = 10.0;
  // The specification's minimum is 8 clk and 4 pclk cycles for either reset, so 4 pclk cycles decide it.
  localparam real RESET_LENGTH = 40.0;
  localparam real RUN_LENGTH = 1000.0;

  logic         clk = 0;
  logic         pclk = 0;
  logic         rst_n = 'x;
  logic         presetn = 'x;

  logic         tone_valid = 'x;
  logic         tone_last = 'x;
  logic [119:0] tone_data = 'x;
  logic [2:0]   tone_carrier = 'x;
  logic [3:0]   tone_subframe = 'x;
  logic [2:0]   tone_frame = 'x;
  logic         res_ready = 'x;
  logic         apb_psel = 'x;
  logic         apb_penable = 'x;
  logic         apb_pwrite = 'x;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic         test_mode = 'x;
  logic         scan_en = 'x;
  logic [8:0]   scan_in = 'x;

  logic         tone_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic [15:0]  res_tag;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_out;

  epdcch_bd dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // checks start on the second edge of each clock after its reset falls
  int clk_edges = -1;
  int pclk_edges = -1;
  int failures = 0;

  always @(posedge clk) begin
    if (clk_edges >= 0) begin
      clk_edges++;
    end
  end

  always @(posedge pclk) begin
    if (pclk_edges >= 0) begin
      pclk_edges++;
    end
  end

  task automatic report(input string name, input string value);
    failures++;
    if (failures <= 20) begin
      $display("FOUR STATE X %s = %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (clk_edges >= 2) begin
      if ($isunknown(tone_ready)) report("tone_ready", $sformatf("%b", tone_ready));
      if ($isunknown(res_valid)) report("res_valid", $sformatf("%b", res_valid));
      if ($isunknown(scan_out[7:0])) report("scan_out[7:0]", $sformatf("%b", scan_out[7:0]));
    end
  end

  always @(negedge pclk) begin
    if (pclk_edges >= 2) begin
      if ($isunknown(apb_pready)) report("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report("apb_pslverr", $sformatf("%b", apb_pslverr));
      if ($isunknown(scan_out[8])) report("scan_out[8]", $sformatf("%b", scan_out[8]));
    end
  end

  // one read of the ID register once the clk domain may take accesses again
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= 0;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1;
    for (int cycle = 0; cycle < 100; cycle++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    $display("FOUR STATE read %h: pready %b pslverr %b prdata %h", address, apb_pready, apb_pslverr, apb_prdata);
    apb_psel <= 0;
    apb_penable <= 0;
    apb_paddr <= 'x;
  endtask

  // Every input starts unknown. The handshake inputs settle with the resets, and data inputs stay unknown throughout.
  initial begin
    #20.0;
    tone_valid = 0;
    tone_last = 0;
    res_ready = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    test_mode = 0;
    scan_en = 0;
    rst_n = 0;
    presetn = 0;
    clk_edges = 0;
    pclk_edges = 0;

    #RESET_LENGTH;
    rst_n = 1;
    presetn = 1;

    repeat (10) @(posedge pclk);
    apb_read(12'h000);
    #RUN_LENGTH;

    if (failures) begin
      $display("FOUR STATE FAIL: %0d unknown samples of control outputs", failures);
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
