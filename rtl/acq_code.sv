// C/A code replica
//
// G1 and G2i are kept as chip sequences, a window of LANES/2 + 4 chips of each with
// the oldest chip in bit 0. Both obey their LFSR recurrence, so any step is an XOR
// of the newest ten chips with masks worked out at elaboration: 4 chips a word, and
// back LANES/2 chips on the first word of a pass. A second window is pre-rolled from
// chip 0 to the start of the search at the head of the job FIFO and loaded on the
// job's first word.
module acq_code #(
  parameter int LANES = 16,
  parameter int DELAY = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             head_valid,
  input  logic [5:0]       head_prn,
  input  logic [10:0]      head_window,
  output logic             preroll_ready,
  input  logic             take,
  input  logic             word_valid,
  input  logic             word_job_start,
  input  logic             word_pass_start,
  output logic [LANES+6:0] replica
);

  localparam int CHIPS = LANES / 2 + 4;
  localparam int JUMP = 1023 - LANES / 2;
  localparam logic [9:0] G1_TAPS = 10'b10_0000_0100;
  localparam logic [9:0] G2_TAPS = 10'b11_1010_0110;

  // G2 output taps {s1, s2} of PRN 1 to 32, IS-GPS-200 Table 3-Ia
  localparam logic [7:0] OUTPUT_TAPS [32] = '{
    8'h26, 8'h37, 8'h48, 8'h59, 8'h19, 8'h2A, 8'h18, 8'h29,
    8'h3A, 8'h23, 8'h34, 8'h56, 8'h67, 8'h78, 8'h89, 8'h9A,
    8'h14, 8'h25, 8'h36, 8'h47, 8'h58, 8'h69, 8'h13, 8'h46,
    8'h57, 8'h68, 8'h79, 8'h8A, 8'h16, 8'h27, 8'h38, 8'h49
  };

  // Window chip i after a step of size step, as a mask over the newest ten chips
  // before it. Only entries that reach past the old window are used.
  function automatic logic [CHIPS-1:0][9:0] step_masks(input int step, input logic [9:0] taps);
    logic [9:0]            history [10];
    logic [9:0]            element;
    logic [CHIPS-1:0][9:0] masks;
    int                    index;
    masks = '0;
    for (int j = 0; j < 10; j++) begin
      history[j] = 10'b1 << j;
    end
    for (int e = 0; e < step + 10; e++) begin
      if (e >= 10) begin
        element = '0;
        for (int k = 1; k <= 10; k++) begin
          if (taps[k-1]) begin
            element ^= history[(e - k) % 10];
          end
        end
        history[e % 10] = element;
      end
      index = e - step + CHIPS - 10;
      if (index >= 0 && index < CHIPS) begin
        masks[index] = history[e % 10];
      end
    end
    return masks;
  endfunction

  // first ten G2i chips of every PRN, from G2 starting at all ones
  function automatic logic [31:0][9:0] g2i_starts();
    logic [18:0]      g2;
    logic [31:0][9:0] starts;
    int               s1;
    int               s2;
    g2 = '1;
    for (int n = 10; n < 19; n++) begin
      g2[n] = g2[n-2] ^ g2[n-3] ^ g2[n-6] ^ g2[n-8] ^ g2[n-9] ^ g2[n-10];
    end
    for (int p = 0; p < 32; p++) begin
      s1 = int'(OUTPUT_TAPS[p][7:4]);
      s2 = int'(OUTPUT_TAPS[p][3:0]);
      for (int t = 0; t < 10; t++) begin
        starts[p][t] = g2[t+10-s1] ^ g2[t+10-s2];
      end
    end
    return starts;
  endfunction

  localparam logic [CHIPS-1:0][9:0] G1_STEP1 = step_masks(1, G1_TAPS);
  localparam logic [CHIPS-1:0][9:0] G2_STEP1 = step_masks(1, G2_TAPS);
  localparam logic [CHIPS-1:0][9:0] G1_STEP4 = step_masks(4, G1_TAPS);
  localparam logic [CHIPS-1:0][9:0] G2_STEP4 = step_masks(4, G2_TAPS);
  localparam logic [CHIPS-1:0][9:0] G1_JUMP = step_masks(JUMP, G1_TAPS);
  localparam logic [CHIPS-1:0][9:0] G2_JUMP = step_masks(JUMP, G2_TAPS);
  localparam logic [31:0][9:0] G2I_START = g2i_starts();

  function automatic logic [CHIPS-1:0] advance(
    input logic [CHIPS-1:0]       window,
    input logic [CHIPS-1:0][9:0]  masks,
    input int                     step
  );
    logic [CHIPS-1:0] result;
    for (int i = 0; i < CHIPS; i++) begin
      if (i + step < CHIPS - 10) begin
        result[i] = window[i+step];
      end else begin
        result[i] = ^(masks[i] & window[CHIPS-1 -: 10]);
      end
    end
    return result;
  endfunction

  // pre-roll target
  logic [9:0]  start_chip;
  logic [10:0] start_steps;
  logic [5:0]  target_prn;
  logic [10:0] target_window;
  logic        head_match;
  logic        preroll_busy;
  logic        preroll_done;
  logic [10:0] preroll_count;
  logic        reserved;
  logic        preroll_start;
  logic        load;

  // Chip m0 = ceil(((-WINDOW) mod 2046) / 2) starts word 0 of pass 0. The pre-roll
  // window begins at chip 10 - CHIPS, so it needs m0 - LANES/2 + CHIPS - 10 steps,
  // which is m0 - 6, taken modulo 1023.
  assign start_chip = 10'((11'd2047 - head_window) >> 1);
  assign start_steps = start_chip >= 10'(LANES / 2) ? 11'(start_chip) - 11'd6 : 11'(start_chip) + 11'd1017;
  assign head_match = target_prn == head_prn && target_window == head_window;
  assign preroll_start = head_valid && !reserved && !preroll_busy && !(preroll_done && head_match);
  assign preroll_ready = head_valid && preroll_done && head_match && !reserved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_prn <= '0;
      target_window <= '0;
      preroll_busy <= 1'b0;
      preroll_done <= 1'b0;
      preroll_count <= '0;
      reserved <= 1'b0;
    end else begin
      if (preroll_start) begin
        target_prn <= head_prn;
        target_window <= head_window;
        preroll_busy <= 1'b1;
        preroll_done <= 1'b0;
        preroll_count <= start_steps;
      end else if (preroll_busy) begin
        if (preroll_count == '0) begin
          preroll_busy <= 1'b0;
          preroll_done <= 1'b1;
        end else if (preroll_count >= 11'd4) begin
          preroll_count <= preroll_count - 11'd4;
        end else begin
          preroll_count <= preroll_count - 11'd1;
        end
      end
      if (take) begin
        reserved <= 1'b1;
      end else if (load) begin
        reserved <= 1'b0;
      end
    end
  end

  // pre-roll window, chips 0 to 9 in the newest ten bits
  logic             preroll_clk;
  logic [CHIPS-1:0] preroll_g1;
  logic [CHIPS-1:0] preroll_g2;
  logic [4:0]       prn_index;

  assign prn_index = 5'(head_prn - 6'd1);

  acq_clock_gate preroll_gate (
    .clk         (clk),
    .enable      (preroll_start || preroll_busy),
    .test_enable (scan_en),
    .gated_clk   (preroll_clk)
  );

  always_ff @(posedge preroll_clk) begin
    if (preroll_start) begin
      preroll_g1 <= {10'h3FF, (CHIPS-10)'(0)};
      preroll_g2 <= {G2I_START[prn_index], (CHIPS-10)'(0)};
    end else if (preroll_count >= 11'd4) begin
      preroll_g1 <= advance(preroll_g1, G1_STEP4, 4);
      preroll_g2 <= advance(preroll_g2, G2_STEP4, 4);
    end else if (preroll_count != '0) begin
      preroll_g1 <= advance(preroll_g1, G1_STEP1, 1);
      preroll_g2 <= advance(preroll_g2, G2_STEP1, 1);
    end
  end

  // commands, delayed to meet the snapshot data
  logic [DELAY:0] valid_line;
  logic [DELAY:1] job_line;
  logic [DELAY:1] pass_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
      job_line <= '0;
      pass_line <= '0;
    end else begin
      valid_line <= {valid_line[DELAY-1:0], word_valid};
      job_line <= {job_line[DELAY-1:1], word_valid && word_job_start};
      pass_line <= {pass_line[DELAY-1:1], word_valid && word_pass_start};
    end
  end

  assign load = job_line[DELAY];

  // run window
  logic             window_clk;
  logic [CHIPS-1:0] window_g1;
  logic [CHIPS-1:0] window_g2;
  logic             window_parity;

  acq_clock_gate window_gate (
    .clk         (clk),
    .enable      (valid_line[DELAY-1]),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (load) begin
      window_g1 <= preroll_g1;
      window_g2 <= preroll_g2;
      window_parity <= target_window[0];
    end else if (pass_line[DELAY]) begin
      window_g1 <= advance(window_g1, G1_JUMP, JUMP);
      window_g2 <= advance(window_g2, G2_JUMP, JUMP);
    end else begin
      window_g1 <= advance(window_g1, G1_STEP4, 4);
      window_g2 <= advance(window_g2, G2_STEP4, 4);
    end
  end

  // half-chip replica, aligned by the parity of WINDOW
  logic             replica_clk;
  logic [CHIPS-1:0] chips;

  assign chips = window_g1 ^ window_g2;

  acq_clock_gate replica_gate (
    .clk         (clk),
    .enable      (valid_line[DELAY]),
    .test_enable (scan_en),
    .gated_clk   (replica_clk)
  );

  always_ff @(posedge replica_clk) begin
    for (int i = 0; i < LANES + 7; i++) begin
      replica[i] <= window_parity ? chips[i/2] : chips[(i+1)/2];
    end
  end

endmodule
