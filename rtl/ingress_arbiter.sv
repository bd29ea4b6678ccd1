// ============================================================================
// ingress_arbiter.sv
// Round-robin grant of port lookups into the CAM
// ============================================================================

module ingress_arbiter
  import lcf_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      ctl_enable,

  // Port heads
  input  logic [PORTS-1:0]          lookup_valid,
  input  logic [PORTS*REQ_BITS-1:0] lookup_data,
  output logic [PORTS-1:0]          lookup_take,

  // Back and CAM conditions
  input  logic [PORTS-1:0]          node_ok,
  input  logic [PORTS-1:0]          credit_room,
  input  logic [PORTS-1:0]          reserve_held,
  input  logic                      open_room,
  input  logic                      reserve_open,
  input  logic                      lookup_hold,
  input  logic [PORTS-1:0]          tentative_held,
  input  logic [PORTS-1:0]          tentative_done,

  // Grant into the lookup register
  output logic                      grant_valid,
  output logic [1:0]                grant_port,
  output logic                      grant_covered,
  output logic                      grant_tentative,
  output logic [REQ_BITS-1:0]       grant_data
);

  logic [PORTS-1:0]    entry_ok;
  logic [PORTS-1:0]    request;
  logic [PORTS-1:0]    after_last;
  logic [PORTS-1:0]    upper;
  logic [PORTS-1:0]    candidates;
  logic [PORTS-1:0]    pick;
  logic [PORTS-1:0]    last_grant;
  logic [REQ_BITS-1:0] data_mux;

  // ==========================================================================
  // Round-robin pick
  // ==========================================================================

  // A port with a credit for each waiter may take any entry. Any other port
  // waits while it still has a waiter in the reserved entry, so that waiter
  // always keeps its credit, and a port whose tentative lookup is in the CAM
  // waits to see it taken or left.
  assign entry_ok = credit_room | ~reserve_held;
  assign request  = lookup_valid & node_ok & entry_ok & ~tentative_held & {PORTS{ctl_enable & ~lookup_hold}};

  // Ports above the last grant come first, then the rest from port 0.
  always_comb begin
    after_last = '0;
    for (int p = 1; p < PORTS; p++) begin
      after_last[p] = after_last[p-1] | last_grant[p-1];
    end
  end

  assign upper       = request & after_last;
  assign candidates  = (upper != '0) ? upper : request;
  assign pick        = candidates & (~candidates + 1'b1);
  assign grant_valid = request != '0;

  always_comb begin
    grant_port = '0;
    data_mux   = '0;
    for (int p = 0; p < PORTS; p++) begin
      grant_port = grant_port | ({2{pick[p]}} & 2'(p));
      data_mux   = data_mux | ({REQ_BITS{pick[p]}} & lookup_data[p*REQ_BITS +: REQ_BITS]);
    end
  end

  assign grant_data    = data_mux;
  assign grant_covered = (pick & credit_room) != '0;

  // A lookup beyond its credits may find no open entry, or its line in the
  // reserved entry, unless an open entry is sure to be free and the reserved
  // one out of reach. Otherwise it is granted tentatively and leaves its
  // skid buffer only once the compare has taken it.
  assign grant_tentative = grant_valid & ~grant_covered & (~open_room | reserve_open);
  assign lookup_take     = (pick & {PORTS{~grant_tentative}}) | tentative_done;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_grant <= '0;
    end else if (grant_valid) begin
      last_grant <= pick;
    end
  end

endmodule
