// ============================================================================
// lcf_slice.sv
// Lookup coalescing slice for four engine ports
// ============================================================================

module lcf_slice
  import lcf_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        ctl_open,
  input  logic                        ctl_enable,

  // Engine ports
  input  logic [PORTS-1:0]            eng_req_valid,
  output logic [PORTS-1:0]            eng_req_ready,
  input  logic [PORTS*REQ_BITS-1:0]   eng_req_data,
  output logic [PORTS-1:0]            eng_rsp_valid,
  output logic [PORTS*TAG_BITS-1:0]   eng_rsp_tag,
  output logic [PORTS*DATA_BITS-1:0]  eng_rsp_data,
  input  logic [PORTS-1:0]            eng_rsp_credit,

  // Line requests
  output logic                        miss_valid,
  input  logic                        miss_ready,
  output logic [LINE_BITS-1:0]        miss_line,
  output logic [ENTRY_BITS-1:0]       miss_entry,

  // Returned beats
  input  logic                        fill_valid,
  input  logic [ENTRY_BITS-1:0]       fill_entry,
  input  logic [1:0]                  fill_beat,
  input  logic [BEAT_BITS-1:0]        fill_data,

  // Event pulses
  output logic                        stat_lookup,
  output logic                        stat_merge,
  output logic                        stat_miss,
  output logic                        stat_fill,
  output logic                        stat_stale,
  output logic [2:0]                  stat_result,

  // Test
  input  logic                        scan_en,
  input  logic [15:0]                 scan_in,
  output logic [15:0]                 scan_out
);

  localparam int LISTS = TABLE * 4;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic                  open;
  logic                  enable;
  logic                  fill_q_valid;
  logic [ENTRY_BITS-1:0] fill_q_entry;
  logic [1:0]            fill_q_beat;
  logic [BEAT_BITS-1:0]  fill_q_data;
  logic                  fill_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open         <= 1'b0;
      enable       <= 1'b0;
      fill_q_valid <= 1'b0;
    end else begin
      open         <= ctl_open;
      enable       <= ctl_enable;
      fill_q_valid <= fill_valid;
    end
  end

  clock_gate u_fill_gate (
    .clk         (core_clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_q_entry <= fill_entry;
    fill_q_beat  <= fill_beat;
    fill_q_data  <= fill_data;
  end

  // ==========================================================================
  // Engine ingress
  // ==========================================================================

  logic [PORTS-1:0]          lookup_valid;
  logic [PORTS*REQ_BITS-1:0] lookup_data;
  logic [PORTS-1:0]          lookup_take;

  for (genvar p = 0; p < PORTS; p++) begin : g_ingress
    eng_ingress u_ingress (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .ctl_open      (open),
      .eng_req_valid (eng_req_valid[p]),
      .eng_req_ready (eng_req_ready[p]),
      .eng_req_data  (eng_req_data[p*REQ_BITS +: REQ_BITS]),
      .lookup_valid  (lookup_valid[p]),
      .lookup_data   (lookup_data[p*REQ_BITS +: REQ_BITS]),
      .lookup_take   (lookup_take[p])
    );
  end

  // ==========================================================================
  // Arbiter and merge CAM
  // ==========================================================================

  logic [PORTS-1:0]             node_ok;
  logic [PORTS-1:0]             credit_room;
  logic [PORTS-1:0]             reserve_held;
  logic                         open_room;
  logic                         lookup_hold;
  logic                         lookup_full;
  logic [1:0]                   lookup_owner;
  logic                         lookup_covered;
  logic                         grant_valid;
  logic [1:0]                   grant_port;
  logic                         grant_covered;
  logic                         grant_tentative;
  logic                         lookup_tentative;
  logic                         tentative_done;
  logic                         tentative_drop;
  logic [PORTS-1:0]             tentative_held;
  logic [PORTS-1:0]             tentative_taken;
  logic [PORTS-1:0]             tentative_left;
  logic                         reserve_join;
  logic                         reserve_open;
  logic [REQ_BITS-1:0]          grant_data;

  logic                         append_valid;
  logic [1:0]                   append_port;
  logic [ENTRY_BITS-1:0]        append_entry;
  logic [1:0]                   append_beat;
  logic [WORD_BITS-1:0]         append_word;
  logic [TAG_BITS-1:0]          append_tag;
  logic                         miss_push_valid;
  logic [TABLE*LINE_BITS-1:0]   entry_line;
  logic [TABLE*4-1:0]           entry_beats;
  logic [TABLE-1:0]             entry_empty;
  logic                         fill_accept;

  ingress_arbiter u_arbiter (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ctl_enable      (enable),
    .lookup_valid    (lookup_valid),
    .lookup_data     (lookup_data),
    .lookup_take     (lookup_take),
    .node_ok         (node_ok),
    .credit_room     (credit_room),
    .reserve_held    (reserve_held),
    .open_room       (open_room),
    .reserve_open    (reserve_open),
    .lookup_hold     (lookup_hold),
    .tentative_held  (tentative_held),
    .tentative_done  (tentative_taken),
    .grant_valid     (grant_valid),
    .grant_port      (grant_port),
    .grant_covered   (grant_covered),
    .grant_tentative (grant_tentative),
    .grant_data      (grant_data)
  );

  // The port of a tentative lookup in the CAM
  for (genvar p = 0; p < PORTS; p++) begin : g_tentative
    logic owner;

    assign owner              = lookup_owner == 2'(p);
    assign tentative_held[p]  = lookup_full & lookup_tentative & owner;
    assign tentative_taken[p] = tentative_done & owner;
    assign tentative_left[p]  = tentative_drop & owner;
  end

  merge_cam u_cam (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .grant_valid      (grant_valid),
    .grant_port       (grant_port),
    .grant_covered    (grant_covered),
    .grant_tentative  (grant_tentative),
    .grant_data       (grant_data),
    .lookup_hold      (lookup_hold),
    .lookup_full      (lookup_full),
    .lookup_owner     (lookup_owner),
    .lookup_covered   (lookup_covered),
    .lookup_tentative (lookup_tentative),
    .tentative_done   (tentative_done),
    .tentative_drop   (tentative_drop),
    .reserve_join     (reserve_join),
    .reserve_open     (reserve_open),
    .open_room        (open_room),
    .append_valid     (append_valid),
    .append_port      (append_port),
    .append_entry     (append_entry),
    .append_beat      (append_beat),
    .append_word      (append_word),
    .append_tag       (append_tag),
    .miss_push_valid  (miss_push_valid),
    .entry_line       (entry_line),
    .entry_beats      (entry_beats),
    .entry_empty      (entry_empty),
    .fill_valid       (fill_q_valid),
    .fill_entry       (fill_q_entry),
    .fill_beat        (fill_q_beat),
    .fill_accept      (fill_accept)
  );

  // ==========================================================================
  // Miss queue and events
  // ==========================================================================

  miss_queue u_miss_queue (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .ctl_open   (open),
    .push_valid (miss_push_valid),
    .push_entry (append_entry),
    .entry_line (entry_line),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_line  (miss_line),
    .miss_entry (miss_entry)
  );

  logic [PORTS-1:0] result_send;

  slice_events u_events (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .append_valid    (append_valid),
    .miss_push_valid (miss_push_valid),
    .fill_valid      (fill_q_valid),
    .fill_accept     (fill_accept),
    .result_valid    (result_send),
    .stat_lookup     (stat_lookup),
    .stat_merge      (stat_merge),
    .stat_miss       (stat_miss),
    .stat_fill       (stat_fill),
    .stat_stale      (stat_stale),
    .stat_result     (stat_result)
  );

  // ==========================================================================
  // Waiter lists
  // ==========================================================================

  logic [PORTS-1:0]            port_busy;
  logic [PORTS*LISTS-1:0]      head_valid;
  logic [PORTS-1:0]            detach_valid;
  logic [PORTS*ENTRY_BITS-1:0] lane_entry;
  logic [PORTS*2-1:0]          lane_beat;
  logic [PORTS-1:0]            read_pending;
  logic [PORTS*NODE_BITS-1:0]  pending_node;
  logic [PORTS-1:0]            read_next;
  logic [PORTS*NODE_WIDTH-1:0] read_data;

  // Free nodes of each port that no grant has taken
  logic [PORTS*(NODE_BITS+1)-1:0] node_room;

  for (genvar p = 0; p < PORTS; p++) begin : g_list
    assign port_busy[p] = append_valid & (append_port == 2'(p));

    waiter_list u_list (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (scan_en),
      .grant_valid  (grant_valid & (grant_port == 2'(p))),
      .grant_return (tentative_left[p]),
      .node_ok      (node_ok[p]),
      .node_room    (node_room[p*(NODE_BITS+1) +: NODE_BITS+1]),
      .append_valid (port_busy[p]),
      .append_entry (append_entry),
      .append_beat  (append_beat),
      .append_word  (append_word),
      .append_tag   (append_tag),
      .head_valid   (head_valid[p*LISTS +: LISTS]),
      .detach_valid (detach_valid[p]),
      .detach_entry (lane_entry[p*ENTRY_BITS +: ENTRY_BITS]),
      .detach_beat  (lane_beat[2*p +: 2]),
      .read_pending (read_pending[p]),
      .pending_node (pending_node[p*NODE_BITS +: NODE_BITS]),
      .read_next    (read_next[p]),
      .read_data    (read_data[p*NODE_WIDTH +: NODE_WIDTH])
    );
  end

  // ==========================================================================
  // Line buffer and distributor
  // ==========================================================================

  logic [PORTS-1:0]         beat_request;
  logic [PORTS-1:0]         beat_served;
  logic [4*DATA_BITS-1:0]   bank_data;
  logic [PORTS*TABLE-1:0] entry_held;
  logic [PORTS-1:0]         lane_node;
  logic [PORTS*4-1:0]       lane_credits;

  line_buffer u_line_buffer (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fill_valid   (fill_q_valid),
    .fill_accept  (fill_accept),
    .fill_entry   (fill_q_entry),
    .fill_beat    (fill_q_beat),
    .fill_data    (fill_q_data),
    .read_request (beat_request),
    .read_slot    (lane_entry),
    .read_beat    (lane_beat),
    .read_served  (beat_served),
    .bank_data    (bank_data)
  );

  distributor u_distributor (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .open           (open),
    .eng_rsp_credit (eng_rsp_credit),
    .entry_beats    (entry_beats),
    .append_valid   (append_valid),
    .append_port    (append_port),
    .append_entry   (append_entry),
    .entry_empty    (entry_empty),
    .entry_held     (entry_held),
    .lane_node      (lane_node),
    .lane_credits   (lane_credits),
    .port_busy      (port_busy),
    .head_valid     (head_valid),
    .detach_valid   (detach_valid),
    .lane_entry     (lane_entry),
    .lane_beat      (lane_beat),
    .read_pending   (read_pending),
    .pending_node   (pending_node),
    .read_next      (read_next),
    .read_data      (read_data),
    .beat_request   (beat_request),
    .beat_served    (beat_served),
    .bank_data      (bank_data),
    .result_send    (result_send),
    .eng_rsp_valid  (eng_rsp_valid),
    .eng_rsp_tag    (eng_rsp_tag),
    .eng_rsp_data   (eng_rsp_data)
  );

  // ==========================================================================
  // Reserved entry admission
  // ==========================================================================

  entry_reserve u_reserve (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .entry_held     (entry_held),
    .grant_valid    (grant_valid),
    .grant_port     (grant_port),
    .grant_covered  (grant_covered),
    .lookup_owner   (lookup_owner),
    .reserve_join   (reserve_join),
    .reserve_open   (reserve_open),
    .node_room      (node_room),
    .lane_node      (lane_node),
    .lane_credits   (lane_credits),
    .credit_room    (credit_room),
    .reserve_held   (reserve_held)
  );

endmodule
