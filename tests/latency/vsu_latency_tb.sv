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

  // AFTER RESET
  // rst_n falls and rises again with a lone triangle waiting at the input from the
  // release on, so it is transferred at the first edge with in_ready high. Its box
  // covers every bin and it ends its draw, so every partition writes it, and the
  // latency is the worst of the eight.
  int unsigned reset_measured = 0;

  task automatic measure_after_reset(input string banks, input int unsigned a, input int unsigned b,
                                     input int unsigned c);
    logic [191:0] slot = '0;
    longint unsigned release_cycle;
    int unsigned latency [8];
    int unsigned slowest = 0;
    int unsigned slowest_partition = 0;
    slot[95:0] = {c, b, a};
    slot[159:96] = {16'd65535, 16'd65535, 16'd0, 16'd0};
    slot[161:160] = 2'b11;

    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    repeat (80) @(posedge clk);
    written = '{default: 0};
    transferred = 0;
    in_data <= {192'h0, slot};
    #(period_ns * 0.3);
    release_cycle = cycle;
    rst_n = 1'b1;
    in_valid <= 1'b1;

    while (!transferred && cycle - release_cycle < 400)
      @(posedge clk);
    if (!transferred) begin
      $display("LATENCY FAIL: after reset, no transfer within 400 cycles of the release");
      failures++;
      return;
    end
    while (written != '{default: 1} && cycle - transfer_cycle < 200)
      @(posedge clk);
    for (int k = 0; k < 8; k++) begin
      if (!written[k]) begin
        $display("LATENCY FAIL: after reset, partition %0d never wrote triangle (%h, %h, %h)", k, a, b, c);
        failures++;
        continue;
      end
      latency[k] = write_cycle[k] - transfer_cycle;
      if (latency[k] > slowest) begin
        slowest = latency[k];
        slowest_partition = k;
      end
    end
    $display("LATENCY after reset, indices in %s: transfer at edge %0d after the release, worst %0d cycles (partition %0d), partitions %0d %0d %0d %0d %0d %0d %0d %0d",
             banks, transfer_cycle - release_cycle, slowest, slowest_partition,
             latency[0], latency[1], latency[2], latency[3], latency[4], latency[5], latency[6], latency[7]);
    reset_measured++;
    if (slowest > worst) begin
      worst = slowest;
      worst_partition = slowest_partition;
    end
    if (slowest > limit) begin
      $display("LATENCY FAIL: after reset, triangle (%h, %h, %h) took %0d cycles in partition %0d, limit %0d",
               a, b, c, slowest, slowest_partition, limit);
      failures++;
    end
    repeat (100) @(posedge clk);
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

    // The bank is the low index bits with the top one flipped by the parity of the bits
    // above them. With four or eight banks, base, base+1 and base+2 fall in three banks,
    // and base, base+24 and base+40 (two more upper bits each) in one.
    measure_after_reset("three banks", 32'h0123_4500, 32'h0123_4501, 32'h0123_4502);
    measure_after_reset("two banks", 32'h0234_5600, 32'h0234_5618, 32'h0234_5601);
    measure_after_reset("one bank", 32'h0345_6700, 32'h0345_6718, 32'h0345_6728);

    for (int l = 0; l < 32; l++)
      if (histogram[l] != 0)
        $display("LATENCY histogram %0d cycles: %0d triangles", l, histogram[l]);
    $display("LATENCY worst %0d cycles (partition %0d) over %0d triangles, limit %0d", worst, worst_partition,
             measured + reset_measured, limit);
    if (failures == 0 && measured == 8 * triples && reset_measured == 3)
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
