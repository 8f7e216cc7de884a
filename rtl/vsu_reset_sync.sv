// Reset synchronizer with asynchronous assertion and synchronous release.
module vsu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,   // raw pin, asynchronous
  input  logic scan_en,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  // Both stages clear at once when the pin falls and refill with ones over two edges
  // after it rises. They are non-scan flops and stay off the chains.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Held inactive in shift so that the chains load without a reset.
  assign reset_n_out = second_stage | scan_en;

endmodule
