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

  // WINDOW REGISTERS
  logic [W-1:0]                  item_valid;
  logic [W-1:0]                  item_triangle;
  logic [W-1:0]                  item_end;
  logic [W-1:0]                  item_started;
  logic [W-1:0]                  item_mixed;
  logic [FLIGHT_BITS-1:0]        item_flight [W];
  logic [TAG_BITS-1:0]           item_tag [W];
  logic [INDEX_BITS-1:0]         probe_index [P];
  logic [BANK_BITS-1:0]          probe_bank [P];
  logic [ENTRY_BITS-1:0]         probe_address [P];
  logic [P-1:0]                  probe_done;
  logic [P-1:0]                  probe_follow;
  logic [LEADER_BITS-1:0]        probe_leader [P];

  logic [SHADOW_ENTRIES-1:0]     shadow_valid;
  logic [FLIGHT_BITS-1:0]        shadow_flight [SHADOW_ENTRIES];
  logic                          same_index [P][P];            // [i][j] for i < j
  logic                          same_bank [P][P];             // [i][j] for i < j
  logic                          shadow_same [3*SHADOW_ENTRIES][P];

  logic                          barrier;
  logic [FLIGHT_BITS-1:0]        flight_tail;
  logic [FLIGHT_BITS:0]          flight_count;
  logic [FLIGHT_BITS:0]          triangles_in_flight;

  // MERGE
  // Entries that left the window in the last cycle stay visible as leaders for
  // one more cycle, because their allocation is not yet seen by the compare.
  logic [P-1:0]                  probe_present;
  logic [P-1:0]                  probe_pending;
  logic [P-1:0]                  merge;
  logic [LEADER_BITS-1:0]        leader [P];

  always_comb begin
    for (int j = 0; j < P; j++) begin
      probe_present[j] = item_valid[j/3] & item_triangle[j/3];
      probe_pending[j] = probe_present[j] & ~probe_done[j];
    end
    for (int j = 0; j < P; j++) begin
      merge[j] = 1'b0;
      leader[j] = '0;
      for (int i = 3 * SHADOW_ENTRIES - 1; i >= 0; i--) begin
        if (shadow_valid[i/3] && shadow_same[i][j]) begin
          merge[j] = 1'b1;
          leader[j] = {shadow_flight[i/3], 2'(i % 3)};
        end
      end
      for (int i = j - 1; i >= 0; i--) begin
        if (probe_present[i] && same_index[i][j]) begin
          merge[j] = 1'b1;
          leader[j] = {item_flight[i/3], 2'(i % 3)};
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
    for (int w = 0; w < W; w++) begin
      new_rank[w] = '0;
      for (int v = 0; v <= w; v++) begin
        new_rank[w] = new_rank[w] + RANK_BITS'(item_valid[v] && item_triangle[v] && !item_started[v]);
      end
      admitted[w] = spare_free | ~item_triangle[w] | item_started[w] | (new_rank[w] <= admit_limit);
      end_ahead[w] = 1'b0;
      for (int v = 0; v < w; v++) begin
        end_ahead[w] = end_ahead[w] | (item_valid[v] & item_end[v]);
      end
      gate[w] = item_valid[w] & ~table_clearing & ~barrier & ~end_ahead[w];
    end
  end

  // BANK ARBITRATION
  logic [P-1:0]                  needs_bank;
  logic [P-1:0]                  blocked;
  logic [P-1:0]                  issue;
  logic [LANE_BITS-1:0]          lanes_before [P];
  logic [P:0]                    stopped;
  logic                          halt;

  always_comb begin
    for (int j = 0; j < P; j++) begin
      needs_bank[j] = probe_pending[j] & ~merge[j];
    end
    halt = 1'b0;
    stopped = '0;
    for (int j = 0; j < P; j++) begin
      lanes_before[j] = '0;
      blocked[j] = probe_pending[j] & ~(gate[j/3] & admitted[j/3]);
      for (int i = 0; i < j; i++) begin
        lanes_before[j] = lanes_before[j] + LANE_BITS'(needs_bank[i]);
        if (needs_bank[i] && needs_bank[j] && same_bank[i][j]) begin
          blocked[j] = 1'b1;
        end
      end
      if (needs_bank[j] && lanes_before[j] >= LANE_BITS'(PROBE_LANES)) begin
        blocked[j] = 1'b1;
      end
      stopped[j] = halt;
      halt = halt | blocked[j];
      issue[j] = probe_pending[j] & ~halt;
    end
    stopped[P] = halt;
  end

  // ENTRIES LEAVING
  // An entry leaves when no probe up to its last one is blocked. Gates and the
  // stop are both monotonic, so the leaving entries always form a prefix.
  logic [W-1:0]                  leave;
  logic [W-1:0]                  item_issuing;
  logic [RANK_BITS-1:0]          leave_count;
  logic [W:0]                    shift_by;                     // one-hot leave count
  logic [RANK_BITS-1:0]          started_now;
  logic                          end_leaving;
  logic [P-1:0]                  done_next;
  logic [P-1:0]                  follow_next;
  logic [LEADER_BITS-1:0]        leader_next [P];
  logic [W-1:0]                  started_next;
  logic [W-1:0]                  mixed_next;
  logic [TAG_BITS-1:0]           tag_next [W];

  always_comb begin
    for (int j = 0; j < P; j++) begin
      done_next[j] = probe_done[j] | issue[j];
      follow_next[j] = probe_follow[j];
      leader_next[j] = probe_leader[j];
      if (issue[j] && merge[j]) begin
        follow_next[j] = 1'b1;
        leader_next[j] = leader[j];
      end
    end
    leave_count = '0;
    started_now = '0;
    end_leaving = 1'b0;
    for (int w = 0; w < W; w++) begin
      item_issuing[w] = issue[3*w] | issue[3*w+1] | issue[3*w+2];
      leave[w] = gate[w] & ~stopped[3*w+3];
      leave_count = leave_count + RANK_BITS'(leave[w]);
      end_leaving = end_leaving | (leave[w] & item_end[w]);
      if (item_issuing[w] && !item_started[w]) begin
        started_now = started_now + 1'b1;
      end
      started_next[w] = item_started[w] | item_issuing[w];
      tag_next[w] = item_started[w] ? item_tag[w] : batch_tag;
      mixed_next[w] = item_mixed[w] | (item_started[w] & item_issuing[w] & (item_tag[w] != batch_tag));
    end
    shift_by[0] = ~leave[0];
    shift_by[W] = leave[W-1];
    for (int n = 1; n < W; n++) begin
      shift_by[n] = leave[n-1] & ~leave[n];
    end
  end

  // Leaving entries reach the in-flight queue one cycle later, from flops. Their
  // results arrive no earlier, so allocation is not delayed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave_valid <= '0;
    end else begin
      leave_valid <= leave;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < W; w++) begin
      leave_flight[FLIGHT_BITS*w +: FLIGHT_BITS] <= item_flight[w];
      leave_tag[TAG_BITS*w +: TAG_BITS] <= tag_next[w];
      leave_mixed[w] <= mixed_next[w];
      for (int k = 0; k < 3; k++) begin
        leave_follow[3*w+k] <= follow_next[3*w+k];
        leave_leader[LEADER_BITS*(3*w+k) +: LEADER_BITS] <= leader_next[3*w+k];
      end
    end
  end

  // BANK REQUESTS
  // The probe that can issue to a bank is always the first pending one for that
  // bank, so the address and read enable are taken from it ahead of the prefix,
  // which keeps the arbitration off the macro address pins. A read that does not
  // issue is ignored by the compare.
  logic [P-1:0] first_of_bank [TABLE_BANKS];
  logic [P-1:0] bank_seen;

  always_comb begin
    request_read = '0;
    request_valid = '0;
    request_address = '0;
    request_index = '0;
    request_flight = '0;
    request_vertex = '0;
    for (int b = 0; b < TABLE_BANKS; b++) begin
      bank_seen = '0;
      for (int j = 0; j < P; j++) begin
        first_of_bank[b][j] = needs_bank[j] && probe_bank[j] == BANK_BITS'(b) && !(j > 0 && bank_seen[j-1]);
        bank_seen[j] = first_of_bank[b][j] | (j > 0 && bank_seen[j-1]);
      end
      request_read[b] = bank_seen[P-1] & ~table_clearing & ~barrier;
      for (int j = 0; j < P; j++) begin
        if (first_of_bank[b][j]) begin
          request_valid[b] = request_valid[b] | issue[j];
          request_address[ENTRY_BITS*b +: ENTRY_BITS] = request_address[ENTRY_BITS*b +: ENTRY_BITS] | probe_address[j];
          request_index[INDEX_BITS*b +: INDEX_BITS] = request_index[INDEX_BITS*b +: INDEX_BITS] | probe_index[j];
          request_flight[FLIGHT_BITS*b +: FLIGHT_BITS] = request_flight[FLIGHT_BITS*b +: FLIGHT_BITS] | item_flight[j/3];
          request_vertex[2*b +: 2] = request_vertex[2*b +: 2] | 2'(j % 3);
        end
      end
    end
  end

  // REFILL
  // Entries are taken only into slots that are free at the start of the cycle,
  // so the FIFO and the credits do not wait for the arbitration.
  logic [RANK_BITS-1:0]          remaining;
  logic [RANK_BITS-1:0]          space;
  logic [FLIGHT_BITS:0]          flight_space;
  logic [1:0]                    offered;
  logic [1:0]                    take;
  logic [INDEX_BITS-1:0]         new_index [6];
  logic [BANK_BITS-1:0]          new_bank [6];
  logic [ENTRY_BITS-1:0]         new_address [6];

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

  logic [RANK_BITS-1:0]          valid_count;

  always_comb begin
    valid_count = '0;
    for (int w = 0; w < W; w++) begin
      valid_count = valid_count + RANK_BITS'(item_valid[w]);
    end
    remaining = valid_count - leave_count;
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
  end

  // WINDOW UPDATE
  always_ff @(posedge clk) begin
    for (int n = 0; n <= W; n++) begin
      for (int c = n; c <= W; c++) begin
        if (shift_by[n] && int'(valid_count) == c) begin
          for (int i = 0; i < W; i++) begin
            if (i < c - n) begin
              if (i + n < W) begin
                item_triangle[i] <= item_triangle[i+n];
                item_end[i] <= item_end[i+n];
                item_flight[i] <= item_flight[i+n];
                item_tag[i] <= tag_next[i+n];
                item_mixed[i] <= mixed_next[i+n];
                item_started[i] <= started_next[i+n];
                for (int k = 0; k < 3; k++) begin
                  probe_index[3*i+k] <= probe_index[3*(i+n)+k];
                  probe_bank[3*i+k] <= probe_bank[3*(i+n)+k];
                  probe_address[3*i+k] <= probe_address[3*(i+n)+k];
                  probe_done[3*i+k] <= done_next[3*(i+n)+k];
                  probe_follow[3*i+k] <= follow_next[3*(i+n)+k];
                  probe_leader[3*i+k] <= leader_next[3*(i+n)+k];
                end
              end
            end else if (i - (c - n) < 2) begin
              item_triangle[i] <= entry_triangle[i-(c-n)];
              item_end[i] <= entry_end[i-(c-n)];
              item_flight[i] <= flight_tail + FLIGHT_BITS'(i - (c - n));
              item_tag[i] <= batch_tag;
              item_mixed[i] <= 1'b0;
              item_started[i] <= 1'b0;
              for (int k = 0; k < 3; k++) begin
                probe_index[3*i+k] <= new_index[3*(i-(c-n))+k];
                probe_bank[3*i+k] <= new_bank[3*(i-(c-n))+k];
                probe_address[3*i+k] <= new_address[3*(i-(c-n))+k];
                probe_done[3*i+k] <= 1'b0;
                probe_follow[3*i+k] <= 1'b0;
                probe_leader[3*i+k] <= '0;
              end
            end
          end
        end
      end
    end
  end

  // PAIR COMPARES
  // Index and bank equality between window probes is kept in registers, so the
  // arbitration starts from flops. Only the incoming probes are compared here.
  logic old_new_index [P][6];
  logic old_new_bank [P][6];
  logic new_new_index [6][6];
  logic new_new_bank [6][6];

  always_comb begin
    for (int q = 0; q < P; q++) begin
      for (int x = 0; x < 6; x++) begin
        old_new_index[q][x] = probe_index[q] == new_index[x];
        old_new_bank[q][x] = probe_bank[q] == new_bank[x];
      end
    end
    for (int x = 0; x < 6; x++) begin
      for (int y = 0; y < 6; y++) begin
        new_new_index[x][y] = new_index[x] == new_index[y];
        new_new_bank[x][y] = new_bank[x] == new_bank[y];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n <= W; n++) begin
      for (int c = n; c <= W; c++) begin
        if (shift_by[n] && int'(valid_count) == c) begin
          for (int a = 0; a < P; a++) begin
            for (int b = a + 1; b < P; b++) begin
              if (b / 3 < c - n) begin
                if (b + 3 * n < P) begin
                  same_index[a][b] <= same_index[a+3*n][b+3*n];
                  same_bank[a][b] <= same_bank[a+3*n][b+3*n];
                end
              end else if (a / 3 < c - n) begin
                if (a + 3 * n < P && 3 * (b / 3 - (c - n)) + b % 3 < 6) begin
                  same_index[a][b] <= old_new_index[a+3*n][3*(b/3-(c-n))+b%3];
                  same_bank[a][b] <= old_new_bank[a+3*n][3*(b/3-(c-n))+b%3];
                end
              end else begin
                if (3 * (b / 3 - (c - n)) + b % 3 < 6) begin
                  same_index[a][b] <= new_new_index[3*(a/3-(c-n))+a%3][3*(b/3-(c-n))+b%3];
                  same_bank[a][b] <= new_new_bank[3*(a/3-(c-n))+a%3][3*(b/3-(c-n))+b%3];
                end
              end
            end
          end
          for (int h = 0; h < SHADOW_ENTRIES; h++) begin
            for (int k = 0; k < 3; k++) begin
              for (int b = 0; b < P; b++) begin
                if (n - h - 1 >= 0) begin
                  if (b / 3 < c - n) begin
                    if (b + 3 * n < P) begin
                      shadow_same[3*h+k][b] <= same_index[3*(n-h-1)+k][b+3*n];
                    end
                  end else if (3 * (b / 3 - (c - n)) + b % 3 < 6) begin
                    shadow_same[3*h+k][b] <= old_new_index[3*(n-h-1)+k][3*(b/3-(c-n))+b%3];
                  end
                end
              end
            end
          end
        end
      end
    end
  end

  // SHADOW
  // The two youngest triangles that leave become the shadow of the next cycle.
  always_ff @(posedge clk) begin
    for (int h = 0; h < SHADOW_ENTRIES; h++) begin
      for (int w = 0; w < W; w++) begin
        if (w + h + 1 <= W && shift_by[(w+h+1)%(W+1)]) begin
          shadow_flight[h] <= item_flight[w];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid <= '0;
    end else begin
      for (int h = 0; h < SHADOW_ENTRIES; h++) begin
        shadow_valid[h] <= 1'b0;
        for (int w = 0; w < W; w++) begin
          if (w + h + 1 <= W && shift_by[(w+h+1)%(W+1)]) begin
            shadow_valid[h] <= item_triangle[w];
          end
        end
      end
    end
  end

  // CONTROL STATE
  // The barrier opens two cycles after the end is allocated, once the batch side
  // has seen alloc_end and fill_open shows the next buffer.
  logic [1:0] end_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= '0;
      barrier <= 1'b0;
      end_wait <= 2'd0;
      flight_tail <= '0;
      flight_count <= '0;
      triangles_in_flight <= '0;
      admit_limit <= '0;
      evt_stall <= 1'b0;
    end else begin
      for (int i = 0; i < W; i++) begin
        item_valid[i] <= int'(remaining) + int'(take) > i;
      end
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
      triangles_in_flight <= triangles_in_flight + (FLIGHT_BITS+1)'(started_now) - (FLIGHT_BITS+1)'(allocated_triangles);
      admit_limit <= admit_next;
      evt_stall <= 1'b0;
      for (int w = 0; w < W; w++) begin
        if (gate[w] && !admitted[w] && !stopped[3*w]) begin
          evt_stall <= 1'b1;
        end
      end
    end
  end

endmodule
