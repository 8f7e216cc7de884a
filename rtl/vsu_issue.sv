// Issue stage with input credits per partition and the spine broadcast registers.
module vsu_issue
  import vsu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  input  logic                                  pair_valid,
  input  logic [SLOTS-1:0]                      pair_end,
  input  logic [SLOTS-1:0][PARTITIONS-1:0]      pair_mask,
  input  logic [SLOTS*96-1:0]                   pair_index,
  output logic                                  pair_take,

  input  logic [PARTITIONS-1:0][1:0]            tri_credit,
  output logic [PARTITIONS-1:0][SLOTS-1:0]      tri_valid,
  output logic [PARTITIONS/2-1:0][SLOTS*96-1:0] column_index,   // one copy per spine quarter
  output logic [PARTITIONS/2-1:0][SLOTS-1:0]    column_end
);

  localparam int COLUMNS = PARTITIONS / 2;
  localparam int CREDIT_BITS = $clog2(INPUT_FIFO_DEPTH + 1);

  // CREDIT RETURN AT THE PARTITION PINS
  logic [PARTITIONS-1:0][1:0] credit_return_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return_q <= '0;
    end else begin
      credit_return_q <= tri_credit;
    end
  end

  // ENTRIES NEEDED BY THE PAIR
  // Every slot with a triangle for the partition or an end bit takes one entry, and the
  // end bits go to all eight, so a pair with an end waits until every partition has room.
  logic [PARTITIONS-1:0][1:0] need;
  logic [PARTITIONS-1:0]      room;

  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      need[k] = 2'(pair_mask[0][k] | pair_end[0]) + 2'(pair_mask[1][k] | pair_end[1]);
    end
  end

  // CREDIT COUNTERS
  logic [PARTITIONS-1:0][CREDIT_BITS-1:0] credit_q;

  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      room[k] = (credit_q[k] >= CREDIT_BITS'(need[k]));
    end
  end

  assign pair_take = pair_valid & (&room);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int k = 0; k < PARTITIONS; k++) begin
        credit_q[k] <= CREDIT_BITS'(INPUT_FIFO_DEPTH);
      end
    end else begin
      for (int k = 0; k < PARTITIONS; k++) begin
        credit_q[k] <= credit_q[k] - (pair_take ? CREDIT_BITS'(need[k]) : '0) + CREDIT_BITS'(credit_return_q[k]);
      end
    end
  end

  // ISSUE REGISTER
  logic [PARTITIONS-1:0][SLOTS-1:0] issue_valid_q;
  logic [SLOTS-1:0]                 issue_end_q;
  logic [SLOTS*96-1:0]              issue_index_q;
  logic                             issue_load;
  logic                             issue_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid_q <= '0;
      issue_end_q <= '0;
    end else begin
      for (int k = 0; k < PARTITIONS; k++) begin
        issue_valid_q[k] <= pair_take ? {pair_mask[1][k], pair_mask[0][k]} : 2'b00;
      end
      issue_end_q <= pair_take ? pair_end : 2'b00;
    end
  end

  assign issue_load = pair_take & (|pair_mask);

  vsu_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_load),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_index_q <= pair_index;
  end

  // SPINE REGISTERS
  // Each quarter register is fed straight from the issue register, so every partition
  // sees a pair the same number of cycles after issue.
  logic [COLUMNS-1:0][1:0][SLOTS-1:0] spine_valid_q;   // [0] lower row, [1] upper row
  logic [COLUMNS-1:0][SLOTS-1:0]      spine_end_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spine_valid_q <= '0;
      spine_end_q <= '0;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        spine_valid_q[c][0] <= issue_valid_q[c];
        spine_valid_q[c][1] <= issue_valid_q[c + COLUMNS];
        spine_end_q[c] <= issue_end_q;
      end
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic                column_load;
    logic                column_clk;
    logic [SLOTS*96-1:0] stage_index_q;

    assign column_load = (|issue_valid_q[c]) | (|issue_valid_q[c + COLUMNS]);

    vsu_clock_gate u_column_gate (
      .clk(clk),
      .enable(column_load),
      .test_enable(scan_en),
      .gated_clk(column_clk)
    );

    always_ff @(posedge column_clk) begin
      stage_index_q <= issue_index_q;
    end

    assign tri_valid[c] = spine_valid_q[c][0];
    assign tri_valid[c + COLUMNS] = spine_valid_q[c][1];
    assign column_index[c] = stage_index_q;
    assign column_end[c] = spine_end_q[c];
  end

endmodule
