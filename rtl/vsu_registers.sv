// Configuration registers, counters and the clk side of the APB handshake.
module vsu_registers
  import vsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    reset_n,          // region reset, registered
  input  logic [3:0]              split_reset_n,    // copies of it, one per split register
  input  logic [PARTITIONS/2-1:0] column_reset_n,   // one per spine quarter

  input  logic                    request,          // from the pclk domain
  input  logic [11:2]             request_address,  // held while request is high
  input  logic                    request_write,
  input  logic [31:0]             request_data,
  output logic                    acknowledge,
  output logic [31:0]             read_data,        // held while acknowledge is high

  output logic [15:0]             split_x0,
  output logic [15:0]             split_x1,
  output logic [15:0]             split_x2,
  output logic [15:0]             split_y,

  input  logic [1:0]              triangle_count,
  input  logic [1:0]              draw_count,
  input  logic                    input_stall,
  input  logic                    beat_sent,
  input  logic                    batch_sent,
  input  logic [PARTITIONS-1:0]   evt_close,
  input  logic [PARTITIONS-1:0]   evt_stall
);

  // REQUEST SYNCHRONIZER
  // The synchronizer has no reset, so after rst_n it shows the true level of the
  // request rather than a low that was never there.
  logic request_sync;

  vsu_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(request),
    .data_out(request_sync)
  );

  // HANDSHAKE
  // After its own reset the clk side serves a request only once it has seen the request
  // low. A request that stays high through a short rst_n pulse was either served before
  // the pulse or is about to be aborted, because the pclk side sees every rst_n pulse
  // through its own asynchronously asserted synchronizer and then drops the request
  // with an error. Serving it again would apply an old write after the reset.
  // This relies on the clk side leaving reset and seeing the request low (six clk
  // periods, the region reset register included) before main_running rises, which
  // takes at least one pclk period.
  // A request is taken into access_q first and carried out in a later cycle in which
  // no counter carries between its segments, so a read never sees a counter torn.
  logic armed_q;
  logic access_q;
  logic serve;
  logic perform;
  logic carry_pending;

  assign serve = request_sync & armed_q & !acknowledge & !access_q;
  assign perform = access_q & !carry_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed_q <= 1'b0;
      access_q <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (serve) begin
        armed_q <= 1'b0;
        access_q <= 1'b1;
      end else if (perform) begin
        access_q <= 1'b0;
        acknowledge <= 1'b1;
      end else if (!request_sync & !access_q) begin
        armed_q <= 1'b1;
        acknowledge <= 1'b0;
      end
    end
  end

  // REQUEST FIELDS
  // The fields are held from before the request rises until the acknowledge, so they
  // have settled two clk edges before the synchronized request shows, and they are
  // copied once, on serve. The address is decoded on the way in, and the access
  // starts from one-hot selects.
  localparam int REGISTERS = 13;
  localparam int SELECT_ID = 0;
  localparam int SELECT_CTRL = 1;
  localparam int SELECT_SPLIT = 2;     // four, SPLIT_X0 first
  localparam int SELECT_COUNT = 6;     // seven, in the order of the counters below
  localparam logic [REGISTERS-1:0][11:0] REGISTER_ADDRESS = {
    ADDR_ADMIT_STALLS, ADDR_BATCH_CLOSES, ADDR_INPUT_STALLS, ADDR_BEATS_OUT, ADDR_BATCHES_OUT,
    ADDR_DRAWS_IN, ADDR_TRIANGLES_IN, ADDR_SPLIT_Y, ADDR_SPLIT_X2, ADDR_SPLIT_X1, ADDR_SPLIT_X0,
    ADDR_CTRL, ADDR_ID
  };

  logic [REGISTERS-1:0] read_select_q;
  logic [REGISTERS-1:0] write_select_q;
  logic [15:0]          data_q;

  always_ff @(posedge clk) begin
    if (serve) begin
      for (int i = 0; i < REGISTERS; i++) begin
        read_select_q[i] <= (request_address == REGISTER_ADDRESS[i][11:2]) & !request_write;
        write_select_q[i] <= (request_address == REGISTER_ADDRESS[i][11:2]) & request_write;
      end
      data_q <= request_data[15:0];
    end
  end

  logic counter_clear_q;

  // SPLIT REGISTERS
  // Each split register has a clock gate of its own, so the access decision drives
  // four enables rather than 64 flip-flops.
  localparam logic [3:0][15:0] SPLIT_RESET = {SPLIT_Y_RESET, SPLIT_X2_RESET, SPLIT_X1_RESET, SPLIT_X0_RESET};

  logic [3:0][15:0] split_q;

  for (genvar i = 0; i < 4; i++) begin : g_split
    logic        split_load;
    logic        split_clk;
    logic [15:0] stored_q;

    assign split_load = !split_reset_n[i] | (perform & write_select_q[SELECT_SPLIT + i]);

    vsu_clock_gate u_split_gate (
      .clk(clk),
      .enable(split_load),
      .test_enable(scan_en),
      .gated_clk(split_clk)
    );

    always_ff @(posedge split_clk) begin
      stored_q <= split_reset_n[i] ? data_q[15:0] : SPLIT_RESET[i];
    end

    assign split_q[i] = stored_q;
  end

  assign split_x0 = split_q[0];
  assign split_x1 = split_q[1];
  assign split_x2 = split_q[2];
  assign split_y = split_q[3];

  // The counters clear through one register that the reset also sets, so they leave
  // reset one cycle after the rest of the region. No event reaches them that early.
  always_ff @(posedge clk) begin
    counter_clear_q <= !reset_n | (perform & write_select_q[SELECT_CTRL] & data_q[0]);
  end

  // PARTITION EVENTS
  // Captured at the pins, summed per column, passed through a relay register on the
  // way along the spine (the far column lies 650 um from the counters), then summed
  // over the columns before the counters.
  localparam int COLUMNS = PARTITIONS / 2;

  logic [PARTITIONS-1:0]       close_pin_q;
  logic [PARTITIONS-1:0]       stall_pin_q;
  logic [COLUMNS-1:0][1:0]     close_column_q;
  logic [COLUMNS-1:0]          stall_column_q;
  logic [COLUMNS-1:0][1:0]     close_relay_q;     // halfway along the spine
  logic [COLUMNS-1:0]          stall_relay_q;
  logic [$clog2(PARTITIONS):0] close_count_q;
  logic                        admit_stall_q;
  logic [$clog2(PARTITIONS):0] close_count;

  always_ff @(posedge clk) begin
    for (int k = 0; k < PARTITIONS; k++) begin
      if (!column_reset_n[k % COLUMNS]) begin
        close_pin_q[k] <= 1'b0;
        stall_pin_q[k] <= 1'b0;
      end else begin
        close_pin_q[k] <= evt_close[k];
        stall_pin_q[k] <= evt_stall[k];
      end
    end
  end

  always_comb begin
    close_count = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      close_count = close_count + ($clog2(PARTITIONS)+1)'(close_relay_q[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_column_q <= '0;
      stall_column_q <= '0;
      close_relay_q <= '0;
      stall_relay_q <= '0;
      close_count_q <= '0;
      admit_stall_q <= 1'b0;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        close_column_q[c] <= 2'(close_pin_q[c]) + 2'(close_pin_q[c + COLUMNS]);
        stall_column_q[c] <= stall_pin_q[c] | stall_pin_q[c + COLUMNS];
      end
      close_relay_q <= close_column_q;
      stall_relay_q <= stall_column_q;
      close_count_q <= close_count;
      admit_stall_q <= |stall_relay_q;
    end
  end

  // STREAM EVENTS FROM THE EAST END
  logic beat_sent_q;
  logic batch_sent_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_sent_q <= 1'b0;
      batch_sent_q <= 1'b0;
    end else begin
      beat_sent_q <= beat_sent;
      batch_sent_q <= batch_sent;
    end
  end

  // COUNTERS
  // Each counter is kept in four 8-bit segments, and a segment takes the carry of the
  // one below it a cycle late, because a wider sum does not fit the period. The low
  // segment grows by at most eight a cycle, so a carry ripples through within three
  // cycles and the next one comes no sooner than 32 cycles later. The value is exact in
  // any cycle without a pending carry.
  localparam int COUNTERS = 7;
  localparam int SEGMENTS = 4;
  localparam int TRIANGLES_IN = 0;
  localparam int DRAWS_IN = 1;
  localparam int BATCHES_OUT = 2;
  localparam int BEATS_OUT = 3;
  localparam int INPUT_STALLS = 4;
  localparam int BATCH_CLOSES = 5;
  localparam int ADMIT_STALLS = 6;

  logic [COUNTERS-1:0][3:0]               count_step;
  logic [COUNTERS-1:0][SEGMENTS-1:0][7:0] count_q;
  logic [COUNTERS-1:0][SEGMENTS-2:0]      carry_q;   // bit j: carry into segment j + 1

  assign count_step[TRIANGLES_IN] = 4'(triangle_count);
  assign count_step[DRAWS_IN] = 4'(draw_count);
  assign count_step[BATCHES_OUT] = 4'(batch_sent_q);
  assign count_step[BEATS_OUT] = 4'(beat_sent_q);
  assign count_step[INPUT_STALLS] = 4'(input_stall);
  assign count_step[BATCH_CLOSES] = 4'(close_count_q);
  assign count_step[ADMIT_STALLS] = 4'(admit_stall_q);

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_clear_q) begin
        count_q[i] <= '0;
        carry_q[i] <= '0;
      end else begin
        {carry_q[i][0], count_q[i][0]} <= 9'(count_q[i][0]) + 9'(count_step[i]);
        for (int j = 1; j < SEGMENTS - 1; j++) begin
          {carry_q[i][j], count_q[i][j]} <= 9'(count_q[i][j]) + 9'(carry_q[i][j - 1]);
        end
        count_q[i][SEGMENTS-1] <= count_q[i][SEGMENTS-1] + 8'(carry_q[i][SEGMENTS-2]);
      end
    end
  end

  assign carry_pending = |carry_q;

  // READ DATA
  logic [REGISTERS-1:0][31:0] register_value;
  logic [31:0]                read_value;

  always_comb begin
    register_value[SELECT_ID] = ID_VALUE;
    register_value[SELECT_CTRL] = '0;
    for (int i = 0; i < 4; i++) begin
      register_value[SELECT_SPLIT + i] = {16'd0, split_q[i]};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      register_value[SELECT_COUNT + i] = count_q[i];
    end
    read_value = '0;
    for (int i = 0; i < REGISTERS; i++) begin
      read_value = read_value | (read_select_q[i] ? register_value[i] : '0);
    end
  end

  // Read data needs no reset, because the APB side takes it only with acknowledge.
  logic read_clk;

  vsu_clock_gate u_read_gate (
    .clk(clk),
    .enable(perform),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
