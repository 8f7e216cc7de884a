// Two-flop synchronizer for a level crossing into the clk domain.
module vsu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,     // synchronous, active low
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= '0;
      second_stage <= '0;
    end else begin
      first_stage <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
