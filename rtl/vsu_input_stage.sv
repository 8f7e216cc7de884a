// Triangle input port with its split compares, port credits and a queue in the spine.
module vsu_input_stage
  import vsu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,       // region reset, registered
  input  logic                              port_reset_n,  // synchronizer output, gates in_ready
  input  logic                              scan_en,

  input  logic                              in_valid,
  output logic                              in_ready,
  input  logic [SLOTS*SLOT_WIDTH-1:0]       in_data,

  input  logic [15:0]                       split_x0,
  input  logic [15:0]                       split_x1,
  input  logic [15:0]                       split_x2,
  input  logic [15:0]                       split_y,

  output logic                              pair_valid,
  output logic [SLOTS-1:0]                  pair_end,
  output logic [SLOTS-1:0][PARTITIONS-1:0]  pair_mask,
  output logic [SLOTS*96-1:0]               pair_index,
  input  logic                              pair_take,

  output logic [1:0]                        triangle_count,   // valid slots accepted
  output logic [1:0]                        draw_count,       // end bits accepted
  output logic                              input_stall
);

  // PARTIAL COMPARES
  // A coordinate is compared with a split one nibble at a time before the input
  // register, and the nibbles are joined in the issue cycle. The whole 16-bit compare
  // does not fit behind the input delay of the port.
  typedef struct packed {
    logic [3:1] above;      // nibble n of the coordinate is greater than that of the split
    logic [3:1] same;       // nibble n is equal
    logic       at_least;   // nibble 0 is greater or equal
  } partial_t;

  function automatic partial_t partial_compare(input logic [15:0] value, input logic [15:0] split);
    partial_t result;

    for (int n = 1; n < 4; n++) begin
      result.above[n] = (value[4*n +: 4] > split[4*n +: 4]);
      result.same[n] = (value[4*n +: 4] == split[4*n +: 4]);
    end
    result.at_least = (value[3:0] >= split[3:0]);
    return result;
  endfunction

  function automatic logic at_least(input partial_t partial);
    return partial.above[3]
         | (partial.same[3] & partial.above[2])
         | (partial.same[3] & partial.same[2] & partial.above[1])
         | (partial.same[3] & partial.same[2] & partial.same[1] & partial.at_least);
  endfunction

  // A port entry keeps the indices, the end and valid bits and the partial compares of
  // the box against the splits.
  typedef struct packed {
    logic                end_of_draw;
    logic                valid;
    partial_t [2:0]      x_min_partial;   // against SPLIT_X0 to SPLIT_X2
    partial_t [2:0]      x_max_partial;
    partial_t            y_min_partial;
    partial_t            y_max_partial;
    logic [95:0]         index;
  } slot_entry_t;

  // A queued slot keeps its bin mask instead of the compares.
  typedef struct packed {
    logic                  end_of_draw;
    logic [PARTITIONS-1:0] mask;
    logic [95:0]           index;
  } queued_slot_t;

  localparam int QUEUE_DEPTH = 3;
  localparam int QUEUED_WIDTH = SLOTS * $bits(queued_slot_t);
  localparam int INDEX_COPIES = 8;
  localparam int INDEX_SPAN = (SLOTS * 96 + INDEX_COPIES - 1) / INDEX_COPIES;

  // LOCAL SPLIT COPIES
  // The split registers sit with the APB logic, away from the pins. A split written
  // during traffic may apply one beat later, which the binning rules allow.
  logic [15:0] split_x0_q;
  logic [15:0] split_x1_q;
  logic [15:0] split_x2_q;
  logic [15:0] split_y_q;

  always_ff @(posedge clk) begin
    split_x0_q <= split_x0;
    split_x1_q <= split_x1;
    split_x2_q <= split_x2;
    split_y_q <= split_y;
  end

  // COMPARES AT THE PINS
  slot_entry_t [SLOTS-1:0] input_entry;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [SLOT_WIDTH-1:0] slot;
    logic [15:0]           x_min;
    logic [15:0]           y_min;
    logic [15:0]           x_max;
    logic [15:0]           y_max;

    assign slot = in_data[SLOT_WIDTH*s +: SLOT_WIDTH];
    assign x_min = slot[111:96];
    assign y_min = slot[127:112];
    assign x_max = slot[143:128];
    assign y_max = slot[159:144];

    assign input_entry[s].end_of_draw = slot[161];
    assign input_entry[s].valid = slot[160];
    assign input_entry[s].x_min_partial[0] = partial_compare(x_min, split_x0_q);
    assign input_entry[s].x_min_partial[1] = partial_compare(x_min, split_x1_q);
    assign input_entry[s].x_min_partial[2] = partial_compare(x_min, split_x2_q);
    assign input_entry[s].x_max_partial[0] = partial_compare(x_max, split_x0_q);
    assign input_entry[s].x_max_partial[1] = partial_compare(x_max, split_x1_q);
    assign input_entry[s].x_max_partial[2] = partial_compare(x_max, split_x2_q);
    assign input_entry[s].y_min_partial = partial_compare(y_min, split_y_q);
    assign input_entry[s].y_max_partial = partial_compare(y_max, split_y_q);
    assign input_entry[s].index = slot[95:0];
  end

  // TABLE CLEAR WAIT
  // No probe issues while the partitions clear their tables after reset, so in_ready
  // stays low until a pair taken at its first high edge reaches the probe window in
  // the first cycle after the clear. The count is the clear's length less the cycles
  // from this region's release to the partitions' and from a transfer to the window.
  // A triangle accepted after reset then waits no longer than one in an idle unit.
  localparam int WARM_CYCLES = CLEAR_CYCLES - 5;

  logic [$clog2(WARM_CYCLES+1)-1:0] warm_count_q;
  logic                             warm_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      warm_count_q <= '0;
      warm_q <= 1'b0;
    end else if (!warm_q) begin
      warm_count_q <= warm_count_q + 1'b1;
      warm_q <= warm_count_q == ($clog2(WARM_CYCLES+1))'(WARM_CYCLES - 1);
    end
  end

  // PORT CREDITS
  // Every accepted pair holds one of QUEUE_DEPTH credits until the issue takes it. The
  // credit comes back through release_q, so in_ready depends only on registers at the
  // pins and no cycle runs from the pins to the spine and back. Three credits cover the
  // three cycles from an accept to the next accept that its credit allows.
  logic       in_ready_q;
  logic       in_ready_port_q;   // copy that drives the pin alone
  logic       accept;
  logic [1:0] credit_q;
  logic [1:0] credit_next;
  logic       release_q;         // a pair was taken at the last edge

  // The internal accept is not qualified by the port reset, because a pair taken
  // inside while in_ready is forced low is undone by the region reset one edge later.
  assign in_ready = in_ready_port_q & port_reset_n;
  assign accept = in_valid & in_ready_q;
  assign credit_next = credit_q + 2'(release_q) - 2'(accept);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= 2'(QUEUE_DEPTH);
      in_ready_q <= 1'b0;
      in_ready_port_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      credit_q <= credit_next;
      in_ready_q <= (credit_next != 2'd0) & warm_q;
      in_ready_port_q <= (credit_next != 2'd0) & warm_q;
      release_q <= pair_take;
    end
  end

  // PORT REGISTER
  // Loaded by the accept alone. The pair stays here for one cycle, in which the issue
  // takes it if the queue is empty, and is copied into the queue at the next edge.
  logic                    port_valid_q;
  logic                    port_clk;
  slot_entry_t [SLOTS-1:0] port_entry_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= accept;
    end
  end

  vsu_clock_gate u_port_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_entry_q <= input_entry;
  end

  // BIN MASK OF THE PORT PAIR
  queued_slot_t [SLOTS-1:0] port_slot;

  for (genvar s = 0; s < SLOTS; s++) begin : g_port_mask
    vsu_bin_mask u_bin_mask (
      .valid(port_entry_q[s].valid),
      .x_min_splits({at_least(port_entry_q[s].x_min_partial[2]),
                     at_least(port_entry_q[s].x_min_partial[1]),
                     at_least(port_entry_q[s].x_min_partial[0])}),
      .x_max_splits({at_least(port_entry_q[s].x_max_partial[2]),
                     at_least(port_entry_q[s].x_max_partial[1]),
                     at_least(port_entry_q[s].x_max_partial[0])}),
      .y_min_split(at_least(port_entry_q[s].y_min_partial)),
      .y_max_split(at_least(port_entry_q[s].y_max_partial)),
      .mask(port_slot[s].mask)
    );

    assign port_slot[s].end_of_draw = port_entry_q[s].end_of_draw;
    assign port_slot[s].index = port_entry_q[s].index;
  end

  // QUEUE IN THE SPINE
  // Every port pair is written at the write pointer, whether the issue took it or not,
  // so the entry enables never wait for the issue decision. The read pointer moves with
  // each pair taken, and a pair taken straight from the port moves both pointers past
  // its own entry.
  logic [QUEUE_DEPTH-1:0]                    write_pointer_q;   // one-hot
  logic [QUEUE_DEPTH-1:0]                    read_pointer_q;    // one-hot
  logic [QUEUE_DEPTH-1:0]                    read_pointer_moved;
  logic [1:0]                                stored_q;          // pairs waiting in the queue
  logic [1:0]                                stored_kept;       // stored_q with the port pair, if none is taken
  logic [1:0]                                stored_taken;      // the same less a pair taken
  logic [QUEUE_DEPTH-1:0][QUEUED_WIDTH-1:0]  queue_entry_q;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic                    entry_load;
    logic                    entry_clk;
    logic [QUEUED_WIDTH-1:0] stored_pair_q;

    assign entry_load = port_valid_q & write_pointer_q[i];

    vsu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_pair_q <= port_slot;
    end

    assign queue_entry_q[i] = stored_pair_q;
  end

  // The next values are formed both ways from registers, and pair_take, which comes
  // late from the issue decision, only picks one.
  assign read_pointer_moved = {read_pointer_q[QUEUE_DEPTH-2:0], read_pointer_q[QUEUE_DEPTH-1]};
  assign stored_kept = stored_q + 2'(port_valid_q);
  assign stored_taken = stored_kept - 2'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= QUEUE_DEPTH'(1);
      read_pointer_q <= QUEUE_DEPTH'(1);
      stored_q <= 2'd0;
    end else begin
      if (port_valid_q) begin
        write_pointer_q <= {write_pointer_q[QUEUE_DEPTH-2:0], write_pointer_q[QUEUE_DEPTH-1]};
      end
      read_pointer_q <= pair_take ? read_pointer_moved : read_pointer_q;
      stored_q <= pair_take ? stored_taken : stored_kept;
    end
  end

  // ISSUE SELECT
  // One-hot choice between the port register (bit 0) and the queue entries, registered
  // for the next cycle. The mask and end bits, which lead to the issue decision, have a
  // copy of their own, and the indices one for each group of bits.
  logic [QUEUE_DEPTH:0]                     select_kept;
  logic [QUEUE_DEPTH:0]                     select_taken;
  logic [QUEUE_DEPTH:0]                     flag_select_q;
  logic [INDEX_COPIES-1:0][QUEUE_DEPTH:0]   index_select_q;

  assign select_kept = (stored_kept == 2'd0) ? (QUEUE_DEPTH + 1)'(1) : {read_pointer_q, 1'b0};
  assign select_taken = (stored_taken == 2'd0) ? (QUEUE_DEPTH + 1)'(1) : {read_pointer_moved, 1'b0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flag_select_q <= (QUEUE_DEPTH + 1)'(1);
      index_select_q <= {INDEX_COPIES{(QUEUE_DEPTH + 1)'(1)}};
    end else begin
      flag_select_q <= pair_take ? select_taken : select_kept;
      index_select_q <= {INDEX_COPIES{pair_take ? select_taken : select_kept}};
    end
  end

  // TO THE ISSUE STAGE
  queued_slot_t [SLOTS-1:0]                 flag_pair;
  logic [SLOTS*96-1:0]                      selected_index;
  queued_slot_t [QUEUE_DEPTH:0][SLOTS-1:0]  source;

  always_comb begin
    source[0] = port_slot;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      source[i + 1] = queue_entry_q[i];
    end

    flag_pair = '0;
    selected_index = '0;
    for (int i = 0; i <= QUEUE_DEPTH; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (flag_select_q[i]) begin
          flag_pair[s].end_of_draw |= source[i][s].end_of_draw;
          flag_pair[s].mask |= source[i][s].mask;
        end
        for (int b = 0; b < 96; b++) begin
          if (index_select_q[(96 * s + b) / INDEX_SPAN][i]) begin
            selected_index[96 * s + b] |= source[i][s].index[b];
          end
        end
      end
    end
  end

  assign pair_valid = port_valid_q | (stored_q != 2'd0);

  for (genvar s = 0; s < SLOTS; s++) begin : g_pair
    assign pair_end[s] = flag_pair[s].end_of_draw;
    assign pair_mask[s] = flag_pair[s].mask;
  end

  assign pair_index = selected_index;

  // PORT EVENTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      triangle_count <= 2'd0;
      draw_count <= 2'd0;
      input_stall <= 1'b0;
    end else begin
      triangle_count <= accept ? 2'(in_data[160]) + 2'(in_data[SLOT_WIDTH + 160]) : 2'd0;
      draw_count <= accept ? 2'(in_data[161]) + 2'(in_data[SLOT_WIDTH + 161]) : 2'd0;
      input_stall <= in_valid & !in_ready;
    end
  end

endmodule
