// Ermine-FCL flow classifier block. Each ingress port has its own parser, and
// the header records meet the learn commands in dispatch, which sends one
// request a cycle over the request bus to one of eight shards. Results come
// back in grant order through the merge, which joins them with the per-port
// contexts, and misses and learn completions leave on the report port.
module fcl_top
  import fcl_pkg::*;
(
  // Clocks, resets and test
  input  logic               clk,
  input  logic               rst_n,
  input  logic               s_axil_aclk,
  input  logic               s_axil_aresetn,
  input  logic               tap_tck,
  input  logic               tap_trst_n,
  input  logic               tap_tms,
  input  logic               tap_tdi,
  output logic               tap_tdo,
  input  logic               test_mode,
  input  logic               test_se,
  // Chains 32 to 35 are the top's own and are stitched into the netlist by
  // scan insertion, so their inputs have no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]        test_si,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]        test_so,

  // Ingress port 0, radio MACs
  input  logic               ing0_tvalid,
  output logic               ing0_tready,
  input  logic [255:0]       ing0_tdata,
  input  logic [31:0]        ing0_tkeep,
  input  logic               ing0_tlast,

  // Ingress port 1, wired switch
  input  logic               ing1_tvalid,
  output logic               ing1_tready,
  input  logic [255:0]       ing1_tdata,
  input  logic [31:0]        ing1_tkeep,
  input  logic               ing1_tlast,

  // Results of port 0
  output logic               res0_valid,
  output logic [2:0]         res0_status,
  output logic [3:0]         res0_tid,
  output logic [3:0]         res0_queue,
  output logic [2:0]         res0_prio,
  output logic [13:0]        res0_rule,

  // Results of port 1
  output logic               res1_valid,
  output logic [2:0]         res1_status,
  output logic [3:0]         res1_tid,
  output logic [3:0]         res1_queue,
  output logic [2:0]         res1_prio,
  output logic [13:0]        res1_rule,

  // Learn commands
  input  logic               lrn_valid,
  output logic               lrn_ready,
  input  logic               lrn_op,
  input  logic [TAG_W-1:0]   lrn_tag,
  input  logic [KEY_W-1:0]   lrn_key,
  input  logic [3:0]         lrn_tid,
  input  logic [3:0]         lrn_queue,
  input  logic [13:0]        lrn_rule,

  // Reports
  output logic               rpt_valid,
  input  logic               rpt_ready,
  output logic               rpt_kind,
  output logic               rpt_port,
  output logic [KEY_W-1:0]   rpt_key,
  output logic [TAG_W-1:0]   rpt_tag,
  output logic [2:0]         rpt_status,

  // AXI4-Lite
  input  logic               s_axil_awvalid,
  output logic               s_axil_awready,
  input  logic [9:0]         s_axil_awaddr,
  input  logic [2:0]         s_axil_awprot,
  input  logic               s_axil_wvalid,
  output logic               s_axil_wready,
  input  logic [31:0]        s_axil_wdata,
  input  logic [3:0]         s_axil_wstrb,
  output logic               s_axil_bvalid,
  input  logic               s_axil_bready,
  output logic [1:0]         s_axil_bresp,
  input  logic               s_axil_arvalid,
  output logic               s_axil_arready,
  input  logic [9:0]         s_axil_araddr,
  input  logic [2:0]         s_axil_arprot,
  output logic               s_axil_rvalid,
  input  logic               s_axil_rready,
  output logic [31:0]        s_axil_rdata,
  output logic [1:0]         s_axil_rresp
);

  // Clocks and resets
  logic                          axil_clk;
  logic                          axil_rst_n;
  logic                          core_rst_n;
  logic [1:0]                    shard_reset_q;
  logic                          shard_rst_n;

  // Port control
  logic                          table_ready_q;
  logic                          ports_open;
  logic                          mbist_close;
  logic                          mbist_run;
  logic                          mbist_stale;
  logic                          shard_mbist_run_q;
  logic                          tap_mbist_start;
  logic [1:0]                    ingress_quiet_q;
  logic                          ingress_beat;
  logic                          block_idle;

  // Registers of the AXI4-Lite domain
  logic [191:0]                  dscp_table;
  logic [3:0]                    default_queue;

  // Header records
  logic                          hdr0_valid;
  logic                          hdr0_ready;
  logic [KEY_W-1:0]              hdr0_key;
  logic [2:0]                    hdr0_status;
  logic [2:0]                    hdr0_prio;
  logic [2:0]                    hdr0_shard;
  logic                          hdr1_valid;
  logic                          hdr1_ready;
  logic [KEY_W-1:0]              hdr1_key;
  logic [2:0]                    hdr1_status;
  logic [2:0]                    hdr1_prio;
  logic [2:0]                    hdr1_shard;
  logic                          hdr0_taken;
  logic                          hdr1_taken;

  // Contexts
  logic                          context0_room;
  logic                          context1_room;
  logic                          head0_valid;
  logic [2:0]                    head0_prio;
  logic [2:0]                    head0_status;
  logic                          head1_valid;
  logic [2:0]                    head1_prio;
  logic [2:0]                    head1_status;
  logic                          pop0;
  logic                          pop1;

  // Dispatch and hash
  logic [KEY_W-1:0]              grant_key;
  logic [KEY_W-1:0]              hash_key;
  logic [BUCKET_W-1:0]           hash_h0;
  logic [BUCKET_W-1:0]           hash_h1;
  logic [SIG_W-1:0]              hash_sig;
  logic                          learn_idle;
  logic [SHARDS-1:0]             credit_return;
  logic [SHARDS-1:0]             lookup_select;
  logic                          lookup_port;

  // Request bus
  logic [SHARDS-1:0]             req_valid;
  logic [1:0]                    req_op;
  logic [KEY_W-1:0]              req_key;
  logic [BUCKET_W-1:0]           req_h0;
  logic [BUCKET_W-1:0]           req_h1;
  logic [SIG_W-1:0]              req_sig;
  logic [3:0]                    req_tid;
  logic [3:0]                    req_queue;
  logic [13:0]                   req_rule;
  logic [TAG_W-1:0]              req_tag;

  // Shard outputs
  logic [SHARDS-1:0]             req_ready;
  logic [SHARDS-1:0]             rsp_valid;
  logic [SHARDS-1:0][1:0]        rsp_status;
  logic [SHARDS-1:0][3:0]        rsp_tid;
  logic [SHARDS-1:0][3:0]        rsp_queue;
  logic [SHARDS-1:0][13:0]       rsp_rule;
  logic [SHARDS-1:0]             lcp_valid;
  logic [SHARDS-1:0]             lcp_ready;
  logic [SHARDS-1:0][2:0]        lcp_status;
  logic [SHARDS-1:0][TAG_W-1:0]  lcp_tag;
  logic [SHARDS-1:0]             mbist_done;
  logic [SHARDS*MACROS-1:0]      mbist_fail;
  logic [SHARDS-1:0]             status_done;
  logic [4*SHARDS-1:0]           shard_test_so;

  // Report and counters
  logic                          miss_valid;
  logic                          miss_port;
  logic [KEY_W-1:0]              miss_key;
  logic                          miss_dropped;
  logic                          count_hit;
  logic [1:0]                    count_exception;
  logic [31:0]                   hdr0_count;
  logic [31:0]                   hdr1_count;
  logic [31:0]                   hit_count;
  logic [31:0]                   miss_count;
  logic [31:0]                   miss_drop_count;
  logic [31:0]                   exception_count;

  // Clocks and resets
  fcl_clock_mux u_axil_clock_mux (
    .clk0   (s_axil_aclk),
    .clk1   (clk),
    .sel    (test_mode),
    .clk_out(axil_clk)
  );

  fcl_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_raw(rst_n),
    .test_mode(test_mode),
    .rst_n    (core_rst_n)
  );

  fcl_reset_sync u_axil_reset_sync (
    .clk      (axil_clk),
    .rst_n_raw(s_axil_aresetn),
    .test_mode(test_mode),
    .rst_n    (axil_rst_n)
  );

  // The shards are up to 340 um away, so their reset passes two more
  // registers. It is asserted one cycle after the top's and released two
  // cycles after it, and scan drives it from the port as the synchronizer does.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      shard_reset_q <= 2'b00;
    end else begin
      shard_reset_q <= {shard_reset_q[0], 1'b1};
    end
  end

  assign shard_rst_n = test_mode ? core_rst_n : shard_reset_q[1];

  // MBIST run to the shards
  // The far shards are about 700 um from the west column, so mbist_run passes
  // one register on the way.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      shard_mbist_run_q <= 1'b0;
    end else begin
      shard_mbist_run_q <= mbist_run;
    end
  end

  // Port control
  // A shard drops req_ready two cycles after mbist_run rises, so both copies
  // of mbist_run close the table for those cycles themselves. Without them, a
  // test that the TAP stops at once would open the ports for a cycle before
  // the clear.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      table_ready_q <= 1'b0;
    end else begin
      table_ready_q <= (&req_ready) & ~mbist_run & ~shard_mbist_run_q;
    end
  end

  assign ports_open = core_rst_n & table_ready_q & ~mbist_close;

  // A beat accepted just before the ports close can still produce a record
  // in the parser three cycles later, so the block only counts as idle once
  // three cycles have passed without a beat.
  assign ingress_beat = (ing0_tvalid & ing0_tready) | (ing1_tvalid & ing1_tready);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ingress_quiet_q <= 2'd0;
    end else if (ingress_beat) begin
      ingress_quiet_q <= 2'd3;
    end else if (ingress_quiet_q != 2'd0) begin
      ingress_quiet_q <= ingress_quiet_q - 2'd1;
    end
  end

  // Every lookup holds a context entry until its result is formed, and every
  // learn command holds a credit until its completion is taken, so empty
  // contexts and full credits cover the dispatch and merge pipelines.
  assign block_idle = (ingress_quiet_q == 2'd0) & ~hdr0_valid & ~hdr1_valid & ~head0_valid & ~head1_valid & learn_idle;

  // Parsers
  fcl_parser_wlan u_parser_wlan (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (ports_open),
    .s_tvalid  (ing0_tvalid),
    .s_tready  (ing0_tready),
    .s_tdata   (ing0_tdata),
    .s_tkeep   (ing0_tkeep),
    .s_tlast   (ing0_tlast),
    .dscp_table(dscp_table),
    .hdr_valid (hdr0_valid),
    .hdr_ready (hdr0_ready),
    .hdr_key   (hdr0_key),
    .hdr_status(hdr0_status),
    .hdr_prio  (hdr0_prio),
    .hdr_shard (hdr0_shard)
  );

  fcl_parser_eth u_parser_eth (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (ports_open),
    .s_tvalid  (ing1_tvalid),
    .s_tready  (ing1_tready),
    .s_tdata   (ing1_tdata),
    .s_tkeep   (ing1_tkeep),
    .s_tlast   (ing1_tlast),
    .dscp_table(dscp_table),
    .hdr_valid (hdr1_valid),
    .hdr_ready (hdr1_ready),
    .hdr_key   (hdr1_key),
    .hdr_status(hdr1_status),
    .hdr_prio  (hdr1_prio),
    .hdr_shard (hdr1_shard)
  );

  assign hdr0_taken = hdr0_valid & hdr0_ready;
  assign hdr1_taken = hdr1_valid & hdr1_ready;

  // Contexts
  fcl_context u_context0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .push       (hdr0_taken),
    .push_prio  (hdr0_prio),
    .push_status(hdr0_status),
    .room       (context0_room),
    .pop        (pop0),
    .head_valid (head0_valid),
    .head_prio  (head0_prio),
    .head_status(head0_status)
  );

  fcl_context u_context1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .push       (hdr1_taken),
    .push_prio  (hdr1_prio),
    .push_status(hdr1_status),
    .room       (context1_room),
    .pop        (pop1),
    .head_valid (head1_valid),
    .head_prio  (head1_prio),
    .head_status(head1_status)
  );

  // Dispatch and hash
  fcl_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ports_open   (ports_open),
    .table_ready  (table_ready_q),
    .hdr0_valid   (hdr0_valid),
    .hdr0_ready   (hdr0_ready),
    .hdr0_status  (hdr0_status),
    .hdr0_shard   (hdr0_shard),
    .hdr0_key     (hdr0_key),
    .context0_room(context0_room),
    .hdr1_valid   (hdr1_valid),
    .hdr1_ready   (hdr1_ready),
    .hdr1_status  (hdr1_status),
    .hdr1_shard   (hdr1_shard),
    .hdr1_key     (hdr1_key),
    .context1_room(context1_room),
    .lrn_valid    (lrn_valid),
    .lrn_ready    (lrn_ready),
    .lrn_op       (lrn_op),
    .lrn_tag      (lrn_tag),
    .lrn_key      (lrn_key),
    .lrn_tid      (lrn_tid),
    .lrn_queue    (lrn_queue),
    .lrn_rule     (lrn_rule),
    .credit_return(credit_return),
    .learn_idle   (learn_idle),
    .grant_key    (grant_key),
    .hash_key     (hash_key),
    .hash_h0      (hash_h0),
    .hash_h1      (hash_h1),
    .hash_sig     (hash_sig),
    .req_valid    (req_valid),
    .req_op       (req_op),
    .req_key      (req_key),
    .req_h0       (req_h0),
    .req_h1       (req_h1),
    .req_sig      (req_sig),
    .req_tid      (req_tid),
    .req_queue    (req_queue),
    .req_rule     (req_rule),
    .req_tag      (req_tag),
    .lookup_select(lookup_select),
    .lookup_port  (lookup_port)
  );

  fcl_hash u_hash (
    .clk    (clk),
    .in_key (grant_key),
    .out_key(hash_key),
    .out_h0 (hash_h0),
    .out_h1 (hash_h1),
    .out_sig(hash_sig)
  );

  // Shards
  fcl_shard u_shard0 (
    .clk        (clk),
    .rst_n      (shard_rst_n),
    .test_mode  (test_mode),
    .test_se    (test_se),
    .test_si    (test_si[3:0]),
    .test_so    (shard_test_so[3:0]),
    .req_valid  (req_valid[0]),
    .req_op     (req_op),
    .req_key    (req_key),
    .req_h0     (req_h0),
    .req_h1     (req_h1),
    .req_sig    (req_sig),
    .req_tid    (req_tid),
    .req_queue  (req_queue),
    .req_rule   (req_rule),
    .req_tag    (req_tag),
    .req_ready  (req_ready[0]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_status (rsp_status[0]),
    .rsp_tid    (rsp_tid[0]),
    .rsp_queue  (rsp_queue[0]),
    .rsp_rule   (rsp_rule[0]),
    .lcp_valid  (lcp_valid[0]),
    .lcp_ready  (lcp_ready[0]),
    .lcp_status (lcp_status[0]),
    .lcp_tag    (lcp_tag[0]),
    .mbist_run  (shard_mbist_run_q),
    .mbist_done (mbist_done[0]),
    .mbist_fail (mbist_fail[9:0])
  );

  fcl_shard u_shard1 (
    .clk        (clk),
    .rst_n      (shard_rst_n),
    .test_mode  (test_mode),
    .test_se    (test_se),
    .test_si    (test_si[7:4]),
    .test_so    (shard_test_so[7:4]),
    .req_valid  (req_valid[1]),
    .req_op     (req_op),
    .req_key    (req_key),
    .req_h0     (req_h0),
    .req_h1     (req_h1),
    .req_sig    (req_sig),
    .req_tid    (req_tid),
    .req_queue  (req_queue),
    .req_rule   (req_rule),
    .req_tag    (req_tag),
    .req_ready  (req_ready[1]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_status (rsp_status[1]),
    .rsp_tid    (rsp_tid[1]),
    .rsp_queue  (rsp_queue[1]),
    .rsp_rule   (rsp_rule[1]),
    .lcp_valid  (lcp_valid[1]),
    .lcp_ready  (lcp_ready[1]),
    .lcp_status (lcp_status[1]),
    .lcp_tag    (lcp_tag[1]),
    .mbist_run  (shard_mbist_run_q),
    .mbist_done (mbist_done[1]),
    .mbist_fail (mbist_fail[19:10])
  );

  fcl_shard u_shard2 (
    .clk        (clk),
    .rst_n      (shard_rst_n),
    .test_mode  (test_mode),
    .test_se    (test_se),
    .test_si    (test_si[11:8]),
    .test_so    (shard_test_so[11:8]),
    .req_valid  (req_valid[2]),
    .req_op     (req_op),
    .req_key    (req_key),
    .req_h0     (req_h0),
    .req_h1     (req_h1),
    .req_sig    (req_sig),
    .req_tid    (req_tid),
    .req_queue  (req_queue),
    .req_rule   (req_rule),
    .req_tag    (req_tag),
    .req_ready  (req_ready[2]),
    .rsp_valid  (rsp_valid[2]),
    .rsp_status (rsp_status[2]),
    .rsp_tid    (rsp_tid[2]),
    .rsp_queue  (rsp_queue[2]),
    .rsp_rule   (rsp_rule[2]),
    .lcp_valid  (lcp_valid[2]),
    .lcp_ready  (lcp_ready[2]),
    .lcp_status (lcp_status[2]),
    .lcp_tag    (lcp_tag[2]),
    .mbist_run  (shard_mbist_run_q),
    .mbist_done (mbist_done[2]),
    .mbist_fail (mbist_fail[29:20])
  );

  fcl_shard u_shard3 (
    .clk        (clk),
    .rst_n      (shard_rst_n),
    .test_mode  (test_mode),
    .test_se    (test_se),
    .test_si    (test_si[15:12]),
    .test_so    (shard_test_so[15:12]),
    .req_valid  (req_valid[3]),
    .req_op     (req_op),
    .req_key    (req_key),
    .req_h0     (req_h0),
    .req_h1     (req_h1),
    .req_sig    (req_sig),
    .req_tid    (req_tid),
    .req_queue  (req_queue),
    .req_rule   (req_rule),
    .req_tag    (req_tag),
    .req_ready  (req_ready[3]),
    .rsp_valid  (rsp_valid[3]),
    .rsp_status (rsp_status[3]),
    .rsp_tid    (rsp_tid[3]),
    .rsp_queue  (rsp_queue[3]),
    .rsp_rule   (rsp_rule[3]),
    .lcp_valid  (lcp_valid[3]),
    .lcp_ready  (lcp_ready[3]),
    .lcp_status (lcp_status[3]),
    .lcp_tag    (lcp_tag[3]),
    .mbist_run  (shard_mbist_run_q),
    .mbist_done (mbist_done[3]),
    .mbist_fail (mbist_fail[39:30])
  );

  fcl_shard u_shard4 (
    .clk        (clk),
    .rst_n      (shard_rst_n),
    .test_mode  (test_mode),
    .test_se    (test_se),
    .test_si    (test_si[19:16]),
    .test_so    (shard_test_so[19:16]),
    .req_valid  (req_valid[4]),
    .req_op     (req_op),
    .req_key    (req_key),
    .req_h0     (req_h0),
    .req_h1     (req_h1),
    .req_sig    (req_sig),
    .req_tid    (req_tid),
    .req_queue  (req_queue),
    .req_rule   (req_rule),
    .req_tag    (req_tag),
    .req_ready  (req_ready[4]),
    .rsp_valid  (rsp_valid[4]),
    .rsp_status (rsp_status[4]),
    .rsp_tid    (rsp_tid[4]),
    .rsp_queue  (rsp_queue[4]),
    .rsp_rule   (rsp_rule[4]),
    .lcp_valid  (lcp_valid[4]),
    .lcp_ready  (lcp_ready[4]),
    .lcp_status (lcp_status[4]),
    .lcp_tag    (lcp_tag[4]),
    .mbist_run  (shard_mbist_run_q),
    .mbist_done (mbist_done[4]),
    .mbist_fail (mbist_fail[49:40])
  );

  fcl_shard u_shard5 (
    .clk        (clk),
    .rst_n      (shard_rst_n),
    .test_mode  (test_mode),
    .test_se    (test_se),
    .test_si    (test_si[23:20]),
    .test_so    (shard_test_so[23:20]),
    .req_valid  (req_valid[5]),
    .req_op     (req_op),
    .req_key    (req_key),
    .req_h0     (req_h0),
    .req_h1     (req_h1),
    .req_sig    (req_sig),
    .req_tid    (req_tid),
    .req_queue  (req_queue),
    .req_rule   (req_rule),
    .req_tag    (req_tag),
    .req_ready  (req_ready[5]),
    .rsp_valid  (rsp_valid[5]),
    .rsp_status (rsp_status[5]),
    .rsp_tid    (rsp_tid[5]),
    .rsp_queue  (rsp_queue[5]),
    .rsp_rule   (rsp_rule[5]),
    .lcp_valid  (lcp_valid[5]),
    .lcp_ready  (lcp_ready[5]),
    .lcp_status (lcp_status[5]),
    .lcp_tag    (lcp_tag[5]),
    .mbist_run  (shard_mbist_run_q),
    .mbist_done (mbist_done[5]),
    .mbist_fail (mbist_fail[59:50])
  );

  fcl_shard u_shard6 (
    .clk        (clk),
    .rst_n      (shard_rst_n),
    .test_mode  (test_mode),
    .test_se    (test_se),
    .test_si    (test_si[27:24]),
    .test_so    (shard_test_so[27:24]),
    .req_valid  (req_valid[6]),
    .req_op     (req_op),
    .req_key    (req_key),
    .req_h0     (req_h0),
    .req_h1     (req_h1),
    .req_sig    (req_sig),
    .req_tid    (req_tid),
    .req_queue  (req_queue),
    .req_rule   (req_rule),
    .req_tag    (req_tag),
    .req_ready  (req_ready[6]),
    .rsp_valid  (rsp_valid[6]),
    .rsp_status (rsp_status[6]),
    .rsp_tid    (rsp_tid[6]),
    .rsp_queue  (rsp_queue[6]),
    .rsp_rule   (rsp_rule[6]),
    .lcp_valid  (lcp_valid[6]),
    .lcp_ready  (lcp_ready[6]),
    .lcp_status (lcp_status[6]),
    .lcp_tag    (lcp_tag[6]),
    .mbist_run  (shard_mbist_run_q),
    .mbist_done (mbist_done[6]),
    .mbist_fail (mbist_fail[69:60])
  );

  fcl_shard u_shard7 (
    .clk        (clk),
    .rst_n      (shard_rst_n),
    .test_mode  (test_mode),
    .test_se    (test_se),
    .test_si    (test_si[31:28]),
    .test_so    (shard_test_so[31:28]),
    .req_valid  (req_valid[7]),
    .req_op     (req_op),
    .req_key    (req_key),
    .req_h0     (req_h0),
    .req_h1     (req_h1),
    .req_sig    (req_sig),
    .req_tid    (req_tid),
    .req_queue  (req_queue),
    .req_rule   (req_rule),
    .req_tag    (req_tag),
    .req_ready  (req_ready[7]),
    .rsp_valid  (rsp_valid[7]),
    .rsp_status (rsp_status[7]),
    .rsp_tid    (rsp_tid[7]),
    .rsp_queue  (rsp_queue[7]),
    .rsp_rule   (rsp_rule[7]),
    .lcp_valid  (lcp_valid[7]),
    .lcp_ready  (lcp_ready[7]),
    .lcp_status (lcp_status[7]),
    .lcp_tag    (lcp_tag[7]),
    .mbist_run  (shard_mbist_run_q),
    .mbist_done (mbist_done[7]),
    .mbist_fail (mbist_fail[79:70])
  );

  // Merge and results
  fcl_merge u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .lookup_select(lookup_select),
    .lookup_port  (lookup_port),
    .lookup_key   (req_key),
    .rsp_valid    (rsp_valid),
    .rsp_status   (rsp_status),
    .rsp_tid      (rsp_tid),
    .rsp_queue    (rsp_queue),
    .rsp_rule     (rsp_rule),
    .default_queue(default_queue),
    .head0_valid  (head0_valid),
    .head0_prio   (head0_prio),
    .head0_status (head0_status),
    .pop0         (pop0),
    .head1_valid  (head1_valid),
    .head1_prio   (head1_prio),
    .head1_status (head1_status),
    .pop1         (pop1),
    .res0_valid   (res0_valid),
    .res0_status  (res0_status),
    .res0_tid     (res0_tid),
    .res0_queue   (res0_queue),
    .res0_prio    (res0_prio),
    .res0_rule    (res0_rule),
    .res1_valid   (res1_valid),
    .res1_status  (res1_status),
    .res1_tid     (res1_tid),
    .res1_queue   (res1_queue),
    .res1_prio    (res1_prio),
    .res1_rule    (res1_rule),
    .miss_valid   (miss_valid),
    .miss_port    (miss_port),
    .miss_key     (miss_key),
    .count_hit    (count_hit),
    .count_exception(count_exception)
  );

  // Reports
  fcl_report u_report (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .miss_valid   (miss_valid),
    .miss_port    (miss_port),
    .miss_key     (miss_key),
    .miss_dropped (miss_dropped),
    .lcp_valid    (lcp_valid),
    .lcp_ready    (lcp_ready),
    .lcp_status   (lcp_status),
    .lcp_tag      (lcp_tag),
    .credit_return(credit_return),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_kind     (rpt_kind),
    .rpt_port     (rpt_port),
    .rpt_key      (rpt_key),
    .rpt_tag      (rpt_tag),
    .rpt_status   (rpt_status)
  );

  // Counters
  fcl_counters u_counters (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hdr0_taken     (hdr0_taken),
    .hdr1_taken     (hdr1_taken),
    .hit            (count_hit),
    .miss           (miss_valid),
    .exception      (count_exception),
    .miss_dropped   (miss_dropped),
    .hdr0_count     (hdr0_count),
    .hdr1_count     (hdr1_count),
    .hit_count      (hit_count),
    .miss_count     (miss_count),
    .miss_drop_count(miss_drop_count),
    .exception_count(exception_count)
  );

  // AXI4-Lite registers
  fcl_axil u_axil (
    .clk            (axil_clk),
    .rst_n          (axil_rst_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .dscp_table     (dscp_table),
    .default_queue  (default_queue),
    .hdr0_count     (hdr0_count),
    .hdr1_count     (hdr1_count),
    .hit_count      (hit_count),
    .miss_count     (miss_count),
    .miss_drop      (miss_drop_count),
    .exception_count(exception_count)
  );

  // TAP and MBIST
  // The done flags of the last test read 0 from a new request until the
  // shards have cleared them, and the TAP shows fail flags only behind done.
  assign status_done = mbist_done & ~{SHARDS{mbist_stale}};

  fcl_tap u_tap (
    .tck        (tap_tck),
    .trst_n     (tap_trst_n),
    .tms        (tap_tms),
    .tdi        (tap_tdi),
    .tdo        (tap_tdo),
    .mbist_start(tap_mbist_start),
    .mbist_done (status_done),
    .mbist_fail (mbist_fail)
  );

  fcl_mbist_ctrl u_mbist_ctrl (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .tap_start  (tap_mbist_start),
    .table_ready(table_ready_q),
    .idle       (block_idle),
    .mbist_close(mbist_close),
    .mbist_run  (mbist_run),
    .mbist_stale(mbist_stale)
  );

  // Scan outputs
  assign test_so = {4'b0000, shard_test_so & {4*SHARDS{test_mode}}};

endmodule
