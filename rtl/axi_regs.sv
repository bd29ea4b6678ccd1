// ============================================================================
// axi_regs.sv
// AXI4-Lite slave and configuration registers
// ============================================================================

module axi_regs
  import lcf_pkg::*;
(
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,
  input  logic                    cfg_open,
  input  logic                    scan_en,
  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [11:0]             axi_awaddr,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  input  logic [31:0]             axi_wdata,
  input  logic [3:0]              axi_wstrb,
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  output logic [1:0]              axi_bresp,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  input  logic [11:0]             axi_araddr,
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  output logic [31:0]             axi_rdata,
  output logic [1:0]              axi_rresp,
  input  logic [SLICES*6*32-1:0]  counts,
  input  logic [SLICES-1:0]       stale_status,
  output logic [SLICES-1:0]       slice_enable,
  output logic                    count_clear_request,
  output logic [SLICES-1:0]       status_clear_request
);

  // Word addresses
  localparam logic [9:0]  ADDR_ID          = 10'h000;
  localparam logic [9:0]  ADDR_CTRL        = 10'h001;
  localparam logic [9:0]  ADDR_STATUS      = 10'h002;
  localparam logic [9:0]  ADDR_COUNT_CLEAR = 10'h003;
  localparam logic [3:0]  COUNT_PAGE       = 4'h1;

  localparam logic [31:0] ID_VALUE         = 32'h4C43_4601;
  localparam logic [7:0]  CTRL_RESET       = 8'hFF;

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [9:0]  aw_addr;
  logic [9:0]  ar_addr;
  logic [7:0]  w_data;
  logic        w_strb;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_go;
  logic        read_go;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        write_low_byte;
  logic [31:0] read_word;
  logic [31:0] count_word;
  logic        w_clk;
  logic        r_clk;
  logic        open_last;

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  assign aw_take      = axi_awvalid & axi_awready;
  assign w_take       = axi_wvalid & axi_wready;
  assign write_go     = cfg_open & aw_held & w_held & (~axi_bvalid | axi_bready);
  assign aw_held_next = aw_take | (aw_held & ~write_go);
  assign w_held_next  = w_take | (w_held & ~write_go);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
    end else begin
      aw_held     <= aw_held_next;
      w_held      <= w_held_next;
      axi_awready <= cfg_open & ~aw_held_next;
      axi_wready  <= cfg_open & ~w_held_next;
      axi_bvalid  <= cfg_open & (write_go | (axi_bvalid & ~axi_bready));
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_take) begin
      aw_addr <= axi_awaddr[11:2];
    end
  end

  clock_gate u_write_gate (
    .clk         (cfg_clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  // Every field sits in byte 0, so only that byte is held
  always_ff @(posedge w_clk) begin
    w_data <= axi_wdata[7:0];
    w_strb <= axi_wstrb[0];
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  assign write_low_byte = write_go & w_strb;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      slice_enable <= CTRL_RESET;
    end else if (write_low_byte && (aw_addr == ADDR_CTRL)) begin
      slice_enable <= w_data[7:0];
    end
  end

  // Clear requests last one cfg cycle, the core side takes the first half
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      count_clear_request  <= 1'b0;
      status_clear_request <= '0;
    end else begin
      count_clear_request  <= write_low_byte & (aw_addr == ADDR_COUNT_CLEAR) & w_data[0];
      status_clear_request <= {SLICES{write_low_byte & (aw_addr == ADDR_STATUS)}} & w_data[SLICES-1:0];
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  assign ar_take      = axi_arvalid & axi_arready;
  assign read_go      = cfg_open & ar_held & (~axi_rvalid | axi_rready);
  assign ar_held_next = ar_take | (ar_held & ~read_go);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ar_held     <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
    end else begin
      ar_held     <= ar_held_next;
      axi_arready <= cfg_open & ~ar_held_next;
      axi_rvalid  <= cfg_open & (read_go | (axi_rvalid & ~axi_rready));
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_take) begin
      ar_addr <= axi_araddr[11:2];
    end
  end

  // Counter select, word {page, slice[2:0], counter[2:0]}
  always_comb begin
    count_word = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 6; k++) begin
        if (ar_addr[5:0] == 6'(s*8 + k)) begin
          count_word = counts[(s*6+k)*32 +: 32];
        end
      end
    end
  end

  // The counters and the status run on core_clk. Their path into rdata is a
  // synchronous crossing timed at one core period.
  always_comb begin
    read_word = '0;
    if (ar_addr[9:6] == COUNT_PAGE) begin
      read_word = count_word;
    end else begin
      case (ar_addr)
        ADDR_ID:     read_word = ID_VALUE;
        ADDR_CTRL:   read_word = 32'(slice_enable);
        ADDR_STATUS: read_word = 32'(stale_status);
        default:     read_word = '0;
      endcase
    end
  end

  clock_gate u_read_gate (
    .clk         (cfg_clk),
    .enable      (read_go),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    axi_rdata <= read_word;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A random start state need not meet the checks, so they apply from the
  // first reset on.
  logic checks_on = 1'b0;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    open_last <= cfg_open;
  end

  always_ff @(posedge cfg_clk) begin
    if (!open_last && checks_on) begin
      closed_aw: assert (!(axi_awvalid && axi_awready));
      closed_w:  assert (!(axi_wvalid && axi_wready));
      closed_b:  assert (!(axi_bvalid && axi_bready));
      closed_ar: assert (!(axi_arvalid && axi_arready));
      closed_r:  assert (!(axi_rvalid && axi_rready));
    end
  end

endmodule
