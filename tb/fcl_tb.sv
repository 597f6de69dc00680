`timescale 1ns/1ps

// Ermine-FCL self-checking top-level testbench
module fcl_tb;

  import fcl_pkg::KEY_W;
  import fcl_pkg::SHARDS;
  import fcl_pkg::MACROS;
  import fcl_pkg::PENDING_DEPTH;
  import fcl_model_pkg::*;
  import fcl_tb_pkg::*;

  localparam int NEVER = 32'h7fffffff;
  localparam int GRANT_MARGIN = 16;
  localparam int ROUND_ROBIN_GAP = 8;
  localparam int DSCP_WINDOW = 8;
  localparam int QUEUE_SETTLE = 3;
  localparam int COUNT_DELAY = 2;
  localparam int REPORT_PATH_RECORDS = 5;
  localparam int SWEEP_CYCLES = 256;
  localparam int MARCH_CYCLES = 2560;
  localparam int WORKLOAD_PHASE = 4000;
  localparam int MIN_CORE_RESET = 16;
  localparam int MIN_AXIL_RESET = 16;
  localparam logic [31:0] ID_VALUE = 32'h46434c01;
  localparam logic [31:0] IDCODE_VALUE = 32'h10FC1001;

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_DEFAULT_QUEUE = 10'h004;
  localparam logic [9:0] REG_HDR0 = 10'h010;
  localparam logic [9:0] REG_HDR1 = 10'h014;
  localparam logic [9:0] REG_HIT = 10'h018;
  localparam logic [9:0] REG_MISS = 10'h01C;
  localparam logic [9:0] REG_MISS_DROP = 10'h020;
  localparam logic [9:0] REG_EXCEPTION = 10'h024;
  localparam logic [9:0] REG_DSCP = 10'h100;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Ports of the block
  logic clk;
  logic rst_n;
  logic s_axil_aclk;
  logic s_axil_aresetn;
  logic tap_tck;
  logic tap_trst_n;
  logic tap_tms;
  logic tap_tdi;

  // TAP pins are driven from the clock tick, because writes made in class
  // code do not wake the design's combinational logic in this simulator
  logic tap_tms_value = 1'b1;
  logic tap_tdi_value = 1'b0;
  logic tap_trst_value = 1'b0;
  logic tap_tdo;
  logic test_mode;
  logic test_se;
  logic [35:0] test_si;
  logic [35:0] test_so;
  logic ing0_tvalid;
  logic ing0_tready;
  logic [255:0] ing0_tdata;
  logic [31:0] ing0_tkeep;
  logic ing0_tlast;
  logic ing1_tvalid;
  logic ing1_tready;
  logic [255:0] ing1_tdata;
  logic [31:0] ing1_tkeep;
  logic ing1_tlast;
  logic res0_valid;
  logic [2:0] res0_status;
  logic [3:0] res0_tid;
  logic [3:0] res0_queue;
  logic [2:0] res0_prio;
  logic [13:0] res0_rule;
  logic res1_valid;
  logic [2:0] res1_status;
  logic [3:0] res1_tid;
  logic [3:0] res1_queue;
  logic [2:0] res1_prio;
  logic [13:0] res1_rule;
  logic lrn_valid;
  logic lrn_ready;
  logic lrn_op;
  logic [7:0] lrn_tag;
  logic [KEY_W-1:0] lrn_key;
  logic [3:0] lrn_tid;
  logic [3:0] lrn_queue;
  logic [13:0] lrn_rule;
  logic rpt_valid;
  logic rpt_ready;
  logic rpt_kind;
  logic rpt_port;
  logic [KEY_W-1:0] rpt_key;
  logic [7:0] rpt_tag;
  logic [2:0] rpt_status;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [9:0] s_axil_awaddr;
  logic [2:0] s_axil_awprot;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [9:0] s_axil_araddr;
  logic [2:0] s_axil_arprot;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  fcl_top dut (.*);

  // Run settings

  string test_name;
  int seed;
  real period_ns;
  real high_ns;
  real low_ns;
  real drive_ns;
  real sample_ns;
  int errors;
  int unsigned cycle;
  int watchdog_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.937;
    end
    void'($urandom(seed));
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = period_ns - high_ns;
    drive_ns = real'($rtoi(period_ns * 250.0 + 0.5)) / 1000.0;
    sample_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  // Clocks

  // The AXI4-Lite clock toggles on every rising edge of clk, which puts its
  // rising edges on every other one
  initial begin
    clk = 1'b0;
    s_axil_aclk = 1'b0;
    #(1.0);
    forever begin
      s_axil_aclk = ~s_axil_aclk;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  bit tck_running = 1'b1;

  initial begin
    tap_tck = 1'b0;
    #(7.3);
    forever begin
      if (tck_running) begin
        tap_tck = 1'b1;
        #(20.0);
        tap_tck = 1'b0;
        #(20.0);
      end else begin
        #(1.0);
      end
    end
  end

  // Scoreboard records

  // Cycles in which a counter read may or may not include one event
  class count_event;
    int first;
    int last;
  endclass

  // Events of one counter, with those long past folded into base
  class count_history;
    count_event events[$];
    int base;

    function count_event add(int first, int last, int now);
      count_event item = new();
      item.first = first;
      item.last = last;
      events.push_back(item);
      while (events[0].last < now - 4096) begin
        void'(events.pop_front());
        base++;
      end
      return item;
    endfunction

    function void clear();
      events.delete();
      base = 0;
    endfunction
  endclass

  // A DEFAULT_QUEUE value that results may carry from cycle from and must
  // carry from cycle settle on, until a later value settles
  class queue_change;
    int from;
    int settle;
    logic [3:0] value;
    bit reset_clear;
  endclass

  class header_record;
    frame source;
    parse_t parsed;
    int accept;
    bit port;
    bit during_axil_reset;
    count_event header_event;
  endclass

  class command_record;
    bit remove;
    key_t key;
    payload_t payload;
    logic [7:0] tag;
    int shard;
    int accept;
    int report;
    bit credit;
    bit stored_after;
    payload_t payload_after;
    logic [2:0] status;
    int moves;
  endclass

  class key_history;
    bit base_stored;
    payload_t base_payload;
    command_record commands[$];
  endclass

  class learn_command;
    bit remove;
    key_t key;
    payload_t payload;
    int not_before;
    command_record record;
  endclass

  class value_event;
    int from;
    int to;
    int value;
  endclass

  class value_history;
    value_event events[$];

    function value_event add(int from, int to, int value, int now);
      value_event item = new();
      item.from = from;
      item.to = to;
      item.value = value;
      events.push_back(item);
      while (events.size() > 2 && events[1].to < now - 4096) begin
        void'(events.pop_front());
      end
      return item;
    endfunction

    function logic [15:0] allowed(int first, int last);
      logic [15:0] result = '0;
      int base = 0;
      foreach (events[i]) begin
        if (events[i].to < first && events[i].to >= events[base].to) begin
          base = i;
        end
      end
      result[events[base].value] = 1'b1;
      foreach (events[i]) begin
        if (events[i].from <= last && events[i].to >= first) begin
          result[events[i].value] = 1'b1;
        end
      end
      return result;
    endfunction
  endclass

  class axil_op;
    bit write;
    logic [9:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
    bit address_done;
    bit data_done;
    bit done;
    bit aborted;
    logic [31:0] read_data;
    logic [1:0] response;
    int start;
    int address_cycle;
    int data_cycle;
    int end_cycle;
    value_event change;
    queue_change queue_update;
  endclass

  fcl_model model = new();
  key_history history [key_t];
  command_record outstanding [int];
  command_record shard_order [SHARDS][$];
  int shard_outstanding [SHARDS];
  header_record expected [2][$];
  key_t miss_expected [2][$];
  key_t miss_reported [2][$];

  // Counters as the bench sees them, since the last core reset
  int header_count [2];
  int hit_count;
  int miss_count;
  int exception_count;
  int pending_count;
  int drop_count;
  int learn_reports;
  int miss_reports;

  // Register state in the AXI4-Lite domain and its history for the parsers
  logic [2:0] dscp_value [64];
  logic [3:0] queue_value;
  value_history dscp_events [64];
  value_history queue_events = new();

  // Register values as the ports show them
  queue_change queue_changes[$];
  int axil_clear_cycle;
  bit axil_clear_seen;
  int axil_low_cycle;
  int dscp_offer_after_clear [64];
  logic [2:0] dscp_before_clear [64];
  bit bvalid_seen;

  // Counter events since the last core reset: HDR0, HDR1, HIT, MISS, EXCEPTION
  count_history counts [5];
  int core_reset_seen;

  // Statistics that tests read
  int same_cycle_count;
  int latency_max;
  int latency_min;
  int exception_latency_max;
  int exception_latency_min;
  int first_failed_stored;
  int header_accepts [2][$];
  int insert_accepts[$];
  int learn_accepts[$];
  int queue_edge_results [2];
  int queue_early_old;
  int queue_reset_results;
  int priority_reset_results;
  int exact_count_reads;
  int count_reads;
  bit count_after_edge [5];
  bit count_before_edge [5];

  // Ingress, learn and report drivers

  frame ingress_queue [2][$];
  frame ingress_frame [2];
  int ingress_beat [2];
  int ingress_gap [2];
  bit ingress_open [2];

  learn_command learn_queue[$];
  learn_command learn_current;
  int tag_cursor;

  int report_mode;
  int report_percent;
  int report_period;

  localparam int REPORT_ALWAYS = 0;
  localparam int REPORT_RANDOM = 1;
  localparam int REPORT_PERIODIC = 2;
  localparam int REPORT_STALL = 3;

  bit report_held;
  logic rpt_kind_held;
  logic rpt_port_held;
  logic [KEY_W-1:0] rpt_key_held;
  logic [7:0] rpt_tag_held;
  logic [2:0] rpt_status_held;

  // Resets and their synchronizer images

  int core_reset_hold;
  int axil_reset_hold;
  logic [1:0] core_sync;
  logic [1:0] axil_sync;
  bit core_in_reset;
  bit core_registers_reset;
  bit core_was_in_reset;
  int core_reset_end;
  bit axil_in_reset;
  bit axil_registers_reset;
  bit armed;
  int core_reset_assert;
  int axil_reset_assert;

  axil_op axil_write_op;
  axil_op axil_read_op;
  int axil_bready_percent = 100;
  int axil_rready_percent = 100;

  // History of values seen by the parsers

  function automatic void add_event(value_history history_of, input int from, input int to, input int value);
    void'(history_of.add(from, to, value, int'(cycle)));
  endfunction

  function automatic void reset_register_values(int from, int to);
    for (int d = 0; d < 64; d++) begin
      dscp_value[d] = 3'(d >> 3);
      add_event(dscp_events[d], from, to, d >> 3);
    end
    queue_value = '0;
    add_event(queue_events, from, to, 0);
  endfunction

  // Register model at an AXI4-Lite reset. The parsers and the merge see the
  // reset values only from the clear, where axil_cleared enters them.
  function automatic void axil_reset_values();
    for (int d = 0; d < 64; d++) begin
      dscp_before_clear[d] = dscp_value[d];
      dscp_value[d] = 3'(d >> 3);
    end
    queue_value = '0;
  endfunction

  // The reset value settles at the clear, and no value written before the
  // clear settles after it
  function automatic void clear_events(value_history history_of, int value);
    foreach (history_of.events[i]) begin
      if (history_of.events[i].from != NEVER && history_of.events[i].to != NEVER &&
          history_of.events[i].to > int'(cycle)) begin
        history_of.events[i].to = int'(cycle);
      end
    end
    add_event(history_of, int'(cycle), int'(cycle), value);
  endfunction

  // DEFAULT_QUEUE values that a result leaving in cycle now may carry, with
  // the index of the last value settled by then
  function automatic logic [15:0] queue_allowed(input int now, output int base);
    logic [15:0] result = '0;
    base = 0;
    foreach (queue_changes[i]) begin
      if (queue_changes[i].settle <= now) begin
        base = i;
      end
    end
    result[queue_changes[base].value] = 1'b1;
    for (int i = base + 1; i < queue_changes.size(); i++) begin
      if (queue_changes[i].from <= now) begin
        result[queue_changes[i].value] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic queue_change add_queue_change(int from, int settle, logic [3:0] value, bit reset_clear);
    queue_change item = new();
    int base;
    int oldest = cycle;
    oldest -= 64;
    item.from = from;
    item.settle = settle;
    item.value = value;
    item.reset_clear = reset_clear;
    queue_changes.push_back(item);
    void'(queue_allowed(oldest, base));
    repeat (base) void'(queue_changes.pop_front());
    return item;
  endfunction

  // The AXI4-Lite registers clear at the edge after their logic enters
  // reset, which is this cycle. DEFAULT_QUEUE then reaches the results within
  // the three cycles that a write takes from its response.
  function automatic void axil_cleared();
    axil_clear_cycle = int'(cycle);
    foreach (dscp_offer_after_clear[d]) begin
      dscp_offer_after_clear[d] = NEVER;
      clear_events(dscp_events[d], d >> 3);
    end
    clear_events(queue_events, 0);
    void'(add_queue_change(int'(cycle), int'(cycle) + QUEUE_SETTLE, 4'd0, 1'b1));
  endfunction

  // Counter reads

  function automatic int count_index(logic [9:0] address);
    case (address[9:2])
      8'h04: return 0;
      8'h05: return 1;
      8'h06: return 2;
      8'h07: return 3;
      8'h09: return 4;
      default: return -1;
    endcase
  endfunction

  function automatic string count_name(int index);
    case (index)
      0: return "HDR0_COUNT";
      1: return "HDR1_COUNT";
      2: return "HIT_COUNT";
      3: return "MISS_COUNT";
      default: return "EXCEPTION_COUNT";
    endcase
  endfunction

  function automatic count_event add_count(int index, int first, int last);
    return counts[index].add(first, last, int'(cycle));
  endfunction

  // A read whose address is accepted in cycle t counts every event whose
  // window ended before t, and may count those whose window holds t
  function automatic void check_count_read(axil_op read);
    int index = count_index(read.address);
    int t = read.address_cycle;
    int low;
    int high;
    if (index < 0 || !armed || core_reset_seen >= read.start - 1) begin
      return;
    end
    low = counts[index].base;
    high = counts[index].base;
    foreach (counts[index].events[i]) begin
      count_event item = counts[index].events[i];
      if (item.last < t) low++;
      if (item.first <= t) high++;
      if (item.last == t - 1) count_after_edge[index] = 1'b1;
      if (item.first == t + 1) count_before_edge[index] = 1'b1;
    end
    count_reads++;
    if (low == high) begin
      exact_count_reads++;
    end
    if (int'(read.read_data) < low || int'(read.read_data) > high) begin
      fail($sformatf("%s read %0d with its address accepted in cycle %0d, expected %0d to %0d", count_name(index),
                     read.read_data, t, low, high));
    end
  endfunction

  // Outcomes a lookup may return, from the commands of its key around it

  function automatic void allowed_outcomes(key_t key, int first, int last, output bit miss_ok,
                                           output bit pending_ok, ref payload_t hits[$]);
    key_history entry;
    command_record window[$];
    bit stored;
    payload_t payload;
    int index;
    int granted;

    miss_ok = 1'b0;
    pending_ok = 1'b0;
    hits.delete();
    if (!history.exists(key)) begin
      miss_ok = 1'b1;
      return;
    end
    entry = history[key];
    stored = entry.base_stored;
    payload = entry.base_payload;
    index = 0;
    while (index < entry.commands.size() && entry.commands[index].report < first) begin
      stored = entry.commands[index].stored_after;
      payload = entry.commands[index].payload_after;
      index++;
    end
    while (index < entry.commands.size() && entry.commands[index].accept < last) begin
      window.push_back(entry.commands[index]);
      index++;
    end

    // A command accepted with a free credit well before the header is granted first
    granted = 0;
    foreach (window[i]) begin
      if (window[i].credit && window[i].accept + GRANT_MARGIN <= first) begin
        granted = i + 1;
      end
    end

    for (int applied = 0; applied <= window.size(); applied++) begin
      bit state_stored = applied == 0 ? stored : window[applied-1].stored_after;
      payload_t state_payload = applied == 0 ? payload : window[applied-1].payload_after;
      int least = applied > granted ? applied : granted;
      bit insert_before = 1'b0;
      bit insert_any = 1'b0;
      if (state_stored) begin
        hits.push_back(state_payload);
        continue;
      end
      for (int i = applied; i < window.size(); i++) begin
        if (!window[i].remove) begin
          insert_any = 1'b1;
          if (i < least) begin
            insert_before = 1'b1;
          end
        end
      end
      if (!insert_before) begin
        miss_ok = 1'b1;
      end
      if (insert_any) begin
        pending_ok = 1'b1;
      end
    end
  endfunction

  function automatic void flush_core();
    expected[0].delete();
    expected[1].delete();
    miss_expected[0].delete();
    miss_expected[1].delete();
    miss_reported[0].delete();
    miss_reported[1].delete();
    history.delete();
    outstanding.delete();
    foreach (shard_order[shard]) begin
      shard_order[shard].delete();
      shard_outstanding[shard] = 0;
    end
    model.reset();
    header_count[0] = 0;
    header_count[1] = 0;
    hit_count = 0;
    miss_count = 0;
    exception_count = 0;
    drop_count = 0;
    foreach (counts[i]) begin
      counts[i].clear();
    end
    for (int port = 0; port < 2; port++) begin
      if (ingress_frame[port] != null) begin
        ingress_beat[port] = 0;
      end
    end
    if (learn_current != null) begin
      learn_current.record = null;
    end
  endfunction

  // Table cleared by MBIST, with every command completed
  function automatic void table_cleared();
    model.clear_table();
    history.delete();
  endfunction

  // Result checks

  function automatic void check_result(int port, logic [2:0] status, logic [3:0] tid, logic [3:0] queue,
                                       logic [2:0] priority_value, logic [13:0] rule);
    header_record header;
    int dscp;
    logic [15:0] priorities;
    logic [15:0] queues;
    logic [15:0] strict_queues;
    int base;
    bit miss_ok;
    bit pending_ok;
    payload_t hits[$];
    string where;
    int latency;

    if (expected[port].size() == 0) begin
      fail($sformatf("res%0d result with no header in flight (status %0d)", port, status));
      return;
    end
    header = expected[port].pop_front();
    header.header_event.last = int'(cycle);
    latency = int'(cycle) - header.accept;
    where = $sformatf("res%0d %s frame of %0d bytes accepted in cycle %0d", port, header.source.name,
                      header.source.length, header.accept);

    dscp = header.parsed.has_dscp ? int'(header.parsed.dscp) : 0;
    priorities = dscp_events[dscp].allowed(header.accept - DSCP_WINDOW, header.accept + DSCP_WINDOW);
    if (!priorities[priority_value]) begin
      fail($sformatf("%s: prio %0d, expected one of %b for DSCP %0d", where, priority_value,
                     priorities[7:0], dscp));
    end

    // Reset entry after an AXI4-Lite reset, until the entry is written again
    if (header.accept > axil_clear_cycle + DSCP_WINDOW && header.accept + DSCP_WINDOW < dscp_offer_after_clear[dscp]) begin
      if (priority_value != 3'(dscp >> 3)) begin
        fail($sformatf("%s: prio %0d, expected the reset entry %0d of DSCP %0d after the AXI4-Lite reset", where,
                       priority_value, dscp >> 3, dscp));
      end
      if (header.during_axil_reset && dscp_before_clear[dscp] != 3'(dscp >> 3)) begin
        priority_reset_results++;
      end
    end

    if (!header.parsed.lookup) begin
      if (status != header.parsed.status) begin
        fail($sformatf("%s: status %0d, expected exception %0d", where, status, header.parsed.status));
      end
      if (latency > exception_latency_max) exception_latency_max = latency;
      if (latency < exception_latency_min) exception_latency_min = latency;
    end else begin
      allowed_outcomes(header.parsed.key, header.accept, int'(cycle), miss_ok, pending_ok, hits);
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
      if (status == HIT) begin
        bit found = 1'b0;
        foreach (hits[i]) begin
          if (hits[i] == {tid, queue, rule}) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          fail($sformatf("%s: HIT tid %0d queue %0d rule %0d, allowed %0d hit payloads, miss %0d pending %0d",
                         where, tid, queue, rule, hits.size(), miss_ok, pending_ok));
        end
      end else if (status == MISS) begin
        if (!miss_ok) begin
          fail($sformatf("%s: MISS not allowed (hits %0d, pending %0d), key %h", where, hits.size(), pending_ok,
                         header.parsed.key));
        end
        miss_expected[port].push_back(header.parsed.key);
      end else if (status == PENDING) begin
        if (!pending_ok) begin
          fail($sformatf("%s: PENDING not allowed (hits %0d, miss %0d)", where, hits.size(), miss_ok));
        end
        pending_count++;
      end else begin
        fail($sformatf("%s: status %0d on a lookup, key %h", where, status, header.parsed.key));
      end
    end

    if (status != HIT) begin
      queues = queue_events.allowed(header.accept - DSCP_WINDOW, int'(cycle) + DSCP_WINDOW);
      if (tid != {1'b0, priority_value}) begin
        fail($sformatf("%s: tid %0d is not the priority %0d", where, tid, priority_value));
      end
      if (!queues[queue]) begin
        fail($sformatf("%s: queue %0d, expected DEFAULT_QUEUE in %b", where, queue, queues));
      end

      // From the third cycle after the write response or the reset clear
      strict_queues = queue_allowed(int'(cycle), base);
      if (!strict_queues[queue]) begin
        fail($sformatf("%s: queue %0d, DEFAULT_QUEUE allows only %b in this cycle", where, queue, strict_queues));
      end
      if (base > 0 && queue_changes[base].value != queue_changes[base-1].value) begin
        if (queue_changes[base].settle == int'(cycle) && !queue_changes[base].reset_clear) begin
          queue_edge_results[port]++;
        end
        if (queue_changes[base].reset_clear && axil_in_reset) begin
          queue_reset_results++;
        end
      end
      for (int i = base + 1; i < queue_changes.size(); i++) begin
        if (queue_changes[i].from <= int'(cycle) && queue_changes[i].value != queue &&
            queue_changes[i].settle - int'(cycle) <= QUEUE_SETTLE - 1) begin
          queue_early_old++;
        end
      end
      if (rule != 0) begin
        fail($sformatf("%s: rule %0d on a result that is not HIT", where, rule));
      end
    end

    case (status)
      HIT: hit_count++;
      MISS: miss_count++;
      PENDING: ;
      default: exception_count++;
    endcase
    case (status)
      HIT: void'(add_count(2, int'(cycle), int'(cycle) + COUNT_DELAY));
      MISS: void'(add_count(3, int'(cycle), int'(cycle) + COUNT_DELAY));
      PENDING: ;
      default: void'(add_count(4, int'(cycle), int'(cycle) + COUNT_DELAY));
    endcase
  endfunction

  // Misses of one port leave in order. A report that skips an expected miss
  // means that miss was dropped.
  function automatic void match_misses(int port, bit final_pass);
    while (miss_reported[port].size() > 0 && miss_expected[port].size() > 0) begin
      if (miss_reported[port][0] == miss_expected[port][0]) begin
        void'(miss_reported[port].pop_front());
        void'(miss_expected[port].pop_front());
      end else begin
        void'(miss_expected[port].pop_front());
        drop_count++;
      end
    end
    if (final_pass) begin
      if (miss_reported[port].size() > 0) begin
        fail($sformatf("MISS report of port %0d with no MISS result, key %h", port, miss_reported[port][0]));
        miss_reported[port].delete();
      end
      drop_count += miss_expected[port].size();
      miss_expected[port].delete();
    end
  endfunction

  function automatic void check_report();
    if (rpt_kind == 1'b1) begin
      command_record record;
      if (rpt_port != 1'b0 || rpt_key != '0) begin
        fail($sformatf("LEARN report with port %0d and a non-zero key", rpt_port));
      end
      if (!outstanding.exists(int'(rpt_tag))) begin
        fail($sformatf("LEARN report with tag %0d that is not outstanding (status %0d)", rpt_tag, rpt_status));
        return;
      end
      record = outstanding[int'(rpt_tag)];
      outstanding.delete(int'(rpt_tag));
      if (rpt_status != record.status) begin
        fail($sformatf("LEARN tag %0d (%s, shard %0d, accepted in cycle %0d): status %0d, model %0d, key %h",
                       rpt_tag, record.remove ? "DELETE" : "INSERT", record.shard, record.accept, rpt_status,
                       record.status, record.key));
      end
      if (shard_order[record.shard].size() == 0 || shard_order[record.shard][0] != record) begin
        fail($sformatf("LEARN tag %0d of shard %0d out of its shard's order", rpt_tag, record.shard));
        foreach (shard_order[record.shard][i]) begin
          if (shard_order[record.shard][i] == record) begin
            shard_order[record.shard].delete(i);
            break;
          end
        end
      end else begin
        void'(shard_order[record.shard].pop_front());
      end
      shard_outstanding[record.shard]--;
      record.report = int'(cycle);
      learn_reports++;
      prune_history(record.key);
    end else begin
      if (rpt_tag != 8'd0 || rpt_status != 3'd0) begin
        fail($sformatf("MISS report with tag %0d status %0d", rpt_tag, rpt_status));
      end
      miss_reported[rpt_port].push_back(rpt_key);
      miss_reports++;
      match_misses(int'(rpt_port), 1'b0);
    end
  endfunction

  function automatic void prune_history(key_t key);
    key_history entry;
    if (!history.exists(key)) begin
      return;
    end
    entry = history[key];
    while (entry.commands.size() > 0 && entry.commands[0].report < int'(cycle) - 2000) begin
      entry.base_stored = entry.commands[0].stored_after;
      entry.base_payload = entry.commands[0].payload_after;
      void'(entry.commands.pop_front());
    end
  endfunction

  function automatic void accept_command(learn_command command);
    command_record record = new();
    key_history entry;
    payload_t payload;
    record.remove = command.remove;
    record.key = command.key;
    record.payload = command.payload;
    record.tag = lrn_tag;
    record.shard = hash_shard(command.key);
    record.accept = int'(cycle);
    record.report = NEVER;
    record.credit = shard_outstanding[record.shard] < PENDING_DEPTH;
    record.status = model.learn(command.remove, command.key, command.payload);
    record.moves = model.last_moves;
    record.stored_after = model.find(command.key, payload);
    record.payload_after = payload;
    if (!history.exists(command.key)) begin
      entry = new();
      entry.base_stored = 1'b0;
      entry.base_payload = '0;
      history[command.key] = entry;
    end
    history[command.key].commands.push_back(record);
    outstanding[int'(record.tag)] = record;
    shard_order[record.shard].push_back(record);
    shard_outstanding[record.shard]++;
    command.record = record;
    learn_accepts.push_back(int'(cycle));
    if (!command.remove) begin
      insert_accepts.push_back(int'(cycle));
    end
    if (record.status == FAILED && first_failed_stored < 0) begin
      first_failed_stored = model.stored;
    end
  endfunction

  // Per-cycle drive and sample

  function automatic logic [7:0] frame_byte(frame item, int index);
    return index < item.data.size() ? item.data[index] : 8'($urandom);
  endfunction

  function automatic int frame_beats(frame item);
    int beats = (item.length + 31) / 32;
    if (beats == 0) begin
      beats = 1;
    end else if (item.empty_tail) begin
      beats++;
    end
    return beats;
  endfunction

  function automatic void drive_ingress(int port, output logic valid, output logic [255:0] data,
                                        output logic [31:0] keep, output logic last);
    frame item;
    int first;
    int count;
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = $urandom;
    end
    keep = $urandom;
    last = 1'($urandom);
    valid = 1'b0;
    if (ingress_frame[port] == null) begin
      if (ingress_gap[port] > 0) begin
        ingress_gap[port]--;
        return;
      end
      if (ingress_queue[port].size() == 0 || !ingress_open[port]) begin
        return;
      end
      if (ingress_queue[port][0].gap > 0) begin
        ingress_gap[port] = ingress_queue[port][0].gap - 1;
        ingress_queue[port][0].gap = 0;
        return;
      end
      ingress_frame[port] = ingress_queue[port].pop_front();
      ingress_beat[port] = 0;
    end
    item = ingress_frame[port];
    first = 32 * ingress_beat[port];
    count = item.length - first;
    if (count > 32) count = 32;
    if (count < 0) count = 0;
    for (int i = 0; i < 32; i++) begin
      data[8*i +: 8] = frame_byte(item, first + i);
    end
    keep = count == 32 ? 32'hFFFFFFFF : (32'd1 << count) - 32'd1;
    last = ingress_beat[port] == frame_beats(item) - 1;
    valid = 1'b1;
  endfunction

  function automatic void sample_ingress(int port, logic valid, logic ready, logic last);
    header_record header;
    frame item;
    if (!(valid && ready)) begin
      return;
    end
    item = ingress_frame[port];
    if (item == null) begin
      return;
    end
    ingress_beat[port]++;
    if (!last) begin
      return;
    end
    header = new();
    header.source = item;
    header.port = port[0];
    header.accept = int'(cycle);
    header.during_axil_reset = axil_in_reset;
    header.header_event = add_count(port, int'(cycle), NEVER);
    header.parsed = parse_frame(port[0], item.data, item.length);
    expected[port].push_back(header);
    header_count[port]++;
    header_accepts[port].push_back(int'(cycle));
    ingress_frame[port] = null;
  endfunction

  function automatic logic [7:0] free_tag();
    for (int i = 0; i < 256; i++) begin
      logic [7:0] tag = 8'(tag_cursor + i);
      if (!outstanding.exists(int'(tag))) begin
        tag_cursor = int'(tag) + 1;
        return tag;
      end
    end
    fail("no free learn tag");
    return 8'd0;
  endfunction

  function automatic void drive_learn();
    if (learn_current == null && learn_queue.size() > 0 && learn_queue[0].not_before <= int'(cycle)) begin
      learn_current = learn_queue.pop_front();
      lrn_tag = free_tag();
    end
    if (learn_current == null) begin
      lrn_valid = 1'b0;
      lrn_op = 1'($urandom);
      lrn_tag = 8'($urandom);
      lrn_key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      {lrn_tid, lrn_queue, lrn_rule} = 22'($urandom);
      return;
    end
    lrn_valid = 1'b1;
    lrn_op = learn_current.remove;
    lrn_key = learn_current.key;
    if (learn_current.remove) begin
      {lrn_tid, lrn_queue, lrn_rule} = 22'($urandom);
    end else begin
      {lrn_tid, lrn_queue, lrn_rule} = learn_current.payload;
    end
  endfunction

  function automatic void drive_report_ready();
    case (report_mode)
      REPORT_ALWAYS: rpt_ready = 1'b1;
      REPORT_RANDOM: rpt_ready = $urandom_range(99) < report_percent;
      REPORT_PERIODIC: rpt_ready = (cycle % report_period) == 0;
      default: rpt_ready = 1'b0;
    endcase
  endfunction

  function automatic void drive_all();
    logic valid;
    logic [255:0] data;
    logic [31:0] keep;
    logic last;

    rst_n = core_reset_hold == 0;
    if (core_reset_hold > 0) begin
      core_reset_hold--;
    end
    if (s_axil_aresetn && axil_reset_hold > 0) begin
      axil_low_cycle = int'(cycle);
    end
    s_axil_aresetn = axil_reset_hold == 0;
    if (axil_reset_hold > 0) begin
      axil_reset_hold--;
    end

    drive_ingress(0, valid, data, keep, last);
    ing0_tvalid = valid;
    ing0_tdata = data;
    ing0_tkeep = keep;
    ing0_tlast = last;
    drive_ingress(1, valid, data, keep, last);
    ing1_tvalid = valid;
    ing1_tdata = data;
    ing1_tkeep = keep;
    ing1_tlast = last;

    drive_learn();
    drive_report_ready();
    if (s_axil_aclk) begin
      axil_drive();
    end
    test_si = {4'($urandom), $urandom};
    tap_tms = tap_tms_value;
    tap_tdi = tap_tdi_value;
    tap_trst_n = tap_trst_value;
  endfunction

  function automatic void sample_all();
    bit entering;
    bit leaving;

    // Cycle k of a write is its first cycle with bvalid high
    if (s_axil_bvalid && !bvalid_seen && active(axil_write_op) && axil_write_op.address_done &&
        axil_write_op.data_done && axil_write_op.queue_update != null &&
        axil_write_op.queue_update.settle == NEVER) begin
      axil_write_op.queue_update.settle = int'(cycle) + QUEUE_SETTLE;
    end
    bvalid_seen = s_axil_bvalid;
    if (axil_registers_reset && !axil_clear_seen) begin
      axil_cleared();
    end
    axil_clear_seen = axil_registers_reset;
    if (!rst_n || core_in_reset || core_registers_reset) begin
      core_reset_seen = int'(cycle);
    end

    entering = core_in_reset && !core_was_in_reset;
    leaving = !core_in_reset && core_was_in_reset;
    core_was_in_reset = core_in_reset;
    if (leaving) begin
      core_reset_end = int'(cycle);
    end

    // The synchronizer starts at any value, so its first low output, and
    // with it the first reset of the registers, is only sure from cycle 3
    if (core_registers_reset && cycle >= 3) begin
      armed = 1'b1;
    end
    if (core_in_reset && cycle >= 2) begin
      if (ing0_tready || ing1_tready || lrn_ready) begin
        fail($sformatf("ready high with the core logic in reset (ing0 %0d ing1 %0d lrn %0d)", ing0_tready,
                       ing1_tready, lrn_ready));
      end
    end else if (armed && int'(cycle) < core_reset_end + SWEEP_CYCLES - 4) begin
      if (ing0_tready || ing1_tready || lrn_ready) begin
        fail($sformatf("ready high %0d cycles after the core reset ended, before the clearing sweep",
                       int'(cycle) - core_reset_end));
      end
    end
    if (core_registers_reset && cycle >= 3 && (res0_valid || res1_valid || rpt_valid)) begin
      fail("result or report valid with the core logic in reset");
    end
    if (armed && test_so != '0) begin
      fail($sformatf("test_so %h with test_mode low", test_so));
    end

    sample_ingress(0, ing0_tvalid, ing0_tready, ing0_tlast);
    sample_ingress(1, ing1_tvalid, ing1_tready, ing1_tlast);

    if (armed && res0_valid) begin
      check_result(0, res0_status, res0_tid, res0_queue, res0_prio, res0_rule);
    end
    if (armed && res1_valid) begin
      check_result(1, res1_status, res1_tid, res1_queue, res1_prio, res1_rule);
    end

    if (report_held) begin
      if (!rpt_valid || rpt_kind != rpt_kind_held || rpt_port != rpt_port_held || rpt_key != rpt_key_held ||
          rpt_tag != rpt_tag_held || rpt_status != rpt_status_held) begin
        if (!core_registers_reset && !entering) begin
          fail("report changed or dropped before it was taken");
        end
      end
    end
    if (armed && rpt_valid && rpt_ready) begin
      check_report();
    end
    report_held = rpt_valid && !rpt_ready;
    rpt_kind_held = rpt_kind;
    rpt_port_held = rpt_port;
    rpt_key_held = rpt_key;
    rpt_tag_held = rpt_tag;
    rpt_status_held = rpt_status;

    if (lrn_valid && lrn_ready && learn_current != null) begin
      accept_command(learn_current);
      learn_current = null;
    end

    if (!s_axil_aclk) begin
      axil_sample();
    end

    if (entering) begin
      flush_core();
    end
  endfunction

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
      core_sync = {core_sync[0], rst_n};
      core_registers_reset = core_in_reset;
      core_in_reset = !core_sync[1];
      #(drive_ns);
      if (s_axil_aclk) begin
        axil_sync = {axil_sync[0], s_axil_aresetn};
        axil_registers_reset = axil_in_reset;
        axil_in_reset = !axil_sync[1];
      end
      drive_all();
      #(sample_ns);
      sample_all();
    end
  end

  // AXI4-Lite master, stepped once per AXI4-Lite cycle

  function automatic bit active(axil_op operation);
    if (operation == null) begin
      return 1'b0;
    end
    return !operation.done;
  endfunction

  function automatic bit accepted(axil_op operation);
    if (operation == null) begin
      return 1'b0;
    end
    return operation.address_done;
  endfunction

  function automatic void axil_drive();
    axil_op write = axil_write_op;
    axil_op read = axil_read_op;
    s_axil_awprot = 3'($urandom);
    s_axil_arprot = 3'($urandom);
    s_axil_bready = $urandom_range(99) < axil_bready_percent;
    s_axil_rready = $urandom_range(99) < axil_rready_percent;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_awaddr = 10'($urandom);
    s_axil_wdata = $urandom;
    s_axil_wstrb = 4'($urandom);
    s_axil_araddr = 10'($urandom);

    // Valids stay low while the AXI4-Lite reset is asserted
    if (!s_axil_aresetn) begin
      if (active(write)) begin
        write.aborted = 1'b1;
        write.done = 1'b1;
        write.end_cycle = int'(cycle);
        if (write.change != null) begin
          write.change.to = axil_reset_assert + 3 + DSCP_WINDOW;
        end

        // Offered with the reset already asserted, so never applied
        if (write.start >= axil_low_cycle) begin
          if (write.change != null) begin
            write.change.from = NEVER;
            write.change.to = NEVER;
          end
          if (write.queue_update != null) begin
            write.queue_update.from = NEVER;
          end
        end
      end
      if (active(read)) begin
        read.aborted = 1'b1;
        read.done = 1'b1;
        read.end_cycle = int'(cycle);
      end
      return;
    end
    if (active(write)) begin
      if (!write.address_done && (write.order != 2 || write.data_done)) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = write.address;
      end
      if (!write.data_done && (write.order != 1 || write.address_done)) begin
        s_axil_wvalid = 1'b1;
        s_axil_wdata = write.data;
        s_axil_wstrb = write.strobe;
      end
    end
    if (active(read) && !read.address_done) begin
      s_axil_arvalid = 1'b1;
      s_axil_araddr = read.address;
    end
  endfunction

  function automatic void axil_sample();
    axil_op write = axil_write_op;
    axil_op read = axil_read_op;

    if (cycle >= 4 && axil_in_reset && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      fail("AXI4-Lite ready high with its logic in reset");
    end
    if (cycle >= 4 && axil_registers_reset && (s_axil_bvalid || s_axil_rvalid)) begin
      fail("AXI4-Lite response valid with its logic in reset");
    end
    if (!s_axil_aresetn) begin
      return;
    end
    if (s_axil_bvalid && s_axil_bready && !(accepted(write) && write.data_done)) begin
      fail("AXI4-Lite write response with no write accepted");
    end
    if (s_axil_rvalid && s_axil_rready && !accepted(read)) begin
      fail("AXI4-Lite read response with no read accepted");
    end
    if (active(write)) begin
      if (s_axil_bvalid && s_axil_bready && write.address_done && write.data_done) begin
        write.done = 1'b1;
        write.response = s_axil_bresp;
        write.end_cycle = int'(cycle);
        if (s_axil_bresp != 2'b00) begin
          fail($sformatf("AXI4-Lite write to %h answered %0d", write.address, s_axil_bresp));
        end
        write_effect(write);
      end
      if (s_axil_awvalid && s_axil_awready) begin
        write.address_done = 1'b1;
        write.address_cycle = int'(cycle);
      end
      if (s_axil_wvalid && s_axil_wready) begin
        write.data_done = 1'b1;
        write.data_cycle = int'(cycle);
      end
    end
    if (active(read)) begin
      if (s_axil_rvalid && s_axil_rready && read.address_done) begin
        read.done = 1'b1;
        read.read_data = s_axil_rdata;
        read.response = s_axil_rresp;
        read.end_cycle = int'(cycle);
        if (s_axil_rresp != 2'b00) begin
          fail($sformatf("AXI4-Lite read of %h answered %0d", read.address, s_axil_rresp));
        end
        check_count_read(read);
      end
      if (s_axil_arvalid && s_axil_arready) begin
        read.address_done = 1'b1;
        read.address_cycle = int'(cycle);
      end
    end
  endfunction

  // Register model of a completed write
  function automatic void write_effect(axil_op write);
    int offset = int'(write.address[9:2]);
    int effect = write.address_cycle > write.data_cycle ? write.address_cycle : write.data_cycle;
    if (write.change == null) begin
      return;
    end
    write.change.from = effect - DSCP_WINDOW;
    write.change.to = write.end_cycle + DSCP_WINDOW;
    if (offset == 1) begin
      queue_value = write.data[3:0];
    end else begin
      dscp_value[offset-64] = write.data[2:0];
    end
  endfunction

  // A write that the parsers can see is in the history from the moment it
  // is offered, since the block may apply it before the response
  function automatic void offer_write(axil_op write);
    int offset = int'(write.address[9:2]);
    if (!write.strobe[0]) begin
      return;
    end
    if (offset == 1) begin
      write.change = queue_events.add(write.start - DSCP_WINDOW, NEVER, int'(write.data[3:0]), int'(cycle));
      write.queue_update = add_queue_change(int'(cycle), NEVER, write.data[3:0], 1'b0);
    end else if (offset >= 64 && offset < 128) begin
      write.change = dscp_events[offset-64].add(write.start - DSCP_WINDOW, NEVER, int'(write.data[2:0]),
                                                int'(cycle));
      if (dscp_offer_after_clear[offset-64] == NEVER) begin
        dscp_offer_after_clear[offset-64] = int'(cycle);
      end
    end
  endfunction

  function automatic logic [31:0] register_value(logic [9:0] address);
    int offset = int'(address[9:2]);
    if (offset == 0) return ID_VALUE;
    if (offset == 1) return {28'd0, queue_value};
    if (offset >= 64 && offset < 128) return {29'd0, dscp_value[offset-64]};
    return 32'd0;
  endfunction

  function automatic int live_count(logic [9:0] address);
    case (address)
      REG_HDR0: return header_count[0];
      REG_HDR1: return header_count[1];
      REG_HIT: return hit_count;
      REG_MISS: return miss_count;
      default: return exception_count;
    endcase
  endfunction

  // TAP state tracking

  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  int tap_update_cycle;
  int tap_capture_cycle;
  bit tap_capture_due;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TLR: return tms ? TLR : RTI;
      RTI: return tms ? SELECT_DR : RTI;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RTI;
      SELECT_IR: return tms ? TLR : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RTI;
    endcase
  endfunction

  // Test utilities

  function automatic void send(frame item);
    ingress_queue[item.port].push_back(item);
  endfunction

  function automatic frame send_flow(bit port, flow_t flow, int pad = 0);
    frame item = flow_frame(port, flow, 6'($urandom), $urandom_range(3), pad, 5 + ($urandom_range(3) == 0 ?
                            $urandom_range(10) : 0));
    send(item);
    return item;
  endfunction

  function automatic frame send_key(bit port, key_t key, int pad = 0);
    return send_flow(port, key_flow(key), pad);
  endfunction

  function automatic learn_command learn(bit remove, key_t key, payload_t payload, int not_before = 0);
    learn_command command = new();
    command.remove = remove;
    command.key = key;
    command.payload = payload;
    command.not_before = not_before;
    learn_queue.push_back(command);
    return command;
  endfunction

  function automatic bit ingress_idle();
    return ingress_queue[0].size() == 0 && ingress_queue[1].size() == 0 && ingress_frame[0] == null &&
           ingress_frame[1] == null;
  endfunction

  function automatic bit learn_idle();
    return learn_queue.size() == 0 && learn_current == null;
  endfunction

  function automatic key_t new_key();
    key_t key;
    do begin
      key = flow_key(any_flow());
    end while (!stuck_clear(key));
    return key;
  endfunction

  // Any shard when shard is negative
  function automatic key_t shard_key(int shard);
    key_t key;
    do begin
      key = new_key();
    end while (shard >= 0 && hash_shard(key) != shard);
    return key;
  endfunction

  function automatic key_t bucket_key(int shard, int h0, int h1, bit start_way = 1'b0);
    return craft_key(shard, 8'(h0), 8'(h1), start_way);
  endfunction

  // Tests

  // Background traffic

  key_t traffic_keys[$];
  bit traffic_on;
  int traffic_new_percent;
  int traffic_special_percent;
  int traffic_pad;
  int traffic_gap_percent;
  int learn_period;
  int learn_target;
  int learn_delete_percent;
  int learn_next;

  function automatic void remove_traffic_key(int index);
    traffic_keys[index] = traffic_keys[traffic_keys.size()-1];
    void'(traffic_keys.pop_back());
  endfunction

  function automatic frame expect_parse(frame item, logic [2:0] status, string name);
    parse_t parsed = parse_frame(item.port, item.data, item.length);
    item.name = name;
    if (parsed.status != status) begin
      fail($sformatf("bench setup: model parses %s (port %0d, %0d bytes) as %0d, intended %0d", name, item.port,
                     item.length, parsed.status, status));
    end
    return item;
  endfunction

  // A frame with a known exception
  function automatic frame special_frame(bit port, int kind);
    byte unsigned bytes[$];
    flow_t flow = any_flow();
    int variant = $urandom_range(3);
    frame item;
    case (kind)
      0: begin
        link_header(bytes, port, variant, 16'h0806);
        item = expect_parse(finish_frame(port, bytes, 60 + $urandom_range(60), ""), NON_IP, "ARP");
      end
      1: begin
        logic [7:0] extensions [11] = '{8'd0, 8'd43, 8'd44, 8'd50, 8'd51, 8'd60, 8'd135, 8'd139, 8'd140, 8'd253,
                                        8'd254};
        flow.ipv6 = 1'b1;
        link_header(bytes, port, variant, 16'h86DD);
        ipv6_header(bytes, flow, 6'($urandom), extensions[$urandom_range(10)]);
        item = expect_parse(finish_frame(port, bytes, bytes.size() + $urandom_range(40), ""), IPV6_EXT,
                            "IPv6 extension");
      end
      2: begin
        logic [15:0] fragment = $urandom_range(1) ? 16'h2000 : 16'(1 + $urandom_range(8190));
        flow.ipv6 = 1'b0;
        link_header(bytes, port, variant, 16'h0800);
        ipv4_header(bytes, flow, 6'($urandom), 5, fragment);
        item = expect_parse(finish_frame(port, bytes, bytes.size() + $urandom_range(40), ""), FRAGMENT,
                            "IPv4 fragment");
      end
      3: begin
        frame whole = flow_frame(port, flow, 6'($urandom), variant, 0);
        whole.length = $urandom_range(key_bytes(port, flow, variant) - 1);
        item = expect_parse(whole, TRUNCATED, "truncated");
      end
      4: begin
        link_header(bytes, port, variant, 16'h0800);
        ipv4_header(bytes, flow, 6'($urandom), 5, 16'd0);
        bytes[bytes.size() - 20] = {4'($urandom_range(1) ? 6 : 5), 4'd5};
        item = expect_parse(finish_frame(port, bytes, bytes.size() + 8, ""), NON_IP, "IPv4 bad version");
      end
      default: begin
        if (port == 1'b0) begin
          wlan_header(bytes, variant[0], variant[1], 16'h0800);
          bytes[0] = 8'h08;
          ipv4_header(bytes, flow, 6'($urandom), 5, 16'd0);
          item = expect_parse(finish_frame(port, bytes, bytes.size() + 8, ""), NON_IP, "802.11 not QoS data");
        end else begin
          ethernet_header(bytes, 2, 16'h8100);
          push_word(bytes, 16'($urandom));
          push_word(bytes, 16'h0800);
          ipv4_header(bytes, flow, 6'($urandom), 5, 16'd0);
          item = expect_parse(finish_frame(port, bytes, bytes.size() + 8, ""), NON_IP, "three VLAN tags");
        end
      end
    endcase
    return item;
  endfunction

  function automatic void top_up(int port);
    while (ingress_queue[port].size() < 2) begin
      frame item;
      if ($urandom_range(99) < traffic_special_percent) begin
        item = special_frame(port[0], $urandom_range(5));
      end else if (traffic_keys.size() == 0 || $urandom_range(99) < traffic_new_percent) begin
        item = flow_frame(port[0], any_flow(), 6'($urandom), $urandom_range(3), traffic_pad);
      end else begin
        item = flow_frame(port[0], key_flow(traffic_keys[$urandom_range(traffic_keys.size() - 1)]), 6'($urandom),
                          $urandom_range(3), traffic_pad);
      end
      if ($urandom_range(99) < traffic_gap_percent) begin
        item.gap = $urandom_range(1, 6);
      end
      send(item);
    end
  endfunction

  function automatic void learn_step();
    if (learn_queue.size() > 1) begin
      return;
    end
    if (traffic_keys.size() > learn_target || (traffic_keys.size() > 0 && $urandom_range(99) < learn_delete_percent)) begin
      int index = $urandom_range(traffic_keys.size() - 1);
      void'(learn(1'b1, traffic_keys[index], random_payload()));
      remove_traffic_key(index);
    end else if (traffic_keys.size() > 0 && $urandom_range(9) == 0) begin
      void'(learn(1'b0, traffic_keys[$urandom_range(traffic_keys.size() - 1)], random_payload()));
    end else begin
      key_t key = new_key();
      void'(learn(1'b0, key, random_payload()));
      traffic_keys.push_back(key);
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      if (traffic_on) begin
        top_up(0);
        top_up(1);
      end
      if (learn_period > 0 && int'(cycle) >= learn_next) begin
        learn_step();
        learn_next = int'(cycle) + learn_period;
      end
    end
  end

  function automatic real interval(ref int cycles[$], input int first, input int last);
    int count = 0;
    int low = NEVER;
    int high = 0;
    foreach (cycles[i]) begin
      if (cycles[i] >= first && cycles[i] < last) begin
        count++;
        if (cycles[i] < low) low = cycles[i];
        if (cycles[i] > high) high = cycles[i];
      end
    end
    if (count < 2) begin
      return 1.0e9;
    end
    return real'(high - low) / real'(count - 1);
  endfunction

  // workload

  // latency

  // formats

  function automatic frame cut(frame item, int length, logic [2:0] status, string name);
    frame copy = new();
    copy.port = item.port;
    copy.data = item.data;
    copy.length = length;
    copy.empty_tail = $urandom_range(3) == 0;
    copy.gap = 0;
    return expect_parse(copy, status, $sformatf("%s cut at %0d", name, length));
  endfunction

  function automatic void format_frames(bit port, ref frame frames[$]);
    byte unsigned bytes[$];
    flow_t flow;
    frame item;
    int variants = port == 1'b0 ? 4 : 3;
    logic [7:0] protocols [4] = '{8'd6, 8'd17, 8'd1, 8'd59};
    logic [7:0] extensions [11] = '{8'd0, 8'd43, 8'd44, 8'd50, 8'd51, 8'd60, 8'd135, 8'd139, 8'd140, 8'd253, 8'd254};

    // Every link variant with IPv4 and IPv6 and each transport
    for (int variant = 0; variant < variants; variant++) begin
      for (int ipv6 = 0; ipv6 < 2; ipv6++) begin
        foreach (protocols[p]) begin
          logic [7:0] protocol = protocols[p];
          if (ipv6 && protocol == 8'd1) protocol = 8'd58;
          flow = random_flow(ipv6[0], protocol);
          frames.push_back(expect_parse(flow_frame(port, flow, 6'($urandom), variant, $urandom_range(130)), MISS,
                                        $sformatf("variant %0d IPv%0d protocol %0d", variant, ipv6 ? 6 : 4, protocol)));
        end
      end
      for (int words = 6; words <= 15; words += 3) begin
        flow = random_flow(1'b0, 8'd6);
        frames.push_back(expect_parse(flow_frame(port, flow, 6'($urandom), variant, 0, words), MISS,
                                      $sformatf("variant %0d IPv4 IHL %0d", variant, words)));
      end
    end

    // Fragments, and DF alone, which is not one
    begin
      logic [15:0] fragments [4] = '{16'h2000, 16'h0005, 16'h2100, 16'h1FFF};
      foreach (fragments[i]) begin
        bytes.delete();
        flow = random_flow(1'b0, 8'd17);
        link_header(bytes, port, $urandom_range(3), 16'h0800);
        ipv4_header(bytes, flow, 6'($urandom), 5, fragments[i]);
        transport_header(bytes, flow);
        frames.push_back(expect_parse(finish_frame(port, bytes, bytes.size(), ""), FRAGMENT,
                                      $sformatf("fragment %h", fragments[i])));
      end
      bytes.delete();
      flow = random_flow(1'b0, 8'd6);
      link_header(bytes, port, $urandom_range(3), 16'h0800);
      ipv4_header(bytes, flow, 6'($urandom), 5, 16'h4000);
      transport_header(bytes, flow);
      frames.push_back(expect_parse(finish_frame(port, bytes, bytes.size(), ""), MISS, "DF only"));
    end

    // IPv6 extension headers
    foreach (extensions[i]) begin
      bytes.delete();
      flow = random_flow(1'b1, 8'd6);
      link_header(bytes, port, $urandom_range(3), 16'h86DD);
      ipv6_header(bytes, flow, 6'($urandom), extensions[i]);
      push_random(bytes, 24);
      frames.push_back(expect_parse(finish_frame(port, bytes, bytes.size(), ""), IPV6_EXT,
                                    $sformatf("IPv6 next header %0d", extensions[i])));
    end

    // Frames that are not IP
    begin
      logic [15:0] types [4] = '{16'h0806, 16'h8847, 16'h05DC, 16'h88CC};
      foreach (types[i]) begin
        bytes.delete();
        link_header(bytes, port, $urandom_range(3), types[i]);
        frames.push_back(expect_parse(finish_frame(port, bytes, 64, ""), NON_IP, $sformatf("EtherType %h", types[i])));
      end
    end
    for (int version = 0; version < 4; version++) begin
      bytes.delete();
      flow = random_flow(version >= 2, 8'd6);
      link_header(bytes, port, $urandom_range(3), version == 1 || version == 2 ? 16'h86DD : 16'h0800);
      if (version >= 2) begin
        ipv6_header(bytes, flow, 6'($urandom), 8'd6);
      end else begin
        ipv4_header(bytes, flow, 6'($urandom), 5, 16'd0);
      end
      case (version)
        0: bytes[bytes.size() - 20] = 8'h44;
        1: bytes[bytes.size() - 20][7:4] = 4'd4;
        2: bytes[bytes.size() - 40][7:4] = 4'd4;
        default: bytes[bytes.size() - 20] = 8'h65;
      endcase
      push_random(bytes, 24);
      frames.push_back(expect_parse(finish_frame(port, bytes, bytes.size(), ""), NON_IP,
                                    $sformatf("bad IP version or IHL %0d", version)));
    end
    if (port == 1'b0) begin
      logic [7:0] controls [5] = '{8'h08, 8'h80, 8'hC8, 8'h89, 8'h8A};
      foreach (controls[i]) begin
        bytes.delete();
        flow = random_flow(1'b0, 8'd6);
        wlan_header(bytes, 1'b0, 1'b0, 16'h0800);
        bytes[0] = controls[i];
        ipv4_header(bytes, flow, 6'($urandom), 5, 16'd0);
        transport_header(bytes, flow);
        frames.push_back(expect_parse(finish_frame(port, bytes, bytes.size(), ""), NON_IP,
                                      $sformatf("frame control %h", controls[i])));
      end
      bytes.delete();
      flow = random_flow(1'b0, 8'd6);
      wlan_header(bytes, 1'b0, 1'b0, 16'h0800);
      bytes[1][6] = 1'b1;
      ipv4_header(bytes, flow, 6'($urandom), 5, 16'd0);
      transport_header(bytes, flow);
      frames.push_back(expect_parse(finish_frame(port, bytes, bytes.size(), ""), NON_IP, "protected frame"));
      for (int position = 0; position < 6; position++) begin
        bytes.delete();
        flow = random_flow(1'b0, 8'd6);
        wlan_header(bytes, position[0], 1'b0, 16'h0800);
        bytes[(position[0] ? 32 : 26) + position] ^= 8'(1 << $urandom_range(7));
        ipv4_header(bytes, flow, 6'($urandom), 5, 16'd0);
        transport_header(bytes, flow);
        frames.push_back(expect_parse(finish_frame(port, bytes, bytes.size(), ""), NON_IP,
                                      $sformatf("LLC/SNAP byte %0d", position)));
      end
      bytes.delete();
      wlan_header(bytes, 1'b0, 1'b1, 16'h8100);
      frames.push_back(expect_parse(finish_frame(port, bytes, 80, ""), NON_IP, "VLAN type after LLC/SNAP"));
    end else begin
      frames.push_back(special_frame(port, 5));
    end

    // Truncation at each header boundary of a valid frame
    for (int ipv6 = 0; ipv6 < 2; ipv6++) begin
      int variant = port == 1'b0 ? $urandom_range(3) : 2;
      int words = ipv6 ? 5 : 8;
      int link;
      int ip;
      frame whole;
      flow = random_flow(ipv6[0], 8'd6);
      whole = flow_frame(port, flow, 6'($urandom), variant, 0, words);
      link = key_bytes(port, flow, variant, words) - 4 - (ipv6 ? 40 : 4 * words);
      ip = ipv6 ? 40 : 4 * words;
      frames.push_back(cut(whole, 0, TRUNCATED, "empty"));
      frames.push_back(cut(whole, 1, TRUNCATED, "frame"));
      if (port == 1'b1) begin
        frames.push_back(cut(whole, 13, TRUNCATED, "frame"));
        frames.push_back(cut(whole, 17, TRUNCATED, "frame"));
      end
      frames.push_back(cut(whole, link - 1, TRUNCATED, "link header"));
      frames.push_back(cut(whole, link, TRUNCATED, "link header end"));
      frames.push_back(cut(whole, link + 1, TRUNCATED, "first IP byte"));
      frames.push_back(cut(whole, link + 2, TRUNCATED, "second IP byte"));
      frames.push_back(cut(whole, link + ip - 1, TRUNCATED, "IP header"));
      frames.push_back(cut(whole, link + ip, TRUNCATED, "IP header end"));
      frames.push_back(cut(whole, link + ip + 3, TRUNCATED, "ports"));
      frames.push_back(cut(whole, link + ip + 4, MISS, "ports end"));
      flow.protocol = ipv6 ? 8'd58 : 8'd1;
      whole = flow_frame(port, flow, 6'($urandom), variant, 0, words);
      frames.push_back(cut(whole, link + ip, MISS, "ICMP at IP header end"));
    end

    // Length is judged before content within each header
    begin
      frame whole;
      int link;
      bytes.delete();
      flow = random_flow(1'b0, 8'd6);
      link_header(bytes, port, 0, 16'h0806);
      if (port == 1'b0) begin
        bytes[0] = 8'h08;
      end
      link = bytes.size();
      whole = finish_frame(port, bytes, 64, "");
      frames.push_back(cut(whole, link - 3, TRUNCATED, "non-IP link header"));
      bytes.delete();
      link_header(bytes, port, 0, 16'h0800);
      link = bytes.size();
      ipv4_header(bytes, flow, 6'($urandom), 8, 16'h2000);
      transport_header(bytes, flow);
      bytes[link] = 8'h38;
      whole = finish_frame(port, bytes, bytes.size(), "");
      frames.push_back(cut(whole, link + 12, TRUNCATED, "IPv4 bad version"));
      frames.push_back(cut(whole, link + 20, NON_IP, "IPv4 bad version"));
      bytes[link] = 8'h48;
      whole = finish_frame(port, bytes, bytes.size(), "");
      frames.push_back(cut(whole, link + 26, TRUNCATED, "IPv4 fragment in its options"));
      frames.push_back(cut(whole, link + 33, FRAGMENT, "IPv4 fragment without ports"));
      bytes.delete();
      flow = random_flow(1'b1, 8'd17);
      link_header(bytes, port, 0, 16'h86DD);
      link = bytes.size();
      ipv6_header(bytes, flow, 6'($urandom), 8'd17);
      bytes[link][7:4] = 4'd4;
      transport_header(bytes, flow);
      whole = finish_frame(port, bytes, bytes.size(), "");
      frames.push_back(cut(whole, link + 39, TRUNCATED, "IPv6 bad version"));
      frames.push_back(cut(whole, link + 40, NON_IP, "IPv6 bad version"));
      if (port == 1'b0) begin
        bytes.delete();
        wlan_header(bytes, 1'b1, 1'b1, 16'h0800);
        bytes[38] = 8'hAB;
        whole = finish_frame(port, bytes, 80, "");
        frames.push_back(cut(whole, 40, TRUNCATED, "bad LLC/SNAP"));
        frames.push_back(cut(whole, 44, NON_IP, "bad LLC/SNAP"));
      end
    end

    // Beat framing: long frames, an empty last beat, beat-aligned ends
    flow = random_flow(1'b0, 8'd6);
    item = flow_frame(port, flow, 6'($urandom), 0, 200);
    frames.push_back(expect_parse(item, MISS, "200 bytes"));
    for (int length = 64; length <= 128; length += 32) begin
      flow = random_flow(1'b1, 8'd17);
      item = flow_frame(port, flow, 6'($urandom), 1, length);
      item.empty_tail = 1'b1;
      frames.push_back(expect_parse(item, MISS, $sformatf("%0d bytes with an empty last beat", length)));
    end
  endfunction

  // learn

  // Distinct bucket indices drawn from one way
  function automatic int draw_bucket(ref bit used[256]);
    int index;
    do begin
      index = $urandom_range(255);
    end while (used[index]);
    used[index] = 1'b1;
    return index;
  endfunction

  // A flow stored in the given way and bucket whose other bucket is other
  function automatic key_t way_key(int shard, int way, int bucket, int other, bit start_way = 1'b0);
    return way == 0 ? bucket_key(shard, bucket, other, start_way) : bucket_key(shard, other, bucket, start_way);
  endfunction

  // Slot choices of the next walk steps, bit k for step k + 1
  function automatic logic [31:0] walk_choices(int shard);
    logic [15:0] value = model.walk[shard];
    logic [31:0] choices;
    for (int k = 0; k < 32; k++) begin
      choices[k] = value[0];
      value = {value[0] ^ value[2] ^ value[3] ^ value[5], value[15:1]};
    end
    return choices;
  endfunction

  // reports

  // shortframes

  // IPv4 UDP keeps every frame within two beats on both ports
  function automatic key_t short_key(int shard);
    key_t key;
    do begin
      key = flow_key(random_flow(1'b0, 8'd17));
    end while (hash_shard(key) != shard);
    return key;
  endfunction

  // fill

  // axil

  // mbist

  // Stuck bit of the macro model
  // A named bit (+stuck_macro=u_shardN.u_sramM +stuck_bit=B) must set exactly
  // that macro's fail flag. Only the mbist test keeps flows clear of it.
  bit stuck_named;
  int stuck_shard;
  bit stuck_way;
  bit stuck_slot;
  logic [SHARDS*MACROS-1:0] expected_fail;
  bit stuck_bucket [256];

  function automatic void stuck_settings();
    string target;
    string test;
    int macro;
    int bit_index;
    stuck_named = 1'b0;
    expected_fail = '0;
    foreach (stuck_bucket[b]) begin
      stuck_bucket[b] = 1'b0;
    end
    if (!$value$plusargs("stuck_macro=%s", target)) begin
      return;
    end
    if (!$value$plusargs("stuck_bit=%d", bit_index) || $sscanf(target, "u_shard%d.u_sram%d", stuck_shard, macro) != 2
        || target != $sformatf("u_shard%0d.u_sram%0d", stuck_shard, macro) || stuck_shard < 0 || stuck_shard >= SHARDS
        || macro < 0 || macro >= MACROS || bit_index < 0 || bit_index > 127) begin
      fail($sformatf("bench setup: stuck bit %s bit %0d is not a macro and bit of this block", target, bit_index));
      return;
    end
    if (!$value$plusargs("test=%s", test) || test != "mbist") begin
      fail("bench setup: a stuck bit is only allowed in the mbist test");
      return;
    end
    stuck_named = 1'b1;
    expected_fail[MACROS * stuck_shard + macro] = 1'b1;
    stuck_way = macro >= 5;
    stuck_slot = 128 * (macro % 5) + bit_index >= 320;
  endfunction

  // A stored flow under the stuck bit would miss or return a wrong payload.
  // We give every flow of the faulty shard its own way 0 bucket, so that all
  // of them stay in slot 0 of way 0, and none at all when the bit is there.
  function automatic bit stuck_clear(key_t key);
    int bucket = int'(hash_h0(key));
    if (!stuck_named || hash_shard(key) != stuck_shard) begin
      return 1'b1;
    end
    if ((stuck_way == 1'b0 && stuck_slot == 1'b0) || stuck_bucket[bucket]) begin
      return 1'b0;
    end
    stuck_bucket[bucket] = 1'b1;
    return 1'b1;
  endfunction

  // resets

  // random

  // Sequences that wait on the clocks sit in a class, because module tasks
  // are inlined at every call and the bench would not compile in reasonable time.
  class bench;

    task axil_start_write(output axil_op write, input logic [9:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe = 4'hF, input int order = 0);
      while (active(axil_write_op)) begin
        @(posedge clk);
      end
      write = new();
      write.write = 1'b1;
      write.address = address;
      write.data = data;
      write.strobe = strobe;
      write.order = order;
      write.start = int'(cycle);
      offer_write(write);
      axil_write_op = write;
    endtask

    task axil_start_read(output axil_op read, input logic [9:0] address);
      while (active(axil_read_op)) begin
        @(posedge clk);
      end
      read = new();
      read.write = 1'b0;
      read.address = address;
      read.start = int'(cycle);
      axil_read_op = read;
    endtask

    task axil_wait(axil_op operation);
      int limit = int'(cycle) + 400;
      while (!operation.done) begin
        @(posedge clk);
        if (int'(cycle) > limit) begin
          fail($sformatf("AXI4-Lite %s of %h not answered", operation.write ? "write" : "read", operation.address));
          operation.done = 1'b1;
          operation.aborted = 1'b1;
        end
      end
    endtask

    task axil_write(logic [9:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int order = 0);
      axil_op write;
      axil_start_write(write, address, data, strobe, order);
      axil_wait(write);
    endtask

    task axil_read(input logic [9:0] address, output logic [31:0] data);
      axil_op read;
      axil_start_read(read, address);
      axil_wait(read);
      data = read.read_data;
    endtask

    task axil_check(logic [9:0] address, logic [31:0] value, string what);
      logic [31:0] data;
      axil_read(address, data);
      if (data !== value) begin
        fail($sformatf("%s: read %h from %h, expected %h", what, data, address, value));
      end
    endtask

    task check_counters(string where);
      match_misses(0, 1'b1);
      match_misses(1, 1'b1);
      axil_check(REG_HDR0, header_count[0], {where, " HDR0_COUNT"});
      axil_check(REG_HDR1, header_count[1], {where, " HDR1_COUNT"});
      axil_check(REG_HIT, hit_count, {where, " HIT_COUNT"});
      axil_check(REG_MISS, miss_count, {where, " MISS_COUNT"});
      axil_check(REG_MISS_DROP, drop_count, {where, " MISS_DROP"});
      axil_check(REG_EXCEPTION, exception_count, {where, " EXCEPTION_COUNT"});
    endtask

    // A counter read in mid-traffic lies between the bench's counts some
    // cycles before the read and some cycles after it
    task check_counter_live(logic [9:0] address, string what);
      axil_op read;
      int low;
      int high;
      low = live_count(address);
      axil_start_read(read, address);
      axil_wait(read);
      repeat (8) @(posedge clk);
      high = live_count(address);
      if (!read.aborted && (int'(read.read_data) < low - 8 || int'(read.read_data) > high)) begin
        fail($sformatf("%s read %0d in mid-traffic, bench counted %0d to %0d", what, read.read_data, low, high));
      end
    endtask

    // TMS and TDI change 5 ns after the falling edge of TCK, and TDO is read
    // 5 ns before the rising edge
    task tap_step(input logic tms, input logic tdi, output logic tdo);
      @(negedge tap_tck);
      if (tap_state == UPDATE_DR) begin
        tap_update_cycle = int'(cycle);
      end

      // Capture-DR acts on the rising edge after its step, so the next
      // falling edge dates a capture from above
      if (tap_capture_due) begin
        tap_capture_cycle = int'(cycle);
      end
      tap_capture_due = tap_state == CAPTURE_DR;
      #(5.0);
      tap_tms_value = tms;
      tap_tdi_value = tdi;
      #(10.0);
      tdo = tap_tdo;
      if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
        fail($sformatf("tap_tdo %b outside a shift state (state %s)", tdo, tap_state.name()));
      end
      tap_state = tap_next(tap_state, tms);
    endtask

    task tap_idle(int count);
      logic tdo;
      for (int i = 0; i < count; i++) begin
        tap_step(1'b0, 1'($urandom), tdo);
      end
    endtask

    task tap_reset_tms();
      logic tdo;
      repeat (5) tap_step(1'b1, 1'($urandom), tdo);
      tap_step(1'b0, 1'($urandom), tdo);
    endtask

    // With stay set, a scan ends in its Update state, and the next one goes
    // straight to Select-DR-Scan
    task tap_ir(input logic [3:0] code, output logic [3:0] captured, input bit stay = 1'b0);
      logic tdo;
      if (tap_state == TLR) begin
        tap_step(1'b0, 1'b0, tdo);
      end
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      for (int i = 0; i < 4; i++) begin
        tap_step(i == 3, code[i], tdo);
        captured[i] = tdo;
      end
      tap_step(1'b1, 1'b0, tdo);
      if (!stay) begin
        tap_step(1'b0, 1'b0, tdo);
      end
    endtask

    task tap_instruction(logic [3:0] code);
      logic [3:0] captured;
      tap_ir(code, captured);
      if (captured !== 4'b0101) begin
        fail($sformatf("Capture-IR shifted out %b, expected 0101", captured));
      end
    endtask

    task tap_dr(input int count, input logic [127:0] data_in, output logic [127:0] data_out, input bit stay = 1'b0);
      logic tdo;
      data_out = '0;
      if (tap_state == TLR) begin
        tap_step(1'b0, 1'b0, tdo);
      end
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      for (int i = 0; i < count; i++) begin
        tap_step(i == count - 1, data_in[i], tdo);
        data_out[i] = tdo;
      end
      tap_step(1'b1, 1'b0, tdo);
      if (!stay) begin
        tap_step(1'b0, 1'b0, tdo);
      end
    endtask

    task tap_reset_pin(bit stop_clock);
      if (stop_clock) begin
        @(negedge tap_tck);
        tck_running = 1'b0;
        #(5.0);
        tap_trst_value = 1'b0;
        tap_tms_value = 1'b1;
        #(101.0);
        tap_trst_value = 1'b1;
        #(5.0);
        tck_running = 1'b1;
      end else begin
        @(negedge tap_tck);
        #(3.0);
        tap_trst_value = 1'b0;
        tap_tms_value = 1'b1;
        repeat (2) @(negedge tap_tck);
        #(3.0);
        tap_trst_value = 1'b1;
      end
      tap_state = TLR;
      tap_release();
    endtask

    // The TAP leaves reset on the second rising edge of TCK after tap_trst_n
    // rises, so TMS is held high over those edges
    task tap_release();
      logic tdo;
      repeat (2) tap_step(1'b1, 1'($urandom), tdo);
    endtask

    task mbist_start(bit value);
      logic [127:0] unused;
      tap_instruction(IR_MBIST_CTRL);
      tap_dr(1, {127'd0, value}, unused);
    endtask

    task mbist_status(input int count, output logic [127:0] status);
      tap_dr(count, '0, status);
    endtask

    task next_cycle();
      @(posedge clk);
      #(0.001);
    endtask

    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_ready(string where, int limit = 1000);
      int start = int'(cycle);
      while (!(ing0_tready && ing1_tready && lrn_ready)) begin
        @(posedge clk);
        if (int'(cycle) - start > limit) begin
          fail($sformatf("%s: ports not ready %0d cycles after the wait began", where, limit));
          return;
        end
      end
    endtask

    task core_reset(int length);
      next_cycle();
      core_reset_hold = length;
      core_reset_assert = int'(cycle);
      while (core_reset_hold > 0) begin
        @(posedge clk);
      end
    endtask

    task axil_reset(int axil_cycles);
      @(posedge s_axil_aclk);
      #(0.001);
      axil_reset_hold = 2 * axil_cycles;
      axil_reset_assert = int'(cycle);
      axil_reset_values();
      while (axil_reset_hold > 0) begin
        @(posedge clk);
      end
    endtask

    task wait_learned(string where, int limit = 20000);
      int start = int'(cycle);
      while (!learn_idle() || outstanding.size() > 0) begin
        @(posedge clk);
        if (int'(cycle) - start > limit) begin
          fail($sformatf("%s: %0d learn commands queued and %0d outstanding after %0d cycles", where,
                         learn_queue.size(), outstanding.size(), limit));
          return;
        end
      end
    endtask

    task wait_outstanding(string where, int limit = 2000);
      int start = int'(cycle);
      while (outstanding.size() > 0) begin
        @(posedge clk);
        if (int'(cycle) - start > limit) begin
          fail($sformatf("%s: %0d learn commands outstanding after %0d cycles", where, outstanding.size(), limit));
          return;
        end
      end
    endtask

    // Results of every accepted header, with more frames waiting at closed ports
    task wait_in_flight(string where);
      int start = int'(cycle);
      while (expected[0].size() > 0 || expected[1].size() > 0) begin
        @(posedge clk);
        if (int'(cycle) - start > 200) begin
          fail($sformatf("%s: %0d and %0d results missing with the ports closed", where, expected[0].size(),
                         expected[1].size()));
          return;
        end
      end
    endtask

    task wait_results(string where, int limit = 20000);
      int start = int'(cycle);
      while (!ingress_idle() || expected[0].size() > 0 || expected[1].size() > 0) begin
        @(posedge clk);
        if (int'(cycle) - start > limit) begin
          fail($sformatf("%s: %0d and %0d results missing after %0d cycles", where, expected[0].size(),
                         expected[1].size(), limit));
          return;
        end
      end
    endtask

    task quiesce(string where, int limit = 20000);
      int quiet = 0;
      int start = int'(cycle);
      report_mode = REPORT_ALWAYS;
      wait_results(where, limit);
      wait_learned(where, limit);
      while (quiet < 12) begin
        @(posedge clk);
        quiet = rpt_valid ? 0 : quiet + 1;
        if (int'(cycle) - start > limit) begin
          fail($sformatf("%s: reports still leaving after %0d cycles", where, limit));
          return;
        end
      end
      match_misses(0, 1'b1);
      match_misses(1, 1'b1);
    endtask

    // Headers of a set of keys on both ports, checked against the model
    task probe(ref key_t keys[$], input string where);
      foreach (keys[i]) begin
        void'(send_key(i % 2, keys[i]));
      end
      wait_results(where);
    endtask

    // Random DSCP table and default queue
    task program_registers();
      for (int d = 0; d < 64; d++) begin
        axil_write(REG_DSCP + 10'(4 * d), $urandom);
      end
      axil_write(REG_DEFAULT_QUEUE, $urandom);
    endtask

    task expect_model(learn_command command, logic [2:0] status, int moves, string what);
      while (command.record == null) begin
        @(posedge clk);
      end
      if (command.record.status != status || (moves >= 0 && command.record.moves != moves)) begin
        fail($sformatf("bench setup %s: model gave status %0d with %0d moves, expected %0d with %0d", what,
                       command.record.status, command.record.moves, status, moves));
      end
    endtask

    task start_block(bit minimum);
      tap_trst_value = 1'b0;
      tap_tms_value = 1'b1;
      core_reset_hold = minimum ? MIN_CORE_RESET : 4 * MIN_CORE_RESET;
      axil_reset_hold = 2 * (minimum ? MIN_AXIL_RESET : 2 * MIN_AXIL_RESET);
      reset_register_values(-1000000, -1000000);
      if (minimum) begin
        repeat (2) @(negedge tap_tck);
      end else begin
        repeat (3) @(negedge tap_tck);
      end
      #(3.0);
      tap_trst_value = 1'b1;
      tap_state = TLR;
      tap_release();
      while (core_reset_hold > 0 || axil_reset_hold > 0) begin
        @(posedge clk);
      end
      wait_ready("start");
    endtask

    task traffic_defaults();
      traffic_new_percent = 20;
      traffic_special_percent = 0;
      traffic_pad = 0;
      traffic_gap_percent = 0;
      learn_target = 64;
      learn_delete_percent = 20;
    endtask

    task insert_keys(ref key_t keys[$], input int count, input int shard = -1);
      for (int i = 0; i < count; i++) begin
        key_t key = shard_key(shard);
        keys.push_back(key);
        void'(learn(1'b0, key, random_payload()));
      end
      wait_learned("insert keys");
    endtask

    task finish_test(string where);
      traffic_on = 1'b0;
      learn_period = 0;
      quiesce(where);
      check_counters(where);
    endtask

    task wait_closed(string where, int limit = 1000);
      int start = int'(cycle);
      int closed = 0;
      while (closed < 32) begin
        @(posedge clk);
        closed = (ing0_tready || ing1_tready || lrn_ready) ? 0 : closed + 1;
        if (int'(cycle) - start > limit) begin
          fail($sformatf("%s: ports still open %0d cycles after MBIST was started", where, limit));
          return;
        end
      end
    endtask

    // Ports must not close for a test while this runs
    task watch_open(int cycles, string where);
      int closed = 0;
      repeat (cycles) begin
        @(posedge clk);
        closed = (ing0_tready || ing1_tready) ? 0 : closed + 1;
        if (closed == 200) begin
          fail($sformatf("%s: ingress closed for 200 cycles, as if MBIST had started", where));
        end
      end
    endtask

    task test_workload();
      key_t keys[$];
      key_t shard_keys[$];
      int start;
      int middle;
      int stop;
      int inserts;
      real header_interval;
      real insert_interval;
      real port_interval [2];

      watchdog_cycles = 60000;
      start_block(0);
      program_registers();
      traffic_defaults();
      insert_keys(keys, 1024);
      insert_keys(shard_keys, 200, 0);
      foreach (shard_keys[i]) begin
        payload_t payload;
        if (!model.find(shard_keys[i], payload)) begin
          fail($sformatf("bench setup: shard 0 flow %0d is not stored, so its headers would not hit", i));
        end
      end

      // Both ports on shard 0, starting together
      traffic_keys = shard_keys;
      traffic_new_percent = 0;
      traffic_pad = 128;
      header_accepts[0].delete();
      header_accepts[1].delete();
      traffic_on = 1'b1;
      wait_cycles(40);
      if (header_accepts[0].size() == 0 || header_accepts[1].size() == 0 ||
          header_accepts[0][0] != header_accepts[1][0]) begin
        fail("bench setup: the one-shard headers did not start in the same cycle on both ports");
      end
      start = int'(cycle);
      middle = start + WORKLOAD_PHASE;
      stop = middle + WORKLOAD_PHASE;
      $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
      insert_accepts.delete();

      // One insert in each 16-cycle window, at a random cycle of it
      for (int slot = 0; slot < WORKLOAD_PHASE / 16; slot++) begin
        key_t key = new_key();
        void'(learn(1'b0, key, random_payload(), start + 16 * slot + $urandom_range(15)));
        keys.push_back(key);
      end

      // Mixed phase, with each delete half a window from its insert
      for (int slot = 0; slot < WORKLOAD_PHASE / 16; slot++) begin
        key_t key = new_key();
        int index = $urandom_range(keys.size() - 1);
        int offer = middle + 16 * slot + $urandom_range(15);
        if (offer - middle - 16 * slot < 8) begin
          void'(learn(1'b0, key, random_payload(), offer));
          void'(learn(1'b1, keys[index], random_payload(), offer + 8));
        end else begin
          void'(learn(1'b1, keys[index], random_payload(), offer - 8));
          void'(learn(1'b0, key, random_payload(), offer));
        end
        keys[index] = keys[keys.size() - 1];
        void'(keys.pop_back());
        keys.push_back(key);
      end

      while (int'(cycle) < middle) begin
        @(posedge clk);
      end
      traffic_keys = keys;
      traffic_new_percent = 25;
      while (int'(cycle) < stop) begin
        @(posedge clk);
      end
      $display("FIGURE workload_end_ns %0d", $rtoi($realtime));

      // Offers sit at random cycles, so the insert rate is counted against
      // the window rather than taken from the first and last accepts
      inserts = 0;
      foreach (insert_accepts[i]) begin
        if (insert_accepts[i] >= start && insert_accepts[i] < stop) begin
          inserts++;
        end
      end
      insert_interval = inserts > 0 ? real'(stop - start) / real'(inserts) : 1.0e9;
      port_interval[0] = interval(header_accepts[0], start, stop);
      port_interval[1] = interval(header_accepts[1], start, stop);
      header_interval = port_interval[0] > port_interval[1] ? port_interval[0] : port_interval[1];
      $display("BENCH workload one shard: port 0 %0.3f, port 1 %0.3f cycles per header",
               interval(header_accepts[0], start, middle), interval(header_accepts[1], start, middle));
      $display("BENCH workload mixed: port 0 %0.3f, port 1 %0.3f cycles per header",
               interval(header_accepts[0], middle, stop), interval(header_accepts[1], middle, stop));
      $display("BENCH workload port 0 %0.3f, port 1 %0.3f cycles per header, %0d inserts in %0d cycles",
               port_interval[0], port_interval[1], inserts, stop - start);
      $display("FIGURE header_interval_cycles %0.3f", header_interval);
      $display("FIGURE insert_interval_cycles %0.3f", insert_interval);
      for (int port = 0; port < 2; port++) begin
        if (port_interval[port] > 4.0) begin
          fail($sformatf("port %0d took one header every %0.3f cycles in the workload, limit 4.0", port,
                         port_interval[port]));
        end
      end
      if (insert_interval > 16.0) begin
        fail($sformatf("one insert every %0.3f cycles in the workload, limit 16.0", insert_interval));
      end
      finish_test("workload");
    endtask

    task test_latency();
      key_t keys[$];
      int lookup_max;

      watchdog_cycles = 6000;
      start_block(0);
      insert_keys(keys, 4);
      wait_cycles(20);
      latency_max = 0;
      latency_min = NEVER;
      for (int i = 0; i < 24; i++) begin
        bit port = i % 2;
        case ((i / 2) % 3)
          0: void'(send_key(port, keys[$urandom_range(3)]));
          1: void'(send_key(port, new_key()));
          default: send(special_frame(port, $urandom_range(5)));
        endcase
        wait_results("latency");
        wait_cycles(24);
      end
      lookup_max = latency_max;
      $display("BENCH latency lookups %0d to %0d, exceptions %0d to %0d cycles", latency_min, latency_max,
               exception_latency_min, exception_latency_max);
      $display("FIGURE latency_cycles %0d", lookup_max);
      if (lookup_max > 15) begin
        fail($sformatf("lookup latency %0d cycles on an idle block, limit 15", lookup_max));
      end
      if (exception_latency_min != 6 || exception_latency_max != 6) begin
        fail($sformatf("exception latency %0d to %0d cycles on an idle block, expected 6", exception_latency_min,
                       exception_latency_max));
      end
      finish_test("latency");
      if (drop_count != 0) begin
        fail($sformatf("%0d misses dropped on an idle block", drop_count));
      end
    endtask

    task test_formats();
      frame frames[$];
      key_t keys[$];
      bit seen [key_t];

      watchdog_cycles = 30000;
      start_block(0);
      program_registers();
      format_frames(1'b0, frames);
      format_frames(1'b1, frames);

      // First pass misses, second pass hits
      foreach (frames[i]) begin
        frames[i].gap = $urandom_range(3) == 0 ? $urandom_range(1, 8) : 0;
        send(frames[i]);
      end
      wait_results("formats first pass");
      foreach (frames[i]) begin
        parse_t parsed = parse_frame(frames[i].port, frames[i].data, frames[i].length);
        if (parsed.lookup && !seen.exists(parsed.key)) begin
          seen[parsed.key] = 1'b1;
          keys.push_back(parsed.key);
          void'(learn(1'b0, parsed.key, random_payload()));
        end
      end
      wait_learned("formats learn");
      foreach (frames[i]) begin
        send(frames[i]);
      end
      wait_results("formats second pass");
      $display("BENCH formats %0d frames, %0d keys", frames.size(), keys.size());
      finish_test("formats");
      if (drop_count != 0) begin
        fail($sformatf("%0d misses dropped with the report port always ready", drop_count));
      end
    endtask

    task stall_reports(int shard_avoid, int count);
      report_mode = REPORT_STALL;
      for (int i = 0; i < count; i++) begin
        int shard = 2 + i % 6;
        if (shard == shard_avoid) shard = 1;
        void'(learn(1'b0, shard_key(shard), random_payload()));
      end
      wait_cycles(300);
    endtask

    task headers_for(ref key_t keys[$], input int cycles);
      int stop = int'(cycle) + cycles;
      while (int'(cycle) < stop) begin
        for (int port = 0; port < 2; port++) begin
          if (ingress_queue[port].size() < 2) begin
            void'(send_key(port[0], keys[$urandom_range(keys.size() - 1)], 128));
          end
        end
        @(posedge clk);
      end
    endtask

    // A chain of full buckets in alternating ways from way 0, with two flows
    // in the last one. Every flow in one bucket has its other bucket next in
    // the chain, so a walk from the head visits them in order whatever slots
    // the walk register picks. Flows of bucket i are keys[i] and keys[i+1]
    // for even i up to length, the odd buckets follow.
    task fill_chain(input int shard, input int length, ref bit used0[256], ref bit used1[256], ref int chain[17],
                    ref key_t keys[$]);
      learn_command command;
      int spare;
      for (int i = 0; i <= length; i++) begin
        if (i % 2 == 0) begin
          chain[i] = draw_bucket(used0);
        end else begin
          chain[i] = draw_bucket(used1);
        end
      end
      spare = draw_bucket(used1);
      for (int i = 0; i < length; i += 2) begin
        repeat (2) keys.push_back(bucket_key(shard, chain[i], chain[i+1]));
      end
      repeat (2) keys.push_back(bucket_key(shard, chain[length], spare));
      for (int i = 1; i < length; i += 2) begin
        repeat (2) keys.push_back(bucket_key(shard, chain[i+1], chain[i]));
      end
      foreach (keys[i]) begin
        command = learn(1'b0, keys[i], random_payload());
        expect_model(command, INSERTED, 0, "chain fill");
      end
      wait_learned("chain fill");
    endtask

    // The walk register decides between a victim with room and one whose
    // other bucket is the head of a full chain
    task victim_rounds(input int shard, ref bit used0[256], ref bit used1[256], input int blocked,
                       input int rounds, input string where);
      learn_command command;
      key_t check[$];
      key_t near;
      key_t far;
      key_t incoming;
      learn_command walks[$];
      int head;
      int room;
      int inserted;
      int failed;
      for (int round = 0; round < rounds; round++) begin
        head = draw_bucket(used0);
        room = draw_bucket(used1);
        near = bucket_key(shard, head, room);
        far = bucket_key(shard, head, blocked);
        incoming = bucket_key(shard, head, blocked);
        void'(learn(1'b0, near, random_payload()));
        void'(learn(1'b0, far, random_payload()));
        command = learn(1'b0, incoming, random_payload());
        wait_learned(where);
        walks.push_back(command);
        check.delete();
        check.push_back(near);
        check.push_back(far);
        check.push_back(incoming);
        probe(check, where);
      end

      // Counted after the loop, because counts kept in it read zero here
      inserted = 0;
      failed = 0;
      foreach (walks[i]) begin
        if (walks[i].record.status == INSERTED) inserted++;
        if (walks[i].record.status == FAILED) failed++;
      end
      $display("BENCH learn shard %0d %s: %0d rounds inserted, %0d failed", shard, where, inserted, failed);
    endtask

    // Every entry of the pending tracker holds an INSERT while the shard's
    // completion waits on the stalled report port. The head entry runs and
    // leaves, so a second pass one command later covers the ring position
    // that the first pass missed.
    task pending_full(int shard);
      for (int pass = 0; pass < 2; pass++) begin
        key_t waiting[$];
        int pending_before;
        stall_reports(shard, 24);
        for (int i = 0; i < PENDING_DEPTH; i++) begin
          key_t key = shard_key(shard);
          void'(learn(1'b0, key, random_payload()));
          if (i > 0) begin
            waiting.push_back(key);
          end
        end
        while (!learn_idle()) begin
          @(posedge clk);
        end
        wait_cycles(40);
        pending_before = pending_count;
        foreach (waiting[i]) begin
          void'(send_key(i % 2, waiting[i]));
        end
        wait_results("full tracker");
        if (pending_count - pending_before != waiting.size()) begin
          fail($sformatf("shard %0d pass %0d: %0d PENDING results for %0d inserts waiting in the tracker", shard,
                         pass, pending_count - pending_before, waiting.size()));
        end
        report_mode = REPORT_ALWAYS;
        wait_learned("full tracker");
        probe(waiting, "full tracker done");
        if (pass == 0) begin
          void'(learn(1'b0, shard_key(shard), random_payload()));
          wait_learned("tracker shift");
        end
      end
    endtask

    // Signature neighbours. Each pair shares shard and buckets, and the two
    // signatures differ in exactly one bit, from bit 3 to bit 47 (bits 2 to 0
    // are the shard select). The first key of each pair waits as an INSERT
    // in its tracker while the second is looked up, which must MISS. Two
    // pairs for each bit, whose differences fill opposite halves of the
    // address and port bits, differ between them in every one of those bits,
    // so a hash input held at one value in one signature bit makes some pair
    // collide.
    task signature_neighbours();
      key_t firsts [SHARDS][$];
      key_t seconds [SHARDS][$];
      int shard = 0;
      int remaining = 0;
      int rounds = 0;
      int pairs = 0;

      for (int bit_index = 3; bit_index < 48; bit_index++) begin
        for (int upper = 0; upper < 2; upper++) begin
          logic [63:0] target = 64'd1 << (16 + bit_index);
          key_t first;
          key_t second;
          do begin
            first = flow_key(random_flow(1'b1, $urandom_range(1) ? 8'd6 : 8'd17));
          end while (hash_shard(first) != shard);
          second = first ^ crc_difference(target, upper[0]);
          if ((key_hash(first) ^ key_hash(second)) != target) begin
            fail($sformatf("bench setup: no signature neighbour for bit %0d", bit_index));
          end
          firsts[shard].push_back(first);
          seconds[shard].push_back(second);
          remaining++;
          shard = (shard + 1) % SHARDS;
        end
      end

      // One shard, a new one each round, fills the learn FIFO and holds a
      // completion. Then every other shard's first command completes and
      // holds, so the pairs' inserts behind it wait in the trackers.
      while (remaining > 0) begin
        key_t waiting[$];
        key_t probes[$];
        int pending_before;
        int filler = rounds % SHARDS;
        report_mode = REPORT_STALL;
        repeat (PENDING_DEPTH) void'(learn(1'b0, shard_key(filler), random_payload()));
        while (!learn_idle()) begin
          @(posedge clk);
        end
        wait_cycles(200);
        for (int target_shard = 0; target_shard < SHARDS; target_shard++) begin
          if (target_shard == filler) begin
            continue;
          end
          void'(learn(1'b0, shard_key(target_shard), random_payload()));
          for (int i = 0; i < PENDING_DEPTH - 1 && firsts[target_shard].size() > 0; i++) begin
            waiting.push_back(firsts[target_shard].pop_front());
            probes.push_back(seconds[target_shard].pop_front());
            void'(learn(1'b0, waiting[waiting.size() - 1], random_payload()));
            remaining--;
          end
        end
        while (!learn_idle()) begin
          @(posedge clk);
        end
        wait_cycles(40);
        pending_before = pending_count;
        foreach (waiting[i]) begin
          void'(send_key(i % 2, waiting[i]));
          void'(send_key(1 - i % 2, probes[i]));
        end
        wait_results("signature neighbours");
        if (pending_count - pending_before != waiting.size()) begin
          fail($sformatf("%0d PENDING results for %0d inserts waiting beside their signature neighbours",
                         pending_count - pending_before, waiting.size()));
        end
        report_mode = REPORT_ALWAYS;
        wait_learned("signature neighbours");
        probe(probes, "signature neighbours done");
        rounds++;
        pairs += waiting.size();
      end
      $display("BENCH learn signature neighbours: %0d pairs in %0d rounds", pairs, rounds);
    endtask

    // One move out of a fresh full bucket, to step the walk register
    task advance_walk(input int shard, ref bit used0[256], ref bit used1[256], input int blocked);
      learn_command command;
      int head = draw_bucket(used0);
      repeat (2) void'(learn(1'b0, bucket_key(shard, head, draw_bucket(used1)), random_payload()));
      command = learn(1'b0, bucket_key(shard, head, blocked), random_payload());
      expect_model(command, INSERTED, 1, "walk register step");
      wait_learned("walk register step");
    endtask

    // Walk back to a bucket on its own path. The first length steps follow a
    // chain of full buckets to bucket F, the next takes a flow of F to bucket
    // G, and G's victim returns to F, where the walk register picks the slot
    // already on the path. The walk must take the other slot, whose flow has
    // room in R. A walk that misses its path goes on through the other flow
    // of G into T, whose flows point back to G, and ends FAILED. We first step
    // the walk register with single moves elsewhere until it gives that
    // pattern (with the on-path slot given by slot unless it is negative).
    task return_walk(input int shard, ref bit used0[256], ref bit used1[256], input int blocked, input bit start_way,
                     input int length, input int slot);
      int chain [16];
      int way_of [16];
      int way_g;
      int bucket_g;
      int bucket_r;
      int bucket_t;
      int attempts;
      logic [31:0] choices;
      bit slot_f;
      bit slot_g;
      key_t dummy[$];
      key_t flows[2][$];
      key_t check[$];
      learn_command command;
      string where = $sformatf("return to path entry %0d from way %0d", length - 1, start_way);

      // Walk register pattern
      attempts = 0;
      choices = walk_choices(shard);
      while (choices[length + 1] != choices[length - 1] || (slot >= 0 && choices[length - 1] != 1'(slot))) begin
        if (attempts == 32) begin
          fail($sformatf("bench setup %s: no walk register pattern after %0d steps", where, attempts));
          return;
        end
        advance_walk(shard, used0, used1, blocked);
        attempts++;
        choices = walk_choices(shard);
      end
      slot_f = choices[length - 1];
      slot_g = choices[length];

      // Buckets
      for (int i = 0; i < length; i++) begin
        way_of[i] = start_way ^ i[0];
        chain[i] = way_of[i] == 0 ? draw_bucket(used0) : draw_bucket(used1);
      end
      way_g = 1 - way_of[length - 1];
      bucket_g = way_g == 0 ? draw_bucket(used0) : draw_bucket(used1);
      bucket_r = way_g == 0 ? draw_bucket(used0) : draw_bucket(used1);
      bucket_t = way_g == 0 ? draw_bucket(used1) : draw_bucket(used0);

      // Flows in slot order, way 0 first, since a flow goes to way 1 only
      // when its way 0 bucket is full. R is filled for that reason too when it
      // is in way 0, and gets its room once the flows of F are in.
      for (int i = 0; i < length - 1; i++) begin
        repeat (2) flows[way_of[i]].push_back(way_key(shard, way_of[i], chain[i], chain[i+1]));
      end
      for (int j = 0; j < 2; j++) begin
        flows[1 - way_g].push_back(way_key(shard, 1 - way_g, chain[length - 1], 1'(j) == slot_f ? bucket_g : bucket_r));
      end
      for (int j = 0; j < 2; j++) begin
        flows[way_g].push_back(way_key(shard, way_g, bucket_g, 1'(j) == slot_g ? chain[length - 1] : bucket_t));
      end
      repeat (2) flows[1 - way_g].push_back(way_key(shard, 1 - way_g, bucket_t, bucket_g));
      if (way_g == 0) begin
        repeat (2) dummy.push_back(bucket_key(shard, bucket_r, draw_bucket(used1)));
      end
      foreach (flows[0][i]) begin
        command = learn(1'b0, flows[0][i], random_payload());
        expect_model(command, INSERTED, 0, where);
      end
      foreach (dummy[i]) begin
        command = learn(1'b0, dummy[i], random_payload());
        expect_model(command, INSERTED, 0, where);
      end
      foreach (flows[1][i]) begin
        command = learn(1'b0, flows[1][i], random_payload());
        expect_model(command, INSERTED, 0, where);
      end
      if (way_g == 0) begin
        command = learn(1'b1, dummy[0], random_payload());
        expect_model(command, DELETED, 0, where);
      end
      wait_learned(where);

      // The walk, with lookups of its flows going on
      check = flows[0];
      foreach (flows[1][i]) begin
        check.push_back(flows[1][i]);
      end
      if (way_g == 0) begin
        check.push_back(dummy[1]);
      end
      command = learn(1'b0, way_key(shard, start_way, chain[0], chain[1], start_way), random_payload());
      headers_for(check, 200);
      expect_model(command, INSERTED, length + 2, where);
      wait_learned(where);
      check.push_back(command.key);
      if (way_g == 0) begin
        check.push_back(dummy[0]);
      end
      probe(check, where);
    endtask

    task learn_shard(int shard);
      bit used0 [256];
      bit used1 [256];
      int chain [17];
      int short_chain [17];
      key_t keys[$];
      key_t short_keys[$];
      key_t check[$];
      key_t first_failed;
      learn_command command;
      int pending_before;

      // Buckets that earlier commands left flows in are not drawn
      for (int bucket = 0; bucket < 256; bucket++) begin
        used0[bucket] = model.slot_valid[shard][0][bucket][0] || model.slot_valid[shard][0][bucket][1];
        used1[bucket] = model.slot_valid[shard][1][bucket][0] || model.slot_valid[shard][1][bucket][1];
      end

      // Sixteen victims and no room, with lookups of the chain going on
      fill_chain(shard, 16, used0, used1, chain, keys);
      first_failed = bucket_key(shard, chain[0], chain[1]);
      command = learn(1'b0, first_failed, random_payload());
      headers_for(keys, 200);
      expect_model(command, FAILED, -1, "16 victims and no room");
      wait_learned("16-victim FAILED");
      check = keys;
      check.push_back(first_failed);
      probe(check, "after FAILED");

      victim_rounds(shard, used0, used1, chain[1], 8, "victim choice");

      // Six moves on a chain of its own, then the walk register is checked
      // again, since a commit must not move it
      fill_chain(shard, 6, used0, used1, short_chain, short_keys);
      command = learn(1'b1, short_keys[6], random_payload());
      expect_model(command, DELETED, 0, "short chain tail delete");
      command = learn(1'b0, bucket_key(shard, short_chain[0], short_chain[1]), random_payload());
      headers_for(short_keys, 150);
      expect_model(command, INSERTED, 6, "6-move walk");
      wait_learned("6-move walk");
      check = short_keys;
      check.push_back(command.key);
      probe(check, "after 6 moves");
      victim_rounds(shard, used0, used1, chain[1], 6, "victim choice after 6 moves");

      // Room at the chain tail gives a 16-move walk. A DELETE of the new flow
      // and its second INSERT wait behind the walk, and the flow must come
      // back to its first victim's slot with no move.
      command = learn(1'b1, keys[16], random_payload());
      expect_model(command, DELETED, 0, "tail delete");
      command = learn(1'b0, first_failed, random_payload());
      begin
        learn_command removal = learn(1'b1, first_failed, random_payload());
        learn_command again = learn(1'b0, first_failed, random_payload());
        headers_for(keys, 300);
        expect_model(command, INSERTED, 16, "16-move walk");
        expect_model(removal, DELETED, 0, "delete behind a walk");
        expect_model(again, INSERTED, 0, "insert after a delete behind a walk");
      end
      wait_learned("16-move walk");
      check = keys;
      check.push_back(first_failed);
      probe(check, "after 16 moves");

      // Five flows on one bucket pair, whose fifth walk meets its own path,
      // from either start way
      for (int way = 0; way < 2; way++) begin
        int h0 = draw_bucket(used0);
        int h1 = draw_bucket(used1);
        key_t crowd[$];
        repeat (5) crowd.push_back(bucket_key(shard, h0, h1, way[0]));
        foreach (crowd[i]) begin
          command = learn(1'b0, crowd[i], random_payload());
          expect_model(command, i < 4 ? INSERTED : FAILED, -1, "five on one pair");
        end
        wait_learned("five on one pair");
        probe(crowd, "five on one pair");
        void'(learn(1'b1, crowd[1], random_payload()));
        command = learn(1'b0, crowd[4], random_payload());
        expect_model(command, INSERTED, 0, "room after delete");
        wait_learned("room after delete");
        probe(crowd, "five on one pair after delete");
      end

      // A walk from way 1 takes two moves where one from way 0 would take one
      begin
        int a = draw_bucket(used0);
        int b = draw_bucket(used1);
        int x = draw_bucket(used1);
        check.delete();
        repeat (2) check.push_back(bucket_key(shard, a, x));
        repeat (2) check.push_back(bucket_key(shard, a, b));
        foreach (check[i]) begin
          command = learn(1'b0, check[i], random_payload());
          expect_model(command, INSERTED, 0, "way 1 start fill");
        end
        command = learn(1'b0, bucket_key(shard, a, b, 1'b1), random_payload());
        expect_model(command, INSERTED, 2, "walk from way 1");
        wait_learned("walk from way 1");
        check.push_back(command.key);
        probe(check, "after the walk from way 1");
      end

      // Walks that come back to a bucket on their own path, at path entries
      // 2, 6, 10 and 11 and from both start ways. At entries 2 and 10 the
      // path holds slot 1, so the walk must take slot 0.
      return_walk(shard, used0, used1, chain[1], 1'b0, 3, 1);
      return_walk(shard, used0, used1, chain[1], 1'b1, 7, -1);
      return_walk(shard, used0, used1, chain[1], 1'b1, 11, 1);
      return_walk(shard, used0, used1, chain[1], 1'b0, 12, -1);
      victim_rounds(shard, used0, used1, short_chain[1], 4, "victim choice after every walk");

      // A stored flow with a queued update and a duplicate, and a new flow
      // queued behind them, with the report port stalled so that they wait
      pending_before = pending_count;
      stall_reports(shard, 24);
      begin
        key_t stored_flow = keys[3];
        key_t fresh = shard_key(shard);
        void'(learn(1'b0, stored_flow, random_payload()));
        void'(learn(1'b0, stored_flow, random_payload()));
        void'(learn(1'b0, fresh, random_payload()));
        check.delete();
        check.push_back(stored_flow);
        check.push_back(fresh);
        wait_cycles(40);
        headers_for(check, 400);
        report_mode = REPORT_ALWAYS;
        wait_learned("queued update");
        probe(check, "queued update done");
        if (pending_count == pending_before) begin
          fail($sformatf("shard %0d: no PENDING result for a flow whose insert waited behind a held completion",
                         shard));
        end
      end

      // Delete with lookups waiting on it
      stall_reports(shard, 24);
      begin
        key_t victim = keys[5];
        void'(learn(1'b0, shard_key(shard), random_payload()));
        void'(learn(1'b1, victim, random_payload()));
        check.delete();
        check.push_back(victim);
        wait_cycles(40);
        headers_for(check, 200);
        report_mode = REPORT_ALWAYS;
        wait_learned("queued delete");
        probe(check, "queued delete done");
      end

      pending_full(shard);

      // DELETED, NOT_FOUND, and the payload of a DELETE ignored
      command = learn(1'b1, keys[7], random_payload());
      expect_model(command, DELETED, 0, "delete");
      command = learn(1'b1, keys[7], random_payload());
      expect_model(command, NOT_FOUND, 0, "delete twice");
      command = learn(1'b1, shard_key(shard), random_payload());
      expect_model(command, NOT_FOUND, 0, "delete unknown");
      wait_learned("deletes");
      check.delete();
      check.push_back(keys[7]);
      probe(check, "deleted");
    endtask

    task test_learn();
      key_t check[$];

      watchdog_cycles = 200000;
      start_block(0);
      for (int shard = 0; shard < SHARDS; shard++) begin
        learn_shard(shard);
      end
      signature_neighbours();

      // A few more flows in every shard
      for (int shard = 0; shard < SHARDS; shard++) begin
        insert_keys(check, 3, shard);
      end
      probe(check, "every shard");
      finish_test("learn");
    endtask

    task test_reports();
      int start;
      int first;
      learn_command commands[$];
      real accept_interval;
      real done_interval;

      watchdog_cycles = 20000;
      start_block(0);
      traffic_defaults();
      traffic_new_percent = 100;
      traffic_pad = 128;

      // Stalled report port while misses and LEARN records arrive together
      report_mode = REPORT_STALL;
      traffic_on = 1'b1;
      learn_period = 8;
      learn_target = 40;
      wait_cycles(300);
      report_mode = REPORT_RANDOM;
      report_percent = 50;
      wait_cycles(300);
      report_mode = REPORT_STALL;
      wait_cycles(100);
      report_mode = REPORT_ALWAYS;
      wait_cycles(100);
      traffic_on = 1'b0;
      learn_period = 0;
      quiesce("report stall");
      check_counters("report stall");
      if (drop_count == 0) begin
        fail("bench setup: no miss was dropped while the report port was stalled");
      end

      // Every header misses and the agent takes one report in four cycles
      traffic_on = 1'b1;
      report_mode = REPORT_PERIODIC;
      report_period = 4;
      wait_cycles(64);
      start = int'(cycle);
      for (int i = 0; i < 48; i++) begin
        commands.push_back(learn(1'b0, new_key(), random_payload(), start + 16 * i));
      end
      wait_learned("report-limited inserts", 4000);
      foreach (commands[i]) begin
        if (commands[i].record == null) begin
          return;
        end
        if (commands[i].record.report == NEVER) begin
          return;
        end
      end
      first = commands[0].record.accept;
      accept_interval = real'(commands[47].record.accept - first) / 47.0;
      done_interval = real'(commands[47].record.report - commands[0].record.report) / 47.0;
      $display("BENCH reports every header misses, one report in 4 cycles: insert accepted every %0.2f, done every %0.2f cycles",
               accept_interval, done_interval);
      $display("FIGURE report_limited_insert_interval_cycles %0.3f", done_interval);
      if (accept_interval > 16.0 + 16.0 / 47.0 || done_interval > 16.0 + 16.0 / 47.0) begin
        fail($sformatf("inserts at one in %0.2f (accepted) and %0.2f (done) cycles with every header missing",
                       accept_interval, done_interval));
      end

      traffic_on = 1'b0;
      quiesce("before the full report path");
      full_report_path();
      finish_test("reports");
    endtask

    task wait_learn_stall(string where, int cycles = 300, int limit = 4000);
      int start = int'(cycle);
      int stall = 0;
      while (stall < cycles) begin
        @(posedge clk);
        stall = (lrn_valid && !lrn_ready) ? stall + 1 : 0;
        if (int'(cycle) - start > limit) begin
          fail($sformatf("bench setup %s: the learn port never stalled", where));
          return;
        end
      end
    endtask

    // With the report port stalled the learn FIFO and the report register
    // hold five LEARN records whose credits are free again. A shard then
    // takes PENDING_DEPTH more commands, and one more waits in the learn
    // input register.
    task full_report_path();
      learn_command commands[$];
      int shards [3];
      int accepted [SHARDS];
      int reports_before;
      int accepts_before;
      int blocked;
      int last_accept;
      int beyond;

      shards[0] = $urandom_range(SHARDS - 1);
      report_mode = REPORT_STALL;
      reports_before = learn_reports;
      accepts_before = learn_accepts.size();
      repeat (PENDING_DEPTH + REPORT_PATH_RECORDS + 8) begin
        void'(learn(1'b0, shard_key(shards[0]), random_payload()));
      end
      wait_learn_stall("full report path, one shard");
      $display("BENCH reports full report path: %0d commands to shard %0d accepted with the report port stalled",
               learn_accepts.size() - accepts_before, shards[0]);
      if (learn_accepts.size() - accepts_before != PENDING_DEPTH + REPORT_PATH_RECORDS + 1) begin
        fail($sformatf("%0d learn commands to one shard accepted with the report port stalled, expected %0d",
                       learn_accepts.size() - accepts_before, PENDING_DEPTH + REPORT_PATH_RECORDS + 1));
      end
      report_mode = REPORT_RANDOM;
      report_percent = 30;
      wait_learned("full report path, one shard");
      if (learn_reports - reports_before != learn_accepts.size() - accepts_before) begin
        fail($sformatf("%0d LEARN reports for %0d commands", learn_reports - reports_before,
                       learn_accepts.size() - accepts_before));
      end

      // Three shards in random order. No more than five records may have
      // given their credits back, and the shard of the command in the input
      // register must have every credit taken.
      do begin
        shards[1] = $urandom_range(SHARDS - 1);
        shards[2] = $urandom_range(SHARDS - 1);
      end while (shards[1] == shards[0] || shards[2] == shards[0] || shards[1] == shards[2]);
      report_mode = REPORT_STALL;
      reports_before = learn_reports;
      accepts_before = learn_accepts.size();
      repeat (3 * PENDING_DEPTH + REPORT_PATH_RECORDS + 8) begin
        commands.push_back(learn(1'b0, shard_key(shards[$urandom_range(2)]), random_payload()));
      end
      wait_learn_stall("full report path, three shards");
      blocked = -1;
      last_accept = -1;
      foreach (accepted[shard]) begin
        accepted[shard] = 0;
      end
      foreach (commands[i]) begin
        if (commands[i].record != null) begin
          accepted[commands[i].record.shard]++;
          if (commands[i].record.accept > last_accept) begin
            last_accept = commands[i].record.accept;
            blocked = commands[i].record.shard;
          end
        end
      end
      accepted[blocked]--;
      beyond = 0;
      foreach (accepted[shard]) begin
        if (accepted[shard] > PENDING_DEPTH) begin
          beyond += accepted[shard] - PENDING_DEPTH;
        end
      end
      $display("BENCH reports full report path: shards %0d, %0d and %0d took %0d, %0d and %0d commands, one more waits for shard %0d",
               shards[0], shards[1], shards[2], accepted[shards[0]], accepted[shards[1]], accepted[shards[2]], blocked);
      if (beyond > REPORT_PATH_RECORDS) begin
        fail($sformatf("%0d learn commands beyond the credits of their shards with the report port stalled, at most %0d",
                       beyond, REPORT_PATH_RECORDS));
      end
      if (accepted[blocked] < PENDING_DEPTH) begin
        fail($sformatf("learn port stalled on shard %0d with %0d of its %0d credits taken", blocked, accepted[blocked],
                       PENDING_DEPTH));
      end
      report_mode = REPORT_RANDOM;
      report_percent = 30;
      wait_learned("full report path, three shards");
      if (learn_reports - reports_before != learn_accepts.size() - accepts_before) begin
        fail($sformatf("%0d LEARN reports for %0d commands", learn_reports - reports_before,
                       learn_accepts.size() - accepts_before));
      end
    endtask

    task test_shortframes();
      key_t stored[$];
      key_t others[$];
      int start;
      int stall;
      int accepted [2];

      watchdog_cycles = 30000;
      start_block(0);
      for (int i = 0; i < 16; i++) begin
        stored.push_back(short_key(0));
        void'(learn(1'b0, stored[i], random_payload()));
      end
      wait_learned("short frame flows");

      // Two-beat frames on both ports, all in shard 0, with inserts queued there
      start = int'(cycle);
      for (int i = 0; i < 32; i++) begin
        void'(learn(1'b0, short_key(0), random_payload()));
      end
      while (!learn_idle() || outstanding.size() > 0) begin
        for (int port = 0; port < 2; port++) begin
          if (ingress_queue[port].size() < 2) begin
            key_t key = stored[$urandom_range(stored.size() - 1)];
            if ($urandom_range(3) == 0) begin
              key = short_key(0);
            end
            send(flow_frame(port[0], key_flow(key), 6'($urandom), 0, 33));
          end
        end
        @(posedge clk);
        if (int'(cycle) - start > 4000) begin
          fail($sformatf("inserts to shard 0 starved by short frames: %0d of 32 not done",
                         outstanding.size() + learn_queue.size()));
          break;
        end
      end
      $display("FIGURE shortframe_insert_cycles %0d", int'(cycle) - start);
      wait_results("short frames");

      // A learn command with no credit must not stop lookups to other shards
      for (int shard = 0; shard < SHARDS; shard++) begin
        if (shard != 3) begin
          insert_keys(others, 2, shard);
        end
      end
      report_mode = REPORT_STALL;
      for (int i = 0; i < 40; i++) begin
        void'(learn(1'b0, shard_key(3), random_payload()));
      end
      start = int'(cycle);
      stall = 0;
      while (stall < 64) begin
        @(posedge clk);
        stall = (lrn_valid && !lrn_ready) ? stall + 1 : 0;
        if (int'(cycle) - start > 2000) begin
          fail("bench setup: the learn port never stalled on a shard without credit");
          break;
        end
      end
      accepted[0] = header_count[0];
      accepted[1] = header_count[1];
      start = int'(cycle);
      while (int'(cycle) < start + 400) begin
        for (int port = 0; port < 2; port++) begin
          if (ingress_queue[port].size() < 2) begin
            void'(send_key(port[0], others[$urandom_range(others.size() - 1)], 128));
          end
        end
        @(posedge clk);
        if (lrn_ready) begin
          fail("lrn_ready high while a command waits for a shard without credit");
        end
      end
      accepted[0] = header_count[0] - accepted[0];
      accepted[1] = header_count[1] - accepted[1];
      $display("BENCH shortframes no-credit stall: %0d and %0d headers in 400 cycles", accepted[0], accepted[1]);
      if (accepted[0] < 96 || accepted[1] < 96) begin
        fail($sformatf("ingress slowed to %0d and %0d headers in 400 cycles behind a learn command with no credit",
                       accepted[0], accepted[1]));
      end
      report_mode = REPORT_ALWAYS;
      wait_learned("no-credit release");
      probe(others, "no-credit release");

      // Both ports and learn ask in every cycle. Round robin grants learn at
      // least once in three cycles, so commands are taken at a steady rate.
      // The 8-cycle limit on the gap between two accepts allows for the learn
      // input register ahead of the grant.
      begin
        int widest = 0;
        int taken = 0;
        int previous = -1;
        learn_accepts.delete();
        start = int'(cycle);
        while (int'(cycle) < start + 600) begin
          for (int port = 0; port < 2; port++) begin
            if (ingress_queue[port].size() < 2) begin
              send(flow_frame(port[0], key_flow(others[$urandom_range(others.size() - 1)]), 6'($urandom), 0, 33));
            end
          end
          while (learn_queue.size() < 2) begin
            void'(learn(1'b1, short_key($urandom_range(SHARDS - 1)), random_payload()));
          end
          @(posedge clk);
        end
        learn_queue.delete();
        foreach (learn_accepts[i]) begin
          if (learn_accepts[i] >= start + 100 && learn_accepts[i] < start + 600) begin
            if (previous >= 0 && learn_accepts[i] - previous > widest) begin
              widest = learn_accepts[i] - previous;
            end
            previous = learn_accepts[i];
            taken++;
          end
        end
        $display("BENCH shortframes round robin: %0d learn commands in 500 cycles, widest gap %0d cycles", taken,
                 widest);
        if (widest > ROUND_ROBIN_GAP) begin
          fail($sformatf("learn command waited %0d cycles against two busy ports, limit %0d", widest,
                         ROUND_ROBIN_GAP));
        end
        wait_results("round robin");
        wait_learned("round robin");
      end
      finish_test("shortframes");
    endtask

    task test_fill();
      key_t keys[$];
      key_t check[$];
      int port_turn;

      watchdog_cycles = 150000;
      start_block(0);
      while (first_failed_stored < 0) begin
        while (learn_queue.size() < 4) begin
          key_t key = new_key();
          keys.push_back(key);
          void'(learn(1'b0, key, random_payload()));
        end
        if (cycle % 8 == 0 && keys.size() > 8) begin
          for (int port = 0; port < 2; port++) begin
            if (ingress_queue[port].size() < 2) begin
              void'(send_key(port[0], keys[$urandom_range(keys.size() - 8)]));
            end
          end
        end
        @(posedge clk);
      end
      learn_queue.delete();
      wait_learned("fill");
      wait_results("fill");
      $display("BENCH fill first FAILED with %0d flows stored after %0d inserts", first_failed_stored, keys.size());
      $display("FIGURE fill_first_failed_pct %0.2f", 100.0 * real'(first_failed_stored) / 8192.0);
      for (int i = 0; i < 256; i++) begin
        check.push_back(keys[$urandom_range(keys.size() - 1)]);
      end
      probe(check, "fill probe");
      finish_test("fill");
    endtask

    task same_cycle(logic [9:0] address, string what);
      axil_op write;
      axil_op read;
      logic [31:0] old_value = register_value(address);
      logic [31:0] new_value;
      int effect;
      logic [31:0] data = $urandom;
      new_value = address == REG_DEFAULT_QUEUE ? {28'd0, data[3:0]} : {29'd0, data[2:0]};
      if (new_value == old_value) begin
        data = ~data;
        new_value = address == REG_DEFAULT_QUEUE ? {28'd0, data[3:0]} : {29'd0, data[2:0]};
      end
      @(posedge s_axil_aclk);
      axil_start_write(write, address, data);
      axil_start_read(read, address);
      axil_wait(write);
      axil_wait(read);
      effect = write.address_cycle > write.data_cycle ? write.address_cycle : write.data_cycle;
      if (effect == read.address_cycle) begin
        same_cycle_count++;
      end
      if (effect == read.address_cycle && read.read_data != old_value) begin
        fail($sformatf("%s: read in the cycle of the write returned %h, expected the old value %h", what,
                       read.read_data, old_value));
      end else if (effect < read.address_cycle && read.read_data != new_value) begin
        fail($sformatf("%s: read after the write returned %h, expected %h", what, read.read_data, new_value));
      end else if (read.read_data != old_value && read.read_data != new_value) begin
        fail($sformatf("%s: read %h, neither %h nor %h", what, read.read_data, old_value, new_value));
      end
    endtask

    task test_axil();
      key_t keys[$];
      logic [9:0] unused [6] = '{10'h008, 10'h00C, 10'h028, 10'h0FC, 10'h200, 10'h3FC};
      logic [9:0] counters [6] = '{REG_HDR0, REG_HDR1, REG_HIT, REG_MISS, REG_MISS_DROP, REG_EXCEPTION};

      watchdog_cycles = 30000;
      start_block(0);

      // Identity, reset values and address decoding
      for (int low = 0; low < 4; low++) begin
        axil_check(REG_ID + 10'(low), ID_VALUE, "ID");
      end
      axil_check(REG_DEFAULT_QUEUE, 0, "DEFAULT_QUEUE reset");
      for (int d = 0; d < 64; d++) begin
        axil_check(REG_DSCP + 10'(4 * d) + 10'($urandom_range(3)), d >> 3, "DSCP_UP reset");
      end
      foreach (counters[i]) begin
        axil_check(counters[i], 0, "counter reset");
      end
      foreach (unused[i]) begin
        axil_write(unused[i], 32'hFFFFFFFF);
        axil_check(unused[i], 0, "unused offset");
      end
      axil_write(REG_ID, 32'h0);
      axil_check(REG_ID, ID_VALUE, "ID after a write");
      foreach (counters[i]) begin
        axil_write(counters[i], 32'hFFFFFFFF);
      end
      check_counters("counters after writes");

      // Byte strobes and channel order
      axil_write(REG_DEFAULT_QUEUE, 32'hFFFFFFF5);
      axil_check(REG_DEFAULT_QUEUE, 5, "DEFAULT_QUEUE");
      axil_write(REG_DEFAULT_QUEUE, 32'h0000000A, 4'b1110);
      axil_check(REG_DEFAULT_QUEUE, 5, "DEFAULT_QUEUE with strobe 1110");
      axil_write(REG_DEFAULT_QUEUE, 32'hFFFFFF0A, 4'b0001, 1);
      axil_check(REG_DEFAULT_QUEUE, 10, "DEFAULT_QUEUE with strobe 0001, address first");
      axil_write(REG_DEFAULT_QUEUE, 32'h00000003, 4'b0001, 2);
      axil_check(REG_DEFAULT_QUEUE, 3, "DEFAULT_QUEUE, data first");
      axil_bready_percent = 40;
      axil_rready_percent = 40;
      for (int d = 0; d < 64; d++) begin
        axil_write(REG_DSCP + 10'(4 * d), $urandom, $urandom_range(15) == 0 ? 4'b1110 : 4'($urandom | 1),
                   $urandom_range(2));
      end
      for (int d = 0; d < 64; d++) begin
        axil_check(REG_DSCP + 10'(4 * d), register_value(REG_DSCP + 10'(4 * d)), "DSCP_UP");
      end
      axil_bready_percent = 100;
      axil_rready_percent = 100;

      // Every DSCP value on both ports, hits and misses
      insert_keys(keys, 16);
      for (int d = 0; d < 64; d++) begin
        for (int port = 0; port < 2; port++) begin
          flow_t flow = $urandom_range(1) ? key_flow(keys[$urandom_range(15)]) : any_flow();
          send(flow_frame(port[0], flow, 6'(d), $urandom_range(3), 0));
        end
      end
      quiesce("DSCP sweep");
      check_counters("DSCP sweep");

      // Table and default queue written under traffic, counters read under traffic
      traffic_defaults();
      traffic_keys = keys;
      traffic_special_percent = 20;
      traffic_on = 1'b1;
      for (int i = 0; i < 40; i++) begin
        axil_write(REG_DSCP + 10'(4 * $urandom_range(63)), $urandom);
        if (i % 8 == 0) begin
          axil_write(REG_DEFAULT_QUEUE, $urandom);
        end
        if (i % 5 == 0) begin
          check_counter_live(counters[$urandom_range(5) == 4 ? 5 : $urandom_range(3)], "counter");
        end
      end

      // Read and write of one register in the same cycle
      same_cycle_count = 0;
      for (int i = 0; i < 6; i++) begin
        same_cycle(REG_DEFAULT_QUEUE, "DEFAULT_QUEUE");
        same_cycle(REG_DSCP + 10'(4 * $urandom_range(63)), "DSCP_UP");
      end
      if (same_cycle_count == 0) begin
        fail("bench setup: no read was accepted in the cycle of its write");
      end

      // DEFAULT_QUEUE written across a stream of misses and exceptions on
      // both ports, at a random offset each time, until results of each port
      // have left in exactly the third cycle after a write response
      traffic_new_percent = 100;
      traffic_special_percent = 50;
      traffic_pad = 0;
      queue_edge_results[0] = 0;
      queue_edge_results[1] = 0;
      queue_early_old = 0;
      wait_cycles(30);
      begin
        int writes = 0;
        while (writes < 64 && (queue_edge_results[0] < 2 || queue_edge_results[1] < 2)) begin
          wait_cycles($urandom_range(7));
          axil_write(REG_DEFAULT_QUEUE, {28'($urandom), queue_value + 4'($urandom_range(1, 15))});
          writes++;
          wait_cycles(8);
        end
        $display("BENCH axil DEFAULT_QUEUE stream: %0d writes, %0d and %0d results in the third cycle after the response, %0d with the old queue before it",
                 writes, queue_edge_results[0], queue_edge_results[1], queue_early_old);
        if (queue_edge_results[0] == 0 || queue_edge_results[1] == 0) begin
          fail("bench setup: no result of some port left in the third cycle after a DEFAULT_QUEUE write response");
        end
      end
      traffic_on = 1'b0;
      quiesce("DEFAULT_QUEUE stream");

      counter_sweep(keys);
      finish_test("axil");
    endtask

    // Counter reads back to back across one result on an idle block, at
    // eight offsets or more for each counter, until some read is accepted
    // just before a result count's window and some just after it
    task counter_sweep(ref key_t keys[$]);
      logic [9:0] addresses [5] = '{REG_HDR0, REG_HDR1, REG_HIT, REG_MISS, REG_EXCEPTION};
      int reads_before = count_reads;
      int exact_before = exact_count_reads;
      foreach (count_after_edge[i]) begin
        count_after_edge[i] = 1'b0;
        count_before_edge[i] = 1'b0;
      end
      foreach (addresses[index]) begin
        for (int offset = 0; offset < 8 || (index >= 2 && offset < 32 && !(count_before_edge[index] &&
             count_after_edge[index])); offset++) begin
          bit port = index < 2 ? 1'(index) : 1'($urandom);
          fork
            begin
              int stop = int'(cycle) + 48;
              logic [31:0] data;
              while (int'(cycle) < stop) begin
                axil_read(addresses[index], data);
              end
            end
            begin
              wait_cycles(4 + offset % 8);
              case (index)
                2: void'(send_key(port, keys[$urandom_range(keys.size() - 1)]));
                3: void'(send_key(port, new_key()));
                4: send(special_frame(port, $urandom_range(5)));
                default: void'(send_key(port, $urandom_range(1) ? keys[$urandom_range(keys.size() - 1)] : new_key()));
              endcase
            end
          join
          wait_results("counter sweep");
        end
      end
      $display("BENCH axil counter sweep: %0d reads, %0d of them exact", count_reads - reads_before,
               exact_count_reads - exact_before);
      for (int index = 2; index < 5; index++) begin
        if (!count_before_edge[index] || !count_after_edge[index]) begin
          fail($sformatf("bench setup: no %s read just before (%0d) or just after (%0d) a count's window",
                         count_name(index), count_before_edge[index], count_after_edge[index]));
        end
      end
    endtask

    // Done flags polled until all are set, then the fail flags
    task mbist_pass(input int start, output int done);
      logic [127:0] status;
      tap_instruction(IR_MBIST_STATUS);
      done = 0;
      while (done == 0) begin
        mbist_status(8, status);
        if (ing0_tready || ing1_tready || lrn_ready) begin
          fail("ports open while the MBIST start bit is high");
        end
        if (status[7:0] == 8'hFF) begin
          done = int'(cycle);
        end else if (int'(cycle) - start > 20000) begin
          fail($sformatf("MBIST done flags %b after 20,000 cycles", status[7:0]));
          done = int'(cycle);
        end
      end
      mbist_status(88, status);
      if (status[7:0] != 8'hFF || status[87:8] != expected_fail) begin
        fail($sformatf("MBIST status %h, expected every done flag and fail flags %h", status[87:0], expected_fail));
      end
    endtask

    // A whole test, which leaves every done flag set
    task mbist_complete(string where);
      int start;
      int done;
      mbist_start(1'b1);
      start = tap_update_cycle;
      wait_closed(where);
      wait_in_flight(where);
      table_cleared();
      mbist_pass(start, done);
      mbist_start(1'b0);
      wait_ready(where, 4000);
    endtask

    task watch_closed(int last, string where);
      int start = int'(cycle);
      while (int'(cycle) < last) begin
        @(posedge clk);
        if (ing0_tready || ing1_tready || lrn_ready) begin
          fail($sformatf("%s: ports open %0d cycles after the watch began (ing0 %0d ing1 %0d lrn %0d)", where,
                         int'(cycle) - start, ing0_tready, ing1_tready, lrn_ready));
          return;
        end
      end
    endtask

    // Stored flows, then 12 inserts to one shard held behind the stalled
    // report port, so credits stay out and the block cannot go idle
    task hold_credits(ref key_t stored[$], ref key_t held[$], input string where);
      learn_command commands[$];
      int shard = $urandom_range(1, SHARDS - 1);
      for (int i = 0; i < 16; i++) begin
        key_t key = new_key();
        stored.push_back(key);
        commands.push_back(learn(1'b0, key, random_payload()));
      end
      wait_learned(where);
      foreach (commands[i]) begin
        if (commands[i].record.status != INSERTED) begin
          fail($sformatf("bench setup %s: flow %0d gave status %0d in the model", where, i, commands[i].record.status));
        end
      end
      report_mode = REPORT_STALL;
      for (int i = 0; i < 12; i++) begin
        key_t key = shard_key(shard);
        held.push_back(key);
        void'(learn(1'b0, key, random_payload()));
      end
      wait_cycles(200);
      $display("BENCH %s: %0d of 12 inserts to shard %0d accepted with the report port stalled", where,
               shard_outstanding[shard], shard);
      if (shard_outstanding[shard] == 0) begin
        fail($sformatf("bench setup %s: no insert to shard %0d was accepted", where, shard));
      end
    endtask

    // A request that ends before the block is idle still clears every
    // table before the ports reopen, and hides the done flags of the test
    // before it. Ways: 0 DR scan with TDI 0, 1 tap_trst_n, 2 TMS reset.
    task mbist_request_ended(int way);
      key_t stored[$];
      key_t held[$];
      logic [127:0] status;
      int ended;
      string where = way == 0 ? "MBIST request ended by a DR scan" : way == 1 ? "MBIST request ended by tap_trst_n" :
                     "MBIST request ended by a TMS reset";

      mbist_complete({where, ", test before it"});
      hold_credits(stored, held, where);
      mbist_start(1'b1);
      wait_closed(where, 80);
      table_cleared();
      watch_closed(int'(cycle) + 500, where);

      // The sweep can only begin once the core sees the start bit low, which
      // is after the mark taken here
      if (way == 0) begin
        tap_dr(1, 128'd0, status);
        ended = int'(cycle);
        watch_closed(ended + SWEEP_CYCLES - 4, {where, ", table clear"});
      end else begin
        ended = int'(cycle);
        fork
          if (way == 1) begin
            tap_reset_pin(1'b0);
          end else begin
            tap_reset_tms();
          end
          watch_closed(ended + SWEEP_CYCLES - 4, {where, ", table clear"});
        join
      end

      report_mode = REPORT_ALWAYS;
      wait_ready(where, 4000);
      foreach (held[i]) begin
        stored.push_back(held[i]);
      end
      probe(stored, where);
      wait_learned(where);
      tap_instruction(IR_MBIST_STATUS);
      mbist_status(88, status);
      if (status[87:0] != '0) begin
        fail($sformatf("%s: MBIST status %h after the ports reopened, expected the done flags low", where,
                       status[87:0]));
      end
    endtask

    // Done and fail flags of an earlier test must not show once a new test
    // is requested, while the block waits to go idle
    task mbist_stale_flags();
      key_t stored[$];
      key_t held[$];
      logic [127:0] status;
      int released;
      bit early;
      string where = "MBIST requested after a test";

      mbist_complete({where, ", first test"});
      tap_instruction(IR_MBIST_STATUS);
      mbist_status(8, status);
      if (status[7:0] != 8'hFF) begin
        fail($sformatf("%s: done flags %b after the start bit fell, expected them set until the next start", where,
                       status[7:0]));
      end

      hold_credits(stored, held, where);
      mbist_start(1'b1);
      wait_closed(where, 80);
      table_cleared();

      // Polled as a test program would, with credits still out
      tap_instruction(IR_MBIST_STATUS);
      mbist_status(8, status);
      if (status[7:0] != 8'h00) begin
        fail($sformatf("%s: done flags %b while the block waits to go idle", where, status[7:0]));
      end
      mbist_status(88, status);
      if (status[87:0] != '0) begin
        fail($sformatf("%s: MBIST status %h while the block waits to go idle, expected zero", where, status[87:0]));
      end
      if (ing0_tready || ing1_tready || lrn_ready) begin
        fail($sformatf("%s: ports open while the block waits to go idle", where));
      end

      // Credits return only from here, so no test ends within March C- of it
      report_mode = REPORT_ALWAYS;
      released = int'(cycle);
      early = 1'b0;
      do begin
        mbist_status(8, status);
        if (ing0_tready || ing1_tready || lrn_ready) begin
          fail("ports open while the MBIST start bit is high");
        end
        if (status[7:0] != 8'h00 && tap_capture_cycle < released + MARCH_CYCLES && !early) begin
          fail($sformatf("%s: done flags %b captured by cycle %0d, %0d cycles after the report port was released",
                         where, status[7:0], tap_capture_cycle, tap_capture_cycle - released));
          early = 1'b1;
        end
        if (int'(cycle) - released > 20000) begin
          fail($sformatf("%s: done flags %b 20,000 cycles after the report port was released", where, status[7:0]));
          break;
        end
      end while (status[7:0] != 8'hFF || tap_capture_cycle < released + MARCH_CYCLES);
      mbist_status(88, status);
      if (status[7:0] != 8'hFF || status[87:8] != expected_fail) begin
        fail($sformatf("%s: MBIST status %h, expected every done flag and fail flags %h", where, status[87:0],
                       expected_fail));
      end

      mbist_start(1'b0);
      wait_ready(where, 4000);
      foreach (held[i]) begin
        stored.push_back(held[i]);
      end
      probe(stored, where);
    endtask

    task test_mbist();
      key_t keys[$];
      logic [127:0] status;
      int start;
      int done;

      watchdog_cycles = 160000;
      start_block(0);

      // TAP identity, capture and bypass
      tap_idle(2);
      tap_dr(32, {$urandom, $urandom, $urandom, $urandom}, status);
      if (status[31:0] != IDCODE_VALUE) begin
        fail($sformatf("IDCODE after reset read %h", status[31:0]));
      end
      tap_instruction(IR_BYPASS);
      begin
        logic [7:0] pattern = 8'($urandom);
        tap_dr(9, {119'd0, pattern, 1'b0}, status);
        if (status[8:0] != {pattern[6:0], 2'b00}) begin
          fail($sformatf("BYPASS shifted %b for %b", status[8:0], pattern));
        end
        tap_instruction(4'b0110);
        tap_dr(9, {119'd0, ~pattern, 1'b1}, status);
        if (status[8:0] != {~pattern[6:0], 2'b10}) begin
          fail($sformatf("unused instruction 0110 did not select BYPASS (%b)", status[8:0]));
        end
      end
      tap_instruction(IR_IDCODE);
      tap_dr(32, '0, status);
      if (status[31:0] != IDCODE_VALUE) begin
        fail($sformatf("IDCODE read %h", status[31:0]));
      end

      // Scans back to back, leaving Update-IR and Update-DR with TMS high
      begin
        logic [3:0] captured;
        logic [7:0] pattern = 8'($urandom);
        tap_ir(IR_BYPASS, captured, 1'b1);
        tap_ir(IR_IDCODE, captured, 1'b1);
        if (captured !== 4'b0101) begin
          fail($sformatf("Capture-IR after Update-IR shifted out %b", captured));
        end
        tap_dr(32, {$urandom, $urandom, $urandom, $urandom}, status, 1'b1);
        if (status[31:0] != IDCODE_VALUE) begin
          fail($sformatf("IDCODE read %h straight after Update-IR", status[31:0]));
        end
        tap_dr(32, '0, status, 1'b1);
        if (status[31:0] != IDCODE_VALUE) begin
          fail($sformatf("IDCODE read %h straight after Update-DR", status[31:0]));
        end
        tap_ir(IR_BYPASS, captured, 1'b1);
        if (captured !== 4'b0101) begin
          fail($sformatf("Capture-IR after Update-DR shifted out %b", captured));
        end
        tap_dr(9, {119'd0, pattern, 1'b1}, status, 1'b1);
        if (status[8:0] != {pattern[6:0], 2'b10}) begin
          fail($sformatf("BYPASS straight after Update-IR shifted %b for %b", status[8:0], pattern));
        end
        tap_dr(9, {119'd0, ~pattern, 1'b0}, status);
        if (status[8:0] != {~pattern[6:0], 2'b00}) begin
          fail($sformatf("BYPASS straight after Update-DR shifted %b for %b", status[8:0], ~pattern));
        end
      end

      // Start in mid-traffic, with learning going on
      traffic_defaults();
      insert_keys(keys, 32);
      traffic_keys = keys;
      traffic_on = 1'b1;
      learn_period = 16;
      learn_target = 48;
      learn_delete_percent = 0;
      wait_cycles(200);
      mbist_start(1'b1);
      start = tap_update_cycle;
      learn_period = 0;
      wait_closed("MBIST in mid-traffic");
      wait_outstanding("learning before MBIST");
      wait_in_flight("MBIST in mid-traffic");
      table_cleared();
      mbist_pass(start, done);
      $display("FIGURE mbist_cycles %0d", done - start);

      // Core reset with the start bit still high starts no test
      traffic_on = 1'b0;
      ingress_queue[0].delete();
      ingress_queue[1].delete();
      core_reset(MIN_CORE_RESET);
      wait_ready("core reset after a passing test");
      keys.delete();
      insert_keys(keys, 16);
      traffic_keys = keys;
      traffic_on = 1'b1;
      watch_open(3000, "core reset after a passing test");
      traffic_on = 1'b0;
      mbist_status(8, status);
      if (status[7:0] != 8'h00) begin
        fail($sformatf("done flags %b after a core reset", status[7:0]));
      end
      wait_results("no restart after core reset");
      probe(keys, "no restart after core reset");

      // A start bit raised during a core reset starts no test either
      traffic_on = 1'b0;
      wait_results("before long reset");
      core_reset_hold = 1300;
      core_reset_assert = int'(cycle);
      mbist_start(1'b0);
      tap_dr(1, 128'd1, status);
      if (core_reset_hold == 0) begin
        fail("bench setup: the start bit was raised after the core reset ended");
      end
      while (core_reset_hold > 0) begin
        @(posedge clk);
      end
      wait_ready("start bit raised in reset");
      keys.delete();
      insert_keys(keys, 16);
      traffic_keys = keys;
      traffic_on = 1'b1;
      watch_open(3000, "start bit raised in reset");
      tap_instruction(IR_MBIST_STATUS);
      mbist_status(8, status);
      if (status[7:0] != 8'h00) begin
        fail($sformatf("done flags %b with the start bit raised during a core reset", status[7:0]));
      end

      // Core reset in mid-test, then a whole test and a table check
      traffic_on = 1'b0;
      mbist_start(1'b0);
      wait_cycles(400);
      wait_ready("start bit lowered before a reset in mid-test");
      wait_results("start bit lowered before a reset in mid-test");
      tap_dr(1, 128'd1, status);
      wait_closed("MBIST before a core reset");
      wait_in_flight("MBIST before a core reset");
      table_cleared();
      wait_cycles(1000);
      core_reset(MIN_CORE_RESET);
      wait_ready("core reset in mid-test", 2000);
      tap_dr(1, 128'd0, status);
      wait_cycles(100);
      tap_dr(1, 128'd1, status);
      start = tap_update_cycle;
      wait_closed("MBIST after a core reset in mid-test");
      wait_in_flight("MBIST after a core reset in mid-test");
      mbist_pass(start, done);
      mbist_start(1'b0);
      wait_ready("test after a core reset in mid-test", 4000);
      keys.delete();
      insert_keys(keys, 24);
      probe(keys, "after a core reset in mid-test");

      // Abort by tap_trst_n in mid-test, then traffic on a clear table
      traffic_on = 1'b0;
      mbist_start(1'b0);
      wait_cycles(400);
      wait_ready("start bit lowered");
      wait_results("start bit lowered");
      keys.delete();
      insert_keys(keys, 16);
      probe(keys, "before abort");
      traffic_keys = keys;
      traffic_on = 1'b1;
      tap_dr(1, 128'd1, status);
      wait_closed("MBIST before abort");
      wait_in_flight("MBIST before abort");
      table_cleared();
      traffic_on = 1'b0;
      wait_cycles(1000);
      tap_reset_pin(1'b0);
      wait_ready("after tap_trst_n abort", 2000);
      probe(keys, "after abort");
      tap_idle(1);
      tap_instruction(IR_MBIST_STATUS);
      mbist_status(88, status);
      if (status[87:0] != '0) begin
        fail($sformatf("MBIST status %h after an abort", status[87:0]));
      end

      // Requests ended before the block went idle
      for (int way = 0; way < 3; way++) begin
        mbist_request_ended(way);
      end

      mbist_stale_flags();
      finish_test("mbist");
    endtask

    task test_resets();
      key_t keys[$];
      learn_command first_command;
      frame first_frame;
      axil_op write;
      axil_op read;
      logic [127:0] status;
      int exception_resets [2];

      watchdog_cycles = 60000;

      // All three resets together at their minimum length from power-up, with
      // an access offered in the first cycle after each
      first_frame = flow_frame(1'b1, any_flow(), 6'd0, 0, 0);
      send(first_frame);
      first_command = learn(1'b0, new_key(), random_payload());
      fork
        start_block(1'b1);
        begin
          while (!(cycle > 4 && s_axil_aresetn)) @(posedge clk);
          axil_start_read(read, REG_ID);
          axil_wait(read);
        end
        begin
          while (!(cycle > 4 && tap_trst_n)) @(posedge clk);
          tap_release();
          tap_instruction(IR_IDCODE);
          tap_dr(32, '0, status);
          if (status[31:0] != IDCODE_VALUE) begin
            fail($sformatf("IDCODE %h in the first scan after reset", status[31:0]));
          end
        end
      join
      if (read.read_data != ID_VALUE) begin
        fail($sformatf("ID read %h in the first cycle after reset", read.read_data));
      end
      wait_learned("first command");
      wait_results("first frame");
      program_registers();

      traffic_defaults();
      insert_keys(keys, 32);
      traffic_keys = keys;
      traffic_on = 1'b1;
      learn_period = 8;
      learn_target = 48;

      // Core reset alone in mid-traffic, with a counter read during it
      wait_cycles($urandom_range(100, 300));
      fork
        core_reset(MIN_CORE_RESET);
        begin
          wait_cycles(5);
          axil_start_read(read, REG_HIT);
          axil_wait(read);
          if (read.address_cycle > core_reset_assert + 2 && read.end_cycle < core_reset_assert + MIN_CORE_RESET &&
              read.read_data != 0) begin
            fail($sformatf("HIT_COUNT read %0d during a core reset", read.read_data));
          end
        end
      join
      wait_ready("core reset in mid-traffic");
      wait_cycles(300);

      // Core reset in each of eight cycles after a burst of exceptions on one
      // port. Nothing follows the burst, so no frame is in flight at the
      // reset and every counter must read zero before the next one.
      traffic_on = 1'b0;
      learn_period = 0;
      quiesce("before exception bursts");
      exception_resets = '{0, 0};
      for (int port = 0; port < 2; port++) begin
        for (int offset = 0; offset < 8; offset++) begin
          string where = $sformatf("core reset %0d cycles after an exception burst on port %0d", offset, port);

          repeat (6) send(special_frame(port[0], $urandom_range(5)));
          do begin
            next_cycle();
          end while (ingress_queue[port].size() > 0 || ingress_frame[port] != null);
          wait_cycles(offset);
          core_reset(MIN_CORE_RESET);

          // A header accepted 3 cycles before rst_n fell has its result due at
          // the ports in the first reset cycle, with its count event still on
          // its way to the counters
          foreach (header_accepts[port][i]) begin
            if (header_accepts[port][i] == core_reset_assert - 3) begin
              exception_resets[port]++;
            end
          end

          // Zero before any new frame
          wait_ready(where);
          axil_check(REG_HDR0, 0, {where, " HDR0_COUNT before new frames"});
          axil_check(REG_HDR1, 0, {where, " HDR1_COUNT before new frames"});
          axil_check(REG_HIT, 0, {where, " HIT_COUNT before new frames"});
          axil_check(REG_MISS, 0, {where, " MISS_COUNT before new frames"});
          axil_check(REG_MISS_DROP, 0, {where, " MISS_DROP before new frames"});
          axil_check(REG_EXCEPTION, 0, {where, " EXCEPTION_COUNT before new frames"});

          // Only new frames counted
          repeat (4) send(special_frame(port[0], $urandom_range(5)));
          quiesce(where);
          check_counters(where);
        end
      end
      $display("BENCH resets exception bursts: %0d and %0d of 8 core resets on ports 0 and 1 met an exception due in their first cycle",
               exception_resets[0], exception_resets[1]);
      if (exception_resets[0] == 0 || exception_resets[1] == 0) begin
        fail("bench setup: on some port no core reset met an exception result on its way to the counters");
      end
      learn_period = 8;
      traffic_on = 1'b1;

      // AXI4-Lite reset alone in mid-traffic, then a write and a read in its
      // first cycle. More misses and exceptions than usual, and a queue other
      // than 0, so that results leaving while its logic is in reset show it.
      traffic_new_percent = 40;
      traffic_special_percent = 30;
      axil_write(REG_DEFAULT_QUEUE, {28'($urandom), 4'($urandom_range(1, 15))});
      queue_reset_results = 0;
      priority_reset_results = 0;
      wait_cycles(40);
      axil_reset(MIN_AXIL_RESET);
      axil_start_write(write, REG_DEFAULT_QUEUE, 32'h9);
      axil_start_read(read, REG_DSCP + 10'(4 * 41));
      axil_wait(write);
      axil_wait(read);
      if (read.read_data != 5) begin
        fail($sformatf("DSCP_UP[41] read %h after the AXI4-Lite reset", read.read_data));
      end
      axil_check(REG_DEFAULT_QUEUE, 9, "DEFAULT_QUEUE after the AXI4-Lite reset");
      wait_cycles(200);
      $display("BENCH resets AXI4-Lite reset: %0d results with queue 0 and %0d with a reset priority while its logic was in reset",
               queue_reset_results, priority_reset_results);
      if (queue_reset_results == 0 || priority_reset_results == 0) begin
        fail("bench setup: no result showed the reset DEFAULT_QUEUE or DSCP table during the AXI4-Lite reset");
      end
      traffic_new_percent = 20;
      traffic_special_percent = 0;

      // TAP reset alone, with TCK running and with TCK stopped
      tap_instruction(IR_BYPASS);
      tap_reset_pin(1'b0);
      tap_dr(32, '0, status);
      if (status[31:0] != IDCODE_VALUE) begin
        fail($sformatf("IDCODE %h in the first scan after tap_trst_n", status[31:0]));
      end
      tap_instruction(IR_MBIST_STATUS);
      tap_reset_pin(1'b1);
      tap_dr(32, '0, status);
      if (status[31:0] != IDCODE_VALUE) begin
        fail($sformatf("IDCODE %h after tap_trst_n with TCK stopped", status[31:0]));
      end
      wait_cycles(200);

      // All three together in mid-traffic
      @(posedge s_axil_aclk);
      #(0.001);
      core_reset_hold = MIN_CORE_RESET;
      core_reset_assert = int'(cycle);
      axil_reset_hold = 2 * MIN_AXIL_RESET;
      axil_reset_assert = int'(cycle);
      axil_reset_values();
      #(drive_ns);
      tap_trst_value = 1'b0;
      tap_tms_value = 1'b1;
      #(80.0);
      tap_trst_value = 1'b1;
      tap_state = TLR;
      tap_release();
      while (core_reset_hold > 0 || axil_reset_hold > 0) begin
        @(posedge clk);
      end
      wait_ready("all resets together");
      tap_dr(32, '0, status);
      if (status[31:0] != IDCODE_VALUE) begin
        fail($sformatf("IDCODE %h after all resets", status[31:0]));
      end
      program_registers();
      wait_cycles(100);

      // Each reset in each cycle of an AXI4-Lite write under core traffic
      for (int which = 0; which < 2; which++) begin
        for (int offset = 0; offset < 8; offset++) begin
          int entry = $urandom_range(63);
          logic [31:0] value = $urandom;
          @(posedge s_axil_aclk);
          axil_start_write(write, REG_DSCP + 10'(4 * entry), value);
          wait_cycles(offset);
          if (which == 0) begin
            core_reset(MIN_CORE_RESET);
            axil_wait(write);
            if (write.aborted) begin
              fail("AXI4-Lite write lost to a core reset");
            end
            wait_ready("core reset against a write");
            axil_check(REG_DSCP + 10'(4 * entry), {29'd0, value[2:0]}, "DSCP_UP written across a core reset");
          end else begin
            axil_reset(MIN_AXIL_RESET);
            axil_wait(write);
          axil_check(REG_DSCP + 10'(4 * entry), entry >> 3, "DSCP_UP after a reset against its write");
          end
          wait_cycles(40);
        end
      end

      // Core reset in each cycle around the start of MBIST, on an empty table
      learn_period = 0;
      wait_learned("before MBIST resets");
      traffic_keys.delete();
      core_reset(MIN_CORE_RESET);
      wait_ready("before MBIST resets");
      tap_instruction(IR_MBIST_CTRL);
      // The start bit may rise at the falling edge in Update-DR or at the
      // rising edge that leaves it, 20 ns later. We place the reset in each
      // cycle after either edge. Only a reset whose logic ends after the
      // later edge and the synchronizer must hold back the test.
      begin
        int offsets [12] = '{-22, -21, -20, -19, -18, -17, -1, 0, 1, 2, 3, 4};
        foreach (offsets[i]) begin
          int assert_cycle;
          int rise_cycle;
          bit strict;
          fork
            tap_dr(1, 128'd1, status);
            begin
              while (tap_state != UPDATE_DR) @(posedge clk);
              #(45.0 + offsets[i] * period_ns);
              rise_cycle = int'(cycle) - offsets[i];
              core_reset(MIN_CORE_RESET);
              assert_cycle = core_reset_assert;
            end
          join
          strict = assert_cycle + MIN_CORE_RESET + 2 > rise_cycle + 4;
          if (strict) begin
            wait_ready("core reset against the MBIST start", 1000);
            watch_open(400, "core reset against the MBIST start");
            tap_dr(1, 128'd0, status);
            wait_cycles(100);
          end else begin
            wait_cycles(700);
            tap_dr(1, 128'd0, status);
          end
          wait_ready("MBIST start bit lowered", 4000);
        end
      end

      // TAP reset in each TCK cycle of the scan that starts MBIST
      for (int offset = 0; offset < 8; offset++) begin
        logic tdo;
        logic tms_bits [6] = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
        tap_instruction(IR_MBIST_CTRL);
        for (int step = 0; step < 6 && step < offset; step++) begin
          tap_step(tms_bits[step], 1'b1, tdo);
        end
        tap_reset_pin(1'b0);
        wait_ready("tap_trst_n against the MBIST start", 4000);
        watch_open(300, "tap_trst_n against the MBIST start");
      end
      finish_test("resets");
    endtask

    task test_random();
      watchdog_cycles = 30000;
      start_block(0);
      program_registers();
      traffic_defaults();
      traffic_new_percent = 30;
      traffic_special_percent = 15;
      traffic_gap_percent = 20;
      learn_target = 96;
      learn_delete_percent = 25;
      learn_period = 3;
      traffic_on = 1'b1;
      for (int i = 0; i < 48; i++) begin
        report_mode = $urandom_range(1) ? REPORT_RANDOM : REPORT_ALWAYS;
        report_percent = $urandom_range(20, 90);
        traffic_pad = $urandom_range(2) == 0 ? 128 : 0;
        learn_period = $urandom_range(1, 12);
        case ($urandom_range(3))
          0: axil_write(REG_DSCP + 10'(4 * $urandom_range(63)), $urandom);
          1: axil_write(REG_DEFAULT_QUEUE, $urandom);
          2: check_counter_live(REG_HDR0 + 10'(4 * $urandom_range(3)), "counter");
          default: ;
        endcase
        wait_cycles($urandom_range(100, 300));
      end
      finish_test("random");
    endtask

  endclass

  // Run control

  bench run;

  initial begin
    errors = 0;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    test_mode = 1'b0;
    test_se = 1'b0;
    test_si = '0;
    ing0_tvalid = 1'b0;
    ing1_tvalid = 1'b0;
    lrn_valid = 1'b0;
    rpt_ready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    core_sync = 2'b00;
    axil_sync = 2'b00;
    core_in_reset = 1'b1;
    core_registers_reset = 1'b1;
    core_was_in_reset = 1'b0;
    core_reset_end = 0;
    axil_in_reset = 1'b1;
    axil_registers_reset = 1'b1;
    armed = 1'b0;
    report_held = 1'b0;
    core_reset_hold = 0;
    axil_reset_hold = 0;
    ingress_gap[0] = 0;
    ingress_gap[1] = 0;
    tag_cursor = 0;
    pending_count = 0;
    learn_reports = 0;
    miss_reports = 0;
    traffic_on = 1'b0;
    learn_period = 0;
    learn_next = 0;
    traffic_keys.delete();
    ingress_open[0] = 1'b1;
    ingress_open[1] = 1'b1;
    report_mode = REPORT_ALWAYS;
    first_failed_stored = -1;
    latency_max = 0;
    latency_min = NEVER;
    exception_latency_max = 0;
    exception_latency_min = NEVER;
    watchdog_cycles = 200000;
    foreach (dscp_events[d]) begin
      dscp_events[d] = new();
    end
    foreach (counts[i]) begin
      counts[i] = new();
    end
    reset_register_values(-1000000, -1000000);
    void'(add_queue_change(-1000000, -1000000, 4'd0, 1'b0));
    axil_clear_cycle = -1000000;
    axil_clear_seen = 1'b1;
    axil_low_cycle = 0;
    foreach (dscp_offer_after_clear[d]) begin
      dscp_offer_after_clear[d] = NEVER;
    end
    bvalid_seen = 1'b0;
    core_reset_seen = 0;
    stuck_settings();

    if (!hash_check()) begin
      fail($sformatf("model CRC-64 of 123456789 is %h, expected %h", byte_hash("123456789"), CHECK_VALUE));
    end
    for (int i = 0; i < 16; i++) begin
      key_t key = new_key();
      if (key_hash(key) != fcl_pkg::key_crc(key)) begin
        fail($sformatf("fcl_pkg key_crc differs from the model for key %h", key));
      end
    end

    $display("BENCH test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    run = new();
    case (test_name)
      "workload": run.test_workload();
      "latency": run.test_latency();
      "formats": run.test_formats();
      "learn": run.test_learn();
      "reports": run.test_reports();
      "shortframes": run.test_shortframes();
      "fill": run.test_fill();
      "axil": run.test_axil();
      "mbist": run.test_mbist();
      "resets": run.test_resets();
      "random": run.test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("BENCH cycles %0d, %0d learn reports, %0d MISS reports, %0d dropped, %0d PENDING", cycle,
             learn_reports, miss_reports, drop_count, pending_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    wait (cycle > 0);
    while (int'(cycle) < watchdog_cycles) begin
      @(posedge clk);
    end
    $display("BENCH FAIL watchdog after %0d cycles in test %s", cycle, test_name);
    $finish;
  end

endmodule
