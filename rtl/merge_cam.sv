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
  input  logic [REQ_BITS-1:0]           grant_data,
  output logic                          lookup_hold,
  output logic                          lookup_full,
  output logic [1:0]                    lookup_owner,

  // Append command to the waiter lists
  output logic                          append_valid,
  output logic [1:0]                    append_port,
  output logic [ENTRY_BITS-1:0]         append_entry,
  output logic [1:0]                    append_beat,
  output logic [WORD_BITS-1:0]          append_word,
  output logic [TAG_BITS-1:0]           append_tag,
  output logic                          miss_push_valid,

  // Entry contents
  output logic [ENTRIES*LINE_BITS-1:0]  entry_line,
  output logic [ENTRIES*4-1:0]          entry_beats,
  input  logic [ENTRIES-1:0]            entry_empty,

  // Registered fill beat
  input  logic                          fill_valid,
  input  logic [ENTRY_BITS-1:0]         fill_entry,
  input  logic [1:0]                    fill_beat,
  output logic                          fill_accept
);

  localparam int COPY_SPAN = 16;
  localparam int COPIES    = (ENTRIES + COPY_SPAN - 1) / COPY_SPAN;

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
  logic                  complete;
  logic                  allocate;
  logic [ENTRIES-1:0]    next_free;
  logic                  next_free_valid;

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
    lookup_port <= grant_port;
    lookup_word <= grant_data[REQ_WORD_LSB +: WORD_BITS];
    lookup_tag  <= grant_data[REQ_TAG_LSB +: TAG_BITS];
  end

  // With no next-free entry the arbiter holds off whatever the compare gives,
  // so the compare stays off the grant path. Hits then complete at one lookup
  // every other cycle, and a miss holds the register until an entry frees.
  assign lookup_hold = lookup_valid & ~next_free_valid;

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

  entry_state_t          state [ENTRIES];
  logic [3:0]            beats [ENTRIES];
  logic [ENTRIES-1:0]    pending;
  logic [ENTRIES-1:0]    free;
  logic [ENTRIES-1:0]    match;
  logic [ENTRIES-1:0]    line_clk;
  logic [ENTRIES-1:0]    fill_hit;
  logic [ENTRIES-1:0]    release_entry;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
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
    for (int e = 0; e < ENTRIES; e++) begin
      hit_index       = hit_index | ({ENTRY_BITS{match[e]}} & ENTRY_BITS'(e));
      next_free_index = next_free_index | ({ENTRY_BITS{next_free[e]}} & ENTRY_BITS'(e));
    end
  end

  assign hit      = match != '0;
  assign complete = lookup_valid & (hit | next_free_valid);
  assign allocate = lookup_valid & ~hit & next_free_valid;

  // ==========================================================================
  // Next-free entry
  // ==========================================================================

  // The encoder sees the registered free set with the current one-hot masked
  // out, so the entry a miss takes now is never offered to the next miss.
  logic [ENTRIES-1:0]    free_offer;
  logic [ENTRIES-1:0]    next_pick;
  logic                  next_reload;

  assign free_offer = free & ~next_free;

  // Lowest free entry, built as a prefix OR so it maps to a tree, not a carry chain
  logic [ENTRIES-1:0] offer_below;

  always_comb begin
    offer_below = '0;
    for (int e = 1; e < ENTRIES; e++) begin
      offer_below[e] = offer_below[e-1] | free_offer[e-1];
    end
  end

  assign next_pick = free_offer & ~offer_below;

  assign next_reload = allocate | ~next_free_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      next_free       <= '0;
      next_free_valid <= 1'b0;
    end else if (next_reload) begin
      next_free       <= next_pick;
      next_free_valid <= free_offer != '0;
    end
  end

  // ==========================================================================
  // Fill check
  // ==========================================================================

  entry_state_t fill_state;
  logic [3:0]   fill_beats;

  always_comb begin
    fill_state = ENTRY_FREE;
    fill_beats = '0;
    for (int e = 0; e < ENTRIES; e++) begin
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
      assert (!(lookup_valid && !complete && grant_valid))
        else $error("merge_cam: held lookup overwritten before its append");
    end
  end

endmodule
