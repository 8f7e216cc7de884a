`timescale 1ns/1ps

module vsu_tb;
  import vsu_model_pkg::*;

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

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // CLOCKS
  real period_ns = 0.741;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts at an odd offset so that its edges drift against clk.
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
  logic         out_ready = 1'b0;
  logic [255:0] out_data;
  logic         out_last;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  vsu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  vsu_model model = new();
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned errors = 0;
  bit armed = 0;
  longint unsigned cycle = 0;
  longint unsigned deadline = 200000;
  longint unsigned last_progress = 0;
  int unsigned stuck_limit = 20000;

  logic [383:0] beat_queue [$];
  bit presented = 0;
  int unsigned input_gap_percent = 0;
  longint unsigned beats_taken = 0;
  longint unsigned source_pause_after = 0;      // beat count after which the source idles one cycle
  int unsigned rate_left = 0;                   // beats still to come in the full-rate phase
  int unsigned rate_span = 0;
  int unsigned rate_valid = 0;
  int unsigned rate_low = 0;
  int ready_mode = READY_HIGH;
  int unsigned ready_percent = 70;

  logic [255:0] batch_beats [$];

  // Counts since the last counter clear or main reset
  longint unsigned count_triangles = 0;
  longint unsigned count_draws = 0;
  longint unsigned count_batches = 0;
  longint unsigned count_beats = 0;
  longint unsigned count_input_stalls = 0;
  bit stall_count_exact = 1;

  longint unsigned total_triangles = 0;
  int unsigned probe_lanes = 0;
  int unsigned fresh = 0;
  int unsigned apb_longest_wait = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL: %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // INPUT DRIVER AND MONITOR
  // A beat, once presented, is held until it is taken.
  always @(posedge clk) begin
    bit pause;
    pause = 0;
    cycle++;
    if (rate_left != 0 && (in_valid || rate_span != 0)) begin
      rate_span++;
      rate_valid += in_valid;
      rate_low += !in_ready;
      if (in_valid && in_ready)
        rate_left--;
    end
    if (in_valid && in_ready) begin
      if (armed && !rst_n)
        fail("input beat taken while rst_n is low");
      if (armed) begin
        model.accept_beat(in_data);
        for (int s = 0; s < 2; s++) begin
          count_triangles += in_data[192*s + 160];
          count_draws += in_data[192*s + 161];
          total_triangles += in_data[192*s + 160];
        end
      end
      last_progress = cycle;
      void'(beat_queue.pop_front());
      presented = 0;
      beats_taken++;
      pause = beats_taken == source_pause_after;
    end else if (in_valid && rst_n && armed) begin
      count_input_stalls++;
    end
    if (!presented && !pause && beat_queue.size() != 0 && $urandom_range(99) >= input_gap_percent)
      presented = 1;
    in_valid <= presented;
    if (presented)
      in_data <= beat_queue[0];
  end

  // STREAM MONITOR
  // An offered beat must stay as it is until taken. The reset is the one exception.
  logic         held_valid = 1'b0;
  logic [256:0] held_beat;

  always @(posedge clk) begin
    if (armed && rst_n && held_valid && !(out_valid && {out_last, out_data} == held_beat))
      fail("stream beat withdrawn or changed before it was taken");
    held_valid = out_valid && !out_ready && rst_n;
    held_beat = {out_last, out_data};
    if (out_valid && out_ready && armed) begin
      if (!rst_n) begin
        fail("stream beat sent while rst_n is low");
      end else begin
        batch_beats.push_back(out_data);
        count_beats++;
        last_progress = cycle;
        if (out_last) begin
          if (test_name == "sharing")
            check_sharing(batch_beats);
          if (test_name == "inserts")
            check_inserts(batch_beats);
          model.check_batch(batch_beats);
          batch_beats.delete();
          count_batches++;
        end else if (batch_beats.size() > 1 + 64 + 64) begin
          fail("batch longer than any legal batch, out_last missing");
          batch_beats.delete();
        end
      end
    end
    case (ready_mode)
      READY_HIGH: out_ready <= 1'b1;
      READY_LOW: out_ready <= 1'b0;
      default: out_ready <= ($urandom_range(99) < ready_percent);
    endcase
  end

  // MAIN RESET
  // Everything in flight is lost, and the stream is checked afresh from here.
  always @(negedge rst_n) begin
    if (armed) begin
      model.reset();
      model.set_default_splits();
      batch_beats.delete();
      count_triangles = 0;
      count_draws = 0;
      count_batches = 0;
      count_beats = 0;
      count_input_stalls = 0;
    end
  end

  // APB HANDSHAKE DURING RESET
  always @(posedge pclk)
    if (armed && !presetn && psel && penable && pready)
      fail("APB transfer completed while presetn is low");

  // WATCHDOGS
  always @(posedge clk) begin
    if (cycle > deadline) begin
      fail($sformatf("watchdog: run passed %0d cycles", deadline));
      finish_run();
    end
    if (armed && ready_mode != READY_LOW && cycle - last_progress > stuck_limit
        && (model.pending_count() != 0 || beat_queue.size() != 0)) begin
      fail($sformatf("watchdog: no transfer for %0d cycles with work pending", stuck_limit));
      finish_run();
    end
  end

  // APB DRIVER
  // An access cut by presetn is dropped, as the master shares that reset. With follow set,
  // an access that starts at the edge that completed the one before goes straight into its
  // setup phase, back to back, so its access phase also covers the return to idle of the
  // handshake before it. The accesses that the reset tests time against pclk start at the
  // next edge, as a lone access does.
  realtime apb_done_at = -1.0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit cut,
                            input bit follow = 0);
    int unsigned waited = 0;
    cut = 0;
    if (!follow || $realtime != apb_done_at)
      @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    while (!pready || !presetn) begin
      if (!presetn) begin
        cut = 1;
        break;
      end
      waited++;
      if (waited > 1000) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
      @(posedge pclk);
    end
    // pready must rise within 10 pclk cycles of the first cycle of the access phase
    if (!cut && waited > 9)
      fail($sformatf("APB access to %h took %0d pclk cycles of its access phase, 10 at most", address, waited + 1));
    if (!cut && waited > apb_longest_wait)
      apb_longest_wait = waited;
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    apb_done_at = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit cut;
    apb_access(1, address, data, read_data, error, cut, 1);
    if (error || cut)
      fail($sformatf("APB write to %h: pslverr %0d, cut %0d", address, error, cut));
    case (address)
      ADDR_SPLIT_X0: model.split_x[0] = data[15:0];
      ADDR_SPLIT_X1: model.split_x[1] = data[15:0];
      ADDR_SPLIT_X2: model.split_x[2] = data[15:0];
      ADDR_SPLIT_Y: model.split_y = data[15:0];
      ADDR_CTRL:
        if (data[0]) begin
          count_triangles = 0;
          count_draws = 0;
          count_batches = 0;
          count_beats = 0;
          count_input_stalls = 0;
        end
      default: ;
    endcase
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data,
                          input logic [31:0] write_data = 32'h0);
    bit error;
    bit cut;
    apb_access(0, address, write_data, read_data, error, cut, 1);
    if (error || cut)
      fail($sformatf("APB read of %h: pslverr %0d, cut %0d", address, error, cut));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] read_data;
    apb_read(address, read_data);
    if ((read_data & mask) !== (expected & mask))
      fail($sformatf("APB read of %h gave %h, %h expected", address, read_data, expected & mask));
  endtask

  task automatic write_splits(input int unsigned x0, input int unsigned x1, input int unsigned x2, input int unsigned y);
    apb_write(ADDR_SPLIT_X0, x0);
    apb_write(ADDR_SPLIT_X1, x1);
    apb_write(ADDR_SPLIT_X2, x2);
    apb_write(ADDR_SPLIT_Y, y);
  endtask

  task automatic check_splits();
    apb_expect(ADDR_SPLIT_X0, 32'hFFFF, model.split_x[0]);
    apb_expect(ADDR_SPLIT_X1, 32'hFFFF, model.split_x[1]);
    apb_expect(ADDR_SPLIT_X2, 32'hFFFF, model.split_x[2]);
    apb_expect(ADDR_SPLIT_Y, 32'hFFFF, model.split_y);
  endtask

  // Counters at idle against the bench's own counts
  task automatic check_counters();
    logic [31:0] value;
    apb_read(ADDR_TRIANGLES_IN, value);
    if (value != 32'(count_triangles))
      fail($sformatf("TRIANGLES_IN reads %0d, %0d accepted", value, count_triangles));
    apb_read(ADDR_DRAWS_IN, value);
    if (value != 32'(count_draws))
      fail($sformatf("DRAWS_IN reads %0d, %0d accepted", value, count_draws));
    apb_read(ADDR_BATCHES_OUT, value);
    if (value != 32'(count_batches))
      fail($sformatf("BATCHES_OUT reads %0d, %0d received", value, count_batches));
    apb_read(ADDR_BEATS_OUT, value);
    if (value != 32'(count_beats))
      fail($sformatf("BEATS_OUT reads %0d, %0d received", value, count_beats));
    apb_read(ADDR_BATCH_CLOSES, value);
    if (value != 32'(count_batches))
      fail($sformatf("BATCH_CLOSES reads %0d, %0d batches received", value, count_batches));
    apb_read(ADDR_INPUT_STALLS, value);
    // The counter is held in reset for the synchronizer's cycles after rst_n rises, while
    // the bench already counts, so after a main reset only a small shortfall is allowed.
    if (stall_count_exact ? value != 32'(count_input_stalls)
                          : (value > 32'(count_input_stalls) || value + 8 < 32'(count_input_stalls)))
      fail($sformatf("INPUT_STALLS reads %0d, %0d counted", value, count_input_stalls));
    apb_read(ADDR_ADMIT_STALLS, value);
    $display("counters: triangles %0d draws %0d batches %0d beats %0d input stalls %0d admission stalls %0d",
             count_triangles, count_draws, count_batches, count_beats, count_input_stalls, value);
  endtask

  // STIMULUS TASKS
  function automatic logic [191:0] make_slot(input int unsigned a, input int unsigned b, input int unsigned c,
                                             input int unsigned x_min, input int unsigned y_min,
                                             input int unsigned x_max, input int unsigned y_max,
                                             input bit end_bit);
    logic [191:0] slot = '0;
    slot[31:0] = a;
    slot[63:32] = b;
    slot[95:64] = c;
    slot[111:96] = x_min[15:0];
    slot[127:112] = y_min[15:0];
    slot[143:128] = x_max[15:0];
    slot[159:144] = y_max[15:0];
    slot[160] = 1'b1;
    slot[161] = end_bit;
    slot[191:162] = 30'($urandom);
    return slot;
  endfunction

  function automatic logic [191:0] end_slot();
    logic [191:0] slot = empty_slot();
    slot[161] = 1'b1;
    return slot;
  endfunction

  // The fields of an empty slot are ignored, so they carry noise
  function automatic logic [191:0] empty_slot();
    logic [191:0] slot;
    for (int k = 0; k < 6; k++)
      slot[32*k +: 32] = $urandom;
    slot[161:160] = 2'b00;
    return slot;
  endfunction

  // A small box inside bin k under the reset splits
  function automatic logic [191:0] triangle_in_bin(input int bin, input int unsigned a, input int unsigned b,
                                                   input int unsigned c, input bit end_bit = 0);
    int unsigned x = (bin % 4) * 1024 + 8 + (a * 37) % 1000;
    int unsigned y = (bin / 4) * 1024 + 8 + (a * 53) % 1000;
    return make_slot(a, b, c, x, y, x + 8, y + 8, end_bit);
  endfunction

  function automatic int unsigned fresh_index();
    fresh++;
    return fresh * 32'h9E37_79B1 + seed;
  endfunction

  task automatic send_beat(input logic [191:0] slot0, input logic [191:0] slot1);
    beat_queue.push_back({slot1, slot0});
  endtask

  task automatic send_list(ref logic [191:0] list [$]);
    for (int i = 0; i < list.size(); i += 2)
      send_beat(list[i], i + 1 < list.size() ? list[i + 1] : empty_slot());
    list.delete();
  endtask

  task automatic send_end();
    send_beat(end_slot(), empty_slot());
  endtask

  // Strip-ordered grid, vertex (i, j) numbered base + j*(quads+1) + i
  task automatic grid_mesh(ref logic [191:0] list [$], input int bin, input int unsigned base,
                           input int quads, input int rows);
    for (int j = 0; j < rows; j++)
      for (int i = 0; i < quads; i++) begin
        int unsigned v00 = base + j * (quads + 1) + i;
        int unsigned v10 = v00 + 1;
        int unsigned v01 = v00 + quads + 1;
        int unsigned v11 = v01 + 1;
        list.push_back(triangle_in_bin(bin, v00, v01, v10));
        list.push_back(triangle_in_bin(bin, v10, v01, v11));
      end
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_sent();
    while (beat_queue.size() != 0 || in_valid)
      @(posedge clk);
  endtask

  task automatic wait_idle();
    wait_sent();
    while (!model.idle() || batch_beats.size() != 0)
      @(posedge clk);
    wait_cycles(64);
    if (out_valid)
      fail("out_valid high with no batch due");
  endtask

  task automatic finish_run();
    model.report_pending();
    $display("model: %0d batches checked (%0d flagged, %0d header-only, %0d closed on vertices, %0d on triangles), largest V %0d, %0d duplicate vertices",
             model.batches_checked, model.flagged_batches, model.header_only, model.vertex_closes,
             model.triangle_closes, model.largest_vertex_count, model.duplicate_vertices);
    $display("APB: longest access phase %0d pclk cycles", apb_longest_wait + 1);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d bench errors, %0d model errors", errors, model.errors);
    $finish;
  endtask

  task automatic end_test();
    send_end();
    input_gap_percent = 0;
    ready_mode = READY_HIGH;
    wait_idle();
    check_counters();
    finish_run();
  endtask

  // STARTUP
  // Outputs are not judged until the reset has acted, because gate-level runs start from
  // random flop contents.
  task automatic start_unit();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(80);
    #(period_ns * 0.3);
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_cycles(20);
    armed = 1;
    last_progress = cycle;
    apb_read(ADDR_ID, probe_lanes);
    if (probe_lanes[31:8] !== 24'h5653_01)
      fail($sformatf("APB read of %h gave %h, %h expected", ADDR_ID, probe_lanes, 32'h5653_0100));
    probe_lanes = probe_lanes & 32'hFF;
    if (probe_lanes < 3 || probe_lanes > 6)
      fail($sformatf("ID gives %0d probe lanes", probe_lanes));
    check_splits();
  endtask

  // TESTS
  // WORKLOAD
  // A regular mesh of 8x8-pixel quads, 512 quads along x (pixels 0 to 4096) and 32 rows
  // (pixels 896 to 1152), so the strips cross the three x splits and the rows move up
  // across the y split of the reset splits (bins of 1024x1024 pixels). Vertex (i, j) sits
  // at pixel (8i, 896 + 8j) with global index 513j + i. Quad (i, j) is one beat, T0 =
  // (v(i,j), v(i+1,j), v(i,j+1)) in slot 0 and T1 = (v(i+1,j), v(i+1,j+1), v(i,j+1)) in
  // slot 1, quads in rising i, strips in rising j, one draw ended on the last beat.
  task automatic test_workload();
    int unsigned rows = 32;
    longint unsigned first_cycle;
    longint unsigned last_cycle;
    longint unsigned rate;
    void'($value$plusargs("rows=%d", rows));
    deadline = 100000;
    apb_write(ADDR_CTRL, 1);
    for (int j = 0; j < rows; j++)
      for (int i = 0; i < 512; i++) begin
        int unsigned v00 = 513 * j + i;
        int unsigned v10 = v00 + 1;
        int unsigned v01 = v00 + 513;
        int unsigned v11 = v01 + 1;
        int unsigned x = 8 * i;
        int unsigned y = 896 + 8 * j;
        send_beat(make_slot(v00, v10, v01, x, y, x + 8, y + 8, 0),
                  make_slot(v10, v11, v01, x, y, x + 8, y + 8, (j == rows - 1) && (i == 511)));
      end

    // From the first to the last accepted beat, both included
    while (total_triangles == 0)
      @(posedge clk);
    first_cycle = cycle;
    while (beat_queue.size() != 0)
      @(posedge clk);
    last_cycle = cycle;
    rate = total_triangles * 1000 / (last_cycle - first_cycle + 1);
    wait_idle();
    $display("FIGURE triangles_per_kcycle %0d", rate);
    $display("FIGURE probe_lanes %0d", probe_lanes);
    $display("FIGURE bins_per_triangle_milli %0d", model.bin_hits * 1000 / model.triangles_in);
    $display("FIGURE vertices_per_triangle_milli %0d", model.vertices_out * 1000 / model.triangles_out);
    if (rate < probe_lanes * 250)
      fail($sformatf("throughput %0d triangles per 1000 cycles, goal %0d at %0d lanes", rate, probe_lanes * 250, probe_lanes));
    check_counters();
    finish_run();
  endtask

  // RANDOM TRAFFIC
  // Boxes of random size anywhere in the 16-bit space, some inverted, across bins, with
  // random ends of draw, input gaps and stream back-pressure.
  task automatic random_traffic(input int beats, input int end_percent);
    logic [191:0] slot [2];
    int unsigned pool [$];
    for (int n = 0; n < beats; n++) begin
      for (int s = 0; s < 2; s++) begin
        int unsigned kind = $urandom_range(99);
        int unsigned index [3];
        int unsigned x = $urandom_range(4200);
        int unsigned y = $urandom_range(2200);
        int unsigned width = ($urandom_range(9) == 0) ? $urandom_range(3000) : $urandom_range(40);
        int unsigned height = ($urandom_range(9) == 0) ? $urandom_range(1500) : $urandom_range(40);
        for (int k = 0; k < 3; k++) begin
          if (pool.size() > 8 && $urandom_range(99) < 60)
            index[k] = pool[$urandom_range(pool.size() - 1)];
          else begin
            index[k] = fresh_index();
            pool.push_back(index[k]);
            if (pool.size() > 64)
              void'(pool.pop_front());
          end
        end
        if (kind < 8)
          slot[s] = empty_slot();
        else if (kind < 10)
          slot[s] = make_slot(index[0], index[1], index[2], x + 50, y + 50, x, y, 0);
        else if (kind < 12)
          slot[s] = make_slot(index[0], index[1], index[2], 65535 - width, 65535 - height, 65535, 65535, 0);
        else
          slot[s] = make_slot(index[0], index[1], index[2], x, y, x + width, y + height, 0);
        if ($urandom_range(999) < end_percent * 10)
          slot[s][161] = 1'b1;
      end
      send_beat(slot[0], slot[1]);
    end
  endtask

  task automatic test_random();
    deadline = 150000;
    apb_write(ADDR_CTRL, 1);
    input_gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    random_traffic(1000, 2);
    wait_sent();
    ready_percent = 90;
    random_traffic(500, 1);
    end_test();
  endtask

  // FULL RATE
  // in_valid is held high for 1000 cycles, with the source idle for one cycle in the
  // middle. Every beat carries two triangles for two bins, so each bin takes one
  // triangle every fourth beat, drawn from 64 indices of its own. No end bit is sent,
  // no batch comes near a limit and no table clear runs, so neither the credit rule nor
  // admission can hold a pair, and in_ready must be high in every cycle of the phase.
  task automatic full_rate_phase();
    int unsigned beats = 1000;
    int unsigned pool [8][$];
    int unsigned used [8];
    for (int bin = 0; bin < 8; bin++) begin
      int unsigned base = fresh_index() & 32'hFFFF_FF00;
      for (int i = 0; i < 64; i++)
        pool[bin].push_back(base + i);
      used[bin] = 0;
    end
    wait_sent();
    rate_span = 0;
    rate_valid = 0;
    rate_low = 0;
    rate_left = beats;
    source_pause_after = beats_taken + beats / 2;
    for (int n = 0; n < beats; n++) begin
      logic [191:0] slot [2];
      for (int s = 0; s < 2; s++) begin
        int bin = (2 * n + s) % 8;
        int unsigned j = used[bin]++;
        slot[s] = triangle_in_bin(bin, pool[bin][j % 64], pool[bin][(j + 21) % 64], pool[bin][(j + 43) % 64]);
      end
      send_beat(slot[0], slot[1]);
    end
    while (rate_left != 0)
      @(posedge clk);
    source_pause_after = 0;
    if (rate_low != 0 || rate_valid != beats || rate_span != beats + 1)
      fail($sformatf("full rate: in_ready low in %0d of %0d cycles, in_valid high in %0d (%0d and %0d expected)",
                     rate_low, rate_span, rate_valid, beats + 1, beats));
    $display("full rate: %0d beats in %0d cycles, in_ready low in %0d", beats, rate_span, rate_low);
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    deadline = 150000;

    // Reset values and read-only fields
    apb_expect(ADDR_CTRL, 32'h1, 32'h0);
    apb_expect(ADDR_SPLIT_X0, 32'hFFFF, 1024);
    apb_expect(ADDR_SPLIT_X1, 32'hFFFF, 2048);
    apb_expect(ADDR_SPLIT_X2, 32'hFFFF, 3072);
    apb_expect(ADDR_SPLIT_Y, 32'hFFFF, 1024);
    for (logic [11:0] a = ADDR_TRIANGLES_IN; a <= ADDR_ADMIT_STALLS; a += 4)
      apb_expect(a, 32'hFFFF_FFFF, 0);

    // Sustained input rate, then the counters, INPUT_STALLS among them. While the batches
    // drain, CTRL, ID and unmapped addresses are written and read, which touches no split
    // and no counter: writes to CTRL with bit 0 clear, to ID and to unmapped addresses are
    // ignored, CTRL's upper bits read 0 and unmapped addresses read 0.
    full_rate_phase();
    send_end();
    fork
      wait_idle();
      begin
        apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
        apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);
        apb_write(ADDR_ID, 32'h0);
        apb_expect(ADDR_ID, 32'hFFFF_FF00, 32'h5653_0100);
        apb_write(12'h008, 32'hFFFF_FFFF);
        apb_write(12'h020, 32'hFFFF_FFFF);
        apb_write(12'h11C, 32'hFFFF_FFFF);
        apb_write(12'hFFC, 32'hFFFF_FFFF);
        apb_expect(12'h008, 32'hFFFF_FFFF, 0);
        apb_expect(12'h00C, 32'hFFFF_FFFF, 0);
        apb_expect(12'h020, 32'hFFFF_FFFF, 0);
        apb_expect(12'h0FC, 32'hFFFF_FFFF, 0);
        apb_expect(12'h11C, 32'hFFFF_FFFF, 0);
        apb_expect(12'h200, 32'hFFFF_FFFF, 0);
        apb_expect(12'hFFC, 32'hFFFF_FFFF, 0);
      end
    join
    check_counters();

    // Every read-write field, several patterns
    // Upper bits of the splits read 0
    for (int p = 0; p < 4; p++) begin
      pattern = (p == 0) ? 32'hAAAA_5555 : (p == 1) ? 32'h5555_AAAA : (p == 2) ? 32'hFFFF_FFFF : 32'h0000_0000;
      write_splits(pattern, pattern ^ 32'h1, pattern ^ 32'h8000, pattern ^ 32'h0100);
      apb_expect(ADDR_SPLIT_X0, 32'hFFFF_FFFF, pattern & 32'hFFFF);
      apb_expect(ADDR_SPLIT_X1, 32'hFFFF_FFFF, (pattern ^ 32'h1) & 32'hFFFF);
      apb_expect(ADDR_SPLIT_X2, 32'hFFFF_FFFF, (pattern ^ 32'h8000) & 32'hFFFF);
      apb_expect(ADDR_SPLIT_Y, 32'hFFFF_FFFF, (pattern ^ 32'h0100) & 32'hFFFF);
    end

    // Traffic under uneven splits, then counters, clear and the read-only counters
    write_splits(700, 1500, 3900, 300);
    check_splits();
    input_gap_percent = 10;
    ready_mode = READY_RANDOM;
    random_traffic(300, 2);
    send_end();
    wait_idle();
    check_counters();
    apb_write(ADDR_TRIANGLES_IN, 32'h1234_5678);
    apb_write(ADDR_BATCHES_OUT, 32'h1234_5678);
    check_counters();

    // Splits out of order, which the binning rule still defines. While the triangles pass,
    // every mapped register is read with pwdata driven high, which must change nothing: a
    // split changed now would bin later beats against the model's splits, and the splits
    // and counters are read back at idle.
    write_splits(3000, 1000, 2000, 60000);
    random_traffic(200, 2);
    send_end();
    fork
      wait_idle();
      begin
        for (logic [11:0] a = ADDR_ID; a <= ADDR_SPLIT_Y; a += 4)
          apb_read(a, value, 32'hFFFF_FFFF);
        for (logic [11:0] a = ADDR_TRIANGLES_IN; a <= ADDR_ADMIT_STALLS; a += 4)
          apb_read(a, value, 32'hFFFF_FFFF);
      end
    join
    check_splits();
    check_counters();
    apb_write(ADDR_CTRL, 1);
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);
    for (logic [11:0] a = ADDR_TRIANGLES_IN; a <= ADDR_ADMIT_STALLS; a += 4)
      apb_expect(a, 32'hFFFF_FFFF, 0);
    write_splits(1024, 2048, 3072, 1024);
    random_traffic(200, 2);
    end_test();
  endtask

  // BATCH LIMITS
  task automatic test_limits();
    logic [191:0] list [$];
    deadline = 300000;
    apb_write(ADDR_CTRL, 1);

    // Vertex-limit closes. Pairs (a,b,c),(b,c,d) of new vertices add four a pair, and a
    // prefix adding 0, 3, 6, 9 or 5 vertices moves the close through every alignment. With
    // 9 and 5 the batch holds 509 vertices when a pair arrives, so the first triangle fills
    // it and the second opens the next, across two beats (9) and within one beat (5).
    for (int prefix = 0; prefix < 5; prefix++) begin
      int unsigned x = fresh_index();
      int unsigned y = fresh_index();
      int unsigned z = fresh_index();
      if (prefix == 4) begin
        list.push_back(triangle_in_bin(prefix, x, y, z));
        list.push_back(triangle_in_bin(prefix, z, fresh_index(), fresh_index()));
      end else begin
        for (int t = 0; t < prefix; t++)
          list.push_back(triangle_in_bin(prefix, fresh_index(), fresh_index(), fresh_index()));
      end
      for (int pair = 0; pair < 300; pair++) begin
        int unsigned a;
        int unsigned b;
        int unsigned c;
        int unsigned d = fresh_index();
        one_bank_triple(a, b, c, pair + prefix);
        list.push_back(triangle_in_bin(prefix, a, b, c));
        list.push_back(triangle_in_bin(prefix, b, c, d));
      end
      send_list(list);
      send_end();
    end
    wait_sent();

    // Long strips of new vertices in two bins at once, closing on the vertex limit
    for (int row = 0; row < 2; row++) begin
      int unsigned base_a = fresh_index() & 32'h7FFF_F000;
      grid_mesh(list, 0, base_a, 700, 1);
    end
    send_list(list);

    // Triangle-limit closes. A narrow grid reuses each vertex about six times, so the
    // 513th triangle closes the batch with V near 290. A lone triangle ahead moves the
    // close into the middle of a quad pair.
    for (int shift = 0; shift < 2; shift++) begin
      int bin = 4 + shift * 2;
      if (shift == 1)
        list.push_back(triangle_in_bin(bin, fresh_index(), fresh_index(), fresh_index()));
      grid_mesh(list, bin, fresh_index() & 32'h0FFF_0000, 16, 40);
      send_list(list);
    end
    send_end();
    wait_sent();

    // Lone and paired beats in turn. The number of new vertices per triangle cycles through
    // 3, 1, 2 and 0, which walks the open vertex word through all eight alignments and the
    // triangle word through both, with idle cycles so partial words are written through.
    input_gap_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    begin
      int unsigned recent [$];
      for (int k = 0; k < 3; k++)
        recent.push_back(fresh_index());
      for (int n = 0; n < 700; n++) begin
        logic [191:0] slot [2];
        int count = (n % 2 == 0) ? 1 : 2;
        for (int s = 0; s < count; s++) begin
          int unsigned index [3];
          int new_vertices = (n * 3 + s) % 4;
          new_vertices = (new_vertices == 0) ? 3 : (new_vertices == 3) ? 0 : new_vertices;
          for (int k = 0; k < 3; k++)
            index[k] = (k < new_vertices) ? fresh_index() : recent[recent.size() - 1 - k];
          for (int k = 0; k < 3; k++)
            if (k < new_vertices)
              recent.push_back(index[k]);
          while (recent.size() > 6)
            void'(recent.pop_front());
          slot[s] = triangle_in_bin(2, index[0], index[1], index[2]);
        end
        send_beat(slot[0], count == 2 ? slot[1] : empty_slot());
      end
    end
    end_test();
  endtask

  // Three indices that differ in single address fields, so that several of them share a
  // bank under a folding hash, with the pattern varied from triangle to triangle.
  task automatic one_bank_triple(output int unsigned a, output int unsigned b, output int unsigned c, input int n);
    int unsigned base = fresh_index() & 32'hFFF0_0000;
    int shift = 3 * (n % 6);
    a = base;
    b = base + (32'h1 << (shift + 6));
    c = base + (32'h2 << (shift + 6)) + (32'h1 << (n % 3));
    case (n % 4)
      0: ;
      1: begin b = base ^ 32'h0000_0208; c = base ^ 32'h0004_1040; end
      2: begin b = base + 64; c = base + 128; end
      default: begin b = base + 512; c = base + 1024; end
    endcase
  endtask

  // TAG WRAP
  // One triangle per draw in bin 5, so partition 5 closes exactly one batch a draw and its
  // tag comes back to the value of draw 0 at draw 8192. The marked triangle is sent in
  // draw 0 and again from draw 8192 on, and the draws between reuse three other indices,
  // so the entries written in draw 0 stay in the table with the tag that matches again.
  // Every partition closes a batch a draw, so all eight tags enter their upper half at
  // the end of draw 4095 and wrap at the end of draw 8191. Each of these two draws, and
  // draw 1 for comparison, is sent alone into an idle unit, and a burst into bins 6 and 7
  // follows it at once, during which in_ready must stay high, because the table sweep
  // holds no probe. The end-flagged triangle of the draw after each, and draw 0, is sent
  // once the stream has carried every flagged batch before it, and its header in bin 5
  // must come no later after its transfer than that of draw 0.
  task automatic test_tag_wrap();
    int unsigned draws = 8200;
    int unsigned marked [3];
    int unsigned filler [3];
    int unsigned reference = 0;
    int unsigned latency;
    void'($value$plusargs("draws=%d", draws));
    deadline = 64'(draws) * 100 + 20000;
    foreach (marked[k]) marked[k] = fresh_index();
    foreach (filler[k]) filler[k] = fresh_index();
    apb_write(ADDR_CTRL, 1);
    for (int unsigned d = 0; d < draws; d++) begin
      bit use_marked = (d == 0) || (d >= 8192);
      int unsigned a = use_marked ? marked[0] : filler[0];
      int unsigned b = use_marked ? marked[1] : filler[1];
      int unsigned c = use_marked ? marked[2] : filler[2];
      if (d == 1 || d == 4095 || d == 8191) begin
        wait_stream_idle();
        send_beat(triangle_in_bin(5, a, b, c, 1), empty_slot());
        wait_sent();
        side_burst(d);
      end else if (d == 0 || d == 2 || d == 4096 || d == 8192) begin
        header_latency(triangle_in_bin(5, a, b, c, 1), 5, latency);
        if (d == 0)
          reference = latency;
        else if (latency > reference)
          fail($sformatf("draw %0d took %0d cycles from its transfer to its header, draw 0 in an idle unit %0d",
                         d, latency, reference));
        $display("tag wrap: draw %0d header %0d cycles after its transfer", d, latency);
      end else begin
        send_beat(triangle_in_bin(5, a, b, c, 1), empty_slot());
      end
    end
    end_test();
  endtask

  // 100 beats, every second one with a triangle for bin 6 and one for bin 7 from 64
  // indices a bin, and no end. The bins come after bin 5 in the order of a draw's
  // batches, so they leave its header where it was.
  task automatic side_burst(input int unsigned after);
    int unsigned beats = 100;
    int unsigned pool [2][$];
    for (int k = 0; k < 2; k++) begin
      int unsigned base = fresh_index() & 32'hFFFF_FF00;
      for (int i = 0; i < 64; i++)
        pool[k].push_back(base + i);
    end
    rate_span = 0;
    rate_valid = 0;
    rate_low = 0;
    rate_left = beats;
    for (int n = 0; n < beats; n++) begin
      if (n % 2 == 0)
        send_beat(triangle_in_bin(6, pool[0][n % 64], pool[0][(n + 21) % 64], pool[0][(n + 43) % 64]),
                  triangle_in_bin(7, pool[1][n % 64], pool[1][(n + 21) % 64], pool[1][(n + 43) % 64]));
      else
        send_beat(empty_slot(), empty_slot());
    end
    while (rate_left != 0)
      @(posedge clk);
    $display("tag wrap: burst after draw %0d, %0d beats in %0d cycles, in_ready low in %0d", after, beats, rate_span, rate_low);
    if (rate_low != 0 || rate_valid != beats || rate_span != beats)
      fail($sformatf("burst after draw %0d: in_ready low in %0d of %0d cycles", after, rate_low, rate_span));
  endtask

  // Every end accepted so far has its eight flagged batches out
  task automatic wait_stream_idle();
    wait_sent();
    while (model.flagged_batches != 8 * model.draws_in || batch_beats.size() != 0)
      @(posedge clk);
  endtask

  // Sends one beat once the stream has carried every flagged batch before it, and counts
  // the edges from its transfer to the first header of the bin's next batch.
  task automatic header_latency(input logic [191:0] slot, input int unsigned bin, output int unsigned latency);
    bit header_next = 1;
    wait_stream_idle();
    send_beat(slot, empty_slot());
    do
      @(posedge clk);
    while (!(in_valid && in_ready));
    latency = 0;
    while (1) begin
      @(posedge clk);
      latency++;
      if (out_valid && out_ready) begin
        if (header_next && out_data[2:0] == bin)
          break;
        header_next = out_last;
      end
      if (latency > 1000) begin
        fail($sformatf("no header of bin %0d within 1000 cycles", bin));
        break;
      end
    end
  endtask

  // BACK-PRESSURE AND FULL BUFFERS
  task automatic test_backpressure();
    logic [191:0] list [$];
    logic [31:0] value;
    deadline = 200000;
    apb_write(ADDR_CTRL, 1);

    // One bin's stream fills both buffers while out_ready is low, then it is released
    ready_mode = READY_LOW;
    grid_mesh(list, 2, fresh_index() & 32'h7FFF_0000, 650, 1);
    send_list(list);
    while (beat_queue.size() != 0 && !(in_valid && !in_ready && cycle - last_progress > 200))
      @(posedge clk);
    if (beat_queue.size() == 0)
      fail("input never stalled with both buffers of bin 2 full");
    wait_cycles(600);
    ready_mode = READY_HIGH;
    send_end();
    wait_idle();
    apb_read(ADDR_ADMIT_STALLS, value);
    if (value == 0)
      fail("ADMIT_STALLS did not count while both buffers were full");

    // End of draw after the next triangle found both buffers full. Bin 4 takes 1025
    // triangles with out_ready low, so the 1025th waits for a buffer, then the end arrives.
    ready_mode = READY_LOW;
    grid_mesh(list, 4, fresh_index() & 32'h7FFF_0000, 16, 32);
    list.push_back(triangle_in_bin(4, fresh_index(), fresh_index(), fresh_index()));
    send_list(list);
    send_end();
    wait_cycles(1200);
    ready_mode = READY_HIGH;
    wait_idle();

    // End of draw on a full open batch with the other buffer closed: 512 + 512 triangles,
    // then the end, which must close the second batch with its flag.
    ready_mode = READY_LOW;
    grid_mesh(list, 7, fresh_index() & 32'h7FFF_0000, 16, 32);
    send_list(list);
    send_end();
    wait_cycles(1100);
    ready_mode = READY_HIGH;
    wait_idle();

    // Triangle after an end of draw with no free buffer, in its three forms
    for (int hold = 0; hold < 2; hold++) begin
      ready_mode = hold ? READY_LOW : READY_HIGH;
      end_without_buffer(6, 10, 0);
      if (hold) wait_cycles(500);
      ready_mode = READY_HIGH;
      wait_idle();
      ready_mode = hold ? READY_LOW : READY_HIGH;
      end_without_buffer(1, 0, 1);
      if (hold) wait_cycles(500);
      ready_mode = READY_HIGH;
      wait_idle();
      ready_mode = hold ? READY_LOW : READY_HIGH;
      end_without_buffer(3, 10, 2);
      if (hold) wait_cycles(500);
      ready_mode = READY_HIGH;
      wait_idle();
    end
    end_test();
  endtask

  // The bin's buffer 0 is closed on 512 triangles and draining (or held by out_ready)
  // while the open batch holds `open_triangles` more. Then one beat brings T0 with the
  // end of draw and T1, the first triangle of the next draw, in the same bin.
  //   form 0: T0 is stored and its end closes the open batch
  //   form 1: T0 is the 513th triangle of the open batch, so its own batch is closed by the end
  //   form 2: a second end of draw follows T0's at once, before T1
  task automatic end_without_buffer(input int bin, input int open_triangles, input int form);
    logic [191:0] list [$];
    int unsigned base = fresh_index() & 32'h7FFF_0000;
    if (form == 1)
      grid_mesh(list, bin, base, 16, 16);
    else
      grid_mesh(list, bin, base, 16, 16 + (open_triangles + 31) / 32);
    while (list.size() > 512 + open_triangles)
      void'(list.pop_back());
    send_list(list);
    if (form == 2) begin
      send_beat(triangle_in_bin(bin, fresh_index(), fresh_index(), fresh_index(), 1), end_slot());
      send_beat(triangle_in_bin(bin, fresh_index(), fresh_index(), fresh_index()), empty_slot());
    end else begin
      send_beat(triangle_in_bin(bin, fresh_index(), fresh_index(), fresh_index(), 1),
                triangle_in_bin(bin, fresh_index(), fresh_index(), fresh_index()));
    end
    for (int t = 0; t < 6; t++)
      list.push_back(triangle_in_bin(bin, fresh_index(), fresh_index(), fresh_index()));
    send_list(list);
    send_end();
  endtask

  // END OF DRAW
  task automatic test_end_of_draw();
    deadline = 150000;
    apb_write(ADDR_CTRL, 1);

    // End with every batch empty, alone and twice in a row
    send_end();
    wait_idle();
    send_beat(end_slot(), end_slot());
    send_end();
    send_beat(empty_slot(), empty_slot());
    send_end();
    wait_idle();

    // End on slot 0 and the next draw on slot 1, same bin, for every bin
    for (int bin = 0; bin < 8; bin++) begin
      for (int t = 0; t < bin + 1; t++)
        send_beat(triangle_in_bin(bin, fresh_index(), fresh_index(), fresh_index()),
                  triangle_in_bin((bin + t) % 8, fresh_index(), fresh_index(), fresh_index()));
      send_beat(triangle_in_bin(bin, fresh_index(), fresh_index(), fresh_index(), 1),
                triangle_in_bin(bin, fresh_index(), fresh_index(), fresh_index()));
    end
    send_end();
    wait_idle();

    // Same again with shared vertices across the end, so a hit in the table from the
    // previous draw must not reach into the new batch
    for (int bin = 0; bin < 8; bin++) begin
      int unsigned a = fresh_index();
      int unsigned b = fresh_index();
      int unsigned c = fresh_index();
      send_beat(triangle_in_bin(bin, a, b, c), triangle_in_bin(bin, b, c, fresh_index(), 1));
      send_beat(triangle_in_bin(bin, a, b, c, 1), triangle_in_bin(bin, c, b, a));
    end

    // End on slot 1 of a pair, end alone on slot 1 after a triangle, back-to-back ends
    send_beat(triangle_in_bin(3, fresh_index(), fresh_index(), fresh_index()),
              triangle_in_bin(3, fresh_index(), fresh_index(), fresh_index(), 1));
    send_beat(triangle_in_bin(5, fresh_index(), fresh_index(), fresh_index()), end_slot());
    send_beat(end_slot(), end_slot());
    send_beat(triangle_in_bin(6, fresh_index(), fresh_index(), fresh_index(), 1), end_slot());
    send_end();
    wait_idle();

    // Draw order under back-pressure. Bin 7 holds a full batch and its flagged batch of
    // draw A while bin 4 finishes draw A early and closes a whole batch of draw B, which
    // must wait until bin 7's flagged batch has been sent.
    ready_mode = READY_LOW;
    begin
      logic [191:0] list [$];
      grid_mesh(list, 7, fresh_index() & 32'h7FFF_0000, 16, 19);
      send_list(list);
      for (int bin = 0; bin < 7; bin++)
        send_beat(triangle_in_bin(bin, fresh_index(), fresh_index(), fresh_index()), empty_slot());
      send_end();
      grid_mesh(list, 4, fresh_index() & 32'h7FFF_0000, 16, 34);
      send_list(list);
    end
    wait_cycles(700);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    send_end();
    wait_idle();

    // Triangles that cross splits, ends under random back-pressure
    input_gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    random_traffic(300, 3);
    end_test();
  endtask

  // VERTEX SHARING
  // Plan, partition stage 2: the bank is the low index bits with the top bank bit flipped
  // by the parity of all the bits above, and the entry folds those upper bits in 6-bit
  // fields (taken as XOR here). A set base + 0 to 255 with base a multiple of 256 varies
  // only the lowest field above the bank bits, the others stay fixed, so any such fold
  // maps the set to distinct entries per bank group, and within a group the low bits give
  // distinct banks. The bench checks this on the spec hash before use. No collision, every
  // index written once in its own cycle, then only hits: no duplicate is allowed.
  localparam int SHARE_SET = 256;
  int unsigned table_banks = 4;
  int unsigned bank_bits = 2;
  int unsigned share_batches [8];
  int unsigned share_vertices [8];
  int unsigned share_triangles [8];
  longint unsigned share_duplicates = 0;

  function automatic int unsigned spec_bank(input int unsigned index);
    int unsigned upper = index >> bank_bits;
    int unsigned low = index & (table_banks - 1);
    return low ^ (($countones(upper) % 2) << (bank_bits - 1));
  endfunction

  function automatic int unsigned spec_entry(input int unsigned index);
    int unsigned upper = index >> bank_bits;
    int unsigned entry = 0;
    while (upper != 0) begin
      entry = entry ^ (upper & 63);
      upper = upper >> 6;
    end
    return entry;
  endfunction

  // Per batch: no index twice, and V equals the distinct indices its triangles use
  function automatic void check_sharing(logic [255:0] beats [$]);
    logic [255:0] header = beats[0];
    int unsigned bin = header[2:0];
    int unsigned vertices = header[33:24];
    int unsigned triangles = header[43:34];
    int unsigned vertex_beats = (vertices + 7) / 8;
    int unsigned list [$];
    bit listed [int unsigned];
    bit used [int unsigned];
    if (vertices > 512 || triangles > 512 || beats.size() != 1 + vertex_beats + (triangles + 7) / 8)
      return;
    for (int i = 0; i < vertices; i++) begin
      int unsigned index = beats[1 + i/8][32*(i%8) +: 32];
      if (listed.exists(index)) begin
        share_duplicates++;
        fail($sformatf("sharing: bin %0d batch %0d holds index %h twice (slot %0d)", bin, header[23:8], index, i));
      end
      listed[index] = 1;
      list.push_back(index);
    end
    for (int j = 0; j < triangles; j++) begin
      logic [31:0] lane = beats[1 + vertex_beats + j/8][32*(j%8) +: 32];
      for (int k = 0; k < 3; k++) begin
        int unsigned slot = lane[9*k +: 9];
        if (slot < vertices)
          used[list[slot]] = 1;
      end
    end
    if (used.num() != vertices)
      fail($sformatf("sharing: bin %0d batch %0d has V %0d for %0d distinct indices", bin, header[23:8], vertices, used.num()));
    share_batches[bin]++;
    share_vertices[bin] += vertices;
    share_triangles[bin] += triangles;
  endfunction

  task automatic test_sharing();
    int unsigned set_of [8][$];
    int unsigned by_bank [8][8][$];
    int unsigned sent [8];
    logic [191:0] warm [8][$];
    int unsigned reuse = 380;
    int unsigned reserved [8][8][$];
    int unsigned early [8][$];
    logic [191:0] paired [8][$];
    int unsigned paired_longest = 0;
    deadline = 60000;
    size_table();
    apb_write(ADDR_CTRL, 1);

    // Sets, one per bin, checked collision free on the spec hash
    for (int bin = 0; bin < 8; bin++) begin
      int unsigned base = (bin + 1) * 32'h0001_0300 & 32'hFFFF_FF00;
      bit taken [int unsigned];
      for (int i = 0; i < SHARE_SET; i++) begin
        int unsigned index = base + i;
        int unsigned key = spec_bank(index) * 64 + spec_entry(index);
        if (taken.exists(key))
          fail($sformatf("bench: index %h collides on the spec hash", index));
        taken[key] = 1;
        set_of[bin].push_back(index);
        by_bank[bin][spec_bank(index)].push_back(index);
      end
    end

    // Phase 1: three new indices in three banks a triangle, fullest banks first. A
    // part of each bank is kept for the pairs below.
    for (int bin = 0; bin < 8; bin++)
      for (int b = 0; b < table_banks; b++)
        while (reserved[bin][b].size() < by_bank[bin][b].size() * 3 / 8)
          reserved[bin][b].push_back(by_bank[bin][b][by_bank[bin][b].size() - 1 - reserved[bin][b].size()]);
    for (int bin = 0; bin < 8; bin++) begin
      int unsigned left [8][$];
      int unsigned written [$];
      for (int b = 0; b < table_banks; b++)
        for (int i = 0; i < by_bank[bin][b].size() - reserved[bin][b].size(); i++)
          left[b].push_back(by_bank[bin][b][i]);
      while (1) begin
        int unsigned order [$];
        int unsigned index [3];
        for (int b = 0; b < table_banks; b++)
          if (left[b].size() != 0)
            order.push_back(b);
        if (order.size() == 0)
          break;
        order.shuffle();
        order.rsort() with (left[item].size());
        if (order.size() >= 3) begin
          for (int k = 0; k < 3; k++) begin
            int unsigned at = $urandom_range(left[order[k]].size() - 1);
            index[k] = left[order[k]][at];
            left[order[k]].delete(at);
          end
        end else begin
          // Last new indices, padded with old ones of other banks
          int n = 0;
          for (int k = 0; k < order.size(); k++) begin
            int unsigned at = $urandom_range(left[order[k]].size() - 1);
            index[n++] = left[order[k]][at];
            left[order[k]].delete(at);
          end
          foreach (written[w])
            if (n < 3 && spec_bank(written[w]) != spec_bank(index[0])
                && (n < 2 || spec_bank(written[w]) != spec_bank(index[1])))
              index[n++] = written[w];
        end
        index.shuffle();
        foreach (index[k])
          written.push_back(index[k]);
        warm[bin].push_back(triangle_in_bin(bin, index[0], index[1], index[2]));
      end
      for (int i = 0; i < written.size() / 2; i++)
        early[bin].push_back(written[i]);
    end

    // Bins k and k+4 share a beat, each bin one triangle every six cycles
    for (int n = 0; n < warm[0].size(); n++) begin
      for (int col = 0; col < 4; col++)
        if (n < warm[col].size() || n < warm[col + 4].size())
          send_beat(n < warm[col].size() ? warm[col][n] : empty_slot(),
                    n < warm[col + 4].size() ? warm[col + 4][n] : empty_slot());
      send_beat(empty_slot(), empty_slot());
      send_beat(empty_slot(), empty_slot());
    end
    for (int bin = 0; bin < 8; bin++)
      sent[bin] = warm[bin].size();

    // Phase 1b: the kept indices, two triangles of one bin in a beat so that the second
    // enters the window beside the first. The older takes three new indices and the
    // younger one more in the fourth bank, beside two from early in phase 1, so the
    // pair writes at most one new index a bank. Lone triangles in between move the
    // pairs through every alignment of the window and the in-flight queue.
    for (int bin = 0; bin < 8; bin++) begin
      while (1) begin
        int unsigned order [$];
        int unsigned index [4];
        for (int b = 0; b < table_banks; b++)
          if (reserved[bin][b].size() != 0)
            order.push_back(b);
        if (order.size() == 0)
          break;
        order.shuffle();
        order.rsort() with (reserved[bin][item].size());
        for (int k = 0; k < 4; k++)
          index[k] = early[bin][$urandom_range(early[bin].size() - 1)];
        for (int k = 0; k < order.size() && k < 4; k++) begin
          int unsigned at = $urandom_range(reserved[bin][order[k]].size() - 1);
          index[k] = reserved[bin][order[k]][at];
          reserved[bin][order[k]].delete(at);
        end
        if (order.size() == 4 && $urandom_range(99) < 70) begin
          int unsigned younger [3];
          int unsigned place = $urandom_range(2);
          for (int k = 0; k < 3; k++)
            younger[k] = (k == place) ? index[3] : early[bin][$urandom_range(early[bin].size() - 1)];
          paired[bin].push_back(triangle_in_bin(bin, index[0], index[1], index[2]));
          paired[bin].push_back(triangle_in_bin(bin, younger[0], younger[1], younger[2]));
        end else begin
          // A lone triangle returns its fourth index for later
          if (order.size() >= 4)
            reserved[bin][order[3]].push_back(index[3]);
          paired[bin].push_back(triangle_in_bin(bin, index[0], index[1], index[2]));
          paired[bin].push_back(empty_slot());
        end
      end
      for (int n = 0; n < paired[bin].size(); n += 2)
        sent[bin] += paired[bin][n + 1][160] ? 2 : 1;
      if (paired[bin].size() > paired_longest)
        paired_longest = paired[bin].size();
    end
    for (int n = 0; n < paired_longest; n += 2) begin
      for (int bin = 0; bin < 8; bin++)
        if (n < paired[bin].size())
          send_beat(paired[bin][n], paired[bin][n + 1]);
      send_beat(empty_slot(), empty_slot());
      send_beat(empty_slot(), empty_slot());
    end
    wait_sent();
    wait_cycles(200);

    // Phase 2: full rate, only hits, one bin after another
    for (int bin = 0; bin < 8; bin++) begin
      logic [191:0] list [$];
      int unsigned recent [$];
      for (int t = 0; t < reuse; t++) begin
        int unsigned index [3];
        int unsigned kind = $urandom_range(99);
        int unsigned bank = $urandom_range(table_banks - 1);
        for (int k = 0; k < 3; k++)
          index[k] = set_of[bin][$urandom_range(SHARE_SET - 1)];
        if (kind < 25) begin
          // all three in one bank
          for (int k = 0; k < 3; k++)
            index[k] = by_bank[bin][bank][$urandom_range(by_bank[bin][bank].size() - 1)];
        end else if (kind < 40) begin
          // two in one bank
          index[0] = by_bank[bin][bank][$urandom_range(by_bank[bin][bank].size() - 1)];
          index[1] = by_bank[bin][bank][$urandom_range(by_bank[bin][bank].size() - 1)];
        end else if (kind < 52) begin
          // repeat inside the triangle
          index[$urandom_range(2)] = index[$urandom_range(2)];
          if (kind < 44)
            index = '{index[0], index[0], index[0]};
        end else if (kind < 80 && recent.size() >= 3) begin
          // repeats from the last triangles, across slots and beats
          int unsigned reach = (kind < 66) ? 3 : recent.size();
          int unsigned count = $urandom_range(1, 3);
          for (int k = 0; k < count; k++)
            index[k] = recent[recent.size() - 1 - $urandom_range(reach - 1)];
        end else if (kind < 90) begin
          // same low bits, other parity
          int unsigned a = index[0];
          foreach (set_of[bin][i])
            if ((set_of[bin][i] & (table_banks - 1)) == (a & (table_banks - 1)) && spec_bank(set_of[bin][i]) != spec_bank(a)) begin
              index[1] = set_of[bin][i];
              if ($urandom_range(1))
                break;
            end
        end
        index.shuffle();
        foreach (index[k])
          recent.push_back(index[k]);
        while (recent.size() > 15)
          void'(recent.pop_front());
        list.push_back(triangle_in_bin(bin, index[0], index[1], index[2]));
      end
      sent[bin] += list.size();
      send_list(list);
    end

    send_end();

    // Phase 3, next draw: new indices shared only inside one beat, so the window merges them
    for (int bin = 0; bin < 8; bin++) begin
      int unsigned fresh_set [$] = set_of[bin];
      fresh_set.shuffle();
      while (fresh_set.size() >= 4) begin
        int unsigned a = fresh_set.pop_front();
        int unsigned b = fresh_set.pop_front();
        int unsigned c = fresh_set.pop_front();
        int unsigned d = fresh_set.pop_front();
        case ($urandom_range(3))
          0: send_beat(triangle_in_bin(bin, a, b, c), triangle_in_bin(bin, c, b, d));
          1: send_beat(triangle_in_bin(bin, a, a, b), triangle_in_bin(bin, b, c, d));
          2: send_beat(triangle_in_bin(bin, a, b, a), triangle_in_bin(bin, d, a, c));
          default: send_beat(triangle_in_bin(bin, a, b, c), triangle_in_bin(bin, d, a, a));
        endcase
        sent[bin] += 2;
      end
    end
    send_end();

    // Phase 4, third draw: as phase 3, but paced so that every pair finds room for both
    // triangles in the window, with most groups in one bank so that the probes wait
    // there, and with lone triangles that move the pairs across the window's edge. In a
    // held group a lone triangle with three indices of bank 2 or 3 is followed at once
    // by a pair that repeats them and brings one more of that bank, which must wait for
    // the older probes of its bank while the repeats merge.
    begin
      logic [383:0] chunks [8][$];
      bit           chunk_end [8][$];
      for (int bin = 0; bin < 8; bin++) begin
        int unsigned left [8][$];
        int unsigned total = SHARE_SET;
        for (int b = 0; b < table_banks; b++) begin
          left[b] = by_bank[bin][b];
          left[b].shuffle();
        end
        while (total != 0) begin
          int unsigned group [4];
          int unsigned kind = $urandom_range(99);
          int unsigned size = (total >= 4 && kind < 75) ? 4 : (total >= 3 ? 3 : total);
          int unsigned bank = $urandom_range(table_banks - 1);
          bit held = 0;
          if (size == 4 && kind < 30) begin
            bank = table_banks / 2 + $urandom_range(table_banks / 2 - 1);
            held = left[bank].size() >= 4;
          end
          for (int k = 0; k < size; k++) begin
            if (!held && ($urandom_range(99) < 30 || left[bank].size() == 0)) begin
              bank = $urandom_range(table_banks - 1);
              while (left[bank].size() == 0)
                bank = (bank + 1) % table_banks;
            end
            group[k] = left[bank].pop_front();
          end
          total -= size;
          if (held) begin
            int unsigned place = ($urandom_range(99) < 60) ? 2 : $urandom_range(1);
            int unsigned younger [3];
            int unsigned taken = 0;
            int unsigned other = (bank + 1 + $urandom_range(table_banks - 2)) % table_banks;
            // With its third index in another bank, the lone triangle's second probe is
            // the last of its bank to issue instead of the third.
            if ($urandom_range(1) && left[other].size() != 0) begin
              left[bank].push_front(group[2]);
              group[2] = left[other].pop_front();
            end
            for (int k = 0; k < 3; k++) begin
              younger[k] = (k == place) ? group[3] : group[taken];
              if (k != place)
                taken++;
            end
            chunks[bin].push_back({empty_slot(), triangle_in_bin(bin, group[0], group[1], group[2])});
            chunk_end[bin].push_back(0);
            chunks[bin].push_back({triangle_in_bin(bin, younger[0], younger[1], younger[2]),
                                   triangle_in_bin(bin, group[2], group[0], group[1])});
            chunk_end[bin].push_back(1);
            sent[bin] += 3;
            continue;
          end
          case (size)
            4: case ($urandom_range(3))
                 0: chunks[bin].push_back({triangle_in_bin(bin, group[2], group[1], group[3]),
                                           triangle_in_bin(bin, group[0], group[1], group[2])});
                 1: chunks[bin].push_back({triangle_in_bin(bin, group[1], group[2], group[3]),
                                           triangle_in_bin(bin, group[0], group[0], group[1])});
                 2: chunks[bin].push_back({triangle_in_bin(bin, group[3], group[0], group[2]),
                                           triangle_in_bin(bin, group[0], group[1], group[0])});
                 default: chunks[bin].push_back({triangle_in_bin(bin, group[3], group[0], group[0]),
                                                 triangle_in_bin(bin, group[0], group[1], group[2])});
               endcase
            3: chunks[bin].push_back({empty_slot(), triangle_in_bin(bin, group[0], group[1], group[2])});
            2: chunks[bin].push_back({empty_slot(), triangle_in_bin(bin, group[0], group[1], group[0])});
            default: chunks[bin].push_back({empty_slot(), triangle_in_bin(bin, group[0], group[0], group[0])});
          endcase
          chunk_end[bin].push_back(1);
          sent[bin] += (size == 4) ? 2 : 1;
        end
      end
      while (1) begin
        bit more = 0;
        for (int bin = 0; bin < 8; bin++) begin
          while (chunks[bin].size() != 0) begin
            logic [383:0] beat = chunks[bin].pop_front();
            send_beat(beat[191:0], beat[383:192]);
            more = 1;
            if (chunk_end[bin].pop_front())
              break;
          end
        end
        if (!more)
          break;
        send_beat(empty_slot(), empty_slot());
        send_beat(empty_slot(), empty_slot());
      end
    end
    send_end();
    wait_idle();
    check_counters();

    // Three flagged batches a bin, each index of the set once in each
    for (int bin = 0; bin < 8; bin++) begin
      if (share_batches[bin] != 3 || share_vertices[bin] != 3 * SHARE_SET || share_triangles[bin] != sent[bin])
        fail($sformatf("sharing: bin %0d gave %0d batches, V %0d, T %0d (3, %0d, %0d expected)", bin,
                       share_batches[bin], share_vertices[bin], share_triangles[bin], 3 * SHARE_SET, sent[bin]));
    end
    $display("sharing: %0d banks, %0d triangles a bin (%0d warm-up, %0d reuse), %0d vertices a bin, %0d duplicates",
             table_banks, sent[0], warm[0].size(), reuse, share_vertices[0], share_duplicates);
    held_window_phase();
    merge_pairs_phase();
    check_counters();
    finish_run();
  endtask

  // HELD WINDOW
  // An end of draw holds the triangles behind it at arbitration until it is allocated, so
  // the four triangles sent right after it fill the window and meet the arbitration
  // together once the barrier opens, in bins 0 and 4. In each pattern two positions
  // hold indices x and y of one bank in the upper half, and every other position
  // holds f of another bank.
  // Only the older of x and y may issue in the first cycle, and every repeat of f must
  // merge with the first, so the pattern's batch in each bin holds exactly three vertices.
  // A pattern takes five entries of the partition, the end and four triangles, which moves
  // the window's ring by one slot, so four runs of a pattern meet every alignment.
  task automatic held_window_phase();
    int older_position [$] = '{0, 3, 0, 1, 4, 2, 6};
    int younger_position [$] = '{11, 11, 9, 10, 8, 7, 9};
    int patterns = 0;
    foreach (older_position[n])
      for (int run = 0; run < 4; run++) begin
        int unsigned base = fresh_index() & 32'hFFFF_FF00;
        int unsigned bank = table_banks / 2 + $urandom_range(table_banks / 2 - 1);
        int unsigned other = (bank + 1 + $urandom_range(table_banks - 2)) % table_banks;
        int unsigned x [$];
        int unsigned f [$];
        int unsigned index [12];
        for (int i = 0; i < 256; i++) begin
          if (spec_bank(base + i) == bank && x.size() < 2)
            x.push_back(base + i);
          if (spec_bank(base + i) == other && f.size() < 1)
            f.push_back(base + i);
        end
        for (int k = 0; k < 12; k++)
          index[k] = (k == older_position[n]) ? x[0] : (k == younger_position[n]) ? x[1] : f[0];
        send_end();
        for (int bin = 0; bin < 8; bin += 4) begin
          send_beat(triangle_in_bin(bin, index[0], index[1], index[2]), triangle_in_bin(bin, index[3], index[4], index[5]));
          send_beat(triangle_in_bin(bin, index[6], index[7], index[8]), triangle_in_bin(bin, index[9], index[10], index[11]));
        end
        // The next end enters an empty window once the flagged batches of this one are out
        wait_sent();
        while (model.pending_count() > 8 || batch_beats.size() != 0)
          @(posedge clk);
        wait_cycles(16);
        patterns++;
      end
    send_end();
    wait_idle();
    $display("held window: %0d patterns", patterns);
  endtask

  // MERGE PAIRS
  // A pattern is an end of draw and four triangles right behind it, which the barrier
  // holds at arbitration until the end is allocated, two stages after the end passes
  // arbitration, so the four reach the window first and meet arbitration together, as in
  // the held window. Here each of six new indices stands at exactly two of the twelve
  // positions, so a repeat has one older match and nothing else to merge with, and each
  // triangle's box covers all eight bins, so every partition meets the pattern at once.
  // Triangle t holds positions 3t to 3t+2. A round joins the triangles in two pairs (one
  // of the three ways to pair four) and vertex k of the first with vertex k+shift of the
  // second, so the nine rounds join every position with every position of the other three
  // triangles once. A pattern takes five entries of a partition, which moves the window's
  // ring by one slot, so the four runs of a round meet every alignment. The patterns
  // follow each other at once: the next end waits behind the four triangles, and its
  // barrier holds the next four. The same index twice in the window takes one probe and
  // one slot, so every batch of a pattern holds its six indices, each once.
  localparam int MERGE_ROUNDS = 9;
  int unsigned merge_patterns = 0;

  task automatic merge_pairs_phase();
    int partner [3][4] = '{'{1, 0, 3, 2}, '{2, 3, 0, 1}, '{3, 2, 1, 0}};
    int unsigned batches_before [8] = share_batches;
    int unsigned vertices_before [8] = share_vertices;
    int unsigned triangles_before [8] = share_triangles;
    for (int round = 0; round < MERGE_ROUNDS; round++)
      for (int run = 0; run < 4; run++) begin
        int pairing = round / 3;
        int shift = round % 3;
        int unsigned index [12];
        int unsigned fresh_set [6];
        int n = 0;
        foreach (fresh_set[i])
          fresh_set[i] = fresh_index();
        for (int t = 0; t < 4; t++)
          if (t < partner[pairing][t])
            for (int k = 0; k < 3; k++) begin
              index[3 * t + k] = fresh_set[n];
              index[3 * partner[pairing][t] + (k + shift) % 3] = fresh_set[n];
              n++;
            end
        send_end();
        send_beat(make_slot(index[0], index[1], index[2], 0, 0, 65535, 65535, 0),
                  make_slot(index[3], index[4], index[5], 0, 0, 65535, 65535, 0));
        send_beat(make_slot(index[6], index[7], index[8], 0, 0, 65535, 65535, 0),
                  make_slot(index[9], index[10], index[11], 0, 0, 65535, 65535, 0));
        merge_patterns++;
      end
    send_end();
    wait_idle();
    // Each bin gives one batch of six vertices and four triangles a pattern, and the
    // first end a header-only batch, as the phase before ends with an end of draw
    for (int bin = 0; bin < 8; bin++)
      if (share_batches[bin] - batches_before[bin] != merge_patterns + 1
          || share_vertices[bin] - vertices_before[bin] != 6 * merge_patterns
          || share_triangles[bin] - triangles_before[bin] != 4 * merge_patterns)
        fail($sformatf("merge pairs: bin %0d gave %0d batches, V %0d, T %0d (%0d, %0d, %0d expected)", bin,
                       share_batches[bin] - batches_before[bin], share_vertices[bin] - vertices_before[bin],
                       share_triangles[bin] - triangles_before[bin], merge_patterns + 1,
                       6 * merge_patterns, 4 * merge_patterns));
    $display("merge pairs: %0d patterns", merge_patterns);
  endtask

  // TABLE INSERTS
  // Two phases with one draw each, in every bin. Each triangle sent here carries a class
  // that the stream monitor checks against the slots it took in its batch.
  //   close phase: 512 triangles from twelve indices fill a batch, the 513th (C) repeats
  //     three of them in three banks and closes it on the triangle limit, and after a
  //     pause the same three come again (E). C is the only triangle in flight at the
  //     close, so its rewrites all land, and E must hit all three. Two closes a bin, so
  //     that C covers every bank.
  //   insert sweep: a triangle A of three new indices in three banks, then after d idle
  //     beats a triangle B with the same indices, for d from 0 to 15. A writes its three
  //     entries in one cycle and B reads all three in one cycle, so B sees either all
  //     three inserts or none, and must come out either all hits or all misses.
  localparam int CLASS_ANY = 0;
  localparam int CLASS_MISSES = 1;     // three new slots
  localparam int CLASS_HITS = 2;       // no new slot
  localparam int CLASS_WHOLE = 3;      // three new slots or none

  int insert_class [8][$];
  int unsigned whole_hits = 0;
  int unsigned whole_misses = 0;
  int unsigned class_checked = 0;

  function automatic void check_inserts(logic [255:0] beats [$]);
    logic [255:0] header = beats[0];
    int unsigned bin = header[2:0];
    int unsigned vertices = header[33:24];
    int unsigned triangles = header[43:34];
    int unsigned vertex_beats = (vertices + 7) / 8;
    bit seen [512];
    if (vertices > 512 || triangles > 512 || beats.size() != 1 + vertex_beats + (triangles + 7) / 8)
      return;
    foreach (seen[i])
      seen[i] = 0;
    for (int j = 0; j < triangles; j++) begin
      logic [31:0] lane = beats[1 + vertex_beats + j/8][32*(j%8) +: 32];
      int unsigned new_slots = 0;
      int kind;
      for (int k = 0; k < 3; k++) begin
        int unsigned slot = lane[9*k +: 9];
        if (slot < vertices && !seen[slot]) begin
          seen[slot] = 1;
          new_slots++;
        end
      end
      if (insert_class[bin].size() == 0) begin
        fail($sformatf("inserts: bin %0d batch %0d triangle %0d was not sent", bin, header[23:8], j));
        return;
      end
      kind = insert_class[bin].pop_front();
      if (kind != CLASS_ANY)
        class_checked++;
      if (kind == CLASS_WHOLE && new_slots == 0)
        whole_hits++;
      if (kind == CLASS_WHOLE && new_slots == 3)
        whole_misses++;
      if ((kind == CLASS_MISSES && new_slots != 3) || (kind == CLASS_HITS && new_slots != 0)
          || (kind == CLASS_WHOLE && new_slots != 0 && new_slots != 3)) begin
        string wanted = (kind == CLASS_MISSES) ? "3" : (kind == CLASS_HITS) ? "0" : "0 or 3";
        fail($sformatf("inserts: bin %0d batch %0d triangle %0d takes %0d new slots, %s expected", bin,
                       header[23:8], j, new_slots, wanted));
      end
    end
  endfunction

  task automatic size_table();
    table_banks = 1;
    while (table_banks < probe_lanes + 1)
      table_banks = table_banks * 2;
    bank_bits = $clog2(table_banks);
  endtask

  task automatic test_inserts();
    int unsigned by_bank [8][8][$];
    int unsigned closes = 2;
    int unsigned delays = 16;
    int unsigned passes;
    deadline = 60000;
    size_table();
    passes = (table_banks + 2) / 3;
    apb_write(ADDR_CTRL, 1);

    // Collision-free sets as in the sharing run, split by bank
    for (int bin = 0; bin < 8; bin++) begin
      int unsigned base = (bin + 1) * 32'h0001_0300 & 32'hFFFF_FF00;
      for (int i = 0; i < SHARE_SET; i++)
        by_bank[bin][spec_bank(base + i)].push_back(base + i);
    end

    // Close phase
    for (int round = 0; round < closes; round++) begin
      int unsigned pool [8][$];
      int unsigned closing [8][3];
      int unsigned fill = (round == 0) ? 512 : 510;
      for (int bin = 0; bin < 8; bin++) begin
        for (int k = 0; k < 3; k++) begin
          int unsigned bank = (3 * round + k) % table_banks;
          closing[bin][k] = by_bank[bin][bank].pop_back();
          pool[bin].push_back(closing[bin][k]);
        end
        for (int k = 0; k < 9; k++)
          pool[bin].push_back(by_bank[bin][k % table_banks].pop_back());
      end
      for (int n = 0; n < fill; n++)
        for (int column = 0; column < 4; column++) begin
          logic [191:0] slot [2];
          for (int row = 0; row < 2; row++) begin
            int bin = column + 4 * row;
            int unsigned index [3];
            foreach (index[k])
              index[k] = pool[bin][$urandom_range(pool[bin].size() - 1)];
            slot[row] = triangle_in_bin(bin, index[0], index[1], index[2]);
            insert_class[bin].push_back(CLASS_ANY);
          end
          send_beat(slot[0], slot[1]);
        end
      for (int pass = 0; pass < 2; pass++) begin
        for (int column = 0; column < 4; column++) begin
          send_beat(triangle_in_bin(column, closing[column][0], closing[column][1], closing[column][2]),
                    triangle_in_bin(column + 4, closing[column + 4][0], closing[column + 4][1], closing[column + 4][2]));
          insert_class[column].push_back(pass == 0 ? CLASS_MISSES : CLASS_HITS);
          insert_class[column + 4].push_back(pass == 0 ? CLASS_MISSES : CLASS_HITS);
        end
        for (int n = 0; n < 40; n++)
          send_beat(empty_slot(), empty_slot());
      end
    end
    send_end();
    wait_idle();

    // Insert sweep
    for (int pass = 0; pass < passes; pass++)
      for (int d = 0; d < delays; d++)
        for (int column = 0; column < 4; column++) begin
          logic [191:0] first [2];
          logic [191:0] again [2];
          for (int row = 0; row < 2; row++) begin
            int bin = column + 4 * row;
            int unsigned index [3];
            foreach (index[k])
              index[k] = by_bank[bin][(3 * pass + k) % table_banks].pop_front();
            index.shuffle();
            first[row] = triangle_in_bin(bin, index[0], index[1], index[2]);
            again[row] = triangle_in_bin(bin, index[(d + 1) % 3], index[(d + 2) % 3], index[d % 3]);
            insert_class[bin].push_back(CLASS_MISSES);
            insert_class[bin].push_back(CLASS_WHOLE);
          end
          send_beat(first[0], first[1]);
          for (int n = 0; n < d; n++)
            send_beat(empty_slot(), empty_slot());
          send_beat(again[0], again[1]);
        end
    send_end();
    wait_idle();
    check_counters();
    $display("inserts: %0d banks, %0d closes a bin, %0d triangles checked, repeats %0d all hits and %0d all misses",
             table_banks, closes, class_checked, whole_hits, whole_misses);
    if (class_checked != 8 * (2 * closes + 2 * passes * delays))
      fail($sformatf("inserts: %0d triangles checked, %0d sent", class_checked, 8 * (2 * closes + 2 * passes * delays)));
    finish_run();
  endtask

  // MAIN RESET
  // rst_n falls between clock edges in mid-traffic with a register access under way.
  // Accesses during the reset end with pslverr, and the first access after it sees the
  // reset values, while a beat waits at the input from the first cycle on.
  task automatic test_reset_main();
    logic [31:0] read_data;
    bit error;
    bit cut;
    deadline = 150000;
    write_splits(900, 2100, 2900, 1100);
    apb_write(ADDR_CTRL, 1);
    input_gap_percent = 5;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    random_traffic(1000, 1);
    wait_cycles(800);
    while (!(out_valid && in_valid))
      @(posedge clk);

    // Access cut by the reset
    fork
      apb_access(1, ADDR_SPLIT_X2, 32'd2500, read_data, error, cut);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #4.0;
        @(posedge clk);
        #(period_ns * 0.4);
        rst_n = 1'b0;
      end
    join
    if (!error)
      fail("APB write cut by rst_n ended without pslverr");
    stall_count_exact = 0;

    // Accesses during the reset
    apb_access(0, ADDR_SPLIT_X0, 32'h0, read_data, error, cut);
    if (!error || read_data != 0)
      fail($sformatf("APB read during rst_n: pslverr %0d prdata %h", error, read_data));
    apb_access(1, ADDR_SPLIT_Y, 32'd777, read_data, error, cut);
    if (!error)
      fail("APB write during rst_n ended without pslverr");
    if (!in_valid)
      fail("bench: no beat waiting during the reset");

    // Release 5 ns ahead of a pclk edge, between clk edges
    @(posedge pclk);
    #5.0;
    #(period_ns * 0.3);
    rst_n = 1'b1;
    // The APB side may take 5 pclk cycles to see the release, so this access may end with
    // pslverr. It must never return the value from before the reset.
    apb_access(0, ADDR_SPLIT_X0, 32'h0, read_data, error, cut);
    if (error ? read_data != 0 : read_data[15:0] != 16'd1024)
      fail($sformatf("first access after rst_n: pslverr %0d SPLIT_X0 %h, reset value 1024 expected", error, read_data));
    $display("first access after rst_n: pslverr %0d prdata %h", error, read_data);
    check_splits();
    apb_expect(ADDR_CTRL, 32'h1, 32'h0);

    // Write cut after the slave has passed it on: rst_n falls 3 ns after the pclk edge
    // that takes the access, before the acknowledge can return. The write must end with
    // pslverr and leave the register at its reset value.
    fork
      apb_access(1, ADDR_SPLIT_X1, 32'd1500, read_data, error, cut);
      begin
        repeat (3) @(posedge pclk);
        #3.0;
        rst_n = 1'b0;
      end
    join
    if (!error || read_data != 0)
      fail($sformatf("APB write cut by rst_n while waiting: pslverr %0d prdata %h", error, read_data));
    repeat (5) @(posedge pclk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (5) @(posedge pclk);
    apb_expect(ADDR_SPLIT_X1, 32'hFFFF_FFFF, 2048);
    random_traffic(800, 1);
    end_test();
  endtask

  // ACCESSES CUT BY THE MAIN RESET
  // A read of ID in an idle unit, cut by a fall of rst_n that moves through the access
  // in 2 ns steps (+step_ns) from the start of the setup phase to past its completion.
  // The APB side sees the fall two or three edges late, so a read that completes at one
  // of the first four pclk edges after the fall may complete normally. Later it must
  // end with pslverr. Each step is released once the reset has lasted four pclk cycles
  // and the slave has been idle for three, and the first read after the release then
  // waits five pclk cycles, the longest the APB side takes to see it.
  task automatic test_reset_cut();
    logic [31:0] id_value = {24'h5653_01, 8'(probe_lanes)};
    logic [31:0] read_data;
    logic [31:0] completed;
    bit error;
    bit cut;
    real step_ns = 2.0;
    int unsigned steps;
    int unsigned normal = 0;
    int unsigned errors_seen = 0;
    int unsigned after = 0;
    string failed_steps = "";
    void'($value$plusargs("step_ns=%f", step_ns));
    steps = int'($ceil(62.0 / step_ns));
    deadline = 64'(steps) * 420 + 5000;

    for (int unsigned step = 0; step < steps; step++) begin
      real offset = 0.5 + step * step_ns;
      int unsigned errors_before = errors;
      realtime fell_at;
      int edges;

      fork
        apb_access(0, ADDR_ID, 32'h0, read_data, error, cut);
        begin
          @(posedge pclk);
          #(offset);
          rst_n = 1'b0;
          fell_at = $realtime;
        end
      join
      completed = error ? 32'h0 : read_data;

      // Edges from the fall up to the completing one, none for a fall after the access
      edges = (apb_done_at > fell_at) ? int'($floor((apb_done_at - fell_at) / 10.0)) + 1 : 0;
      if (edges == 0)
        after++;
      else if (error)
        errors_seen++;
      else
        normal++;
      if (error && read_data !== 32'h0)
        fail($sformatf("cut at %0.1f ns: pslverr with prdata %h", offset, read_data));
      if (!error && read_data !== id_value)
        fail($sformatf("cut at %0.1f ns: ID read %h without pslverr, %h expected", offset, read_data, id_value));
      if (!error && edges > 4)
        fail($sformatf("cut at %0.1f ns: read completed normally %0d pclk edges after rst_n fell", offset, edges));

      // Idle cycles after the access
      repeat (3) begin
        @(posedge pclk);
        if (prdata !== completed)
          fail($sformatf("cut at %0.1f ns: prdata %h between accesses after a read that completed with pslverr %0d and %h",
                         offset, prdata, error, completed));
      end

      while ($realtime - fell_at < 40.0)
        @(posedge pclk);
      #5.0;
      #(period_ns * 0.3);
      rst_n = 1'b1;
      fork
        while (!in_ready)
          @(posedge clk);
        repeat (5) @(posedge pclk);
      join
      apb_access(0, ADDR_ID, 32'h0, read_data, error, cut);
      if (error || cut || read_data !== id_value)
        fail($sformatf("cut at %0.1f ns: first read after the release gave %h, pslverr %0d, cut %0d",
                       offset, read_data, error, cut));
      if (errors != errors_before)
        failed_steps = {failed_steps, $sformatf(" %0.1f", offset)};
    end
    $display("reset cut: %0d steps, %0d reads completed normally, %0d with pslverr, %0d before the fall",
             steps, normal, errors_seen, after);
    if (failed_steps != "")
      $display("reset cut: failed with the fall at (ns after the setup edge)%s", failed_steps);
    end_test();
  endtask

  // APB RESET
  // presetn falls during an access in mid-traffic; the register values and the stream
  // carry on, and the first access after it sees the programmed values.
  task automatic test_reset_apb();
    logic [31:0] read_data;
    bit error;
    bit cut;
    realtime fell_at;
    deadline = 150000;
    write_splits(1000, 2000, 3000, 1000);
    apb_write(ADDR_CTRL, 1);
    input_gap_percent = 5;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    random_traffic(1000, 1);
    wait_cycles(800);

    // prdata keeps the last read until presetn
    apb_expect(ADDR_ID, 32'hFFFF_FF00, 32'h5653_0100);
    repeat (3) @(posedge pclk);
    if (prdata[31:8] !== 24'h5653_01)
      fail($sformatf("prdata %h between accesses, the ID read before it expected", prdata));

    fork
      apb_access(0, ADDR_SPLIT_X1, 32'h0, read_data, error, cut);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #3.0;
        presetn = 1'b0;
        fell_at = $realtime;
      end
    join
    if (!cut && read_data[15:0] != 16'd2000)
      fail($sformatf("read completed across presetn with SPLIT_X1 %h", read_data));

    // The slave stays silent while presetn is low. pready falls with the pin, and the
    // slave's flops take the reset through two stages, so prdata may keep the last read
    // up to the third pclk edge after the fall.
    repeat (6) begin
      @(posedge pclk);
      if (pready)
        fail("pready high while presetn is low");
      if (prdata !== 32'h0 && $realtime - fell_at > 30.0)
        fail($sformatf("prdata %h while presetn is low", prdata));
    end
    #2.7;
    presetn = 1'b1;
    repeat (2) begin
      @(posedge pclk);
      if (prdata !== 32'h0)
        fail($sformatf("prdata %h after presetn with no access since", prdata));
    end
    apb_access(0, ADDR_SPLIT_X0, 32'h0, read_data, error, cut);
    if (error || cut || read_data[15:0] != 16'd1000)
      fail($sformatf("first access after presetn: pslverr %0d SPLIT_X0 %h, 1000 expected", error, read_data));
    check_splits();
    apb_write(12'h020, 32'h0);
    random_traffic(500, 1);
    end_test();
  endtask

  // POWER-UP TABLE CONTENTS
  // Run with +table_fill, so that every word of every table bank powers up as a valid
  // entry of tag 0 and slot 511 for that index. Only the clear after reset keeps the first
  // batch of each bin from hitting it, and a hit gives a slot at or above the batch's vertex
  // count. Index 5EED00CB lands in entry 63 of bank 3 at three probe lanes, the last word
  // that the clear writes.
  task automatic test_power_up();
    int unsigned stale;
    deadline = 5000;
    if (!$value$plusargs("table_fill=%h", stale)) begin
      fail("power_up: no +table_fill given, so the table holds no stale entry to find");
      finish_run();
      return;
    end
    apb_write(ADDR_CTRL, 1);

    // First use of the index at each vertex position, then hits beside it
    for (int bin = 0; bin < 8; bin++) begin
      int unsigned index [3];
      int unsigned a = fresh_index();
      int unsigned b = fresh_index();
      foreach (index[k])
        index[k] = fresh_index();
      index[bin % 3] = stale;
      send_beat(triangle_in_bin(bin, index[0], index[1], index[2]), triangle_in_bin(bin, a, stale, b));
      send_beat(triangle_in_bin(bin, b, a, fresh_index()), empty_slot());
      send_beat(triangle_in_bin(bin, stale, b, stale), empty_slot());
    end
    end_test();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model.trace = $test$plusargs("trace");
    $display("vsu_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    start_unit();
    case (test_name)
      "workload": test_workload();
      "reset_main": test_reset_main();
      "reset_apb": test_reset_apb();
      "reset_cut": test_reset_cut();
      "registers": test_registers();
      "random": test_random();
      "limits": test_limits();
      "tag_wrap": test_tag_wrap();
      "backpressure": test_backpressure();
      "end_of_draw": test_end_of_draw();
      "sharing": test_sharing();
      "inserts": test_inserts();
      "power_up": test_power_up();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
