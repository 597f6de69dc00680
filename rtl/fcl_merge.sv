// Result return from the shards and the two result ports. The 8:1 return is
// registered at the spine centre together with the port and key of the
// lookup, which follow it from the request bus through a delay line of the
// shard latency, and the shard that the bus addressed selects the return. The
// next cycle joins it with the head of that port's context, or lets an
// exception at the head of a context leave, and the result is then registered
// again at the east pins. A MISS sends the key to the report FIFO.
module fcl_merge
  import fcl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Lookup on the request bus, one-hot by shard
  input  logic [SHARDS-1:0]         lookup_select,
  input  logic                      lookup_port,
  input  logic [KEY_W-1:0]          lookup_key,

  // Shard results
  input  logic [SHARDS-1:0]         rsp_valid,
  input  logic [SHARDS-1:0][1:0]    rsp_status,
  input  logic [SHARDS-1:0][3:0]    rsp_tid,
  input  logic [SHARDS-1:0][3:0]    rsp_queue,
  input  logic [SHARDS-1:0][13:0]   rsp_rule,

  input  logic [3:0]                default_queue,

  // Context heads
  input  logic                      head0_valid,
  input  logic [2:0]                head0_prio,
  input  logic [2:0]                head0_status,
  output logic                      pop0,
  input  logic                      head1_valid,
  input  logic [2:0]                head1_prio,
  input  logic [2:0]                head1_status,
  output logic                      pop1,

  // Results
  output logic                      res0_valid,
  output logic [2:0]                res0_status,
  output logic [3:0]                res0_tid,
  output logic [3:0]                res0_queue,
  output logic [2:0]                res0_prio,
  output logic [13:0]               res0_rule,
  output logic                      res1_valid,
  output logic [2:0]                res1_status,
  output logic [3:0]                res1_tid,
  output logic [3:0]                res1_queue,
  output logic [2:0]                res1_prio,
  output logic [13:0]               res1_rule,

  // Miss record for the report FIFO
  output logic                      miss_valid,
  output logic                      miss_port,
  output logic [KEY_W-1:0]          miss_key,

  // Result events for the counters
  output logic                      count_hit,
  output logic [1:0]                count_exception
);

  // Request bus register to shard output register
  localparam int SHARD_LATENCY = 5;

  logic [SHARD_LATENCY-1:0][SHARDS-1:0] delay_select_q;
  logic [SHARD_LATENCY-1:0] delay_port_q;
  logic [SHARD_LATENCY-1:0][KEY_W-1:0] delay_key_q;

  // Return register, cycle 11
  logic [SHARDS-1:0]        return_select;
  logic                     return_valid_q;
  logic                     return_port_q;
  logic [KEY_W-1:0]         return_key_q;
  logic [1:0]               return_status_q;
  logic                     return_hit_q;
  logic                     return_miss_q;
  logic [3:0]               return_tid_q;
  logic [3:0]               return_queue_q;
  logic [13:0]              return_rule_q;
  logic [1:0]               return_status;
  logic [3:0]               return_tid;
  logic [3:0]               return_queue;
  logic [13:0]              return_rule;

  // Join, cycle 12
  logic                     return0;
  logic                     return1;
  logic                     exception0;
  logic                     exception1;
  logic [1:0]               join_valid_q;
  logic [1:0][2:0]          join_status_q;
  logic [1:0][3:0]          join_tid_q;
  logic [1:0][3:0]          join_queue_q;
  logic [1:0][2:0]          join_prio_q;
  logic [1:0][13:0]         join_rule_q;
  logic                     join_miss_q;
  logic                     join_hit_q;
  logic [1:0]               join_exception_q;
  logic                     join_miss_port_q;
  logic [KEY_W-1:0]         join_miss_key_q;

  // Output registers, cycle 13
  logic [1:0]               out_valid_q;
  logic [1:0][2:0]          out_status_q;
  logic [1:0][3:0]          out_tid_q;
  logic [1:0][3:0]          out_queue_q;
  logic [1:0][2:0]          out_prio_q;
  logic [1:0][13:0]         out_rule_q;

  // Delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_select_q <= '0;
    end else begin
      delay_select_q <= {delay_select_q[SHARD_LATENCY-2:0], lookup_select};
    end
  end

  always_ff @(posedge clk) begin
    delay_port_q <= {delay_port_q[SHARD_LATENCY-2:0], lookup_port};
    delay_key_q <= {delay_key_q[SHARD_LATENCY-2:0], lookup_key};
  end

  // 8:1 return
  // The select comes from the delay line rather than from rsp_valid, which
  // arrives late from the far shards and would fan out to every field.
  assign return_select = delay_select_q[SHARD_LATENCY-1];

  always_comb begin
    return_status = '0;
    return_tid = '0;
    return_queue = '0;
    return_rule = '0;
    for (int n = 0; n < SHARDS; n++) begin
      return_status = return_status | (rsp_status[n] & {2{return_select[n]}});
      return_tid = return_tid | (rsp_tid[n] & {4{return_select[n]}});
      return_queue = return_queue | (rsp_queue[n] & {4{return_select[n]}});
      return_rule = return_rule | (rsp_rule[n] & {14{return_select[n]}});
    end
  end

  // Return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= |return_select;
    end
  end

  always_ff @(posedge clk) begin
    return_port_q <= delay_port_q[SHARD_LATENCY-1];
    return_key_q <= delay_key_q[SHARD_LATENCY-1];
    return_status_q <= return_status;
    return_hit_q <= return_status == ST_HIT[1:0];
    return_miss_q <= return_status == ST_MISS[1:0];
    return_tid_q <= return_tid;
    return_queue_q <= return_queue;
    return_rule_q <= return_rule;
  end

  // Default queue
  // DEFAULT_QUEUE is a register of the AXI4-Lite block in the west column, so
  // a copy is kept here beside the join.
  logic [3:0] default_queue_q;

  always_ff @(posedge clk) begin
    default_queue_q <= default_queue;
  end

  // Join with the context heads
  // Results return in grant order, so a return always belongs to the head of
  // its port. An exception at the head never meets a return of its own port,
  // because every lookup behind it was granted after it was written.
  assign return0 = return_valid_q & ~return_port_q;
  assign return1 = return_valid_q & return_port_q;
  assign exception0 = head0_valid & (head0_status != 3'd0) & ~return0;
  assign exception1 = head1_valid & (head1_status != 3'd0) & ~return1;
  assign pop0 = return0 | exception0;
  assign pop1 = return1 | exception1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_valid_q <= '0;
      join_miss_q <= 1'b0;
      join_hit_q <= 1'b0;
      join_exception_q <= '0;
    end else begin
      join_valid_q <= {pop1, pop0};
      join_miss_q <= return_valid_q & return_miss_q;
      join_hit_q <= return_valid_q & return_hit_q;
      join_exception_q <= {exception1, exception0};
    end
  end

  always_ff @(posedge clk) begin
    join_status_q[0] <= return0 ? {1'b0, return_status_q} : head0_status;
    join_status_q[1] <= return1 ? {1'b0, return_status_q} : head1_status;
    join_tid_q[0] <= (return0 & return_hit_q) ? return_tid_q : {1'b0, head0_prio};
    join_tid_q[1] <= (return1 & return_hit_q) ? return_tid_q : {1'b0, head1_prio};
    join_queue_q[0] <= (return0 & return_hit_q) ? return_queue_q : default_queue_q;
    join_queue_q[1] <= (return1 & return_hit_q) ? return_queue_q : default_queue_q;
    join_rule_q[0] <= (return0 & return_hit_q) ? return_rule_q : '0;
    join_rule_q[1] <= (return1 & return_hit_q) ? return_rule_q : '0;
    join_prio_q[0] <= head0_prio;
    join_prio_q[1] <= head1_prio;
    join_miss_port_q <= return_port_q;
    join_miss_key_q <= return_key_q;
  end

  // Output registers at the east pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= '0;
    end else begin
      out_valid_q <= join_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    out_status_q <= join_status_q;
    out_tid_q <= join_tid_q;
    out_queue_q <= join_queue_q;
    out_prio_q <= join_prio_q;
    out_rule_q <= join_rule_q;
  end

  assign res0_valid = out_valid_q[0];
  assign res0_status = out_status_q[0];
  assign res0_tid = out_tid_q[0];
  assign res0_queue = out_queue_q[0];
  assign res0_prio = out_prio_q[0];
  assign res0_rule = out_rule_q[0];
  assign res1_valid = out_valid_q[1];
  assign res1_status = out_status_q[1];
  assign res1_tid = out_tid_q[1];
  assign res1_queue = out_queue_q[1];
  assign res1_prio = out_prio_q[1];
  assign res1_rule = out_rule_q[1];

  assign miss_valid = join_miss_q;
  assign miss_port = join_miss_port_q;
  assign miss_key = join_miss_key_q;

  // Counter events, a cycle ahead of the result ports so that the output
  // registers drive the east pins alone
  assign count_hit = join_hit_q;
  assign count_exception = join_exception_q;

  // Checks wait for a first reset, since every register may start at any value
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Invariants of the context order
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!return0 || (head0_valid && head0_status == 3'd0));
      assert (!return1 || (head1_valid && head1_status == 3'd0));
      assert (rsp_valid == return_select);
    end
  end

endmodule
