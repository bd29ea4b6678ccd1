// ============================================================================
// distributor_lane.sv
// Result lane of one engine port
// ============================================================================

module distributor_lane
  import lcf_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,
  input  logic                     open,
  input  logic                     eng_rsp_credit,

  // List choice
  input  logic [TABLE*4-1:0]       head_valid,
  input  logic [TABLE*4-1:0]       entry_beats,
  input  logic                     port_busy,
  output logic                     busy,
  output logic [ENTRY_BITS-1:0]    lane_entry,
  output logic [1:0]               lane_beat,

  // Waiter list access
  output logic                     detach_valid,
  output logic                     read_pending,
  output logic [NODE_BITS-1:0]     pending_node,
  output logic                     read_next,
  input  logic [NODE_WIDTH-1:0]    read_data,

  // Line buffer read
  output logic                     beat_request,
  input  logic                     beat_served,
  input  logic [4*DATA_BITS-1:0]   bank_data,

  // Result
  output logic                     result_send,
  output logic                     eng_rsp_valid,
  output logic [TAG_BITS-1:0]      eng_rsp_tag,
  output logic [DATA_BITS-1:0]     eng_rsp_data,

  // Waiter held and credits, for the entry bound
  output logic                     node_held,
  output logic [3:0]               credit_count
);

  typedef logic [ENTRY_BITS-1:0] entry_t;

  logic send;
  logic finish;

  // ==========================================================================
  // List choice
  // ==========================================================================

  logic [TABLE*4-1:0]   list_ready;
  logic [TABLE-1:0]     entry_ready;
  logic [TABLE-1:0]     upper;
  logic [TABLE-1:0]     upper_ready;
  logic [TABLE-1:0]     upper_grant;
  logic [TABLE-1:0]     any_grant;
  logic [1:0]           first_beat [TABLE];
  entry_t               upper_entry;
  entry_t               any_entry;
  logic [1:0]           upper_beat;
  logic [1:0]           any_beat;
  logic                 pick_valid;
  entry_t               pick_entry;
  logic [1:0]           pick_beat;

  assign list_ready = head_valid & entry_beats;

  // Entries from the current one upward come first, so the other beats of
  // an entry are served before the lane moves on and the entry frees early.
  for (genvar e = 0; e < TABLE; e++) begin : g_entry
    logic [3:0] ready;

    assign ready          = list_ready[4*e +: 4];
    assign entry_ready[e] = ready != '0;
    assign upper[e]       = entry_t'(e) >= lane_entry;
    assign first_beat[e]  = ready[0] ? 2'd0 : ready[1] ? 2'd1 : ready[2] ? 2'd2 : 2'd3;
  end

  assign upper_ready = entry_ready & upper;

  lowest_one #(
    .WIDTH (TABLE)
  ) u_upper_pick (
    .request (upper_ready),
    .grant   (upper_grant)
  );

  lowest_one #(
    .WIDTH (TABLE)
  ) u_any_pick (
    .request (entry_ready),
    .grant   (any_grant)
  );

  always_comb begin
    upper_entry = '0;
    upper_beat  = '0;
    any_entry   = '0;
    any_beat    = '0;
    for (int e = 0; e < TABLE; e++) begin
      upper_entry = upper_entry | ({ENTRY_BITS{upper_grant[e]}} & entry_t'(e));
      upper_beat  = upper_beat | ({2{upper_grant[e]}} & first_beat[e]);
      any_entry   = any_entry | ({ENTRY_BITS{any_grant[e]}} & entry_t'(e));
      any_beat    = any_beat | ({2{any_grant[e]}} & first_beat[e]);
    end
  end

  assign pick_entry = (upper_ready != '0) ? upper_entry : any_entry;
  assign pick_beat  = (upper_ready != '0) ? upper_beat : any_beat;

  // A new list is taken while the last node of the current one goes out
  assign pick_valid = (~busy | finish) & (entry_ready != '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy       <= 1'b0;
      lane_entry <= '0;
      lane_beat  <= '0;
    end else begin
      busy <= pick_valid | (busy & ~finish);
      if (pick_valid) begin
        lane_entry <= pick_entry;
        lane_beat  <= pick_beat;
      end
    end
  end

  // ==========================================================================
  // Detach and walk
  // ==========================================================================

  logic detach_wait;
  logic read_wait;
  logic node_live;
  logic node_last;
  logic node_more;

  // The lane touches the waiter SRAM only in cycles without an append
  assign detach_valid = detach_wait & ~port_busy;
  assign read_pending = read_wait & ~port_busy;

  assign node_last = read_data[NODE_LAST_BIT];
  assign node_more = send & ~node_last;
  assign read_next = node_more & ~port_busy;
  assign finish    = send & node_last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      detach_wait <= 1'b0;
      read_wait   <= 1'b0;
      node_live   <= 1'b0;
    end else begin
      detach_wait <= pick_valid | (detach_wait & port_busy);
      read_wait   <= (read_wait | node_more) & port_busy;
      node_live   <= detach_valid | read_pending | read_next | (node_live & ~send);
    end
  end

  always_ff @(posedge core_clk) begin
    if (node_more) begin
      pending_node <= read_data[NODE_NEXT_LSB +: NODE_BITS];
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================

  logic                 beat_loading;
  logic                 beat_ready;
  logic                 beat_clk;
  logic [BEAT_BITS-1:0] beat_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_request <= 1'b0;
      beat_loading <= 1'b0;
      beat_ready   <= 1'b0;
    end else begin
      beat_request <= pick_valid | (beat_request & ~beat_served);
      beat_loading <= beat_served;
      beat_ready   <= ~pick_valid & (beat_ready | beat_loading);
    end
  end

  clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (beat_loading),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // Odd beats sit in banks 2 and 3. The select is a register, so only one
  // mux level follows the macro outputs.
  always_ff @(posedge beat_clk) begin
    beat_data[DATA_BITS-1:0]         <= lane_beat[0] ? bank_data[2*DATA_BITS +: DATA_BITS] : bank_data[0 +: DATA_BITS];
    beat_data[BEAT_BITS-1:DATA_BITS] <= lane_beat[0] ? bank_data[3*DATA_BITS +: DATA_BITS] : bank_data[DATA_BITS +: DATA_BITS];
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic       credit_pulse;
  logic [3:0] credits;
  logic [3:0] credits_next;
  logic       credit_nonzero;

  assign credits_next = credits - 4'(send) + 4'(credit_pulse);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_pulse   <= 1'b0;
      credits        <= 4'(CREDITS);
      credit_nonzero <= 1'b1;
    end else begin
      credit_pulse   <= eng_rsp_credit;
      credits        <= credits_next;
      credit_nonzero <= credits_next != '0;
    end
  end

  // ==========================================================================
  // Result register
  // ==========================================================================

  logic result_clk;

  assign send        = node_live & beat_ready & credit_nonzero & open;

  assign node_held    = node_live;
  assign credit_count = credits;
  assign result_send = send;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      eng_rsp_valid <= 1'b0;
    end else begin
      eng_rsp_valid <= send;
    end
  end

  clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    eng_rsp_tag  <= read_data[NODE_TAG_LSB +: TAG_BITS];
    eng_rsp_data <= read_data[NODE_WORD_LSB] ? beat_data[BEAT_BITS-1:DATA_BITS] : beat_data[DATA_BITS-1:0];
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
      credit_range        : assert (credits <= 4'(CREDITS));
      send_without_credit : assert (!(send && credits == '0));
      credit_overflow     : assert (!(credit_pulse && !send && credits == 4'(CREDITS)));
      read_while_live     : assert (!(read_wait && node_live));
      detach_while_live   : assert (!(detach_wait && (node_live || read_wait)));
    end
  end

endmodule
