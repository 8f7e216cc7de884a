// Issue stage with input credits per partition and the spine broadcast registers.
module vsu_issue
  import vsu_pkg::*;
(
  input  logic                                  clk,
  input  logic [PARTITIONS:0]                   reset_n,          // region reset, a copy per partition and one more
  input  logic [PARTITIONS/2-1:0]               column_reset_n,   // one per spine quarter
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

  // CREDIT RETURN
  // The pin register sits at the partition and the return register at the counters, so
  // the wire along the spine has a cycle to itself. The credit loop is one cycle longer
  // for it.
  logic [PARTITIONS-1:0][1:0] credit_pin_q;
  logic [PARTITIONS-1:0][1:0] credit_return_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < PARTITIONS; k++) begin
      if (!column_reset_n[k % COLUMNS]) begin
        credit_pin_q[k] <= '0;
      end else begin
        credit_pin_q[k] <= tri_credit[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PARTITIONS; k++) begin
      if (!reset_n[k]) begin
        credit_return_q[k] <= '0;
      end else begin
        credit_return_q[k] <= credit_pin_q[k];
      end
    end
  end

  // ENTRIES NEEDED BY THE PAIR
  // Every slot with a triangle for the partition or an end bit takes one entry, and the
  // end bits go to all eight, so a pair with an end waits until every partition has room.
  function automatic logic [1:0] entries(input logic [SLOTS-1:0] mask, input logic [SLOTS-1:0] end_of_draw);
    return 2'(mask[0] | end_of_draw[0]) + 2'(mask[1] | end_of_draw[1]);
  endfunction

  logic [PARTITIONS-1:0][1:0] need;
  logic [PARTITIONS-1:0]      room;

  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      need[k] = entries({pair_mask[1][k], pair_mask[0][k]}, pair_end);
    end
  end

  // ISSUE REGISTER
  // The decision is registered once and qualifies the mask and end bits, which load
  // every cycle, so pair_take itself drives only a few loads.
  logic [3:0]                       credit_take_q;      // the decision, four copies for the counters
  logic                             broadcast_take_q;   // the decision for the spine registers
  logic [SLOTS-1:0][PARTITIONS-1:0] issue_mask_q;
  logic [SLOTS-1:0]                 issue_end_q;
  logic [PARTITIONS-1:0][1:0]       issue_need_q;       // entries the pair takes in each partition
  logic [1:0][SLOTS*96-1:0]         issue_index_q;      // one copy for the west columns, one for the east
  logic                             issue_load;
  logic                             issue_clk;

  always_ff @(posedge clk) begin
    if (!reset_n[PARTITIONS]) begin
      credit_take_q <= '0;
      broadcast_take_q <= 1'b0;
    end else begin
      credit_take_q <= {4{pair_take}};
      broadcast_take_q <= pair_take;
    end
  end

  always_ff @(posedge clk) begin
    issue_mask_q <= pair_mask;
    issue_end_q <= pair_end;
    issue_need_q <= need;
  end

  assign issue_load = pair_take & (|pair_mask);

  vsu_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_load),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  // Column 3 lies about 650 um from the issue stage, so each half of the spine is fed
  // by a copy of its own, which placement can set between the two.
  always_ff @(posedge issue_clk) begin
    issue_index_q <= {2{pair_index}};
  end

  // CREDIT COUNTERS
  // A counter takes the entries of an issued pair one cycle late, from the issue
  // register, so its next value never waits for the issue decision. Flags say whether
  // the counter holds at least one to four entries, and the room check takes the
  // entries of the pair still in the issue register off them by choosing a flag. The
  // next count and flags are formed from registers for zero, one and two issued
  // entries, and the issued count only picks one.
  logic [PARTITIONS-1:0][CREDIT_BITS-1:0]      credit_q;
  logic [PARTITIONS-1:0][4:1]                  credit_at_least_q;   // bit n: credit_q >= n
  logic [PARTITIONS-1:0][1:0]                  issued;
  logic [PARTITIONS-1:0][2:0][CREDIT_BITS-1:0] credit_after;        // element i: i entries issued
  logic [PARTITIONS-1:0][2:0][4:1]             at_least_after;
  logic [PARTITIONS-1:0]                       free_one;
  logic [PARTITIONS-1:0]                       free_two;

  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      issued[k] = credit_take_q[k % 4] ? issue_need_q[k] : 2'd0;
      case (issued[k])
        2'd0: begin
          free_one[k] = credit_at_least_q[k][1];
          free_two[k] = credit_at_least_q[k][2];
        end
        2'd1: begin
          free_one[k] = credit_at_least_q[k][2];
          free_two[k] = credit_at_least_q[k][3];
        end
        default: begin
          free_one[k] = credit_at_least_q[k][3];
          free_two[k] = credit_at_least_q[k][4];
        end
      endcase
      room[k] = (need[k] == 2'd0) | ((need[k] == 2'd1) & free_one[k]) | free_two[k];

      // credit_q + returned - i, and whether it reaches n
      for (int i = 0; i < 3; i++) begin
        case (credit_return_q[k])
          2'd0: credit_after[k][i] = credit_q[k] - CREDIT_BITS'(i);
          2'd1: credit_after[k][i] = credit_q[k] + CREDIT_BITS'(1) - CREDIT_BITS'(i);
          default: credit_after[k][i] = credit_q[k] + CREDIT_BITS'(2) - CREDIT_BITS'(i);
        endcase
        for (int n = 1; n <= 4; n++) begin
          case (credit_return_q[k])
            2'd0: at_least_after[k][i][n] = (int'(credit_q[k]) >= n + i);
            2'd1: at_least_after[k][i][n] = (int'(credit_q[k]) >= n + i - 1);
            default: at_least_after[k][i][n] = (int'(credit_q[k]) >= n + i - 2);
          endcase
        end
      end
    end
  end

  assign pair_take = pair_valid & (&room);

  always_ff @(posedge clk) begin
    for (int k = 0; k < PARTITIONS; k++) begin
      if (!reset_n[k]) begin
        credit_q[k] <= CREDIT_BITS'(INPUT_FIFO_DEPTH);
        credit_at_least_q[k] <= '1;
      end else begin
        case (issued[k])
          2'd0: begin
            credit_q[k] <= credit_after[k][0];
            credit_at_least_q[k] <= at_least_after[k][0];
          end
          2'd1: begin
            credit_q[k] <= credit_after[k][1];
            credit_at_least_q[k] <= at_least_after[k][1];
          end
          default: begin
            credit_q[k] <= credit_after[k][2];
            credit_at_least_q[k] <= at_least_after[k][2];
          end
        endcase
      end
    end
  end

  // SPINE REGISTERS
  // Each quarter register is fed straight from the issue register, so every partition
  // sees a pair the same number of cycles after issue.
  logic [COLUMNS-1:0][1:0][SLOTS-1:0] spine_valid_q;   // [0] lower row, [1] upper row
  logic [COLUMNS-1:0][SLOTS-1:0]      spine_end_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (!column_reset_n[c]) begin
        spine_valid_q[c] <= '0;
        spine_end_q[c] <= '0;
      end else begin
        spine_valid_q[c][0] <= broadcast_take_q ? {issue_mask_q[1][c], issue_mask_q[0][c]} : 2'b00;
        spine_valid_q[c][1] <= broadcast_take_q ? {issue_mask_q[1][c + COLUMNS], issue_mask_q[0][c + COLUMNS]} : 2'b00;
        spine_end_q[c] <= broadcast_take_q ? issue_end_q : 2'b00;
      end
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic                column_load;
    logic                column_clk;
    logic [SLOTS*96-1:0] stage_index_q;

    assign column_load = broadcast_take_q & (issue_mask_q[0][c] | issue_mask_q[1][c]
                                       | issue_mask_q[0][c + COLUMNS] | issue_mask_q[1][c + COLUMNS]);

    vsu_clock_gate u_column_gate (
      .clk(clk),
      .enable(column_load),
      .test_enable(scan_en),
      .gated_clk(column_clk)
    );

    always_ff @(posedge column_clk) begin
      stage_index_q <= issue_index_q[c / (COLUMNS / 2)];
    end

    assign tri_valid[c] = spine_valid_q[c][0];
    assign tri_valid[c + COLUMNS] = spine_valid_q[c][1];
    assign column_index[c] = stage_index_q;
    assign column_end[c] = spine_end_q[c];
  end

endmodule
