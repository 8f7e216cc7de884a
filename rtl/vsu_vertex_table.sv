// Banked vertex table with the probe compare, write-back and table clear.
module vsu_vertex_table
  import vsu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // reads issued by the window
  input  logic [TABLE_BANKS-1:0]              request_read,
  input  logic [TABLE_BANKS-1:0]              request_valid,
  input  logic [TABLE_BANKS*ENTRY_BITS-1:0]   request_address,
  input  logic [TABLE_BANKS*INDEX_BITS-1:0]   request_index,
  input  logic [TABLE_BANKS*FLIGHT_BITS-1:0]  request_flight,
  input  logic [TABLE_BANKS*2-1:0]            request_vertex,
  input  logic [TAG_BITS-1:0]                 batch_tag,

  // entries written back by the allocator
  input  logic [TABLE_BANKS-1:0]              write_valid,
  input  logic [TABLE_BANKS*ENTRY_BITS-1:0]   write_address,
  input  logic [TABLE_BANKS*64-1:0]           write_data,
  input  logic                                sweep_start,
  output logic                                clearing,   // after reset, with probes held

  // compare results
  output logic [TABLE_BANKS-1:0]              result_valid,
  output logic [TABLE_BANKS*FLIGHT_BITS-1:0]  result_flight,
  output logic [TABLE_BANKS*2-1:0]            result_vertex,
  output logic [TABLE_BANKS-1:0]              result_hit,
  output logic [TABLE_BANKS*SLOT_BITS-1:0]    result_slot
);

  localparam int MATCH_BITS = 1 + TAG_BITS + INDEX_BITS;

  // TABLE CLEAR
  // The macros power up random, so after reset every entry is cleared before the
  // first probe issues. Each time the batch tag enters the other half of its range
  // the entries are cleared again beside the probes, so that no entry lives to see
  // its own tag come round. A write-back that meets the sweep is dropped, which
  // costs a duplicate only.
  logic [ENTRY_BITS-1:0] clear_address;
  logic                  sweeping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      sweeping <= 1'b0;
      clear_address <= '0;
    end else if (sweep_start) begin
      sweeping <= 1'b1;
      clear_address <= '0;
    end else if (clearing | sweeping) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == ENTRY_BITS'(CLEAR_CYCLES - 1)) begin
        clearing <= 1'b0;
        sweeping <= 1'b0;
      end
    end
  end

  for (genvar b = 0; b < TABLE_BANKS; b++) begin : g_bank

    // BANK PORTS
    logic                  bank_write_enable;
    logic [ENTRY_BITS-1:0] bank_write_address;
    logic [63:0]           bank_write_data;
    logic [63:0]           read_data;

    always_comb begin
      bank_write_enable = write_valid[b];
      bank_write_address = write_address[ENTRY_BITS*b +: ENTRY_BITS];
      bank_write_data = write_data[64*b +: 64];
      if (clearing | sweeping) begin
        bank_write_enable = 1'b1;
        bank_write_address = clear_address;
        bank_write_data = '0;
      end
    end

    vsu_table_bank u_bank (
      .clk           (clk),
      .read_enable   (request_read[b]),
      .read_address  (request_address[ENTRY_BITS*b +: ENTRY_BITS]),
      .read_data     (read_data),
      .write_enable  (bank_write_enable),
      .write_address (bank_write_address),
      .write_data    (bank_write_data)
    );

    // COMPARE STAGE
    // A read returns the old word when the same edge writes it, so the word written
    // on the read edge and the word written on the compare edge are checked as well.
    // Each bank keeps its own copy of the probe tag, since the banks are spread
    // along the edge of the partition.
    logic [TAG_BITS-1:0]    probe_tag;
    logic                   probe_valid;
    logic [INDEX_BITS-1:0]  probe_index;
    logic [FLIGHT_BITS-1:0] probe_flight;
    logic [1:0]             probe_vertex;
    logic                   written_valid;
    logic [ENTRY_SLOT_LSB+SLOT_BITS-1:0] written_data;
    logic [MATCH_BITS-1:0]  probe_key;
    logic                   read_match;
    logic                   written_match;
    logic                   pending_match;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        probe_valid <= 1'b0;
        written_valid <= 1'b0;
      end else begin
        probe_valid <= request_valid[b];
        written_valid <= bank_write_enable;
      end
    end

    always_ff @(posedge clk) begin
      probe_tag <= batch_tag;
      probe_index <= request_index[INDEX_BITS*b +: INDEX_BITS];
      probe_flight <= request_flight[FLIGHT_BITS*b +: FLIGHT_BITS];
      probe_vertex <= request_vertex[2*b +: 2];
      written_data <= bank_write_data[ENTRY_SLOT_LSB+SLOT_BITS-1:0];
    end

    always_comb begin
      probe_key = {1'b1, probe_tag, probe_index};
      read_match = read_data[MATCH_BITS-1:0] == probe_key;
      written_match = written_valid & (written_data[MATCH_BITS-1:0] == probe_key);
      pending_match = write_valid[b] & ~clearing & (write_data[64*b +: MATCH_BITS] == probe_key);
      result_valid[b] = probe_valid;
      result_flight[FLIGHT_BITS*b +: FLIGHT_BITS] = probe_flight;
      result_vertex[2*b +: 2] = probe_vertex;
      result_hit[b] = read_match | written_match | pending_match;
      if (pending_match) begin
        result_slot[SLOT_BITS*b +: SLOT_BITS] = write_data[64*b+ENTRY_SLOT_LSB +: SLOT_BITS];
      end else if (written_match) begin
        result_slot[SLOT_BITS*b +: SLOT_BITS] = written_data[ENTRY_SLOT_LSB +: SLOT_BITS];
      end else begin
        result_slot[SLOT_BITS*b +: SLOT_BITS] = read_data[ENTRY_SLOT_LSB +: SLOT_BITS];
      end
    end

  end

endmodule
