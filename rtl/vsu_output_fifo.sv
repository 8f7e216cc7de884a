// Output FIFO of batch beats with two front registers at the stream pins.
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
  // Each bank offers its oldest unread beat through a one-hot row select.
  logic [1:0][BANK_ROWS-1:0]    bank_row_q;   // one-hot, the oldest unread row of each bank
  logic [1:0][STREAM_WIDTH:0]   bank_beat;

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

  // FRONT REGISTERS
  // Front f holds the oldest unread beat of bank f, so the fronts take the beats in
  // turn and the pins show them in turn. A front is loaded only from registers (its
  // own valid flag, the stored count and the load pointer), and loads go in beat
  // order, one a cycle at most. out_ready therefore reaches only the valid flags, the
  // select copies and the event flags, all at the pins, and no clock gate.
  logic [1:0]                    front_valid_q;
  logic [1:0]                    front_last_q;
  logic [1:0][STREAM_WIDTH-1:0]  front_data_q;
  logic [1:0]                    front_load;
  logic                          load_bank_q;     // front that takes the next stored beat
  logic                          show_bank_q;     // front at the pins
  logic [SELECT_COPIES-1:0]      show_copy_q;     // copies of show_bank_q, one per 16 bits
  logic [POINTER_BITS:0]         count_q;         // stored beats not yet in a front
  logic                          stored_q;        // count_q is not zero
  logic [POINTER_BITS:0]         count_next;
  logic                          load;
  logic                          loaded_q;        // a stored beat left at the last edge
  logic                          send;

  assign load = stored_q & !front_valid_q[load_bank_q];
  assign front_load[0] = load & !load_bank_q;
  assign front_load[1] = load & load_bank_q;
  assign count_next = count_q + (POINTER_BITS+1)'(write_valid) - (POINTER_BITS+1)'(load);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_row_q <= {2{BANK_ROWS'(1)}};
      load_bank_q <= 1'b0;
      count_q <= '0;
      stored_q <= 1'b0;
      loaded_q <= 1'b0;
    end else begin
      if (load) begin
        bank_row_q[load_bank_q] <= {bank_row_q[load_bank_q][BANK_ROWS-2:0], bank_row_q[load_bank_q][BANK_ROWS-1]};
        load_bank_q <= !load_bank_q;
      end
      count_q <= count_next;
      stored_q <= (count_next != '0);
      loaded_q <= load;
    end
  end

  assign storage_pop = loaded_q;

  for (genvar f = 0; f < 2; f++) begin : g_front
    always_ff @(posedge clk) begin
      if (front_load[f]) begin
        front_data_q[f] <= bank_beat[f][STREAM_WIDTH-1:0];
      end
    end
  end

  // PINS
  // The send is not qualified by the port reset, because a send seen inside while
  // out_valid is forced low is undone by the region reset one edge later.
  assign out_valid = front_valid_q[show_bank_q] & port_reset_n;
  assign out_last = front_last_q[show_bank_q];
  assign send = front_valid_q[show_bank_q] & out_ready;

  for (genvar b = 0; b < STREAM_WIDTH; b++) begin : g_pin_bit
    assign out_data[b] = show_copy_q[b / 16] ? front_data_q[1][b] : front_data_q[0][b];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      front_valid_q <= '0;
      front_last_q <= '0;
      show_bank_q <= 1'b0;
      show_copy_q <= '0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        if (front_load[f]) begin
          front_valid_q[f] <= 1'b1;
          front_last_q[f] <= bank_beat[f][STREAM_WIDTH];
        end else if (send && show_bank_q == 1'(f)) begin
          front_valid_q[f] <= 1'b0;
        end
      end
      if (send) begin
        show_bank_q <= !show_bank_q;
        show_copy_q <= ~show_copy_q;
      end
    end
  end

  // STREAM EVENTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_sent <= 1'b0;
      batch_sent <= 1'b0;
    end else begin
      beat_sent <= send;
      batch_sent <= send & out_last;
    end
  end

endmodule
