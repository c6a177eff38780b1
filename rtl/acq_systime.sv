// System-time counter in acq_clk cycles
module acq_systime (
  input  logic        acq_clk,
  input  logic        acq_rst_n,
  input  logic        st_valid,
  input  logic [35:0] st_time,
  output logic [35:0] system_time
);

  always_ff @(posedge acq_clk or negedge acq_rst_n) begin
    if (!acq_rst_n) begin
      system_time <= '0;
    end else if (st_valid) begin
      system_time <= st_time;
    end else begin
      system_time <= system_time + 1'b1;
    end
  end

endmodule
