// Scan shift through the eight chains of a cayambe_acq netlist, driven by check_scan_shift.py
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam real HALF_NS = 20.0;

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire        rpt_valid;
  wire [63:0] rpt_data;

  int length [8];
  int compared [8];
  int mismatched [8];
  int first_bad [8];
  int edges = 0;
  int last_edge = 0;

  // pseudo-random bit of a chain's pattern, from an integer hash of chain and position
  function automatic logic pattern(input int chain, input int position);
    logic [31:0] value;
    value = 32'h9E3779B9 * (chain + 1) ^ position * 32'h85EBCA6B;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  always #(HALF_NS) scan_clk = ~scan_clk;

  // shift mode, one clock on every clock port, resets inactive
  cayambe_acq_ports dut (
    .acq_clk(scan_clk), .acq_rst_n(1'b1), .hclk(scan_clk), .hresetn(1'b1),
    .smp_clk(scan_clk), .smp_rst_n(1'b1),
    .ahb_hsel(1'b0), .ahb_haddr(32'h0), .ahb_htrans(2'b00), .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010), .ahb_hburst(3'b000), .ahb_hprot(4'b0011), .ahb_hmastlock(1'b0),
    .ahb_hready(1'b1), .ahb_hwdata(32'h0),
    .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .st_valid(1'b0), .st_time(36'h0),
    .rpt_valid(rpt_valid), .rpt_ready(1'b1), .rpt_data(rpt_data),
    .fe_i(2'b00), .fe_q(2'b00),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  initial begin
    for (int chain = 0; chain < 8; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN ERROR no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      compared[chain] = 0;
      mismatched[chain] = 0;
      first_bad[chain] = -1;
      scan_in[chain] = pattern(chain, 0);
      if (2 * length[chain] + 15 > last_edge)
        last_edge = 2 * length[chain] + 15;
    end
  end

  always @(posedge scan_clk)
    edges <= edges + 1;

  // after edge j the chain's last flop holds the bit shifted in at edge j - length
  always @(negedge scan_clk) begin
    for (int chain = 0; chain < 8; chain++) begin
      int position;
      position = edges - length[chain];
      if (position >= 0 && position < length[chain] + 16) begin
        compared[chain]++;
        if (scan_out[chain] !== pattern(chain, position)) begin
          mismatched[chain]++;
          if (first_bad[chain] < 0)
            first_bad[chain] = position;
        end
      end
      scan_in[chain] = edges < length[chain] + 16 ? pattern(chain, edges) : 1'b0;
    end
    if (edges >= last_edge) begin
      for (int chain = 0; chain < 8; chain++)
        $display("SCAN CHAIN %0d %0d %0d %0d %0d", chain, length[chain], compared[chain], mismatched[chain], first_bad[chain]);
      $display("SCAN DONE %0d", edges);
      $finish;
    end
  end

  // watchdog
  initial begin
    #(2.0 * HALF_NS * 100000);
    $display("SCAN TIMEOUT");
    $finish;
  end
endmodule
