Runs s30 and t29: make signoff from a clean clone
=================================================

The release needs both levels built and signed off by one ``make signoff``
from a clean checkout. We cloned main into an empty folder, linked
``build/`` to an empty folder, and started ``make signoff``. The shard went
through every stage, and the run then showed four defects in
``make signoff`` itself, which no earlier run had met because the levels
had always been built by ``make LEVEL=...`` directly.

Defects in make signoff
-----------------------

.. list-table::
   :header-rows: 1

   * - seen
     - cause
     - fix
   * - the first start ran every stage on 4 threads
     - the Makefile's ``THREADS ?= 4`` is exported, so the script's own
       default of 8 never applied
     - ``SIGNOFF_THREADS`` (8) is passed to the script (``0b80e8b``). The
       first start was stopped after two minutes and the folder emptied.
   * - ``top_flow`` failed in 37 s with ``FLW-0102``, "constraints/fcl_shard.sdc
       names objects that do not exist", at the top's floorplan
     - make exports ``SDC_FILES`` of its own level, the shard, and the top's
       ``SDC_FILES ?=`` took it from the environment
     - the script cleared the level settings that a calling make exports
       (``a3e76cc``); the level's make now takes ``SDC_FILES`` from its
       command line only, and derives it from ``LEVEL`` otherwise
       (``flow/pnr.mk``, after t30 had started)
   * - both sign-off runs stopped at once with "SIGNOFF ERROR: CI and
       releases compare figures with the record; write it in a run of your own"
     - ``--record`` and ``--release`` were given together
     - ``make signoff`` records, and ``make release`` then runs
       ``signoff run --release`` on both levels in folders of their own
       (``a3e76cc``)
   * - the shard's sign-off step was counted FAIL on a SIGNOFF PASS
     - the script compared the report's verdict with "SIGNOFF PASS", where
       the report holds "PASS"
     - ``ee9afc9``, seen passing on s30's report and failing on t27's
   
The flow stages' inputs are the same in ``0b80e8b`` and ``a3e76cc``, so the
second start ran in the same folder. Its content stamps kept every shard
stage (``shard_flow`` took 2 s), the shard's sign-off and own checks ran
beside the top's flow, and the top started at its floorplan.

Shard s30
---------

The shard's stages repeat s28 exactly up to the VT stage (the tree stage
mirrors 14,721 cells in both, and global route and the ECO read the same
figures). The fix stage differs, since ``b14db44`` keeps its slew repair to
``BUFx6f`` and up: its mbist session inserted 69 buffers in 71 nets, where
s28's inserted 67.

.. list-table:: Sign-off figures, ``signoff run --record``
   :header-rows: 1

   * - figure
     - s28
     - s30
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS
     - +0.5 ps
     - +1.1 ps
   * - hold at FF
     - +9.8 ps
     - +9.8 ps
   * - worst slew at SS
     - 315.7 ps
     - 315.7 ps (``_49981_/B2``)
   * - clock slew at TT, skew, port skew
     - 54.4, 57.5, 23.2 ps
     - 54.4, 57.5, 23.2 ps
   * - IR drop VDD, VSS
     - 0.483%, 0.444%
     - 0.483%, 0.444%
   * - power
     - 86.06 mW
     - 86.06 mW
   * - placed cells, wire
     - 38,767, 626,676 um
     - 38,769, 626,669 um

The shard's own checks passed on s30: the scan shift simulation of its 4
chains (59 s), the scan-input proof and the targets. Sign-off took 1,037 s.

.. list-table:: Stage times of s30, 8 threads
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis to placement, scan
     - 7
   * - clock tree
     - 4
   * - global route
     - 11
   * - detailed route
     - 31.5
   * - ECO, with its route
     - 36.5
   * - VT
     - 1
   * - fix, two route attempts
     - 28
   * - final, GDS, views
     - 3.5

Top t29
-------

t29 is the top's flow of ``a3e76cc`` from its floorplan on s30's views,
the first top run with the fix stage's buffer rule and with the flow's
port margin (20 ps on the clk inputs) from its floorplan on. It stopped in
its global route stage::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_axil_clk
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clock_region_column3_net17054
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clock_region_west_3_net17058
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
  violation type: Vertical congestion
          srcs: net:clknet_0_clock_region_column3_net17054
          comment: capacity:21 usage:200 overflow:179
          bbox = (681.1500, 263.9100) - (681.7200, 264.4800) on Layer -

The first route ended without overflow, but only after 148 extra
congestion iterations and with the spacing rule of three clock trunks
dropped. The slew repair then inserted 208 buffers in 118 nets, the
legalizer moved one cell by 173.4 um, and the incremental route stopped on
one tile in the east end of the spine, beside the report logic.

.. list-table:: The top's first global route by where the margin starts
   :header-rows: 1

   * - run
     - margin in placement
     - extra iterations
     - trunk rules dropped
     - stage
   * - t26, t27
     - none
     - 5
     - 0
     - 11 minutes, passed
   * - t28
     - 15 ps
     - 89
     - 2
     - 32 minutes, passed
   * - t29
     - 20 ps
     - 148
     - 3
     - failed after 96 minutes

The margin tightens the ingress, learn and ``rpt_ready`` inputs for the
timing-driven placer. t28 differs from t26 at placement by the margin alone
(the same synthesis and views), so the margin is the likely cause of its
extra iterations, but we have not found where in the placement it acts. A
probe of cell area by 40 um bin shows more area in the west 80 um of the
spine in t29 than in t26 (1,314 against 1,190 um2 in rows 240 to 280 um),
but t30, placed without the margin, has as much (1,305 um2), so that
packing does not explain it. The report logic near ``rpt_ready`` on the
east edge is as dense in t26 as in t29 (about 360 cells within 6 um of the
failing tile).

The margin exists for the flat reading's later reference at sign-off, and
the stages that repair timing on the built tree can meet it, so it now
starts with the tree stage (``d377f76``). t30 is the same build with that
change. Its first start was stopped at its tree stage to correct the
constraint file's comment on the margin, which had named the spine packing
as the cause.

Top t30
-------

t30's first global route took 5 extra congestion iterations and dropped no
trunk rule, as t26's did, and the stage took 9 minutes. Its repairs met
hold and nearly met setup in the flow's reading, which carries the 20 ps
margin from the tree stage on:

.. list-table:: Global route stage, flow's reading
   :header-rows: 1

   * - figure
     - t29
     - t30
   * - extra congestion iterations
     - 148
     - 5
   * - setup at slow before repair
     - -119.3 ps (TNS -16.3 ns)
     - -106.6 ps (TNS -18.1 ns)
   * - hold at slow before repair
     - -71.2 ps
     - -84.4 ps
   * - after repair, setup at slow
     - not reached
     - -4.3 ps (TNS -5.2 ps)
   * - after repair, hold at fast
     - not reached
     - +10.0 ps
   * - overflow
     - GRT-0232
     - 0

t30 went on to its detailed route, and was under way when this record was
written.
