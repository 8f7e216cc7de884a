// Batch side of a bin partition: write staging, ping-pong buffers and the drain.
module vsu_batch_writer
  import vsu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // ALLOCATIONS FROM THE PROBE SIDE
  input  logic [ALLOC_TRIANGLES-1:0]            alloc_triangle_valid,
  input  logic [ALLOC_TRIANGLES*TRIANGLE_BITS-1:0] alloc_triangle_slots,
  input  logic [2:0]                            alloc_vertex_count,
  input  logic [ALLOC_VERTICES*INDEX_BITS-1:0]  alloc_vertex_index,
  input  logic                                  alloc_close,
  input  logic                                  alloc_end,
  output logic                                  fill_open,
  output logic                                  spare_free,

  // DRAIN
  input  logic                                  drain_grant,     // pin register output
  input  logic                                  drain_credit,    // pin register output
  output logic                                  drn_request,
  output logic                                  drn_request_end,
  output logic                                  drn_valid,
  output logic [STREAM_WIDTH-1:0]               drn_data,
  output logic                                  drn_last,

  output logic                                  evt_close
);

  localparam int BUFFERS = 2;
  localparam int VERTEX_LANES = 8;
  localparam int VERTEX_ADDRESS_BITS = 6;
  localparam int VERTEX_WORD_BITS = VERTEX_LANES * INDEX_BITS;
  localparam int TRIANGLE_LANES = 2;
  localparam int TRIANGLE_ADDRESS_BITS = 8;
  localparam int TRIANGLE_WORD_BITS = 64;
  localparam int CREDIT_BITS = $clog2(OUTPUT_FIFO_DEPTH) + 2;

  typedef enum logic [2:0] {
    BUFFER_FREE,
    BUFFER_FILL,
    BUFFER_CLOSING,   // changed words still to be written
    BUFFER_WAITING,   // drn_request raised
    BUFFER_DRAINING
  } buffer_state_t;

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_HEADER,
    DRAIN_VERTEX,
    DRAIN_TRIANGLE,
    DRAIN_FLUSH
  } drain_phase_t;

  typedef enum logic [1:0] {
    BEAT_HEADER,
    BEAT_VERTEX,
    BEAT_TRIANGLE
  } beat_kind_t;

  typedef struct packed {
    logic       valid;
    beat_kind_t kind;
    logic [1:0] word;   // triangle word within its beat
    logic       zero;   // triangle word past the batch, not read
    logic       last;
  } drain_token_t;

  // BUFFER CONTROL STATE
  buffer_state_t          state_q [BUFFERS];
  buffer_state_t          state_next [BUFFERS];
  logic                   fill_pointer_q;
  logic                   fill_pointer_next;
  logic                   drain_pointer_q;
  logic                   drain_pointer_next;
  logic [COUNT_BITS-1:0]  vertex_count_q [BUFFERS];
  logic [COUNT_BITS-1:0]  vertex_count_next [BUFFERS];
  logic [COUNT_BITS-1:0]  triangle_count_q [BUFFERS];
  logic [COUNT_BITS-1:0]  triangle_count_next [BUFFERS];
  logic                   end_flag_q [BUFFERS];
  logic                   end_flag_next [BUFFERS];
  logic [BATCH_NUMBER_BITS-1:0] batch_number_q;
  logic [1:0]             close_pending_q;
  logic [1:0]             close_total;

  // ALLOCATION TARGET
  logic                   target;
  logic [COUNT_BITS-1:0]  vertex_base_count;
  logic [COUNT_BITS-1:0]  triangle_base_count;
  logic [1:0]             triangle_add;
  logic [2:0]             fill_vertex_offset_q;    // vertex count of the fill batch, modulo 8
  logic [2:0]             lane_offset_q [VERTEX_LANES];  // copies of it, one per lane, to split the fanout
  logic                   fill_triangle_offset_q;
  logic                   vertex_items;
  logic                   triangle_items;

  // VERTEX STAGING
  logic [2:0]                     vertex_offset;
  logic [3:0]                     vertex_reach;
  logic                           vertex_fills;
  logic                           vertex_spills;
  logic [INDEX_BITS-1:0]          vertex_source [VERTEX_LANES];
  logic [VERTEX_WORD_BITS-1:0]    vertex_base_word;
  logic [VERTEX_WORD_BITS-1:0]    vertex_current_word;
  logic [VERTEX_WORD_BITS-1:0]    vertex_spill_word;
  logic [VERTEX_ADDRESS_BITS-1:0] vertex_current_address;
  logic [VERTEX_WORD_BITS-1:0]    vertex_stage_q;
  logic [VERTEX_WORD_BITS-1:0]    vertex_stage_next;
  logic                           vertex_stage_dirty_q;
  logic                           vertex_stage_dirty_next;
  logic                           vertex_stage_owner_q;
  logic                           vertex_stage_owner_next;
  logic                           vertex_stage_clk;

  // TRIANGLE STAGING
  logic                             triangle_offset;
  logic [1:0]                       triangle_reach;
  logic                             triangle_fills;
  logic                             triangle_spills;
  logic [TRIANGLE_WORD_BITS-1:0]    triangle_base_word;
  logic [TRIANGLE_WORD_BITS-1:0]    triangle_current_word;
  logic [TRIANGLE_WORD_BITS-1:0]    triangle_spill_word;
  logic [TRIANGLE_ADDRESS_BITS-1:0] triangle_current_address;
  logic [TRIANGLE_WORD_BITS-1:0]    triangle_stage_q;
  logic [TRIANGLE_WORD_BITS-1:0]    triangle_stage_next;
  logic                             triangle_stage_dirty_q;
  logic                             triangle_stage_dirty_next;
  logic                             triangle_stage_owner_q;
  logic                             triangle_stage_owner_next;

  // MACRO PINS
  logic                             vertex_write [BUFFERS];
  logic [VERTEX_ADDRESS_BITS-1:0]   vertex_write_address [BUFFERS];
  logic                             vertex_write_backlog [BUFFERS];     // the staged word, not the merged one
  logic                             vertex_write_q [BUFFERS];
  logic [VERTEX_ADDRESS_BITS-1:0]   vertex_write_address_q [BUFFERS];
  logic [VERTEX_LANES-1:0]          vertex_write_backlog_q [BUFFERS];   // one copy per lane, to split the fanout
  logic [VERTEX_WORD_BITS-1:0]      vertex_merged_q;                    // write stage, shared by both buffers
  logic [VERTEX_WORD_BITS-1:0]      vertex_backlog_q;
  logic                             vertex_merged_clk;
  logic                             vertex_backlog_clk;
  logic                             vertex_read [BUFFERS];
  logic                             vertex_ce_q [BUFFERS];
  logic                             vertex_we_q [BUFFERS];
  logic [VERTEX_ADDRESS_BITS-1:0]   vertex_address_q [BUFFERS];
  logic [VERTEX_WORD_BITS-1:0]      vertex_data_q [BUFFERS];
  logic                             vertex_data_clk [BUFFERS];
  logic [VERTEX_WORD_BITS-1:0]      vertex_read_data [BUFFERS];
  logic                             triangle_write [BUFFERS];
  logic [TRIANGLE_ADDRESS_BITS-1:0] triangle_write_address [BUFFERS];
  logic [TRIANGLE_WORD_BITS-1:0]    triangle_write_word [BUFFERS];
  logic                             triangle_read [BUFFERS];
  logic                             triangle_ce_q [BUFFERS];
  logic                             triangle_we_q [BUFFERS];
  logic [TRIANGLE_ADDRESS_BITS-1:0] triangle_address_q [BUFFERS];
  logic [TRIANGLE_WORD_BITS-1:0]    triangle_data_q [BUFFERS];
  logic [TRIANGLE_WORD_BITS-1:0]    triangle_read_data [BUFFERS];
  logic                             vertex_capture_q [BUFFERS];     // macro read at the last edge
  logic                             triangle_capture_q [BUFFERS];
  logic                             vertex_read_clk [BUFFERS];
  logic                             triangle_read_clk [BUFFERS];
  logic [VERTEX_WORD_BITS-1:0]      vertex_read_q_0;
  logic [VERTEX_WORD_BITS-1:0]      vertex_read_q_1;
  logic [TRIANGLE_WORD_BITS-1:0]    triangle_read_q_0;
  logic [TRIANGLE_WORD_BITS-1:0]    triangle_read_q_1;
  logic                             vertex_relay_enable_q [BUFFERS];    // read register loaded at the last edge
  logic                             triangle_relay_enable_q [BUFFERS];
  logic                             vertex_relay_enable;
  logic                             triangle_relay_enable;
  logic                             vertex_relay_clk;
  logic                             triangle_relay_clk;
  logic [VERTEX_WORD_BITS-1:0]      vertex_relay_q;
  logic [TRIANGLE_WORD_BITS-1:0]    triangle_relay_q;
  logic                             write_pending [BUFFERS];
  logic                             waiting_next [BUFFERS];
  logic                             free_next [BUFFERS];
  logic                             fill_open_next;
  logic                             spare_free_next;

  // DRAIN SEQUENCER
  drain_phase_t                     drain_phase_q;
  drain_phase_t                     drain_phase_next;
  logic [CREDIT_BITS-1:0]           drain_credits_q;
  logic [CREDIT_BITS-1:0]           drain_credits_next;
  logic [VERTEX_ADDRESS_BITS-1:0]   drain_vertex_address_q;
  logic [VERTEX_ADDRESS_BITS-1:0]   drain_vertex_address_next;
  logic [TRIANGLE_ADDRESS_BITS-1:0] drain_triangle_address_q;
  logic [TRIANGLE_ADDRESS_BITS-1:0] drain_triangle_address_next;
  logic [COUNT_BITS-1:0]            drain_vertex_count_q;
  logic [COUNT_BITS-1:0]            drain_triangle_count_q;
  logic                             drain_end_q;
  logic                             drain_start;
  logic                             drain_done;
  logic                             drain_reserve;
  logic                             credit_available;
  logic [VERTEX_ADDRESS_BITS-1:0]   vertex_last_address;
  logic [TRIANGLE_ADDRESS_BITS:0]   triangle_used_words;
  logic [TRIANGLE_ADDRESS_BITS-1:0] triangle_last_address;
  logic                             vertex_beats_empty;
  logic                             triangle_beats_empty;
  drain_token_t                     token_issue;
  drain_token_t                     token_read_q;
  drain_token_t                     token_capture_q;
  drain_token_t                     token_relay_q;
  drain_token_t                     token_data_q;
  logic                             token_skip;
  logic                             drain_read_vertex;
  logic                             drain_read_triangle;
  logic [STREAM_WIDTH-1:0]          header_word;
  logic [VERTEX_WORD_BITS-1:0]      drain_vertex_data;
  logic [TRIANGLE_WORD_BITS-1:0]    drain_triangle_data;
  logic [STREAM_WIDTH-1:0]          drain_beat_next;
  logic                             drain_data_clk;

  // ALLOCATION TARGET
  // A limit close puts this cycle's allocations into the spare, which is free and has zero counts.
  assign target = alloc_close ? ~fill_pointer_q : fill_pointer_q;
  assign vertex_base_count = vertex_count_q[target];
  assign triangle_base_count = triangle_count_q[target];
  assign triangle_add = {1'b0, alloc_triangle_valid[0]} + {1'b0, alloc_triangle_valid[1]};
  assign vertex_items = alloc_vertex_count != 3'd0;
  assign triangle_items = alloc_triangle_valid[0];

  // VERTEX MERGE
  // The staged word is only this batch's open word when the count is not on a word boundary.
  assign vertex_offset = alloc_close ? 3'd0 : fill_vertex_offset_q;
  assign vertex_reach = {1'b0, vertex_offset} + {1'b0, alloc_vertex_count};
  assign vertex_fills = vertex_reach >= 4'd8;
  assign vertex_spills = vertex_reach > 4'd8;
  assign vertex_current_address = vertex_base_count[VERTEX_ADDRESS_BITS+2:3];

  always_comb begin
    for (int lane = 0; lane < VERTEX_LANES; lane++) begin
      vertex_source[lane] = '0;
    end
    for (int k = 0; k < ALLOC_VERTICES; k++) begin
      vertex_source[k] = alloc_vertex_index[INDEX_BITS*k +: INDEX_BITS];
    end
  end

  always_comb begin
    for (int lane = 0; lane < VERTEX_LANES; lane++) begin
      logic [2:0] lane_offset;
      logic [2:0] source;
      logic       hit;
      lane_offset = alloc_close ? 3'd0 : lane_offset_q[lane];
      source = 3'(lane) - lane_offset;
      hit = source < alloc_vertex_count;
      vertex_base_word[INDEX_BITS*lane +: INDEX_BITS] = (lane_offset == 3'd0) ? '0 : vertex_stage_q[INDEX_BITS*lane +: INDEX_BITS];
      vertex_current_word[INDEX_BITS*lane +: INDEX_BITS] = vertex_base_word[INDEX_BITS*lane +: INDEX_BITS];
      vertex_spill_word[INDEX_BITS*lane +: INDEX_BITS] = '0;
      if (hit && (3'(lane) >= lane_offset)) begin
        vertex_current_word[INDEX_BITS*lane +: INDEX_BITS] = vertex_source[source];
      end
      if (hit && (3'(lane) < lane_offset)) begin
        vertex_spill_word[INDEX_BITS*lane +: INDEX_BITS] = vertex_source[source];
      end
    end
  end

  // TRIANGLE MERGE
  assign triangle_offset = alloc_close ? 1'b0 : fill_triangle_offset_q;
  assign triangle_reach = {1'b0, triangle_offset} + triangle_add;
  assign triangle_fills = triangle_reach >= 2'd2;
  assign triangle_spills = triangle_reach > 2'd2;
  assign triangle_base_word = triangle_offset ? triangle_stage_q : '0;
  assign triangle_current_address = triangle_base_count[TRIANGLE_ADDRESS_BITS:1];

  always_comb begin
    for (int lane = 0; lane < TRIANGLE_LANES; lane++) begin
      logic source;
      logic hit;
      source = 1'(lane) ^ triangle_offset;
      hit = {1'b0, source} < triangle_add;
      triangle_current_word[32*lane +: 32] = triangle_base_word[32*lane +: 32];
      triangle_spill_word[32*lane +: 32] = '0;
      if (hit && (1'(lane) >= triangle_offset)) begin
        triangle_current_word[32*lane +: 32] = {5'd0, alloc_triangle_slots[TRIANGLE_BITS*source +: TRIANGLE_BITS]};
      end
      if (hit && (1'(lane) < triangle_offset)) begin
        triangle_spill_word[32*lane +: 32] = {5'd0, alloc_triangle_slots[TRIANGLE_BITS*source +: TRIANGLE_BITS]};
      end
    end
  end

  // WRITE SELECTION
  // The merged word goes to the target macro. A word left dirty by a spill, or by a close that
  // moved allocation to the other buffer, is the only backlog and is written on the next edge.
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      vertex_write[b] = 1'b0;
      vertex_write_address[b] = vertex_current_address;
      vertex_write_backlog[b] = 1'b0;
      triangle_write[b] = 1'b0;
      triangle_write_address[b] = triangle_current_address;
      triangle_write_word[b] = triangle_current_word;
      if (vertex_items && (target == 1'(b))) begin
        vertex_write[b] = 1'b1;
      end else if (vertex_stage_dirty_q && (vertex_stage_owner_q == 1'(b))) begin
        vertex_write[b] = 1'b1;
        vertex_write_address[b] = vertex_count_q[b][VERTEX_ADDRESS_BITS+2:3];
        vertex_write_backlog[b] = 1'b1;
      end
      if (triangle_items && (target == 1'(b))) begin
        triangle_write[b] = 1'b1;
      end else if (triangle_stage_dirty_q && (triangle_stage_owner_q == 1'(b))) begin
        triangle_write[b] = 1'b1;
        triangle_write_address[b] = triangle_count_q[b][TRIANGLE_ADDRESS_BITS:1];
        triangle_write_word[b] = triangle_stage_q;
      end
    end
  end

  // STAGING UPDATE
  always_comb begin
    vertex_stage_next = vertex_fills ? vertex_spill_word : vertex_current_word;
    vertex_stage_owner_next = vertex_stage_owner_q;
    vertex_stage_dirty_next = 1'b0;
    if (vertex_items) begin
      vertex_stage_owner_next = target;
      vertex_stage_dirty_next = vertex_spills;
    end
    triangle_stage_next = triangle_stage_q;
    triangle_stage_owner_next = triangle_stage_owner_q;
    triangle_stage_dirty_next = 1'b0;
    if (triangle_items) begin
      triangle_stage_next = triangle_fills ? triangle_spill_word : triangle_current_word;
      triangle_stage_owner_next = target;
      triangle_stage_dirty_next = triangle_spills;
    end
  end

  vsu_clock_gate u_vertex_stage_gate (
    .clk(clk),
    .enable(vertex_items),
    .test_enable(scan_en),
    .gated_clk(vertex_stage_clk)
  );

  always_ff @(posedge vertex_stage_clk) begin
    vertex_stage_q <= vertex_stage_next;
  end

  always_ff @(posedge clk) begin
    triangle_stage_q <= triangle_stage_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertex_stage_dirty_q <= 1'b0;
      vertex_stage_owner_q <= 1'b0;
      triangle_stage_dirty_q <= 1'b0;
      triangle_stage_owner_q <= 1'b0;
    end else begin
      vertex_stage_dirty_q <= vertex_stage_dirty_next;
      vertex_stage_owner_q <= vertex_stage_owner_next;
      triangle_stage_dirty_q <= triangle_stage_dirty_next;
      triangle_stage_owner_q <= triangle_stage_owner_next;
    end
  end

  // CHANGED WORDS STILL TO BE WRITTEN
  // Only registered terms are used. A closing buffer takes no allocation, so a write still owed to it
  // is in the vertex write stage, at its macro pins now or in the dirty staging word.
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      write_pending[b] = vertex_write_q[b] || vertex_we_q[b] || triangle_we_q[b];
      if (vertex_stage_dirty_q && (vertex_stage_owner_q == 1'(b))) begin
        write_pending[b] = 1'b1;
      end
      if (triangle_stage_dirty_q && (triangle_stage_owner_q == 1'(b))) begin
        write_pending[b] = 1'b1;
      end
      waiting_next[b] = (state_q[b] == BUFFER_CLOSING) && !write_pending[b];
      if ((state_q[b] == BUFFER_WAITING) && !(drain_start && (drain_pointer_q == 1'(b)))) begin
        waiting_next[b] = 1'b1;
      end
      free_next[b] = (state_q[b] == BUFFER_FREE) || (drain_done && (drain_pointer_q == 1'(b)));
    end
  end

  // PROBE SIDE AND MERGER STATUS
  // Worked out from the close requests directly, to keep these flops off the state update path.
  always_comb begin
    spare_free_next = !alloc_close && !alloc_end && free_next[~fill_pointer_q];
    if (alloc_close) begin
      fill_open_next = !alloc_end;
    end else if (alloc_end) begin
      fill_open_next = free_next[~fill_pointer_q];
    end else begin
      fill_open_next = (state_q[fill_pointer_q] == BUFFER_FILL) || free_next[fill_pointer_q];
    end
  end

  // BUFFER STATE
  always_comb begin
    fill_pointer_next = fill_pointer_q;
    drain_pointer_next = drain_pointer_q;
    for (int b = 0; b < BUFFERS; b++) begin
      state_next[b] = state_q[b];
      end_flag_next[b] = end_flag_q[b];
      vertex_count_next[b] = vertex_count_q[b];
      triangle_count_next[b] = triangle_count_q[b];
    end

    vertex_count_next[target] = vertex_base_count + COUNT_BITS'(alloc_vertex_count);
    triangle_count_next[target] = triangle_base_count + COUNT_BITS'(triangle_add);

    if (alloc_close) begin
      state_next[fill_pointer_q] = BUFFER_CLOSING;
      end_flag_next[fill_pointer_q] = 1'b0;
      state_next[target] = BUFFER_FILL;
      fill_pointer_next = target;
    end

    if (alloc_end) begin
      state_next[target] = BUFFER_CLOSING;
      end_flag_next[target] = 1'b1;
      fill_pointer_next = ~target;
    end

    for (int b = 0; b < BUFFERS; b++) begin
      if ((state_q[b] == BUFFER_CLOSING) && !write_pending[b]) begin
        state_next[b] = BUFFER_WAITING;
      end
    end

    if (drain_start) begin
      state_next[drain_pointer_q] = BUFFER_DRAINING;
    end

    // Counts return to zero as the buffer frees, so an opening buffer starts empty.
    if (drain_done) begin
      state_next[drain_pointer_q] = BUFFER_FREE;
      end_flag_next[drain_pointer_q] = 1'b0;
      vertex_count_next[drain_pointer_q] = '0;
      triangle_count_next[drain_pointer_q] = '0;
      drain_pointer_next = ~drain_pointer_q;
    end

    if (state_next[fill_pointer_next] == BUFFER_FREE) begin
      state_next[fill_pointer_next] = BUFFER_FILL;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q[0] <= BUFFER_FILL;
      state_q[1] <= BUFFER_FREE;
      fill_pointer_q <= 1'b0;
      fill_vertex_offset_q <= '0;
      for (int lane = 0; lane < VERTEX_LANES; lane++) begin
        lane_offset_q[lane] <= '0;
      end
      fill_triangle_offset_q <= 1'b0;
      drain_pointer_q <= 1'b0;
      fill_open <= 1'b1;
      spare_free <= 1'b1;
      drn_request <= 1'b0;
      drn_request_end <= 1'b0;
      for (int b = 0; b < BUFFERS; b++) begin
        end_flag_q[b] <= 1'b0;
        vertex_count_q[b] <= '0;
        triangle_count_q[b] <= '0;
      end
    end else begin
      fill_pointer_q <= fill_pointer_next;
      fill_vertex_offset_q <= vertex_count_next[fill_pointer_next][2:0];
      for (int lane = 0; lane < VERTEX_LANES; lane++) begin
        lane_offset_q[lane] <= vertex_count_next[fill_pointer_next][2:0];
      end
      fill_triangle_offset_q <= triangle_count_next[fill_pointer_next][0];
      drain_pointer_q <= drain_pointer_next;
      fill_open <= fill_open_next;
      spare_free <= spare_free_next;
      drn_request <= waiting_next[drain_pointer_next];
      drn_request_end <= waiting_next[drain_pointer_next] && end_flag_q[drain_pointer_next];
      for (int b = 0; b < BUFFERS; b++) begin
        state_q[b] <= state_next[b];
        end_flag_q[b] <= end_flag_next[b];
        vertex_count_q[b] <= vertex_count_next[b];
        triangle_count_q[b] <= triangle_count_next[b];
      end
    end
  end

  // CLOSE EVENTS
  // A limit close and an end of draw in one cycle close two batches, so the second pulse follows a cycle later.
  assign close_total = close_pending_q + {1'b0, alloc_close} + {1'b0, alloc_end};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_pending_q <= '0;
      evt_close <= 1'b0;
    end else begin
      evt_close <= close_total != 2'd0;
      close_pending_q <= (close_total != 2'd0) ? close_total - 2'd1 : 2'd0;
    end
  end

  // DRAIN SEQUENCER
  // A credit is reserved when the first read of a beat issues, so beats in the read pipeline
  // never exceed the credits received since the grant.
  assign drain_start = drain_grant && (state_q[drain_pointer_q] == BUFFER_WAITING) && (drain_phase_q == DRAIN_IDLE);
  assign credit_available = drain_credits_q != '0;
  assign vertex_beats_empty = drain_vertex_count_q == '0;
  assign triangle_beats_empty = drain_triangle_count_q == '0;
  assign vertex_last_address = VERTEX_ADDRESS_BITS'((drain_vertex_count_q - COUNT_BITS'(1)) >> 3);
  assign triangle_used_words = (TRIANGLE_ADDRESS_BITS + 1)'((drain_triangle_count_q + COUNT_BITS'(1)) >> 1);
  assign triangle_last_address = {6'((drain_triangle_count_q - COUNT_BITS'(1)) >> 3), 2'b11};

  always_comb begin
    drain_phase_next = drain_phase_q;
    drain_vertex_address_next = drain_vertex_address_q;
    drain_triangle_address_next = drain_triangle_address_q;
    drain_reserve = 1'b0;
    drain_done = 1'b0;
    drain_read_vertex = 1'b0;
    drain_read_triangle = 1'b0;
    token_issue = '0;
    token_issue.kind = BEAT_HEADER;

    unique case (drain_phase_q)
      DRAIN_IDLE: begin
        if (drain_start) begin
          drain_phase_next = DRAIN_HEADER;
          drain_vertex_address_next = '0;
          drain_triangle_address_next = '0;
        end
      end
      DRAIN_HEADER: begin
        if (credit_available) begin
          drain_reserve = 1'b1;
          token_issue.valid = 1'b1;
          token_issue.kind = BEAT_HEADER;
          token_issue.last = vertex_beats_empty && triangle_beats_empty;
          if (!vertex_beats_empty) begin
            drain_phase_next = DRAIN_VERTEX;
          end else if (!triangle_beats_empty) begin
            drain_phase_next = DRAIN_TRIANGLE;
          end else begin
            drain_phase_next = DRAIN_FLUSH;
          end
        end
      end
      DRAIN_VERTEX: begin
        if (credit_available) begin
          drain_reserve = 1'b1;
          drain_read_vertex = 1'b1;
          token_issue.valid = 1'b1;
          token_issue.kind = BEAT_VERTEX;
          drain_vertex_address_next = drain_vertex_address_q + 1'b1;
          if (drain_vertex_address_q == vertex_last_address) begin
            token_issue.last = triangle_beats_empty;
            drain_phase_next = triangle_beats_empty ? DRAIN_FLUSH : DRAIN_TRIANGLE;
          end
        end
      end
      DRAIN_TRIANGLE: begin
        if (credit_available || (drain_triangle_address_q[1:0] != 2'd0)) begin
          drain_reserve = drain_triangle_address_q[1:0] == 2'd0;
          drain_read_triangle = {1'b0, drain_triangle_address_q} < triangle_used_words;
          token_issue.valid = 1'b1;
          token_issue.kind = BEAT_TRIANGLE;
          token_issue.word = drain_triangle_address_q[1:0];
          token_issue.zero = !drain_read_triangle;
          drain_triangle_address_next = drain_triangle_address_q + 1'b1;
          if (drain_triangle_address_q == triangle_last_address) begin
            token_issue.last = 1'b1;
            drain_phase_next = DRAIN_FLUSH;
          end
        end
      end
      DRAIN_FLUSH: begin
        if (!token_read_q.valid && !token_capture_q.valid && !token_relay_q.valid && !token_data_q.valid) begin
          drain_done = 1'b1;
          drain_phase_next = DRAIN_IDLE;
        end
      end
      default: begin
        drain_phase_next = DRAIN_IDLE;
      end
    endcase
  end

  // A header-only batch reads no macro, so its header skips the relay stage, which the header finds
  // empty as it leads its batch. Runs of empty batches, as at the ends of draws, drain a cycle faster.
  assign token_skip = token_capture_q.valid && token_capture_q.last && (token_capture_q.kind == BEAT_HEADER);

  // Credits that arrive with the grant, or while no drain is active, are dropped.
  always_comb begin
    drain_credits_next = drain_credits_q;
    if (drain_phase_q == DRAIN_IDLE) begin
      drain_credits_next = '0;
    end else begin
      drain_credits_next = drain_credits_q + CREDIT_BITS'(drain_credit) - CREDIT_BITS'(drain_reserve);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_phase_q <= DRAIN_IDLE;
      drain_credits_q <= '0;
      token_read_q <= '0;
      token_capture_q <= '0;
      token_relay_q <= '0;
      token_data_q <= '0;
    end else begin
      drain_phase_q <= drain_phase_next;
      drain_credits_q <= drain_credits_next;
      token_read_q <= token_issue;
      token_capture_q <= token_read_q;
      token_relay_q <= token_skip ? '0 : token_capture_q;
      token_data_q <= token_skip ? token_capture_q : token_relay_q;
    end
  end

  always_ff @(posedge clk) begin
    drain_vertex_address_q <= drain_vertex_address_next;
    drain_triangle_address_q <= drain_triangle_address_next;
    if (drain_start) begin
      drain_vertex_count_q <= vertex_count_q[drain_pointer_q];
      drain_triangle_count_q <= triangle_count_q[drain_pointer_q];
      drain_end_q <= end_flag_q[drain_pointer_q];
    end
  end

  // MACRO PIN REGISTERS
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      vertex_read[b] = drain_read_vertex && (drain_pointer_q == 1'(b));
      triangle_read[b] = drain_read_triangle && (drain_pointer_q == 1'(b));
    end
  end

  // VERTEX WRITE STAGE
  // Vertex writes take one more register, beside the merge, on their way to the pin registers at
  // the far ends. Both buffers share its words, so the placer keeps them near the merge. The
  // triangle writes get no such stage, as they sit on the input latency limit.
  vsu_clock_gate u_vertex_merged_gate (
    .clk(clk),
    .enable(vertex_items),
    .test_enable(scan_en),
    .gated_clk(vertex_merged_clk)
  );

  vsu_clock_gate u_vertex_backlog_gate (
    .clk(clk),
    .enable(vertex_stage_dirty_q),
    .test_enable(scan_en),
    .gated_clk(vertex_backlog_clk)
  );

  always_ff @(posedge vertex_merged_clk) begin
    vertex_merged_q <= vertex_current_word;
  end

  always_ff @(posedge vertex_backlog_clk) begin
    vertex_backlog_q <= vertex_stage_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BUFFERS; b++) begin
        vertex_write_q[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        vertex_write_q[b] <= vertex_write[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (vertex_write[b]) begin
        vertex_write_address_q[b] <= vertex_write_address[b];
        vertex_write_backlog_q[b] <= {VERTEX_LANES{vertex_write_backlog[b]}};
      end
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : gen_buffer_pins
    vsu_clock_gate u_vertex_data_gate (
      .clk(clk),
      .enable(vertex_write_q[b]),
      .test_enable(scan_en),
      .gated_clk(vertex_data_clk[b])
    );

    logic [VERTEX_WORD_BITS-1:0] data_q;

    always_ff @(posedge vertex_data_clk[b]) begin
      for (int lane = 0; lane < VERTEX_LANES; lane++) begin
        data_q[INDEX_BITS*lane +: INDEX_BITS] <= vertex_write_backlog_q[b][lane] ? vertex_backlog_q[INDEX_BITS*lane +: INDEX_BITS] : vertex_merged_q[INDEX_BITS*lane +: INDEX_BITS];
      end
    end

    assign vertex_data_q[b] = data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vertex_ce_q[b] <= 1'b0;
        vertex_we_q[b] <= 1'b0;
        triangle_ce_q[b] <= 1'b0;
        triangle_we_q[b] <= 1'b0;
        vertex_capture_q[b] <= 1'b0;
        triangle_capture_q[b] <= 1'b0;
      end else begin
        vertex_ce_q[b] <= vertex_write_q[b] || vertex_read[b];
        vertex_we_q[b] <= vertex_write_q[b];
        triangle_ce_q[b] <= triangle_write[b] || triangle_read[b];
        triangle_we_q[b] <= triangle_write[b];
        vertex_capture_q[b] <= vertex_ce_q[b] && !vertex_we_q[b];
        triangle_capture_q[b] <= triangle_ce_q[b] && !triangle_we_q[b];
      end
    end

    always_ff @(posedge clk) begin
      vertex_address_q[b] <= vertex_write_q[b] ? vertex_write_address_q[b] : drain_vertex_address_q;
      triangle_address_q[b] <= triangle_write[b] ? triangle_write_address[b] : drain_triangle_address_q;
      if (triangle_write[b]) begin
        triangle_data_q[b] <= triangle_write_word[b];
      end
    end
  end

  // BUFFER MACROS
  vsu_vertex_buffer u_vertex_buffer_0 (
    .clk(clk),
    .ce_in(vertex_ce_q[0]),
    .we_in(vertex_we_q[0]),
    .addr_in(vertex_address_q[0]),
    .wd_in(vertex_data_q[0]),
    .rd_out(vertex_read_data[0])
  );

  vsu_vertex_buffer u_vertex_buffer_1 (
    .clk(clk),
    .ce_in(vertex_ce_q[1]),
    .we_in(vertex_we_q[1]),
    .addr_in(vertex_address_q[1]),
    .wd_in(vertex_data_q[1]),
    .rd_out(vertex_read_data[1])
  );

  vsu_triangle_buffer u_triangle_buffer_0 (
    .clk(clk),
    .ce_in(triangle_ce_q[0]),
    .we_in(triangle_we_q[0]),
    .addr_in(triangle_address_q[0]),
    .wd_in(triangle_data_q[0]),
    .rd_out(triangle_read_data[0])
  );

  vsu_triangle_buffer u_triangle_buffer_1 (
    .clk(clk),
    .ce_in(triangle_ce_q[1]),
    .we_in(triangle_we_q[1]),
    .addr_in(triangle_address_q[1]),
    .wd_in(triangle_data_q[1]),
    .rd_out(triangle_read_data[1])
  );

  // READ CAPTURE
  // Every macro has its own read register, to be placed beside its pins, because the two ping-pong
  // sides stand at opposite ends of the partition. A register is clocked only in the cycle after its
  // macro was read.
  for (genvar b = 0; b < BUFFERS; b++) begin : gen_read_gates
    vsu_clock_gate u_vertex_read_gate (
      .clk(clk),
      .enable(vertex_capture_q[b]),
      .test_enable(scan_en),
      .gated_clk(vertex_read_clk[b])
    );

    vsu_clock_gate u_triangle_read_gate (
      .clk(clk),
      .enable(triangle_capture_q[b]),
      .test_enable(scan_en),
      .gated_clk(triangle_read_clk[b])
    );
  end

  always_ff @(posedge vertex_read_clk[0]) begin
    vertex_read_q_0 <= vertex_read_data[0];
  end

  always_ff @(posedge vertex_read_clk[1]) begin
    vertex_read_q_1 <= vertex_read_data[1];
  end

  always_ff @(posedge triangle_read_clk[0]) begin
    triangle_read_q_0 <= triangle_read_data[0];
  end

  always_ff @(posedge triangle_read_clk[1]) begin
    triangle_read_q_1 <= triangle_read_data[1];
  end

  // READ RELAY
  // Read data is registered a second time on its way to the drain pins, which stand far from both
  // ends. Each read register is masked by its own load flag, which keeps the drain pointer off
  // this path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BUFFERS; b++) begin
        vertex_relay_enable_q[b] <= 1'b0;
        triangle_relay_enable_q[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        vertex_relay_enable_q[b] <= vertex_capture_q[b];
        triangle_relay_enable_q[b] <= triangle_capture_q[b];
      end
    end
  end

  assign vertex_relay_enable = vertex_relay_enable_q[0] || vertex_relay_enable_q[1];
  assign triangle_relay_enable = triangle_relay_enable_q[0] || triangle_relay_enable_q[1];

  vsu_clock_gate u_vertex_relay_gate (
    .clk(clk),
    .enable(vertex_relay_enable),
    .test_enable(scan_en),
    .gated_clk(vertex_relay_clk)
  );

  vsu_clock_gate u_triangle_relay_gate (
    .clk(clk),
    .enable(triangle_relay_enable),
    .test_enable(scan_en),
    .gated_clk(triangle_relay_clk)
  );

  always_ff @(posedge vertex_relay_clk) begin
    vertex_relay_q <= ({VERTEX_WORD_BITS{vertex_relay_enable_q[0]}} & vertex_read_q_0) | ({VERTEX_WORD_BITS{vertex_relay_enable_q[1]}} & vertex_read_q_1);
  end

  always_ff @(posedge triangle_relay_clk) begin
    triangle_relay_q <= ({TRIANGLE_WORD_BITS{triangle_relay_enable_q[0]}} & triangle_read_q_0) | ({TRIANGLE_WORD_BITS{triangle_relay_enable_q[1]}} & triangle_read_q_1);
  end

  // BEAT ASSEMBLY
  // Triangle beats collect four macro words in the output register with drn_valid low.
  always_comb begin
    header_word = '0;
    header_word[HEADER_NUMBER_LSB +: BATCH_NUMBER_BITS] = batch_number_q;
    header_word[HEADER_VERTICES_LSB +: COUNT_BITS] = drain_vertex_count_q;
    header_word[HEADER_TRIANGLES_LSB +: COUNT_BITS] = drain_triangle_count_q;
    header_word[HEADER_END_BIT] = drain_end_q;
    drain_vertex_data = vertex_relay_q;
    drain_triangle_data = triangle_relay_q;
    if (token_data_q.zero) begin
      drain_triangle_data = '0;
    end
    drain_beat_next = drn_data;
    unique case (token_data_q.kind)
      BEAT_HEADER: begin
        drain_beat_next = header_word;
      end
      BEAT_VERTEX: begin
        drain_beat_next = drain_vertex_data;
      end
      default: begin
        // A constant part-select for each word, in place of one with a variable base: in a
        // netlist that base becomes a negative shift, which one simulator reads wrongly.
        for (int word = 0; word < STREAM_WIDTH / TRIANGLE_WORD_BITS; word++) begin
          if (token_data_q.word == 2'(word)) begin
            drain_beat_next[TRIANGLE_WORD_BITS*word +: TRIANGLE_WORD_BITS] = drain_triangle_data;
          end
        end
      end
    endcase
  end

  vsu_clock_gate u_drain_data_gate (
    .clk(clk),
    .enable(token_data_q.valid),
    .test_enable(scan_en),
    .gated_clk(drain_data_clk)
  );

  always_ff @(posedge drain_data_clk) begin
    drn_data <= drain_beat_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_valid <= 1'b0;
      drn_last <= 1'b0;
      batch_number_q <= '0;
    end else begin
      drn_valid <= token_data_q.valid && ((token_data_q.kind != BEAT_TRIANGLE) || (token_data_q.word == 2'd3));
      drn_last <= token_data_q.valid && token_data_q.last;
      if (drain_done) begin
        batch_number_q <= batch_number_q + 1'b1;
      end
    end
  end

endmodule
