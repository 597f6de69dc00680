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

The picture is the routed top (735.8 x 530.3 um) of run t24 with the routed
shard of run s26 (164.2 x 238.7 um) drawn into each copy, the south row
mirrored: macros in orange, standard cells in blue, decaps and fillers left
out. The channels between shards are kept free of cells. `make picture`
draws it from the most advanced databases in `build/`.

## Status

The shard is **SIGNOFF PASS** in run s26 (`signoff run --record`, every
mode, 28 checks passed): s24's stages up to the ECO, built from an empty
folder by the flow of `c5376e4` (whose inputs to those stages are
unchanged at `173d0fe`, as the content stamps show), then the VT stage and
the new fix stage of `6667f49`, the final database, GDS and views. The
tree stage has changed since (`b2805af`, below), so s26 is not this
commit's shard. The top
is not signed off. Run t24, the top on s26's views from its floorplan
with the fix stage, passed slack (every mode), electrical, IR, LVS,
mutants and the rest in `signoff run --record` but fails clocks: 10 clock
pins over the 60 ps slew limit at TT (worst 86.6 ps at
`u_merge.default_queue_q[0]_reg/CLK`). The flat checks miss too: clock
insertion 605.5 ps against 595, skew 136.1 ps against 100, and flat setup
-10.5 ps at SS on 5 endpoints. The shard's tree gives 79.6 ps of the
136.1 ps of flat skew and the latest flops, and the tree stage of this commit (`b2805af`, run s27) takes
it 58.5 ps earlier with 51.2 ps of skew; no top has been built on it yet.
RTL freeze is declared at commit `0bd70d5`
(the specification, section RTL freeze); the one RTL change since is the
Ethernet parser's packed later-beat store (`bb8efeb`).

- Shard, run s26: `signoff run --record`: **SIGNOFF PASS**, 28 checks
  passed: slack (setup +5.6 ps at SS, hold +10.0 ps at FF, every mode),
  electrical (no pin over 320 ps, worst 277.1 ps at SS), clocks (49.3 ps
  of clock slew at TT, port skew 31.3 ps against 46.9), IR (0.388% VDD,
  0.359% VSS against 0.6%), DRC (258 rules), LVS, goals (die 39,182 um2
  against 39,600), mutants (29 of 30, 19 of 20), coverage (99.38% lines,
  99.35% branches), power (85.9 mW) and the rest. s24, the same shard
  before the fix stage, was SIGNOFF OPEN with setup -13.1 ps on one path.
- Top, run t24 (the flow of `6667f49`, s26's views and GDS, regions aimed
  40 ps inside the shards' latest flop): `signoff run --record` ends
  **SIGNOFF FAIL**, 28 checks passed, failed clocks alone: slack passed in
  every mode at every corner with the shard's views (setup +6.0 ps at SS,
  hold +9.5 ps at FF), electrical passed (worst slew 285.1 ps; t21's 41
  slew pins are gone), IR 1.035% VDD, 1.015% VSS, DRC of the merged GDS
  and LVS, power 721.8 mW, die 390,211 um2 against the 394,000 goal; the
  top's rows of t21 had been taken out of `signoff/pending` ahead of the
  run, and the clock slew had none. Clocks failed on
  clock slew at TT, 86.6 ps at `u_merge.default_queue_q[0]_reg/CLK`,
  whose leaf net (`clknet_3_2__leaf_clock_region_column2_net17064`, a
  BUFx12f with 10 sinks, one 68 um away) the tree stage built and the
  ECO's clock-slew rule did not split (why is not yet read). The project's own
  checks on t24: scan shift (36 chains), scan-input proof, targets, reset
  simulation and gate-level MBIST (80 macros in 3,202 cycles) pass; flat
  hold passes (+10.0 ps at FF); flat setup (-10.5 ps at SS) and the flat
  clock check (insertion 605.5 ps, skew 136.1 ps) fail.
- Shard, run s27 (the flow of this commit's tree stage): in `signoff run`
  all 28 checks pass (setup +9.6 ps at SS, hold +9.9 ps at FF, clock
  skew 47.7 ps, clock slew 55.3 ps at TT, IR 0.473%) and the verdict is
  SIGNOFF FAIL on the record comparison alone: the run was not a
  `--record` run, and the figures recorded in the snapshot it ran from
  were s24's (setup -13.1 ps). It is not yet the shard of a top.

What changed in the flow since t21 (records
`runs/s22_s25_t22_t23_clock_balance_and_estimate.rst` and
`runs/s26_s27_t24_fix_stage.rst`):

- The fix stage (`flow/fix.tcl`), after the ECO and the VT stage, is the
  last repair, on the final route's extraction. Each sign-off mode in turn
  gets an extraction session and a repair session that reads the mode's
  SDC after the SPEF, as sign-off does, and repairs hold with a 10 ps
  margin, and in mbist and func also slew, capacitance and setup (5 ps);
  then only the nets that it changed are routed again. In s26 it put in 65
  cells (18 hold buffers, 47 buffers for slew) and resized 4, took setup
  from -13.0 to +5.1 ps and hold to +10.0 ps in every mode, and its route
  changed those 124 nets, the scan-enable net `scan_enable_0_5_y` and
  small parts of 43 neighbouring nets' wires. Two causes had stopped the earlier tries
  of such a route: a database written after an extraction, whose rewritten
  wires the router misreads (865,950 violations at half of its first
  pass), and a pin without an access point on a net that no repair touched
  (`DRT-1231`), which the stage mends by routing that net again.

- Clock tree. The builder's tree puts equal counts of sinks under each
  node, so the shard's sparse channel flops hung on 150 um of wire and
  arrived 70 ps after the south band. The tree stage now puts a repeater
  before children that a long wire makes late, then delays every subtree
  that ends early by whole BUFx4 stages, counted from the tree's latest
  flop; the macro rows hang on the root with delay stages to their 50 ps
  advance. The shard's skew at SS went from 78.4 to 28.6 ps at the tree's
  estimate and from 91.9 to 67.6 ps extracted after the route (79.8 ps
  after the ECO). The extraction reads a delay stage at 27.5 ps where the
  tree's estimate reads 21.5 ps, which is what keeps the shard over its
  50 ps share. The top balances each region's tree the same way and aims
  the regions at the shards' latest flop.
- Placement repair keeps a fanout limit of 32 and 20% slew and
  capacitance margins, and the top buffers every wire over 200 um. The FF
  corner read a higher slew than SS on `net12359`'s sinks because the FF
  Liberty gives those pins 22% more capacitance, which the wire's
  resistance turns into a slower edge at the far sinks; the VT stage's
  swap of the driver to SLVT cannot mend that.
- The ECO's second repair had read every clock net that kept its wire as
  bare, since in its session the router holds routes only for the nets it
  has just routed (0 fF on a leaf net against 37.9 fF extracted). That is
  how t19 and t21 read hold at -136 ps there and took some 650 hold
  buffers. It now runs in a session of its own (`flow/eco_route.tcl`),
  and in s24 it put in 5 hold buffers.
- The VT stage reads sign-off's func mode: the flow's own reading times
  `test_se` into every SE pin at the core clock's period, which held its
  setup rounds at one. It reads the ECO's route, and the fix stage makes
  its swaps, so that the hold repair of every mode sees them.

The project's own checks on the final levels: the shard's (scan shift of
its 4 chains, scan-input proof, targets) pass on s26. On t24 with s26, the
scan shift simulation of all 36 chains, the scan-input proof, the targets,
the reset simulation and the gate-level MBIST simulation (80 macros in
3,202 core cycles) pass, and flat hold passes (+10.0 ps at FF); flat setup
(-10.5 ps at SS) and the flat clock check (insertion 605.5 ps, skew 136.1
ps) fail.

| target | specification | measured | from |
|---|---|---|---|
| core clock, shard | 0.937 ns at SS with 5% OCV | setup +5.6 ps at SS, hold +10.0 ps at FF, every mode, extracted | `signoff run --record`, s26 |
| core clock, top | 0.937 ns at SS with 5% OCV | +6.0 ps setup at SS, +9.5 ps hold at FF, every mode, extracted, with the shard's views | `signoff run --record`, t24 |
| flat timing | both netlists, each shard copy's SPEF | setup -10.5 ps at SS on 5 endpoints (the dispatch bus into the shards' `in_key` registers, captured by early shard flops), hold +10.0 ps at FF, every driver annotated. **Miss** | `make flat-sta`, t24 with s26 |
| capacity | 8,192 flows | 8,192 slots; first FAILED insert at 70.4% fill (mean of 8 seeds, worst 66.6%), so about 5,770 flows; with any sequence of moves the block stops at 85.1% (100 seeds). **Miss** | `make fill`, `make fill-limits` |
| header interval | at most 4.0 cycles a port | 4.0 | bench `workload` |
| insert interval | at most 16.0 cycles | 16.0 | bench `workload` |
| latency | at most 15 cycles | 14 | bench `latency` |
| MBIST, all 80 macros | within 20,000 core cycles | 3,261 in the RTL bench; 3,202 in the gate-level MBIST simulation of the final netlists (t24 with s26) | bench `mbist`, `make mbist-sim` |
| cells, shard | planned about 24,000, locked ceiling 48,000 | 31,308 at synthesis (28,661 without buffers and ties); 38,364 in the final database (fillers, decaps and taps aside) | `signoff run`, target check, s26 |
| cells, top | planned about 18,000, locked ceiling 36,000 | 38,584 at synthesis, 35,344 without buffers; 47,804 routed. **Over the ceiling** | `signoff run`, target check, t24 |
| SLVT share | at most 32% at each level | shard 5.8%, top 4.6% | target check, s26, t24 |
| shard utilization | 52% routed | 52.4% | target check, s26 |
| top aspect | about 1.4:1 | 1.388:1 (735.9 x 530.3 um) | target check, t24 |
| channels | at most 12 um | 11.79 um in the shard, 10.08 um between shards | target check |
| insertion delay | 595 ps flat; 330 ps to a shard pin and 210 ps inside | flat 605.5 ps over 61,122 flops; the AXI4-Lite tree 612.5 ps (limit 714); shard pins 269.9 to 310.4 ps at SS; inside the shard 253.2 ps mean from its root (s26). s27's tree: 242.7 ps latest path in its SS view against s26's 296.8. **Miss** | `make clock-check`, t24 with s26; s27's view |
| skew | 100 ps flat, 50 ps inside a shard | flat 136.1 ps (469.4 to 605.5 ps) with s26's tree (79.6 ps in each copy, 75.0 ps in `signoff run`'s figure); the top's own flops 469.4 to 539.0 ps. s27's tree: 51.0 ps in the flow's final extraction, 47.7 ps in `signoff run`'s figure. **Miss** | `make clock-check`, t24 with s26; s27's final report and `signoff run` |
| scan | 4 chains a level, within 2%, lockups | shard 4 x 1,640/1,641 (0.06%); top 2,220/2,220/2,220/2,221 (0.05%) with 2 lockup latches; the shift simulation passes all 36 chains of the final netlists | target check, scan shift, t24 with s26 |
| IR drop | 0.6% shard, 1.8% top | shard 0.388% VDD, 0.359% VSS (s26); top 1.035% VDD, 1.015% VSS (t24) | `signoff run`, s26, t24 |
| DRC, LVS, antennas | clean | shard and top (merged GDS) DRC (258 rules) and LVS clean, no routing short (the kit has no antenna rules) | `signoff run`, s26, t24 |
| coverage | 90% of lines and branches | 99.38% lines, 99.35% branches of the shard's run; 99.54% lines, 96.89% branches of the top's bench | `signoff run`, s26; the bench's own run of `30370a4` |
| mutants | 26 of 30 and 14 of 20 | shard 29 of 30 and 19 of 20 (s26); top 28 of 30 and 18 of 20 (t24's run), the survivors reasoned equivalent in `doc/test_plan.rst` | `signoff run`, s26, t24 |

The shard's figures come from run s26 and those of the top from run t24
(sources named above; the records are in `runs/`); the bench figures from
the bench runs of `30370a4` and from CI. s26 was built by the flow of
`173d0fe` (s24's stages up to the ECO by the flow of `c5376e4`, with the
same inputs) and t24 by the flow of `6667f49`, which is `173d0fe`'s for
the top; since then the tree stage moves late leaves up the tree
(`b2805af`), so this commit builds the shard's tree of s27, not s26's, and
the fix stage stops on a route killed from outside (`ef37266`). CI's run
on a clean clone of `0a0b5b0` passed (8 passed, 0 failed, 678 s, empty
HOME); later commits change only documents.

### Open items

- The top is not signed off. t24 fails the clocks check on 10 clock pins
  over 60 ps at TT (the leaf net of `u_merge.default_queue_q[0]_reg`,
  which the ECO's clock-slew rule did not split; row
  `fcl_top:clocks:slew/*/TT`), and the flat checks: insertion 605.5 ps
  against 595, skew 136.1 ps against 100 (rows `flat_clock_skew`), flat
  setup -10.5 ps at SS (row `flat_timing`). The shard pins spread 40.5 ps
  after extraction (269.9 to 310.4 ps) against 11.6 ps at global route,
  which the regions' feeds on the column nets may cause; not yet read.
- The shard's tree of s26 (s24's) is over its shares: 79.6 ps of skew
  against 50 and a mean of 253.2 ps from the root against 210 (row
  `shard_clock_budget`), and it sets most of the flat misses. The tree
  stage now moves the late channel leaves up the tree (`b2805af`): run s27
  passes every check of `signoff run` with 47.7 ps of clock skew (51.0 ps
  in the flow's extraction, 234.4 to 285.4 ps) and a latest internal path
  of 242.7 ps in its SS view against 296.8 ps. s27 is not the shard of
  any top yet, and its mean from the root (212.8 ps) is still over the
  210 ps share.
- The fix stage's route is not the ECO's full route, but it does touch
  other wires: in s26 small parts of 43 nets that no repair changed, and
  the scan-enable net of the pin the router found without an access
  point. A route failure that names no pin makes it route every net again
  along its guides, which s26 did not need.
- The top's Liberty view gives `clk` the delay to the shard pins only; the
  hand-off writes the flat-measured insertion into its copies
  (`doc/handoff.rst`), and the view's own script is not changed.
- The table cannot hold 8,192 flows. With any sequence of moves the
  block stops near 85% (the table's shape), and the walk's path rule, its
  16-move cap and the first of eight shards to fail take it to 70.4%
  (`capacity_flows`, the specification's Capacity section).
- The top's own logic is over the locked ceiling of 36,000 cells (the
  sign-off size bar, 1.5 times the ceiling, is met). Listed as
  `top_cells`; the specification's Size section splits the cells by
  module.
- The reset simulation counts only control outputs. The interface now says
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
| `make test` | the CI checks, which `.ci/run` calls: lock, design, bench, coverage and mutants through `signoff`, the shard's flow to global placement, the top's synthesis, `signoff run --early` on both, and the floorplan check with its bad case |
| `make signoff` | both levels from the RTL to GDS, `signoff run` on each, then the project's own checks on the final levels (`scripts/signoff.sh`) |
| `make bench` | the testbench on the RTL through `signoff`, both levels |
| `make LEVEL=fcl_shard final gds abstract` | the shard through routing, the ECO stage and the VT stage to its final database, GDS and views (`place`, `cts`, `groute`, `route`, `eco`, `eco2`, `vt` stop earlier; `ECO_LEVELS` names the levels that take the ECO stage and `ECO2_LEVELS`, empty by default, those that take a second round of it, `8_eco2`, on the first one's route; every level takes the VT stage) |
| `make LEVEL=fcl_top final gds views` | the top on the shard's final views, with the shard's GDS merged; its ECO stage first runs `flow/eco_hold.tcl` for the hold of the port paths in the scan modes, and every level's ECO runs its second repair and detailed route in a session of its own (`flow/eco_route.tcl`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, the four modes' SDC, scan chain and TAP descriptions and a manifest of both levels in `build/handoff`, each view opened once by a tool that reads it (`doc/handoff.rst`) |
| `make LEVEL=... check-targets scan-input-check`, `make flat-sta clock-check reset-sim mbist-sim` | the project's own checks of the final levels, each with a `-bad` case that must fail |
| `make LEVEL=fcl_shard scan scan-check scan-sim` | scan stage, chain check and shift simulation |
| `make model` | Murphi models (outside CI) |
| `make fill` | reference model fill test |
| `make fill-limits` | the fill test over 100 seeds with the 16-move walk, an uncapped walk and an any-move placement, which splits the capacity shortfall (outside CI) |
| `make picture` | the layout picture above |

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed, so that every run starts from the committed files. A stage reruns
when the content of its inputs changes.
