Runs s26, s27 and t24: the fix stage, and late leaves moved up the shard's tree
===============================================================================

s26 is the shard of s24 carried on by the flow of ``6667f49``: the stages up
to the ECO are s24's, built from an empty folder by the flow of ``c5376e4``
with eight threads (their inputs are unchanged at ``6667f49``, as the
content stamps show), and the VT, fix, final, GDS and view stages ran with
six threads. s27 is the shard from its floorplan with the tree change of
this record, six threads, synthesis taken from s24 (same inputs). t24 is the
top on s26's views from its floorplan, eight threads, synthesis taken from
t23 (same inputs).

The fix stage
-------------

The last hold repair used to run ahead of the ECO's new route of the whole
level, in the flow's merged reading of the SDC, and for port paths in
scan_capture (``flow/eco_hold.tcl``). The new stage ``8_fix``
(``flow/fix.tcl``) follows the ECO and the VT stage. For each sign-off mode
in turn (scan_shift, scan_capture, mbist, func) one session extracts the
database and writes only the SPEF, and a second reads that SPEF, then the
mode's SDC as sign-off reads it, and repairs hold with the level's 10 ps
margin; in mbist and func it also repairs slew and capacitance with the
ECO's margins and setup with a 5 ps margin. The VT stage now reads the
ECO's route, and the fix stage's first session makes its swaps, so that
every mode's hold repair sees the final flavours. Each session's changed
nets lose their wires, and a route session routes only the nets without a
wire.

The stage's figures on s26, the flow's extraction at each corner before and
after each mode's repair (worst slack in ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS before / after
     - hold FF before / after
     - new cells
     - changed nets
   * - scan_shift
     - (shift period)
     - +7.4 / +10.0
     - 14 hold buffers
     - 28
   * - scan_capture
     - (shift period)
     - +9.0 / +10.0
     - 1 hold buffer
     - 2
   * - mbist
     - -13.0 / +5.1
     - +10.0 / +10.0
     - 47 buffers on 44 nets for slew, 4 cells resized (3 up, 1 VT)
     - 92
   * - func
     - +5.4 / +5.4
     - -2.3 / +10.0
     - 3 hold buffers
     - 6

The VT stage on the ECO's route had swapped 147 cells to SLVT and left
setup at -13.1 ps, as in s24; the sizing in the mbist session met it.

Two causes stopped the first routes:

- The first version extracted in the repair session and wrote its
  database afterwards. The router of the route session then crashed
  (segmentation fault) after its track assignment, and run again on the
  same database it read 865,950 violations at half of its first pass. That
  is the cause that the earlier tries of an incremental route met: the
  extraction rewrites the wires in the database, and the router misreads
  the rewritten wires. With the extraction in a session of its own
  (``6667f49``) the database that the router reads was never extracted.
- The first route attempt then stopped on ``DRT-1231`` (pin
  ``u_pending.entry[1695]_reg/SE`` without an access point), on the net
  ``scan_enable_0_5_y``, which no repair had touched. The stage takes the
  pins that the router names, destroys their nets' wires as well and routes
  again: the second attempt routed 125 nets, 0 violations after the
  stubborn-tiles pass, in 18 minutes 30 s (peak 24.5 GB). A route failure
  that names no pin makes the next attempt route every net again along its
  guides, as the ECO's route does; s26 did not need it.

The route changed the wires of the 124 nets that the repairs changed and of
the scan-enable net, and edited 43 other nets' wires near the new cells
(the largest change of length 104 database units, 0.104 um), read by
comparing every net's wire length and shape count in ``8_eco.odb`` and
``8_fix.odb``.

s26 in ``signoff run``: every check but slack passed in the first run, and
slack failed only because the pending rows of s24's setup miss had nothing
left under them. With those rows removed (``173d0fe``), ``signoff run
--record`` (four jobs, 25 minutes) ended **SIGNOFF PASS**, 28 checks
passed:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 702 s
   PASS  electrical   25 of 25 items passed, 701 s    (worst slew _31701_/B 0.2771 ns at SS, at most 0.32)
   PASS  clocks       20 of 20 items passed           (slew 49.311 ps at TT; port skew 31.3 ps against 46.85)
   PASS  ir           2 of 2 items passed             (0.38771 % VDD, 0.35914 % VSS, at most 0.6)
   PASS  mutants      2 of 2 items passed             (29 of 30, 19 of 20)
   figures: ... setup_slack_ns=0.005574 hold_slack_ns=0.010047 ... power_mw=85.934 ...
   SIGNOFF PASS fcl_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on s26, from the same commit: the scan shift
simulation of the 4 chains (``SCAN SHIFT PASS: 4 chains``), the scan-input
proof and the target check (6561 scan flops, all on the chains; SLVT 5.8%;
highest layer M6) pass.

The shard's tree is s24's: 263.6 to 343.2 ps at SS from the shard's clock
port in the final extraction, 79.6 ps of skew (``signoff run``: 75.0 ps).

Late leaves moved up the shard's tree (s27)
-------------------------------------------

s24's latest flops are the channel leaves that the builder's equal-count
regions hang far from their level-4 buffer. Read at the tree's estimate
before the far-children repeaters (a scratch tree stage on s24's
placement, one thread):

.. code-block:: text

   leaves 222, latest flop per leaf: median 247.8 ps, 90% 263.4, 95% 277.1, max 316.0
   latest: clkbuf_leaf_46 (93,217), 44 (96,185), 45 (91,189), 43, 42, 40, 41, 59, 39, 38, 60
           all under clknet_4_10 (driver at 88.7, 67.2); 48 to 51 and 69 to 71 under clknet_4_15

Every other subtree is delayed to the latest flop, so these few leaves set
the whole tree's insertion. Moving them to the buffer in the same level
that stands nearest (the first try) gained 8 ps: no level-4 buffer is near
the channels. The stage now moves a child whose wire takes more than the
25 ps limit to the tree buffer, of any level outside its own subtree, that
reaches it earliest by that buffer's arrival plus 0.3 ps an um of
distance, where that is at least 10 ps earlier than the child is now
(``reparent_late_children`` in ``flow/cts.tcl``). On s24's placement the 19
late leaves moved to the root's net, and the far-children repeater then
drives 18 of them from their centre. Grouping them by place under five
repeaters (a scratch try) loaded the root with five more inputs and ended
later (mean 280.1 ps, last 293.6 ps after balancing, against 262.3 and
275.4 ps), so it is not kept.

The shard's register tree at SS, flow reports (``6_clock.rpt`` at the tree
stage's estimate, ``7_clock.rpt`` at global route):

.. list-table::
   :header-rows: 1

   * - run
     - tree stage: first / mean / last, skew (ps)
     - global route: first / mean / last, skew (ps)
     - setup at global route (ps)
   * - s24
     - 297.7 / 315.6 / 326.3, 28.6
     - 305.0 / 327.5 / 356.7, 51.7
     - +22.9
   * - s27g (scratch, s24's placement, tree and global route only)
     - 256.1 / 281.2 / 293.0, 36.9
     - 271.8 / 299.2 / 324.6, 52.8
     - -2.5
   * - s27
     - 256.1 / 281.2 / 293.0, 36.9
     - 259.0 / 289.3 / 316.1, 57.1
     - +20.9

Extracted after the ECO (a probe that extracts ``8_eco.odb`` and reads
every flop's clock arrival at SS with the flow's SDC, ``ext_arr``, two
threads):

.. code-block:: text

   s24/s26 8_eco.odb:  first 264.1  mean 302.5  last 343.9 ps   (skew 79.8 ps)
   s27     8_eco.odb:  first 234.2  mean 260.0  last 285.4 ps   (skew 51.2 ps)

So the tree ends 58.5 ps earlier and its skew falls by 28.6 ps, to 1.2 ps
over the shard's 50 ps share. s27's route, ECO (0 violations) and VT stage
finished; its fix stage's first route was ended by the kernel's OOM
killer beside t24's ECO route (both near 21 GB), and the stage then began
a route of every net, which was stopped by hand. A route killed by a
signal now stops the stage (``ef37266``). s27 has no final database, and
no top has been built on its tree.

The top on s26 (t24)
--------------------

t24 aims its regions 40 ps inside the shards' latest flop (``92e50c7``; t23
with an offset of 0 had its flops at 529.1 to 602.9 ps at global route,
20 ps past the shards' latest). The top's flops at SS, flow reports:

.. list-table::
   :header-rows: 1

   * - run
     - tree stage estimate: regions' flops (ps)
     - global route: top flops first / mean / last, skew (ps)
     - global route: shard pins (ps)
   * - t23
     - 641.9 to 692.5 (target 652.3)
     - 529.1 / 554.5 / 602.9, 73.8
     - 273.0 to 285.2
   * - t24
     - 592.1 to 653.5 (target 611.6)
     - 481.0 / 517.3 / 545.4, 64.3
     - 271.3 to 282.9

With the view's latest internal path of 296.8 ps, the shards' flops at
global route come to about 488 to 580 ps, so t24's own flops lie inside
the shards' window there. Extraction has brought the shard pins about 25
ps later than global route did (t21), which would take the flat insertion
near 605 ps against 595 with s26's tree.

t24's stages, from the stage logs' times (eight threads, beside s27 on six
and, for the first hour, a sign-off run on four): floorplan to scan 14
minutes, tree 12, global route 26, detailed route 43, ECO 48 (its hold
session in scan_capture, repair, global route and a full detailed route
with 0 violations), VT 1, fix 35.

The fix stage on t24, flow extraction, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS before / after
     - hold SS before / after
     - hold FF before / after
     - new cells
     - changed nets
   * - scan_shift
     - (shift period)
     - +24.8 / +28.6
     - -0.5 / +10.0
     - 166 hold buffers
     - 331
   * - scan_capture
     - (shift period)
     - -7.6 / +28.6
     - -25.7 / +10.0
     - 83 hold buffers
     - 163
   * - mbist
     - +5.9 / +5.9
     - +28.6 / +28.6
     - -4.0 / +10.0
     - 11 buffers for slew, 11 hold buffers
     - 44
   * - func
     - +6.1 / +6.1
     - +28.6 / +28.6
     - +3.6 / +10.1
     - 1 hold buffer
     - 2

Its route routed 472 nets with no pin found without access, 0 violations,
in 25 minutes 40 s (peak 22.1 GB).

t24 in ``signoff run --record`` (eight jobs, 56 minutes, the top's rows
of t21 taken out of ``signoff/pending`` ahead of it): **SIGNOFF FAIL**, 28
checks passed, clocks failed:

.. code-block:: text

   PASS  slack        72 of 72 items passed      (setup_slack_ns=0.006035 hold_slack_ns=0.009517)
   PASS  electrical   25 of 25 items passed      (worst slew _35999_/A1 0.2851 ns at SS)
   PASS  ir           2 of 2 items passed        (1.0346 % VDD, 1.0154 % VSS, at most 1.8)
   PASS  drc          3 of 3 items passed, 3322 s
   FAIL  clocks       34 of 38 items passed
         fail slew/func/TT: 86.619 ps (at most 60), u_merge.default_queue_q[0]_reg/CLK; 10 of 9013 pins over
   SIGNOFF FAIL fcl_top (not signed off): 28 passed; failed: clocks

The clock pin's leaf net ``clknet_3_2__leaf_clock_region_column2_net17064``
is driven by a BUFx12f, the largest of the tree's buffers, with 10 sinks,
one of them 68 um from it; the driver and the flop are as the tree stage
left them (``6_cts.odb`` to ``9_final.odb``), and the flow's final
extraction reads 89.9 ps there. The ECO splits such a net from 64 ps at SS
in its extraction of the first route, and did not split this one; why is
not yet read. It is listed as ``fcl_top:clocks:slew/*/TT``.

The project's own checks on t24 with s26, from ``76ffb43`` (the same flow
for both levels): scan shift of all 36 chains, scan-input proof (36 scan
inputs), targets (8,881 scan flops on 4 chains of 2,220 to 2,221 with 2
lockup latches, SLVT 4.6%), reset simulation and gate-level MBIST (80
macros in 3,202 core cycles) pass. Flat timing: hold +10.0 ps at FF passes,
setup -10.5 ps at SS on 5 endpoints fails (``u_dispatch.bus_key_q[208]``
to ``u_shard3/u_lookup.in_key[208]``: launched at 522.7 ps, captured at
463.8 ps by an early flop of the shard's tree, through three of the
shard's hold buffers on its input). The flat clock check fails:

.. code-block:: text

   FAIL        clk insertion                605.5 ps (61122 flops)     limit 595.0
   FAIL        clk skew                     136.1 ps (469.4 to 605.5)  limit 100.0
   INFO        top flops                    469.4 to 539.0 ps          8634 flops
   OVER        u_shard0 skew                79.6 ps (525.9 to 605.5)   budget 50.0
   WITHIN      u_shard0 clock pin           310.4 ps                   budget 330.0
   WITHIN      u_shard3 clock pin           269.9 ps                   budget 330.0
   PASS        s_axil_aclk insertion        612.5 ps (247 flops)       limit 714.0

The shard pins spread 40.5 ps after extraction against 11.6 ps at global
route; the cause is not yet read.

s27 in ``signoff run`` (not ``--record``; four jobs, from its snapshot):
every one of the 28 checks passes (setup +9.6 ps at SS, hold +9.9 ps at FF,
clock skew 47.7 ps, clock slew 55.3 ps at TT, worst slew 310.2 ps, IR
0.473%), and the record comparison fails, since the snapshot's recorded
figures are s24's (setup -13.1 ps recorded, +9.6 ps read). Its SS view
gives a latest internal clock path of 242.7 ps against s26's 296.8 ps.
s27's tree stage is ``b2805af``'s less two comment lines, since the
comment with s27's own figures was written after its tree stage ran.
