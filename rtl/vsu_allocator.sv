// In-order slot allocation of whole triangles, batch close and table write-back.
module vsu_allocator
  import vsu_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  // new entries of the in-flight queue
  input  logic [1:0]                                  load_valid,
  input  logic [FLIGHT_BITS-1:0]                      load_flight,
  input  logic [1:0]                                  load_triangle,
  input  logic [1:0]                                  load_end,
  input  logic [2*96-1:0]                             load_index,
  input  logic [6*BANK_BITS-1:0]                      load_bank,
  input  logic [6*ENTRY_BITS-1:0]                     load_address,

  // entries leaving the window
  input  logic [WINDOW_ENTRIES-1:0]                   leave_valid,
  input  logic [WINDOW_ENTRIES*FLIGHT_BITS-1:0]       leave_flight,
  input  logic [WINDOW_ENTRIES*TAG_BITS-1:0]          leave_tag,
  input  logic [WINDOW_ENTRIES-1:0]                   leave_mixed,
  input  logic [WINDOW_ENTRIES*3-1:0]                 leave_follow,
  input  logic [WINDOW_ENTRIES*3*(FLIGHT_BITS+2)-1:0] leave_leader,

  // compare results
  input  logic [TABLE_BANKS-1:0]                      result_valid,
  input  logic [TABLE_BANKS*FLIGHT_BITS-1:0]          result_flight,
  input  logic [TABLE_BANKS*2-1:0]                    result_vertex,
  input  logic [TABLE_BANKS-1:0]                      result_hit,
  input  logic [TABLE_BANKS*SLOT_BITS-1:0]            result_slot,

  // batch side
  input  logic                                        fill_open,
  output logic [1:0]                                  alloc_triangle_valid,
  output logic [2*3*SLOT_BITS-1:0]                    alloc_triangle_slots,
  output logic [2:0]                                  alloc_vertex_count,
  output logic [6*INDEX_BITS-1:0]                     alloc_vertex_index,
  output logic                                        alloc_close,
  output logic                                        alloc_end,

  // open batch state for admission
  output logic [TAG_BITS-1:0]                         batch_tag,
  output logic [COUNT_BITS-1:0]                       open_vertices,
  output logic [COUNT_BITS-1:0]                       open_triangles,
  output logic [1:0]                                  allocated_triangles,
  output logic                                        end_allocated,
  output logic [1:0]                                  flight_released,

  // table write-back
  output logic [TABLE_BANKS-1:0]                      write_valid,
  output logic [TABLE_BANKS*ENTRY_BITS-1:0]           write_address,
  output logic [TABLE_BANKS*64-1:0]                   write_data,
  output logic                                        sweep_start
);

  localparam int D = FLIGHT_DEPTH;
  localparam int LEADER_BITS = FLIGHT_BITS + 2;
  localparam int RECENT = WINDOW_ENTRIES + SHADOW_ENTRIES - 1;

  // IN-FLIGHT QUEUE
  logic [D-1:0]             flight_valid;
  logic [D-1:0]             flight_left;
  logic [D-1:0]             flight_triangle;
  logic [D-1:0]             flight_end;
  logic [D-1:0]             flight_stale;
  logic [D-1:0]             flight_stale_head;          // copy of flight_stale for the head selects
  logic [2:0][INDEX_BITS-1:0]  flight_index [D];
  logic [2:0][BANK_BITS-1:0]   flight_bank [D];
  logic [2:0][ENTRY_BITS-1:0]  flight_address [D];
  logic [2:0]                  flight_done [D];
  logic [2:0]                  flight_follow [D];
  logic [2:0]                  flight_hit [D];
  logic [2:0][FLIGHT_BITS-1:0] flight_distance [D];       // entries back to the leader
  logic [2:0][1:0]             flight_source [D];         // vertex of the leader
  logic [2:0][SLOT_BITS-1:0]   flight_slot [D];
  logic [2:0][SLOT_BITS-1:0]   recent_slot [RECENT];
  logic [D-1:0]             head;                       // one-hot, selects the fields
  logic [D-1:0]             head_state;                 // copy of head, selects the flags

  // BATCH LIMITS
  // The limit flags are registered with the counts, formed for every count that
  // the cycle can produce.
  logic [3:0] fits;
  logic       pair_room;
  logic       triangles_full;

  // HEAD ENTRIES
  // The head is one-hot, and the state that decides a close is formed for every
  // entry before the head select, to keep the allocation within one cycle. The
  // flags are selected by their own copy of the head, which keeps the fanout of
  // the wide field selects off the take.
  logic [D-1:0]             head_select [2];
  logic [D-1:0]             entry_ready;
  logic [D-1:0]             entry_over;
  logic [2:0]               entry_miss [D];
  logic [1:0]               entry_misses [D];
  logic [D-1:0]             entry_over_fresh;
  logic                     ready;
  logic [1:0]               is_triangle;
  logic [1:0]               stale;
  logic                     over_limit;
  logic [2:0]               fresh_miss [2];

  always_comb begin
    for (int e = 0; e < D; e++) begin
      entry_miss[e] = ~flight_follow[e] & ~flight_hit[e];
      entry_ready[e] = flight_valid[e] & flight_left[e] & (~flight_triangle[e] | ((flight_done[e] | flight_follow[e]) == 3'b111));
      entry_misses[e] = 2'(entry_miss[e][0]) + 2'(entry_miss[e][1]) + 2'(entry_miss[e][2]);
      entry_over_fresh[e] = triangles_full | ~fits[entry_misses[e]];
      entry_over[e] = flight_stale[e] ? (triangles_full | ~fits[3]) : entry_over_fresh[e];
    end
    head_select[0] = head_state;
    head_select[1] = {head_state[D-2:0], head_state[D-1]};
    over_limit = |(head_select[0] & entry_over);
    ready = |(head_select[0] & entry_ready);
    for (int t = 0; t < 2; t++) begin
      is_triangle[t] = |(head_select[t] & flight_triangle);
      stale[t] = |(head_select[t] & flight_stale_head);
      fresh_miss[t] = '0;
      for (int e = 0; e < D; e++) begin
        if (head_select[t][e]) begin
          fresh_miss[t] = fresh_miss[t] | entry_miss[e];
        end
      end
    end
  end

  // HEAD FIELDS
  logic [2:0]               head_follow [2];
  logic [FLIGHT_BITS-1:0]   head_distance [2][3];
  logic [1:0]               head_source [2][3];
  logic [SLOT_BITS-1:0]     head_slot [2][3];
  logic [INDEX_BITS-1:0]    new_index [6];
  logic [BANK_BITS-1:0]     new_bank [6];
  logic [ENTRY_BITS-1:0]    new_address [6];

  logic [D-1:0]             field_select [2];

  always_comb begin
    field_select[0] = head;
    field_select[1] = {head[D-2:0], head[D-1]};
    for (int t = 0; t < 2; t++) begin
      head_follow[t] = '0;
      for (int k = 0; k < 3; k++) begin
        head_distance[t][k] = '0;
        head_source[t][k] = '0;
        head_slot[t][k] = '0;
        new_index[3*t+k] = '0;
        new_bank[3*t+k] = '0;
        new_address[3*t+k] = '0;
      end
      for (int e = 0; e < D; e++) begin
        if (field_select[t][e]) begin
          head_follow[t] = head_follow[t] | flight_follow[e];
          for (int k = 0; k < 3; k++) begin
            head_distance[t][k] = head_distance[t][k] | flight_distance[e][k];
            head_source[t][k] = head_source[t][k] | flight_source[e][k];
            head_slot[t][k] = head_slot[t][k] | flight_slot[e][k];
            new_index[3*t+k] = new_index[3*t+k] | flight_index[e][k];
            new_bank[3*t+k] = new_bank[3*t+k] | flight_bank[e][k];
            new_address[3*t+k] = new_address[3*t+k] | flight_address[e][k];
          end
        end
      end
    end
  end

  // TAKE
  // Two triangles a cycle, but the second waits near the batch limits and in a
  // cycle that closes, because alloc_close comes ahead of both triangles. The
  // decision is formed twice, the second time from its own copy of the head for
  // the head and recent slot updates, to split the fanout of the take.
  function automatic logic [2:0] decide(logic [D-1:0] first);
    logic [D-1:0] second;
    logic [1:0]   choice;
    logic         choice_end;
    logic         closing;
    second = {first[D-2:0], first[D-1]};
    closing = |(first & entry_ready) & |(first & flight_triangle) & fill_open & |(first & entry_over);
    choice = 2'd0;
    choice_end = 1'b0;
    if (fill_open && |(first & entry_ready)) begin
      choice = 2'd1;
      if (!(|(first & flight_triangle))) begin
        choice_end = 1'b1;
      end else if (|(first & flight_end)) begin
        choice_end = 1'b1;
      end else if (|(second & entry_ready) && !(|(second & flight_triangle))) begin
        choice = 2'd2;
        choice_end = 1'b1;
      end else if (|(second & entry_ready) && !closing && pair_room) begin
        choice = 2'd2;
        choice_end = |(second & flight_end);
      end
    end
    return {choice_end, choice};
  endfunction

  logic [D-1:0] head_shift;                             // copy of head for the updates
  logic [1:0]   shift_take;

  assign shift_take = 2'(decide(head_shift));

  // SLOT RESOLUTION
  // Every triangle that was in flight when its own batch closed, the closing one
  // included, takes three new vertices, so no slot of the old batch leaks over.
  logic                     close;
  logic [1:0]               all_new;
  logic [5:0]               is_new;
  logic [SLOT_BITS-1:0]     open_plus [8];
  logic [SLOT_BITS-1:0]     slot_case [2][6];           // resolved without and with a close
  logic [SLOT_BITS-1:0]     slot [6];
  logic [2:0]               position [6];
  logic [1:0]               take;
  logic [2:0]               new_count;
  logic                     take_end;

  // Slot and count sums are formed from the open count ahead of the selects.
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      open_plus[n] = SLOT_BITS'(open_vertices + COUNT_BITS'(n));
    end
  end

  always_comb begin
    close = ready & is_triangle[0] & fill_open & over_limit;
    all_new[0] = stale[0] | close;
    all_new[1] = stale[1];
    {take_end, take} = decide(head_state);

    for (int t = 0; t < 2; t++) begin
      for (int k = 0; k < 3; k++) begin
        is_new[3*t+k] = all_new[t] | fresh_miss[t][k];
      end
    end
    if (take == 2'd0 || !is_triangle[0]) begin
      is_new[2:0] = 3'b000;
    end
    if (take != 2'd2 || !is_triangle[1]) begin
      is_new[5:3] = 3'b000;
    end
    new_count = '0;
    for (int p = 0; p < 6; p++) begin
      position[p] = new_count;
      new_count = new_count + 3'(is_new[p]);
    end
  end

  // The close settles last of the take terms, so the slots are resolved for
  // both outcomes and the close picks one at the end.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [1:0]             case_new;
      logic [2:0]             rank [6];
      logic [2:0]             rank_count;
      logic [FLIGHT_BITS-1:0] distance;
      logic [1:0]             source;

      case_new[0] = stale[0] | (c == 1);
      case_new[1] = stale[1];
      rank_count = '0;
      for (int t = 0; t < 2; t++) begin
        for (int k = 0; k < 3; k++) begin
          rank[3*t+k] = rank_count;
          rank_count = rank_count + 3'(case_new[t] | fresh_miss[t][k]);
        end
      end

      // A leader lies at most RECENT entries back, in this triangle, in the other
      // triangle of this cycle, or among the last entries allocated.
      distance = '0;
      source = '0;
      for (int t = 0; t < 2; t++) begin
        for (int k = 0; k < 3; k++) begin
          slot_case[c][3*t+k] = '0;
          if (case_new[t] || fresh_miss[t][k]) begin
            slot_case[c][3*t+k] = (c == 1) ? SLOT_BITS'(rank[3*t+k]) : open_plus[rank[3*t+k]];
          end else if (head_follow[t][k]) begin
            distance = head_distance[t][k];
            source = head_source[t][k];
            for (int d = 1; d <= RECENT; d++) begin
              if (d > t && int'(distance) == d && source != 2'd3) begin
                slot_case[c][3*t+k] = recent_slot[d-t-1][source];
              end
            end
            for (int m = 0; m < 3; m++) begin
              if (m < k && distance == '0 && source == 2'(m)) begin
                slot_case[c][3*t+k] = slot_case[c][3*t+m];
              end
              if (t == 1 && distance == FLIGHT_BITS'(1) && source == 2'(m)) begin
                slot_case[c][3*t+k] = slot_case[c][m];
              end
            end
          end else begin
            slot_case[c][3*t+k] = head_slot[t][k];
          end
        end
      end
    end

    for (int p = 0; p < 6; p++) begin
      slot[p] = close ? slot_case[1][p] : slot_case[0][p];
    end
  end

  // NEXT BATCH STATE
  logic [1:0]               triangle_take;
  logic [COUNT_BITS-1:0]    vertices_next;
  logic [COUNT_BITS-1:0]    open_vertices_plus [8];
  logic [COUNT_BITS-1:0]    triangles_next;
  logic [COUNT_BITS-1:0]    open_triangles_plus [3];
  logic [3:0]               fits_by_count [8];
  logic [7:0]               vertex_pair_by_count;
  logic [2:0]               triangles_full_by_count;
  logic [2:0]               triangle_pair_by_count;
  logic [3:0]               fits_next;
  logic                     vertex_pair_next;
  logic                     triangles_full_next;
  logic                     triangle_pair_next;
  logic [TAG_BITS-1:0]      tag_next;
  logic [TAG_BITS-1:0]      write_tag;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      open_vertices_plus[n] = open_vertices + COUNT_BITS'(n);
    end
    triangle_take = '0;
    if (take != 2'd0 && is_triangle[0]) begin
      triangle_take = 2'd1;
    end
    if (take == 2'd2 && is_triangle[1]) begin
      triangle_take = 2'd2;
    end
    for (int n = 0; n < 8; n++) begin
      for (int m = 0; m < 4; m++) begin
        fits_by_count[n][m] = open_vertices_plus[n] <= COUNT_BITS'(BATCH_VERTICES - m);
      end
      vertex_pair_by_count[n] = open_vertices_plus[n] <= COUNT_BITS'(BATCH_VERTICES - 6);
    end
    for (int n = 0; n < 3; n++) begin
      open_triangles_plus[n] = open_triangles + COUNT_BITS'(n);
      triangles_full_by_count[n] = open_triangles_plus[n] >= COUNT_BITS'(BATCH_TRIANGLES);
      triangle_pair_by_count[n] = open_triangles_plus[n] <= COUNT_BITS'(BATCH_TRIANGLES - 2);
    end

    vertices_next = open_vertices_plus[new_count];
    fits_next = fits_by_count[new_count];
    vertex_pair_next = vertex_pair_by_count[new_count];
    triangles_next = open_triangles_plus[triangle_take];
    triangles_full_next = triangles_full_by_count[triangle_take];
    triangle_pair_next = triangle_pair_by_count[triangle_take];
    if (close) begin
      vertices_next = COUNT_BITS'(new_count);
      triangles_next = COUNT_BITS'(triangle_take);
    end
    if (close || take_end) begin
      fits_next = '1;
      vertex_pair_next = 1'b1;
      triangles_full_next = 1'b0;
      triangle_pair_next = 1'b1;
    end
    write_tag = batch_tag + TAG_BITS'(close);
    tag_next = write_tag + TAG_BITS'(take_end);
    if (take_end) begin
      vertices_next = '0;
      triangles_next = '0;
    end
    sweep_start = (close | take_end) & (tag_next[TAG_BITS-1] != batch_tag[TAG_BITS-1]);
  end

  // TABLE WRITE-BACK
  // A bank takes one write a cycle, so a second new vertex for the same bank is
  // dropped. The table then misses it later, which costs a duplicate only. The
  // vertex for each bank is chosen within each triangle before the take is
  // known, and the take only enables the write. The second triangle is taken
  // only with the first, so the first one's vertex wins. Like the slots, the
  // choice is made for both outcomes of the close, which selects last.
  logic [1:0]               found [2][TABLE_BANKS];
  logic [2:0]               chosen [2][TABLE_BANKS][2];
  logic [1:0]               triangle_taken;
  logic                     write_valid_case [2][TABLE_BANKS];
  logic [ENTRY_BITS-1:0]    write_address_case [2][TABLE_BANKS];
  logic [63:0]              write_data_case [2][TABLE_BANKS];

  always_comb begin
    triangle_taken[0] = take != 2'd0 && is_triangle[0];
    triangle_taken[1] = take == 2'd2 && is_triangle[1];
    for (int c = 0; c < 2; c++) begin
      logic [1:0] case_new;
      case_new[0] = stale[0] | (c == 1);
      case_new[1] = stale[1];
      for (int b = 0; b < TABLE_BANKS; b++) begin
        for (int t = 0; t < 2; t++) begin
          found[c][b][t] = 1'b0;
          chosen[c][b][t] = 3'(3 * t);
          for (int k = 2; k >= 0; k--) begin
            if ((case_new[t] || fresh_miss[t][k]) && new_bank[3*t+k] == BANK_BITS'(b)) begin
              found[c][b][t] = 1'b1;
              chosen[c][b][t] = 3'(3 * t + k);
            end
          end
        end
        write_valid_case[c][b] = (triangle_taken[0] & found[c][b][0]) | (triangle_taken[1] & found[c][b][1]);
        write_address_case[c][b] = '0;
        write_data_case[c][b] = '0;
        for (int p = 0; p < 6; p++) begin
          if ((found[c][b][0] && chosen[c][b][0] == 3'(p)) || (!found[c][b][0] && chosen[c][b][1] == 3'(p))) begin
            write_address_case[c][b] = new_address[p];
            write_data_case[c][b] = {9'd0, slot_case[c][p], 1'b1, batch_tag + TAG_BITS'(c), new_index[p]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      for (int b = 0; b < TABLE_BANKS; b++) begin
        write_valid[b] <= close ? write_valid_case[1][b] : write_valid_case[0][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < TABLE_BANKS; b++) begin
      write_address[ENTRY_BITS*b +: ENTRY_BITS] <= close ? write_address_case[1][b] : write_address_case[0][b];
      write_data[64*b +: 64] <= close ? write_data_case[1][b] : write_data_case[0][b];
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      alloc_triangle_slots[SLOT_BITS*p +: SLOT_BITS] <= slot[p];
    end
    for (int n = 0; n < 6; n++) begin
      for (int p = 0; p < 6; p++) begin
        if (is_new[p] && position[p] == 3'(n)) begin
          alloc_vertex_index[INDEX_BITS*n +: INDEX_BITS] <= new_index[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_triangle_valid <= '0;
      alloc_vertex_count <= '0;
      alloc_close <= 1'b0;
      alloc_end <= 1'b0;
      batch_tag <= '0;
      open_vertices <= '0;
      open_triangles <= '0;
      fits <= '1;
      pair_room <= 1'b1;
      triangles_full <= 1'b0;
      flight_released <= '0;
    end else begin
      alloc_triangle_valid[0] <= triangle_take != 2'd0;
      alloc_triangle_valid[1] <= triangle_take == 2'd2;
      alloc_vertex_count <= new_count;
      alloc_close <= close;
      alloc_end <= take_end;
      batch_tag <= tag_next;
      open_vertices <= vertices_next;
      open_triangles <= triangles_next;
      fits <= fits_next;
      pair_room <= vertex_pair_next & triangle_pair_next;
      triangles_full <= triangles_full_next;
      flight_released <= take;
    end
  end

  assign allocated_triangles = 2'(alloc_triangle_valid[0]) + 2'(alloc_triangle_valid[1]);
  assign end_allocated = alloc_end;

  // QUEUE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= D'(1);
      head_state <= D'(1);
      head_shift <= D'(1);
      flight_valid <= '0;
      flight_left <= '0;
    end else begin
      if (shift_take == 2'd1) begin
        head <= {head[D-2:0], head[D-1]};
        head_state <= {head_state[D-2:0], head_state[D-1]};
        head_shift <= {head_shift[D-2:0], head_shift[D-1]};
      end else if (shift_take == 2'd2) begin
        head <= {head[D-3:0], head[D-1:D-2]};
        head_state <= {head_state[D-3:0], head_state[D-1:D-2]};
        head_shift <= {head_shift[D-3:0], head_shift[D-1:D-2]};
      end
      for (int e = 0; e < D; e++) begin
        for (int t = 0; t < 2; t++) begin
          if (int'(take) > t && head_select[t][e]) begin
            flight_valid[e] <= 1'b0;
            flight_left[e] <= 1'b0;
          end
        end
        for (int w = 0; w < WINDOW_ENTRIES; w++) begin
          if (leave_valid[w] && leave_flight[FLIGHT_BITS*w +: FLIGHT_BITS] == FLIGHT_BITS'(e)) begin
            flight_left[e] <= 1'b1;
          end
        end
        for (int n = 0; n < 2; n++) begin
          if (load_valid[n] && load_flight + FLIGHT_BITS'(n) == FLIGHT_BITS'(e)) begin
            flight_valid[e] <= 1'b1;
            flight_left[e] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < D; e++) begin
      for (int n = 0; n < 2; n++) begin
        if (load_valid[n] && load_flight + FLIGHT_BITS'(n) == FLIGHT_BITS'(e)) begin
          flight_triangle[e] <= load_triangle[n];
          flight_end[e] <= load_end[n];
          for (int k = 0; k < 3; k++) begin
            flight_index[e][k] <= load_index[96*n+32*k +: 32];
            flight_bank[e][k] <= load_bank[BANK_BITS*(3*n+k) +: BANK_BITS];
            flight_address[e][k] <= load_address[ENTRY_BITS*(3*n+k) +: ENTRY_BITS];
          end
        end
      end
      for (int w = 0; w < WINDOW_ENTRIES; w++) begin
        if (leave_valid[w] && leave_flight[FLIGHT_BITS*w +: FLIGHT_BITS] == FLIGHT_BITS'(e)) begin
          for (int k = 0; k < 3; k++) begin
            flight_follow[e][k] <= leave_follow[3*w+k];
            flight_distance[e][k] <= leave_flight[FLIGHT_BITS*w +: FLIGHT_BITS] - leave_leader[LEADER_BITS*(3*w+k)+2 +: FLIGHT_BITS];
            flight_source[e][k] <= leave_leader[LEADER_BITS*(3*w+k) +: 2];
          end
        end
      end
    end
  end

  // A triangle becomes stale when the tag moves after its first probe, which
  // covers every triangle past arbitration at a close.
  logic tag_moves;

  assign tag_moves = close | take_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_stale <= '0;
      flight_stale_head <= '0;
    end else begin
      for (int e = 0; e < D; e++) begin
        if (tag_moves) begin
          flight_stale[e] <= 1'b1;
          flight_stale_head[e] <= 1'b1;
        end
        for (int w = 0; w < WINDOW_ENTRIES; w++) begin
          if (leave_valid[w] && leave_flight[FLIGHT_BITS*w +: FLIGHT_BITS] == FLIGHT_BITS'(e)) begin
            flight_stale[e] <= leave_mixed[w] | (leave_tag[TAG_BITS*w +: TAG_BITS] != batch_tag) | tag_moves;
            flight_stale_head[e] <= leave_mixed[w] | (leave_tag[TAG_BITS*w +: TAG_BITS] != batch_tag) | tag_moves;
          end
        end
      end
    end
  end

  // Result flags are control state, cleared at load so a new entry never sees
  // the results of the one before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < D; e++) begin
        flight_done[e] <= '0;
      end
    end else begin
      for (int e = 0; e < D; e++) begin
        for (int n = 0; n < 2; n++) begin
          if (load_valid[n] && load_flight + FLIGHT_BITS'(n) == FLIGHT_BITS'(e)) begin
            flight_done[e] <= '0;
          end
        end
        for (int b = 0; b < TABLE_BANKS; b++) begin
          for (int k = 0; k < 3; k++) begin
            if (result_valid[b] && result_flight[FLIGHT_BITS*b +: FLIGHT_BITS] == FLIGHT_BITS'(e) && result_vertex[2*b +: 2] == 2'(k)) begin
              flight_done[e][k] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < D; e++) begin
      for (int b = 0; b < TABLE_BANKS; b++) begin
        for (int k = 0; k < 3; k++) begin
          if (result_valid[b] && result_flight[FLIGHT_BITS*b +: FLIGHT_BITS] == FLIGHT_BITS'(e) && result_vertex[2*b +: 2] == 2'(k)) begin
            flight_hit[e][k] <= result_hit[b];
            flight_slot[e][k] <= result_slot[SLOT_BITS*b +: SLOT_BITS];
          end
        end
      end
    end
  end

  // RECENT SLOTS
  always_ff @(posedge clk) begin
    if (shift_take == 2'd1) begin
      for (int k = 0; k < 3; k++) begin
        recent_slot[0][k] <= slot[k];
      end
      for (int r = 1; r < RECENT; r++) begin
        recent_slot[r] <= recent_slot[r-1];
      end
    end else if (shift_take == 2'd2) begin
      for (int k = 0; k < 3; k++) begin
        recent_slot[0][k] <= slot[3+k];
        recent_slot[1][k] <= slot[k];
      end
      for (int r = 2; r < RECENT; r++) begin
        recent_slot[r] <= recent_slot[r-2];
      end
    end
  end

endmodule
