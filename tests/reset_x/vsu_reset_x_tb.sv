`timescale 1ns/1ps

// Four-state reset check: after both resets, no control output of the top is unknown.
module vsu_reset_x_tb;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [383:0] in_data;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic         out_last;
  logic         pclk;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
  int           reset_cycles;
  int           failures;

  vsu_top dut (.*);

  initial clk = 1'b0;
  always #0.3705 clk = ~clk;
  initial pclk = 1'b0;
  always #5 pclk = ~pclk;

  // CONTROL OUTPUTS
  task automatic check_outputs(input string when);
    if ($isunknown(in_ready)) begin
      $display("RESET X: in_ready unknown %s", when);
      failures++;
    end
    if ($isunknown(out_valid)) begin
      $display("RESET X: out_valid unknown %s", when);
      failures++;
    end
    if ($isunknown(out_last) && out_valid === 1'b1) begin
      $display("RESET X: out_last unknown with out_valid %s", when);
      failures++;
    end
    if ($isunknown(pready)) begin
      $display("RESET X: pready unknown %s", when);
      failures++;
    end
    if ($isunknown(pslverr) && pready === 1'b1) begin
      $display("RESET X: pslverr unknown with pready %s", when);
      failures++;
    end
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 40;
    end
    failures = 0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;

    // Both resets held, then released; the outputs are judged from then on.
    repeat (reset_cycles) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (200) begin
      @(negedge clk);
      check_outputs($sformatf("at %0t after reset", $time));
    end

    if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d unknown outputs", failures);
    end
    $finish;
  end

endmodule
