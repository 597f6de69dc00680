Ermine-FCL specification
========================

Ermine-FCL is the flow classifier of the access point. It reads the first 128
bytes of each frame from two ingress ports, one from the radio MACs (802.11)
and one from the wired switch (Ethernet II), extracts the IPv4 or IPv6
five-tuple and the DSCP, and looks the flow up in a two-way cuckoo table of
8,192 slots spread over eight shards. The result gives the TID, the queue and
the user priority of the frame. Misses are reported to the learning agent,
which inserts and deletes flows through the learn port. The block runs at
1.067 GHz (0.937 ns) in ASAP7, with 80 ``fakeram_256x128`` macros.

The ports, registers and the outcomes where requests meet are given in the
interface document (Ermine-FCL interface). This document gives the structure
that produces them.

Levels
------

There are two hardened levels. ``fcl_shard`` holds one shard of the table and
is hardened once and placed eight times (instances ``u_shard0`` to
``u_shard7``). ``fcl_top`` is the block: the parsers, hash, dispatch, result
merge, report FIFOs, AXI4-Lite registers and the TAP, in a west column and a
spine between the two rows of shards.

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - core clock
     - port ``clk``, clock ``clk``, 0.937 ns
   * - AXI4-Lite clock
     - port ``s_axil_aclk``, clock ``axil_clk``, 1.874 ns
   * - TAP clock
     - port ``tap_tck``, clock ``tck``, 40 ns
   * - modes
     - ``func``, ``scan_shift``, ``scan_capture``, ``mbist``
   * - resets
     - ``rst_n``, ``s_axil_aresetn``, ``tap_trst_n``
   * - sizing parameter
     - ``PENDING_DEPTH`` in ``fcl_pkg``, used by ``fcl_shard`` and by dispatch

Table
-----

Each shard has two ways of 256 buckets, and each bucket has two slots of 320
bits. A bucket row of 640 bits is spread over the five macros of its way:
macros 0 to 4 hold way 0 and macros 5 to 9 hold way 1, and macro ``5w + m``
holds row bits ``128m + 127`` to ``128m``. Slot 0 is row bits 319:0 and slot 1
is row bits 639:320. All five macros of a way share one address, the bucket
index.

.. list-table:: Slot format
   :header-rows: 1

   * - bits
     - field
   * - 319
     - valid
   * - 318:22
     - key (297 bits, family at bit 318)
   * - 21:18
     - TID
   * - 17:14
     - queue
   * - 13:0
     - rule index

A key ``K`` lives in bucket ``h0(K)`` of way 0 or bucket ``h1(K)`` of way 1,
in either slot. A free slot has valid clear. The lookup compares valid and the
key, 298 bits, in all four candidate slots. An insert first checks both
buckets for the key, so a key is stored once, except during a kickout commit:
a moved flow is written into its new bucket before its old slot is
overwritten, and for that one step it is in both, with the same payload. The
compare therefore ORs the matches and takes the payload of any matching slot.

Capacity
~~~~~~~~

The table has exactly 8,192 slots, which is the specification's 8,192 flows
only if every slot is filled. A hashed table does not get there. Even with
unbounded kickouts, a two-way table of two-slot buckets stops placing at
about 90% of a shard (89.9% on average at a shard's first failure, below), and
the shard loads of random flows spread. The capacity stated for the block is
8,192 slots, and the first FAILED insert comes at 70.4% fill, about 5,770
flows (mean of 8 seeds, worst seed 66.6%). This is the figure of the reference
model's fill test, which uses the RTL's victim rule and hash (``make fill``,
run on commit ``b843b73``).

Three things keep the fill below full. They are the shape of a shard (two ways
of 256 buckets with two slots each), the victim rule with its 16-move cap, and
the eight shards, because the block's first failure comes from whichever
shard fails first. To separate them, the fill test feeds the same keys to
three tables and fills each until every shard has had its first failure.

.. list-table::
   :header-rows: 1

   * - table
     - how a key is placed
   * - ``walk16``
     - the reference model, the RTL's victim rule with at most 16 moves
   * - ``unbounded``
     - the same rule with a bound of 10,000 moves
   * - ``placement``
     - by any sequence of moves, so no victim rule can place more (a key
       fails only when a breadth-first search from its two buckets finds no
       bucket with a free slot)

A shard alone is the fill of a shard at its first failure, with the keys that
hash into it, and it does not depend on the other shards. The lowest shard is
the lowest of the eight in a seed. It is where the block would stop if every
shard held the same number of flows. The failing shard is the one that gave
the block's first failure, at that moment. The figures are means over 100
seeds, with the worst seed where noted (``make fill-limits``, run on commit
``b843b73``).

.. list-table:: Fill at the first FAILED insert
   :header-rows: 1

   * - table
     - block
     - block, worst seed
     - failing shard
     - lowest shard
     - shard alone
     - shard alone, worst of 800
   * - ``walk16``
     - 70.3%
     - 64.6%
     - 72.6%
     - 71.4%
     - 76.7%
     - 64.9%
   * - ``unbounded``
     - 77.2%
     - 68.9%
     - 79.7%
     - 78.7%
     - 84.0%
     - 68.3%
   * - ``placement``
     - 85.1%
     - 79.1%
     - 88.8%
     - 87.9%
     - 89.9%
     - 85.7%

The shape of the table sets the ceiling. With any sequence of moves a shard
stops at 89.9%, and the block at 85.1%, so no victim rule or move count takes
the block past about 85%. The RTL's rule with no cap reaches 84.0% a shard.
Its 10,000-move bound was never reached and the longest walk took 155 moves,
because every failure was a walk that found both slots of a bucket already on
its path. The 16-move cap costs about 7 points more, from 84.0% to 76.7% a
shard and from 77.2% to 70.3% for the block. The eight shards cost the last 6
points, because the block stops at its weakest shard. When it does, the
failing shard holds 72.6% of its slots while the block is at 70.3%.

Only about 1 point of that comes from the uneven loads. At the first FAILED
the shard loads range from 682 to 759 flows on average, and equal loads
would move the block from 70.3% to 71.4%. The rest is the spread of the
shards' own failure points, of which the block sees the lowest of eight. From
100% down to 70.3%, the structure takes about 10 points, the path rule of the
walk 6, the 16-move cap 7 and the first of eight shards 6.

Victim rule
~~~~~~~~~~~

An INSERT of key ``K`` first reads bucket ``h0(K)`` of way 0 and bucket
``h1(K)`` of way 1 together.

1. If ``K`` is stored in one of the four slots, its payload is replaced in
   place, and the command completes as UPDATED.
2. Otherwise, if a slot is free, ``K`` is written into the first free slot in
   the order way 0 slot 0, way 0 slot 1, way 1 slot 0, way 1 slot 1, and the
   command completes as INSERTED.
3. Otherwise the engine walks. The walk starts in way ``w = sig(K)[3]`` at
   bucket ``b = h_w(K)``. (Signature bits 2 to 0 are the shard select, the
   same for every key of a shard, so they cannot choose the way.) At each step the victim slot is ``s = L[0]``, where
   ``L`` is the shard's 16-bit walk register, which then advances once. If
   ``(w, b, s)`` is already on the path, the other slot is taken; if both are,
   the walk ends and the command completes as FAILED. The victim ``V`` is the
   flow in that slot. The step appends ``(w, b, s)`` to the path and reads
   bucket ``h_{1-w}(V)`` of way ``1-w``. If that bucket has a free slot (the
   lower one first), the walk has found its end. If not, the walk continues
   from ``w = 1 - w`` and ``b = h_w(V)``. After 16 victims with no free slot,
   the command completes as FAILED.

The walk reads only. When it finds a free slot, the engine commits the moves
backward: the last victim is copied into the free slot, then each earlier
victim into the slot of the one after it, and finally ``K`` into the first
victim's slot. Each commit step reads the source and destination rows again
(the two are in different ways, so both are read in one cycle), merges the
slot and writes the destination row. A flow is therefore in one of its buckets
in every cycle, and a bucket that appears twice on the path is written with
its current contents. A FAILED insert changes nothing but ``L``.

The walk register is a Fibonacci LFSR with taps at bits 0, 2, 3 and 5:
``L_next = {L[0] ^ L[2] ^ L[3] ^ L[5], L[15:1]}``. It is set to ``16'hACE1`` by
``rst_n`` and advances once at every step of a walk, including a step that
ends it, in every shard on its own. Nothing else moves it. A random victim came nearest the structure's limit in the fill
experiment below, ahead of a fixed start way with alternating slots and of a
slot taken from the key's signature.

A DELETE reads both buckets, clears the slot that holds the key (all 320 bits
are written zero) and completes as DELETED, or completes as NOT_FOUND.

Pending tracker
~~~~~~~~~~~~~~~

Each shard keeps up to ``PENDING_DEPTH`` learn commands in arrival order, each
with its opcode, key, payload, ``h0``, ``h1``, signature and tag. The engine
executes the oldest. Every lookup compares its signature with every valid
INSERT entry in the cycle in which it reads the table. The entry of a command
is removed in the cycle after its last row write, so a lookup either reads
the table after the write or matches the entry. The result ranks HIT over
PENDING over MISS, so that a stored flow with a queued update is never hidden.

Pipeline
--------

Cycle 0 is the cycle in which the last beat of a header is accepted. Each
register is loaded at the end of its cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - beats
     - ``fcl_parser_wlan``, ``fcl_parser_eth``
     - the frame bytes are captured as beats arrive
   * - 1 to 2
     - parsers, ``fcl_l3l4``
     - key, DSCP, priority, shard select and exception registered
   * - 3
     - ``fcl_dispatch``
     - arbitration between port 0, port 1 and learn
   * - 4
     - ``fcl_hash``
     - ``h0``, ``h1`` and signature
   * - 5
     - ``fcl_dispatch``
     - request bus register at the spine centre
   * - 6
     - shard input register
     - the request bus crosses the top
   * - 7
     - SRAM read
     - both ways read at once
   * - 8
     - read register
     - 1,280 bits registered
   * - 9
     - compare
     - four 298-bit compares, pending match aligned
   * - 10
     - shard output register
     - result launched to the top
   * - 11
     - ``fcl_merge``
     - 8:1 return registered at the spine centre
   * - 12 to 13
     - ``fcl_merge``, output
     - result joined with the context, registered at the east pins

The result is seen in cycle 14, one cycle inside the 15-cycle limit, so no
stage can be added without taking one out. Lookups have a fixed latency
through a shard, so results come back in dispatch order and each port's
results leave in header order.

Dispatch
~~~~~~~~

The shard select of a header is computed with the key (it is three CRC bits,
so the parser's last stage can form it), and the learn input stage computes
the shard select of each command in the same way. Arbitration in cycle 3 then
knows the shard of every candidate. It grants one request a cycle under two
rules. A lookup is not granted to the shard that took a lookup in the
previous cycle, so every shard's engine gets at least every other SRAM cycle.
A learn command is not granted while its shard has no credit, so it waits in
the learn input register and lookups go on. Each shard has
``PENDING_DEPTH`` credits; one is taken at a learn grant and one returned
when the shard's completion is taken.

The two ports take turns. A learn command goes in a cycle in which no lookup
is requested, and a command that has been passed over once goes first in the
next cycle, so it waits at most one cycle for lookups. When the headers of
both ports fall in one shard, their lookups need every other cycle, which is
all that the first rule allows that shard. The passed-over command then takes
the cycle after a lookup, which the first rule closes to that shard anyway,
so the ports keep one header every four cycles while inserts arrive at any
phase.

An exception takes no lookup. Its result waits its turn in the port's context
queue, which holds the priority and status of every header in flight, in
header order (six entries, which sustain two-beat frames back to back on both
ports). The key of a lookup is needed only for a MISS report, so it travels
with the lookup in a delay line from dispatch to the merge instead of in the
context queues, which saves about 17,000 cells against the plan's form.

Reports
~~~~~~~

Misses and LEARN records have a FIFO each. A miss leaves the merge at a fixed
latency and cannot wait, so a miss that finds its FIFO full is dropped and
counted. A LEARN record waits in its shard, with ``lcp_ready`` low, while the
learn FIFO is full; the eight completion channels are taken round robin. The
report port takes the two FIFOs in turn when both hold records, so learning
goes on at half the agent's rate at least, even when every header misses.

Shard operation
---------------

The shard's two ways are single-port macros, shared by three users in this
order of priority: lookups, the MBIST engine (which runs only in its own
mode), and the learn engine, which uses every cycle that no lookup needs. A
lookup reads both ways in one cycle. An engine read or write of one way can
take a cycle in which that way is not read by a lookup.

After ``rst_n`` ends, each shard writes zero into all 256 rows of both ways
(256 cycles), and ``req_ready`` is low until the sweep ends. The top keeps
ingress and learn closed until every shard is ready.

MBIST
-----

The start bit is a TAP register in the ``tck`` domain. It is brought into
``clk`` by a two-stage synchronizer, and a rising edge of the synchronized
copy requests a test. The synchronizer stages and the edge register are set to
1 by ``rst_n``, so a start bit that is high across a core reset is seen as a
level and starts nothing: a test needs the bit to be seen low and then high.
On a request the top closes ingress and learn, waits until every shard is
idle (no lookup in flight and every credit returned), and then raises
``mbist_run`` to all shards. Each shard runs March C- on its ten macros in
parallel:

``⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0)``

with all-zero and all-one words, 10 operations a word and 2,560 operations a
macro. A read that differs from the expected word sets that macro's fail flag.
When the last element ends, the shard raises ``mbist_done`` and clears its
table. ``mbist_run`` falls when the synchronized start bit falls, which
``tap_trst_n`` also causes. A shard whose ``mbist_run`` falls during a test
stops, leaves ``mbist_done`` low, and clears its table. A request whose start
bit falls before the test has started keeps the ports closed until the block
is idle, and then raises ``mbist_run`` for one cycle, so every shard starts
and at once stops its test and clears its table in the same way. The ports
reopen only when ``mbist_run`` is low and every shard is ready.

A shard clears its done and fail flags when its test starts. From a request
until then, the flags are those of the last test, so the top reads the done
flags as 0 from the request until three cycles after ``mbist_run`` rises.
The done flags are synchronized into ``tck``, and the TAP captures a shard's
fail flags only while its synchronized done flag is high. The TAP and its registers use
asynchronous reset and stay off the scan chains.

Clocking and resets
-------------------

The core clock ``clk`` (0.937 ns) is half the LPDDR4X-4266 memory clock that
the packet buffer and header fabric run on, and those are balanced to the same
root, so the port budgets count from the mean clock arrival at the block's
registers. The AXI4-Lite clock is the SoC's divide-by-two of the same root,
brought in on ``s_axil_aclk`` with its rising edges on every other rising edge
of ``clk``, and the two are timed together. In the scan modes a test clock mux
(``fcl_clock_mux``) runs the AXI4-Lite tree from ``clk``. ``tck`` is
asynchronous to both, and every signal between it and the core is a
synchronized level (the start bit one way, the done flags the other) or held
data qualified by one (the fail flags).

Timing is met at SS, 0.63 V, 100 C with 5% OCV and at FF for hold, with 28 ps
of setup and 8 ps of hold uncertainty. The insertion delay from ``clk`` to any
core flop is at most 595 ps and from ``s_axil_aclk`` at most 714 ps, with at
most 100 ps of skew over every core flop of the flat design. Read with the 5%
late derate, the raw budget is 567 ps, which is split as 320 ps from the port
to a shard's clock pin and 225 ps inside the shard, 65 ps of the skew budget
staying inside a shard. The split was 330, 210 and 50 ps up to the clean
rebuild of runs s28 and t26 and is re-split to what that build reaches with
the flat figures met: the balanced shard tree reaches its flops 222.7 ps
after its root on the mean at SS with 61.2 ps of skew (s28), the top's tree
reaches the shard pins at 281.0 to 311.0 ps, and the flat design has 565.6
ps of insertion and 92.1 ps of skew over every core flop (t26 with s28). The
top's own sinks are aimed inside the shards' window of flop arrivals.

The macros need 50 ps of hold on every input. We clock each shard's macros
earlier than the registers that drive them, by about 50 ps at the fast
corner, so that the skew covers the hold requirement instead of adding to it.
The setup lost on the macro inputs at the slow corner is taken from their
address and data paths, which start at the shard's input register and at the
engine's write register right beside the pin channels. The read path, from
the macro's clock-to-output (about 240 ps) into the read register, gains the
same amount.

Each raw reset is synchronized into its own domain by two stages, so the
logic behind it is in reset two edges after the port asserts it. The core
reset then passes two register stages to reach the shards across the die.
Every scanned flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The TAP controller and its registers, which 1149.1 tests
through the TAP itself, use ``tap_trst_n`` asynchronously and stay off the
chains. In the scan modes the reset synchronizers are bypassed so that the
tester controls the reset.

The minimum lengths in the interface's reset table follow from these
stages. ``rst_n`` must cover the two synchronizer stages, the two distribution
stages, the longest handshake it clears (a learn completion waiting on
``lcp_ready``, one cycle) and the deepest pipeline (the 14-cycle header
path), so 16 ``clk`` cycles clear every register by its own reset at least
once. ``s_axil_aresetn`` covers its two stages and an outstanding AXI4-Lite
read and write, and 16 cycles is also the length that the AXI protocol
expects of a master. ``tap_trst_n`` is asynchronous and needs only a pulse
that ``tck``'s next edge sees.

Size
----

The plan estimated about 24,000 cells a shard and 18,000 of the top's own.
The first synthesis at full size gave 43,676 cells a shard at
``PENDING_DEPTH`` 16, most of them in the pending tracker, whose entries hold
the whole 392-bit command. We set ``PENDING_DEPTH`` to 8, the lower end of the
accepted range and the value nearest the plan. At commit ``b843b73`` the
flow's synthesis (``make LEVEL=fcl_shard synth`` and ``make LEVEL=fcl_top
synth``) gives 31,308 cells a shard (28,662 without buffers, 6,561
flip-flops) and 38,584 in the top (35,346 without buffers, 9,011
flip-flops). Neither level was padded or cut, so the planned size is corrected
to about 31,000 cells a shard and 38,500 in the top. These figures are from
synthesis at SS and grow with scan, the clock tree and repair.

The flow flattens the top before mapping, so the split of its cells by module
is recovered from the names in the netlist (``python3
scripts/cells_by_module.py build/fcl_top/1_synth.v``, run on the netlist of
commit ``b843b73``). A register belongs to the unit in its name, and so does a
gate whose output net keeps a unit's name. A gate that drives a net under a
top-level name (a unit's output) goes with the unit that feeds it, and every
other gate goes with the units whose registers it feeds. The rows add up to
the flow's total, but logic that synthesis merged across a boundary is
counted on one side of it. ``fcl_l3l4`` has no registers, so its logic is
counted in the parse stage that holds it.

.. list-table:: Cells of the top by module, at synthesis
   :header-rows: 1

   * - instance
     - module
     - cells
     - without buffers
     - flip-flops
   * - ``u_report``
     - ``fcl_report``
     - 7,597
     - 6,563
     - 1,609
   * - ``u_hash``
     - ``fcl_hash``
     - 5,904
     - 5,629
     - 361
   * - ``u_merge``
     - ``fcl_merge``
     - 4,519
     - 4,430
     - 2,277
   * - ``u_dispatch``
     - ``fcl_dispatch``
     - 4,375
     - 4,159
     - 1,144
   * - ``u_parser_eth.u_stage``
     - ``fcl_parse_stage``
     - 3,663
     - 3,340
     - 924
   * - ``u_parser_wlan.u_stage``
     - ``fcl_parse_stage``
     - 3,495
     - 3,205
     - 924
   * - ``u_parser_wlan``
     - ``fcl_parser_wlan``
     - 3,072
     - 2,684
     - 502
   * - ``u_parser_eth``
     - ``fcl_parser_eth``
     - 2,518
     - 2,260
     - 586
   * - ``u_axil``
     - ``fcl_axil``
     - 1,495
     - 1,251
     - 245
   * - ``u_counters``
     - ``fcl_counters``
     - 808
     - 785
     - 204
   * - ``u_tap``
     - ``fcl_tap``
     - 508
     - 471
     - 114
   * - ``u_context0``
     - ``fcl_context``
     - 253
     - 229
     - 45
   * - ``u_context1``
     - ``fcl_context``
     - 249
     - 225
     - 45
   * - (own logic)
     - ``fcl_top``
     - 71
     - 59
     - 6
   * - ``u_tap.u_done_sync``
     - ``fcl_sync_tck``
     - 24
     - 24
     - 16
   * - ``u_mbist_ctrl``
     - ``fcl_mbist_ctrl``
     - 20
     - 20
     - 3
   * - ``u_core_reset_sync``
     - ``fcl_reset_sync``
     - 4
     - 3
     - 2
   * - ``u_mbist_ctrl.u_start_sync``
     - ``fcl_sync``
     - 4
     - 4
     - 2
   * - ``u_axil_reset_sync``
     - ``fcl_reset_sync``
     - 3
     - 3
     - 2
   * - ``u_axil_clock_mux``
     - ``fcl_clock_mux``
     - 2
     - 2
     - 0
   * - total
     -
     - 38,584
     - 35,346
     - 9,011

For comparison, a copy of the synthesis script without its flatten step
gives 43,431 cells on the same commit, 12.6% more. The report FIFOs and the
hash come out within 1.2% of the table, while the parsers, dispatch, merge,
AXI4-Lite registers and counters come out 14% to 25% larger when each unit is
mapped alone. That difference is partly logic that flattening shares or
removes and partly where the script places logic at a boundary, and the
netlist cannot tell the two apart.

Eight pending entries still absorb the specified rate of one insert every 16
cycles: an insert that finds a free slot completes in about 12 cycles, and a
16-move walk takes about 140.

Macro model
-----------

The kit's behavioural model of ``fakeram_256x128`` ORs the write data into the
stored word, which would break deletes, moves, the clearing sweep and March
C-. The project's own model (``tb/fakeram_256x128.sv``) writes plainly, reads
the old word on a write, and gives unknown read data in a cycle without
``ce_in``. It is named as the macro's model at both levels and used in every
simulation of the project. For fault runs the plusargs
``+stuck_macro=u_shardN.u_sramM`` and ``+stuck_bit=B`` hold one data bit at 1
in every word of one macro. The bench's ``mbist`` run uses them on
``u_shard0.u_sram3``, bit 77, and then requires exactly that macro's fail flag,
and the gate-level MBIST simulation uses them for its bad case.

Fill experiment
---------------

Before the RTL was written, three victim rules were compared in a quick Monte
Carlo of one shard (``model/victim_rules.py``: uniform random ``h0`` and
``h1``, 200 seeds, fill of the shard at its first FAILED insert, 16 moves):

.. list-table::
   :header-rows: 1

   * - rule
     - mean fill
     - worst seed
   * - start in way 0, slots alternate 0, 1, 0, ...
     - 69.2%
     - 56.1%
   * - start way and first slot from the signature, slots alternate
     - 73.8%
     - 63.5%
   * - start way from the signature, slot from the walk LFSR
     - 76.8%
     - 68.8%
   * - start way fixed, slot from the walk LFSR
     - 76.7%
     - 61.0%

The block's figure, over all eight shards with the real hash, comes from the
reference model's fill test.

RTL freeze
----------

The RTL is frozen at commit ``0bd70d5``. Its last change made the RTL
assertions wait for a first reset, after the gate-level simulations of the
first whole sign-off run failed them from random starts. From the freeze on,
an RTL change needs a reason from a report, a review or a failing test, and
its commit names that reason.

Changes since the freeze:

* Commit ``bb8efeb``: the Ethernet parser's later-beat store is a packed
  array. Reason: the rtl check of the top's first whole sign-off run (t9)
  found 160 of its registers differing from the RTL and 50 without a
  partner, because the unpacked array was inferred as a memory that the
  synthesis and the check mapped to registers under different names. The
  function is unchanged; the top's bench passed 17 of 17 on the change.
