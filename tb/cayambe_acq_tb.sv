// Cayambe-ACQ top-level testbench, self-checking against the reference model's cases
`timescale 1ns/100fs

module cayambe_acq_tb;

  // register map
  localparam logic [31:0] A_ID       = 32'h000;
  localparam logic [31:0] A_STATUS   = 32'h004;
  localparam logic [31:0] A_JOB_FREQ = 32'h008;
  localparam logic [31:0] A_JOB_CTRL = 32'h00C;
  localparam logic [31:0] A_TAG_LO   = 32'h010;
  localparam logic [31:0] A_TAG_HI   = 32'h014;

  // STATUS bits
  localparam int S_BUSY      = 0;
  localparam int S_VALID     = 1;
  localparam int S_CAPTURING = 2;
  localparam int S_ACQ_RESET = 3;
  localparam int S_SMP_RESET = 4;
  localparam int S_FULL      = 5;
  localparam int S_SEQ       = 12;

  localparam real NOMINAL_SMP_NS = 61.094;
  localparam real RESET_MIN_NS   = 8.0 * 61.094;
  localparam int  CAPTURE_SMP    = 65472;
  localparam int  STAMPS         = 72;
  localparam int  MAX_EXP        = 1024;
  localparam int  E_MODEL        = 0;
  localparam int  E_INVALID      = 1;

  // run control
  string test_name = "";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  bit finished = 1'b0;
  bit verbose = 1'b0;
  real watchdog_ns = 4.0e6;

  function automatic void fail(string msg);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (test %s, %0.3f ns)", msg, test_name, $realtime);
    end
    $finish;
  endfunction

  function automatic void note(string msg);
    if (!finished)
      $display("%s", msg);
  endfunction

  // xorshift generator, seeded from +seed
  logic [31:0] rng = 32'h2545_F491;

  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int below(int n);
    logic [31:0] r;
    r = random32();
    return int'(r % n);
  endfunction

  function automatic logic [35:0] random36();
    logic [31:0] low;
    logic [31:0] high;
    low = random32();
    high = random32();
    return {high[3:0], low};
  endfunction

  // clocks
  logic acq_clk = 1'b0;
  logic hclk = 1'b0;
  logic smp_clk = 1'b0;
  real acq_period = 12.715;
  real hclk_period = 19.230;
  real smp_period = 61.094;
  bit clocks_run = 1'b0;
  event acq_pre;
  event hclk_pre;

  initial begin
    wait (clocks_run);
    #(2.9713);
    forever begin
      acq_clk = 1'b1;
      #(acq_period / 2.0);
      acq_clk = 1'b0;
      #(acq_period / 2.0 - 0.25);
      -> acq_pre;
      #(0.25);
    end
  end

  initial begin
    wait (clocks_run);
    #(7.4311);
    forever begin
      hclk = 1'b1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      #(hclk_period / 2.0 - 0.25);
      -> hclk_pre;
      #(0.25);
    end
  end

  initial begin
    wait (clocks_run);
    #(11.1237);
    forever begin
      smp_clk = 1'b1;
      #(smp_period / 2.0);
      smp_clk = 1'b0;
      #(smp_period / 2.0);
    end
  end

  longint acq_count = 0;
  real hclk_last = 0.0;
  real smp_last = 0.0;

  always @(posedge hclk)
    hclk_last = $realtime;

  // design ports
  logic        acq_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        smp_rst_n = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = 32'h0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [2:0]  ahb_hburst = 3'b000;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic        ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata = 32'h0;
  bit          hready_low = 1'b0;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  logic        st_valid = 1'b0;
  logic [35:0] st_time = 36'h0;
  wire         rpt_valid;
  logic        rpt_ready = 1'b0;
  wire  [63:0] rpt_data;
  logic [1:0]  fe_i = 2'b00;
  logic [1:0]  fe_q = 2'b00;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;

  // another subordinate may stretch the bus, else our own response closes it
  assign ahb_hready = hready_low ? 1'b0 : ahb_hreadyout;

  cayambe_acq dut (
    .acq_clk       (acq_clk),
    .acq_rst_n     (acq_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .st_valid      (st_valid),
    .st_time       (st_time),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // reset bookkeeping
  real acq_rst_change = 0.0;
  real smp_rst_change = 0.0;

  // outputs are judged once reset has seen a clock edge
  int h_reset_edges = 0;
  int acq_reset_edges = 0;

  always @(posedge hclk)
    h_reset_edges = (hresetn === 1'b1) ? 0 : h_reset_edges + 1;

  always @(posedge acq_clk)
    acq_reset_edges = (acq_rst_n === 1'b1) ? 0 : acq_reset_edges + 1;

  function automatic real reset_hold_ns();
    real cycles;
    cycles = 8.0 * smp_period;
    return (cycles > RESET_MIN_NS ? cycles : RESET_MIN_NS) + 0.001;
  endfunction

  task automatic wait_until(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic hclk_cycles(int n);
    repeat (n) @(posedge hclk);
    #1;
  endtask

  task automatic acq_cycles(int n);
    repeat (n) @(posedge acq_clk);
    #1;
  endtask

  task automatic smp_cycles(int n);
    repeat (n) @(posedge smp_clk);
    #1;
  endtask

  // case data
  logic [31:0] raw_work [0:8191];
  logic [31:0] raw_edge [0:8191];
  logic [31:0] raw_sat  [0:8191];
  logic [63:0] jobs_work [0:255];
  logic [63:0] jobs_edge [0:255];
  logic [63:0] jobs_sat  [0:255];
  logic [63:0] reps_work [0:16383];
  logic [63:0] reps_edge [0:16383];
  logic [63:0] reps_sat  [0:16383];
  int case_searches [0:2];

  // purposes of the edges case met at each capture offset, after the mask of all of them
  logic [31:0] edge_purposes [0:64];

  function automatic string case_name(int c);
    case (c)
      0: return "workload";
      1: return "edges";
      default: return "saturate";
    endcase
  endfunction

  function automatic logic [31:0] raw_word(int c, int i);
    case (c)
      0: return raw_work[i];
      1: return raw_edge[i];
      default: return raw_sat[i];
    endcase
  endfunction

  function automatic logic [63:0] job_word(int c, int i);
    case (c)
      0: return jobs_work[i];
      1: return jobs_edge[i];
      default: return jobs_sat[i];
    endcase
  endfunction

  function automatic logic [63:0] rep_word(int c, int i);
    case (c)
      0: return reps_work[i];
      1: return reps_edge[i];
      default: return reps_sat[i];
    endcase
  endfunction

  localparam logic [63:0] FILL = 64'hD1ED_D1ED_D1ED_D1ED;

  // loop bounds held in variables keep Verilator from unrolling these loops
  int raw_lines = 8192;
  int job_lines = 256;
  int report_lines = 16384;
  int offsets = 64;
  int stamp_count = STAMPS;

  task automatic load_case_body(int c);
    string dir;
    int jobs;
    int searches;
    logic [63:0] w;
    dir = {case_dir, "/", case_name(c)};
    for (int i = 0; i < raw_lines; i++) begin
      raw_work[i] = (c == 0) ? FILL[31:0] : raw_work[i];
      raw_edge[i] = (c == 1) ? FILL[31:0] : raw_edge[i];
      raw_sat[i]  = (c == 2) ? FILL[31:0] : raw_sat[i];
    end
    for (int i = 0; i < job_lines; i++) begin
      jobs_work[i] = (c == 0) ? FILL : jobs_work[i];
      jobs_edge[i] = (c == 1) ? FILL : jobs_edge[i];
      jobs_sat[i]  = (c == 2) ? FILL : jobs_sat[i];
    end
    for (int i = 0; i < report_lines; i++) begin
      reps_work[i] = (c == 0) ? FILL : reps_work[i];
      reps_edge[i] = (c == 1) ? FILL : reps_edge[i];
      reps_sat[i]  = (c == 2) ? FILL : reps_sat[i];
    end
    case (c)
      0: begin
        $readmemh({dir, "/raw.hex"}, raw_work);
        $readmemh({dir, "/jobs.hex"}, jobs_work);
        $readmemh({dir, "/reports.hex"}, reps_work);
      end
      1: begin
        $readmemh({dir, "/raw.hex"}, raw_edge);
        $readmemh({dir, "/jobs.hex"}, jobs_edge);
        $readmemh({dir, "/reports.hex"}, reps_edge);
      end
      default: begin
        $readmemh({dir, "/raw.hex"}, raw_sat);
        $readmemh({dir, "/jobs.hex"}, jobs_sat);
        $readmemh({dir, "/reports.hex"}, reps_sat);
      end
    endcase

    // sanity of the files
    if (raw_word(c, 8191) === FILL[31:0] || raw_word(c, 0) === FILL[31:0])
      fail($sformatf("%s/raw.hex is short or missing", dir));
    w = job_word(c, 0);
    jobs = int'(w[15:0]);
    w = rep_word(c, 0);
    searches = int'(w[15:0]);
    if (jobs < 2 || jobs > 255 || searches != jobs - 1 || searches * 64 + 1 > 16384)
      fail($sformatf("%s: %0d jobs and %0d searches do not fit the format", dir, jobs, searches));
    w = job_word(c, 1);
    if (w === FILL || w[11] !== 1'b1)
      fail($sformatf("%s: the first job is not a capture", dir));
    for (int j = 0; j < searches; j++) begin
      w = job_word(c, 2 + j);
      if (w === FILL || w[11] !== 1'b0 || w[17:12] == 0 || w[17:12] > 32 || w[10:0] > 2045)
        fail($sformatf("%s: job %0d is not a valid search", dir, j + 1));
    end
    if (job_word(c, jobs + 1) !== FILL)
      fail($sformatf("%s: more jobs than line 0 gives", dir));
    for (int i = 1; i <= searches * 64; i++)
      if (rep_word(c, i) === FILL)
        fail($sformatf("%s/reports.hex is short", dir));
    case_searches[c] = searches;

    if (c == 1) begin
      for (int i = 0; i <= offsets; i++)
        edge_purposes[i] = FILL[31:0];
      $readmemh({dir, "/offsets.hex"}, edge_purposes);
      if (edge_purposes[0] === FILL[31:0] || edge_purposes[0] == 0 || edge_purposes[offsets] === FILL[31:0])
        fail($sformatf("%s/offsets.hex is short or missing", dir));
    end
  endtask

  // system time as the design must count it
  logic [35:0] systime = 36'h0;
  bit systime_known = 1'b0;
  bit systime_loose = 1'b0;
  real systime_edge = -1.0;
  logic [35:0] stamp [0:STAMPS-1];
  logic [35:0] stamp_next [0:STAMPS-1];
  bit stamp_ok [0:STAMPS-1];
  int stamp_pending = -1;
  int stamp_next_pending = -1;

  // report port
  int ready_mode = 0;
  int ready_pct = 100;
  bit take_pending = 1'b0;
  logic [63:0] take_data = 64'h0;
  bit hold_valid = 1'b0;
  logic [63:0] hold_data = 64'h0;
  logic [63:0] rx_data [0:MAX_EXP-1];
  longint rx_cycle [0:MAX_EXP-1];
  int rx_total = 0;
  int rx_checked = 0;

  always @(posedge acq_clk) begin
    acq_count = acq_count + 1;
    if (acq_rst_n !== 1'b1) begin
      systime = 36'h0;
      systime_known = 1'b0;
    end else if (st_valid === 1'b1) begin
      systime = st_time;
      systime_known = 1'b1;
      systime_loose = 1'b0;
    end else begin
      systime = systime + 36'h1;
    end
    systime_edge = $realtime;
    if (stamp_next_pending >= 0) begin
      stamp_next[stamp_next_pending] = systime;
      stamp_next_pending = -1;
    end
    if (stamp_pending >= 0) begin
      stamp[stamp_pending] = systime;
      stamp_ok[stamp_pending] = systime_known;
      stamp_next_pending = stamp_pending;
      stamp_pending = -1;
    end
    if (take_pending) begin
      take_pending = 1'b0;
      if (acq_rst_n === 1'b1)
        report_taken(take_data);
    end
  end

  always @(negedge acq_rst_n) begin
    systime_known = 1'b0;
    #0.5;
    if (acq_rst_n === 1'b0 && acq_count > 0 && rpt_valid !== 1'b0)
      fail("rpt_valid did not fall at once with acq_rst_n");
  end

  always @(posedge acq_clk) begin
    #1;
    case (ready_mode)
      0: rpt_ready = 1'b0;
      1: rpt_ready = 1'b1;
      default: rpt_ready = (below(100) < ready_pct);
    endcase
  end

  always @(acq_pre) begin
    if (acq_rst_n === 1'b0) begin
      if (acq_reset_edges > 0 && rpt_valid !== 1'b0)
        fail("rpt_valid high while acq_rst_n is low");
      hold_valid = 1'b0;
    end else if (acq_rst_n === 1'b1 && clocks_run) begin
      if (hold_valid && rpt_valid !== 1'b1)
        fail($sformatf("rpt_valid fell before its report %s was taken", decode(hold_data)));
      if (hold_valid && rpt_data !== hold_data)
        fail($sformatf("rpt_data changed from %016h to %016h while waiting", hold_data, rpt_data));
      if (rpt_valid === 1'b1) begin
        if (rpt_ready === 1'b1) begin
          take_pending = 1'b1;
          take_data = rpt_data;
          hold_valid = 1'b0;
        end else begin
          hold_valid = 1'b1;
          hold_data = rpt_data;
        end
      end else if (rpt_valid !== 1'b0) begin
        fail("rpt_valid is unknown");
      end else begin
        hold_valid = 1'b0;
      end
    end
  end

  // sample stream
  bit stream_armed = 1'b0;
  int stream_case = 0;
  real stream_from = 0.0;
  int stream_pos = -1;
  int edge_index = -1;
  bit stream_started = 1'b0;
  real stream_t0 = 0.0;

  always @(posedge smp_clk) begin
    int index;
    real next_edge;
    logic [31:0] word;
    logic [3:0] nibble;
    smp_last = $realtime;
    index = edge_index;
    if (index == 0) begin
      stream_t0 = $realtime;
      stream_started = 1'b1;
    end
    if (index >= 0 && index < STAMPS) begin
      if (systime_edge == $realtime) begin
        stamp[index] = systime;
        stamp_ok[index] = systime_known;
        stamp_next_pending = index;
      end else begin
        stamp_pending = index;
      end
    end
    #1;
    next_edge = smp_last + smp_period;
    if (stream_armed && stream_pos < 0 && next_edge >= stream_from - 0.001)
      stream_pos = 0;
    if (stream_armed && stream_pos >= 0 && stream_pos < 65536) begin
      word = raw_word(stream_case, stream_pos / 8);
      nibble = word[4 * (stream_pos % 8) +: 4];
      fe_i = nibble[1:0];
      fe_q = nibble[3:2];
      edge_index = stream_pos;
      stream_pos = stream_pos + 1;
    end else begin
      word = random32();
      fe_i = word[1:0];
      fe_q = word[3:2];
      edge_index = -1;
    end
  end

  task automatic stream_arm(int c, real from);
    stream_case = c;
    stream_from = from;
    stream_pos = -1;
    stream_started = 1'b0;
    for (int i = 0; i < stamp_count; i++)
      stamp_ok[i] = 1'b0;
    stream_armed = 1'b1;
  endtask

  // snapshots and expected reports
  int snap_total = 0;
  int snap_case [0:15];
  bit snap_seq [0:15];
  logic [63:0] snap_cand [0:15];
  bit snap_known [0:15];
  bit seq_now = 1'b0;

  int exp_total = 0;
  int exp_head = 0;
  int exp_kind [0:MAX_EXP-1];
  int exp_snap [0:MAX_EXP-1];
  int exp_search [0:MAX_EXP-1];
  logic [7:0] exp_tag [0:MAX_EXP-1];
  logic [5:0] exp_prn [0:MAX_EXP-1];
  bit exp_seq [0:MAX_EXP-1];
  bit exp_optional [0:MAX_EXP-1];
  bit exp_dead [0:MAX_EXP-1];
  bit exp_done [0:MAX_EXP-1];

  function automatic string decode(logic [63:0] r);
    return $sformatf("{tag %02h prn %0d seq %0d inv %0d sat %0d bin %0d phase %0d second %0d peak %0d}",
                     r[63:56], r[55:50], r[49], r[48], r[47], $signed(r[46:43]), r[42:32],
                     r[31:16], r[15:0]);
  endfunction

  function automatic logic [63:0] model_report(int e, int o);
    int c;
    logic [63:0] v;
    c = snap_case[exp_snap[e]];
    v = rep_word(c, 1 + o * case_searches[c] + exp_search[e]);
    v[63:56] = exp_tag[e];
    v[49] = snap_seq[exp_snap[e]];
    return v;
  endfunction

  function automatic logic [63:0] invalid_report(int e);
    return {exp_tag[e], exp_prn[e], exp_seq[e], 1'b1, 48'h0};
  endfunction

  function automatic logic [63:0] first_expected(int e);
    int s;
    if (exp_kind[e] == E_INVALID)
      return invalid_report(e);
    s = exp_snap[e];
    for (int o = 0; o < offsets; o++)
      if (snap_cand[s][o])
        return model_report(e, o);
    return 64'h0;
  endfunction

  function automatic bit entry_matches(int e, logic [63:0] data);
    logic [63:0] keep;
    int s;
    if (exp_kind[e] == E_INVALID)
      return data === invalid_report(e);
    s = exp_snap[e];
    keep = 64'h0;
    for (int o = 0; o < offsets; o++)
      if (snap_cand[s][o] && data === model_report(e, o))
        keep[o] = 1'b1;
    if (keep == 64'h0)
      return 1'b0;
    snap_cand[s] = keep;
    return 1'b1;
  endfunction

  function automatic int add_expected(int kind, int s, int j, logic [7:0] tag, logic [5:0] prn,
                                      bit seq, bit optional);
    int e;
    if (exp_total >= MAX_EXP)
      fail("bench expectation table is full");
    e = exp_total;
    exp_kind[e] = kind;
    exp_snap[e] = s;
    exp_search[e] = j;
    exp_tag[e] = tag;
    exp_prn[e] = prn;
    exp_seq[e] = seq;
    exp_optional[e] = optional;
    exp_dead[e] = 1'b0;
    exp_done[e] = 1'b0;
    exp_total = exp_total + 1;
    return e;
  endfunction

  function automatic string lost_note(logic [63:0] data);
    for (int e = 0; e < exp_total; e++)
      if (exp_dead[e] && exp_tag[e] == data[63:56])
        return $sformatf(" (tag %02h belongs to a job that must have been lost)", data[63:56]);
    return "";
  endfunction

  function automatic void check_reports();
    logic [63:0] data;
    while (rx_checked < rx_total && !finished) begin
      data = rx_data[rx_checked];
      while (exp_head < exp_total && exp_dead[exp_head])
        exp_head = exp_head + 1;
      if (exp_head >= exp_total) begin
        fail($sformatf("unexpected report %s%s", decode(data), lost_note(data)));
        return;
      end
      if (exp_kind[exp_head] == E_MODEL && !snap_known[exp_snap[exp_head]])
        return;
      if (entry_matches(exp_head, data)) begin
        exp_done[exp_head] = 1'b1;
        exp_head = exp_head + 1;
        rx_checked = rx_checked + 1;
      end else if (exp_optional[exp_head]) begin
        exp_dead[exp_head] = 1'b1;
        exp_head = exp_head + 1;
      end else begin
        fail($sformatf("report %0d is %s, expected %s%s", rx_checked, decode(data),
                       decode(first_expected(exp_head)), lost_note(data)));
        return;
      end
    end
  endfunction

  function automatic void report_taken(logic [63:0] data);
    if (rx_total >= MAX_EXP)
      fail("bench report table is full");
    rx_data[rx_total] = data;
    rx_cycle[rx_total] = acq_count;
    if (verbose)
      $display("%0.1f ns: report %0d %s", $realtime, rx_total, decode(data));
    rx_total = rx_total + 1;
    check_reports();
  endfunction

  // reports still owed by the design
  function automatic int owed_reports();
    int n;
    n = 0;
    for (int e = exp_head; e < exp_total; e++)
      if (!exp_dead[e] && !exp_optional[e] && !exp_done[e])
        n = n + 1;
    return n - (rx_total - rx_checked);
  endfunction

  function automatic void kill_pending(int keep);
    int kept;
    kept = -(rx_total - rx_checked);
    for (int e = exp_head; e < exp_total; e++)
      if (!exp_dead[e] && !exp_done[e]) begin
        if (kept < keep || kept < 0)
          kept = kept + 1;
        else
          exp_dead[e] = 1'b1;
      end
  endfunction

  function automatic void soften_pending();
    for (int e = exp_head; e < exp_total; e++)
      exp_optional[e] = 1'b1;
  endfunction

  task automatic wait_reports_body(int max_acq);
    longint limit;
    limit = acq_count + max_acq;
    while (owed_reports() > 0 || rx_checked < rx_total) begin
      @(posedge acq_clk);
      if (acq_count > limit) begin
        for (int e = exp_head; e < exp_total; e++)
          if (!exp_dead[e] && !exp_optional[e] && !exp_done[e])
            fail($sformatf("no report for the search with tag %02h", exp_tag[e]));
        fail("reports left unchecked");
      end
    end
    #1;
  endtask

  task automatic wait_rx(int n, int max_acq);
    longint limit;
    limit = acq_count + max_acq;
    while (rx_total < n) begin
      @(posedge acq_clk);
      if (acq_count > limit)
        fail($sformatf("report %0d did not arrive", n));
    end
    #1;
  endtask

  // AHB monitor
  bit mon_data_phase = 1'b0;
  bit mon_error_first = 1'b0;

  always @(hclk_pre) begin
    if (hresetn === 1'b0) begin
      if (h_reset_edges > 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("AHB response not idle during hresetn");
      mon_data_phase = 1'b0;
      mon_error_first = 1'b0;
    end else if (hresetn === 1'b1 && clocks_run) begin
      if (!mon_data_phase) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b without a transfer in its data phase",
                         ahb_hreadyout, ahb_hresp));
      end else if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
        if (mon_error_first)
          fail("ERROR response longer than two cycles");
        mon_error_first = 1'b1;
      end else if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
        if (!mon_error_first)
          fail("ERROR response without its first cycle");
        mon_error_first = 1'b0;
      end else if (ahb_hresp === 1'b0 && (ahb_hreadyout === 1'b0 || ahb_hreadyout === 1'b1)) begin
        if (mon_error_first)
          fail("ERROR response withdrawn after its first cycle");
      end else begin
        fail("AHB response is unknown");
      end
      if (ahb_hready === 1'b1)
        mon_data_phase = (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1);
    end
  end

  // AHB master
  bit master_busy = 1'b0;
  logic [31:0] xfer_rdata = 32'h0;
  bit xfer_error = 1'b0;
  int xfer_waits = 0;
  bit xfer_aborted = 1'b0;
  real xfer_addr_edge = 0.0;
  logic [1:0] xfer_trans = 2'b10;
  logic [31:0] shadow_freq = 32'h0;
  logic [31:0] shadow_ctrl = 32'h0;

  task automatic ahb_idle();
    logic [31:0] r;
    r = random32();
    ahb_hsel = r[0];
    ahb_htrans = (r[3:1] == 3'd0 && hresetn === 1'b1) ? 2'b01 : 2'b00;
    ahb_hwrite = r[4];
    ahb_hsize = r[7:5];
    ahb_hburst = r[10:8];
    ahb_hprot = r[14:11];
    ahb_haddr = random32();
  endtask

  always @(posedge hclk) begin
    #0.5;
    if (!master_busy) begin
      ahb_idle();
      ahb_hwdata = random32();
    end
  end

  // one process runs every transfer, so the callers stay small
  bit req_pending = 1'b0;
  bit req_now = 1'b0;
  bit req_write = 1'b0;
  logic [31:0] req_addr = 32'h0;
  logic [2:0] req_size = 3'b010;
  logic [31:0] req_wdata = 32'h0;

  // address phase now (1 ns after an edge, or just before one when pipelining)
  task automatic ahb_xfer_now(bit write, logic [31:0] addr, logic [2:0] size, logic [31:0] wdata);
    req_write = write;
    req_addr = addr;
    req_size = size;
    req_wdata = wdata;
    req_now = 1'b1;
    req_pending = 1'b1;
    wait (!req_pending);
  endtask

  task automatic ahb_xfer(bit write, logic [31:0] addr, logic [2:0] size, logic [31:0] wdata);
    req_write = write;
    req_addr = addr;
    req_size = size;
    req_wdata = wdata;
    req_now = 1'b0;
    req_pending = 1'b1;
    wait (!req_pending);
  endtask

  initial begin
    logic [31:0] r;
    forever begin
      wait (req_pending);
      if (!req_now) begin
        @(posedge hclk);
        #1;
      end
      master_busy = 1'b1;
      xfer_aborted = 1'b0;
      xfer_error = 1'b0;
      xfer_waits = 0;
      r = random32();
      ahb_hsel = 1'b1;
      ahb_haddr = req_addr;
      ahb_htrans = xfer_trans;
      ahb_hwrite = req_write;
      ahb_hsize = req_size;
      ahb_hburst = r[2:0];
      ahb_hprot = r[6:3];
      @(posedge hclk);
      xfer_addr_edge = $realtime;
      #1;
      ahb_idle();
      ahb_hwdata = req_write ? req_wdata : random32();
      forever begin
        @(hclk_pre);
        if (hresetn !== 1'b1) begin
          xfer_aborted = 1'b1;
          break;
        end
        if (ahb_hreadyout === 1'b1)
          break;
        xfer_waits = xfer_waits + 1;
        if (xfer_waits > 64)
          fail($sformatf("transfer to %03h hangs", req_addr[11:0]));
        @(posedge hclk);
        #1;
      end
      xfer_rdata = ahb_hrdata;
      xfer_error = (ahb_hresp === 1'b1);
      master_busy = 1'b0;
      if (!req_write && req_addr[11:0] == A_STATUS[11:0] && req_size == 3'b010 && !xfer_error && !xfer_aborted)
        check_status(xfer_rdata, xfer_addr_edge);
      req_pending = 1'b0;
    end
  end

  task automatic reg_write(logic [31:0] addr, logic [31:0] data);
    ahb_xfer(1'b1, addr, 3'b010, data);
    if (xfer_error || xfer_waits != 0)
      fail($sformatf("write of %03h: error %0d after %0d wait states", addr[11:0], xfer_error, xfer_waits));
    if (addr[11:0] == A_JOB_FREQ[11:0])
      shadow_freq = data;
  endtask

  task automatic reg_read(logic [31:0] addr, output logic [31:0] data);
    ahb_xfer(1'b0, addr, 3'b010, 32'h0);
    if (xfer_error || (xfer_waits != 0 && addr[11:0] != A_JOB_CTRL[11:0]))
      fail($sformatf("read of %03h: error %0d after %0d wait states", addr[11:0], xfer_error, xfer_waits));
    data = xfer_rdata;
    if (^data === 1'bx)
      fail($sformatf("read of %03h returns %h", addr[11:0], data));
  endtask

  task automatic reg_expect_body(logic [31:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s reads %08h, expected %08h", what, data, value));
  endtask

  task automatic check_job_registers();
    reg_expect(A_JOB_FREQ, shadow_freq, "JOB_FREQ");
    reg_expect(A_JOB_CTRL, shadow_ctrl, "JOB_CTRL");
  endtask

  // STATUS with the checks that hold at any time
  bit busy_check = 1'b1;
  bit cap_busy = 1'b0;

  // what any STATUS read must show
  function automatic void check_status(logic [31:0] st, real addr_edge);
    bit acq_low;
    bit acq_high;
    bit smp_low;
    bit smp_high;
    if (st[31:13] != 0 || st[7:6] != 0)
      fail($sformatf("STATUS reserved bits set: %08h", st));
    if (st[11:8] > 8 || st[S_FULL] != (st[11:8] == 8))
      fail($sformatf("STATUS COUNT %0d and FULL %0d disagree", st[11:8], st[S_FULL]));
    if (busy_check && !st[S_BUSY]) begin
      if (owed_reports() > 0)
        fail($sformatf("STATUS %08h shows BUSY 0 while %0d reports are owed", st, owed_reports()));
      if (cap_busy && (!stream_started ||
                       addr_edge < stream_t0 + (CAPTURE_SMP - 1) * smp_period))
        fail("BUSY is 0 while a capture is running");
    end
    acq_low = (acq_rst_n === 1'b0 && addr_edge - acq_rst_change > 6.0 * hclk_period);
    acq_high = (acq_rst_n === 1'b1 && addr_edge - acq_rst_change > 6.0 * hclk_period);
    smp_low = (smp_rst_n === 1'b0 && addr_edge - smp_rst_change > 6.0 * hclk_period);
    smp_high = (smp_rst_n === 1'b1 && addr_edge - smp_rst_change > 6.0 * hclk_period);
    if ((acq_low && !st[S_ACQ_RESET]) || (acq_high && st[S_ACQ_RESET]))
      fail($sformatf("STATUS.ACQ_RESET is %0d with acq_rst_n %b", st[S_ACQ_RESET], acq_rst_n));
    if ((smp_low && !st[S_SMP_RESET]) || (smp_high && st[S_SMP_RESET]))
      fail($sformatf("STATUS.SMP_RESET is %0d with smp_rst_n %b", st[S_SMP_RESET], smp_rst_n));
  endfunction

  task automatic status_read(output logic [31:0] st);
    reg_read(A_STATUS, st);
  endtask

  // one job: JOB_FREQ, then the JOB_CTRL write that pushes it
  bit job_error = 1'b0;
  int job_waits = 0;

  task automatic job_ctrl_write_now(logic [31:0] ctrl);
    ahb_xfer_now(1'b1, A_JOB_CTRL, 3'b010, ctrl);
    job_error = xfer_error;
    job_waits = xfer_waits;
    if (!xfer_aborted && xfer_waits > (xfer_error ? 25 : 24))
      fail($sformatf("job write took %0d wait states", xfer_waits));
    if (!xfer_aborted && !xfer_error)
      shadow_ctrl = ctrl;
  endtask

  task automatic job_write_body(logic [31:0] freq, logic [31:0] ctrl);
    reg_write(A_JOB_FREQ, freq);
    @(posedge hclk);
    #1;
    job_ctrl_write_now(ctrl);
  endtask

  function automatic logic [31:0] search_ctrl(logic [7:0] tag, logic [4:0] scale, logic [5:0] prn,
                                              logic [10:0] window);
    logic [31:0] r;
    r = random32();
    return {tag, r[0], scale, prn, 1'b0, window};
  endfunction

  // the report may leave before the write's OKAY, so the entry exists first
  function automatic void settle_expected(int e);
    if (xfer_aborted) begin
      exp_optional[e] = 1'b1;
    end else if (job_error) begin
      if (exp_done[e])
        fail($sformatf("job write got ERROR but the job with tag %02h reported", exp_tag[e]));
      exp_dead[e] = 1'b1;
    end
  endfunction

  task automatic push_model_body(int c, int j, int s, logic [7:0] tag, bit optional);
    logic [63:0] w;
    logic [31:0] ctrl;
    int e;
    w = job_word(c, 2 + j);
    ctrl = w[31:0];
    ctrl[31:24] = tag;
    e = add_expected(E_MODEL, s, j, tag, ctrl[17:12], 1'b0, optional);
    job_write_body(w[63:32], ctrl);
    settle_expected(e);
    if (job_error)
      fail($sformatf("search %0d of %s (tag %02h) got ERROR", j, case_name(c), tag));
  endtask

  task automatic push_invalid_body(logic [7:0] tag, bit seq, bit optional, bit allow_error);
    logic [31:0] ctrl;
    int e;
    ctrl = search_ctrl(tag, 5'(below(32)), 6'(1 + below(32)), 11'(below(2046)));
    e = add_expected(E_INVALID, -1, 0, tag, ctrl[17:12], seq, optional);
    job_write_body(random32(), ctrl);
    settle_expected(e);
    if (job_error && !allow_error)
      fail($sformatf("search with tag %02h got ERROR", tag));
  endtask

  // capture with the case's stream from the first smp_clk edge of the data phase
  function automatic int new_snapshot(int c);
    int s;
    s = snap_total;
    snap_total = snap_total + 1;
    snap_case[s] = c;
    snap_seq[s] = 1'b0;
    snap_cand[s] = 64'h0;
    snap_known[s] = 1'b0;
    return s;
  endfunction

  task automatic capture_begin_body(int c, output int s);
    logic [63:0] w;
    real data_phase;
    w = job_word(c, 1);
    if (!systime_known)
      fail("bench: system time not loaded before a capture");
    reg_write(A_JOB_FREQ, w[63:32]);
    // the stream decision for the first smp_clk edge of the data phase must still be open
    forever begin
      @(posedge hclk);
      #1;
      data_phase = hclk_last + hclk_period;
      if (smp_last + smp_period < data_phase - 0.01 && $realtime > smp_last + 1.01)
        break;
    end
    s = new_snapshot(c);
    stream_arm(c, data_phase);
    job_ctrl_write_now(w[31:0]);
    if (job_error)
      fail("capture job got ERROR");
    if (xfer_addr_edge - data_phase > 0.01 || data_phase - xfer_addr_edge > 0.01)
      fail("bench: data phase began off its predicted edge");
    cap_busy = 1'b1;
  endtask

  // a capture job whose stream the test arms itself
  task automatic capture_push_body(int c, output int s);
    logic [63:0] w;
    w = job_word(c, 1);
    job_write_body(w[63:32], w[31:0]);
    if (job_error)
      fail("capture job got ERROR");
    stream_armed = 1'b0;
    stream_started = 1'b0;
    stream_from = $realtime;
    s = new_snapshot(c);
    cap_busy = 1'b1;
  endtask

  // clock phases and offset of the calibration capture
  real cal_addr_edge = 0.0;
  real cal_stream_edge = 0.0;
  int cal_offset = 0;
  int align_cycles = 0;
  int align_offset = 0;

  function automatic real wrap_time(real t, real period);
    return t - period * $floor(t / period);
  endfunction

  // A capture job whose address phase meets the three clocks as the calibration
  // capture's did, so that its first sample follows the job write by the same
  // number of smp_clk edges. That edge lies align_cycles (mod 64) after the
  // calibration capture's first sample, and the stream starts so that the capture
  // lands on offset align_offset. The 36-bit count wraps about when it starts.
  task automatic capture_aligned_body(int c, output int s);
    logic [63:0] w;
    real skew_smp;
    real skew_acq;
    real acq_ref;
    real first;
    real slot;
    real candidate;
    real miss;
    w = job_word(c, 1);
    reg_write(A_JOB_FREQ, w[63:32]);
    acq_ref = systime_edge;
    skew_smp = cal_stream_edge - cal_addr_edge;
    skew_acq = wrap_time(cal_addr_edge - acq_ref, acq_period);
    slot = -1.0;
    first = 0.0;
    for (int k = 1; k < 4096 && slot < 0.0; k++) begin
      first = cal_stream_edge + real'(64 * k + align_cycles) * smp_period;
      if (first - skew_smp < $realtime + 80.0 * hclk_period)
        continue;
      candidate = hclk_last + hclk_period * $floor((first - skew_smp - hclk_last) / hclk_period + 0.5);
      miss = first - candidate - skew_smp;
      if (miss <= -1.0 || miss >= 1.0)
        continue;
      miss = wrap_time(candidate - acq_ref - skew_acq + 0.5 * acq_period, acq_period) - 0.5 * acq_period;
      if (miss > -1.0 && miss < 1.0)
        slot = candidate;
    end
    if (slot < 0.0)
      fail("bench: no hclk edge meets the clock phases of the calibration capture");
    s = new_snapshot(c);
    stream_arm(c, first + real'(cal_offset - align_offset) * smp_period);
    wait_until(slot - 40.0 * acq_period);
    load_systime(36'hF_FFFF_FFFF - 36'(60 + below(60)));
    wait_until(slot - hclk_period + 1.0);
    job_ctrl_write_now(w[31:0]);
    if (job_error)
      fail("capture job got ERROR");
    if (xfer_addr_edge - slot > 0.01 || slot - xfer_addr_edge > 0.01)
      fail("bench: the aligned capture missed its hclk edge");
    cap_busy = 1'b1;
  endtask

  task automatic resolve_tag(int s);
    logic [31:0] low;
    logic [31:0] high;
    logic [35:0] tag;
    logic [63:0] cand;
    int first;
    reg_read(A_TAG_LO, low);
    reg_read(A_TAG_HI, high);
    if (high[31:4] != 0)
      fail($sformatf("TAG_HI upper bits set: %08h", high));
    tag = {high[3:0], low};
    cand = 64'h0;
    first = -1;
    for (int o = 0; o < offsets; o++) begin
      if (!stamp_ok[o])
        fail($sformatf("bench: no system time for stream edge %0d", o));
      if (tag == stamp[o] || tag == stamp[o] + 36'h1 || tag == stamp_next[o] ||
          (systime_loose && tag + 36'h4 >= stamp[o] && tag <= stamp[o] + 36'h1)) begin
        cand[o] = 1'b1;
        if (first < 0)
          first = o;
      end
    end
    if (verbose)
      for (int o = 0; o < offsets; o++)
        $display("stream edge %0d: count %09h, then %09h", o, stamp[o], stamp_next[o]);
    if (cand == 64'h0) begin
      fail($sformatf("time tag %09h matches no capture offset 0 to 63 (stream edges 0, 32, 63 at counts %09h %09h %09h)",
                     tag, stamp[0], stamp[32], stamp[63]));
      return;
    end
    if ($countones(cand) > 1)
      note($sformatf("capture of %s: tag %09h, offset %0d or the next", case_name(snap_case[s]), tag, first));
    else
      note($sformatf("capture of %s: tag %09h, offset %0d", case_name(snap_case[s]), tag, first));
    snap_cand[s] = cand;
    snap_known[s] = 1'b1;
    check_reports();
  endtask

  // Near the end of a capture STATUS is read in every hclk cycle. SNAP_VALID,
  // CAPTURING and SNAP_SEQ change in the same acq_clk cycle, so a mirror that shows
  // some of them changed and not the others is wrong even if each field alone is
  // recent enough.
  task automatic status_watch(bit seq_before, real window_close, real limit);
    logic [31:0] st;
    real addr_edge;
    bit running;
    bit ended;
    running = 1'b0;
    ended = 1'b0;
    master_busy = 1'b1;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = A_STATUS;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    @(posedge hclk);
    addr_edge = $realtime;
    #1;
    forever begin
      @(hclk_pre);
      st = ahb_hrdata;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ^st === 1'bx)
        fail($sformatf("STATUS read back to back: hreadyout %b hresp %b data %h", ahb_hreadyout, ahb_hresp, st));
      if (ended)
        break;
      check_status(st, addr_edge);
      if (!st[S_VALID])
        running = 1'b1;
      if (st[S_VALID] && st[S_CAPTURING])
        fail($sformatf("STATUS %08h shows SNAP_VALID and CAPTURING together", st));
      if (st[S_VALID] && running && st[S_SEQ] == seq_before)
        fail($sformatf("STATUS %08h: SNAP_VALID is back but SNAP_SEQ has not toggled", st));
      if (st[S_VALID] && st[S_SEQ] != seq_before) begin
        if (addr_edge < window_close)
          fail("SNAP_VALID rose before the capture could have taken all samples");
        ended = 1'b1;
      end
      if ($realtime > limit)
        fail("capture did not complete");
      @(posedge hclk);
      addr_edge = $realtime;
      #1;
      if (ended)
        ahb_idle();
    end
    @(posedge hclk);
    #1;
    master_busy = 1'b0;
  endtask

  // poll until the capture completes, checking the mirrored flags on the way
  task automatic capture_wait_body(int s);
    logic [31:0] st;
    bit seq_before;
    real t0;
    real window_open;
    real window_close;
    real limit;
    seq_before = seq_now;
    forever begin
      hclk_cycles(20 + below(20));
      status_read(st);
      if (!stream_started) begin
        if ($realtime > stream_from + 200.0 * smp_period + 2000.0)
          fail("bench: the stream never started");
        continue;
      end
      t0 = stream_t0;
      window_open = t0 + 64.0 * smp_period + 45.0 * hclk_period + 300.0;
      window_close = t0 + (CAPTURE_SMP - 1) * smp_period;
      limit = t0 + (CAPTURE_SMP + 72) * smp_period + 200.0 * acq_period + 80.0 * hclk_period;
      if (st[S_VALID] && st[S_SEQ] != seq_before) begin
        if (xfer_addr_edge < window_close)
          fail("SNAP_VALID rose before the capture could have taken all samples");
        break;
      end
      if (xfer_addr_edge > window_open && xfer_addr_edge < window_close - 45.0 * hclk_period) begin
        if (st[S_VALID] || !st[S_CAPTURING] || (busy_check && !st[S_BUSY]))
          fail($sformatf("STATUS %08h during a capture", st));
      end
      if ($realtime > limit)
        fail("capture did not complete");
      if ($realtime > window_close - 60.0 * hclk_period) begin
        status_watch(seq_before, window_close, limit);
        break;
      end
    end
    seq_now = !seq_now;
    snap_seq[s] = seq_now;
    cap_busy = 1'b0;
    resolve_tag(s);
    hclk_cycles(45);
    status_read(st);
    if (!st[S_VALID] || st[S_CAPTURING] || st[S_SEQ] != seq_now)
      fail($sformatf("STATUS %08h after the capture", st));
  endtask

  // wait for every owed report, then for BUSY to fall
  task automatic wait_idle_body();
    logic [31:0] st;
    int polls;
    wait_reports_body(12 * (4200 + 1024) + 20000);
    polls = 0;
    forever begin
      hclk_cycles(4);
      status_read(st);
      if (!st[S_BUSY])
        break;
      polls = polls + 1;
      if (polls > 40)
        fail($sformatf("BUSY stays 1 with nothing outstanding (STATUS %08h)", st));
    end
    if (st[11:8] != 0 || st[S_CAPTURING])
      fail($sformatf("STATUS %08h when idle", st));
    for (int e = exp_head; e < exp_total; e++)
      if (!exp_done[e])
        exp_dead[e] = 1'b1;
    busy_check = 1'b1;
  endtask

  // resets
  task automatic acq_reset_assert();
    acq_rst_n = 1'b0;
    acq_rst_change = $realtime;
    kill_pending(0);
    cap_busy = 1'b0;
    stream_armed = 1'b0;
    seq_now = 1'b0;
  endtask

  task automatic acq_reset_release(bit load);
    @(posedge acq_clk);
    #1;
    acq_rst_n = 1'b1;
    acq_rst_change = $realtime;
    // without a load the count restarts from 0, give or take the reset synchroniser
    if (!load) begin
      systime_known = 1'b1;
      systime_loose = 1'b1;
    end
    if (load) begin
      st_valid = 1'b1;
      st_time = random36();
      @(posedge acq_clk);
      #1;
      st_valid = 1'b0;
      st_time = random36();
    end
  endtask

  task automatic acq_reset_pulse(bit load);
    real t;
    t = $realtime;
    acq_reset_assert();
    wait_until(t + reset_hold_ns());
    acq_reset_release(load);
  endtask

  task automatic hreset_assert(int keep);
    hresetn = 1'b0;
    kill_pending(keep);
    shadow_freq = 32'h0;
    shadow_ctrl = 32'h0;
    busy_check = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // release with a transfer in the first hclk cycle after hresetn rises
  task automatic hreset_release_body();
    logic [31:0] pattern;
    pattern = random32();
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_xfer_now(1'b1, A_JOB_FREQ, 3'b010, pattern);
    if (xfer_error || xfer_waits != 0 || xfer_aborted)
      fail("first transfer after hresetn was not handled");
    shadow_freq = pattern;
    reg_expect_body(A_JOB_FREQ, pattern, "JOB_FREQ after the first transfer");
    reg_expect_body(A_JOB_CTRL, 32'h0, "JOB_CTRL after hresetn");
  endtask

  task automatic hreset_pulse(int keep);
    real t;
    #(below(19) + 0.37);
    t = $realtime;
    hreset_assert(keep);
    wait_until(t + reset_hold_ns());
    hreset_release();
  endtask

  task automatic smp_reset_assert();
    smp_rst_n = 1'b0;
    smp_rst_change = $realtime;
    cap_busy = 1'b0;
  endtask

  task automatic smp_reset_release();
    @(posedge smp_clk);
    #1;
    smp_rst_n = 1'b1;
    smp_rst_change = $realtime;
  endtask

  task automatic smp_reset_pulse();
    real t;
    #(below(23) + 0.61);
    t = $realtime;
    smp_reset_assert();
    wait_until(t + reset_hold_ns());
    smp_reset_release();
  endtask

  task automatic load_systime(logic [35:0] value);
    @(posedge acq_clk);
    #1;
    st_valid = 1'b1;
    st_time = value;
    if (verbose)
      $display("%0.3f ns: st_time %09h loads at the next acq_clk edge", $realtime, value);
    @(posedge acq_clk);
    #1;
    st_valid = 1'b0;
    st_time = random36();
  endtask

  // power-up: all three resets from time 0, released one by one
  int lanes = 32;
  int satellite_est = 4300;

  task automatic start_bench(real smp_ns);
    logic [31:0] data;
    int order;
    smp_period = smp_ns;

    // a falling edge on each reset, so that asynchronous clears act from the start
    #0.1;
    acq_rst_n = 1'b0;
    hresetn = 1'b0;
    smp_rst_n = 1'b0;
    clocks_run = 1'b1;
    #(reset_hold_ns() + 12.0);
    order = below(6);
    for (int k = 0; k < 3; k++) begin
      case ((order + k) % 3)
        0: begin
          @(posedge acq_clk);
          #1;
          acq_rst_n = 1'b1;
          acq_rst_change = $realtime;
        end
        1: begin
          @(posedge hclk);
          #1;
          hresetn = 1'b1;
        end
        default: begin
          @(posedge smp_clk);
          #1;
          smp_rst_n = 1'b1;
          smp_rst_change = $realtime;
        end
      endcase
    end
    ready_mode = 1;
    hclk_cycles(8);
    reg_read(A_ID, data);
    if (data[31:8] != 24'hCA7A01 || (data[7:0] != 8'h20 && data[7:0] != 8'h10))
      fail($sformatf("ID reads %08h", data));
    lanes = int'(data[7:0]);
    satellite_est = (128 / lanes) * 1024 + 200;
    reg_expect(A_STATUS, 32'h0, "STATUS after reset");
    load_systime(random36());
  endtask

  // a report is offered and not taken
  task automatic wait_offered(int max_acq);
    longint limit;
    limit = acq_count + max_acq;
    forever begin
      @(acq_pre);
      if (rpt_valid === 1'b1 && rpt_ready === 1'b0)
        break;
      if (acq_count > limit)
        fail("no report was offered");
    end
    #1;
  endtask

  // bench commands run in one process, so each long task is compiled once
  int cmd_id = 0;
  bit cmd_pending = 1'b0;
  int ci [0:3];
  logic [63:0] cd [0:1];
  bit cb [0:3];
  string cs = "";

  task automatic command(int id);
    if (cmd_pending)
      fail("bench: nested command");
    cmd_id = id;
    cmd_pending = 1'b1;
    wait (!cmd_pending);
  endtask

  task automatic load_case(int c);
    ci[0] = c;
    command(1);
  endtask

  task automatic push_model(int c, int j, int s, logic [7:0] tag, bit optional);
    ci[0] = c;
    ci[1] = j;
    ci[2] = s;
    cd[0] = 64'(tag);
    cb[0] = optional;
    command(2);
  endtask

  task automatic push_invalid(logic [7:0] tag, bit seq, bit optional, bit allow_error);
    cd[0] = 64'(tag);
    cb[0] = seq;
    cb[1] = optional;
    cb[2] = allow_error;
    command(3);
  endtask

  task automatic wait_idle();
    command(4);
  endtask

  task automatic capture_wait(int s);
    ci[0] = s;
    command(5);
  endtask

  task automatic capture_begin(int c, output int s);
    ci[0] = c;
    command(6);
    s = ci[1];
  endtask

  task automatic capture_push(int c, output int s);
    ci[0] = c;
    command(7);
    s = ci[1];
  endtask

  task automatic hreset_release();
    command(8);
  endtask

  task automatic capture_aligned(int c, output int s);
    ci[0] = c;
    command(12);
    s = ci[1];
  endtask

  task automatic reg_expect(logic [31:0] addr, logic [31:0] value, string what);
    cd[0] = 64'(addr);
    cd[1] = 64'(value);
    cs = what;
    command(9);
  endtask

  task automatic job_write(logic [31:0] freq, logic [31:0] ctrl);
    cd[0] = 64'(freq);
    cd[1] = 64'(ctrl);
    command(10);
  endtask

  task automatic wait_reports(int max_acq);
    ci[0] = max_acq;
    command(11);
  endtask

  initial begin
    forever begin
      wait (cmd_pending);
      case (cmd_id)
        1: load_case_body(ci[0]);
        2: push_model_body(ci[0], ci[1], ci[2], cd[0][7:0], cb[0]);
        3: push_invalid_body(cd[0][7:0], cb[0], cb[1], cb[2]);
        4: wait_idle_body();
        5: capture_wait_body(ci[0]);
        6: capture_begin_body(ci[0], ci[1]);
        7: capture_push_body(ci[0], ci[1]);
        8: hreset_release_body();
        9: reg_expect_body(cd[0][31:0], cd[1][31:0], cs);
        10: job_write_body(cd[0][31:0], cd[1][31:0]);
        11: wait_reports_body(ci[0]);
        12: capture_aligned_body(ci[0], ci[1]);
        default: fail("bench: unknown command");
      endcase
      cmd_pending = 1'b0;
    end
  end

  // pipelined transfers, for the back-to-back and burst cases
  int pipe_n = 0;
  bit pipe_write [0:7];
  logic [31:0] pipe_addr [0:7];
  logic [1:0] pipe_trans [0:7];
  logic [31:0] pipe_wdata [0:7];
  logic [31:0] pipe_rdata [0:7];
  bit pipe_error [0:7];
  int pipe_waits [0:7];

  task automatic pipe_drive(int i);
    ahb_hsel = 1'b1;
    ahb_haddr = pipe_addr[i];
    ahb_htrans = pipe_trans[i];
    ahb_hwrite = pipe_write[i];
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b011;
  endtask

  task automatic ahb_pipeline();
    int next;
    int in_data;
    bit ready;
    master_busy = 1'b1;
    for (int i = 0; i < pipe_n; i++) begin
      pipe_waits[i] = 0;
      pipe_error[i] = 1'b0;
    end
    @(posedge hclk);
    #1;
    next = 0;
    in_data = -1;
    pipe_drive(0);
    forever begin
      @(hclk_pre);
      ready = (ahb_hreadyout === 1'b1);
      if (in_data >= 0) begin
        if (ready) begin
          pipe_rdata[in_data] = ahb_hrdata;
          pipe_error[in_data] = (ahb_hresp === 1'b1);
        end else begin
          pipe_waits[in_data] = pipe_waits[in_data] + 1;
          if (pipe_waits[in_data] > 64)
            fail("pipelined transfer hangs");
        end
      end
      @(posedge hclk);
      #1;
      if (ready) begin
        in_data = (next < pipe_n) ? next : -1;
        if (in_data >= 0) begin
          ahb_hwdata = pipe_write[in_data] ? pipe_wdata[in_data] : random32();
          next = next + 1;
        end
        if (next < pipe_n)
          pipe_drive(next);
        else
          ahb_idle();
        if (in_data < 0)
          break;
      end
    end
    master_busy = 1'b0;
  endtask

  task automatic pipe_set(int i, bit write, logic [31:0] addr, logic [1:0] trans, logic [31:0] data);
    pipe_write[i] = write;
    pipe_addr[i] = addr;
    pipe_trans[i] = trans;
    pipe_wdata[i] = data;
    if (i + 1 > pipe_n)
      pipe_n = i + 1;
  endtask

  localparam real FAST_SMP_NS = 20.0;

  function automatic logic [7:0] case_tag(int c, int j);
    logic [63:0] w;
    w = job_word(c, 2 + j);
    return w[31:24];
  endfunction

  // searches behind a capture just pushed: up to seven wait in the FIFO, the rest follow the reports
  task automatic searches_with_capture(int c, int s, int count, int tag_base);
    int pushed;
    int rx_base;
    int j;
    rx_base = rx_total;
    pushed = 0;
    while (pushed < count && pushed < 7) begin
      j = pushed % case_searches[c];
      push_model(c, j, s, tag_base < 0 ? case_tag(c, j) : 8'(tag_base + pushed), 1'b0);
      pushed = pushed + 1;
    end
    capture_wait(s);
    while (pushed < count) begin
      wait_rx(rx_base + pushed - 6, 4 * satellite_est + 5000);
      j = pushed % case_searches[c];
      push_model(c, j, s, tag_base < 0 ? case_tag(c, j) : 8'(tag_base + pushed), 1'b0);
      pushed = pushed + 1;
    end
  endtask

  task automatic test_workload();
    int s;
    int total;
    real mean;
    start_bench(NOMINAL_SMP_NS);
    load_case(0);
    ready_mode = 1;
    total = case_searches[0] < 4 ? 4 : case_searches[0];
    capture_begin(0, s);
    searches_with_capture(0, s, total, -1);
    wait_idle();
    if (rx_total != total)
      fail($sformatf("%0d reports for %0d searches", rx_total, total));
    mean = real'(rx_cycle[total - 1] - rx_cycle[0]) / real'(total - 1);
    note($sformatf("FIGURE satellite_cycles %0d", $rtoi(mean + 0.5)));
    note($sformatf("FIGURE lanes %0d", lanes));
  endtask

  task automatic test_edges();
    int calibration;
    int s;
    logic [31:0] need;
    logic [31:0] met;
    start_bench(FAST_SMP_NS);
    load_case(1);
    ready_mode = 2;
    ready_pct = 80;

    // calibration capture
    capture_begin(1, calibration);
    cal_addr_edge = xfer_addr_edge;
    capture_wait(calibration);
    cal_stream_edge = stream_t0;
    cal_offset = -1;
    for (int o = offsets - 1; o >= 0; o--)
      if (snap_cand[calibration][o])
        cal_offset = o;

    // Offset 3 is where the case meets every purpose with the most margin. The
    // first sample comes 64n + 3 smp_clk cycles after the calibration capture's, so
    // an integrator that kept counting after that capture would hand over a word in
    // the cycles in which this one starts.
    align_cycles = 3;
    align_offset = 3;
    capture_aligned(1, s);
    searches_with_capture(1, s, case_searches[1], -1);
    wait_idle();

    // every offset still consistent with the tag and the reports must meet all purposes
    need = edge_purposes[0];
    for (int o = 0; o < offsets; o++) begin
      if (!snap_cand[s][o])
        continue;
      met = edge_purposes[1 + o];
      note($sformatf("edges capture landed on offset %0d, purposes %02h of %02h", o, met & need, need));
      if ((met & need) != need)
        fail($sformatf("edges capture landed on offset %0d, where it misses purposes %02h (tests/cases/edges/offsets.hex)",
                       o, need & ~met));
    end
  endtask

  task automatic test_saturate();
    int s;
    int e;
    logic [63:0] w;
    logic [31:0] ctrl;
    bit seen;
    start_bench(FAST_SMP_NS);
    load_case(2);
    ready_mode = 1;

    // a search before any capture
    w = job_word(2, 2);
    ctrl = w[31:0];
    ctrl[31:24] = 8'hE1;
    e = add_expected(E_INVALID, -1, 0, 8'hE1, ctrl[17:12], 1'b0, 1'b0);
    job_write(w[63:32], ctrl);
    settle_expected(e);
    if (job_error)
      fail("search before the first capture got ERROR");
    wait_idle();

    capture_begin(2, s);
    searches_with_capture(2, s, case_searches[2], -1);
    wait_idle();
    seen = 1'b0;
    for (int i = 0; i < rx_total; i++)
      if (rx_data[i][47])
        seen = 1'b1;
    if (!seen)
      fail("no report of the saturate case has SATURATED set");
  endtask

  task automatic test_backpressure();
    int s;
    int pushed;
    int count;
    int last_count;
    int started;
    int rx_base;
    real last_change;
    real limit;
    logic [31:0] st;
    start_bench(FAST_SMP_NS);
    load_case(0);
    ready_mode = 1;
    capture_begin(0, s);
    capture_wait(s);

    // hold the port until the report FIFO is full and the engine stops
    ready_mode = 0;
    rx_base = rx_total;
    pushed = 0;
    last_count = -1;
    last_change = $realtime;
    limit = $realtime + 16.0 * satellite_est * acq_period;
    forever begin
      status_read(st);
      count = int'(st[11:8]);
      if (count != last_count) begin
        last_count = count;
        last_change = $realtime;
      end
      if (pushed > 0 && !st[S_BUSY])
        fail("BUSY fell while reports wait");
      if (pushed < 10 && count < 8) begin
        push_model(0, pushed % case_searches[0], s, 8'(8'h40 + pushed), 1'b0);
        pushed = pushed + 1;
        last_change = $realtime;
        continue;
      end
      if ($realtime - last_change > 2.5 * satellite_est * acq_period)
        break;
      if ($realtime > limit)
        fail("the job FIFO keeps draining with rpt_ready low");
      hclk_cycles(64);
    end
    if (rx_total != rx_base)
      fail("a report was taken with rpt_ready low");
    if (rpt_valid !== 1'b1)
      fail("no report offered while the engine stalls");
    started = pushed - count;
    note($sformatf("engine stalled with %0d of %0d searches started", started, pushed));
    if (started < 5)
      fail($sformatf("engine stalled after %0d searches, so the report FIFO holds fewer than 4", started));
    if (count == 0)
      fail("no search waits in the job FIFO while the engine stalls");

    // still nothing moves a satellite later
    acq_cycles(satellite_est);
    status_read(st);
    if (int'(st[11:8]) != count || !st[S_BUSY])
      fail($sformatf("STATUS %08h: the stalled engine moved", st));

    // release with random gaps and keep the queue going
    ready_mode = 2;
    ready_pct = 35;
    while (pushed < 14) begin
      status_read(st);
      if (st[11:8] < 8) begin
        push_model(0, pushed % case_searches[0], s, 8'(8'h40 + pushed), 1'b0);
        pushed = pushed + 1;
      end else begin
        hclk_cycles(200);
      end
    end
    wait_idle();
    if (rx_total - rx_base != pushed)
      fail($sformatf("%0d reports for %0d searches", rx_total - rx_base, pushed));
  endtask

  // a transfer that must get the two-cycle ERROR and change nothing
  task automatic expect_error(bit write, logic [31:0] addr, logic [2:0] size, string what);
    ahb_xfer(write, addr, size, random32());
    if (!xfer_error)
      fail($sformatf("%s %s at %08h size %0d did not get ERROR", what, write ? "write" : "read", addr, size));
    if (xfer_waits != 1)
      fail($sformatf("%s: ERROR response of %0d cycles", what, xfer_waits + 1));
  endtask

  task automatic test_registers();
    int count;
    logic [31:0] st;
    logic [31:0] ctrl;
    logic [31:0] regs [0:5];
    logic [31:0] bad [0:7];
    int accepted;
    int e;
    int rx_base;
    bit seen;
    start_bench(FAST_SMP_NS);
    ready_mode = 1;
    regs[0] = A_ID;
    regs[1] = A_STATUS;
    regs[2] = A_JOB_FREQ;
    regs[3] = A_JOB_CTRL;
    regs[4] = A_TAG_LO;
    regs[5] = A_TAG_HI;

    // reset values
    reg_expect(A_ID, lanes == 32 ? 32'hCA7A_0120 : 32'hCA7A_0110, "ID");
    reg_expect(A_JOB_FREQ, 32'h0, "JOB_FREQ after reset");
    reg_expect(A_JOB_CTRL, 32'h0, "JOB_CTRL after reset");
    reg_expect(A_TAG_LO, 32'h0, "TAG_LO after reset");
    reg_expect(A_TAG_HI, 32'h0, "TAG_HI after reset");

    // JOB_FREQ read-back, upper address bits ignored
    foreach (bad[i])
      bad[i] = random32();
    bad[0] = 32'hFFFF_FFFF;
    bad[1] = 32'h0000_0000;
    bad[2] = 32'hA5A5_5A5A;
    for (int i = 0; i < 8; i++) begin
      reg_write({random32() & 32'hFFFF_F000} | A_JOB_FREQ, bad[i]);
      reg_expect({random32() & 32'hFFFF_F000} | A_JOB_FREQ, bad[i], "JOB_FREQ");
    end

    // sizes other than a word
    for (int r = 0; r < 6; r++) begin
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        expect_error(1'b0, regs[r], 3'(size), "sized");
        expect_error(1'b1, regs[r], 3'(size), "sized");
      end
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(1'b0, regs[r] + offset, 3'b010, "misaligned");
        expect_error(1'b1, regs[r] + offset, 3'b010, "misaligned");
      end
    end
    check_job_registers();

    // offsets outside the map, and writes of read-only registers
    bad[0] = 32'h018;
    bad[1] = 32'h01C;
    bad[2] = 32'h020;
    bad[3] = 32'h040;
    bad[4] = 32'h100;
    bad[5] = 32'h7FC;
    bad[6] = 32'h800;
    bad[7] = 32'hFFC;
    for (int i = 0; i < 8; i++) begin
      expect_error(1'b0, {random32() & 32'hFFFF_F000} | bad[i], 3'b010, "unmapped");
      expect_error(1'b1, {random32() & 32'hFFFF_F000} | bad[i], 3'b010, "unmapped");
    end
    expect_error(1'b1, A_ID, 3'b010, "ID");
    expect_error(1'b1, A_STATUS, 3'b010, "STATUS");
    expect_error(1'b1, A_TAG_LO, 3'b010, "TAG_LO");
    expect_error(1'b1, A_TAG_HI, 3'b010, "TAG_HI");
    reg_expect(A_ID, lanes == 32 ? 32'hCA7A_0120 : 32'hCA7A_0110, "ID after writes");
    reg_expect(A_TAG_LO, 32'h0, "TAG_LO after writes");
    reg_expect(A_TAG_HI, 32'h0, "TAG_HI after writes");
    check_job_registers();
    reg_expect(A_STATUS, 32'h0, "STATUS after failed transfers");

    // IDLE and BUSY with hsel, and an address phase while another subordinate holds hready low
    pipe_n = 0;
    pipe_set(0, 1'b1, A_JOB_CTRL, 2'b00, 32'h1100_1001);
    pipe_set(1, 1'b1, A_JOB_CTRL, 2'b01, 32'h1200_1001);
    pipe_set(2, 1'b1, A_JOB_FREQ, 2'b00, 32'h1357_9BDF);
    pipe_set(3, 1'b0, A_STATUS, 2'b01, 32'h0);
    ahb_pipeline();
    for (int i = 0; i < 4; i++)
      if (pipe_error[i] || pipe_waits[i] != 0)
        fail("IDLE or BUSY transfer did not get a zero-wait OKAY");
    @(posedge hclk);
    #1;
    master_busy = 1'b1;
    hready_low = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    ahb_haddr = A_JOB_CTRL;
    @(posedge hclk);
    #1;
    ahb_haddr = A_JOB_FREQ;
    ahb_hwdata = 32'h0BAD_0BAD;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = search_ctrl(8'h0B, 5'd3, 6'd3, 11'd3);
    hready_low = 1'b0;
    master_busy = 1'b0;
    hclk_cycles(2);
    check_job_registers();
    reg_expect(A_STATUS, 32'h0, "STATUS after IDLE, BUSY and stretched transfers");
    acq_cycles(100);
    if (rx_total != 0)
      fail("a report came from a transfer that was not accepted");

    // back to back: write then read the same register, a burst of reads, a transfer after an ERROR
    pipe_n = 0;
    pipe_set(0, 1'b1, A_JOB_FREQ, 2'b10, 32'h2468_ACE0);
    pipe_set(1, 1'b0, A_JOB_FREQ, 2'b10, 32'h0);
    pipe_set(2, 1'b0, A_ID, 2'b10, 32'h0);
    pipe_set(3, 1'b0, A_STATUS, 2'b11, 32'h0);
    pipe_set(4, 1'b0, A_JOB_FREQ, 2'b11, 32'h0);
    pipe_set(5, 1'b1, A_TAG_LO, 2'b11, 32'h0);
    pipe_set(6, 1'b1, A_JOB_FREQ, 2'b10, 32'h3579_BDF1);
    pipe_set(7, 1'b0, A_JOB_FREQ, 2'b10, 32'h0);
    ahb_pipeline();
    if (pipe_error[0] || pipe_error[1] || pipe_error[2] || pipe_error[3] || pipe_error[4] || pipe_error[6] ||
        pipe_error[7] || !pipe_error[5])
      fail("responses of the pipelined sequence are wrong");
    if (pipe_rdata[1] !== 32'h2468_ACE0 || pipe_rdata[4] !== 32'h2468_ACE0 || pipe_rdata[7] !== 32'h3579_BDF1)
      fail($sformatf("JOB_FREQ read back to back gives %08h %08h %08h", pipe_rdata[1], pipe_rdata[4],
                     pipe_rdata[7]));
    if (pipe_rdata[2] !== (lanes == 32 ? 32'hCA7A_0120 : 32'hCA7A_0110) || pipe_rdata[3] !== 32'h0)
      fail("burst read of ID and STATUS is wrong");
    shadow_freq = 32'h3579_BDF1;

    // searches with the limits of PRN and WINDOW; BUSY right after each job write
    bad[0] = {8'h01, 1'b0, 5'd4, 6'd1, 1'b0, 11'd0};
    bad[1] = {8'h02, 1'b1, 5'd31, 6'd32, 1'b0, 11'd2045};
    bad[2] = {8'h03, 1'b0, 5'd0, 6'd17, 1'b0, 11'd1023};
    for (int i = 0; i < 3; i++) begin
      reg_write(A_JOB_FREQ, random32());
      pipe_n = 0;
      pipe_set(0, 1'b1, A_JOB_CTRL, 2'b10, bad[i]);
      pipe_set(1, 1'b0, A_STATUS, 2'b10, 32'h0);
      pipe_set(2, 1'b0, A_JOB_CTRL, 2'b10, 32'h0);
      e = add_expected(E_INVALID, -1, 0, bad[i][31:24], bad[i][17:12], 1'b0, 1'b0);
      ahb_pipeline();
      if (pipe_error[0] || pipe_waits[0] > 24)
        fail($sformatf("job write: error %0d after %0d wait states", pipe_error[0], pipe_waits[0]));
      shadow_ctrl = bad[i];
      if (!pipe_rdata[1][S_BUSY])
        fail("BUSY is 0 right after a job write");
      if (pipe_rdata[2] !== bad[i])
        fail($sformatf("JOB_CTRL reads %08h after pushing %08h", pipe_rdata[2], bad[i]));
      wait_idle();
    end

    // PRN and WINDOW outside their ranges
    bad[0] = {8'h11, 1'b0, 5'd4, 6'd0, 1'b0, 11'd100};
    bad[1] = {8'h12, 1'b0, 5'd4, 6'd33, 1'b0, 11'd100};
    bad[2] = {8'h13, 1'b0, 5'd4, 6'd63, 1'b0, 11'd100};
    bad[3] = {8'h14, 1'b0, 5'd4, 6'd5, 1'b0, 11'd2046};
    bad[4] = {8'h15, 1'b0, 5'd4, 6'd5, 1'b0, 11'd2047};
    bad[5] = {8'h16, 1'b1, 5'd4, 6'd48, 1'b0, 11'd2046};
    rx_base = rx_total;
    for (int i = 0; i < 6; i++) begin
      job_write(random32(), bad[i]);
      if (!job_error || job_waits > 3)
        fail($sformatf("search job %08h: error %0d after %0d wait states", bad[i], job_error, job_waits));
      check_job_registers();
    end
    status_read(st);
    if (st[S_BUSY] || st[11:8] != 0)
      fail($sformatf("STATUS %08h after rejected jobs", st));
    acq_cycles(200);
    if (rx_total != rx_base)
      fail("a rejected job reported");

    // job FIFO full behind a held report port; once jobs stay queued COUNT follows each push
    ready_mode = 0;
    accepted = 0;
    count = 0;
    for (int i = 0; i < 20; i++) begin
      status_read(st);
      if (count > 0 && int'(st[11:8]) != count + 1)
        fail($sformatf("STATUS %08h: COUNT %0d after one more job on a stalled engine", st, count + 1));
      count = int'(st[11:8]);
      if (st[S_FULL])
        break;
      push_invalid(8'(8'h20 + i), 1'b0, 1'b0, 1'b0);
      accepted = accepted + 1;
      hclk_cycles(8);
      if (verbose)
        $display("%0.1f ns: %0d jobs pushed, STATUS %08h, rpt_valid %b", $realtime, accepted, st, rpt_valid);
    end
    status_read(st);
    if (!st[S_FULL] || st[11:8] != 8)
      fail($sformatf("STATUS %08h with the job FIFO full", st));
    if (accepted < 12)
      fail($sformatf("job FIFO full after %0d jobs with 4 reports buffered", accepted));
    ctrl = shadow_ctrl;
    push_invalid(8'h3E, 1'b0, 1'b0, 1'b1);
    if (!job_error)
      fail("job write to a full FIFO got OKAY");
    push_invalid(8'h3F, 1'b0, 1'b0, 1'b1);
    if (!job_error)
      fail("job write to a full FIFO got OKAY");
    reg_expect(A_JOB_CTRL, ctrl, "JOB_CTRL after writes to a full FIFO");
    ready_mode = 2;
    ready_pct = 50;
    wait_idle();

    // job FIFO full behind a capture that waits for the sample domain
    smp_reset_assert();
    hclk_cycles(10);
    status_read(st);
    ctrl = {8'h5A, 1'b1, 5'd9, 6'd0, 1'b1, 11'd2047};
    job_write(random32(), ctrl);
    if (job_error)
      fail("capture job with PRN 0 and WINDOW 2047 got ERROR");
    cap_busy = 1'b1;
    stream_started = 1'b0;
    stream_armed = 1'b0;
    accepted = 0;
    for (int i = 0; i < 12; i++) begin
      push_invalid(8'(8'h60 + i), 1'b0, 1'b0, 1'b1);
      if (job_error)
        break;
      accepted = accepted + 1;
    end
    status_read(st);
    if (!st[S_FULL] || st[11:8] != 8 || !st[S_BUSY] || st[S_CAPTURING] || st[S_VALID])
      fail($sformatf("STATUS %08h with a waiting capture and a full FIFO", st));
    if (accepted < 7)
      fail($sformatf("job FIFO full after %0d jobs", accepted + 1));
    wait_until(smp_rst_change + reset_hold_ns());
    smp_reset_release();
    seen = 1'b0;
    for (int i = 0; i < 60; i++) begin
      hclk_cycles(4);
      status_read(st);
      if (st[S_CAPTURING]) begin
        seen = 1'b1;
        break;
      end
    end
    if (!seen)
      fail("the capture did not start after smp_rst_n rose");
    smp_reset_pulse();
    ready_mode = 1;
    wait_idle();
    reg_expect(A_STATUS, 32'h0, "STATUS after the aborted capture");
    check_job_registers();
  endtask

  task automatic test_reset_hclk();
    int s;
    int j;
    start_bench(FAST_SMP_NS);
    load_case(0);
    j = case_searches[0];
    ready_mode = 1;

    // mid-capture after three job writes: the capture goes on, the searches behind it are lost
    capture_begin(0, s);
    push_model(0, 0, s, 8'h51, 1'b0);
    push_model(0, 1 % j, s, 8'h52, 1'b0);
    wait (stream_started);
    wait_until(stream_t0 + 20000.0 * smp_period);
    hreset_pulse(0);
    capture_wait(s);
    wait_idle();

    // mid-search after two job writes: the running search reports, the queued one is lost
    push_model(0, 2 % j, s, 8'h53, 1'b0);
    push_model(0, 3 % j, s, 8'h54, 1'b0);
    acq_cycles(1500);
    hreset_pulse(1);
    wait_idle();

    // mid-search after three job writes, then the FIFO takes a new job
    push_model(0, 4 % j, s, 8'h55, 1'b0);
    push_model(0, 0, s, 8'h56, 1'b0);
    push_model(0, 1 % j, s, 8'h57, 1'b0);
    acq_cycles(2500);
    hreset_pulse(1);
    push_model(0, 2 % j, s, 8'h58, 1'b0);
    wait_idle();

    // mid-report
    ready_mode = 0;
    push_model(0, 3 % j, s, 8'h59, 1'b0);
    wait_offered(3 * satellite_est);
    hreset_pulse(1);
    acq_cycles(40);
    ready_mode = 1;
    wait_idle();
    push_model(0, 4 % j, s, 8'h5A, 1'b0);
    wait_idle();
  endtask

  // a job write that may meet STATUS.ACQ_RESET just after the release
  task automatic push_invalid_retry(logic [7:0] tag, bit seq);
    for (int i = 0; i < 20; i++) begin
      push_invalid(tag, seq, 1'b0, 1'b1);
      if (!job_error)
        return;
      if (xfer_addr_edge - acq_rst_change > 6.0 * hclk_period)
        fail($sformatf("job write got ERROR %0.1f ns after acq_rst_n rose", xfer_addr_edge - acq_rst_change));
    end
    fail("job write never accepted");
  endtask

  task automatic test_reset_acq();
    int s;
    int e;
    int w;
    real t;
    real t_assert;
    logic [31:0] st;
    logic [31:0] ctrl;
    start_bench(FAST_SMP_NS);
    load_case(0);

    // mid-report after three job writes
    ready_mode = 0;
    push_invalid(8'h61, 1'b0, 1'b0, 1'b0);
    push_invalid(8'h62, 1'b0, 1'b0, 1'b0);
    push_invalid(8'h63, 1'b0, 1'b0, 1'b0);
    wait_offered(2000);
    acq_cycles(20);
    #(3.3);
    t = $realtime;
    acq_reset_assert();
    hclk_cycles(8);
    status_read(st);
    ctrl = shadow_ctrl;
    push_invalid(8'h64, 1'b0, 1'b0, 1'b1);
    if (!job_error)
      fail("job write got OKAY while the acq domain is in reset");
    reg_expect(A_JOB_CTRL, ctrl, "JOB_CTRL after a job write in acq reset");
    wait_until(t + reset_hold_ns());
    acq_reset_release(1'b0);
    ready_mode = 1;
    push_invalid_retry(8'h65, 1'b0);
    push_invalid(8'h66, 1'b0, 1'b0, 1'b0);
    wait_idle();

    // engine idle after two job writes
    acq_reset_pulse(1'b0);
    push_invalid_retry(8'h67, 1'b0);
    wait_idle();

    // mid-capture: aborted, the queued search lost, the tag cleared
    load_systime(random36());
    capture_begin(0, s);
    push_model(0, 0, s, 8'h68, 1'b0);
    wait (stream_started);
    wait_until(stream_t0 + 5000.0 * smp_period);
    acq_reset_pulse(1'b1);
    hclk_cycles(50);
    reg_expect(A_TAG_LO, 32'h0, "TAG_LO after acq_rst_n");
    reg_expect(A_TAG_HI, 32'h0, "TAG_HI after acq_rst_n");
    wait_idle();
    reg_expect(A_STATUS, 32'h0, "STATUS after acq_rst_n in a capture");

    // the st_valid of the first cycle after the reset sets the next tag
    capture_begin(0, s);
    push_model(0, 0, s, 8'h69, 1'b0);
    capture_wait(s);
    wait_idle();

    // mid-search: lost, and the snapshot with it
    push_model(0, 1 % case_searches[0], s, 8'h6A, 1'b0);
    acq_cycles(1500);
    acq_reset_pulse(1'b1);
    push_invalid_retry(8'h6B, 1'b0);
    wait_idle();

    // acq_rst_n in each hclk cycle of a job write
    push_invalid(8'h6C, 1'b0, 1'b0, 1'b0);
    w = job_waits;
    wait_idle();
    for (int k = 0; k <= w + 2; k++) begin
      logic [31:0] previous;
      previous = shadow_ctrl;
      ctrl = search_ctrl(8'(8'h80 + k), 5'(below(32)), 6'(1 + below(32)), 11'(below(2046)));
      reg_write(A_JOB_FREQ, random32());
      e = add_expected(E_INVALID, -1, 0, ctrl[31:24], ctrl[17:12], 1'b0, 1'b1);
      t_assert = 0.0;
      fork
        begin
          @(posedge hclk);
          #1;
          job_ctrl_write_now(ctrl);
        end
        begin
          @(posedge hclk);
          repeat (k) @(posedge hclk);
          #((k % 2) ? 4.1 : 13.3);
          t_assert = $realtime;
          acq_reset_assert();
        end
      join
      if (verbose)
        $display("%0.1f ns: acq_rst_n in hclk cycle %0d of a job write: error %0d after %0d wait states, reported %0d",
                 $realtime, k, job_error, job_waits, exp_done[e]);
      if (!job_error && t_assert < xfer_addr_edge + hclk_period)
        fail($sformatf("job write got OKAY though acq_rst_n fell in hclk cycle %0d, before the job could cross", k));
      if (job_error && exp_done[e])
        fail($sformatf("job write got ERROR but its job reported (acq_rst_n in hclk cycle %0d)", k));
      wait_until(t_assert + reset_hold_ns());
      acq_reset_release(1'b0);
      reg_expect(A_JOB_CTRL, job_error ? previous : ctrl, "JOB_CTRL after a job write met acq_rst_n");
      push_invalid_retry(8'(8'hC0 + k), 1'b0);
      wait_idle();
    end
  endtask

  task automatic test_reset_smp();
    int s;
    int j;
    real t;
    logic [31:0] st;
    start_bench(FAST_SMP_NS);
    load_case(0);
    j = case_searches[0];
    ready_mode = 1;

    // a capture due in smp_rst_n waits for its end
    t = $realtime;
    smp_reset_assert();
    hclk_cycles(8);
    status_read(st);
    capture_push(0, s);
    push_model(0, 0, s, 8'h71, 1'b0);
    wait_until(t + reset_hold_ns());
    acq_cycles(600);
    status_read(st);
    if (st[S_CAPTURING] || st[S_VALID] || !st[S_BUSY] || !st[S_SMP_RESET])
      fail($sformatf("STATUS %08h with a capture waiting for smp_rst_n", st));

    // the first smp_clk edge after the release takes sample 0
    @(posedge smp_clk);
    stream_arm(0, $realtime + smp_period - 0.5);
    #1;
    smp_rst_n = 1'b1;
    smp_rst_change = $realtime;
    capture_wait(s);
    wait_idle();

    // mid-search after three job writes: nothing changes
    push_model(0, 1 % j, s, 8'h72, 1'b0);
    push_model(0, 2 % j, s, 8'h73, 1'b0);
    push_model(0, 3 % j, s, 8'h74, 1'b0);
    acq_cycles(1500);
    smp_reset_pulse();
    hclk_cycles(10);
    status_read(st);
    if (!st[S_VALID])
      fail("SNAP_VALID fell with smp_rst_n");
    wait_idle();

    // mid-report after two job writes
    ready_mode = 0;
    push_model(0, 4 % j, s, 8'h75, 1'b0);
    push_model(0, 0, s, 8'h76, 1'b0);
    wait_offered(3 * satellite_est);
    smp_reset_pulse();
    acq_cycles(30);
    ready_mode = 1;
    wait_idle();

    // mid-capture: aborted, SNAP_VALID stays 0 and the search behind it finds no snapshot
    capture_begin(0, s);
    push_invalid(8'h77, seq_now, 1'b0, 1'b0);
    wait (stream_started);
    wait_until(stream_t0 + 8000.0 * smp_period);
    smp_reset_pulse();
    wait_idle();
    status_read(st);
    if (st[S_VALID] || st[S_CAPTURING] || st[S_SEQ] != seq_now)
      fail($sformatf("STATUS %08h after a capture aborted by smp_rst_n", st));
    push_invalid(8'h78, seq_now, 1'b0, 1'b0);
    wait_idle();
    acq_cycles(200);
    status_read(st);
    if (st[S_VALID])
      fail("SNAP_VALID rose after an aborted capture");
  endtask

  // assert the three resets together, staggered or nested, each released on its own clock
  task automatic reset_combination(int mode);
    int order [0:2];
    real asserted [0:2];
    int first;
    first = below(3);
    order[0] = first;
    order[1] = (first + 1 + below(2)) % 3;
    order[2] = 3 - order[0] - order[1];
    soften_pending();
    for (int i = 0; i < 3; i++) begin
      asserted[order[i]] = $realtime;
      case (order[i])
        0: acq_reset_assert();
        1: hreset_assert(MAX_EXP);
        default: smp_reset_assert();
      endcase
      if (mode == 1)
        #(below(400) + 0.3);
      else if (mode == 2)
        #(below(100) + 0.7);
    end
    for (int i = 0; i < 3; i++) begin
      int r;
      r = (mode == 2) ? order[2 - i] : (mode == 0 ? (first + i) % 3 : order[i]);
      wait_until(asserted[r] + reset_hold_ns() + ((mode == 1) ? real'(below(300)) : 0.0));
      case (r)
        0: acq_reset_release(1'b1);
        1: hreset_release();
        default: smp_reset_release();
      endcase
    end
  endtask

  task automatic test_reset_all();
    real t;
    bit write_aborted;
    bit write_error;
    int steps;
    int s;
    int w;
    int tag;
    int e;
    int rx_base;
    logic [31:0] st;
    logic [31:0] ctrl;
    start_bench(FAST_SMP_NS);
    load_case(1);
    tag = 1;

    // random traffic, then all three resets at a random cycle
    for (int round = 0; round < 3; round++) begin
      ready_mode = 2;
      ready_pct = 50;
      steps = 3 + below(6);
      for (int i = 0; i < steps; i++) begin
        case (below(5))
          0, 1: begin
            push_invalid(8'(tag), seq_now, 1'b0, 1'b0);
            tag = tag + 1;
          end
          2: status_read(st);
          3: reg_write(A_JOB_FREQ, random32());
          default: begin
            if (below(2) == 0)
              capture_push(1, s);
            else
              acq_cycles(below(500));
          end
        endcase
      end
      acq_cycles(below(3000));
      if (verbose)
        $display("%0.1f ns: reset combination %0d", $realtime, round);
      reset_combination(round);
      ready_mode = 1;
      hclk_cycles(10);
      wait_idle();
      reg_expect(A_STATUS, 32'h0, "STATUS after the resets");
      reg_expect(A_TAG_LO, 32'h0, "TAG_LO after the resets");
      reg_expect(A_TAG_HI, 32'h0, "TAG_HI after the resets");
      if (rpt_valid !== 1'b0)
        fail("rpt_valid after the resets");
      push_invalid(8'(tag), 1'b0, 1'b0, 1'b0);
      tag = tag + 1;
      wait_idle();
    end

    // hresetn in each hclk cycle of a job write
    if (verbose)
      $display("%0.1f ns: hresetn in a job write", $realtime);
    push_invalid(8'(tag), 1'b0, 1'b0, 1'b0);
    tag = tag + 1;
    w = job_waits;
    wait_idle();
    for (int k = 0; k <= w + 2; k++) begin
      ctrl = search_ctrl(8'(tag), 5'(below(32)), 6'(1 + below(32)), 11'(below(2046)));
      tag = tag + 1;
      reg_write(A_JOB_FREQ, random32());
      e = add_expected(E_INVALID, -1, 0, ctrl[31:24], ctrl[17:12], 1'b0, 1'b1);
      fork
        begin
          @(posedge hclk);
          #1;
          job_ctrl_write_now(ctrl);
          write_aborted = xfer_aborted;
          write_error = job_error;
        end
        begin
          @(posedge hclk);
          repeat (k) @(posedge hclk);
          #((k % 2) ? 15.2 : 2.6);
          hreset_assert(MAX_EXP);
          wait_until($realtime + reset_hold_ns());
          hreset_release();
        end
      join
      if (verbose)
        $display("%0.1f ns: hresetn in hclk cycle %0d of a job write, aborted %0d error %0d, reported %0d",
                 $realtime, k, write_aborted, write_error, exp_done[e]);
      push_invalid(8'(tag), 1'b0, 1'b0, 1'b0);
      tag = tag + 1;
      wait_idle();
    end

    // hresetn released while acq_rst_n is still low, with a job write in the first hclk cycle
    // after hresetn rises, and acq_rst_n released in each half acq_clk cycle after it: a write
    // refused with ERROR leaves no job behind, and BUSY falls once nothing is owed
    for (int k = 0; k < 10; k++) begin
      if (verbose)
        $display("%0.1f ns: job write after hresetn, acq_rst_n released %0d half cycles later", $realtime, k);
      hreset_assert(MAX_EXP);
      acq_cycles(3);
      t = $realtime;
      acq_reset_assert();
      wait_until(t + reset_hold_ns());
      ctrl = search_ctrl(8'(tag), 5'(below(32)), 6'(1 + below(32)), 11'(below(2046)));
      tag = tag + 1;
      e = add_expected(E_INVALID, -1, 0, ctrl[31:24], ctrl[17:12], 1'b0, 1'b0);
      fork
        begin
          @(posedge hclk);
          #1;
          hresetn = 1'b1;
          job_ctrl_write_now(ctrl);
          settle_expected(e);
        end
        begin
          @(posedge hclk);
          #(1.0 + 0.5 * real'(k) * acq_period);
          acq_reset_release(1'b1);
        end
      join
      if (verbose)
        $display("%0.1f ns: job write after hresetn: error %0d, reported %0d", $realtime, job_error, exp_done[e]);
      wait_idle();
    end

    // acq_rst_n in each acq_clk cycle after a report is taken
    for (int k = 0; k < 6; k++) begin
      if (verbose)
        $display("%0.1f ns: acq_rst_n %0d cycles after a report", $realtime, k);
      rx_base = rx_total;
      push_invalid(8'(tag), 1'b0, 1'b0, 1'b0);
      tag = tag + 1;
      wait_rx(rx_base + 1, 2000);
      if (k > 0)
        acq_cycles(k - 1);
      #(2.2);
      acq_reset_pulse(1'b1);
      wait_idle();
      push_invalid_retry(8'(tag), 1'b0);
      tag = tag + 1;
      wait_idle();
    end

    // smp_rst_n at points spread over a capture's start
    for (int k = 0; k < 6; k++) begin
      capture_begin(1, s);
      wait (stream_started);
      wait_until(stream_t0 + (2 + 8 * k) * smp_period + 3.1);
      smp_reset_pulse();
      smp_cycles(300);
      smp_reset_pulse();
      wait_idle();
      status_read(st);
      if (st[S_VALID] || st[S_CAPTURING])
        fail($sformatf("STATUS %08h after aborted captures", st));
    end

    // st_valid is ignored in reset and the count restarts from 0
    t = $realtime;
    acq_reset_assert();
    repeat (5) begin
      load_systime(random36() | 36'h8_0000_0000);
      acq_cycles(3);
    end
    wait_until(t + reset_hold_ns());
    acq_reset_release(1'b0);
    acq_cycles(400 + below(400));

    // normal operation again
    capture_begin(1, s);
    push_model(1, 0, s, 8'hF0, 1'b0);
    push_model(1, 1 % case_searches[1], s, 8'hF1, 1'b0);
    capture_wait(s);
    wait_idle();
  endtask

  // st_valid high with a new st_time in every cycle around a capture's start
  task automatic test_systime();
    int s;
    start_bench(FAST_SMP_NS);
    load_case(0);
    ready_mode = 1;
    fork
      capture_begin(0, s);
      begin
        @(posedge acq_clk);
        #1;
        st_valid = 1'b1;
        repeat (240) begin
          st_time = random36();
          @(posedge acq_clk);
          #1;
        end
        st_valid = 1'b0;
      end
    join
    push_model(0, 0, s, 8'h91, 1'b0);
    capture_wait(s);
    wait_idle();
  endtask

  task automatic test_ordering();
    int a;
    int b;
    int k;
    bit stuck;
    real t;
    real release_time;
    logic [31:0] st;
    start_bench(26.0);
    load_case(0);
    load_case(1);
    ready_mode = 1;
    capture_begin(0, a);
    capture_wait(a);

    // old-snapshot searches until one stays queued behind the held report port
    ready_mode = 0;
    k = 0;
    forever begin
      push_model(0, k % case_searches[0], a, 8'(8'hA0 + k), 1'b0);
      k = k + 1;
      t = $realtime;
      stuck = 1'b1;
      while ($realtime - t < 3.0 * satellite_est * acq_period) begin
        hclk_cycles(64);
        status_read(st);
        if (st[11:8] == 0) begin
          stuck = 1'b0;
          break;
        end
      end
      if (stuck)
        break;
      if (k > 10)
        fail("the engine never stalled with rpt_ready low");
    end
    note($sformatf("search %0d waits for a grid", k));

    // the capture and two new-snapshot searches queue behind it
    capture_push(1, b);
    push_model(1, 0, b, 8'hB0, 1'b0);
    push_model(1, 1 % case_searches[1], b, 8'hB1, 1'b0);
    acq_cycles(2000);
    status_read(st);
    if (st[11:8] != 4 || !st[S_VALID] || st[S_CAPTURING] || st[S_SEQ] != seq_now)
      fail($sformatf("STATUS %08h: the capture did not wait for the searches before it", st));

    // the waiting search reads the old snapshot for one satellite, then the capture runs
    @(posedge acq_clk);
    #1;
    release_time = $realtime;
    ready_mode = 1;
    rpt_ready = 1'b1;
    stream_arm(1, release_time + real'((128 / lanes) * 1024 - 8) * acq_period);
    capture_wait(b);
    wait_idle();
  endtask

  // watchdog
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
  end

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    test_name = name;
    if ($value$plusargs("seed=%d", seed))
      rng = rng ^ (32'(seed) * 32'h9E37_79B9);
    if (rng == 0)
      rng = 32'h1;
    void'($value$plusargs("period_ns=%f", acq_period));
    void'($value$plusargs("cases=%s", case_dir));
    verbose = $test$plusargs("verbose");
    for (int i = 0; i < stamp_count; i++) begin
      stamp[i] = 36'h0;
      stamp_next[i] = 36'h0;
      stamp_ok[i] = 1'b0;
    end
    for (int c = 0; c < 3; c++) begin
      case_searches[c] = 0;
    end
    if (test_name == "workload")
      watchdog_ns = 8.0e6;
    else if (test_name == "ordering")
      watchdog_ns = 7.0e6;
    if (test_name == "workload")
      test_workload();
    else if (test_name == "edges")
      test_edges();
    else if (test_name == "backpressure")
      test_backpressure();
    else if (test_name == "registers")
      test_registers();
    else if (test_name == "reset_hclk")
      test_reset_hclk();
    else if (test_name == "reset_acq")
      test_reset_acq();
    else if (test_name == "reset_smp")
      test_reset_smp();
    else if (test_name == "reset_all")
      test_reset_all();
    else if (test_name == "saturate")
      test_saturate();
    else if (test_name == "ordering")
      test_ordering();
    else if (test_name == "systime")
      test_systime();
    else
      fail($sformatf("unknown test %s", test_name));
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
