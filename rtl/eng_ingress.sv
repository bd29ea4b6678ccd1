// ============================================================================
// eng_ingress.sv
// Engine request skid buffer with registered ready
// ============================================================================

module eng_ingress
  import lcf_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                scan_en,
  input  logic                ctl_open,

  // Engine request port
  input  logic                eng_req_valid,
  output logic                eng_req_ready,
  input  logic [REQ_BITS-1:0] eng_req_data,

  // Head lookup to the arbiter
  output logic                lookup_valid,
  output logic [REQ_BITS-1:0] lookup_data,
  input  logic                lookup_take
);

  logic                accept;
  logic                second_valid;
  logic [REQ_BITS-1:0] second_data;
  logic                head_load;
  logic                second_load;
  logic                head_valid_next;
  logic                second_valid_next;
  logic                head_clk;
  logic                second_clk;

  // ==========================================================================
  // Slot control
  // ==========================================================================

  assign accept = eng_req_valid & eng_req_ready;

  // The second slot only fills while the head is held, and ready is low
  // whenever both slots are full, so an accept never meets a full buffer.
  assign head_load   = second_valid ? lookup_take : accept & (~lookup_valid | lookup_take);
  assign second_load = accept & lookup_valid & ~lookup_take;

  assign head_valid_next   = accept | second_valid | (lookup_valid & ~lookup_take);
  assign second_valid_next = second_load | (second_valid & ~lookup_take);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lookup_valid  <= 1'b0;
      second_valid  <= 1'b0;
      eng_req_ready <= 1'b0;
    end else begin
      lookup_valid  <= head_valid_next;
      second_valid  <= second_valid_next;
      eng_req_ready <= ctl_open & ~second_valid_next;
    end
  end

  // ==========================================================================
  // Slot data
  // ==========================================================================

  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_second_gate (
    .clk         (core_clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    lookup_data <= second_valid ? second_data : eng_req_data;
  end

  always_ff @(posedge second_clk) begin
    second_data <= eng_req_data;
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
      assert (!(accept && second_valid))
        else $error("eng_ingress: request accepted into a full skid buffer");
      assert (!(lookup_take && !lookup_valid))
        else $error("eng_ingress: empty head taken");
    end
  end

endmodule
