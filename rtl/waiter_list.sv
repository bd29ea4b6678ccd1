// ============================================================================
// waiter_list.sv
// Waiter lists, list heads and node pool of one port
// ============================================================================

module waiter_list
  import lcf_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  // Node reservation
  input  logic                    grant_valid,
  input  logic                    grant_return,
  output logic                    node_ok,
  output logic [NODE_BITS:0]      node_room,

  // Append command for this port
  input  logic                    append_valid,
  input  logic [ENTRY_BITS-1:0]   append_entry,
  input  logic [1:0]              append_beat,
  input  logic [WORD_BITS-1:0]    append_word,
  input  logic [TAG_BITS-1:0]     append_tag,

  // List heads
  output logic [TABLE*4-1:0]      head_valid,

  // Lane access, never in a cycle with an append
  input  logic                    detach_valid,
  input  logic [ENTRY_BITS-1:0]   detach_entry,
  input  logic [1:0]              detach_beat,
  input  logic                    read_pending,
  input  logic [NODE_BITS-1:0]    pending_node,
  input  logic                    read_next,
  output logic [NODE_WIDTH-1:0]   read_data
);

  localparam int LISTS = TABLE * 4;

  typedef logic [NODE_BITS-1:0] node_t;

  // ==========================================================================
  // List heads
  // ==========================================================================

  logic [7:0]       select_index;
  logic [LISTS-1:0] select_onehot;
  logic [LISTS-1:0] head_enable;
  logic [LISTS-1:0] head_clk;
  node_t            head_node [LISTS];
  logic             selected_valid;
  node_t            selected_node;

  logic             next_valid;
  logic [NODES-1:0] next_onehot;
  node_t            next_node;

  // Append and detach share one head select, because the lane detaches only
  // in a cycle with no append on this port.
  assign select_index = append_valid ? {append_entry, append_beat} : {detach_entry, detach_beat};

  for (genvar i = 0; i < LISTS; i++) begin : g_head
    logic  valid;
    node_t node;

    assign select_onehot[i] = select_index == 8'(i);
    assign head_enable[i]   = ((append_valid | detach_valid) & select_onehot[i]) | ~core_rst_n;

    clock_gate u_head_gate (
      .clk         (core_clk),
      .enable      (head_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (head_clk[i])
    );

    // An append pushes the next-free node, a detach empties the list
    always_ff @(posedge head_clk[i]) begin
      if (!core_rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= append_valid;
      end
    end

    always_ff @(posedge head_clk[i]) begin
      node <= next_node;
    end

    assign head_valid[i] = valid;
    assign head_node[i]  = node;
  end

  always_comb begin
    selected_valid = 1'b0;
    selected_node  = '0;
    for (int i = 0; i < LISTS; i++) begin
      selected_valid = selected_valid | (select_onehot[i] & head_valid[i]);
      selected_node  = selected_node | ({NODE_BITS{select_onehot[i]}} & head_node[i]);
    end
  end

  // ==========================================================================
  // Waiter SRAM
  // ==========================================================================

  logic                  read_issue;
  node_t                 read_address;
  logic                  memory_enable;
  node_t                 memory_address;
  logic [NODE_WIDTH-1:0] memory_write_data;

  assign read_issue = detach_valid | read_pending | read_next;

  // The next pointer goes from the macro output to its address through one
  // AND-OR level, so the walk reads one node per cycle.
  assign read_address = ({NODE_BITS{detach_valid}} & selected_node)
                      | ({NODE_BITS{read_pending}} & pending_node)
                      | ({NODE_BITS{read_next}} & read_data[NODE_NEXT_LSB +: NODE_BITS]);

  assign memory_enable  = append_valid | read_issue;
  assign memory_address = append_valid ? next_node : read_address;

  assign memory_write_data[NODE_TAG_LSB +: TAG_BITS]   = append_tag;
  assign memory_write_data[NODE_WORD_LSB +: WORD_BITS] = append_word;
  assign memory_write_data[NODE_NEXT_LSB +: NODE_BITS] = selected_node;
  assign memory_write_data[NODE_LAST_BIT]              = ~selected_valid;
  assign memory_write_data[NODE_WIDTH-1]               = 1'b0;

  sram_64x28 u_nodes (
    .clk        (core_clk),
    .enable     (memory_enable),
    .write      (append_valid),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Node pool
  // ==========================================================================

  logic [NODES-1:0] free;
  logic             release_valid;
  node_t            release_node;
  logic [NODES-1:0] release_onehot;
  logic [NODES-1:0] take_onehot;

  // A node goes back to the pool in the cycle after the lane read it. An
  // append may then rewrite it, which leaves the macro's read port unchanged.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= read_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    release_node <= read_address;
  end

  assign take_onehot = {NODES{append_valid}} & next_onehot;

  for (genvar n = 0; n < NODES; n++) begin : g_free
    assign release_onehot[n] = release_valid & (release_node == NODE_BITS'(n));

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        free[n] <= 1'b1;
      end else begin
        free[n] <= (free[n] & ~take_onehot[n]) | release_onehot[n];
      end
    end
  end

  // ==========================================================================
  // Next-free node
  // ==========================================================================

  logic [NODES-1:0] free_offer;
  logic [NODES-1:0] next_pick;
  node_t            next_pick_node;
  logic             next_reload;
  logic             next_clk;

  assign free_offer = free & ~take_onehot;

  lowest_one #(
    .WIDTH (NODES)
  ) u_next_pick (
    .request (free_offer),
    .grant   (next_pick)
  );

  always_comb begin
    next_pick_node = '0;
    for (int n = 0; n < NODES; n++) begin
      next_pick_node = next_pick_node | ({NODE_BITS{next_pick[n]}} & NODE_BITS'(n));
    end
  end

  assign next_reload = append_valid | ~next_valid | ~core_rst_n;

  clock_gate u_next_gate (
    .clk         (core_clk),
    .enable      (next_reload),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (!core_rst_n) begin
      next_valid  <= 1'b1;
      next_onehot <= NODES'(1);
      next_node   <= '0;
    end else begin
      next_valid  <= free_offer != '0;
      next_onehot <= next_pick;
      next_node   <= next_pick_node;
    end
  end

  // ==========================================================================
  // Reservation count
  // ==========================================================================

  // Free nodes not yet promised to a granted lookup
  logic [NODE_BITS:0] unreserved;
  logic [NODE_BITS:0] unreserved_next;

  // A tentative grant that the CAM left gives its node back
  assign unreserved_next = unreserved - (NODE_BITS+1)'(grant_valid) + (NODE_BITS+1)'(release_valid)
                         + (NODE_BITS+1)'(grant_return);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      unreserved <= (NODE_BITS+1)'(NODES);
      node_ok    <= 1'b1;
    end else begin
      unreserved <= unreserved_next;
      node_ok    <= unreserved_next != '0;
    end
  end

  // The node that returns this cycle is counted here, since the lane
  // already holds its waiter.
  assign node_room = unreserved + (NODE_BITS+1)'(release_valid);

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
      take_while_listed : assert (!(append_valid && !(next_valid && (free & next_onehot) != '0)));
      read_in_append    : assert (!(append_valid && read_issue));
      detach_in_append  : assert (!(append_valid && detach_valid && append_entry == detach_entry && append_beat == detach_beat));
      double_release    : assert (!(release_valid && free[release_node]));
      grant_unreserved  : assert (!(grant_valid && unreserved == '0));
      two_lane_reads    : assert ((32'(detach_valid) + 32'(read_pending) + 32'(read_next)) <= 1);
    end
  end

endmodule
