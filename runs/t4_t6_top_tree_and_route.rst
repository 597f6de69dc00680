Runs t4 to t6: the top's clock tree and its first global route
===============================================================

These runs took the top from placement to global routing on the shard views
of the s6 clock-tree database. None reached detailed routing. Each failed on
a cause of its own, and each fix went into the next run.

Run t4: scan enable timed at the core period
--------------------------------------------

With the scan stage now ahead of the tree, the top's ``5_scan`` read
-1,082 ps. Every worst path ran from ``test_se`` through the scan-enable
tree across the die:

.. code-block:: text

   374.80  374.80 v input external delay
   ...
    85.71 1894.89 v scan_enable_0_287/Y (BUFx6f_ASAP7_75t_L)
    14.43 1909.32 v u_merge.join_valid_q[0]_reg/SE (SDFHx2_ASAP7_75t_R)
                  -1082.01   slack (VIOLATED)

The tree's repair then started at -1,125 ps and was stopped. Every named mode
with the 937 ps clock holds ``test_se`` constant, and ``scan_shift`` times
these paths at 10 ns, so the flow's own reading now gives them about 10 ns.

Run t5: the multicycle path in launch periods
---------------------------------------------

The first form of that exception counted launch periods, which moved the
hold check on the AXI4-Lite registers about 8.4 ns late. Hold before repair
read -8,106 ps at FF and repair strung dozens of buffers on ``test_se`` into
``u_axil.r_data_q``. The exception now counts periods of each capture clock.
The run's tree also showed the first region feeds: the west column's regions
took taps near the shards and arrived 60 to 250 ps late.

Run t6: region feeds and global route
-------------------------------------

The region trees are now fed over repeated feeds from the tap that leaves
them earliest, and delay chains make up the rest. Stretches of 131 um took
81 ps against 46 ps for 90 um, so the 90 um segment stayed.

.. list-table::
   :header-rows: 1

   * - figure at ``6_cts``, SS
     - t5
     - t6
   * - shard clock pins
     - 453 to 463 ps
     - 434 ps
   * - top regions, mean arrival
     - 592 to 843 ps
     - 589 to 615 ps
   * - latest top flop
     - 846 ps
     - 651 ps
   * - setup after repair
     - -1,859 ps
     - +0.8 ps
   * - hold at FF after repair
     - -6,752 ps
     - -22.7 ps (TNS -130 ps)
   * - hold buffers
     - thousands
     - 107

Global routing then ran 50 extra iterations twice without removing the
overflow and was stopped. A one-iteration route of the same database showed
2,027 overflows, 1,150 of them horizontal, in three rows of tiles across the
north row of shards. Four nets made nearly all of them, each a two-pin net
between repair buffers that the placer had put in the channels between
shards (for example ``place12361`` at x = 18.8 um driving ``place12360`` at
x = 209.0 um, both at y = 460 um). Over a shard only M7 is open to the top,
and it runs north and south, so these nets had no path. 27 cells stood in the
channels in all.

For the next run the channels get placement blockages, and the clock port
moves to the north edge over the middle channel, which the plan allows when
the trunk misses. The trunk from the west edge reached the shard pins at
434 ps against the 330 ps budget.
