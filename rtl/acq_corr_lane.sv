// Correlator lane
//
// For each pair of samples the lane picks the wiped value that its replica chips
// of -1 select (nothing, either sample or the pair sum), adds the four picks in a
// registered tree and accumulates the result over the 16 words of a partial sum.
// The group forms the correlation as S - 2T from this sum T and the plain sample
// sum S, so no sample is ever negated here. T stays within +/-1,152, which is why
// the accumulator is 12 bits wide and the 16-bit word is only built at the dump.
module acq_corr_lane (
  input  logic        clk,
  input  logic [39:0] sample_i,
  input  logic [23:0] pair_i,
  input  logic [39:0] sample_q,
  input  logic [23:0] pair_q,
  input  logic [7:0]  replica,
  input  logic        first,
  output logic [11:0] sum_i,
  output logic [11:0] sum_q
);

  function automatic logic signed [5:0] pick(
    input logic [1:0] chips,
    input logic [4:0] even_sample,
    input logic [4:0] odd_sample,
    input logic [5:0] both
  );
    case (chips)
      2'b01:   return 6'(signed'(even_sample));
      2'b10:   return 6'(signed'(odd_sample));
      2'b11:   return signed'(both);
      default: return '0;
    endcase
  endfunction

  logic signed [5:0] pick_i [4];
  logic signed [5:0] pick_q [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pick_i[p] = pick(replica[2*p +: 2], sample_i[10*p +: 5], sample_i[10*p+5 +: 5], pair_i[6*p +: 6]);
      pick_q[p] = pick(replica[2*p +: 2], sample_q[10*p +: 5], sample_q[10*p+5 +: 5], pair_q[6*p +: 6]);
    end
  end

  // tree
  logic signed [7:0] tree_i;
  logic signed [7:0] tree_q;

  always_ff @(posedge clk) begin
    tree_i <= 8'(pick_i[0]) + 8'(pick_i[1]) + 8'(pick_i[2]) + 8'(pick_i[3]);
    tree_q <= 8'(pick_q[0]) + 8'(pick_q[1]) + 8'(pick_q[2]) + 8'(pick_q[3]);
  end

  // accumulate, restarting on the first word of a partial sum
  always_ff @(posedge clk) begin
    sum_i <= (first ? 12'd0 : sum_i) + 12'(tree_i);
    sum_q <= (first ? 12'd0 : sum_q) + 12'(tree_q);
  end

endmodule
