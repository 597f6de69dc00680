Runs t19, t19v, t20 and s21: the ECO's second repair on the router's estimate, and slew by flavour
=================================================================================================

Each top run below took the ECO stage from a snapshot of the working tree
copied before the run, with ``make -o`` for the unchanged earlier stages,
from t12's route (``8_route``) on the views and GDS of the shard's run s20.
The shard run s21 took s10's route. Runs named "stopped" were ended by hand
and left nothing in use.

What t17 left open, and why
---------------------------

- The ECO's second repair, on the guides of its new global route, saw no
  wire on any data net. The stage estimated every net's parasitics from the
  guides and then read back the extracted SPEF of the clock nets that kept
  their route. ``runs/probes/spef_read.tcl`` on s20's ``8_eco.odb`` with
  the ECO's extraction ``8_eco_before.spef`` shows that reading a SPEF
  removes the estimate of every net that it does not name, and that an
  estimate made after a SPEF replaces it:

  .. code-block:: text

     estimate: net9816 wire capacitance 9.4830 fF
     estimate: clknet_leaf_0_clk wire capacitance 6.5329-6.5329 fF
     estimate, then SPEF of one net: net9816 wire capacitance 0.0000 fF
     estimate, then SPEF of one net: clknet_leaf_0_clk wire capacitance 5.0669-5.0669 fF
     whole SPEF, then SPEF of one net: net9816 wire capacitance 0.0000 fF
     SPEF, then estimate: clknet_leaf_0_clk wire capacitance 6.5329-6.5329 fF

  This is the +140.1 ps of setup that s20's report read right after the
  SPEF. The repair so timed data nets and the new clock nets of the split
  leaves without wires.
- t17's pins over 320 ps: ``report_check_types -max_slew -violators`` on
  its final database at SS with the flow's SPEF lists 55 pins (the record
  of t17 gave 62, from another reading), on two nets, both driven by
  placement buffers near the west edge: ``net12359`` (``place12360``, an LVT BUFx10, 79 sinks in
  a box of 16 by 10 um), up to 364.5 ps at ``_40851_/B1``, and
  ``net12250`` (``place12251``, an LVT BUFx6f, 73 sinks), up to 339.3 ps.
  That the blind repair above left them fits, but is not shown.

Changes
-------

- ``792e3f6``: the second repair times every net, the kept clock nets
  too, by ``estimate_parasitics -global_routing``; the SPEF read and its
  procedure ``spef_only`` go.
- ``5df8236``: the VT stage, ahead of its setup rounds, gives the driver of
  each net with a standard-cell pin over 315 ps (5 ps under sign-off's
  limit) the SLVT flavour, in one round that is undone where setup at SS or
  hold at FF would fall below zero.

Results
-------

t19 (8 threads), the ECO of ``792e3f6``, one round. The hold session put
98 buffers on port paths in scan_capture; the first repair on the
extraction (setup +9.8 ps, hold +0.7 ps at FF) resized 4 clock buffers,
split 7 clock leaves with 32 buffers, put 10 buffers on slow nets and 128
hold buffers. The global route then routed 47,150 nets with 440 clock nets
kept, and on its estimate the timer read far worse than on the
extraction:

.. code-block:: text

   corner   check      worst (ps)     TNS (ps)
   slow     setup          -104.0       -258.6
   slow     hold           -136.0      -3837.0
   fast     hold           -107.9      -3628.6

Which paths read so is not known (the stage reports only the corners'
worst slacks). The second repair then inserted 3 buffers for slew, resized
58 cells for setup and inserted 664 hold buffers on 183 endpoints, and read
-4.4 ps of setup and +10.1 ps of hold at FF on the estimate. The detailed
route ended with 0 violations (16,575 after the first iteration) and no
unrouted net. Extracted: setup -13.6 ps at SS, hold +6.4 ps at FF; the VT
stage of ``792e3f6`` took 9 cells to SLVT, setup +5.4 ps. A standalone
reading of its final database (the flow's SPEF, the SDC read first as the
flow then did) found, in func mode, hold +6.4 ps at FF (scan modes +1.2
ps), 6 pins of the top's own logic over 320 ps at SS or FF, all sinks of
``net12376`` (an LVT BUFx5 with 34 sinks), up to 324.9 ps, and 62.2 ps of
clock slew at TT at
``u_merge.delay_select_q[39]``'s clock pin. Not signed off.

t19v: t19's route, with the VT and final stages of ``5df8236``:

.. code-block:: text

   [INFO FLW-0187] 8 pins over 315.0 ps, 1 drivers to SLVT
   [INFO FLW-0179] 2 pins over 315.0 ps after the swaps: _41698_/A 315.1, _41923_/A1 315.2
   [INFO FLW-0180] round 0: 9 cells to SLVT, setup 5.4 ps at SS, hold 6.4 ps at FF

The standalone reading found no pin of the top's own logic over 320 ps and
the same clock slew of 62.2 ps at TT. That pin is one of the 7 sinks of
``clknet_4_4_0_clock_region_column2_net16221``, driven by a BUFx12f (the
largest of the tree's list), its sinks 108 um apart in one row. It read
53.0 ps at SS on t12's route, where the ECO decides which leaves to resize
or split (at 64 ps or more at SS), and 65.4 ps at SS after the ECO's new
route; on such a wire-bound leaf TT reads only 3 ps under SS, so the TT
limit of 60 ps is nearly the SS figure. The ECO's choice on the old route
cannot foresee the new route's 12 ps.

``signoff run --record`` on t19v with s20 (``-j 8``, 55 minutes):
**SIGNOFF FAIL**, 26 checks passed (among them routing, DRC of the merged
GDS, LVS, IR at 1.03% VDD and 1.01% VSS, power 716.6 mW, constrained,
crossings, gate-level simulation and levels). Clocks is open under its
row (62.165 ps at TT). Two checks failed that the flow's own readings had
not shown:

.. code-block:: text

   fail hold/func/FF: -0.00844 ns (at least 0), ing1_tdata[15] to u_parser_eth.later[47]_reg/D;
        7 of 21091 endpoints miss, by 0.03064 ns in all
   fail hold/scan_shift/FF: -0.012721 ns (at least 0), s_axil_wdata[1] to u_axil.w_value_q[1]_reg/D;
        12 of 21093 endpoints miss, by 0.05829 ns in all
   fail capacitance/func/SS: 3 pins over; worst input998/Y 197.2 fF (at most 184.3),
        input1017/Y 194.2 fF (at most 184.3)

- Hold on port paths. The SDC counts port delays from the register
  nearest the mean clock arrival, which sign-off's at_mean_arrival measures when
  the SDC is read; sign-off reads its SPEF first, every stage of the flow
  read the SDC first and so measured without wires. Sign-off took
  ``u_dispatch.bus_key_q[236]`` as reference, whose clock comes 50 ps
  before ``u_parser_eth.later[47]``'s at FF. A reading of t19v's final
  database with the SDC read after the SPEF gives -14.0 ps in scan_capture
  at ``u_axil.w_value_q[1]`` and -8.5 ps at ``u_parser_eth.later[47]``,
  near sign-off's -12.7 and -8.4 ps; with the SDC first, the flow had
  read +1.2 ps and +6.4 ps.
- Capacitance. ``input998`` and ``input1017`` drive the scan inputs of
  ``u_shard2`` and ``u_shard7`` from the west edge with no buffer on the
  way, as in t17 and t18 (whose nets read under the limit, t17's
  ``net1016`` at 183.5 fF); the ECO's new route took them over it.

The project's own checks on t19v with s20 (``make`` targets run one by
one): scan shift of all 36 chains, the scan-input proof, the target check
of the top, the reset simulation and the MBIST simulation (80 macros,
3,202 cycles) pass. Flat timing fails setup by 3.4 ps at SS (t18: 14.6
ps) on a path from ``s_axil_aresetn``, hold passes (+6.4 ps). The clock
check fails skew (134.2 ps, 454.1 to 588.3 ps, against 100; t18: 161.0)
and passes insertion (588.3 ps against 595; t18: 618.3), with every shard
clock pin within its 330 ps (295.0 to 316.5 ps) and 91.9 ps of skew inside
each shard copy.

t20 (6 threads): a second ECO round (``8_eco2``) on t19's route, with the
VT stage of ``5df8236``. The first repair split and resized again and put
buffers on ``_03823_``, ``net12376`` and ``net12250``; the estimate after
the global route read setup -12.8 ps and hold +0.4 ps at FF this time, and
the second repair inserted 13 hold buffers. The route was clean. Extracted:
setup +3.5 ps, and after the VT stage +14.1 ps at SS, hold +6.0 ps at FF,
but 32 pins over 315 ps, 29 after the one swap the VT stage could make,
up to 357.0 ps, on the same pins as in t17 (``_40850_/B1`` and its
neighbours). Its clock slew was not read. Not kept: t19v is the better
top, and no level takes a second round (``ECO2_LEVELS`` stays empty).

Tries that were not kept
------------------------

- A last repair on the routed database that routes only what it changes
  (a stage ``8_fix`` after the ECO, never committed; rows t17f and t19f): extraction,
  ``repair_design`` and ``repair_timing -hold`` with ``global_route
  -start_incremental``, legalization of the changed cells, the wires of
  the changed nets destroyed, ``global_route -end_incremental``, then
  ``detailed_route``. On t17's ECO route the repair changed 21 nets (6
  buffers for slew, 5 for hold), and the router, with every other net's
  wire and guide kept, read 592,674 violations at 10% of its first
  iteration and 1,283,790 at 40% (stopped, 24 GB). On t19's route, with the
  guides of the unchanged nets cleared so that only 837 guides were read,
  it read 597,968 violations at 10% and 677,359 at 20% (stopped; the full
  route of t19 read 2,214 at 10%). This router does not route a few nets
  among kept wires here.

t21: the SDC after the SPEF, and a capacitance margin
-----------------------------------------------------

``ba9a4a7`` reads the SDC after the SPEF in the ECO, its hold sessions and
the VT and final stages, and gives the ECO's ``repair_design`` a
capacitance margin of 20%. A reading of t19v's final database with the SDC
read after the SPEF gives -14.0 ps in scan_capture at
``u_axil.w_value_q[1]`` and -8.5 ps at ``u_parser_eth.later[47]``, near
sign-off's -12.7 and -8.4 ps, which is what showed the cause.

t21 (7 threads) is the ECO and VT stage of ``ba9a4a7`` on t12's route.
The hold session now found 50 port paths under its 10 ps margin in
scan_capture (t19: 32) and put 123 buffers on them; the first repair found
7 capacitance violations and buffered them. The global route's estimate
read as in t19 (setup -90.1 ps, hold -136.0 ps at SS and -107.9 ps at
FF), and the second repair inserted 649 hold buffers. The route was clean
(16,792 violations after the first iteration, 0 at the end). Extracted:
setup +3.2 ps at SS, hold -2.3 ps at FF; the VT stage took 2 drivers to
SLVT for slew, 18 cells for setup and 1 back to RVT for hold: setup +9.1
ps, hold +0.4 ps at FF. It left 62 pins over 315 ps, 41 over 320 ps, up
to 374.4 ps: the sinks of ``net12359`` as in t17 and t20, and of a second
net (``_49031_/B1`` and its neighbours, up to 324.3 ps). A reading with
the SDC after the SPEF found hold -8.9 ps at FF in scan_capture at
``u_axil.w_value_q[1]`` (s_axil_wdata[1]), no capacitance violation, and
no register clock pin at or over 57 ps at TT.

``signoff run --record`` on t21 with s20 (``-j 8``, 55 minutes):
**SIGNOFF OPEN**, 27 checks passed, among them levels (s20's run says
PASS), setup (+9.1 ps at SS), hold in func and mbist (+0.97 ps at FF, on
the port path from ``ing1_tdata[15]`` that missed by 8.4 ps in t19v),
clocks (38 of 38, 55.4 ps of clock slew at TT), capacitance (worst
176.7 fF against 184.3), constrained, IR (1.06% VDD, 1.01% VSS), routing,
DRC of the merged GDS (258 rules), LVS, gate-level simulation, mutants
(26 of 30, 18 of 20), coverage and power (716.7 mW). Open under their rows:

.. code-block:: text

   fail hold/scan_shift/FF: -0.008077 ns (at least 0), s_axil_wdata[1] to u_axil.w_value_q[1]_reg/D;
        1 of 21093 endpoints miss
   fail slew/func/FF: 41 pins over; worst _40851_/B1 0.3744 ns (at most 0.32)
   fail slew/func/SS: 25 pins over; worst _40851_/B1 0.343 ns (at most 0.32)

The slews that the VT stage reads are the larger of SS and FF, and here FF
reads higher. The project's own checks on t21 with s20: scan shift of all
36 chains, the scan-input proof, the target check (SLVT 3.9%, aspect
1.388:1, chains of 2,220 and 2,221 flops), the reset simulation and the
MBIST simulation (80 macros, 3,202 cycles) pass, and so does flat timing
(setup +5.0 ps at SS, hold +6.6 ps at FF, every driver annotated). The
clock check fails skew (134.9 ps, 446.1 to 580.9 ps, against 100) and
passes insertion (580.9 ps against 595), every shard clock pin within its
330 ps (299.6 to 309.3 ps).

The shard with this commit: s21
-------------------------------

s21 (5 threads) took the ECO of ``792e3f6`` on s10's route, so that the
shard's result with the new second repair would be known. It was stopped
in its detailed route once ``ba9a4a7`` changed the stage again, and no
shard run has been made with this commit's flow. The tops above sit on
s20's views and GDS, which stay the shard's signed-off run.
