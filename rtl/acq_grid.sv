// Grid banks: grid A in G0 (group 0) and G1 (group 1), grid B in G2 and G3.
// Port 0 takes the energy writes, port 1 the energy reads of the grid being
// accumulated and the peak reads of the finished one, which is always the other
// grid. Energy reads and writes select each macro by its lane group, since at
// 16 lanes the two groups of a grid are written at different times.
module acq_grid (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  energy_rd_en,
  input  logic        energy_rd_grid,
  input  logic [8:0]  energy_rd_addr,
  output logic [31:0] energy_rd_data0,
  output logic [31:0] energy_rd_data1,
  input  logic [1:0]  energy_wr_en,
  input  logic        energy_wr_grid,
  input  logic [3:0]  energy_wr_mask,
  input  logic [8:0]  energy_wr_addr,
  input  logic [31:0] energy_wr_data0,
  input  logic [31:0] energy_wr_data1,

  input  logic        peak_rd_en,
  input  logic        peak_rd_grid,
  input  logic [8:0]  peak_rd_addr,
  output logic [31:0] peak_rd_data0,
  output logic [31:0] peak_rd_data1
);

  logic [3:0][31:0] read_data;
  logic [3:0][31:0] unused_port0_data;
  logic [1:0]       energy_grid_q;
  logic [1:0]       peak_grid_q;

  for (genvar bank = 0; bank < 4; bank++) begin : macro
    localparam logic GRID = 1'(bank / 2);
    localparam logic GROUP = 1'(bank % 2);

    logic peak_here;
    logic energy_here;

    assign peak_here = peak_rd_en && peak_rd_grid == GRID;
    assign energy_here = energy_rd_en[GROUP] && energy_rd_grid == GRID;

    acq_sram u_sram (
      .clk              (clk),
      .port0_select     (energy_wr_en[GROUP] && energy_wr_grid == GRID),
      .port0_write      (1'b1),
      .port0_byte_mask  (energy_wr_mask),
      .port0_address    (energy_wr_addr),
      .port0_write_data (GROUP ? energy_wr_data1 : energy_wr_data0),
      .port0_read_data  (unused_port0_data[bank]),
      .port1_select     (peak_here || energy_here),
      .port1_address    (peak_here ? peak_rd_addr : energy_rd_addr),
      .port1_read_data  (read_data[bank])
    );
  end

  // read data belongs to the grid addressed two cycles before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_grid_q <= 2'b00;
      peak_grid_q <= 2'b00;
    end
    else begin
      energy_grid_q <= {energy_grid_q[0], energy_rd_grid};
      peak_grid_q <= {peak_grid_q[0], peak_rd_grid};
    end
  end

  assign energy_rd_data0 = energy_grid_q[1] ? read_data[2] : read_data[0];
  assign energy_rd_data1 = energy_grid_q[1] ? read_data[3] : read_data[1];
  assign peak_rd_data0 = peak_grid_q[1] ? read_data[2] : read_data[0];
  assign peak_rd_data1 = peak_grid_q[1] ? read_data[3] : read_data[1];

endmodule
