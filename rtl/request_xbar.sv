// ============================================================================
// request_xbar.sv
// Slice miss requests to coprocessor request ports
// ============================================================================

module request_xbar
  import lcf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          open,
  input  logic                          scan_en,
  input  logic [SLICES-1:0]             miss_valid,
  output logic [SLICES-1:0]             miss_ready,
  input  logic [SLICES*LINE_BITS-1:0]   miss_line,
  input  logic [SLICES*ENTRY_BITS-1:0]  miss_entry,
  output logic [PORTS-1:0]              cop_req_valid,
  input  logic [PORTS-1:0]              cop_req_ready,
  output logic [PORTS*LINE_BITS-1:0]    cop_req_line,
  output logic [PORTS*ID_BITS-1:0]      cop_req_id
);

  localparam int MISS_BITS = LINE_BITS + ENTRY_BITS;

  logic [SLICES-1:0]                head_valid;
  logic [SLICES-1:0][MISS_BITS-1:0] head_miss;
  logic [SLICES-1:0]                head_pop;
  logic [PORTS-1:0][SLICES-1:0]     request;
  logic [PORTS-1:0][SLICES-1:0]     grant;
  logic [PORTS-1:0]                 port_accept;
  logic [PORTS-1:0]                 port_load;
  logic [PORTS-1:0][LINE_BITS-1:0]  pick_line;
  logic [PORTS-1:0][ID_BITS-1:0]    pick_id;
  logic [PORTS-1:0]                 head_free;
  logic [PORTS-1:0]                 head_load;
  logic [PORTS-1:0]                 spare_load;
  logic [PORTS-1:0]                 spare_valid;
  logic [PORTS-1:0]                 cop_req_valid_next;
  logic [PORTS-1:0]                 spare_valid_next;
  logic [PORTS-1:0]                 head_clk;
  logic [PORTS-1:0]                 spare_clk;
  logic [PORTS-1:0]                 take;
  logic [PORTS-1:0][1:0]            held;
  logic [SLICES-1:0][PORTS-1:0]     slice_grant;
  logic                             open_last;

  // ==========================================================================
  // Slice skid buffers
  // ==========================================================================

  for (genvar s = 0; s < SLICES; s++) begin : g_skid
    skid_buffer #(
      .WIDTH (MISS_BITS)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .open      (open),
      .scan_en   (scan_en),
      .in_valid  (miss_valid[s]),
      .in_ready  (miss_ready[s]),
      .in_data   ({miss_entry[s*ENTRY_BITS +: ENTRY_BITS], miss_line[s*LINE_BITS +: LINE_BITS]}),
      .out_valid (head_valid[s]),
      .out_data  (head_miss[s]),
      .out_pop   (head_pop[s])
    );
  end

  // A slice head goes only to the port of its line
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        request[p][s] = head_valid[s] & (head_miss[s][1:0] == 2'(p));
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        slice_grant[s][p] = grant[p][s];
      end
      head_pop[s] = |slice_grant[s];
    end
  end

  // ==========================================================================
  // Port arbiters
  // ==========================================================================

  // A port takes a new request whenever its spare entry is empty. The accept
  // comes from a register, so cop_req_ready reaches only the output buffer.
  assign port_accept = ~spare_valid;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [SLICES-1:0]    arbiter_grant;
    logic [LINE_BITS-1:2] line_q;
    logic [ID_BITS-1:0]   id_q;
    logic [LINE_BITS-1:2] spare_line;
    logic [ID_BITS-1:0]   spare_id;

    round_robin #(
      .N (SLICES)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[p]),
      .advance (open & port_accept[p]),
      .grant   (arbiter_grant)
    );

    assign grant[p]     = (open & port_accept[p]) ? arbiter_grant : '0;
    assign port_load[p] = |grant[p];

    // One-hot select of line and id
    always_comb begin
      pick_line[p] = '0;
      pick_id[p]   = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (grant[p][s]) begin
          pick_line[p] = pick_line[p] | head_miss[s][LINE_BITS-1:0];
          pick_id[p]   = pick_id[p] | {3'(s), head_miss[s][MISS_BITS-1:LINE_BITS]};
        end
      end
    end

    // Request register
    clock_gate u_request_gate (
      .clk         (clk),
      .enable      (head_load[p]),
      .test_enable (scan_en),
      .gated_clk   (head_clk[p])
    );

    // Line bits [1:0] equal the port number and are not stored
    always_ff @(posedge head_clk[p]) begin
      line_q <= spare_valid[p] ? spare_line : pick_line[p][LINE_BITS-1:2];
      id_q   <= spare_valid[p] ? spare_id : pick_id[p];
    end

    assign cop_req_line[p*LINE_BITS +: LINE_BITS] = {line_q, 2'(p)};
    assign cop_req_id[p*ID_BITS +: ID_BITS]       = id_q;

    // Spare register
    clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load[p]),
      .test_enable (scan_en),
      .gated_clk   (spare_clk[p])
    );

    always_ff @(posedge spare_clk[p]) begin
      spare_line <= pick_line[p][LINE_BITS-1:2];
      spare_id   <= pick_id[p];
    end
  end

  // ==========================================================================
  // Output buffers
  // ==========================================================================

  // A grant arrives only while the spare is empty, and the spare is filled
  // only while the head is held.
  assign head_free          = ~cop_req_valid | cop_req_ready;
  assign head_load          = head_free & (spare_valid | port_load);
  assign spare_load         = port_load & ~head_free;
  assign cop_req_valid_next = {PORTS{open}} & (~head_free | spare_valid | port_load);
  assign spare_valid_next   = {PORTS{open}} & ~head_free & (spare_valid | port_load);

  // Valid holds until taken and drops when the domain closes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cop_req_valid <= '0;
      spare_valid   <= '0;
    end else begin
      cop_req_valid <= cop_req_valid_next;
      spare_valid   <= spare_valid_next;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A random start state need not meet the checks, so they apply from the
  // first reset on.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    open_last <= open;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!open_last && checks_on) begin
        closed_request: assert (!(cop_req_valid[p] && cop_req_ready[p]));
      end
    end
  end

  // Requests held per port, counted from grants and port handshakes
  assign take = cop_req_valid & cop_req_ready;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n || !open) begin
        held[p] <= '0;
      end else begin
        held[p] <= held[p] + 2'(port_load[p]) - 2'(take[p]);
      end
    end
  end

  // A grant into a full buffer would drop a request, and a slice head taken
  // by two ports would send it twice.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        buffer_overflow: assert (!(port_load[p] && spare_valid[p]));
        held_count: assert (held[p] == 2'(cop_req_valid[p]) + 2'(spare_valid[p]));
      end
      for (int s = 0; s < SLICES; s++) begin
        single_port: assert ($onehot0(slice_grant[s]));
      end
    end
  end

endmodule
