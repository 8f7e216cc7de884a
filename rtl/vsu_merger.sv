// Batch merger: drain grant and beat credits, and the 2:1 chain along the spine.
module vsu_merger
  import vsu_pkg::*;
(
  input  logic                                   clk,
  input  logic [3:0]                             reset_n,          // region reset, four registered copies
  input  logic [PARTITIONS/2-1:0]                column_reset_n,   // one per spine quarter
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
    for (int k = 0; k < PARTITIONS; k++) begin
      if (!column_reset_n[k % COLUMNS]) begin
        header_due_q[k] <= 1'b1;
      end else if (drn_valid[k]) begin
        header_due_q[k] <= drn_last[k];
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
  // Only the granted partition sends, so the stage takes the upper beat when the upper
  // partition of the column was granted last. That choice is registered at the grant
  // pulse, well before the first beat, so the drain pins steer no multiplexer.
  logic [COLUMNS-1:0][15:0]             upper_select_q;    // one copy per 16 bits
  logic [COLUMNS-1:0]                   column_valid_q;
  logic [COLUMNS-1:0]                   column_load;
  logic [COLUMNS-1:0]                   column_last_q;
  logic [COLUMNS-1:0]                   column_header_q;
  logic [COLUMNS-1:0]                   column_flag;       // end flag bit of each column's beat
  logic [COLUMNS-1:0][STREAM_WIDTH-1:0] column_data_q;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic                    upper;
    logic                    column_clk;
    logic [STREAM_WIDTH-1:0] stage_data_q;

    assign upper = upper_select_q[c][0];
    assign column_load[c] = drn_valid[c] | drn_valid[c + COLUMNS];

    always_ff @(posedge clk) begin
      if (!column_reset_n[c]) begin
        column_valid_q[c] <= 1'b0;
        column_last_q[c] <= 1'b0;
        column_header_q[c] <= 1'b0;
      end else begin
        column_valid_q[c] <= column_load[c];
        column_last_q[c] <= upper ? drn_last[c + COLUMNS] : drn_last[c];
        column_header_q[c] <= upper ? header_due_q[c + COLUMNS] : header_due_q[c];
      end
    end

    vsu_clock_gate u_column_gate (
      .clk(clk),
      .enable(column_load[c]),
      .test_enable(scan_en),
      .gated_clk(column_clk)
    );

    always_ff @(posedge column_clk) begin
      for (int b = 0; b < STREAM_WIDTH; b++) begin
        stage_data_q[b] <= upper_select_q[c][b / 16] ? marked_data[c + COLUMNS][b] : marked_data[c][b];
      end
    end

    assign column_data_q[c] = stage_data_q;
    assign column_flag[c] = stage_data_q[HEADER_END_BIT];
  end

  // CHAIN WEST TO EAST
  // Stage c joins column c onto the beats coming from the west. A new grant goes out
  // only after the previous last beat has passed the column stages, and the new
  // partition's first beat needs at least six cycles from there, so two batches never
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
    logic [15:0]             column_select_q;   // copies of column_valid_q[c], one per 16 bits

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
      if (!column_reset_n[c]) begin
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

    always_ff @(posedge clk) begin
      if (!column_reset_n[c]) begin
        column_select_q <= '0;
      end else begin
        column_select_q <= {16{column_load[c]}};
      end
    end

    always_ff @(posedge chain_clk) begin
      for (int b = 0; b < STREAM_WIDTH; b++) begin
        stage_data_q[b] <= column_select_q[b / 16] ? column_data_q[c][b] : west_data[b];
      end
    end

    assign chain_data_q[c] = stage_data_q;
  end

  assign beat_valid = chain_valid_q[COLUMNS-1];
  assign beat_last = chain_last_q[COLUMNS-1];
  assign beat_data = chain_data_q[COLUMNS-1];

  // BATCH ARRIVAL
  // The column flags are registered once more before the grant logic, so the wires from
  // the far columns have a cycle to themselves. The turnaround between batches is one
  // cycle longer for it, and every count below sees the beats one cycle late.
  logic beat_in;
  logic last_in;
  logic last_in_pool;        // copy of last_in for the credit pool
  logic flagged_header_in;

  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      beat_in <= 1'b0;
      last_in <= 1'b0;
      last_in_pool <= 1'b0;
      flagged_header_in <= 1'b0;
    end else begin
      beat_in <= |column_valid_q;
      last_in <= |(column_valid_q & column_last_q);
      last_in_pool <= |(column_valid_q & column_last_q);
      flagged_header_in <= |(column_valid_q & column_header_q & column_flag);
    end
  end

  // REQUESTS FROM THE PARTITION PINS
  logic [PARTITIONS-1:0] request_pin_q;
  logic [PARTITIONS-1:0] request_end_pin_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < PARTITIONS; k++) begin
      if (!column_reset_n[k % COLUMNS]) begin
        request_pin_q[k] <= 1'b0;
        request_end_pin_q[k] <= 1'b0;
      end else begin
        request_pin_q[k] <= drn_request[k];
        request_end_pin_q[k] <= drn_request_end[k];
      end
    end
  end

  // GRANT STATE
  // The granted partition and the choice are kept one-hot, so no index is decoded on
  // the way to the grant and credit pulses.
  logic                  active_q;        // a granted batch has not yet shown its last beat
  logic                  active_pool_q;   // copy of active_q for the credit pool
  logic [PARTITIONS-1:0] granted_q;       // one-hot, the last partition granted
  logic [PARTITIONS-1:0] later_q;         // partitions after granted_q in round-robin order
  logic [PARTITIONS-1:0] draining_q;      // granted_q while active_q, else zero
  logic [AGE_BITS-1:0]   age_q;           // cycles since the grant pulse, saturating
  logic [PARTITIONS-1:0] blind_q;         // granted_q while age_q is below REQUEST_BLIND
  logic                  batch_flagged_q;
  logic [POOL_BITS-1:0]  outstanding_q;   // credits sent to this batch less its beats seen
  logic [POOL_BITS-1:0]  outstanding_running;
  logic [POOL_BITS-1:0]  pool_q;
  logic                  pool_empty_q;    // pool_q is zero
  logic                  end_mode_q;
  logic [PARTITIONS-1:0] end_done_q;
  logic                  next_valid_q;
  logic [PARTITIONS-1:0] next_q;          // one-hot
  logic                  choice_valid;
  logic [PARTITIONS-1:0] choice;

  logic                  finish;
  logic                  start;
  logic                  send_credit;
  logic                  finish_flagged;

  // Every grant comes from the choice registered a cycle earlier, which keeps the
  // round-robin search off the grant and bookkeeping registers. An idle merger
  // therefore grants one cycle after the request is seen. A request is a level that
  // only a grant clears, so the registered choice is still valid when it is used.
  assign finish = active_q & last_in;
  assign start = next_valid_q & (!active_q | finish);
  assign send_credit = active_q & !finish & !pool_empty_q;
  assign finish_flagged = batch_flagged_q | flagged_header_in;

  // ELIGIBLE PARTITIONS
  // Once any partition offers an end-flagged batch, only partitions that have not yet
  // sent their flagged batch are served, until all eight have sent one. The requests
  // are masked with the blind set that is already known on their way from the pin
  // registers, so the choice starts from registers. The partition granted before the
  // last grant may then stay blind one cycle longer, which only delays its next grant.
  logic [PARTITIONS-1:0] blind_kept;       // blind_q unless a grant replaces it
  logic [PARTITIONS-1:0] request_seen_q;
  logic                  request_end_seen_q;   // some request seen carries the end flag
  logic [PARTITIONS-1:0] request_seen;
  logic                  end_active;

  assign blind_kept = (age_q >= AGE_BITS'(REQUEST_BLIND - 1)) ? '0 : blind_q;

  always_ff @(posedge clk) begin
    if (!reset_n[1]) begin
      blind_q <= '0;
      request_seen_q <= '0;
      request_end_seen_q <= 1'b0;
    end else begin
      blind_q <= start ? next_q : blind_kept;
      request_seen_q <= request_pin_q & ~blind_kept;
      request_end_seen_q <= |(request_pin_q & request_end_pin_q & ~blind_kept);
    end
  end

  // A partition granted at the last edge may still show as requesting for one cycle.
  // A choice made from that is never used, because the grant keeps the merger active
  // for far longer than a cycle and the choice is made again every cycle.
  assign request_seen = request_seen_q;

  // A flagged request of the partition granted at the last edge may still show here,
  // but end_mode_q is already set, because that grant was chosen with the flag seen.
  assign end_active = end_mode_q | request_end_seen_q | batch_flagged_q;

  // While flagged batches are being collected, the partition still draining is left
  // out of the early choice, because its end_done bit only settles at its last beat.
  // The choice is formed both ways and end_active picks one at the end.
  logic [PARTITIONS-1:0] eligible_normal;
  logic [PARTITIONS-1:0] eligible_end;

  assign eligible_normal = request_seen;
  assign eligible_end = request_seen & ~end_done_q & ~draining_q;

  // NEXT GRANT, ROUND ROBIN FROM THE LAST ONE
  // The lowest eligible partition after the last one granted wins, or else the lowest
  // eligible partition of all.

  // Bit i of the result is set when some bit below i is set.
  function automatic logic [PARTITIONS-1:0] above_any(input logic [PARTITIONS-1:0] set);
    logic [PARTITIONS-1:0] above;

    above[0] = 1'b0;
    for (int i = 1; i < PARTITIONS; i++) begin
      above[i] = above[i - 1] | set[i - 1];
    end
    return above;
  endfunction

  // The lowest set bit, searched in two halves so that the search stays shallow.
  function automatic logic [3:0] lowest_of_four(input logic [3:0] set);
    return {set[3] & !(|set[2:0]), set[2] & !(|set[1:0]), set[1] & !set[0], set[0]};
  endfunction

  function automatic logic [PARTITIONS-1:0] lowest(input logic [PARTITIONS-1:0] set);
    return (|set[3:0]) ? {4'b0000, lowest_of_four(set[3:0])} : {lowest_of_four(set[7:4]), 4'b0000};
  endfunction

  function automatic logic [PARTITIONS-1:0] round_robin(input logic [PARTITIONS-1:0] set,
                                                        input logic [PARTITIONS-1:0] later);
    return (|(set & later)) ? lowest(set & later) : lowest(set);
  endfunction

  assign choice = end_active ? round_robin(eligible_end, later_q) : round_robin(eligible_normal, later_q);
  assign choice_valid = end_active ? (|eligible_end) : (|eligible_normal);

  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      next_valid_q <= 1'b0;
      next_q <= '0;
    end else begin
      next_valid_q <= choice_valid & !start;
      next_q <= choice;
    end
  end

  // BATCH BOOKKEEPING
  // Partition 0 comes first after reset, as if partition 7 had been granted last.
  logic [PARTITIONS-1:0] next_later;

  assign next_later = above_any(next_q);

  always_ff @(posedge clk) begin
    if (!reset_n[2]) begin
      active_q <= 1'b0;
      active_pool_q <= 1'b0;
      draining_q <= '0;
      granted_q <= PARTITIONS'(1) << (PARTITIONS - 1);
      later_q <= '0;
      age_q <= AGE_BITS'(REQUEST_BLIND);
      batch_flagged_q <= 1'b0;
    end else begin
      if (start) begin
        active_q <= 1'b1;
        active_pool_q <= 1'b1;
        draining_q <= next_q;
        granted_q <= next_q;
        later_q <= next_later;
        age_q <= '0;
        batch_flagged_q <= 1'b0;
      end else begin
        if (finish) begin
          active_q <= 1'b0;
          active_pool_q <= 1'b0;
          draining_q <= '0;
          batch_flagged_q <= 1'b0;
        end else begin
          batch_flagged_q <= finish_flagged & active_q;
        end
        if (age_q < AGE_BITS'(REQUEST_BLIND)) begin
          age_q <= age_q + 1'b1;
        end
      end
    end
  end

  // CREDIT POOL
  // The pool holds the free FIFO entries less the beats and credits in flight. Credits
  // that the finished batch did not use come back when its last beat is seen. Both
  // next values are formed from registers, and finish only picks one. The pool and
  // the count of outstanding credits work from their own copies of active_q and
  // last_in, which keeps the load of those small.
  logic pool_finish;
  logic pool_restart;   // a grant or a finish starts the count afresh

  assign pool_finish = active_pool_q & last_in_pool;
  assign pool_restart = pool_finish | (next_valid_q & !active_pool_q);

  logic [POOL_BITS-1:0] pool_returned;
  logic [POOL_BITS-1:0] pool_finished;   // no credit goes out at a finish
  logic [POOL_BITS-1:0] pool_running;
  logic                 pool_spent;      // a credit goes out unless the batch finishes

  assign pool_returned = pool_q + outstanding_q;
  assign pool_finished = fifo_pop ? pool_returned : pool_returned - POOL_BITS'(1);
  assign pool_spent = active_pool_q & !pool_empty_q;

  // Outside a finish a credit goes out exactly when pool_spent is set.
  always_comb begin
    case ({pool_spent, beat_in})
      2'b10: outstanding_running = outstanding_q + POOL_BITS'(1);
      2'b01: outstanding_running = outstanding_q - POOL_BITS'(1);
      default: outstanding_running = outstanding_q;
    endcase
  end

  // The running value is zero only when the pool held one and spends it without a pop.
  logic running_empty;

  always_comb begin
    case ({fifo_pop, pool_spent})
      2'b10: pool_running = pool_q + POOL_BITS'(1);
      2'b01: pool_running = pool_q - POOL_BITS'(1);
      default: pool_running = pool_q;
    endcase
    case ({fifo_pop, pool_spent})
      2'b10: running_empty = 1'b0;
      2'b01: running_empty = (pool_q == POOL_BITS'(1));
      default: running_empty = pool_empty_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n[3]) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= pool_restart ? '0 : outstanding_running;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n[3]) begin
      pool_q <= POOL_BITS'(OUTPUT_FIFO_DEPTH);
      pool_empty_q <= 1'b0;
    end else if (pool_finish) begin
      pool_q <= pool_finished;
      pool_empty_q <= (pool_finished == '0);
    end else begin
      pool_q <= pool_running;
      pool_empty_q <= running_empty;
    end
  end

  // END OF DRAW
  // The set of flagged batches clears at the edge that completes it, so normal
  // arbitration resumes in the next cycle.
  logic [PARTITIONS-1:0] end_done_next;

  always_comb begin
    end_done_next = end_done_q;
    if (finish & finish_flagged) begin
      end_done_next = end_done_q | granted_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n[3]) begin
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
    if (!reset_n[3]) begin
      grant_pulse_q <= '0;
      credit_pulse_q <= '0;
    end else begin
      grant_pulse_q <= start ? next_q : '0;
      credit_pulse_q <= send_credit ? granted_q : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PARTITIONS; k++) begin
      if (!column_reset_n[k % COLUMNS]) begin
        grant_pin_q[k] <= 1'b0;
        credit_pin_q[k] <= 1'b0;
      end else begin
        grant_pin_q[k] <= grant_pulse_q[k];
        credit_pin_q[k] <= credit_pulse_q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (!column_reset_n[c]) begin
        upper_select_q[c] <= '0;
      end else if (grant_pulse_q[c] | grant_pulse_q[c + COLUMNS]) begin
        upper_select_q[c] <= {16{grant_pulse_q[c + COLUMNS]}};
      end
    end
  end

  assign drn_grant = grant_pin_q;
  assign drn_credit = credit_pin_q;

endmodule
