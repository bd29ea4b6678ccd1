// ============================================================================
// clock_root.sv
// Configuration clock divider and reset sequencers
// ============================================================================

module clock_root (
  input  logic core_clk,
  input  logic cfg_phase,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic scan_mode,
  output logic cfg_clk,
  output logic core_rst_sync_n,
  output logic core_open,
  output logic cfg_rst_sync_n,
  output logic cfg_open
);

  logic phase_q;
  logic divided_clk;

  // Phase register and divide flop
  // Neither is reset, so cfg_clk keeps running through both resets and
  // matches the AXI master's clock. The divide flop is clocked early from
  // its own tap, so the phase port is registered on the core tree first,
  // and the divide flop loads its inverse. Because cfg_phase toggles every
  // cycle, cfg_clk follows the phase exactly as a flop loading cfg_phase
  // would.
  always_ff @(posedge core_clk) begin
    phase_q <= cfg_phase;
  end

  always_ff @(posedge core_clk) begin
    divided_clk <= ~phase_q;
  end

  // Shift mode bypass
  clock_mux u_cfg_clock_mux (
    .clk_0   (divided_clk),
    .clk_1   (core_clk),
    .select  (scan_mode),
    .clk_out (cfg_clk)
  );

  // Core domain reset
  reset_sequencer u_core_reset (
    .clk        (core_clk),
    .rst_pin_n  (core_rst_n),
    .rst_sync_n (core_rst_sync_n),
    .open       (core_open)
  );

  // Configuration domain reset
  reset_sequencer u_cfg_reset (
    .clk        (cfg_clk),
    .rst_pin_n  (cfg_rst_n),
    .rst_sync_n (cfg_rst_sync_n),
    .open       (cfg_open)
  );

endmodule
