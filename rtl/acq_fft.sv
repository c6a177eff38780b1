// FFT unit: reads each finished block of partial sums from P0 and P1 and runs it
// through one FFT path per 16 lanes, lane after lane. At 16 lanes the one path
// takes lanes 0 to 7 from P0 and lanes 8 to 15 from P1, at 32 lanes each group has
// a path of its own. The paths only move on the gated clock, in whole frames of
// 16 cycles, so a block's read starts on a frame boundary and two spare frames
// after the last block push its final bins out before the clock stops.
module acq_fft #(
  parameter int LANES = 16,
  localparam int PASS_BITS = $clog2(128 / LANES),
  localparam int PATHS = LANES / 16
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             blk_valid,
  input  logic                             blk_half,
  input  logic [PASS_BITS-1:0]             blk_pass,
  input  logic [1:0]                       blk_index,
  input  logic                             blk_grid,
  input  logic                             blk_last,

  output logic [1:0]                       psum_rd_en,
  output logic [8:0]                       psum_rd_addr,
  input  logic [31:0]                      psum0_rd_data,
  input  logic [31:0]                      psum1_rd_data,

  output logic                             out_valid,
  output logic [3:0]                       out_bin,
  output logic [3:0]                       out_lane,
  output logic                             out_grid,
  output logic [PASS_BITS-1:0]             out_pass,
  output logic [1:0]                       out_index,
  output logic                             out_last,
  output logic [PATHS-1:0][20:0]           out_re,
  output logic [PATHS-1:0][20:0]           out_im
);

  localparam logic [3:0] LAST_LANE = 4'd15;
  localparam int         LATENCY = 21;
  localparam int         INFO_BITS = PASS_BITS + 4;

  logic                 reading;
  logic                 read_half;
  logic [3:0]           read_lane;
  logic [3:0]           read_point;
  logic                 start;
  logic                 run;
  logic [3:0]           phase;
  logic                 in_valid;
  logic                 in_last;
  logic [5:0]           flush;

  // block waiting for its read
  logic                 pending;
  logic                 pending_half;
  logic [INFO_BITS-1:0] pending_info;
  logic                 start_half;
  logic [INFO_BITS-1:0] start_info;
  logic                 read_end;
  logic                 read_valid;
  logic                 read_last;

  // Read data arrives two cycles after the address, so a read starts when the
  // paths stand still at phase 0 or three cycles before a frame boundary.
  assign read_end = reading && read_point == 4'd15 && read_lane == LAST_LANE;
  assign start = (pending || blk_valid) && (!reading || read_end)
              && (!run || (phase == 4'd13 && (in_valid || flush > 6'd2)));
  assign start_half = pending ? pending_half : blk_half;
  assign start_info = pending ? pending_info : {blk_grid, blk_pass, blk_index, blk_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_half <= 1'b0;
      pending_info <= '0;
    end
    else if (start) begin
      pending <= 1'b0;
    end
    else if (blk_valid) begin
      pending <= 1'b1;
      pending_half <= blk_half;
      pending_info <= {blk_grid, blk_pass, blk_index, blk_last};
    end
  end

  // psum read, lane-major
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_half <= 1'b0;
      read_lane <= 4'd0;
      read_point <= 4'd0;
    end
    else if (start) begin
      reading <= 1'b1;
      read_half <= start_half;
      read_lane <= 4'd0;
      read_point <= 4'd0;
    end
    else if (reading) begin
      read_point <= read_point + 4'd1;
      if (read_point == 4'd15) begin
        read_lane <= read_lane + 4'd1;
        reading <= read_lane != LAST_LANE;
      end
    end
  end

  // At 16 lanes the lane's top bit picks the macro, so each port 1 reads half the block.
  if (PATHS == 1) begin : one_path_read
    assign psum_rd_en = {reading && read_lane[3], reading && !read_lane[3]};
    assign psum_rd_addr = {read_half, 1'b0, read_lane[2:0], read_point};
  end
  else begin : path_per_group_read
    assign psum_rd_en = {2{reading}};
    assign psum_rd_addr = {read_half, read_lane, read_point};
  end

  // frame phase and run control
  assign run = in_valid || flush != 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      in_valid <= 1'b0;
      in_last <= 1'b0;
      flush <= 6'd0;
      phase <= 4'd0;
    end
    else begin
      read_valid <= reading;
      read_last <= read_end;
      in_valid <= read_valid;
      in_last <= read_last;
      if (in_last) begin
        flush <= 6'd32;
      end
      else if (!in_valid && flush != 6'd0) begin
        flush <= flush - 6'd1;
      end
      if (run) begin
        phase <= phase + 4'd1;
      end
    end
  end

  logic gated_clk;

  acq_clock_gate u_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // paths
  logic [1:0][31:0] path_in;

  if (PATHS == 1) begin : one_path_input
    logic [1:0] select_line;

    // The P0/P1 select follows the read by two cycles and acts after the read
    // capture flops, so it never sits on the macros' half-cycle read path.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_line <= 2'b00;
      end
      else begin
        select_line <= {select_line[0], read_lane[3]};
      end
    end

    assign path_in[0] = select_line[1] ? psum1_rd_data : psum0_rd_data;
    assign path_in[1] = '0;
  end
  else begin : path_per_group_input
    assign path_in[0] = psum0_rd_data;
    assign path_in[1] = psum1_rd_data;
  end

  for (genvar path = 0; path < PATHS; path++) begin : fft_path
    acq_fft_path u_path (
      .clk    (gated_clk),
      .rst_n  (rst_n),
      .phase  (phase),
      .in_re  (path_in[path][15:0]),
      .in_im  (path_in[path][31:16]),
      .out_re (out_re[path]),
      .out_im (out_im[path])
    );
  end

  // output valid follows the input by the path latency
  logic [LATENCY-1:0] valid_line;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
    end
    else begin
      valid_line <= {valid_line[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_line[LATENCY-1];

  // output position, bit-reversed bins
  logic [3:0] out_slot;
  logic       out_block_end;

  assign out_slot = phase - 4'd5;
  assign out_bin = {out_slot[0], out_slot[1], out_slot[2], out_slot[3]};
  assign out_block_end = out_valid && out_slot == 4'd15 && out_lane == LAST_LANE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_lane <= 4'd0;
    end
    else if (out_block_end) begin
      out_lane <= 4'd0;
    end
    else if (out_valid && out_slot == 4'd15) begin
      out_lane <= out_lane + 4'd1;
    end
  end

  // Block information waits in two slots because the next block may be read
  // while the last bins of this one are still in the paths.
  logic [INFO_BITS-1:0] info_slot [2];
  logic                 info_write;
  logic                 info_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_slot[0] <= '0;
      info_slot[1] <= '0;
      info_write <= 1'b0;
      info_read <= 1'b0;
    end
    else begin
      if (start) begin
        info_slot[info_write] <= start_info;
        info_write <= !info_write;
      end
      if (out_block_end) begin
        info_read <= !info_read;
      end
    end
  end

  assign {out_grid, out_pass, out_index, out_last} = info_slot[info_read];

endmodule
