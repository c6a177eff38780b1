// Another domain's reset as a synchronous flag in this domain
//
// The flag rises and falls on this clock, so it can be used as a synchronous
// clear of everything that faces the other domain. The chain resets to "not in
// reset", so the first cycle after our own reset behaves normally.
module acq_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic foreign_rst_n,
  output logic foreign_reset
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '1;
    end else begin
      stage <= {stage[STAGES-2:0], foreign_rst_n};
    end
  end

  assign foreign_reset = !stage[STAGES-1] && !test_mode;

endmodule
