// Dispatch of lookups and learn commands onto the shared request bus. Each
// cycle one request is granted, and it then passes the hash stage and the
// request bus register at the spine centre. A lookup is held back from the
// shard that took a lookup in the previous cycle, and a learn command from a
// shard without a credit. The two ports take turns, and a learn command gives
// way to a lookup once and then goes first, so it never takes a cycle that a
// lookup needs when both ports' headers fall in one shard.
module fcl_dispatch
  import fcl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ports_open,
  input  logic                         table_ready,

  // Header records of the parsers
  input  logic                         hdr0_valid,
  output logic                         hdr0_ready,
  input  logic [2:0]                   hdr0_status,
  input  logic [2:0]                   hdr0_shard,
  input  logic [KEY_W-1:0]             hdr0_key,
  input  logic                         context0_room,
  input  logic                         hdr1_valid,
  output logic                         hdr1_ready,
  input  logic [2:0]                   hdr1_status,
  input  logic [2:0]                   hdr1_shard,
  input  logic [KEY_W-1:0]             hdr1_key,
  input  logic                         context1_room,

  // Learn port
  input  logic                         lrn_valid,
  output logic                         lrn_ready,
  input  logic                         lrn_op,
  input  logic [TAG_W-1:0]             lrn_tag,
  input  logic [KEY_W-1:0]             lrn_key,
  input  logic [3:0]                   lrn_tid,
  input  logic [3:0]                   lrn_queue,
  input  logic [13:0]                  lrn_rule,
  input  logic [SHARDS-1:0]            credit_return,
  output logic                         learn_idle,

  // Hash stage
  output logic [KEY_W-1:0]             grant_key,
  input  logic [KEY_W-1:0]             hash_key,
  input  logic [BUCKET_W-1:0]          hash_h0,
  input  logic [BUCKET_W-1:0]          hash_h1,
  input  logic [SIG_W-1:0]             hash_sig,

  // Request bus
  output logic [SHARDS-1:0]            req_valid,
  output logic [1:0]                   req_op,
  output logic [KEY_W-1:0]             req_key,
  output logic [BUCKET_W-1:0]          req_h0,
  output logic [BUCKET_W-1:0]          req_h1,
  output logic [SIG_W-1:0]             req_sig,
  output logic [3:0]                   req_tid,
  output logic [3:0]                   req_queue,
  output logic [13:0]                  req_rule,
  output logic [TAG_W-1:0]             req_tag,

  // Lookup issued on the bus, one-hot by shard, for the merge delay line
  output logic [SHARDS-1:0]            lookup_select,
  output logic                         lookup_port
);

  localparam int CREDIT_W = $clog2(PENDING_DEPTH + 1);
  localparam logic [2:0] NEEDS_LOOKUP = 3'd0;
  localparam int PORT0 = 0;
  localparam int PORT1 = 1;
  localparam int LEARN = 2;

  // Learn input stage
  logic                 learn_full_q;
  logic                 learn_known_q;
  logic [2:0]           learn_shard_q;
  logic                 learn_op_q;
  logic [TAG_W-1:0]     learn_tag_q;
  logic [KEY_W-1:0]     learn_key_q;
  logic [3:0]           learn_tid_q;
  logic [3:0]           learn_queue_q;
  logic [13:0]          learn_rule_q;
  logic                 learn_load;
  logic [2:0]           learn_shard;

  // Credits
  logic [SHARDS-1:0][CREDIT_W-1:0] credit_q;
  logic [SHARDS-1:0]    credit_free;
  logic [SHARDS-1:0]    credit_full;

  // Arbitration
  logic                 last_lookup_valid_q;
  logic [2:0]           last_lookup_shard_q;
  logic                 port1_turn_q;
  logic                 learn_passed_q;
  logic                 learn_first;
  logic                 port1_pick;
  logic [2:0]           request;
  logic [2:0]           grant;
  logic [2:0]           grant_shard;
  logic [KEY_W-1:0]     grant_key_mux;

  // Grant register, cycle 3
  logic                 grant_valid_q;
  logic                 grant_lookup_q;
  logic                 grant_port_q;
  logic [2:0]           grant_shard_q;
  logic [1:0]           grant_op_q;
  logic [TAG_W-1:0]     grant_tag_q;
  logic [3:0]           grant_tid_q;
  logic [3:0]           grant_queue_q;
  logic [13:0]          grant_rule_q;
  logic [KEY_W-1:0]     grant_key_q;

  // Beside the hash register, cycle 4
  logic                 hashed_valid_q;
  logic                 hashed_lookup_q;
  logic                 hashed_port_q;
  logic [2:0]           hashed_shard_q;
  logic [1:0]           hashed_op_q;
  logic [TAG_W-1:0]     hashed_tag_q;
  logic [3:0]           hashed_tid_q;
  logic [3:0]           hashed_queue_q;
  logic [13:0]          hashed_rule_q;

  // Request bus register, cycle 5
  logic [SHARDS-1:0]    bus_valid_q;
  logic                 bus_lookup_q;
  logic                 bus_port_q;
  logic [1:0]           bus_op_q;
  logic [KEY_W-1:0]     bus_key_q;
  logic [BUCKET_W-1:0]  bus_h0_q;
  logic [BUCKET_W-1:0]  bus_h1_q;
  logic [SIG_W-1:0]     bus_sig_q;
  logic [TAG_W-1:0]     bus_tag_q;
  logic [3:0]           bus_tid_q;
  logic [3:0]           bus_queue_q;
  logic [13:0]          bus_rule_q;

  // Learn input stage
  // The command register follows the port whenever the stage is empty, so
  // lrn_valid, which arrives late from across the die, only sets the full
  // flag. The shard select is formed in the next cycle.
  assign lrn_ready = ports_open & ~learn_full_q;
  assign learn_load = lrn_valid & lrn_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      learn_full_q <= 1'b0;
      learn_known_q <= 1'b0;
    end else if (learn_load) begin
      learn_full_q <= 1'b1;
      learn_known_q <= 1'b0;
    end else if (grant[LEARN]) begin
      learn_full_q <= 1'b0;
      learn_known_q <= 1'b0;
    end else begin
      learn_known_q <= learn_full_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!learn_full_q) begin
      learn_op_q <= lrn_op;
      learn_tag_q <= lrn_tag;
      learn_key_q <= lrn_key;
      learn_tid_q <= lrn_tid;
      learn_queue_q <= lrn_queue;
      learn_rule_q <= lrn_rule;
    end
  end

  assign learn_shard = key_shard(learn_key_q);

  always_ff @(posedge clk) begin
    learn_shard_q <= learn_shard;
  end

  // Learn credits
  always_ff @(posedge clk) begin
    for (int n = 0; n < SHARDS; n++) begin
      if (!rst_n) begin
        credit_q[n] <= CREDIT_W'(PENDING_DEPTH);
      end else begin
        credit_q[n] <= credit_q[n] - CREDIT_W'(grant[LEARN] && learn_shard_q == 3'(n)) + CREDIT_W'(credit_return[n]);
      end
    end
  end

  always_comb begin
    for (int n = 0; n < SHARDS; n++) begin
      credit_free[n] = credit_q[n] != '0;
      credit_full[n] = credit_q[n] == CREDIT_W'(PENDING_DEPTH);
    end
  end

  assign learn_idle = ~learn_full_q & (&credit_full);

  // Requests
  assign request[PORT0] = hdr0_valid & (hdr0_status == NEEDS_LOOKUP) & context0_room & table_ready & ~(last_lookup_valid_q & (last_lookup_shard_q == hdr0_shard));
  assign request[PORT1] = hdr1_valid & (hdr1_status == NEEDS_LOOKUP) & context1_room & table_ready & ~(last_lookup_valid_q & (last_lookup_shard_q == hdr1_shard));
  assign request[LEARN] = learn_known_q & credit_free[learn_shard_q] & table_ready;

  // Grants
  // A learn command that waits while a lookup is granted goes first in the
  // next cycle, in which the same-shard rule holds back that shard's lookups.
  assign learn_first = request[LEARN] & (learn_passed_q | ~(request[PORT0] | request[PORT1]));
  assign port1_pick = request[PORT1] & (port1_turn_q | ~request[PORT0]);
  assign grant[LEARN] = learn_first;
  assign grant[PORT0] = request[PORT0] & ~port1_pick & ~learn_first;
  assign grant[PORT1] = port1_pick & ~learn_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port1_turn_q <= 1'b0;
      learn_passed_q <= 1'b0;
      last_lookup_valid_q <= 1'b0;
    end else begin
      if (grant[PORT0]) begin
        port1_turn_q <= 1'b1;
      end else if (grant[PORT1]) begin
        port1_turn_q <= 1'b0;
      end
      learn_passed_q <= request[LEARN] & ~grant[LEARN];
      last_lookup_valid_q <= grant[PORT0] | grant[PORT1];
    end
  end

  always_ff @(posedge clk) begin
    last_lookup_shard_q <= grant_shard;
  end

  // Exceptions need no grant, only room in the context
  assign hdr0_ready = context0_room & ((hdr0_status != NEEDS_LOOKUP) | grant[PORT0]);
  assign hdr1_ready = context1_room & ((hdr1_status != NEEDS_LOOKUP) | grant[PORT1]);

  // Grant register
  assign grant_shard = grant[LEARN] ? learn_shard_q : port1_pick ? hdr1_shard : hdr0_shard;
  assign grant_key_mux = grant[LEARN] ? learn_key_q : port1_pick ? hdr1_key : hdr0_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
    end else begin
      grant_valid_q <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    grant_lookup_q <= ~grant[LEARN];
    grant_port_q <= grant[PORT1];
    grant_shard_q <= grant_shard;
    grant_op_q <= grant[LEARN] ? (learn_op_q ? OP_DELETE : OP_INSERT) : OP_LOOKUP;
    grant_tag_q <= learn_tag_q;
    grant_tid_q <= learn_tid_q;
    grant_queue_q <= learn_queue_q;
    grant_rule_q <= learn_rule_q;
    grant_key_q <= grant_key_mux;
  end

  assign grant_key = grant_key_q;

  // Beside the hash register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hashed_valid_q <= 1'b0;
    end else begin
      hashed_valid_q <= grant_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    hashed_lookup_q <= grant_lookup_q;
    hashed_port_q <= grant_port_q;
    hashed_shard_q <= grant_shard_q;
    hashed_op_q <= grant_op_q;
    hashed_tag_q <= grant_tag_q;
    hashed_tid_q <= grant_tid_q;
    hashed_queue_q <= grant_queue_q;
    hashed_rule_q <= grant_rule_q;
  end

  // Request bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_q <= '0;
    end else begin
      for (int n = 0; n < SHARDS; n++) begin
        bus_valid_q[n] <= hashed_valid_q & (hashed_shard_q == 3'(n));
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_lookup_q <= hashed_lookup_q;
    bus_port_q <= hashed_port_q;
    bus_op_q <= hashed_op_q;
    bus_key_q <= hash_key;
    bus_h0_q <= hash_h0;
    bus_h1_q <= hash_h1;
    bus_sig_q <= hash_sig;
    bus_tag_q <= hashed_tag_q;
    bus_tid_q <= hashed_tid_q;
    bus_queue_q <= hashed_queue_q;
    bus_rule_q <= hashed_rule_q;
  end

  assign req_valid = bus_valid_q;
  assign req_op = bus_op_q;
  assign req_key = bus_key_q;
  assign req_h0 = bus_h0_q;
  assign req_h1 = bus_h1_q;
  assign req_sig = bus_sig_q;
  assign req_tid = bus_tid_q;
  assign req_queue = bus_queue_q;
  assign req_rule = bus_rule_q;
  assign req_tag = bus_tag_q;
  assign lookup_select = bus_valid_q & {SHARDS{bus_lookup_q}};
  assign lookup_port = bus_port_q;

endmodule
