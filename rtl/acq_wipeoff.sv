// Carrier wipe-off
//
// The phase of sample 8w + k is 8wF + kF. We accumulate 8wF from the first word
// of each pass, add the eight multiples kF in parallel and keep the top three bits,
// all while the snapshot word is still being read. The rotation then uses the
// COS/SIN table, and the last stage adds the pair sums and the word total that the
// lanes pick from.
module acq_wipeoff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic        word_zero,
  input  logic        word_pass_start,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [3:0]  word_sum,
  input  logic        word_half,
  input  logic [31:0] frequency,
  input  logic [31:0] snapshot_word,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [3:0]  out_sum,
  output logic        out_half,
  output logic [39:0] sample_i,
  output logic [23:0] pair_i,
  output logic [7:0]  total_i,
  output logic [39:0] sample_q,
  output logic [23:0] pair_q,
  output logic [7:0]  total_q
);

  function automatic logic signed [4:0] sample_value(input logic [1:0] code);
    case (code)
      2'b00:   return 5'sd1;
      2'b01:   return 5'sd3;
      2'b10:   return -5'sd1;
      default: return -5'sd3;
    endcase
  endfunction

  function automatic logic signed [4:0] cosine(input logic [2:0] sector);
    case (sector)
      3'd0, 3'd7: return 5'sd2;
      3'd1, 3'd6: return 5'sd1;
      3'd2, 3'd5: return -5'sd1;
      default:    return -5'sd2;
    endcase
  endfunction

  function automatic logic signed [4:0] sine(input logic [2:0] sector);
    case (sector)
      3'd0, 3'd3: return 5'sd1;
      3'd1, 3'd2: return 5'sd2;
      3'd4, 3'd7: return -5'sd1;
      default:    return -5'sd2;
    endcase
  endfunction

  // control, aligned with each stage
  logic [5:1] valid_line;
  logic [3:1] zero_line;
  logic [5:1] first_line;
  logic [5:1] last_line;
  logic [5:1] half_line;
  logic [3:0] sum_line [5:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
      zero_line <= '0;
      first_line <= '0;
      last_line <= '0;
      half_line <= '0;
      for (int s = 1; s <= 5; s++) begin
        sum_line[s] <= '0;
      end
    end else begin
      valid_line <= {valid_line[4:1], word_valid};
      zero_line <= {zero_line[2:1], word_zero};
      first_line <= {first_line[4:1], word_first};
      last_line <= {last_line[4:1], word_last};
      half_line <= {half_line[4:1], word_half};
      sum_line[1] <= word_sum;
      for (int s = 2; s <= 5; s++) begin
        sum_line[s] <= sum_line[s-1];
      end
    end
  end

  assign out_valid = valid_line[5];
  assign out_first = first_line[5];
  assign out_last = last_line[5];
  assign out_half = half_line[5];
  assign out_sum = sum_line[5];

  // phase
  logic        phase_clk;
  logic [31:0] word_phase;
  logic [31:0] frequency_3;
  logic [31:0] frequency_5;
  logic [31:0] frequency_7;
  logic [31:0] multiple [8];
  // packed, to keep the flops out of memory inference and under their own names
  logic [7:0][2:0] sector;
  logic [7:0][2:0] sector_held;

  acq_clock_gate phase_gate (
    .clk         (clk),
    .enable      (word_valid || valid_line[1] || valid_line[2]),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    word_phase <= word_pass_start ? 32'd0 : word_phase + (frequency << 3);
    frequency_3 <= frequency + (frequency << 1);
    frequency_5 <= frequency + (frequency << 2);
    frequency_7 <= (frequency << 3) - frequency;
  end

  // F itself is taken a cycle after its word. It only changes between jobs, and
  // the word before a job's first word is the zero word, whose phase is unused.
  assign multiple[0] = '0;
  assign multiple[1] = frequency;
  assign multiple[2] = frequency << 1;
  assign multiple[3] = frequency_3;
  assign multiple[4] = frequency << 2;
  assign multiple[5] = frequency_5;
  assign multiple[6] = frequency_3 << 1;
  assign multiple[7] = frequency_7;

  always_ff @(posedge phase_clk) begin
    for (int k = 0; k < 8; k++) begin
      sector[k] <= 3'((word_phase + multiple[k]) >> 29);
      sector_held[k] <= sector[k];
    end
  end

  // rotation
  // Elements of a packed array are unsigned unless their named type is signed, and the
  // pair sums and word total below sign-extend each element.
  typedef logic signed [4:0] wiped_t;

  logic            sample_clk;
  wiped_t [7:0]    wiped_i;
  wiped_t [7:0]    wiped_q;

  acq_clock_gate sample_gate (
    .clk         (clk),
    .enable      (valid_line[3] || valid_line[4]),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    for (int k = 0; k < 8; k++) begin
      logic signed [4:0] i_value;
      logic signed [4:0] q_value;
      i_value = sample_value(snapshot_word[4*k +: 2]);
      q_value = sample_value(snapshot_word[4*k+2 +: 2]);
      if (zero_line[3]) begin
        wiped_i[k] <= '0;
        wiped_q[k] <= '0;
      end else begin
        wiped_i[k] <= i_value * cosine(sector_held[k]) + q_value * sine(sector_held[k]);
        wiped_q[k] <= q_value * cosine(sector_held[k]) - i_value * sine(sector_held[k]);
      end
    end
  end

  // pair sums and word total
  always_ff @(posedge sample_clk) begin
    for (int k = 0; k < 8; k++) begin
      sample_i[5*k +: 5] <= wiped_i[k];
      sample_q[5*k +: 5] <= wiped_q[k];
    end
    for (int p = 0; p < 4; p++) begin
      pair_i[6*p +: 6] <= 6'(wiped_i[2*p]) + 6'(wiped_i[2*p+1]);
      pair_q[6*p +: 6] <= 6'(wiped_q[2*p]) + 6'(wiped_q[2*p+1]);
    end
    total_i <= 8'(wiped_i[0]) + 8'(wiped_i[1]) + 8'(wiped_i[2]) + 8'(wiped_i[3])
             + 8'(wiped_i[4]) + 8'(wiped_i[5]) + 8'(wiped_i[6]) + 8'(wiped_i[7]);
    total_q <= 8'(wiped_q[0]) + 8'(wiped_q[1]) + 8'(wiped_q[2]) + 8'(wiped_q[3])
             + 8'(wiped_q[4]) + 8'(wiped_q[5]) + 8'(wiped_q[6]) + 8'(wiped_q[7]);
  end

endmodule
