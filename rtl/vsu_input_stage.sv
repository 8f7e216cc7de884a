// Triangle input port with a skid buffer and the bin mask of each slot.
module vsu_input_stage
  import vsu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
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

  // A slot entry keeps the indices, the end bit and the bin mask. The box is not needed
  // after binning, and the valid bit is the OR of the mask.
  typedef struct packed {
    logic                  end_of_draw;
    logic [PARTITIONS-1:0] mask;
    logic [95:0]           index;
  } slot_entry_t;

  // BINNING AT THE PINS
  slot_entry_t [SLOTS-1:0] input_entry;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [SLOT_WIDTH-1:0] slot;
    logic [PARTITIONS-1:0] mask;

    assign slot = in_data[SLOT_WIDTH*s +: SLOT_WIDTH];

    vsu_bin_mask u_bin_mask (
      .slot(slot),
      .split_x0(split_x0),
      .split_x1(split_x1),
      .split_x2(split_x2),
      .split_y(split_y),
      .mask(mask)
    );

    assign input_entry[s].end_of_draw = slot[161];
    assign input_entry[s].mask = mask;
    assign input_entry[s].index = slot[95:0];
  end

  // HANDSHAKE
  logic in_ready_q;
  logic accept;
  logic main_valid_q;
  logic skid_valid_q;
  logic main_load;
  logic skid_load;
  logic main_valid_next;
  logic skid_valid_next;

  assign in_ready = in_ready_q & reset_n;
  assign accept = in_valid & in_ready;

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
    end else begin
      main_valid_q <= main_valid_next;
      skid_valid_q <= skid_valid_next;
      in_ready_q <= !skid_valid_next;
    end
  end

  // SKID REGISTER
  logic        skid_clk;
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
  logic        main_clk;
  slot_entry_t [SLOTS-1:0] main_entry_q;
  slot_entry_t [SLOTS-1:0] main_entry_next;

  assign main_entry_next = skid_valid_q ? skid_entry_q : input_entry;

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

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      pair_end[s] = main_entry_q[s].end_of_draw;
      pair_mask[s] = main_entry_q[s].mask;
      pair_index[96*s +: 96] = main_entry_q[s].index;
    end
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
