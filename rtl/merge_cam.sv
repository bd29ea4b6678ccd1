// ============================================================================
// merge_cam.sv
// Merge CAM with one-cycle compare and allocate
// ============================================================================

module merge_cam
  import lcf_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  // Granted lookup
  input  logic                          grant_valid,
  input  logic [1:0]                    grant_port,
  input  logic                          grant_covered,
  input  logic                          grant_tentative,
  input  logic [REQ_BITS-1:0]           grant_data,
  output logic                          lookup_hold,
  output logic                          lookup_full,
  output logic [1:0]                    lookup_owner,
  output logic                          lookup_covered,
  output logic                          lookup_tentative,
  output logic                          tentative_done,
  output logic                          tentative_drop,
  output logic                          reserve_join,
  output logic                          reserve_open,
  output logic                          open_room,

  // Append command to the waiter lists
  output logic                          append_valid,
  output logic [1:0]                    append_port,
  output logic [ENTRY_BITS-1:0]         append_entry,
  output logic [1:0]                    append_beat,
  output logic [WORD_BITS-1:0]          append_word,
  output logic [TAG_BITS-1:0]           append_tag,
  output logic                          miss_push_valid,

  // Entry contents
  output logic [TABLE*LINE_BITS-1:0]    entry_line,
  output logic [TABLE*4-1:0]            entry_beats,
  input  logic [TABLE-1:0]              entry_empty,

  // Registered fill beat
  input  logic                          fill_valid,
  input  logic [ENTRY_BITS-1:0]         fill_entry,
  input  logic [1:0]                    fill_beat,
  output logic                          fill_accept
);

  localparam int COPY_SPAN = 16;
  localparam int COPIES    = (TABLE + COPY_SPAN - 1) / COPY_SPAN;

  localparam logic [TABLE-1:0] RESERVED_MASK = {{RESERVED{1'b1}}, {ENTRIES{1'b0}}};

  typedef logic [LINE_BITS-1:0] line_t;

  // ==========================================================================
  // Lookup register
  // ==========================================================================

  logic                  lookup_valid;
  logic [1:0]            lookup_port;
  logic [WORD_BITS-1:0]  lookup_word;
  logic [TAG_BITS-1:0]   lookup_tag;
  logic [COPIES-1:0]     lookup_clk;

  logic                  hit;
  logic                  hit_reserved;
  logic                  complete;
  logic                  allocate;
  logic [TABLE-1:0]      next_free;
  logic                  next_free_valid;
  logic                  next_free_reserved;
  logic                  reserved_pending;

  // One copy of the line per sixteen entries keeps the compare fanout low.
  // Each copy is a separate group on purpose, and synthesis must keep them.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    line_t lookup_line;

    clock_gate u_lookup_gate (
      .clk         (core_clk),
      .enable      (grant_valid),
      .test_enable (scan_en),
      .gated_clk   (lookup_clk[c])
    );

    always_ff @(posedge lookup_clk[c]) begin
      lookup_line <= grant_data[REQ_LINE_LSB +: LINE_BITS];
    end
  end

  always_ff @(posedge lookup_clk[0]) begin
    lookup_port      <= grant_port;
    lookup_covered   <= grant_covered;
    lookup_tentative <= grant_tentative;
    lookup_word      <= grant_data[REQ_WORD_LSB +: WORD_BITS];
    lookup_tag       <= grant_data[REQ_TAG_LSB +: TAG_BITS];
  end

  // With no next-free entry the arbiter holds off whatever the compare gives,
  // so the compare stays off the grant path. Hits then complete at one lookup
  // every other cycle, and a miss holds the register until an entry frees.
  // A tentative lookup is never held. It leaves the register whatever the
  // compare gives, and stays in its skid buffer unless it completed.
  assign lookup_hold = lookup_valid & ~lookup_tentative & ~next_free_valid;

  assign tentative_done = lookup_valid & lookup_tentative & complete;
  assign tentative_drop = lookup_valid & lookup_tentative & ~complete;

  assign lookup_full  = lookup_valid;
  assign lookup_owner = lookup_port;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= grant_valid | (lookup_hold & ~hit);
    end
  end

  // ==========================================================================
  // Entry arrays
  // ==========================================================================

  entry_state_t          state [TABLE];
  logic [3:0]            beats [TABLE];
  logic [TABLE-1:0]      pending;
  logic [TABLE-1:0]      free;
  logic [TABLE-1:0]      match;
  logic [TABLE-1:0]      line_clk;
  logic [TABLE-1:0]      fill_hit;
  logic [TABLE-1:0]      release_entry;

  for (genvar e = 0; e < TABLE; e++) begin : g_entry
    line_t line;

    assign pending[e] = state[e] == ENTRY_PENDING;
    assign free[e]    = state[e] == ENTRY_FREE;

    // Compare
    assign match[e] = pending[e] & (line == g_copy[e / COPY_SPAN].lookup_line);

    // The line is written into the next-free entry by every lookup, hit or
    // miss. The entry is FREE and never compared, so the enable can come
    // straight from registers and the hit stays off the line write.
    clock_gate u_line_gate (
      .clk         (core_clk),
      .enable      (lookup_valid & next_free[e]),
      .test_enable (scan_en),
      .gated_clk   (line_clk[e])
    );

    always_ff @(posedge line_clk[e]) begin
      line <= g_copy[e / COPY_SPAN].lookup_line;
    end

    // Fill and release
    assign fill_hit[e]      = fill_accept & (fill_entry == ENTRY_BITS'(e));
    assign release_entry[e] = (state[e] == ENTRY_ARRIVING) & (beats[e] == 4'hF) & entry_empty[e];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        state[e] <= ENTRY_FREE;
      end else if (allocate & next_free[e]) begin
        state[e] <= ENTRY_PENDING;
      end else if (fill_hit[e]) begin
        state[e] <= ENTRY_ARRIVING;
      end else if (release_entry[e]) begin
        state[e] <= ENTRY_FREE;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        beats[e] <= '0;
      end else if (fill_hit[e]) begin
        beats[e] <= beats[e] | (4'b0001 << fill_beat);
      end else if (release_entry[e]) begin
        beats[e] <= '0;
      end
    end

    assign entry_line[e*LINE_BITS +: LINE_BITS] = line;
    assign entry_beats[e*4 +: 4]                = beats[e];
  end

  // ==========================================================================
  // Hit and allocate
  // ==========================================================================

  logic [ENTRY_BITS-1:0] hit_index;
  logic [ENTRY_BITS-1:0] next_free_index;

  // The next-free index is encoded from its register beside the compare,
  // which is the longer of the two.
  always_comb begin
    hit_index       = '0;
    next_free_index = '0;
    for (int e = 0; e < TABLE; e++) begin
      hit_index       = hit_index | ({ENTRY_BITS{match[e]}} & ENTRY_BITS'(e));
      next_free_index = next_free_index | ({ENTRY_BITS{next_free[e]}} & ENTRY_BITS'(e));
    end
  end

  assign hit              = match != '0;
  assign hit_reserved     = (match & RESERVED_MASK) != '0;
  assign reserved_pending = (pending & RESERVED_MASK) != '0;

  assign allocate = lookup_valid & ~hit & next_free_valid & (lookup_covered | ~next_free_reserved);
  assign complete = allocate | (lookup_valid & hit & (lookup_covered | ~hit_reserved));

  // ==========================================================================
  // Next-free entry
  // ==========================================================================

  // The encoder sees the registered free set with the current one-hot masked
  // out, so the entry a miss takes now is never offered to the next miss.
  logic [TABLE-1:0]      free_offer;
  logic [TABLE-1:0]      next_pick;
  logic                  next_reload;
  logic                  open_free;

  assign free_offer = free & ~next_free;
  assign open_free  = (free & ~RESERVED_MASK) != '0;

  // Lowest free entry, built as a prefix OR so it maps to a tree, not a carry chain
  logic [TABLE-1:0] offer_below;

  always_comb begin
    offer_below = '0;
    for (int e = 1; e < TABLE; e++) begin
      offer_below[e] = offer_below[e-1] | free_offer[e-1];
    end
  end

  assign next_pick = free_offer & ~offer_below;

  // The reserved entry lies above the open ones, so it is offered only when
  // no open entry is free, and it is given back as soon as one is.
  assign next_reload = allocate | ~next_free_valid | (next_free_reserved & open_free);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      next_free          <= '0;
      next_free_valid    <= 1'b0;
      next_free_reserved <= 1'b0;
    end else if (next_reload) begin
      next_free          <= next_pick;
      next_free_valid    <= free_offer != '0;
      next_free_reserved <= (next_pick & RESERVED_MASK) != '0;
    end
  end

  // ==========================================================================
  // Open entry room
  // ==========================================================================

  // A lookup beyond its port's credits is granted for certain only while an
  // open entry is sure to be free at its compare, and tentatively otherwise.
  // Every lookup in the register next cycle may take one, and entries that
  // free are not counted until they are free.
  localparam int GROUP  = 6;
  localparam int GROUPS = (ENTRIES + GROUP - 1) / GROUP;

  logic [1:0] group_free [GROUPS];
  logic [1:0] open_count;
  logic       open_take;
  logic       lookup_next;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [2:0] count;
      count = '0;
      for (int e = g * GROUP; e < (g + 1) * GROUP && e < ENTRIES; e++) begin
        count = count + 3'(free[e]);
      end
      group_free[g] = (count > 3'd3) ? 2'd3 : count[1:0];
    end
    open_count = '0;
    for (int g = 0; g < GROUPS; g++) begin
      open_count = ((3'(open_count) + 3'(group_free[g])) > 3'd3) ? 2'd3 : open_count + group_free[g];
    end
  end

  assign open_take   = allocate & ~next_free_reserved;
  assign lookup_next = grant_valid | (lookup_hold & ~hit);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_room <= 1'b0;
    end else begin
      open_room <= (3'(open_count) >= 3'(open_take) + 3'(lookup_next) + 3'd1);
    end
  end

  // ==========================================================================
  // Reserved entry use
  // ==========================================================================

  // A lookup granted now can reach the reserved entry at its compare only
  // if the entry is in use, is the next-free entry, or may become it. A
  // lookup without credit room is then granted tentatively.
  assign reserve_join = complete & lookup_covered & (hit ? hit_reserved : next_free_reserved);
  assign reserve_open = ((~free & RESERVED_MASK) != '0) | next_free_reserved | (open_count < 2'd2);

  // ==========================================================================
  // Fill check
  // ==========================================================================

  entry_state_t fill_state;
  logic [3:0]   fill_beats;

  always_comb begin
    fill_state = ENTRY_FREE;
    fill_beats = '0;
    for (int e = 0; e < TABLE; e++) begin
      if (fill_entry == ENTRY_BITS'(e)) begin
        fill_state = state[e];
        fill_beats = beats[e];
      end
    end
  end

  assign fill_accept = fill_valid & (fill_state != ENTRY_FREE) & ~fill_beats[fill_beat];

  // ==========================================================================
  // Append command
  // ==========================================================================

  // The payload loads every cycle and is only read while append_valid is high.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      append_valid    <= 1'b0;
      miss_push_valid <= 1'b0;
    end else begin
      append_valid    <= complete;
      miss_push_valid <= allocate;
    end
  end

  always_ff @(posedge core_clk) begin
    append_port  <= lookup_port;
    append_entry <= hit ? hit_index : next_free_index;
    append_beat  <= lookup_word[2:1];
    append_word  <= lookup_word;
    append_tag   <= lookup_tag;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A random start state need not meet the checks, so they apply from the
  // first reset on.
  logic checks_on = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n && checks_on) begin
      assert (!(allocate && ((next_free & ~free) != '0)))
        else $error("merge_cam: miss took an entry that is not FREE");
      assert ((next_free & (next_free - 1'b1)) == '0)
        else $error("merge_cam: next-free entry is not one-hot");
      assert ((match & (match - 1'b1)) == '0)
        else $error("merge_cam: lookup matched more than one pending entry");
      assert (!(lookup_valid && !lookup_tentative && !complete && grant_valid))
        else $error("merge_cam: held lookup overwritten before its append");
      assert (!(lookup_valid && !lookup_covered && !lookup_tentative && !hit && open_count == '0))
        else $error("merge_cam: lookup beyond its credits found no open entry");
      assert (!(lookup_valid && !lookup_covered && !lookup_tentative && (reserved_pending || next_free_reserved)))
        else $error("merge_cam: lookup beyond its credits granted outright met the reserved entry");
      assert (!(complete && !lookup_covered && ((hit && hit_reserved) || (allocate && next_free_reserved))))
        else $error("merge_cam: lookup beyond its credits took the reserved entry");
    end
  end

endmodule
