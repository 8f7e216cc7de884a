`timescale 1ns/1ps

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [63:0] wd_in,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic        clk
);

  logic [63:0] memory [256];

  // POWER-UP CONTENTS
  initial begin
    for (int i = 0; i < 256; i++)
      memory[i] = {$urandom, $urandom};
    rd_out = {$urandom, $urandom};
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
