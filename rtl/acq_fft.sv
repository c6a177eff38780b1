// FFT unit: reads each finished block of partial sums from P0 and P1, lane after
// lane, and runs the two groups through their own FFT path in lockstep. The paths
// only move on the gated clock, in whole frames of 16 cycles, so a block's read
// starts on a frame boundary and two spare frames after the last block push its
// final bins out before the clock stops.
module acq_fft #(
  parameter int LANES = 16,
  localparam int PASS_BITS = $clog2(128 / LANES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 blk_valid,
  input  logic                 blk_half,
  input  logic [PASS_BITS-1:0] blk_pass,
  input  logic [1:0]           blk_index,
  input  logic                 blk_grid,
  input  logic                 blk_last,

  output logic                 psum_rd_en,
  output logic [8:0]           psum_rd_addr,
  input  logic [31:0]          psum0_rd_data,
  input  logic [31:0]          psum1_rd_data,

  output logic                 out_valid,
  output logic [3:0]           out_bin,
  output logic [3:0]           out_lane,
  output logic                 out_grid,
  output logic [PASS_BITS-1:0] out_pass,
  output logic [1:0]           out_index,
  output logic                 out_last,
  output logic signed [20:0]   out0_re,
  output logic signed [20:0]   out0_im,
  output logic signed [20:0]   out1_re,
  output logic signed [20:0]   out1_im
);

  localparam int         GROUP_LANES = LANES / 2;
  localparam logic [3:0] LAST_LANE = 4'(GROUP_LANES - 1);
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

  assign psum_rd_en = reading;
  assign psum_rd_addr = {read_half, read_lane, read_point};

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

  // the two paths
  acq_fft_path u_path0 (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .phase  (phase),
    .in_re  (psum0_rd_data[15:0]),
    .in_im  (psum0_rd_data[31:16]),
    .out_re (out0_re),
    .out_im (out0_im)
  );

  acq_fft_path u_path1 (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .phase  (phase),
    .in_re  (psum1_rd_data[15:0]),
    .in_im  (psum1_rd_data[31:16]),
    .out_re (out1_re),
    .out_im (out1_im)
  );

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
