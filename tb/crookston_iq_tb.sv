// ============================================================================
// crookston_iq_tb.sv : self-checking testbench with scheduler reference model
// ============================================================================

`timescale 1ns/1ps

module crookston_iq_tb;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int CREDITS      = 80;
  localparam int TAGS         = 512;
  localparam int ARCH_TAGS    = 32;
  localparam int MAX_OPS      = 65536;
  localparam int NONE         = -1;
  localparam int NEVER        = 1000000000;
  localparam int TAG_GUARD    = 16;
  localparam int ROB_WINDOW   = 200;
  localparam int MAX_WAIT     = 4;
  localparam int CREDIT_DUE   = 5;
  localparam int GATE_DELAY   = 100000;
  localparam int LOG          = 512;
  localparam int READ_RING    = 18;
  localparam real COUNT_NS    = 4.5;
  localparam real RING_NS     = 10.0;
  localparam real WRITE_NS    = 180.0;
  localparam real RESET_NS    = 220.0;
  localparam real CORE_NS     = 165.0;
  localparam real FOREVER_NS  = 1.0e15;

  localparam int ST_QUEUED    = 0;
  localparam int ST_WAIT      = 1;
  localparam int ST_GRANTED   = 2;
  localparam int ST_ISSUED    = 3;
  localparam int ST_FLUSHED   = 4;

  localparam int HIT          = 1;
  localparam int MISS         = 2;
  localparam int CONFLICT     = 3;

  localparam int ACT_PASS     = 0;
  localparam int ACT_WRITE    = 1;
  localparam int ACT_READ     = 2;

  localparam logic [15:0] RING_ID      = 16'h1C9A;
  localparam int          SPEC_DEFAULT = 8;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk             = 1'b0;
  logic         ring_clk        = 1'b0;
  logic         rst_n           = 1'b0;
  logic         ring_rst_n      = 1'b0;
  logic         test_mode       = 1'b0;
  logic         scan_en         = 1'b0;
  logic         scan_clk_0      = 1'b0;
  logic         scan_clk_1      = 1'b0;
  logic         scan_clk_2      = 1'b0;
  logic         scan_clk_3      = 1'b0;
  logic [15:0]  scan_in         = '0;
  wire  [15:0]  scan_out;
  logic [3:0]   disp_valid      = '0;
  logic [109:0] disp_uop_0      = '0;
  logic [109:0] disp_uop_1      = '0;
  logic [109:0] disp_uop_2      = '0;
  logic [109:0] disp_uop_3      = '0;
  logic         disp_link_up    = 1'b0;
  wire  [2:0]   disp_credit;
  logic         flush_valid     = 1'b0;
  logic [8:0]   flush_rob       = '0;
  logic [1:0]   load_wake_valid = '0;
  logic [8:0]   load_wake_tag_0 = '0;
  logic [8:0]   load_wake_tag_1 = '0;
  logic [1:0]   load_status_0   = '0;
  logic [1:0]   load_status_1   = '0;
  wire  [3:0]   issue_valid;
  wire  [109:0] issue_uop_0;
  wire  [109:0] issue_uop_1;
  wire  [109:0] issue_uop_2;
  wire  [109:0] issue_uop_3;
  wire  [1:0]   issue_load_spec;
  wire          issue_load_shift;
  logic         ring_in_valid   = 1'b0;
  logic [15:0]  ring_in_data    = '0;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;

  crookston_iq dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_clk_0       (scan_clk_0),
    .scan_clk_1       (scan_clk_1),
    .scan_clk_2       (scan_clk_2),
    .scan_clk_3       (scan_clk_3),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .disp_valid       (disp_valid),
    .disp_uop_0       (disp_uop_0),
    .disp_uop_1       (disp_uop_1),
    .disp_uop_2       (disp_uop_2),
    .disp_uop_3       (disp_uop_3),
    .disp_link_up     (disp_link_up),
    .disp_credit      (disp_credit),
    .flush_valid      (flush_valid),
    .flush_rob        (flush_rob),
    .load_wake_valid  (load_wake_valid),
    .load_wake_tag_0  (load_wake_tag_0),
    .load_wake_tag_1  (load_wake_tag_1),
    .load_status_0    (load_status_0),
    .load_status_1    (load_status_1),
    .issue_valid      (issue_valid),
    .issue_uop_0      (issue_uop_0),
    .issue_uop_1      (issue_uop_1),
    .issue_uop_2      (issue_uop_2),
    .issue_uop_3      (issue_uop_3),
    .issue_load_spec  (issue_load_spec),
    .issue_load_shift (issue_load_shift),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns   = 1.111;
  bit  clk_on      = 1'b1;
  bit  ring_clk_on = 1'b1;

  // Each clock stops low once its enable falls
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clk_on || clk) clk = ~clk;
    end
  end

  // The ring clock starts at an odd offset so that its edges drift across the core clock.
  initial begin
    #3.37;
    forever begin
      #(RING_NS / 2.0);
      if (ring_clk_on || ring_clk) ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Random numbers and failure
  // ==========================================================================

  // Own generator, so that the stimulus does not move when $urandom is reseeded
  longint unsigned rng_state = 64'h9E3779B97F4A7C15;
  bit              failed    = 1'b0;
  bit              started   = 1'b0;
  int              cyc       = 0;
  int              rcyc      = 0;
  int              max_cycles = 20000;
  event            ev_step;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int rnd_range(int lo, int hi);
    int unsigned span = $unsigned(hi - lo + 1);
    return lo + int'(rnd() % span);
  endfunction

  function automatic bit chance(int percent);
    return (rnd() % 100) < $unsigned(percent);
  endfunction

  function automatic void fail(string why);
    if (!failed) begin
      $display("BENCH FAIL %s (cycle %0d, ring cycle %0d, %0.3f ns)", why, cyc, rcyc, $realtime);
      failed = 1'b1;
    end
    $finish;
  endfunction

  function automatic bit rob_younger(logic [8:0] a, logic [8:0] b);
    if (a[8] == b[8]) return a[7:0] > b[7:0];
    return a[7:0] < b[7:0];
  endfunction

  // ==========================================================================
  // Micro-op record
  // ==========================================================================

  class Op;
    int           id;
    int           port;
    int           lat;
    bit           dest_valid;
    int           dep [3];
    int           min_cycle;
    bit           exact;
    bit           new_group;
    int           force_status;
    int           wake_delay;
    int           wake_pipe;
    bit           wake_early;
    int           want_slot;
    int           want_dest;
    int           name_op [3];
    int           name_tag [3];
    bit           newest_tag;
    int           plan_bcast;
    logic [56:0]  info;

    bit           dispatched;
    int           disp_cycle;
    int           slot;
    logic [8:0]   rob;
    logic [8:0]   dest;
    logic [8:0]   src [3];
    bit           src_ready [3];
    int           src_op [3];
    bit           src_woken [3];
    logic [11:0]  src_vec [3];
    logic [109:0] uop;

    int           state;
    int           grant_cycle;
    int           first_grant;
    int           first_bcast;
    logic [11:0]  first_vec;
    logic [11:0]  vec;
    int           own_slot;
    bit           own_done;
    bit           allow_spec;
    bit           allow_plain;
    int           spec;
    bit           shift;
    int           block_start;
    int           free_cycle;
    bit           flushed;
    bit           lost;
    int           appear_count;
    int           issue_cycle;
    int           status;
    int           status_cycle;
    int           wake_cycle;
    bit           needs_wake;
    int           finish_cycle;
    bit           tag_released;

    function new();
      id           = NONE;
      port         = 0;
      lat          = 0;
      dest_valid   = 1'b1;
      for (int s = 0; s < 3; s++) begin
        dep[s]       = NONE;
        src[s]       = '0;
        src_ready[s] = 1'b1;
        src_op[s]    = NONE;
        src_woken[s] = 1'b0;
        src_vec[s]   = '0;
        name_op[s]   = NONE;
        name_tag[s]  = NONE;
      end
      min_cycle    = 0;
      exact        = 1'b0;
      new_group    = 1'b0;
      force_status = 0;
      wake_delay   = NONE;
      wake_pipe    = NONE;
      wake_early   = 1'b0;
      want_slot    = NONE;
      want_dest    = NONE;
      newest_tag   = 1'b0;
      plan_bcast   = NONE;
      info         = '0;
      dispatched   = 1'b0;
      disp_cycle   = NONE;
      slot         = NONE;
      rob          = '0;
      dest         = '0;
      uop          = '0;
      state        = ST_QUEUED;
      grant_cycle  = NONE;
      first_grant  = NONE;
      first_bcast  = NONE;
      first_vec    = '0;
      vec          = '0;
      own_slot     = NONE;
      own_done     = 1'b0;
      allow_spec   = 1'b0;
      allow_plain  = 1'b0;
      spec         = NONE;
      shift        = 1'b0;
      block_start  = NONE;
      free_cycle   = NEVER;
      flushed      = 1'b0;
      lost         = 1'b0;
      appear_count = 0;
      issue_cycle  = NONE;
      status       = 0;
      status_cycle = NONE;
      wake_cycle   = NONE;
      needs_wake   = 1'b0;
      finish_cycle = NEVER;
      tag_released = 1'b0;
    endfunction
  endclass

  Op  ops [MAX_OPS];
  int op_count = 0;
  int gen_q [$];

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Core reset and link
  int  rst_x            = 0;
  int  rst_y            = NEVER;
  bit  core_was_running = 1'b0;
  bit  core_reset_req   = 1'b0;
  bit  core_release_req = 1'b0;
  bit  junk_in_reset    = 1'b0;
  bit  link_up_want     = 1'b1;
  int  link_delay       = 0;
  int  link_from        = NEVER;
  int  burst_from       = NEVER;

  // Rename
  int          credits_held    = 0;
  int          credit_incoming = 0;
  logic [8:0]  next_rob        = 9'd0;
  int          free_tags [$];
  logic [8:0]  arch_tags [ARCH_TAGS];
  bit          rtag_ready [TAGS];
  int          ready_next [$];
  int          tag_holders [$];
  int          rob_q [$];
  int          outstanding [$];
  bit          random_slots    = 1'b0;
  bit          junk_idle       = 1'b0;
  int          dispatched_now [$];
  int          max_outstanding = 0;

  // Flush request from the test program
  bit          flush_req       = 1'b0;
  int          flush_req_op    = NONE;
  bit          flush_req_raw   = 1'b0;
  logic [8:0]  flush_req_rob   = '0;
  bit          flush_now       = 1'b0;
  bit          flush_storm     = 1'b0;
  int          flush_plan_cycle = NEVER;
  logic [8:0]  flush_plan_rob  = '0;
  logic [8:0]  flush_now_rob   = '0;

  // Load pipeline
  typedef struct packed {
    int cycle;
    int op;
  } wake_t;

  int          hit_pct         = 80;
  int          miss_pct        = 12;
  int          lp_op [2][8];
  wake_t       wake_q [$];
  int          status_now [2];
  int          status_op_now [2];
  int          wake_tag_now [$];

  // Scheduler model
  typedef struct packed {
    int          cycle;
    int          op;
    logic [8:0]  tag;
    logic [11:0] vec;
    logic        load;
  } broadcast_t;

  int          live [$];
  bit          tag_valid [TAGS];
  logic [11:0] tag_vec [TAGS];
  broadcast_t  bq [$];
  bit          resv [4][16];
  int          pred [8][4];
  bit          pred_opt [8][4];
  int          level_cur       = 0;
  int          thr_core        = SPEC_DEFAULT;
  int          amb_value [$];
  real         amb_until [$];

  // Measured events
  int          issued_total    = 0;
  int          miss_total      = 0;
  int          flush_total     = 0;
  int          cancel_rd       = 0;
  int          cancel_al       = 0;
  int          max_block_wait  = 0;
  int          loads_spec      = 0;
  int          bus_slot [4][32];
  int          flushed_shown   = 0;
  int          loads_plain     = 0;
  int          kill_link       = 0;
  int          kill_di         = 0;
  int          kill_entry      = 0;
  int          kill_sel        = 0;
  int          kill_rd         = 0;
  int          kill_held       = 0;
  int          boundary_ops    = 0;
  int          last_flush_cycle = NEVER;
  logic [8:0]  last_flush_rob  = '0;
  int          zero_credit_run = 0;
  int          max_zero_credit_run = 0;

  // Credits owed: each is due CREDIT_DUE cycles after its free, kill or drop, served four a cycle
  int          due_count [64];
  int          due_backlog     = 0;
  longint      credits_seen    = 0;
  longint      credits_owed    = 0;

  // Ring
  typedef struct packed {
    logic        valid;
    logic [15:0] data;
  } word_t;

  int          rrst_x           = 0;
  int          rrst_y           = NEVER;
  bit          ring_was_running = 1'b0;
  bit          ring_reset_req   = 1'b0;
  bit          ring_release_req = 1'b0;
  bit          ring_junk        = 1'b0;
  word_t       ring_q [$];
  word_t       ring_force [$];
  bit          rexp_valid [4];
  logic [15:0] rexp_data [4];
  int          rexp_kind [4];
  bit          pkt_active       = 1'b0;
  int          pkt_action       = ACT_PASS;
  logic [7:0]  pkt_addr         = '0;
  logic [3:0]  spec_ring        = 4'(SPEC_DEFAULT);
  int          cancel_flushed   = 0;
  int          flushed_base     = 0;
  int          ghist [8][4];
  int          count_base [7];
  real         log_time [LOG];
  int          log_value [7][LOG];
  int          log_cancel_hi [LOG];
  int          read_order [7];
  int          reads_in_order   = 0;
  int          ring_reads_checked = 0;
  int          ring_words_checked = 0;
  logic [15:0] last_read_value  = '0;

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // Edges X+2 to Y+1 are in reset, for rst_n sampled low at X and high at Y and Y+1
  function automatic bit logic_runs(int n);
    if (rst_y != NEVER) return n >= rst_y + 2;
    return (n < rst_x + 2) && core_was_running;
  endfunction

  function automatic bit core_zero(int n);
    return (n >= rst_x + 3) && (n <= rst_y + 2);
  endfunction

  function automatic bit env_active(int n);
    return (rst_y != NEVER) && (n >= rst_y + 2);
  endfunction

  function automatic bit ring_runs(int r);
    if (rrst_y != NEVER) return r >= rrst_y + 2;
    return (r < rrst_x + 2) && ring_was_running;
  endfunction

  function automatic bit ring_zero(int r);
    return (r >= rrst_x + 3) && (r <= rrst_y + 2);
  endfunction

  // ==========================================================================
  // Speculation threshold seen by the core
  // ==========================================================================

  function automatic void threshold_change(int value, real expiry);
    amb_value.push_back(thr_core);
    amb_until.push_back(expiry);
    thr_core = value;
  endfunction

  function automatic void threshold_settle(real expiry);
    for (int i = 0; i < amb_until.size(); i++) begin
      if (amb_until[i] >= FOREVER_NS) amb_until[i] = expiry;
    end
  endfunction

  // The level is the counter register in the grant cycle. While a new threshold crosses
  // into the core, either value may decide. Bit 0: plain load allowed, bit 1: speculative.
  function automatic logic [1:0] spec_choices();
    logic [1:0] allowed = '0;
    real        now     = $realtime;
    for (int i = amb_until.size() - 1; i >= 0; i--) begin
      if (amb_until[i] < now) begin
        amb_until.delete(i);
        amb_value.delete(i);
      end
    end
    if (level_cur < thr_core) allowed[1] = 1'b1;
    else allowed[0] = 1'b1;
    foreach (amb_value[i]) begin
      if (level_cur < amb_value[i]) allowed[1] = 1'b1;
      else allowed[0] = 1'b1;
    end
    return allowed;
  endfunction

  // ==========================================================================
  // Operation builders
  // ==========================================================================

  function automatic int mk(int port, int lat, int d0 = NONE, int d1 = NONE, int d2 = NONE,
                            bit dest_valid = 1'b1);
    Op op = new();
    if (op_count >= MAX_OPS - 1) fail("operation table full");
    op.id         = op_count;
    op.port       = port;
    op.lat        = lat;
    op.dest_valid = dest_valid;
    op.dep[0]     = d0;
    op.dep[1]     = d1;
    op.dep[2]     = d2;
    op.info       = 57'({rnd(), rnd()});
    op.info[23:0] = 24'(op_count);
    ops[op_count] = op;
    gen_q.push_back(op_count);
    op_count++;
    return op.id;
  endfunction

  int recent [$];

  function automatic int mk_random(int load_pct, int dep_pct, int window);
    int port = rnd_range(0, 3);
    int lat;
    int deps [3];
    int sources = rnd_range(0, 3);
    int id;
    int pick;
    if (port >= 2 && chance(load_pct)) lat = 3;
    else begin
      pick = rnd_range(0, 9);
      lat = (pick < 6) ? 0 : (pick < 8) ? 1 : 2;
    end
    for (int s = 0; s < 3; s++) begin
      deps[s] = NONE;
      if (s < sources && recent.size() > 0 && chance(dep_pct)) begin
        deps[s] = recent[rnd_range(0, recent.size() - 1)];
      end
    end
    id = mk(port, lat, deps[0], deps[1], deps[2], (lat == 3) ? 1'b1 : chance(90));
    ops[id].newest_tag = ops[id].info[56];
    if (ops[id].dest_valid) begin
      recent.push_back(id);
      if (recent.size() > window) void'(recent.pop_front());
    end
    return id;
  endfunction

  function automatic string describe(logic [109:0] uop);
    return $sformatf("op %0d (rob %0d port %0d lat %0d dest %0d)", uop[76:53], uop[48:40], uop[50:49],
                     uop[52:51], uop[38:30]);
  endfunction

  // ==========================================================================
  // Rename side
  // ==========================================================================

  function automatic void rename_init();
    int order [TAGS];
    int j;
    int t;
    for (int i = 0; i < TAGS; i++) order[i] = i;
    for (int i = TAGS - 1; i > 0; i--) begin
      j = rnd_range(0, i);
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    free_tags.delete();
    for (int i = 0; i < TAGS; i++) begin
      if (i < ARCH_TAGS) arch_tags[i] = 9'(order[i]);
      else free_tags.push_back(order[i]);
      rtag_ready[i] = 1'b0;
    end
    for (int i = 0; i < ARCH_TAGS; i++) rtag_ready[arch_tags[i]] = 1'b1;
    tag_holders.delete();
    rob_q.delete();
    outstanding.delete();
    ready_next.delete();
  endfunction

  function automatic void finish(Op op, int n);
    if (op.finish_cycle == NEVER || n > op.finish_cycle) op.finish_cycle = n;
  endfunction

  function automatic int rob_span();
    Op oldest;
    if (rob_q.size() == 0) return 0;
    oldest = ops[rob_q[0]];
    return int'(9'(next_rob - oldest.rob));
  endfunction

  // The tag field of an unused source is free. Besides architectural tags it names tag 0, the op's own
  // destination or the destination of a recent op, which later broadcasts must leave ready.
  function automatic logic [8:0] unused_tag(Op op, int s, int unsigned pick);
    int recent_holders = (tag_holders.size() < 8) ? tag_holders.size() : 8;
    if (op.name_op[s] != NONE) return ops[op.name_op[s]].dest;
    if (op.name_tag[s] != NONE) return 9'(op.name_tag[s]);
    case ((pick >> 8) % 8)
      0: return 9'd0;
      1: if (op.dest_valid) return op.dest;
      2, 3: if (recent_holders > 0) return ops[tag_holders[tag_holders.size() - 1 - (pick >> 12) % recent_holders]].dest;
      default: ;
    endcase
    return arch_tags[pick % ARCH_TAGS];
  endfunction

  function automatic void dispatch_op(Op op, int n);
    int d;
    Op  producer;
    op.dispatched = 1'b1;
    op.disp_cycle = n;
    op.rob        = next_rob;
    next_rob      = next_rob + 9'd1;

    // destination, the oldest free tag or the one freed last
    if (op.dest_valid) begin
      op.dest = 9'(op.newest_tag ? free_tags[free_tags.size() - 1] : free_tags[0]);
      foreach (free_tags[i]) begin
        if (free_tags[i] == op.want_dest) begin
          op.dest = 9'(op.want_dest);
          free_tags.delete(i);
          break;
        end
      end
      if (op.dest != op.want_dest) begin
        if (op.newest_tag) void'(free_tags.pop_back());
        else void'(free_tags.pop_front());
      end
      rtag_ready[op.dest] = 1'b0;
      tag_holders.push_back(op.id);
    end else begin
      op.dest = 9'(rnd());
    end

    // sources
    for (int s = 0; s < 3; s++) begin
      d = op.dep[s];
      op.src_op[s]    = NONE;
      op.src_ready[s] = 1'b1;
      op.src_woken[s] = 1'b0;
      op.src_vec[s]   = '0;
      op.src[s]       = unused_tag(op, s, rnd());
      if (d != NONE) begin
        producer = ops[d];
        if (producer.dispatched && !producer.flushed && producer.dest_valid && !producer.tag_released) begin
          op.src[s] = producer.dest;
          op.src_ready[s] = rtag_ready[producer.dest];
          op.src_op[s] = d;
        end
      end
    end
    op.uop = '0;
    op.uop[8:0]     = op.src[0];
    op.uop[17:9]    = op.src[1];
    op.uop[26:18]   = op.src[2];
    op.uop[27]      = op.src_ready[0];
    op.uop[28]      = op.src_ready[1];
    op.uop[29]      = op.src_ready[2];
    op.uop[38:30]   = op.dest;
    op.uop[39]      = op.dest_valid;
    op.uop[48:40]   = op.rob;
    op.uop[50:49]   = 2'(op.port);
    op.uop[52:51]   = 2'(op.lat);
    op.uop[109:53]  = op.info;
    rob_q.push_back(op.id);
    outstanding.push_back(op.id);
    dispatched_now.push_back(op.id);
  endfunction

  // ==========================================================================
  // Scheduler model
  // ==========================================================================

  // Each source keeps its own readiness and vector. tag_valid and tag_vec hold the last broadcast of each tag,
  // which a source takes when it enters and rename does not yet show the tag ready.
  function automatic bit op_ready(Op op);
    for (int s = 0; s < 3; s++) begin
      if (!op.src_ready[s] && !op.src_woken[s]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [11:0] op_vector(Op op);
    logic [11:0] v = '0;
    for (int s = 0; s < 3; s++) v |= op.src_vec[s];
    return v;
  endfunction

  // Frees before the release of a reset are lost with it
  function automatic void credit_due(int n);
    if (rst_y == NEVER) return;
    due_count[n % 64]++;
  endfunction

  function automatic void credit_clear();
    for (int i = 0; i < 64; i++) due_count[i] = 0;
    due_backlog  = 0;
    credits_seen = 0;
    credits_owed = 0;
  endfunction

  // Credits may come earlier than this schedule, never later
  function automatic void credit_serve(int n);
    int serve;
    if (rst_y == NEVER || burst_from == NEVER || n < burst_from) return;
    due_backlog += due_count[n % 64];
    due_count[n % 64] = 0;
    serve = (due_backlog < 4) ? due_backlog : 4;
    due_backlog  -= serve;
    credits_owed += serve;
    credits_seen += longint'(disp_credit);
    if (credits_seen < credits_owed) begin
      fail($sformatf("credit late: %0d returned since the reset, %0d due", credits_seen, credits_owed));
    end
  endfunction

  // Cycle n is the model's free cycle, and the credit is due by cycle due
  function automatic void set_free(Op op, int n, int due);
    if (op.free_cycle != NEVER) return;
    op.free_cycle = n;
    credit_due(due);
  endfunction

  function automatic void try_free(Op op, int n);
    if ((op.state == ST_GRANTED || op.state == ST_ISSUED) && op.vec == '0 && (op.lat != 3 || op.own_done)) begin
      set_free(op, n, n + CREDIT_DUE);
    end
  endfunction

  function automatic void grant(Op op, int n, int need, bit shifted);
    logic [11:0] own = '0;
    logic [1:0]  choices;
    op.state       = ST_GRANTED;
    op.grant_cycle = n;
    op.vec         = op_vector(op);
    op.shift       = shifted;
    op.block_start = NONE;
    resv[op.port][need % 16] = 1'b1;
    if (op.lat == 3) begin
      op.own_slot = (op.port - 2) * 6 + (n % 6);
      op.own_done = 1'b0;
      own[op.own_slot] = 1'b1;
      choices = spec_choices();
      op.allow_plain = choices[0];
      op.allow_spec  = choices[1];
      op.spec        = NONE;
    end
    ghist[n % 8][op.port]          = op.id;
    pred[(n + 2) % 8][op.port]     = op.id;
    pred_opt[(n + 2) % 8][op.port] = 1'b0;
    if (op.first_grant == NONE) begin
      op.first_grant = n;
      op.first_vec   = op.vec | own;
      if (op.dest_valid) op.first_bcast = (op.lat == 3) ? n + 3 + int'(shifted) : n + op.lat;
    end
    if (op.dest_valid) begin
      bq.push_back('{cycle: (op.lat == 3) ? n + 3 + int'(shifted) : n + op.lat, op: op.id, tag: op.dest,
                     vec: op.vec | own, load: (op.lat == 3)});
    end
    try_free(op, n);
  endfunction

  function automatic void select_and_grant(int n);
    int  found [4];
    int  need;
    bit  shifted;
    bit  port2_load = 1'b0;
    Op   op;
    int  waited;
    for (int p = 0; p < 4; p++) begin
      found[p]         = NONE;
      ghist[n % 8][p]  = NONE;
    end
    foreach (live[i]) begin
      op = ops[live[i]];
      if (op.state != ST_WAIT) continue;
      if (n < op.disp_cycle + 2 || !op_ready(op) || found[op.port] != NONE) begin
        op.block_start = NONE;
        continue;
      end
      found[op.port] = op.id;
    end
    for (int p = 0; p < 4; p++) begin
      if (found[p] == NONE) continue;
      op = ops[found[p]];
      shifted = 1'b0;
      case (op.lat)
        0:       need = n;
        1:       need = n + 1;
        2:       need = n + 2;
        default: begin
          if (p == 2) need = n + 3;
          else if (!port2_load && !resv[3][(n + 3) % 16]) need = n + 3;
          else begin
            need = n + 4;
            shifted = 1'b1;
          end
        end
      endcase
      if (resv[p][need % 16]) begin
        if (shifted) fail("model: slot N+4 of a port 3 load already reserved");
        if (op.block_start == NONE) op.block_start = n;
        continue;
      end
      waited = (op.block_start == NONE) ? 0 : n - op.block_start;
      if (waited > max_block_wait) max_block_wait = waited;
      if (waited > MAX_WAIT) fail($sformatf("op %0d waited %0d cycles as oldest ready op", op.id, waited));
      grant(op, n, need, shifted);
      if (p == 2 && op.lat == 3) port2_load = 1'b1;
    end
  endfunction

  // Rename may give the tag of a killed op to an op on the link in the next cycle
  function automatic void release_killed(Op op);
    if (!op.dest_valid || op.tag_released) return;
    op.tag_released = 1'b1;
    free_tags.push_back(int'(op.dest));
  endfunction

  // An op on the link in the flush cycle n is dropped in n, any other is killed in n + 1
  function automatic void flush_op(Op op, int n, bit on_link = 1'b0);
    op.state   = ST_FLUSHED;
    op.flushed = 1'b1;
    set_free(op, n - 1, n + CREDIT_DUE + int'(!on_link));
    finish(op, n);
    release_killed(op);
  endfunction

  function automatic void model_flush(int n, logic [8:0] frob);
    Op          op;
    int         id;
    int         keep [$];
    broadcast_t kept [$];
    flush_total++;
    last_flush_cycle = n;
    last_flush_rob   = frob;

    // grants of this cycle never issue, those of the previous cycle may
    for (int p = 0; p < 4; p++) begin
      id = pred[(n + 2) % 8][p];
      if (id != NONE && !ops[id].flushed && rob_younger(ops[id].rob, frob)) begin
        kill_sel++;
        pred[(n + 2) % 8][p] = NONE;
        flush_op(ops[id], n);
      end
      id = pred[(n + 1) % 8][p];
      if (id != NONE && !ops[id].flushed && rob_younger(ops[id].rob, frob)) begin
        kill_rd++;
        pred_opt[(n + 1) % 8][p] = 1'b1;
        flush_op(ops[id], n);
      end
    end

    // entries
    foreach (live[i]) begin
      op = ops[live[i]];
      if (op.flushed) continue;
      if (!rob_younger(op.rob, frob)) begin
        keep.push_back(op.id);
        continue;
      end
      case (op.state)
        ST_WAIT: begin
          if (op.disp_cycle == n - 1) kill_di++;
          else kill_entry++;
        end
        ST_GRANTED: fail($sformatf("model: granted op %0d outside the issue pipe", op.id));
        default: kill_held++;
      endcase
      flush_op(op, n);
    end
    live = keep;
    foreach (bq[i]) begin
      if (bq[i].op != NONE && bq[i].cycle > n && ops[bq[i].op].flushed) continue;
      kept.push_back(bq[i]);
    end
    bq = kept;
  endfunction

  function automatic void model_status(int n);
    logic [11:0] hits  = '0;
    logic [11:0] kills = '0;
    int          slot;
    int          delta = 0;
    Op           op;
    broadcast_t  kept [$];
    for (int j = 0; j < 2; j++) begin
      if (status_now[j] == 0) continue;
      slot = j * 6 + ((n - 5) % 6);
      op = ops[status_op_now[j]];
      if (op.own_slot != slot || op.grant_cycle != n - 5) fail($sformatf("model: status slot of op %0d", op.id));
      op.own_done = 1'b1;
      if (status_now[j] == HIT) begin
        hits[slot] = 1'b1;
        delta--;
      end else begin
        kills[slot] = 1'b1;
        delta++;
        miss_total++;
      end
    end
    level_cur  = level_cur + delta;
    if (level_cur < 0) level_cur = 0;
    if (level_cur > 15) level_cur = 15;

    if (hits == '0 && kills == '0) return;

    // kill and clear on the tag state and on every source
    for (int t = 0; t < TAGS; t++) begin
      if (tag_vec[t] == '0) continue;
      if ((tag_vec[t] & kills) != '0) begin
        tag_valid[t] = 1'b0;
        tag_vec[t]   = '0;
      end else begin
        tag_vec[t] = tag_vec[t] & ~hits;
      end
    end
    foreach (live[i]) begin
      op = ops[live[i]];
      for (int s = 0; s < 3; s++) begin
        if ((op.src_vec[s] & kills) != '0) begin
          op.src_woken[s] = 1'b0;
          op.src_vec[s]   = '0;
        end else begin
          op.src_vec[s] = op.src_vec[s] & ~hits;
        end
      end
    end

    // queued broadcasts
    foreach (bq[i]) begin
      if ((bq[i].vec & kills) != '0) continue;
      kept.push_back('{cycle: bq[i].cycle, op: bq[i].op, tag: bq[i].tag, vec: bq[i].vec & ~hits,
                       load: bq[i].load});
    end
    bq = kept;

    // a flushed grant that a kill also holds back may count in CANCEL_COUNT
    for (int p = 0; p < 4; p++) begin
      for (int g = n - 1; g <= n; g++) begin
        if (ghist[g % 8][p] == NONE) continue;
        op = ops[ghist[g % 8][p]];
        if (op.flushed && op.grant_cycle == g && (op.vec & kills) != '0) cancel_flushed++;
      end
    end

    // grants of this cycle and the last are cancelled
    for (int p = 0; p < 4; p++) begin
      for (int g = n - 1; g <= n; g++) begin
        if (pred[(g + 2) % 8][p] == NONE) continue;
        op = ops[pred[(g + 2) % 8][p]];
        if ((op.vec & kills) == '0) continue;
        pred[(g + 2) % 8][p] = NONE;
        if (op.flushed) continue;
        if (g == n - 1) cancel_rd++;
        else cancel_al++;
        op.state       = ST_WAIT;
        op.grant_cycle = NONE;
        op.vec         = '0;
        op.own_done    = 1'b0;
        op.own_slot    = NONE;
        op.block_start = NONE;
      end
    end

    // held operations
    foreach (live[i]) begin
      op = ops[live[i]];
      if (op.state != ST_GRANTED && op.state != ST_ISSUED) continue;
      if ((op.vec & kills) != '0) fail($sformatf("model: kill reaches op %0d that has already issued", op.id));
      op.vec = op.vec & ~hits;
      try_free(op, n);
    end
  endfunction

  function automatic void model_broadcast(int n);
    broadcast_t kept [$];
    Op          op;
    foreach (bq[i]) begin
      if (bq[i].cycle > n) begin
        kept.push_back(bq[i]);
        continue;
      end
      if (bq[i].cycle < n) fail("model: stale broadcast");
      if (bq[i].load) begin
        op = ops[bq[i].op];
        if (op.spec == NONE) fail($sformatf("model: load %0d broadcasts without having issued", op.id));
        if (op.spec == 0) continue;
      end
      tag_valid[bq[i].tag] = 1'b1;
      tag_vec[bq[i].tag]   = bq[i].vec;

      // a source that is ready keeps its value and vector
      foreach (live[k]) begin
        op = ops[live[k]];
        for (int s = 0; s < 3; s++) begin
          if (op.src_ready[s] || op.src_woken[s] || op.src[s] != bq[i].tag) continue;
          op.src_woken[s] = 1'b1;
          op.src_vec[s]   = bq[i].vec;
        end
      end
    end
    bq = kept;
  endfunction

  function automatic void model_enter(int n);
    Op op;
    foreach (dispatched_now[i]) begin
      op = ops[dispatched_now[i]];
      if (flush_now && rob_younger(op.rob, flush_now_rob)) begin
        kill_link++;
        flush_op(op, n, 1'b1);
        continue;
      end
      if (last_flush_cycle == n - 1 && rob_younger(op.rob, last_flush_rob)) boundary_ops++;
      op.state = ST_WAIT;
      live.push_back(op.id);
      for (int s = 0; s < 3; s++) begin
        if (op.src_ready[s]) continue;
        op.src_woken[s] = tag_valid[op.src[s]];
        op.src_vec[s]   = tag_vec[op.src[s]];
      end
      if (op.dest_valid) begin
        tag_valid[op.dest] = 1'b0;
        tag_vec[op.dest]   = '0;
      end
    end
  endfunction

  // Select sees the ready state that the previous cycle left. The flush, statuses and broadcasts
  // of this cycle act after it, as they do on the request flops.
  function automatic void model_step(int n);
    int keep [$];
    for (int p = 0; p < 4; p++) resv[p][(n + 15) % 16] = 1'b0;
    select_and_grant(n);
    if (flush_now) model_flush(n, flush_now_rob);
    model_status(n);
    model_broadcast(n);
    foreach (wake_tag_now[i]) begin
      bq.push_back('{cycle: n + 1, op: NONE, tag: 9'(wake_tag_now[i]), vec: '0, load: 1'b0});
    end
    model_enter(n);
    foreach (live[i]) begin
      if (ops[live[i]].free_cycle == NEVER) keep.push_back(live[i]);
    end
    live = keep;
  endfunction

  function automatic void model_clear();
    Op op;
    foreach (live[i]) begin
      op = ops[live[i]];
      op.lost    = 1'b1;
      op.flushed = 1'b1;
      op.state   = ST_FLUSHED;
    end
    for (int i = 0; i < op_count; i++) begin
      op = ops[i];
      if (op.dispatched && !op.flushed && op.appear_count == 0) begin
        op.lost    = 1'b1;
        op.flushed = 1'b1;
        op.state   = ST_FLUSHED;
      end
      if (op.dispatched) op.tag_released = 1'b1;
    end
    live.delete();
    bq.delete();
    for (int t = 0; t < TAGS; t++) begin
      tag_valid[t] = 1'b0;
      tag_vec[t]   = '0;
    end
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 16; s++) resv[p][s] = 1'b0;
    end
    for (int c = 0; c < 8; c++) begin
      for (int p = 0; p < 4; p++) begin
        pred[c][p]     = NONE;
        pred_opt[c][p] = 1'b0;
      end
    end
    level_cur  = 0;
    wake_q.delete();
    for (int j = 0; j < 2; j++) begin
      for (int c = 0; c < 8; c++) lp_op[j][c] = NONE;
    end
    rename_init();
  endfunction

  // ==========================================================================
  // Issue port checks
  // ==========================================================================

  function automatic void check_dependences(Op op, int n);
    Op  producer;
    int earliest;
    for (int s = 0; s < 3; s++) begin
      if (op.src_ready[s] || op.src_op[s] == NONE) continue;
      producer = ops[op.src_op[s]];
      if (producer.appear_count == 0) begin
        fail($sformatf("op %0d issued before its producer %0d", op.id, producer.id));
      end
      if (producer.lat != 3) earliest = producer.issue_cycle + producer.lat + 1;
      else if (producer.spec == 1 && producer.status == HIT) earliest = producer.issue_cycle + 4 + int'(producer.shift);
      else if (producer.wake_cycle == NONE) earliest = NEVER;
      else earliest = producer.wake_cycle + 4;
      if (n < earliest) begin
        fail($sformatf("op %0d issued in %0d before its source from op %0d was produced (earliest %0d)",
                       op.id, n, producer.id, earliest));
      end
    end
  endfunction

  function automatic void load_issued(Op op, int n);
    int j = op.port - 2;
    int st;
    int w;
    int pick;
    if (op.force_status != 0) st = op.force_status;
    else begin
      pick = rnd_range(0, 99);
      st = (pick < hit_pct) ? HIT : (pick < hit_pct + miss_pct) ? MISS : CONFLICT;
    end
    op.status = st;
    lp_op[j][(n + 3) % 8] = op.id;
    op.needs_wake = (op.spec == 0) || (st != HIT);
    if (!op.needs_wake) return;
    if (st == HIT) w = n + ((op.wake_delay >= 1 && op.wake_delay <= 3) ? op.wake_delay : rnd_range(1, 3));
    else if (op.wake_early) w = n + 2;
    else if (op.wake_delay >= 1) w = n + 3 + op.wake_delay;
    else w = n + 3 + ((st == MISS) ? rnd_range(4, 24) : rnd_range(1, 6));
    wake_q.push_back('{cycle: w, op: op.id});
  endfunction

  // Each issued op owns one broadcast slot of its port bus, whether it writes or not
  function automatic void check_bus(Op op, int n);
    int slot = n - 2 + ((op.lat == 3) ? 3 + int'(op.shift) : op.lat);
    if (bus_slot[op.port][slot % 32] == slot) begin
      fail($sformatf("op %0d takes broadcast slot %0d of bus %0d a second time", op.id, slot, op.port));
    end
    bus_slot[op.port][slot % 32] = slot;
  endfunction

  function automatic void appear(Op op, int n);
    check_bus(op, n);
    if (op.flushed) flushed_shown++;
    op.appear_count++;
    if (op.appear_count > 1) fail($sformatf("op %0d issued a second time", op.id));
    op.issue_cycle = n;
    issued_total++;
    if (!op.flushed) op.state = ST_ISSUED;

    // The load pipeline stops with rename when rst_n falls, so statuses due in the last two running
    // cycles are never sent and the exact prediction alone applies there.
    if (env_active(n)) check_dependences(op, n);
    if (op.lat != 3) begin
      if (op.dest_valid && !op.flushed) ready_next.push_back(int'(op.dest));
      finish(op, n);
    end else begin
      load_issued(op, n);
    end
  endfunction

  function automatic void check_issue(int n);
    logic [109:0] seen [4];
    int           id;
    bit           optional;
    int           got [4];
    Op            op;
    seen[0] = issue_uop_0;
    seen[1] = issue_uop_1;
    seen[2] = issue_uop_2;
    seen[3] = issue_uop_3;
    for (int p = 0; p < 4; p++) begin
      id       = pred[n % 8][p];
      optional = pred_opt[n % 8][p];
      pred[n % 8][p]     = NONE;
      pred_opt[n % 8][p] = 1'b0;
      got[p]   = NONE;
      if (!issue_valid[p]) begin
        if (seen[p] != '0) fail($sformatf("issue_uop_%0d not zero while issue_valid is low", p));
        if (id != NONE && !optional) begin
          fail($sformatf("port %0d: op %0d granted in %0d did not issue", p, id, n - 2));
        end
        continue;
      end
      if (id == NONE) fail($sformatf("port %0d: unexpected issue of %s", p, describe(seen[p])));
      op = ops[id];
      if (seen[p] != op.uop) begin
        fail($sformatf("port %0d: issued %s, expected op %0d %h got %h", p, describe(seen[p]), id, op.uop, seen[p]));
      end
      got[p] = id;
    end

    // load flags
    for (int j = 0; j < 2; j++) begin
      if (got[2 + j] == NONE || ops[got[2 + j]].lat != 3) begin
        if (issue_load_spec[j]) fail($sformatf("issue_load_spec[%0d] high without a load", j));
        continue;
      end
      op = ops[got[2 + j]];
      if (issue_load_spec[j] && !op.allow_spec) fail($sformatf("load %0d issued speculatively", op.id));
      if (!issue_load_spec[j] && !op.allow_plain) fail($sformatf("load %0d issued without speculation", op.id));
      op.spec = int'(issue_load_spec[j]);
      if (!issue_load_spec[j] && op.first_grant == op.grant_cycle) op.first_bcast = NONE;
      if (issue_load_spec[j]) loads_spec++;
      else loads_plain++;
    end
    if (got[3] == NONE || ops[got[3]].lat != 3) begin
      if (issue_load_shift) fail("issue_load_shift high without a load on port 3");
    end else if (issue_load_shift != ops[got[3]].shift) begin
      fail($sformatf("issue_load_shift %0d for load %0d, expected %0d", issue_load_shift, got[3], ops[got[3]].shift));
    end

    for (int p = 0; p < 4; p++) begin
      if (got[p] != NONE) appear(ops[got[p]], n);
    end
  endfunction

  // ==========================================================================
  // Core cycle
  // ==========================================================================

  logic [109:0] slot_uop [4];

  function automatic void sample_core(int n);
    if (core_zero(n)) begin
      if (disp_credit != 3'd0) fail($sformatf("disp_credit %0d in reset", disp_credit));
      if (issue_valid != 4'd0 || issue_load_spec != 2'd0 || issue_load_shift != 1'b0) begin
        fail("issue flags not zero in reset");
      end
      if (issue_uop_0 != '0 || issue_uop_1 != '0 || issue_uop_2 != '0 || issue_uop_3 != '0) begin
        fail("issue_uop not zero in reset");
      end
      return;
    end
    if (!logic_runs(n - 1)) return;
    if (disp_credit > 3'd4) fail($sformatf("disp_credit %0d above four", disp_credit));
    if (n < burst_from) begin
      if (disp_credit != 3'd0) fail($sformatf("disp_credit %0d before the link is up", disp_credit));
    end else if (n < burst_from + CREDITS / 4) begin
      if (disp_credit != 3'd4) fail($sformatf("disp_credit %0d in the reset burst, expected 4", disp_credit));
    end
    credit_incoming = int'(disp_credit);
    credit_serve(n);
    check_issue(n);
  endfunction

  function automatic void drive_load_pipeline(int n);
    Op      op;
    wake_t  kept [$];
    int     sent = 0;
    int     first_port = rnd_range(0, 1);
    int     port;
    for (int j = 0; j < 2; j++) begin
      status_now[j]    = 0;
      status_op_now[j] = NONE;
      if (lp_op[j][n % 8] == NONE) continue;
      op = ops[lp_op[j][n % 8]];
      lp_op[j][n % 8]  = NONE;
      status_now[j]    = op.status;
      status_op_now[j] = op.id;
      op.status_cycle  = n;
      if (j == 0) load_status_0 = 2'(op.status);
      else load_status_1 = 2'(op.status);
      if (op.status == HIT && !op.flushed) ready_next.push_back(int'(op.dest));
      if (!op.needs_wake) finish(op, n);
    end
    foreach (wake_q[i]) begin
      if (wake_q[i].cycle > n || sent == 2) begin
        kept.push_back(wake_q[i]);
        continue;
      end
      op = ops[wake_q[i].op];
      if (op.flushed) continue;
      port = (sent == 0) ? first_port : 1 - first_port;
      if (op.wake_pipe != NONE) begin
        if (load_wake_valid[op.wake_pipe]) fail($sformatf("bench: wakeup pipe %0d of load %0d taken", op.wake_pipe, op.id));
        port = op.wake_pipe;
        if (sent == 0) first_port = 1 - port;
      end
      load_wake_valid[port] = 1'b1;
      if (port == 0) load_wake_tag_0 = op.dest;
      else load_wake_tag_1 = op.dest;
      op.wake_cycle = n;
      if (op.first_bcast == NONE) op.first_bcast = n + 1;
      ready_next.push_back(int'(op.dest));
      finish(op, n);
      wake_tag_now.push_back(int'(op.dest));
      sent++;
    end
    wake_q = kept;
  endfunction

  function automatic void drive_dispatch(int n);
    int avail = credits_held;
    int taken [$];
    int slots [$];
    Op  op;
    bit deps_ok;
    bit planned;
    int next_slot;
    while (taken.size() < 4 && gen_q.size() > 0 && avail > 0) begin
      op = ops[gen_q[0]];
      if (op.min_cycle > n) break;
      if (op.new_group && taken.size() > 0) break;
      if (rob_span() >= ROB_WINDOW) break;
      if (op.dest_valid && free_tags.size() == 0) break;
      deps_ok = 1'b1;
      for (int s = 0; s < 3; s++) begin
        if (op.dep[s] != NONE && !ops[op.dep[s]].dispatched) deps_ok = 1'b0;
      end
      if (!deps_ok) break;
      void'(gen_q.pop_front());
      if (op.exact && op.min_cycle != n) begin
        fail($sformatf("bench: op %0d dispatched in %0d, planned %0d", op.id, n, op.min_cycle));
      end
      dispatch_op(op, n);
      taken.push_back(op.id);
      avail--;
    end
    if (gen_q.size() > 0 && ops[gen_q[0]].exact && ops[gen_q[0]].min_cycle <= n) begin
      fail($sformatf("bench: op %0d could not be dispatched in its cycle %0d", gen_q[0], ops[gen_q[0]].min_cycle));
    end
    credits_held -= taken.size();
    for (int s = 0; s < 4; s++) slots.push_back(s);
    if (random_slots) begin
      while (slots.size() > taken.size()) slots.delete(rnd_range(0, slots.size() - 1));
    end

    // planned slots keep program order
    planned = 1'b0;
    foreach (taken[i]) begin
      if (ops[taken[i]].want_slot != NONE) planned = 1'b1;
    end
    if (planned) begin
      next_slot = 0;
      foreach (taken[i]) begin
        op = ops[taken[i]];
        if (op.want_slot != NONE) begin
          if (op.want_slot < next_slot || op.want_slot > 4 - (taken.size() - i)) begin
            fail($sformatf("bench: op %0d cannot take dispatch slot %0d", op.id, op.want_slot));
          end
          next_slot = op.want_slot;
        end
        slots[i] = next_slot;
        next_slot++;
      end
    end
    foreach (taken[i]) begin
      disp_valid[slots[i]] = 1'b1;
      slot_uop[slots[i]]   = ops[taken[i]].uop;
      ops[taken[i]].slot   = slots[i];
    end
    if (gen_q.size() > 0 && credits_held == 0) zero_credit_run++;
    else zero_credit_run = 0;
    if (zero_credit_run > max_zero_credit_run) max_zero_credit_run = zero_credit_run;
  endfunction

  function automatic void drive_flush(int n);
    logic [8:0] frob;

    if (n == flush_plan_cycle) begin
      flush_valid   = 1'b1;
      flush_rob     = flush_plan_rob;
      flush_now     = 1'b1;
      flush_now_rob = flush_plan_rob;
      next_rob      = flush_plan_rob + 9'd1;
      return;
    end

    // a storm flushes every cycle at the youngest op on the link, so that it kills nothing
    if (!flush_req && flush_storm) begin
      flush_valid   = 1'b1;
      flush_rob     = next_rob - 9'd1;
      flush_now     = 1'b1;
      flush_now_rob = next_rob - 9'd1;
    end
    if (!flush_req) return;
    if (!flush_req_raw && !ops[flush_req_op].dispatched) return;
    frob = flush_req_raw ? flush_req_rob : ops[flush_req_op].rob;
    flush_valid   = 1'b1;
    flush_rob     = frob;
    flush_now     = 1'b1;
    flush_now_rob = frob;
    next_rob      = frob + 9'd1;
    flush_req     = 1'b0;
  endfunction

  function automatic void drive_core(int n);
    disp_valid      = '0;
    flush_valid     = 1'b0;
    load_wake_valid = '0;
    load_status_0   = '0;
    load_status_1   = '0;
    flush_now       = 1'b0;
    status_now[0]   = 0;
    status_now[1]   = 0;
    wake_tag_now.delete();
    dispatched_now.delete();
    for (int s = 0; s < 4; s++) slot_uop[s] = junk_idle ? 110'({rnd(), rnd(), rnd(), rnd()}) : '0;
    flush_rob       = junk_idle ? 9'(rnd()) : '0;
    load_wake_tag_0 = junk_idle ? 9'(rnd()) : '0;
    load_wake_tag_1 = junk_idle ? 9'(rnd()) : '0;

    // resets and link
    if (core_reset_req) begin
      core_reset_req   = 1'b0;
      core_was_running = logic_runs(n);
      rst_x            = n;
      rst_y            = NEVER;
      rst_n            = 1'b0;
      credits_held     = 0;
      credit_incoming  = 0;
      credit_clear();
      wake_q.delete();
      for (int j = 0; j < 2; j++) begin
        for (int c = 0; c < 8; c++) lp_op[j][c] = NONE;
      end
      threshold_change(thr_core, FOREVER_NS);
      amb_value[amb_value.size() - 1] = SPEC_DEFAULT;
    end else if (core_release_req) begin
      core_release_req = 1'b0;
      rst_y            = n;
      rst_n            = 1'b1;
      link_from        = n + link_delay;
      burst_from       = NEVER;

      // The ring's threshold is held from 16 ring cycles after the reset ends, about 3 ns after this edge.
      threshold_settle($realtime + CORE_NS);
    end
    // rename is reset with the core, so the link is low whenever rst_n is
    disp_link_up = link_up_want && rst_n && n >= link_from;
    if (disp_link_up && n >= rst_y + 2 && burst_from == NEVER) begin
      burst_from = n + 1;
      for (int i = 0; i < CREDITS; i++) credit_due(burst_from);
    end

    if (env_active(n)) begin
      drive_load_pipeline(n);
      drive_dispatch(n);
      drive_flush(n);
    end else if (junk_in_reset && n >= rst_x + 2 && n <= rst_y + 1) begin
      // inputs that the core must ignore while its logic is in reset
      flush_valid     = rnd_range(0, 1) == 1;
      load_wake_valid = 2'(rnd());
      load_status_0   = 2'(rnd());
      load_status_1   = 2'(rnd());
    end
    disp_uop_0 = slot_uop[0];
    disp_uop_1 = slot_uop[1];
    disp_uop_2 = slot_uop[2];
    disp_uop_3 = slot_uop[3];
  endfunction

  function automatic void post_step(int n);
    int keep [$];
    Op  op;
    int busy = 0;
    foreach (ready_next[i]) rtag_ready[ready_next[i]] = 1'b1;
    ready_next.delete();
    if (env_active(n)) credits_held += credit_incoming;
    credit_incoming = 0;
    if (credits_held > CREDITS) fail($sformatf("rename holds %0d credits", credits_held));

    // credits may only return for entries freed two cycles ago
    foreach (outstanding[i]) begin
      op = ops[outstanding[i]];
      if (op.lost) continue;
      if (op.free_cycle <= n - 2) continue;
      keep.push_back(outstanding[i]);
    end
    outstanding = keep;
    busy = outstanding.size();
    if (busy > max_outstanding) max_outstanding = busy;
    if (env_active(n) && credits_held + busy > CREDITS) begin
      fail($sformatf("credit returned early: rename holds %0d with %0d entries still busy", credits_held, busy));
    end

    // Tags come back once their producer has retired, even while a consumer that has its value still waits
    // on another source, so that a later producer of the tag meets that consumer.
    keep.delete();
    foreach (tag_holders[i]) begin
      op = ops[tag_holders[i]];
      if (op.finish_cycle != NEVER && n >= op.finish_cycle + TAG_GUARD) begin
        if (!op.tag_released) free_tags.push_back(int'(op.dest));
        op.tag_released = 1'b1;
      end else keep.push_back(tag_holders[i]);
    end
    tag_holders = keep;

    // reorder window
    while (rob_q.size() > 0) begin
      op = ops[rob_q[0]];
      if (op.flushed || (op.appear_count > 0 && (op.lat != 3 || op.finish_cycle != NEVER))) void'(rob_q.pop_front());
      else break;
    end

    if (n > max_cycles) fail($sformatf("watchdog at cycle %0d", n));
  endfunction

  bit model_valid = 1'b0;

  always @(negedge clk) begin
    if (started && !failed) begin
      sample_core(cyc);
      drive_core(cyc);
      if (logic_runs(cyc) && model_valid) model_step(cyc);
      else if (env_active(cyc)) begin
        model_valid = 1'b1;
        model_step(cyc);
      end else if (model_valid && !logic_runs(cyc)) begin
        model_clear();
        model_valid = 1'b0;
      end
      post_step(cyc);
      log_counters(cyc);
    end
    cyc++;
    ->ev_step;
  end

  // ==========================================================================
  // Ring model
  // ==========================================================================

  function automatic word_t ring_word(bit valid, logic [15:0] data);
    word_t w;
    w.valid = valid;
    w.data  = data;
    return w;
  endfunction

  function automatic logic [15:0] ring_header(int cmd, int hop, int addr);
    return {2'(cmd), 6'(hop), 8'(addr)};
  endfunction

  function automatic void ring_node(word_t w, int r);
    int idx = (r + 1) % 4;
    int cmd;
    int hop;
    rexp_valid[idx] = w.valid;
    rexp_data[idx]  = w.data;
    rexp_kind[idx]  = 0;
    if (!w.valid) return;
    if (!pkt_active) begin
      pkt_active = 1'b1;
      cmd        = int'(w.data[15:14]);
      hop        = int'(w.data[13:8]);
      pkt_addr   = w.data[7:0];
      pkt_action = ACT_PASS;
      if ((cmd == 1 || cmd == 2) && hop != 0) begin
        rexp_data[idx] = ring_header(cmd, hop - 1, int'(w.data[7:0]));
      end else if (cmd == 1 || cmd == 2) begin
        pkt_action     = (cmd == 1) ? ACT_WRITE : ACT_READ;
        rexp_data[idx] = ring_header(3, 0, int'(w.data[7:0]));
      end
      return;
    end
    pkt_active = 1'b0;
    if (pkt_action == ACT_WRITE && pkt_addr == 8'h01) begin
      spec_ring = w.data[3:0];
      threshold_change(int'(w.data[3:0]), $realtime + WRITE_NS);
    end
    if (pkt_action == ACT_READ) begin
      case (pkt_addr)
        8'h00:   rexp_data[idx] = RING_ID;
        8'h01:   rexp_data[idx] = {12'b0, spec_ring};
        8'h02, 8'h03, 8'h04, 8'h05, 8'h06: begin
          rexp_data[idx] = '0;
          rexp_kind[idx] = int'(pkt_addr);
        end
        default: rexp_data[idx] = '0;
      endcase
    end
  endfunction

  // A counter read returns a value that the register held in one core cycle of the last 18 ring
  // cycles, and successive reads of one register never go back in time.
  function automatic bit log_match(int kind, int v, int idx);
    if (kind == 6) return v >= log_value[6][idx] && v <= log_cancel_hi[idx];
    return v == log_value[kind][idx];
  endfunction

  function automatic bit core_value_ok(int kind, logic [15:0] value, int r);
    int  v       = int'(value);
    real oldest  = $realtime - RING_NS / 2.0 - READ_RING * RING_NS - COUNT_NS;
    int  pick    = NONE;
    bit  seen    = 1'b0;
    int  idx;

    // zero until the first snapshot after a ring reset
    if (v == 0 && rrst_y != NEVER && r <= rrst_y + 4 + READ_RING) return 1'b1;
    for (int n = cyc - 1; n >= 0 && n > cyc - LOG; n--) begin
      idx = n % LOG;
      if (log_time[idx] < 0.0) break;
      if (log_match(kind, v, idx)) begin
        seen = 1'b1;
        if (read_order[kind] == NONE || n >= read_order[kind]) pick = n;
      end
      if (log_time[idx] < oldest) break;
    end
    if (!seen) return 1'b0;
    if (pick == NONE) begin
      fail($sformatf("ring read of register %0d returned %0d, older than an earlier read", kind, v));
    end
    if (read_order[kind] != NONE) reads_in_order++;
    read_order[kind] = pick;
    return 1'b1;
  endfunction

  // Register values after each core cycle, zero while the core is in reset
  function automatic void log_counters(int n);
    int idx = n % LOG;
    if (n == rst_x + 3 && rst_y == NEVER) begin
      count_base[3] = issued_total;
      count_base[4] = miss_total;
      count_base[5] = flush_total;
      count_base[6] = cancel_rd + cancel_al;
      flushed_base  = cancel_flushed;
    end
    log_time[idx] = $realtime;
    if (core_zero(n) || !logic_runs(n)) begin
      for (int k = 2; k < 7; k++) log_value[k][idx] = 0;
      log_cancel_hi[idx] = 0;
      return;
    end
    log_value[2][idx]  = level_cur;
    log_value[3][idx]  = (issued_total - count_base[3]) % 65536;
    log_value[4][idx]  = (miss_total - count_base[4]) % 65536;
    log_value[5][idx]  = (flush_total - count_base[5]) % 65536;
    log_value[6][idx]  = (cancel_rd + cancel_al - count_base[6]) % 65536;
    log_cancel_hi[idx] = log_value[6][idx] + cancel_flushed - flushed_base;
  endfunction

  always @(negedge ring_clk) begin
    int          r;
    int          idx;
    word_t       w;
    logic [15:0] junk;
    if (started && !failed) begin
      r   = rcyc;
      idx = r % 4;

      // sample
      if (ring_zero(r)) begin
        if (ring_out_valid != 1'b0 || ring_out_data != '0) fail("ring outputs not zero in reset");
      end else if (ring_runs(r - 1)) begin
        if (ring_out_valid != rexp_valid[idx]) begin
          fail($sformatf("ring_out_valid %0d, expected %0d", ring_out_valid, rexp_valid[idx]));
        end
        if (!ring_out_valid && ring_out_data != '0) begin
          fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
        end
        if (rexp_valid[idx]) begin
          ring_words_checked++;
          if (rexp_kind[idx] == 0) begin
            if (ring_out_data != rexp_data[idx]) begin
              fail($sformatf("ring_out_data %h, expected %h", ring_out_data, rexp_data[idx]));
            end
          end else begin
            ring_reads_checked++;
            if (!core_value_ok(rexp_kind[idx], ring_out_data, r)) begin
              fail($sformatf("ring read of register %0d returned %0d", rexp_kind[idx], ring_out_data));
            end
          end
          last_read_value = ring_out_data;
        end
      end

      // reset requests
      if (ring_reset_req) begin
        ring_reset_req   = 1'b0;
        ring_was_running = ring_runs(r);
        rrst_x           = r;
        rrst_y           = NEVER;
        ring_rst_n       = 1'b0;
        threshold_change(SPEC_DEFAULT, FOREVER_NS);
        amb_value[amb_value.size() - 1] = int'(spec_ring);
      end else if (ring_release_req) begin
        ring_release_req = 1'b0;
        rrst_y           = r;
        ring_rst_n       = 1'b1;
        threshold_settle($realtime + RESET_NS);
      end

      // drive, with a non-zero word on ring_in_data in every idle cycle
      junk = junk_idle ? 16'(rnd()) : 16'(r * 40503) ^ 16'hF604;
      w = ring_word(1'b0, junk);
      if (ring_force.size() > 0) w = ring_force.pop_front();
      else if (rrst_y != NEVER && r >= rrst_y + 2 && ring_q.size() > 0) w = ring_q.pop_front();
      else if (ring_junk && r >= rrst_x + 2 && r <= rrst_y + 1) begin
        w = ring_word(1'b1, (r % 2 == 0) ? ring_header(1, 0, 1) : 16'h0000);
      end
      if (!w.valid) w.data = (junk == '0) ? 16'hF604 : junk;
      ring_in_valid = w.valid;
      ring_in_data  = w.data;

      // node model
      if (ring_runs(r)) ring_node(w, r);
      else begin
        rexp_valid[(r + 1) % 4] = 1'b0;
        rexp_kind[(r + 1) % 4]  = 0;
        if (r >= rrst_x + 2) begin
          pkt_active = 1'b0;
          spec_ring  = 4'(SPEC_DEFAULT);
        end
      end

    end
    rcyc++;
  end

  // ==========================================================================
  // Test program helpers
  // ==========================================================================

  task automatic wait_cycles(int k);
    repeat (k) @(ev_step);
  endtask

  function automatic bit pipeline_idle();
    for (int j = 0; j < 2; j++) begin
      for (int c = 0; c < 8; c++) if (lp_op[j][c] != NONE) return 1'b0;
    end
    return gen_q.size() == 0 && live.size() == 0 && bq.size() == 0 && wake_q.size() == 0 && !flush_req;
  endfunction

  task automatic wait_idle(int limit);
    int start = cyc;
    while (!pipeline_idle()) begin
      @(ev_step);
      if (cyc - start > limit) fail($sformatf("scheduler did not drain in %0d cycles", limit));
    end
  endtask

  task automatic wait_credits(int limit);
    int start = cyc;
    while (credits_held != CREDITS) begin
      @(ev_step);
      if (cyc - start > limit) fail($sformatf("rename holds %0d credits after %0d cycles", credits_held, limit));
    end
  endtask

  task automatic wait_dispatched(int id);
    while (!ops[id].dispatched) @(ev_step);
  endtask

  // Killed entries return their credits at four a cycle, so allow for a full flush to stream back
  task automatic drain_check();
    int start;
    wait_idle(3000);
    start = cyc;
    while (credits_held != CREDITS) begin
      @(ev_step);
      if (cyc - start > 60) fail($sformatf("rename holds %0d credits after the drain", credits_held));
    end
    wait_cycles(10);
  endtask

  task automatic ring_send(int cmd, int hop, int addr, logic [15:0] data);
    ring_q.push_back(ring_word(1'b1, ring_header(cmd, hop, addr)));
    ring_q.push_back(ring_word(1'b1, data));
  endtask

  task automatic counter_reads(int count);
    for (int i = 0; i < count; i++) ring_send(2, 0, 2 + i % 5, 16'h0000);
  endtask

  task automatic ring_gap(int k);
    repeat (k) ring_q.push_back(ring_word(1'b0, '0));
  endtask

  task automatic ring_drain();
    int start = rcyc;
    while (ring_q.size() > 0 || rcyc < start + 3) begin
      @(ev_step);
      if (rcyc - start > 2000) fail("ring queue did not drain");
    end
    start = rcyc;
    while (rcyc < start + 3) @(ev_step);
  endtask

  task automatic ring_wait(int k);
    int start = rcyc;
    while (rcyc < start + k) @(ev_step);
  endtask

  task automatic core_reset(int hold);
    core_reset_req = 1'b1;
    wait_cycles(hold + 1);
    core_release_req = 1'b1;
    wait_cycles(1);
  endtask

  task automatic flush_at(int id);
    flush_req     = 1'b1;
    flush_req_raw = 1'b0;
    flush_req_op  = id;
    while (flush_req) @(ev_step);
  endtask

  task automatic flush_rob_value(logic [8:0] rob);
    flush_req     = 1'b1;
    flush_req_raw = 1'b1;
    flush_req_rob = rob;
    while (flush_req) @(ev_step);
  endtask

  // Live op dispatched exactly k cycles before the coming cycle, else NONE
  function automatic int live_from(int k);
    int found = NONE;
    foreach (live[i]) begin
      if (ops[live[i]].disp_cycle == cyc - k) found = live[i];
    end
    return found;
  endfunction

  task automatic random_traffic(int cycles, int per_cycle, int load_pct, int dep_pct);
    for (int c = 0; c < cycles; c++) begin
      while (gen_q.size() < per_cycle * 2) void'(mk_random(load_pct, dep_pct, 24));
      wait_cycles(1);
    end
  endtask

  // ==========================================================================
  // Wakeup matrix
  // ==========================================================================

  // Producer classes, and the consumer's path to the producer's first broadcast B from its dispatch
  // cycle D: D - B = 2 and 1 the history records, 0 the newest record in the write cycle, -1 the
  // write-cycle snoop in the tile, -2 and less the entry itself.
  localparam int PC_LAT0  = 0;
  localparam int PC_LOAD0 = 3;
  localparam int PC_LOAD1 = 4;
  localparam int PC_SHIFT = 5;
  localparam int PC_PLAIN = 6;
  localparam int PC_MISS  = 7;
  localparam int PC_DEP   = 8;
  localparam int CLASSES  = 9;
  localparam int CANDS    = 9;

  bit cov_class [CLASSES][5][4][3];
  bit cov_miss [12][3][4][4][3];
  bit cov_snoop [12][2][4];
  bit cov_hit_slot [12][2][4][3];
  bit cov_hit_port [12][2][4];
  bit cov_near [4][4][9][2];
  bit cov_reuse [4][4][4];

  int cand_id [CANDS];
  int cand_bcast [CANDS];
  int cand_last [CANDS];
  int cand_port [CANDS];
  int cand_class [CANDS];
  int cand_count = 0;
  int probe_q [$];

  function automatic string class_name(int c);
    case (c)
      PC_LAT0:  return "one-cycle";
      1:        return "two-cycle";
      2:        return "three-cycle";
      PC_LOAD0: return "speculative load on pipe 0";
      PC_LOAD1: return "speculative load on pipe 1";
      PC_SHIFT: return "shifted load";
      PC_PLAIN: return "non-speculative load";
      PC_MISS:  return "load that misses";
      default:  return "one-cycle op of a speculative load";
    endcase
  endfunction

  function automatic int path_index(int path);
    return (path < -2) ? 0 : path + 2;
  endfunction

  function automatic void add_cand(int id, int bcast, int last, int port, int cls);
    cand_id[cand_count]    = id;
    cand_bcast[cand_count] = bcast;
    cand_last[cand_count]  = last;
    cand_port[cand_count]  = port;
    cand_class[cand_count] = cls;
    cand_count++;
  endfunction

  // Value of a consumer of candidate c at source s in dispatch cycle d and slot k, for a round whose
  // load owns vector bit b and reports in m (b = NONE: no load bit)
  function automatic int probe_score(int c, int s, int d, int k, int b, int m, bit miss);
    int path  = d - cand_bcast[c];
    int score = 0;
    int port  = cand_port[c];
    if (d > cand_last[c] || path > 2) return -1;
    if (!cov_class[cand_class[c]][path_index(path)][k][s]) score += 1;
    if (b == NONE || cand_class[c] == PC_SHIFT) return score;
    if (miss) begin
      if (path >= 0 && cand_bcast[c] < m && d <= m && !cov_miss[b][path][port][k][s]) score += 4;
    end else begin
      if (path >= 0 && (d == m || d == m - 1) && !cov_hit_slot[b][m - d][k][s]) score += 4;
      if (d > m && cand_bcast[c] >= m - 1 && cand_bcast[c] <= m && path >= 1) begin
        if (!cov_hit_port[b][m - cand_bcast[c]][port]) score += 3;
      end
    end
    if (path == -1 && cand_bcast[c] <= m && !cov_snoop[b][miss][port]) score += 2;
    return score;
  endfunction

  function automatic void probe_mark(int c, int s, int d, int k, int b, int m, bit miss);
    int path = d - cand_bcast[c];
    int port = cand_port[c];
    cov_class[cand_class[c]][path_index(path)][k][s] = 1'b1;
    if (b == NONE || cand_class[c] == PC_SHIFT) return;
    if (miss) begin
      if (path >= 0 && cand_bcast[c] < m && d <= m) cov_miss[b][path][port][k][s] = 1'b1;
    end else begin
      if (path >= 0 && (d == m || d == m - 1)) cov_hit_slot[b][m - d][k][s] = 1'b1;
      if (d > m && cand_bcast[c] >= m - 1 && cand_bcast[c] <= m && path >= 1) begin
        cov_hit_port[b][m - cand_bcast[c]][port] = 1'b1;
      end
    end
    if (path == -1 && cand_bcast[c] <= m) cov_snoop[b][miss][port] = 1'b1;
  endfunction

  // Four consumers in dispatch cycle d from slot first on, each on the best candidate. A consumer
  // never uses port avoid, which must stay free for a planned grant.
  function automatic void place_probes(int d, int first, int b, int m, bit miss, int avoid, int turn);
    int best;
    int best_c;
    int best_s;
    int score;
    int c;
    int s;
    int id;
    int port;
    int deps [3];
    for (int k = first; k < 4; k++) begin
      best = -1;
      best_c = NONE;
      best_s = 0;
      for (int i = 0; i < cand_count * 3; i++) begin
        c = (i / 3 + turn + k) % cand_count;
        s = (i + turn) % 3;
        score = probe_score(c, s, d, k, b, m, miss);
        if (score > best) begin
          best   = score;
          best_c = c;
          best_s = s;
        end
      end
      if (best_c == NONE) continue;
      probe_mark(best_c, best_s, d, k, b, m, miss);
      for (int j = 0; j < 3; j++) deps[j] = NONE;
      deps[best_s] = cand_id[best_c];
      port = (turn + k + d) % 4;
      if (port == avoid) port = (port + 1) % 4;
      id = mk(port, 0, deps[0], deps[1], deps[2]);
      ops[id].min_cycle  = d;
      ops[id].exact      = 1'b1;
      ops[id].want_slot  = k;
      ops[id].new_group  = (k == 0);
      ops[id].plan_bcast = cand_bcast[best_c];
      probe_q.push_back(id);
    end
  endfunction

  function automatic void plan_op(int id, int d, int slot, bit group);
    ops[id].min_cycle = d;
    ops[id].exact     = 1'b1;
    ops[id].want_slot = slot;
    ops[id].new_group = group;
  endfunction

  // Every consumer went in as planned: its cycle, its slot, a source not ready at dispatch, and the
  // producer's first broadcast in the planned cycle
  task automatic check_probes();
    Op  op;
    Op  p;
    int planned;
    foreach (probe_q[i]) begin
      op = ops[probe_q[i]];
      planned = op.plan_bcast;
      if (op.disp_cycle != op.min_cycle || op.slot != op.want_slot) begin
        fail($sformatf("bench: consumer %0d went in at %0d slot %0d, planned %0d slot %0d", op.id, op.disp_cycle,
                       op.slot, op.min_cycle, op.want_slot));
      end
      for (int s = 0; s < 3; s++) begin
        if (op.dep[s] == NONE) continue;
        p = ops[op.dep[s]];
        if (op.src_ready[s] || op.src_op[s] != p.id) fail($sformatf("bench: consumer %0d has its source ready", op.id));
        if (p.first_bcast != planned) begin
          fail($sformatf("bench: producer %0d broadcast first in %0d, planned %0d", p.id, p.first_bcast, planned));
        end
      end
    end
    probe_q.delete();
  endtask

  task automatic start_at_phase(int phase, output int d0);
    d0 = cyc + 1;
    while ((d0 + 2) % 6 != phase) d0++;
  endtask

  // Hit loads bring the miss counter down, so that the next loads are speculative
  task automatic calm();
    int id;
    while (level_cur > 1) begin
      wait_idle(400);
      for (int i = 0; i < 2; i++) begin
        id = mk(2 + i, 3);
        ops[id].force_status = HIT;
      end
      wait_idle(400);
    end
  endtask

  task automatic settle();
    wait_idle(600);
    wait_credits(100);
    calm();
    wait_credits(100);
  endtask

  // A speculative load on the pipe reports its status in m. One-cycle dependents on every port are
  // granted in m - 1 and in m. Consumers go in from four cycles before the status to two after it,
  // and after a hit the next load of the same slot misses.
  task automatic bit_round(int pipe, int phase, bit miss, int turn);
    int d0;
    int n0;
    int m;
    int l;
    int next_load;
    int balance;
    int avoid;
    int early [4];
    int late [4];
    int b = pipe * 6 + phase;
    settle();
    start_at_phase(phase, d0);
    n0 = d0 + 2;
    m  = n0 + 5;

    // a hit on the other pipe a cycle earlier keeps the miss counter level
    if (miss) begin
      balance = mk(3 - pipe, 3);
      ops[balance].force_status = HIT;
      plan_op(balance, d0 - 1, 0, 1'b1);
    end

    l = mk(2 + pipe, 3);
    ops[l].force_status = miss ? ((turn % 2 == 0) ? MISS : CONFLICT) : HIT;
    ops[l].wake_delay   = 2 + turn % 2;
    plan_op(l, d0, 0, 1'b1);
    for (int q = 0; q < 4; q++) begin
      early[q] = mk(q, 0, l);
      plan_op(early[q], d0 + (q + 1) / 4, (q + 1) % 4, q == 3);
    end
    for (int q = 0; q < 4; q++) begin
      late[q] = mk(q, 0, l);
      plan_op(late[q], d0 + 1 + (q + 1) / 4, (q + 1) % 4, q == 3);
    end

    cand_count = 0;
    add_cand(l, n0 + 3, n0 + 5, 2 + pipe, miss ? PC_MISS : (pipe == 0) ? PC_LOAD0 : PC_LOAD1);
    for (int q = 0; q < 4; q++) add_cand(early[q], n0 + 4, n0 + 6, q, PC_DEP);
    for (int q = 0; q < 4; q++) add_cand(late[q], n0 + 5, n0 + 7, q, PC_DEP);

    // after a hit, the next load of the slot is granted in m + 1 and misses
    next_load = NONE;
    if (!miss) begin
      next_load = mk(2 + pipe, 3, late[turn % 4]);
      ops[next_load].force_status = MISS;
      ops[next_load].wake_delay   = 1;
      plan_op(next_load, d0 + 2, 1, 1'b0);
    end
    avoid = miss ? NONE : 2 + pipe;
    place_probes(d0 + 2, miss ? 1 : 2, b, m, miss, avoid, turn);
    for (int d = d0 + 3; d <= d0 + 9; d++) place_probes(d, 0, b, m, miss, avoid, turn);
    wait_idle(600);

    if (ops[l].grant_cycle != n0 || ops[l].spec != 1 || ops[l].status_cycle != m) fail("bench: load of the round off plan");
    if (!miss && ops[next_load].grant_cycle != n0 + 6) fail("bench: next load of the slot off plan");
    for (int q = 0; q < 4; q++) begin
      if (ops[early[q]].first_grant != n0 + 4 || ops[late[q]].first_grant != n0 + 5) fail("bench: dependents off plan");
    end
    check_probes();
  endtask

  // Producer of one class on port p with consumers from well before its broadcast to two cycles after
  task automatic class_round(int cls, int p, bit miss, int turn);
    int d0;
    int start;
    int producer;
    int helper;
    int b0;
    int last;
    settle();
    start_at_phase(turn % 6, d0);
    cand_count = 0;
    case (cls)
      PC_SHIFT: begin
        helper = mk(2, 3);
        ops[helper].force_status = HIT;
        plan_op(helper, d0, 0, 1'b1);
        producer = mk(3, 3);
        ops[producer].force_status = miss ? MISS : HIT;
        ops[producer].wake_delay = 2;
        plan_op(producer, d0, 1, 1'b0);
        b0   = d0 + 6;
        last = d0 + 7;
        add_cand(producer, b0, last, 3, cls);
      end
      PC_PLAIN: begin
        producer = mk(2 + p % 2, 3);
        ops[producer].force_status = HIT;
        ops[producer].wake_delay = 3;
        plan_op(producer, d0, 0, 1'b1);
        b0   = d0 + 8;
        last = d0 + 7;
        add_cand(producer, b0, last, 2 + p % 2, cls);
      end
      default: begin
        start = mk((p + 1) % 4, 0);
        plan_op(start, d0, 0, 1'b1);
        producer = mk(p, cls, start);
        plan_op(producer, d0, 1, 1'b0);
        b0   = d0 + 3 + cls;
        last = d0 + 5;
        add_cand(producer, b0, last, p, cls);
      end
    endcase
    place_probes(d0, 2, NONE, NEVER, miss, NONE, turn);
    for (int d = d0 + 1; d <= last; d++) place_probes(d, 0, NONE, NEVER, miss, NONE, turn);
    wait_idle(600);
    check_probes();
  endtask

  // Ops whose destination differs from a recorded broadcast tag in one bit go in while the broadcast
  // is in the history, and consumers of that broadcast come after them
  function automatic bit tag_free(int tag);
    foreach (free_tags[i]) begin
      if (free_tags[i] == tag) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit near_taken(int pick [2][4], int r, int k, int key);
    for (int i = 0; i < r * 4 + k; i++) begin
      if (pick[i / 4][i % 4] == key) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic near_round(int turn);
    int d0;
    int producer [4];
    int renamer [2][4];
    int pick [2][4];
    int id;
    int q;
    int x;
    int best;
    settle();
    d0 = cyc + 1;
    for (int p = 0; p < 4; p++) begin
      producer[p] = mk(p, 0);
      plan_op(producer[p], d0, p, p == 0);
    end
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 4; k++) begin
        renamer[r][k] = mk((k + r) % 4, 0);
        plan_op(renamer[r][k], d0 + 2 + r, k, k == 0);
      end
    end
    for (int k = 0; k < 4; k++) begin
      id = mk((k + 2) % 4, 0, (k % 3 == 0) ? producer[k] : NONE, (k % 3 == 1) ? producer[k] : NONE,
              (k % 3 == 2) ? producer[k] : NONE);
      plan_op(id, d0 + 4, k, k == 0);
    end
    wait_dispatched(producer[3]);

    // each renamer takes a free tag near a producer's tag, first its turn in the schedule, else one
    // not yet covered
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 4; k++) begin
        best = NONE;
        for (int i = -1; i < 72 && best == NONE; i++) begin
          if (i < 0) begin
            if (turn >= 36) continue;
            q = (turn + k) % 4;
            x = (turn / 4 + 4 * r) % 9;
          end else begin
            q = i % 4;
            x = (i / 4) % 9;
            if (i < 36 && cov_near[k][q][x][r]) continue;
          end
          if (near_taken(pick, r, k, q * 16 + x) || !tag_free(int'(ops[producer[q]].dest) ^ (1 << x))) continue;
          best = q * 16 + x;
        end
        if (best == NONE) fail("bench: no free tag near a producer's tag");
        pick[r][k] = best;
        ops[renamer[r][k]].want_dest = int'(ops[producer[best / 16]].dest) ^ (1 << (best % 16));
      end
    end
    wait_idle(400);
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 4; k++) begin
        if (ops[renamer[r][k]].dest == 9'(ops[renamer[r][k]].want_dest)) cov_near[k][pick[r][k] / 16][pick[r][k] % 16][r] = 1'b1;
      end
    end
  endtask

  function automatic bit near_covered();
    foreach (cov_near[k, q, x, r]) begin
      if (!cov_near[k][q][x][r]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A flush in f kills producers granted near f, and their tags go to ops on the link in f + 1.
  // Consumers of those ops must not wake from the killed producers' broadcasts, whether these were
  // made before the flush or were still queued.
  task automatic reuse_round(int offset, int base, int shift, bit loads);
    int d0;
    int f;
    int anchor;
    int lat;
    int q;
    int gap;
    int producer [4];
    int renamed [4];
    int id;
    settle();
    d0 = cyc + 2;
    anchor = mk(0, 0);
    plan_op(anchor, d0 - 1, 0, 1'b1);
    for (int p = 0; p < 4; p++) begin
      lat = (loads && p >= 2) ? 3 : (base + p) % 3;
      producer[p] = mk(p, lat);
      ops[producer[p]].force_status = HIT;
      plan_op(producer[p], d0, p, p == 0);
    end
    f = d0 + 2 + offset;
    for (int k = 0; k < 4; k++) begin
      renamed[k] = mk((k + 2) % 4, 0);
      plan_op(renamed[k], f + 1, k, k == 0);
    end
    for (int k = 0; k < 4; k++) begin
      id = mk((k + 1) % 4, 0, renamed[k]);
      plan_op(id, f + 2, k, k == 0);
    end
    for (int k = 0; k < 4; k++) begin
      id = mk(k, 0, NONE, renamed[(k + 1) % 4]);
      plan_op(id, f + 3, k, k == 0);
    end
    wait_dispatched(anchor);
    flush_plan_cycle = f;
    flush_plan_rob   = ops[anchor].rob;
    wait_dispatched(producer[3]);
    for (int k = 0; k < 4; k++) ops[renamed[k]].want_dest = int'(ops[producer[(k + shift) % 4]].dest);
    wait_idle(400);
    if (ops[anchor].flushed) fail("bench: the op older than the flush was killed");
    for (int k = 0; k < 4; k++) begin
      q = (k + shift) % 4;
      if (!ops[producer[q]].flushed || ops[producer[q]].first_grant != d0 + 2) continue;
      if (ops[renamed[k]].dest != ops[producer[q]].dest) fail("bench: tag of a killed op not given again");
      gap = ops[producer[q]].first_bcast - f;
      if (ops[producer[q]].first_bcast != NONE && gap >= 0 && gap <= 3) cov_reuse[k][q][gap] = 1'b1;
    end
  endtask

  task automatic test_reuse();
    for (int offset = 0; offset < 2; offset++) begin
      for (int base = 0; base < 3; base++) begin
        for (int shift = 0; shift < 4; shift++) reuse_round(offset, base, shift, 1'b0);
      end
    end
    for (int offset = 0; offset < 4; offset++) begin
      for (int shift = 0; shift < 4; shift++) reuse_round(offset, shift % 3, shift, 1'b1);
    end
    for (int k = 0; k < 4; k++) begin
      for (int q = 0; q < 4; q++) begin
        for (int gap = 0; gap < 4; gap++) begin
          if ((gap < 3 || q >= 2) && !cov_reuse[k][q][gap]) begin
            fail($sformatf("bench: no tag of port %0d given again in slot %0d with the broadcast %0d after the flush",
                           q, k, gap));
          end
        end
      end
    end
  endtask

  task automatic check_class_cover(int first, int last);
    int top;
    for (int c = first; c <= last; c++) begin
      case (c)
        1:        top = 3;
        2:        top = 2;
        PC_SHIFT: top = 3;
        PC_PLAIN: top = 1;
        default:  top = 4;
      endcase
      for (int path = 0; path <= top; path++) begin
        for (int k = 0; k < 4; k++) begin
          for (int s = 0; s < 3; s++) begin
            if (!cov_class[c][path][k][s]) begin
              fail($sformatf("bench: no consumer in slot %0d, source %0d of a %s on path %0d", k, s, class_name(c),
                             path - 2));
            end
          end
        end
      end
    end
  endtask

  function automatic bit bit_covered(int b, bit miss);
    for (int q = 0; q < 4; q++) begin
      if (!cov_snoop[b][miss][q]) return 1'b0;
      for (int k = 0; k < 4; k++) begin
        for (int s = 0; s < 3; s++) begin
          if (miss) begin
            for (int path = 0; path < 3; path++) begin
              if ((path < 2 || q == 2 + b / 6) && !cov_miss[b][path][q][k][s]) return 1'b0;
            end
          end else begin
            if (q == 0 && (!cov_hit_slot[b][0][k][s] || !cov_hit_slot[b][1][k][s])) return 1'b0;
          end
        end
      end
      if (!miss && (!cov_hit_port[b][0][q] || !cov_hit_port[b][1][q])) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Consumers go in in the cycle of their loads' load_wake, so that the entry being written must catch the
  // wakeup broadcast of its write cycle. Both pipes wake together, and every source of every consumer names
  // one of the two loads, alternating by turn. Slots 0 and 2, or 1 and 3 with slot 0 idle, take the lowest
  // free entries.
  task automatic wake_write_round(int turn, bit odd_slots);
    int d0 = cyc + 1;
    int w  = d0 + 8;
    int load [2];
    int deps [3];
    int id;
    int first;
    for (int j = 0; j < 2; j++) begin
      load[j] = mk(2 + j, 3);
      ops[load[j]].force_status = (j == 0) ? MISS : CONFLICT;
      ops[load[j]].wake_delay   = 1;
      ops[load[j]].wake_pipe    = j;
      plan_op(load[j], d0, j, j == 0);
    end
    first = op_count;
    for (int k = odd_slots ? 1 : 0; k < 4; k++) begin
      for (int s = 0; s < 3; s++) deps[s] = load[(s + k + turn) % 2];
      id = mk(k, 0, deps[0], deps[1], deps[2]);
      plan_op(id, w, k, id == first);
    end
    wait_issued(load[0]);
    for (int j = 0; j < 2; j++) begin
      if (ops[load[j]].wake_cycle != w) fail($sformatf("bench: wakeup of load %0d in %0d, planned %0d", load[j], ops[load[j]].wake_cycle, w));
    end
    for (id = first; id < op_count; id++) begin
      for (int s = 0; s < 3; s++) begin
        if (ops[id].src_ready[s]) fail($sformatf("bench: consumer %0d of a wakeup has its source ready", id));
      end
    end
  endtask

  // Fillers dispatched one a cycle take the lowest free entries, so that the rounds reach every tile in turn.
  // They are released after each tile, which keeps the reorder window short.
  task automatic wake_write_sweep();
    int hold;
    int id;
    settle();
    for (int tile = 0; tile < 8; tile++) begin
      hold = NONE;
      if (tile > 0) begin
        hold = gate_load();
        for (int i = 1; i < tile * 10; i++) begin
          id = mk(i % 4, 0, hold);
          ops[id].new_group = 1'b1;
        end
        while (gen_q.size() > 0 || ops[hold].status_cycle == NONE) wait_cycles(1);
        wait_cycles(2);
      end
      for (int turn = 0; turn < 2; turn++) begin
        wake_write_round(turn, 1'b0);
        wake_write_round(turn, 1'b1);
      end
      if (hold != NONE) begin
        open_gate(hold);
        wait_idle(400);
      end
    end
  endtask

  // A hit clears its slot from the vectors that the broadcasts of its own cycle bring. A speculative load L
  // on the pipe is held back by a missed load's wakeup until nearly every entry holds a consumer of X, a
  // one-cycle op that L wakes through E and that is granted in L's hit cycle. Every source of every consumer
  // takes X's vector in that cycle, so a slot bit left behind keeps its entry and credit.
  task automatic clear_fill_round(int b);
    int c0;
    int n0;
    int m;
    int wait_delay;
    int gate;
    int l;
    int e;
    int x;
    int first;
    settle();
    c0 = cyc + 1;
    wait_delay = 21;
    while ((c0 + 9 + wait_delay) % 6 != b % 6) wait_delay++;
    n0 = c0 + 9 + wait_delay;
    m  = n0 + 5;
    gate = mk(2, 3);
    ops[gate].force_status = MISS;
    ops[gate].wake_delay   = wait_delay;
    plan_op(gate, c0, 0, 1'b1);
    l = mk(2 + b / 6, 3, gate);
    ops[l].force_status = HIT;
    plan_op(l, c0 + 1, 0, 1'b1);
    e = mk(0, 0, l);
    plan_op(e, c0 + 1, 1, 1'b0);
    x = mk(1, 0, l, e);
    plan_op(x, c0 + 1, 2, 1'b0);
    first = op_count;
    for (int i = 0; i < CREDITS - 4; i++) void'(mk(i % 4, 0, x, x, x));
    wait_issued(gate);
    if (ops[l].grant_cycle != n0 || ops[l].spec != 1 || ops[l].status_cycle != m || ops[e].grant_cycle != n0 + 4 ||
        ops[x].grant_cycle != m) begin
      fail($sformatf("bench: clear round of bit %0d off plan", b));
    end
    for (int id = first; id < op_count; id++) begin
      if (ops[id].disp_cycle > m - 2) fail($sformatf("bench: consumer %0d of the clear round went in late", id));
    end
  endtask

  // Missed loads whose wakeup the test program releases hold their dependents as long as it likes
  function automatic int gate_load();
    int id = mk(2, 3);
    ops[id].force_status = MISS;
    ops[id].wake_delay   = GATE_DELAY;
    ops[id].new_group    = 1'b1;
    return id;
  endfunction

  function automatic void open_gate(int gate);
    foreach (wake_q[i]) begin
      if (wake_q[i].op == gate) wake_q[i].cycle = cyc + 1;
    end
  endfunction

  // Every entry is written, one op a cycle, while nothing is free. Four of them, the sixth to eighth and the
  // last, issue, and a group of four takes their entries at once. The rest then issue while more ops go in,
  // so an entry that the group took and that was still counted free would be written over.
  task automatic full_group_round();
    int slow;
    int quick;
    int last;
    int id;
    int group [4];
    settle();
    quick = gate_load();
    slow  = gate_load();
    last  = gate_load();
    while (ops[last].status_cycle == NONE) wait_cycles(1);
    wait_credits(100);
    for (int i = 0; i < CREDITS; i++) begin
      id = mk(i % 4, i % 3, (i >= 5 && i <= 7) || i == CREDITS - 1 ? quick : slow);
      ops[id].new_group = 1'b1;
    end
    while (gen_q.size() > 0) wait_cycles(1);
    wait_cycles(4);
    if (credits_held != 0 || live.size() != CREDITS) fail($sformatf("bench: %0d entries filled", live.size()));
    open_gate(quick);
    while (credits_held < 4) wait_cycles(1);
    for (int k = 0; k < 4; k++) begin
      group[k] = mk(k, 0, last);
      ops[group[k]].new_group = (k == 0);
    end
    wait_dispatched(group[3]);
    if (ops[group[0]].disp_cycle != ops[group[3]].disp_cycle) fail("bench: group of four not dispatched together");
    open_gate(slow);
    for (int i = 0; i < 16; i++) void'(mk(i % 4, 0, last));
    while (gen_q.size() > 0) wait_cycles(1);
    wait_cycles(8);
    open_gate(last);
    wait_idle(1000);
  endtask

  // ==========================================================================
  // Tile sweep
  // ==========================================================================

  // Fillers that wait for a load far ahead keep the entries that the allocator hands out first, so
  // that the short rounds after them are written into other entries and tiles
  task automatic hold_entries(int count, output int hold);
    hold = mk(2, 3);
    ops[hold].force_status = MISS;
    ops[hold].wake_delay   = 3000;
    ops[hold].new_group    = 1'b1;
    for (int i = 0; i < count; i++) void'(mk(i % 4, i % 3, hold));
    while (gen_q.size() > 0 || ops[hold].status_cycle == NONE) wait_cycles(1);
    wait_cycles(2);
  endtask

  task automatic release_entries(int hold);
    foreach (wake_q[i]) begin
      if (wake_q[i].op == hold) wake_q[i].cycle = cyc + 1;
    end
    wait_idle(400);
  endtask

  task automatic wait_issued(int first);
    for (int id = first; id < op_count; id++) begin
      while (ops[id].appear_count == 0) wait_cycles(1);
    end
    wait_cycles(3);
  endtask

  // Consumers in every slot go in the cycle before their producer broadcasts
  task automatic snoop_round(int q, int lat, int first_source);
    int d = cyc + 1;
    int producer;
    int id;
    int deps [3];
    producer = mk(q, lat);
    plan_op(producer, d, 0, 1'b1);
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 3; s++) deps[s] = NONE;
      deps[(first_source + k) % 3] = producer;
      id = mk((q + 1 + k) % 4, 0, deps[0], deps[1], deps[2]);
      plan_op(id, d + 1 + lat, k, k == 0);
      ops[id].plan_bcast = d + 2 + lat;
      probe_q.push_back(id);
    end
    wait_issued(producer);
    check_probes();
  endtask

  // A one-cycle dependent of a speculative load is granted in the status cycle, a hit, and wakes
  // consumers that wait in their entries. The next load of the slot misses.
  task automatic clear_round(int pipe, int phase, int q);
    int d0;
    int n0;
    int l;
    int late;
    int next_load;
    int id;
    int deps [3];
    start_at_phase(phase, d0);
    n0 = d0 + 2;
    id = mk(3 - pipe, 3);
    ops[id].force_status = HIT;
    plan_op(id, d0 - 1, 0, 1'b1);
    l = mk(2 + pipe, 3);
    ops[l].force_status = HIT;
    plan_op(l, d0, 0, 1'b1);
    id = mk(q, 0, l);
    plan_op(id, d0, 1, 1'b0);
    late = mk(q, 0, l);
    plan_op(late, d0, 2, 1'b0);
    for (int d = d0 + 1; d <= d0 + 3; d++) begin
      for (int k = 0; k < 4; k++) begin
        for (int s = 0; s < 3; s++) deps[s] = NONE;
        deps[(k + d) % 3] = late;
        id = mk((pipe == 0) ? (k % 2) * 3 : k % 3, 0, deps[0], deps[1], deps[2]);
        plan_op(id, d, k, k == 0);
      end
    end
    next_load = mk(2 + pipe, 3);
    ops[next_load].force_status = MISS;
    ops[next_load].wake_delay   = 1;
    plan_op(next_load, n0 + 4, 0, 1'b1);
    wait_issued(l);
    if (ops[late].first_grant != n0 + 5 || ops[next_load].grant_cycle != n0 + 6) fail("bench: clear round off plan");
  endtask

  task automatic tile_sweep();
    int hold;
    for (int level = 0; level < 8; level++) begin
      settle();
      hold_entries(level * 9, hold);
      for (int r = 0; r < 12; r++) snoop_round(r % 4, (level + r) % 3, r % 3);
      clear_round((7 * level) % 12 / 6, (7 * level) % 6, level % 2);
      release_entries(hold);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  real figure_issue_rate;

  task automatic steady_rate(int window, bit loads, output real rate);
    int   warm = 48;
    int   start_count = 0;
    int   fed = 0;
    int   port;
    int   id;
    real  start_ns = 0.0;
    for (int c = 0; c < warm + window; c++) begin
      while (gen_q.size() < 12) begin
        port = fed % 4;
        id = mk(port, (loads && port >= 2) ? 3 : 0);
        if (loads && port >= 2) ops[id].force_status = HIT;
        fed++;
      end
      if (c == warm) begin
        start_count = issued_total;
        start_ns    = $realtime;
      end
      wait_cycles(1);
    end
    rate = real'(issued_total - start_count) / real'(window);
    if (!loads) begin
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_end_ns %0.1f", $realtime);
    end
  endtask

  task automatic test_workload();
    real rate;
    random_slots = 1'b0;
    steady_rate(3000, 1'b0, rate);
    $display("FIGURE issue_rate %0.3f", rate);
    if (rate < 4.0) fail($sformatf("issue rate %0.3f on independent work, expected 4", rate));
  endtask

  task automatic test_loadmix();
    real rate;
    hit_pct = 100;
    steady_rate(1500, 1'b1, rate);
    $display("FIGURE load_mix_issue_rate %0.3f", rate);
    if (rate < 4.0) fail($sformatf("issue rate %0.3f with two loads a cycle, expected 4", rate));
  endtask

  task automatic chain(int count, int port_mode, int lat, output int first, output int last);
    int prev = NONE;
    int port;
    for (int i = 0; i < count; i++) begin
      port = (port_mode < 0) ? i % 4 : port_mode;
      prev = mk(port, lat, prev);
      ops[prev].force_status = HIT;
      if (i == 0) first = prev;
    end
    last = prev;
  endtask

  function automatic int chain_gap(int first, int last, int step);
    int worst = 0;
    int gap;
    for (int id = first + step; id <= last; id += step) begin
      gap = ops[id].issue_cycle - ops[id - step].issue_cycle;
      if (gap > worst) worst = gap;
    end
    return worst;
  endfunction

  task automatic test_chain();
    int first;
    int last;
    int gap;
    int interval = 0;
    int worst_ready = 0;
    int id;
    int group [4];

    // dependent one-cycle chains
    chain(256, -1, 0, first, last);
    wait_idle(2000);
    interval = chain_gap(first, last, 1);
    chain(64, 2, 0, first, last);
    wait_idle(1000);
    gap = chain_gap(first, last, 1);
    if (gap > interval) interval = gap;
    $display("FIGURE chain_interval %0d", interval);
    if (interval != 1) fail($sformatf("one-cycle chain issues every %0d cycles", interval));

    // multi-cycle and load chains
    chain(24, 1, 1, first, last);
    wait_idle(1000);
    if (chain_gap(first, last, 1) != 2) fail("two-cycle chain does not issue every 2 cycles");
    chain(24, 0, 2, first, last);
    wait_idle(1000);
    if (chain_gap(first, last, 1) != 3) fail("three-cycle chain does not issue every 3 cycles");
    chain(12, 2, 3, first, last);
    wait_idle(1000);
    if (chain_gap(first, last, 1) != 4) fail("load chain on port 2 does not issue every 4 cycles");
    chain(12, 3, 3, first, last);
    wait_idle(1000);
    if (chain_gap(first, last, 1) != 4) fail("load chain on port 3 does not issue every 4 cycles");

    // ready at dispatch, nothing in the way
    random_slots = 1'b1;
    for (int rep = 0; rep < 3; rep++) begin
      for (int p = 0; p < 4; p++) begin
        for (int lat = 0; lat < 4; lat++) begin
          if (lat == 3 && p < 2) continue;
          wait_cycles(6);
          id = mk(p, lat);
          ops[id].force_status = HIT;
          wait_idle(200);
          gap = ops[id].issue_cycle - ops[id].disp_cycle;
          if (gap > worst_ready) worst_ready = gap;
        end
      end
      wait_cycles(6);
      for (int p = 0; p < 4; p++) begin
        group[p] = mk(p, (p >= 2 && rep == 1) ? 3 : rep == 2 ? p % 3 : 0);
        ops[group[p]].force_status = HIT;
      end
      wait_idle(200);
      for (int p = 0; p < 4; p++) begin
        if (ops[group[p]].disp_cycle != ops[group[0]].disp_cycle) fail("bench: group not dispatched together");
        if (ops[group[p]].issue_cycle - ops[group[p]].disp_cycle > worst_ready) begin
          worst_ready = ops[group[p]].issue_cycle - ops[group[p]].disp_cycle;
        end
      end
    end
    $display("FIGURE ready_issue_cycles %0d", worst_ready);
    if (worst_ready > 6) fail($sformatf("ready op took %0d cycles to issue, limit 6", worst_ready));
  endtask

  task automatic wake_case(int kind, int k);
    int producer;
    int helper;
    int first;
    int c1;
    int c2;
    int c3;
    int d;
    wait_idle(400);
    wait_cycles(3);
    first = op_count;
    case (kind)
      0: producer = mk(0, 0);
      1: producer = mk(1, 1);
      2: producer = mk(3, 2);
      3: begin
        producer = mk(2, 3);
        ops[producer].force_status = HIT;
      end
      4: begin
        helper = mk(2, 3);
        ops[helper].force_status = HIT;
        producer = mk(3, 3);
        ops[producer].force_status = HIT;
      end
      5: begin
        producer = mk(2, 3);
        ops[producer].force_status = MISS;
        ops[producer].wake_delay = 1 + k % 5;
      end
      6: begin
        producer = mk(3, 3);
        ops[producer].force_status = CONFLICT;
        ops[producer].wake_delay = 1 + k % 3;
      end
      7: begin
        helper = mk(2, 3);
        ops[helper].force_status = HIT;
        producer = mk(0, 0, helper);
      end
      default: begin
        helper = mk(3, 3);
        ops[helper].force_status = MISS;
        ops[helper].wake_delay = 2 + k % 4;
        producer = mk(1, 0, helper);
      end
    endcase
    ops[first].new_group = 1'b1;
    if (k == 0) begin
      c1 = mk(k % 4, 0, producer);
      c2 = mk((k + 1) % 4, 1, c1);
    end else begin
      wait_dispatched(producer);
      d = ops[producer].disp_cycle;
      c1 = mk(k % 4, 0, producer);
      ops[c1].min_cycle = d + k;
      ops[c1].exact = 1'b1;
      ops[c1].new_group = 1'b1;
      c2 = mk((k + 1) % 4, 1, c1);
    end
    c3 = mk(2 + k % 2, 3, producer, c2);
    ops[c3].force_status = (k % 3 == 0) ? MISS : HIT;
    ops[c3].wake_delay = 3;
    wait_idle(400);
    if (k == 0 && ops[c1].disp_cycle != ops[producer].disp_cycle) fail("bench: consumer not in the producer's group");
  endtask

  task automatic test_wakeup();
    int turn = 0;

    // every slot and source position on every producer class
    for (int lat = 0; lat < 3; lat++) begin
      for (int r = 0; r < 4; r++) begin
        class_round(PC_LAT0 + lat, (r + lat) % 4, 1'b0, turn);
        turn++;
      end
    end
    for (int r = 0; r < 4; r++) begin
      class_round(PC_SHIFT, 3, r % 2 == 1, turn);
      turn++;
    end
    ring_send(1, 0, 1, 16'h0000);
    ring_drain();
    ring_wait(20);
    for (int r = 0; r < 4; r++) begin
      class_round(PC_PLAIN, r, 1'b0, turn);
      turn++;
    end
    ring_send(1, 0, 1, 16'h0008);
    ring_drain();
    ring_wait(20);
    check_class_cover(PC_LAT0, PC_LAT0 + 2);
    check_class_cover(PC_SHIFT, PC_PLAIN);

    // destinations one bit away from a broadcast tag in the history
    for (int r = 0; !near_covered(); r++) begin
      if (r == 44) fail("bench: tags near a recorded broadcast not covered");
      near_round(r);
    end

    // the snoops of every tile
    tile_sweep();
    wake_write_sweep();

    random_slots = 1'b1;
    for (int kind = 0; kind < 9; kind++) begin
      for (int k = 0; k <= 11; k++) wake_case(kind, k);
    end
    random_slots = 1'b1;
    hit_pct  = 70;
    miss_pct = 20;
    random_traffic(500, 3, 40, 70);
  endtask

  // ==========================================================================
  // Ready sources and later broadcasts of their tags
  // ==========================================================================

  // A speculative load whose unused source names its own destination misses. The load is done at its status,
  // so it issues once and its credit is back within five cycles of the status.
  task automatic own_tag_round(int pipe, int s, bit conflict);
    int d0;
    int l;
    settle();
    d0 = cyc + 1;
    l = mk(2 + pipe, 3);
    ops[l].force_status = conflict ? CONFLICT : MISS;
    ops[l].wake_delay   = 2 + s;
    ops[l].name_op[s]   = l;
    plan_op(l, d0, s, 1'b1);
    wait_idle(200);
    if (ops[l].grant_cycle != d0 + 2 || ops[l].spec != 1 || ops[l].status_cycle != d0 + 7) begin
      fail("bench: load naming its own destination off plan");
    end
  endtask

  // A speculative load L on the link in cycle 0 broadcasts in 5 and misses in 7. An op whose sources are all
  // ready, one of them an unused source that names L's destination, goes in from cycle 3 to 9, so that L's
  // broadcast and miss meet it in its entry, in its write cycle, in AL, in DI or in the history. Nothing holds
  // it back, so it issues exactly four cycles after it enters.
  task automatic ready_name_round(int pipe, int entry);
    int d0;
    int l;
    int x;
    settle();
    d0 = cyc + 1;
    l = mk(2 + pipe, 3);
    ops[l].force_status = MISS;
    ops[l].wake_delay   = 20;
    plan_op(l, d0, 0, 1'b1);
    x = mk((entry + pipe) % 2, 0);
    ops[x].name_op[entry % 3] = l;
    plan_op(x, d0 + entry, (entry + pipe) % 4, 1'b1);
    wait_idle(300);
    if (ops[l].grant_cycle != d0 + 2 || ops[l].spec != 1 || ops[l].status_cycle != d0 + 7) begin
      fail("bench: load of a named destination off plan");
    end
    if (ops[x].issue_cycle != ops[x].disp_cycle + 4) begin
      fail($sformatf("op %0d with ready sources entered in %0d and issued in %0d", x, ops[x].disp_cycle,
                     ops[x].issue_cycle));
    end
  endtask

  // C waits for a load W that misses, and its unused source names a free tag X. Rename gives X to Q, a
  // dependent of a speculative load L, which broadcasts X with L's slot. L misses, and a flush at L kills Q,
  // so X is never broadcast again. C is granted two cycles after W's wakeup.
  task automatic free_tag_round(int s);
    int d0;
    int x;
    int w;
    int c;
    int l;
    int q;
    int deps [3];
    settle();
    d0 = cyc + 1;
    x = free_tags[free_tags.size() / 2];
    w = mk(3, 3);
    ops[w].force_status = MISS;
    ops[w].wake_delay   = 59;
    plan_op(w, d0, 0, 1'b1);
    for (int k = 0; k < 3; k++) deps[k] = NONE;
    deps[s] = w;
    c = mk(1, 0, deps[0], deps[1], deps[2]);
    ops[c].name_tag[(s + 1) % 3] = x;
    plan_op(c, d0, 1, 1'b0);
    l = mk(2, 3);
    ops[l].force_status = MISS;
    ops[l].wake_delay   = 10;
    plan_op(l, d0 + 4, 0, 1'b1);
    q = mk(0, 0, l);
    ops[q].want_dest = x;
    plan_op(q, d0 + 5, 0, 1'b1);
    wait_dispatched(l);
    flush_plan_cycle = d0 + 13;
    flush_plan_rob   = ops[l].rob;
    wait_idle(300);
    wait_cycles(3);
    if (ops[q].dest != 9'(x) || ops[q].first_grant != d0 + 10 || !ops[q].flushed || ops[l].status_cycle != d0 + 11 ||
        ops[w].wake_cycle != d0 + 66) begin
      fail("bench: free tag round off plan");
    end
    if (ops[c].grant_cycle != d0 + 68 || ops[c].issue_cycle != d0 + 70) begin
      fail($sformatf("bench: consumer %0d of the free tag round granted in %0d, issued in %0d, planned %0d", c,
                     ops[c].grant_cycle, ops[c].issue_cycle, d0 + 68));
    end
  endtask

  // P's destination D goes to Q once P has retired, while C, which has P's value, waits for a load W that
  // misses. C is dispatched after P's issue with the source ready, or with P and woken by P's broadcast. Q is
  // a dependent of a speculative load L and broadcasts D with L's slot, L misses and a flush at L kills Q.
  // C is granted two cycles after W's wakeup.
  task automatic retired_tag_round(bit woken, int s);
    int d0;
    int p;
    int w;
    int c;
    int l;
    int q;
    int deps [3];
    settle();
    d0 = cyc + 1;
    p = mk(0, 0);
    plan_op(p, d0, 0, 1'b1);
    w = mk(3, 3);
    ops[w].force_status = MISS;
    ops[w].wake_delay   = 73;
    plan_op(w, d0, 1, 1'b0);
    for (int k = 0; k < 3; k++) deps[k] = NONE;
    deps[s]           = p;
    deps[(s + 1) % 3] = w;
    c = mk(1, 0, deps[0], deps[1], deps[2]);
    plan_op(c, woken ? d0 : d0 + 6, woken ? 2 : 0, !woken);
    l = mk(2, 3);
    ops[l].force_status = MISS;
    ops[l].wake_delay   = 10;
    plan_op(l, d0 + 22, 0, 1'b1);
    q = mk(0, 0, l);
    plan_op(q, d0 + 22, 1, 1'b0);
    wait_dispatched(c);
    ops[q].want_dest = int'(ops[p].dest);
    wait_dispatched(l);
    flush_plan_cycle = d0 + 31;
    flush_plan_rob   = ops[l].rob;
    wait_idle(300);
    wait_cycles(3);
    if (ops[c].src_ready[s] == woken || ops[c].src_op[s] != p) fail("bench: consumer of the retired tag round off plan");
    if (ops[q].dest != ops[p].dest || ops[q].first_grant != d0 + 28 || !ops[q].flushed || ops[l].status_cycle != d0 + 29 ||
        ops[w].wake_cycle != d0 + 80) begin
      fail("bench: retired tag round off plan");
    end
    if (ops[c].grant_cycle != d0 + 82 || ops[c].issue_cycle != d0 + 84) begin
      fail($sformatf("bench: consumer %0d of the retired tag round granted in %0d, issued in %0d, planned %0d", c,
                     ops[c].grant_cycle, ops[c].issue_cycle, d0 + 82));
    end
  endtask

  // A speculative load L misses, and its load_wake comes in the cycle before the status, so that the wakeup
  // broadcast and the kill meet on the sources that L's own broadcast woke. The wakeup wins: the consumers,
  // whose grant the kill removes, are granted again in the cycle after the status.
  task automatic wake_kill_round(int pipe);
    int d0;
    int l;
    int first;
    settle();
    d0 = cyc + 1;
    l = mk(2 + pipe, 3);
    ops[l].force_status = (pipe == 0) ? MISS : CONFLICT;
    ops[l].wake_early   = 1'b1;
    plan_op(l, d0, 0, 1'b1);
    first = op_count;
    for (int k = 1; k < 4; k++) begin
      void'(mk((k == 3) ? 3 - pipe : k - 1, 0, (k == 1) ? l : NONE, (k == 2) ? l : NONE, (k == 3) ? l : NONE));
      plan_op(op_count - 1, d0, k, 1'b0);
    end
    wait_idle(200);
    wait_cycles(3);
    if (ops[l].grant_cycle != d0 + 2 || ops[l].spec != 1 || ops[l].wake_cycle != d0 + 6 || ops[l].status_cycle != d0 + 7) begin
      fail("bench: load of the wakeup and kill round off plan");
    end
    for (int id = first; id < op_count; id++) begin
      if (ops[id].first_grant != d0 + 6 || ops[id].grant_cycle != d0 + 8 || ops[id].issue_cycle != d0 + 10) begin
        fail($sformatf("op %0d woken and killed in one cycle granted first in %0d and last in %0d, planned %0d and %0d",
                       id, ops[id].first_grant, ops[id].grant_cycle, d0 + 6, d0 + 8));
      end
    end
  endtask

  task automatic ready_name_rounds();
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int s = 0; s < 3; s++) own_tag_round(pipe, s, (pipe + s) % 2 == 1);
      for (int entry = 3; entry <= 9; entry++) ready_name_round(pipe, entry);
    end
    for (int s = 0; s < 3; s++) free_tag_round(s);
    for (int s = 0; s < 2; s++) begin
      retired_tag_round(1'b0, s);
      retired_tag_round(1'b1, s + 1);
    end
    for (int pipe = 0; pipe < 2; pipe++) wake_kill_round(pipe);
  endtask

  task automatic test_loads();
    int l;
    int a;
    int b;
    int e;
    int pair;
    int phase;
    int turn = 0;
    int rounds;

    // every vector bit against every dispatch slot, source position, history record and port
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      for (int miss = 1; miss >= 0; miss--) begin
        rounds = 0;
        while (!bit_covered(bit_index, miss == 1)) begin
          if (rounds == 16) fail($sformatf("bench: vector bit %0d not covered with miss %0d", bit_index, miss));
          bit_round(bit_index / 6, bit_index % 6, miss == 1, turn);
          rounds++;
          turn++;
        end
      end
    end
    $display("bench: %0d load rounds", turn);

    // the hit clear on a full scheduler, every slot
    for (int bit_index = 0; bit_index < 12; bit_index++) clear_fill_round(bit_index);
    check_class_cover(PC_LOAD0, PC_LOAD1);
    check_class_cover(PC_MISS, PC_DEP);

    // back to back on one pipe, alternating hit and miss
    for (int pipe = 0; pipe < 2; pipe++) begin
      wait_idle(1000);
      for (int i = 0; i < 48; i++) begin
        l = mk(2 + pipe, 3);
        ops[l].new_group = 1'b1;
        ops[l].force_status = (i % 2 == 1) ? MISS : HIT;
        ops[l].wake_delay = 2 + i % 5;
        a = mk(0, 0, l);
        b = mk(1, 0, a);
      end
    end
    wait_idle(1500);

    // miss counter across the threshold both ways, loads in flight
    for (int c = 0; c < 360; c++) begin
      phase = c % 120;
      while (gen_q.size() < 8) begin
        a = mk(2, 3);
        b = mk(3, 3);
        ops[a].force_status = (phase >= 40 && phase < 60) ? MISS : (phase >= 60 && phase < 64) ? CONFLICT : HIT;
        ops[b].force_status = (phase >= 44 && phase < 62) ? CONFLICT : HIT;
        ops[a].wake_delay = 2 + c % 4;
        ops[b].wake_delay = 1 + c % 3;
        void'(mk(0, 0, a));
        void'(mk(1, 0, b, a));
      end
      wait_cycles(1);
    end
    wait_idle(1500);
    if (loads_plain == 0 || loads_spec == 0) fail("bench: miss counter never paused speculation");

    // bank conflicts, each load issues once
    for (int i = 0; i < 60; i++) begin
      a = mk(2, 3);
      ops[a].new_group = 1'b1;
      b = mk(3, 3);
      ops[a].force_status = (i % 3 == 0) ? CONFLICT : HIT;
      ops[b].force_status = (i % 3 == 1) ? CONFLICT : (i % 3 == 2) ? MISS : HIT;
      ops[a].wake_delay = 1 + i % 4;
      ops[b].wake_delay = 1 + i % 5;
      void'(mk(i % 2, 0, a, b));
    end
    wait_idle(1500);

    // miss in the cycle that a second-level dependent is granted
    for (int rep = 0; rep < 8; rep++) begin
      wait_idle(400);
      wait_cycles(2);
      if (rep % 2 == 1) begin
        pair = mk(2, 3);
        ops[pair].force_status = HIT;
        ops[pair].new_group = 1'b1;
        l = mk(3, 3);
      end else begin
        l = mk(2, 3);
        ops[l].new_group = 1'b1;
      end
      ops[l].force_status = (rep == 6) ? CONFLICT : MISS;
      ops[l].wake_delay = 1 + rep;
      a = mk(0, 0, l);
      e = mk(1, 0, a);
      if (rep % 2 == 0) begin
        b = mk(3, 3, e);
        ops[b].force_status = HIT;
      end
      void'(mk(0, 1, e));
      void'(mk(1, 0, e, a));
    end
    wait_idle(1000);
    if (cancel_rd == 0 || cancel_al == 0) begin
      fail($sformatf("bench: kills reached RD %0d and grants %0d times", cancel_rd, cancel_al));
    end

    // ready sources that name the tags of later producers
    ready_name_rounds();

    // mixed loads
    hit_pct  = 60;
    miss_pct = 25;
    random_traffic(400, 4, 70, 60);
  endtask

  task automatic test_starve();
    int c;
    int x;
    int p;
    int q;
    random_slots = 1'b0;
    for (int rep = 0; rep < 12; rep++) begin
      wait_idle(1000);
      wait_cycles(2);
      p = rep % 4;
      q = (p + 1) % 4;
      c = mk(q, 0);
      ops[c].new_group = 1'b1;
      for (int i = 0; i < 3 + rep % 4; i++) c = mk(q, 0, c);
      x = mk(p, 0, c);
      for (int i = 0; i < 40; i++) begin
        if (p == 3) begin
          void'(mk(2, 3));
          ops[op_count - 1].force_status = HIT;
          void'(mk(3, 3));
          ops[op_count - 1].force_status = HIT;
        end else if (p == 2 && i % 3 != 2) begin
          void'(mk(2, 3));
          ops[op_count - 1].force_status = HIT;
        end else begin
          void'(mk(p, (i + rep) % 2 == 0 ? 2 : 1));
        end
      end
    end
    wait_idle(2000);
    $display("bench: longest wait of an oldest ready op %0d cycles", max_block_wait);
    if (max_block_wait < MAX_WAIT) begin
      fail($sformatf("bench: reservation blocked an oldest op for at most %0d cycles", max_block_wait));
    end
  endtask

  task automatic test_flush();
    int target;
    int link_target;
    int same_cycle_flushes = 0;
    int kind;
    int l;
    int filled;
    random_slots = 1'b1;
    hit_pct  = 60;
    miss_pct = 30;
    for (int f = 0; f < 42; f++) begin
      random_traffic(rnd_range(14, 30), 4, 35, 55);
      kind = f % 7;
      target = NONE;
      case (kind)
        0: target = live_from(1);
        1: target = live_from(2);
        2: target = live_from(rnd_range(3, 4));
        3: target = live_from(rnd_range(5, 8));
        default: ;
      endcase
      // kind 6 names an op that is on the link in the flush cycle
      if (kind == 4 && live.size() > 0) flush_rob_value(ops[live[0]].rob - 9'd1);
      else if (kind == 6 && gen_q.size() > 3) begin
        link_target = gen_q[1];
        flush_at(link_target);
        if (ops[link_target].disp_cycle == cyc - 1 && !ops[link_target].flushed) same_cycle_flushes++;
      end
      else if (kind == 5 && live.size() > 2) begin
        flush_at(live[live.size() - 1]);
        flush_at(live[live.size() / 2]);
      end else if (target != NONE) flush_at(target);
    end
    wait_idle(3000);
    $display("bench: flush kills on the link %0d, DI %0d, entries %0d, SEL %0d, RD %0d (%0d issued), held %0d",
             kill_link, kill_di, kill_entry, kill_sel, kill_rd, flushed_shown, kill_held);
    $display("bench: %0d ops on the link in the cycle after a flush", boundary_ops);
    if (kill_link == 0 || kill_di == 0 || kill_entry == 0 || kill_sel == 0 || kill_rd == 0 || boundary_ops == 0 ||
        same_cycle_flushes == 0) begin
      fail("bench: a flush stage was not reached");
    end

    // tags of killed ops given again at once
    test_reuse();

    // a flush in every cycle, past bit 11 of FLUSH_COUNT, with counters read as they run
    flush_storm = 1'b1;
    hit_pct  = 70;
    miss_pct = 20;
    for (int i = 0; i < 22; i++) begin
      random_traffic(100, 2, 30, 40);
      if (live.size() > 4) flush_at(live[live.size() - 2]);
      ring_send(2, 0, 5, 16'h0000);
      ring_send(2, 0, 3 + i % 4, 16'h0000);
    end
    flush_storm = 1'b0;
    wait_idle(1000);
    if (flush_total <= 2048) fail($sformatf("bench: only %0d flushes", flush_total));
    ring_drain();
    ring_wait(20);
    read_back(5, 16'(flush_total));

    // every entry usable after the flushes
    wait_credits(200);
    l = mk(2, 3);
    ops[l].force_status = MISS;
    ops[l].wake_delay = 160;
    while (ops[l].status_cycle == NONE) wait_cycles(1);
    wait_credits(40);
    for (int i = 0; i < CREDITS; i++) void'(mk(i % 4, (i % 4 >= 2 && i % 3 == 0) ? 3 : i % 3, l));
    while (gen_q.size() > 0) begin
      wait_cycles(1);
      if (ops[l].wake_cycle != NONE) fail("bench: fill did not complete before the wake");
    end
    wait_cycles(4);
    filled = live.size();
    if (filled != CREDITS || credits_held != 0) begin
      fail($sformatf("only %0d entries filled, rename holds %0d", filled, credits_held));
    end
    wait_idle(1000);

    // a group of four into the only free entries of a full scheduler
    full_group_round();
  endtask

  task automatic read_back(int addr, logic [15:0] expected);
    ring_send(2, 0, addr, 16'hDEAD);
    ring_gap(2);
    ring_drain();
    if (last_read_value != expected) begin
      fail($sformatf("register %0d read %h, expected %h", addr, last_read_value, expected));
    end
  endtask

  // A core reset of hold cycles (33 to 55 ring cycles) follows traffic that leaves the counters and the miss
  // level above zero. rst_n falls in a ring cycle modulo 3 and a core cycle within it that phase gives, so that
  // nine phases meet the counter handshake every 3.3 ns of its period of three ring cycles. The counters are read
  // from 23 ring cycles into the reset, when every value from before it is too old, and again from gap ring
  // cycles before it ends.
  task automatic long_reset_round(int hold, int phase, int gap);
    int start;
    int ring_start;
    int mark;
    int id;

    // counters and miss level above zero
    random_traffic(20, 4, 50, 50);
    for (int i = 0; i < 4; i++) begin
      id = mk(2 + i % 2, 3);
      ops[id].force_status = MISS;
      ops[id].wake_delay   = 40;
    end
    while (ops[id].status_cycle == NONE) wait_cycles(1);
    if (level_cur == 0) fail("bench: miss level zero before the long reset");

    // reads well into the reset
    mark = rcyc;
    while (rcyc == mark || rcyc % 3 != phase % 3) wait_cycles(1);
    wait_cycles(1 + 3 * (phase / 3));
    core_reset_req = 1'b1;
    start = cyc;
    wait_cycles(3);
    gen_q.delete();
    recent.delete();
    ring_start = rcyc;
    while (rcyc < ring_start + 23) wait_cycles(1);
    counter_reads(5);

    // reads as it ends
    while (cyc < start + hold - 9 * gap) wait_cycles(1);
    counter_reads(5);
    while (cyc < start + hold) wait_cycles(1);
    core_release_req = 1'b1;
    wait_cycles(1);
    while (burst_from == NEVER) wait_cycles(1);
    wait_credits(200);
  endtask

  task automatic test_reset();
    int id;
    int spec_mark;
    random_slots = 1'b1;
    junk_idle    = 1'b1;
    hit_pct      = 55;
    miss_pct     = 35;

    // core reset in mid-traffic, ring reads running across it
    for (int i = 0; i < 28; i++) begin
      ring_send(2, 0, i % 7, 16'h0000);
      ring_gap(1);
    end
    random_traffic(240, 4, 50, 50);
    if (ring_q.size() < 20) fail("bench: ring idle at the core reset");
    junk_in_reset = 1'b1;
    core_reset_req = 1'b1;
    wait_cycles(7);
    gen_q.delete();
    recent.delete();
    for (int i = 0; i < 8; i++) begin
      id = mk(i % 4, (i % 4 >= 2) ? 3 : 0);
      ops[id].force_status = HIT;
    end
    core_release_req = 1'b1;
    wait_cycles(1);
    while (burst_from == NEVER) wait_cycles(1);
    ops[gen_q[0]].min_cycle = burst_from + 1;
    ops[gen_q[0]].exact = 1'b1;
    wait_credits(200);
    ring_wait(25);
    read_back(2, 16'h0000);
    random_traffic(200, 4, 50, 50);

    // speculation off, then a ring reset in mid-packet restores it
    ring_drain();
    ring_send(1, 0, 1, 16'h0000);
    ring_drain();
    ring_wait(20);
    spec_mark = loads_spec;
    random_traffic(200, 4, 60, 50);
    if (loads_spec != spec_mark) fail("speculative load issued with SPEC_CTRL at 0");
    ring_junk = 1'b1;
    ring_force.push_back(ring_word(1'b0, '0));
    ring_force.push_back(ring_word(1'b1, ring_header(2, 0, 0)));
    ring_force.push_back(ring_word(1'b1, 16'h5555));
    ring_reset_req = 1'b1;
    random_traffic(80, 4, 60, 50);
    ring_send(2, 0, 1, 16'h0000);
    ring_gap(1);
    ring_send(2, 0, 0, 16'h0000);
    ring_release_req = 1'b1;
    random_traffic(30, 4, 60, 50);
    ring_drain();
    if (spec_ring != 4'(SPEC_DEFAULT)) fail("bench: ring reset did not restore the threshold in the model");
    ring_wait(22);
    spec_mark = loads_spec;
    random_traffic(300, 4, 60, 50);
    if (loads_spec == spec_mark) fail("no speculative load after the ring reset restored SPEC_CTRL");

    // Long core resets at several lengths and phases against the ring, with speculation off. Loads from 16 ring
    // cycles after the last reset must follow SPEC_CTRL, and before that either it or the default.
    ring_send(1, 0, 1, 16'h0000);
    ring_drain();
    for (int phase = 0; phase < 9; phase++) long_reset_round((phase == 4) ? 500 : 300 + 9 * phase, phase, phase % 4);
    random_traffic(200, 4, 60, 50);
  endtask

  task automatic test_ring();
    int l;
    int mark;
    random_slots = 1'b1;
    ring_gap(3);

    // identity, defaults and unknown addresses
    read_back(0, RING_ID);
    read_back(1, 16'h0008);
    read_back(7, 16'h0000);
    read_back(255, 16'h0000);
    ring_send(1, 0, 64, 16'h1234);
    read_back(64, 16'h0000);
    ring_send(1, 0, 0, 16'h1234);
    read_back(0, RING_ID);

    // configuration
    ring_send(1, 0, 1, 16'hFFF5);
    read_back(1, 16'h0005);
    ring_send(1, 0, 1, 16'h0003);
    read_back(1, 16'h0003);

    // hops, responses and other commands pass through
    ring_send(1, 3, 1, 16'h000C);
    ring_send(2, 1, 1, 16'hBEEF);
    ring_send(3, 0, 1, 16'h0077);
    ring_send(0, 5, 9, 16'h0101);
    ring_send(2, 63, 0, 16'h2222);
    ring_send(1, 0, 1, 16'h0009);
    ring_send(2, 0, 1, 16'h0000);
    ring_drain();
    read_back(1, 16'h0009);

    // speculation off, on, and at a low threshold with misses
    ring_send(1, 0, 1, 16'h0000);
    ring_drain();
    ring_wait(20);
    hit_pct  = 80;
    miss_pct = 10;
    mark = loads_spec;
    counter_reads(20);
    random_traffic(200, 4, 70, 60);
    if (loads_spec != mark) fail("speculative load issued with SPEC_CTRL at 0");
    ring_send(1, 0, 1, 16'h000F);
    ring_drain();
    ring_wait(20);
    mark = loads_plain;
    counter_reads(20);
    random_traffic(200, 4, 70, 60);
    if (loads_plain != mark) fail("plain load issued with SPEC_CTRL at 15 and few misses");
    ring_send(1, 0, 1, 16'h0002);
    ring_drain();
    hit_pct  = 50;
    miss_pct = 30;
    counter_reads(30);
    random_traffic(300, 4, 70, 60);
    for (int i = 0; i < 4; i++) begin
      if (live.size() > 4) flush_at(live[live.size() - 3]);
      random_traffic(30, 4, 70, 60);
    end

    // counters once the core is quiet
    wait_idle(2000);
    ring_wait(30);
    read_back(3, 16'(issued_total));
    read_back(4, 16'(miss_total));
    read_back(5, 16'(flush_total));
    read_back(2, 16'(level_cur));
    ring_send(2, 0, 6, 16'h0000);
    ring_drain();
    $display("bench: CANCEL_COUNT %0d, kills in RD %0d, at the grant %0d", last_read_value, cancel_rd, cancel_al);
    if (int'(last_read_value) < cancel_rd || int'(last_read_value) > cancel_rd + cancel_al) begin
      fail($sformatf("CANCEL_COUNT %0d outside %0d..%0d", last_read_value, cancel_rd, cancel_rd + cancel_al));
    end
    if (cancel_rd + cancel_al == 0 || miss_total == 0 || flush_total == 0) fail("bench: counters not exercised");

    // read-only registers ignore writes
    ring_send(1, 0, 2, 16'h000F);
    ring_send(1, 0, 3, 16'h4321);
    ring_send(1, 0, 6, 16'h1111);
    read_back(3, 16'(issued_total));
    read_back(2, 16'(level_cur));

    // miss counter raised, then read while quiet
    for (int i = 0; i < 5; i++) begin
      l = mk(2, 3);
      ops[l].new_group = 1'b1;
      ops[l].force_status = MISS;
      ops[l].wake_delay = 2;
      l = mk(3, 3);
      ops[l].force_status = CONFLICT;
      ops[l].wake_delay = 3;
    end
    wait_idle(500);
    ring_wait(20);
    if (level_cur < 6) fail($sformatf("bench: miss counter only reached %0d", level_cur));
    read_back(2, 16'(level_cur));
    read_back(4, 16'(miss_total));

    // credits run out and come back
    ring_send(1, 0, 1, 16'h0008);
    ring_drain();
    l = mk(2, 3);
    ops[l].force_status = MISS;
    ops[l].wake_delay = 120;
    for (int i = 0; i < 150; i++) void'(mk(i % 4, i % 3, l));
    wait_idle(2000);
    if (max_zero_credit_run < 60) begin
      fail($sformatf("bench: dispatch stalled on credits for only %0d cycles", max_zero_credit_run));
    end
    read_back(0, RING_ID);
  endtask

  // Core reset in mid-traffic. Rename raises the link some cycles after rst_n, and its first op goes in
  // the first cycle that a credit allows.
  task automatic reset_with_link(int hold, int delay);
    int id;
    core_reset_req = 1'b1;
    wait_cycles(hold + 1);
    gen_q.delete();
    recent.delete();
    link_delay = delay;
    for (int i = 0; i < 6; i++) begin
      id = mk(i % 4, (i % 4 >= 2 && i % 3 == 0) ? 3 : i % 3);
      ops[id].force_status = HIT;
    end
    id = gen_q[0];
    core_release_req = 1'b1;
    wait_cycles(1);
    while (burst_from == NEVER) wait_cycles(1);
    if (burst_from != rst_y + 3 + ((delay > 2) ? delay - 2 : 0)) begin
      fail($sformatf("bench: credits due from %0d with the link %0d cycles late", burst_from, delay));
    end
    ops[id].min_cycle = burst_from + 1;
    ops[id].exact = 1'b1;
    wait_dispatched(id);
    link_delay = 0;
  endtask

  task automatic test_linkup();
    int id;
    random_slots = 1'b1;
    junk_in_reset = 1'b1;
    hit_pct  = 70;
    miss_pct = 20;
    random_traffic(150, 4, 40, 50);
    for (int i = 0; i < 3; i++) begin
      if (live.size() > 4) flush_at(live[live.size() - 2]);
      random_traffic(20, 4, 40, 50);
    end
    drain_check();

    // resets in mid-traffic, the link rising 0, 1 and 5 cycles after rst_n
    reset_with_link(4, 0);
    random_traffic(50, 4, 50, 50);
    reset_with_link(6, 1);
    random_traffic(50, 4, 50, 50);
    reset_with_link(9, 5);
    random_traffic(40, 4, 50, 50);
    drain_check();

    // rename stays down after a reset, then comes up
    core_reset_req = 1'b1;
    wait_cycles(2);
    link_up_want = 1'b0;
    wait_cycles(5);
    core_release_req = 1'b1;
    wait_cycles(70);
    if (credits_held != 0) fail("credits returned while the link was down");
    link_up_want = 1'b1;
    id = mk(0, 0);
    while (burst_from == NEVER) wait_cycles(1);
    ops[id].min_cycle = burst_from + 1;
    ops[id].exact = 1'b1;
    wait_credits(60);
    random_traffic(150, 4, 40, 50);
  endtask

  task automatic test_random();
    random_slots = 1'b1;
    junk_idle    = 1'b1;
    hit_pct      = 70;
    miss_pct     = 18;
    for (int block = 0; block < 10; block++) begin
      random_traffic(rnd_range(120, 220), rnd_range(1, 4), rnd_range(20, 60), rnd_range(30, 80));
      if (live.size() > 3 && chance(70)) flush_at(live[rnd_range(0, live.size() - 1)]);
      if (block % 4 == 1) counter_reads(8);
      if (block % 4 == 3) begin
        ring_send(1, 0, 1, 16'(rnd_range(0, 12)));
        ring_gap(1);
      end
      if (chance(30)) wait_cycles(rnd_range(5, 30));
    end
  endtask

  // ==========================================================================
  // Capture mode
  // ==========================================================================

  // In capture the functional clocks are stopped and test_mode gives every group clock and the ring logic its
  // scan clock, all four aligned, and the reset ports act directly. The block then runs as in func on one 4 ns
  // clock, so an op goes from the link to its issue port in four scan cycles, and every registered output
  // changes only at the rising edge.
  localparam real SCAN_NS      = 4.0;
  localparam int  SCAN_CYCLES  = 48;
  localparam int  SCAN_RESET   = 5;
  localparam int  SCAN_LINK    = 6;

  typedef struct packed {
    logic [3:0]   valid;
    logic [109:0] uop_0;
    logic [109:0] uop_1;
    logic [109:0] uop_2;
    logic [109:0] uop_3;
    logic [1:0]   load_spec;
    logic         load_shift;
    logic [2:0]   credit;
    logic         ring_valid;
    logic [15:0]  ring_data;
  } outputs_t;

  function automatic outputs_t outputs_now();
    outputs_t o;
    o.valid      = issue_valid;
    o.uop_0      = issue_uop_0;
    o.uop_1      = issue_uop_1;
    o.uop_2      = issue_uop_2;
    o.uop_3      = issue_uop_3;
    o.load_spec  = issue_load_spec;
    o.load_shift = issue_load_shift;
    o.credit     = disp_credit;
    o.ring_valid = ring_out_valid;
    o.ring_data  = ring_out_data;
    return o;
  endfunction

  task automatic scan_clocks(logic level);
    scan_clk_0 = level;
    scan_clk_1 = level;
    scan_clk_2 = level;
    scan_clk_3 = level;
  endtask

  task automatic test_capture();
    outputs_t     early;
    outputs_t     late;
    logic [109:0] uop [4];
    logic [109:0] seen [4];
    int           credits      = 0;
    int           first_credit = NONE;
    int           disp_at      = NONE;
    int           issued       = 0;

    // functional clocks stopped low, then test mode
    clk_on      = 1'b0;
    ring_clk_on = 1'b0;
    #(2.0 * RING_NS);
    if (clk || ring_clk) fail("bench: functional clocks did not stop");
    disp_valid      = '0;
    disp_link_up    = 1'b0;
    flush_valid     = 1'b0;
    load_wake_valid = '0;
    load_status_0   = '0;
    load_status_1   = '0;
    ring_in_valid   = 1'b0;
    ring_in_data    = '0;
    rst_n           = 1'b0;
    ring_rst_n      = 1'b0;
    scan_en         = 1'b0;
    #(RING_NS);
    test_mode = 1'b1;
    #(RING_NS);

    // one port each, a load on port 2 and a two-cycle op on port 3
    for (int p = 0; p < 4; p++) begin
      uop[p]          = '0;
      uop[p][8:0]     = 9'(3 * p + 1);
      uop[p][17:9]    = 9'(3 * p + 2);
      uop[p][26:18]   = 9'(3 * p + 3);
      uop[p][29:27]   = 3'b111;
      uop[p][38:30]   = 9'(100 + p);
      uop[p][39]      = 1'b1;
      uop[p][48:40]   = 9'(p);
      uop[p][50:49]   = 2'(p);
      uop[p][52:51]   = (p == 2) ? 2'd3 : (p == 3) ? 2'd1 : 2'd0;
      uop[p][109:53]  = 57'({rnd(), rnd()});
    end

    for (int c = 0; c < SCAN_CYCLES; c++) begin
      scan_clocks(1'b1);
      #(0.5);
      early = outputs_now();

      // inputs of cycle c
      rst_n           = (c >= SCAN_RESET);
      ring_rst_n      = (c >= SCAN_RESET);
      disp_link_up    = (c >= SCAN_LINK);
      disp_valid      = '0;
      disp_uop_0      = '0;
      disp_uop_1      = '0;
      disp_uop_2      = '0;
      disp_uop_3      = '0;
      load_status_0   = '0;
      ring_in_valid   = 1'b0;
      ring_in_data    = '0;
      if (first_credit != NONE && disp_at == NONE) begin
        disp_at    = c;
        disp_valid = 4'b1111;
        disp_uop_0 = uop[0];
        disp_uop_1 = uop[1];
        disp_uop_2 = uop[2];
        disp_uop_3 = uop[3];
      end
      if (disp_at != NONE && c == disp_at + 7) load_status_0 = 2'(HIT);
      if (c == SCAN_LINK + 2) begin
        ring_in_valid = 1'b1;
        ring_in_data  = ring_header(2, 0, 0);
      end
      if (c == SCAN_LINK + 3) begin
        ring_in_valid = 1'b1;
        ring_in_data  = 16'hDEAD;
      end
      #(1.5);
      scan_clocks(1'b0);
      #(1.5);
      late = outputs_now();

      // registered outputs hold through the cycle
      if (late != early) fail($sformatf("capture: outputs changed between the scan clock edges in scan cycle %0d", c));

      // reset, then the credit burst four a cycle
      if (c <= SCAN_RESET && (late.valid != '0 || late.credit != '0 || late.ring_valid)) begin
        fail($sformatf("capture: outputs not zero in reset, scan cycle %0d", c));
      end
      if (c > SCAN_RESET && late.credit != '0 && first_credit == NONE) begin
        first_credit = c;
        if (c != SCAN_LINK + 1) fail($sformatf("capture: first credit in scan cycle %0d, link up in %0d", c, SCAN_LINK));
      end
      if (first_credit != NONE && c >= first_credit && c < first_credit + CREDITS / 4 && late.credit != 3'd4) begin
        fail($sformatf("capture: credit %0d in scan cycle %0d of the burst", late.credit, c));
      end
      credits += int'(late.credit);

      // ring read of the identity, forwarded a scan cycle later
      if (c == SCAN_LINK + 3 && (!late.ring_valid || late.ring_data != ring_header(3, 0, 0))) begin
        fail($sformatf("capture: ring header %0d %h", late.ring_valid, late.ring_data));
      end
      if (c == SCAN_LINK + 4 && (!late.ring_valid || late.ring_data != RING_ID)) begin
        fail($sformatf("capture: ring data %0d %h", late.ring_valid, late.ring_data));
      end
      if ((c < SCAN_LINK + 3 || c > SCAN_LINK + 4) && (late.ring_valid || late.ring_data != '0)) begin
        fail($sformatf("capture: ring word in scan cycle %0d", c));
      end

      // the group issues four cycles after it enters
      seen[0] = late.uop_0;
      seen[1] = late.uop_1;
      seen[2] = late.uop_2;
      seen[3] = late.uop_3;
      if (disp_at != NONE && c == disp_at + 4) begin
        if (late.valid != 4'b1111) fail($sformatf("capture: issue_valid %b four cycles after dispatch", late.valid));
        for (int p = 0; p < 4; p++) begin
          if (seen[p] != uop[p]) fail($sformatf("capture: port %0d issued %h, expected %h", p, seen[p], uop[p]));
        end
        // both resets leave the threshold at its default, so the load is speculative
        if (late.load_spec != 2'b01 || late.load_shift) begin
          fail($sformatf("capture: load flags %b %b", late.load_spec, late.load_shift));
        end
        issued++;
      end else begin
        if (late.valid != '0 || late.load_spec != '0 || late.load_shift) fail($sformatf("capture: issue in scan cycle %0d", c));
        for (int p = 0; p < 4; p++) begin
          if (seen[p] != '0) fail($sformatf("capture: issue_uop_%0d not zero in scan cycle %0d", p, c));
        end
      end
      #(0.5);
    end

    // every credit back: the burst and the four entries of the group
    if (issued != 1 || credits != CREDITS + 4) fail($sformatf("capture: %0d groups issued, %0d credits", issued, credits));
    $display("bench: capture mode, group dispatched in scan cycle %0d and issued four later, %0d credits", disp_at, credits);
  endtask

  // ==========================================================================
  // Shift mode
  // ==========================================================================

  // In shift the core and ring clocks are stopped, test_mode and scan_en are high and both resets are held
  // high. Scan clock g rises at 4n + g ns. Each chain takes 64 random bits, to mark its delay, and then
  // alternating bits, so that every flop of a netlist toggles at every edge of its group. The RTL has no
  // chains and ties scan_out low, so a scan_out that never changes is accepted; one that changes must repeat
  // its scan_in after a fixed delay, inverted or not, of at most the longest chain.
  localparam int SCAN_CHAINS   = 16;
  localparam int SCAN_LONGEST  = 1560;
  localparam int SCAN_MARK     = 64;
  localparam int SHIFT_CYCLES  = 3 * SCAN_LONGEST;

  bit shift_in  [SCAN_CHAINS][SHIFT_CYCLES];
  bit shift_out [SCAN_CHAINS][SHIFT_CYCLES];

  // Outputs registered in group g: dispatch and the ring side in group 0, issue_out in group 1
  function automatic outputs_t group_outputs(outputs_t o, int g);
    outputs_t part = '0;
    if (g == 0) begin
      part.credit     = o.credit;
      part.ring_valid = o.ring_valid;
      part.ring_data  = o.ring_data;
    end
    if (g == 1) begin
      part.valid      = o.valid;
      part.uop_0      = o.uop_0;
      part.uop_1      = o.uop_1;
      part.uop_2      = o.uop_2;
      part.uop_3      = o.uop_3;
      part.load_spec  = o.load_spec;
      part.load_shift = o.load_shift;
    end
    return part;
  endfunction

  task automatic scan_edge(int g);
    case (g)
      0: begin scan_clk_0 = 1'b1; scan_clk_2 = 1'b0; end
      1: begin scan_clk_1 = 1'b1; scan_clk_3 = 1'b0; end
      2: begin scan_clk_2 = 1'b1; scan_clk_0 = 1'b0; end
      default: begin scan_clk_3 = 1'b1; scan_clk_1 = 1'b0; end
    endcase
  endtask

  // Delay from scan_in to scan_out of chain k, NONE if there is none, 0 if scan_out never changes
  function automatic int chain_delay(int k, output bit inverted);
    bit steady = 1'b1;
    bit match;
    inverted = 1'b0;
    for (int n = 1; n < SHIFT_CYCLES; n++) begin
      if (shift_out[k][n] != shift_out[k][0]) steady = 1'b0;
    end
    if (steady) return 0;
    for (int d = 1; d <= SCAN_LONGEST; d++) begin
      for (int p = 0; p < 2; p++) begin
        match = 1'b1;
        for (int n = d; n < SHIFT_CYCLES && match; n++) begin
          if (shift_out[k][n] != (shift_in[k][n-d] ^ p[0])) match = 1'b0;
        end
        if (match) begin
          inverted = p[0];
          return d;
        end
      end
    end
    return NONE;
  endfunction

  task automatic test_shift();
    outputs_t    previous;
    outputs_t    at_edge;
    outputs_t    settled;
    logic [15:0] scan_previous;
    logic [15:0] scan_at_edge;
    logic [15:0] scan_settled;
    int          delay [SCAN_CHAINS];
    bit          inverted [SCAN_CHAINS];
    int          steady   = 0;
    int          longest  = 0;
    int          toggles  = 0;
    string       delays   = "";

    fork
      begin
        #(SCAN_NS * (SHIFT_CYCLES + 100));
        fail("shift: watchdog");
      end
    join_none

    // functional clocks stopped, resets high, then test mode and shift
    clk_on      = 1'b0;
    ring_clk_on = 1'b0;
    rst_n       = 1'b1;
    ring_rst_n  = 1'b1;
    #(RING_NS);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #(RING_NS);
    previous      = outputs_now();
    scan_previous = scan_out;

    for (int n = 0; n < SHIFT_CYCLES; n++) begin
      // every flop holds the alternating bits from here on
      if (n == SCAN_MARK + SCAN_LONGEST) $display("FIGURE shift_start_ns %0.1f", $realtime);

      for (int g = 0; g < 4; g++) begin
        scan_edge(g);
        #(0.25);
        at_edge      = outputs_now();
        scan_at_edge = scan_out;

        // only the outputs of group g change at its edge
        for (int h = 0; h < 4; h++) begin
          if (h == g) continue;
          if (group_outputs(at_edge, h) != group_outputs(previous, h) || scan_at_edge[4*h +: 4] != scan_previous[4*h +: 4]) begin
            fail($sformatf("shift: outputs of group %0d changed at the edge of scan_clk_%0d in shift cycle %0d", h, g, n));
          end
        end
        if (scan_at_edge[4*g +: 4] != scan_previous[4*g +: 4]) toggles++;

        // sample the chain ends, then drive the next bits
        for (int c = 0; c < 4; c++) shift_out[4*g+c][n] = scan_at_edge[4*g+c];
        #(0.25);
        for (int c = 0; c < 4; c++) begin
          shift_in[4*g+c][n] = (n < SCAN_MARK) ? rnd_range(0, 1) == 1 : n[0];
          scan_in[4*g+c]     = shift_in[4*g+c][n];
        end
        #(0.25);

        // outputs hold between scan clock edges
        settled      = outputs_now();
        scan_settled = scan_out;
        if (settled != at_edge || scan_settled != scan_at_edge) begin
          fail($sformatf("shift: outputs changed between scan clock edges in shift cycle %0d, group %0d", n, g));
        end
        previous      = settled;
        scan_previous = scan_settled;
        #(0.25);
      end
    end
    $display("FIGURE shift_end_ns %0.1f", $realtime);
    if (clk || ring_clk) fail("shift: functional clocks did not stay stopped");

    // each chain end steady, as in the RTL, or repeating its scan_in
    for (int k = 0; k < SCAN_CHAINS; k++) begin
      delay[k] = chain_delay(k, inverted[k]);
      if (delay[k] == NONE) fail($sformatf("shift: scan_out[%0d] repeats scan_in[%0d] at no delay up to %0d cycles", k, k, SCAN_LONGEST));
      if (delay[k] == 0) steady++;
      if (delay[k] > longest) longest = delay[k];
      delays = {delays, $sformatf(" %0d", delay[k])};
      if (inverted[k]) delays = {delays, "i"};
    end
    if (steady != 0 && steady != SCAN_CHAINS) fail($sformatf("shift: %0d chain ends steady and %0d shifting", steady, SCAN_CHAINS - steady));
    if (failed) return;

    if (steady == SCAN_CHAINS) begin
      $display("bench: shift, %0d cycles on four scan clocks, every scan_out steady (no chains)", SHIFT_CYCLES);
    end else begin
      $display("bench: shift, %0d cycles on four scan clocks, chain delays%s (i: inverted), longest %0d, %0d edges moved a scan_out",
               SHIFT_CYCLES, delays, longest, toggles);
    end
  endtask

  // ==========================================================================
  // Program
  // ==========================================================================

  initial begin : program_flow
    string test_name;
    int    seed;
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    for (int i = 0; i < 8; i++) void'(rnd());

    for (int j = 0; j < 2; j++) begin
      for (int c = 0; c < 8; c++) lp_op[j][c] = NONE;
    end
    for (int c = 0; c < 8; c++) begin
      for (int p = 0; p < 4; p++) begin
        pred[c][p]     = NONE;
        pred_opt[c][p] = 1'b0;
      end
    end
    for (int i = 0; i < 4; i++) begin
      rexp_valid[i] = 1'b0;
      rexp_data[i]  = '0;
      rexp_kind[i]  = 0;
      slot_uop[i]   = '0;
    end
    for (int i = 0; i < LOG; i++) begin
      log_time[i]      = -1.0;
      log_cancel_hi[i] = 0;
      for (int k = 0; k < 7; k++) log_value[k][i] = 0;
    end
    for (int k = 0; k < 7; k++) begin
      count_base[k] = 0;
      read_order[k] = NONE;
    end
    for (int c = 0; c < 8; c++) begin
      for (int p = 0; p < 4; p++) ghist[c][p] = NONE;
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_valid[t] = 1'b0;
      tag_vec[t]   = '0;
    end
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 16; s++) resv[p][s] = 1'b0;
      for (int s = 0; s < 32; s++) bus_slot[p][s] = NONE;
    end
    rename_init();

    case (test_name)
      "workload": max_cycles = 3400;
      "loadmix":  max_cycles = 1900;
      "chain":    max_cycles = 3000;
      "wakeup":   max_cycles = 9000;
      "loads":    max_cycles = 14000;
      "starve":   max_cycles = 2500;
      "flush":    max_cycles = 6000;
      "reset":    max_cycles = 7000;
      "ring":     max_cycles = 6000;
      "linkup":   max_cycles = 1500;
      default:    max_cycles = 4000;
    endcase
    if (test_name == "linkup") link_up_want = 1'b0;

    // shift starts from power-up, with the functional clocks stopped
    if (test_name == "shift") begin
      test_shift();
      if (!failed) $display("BENCH PASS");
      $finish;
    end

    // core, then ring, out of reset
    started = 1'b1;
    wait_cycles(6);

    // Release the core only once the ring's reset has acted (ring edge rrst_x + 2). Before that the
    // ring holds its power-up state, and a toggle from it hands the core a random threshold.
    while (rcyc < rrst_x + 4) wait_cycles(1);
    core_release_req = 1'b1;
    while (rcyc < 6) wait_cycles(1);
    ring_release_req = 1'b1;
    if (test_name == "linkup") begin
      wait_cycles(60);
      if (credits_held != 0) fail("credits returned while the link was down");
      link_up_want = 1'b1;
    end
    wait_credits(100);

    case (test_name)
      "workload": test_workload();
      "loadmix":  test_loadmix();
      "chain":    test_chain();
      "wakeup":   test_wakeup();
      "loads":    test_loads();
      "starve":   test_starve();
      "flush":    test_flush();
      "reset":    test_reset();
      "ring":     test_ring();
      "linkup":   test_linkup();
      "random":   test_random();
      default:    fail({"unknown test ", test_name});
    endcase

    // drain, then every op that was not flushed has issued exactly once
    drain_check();
    ring_drain();
    for (int i = 0; i < op_count; i++) begin
      if (ops[i].dispatched && !ops[i].flushed && ops[i].appear_count != 1) begin
        fail($sformatf("op %0d issued %0d times", i, ops[i].appear_count));
      end
    end
    wait_cycles(10);
    if (credits_held != CREDITS) fail($sformatf("rename holds %0d credits at the end", credits_held));
    if (test_name == "reset") test_capture();
    $display("bench: %0d ops issued, %0d flushes, %0d misses, %0d cancels, most entries busy %0d",
             issued_total, flush_total, miss_total, cancel_rd + cancel_al, max_outstanding);
    $display("bench: %0d ring words checked, %0d of them register reads, %0d checked for order", ring_words_checked,
             ring_reads_checked, reads_in_order);
    $display("FIGURE cycles %0d", cyc);
    $display("BENCH PASS");
    $finish;
  end

endmodule
