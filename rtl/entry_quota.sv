// ============================================================================
// entry_quota.sv
// Bound on the entries that a port without credit can hold
// ============================================================================

module entry_quota
  import lcf_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,

  // Entries that hold waiters of each port
  input  logic [PORTS*ENTRIES-1:0]       entry_held,

  // Lookup register
  input  logic                           lookup_full,
  input  logic [1:0]                     lookup_owner,

  // Waiters and credits of each port
  input  logic [PORTS*(NODE_BITS+1)-1:0] node_room,
  input  logic [PORTS-1:0]               lane_node,
  input  logic [PORTS*4-1:0]             lane_credits,

  // Grant permission
  output logic [PORTS-1:0]               entry_ok
);

  localparam int GROUP  = 6;
  localparam int GROUPS = (ENTRIES + GROUP - 1) / GROUP;

  typedef logic [ENTRY_BITS:0] count_t;

  // One port may keep at most ENTRIES - 1 entries. The flag is registered
  // from registers alone, so a grant check counts the port's grants in this
  // cycle and the next.
  localparam int KEPT_LIMIT = ENTRIES - 1;
  localparam int GRANT_ROOM = KEPT_LIMIT - 2;

  count_t           held_count [PORTS];
  count_t           kept_now   [PORTS];
  logic [PORTS-1:0] grant_room_left;

  // ==========================================================================
  // Entries each port would keep without a further credit
  // ==========================================================================

  // A port that returns no more credit keeps at most the entries that hold
  // its waiters, and at most one entry for each waiter beyond its credits.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [ENTRIES-1:0]   held;
    logic [2:0]           group_count [GROUPS];
    count_t               entries_ahead;
    logic [NODE_BITS+1:0] waiters;
    logic [NODE_BITS+1:0] credits;
    count_t               beyond;

    assign held = entry_held[p*ENTRIES +: ENTRIES];

    // Count of entries, in groups of six
    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        group_count[g] = '0;
        for (int i = g * GROUP; i < (g + 1) * GROUP && i < ENTRIES; i++) begin
          group_count[g] = group_count[g] + 3'(held[i]);
        end
      end
      held_count[p] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        held_count[p] = held_count[p] + count_t'(group_count[g]);
      end
    end

    // A lookup of the port in the lookup register may still take an entry
    assign entries_ahead = held_count[p] + count_t'(lookup_full & (lookup_owner == 2'(p)));

    // Waiters in the pool, reserved, or held by the lane
    assign waiters = (NODE_BITS+2)'(NODES) - (NODE_BITS+2)'(node_room[p*(NODE_BITS+1) +: NODE_BITS+1])
                     + (NODE_BITS+2)'(lane_node[p]);
    assign credits = (NODE_BITS+2)'(lane_credits[4*p +: 4]);

    assign grant_room_left[p] = (entries_ahead <= count_t'(GRANT_ROOM)) | (waiters <= credits + (NODE_BITS+2)'(GRANT_ROOM));

    // For the check only
    assign beyond      = (waiters > credits) ? count_t'(waiters - credits) : '0;
    assign kept_now[p] = (held_count[p] < beyond) ? held_count[p] : beyond;
  end

  // ==========================================================================
  // Grant permission
  // ==========================================================================

  for (genvar p = 0; p < PORTS; p++) begin : g_grant
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        entry_ok[p] <= 1'b1;
      end else begin
        entry_ok[p] <= grant_room_left[p];
      end
    end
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

  // A port without credit leaves at least one entry to the others
  for (genvar p = 0; p < PORTS; p++) begin : g_check
    always_ff @(posedge core_clk) begin
      if (core_rst_n && checks_on) begin
        kept_bound : assert (kept_now[p] <= count_t'(KEPT_LIMIT))
          else $error("entry_quota: port %0d would keep %0d of %0d entries without a further credit",
                      p, kept_now[p], ENTRIES);
      end
    end
  end

endmodule
