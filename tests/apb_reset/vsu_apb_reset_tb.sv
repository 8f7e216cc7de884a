`timescale 1ns/1ps

module vsu_apb_reset_tb;

  // CLOCKS
  real period_ns = 0.741;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  localparam real PCLK_PERIOD = 10.0;
  realtime pclk_edge_at = 0.0;

  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge pclk)
    pclk_edge_at = $realtime;

  // DUT
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         in_ready;
  logic         out_valid;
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
  logic [8:0]   scan_out;

  vsu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(384'h0),
    .out_valid(out_valid),
    .out_ready(1'b1),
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
    .scan_en(1'b0),
    .scan_in(9'h0),
    .scan_out(scan_out)
  );

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SPLIT_X1 = 12'h014;
  localparam int STATE_IDLE = 0;
  localparam int STATE_WAIT = 1;
  localparam int READY_BOUND = 10;
  localparam int GIVE_UP = 40;

  string       case_name = "none";
  int unsigned failures = 0;
  logic [31:0] id_value;

  function automatic void fail(string message);
    failures++;
    $display("APB RESET FAIL: %s: %0.3f ns: %s", case_name, $realtime, message);
  endfunction

  // APB MASTER
  // waited counts the pclk cycles of the access phase. An access still without pready
  // after GIVE_UP cycles is abandoned, which ends the run.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int waited);
    waited = 1;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    while (!pready && waited < GIVE_UP) begin
      waited++;
      @(posedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    if (!pready) begin
      fail($sformatf("access to %h still without pready after %0d pclk cycles", address, GIVE_UP));
      finish();
    end
  endtask

  // An access that must complete normally within the bound
  task automatic clean_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [31:0] expected);
    logic [31:0] read_data;
    bit error;
    int waited;
    apb_access(write, address, data, read_data, error, waited);
    if (waited > READY_BOUND)
      fail($sformatf("access to %h took %0d pclk cycles of its access phase, %0d at most", address, waited, READY_BOUND));
    if (error)
      fail($sformatf("access to %h ended with pslverr", address));
    else if (!write && read_data !== expected)
      fail($sformatf("read of %h gave %h, %h expected", address, read_data, expected));
    $display("%s access to %h: %0d cycles, pslverr %0d, prdata %h", write ? "write" : "read", address, waited, error, read_data);
  endtask

  // HELD EDGE
  // At the first pclk edge after main_running falls, the named flop of the slave keeps
  // the value it had before the edge, as one that misses a change of its input would.
  // It is forced 0.1 ns ahead of the edge and released 0.1 ns after it, and so keeps the
  // held value until the slave next assigns it.
  bit hold_done = 0;

  task automatic hold_edge(input string flop, input int state_expected);
    realtime edge_at;
    int state_before;
    bit request_before;
    @(negedge dut.u_apb_slave.main_running);
    edge_at = pclk_edge_at + PCLK_PERIOD;
    #(edge_at - $realtime - 0.1);
    state_before = dut.u_apb_slave.state_q;
    request_before = dut.u_apb_slave.request;
    if (state_before != state_expected || !(psel && penable) || dut.u_apb_slave.acknowledge_sync !== 1'b0) begin
      fail($sformatf("hold missed its edge: state %0d (%0d expected), access %0d, acknowledge %0d", state_before,
                     state_expected, psel && penable, dut.u_apb_slave.acknowledge_sync));
      return;
    end
    if (flop == "request") begin
      if (request_before)
        force dut.u_apb_slave.request = 1'b1;
      else
        force dut.u_apb_slave.request = 1'b0;
    end else begin
      case (state_before)
        STATE_IDLE: force dut.u_apb_slave.state_q = dut.u_apb_slave.IDLE;
        default: force dut.u_apb_slave.state_q = dut.u_apb_slave.WAIT;
      endcase
    end
    @(posedge pclk);
    #0.1;
    if (flop == "request")
      release dut.u_apb_slave.request;
    else
      release dut.u_apb_slave.state_q;
    hold_done = 1;
    $display("held %s at %0.3f ns: state %0d, request %0d before the edge", flop, edge_at, state_before, request_before);
  endtask

  task automatic finish();
    if (failures == 0)
      $display("APB RESET PASS: %s", case_name);
    else
      $display("APB RESET FAIL: %s: %0d failures", case_name, failures);
    $finish;
  endtask

  // RUN
  // wait_request, wait_state: rst_n falls 1 ns after the edge that raises the request,
  //   so the first edge after main_running falls finds the slave waiting
  // idle_request, idle_state: rst_n falls 2 ns after the edge that starts the access
  //   phase, so the first edge after it is the slave's IDLE decision
  // none: the same cut as wait_request with nothing held
  initial begin
    logic [31:0] read_data;
    bit error;
    int waited;
    int fall_edge;
    string flop;
    void'($value$plusargs("case=%s", case_name));
    fall_edge = 2;
    flop = "";
    case (case_name)
      "none": ;
      "wait_request": flop = "request";
      "wait_state": flop = "state";
      "idle_request": begin flop = "request"; fall_edge = 1; end
      "idle_state": begin flop = "state"; fall_edge = 1; end
      default: begin
        fail("unknown case");
        finish();
      end
    endcase

    repeat (60) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    presetn = 1'b1;
    while (in_ready !== 1'b1)
      @(posedge clk);
    repeat (2) @(posedge pclk);

    apb_access(0, ADDR_ID, 32'h0, id_value, error, waited);
    if (error || id_value[31:8] !== 24'h5653_01)
      fail($sformatf("ID reads %h with pslverr %0d before the cut", id_value, error));

    // Cut access
    fork
      apb_access(1, ADDR_SPLIT_X1, 32'h0000_1111, read_data, error, waited);
      begin
        repeat (fall_edge + 1) @(posedge pclk);
        #(fall_edge == 2 ? 1.0 : 2.0);
        rst_n = 1'b0;
      end
      if (flop != "")
        hold_edge(flop, fall_edge == 2 ? STATE_WAIT : STATE_IDLE);
    join
    $display("cut access: %0d cycles, pslverr %0d", waited, error);
    if (!error)
      fail("the cut write completed without pslverr");
    if (flop != "" && !hold_done)
      fail("no edge was held");

    // Release, then the first accesses once the APB side has seen it
    repeat (4) @(posedge pclk);
    #5.0;
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
    clean_access(0, ADDR_ID, 32'h0, id_value);
    clean_access(1, ADDR_SPLIT_X1, 32'h0000_0ABC, 32'h0);
    clean_access(0, ADDR_SPLIT_X1, 32'h0, 32'h0000_0ABC);
    clean_access(0, ADDR_ID, 32'h0, id_value);
    finish();
  end

  initial begin
    #20us;
    fail("watchdog");
    finish();
  end

endmodule
