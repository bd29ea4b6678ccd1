// ============================================================================
// entry_reserve.sv
// Admission of each port to the reserved entry
// ============================================================================

module entry_reserve
  import lcf_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,

  // Entries that hold waiters of each port
  input  logic [PORTS*TABLE-1:0]         entry_held,

  // Grant and compare
  input  logic                           grant_valid,
  input  logic [1:0]                     grant_port,
  input  logic                           grant_covered,
  input  logic [1:0]                     lookup_owner,
  input  logic                           reserve_join,
  input  logic                           reserve_open,

  // Waiters and credits of each port
  input  logic [PORTS*(NODE_BITS+1)-1:0] node_room,
  input  logic [PORTS-1:0]               lane_node,
  input  logic [PORTS*4-1:0]             lane_credits,

  // Admission
  output logic [PORTS-1:0]               credit_room,
  output logic [PORTS-1:0]               reserve_held
);

  typedef logic [NODE_BITS+1:0] count_t;

  // The flags are registered from registers alone, so a grant check counts
  // the port's grants in this cycle and the next.
  localparam int GRANTS_AHEAD = 2;

  count_t waiters [PORTS];
  count_t credits [PORTS];

  // ==========================================================================
  // Credit room
  // ==========================================================================

  // A port has credit room while its lane holds a credit for every waiter
  // that it has, in a list, in its lane or reserved at a grant, and for the
  // grants ahead. Its waiters then never wait for a credit. A port is held
  // in the reserved entry from a grant that may reach it, or the compare
  // that joins it, until its last waiter there is sent.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign waiters[p] = count_t'(NODES) - count_t'(node_room[p*(NODE_BITS+1) +: NODE_BITS+1])
                      + count_t'(lane_node[p]);
    assign credits[p] = count_t'(lane_credits[4*p +: 4]);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        credit_room[p]  <= 1'b1;
        reserve_held[p] <= 1'b0;
      end else begin
        credit_room[p]  <= waiters[p] + count_t'(GRANTS_AHEAD) <= credits[p];
        reserve_held[p] <= (entry_held[p*TABLE +: TABLE] >> ENTRIES) != '0
                         | (reserve_join & (lookup_owner == 2'(p)))
                         | (grant_valid & grant_covered & reserve_open & (grant_port == 2'(p)));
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

  // A port waiting in the reserved entry holds a credit for each waiter
  for (genvar p = 0; p < PORTS; p++) begin : g_check
    always_ff @(posedge core_clk) begin
      if (core_rst_n && checks_on) begin
        reserved_credit : assert (!((entry_held[p*TABLE +: TABLE] >> ENTRIES) != '0 && waiters[p] > credits[p]))
          else $error("entry_reserve: port %0d waits in the reserved entry with %0d waiters and %0d credits",
                      p, waiters[p], credits[p]);
      end
    end
  end

endmodule
