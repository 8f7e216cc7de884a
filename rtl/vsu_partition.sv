// Bin partition, hardened once and placed eight times under the top.
module vsu_partition
  import vsu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,        // synchronous, already synchronized
  input  logic                         scan_en,
  input  logic                         scan_in,      // chain stitched in the layout
  output logic                         scan_out,

  // TRIANGLES FROM THE ISSUE STAGE
  input  logic [SLOTS-1:0]             tri_valid,
  input  logic [SLOTS*96-1:0]          tri_index,
  input  logic [SLOTS-1:0]             tri_end,
  output logic [1:0]                   tri_credit,

  // DRAIN TO THE MERGER
  output logic                         drn_request,
  output logic                         drn_request_end,
  input  logic                         drn_grant,
  input  logic                         drn_credit,
  output logic                         drn_valid,
  output logic [STREAM_WIDTH-1:0]      drn_data,
  output logic                         drn_last,

  // COUNTER EVENTS
  output logic                         evt_close,
  output logic                         evt_stall
);

  // INPUT PIN REGISTERS
  logic                reset_n_q;
  logic [SLOTS-1:0]    tri_valid_q;
  logic [SLOTS*96-1:0] tri_index_q;
  logic [SLOTS-1:0]    tri_end_q;
  logic                drn_grant_q;
  logic                drn_credit_q;
  logic                tri_index_clk;

  // PROBE SIDE TO BATCH SIDE
  logic [ALLOC_TRIANGLES-1:0]                   alloc_triangle_valid;
  logic [ALLOC_TRIANGLES*TRIANGLE_BITS-1:0]     alloc_triangle_slots;
  logic [2:0]                                   alloc_vertex_count;
  logic [ALLOC_VERTICES*INDEX_BITS-1:0]         alloc_vertex_index;
  logic                                         alloc_close;
  logic                                         alloc_end;
  logic                                         fill_open;
  logic                                         spare_free;
  logic [1:0]                                   probe_credit;
  logic                                         probe_stall;

  // The index bus is broadcast to every partition each cycle, so its register only clocks
  // when a slot is valid here. End marks carry no index.
  vsu_clock_gate u_tri_index_gate (
    .clk(clk),
    .enable(tri_valid[0] || tri_valid[1]),
    .test_enable(scan_en),
    .gated_clk(tri_index_clk)
  );

  always_ff @(posedge tri_index_clk) begin
    tri_index_q <= tri_index;
  end

  // The reset is registered at the pin like every other input and then fans out through a tree
  // inside the partition. The partition leaves reset one cycle after the spine releases it.
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      tri_valid_q <= '0;
      tri_end_q <= '0;
      drn_grant_q <= 1'b0;
      drn_credit_q <= 1'b0;
    end else begin
      tri_valid_q <= tri_valid;
      tri_end_q <= tri_end;
      drn_grant_q <= drn_grant;
      drn_credit_q <= drn_credit;
    end
  end

  // PROBE SIDE
  vsu_probe_side u_probe_side (
    .clk(clk),
    .rst_n(reset_n_q),
    .tri_valid(tri_valid_q),
    .tri_end(tri_end_q),
    .tri_index(tri_index_q),
    .tri_credit(probe_credit),
    .fill_open(fill_open),
    .spare_free(spare_free),
    .alloc_triangle_valid(alloc_triangle_valid),
    .alloc_triangle_slots(alloc_triangle_slots),
    .alloc_vertex_count(alloc_vertex_count),
    .alloc_vertex_index(alloc_vertex_index),
    .alloc_close(alloc_close),
    .alloc_end(alloc_end),
    .evt_stall(probe_stall)
  );

  // BATCH SIDE
  // Its drain and close outputs leave straight from flops, which serve as the pin registers.
  vsu_batch_writer u_batch_writer (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .alloc_triangle_valid(alloc_triangle_valid),
    .alloc_triangle_slots(alloc_triangle_slots),
    .alloc_vertex_count(alloc_vertex_count),
    .alloc_vertex_index(alloc_vertex_index),
    .alloc_close(alloc_close),
    .alloc_end(alloc_end),
    .fill_open(fill_open),
    .spare_free(spare_free),
    .drain_grant(drn_grant_q),
    .drain_credit(drn_credit_q),
    .drn_request(drn_request),
    .drn_request_end(drn_request_end),
    .drn_valid(drn_valid),
    .drn_data(drn_data),
    .drn_last(drn_last),
    .evt_close(evt_close)
  );

  // OUTPUT PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      tri_credit <= '0;
      evt_stall <= 1'b0;
    end else begin
      tri_credit <= probe_credit;
      evt_stall <= probe_stall;
    end
  end

  assign scan_out = 1'b0;

endmodule
