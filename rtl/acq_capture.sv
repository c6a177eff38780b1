// Snapshot capture from the front end
//
// The sample domain adds eight raw samples for I and for Q, requantises both sums
// against the threshold and packs eight complex samples into a word. Words cross
// to acq_clk in a small FIFO and are written to snapshot words 0 to 1,022. A start
// toggle goes to the sample domain, and a started toggle comes back from the edge
// that takes the first raw sample and sets the time tag.
module acq_capture (
  input  logic        acq_clk,
  input  logic        acq_rst_n,
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        test_mode,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,
  input  logic [35:0] system_time,
  input  logic        cap_start,
  input  logic [4:0]  cap_threshold,
  output logic        cap_active,
  output logic        cap_done,
  output logic        cap_abort,
  output logic        smp_ready,
  output logic [35:0] cap_tag,
  output logic        snap_wr_en,
  output logic [9:0]  snap_wr_addr,
  output logic [31:0] snap_wr_data
);

  localparam logic [9:0]  LAST_WORD = 10'd1022;
  localparam logic [15:0] LAST_RAW = 16'd65471;

  // The started toggle flips at the smp_clk edge that takes word 0's first raw
  // sample. The first acq_clk edge at or after it (A0) catches it in the first
  // stage, the third stage shows it after A2, and the tag is loaded at A3. By then
  // the count taken at A0 is two edges old, so we keep the last two counts and
  // load the older one. Subtracting 2 from the current count instead would miss an
  // st_valid load in between. A first stage that misses A0 gives the count taken
  // at A1, which is the tolerance of the tag.
  localparam int TAG_DELAY = 2;

  function automatic logic signed [5:0] raw_value(input logic [1:0] raw);
    case (raw)
      2'b00: return 6'sd1;
      2'b01: return 6'sd3;
      2'b10: return -6'sd1;
      default: return -6'sd3;
    endcase
  endfunction

  function automatic logic [1:0] requantise(input logic signed [5:0] sum, input logic [4:0] threshold);
    logic [5:0] magnitude;
    magnitude = sum < 0 ? -sum : sum;
    return {sum < 0, magnitude >= {1'b0, threshold}};
  endfunction

  // reset flags of the other domain
  logic sample_reset;
  logic engine_reset;

  acq_reset_sync sample_reset_sync (
    .clk           (acq_clk),
    .rst_n         (acq_rst_n),
    .test_mode     (test_mode),
    .foreign_rst_n (smp_rst_n),
    .foreign_reset (sample_reset),
    .settled       ()
  );

  acq_reset_sync engine_reset_sync (
    .clk           (smp_clk),
    .rst_n         (smp_rst_n),
    .test_mode     (test_mode),
    .foreign_rst_n (acq_rst_n),
    .foreign_reset (engine_reset),
    .settled       ()
  );

  assign smp_ready = !sample_reset;

  // acq_clk side
  logic        busy;
  logic        request;
  logic [4:0]  threshold;
  logic [9:0]  word_count;
  logic        word_valid;
  logic [31:0] word_data;
  logic        started;
  logic        started_synced;
  logic        started_seen;

  assign cap_active = busy;

  always_ff @(posedge acq_clk or negedge acq_rst_n) begin
    if (!acq_rst_n) begin
      busy <= 1'b0;
      request <= 1'b0;
      threshold <= '0;
      word_count <= '0;
      cap_done <= 1'b0;
      cap_abort <= 1'b0;
    end else begin
      cap_done <= 1'b0;
      cap_abort <= 1'b0;
      if (cap_start) begin
        busy <= 1'b1;
        request <= !request;
        threshold <= cap_threshold;
        word_count <= '0;
      end else if (busy && sample_reset) begin
        busy <= 1'b0;
        cap_abort <= 1'b1;
      end else if (busy && word_valid) begin
        word_count <= word_count + 1'b1;
        if (word_count == LAST_WORD) begin
          busy <= 1'b0;
          cap_done <= 1'b1;
        end
      end

      // the sample domain restarts from a cleared toggle
      if (sample_reset) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge acq_clk or negedge acq_rst_n) begin
    if (!acq_rst_n) begin
      snap_wr_en <= 1'b0;
    end else begin
      snap_wr_en <= busy && word_valid;
    end
  end

  always_ff @(posedge acq_clk) begin
    if (busy && word_valid) begin
      snap_wr_addr <= word_count;
      snap_wr_data <= word_data;
    end
  end

  // time tag
  logic [TAG_DELAY-1:0][35:0] time_history;

  always_ff @(posedge acq_clk) begin
    time_history <= {time_history[TAG_DELAY-2:0], system_time};
  end

  acq_sync #(
    .STAGES (3)
  ) started_sync (
    .clk      (acq_clk),
    .rst_n    (acq_rst_n),
    .data_in  (started),
    .data_out (started_synced)
  );

  always_ff @(posedge acq_clk or negedge acq_rst_n) begin
    if (!acq_rst_n) begin
      started_seen <= 1'b0;
      cap_tag <= '0;
    end else if (sample_reset) begin
      started_seen <= 1'b0;
    end else if (started_synced != started_seen) begin
      started_seen <= started_synced;
      cap_tag <= time_history[TAG_DELAY-1];
    end
  end

  // sample words into acq_clk
  logic [31:0] word;
  logic        word_ready;

  acq_async_fifo #(
    .WIDTH (32),
    .DEPTH (4)
  ) sample_fifo (
    .write_clk   (smp_clk),
    .write_rst_n (smp_rst_n),
    .write_clear (engine_reset),
    .write_en    (word_ready),
    .write_store (word_ready),
    .write_data  (word),
    .write_full  (),
    .write_count (),
    .write_seen  (),
    .read_clk    (acq_clk),
    .read_rst_n  (acq_rst_n),
    .read_clear  (sample_reset),
    .read_en     (word_valid),
    .read_valid  (word_valid),
    .read_data   (word_data)
  );

  // smp_clk side
  logic [1:0]        raw_i;
  logic [1:0]        raw_q;
  logic              request_synced;
  logic              request_seen;
  logic              active;
  logic [15:0]       raw_count;
  logic signed [5:0] sum_i;
  logic signed [5:0] sum_q;
  logic signed [5:0] total_i;
  logic signed [5:0] total_q;

  acq_sync #(
    .STAGES (3)
  ) request_sync (
    .clk      (smp_clk),
    .rst_n    (smp_rst_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      raw_i <= '0;
      raw_q <= '0;
    end else begin
      raw_i <= fe_i;
      raw_q <= fe_q;
    end
  end

  // The raw sample taken at the edge that sets active is sample 0 of word 0.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      request_seen <= 1'b0;
      active <= 1'b0;
      started <= 1'b0;
      raw_count <= '0;
      word_ready <= 1'b0;
    end else if (engine_reset) begin
      request_seen <= 1'b0;
      active <= 1'b0;
      started <= 1'b0;
      raw_count <= '0;
      word_ready <= 1'b0;
    end else begin
      word_ready <= active && raw_count[5:0] == 6'd63;
      if (request_synced != request_seen) begin
        request_seen <= request_synced;
        active <= 1'b1;
        started <= !started;
        raw_count <= '0;
      end else if (active) begin
        raw_count <= raw_count + 1'b1;
        if (raw_count == LAST_RAW) begin
          active <= 1'b0;
        end
      end
    end
  end

  // integrate and dump, requantise, pack
  assign total_i = (raw_count[2:0] == 3'd0 ? 6'sd0 : sum_i) + raw_value(raw_i);
  assign total_q = (raw_count[2:0] == 3'd0 ? 6'sd0 : sum_q) + raw_value(raw_q);

  always_ff @(posedge smp_clk) begin
    if (active) begin
      sum_i <= total_i;
      sum_q <= total_q;
      if (raw_count[2:0] == 3'd7) begin
        word <= {requantise(total_q, threshold), requantise(total_i, threshold), word[31:4]};
      end
    end
  end

endmodule
