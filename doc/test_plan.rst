Ermine-FCL testbench plan
=========================

The self-checking testbench ``fcl_tb`` (``tb/fcl_tb.sv`` with its frame and
key builders in ``tb/fcl_tb_pkg.sv``) drives ``fcl_top`` at its ports and
nowhere else. It was written from the specification and the interface
document, not from the RTL, and it predicts every outcome with the reference
model (``model/fcl_model_pkg.sv``): the parser, the hash, the table with its
victim rule and walk register, and the learn statuses. Both sign-off levels
run it. The top runs it on the whole block, and the shard runs the same bench
with ``u_shard0`` as its design, so a mutant of the shard level sits in shard
0 of the block.

How results are judged
----------------------

Every run uses the same scoreboard, and a run passes only when its last line
is ``BENCH PASS``. We check the following in every cycle of every run:

* Each result belongs to the oldest header in flight on its port. Its status
  must be the model's exception status, or for a lookup one of the outcomes
  that the learn commands of its key allow (below). TID, queue and rule must
  be the stored payload on HIT, and otherwise the priority, the default
  queue and zero.
* The priority is the DSCP table entry of the frame, old or new for a header
  whose last beat is accepted from 8 cycles before a table write takes effect
  until 8 cycles after its response is taken, a window that holds the
  interface's cycles k-8 to k+8.
* Each MISS result leaves as a MISS report with its key and port, in order,
  or is counted as dropped. The count must equal ``MISS_DROP`` at the end.
* Each LEARN report carries an outstanding tag, the model's status, and
  leaves in the order of its shard's commands. A report may not change or
  vanish before it is taken.
* ``ingN_tready`` and ``lrn_ready`` are low while the core logic is in reset
  and for the first 252 cycles after it (the 256-cycle clearing sweep, less
  the bench's uncertainty about the synchronizer). No result or report is
  valid in reset. ``test_so`` is zero.
* At the end of each run the six counters read over AXI4-Lite equal the
  bench's own counts.
* The queue of every result that is not HIT, the priority after an
  AXI4-Lite reset and every read of a counter other than ``MISS_DROP`` lie
  within the windows below.

A lookup whose key has no command around it must give the model's outcome.
While a command of the key is between ``lrn_valid`` and its LEARN report, the
bench allows every outcome of applying the commands in order. A command that
was accepted with a free credit at least 16 cycles before the header's last
beat counts as granted first, so an INSERT in that state rules out MISS. This
follows the outcomes where requests meet in the interface document. The bench
holds a credit as taken until the LEARN report leaves the port. The block
returns it earlier, when the record enters the report block, so the bench
never counts more free credits than the block has.

Windows around register changes and counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles here are ``clk`` cycles. A read is dated by the cycle whose closing
edge accepts its address, and a write by cycle k, its first cycle with
``s_axil_bvalid`` high. For the AXI4-Lite reset we follow the synchronizer
rule of the interface document: after ``s_axil_aresetn`` falls, the logic is
in reset from the second ``s_axil_aclk`` edge and its registers clear at the
third, which starts cycle c. We let the clear reach the results as a write
does from its response.

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - event
     - old or new value allowed
     - new value required
   * - ``DEFAULT_QUEUE`` write with its response first valid in cycle k
     - results leaving after the write is offered, up to k+2
     - results leaving from k+3
   * - AXI4-Lite reset with its clear in cycle c
     - results leaving from c to c+2, and headers whose last beat is
       accepted from c-8 to c+8
     - queue 0 on results leaving from c+3 until the next write settles,
       and the reset priority (DSCP bits 5:3) for headers accepted after
       c+8 until their entry is written
   * - HIT, MISS or exception result valid in cycle v
     - counter reads accepted from v to v+2
     - reads accepted after v+2 include it, and reads accepted before v
       leave it out
   * - header with its last beat in cycle a and its result in cycle r
     - ``HDRn_COUNT`` reads accepted from a to r
     - reads accepted after r include it, and reads accepted before a
       leave it out

A read outside every window must return the exact count. The header window
is as wide as the ports can show, because the interface counts a header
when dispatch takes it, which happens somewhere between its last beat and
its result. ``MISS_DROP`` is checked only at the end of a run, since a drop
shows at the ports only when a later report skips it.

Some directed cases depend on where the model places a flow. The bench
checks the model's status and move count for each of them and reports a
``bench setup`` failure if the case did not come out as built, so a case
cannot pass by testing something easier.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - ``+test``
     - drives
     - checks beyond the scoreboard
   * - ``workload``
     - 1,024 stored flows and 200 more in shard 0, then 4,000 cycles of
       back-to-back 128-byte frames on both ports, started in the same cycle
       and all hitting shard 0, with one INSERT of a new key in every 16
       cycles, then 4,000 cycles of mixed frames (a quarter of them new
       flows) with an INSERT and a DELETE in every 16 cycles, each INSERT at
       a random cycle of its window
     - one header every 4.0 cycles on each port and one insert every 16.0
       cycles over both phases, or the run fails; prints
       ``header_interval_cycles`` and ``insert_interval_cycles`` (the window
       over the inserts accepted in it) for sign-off, and the window from
       ``workload_start_ns`` to ``workload_end_ns`` gives the activity for
       power
   * - ``latency``
     - 24 single headers on an idle block, hits, misses and exceptions on
       both ports
     - lookup latency at most 15 cycles (printed as ``latency_cycles``),
       exception latency exactly 6, no dropped miss
   * - ``formats``
     - every 802.11 and Ethernet link variant with IPv4 and IPv6 and each
       transport, IHL values from 6 to 15, fragments and DF, every IPv6
       extension header, non-IP EtherTypes, bad versions and IHL, 802.11
       frame controls and LLC/SNAP errors, truncation at every header
       boundary, length judged before content, long frames and empty last
       beats, each sent to miss and sent again after learning
     - exception status, key and DSCP of every frame, no dropped miss
   * - ``learn``
     - the directed learn cases below in each of the eight shards, then
       signature neighbours and a few more flows in every shard
     - status and order of every command, expected PENDING counts,
       lookups of every moved flow during and after each walk
   * - ``reports``
     - new flows on both ports with learning every 8 cycles while the report
       port is stalled, taken at random and stalled again, then every
       header missing with one report taken in four cycles, then inserts
       queued against a stalled report port, to one shard and then to three
       shards in random order, until the learn port stalls
     - some miss dropped (setup), every miss reported or counted once, 48
       inserts accepted and completed at one in 16.34 cycles or better,
       exactly ``PENDING_DEPTH`` + 6 commands accepted for one shard (five
       records in the learn FIFO and the report register, one command in
       the learn input register), at most five commands beyond the credits
       of their shards over three shards and every credit taken in the
       shard that holds the port, one LEARN report per command in its
       shard's order once the port is released
   * - ``shortframes``
     - two-beat frames on both ports to shard 0 with 32 inserts queued there,
       a learn command to shard 3 with no credit, then both ports and learn
       asking in every cycle
     - the inserts complete within 4,000 cycles, ``lrn_ready`` stays low and
       each port keeps at least 96 headers in 400 cycles behind the command
       without credit, at most 8 cycles between accepted learn commands
   * - ``fill``
     - random inserts until the first FAILED, with lookups going on
     - prints ``fill_first_failed_pct``, 256 stored flows probed after it
   * - ``axil``
     - reset values, address bits 1:0, unused offsets, writes to read-only
       registers, byte strobes, address or data first, slow B and R
       channels, every DSCP value on both ports, table and queue writes and
       counter reads under traffic, ``DEFAULT_QUEUE`` writes at random
       offsets across a stream of misses and exceptions on both ports,
       counter reads back to back across single results on an idle block
     - read values, a read in the cycle of a write returns the old value
       (and this case must occur), live counter reads lie between the
       bench's counts before and after, results of both ports in cycle
       k+3 of a queue write (setup), reads of ``HIT_COUNT``,
       ``MISS_COUNT`` and ``EXCEPTION_COUNT`` accepted in cycle v-1 and in
       cycle v+3 of a result (setup)
   * - ``mbist``
     - with ``+stuck_macro=u_shard0.u_sram3 +stuck_bit=77``: TAP IDCODE,
       BYPASS and scans back to back, a test started in mid-traffic, a core
       reset with the start bit still high, a start bit raised during a core
       reset, a core reset in mid-test, a ``tap_trst_n`` abort in mid-test,
       three requests ended before the block is idle (by a DR scan with TDI
       0, by ``tap_trst_n`` and by a TMS reset) with LEARN records held at a
       stalled report port, and a second request after a passing test with
       the same hold
     - ports closed from the start bit's rising edge until it falls, every done flag within
       20,000 cycles, exactly the fail flag of macro 3 in shard 0, no test
       started where none may start, traffic on a cleared table after each
       end and abort, status zero after the abort; for the ended requests,
       ports closed through the table clear, a MISS for every flow stored or
       accepted before the close and done flags low; for the second request,
       ``MBIST_STATUS`` zero while the block waits and no done flag within
       2,560 cycles of the report port's release
   * - ``resets``
     - all three resets at their minimum length from power-up with an access
       in the first cycle after each, each reset alone in mid-traffic (the
       AXI4-Lite one with 40% new flows and 30% exceptions), all
       three together, each reset in each cycle of an AXI4-Lite write, a core
       reset in each of eight cycles after a burst of exception frames on
       each port, a core reset in each cycle around the MBIST start,
       ``tap_trst_n`` in each TCK cycle of the scan that starts MBIST
     - ID and IDCODE read in the first access, counters read zero during a
       core reset, every counter zero after each reset that ends a burst
       (read before the next frame, with an exception result due at the
       ports in the reset's first cycle on each port at least once) and
       counting only the frames after it, a DSCP write kept across a core
       reset and lost to an AXI4-Lite reset, no MBIST where the reset must prevent it, results
       with queue 0 and headers with a reset priority while the AXI4-Lite
       logic is in reset (setup)
   * - ``random`` (``+seed=1``, ``+seed=2``)
     - 48 phases of mixed traffic with 15% exceptions, gaps, random report
       back-pressure, learning at random rates with deletes, and random
       register writes and counter reads
     - the scoreboard alone

Directed learn cases
--------------------

The ``learn`` run builds each case from crafted keys. Because the CRC starts
from zero, it is linear in the key, so the bench solves for address and port
bits that give a chosen shard, ``h0``, ``h1`` and start way instead of
searching. Each shard runs the cases in this order, on buckets that no
earlier case has used:

#. A chain of 16 full buckets. An insert at its head walks 16 victims and
   fails, with lookups of the chain going on, and every flow must still hit.
#. Victim choice. A full bucket holds one flow with room in its other bucket
   and one whose other bucket lies in the full chain, so the walk register's
   bit decides between INSERTED in one move and FAILED.
#. A six-move walk on a chain of its own, then victim choice again, since a
   commit must not step the walk register.
#. A 16-move walk after the chain's tail is freed. A DELETE of the new flow
   and a second INSERT of it wait behind the walk, and the flow must come
   back to its first victim's slot with no move.
#. Five flows on one bucket pair from each start way. The fifth walk meets
   its own path and fails, and after a delete it is inserted with no move.
#. A walk from way 1 that takes two moves where one from way 0 would take
   one.
#. Walks that come back to a bucket already on their path, at path entries
   2, 6, 10 and 11 and from both start ways. The walk register is first
   stepped with single moves until it picks the slot on the path. The walk
   must take the other slot, which has room, and complete as INSERTED with
   the length plus two moves. At entries 2 and 10 the slot on the path is
   slot 1, so the walk must take slot 0.
#. A stored flow with a queued update and a duplicate, and a new flow
   queued behind them, while the report port is stalled. The stored flow
   must hit, and at least one PENDING result must be seen.
#. A DELETE with lookups of its flow waiting on it.
#. A full pending tracker. With the report port stalled, eight inserts are
   sent and the seven behind the first must all give PENDING. A second pass
   one command later covers the other ring position.
#. DELETED, NOT_FOUND twice, and the payload of a DELETE ignored.

After the eight shards the run makes 90 pairs of signature neighbours. The
two keys of a pair are IPv6 TCP or UDP keys of one shard with the same
``h0`` and ``h1``, and their signatures differ in exactly one bit. Each bit
from 3 to 47 has two pairs (bits 2 to 0 are the shard select, so a pair that
differs there is in two shards). The key difference of one pair sets every
bit of the lower half of the address and port bits (8 to 151) and that of
the other every bit of the upper half (152 to 295), so for each signature bit
some pair differs in each address and port bit. The pairs are spread over
all eight shards and run in three rounds. In each round one shard, a
different one each time, fills the learn FIFO and holds a completion. Each
other shard's first command then completes and holds, and up to seven first
keys per shard wait behind it as INSERTs. Every first key must then give
PENDING and every second key MISS. A fault that holds one hash input at one
value in one signature bit changes the signature of exactly one key of some
pair for that bit, so that pair collides and its second key gives PENDING.

Mutants that survive at the ports
---------------------------------

The mutant draws at both levels leave the survivors below. Each changes a
register or a mux input that no port can see, for the reason given, so we
answer them here and not with a test.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - mutant
     - change
     - why no port sees it
   * - top 1
     - ``move_index[1]`` held at 0 on the hold path of the DECIDE branch
       ``!home && probe_free`` (``fcl_kickout``, shard 6)
     - The held value is loaded only when DECIDE ends a command as FAILED or
       starts the next walk step. ``move_index`` is read only in the commit
       states, and every way into them (the UPDATED, DELETED, INSERTED and
       walk-end branches of DECIDE) writes ``move_index`` first. The cleared
       bit is therefore always overwritten before it is read.
   * - top 2
     - reset value of ``phase`` inverted (``fcl_mbist``, shard 6)
     - After reset the sequencer is in CLEAR and then IDLE, and neither
       reads ``phase``. CLEAR writes zero whatever ``phase`` is, and in IDLE
       the macros belong to the lookup and the engine. The only way into TEST
       is a start, which clears ``phase``, and the read checks are armed only
       in TEST.
   * - top control 96
     - ``steps[3]`` inverted when DECIDE takes the free-slot branch
       ``home && home_free`` (``fcl_kickout``, shard 5)
     - ``steps`` becomes 8 instead of 0 for a commit of one write. In the
       commit states ``steps`` feeds only ``home``, ``probe_way``, the path
       search and ``last_victim``, which are used only in the probe states
       and DECIDE. The next command sets ``steps`` to 0 when it leaves IDLE.
   * - top control 100
     - ``read_valid`` of macro 5 in shard 1 also set after a write
     - The read register of that macro then loads the old word of the
       written address one cycle after each write. Every user of the read
       register (lookup compare, engine probe and commit, MBIST check) reads
       it two cycles after its own read, and a write cannot share a cycle
       with that read, so the extra load is replaced before it is used. A
       read of one way leaves the other way's words in the register, and no
       step uses them, in the design as in the mutant.
   * - shard 5
     - ``port_free`` ignores ``bist_active`` (``fcl_shard``)
     - The engine is idle whenever MBIST or the clearing sweep owns the
       macros. The sweep follows ``rst_n``, which also resets the engine and
       the tracker. A test starts only when the top has seen every credit
       returned, so the tracker is empty, and ``req_ready`` stays low until
       the sweep after it ends, so no command can arrive. The engine never
       asks for the port in those cycles.
   * - shard control 96
     - ``command_delete`` loaded in every IDLE cycle, not only when
       ``head_valid`` is high (``fcl_kickout``)
     - ``command_delete`` is read only after IDLE, and the cycle that leaves
       IDLE loads it from the head command in both the design and the
       mutant.

Two more mutants of the same top-level draw used to survive and are now
caught by the ``learn`` run. Key bit 74 held at 1 in the ``u_hash``
signature tree (top 15) flips signature bit 40 of every key with that bit
clear, which the signature neighbours expose. Slot 0 forced into the path
search for path entry 10 of shard 3 (top 28) makes the walk that returns to
entry 10 with slot 1 on its path fail where it must insert.

Known gaps
----------

Hash inputs held in signature bits 0 to 2 (the shard select bits that the
tracker compares) are not caught, because keys whose signatures differ only
there lie in different shards and are never compared. Catching them would
need two keys with equal signatures to be required to give PENDING for each
other, which the interface allows but does not require.

The path search is tried entry by entry. Entries 2 and 10 are revisited with
slot 1 on the path, and entries 6 and 11 (and entries 0 and 1 in the
five-flow case) with the slot that the walk register happens to give.
Entries 3 to 5, 7 to 9, 12 and 13 are never revisited, so a path-search
fault on one of them can survive. Entries 14 and 15 cannot be revisited
within 16 victims.
