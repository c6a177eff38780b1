// AHB-Lite registers, job FIFO write side and acq status mirror
//
// Register reads and writes complete without wait states. A JOB_CTRL write is
// checked in its first data cycle once the acq reset flag has settled after
// hresetn (before that it waits), pushed into the job FIFO and then held with
// wait states until the FIFO reports the entry visible in acq_clk. The acq-side
// status is copied into hclk by a request and acknowledge toggle pair that runs
// all the time.
module acq_ahb #(
  parameter int LANES = 16
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        acq_clk,
  input  logic        acq_rst_n,
  input  logic        acq_reset,
  input  logic        acq_settled,
  input  logic        sample_reset,
  input  logic        sample_settled,
  input  logic        host_reset,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        job_push,
  output logic        job_store,
  output logic [63:0] job_entry,
  input  logic        job_full,
  input  logic [3:0]  job_count,
  input  logic        job_seen,
  input  logic        job_taken,
  input  logic        snap_valid,
  input  logic        capturing,
  input  logic        snap_seq,
  input  logic [5:0]  done_count,
  input  logic [35:0] tag
);

  localparam logic [31:0] ID = {16'hCA7A, 8'h01, 8'(LANES)};

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_STATUS = 3'd1;
  localparam logic [2:0] INDEX_JOB_FREQ = 3'd2;
  localparam logic [2:0] INDEX_JOB_CTRL = 3'd3;
  localparam logic [2:0] INDEX_TAG_LO = 3'd4;
  localparam logic [2:0] INDEX_TAG_HI = 3'd5;

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  localparam int MIRROR_WIDTH = 45;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_WAIT,
    ERROR_LAST,
    JOB_CHECK,
    JOB_WAIT
  } state_t;

  state_t      state;
  logic [2:0]  read_index;
  logic        freq_write;
  logic [31:0] job_freq;
  logic [31:0] job_ctrl;
  logic [31:0] job_word;
  logic [5:0]  pushed_count;

  logic        mirror_snap_valid;
  logic        mirror_capturing;
  logic        mirror_snap_seq;
  logic [5:0]  mirror_done;
  logic [35:0] mirror_tag;
  logic        mirror_fresh;

  // address phase
  logic       accept;
  logic [2:0] index;
  logic       mapped;
  logic       writable;
  logic       refused;

  assign accept = ahb_hsel && ahb_hready && (ahb_htrans == NONSEQ || ahb_htrans == SEQ);
  assign index = ahb_haddr[4:2];
  assign mapped = ahb_haddr[11:5] == '0 && index <= INDEX_TAG_HI;
  assign writable = index == INDEX_JOB_FREQ || index == INDEX_JOB_CTRL;
  assign refused = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00 || !mapped || (ahb_hwrite && !writable);

  // job checks on the write data
  logic       search_invalid;
  logic       job_refused;

  assign search_invalid = !ahb_hwdata[11] && (ahb_hwdata[10:0] > 11'd2045 || ahb_hwdata[17:12] == 6'd0 || ahb_hwdata[17:12] > 6'd32);
  assign job_refused = search_invalid || job_full || acq_reset;
  // The entry is stored in every JOB_CHECK cycle and pushed only when the checks pass,
  // so the checks on ahb_hwdata reach the FIFO pointer alone and not every storage enable.
  // Until acq_settled the flag does not yet show acq_rst_n, so the check waits.
  assign job_store = state == JOB_CHECK;
  assign job_push = state == JOB_CHECK && acq_settled && !job_refused;
  assign job_entry = {job_freq, ahb_hwdata};

  assign ahb_hreadyout = state == IDLE || state == ERROR_LAST;
  assign ahb_hresp = state == ERROR_WAIT || state == ERROR_LAST;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      read_index <= '0;
      freq_write <= 1'b0;
      job_freq <= '0;
      job_ctrl <= '0;
      job_word <= '0;
      pushed_count <= '0;
    end else begin
      freq_write <= 1'b0;
      if (freq_write) begin
        job_freq <= ahb_hwdata;
      end

      case (state)
        JOB_CHECK: begin
          job_word <= ahb_hwdata;
          if (!acq_settled) begin
            state <= JOB_CHECK;
          end else if (job_refused) begin
            state <= ERROR_WAIT;
          end else begin
            state <= JOB_WAIT;
          end
        end
        JOB_WAIT: begin
          if (acq_reset) begin
            state <= ERROR_WAIT;
          end else if (job_seen) begin
            state <= IDLE;
            job_ctrl <= job_word;
            pushed_count <= pushed_count + 1'b1;
          end
        end
        ERROR_WAIT: begin
          state <= ERROR_LAST;
        end
        default: begin
          state <= IDLE;
          if (accept) begin
            read_index <= index;
            if (refused) begin
              state <= ERROR_WAIT;
            end else if (ahb_hwrite && index == INDEX_JOB_CTRL) begin
              state <= JOB_CHECK;
            end else begin
              freq_write <= ahb_hwrite;
            end
          end
        end
      endcase

      // jobs in flight are lost with the acq domain
      if (acq_reset) begin
        pushed_count <= '0;
      end
    end
  end

  // read data
  // A reset flag that has not yet settled after hresetn reads "in reset".
  logic [31:0] status;

  assign status = {19'd0, mirror_snap_seq, job_count, 2'b00, job_full, sample_reset || !sample_settled,
                   acq_reset || !acq_settled,
                   mirror_capturing, mirror_snap_valid, !mirror_fresh || pushed_count != mirror_done};

  always_comb begin
    case (read_index)
      INDEX_ID: ahb_hrdata = ID;
      INDEX_STATUS: ahb_hrdata = status;
      INDEX_JOB_FREQ: ahb_hrdata = job_freq;
      INDEX_JOB_CTRL: ahb_hrdata = job_ctrl;
      INDEX_TAG_LO: ahb_hrdata = mirror_tag[31:0];
      INDEX_TAG_HI: ahb_hrdata = {28'd0, mirror_tag[35:32]};
      default: ahb_hrdata = '0;
    endcase
  end

  // status mirror, acq_clk side
  //
  // Jobs taken before an hclk reset still finish and count as done, so the done
  // count is mirrored relative to the jobs taken up to that reset and BUSY stays
  // high until they have left. We count job_pop itself, because the sequencer
  // starts the job at the edge that raises it even when the FIFO clear then
  // suppresses the pop.
  logic                    request;
  logic                    acknowledge;
  logic                    acknowledge_synced;
  logic                    request_synced;
  logic [MIRROR_WIDTH-1:0] mirror_source;
  logic [5:0]              taken_count;
  logic [5:0]              done_base;

  acq_sync #(
    .STAGES (3)
  ) acknowledge_sync (
    .clk      (acq_clk),
    .rst_n    (acq_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  always_ff @(posedge acq_clk or negedge acq_rst_n) begin
    if (!acq_rst_n) begin
      request <= 1'b0;
      mirror_source <= '0;
      taken_count <= '0;
      done_base <= '0;
    end else begin
      if (job_taken) begin
        taken_count <= taken_count + 1'b1;
      end
      if (host_reset) begin
        request <= 1'b0;
        done_base <= taken_count;
      end else if (request == acknowledge_synced) begin
        request <= !request;
        mirror_source <= {snap_valid, capturing, snap_seq, done_count - done_base, tag};
      end
    end
  end

  // status mirror, hclk side
  //
  // Out of hresetn we cannot know yet whether the acq side still owes jobs, so
  // BUSY reads 1 until the first mirror after the reset arrives. An acq reset
  // leaves nothing owed.
  acq_sync #(
    .STAGES (3)
  ) request_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (request),
    .data_out (request_synced)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      acknowledge <= 1'b0;
      mirror_fresh <= 1'b0;
      {mirror_snap_valid, mirror_capturing, mirror_snap_seq, mirror_done, mirror_tag} <= '0;
    end else if (acq_reset) begin
      acknowledge <= 1'b0;
      mirror_fresh <= 1'b1;
      {mirror_snap_valid, mirror_capturing, mirror_snap_seq, mirror_done, mirror_tag} <= '0;
    end else if (request_synced != acknowledge) begin
      acknowledge <= request_synced;
      mirror_fresh <= 1'b1;
      {mirror_snap_valid, mirror_capturing, mirror_snap_seq, mirror_done, mirror_tag} <= mirror_source;
    end
  end

endmodule
