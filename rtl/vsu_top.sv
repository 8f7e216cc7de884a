// Top of the vertex-sharing unit: input, issue, eight bin partitions, merger and registers.
module vsu_top
  import vsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [383:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // RESETS
  logic reset_n;        // main domain
  logic preset_n;       // APB domain
  logic main_running;   // APB domain view of the main reset

  vsu_reset_sync u_reset_sync_main (
    .clk(clk),
    .reset_n_in(rst_n),
    .scan_en(scan_en),
    .reset_n_out(reset_n)
  );

  vsu_reset_sync u_reset_sync_apb (
    .clk(pclk),
    .reset_n_in(presetn),
    .scan_en(scan_en),
    .reset_n_out(preset_n)
  );

  // A second copy for the stream port's gate, placed beside the out_* pins at the
  // east end. The first copy sits at the in_* pins, 400 um away.
  logic output_port_reset_n;

  vsu_reset_sync u_reset_sync_output (
    .clk(clk),
    .reset_n_in(rst_n),
    .scan_en(scan_en),
    .reset_n_out(output_port_reset_n)
  );

  // Asserted by rst_n without a pclk edge, so the APB side never misses a short pulse.
  vsu_reset_sync u_reset_sync_main_apb (
    .clk(pclk),
    .reset_n_in(rst_n),
    .scan_en(scan_en),
    .reset_n_out(main_running)
  );

  // RESET TREE
  // The synchronized reset reaches each region of the spine through a register of its
  // own, and each partition through a second register at its pins, so the partitions
  // leave reset one cycle after the top's logic. Only the port gates of in_ready and
  // out_valid take the synchronizer output directly. Large regions get more than one
  // copy to keep the load of each small.
  localparam int COLUMNS = PARTITIONS / 2;

  logic                  input_reset_n_q;      // input stage, west end
  logic                  registers_reset_n_q;  // handshake and event counts
  logic [3:0]            split_reset_n_q;      // one per split register
  logic [PARTITIONS:0]   issue_reset_n_q;
  logic [3:0]            merger_reset_n_q;     // grant and credit control
  logic                  output_reset_n_q;     // output FIFO, east half
  logic [COLUMNS-1:0]    column_reset_n_q;     // spine and pin registers of each column
  logic [PARTITIONS-1:0] partition_reset_n_q;

  always_ff @(posedge clk) begin
    input_reset_n_q <= reset_n;
    registers_reset_n_q <= reset_n;
    split_reset_n_q <= {4{reset_n}};
    issue_reset_n_q <= {(PARTITIONS+1){reset_n}};
    merger_reset_n_q <= {4{reset_n}};
    output_reset_n_q <= reset_n;
    column_reset_n_q <= {COLUMNS{reset_n}};
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PARTITIONS; k++) begin
      partition_reset_n_q[k] <= column_reset_n_q[k % COLUMNS];
    end
  end

  // REGISTERS
  logic        request;
  logic [11:2] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic [15:0] split_x0;
  logic [15:0] split_x1;
  logic [15:0] split_x2;
  logic [15:0] split_y;
  logic [1:0]  triangle_count;
  logic [1:0]  draw_count;
  logic        input_stall;
  logic        beat_sent;
  logic        batch_sent;

  logic [PARTITIONS-1:0] part_evt_close;
  logic [PARTITIONS-1:0] part_evt_stall;

  vsu_apb_slave u_apb_slave (
    .pclk(pclk),
    .preset_n(preset_n),
    .main_running(main_running),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .read_data(read_data)
  );

  vsu_registers u_registers (
    .clk(clk),
    .scan_en(scan_en),
    .reset_n(registers_reset_n_q),
    .split_reset_n(split_reset_n_q),
    .column_reset_n(column_reset_n_q),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .split_x0(split_x0),
    .split_x1(split_x1),
    .split_x2(split_x2),
    .split_y(split_y),
    .triangle_count(triangle_count),
    .draw_count(draw_count),
    .input_stall(input_stall),
    .beat_sent(beat_sent),
    .batch_sent(batch_sent),
    .evt_close(part_evt_close),
    .evt_stall(part_evt_stall)
  );

  // INPUT AND ISSUE
  logic                             pair_valid;
  logic [SLOTS-1:0]                 pair_end;
  logic [SLOTS-1:0][PARTITIONS-1:0] pair_mask;
  logic [SLOTS*96-1:0]              pair_index;
  logic                             pair_take;

  logic [PARTITIONS-1:0][1:0]            part_tri_credit;
  logic [PARTITIONS-1:0][SLOTS-1:0]      part_tri_valid;
  logic [COLUMNS-1:0][SLOTS*96-1:0]      column_index;
  logic [COLUMNS-1:0][SLOTS-1:0]         column_end;

  vsu_input_stage u_input_stage (
    .clk(clk),
    .reset_n(input_reset_n_q),
    .port_reset_n(reset_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .split_x0(split_x0),
    .split_x1(split_x1),
    .split_x2(split_x2),
    .split_y(split_y),
    .pair_valid(pair_valid),
    .pair_end(pair_end),
    .pair_mask(pair_mask),
    .pair_index(pair_index),
    .pair_take(pair_take),
    .triangle_count(triangle_count),
    .draw_count(draw_count),
    .input_stall(input_stall)
  );

  vsu_issue u_issue (
    .clk(clk),
    .reset_n(issue_reset_n_q),
    .column_reset_n(column_reset_n_q),
    .scan_en(scan_en),
    .pair_valid(pair_valid),
    .pair_end(pair_end),
    .pair_mask(pair_mask),
    .pair_index(pair_index),
    .pair_take(pair_take),
    .tri_credit(part_tri_credit),
    .tri_valid(part_tri_valid),
    .column_index(column_index),
    .column_end(column_end)
  );

  // PARTITIONS
  logic [PARTITIONS-1:0]                   part_scan_out;
  logic [PARTITIONS-1:0]                   part_drn_request;
  logic [PARTITIONS-1:0]                   part_drn_request_end;
  logic [PARTITIONS-1:0]                   part_drn_grant;
  logic [PARTITIONS-1:0]                   part_drn_credit;
  logic [PARTITIONS-1:0]                   part_drn_valid;
  logic [PARTITIONS-1:0][STREAM_WIDTH-1:0] part_drn_data;
  logic [PARTITIONS-1:0]                   part_drn_last;

  vsu_partition u_part_0 (
    .clk(clk),
    .rst_n(partition_reset_n_q[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(part_scan_out[0]),
    .tri_valid(part_tri_valid[0]),
    .tri_index(column_index[0]),
    .tri_end(column_end[0]),
    .tri_credit(part_tri_credit[0]),
    .drn_request(part_drn_request[0]),
    .drn_request_end(part_drn_request_end[0]),
    .drn_grant(part_drn_grant[0]),
    .drn_credit(part_drn_credit[0]),
    .drn_valid(part_drn_valid[0]),
    .drn_data(part_drn_data[0]),
    .drn_last(part_drn_last[0]),
    .evt_close(part_evt_close[0]),
    .evt_stall(part_evt_stall[0])
  );

  vsu_partition u_part_1 (
    .clk(clk),
    .rst_n(partition_reset_n_q[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(part_scan_out[1]),
    .tri_valid(part_tri_valid[1]),
    .tri_index(column_index[1]),
    .tri_end(column_end[1]),
    .tri_credit(part_tri_credit[1]),
    .drn_request(part_drn_request[1]),
    .drn_request_end(part_drn_request_end[1]),
    .drn_grant(part_drn_grant[1]),
    .drn_credit(part_drn_credit[1]),
    .drn_valid(part_drn_valid[1]),
    .drn_data(part_drn_data[1]),
    .drn_last(part_drn_last[1]),
    .evt_close(part_evt_close[1]),
    .evt_stall(part_evt_stall[1])
  );

  vsu_partition u_part_2 (
    .clk(clk),
    .rst_n(partition_reset_n_q[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out(part_scan_out[2]),
    .tri_valid(part_tri_valid[2]),
    .tri_index(column_index[2]),
    .tri_end(column_end[2]),
    .tri_credit(part_tri_credit[2]),
    .drn_request(part_drn_request[2]),
    .drn_request_end(part_drn_request_end[2]),
    .drn_grant(part_drn_grant[2]),
    .drn_credit(part_drn_credit[2]),
    .drn_valid(part_drn_valid[2]),
    .drn_data(part_drn_data[2]),
    .drn_last(part_drn_last[2]),
    .evt_close(part_evt_close[2]),
    .evt_stall(part_evt_stall[2])
  );

  vsu_partition u_part_3 (
    .clk(clk),
    .rst_n(partition_reset_n_q[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .scan_out(part_scan_out[3]),
    .tri_valid(part_tri_valid[3]),
    .tri_index(column_index[3]),
    .tri_end(column_end[3]),
    .tri_credit(part_tri_credit[3]),
    .drn_request(part_drn_request[3]),
    .drn_request_end(part_drn_request_end[3]),
    .drn_grant(part_drn_grant[3]),
    .drn_credit(part_drn_credit[3]),
    .drn_valid(part_drn_valid[3]),
    .drn_data(part_drn_data[3]),
    .drn_last(part_drn_last[3]),
    .evt_close(part_evt_close[3]),
    .evt_stall(part_evt_stall[3])
  );

  vsu_partition u_part_4 (
    .clk(clk),
    .rst_n(partition_reset_n_q[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[4]),
    .scan_out(part_scan_out[4]),
    .tri_valid(part_tri_valid[4]),
    .tri_index(column_index[0]),
    .tri_end(column_end[0]),
    .tri_credit(part_tri_credit[4]),
    .drn_request(part_drn_request[4]),
    .drn_request_end(part_drn_request_end[4]),
    .drn_grant(part_drn_grant[4]),
    .drn_credit(part_drn_credit[4]),
    .drn_valid(part_drn_valid[4]),
    .drn_data(part_drn_data[4]),
    .drn_last(part_drn_last[4]),
    .evt_close(part_evt_close[4]),
    .evt_stall(part_evt_stall[4])
  );

  vsu_partition u_part_5 (
    .clk(clk),
    .rst_n(partition_reset_n_q[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[5]),
    .scan_out(part_scan_out[5]),
    .tri_valid(part_tri_valid[5]),
    .tri_index(column_index[1]),
    .tri_end(column_end[1]),
    .tri_credit(part_tri_credit[5]),
    .drn_request(part_drn_request[5]),
    .drn_request_end(part_drn_request_end[5]),
    .drn_grant(part_drn_grant[5]),
    .drn_credit(part_drn_credit[5]),
    .drn_valid(part_drn_valid[5]),
    .drn_data(part_drn_data[5]),
    .drn_last(part_drn_last[5]),
    .evt_close(part_evt_close[5]),
    .evt_stall(part_evt_stall[5])
  );

  vsu_partition u_part_6 (
    .clk(clk),
    .rst_n(partition_reset_n_q[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[6]),
    .scan_out(part_scan_out[6]),
    .tri_valid(part_tri_valid[6]),
    .tri_index(column_index[2]),
    .tri_end(column_end[2]),
    .tri_credit(part_tri_credit[6]),
    .drn_request(part_drn_request[6]),
    .drn_request_end(part_drn_request_end[6]),
    .drn_grant(part_drn_grant[6]),
    .drn_credit(part_drn_credit[6]),
    .drn_valid(part_drn_valid[6]),
    .drn_data(part_drn_data[6]),
    .drn_last(part_drn_last[6]),
    .evt_close(part_evt_close[6]),
    .evt_stall(part_evt_stall[6])
  );

  vsu_partition u_part_7 (
    .clk(clk),
    .rst_n(partition_reset_n_q[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[7]),
    .scan_out(part_scan_out[7]),
    .tri_valid(part_tri_valid[7]),
    .tri_index(column_index[3]),
    .tri_end(column_end[3]),
    .tri_credit(part_tri_credit[7]),
    .drn_request(part_drn_request[7]),
    .drn_request_end(part_drn_request_end[7]),
    .drn_grant(part_drn_grant[7]),
    .drn_credit(part_drn_credit[7]),
    .drn_valid(part_drn_valid[7]),
    .drn_data(part_drn_data[7]),
    .drn_last(part_drn_last[7]),
    .evt_close(part_evt_close[7]),
    .evt_stall(part_evt_stall[7])
  );

  // Chains are stitched in the layout, and chain 8 holds only the pclk flip-flops.
  assign scan_out = {1'b0, part_scan_out};

  // MERGER AND OUTPUT
  logic                    beat_valid;
  logic [STREAM_WIDTH-1:0] beat_data;
  logic                    beat_last;
  logic                    fifo_pop;

  vsu_merger u_merger (
    .clk(clk),
    .reset_n(merger_reset_n_q),
    .column_reset_n(column_reset_n_q),
    .scan_en(scan_en),
    .drn_request(part_drn_request),
    .drn_request_end(part_drn_request_end),
    .drn_grant(part_drn_grant),
    .drn_credit(part_drn_credit),
    .drn_valid(part_drn_valid),
    .drn_data(part_drn_data),
    .drn_last(part_drn_last),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .fifo_pop(fifo_pop)
  );

  vsu_output_fifo u_output_fifo (
    .clk(clk),
    .reset_n(output_reset_n_q),
    .port_reset_n(output_port_reset_n),
    .scan_en(scan_en),
    .write_valid(beat_valid),
    .write_data(beat_data),
    .write_last(beat_last),
    .storage_pop(fifo_pop),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .beat_sent(beat_sent),
    .batch_sent(batch_sent)
  );

endmodule
