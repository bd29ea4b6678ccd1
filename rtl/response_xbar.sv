// ============================================================================
// response_xbar.sv
// Coprocessor response beats to slice fill inputs
// ============================================================================

module response_xbar
  import lcf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          open,
  input  logic                          scan_en,
  input  logic [PORTS-1:0]              cop_rsp_valid,
  output logic [PORTS-1:0]              cop_rsp_ready,
  input  logic [PORTS*ID_BITS-1:0]      cop_rsp_id,
  input  logic [PORTS*2-1:0]            cop_rsp_beat,
  input  logic [PORTS*BEAT_BITS-1:0]    cop_rsp_data,
  output logic [SLICES-1:0]             fill_valid,
  output logic [SLICES*ENTRY_BITS-1:0]  fill_entry,
  output logic [SLICES*2-1:0]           fill_beat,
  output logic [SLICES*BEAT_BITS-1:0]   fill_data
);

  localparam int FILL_BITS = BEAT_BITS + 2 + ENTRY_BITS;
  localparam int BEAT_LSB  = BEAT_BITS;
  localparam int ENTRY_LSB = BEAT_BITS + 2;
  localparam int SLICE_LSB = BEAT_BITS + 2 + ENTRY_BITS;
  localparam int RSP_BITS  = BEAT_BITS + 2 + ID_BITS;

  logic [PORTS-1:0]                head_valid;
  logic [PORTS-1:0][RSP_BITS-1:0]  head_beat;
  logic [PORTS-1:0]                head_pop;
  logic [SLICES-1:0][PORTS-1:0]    request;
  logic [SLICES-1:0][PORTS-1:0]    grant;
  logic [SLICES-1:0]               slice_free;
  logic [SLICES-1:0]               slice_load;
  logic [SLICES-1:0][FILL_BITS-1:0] pick;
  logic [SLICES-1:0]               slice_clk;
  logic                            open_last;

  // ==========================================================================
  // Port skid buffers
  // ==========================================================================

  for (genvar p = 0; p < PORTS; p++) begin : g_skid
    skid_buffer #(
      .WIDTH (RSP_BITS)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .open      (open),
      .scan_en   (scan_en),
      .in_valid  (cop_rsp_valid[p]),
      .in_ready  (cop_rsp_ready[p]),
      .in_data   ({cop_rsp_id[p*ID_BITS +: ID_BITS], cop_rsp_beat[p*2 +: 2], cop_rsp_data[p*BEAT_BITS +: BEAT_BITS]}),
      .out_valid (head_valid[p]),
      .out_data  (head_beat[p]),
      .out_pop   (head_pop[p])
    );
  end

  // A port head goes only to the slice in its id
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        request[s][p] = head_valid[p] & (head_beat[p][SLICE_LSB +: 3] == 3'(s));
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_pop[p] = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        head_pop[p] = head_pop[p] | grant[s][p];
      end
    end
  end

  // ==========================================================================
  // Slice-side muxes
  // ==========================================================================

  // A slice takes no beat in the cycle after one, which keeps its fill input
  // at one beat every other cycle.
  assign slice_free = {SLICES{open}} & ~fill_valid;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [PORTS-1:0]     arbiter_grant;
    logic [FILL_BITS-1:0] fill_q;

    round_robin #(
      .N (PORTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[s]),
      .advance (slice_free[s]),
      .grant   (arbiter_grant)
    );

    assign grant[s]      = slice_free[s] ? arbiter_grant : '0;
    assign slice_load[s] = |grant[s];

    // One-hot select of entry, beat and data
    always_comb begin
      pick[s] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (grant[s][p]) begin
          pick[s] = pick[s] | head_beat[p][FILL_BITS-1:0];
        end
      end
    end

    // Fill register
    clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (slice_load[s]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[s])
    );

    always_ff @(posedge slice_clk[s]) begin
      fill_q <= pick[s];
    end

    assign fill_data[s*BEAT_BITS +: BEAT_BITS]    = fill_q[BEAT_BITS-1:0];
    assign fill_beat[s*2 +: 2]                    = fill_q[BEAT_LSB +: 2];
    assign fill_entry[s*ENTRY_BITS +: ENTRY_BITS] = fill_q[ENTRY_LSB +: ENTRY_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= slice_load;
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
    if (rst_n && checks_on) begin
      for (int s = 0; s < SLICES; s++) begin
        beat_spacing: assert (!(fill_valid[s] && slice_load[s]));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!open_last && checks_on) begin
        closed_response: assert (!(cop_rsp_valid[p] && cop_rsp_ready[p]));
      end
    end
  end

endmodule
