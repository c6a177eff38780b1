// Another domain's reset as a synchronous flag in this domain
//
// The flag rises and falls on this clock, so it can be used as a synchronous
// clear of everything that faces the other domain. The chain resets to "not in
// reset": our own reset has just cleared that state, so no clear is needed
// until the chain has sampled the other reset. For its first STAGES cycles
// after our own reset the flag therefore does not yet show the other domain;
// settled rises once it does. Logic that decides on the other domain's state
// (a job write's check, the status flags) waits for settled.
module acq_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic foreign_rst_n,
  output logic foreign_reset,
  output logic settled
);

  logic [STAGES-1:0] stage;
  logic [STAGES-1:0] known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '1;
      known <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], foreign_rst_n};
      known <= {known[STAGES-2:0], 1'b1};
    end
  end

  assign foreign_reset = !stage[STAGES-1] && !test_mode;
  assign settled = known[STAGES-1] || test_mode;

endmodule
