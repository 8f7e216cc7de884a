// Bank and entry address of a vertex index in the vertex table.
module vsu_vertex_hash
  import vsu_pkg::*;
(
  input  logic [INDEX_BITS-1:0] index,
  output logic [BANK_BITS-1:0]  bank,
  output logic [ENTRY_BITS-1:0] address
);

  localparam int HIGH_BITS = INDEX_BITS - BANK_BITS;
  localparam int FIELDS = (HIGH_BITS + ENTRY_BITS - 1) / ENTRY_BITS;

  // The parity of every bit above the bank field flips the top bank bit, so a row
  // pitch of any power of two at or above TABLE_BANKS moves the neighbouring row
  // by half the banks and a strip's two rows never meet in one bank.
  logic [FIELDS*ENTRY_BITS-1:0] high_padded;
  logic [ENTRY_BITS-1:0]        folded;

  always_comb begin
    high_padded = '0;
    high_padded[HIGH_BITS-1:0] = index[INDEX_BITS-1:BANK_BITS];
    folded = '0;
    for (int f = 0; f < FIELDS; f++) begin
      folded = folded ^ high_padded[ENTRY_BITS*f +: ENTRY_BITS];
    end
    bank = index[BANK_BITS-1:0];
    bank[BANK_BITS-1] = index[BANK_BITS-1] ^ (^index[INDEX_BITS-1:BANK_BITS]);
    address = folded;
  end

endmodule
