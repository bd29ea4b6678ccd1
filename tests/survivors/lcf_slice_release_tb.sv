// ============================================================================
// lcf_slice_release_tb.sv
// Entry release timing of the slice under back-to-back appends
// ============================================================================

`timescale 1ns/1ps

module lcf_slice_release_tb;

  import lcf_pkg::*;

  // ==========================================================================
  // Rule and schedule
  // ==========================================================================

  // An entry is released in the cycle its last result is on eng_rsp_valid
  // and is free for allocation from the next cycle, whatever appends other
  // entries take. Two misses compared back to back from then on take the
  // free entry and then the released one without a hold, so their line
  // requests leave exactly REQUEST_GAP cycles apart.
  localparam int REQUEST_GAP  = 2;

  // Ports 0 to 2 stream hits so that a lookup is compared in every cycle
  localparam int HIT_PORTS    = 3;
  localparam int STREAM_HITS  = 6;

  // From fill_valid at the slice input to eng_rsp_valid without contention,
  // used only to place the release in the stream
  localparam int RESULT_LAG   = 6;

  localparam int RESET_CYCLES = 10;
  localparam int WAIT_LIMIT   = 400;

  localparam int WAITER_WORD  = 6;

  // Port 3's waiters fill the open entries and leave it without credit room,
  // so the reserved entry's waiter is placed on port 2. With that waiter and
  // its six stream hits the port still holds a credit for each waiter and
  // two more, so its grants are never held.
  localparam int RESERVED_PORT = 2;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  real  period_ns = 1.111;
  logic core_clk  = 1'b0;

  initial forever #(period_ns / 2.0) core_clk = ~core_clk;

  logic                       core_rst_n     = 1'b0;
  logic                       ctl_open       = 1'b0;
  logic                       ctl_enable     = 1'b1;
  logic [PORTS-1:0]           eng_req_valid  = '0;
  logic [PORTS-1:0]           eng_req_ready;
  logic [PORTS*REQ_BITS-1:0]  eng_req_data   = '0;
  logic [PORTS-1:0]           eng_rsp_valid;
  logic [PORTS*TAG_BITS-1:0]  eng_rsp_tag;
  logic [PORTS*DATA_BITS-1:0] eng_rsp_data;
  logic [PORTS-1:0]           eng_rsp_credit = '0;
  logic                       miss_valid;
  logic                       miss_ready     = 1'b0;
  logic [LINE_BITS-1:0]       miss_line;
  logic [ENTRY_BITS-1:0]      miss_entry;
  logic                       fill_valid     = 1'b0;
  logic [ENTRY_BITS-1:0]      fill_entry     = '0;
  logic [1:0]                 fill_beat      = '0;
  logic [BEAT_BITS-1:0]       fill_data      = '0;
  logic                       stat_lookup;
  logic                       stat_merge;
  logic                       stat_miss;
  logic                       stat_fill;
  logic                       stat_stale;
  logic [2:0]                 stat_result;
  logic                       scan_en        = 1'b0;
  logic [15:0]                scan_in        = '0;
  logic [15:0]                scan_out;

  lcf_slice dut (.*);

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    longint at;
    int     entry;
    int     beat;
  } fill_t;

  typedef struct {
    longint at;
    int     line;
    int     entry;
  } request_t;

  typedef struct {
    longint      at;
    int          port;
    int          tag;
    logic [63:0] data;
  } result_t;

  longint              cycle     = 0;
  longint              last_fill = -10;
  logic [REQ_BITS-1:0] lookups [PORTS][$];
  fill_t               fills [$];
  request_t            requests [$];
  result_t             results [$];
  bit                  lookup_pulse [longint];

  int    cases_passed  = 0;
  int    cases_failed  = 0;
  string failed_entries = "";
  string first_failure  = "";

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [REQ_BITS-1:0] lookup(int tag, int word, int line);
    return {TAG_BITS'(tag), WORD_BITS'(word), LINE_BITS'(line)};
  endfunction

  function automatic logic [63:0] word_value(int entry, int word);
    return {16'hC0DE, 32'(entry), 16'(word)};
  endfunction

  function automatic logic [BEAT_BITS-1:0] beat_value(int entry, int beat);
    return {word_value(entry, 2 * beat + 1), word_value(entry, 2 * beat)};
  endfunction

  function automatic void clear_bench();
    for (int p = 0; p < PORTS; p++) begin
      lookups[p].delete();
    end
    fills.delete();
    requests.delete();
    results.delete();
    lookup_pulse.delete();
  endfunction

  function automatic int find_request(int line, output request_t found);
    foreach (requests[i]) begin
      if (requests[i].line == line) begin
        found = requests[i];
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int find_result(int port, int tag, output result_t found);
    foreach (results[i]) begin
      if (results[i].port == port && results[i].tag == tag) begin
        found = results[i];
        return 1;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Engines, coprocessor and monitors
  // ==========================================================================

  // Outputs are sampled and inputs driven at the falling edge, half a cycle
  // from the edge that takes them. Cycle n is the one holding falling edge n.
  always @(negedge core_clk) begin
    cycle++;

    // Monitors
    if (miss_valid && miss_ready) begin
      requests.push_back('{cycle, int'(miss_line), int'(miss_entry)});
    end
    for (int p = 0; p < PORTS; p++) begin
      if (eng_rsp_valid[p]) begin
        results.push_back('{cycle, p, int'(eng_rsp_tag[p*TAG_BITS +: TAG_BITS]),
                            eng_rsp_data[p*DATA_BITS +: DATA_BITS]});
      end
    end
    if (stat_lookup) begin
      lookup_pulse[cycle] = 1'b1;
    end

    // Engines take every result and return its credit at once
    for (int p = 0; p < PORTS; p++) begin
      eng_rsp_credit[p] = eng_rsp_valid[p];
      eng_req_valid[p]  = lookups[p].size() != 0;
      if (eng_req_valid[p]) begin
        eng_req_data[p*REQ_BITS +: REQ_BITS] = lookups[p][0];
        if (eng_req_ready[p]) begin
          void'(lookups[p].pop_front());
        end
      end
    end

    // Coprocessor, one beat every other cycle at most
    fill_valid = 1'b0;
    if (fills.size() != 0 && fills[0].at <= cycle && cycle >= last_fill + 2) begin
      fill_valid = 1'b1;
      fill_entry = ENTRY_BITS'(fills[0].entry);
      fill_beat  = 2'(fills[0].beat);
      fill_data  = beat_value(fills[0].entry, fills[0].beat);
      last_fill  = cycle;
      void'(fills.pop_front());
    end
  end

  // ==========================================================================
  // Sequence steps
  // ==========================================================================

  task automatic reset_slice(output bit opened);
    int waited = 0;

    ctl_open   <= 1'b0;
    miss_ready <= 1'b0;
    clear_bench();
    repeat (2) @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    clear_bench();
    repeat (2) @(posedge core_clk);
    ctl_open   <= 1'b1;
    miss_ready <= 1'b1;

    while (eng_req_ready !== '1 && waited < WAIT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    opened = eng_req_ready === '1;
  endtask

  task automatic wait_requests(int count, output bit done);
    int waited = 0;
    while (requests.size() < count && waited < WAIT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    done = requests.size() >= count;
  endtask

  task automatic wait_result(int port, int tag, output bit done);
    int      waited = 0;
    result_t found;
    while (!find_result(port, tag, found) && waited < WAIT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    done = find_result(port, tag, found);
  endtask

  task automatic wait_line_requests(int first_line, int second_line, output bit done);
    int       waited = 0;
    request_t found;
    while (!(find_request(first_line, found) && find_request(second_line, found)) &&
           waited < WAIT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    done = find_request(first_line, found) && find_request(second_line, found);
  endtask

  function automatic void record(int entry, bit passed, string message);
    $display("release: entry %0d %s: %s", entry, passed ? "pass" : "FAIL", message);
    if (passed) begin
      cases_passed++;
    end else begin
      cases_failed++;
      failed_entries = (cases_failed == 1) ? $sformatf("%0d", entry)
                                           : $sformatf("%s,%0d", failed_entries, entry);
      if (cases_failed == 1) begin
        first_failure = $sformatf("entry %0d: %s", entry, message);
      end
    end
  endfunction

  // ==========================================================================
  // One case: release of one entry under back-to-back hits
  // ==========================================================================

  task automatic run_case(int entry);
    int       spare;
    int       line_base;
    int       waiter_port;
    int       tag_of [TABLE];
    int       line_of [TABLE];
    bit       seen [TABLE];
    int       target [HIT_PORTS];
    int       first_miss_line;
    int       second_miss_line;
    int       gap;
    longint   start;
    longint   first_compare;
    bit       done;
    result_t  spare_result;
    result_t  last_result;
    request_t first_request;
    request_t second_request;
    longint   quiet_cycle;

    waiter_port      = (entry < ENTRIES) ? 3 : RESERVED_PORT;
    spare            = (entry + 1) % ENTRIES;
    line_base        = 28'h0A0_0000 + (entry << 8);
    first_miss_line  = line_base + 8'hF0;
    second_miss_line = line_base + 8'hF1;

    reset_slice(done);
    if (!done) begin
      record(entry, 1'b0, "ports did not open after reset");
      return;
    end

    // Open entries filled from port 3, one waiter of word 6 (beat 3) per entry
    for (int i = 0; i < ENTRIES; i++) begin
      lookups[3].push_back(lookup(i, WAITER_WORD, line_base + i));
    end
    wait_requests(ENTRIES, done);
    if (!done) begin
      record(entry, 1'b0, $sformatf("%0d of %0d line requests while filling the table",
                                    requests.size(), ENTRIES));
      return;
    end

    seen = '{default: 1'b0};
    foreach (requests[i]) begin
      int index = requests[i].line - line_base;
      if (index < 0 || index >= ENTRIES || requests[i].entry >= ENTRIES || seen[requests[i].entry]) begin
        record(entry, 1'b0, $sformatf("fill-up request of line %h names entry %0d",
                                      requests[i].line, requests[i].entry));
        return;
      end
      seen[requests[i].entry]    = 1'b1;
      tag_of[requests[i].entry]  = index;
      line_of[requests[i].entry] = requests[i].line;
    end

    // Reserved entry, taken by a miss with credit room
    if (entry >= ENTRIES) begin
      lookups[RESERVED_PORT].push_back(lookup(entry, WAITER_WORD, line_base + entry));
      wait_requests(ENTRIES + 1, done);
      if (!done) begin
        record(entry, 1'b0, $sformatf("no line request for the miss of port %0d with the open entries full",
                                      RESERVED_PORT));
        return;
      end
      if (requests[ENTRIES].line != line_base + entry || requests[ENTRIES].entry != entry) begin
        record(entry, 1'b0, $sformatf("miss of port %0d with the open entries full: request of line %h names entry %0d",
                                      RESERVED_PORT, requests[ENTRIES].line, requests[ENTRIES].entry));
        return;
      end
      tag_of[entry]  = entry;
      line_of[entry] = line_base + entry;
    end

    // The spare entry completes and frees while the lookup side is idle
    for (int beat = 0; beat < 4; beat++) begin
      fills.push_back('{cycle + 1, spare, beat});
    end
    wait_result(3, tag_of[spare], done);
    if (!done || !find_result(3, tag_of[spare], spare_result)) begin
      record(entry, 1'b0, $sformatf("no result for the waiter of spare entry %0d", spare));
      return;
    end

    // The entry under test takes beats 0 to 2, which carry none of its waiters
    for (int beat = 0; beat < 3; beat++) begin
      fills.push_back('{cycle + 1, entry, beat});
    end
    repeat (12) @(posedge core_clk);
    if (fills.size() != 0 || results.size() != 1) begin
      record(entry, 1'b0, $sformatf("%0d beats unsent and %0d results before the stream",
                                    fills.size(), results.size()));
      return;
    end

    // Hit stream onto three other PENDING entries, then the two misses
    for (int p = 0; p < HIT_PORTS; p++) begin
      target[p] = (entry + 2 + p) % ENTRIES;
    end

    @(posedge core_clk);
    start = cycle + 1;
    for (int hit = 0; hit < STREAM_HITS; hit++) begin
      for (int p = 0; p < HIT_PORTS; p++) begin
        lookups[p].push_back(lookup(64 + 16 * p + hit, hit % 8, line_of[target[p]]));
      end
    end
    lookups[0].push_back(lookup(96, 0, first_miss_line));
    lookups[1].push_back(lookup(97, 0, second_miss_line));
    lookups[2].push_back(lookup(98, 0, line_of[target[2]]));

    // Lookups offered in cycle start are granted in round robin from
    // start+1 and compared a cycle later. The last beat is placed so that
    // the release comes 1, 4, 7 or 10 cycles before the first miss's compare.
    first_compare = start + 2 + HIT_PORTS * STREAM_HITS;
    gap           = 1 + 3 * (entry % 4);
    fills.push_back('{first_compare - gap - RESULT_LAG, entry, 3});

    wait_line_requests(first_miss_line, second_miss_line, done);
    void'(find_result(waiter_port, tag_of[entry], last_result));
    void'(find_request(first_miss_line, first_request));
    void'(find_request(second_miss_line, second_request));

    // Case set-up: the release comes before the first miss's compare and a
    // lookup is compared in every cycle from it up to that miss's request
    if (!find_result(waiter_port, tag_of[entry], last_result)) begin
      record(entry, 1'b0, "no result for the waiter of the entry");
      return;
    end
    if (last_result.data !== word_value(entry, WAITER_WORD)) begin
      record(entry, 1'b0, $sformatf("result word %h, %h expected", last_result.data,
                                    word_value(entry, WAITER_WORD)));
      return;
    end
    if (!find_request(first_miss_line, first_request)) begin
      record(entry, 1'b0, $sformatf("set-up: no line request for the first miss, last result in cycle %0d",
                                    last_result.at));
      return;
    end
    if (first_request.entry != spare || first_request.at < last_result.at + 3) begin
      record(entry, 1'b0, $sformatf("set-up: first miss took entry %0d in cycle %0d, entry %0d after cycle %0d expected",
                                    first_request.entry, first_request.at, spare, last_result.at + 2));
      return;
    end
    quiet_cycle = 0;
    for (longint c = last_result.at + 1; c <= first_request.at; c++) begin
      if (!lookup_pulse.exists(c) && quiet_cycle == 0) begin
        quiet_cycle = c;
      end
    end
    if (quiet_cycle != 0) begin
      record(entry, 1'b0, $sformatf("set-up: no stat_lookup in cycle %0d, between the last result (%0d) and the first request (%0d)",
                                    quiet_cycle, last_result.at, first_request.at));
      return;
    end

    // The rule
    if (!find_request(second_miss_line, second_request)) begin
      record(entry, 1'b0, $sformatf("last result in cycle %0d, request of entry %0d in cycle %0d, none for the second miss",
                                    last_result.at, spare, first_request.at));
      return;
    end
    if (second_request.entry != entry || second_request.at != first_request.at + REQUEST_GAP) begin
      record(entry, 1'b0, $sformatf("last result in cycle %0d, requests of entries %0d and %0d in cycles %0d and %0d, %0d apart where %0d is expected",
                                    last_result.at, first_request.entry, second_request.entry,
                                    first_request.at, second_request.at,
                                    second_request.at - first_request.at, REQUEST_GAP));
      return;
    end
    record(entry, 1'b1, $sformatf("last result in cycle %0d, requests of entries %0d and %0d in cycles %0d and %0d",
                                  last_result.at, spare, entry, first_request.at, second_request.at));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    for (int entry = 0; entry < TABLE; entry++) begin
      run_case(entry);
    end

    if (cases_failed == 0 && cases_passed == TABLE) begin
      $display("survivor: PASS %0d entries (%0d open, %0d reserved), second miss %0d cycles behind the first in each, cycle %0d",
               cases_passed, ENTRIES, RESERVED, REQUEST_GAP, cycle);
    end else begin
      $display("survivor: FAIL entries %s, first %s", failed_entries, first_failure);
      $error("survivor: %0d of %0d entries failed", cases_failed, TABLE);
    end
    $finish;
  end

  initial begin
    #(period_ns * 200000);
    $display("survivor: FAIL timed out in cycle %0d", cycle);
    $fatal(1, "survivor: timed out");
  end

endmodule
