// ============================================================================
// tile_wakeup.sv : source tag compare and ready state
// ============================================================================

module tile_wakeup
  import iq_pkg::*;
(
  input  logic                                     clk,
  input  logic [ENTRY_W-1:0]                       entry_number       [IQ_ENTRIES],

  // Entry write
  input  logic [IQ_SLOTS-1:0]                      wr_valid_in,
  input  logic [IQ_SLOTS*ENTRY_W-1:0]              wr_entry_in,
  input  logic [TAG_W-1:0]                         slot_tag           [IQ_SLOTS][IQ_SOURCES],
  input  logic [IQ_SLOTS*IQ_SOURCES-1:0]           wr_ready_in,
  input  logic [IQ_SLOTS*IQ_SOURCES*IQ_SPEC-1:0]   wr_vec_in,

  // Stored tags
  input  logic [TAG_W-1:0]                         entry_tag          [IQ_ENTRIES][IQ_SOURCES],

  // Broadcasts and load status
  input  logic [IQ_BUSES-1:0]                      bcast_valid,
  input  logic [IQ_BUSES*TAG_W-1:0]                bcast_tag,
  input  logic [IQ_PORTS*IQ_SPEC-1:0]              bcast_vec,
  input  logic [IQ_SPEC-1:0]                       kill_vec,
  input  logic [IQ_SPEC-1:0]                       clear_vec,

  // Entry state
  input  logic [IQ_ENTRIES-1:0]                    request_hold,

  // Entry results
  output logic [IQ_ENTRIES-1:0]                    written,
  output logic [IQ_ENTRIES-1:0]                    request_next,
  output logic [IQ_SPEC-1:0]                       entry_vec          [IQ_ENTRIES]
);

  logic [IQ_SLOTS-1:0]    write_hit         [IQ_ENTRIES];
  logic [IQ_PORTS-1:0]    bus_killed;
  logic [IQ_SOURCES-1:0]  slot_ready        [IQ_SLOTS];
  logic [IQ_SPEC-1:0]     slot_vec          [IQ_SLOTS][IQ_SOURCES];
  logic [IQ_SOURCES-1:0]  slot_ready_next   [IQ_SLOTS];
  logic [IQ_SPEC-1:0]     slot_vec_next     [IQ_SLOTS][IQ_SOURCES];
  logic [IQ_SOURCES-1:0]  held_ready_next   [IQ_ENTRIES];
  logic [IQ_SPEC-1:0]     held_vec_next     [IQ_ENTRIES][IQ_SOURCES];
  logic [IQ_SOURCES-1:0]  ready_next        [IQ_ENTRIES];
  logic [IQ_SPEC-1:0]     vec_next          [IQ_ENTRIES][IQ_SOURCES];
  logic [IQ_SOURCES-1:0]  ready_q           [IQ_ENTRIES];
  logic [IQ_SPEC-1:0]     vec_q             [IQ_ENTRIES][IQ_SOURCES];

  // Write decode of the own entries
  // The wakeup keeps a decode of its own, so that the write bus reaches the source select without the load
  // of the payload and age-row write enables.
  always_comb begin
    for (int entry = 0; entry < IQ_ENTRIES; entry++) begin
      for (int slot = 0; slot < IQ_SLOTS; slot++) begin
        write_hit[entry][slot] = wr_valid_in[slot] & (wr_entry_in[slot*ENTRY_W +: ENTRY_W] == entry_number[entry]);
      end
      written[entry] = |write_hit[entry];
    end
  end

  // Kill of each port bus vector
  // A slot never reports a hit and a miss in one cycle, which lets the kill tests ignore the hit clear.
  always_comb begin
    for (int bus = 0; bus < IQ_PORTS; bus++) begin
      bus_killed[bus] = |(bcast_vec[bus*IQ_SPEC +: IQ_SPEC] & kill_vec);
    end
  end

  // One source against this cycle's broadcasts, then hit clear and kill
  // The kill tests of the held vector and of each bus vector are formed beside the compare, which leaves only a
  // mux after the late kill.
  function automatic logic [IQ_SPEC:0] snoop(
    input logic [TAG_W-1:0]                tag,
    input logic                            ready,
    input logic [IQ_SPEC-1:0]              vec,
    input logic [IQ_BUSES-1:0]             valid,
    input logic [IQ_BUSES*TAG_W-1:0]       tags,
    input logic [IQ_PORTS*IQ_SPEC-1:0]     vecs,
    input logic [IQ_PORTS-1:0]             killed,
    input logic [IQ_SPEC-1:0]              kill,
    input logic [IQ_SPEC-1:0]              clear
  );
    logic [IQ_BUSES-1:0] match;
    logic [IQ_SPEC-1:0]  match_vec;
    logic                ready_out;
    logic [IQ_SPEC-1:0]  vec_out;
    for (int bus = 0; bus < IQ_BUSES; bus++) begin
      match[bus] = valid[bus] & (tag == tags[bus*TAG_W +: TAG_W]);
    end
    match_vec = '0;
    for (int bus = 0; bus < IQ_PORTS; bus++) begin
      match_vec |= {IQ_SPEC{match[bus]}} & vecs[bus*IQ_SPEC +: IQ_SPEC];
    end
    // A ready source already has its value, so a later port broadcast of its tag belongs to another producer
    // and leaves it as it is; only a kill of a slot in its own vector takes its readiness away. A load_wake
    // match, which carries no vector, makes it ready with an empty vector, so the wakeup wins over a kill.
    if (|match[IQ_BUSES-1:IQ_PORTS]) begin
      ready_out = ready | ~|(match[IQ_PORTS-1:0] & killed);
      vec_out   = ready ? '0 : match_vec & ~clear;
    end else if (|match[IQ_PORTS-1:0] && !ready) begin
      ready_out = ~|(match[IQ_PORTS-1:0] & killed);
      vec_out   = match_vec & ~clear;
    end else begin
      ready_out = ready & ~|(vec & kill);
      vec_out   = vec & ~clear;
    end
    return {ready_out, vec_out};
  endfunction

  // Write slots
  // The source of an entry being written is snooped once for each slot, so the write decode only picks the
  // result and stays off the tag compare.
  always_comb begin
    for (int slot = 0; slot < IQ_SLOTS; slot++) begin
      for (int source = 0; source < IQ_SOURCES; source++) begin
        slot_ready[slot][source] = wr_ready_in[slot*IQ_SOURCES + source];
        slot_vec[slot][source]   = wr_vec_in[(slot*IQ_SOURCES + source)*IQ_SPEC +: IQ_SPEC];
        {slot_ready_next[slot][source], slot_vec_next[slot][source]} = snoop(slot_tag[slot][source],
          slot_ready[slot][source], slot_vec[slot][source], bcast_valid, bcast_tag, bcast_vec, bus_killed,
          kill_vec, clear_vec);
      end
    end
  end

  // Held sources
  always_comb begin
    for (int entry = 0; entry < IQ_ENTRIES; entry++) begin
      for (int source = 0; source < IQ_SOURCES; source++) begin
        {held_ready_next[entry][source], held_vec_next[entry][source]} = snoop(entry_tag[entry][source],
          ready_q[entry][source], vec_q[entry][source], bcast_valid, bcast_tag, bcast_vec, bus_killed,
          kill_vec, clear_vec);
      end
    end
  end

  // Next source state
  always_comb begin
    for (int entry = 0; entry < IQ_ENTRIES; entry++) begin
      ready_next[entry] = held_ready_next[entry];
      for (int source = 0; source < IQ_SOURCES; source++) begin
        vec_next[entry][source] = held_vec_next[entry][source];
      end
      if (written[entry]) begin
        ready_next[entry] = '0;
        for (int slot = 0; slot < IQ_SLOTS; slot++) begin
          ready_next[entry] |= {IQ_SOURCES{write_hit[entry][slot]}} & slot_ready_next[slot];
        end
        for (int source = 0; source < IQ_SOURCES; source++) begin
          vec_next[entry][source] = '0;
          for (int slot = 0; slot < IQ_SLOTS; slot++) begin
            vec_next[entry][source] |= {IQ_SPEC{write_hit[entry][slot]}} & slot_vec_next[slot][source];
          end
        end
      end
    end
  end

  // Source state registers
  // The entry write sets them before any read, and they take no reset.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < IQ_ENTRIES; entry++) begin
      ready_q[entry] <= ready_next[entry];
      for (int source = 0; source < IQ_SOURCES; source++) begin
        vec_q[entry][source] <= vec_next[entry][source];
      end
    end
  end

  // Request and entry view
  // The request is finished here, where the source readiness is formed, so that its last gate takes the
  // three sources directly.
  always_comb begin
    for (int entry = 0; entry < IQ_ENTRIES; entry++) begin
      request_next[entry] = request_hold[entry] & (&ready_next[entry]);
      entry_vec[entry]    = '0;
      for (int source = 0; source < IQ_SOURCES; source++) begin
        entry_vec[entry] |= vec_q[entry][source];
      end
    end
  end

endmodule
