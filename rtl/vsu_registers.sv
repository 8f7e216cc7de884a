// Configuration registers, counters and the clk side of the APB handshake.
module vsu_registers
  import vsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  request,          // from the pclk domain
  input  logic [11:2]           request_address,  // held while request is high
  input  logic                  request_write,
  input  logic [31:0]           request_data,
  output logic                  acknowledge,
  output logic [31:0]           read_data,        // held while acknowledge is high

  output logic [15:0]           split_x0,
  output logic [15:0]           split_x1,
  output logic [15:0]           split_x2,
  output logic [15:0]           split_y,

  input  logic [1:0]            triangle_count,
  input  logic [1:0]            draw_count,
  input  logic                  input_stall,
  input  logic                  beat_sent,
  input  logic                  batch_sent,
  input  logic [PARTITIONS-1:0] evt_close,
  input  logic [PARTITIONS-1:0] evt_stall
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
  // This relies on the clk side leaving reset and seeing the request low (five clk
  // periods) before main_running rises, which takes at least one pclk period.
  logic armed_q;
  logic serve;

  assign serve = request_sync & armed_q & !acknowledge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed_q <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (serve) begin
        armed_q <= 1'b0;
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        armed_q <= 1'b1;
        acknowledge <= 1'b0;
      end
    end
  end

  // ADDRESS DECODE
  logic [11:0] address;
  logic        write_enable;
  logic        counter_clear_q;

  assign address = {request_address, 2'b00};
  assign write_enable = serve & request_write;

  // SPLIT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      split_x0 <= SPLIT_X0_RESET;
      split_x1 <= SPLIT_X1_RESET;
      split_x2 <= SPLIT_X2_RESET;
      split_y <= SPLIT_Y_RESET;
      counter_clear_q <= 1'b0;
    end else begin
      if (write_enable & (address == ADDR_SPLIT_X0)) begin
        split_x0 <= request_data[15:0];
      end
      if (write_enable & (address == ADDR_SPLIT_X1)) begin
        split_x1 <= request_data[15:0];
      end
      if (write_enable & (address == ADDR_SPLIT_X2)) begin
        split_x2 <= request_data[15:0];
      end
      if (write_enable & (address == ADDR_SPLIT_Y)) begin
        split_y <= request_data[15:0];
      end
      counter_clear_q <= write_enable & (address == ADDR_CTRL) & request_data[0];
    end
  end

  // PARTITION EVENTS AT THE PINS
  logic [PARTITIONS-1:0]       close_pin_q;
  logic [PARTITIONS-1:0]       stall_pin_q;
  logic [$clog2(PARTITIONS):0] close_count_q;
  logic                        admit_stall_q;
  logic [$clog2(PARTITIONS):0] close_count;

  always_comb begin
    close_count = '0;
    for (int k = 0; k < PARTITIONS; k++) begin
      close_count = close_count + ($clog2(PARTITIONS)+1)'(close_pin_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_pin_q <= '0;
      stall_pin_q <= '0;
      close_count_q <= '0;
      admit_stall_q <= 1'b0;
    end else begin
      close_pin_q <= evt_close;
      stall_pin_q <= evt_stall;
      close_count_q <= close_count;
      admit_stall_q <= |stall_pin_q;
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
  logic [31:0] triangles_in_q;
  logic [31:0] draws_in_q;
  logic [31:0] batches_out_q;
  logic [31:0] beats_out_q;
  logic [31:0] input_stalls_q;
  logic [31:0] batch_closes_q;
  logic [31:0] admit_stalls_q;

  always_ff @(posedge clk) begin
    if (!reset_n || counter_clear_q) begin
      triangles_in_q <= '0;
      draws_in_q <= '0;
      batches_out_q <= '0;
      beats_out_q <= '0;
      input_stalls_q <= '0;
      batch_closes_q <= '0;
      admit_stalls_q <= '0;
    end else begin
      triangles_in_q <= triangles_in_q + 32'(triangle_count);
      draws_in_q <= draws_in_q + 32'(draw_count);
      batches_out_q <= batches_out_q + 32'(batch_sent_q);
      beats_out_q <= beats_out_q + 32'(beat_sent_q);
      input_stalls_q <= input_stalls_q + 32'(input_stall);
      batch_closes_q <= batch_closes_q + 32'(close_count_q);
      admit_stalls_q <= admit_stalls_q + 32'(admit_stall_q);
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_SPLIT_X0: read_value = {16'd0, split_x0};
      ADDR_SPLIT_X1: read_value = {16'd0, split_x1};
      ADDR_SPLIT_X2: read_value = {16'd0, split_x2};
      ADDR_SPLIT_Y: read_value = {16'd0, split_y};
      ADDR_TRIANGLES_IN: read_value = triangles_in_q;
      ADDR_DRAWS_IN: read_value = draws_in_q;
      ADDR_BATCHES_OUT: read_value = batches_out_q;
      ADDR_BEATS_OUT: read_value = beats_out_q;
      ADDR_INPUT_STALLS: read_value = input_stalls_q;
      ADDR_BATCH_CLOSES: read_value = batch_closes_q;
      ADDR_ADMIT_STALLS: read_value = admit_stalls_q;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_data <= '0;
    end else if (serve) begin
      read_data <= request_write ? 32'd0 : read_value;
    end
  end

endmodule
