// 512 x 32 dual-port SRAM with read capture flops
module acq_sram (
  input  logic        clk,
  input  logic        port0_select,
  input  logic        port0_write,
  input  logic [3:0]  port0_byte_mask,
  input  logic [8:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_select,
  input  logic [8:0]  port1_address,
  output logic [31:0] port1_read_data
);

  logic [31:0] macro_data0;
  logic [31:0] macro_data1;
  logic        read0_pending;
  logic        read1_pending;

  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
    .clk0   (clk),
    .csb0   (!port0_select),
    .web0   (!port0_write),
    .wmask0 (port0_byte_mask),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (macro_data0),
    .clk1   (clk),
    .csb1   (!port1_select),
    .addr1  (port1_address),
    .dout1  (macro_data1)
  );

  // The macro drives its data after the falling edge, so it is caught at the
  // next rising edge and held until the next read of that port.
  always_ff @(posedge clk) begin
    read0_pending <= port0_select && !port0_write;
    read1_pending <= port1_select;
  end

  always_ff @(posedge clk) begin
    if (read0_pending) begin
      port0_read_data <= macro_data0;
    end
    if (read1_pending) begin
      port1_read_data <= macro_data1;
    end
  end

  // port 1 reading the word port 0 writes returns undefined data
  always @(posedge clk) begin
    if (port0_select && port0_write && port1_select) begin
      assert (port0_address != port1_address);
    end
  end

endmodule
