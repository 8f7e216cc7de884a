`timescale 1ns/1ps

// Shift of the top's chains in its laid-out netlist, with the partitions' netlists.
module scan_shift_top_tb #(
  parameter int CHAINS = 9
);

  // Both clocks run at the shift period and in phase. Each chain stays in one domain.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #5.0 clk = ~clk;
  always #5.0 pclk = ~pclk;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs stay quiet and the resets inactive, and scan_en stays high throughout.
  vsu_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(),
    .in_data(384'b0),
    .out_valid(),
    .out_ready(1'b0),
    .out_data(),
    .out_last(),
    .pclk(pclk),
    .presetn(1'b1),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr(12'b0),
    .pwdata(32'b0),
    .prdata(),
    .pready(),
    .pslverr(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_checker #(.CHAINS(CHAINS)) u_checker (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // WATCHDOG
  initial begin
    #(10.0 * 400000);
    $display("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
