// ============================================================================
// ring_node.sv : register ring node and core crossing
// ============================================================================

module ring_node
  import iq_pkg::*;
(
  // Ring domain
  input  logic                ring_clk,
  input  logic                ring_rst,
  input  logic                ring_in_valid,
  input  logic [RING_W-1:0]   ring_in_data,
  output logic                ring_out_valid,
  output logic [RING_W-1:0]   ring_out_data,

  // Core domain
  input  logic                clk,
  input  logic                rst,
  input  logic [3:0]          miss_level,
  input  logic [RING_W-1:0]   issue_count,
  input  logic [RING_W-1:0]   miss_count,
  input  logic [RING_W-1:0]   flush_count,
  input  logic [RING_W-1:0]   cancel_count,
  output logic [3:0]          spec_threshold
);

  // Commands
  localparam logic [1:0] CMD_WRITE    = 2'b01;
  localparam logic [1:0] CMD_READ     = 2'b10;
  localparam logic [1:0] CMD_RESPONSE = 2'b11;

  // Register map
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_SPEC_CTRL    = 8'h01;
  localparam logic [7:0] ADDR_MISS_LEVEL   = 8'h02;
  localparam logic [7:0] ADDR_ISSUE_COUNT  = 8'h03;
  localparam logic [7:0] ADDR_MISS_COUNT   = 8'h04;
  localparam logic [7:0] ADDR_FLUSH_COUNT  = 8'h05;
  localparam logic [7:0] ADDR_CANCEL_COUNT = 8'h06;

  localparam logic [RING_W-1:0] BLOCK_ID     = 16'h1C9A;
  localparam logic [3:0]        SPEC_DEFAULT = 4'd8;

  localparam int SNAPSHOT_W = 4 + 4 * RING_W;

  // ==========================================================================
  // Ring protocol
  // ==========================================================================

  logic [1:0]        header_cmd;
  logic [5:0]        header_hop;
  logic [7:0]        header_address;
  logic              header_request;
  logic              header_execute;
  logic [RING_W-1:0] header_out;

  assign header_cmd     = ring_in_data[15:14];
  assign header_hop     = ring_in_data[13:8];
  assign header_address = ring_in_data[7:0];
  assign header_request = (header_cmd == CMD_WRITE) | (header_cmd == CMD_READ);
  assign header_execute = header_request & (header_hop == 6'd0);

  always_comb begin
    if (header_execute) begin
      header_out = {CMD_RESPONSE, 6'd0, header_address};
    end else if (header_request) begin
      header_out = {header_cmd, header_hop - 6'd1, header_address};
    end else begin
      header_out = ring_in_data;
    end
  end

  // Valid words alternate between header and data
  logic              expect_data;
  logic [1:0]        data_action;
  logic [7:0]        data_address;
  logic [3:0]        spec_ctrl;
  logic [RING_W-1:0] read_value;
  logic [RING_W-1:0] data_out;

  logic [3:0]        snapshot_level;
  logic [RING_W-1:0] snapshot_issue;
  logic [RING_W-1:0] snapshot_miss;
  logic [RING_W-1:0] snapshot_flush;
  logic [RING_W-1:0] snapshot_cancel;

  always_comb begin
    case (data_address)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_SPEC_CTRL:    read_value = {12'd0, spec_ctrl};
      ADDR_MISS_LEVEL:   read_value = {12'd0, snapshot_level};
      ADDR_ISSUE_COUNT:  read_value = snapshot_issue;
      ADDR_MISS_COUNT:   read_value = snapshot_miss;
      ADDR_FLUSH_COUNT:  read_value = snapshot_flush;
      ADDR_CANCEL_COUNT: read_value = snapshot_cancel;
      default:           read_value = '0;
    endcase
  end

  assign data_out = (data_action == CMD_READ) ? read_value : ring_in_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
      expect_data    <= 1'b0;
      data_action    <= '0;
      data_address   <= '0;
      spec_ctrl      <= SPEC_DEFAULT;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid && !expect_data) begin
        ring_out_data <= header_out;
        expect_data   <= 1'b1;
        data_action   <= header_execute ? header_cmd : 2'b00;
        data_address  <= header_address;
      end else if (ring_in_valid) begin
        ring_out_data <= data_out;
        expect_data   <= 1'b0;
        if (data_action == CMD_WRITE && data_address == ADDR_SPEC_CTRL) begin
          spec_ctrl <= ring_in_data[3:0];
        end
      end else begin
        ring_out_data <= '0;
      end
    end
  end

  // ==========================================================================
  // Crossing, ring side
  // ==========================================================================

  // A new request starts as soon as the previous one is acknowledged. The
  // configuration copy changes only with the request toggle, and the core's
  // hold register only together with the acknowledge toggle, in reset too,
  // so both are stable when sampled. The first transfer after a ring reset
  // copies nothing: the core's hold register may still hold its power-up
  // state then, since the core fills it only in answer to a request.
  logic                  request_toggle;
  logic                  copy_armed;
  logic                  acknowledge_toggle;
  logic                  acknowledge_sync;
  logic [3:0]            config_copy;
  logic [SNAPSHOT_W-1:0] hold;

  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_toggle  <= 1'b0;
      copy_armed      <= 1'b0;
      config_copy     <= SPEC_DEFAULT;
      snapshot_level  <= '0;
      snapshot_issue  <= '0;
      snapshot_miss   <= '0;
      snapshot_flush  <= '0;
      snapshot_cancel <= '0;
    end else if (acknowledge_sync == request_toggle) begin
      request_toggle  <= ~request_toggle;
      copy_armed      <= 1'b1;
      config_copy     <= spec_ctrl;
      if (copy_armed) begin
        {snapshot_cancel, snapshot_flush, snapshot_miss, snapshot_issue, snapshot_level} <= hold;
      end
    end
  end

  // ==========================================================================
  // Crossing, core side
  // ==========================================================================

  logic request_sync;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  // The core answers every request, in reset too, so the ring's copies
  // follow the counters through a reset of any length. The acknowledge
  // takes no reset: it follows the synchronised request, which the ring's
  // reset sets, and hold changes only in a cycle in which it toggles. In
  // reset the answer carries zero and the threshold stays at its default.
  logic answer;

  assign answer = request_sync != acknowledge_toggle;

  always_ff @(posedge clk) begin
    acknowledge_toggle <= request_sync;
    if (answer) begin
      hold <= rst ? '0 : {cancel_count, flush_count, miss_count, issue_count, miss_level};
    end
    if (rst) begin
      spec_threshold <= SPEC_DEFAULT;
    end else if (answer) begin
      spec_threshold <= config_copy;
    end
  end

endmodule
