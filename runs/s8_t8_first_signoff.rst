Runs s8 and t8: the shard's first whole sign-off run, the top's north clock port
================================================================================

Shard, run s8
-------------

Run s7 routed the shard with no violation in 29 minutes. Its partial
sign-off run (stopped once the gate-level simulations had failed) showed
four kinds of miss: the RTL assertions fired from random starts, 164 pins
over the Liberty slew limit at SS, -34.8 ps of setup in ``u_kickout``, and
12 clock pins at 64 ps of slew at TT against 60 ps. Run s8 took the RTL with
the assertions waiting for a first reset (commit ``0bd70d5``), repair at
global route with 20% slew and 25 ps setup margins, and leaf clusters of 30
flops over 45 um instead of 40 over 60.

.. list-table::
   :header-rows: 1

   * - figure
     - s7
     - s8
   * - setup at SS, extracted (flow)
     - -34.8 ps
     - -13.4 ps
   * - setup at SS, sign-off
     - -34.8 ps, 28 endpoints
     - -13.4 ps, 5 endpoints
   * - hold at FF, sign-off
     - not read
     - +3.0 ps
   * - pins over the slew limit at SS
     - 164
     - 46
   * - clock pins over 60 ps at TT
     - 12
     - 0
   * - mean flop arrival and skew at SS (flow)
     - 219 ps, 51 ps
     - 246 ps, 88 ps
   * - hold buffers (tree stage, global route)
     - 1,513, 193
     - 1,430, 83
   * - detailed routing
     - 29 min, 0 violations
     - 42 min on 6 threads beside the top, 0 violations
   * - utilization
     - 52%
     - 52.1%

The smaller clusters cured the clock slew and cost skew. The whole sign-off
run of s8 (``signoff run signoff/fcl_shard.toml -j 8 --record``, 18 minutes)
ended:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 0.62129 % (at most 0.6), 4.35 mV at clkbuf_leaf_72_clk (134.244, 47.52)
   FAIL  slack        70 of 72 items passed
         fail setup/func/SS: -0.013375 ns (at least 0), u_kickout.steps[0]_reg/QN to u_kickout.new_slot[252]_reg/D
   FAIL  electrical   13 of 25 items passed
         fail slew/func/SS: 46 pins over; worst _49623_/B 0.4564 ns (at most 0.32)
   SIGNOFF FAIL fcl_shard (not signed off): 23 passed; failed: mutants, ir, slack, electrical

Every other check passed, among them gatesim (24 of 24), lvs, drc, equiv,
rtl, crossings, clocks, constrained and sdc. The mutants draw of the shard
caught 25 of 30 over all modules, one short of the bar. The four misses are
listed in ``signoff/pending``. The slew and setup misses are left for an ECO
on the routed database, which has not been written yet.

Top, run t8
-----------

The channels between shards now carry placement blockages, with the taps
inside them removed, and clk stands on the north edge. The congestion
estimate at placement took 59 s and 4 extra iterations, against 6 min 53 s
and 27 before. The first tree stage failed once more: feeds from taps on the
north trunk ran over the north row of shards and three feed repeaters could
not be legalized. Taps off the spine are now passed over.

.. list-table::
   :header-rows: 1

   * - figure at ``6_cts``, SS
     - t6 (west port)
     - t8 (north port)
   * - shard clock pins
     - 430 to 434 ps
     - 360 to 366 ps
   * - top flops, first to last
     - 575 to 647 ps
     - 545 to 598 ps
   * - skew over the top's flops
     - 71.8 ps
     - 53.7 ps
   * - setup after repair
     - +0.8 ps
     - -514 ps
   * - hold at FF after repair
     - -22.7 ps
     - +9.2 ps

The shard pins are still 30 to 36 ps over their 330 ps budget. The flat
insertion and skew over both levels have to be read by the clock tree check
on final netlists, which has not run on the top yet. The setup miss is a scan input: ``test_si[31]`` crosses the
die to ``u_shard7`` in func mode, and one repair buffer that the legalizer
moved away from a blocked channel drives 67 fF over 444 ps.

Global routing of t8 took 2 min 26 s with no overflow. On global-route
parasitics the shard pins arrive at 277 to 280 ps and the top's flops at 439
to 530 ps at SS, and setup reads -676.7 ps on the same scan input paths,
which repair at global route did not mend. Detailed routing was stopped after
six minutes, with 40 of the machine's 47 GB in use beside the shard's ECO
route, so the top has no routed database yet.

ECO on the routed shard
-----------------------

A first ECO stage (``flow/eco.tcl``, ``make eco``) read the routed s8
database with extracted parasitics, whose slack matched the sign-off run
(-13.4 ps at SS, +3.0 ps at FF). Repair inserted 40 buffers for slew and 65
for hold, and the wires of the 438 nets on new, moved or resized cells were
taken off. The incremental detailed route then reported 2,150,889 violations
at the end of its first iteration and was stopped. Its shape counts on M2 to
M6 were those of an unrouted shard, so the router did not take the existing
wires as routed. The cause was not found in this run. The stage stays outside
the default chain, and the final database is the one without the ECO.
