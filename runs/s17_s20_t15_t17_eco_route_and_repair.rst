Runs s17 to s20 and t15 to t17: the ECO's own global route and a second repair
==============================================================================

Each run below took the ECO stage from a snapshot of the working tree
copied before the run, with ``make -o`` for the unchanged earlier stages:
the shard runs from s10's route (``8_route``), the top runs from t12's
route, on the views of s15 for the ECO. Runs named "stopped" were ended by
hand or by the stage's own error and left nothing in use.

What s15 and t14 left open, and why
-----------------------------------

- Shard s15, 8 pins over the 320 ps slew limit at SS. The nets are slow
  because their route is long, not because their driver is weak:
  ``net9816`` runs 43 um from ``place9817`` to its one sink, and its guides
  and wires are 229 um (M5 99.6 um, M4 50.8, M3 45.0, M6 32.9). The guides
  already take the detour: the net leaves its channel (x = 58 to 70 um),
  goes down the next channel to below the lower macro row and comes back.
  A global route of s15's final database with a congestion report at each
  iteration put the overflow that the router's extra iterations remove in
  the vertical direction over the middle of the shard (x = 40 to 90 um,
  y = 100 to 140 um, 1,224 gcells at the second iteration), above the
  macros, where only M5 runs upright. ``net13768`` is a repair buffer
  (BUFx2) driving one sink 99 um away over 165.5 um of wire, half of it on
  M3.
- Top t14, hold -2.0 ps at FF on ``lrn_rule[10]`` into
  ``u_dispatch.learn_rule_q[10]``. The capture clock reached the register
  20 ps later than in t12 (353.2 ps against 332.3 ps at FF): the ECO had
  split the H-tree's column net ``shard_clock_column_net16229``, whose
  sink ``u_shard4/clk`` read 64 ps or more at SS, and so put the region
  feeds of the top's own tree one buffer and ``u_shard4``'s pin two buffers
  behind the column buffer. This is also the 44 ps that ``u_shard4``'s pin
  gained in the flat clock check.
- Top t14, 2 pins at 328 ps: the split chains of the TAP's leaves had links
  of 160 and 170 um, routed on M2 (``eco_clock_split_9_net19924``: 174 um
  of M2 in 179 um), since the router takes a clock leaf as a signal net.
- The ECO's "full" global route routed only the nets without a wire. On
  s15's final database (wires and guides on every net) the router routed 0
  nets; with every wire gone and the guides kept, all 38,895. So up to s15
  and t14 every net the repair left alone, and every net it had cut, kept
  its old guides.

Changes
-------

- A clock net is split or resized only where its sinks are all registers,
  and a shard's clock pin is never taken as a slow sink (``FLW-0169``).
- A link of a split chain longer than the group span (40 um) gets
  repeaters of the same buffer spaced evenly along it.
- The ECO routes globally every signal net but the clock nets that the
  repair left alone, which keep their wires and so their old route; then
  it repairs slew, setup and hold once more on the parasitics of the new
  guides (``estimate_parasitics -global_routing``), routes the nets that
  this changes in the same session, clears every wire and routes the level
  in detail.
- No level takes a second ECO round (``ECO2_LEVELS`` empty).

Tries that led there
--------------------

- s17 (4 threads): every signal net, clock nets too, lost wire and guides
  ahead of the ECO's global route, then the second repair (slew and hold
  only). The route was clean and the slews passed (no pin over 320 ps at
  SS, 8 over 290 ps, worst 310.6 ps), but setup read -69.7 ps at SS ahead
  of the VT stage and -15.8 ps after it (240 cells to SLVT), on paths
  through the new repair's wire buffers into ``u_kickout.new_slot[181]``.
- t15 (8 threads, the same stage on the top, one round): setup +22.3 ps at
  SS and hold +2.3 ps at FF after the VT stage (flow's reading), but a
  standalone reading of its final database at TT found 107 ps of clock
  slew at ``u_merge.delay_select_q[39]``'s clock pin and 50 pins of the
  clock network over 55 ps (t14: 59.0 ps at worst), since every clock leaf had been
  routed again. Not signed off.
- The first tries of s17 and t15, which kept the wires through the global
  route, stopped in ``estimate_parasitics -global_routing`` with RSZ-0074
  on a net whose old route reached one of its pins (shard ``_24100_``, top
  ``_25169_``).
- s18 (stopped): only the nets that the repair changed lost wire and guides.
  The router's parasitics of the other nets then came out far lighter
  than extracted (+142.8 ps of setup at SS, -14.8 ps of hold at FF in that
  reading, where the repair on the extraction had reached +15.4 ps).
- s19 and t16 (stopped): as s18, with the unchanged nets' extracted
  parasitics read back over the router's; s19 stopped in the repair with
  RSZ-0074 on ``_24100_``, a net that had kept its wire, and t16 was ended before its repair.
- A probe on s10's and t12's routes with only the clock nets' wires kept
  (265 and 454 nets) routed every other net globally (38,630 and 46,863)
  and estimated the parasitics without error, which is what the stage now
  does.

Results
-------

s20 (8 threads) and t17 (6 threads) ran the stage as committed with this
record, but for comments (the snapshots' scripts differ from the commit's
in comment lines only).

Shard s20. The ECO's first repair on the extraction (1 clock buffer
resized, 22 slow nets buffered midway, 125 buffers for slew, 73 for hold)
then the global route of 38,852 nets with 263 clock nets kept:

.. code-block:: text

   [INFO FLW-0162] 38853 signal nets routed again, 263 clock nets keep their route
   [INFO GRT-0014] Routed nets: 38852
   [INFO RSZ-0034] Found 43 slew violations.
   [INFO RSZ-0038] Inserted 71 buffers in 43 nets.
   [INFO RSZ-0032] Inserted 43 hold buffers.

The detailed route ended with 0 violations and no unrouted net. Extracted,
setup read -31.2 ps at SS ahead of the VT stage and +7.2 ps after it (132
cells to SLVT in two rounds), hold +6.6 ps at FF. ``signoff run --record``
(``-j 6``): **SIGNOFF PASS**, 27 checks passed, among them slack (+7.2 ps
setup at SS, +6.6 ps hold at FF, every mode), electrical (no pin over the
320 ps limit at any corner; worst 314.1 ps at SS at ``_49981_/B2``; s15:
8 pins, 373 ps), clocks (56.6 ps of clock slew at TT), IR (0.425% VDD,
0.364% VSS), DRC, LVS, parasitics, equivalence, coverage, mutants (29 of 30,
19 of 20) and gate-level simulation. Its first run failed electrical only
on the pending row for the s15 slews, under which nothing failed any more;
it was stopped, the row removed, and the run above is the second.

Top t17. The ECO split 7 clock nets with repeaters (32 buffers in all),
left the column net of ``u_shard4`` alone, and kept 440 clock nets' route;
the route was clean. After the VT stage (on s20's views): setup +17.3 ps
at SS, hold -14.9 ps at FF on a scan path into ``u_report.taken_last_q[5]``,
whose clock comes 401 ps late at the far end of a split leaf, and the VT
stage's hold round was undone (setup would fall to -41.7 ps). A standalone
reading of its final database found 57.6 ps of clock slew at TT at worst
(t15: 107 ps), but 62 pins of the top's own logic over 320 ps at SS, such
as ``_40850_/B1`` at 392 ps on net ``net12359``, whose wire is as long as
in t14 (98.1 um against 101.0 um); the cause is not read. That reading
uses the flow's own SPEF and is not sign-off's (it also reads 110 shard
pins over the limit on t14, which sign-off does not), but t14 has none of
the top's own pins there. t17 is not signed off.

Top t18: t14's final database, unchanged, with its GDS merged again with
s20's shard GDS (``9_gds`` alone), so that the top and the shard's passing
run share one shard layout.

``signoff run --record`` on t18 with s20 (``-j 8``, about 65 minutes):
**SIGNOFF OPEN**, 27 checks passed, among them levels (s20's run says
PASS), setup (+21.8 ps at SS), clocks (38 of 38; 59.0 ps of clock slew at
TT), constrained, IR (1.03% VDD, 1.01% VSS), DRC of the merged GDS (258
rules), LVS, gate-level simulation and power (716.6 mW). Open under their
rows:

.. code-block:: text

   fail hold/func/FF: -0.001581 ns (at least 0), lrn_rule[10] to
        u_dispatch.learn_rule_q[10]_reg/D; 8 of 21091 endpoints miss, by 0.007571 ns in all
   fail hold/scan_shift/FF: -0.000777 ns (at least 0), ...; 5 of 21093 endpoints miss
   fail slew/func/SS: 2 pins over; worst eco_clock_split_1019926/A 0.3282 ns (at most 0.32)

The project's own checks on t18 with s20: scan shift of all 36 chains, the
scan-input proof of both levels, both target checks (SLVT 4.7% and 3.9%),
the reset simulation and the MBIST simulation (80 macros, 3,202 cycles)
pass. Flat timing: setup -14.6 ps at SS (TNS -25.1 ps) from
``u_dispatch.bus_tag_q[7]`` into ``in_tag[7]`` of ``u_shard3`` and
``u_shard7`` (t14 with s15: -9.7 ps), hold +6.6 ps at FF. Clock check:
skew 161.0 ps, insertion 618.3 ps, ``u_shard4``'s pin 349.4 ps.

Not done: a second ECO round on t17, which would be the next step for a top
built by this stage; the reading of t17's slow pins; a check whether
reading the kept clock nets' SPEF drops the router's parasitics of the
other nets (the report right after it reads +140.1 ps of setup at SS on
s20).
