// Peak search and report port. Job descriptors wait in a queue in job order. When
// the head job's grid is complete, the grid is scanned twice at four cells a
// cycle, once for the peak and once for the strongest cell outside the peak's
// neighbourhood, and the report enters a 4-entry FIFO in front of the port. An
// invalid job reports as soon as it reaches the head. A job keeps its grid until
// its report is in the FIFO, so a full FIFO holds the next job on that grid back.
module acq_peak #(
  parameter int LANES = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            desc_valid,
  input  logic            desc_grid,
  input  logic [7:0]      desc_tag,
  input  logic [5:0]      desc_prn,
  input  logic [10:0]     desc_window,
  input  logic [4:0]      desc_scale,
  input  logic            desc_invalid,
  input  logic            desc_snap_seq,
  output logic            desc_ready,
  output logic [1:0]      grid_free,
  output logic [1:0][4:0] grid_scale,

  input  logic [1:0]      grid_done,
  input  logic [1:0]      saturated,

  output logic            rd_en,
  output logic            rd_grid,
  output logic [8:0]      rd_addr,
  input  logic [31:0]     rd_data0,
  input  logic [31:0]     rd_data1,

  output logic            rpt_valid,
  output logic [63:0]     rpt_data,
  input  logic            rpt_ready
);

  localparam int LANE_BITS = $clog2(LANES / 2);

  typedef struct packed {
    logic        grid;
    logic        invalid;
    logic [7:0]  tag;
    logic [5:0]  prn;
    logic [10:0] window;
    logic        snap_seq;
  } desc_t;

  typedef struct packed {
    logic        valid;
    logic [15:0] energy;
    logic [10:0] key;
  } cell_t;

  typedef enum logic [1:0] {IDLE, SCAN, DRAIN, REPORT} state_t;

  // hypothesis of a local hypothesis and group
  function automatic logic [6:0] hypothesis(input logic [5:0] local_hyp, input logic group);
    logic [6:0] value;
    value[LANE_BITS] = group;
    value[LANE_BITS-1:0] = local_hyp[LANE_BITS-1:0];
    value[6:LANE_BITS+1] = local_hyp[5:LANE_BITS];
    return value;
  endfunction

  function automatic logic better(input cell_t challenger, input cell_t holder);
    return challenger.valid && (!holder.valid || challenger.energy > holder.energy
      || (challenger.energy == holder.energy && challenger.key < holder.key));
  endfunction

  state_t      state;
  logic        begin_scan;
  logic        second;
  logic        valid0;
  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic        report_full;

  // descriptor queue
  desc_t       desc_entry [4];
  logic [1:0]  desc_write;
  logic [1:0]  desc_read;
  logic [2:0]  desc_count;
  logic        desc_push;
  logic        desc_pop;
  desc_t       head;

  assign desc_ready = desc_count != 3'd4;
  assign desc_push = desc_valid && desc_ready;
  assign head = desc_entry[desc_read];

  for (genvar i = 0; i < 4; i++) begin : desc_slot
    logic  slot_clk;
    desc_t value;

    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      (desc_push && desc_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= '{desc_grid, desc_invalid, desc_tag, desc_prn, desc_window, desc_snap_seq};
    end

    assign desc_entry[i] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_write <= 2'd0;
      desc_read <= 2'd0;
      desc_count <= 3'd0;
    end
    else begin
      if (desc_push) begin
        desc_write <= desc_write + 2'd1;
      end
      if (desc_pop) begin
        desc_read <= desc_read + 2'd1;
      end
      desc_count <= desc_count + 3'(desc_push) - 3'(desc_pop);
    end
  end

  // grid ownership and scale
  logic [1:0] grid_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_free <= 2'b11;
      grid_scale <= '0;
      grid_complete <= 2'b00;
    end
    else begin
      for (int grid = 0; grid < 2; grid++) begin
        if (desc_push && !desc_invalid && desc_grid == 1'(grid)) begin
          grid_free[grid] <= 1'b0;
          grid_scale[grid] <= desc_scale;
        end
        else if (desc_pop && !head.invalid && head.grid == 1'(grid)) begin
          grid_free[grid] <= 1'b1;
        end
        if (grid_done[grid]) begin
          grid_complete[grid] <= 1'b1;
        end
        else if (begin_scan && head.grid == 1'(grid)) begin
          grid_complete[grid] <= 1'b0;
        end
      end
    end
  end

  // scan control
  assign begin_scan = state == IDLE && desc_count != 3'd0 && !head.invalid && grid_complete[head.grid];
  assign desc_pop = state == REPORT && !report_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      second <= 1'b0;
      rd_en <= 1'b0;
      rd_grid <= 1'b0;
      rd_addr <= 9'd0;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end
    else begin
      valid0 <= rd_en;
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2;
      case (state)
        IDLE: begin
          if (begin_scan) begin
            state <= SCAN;
            second <= 1'b0;
            rd_en <= 1'b1;
            rd_grid <= head.grid;
            rd_addr <= 9'd0;
          end
          else if (desc_count != 3'd0 && head.invalid) begin
            state <= REPORT;
          end
        end
        SCAN: begin
          rd_addr <= rd_addr + 9'd1;
          if (rd_addr == 9'd511) begin
            rd_en <= 1'b0;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!valid0 && !valid1 && !valid2 && !valid3) begin
            if (second) begin
              state <= REPORT;
            end
            else begin
              state <= SCAN;
              second <= 1'b1;
              rd_en <= 1'b1;
              rd_addr <= 9'd0;
            end
          end
        end
        default: begin
          if (!report_full) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  logic gated_clk;
  logic restart;

  assign restart = begin_scan || (state == DRAIN && !valid0 && !valid1 && !valid2 && !valid3 && !second);

  acq_clock_gate u_gate (
    .clk         (clk),
    .enable      (state != IDLE || begin_scan),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // neighbourhood of the peak for the second scan
  logic [6:0] peak_hyp;
  logic [3:0] peak_bin;
  logic [15:0] peak_energy;
  logic [6:0] hyp_below;
  logic [6:0] hyp_above;
  logic       below_ok;
  logic       above_ok;

  function automatic logic excluded(input logic [6:0] hyp, input logic [3:0] bin,
                                    input logic [6:0] centre_hyp, input logic [3:0] centre_bin,
                                    input logic [6:0] low_hyp, input logic [6:0] high_hyp,
                                    input logic low_ok, input logic high_ok);
    logic near_hyp;
    logic near_bin;
    near_hyp = hyp == centre_hyp || (low_ok && hyp == low_hyp) || (high_ok && hyp == high_hyp);
    near_bin = bin == centre_bin || bin == centre_bin - 4'd1 || bin == centre_bin + 4'd1;
    return near_hyp && near_bin;
  endfunction

  // stage 1, four cells and the two pairs of one hypothesis each
  logic [8:0] addr0;
  logic [8:0] addr1;
  cell_t      candidate [4];
  cell_t      pair0;
  cell_t      pair1;
  cell_t      best_pair;
  cell_t      best;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [6:0]  hyp;
      logic [3:0]  bin;
      logic [15:0] energy;
      hyp = hypothesis(addr1[8:3], 1'(i / 2));
      bin = {1'(i % 2), addr1[2:0]};
      case (i)
        0:       energy = rd_data0[15:0];
        1:       energy = rd_data0[31:16];
        2:       energy = rd_data1[15:0];
        default: energy = rd_data1[31:16];
      endcase
      candidate[i].valid = !(second && excluded(hyp, bin, peak_hyp, peak_bin, hyp_below, hyp_above,
                                           below_ok, above_ok));
      candidate[i].energy = energy;
      candidate[i].key = {hyp, bin};
    end
  end

  // within a pair the first cell has the lower key, so it wins ties
  always_ff @(posedge gated_clk) begin
    addr0 <= rd_addr;
    addr1 <= addr0;
    pair0 <= candidate[1].valid && (!candidate[0].valid || candidate[1].energy > candidate[0].energy) ? candidate[1] : candidate[0];
    pair1 <= candidate[3].valid && (!candidate[2].valid || candidate[3].energy > candidate[2].energy) ? candidate[3] : candidate[2];
    best_pair <= pair1.valid && (!pair0.valid || pair1.energy > pair0.energy) ? pair1 : pair0;
    if (restart) begin
      best.valid <= 1'b0;
    end
    else if (valid3 && better(best_pair, best)) begin
      best <= best_pair;
    end
  end

  // peak of the first scan
  always_ff @(posedge gated_clk) begin
    if (state == DRAIN && !second) begin
      peak_energy <= best.energy;
      peak_hyp <= best.key[10:4];
      peak_bin <= best.key[3:0];
      hyp_below <= best.key[10:4] - 7'd1;
      hyp_above <= best.key[10:4] + 7'd1;
      below_ok <= best.key[10:4] != 7'd0;
      above_ok <= best.key[10:4] != 7'd127;
    end
  end

  // report word
  logic [11:0] phase_sum;
  logic [10:0] phase;
  logic [63:0] report;

  assign phase_sum = {1'b0, head.window} + {5'd0, peak_hyp};
  assign phase = phase_sum >= 12'd2046 ? 11'(phase_sum - 12'd2046) : phase_sum[10:0];

  always_comb begin
    report = '0;
    report[63:56] = head.tag;
    report[55:50] = head.prn;
    report[49] = head.snap_seq;
    if (head.invalid) begin
      report[48] = 1'b1;
    end
    else begin
      report[47] = saturated[head.grid];
      report[46:43] = peak_bin;
      report[42:32] = phase;
      report[31:16] = best.valid ? best.energy : 16'd0;
      report[15:0] = peak_energy;
    end
  end

  // report FIFO
  logic [63:0] report_entry [4];
  logic [1:0]  report_write;
  logic [1:0]  report_read;
  logic [2:0]  report_count;
  logic        report_pop;

  assign report_full = report_count == 3'd4;
  assign report_pop = rpt_valid && rpt_ready;

  for (genvar i = 0; i < 4; i++) begin : report_slot
    logic        slot_clk;
    logic [63:0] value;

    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      (desc_pop && report_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= report;
    end

    assign report_entry[i] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_write <= 2'd0;
      report_read <= 2'd0;
      report_count <= 3'd0;
    end
    else begin
      if (desc_pop) begin
        report_write <= report_write + 2'd1;
      end
      if (report_pop) begin
        report_read <= report_read + 2'd1;
      end
      report_count <= report_count + 3'(desc_pop) - 3'(report_pop);
    end
  end

  assign rpt_valid = report_count != 3'd0;
  assign rpt_data = report_entry[report_read];

endmodule
