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

  // STORAGE
  // The merger never sends more beats than there are free entries, so a write never
  // finds the storage full.
  logic [POINTER_BITS-1:0]                             write_pointer_q;
  logic [POINTER_BITS-1:0]                             read_pointer_q;
  logic [POINTER_BITS:0]                               count_q;
  logic                                                occupied;       // a beat is stored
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
  // The head drives the pins. out_ready steers only the head's clock gate and a few
  // flags, and never the data multiplexers or the counts. The read pointer and the
  // count take a load of the head one cycle late, from loaded_q, and are corrected on
  // the way, so count_q may still hold the beat in the head. The send is not qualified
  // by the port reset, because a send seen inside while out_valid is forced low is
  // undone by the region reset one edge later.
  logic                    head_valid_q;
  logic                    head_last_q;
  logic [STREAM_WIDTH-1:0] head_data_q;
  logic                    loaded_q;        // the head was loaded at the last edge
  logic                    send;
  logic                    head_load;
  logic                    head_clk;
  logic [POINTER_BITS-1:0] read_pointer;    // read_pointer_q with the last load

  assign out_valid = head_valid_q & port_reset_n;
  assign out_data = head_data_q;
  assign out_last = head_last_q;

  assign read_pointer = read_pointer_q + POINTER_BITS'(loaded_q);
  assign occupied = (count_q != '0) & !(loaded_q & (count_q == (POINTER_BITS+1)'(1)));

  // A full head is replaced only on a send, an empty one whenever a beat is stored.
  assign send = head_valid_q & out_ready;
  assign head_load = out_ready ? occupied : (occupied & !head_valid_q);

  vsu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= entry_q[read_pointer][STREAM_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      head_last_q <= 1'b0;
      loaded_q <= 1'b0;
    end else begin
      head_valid_q <= out_ready ? occupied : (occupied | head_valid_q);
      if (head_load) begin
        head_last_q <= entry_q[read_pointer][STREAM_WIDTH];
      end
      loaded_q <= head_load;
    end
  end

  assign storage_pop = loaded_q;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + POINTER_BITS'(write_valid);
      read_pointer_q <= read_pointer;
      case ({loaded_q, write_valid})
        2'b10: count_q <= count_q - (POINTER_BITS+1)'(1);
        2'b01: count_q <= count_q + (POINTER_BITS+1)'(1);
        default: count_q <= count_q;
      endcase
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
