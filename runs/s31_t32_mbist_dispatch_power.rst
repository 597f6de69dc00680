MBIST request end, stale status, one-shard dispatch and the power window
========================================================================

Three RTL defects were found by directed tests at the block's ports on
``8b84e90``, and sign-off took power over the whole workload run. This round
mends all four and starts both levels' layouts again in one ``make
signoff`` in a clean clone on a new machine: s31, the shard, is signed off,
and t32, the top, had reached its tree stage when this record was written.

The defects
-----------

A memory test request that ended before its test started left the table
as it was. ``fcl_mbist_ctrl`` dropped ``request_q`` with the start bit while
``run_q`` had never risen, so no shard saw ``mbist_run``, and a shard clears
only after a running test or ``rst_n``. The control now keeps the ports
closed for such a request until the block is idle and then raises
``mbist_run`` for one cycle, so every shard starts and at once stops its test
and clears its table.

The done flags of a finished test stayed visible from a new request until
the shards started, which waits on the report port without bound. The
control now marks the flags stale from the request until three cycles after
a rising edge of ``mbist_run``, and the top reads the done flags as 0 while
they are stale. The TAP already shows a shard's fail flags only behind its
synchronized done flag, so they are hidden too. The stale flag gates the
done synchronizers' inputs and is named as their gate in the crossing entry.

With both ports' headers in one shard, port 1 fell to 4.04 to 4.13 cycles a
header. Dispatch passed its priority round robin over the two ports and
learn, so a learn command could take the cycle in which that shard's next
lookup was due, and the same-shard rule let no lookup use the cycle after.
The ports now take turns, and a learn command waits for a cycle without a
lookup request, going first once it has been passed over. It then takes the
cycle that the same-shard rule closes to the busy shard.

The first form of the new grant logic gave ``u_dispatch`` 4,947 cells
against 4,375 before, because the key mux's port select waited on the learn
term. With the port select taken from the port rule alone (``a8292a6``) it
synthesizes to 4,355.

.. list-table:: The new bench checks on the old and new RTL
   :header-rows: 1

   * - check (run)
     - ``8b84e90``
     - new RTL
   * - request ended by a DR scan (mbist)
     - ports open 9 cycles after the request ended, stored flows HIT,
       status ``...08ff``
     - ports closed through the clear, every flow MISS, status 0
   * - request ended by ``tap_trst_n`` (mbist)
     - ports open after 49 cycles, flows HIT
     - passes
   * - request ended by a TMS reset (mbist)
     - ports open after 195 cycles, flows HIT
     - passes
   * - second request with credits held (mbist)
     - done flags ``11111111`` while the block waits
     - status 0 until the new test ends
   * - one-shard phase (workload)
     - port 1 at 4.078 cycles a header, run at 4.040, BENCH FAIL
     - 4.000 on both ports, 500 inserts in 8,000 cycles

The old RTL's mbist run stops at the bench's tenth error, in the first way,
so the second and third ways and the stale-status test were run on private
copies of the bench with the earlier parts left out.

The power window
----------------

Both sign-off configurations now give ``[power]`` the window from the
workload run's ``workload_start_ns`` to ``workload_end_ns``, its two
full-rate phases, instead of the whole run with its reset, clearing sweep,
register writes and fill.

Shard s31
---------

The shard's RTL and flow are those of s30, but its folder was lost with the
machine that built it, so s31 is ``make signoff`` of ``cb33c9a`` in a clean
clone on a new machine, eight threads. The new machine's Yosys gives one
more non-buffer cell (28,662 against 28,661, 31,308 cells in all in both),
and the tree stage mirrors 14,722 cells against s30's 14,721, so s31 is a
layout of its own and not a copy of s30.

Every stage took longer than s30's on the earlier machine, the routes most.
The shard's detailed route and its CI run overlapped for 28 minutes, and
the ECO stage, which routes the whole shard again, ran alone.

.. list-table:: Stage times, eight threads
   :header-rows: 1

   * - stage
     - s30 (minutes)
     - s31 (minutes)
   * - synthesis to placement, scan
     - 7
     - 19
   * - clock tree
     - 4
     - 9
   * - global route
     - 11
     - 13
   * - detailed route
     - 31.5
     - 79
   * - ECO, with its route
     - 36.5
     - 101
   * - VT
     - 1
     - 1.5
   * - fix, with its route
     - 28
     - 62
   * - final, GDS, views
     - 3.5
     - 7

The flow's own readings along the way (SS setup and FF hold, ps):

.. list-table::
   :header-rows: 1

   * - point
     - setup
     - hold
   * - global route, repaired
     - +20.9
     - +9.9
   * - detailed route, before the ECO repair
     - -17.4
     - -5.7
   * - before the VT stage
     - -29.9
     - +8.2
   * - after the VT stage
     - +9.1
     - +8.2
   * - final
     - +2.0
     - +10.0

The fix stage changed 32 nets in scan_shift, 129 in mbist and 2 in func,
and routed 162 nets again with no violation.

The ECO stage's own log (``8_eco.log``) was cut short at 20:56, when a
second ``make`` of the same folder, started by mistake, opened it for
writing and was stopped within a minute; the ECO session went on and its
reports and database are whole.

``signoff run --record`` of s31 took 1,902 s beside t32's first stages and
gave **SIGNOFF PASS**, 28 checks passed:

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - s30 (RTL of ``9fcfb5e``, whole workload run)
     - s31 (``cb33c9a``, full-rate window)
   * - setup at SS, hold at FF
     - +1.1 ps, +9.8 ps
     - +8.9 ps, +10.0 ps
   * - worst slew at SS
     - 315.7 ps
     - 310.3 ps
   * - clock slew at TT, port skew
     - 54.4 ps, 23.2 ps
     - 55.3 ps, 24.2 ps
   * - power
     - 86.06 mW
     - 89.94 mW
   * - IR drop VDD, VSS
     - 0.483%, 0.444%
     - 0.472%, 0.436%
   * - wire
     - 626,669 um
     - 628,765 um

Power rose by 4.5% with the window, which leaves out the reset, the clearing
sweep, the register writes and the fill, and holds the one-shard phase, in
which shard 0 takes every lookup. The IR drop fell a little all the same,
at a worst point on the clock root's buffer (``clkbuf_0_clk``), so s31's
own placement counts for more here than the 4.5%; s30's worst point was
not read. The window was 5,747 to 13,243 ns of the run's 13,300.8 ns.

Top t32
-------

t32 is the top's part of the same ``make signoff``, on s31's views. The
stages up to the tree stage ran there at eight threads (floorplan to scan
24 minutes, tree stage 28, beside s31's sign-off run). The make was stopped
at the session's end in the global route stage, and in the next session the
top's flow was started again from that stage at twelve threads, alone on
the machine (``make LEVEL=fcl_top THREADS=12 final gds views`` in the same
clone; the stamps kept every stage before it).

Its global route stage took 124 minutes and ended without a database:

- The first route needed all 50 extra congestion rounds (30.5 minutes,
  t30: 5) and dropped the tree builder's spacing rule from
  ``clknet_0_clock_region_column3_net17625``, the root net of the column 3
  region's tree (GRT-0273), to end with no overflow.
- Setup at SS before repair was -162.8 ps (TNS -55.2 ns; t30 -106.6 ps,
  TNS -18.1 ns), hold -75.1 ps at SS and -36.4 ps at FF.
- The slew repair put 142 buffers on 89 nets, and the incremental route
  after it took about 75 minutes. The incremental route after the timing
  repair then stopped with GRT-0232 on one gcell at (681.15, 263.91) um,
  202 tracks used against 18, by ``_04045_``, ``_07672_`` and that root
  net, at the pin of the region tree's buffer
  ``clkbuf_1_1_0_clock_region_column3_net17625``. t29 had stopped on the
  same gcell.

A probe of t32's tree database (a first route with no extra rounds, the
stage's layer adjustments, two threads) read 1,432 gcell edges over their
capacity and 51,784 tracks of overflow in all. 171 edges were over by
more than 60 tracks, each with 200 to 209 tracks used against a capacity
of 14 to 22, and every one of them is crossed by one of the 30 nets to
which the tree builder had given its spacing rule (``CTS_NDR_0`` to
``CTS_NDR_9``: the region trees' root nets and nets of the AXI4-Lite and
TAP trees). With those rules taken off, the same route read 1,227 edges
over, 20,644 in all, and none over by more than 60 (the most was 60); with only the column 3
root's rule taken off, 13 of the 171 edges were gone and the rest stayed.
Of the 20,644 left, 96% is horizontal overflow in the spine, y 240 to 280
um and x 300 to 700 um, where the request buses run to the shard pairs.
So the rule, not the placement, made the 200-track gcells. The probe is
``runs/probes/tree_rule_congestion.tcl``; t32's tree database was replaced
by t33's, on which (no rules) it reads 1,227 edges over and 20,645 tracks. ``c483eff`` builds the top's trees with
``-apply_ndr none``; the shard's command is unchanged.

The changed tree stage file reruns the shard's tree stage too. At eight
threads, with the same command, it gave a database that differs from
s31's in one flop's orientation (``u_pending.entry[1346]_reg``, FN against
N), so the tree stage does not repeat exactly on this machine even at one
thread count. s31's tree database was put back, so that the shard's later
stages, its views and its sign-off stand as s31's; the database of the
rerun is kept outside the build folder.

Top t33
-------

t33 is the top's flow of ``c483eff`` from t32's scan database (the stages
before the tree stage are t32's), at twelve threads.

.. list-table:: t33's stages, twelve threads
   :header-rows: 1

   * - stage
     - minutes
     - reading at SS (setup) and FF (hold)
   * - tree stage
     - 24
     - setup -126.1 ps (TNS -36.0 ns), hold +9.1 ps, as t32's tree stage
   * - global route
     - 14 (first route 1, two extra rounds, no overflow)
     - before repair: setup -161.3 ps (TNS -65.4 ns), hold -74.6 ps at SS;
       after: setup -75.1 ps (TNS -2.1 ns), hold +13.3 ps at SS and +9.4 ps
       at FF
   * - detailed route
     - 32 (the router 28.5), no violation
     - not read
   * - 8_ports (``e9a214e``)
     - 1
     - one OR4 moved, seven buffers removed (below)
   * - ECO, with its route
     - 50, no violation
     - on the route's extraction: setup -36.3 ps (the six nets that 8_ports
       changed carry no wire there), hold -2.0 ps; on the new guides before
       its second repair -317.5 ps (TNS -251.6 ns), after it -13.9 ps (one
       endpoint), hold +17.9 ps at SS and +10.1 ps at FF
   * - VT
     - 3
     - before: setup -22.3 ps (TNS -145.8 ps), hold -1.4 ps; 136 cells to
       SLVT, one to RVT; after: setup +5.3 ps, hold +1.0 ps
   * - fix, mode sessions
     - 17
     - scan_shift 71 new cells, scan_capture 25, mbist 13, func 9; after
       them every mode reads hold +10.0 ps at FF, and setup +5.3 ps at SS
       in func and mbist; 214 nets to route again

Every path at the global route stage's worst slack runs from the core reset
synchronizer's second flop (``u_core_reset_sync.stage2_q_reg``, at (87.0,
266.8) um) to ``lrn_ready`` (-75.1 ps), ``ing0_tready`` (-69.7 ps) and
``ing1_tready``. ``ports_open`` (``core_rst_n & table_ready_q &
~mbist_close``) synthesized to one OR4 that the placer set at (309.6,
263.5) um, beside ``table_ready_q`` and ``fcl_mbist_ctrl``'s flops, while
its only loads are the three ready gates at x 8.7 to 19.7 um on the west
edge. The reset path therefore ran 220 um east through three buffers and
300 um back through seven. No repair moves a gate, and the detour was there
before the repair as well, so ``e9a214e`` adds a stage to the top, 8_ports,
between the detailed route and the ECO: for the ready ports, it moves a
gate that lies more than 100 um from the gates it drives through buffers
to those gates, removes the buffers between, takes an input that it
reached through buffers from the net ahead of them, and clears the wires
of the nets that change; the ECO, which routes every signal net again,
repairs and routes them. On t33's global route database it moved that OR4
alone (seven buffers removed, the reset input taken from the
synchronizer's gate), and with the slew repair alone the placement
estimate at the three ports went from -145.6, -138.4 and -141.6 ps to
+12.5, +36.1 and -26.8 ps. t33's make was stopped when its route ended and
its ECO began, and started again on ``e9a214e``; 8_ports then moved the same
OR4 in t33's routed database. The ECO also put 175 hold buffers on port
paths in scan_capture (100 nets cut), resized one clock buffer for clock
slew and buffered nine nets slowed by their wire. On the ECO's database
with the VT stage's extraction (before its swaps; probe
``runs/probes/ready_ports_sta.tcl``), setup at SS was +84.7 ps at
``ing0_tready``, +95.6 ps at ``ing1_tready`` and +50.1 ps at ``lrn_ready``,
whose worst path now starts at ``u_mbist_ctrl.request_q_reg`` and reaches
the moved OR4, now an OR4x2, through three repeaters. The opening comment
of ``flow/ports.tcl`` says that the paths without the detour have about
100 ps to spare, an estimate written before this reading; it is left as
it is, since any change to the file reruns the top from 8_ports.

The fix stage's route, the final stage, the views and t33's sign-off were
running when this record was written.

At twelve threads on this machine the top's stages took less than t30's
at eight on the earlier one (detailed route 32 minutes against 47, the ECO
50 against 70), where the shard's had taken 2.4 times s30's at eight.
