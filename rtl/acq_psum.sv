// Partial-sum banks P0 and P1, written by the correlator groups and read by the FFT.
// Each bank holds two halves, so a block is written into one half while the FFT reads
// the block before it from the other. The order that matters is per word: every word
// of block b must be read before block b + 2 writes it again.
module acq_psum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        group0_select,
  input  logic [8:0]  group0_address,
  input  logic [31:0] group0_data,
  input  logic        group1_select,
  input  logic [8:0]  group1_address,
  input  logic [31:0] group1_data,
  input  logic [1:0]  psum_rd_en,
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
    .port1_select     (psum_rd_en[0]),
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
    .port1_select     (psum_rd_en[1]),
    .port1_address    (psum_rd_addr),
    .port1_read_data  (psum1_rd_data)
  );

  // word order check, simulation only: a word written and not yet read by the FFT
  // must not be written again
  logic [1:0][511:0] unread;
  logic [1:0]        write_select;
  logic [1:0][8:0]   write_address;

  assign write_select = {group1_select, group0_select};
  assign write_address = {group1_address, group0_address};

  for (genvar bank = 0; bank < 2; bank++) begin : order
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        unread[bank] <= '0;
      end
      else begin
        if (psum_rd_en[bank]) begin
          unread[bank][psum_rd_addr] <= 1'b0;
        end
        if (write_select[bank]) begin
          unread[bank][write_address[bank]] <= 1'b1;
        end
      end
    end

    always @(posedge clk) begin
      if (rst_n && write_select[bank]) begin
        word_order: assert (!unread[bank][write_address[bank]]);
      end
    end
  end

endmodule
