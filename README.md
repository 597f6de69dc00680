# Ermine-FCL

Ermine-FCL is the flow classifier of a Wi-Fi 7 access-point SoC. Two ingress
parsers (802.11 QoS data and Ethernet II) extract the IPv4 or IPv6 five-tuple
and the DSCP of every frame, a CRC-64 hash picks one of eight shards and two
buckets in it, and each shard looks the flow up in a two-way cuckoo table held
in ten `fakeram_256x128` macros. The result gives the TID, queue and user
priority. Misses are reported to a learning agent, which inserts and deletes
flows over a learn port. The block is built in ASAP7 for 1.067 GHz, with 80
macros, MBIST through an IEEE 1149.1 TAP and full scan.

![Top level with the routed shard drawn into each of its eight copies](doc/layout_top.png)

The picture is the final top (735.9 x 530.3 um) of run t34, signed off,
with the final shard of run s32 (164.2 x 238.7 um) drawn into each copy,
the south row mirrored: macros in orange, standard cells in blue, decaps
and fillers left out. The channels between shards are kept free of cells.
`make picture` draws it from the most advanced databases in `build/` (or
those named in `PICTURE_TOP` and `PICTURE_SHARD`).

## Status

Both levels of the present RTL are signed off: **SIGNOFF PASS** with
`signoff run --record` at the shard (run s32) and at the top (run t34, on
s32's views). Their figures are in `runs/signoff.csv` and in the table
below, and their record is `runs/s32_t34_slew_stage.rst`. The builds and
checks are the steps that `make signoff` runs, started one by one in one
clean clone; `make signoff` has not run end to end on this RTL (open
items).
`make release` (`signoff run --release` on both levels, which compares
each level's figures with that record) gives SIGNOFF PASS at both levels
at `fc35b12` (shard 29 checks, top 30), and `make handoff` builds and
reads every view of both levels with both verdicts PASS. One
specification miss stands in `signoff/pending`, which sign-off's bars do
not judge: the table's capacity, which the project's fill test fails
(open items).

The RTL of this round mends three defects that directed tests at the ports
found on `8b84e90` (record `runs/s31_t32_mbist_dispatch_power.rst`):

- A memory test request that ended before its test started (start bit
  written 0, `tap_trst_n` or a TMS reset while the block waited to become
  idle) left the table as it was. The block now waits until it is idle and
  clears every table before the ports reopen (`d08535f`).
- From a new request until the shards started, `MBIST_STATUS` showed the
  done and fail flags of the test before. The done flags now read 0 from
  the request until the requested test has started (`d08535f`).
- With both ports' headers in one shard and inserts at any phase, port 1
  took one header every 4.04 to 4.13 cycles. Dispatch now lets a learn
  command give way to a lookup once and then go first, in the cycle that
  the same-shard rule closes to that shard (`d08535f`, `a8292a6`).

The testbench checks each case (`cb33c9a`): the mbist run ends three
requests before the block is idle, one in each way, and makes a second
request after a passing test, and the workload run has a one-shard phase
with inserts at random phases. Each check fails on `8b84e90` and passes on
the new RTL. Sign-off takes power and IR over the workload run's full-rate
window (`workload_start_ns` to `workload_end_ns`) at both levels.

- Shard, run s32: `make LEVEL=fcl_shard final gds abstract` of `8110cce`
  in a clean clone with an empty `build/`, eight threads, and `signoff run
  --record`: **SIGNOFF PASS**, 28 checks passed, every mode: setup +1.1 ps
  at SS and hold +9.8 ps at FF, electrical (worst slew 315.7 ps against
  320), clocks (54.4 ps of clock slew at TT, port skew 23.2 ps against
  46.9), power 90.0 mW over the workload's full-rate window, IR 0.482% VDD
  and 0.444% VSS against 0.6%, DRC (258 rules), LVS, mutants (29 of 30, 19
  of 20), coverage (99.38% lines, 99.35% branches) and the rest. Its own
  checks pass: the scan shift simulation of its 4 chains, the scan-input
  proof and the targets.
- Top, run t34: `make LEVEL=fcl_top THREADS=10 final gds views` on s32's
  views in the same clone, its layout from `8110cce` with the flow of
  `d743616` from its 8_ports stage on, and `signoff run --record` at
  `22d46b1`: **SIGNOFF PASS**, 29 checks passed, every mode: setup +15.7 ps
  at SS and hold +9.4 ps at FF, electrical (worst slew 283.8 ps at SS
  against 320), clocks (51.5 ps of clock slew at TT, port skew 32.4 ps on
  `clk` against 46.9), crossings (14 of 14), power 758.4 mW over the
  workload's full-rate window, IR 1.083% VDD and 1.063% VSS against 1.8%,
  DRC of the merged GDS (258 rules), LVS, goals (die 390,211 um2 against
  394,000), mutants (29 of 30, 18 of 20), coverage (99.54% lines, 96.77%
  branches) and the rest. Its own checks on t34 with s32 pass: the scan
  shift simulation of all 36 chains, the scan-input proof, the targets,
  the reset and MBIST simulations of the final netlists (3,202 core cycles),
  flat timing in all four modes (func setup +1.0 ps at SS, hold +9.6 ps at
  FF) and the flat clock check (insertion 571.6 ps, skew 93.1 ps).

The resets run also checks the event counters across a core reset
(`6fc065b`). It asserts a core reset of the minimum length in each of
eight cycles after a burst of exception frames on each port, reads every
counter as zero before the next frame and then compares the counts of the
frames after it. It fails on a copy of the merge whose exception event
register keeps its value through the reset, which every earlier run
passed. This bench has run on the RTL only (CI's bench, coverage and
mutant draw). The gate-level runs in the sign-off of s32 and t34 used the
bench before it. They need each level's final netlist, which this machine
has not rebuilt, so they have not run with the new case.

The top's slew stage, 8_slew (`flow/slew.tcl`, `d743616`), runs between
the fix stage and the final stage: it puts a buffer midway on each net
with an input pin at 300 ps or more in the fix stage's extraction and
routes the nets that change. It answers run t33, whose sign-off failed
electrical on two repeater nets of about 158 um on the west side (394.6
and 354.5 ps at SS against 320), which the VT and fix stages read but do
not mend, since neither splits a net's wire. In t34 it buffered one net
(324.1 ps at `wire20261/A`) and routed it with no violation.

The RTL freeze was declared at `0bd70d5`; the RTL changes since are the
Ethernet parser's packed later-beat store (`bb8efeb`) and this round's
three mends.

Other flow rules that s32 and t34 carry, added since run t27 (records
`runs/s30_t29_release_build.rst` and `runs/t30_t31_leaf_slew.rst`):

- The tree stage splits a leaf of registers whose worst flop reaches
  60 ps at SS with the leaf's wire timed at M2 and M3's RC, into two
  groups of equal count with a buffer each, no level added (t31 on).
- The fix stage's slew repair uses no buffer below `BUFx6f`, since the
  nets it makes carry no extraction there (`b14db44`; t30 passes
  electrical).
- The flow's own reading of the top's constraints takes the clk inputs'
  -max delays 20 ps later than sign-off does, for the flat reading's
  later reference and capture clock (`c4403c1`, `ca108e5`), from the tree
  stage on (`d377f76`): read by the placer as well, the margin went with
  89 and 148 extra congestion iterations in the top's global route (t28,
  t29, against 5 without it), and t29's stopped on one congested tile
  (GRT-0232).
- `make signoff` runs both levels end to end, and `make release` runs
  `signoff run --release` on both levels in folders of their own.
- Flat timing covers all four modes (setup at SS and hold at FF in each).

| target | specification | measured | from |
|---|---|---|---|
| core clock, shard | 0.937 ns at SS with 5% OCV | setup +1.1 ps at SS, hold +9.8 ps at FF, every mode, extracted | `signoff run --record`, s32 |
| core clock, top | 0.937 ns at SS with 5% OCV | setup +15.7 ps at SS, hold +9.4 ps at FF, every mode, extracted, with s32's derated views | `signoff run --record`, t34 |
| flat timing | both netlists, each shard copy's SPEF, every mode | func: setup +1.0 ps at SS, hold +9.6 ps at FF, every driver annotated; scan_shift and scan_capture: setup +1,543.6 ps at SS, hold +9.6 ps at FF; mbist as func | `make flat-sta`, t34 with s32 |
| capacity | 8,192 flows | 8,192 slots; first FAILED insert at 70.4% fill (mean of 8 seeds, worst 66.6%), so about 5,770 flows; with any sequence of moves the block stops at 85.1% (100 seeds). **Miss**, and `make fill`'s capacity check fails on it | `make fill`, `make fill-limits` |
| header interval | at most 4.0 cycles a port | 4.0 on each port, in the one-shard phase and in the mixed phase (8b84e90: 4.040, port 1) | bench `workload` of `cb33c9a` |
| insert interval | at most 16.0 cycles | 16.0 (500 inserts at random phases in 8,000 cycles); 17.2 in a probe with the inserts also in the busy shard at 60% fill, not in the bench (open items) | bench `workload` of `cb33c9a` |
| latency | at most 15 cycles | 14 | bench `latency` |
| MBIST, all 80 macros | within 20,000 core cycles | 3,261 in the RTL bench; 3,202 in the gate-level MBIST simulation of the final netlists (t34 with s32) | bench `mbist`, `make mbist-sim` |
| cells, shard | planned about 24,000, locked ceiling 48,000 | 31,308 at synthesis (28,661 without buffers and ties); 38,769 placed in the final database (fillers, decaps and taps aside) | `signoff run`, s32 |
| cells, top | planned about 18,000, locked ceiling 36,000 | 35,519 at synthesis by sign-off's count, which leaves buffers and ties aside (38,769 with them); 47,589 placed in the final database | `signoff run`, t34 |
| SLVT share | at most 32% at each level | shard 5.6% (s32), top 6.9% (t34) | target check |
| shard utilization | 52% routed | 52.4% | `signoff run`, s32 |
| top aspect | about 1.4:1 | 1.388:1 (735.9 x 530.3 um) | target check, t34 |
| channels | at most 12 um | 11.79 um in the shard, 10.08 um between shards | target check |
| insertion delay | 595 ps flat; shares of 320 ps to a shard pin and 225 ps inside (330 and 210 until the clean rebuild, the specification's Clocking section) | flat 571.6 ps over 61,127 flops; the AXI4-Lite tree 595.5 ps (limit 714); shard pins 307.2 to 317.4 ps at SS; inside the shard 222.7 ps mean from its root (s28; not read in s32) | `make clock-check`, t34 with s32; s28's final report |
| skew | 100 ps flat; a share of 65 ps inside a shard (50 until the clean rebuild) | flat 93.1 ps (478.5 to 571.6 ps), 6.9 ps within the limit; the top's own flops 478.5 to 551.1 ps, the shard copies' 499.8 to 571.6 ps; 61.1 to 61.2 ps in each shard copy | `make clock-check`, t34 with s32 |
| scan | 4 chains a level, within 2%, lockups | shard 1,640/1,640/1,640/1,641 (0.06%); top 2,221/2,222/2,221/2,222 (0.05%) with 1 lockup latch; the shift simulation passes the shard's 4 chains (s32) and all 36 of the top (t34 with s32) | target check, scan shift |
| IR drop | 0.6% shard, 1.8% top | shard 0.482% VDD, 0.444% VSS at 90.0 mW (s32); top 1.083% VDD, 1.063% VSS at 758.4 mW (t34); both over the workload's full-rate window | `signoff run`, s32, t34 |
| DRC, LVS, antennas | clean | shard (s32) and top (t34, merged GDS) DRC (258 rules) and LVS clean, no routing short (the kit has no antenna rules) | `signoff run`, s32, t34 |
| coverage | 90% of lines and branches | 99.38% lines, 99.35% branches of the shard's run (s32); 99.54% lines, 96.77% branches of the top's (t34) | `signoff run`, s32, t34 |
| mutants | 26 of 30 and 14 of 20 | shard 29 of 30 and 19 of 20 (s32); top 29 of 30 and 18 of 20 (t34); the survivors reasoned equivalent in `doc/test_plan.rst` | `signoff run`, s32, t34 |

Each row names its run (the records are in `runs/`): s32 for the shard,
t34 with s32 for the top and the flat checks, and the bench of `cb33c9a`
for the bench figures. The figures are those of `runs/signoff.csv` and of
the logs of the runs named, read at `fc35b12`. CI's run on a clean clone
of `6fc065b` passed (10 passed, 0 failed, 11 min 43 s, empty HOME), with
the top's coverage at 99.54% of lines and 96.77% of branches and its
mutant draw at 29 of 30 and 18 of 20, as in t34; the commits after it
change only the README.

### Open items

- Sign-off's gate-level runs (gatesim) have not run with the resets
  run's counter check of `6fc065b`, since they need the final netlists of
  both levels, which this machine has not rebuilt. The check has run on
  the RTL only.
- The ECO's clock-slew rule resizes a leaf's driver by one size a run,
  which does not mend a leaf whose wire sets its edge; it is unchanged,
  since a change would rerun the shard's ECO. t34 passes the clock slew
  limit (51.5 ps at TT against 60) with the tree stage's leaf split
  (`runs/t30_t31_leaf_slew.rst`).
- The slew stage (`flow/slew.tcl`) splits a net once, at the midpoint
  between its driver and the centre of its sinks, so a net whose sinks lie
  far apart can keep a slow sink (the ECO's same rule left 8 pins over the
  limit in run s15), and its route goes over the whole level, as the fix
  stage's does. It repeats the ECO's midway-buffer rule and the fix
  route's pin clearing instead of sharing them through `flow/nets.tcl`,
  since that change would rerun the signed-off shard's later stages. The
  shard does not take it (its worst pin, 315.7 ps, is 4.3 ps within the
  limit). Why t33's two 158 um nets were so slow, when t30's repeater
  nets of up to 200 um passed (worst 295.6 ps), was not read before that
  machine was replaced: their routing layers and any detour are unknown.
- 8_ports (`flow/ports.tcl`) examines only the three ready ports that it
  names, and moves a gate only when the gates it drives lie within 50 um
  of each other. In t34's sign-off the worst output setup at SS is
  +24.8 ps, at `lrn_ready`. A wirelength-driven placement sets a gate at
  the median of its nets, which can leave other output cones with the
  same detour; no check looks for them.
- The tree stage does not repeat exactly at one thread count on this
  machine: rerun with its command unchanged (for `c483eff`, which changes
  only the top's), the shard's tree stage set one flop in the other
  orientation. s31's tree database was put back so that s31's later stages
  and sign-off stand. t32 and t33 ran at twelve threads from the global
  route and tree stages on, their earlier stages at eight; t34 ran at
  ten from its floorplan on (`make signoff`'s `SIGNOFF_THREADS` stays
  eight).
- Stage times differ by machine: at eight threads the shard took 2.8
  hours to its views in s32 (detailed route 43 minutes, the ECO stage,
  which routes the whole shard a second time, 45), 4.9 hours in s31 on
  the machine before, and two hours in s30. The top at twelve threads
  routed in 32 minutes and took 50 for its ECO in t33 (t30 at eight: 47
  and 70). An ECO route that keeps the
  wires that the ECO did not touch is not tried.
- With every header in one shard and the inserts going to that same
  shard while it walks (about 60% full), a probe of the bench took 466 of
  500 inserts in 8,000 cycles, one every 17.2 cycles (17.5 on `8b84e90`),
  while both ports held 4.0 cycles a header. The shard's learn engine has
  only the cycles that lookups leave it, half of them under this load.
  The bench's workload sends its one-shard phase's inserts to any shard,
  as the requirement's case has it, and meets 16.0; the probe's case is
  not in the bench.
- The done flags are hidden from the core's request, a few core cycles
  after the start bit's Update-DR. No TAP sequence can capture
  `MBIST_STATUS` sooner, since an IR scan comes first, so no port shows
  the difference.
- The flat skew is 93.1 ps against 100 on t34 with s32, 6.9 ps within
  the limit: the top's own flops start at 478.5 ps, 21.3 ps before the
  shard copies' earliest flop (499.8 ps). On t30 a probe placed the top's
  earlier flops at its detailed route, where the 204 flops of
  `u_counters` came 28 ps earlier than at global route
  (`runs/t30_t31_leaf_slew.rst`); the cause is not read.
- The two levels were built by the flow's make targets in one clean clone
  with an empty `build/` (the shard at eight threads, the top at ten),
  and signed off and checked by the commands that `make signoff` runs,
  each started by hand; `make signoff` itself has not run end to end on
  the present RTL. Because the tree stage does not repeat exactly (above),
  a rebuild can differ from s32 and t34 by a flop's orientation.
- The hand-off's slack step is bounded by the arrival offset between the
  written SDC's one reference register and the one sign-off takes at each
  corner (`cf06f1a`). `make handoff` on s32 and t34 builds and reads
  every view of both levels (48 and 53 files, every step passing; the
  slack step within 2.09 ps of sign-off at the shard, its reference
  offset at SS, and 0.74 ps at the top). `doc/integration_figures.rst` is
  generated from that hand-off and from the flat checks of t34 with s32.
- The shard pins' spread after extraction (40.5 ps in t24 against 11.6 ps
  at global route) comes from the coupling on the shard tree's branch
  wires (0.1 to 26.7 fF against 9 to 18 fF to ground). The spacing rule
  tried against it kept the global router from clearing the top's
  overflow; a rule for the trunk and branch nets alone, leaving the column
  nets out, is not yet tried.
- The clock shares were re-split in the specification (section Clocking
  and resets) to what the rebuild reaches with the flat figures met: 320
  ps to a shard pin, 225 ps and 65 ps of skew inside the shard (were 330,
  210 and 50). s28's tree has 61.2 ps of skew; s27, the same flow at six
  threads, had 51.0 ps.
- The shard's views now carry derated input checks as tables over the
  input edge; their outputs' delay arcs are the model writer's, derated by
  the top's own derates, and their checks against the top's other clocks
  stay as the model writer made them.
- The fix stage's route is not the ECO's full route, but it touches other
  wires: small parts of nets that no repair changed, and the scan-enable
  net of the pin the router found without an access point (s26 and s28).
- The top's Liberty view gives `clk` the delay to the shard pins only; the
  hand-off writes the flat-measured insertion into its copies
  (`doc/handoff.rst`).
- The table cannot hold 8,192 flows. With any sequence of moves the
  block stops near 85% (the table's shape), and the walk's path rule, its
  16-move cap and the first of eight shards to fail take it to 70.4%
  (`capacity_flows`, the specification's Capacity section).
- The top's own logic is 35,519 cells at synthesis by sign-off's count,
  481 under the locked 36,000; with buffers and ties it is 38,769. The
  specification's Size section splits the cells by module.
- The reset simulation counts only control outputs. The interface says
  what each data output holds while its valid is low.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, fill test and the victim-rule Monte Carlo |
| `tb/` | top-level testbench and the project's macro model |
| `protocol/` | Murphi models of the learn protocol and shard pipeline |
| `constraints/` | SDC of both levels, all four modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks (floorplan and targets, scan chains and shift, reset and MBIST simulations of the netlists, flat timing, clock tree), GDS streaming and merge, hand-off, picture |
| `designs/`, `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, design review, floorplan, constraints, scan, integration, hand-off |
| `runs/` | the table of runs and their records |
| `runs/probes/` | probes that the records cite, outside the build and CI; each runs at the commit that added it: `spef_read.tcl` at `792e3f6` (t19, t20), `tree_rule_congestion.tcl` at `7d76851` and `ready_ports_sta.tcl` at `ecba1b2` (t32, t33), `slew_pins.tcl` at `1e317c4` (s32) |

## Tools

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS signs a level off. It also needs Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's Python module and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also
needs Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI checks, which `.ci/run` calls: lock, design, bench, coverage and mutants through `signoff`, the shard's flow through placement and the scan stage, the top's synthesis, `signoff run --early` on both, the floorplan check on the scanned shard and the chain check, each with its bad case |
| `make signoff` | both levels from the RTL to GDS, `signoff run` on each (flags such as `--record` in `SIGNOFF_ARGS`; eight threads a stage, `SIGNOFF_THREADS`), and the project's own checks on the final levels; the shard's sign-off run and own checks go beside the top's flow (`scripts/signoff.sh`) |
| `make release` | `signoff run --release` on both levels as `make signoff` left them, each in its own folder; the release compares its figures with `runs/signoff.csv`, so the recorded run comes first |
| `make bench` | the testbench on the RTL through `signoff`, both levels |
| `make LEVEL=fcl_shard final gds abstract` | the shard through routing, the ECO stage and the VT stage to its final database, GDS and views (`place`, `cts`, `groute`, `route`, `eco`, `eco2`, `vt` stop earlier; `ECO_LEVELS` names the levels that take the ECO stage and `ECO2_LEVELS`, empty by default, those that take a second round of it, `8_eco2`, on the first one's route; every level takes the VT stage) |
| `make LEVEL=fcl_top final gds views` | the top on the shard's final views, with the shard's GDS merged; between its detailed route and its ECO, `flow/ports.tcl` (8_ports, `PORTS_LEVELS`) moves a gate of the ready ports' cones that lies far from the gates it drives; its ECO stage first runs `flow/eco_hold.tcl` for the hold of the port paths in the scan modes, and every level's ECO runs its second repair and detailed route in a session of its own (`flow/eco_route.tcl`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, the four modes' SDC, scan chain and TAP descriptions and a manifest of both levels in `build/handoff`, each view opened once by a tool that reads it (`doc/handoff.rst`) |
| `make integration-figures` | the run-dependent figures of the integration notes (`doc/integration_figures.rst`) from `build/handoff` and `build/flat`, with the runs and commit in `INTEGRATION_ARGS` |
| `make LEVEL=... check-targets scan-input-check`, `make flat-sta clock-check reset-sim mbist-sim` | the project's own checks of the final levels, each with a `-bad` case that must fail |
| `make LEVEL=fcl_shard scan scan-check scan-sim` | scan stage, chain check and shift simulation |
| `make model` | Murphi models (outside CI) |
| `make fill` | reference model fill test, which fails unless every seed stores 8,192 flows before its first FAILED insert (`FILL_CAPACITY_FLOWS`) |
| `make fill-limits` | the fill test over 100 seeds with the 16-move walk, an uncapped walk and an any-move placement, which splits the capacity shortfall (outside CI) |
| `make picture` | the layout picture above |

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed, so that every run starts from the committed files. A stage reruns
when the content of its inputs changes.
