// Cayambe-ACQ acquisition engine
module cayambe_acq #(
  parameter int LANES = 16
) (
  input  logic        acq_clk,
  input  logic        acq_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        st_valid,
  input  logic [35:0] st_time,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // Each reset enters the other domains only as a synchronous flag through two
  // stages. Job FIFO pointers and the mirror toggles cross through three, so a
  // clear is always seen no later than the pointer or toggle that the reset moved.
  logic acq_reset_host;
  logic acq_reset_host_settled;
  logic sample_reset_host;
  logic sample_reset_host_settled;
  logic host_reset_acq;

  acq_reset_sync acq_reset_host_sync (
    .clk           (hclk),
    .rst_n         (hresetn),
    .test_mode     (test_mode),
    .foreign_rst_n (acq_rst_n),
    .foreign_reset (acq_reset_host),
    .settled       (acq_reset_host_settled)
  );

  acq_reset_sync sample_reset_host_sync (
    .clk           (hclk),
    .rst_n         (hresetn),
    .test_mode     (test_mode),
    .foreign_rst_n (smp_rst_n),
    .foreign_reset (sample_reset_host),
    .settled       (sample_reset_host_settled)
  );

  acq_reset_sync host_reset_acq_sync (
    .clk           (acq_clk),
    .rst_n         (acq_rst_n),
    .test_mode     (test_mode),
    .foreign_rst_n (hresetn),
    .foreign_reset (host_reset_acq),
    .settled       ()
  );

  // host interface and job FIFO
  logic        job_push;
  logic        job_store;
  logic [63:0] job_entry;
  logic        job_full;
  logic [3:0]  job_count;
  logic        job_seen;
  logic        job_valid;
  logic [63:0] job_data;
  logic        job_pop;
  logic        snap_valid;
  logic        capturing;
  logic        snap_seq;
  logic [5:0]  done_count;
  logic [35:0] cap_tag;

  acq_ahb #(
    .LANES (LANES)
  ) host (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .acq_clk       (acq_clk),
    .acq_rst_n     (acq_rst_n),
    .acq_reset     (acq_reset_host),
    .acq_settled   (acq_reset_host_settled),
    .sample_reset  (sample_reset_host),
    .sample_settled (sample_reset_host_settled),
    .host_reset    (host_reset_acq),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr[11:0]),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .job_push      (job_push),
    .job_store     (job_store),
    .job_entry     (job_entry),
    .job_full      (job_full),
    .job_count     (job_count),
    .job_seen      (job_seen),
    .job_taken     (job_pop),
    .snap_valid    (snap_valid),
    .capturing     (capturing),
    .snap_seq      (snap_seq),
    .done_count    (done_count),
    .tag           (cap_tag)
  );

  acq_async_fifo #(
    .WIDTH (64),
    .DEPTH (8),
    .SEEN  (1'b1)
  ) job_fifo (
    .write_clk   (hclk),
    .write_rst_n (hresetn),
    .write_clear (acq_reset_host),
    .write_en    (job_push),
    .write_store (job_store),
    .write_data  (job_entry),
    .write_full  (job_full),
    .write_count (job_count),
    .write_seen  (job_seen),
    .read_clk    (acq_clk),
    .read_rst_n  (acq_rst_n),
    .read_clear  (host_reset_acq),
    .read_en     (job_pop),
    .read_valid  (job_valid),
    .read_data   (job_data)
  );

  // system time and capture
  logic [35:0] system_time;
  logic        cap_start;
  logic [4:0]  cap_threshold;
  logic        cap_active;
  logic        cap_done;
  logic        cap_abort;
  logic        smp_ready;
  logic        snap_wr_en;
  logic [9:0]  snap_wr_addr;
  logic [31:0] snap_wr_data;

  acq_systime systime (
    .acq_clk     (acq_clk),
    .acq_rst_n   (acq_rst_n),
    .st_valid    (st_valid),
    .st_time     (st_time),
    .system_time (system_time)
  );

  acq_capture capture (
    .acq_clk       (acq_clk),
    .acq_rst_n     (acq_rst_n),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .test_mode     (test_mode),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .system_time   (system_time),
    .cap_start     (cap_start),
    .cap_threshold (cap_threshold),
    .cap_active    (cap_active),
    .cap_done      (cap_done),
    .cap_abort     (cap_abort),
    .smp_ready     (smp_ready),
    .cap_tag       (cap_tag),
    .snap_wr_en    (snap_wr_en),
    .snap_wr_addr  (snap_wr_addr),
    .snap_wr_data  (snap_wr_data)
  );

  // search and back end
  logic        blk_valid;
  logic        blk_half;
  logic [$clog2(128/LANES)-1:0] blk_pass;
  logic [1:0]  blk_index;
  logic        blk_grid;
  logic        blk_last;
  logic        desc_valid;
  logic        desc_grid;
  logic [7:0]  desc_tag;
  logic [5:0]  desc_prn;
  logic [10:0] desc_window;
  logic [4:0]  desc_scale;
  logic        desc_invalid;
  logic        desc_snap_seq;
  logic        desc_ready;
  logic [1:0]  grid_free;
  logic [1:0]  psum_rd_en;
  logic [8:0]  psum_rd_addr;
  logic [31:0] psum0_rd_data;
  logic [31:0] psum1_rd_data;

  acq_search #(
    .LANES (LANES)
  ) search (
    .acq_clk       (acq_clk),
    .acq_rst_n     (acq_rst_n),
    .scan_en       (scan_en),
    .cap_start     (cap_start),
    .cap_threshold (cap_threshold),
    .cap_active    (cap_active),
    .cap_done      (cap_done),
    .cap_abort     (cap_abort),
    .smp_ready     (smp_ready),
    .snap_wr_en    (snap_wr_en),
    .snap_wr_addr  (snap_wr_addr),
    .snap_wr_data  (snap_wr_data),
    .job_valid     (job_valid),
    .job_data      (job_data),
    .job_pop       (job_pop),
    .blk_valid     (blk_valid),
    .blk_half      (blk_half),
    .blk_pass      (blk_pass),
    .blk_index     (blk_index),
    .blk_grid      (blk_grid),
    .blk_last      (blk_last),
    .desc_valid    (desc_valid),
    .desc_grid     (desc_grid),
    .desc_tag      (desc_tag),
    .desc_prn      (desc_prn),
    .desc_window   (desc_window),
    .desc_scale    (desc_scale),
    .desc_invalid  (desc_invalid),
    .desc_snap_seq (desc_snap_seq),
    .desc_ready    (desc_ready),
    .grid_free     (grid_free),
    .psum_rd_en    (psum_rd_en),
    .psum_rd_addr  (psum_rd_addr),
    .psum0_rd_data (psum0_rd_data),
    .psum1_rd_data (psum1_rd_data),
    .rpt_taken     (rpt_valid && rpt_ready),
    .snap_valid    (snap_valid),
    .capturing     (capturing),
    .snap_seq      (snap_seq),
    .done_count    (done_count)
  );

  acq_backend #(
    .LANES (LANES)
  ) backend (
    .acq_clk       (acq_clk),
    .acq_rst_n     (acq_rst_n),
    .scan_en       (scan_en),
    .blk_valid     (blk_valid),
    .blk_half      (blk_half),
    .blk_pass      (blk_pass),
    .blk_index     (blk_index),
    .blk_grid      (blk_grid),
    .blk_last      (blk_last),
    .desc_valid    (desc_valid),
    .desc_grid     (desc_grid),
    .desc_tag      (desc_tag),
    .desc_prn      (desc_prn),
    .desc_window   (desc_window),
    .desc_scale    (desc_scale),
    .desc_invalid  (desc_invalid),
    .desc_snap_seq (desc_snap_seq),
    .desc_ready    (desc_ready),
    .grid_free     (grid_free),
    .psum_rd_en    (psum_rd_en),
    .psum_rd_addr  (psum_rd_addr),
    .psum0_rd_data (psum0_rd_data),
    .psum1_rd_data (psum1_rd_data),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_ready     (rpt_ready)
  );

endmodule
