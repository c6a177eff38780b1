// Partial-sum banks P0 and P1, written by the correlator groups and read by the FFT
module acq_psum (
  input  logic        clk,
  input  logic        group0_select,
  input  logic [8:0]  group0_address,
  input  logic [31:0] group0_data,
  input  logic        group1_select,
  input  logic [8:0]  group1_address,
  input  logic [31:0] group1_data,
  input  logic        psum_rd_en,
  input  logic [8:0]  psum_rd_addr,
  output logic [31:0] psum0_rd_data,
  output logic [31:0] psum1_rd_data
);

  logic [31:0] unused_read0;
  logic [31:0] unused_read1;

  acq_sram bank0 (
    .clk              (clk),
    .port0_select     (group0_select),
    .port0_write      (1'b1),
    .port0_byte_mask  (4'hF),
    .port0_address    (group0_address),
    .port0_write_data (group0_data),
    .port0_read_data  (unused_read0),
    .port1_select     (psum_rd_en),
    .port1_address    (psum_rd_addr),
    .port1_read_data  (psum0_rd_data)
  );

  acq_sram bank1 (
    .clk              (clk),
    .port0_select     (group1_select),
    .port0_write      (1'b1),
    .port0_byte_mask  (4'hF),
    .port0_address    (group1_address),
    .port0_write_data (group1_data),
    .port0_read_data  (unused_read1),
    .port1_select     (psum_rd_en),
    .port1_address    (psum_rd_addr),
    .port1_read_data  (psum1_rd_data)
  );

endmodule
