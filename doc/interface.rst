Ermine-FCL interface
====================

Ermine-FCL takes the first 128 bytes of every frame on two AXI4-Stream ingress
ports and returns one result per frame on the result port of the same ingress
port, in frame order. Misses and learn completions leave on the report port,
and the learning agent sends inserts and deletes on the learn port. This
document gives what is seen at the ports and registers of both levels,
``fcl_top`` and ``fcl_shard``, fully enough to build a testbench from.

All ports are synchronous to ``clk`` unless the tables say otherwise. A
valid/ready transfer takes place in a cycle in which both are high at the
rising edge. Bit 0 is the least significant bit of every field.

Common formats
--------------

Key
~~~

The key is 297 bits. The family bit is the most significant bit.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - notes
   * - 296
     - family
     - 0 for IPv4, 1 for IPv6
   * - 295:168
     - source address
     - IPv4 in bits 199:168, with bits 295:200 zero
   * - 167:40
     - destination address
     - IPv4 in bits 71:40, with bits 167:72 zero
   * - 39:24
     - source port
     - TCP and UDP only, zero for every other protocol
   * - 23:8
     - destination port
     - TCP and UDP only, zero for every other protocol
   * - 7:0
     - protocol
     - IPv4 protocol or IPv6 next header

Addresses keep network byte order: the first address byte on the wire is the
most significant byte of the field (for IPv4 ``10.0.0.1`` the source field is
``32'h0a000001``). Ports are in the same order.

Payload
~~~~~~~

A stored flow carries a 22-bit payload: TID (4 bits), queue (4 bits) and rule
index (14 bits).

Hash
~~~~

The hash is CRC-64/ECMA-182 of the key: polynomial ``64'h42F0E1EBA9EA3693``,
initial value zero, no reflection and no final inversion. The 297 key bits
are shifted in one at a time from bit 296 down to bit 0. For each bit ``d``,
``feedback = crc[63] ^ d`` and then ``crc = {crc[62:0], 1'b0} ^ (feedback ?
POLY : 0)``. The results are taken from the final ``crc``:

.. list-table::
   :header-rows: 1

   * - name
     - bits of ``crc``
     - use
   * - ``h0``
     - 7:0
     - bucket index in way 0
   * - ``h1``
     - 15:8
     - bucket index in way 1
   * - shard
     - 18:16
     - shard select
   * - signature
     - 63:16
     - pending-tracker match

Shard ``n`` holds every flow whose shard select is ``n``.

Statuses
~~~~~~~~

.. list-table:: Result status (``res0_status``, ``res1_status``, ``rsp_status``)
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - HIT
     - the key is stored; TID, queue and rule come from the table
   * - 1
     - MISS
     - the key is not stored and no insert of it is pending; a MISS report is raised
   * - 2
     - PENDING
     - the key is not stored but an insert with its signature is pending; no report
   * - 3
     - NON_IP
     - not a supported frame or not IPv4 or IPv6, or a malformed IP header
   * - 4
     - IPV6_EXT
     - IPv6 with an extension header
   * - 5
     - FRAGMENT
     - IPv4 with MF set or a non-zero fragment offset
   * - 6
     - TRUNCATED
     - the frame ends before the last byte that the key needs

Codes 3 to 6 are exceptions. An exception takes no lookup and raises no
report. ``rsp_status`` uses codes 0 to 2 only.

.. list-table:: Learn status (``lcp_status`` and LEARN reports)
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - INSERTED
     - a new flow was written
   * - 1
     - UPDATED
     - the flow was stored, and its payload was replaced
   * - 2
     - FAILED
     - no place was found within 16 moves; the table is unchanged
   * - 3
     - DELETED
     - the flow was removed
   * - 4
     - NOT_FOUND
     - a delete of a flow that is not stored; the table is unchanged

Block ports (``fcl_top``)
-------------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 1.067 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk`` at the port
   * - ``s_axil_aclk``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``s_axil_aresetn``
     - in
     - 1
     - AXI4-Lite reset, active low
   * - ``tap_tck``
     - in
     - 1
     - TAP clock, at most 25 MHz, asynchronous to both
   * - ``tap_trst_n``
     - in
     - 1
     - TAP reset, active low, asynchronous
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - sampled on the rising edge of ``tap_tck``
   * - ``tap_tdo``
     - out
     - 1
     - changes on the falling edge of ``tap_tck``, low when not shifting
   * - ``test_mode``
     - in
     - 1
     - 1 in the scan modes, 0 in functional and MBIST use
   * - ``test_se``
     - in
     - 1
     - scan shift enable
   * - ``test_si``
     - in
     - 36
     - scan inputs; chains 0 to 31 are in the shards (four per shard, shard ``n`` has chains ``4n`` to ``4n+3``), 32 to 35 in the top
   * - ``test_so``
     - out
     - 36
     - scan outputs, low while ``test_mode`` is 0

Ingress (``ing0_`` from the radio MACs, ``ing1_`` from the wired switch)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ingN_tvalid``
     - in
     - 1
     - beat valid
   * - ``ingN_tready``
     - out
     - 1
     - beat accepted
   * - ``ingN_tdata``
     - in
     - 256
     - 32 frame bytes; byte ``i`` of the beat is ``tdata[8i+7:8i]``
   * - ``ingN_tkeep``
     - in
     - 32
     - byte ``i`` present; all ones except on the last beat, where it is contiguous from bit 0
   * - ``ingN_tlast``
     - in
     - 1
     - last beat of the frame's header

Byte 0 of the frame is the first byte of the first beat. A header is at most
four beats (128 bytes). Beats after the fourth are accepted and ignored up to
``tlast``. A beat whose ``tkeep`` is all zero, on the last beat only, adds no
bytes.

Port 0 carries 802.11 frames and port 1 Ethernet II frames.

Port 0 accepts QoS data frames (frame control byte 0 equal to ``8'h88``: type
data, subtype QoS data, version 0) that are not protected (frame control byte
1 bit 6 clear). The MAC header is 26 bytes, 32 with four addresses (To DS and
From DS both set), and 4 more when the Order bit (byte 1 bit 7) is set. LLC/SNAP
follows: ``AA AA 03 00 00 00`` and then the EtherType. Any other frame control
or LLC/SNAP header gives NON_IP.

Port 1 accepts Ethernet II: the EtherType at byte 12, and up to two VLAN tags
(EtherType ``8100`` or ``88A8``, each 4 bytes) before it. A third tag, or an
EtherType below ``0600``, gives NON_IP.

After the link header the EtherType selects IPv4 (``0800``) or IPv6
(``86DD``). Anything else gives NON_IP.

IPv4: the version must be 4 and IHL at least 5, else NON_IP. The DSCP is bits
7:2 of byte 1. MF set or a non-zero fragment offset gives FRAGMENT. The L4
header starts at IHL times 4 bytes. Ports are read for protocol 6 (TCP) and 17
(UDP) only.

IPv6: the version must be 6, else NON_IP. The DSCP is bits 7:2 of the traffic
class. A next header of 0, 43, 44, 50, 51, 60, 135, 139, 140, 253 or 254 gives
IPV6_EXT. Ports are read for 6 and 17 only, from byte 40 of the IPv6 header.

TRUNCATED is given when the bytes received end before the last byte needed:
the link header, the IPv4 header with its options or the 40-byte IPv6 header,
and the four port bytes for TCP and UDP. Checks are made header by header, and
within a header the length comes before the content. The link header's
length is taken from frame control byte 1 (port 0) or from the tag
EtherTypes (port 1), so a frame that ends inside it is TRUNCATED even if its
frame control or EtherType would give NON_IP. IPv4 needs 20 bytes before its
version and IHL are judged, then IHL times 4 bytes. IPv6 needs 40 bytes before
its version and next header are judged. A frame that reaches the end of its
link header with a bad EtherType is NON_IP however long it is.

The priority of a frame is the DSCP table entry of its DSCP. A TRUNCATED
frame that holds the IP header's second byte takes its DSCP from it, even if
the version was not judged. NON_IP frames and TRUNCATED frames without that
byte use entry 0.

Results (``res0_``, ``res1_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One result per accepted header, in the order of the headers on that port,
valid for one cycle. There is no ready: the receiver always takes it.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``resN_valid``
     - out
     - 1
     - result valid
   * - ``resN_status``
     - out
     - 3
     - result status
   * - ``resN_tid``
     - out
     - 4
     - stored TID on HIT, else the priority
   * - ``resN_queue``
     - out
     - 4
     - stored queue on HIT, else the default queue register
   * - ``resN_prio``
     - out
     - 3
     - the DSCP table entry of the frame
   * - ``resN_rule``
     - out
     - 14
     - stored rule index on HIT, else zero

Latency from the cycle that accepts the last beat to the cycle with
``resN_valid`` high is at most 15 cycles on an idle block. An exception takes
no lookup, so its result leaves as soon as every earlier header of its port
has left, but never before its own parse ends (6 cycles on an idle block).

Learn (``lrn_``)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``lrn_valid``
     - in
     - 1
     - command valid
   * - ``lrn_ready``
     - out
     - 1
     - command accepted
   * - ``lrn_op``
     - in
     - 1
     - 0 INSERT, 1 DELETE
   * - ``lrn_tag``
     - in
     - 8
     - returned with the completion
   * - ``lrn_key``
     - in
     - 297
     - key
   * - ``lrn_tid``, ``lrn_queue``, ``lrn_rule``
     - in
     - 4, 4, 14
     - payload of an INSERT, ignored for a DELETE

An INSERT of a stored key replaces its payload (UPDATED). Every accepted
command completes with exactly one LEARN report. Commands to one shard are
executed in the order in which they were accepted; commands to different
shards complete in any order.

Reports (``rpt_``)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``rpt_valid``
     - out
     - 1
     - report valid, held with its fields until taken
   * - ``rpt_ready``
     - in
     - 1
     - report taken
   * - ``rpt_kind``
     - out
     - 1
     - 0 MISS, 1 LEARN
   * - ``rpt_port``
     - out
     - 1
     - ingress port of a MISS, zero for LEARN
   * - ``rpt_key``
     - out
     - 297
     - key of a MISS, zero for LEARN
   * - ``rpt_tag``
     - out
     - 8
     - tag of a LEARN, zero for MISS
   * - ``rpt_status``
     - out
     - 3
     - learn status of a LEARN, zero for MISS

Misses and LEARN records wait in two FIFOs of their own, four records
each, ahead of one report register that drives the port. When both FIFOs hold
records, the port takes them in turn. A miss that finds its FIFO holding four
records is dropped and counted in ``MISS_DROP`` (a record leaving in the same
cycle does not make room). A miss meets its FIFO in the cycle before its MISS
result leaves. Every MISS result therefore either leaves as a
MISS report or is counted in ``MISS_DROP``, exactly once. A LEARN record is never dropped: the
shard holds its completion until there is room. ``rpt_ready`` must never be
made to depend on ``lrn_ready``, since learn credits return only as LEARN
records leave.

AXI4-Lite (``s_axil_``)
~~~~~~~~~~~~~~~~~~~~~~~

A 32-bit AXI4-Lite slave on ``s_axil_aclk`` with a 10-bit byte address:
``awvalid``, ``awready``, ``awaddr[9:0]``, ``awprot[2:0]``, ``wvalid``,
``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``,
``bresp[1:0]``, ``arvalid``, ``arready``, ``araddr[9:0]``, ``arprot[2:0]``,
``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``. Every response is
OKAY. Address bits 1:0 and ``awprot``/``arprot`` are ignored. A write takes
effect when its address and data have both been accepted, and only for bytes
whose ``wstrb`` bit is set. At most one write and one read are outstanding.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - ``0x000``
     - ``ID``
     - RO
     - ``32'h46434c01``
     - block identifier
   * - ``0x004``
     - ``DEFAULT_QUEUE``
     - RW
     - 0
     - bits 3:0, queue returned on every result but HIT
   * - ``0x010``
     - ``HDR0_COUNT``
     - RO
     - 0
     - headers accepted on port 0
   * - ``0x014``
     - ``HDR1_COUNT``
     - RO
     - 0
     - headers accepted on port 1
   * - ``0x018``
     - ``HIT_COUNT``
     - RO
     - 0
     - HIT results, both ports
   * - ``0x01C``
     - ``MISS_COUNT``
     - RO
     - 0
     - MISS results, both ports
   * - ``0x020``
     - ``MISS_DROP``
     - RO
     - 0
     - MISS reports dropped with the miss FIFO full
   * - ``0x024``
     - ``EXCEPTION_COUNT``
     - RO
     - 0
     - results with status 3 to 6
   * - ``0x100`` + 4 ``d``
     - ``DSCP_UP[d]``
     - RW
     - ``d[5:3]``
     - bits 2:0, priority of DSCP ``d`` (``d`` from 0 to 63)

Other offsets read zero and ignore writes. Bits outside a register's field
read zero and ignore writes. Counters are 32 bits, wrap, and are
cleared by ``rst_n`` only. ``DEFAULT_QUEUE`` and the DSCP table are cleared by
``s_axil_aresetn`` only.

Block-level outcomes where requests meet
----------------------------------------

Lookup against learn of the same key. The order point is the dispatch grant.
A lookup granted before a command's grant sees the table as it was before the
command. A lookup granted after an INSERT's grant and before the command's
LEARN record leaves returns PENDING or HIT, never MISS (HIT if the flow was
stored before, or once its write is visible), unless the insert completes as
FAILED. A FAILED insert leaves the pending tracker when its walk ends, while
its LEARN record may still wait, so a lookup in that window can return MISS
and raise a MISS report. A lookup granted after a
DELETE's grant returns HIT until the slot is cleared and MISS after it. A
flow that a kickout moves is seen in its old or its new bucket in every
cycle, so its lookups return HIT throughout the move. At the ports, a
testbench must therefore accept either outcome for a header whose last beat
is accepted while a command of the same key is between ``lrn_valid`` and its
LEARN report, and exactly the final outcome for a header whose last beat
comes after that report. A header whose result leaves no later than 12 cycles
after the cycle that accepts a learn command sees the table as it was before
that command.

DSCP table write against a header in flight. The entry is read when the
header is parsed. Let k be the first ``clk`` cycle in which
``s_axil_bvalid`` is high for the write. A header whose last beat is
accepted before cycle k-8 carries the old priority, one accepted after cycle
k+8 the new one, and one in between either.

``DEFAULT_QUEUE`` write against a result in flight. The queue is taken when
a result is assembled in the merge, not when its header is parsed. Let cycle
k be the first ``clk`` cycle in which ``s_axil_bvalid`` is high for the
write. Every result whose ``resN_valid`` is high in cycle k+3 or later
carries the new queue, and a result in cycle k+1 or k+2 may carry the old
one. No header whose last beat is accepted after the write response gets the
old queue.

AXI4-Lite read and write of one register in the same cycle. The read returns
the old value.

Learn command to a shard with no credit. The command waits in the learn input
register, ``lrn_ready`` is low, and lookups of both ports go on.

Miss and LEARN record in the same cycle with the report port stalled. Each
goes to its own FIFO. The miss is dropped and counted only if the miss FIFO is
full. The LEARN record waits in the shard while the learn FIFO is full.

Counter increment against a read. A result counts in ``HIT_COUNT``,
``MISS_COUNT`` or ``EXCEPTION_COUNT`` two ``clk`` cycles after its valid
cycle, and a dropped miss in ``MISS_DROP`` two cycles after the valid cycle
of its MISS result. A header counts in ``HDRn_COUNT`` when dispatch takes its
record, which is after its last beat is accepted and before its result
leaves. A read whose address is
accepted within these windows returns the value before or after the
increment.

LEARN record against a full report path. A shard's completion is taken
into the report block at the earliest two cycles after its ``lcp_valid``
rises, and only while the learn FIFO and the records already taken for it
hold fewer than 4 entries. The shard's credit returns in the cycle after the
take, so up to 5 LEARN records can be on their way to the port while their
credits are free again. A testbench must not expect a credit to stay taken
until the record leaves the port.

Test access port
----------------

An IEEE 1149.1 TAP with a 4-bit instruction register and no boundary
register.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - ``4'b0001``
     - 32 bits, ``32'h10FC1001``; selected after Test-Logic-Reset
   * - ``MBIST_CTRL``
     - ``4'b1000``
     - 1 bit, the start bit
   * - ``MBIST_STATUS``
     - ``4'b1001``
     - 88 bits, read only
   * - ``BYPASS``
     - ``4'b1111``
     - 1 bit; every other code also selects it

Capture-IR loads ``4'b0101``. ``MBIST_STATUS`` bits 7:0 are the done flags of
shards 0 to 7, and bit ``8 + 10n + m`` is the fail flag of macro ``m`` in shard
``n``. Capture-DR takes a shard's fail flags only while its synchronized done
flag is high, and zeros otherwise. The start bit is updated in Update-DR and
cleared by ``tap_trst_n`` and by Test-Logic-Reset.

MBIST runs when the synchronized start bit rises, after the block has closed
ingress and learn and every shard is idle. Learn commands accepted before the
ports close are executed before the test starts, so the test removes their
flows. It runs March C- on all 80 macros in parallel (2,560 operations a
macro). Ingress and learn stay closed from the start bit's rising edge until
the bit falls; a bit that is already high when ``rst_n`` ends closes nothing.
When the start bit falls, or the test is aborted by ``rst_n`` or
``tap_trst_n``, every shard clears its table before the ports reopen, also
when the bit falls before the test has started. A start bit that is already
high when ``rst_n`` ends never starts a test: it must be seen low and then
high. From the request, a few core cycles after the start bit rises, until
the requested test has started in the shards, ``MBIST_STATUS`` reads every
done flag as 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - other domains
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every ``clk`` register, the tables (by a sweep of 256 cycles after the
       reset ends), counters, FIFOs, credits, a running or requested MBIST
     - AXI4-Lite registers and the TAP keep their state; an AXI4-Lite read of
       a counter returns zero while it is cleared
   * - ``s_axil_aresetn``
     - 16 ``s_axil_aclk`` cycles
     - the AXI4-Lite slave, ``DEFAULT_QUEUE`` and the DSCP table
     - traffic goes on; headers parsed during the reset take the reset DSCP
       table, and results assembled in the merge during the reset take the
       reset ``DEFAULT_QUEUE``
   * - ``tap_trst_n``
     - 2 ``tap_tck`` periods, or 100 ns with ``tap_tck`` stopped
     - the TAP controller, instruction and data registers
     - a running MBIST is aborted and the tables cleared as above

No port accepts a transfer while the logic behind it is in reset. ``rst_n``
and ``s_axil_aresetn`` each reach their logic through a two-stage
synchronizer, so the logic is in reset from the second rising edge after the
raw reset is asserted until the second rising edge after it is released.
``tap_trst_n`` clears the TAP registers directly, as IEEE 1149.1 has it. Registers with a synchronous reset
clear at the rising edge that follows, so a counter read or a DSCP lookup
in the first cycle of the reset still sees the old value. ``ingN_tready`` and ``lrn_ready``
are low in every cycle in which the core logic is in reset, stay low until the
clearing sweep of every shard has ended, and are low while MBIST holds the
ports closed. ``s_axil_awready``, ``wready`` and ``arready`` are low while the
AXI4-Lite logic is in reset, and AXI4-Lite requires the master to hold its
valids low during reset. Results and reports
in flight when ``rst_n`` is asserted are lost, and a learn command accepted
before it may have been applied or not.

Data outputs carry no reset. While its valid is low, a data output holds
whatever its source register holds, which is unknown until that register is
first written after power-up. A receiver must ignore every data output
while its valid is low.

.. list-table:: Data outputs while their valid is low after a reset
   :header-rows: 1

   * - output
     - held value
   * - ``resN_status``, ``resN_tid``, ``resN_prio``
     - the context entry at the port's read pointer, unknown until that
       entry is first written (``resN_tid`` bit 3 is 0), then a stale entry
   * - ``resN_queue``
     - ``DEFAULT_QUEUE`` as the merge holds it: 0 after ``s_axil_aresetn``,
       unknown after ``rst_n`` alone until the register is first loaded
   * - ``resN_rule``
     - 0
   * - ``rpt_kind``, ``rpt_port``, ``rpt_key``
     - 1, 0 and 0 after ``rst_n``
   * - ``rpt_tag``, ``rpt_status``
     - the learn FIFO entry at its read pointer, unknown until first
       written, then a stale record
   * - ``s_axil_rdata``
     - unknown until the first read, then the last read data

Shard ports (``fcl_shard``)
---------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's synchronizer
   * - ``test_mode``, ``test_se``
     - in
     - 1
     - as at the top
   * - ``test_si``, ``test_so``
     - in, out
     - 4
     - scan chains of the shard
   * - ``req_valid``
     - in
     - 1
     - request for this shard
   * - ``req_op``
     - in
     - 2
     - 0 LOOKUP, 1 INSERT, 2 DELETE
   * - ``req_key``
     - in
     - 297
     - key
   * - ``req_h0``, ``req_h1``
     - in
     - 8
     - bucket indices
   * - ``req_sig``
     - in
     - 48
     - signature
   * - ``req_tid``, ``req_queue``, ``req_rule``
     - in
     - 4, 4, 14
     - payload of an INSERT
   * - ``req_tag``
     - in
     - 8
     - tag of a learn command
   * - ``req_ready``
     - out
     - 1
     - high once the clearing sweep has ended and no MBIST runs; a level, not a handshake
   * - ``rsp_valid``
     - out
     - 1
     - lookup result, exactly 5 cycles after its ``req_valid``
   * - ``rsp_status``
     - out
     - 2
     - HIT, MISS or PENDING
   * - ``rsp_tid``, ``rsp_queue``, ``rsp_rule``
     - out
     - 4, 4, 14
     - stored payload on HIT, zero otherwise
   * - ``lcp_valid``
     - out
     - 1
     - learn completion
   * - ``lcp_ready``
     - in
     - 1
     - completion taken
   * - ``lcp_status``
     - out
     - 3
     - learn status
   * - ``lcp_tag``
     - out
     - 8
     - the command's tag
   * - ``mbist_run``
     - in
     - 1
     - a rising edge starts March C-, a fall stops it
   * - ``mbist_done``
     - out
     - 1
     - March C- has ended; cleared by the next start and by ``rst_n``
   * - ``mbist_fail``
     - out
     - 10
     - one sticky flag per macro; cleared by the next start and by ``rst_n``

The top sends at most one request per cycle over all shards, never sends a
request while ``req_ready`` is low, never sends lookups to one shard in two
consecutive cycles, and never sends more learn commands to a shard than it
has free pending entries (``PENDING_DEPTH`` credits, one returned with each
accepted completion). A shard accepts every request. Lookups are answered in
order with a fixed latency. Learn commands are executed one at a time, in
order, and each completes on ``lcp_`` with its tag. The completion waits
while ``lcp_ready`` is low, and the next command starts only after it is
taken.

Inside a shard, a lookup that hits in the table returns HIT even when a
command of the same key is pending. A lookup that misses and matches the
signature of a pending INSERT returns PENDING. A pending entry is freed in
the cycle after the command's last row write, so every lookup that reads the
table after the write sees it, and every lookup that read before it still
matches the entry. Two keys of one shard with the same signature (45
independent bits) can return PENDING for each other, which is accepted.
