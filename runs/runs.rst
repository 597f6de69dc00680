Runs
====

Every flow run of either level, in order. Timing is at SS with ideal clocks
until the clock tree exists, read from the stage's own report. The runs up to
``s4`` and ``t1`` were made on working trees between the commits named, while
the RTL was still being written, so their netlists are not exactly those of a
commit.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - source
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - utilization
   * - s1
     - shard
     - before ``44bd1af``
     - ``5_place``
     - -5,212
     - -222.9
     - not run
     - 0
     - not run
     - 56,649
     - 57.5%
   * - s2
     - shard
     - before ``44bd1af``
     - ``5_place``
     - -196
     - -99.5
     - not run
     - 0
     - not run
     - 51,593
     - 46.1%
   * - s3
     - shard
     - ``e911c78``
     - ``5_place``
     - -116
     - -37.3
     - not run
     - 0
     - not run
     - 43,676
     - 47.8%
   * - s4
     - shard
     - ``392a6b8``
     - ``1_synth``
     - not run
     - not run
     - not run
     - not run
     - not run
     - 30,844
     - not run
   * - t1
     - top
     - ``e911c78``
     - ``5_place``
     - -595
     - -17.0
     - not run
     - 0
     - not run
     - 38,173
     - not judged
   * - s5
     - shard
     - ``00d3b16``
     - ``5_place``
     - met
     - 0
     - not run
     - 0
     - not run
     - 31,258
     - 50%
   * - s6
     - shard
     - ``00d3b16``
     - ``6_cts``
     - +16.9
     - 0
     - +26.6 SS, +7.2 FF
     - not run
     - not run
     - 31,258
     - 50%
   * - t2
     - top
     - ``00d3b16``
     - ``5_place``
     - -58.6
     - -1.5
     - not run
     - 0
     - not run
     - 38,561
     - not judged
   * - t3
     - top
     - ``00d3b16``, a second placement in its own folder
     - ``5_place``
     - -12.4
     - -0.016
     - not run
     - 0
     - not run
     - 38,561
     - not judged
   * - s7
     - shard
     - working tree of ``64d0d61``
     - ``9_final``
     - -34.8
     - -0.36
     - +18.5 SS, +4.6 FF
     - 0
     - 0 (router)
     - 31,280
     - 52%
   * - t4
     - top
     - working tree of ``64d0d61``, shard views of s6
     - ``6_cts``, stopped in repair
     - -1,125
     - not read
     - not read
     - not run
     - not run
     - 38,611
     - not judged
   * - t5
     - top
     - working tree of ``64d0d61``, shard views of s6
     - ``6_cts``, stopped at global route
     - -1,859
     - -81.2
     - -6,752 FF
     - not read
     - not run
     - 38,611
     - not judged
   * - t6
     - top
     - working tree of ``64d0d61``, shard views of s6
     - ``7_groute``, stopped
     - +0.8 at ``6_cts``
     - 0
     - -22.7 FF at ``6_cts``
     - 2,027 after one iteration
     - not run
     - 38,611
     - not judged
   * - s8
     - shard
     - ``0bd70d5`` with the flow of ``2eb5edc``
     - ``9_final``, ``signoff run``
     - -13.4
     - -0.021
     - +22.3 SS, +3.0 FF
     - 0
     - 0 (router)
     - 31,308
     - 52.1%
   * - t8
     - top
     - ``0bd70d5`` with the flow of ``2eb5edc`` and later, shard views of s7 and s8
     - ``7_groute``; detailed routing stopped after 6 min to free memory
     - -676.7
     - -3.75
     - +11.1 SS, +9.9 FF
     - 0
     - not run
     - 38,463
     - not judged
   * - t7
     - top
     - working tree of ``0bd70d5``, shard views of s7, own folder
     - stopped during placement, superseded by t8
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
     - not judged
   * - s8e
     - shard
     - ECO of the s8 database, working tree of ``84b20f0``
     - ``8_eco`` detailed route, stopped
     - -13.4 before repair
     - -0.021 before repair
     - +3.0 FF before repair
     - not read
     - 2,150,889 after the first iteration
     - 31,308
     - not judged
   * - t9
     - top
     - ``8bf611f`` from the scanned database of t8, shard views of s8
     - ``9_final``, GDS, ``signoff run``
     - -16.1
     - -0.077
     - +0.9 FF
     - 0
     - 0 (router)
     - 46,474 routed
     - not judged
   * - s9e
     - shard
     - ECO of the s8 database, ``28a68ff``
     - ``9_final``
     - -177.5
     - -1.74
     - -5.4 FF
     - 0
     - 0 (router)
     - 31,308
     - not judged
   * - s9f
     - shard
     - ECO of the s8 database, ``4bf4ebd``, 4 threads
     - stopped by the kernel for want of memory in detailed routing
     - +15.2 before the route
     - not read
     - not read
     - 0
     - not read
     - 31,308
     - not judged
   * - s10
     - shard
     - ``fd4c36c`` from the power grid on, synthesis and floorplan of s8
     - ``9_final`` after the ECO stage, GDS, ``signoff run``
     - -55.3
     - -0.210
     - +23.8 SS, +6.2 FF
     - 0
     - 0 (router)
     - 31,308
     - 52.2%
   * - t10
     - top
     - ``fd4c36c`` tree stage on the scanned database of t8, own folder
     - ``6_cts``
     - not read
     - not read
     - -268 scan_capture, placement parasitics
     - not run
     - not run
     - not read
     - not judged
   * - s11
     - shard
     - ECO of the s10 route, route of the touched nets only, working tree before ``5e7badb``, 8 threads
     - stopped: 1.82 million violations at iteration 0, then a crash in the router's connectivity check
     - +15.4 before the route
     - not read
     - not read
     - 0
     - not read
     - 31,308
     - not judged
   * - t11
     - top
     - working tree before ``5e7badb`` from the floorplan, s10 views, 8 threads
     - stopped in placement for the parser's RTL change
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - not judged
   * - s12
     - shard
     - ECO of the s10 route with the layer adjustments, ``5e7badb``, 8 threads
     - ``9_final``, GDS, views
     - -40.8
     - -0.062
     - +22.9 SS, +7.1 FF
     - 0
     - 0 (router)
     - 31,308
     - not judged
   * - s13
     - shard
     - s12's ECO database, VT stage and final stage of the next commit, 8 threads
     - ``9_final``, GDS, views, ``signoff run --record``
     - +6.7
     - 0
     - +22.9 SS, +7.1 FF
     - 0
     - 0 (router)
     - 31,308
     - 52.2%
   * - t12
     - top
     - ``5e7badb`` from synthesis with the RTL of ``bb8efeb``, VT stage of ``91a80e1``; s10 abstract, s13 views and GDS; 7 and 8 threads
     - ``9_final``, GDS, views, ``signoff run --record``
     - +9.7
     - 0
     - +13.8 SS, +0.6 FF
     - 0
     - 0 (router)
     - 45,964
     - not judged
   * - s14
     - shard
     - s10's route, ECO stage of ``10a52df``, 8 threads
     - ``9_final``, GDS, views; ``signoff run`` stopped after LVS
     - +8.3
     - 0
     - +22.4 SS, +6.5 FF
     - 0
     - 0 (router); 3 nets unrouted
     - 31,308
     - not judged
   * - s15
     - shard
     - s10's route, ECO stage of ``cbe1b8c``, 8 threads
     - ``9_final``, GDS, views, ``signoff run --record``
     - +5.3
     - 0
     - +23.4 SS, +7.8 FF
     - 0
     - 0 (router)
     - 31,308
     - 52.2%
   * - s16
     - shard
     - s10's route, ECO stage of ``bfe3341``, 8 threads
     - ``9_final``, GDS, views
     - -95.5
     - -1.110
     - +23.4 SS, +6.6 FF
     - 0
     - 0 (router)
     - 31,308
     - not judged
   * - t13
     - top
     - t12's route, ECO stage of ``cbe1b8c``; s13 views for the ECO, s15 for the VT stage; 7 and 8 threads
     - ``9_final``, GDS, views; ``signoff run`` without record, stopped after IR
     - +12.5
     - 0
     - +19.6 SS, -35.6 FF
     - 0
     - 0 (router)
     - not counted
     - not judged
   * - t14
     - top
     - t13's route, second ECO round of ``bfe3341`` with the stage naming of ``68d286d``; s15 views and GDS; 7 and 8 threads
     - ``9_final``, GDS, views, ``signoff run --record``
     - +21.9
     - 0
     - +19.4 SS, -1.1 FF
     - 0
     - 0 (router)
     - 46,282
     - not judged
   * - s17
     - shard
     - s10's route, ECO stage of the working tree before ``s20``'s: every signal net, clock nets too, routed again, then slew and hold repaired on the new guides; 4 threads
     - ``9_final``, GDS, views
     - -15.8
     - -0.016
     - +24.8 SS, +5.4 FF
     - 0
     - 0 (router)
     - not counted
     - not judged
   * - s18
     - shard
     - s10's route, two tries of the ECO stage: only the nets that the repair changed routed again
     - stopped in the ECO after its global route (parasitics of the kept nets far too light)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not counted
     - not judged
   * - s19
     - shard
     - s10's route, as s18 with the kept nets' extracted parasitics read back
     - stopped in the ECO's second repair with RSZ-0074 on ``_24100_``
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not counted
     - not judged
   * - t15
     - top
     - t12's route, ECO stage as s17, one round; s15 views; 8 threads
     - ``9_final``, GDS, views; clock slew read by hand (107 ps at TT)
     - +22.3
     - 0
     - +24.2 SS, +2.3 FF
     - 0
     - 0 (router)
     - not counted
     - not judged
   * - t16
     - top
     - t12's route, ECO stage as s19; 6 threads
     - stopped by hand in its hold session
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not counted
     - not judged
   * - s20
     - shard
     - s10's route, the ECO stage as committed with its record (comments aside): clock nets kept, every other net routed again, second repair on the new guides; 8 threads
     - ``9_final``, GDS, views, ``signoff run --record``: **SIGNOFF PASS**
     - +7.2
     - 0
     - +18.5 SS, +6.6 FF
     - 0
     - 0 (router)
     - 37,565
     - 52%
   * - t17
     - top
     - t12's route, ECO stage as s20, one round; s15 views for the ECO, s20 for the VT and final stages; 6 and 8 threads
     - ``9_final``, GDS, views; not signed off
     - +17.3
     - 0
     - +18.2 SS, -14.9 FF
     - 0
     - 0 (router)
     - not counted
     - not judged
   * - t18
     - top
     - t14's final database unchanged, GDS merged again with s20's (``9_gds`` alone); s20 views
     - GDS, ``signoff run --record``: **SIGNOFF OPEN** (slack, electrical)
     - +21.8
     - 0
     - -1.6 FF
     - 0
     - 0 (router)
     - 46,282
     - not judged
   * - t19
     - top
     - t12's route, the ECO of ``792e3f6`` (second repair on the router's estimate of every net), one round; s20 views; 8 threads
     - ``9_final``, GDS, views; not signed off
     - +5.4
     - 0
     - +30.2 SS, +6.4 FF
     - 0
     - 0 (router)
     - not counted
     - not judged
   * - t19v
     - top
     - t19's route; the VT and final stages of ``5df8236`` (slew by flavour); s20 views and GDS
     - GDS, views, ``signoff run --record``: **SIGNOFF FAIL** (slack, electrical; clocks open)
     - +5.4
     - 0
     - -12.7 FF
     - 0
     - 0 (router)
     - 46,901
     - not judged
   * - t17f
     - top
     - t17's ECO route, a last repair stage that routes only what it changes (every other net's wire and guide kept; never committed); 6 threads
     - stopped by hand 40% into the detailed route's first iteration (1,283,790 violations, 24 GB)
     - +17.3 before the repair
     - 0
     - -14.9 FF before the repair
     - not judged
     - not reached
     - not counted
     - not judged
   * - t19f
     - top
     - t19's ECO route, the same stage with the unchanged nets' guides cleared (837 guides left); 6 threads
     - stopped by hand 20% into the detailed route's first iteration (677,359 violations)
     - -13.6 before the repair
     - 0
     - +6.4 FF before the repair
     - not judged
     - not reached
     - not counted
     - not judged
   * - t20
     - top
     - t19's route, a second ECO round (``8_eco2``) of ``792e3f6``, VT stage of ``5df8236``; 6 threads
     - ``9_final``, GDS, views; not signed off (29 pins over 315 ps)
     - +14.1
     - 0
     - +30.1 SS, +6.0 FF
     - 0
     - 0 (router)
     - not counted
     - not judged
   * - s21
     - shard
     - s10's route, the ECO of ``792e3f6``; 5 threads
     - stopped by hand in the ECO's detailed route, when ``ba9a4a7`` changed the stage again
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not counted
     - not judged
   * - t21
     - top
     - t12's route, the ECO and VT stages of ``ba9a4a7`` (SDC read after the SPEF, 20% capacitance margin); s20 views and GDS; 7 threads
     - GDS, views, ``signoff run --record``: **SIGNOFF OPEN** (slack, electrical)
     - +9.1
     - 0
     - -8.1 FF (scan modes)
     - 0
     - 0 (router)
     - 46,956
     - not judged
   * - s22a
     - shard
     - tree stage alone on s20's placement, working tree after ``0ee86eb``: subtree balancing with stages of 13 ps assumed
     - ``6_cts``
     - -12.9
     - -0.013
     - +8.0
     - not run
     - not run
     - 36,965
     - 52%
   * - s22b
     - shard
     - as s22a, 21.5 ps a stage, whole stages only
     - ``6_cts``
     - -0.7
     - -0.001
     - +7.3
     - not run
     - not run
     - 36,156
     - 52%
   * - s22c
     - shard
     - as s22b, macro rows only on the builder's nets; stopped after the second balance
     - ``6_cts``, stopped
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
   * - s22d
     - shard
     - as s22c, macro rows on the root with delay stages (the tree of ``a790365``)
     - ``6_cts``
     - -0.7
     - -0.001
     - +7.3
     - not run
     - not run
     - 36,151
     - 52%
   * - s22e
     - shard
     - s23's placement, each subtree's need from the tree's latest flop
     - ``6_cts``
     - +0.4
     - 0
     - +8.6
     - not run
     - not run
     - 36,870
     - 52%
   * - s22f
     - shard
     - as s22e, repeaters for far children (the tree of ``c5376e4``)
     - ``6_cts``
     - +0.8
     - 0
     - +8.9
     - not run
     - not run
     - 36,842
     - 52%
   * - s22g
     - shard
     - s24's tree, a second balance on the router's estimate in the global route stage; not kept
     - ``7_groute``, stopped in its repair
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - not read
   * - s23
     - shard
     - ``a790365`` from synthesis, 8 threads
     - ``7_groute``; route killed by the OOM killer
     - +16.7
     - 0
     - +10.0 FF
     - 0
     - not run
     - not read
     - 52%
   * - s24
     - shard
     - ``c5376e4`` from the floorplan on s23's synthesis, then the VT stage of ``855ba20``, 8 threads
     - GDS, views, ``signoff run --record``: **SIGNOFF OPEN** (slack)
     - -13.1
     - -0.013
     - +7.4 FF
     - 0
     - 0 (router)
     - 38,299
     - 52.4%
   * - s25
     - shard
     - as s24 with the delay stage counted at 27.5 ps (``d0bc95f``); stopped in its detailed route
     - ``7_groute``
     - +14.2
     - 0
     - +7.8 FF
     - 0
     - not run
     - not read
     - 52%
   * - t22
     - top
     - ``a790365`` with the legalizer reach of ``c638d56``, on s23's synthesis and s20's views, stages called one by one, 4 threads
     - ``7_groute``
     - +5.7
     - 0
     - +10.0 FF
     - 0
     - not run
     - 48,650
     - not read
   * - t23
     - top
     - ``2bb4dc2`` from synthesis on s24's views, 8 threads; its ECO, carried on by ``56a11ee``'s flow, was stopped in the ECO's detailed route once the fix stage was written
     - ``8_route``
     - +5.0 (global route)
     - 0
     - +10.1 SS, +9.6 FF (global route)
     - 0
     - 0 (router)
     - not read
     - not read
   * - s26
     - shard
     - s24's stages to the ECO, then the VT, fix, final, GDS and view stages of ``6667f49``, 6 threads
     - GDS, views, ``signoff run --record``: **SIGNOFF PASS**
     - +5.6
     - 0
     - +10.0 FF
     - 0
     - 0 (router)
     - not read
     - 52%
   * - s27
     - shard
     - the tree stage of ``b2805af`` (less two comment lines) and the fix stage of ``ef37266``, from the floorplan on s24's synthesis, 6 threads; the fix stage's first route was killed by the kernel's OOM killer and run again
     - GDS, views, ``signoff run`` (not recorded): every check passes, the record comparison fails
     - +9.6
     - 0
     - +9.9 FF
     - 0
     - 0 (router)
     - 38,259
     - not read
   * - s27g
     - shard
     - scratch: s24's placement, the tree stage with the late-leaf move (working tree, the move's settings in the script) and global route, 4 threads
     - ``7_groute``
     - -2.5
     - -0.006
     - +29.5 SS, -0.4 FF
     - 0
     - not run
     - not read
     - not read
   * - t21x
     - top
     - scratch: the VT stage and the fix stage's mode sessions of ``6667f49`` on t21's ECO database and s20's views, no route, 2 threads
     - ``8_fix`` mode sessions
     - +12.4 (func, after)
     - 0
     - +10.0 FF in every mode (after; -8.9, -13.5, +9.1, -8.2 before)
     - not run
     - not run
     - not read
     - not read
   * - t24
     - top
     - ``6667f49`` from the floorplan on t23's synthesis and s26's views, 8 threads
     - GDS, views, ``signoff run --record``: **SIGNOFF FAIL** (clocks: clock slew at TT)
     - +6.0
     - 0
     - +9.5 FF
     - 0
     - 0 (router)
     - 47,804
     - not read
   * - t25a
     - top
     - scratch: the tree stage of ``8515d47`` and global route on t24's scan database and s27's views, 6 threads
     - ``7_groute``, stopped in its third round of 50 (the router dropping the spacing rule from column nets)
     - not read
     - not read
     - not read
     - not cleared
     - not run
     - not read
     - not read
   * - t25b
     - top
     - scratch: as t25a with the spacing rule on M6 and M7 only
     - ``6_cts``; ``7_groute`` stopped in its second round of 50 (same cause)
     - -25.3 (tree stage, placement estimate)
     - not read
     - -2.2 SS, -42.5 FF (the tree stage's output at the placement estimate, read by the record's probe)
     - not cleared
     - not run
     - not read
     - not read
   * - s28
     - shard
     - clean rebuild from an empty folder: ``09e053c`` to the scan stage, ``8515d47`` from the tree stage on (the same shard stages as ``33b9653``), views by ``33b9653``, 8 threads
     - GDS, views, ``signoff run --record``: **SIGNOFF PASS**
     - +0.5
     - 0
     - +9.8 FF
     - 0
     - 0 (router)
     - 38,767
     - 52.4%
   * - t26x
     - top
     - scratch: the tree stage of ``927dd2c`` on t26's scan database and s28's views, 4 threads
     - ``6_cts``
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
   * - t26
     - top
     - clean rebuild: synthesis by ``8515d47``, ``33b9653`` from the floorplan on s28's views, 8 threads
     - GDS, views, ``signoff run --record``: **SIGNOFF OPEN** (clocks: slew at TT on one TAP leaf, listed)
     - +6.0
     - 0
     - +9.6 FF
     - 0
     - 0 (router)
     - 46,936
     - 84.7% (with the shards)
   * - s29
     - shard
     - the flow of ``6f36645`` from the tree stage on, on s28's scan database, 8 threads
     - ``8_route``; the ECO stopped (its route session killed once for memory, then the run stopped)
     - not read
     - not read
     - not read
     - 0
     - 0 (router, first route)
     - not read
     - not read
   * - t27
     - top
     - the flow of ``6f36645`` from the tree stage on, on t26's scan database and s28's views, 8 threads
     - GDS, views, ``signoff run --record``: **SIGNOFF FAIL** (electrical: 2 pins over the slew limit at SS); flat timing -8.2 ps
     - +7.9
     - 0
     - +10.1 FF
     - 0
     - 0 (router)
     - 46,866
     - 84.7% (with the shards)
   * - t28
     - top
     - scratch: the flow of ``b14db44`` from the floorplan on, on t26's synthesis and s28's views, 8 threads (the fix stage 6 on its restart)
     - ``8_fix``, stopped: its stages to global route had read the port margin at 15 ps, so on its restart the route's stamp no longer matched, and the run was stopped to leave the router's memory to s30
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - s30
     - shard
     - ``make signoff`` in a clean clone with an empty ``build/``: the flow stages by ``0b80e8b``, whose run stopped at the top's floorplan, sign-off by ``a3e76cc`` on the same folder (the stage inputs are the same), 8 threads
     - GDS, views, ``signoff run --record``: **SIGNOFF PASS**
     - +1.1
     - 0
     - +9.8 FF
     - 0
     - 0 (router)
     - 38,769
     - 52.4%
   * - t29
     - top
     - ``make signoff`` of ``a3e76cc`` in s30's folder, from the top's floorplan on s30's views, 8 threads
     - ``7_groute`` failed: GRT-0232 in the incremental route after the slew repair, one tile at (681.2, 263.9) um with 200 wires against 21 tracks, after 148 extra congestion iterations in the first route
     - -119.3 (global route, before repair)
     - -16.3
     - -71.2 SS
     - 0 before repair
     - not run
     - not read
     - not read
   * - t30
     - top
     - ``make signoff`` of ``9fcfb5e`` in s30's folder (the port margin from the tree stage on, ``d377f76``), from the top's floorplan on s30's views, 8 threads; the ECO stage ran again from its start after the session's end
     - GDS, views, ``signoff run --record``: **SIGNOFF FAIL** on clocks alone, 34 clock pins of one leaf over 60 ps at TT (worst 99.6 ps); electrical passes (worst 295.6 ps)
     - +6.1
     - 0
     - +9.7 FF
     - 0
     - 0 (router)
     - 47,256
     - 84.7% (with the shards)
   * - t31
     - top
     - ``make signoff`` in a second clean clone, s30's shard folder and t30's synthesis, from the top's floorplan on s30's views; ``1feacac`` up to the scan stage (the same scan database as t30), ``12059f3`` from the tree stage on (the leaf slew rule), 8 threads
     - ``8_eco`` (0 violations after its route), stopped in its VT stage at the session's end; its machine was replaced, so no later stage ran
     - -25.3 (flow's reading)
     - not read
     - -2.5 (flow's reading)
     - 0
     - 0 (router)
     - not read
     - not read
   * - s31
     - shard
     - ``make signoff`` of ``cb33c9a`` in a clean clone on a new machine, the shard's RTL and flow as s30's, eight threads
     - GDS, views, ``signoff run --record``: **SIGNOFF PASS** (28 checks), power 89.9 mW over the workload's full-rate window, IR 0.472% VDD
     - +8.9
     - 0
     - +10.0 FF
     - 0
     - 0 (router)
     - not read
     - not read
   * - t32
     - top
     - the same ``make signoff`` of ``cb33c9a`` (the top's RTL of ``a8292a6``), from synthesis on s31's views, eight threads; from the global route stage on, ``make LEVEL=fcl_top`` in the same clone at twelve threads
     - ``7_groute`` failed: GRT-0232 in the incremental route after the timing repair, one gcell at (681.15, 263.91) um with 202 tracks against 18, at a pin of the column 3 region tree's root net, after 50 extra congestion rounds in the first route; the tree builder's spacing rule found as the cause (``c483eff``)
     - -162.8 (global route, before repair)
     - -55.2
     - -75.1 SS
     - GRT-0232
     - not run
     - not read
     - not read
   * - t33
     - top
     - ``c483eff`` (the top's trees without the builder's spacing rule) from t32's scan database, twelve threads; from the ECO on, ``e9a214e`` (the 8_ports stage)
     - final, GDS, views; ``signoff run --record`` (ten jobs) stopped with its machine about 90 minutes in: electrical **failed** on two 158 um repeater nets of the west side (394.6 and 354.5 ps at SS against 320), slack (72 of 72) and 14 other checks passed, DRC, IR and clocks not ended; no record (``runs/s32_t34_slew_stage.rst``)
     - +3.4 (final, flow's reading)
     - not read
     - +9.9 FF (final, flow's reading)
     - 0
     - 0 (router)
     - 47,019 standard cells in the area report's classes
     - 85%
   * - s32
     - shard
     - ``make LEVEL=fcl_shard THREADS=8 final gds abstract`` of ``8110cce`` in a clean clone on a new machine, the shard's RTL and flow as s31's
     - GDS, views, ``signoff run --record``: **SIGNOFF PASS** (28 checks), power 90.0 mW over the workload's full-rate window, IR 0.482% VDD (``runs/s32_t34_slew_stage.rst``)
     - +1.1
     - 0
     - +9.8 FF
     - 0
     - 0 (router)
     - not read
     - not read
   * - t34
     - top
     - ``make LEVEL=fcl_top THREADS=10 fix`` of ``8110cce`` on s32's views in the same clone, the clone moved to ``d743616`` (the slew stage) during its global route
     - final, GDS, views (the slew stage buffered one net, 324.1 ps); ``signoff run --record`` (twelve jobs) at ``b4a83a7``: **SIGNOFF FAIL** on crossings alone (the stale flag into the done synchronizers, unlisted; ``31a9d88`` lists it), 28 checks passed; again at ``22d46b1``: **SIGNOFF PASS**, 29 checks passed, recorded: electrical worst 283.8 ps, clocks 38 of 38, crossings 14 of 14, IR 1.083% VDD, power 758.4 mW, DRC 0; own checks all pass, flat setup +1.0 ps, skew 93.1 ps (``runs/s32_t34_slew_stage.rst``)
     - +15.7
     - 0
     - +9.4 FF
     - 0
     - 0 (router)
     - 47,589 placed
     - 84.7%

Records of the runs that decided something are in the files beside this one.
