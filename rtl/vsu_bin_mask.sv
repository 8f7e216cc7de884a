// Bins hit by the bounding box of one triangle slot, from the registered split compares.
module vsu_bin_mask
  import vsu_pkg::*;
(
  input  logic                  valid,
  input  logic [2:0]            x_min_splits,   // bit i: x_min >= SPLIT_Xi
  input  logic [2:0]            x_max_splits,
  input  logic                  y_min_split,    // y_min >= SPLIT_Y
  input  logic                  y_max_split,
  output logic [PARTITIONS-1:0] mask
);

  // COLUMN AND ROW OF EACH CORNER
  // The splits need not ascend, so the column is a count of the compares, not a
  // thermometer code.
  logic [1:0] column_min;
  logic [1:0] column_max;

  assign column_min = 2'(x_min_splits[0]) + 2'(x_min_splits[1]) + 2'(x_min_splits[2]);
  assign column_max = 2'(x_max_splits[0]) + 2'(x_max_splits[1]) + 2'(x_max_splits[2]);

  // COVERED SPAN
  // A box with max below min covers only the column or row of its min corner.
  logic [3:0] column_hit;
  logic [1:0] row_hit;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_hit[c] = (2'(c) == column_min) | ((2'(c) > column_min) & (2'(c) <= column_max));
    end
    row_hit[0] = !y_min_split;
    row_hit[1] = y_min_split | y_max_split;
  end

  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      mask[k] = valid & column_hit[k % 4] & row_hit[k / 4];
    end
  end

endmodule
