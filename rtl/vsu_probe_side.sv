// Probe side of a bin partition, from the input FIFO to slot allocation.
module vsu_probe_side
  import vsu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [SLOTS-1:0]          tri_valid,
  input  logic [SLOTS-1:0]          tri_end,
  input  logic [SLOTS*96-1:0]       tri_index,
  output logic [1:0]                tri_credit,

  input  logic                      fill_open,
  input  logic                      spare_free,
  output logic [1:0]                alloc_triangle_valid,
  output logic [2*3*SLOT_BITS-1:0]  alloc_triangle_slots,
  output logic [2:0]                alloc_vertex_count,
  output logic [6*INDEX_BITS-1:0]   alloc_vertex_index,
  output logic                      alloc_close,
  output logic                      alloc_end,

  output logic                      evt_stall
);

  localparam int W = WINDOW_ENTRIES;
  localparam int LEADER_BITS = FLIGHT_BITS + 2;

  // FIFO TO WINDOW
  logic [1:0]        entry_valid;
  logic [1:0]        entry_triangle;
  logic [1:0]        entry_end;
  logic [2*96-1:0]   entry_index;
  logic [2*3*BANK_BITS-1:0] entry_bank;
  logic [1:0]        entry_take;

  vsu_input_fifo u_input_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (tri_valid),
    .in_end       (tri_end),
    .in_index     (tri_index),
    .tri_credit   (tri_credit),
    .out_valid    (entry_valid),
    .out_triangle (entry_triangle),
    .out_end      (entry_end),
    .out_index    (entry_index),
    .out_bank     (entry_bank),
    .take         (entry_take)
  );

  // WINDOW
  logic                                  table_clearing;
  logic [TAG_BITS-1:0]                   batch_tag;
  logic [COUNT_BITS-1:0]                 open_vertices;
  logic [COUNT_BITS-1:0]                 open_triangles;
  logic [1:0]                            allocated_triangles;
  logic                                  end_allocated;
  logic [1:0]                            flight_released;
  logic [1:0]                            load_valid;
  logic [FLIGHT_BITS-1:0]                load_flight;
  logic [1:0]                            load_triangle;
  logic [1:0]                            load_end;
  logic [2*96-1:0]                       load_index;
  logic [6*BANK_BITS-1:0]                load_bank;
  logic [6*ENTRY_BITS-1:0]               load_address;
  logic [TABLE_BANKS-1:0]                request_read;
  logic [TABLE_BANKS-1:0]                request_valid;
  logic [TABLE_BANKS*ENTRY_BITS-1:0]     request_address;
  logic [TABLE_BANKS*INDEX_BITS-1:0]     request_index;
  logic [TABLE_BANKS*FLIGHT_BITS-1:0]    request_flight;
  logic [TABLE_BANKS*2-1:0]              request_vertex;
  logic [W-1:0]                          leave_valid;
  logic [W*FLIGHT_BITS-1:0]              leave_flight;
  logic [W*TAG_BITS-1:0]                 leave_tag;
  logic [W-1:0]                          leave_mixed;
  logic [W*3-1:0]                        leave_follow;
  logic [W*3*LEADER_BITS-1:0]            leave_leader;

  vsu_probe_window u_probe_window (
    .clk                 (clk),
    .rst_n               (rst_n),
    .entry_valid         (entry_valid),
    .entry_triangle      (entry_triangle),
    .entry_end           (entry_end),
    .entry_index         (entry_index),
    .entry_bank          (entry_bank),
    .entry_take          (entry_take),
    .table_clearing      (table_clearing),
    .batch_tag           (batch_tag),
    .open_vertices       (open_vertices),
    .open_triangles      (open_triangles),
    .spare_free          (spare_free),
    .fill_open           (fill_open),
    .allocated_triangles (allocated_triangles),
    .end_allocated       (end_allocated),
    .flight_released     (flight_released),
    .load_valid          (load_valid),
    .load_flight         (load_flight),
    .load_triangle       (load_triangle),
    .load_end            (load_end),
    .load_index          (load_index),
    .load_bank           (load_bank),
    .load_address        (load_address),
    .request_read        (request_read),
    .request_valid       (request_valid),
    .request_address     (request_address),
    .request_index       (request_index),
    .request_flight      (request_flight),
    .request_vertex      (request_vertex),
    .leave_valid         (leave_valid),
    .leave_flight        (leave_flight),
    .leave_tag           (leave_tag),
    .leave_mixed         (leave_mixed),
    .leave_follow        (leave_follow),
    .leave_leader        (leave_leader),
    .evt_stall           (evt_stall)
  );

  // TABLE
  logic [TABLE_BANKS-1:0]                write_valid;
  logic [TABLE_BANKS*ENTRY_BITS-1:0]     write_address;
  logic [TABLE_BANKS*64-1:0]             write_data;
  logic                                  sweep_start;
  logic [TABLE_BANKS-1:0]                result_valid;
  logic [TABLE_BANKS*FLIGHT_BITS-1:0]    result_flight;
  logic [TABLE_BANKS*2-1:0]              result_vertex;
  logic [TABLE_BANKS-1:0]                result_hit;
  logic [TABLE_BANKS*SLOT_BITS-1:0]      result_slot;

  vsu_vertex_table u_vertex_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_read    (request_read),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_index   (request_index),
    .request_flight  (request_flight),
    .request_vertex  (request_vertex),
    .batch_tag       (batch_tag),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .sweep_start     (sweep_start),
    .clearing        (table_clearing),
    .result_valid    (result_valid),
    .result_flight   (result_flight),
    .result_vertex   (result_vertex),
    .result_hit      (result_hit),
    .result_slot     (result_slot)
  );

  // ALLOCATION
  vsu_allocator u_allocator (
    .clk                  (clk),
    .rst_n                (rst_n),
    .load_valid           (load_valid),
    .load_flight          (load_flight),
    .load_triangle        (load_triangle),
    .load_end             (load_end),
    .load_index           (load_index),
    .load_bank            (load_bank),
    .load_address         (load_address),
    .leave_valid          (leave_valid),
    .leave_flight         (leave_flight),
    .leave_tag            (leave_tag),
    .leave_mixed          (leave_mixed),
    .leave_follow         (leave_follow),
    .leave_leader         (leave_leader),
    .result_valid         (result_valid),
    .result_flight        (result_flight),
    .result_vertex        (result_vertex),
    .result_hit           (result_hit),
    .result_slot          (result_slot),
    .fill_open            (fill_open),
    .alloc_triangle_valid (alloc_triangle_valid),
    .alloc_triangle_slots (alloc_triangle_slots),
    .alloc_vertex_count   (alloc_vertex_count),
    .alloc_vertex_index   (alloc_vertex_index),
    .alloc_close          (alloc_close),
    .alloc_end            (alloc_end),
    .batch_tag            (batch_tag),
    .open_vertices        (open_vertices),
    .open_triangles       (open_triangles),
    .allocated_triangles  (allocated_triangles),
    .end_allocated        (end_allocated),
    .flight_released      (flight_released),
    .write_valid          (write_valid),
    .write_address        (write_address),
    .write_data           (write_data),
    .sweep_start          (sweep_start)
  );

endmodule
