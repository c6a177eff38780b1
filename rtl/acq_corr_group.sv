// Correlator group
//
// The wiped word and the replica taps are copied once per cluster of eight lanes,
// the lanes correlate and accumulate, and on the last word of a partial sum every
// lane dumps into a shift register. The shift register then writes one lane a cycle
// into the group's partial-sum macro, at {half, lane, s}, as {Q, I} = S - 2T, with
// S the plain sum of the wiped samples over the same 16 words. At 16 lanes the
// shift register empties exactly as the next dump arrives.
module acq_corr_group #(
  parameter int GROUP_LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   word_valid,
  input  logic                   word_first,
  input  logic                   word_last,
  input  logic [3:0]             word_sum,
  input  logic                   word_half,
  input  logic [39:0]            sample_i,
  input  logic [23:0]            pair_i,
  input  logic [7:0]             total_i,
  input  logic [39:0]            sample_q,
  input  logic [23:0]            pair_q,
  input  logic [7:0]             total_q,
  input  logic [GROUP_LANES+6:0] replica,
  output logic                   psum_select,
  output logic [8:0]             psum_address,
  output logic [31:0]            psum_data,
  output logic                   block_written
);

  localparam int CLUSTERS = GROUP_LANES / 8;
  localparam int COUNT_BITS = $clog2(GROUP_LANES);

  // control pipeline: copy, tree, accumulate
  logic       copy_valid;
  logic       copy_first;
  logic       copy_last;
  logic [3:0] copy_sum;
  logic       copy_half;
  logic       tree_valid;
  logic       tree_first;
  logic       tree_last;
  logic [3:0] tree_sum;
  logic       tree_half;
  logic       dump;
  logic [3:0] dump_sum;
  logic       dump_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      copy_first <= 1'b0;
      copy_last <= 1'b0;
      copy_sum <= '0;
      copy_half <= 1'b0;
      tree_valid <= 1'b0;
      tree_first <= 1'b0;
      tree_last <= 1'b0;
      tree_sum <= '0;
      tree_half <= 1'b0;
      dump <= 1'b0;
      dump_sum <= '0;
      dump_half <= 1'b0;
    end else begin
      copy_valid <= word_valid;
      copy_first <= word_valid && word_first;
      copy_last <= word_valid && word_last;
      copy_sum <= word_sum;
      copy_half <= word_half;
      tree_valid <= copy_valid;
      tree_first <= copy_first;
      tree_last <= copy_last;
      tree_sum <= copy_sum;
      tree_half <= copy_half;
      dump <= tree_last;
      dump_sum <= tree_sum;
      dump_half <= tree_half;
    end
  end

  // Between jobs the copies may hold a stale word while the gate is still open.
  // The accumulators can then gather garbage, which is harmless because every
  // partial sum restarts on its first word and dumps on its last.
  logic lane_enable;

  assign lane_enable = word_valid || copy_valid || tree_valid;

  // lanes
  logic [11:0] lane_sum_i [GROUP_LANES];
  logic [11:0] lane_sum_q [GROUP_LANES];

  for (genvar c = 0; c < CLUSTERS; c++) begin : cluster
    logic lane_clk;

    acq_clock_gate gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    // distribution copies, one set per cluster
    (* keep *) logic [39:0] copy_sample_i;
    (* keep *) logic [23:0] copy_pair_i;
    (* keep *) logic [39:0] copy_sample_q;
    (* keep *) logic [23:0] copy_pair_q;
    (* keep *) logic [14:0] copy_replica;

    always_ff @(posedge lane_clk) begin
      copy_sample_i <= sample_i;
      copy_pair_i <= pair_i;
      copy_sample_q <= sample_q;
      copy_pair_q <= pair_q;
      copy_replica <= replica[GROUP_LANES-8-8*c +: 15];
    end

    for (genvar m = 0; m < 8; m++) begin : lane
      acq_corr_lane lane (
        .clk      (lane_clk),
        .sample_i (copy_sample_i),
        .pair_i   (copy_pair_i),
        .sample_q (copy_sample_q),
        .pair_q   (copy_pair_q),
        .replica  (copy_replica[7-m +: 8]),
        .first    (tree_first),
        .sum_i    (lane_sum_i[8*c+m]),
        .sum_q    (lane_sum_q[8*c+m])
      );
    end
  end

  // plain sample sum S, aligned with the lanes
  logic              total_clk;
  logic signed [7:0] copy_total_i;
  logic signed [7:0] copy_total_q;
  logic signed [7:0] tree_total_i;
  logic signed [7:0] tree_total_q;
  logic [11:0]       total_sum_i;
  logic [11:0]       total_sum_q;

  acq_clock_gate total_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    copy_total_i <= total_i;
    copy_total_q <= total_q;
    tree_total_i <= copy_total_i;
    tree_total_q <= copy_total_q;
    total_sum_i <= (tree_first ? 12'd0 : total_sum_i) + 12'(tree_total_i);
    total_sum_q <= (tree_first ? 12'd0 : total_sum_q) + 12'(tree_total_q);
  end

  // dump shift register
  logic                  shifting;
  logic [COUNT_BITS-1:0] lane_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifting <= 1'b0;
      lane_count <= '0;
    end else if (dump) begin
      shifting <= 1'b1;
      lane_count <= '0;
    end else if (shifting) begin
      shifting <= lane_count != COUNT_BITS'(GROUP_LANES - 1);
      lane_count <= lane_count + 1'b1;
    end
  end

  logic               shift_clk;
  logic signed [11:0] held_total_i;
  logic signed [11:0] held_total_q;
  logic [3:0]         held_sum;
  logic               held_half;
  logic signed [11:0] out_t_i;
  logic signed [11:0] out_t_q;

  // The shifter is a packed array. Yosys takes an unpacked one for a memory, widens it to
  // four words a row and names each flop by row, so shift_word[1][0] would be word 4's bit.
  logic [GROUP_LANES-1:0][23:0] shift_word;

  acq_clock_gate shift_gate (
    .clk         (clk),
    .enable      (dump || shifting),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (dump) begin
      for (int j = 0; j < GROUP_LANES; j++) begin
        shift_word[j] <= {lane_sum_q[j], lane_sum_i[j]};
      end
      held_total_i <= total_sum_i;
      held_total_q <= total_sum_q;
      held_sum <= dump_sum;
      held_half <= dump_half;
    end else begin
      for (int j = 0; j < GROUP_LANES - 1; j++) begin
        shift_word[j] <= shift_word[j+1];
      end
    end
  end

  // write port
  assign out_t_i = shift_word[0][11:0];
  assign out_t_q = shift_word[0][23:12];

  always_ff @(posedge shift_clk) begin
    psum_address <= {held_half, 4'(lane_count), held_sum};
    psum_data[15:0] <= 16'(held_total_i) - (16'(out_t_i) <<< 1);
    psum_data[31:16] <= 16'(held_total_q) - (16'(out_t_q) <<< 1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_select <= 1'b0;
      block_written <= 1'b0;
    end else begin
      psum_select <= shifting;
      block_written <= psum_select && psum_address[3:0] == 4'd15 && psum_address[7:4] == 4'(GROUP_LANES - 1);
    end
  end

endmodule
