// Four-state reset testbench for the gate netlist of either level
`timescale 1ns / 1ps

module reset_sim_tb;

  localparam int OUTPUTS = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  // Core clock, 0.937 ns, and at the top the AXI4-Lite clock, which rises
  // on every other rising edge of clk
  logic s_axil_aclk = 1'b0;

  initial begin
    #(1.0);
    forever begin
      s_axil_aclk = ~s_axil_aclk;
      clk = 1'b1;
      #(0.468);
      clk = 1'b0;
      #(0.469);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

`ifdef RESET_TOP
  logic         s_axil_aresetn = 1'b0;
  logic         tap_tck = 1'b0;
  logic         tap_trst_n = 1'b0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic [35:0]  test_so;
  logic         ing0_tready;
  logic         ing1_tready;
  logic [255:0] ing0_tdata;
  logic [255:0] ing1_tdata;
  logic [31:0]  ing0_tkeep;
  logic [31:0]  ing1_tkeep;
  logic [296:0] lrn_key;
  logic [7:0]   lrn_tag;
  logic [21:0]  lrn_payload;
  logic [31:0]  s_axil_wdata;
  logic [9:0]   s_axil_awaddr;
  logic [9:0]   s_axil_araddr;
  logic         res0_valid;
  logic [2:0]   res0_status;
  logic [3:0]   res0_tid;
  logic [3:0]   res0_queue;
  logic [2:0]   res0_prio;
  logic [13:0]  res0_rule;
  logic         res1_valid;
  logic [2:0]   res1_status;
  logic [3:0]   res1_tid;
  logic [3:0]   res1_queue;
  logic [2:0]   res1_prio;
  logic [13:0]  res1_rule;
  logic         lrn_ready;
  logic         rpt_valid;
  logic         rpt_kind;
  logic         rpt_port;
  logic [296:0] rpt_key;
  logic [7:0]   rpt_tag;
  logic [2:0]   rpt_status;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  // TAP clock, 25 MHz and unrelated to clk
  initial begin
    #(7.3);
    forever begin
      tap_tck = 1'b1;
      #(20.0);
      tap_tck = 1'b0;
      #(20.0);
    end
  end

  fcl_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axil_aclk   (s_axil_aclk),
    .s_axil_aresetn(s_axil_aresetn),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .test_mode     (1'b0),
    .test_se       (1'b0),
    .test_si       (36'd0),
    .test_so       (test_so),
    .ing0_tvalid   (1'b0),
    .ing0_tready   (ing0_tready),
    .ing0_tdata    (ing0_tdata),
    .ing0_tkeep    (ing0_tkeep),
    .ing0_tlast    (1'b1),
    .ing1_tvalid   (1'b0),
    .ing1_tready   (ing1_tready),
    .ing1_tdata    (ing1_tdata),
    .ing1_tkeep    (ing1_tkeep),
    .ing1_tlast    (1'b0),
    .res0_valid    (res0_valid),
    .res0_status   (res0_status),
    .res0_tid      (res0_tid),
    .res0_queue    (res0_queue),
    .res0_prio     (res0_prio),
    .res0_rule     (res0_rule),
    .res1_valid    (res1_valid),
    .res1_status   (res1_status),
    .res1_tid      (res1_tid),
    .res1_queue    (res1_queue),
    .res1_prio     (res1_prio),
    .res1_rule     (res1_rule),
    .lrn_valid     (1'b0),
    .lrn_ready     (lrn_ready),
    .lrn_op        (1'b1),
    .lrn_tag       (lrn_tag),
    .lrn_key       (lrn_key),
    .lrn_tid       (lrn_payload[21:18]),
    .lrn_queue     (lrn_payload[17:14]),
    .lrn_rule      (lrn_payload[13:0]),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (1'b0),
    .rpt_kind      (rpt_kind),
    .rpt_port      (rpt_port),
    .rpt_key       (rpt_key),
    .rpt_tag       (rpt_tag),
    .rpt_status    (rpt_status),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awprot (3'd2),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (s_axil_wready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (4'hF),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (1'b0),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arprot (3'd0),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (1'b0),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp)
  );

  task automatic check_outputs();
    check(0, "ing0_tready", ing0_tready);
    check(1, "ing1_tready", ing1_tready);
    check(2, "lrn_ready", lrn_ready);
    check(3, "res0_valid", res0_valid);
    check(4, "res1_valid", res1_valid);
    check(5, "rpt_valid", rpt_valid);
    check(6, "s_axil_awready", s_axil_awready);
    check(7, "s_axil_wready", s_axil_wready);
    check(8, "s_axil_bvalid", s_axil_bvalid);
    check(9, "s_axil_arready", s_axil_arready);
    check(10, "s_axil_rvalid", s_axil_rvalid);
    check(11, "tap_tdo", tap_tdo);
    check(12, "test_so", test_so);
  endtask

  task automatic note_data();
    data(0, "res0_status/tid/queue/prio/rule", 28, {res0_status, res0_tid, res0_queue, res0_prio, res0_rule});
    data(1, "res1_status/tid/queue/prio/rule", 28, {res1_status, res1_tid, res1_queue, res1_prio, res1_rule});
    data(2, "rpt_kind/port/key/tag/status", 310, {rpt_kind, rpt_port, rpt_key, rpt_tag, rpt_status});
    data(3, "s_axil_bresp/rdata/rresp", 36, {s_axil_bresp, s_axil_rdata, s_axil_rresp});
  endtask

  function automatic bit ports_open();
    return ing0_tready === 1'b1 && ing1_tready === 1'b1 && lrn_ready === 1'b1;
  endfunction

  function automatic bit outputs_quiet();
    return res0_valid === 1'b0 && res1_valid === 1'b0 && rpt_valid === 1'b0 && tap_tdo === 1'b0 && test_so === '0;
  endfunction
`else
  logic [296:0] req_key;
  logic [7:0]   req_h0;
  logic [7:0]   req_h1;
  logic [47:0]  req_sig;
  logic [29:0]  req_payload;
  logic         req_ready;
  logic         rsp_valid;
  logic [1:0]   rsp_status;
  logic [3:0]   rsp_tid;
  logic [3:0]   rsp_queue;
  logic [13:0]  rsp_rule;
  logic         lcp_valid;
  logic [2:0]   lcp_status;
  logic [7:0]   lcp_tag;
  logic         mbist_done;
  logic [9:0]   mbist_fail;
  logic [3:0]   test_so;

  fcl_shard dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .test_se   (1'b0),
    .test_si   (4'd0),
    .test_so   (test_so),
    .req_valid (1'b0),
    .req_op    (2'd1),
    .req_key   (req_key),
    .req_h0    (req_h0),
    .req_h1    (req_h1),
    .req_sig   (req_sig),
    .req_tid   (req_payload[29:26]),
    .req_queue (req_payload[25:22]),
    .req_rule  (req_payload[21:8]),
    .req_tag   (req_payload[7:0]),
    .req_ready (req_ready),
    .rsp_valid (rsp_valid),
    .rsp_status(rsp_status),
    .rsp_tid   (rsp_tid),
    .rsp_queue (rsp_queue),
    .rsp_rule  (rsp_rule),
    .lcp_valid (lcp_valid),
    .lcp_ready (1'b0),
    .lcp_status(lcp_status),
    .lcp_tag   (lcp_tag),
    .mbist_run (1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  task automatic check_outputs();
    check(0, "req_ready", req_ready);
    check(1, "rsp_valid", rsp_valid);
    check(2, "lcp_valid", lcp_valid);
    check(3, "mbist_done", mbist_done);
    check(4, "mbist_fail", mbist_fail);
  endtask

  task automatic note_data();
    data(0, "rsp_status/tid/queue/rule", 24, {rsp_status, rsp_tid, rsp_queue, rsp_rule});
    data(1, "lcp_status/tag", 11, {lcp_status, lcp_tag});
    data(2, "test_so", 4, test_so);
  endtask

  function automatic bit ports_open();
    return req_ready === 1'b1;
  endfunction

  function automatic bit outputs_quiet();
    return rsp_valid === 1'b0 && lcp_valid === 1'b0 && mbist_done === 1'b0 && mbist_fail === '0;
  endfunction
`endif

  // Unknown bits on control outputs
  string names [OUTPUTS];
  int    unknown_cycles [OUTPUTS];
  int    first_unknown [OUTPUTS];
  string first_value [OUTPUTS];

  task automatic check(input int index, input string name, input logic [63:0] value);
    names[index] = name;
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = cycle;
        first_value[index] = $sformatf("%0b", value);
      end
      unknown_cycles[index]++;
    end
  endtask

  // Data buses are only reported, since they mean nothing while their valid is low
  string data_names [8];
  int    data_unknown [8];
  string data_value [8];

  task automatic data(input int index, input string name, input int width, input logic [511:0] value);
    data_names[index] = name;
    data_value[index] = $sformatf("%0h", value);
    data_unknown[index] = 0;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        data_unknown[index]++;
      end
    end
  endtask

  // Defined values on every data input
  initial begin
`ifdef RESET_TOP
    ing0_tdata = {8{$urandom}};
    ing1_tdata = {8{$urandom}};
    ing0_tkeep = $urandom;
    ing1_tkeep = '1;
    lrn_key = {10{$urandom}};
    lrn_tag = $urandom;
    lrn_payload = $urandom;
    s_axil_wdata = $urandom;
    s_axil_awaddr = 10'h004;
    s_axil_araddr = 10'h000;
`else
    req_key = {10{$urandom}};
    req_h0 = $urandom;
    req_h1 = $urandom;
    req_sig = {2{$urandom}};
    req_payload = $urandom;
`endif
  end

  initial begin
    int rst_cycles;
    int cycles;
    int open_cycle;
    int failed;
    int quiet_errors;

    if (!$value$plusargs("rst_cycles=%d", rst_cycles)) begin
      rst_cycles = 16;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 500;
    end
    foreach (unknown_cycles[k]) begin
      unknown_cycles[k] = 0;
    end

`ifdef RESET_TOP
    // AXI4-Lite reset for 16 of its own cycles, TAP reset for two TCK periods
    // with TMS held high over the two edges after it
    fork
      begin
        repeat (32) @(posedge clk);
        @(negedge clk);
        s_axil_aresetn = 1'b1;
      end
      begin
        #(80.0);
        @(negedge tap_tck);
        tap_trst_n = 1'b1;
        repeat (2) @(posedge tap_tck);
        @(negedge tap_tck);
        tap_tms = 1'b0;
      end
    join_none
`endif

    // Core reset
    // With rst_cycles 0 the reset ends before the first clock edge, which is
    // shorter than the synchronizer can see.
    if (rst_cycles == 0) begin
      #(0.5);
    end else begin
      repeat (rst_cycles) @(posedge clk);
      @(negedge clk);
    end
    rst_n = 1'b1;
    $display("core reset released after %0d cycles at %0t ps", cycle, $time);

    // Every cycle after the release, read in the middle of the cycle
    open_cycle = -1;
    quiet_errors = 0;
    repeat (cycles) begin
      @(negedge clk);
      check_outputs();
      if (open_cycle < 0 && ports_open()) begin
        open_cycle = cycle;
      end
      if (!outputs_quiet()) begin
        quiet_errors++;
      end
    end

    failed = 0;
    foreach (names[k]) begin
      if (names[k] != "" && unknown_cycles[k] > 0) begin
        $display("%s unknown in %0d cycles, first in cycle %0d (%s)", names[k], unknown_cycles[k], first_unknown[k],
                 first_value[k]);
        failed++;
      end
    end
    note_data();
    foreach (data_names[k]) begin
      if (data_names[k] != "") begin
        $display("data %s: %0d unknown bits at the end, %s (not judged)", data_names[k], data_unknown[k],
                 data_value[k]);
      end
    end
    if (open_cycle < 0) begin
      $display("ports still closed %0d cycles after reset", cycles);
      failed++;
    end else begin
      $display("ports open in cycle %0d", open_cycle);
    end
    if (quiet_errors > 0) begin
      $display("valid, done, fail or TAP and scan outputs not low in %0d cycles without traffic", quiet_errors);
      failed++;
    end

    if (failed > 0) begin
      $display("RESET SIM FAIL: %0d checks failed", failed);
      $finish;
    end
    $display("RESET SIM PASS: no control output unknown over %0d cycles after reset", cycles);
    $finish;
  end

endmodule
