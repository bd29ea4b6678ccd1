// ============================================================================
// miss_queue.sv
// Queue of allocated entries awaiting their line request
// ============================================================================

module miss_queue
  import lcf_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic                         ctl_open,

  // Allocated entry from the CAM
  input  logic                         push_valid,
  input  logic [ENTRY_BITS-1:0]        push_entry,
  input  logic [TABLE*LINE_BITS-1:0]   entry_line,

  // Line request port
  output logic                         miss_valid,
  input  logic                         miss_ready,
  output logic [LINE_BITS-1:0]         miss_line,
  output logic [ENTRY_BITS-1:0]        miss_entry
);

  logic [ENTRY_BITS-1:0] slot [TABLE];
  logic [ENTRY_BITS-1:0] write_pointer;
  logic [ENTRY_BITS-1:0] read_pointer;
  logic [ENTRY_BITS:0]   count;
  logic                  empty;

  logic                  held;
  logic                  held_next;
  logic                  taken;
  logic                  taken_last;
  logic                  out_open;
  logic                  bypass;
  logic                  pop;
  logic                  write;
  logic                  load;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  out_clk;

  // ==========================================================================
  // Queue control
  // ==========================================================================

  // miss_ready arrives late from across the die, so it only clears
  // miss_valid. The register frees on the registered transfer one cycle
  // later, which leaves one idle cycle between two requests.
  assign empty    = count == '0;
  assign taken    = miss_valid & miss_ready;
  assign out_open = ~held | taken_last;
  assign bypass   = push_valid & empty & out_open;
  assign pop      = ~empty & out_open;
  assign write    = push_valid & ~bypass;
  assign load     = bypass | pop;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == ENTRY_BITS'(TABLE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == ENTRY_BITS'(TABLE - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (ENTRY_BITS+1)'(write) - (ENTRY_BITS+1)'(pop);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < TABLE; s++) begin
      if (write && write_pointer == ENTRY_BITS'(s)) begin
        slot[s] <= push_entry;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_comb begin
    head_entry = push_entry;
    if (!bypass) begin
      for (int s = 0; s < TABLE; s++) begin
        if (read_pointer == ENTRY_BITS'(s)) begin
          head_entry = slot[s];
        end
      end
    end
  end

  assign held_next = load | (held & ~taken_last);

  // A closed port drops miss_valid but keeps the request held.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held       <= 1'b0;
      taken_last <= 1'b0;
      miss_valid <= 1'b0;
    end else begin
      held       <= held_next;
      taken_last <= taken;
      miss_valid <= held_next & ctl_open & ~taken;
    end
  end

  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    miss_entry <= head_entry;
    miss_line  <= entry_line[head_entry*LINE_BITS +: LINE_BITS];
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
      assert (!(write && count == (ENTRY_BITS+1)'(TABLE)))
        else $error("miss_queue: push into a full queue");
      assert (!(load && taken))
        else $error("miss_queue: output register loaded under a request not yet taken");
    end
  end

endmodule
