`timescale 1ns/1ps

module vsu_latency_tb;

  // CLOCKS
  real period_ns = 0.741;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [383:0] in_data = '0;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_last;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [8:0]   scan_out;

  vsu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .out_last(out_last),
    .pclk(pclk),
    .presetn(presetn),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr(12'h0),
    .pwdata(32'h0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(1'b0),
    .scan_in(9'h0),
    .scan_out(scan_out)
  );

  // TRIANGLE BUFFER WRITES
  // The bench looks inside the design here, which the sign-off bench never does.
  logic [7:0] buffer_write;

  assign buffer_write[0] = (dut.u_part_0.u_batch_writer.u_triangle_buffer_0.u_macro.ce_in && dut.u_part_0.u_batch_writer.u_triangle_buffer_0.u_macro.we_in)
                        || (dut.u_part_0.u_batch_writer.u_triangle_buffer_1.u_macro.ce_in && dut.u_part_0.u_batch_writer.u_triangle_buffer_1.u_macro.we_in);
  assign buffer_write[1] = (dut.u_part_1.u_batch_writer.u_triangle_buffer_0.u_macro.ce_in && dut.u_part_1.u_batch_writer.u_triangle_buffer_0.u_macro.we_in)
                        || (dut.u_part_1.u_batch_writer.u_triangle_buffer_1.u_macro.ce_in && dut.u_part_1.u_batch_writer.u_triangle_buffer_1.u_macro.we_in);
  assign buffer_write[2] = (dut.u_part_2.u_batch_writer.u_triangle_buffer_0.u_macro.ce_in && dut.u_part_2.u_batch_writer.u_triangle_buffer_0.u_macro.we_in)
                        || (dut.u_part_2.u_batch_writer.u_triangle_buffer_1.u_macro.ce_in && dut.u_part_2.u_batch_writer.u_triangle_buffer_1.u_macro.we_in);
  assign buffer_write[3] = (dut.u_part_3.u_batch_writer.u_triangle_buffer_0.u_macro.ce_in && dut.u_part_3.u_batch_writer.u_triangle_buffer_0.u_macro.we_in)
                        || (dut.u_part_3.u_batch_writer.u_triangle_buffer_1.u_macro.ce_in && dut.u_part_3.u_batch_writer.u_triangle_buffer_1.u_macro.we_in);
  assign buffer_write[4] = (dut.u_part_4.u_batch_writer.u_triangle_buffer_0.u_macro.ce_in && dut.u_part_4.u_batch_writer.u_triangle_buffer_0.u_macro.we_in)
                        || (dut.u_part_4.u_batch_writer.u_triangle_buffer_1.u_macro.ce_in && dut.u_part_4.u_batch_writer.u_triangle_buffer_1.u_macro.we_in);
  assign buffer_write[5] = (dut.u_part_5.u_batch_writer.u_triangle_buffer_0.u_macro.ce_in && dut.u_part_5.u_batch_writer.u_triangle_buffer_0.u_macro.we_in)
                        || (dut.u_part_5.u_batch_writer.u_triangle_buffer_1.u_macro.ce_in && dut.u_part_5.u_batch_writer.u_triangle_buffer_1.u_macro.we_in);
  assign buffer_write[6] = (dut.u_part_6.u_batch_writer.u_triangle_buffer_0.u_macro.ce_in && dut.u_part_6.u_batch_writer.u_triangle_buffer_0.u_macro.we_in)
                        || (dut.u_part_6.u_batch_writer.u_triangle_buffer_1.u_macro.ce_in && dut.u_part_6.u_batch_writer.u_triangle_buffer_1.u_macro.we_in);
  assign buffer_write[7] = (dut.u_part_7.u_batch_writer.u_triangle_buffer_0.u_macro.ce_in && dut.u_part_7.u_batch_writer.u_triangle_buffer_0.u_macro.we_in)
                        || (dut.u_part_7.u_batch_writer.u_triangle_buffer_1.u_macro.ce_in && dut.u_part_7.u_batch_writer.u_triangle_buffer_1.u_macro.we_in);

  // EDGE COUNTING
  longint unsigned cycle = 0;
  longint unsigned transfer_cycle = 0;
  longint unsigned write_cycle [8];
  bit transferred = 0;
  bit written [8];

  always @(posedge clk) begin
    cycle++;
    if (in_valid && in_ready) begin
      transfer_cycle = cycle;
      transferred = 1;
      in_valid <= 1'b0;
    end
    for (int k = 0; k < 8; k++)
      if (buffer_write[k] && transferred && !written[k]) begin
        write_cycle[k] = cycle;
        written[k] = 1;
      end
  end

  // STIMULUS
  int unsigned limit = 12;
  int unsigned worst = 0;
  int unsigned worst_partition = 0;
  int unsigned measured = 0;
  int unsigned failures = 0;
  int unsigned histogram [32];

  function automatic logic [191:0] slot_in_bin(input int bin, input int unsigned a, input int unsigned b,
                                               input int unsigned c);
    logic [191:0] slot = '0;
    int unsigned x = (bin % 4) * 1024 + 500;
    int unsigned y = (bin / 4) * 1024 + 500;
    slot[95:0] = {c, b, a};
    slot[159:96] = {16'(y + 8), 16'(x + 8), 16'(y), 16'(x)};
    slot[160] = 1'b1;
    return slot;
  endfunction

  // Index triples that share many address bits, so that some land in one bank, some in
  // two and some spread, whatever the bank hash.
  task automatic triple(input int n, input int unsigned base, output int unsigned a, output int unsigned b,
                        output int unsigned c);
    int unsigned step [12] = '{1, 8, 64, 512, 513, 4096, 32'h8000, 32'h4_0000, 32'h20_0000, 32'h100_0000, 3, 24};
    a = base;
    if (n < 12) begin
      b = base + step[n];
      c = base + 2 * step[n];
    end else if (n < 24) begin
      b = base ^ (32'h1 << (n - 12));
      c = base ^ (32'h1 << (n - 12 + 9));
    end else begin
      b = base ^ $urandom;
      c = base ^ $urandom;
    end
  endtask

  task automatic measure(input int bin, input int unsigned a, input int unsigned b, input int unsigned c);
    int unsigned latency;
    @(posedge clk);
    written = '{default: 0};
    in_data <= {192'h0, slot_in_bin(bin, a, b, c)};
    in_valid <= 1'b1;
    transferred = 0;
    while (!transferred)
      @(posedge clk);
    while (!written[bin] && cycle - transfer_cycle < 40)
      @(posedge clk);
    if (!written[bin]) begin
      $display("LATENCY FAIL: partition %0d triangle (%h, %h, %h) never written", bin, a, b, c);
      failures++;
      return;
    end
    latency = write_cycle[bin] - transfer_cycle;
    measured++;
    histogram[latency < 31 ? latency : 31]++;
    if (latency > worst) begin
      worst = latency;
      worst_partition = bin;
    end
    if (latency > limit) begin
      $display("LATENCY FAIL: partition %0d triangle (%h, %h, %h) took %0d cycles, limit %0d", bin, a, b, c, latency, limit);
      failures++;
    end
    // Let the unit settle so the next triangle meets an idle unit
    repeat (24) @(posedge clk);
  endtask

  initial begin
    int unsigned triples = 40;
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("triples=%d", triples));
    repeat (60) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    presetn = 1'b1;

    // The table is cleared after reset
    repeat (200) @(posedge clk);
    for (int bin = 0; bin < 8; bin++)
      for (int n = 0; n < triples; n++) begin
        int unsigned a;
        int unsigned b;
        int unsigned c;
        triple(n, (bin << 28) | (n << 16) | 32'h0000_0100, a, b, c);
        measure(bin, a, b, c);
      end

    for (int l = 0; l < 32; l++)
      if (histogram[l] != 0)
        $display("LATENCY histogram %0d cycles: %0d triangles", l, histogram[l]);
    $display("LATENCY worst %0d cycles (partition %0d) over %0d triangles, limit %0d", worst, worst_partition, measured, limit);
    if (failures == 0 && measured == 8 * triples)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #2ms;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
