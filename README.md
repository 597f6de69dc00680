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

The picture is the routed top (735.8 x 530.3 um) of run t14, with the
routed shard of run s15 (164.2 x 238.7 um) drawn into each copy, the south
row mirrored: macros in orange, standard cells in blue, decaps and fillers
left out. The channels between shards are kept free of cells. `make picture`
draws it from the most advanced databases in `build/`.

## Status

Not signed off. RTL freeze is declared at commit `0bd70d5` (the specification,
section RTL freeze); later RTL changes name their reason in the commit. One
RTL change has followed: the Ethernet parser's later-beat store became a
packed array (`bb8efeb`), for the rtl check of the top's first sign-off run.

Both levels are routed with no violation and no unrouted net, streamed to
GDS and have had a whole `signoff run --record` in every mode, the top on the
shard's final views and GDS:

- Shard, run s15: the route of s10 (flow of `fd4c36c` from the power grid
  on), the ECO stage of `cbe1b8c` (one buffer midway along each net with a
  sink at 300 ps or more, a full global route after the repair) and the VT
  and final stages. `signoff run --record`: **SIGNOFF OPEN**, 26 checks
  passed, among them slack (+5.3 ps setup at SS, +6.2 ps hold at FF, every
  mode), clocks (55.5 ps of clock slew at TT), constrained, IR, DRC, LVS,
  parasitics, equivalence, the RTL proof, gate-level simulation, mutants and
  coverage. Open: electrical, 8 pins over the 320 ps slew limit at SS (3 at
  TT and FF), worst 373 ps at `_52362_/B1` (row
  `fcl_shard:electrical:slew/*`).
- Top, run t14: t12's route (commit `5e7badb` from synthesis with the RTL of
  `bb8efeb`), the first ECO round of `cbe1b8c` (run t13: hold buffers on the
  scan modes' port paths, split TAP clock leaves), a second round `8_eco2`
  on t13's route (the ECO code of `bfe3341` with the stage's naming of
  `68d286d`) and the VT and final stages, on the views and GDS of s15.
  `signoff run --record` (`-j 8`): **SIGNOFF FAIL**, 24
  checks passed, among them setup (+21.9 ps at SS), IR (1.03% VDD, 1.01%
  VSS against 1.8%), routing, DRC of the merged GDS (258 rules), LVS, rtl,
  structure, crossings, gate-level simulation (24 of 24), equivalence,
  mutants (26 of 30, 18 of 20), coverage, goals and power (716.5 mW at TT on
  the workload). It failed clocks and constrained only on two pending rows
  under which nothing failed any more: the TAP's clock slew at TT now reads
  59.0 ps at worst (limit 60; t12: 203 ps), and the scan input's crossing
  into the AXI4-Lite chain has its bound (SDC of `3324de8`). The rows are
  removed, and `signoff run --only clocks,constrained` on t14 with the
  pending list of this commit passes both (38 of 38 and 33 of 33 items).
  Open under their rows: slack (hold -2.0 ps at FF in func and mbist and
  -1.0 ps in the scan modes, on learn-port inputs; the scan modes' port
  paths, -88.2 ps in t12, now pass), electrical (two inputs of split clock
  leaf buffers at 328 ps against 320) and levels (the shard's run is OPEN).

The project's own checks on the final levels (t14 with s15, run one by one
as `make signoff` runs them): the scan shift simulation passes all 36
chains, the scan-input proof passes at both levels, the four-state reset
simulation passes, the gate-level MBIST simulation passes all 80 macros in
3,202 core cycles, and the target checks of both levels pass. Flat timing
now annotates every driver (the top's SPEF is read from a copy with the
divider / since `d54e963`); it fails setup by 9.7 ps at SS on two paths from
`u_dispatch.bus_tag_q[7]` into `u_shard3` and `u_shard7`, and hold at FF
passes (+7.5 ps). The clock tree check fails: flat skew 157.6 ps against 100 and
insertion 614.8 ps against 595 (t12: 573.4 ps), with `u_shard4`'s clock pin at
353.6 ps against its 330 ps budget; the ECO rounds route every clock wire
again, and how that moved the trunk to `u_shard4` is not yet read.

| target | specification | measured | from |
|---|---|---|---|
| core clock, shard | 0.937 ns at SS with 5% OCV | +5.3 ps setup at SS, +6.2 ps hold at FF, every mode, extracted | `signoff run`, s15 |
| core clock, top | 0.937 ns at SS with 5% OCV | +21.9 ps setup at SS; hold -2.0 ps at FF in func and mbist and -1.0 ps in the scan modes (learn-port inputs into `u_dispatch.learn_rule_q`). **Miss** | `signoff run`, t14 |
| flat timing | both netlists, each shard copy's SPEF | setup -9.7 ps at SS (TNS -15.4 ps, two paths into the shards' `in_tag[7]`), hold +7.5 ps at FF, every driver annotated. **Miss** | `make flat-sta`, t14 with s15 |
| capacity | 8,192 flows | 8,192 slots; first FAILED insert at 70.4% fill (mean of 8 seeds, worst 66.6%), so about 5,770 flows. **Miss** | `make fill` |
| header interval | at most 4.0 cycles a port | 4.0 | bench `workload` |
| insert interval | at most 16.0 cycles | 16.0 | bench `workload` |
| latency | at most 15 cycles | 14 | bench `latency` |
| MBIST, all 80 macros | within 20,000 core cycles | 3,261 in the RTL bench; 3,202 in the gate-level MBIST simulation of the final netlists (t14 with s15) | bench `mbist`, `make mbist-sim` |
| cells, shard | planned about 24,000, locked ceiling 48,000 | 31,308 at synthesis (28,661 without buffers and ties); 37,432 placed | `signoff run`, s15 |
| cells, top | planned about 18,000, locked ceiling 36,000 | 38,584 at synthesis, 35,346 without buffers; 46,282 routed. **Over the ceiling** | `signoff run`, t14 |
| SLVT share | at most 32% at each level | shard 4.4%, top 3.9% | target check, s15, t14 |
| shard utilization | 52% routed | 52.2% | target check, s15 |
| top aspect | about 1.4:1 | 1.388:1 (735.8 x 530.3 um) | target check, t14 |
| channels | at most 12 um | 11.79 um in the shard, 10.08 um between shards | target check |
| insertion delay | 595 ps flat; 330 ps to a shard pin and 210 ps inside | flat 614.8 ps over 61,122 flops. **Miss**; the AXI4-Lite tree 545.9 ps (limit 714); shard pins 298.1 to 353.6 ps at SS, u_shard4 over its 330 ps; inside the shard 229.5 ps mean (s13, the tree that s15 keeps). **Over the shard's share** | `make clock-check`, t14 with s15 |
| skew | 100 ps flat, 50 ps inside a shard | flat 157.6 ps (457.2 to 614.8 ps); 84.2 ps inside each shard copy in the flat reading. **Miss** | `make clock-check`, t14 with s15 |
| scan | 4 chains a level, within 2%, lockups | shard 4 x 1,640/1,641 (0.06%); top 2,220/2,220/2,220/2,221 (0.05%) with 1 lockup latch; the shift simulation passes all 36 chains of the final netlists | target check, scan shift, t14 with s15 |
| IR drop | 0.6% shard, 1.8% top | shard 0.413% VDD, 0.360% VSS (s15); top 1.03% VDD, 1.01% VSS (t14) | `signoff run`, s15, t14 |
| DRC, LVS, antennas | clean | shard DRC and LVS clean (the kit has no antenna rules); top DRC (258 rules) and LVS clean, no routing short | `signoff run`, s15, t14 |
| coverage | 90% of lines and branches | 99.38% lines, 99.35% branches of the shard's run; 99.54% lines, 96.89% branches of the top's run | `signoff run`, s15, t14 |
| mutants | 26 of 30 and 14 of 20 | shard 29 of 30 and 19 of 20; top 26 of 30 and 18 of 20 | `signoff run`, s15, t14 |

The shard's figures come from run s15 and those of the top from run t14
(sources named above; the records are in `runs/`); the bench figures from
both runs and from CI. CI's run on a clean clone of `d4354f1` passed (8 passed, 0 failed, 12 minutes, empty HOME); later commits change only documents.

### Open items

- Top, t14: hold misses by 2.0 ps at FF in func and mbist and by 1.0 ps in
  the scan modes, on learn-port inputs (the VT stage's hold round reaches
  -1.1 ps in the flow's reading, with `test_se` free). Two inputs of split
  clock leaf buffers are at 328 ps against the 320 ps slew limit: the split
  chains a group from the leaf's old driver over a long wire. The shard's
  own run is OPEN, not PASS (levels). The first ECO round's hold repair
  timed the new clock nets of the split leaves without wires, and its route
  missed hold by 35.6 ps (t13); the second round mended that.
- The top's stage scripts at this commit differ from what t14 ran in one
  point: t14's second ECO round gave its 7 slow data nets a chain of
  buffers over groups of their sinks (10 buffers), which the stage no
  longer does, since the same chain cost the shard's run s16 95.5 ps of
  setup. A rebuild gives those nets one buffer each instead.
- Shard, s15: 8 pins over the slew limit on nets whose routed wire is much
  slower than the estimate that the repair times; one buffer midway along
  each such net (s15) left them over, and a chain of buffers over groups of
  sinks (s16) broke setup by 95.5 ps. The tree is over its shares of
  insertion and skew (row `shard_clock_budget`).
- Flat timing (t14 with s15): setup -9.7 ps at SS on two top-to-shard paths
  that the top's sign-off, on the shard's timing views, reads as met.
  The flat clock check misses skew (157.6 ps against 100) and now
  insertion (614.8 ps against 595); it was 573.4 ps before the ECO rounds.
- The table cannot hold 8,192 flows: a two-way table of two-slot buckets stops
  placing near 70% fill with 16 moves. This is a property of the structure
  that the plan fixes, listed as `capacity_flows`.
- The top's own logic is over the locked ceiling of 36,000 cells (the
  sign-off size bar, 1.5 times the ceiling, is met). Listed as `top_cells`.
- `DEFAULT_QUEUE` takes effect a cycle later through a distribution register,
  and the interface gives no window for it yet. Three architecture changes
  (the MISS key delay line, the completion collector, the counter pipeline)
  have not had their own design review.
- The project's own reset simulation counts only control outputs. After
  reset, 9 bits of each result bus, 11 report bits and all of `s_axil_rdata`
  stay unknown while their valids are low, which the interface does not
  forbid.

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
| `make LEVEL=fcl_top final gds views` | the top on the shard's final views, with the shard's GDS merged; its ECO stage first runs `flow/eco_hold.tcl` for the hold of the port paths in the scan modes |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains and TAP description of both levels in `build/handoff` |
| `make LEVEL=... check-targets scan-input-check`, `make flat-sta clock-check reset-sim mbist-sim` | the project's own checks of the final levels, each with a `-bad` case that must fail |
| `make LEVEL=fcl_shard scan scan-check scan-sim` | scan stage, chain check and shift simulation |
| `make model` | Murphi models (outside CI) |
| `make fill` | reference model fill test |
| `make picture` | the layout picture above |

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed, so that every run starts from the committed files. A stage reruns
when the content of its inputs changes.
