// Four-state start-up check of a cayambe_acq netlist, driven by check_xcheck.py
`timescale 1ns / 1ps

module xcheck_tb;
  localparam real ACQ_HALF_NS  = 6.3575;
  localparam real HCLK_HALF_NS = 9.615;
  localparam real SMP_HALF_NS  = 30.547;
  localparam real RESET_NS     = 489.0;

  logic acq_clk = 1'b0;
  logic hclk = 1'b0;
  logic smp_clk = 1'b0;
  logic acq_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic smp_rst_n = 1'b0;

  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire        rpt_valid;
  wire [63:0] rpt_data;
  wire [7:0]  scan_out;

  int cycles = 200;
  int acq_edges = 0;
  int hclk_edges = 0;
  int smp_edges = 0;
  int samples = 0;
  int unknown = 0;
  int hrdata_unknown = 0;
  int report_samples = 0;
  int report_unknown = 0;
  logic checking = 1'b0;

  always #(ACQ_HALF_NS) acq_clk = ~acq_clk;
  always #(HCLK_HALF_NS) hclk = ~hclk;
  always #(SMP_HALF_NS) smp_clk = ~smp_clk;

  // every input at a fixed value, AHB idle, functional mode
  cayambe_acq_ports dut (
    .acq_clk(acq_clk), .acq_rst_n(acq_rst_n), .hclk(hclk), .hresetn(hresetn),
    .smp_clk(smp_clk), .smp_rst_n(smp_rst_n),
    .ahb_hsel(1'b0), .ahb_haddr(32'h0), .ahb_htrans(2'b00), .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010), .ahb_hburst(3'b000), .ahb_hprot(4'b0011), .ahb_hmastlock(1'b0),
    .ahb_hready(1'b1), .ahb_hwdata(32'h0),
    .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .st_valid(1'b0), .st_time(36'h0),
    .rpt_valid(rpt_valid), .rpt_ready(1'b1), .rpt_data(rpt_data),
    .fe_i(2'b00), .fe_q(2'b00),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out));

  // resets held for the minimum length, each released just after an edge of its own clock
  initial begin
    #(RESET_NS);
    @(posedge acq_clk);
    #0.5 acq_rst_n = 1'b1;
  end

  initial begin
    #(RESET_NS);
    @(posedge hclk);
    #0.5 hresetn = 1'b1;
  end

  initial begin
    #(RESET_NS);
    @(posedge smp_clk);
    #0.5 smp_rst_n = 1'b1;
  end

  initial begin
    wait (acq_rst_n && hresetn && smp_rst_n);
    checking = 1'b1;
  end

  task automatic sample(input string clock);
    logic [10:0] control;
    control = {ahb_hreadyout, ahb_hresp, rpt_valid, scan_out};
    samples++;
    if ($isunknown(control)) begin
      unknown++;
      if (unknown <= 10)
        $display("XCHECK UNKNOWN %0t %s hreadyout=%b hresp=%b rpt_valid=%b scan_out=%b",
                 $realtime, clock, ahb_hreadyout, ahb_hresp, rpt_valid, scan_out);
    end
  endtask

  always @(posedge acq_clk) begin
    if (checking) begin
      acq_edges++;
      sample("acq_clk");
      if (rpt_valid === 1'b1) begin
        report_samples++;
        if ($isunknown(rpt_data))
          report_unknown++;
      end
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      hclk_edges++;
      sample("hclk");
      if ($isunknown(ahb_hrdata))
        hrdata_unknown++;
    end
  end

  always @(posedge smp_clk) begin
    if (checking) begin
      smp_edges++;
      sample("smp_clk");
    end
  end

  initial begin
    wait (checking && acq_edges >= cycles && hclk_edges >= cycles && smp_edges >= cycles);
    $display("XCHECK DATA ahb_hrdata %0d %0d", hrdata_unknown, hclk_edges);
    $display("XCHECK DATA rpt_data %0d %0d", report_unknown, report_samples);
    $display("XCHECK DONE %0d %0d", unknown, samples);
    $finish;
  end

  // watchdog
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    #(RESET_NS + 2.0 * SMP_HALF_NS * (cycles + 20));
    $display("XCHECK TIMEOUT");
    $finish;
  end
endmodule
