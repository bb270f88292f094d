// ============================================================================
// crossing_tb.v : counter snapshots of ring_node across core resets
// ============================================================================

`timescale 1ps/1ps

module crossing_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  integer seed           = 1;
  integer phase_first_ps = 3;
  integer phase_step_ps  = 5;
  integer phase_count    = 222;

  localparam integer CLK_PERIOD_PS   = 1111;
  localparam integer CLK_HIGH_PS     = 555;
  localparam integer RING_PERIOD_PS  = 10000;
  localparam integer RING_START_PS   = 3300;
  localparam integer RESET_DELAY_PS  = 30;
  localparam integer WINDOW_PS       = 18 * RING_PERIOD_PS;
  localparam integer DELAY_MIN_PS    = 50;
  localparam integer DELAY_SPREAD_PS = 1000;
  localparam integer RESET_MIN       = 30;
  localparam integer RESET_SPREAD    = 30;
  localparam integer SETTLE_CYCLES   = 25;
  localparam integer REPORT_LIMIT    = 1000;

  // Counters
  localparam [3:0]  LEVEL    = 4'd3;
  localparam [15:0] ISSUE    = 16'h0825;
  localparam [15:0] MISS     = 16'h0003;
  localparam [15:0] FLUSH    = 16'h0f0f;
  localparam [15:0] CANCEL   = 16'hffff;
  localparam [67:0] COUNTERS = {CANCEL, FLUSH, MISS, ISSUE, LEVEL};

  // ==========================================================================
  // Design under test
  // ==========================================================================

  reg         clk           = 1'b0;
  reg         ring_clk      = 1'b0;
  reg         rst           = 1'b1;
  reg         ring_rst      = 1'b1;
  reg         ring_in_valid = 1'b0;
  reg  [15:0] ring_in_data  = 16'h0000;
  wire        ring_out_valid;
  wire [15:0] ring_out_data;
  wire [3:0]  spec_threshold;

  ring_node dut (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst            (rst),
    .miss_level     (LEVEL),
    .issue_count    (ISSUE),
    .miss_count     (MISS),
    .flush_count    (FLUSH),
    .cancel_count   (CANCEL),
    .spec_threshold (spec_threshold)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // A trial moves the core clock's phase by stretching one low phase, which
  // an asynchronous clock may do at any time.
  longint clk_rise_ps    = 300;
  longint clk_stretch_ps = 0;

  initial begin
    forever begin
      #(clk_rise_ps - $time) clk = 1'b1;
      #(CLK_HIGH_PS) clk = 1'b0;
      clk_rise_ps    = clk_rise_ps + CLK_PERIOD_PS + clk_stretch_ps;
      clk_stretch_ps = 0;
    end
  end

  initial begin
    #(RING_START_PS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_PS / 2) ring_clk = 1'b0;
      #(RING_PERIOD_PS / 2);
    end
  end

  // ==========================================================================
  // Register history
  // ==========================================================================

  // The registers read zero from the first core edge that samples rst high
  // to the first that samples it low, and the counters otherwise.
  localparam longint NEVER_PS = 64'sd1 << 60;

  // Last two resets
  longint reset_begin_ps   = -NEVER_PS;
  longint reset_end_ps     = NEVER_PS;
  longint earlier_begin_ps = -NEVER_PS;
  longint earlier_end_ps   = -NEVER_PS;

  // Value held within the window
  function held_recently;
    input         zero;
    input longint edge_ps;
    begin
      if (zero)
        held_recently = (reset_begin_ps <= edge_ps && reset_end_ps > edge_ps - WINDOW_PS) ||
                        (earlier_begin_ps <= edge_ps && earlier_end_ps > edge_ps - WINDOW_PS);
      else
        held_recently = !(reset_begin_ps <= edge_ps - WINDOW_PS && reset_end_ps > edge_ps) &&
                        !(earlier_begin_ps <= edge_ps - WINDOW_PS && earlier_end_ps > edge_ps);
    end
  endfunction

  task begin_reset;
    begin
      earlier_begin_ps = reset_begin_ps;
      earlier_end_ps   = reset_end_ps;
      reset_begin_ps   = $time;
      reset_end_ps     = NEVER_PS;
    end
  endtask

  task end_reset;
    begin
      reset_end_ps = $time;
    end
  endtask

  function [15:0] register_value;
    input [7:0] address;
    begin
      case (address)
        8'h02:   register_value = {12'd0, LEVEL};
        8'h03:   register_value = ISSUE;
        8'h04:   register_value = MISS;
        8'h05:   register_value = FLUSH;
        default: register_value = CANCEL;
      endcase
    end
  endfunction

  // ==========================================================================
  // Snapshot checks
  // ==========================================================================

  reg         checking     = 1'b0;
  reg         trials_done  = 1'b0;
  integer     trial        = -1;
  integer     phase_ps     = 0;
  reg         request_level;
  integer     snapshots    = 0;
  integer     torn         = 0;
  integer     stale        = 0;
  integer     unknown      = 0;
  integer     reports      = 0;
  integer     torn_trial   = -1;
  integer     stale_trial  = -1;
  reg  [67:0] snapshot;
  longint     edge_ps;

  task report;
    input [8*8-1:0] kind;
    input [67:0]    value;
    begin
      reports = reports + 1;
      if (reports <= REPORT_LIMIT)
        $display("%0s trial %0d phase %0d ps request %b at %0.3f ns: issue %h miss %h flush %h cancel %h level %h",
                 kind, trial, phase_ps, request_level, edge_ps / 1000.0,
                 value[19:4], value[35:20], value[51:36], value[67:52], value[3:0]);
    end
  endtask

  // Snapshot check mid-cycle
  always @(negedge ring_clk) begin
    if (checking) begin
      snapshot  = {dut.snapshot_cancel, dut.snapshot_flush, dut.snapshot_miss,
                   dut.snapshot_issue, dut.snapshot_level};
      edge_ps   = $time - RING_PERIOD_PS / 2;
      snapshots = snapshots + 1;
      if (^snapshot === 1'bx) begin
        unknown = unknown + 1;
        report("UNKNOWN", snapshot);
      end else if (snapshot != 68'd0 && snapshot != COUNTERS) begin
        torn = torn + 1;
        if (torn_trial != trial) report("TORN", snapshot);
        torn_trial = trial;
      end else if (!held_recently(snapshot == 68'd0, edge_ps)) begin
        stale = stale + 1;
        if (stale_trial != trial) report("STALE", snapshot);
        stale_trial = trial;
      end
    end
  end

  // ==========================================================================
  // Ring reads
  // ==========================================================================

  // Reads of 0x02 to 0x06
  localparam [1:0] CMD_READ     = 2'b10;
  localparam [1:0] CMD_RESPONSE = 2'b11;

  integer     words_sent     = 0;
  integer     words_received = 0;
  integer     reads_sent     = 0;
  integer     reads_answered = 0;
  integer     read_faults    = 0;
  integer     read_trial     = -1;
  reg  [7:0]  answered_address;
  reg  [15:0] expected;
  longint     read_edge_ps;

  always @(negedge ring_clk) begin
    if (checking && (words_sent % 2 == 1 || !trials_done)) begin
      ring_in_valid <= 1'b1;
      if (words_sent % 2 == 0) begin
        ring_in_data <= {CMD_READ, 6'd0, 8'h02 + 8'(reads_sent % 5)};
        reads_sent = reads_sent + 1;
      end else begin
        ring_in_data <= 16'h0000;
      end
      words_sent = words_sent + 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 16'h0000;
    end
  end

  // Responses
  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (words_received % 2 == 0) begin
        answered_address = 8'h02 + 8'(reads_answered % 5);
        if (ring_out_data !== {CMD_RESPONSE, 6'd0, answered_address}) begin
          read_faults = read_faults + 1;
          $display("READ header %h for address %h at %0.3f ns", ring_out_data, answered_address, $time / 1000.0);
        end
      end else begin
        reads_answered = reads_answered + 1;
        read_edge_ps   = $time - RING_PERIOD_PS - RING_PERIOD_PS / 2;
        expected       = register_value(answered_address);
        if (^ring_out_data === 1'bx || (ring_out_data != 16'h0000 && ring_out_data != expected) ||
            !held_recently(ring_out_data == 16'h0000, read_edge_ps)) begin
          read_faults = read_faults + 1;
          reports     = reports + (read_trial != trial);
          if (read_trial != trial && reports <= REPORT_LIMIT)
            $display("READ 0x%h gave %h (counter %h) trial %0d phase %0d ps at %0.3f ns",
                     answered_address, ring_out_data, expected, trial, phase_ps, read_edge_ps / 1000.0);
          read_trial = trial;
        end
      end
      words_received = words_received + 1;
    end
  end

  // ==========================================================================
  // Trials
  // ==========================================================================

  // A trial places the first core edge that samples rst high phase_ps
  // before the ring edge of a transfer. Each phase meets a transfer that
  // raises the request toggle and one that lowers it, because a core side
  // that holds its acknowledge low in reset strands only a raised request.
  integer align_faults = 0;
  integer reset_cycles;
  integer release_ps;
  integer bit_index;
  longint copy_edge_ps;
  longint reset_edge_ps;
  longint movable_ps;

  task run_trial;
    begin
      @(posedge ring_clk);
      #1;
      while (dut.acknowledge_sync !== dut.request_toggle || dut.request_toggle !== request_level) begin
        @(posedge ring_clk);
        #1;
      end
      copy_edge_ps  = $time - 1 + RING_PERIOD_PS;
      reset_edge_ps = copy_edge_ps - phase_ps;
      movable_ps    = clk_rise_ps + CLK_PERIOD_PS;
      clk_stretch_ps = (reset_edge_ps - movable_ps) % CLK_PERIOD_PS;

      #(reset_edge_ps - CLK_PERIOD_PS + RESET_DELAY_PS - $time) rst = 1'b1;
      @(posedge clk);
      begin_reset;
      if ($time != reset_edge_ps) begin
        align_faults = align_faults + 1;
        $display("ALIGN trial %0d reset edge at %0.3f ns, not %0.3f ns", trial, $time / 1000.0, reset_edge_ps / 1000.0);
      end
      #(copy_edge_ps - 1 - $time);
      if (dut.acknowledge_sync !== dut.request_toggle || ring_clk !== 1'b0) begin
        align_faults = align_faults + 1;
        $display("ALIGN trial %0d no transfer at %0.3f ns", trial, copy_edge_ps / 1000.0);
      end

      reset_cycles = RESET_MIN + $unsigned($random(seed)) % (RESET_SPREAD + 1);
      release_ps   = $unsigned($random(seed)) % RING_PERIOD_PS;
      #(reset_cycles * RING_PERIOD_PS + release_ps);
      @(posedge clk);
      #(RESET_DELAY_PS) rst = 1'b0;
      @(posedge clk);
      end_reset;
      #(SETTLE_CYCLES * RING_PERIOD_PS);
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("phase_first_ps=%d", phase_first_ps)) ;
    if ($value$plusargs("phase_step_ps=%d", phase_step_ps)) ;
    if ($value$plusargs("phase_count=%d", phase_count)) ;
    $display("SETTINGS seed %0d phases %0d ps to %0d ps by %0d ps, resets %0d to %0d ring cycles",
             seed, phase_first_ps, phase_first_ps + (phase_count - 1) * phase_step_ps, phase_step_ps,
             RESET_MIN, RESET_MIN + RESET_SPREAD);

    // Wire delays, bit 0 first
    $write("DELAYS seed %0d:", seed);
    for (bit_index = 0; bit_index < 68; bit_index = bit_index + 1) begin
      dut.hold_delay_ps[bit_index] = DELAY_MIN_PS + $unsigned($random(seed)) % (DELAY_SPREAD_PS + 1);
      $write(" %0d", dut.hold_delay_ps[bit_index]);
    end
    $write("\n");

    // Power-up, ring reset first
    repeat (5) @(posedge ring_clk);
    #(RESET_DELAY_PS) ring_rst = 1'b0;
    checking = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(posedge clk);
    #(RESET_DELAY_PS) rst = 1'b0;
    @(posedge clk);
    end_reset;
    #(SETTLE_CYCLES * RING_PERIOD_PS);

    for (trial = 0; trial < 2 * phase_count; trial = trial + 1) begin
      phase_ps      = phase_first_ps + (trial / 2) * phase_step_ps;
      request_level = trial % 2;
      run_trial;
    end
    trials_done = 1'b1;
    #(4 * RING_PERIOD_PS);

    $display("SNAPSHOTS %0d checked in %0d trials: %0d torn, %0d stale, %0d unknown", snapshots, trial, torn, stale, unknown);
    $display("READS %0d sent, %0d answered, %0d wrong or stale", reads_sent, reads_answered, read_faults);
    $display("ALIGN %0d faults", align_faults);
    if (trial == 2 * phase_count && phase_count > 0 && snapshots > 0 && torn == 0 && stale == 0 && unknown == 0 &&
        reads_answered > 0 && reads_answered == reads_sent && read_faults == 0 && align_faults == 0)
      $display("CROSSING SIM PASS");
    else
      $display("CROSSING SIM FAIL");
    $finish;
  end

endmodule
