`timescale 1ns/1ps

// Shifts a pseudo-random pattern into every chain at once and compares each
// scan_out bit with the bit that entered its chain length cycles earlier.
module scan_shift_checker #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int unsigned length [CHAINS];
  bit          inverts [CHAINS];
  int unsigned longest = 0;
  int unsigned extra = 0;
  int unsigned cycles;
  int unsigned errors = 0;
  int unsigned checked [CHAINS];
  bit          sent [CHAINS][int unsigned];   // by the rising edge that shifts the bit in
  logic [31:0] lfsr [CHAINS];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("SCAN SHIFT FAIL: %0.1f ns: %s", $realtime, message);
  endfunction

  // CHAIN MAP
  // Lengths and inversions come from the netlist's own trace, as plusargs.
  initial begin
    int unsigned chains;
    int unsigned inversions;
    chains = 0;
    scan_in = '0;
    void'($value$plusargs("extra=%d", extra));
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      fail($sformatf("chain map gives %0d chains, the netlist's port %0d", chains, CHAINS));
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", k), length[k])
          || !$value$plusargs($sformatf("inversions_%0d=%%d", k), inversions) || length[k] == 0)
        fail($sformatf("no length or inversion count for chain %0d", k));
      inverts[k] = inversions % 2;
      if (length[k] > longest)
        longest = length[k];
      lfsr[k] = 32'h1234_5678 ^ (32'h9E37_79B1 * (k + 1));
      checked[k] = 0;
      sent[k][1] = 1'b0;
    end
    // By default the compared part of the pattern is as long as the longest
    // chain, so that it fills every chain once.
    if (extra == 0)
      extra = longest;
    cycles = longest + extra;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);
  end

  // SHIFT AND COMPARE
  // Inputs change and outputs are read at the falling edge, half a period away
  // from the rising edge that shifts.
  int unsigned edges = 0;

  always @(negedge clk) begin
    bit expected;
    for (int k = 0; k < CHAINS; k++) begin
      if (edges >= length[k]) begin
        expected = sent[k][edges - length[k] + 1] ^ inverts[k];
        if (scan_out[k] !== expected)
          fail($sformatf("chain %0d, shift %0d: scan_out %b, %b expected (bit shifted in at edge %0d)",
                         k, edges, scan_out[k], expected, edges - length[k] + 1));
        checked[k]++;
      end
      lfsr[k] = {lfsr[k][30:0], 1'b0} ^ (lfsr[k][31] ? 32'h0040_0007 : 32'h0);
      scan_in[k] = lfsr[k][0];
      sent[k][edges + 1] = lfsr[k][0];
    end
    if (edges == cycles) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (checked[k] < extra)
          fail($sformatf("chain %0d: only %0d bits compared", k, checked[k]));
        $display("scan shift: chain %0d, %0d flops, %0d bits compared", k, length[k], checked[k]);
      end
      if (errors == 0)
        $display("SCAN SHIFT PASS");
      else
        $display("SCAN SHIFT FAIL: %0d mismatches", errors);
      $finish;
    end
  end

  always @(posedge clk)
    edges++;

endmodule
