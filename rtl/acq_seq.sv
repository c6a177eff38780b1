// Job sequencer
//
// Jobs leave the head of the job FIFO in order. A capture waits for the sample
// domain and runs until the capture unit reports done or abort. A search on a valid
// snapshot waits for its grid, the descriptor slot and the code pre-roll, sends its
// descriptor and issues 128/LANES passes of 1,024 words, the last one the zero word.
// A search on an invalid snapshot only sends its descriptor.
module acq_seq #(
  parameter int LANES = 16,
  parameter int PASS_BITS = $clog2(128 / LANES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 cap_start,
  output logic [4:0]           cap_threshold,
  input  logic                 cap_done,
  input  logic                 cap_abort,
  input  logic                 smp_ready,
  input  logic                 job_valid,
  input  logic [63:0]          job_data,
  output logic                 job_pop,
  input  logic                 preroll_ready,
  output logic                 preroll_take,
  output logic                 read_en,
  output logic [9:0]           read_address,
  output logic                 word_valid,
  output logic                 word_zero,
  output logic                 word_job_start,
  output logic                 word_pass_start,
  output logic                 word_first,
  output logic                 word_last,
  output logic [3:0]           word_sum,
  output logic                 word_half,
  output logic [31:0]          frequency,
  input  logic                 block_written,
  output logic                 blk_valid,
  output logic                 blk_half,
  output logic [PASS_BITS-1:0] blk_pass,
  output logic [1:0]           blk_index,
  output logic                 blk_grid,
  output logic                 blk_last,
  input  logic                 desc_ready,
  input  logic [1:0]           grid_free,
  output logic                 desc_valid,
  output logic                 desc_grid,
  output logic [7:0]           desc_tag,
  output logic [5:0]           desc_prn,
  output logic [10:0]          desc_window,
  output logic [4:0]           desc_scale,
  output logic                 desc_invalid,
  output logic                 desc_snap_seq,
  input  logic                 rpt_taken,
  output logic                 snap_valid,
  output logic                 capturing,
  output logic                 snap_seq,
  output logic [5:0]           done_count
);

  localparam logic [PASS_BITS-1:0] LAST_PASS = PASS_BITS'(128 / LANES - 1);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    SETTLE_LAST,
    RUN,
    CAPTURE
  } state_t;

  // job fields
  logic        job_capture;
  logic [10:0] job_window;
  logic [5:0]  job_prn;
  logic [4:0]  job_scale;
  logic [7:0]  job_tag;
  logic [31:0] job_frequency;

  assign job_window = job_data[10:0];
  assign job_capture = job_data[11];
  assign job_prn = job_data[17:12];
  assign job_scale = job_data[22:18];
  assign job_tag = job_data[31:24];
  assign job_frequency = job_data[63:32];

  state_t               state;
  logic                 next_grid;
  logic                 grid;
  logic [9:0]           word_count;
  logic [PASS_BITS-1:0] pass_count;
  logic                 half;
  logic                 pending_half;
  logic [PASS_BITS-1:0] pending_pass;
  logic [1:0]           pending_index;
  logic                 pending_grid;
  logic                 pending_last;
  logic                 start_capture;
  logic                 start_invalid;
  logic                 start_search;
  logic                 capture_end;
  logic                 head_valid;
  logic                 head_capture;

  // The start decision reads a registered copy of the head's valid flag and job
  // kind, because the read pointer's path through the FIFO's storage mux is too
  // long to also drive every descriptor enable. The copy lags the pointer by a
  // cycle, so the head is only trusted three cycles after a pop, which the two
  // SETTLE states and the length of a capture or a search provide. desc_ready is
  // likewise sampled no earlier than the cycle after the previous descriptor.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_capture <= 1'b0;
    end else begin
      head_valid <= job_valid;
      head_capture <= job_capture;
    end
  end

  assign start_capture = head_valid && head_capture && smp_ready;
  assign start_invalid = head_valid && !head_capture && !snap_valid && desc_ready;
  assign start_search = head_valid && !head_capture && snap_valid && desc_ready && grid_free[next_grid] && preroll_ready;
  assign capture_end = state == CAPTURE && (cap_done || cap_abort);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      job_pop <= 1'b0;
      cap_start <= 1'b0;
      cap_threshold <= '0;
      preroll_take <= 1'b0;
      desc_valid <= 1'b0;
      desc_grid <= 1'b0;
      desc_tag <= '0;
      desc_prn <= '0;
      desc_window <= '0;
      desc_scale <= '0;
      desc_invalid <= 1'b0;
      desc_snap_seq <= 1'b0;
      frequency <= '0;
      next_grid <= 1'b0;
      grid <= 1'b0;
      word_count <= '0;
      pass_count <= '0;
      snap_valid <= 1'b0;
      capturing <= 1'b0;
      snap_seq <= 1'b0;
    end else begin
      job_pop <= 1'b0;
      cap_start <= 1'b0;
      preroll_take <= 1'b0;
      desc_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start_capture) begin
            job_pop <= 1'b1;
            cap_start <= 1'b1;
            cap_threshold <= job_scale;
            snap_valid <= 1'b0;
            capturing <= 1'b1;
            state <= CAPTURE;
          end else if (start_invalid || start_search) begin
            job_pop <= 1'b1;
            desc_valid <= 1'b1;
            desc_grid <= next_grid;
            desc_tag <= job_tag;
            desc_prn <= job_prn;
            desc_window <= job_window;
            desc_scale <= job_scale;
            desc_invalid <= start_invalid;
            desc_snap_seq <= snap_seq;
            state <= SETTLE;
            if (start_search) begin
              preroll_take <= 1'b1;
              frequency <= job_frequency;
              grid <= next_grid;
              next_grid <= !next_grid;
              word_count <= '0;
              pass_count <= '0;
              state <= RUN;
            end
          end
        end
        SETTLE: begin
          state <= SETTLE_LAST;
        end
        SETTLE_LAST: begin
          state <= IDLE;
        end
        RUN: begin
          word_count <= word_count + 1'b1;
          if (word_count == 10'd1023) begin
            pass_count <= pass_count + 1'b1;
            if (pass_count == LAST_PASS) begin
              state <= IDLE;
            end
          end
        end
        CAPTURE: begin
          if (cap_done) begin
            snap_valid <= 1'b1;
            snap_seq <= !snap_seq;
            capturing <= 1'b0;
            state <= IDLE;
          end else if (cap_abort) begin
            capturing <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // word issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      read_address <= '0;
      word_valid <= 1'b0;
      word_zero <= 1'b0;
      word_job_start <= 1'b0;
      word_pass_start <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_sum <= '0;
      word_half <= 1'b0;
      half <= 1'b0;
      pending_half <= 1'b0;
      pending_pass <= '0;
      pending_index <= '0;
      pending_grid <= 1'b0;
      pending_last <= 1'b0;
    end else begin
      read_en <= state == RUN && word_count != 10'd1023;
      read_address <= word_count;
      word_valid <= state == RUN;
      word_zero <= word_count == 10'd1023;
      word_job_start <= word_count == '0 && pass_count == '0;
      word_pass_start <= word_count == '0;
      word_first <= word_count[3:0] == 4'd0;
      word_last <= word_count[3:0] == 4'd15;
      word_sum <= word_count[7:4];
      word_half <= half;
      if (state == RUN && word_count[7:0] == 8'd255) begin
        half <= !half;
        pending_half <= half;
        pending_pass <= pass_count;
        pending_index <= word_count[9:8];
        pending_grid <= grid;
        pending_last <= word_count[9:8] == 2'd3 && pass_count == LAST_PASS;
      end
    end
  end

  // block announcement
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
      blk_half <= 1'b0;
      blk_pass <= '0;
      blk_index <= '0;
      blk_grid <= 1'b0;
      blk_last <= 1'b0;
    end else begin
      blk_valid <= block_written;
      if (block_written) begin
        blk_half <= pending_half;
        blk_pass <= pending_pass;
        blk_index <= pending_index;
        blk_grid <= pending_grid;
        blk_last <= pending_last;
      end
    end
  end

  // finished jobs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count <= '0;
    end else begin
      done_count <= done_count + 6'(rpt_taken) + 6'(capture_end);
    end
  end

endmodule
