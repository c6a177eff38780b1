// One FFT path: a 16-point radix-2^2 single-delay-feedback pipeline that takes
// one point a cycle in natural order and gives the bins in bit-reversed order.
// The four butterfly stages keep 8, 4, 2 and 1 points in their feedback lines.
// Between the second and third stages the twiddle product is formed as signed
// shift rows (canonical signed digits of the cosine and sine), reduced to carry
// and sum in one cycle and rounded by (v + 2048) >> 12 in the next.
// All stages move together on the gated clock, which only stops at phase 0, so
// each stage's controls are registered from the next phase.
module acq_fft_path (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         phase,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [20:0] out_re,
  output logic signed [20:0] out_im
);

  localparam int TREE_ROWS = 11;

  // twiddle control for one point
  typedef struct packed {
    logic [1:0] alpha;
    logic [1:0] beta;
    logic       re_alpha_neg;
    logic       re_beta_neg;
    logic       im_alpha_neg;
    logic       im_beta_neg;
  } twiddle_t;

  // alpha codes 4096, 3784, 2896 and beta codes none, 1567, 2896
  localparam logic [1:0] ALPHA_4096 = 2'd0;
  localparam logic [1:0] ALPHA_3784 = 2'd1;
  localparam logic [1:0] ALPHA_2896 = 2'd2;
  localparam logic [1:0] BETA_NONE  = 2'd0;
  localparam logic [1:0] BETA_1567  = 2'd1;
  localparam logic [1:0] BETA_2896  = 2'd2;

  function automatic logic [3:0] exponent_of(input logic [3:0] index);
    case (index[3:2])
      2'd0:    return 4'd0;
      2'd1:    return {1'b0, index[1:0], 1'b0};
      2'd2:    return {2'b00, index[1:0]};
      default: return {2'b00, index[1:0]} + {1'b0, index[1:0], 1'b0};
    endcase
  endfunction

  // With x, y the input parts, swapped for exponents 3 and 4, re = +-alpha x
  // +- beta y and im = +-alpha y +- beta x covers every exponent that occurs.
  function automatic logic swap_of(input logic [3:0] index);
    logic [3:0] exponent;
    exponent = exponent_of(index);
    return exponent == 4'd3 || exponent == 4'd4;
  endfunction

  function automatic twiddle_t code_of(input logic [3:0] exponent);
    case (exponent)
      4'd1:    return '{ALPHA_3784, BETA_1567, 1'b0, 1'b0, 1'b0, 1'b1};
      4'd2:    return '{ALPHA_2896, BETA_2896, 1'b0, 1'b0, 1'b0, 1'b1};
      4'd3:    return '{ALPHA_3784, BETA_1567, 1'b0, 1'b0, 1'b1, 1'b0};
      4'd4:    return '{ALPHA_4096, BETA_NONE, 1'b0, 1'b0, 1'b1, 1'b0};
      4'd6:    return '{ALPHA_2896, BETA_2896, 1'b1, 1'b0, 1'b1, 1'b1};
      4'd9:    return '{ALPHA_3784, BETA_1567, 1'b1, 1'b1, 1'b1, 1'b0};
      default: return '{ALPHA_4096, BETA_NONE, 1'b0, 1'b0, 1'b0, 1'b0};
    endcase
  endfunction

  // Each row is a signed 18-bit part, inverted when negative, times 2**shift.
  // Its sign bit is flipped, and the -2**(17 + shift) this costs goes into the
  // bias row with the 2**shift that completes an inverted part, so no row is
  // sign-extended.
  typedef struct packed {
    logic [9:0][31:0] rows;
    logic [31:0]      bias;
  } product_t;

  function automatic product_t add_row(input product_t product, input int slot,
                                       input logic signed [17:0] value, input int shift,
                                       input logic negate);
    product_t    result;
    logic [17:0] part;
    result = product;
    part = value ^ {18{negate}};
    result.rows[slot] = 32'({~part[17], part[16:0]}) << shift;
    result.bias = product.bias + (32'(negate) << shift) - (32'd1 << (17 + shift));
    return result;
  endfunction

  // rows of +-alpha x +- beta y, plus the rounding constant in the bias
  function automatic product_t product_rows(input logic signed [17:0] x,
                                            input logic signed [17:0] y,
                                            input twiddle_t code,
                                            input logic imaginary);
    product_t product;
    logic     alpha_neg;
    logic     beta_neg;
    alpha_neg = imaginary ? code.im_alpha_neg : code.re_alpha_neg;
    beta_neg = imaginary ? code.im_beta_neg : code.re_beta_neg;
    product.rows = '0;
    product.bias = 32'd2048;
    product = add_row(product, 0, x, 12, alpha_neg);
    case (code.alpha)
      ALPHA_3784: begin
        product = add_row(product, 1, x, 8, !alpha_neg);
        product = add_row(product, 2, x, 6, !alpha_neg);
        product = add_row(product, 3, x, 3, alpha_neg);
      end
      ALPHA_2896: begin
        product = add_row(product, 1, x, 8, !alpha_neg);
        product = add_row(product, 2, x, 10, !alpha_neg);
        product = add_row(product, 3, x, 6, alpha_neg);
        product = add_row(product, 4, x, 4, alpha_neg);
      end
      default: begin
      end
    endcase
    case (code.beta)
      BETA_1567: begin
        product = add_row(product, 5, y, 11, beta_neg);
        product = add_row(product, 6, y, 9, !beta_neg);
        product = add_row(product, 7, y, 0, !beta_neg);
        product = add_row(product, 8, y, 5, beta_neg);
      end
      BETA_2896: begin
        product = add_row(product, 5, y, 12, beta_neg);
        product = add_row(product, 6, y, 10, !beta_neg);
        product = add_row(product, 7, y, 8, !beta_neg);
        product = add_row(product, 8, y, 6, beta_neg);
        product = add_row(product, 9, y, 4, beta_neg);
      end
      default: begin
      end
    endcase
    return product;
  endfunction

  // 3:2 carry-save reduction of the rows down to sum and carry
  function automatic logic [1:0][31:0] reduce(input logic [TREE_ROWS-1:0][31:0] in_rows);
    logic [TREE_ROWS-1:0][31:0] work;
    logic [TREE_ROWS-1:0][31:0] fresh;
    int                         count;
    int                         next;
    work = in_rows;
    count = TREE_ROWS;
    while (count > 2) begin
      fresh = '0;
      next = 0;
      for (int group = 0; group < TREE_ROWS / 3; group++) begin
        if (3 * group + 2 < count) begin
          fresh[next] = work[3 * group] ^ work[3 * group + 1] ^ work[3 * group + 2];
          fresh[next + 1] = ((work[3 * group] & work[3 * group + 1])
                           | (work[3 * group] & work[3 * group + 2])
                           | (work[3 * group + 1] & work[3 * group + 2])) << 1;
          next = next + 2;
        end
      end
      for (int row = 0; row < TREE_ROWS; row++) begin
        if (row >= 3 * (count / 3) && row < count) begin
          fresh[next] = work[row];
          next = next + 1;
        end
      end
      count = next;
      work = fresh;
    end
    return work[1:0];
  endfunction

  // stage controls for one phase
  typedef struct packed {
    logic       s1_fly;
    logic       a_swap;
    logic       s2_fly;
    logic       s2_rotate;
    logic       s2_swap;
    twiddle_t   m1_code;
    logic       s3_fly;
    logic       d_swap;
    logic       s4_fly;
    logic       s4_rotate;
  } control_t;

  // The points that stages 2 and 4 turn by -j are stored with re and im
  // swapped by the stage before, which leaves only the add or subtract.
  function automatic control_t control_of(input logic [3:0] at);
    control_t   control;
    logic [3:2] s2_index;
    logic [3:2] a_index;
    logic [1:0] s4_index;
    logic [1:0] d_index;
    s2_index = 2'((at + 4'd7) >> 2);
    a_index = 2'((at + 4'd8) >> 2);
    s4_index = at[1:0] - 2'd3;
    d_index = at[1:0] - 2'd2;
    control.s1_fly = at[3];
    control.a_swap = a_index == 2'd3;
    control.s2_fly = s2_index[2];
    control.s2_rotate = s2_index[3] & s2_index[2];
    control.s2_swap = swap_of(at + 4'd3);
    control.m1_code = code_of(exponent_of(at + 4'd2));
    control.s3_fly = at[1];
    control.d_swap = d_index == 2'd3;
    control.s4_fly = s4_index[0];
    control.s4_rotate = s4_index == 2'd3;
    return control;
  endfunction

  // loaded one cycle ahead, so no decoding sits in front of the datapath
  control_t control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= control_of(4'd0);
    end
    else begin
      control <= control_of(phase + 4'd1);
    end
  end

  logic       s1_fly;
  logic       a_swap;
  logic       s2_fly;
  logic       s2_rotate;
  logic       s2_swap;
  twiddle_t   m1_code;
  logic       s3_fly;
  logic       d_swap;
  logic       s4_fly;
  logic       s4_rotate;

  assign {s1_fly, a_swap, s2_fly, s2_rotate, s2_swap, m1_code, s3_fly, d_swap, s4_fly, s4_rotate} = control;

  // stage 1, feedback of 8
  // packed, to keep the flops out of memory inference and under their own names
  logic [7:0][16:0]   s1_line_re;
  logic [7:0][16:0]   s1_line_im;
  logic signed [16:0] s1_head_re;
  logic signed [16:0] s1_head_im;
  logic signed [16:0] s1_out_re;
  logic signed [16:0] s1_out_im;
  logic signed [16:0] a_re;
  logic signed [16:0] a_im;

  assign s1_head_re = s1_line_re[7];
  assign s1_head_im = s1_line_im[7];
  assign s1_out_re = s1_fly ? s1_head_re + 17'(in_re) : s1_head_re;
  assign s1_out_im = s1_fly ? s1_head_im + 17'(in_im) : s1_head_im;

  always_ff @(posedge clk) begin
    for (int i = 7; i > 0; i--) begin
      s1_line_re[i] <= s1_line_re[i - 1];
      s1_line_im[i] <= s1_line_im[i - 1];
    end
    s1_line_re[0] <= s1_fly ? s1_head_re - 17'(in_re) : 17'(in_re);
    s1_line_im[0] <= s1_fly ? s1_head_im - 17'(in_im) : 17'(in_im);
    a_re <= a_swap ? s1_out_im : s1_out_re;
    a_im <= a_swap ? s1_out_re : s1_out_im;
  end

  // stage 2, feedback of 4, -j on the last quarter
  logic signed [17:0] s2_line_re [4];
  logic signed [17:0] s2_line_im [4];
  logic signed [17:0] s2_head_re;
  logic signed [17:0] s2_head_im;
  logic signed [17:0] s2_sum_re;
  logic signed [17:0] s2_diff_re;
  logic signed [17:0] s2_plus_im;
  logic signed [17:0] s2_minus_im;
  logic signed [17:0] s2_out_re;
  logic signed [17:0] s2_out_im;
  logic signed [17:0] s2_feed_re;
  logic signed [17:0] s2_feed_im;
  logic signed [17:0] b_x;
  logic signed [17:0] b_y;

  assign s2_head_re = s2_line_re[3];
  assign s2_head_im = s2_line_im[3];
  assign s2_sum_re = s2_head_re + 18'(a_re);
  assign s2_diff_re = s2_head_re - 18'(a_re);
  assign s2_plus_im = s2_head_im + 18'(a_im);
  assign s2_minus_im = s2_head_im - 18'(a_im);

  always_comb begin
    if (!s2_fly) begin
      s2_out_re = s2_head_re;
      s2_out_im = s2_head_im;
      s2_feed_re = 18'(a_re);
      s2_feed_im = 18'(a_im);
    end
    else begin
      s2_out_re = s2_sum_re;
      s2_out_im = s2_rotate ? s2_minus_im : s2_plus_im;
      s2_feed_re = s2_diff_re;
      s2_feed_im = s2_rotate ? s2_plus_im : s2_minus_im;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 3; i > 0; i--) begin
      s2_line_re[i] <= s2_line_re[i - 1];
      s2_line_im[i] <= s2_line_im[i - 1];
    end
    s2_line_re[0] <= s2_feed_re;
    s2_line_im[0] <= s2_feed_im;
    b_x <= s2_swap ? s2_out_im : s2_out_re;
    b_y <= s2_swap ? s2_out_re : s2_out_im;
  end

  // twiddle product, carry-save then rounding
  product_t    m1_re_rows;
  product_t    m1_im_rows;
  logic [1:0][31:0] m1_re_tree;
  logic [1:0][31:0] m1_im_tree;
  logic [31:0] m2_re_sum;
  logic [31:0] m2_re_carry;
  logic [31:0] m2_im_sum;
  logic [31:0] m2_im_carry;
  logic [18:0] m2_re;
  logic [18:0] m2_im;
  logic signed [18:0] c_re;
  logic signed [18:0] c_im;

  assign m1_re_rows = product_rows(b_x, b_y, m1_code, 1'b0);
  assign m1_im_rows = product_rows(b_y, b_x, m1_code, 1'b1);
  assign m1_re_tree = reduce(m1_re_rows);
  assign m1_im_tree = reduce(m1_im_rows);

  always_ff @(posedge clk) begin
    m2_re_sum <= m1_re_tree[0];
    m2_re_carry <= m1_re_tree[1];
    m2_im_sum <= m1_im_tree[0];
    m2_im_carry <= m1_im_tree[1];
  end

  // bits below 12 only feed the carry, and the result fits 19 bits
  assign m2_re = 19'((m2_re_sum + m2_re_carry) >> 12);
  assign m2_im = 19'((m2_im_sum + m2_im_carry) >> 12);

  always_ff @(posedge clk) begin
    c_re <= m2_re;
    c_im <= m2_im;
  end

  // stage 3, feedback of 2
  logic [1:0][19:0]   s3_line_re;
  logic [1:0][19:0]   s3_line_im;
  logic signed [19:0] s3_head_re;
  logic signed [19:0] s3_head_im;
  logic signed [19:0] s3_out_re;
  logic signed [19:0] s3_out_im;
  logic signed [19:0] d_re;
  logic signed [19:0] d_im;

  assign s3_head_re = s3_line_re[1];
  assign s3_head_im = s3_line_im[1];
  assign s3_out_re = s3_fly ? s3_head_re + 20'(c_re) : s3_head_re;
  assign s3_out_im = s3_fly ? s3_head_im + 20'(c_im) : s3_head_im;

  always_ff @(posedge clk) begin
    s3_line_re[1] <= s3_line_re[0];
    s3_line_im[1] <= s3_line_im[0];
    s3_line_re[0] <= s3_fly ? s3_head_re - 20'(c_re) : 20'(c_re);
    s3_line_im[0] <= s3_fly ? s3_head_im - 20'(c_im) : 20'(c_im);
    d_re <= d_swap ? s3_out_im : s3_out_re;
    d_im <= d_swap ? s3_out_re : s3_out_im;
  end

  // stage 4, feedback of 1, -j on every fourth point
  logic signed [20:0] s4_line_re;
  logic signed [20:0] s4_line_im;
  logic signed [20:0] s4_sum_re;
  logic signed [20:0] s4_diff_re;
  logic signed [20:0] s4_plus_im;
  logic signed [20:0] s4_minus_im;

  assign s4_sum_re = s4_line_re + 21'(d_re);
  assign s4_diff_re = s4_line_re - 21'(d_re);
  assign s4_plus_im = s4_line_im + 21'(d_im);
  assign s4_minus_im = s4_line_im - 21'(d_im);

  always_ff @(posedge clk) begin
    if (!s4_fly) begin
      s4_line_re <= 21'(d_re);
      s4_line_im <= 21'(d_im);
      out_re <= s4_line_re;
      out_im <= s4_line_im;
    end
    else begin
      s4_line_re <= s4_diff_re;
      s4_line_im <= s4_rotate ? s4_plus_im : s4_minus_im;
      out_re <= s4_sum_re;
      out_im <= s4_rotate ? s4_minus_im : s4_plus_im;
    end
  end

endmodule
