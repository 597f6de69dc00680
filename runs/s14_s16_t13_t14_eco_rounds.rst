Runs s14 to s16 and t13, t14: slow nets, wide clock leaves and port hold by ECO
==============================================================================

Each run below started from a routed database of an earlier run and took the
ECO stage of the commit named, from a snapshot of the working tree copied
before the run, with ``make -o`` for the unchanged earlier stages: the shard
runs from s10's route (``8_route``), the top runs from t12's route.

Shard: one buffer midway along a slow net (s14, s15)
----------------------------------------------------

Sign-off of s13 left four pins over the 320 ps slew limit, all on net9816,
which crosses the shard from ``place9817`` at y = 142 um to sinks at
y = 92, 40 and 39 um. The extraction of s10's route already read 374 ps at
``_48747_/A1``, and the ECO's ``repair_design`` had left the net alone: it
rebuffers a net by its estimated wire, which is much faster than the routed
one. A probe with ``repair_design`` on the extraction of s12's final
database inserted 23 buffers in 34 nets and did not touch net9816.

The ECO stage therefore got a pass of its own ahead of the repair: every net
with a sink at 300 ps or more at SS in the extraction got a buffer midway
between its driver and the centre of its sinks (commit ``10a52df``).

- s14 (8 threads): 22 nets buffered, 0 routing violations, setup -42.1 ps
  before the VT stage and +8.3 ps after it (40 cells to SLVT). Sign-off
  (stopped after its LVS and parasitics checks) found 3 nets open: the three
  new nets ``eco_net_buffer_0``, ``_11`` and ``_20`` had no guide and no
  wire. The stage's incremental global route starts from the guides in the
  database after ``read_db`` and reroutes only the nets changed after its
  start, so nets made before it kept no guide, and the detailed router
  reported no violation for nets it never saw. A full ``global_route`` on
  s14's ECO database gave all three nets guides (32, 20 and 24). The stage
  now routes globally in full after the repair and fails on any signal net
  of two or more pins without a wire (``cbe1b8c``); that check lists exactly
  those 3 nets on s14's ECO database.
- s15 (``cbe1b8c``, 8 threads): 22 nets buffered, route clean, no unrouted
  net, setup +5.3 ps and hold +7.8 ps after the VT stage (36 cells to
  SLVT). ``signoff run --record``: **SIGNOFF OPEN**, 26 checks passed (slack
  in every mode and corner, clocks with 55.5 ps of slew at TT, IR, DRC, LVS,
  parasitics, constrained, gate-level simulation, coverage). Open: electrical,
  8 pins over the limit at SS, worst 373 ps at ``_52362_/B1``: its net's
  one buffer drove sinks 100 um apart.

Shard: a chain of buffers over groups of sinks (s16)
----------------------------------------------------

Commit ``bfe3341`` gives slow data nets the treatment of the wide clock
leaves below: the sinks are grouped by position within 40 um and a chain of
buffers runs from the driver outward through the groups' centres, and nets
are taken from 270 ps at SS, since the route after the ECO changes every
wire.

s16 (``bfe3341``, 8 threads) buffered 76 nets with 179 buffers and routed
clean with no unrouted net, but setup fell to -95.5 ps at SS, and the VT
stage (208 cells to SLVT) did not mend it. The worst path runs through
seven chained buffers of one such net:

.. code-block:: text

   u_kickout.command_delete_reg/CLK                   233.0
   ... place8607/Y (BUFx3_ASAP7_75t_SL)              610.1
   eco_net_buffer_30 .. _36 (BUFx6f_ASAP7_75t_SL)     956.9   (7 links)
   _49778_/Y (OA211x2_ASAP7_75t_SL)                  1202.8
   u_kickout.new_slot[181]_reg/D                     1221.9
   slack                                              -95.5

The chain for data nets is not kept: the stage is back to one buffer midway
along a slow net from 300 ps, the treatment of s15, which is the shard that
the top reads.

Top: port hold in the scan modes and the TAP's clock leaves (t13)
-----------------------------------------------------------------

t12's sign-off missed hold in the scan modes by 88.2 ps. The SDC times every
input against the mean clock arrival of the top's own registers in those
modes (418 ps in sign-off's reading), and the registers behind the scan leg
of the AXI4-Lite clock mux, and the core reset synchronizer, are clocked up
to 98 ps later. A probe of t12's final database in ``scan_capture`` found 8
endpoints within 10 ps at SS and 21 at FF, all on port paths. The flow reads
the SDC with no mode named and never sees them.

The new session ``flow/eco_hold.tcl`` runs ahead of the ECO for each mode in
``eco_hold_modes`` (the top: ``scan_capture``): it reads the routed database
in that mode with extracted parasitics and puts hold buffers in front of
each endpoint of a port path under the hold margin, one buffer per endpoint
and round. Its first try took every path whose last pin was a port, which
is also the clock's source of every register path, and buffered 163
endpoints in the first round; it was stopped and the start is now the last
pin outside the clock network. On t12's route:

.. code-block:: text

   round 1: 32 port paths under 10.0 ps
   ...
   round 9: 0 port paths under 10.0 ps
   after 8 rounds: 99 buffers, 0 port paths under 10.0 ps

The same ECO (``cbe1b8c``, 7 threads) resized 4 clock leaf buffers, split 7
clock nets of the TAP and the report logic by 13 buffers, buffered 10 slow
nets at their midpoint, inserted 5 buffers for slew and 128 for hold at a
10 ps margin, and routed clean with no unrouted net. Setup +12.5 ps at SS;
hold at FF -35.6 ps (TNS -79.7 ps) on five TAP paths into the far groups of
the split leaves (``u_tap.ir_q[0]`` to ``u_tap.dr_shift[67]``) and -2.6 ps
on two scan paths in ``u_report``. The ECO's hold repair had timed the new
clock nets without any wire, so it did not see the extra latency of the
chain's later links. The VT stage's hold round would have broken setup
(-33.4 ps) and was undone. The TAP's clock slew at TT read 60.6 ps at worst
on a register clock pin (standalone STA of t13's final database; t12: 203
ps).

Top: a second ECO round (t14)
-----------------------------

``ECO2_LEVELS`` (the top) takes the ECO stage a second time, on the first
round's route, as ``8_eco2``. On t13's route its hold session added 3
buffers in one round, the ECO split 1 more clock net by 2 buffers, buffered
7 slow nets by 10 buffers and inserted 48 hold buffers for 32 endpoints.

Setup +21.9 ps at SS; hold -6.7 ps at FF before the VT stage and -1.1 ps
after it (14 cells to RVT). The 7 slow nets took the chain of buffers of
``bfe3341``, which the stage no longer gives data nets after s16; a rebuild
gives them one buffer each.

``signoff run --record`` on t14 with s15 (``-j 8``, 65 minutes): **SIGNOFF
FAIL**, 24 checks passed (setup +21.9 ps at SS, IR 1.03% and 1.01%, DRC of
258 rules on the merged GDS, LVS, routing, rtl, equivalence, gate-level
simulation, mutants, coverage, power 716.5 mW). clocks and constrained
failed only because their pending rows had nothing left under them: the
TAP's clock slew at TT reads 59.0 ps at worst on ``u_tap.dr_shift[13]``
(t12: 203 ps), and the scan input's crossing into the AXI4-Lite chain is
bounded by the SDC of ``3324de8``. With those rows removed,
``signoff run --only clocks,constrained`` on the same databases passed both
(38 of 38, 33 of 33 items). Open: hold -2.0 ps at FF in func and mbist and
-1.0 ps in the scan modes (``lrn_rule[10]`` to
``u_dispatch.learn_rule_q[10]``), two inputs of split clock leaf buffers at
328 ps against the 320 ps slew limit, and levels.

The project's own checks on t14 with s15: scan shift of all 36 chains, the
scan-input proof of both levels, the reset simulation, the MBIST simulation
(80 macros, 3,202 cycles) and both target checks pass. Flat timing now
annotates every driver and fails setup by 9.7 ps at SS on
``u_dispatch.bus_tag_q[7]`` into ``u_lookup.in_tag[7]`` of ``u_shard3`` and
``u_shard7`` (hold +7.5 ps at FF). The flat clock check fails skew (157.6
ps) and insertion (614.8 ps against 595; t12: 573.4 ps), with ``u_shard4``'s
clock pin at 353.6 ps: the ECO rounds route every clock wire again, and how
that moved the trunk to ``u_shard4`` is not yet read.
