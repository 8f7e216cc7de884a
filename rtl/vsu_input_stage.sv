// Triangle input port with a skid buffer and the split compares of each slot.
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

  // A slot entry keeps the indices, the end and valid bits and the partial compares of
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

  localparam int ENTRY_WIDTH = SLOTS * $bits(slot_entry_t);
  localparam int SELECT_COPIES = 24;
  localparam int KEPT_COPIES = 8;
  localparam int TAKE_COPIES = 8;
  localparam int SELECT_SPAN = (ENTRY_WIDTH + SELECT_COPIES - 1) / SELECT_COPIES;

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

  // HANDSHAKE
  logic                     in_ready_q;
  logic                     in_ready_port_q;   // copy that drives the pin alone
  logic                     accept;
  logic                     main_valid_q;
  logic                     skid_valid_q;
  logic                     main_load;
  logic                     skid_load;
  logic                     main_valid_next;
  logic                     skid_valid_next;

  // The internal accept is not qualified by the port reset, because a pair taken
  // inside while in_ready is forced low is undone by the region reset one edge later.
  assign in_ready = in_ready_port_q & port_reset_n;
  assign accept = in_valid & in_ready_q;

  // The port accepts only while the skid register is empty, so an accepted pair goes
  // to the main register when it frees this cycle and to the skid register otherwise.
  assign skid_load = accept & main_valid_q & !pair_take;
  assign main_load = (accept & (!main_valid_q | pair_take)) | (pair_take & skid_valid_q);

  always_comb begin
    main_valid_next = main_valid_q;
    if (main_load) begin
      main_valid_next = 1'b1;
    end else if (pair_take) begin
      main_valid_next = 1'b0;
    end
    skid_valid_next = skid_valid_q;
    if (skid_load) begin
      skid_valid_next = 1'b1;
    end else if (pair_take) begin
      skid_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
      in_ready_port_q <= 1'b0;
    end else begin
      main_valid_q <= main_valid_next;
      skid_valid_q <= skid_valid_next;
      in_ready_q <= !skid_valid_next;
      in_ready_port_q <= !skid_valid_next;
    end
  end

  // MAIN MULTIPLEXER SELECT
  // The select of the main multiplexer is skid_valid_q, rebuilt for each group of bits
  // from registers that do not wait for the issue decision. A skid entry stays valid
  // unless the pair was taken, so skid_valid_q equals skid_kept_q & !take_q.
  logic [KEPT_COPIES-1:0]   skid_kept_q;   // skid valid, or loaded, if no pair was taken
  logic [TAKE_COPIES-1:0]   take_q;
  logic [SELECT_COPIES-1:0] skid_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_kept_q <= '0;
      take_q <= '0;
    end else begin
      skid_kept_q <= {KEPT_COPIES{skid_valid_q | (accept & main_valid_q)}};
      take_q <= {TAKE_COPIES{pair_take}};
    end
  end

  for (genvar g = 0; g < SELECT_COPIES; g++) begin : g_select
    assign skid_select[g] = skid_kept_q[g % KEPT_COPIES] & !take_q[g % TAKE_COPIES];
  end

  // SKID REGISTER
  logic                    skid_clk;
  slot_entry_t [SLOTS-1:0] skid_entry_q;

  vsu_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_entry_q <= input_entry;
  end

  // MAIN REGISTER
  // The only logic between in_data and the main register is this multiplexer.
  logic                    main_clk;
  slot_entry_t [SLOTS-1:0] main_entry_q;
  logic [ENTRY_WIDTH-1:0]  main_entry_next;
  logic [ENTRY_WIDTH-1:0]  skid_bits;
  logic [ENTRY_WIDTH-1:0]  input_bits;

  assign skid_bits = skid_entry_q;
  assign input_bits = input_entry;

  for (genvar b = 0; b < ENTRY_WIDTH; b++) begin : g_main_bit
    assign main_entry_next[b] = skid_select[b / SELECT_SPAN] ? skid_bits[b] : input_bits[b];
  end

  vsu_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_entry_q <= main_entry_next;
  end

  // TO THE ISSUE STAGE
  assign pair_valid = main_valid_q;

  for (genvar s = 0; s < SLOTS; s++) begin : g_pair
    vsu_bin_mask u_bin_mask (
      .valid(main_entry_q[s].valid),
      .x_min_splits({at_least(main_entry_q[s].x_min_partial[2]),
                     at_least(main_entry_q[s].x_min_partial[1]),
                     at_least(main_entry_q[s].x_min_partial[0])}),
      .x_max_splits({at_least(main_entry_q[s].x_max_partial[2]),
                     at_least(main_entry_q[s].x_max_partial[1]),
                     at_least(main_entry_q[s].x_max_partial[0])}),
      .y_min_split(at_least(main_entry_q[s].y_min_partial)),
      .y_max_split(at_least(main_entry_q[s].y_max_partial)),
      .mask(pair_mask[s])
    );

    assign pair_end[s] = main_entry_q[s].end_of_draw;
    assign pair_index[96*s +: 96] = main_entry_q[s].index;
  end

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
