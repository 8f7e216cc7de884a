`timescale 1ns/1ps

// Shift of the partition's chain in its laid-out netlist.
module scan_shift_partition_tb #(
  parameter int CHAINS = 1
);

  logic clk = 1'b0;
  always #5.0 clk = ~clk;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs stay quiet, and scan_en stays high throughout.
  vsu_partition dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tri_valid(2'b00),
    .tri_index(192'b0),
    .tri_end(2'b00),
    .tri_credit(),
    .drn_request(),
    .drn_request_end(),
    .drn_grant(1'b0),
    .drn_credit(1'b0),
    .drn_valid(),
    .drn_data(),
    .drn_last(),
    .evt_close(),
    .evt_stall()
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
