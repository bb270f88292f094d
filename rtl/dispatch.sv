// ============================================================================
// dispatch.sv : dispatch registers, broadcast history and credit return
// ============================================================================

module dispatch
  import iq_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst,

  // Dispatch link
  input  logic [IQ_SLOTS-1:0]                              disp_valid,
  input  logic [IQ_SLOTS-1:0][UOP_W-1:0]                   disp_uop,
  input  logic                                             disp_link_up,
  output logic [CREDIT_W-1:0]                              disp_credit,

  // Flush
  input  logic                                             flush_valid,
  input  logic [ROB_W-1:0]                                 flush_rob,
  output logic                                             flush_valid_q,
  output logic [ROB_W-1:0]                                 flush_rob_q,

  // Registered port broadcasts of the previous cycle
  input  logic [IQ_PORTS-1:0]                              feed_valid,
  input  logic [IQ_PORTS-1:0][TAG_W-1:0]                   feed_tag,
  input  logic [IQ_PORTS-1:0][IQ_SPEC-1:0]                 feed_vec,

  // Load speculation
  input  logic [IQ_SPEC-1:0]                               kill_vec,
  input  logic [IQ_SPEC-1:0]                               clear_vec,

  // Entry free reports
  input  logic [IQ_TOTAL-1:0]                              free_report,

  // Allocation stage
  output logic [IQ_SLOTS-1:0]                              alloc_valid,
  output logic [IQ_SLOTS-1:0][UOP_W-1:0]                   alloc_uop,
  output logic [IQ_SLOTS-1:0][IQ_SOURCES-1:0]              alloc_ready,
  output logic [IQ_SLOTS-1:0][IQ_SOURCES-1:0][IQ_SPEC-1:0] alloc_vec
);

  // Pending credits never exceed IQ_TOTAL, which an entry index width holds
  localparam int PENDING_W = ENTRY_W;

  // ==========================================================================
  // Link fields
  // ==========================================================================

  logic [IQ_SLOTS-1:0][IQ_SOURCES-1:0][TAG_W-1:0] link_source;
  logic [IQ_SLOTS-1:0][IQ_SOURCES-1:0]            link_ready;
  logic [IQ_SLOTS-1:0][TAG_W-1:0]                 link_dest;
  logic [IQ_SLOTS-1:0]                            link_writes;
  logic [IQ_SLOTS-1:0]                            link_drop;

  for (genvar slot = 0; slot < IQ_SLOTS; slot++) begin : g_link
    for (genvar source = 0; source < IQ_SOURCES; source++) begin : g_source
      assign link_source[slot][source] = disp_uop[slot][UOP_SRC0 + source*TAG_W +: TAG_W];
      assign link_ready[slot][source]  = disp_uop[slot][UOP_READY + source];
    end

    assign link_dest[slot]   = disp_uop[slot][UOP_DEST +: TAG_W];
    assign link_writes[slot] = disp_valid[slot] & disp_uop[slot][UOP_DEST_V];
    assign link_drop[slot]   = flush_valid & rob_younger(disp_uop[slot][UOP_ROB +: ROB_W], flush_rob);
  end

  // ==========================================================================
  // Broadcast history
  // ==========================================================================

  // Record 0 is the registered broadcast of the previous cycle, held in
  // wake_bus. The older records are kept here.
  logic [IQ_HISTORY-1:0][IQ_PORTS-1:0]              record_valid;
  logic [IQ_HISTORY-1:0][IQ_PORTS-1:0][TAG_W-1:0]   record_tag;
  logic [IQ_HISTORY-1:0][IQ_PORTS-1:0][IQ_SPEC-1:0] record_vec;

  logic [IQ_HISTORY-1:1][IQ_PORTS-1:0]              history_valid;
  logic [IQ_HISTORY-1:1][IQ_PORTS-1:0][TAG_W-1:0]   history_tag;
  logic [IQ_HISTORY-1:1][IQ_PORTS-1:0][IQ_SPEC-1:0] history_vec;

  assign record_valid[0]              = feed_valid;
  assign record_tag[0]                = feed_tag;
  assign record_vec[0]                = feed_vec;
  assign record_valid[IQ_HISTORY-1:1] = history_valid;
  assign record_tag[IQ_HISTORY-1:1]   = history_tag;
  assign record_vec[IQ_HISTORY-1:1]   = history_vec;

  // Record drop by a new destination or a kill. A flushed producer needs no
  // drop of its own: its tag is named again only as the destination of a
  // later op, which drops the record, and wake_bus holds back its queued
  // broadcasts from the cycle after the flush.
  logic [IQ_HISTORY-2:0][IQ_PORTS-1:0] record_keep;

  for (genvar record = 0; record < IQ_HISTORY - 1; record++) begin : g_keep
    for (genvar port = 0; port < IQ_PORTS; port++) begin : g_port
      logic renamed;
      logic killed;

      always_comb begin
        renamed = 1'b0;
        for (int slot = 0; slot < IQ_SLOTS; slot++) begin
          renamed = renamed | (link_writes[slot] & (link_dest[slot] == record_tag[record][port]));
        end
      end

      assign killed = |(record_vec[record][port] & kill_vec);

      assign record_keep[record][port] = record_valid[record][port] & ~renamed & ~killed;
    end
  end

  // History shift
  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= '0;
      history_tag   <= '0;
      history_vec   <= '0;
    end else begin
      for (int record = 1; record < IQ_HISTORY; record++) begin
        history_valid[record] <= record_keep[record-1];
        history_tag[record]   <= record_tag[record-1];
        history_vec[record]   <= record_vec[record-1] & ~{IQ_PORTS{clear_vec}};
      end
    end
  end

  // ==========================================================================
  // Dispatch snoop
  // ==========================================================================

  // A source whose tag an older op of the same group writes must not wake
  // from a record, because that record belongs to the tag's previous owner.
  logic [IQ_SLOTS-1:0][IQ_SOURCES-1:0]              link_masked;
  logic [IQ_SLOTS-1:0][IQ_SOURCES-1:0]              snoop_ready;
  logic [IQ_SLOTS-1:0][IQ_SOURCES-1:0][IQ_SPEC-1:0] snoop_vec;

  for (genvar slot = 0; slot < IQ_SLOTS; slot++) begin : g_snoop
    for (genvar source = 0; source < IQ_SOURCES; source++) begin : g_source
      logic                                        masked;
      logic [IQ_HISTORY*IQ_PORTS-1:0]              record_hit;
      logic [IQ_HISTORY*IQ_PORTS-1:0][IQ_SPEC-1:0] record_hit_vec;
      logic                                        hit;
      logic [IQ_SPEC-1:0]                          hit_vec;

      always_comb begin
        masked = 1'b0;
        for (int older = 0; older < IQ_SLOTS; older++) begin
          if (older < slot) begin
            masked = masked | (link_writes[older] & (link_dest[older] == link_source[slot][source]));
          end
        end
      end

      assign link_masked[slot][source] = masked;

      for (genvar record = 0; record < IQ_HISTORY; record++) begin : g_record
        for (genvar port = 0; port < IQ_PORTS; port++) begin : g_port
          assign record_hit[record*IQ_PORTS+port]     = record_valid[record][port] & (record_tag[record][port] == link_source[slot][source]);
          assign record_hit_vec[record*IQ_PORTS+port] = record_hit[record*IQ_PORTS+port] ? record_vec[record][port] : '0;
        end
      end

      always_comb begin
        hit_vec = '0;
        for (int index = 0; index < IQ_HISTORY * IQ_PORTS; index++) begin
          hit_vec = hit_vec | record_hit_vec[index];
        end
      end

      assign hit = |record_hit;

      // A source that rename sent ready has its value, and a record of its
      // tag belongs to a later producer, so it takes no vector from it.
      assign snoop_ready[slot][source] = link_ready[slot][source] | (hit & ~masked);
      assign snoop_vec[slot][source]   = (masked | link_ready[slot][source]) ? '0 : hit_vec;
    end
  end

  // ==========================================================================
  // Dispatch registers
  // ==========================================================================

  logic [IQ_SLOTS-1:0]                              held_valid;
  logic [IQ_SLOTS-1:0][UOP_W-1:0]                   held_uop;
  logic [IQ_SLOTS-1:0][IQ_SOURCES-1:0]              held_ready;
  logic [IQ_SLOTS-1:0][IQ_SOURCES-1:0][IQ_SPEC-1:0] held_vec;
  logic [IQ_SLOTS-1:0][IQ_SOURCES-1:0]              held_masked;
  logic [IQ_SPEC-1:0]                               kill_vec_q;
  logic [IQ_SPEC-1:0]                               clear_vec_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid  <= '0;
      held_uop    <= '0;
      held_ready  <= '0;
      held_vec    <= '0;
      held_masked <= '0;
    end else begin
      held_valid  <= disp_valid & ~link_drop;
      held_uop    <= disp_uop;
      held_ready  <= snoop_ready;
      held_vec    <= snoop_vec;
      held_masked <= link_masked;
    end
  end

  // Status and flush registers. A status of this cycle is applied to the
  // held vectors in the next one, which keeps the late status off the
  // dispatch snoop.
  always_ff @(posedge clk) begin
    if (rst) begin
      kill_vec_q    <= '0;
      clear_vec_q   <= '0;
      flush_valid_q <= 1'b0;
      flush_rob_q   <= '0;
    end else begin
      kill_vec_q    <= kill_vec;
      clear_vec_q   <= clear_vec;
      flush_valid_q <= flush_valid;
      flush_rob_q   <= flush_rob;
    end
  end

  // ==========================================================================
  // Allocation snoop against the newest record
  // ==========================================================================

  for (genvar slot = 0; slot < IQ_SLOTS; slot++) begin : g_allocate
    for (genvar source = 0; source < IQ_SOURCES; source++) begin : g_source
      logic [TAG_W-1:0]   tag;
      logic               hit;
      logic [IQ_SPEC-1:0] hit_vec;
      logic               killed;

      assign tag = held_uop[slot][UOP_SRC0 + source*TAG_W +: TAG_W];

      always_comb begin
        hit     = 1'b0;
        hit_vec = '0;
        for (int port = 0; port < IQ_PORTS; port++) begin
          if (feed_valid[port] && feed_tag[port] == tag) begin
            hit     = 1'b1;
            hit_vec = hit_vec | feed_vec[port];
          end
        end
      end

      assign killed = |(held_vec[slot][source] & kill_vec_q);

      // A ready source keeps its readiness and vector against a later
      // broadcast of its tag; only a kill of its own vector takes them.
      assign alloc_ready[slot][source] = held_ready[slot][source] ? ~killed : (hit & ~held_masked[slot][source]);
      assign alloc_vec[slot][source]   = (held_vec[slot][source] & ~clear_vec_q)
                                         | ((held_masked[slot][source] | held_ready[slot][source]) ? '0 : hit_vec);
    end
  end

  assign alloc_valid = held_valid;
  assign alloc_uop   = held_uop;

  // ==========================================================================
  // Credit return
  // ==========================================================================

  function automatic logic [LOCAL_W-1:0] count_tile(input logic [IQ_ENTRIES-1:0] bits);
    count_tile = '0;
    for (int entry = 0; entry < IQ_ENTRIES; entry++) begin
      count_tile = count_tile + LOCAL_W'(bits[entry]);
    end
  endfunction

  function automatic logic [CREDIT_W-1:0] count_slots(input logic [IQ_SLOTS-1:0] bits);
    count_slots = '0;
    for (int slot = 0; slot < IQ_SLOTS; slot++) begin
      count_slots = count_slots + CREDIT_W'(bits[slot]);
    end
  endfunction

  // Frees are counted per tile, then summed, before they reach the pending
  // count. The link-up input only selects the final result, because it
  // arrives late in the cycle.
  logic [IQ_TILES-1:0][LOCAL_W-1:0] tile_free_count;
  logic [IQ_SLOTS-1:0]              dropped;
  logic [PENDING_W-1:0]             returned;
  logic [PENDING_W-1:0]             returned_q;
  logic [PENDING_W-1:0]             pending;
  logic [CREDIT_W-1:0]              send_limit;
  logic [PENDING_W-1:0]             pending_kept;
  logic [PENDING_W-1:0]             pending_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_free_count <= '0;
      dropped         <= '0;
    end else begin
      for (int tile = 0; tile < IQ_TILES; tile++) begin
        tile_free_count[tile] <= count_tile(free_report[tile*IQ_ENTRIES +: IQ_ENTRIES]);
      end
      dropped <= disp_valid & link_drop;
    end
  end

  always_comb begin
    returned = PENDING_W'(count_slots(dropped));
    for (int tile = 0; tile < IQ_TILES; tile++) begin
      returned = returned + PENDING_W'(tile_free_count[tile]);
    end
  end

  assign send_limit   = (pending >= PENDING_W'(IQ_SLOTS)) ? CREDIT_W'(IQ_SLOTS) : pending[CREDIT_W-1:0];
  assign pending_kept = pending + returned_q;
  assign pending_sent = pending_kept - PENDING_W'(send_limit);

  always_ff @(posedge clk) begin
    if (rst) begin
      returned_q  <= '0;
      pending     <= PENDING_W'(IQ_TOTAL);
      disp_credit <= '0;
    end else begin
      returned_q  <= returned;
      pending     <= disp_link_up ? pending_sent : pending_kept;
      disp_credit <= disp_link_up ? send_limit : '0;
    end
  end

endmodule
