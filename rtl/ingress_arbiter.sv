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
  input  logic [PORTS-1:0]          entry_ok,
  input  logic                      lookup_hold,

  // Grant into the lookup register
  output logic                      grant_valid,
  output logic [1:0]                grant_port,
  output logic [REQ_BITS-1:0]       grant_data
);

  logic [PORTS-1:0]    request;
  logic [PORTS-1:0]    after_last;
  logic [PORTS-1:0]    upper;
  logic [PORTS-1:0]    candidates;
  logic [PORTS-1:0]    last_grant;
  logic [REQ_BITS-1:0] data_mux;

  // ==========================================================================
  // Round-robin pick
  // ==========================================================================

  assign request = lookup_valid & node_ok & entry_ok & {PORTS{ctl_enable & ~lookup_hold}};

  // Ports above the last grant come first, then the rest from port 0.
  always_comb begin
    after_last = '0;
    for (int p = 1; p < PORTS; p++) begin
      after_last[p] = after_last[p-1] | last_grant[p-1];
    end
  end

  assign upper       = request & after_last;
  assign candidates  = (upper != '0) ? upper : request;
  assign lookup_take = candidates & (~candidates + 1'b1);
  assign grant_valid = request != '0;

  always_comb begin
    grant_port = '0;
    data_mux   = '0;
    for (int p = 0; p < PORTS; p++) begin
      grant_port = grant_port | ({2{lookup_take[p]}} & 2'(p));
      data_mux   = data_mux | ({REQ_BITS{lookup_take[p]}} & lookup_data[p*REQ_BITS +: REQ_BITS]);
    end
  end

  assign grant_data = data_mux;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_grant <= '0;
    end else if (grant_valid) begin
      last_grant <= lookup_take;
    end
  end

endmodule
