// Sizes and field layouts shared by the top and the bin partition.
package vsu_pkg;

  // SIZING
  localparam int PROBE_LANES = 3;
  localparam int TABLE_BANKS = 2 ** $clog2(PROBE_LANES + 1);
  localparam int BANK_BITS = $clog2(TABLE_BANKS);

  // VERTEX TABLE
  localparam int TABLE_ENTRIES = 64;
  localparam int ENTRY_BITS = $clog2(TABLE_ENTRIES);
  localparam int TAG_BITS = 13;
  localparam int SLOT_BITS = 9;
  localparam int INDEX_BITS = 32;

  // BATCH LIMITS
  localparam int BATCH_VERTICES = 512;
  localparam int BATCH_TRIANGLES = 512;
  localparam int COUNT_BITS = 10;
  localparam int BATCH_NUMBER_BITS = 16;

  // QUEUES
  localparam int INPUT_FIFO_DEPTH = 16;
  localparam int OUTPUT_FIFO_DEPTH = 16;

  // PROBE SIDE
  localparam int WINDOW_ENTRIES = 4;
  localparam int FLIGHT_DEPTH = 16;
  localparam int FLIGHT_BITS = $clog2(FLIGHT_DEPTH);
  localparam int SHADOW_ENTRIES = 2;
  localparam int CLEAR_CYCLES = TABLE_ENTRIES;

  // PORT WIDTHS
  localparam int SLOTS = 2;
  localparam int SLOT_WIDTH = 192;
  localparam int PARTITIONS = 8;
  localparam int STREAM_WIDTH = 256;

  // TABLE ENTRY FIELDS
  localparam int ENTRY_INDEX_LSB = 0;
  localparam int ENTRY_TAG_LSB = 32;
  localparam int ENTRY_VALID_BIT = 45;
  localparam int ENTRY_SLOT_LSB = 46;

  // HEADER FIELDS
  localparam int HEADER_BIN_LSB = 0;
  localparam int HEADER_NUMBER_LSB = 8;
  localparam int HEADER_VERTICES_LSB = 24;
  localparam int HEADER_TRIANGLES_LSB = 34;
  localparam int HEADER_END_BIT = 44;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SPLIT_X0 = 12'h010;
  localparam logic [11:0] ADDR_SPLIT_X1 = 12'h014;
  localparam logic [11:0] ADDR_SPLIT_X2 = 12'h018;
  localparam logic [11:0] ADDR_SPLIT_Y = 12'h01C;
  localparam logic [11:0] ADDR_TRIANGLES_IN = 12'h100;
  localparam logic [11:0] ADDR_DRAWS_IN = 12'h104;
  localparam logic [11:0] ADDR_BATCHES_OUT = 12'h108;
  localparam logic [11:0] ADDR_BEATS_OUT = 12'h10C;
  localparam logic [11:0] ADDR_INPUT_STALLS = 12'h110;
  localparam logic [11:0] ADDR_BATCH_CLOSES = 12'h114;
  localparam logic [11:0] ADDR_ADMIT_STALLS = 12'h118;

  localparam logic [15:0] SPLIT_X0_RESET = 16'd1024;
  localparam logic [15:0] SPLIT_X1_RESET = 16'd2048;
  localparam logic [15:0] SPLIT_X2_RESET = 16'd3072;
  localparam logic [15:0] SPLIT_Y_RESET = 16'd1024;
  localparam logic [31:0] ID_VALUE = {16'h5653, 8'h01, 8'(PROBE_LANES)};

  // ALLOCATION INTERFACE
  localparam int ALLOC_TRIANGLES = 2;
  localparam int ALLOC_VERTICES = 6;
  localparam int TRIANGLE_BITS = 3 * SLOT_BITS;

endpackage
