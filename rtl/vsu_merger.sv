// Batch merger: drain grant and beat credits, and the 2:1 chain along the spine.
module vsu_merger
  import vsu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,

  input  logic [PARTITIONS-1:0]                  drn_request,
  input  logic [PARTITIONS-1:0]                  drn_request_end,
  output logic [PARTITIONS-1:0]                  drn_grant,
  output logic [PARTITIONS-1:0]                  drn_credit,
  input  logic [PARTITIONS-1:0]                  drn_valid,
  input  logic [PARTITIONS-1:0][STREAM_WIDTH-1:0] drn_data,
  input  logic [PARTITIONS-1:0]                  drn_last,

  output logic                                   beat_valid,
  output logic [STREAM_WIDTH-1:0]                beat_data,
  output logic                                   beat_last,
  input  logic                                   fifo_pop      // one stored beat left the FIFO
);

  localparam int COLUMNS = PARTITIONS / 2;
  localparam int PART_BITS = $clog2(PARTITIONS);
  localparam int POOL_BITS = $clog2(OUTPUT_FIFO_DEPTH + 1);

  // A granted partition's request is ignored for this many cycles after the grant
  // pulse, which covers grant out (2 registers), the partition's own input register and
  // two cycles for it to update drn_request, and request back (2 registers). Without
  // the mask a stale request would grant the batch that is already draining.
  localparam int REQUEST_BLIND = 8;
  localparam int AGE_BITS = $clog2(REQUEST_BLIND + 1);

  // HEADER MARKING
  // The first beat after reset or after a last beat is a header, and its bits [2:0]
  // take the bin number on the way in.
  logic [PARTITIONS-1:0]                   header_due_q;
  logic [PARTITIONS-1:0][STREAM_WIDTH-1:0] marked_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_due_q <= '1;
    end else begin
      for (int k = 0; k < PARTITIONS; k++) begin
        if (drn_valid[k]) begin
          header_due_q[k] <= drn_last[k];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      marked_data[k] = drn_data[k];
      if (header_due_q[k]) begin
        marked_data[k][HEADER_BIN_LSB +: 3] = 3'(k);
      end
    end
  end

  // COLUMN STAGES AT THE PARTITION PINS
  // Only the granted partition sends, so the upper beat takes the stage when valid.
  logic [COLUMNS-1:0]                   column_valid_q;
  logic [COLUMNS-1:0]                   column_last_q;
  logic [COLUMNS-1:0]                   column_header_q;
  logic [COLUMNS-1:0][STREAM_WIDTH-1:0] column_data_q;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic                    upper;
    logic                    column_load;
    logic                    column_clk;
    logic [STREAM_WIDTH-1:0] stage_data_q;

    assign upper = drn_valid[c + COLUMNS];
    assign column_load = drn_valid[c] | drn_valid[c + COLUMNS];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        column_valid_q[c] <= 1'b0;
        column_last_q[c] <= 1'b0;
        column_header_q[c] <= 1'b0;
      end else begin
        column_valid_q[c] <= column_load;
        column_last_q[c] <= upper ? drn_last[c + COLUMNS] : drn_last[c];
        column_header_q[c] <= upper ? header_due_q[c + COLUMNS] : header_due_q[c];
      end
    end

    vsu_clock_gate u_column_gate (
      .clk(clk),
      .enable(column_load),
      .test_enable(scan_en),
      .gated_clk(column_clk)
    );

    always_ff @(posedge column_clk) begin
      stage_data_q <= upper ? marked_data[c + COLUMNS] : marked_data[c];
    end

    assign column_data_q[c] = stage_data_q;
  end

  // CHAIN WEST TO EAST
  // Stage c joins column c onto the beats coming from the west. A new grant goes out
  // only after the previous last beat has passed the column stages, and the new
  // partition's first beat needs at least five cycles from there, so two batches never
  // meet at a join.
  logic [COLUMNS-1:1]                   chain_valid_q;
  logic [COLUMNS-1:1]                   chain_last_q;
  logic [COLUMNS-1:1][STREAM_WIDTH-1:0] chain_data_q;

  for (genvar c = 1; c < COLUMNS; c++) begin : g_chain
    logic                    west_valid;
    logic                    west_last;
    logic [STREAM_WIDTH-1:0] west_data;
    logic                    chain_load;
    logic                    chain_clk;
    logic [STREAM_WIDTH-1:0] stage_data_q;

    if (c == 1) begin : g_first
      assign west_valid = column_valid_q[0];
      assign west_last = column_last_q[0];
      assign west_data = column_data_q[0];
    end else begin : g_next
      assign west_valid = chain_valid_q[c - 1];
      assign west_last = chain_last_q[c - 1];
      assign west_data = chain_data_q[c - 1];
    end

    assign chain_load = west_valid | column_valid_q[c];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        chain_valid_q[c] <= 1'b0;
        chain_last_q[c] <= 1'b0;
      end else begin
        chain_valid_q[c] <= chain_load;
        chain_last_q[c] <= column_valid_q[c] ? column_last_q[c] : west_last;
      end
    end

    vsu_clock_gate u_chain_gate (
      .clk(clk),
      .enable(chain_load),
      .test_enable(scan_en),
      .gated_clk(chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      stage_data_q <= column_valid_q[c] ? column_data_q[c] : west_data;
    end

    assign chain_data_q[c] = stage_data_q;
  end

  assign beat_valid = chain_valid_q[COLUMNS-1];
  assign beat_last = chain_last_q[COLUMNS-1];
  assign beat_data = chain_data_q[COLUMNS-1];

  // BATCH ARRIVAL
  logic beat_in;
  logic last_in;
  logic flagged_header_in;

  assign beat_in = |column_valid_q;
  assign last_in = |(column_valid_q & column_last_q);

  always_comb begin
    flagged_header_in = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      flagged_header_in |= column_valid_q[c] & column_header_q[c] & column_data_q[c][HEADER_END_BIT];
    end
  end

  // REQUESTS FROM THE PARTITION PINS
  logic [PARTITIONS-1:0] request_pin_q;
  logic [PARTITIONS-1:0] request_end_pin_q;
  logic [PARTITIONS-1:0] request_q;
  logic [PARTITIONS-1:0] request_end_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_pin_q <= '0;
      request_end_pin_q <= '0;
      request_q <= '0;
      request_end_q <= '0;
    end else begin
      request_pin_q <= drn_request;
      request_end_pin_q <= drn_request_end;
      request_q <= request_pin_q;
      request_end_q <= request_end_pin_q;
    end
  end

  // GRANT STATE
  logic                  active_q;        // a granted batch has not yet shown its last beat
  logic [PART_BITS-1:0]  granted_q;
  logic [AGE_BITS-1:0]   age_q;           // cycles since the grant pulse, saturating
  logic                  batch_flagged_q;
  logic [POOL_BITS-1:0]  outstanding_q;   // credits sent to this batch less its beats seen
  logic [POOL_BITS-1:0]  pool_q;
  logic                  end_mode_q;
  logic [PARTITIONS-1:0] end_done_q;
  logic                  next_valid_q;
  logic [PART_BITS-1:0]  next_index_q;
  logic                  choice_valid;
  logic [PART_BITS-1:0]  choice_index;

  logic                  finish;
  logic                  start;
  logic [PART_BITS-1:0]  start_index;
  logic                  send_credit;
  logic                  finish_flagged;

  // At a last beat the grant comes from the choice registered a cycle earlier, which
  // keeps the long path from the column stages short. An idle merger takes the
  // current choice.
  assign finish = active_q & last_in;
  assign start = active_q ? (finish & next_valid_q) : choice_valid;
  assign start_index = active_q ? next_index_q : choice_index;
  assign send_credit = active_q & !finish & (pool_q != '0);
  assign finish_flagged = batch_flagged_q | flagged_header_in;

  // ELIGIBLE PARTITIONS
  // Once any partition offers an end-flagged batch, only partitions that have not yet
  // sent their flagged batch are served, until all eight have sent one.
  logic [PARTITIONS-1:0] blind;
  logic [PARTITIONS-1:0] request_seen;
  logic                  end_active;
  logic [PARTITIONS-1:0] eligible;

  always_comb begin
    blind = '0;
    if (age_q < AGE_BITS'(REQUEST_BLIND)) begin
      blind[granted_q] = 1'b1;
    end
  end

  assign request_seen = request_q & ~blind;
  assign end_active = end_mode_q | (|(request_seen & request_end_q)) | batch_flagged_q;

  // While flagged batches are being collected, the partition still draining is left
  // out of the early choice, because its end_done bit only settles at its last beat.
  always_comb begin
    eligible = request_seen;
    if (end_active) begin
      eligible = request_seen & ~end_done_q;
      if (active_q) begin
        eligible[granted_q] = 1'b0;
      end
    end
  end

  // NEXT GRANT, ROUND ROBIN FROM THE LAST ONE
  logic [2*PARTITIONS-1:0] eligible_twice;
  logic [PARTITIONS-1:0]   rotated;         // bit i is partition granted_q + 1 + i
  logic [PART_BITS-1:0]    first_offset;

  assign eligible_twice = {eligible, eligible};
  assign rotated = PARTITIONS'(eligible_twice >> (granted_q + PART_BITS'(1)));

  always_comb begin
    first_offset = '0;
    for (int i = PARTITIONS - 1; i >= 0; i--) begin
      if (rotated[i]) begin
        first_offset = PART_BITS'(i);
      end
    end
  end

  assign choice_valid = |rotated;
  assign choice_index = granted_q + PART_BITS'(1) + first_offset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid_q <= 1'b0;
      next_index_q <= '0;
    end else begin
      next_valid_q <= choice_valid & !start;
      next_index_q <= choice_index;
    end
  end

  // BATCH BOOKKEEPING
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q <= 1'b0;
      granted_q <= '0;
      age_q <= AGE_BITS'(REQUEST_BLIND);
      batch_flagged_q <= 1'b0;
      outstanding_q <= '0;
    end else begin
      if (start) begin
        active_q <= 1'b1;
        granted_q <= start_index;
        age_q <= '0;
        batch_flagged_q <= 1'b0;
        outstanding_q <= '0;
      end else begin
        if (finish) begin
          active_q <= 1'b0;
          batch_flagged_q <= 1'b0;
          outstanding_q <= '0;
        end else begin
          batch_flagged_q <= finish_flagged & active_q;
          outstanding_q <= outstanding_q + POOL_BITS'(send_credit) - POOL_BITS'(beat_in);
        end
        if (age_q < AGE_BITS'(REQUEST_BLIND)) begin
          age_q <= age_q + 1'b1;
        end
      end
    end
  end

  // CREDIT POOL
  // The pool holds the free FIFO entries less the beats and credits in flight. Credits
  // that the finished batch did not use come back when its last beat is seen.
  logic [POOL_BITS-1:0] unused_credits;

  assign unused_credits = finish ? outstanding_q - POOL_BITS'(1) : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pool_q <= POOL_BITS'(OUTPUT_FIFO_DEPTH);
    end else begin
      pool_q <= pool_q - POOL_BITS'(send_credit) + POOL_BITS'(fifo_pop) + unused_credits;
    end
  end

  // END OF DRAW
  // The set of flagged batches clears at the edge that completes it, so normal
  // arbitration resumes in the next cycle.
  logic [PARTITIONS-1:0] end_done_next;

  always_comb begin
    end_done_next = end_done_q;
    if (finish & finish_flagged) begin
      end_done_next[granted_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      end_mode_q <= 1'b0;
      end_done_q <= '0;
    end else if (&end_done_next) begin
      end_mode_q <= 1'b0;
      end_done_q <= '0;
    end else begin
      end_mode_q <= end_active;
      end_done_q <= end_done_next;
    end
  end

  // GRANT AND CREDIT PULSES
  // Both leave through the same two registers, the second one at the partition pins,
  // so a credit never overtakes the grant it belongs to.
  logic [PARTITIONS-1:0] grant_pulse_q;
  logic [PARTITIONS-1:0] credit_pulse_q;
  logic [PARTITIONS-1:0] grant_pin_q;
  logic [PARTITIONS-1:0] credit_pin_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_pulse_q <= '0;
      credit_pulse_q <= '0;
      grant_pin_q <= '0;
      credit_pin_q <= '0;
    end else begin
      grant_pulse_q <= '0;
      credit_pulse_q <= '0;
      if (start) begin
        grant_pulse_q[start_index] <= 1'b1;
      end
      if (send_credit) begin
        credit_pulse_q[granted_q] <= 1'b1;
      end
      grant_pin_q <= grant_pulse_q;
      credit_pin_q <= credit_pulse_q;
    end
  end

  assign drn_grant = grant_pin_q;
  assign drn_credit = credit_pin_q;

endmodule
