// Output FIFO of batch beats with a registered head at the stream pins.
module vsu_output_fifo
  import vsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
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

  // STORAGE
  // The merger never sends more beats than there are free entries, so a write never
  // finds the storage full.
  logic [POINTER_BITS-1:0]                             write_pointer_q;
  logic [POINTER_BITS-1:0]                             read_pointer_q;
  logic [POINTER_BITS:0]                               count_q;
  logic [OUTPUT_FIFO_DEPTH-1:0][STREAM_WIDTH:0]        entry_q;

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

  // HEAD REGISTER
  // The head drives the pins, so out_ready only steers the load of one register.
  logic                    head_valid_q;
  logic                    head_last_q;
  logic [STREAM_WIDTH-1:0] head_data_q;
  logic                    send;
  logic                    head_load;
  logic                    stored;

  assign out_valid = head_valid_q & reset_n;
  assign out_data = head_data_q;
  assign out_last = head_last_q;

  assign send = out_valid & out_ready;
  assign stored = (count_q != '0);
  assign head_load = stored & (!head_valid_q | send);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      head_last_q <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid_q <= 1'b1;
        head_last_q <= entry_q[read_pointer_q][STREAM_WIDTH];
      end else if (send) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data_q <= entry_q[read_pointer_q][STREAM_WIDTH-1:0];
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      storage_pop <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + POINTER_BITS'(write_valid);
      read_pointer_q <= read_pointer_q + POINTER_BITS'(head_load);
      count_q <= count_q + (POINTER_BITS+1)'(write_valid) - (POINTER_BITS+1)'(head_load);
      storage_pop <= head_load;
    end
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
