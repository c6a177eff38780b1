// Search front end: sequencer, snapshot, code, wipe-off, correlator and partial sums
module acq_search #(
  parameter int LANES = 16,
  parameter int PASS_BITS = $clog2(128 / LANES)
) (
  input  logic                 acq_clk,
  input  logic                 acq_rst_n,
  input  logic                 scan_en,
  output logic                 cap_start,
  output logic [4:0]           cap_threshold,
  input  logic                 cap_active,
  input  logic                 cap_done,
  input  logic                 cap_abort,
  input  logic                 smp_ready,
  input  logic                 snap_wr_en,
  input  logic [9:0]           snap_wr_addr,
  input  logic [31:0]          snap_wr_data,
  input  logic                 job_valid,
  input  logic [63:0]          job_data,
  output logic                 job_pop,
  output logic                 blk_valid,
  output logic                 blk_half,
  output logic [PASS_BITS-1:0] blk_pass,
  output logic [1:0]           blk_index,
  output logic                 blk_grid,
  output logic                 blk_last,
  output logic                 desc_valid,
  output logic                 desc_grid,
  output logic [7:0]           desc_tag,
  output logic [5:0]           desc_prn,
  output logic [10:0]          desc_window,
  output logic [4:0]           desc_scale,
  output logic                 desc_invalid,
  output logic                 desc_snap_seq,
  input  logic                 desc_ready,
  input  logic [1:0]           grid_free,
  input  logic [1:0]           psum_rd_en,
  input  logic [8:0]           psum_rd_addr,
  output logic [31:0]          psum0_rd_data,
  output logic [31:0]          psum1_rd_data,
  input  logic                 rpt_taken,
  output logic                 snap_valid,
  output logic                 capturing,
  output logic                 snap_seq,
  output logic [5:0]           done_count
);

  localparam int HALF = LANES / 2;

  // sequencer
  logic        preroll_ready;
  logic        preroll_take;
  logic        read_en;
  logic [9:0]  read_address;
  logic        word_valid;
  logic        word_zero;
  logic        word_job_start;
  logic        word_pass_start;
  logic        word_first;
  logic        word_last;
  logic [3:0]  word_sum;
  logic        word_half;
  logic [31:0] frequency;
  logic        block_written0;
  logic        block_written1;

  acq_seq #(
    .LANES     (LANES),
    .PASS_BITS (PASS_BITS)
  ) seq (
    .clk             (acq_clk),
    .rst_n           (acq_rst_n),
    .cap_start       (cap_start),
    .cap_threshold   (cap_threshold),
    .cap_done        (cap_done),
    .cap_abort       (cap_abort),
    .smp_ready       (smp_ready),
    .job_valid       (job_valid),
    .job_data        (job_data),
    .job_pop         (job_pop),
    .preroll_ready   (preroll_ready),
    .preroll_take    (preroll_take),
    .read_en         (read_en),
    .read_address    (read_address),
    .word_valid      (word_valid),
    .word_zero       (word_zero),
    .word_job_start  (word_job_start),
    .word_pass_start (word_pass_start),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_sum        (word_sum),
    .word_half       (word_half),
    .frequency       (frequency),
    .block_written   (block_written0 && block_written1),
    .blk_valid       (blk_valid),
    .blk_half        (blk_half),
    .blk_pass        (blk_pass),
    .blk_index       (blk_index),
    .blk_grid        (blk_grid),
    .blk_last        (blk_last),
    .desc_ready      (desc_ready),
    .grid_free       (grid_free),
    .desc_valid      (desc_valid),
    .desc_grid       (desc_grid),
    .desc_tag        (desc_tag),
    .desc_prn        (desc_prn),
    .desc_window     (desc_window),
    .desc_scale      (desc_scale),
    .desc_invalid    (desc_invalid),
    .desc_snap_seq   (desc_snap_seq),
    .rpt_taken       (rpt_taken),
    .snap_valid      (snap_valid),
    .capturing       (capturing),
    .snap_seq        (snap_seq),
    .done_count      (done_count)
  );

  // snapshot, read data three cycles after the word
  logic [31:0] snapshot_word;

  acq_snapshot snapshot (
    .clk          (acq_clk),
    .rst_n        (acq_rst_n),
    .scan_en      (scan_en),
    .cap_active   (cap_active),
    .snap_wr_en   (snap_wr_en),
    .snap_wr_addr (snap_wr_addr),
    .snap_wr_data (snap_wr_data),
    .read_en      (read_en),
    .read_address (read_address),
    .read_data    (snapshot_word)
  );

  // replica, five cycles after the word
  logic [LANES+6:0] replica;

  acq_code #(
    .LANES (LANES),
    .DELAY (3)
  ) code (
    .clk             (acq_clk),
    .rst_n           (acq_rst_n),
    .scan_en         (scan_en),
    .head_valid      (job_valid && !job_data[11]),
    .head_prn        (job_data[17:12]),
    .head_window     (job_data[10:0]),
    .preroll_ready   (preroll_ready),
    .take            (preroll_take),
    .word_valid      (word_valid),
    .word_job_start  (word_job_start),
    .word_pass_start (word_pass_start),
    .replica         (replica)
  );

  // wiped word, five cycles after the word
  logic        wiped_valid;
  logic        wiped_first;
  logic        wiped_last;
  logic [3:0]  wiped_sum;
  logic        wiped_half;
  logic [39:0] sample_i;
  logic [23:0] pair_i;
  logic [7:0]  total_i;
  logic [39:0] sample_q;
  logic [23:0] pair_q;
  logic [7:0]  total_q;

  acq_wipeoff wipeoff (
    .clk             (acq_clk),
    .rst_n           (acq_rst_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_zero       (word_zero),
    .word_pass_start (word_pass_start),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_sum        (word_sum),
    .word_half       (word_half),
    .frequency       (frequency),
    .snapshot_word   (snapshot_word),
    .out_valid       (wiped_valid),
    .out_first       (wiped_first),
    .out_last        (wiped_last),
    .out_sum         (wiped_sum),
    .out_half        (wiped_half),
    .sample_i        (sample_i),
    .pair_i          (pair_i),
    .total_i         (total_i),
    .sample_q        (sample_q),
    .pair_q          (pair_q),
    .total_q         (total_q)
  );

  // correlator groups, lanes 0 to HALF-1 and HALF to LANES-1
  logic        group0_select;
  logic [8:0]  group0_address;
  logic [31:0] group0_data;
  logic        group1_select;
  logic [8:0]  group1_address;
  logic [31:0] group1_data;

  acq_corr_group #(
    .GROUP_LANES (HALF)
  ) group0 (
    .clk           (acq_clk),
    .rst_n         (acq_rst_n),
    .scan_en       (scan_en),
    .word_valid    (wiped_valid),
    .word_first    (wiped_first),
    .word_last     (wiped_last),
    .word_sum      (wiped_sum),
    .word_half     (wiped_half),
    .sample_i      (sample_i),
    .pair_i        (pair_i),
    .total_i       (total_i),
    .sample_q      (sample_q),
    .pair_q        (pair_q),
    .total_q       (total_q),
    .replica       (replica[LANES+6:HALF]),
    .psum_select   (group0_select),
    .psum_address  (group0_address),
    .psum_data     (group0_data),
    .block_written (block_written0)
  );

  acq_corr_group #(
    .GROUP_LANES (HALF)
  ) group1 (
    .clk           (acq_clk),
    .rst_n         (acq_rst_n),
    .scan_en       (scan_en),
    .word_valid    (wiped_valid),
    .word_first    (wiped_first),
    .word_last     (wiped_last),
    .word_sum      (wiped_sum),
    .word_half     (wiped_half),
    .sample_i      (sample_i),
    .pair_i        (pair_i),
    .total_i       (total_i),
    .sample_q      (sample_q),
    .pair_q        (pair_q),
    .total_q       (total_q),
    .replica       (replica[HALF+6:0]),
    .psum_select   (group1_select),
    .psum_address  (group1_address),
    .psum_data     (group1_data),
    .block_written (block_written1)
  );

  // partial sums
  acq_psum psum (
    .clk            (acq_clk),
    .rst_n          (acq_rst_n),
    .group0_select  (group0_select),
    .group0_address (group0_address),
    .group0_data    (group0_data),
    .group1_select  (group1_select),
    .group1_address (group1_address),
    .group1_data    (group1_data),
    .psum_rd_en     (psum_rd_en),
    .psum_rd_addr   (psum_rd_addr),
    .psum0_rd_data  (psum0_rd_data),
    .psum1_rd_data  (psum1_rd_data)
  );

endmodule
