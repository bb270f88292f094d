// ============================================================================
// reset_tb.v : four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  // ==========================================================================
  // Stimulus settings
  // ==========================================================================

  // A reset left high by a test case keeps its port at 1 throughout.
  integer core_reset     = 1;
  integer ring_reset     = 1;
  integer reset_ns       = 60;
  integer link_up_ns     = 70;
  integer run_ns         = 500;
  integer check_from_ns  = 40;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  reg          clk             = 1'b0;
  reg          ring_clk        = 1'b0;
  reg          rst_n           = 1'b1;
  reg          ring_rst_n      = 1'b1;
  reg          test_mode       = 1'b0;
  reg          scan_en         = 1'b0;
  reg          scan_clk_0      = 1'b0;
  reg          scan_clk_1      = 1'b0;
  reg          scan_clk_2      = 1'b0;
  reg          scan_clk_3      = 1'b0;
  reg  [15:0]  scan_in         = 16'b0;
  wire [15:0]  scan_out;
  reg  [3:0]   disp_valid      = 4'b0;
  reg  [109:0] disp_uop_0      = 110'b0;
  reg  [109:0] disp_uop_1      = 110'b0;
  reg  [109:0] disp_uop_2      = 110'b0;
  reg  [109:0] disp_uop_3      = 110'b0;
  reg          disp_link_up    = 1'b0;
  wire [2:0]   disp_credit;
  reg          flush_valid     = 1'b0;
  reg  [8:0]   flush_rob       = 9'b0;
  reg  [1:0]   load_wake_valid = 2'b0;
  reg  [8:0]   load_wake_tag_0 = 9'b0;
  reg  [8:0]   load_wake_tag_1 = 9'b0;
  reg  [1:0]   load_status_0   = 2'b0;
  reg  [1:0]   load_status_1   = 2'b0;
  wire [3:0]   issue_valid;
  wire [109:0] issue_uop_0;
  wire [109:0] issue_uop_1;
  wire [109:0] issue_uop_2;
  wire [109:0] issue_uop_3;
  wire [1:0]   issue_load_spec;
  wire         issue_load_shift;
  reg          ring_in_valid   = 1'b0;
  reg  [15:0]  ring_in_data    = 16'b0;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;

  crookston_iq dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #0.5555 clk = ~clk;

  // The ring clock starts 3.3 ns late, so its edges fall between core edges.
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Resets and link
  // ==========================================================================

  initial begin
    if ($value$plusargs("core_reset=%d", core_reset)) ;
    if ($value$plusargs("ring_reset=%d", ring_reset)) ;
    if ($value$plusargs("reset_ns=%d", reset_ns)) ;
    if ($value$plusargs("link_up_ns=%d", link_up_ns)) ;
    if ($value$plusargs("run_ns=%d", run_ns)) ;
    if ($value$plusargs("check_from_ns=%d", check_from_ns)) ;
    $display("SETTINGS core_reset %0d ring_reset %0d reset_ns %0d link_up_ns %0d run_ns %0d check_from_ns %0d",
             core_reset, ring_reset, reset_ns, link_up_ns, run_ns, check_from_ns);

    rst_n      = core_reset ? 1'b0 : 1'b1;
    ring_rst_n = ring_reset ? 1'b0 : 1'b1;
    #(reset_ns);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #(link_up_ns - reset_ns);
    disp_link_up = 1'b1;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Control outputs are sampled in the middle of each core cycle, data
  // outputs alongside them. scan_out is not sampled: in func it carries the
  // last scan flop of a chain, a data register without reset.
  integer samples  = 0;
  integer failures = 0;
  integer credits  = 0;

  task check;
    input [8*20-1:0] name;
    input            unknown;
    begin
      if (unknown) begin
        failures = failures + 1;
        if (failures <= 20) $display("UNKNOWN %0s at %0.3f ns", name, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if ($realtime >= check_from_ns) begin
      samples = samples + 1;
      if (^disp_credit !== 1'bx) credits = credits + disp_credit;
      check("disp_credit",      ^disp_credit === 1'bx);
      check("issue_valid",      ^issue_valid === 1'bx);
      check("issue_load_spec",  ^issue_load_spec === 1'bx);
      check("issue_load_shift", ^issue_load_shift === 1'bx);
      check("ring_out_valid",   ^ring_out_valid === 1'bx);
      check("ring_out_data",    ^ring_out_data === 1'bx);
      check("issue_uop_0",      ^issue_uop_0 === 1'bx);
      check("issue_uop_1",      ^issue_uop_1 === 1'bx);
      check("issue_uop_2",      ^issue_uop_2 === 1'bx);
      check("issue_uop_3",      ^issue_uop_3 === 1'bx);
    end
  end

  // ==========================================================================
  // Power-up state
  // ==========================================================================

  // An initial value in the handshake would hide an unknown first copy, so
  // it fails the run.
  integer powerup_known = 0;

`ifdef RTL
  initial begin
    #0.1;
    if (dut.u_ring_node.request_toggle !== 1'bx) powerup_known = powerup_known + 1;
    if (dut.u_ring_node.acknowledge_toggle !== 1'bx) powerup_known = powerup_known + 1;
    if (dut.u_ring_node.u_request_sync.first !== 1'bx) powerup_known = powerup_known + 1;
    if (dut.u_ring_node.u_request_sync.q !== 1'bx) powerup_known = powerup_known + 1;
    if (dut.u_ring_node.u_acknowledge_sync.first !== 1'bx) powerup_known = powerup_known + 1;
    if (dut.u_ring_node.u_acknowledge_sync.q !== 1'bx) powerup_known = powerup_known + 1;
    if (dut.u_ring_node.hold !== {$bits(dut.u_ring_node.hold){1'bx}}) powerup_known = powerup_known + 1;
    $display("POWERUP %0d of 7 handshake registers not unknown at %0.3f ns", powerup_known, $realtime);
  end
`endif

  // ==========================================================================
  // Power-up order
  // ==========================================================================

  // rst_n after three low ring edges
  integer ring_low_edges = 0;
  integer order_faults   = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_low_edges = ring_low_edges + 1;
  end

  always @(posedge rst_n) begin
    if (core_reset && ring_reset && ring_low_edges < 3) begin
      order_faults = order_faults + 1;
      $display("ORDER rst_n released after %0d low ring edges at %0.3f ns", ring_low_edges, $realtime);
    end
  end

  // ==========================================================================
  // Ring reads
  // ==========================================================================

  // Reads start in the first ring cycle after the ring reset, so the copy of
  // its first transfer is read.
  localparam integer READ_REGISTERS = 7;
  localparam [1:0]   CMD_READ       = 2'b10;
  localparam [1:0]   CMD_RESPONSE   = 2'b11;

  reg     [7:0]  read_address [0:READ_REGISTERS-1];
  integer        ring_high_edges  = 0;
  integer        words_sent       = 0;
  integer        reads_sent       = 0;
  integer        reads_answered   = 0;
  integer        read_unknown     = 0;
  integer        read_wrong       = 0;
  integer        words_received   = 0;
  reg     [7:0]  answered_address;

  initial begin
    read_address[0] = 8'h02;
    read_address[1] = 8'h03;
    read_address[2] = 8'h04;
    read_address[3] = 8'h05;
    read_address[4] = 8'h06;
    read_address[5] = 8'h01;
    read_address[6] = 8'h00;
  end

  function [15:0] reset_value;
    input [7:0] address;
    begin
      case (address)
        8'h00:   reset_value = 16'h1C9A;
        8'h01:   reset_value = 16'h0008;
        default: reset_value = 16'h0000;
      endcase
    end
  endfunction

  always @(posedge ring_clk) begin
    if (ring_rst_n) ring_high_edges = ring_high_edges + 1;
    else ring_high_edges = 0;
  end

  // Requests on the falling edge
  always @(negedge ring_clk) begin
    if (ring_high_edges >= 2 && (words_sent % 2 == 1 || $realtime < run_ns - 40)) begin
      ring_in_valid <= 1'b1;
      if (words_sent % 2 == 0) begin
        ring_in_data <= {CMD_READ, 6'd0, read_address[reads_sent % READ_REGISTERS]};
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
        answered_address = read_address[reads_answered % READ_REGISTERS];
        if (ring_out_data !== {CMD_RESPONSE, 6'd0, answered_address}) begin
          read_wrong = read_wrong + 1;
          $display("READ header %h for address %h at %0.3f ns", ring_out_data, answered_address, $realtime);
        end
      end else begin
        reads_answered = reads_answered + 1;
        if (^ring_out_data === 1'bx) begin
          read_unknown = read_unknown + 1;
          if (read_unknown <= 20)
            $display("READ 0x%h unknown (%b) at %0.3f ns", answered_address, ring_out_data, $realtime);
        end else if (ring_out_data !== reset_value(answered_address)) begin
          read_wrong = read_wrong + 1;
          $display("READ 0x%h gave %h, not %h, at %0.3f ns",
                   answered_address, ring_out_data, reset_value(answered_address), $realtime);
        end
      end
      words_received = words_received + 1;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    #(run_ns);
    $display("OUTPUTS disp_credit %b issue_valid %b issue_load_spec %b issue_load_shift %b ring_out_valid %b",
             disp_credit, issue_valid, issue_load_spec, issue_load_shift, ring_out_valid);
    $display("CREDITS %0d returned after reset", credits);
    $display("SAMPLES %0d from %0d ns to %0d ns, %0d unknown", samples, check_from_ns, run_ns, failures);
    $display("READS %0d sent, %0d answered, %0d unknown, %0d wrong", reads_sent, reads_answered, read_unknown, read_wrong);
    if (samples > 0 && failures == 0 && order_faults == 0 && powerup_known == 0 &&
        reads_sent >= 2 * READ_REGISTERS && reads_answered == reads_sent &&
        read_unknown == 0 && read_wrong == 0)
      $display("RESET SIM PASS");
    else $display("RESET SIM FAIL");
    $finish;
  end

endmodule
