// Snapshot banks S0 and S1, written by the capture and read by the search
module acq_snapshot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cap_active,
  input  logic        snap_wr_en,
  input  logic [9:0]  snap_wr_addr,
  input  logic [31:0] snap_wr_data,
  input  logic        read_en,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data
);

  // port 0 belongs to the capture while it runs
  // The capture's write enable is registered, so its last word arrives in the cycle
  // after cap_active falls. The write itself claims the port, not cap_active.
  logic       access;
  logic [9:0] address;

  assign access = snap_wr_en || (!cap_active && read_en);
  assign address = snap_wr_en ? snap_wr_addr : read_address;

  logic       select0;
  logic       select1;
  logic       write;
  logic [2:0] bank_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select0 <= 1'b0;
      select1 <= 1'b0;
      write <= 1'b0;
      bank_line <= '0;
    end else begin
      select0 <= access && !address[9];
      select1 <= access && address[9];
      write <= snap_wr_en;
      bank_line <= {bank_line[1:0], address[9]};
    end
  end

  // macro inputs
  logic        port_clk;
  logic [8:0]  port_address;
  logic [31:0] port_data;

  acq_clock_gate port_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_address <= address[8:0];
    port_data <= snap_wr_data;
  end

  logic [31:0] bank_data0;
  logic [31:0] bank_data1;
  logic [31:0] unused_read0;
  logic [31:0] unused_read1;

  acq_sram bank0 (
    .clk              (clk),
    .port0_select     (select0),
    .port0_write      (write),
    .port0_byte_mask  (4'hF),
    .port0_address    (port_address),
    .port0_write_data (port_data),
    .port0_read_data  (bank_data0),
    .port1_select     (1'b0),
    .port1_address    (9'd0),
    .port1_read_data  (unused_read0)
  );

  acq_sram bank1 (
    .clk              (clk),
    .port0_select     (select1),
    .port0_write      (write),
    .port0_byte_mask  (4'hF),
    .port0_address    (port_address),
    .port0_write_data (port_data),
    .port0_read_data  (bank_data1),
    .port1_select     (1'b0),
    .port1_address    (9'd0),
    .port1_read_data  (unused_read1)
  );

  // The read word leaves straight from the wrapper's capture flops, three cycles
  // after read_en. The wipe-off registers it after its first stage of logic.
  assign read_data = bank_line[2] ? bank_data1 : bank_data0;

endmodule
