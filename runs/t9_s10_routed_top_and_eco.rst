Runs t9, s9e, s9f, s10 and t10: the routed top, the shard's ECO and grid
========================================================================

Top, run t9
-----------

Run t8 had globally routed the top with no overflow but missed setup by
677 ps on the scan inputs into the shards' ``test_si`` pins, which the
shard's timing view checks against ``clk`` whatever ``test_se`` is. The
wires run over the shards, where no buffer can stand (one repair buffer
drove 444 ps of wire). Listing every failing endpoint at ``7_groute`` of t8
showed 17 of the 26 on ``test_si`` and the other nine within 20 ps (reset
fanout into ``u_report``, one ``u_merge`` path).

Inside a shard every ``test_si`` pin reaches only an SI pin selected by
``test_se``, so with ``test_se`` held at 0 the setup check into those pins
is false. The constraints drop it in ``func`` and ``mbist`` (Ermine-FCL
constraints, section Scan inputs), and ``scripts/scan_input_check.tcl``
proves the structure on the final databases of both levels; its bad case
plants ``test_si[0]`` on a D pin and fails:

.. code-block:: text

   FAIL test_si[0] reaches reset_n_reg/D (SDFHx1_ASAP7_75t_L), which is not a scan-data pin
   SCAN INPUT CHECK FAIL: 1 failures

Run t9 started again from the scanned database of t8 (commit ``8bf611f``,
shard views of s8) and went through detailed routing and the final stage on
8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - t8
     - t9
   * - setup at SS after the tree
     - not read
     - +0.8 ps
   * - hold at FF after the tree
     - not read
     - -94.1 ps (repaired at global route)
   * - setup at SS, global route
     - -676.7 ps
     - +5.5 ps
   * - hold at SS and FF, global route
     - +11.1, +9.9 ps
     - +10.7, +9.4 ps
   * - detailed routing
     - stopped
     - 58 min, 0 violations, 21.5 GB peak
   * - setup at SS, extracted (final stage)
     - not run
     - -16.1 ps, TNS -77 ps
   * - hold at FF, extracted
     - not run
     - +0.9 ps
   * - clock, top flops at SS (first, mean, last)
     - not run
     - 427.9, 462.1, 496.0 ps
   * - clock, shard pins at SS
     - not run
     - 267.9 to 275.8 ps
   * - top cells without fill and taps
     - 38,463 at synthesis
     - 46,474, 3.0% SLVT

The worst final path runs from ``u_dispatch.grant_key_q`` through the
signature XOR tree into ``u_hash.out_sig``. The GDS merge found the eight
shard copies identical to the shard's own GDS.

First sign-off run of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fcl_top.toml -j 4`` on the t9 database, with the
shard's views, GDS and sign-off run of s8. The run read every check and
mode. Passed: lock, design, size, placement, equiv, grid, bench, coverage,
power, parasitics, corners, lvs, exceptions, constrained and sdc. Failed:

.. code-block:: text

   FAIL  structure    3 of 6 items passed
         fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_35_251, scan_lockup_35_3
   FAIL  crossings    10 of 12 items passed
         fail unlisted/func: 32 crossings with no [[crossing]] entry: test_si[31] (asynchronous) to u_shard7.test_si[3] (clk)
   FAIL  macros       6 of 7 items passed
         fail lef/fcl_shard: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   FAIL  electrical   12 of 25 items passed
         fail slew/func/SS: 93 pins over; worst _40563_/A 4.612 ns (at most 0.32)
   FAIL  slack        64 of 72 items passed
         fail setup/func/SS: -0.016126 ns (at least 0), u_dispatch.grant_key_q[0]_reg/QN to u_hash.out_sig[17]_reg/D
         fail hold/scan_capture/SS: -0.31511 ns (at least 0), s_axil_aresetn to u_axil_reset_sync.stage1_q_reg/D; 247 of 21094 endpoints miss
   FAIL  rtl          5 of 6 items passed
         fail registers: 160 of 9029 registers' next states differ from the RTL: u_parser_eth.later[10][0], ...
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 3.9121 % (at most 1.8), 27.4 mV at wire16627 (306.18, 243)
   FAIL  gatesim      22 of 24 items passed
         fail final/test=mbist,stuck_macro=u_shard0.u_sram3,stuck_bit=77: ... MBIST status 00000000000000000000ff, expected ... fail flags 00000000000000000008
   FAIL  routing      5 of 6 items passed
         fail shorts: 8 shorts: VSS to the obstruction of u_shard0 on M2 at 126.720 287.284 um, ...
   FAIL  clocks       34 of 38 items passed
         fail slew/func/TT: 263.58 ps (at most 60), u_tap.u_done_sync.stage2_q[5]_reg/CLK; 90 of 9013 pins over

Causes found, and what followed:

- structure: the two lockup latches, the constant OKAY responses and inputs
  that the interface ignores (address bits 1:0, protection types, write data
  above bit 3, ``tkeep`` bits the parsers do not need) were not listed. They
  are now listed with their reasons; not yet read by a run.
- crossings: the setup false path makes ``test_si`` asynchronous to the
  command, so the 32 shard scan inputs need an entry in ``func`` and
  ``mbist``. Listed; not yet read by a run.
- macros: the top's floorplan read the shard abstract of an earlier run,
  whose bloated obstructions covered the bounding box of that run's shapes
  (1.08 to 163.08 um wide); the s8 abstract covers 0.961 to 163.08. The
  abstract now blocks the whole outline on each layer, so that it no longer
  changes with the shard's placement. The top must be floorplanned again on
  it.
- electrical: the worst pins hang on ``test_mode`` (16 loads straight from the
  port, 4.6 ns), its inverse into the AXI4-Lite clock mux, the ``tck`` port
  wire into the TAP tree's root (875 ps) and the ``test_so`` output gates.
  Nets under case analysis are not repaired by the flow, so they need buffers
  of their own. Not mended yet.
- slack, setup: 13 endpoints in the hash signature tree, -16.1 ps. Not mended.
- slack, hold in the scan modes: the delay chain that aligns the AXI4-Lite
  tree with the core tree stood after the clock mux, so in the scan modes,
  where ``clk`` drives that tree through the mux, the AXI4-Lite flops were
  clocked 315 ps after the core reference. The tree stage now puts the chain
  on the ``s_axil_aclk`` leg and gives the scan leg a delay of its own (run
  t10 below).
- rtl: 80 registers of ``u_parser_eth.later`` differ and 80 of
  ``u_parser_eth.u_stage.parse_key`` have no partner, while 50 registers of
  the netlist (such as ``u_parser_eth.later[2][16]_reg``) have none in the
  RTL. Equivalence of the final netlist with the synthesized one passed. The
  cause is not found yet.
- ir: 3.9% drop on VSS at the spine (306, 243 um) against 1.8%. Not studied
  yet.
- gatesim: the macro model's stuck bit never matched in the command's
  gate-level runs, which name each flattened level with a ``u_`` prefix
  (``u_u_shard0``). The model now reads a doubled prefix as one.
- routing: at each shard the top's VSS rail on M2 ends 1.08 um inside the
  shard's outline, on its obstruction. Not mended; the top's grid must stop
  at the shard's edge.
- clocks: 90 clock pins of the TAP tree over 60 ps at TT, from the same
  unrepeated ``tck`` port wire. Not mended.

Shard ECO, runs s9e and s9f
---------------------------

The ECO stage now clears every signal wire after its repair and routes the
whole shard again from new guides, since run s8e had shown that the router
keeps old wires as obstacles. Run s9e (ECO of the s8 database, 6 threads)
repaired 132 slew misses and 41 setup endpoints (-13.4 to +15.2 ps on the
old wires) and routed to 0 violations in 48 minutes, but the final stage
read -177.5 ps of setup at SS and -5.4 ps of hold at FF. Every one of the
five worst paths ran through an ``HB1xp67`` buffer that ``repair_design``
had added (``wire13745`` drove 31 fF at 511 ps), because the ECO stage had
not set the flow's dont-use list. The list was added.

Run s9f repeated the ECO with the list on 4 threads beside run s10's
detailed route and the top's sign-off run; the kernel stopped it at 20 GB
in its detailed route for want of memory. Two detailed routes of the shard
and a sign-off run of the top do not fit in 47 GB.

Shard, run s10
--------------

The s8 sign-off run had failed IR on VSS (0.621% against 0.6%, 4.35 mV at
``clkbuf_leaf_72_clk``, 134.2, 47.5 um). A map of the drop over 10 um tiles
put every tile above 2 mV on the row at 47.52 um, just below the way 1
macros, against about 0.7 mV elsewhere. The core's M5 straps stopped at the
2 um macro halo, at 47.535 um, 15 nm past that row's M2 rail, and pdngen
left the rail without a via; it was fed only from the pin channels. With a
halo of 1 um on the macros' south and north edges a trial grid had the
vias at 47.506 um. Run s10 took the shard from the power grid on with that
grid, the fixed ECO stage and 6 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - s8
     - s10
   * - global route
     - 44 min, no overflow
     - 2 min 35 s, no overflow
   * - setup at SS, extracted, before the ECO
     - -13.4 ps
     - -30.9 ps
   * - setup at SS after the ECO's repair, old wires
     - no ECO
     - +15.4 ps
   * - setup at SS, sign-off
     - -13.4 ps, 5 endpoints
     - -55.3 ps, 15 endpoints
   * - hold at FF, sign-off
     - +3.0 ps
     - +6.2 ps
   * - pins over the slew limit at SS
     - 46
     - 4
   * - IR drop, VDD and VSS
     - 0.415%, 0.621%
     - 0.410%, 0.362%
   * - clock pins over 60 ps at TT
     - 0
     - 7 (61.9 ps)
   * - mutants caught (bench with the stuck macro bit and return walks)
     - 25 of 30
     - 29 of 30
   * - detailed routing, route and ECO
     - 42 min
     - 54 and 56 min
   * - utilization
     - 52.1%
     - 52.2%

The sign-off run read ``build/s10cfg/fcl_shard.toml``, a copy of
``signoff/fcl_shard.toml`` with the three file paths pointed at run s10's
folder, because the top's run was still reading the s8 shard from
``build/``. It ended:

.. code-block:: text

   FAIL  ir           2 of 3 items passed
         fail pending/drop/VSS: nothing fails under the pending row fcl_shard:ir:drop/VSS: remove the row
   PASS  gatesim      24 of 24 items passed
   FAIL  clocks       16 of 20 items passed
         fail slew/func/TT: 61.914 ps (at most 60), u_lookup.read_row[337]_reg/CLK; 7 of 6561 pins over
   OPEN  slack        70 of 72 items passed
         fail setup/func/SS: -0.055306 ns (at least 0), u_mbist.mode[1]_reg/QN to u_sram3.u_macro/wd_in[42]; 15 of 14502 endpoints miss
   PASS  mutants      2 of 2 items passed
   FAIL  record       22 of 23 items passed
         fail setup_slack_ns: -0.055306, recorded as -0.013375 (within 0.0187)
   SIGNOFF FAIL fcl_shard (not signed off): 23 passed; failed: ir, clocks, record; open: slack, electrical

The grid fix cured the drop, and the IR row was removed from the pending
list. The ECO cured most slew misses but not setup: its repair holds only
on the wires it was made on, and the whole new route undid it. The worst
path is the MBIST mode register's fanout into the macros' write data, 31
loads behind one buffer. The figures were not recorded, so
``runs/signoff.csv`` still holds s8's.

Top tree stage, run t10
-----------------------

The tree stage with the AXI4-Lite chain ahead of the clock mux, on t8's
scanned database in its own folder. The functional leg took 18 delays and
its flops came to 556.3 to 565.6 ps, as in t9. The scan leg took none:

.. code-block:: text

   axil          248 axil_clk                          18      556.3      561.8      565.6
   scan leg of the AXI4-Lite mux: 0 delays, clk at the mux 565.7 ps, 133.3 ps from the mux to the flops

On placement parasitics, with the ``scan_capture`` constraints, hold at
``u_axil_reset_sync.stage1_q_reg`` went from -526 ps (t9's tree stage) to
-268 ps; the AXI4-Lite flops sit at 797 ps in scan against 565 ps for the
core flop beside them. The estimate puts 566 ps on the unrepeated wire from
the clock port to the mux, where t9's extracted layout had 58 ps, so the
scan leg needs repeaters before its delay can be sized. Not yet routed.

Not run or not checked
----------------------

The top was not run again after the configuration and model fixes, and no
run of it used the s10 shard. The top's flat timing, clock tree check and
gate-level simulations read t9 with the s8 shard's final netlist and
parasitics.
