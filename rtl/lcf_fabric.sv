// ============================================================================
// lcf_fabric.sv
// Lookup coalescing fabric top level
// ============================================================================

module lcf_fabric
  import lcf_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 cfg_phase,
  input  logic                                 core_rst_n,
  input  logic                                 cfg_rst_n,

  // Engines
  input  logic [SLICES*PORTS-1:0]              eng_req_valid,
  output logic [SLICES*PORTS-1:0]              eng_req_ready,
  input  logic [SLICES*PORTS*REQ_BITS-1:0]     eng_req_data,
  output logic [SLICES*PORTS-1:0]              eng_rsp_valid,
  output logic [SLICES*PORTS*TAG_BITS-1:0]     eng_rsp_tag,
  output logic [SLICES*PORTS*DATA_BITS-1:0]    eng_rsp_data,
  input  logic [SLICES*PORTS-1:0]              eng_rsp_credit,

  // Coprocessor
  output logic [PORTS-1:0]                     cop_req_valid,
  input  logic [PORTS-1:0]                     cop_req_ready,
  output logic [PORTS*LINE_BITS-1:0]           cop_req_line,
  output logic [PORTS*ID_BITS-1:0]             cop_req_id,
  input  logic [PORTS-1:0]                     cop_rsp_valid,
  output logic [PORTS-1:0]                     cop_rsp_ready,
  input  logic [PORTS*ID_BITS-1:0]             cop_rsp_id,
  input  logic [PORTS*2-1:0]                   cop_rsp_beat,
  input  logic [PORTS*BEAT_BITS-1:0]           cop_rsp_data,

  // Configuration
  input  logic                                 axi_awvalid,
  output logic                                 axi_awready,
  input  logic [11:0]                          axi_awaddr,
  input  logic                                 axi_wvalid,
  output logic                                 axi_wready,
  input  logic [31:0]                          axi_wdata,
  input  logic [3:0]                           axi_wstrb,
  output logic                                 axi_bvalid,
  input  logic                                 axi_bready,
  output logic [1:0]                           axi_bresp,
  input  logic                                 axi_arvalid,
  output logic                                 axi_arready,
  input  logic [11:0]                          axi_araddr,
  output logic                                 axi_rvalid,
  input  logic                                 axi_rready,
  output logic [31:0]                          axi_rdata,
  output logic [1:0]                           axi_rresp,

  // Test
  input  logic                                 scan_mode,
  input  logic                                 scan_en,
  input  logic [135:0]                         scan_in,
  output logic [135:0]                         scan_out
);

  logic                           cfg_clk;
  logic                           core_rst_sync_n;
  logic                           core_open;
  logic                           cfg_rst_sync_n;
  logic                           cfg_open;
  logic [SLICES-1:0]              slice_enable;

  logic [SLICES-1:0]              miss_valid;
  logic [SLICES-1:0]              miss_ready;
  logic [SLICES*LINE_BITS-1:0]    miss_line;
  logic [SLICES*ENTRY_BITS-1:0]   miss_entry;
  logic [SLICES-1:0]              fill_valid;
  logic [SLICES*ENTRY_BITS-1:0]   fill_entry;
  logic [SLICES*2-1:0]            fill_beat;
  logic [SLICES*BEAT_BITS-1:0]    fill_data;

  logic [SLICES-1:0]              stat_lookup;
  logic [SLICES-1:0]              stat_merge;
  logic [SLICES-1:0]              stat_miss;
  logic [SLICES-1:0]              stat_fill;
  logic [SLICES-1:0]              stat_stale;
  logic [SLICES*3-1:0]            stat_result;
  logic [SLICES*6*32-1:0]         counts;
  logic [SLICES-1:0]              stale_status;
  logic                           count_clear_request;
  logic [SLICES-1:0]              status_clear_request;
  logic                           core_open_last;
  logic                           core_open_prior;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  clock_root u_clock_root (
    .core_clk        (core_clk),
    .cfg_phase       (cfg_phase),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .scan_mode       (scan_mode),
    .cfg_clk         (cfg_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .core_open       (core_open),
    .cfg_rst_sync_n  (cfg_rst_sync_n),
    .cfg_open        (cfg_open)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  lcf_slice u_slice_0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .ctl_open       (core_open),
    .ctl_enable     (slice_enable[0]),
    .eng_req_valid  (eng_req_valid[3:0]),
    .eng_req_ready  (eng_req_ready[3:0]),
    .eng_req_data   (eng_req_data[191:0]),
    .eng_rsp_valid  (eng_rsp_valid[3:0]),
    .eng_rsp_tag    (eng_rsp_tag[67:0]),
    .eng_rsp_data   (eng_rsp_data[255:0]),
    .eng_rsp_credit (eng_rsp_credit[3:0]),
    .miss_valid     (miss_valid[0]),
    .miss_ready     (miss_ready[0]),
    .miss_line      (miss_line[27:0]),
    .miss_entry     (miss_entry[5:0]),
    .fill_valid     (fill_valid[0]),
    .fill_entry     (fill_entry[5:0]),
    .fill_beat      (fill_beat[1:0]),
    .fill_data      (fill_data[127:0]),
    .stat_lookup    (stat_lookup[0]),
    .stat_merge     (stat_merge[0]),
    .stat_miss      (stat_miss[0]),
    .stat_fill      (stat_fill[0]),
    .stat_stale     (stat_stale[0]),
    .stat_result    (stat_result[2:0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:8]),
    .scan_out       (scan_out[23:8])
  );

  lcf_slice u_slice_1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .ctl_open       (core_open),
    .ctl_enable     (slice_enable[1]),
    .eng_req_valid  (eng_req_valid[7:4]),
    .eng_req_ready  (eng_req_ready[7:4]),
    .eng_req_data   (eng_req_data[383:192]),
    .eng_rsp_valid  (eng_rsp_valid[7:4]),
    .eng_rsp_tag    (eng_rsp_tag[135:68]),
    .eng_rsp_data   (eng_rsp_data[511:256]),
    .eng_rsp_credit (eng_rsp_credit[7:4]),
    .miss_valid     (miss_valid[1]),
    .miss_ready     (miss_ready[1]),
    .miss_line      (miss_line[55:28]),
    .miss_entry     (miss_entry[11:6]),
    .fill_valid     (fill_valid[1]),
    .fill_entry     (fill_entry[11:6]),
    .fill_beat      (fill_beat[3:2]),
    .fill_data      (fill_data[255:128]),
    .stat_lookup    (stat_lookup[1]),
    .stat_merge     (stat_merge[1]),
    .stat_miss      (stat_miss[1]),
    .stat_fill      (stat_fill[1]),
    .stat_stale     (stat_stale[1]),
    .stat_result    (stat_result[5:3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:24]),
    .scan_out       (scan_out[39:24])
  );

  lcf_slice u_slice_2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .ctl_open       (core_open),
    .ctl_enable     (slice_enable[2]),
    .eng_req_valid  (eng_req_valid[11:8]),
    .eng_req_ready  (eng_req_ready[11:8]),
    .eng_req_data   (eng_req_data[575:384]),
    .eng_rsp_valid  (eng_rsp_valid[11:8]),
    .eng_rsp_tag    (eng_rsp_tag[203:136]),
    .eng_rsp_data   (eng_rsp_data[767:512]),
    .eng_rsp_credit (eng_rsp_credit[11:8]),
    .miss_valid     (miss_valid[2]),
    .miss_ready     (miss_ready[2]),
    .miss_line      (miss_line[83:56]),
    .miss_entry     (miss_entry[17:12]),
    .fill_valid     (fill_valid[2]),
    .fill_entry     (fill_entry[17:12]),
    .fill_beat      (fill_beat[5:4]),
    .fill_data      (fill_data[383:256]),
    .stat_lookup    (stat_lookup[2]),
    .stat_merge     (stat_merge[2]),
    .stat_miss      (stat_miss[2]),
    .stat_fill      (stat_fill[2]),
    .stat_stale     (stat_stale[2]),
    .stat_result    (stat_result[8:6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[55:40]),
    .scan_out       (scan_out[55:40])
  );

  lcf_slice u_slice_3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .ctl_open       (core_open),
    .ctl_enable     (slice_enable[3]),
    .eng_req_valid  (eng_req_valid[15:12]),
    .eng_req_ready  (eng_req_ready[15:12]),
    .eng_req_data   (eng_req_data[767:576]),
    .eng_rsp_valid  (eng_rsp_valid[15:12]),
    .eng_rsp_tag    (eng_rsp_tag[271:204]),
    .eng_rsp_data   (eng_rsp_data[1023:768]),
    .eng_rsp_credit (eng_rsp_credit[15:12]),
    .miss_valid     (miss_valid[3]),
    .miss_ready     (miss_ready[3]),
    .miss_line      (miss_line[111:84]),
    .miss_entry     (miss_entry[23:18]),
    .fill_valid     (fill_valid[3]),
    .fill_entry     (fill_entry[23:18]),
    .fill_beat      (fill_beat[7:6]),
    .fill_data      (fill_data[511:384]),
    .stat_lookup    (stat_lookup[3]),
    .stat_merge     (stat_merge[3]),
    .stat_miss      (stat_miss[3]),
    .stat_fill      (stat_fill[3]),
    .stat_stale     (stat_stale[3]),
    .stat_result    (stat_result[11:9]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[71:56]),
    .scan_out       (scan_out[71:56])
  );

  lcf_slice u_slice_4 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .ctl_open       (core_open),
    .ctl_enable     (slice_enable[4]),
    .eng_req_valid  (eng_req_valid[19:16]),
    .eng_req_ready  (eng_req_ready[19:16]),
    .eng_req_data   (eng_req_data[959:768]),
    .eng_rsp_valid  (eng_rsp_valid[19:16]),
    .eng_rsp_tag    (eng_rsp_tag[339:272]),
    .eng_rsp_data   (eng_rsp_data[1279:1024]),
    .eng_rsp_credit (eng_rsp_credit[19:16]),
    .miss_valid     (miss_valid[4]),
    .miss_ready     (miss_ready[4]),
    .miss_line      (miss_line[139:112]),
    .miss_entry     (miss_entry[29:24]),
    .fill_valid     (fill_valid[4]),
    .fill_entry     (fill_entry[29:24]),
    .fill_beat      (fill_beat[9:8]),
    .fill_data      (fill_data[639:512]),
    .stat_lookup    (stat_lookup[4]),
    .stat_merge     (stat_merge[4]),
    .stat_miss      (stat_miss[4]),
    .stat_fill      (stat_fill[4]),
    .stat_stale     (stat_stale[4]),
    .stat_result    (stat_result[14:12]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[87:72]),
    .scan_out       (scan_out[87:72])
  );

  lcf_slice u_slice_5 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .ctl_open       (core_open),
    .ctl_enable     (slice_enable[5]),
    .eng_req_valid  (eng_req_valid[23:20]),
    .eng_req_ready  (eng_req_ready[23:20]),
    .eng_req_data   (eng_req_data[1151:960]),
    .eng_rsp_valid  (eng_rsp_valid[23:20]),
    .eng_rsp_tag    (eng_rsp_tag[407:340]),
    .eng_rsp_data   (eng_rsp_data[1535:1280]),
    .eng_rsp_credit (eng_rsp_credit[23:20]),
    .miss_valid     (miss_valid[5]),
    .miss_ready     (miss_ready[5]),
    .miss_line      (miss_line[167:140]),
    .miss_entry     (miss_entry[35:30]),
    .fill_valid     (fill_valid[5]),
    .fill_entry     (fill_entry[35:30]),
    .fill_beat      (fill_beat[11:10]),
    .fill_data      (fill_data[767:640]),
    .stat_lookup    (stat_lookup[5]),
    .stat_merge     (stat_merge[5]),
    .stat_miss      (stat_miss[5]),
    .stat_fill      (stat_fill[5]),
    .stat_stale     (stat_stale[5]),
    .stat_result    (stat_result[17:15]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[103:88]),
    .scan_out       (scan_out[103:88])
  );

  lcf_slice u_slice_6 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .ctl_open       (core_open),
    .ctl_enable     (slice_enable[6]),
    .eng_req_valid  (eng_req_valid[27:24]),
    .eng_req_ready  (eng_req_ready[27:24]),
    .eng_req_data   (eng_req_data[1343:1152]),
    .eng_rsp_valid  (eng_rsp_valid[27:24]),
    .eng_rsp_tag    (eng_rsp_tag[475:408]),
    .eng_rsp_data   (eng_rsp_data[1791:1536]),
    .eng_rsp_credit (eng_rsp_credit[27:24]),
    .miss_valid     (miss_valid[6]),
    .miss_ready     (miss_ready[6]),
    .miss_line      (miss_line[195:168]),
    .miss_entry     (miss_entry[41:36]),
    .fill_valid     (fill_valid[6]),
    .fill_entry     (fill_entry[41:36]),
    .fill_beat      (fill_beat[13:12]),
    .fill_data      (fill_data[895:768]),
    .stat_lookup    (stat_lookup[6]),
    .stat_merge     (stat_merge[6]),
    .stat_miss      (stat_miss[6]),
    .stat_fill      (stat_fill[6]),
    .stat_stale     (stat_stale[6]),
    .stat_result    (stat_result[20:18]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[119:104]),
    .scan_out       (scan_out[119:104])
  );

  lcf_slice u_slice_7 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .ctl_open       (core_open),
    .ctl_enable     (slice_enable[7]),
    .eng_req_valid  (eng_req_valid[31:28]),
    .eng_req_ready  (eng_req_ready[31:28]),
    .eng_req_data   (eng_req_data[1535:1344]),
    .eng_rsp_valid  (eng_rsp_valid[31:28]),
    .eng_rsp_tag    (eng_rsp_tag[543:476]),
    .eng_rsp_data   (eng_rsp_data[2047:1792]),
    .eng_rsp_credit (eng_rsp_credit[31:28]),
    .miss_valid     (miss_valid[7]),
    .miss_ready     (miss_ready[7]),
    .miss_line      (miss_line[223:196]),
    .miss_entry     (miss_entry[47:42]),
    .fill_valid     (fill_valid[7]),
    .fill_entry     (fill_entry[47:42]),
    .fill_beat      (fill_beat[15:14]),
    .fill_data      (fill_data[1023:896]),
    .stat_lookup    (stat_lookup[7]),
    .stat_merge     (stat_merge[7]),
    .stat_miss      (stat_miss[7]),
    .stat_fill      (stat_fill[7]),
    .stat_stale     (stat_stale[7]),
    .stat_result    (stat_result[23:21]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[135:120]),
    .scan_out       (scan_out[135:120])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[7:0] = '0;

  // ==========================================================================
  // Crossbars
  // ==========================================================================

  request_xbar u_request_xbar (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .open          (core_open),
    .scan_en       (scan_en),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_line     (miss_line),
    .miss_entry    (miss_entry),
    .cop_req_valid (cop_req_valid),
    .cop_req_ready (cop_req_ready),
    .cop_req_line  (cop_req_line),
    .cop_req_id    (cop_req_id)
  );

  response_xbar u_response_xbar (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .open          (core_open),
    .scan_en       (scan_en),
    .cop_rsp_valid (cop_rsp_valid),
    .cop_rsp_ready (cop_rsp_ready),
    .cop_rsp_id    (cop_rsp_id),
    .cop_rsp_beat  (cop_rsp_beat),
    .cop_rsp_data  (cop_rsp_data),
    .fill_valid    (fill_valid),
    .fill_entry    (fill_entry),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data)
  );

  // ==========================================================================
  // Counters and registers
  // ==========================================================================

  event_counters u_event_counters (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .stat_lookup          (stat_lookup),
    .stat_merge           (stat_merge),
    .stat_miss            (stat_miss),
    .stat_fill            (stat_fill),
    .stat_stale           (stat_stale),
    .stat_result          (stat_result),
    .count_clear_request  (count_clear_request),
    .status_clear_request (status_clear_request),
    .counts               (counts),
    .stale_status         (stale_status)
  );

  // CTRL drives ctl_enable directly, the slices register it on core_clk
  axi_regs u_axi_regs (
    .cfg_clk              (cfg_clk),
    .cfg_rst_n            (cfg_rst_sync_n),
    .cfg_open             (cfg_open),
    .scan_en              (scan_en),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .counts               (counts),
    .stale_status         (stale_status),
    .slice_enable         (slice_enable),
    .count_clear_request  (count_clear_request),
    .status_clear_request (status_clear_request)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A random start state need not meet the checks, so they apply from the
  // first reset on.
  logic checks_on = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      checks_on <= 1'b1;
    end
  end

  // The slices register ctl_open before gating their ports, so an engine port
  // may still transfer in the first two cycles after core_open falls.
  always_ff @(posedge core_clk) begin
    core_open_last  <= core_open;
    core_open_prior <= core_open_last;
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < SLICES*PORTS; e++) begin
      if (!core_open_prior && checks_on) begin
        closed_lookup: assert (!(eng_req_valid[e] && eng_req_ready[e]));
        closed_result: assert (!eng_rsp_valid[e]);
      end
    end
  end

endmodule
