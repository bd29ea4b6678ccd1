// ============================================================================
// distributor.sv
// Four result lanes and the entry release condition
// ============================================================================

module distributor
  import lcf_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic                          open,
  input  logic [PORTS-1:0]              eng_rsp_credit,

  // Entries and appends
  input  logic [TABLE*4-1:0]            entry_beats,
  input  logic                          append_valid,
  input  logic [1:0]                    append_port,
  input  logic [ENTRY_BITS-1:0]         append_entry,
  output logic [TABLE-1:0]              entry_empty,
  output logic [PORTS*TABLE-1:0]        entry_held,
  output logic [PORTS-1:0]              lane_node,
  output logic [PORTS*4-1:0]            lane_credits,

  // Waiter lists
  input  logic [PORTS-1:0]              port_busy,
  input  logic [PORTS*TABLE*4-1:0]      head_valid,
  output logic [PORTS-1:0]              detach_valid,
  output logic [PORTS*ENTRY_BITS-1:0]   lane_entry,
  output logic [PORTS*2-1:0]            lane_beat,
  output logic [PORTS-1:0]              read_pending,
  output logic [PORTS*NODE_BITS-1:0]    pending_node,
  output logic [PORTS-1:0]              read_next,
  input  logic [PORTS*NODE_WIDTH-1:0]   read_data,

  // Line buffer
  output logic [PORTS-1:0]              beat_request,
  input  logic [PORTS-1:0]              beat_served,
  input  logic [4*DATA_BITS-1:0]        bank_data,

  // Results
  output logic [PORTS-1:0]              result_send,
  output logic [PORTS-1:0]              eng_rsp_valid,
  output logic [PORTS*TAG_BITS-1:0]     eng_rsp_tag,
  output logic [PORTS*DATA_BITS-1:0]    eng_rsp_data
);

  localparam int LISTS = TABLE * 4;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [PORTS-1:0] lane_busy;

  for (genvar p = 0; p < PORTS; p++) begin : g_lane
    distributor_lane u_lane (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .scan_en        (scan_en),
      .open           (open),
      .eng_rsp_credit (eng_rsp_credit[p]),
      .head_valid     (head_valid[p*LISTS +: LISTS]),
      .entry_beats    (entry_beats),
      .port_busy      (port_busy[p]),
      .busy           (lane_busy[p]),
      .lane_entry     (lane_entry[p*ENTRY_BITS +: ENTRY_BITS]),
      .lane_beat      (lane_beat[2*p +: 2]),
      .detach_valid   (detach_valid[p]),
      .read_pending   (read_pending[p]),
      .pending_node   (pending_node[p*NODE_BITS +: NODE_BITS]),
      .read_next      (read_next[p]),
      .read_data      (read_data[p*NODE_WIDTH +: NODE_WIDTH]),
      .beat_request   (beat_request[p]),
      .beat_served    (beat_served[p]),
      .bank_data      (bank_data),
      .result_send    (result_send[p]),
      .eng_rsp_valid  (eng_rsp_valid[p]),
      .eng_rsp_tag    (eng_rsp_tag[p*TAG_BITS +: TAG_BITS]),
      .eng_rsp_data   (eng_rsp_data[p*DATA_BITS +: DATA_BITS]),
      .node_held      (lane_node[p]),
      .credit_count   (lane_credits[4*p +: 4])
    );
  end

  // ==========================================================================
  // Entry release condition
  // ==========================================================================

  // An entry may be freed only when no list, lane or append in flight still
  // refers to it, or its slot could be refilled under a lane.
  for (genvar e = 0; e < TABLE; e++) begin : g_entry
    logic [PORTS-1:0] list_waiting;
    logic [PORTS-1:0] lane_holds;
    logic             append_here;

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign list_waiting[p] = head_valid[p*LISTS + 4*e +: 4] != '0;
      assign lane_holds[p]   = lane_busy[p] & (lane_entry[p*ENTRY_BITS +: ENTRY_BITS] == ENTRY_BITS'(e));

      assign entry_held[p*TABLE + e] = list_waiting[p] | lane_holds[p] | (append_here & (append_port == 2'(p)));
    end

    assign append_here    = append_valid & (append_entry == ENTRY_BITS'(e));
    assign entry_empty[e] = (list_waiting == '0) & (lane_holds == '0) & ~append_here;
  end

endmodule
