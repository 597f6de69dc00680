Top t30's sign-off and the leaf slew rule (t31)
================================================

Top t30
-------

t30 is ``make signoff`` of ``9fcfb5e`` in the clean clone that built s30,
from the top's floorplan on s30's views, at eight threads. The session
ended in its ECO stage; the next start of ``make signoff`` in the same
folder took the stages up to the detailed route from their stamps and ran
the ECO stage again from its start. The clone's ``signoff/pending`` had no
row for t27's slew miss, so that sign-off judged ``b14db44``.

.. list-table:: Stage times of t30, 8 threads
   :header-rows: 1

   * - stage
     - minutes
   * - floorplan to scan
     - 14
   * - clock tree
     - 13
   * - global route
     - 9
   * - detailed route
     - 47
   * - ECO, with its route (second start)
     - 70
   * - VT
     - 1
   * - fix, one route attempt
     - 40
   * - final, GDS, views
     - 10
   * - ``signoff run --record``
     - 74

``signoff run --record`` ended **SIGNOFF FAIL** with 28 checks passed and
clocks failed::

  FAIL  clocks       34 of 38 items passed, 2162 s
          fail slew/func/TT: 99.565 ps (at most 60), u_dispatch.grant_key_q[167]_reg/CLK; 34 of 9012 pins over

The other checks passed: slack in every mode and corner (setup +6.1 ps at
SS, hold +9.7 ps at FF), electrical (no pin over 320 ps, worst 295.6 ps
at ``_41921_/A2`` at SS, so ``b14db44`` mends t27's two pins), IR (1.036%
VDD, 1.017% VSS against 1.8%), DRC of the merged GDS (258 rules) and LVS,
goals (die 390,211 um2), mutants (28 of 30, 18 of 20), power 723.1 mW.
The 22 figures it recorded are in ``runs/signoff.csv`` (t27's before).
The report's clock skew figure, 98.7 ps, is the scan_shift mode's spread
on clk at SS, up to the lockup latch ``scan_lockup_35_247``; in func the
spread on clk is 61.3 ps at SS.

The project's own checks on t30 with s30 (``make signoff``) pass: the scan
shift simulation of all 36 chains, the scan-input proof, the targets
(SLVT 5.7%, aspect 1.388:1), the four-state reset simulation, the
gate-level MBIST simulation (80 macros through March C- in 3,202 core
cycles), flat timing in func (setup +1.0 ps at SS, hold +9.1 ps at FF;
t27 with s28 missed setup by 8.2 ps) and the flat clock check (insertion
536.8 ps against 595, skew 94.1 ps against 100, the AXI4-Lite tree 593.9
ps against 714). ``make flat-sta`` then read func alone; with the other
three modes added (``scripts/flat_sta.sh``), its eight sessions on t30
with s30 pass:

.. list-table:: Flat timing of t30 with s30, every mode
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
   * - func
     - +1.0 ps
     - +9.1 ps
   * - scan_shift
     - +1,543.7 ps
     - +7.5 ps
   * - scan_capture
     - +1,543.7 ps
     - +7.5 ps
   * - mbist
     - +1.0 ps
     - +9.1 ps

Every session annotated every driver (357,488 leaf cells). The flat skew
leaves 5.9 ps: the top's own flops start at 442.7 ps and the shard copies'
at 468.7 ps. In the flow's clock reports at SS, t30's tree at global route
is as t27's (first top flop 476.0 against 479.4 ps, shard pins 274.4
against 277.8 ps mean), and only its final database is earlier (447.9
against 480.3 ps; shard pins 259.2 against 277.7 ps). A probe reading
t30's first detailed route with the ECO's extraction puts the shard
tree's column buffer ``shard_clock_column17140`` at 246.3 ps against
260.6 ps in the global route's estimate, so the change comes with the
detailed route. In sign-off's SS extraction the shard tree's 12 trunk
nets (``shard_clock_trunk``, ``_repeater``, ``_branch`` and ``_column``)
carry 58.3 fF of coupling in t30 against 79.7 fF in t27 (111.3 against
114.7 fF to ground), which fits the shard pins' earlier arrival; the 52
region feed nets carry more in t30 (193.7 against 169.0 fF), and why the
top's own flops moved further than the shard copies' (first flop 37 ps
earlier against 15 ps) is not read. The earliest top flops are those of
``u_counters`` (204 flops): in sign-off's SS reading their mean is 425.1 ps
in t30 against 463.8 ps in t27, the other top modules' means 448 to 475
ps. A probe of their arrivals at SS puts the change in the detailed route
again: mean 481.5 ps at t30's global route (t27: 489.9 ps) and 453.7 ps in
its first route's extraction, where ``u_dispatch`` goes from 501.5 to
480.1 ps and ``u_merge`` from 508.2 to 504.7 ps. t31's global route reads
484.9 ps for them, as t30's did.

The leaf
--------

All 34 pins sit on one leaf, ``clknet_leaf_7_clock_region_column0_net17099``:
40 flops of ``u_dispatch`` and ``u_hash`` at the spine's west end, within 30.2
um of their buffer after the tree stage's reach rule had moved it to their
centre (41.1 um before), routed on 61 um of M2 and 28 um of M3. The
worst flop reads 20.3 ps at the buffer's output and 85.6 ps at its clock
pin, with 25.2 ps of delay on the wire between, in a probe that times the
final database at TT with sign-off's TT extraction (sign-off itself reads
99.6 ps there). The same probe on the first route's database with the
ECO's extraction reads 119.3 ps at SS; the ECO resized the leaf's BUFx8 to
BUFx12f, by its rule of one size a run; the larger driver shortens its own edge but not the
wire's, and the leaf ended at 99.6 ps. No other leaf went over: the next
were 58.1 ps (``clknet_leaf_0_clock_region_column0_net17099``, far flop
28.2 um) and 57.8 ps (``clknet_leaf_31_clock_region_west_1_net17100``, 8.1
um).

The leaf was visible before routing. A probe that times t30's finished
tree stage database with the leaves' wire at the RC of M2 and M3 (the tree
stage itself times clock nets at the RC of M6 and M7, the tree's layers)
and the one that reads its global route database gave:

.. list-table:: Worst flop of the leaves, estimates and sign-off
   :header-rows: 1

   * - leaf
     - tree stage, SS
     - global route, TT
     - sign-off, TT
   * - ``clknet_leaf_7_clock_region_column0_net17099``
     - 81.5 ps
     - 121.9 ps
     - 99.6 ps
   * - ``clknet_leaf_33_clock_region_column0_net17099``
     - 65.7 ps
     - 67.7 ps
     - 50.2 ps
   * - ``clknet_leaf_37_clock_region_column0_net17099``
     - 60.5 ps
     - 65.4 ps
     - 53.0 ps
   * - ``clknet_leaf_0_clock_region_column0_net17099``
     - 60.4 ps
     - 63.1 ps
     - 58.1 ps
   * - every other leaf
     - 55.7 ps or less
     - 58.2 ps or less
     - 57.8 ps or less

The estimate does not predict every leaf (``clknet_leaf_31_clock_region_west_1_net17100``
reads 42.4 ps at the tree stage and 57.8 ps at sign-off), but it picks out
the one that failed.

The mend
--------

The tree stage gets a leaf slew rule beside the reach rule
(``flow/cts.tcl``, leaf slew; ``1feacac``, ``2cdca49``, ``12059f3``): it
times the leaves with their wire at the RC of M2 and M3, and every leaf
whose worst flop reaches 60 ps at the slow corner is split along the
longer side of its flops' box into two groups of equal count, the second
buffer fed from the leaf buffer's own input net, so that no level is
added; the balancing that follows evens the arrivals. The top sets the
rule in ``flow/fcl_top.tcl``; the shard sets none. A first version made
groups that bring every flop within half its distance, which on t30's scan
database came to 3, 3, 5 and 7 groups for the four leaves of 40 flops,
since a split along one side leaves the other side's spread; two groups
halve each buffer's load with one buffer more a leaf.

On t30's scan database (a scratch tree stage at four threads, to see the
rule run) and in t31's own tree stage the rule split the same four leaves:

.. list-table:: Leaves split by the rule, t31's tree stage
   :header-rows: 1

   * - leaf
     - worst flop before (ps, SS)
     - far flop (um)
     - far flop after (um)
     - worst flop after (ps, SS)
   * - ``clknet_leaf_0_clock_region_column0_net17099``
     - 61.2
     - 28.2
     - 20.9
     - 41.9
   * - ``clknet_leaf_37_clock_region_column0_net17099``
     - 61.1
     - 27.3
     - 15.2
     - 34.1
   * - ``clknet_leaf_33_clock_region_column0_net17099``
     - 65.8
     - 33.1
     - 17.8
     - 39.3
   * - ``clknet_leaf_7_clock_region_column0_net17099``
     - 81.7
     - 30.4
     - 24.3
     - 47.0

The shard's tree stage with the changed file gives the same database byte
for byte (sha256 ``6db10738...``, the same as s30's), so the shard's later
stages keep their stamps.

The ECO's clock-slew rule is unchanged: it still resizes a leaf's driver
one size a run and splits only a leaf whose driver is the largest already,
which does not mend a leaf whose wire sets its edge. Changing it would
rerun the shard's ECO, whose rule resized one clock buffer in s30.

Top t31
-------

At t31's global route the estimate reads no leaf at 60 ps at TT (worst
58.6 ps on ``clknet_leaf_1_clock_region_west_1_net17100``, t30: 58.2 ps
there; the eight halves of the four split leaves 49.1 ps or less, where
t30 read 63.1 to 121.9 ps on the four), with 5 extra congestion iterations, setup -1.6 ps (TNS -2.6 ps) and
hold +10.0 ps in the flow's reading (t30: -4.3 ps and +10.0 ps).

t31 is ``make signoff`` in a second clean clone, from the top's floorplan
on s30's views, at eight threads. Its build folder started with s30's shard
folder and t30's synthesis (the same inputs), so the shard reran only its
tree stage (the same database) and its sign-off. The clone was at
``1feacac`` when the run started and at ``12059f3`` from the top's tree
stage on (the changes after ``1feacac`` touch only the tree stage's rule,
which no earlier stage reads). Its floorplan to scan stages gave the same
scan database as t30 byte for byte. Its ``signoff/pending`` leaves out the
clock slew row that main lists for t30, so that its sign-off judges the
mend.
