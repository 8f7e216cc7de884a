// Bins hit by the bounding box of one triangle slot.
module vsu_bin_mask
  import vsu_pkg::*;
(
  input  logic [SLOT_WIDTH-1:0] slot,
  input  logic [15:0]           split_x0,
  input  logic [15:0]           split_x1,
  input  logic [15:0]           split_x2,
  input  logic [15:0]           split_y,
  output logic [PARTITIONS-1:0] mask
);

  // BOX FIELDS
  logic [15:0] x_min;
  logic [15:0] y_min;
  logic [15:0] x_max;
  logic [15:0] y_max;
  logic        valid;

  assign x_min = slot[111:96];
  assign y_min = slot[127:112];
  assign x_max = slot[143:128];
  assign y_max = slot[159:144];
  assign valid = slot[160];

  // COLUMN AND ROW OF EACH CORNER
  logic [1:0] column_min;
  logic [1:0] column_max;
  logic       row_min;
  logic       row_max;

  assign column_min = 2'(x_min >= split_x0) + 2'(x_min >= split_x1) + 2'(x_min >= split_x2);
  assign column_max = 2'(x_max >= split_x0) + 2'(x_max >= split_x1) + 2'(x_max >= split_x2);
  assign row_min = (y_min >= split_y);
  assign row_max = (y_max >= split_y);

  // COVERED SPAN
  // A box with max below min covers only the column or row of its min corner.
  logic [3:0] column_hit;
  logic [1:0] row_hit;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_hit[c] = (2'(c) == column_min) | ((2'(c) > column_min) & (2'(c) <= column_max));
    end
    row_hit[0] = !row_min;
    row_hit[1] = row_min | row_max;
  end

  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      mask[k] = valid & column_hit[k % 4] & row_hit[k / 4];
    end
  end

endmodule
