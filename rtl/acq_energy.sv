// Energy unit: squares the bins of each FFT path, scales by the job's SCALE with
// saturation at 65,535 and adds them into the grid of the block. Block 0 of a
// pass writes the cells without a read, blocks 1 to 3 read, add with saturation
// and write back through the byte mask. Lanes of group 0 go to the group 0 macro
// of the grid and lanes of group 1 to the group 1 macro, each through the adder
// beside that macro's read data. At 16 lanes one squaring pipeline feeds both
// adders, and the lane's group chooses the macro that is read and written.
module acq_energy #(
  parameter int LANES = 16,
  localparam int PASS_BITS = $clog2(128 / LANES),
  localparam int PATHS = LANES / 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [3:0]           in_bin,
  input  logic [3:0]           in_lane,
  input  logic                 in_grid,
  input  logic [PASS_BITS-1:0] in_pass,
  input  logic [1:0]           in_index,
  input  logic                 in_last,
  input  logic [PATHS-1:0][20:0] in_re,
  input  logic [PATHS-1:0][20:0] in_im,
  input  logic [1:0][4:0]      grid_scale,

  output logic [1:0]           rd_en,
  output logic                 rd_grid,
  output logic [8:0]           rd_addr,
  input  logic [31:0]          rd_data0,
  input  logic [31:0]          rd_data1,
  output logic [1:0]           wr_en,
  output logic                 wr_grid,
  output logic [3:0]           wr_mask,
  output logic [8:0]           wr_addr,
  output logic [31:0]          wr_data0,
  output logic [31:0]          wr_data1,

  output logic [1:0]           grid_done,
  output logic [1:0]           saturated
);

  localparam int         LANE_BITS = $clog2(LANES / 2);
  localparam logic [3:0] LAST_LANE = 4'd15;
  localparam int         TREE_ROWS = 42;

  // Rows of x * x for a 21-bit x. With y = x ^ sign (20 bits) the square is
  // y * y + sign * (2y + 1), and y * y needs only the upper triangle.
  function automatic logic [20:0][41:0] square_rows(input logic signed [20:0] value);
    logic [19:0]       folded;
    logic [41:0]       wide;
    logic [20:0][41:0] rows;
    folded = value[19:0] ^ {20{value[20]}};
    wide = 42'(folded);
    for (int i = 0; i < 20; i++) begin
      rows[i] = folded[i] ? (((wide >> (i + 1)) << (2 * i + 2)) | (42'd1 << (2 * i))) : 42'd0;
    end
    rows[20] = value[20] ? ((wide << 1) | 42'd1) : 42'd0;
    return rows;
  endfunction

  // 3:2 carry-save reduction of the rows down to sum and carry
  function automatic logic [1:0][41:0] reduce(input logic [TREE_ROWS-1:0][41:0] in_rows);
    logic [TREE_ROWS-1:0][41:0] work;
    logic [TREE_ROWS-1:0][41:0] fresh;
    int                         count;
    int                         next;
    work = in_rows;
    count = TREE_ROWS;
    while (count > 2) begin
      fresh = '0;
      next = 0;
      for (int group = 0; group < TREE_ROWS / 3; group++) begin
        if (3 * group + 2 < count) begin
          fresh[next] = work[3 * group] ^ work[3 * group + 1] ^ work[3 * group + 2];
          fresh[next + 1] = ((work[3 * group] & work[3 * group + 1])
                           | (work[3 * group] & work[3 * group + 2])
                           | (work[3 * group + 1] & work[3 * group + 2])) << 1;
          next = next + 2;
        end
      end
      for (int row = 0; row < TREE_ROWS; row++) begin
        if (row >= 3 * (count / 3) && row < count) begin
          fresh[next] = work[row];
          next = next + 1;
        end
      end
      count = next;
      work = fresh;
    end
    return work[1:0];
  endfunction

  // Interleave the rows of both squares so that each 3:2 group sees rows of
  // about the same weight.
  function automatic logic [1:0][41:0] energy_tree(input logic signed [20:0] re,
                                                   input logic signed [20:0] im);
    logic [20:0][41:0]          rows_re;
    logic [20:0][41:0]          rows_im;
    logic [TREE_ROWS-1:0][41:0] rows;
    rows_re = square_rows(re);
    rows_im = square_rows(im);
    for (int i = 0; i < 21; i++) begin
      rows[2 * i] = rows_re[i];
      rows[2 * i + 1] = rows_im[i];
    end
    return reduce(rows);
  endfunction

  function automatic logic [16:0] scale_down(input logic [41:0] energy, input logic [4:0] shift);
    logic [41:0] shifted;
    shifted = energy >> shift;
    return |shifted[41:16] ? {1'b1, 16'hFFFF} : {1'b0, shifted[15:0]};
  endfunction

  logic gated_clk;
  logic valid_a;
  logic valid_b;
  logic valid_c;

  acq_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid || valid_a || valid_b || valid_c),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // lane groups that a bin reads and writes
  logic [1:0] in_groups;

  if (PATHS == 1) begin : one_pipeline_groups
    assign in_groups = in_lane[3] ? 2'b10 : 2'b01;
  end
  else begin : pipeline_per_group
    assign in_groups = 2'b11;
  end

  // stage A, squares in carry-save form and the grid read
  logic [PATHS-1:0][1:0][41:0] tree;
  logic [PATHS-1:0][41:0]      sum_a;
  logic [PATHS-1:0][41:0]      carry_a;
  logic [1:0]                  groups_a;
  logic                        upper_a;
  logic                        fresh_a;
  logic                        job_start_a;
  logic                        done_a;

  for (genvar path = 0; path < PATHS; path++) begin : square
    assign tree[path] = energy_tree(in_re[path], in_im[path]);
  end

  always_ff @(posedge gated_clk) begin
    for (int path = 0; path < PATHS; path++) begin
      sum_a[path] <= tree[path][0];
      carry_a[path] <= tree[path][1];
    end
    groups_a <= in_groups;
    upper_a <= in_bin[3];
    fresh_a <= in_index == 2'd0;
    job_start_a <= in_pass == '0 && in_index == 2'd0 && in_lane == 4'd0 && in_bin == 4'd0;
    done_a <= in_last && in_lane == LAST_LANE && in_bin == 4'd15;
    rd_addr <= {in_pass, in_lane[LANE_BITS-1:0], in_bin[2:0]};
    rd_grid <= in_grid;
  end

  // stage B, energies
  logic [PATHS-1:0][41:0] energy_b;
  logic [1:0]             groups_b;
  logic [8:0]             addr_b;
  logic                   upper_b;
  logic                   grid_b;
  logic                   fresh_b;
  logic                   done_b;

  always_ff @(posedge gated_clk) begin
    for (int path = 0; path < PATHS; path++) begin
      energy_b[path] <= sum_a[path] + carry_a[path];
    end
    groups_b <= groups_a;
    addr_b <= rd_addr;
    upper_b <= upper_a;
    grid_b <= rd_grid;
    fresh_b <= fresh_a;
    done_b <= done_a;
  end

  // stage C, scaled energies
  logic [PATHS-1:0][16:0] scaled_c;
  logic [1:0]             groups_c;
  logic [8:0]             addr_c;
  logic                   upper_c;
  logic                   grid_c;
  logic                   fresh_c;
  logic                   done_c;

  always_ff @(posedge gated_clk) begin
    for (int path = 0; path < PATHS; path++) begin
      scaled_c[path] <= scale_down(energy_b[path], grid_scale[grid_b]);
    end
    groups_c <= groups_b;
    addr_c <= addr_b;
    upper_c <= upper_b;
    grid_c <= grid_b;
    fresh_c <= fresh_b;
    done_c <= done_b;
  end

  // Saturating add of the old cell, one adder a lane group beside its macros' read
  // data, so that the grid's read path sees no select. Only the adder that writes
  // counts towards SATURATED.
  logic [1:0][31:0] rd_data;
  logic [1:0][15:0] new_cell;
  logic [1:0]       clip;
  logic             clipped;

  assign rd_data = {rd_data1, rd_data0};

  for (genvar group = 0; group < 2; group++) begin : adder
    logic [16:0] scaled;
    logic [15:0] old;
    logic [16:0] total;

    assign scaled = scaled_c[PATHS == 1 ? 0 : group];
    assign old = fresh_c ? 16'd0 : (upper_c ? rd_data[group][31:16] : rd_data[group][15:0]);
    assign total = {1'b0, old} + {1'b0, scaled[15:0]};
    assign new_cell[group] = total[16] ? 16'hFFFF : total[15:0];
    assign clip[group] = scaled[16] || total[16];
  end

  assign clipped = |(clip & groups_c);

  // The write of a cell is driven three cycles after its read. Bins k and k + 8
  // share a word and leave the FFT back to back, so only a distance of one
  // would write a word in the cycle its other half is read.
  always_ff @(posedge gated_clk) begin
    wr_addr <= addr_c;
    wr_mask <= upper_c ? 4'b1100 : 4'b0011;
    wr_data0 <= {new_cell[0], new_cell[0]};
    wr_data1 <= {new_cell[1], new_cell[1]};
    wr_grid <= grid_c;
  end

  // pipeline control
  logic job_start_b;
  logic job_start_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      rd_en <= 2'b00;
      wr_en <= 2'b00;
      job_start_b <= 1'b0;
      job_start_c <= 1'b0;
      grid_done <= 2'b00;
      saturated <= 2'b00;
    end
    else begin
      valid_a <= in_valid;
      valid_b <= valid_a;
      valid_c <= valid_b;
      rd_en <= {2{in_valid && in_index != 2'd0}} & in_groups;
      wr_en <= {2{valid_c}} & groups_c;
      job_start_b <= valid_a && job_start_a;
      job_start_c <= job_start_b;
      grid_done <= {2{valid_c && done_c}} & {grid_c, !grid_c};
      if (job_start_c) begin
        saturated[grid_c] <= clipped;
      end
      else if (valid_c && clipped) begin
        saturated[grid_c] <= 1'b1;
      end
    end
  end

endmodule
