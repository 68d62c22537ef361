module colugo_fib_tb
  import fib_pkg::*;
  import fib_hash_pkg::*;
  import fib_tb_pkg::*;
;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_KEYS = 8192;
  localparam int MAX_VERSIONS = 65536;
  localparam int WORDS = NUM_BANKS * 6 * 256;
  localparam longint FOREVER = 64'h7fff_ffff_ffff_ffff;

  // reset timing at the ports, in edges after the first edge that sees the pin's new level
  localparam int CORE_RESET_QUIET_EDGE = 2;
  localparam int CORE_RESET_STATUS_EDGE = 6;
  localparam int CREDIT_RETURN_EDGE = 5;
  localparam int COMMAND_ACCEPT_EDGE = 6;
  localparam int AXI_RESET_QUIET_EDGE = 2;
  localparam int AXI_RELEASE_ACCEPT_EDGE = 4;
  // a timed CLEAR_TABLE ends at a STATUS read, which adds up to one read's length
  localparam int BROADCAST_SLACK = 24;
  // clocks

  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  real period_ns = 0.943;
  real high_ns = 0.471;
  real low_ns = 0.472;
  real drive_ns = 0.188;
  longint cycle = 0;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    drive_ns = (period_ps / 5) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  // design under test

  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic axi_clk_phase;

  logic req_valid [2] = '{1'b0, 1'b0};
  logic [127:0] req_dst [2] = '{'0, '0};
  logic [11:0] req_vrf [2] = '{'0, '0};
  logic [7:0] req_tag [2] = '{'0, '0};
  logic req_credit [2];
  logic rsp_valid [2];
  logic [7:0] rsp_tag [2];
  logic rsp_hit [2];
  logic [17:0] rsp_nexthop [2];

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  colugo_fib dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .axi_clk_phase(axi_clk_phase),
    .req0_valid(req_valid[0]),
    .req0_dst(req_dst[0]),
    .req0_vrf(req_vrf[0]),
    .req0_tag(req_tag[0]),
    .req0_credit(req_credit[0]),
    .req1_valid(req_valid[1]),
    .req1_dst(req_dst[1]),
    .req1_vrf(req_vrf[1]),
    .req1_tag(req_tag[1]),
    .req1_credit(req_credit[1]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_tag(rsp_tag[0]),
    .rsp0_hit(rsp_hit[0]),
    .rsp0_nexthop(rsp_nexthop[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_tag(rsp_tag[1]),
    .rsp1_hit(rsp_hit[1]),
    .rsp1_nexthop(rsp_nexthop[1]),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // scan_in in functional mode

  // functional mode must ignore scan_in, and a new random value at each drive point lets every check show that it
  // does. The seed is one draw from the run's stream, whose state is then restored to leave the run's other draws as
  // they were.
  logic [31:0] scan_state;

  initial begin
    string run_state;
    run_state = process::self().get_randstate();
    scan_state = $urandom;
    process::self().set_randstate(run_state);
    forever begin
      if (!test_mode && !scan_en) scan_in = scan_state[31:16];
      scan_state = scan_state * 32'd1664525 + 32'd1013904223;
      @(posedge clk);
      #(drive_ns);
    end
  end

  // errors and the end of a run

  int errors = 0;
  int error_limit = 8;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  task automatic finish_run();
    repeat (4) @(posedge clk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  longint watchdog_limit = 400000;
  longint watchdog_base = 0;

  initial begin
    wait (cycle > 0);
    wait (cycle - watchdog_base >= watchdog_limit);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_limit));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(drive_ns);
  endtask

  // table mirror, as software wrote it

  table_mirror mirror = new();

  function automatic int word_index(int bank, int sram, int row);
    /* verilator no_inline_task */
    return (bank * 6 + sram) * 256 + row;
  endfunction

  function automatic void mirror_set(int bank, int sram, int row, logic [WORD_W-1:0] word);
    mirror.set(bank, sram, row, word);
  endfunction

  function automatic void mirror_clear();
    mirror.clear();
  endfunction

  function automatic prefix_view_t prefix_view(logic [11:0] vrf, logic [63:0] prefix);
    return mirror.prefix_view(vrf, prefix);
  endfunction

  function automatic host_view_t host_view(logic [11:0] pid, logic [63:0] iid);
    return mirror.host_view(pid, iid);
  endfunction

  function automatic logic [18:0] table_answer(logic [11:0] vrf, logic [63:0] prefix, logic [63:0] iid);
    return mirror.answer(vrf, prefix, iid);
  endfunction

  // lookup keys and the answers each may give over time

  int key_count = 0;
  logic [11:0] key_vrf [MAX_KEYS];
  logic [63:0] key_prefix [MAX_KEYS];
  logic [63:0] key_iid [MAX_KEYS];
  int key_latest [MAX_KEYS];
  int key_next_of_prefix [MAX_KEYS];
  int prefix_first_key [string];
  int key_by_name [string];

  int version_count = 0;
  logic [18:0] version_answer [MAX_VERSIONS];
  longint version_from [MAX_VERSIONS];
  longint version_until [MAX_VERSIONS];
  int version_previous [MAX_VERSIONS];

  function automatic string prefix_name(logic [11:0] vrf, logic [63:0] prefix);
    return $sformatf("%03h_%016h", vrf, prefix);
  endfunction

  function automatic string key_name(logic [11:0] vrf, logic [63:0] prefix, logic [63:0] iid);
    return $sformatf("%03h_%016h_%016h", vrf, prefix, iid);
  endfunction

  function automatic int new_version(logic [18:0] answer, longint from, int previous);
    int v;
    if (version_count >= MAX_VERSIONS) begin
      fail("bench version store full");
      return previous;
    end
    v = version_count++;
    version_answer[v] = answer;
    version_from[v] = from;
    version_until[v] = FOREVER;
    version_previous[v] = previous;
    return v;
  endfunction

  function automatic int add_key(logic [11:0] vrf, logic [63:0] prefix, logic [63:0] iid);
    string name;
    string pname;
    int id;
    name = key_name(vrf, prefix, iid);
    if (key_by_name.exists(name)) return key_by_name[name];
    if (key_count >= MAX_KEYS) begin
      fail("bench key store full");
      return 0;
    end
    id = key_count++;
    key_vrf[id] = vrf;
    key_prefix[id] = prefix;
    key_iid[id] = iid;
    key_by_name[name] = id;
    pname = prefix_name(vrf, prefix);
    key_next_of_prefix[id] = prefix_first_key.exists(pname) ? prefix_first_key[pname] : -1;
    prefix_first_key[pname] = id;
    key_latest[id] = new_version(table_answer(vrf, prefix, iid), 0, -1);
    return id;
  endfunction

  function automatic void refresh_key(int id, longint from, longint ends);
    logic [18:0] answer;
    int latest;
    answer = table_answer(key_vrf[id], key_prefix[id], key_iid[id]);
    latest = key_latest[id];
    if (answer != version_answer[latest]) begin
      version_until[latest] = ends;
      key_latest[id] = new_version(answer, from, latest);
    end
  endfunction

  function automatic void refresh_prefix(logic [11:0] vrf, logic [63:0] prefix, longint from, longint ends);
    string pname;
    int id;
    pname = prefix_name(vrf, prefix);
    if (!prefix_first_key.exists(pname)) return;
    id = prefix_first_key[pname];
    while (id >= 0) begin
      refresh_key(id, from, ends);
      id = key_next_of_prefix[id];
    end
  endfunction

  function automatic void refresh_all(longint from, longint ends);
    for (int id = 0; id < key_count; id++) refresh_key(id, from, ends);
  endfunction

  function automatic bit answer_allowed(int id, logic [18:0] answer, longint sent, longint seen);
    int v;
    v = key_latest[id];
    while (v >= 0) begin
      if (version_until[v] < sent) return 0;
      if (version_from[v] <= seen && version_answer[v] == answer) return 1;
      v = version_previous[v];
    end
    return 0;
  endfunction

  function automatic logic [18:0] current_answer(int id);
    return version_answer[key_latest[id]];
  endfunction

  // request senders and the response receiver

  bit sender_reset [2] = '{1'b1, 1'b1};
  bit sender_stale [2] = '{1'b0, 1'b0};
  bit sender_random [2] = '{1'b0, 1'b0};
  bit sender_ignore_credit [2] = '{1'b0, 1'b0};
  bit drive_in_reset = 0;
  int uncredited_budget [2] = '{0, 0};
  int credit_balance [2] = '{0, 0};
  int credit_pending [2] = '{0, 0};
  int credit_ceiling [2] = '{8, 8};
  int lane_sent [2] = '{0, 0};
  int lane_uncredited [2] = '{0, 0};
  int lane_min_balance [2] = '{8, 8};
  int lane_zero_cycles [2] = '{0, 0};
  int lane_queue [2][$];
  longint first_send_after_reset [2] = '{-1, -1};
  int random_keys [$];

  bit tag_busy [256];
  int tag_key [256];
  int tag_lane [256];
  longint tag_sent [256];
  int tag_free [$];
  int outstanding = 0;
  int lane_outstanding [2] = '{0, 0};

  longint responses = 0;
  longint hits = 0;
  int max_latency = 0;
  int phase_max_latency = 0;
  longint key_answer_cycle [MAX_KEYS];
  int key_answer_port [MAX_KEYS];
  int last_latency = 0;
  int watch_key = -1;
  int watch_latency = 0;
  bit record_latency = 0;
  bit rsp_expected_tags_only = 1;
  bit receiver_reset = 1;
  bit pair_watch = 0;
  int pair_latency [2][longint];

  initial begin
    for (int t = 0; t < 256; t++) begin
      tag_busy[t] = 0;
      tag_key[t] = 0;
      tag_lane[t] = 0;
      tag_sent[t] = 0;
      tag_free.push_back(t);
    end
  end

  function automatic void forget_tags(int lane);
    for (int t = 0; t < 256; t++) begin
      if (tag_busy[t] && tag_lane[t] == lane) begin
        tag_busy[t] = 0;
        tag_free.push_back(t);
        outstanding--;
        lane_outstanding[lane]--;
      end
    end
  endfunction

  // responses that arrive while the bench is still settling its table after a command are checked once it has.
  typedef struct {
    int id;
    logic [18:0] answer;
    longint sent;
    longint seen;
    int port;
    int tag;
  } deferred_t;

  int answer_hold = 0;
  deferred_t deferred [$];

  function automatic void check_answer(deferred_t d);
    if (!answer_allowed(d.id, d.answer, d.sent, d.seen)) begin
      fail($sformatf("rsp%0d tag %0d key %0d (vrf %03h prefix %016h iid %016h): answered hit %0d next hop %05h, table gives hit %0d next hop %05h (sent in cycle %0d, answered in %0d)",
                     d.port, d.tag, d.id, key_vrf[d.id], key_prefix[d.id], key_iid[d.id], d.answer[18], d.answer[17:0],
                     current_answer(d.id) >> 18, current_answer(d.id) & 18'h3ffff, d.sent, d.seen));
    end
  endfunction

  function automatic void hold_answers();
    answer_hold++;
  endfunction

  function automatic void release_answers();
    answer_hold--;
    if (answer_hold == 0) begin
      while (deferred.size() > 0) check_answer(deferred.pop_front());
    end
  endfunction

  function automatic void handle_response(int port, logic [7:0] tag, logic hit, logic [17:0] nexthop);
    deferred_t d;
    if (!hit && nexthop != 0) fail($sformatf("rsp%0d tag %0d: miss with next hop %05h", port, tag, nexthop));
    if (!tag_busy[tag]) begin
      fail($sformatf("rsp%0d: response with tag %0d that is not outstanding", port, tag));
      return;
    end
    d.id = tag_key[tag];
    d.answer = {hit, nexthop};
    d.sent = tag_sent[tag];
    d.seen = cycle;
    d.port = port;
    d.tag = int'(tag);
    if (answer_hold > 0) deferred.push_back(d);
    else check_answer(d);
    last_latency = int'(cycle - tag_sent[tag]);
    if (d.id == watch_key && last_latency > watch_latency) watch_latency = last_latency;
    if (pair_watch) pair_latency[tag_lane[tag]][tag_sent[tag]] = last_latency;
    if (last_latency > max_latency) max_latency = last_latency;
    if (last_latency > phase_max_latency) phase_max_latency = last_latency;
    key_answer_cycle[d.id] = cycle;
    key_answer_port[d.id] = port;
    responses++;
    if (hit) hits++;
    tag_busy[tag] = 0;
    tag_free.push_back(int'(tag));
    outstanding--;
    lane_outstanding[tag_lane[tag]]--;
  endfunction

  // sampled outputs, taken in the middle of every cycle
  bit phase_sample = 0;
  bit phase_sample_previous = 0;
  bit phase_check = 0;
  logic s_awready = 0;
  logic s_wready = 0;
  logic s_bvalid = 0;
  logic [1:0] s_bresp = 0;
  logic s_arready = 0;
  logic s_rvalid = 0;
  logic [31:0] s_rdata = 0;
  logic [1:0] s_rresp = 0;
  logic [39:0] axi_outputs_previous = '0;
  bit axi_output_check = 0;
  bit ready_low_check = 0;
  bit ready_high_seen = 0;
  longint core_quiet_from = 3;
  longint core_pin_rise_cycle = -1;
  longint core_fall_edge = 1;
  longint core_credit_from = FOREVER;
  int credit_pulses_since_release [2] = '{0, 0};
  longint credit_first_cycle [2] = '{-1, -1};
  longint credit_last_cycle [2] = '{-1, -1};
  longint core_release_cycle = -1;
  int phase_toggle_count = 0;
  longint last_response_cycle = -1;

  // divider model: the toggle has no reset, so axi_clk_phase alternates in every cycle from power-up on, whatever the
  // reset pins do. The model takes the block's phase once, at the falling edge of cycle 2, because the power-up value
  // of the toggle is free. A mismatch is reported once, and the model then follows the block until the two agree.
  bit model_phase = 1'b0;
  bit model_joined = 0;
  bit model_apart = 0;

  // outputs are sampled after the drive point and at the falling edge, and a reset pin changed inside a cycle moves
  // between the two
  localparam int OUTPUT_BITS = 100;
  logic [OUTPUT_BITS-1:0] outputs_early = '0;

  // scan_out is left out, because in the layout it carries the last flop of each chain and has no value in func mode
  function automatic logic [OUTPUT_BITS-1:0] port_outputs();
    return {axi_clk_phase, req_credit[0], req_credit[1], rsp_valid[0], rsp_tag[0], rsp_hit[0], rsp_nexthop[0],
            rsp_valid[1], rsp_tag[1], rsp_hit[1], rsp_nexthop[1], s_axi_awready, s_axi_wready, s_axi_bvalid,
            s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp};
  endfunction

  always @(negedge clk) begin
    logic [39:0] axi_outputs;

    if (cycle > 2 && port_outputs() != outputs_early)
      fail($sformatf("outputs changed inside cycle %0d, away from the clk edges (%025h -> %025h)", cycle,
                     outputs_early, port_outputs()));
    if (model_joined) begin
      model_phase = !model_phase;
      if (axi_clk_phase !== model_phase) begin
        if (!model_apart)
          fail($sformatf("axi_clk_phase is %0b in cycle %0d, but the divider gives %0b (it toggles in every cycle, also in reset)",
                         axi_clk_phase, cycle, model_phase));
        model_apart = 1;
        model_phase = axi_clk_phase;
      end else begin
        model_apart = 0;
      end
    end else if (cycle == 2) begin
      model_joined = 1;
      model_phase = axi_clk_phase;
    end

    phase_sample_previous = phase_sample;
    phase_sample = axi_clk_phase;
    if (phase_check) begin
      if (phase_sample == phase_sample_previous) fail("axi_clk_phase did not toggle");
      else phase_toggle_count++;
    end

    axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp};
    if (axi_output_check && axi_outputs != axi_outputs_previous && !phase_sample_previous)
      fail($sformatf("AXI outputs changed at a clk edge that is not an axi_clk edge (%010h -> %010h)", axi_outputs_previous, axi_outputs));
    if (ready_low_check && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
      if (!ready_high_seen)
        fail($sformatf("AXI ready or response valid high during the AXI reset (awready %0b wready %0b arready %0b bvalid %0b rvalid %0b)",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      ready_high_seen = 1;
    end
    if (!ready_low_check) ready_high_seen = 0;
    axi_outputs_previous = axi_outputs;
    s_awready = s_axi_awready;
    s_wready = s_axi_wready;
    s_bvalid = s_axi_bvalid;
    s_bresp = s_axi_bresp;
    s_arready = s_axi_arready;
    s_rvalid = s_axi_rvalid;
    s_rdata = s_axi_rdata;
    s_rresp = s_axi_rresp;

    for (int lane = 0; lane < 2; lane++) begin
      if (req_credit[lane]) begin
        if (cycle >= core_quiet_from && cycle < core_credit_from)
          fail($sformatf("req%0d_credit pulsed in cycle %0d after the rst_n rise, while credits are withheld", lane,
                         cycle - core_pin_rise_cycle));
        if (!sender_reset[lane] || sender_stale[lane]) credit_pending[lane]++;
        if (cycle < core_credit_from + 8) begin
          credit_pulses_since_release[lane]++;
          if (credit_first_cycle[lane] < 0) credit_first_cycle[lane] = cycle;
          credit_last_cycle[lane] = cycle;
        end
      end
    end

    if (rsp_valid[0]) last_response_cycle = cycle;
    if (rsp_valid[1] && !rsp_valid[0] && cycle >= core_quiet_from) fail("rsp1_valid high without rsp0_valid");
    if (!receiver_reset) begin
      for (int port = 0; port < 2; port++) begin
        if (rsp_valid[port]) handle_response(port, rsp_tag[port], rsp_hit[port], rsp_nexthop[port]);
      end
    end else if ((rsp_valid[0] || rsp_valid[1]) && cycle >= core_quiet_from && core_fall_edge >= 0) begin
      fail("response during the core reset");
    end
  end

  function automatic int next_key(int lane);
    if (lane_queue[lane].size() > 0) return lane_queue[lane].pop_front();
    if (sender_random[lane] && random_keys.size() > 0) return random_keys[$urandom_range(random_keys.size() - 1)];
    return -1;
  endfunction

  always @(posedge clk) begin
    #(drive_ns);
    outputs_early = port_outputs();
    for (int lane = 0; lane < 2; lane++) begin
      int id;
      int tag;
      bit may_send;
      req_valid[lane] = 1'b0;
      req_dst[lane] = {$urandom, $urandom, $urandom, $urandom};
      req_vrf[lane] = 12'($urandom);
      req_tag[lane] = 8'($urandom);
      if (sender_reset[lane] && !sender_stale[lane]) begin
        credit_balance[lane] = 0;
        credit_pending[lane] = 0;
        if (drive_in_reset && !rst_n && cycle > core_quiet_from) req_valid[lane] = 1'($urandom);
        continue;
      end
      credit_balance[lane] += credit_pending[lane];
      credit_pending[lane] = 0;
      if (credit_balance[lane] > credit_ceiling[lane])
        fail($sformatf("lane %0d holds %0d credits, more than %0d", lane, credit_balance[lane], credit_ceiling[lane]));
      if (credit_balance[lane] < lane_min_balance[lane]) lane_min_balance[lane] = credit_balance[lane];
      if (sender_reset[lane]) continue;
      may_send = credit_balance[lane] > 0 || uncredited_budget[lane] > 0 || sender_ignore_credit[lane];
      if (!may_send) begin
        if (lane_queue[lane].size() > 0 || sender_random[lane]) lane_zero_cycles[lane]++;
        continue;
      end
      if (tag_free.size() == 0) continue;
      id = next_key(lane);
      if (id < 0) continue;
      if (credit_balance[lane] <= 0) begin
        if (uncredited_budget[lane] > 0) uncredited_budget[lane]--;
        lane_uncredited[lane]++;
      end
      credit_balance[lane]--;
      tag = tag_free.pop_front();
      tag_busy[tag] = 1;
      tag_key[tag] = id;
      tag_lane[tag] = lane;
      tag_sent[tag] = cycle;
      outstanding++;
      lane_outstanding[lane]++;
      lane_sent[lane]++;
      if (first_send_after_reset[lane] < 0) first_send_after_reset[lane] = cycle;
      req_valid[lane] = 1'b1;
      req_dst[lane] = {key_prefix[id], key_iid[id]};
      req_vrf[lane] = key_vrf[id];
      req_tag[lane] = 8'(tag);
    end
  end

  // waits until every lookup has answered; returns how many of each lane never did
  task automatic drain(output int lost [2], input int limit = 600);
    int idle;
    idle = 0;
    lost = '{0, 0};
    while (idle < limit) begin
      @(posedge clk);
      if (outstanding == 0 && lane_queue[0].size() == 0 && lane_queue[1].size() == 0) break;
      if (lane_queue[0].size() == 0 && lane_queue[1].size() == 0) idle++;
    end
    #(drive_ns);
    for (int lane = 0; lane < 2; lane++) begin
      lost[lane] = lane_outstanding[lane];
      forget_tags(lane);
    end
  endtask

  task automatic drain_all_answered(string where);
    int lost [2];
    sender_random = '{1'b0, 1'b0};
    drain(lost);
    if (lost[0] != 0 || lost[1] != 0)
      fail($sformatf("%s: %0d and %0d lookups of lanes 0 and 1 were never answered", where, lost[0], lost[1]));
    wait_cycles(4);
    for (int lane = 0; lane < 2; lane++) begin
      if (!sender_stale[lane] && credit_balance[lane] != 8)
        fail($sformatf("%s: lane %0d holds %0d credits after the drain, not 8", where, lane, credit_balance[lane]));
    end
  endtask

  task automatic send_one(int lane, int id);
    lane_queue[lane].push_back(id);
  endtask

  task automatic lookup_and_wait(int id, int lane = 0);
    longint start;
    start = cycle;
    send_one(lane, id);
    wait (lane_queue[lane].size() == 0);
    while (outstanding != 0) begin
      @(posedge clk);
      if (cycle - start > 400) begin
        fail($sformatf("lookup of key %0d not answered in 400 cycles", id));
        break;
      end
    end
    #(drive_ns);
  endtask

  // AXI4-Lite master, moving only right after axi_clk edges

  int axi_reply_delay = 0;
  longint write_accept_cycle = 0;
  longint read_accept_cycle = 0;
  int axi_timeout = 4000;

  task automatic axi_edge();
    do begin
      @(posedge clk);
      #(drive_ns);
    end while (!phase_sample);
  endtask

  task automatic do_axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                              input logic [3:0] strobe, input int skew);
    bit address_done;
    bit data_done;
    int waited;
    axi_edge();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = skew != 2;
    s_axi_wvalid = skew != 1;
    s_axi_bready = axi_reply_delay == 0;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      axi_edge();
      if (s_bvalid) fail("AXI write response before the write was accepted");
      if (s_axi_awvalid && s_awready) begin
        address_done = 1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 16'($urandom);
      end
      if (s_axi_wvalid && s_wready) begin
        data_done = 1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = $urandom;
        s_axi_wstrb = 4'($urandom);
      end
      if (address_done && !data_done) s_axi_wvalid = 1'b1;
      if (data_done && !address_done) s_axi_awvalid = 1'b1;
      if (++waited > axi_timeout) begin
        fail($sformatf("AXI write to %04h not accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        response = 2'b11;
        return;
      end
    end
    write_accept_cycle = cycle;
    waited = 0;
    forever begin
      if (axi_reply_delay > 0 && waited == axi_reply_delay) s_axi_bready = 1'b1;
      axi_edge();
      if (s_bvalid && s_axi_bready) break;
      if (s_axi_bready && s_bvalid) break;
      if (++waited > axi_timeout) begin
        fail($sformatf("AXI write to %04h got no response", address));
        response = 2'b11;
        return;
      end
    end
    response = s_bresp;
    s_axi_bready = 1'b1;
  endtask

  task automatic do_axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    axi_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = axi_reply_delay == 0;
    waited = 0;
    forever begin
      axi_edge();
      if (s_rvalid) fail("AXI read data before the read was accepted");
      if (s_arready) break;
      if (++waited > axi_timeout) begin
        fail($sformatf("AXI read of %04h not accepted", address));
        s_axi_arvalid = 1'b0;
        response = 2'b11;
        data = '0;
        return;
      end
    end
    read_accept_cycle = cycle;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'($urandom);
    waited = 0;
    forever begin
      if (axi_reply_delay > 0 && waited == axi_reply_delay) s_axi_rready = 1'b1;
      axi_edge();
      if (s_rvalid && s_axi_rready) break;
      if (++waited > axi_timeout) begin
        fail($sformatf("AXI read of %04h got no data", address));
        response = 2'b11;
        data = '0;
        return;
      end
    end
    data = s_rdata;
    response = s_rresp;
    s_axi_rready = 1'b1;
  endtask

  // one process serves each AXI channel. Every other task reaches the port through these two small tasks, so
  // that Verilator, which inlines every task that touches bench state, copies the handshake code only once.
  int write_requests = 0;
  int writes_done = 0;
  logic [15:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  int write_skew = 0;
  logic [1:0] write_response = '0;
  int read_requests = 0;
  int reads_done = 0;
  logic [15:0] read_address = '0;
  logic [31:0] read_data = '0;
  logic [1:0] read_response = '0;

  initial forever begin
    wait (writes_done < write_requests);
    do_axi_write(write_address, write_data, write_response, write_strobe, write_skew);
    writes_done++;
  end

  initial forever begin
    wait (reads_done < read_requests);
    do_axi_read(read_address, read_data, read_response);
    reads_done++;
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hF, input int skew = 0);
    int ticket;
    wait (writes_done == write_requests);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_skew = skew;
    ticket = ++write_requests;
    wait (writes_done == ticket);
    response = write_response;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int ticket;
    wait (reads_done == read_requests);
    read_address = address;
    ticket = ++read_requests;
    wait (reads_done == ticket);
    data = read_data;
    response = read_response;
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response != RESP_OKAY) fail($sformatf("write of %08h to %02h answered %0d", data, address, response));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != RESP_OKAY) fail($sformatf("read of %02h answered %0d", address, response));
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  // engine commands

  logic [31:0] shadow_vrf = 32'hFFFF_FFFF;
  logic [31:0] shadow_prefix_low = 32'hFFFF_FFFF;
  logic [31:0] shadow_prefix_high = 32'hFFFF_FFFF;
  logic [31:0] shadow_iid_low = 32'hFFFF_FFFF;
  logic [31:0] shadow_iid_high = 32'hFFFF_FFFF;
  logic [31:0] shadow_nexthop = 32'hFFFF_FFFF;
  int seq_expected = 0;
  longint command_start = 0;
  longint command_done = 0;
  logic [31:0] last_status = 0;

  function automatic void forget_shadows();
    shadow_vrf = 32'hFFFF_FFFF;
    shadow_prefix_low = 32'hFFFF_FFFF;
    shadow_prefix_high = 32'hFFFF_FFFF;
    shadow_iid_low = 32'hFFFF_FFFF;
    shadow_iid_high = 32'hFFFF_FFFF;
    shadow_nexthop = 32'hFFFF_FFFF;
  endfunction

  task automatic set_reg(logic [15:0] address, logic [31:0] value, inout logic [31:0] shadow);
    if (shadow != value) write_reg(address, value);
    shadow = value;
  endtask

  task automatic set_key(logic [11:0] vrf, logic [63:0] prefix, logic [63:0] iid = '0, logic [17:0] nexthop = '0);
    set_reg(REG_KEY_VRF, {20'd0, vrf}, shadow_vrf);
    set_reg(REG_KEY_PREFIX_LOW, prefix[31:0], shadow_prefix_low);
    set_reg(REG_KEY_PREFIX_HIGH, prefix[63:32], shadow_prefix_high);
    set_reg(REG_KEY_IID_LOW, iid[31:0], shadow_iid_low);
    set_reg(REG_KEY_IID_HIGH, iid[63:32], shadow_iid_high);
    set_reg(REG_NEXTHOP, {14'd0, nexthop}, shadow_nexthop);
  endtask

  task automatic wait_idle(output logic [31:0] status, input int limit = 30000);
    longint start;
    start = cycle;
    forever begin
      read_reg(REG_STATUS, status);
      if (!status[0]) break;
      if (cycle - start > limit) begin
        fail($sformatf("engine still busy after %0d cycles", limit));
        break;
      end
    end
    last_status = status;
  endtask

  task automatic read_seq();
    logic [31:0] status;
    wait_idle(status);
    seq_expected = int'(status[23:16]);
  endtask

  // starts a command and waits for it; returns the result code
  task automatic do_run_command(input int opcode, output int code, input bit expect_accept = 1);
    logic [1:0] response;
    logic [31:0] status;
    command_start = cycle;
    axi_write(REG_COMMAND, 32'(opcode), response);
    if (!expect_accept) begin
      if (response != RESP_SLVERR) fail($sformatf("COMMAND %0d answered %0d, expected SLVERR", opcode, response));
      code = -1;
      return;
    end
    if (response != RESP_OKAY) begin
      fail($sformatf("COMMAND %0d answered %0d, expected OKAY", opcode, response));
      code = -1;
      return;
    end
    seq_expected = (seq_expected + 1) % 256;
    wait_idle(status);
    command_done = cycle;
    code = int'(status[7:4]);
    if (int'(status[23:16]) != seq_expected)
      fail($sformatf("STATUS.seq is %0d after command %0d, expected %0d", status[23:16], opcode, seq_expected));
    if (int'(status[11:8]) != opcode) fail($sformatf("STATUS.opcode is %0d, expected %0d", status[11:8], opcode));
    if (status[2]) fail("STATUS.interrupted set after a command that ran to its end");
    if (status[1]) fail("STATUS.core_reset set without a core reset");
  endtask

  function automatic string code_name(int code);
    case (code)
      RC_OK: return "OK";
      RC_NOT_FOUND: return "NOT_FOUND";
      RC_FULL: return "FULL";
      RC_IN_USE: return "IN_USE";
      RC_COUNT_LIMIT: return "COUNT_LIMIT";
      RC_NO_PREFIX: return "NO_PREFIX";
      RC_UNCORRECTABLE: return "UNCORRECTABLE";
      default: return $sformatf("code %0d", code);
    endcase
  endfunction

  task automatic check_code(string what, int code, int expected);
    if (code != expected) fail($sformatf("%s ended with %s, expected %s", what, code_name(code), code_name(expected)));
  endtask

  task automatic check_error_location(string what, int bank, int sram, int row);
    logic [31:0] data;
    read_reg(REG_ERROR_LOCATION, data);
    if (data[13:0] != location(bank, sram, row))
      fail($sformatf("%s: ERROR_LOCATION %04h, expected %04h", what, data[13:0], location(bank, sram, row)));
  endtask

  task automatic clear_table();
    int code;
    hold_answers();
    run_command(OP_CLEAR_TABLE, code);
    check_code("CLEAR_TABLE", code, RC_OK);
    mirror_clear();
    refresh_all(command_start, command_done);
    release_answers();
  endtask

  task automatic do_prefix_insert(input logic [11:0] vrf, input logic [63:0] prefix, output int code,
                               output logic [11:0] pid);
    prefix_view_t pv;
    int expected;
    int ue_way;
    logic [31:0] result;
    pv = prefix_view(vrf, prefix);
    ue_way = pv.ue[0] ? 0 : (pv.ue[1] ? 1 : -1);
    pid = pv.pid;
    if (ue_way >= 0) expected = RC_UNCORRECTABLE;
    else if (pv.found) expected = RC_OK;
    else if (mirror.data[word_index(pv.bank, 0, pv.row[0])][0] == 0) begin
      expected = RC_OK;
      pid = {3'(pv.bank), 1'b0, 8'(pv.row[0])};
    end else if (mirror.data[word_index(pv.bank, 1, pv.row[1])][0] == 0) begin
      expected = RC_OK;
      pid = {3'(pv.bank), 1'b1, 8'(pv.row[1])};
    end else expected = RC_FULL;
    set_key(vrf, prefix);
    do_run_command(OP_PREFIX_INSERT, code);
    check_code($sformatf("PREFIX_INSERT %03h/%016h", vrf, prefix), code, expected);
    if (code != expected) return;
    if (code == RC_OK) begin
      read_reg(REG_RESULT, result);
      if (result[11:0] != pid) fail($sformatf("PREFIX_INSERT RESULT %03h, expected pid %03h", result[11:0], pid));
      if (!pv.found) mirror_set(pv.bank, int'(pid[8]), int'(pid[7:0]), secded_encode(prefix_data(vrf, prefix, 0)));
    end
    if (code == RC_UNCORRECTABLE) check_error_location("PREFIX_INSERT", pv.bank, ue_way, pv.row[ue_way]);
    refresh_prefix(vrf, prefix, command_start, command_done);
  endtask

  task automatic do_prefix_delete(input logic [11:0] vrf, input logic [63:0] prefix, output int code);
    prefix_view_t pv;
    prefix_entry_t entry;
    int expected;
    int ue_way;
    pv = prefix_view(vrf, prefix);
    entry = pv.data;
    ue_way = pv.ue[0] ? 0 : (pv.ue[1] ? 1 : -1);
    if (ue_way >= 0) expected = RC_UNCORRECTABLE;
    else if (!pv.found) expected = RC_NOT_FOUND;
    else if (entry.count != 0) expected = RC_IN_USE;
    else expected = RC_OK;
    set_key(vrf, prefix);
    do_run_command(OP_PREFIX_DELETE, code);
    check_code($sformatf("PREFIX_DELETE %03h/%016h", vrf, prefix), code, expected);
    if (code != expected) return;
    if (code == RC_OK) mirror_set(pv.bank, pv.way, pv.row[pv.way], '0);
    if (code == RC_UNCORRECTABLE) check_error_location("PREFIX_DELETE", pv.bank, ue_way, pv.row[ue_way]);
    refresh_prefix(vrf, prefix, command_start, command_done);
  endtask

  int last_moves = 0;

  task automatic do_raw_read(input int bank, input int sram, input int row, output logic [127:0] word,
                          output logic [1:0] flags);
    int code;
    logic [31:0] data;
    write_reg(REG_LOCATION, location(bank, sram, row));
    do_run_command(OP_RAW_READ, code);
    check_code("RAW_READ", code, RC_OK);
    for (int i = 0; i < 4; i++) begin
      read_reg(REG_DATA0 + 16'(4 * i), data);
      word[32 * i +: 32] = data;
    end
    read_reg(REG_READ_FLAGS, data);
    flags = data[1:0];
  endtask

  // reads a word back, checks it against the mirror and returns it
  task automatic do_check_word(input int bank, input int sram, input int row, input string what);
    logic [127:0] word;
    logic [1:0] flags;
    decoded_t decoded;
    do_raw_read(bank, sram, row, word, flags);
    decoded = secded_decode(word);
    if (word != mirror.word[word_index(bank, sram, row)])
      fail($sformatf("%s: bank %0d SRAM %0d row %0d holds %032h, expected %032h", what, bank, sram, row, word,
                     mirror.word[word_index(bank, sram, row)]));
    if (flags != {decoded.ue, decoded.ce})
      fail($sformatf("%s: READ_FLAGS %0b for a word that decodes with ue %0d ce %0d", what, flags, decoded.ue, decoded.ce));
  endtask

  // settles a cuckoo insert: finds which path the engine took by reading the slots back
  task automatic do_settle_moves(host_view_t hv, int head_slot, logic [11:0] pid, logic [63:0] iid, logic [17:0] nexthop);
    place_t union_slots [$];
    logic [127:0] read_word [$];
    logic [DATA_W-1:0] final_data;
    bit known;
    bit consistent;
    int chosen;
    logic [127:0] word;
    logic [1:0] flags;
    mirror.find_paths(hv, head_slot);
    if (mirror.path_slots.size() == 0) begin
      fail($sformatf("HOST_INSERT placed at slot %0d, but no cuckoo path starts there", head_slot));
      return;
    end
    foreach (mirror.path_slots[p]) begin
      foreach (mirror.path_slots[p][i]) begin
        known = 0;
        foreach (union_slots[u]) if (place_equal(union_slots[u], mirror.path_slots[p][i])) known = 1;
        if (!known) union_slots.push_back(mirror.path_slots[p][i]);
      end
    end
    foreach (union_slots[u]) begin
      do_raw_read(union_slots[u].bank, union_slots[u].sram, union_slots[u].row, word, flags);
      read_word.push_back(word);
    end
    chosen = -1;
    foreach (mirror.path_slots[p]) begin
      consistent = 1;
      foreach (union_slots[u]) begin
        int position;
        position = -1;
        foreach (mirror.path_slots[p][i]) if (place_equal(mirror.path_slots[p][i], union_slots[u])) position = i;
        if (position == 0) final_data = host_data(pid, iid, nexthop);
        else if (position > 0) begin
          place_t from;
          from = mirror.path_slots[p][position - 1];
          final_data = mirror.data[word_index(from.bank, from.sram, from.row)];
        end else final_data = mirror.data[word_index(union_slots[u].bank, union_slots[u].sram, union_slots[u].row)];
        if (secded_decode(read_word[u]).data != final_data || secded_decode(read_word[u]).ue) consistent = 0;
      end
      if (consistent) begin
        chosen = p;
        break;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("HOST_INSERT with moves left the table in a state that no cuckoo path from slot %0d explains", head_slot));
      foreach (union_slots[u]) mirror_set(union_slots[u].bank, union_slots[u].sram, union_slots[u].row, read_word[u]);
      return;
    end
    note($sformatf("HOST_INSERT moved %0d entries", mirror.path_length[chosen]));
    last_moves = mirror.path_length[chosen];
    foreach (union_slots[u]) mirror_set(union_slots[u].bank, union_slots[u].sram, union_slots[u].row, read_word[u]);
  endtask

  task automatic do_host_command(input int opcode, input logic [11:0] vrf, input logic [63:0] prefix,
                              input logic [63:0] iid, input logic [17:0] nexthop, output int code,
                              input int allowed_alternative = -1);
    prefix_view_t pv;
    host_view_t hv;
    prefix_entry_t entry;
    int expected;
    int error_bank;
    int error_sram;
    int error_row;
    logic [31:0] result;
    longint started;
    longint done;
    string what;
    what = $sformatf("%s %03h/%016h/%016h",
                     opcode == OP_HOST_INSERT ? "HOST_INSERT" : (opcode == OP_HOST_DELETE ? "HOST_DELETE" : "NEXTHOP_UPDATE"),
                     vrf, prefix, iid);
    pv = prefix_view(vrf, prefix);
    entry = pv.data;
    error_sram = -1;
    error_row = 0;
    error_bank = pv.bank;
    last_moves = 0;
    if (pv.ue[0] || pv.ue[1]) begin
      expected = RC_UNCORRECTABLE;
      error_sram = pv.ue[0] ? 0 : 1;
      error_row = pv.row[error_sram];
    end else if (!pv.found) expected = RC_NO_PREFIX;
    else begin
      hv = host_view(pv.pid, iid);
      if (hv.any_ue) begin
        expected = RC_UNCORRECTABLE;
        error_bank = hv.bank;
        for (int slot = 3; slot >= 0; slot--) begin
          if (hv.ue[slot]) begin
            error_sram = 2 + slot;
            error_row = hv.row[slot];
          end
        end
      end else if (hv.lowest_match >= 0) expected = RC_OK;
      else if (opcode != OP_HOST_INSERT) expected = RC_NOT_FOUND;
      else if (entry.count == 16'hFFFF) expected = RC_COUNT_LIMIT;
      else if (hv.lowest_free >= 0) expected = RC_OK;
      else begin
        mirror.find_paths(hv, -1);
        if (mirror.path_slots.size() > 0) expected = RC_OK;
        else if (mirror.path_ue_seen) expected = RC_UNCORRECTABLE;
        else expected = RC_FULL;
      end
    end
    set_key(vrf, prefix, iid, nexthop);
    do_run_command(opcode, code);
    started = command_start;
    done = command_done;
    if (code != expected && code != allowed_alternative) begin
      check_code(what, code, expected);
      return;
    end
    if (code == RC_UNCORRECTABLE && error_sram >= 0) check_error_location(what, error_bank, error_sram, error_row);
    if (code == RC_OK) begin
      if (hv.lowest_match >= 0) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (!hv.match[slot]) continue;
          if (slot == hv.lowest_match && opcode != OP_HOST_DELETE)
            mirror_set(hv.bank, 2 + slot, hv.row[slot], secded_encode(host_data(pv.pid, iid, nexthop)));
          else mirror_set(hv.bank, 2 + slot, hv.row[slot], '0);
        end
        if (opcode == OP_HOST_DELETE) begin
          entry.count = entry.count - 1;
          mirror_set(pv.bank, pv.way, pv.row[pv.way], secded_encode(entry));
        end
        if (opcode == OP_HOST_INSERT) begin
          read_reg(REG_RESULT, result);
          if (result[13:0] != {3'(hv.bank), 3'(hv.lowest_match), 8'(hv.row[hv.lowest_match])})
            fail($sformatf("%s rewrote in place: RESULT %04h, expected bank %0d slot %0d row %0d", what, result[13:0],
                           hv.bank, hv.lowest_match, hv.row[hv.lowest_match]));
        end
      end else begin
        int slot;
        read_reg(REG_RESULT, result);
        slot = int'(result[10:8]);
        entry.count = entry.count + 1;
        mirror_set(pv.bank, pv.way, pv.row[pv.way], secded_encode(entry));
        if (hv.lowest_free >= 0) begin
          if (result[13:0] != {3'(hv.bank), 3'(hv.lowest_free), 8'(hv.row[hv.lowest_free])})
            fail($sformatf("%s: RESULT %04h, expected the lowest free slot, bank %0d slot %0d row %0d", what,
                           result[13:0], hv.bank, hv.lowest_free, hv.row[hv.lowest_free]));
          mirror_set(hv.bank, 2 + hv.lowest_free, hv.row[hv.lowest_free], secded_encode(host_data(pv.pid, iid, nexthop)));
        end else if (slot > 3 || int'(result[13:11]) != hv.bank || int'(result[7:0]) != hv.row[slot]) begin
          fail($sformatf("%s: RESULT %04h is not a slot of the key", what, result[13:0]));
        end else begin
          do_settle_moves(hv, slot, pv.pid, iid, nexthop);
        end
      end
    end
    refresh_prefix(vrf, prefix, started, done);
  endtask

  task automatic host_insert(logic [11:0] vrf, logic [63:0] prefix, logic [63:0] iid, logic [17:0] nexthop,
                             int expected = RC_OK);
    int code;
    host_command(OP_HOST_INSERT, vrf, prefix, iid, nexthop, code);
    if (code != expected) fail($sformatf("HOST_INSERT ended with %s, the test expected %s", code_name(code), code_name(expected)));
  endtask

  task automatic do_raw_write(int bank, int sram, int row, logic [127:0] word);
    int code;
    write_reg(REG_LOCATION, location(bank, sram, row));
    for (int i = 0; i < 4; i++) write_reg(REG_DATA0 + 16'(4 * i), word[32 * i +: 32]);
    do_run_command(OP_RAW_WRITE, code);
    check_code("RAW_WRITE", code, RC_OK);
    mirror_set(bank, sram, row, word);
    refresh_all(command_start, command_done);
  endtask

  // one process runs the engine commands for every caller, for the same reason as the AXI channel processes.
  typedef enum {
    CALL_RUN,
    CALL_HOST,
    CALL_PREFIX_INSERT,
    CALL_PREFIX_DELETE,
    CALL_RAW_WRITE,
    CALL_RAW_READ,
    CALL_CHECK_WORD
  } call_e;

  int calls_requested = 0;
  int calls_done = 0;
  call_e call_kind = CALL_RUN;
  int call_opcode = 0;
  bit call_accept = 1;
  int call_alternative = -1;
  logic [11:0] call_vrf = '0;
  logic [63:0] call_prefix = '0;
  logic [63:0] call_iid = '0;
  logic [17:0] call_nexthop = '0;
  int call_bank = 0;
  int call_sram = 0;
  int call_row = 0;
  logic [127:0] call_word = '0;
  string call_what = "";
  int call_code = 0;
  logic [11:0] call_pid = '0;
  logic [1:0] call_flags = '0;

  initial forever begin
    wait (calls_done < calls_requested);
    hold_answers();
    case (call_kind)
      CALL_RUN: do_run_command(call_opcode, call_code, call_accept);
      CALL_HOST: do_host_command(call_opcode, call_vrf, call_prefix, call_iid, call_nexthop, call_code, call_alternative);
      CALL_PREFIX_INSERT: do_prefix_insert(call_vrf, call_prefix, call_code, call_pid);
      CALL_PREFIX_DELETE: do_prefix_delete(call_vrf, call_prefix, call_code);
      CALL_RAW_WRITE: do_raw_write(call_bank, call_sram, call_row, call_word);
      CALL_RAW_READ: do_raw_read(call_bank, call_sram, call_row, call_word, call_flags);
      CALL_CHECK_WORD: do_check_word(call_bank, call_sram, call_row, call_what);
      default: ;
    endcase
    release_answers();
    calls_done++;
  end

  task automatic call_engine(call_e kind);
    int ticket;
    call_kind = kind;
    ticket = ++calls_requested;
    wait (calls_done == ticket);
  endtask

  task automatic claim_engine();
    wait (calls_done == calls_requested);
  endtask

  task automatic run_command(input int opcode, output int code, input bit expect_accept = 1);
    claim_engine();
    call_opcode = opcode;
    call_accept = expect_accept;
    call_engine(CALL_RUN);
    code = call_code;
  endtask

  task automatic host_command(input int opcode, input logic [11:0] vrf, input logic [63:0] prefix,
                              input logic [63:0] iid, input logic [17:0] nexthop, output int code,
                              input int allowed_alternative = -1);
    claim_engine();
    call_opcode = opcode;
    call_vrf = vrf;
    call_prefix = prefix;
    call_iid = iid;
    call_nexthop = nexthop;
    call_alternative = allowed_alternative;
    call_engine(CALL_HOST);
    code = call_code;
  endtask

  task automatic prefix_insert(input logic [11:0] vrf, input logic [63:0] prefix, output int code,
                               output logic [11:0] pid);
    claim_engine();
    call_vrf = vrf;
    call_prefix = prefix;
    call_engine(CALL_PREFIX_INSERT);
    code = call_code;
    pid = call_pid;
  endtask

  task automatic prefix_delete(input logic [11:0] vrf, input logic [63:0] prefix, output int code);
    claim_engine();
    call_vrf = vrf;
    call_prefix = prefix;
    call_engine(CALL_PREFIX_DELETE);
    code = call_code;
  endtask

  task automatic raw_write(int bank, int sram, int row, logic [127:0] word);
    claim_engine();
    call_bank = bank;
    call_sram = sram;
    call_row = row;
    call_word = word;
    call_engine(CALL_RAW_WRITE);
  endtask

  task automatic raw_read(input int bank, input int sram, input int row, output logic [127:0] word,
                          output logic [1:0] flags);
    claim_engine();
    call_bank = bank;
    call_sram = sram;
    call_row = row;
    call_engine(CALL_RAW_READ);
    word = call_word;
    flags = call_flags;
  endtask

  task automatic check_word(int bank, int sram, int row, string what);
    claim_engine();
    call_bank = bank;
    call_sram = sram;
    call_row = row;
    call_what = what;
    call_engine(CALL_CHECK_WORD);
  endtask

  // resets

  // asserts rst_n a little after an edge; the senders that follow the pin are reset with it
  task automatic assert_core_reset(bit reset_senders = 1);
    rst_n = 1'b0;
    core_fall_edge = cycle + 1;
    core_quiet_from = core_fall_edge + CORE_RESET_QUIET_EDGE;
    core_credit_from = FOREVER;
    receiver_reset = 1;
    for (int lane = 0; lane < 2; lane++) begin
      if (reset_senders) sender_reset[lane] = 1;
      else sender_stale[lane] = 1;
      lane_queue[lane].delete();
      forget_tags(lane);
    end
  endtask

  // releases rst_n and checks the credit return: 8 pulses on each lane, one per cycle, from a fixed edge on
  task automatic finish_core_reset(bit check_credits = 1, bit wait_credits = 1);
    credit_pulses_since_release = '{0, 0};
    credit_first_cycle = '{-1, -1};
    rst_n = 1'b1;
    core_pin_rise_cycle = cycle + 1;
    core_credit_from = core_pin_rise_cycle + CREDIT_RETURN_EDGE;
    seq_expected = 0;
    receiver_reset = 0;
    for (int lane = 0; lane < 2; lane++) sender_reset[lane] = 0;
    if (!wait_credits) return;
    wait_cycles(CREDIT_RETURN_EDGE + 12);
    if (check_credits) check_credit_return();
  endtask

  task automatic check_credit_return();
    for (int lane = 0; lane < 2; lane++) begin
      if (credit_pulses_since_release[lane] != 8)
        fail($sformatf("lane %0d got %0d credits after the core reset, expected 8", lane, credit_pulses_since_release[lane]));
      else if (credit_first_cycle[lane] != core_credit_from || credit_last_cycle[lane] != core_credit_from + 7)
        fail($sformatf("lane %0d returned its credits in cycles %0d to %0d after the rst_n rise, expected %0d to %0d", lane,
                       credit_first_cycle[lane] - core_pin_rise_cycle, credit_last_cycle[lane] - core_pin_rise_cycle,
                       CREDIT_RETURN_EDGE, CREDIT_RETURN_EDGE + 7));
    end
  endtask

  // power-up: both resets, then CLEAR_TABLE before anything is judged. A test that follows another in one run starts
  // here too, so the senders are reset with the pin.
  task automatic start_run(bit clear = 1);
    logic [31:0] data;
    assert_core_reset(1);
    s_axi_aresetn = 1'b0;
    mirror_clear();
    forget_shadows();
    wait_cycles(12);
    s_axi_aresetn = 1'b1;
    finish_core_reset();
    phase_check = 1;
    wait_cycles(8);
    axi_output_check = 1;
    read_reg(REG_INFO, data);
    if (data[15:0] != {8'd8, 4'(RETURN_DEPTH), 4'(PROBE_DEPTH)}) fail($sformatf("INFO reads %08h", data));
    read_seq();
    if (last_status[2:0] != 3'b000) fail($sformatf("STATUS after power-up reads %08h", last_status));
    if (clear) clear_table();
  endtask

  // a random point between the drive point and the falling edge
  task automatic inside_cycle();
    #(period_ns * real'($urandom_range(5, 25)) / 100.0);
  endtask

  // key helpers

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // a prefix whose hash selects the given bank and rows
  function automatic logic [63:0] prefix_at(logic [11:0] vrf, int bank, int row0, int row1);
    return prefix_with_hash(vrf, random64(), hash_fields(bank, row0, row1), 19'h7FFFF);
  endfunction

  function automatic logic [63:0] prefix_in_bank(logic [11:0] vrf, int bank);
    return prefix_with_hash(vrf, random64(), hash_fields(bank, 0, 0), 19'h00007);
  endfunction

  function automatic logic [63:0] iid_at(logic [11:0] pid, int bank, int rowa, int rowb);
    return iid_with_hash(pid, random64(), hash_fields(bank, rowa, rowb), 19'h7FFFF);
  endfunction

  function automatic logic [63:0] iid_in_bank(logic [11:0] pid, int bank);
    return iid_with_hash(pid, random64(), hash_fields(bank, 0, 0), 19'h00007);
  endfunction

  function automatic logic [11:0] pid_of(logic [11:0] vrf, logic [63:0] prefix);
    return prefix_view(vrf, prefix).pid;
  endfunction

  // a new host under a prefix with a free slot among its own four, so that the insert needs no move
  function automatic logic [63:0] easy_iid(logic [11:0] pid);
    logic [63:0] iid;
    host_view_t hv;
    for (int tries = 0; tries < 64; tries++) begin
      iid = random64();
      hv = host_view(pid, iid);
      if (hv.lowest_free >= 0 && hv.lowest_match < 0 && !hv.any_ue) return iid;
    end
    return iid;
  endfunction

  function automatic logic [17:0] random_nexthop();
    return 18'($urandom_range(1, 18'h3FFFF));
  endfunction

  // populates prefixes and hosts through the engine; returns the host keys
  logic [11:0] table_vrf [$];
  logic [63:0] table_prefix [$];

  task automatic populate(int prefixes, int hosts_per_prefix, inout int keys [$]);
    int code;
    logic [11:0] pid;
    logic [11:0] vrf;
    logic [63:0] prefix;
    logic [63:0] iid;
    for (int p = 0; p < prefixes; p++) begin
      vrf = 12'($urandom_range(0, 3) * 12'h111);
      prefix = random64();
      prefix_insert(vrf, prefix, code, pid);
      if (code != RC_OK) continue;
      table_vrf.push_back(vrf);
      table_prefix.push_back(prefix);
      for (int h = 0; h < hosts_per_prefix; h++) begin
        iid = easy_iid(pid);
        keys.push_back(add_key(vrf, prefix, iid));
        host_insert(vrf, prefix, iid, random_nexthop());
      end
    end
  endtask

  task automatic check_lookups(int keys [$], int count, string where);
    for (int i = 0; i < count && keys.size() > 0; i++) send_one(i % 2, keys[$urandom_range(keys.size() - 1)]);
    drain_all_answered(where);
  endtask

  task automatic check_all_keys(int keys [$], string where);
    foreach (keys[i]) send_one(i % 2, keys[i]);
    drain_all_answered(where);
  endtask

  // directed layouts

  task automatic place_host(input int bank, input int slot, input int row, input logic [11:0] vrf,
                            input logic [63:0] prefix, input logic [63:0] iid, inout int keys [$], inout int count,
                            input int error_bits = 0);
    logic [127:0] word;
    word = secded_encode(host_data(pid_of(vrf, prefix), iid, random_nexthop()));
    if (error_bits > 0) word[40] = ~word[40];
    if (error_bits > 1) word[77] = ~word[77];
    raw_write(bank, 2 + slot, row, word);
    if (error_bits < 2) begin
      keys.push_back(add_key(vrf, prefix, iid));
      count++;
    end
  endtask

  task automatic set_count(logic [11:0] vrf, logic [63:0] prefix, int count);
    prefix_view_t pv;
    pv = prefix_view(vrf, prefix);
    raw_write(pv.bank, pv.way, pv.row[pv.way], secded_encode(prefix_data(vrf, prefix, 16'(count))));
  endtask

  // a bank layout in which the new key has exactly one cuckoo path, of the given length. Four hosts that share both
  // rows (200, 201) fill two buckets that lead nowhere, every bucket of the chain holds one chain entry and one entry
  // whose other bucket is one of those two, and the last bucket has one free slot. entry j of the chain may be given
  // one or two bit errors.
  task automatic build_chain(input logic [11:0] vrf, input int bank, input int length, output logic [63:0] prefix,
                             output logic [63:0] new_iid, inout int keys [$], input int error_at = 0,
                             input int error_bits = 0);
    int code;
    int count;
    int row [$];
    logic [11:0] pid;
    logic [63:0] iid;
    bit in_a;
    prefix = prefix_at(vrf, bank, 250, 251);
    prefix_insert(vrf, prefix, code, pid);
    if (code != RC_OK) return;
    count = 0;
    for (int k = 0; k < 4; k++) place_host(bank, k, k < 2 ? 200 : 201, vrf, prefix, iid_at(pid, bank, 200, 201), keys, count);
    new_iid = iid_at(pid, bank, 10, 11);
    keys.push_back(add_key(vrf, prefix, new_iid));
    place_host(bank, 1, 10, vrf, prefix, iid_at(pid, bank, 10, 201), keys, count);
    place_host(bank, 2, 11, vrf, prefix, iid_at(pid, bank, 200, 11), keys, count);
    place_host(bank, 3, 11, vrf, prefix, iid_at(pid, bank, 200, 11), keys, count);
    row.push_back(10);
    for (int j = 1; j <= length; j++) row.push_back(20 + j);
    for (int j = 1; j <= length; j++) begin
      in_a = (j % 2) == 1;
      if (in_a) begin
        iid = iid_at(pid, bank, row[j - 1], row[j]);
        place_host(bank, 0, row[j - 1], vrf, prefix, iid, keys, count, j == error_at ? error_bits : 0);
        if (j > 1) place_host(bank, 1, row[j - 1], vrf, prefix, iid_at(pid, bank, row[j - 1], 201), keys, count);
      end else begin
        iid = iid_at(pid, bank, row[j], row[j - 1]);
        place_host(bank, 2, row[j - 1], vrf, prefix, iid, keys, count, j == error_at ? error_bits : 0);
        place_host(bank, 3, row[j - 1], vrf, prefix, iid_at(pid, bank, 200, row[j - 1]), keys, count);
      end
    end
    if ((length % 2) == 1) place_host(bank, 3, row[length], vrf, prefix, iid_at(pid, bank, 200, row[length]), keys, count);
    else place_host(bank, 1, row[length], vrf, prefix, iid_at(pid, bank, row[length], 201), keys, count);
    set_count(vrf, prefix, count);
  endtask

  // reads words back into the mirror after an interrupted command, checking each against the old mirror or the new value
  task automatic resync_word(input int bank, input int sram, input int row, output logic [127:0] word);
    logic [1:0] flags;
    raw_read(bank, sram, row, word, flags);
    mirror_set(bank, sram, row, word);
  endtask

  // workload

  bit updater_running = 0;
  bit updater_idle = 1;
  int update_count = 0;

  task automatic update_loop(int keys [$]);
    int code;
    int id;
    updater_idle = 0;
    while (updater_running) begin
      id = keys[$urandom_range(keys.size() - 1)];
      host_command(OP_NEXTHOP_UPDATE, key_vrf[id], key_prefix[id], key_iid[id], random_nexthop(), code);
      check_code("NEXTHOP_UPDATE", code, RC_OK);
      update_count++;
    end
    updater_idle = 1;
  endtask

  // The Colugo-FIB Specification, section Throughput, holds 1.8 lookups a cycle while no eastern bank (2, 3, 6, 7)
  // takes more than 1.4 times the mean share of the prefix probes or of the host probes. Lookups draw keys evenly,
  // so each key adds one probe of each class: its prefix's bank and its host's bank. This prints the table's most
  // loaded eastern bank of each class, in multiples of the mean share, and whether the table lies inside that bound.
  function automatic void note_east_shares(int keys [$]);
    int prefix_count [NUM_BANKS];
    int host_count [NUM_BANKS];
    int worst_bank = -1;
    real worst = 0.0;
    real share;
    string worst_class = "";
    foreach (prefix_count[bank]) begin
      prefix_count[bank] = 0;
      host_count[bank] = 0;
    end
    foreach (keys[i]) begin
      prefix_count[prefix_view(key_vrf[keys[i]], key_prefix[keys[i]]).bank]++;
      host_count[host_view(pid_of(key_vrf[keys[i]], key_prefix[keys[i]]), key_iid[keys[i]]).bank]++;
    end
    foreach (prefix_count[bank]) begin
      if (bank % 4 < 2 || keys.size() == 0) continue;
      share = real'(prefix_count[bank]) * NUM_BANKS / keys.size();
      if (share > worst) begin
        worst = share;
        worst_bank = bank;
        worst_class = "prefix";
      end
      share = real'(host_count[bank]) * NUM_BANKS / keys.size();
      if (share > worst) begin
        worst = share;
        worst_bank = bank;
        worst_class = "host";
      end
    end
    note($sformatf("most loaded eastern bank: %0d with %.2f times the mean share of the %s probes (%s the bound of 1.4)",
                   worst_bank, worst, worst_class, worst > 1.4 ? "over" : "inside"));
    for (int bank = 0; bank < NUM_BANKS; bank++)
      note($sformatf("bank %0d: %0d prefix probes, %0d host probes of %0d keys", bank, prefix_count[bank],
                     host_count[bank], keys.size()));
  endfunction

  task automatic run_workload();
    int keys [$];
    longint first;
    longint counted;
    longint window_start;
    int window;
    real rate;
    watchdog_limit = 800000;
    start_run();
    populate(170, 6, keys);
    note($sformatf("table holds %0d prefixes and %0d hosts", table_prefix.size(), keys.size()));
    note_east_shares(keys);
    check_first_ties();
    check_lookups(keys, 200, "after the fill");
    random_keys = keys;
    updater_running = 1;
    fork
      update_loop(keys);
    join_none
    sender_random = '{1'b1, 1'b1};
    wait_cycles(400);
    first = responses;
    window_start = cycle;
    window = 4000;
    wait_cycles(window);
    counted = responses - first;
    rate = real'(counted) / real'(cycle - window_start);
    updater_running = 0;
    wait (updater_idle);
    drain_all_answered("workload");
    $display("FIGURE lookups_per_cycle %.3f", rate);
    note($sformatf("%0d lookups in %0d cycles, %0d next hop updates during the run", counted, cycle - window_start, update_count));
    expect_reg(REG_ECC_CORRECTED, 0);
    expect_reg(REG_ECC_UNCORRECTABLE, 0);
    expect_reg(REG_LOOKUP_ERROR, 0);
    if (hits == 0) fail("no lookup hit");
    if (rate < 1.8) fail($sformatf("sustained rate %.3f lookups per cycle, below 1.8", rate));

    // the partition under stress, after the measured window
    sort_keys(keys);
    check_tie_order();
    check_host_turn();
    check_hot_banks(keys);
    check_response_burst(keys);
    check_held_return_buffer(keys, 2, 32);
    check_full_return_buffer(2);
    check_ecc_sweep();
  endtask

  // unloaded latency

  task automatic run_unloaded();
    int code;
    int id;
    int expected;
    int prefix_bank;
    logic [11:0] vrf;
    logic [11:0] pid;
    logic [63:0] prefix;
    logic [63:0] iid;
    host_view_t hv;
    int hit_latency [8];
    watchdog_limit = 300000;
    start_run();
    vrf = 12'h05A;
    for (int pb = 0; pb < 8; pb++) begin
      do begin
        prefix = prefix_in_bank(vrf, pb);
        prefix_insert(vrf, prefix, code, pid);
      end while (code != RC_OK);
      for (int hb = 0; hb < 8; hb++) begin
        do begin
          iid = iid_in_bank(pid, hb);
          hv = host_view(pid, iid);
        end while (hv.lowest_free < 0);
        id = add_key(vrf, prefix, iid);
        host_insert(vrf, prefix, iid, random_nexthop());
        expected = 19 + 2 * (pb / 2 % 2) + 2 * (hb / 2 % 2);
        lookup_and_wait(id, hb % 2);
        if (last_latency != expected)
          fail($sformatf("lookup through prefix bank %0d and host bank %0d: latency %0d, expected %0d", pb, hb, last_latency, expected));
        if (hb == pb) hit_latency[pb] = last_latency;
      end
      id = add_key(vrf, prefix, iid_in_bank(pid, (pb + 3) % 8));
      lookup_and_wait(id, 1);
      expected = 19 + 2 * (pb / 2 % 2) + 2 * ((pb + 3) % 8 / 2 % 2);
      if (last_latency != expected) fail($sformatf("host miss through banks %0d and %0d: latency %0d, expected %0d", pb, (pb + 3) % 8, last_latency, expected));
      id = add_key(vrf, prefix_in_bank(vrf, pb), random64());
      lookup_and_wait(id, 0);
      if (last_latency >= hit_latency[pb] || last_latency > 24)
        fail($sformatf("prefix miss in bank %0d: latency %0d, a hit takes %0d", pb, last_latency, hit_latency[pb]));
      note($sformatf("prefix bank %0d: hit %0d cycles, prefix miss %0d cycles", pb, hit_latency[pb], last_latency));
    end
    drain_all_answered("unloaded");
    $display("FIGURE unloaded_latency_cycles %0d", max_latency);
    if (max_latency > 24) fail($sformatf("unloaded latency %0d, above 24", max_latency));
  endtask

  // commands

  task automatic expect_response(string what, logic [1:0] response, logic [1:0] expected);
    if (response != expected) fail($sformatf("%s answered %0d, expected %0d", what, response, expected));
  endtask

  task automatic read_word_command(input int opcode, input int bank, input int sram, input int row,
                                   output logic [127:0] word, output logic [1:0] flags);
    int code;
    logic [31:0] data;
    write_reg(REG_LOCATION, location(bank, sram, row));
    run_command(opcode, code);
    check_code(opcode == OP_READ ? "READ" : "RAW_READ", code, RC_OK);
    for (int i = 0; i < 4; i++) begin
      read_reg(REG_DATA0 + 16'(4 * i), data);
      word[32 * i +: 32] = data;
    end
    read_reg(REG_READ_FLAGS, data);
    flags = data[1:0];
    if (data[31:2] != 0) fail($sformatf("READ_FLAGS reads %08h", data));
  endtask

  task automatic check_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [15:0] unmapped [4] = '{16'h002C, 16'h0058, 16'h0100, 16'hFFFC};
    write_reg(REG_KEY_PREFIX_LOW, 32'h1234_5678);
    axi_write(REG_KEY_PREFIX_LOW, 32'hAABB_CCDD, response, 4'b0010, 1);
    expect_response("partial write", response, RESP_OKAY);
    expect_reg(REG_KEY_PREFIX_LOW, 32'h1234_CC78);
    axi_write(REG_KEY_PREFIX_LOW, 32'h99AA_BBCC, response, 4'b1001, 2);
    expect_reg(REG_KEY_PREFIX_LOW, 32'h9934_CCCC);
    write_reg(REG_KEY_PREFIX_HIGH, 32'hFEDC_BA98);
    write_reg(REG_KEY_IID_LOW, 32'h0F1E_2D3C);
    write_reg(REG_KEY_IID_HIGH, 32'h8001_0002);
    write_reg(REG_KEY_VRF, 32'hFFFF_FFFF);
    write_reg(REG_NEXTHOP, 32'hFFFF_FFFF);
    write_reg(REG_LOCATION, 32'hFFFF_FFFF);
    for (int i = 0; i < 4; i++) write_reg(REG_DATA0 + 16'(4 * i), 32'hA5A5_0000 + 32'(i * 32'h1111));
    expect_reg(REG_KEY_PREFIX_HIGH, 32'hFEDC_BA98);
    expect_reg(REG_KEY_IID_LOW, 32'h0F1E_2D3C);
    expect_reg(REG_KEY_IID_HIGH, 32'h8001_0002);
    expect_reg(REG_KEY_VRF, 32'h0000_0FFF);
    expect_reg(REG_NEXTHOP, 32'h0003_FFFF);
    expect_reg(REG_LOCATION, 32'h0000_3FFF);
    for (int i = 0; i < 4; i++) expect_reg(REG_DATA0 + 16'(4 * i), 32'hA5A5_0000 + 32'(i * 32'h1111));
    axi_read(REG_KEY_VRF + 16'd3, data, response);
    if (response != RESP_OKAY || data != 32'h0000_0FFF)
      fail($sformatf("read of 0x13 (KEY_VRF, address bits 1:0 ignored) answered %0d with %08h", response, data));
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, response);
      expect_response($sformatf("read of unmapped %04h", unmapped[i]), response, RESP_SLVERR);
      if (data != 0) fail($sformatf("read of unmapped %04h returned %08h", unmapped[i], data));
      axi_write(unmapped[i], 32'hFFFF_FFFF, response);
      expect_response($sformatf("write of unmapped %04h", unmapped[i]), response, RESP_SLVERR);
    end
    read_reg(REG_STATUS, data);
    axi_write(REG_STATUS, 32'hFFFF_FFFF, response);
    expect_response("write of STATUS", response, RESP_OKAY);
    expect_reg(REG_STATUS, data);
    axi_write(REG_INFO, 32'h0, response);
    expect_response("write of INFO", response, RESP_OKAY);
    expect_reg(REG_INFO, {16'd0, 8'd8, 4'(RETURN_DEPTH), 4'(PROBE_DEPTH)});
    expect_reg(REG_COMMAND, OP_CLEAR_TABLE);
    foreach (unmapped[i]) begin
      int opcode;
      opcode = i == 0 ? 0 : (i == 1 ? 10 : (i == 2 ? 11 : 15));
      axi_write(REG_COMMAND, 32'(opcode), response);
      expect_response($sformatf("COMMAND %0d", opcode), response, RESP_SLVERR);
    end
    axi_write(REG_COMMAND, OP_CLEAR_TABLE, response, 4'b1110);
    expect_response("COMMAND without strobe 0", response, RESP_OKAY);
    read_reg(REG_STATUS, data);
    if (data[0] || int'(data[23:16]) != seq_expected) fail($sformatf("a refused COMMAND write started something: STATUS %08h", data));
    expect_reg(REG_COMMAND, OP_CLEAR_TABLE);
    forget_shadows();
  endtask

  task automatic run_commands();
    int code;
    int keys [$];
    int count;
    logic [11:0] vrf;
    logic [11:0] pid;
    logic [63:0] p [8];
    logic [63:0] iid;
    logic [63:0] xs [6];
    logic [63:0] chain_iid;
    logic [127:0] word;
    logic [127:0] read_back;
    logic [1:0] flags;
    host_view_t hv;
    prefix_view_t pv;
    watchdog_limit = 400000;
    start_run();
    check_registers();

    // prefix table: hit, re-insert, second way, FULL, delete, reuse of the way
    vrf = 12'h0AB;
    for (int i = 0; i < 3; i++) p[i] = prefix_at(vrf, 2, 10, 20);
    prefix_insert(vrf, p[0], code, pid);
    check_code("first prefix", code, RC_OK);
    prefix_insert(vrf, p[0], code, pid);
    prefix_insert(vrf, p[1], code, pid);
    prefix_insert(vrf, p[2], code, pid);
    check_code("third prefix of one set", code, RC_FULL);
    prefix_delete(vrf, p[1], code);
    check_code("delete", code, RC_OK);
    prefix_delete(vrf, p[1], code);
    check_code("second delete", code, RC_NOT_FOUND);
    prefix_insert(vrf, p[2], code, pid);
    check_code("insert into the freed way", code, RC_OK);
    check_word(2, 0, 10, "prefix way 0");
    check_word(2, 1, 20, "prefix way 1");

    // one host through its life
    pid = pid_of(vrf, p[0]);
    iid = easy_iid(pid);
    keys.push_back(add_key(vrf, p[0], iid));
    keys.push_back(add_key(vrf, p[2], iid));
    host_insert(vrf, p[0], iid, 18'h11111);
    check_word(2, 0, 10, "count after the insert");
    host_insert(vrf, p[0], iid, 18'h22222);
    check_word(2, 0, 10, "count after the rewrite");
    host_command(OP_NEXTHOP_UPDATE, vrf, p[0], iid, 18'h33333, code);
    check_code("NEXTHOP_UPDATE", code, RC_OK);
    hv = host_view(pid, iid);
    check_word(hv.bank, 2 + hv.lowest_match, hv.row[hv.lowest_match], "host after the update");
    check_all_keys(keys, "single host");
    host_command(OP_NEXTHOP_UPDATE, vrf, p[0], random64(), 18'h1, code);
    check_code("NEXTHOP_UPDATE of a missing host", code, RC_NOT_FOUND);
    host_command(OP_HOST_DELETE, vrf, p[0], random64(), 18'h1, code);
    check_code("HOST_DELETE of a missing host", code, RC_NOT_FOUND);
    p[3] = random64();
    host_command(OP_HOST_INSERT, vrf, p[3], iid, 18'h1, code);
    check_code("HOST_INSERT without a prefix", code, RC_NO_PREFIX);
    host_command(OP_HOST_DELETE, vrf, p[3], iid, 18'h1, code);
    check_code("HOST_DELETE without a prefix", code, RC_NO_PREFIX);
    host_command(OP_NEXTHOP_UPDATE, vrf, p[3], iid, 18'h1, code);
    check_code("NEXTHOP_UPDATE without a prefix", code, RC_NO_PREFIX);
    prefix_delete(vrf, p[0], code);
    check_code("delete of a prefix in use", code, RC_IN_USE);
    host_command(OP_HOST_DELETE, vrf, p[0], iid, 18'h0, code);
    check_code("HOST_DELETE", code, RC_OK);
    check_word(2, 0, 10, "count after the delete");
    check_word(hv.bank, 2 + hv.lowest_match, hv.row[hv.lowest_match], "host after the delete");
    prefix_delete(vrf, p[0], code);
    check_code("delete of the emptied prefix", code, RC_OK);
    check_word(2, 0, 10, "deleted prefix");
    check_all_keys(keys, "after the deletes");

    // lowest free slot, a full set of buckets, reuse of a freed slot
    p[4] = prefix_at(vrf, 5, 30, 31);
    prefix_insert(vrf, p[4], code, pid);
    for (int i = 0; i < 6; i++) begin
      xs[i] = iid_at(pid, 6, 50, 60);
      keys.push_back(add_key(vrf, p[4], xs[i]));
    end
    for (int i = 0; i < 4; i++) host_insert(vrf, p[4], xs[i], random_nexthop());
    host_insert(vrf, p[4], xs[4], random_nexthop(), RC_FULL);
    host_command(OP_HOST_DELETE, vrf, p[4], xs[1], 18'h0, code);
    host_insert(vrf, p[4], xs[4], random_nexthop());
    check_word(5, 0, 30, "count of a full set");
    check_all_keys(keys, "full buckets");

    // count limit
    p[5] = prefix_at(vrf, 7, 40, 41);
    prefix_insert(vrf, p[5], code, pid);
    iid = easy_iid(pid);
    keys.push_back(add_key(vrf, p[5], iid));
    host_insert(vrf, p[5], iid, random_nexthop());
    set_count(vrf, p[5], 65535);
    xs[5] = easy_iid(pid);
    keys.push_back(add_key(vrf, p[5], xs[5]));
    host_insert(vrf, p[5], xs[5], random_nexthop(), RC_COUNT_LIMIT);
    host_insert(vrf, p[5], iid, random_nexthop());
    check_word(7, 0, 40, "count at the limit after a rewrite");
    host_command(OP_HOST_DELETE, vrf, p[5], iid, 18'h0, code);
    host_insert(vrf, p[5], xs[5], random_nexthop());
    check_word(7, 0, 40, "count back at the limit");
    check_all_keys(keys, "count limit");

    // diagnostic access
    word = secded_encode({$urandom, $urandom, $urandom, $urandom});
    word[17] = ~word[17];
    raw_write(4, 3, 99, word);
    read_word_command(OP_READ, 4, 3, 99, read_back, flags);
    if (read_back != secded_decode(word).word || flags != 2'b01) fail($sformatf("READ of a corrected word gave %032h flags %0b", read_back, flags));
    read_word_command(OP_RAW_READ, 4, 3, 99, read_back, flags);
    if (read_back != word || flags != 2'b01) fail($sformatf("RAW_READ of a corrected word gave %032h flags %0b", read_back, flags));
    word[90] = ~word[90];
    raw_write(4, 3, 99, word);
    read_word_command(OP_READ, 4, 3, 99, read_back, flags);
    if (read_back != word || flags != 2'b10) fail($sformatf("READ of an uncorrectable word gave %032h flags %0b", read_back, flags));
    raw_write(4, 3, 99, secded_encode(120'd0));
    read_word_command(OP_READ, 4, 3, 99, read_back, flags);
    if (read_back != 0 || flags != 2'b00) fail($sformatf("READ of a clean word gave %032h flags %0b", read_back, flags));
    for (int i = 0; i < 4; i++) write_reg(REG_DATA0 + 16'(4 * i), 32'hFFFF_FFFF);
    write_reg(REG_LOCATION, location(4, 6, 99));
    run_command(OP_RAW_WRITE, code);
    check_code("RAW_WRITE to SRAM 6", code, RC_OK);
    read_word_command(OP_RAW_READ, 4, 7, 99, read_back, flags);
    if (read_back != 0 || flags != 0) fail("RAW_READ of SRAM 7 did not load zeros");
    for (int sram = 0; sram < 6; sram++) check_word(4, sram, 99, "row beside the write to SRAM 6");

    // a host left in two slots by an interrupted move
    p[6] = prefix_at(vrf, 0, 60, 61);
    prefix_insert(vrf, p[6], code, pid);
    iid = iid_at(pid, 1, 70, 71);
    keys.push_back(add_key(vrf, p[6], iid));
    for (int round = 0; round < 3; round++) begin
      word = secded_encode(host_data(pid, iid, 18'h0AAAA + 18'(round)));
      raw_write(1, 3, 70, word);
      raw_write(1, 5, 71, word);
      set_count(vrf, p[6], 1);
      check_all_keys(keys, "duplicated host");
      if (round == 0) host_command(OP_NEXTHOP_UPDATE, vrf, p[6], iid, 18'h0BBBB, code);
      if (round == 1) host_command(OP_HOST_INSERT, vrf, p[6], iid, 18'h0CCCC, code);
      if (round == 2) host_command(OP_HOST_DELETE, vrf, p[6], iid, 18'h0, code);
      check_code("command on a duplicated host", code, RC_OK);
      check_word(1, 3, 70, "lower copy");
      check_word(1, 5, 71, "upper copy");
      check_word(0, 0, 60, "count of the duplicated host");
    end

    // cuckoo moves: three, eight (the most) and nine (refused)
    build_chain(12'h0C1, 3, 3, p[7], chain_iid, keys);
    random_keys = keys;
    sender_random = '{1'b1, 1'b1};
    host_insert(12'h0C1, p[7], chain_iid, random_nexthop());
    if (last_moves != 3) fail($sformatf("insert needed 3 moves, made %0d", last_moves));
    drain_all_answered("three moves");
    build_chain(12'h0C2, 1, 8, p[7], chain_iid, keys);
    random_keys = keys;
    sender_random = '{1'b1, 1'b1};
    host_insert(12'h0C2, p[7], chain_iid, random_nexthop());
    if (last_moves != 8) fail($sformatf("insert needed 8 moves, made %0d", last_moves));
    drain_all_answered("eight moves");
    build_chain(12'h0C3, 6, 9, p[7], chain_iid, keys);
    pv = prefix_view(12'h0C3, p[7]);
    host_insert(12'h0C3, p[7], chain_iid, random_nexthop(), RC_FULL);
    check_word(6, pv.way, pv.row[pv.way], "count after a refused insert");
    for (int j = 0; j <= 9; j++) check_word(6, (j % 2) == 0 ? 2 : 4, j == 0 ? 10 : 20 + j, "chain after a refused insert");

    // an entry outside its own buckets is never moved, though its hash points at a free slot of this bank. The
    // other three slots lead only into two full buckets, so the insert must be refused.
    vrf = 12'h0C4;
    p[7] = prefix_at(vrf, 7, 236, 237);
    prefix_insert(vrf, p[7], code, pid);
    count = 0;
    for (int k = 0; k < 4; k++) place_host(7, k, k < 2 ? 230 : 231, vrf, p[7], iid_at(pid, 7, 230, 231), keys, count);
    place_host(7, 1, 232, vrf, p[7], iid_at(pid, 7, 232, 231), keys, count);
    for (int k = 2; k < 4; k++) place_host(7, k, 233, vrf, p[7], iid_at(pid, 7, 230, 233), keys, count);
    raw_write(7, 2, 232, secded_encode(host_data(pid, iid_at(pid, 6, 150, 234), random_nexthop())));
    set_count(vrf, p[7], count);
    chain_iid = iid_at(pid, 7, 232, 233);
    keys.push_back(add_key(vrf, p[7], chain_iid));
    host_insert(vrf, p[7], chain_iid, random_nexthop(), RC_FULL);
    check_word(7, 2, 232, "entry outside its buckets");
    check_word(7, 4, 234, "free slot named by the hash of an entry outside its buckets");
    check_all_keys(keys, "after the moves");

    check_reference_count(keys);
    check_duplicated_host(keys);
    check_duplicated_by_reset(keys);
    check_all_keys(keys, "after the count and duplicate cases");
  endtask

  // ECC

  int ecc_ce_expected = 0;
  int ecc_ue_expected = 0;
  logic [13:0] ecc_location_expected = '0;

  function automatic void count_read(int bank, int srams [$], int rows [$]);
    bit ce;
    bit ue;
    ce = 0;
    ue = 0;
    foreach (srams[i]) begin
      if (mirror.ce[word_index(bank, srams[i], rows[i])]) ce = 1;
      if (mirror.ue[word_index(bank, srams[i], rows[i])] && !ue) begin
        ue = 1;
        ecc_location_expected = 14'(location(bank, srams[i], rows[i]));
      end
    end
    if (ce) ecc_ce_expected++;
    if (ue) ecc_ue_expected++;
  endfunction

  function automatic void count_probe_errors(int id);
    prefix_view_t pv;
    logic [18:0] h;
    pv = prefix_view(key_vrf[id], key_prefix[id]);
    count_read(pv.bank, '{0, 1}, '{pv.row[0], pv.row[1]});
    if (!pv.found) return;
    h = tb_host_hash(pv.pid, key_iid[id]);
    count_read(int'(h[2:0]), '{2, 3, 4, 5}, '{int'(h[10:3]), int'(h[10:3]), int'(h[18:11]), int'(h[18:11])});
  endfunction

  task automatic counted_lookups(int keys [$], string where);
    foreach (keys[i]) begin
      count_probe_errors(keys[i]);
      lookup_and_wait(keys[i], i % 2);
    end
    note($sformatf("%s: %0d corrected and %0d uncorrectable bank-cycles expected", where, ecc_ce_expected, ecc_ue_expected));
    expect_reg(REG_ECC_CORRECTED, ecc_ce_expected);
    expect_reg(REG_ECC_UNCORRECTABLE, ecc_ue_expected);
    if (ecc_ue_expected > 0) expect_reg(REG_ECC_LOCATION, ecc_location_expected);
  endtask

  task automatic flip_bits(int bank, int sram, int row, int first, int second = -1);
    logic [127:0] word;
    word = secded_decode(mirror.word[word_index(bank, sram, row)]).word;
    word[first] = ~word[first];
    if (second >= 0) word[second] = ~word[second];
    raw_write(bank, sram, row, word);
  endtask

  task automatic run_ecc();
    int code;
    int keys [$];
    int chain_keys [$];
    logic [11:0] vrf;
    logic [11:0] pid;
    logic [63:0] prefix;
    logic [63:0] chain_prefix;
    logic [63:0] chain_iid;
    logic [63:0] iids [3];
    logic [127:0] word;
    logic [1:0] flags;
    logic [1:0] response;
    prefix_view_t pv;
    watchdog_limit = 300000;
    start_run();
    expect_reg(REG_ECC_CORRECTED, 0);
    expect_reg(REG_ECC_UNCORRECTABLE, 0);
    vrf = 12'h0E1;
    prefix = prefix_at(vrf, 1, 60, 61);
    prefix_insert(vrf, prefix, code, pid);
    for (int i = 0; i < 3; i++) iids[i] = iid_at(pid, 2, 70, 71);
    for (int i = 0; i < 2; i++) begin
      keys.push_back(add_key(vrf, prefix, iids[i]));
      host_insert(vrf, prefix, iids[i], random_nexthop());
    end
    keys.push_back(add_key(vrf, prefix, iids[2]));
    expect_reg(REG_ECC_CORRECTED, 0);
    counted_lookups(keys, "clean table");

    // single errors still hit and are counted once per read
    flip_bits(1, 0, 60, 5);
    counted_lookups(keys, "corrected prefix");
    flip_bits(2, 2, 70, 100);
    counted_lookups(keys, "corrected host");
    flip_bits(2, 5, 71, 0);
    counted_lookups(keys, "corrected parity bit in an empty slot");
    axi_write(REG_ECC_CORRECTED, 32'h0, response, 4'b0000);
    expect_response("counter clear", response, RESP_OKAY);
    ecc_ce_expected = 0;
    expect_reg(REG_ECC_CORRECTED, 0);

    // a double error hides the host and is counted with its location
    flip_bits(2, 2, 70, 101, 3);
    counted_lookups(keys, "uncorrectable host");
    host_command(OP_HOST_INSERT, vrf, prefix, iids[2], random_nexthop(), code);
    host_command(OP_NEXTHOP_UPDATE, vrf, prefix, iids[1], random_nexthop(), code);
    host_command(OP_HOST_DELETE, vrf, prefix, iids[1], 18'h0, code);
    host_command(OP_HOST_INSERT, vrf, prefix, iids[0], random_nexthop(), code);
    check_word(1, 0, 60, "count after refused host commands");
    check_word(2, 3, 70, "host beside an uncorrectable slot");
    read_word_command(OP_READ, 2, 2, 70, word, flags);
    if (word != mirror.word[word_index(2, 2, 70)] || flags != 2'b10) fail("READ of an uncorrectable host slot");
    raw_write(2, 2, 70, secded_encode(host_data(pid, iids[0], 18'h12345)));
    counted_lookups(keys, "repaired host");

    // an uncorrectable word in the other prefix way stops every command on the set, but not the lookups
    flip_bits(1, 1, 61, 7, 9);
    counted_lookups(keys, "uncorrectable prefix way 1");
    prefix_insert(vrf, prefix, code, pid);
    prefix_delete(vrf, prefix, code);
    host_command(OP_HOST_INSERT, vrf, prefix, iids[2], random_nexthop(), code);
    host_command(OP_NEXTHOP_UPDATE, vrf, prefix, iids[0], random_nexthop(), code);
    raw_write(1, 1, 61, '0);

    // the count is written back clean by a read-modify-write of a corrected entry
    host_insert(vrf, prefix, iids[2], random_nexthop());
    check_word(1, 0, 60, "count written over a corrected entry");
    counted_lookups(keys, "after the count update");

    // an uncorrectable prefix entry hides its hosts and stops host commands
    flip_bits(1, 0, 60, 30, 31);
    counted_lookups(keys, "uncorrectable prefix");
    host_command(OP_HOST_DELETE, vrf, prefix, iids[2], 18'h0, code);
    prefix_insert(vrf, prefix, code, pid);
    set_count(vrf, prefix, 3);
    counted_lookups(keys, "repaired prefix");

    // moves: a corrected entry moves, an uncorrectable word on the only path refuses the insert
    build_chain(12'h0E2, 7, 3, chain_prefix, chain_iid, chain_keys, 2, 1);
    host_insert(12'h0E2, chain_prefix, chain_iid, random_nexthop());
    build_chain(12'h0E3, 5, 3, chain_prefix, chain_iid, chain_keys, 3, 2);
    pv = prefix_view(12'h0E3, chain_prefix);
    host_insert(12'h0E3, chain_prefix, chain_iid, random_nexthop(), RC_UNCORRECTABLE);
    check_error_location("path search", 5, 2, 22);
    check_word(5, pv.way, pv.row[pv.way], "count after an insert refused on the path");
    for (int j = 0; j <= 3; j++) check_word(5, (j % 2) == 0 ? 2 : 4, j == 0 ? 10 : 20 + j, "chain after a refused insert");
    check_all_keys(chain_keys, "chains with errors");
    axi_write(REG_ECC_UNCORRECTABLE, 32'hFFFF_FFFF, response, 4'b0000);
    ecc_ue_expected = 0;
    ecc_ce_expected = 0;
    axi_write(REG_ECC_CORRECTED, 32'h0, response);
    counted_lookups(keys, "after the clears");
    check_counter_range();
  endtask

  // ECC_CORRECTED and ECC_UNCORRECTABLE through their upper half and into saturation at 65,535. Four hosts, each
  // under a prefix of its own, have their prefixes in banks 0 to 3 and their buckets in banks 4 to 7, so that no bank
  // serves a prefix read and a host read with errors in one cycle, which would count once. Each of these reads holds
  // a corrected word (the entry that hits) and an uncorrectable one (the other prefix way, or an empty slot of the
  // bucket), so a lookup adds 2 to each counter. Both lanes send all the time, each through the four hosts in turn.
  task automatic check_counter_range();
    // per lane: 36,000 of each after the first step (bit 15 set, below saturation), 68,000 after the second
    int lookups_per_step [2] = '{9000, 8000};
    int code;
    int ids [4];
    int ue_location [$];
    logic [11:0] vrf;
    logic [11:0] pid;
    logic [63:0] prefix;
    logic [63:0] iid;
    logic [31:0] location_read;
    prefix_view_t pv;
    host_view_t hv;
    for (int k = 0; k < 4; k++) begin
      vrf = 12'h0E4 + 12'(k);
      prefix = prefix_at(vrf, k, 90, 91);
      prefix_insert(vrf, prefix, code, pid);
      check_code("PREFIX_INSERT for the counter range", code, RC_OK);
      iid = iid_at(pid, k + 4, 100, 101);
      host_insert(vrf, prefix, iid, random_nexthop());
      ids[k] = add_key(vrf, prefix, iid);
      pv = prefix_view(vrf, prefix);
      hv = host_view(pid, iid);
      if (!pv.found || hv.lowest_match != 0) begin
        fail($sformatf("counter range: host %0d not in slot 0 of its bucket", k));
        return;
      end
      flip_bits(pv.bank, pv.way, pv.row[pv.way], 5);
      flip_bits(pv.bank, 1 - pv.way, pv.row[1 - pv.way], 7, 9);
      flip_bits(hv.bank, 2, hv.row[0], 100);
      flip_bits(hv.bank, 4, hv.row[2], 0, 6);
      ue_location.push_back(int'(location(pv.bank, 1 - pv.way, pv.row[1 - pv.way])));
      ue_location.push_back(int'(location(hv.bank, 4, hv.row[2])));
    end
    write_reg(REG_ECC_CORRECTED, 32'h0);
    write_reg(REG_ECC_UNCORRECTABLE, 32'h0);
    ecc_ce_expected = 0;
    ecc_ue_expected = 0;
    foreach (lookups_per_step[step]) begin
      for (int i = 0; i < lookups_per_step[step]; i++) begin
        for (int lane = 0; lane < 2; lane++) begin
          count_probe_errors(ids[(i + 2 * lane) % 4]);
          send_one(lane, ids[(i + 2 * lane) % 4]);
        end
      end
      drain_all_answered($sformatf("counter range step %0d", step));
      note($sformatf("counter range step %0d: %0d corrected and %0d uncorrectable bank-cycles counted by the bench",
                     step, ecc_ce_expected, ecc_ue_expected));
      expect_reg(REG_ECC_CORRECTED, ecc_ce_expected > 65535 ? 65535 : ecc_ce_expected);
      expect_reg(REG_ECC_UNCORRECTABLE, ecc_ue_expected > 65535 ? 65535 : ecc_ue_expected);
      read_reg(REG_ECC_LOCATION, location_read);
      if (!(int'(location_read) inside {ue_location}))
        fail($sformatf("counter range step %0d: ECC_LOCATION reads %08h, not one of the uncorrectable words", step,
                       location_read));
    end
  endtask


  // partitions in place

  // the first tie between a bank's two prefix queues after reset goes to lane 0. Both lanes send a prefix miss to
  // the bank in one cycle, and the misses answer in the order in which the bank read them.
  task automatic check_first_ties();
    int pair [2];
    logic [11:0] vrf;
    vrf = 12'hF1F;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int lane = 0; lane < 2; lane++) pair[lane] = add_key(vrf, prefix_in_bank(vrf, bank), random64());
      @(negedge clk);
      for (int lane = 0; lane < 2; lane++) send_one(lane, pair[lane]);
      drain_all_answered("first tie");
      if (key_answer_cycle[pair[1]] < key_answer_cycle[pair[0]]
          || (key_answer_cycle[pair[1]] == key_answer_cycle[pair[0]] && key_answer_port[pair[1]] < key_answer_port[pair[0]]))
        fail($sformatf("bank %0d served lane 1 before lane 0 at its first tie after reset (answers in cycles %0d and %0d)",
                       bank, key_answer_cycle[pair[0]], key_answer_cycle[pair[1]]));
    end
  endtask

  // pairs of lookups, one on each lane in one cycle, whose probes tie in one bank queue pair in consecutive cycles.
  // Round robin serves the two lanes alternately, so every pair is answered before any lookup of the next pair.
  task automatic check_pair_order(int first [$], int second [$], string where);
    int count;
    longint last;
    longint next;
    count = first.size();
    @(negedge clk);
    for (int i = 0; i < count; i++) begin
      send_one(0, first[i]);
      send_one(1, second[i]);
    end
    drain_all_answered(where);
    for (int i = 0; i + 1 < count; i++) begin
      last = key_answer_cycle[first[i]] > key_answer_cycle[second[i]] ? key_answer_cycle[first[i]] : key_answer_cycle[second[i]];
      next = key_answer_cycle[first[i + 1]] < key_answer_cycle[second[i + 1]] ? key_answer_cycle[first[i + 1]] : key_answer_cycle[second[i + 1]];
      if (next <= last)
        fail($sformatf("%s: pair %0d answered in cycle %0d, before pair %0d was done in cycle %0d", where, i + 1, next, i, last));
    end
  endtask

  // hits sorted by prefix bank and host bank
  int by_banks [NUM_BANKS][NUM_BANKS][$];

  function automatic void sort_keys(int keys [$]);
    prefix_view_t pv;
    logic [18:0] h;
    foreach (keys[i]) begin
      pv = prefix_view(key_vrf[keys[i]], key_prefix[keys[i]]);
      if (!pv.found) continue;
      h = tb_host_hash(pv.pid, key_iid[keys[i]]);
      by_banks[pv.bank][h[2:0]].push_back(keys[i]);
    end
  endfunction

  // two prefix banks on one side of the spine, the first below the second, with hits into the given host bank
  function automatic bit same_side_pair(int host_bank, output int low, output int high);
    for (int east = 0; east < 2; east++) begin
      low = -1;
      high = -1;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (b / 2 % 2 != east || by_banks[b][host_bank].size() == 0) continue;
        if (low < 0) low = b;
        else if (high < 0) high = b;
      end
      if (high >= 0) return 1;
    end
    return 0;
  endfunction

  task automatic check_tie_order();
    int first [$];
    int second [$];
    int pair [2];

    // prefix misses from both lanes into one bank
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      first.delete();
      second.delete();
      for (int i = 0; i < PROBE_DEPTH; i++) begin
        first.push_back(add_key(12'hF3F, prefix_in_bank(12'hF3F, bank), random64()));
        second.push_back(add_key(12'hF3F, prefix_in_bank(12'hF3F, bank), random64()));
      end
      check_pair_order(first, second, $sformatf("prefix ties in bank %0d", bank));
    end

    // hits through two prefix banks of one side, so that both results reach the concentrator together and go to
    // the two host lanes of one host bank
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (!same_side_pair(bank, pair[0], pair[1])) begin
        fail($sformatf("no keys for host ties in bank %0d", bank));
        continue;
      end
      first.delete();
      second.delete();
      for (int i = 0; i < PROBE_DEPTH; i++) begin
        first.push_back(by_banks[pair[0]][bank][i % by_banks[pair[0]][bank].size()]);
        second.push_back(by_banks[pair[1]][bank][i % by_banks[pair[1]][bank].size()]);
      end
      check_pair_order(first, second, $sformatf("host ties in bank %0d", bank));
    end
  endtask

  // a bank's host round robin keeps its turn through cycles without a host probe. The lanes are steered through
  // the prefix concentrator, whose first pick takes slot 0 (host lane 0) and whose round-robin order puts the
  // sources after its previous first pick ahead. A lone result through prefix bank high leaves the order starting
  // above high, so the next pair from banks low and high puts low's result on host lane 0 and high's on host lane 1,
  // and the pair after that puts high's on lane 0.
  task automatic check_host_turn();
    int low;
    int high;
    int other;
    int lone;
    int steer;
    int first;
    int second;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (!same_side_pair(bank, low, high)) begin
        fail($sformatf("no keys for the host turn of bank %0d", bank));
        continue;
      end
      other = -1;
      for (int b = 0; b < NUM_BANKS; b++) if (b != bank && by_banks[low][b].size() > 0 && by_banks[high][b].size() > 0) other = b;
      if (other < 0) begin
        fail($sformatf("no keys for the host turn of bank %0d", bank));
        continue;
      end
      lone = by_banks[high][other][0];
      steer = by_banks[low][other][0];
      first = by_banks[high][bank][0];
      second = by_banks[low][bank][0];

      // lane 1 of the bank alone, then a tie after idle cycles, which lane 0 must win
      send_one(0, lone);
      drain_all_answered("host turn");
      @(negedge clk);
      send_one(0, steer);
      send_one(1, first);
      drain_all_answered("host turn");
      @(negedge clk);
      send_one(0, second);
      send_one(1, first);
      drain_all_answered("host turn");
      if (key_answer_cycle[first] >= key_answer_cycle[second])
        fail($sformatf("host bank %0d: after serving only lane 1 it served lane 1 first at the next tie (answers in cycles %0d and %0d)",
                       bank, key_answer_cycle[first], key_answer_cycle[second]));
    end
  endtask

  // every lookup into one host bank (or two), from both lanes, so that the bank's host queues and their credits
  // run full, then a burst of prefix misses that overtakes the backlog on its way to the response lanes
  task automatic check_hot_banks(int keys [$]);
    int by_bank [NUM_BANKS][$];
    int misses [$];
    prefix_view_t pv;
    logic [18:0] h;
    foreach (keys[i]) begin
      pv = prefix_view(key_vrf[keys[i]], key_prefix[keys[i]]);
      h = tb_host_hash(pv.pid, key_iid[keys[i]]);
      by_bank[h[2:0]].push_back(keys[i]);
    end
    for (int i = 0; i < 32; i++) misses.push_back(add_key(12'hF2F, random64(), random64()));
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int width = 1; width <= 2; width++) begin
        phase_max_latency = 0;
        random_keys = by_bank[bank];
        if (width == 2) foreach (by_bank[bank ^ 1][i]) random_keys.push_back(by_bank[bank ^ 1][i]);
        sender_random = '{1'b1, 1'b1};
        wait_cycles(120);
        random_keys = misses;
        wait_cycles(30);
        drain_all_answered($sformatf("host bank %0d under load", bank));
        note($sformatf("host bank %0d under load, with %0d of its neighbours: longest lookup %0d cycles", bank, width - 1,
                       phase_max_latency));
      end
    end
  endtask

  // hits into every host bank but one, then a short clump into that bank, then prefix misses. The misses reach the
  // response concentrator together with the hits, and the clump's results can fill the bank's host return buffer,
  // whose oldest result must wait there intact.
  task automatic check_response_burst(int keys [$]);
    int by_bank [NUM_BANKS][$];
    int misses [$];
    int target;
    prefix_view_t pv;
    logic [18:0] h;
    foreach (keys[i]) begin
      pv = prefix_view(key_vrf[keys[i]], key_prefix[keys[i]]);
      h = tb_host_hash(pv.pid, key_iid[keys[i]]);
      by_bank[h[2:0]].push_back(keys[i]);
    end
    for (int i = 0; i < 32; i++) misses.push_back(add_key(12'hF4F, random64(), random64()));
    for (int round = 0; round < 64; round++) begin
      target = round % NUM_BANKS;
      random_keys.delete();
      for (int b = 0; b < NUM_BANKS; b++) if (b != target) foreach (by_bank[b][i]) random_keys.push_back(by_bank[b][i]);
      sender_random = '{1'b1, 1'b1};
      wait_cycles(40);
      for (int i = 0; i < 3; i++) begin
        for (int lane = 0; lane < 2; lane++) send_one(lane, by_bank[target][$urandom_range(by_bank[target].size() - 1)]);
      end
      wait_cycles(2);
      random_keys = misses;
      wait_cycles(30);
      drain_all_answered($sformatf("response burst into host bank %0d", target));
    end
  endtask

  // one host return buffer held full. Each round sends hits into every other host bank, then a clump into the
  // target bank, then prefix misses that overtake the backlog and keep the concentrator busy while the clump waits.
  // Two lone lookups into the target bank make its results eight per round, so the buffer is full at the same pointer
  // round after round. Each block of rounds starts with one more lookup, which moves that pointer on by one entry.
  task automatic check_held_return_buffer(int keys [$], int target, int rounds);
    int by_bank [NUM_BANKS][$];
    int misses [$];
    int lone;
    prefix_view_t pv;
    logic [18:0] h;
    foreach (keys[i]) begin
      pv = prefix_view(key_vrf[keys[i]], key_prefix[keys[i]]);
      h = tb_host_hash(pv.pid, key_iid[keys[i]]);
      by_bank[h[2:0]].push_back(keys[i]);
    end
    for (int i = 0; i < 32; i++) misses.push_back(add_key(12'hF6F, random64(), random64()));
    lone = by_bank[target][0];
    for (int block = 0; block < 4; block++) begin
      lookup_and_wait(lone);
      for (int round = 0; round < rounds; round++) begin
        send_one(0, lone);
        send_one(0, lone);
        drain_all_answered($sformatf("lone lookups into host bank %0d", target));
        random_keys.delete();
        for (int b = 0; b < NUM_BANKS; b++) if (b != target) foreach (by_bank[b][i]) random_keys.push_back(by_bank[b][i]);
        sender_random = '{1'b1, 1'b1};
        wait_cycles(40);
        for (int i = 0; i < 3; i++) begin
          for (int lane = 0; lane < 2; lane++) send_one(lane, by_bank[target][$urandom_range(by_bank[target].size() - 1)]);
        end
        wait_cycles(2);
        random_keys = misses;
        wait_cycles(30);
        drain_all_answered($sformatf("host bank %0d held full", target));
      end
    end
  endtask

  // a host return buffer full with its oldest result in entry 3, held there while the bank is out of credits;
  // the prefix misses overtake the hits, so the other sources stay ahead of the target buffer
  task automatic check_full_return_buffer(int target);
    int lane_banks [2][2] = '{'{0, 4}, '{1, 5}};
    int miss [NUM_BANKS];
    int others [$];
    int bank;
    int host_bank;
    for (int b = 0; b < NUM_BANKS; b++) if (b != target) others.push_back(b);
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < 2; k++) begin
        bank = lane_banks[lane][k];
        miss[bank] = add_key(12'hFBF, prefix_in_bank(12'hFBF, bank), random64());
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (by_banks[bank][b].size() == 0) begin
            fail($sformatf("no keys through prefix bank %0d into host bank %0d for the full return buffer", bank, b));
            return;
          end
        end
      end
    end
    for (int offset = 13; offset <= 18; offset++) begin
      for (int round = 0; round < RETURN_DEPTH; round++) begin
        lookup_and_wait(by_banks[0][target][0]);
        @(negedge clk);
        for (int lane = 0; lane < 2; lane++) begin
          for (int i = 0; i < 24; i++) begin
            bank = lane_banks[lane][i % 2];
            host_bank = (i == offset || i == offset + 1) ? target : others[(i + 3 * lane) % others.size()];
            send_one(lane, by_banks[bank][host_bank][$urandom_range(by_banks[bank][host_bank].size() - 1)]);
          end
          for (int i = 0; i < 12; i++) send_one(lane, miss[lane_banks[lane][i % 2]]);
        end
        drain_all_answered($sformatf("host bank %0d full, lookups into it at %0d", target, offset));
      end
    end
  endtask

  function automatic int sweep_row(int bank, int sram);
    case (sram)
      0: return 100 + bank;
      1: return 140 + bank;
      2, 3: return 160 + bank;
      default: return 180 + bank;
    endcase
  endfunction

  function automatic int sweep_bit(int bank, int sram);
    return 1 + (bank * 6 + sram) * 37 % 127;
  endfunction

  // one word with errors in every SRAM of every bank: lookups through it, engine reads of it, and counts rewritten
  // over it, first with a single error and then with a second one
  task automatic check_ecc_sweep();
    int code;
    int all_keys [$];
    int bank_keys [NUM_BANKS][$];
    logic [11:0] vrf;
    logic [11:0] pid;
    logic [63:0] prefixes [NUM_BANKS][2];
    logic [63:0] iid;
    logic [127:0] word;
    logic [127:0] read_back;
    logic [1:0] flags;
    int row;
    vrf = 12'h0E5;
    clear_table();
    write_reg(REG_ECC_CORRECTED, 0);
    write_reg(REG_ECC_UNCORRECTABLE, 0);
    ecc_ce_expected = 0;
    ecc_ue_expected = 0;

    // both prefix ways of each bank, and the four slots of one bucket pair under the way 1 prefix
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      prefixes[bank][0] = prefix_at(vrf, bank, sweep_row(bank, 0), 120 + bank);
      prefixes[bank][1] = prefix_at(vrf, bank, sweep_row(bank, 0), sweep_row(bank, 1));
      for (int way = 0; way < 2; way++) prefix_insert(vrf, prefixes[bank][way], code, pid);
      for (int slot = 0; slot < 4; slot++) begin
        iid = iid_at(pid, bank, sweep_row(bank, 2), sweep_row(bank, 4));
        bank_keys[bank].push_back(add_key(vrf, prefixes[bank][1], iid));
        all_keys.push_back(bank_keys[bank][slot]);
        host_insert(vrf, prefixes[bank][1], iid, random_nexthop());
      end
      set_count(vrf, prefixes[bank][1], 40004);
    end

    // single errors: every lookup hits, each read is counted as corrected, and engine reads return both forms
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int sram = 0; sram < 6; sram++) flip_bits(bank, sram, sweep_row(bank, sram), sweep_bit(bank, sram));
    end
    counted_lookups(all_keys, "single errors in every SRAM");
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int sram = 0; sram < 6; sram++) begin
        row = sweep_row(bank, sram);
        word = mirror.word[word_index(bank, sram, row)];
        read_word_command(OP_READ, bank, sram, row, read_back, flags);
        if (read_back != secded_decode(word).word || flags != 2'b01)
          fail($sformatf("READ of bank %0d SRAM %0d row %0d gave %032h flags %0b, expected %032h flags 01", bank, sram, row,
                         read_back, flags, secded_decode(word).word));
        read_word_command(OP_RAW_READ, bank, sram, row, read_back, flags);
        if (read_back != word || flags != 2'b01)
          fail($sformatf("RAW_READ of bank %0d SRAM %0d row %0d gave %032h flags %0b, expected %032h flags 01", bank, sram,
                         row, read_back, flags, word));
      end
    end

    // a count above 32767 rewritten from a corrected way 1 entry
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      host_command(OP_HOST_DELETE, vrf, prefixes[bank][1], key_iid[bank_keys[bank][3]], 18'h0, code);
      check_code("HOST_DELETE under a corrected prefix", code, RC_OK);
      check_word(bank, 1, sweep_row(bank, 1), "count rewritten over a corrected word");
      check_word(bank, 5, sweep_row(bank, 5), "slot deleted over a corrected word");
    end

    // double errors: first in three host slots, then in prefix way 1. The second bit is never the first one.
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int sram = 2; sram < 5; sram++)
        flip_bits(bank, sram, sweep_row(bank, sram), sweep_bit(bank, sram), sweep_bit(bank, sram) % 126 + 2);
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) counted_lookups(bank_keys[bank], $sformatf("uncorrectable slots in bank %0d", bank));
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      flip_bits(bank, 1, sweep_row(bank, 1), sweep_bit(bank, 1), sweep_bit(bank, 1) % 126 + 2);
      counted_lookups(bank_keys[bank], $sformatf("uncorrectable way 1 in bank %0d", bank));
      host_command(OP_HOST_INSERT, vrf, prefixes[bank][1], random64(), random_nexthop(), code);
      check_code("HOST_INSERT under an uncorrectable prefix", code, RC_UNCORRECTABLE);
    end
  endtask

  // core reset

  // starts HOST_INSERT, resets the core after the given delay, and reads back what the engine left
  task automatic interrupted_insert(input logic [11:0] vrf, input logic [63:0] prefix, input logic [63:0] iid,
                                    input logic [17:0] nexthop, input int delay, output int outcome);
    prefix_view_t pv;
    host_view_t hv;
    prefix_entry_t prior;
    prefix_entry_t after;
    host_entry_t slot_entry;
    logic [127:0] word;
    logic [1:0] response;
    logic [31:0] status;
    longint started;
    bit present;
    hold_answers();
    pv = prefix_view(vrf, prefix);
    hv = host_view(pv.pid, iid);
    prior = pv.data;
    set_key(vrf, prefix, iid, nexthop);
    started = cycle;
    axi_write(REG_COMMAND, OP_HOST_INSERT, response);
    expect_response("HOST_INSERT before the reset", response, RESP_OKAY);
    wait_cycles(delay);
    inside_cycle();
    assert_core_reset(1);
    while (cycle < core_fall_edge + CORE_RESET_STATUS_EDGE) axi_edge();
    read_reg(REG_STATUS, status);
    if (!status[1]) fail($sformatf("STATUS.core_reset not set %0d cycles into the reset", cycle - core_fall_edge));
    if (status[2] && int'(status[11:8]) != OP_HOST_INSERT) fail($sformatf("interrupted command recorded as opcode %0d", status[11:8]));
    wait_cycles(4);
    finish_core_reset();
    read_reg(REG_STATUS, status);
    if (status[0] || status[1] || status[23:16] != 0) fail($sformatf("STATUS after the core reset reads %08h", status));
    resync_word(pv.bank, pv.way, pv.row[pv.way], word);
    after = secded_decode(word).data;
    present = 0;
    for (int slot = 0; slot < 4; slot++) begin
      resync_word(hv.bank, 2 + slot, hv.row[slot], word);
      slot_entry = secded_decode(word).data;
      if (slot_entry.valid && slot_entry.pid == pv.pid && slot_entry.iid == iid) begin
        present = 1;
        if (slot != hv.lowest_free || slot_entry.nexthop != nexthop) fail($sformatf("interrupted insert wrote slot %0d", slot));
      end else if (word != mirror.word[word_index(hv.bank, 2 + slot, hv.row[slot])]) begin
        fail($sformatf("interrupted insert changed slot %0d", slot));
      end
    end
    if (after.count != prior.count && after.count != prior.count + 1)
      fail($sformatf("count %0d after an interrupted insert, was %0d", after.count, prior.count));
    if (present && after.count != prior.count + 1)
      fail($sformatf("host placed with the count left at %0d (too low)", after.count));
    if (!status[2] && !(present && after.count == prior.count + 1))
      fail("a HOST_INSERT that the reset did not interrupt left the table half done");
    outcome = present ? 2 : (after.count != prior.count ? 1 : 0);
    refresh_all(started, cycle);
    release_answers();
  endtask

  task automatic retry_and_delete(logic [11:0] vrf, logic [63:0] prefix, logic [63:0] iid, int live_before);
    prefix_view_t pv;
    prefix_entry_t entry;
    int code;
    host_insert(vrf, prefix, iid, random_nexthop());
    host_command(OP_HOST_DELETE, vrf, prefix, iid, 18'h0, code);
    check_code("delete after the retry", code, RC_OK);
    pv = prefix_view(vrf, prefix);
    entry = pv.data;
    if (entry.count < live_before) fail($sformatf("count %0d below the %0d live hosts", entry.count, live_before));
  endtask

  task automatic run_core_reset();
    int keys [$];
    int code;
    int outcome;
    int id;
    int counts [3] = '{0, 0, 0};
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] response;
    logic [63:0] iid;
    watchdog_limit = 400000;
    start_run();
    populate(12, 6, keys);
    check_core_reset_edge(keys[0]);
    random_keys = keys;
    sender_random = '{1'b1, 1'b1};
    wait_cycles(150);

    // reset in mid-traffic, with AXI traffic going on
    write_reg(REG_KEY_IID_LOW, 32'h0BAD_F00D);
    assert_core_reset(1);
    drive_in_reset = 1;
    write_reg(REG_NEXTHOP, 32'h0001_2345);
    while (cycle < core_fall_edge + CORE_RESET_STATUS_EDGE) axi_edge();
    read_reg(REG_STATUS, status);
    if (status[1:0] != 2'b10 || status[23:16] != 0) fail($sformatf("STATUS in the core reset reads %08h", status));
    run_command(OP_PREFIX_INSERT, code, 0);
    expect_reg(REG_KEY_IID_LOW, 32'h0BAD_F00D);
    expect_reg(REG_NEXTHOP, 32'h0001_2345);
    read_reg(REG_STATUS, status);
    if (status[23:16] != 0 || status[0]) fail("a COMMAND refused in the core reset changed STATUS");
    wait_cycles(20);
    drive_in_reset = 0;

    // the senders use their first credit at once, and a command goes in the first cycle it may
    id = keys[0];
    set_key(key_vrf[id], key_prefix[id], key_iid[id], 18'h2_0202);
    first_send_after_reset = '{-1, -1};
    sender_random = '{1'b1, 1'b1};
    finish_core_reset(1, 0);
    while (cycle < core_pin_rise_cycle + COMMAND_ACCEPT_EDGE - 4) axi_edge();
    host_command(OP_NEXTHOP_UPDATE, key_vrf[id], key_prefix[id], key_iid[id], 18'h2_0202, code);
    check_code("command right after the core reset", code, RC_OK);
    check_credit_return();
    for (int lane = 0; lane < 2; lane++) begin
      if (first_send_after_reset[lane] != core_credit_from + 1)
        fail($sformatf("lane %0d sent its first request in cycle %0d after the first credit", lane,
                       first_send_after_reset[lane] - core_credit_from));
    end
    wait_cycles(200);
    drain_all_answered("after the core reset");
    expect_reg(REG_LOOKUP_ERROR, 0);

    // reset in mid-command, at many points of a HOST_INSERT
    sender_random = '{1'b1, 1'b1};
    for (int delay = 6; delay < 140; delay += 9) begin
      int p;
      logic [11:0] pid;
      p = $urandom_range(table_prefix.size() - 1);
      pid = pid_of(table_vrf[p], table_prefix[p]);
      iid = easy_iid(pid);
      id = add_key(table_vrf[p], table_prefix[p], iid);
      random_keys.push_back(id);
      interrupted_insert(table_vrf[p], table_prefix[p], iid, random_nexthop(), delay, outcome);
      counts[outcome]++;
      sender_random = '{1'b1, 1'b1};
      wait_cycles(60);
      retry_and_delete(table_vrf[p], table_prefix[p], iid, 6);
    end
    note($sformatf("interrupted inserts: %0d before the count, %0d between count and host, %0d after the host",
                   counts[0], counts[1], counts[2]));
    drain_all_answered("after the interrupted inserts");
    check_all_keys(keys, "table after the resets");
    check_broadcast_resets();
  endtask

  // a CLEAR_TABLE started without waiting for it, and its end
  longint clear_started = 0;

  task automatic start_clear_table();
    logic [1:0] response;
    hold_answers();
    clear_started = cycle;
    axi_write(REG_COMMAND, OP_CLEAR_TABLE, response);
    expect_response("CLEAR_TABLE", response, RESP_OKAY);
    seq_expected = (seq_expected + 1) % 256;
  endtask

  task automatic finish_clear_table(string where);
    logic [31:0] status;
    wait_idle(status);
    if (status[7:4] != RC_OK || status[2] || int'(status[11:8]) != OP_CLEAR_TABLE || int'(status[23:16]) != seq_expected)
      fail($sformatf("%s: STATUS after CLEAR_TABLE reads %08h", where, status));
    mirror_clear();
    refresh_all(clear_started, cycle);
    release_answers();
  endtask

  // pairs of prefix misses, one on each lane in one cycle, into two banks on one side of the spine. Both banks see
  // every probe and every broadcast access in the same cycle, so the two lookups of a pair must answer together.
  // With clear set, CLEAR_TABLE starts once the first pairs are queued, so that its first access meets them.
  task automatic check_bank_pairs(int count, string where, bit clear = 0);
    int banks [4][2] = '{'{0, 1}, '{4, 5}, '{2, 3}, '{6, 7}};
    int keys [2][$];
    int compared;
    logic [11:0] vrf;
    vrf = 12'hF5F;
    foreach (banks[g]) begin
      for (int lane = 0; lane < 2; lane++) begin
        keys[lane].delete();
        for (int i = 0; i < 8; i++) keys[lane].push_back(add_key(vrf, prefix_in_bank(vrf, banks[g][lane]), random64()));
        pair_latency[lane].delete();
      end
      pair_watch = 1;
      @(negedge clk);
      for (int i = 0; i < count; i++) begin
        for (int lane = 0; lane < 2; lane++) send_one(lane, keys[lane][i % 8]);
      end
      if (clear && g == 0) begin
        while (cycle < core_pin_rise_cycle + COMMAND_ACCEPT_EDGE) axi_edge();
        start_clear_table();
      end
      drain_all_answered(where);
      pair_watch = 0;
      compared = 0;
      foreach (pair_latency[0][sent]) begin
        if (!pair_latency[1].exists(sent)) continue;
        compared++;
        if (pair_latency[0][sent] != pair_latency[1][sent])
          fail($sformatf("%s: lookups sent in cycle %0d into banks %0d and %0d took %0d and %0d cycles", where, sent,
                         banks[g][0], banks[g][1], pair_latency[0][sent], pair_latency[1][sent]));
      end
      if (compared < count / 2) fail($sformatf("%s: only %0d of %0d pairs left in one cycle", where, compared, count));
    end
  endtask

  // resets on every cycle of the broadcast access loop, each followed by a broadcast that must finish and take as
  // long as one before the resets. Then resets released on either phase of axi_clk, each followed at once by a
  // broadcast to every bank with paired lookups beside it.
  task automatic check_broadcast_resets();
    longint first;
    longint reference;
    longint length;
    sender_random = '{1'b0, 1'b0};
    drain_all_answered("before the broadcast resets");
    start_clear_table();
    finish_clear_table("broadcast before the resets");
    reference = cycle - clear_started;
    hold_answers();
    first = cycle;

    // A reset on the last cycle of one access, or on the next issue, can leave the broadcast completion wrong in a
    // way that only the length of a later broadcast shows. Every loop after a reset is timed, because a later reset
    // can hide what an earlier one left.
    for (int delay = 0; delay < 16; delay++) begin
      start_clear_table();
      wait_cycles(120 + delay);
      assert_core_reset(1);
      wait_cycles(8);
      finish_core_reset();
      release_answers();
      start_clear_table();
      finish_clear_table("broadcast after a reset");
      length = cycle - clear_started;
      if (length < reference - BROADCAST_SLACK || length > reference + BROADCAST_SLACK)
        fail($sformatf("CLEAR_TABLE after a reset %0d cycles into another took %0d cycles, %0d before the resets",
                       120 + delay, length, reference));
    end
    refresh_all(first, cycle);
    release_answers();
    for (int phase = 0; phase < 2; phase++) begin
      assert_core_reset(1);
      wait_cycles(8);
      axi_edge();
      wait_cycles(phase);
      finish_core_reset(1, 0);
      check_bank_pairs(48, $sformatf("broadcast after a reset on phase %0d", phase), 1);
      finish_clear_table("broadcast after a reset");
      check_credit_return();
    end
  endtask

  // AXI reset

  longint axi_fall_edge = 0;
  longint axi_rise_edge = 0;

  task automatic assert_axi_reset();
    axi_edge();
    if ($urandom_range(1) == 1) wait_cycles(1);
    inside_cycle();
    s_axi_aresetn = 1'b0;
    axi_edge();
    axi_fall_edge = cycle;
    axi_edge();
    axi_edge();
    ready_low_check = 1;
  endtask

  task automatic release_axi_reset();
    axi_edge();
    s_axi_aresetn = 1'b1;
    axi_edge();
    axi_rise_edge = cycle;
    ready_low_check = 0;
    shadow_vrf = 0;
    shadow_prefix_low = 0;
    shadow_prefix_high = 0;
    shadow_iid_low = 0;
    shadow_iid_high = 0;
    shadow_nexthop = 0;
  endtask

  task automatic expect_cleared_registers();
    logic [15:0] cleared [13] = '{REG_COMMAND, REG_RESULT, REG_ERROR_LOCATION, REG_KEY_VRF, REG_KEY_PREFIX_LOW,
                                 REG_KEY_PREFIX_HIGH, REG_KEY_IID_LOW, REG_KEY_IID_HIGH, REG_NEXTHOP, REG_LOCATION,
                                 REG_DATA0, REG_DATA0 + 16'd12, REG_READ_FLAGS};
    foreach (cleared[i]) expect_reg(cleared[i], 0);
  endtask

  task automatic run_axi_reset();
    int keys [$];
    int code;
    logic [11:0] pid;
    logic [63:0] prefix;
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] response;
    longint started;
    prefix_view_t pv;
    watchdog_limit = 300000;
    start_run();
    populate(8, 4, keys);
    random_keys = keys;
    sender_random = '{1'b1, 1'b1};
    write_reg(REG_LOCATION, 32'h0000_1234);
    for (int i = 0; i < 4; i++) write_reg(REG_DATA0 + 16'(4 * i), $urandom);

    // a long command through an AXI reset: it goes on, busy and seq stay visible, its results arrive
    hold_answers();
    started = cycle;
    axi_write(REG_COMMAND, OP_CLEAR_TABLE, response);
    expect_response("CLEAR_TABLE", response, RESP_OKAY);
    seq_expected = (seq_expected + 1) % 256;
    wait_cycles(40);
    assert_axi_reset();
    wait_cycles(30);
    release_axi_reset();
    read_reg(REG_STATUS, status);
    if (read_accept_cycle > axi_rise_edge + 2 * AXI_RELEASE_ACCEPT_EDGE)
      fail($sformatf("read after the AXI reset accepted %0d cycles after the release", read_accept_cycle - axi_rise_edge));
    if (!status[0] || int'(status[23:16]) != seq_expected || status[11:1] != 0)
      fail($sformatf("STATUS after the AXI reset reads %08h, expected busy with seq %0d", status, seq_expected));
    expect_cleared_registers();
    run_command(OP_PREFIX_INSERT, code, 0);
    wait_idle(status);
    if (int'(status[11:8]) != OP_CLEAR_TABLE || status[7:4] != RC_OK || int'(status[23:16]) != seq_expected)
      fail($sformatf("STATUS after CLEAR_TABLE reads %08h", status));
    mirror_clear();
    refresh_all(started, cycle);
    release_answers();
    expect_reg(REG_COMMAND, 0);

    // a short command that ends inside the reset: done in the table, its results lost
    prefix = prefix_at(12'h0AA, 3, 5, 6);
    set_key(12'h0AA, prefix);
    hold_answers();
    started = cycle;
    axi_write(REG_COMMAND, OP_PREFIX_INSERT, response);
    expect_response("PREFIX_INSERT", response, RESP_OKAY);
    seq_expected = (seq_expected + 1) % 256;
    assert_axi_reset();
    wait_cycles(400);
    release_axi_reset();
    read_reg(REG_STATUS, status);
    if (status[0] || int'(status[23:16]) != seq_expected || status[11:1] != 0)
      fail($sformatf("STATUS after a command lost in the AXI reset reads %08h", status));
    expect_cleared_registers();
    mirror_set(3, 0, 5, secded_encode(prefix_data(12'h0AA, prefix, 0)));
    refresh_all(started, cycle);
    release_answers();
    check_word(3, 0, 5, "prefix inserted during the AXI reset");

    // a write in the first cycle after the reset
    assert_axi_reset();
    wait_cycles(10);
    release_axi_reset();
    axi_write(REG_KEY_VRF, 32'h0000_0ABC, response);
    if (write_accept_cycle > axi_rise_edge + 2 * AXI_RELEASE_ACCEPT_EDGE)
      fail($sformatf("write after the AXI reset accepted %0d cycles after the release", write_accept_cycle - axi_rise_edge));
    expect_response("write after the AXI reset", response, RESP_OKAY);
    shadow_vrf = 32'h0ABC;
    expect_reg(REG_KEY_VRF, 32'h0ABC);

    // host insert through an AXI reset
    begin
      prefix_view_t pv_host;
      host_view_t hv;
      prefix_entry_t entry;
      logic [63:0] iid;
      pv_host = prefix_view(12'h0AA, prefix);
      iid = easy_iid(pv_host.pid);
      keys.push_back(add_key(12'h0AA, prefix, iid));
      hv = host_view(pv_host.pid, iid);
      set_key(12'h0AA, prefix, iid, 18'h2_5A5A);
      hold_answers();
      started = cycle;
      axi_write(REG_COMMAND, OP_HOST_INSERT, response);
      expect_response("HOST_INSERT", response, RESP_OKAY);
      seq_expected = (seq_expected + 1) % 256;
      wait_cycles($urandom_range(40, 90));
      assert_axi_reset();
      wait_cycles(200);
      release_axi_reset();
      wait_idle(status);
      if (int'(status[23:16]) != seq_expected) fail($sformatf("STATUS after a HOST_INSERT through the AXI reset reads %08h", status));
      entry = pv_host.data;
      entry.count = entry.count + 1;
      mirror_set(pv_host.bank, pv_host.way, pv_host.row[pv_host.way], secded_encode(entry));
      mirror_set(hv.bank, 2 + hv.lowest_free, hv.row[hv.lowest_free], secded_encode(host_data(pv_host.pid, iid, 18'h2_5A5A)));
      refresh_all(started, cycle);
      release_answers();
      check_word(pv_host.bank, pv_host.way, pv_host.row[pv_host.way], "count after a HOST_INSERT through the AXI reset");
      for (int slot = 0; slot < 4; slot++) check_word(hv.bank, 2 + slot, hv.row[slot], "slot after a HOST_INSERT through the AXI reset");
    end
    check_axi_reset_edge();

    // the table and the lookups went on
    populate(4, 4, keys);
    random_keys = keys;
    wait_cycles(100);
    drain_all_answered("after the AXI resets");
    check_all_keys(keys, "table after the AXI resets");
  endtask

  // delete and reuse of a prefix ID under lookups

  task automatic run_reuse();
    int keys [$];
    int code;
    logic [11:0] vrf;
    logic [11:0] pid;
    logic [11:0] pid_next;
    logic [63:0] prefixes [2];
    logic [63:0] iids [6];
    watchdog_limit = 300000;
    start_run();
    vrf = 12'h3C3;
    prefixes[0] = prefix_at(vrf, 6, 40, 41);
    prefixes[1] = prefix_at(vrf, 6, 40, 90);
    prefix_insert(vrf, prefixes[0], code, pid);
    for (int i = 0; i < 6; i++) begin
      iids[i] = easy_iid(pid);
      keys.push_back(add_key(vrf, prefixes[0], iids[i]));
      keys.push_back(add_key(vrf, prefixes[1], iids[i]));
      host_insert(vrf, prefixes[0], iids[i], random_nexthop());
    end
    random_keys = keys;
    sender_random = '{1'b1, 1'b1};
    for (int round = 0; round < 6; round++) begin
      int old;
      old = round % 2;
      for (int i = 0; i < 6; i++) host_command(OP_HOST_DELETE, vrf, prefixes[old], iids[i], 18'h0, code);
      prefix_delete(vrf, prefixes[old], code);
      check_code("delete of the emptied prefix", code, RC_OK);
      prefix_insert(vrf, prefixes[1 - old], code, pid_next);
      if (pid_next != pid) fail($sformatf("new prefix got pid %03h, expected the freed %03h", pid_next, pid));
      for (int i = 0; i < 6; i++) host_insert(vrf, prefixes[1 - old], iids[i], random_nexthop());
    end
    drain_all_answered("reuse");
  endtask

  // credits

  task automatic one_bank_table(int bank, inout int keys [$]);
    int code;
    logic [11:0] pid;
    logic [11:0] vrf;
    logic [63:0] prefix;
    logic [63:0] iid;
    for (int p = 0; p < 8; p++) begin
      vrf = 12'(p);
      prefix = prefix_in_bank(vrf, bank);
      prefix_insert(vrf, prefix, code, pid);
      if (code != RC_OK) continue;
      for (int h = 0; h < 4; h++) begin
        iid = easy_iid(pid);
        keys.push_back(add_key(vrf, prefix, iid));
        host_insert(vrf, prefix, iid, random_nexthop());
      end
    end
  endtask

  task automatic run_credits();
    int keys [$];
    int lost [2];
    logic [1:0] response;
    watchdog_limit = 200000;
    start_run();
    one_bank_table(3, keys);
    random_keys = keys;

    // both lanes into one prefix bank: the senders run out of credits and wait
    lane_min_balance = '{8, 8};
    lane_zero_cycles = '{0, 0};
    sender_random = '{1'b1, 1'b1};
    wait_cycles(500);
    drain_all_answered("credit exhaustion");
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_min_balance[lane] != 0 || lane_zero_cycles[lane] == 0)
        fail($sformatf("lane %0d never ran out of credits (lowest %0d)", lane, lane_min_balance[lane]));
    end
    note($sformatf("lanes waited %0d and %0d cycles without credits", lane_zero_cycles[0], lane_zero_cycles[1]));
    expect_reg(REG_LOOKUP_ERROR, 0);

    // requests without a credit are dropped and flagged, per lane
    for (int lane = 0; lane < 2; lane++) begin
      lane_uncredited = '{0, 0};
      sender_random = '{1'b1, 1'b1};
      wait_cycles(200);
      uncredited_budget[lane] = 6;
      wait (uncredited_budget[lane] == 0);
      wait_cycles(50);
      sender_random = '{1'b0, 1'b0};
      drain(lost);
      wait_cycles(4);
      if (lost[lane] == 0 || lost[lane] > lane_uncredited[lane])
        fail($sformatf("lane %0d: %0d requests lost after %0d sent without a credit", lane, lost[lane], lane_uncredited[lane]));
      if (lost[1 - lane] != 0) fail($sformatf("lane %0d lost %0d requests sent with credits", 1 - lane, lost[1 - lane]));
      if (credit_balance[lane] != 8 - lost[lane])
        fail($sformatf("lane %0d: %0d credits came back for %0d requests kept", lane, credit_balance[lane] + lost[lane], 8));
      credit_balance[lane] = 8;
      note($sformatf("lane %0d: %0d of %0d requests without a credit dropped", lane, lost[lane], lane_uncredited[lane]));
      expect_reg(REG_LOOKUP_ERROR, 32'(1 << lane));
      axi_write(REG_LOOKUP_ERROR, 32'(2 >> lane), response);
      expect_reg(REG_LOOKUP_ERROR, 32'(1 << lane));
      axi_write(REG_LOOKUP_ERROR, 32'(1 << lane), response, 4'b1110);
      expect_reg(REG_LOOKUP_ERROR, 32'(1 << lane));
      axi_write(REG_LOOKUP_ERROR, 32'(1 << lane), response);
      expect_reg(REG_LOOKUP_ERROR, 0);
    end
    check_lookups(keys, 100, "after the drops");
  endtask

  task automatic run_stale_sender();
    int keys [$];
    int lost [2];
    int stale [2];
    logic [31:0] data;
    watchdog_limit = 200000;
    start_run();
    one_bank_table(6, keys);
    random_keys = keys;
    wait_cycles(20);

    // the senders keep their 8 credits through a core reset and get 8 more
    stale = credit_balance;
    credit_ceiling = '{16, 16};
    assert_core_reset(0);
    wait_cycles(10);
    finish_core_reset();
    sender_random = '{1'b1, 1'b1};
    wait_cycles(400);
    sender_random = '{1'b0, 1'b0};
    drain(lost);
    wait_cycles(4);
    for (int lane = 0; lane < 2; lane++) begin
      if (lost[lane] == 0 || lost[lane] > stale[lane])
        fail($sformatf("stale lane %0d lost %0d requests holding %0d stale credits", lane, lost[lane], stale[lane]));
      if (credit_balance[lane] != 8 + stale[lane] - lost[lane])
        fail($sformatf("stale lane %0d holds %0d credits, expected %0d", lane, credit_balance[lane], 8 + stale[lane] - lost[lane]));
      note($sformatf("stale lane %0d: %0d requests dropped", lane, lost[lane]));
    end
    expect_reg(REG_LOOKUP_ERROR, 3);
    write_reg(REG_LOOKUP_ERROR, 3);
    expect_reg(REG_LOOKUP_ERROR, 0);

    // a proper reset of the block and the senders brings everything back
    assert_core_reset(1);
    sender_stale = '{1'b0, 1'b0};
    credit_ceiling = '{8, 8};
    wait_cycles(10);
    finish_core_reset();
    check_lookups(keys, 200, "after the stale sender");
    expect_reg(REG_LOOKUP_ERROR, 0);
  endtask

  // ordering

  task automatic run_ordering();
    int keys [$];
    int race [$];
    int chain_keys [$];
    int code;
    int id;
    logic [11:0] pid;
    logic [63:0] prefix;
    logic [63:0] iid;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] write_response;
    logic [1:0] read_response;
    longint started;
    watchdog_limit = 400000;
    start_run();
    populate(10, 5, keys);

    // two lookups of one key in one cycle
    for (int i = 0; i < 30; i++) begin
      id = keys[$urandom_range(keys.size() - 1)];
      send_one(0, id);
      send_one(1, id);
      wait_cycles($urandom_range(0, 3));
    end
    drain_all_answered("two lookups of one key");

    // lookups racing with commands on the same keys
    for (int i = 0; i < 4; i++) race.push_back(keys[i * 5]);
    pid = pid_of(key_vrf[race[0]], key_prefix[race[0]]);
    iid = easy_iid(pid);
    race.push_back(add_key(key_vrf[race[0]], key_prefix[race[0]], iid));
    random_keys = race;
    sender_random = '{1'b1, 1'b1};
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 4; i++) host_command(OP_NEXTHOP_UPDATE, key_vrf[race[i]], key_prefix[race[i]], key_iid[race[i]], random_nexthop(), code);
      host_insert(key_vrf[race[4]], key_prefix[race[4]], iid, random_nexthop());
      host_insert(key_vrf[race[4]], key_prefix[race[4]], iid, random_nexthop());
      host_command(OP_HOST_DELETE, key_vrf[race[4]], key_prefix[race[4]], iid, 18'h0, code);
      raw_write(0, 2, round, secded_encode(host_data(12'h000, 64'(round), random_nexthop())));
    end
    drain_all_answered("races");

    // moves under lookups of the moved keys
    build_chain(12'h0D1, 4, 5, prefix, iid, chain_keys);
    random_keys = chain_keys;
    sender_random = '{1'b1, 1'b1};
    host_insert(12'h0D1, prefix, iid, random_nexthop());
    host_command(OP_NEXTHOP_UPDATE, 12'h0D1, prefix, iid, random_nexthop(), code);
    host_command(OP_HOST_DELETE, 12'h0D1, prefix, iid, 18'h0, code);
    drain_all_answered("moves");

    // AXI read and write of one register in one cycle
    for (int i = 0; i < 4; i++) begin
      logic [31:0] prior;
      logic [31:0] value;
      prior = {20'd0, 12'(i * 12'h111)};
      write_reg(REG_KEY_VRF, prior);
      value = {20'd0, 12'($urandom)};
      fork
        axi_write(REG_KEY_VRF, value, write_response);
        axi_read(REG_KEY_VRF, data, read_response);
      join
      if (read_accept_cycle <= write_accept_cycle && data != prior)
        fail($sformatf("read beside a write returned %08h, expected the old %08h", data, prior));
      if (read_accept_cycle > write_accept_cycle && data != value)
        fail($sformatf("read after a write returned %08h, expected %08h", data, value));
      if (read_accept_cycle != write_accept_cycle) note("read and write were not accepted in one cycle");
    end
    forget_shadows();
    id = keys[1];
    set_key(key_vrf[id], key_prefix[id], key_iid[id], 18'h1_1111);
    read_seq();
    hold_answers();
    started = cycle;
    fork
      axi_write(REG_COMMAND, OP_NEXTHOP_UPDATE, write_response);
      axi_read(REG_STATUS, status, read_response);
    join
    expect_response("COMMAND beside a STATUS read", write_response, RESP_OKAY);
    if (read_accept_cycle == write_accept_cycle && (status[0] || int'(status[23:16]) != seq_expected))
      fail($sformatf("STATUS read beside the COMMAND write shows %08h, expected the state before it", status));
    seq_expected = (seq_expected + 1) % 256;
    wait_idle(status);
    if (status[7:4] != RC_OK || int'(status[23:16]) != seq_expected) fail($sformatf("STATUS after the update reads %08h", status));
    begin
      prefix_view_t pv;
      host_view_t hv;
      pv = prefix_view(key_vrf[id], key_prefix[id]);
      hv = host_view(pv.pid, key_iid[id]);
      mirror_set(hv.bank, 2 + hv.lowest_match, hv.row[hv.lowest_match], secded_encode(host_data(pv.pid, key_iid[id], 18'h1_1111)));
      refresh_prefix(key_vrf[id], key_prefix[id], started, cycle);
    end
    release_answers();

    // a command while busy, with lookups during CLEAR_TABLE
    random_keys = keys;
    sender_random = '{1'b1, 1'b1};
    wait_cycles(50);
    hold_answers();
    started = cycle;
    axi_write(REG_COMMAND, OP_CLEAR_TABLE, write_response);
    expect_response("CLEAR_TABLE", write_response, RESP_OKAY);
    seq_expected = (seq_expected + 1) % 256;
    run_command(OP_PREFIX_INSERT, code, 0);
    expect_reg(REG_COMMAND, OP_CLEAR_TABLE);
    wait_idle(status);
    if (status[7:4] != RC_OK || int'(status[11:8]) != OP_CLEAR_TABLE || int'(status[23:16]) != seq_expected)
      fail($sformatf("STATUS after CLEAR_TABLE with a refused command reads %08h", status));
    mirror_clear();
    refresh_all(started, cycle);
    release_answers();
    wait_cycles(100);
    drain_all_answered("lookups during CLEAR_TABLE");
    check_all_keys(keys, "cleared table");
  endtask

  // model-checker counterexamples

  task automatic run_murphi_cases();
    int keys [$];
    int background [$];
    int code;
    int outcome;
    int caught [3] = '{0, 0, 0};
    int host_bank;
    logic [11:0] vrf;
    logic [11:0] pid;
    logic [11:0] pid_next;
    logic [63:0] prefixes [2];
    logic [63:0] iid;
    watchdog_limit = 400000;
    start_run();

    // prefix delete whose invalidate races a lookup admitted a few cycles after the command. both lanes flood the
    // host bank of the racing key, so that its host pass waits while the delete runs.
    vrf = 12'h5A5;
    prefixes[0] = prefix_at(vrf, 3, 77, 78);
    prefixes[1] = prefix_at(vrf, 3, 77, 150);
    prefix_insert(vrf, prefixes[0], code, pid);
    iid = easy_iid(pid);
    keys.push_back(add_key(vrf, prefixes[0], iid));
    keys.push_back(add_key(vrf, prefixes[1], iid));
    host_bank = int'(tb_host_hash(pid, iid) & 19'h7);
    for (int p = 0; p < 6; p++) begin
      logic [11:0] other_pid;
      logic [63:0] other_prefix;
      other_prefix = prefix_in_bank(12'h0F0 + 12'(p), p % 8);
      prefix_insert(12'h0F0 + 12'(p), other_prefix, code, other_pid);
      if (code != RC_OK) continue;
      for (int h = 0; h < 4; h++) begin
        logic [63:0] other_iid;
        host_view_t hv;
        do begin
          other_iid = iid_in_bank(other_pid, host_bank);
          hv = host_view(other_pid, other_iid);
        end while (hv.lowest_free < 0);
        background.push_back(add_key(12'h0F0 + 12'(p), other_prefix, other_iid));
        host_insert(12'h0F0 + 12'(p), other_prefix, other_iid, random_nexthop());
      end
    end
    random_keys = background;
    for (int delay = 0; delay < 24; delay += 2) begin
      int old;
      longint issued;
      old = (delay / 2) % 2;
      set_key(vrf, prefixes[old]);
      sender_random = '{1'b1, 1'b1};
      wait_cycles(60);
      issued = cycle;
      fork
        begin
          wait_cycles(delay + 4);
          for (int i = 0; i < 3; i++) send_one(i % 2, keys[old]);
        end
      join_none
      prefix_delete(vrf, prefixes[old], code);
      check_code("delete raced by a lookup", code, RC_OK);
      for (int t = 0; t < 256; t++) begin
        if (tag_busy[t] && tag_key[t] == keys[old] && tag_sent[t] < issued)
          fail($sformatf("PREFIX_DELETE ended while a lookup of the prefix sent before it (tag %0d) was in flight", t));
      end
      prefix_insert(vrf, prefixes[1 - old], code, pid_next);
      if (pid_next != pid) fail("the new prefix did not reuse the freed pid");
      host_insert(vrf, prefixes[1 - old], iid, random_nexthop());
      host_command(OP_HOST_DELETE, vrf, prefixes[1 - old], iid, 18'h0, code);
    end
    drain_all_answered("delete raced by lookups");

    // core reset in every cycle around the count write and the host write of HOST_INSERT, each followed by a retry,
    // a delete of the host and a delete of its prefix, which must be refused while the count is too high
    random_keys = background;
    for (int delay = 2; delay < 90; delay += 2) begin
      logic [63:0] prefix;
      logic [11:0] fresh_pid;
      prefix = prefix_in_bank(12'h7E7, delay % 8);
      prefix_insert(12'h7E7, prefix, code, fresh_pid);
      if (code != RC_OK) continue;
      iid = easy_iid(fresh_pid);
      random_keys.push_back(add_key(12'h7E7, prefix, iid));
      sender_random = '{1'b1, 1'b1};
      interrupted_insert(12'h7E7, prefix, iid, random_nexthop(), delay, outcome);
      caught[outcome]++;
      sender_random = '{1'b1, 1'b1};
      retry_and_delete(12'h7E7, prefix, iid, 0);
      prefix_delete(12'h7E7, prefix, code);
    end
    note($sformatf("resets fell %0d times before the count, %0d between count and host, %0d after the host",
                   caught[0], caught[1], caught[2]));
    if (caught[1] == 0) fail("no reset fell between the count write and the host write");
    drain_all_answered("after the replays");
    check_all_keys(background, "table after the replays");
  endtask

  // reset edges

  // the reset takes effect at edge 2 after the pin falls, so a response launched at edge 0 or 1 still leaves
  task automatic check_core_reset_edge(int id);
    int latency;
    longint sent;
    longint response_cycle;
    sender_random = '{1'b0, 1'b0};
    drain_all_answered("before the reset edges");
    lookup_and_wait(id, 0);
    latency = last_latency;
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      send_one(0, id);
      while (lane_queue[0].size() != 0) wait_cycles(1);
      sent = -1;
      for (int t = 0; t < 256; t++) if (tag_busy[t] && tag_key[t] == id) sent = tag_sent[t];
      response_cycle = sent + latency;
      while (cycle < response_cycle - 1 - edge_index) wait_cycles(1);
      inside_cycle();
      last_response_cycle = -1;
      assert_core_reset(1);
      wait_cycles(6);
      if (edge_index < 2 && last_response_cycle != response_cycle)
        fail($sformatf("response due at edge %0d after the rst_n fall did not leave (last response in cycle %0d, due in %0d)",
                       edge_index, last_response_cycle, response_cycle));
      if (edge_index == 2 && last_response_cycle >= response_cycle)
        fail($sformatf("response left at edge 2 after the rst_n fall, in cycle %0d", last_response_cycle));
      finish_core_reset();
    end
  endtask

  // idle slave: ready stays high at axi_clk edges 0 and 1 after the fall and is low from edge 2 on
  task automatic check_axi_reset_edge();
    int edges;
    bit ready;
    for (int trial = 0; trial < 4; trial++) begin
      axi_edge();
      axi_edge();
      if (trial % 2 == 1) wait_cycles(1);
      inside_cycle();
      s_axi_aresetn = 1'b0;
      edges = 0;
      while (edges < 4) begin
        @(posedge clk);
        if (phase_sample) begin
          @(negedge clk);
          ready = s_axi_awready && s_axi_wready && s_axi_arready;
          if (ready != (edges < 2))
            fail($sformatf("AXI ready signals are %0b at axi_clk edge %0d after the s_axi_aresetn fall, expected %0b", ready,
                           edges, edges < 2));
          edges++;
        end
      end
      release_axi_reset();
      wait_cycles(8);
    end
  endtask

  // table sweep

  logic [11:0] sweep_vrf = 12'hACE;
  logic [63:0] sweep_prefix = '0;
  int sweep_prefix_keys [$];
  int sweep_host_keys [$];

  // Every location is read by one probe: prefix misses on both ways of each row, then hosts of one prefix on the four
  // slots of each row. Only one class meets errors in each half and a bank serves one probe of a class per cycle, so
  // the ECC counters must equal the mirror's count. The fill writes no clean word, so a word missed by CLEAR_TABLE
  // always counts.
  task automatic sweep_keys();
    logic [11:0] pid;
    if (sweep_prefix_keys.size() > 0) return;
    sweep_prefix = prefix_at(sweep_vrf, 0, 200, 201);
    pid = {3'd0, 1'b0, 8'd200};
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int row = 0; row < 256; row++) begin
        sweep_prefix_keys.push_back(add_key(sweep_vrf, prefix_at(sweep_vrf, bank, row, row), random64()));
        sweep_host_keys.push_back(add_key(sweep_vrf, sweep_prefix, iid_at(pid, bank, row, row)));
      end
    end
  endtask

  task automatic sweep_half(int keys [$], string where);
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] location_read;
    logic [1:0] response;
    axi_write(REG_ECC_CORRECTED, 32'h0, response);
    axi_write(REG_ECC_UNCORRECTABLE, 32'h0, response);
    ecc_ce_expected = 0;
    ecc_ue_expected = 0;
    foreach (keys[i]) begin
      count_probe_errors(keys[i]);
      send_one(i % 2, keys[i]);
    end
    drain_all_answered(where);
    read_reg(REG_ECC_CORRECTED, corrected);
    read_reg(REG_ECC_UNCORRECTABLE, uncorrectable);
    read_reg(REG_ECC_LOCATION, location_read);
    note($sformatf("%s: %0d corrected and %0d uncorrectable reads", where, corrected, uncorrectable));
    if (int'(corrected) != ecc_ce_expected || int'(uncorrectable) != ecc_ue_expected)
      fail($sformatf("%s: %0d corrected and %0d uncorrectable reads, expected %0d and %0d (last uncorrectable at bank %0d SRAM %0d row %0d)",
                     where, corrected, uncorrectable, ecc_ce_expected, ecc_ue_expected, location_read[13:11],
                     location_read[10:8], location_read[7:0]));
  endtask

  // the sweep prefix sits in way 0 of bank 0 row 200, with way 1 (row 201) clean, so its own reads count nothing
  task automatic sweep_table(string where, bit raw_prefix, int rows = 256);
    int code;
    int prefix_keys [$];
    int host_keys [$];
    logic [11:0] pid;
    sweep_keys();
    for (int i = 0; i < sweep_prefix_keys.size(); i++) begin
      if (i % 256 >= rows) continue;
      prefix_keys.push_back(sweep_prefix_keys[i]);
      host_keys.push_back(sweep_host_keys[i]);
    end
    if (raw_prefix) begin
      raw_write(0, 0, 200, secded_encode(prefix_data(sweep_vrf, sweep_prefix, 0)));
      raw_write(0, 1, 201, '0);
    end else begin
      prefix_insert(sweep_vrf, sweep_prefix, code, pid);
      if (pid != {3'd0, 1'b0, 8'd200}) fail($sformatf("%s: sweep prefix got pid %03h", where, pid));
    end
    sweep_half(prefix_keys, {where, ", prefix ways"});
    sweep_half(host_keys, {where, ", host slots"});
  endtask

  // power-up

  // a write every three axi_clk cycles, the slave's full rate, driven while the write channel process is idle
  task automatic quick_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      axi_edge();
      waited++;
    end while (!(s_awready && s_wready) && waited < axi_timeout);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do begin
      axi_edge();
      waited++;
    end while (!s_bvalid && waited < axi_timeout);
    if (waited >= axi_timeout) fail($sformatf("quick write to %04h got no response", address));
    response = s_bresp;
  endtask

  // Rows below FILL_ROWS of all 48 SRAMs get random words that are not clean. The other rows keep their power-up
  // contents and nothing reads them before CLEAR_TABLE, because a fill of every row takes about 215,000 cycles. A
  // COMMAND write refused as busy is repeated, and the idle time before each one grows until none is refused.
  localparam int FILL_ROWS = 48;

  task automatic fill_table();
    logic [127:0] word;
    logic [1:0] response;
    logic [31:0] status;
    decoded_t decoded;
    int lane;
    int refused;
    int uncorrectable;
    int valid;
    int gap;
    read_seq();
    gap = 0;
    axi_edge();
    word = {$urandom, $urandom, $urandom, $urandom};
    for (int i = 0; i < 4; i++) quick_write(REG_DATA0 + 16'(4 * i), word[32 * i +: 32], response);
    refused = 0;
    uncorrectable = 0;
    valid = 0;
    for (int row = 0; row < FILL_ROWS; row++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int sram = 0; sram < 6; sram++) begin
          if (word_index(bank, sram, row) % 4 == 0) begin
            lane = (word_index(bank, sram, row) / 4) % 4;
            do begin
              word[32 * lane +: 32] = $urandom;
              decoded = secded_decode(word);
            end while (!decoded.ce && !decoded.ue);
            quick_write(REG_DATA0 + 16'(4 * lane), word[32 * lane +: 32], response);
            if (response != RESP_OKAY) fail("DATA write during the fill refused");
          end
          quick_write(REG_LOCATION, location(bank, sram, row), response);
          if (response != RESP_OKAY) fail("LOCATION write during the fill refused");
          repeat (gap) axi_edge();
          forever begin
            quick_write(REG_COMMAND, OP_RAW_WRITE, response);
            if (response == RESP_OKAY) break;
            refused++;
            if (gap < 4) gap++;
            if (response != RESP_SLVERR || refused > 20000) begin
              fail("RAW_WRITE of the fill not accepted");
              break;
            end
          end
          seq_expected = (seq_expected + 1) % 256;
          mirror_set(bank, sram, row, word);
          decoded = secded_decode(word);
          if (decoded.ue) uncorrectable++;
          else if (decoded.data[0]) valid++;
        end
      end
    end
    wait_idle(status);
    if (int'(status[23:16]) != seq_expected || status[7:4] != RC_OK)
      fail($sformatf("STATUS after the fill reads %08h, expected seq %0d", status, seq_expected));
    note($sformatf("fill: %0d words, %0d uncorrectable, %0d valid, %0d RAW_WRITE commands repeated, %0d idle axi_clk cycles before each",
                   FILL_ROWS * NUM_BANKS * 6, uncorrectable, valid, refused, gap));
    forget_shadows();
  endtask

  // first row of a bank left as it was, found in SRAM 0
  task automatic first_uncleared_row(input int bank, output int first);
    logic [127:0] word;
    logic [1:0] flags;
    int low;
    int high;
    low = 0;
    high = FILL_ROWS;
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      raw_read(bank, 0, middle, word, flags);
      if (word == 0) low = middle + 1;
      else high = middle;
    end
    first = low;
  endtask

  task automatic run_power_up();
    int keys [$];
    int code;
    int aborted;
    int first [NUM_BANKS];
    logic [11:0] vrf;
    logic [11:0] pid;
    logic [63:0] prefix;
    logic [63:0] ok_prefix;
    watchdog_limit = 600000;
    start_run(0);
    fill_table();

    // commands on the random words end as the mirror predicts
    vrf = 12'h1F1;
    aborted = 0;
    ok_prefix = '0;
    for (int i = 0; i < 10; i++) begin
      prefix = prefix_at(vrf, i % NUM_BANKS, $urandom_range(0, FILL_ROWS - 1), $urandom_range(0, FILL_ROWS - 1));
      prefix_insert(vrf, prefix, code, pid);
      if (code == RC_UNCORRECTABLE) aborted++;
      if (code == RC_OK) ok_prefix = prefix;
    end
    if (aborted == 0) fail("no PREFIX_INSERT met an uncorrectable word before CLEAR_TABLE");
    note($sformatf("before CLEAR_TABLE: %0d of 10 prefix inserts ended with UNCORRECTABLE", aborted));
    if (ok_prefix != 0) begin
      pid = pid_of(vrf, ok_prefix);
      for (int i = 0; i < 4; i++)
        host_command(OP_HOST_INSERT, vrf, ok_prefix, iid_at(pid, $urandom_range(0, NUM_BANKS - 1), $urandom_range(0, FILL_ROWS - 1),
                                                         $urandom_range(0, FILL_ROWS - 1)), random_nexthop(), code);
    end

    // CLEAR_TABLE cut short by a core reset
    start_clear_table();
    wait_cycles($urandom_range(150, 450));
    inside_cycle();
    assert_core_reset(1);
    wait_cycles(8);
    finish_core_reset();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      first_uncleared_row(bank, first[bank]);
      for (int row = 0; row < first[bank]; row++) begin
        for (int sram = 0; sram < 6; sram++) mirror_set(bank, sram, row, '0);
      end
      if (first[bank] == 0 || first[bank] == FILL_ROWS || first[bank] < first[0] - 1 || first[bank] > first[0] + 1)
        fail($sformatf("interrupted CLEAR_TABLE: bank %0d cleared rows 0 to %0d, bank 0 up to %0d", bank,
                       first[bank] - 1, first[0] - 1));
    end
    note($sformatf("interrupted CLEAR_TABLE had cleared %0d rows of bank 0", first[0]));
    refresh_all(clear_started, cycle);
    release_answers();
    sweep_table("after an interrupted CLEAR_TABLE", 1, FILL_ROWS);

    // full clear, inserts, core reset
    clear_table();
    sweep_table("after CLEAR_TABLE", 0);
    populate(16, 4, keys);
    check_all_keys(keys, "after CLEAR_TABLE");
    wait_cycles(1);
    inside_cycle();
    assert_core_reset(1);
    wait_cycles(6);
    finish_core_reset();
    check_all_keys(keys, "after a core reset");
    for (int bank = 0; bank < NUM_BANKS; bank++) check_word(bank, bank % 6, 77 + bank, "word after a core reset");

    // both resets together, axi_clk_phase toggling throughout
    wait_cycles(1);
    inside_cycle();
    assert_core_reset(1);
    s_axi_aresetn = 1'b0;
    wait_cycles(24);
    s_axi_aresetn = 1'b1;
    wait_cycles(3);
    finish_core_reset();
    wait_cycles(8);
    release_axi_reset();
    read_seq();
    check_all_keys(keys, "after both resets");
  endtask

  // both resets

  // waits for the next rising edge of axi_clk, for at most limit clk cycles, and returns at the drive point after it
  task automatic next_axi_edge(output bit seen, input int limit = 8);
    seen = 0;
    for (int i = 0; i < limit && !seen; i++) begin
      @(posedge clk);
      seen = phase_sample;
      #(drive_ns);
    end
  endtask

  // Both pins have risen in one cycle and the master holds BREADY and RREADY high without a request. The ready signals
  // stay low up to edge 1 of axi_clk, are high by edge 4, and no response from before the reset is offered. A valid
  // seen ahead of an edge is taken at that edge.
  task automatic check_both_released(string where);
    bit seen;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    for (int edge_index = 0; edge_index < 12; edge_index++) begin
      if (s_axi_bvalid || s_axi_rvalid)
        fail($sformatf("%s: response taken at axi_clk edge %0d after the release without a request (bvalid %0b rvalid %0b)",
                       where, edge_index, s_axi_bvalid, s_axi_rvalid));
      next_axi_edge(seen);
      if (!seen) begin
        fail($sformatf("%s: axi_clk stopped after the release", where));
        break;
      end
      if (edge_index == 2) ready_low_check = 0;
      if (edge_index == 4 && !(s_axi_awready && s_axi_wready && s_axi_arready))
        fail($sformatf("%s: ready signals %0b%0b%0b at axi_clk edge 4 after the release", where, s_axi_awready,
                       s_axi_wready, s_axi_arready));
    end
    ready_low_check = 0;
  endtask

  // reads STATUS until core_reset is 0, as the power-up sequence does
  task automatic wait_core_ready(input string where, output logic [31:0] status);
    for (int reads = 0; reads < 40; reads++) begin
      read_reg(REG_STATUS, status);
      if (!status[1]) return;
    end
    fail($sformatf("%s: STATUS still shows core_reset (%08h)", where, status));
  endtask

  // After the release of both resets the core domain starts from its reset with no command run, and the AXI
  // registers read 0, which shows that the AXI domain took its reset too.
  task automatic check_after_both(string where);
    logic [31:0] status;
    wait_core_ready(where, status);
    if (status[0] || status[2] || status[23:16] != 0)
      fail($sformatf("%s: STATUS reads %08h, so a command ran or was kept through the resets", where, status));
    expect_cleared_registers();
    forget_shadows();
  endtask

  // A write is answered while the master holds BREADY low (in odd trials a read too, with RREADY low), so a
  // response is pending. rst_n falls, and s_axi_aresetn delay cycles later. From edge 2 of axi_clk after the
  // s_axi_aresetn fall, no ready or valid may be high until both pins rise together.
  task automatic both_resets_trial(int trial);
    bit seen;
    int delay;
    int edges;
    int waited;
    string where;
    delay = 4 + trial % 4;
    where = $sformatf("both resets, trial %0d (s_axi_aresetn low from clk edge %0d after rst_n)", trial, delay);

    // pending write and read responses
    axi_edge();
    s_axi_awaddr = REG_KEY_VRF;
    s_axi_wdata = 32'h0000_0A00 + 32'(trial);
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    waited = 0;
    do begin
      axi_edge();
      waited++;
    end while (!(s_awready && s_wready) && waited < 40);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do begin
      axi_edge();
      waited++;
    end while (!s_bvalid && waited < 80);
    if (trial % 2 == 1) begin
      s_axi_araddr = REG_KEY_VRF;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b0;
      do begin
        axi_edge();
        waited++;
      end while (!s_arready && waited < 120);
      s_axi_arvalid = 1'b0;
      do begin
        axi_edge();
        waited++;
      end while (!s_rvalid && waited < 160);
    end
    if (!s_axi_bvalid || (trial % 2 == 1 && !s_axi_rvalid)) fail($sformatf("%s: no response pending before the resets", where));

    // rst_n falls after an axi_clk edge or one cycle later, so that both phases of axi_clk meet the AXI fall
    axi_edge();
    wait_cycles(trial / 4);
    assert_core_reset(1);
    wait_cycles(delay);
    s_axi_aresetn = 1'b0;
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      next_axi_edge(seen);
      if (!seen) begin
        fail($sformatf("%s: no axi_clk edge %0d after the s_axi_aresetn fall", where, edge_index));
        break;
      end
    end
    ready_low_check = 1;
    edges = 0;
    for (int i = 0; i < 24; i++) begin
      @(posedge clk);
      if (phase_sample) edges++;
    end
    #(drive_ns);
    if (edges < 11) fail($sformatf("%s: axi_clk rose %0d times in 24 clk cycles, expected 12", where, edges));

    // both pins rise in one cycle
    inside_cycle();
    s_axi_aresetn = 1'b1;
    finish_core_reset(1, 0);
    check_both_released(where);
    check_credit_return();
    check_after_both(where);
  endtask

  task automatic run_both_resets();
    int edges;
    int keys [$];
    logic [31:0] status;
    watchdog_limit = 60000;

    // power-up: both pins are low from time 0, and the start state is the simulator's (all 0 on the RTL, so both
    // synchronizers and the divider's toggle start at 0). axi_clk runs, and the AXI outputs are low from its edge 2.
    mirror_clear();
    edges = 0;
    for (int i = 0; i < 24; i++) begin
      @(posedge clk);
      if (phase_sample) begin
        edges++;
        if (edges == 3) ready_low_check = 1;
      end
    end
    #(drive_ns);
    if (edges < 11) fail($sformatf("power-up: axi_clk rose %0d times in the first 24 clk cycles with both resets held, expected 12", edges));
    if (!ready_low_check) begin
      ready_low_check = 1;
      wait_cycles(1);
    end
    inside_cycle();
    s_axi_aresetn = 1'b1;
    finish_core_reset(1, 0);
    check_both_released("power-up");
    check_credit_return();
    axi_output_check = 1;

    // the power-up sequence of the integration notes: nothing started by itself, and CLEAR_TABLE ends at seq 1
    check_after_both("power-up");
    clear_table();

    // a pending response through both resets, for each delay and phase
    for (int trial = 0; trial < 8; trial++) both_resets_trial(trial);

    // the AXI domain leaves reset while the core domain is still held: COMMAND gets SLVERR and STATUS shows core_reset
    begin
      bit seen;
      longint rise_edge;
      logic [1:0] response;
      int code;
      axi_edge();
      assert_core_reset(1);
      wait_cycles(5);
      s_axi_aresetn = 1'b0;
      wait_cycles(24);
      s_axi_aresetn = 1'b1;
      next_axi_edge(seen);
      rise_edge = cycle;
      if (!seen) fail("AXI release with the core held: axi_clk stopped");
      axi_write(REG_KEY_VRF, 32'h0000_0555, response);
      expect_response("write after the AXI release with the core held", response, RESP_OKAY);
      if (write_accept_cycle > rise_edge + 2 * AXI_RELEASE_ACCEPT_EDGE)
        fail($sformatf("write after the AXI release with the core held accepted %0d cycles after the release",
                       write_accept_cycle - rise_edge));
      read_reg(REG_STATUS, status);
      if (status[1:0] != 2'b10 || status[23:16] != 0)
        fail($sformatf("STATUS with the core held after the AXI release reads %08h, expected core_reset", status));
      run_command(OP_CLEAR_TABLE, code, 0);
      forget_shadows();
      finish_core_reset();
      wait_core_ready("AXI released first", status);
      if (status[0] || status[2] || status[23:16] != 0)
        fail($sformatf("AXI released first: STATUS reads %08h after the core release", status));
      expect_reg(REG_KEY_VRF, 32'h0000_0555);
      clear_table();
    end

    populate(4, 3, keys);
    check_all_keys(keys, "after both resets");
  endtask

  // prefix IDs freed under lookups in flight

  // Seven prefixes in row 255 of banks 1 to 7 have two hosts each in host bank 6. Lookups of those hosts keep that
  // bank's host queues full, so a lookup of (P1, I), where P1 has no host I, waits there long after it read P1.
  // Software frees P1's prefix ID and places a host {pid, I} as soon as it can. Every lookup of (P1, I) must still
  // answer hit 0, so the command that freed the ID must wait for the lookups that read the old entry.
  localparam int RACE_HOST_BANK = 6;

  task automatic race_table(logic [11:0] vrf, inout int hammer [$]);
    int code;
    logic [11:0] pid;
    logic [63:0] prefix;
    logic [63:0] iid;
    for (int bank = 1; bank < NUM_BANKS; bank++) begin
      prefix = prefix_at(vrf, bank, 255, 40 + bank);
      prefix_insert(vrf, prefix, code, pid);
      for (int h = 0; h < 2; h++) begin
        iid = iid_at(pid, RACE_HOST_BANK, 8 * bank + h, 100 + 8 * bank + h);
        hammer.push_back(add_key(vrf, prefix, iid));
        host_insert(vrf, prefix, iid, random_nexthop());
      end
    end
  endtask

  // both lanes send on every credit: hits in bank 6, and (P1, I) three times in ten
  task automatic start_race(int hammer [$], int race_key);
    random_keys = hammer;
    for (int i = 0; i < 6; i++) random_keys.push_back(race_key);
    watch_key = race_key;
    watch_latency = 0;
    sender_random = '{1'b1, 1'b1};
    wait_cycles(200);
  endtask

  // COMMAND is written at the slave's full rate until it is accepted, as by software that waits for nothing else.
  // Returns the cycle in which the accepted write started.
  task automatic command_when_idle(input int opcode, output longint started);
    logic [1:0] response;
    int refused;
    refused = 0;
    forever begin
      started = cycle;
      quick_write(REG_COMMAND, 32'(opcode), response);
      if (response == RESP_OKAY) break;
      refused++;
      if (response != RESP_SLVERR || refused > 20000) begin
        fail($sformatf("COMMAND %0d not accepted", opcode));
        break;
      end
    end
    seq_expected = (seq_expected + 1) % 256;
  endtask

  task automatic finish_commands(string where, int opcode, output longint done);
    logic [31:0] status;
    wait_idle(status);
    done = cycle;
    if (status[7:4] != RC_OK || int'(status[11:8]) != opcode || int'(status[23:16]) != seq_expected)
      fail($sformatf("%s: STATUS after the last command reads %08h, expected OK, opcode %0d, seq %0d", where, status,
                     opcode, seq_expected));
  endtask

  task automatic write_word(int bank, int sram, int row, logic [127:0] word);
    write_reg(REG_LOCATION, location(bank, sram, row));
    for (int i = 0; i < 4; i++) write_reg(REG_DATA0 + 16'(4 * i), word[32 * i +: 32]);
  endtask

  task automatic quick_word(int bank, int sram, int row, logic [127:0] word);
    logic [1:0] response;
    quick_write(REG_LOCATION, location(bank, sram, row), response);
    for (int i = 0; i < 4; i++) quick_write(REG_DATA0 + 16'(4 * i), word[32 * i +: 32], response);
  endtask

  task automatic finish_race(string where);
    release_answers();
    wait_cycles(100);
    drain_all_answered(where);
    note($sformatf("%s: longest wait of a lookup of (P1, I) %0d cycles", where, watch_latency));
    if (watch_latency < 64)
      fail($sformatf("%s: no lookup of (P1, I) took 64 cycles, so host bank %0d was not kept busy (longest %0d)", where,
                     RACE_HOST_BANK, watch_latency));
    watch_key = -1;
  endtask

  task automatic run_clear_race();
    int hammer [$];
    int race_key;
    int code;
    int row;
    logic [11:0] vrf;
    logic [11:0] pid;
    logic [63:0] p1;
    logic [63:0] p2;
    logic [63:0] iid;
    logic [127:0] host_word;
    logic [127:0] prefix_word;
    longint started [3];
    longint done;
    watchdog_limit = 200000;
    start_run();
    vrf = 12'h5A5;

    // CLEAR_TABLE, then RAW_WRITE of host {pid, I} and PREFIX_INSERT of P2, which takes P1's pid again. The arguments
    // of both are written beforehand. The host goes first because a lookup waits at most some 60 cycles after its
    // prefix read, and a PREFIX_INSERT ahead of the host write would take longer than that.
    race_table(vrf, hammer);
    p1 = prefix_at(vrf, 0, 255, 17);
    prefix_insert(vrf, p1, code, pid);
    if (pid != 12'h0FF) fail($sformatf("P1 got pid %03h, expected bank 0 way 0 row 255", pid));
    iid = iid_at(pid, RACE_HOST_BANK, 200, 210);
    race_key = add_key(vrf, p1, iid);
    p2 = prefix_at(vrf, 0, 255, 18);
    host_word = secded_encode(host_data(pid, iid, random_nexthop()));
    set_key(vrf, p2);
    write_word(RACE_HOST_BANK, 2, 200, host_word);
    read_seq();
    start_race(hammer, race_key);
    hold_answers();
    command_when_idle(OP_CLEAR_TABLE, started[0]);
    command_when_idle(OP_RAW_WRITE, started[1]);
    command_when_idle(OP_PREFIX_INSERT, started[2]);
    finish_commands("CLEAR_TABLE race", OP_PREFIX_INSERT, done);
    mirror_clear();
    refresh_all(started[0], started[1]);
    mirror_set(RACE_HOST_BANK, 2, 200, host_word);
    refresh_all(started[1], started[2]);
    mirror_set(0, 0, 255, secded_encode(prefix_data(vrf, p2, 0)));
    refresh_all(started[2], done);
    finish_race("CLEAR_TABLE race");
    if (pid_of(vrf, p2) != pid) fail($sformatf("P2 got pid %03h, expected %03h", pid_of(vrf, p2), pid));
    check_word(0, 0, 255, "P2 after CLEAR_TABLE");
    check_word(RACE_HOST_BANK, 2, 200, "host written after CLEAR_TABLE");

    // RAW_WRITE of P1's way, with the all-zero word and then with another prefix's entry, twice each, since the
    // window for a lookup to read P1 just before the write is short. The host's LOCATION and DATA are written while
    // the first RAW_WRITE runs, because a command takes its arguments when it starts.
    hammer.delete();
    race_table(vrf, hammer);
    for (int round = 0; round < 4; round++) begin
      row = 60 + round;
      p1 = prefix_at(vrf, 0, row, 90);
      prefix_insert(vrf, p1, code, pid);
      iid = iid_at(pid, RACE_HOST_BANK, 220 + round, 230 + round);
      race_key = add_key(vrf, p1, iid);
      p2 = prefix_at(vrf, 0, row, 91);
      host_word = secded_encode(host_data(pid, iid, random_nexthop()));
      prefix_word = round % 2 == 0 ? '0 : secded_encode(prefix_data(vrf, p2, 0));
      write_word(0, 0, row, prefix_word);
      read_seq();
      start_race(hammer, race_key);
      hold_answers();
      command_when_idle(OP_RAW_WRITE, started[0]);
      quick_word(RACE_HOST_BANK, 2, 220 + round, host_word);
      command_when_idle(OP_RAW_WRITE, started[1]);
      finish_commands("RAW_WRITE race", OP_RAW_WRITE, done);
      mirror_set(0, 0, row, prefix_word);
      refresh_all(started[0], started[1]);
      mirror_set(RACE_HOST_BANK, 2, 220 + round, host_word);
      refresh_all(started[1], done);
      finish_race(round % 2 == 0 ? "RAW_WRITE invalidating a prefix way" : "RAW_WRITE overwriting a prefix way");
    end
    check_all_keys(hammer, "after the races");
  endtask

  // reference count

  task automatic expect_count(logic [11:0] vrf, logic [63:0] prefix, int expected, string what);
    prefix_view_t pv;
    prefix_entry_t entry;
    logic [127:0] word;
    logic [1:0] flags;
    pv = prefix_view(vrf, prefix);
    read_word_command(OP_READ, pv.bank, pv.way, pv.row[pv.way], word, flags);
    entry = secded_decode(word).data;
    if (!entry.valid || entry.prefix != prefix || int'(entry.count) != expected)
      fail($sformatf("%s: prefix entry reads valid %0b count %0d, expected count %0d", what, entry.valid, entry.count,
                     expected));
  endtask

  // count read back by READ after every step
  task automatic check_reference_count(inout int keys [$]);
    int code;
    int count;
    int id;
    logic [11:0] vrf;
    logic [11:0] pid;
    logic [63:0] prefix;
    logic [63:0] host;
    logic [63:0] set [5];
    logic [63:0] other;
    vrf = 12'h0A1;
    prefix = prefix_at(vrf, 4, 80, 81);
    prefix_insert(vrf, prefix, code, pid);
    check_code("PREFIX_INSERT for the count", code, RC_OK);
    host = iid_at(pid, 3, 90, 91);
    id = add_key(vrf, prefix, host);
    host_insert(vrf, prefix, host, 18'h0_0A01);
    expect_count(vrf, prefix, 1, "one host");
    host_insert(vrf, prefix, host, 18'h0_0A02);
    expect_count(vrf, prefix, 1, "the host inserted again with a new next hop");
    for (int i = 0; i < 16; i++) send_one(i % 2, id);
    drain_all_answered("host inserted again");
    if (current_answer(id) != {1'b1, 18'h0_0A02}) fail("the re-inserted host does not answer its new next hop");
    host_command(OP_HOST_DELETE, vrf, prefix, host, 18'h0, code);
    check_code("HOST_DELETE of the only host", code, RC_OK);
    expect_count(vrf, prefix, 0, "the only host deleted");
    prefix_delete(vrf, prefix, code);
    check_code("PREFIX_DELETE at count 0", code, RC_OK);

    // refused and aborted inserts
    prefix_insert(vrf, prefix, code, pid);
    for (int i = 0; i < 5; i++) set[i] = iid_at(pid, 3, 92, 93);
    for (int i = 0; i < 4; i++) host_insert(vrf, prefix, set[i], random_nexthop());
    expect_count(vrf, prefix, 4, "four hosts in one set");
    host_insert(vrf, prefix, set[4], random_nexthop(), RC_FULL);
    expect_count(vrf, prefix, 4, "an insert refused with FULL");
    other = iid_at(pid, 3, 94, 95);
    flip_bits(3, 3, 94, 11, 12);
    host_insert(vrf, prefix, other, random_nexthop(), RC_UNCORRECTABLE);
    expect_count(vrf, prefix, 4, "an insert aborted on an uncorrectable slot");
    raw_write(3, 3, 94, '0);
    host_insert(vrf, prefix, set[0], random_nexthop());
    expect_count(vrf, prefix, 4, "a host of a full set inserted again");

    // count limit
    set_count(vrf, prefix, 65535);
    host_insert(vrf, prefix, other, random_nexthop(), RC_COUNT_LIMIT);
    expect_count(vrf, prefix, 65535, "a new host refused with COUNT_LIMIT");
    host_insert(vrf, prefix, set[1], random_nexthop());
    expect_count(vrf, prefix, 65535, "a present host inserted again at the limit");
    set_count(vrf, prefix, 4);
    for (int i = 0; i < 4; i++) begin
      keys.push_back(add_key(vrf, prefix, set[i]));
      host_command(OP_HOST_DELETE, vrf, prefix, set[i], 18'h0, code);
    end
    expect_count(vrf, prefix, 0, "every host of the set deleted");
    prefix_delete(vrf, prefix, code);
    check_code("PREFIX_DELETE after the set", code, RC_OK);
  endtask

  // host with next hop 5 in slot 0 and in bucket B, then updated, inserted or deleted under lookups
  task automatic check_duplicated_host(inout int keys [$]);
    int code;
    int id;
    int copy;
    logic [11:0] vrf;
    logic [11:0] pid;
    logic [63:0] prefix;
    logic [63:0] host;
    logic [127:0] word;
    vrf = 12'h0A4;
    prefix = prefix_at(vrf, 6, 90, 91);
    prefix_insert(vrf, prefix, code, pid);
    host = iid_at(pid, 5, 120, 121);
    id = add_key(vrf, prefix, host);
    keys.push_back(id);
    for (int round = 0; round < 3; round++) begin
      copy = (round == 1) ? 3 : 2;
      word = secded_encode(host_data(pid, host, 18'd5));
      raw_write(5, 2, 120, word);
      raw_write(5, 2 + copy, 121, word);
      set_count(vrf, prefix, 1);
      for (int i = 0; i < 16; i++) send_one(i % 2, id);
      drain_all_answered("duplicated host");
      random_keys = '{id};
      sender_random = '{1'b1, 1'b1};
      if (round == 0) host_command(OP_NEXTHOP_UPDATE, vrf, prefix, host, 18'd9, code);
      if (round == 1) host_command(OP_HOST_INSERT, vrf, prefix, host, 18'd9, code);
      if (round == 2) host_command(OP_HOST_DELETE, vrf, prefix, host, 18'h0, code);
      check_code("command on a duplicated host", code, RC_OK);
      drain_all_answered("lookups during a command on a duplicated host");
      for (int i = 0; i < 32; i++) send_one(i % 2, id);
      drain_all_answered("lookups after a command on a duplicated host");
      if (current_answer(id) != (round == 2 ? 19'd0 : {1'b1, 18'd9}))
        fail($sformatf("duplicated host answers %05h after the command", current_answer(id)));
      check_word(5, 2, 120, "slot 0 copy");
      check_word(5, 2 + copy, 121, "bucket B copy");
      check_word(6, 0, 90, "count of the duplicated host");
      expect_count(vrf, prefix, round == 2 ? 0 : 1, "after a command on a duplicated host");
    end
  endtask

  // A core reset between the move and the placement of a one-move HOST_INSERT leaves the moved host in slot 0 and in
  // bucket B. The reset delay is found by bisection, with the chain restored after every try.
  task automatic move_outcome(input int bank, input logic [11:0] pid, input logic [63:0] moved, input logic [63:0] fresh,
                              output int outcome);
    logic [127:0] word;
    logic [1:0] flags;
    host_entry_t head;
    host_entry_t target;
    raw_read(bank, 2, 10, word, flags);
    head = secded_decode(word).data;
    raw_read(bank, 4, 21, word, flags);
    target = secded_decode(word).data;
    if (head.valid && head.iid == fresh) outcome = 3;
    else if (target.valid && target.iid == moved && head.valid && head.iid == moved) outcome = 2;
    else outcome = 0;
  endtask

  task automatic interrupted_move(input logic [11:0] vrf, input logic [63:0] prefix, input logic [63:0] fresh,
                                  input int delay);
    logic [1:0] response;
    hold_answers();
    set_key(vrf, prefix, fresh, random_nexthop());
    axi_write(REG_COMMAND, OP_HOST_INSERT, response);
    expect_response("HOST_INSERT with one move", response, RESP_OKAY);
    wait_cycles(delay);
    inside_cycle();
    assert_core_reset(1);
    wait_cycles(8);
    finish_core_reset();
    release_answers();
  endtask

  task automatic check_duplicated_by_reset(inout int keys [$]);
    int code;
    int count;
    int low;
    int high;
    int outcome;
    int id;
    logic [11:0] vrf;
    logic [11:0] pid;
    logic [63:0] prefix;
    logic [63:0] fresh;
    logic [63:0] moved;
    logic [127:0] moved_word;
    logic [127:0] word;
    prefix_view_t pv;
    prefix_entry_t prefix_entry;
    host_entry_t moved_entry;
    vrf = 12'h0A5;
    build_chain(vrf, 0, 1, prefix, fresh, keys);
    pv = prefix_view(vrf, prefix);
    pid = pv.pid;
    prefix_entry = pv.data;
    count = int'(prefix_entry.count);
    moved_word = mirror.word[word_index(0, 2, 10)];
    moved_entry = secded_decode(moved_word).data;
    moved = moved_entry.iid;
    id = add_key(vrf, prefix, moved);
    low = 0;
    high = 400;
    outcome = 0;
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      interrupted_move(vrf, prefix, fresh, middle);
      move_outcome(0, pid, moved, fresh, outcome);
      if (outcome >= 2) high = middle;
      else low = middle + 1;
      raw_write(0, 2, 10, moved_word);
      raw_write(0, 4, 21, '0);
      set_count(vrf, prefix, count);
    end
    interrupted_move(vrf, prefix, fresh, low);
    move_outcome(0, pid, moved, fresh, outcome);
    if (outcome != 2) begin
      fail($sformatf("no core reset left the moved host in both slots (earliest completed move at delay %0d)", low));
      return;
    end
    note($sformatf("a core reset %0d cycles into HOST_INSERT left the moved host in slot 0 and in bucket B", low));
    resync_word(0, 2, 10, word);
    resync_word(0, 4, 21, word);
    resync_word(pv.bank, pv.way, pv.row[pv.way], word);
    refresh_all(cycle, cycle);
    for (int i = 0; i < 16; i++) send_one(i % 2, id);
    drain_all_answered("host duplicated by a core reset");
    random_keys = '{id};
    sender_random = '{1'b1, 1'b1};
    host_command(OP_NEXTHOP_UPDATE, vrf, prefix, moved, 18'd9, code);
    check_code("NEXTHOP_UPDATE of a host duplicated by a core reset", code, RC_OK);
    drain_all_answered("lookups during the update of a host duplicated by a core reset");
    for (int i = 0; i < 32; i++) send_one(i % 2, id);
    drain_all_answered("lookups after the update of a host duplicated by a core reset");
    if (current_answer(id) != {1'b1, 18'd9}) fail($sformatf("host duplicated by a core reset answers %05h", current_answer(id)));
    check_word(0, 2, 10, "slot 0 copy left by a core reset");
    check_word(0, 4, 21, "bucket B copy left by a core reset");
    check_word(pv.bank, pv.way, pv.row[pv.way], "count after the update of a host duplicated by a core reset");
    keys.push_back(id);
  endtask

  // run selection

  // A run holds one test or several, separated by commas. Each test starts from both resets, and both_resets must
  // come first, because it judges the start of the simulation.
  initial begin
    string tests;
    string names [$];
    int from;
    tests = test_name;
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("error_limit=%d", error_limit));
    from = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        names.push_back(tests.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (names[n]) begin
      test_name = names[n];
      note($sformatf("run %s", test_name));
      if (n > 0) begin
        sender_random = '{1'b0, 1'b0};
        drain_all_answered($sformatf("before %s", test_name));
      end
      watchdog_base = cycle;
      case (test_name)
        "workload": run_workload();
        "unloaded": run_unloaded();
        "commands": run_commands();
        "ecc": run_ecc();
        "core_reset": run_core_reset();
        "axi_reset": run_axi_reset();
        "reuse": run_reuse();
        "credits": run_credits();
        "stale_sender": run_stale_sender();
        "ordering": run_ordering();
        "murphi_cases": run_murphi_cases();
        "power_up": run_power_up();
        "both_resets": begin
          if (n > 0) fail("both_resets must be the first test of its run");
          else run_both_resets();
        end
        "clear_race": run_clear_race();
        default: fail($sformatf("unknown run %s", test_name));
      endcase
    end
    finish_run();
  end

endmodule
