// APB slave in the pclk domain, forwarding each access to the clk-domain registers.
module vsu_apb_slave (
  input  logic        pclk,
  input  logic        preset_n,          // synchronized presetn, falls without a pclk edge
  input  logic        main_running,      // low while the main domain is in reset, falls without a pclk edge

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  output logic [11:2] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,       // from the clk domain
  input  logic [31:0] read_data          // held while acknowledge is high
);

  // ACKNOWLEDGE SYNCHRONIZER
  // No reset here either, so that after presetn a high acknowledge left from a cut
  // access is still seen and waited out before the next request goes up.
  logic acknowledge_sync;

  vsu_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  // RESET SYNCHRONIZERS
  // Both reset views fall as soon as their pin does, between pclk edges. The flops
  // here take them only through two more stages, so that one edge never splits the
  // state, the request and its fields over a fall. Only pready takes preset_n directly.
  logic apb_reset_n;
  logic main_seen;

  vsu_sync #(
    .WIDTH(2)
  ) u_reset_view_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .data_in({preset_n, main_running}),
    .data_out({apb_reset_n, main_seen})
  );

  // ACCESS STATE
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state_q;
  logic        access;
  logic        ready_q;
  logic        error_q;
  logic [31:0] data_q;

  assign access = psel & penable;

  // A new request goes up only once the previous acknowledge is seen low, so an
  // acknowledge left over from a cut access can never complete the next one. An access
  // that finds the main domain in reset, or sees it enter reset before the acknowledge,
  // ends with an error and drops its request. After a cut access the clk side drops
  // its acknowledge within three clk periods of seeing the request low, well inside the
  // two pclk edges that a presetn pulse lasts.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      state_q <= IDLE;
      request <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      data_q <= '0;
    end else begin
      ready_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (access & !main_seen) begin
            state_q <= RESPOND;
            ready_q <= 1'b1;
            error_q <= 1'b1;
            data_q <= '0;
          end else if (access & !acknowledge_sync) begin
            state_q <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (!main_seen) begin
            state_q <= RESPOND;
            request <= 1'b0;
            ready_q <= 1'b1;
            error_q <= 1'b1;
            data_q <= '0;
          end else if (acknowledge_sync) begin
            state_q <= RESPOND;
            request <= 1'b0;
            ready_q <= 1'b1;
            error_q <= 1'b0;
            data_q <= read_data;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // HELD REQUEST FIELDS
  // They change only when a request goes up, and stay put while it is high.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      request_address <= '0;
      request_write <= 1'b0;
      request_data <= '0;
    end else if ((state_q == IDLE) & access & main_seen & !acknowledge_sync) begin
      request_address <= paddr[11:2];
      request_write <= pwrite;
      request_data <= pwdata;
    end
  end

  // RESPONSE
  // Both come from registers alone. A main reset that falls in the last cycles of
  // an access, before the synchronizer shows it, lets the access complete normally.
  assign pready = ready_q & preset_n;
  assign pslverr = ready_q & error_q;
  assign prdata = data_q;

endmodule
