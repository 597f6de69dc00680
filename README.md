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

The picture is the routed top (735.8 x 530.3 um) of run t27, the last
finished top, with the routed shard of run s30 (164.2 x 238.7 um) drawn
into each copy, the south row
mirrored: macros in orange, standard cells in blue, decaps and fillers left
out. The channels between shards are kept free of cells. `make picture`
draws it from the most advanced databases in `build/`.

## Status

The shard is **SIGNOFF PASS** in run s30, built by `make signoff` in a
clean clone with an empty `build/`: every stage from synthesis on, eight
threads, then `signoff run --record` (28 checks passed, every mode). Its
stages repeat s28's up to the VT stage, and its fix stage uses the
buffer rule of `b14db44`. The top is **not signed off**. Its build by the
same `make signoff`, run t29 from its floorplan on s30's views, stopped
in its global route (GRT-0232 on one tile after the slew repair) after
148 extra congestion iterations, with the flow's port margin read from the
floorplan on; the margin now starts at the tree stage, and t30, the same
build with that change, routed globally with 5 extra iterations (setup
-4.3 ps and hold +10.0 ps in the flow's reading with the margin) and was
in its detailed route at this commit. The last finished top run, t27 (the
flow of `6f36645` from its tree stage on, on s28's views), is **SIGNOFF
FAIL** in `signoff run --record` on electrical alone: 28 checks passed,
clocks among them (clock slew 58.9 ps at TT against 60), slack in every
mode and corner (setup +7.9 ps at SS, hold +10.1 ps at FF), and 2 pins
over the 320 ps slew limit at SS (358.8 and 329.0 ps) on buffers that the
fix stage put on two scan-input repeater chains. Flat timing of the
hierarchy misses on t27 with s28 (setup -8.2 ps at SS, from `rpt_ready`),
since the flat reading's mean clock arrival, the reference of the port
delays, counts the shards' later flops; the flat clock check passes
(insertion 559.7 ps against 595, skew 79.9 ps against 100). Both misses
have a mend in the flow since t27 (`b14db44` for the fix stage's buffers,
`c4403c1` and `ca108e5` for the port budgets), and t30 is the first top
run that the committed flow builds with both. Both misses stand in
`signoff/pending`; t30's build runs from a clone at `9fcfb5e` whose list
leaves the slew row out, so that its sign-off judges the mend.
`make signoff` had not run end to end before s30. Its first start showed
four defects in the script, each mended before the top's build
(`runs/s30_t29_release_build.rst`): make's thread default of 4 reached
the stages, the shard's SDC reached the top's floorplan (FLW-0102),
`--record` and `--release` cannot go in one run, and a SIGNOFF PASS
report was read as a failure.
RTL freeze is declared at commit `0bd70d5` (the specification, section
RTL freeze); the one RTL change since is the Ethernet parser's packed
later-beat store (`bb8efeb`).

- Shard, run s30: `signoff run --record`: **SIGNOFF PASS**, 28 checks
  passed: slack (setup +1.1 ps at SS, hold +9.8 ps at FF, every mode),
  electrical (no pin over 320 ps, worst 315.7 ps at SS), clocks (54.4 ps
  of clock slew at TT, skew 57.5 ps, port skew 23.2 ps against 46.9), IR
  (0.483% VDD, 0.444% VSS against 0.6%), DRC (258 rules), LVS, goals (die
  39,182 um2 against 39,600), mutants (29 of 30, 19 of 20), coverage
  (99.38% lines, 99.35% branches), power (86.1 mW) and the rest. Its own
  checks pass: the scan shift simulation of its 4 chains, the scan-input
  proof and the targets. s28, the clean rebuild before it, gave the same
  figures but setup (+0.5 ps).
- Top, run t27: `signoff run --record`: **SIGNOFF FAIL**, 28 checks
  passed, electrical failed: slack (setup +7.9 ps at SS, hold +10.1 ps at
  FF, every mode, with s28's derated views), clocks (slew 58.9 ps at TT,
  skew 69.4 ps, insertion 548.5 ps), IR (1.036% against 1.8%), DRC of the
  merged GDS and LVS, goals (die 390,211 um2 against 394,000), mutants (28
  of 30, 18 of 20), power 723.1 mW; electrical: `wire16915/A` 358.8 ps and
  `wire16952/A` 329.0 ps at SS in every mode. The project's own checks on
  t27 with s28: flat timing fails setup at SS (-8.2 ps, TNS -72.6 ps; hold
  at FF +9.8 ps); the flat clock check, the scan shift simulation of all
  36 chains, the scan-input proof, the targets and the reset simulation
  pass, and the gate-level MBIST simulation of the final netlists runs all
  80 macros through March C- in 3,202 core cycles.
- Top, run t26 (the flow of `33b9653`): SIGNOFF OPEN on one listed item,
  7 clock pins over 60 ps at TT on the TAP leaf that t27's tree stage
  mends; flat timing passed on t26 with s28 by 0.5 ps.

What changed in the flow since t26 (record
`runs/t27_tap_leaf_flat_ports.rst`; the changes from t24 to t26 are in
`runs/s28_t26_clean_rebuild.rst`):

- A leaf of the clock tree is a clock net whose sinks are neither tree
  buffers nor macros (`flow/clock.tcl`), so the leaf reach and the ECO's
  clock-slew rule take the TAP's leaf with its clock inverter: its far
  flop moved from 77.1 to 13.5 um, and t27 passes clock slew.
- The fix stage's slew repair uses no buffer below `BUFx6f`, since the
  nets it makes carry no extraction there (`b14db44`).
- The flow's own reading of the top's constraints takes the clk inputs'
  -max delays 20 ps later than sign-off does, for the flat reading's
  later reference and capture clock (`c4403c1`, `ca108e5`), from the tree
  stage on: read by the placer as well, the margin went with 89 and 148
  extra congestion iterations in the top's global route (t28, t29, against
  5 without it), and t29's stopped on one congested tile (GRT-0232).
- CI takes the shard through the scan stage and judges its chains; the
  floorplan check reads the scanned database, so the `scan_chains` row is
  gone.
- `make signoff` runs the shard's sign-off run and own checks beside the
  top's flow and takes sign-off flags in `SIGNOFF_ARGS`.

| target | specification | measured | from |
|---|---|---|---|
| core clock, shard | 0.937 ns at SS with 5% OCV | setup +1.1 ps at SS, hold +9.8 ps at FF, every mode, extracted | `signoff run --record`, s30 |
| core clock, top | 0.937 ns at SS with 5% OCV | +7.9 ps setup at SS, +10.1 ps hold at FF, every mode, extracted, with s28's derated views | `signoff run --record`, t27 |
| flat timing | both netlists, each shard copy's SPEF | setup -8.2 ps at SS (TNS -72.6 ps, from `rpt_ready`), hold +9.8 ps at FF, every driver annotated. **Miss** (t26 with s28: +0.5 ps, +9.6 ps) | `make flat-sta`, t27 with s28 |
| capacity | 8,192 flows | 8,192 slots; first FAILED insert at 70.4% fill (mean of 8 seeds, worst 66.6%), so about 5,770 flows; with any sequence of moves the block stops at 85.1% (100 seeds). **Miss** | `make fill`, `make fill-limits` |
| header interval | at most 4.0 cycles a port | 4.0 | bench `workload` |
| insert interval | at most 16.0 cycles | 16.0 | bench `workload` |
| latency | at most 15 cycles | 14 | bench `latency` |
| MBIST, all 80 macros | within 20,000 core cycles | 3,261 in the RTL bench; 3,202 in the gate-level MBIST simulation of the final netlists (t27 with s28) | bench `mbist`, `make mbist-sim` |
| cells, shard | planned about 24,000, locked ceiling 48,000 | 31,308 at synthesis (28,661 without buffers and ties); 38,769 placed in the final database (s30) (fillers, decaps and taps aside) | `signoff run`, s28 |
| cells, top | planned about 18,000, locked ceiling 36,000 | 38,584 at synthesis, 35,344 without buffers; 46,866 placed (t27). **Over the ceiling** | `signoff run`, t27 |
| SLVT share | at most 32% at each level | shard 5.6% (s30), top 5.6% (t27) | target check |
| shard utilization | 52% routed | 52.4% | `signoff run`, s30 |
| top aspect | about 1.4:1 | 1.388:1 (735.9 x 530.3 um) | target check, t24 |
| channels | at most 12 um | 11.79 um in the shard, 10.08 um between shards | target check |
| insertion delay | 595 ps flat; shares of 320 ps to a shard pin and 225 ps inside (330 and 210 until the clean rebuild, the specification's Clocking section) | flat 559.7 ps over 61,122 flops; the AXI4-Lite tree 591.5 ps (limit 714); shard pins 290.7 to 304.9 ps at SS; inside the shard 222.7 ps mean from its root (s28) | `make clock-check`, t27 with s28; s28's final report |
| skew | 100 ps flat; a share of 65 ps inside a shard (50 until the clean rebuild) | flat 79.9 ps (479.8 to 559.7 ps); the top's own flops 479.8 to 534.1 ps; 61.1 to 61.2 ps in each shard copy | `make clock-check`, t27 with s28 |
| scan | 4 chains a level, within 2%, lockups | shard 4 x 1,640/1,641 (0.06%); top 2,220/2,220/2,220/2,221 (0.05%) with 2 lockup latches; the shift simulation passes the shard's 4 chains (s28) and all 36 of the top (t27) | target check, scan shift |
| IR drop | 0.6% shard, 1.8% top | shard 0.483% VDD, 0.444% VSS (s30); top 1.036% VDD, 1.017% VSS (t27) | `signoff run`, s30, t27 |
| DRC, LVS, antennas | clean | shard (s30) and top (t27, merged GDS) DRC (258 rules) and LVS clean, no routing short (the kit has no antenna rules) | `signoff run`, s28, t27 |
| coverage | 90% of lines and branches | 99.38% lines, 99.35% branches of the shard's run; 99.54% lines, 96.89% branches of the top's bench | `signoff run`, s30; the bench's own run of `30370a4` |
| mutants | 26 of 30 and 14 of 20 | shard 29 of 30 and 19 of 20 (s30); top 28 of 30 and 18 of 20 (t27), the survivors reasoned equivalent in `doc/test_plan.rst` | `signoff run`, s28, t27 |

The shard's figures come from run s30 and the top's from run t27 where the
row names it, else from t24 (sources named above; the records are in
`runs/`); the bench
figures from the bench runs of `30370a4` and from CI. CI's run on a clean
clone of `f4332d2` passed (10 passed, 0 failed, 837 s, empty HOME, beside
t30's detailed route); the commit after it changes only this line.

### Open items

- The top is not signed off: t27 is SIGNOFF FAIL on two slew pins at SS
  (row `fcl_top:electrical:slew/*/SS`), which the fix stage's buffers
  caused, and flat timing misses by 8.2 ps on `rpt_ready` (row
  `flat_timing`). The mends (`b14db44`; `c4403c1` and `ca108e5`) came
  after t27, and t30 is the first top run that the committed flow builds
  with them; scratch run t28 carried them to its fix stage and was
  stopped to leave the router's memory to s30. t26's TAP leaf is mended
  in t27, whose clock slew passes with 1.1 ps to spare (worst 58.9 ps at
  TT against 60).
- Release 1.0 is not made: it needs both levels signed off by one
  `make signoff` from a clean checkout, with `--record`, and then
  `make release` (`signoff run --release` on both levels, which compares
  its figures with that record).
- The hand-off's slack step failed on s30 (scan modes at SS 2.09 ps from
  sign-off's against a fixed 2 ps bound). The difference is exactly the
  arrival offset between the written SDC's one reference register and
  the one sign-off takes at SS, and the step is now bounded by that
  offset, measured at each corner (`cf06f1a`). The shard's hand-off then
  passes on s30 (48 files, 465 s); the top's has not run on a current
  top.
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
- The top's own logic is over the locked ceiling of 36,000 cells (the
  sign-off size bar, 1.5 times the ceiling, is met). Listed as
  `top_cells`; the specification's Size section splits the cells by
  module.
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
| `make LEVEL=fcl_top final gds views` | the top on the shard's final views, with the shard's GDS merged; its ECO stage first runs `flow/eco_hold.tcl` for the hold of the port paths in the scan modes, and every level's ECO runs its second repair and detailed route in a session of its own (`flow/eco_route.tcl`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, the four modes' SDC, scan chain and TAP descriptions and a manifest of both levels in `build/handoff`, each view opened once by a tool that reads it (`doc/handoff.rst`) |
| `make integration-figures` | the run-dependent figures of the integration notes (`doc/integration_figures.rst`) from `build/handoff` and `build/flat`, with the runs and commit in `INTEGRATION_ARGS` |
| `make LEVEL=... check-targets scan-input-check`, `make flat-sta clock-check reset-sim mbist-sim` | the project's own checks of the final levels, each with a `-bad` case that must fail |
| `make LEVEL=fcl_shard scan scan-check scan-sim` | scan stage, chain check and shift simulation |
| `make model` | Murphi models (outside CI) |
| `make fill` | reference model fill test |
| `make fill-limits` | the fill test over 100 seeds with the 16-move walk, an uncapped walk and an any-move placement, which splits the capacity shortfall (outside CI) |
| `make picture` | the layout picture above |

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed, so that every run starts from the committed files. A stage reruns
when the content of its inputs changes.
