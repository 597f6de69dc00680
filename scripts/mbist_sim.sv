// MBIST testbench for the gate netlist of the block
`timescale 1ns / 1ps

module mbist_sim_tb;

  localparam int LIMIT = 20000;
  localparam int SHARDS = 8;
  localparam int MACROS = 10;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  logic clk = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;
  logic tap_tck = 1'b0;
  logic tap_trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic ing0_tready;
  logic ing1_tready;
  logic lrn_ready;
  int   cycle = 0;

  // Core clock, 0.937 ns, with the AXI4-Lite clock rising on every other edge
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

  // Only the ports that MBIST needs are driven, every other input is held
  // at zero and every other output is left open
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
    .test_so       (),
    .ing0_tvalid   (1'b0),
    .ing0_tready   (ing0_tready),
    .ing0_tdata    (256'd0),
    .ing0_tkeep    (32'd0),
    .ing0_tlast    (1'b0),
    .ing1_tvalid   (1'b0),
    .ing1_tready   (ing1_tready),
    .ing1_tdata    (256'd0),
    .ing1_tkeep    (32'd0),
    .ing1_tlast    (1'b0),
    .res0_valid    (),
    .res0_status   (),
    .res0_tid      (),
    .res0_queue    (),
    .res0_prio     (),
    .res0_rule     (),
    .res1_valid    (),
    .res1_status   (),
    .res1_tid      (),
    .res1_queue    (),
    .res1_prio     (),
    .res1_rule     (),
    .lrn_valid     (1'b0),
    .lrn_ready     (lrn_ready),
    .lrn_op        (1'b0),
    .lrn_tag       (8'd0),
    .lrn_key       (297'd0),
    .lrn_tid       (4'd0),
    .lrn_queue     (4'd0),
    .lrn_rule      (14'd0),
    .rpt_valid     (),
    .rpt_ready     (1'b1),
    .rpt_kind      (),
    .rpt_port      (),
    .rpt_key       (),
    .rpt_tag       (),
    .rpt_status    (),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_awaddr (10'd0),
    .s_axil_awprot (3'd0),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (),
    .s_axil_wdata  (32'd0),
    .s_axil_wstrb  (4'd0),
    .s_axil_bvalid (),
    .s_axil_bready (1'b1),
    .s_axil_bresp  (),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_araddr (10'd0),
    .s_axil_arprot (3'd0),
    .s_axil_rvalid (),
    .s_axil_rready (1'b1),
    .s_axil_rdata  (),
    .s_axil_rresp  ()
  );

  // TAP access
  // TMS and TDI change 5 ns after the falling edge of TCK and TDO is read
  // 5 ns before the rising edge, so the bench never races the TAP.
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    #(5.0);
    tap_tms = tms;
    tap_tdi = tdi;
    #(10.0);
    tdo = tap_tdo;
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle back to it, with update_cycle set to the core cycle of
  // the TCK edge that leaves Update-DR
  int update_cycle;

  task automatic tap_dr(input int count, input logic [127:0] data_in, output logic [127:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < count; i++) begin
      tap_step(i == count - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    @(posedge tap_tck);
    update_cycle = cycle;
  endtask

  int failed = 0;

  task automatic error(input string text);
    $display("error: %s", text);
    failed++;
  endtask

  initial begin
    #(100us);
    $display("MBIST SIM FAIL: no result after 100 us of simulated time");
    $finish;
  end

  initial begin
    logic [3:0]   captured;
    logic [127:0] status;
    int           start;
    int           done;
    int           closed_errors;
    int           wait_limit;

    // Resets at their minimum lengths, all asserted from time zero
    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (32) @(posedge clk);
        @(negedge clk);
        s_axil_aresetn = 1'b1;
      end
      begin
        #(80.0);
        @(negedge tap_tck);
        tap_trst_n = 1'b1;
      end
    join

    // The TAP leaves reset on the second rising edge after tap_trst_n, then
    // goes to Run-Test/Idle
    begin
      logic tdo;
      repeat (2) tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
    end

    // Ports open once the clearing sweep has ended
    wait_limit = cycle + 2000;
    while (!(ing0_tready === 1'b1 && ing1_tready === 1'b1 && lrn_ready === 1'b1) && cycle < wait_limit) begin
      @(posedge clk);
    end
    if (cycle >= wait_limit) begin
      $display("MBIST SIM FAIL: ports still closed in cycle %0d", cycle);
      $finish;
    end
    $display("ports open in cycle %0d", cycle);

    // Start bit through MBIST_CTRL
    tap_ir(IR_MBIST_CTRL, captured);
    if (captured !== 4'b0101) begin
      error($sformatf("Capture-IR shifted out %b, expected 0101", captured));
    end
    tap_dr(1, 128'd1, status);
    start = update_cycle;
    $display("start bit set in cycle %0d", start);

    // Done flags polled until every shard is done or the limit has passed
    tap_ir(IR_MBIST_STATUS, captured);
    done = -1;
    closed_errors = 0;
    while (done < 0 && cycle - start <= LIMIT) begin
      tap_dr(8, '0, status);
      if (ing0_tready !== 1'b0 || ing1_tready !== 1'b0 || lrn_ready !== 1'b0) begin
        closed_errors++;
      end
      if (status[7:0] === 8'hFF) begin
        done = update_cycle;
      end
    end
    if (done < 0) begin
      error($sformatf("done flags %b after %0d core cycles", status[7:0], cycle - start));
    end else begin
      $display("every done flag seen %0d core cycles after the start bit", done - start);
    end
    if (closed_errors > 0) begin
      error($sformatf("ports open in %0d of the status reads during the test", closed_errors));
    end

    // Done and fail flags of all 80 macros
    tap_dr(88, '0, status);
    for (int n = 0; n < SHARDS; n++) begin
      if (status[n] !== 1'b1) begin
        error($sformatf("shard %0d done flag %b", n, status[n]));
      end
      for (int m = 0; m < MACROS; m++) begin
        if (status[8 + MACROS * n + m] !== 1'b0) begin
          error($sformatf("fail flag of shard %0d macro %0d is %b", n, m, status[8 + MACROS * n + m]));
        end
      end
    end
    $display("MBIST_STATUS %h", status[87:0]);

    if (failed > 0) begin
      $display("MBIST SIM FAIL: %0d errors", failed);
    end else begin
      $display("MBIST SIM PASS: 80 macros pass March C- in %0d core cycles", done - start);
    end
    $finish;
  end

endmodule
