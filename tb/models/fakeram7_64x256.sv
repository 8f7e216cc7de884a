`timescale 1ns/1ps

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [255:0] wd_in,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic         clk
);

  logic [255:0] memory [64];

  // POWER-UP CONTENTS
  initial begin
    for (int i = 0; i < 64; i++)
      for (int k = 0; k < 8; k++)
        memory[i][32*k +: 32] = $urandom;
    for (int k = 0; k < 8; k++)
      rd_out[32*k +: 32] = $urandom;
  end

  // ACCESS
  // A write leaves rd_out unchanged, and rd_out holds while ce_in is low.
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end

endmodule
