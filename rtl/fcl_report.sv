// Report port with a FIFO for misses and one for learn completions, both at
// the east end of the spine. A miss arrives from the merge at a fixed time and
// is dropped when its FIFO is full. Completions are collected near the spine
// centre, round robin over the eight shards and only while the learn FIFO is
// sure to have room, and each one taken returns a credit to dispatch and
// crosses to the learn FIFO in the next cycle. The port takes the two FIFOs in
// turn when both hold records.
module fcl_report
  import fcl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Misses from the merge
  input  logic                         miss_valid,
  input  logic                         miss_port,
  input  logic [KEY_W-1:0]             miss_key,
  output logic                         miss_dropped,

  // Shard completions
  input  logic [SHARDS-1:0]            lcp_valid,
  output logic [SHARDS-1:0]            lcp_ready,
  input  logic [SHARDS-1:0][2:0]       lcp_status,
  input  logic [SHARDS-1:0][TAG_W-1:0] lcp_tag,
  output logic [SHARDS-1:0]            credit_return,

  // Report port
  output logic                         rpt_valid,
  input  logic                         rpt_ready,
  output logic                         rpt_kind,
  output logic                         rpt_port,
  output logic [KEY_W-1:0]             rpt_key,
  output logic [TAG_W-1:0]             rpt_tag,
  output logic [2:0]                   rpt_status
);

  localparam int DEPTH = 4;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // Miss FIFO
  logic [DEPTH-1:0][KEY_W-1:0]   miss_key_q;
  logic [DEPTH-1:0]              miss_port_q;
  logic [POINTER_W-1:0]          miss_write_q;
  logic [POINTER_W-1:0]          miss_read_q;
  logic [COUNT_W-1:0]            miss_count_q;
  logic [DEPTH-1:0]              miss_open_q;
  logic [POINTER_W-1:0]          miss_write_next;
  logic [COUNT_W-1:0]            miss_count_kept;
  logic [DEPTH-1:0]              miss_open_kept;
  logic                          miss_full;
  logic                          miss_push;
  logic                          miss_pop;

  // Completion channels
  logic [SHARDS-1:0]             lcp_valid_q;
  logic [SHARDS-1:0]             lcp_ready_q;
  logic [SHARDS-1:0]             taken_last_q;
  logic [SHARDS-1:0]             candidate;
  logic                          pick_found;
  logic [SHARDS-1:0]             pick;
  logic [2:0]                    pick_index;
  logic [2:0]                    channel_priority_q;
  logic                          learn_take;
  logic [TAG_W-1:0]              taken_tag;
  logic [2:0]                    taken_status;
  logic [COUNT_W-1:0]            learn_held_q;
  logic                          learn_room;

  // Collected record on its way to the learn FIFO
  logic                          collect_valid_q;
  logic [TAG_W-1:0]              collect_tag_q;
  logic [2:0]                    collect_status_q;

  // Learn FIFO
  logic [DEPTH-1:0][TAG_W-1:0]   learn_tag_q;
  logic [DEPTH-1:0][2:0]         learn_status_q;
  logic [POINTER_W-1:0]          learn_write_q;
  logic [POINTER_W-1:0]          learn_read_q;
  logic [COUNT_W-1:0]            learn_count_q;
  logic [COUNT_W-1:0]            learn_count_kept;
  logic                          learn_pop;
  logic                          learn_pop_q;

  // Report register
  logic                          rpt_valid_q;
  logic                          last_learn_q;
  logic                          rpt_load;
  logic                          take_miss;
  logic                          next_valid;
  logic                          kept_valid;

  typedef struct packed {
    logic             kind;
    logic             port;
    logic [KEY_W-1:0] key;
    logic [TAG_W-1:0] tag;
    logic [2:0]       status;
  } record_t;

  record_t                       offered_q;
  record_t                       next_record;
  record_t                       kept_record;

  // Miss FIFO
  assign miss_full = miss_count_q == COUNT_W'(DEPTH);
  assign miss_push = miss_valid & ~miss_full;
  assign miss_dropped = miss_valid & miss_full;
  assign miss_write_next = miss_write_q + POINTER_W'(miss_push);

  // Each entry has a write strobe of its own, formed a cycle early from the
  // next pointer and count, so that miss_valid meets one AND ahead of the
  // entry's 298 enables. The pop depends on rpt_ready, which arrives late,
  // so both outcomes are formed first and the pop only picks one. After a
  // pop there is always room.
  assign miss_count_kept = miss_count_q + COUNT_W'(miss_push);
  assign miss_open_kept = (miss_count_kept == COUNT_W'(DEPTH)) ? '0 : DEPTH'(1) << miss_write_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_write_q <= '0;
      miss_read_q <= '0;
      miss_count_q <= '0;
      miss_open_q <= DEPTH'(1);
    end else begin
      miss_write_q <= miss_write_next;
      miss_read_q <= miss_read_q + POINTER_W'(miss_pop);
      if (miss_pop) begin
        miss_count_q <= miss_count_kept - COUNT_W'(1);
        miss_open_q <= DEPTH'(1) << miss_write_next;
      end else begin
        miss_count_q <= miss_count_kept;
        miss_open_q <= miss_open_kept;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (miss_valid && miss_open_q[i]) begin
        miss_key_q[i] <= miss_key;
        miss_port_q[i] <= miss_port;
      end
    end
  end

  // Completion channels
  // Every lcp_valid is registered where it arrives and every lcp_ready leaves
  // from a register, so each direction between a shard and the collector is
  // a plain wire. A shard holds lcp_valid until it is taken, so a channel
  // offered ready is still valid, and the taken channel is the one with
  // lcp_ready high. Its registered valid stays high for one more cycle, so a
  // channel taken in this or the last cycle is left out of the pick.
  assign candidate = lcp_valid_q & ~lcp_ready_q & ~taken_last_q;
  assign learn_take = |lcp_ready_q;

  always_comb begin
    taken_tag = '0;
    taken_status = '0;
    for (int n = 0; n < SHARDS; n++) begin
      taken_tag = taken_tag | (lcp_tag[n] & {TAG_W{lcp_ready_q[n]}});
      taken_status = taken_status | (lcp_status[n] & {3{lcp_ready_q[n]}});
    end
  end

  always_comb begin
    pick_found = 1'b0;
    pick_index = channel_priority_q;
    for (int k = 0; k < SHARDS; k++) begin
      if (!pick_found && candidate[3'(channel_priority_q + 3'(k))]) begin
        pick_found = 1'b1;
        pick_index = 3'(channel_priority_q + 3'(k));
      end
    end
  end

  assign pick = pick_found ? SHARDS'(1) << pick_index : '0;

  // Room is counted over every record taken and not yet seen leaving the
  // learn FIFO, so the records on their way and in the FIFO never exceed its
  // depth. The pops arrive a cycle late, which only delays the next offer.
  assign learn_room = (learn_held_q + COUNT_W'(learn_take)) < COUNT_W'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lcp_valid_q <= '0;
      lcp_ready_q <= '0;
      taken_last_q <= '0;
      channel_priority_q <= '0;
      learn_held_q <= '0;
      collect_valid_q <= 1'b0;
    end else begin
      lcp_valid_q <= lcp_valid;
      lcp_ready_q <= learn_room ? pick : '0;
      taken_last_q <= lcp_ready_q;
      if (learn_room && pick_found) begin
        channel_priority_q <= pick_index + 3'd1;
      end
      learn_held_q <= learn_held_q + COUNT_W'(learn_take) - COUNT_W'(learn_pop_q);
      collect_valid_q <= learn_take;
    end
  end

  always_ff @(posedge clk) begin
    collect_tag_q <= taken_tag;
    collect_status_q <= taken_status;
  end

  assign lcp_ready = lcp_ready_q;
  assign credit_return = taken_last_q;

  // Learn FIFO
  assign learn_count_kept = learn_count_q + COUNT_W'(collect_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      learn_write_q <= '0;
      learn_read_q <= '0;
      learn_count_q <= '0;
      learn_pop_q <= 1'b0;
    end else begin
      learn_write_q <= learn_write_q + POINTER_W'(collect_valid_q);
      learn_read_q <= learn_read_q + POINTER_W'(learn_pop);
      learn_count_q <= learn_pop ? learn_count_kept - COUNT_W'(1) : learn_count_kept;
      learn_pop_q <= learn_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (collect_valid_q) begin
      learn_tag_q[learn_write_q] <= collect_tag_q;
      learn_status_q[learn_write_q] <= collect_status_q;
    end
  end

  // Report register, the FIFOs alternate when both hold records
  assign rpt_load = ~rpt_valid_q | rpt_ready;
  assign take_miss = (miss_count_q != '0) & ((learn_count_q == '0) | last_learn_q);
  assign miss_pop = rpt_load & take_miss;
  assign learn_pop = rpt_load & ~take_miss & (learn_count_q != '0);

  // rpt_ready comes late from the east pins, so it only chooses between two
  // records formed from registers (the next one and the one on offer), as the
  // last gate ahead of each of the 310 report bits.
  assign next_valid = miss_pop | learn_pop;
  assign kept_valid = rpt_valid_q | next_valid;

  always_comb begin
    next_record.kind = take_miss ? RPT_MISS : RPT_LEARN;
    next_record.port = take_miss & miss_port_q[miss_read_q];
    next_record.key = take_miss ? miss_key_q[miss_read_q] : '0;
    next_record.tag = take_miss ? '0 : learn_tag_q[learn_read_q];
    next_record.status = take_miss ? '0 : learn_status_q[learn_read_q];
  end

  assign kept_record = rpt_valid_q ? offered_q : next_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid_q <= 1'b0;
      last_learn_q <= 1'b0;
    end else begin
      rpt_valid_q <= rpt_ready ? next_valid : kept_valid;
      if (next_valid) begin
        last_learn_q <= learn_pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    offered_q <= rpt_ready ? next_record : kept_record;
  end

  assign rpt_valid = rpt_valid_q;
  assign rpt_kind = offered_q.kind;
  assign rpt_port = offered_q.port;
  assign rpt_key = offered_q.key;
  assign rpt_tag = offered_q.tag;
  assign rpt_status = offered_q.status;

  // Checks wait for a first reset, since every register may start at any value
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // One completion at most is offered at a time, and only to a valid channel
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ((lcp_ready_q & (lcp_ready_q - 1'b1)) == '0);
      assert ((lcp_ready_q & ~lcp_valid) == '0);
      assert (learn_count_q <= COUNT_W'(DEPTH));
    end
  end

endmodule
