// Output FIFO of batch beats with a registered head at the stream pins.
module vsu_output_fifo
  import vsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,        // region reset, registered
  input  logic                    port_reset_n,   // synchronizer output, gates out_valid
  input  logic                    scan_en,

  input  logic                    write_valid,
  input  logic [STREAM_WIDTH-1:0] write_data,
  input  logic                    write_last,
  output logic                    storage_pop,    // registered, one entry freed

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [STREAM_WIDTH-1:0] out_data,
  output logic                    out_last,

  output logic                    beat_sent,      // registered stream events
  output logic                    batch_sent
);

  localparam int POINTER_BITS = $clog2(OUTPUT_FIFO_DEPTH);
  localparam int BANK_ROWS = OUTPUT_FIFO_DEPTH / 2;
  localparam int SELECT_COPIES = 16;
  localparam int HALF_BITS = STREAM_WIDTH / 2;

  // STORAGE
  // Entry i belongs to bank i mod 2 and row i/2, so consecutive beats alternate
  // between the banks. The merger never sends more beats than there are free
  // entries, so a write never finds the storage full.
  logic [POINTER_BITS-1:0]                      write_pointer_q;
  logic [OUTPUT_FIFO_DEPTH-1:0][STREAM_WIDTH:0] entry_q;

  for (genvar i = 0; i < OUTPUT_FIFO_DEPTH; i++) begin : g_entry
    logic                  entry_load;
    logic                  entry_clk;
    logic [STREAM_WIDTH:0] stored_q;

    assign entry_load = write_valid & (write_pointer_q == POINTER_BITS'(i));

    vsu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_q <= {write_last, write_data};
    end

    assign entry_q[i] = stored_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + POINTER_BITS'(write_valid);
    end
  end

  // BANK READ PORTS
  // Each bank offers its oldest unread beat, and the head at the pins picks one by a
  // bank bit of its own. The rows move one cycle after a load, from loaded_q, which
  // is in time because the next load after one from a bank comes from the other bank.
  // out_ready therefore reaches no register of the spine.
  logic [1:0][BANK_ROWS-1:0]    bank_row_q;   // one-hot, the oldest unread row of each bank
  logic                         read_bank_q;  // bank of the next row to move
  logic [1:0][STREAM_WIDTH:0]   bank_beat;
  logic                         loaded_q;     // the head was loaded at the last edge

  always_comb begin
    bank_beat = '0;
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < BANK_ROWS; r++) begin
        if (bank_row_q[b][r]) begin
          bank_beat[b] |= entry_q[2 * r + b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_row_q <= {2{BANK_ROWS'(1)}};
      read_bank_q <= 1'b0;
    end else if (loaded_q) begin
      bank_row_q[read_bank_q] <= {bank_row_q[read_bank_q][BANK_ROWS-2:0], bank_row_q[read_bank_q][BANK_ROWS-1]};
      read_bank_q <= !read_bank_q;
    end
  end

  assign storage_pop = loaded_q;

  // HEAD REGISTER
  // The head drives the pins. Its load, its count of stored beats and its bank bit
  // depend only on out_ready and registers beside the pins. The send is not qualified
  // by the port reset, because a send seen inside while out_valid is forced low is
  // undone by the region reset one edge later.
  logic                     head_valid_q;
  logic                     head_last_q;
  logic                     last_bank_q;    // bank of the oldest stored beat, for the last flag
  logic [POINTER_BITS:0]    count_q;        // stored beats, with one loaded at the last edge
  logic [POINTER_BITS:0]    count_next;
  logic                     count_one_q;    // count_q is one or more
  logic                     count_two_q;    // count_q is two or more
  logic                     occupied;       // a stored beat is not yet in the head
  logic                     occupied_after_load;
  logic                     occupied_after_hold;
  logic                     send;
  logic                     head_load;

  assign out_valid = head_valid_q & port_reset_n;
  assign out_last = head_last_q;

  // A full head is replaced only on a send, an empty one whenever a beat is stored.
  assign send = head_valid_q & out_ready;
  assign head_load = occupied & (out_ready | !head_valid_q);

  // The count takes a load one cycle late, from loaded_q, so out_ready reaches only
  // the head's own registers.
  assign occupied = loaded_q ? count_two_q : count_one_q;
  assign count_next = count_q + (POINTER_BITS+1)'(write_valid) - (POINTER_BITS+1)'(loaded_q);
  assign occupied_after_load = (count_next > (POINTER_BITS+1)'(1));
  assign occupied_after_hold = (count_next != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      head_last_q <= 1'b0;
      last_bank_q <= 1'b0;
      loaded_q <= 1'b0;
      count_q <= '0;
      count_one_q <= 1'b0;
      count_two_q <= 1'b0;
    end else begin
      head_valid_q <= occupied | (head_valid_q & !out_ready);
      if (head_load) begin
        head_last_q <= last_bank_q ? bank_beat[1][STREAM_WIDTH] : bank_beat[0][STREAM_WIDTH];
        last_bank_q <= !last_bank_q;
      end
      loaded_q <= head_load;
      count_q <= count_next;
      count_one_q <= occupied_after_hold;
      count_two_q <= occupied_after_load;
    end
  end

  // HEAD HALVES
  // Each half of the head keeps its own copies of the valid and occupied flags,
  // its own gate and the bank bits of its 128 bits, so that out_ready meets two
  // enables, each amid its half of the output pins. A single enable ran from
  // the middle of the pins to gates up to 200 um away, and the gates are
  // clocked ahead of their registers.
  for (genvar h = 0; h < 2; h++) begin : g_head_half
    logic                       valid_q;
    logic                       occupied_q;
    logic                       load;
    logic                       half_clk;
    logic [SELECT_COPIES/2-1:0] bank_q;   // a copy per 16 bits
    logic [HALF_BITS-1:0]       data_q;

    assign load = occupied_q & (out_ready | !valid_q);

    vsu_clock_gate u_head_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(half_clk)
    );

    always_ff @(posedge half_clk) begin
      for (int b = 0; b < HALF_BITS; b++) begin
        data_q[b] <= bank_q[b / 16] ? bank_beat[1][h * HALF_BITS + b] : bank_beat[0][h * HALF_BITS + b];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_q <= 1'b0;
        occupied_q <= 1'b0;
        bank_q <= '0;
      end else begin
        valid_q <= occupied_q | (valid_q & !out_ready);
        occupied_q <= load ? occupied_after_load : occupied_after_hold;
        if (load) begin
          bank_q <= ~bank_q;
        end
      end
    end

    assign out_data[h * HALF_BITS +: HALF_BITS] = data_q;
  end

  // STREAM EVENTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_sent <= 1'b0;
      batch_sent <= 1'b0;
    end else begin
      beat_sent <= send;
      batch_sent <= send & head_last_q;
    end
  end

endmodule
