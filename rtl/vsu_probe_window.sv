// Probe window with index merging, bank arbitration and batch admission.
module vsu_probe_window
  import vsu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // entries from the input FIFO
  input  logic [1:0]                             entry_valid,
  input  logic [1:0]                             entry_triangle,
  input  logic [1:0]                             entry_end,
  input  logic [2*96-1:0]                        entry_index,
  input  logic [2*3*BANK_BITS-1:0]               entry_bank,
  output logic [1:0]                             entry_take,

  // state of the open batch
  input  logic                                   table_clearing,
  input  logic [TAG_BITS-1:0]                    batch_tag,
  input  logic [COUNT_BITS-1:0]                  open_vertices,
  input  logic [COUNT_BITS-1:0]                  open_triangles,
  input  logic                                   spare_free,
  input  logic                                   fill_open,
  input  logic [1:0]                             allocated_triangles,
  input  logic                                   end_allocated,
  input  logic [1:0]                             flight_released,

  // new entries of the in-flight queue
  output logic [1:0]                             load_valid,
  output logic [FLIGHT_BITS-1:0]                 load_flight,
  output logic [1:0]                             load_triangle,
  output logic [1:0]                             load_end,
  output logic [2*96-1:0]                        load_index,
  output logic [6*BANK_BITS-1:0]                 load_bank,
  output logic [6*ENTRY_BITS-1:0]                load_address,

  // table reads, one per bank
  output logic [TABLE_BANKS-1:0]                 request_read,
  output logic [TABLE_BANKS-1:0]                 request_valid,
  output logic [TABLE_BANKS*ENTRY_BITS-1:0]      request_address,
  output logic [TABLE_BANKS*INDEX_BITS-1:0]      request_index,
  output logic [TABLE_BANKS*FLIGHT_BITS-1:0]     request_flight,
  output logic [TABLE_BANKS*2-1:0]               request_vertex,

  // entries leaving the window
  output logic [WINDOW_ENTRIES-1:0]              leave_valid,
  output logic [WINDOW_ENTRIES*FLIGHT_BITS-1:0]  leave_flight,
  output logic [WINDOW_ENTRIES*TAG_BITS-1:0]     leave_tag,
  output logic [WINDOW_ENTRIES-1:0]              leave_mixed,
  output logic [WINDOW_ENTRIES*3-1:0]            leave_follow,
  output logic [WINDOW_ENTRIES*3*(FLIGHT_BITS+2)-1:0] leave_leader,

  output logic                                   evt_stall
);

  localparam int W = WINDOW_ENTRIES;
  localparam int P = 3 * WINDOW_ENTRIES;
  localparam int LEADER_BITS = FLIGHT_BITS + 2;
  localparam int ROOM_BITS = COUNT_BITS + 3;
  localparam int RANK_BITS = $clog2(WINDOW_ENTRIES + 1);
  localparam int LANE_BITS = $clog2(P + 1);
  localparam int RING_BITS = $clog2(WINDOW_ENTRIES);

  // WINDOW REGISTERS
  // An entry keeps its slot from arrival until it leaves. Age order comes from
  // an age matrix instead of the slot number, so the arbitration starts from
  // flops and its result never steers the wide fields. Probe p is vertex p % 3
  // of slot p / 3. The age matrix is kept in three equal copies to split its
  // fanout between the stop, the bank requests and the rest.
  logic [W-1:0]                  slot_valid;
  logic [W-1:0]                  slot_triangle;
  logic [W-1:0]                  slot_end;
  logic [W-1:0]                  slot_started;
  logic [W-1:0]                  slot_mixed;
  logic [FLIGHT_BITS-1:0]        slot_flight [W];
  logic [TAG_BITS-1:0]           slot_tag [W];
  logic [INDEX_BITS-1:0]         slot_index [P];
  logic [BANK_BITS-1:0]          slot_bank [P];
  logic [ENTRY_BITS-1:0]         slot_address [P];
  logic [P-1:0]                  slot_done;
  logic [P-1:0]                  slot_follow;
  logic [LEADER_BITS-1:0]        slot_leader [P];
  logic [W-1:0]                  older [W];                    // [s][t]: s arrived before t
  logic [W-1:0]                  older_stop [W];               // copy for the stop
  logic [W-1:0]                  older_bank [W];               // copy for the bank requests
  logic [P-1:0]                  pair_index [P];               // [a][b] for a < b
  logic [P-1:0]                  pair_bank [P];                // [a][b] for a < b
  logic [RING_BITS-1:0]          tail;

  // The triangles that left in the last cycle stay visible as leaders for one
  // more cycle, because their allocation is not yet seen by the compare. Their
  // slots are not refilled before that cycle ends. Only free slots are refilled,
  // so the window and these shadows hold at most W entries together, and a
  // leader is at most W - 1 entries back.
  logic [W-1:0]                  shadow_valid;
  logic [P-1:0]                  merge;                        // an older probe of the window or shadow has the index

  logic                          barrier;
  logic [FLIGHT_BITS:0]          flight_count;
  logic [FLIGHT_BITS-1:0]        flight_tail;
  logic [FLIGHT_BITS:0]          triangles_in_flight;

  // PROBE ORDER
  logic                          ahead [P][P];                 // [p][q]: p comes before q
  logic                          ahead_stop [P][P];
  logic                          ahead_bank [P][P];
  logic                          same_index [P][P];
  logic                          same_bank [P][P];

  always_comb begin
    for (int p = 0; p < P; p++) begin
      for (int q = 0; q < P; q++) begin
        if (p / 3 == q / 3) begin
          ahead[p][q] = p < q;
          ahead_stop[p][q] = p < q;
          ahead_bank[p][q] = p < q;
        end else begin
          ahead[p][q] = older[p/3][q/3];
          ahead_stop[p][q] = older_stop[p/3][q/3];
          ahead_bank[p][q] = older_bank[p/3][q/3];
        end
        if (p < q) begin
          same_index[p][q] = pair_index[p][q];
          same_bank[p][q] = pair_bank[p][q];
        end else if (p > q) begin
          same_index[p][q] = pair_index[q][p];
          same_bank[p][q] = pair_bank[q][p];
        end else begin
          same_index[p][q] = 1'b1;
          same_bank[p][q] = 1'b1;
        end
      end
    end
  end

  // MERGE
  // The merge flag is registered. Every entry ahead of a probe either stays or
  // leaves and becomes a shadow, so the flag for the next cycle is the match
  // against the window of this cycle and does not wait for the arbitration.
  // The leader is the oldest match.
  logic [P-1:0]                  probe_present;
  logic [P-1:0]                  probe_pending;
  logic [P-1:0]                  window_merge;
  logic [P-1:0]                  arrival_merge;
  logic [LEADER_BITS-1:0]        leader [P];
  logic [P-1:0]                  match;
  logic                          oldest;

  always_comb begin
    for (int q = 0; q < P; q++) begin
      probe_present[q] = slot_valid[q/3] & slot_triangle[q/3];
      probe_pending[q] = probe_present[q] & ~slot_done[q];
    end
    for (int q = 0; q < P; q++) begin
      window_merge[q] = 1'b0;
      for (int p = 0; p < P; p++) begin
        match[p] = p != q && ahead[p][q] && same_index[p][q] && (probe_present[p] || (shadow_valid[p/3] && p / 3 != q / 3));
        if (p != q && ahead[p][q] && probe_present[p] && same_index[p][q]) begin
          window_merge[q] = 1'b1;
        end
      end
      leader[q] = '0;
      for (int p = 0; p < P; p++) begin
        oldest = match[p];
        for (int o = 0; o < P; o++) begin
          if (o != p && match[o] && ahead[o][p]) begin
            oldest = 1'b0;
          end
        end
        if (oldest) begin
          leader[q] = {slot_flight[p/3], 2'(p % 3)};
        end
      end
    end
  end

  // ADMISSION
  // Every triangle past arbitration counts as three new vertices, so while the
  // spare buffer is busy the open batch can never be closed by a limit. The
  // limit is registered and computed with the most that one cycle can add
  // (four starts and two allocations), to keep it out of the issue loop.
  localparam int VERTEX_MARGIN = 3 * (WINDOW_ENTRIES + 2);
  localparam int TRIANGLE_MARGIN = WINDOW_ENTRIES + 2;

  logic signed [ROOM_BITS-1:0]   vertex_room;
  logic signed [ROOM_BITS-1:0]   triangle_room;
  logic [RANK_BITS-1:0]          admit_next;
  logic [RANK_BITS-1:0]          admit_limit;
  logic [RANK_BITS-1:0]          new_rank [W];
  logic [W-1:0]                  admitted;
  logic [W-1:0]                  end_ahead;
  logic [W-1:0]                  gate;

  always_comb begin
    vertex_room = ROOM_BITS'(BATCH_VERTICES - VERTEX_MARGIN) - ROOM_BITS'(open_vertices) - ROOM_BITS'(3 * triangles_in_flight);
    triangle_room = ROOM_BITS'(BATCH_TRIANGLES - TRIANGLE_MARGIN) - ROOM_BITS'(open_triangles) - ROOM_BITS'(triangles_in_flight);
    admit_next = '0;
    for (int k = 1; k <= W; k++) begin
      if (vertex_room >= ROOM_BITS'(3 * k) && triangle_room >= ROOM_BITS'(k)) begin
        admit_next = RANK_BITS'(k);
      end
    end
    for (int s = 0; s < W; s++) begin
      new_rank[s] = '0;
      end_ahead[s] = 1'b0;
      for (int t = 0; t < W; t++) begin
        if (t == s || older[t][s]) begin
          new_rank[s] = new_rank[s] + RANK_BITS'(slot_valid[t] && slot_triangle[t] && !slot_started[t]);
        end
        if (t != s && older[t][s]) begin
          end_ahead[s] = end_ahead[s] | (slot_valid[t] & slot_end[t]);
        end
      end
      admitted[s] = spare_free | ~slot_triangle[s] | slot_started[s] | (new_rank[s] <= admit_limit);
      gate[s] = slot_valid[s] & ~table_clearing & ~barrier & ~end_ahead[s];
    end
  end

  // BANK ARBITRATION
  // A probe issues when no probe up to it in age order is blocked. The stop is
  // formed as one wide OR of the own blocks, the bank clashes of every pair and
  // the lane count, to keep the window loop short.
  logic [P-1:0]                  needs_bank;
  logic [P-1:0]                  held;
  logic [P-1:0]                  blocked;
  logic [P-1:0]                  halted;                       // some probe up to this one is blocked
  logic [W-1:0]                  halted_ahead;                 // some probe of an older slot is blocked
  logic [P-1:0]                  issue;
  logic [LANE_BITS-1:0]          lanes_before [P];
  logic [LANE_BITS-1:0]          lanes_upto [P];

  always_comb begin
    for (int q = 0; q < P; q++) begin
      needs_bank[q] = probe_pending[q] & ~merge[q];
      held[q] = probe_pending[q] & ~(gate[q/3] & admitted[q/3]);
    end
    for (int q = 0; q < P; q++) begin
      lanes_before[q] = '0;
      blocked[q] = held[q];
      for (int p = 0; p < P; p++) begin
        if (p != q && ahead_stop[p][q]) begin
          lanes_before[q] = lanes_before[q] + LANE_BITS'(needs_bank[p]);
          if (needs_bank[p] && needs_bank[q] && same_bank[p][q]) begin
            blocked[q] = 1'b1;
          end
        end
      end
      lanes_upto[q] = lanes_before[q] + LANE_BITS'(needs_bank[q]);
      if (needs_bank[q] && lanes_before[q] >= LANE_BITS'(PROBE_LANES)) begin
        blocked[q] = 1'b1;
      end
    end
    for (int q = 0; q < P; q++) begin
      halted[q] = lanes_upto[q] > LANE_BITS'(PROBE_LANES);
      for (int p = 0; p < P; p++) begin
        if (p == q || ahead_stop[p][q]) begin
          halted[q] = halted[q] | held[p];
          for (int o = 0; o < P; o++) begin
            if (o != p && ahead_stop[o][p] && (o == q || ahead_stop[o][q])) begin
              halted[q] = halted[q] | (needs_bank[o] & needs_bank[p] & same_bank[o][p]);
            end
          end
        end
      end
      issue[q] = probe_pending[q] & ~halted[q];
    end
    for (int s = 0; s < W; s++) begin
      halted_ahead[s] = 1'b0;
      for (int p = 0; p < P; p++) begin
        if (p / 3 != s && older_stop[p/3][s]) begin
          halted_ahead[s] = halted_ahead[s] | blocked[p];
        end
      end
    end
  end

  // ENTRIES LEAVING
  // A slot leaves when no probe up to its last one is blocked. Gates and the
  // stop are both monotonic in age, so the leaving slots are always the oldest.
  logic [W-1:0]                  leave;
  logic [W-1:0]                  slot_issuing;
  logic [RANK_BITS-1:0]          started_now;
  logic                          end_leaving;
  logic [P-1:0]                  done_next;
  logic [P-1:0]                  follow_next;
  logic [LEADER_BITS-1:0]        leader_next [P];
  logic [W-1:0]                  started_next;
  logic [W-1:0]                  mixed_next;
  logic [TAG_BITS-1:0]           tag_next [W];
  logic [W-1:0]                  shadow_next;

  always_comb begin
    for (int q = 0; q < P; q++) begin
      done_next[q] = slot_done[q] | issue[q];
      follow_next[q] = slot_follow[q];
      leader_next[q] = slot_leader[q];
      if (issue[q] && merge[q]) begin
        follow_next[q] = 1'b1;
        leader_next[q] = leader[q];
      end
    end
    started_now = '0;
    end_leaving = 1'b0;
    for (int s = 0; s < W; s++) begin
      slot_issuing[s] = issue[3*s] | issue[3*s+1] | issue[3*s+2];
      leave[s] = gate[s] & ~halted[3*s+2];
      end_leaving = end_leaving | (leave[s] & slot_end[s]);
      if (slot_issuing[s] && !slot_started[s]) begin
        started_now = started_now + 1'b1;
      end
      started_next[s] = slot_started[s] | slot_issuing[s];
      tag_next[s] = slot_started[s] ? slot_tag[s] : batch_tag;
      mixed_next[s] = slot_mixed[s] | (slot_started[s] & slot_issuing[s] & (slot_tag[s] != batch_tag));
    end
    for (int s = 0; s < W; s++) begin
      shadow_next[s] = leave[s] & slot_triangle[s];
    end
  end

  // Leaving entries reach the in-flight queue one cycle later, from flops. Their
  // results arrive no earlier, so allocation is not delayed. The queue matches
  // them by flight number, so they go in slot order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave_valid <= '0;
    end else begin
      leave_valid <= leave;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < W; s++) begin
      leave_flight[FLIGHT_BITS*s +: FLIGHT_BITS] <= slot_flight[s];
      leave_tag[TAG_BITS*s +: TAG_BITS] <= tag_next[s];
      leave_mixed[s] <= mixed_next[s];
      for (int k = 0; k < 3; k++) begin
        leave_follow[3*s+k] <= follow_next[3*s+k];
        leave_leader[LEADER_BITS*(3*s+k) +: LEADER_BITS] <= leader_next[3*s+k];
      end
    end
  end

  // BANK REQUESTS
  // The probe that can issue to a bank is always the oldest pending one for that
  // bank, so the address and read enable are taken from it ahead of the stop,
  // which keeps the arbitration off the macro address pins. A read that does not
  // issue is ignored by the compare.
  logic [P-1:0] first_of_bank [TABLE_BANKS];
  logic [P-1:0] wants_bank [TABLE_BANKS];

  always_comb begin
    request_read = '0;
    request_valid = '0;
    request_address = '0;
    request_index = '0;
    request_flight = '0;
    request_vertex = '0;
    for (int b = 0; b < TABLE_BANKS; b++) begin
      for (int q = 0; q < P; q++) begin
        wants_bank[b][q] = needs_bank[q] && slot_bank[q] == BANK_BITS'(b);
      end
      for (int q = 0; q < P; q++) begin
        first_of_bank[b][q] = wants_bank[b][q];
        for (int p = 0; p < P; p++) begin
          if (p != q && ahead_bank[p][q] && wants_bank[b][p]) begin
            first_of_bank[b][q] = 1'b0;
          end
        end
      end
      request_read[b] = (|wants_bank[b]) & ~table_clearing & ~barrier;
      for (int q = 0; q < P; q++) begin
        if (first_of_bank[b][q]) begin
          request_valid[b] = request_valid[b] | issue[q];
          request_address[ENTRY_BITS*b +: ENTRY_BITS] = request_address[ENTRY_BITS*b +: ENTRY_BITS] | slot_address[q];
          request_index[INDEX_BITS*b +: INDEX_BITS] = request_index[INDEX_BITS*b +: INDEX_BITS] | slot_index[q];
          request_flight[FLIGHT_BITS*b +: FLIGHT_BITS] = request_flight[FLIGHT_BITS*b +: FLIGHT_BITS] | slot_flight[q/3];
          request_vertex[2*b +: 2] = request_vertex[2*b +: 2] | 2'(q % 3);
        end
      end
    end
  end

  // REFILL
  // Entries are taken only into slots that are free at the start of the cycle,
  // so the FIFO and the credits do not wait for the arbitration. Slots fill in
  // ring order from the tail.
  logic [RANK_BITS-1:0]          valid_count;
  logic [RANK_BITS-1:0]          space;
  logic [FLIGHT_BITS:0]          flight_space;
  logic [1:0]                    offered;
  logic [1:0]                    take;
  logic [INDEX_BITS-1:0]         new_index [6];
  logic [BANK_BITS-1:0]          new_bank [6];
  logic [ENTRY_BITS-1:0]         new_address [6];
  int                            arrival [W];                  // offered entry landing in the slot, or -1

  for (genvar n = 0; n < 6; n++) begin : g_hash
    logic [BANK_BITS-1:0] hashed_bank;
    assign new_index[n] = entry_index[32*n +: 32];
    assign new_bank[n] = entry_bank[BANK_BITS*n +: BANK_BITS];
    vsu_vertex_hash u_hash (
      .index   (new_index[n]),
      .bank    (hashed_bank),
      .address (new_address[n])
    );
  end

  always_comb begin
    valid_count = '0;
    for (int s = 0; s < W; s++) begin
      valid_count = valid_count + RANK_BITS'(slot_valid[s]);
    end
    space = RANK_BITS'(W) - valid_count;
    flight_space = (FLIGHT_BITS+1)'(FLIGHT_DEPTH) - flight_count;
    offered = 2'(entry_valid[0]) + 2'(entry_valid[1]);
    take = offered;
    if ({1'b0, take} > space) begin
      take = 2'(space);
    end
    if ((FLIGHT_BITS+1)'(take) > flight_space) begin
      take = 2'(flight_space);
    end
    entry_take = take;
    load_valid[0] = take != 2'd0;
    load_valid[1] = take == 2'd2;
    load_flight = flight_tail;
    load_triangle = entry_triangle;
    load_end = entry_end;
    load_index = entry_index;
    load_bank = entry_bank;
    for (int n = 0; n < 6; n++) begin
      load_address[ENTRY_BITS*n +: ENTRY_BITS] = new_address[n];
    end
    for (int s = 0; s < W; s++) begin
      arrival[s] = -1;
      for (int x = 0; x < 2; x++) begin
        if (s == (int'(tail) + x) % W && x < int'(space)) begin
          arrival[s] = x;
        end
      end
    end
  end

  // SLOT UPDATE
  // The free slots at the tail take the offered entries whether or not they are
  // taken, because slot_valid decides.
  always_ff @(posedge clk) begin
    for (int s = 0; s < W; s++) begin
      if (arrival[s] >= 0) begin
        slot_triangle[s] <= entry_triangle[arrival[s]];
        slot_end[s] <= entry_end[arrival[s]];
        slot_flight[s] <= flight_tail + FLIGHT_BITS'(arrival[s]);
        slot_tag[s] <= batch_tag;
        slot_mixed[s] <= 1'b0;
        slot_started[s] <= 1'b0;
        for (int k = 0; k < 3; k++) begin
          slot_index[3*s+k] <= new_index[3*arrival[s]+k];
          slot_bank[3*s+k] <= new_bank[3*arrival[s]+k];
          slot_address[3*s+k] <= new_address[3*arrival[s]+k];
          slot_done[3*s+k] <= 1'b0;
          slot_follow[3*s+k] <= 1'b0;
          slot_leader[3*s+k] <= '0;
        end
      end else begin
        slot_started[s] <= started_next[s];
        slot_mixed[s] <= mixed_next[s];
        slot_tag[s] <= tag_next[s];
        for (int k = 0; k < 3; k++) begin
          slot_done[3*s+k] <= done_next[3*s+k];
          slot_follow[3*s+k] <= follow_next[3*s+k];
          slot_leader[3*s+k] <= leader_next[3*s+k];
        end
      end
    end
  end

  // AGE MATRIX AND PAIR COMPARES
  // Index and bank equality between window probes is kept in registers, so the
  // arbitration starts from flops. Only the incoming probes are compared here,
  // against every slot and against each other.
  logic slot_new_index [P][6];
  logic slot_new_bank [P][6];
  logic new_new_index [6][6];
  logic new_new_bank [6][6];

  always_comb begin
    for (int q = 0; q < P; q++) begin
      for (int x = 0; x < 6; x++) begin
        slot_new_index[q][x] = slot_index[q] == new_index[x];
        slot_new_bank[q][x] = slot_bank[q] == new_bank[x];
      end
    end
    for (int x = 0; x < 6; x++) begin
      for (int y = 0; y < 6; y++) begin
        new_new_index[x][y] = new_index[x] == new_index[y];
        new_new_bank[x][y] = new_bank[x] == new_bank[y];
      end
    end
  end

  // An arriving probe merges with any triangle of the window, which is older,
  // with the lower vertices of its own triangle, and with the other arriving
  // entry if that one is older.
  always_comb begin
    for (int q = 0; q < P; q++) begin
      arrival_merge[q] = 1'b0;
      for (int x = 0; x < 2; x++) begin
        if (arrival[q/3] == x) begin
          for (int p = 0; p < P; p++) begin
            if (probe_present[p] && slot_new_index[p][3*x+q%3]) begin
              arrival_merge[q] = 1'b1;
            end
          end
          for (int k = 0; k < q % 3; k++) begin
            if (entry_triangle[x] && new_new_index[3*x+k][3*x+q%3]) begin
              arrival_merge[q] = 1'b1;
            end
          end
          if (x == 1) begin
            for (int k = 0; k < 3; k++) begin
              if (entry_triangle[0] && new_new_index[k][3+q%3]) begin
                arrival_merge[q] = 1'b1;
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < P; q++) begin
      merge[q] <= arrival[q/3] >= 0 ? arrival_merge[q] : window_merge[q];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < W; s++) begin
      for (int t = 0; t < W; t++) begin
        if (s != t) begin
          if (arrival[s] >= 0 && arrival[t] >= 0) begin
            older[s][t] <= arrival[s] < arrival[t];
            older_stop[s][t] <= arrival[s] < arrival[t];
            older_bank[s][t] <= arrival[s] < arrival[t];
          end else if (arrival[t] >= 0) begin
            older[s][t] <= 1'b1;
            older_stop[s][t] <= 1'b1;
            older_bank[s][t] <= 1'b1;
          end else if (arrival[s] >= 0) begin
            older[s][t] <= 1'b0;
            older_stop[s][t] <= 1'b0;
            older_bank[s][t] <= 1'b0;
          end
        end else begin
          older[s][t] <= 1'b0;
          older_stop[s][t] <= 1'b0;
          older_bank[s][t] <= 1'b0;
        end
      end
    end
    for (int a = 0; a < P; a++) begin
      for (int b = a + 1; b < P; b++) begin
        if (arrival[a/3] >= 0 && arrival[b/3] >= 0) begin
          pair_index[a][b] <= new_new_index[3*arrival[a/3]+a%3][3*arrival[b/3]+b%3];
          pair_bank[a][b] <= new_new_bank[3*arrival[a/3]+a%3][3*arrival[b/3]+b%3];
        end else if (arrival[a/3] >= 0) begin
          pair_index[a][b] <= slot_new_index[b][3*arrival[a/3]+a%3];
          pair_bank[a][b] <= slot_new_bank[b][3*arrival[a/3]+a%3];
        end else if (arrival[b/3] >= 0) begin
          pair_index[a][b] <= slot_new_index[a][3*arrival[b/3]+b%3];
          pair_bank[a][b] <= slot_new_bank[a][3*arrival[b/3]+b%3];
        end
      end
    end
  end

  // CONTROL STATE
  // The starts of a cycle are registered as they are and added one cycle later,
  // so the issue does not wait for an adder. The sum is still exact every cycle.
  logic [FLIGHT_BITS:0] triangles_counted;
  logic [RANK_BITS-1:0] started_last;

  assign triangles_in_flight = triangles_counted + (FLIGHT_BITS+1)'(started_last);

  // The barrier opens two cycles after the end is allocated, once the batch side
  // has seen alloc_end and fill_open shows the next buffer.
  logic [1:0] end_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      shadow_valid <= '0;
      tail <= '0;
      barrier <= 1'b0;
      end_wait <= 2'd0;
      flight_tail <= '0;
      flight_count <= '0;
      triangles_counted <= '0;
      started_last <= '0;
      admit_limit <= '0;
      evt_stall <= 1'b0;
    end else begin
      for (int s = 0; s < W; s++) begin
        slot_valid[s] <= (slot_valid[s] & ~leave[s]) | (arrival[s] >= 0 && arrival[s] < int'(take));
      end
      shadow_valid <= shadow_next;
      tail <= tail + RING_BITS'(take);
      if (end_leaving) begin
        barrier <= 1'b1;
        end_wait <= 2'd0;
      end else if (barrier && end_allocated) begin
        end_wait <= 2'd1;
      end else if (end_wait == 2'd1) begin
        end_wait <= 2'd2;
      end else if (end_wait == 2'd2 && fill_open) begin
        end_wait <= 2'd0;
        barrier <= 1'b0;
      end
      flight_tail <= flight_tail + FLIGHT_BITS'(take);
      flight_count <= flight_count + (FLIGHT_BITS+1)'(take) - (FLIGHT_BITS+1)'(flight_released);
      triangles_counted <= triangles_counted + (FLIGHT_BITS+1)'(started_last) - (FLIGHT_BITS+1)'(allocated_triangles);
      started_last <= started_now;
      admit_limit <= admit_next;
      evt_stall <= 1'b0;
      for (int s = 0; s < W; s++) begin
        if (gate[s] && !admitted[s] && !halted_ahead[s]) begin
          evt_stall <= 1'b1;
        end
      end
    end
  end

endmodule
