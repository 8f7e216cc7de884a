`timescale 1ns/1ps

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] memory [64];
  logic [31:0] fill_index;

  // POWER-UP CONTENTS
  // With +table_fill=INDEX (hex) every word holds a valid vertex table entry of tag 0 and
  // slot 511 for that index, a stale hit that only the table clear after reset removes.
  initial begin
    if ($value$plusargs("table_fill=%h", fill_index)) begin
      for (int i = 0; i < 64; i++)
        memory[i] = {9'd0, 9'd511, 1'b1, 13'd0, fill_index};
    end else begin
      for (int i = 0; i < 64; i++)
        memory[i] = {$urandom, $urandom};
    end
    rdata_out = {$urandom, $urandom};
  end

  // READ PORT
  // Both ports update with nonblocking assignments, so a read of the word written
  // at the same edge returns the old contents.
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

  // WRITE PORT
  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
