// Back end of the search: FFT, energy accumulation into the grids, peak search
// and the report port.
module acq_backend #(
  parameter int LANES = 16,
  localparam int PASS_BITS = $clog2(128 / LANES),
  localparam int PATHS = LANES / 16
) (
  input  logic                 acq_clk,
  input  logic                 acq_rst_n,
  input  logic                 scan_en,

  input  logic                 blk_valid,
  input  logic                 blk_half,
  input  logic [PASS_BITS-1:0] blk_pass,
  input  logic [1:0]           blk_index,
  input  logic                 blk_grid,
  input  logic                 blk_last,

  input  logic                 desc_valid,
  input  logic                 desc_grid,
  input  logic [7:0]           desc_tag,
  input  logic [5:0]           desc_prn,
  input  logic [10:0]          desc_window,
  input  logic [4:0]           desc_scale,
  input  logic                 desc_invalid,
  input  logic                 desc_snap_seq,
  output logic                 desc_ready,
  output logic [1:0]           grid_free,

  output logic [1:0]           psum_rd_en,
  output logic [8:0]           psum_rd_addr,
  input  logic [31:0]          psum0_rd_data,
  input  logic [31:0]          psum1_rd_data,

  output logic                 rpt_valid,
  output logic [63:0]          rpt_data,
  input  logic                 rpt_ready
);

  // FFT to energy
  logic                 fft_valid;
  logic [3:0]           fft_bin;
  logic [3:0]           fft_lane;
  logic                 fft_grid;
  logic [PASS_BITS-1:0] fft_pass;
  logic [1:0]           fft_index;
  logic                 fft_last;
  logic [PATHS-1:0][20:0] fft_re;
  logic [PATHS-1:0][20:0] fft_im;

  // energy and peak to the grid banks
  logic [1:0]           energy_rd_en;
  logic                 energy_rd_grid;
  logic [8:0]           energy_rd_addr;
  logic [31:0]          energy_rd_data0;
  logic [31:0]          energy_rd_data1;
  logic [1:0]           energy_wr_en;
  logic                 energy_wr_grid;
  logic [3:0]           energy_wr_mask;
  logic [8:0]           energy_wr_addr;
  logic [31:0]          energy_wr_data0;
  logic [31:0]          energy_wr_data1;
  logic                 peak_rd_en;
  logic                 peak_rd_grid;
  logic [8:0]           peak_rd_addr;
  logic [31:0]          peak_rd_data0;
  logic [31:0]          peak_rd_data1;

  // grid state between energy and peak
  logic [1:0][4:0]      grid_scale;
  logic [1:0]           grid_done;
  logic [1:0]           saturated;

  acq_fft #(
    .LANES (LANES)
  ) u_fft (
    .clk           (acq_clk),
    .rst_n         (acq_rst_n),
    .scan_en       (scan_en),
    .blk_valid     (blk_valid),
    .blk_half      (blk_half),
    .blk_pass      (blk_pass),
    .blk_index     (blk_index),
    .blk_grid      (blk_grid),
    .blk_last      (blk_last),
    .psum_rd_en    (psum_rd_en),
    .psum_rd_addr  (psum_rd_addr),
    .psum0_rd_data (psum0_rd_data),
    .psum1_rd_data (psum1_rd_data),
    .out_valid     (fft_valid),
    .out_bin       (fft_bin),
    .out_lane      (fft_lane),
    .out_grid      (fft_grid),
    .out_pass      (fft_pass),
    .out_index     (fft_index),
    .out_last      (fft_last),
    .out_re        (fft_re),
    .out_im        (fft_im)
  );

  acq_energy #(
    .LANES (LANES)
  ) u_energy (
    .clk        (acq_clk),
    .rst_n      (acq_rst_n),
    .scan_en    (scan_en),
    .in_valid   (fft_valid),
    .in_bin     (fft_bin),
    .in_lane    (fft_lane),
    .in_grid    (fft_grid),
    .in_pass    (fft_pass),
    .in_index   (fft_index),
    .in_last    (fft_last),
    .in_re      (fft_re),
    .in_im      (fft_im),
    .grid_scale (grid_scale),
    .rd_en      (energy_rd_en),
    .rd_grid    (energy_rd_grid),
    .rd_addr    (energy_rd_addr),
    .rd_data0   (energy_rd_data0),
    .rd_data1   (energy_rd_data1),
    .wr_en      (energy_wr_en),
    .wr_grid    (energy_wr_grid),
    .wr_mask    (energy_wr_mask),
    .wr_addr    (energy_wr_addr),
    .wr_data0   (energy_wr_data0),
    .wr_data1   (energy_wr_data1),
    .grid_done  (grid_done),
    .saturated  (saturated)
  );

  acq_grid u_grid (
    .clk             (acq_clk),
    .rst_n           (acq_rst_n),
    .energy_rd_en    (energy_rd_en),
    .energy_rd_grid  (energy_rd_grid),
    .energy_rd_addr  (energy_rd_addr),
    .energy_rd_data0 (energy_rd_data0),
    .energy_rd_data1 (energy_rd_data1),
    .energy_wr_en    (energy_wr_en),
    .energy_wr_grid  (energy_wr_grid),
    .energy_wr_mask  (energy_wr_mask),
    .energy_wr_addr  (energy_wr_addr),
    .energy_wr_data0 (energy_wr_data0),
    .energy_wr_data1 (energy_wr_data1),
    .peak_rd_en      (peak_rd_en),
    .peak_rd_grid    (peak_rd_grid),
    .peak_rd_addr    (peak_rd_addr),
    .peak_rd_data0   (peak_rd_data0),
    .peak_rd_data1   (peak_rd_data1)
  );

  acq_peak #(
    .LANES (LANES)
  ) u_peak (
    .clk           (acq_clk),
    .rst_n         (acq_rst_n),
    .scan_en       (scan_en),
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
    .grid_scale    (grid_scale),
    .grid_done     (grid_done),
    .saturated     (saturated),
    .rd_en         (peak_rd_en),
    .rd_grid       (peak_rd_grid),
    .rd_addr       (peak_rd_addr),
    .rd_data0      (peak_rd_data0),
    .rd_data1      (peak_rd_data1),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_ready     (rpt_ready)
  );

endmodule
