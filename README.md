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

The picture is the top (735.8 x 530.3 um) after its clock tree in run t8,
with the routed shard of run s8 (164.2 x 238.7 um) drawn into each copy, the
south row mirrored: macros in orange, standard cells in blue, decaps and
fillers left out. The channels between shards are kept free of cells.
`make picture` draws it from the most advanced databases in `build/`.

## Status

Not signed off. RTL freeze is declared at commit `0bd70d5` (the specification,
section RTL freeze); later RTL changes name their reason in the commit.

The shard is routed with no violation, streamed to GDS, and has had a whole
`signoff run` in every mode (run s8, from the RTL and flow of commit
`0bd70d5` with the flow fixes up to `2eb5edc`). The top is globally
routed with no overflow (run t8), but its detailed routing was stopped to
free memory for the shard's ECO, so it has no GDS and no `signoff run` of
its own, and the project's checks that read both final
levels (flat timing, the clock tree check, the reset and MBIST simulations)
have not run on final netlists.

The whole `signoff run` of the shard (run s8, 18 minutes, every check and
every mode) read SIGNOFF FAIL with 23 checks passed and four failed:
mutants (25 of 30 caught against 26), ir (0.621% drop on VSS against 0.6%),
slack (-13.4 ps setup at SS in func and mbist, 5 endpoints) and electrical
(46 pins over the 320 ps slew limit at SS). Gate-level simulation (24 of
24), LVS, DRC, equivalence, the RTL proof, crossings, clocks and the SDC
checks passed. All four misses were then listed in `signoff/pending`; no run
has been made since to read the verdict with them. `runs/signoff.csv` holds
the run's figures. On the same final database the project's target check
passes every item and the scan shift simulation passes all four chains.

| target | specification | measured | from |
|---|---|---|---|
| core clock, shard | 0.937 ns at SS with 5% OCV | -13.4 ps setup at SS (5 endpoints), +3.0 ps hold at FF, extracted. **Miss** | `signoff run`, s8 |
| core clock, top | 0.937 ns at SS with 5% OCV | -676.7 ps at SS on global-route parasitics, from `test_si` into `u_shard7`; hold +9.9 ps at FF. **Miss** | `7_groute`, t8 |
| capacity | 8,192 flows | 8,192 slots; first FAILED insert at 70.4% fill (mean of 8 seeds, worst 66.6%), so about 5,770 flows. **Miss** | `make fill` |
| header interval | at most 4.0 cycles a port | 4.0 | bench `workload` |
| insert interval | at most 16.0 cycles | 16.0 | bench `workload` |
| latency | at most 15 cycles | 14 | bench `latency` |
| MBIST, all 80 macros | within 20,000 core cycles | 3,261 in the RTL bench; 3,202 in the gate-level MBIST simulation of clock-tree netlists (not yet final ones) | bench `mbist`, `make mbist-sim` |
| cells, shard | planned about 24,000, locked ceiling 48,000 | 31,308 at synthesis; the plan is corrected to about 31,000 | `1_synth`, s8 |
| cells, top | planned about 18,000, locked ceiling 36,000 | 38,463 at synthesis, 35,281 without buffers. **Over the ceiling** | `1_synth`, t8 |
| SLVT share | at most 32% at each level | shard 4.1% routed; top 5.9% at synthesis | target check, s8 |
| shard utilization | 52% routed | 52.1% | target check, s8 |
| top aspect | about 1.4:1 | 1.388:1 (735.8 x 530.3 um) | floorplan |
| channels | at most 12 um | 11.79 um in the shard, 10.08 um between shards | target check |
| insertion delay | 595 ps flat; 330 ps to a shard pin and 210 ps inside | shard: mean 246 ps, last 315 ps; top at global route: shard pins 277 to 280 ps, top flops 439 to 530 ps. Flat figure not measured. **Over the shard's share** | `9_final` s8, `7_groute` t8 |
| skew | 100 ps flat, 50 ps inside a shard | 87.6 ps inside the shard, 90.6 ps over the top's flops at global route; flat not measured. **Over the share** | `9_final` s8, `7_groute` t8 |
| scan | 4 chains a level, within 2%, lockups | shard 4 x 1,640/1,641 (0.06%), shift simulation passes on the final database; top 4 x 2,201 with 2 lockup latches at `5_scan` | target check, scan stage |
| IR drop | 0.6% shard, 1.8% top | shard 0.621% on VSS. **Miss**; top not measured | `signoff run`, s8 |
| DRC, LVS, antennas | clean | shard clean (the kit has no antenna rules); top not routed | `signoff run`, s8 |
| coverage | 90% of lines and branches | 99.35% lines, 96.71% branches (in CI) | `signoff --only coverage` |
| mutants | 26 of 30 and 14 of 20 | top draw 26 of 30 and 18 of 20 (CI); shard draw 25 of 30. **Miss** on the shard | CI, s8 |

The figures of the top's rows come from commit `0bd70d5` with the flow up to `2eb5edc` and the tree fix after it
(run t8), those of the shard from run s8 of the same RTL, and the bench and CI
figures from CI's run on a clean clone of `2eb5edc` (8 passed, 0 failed,
13.4 minutes). CI passed again on a clean clone of `84b20f0` (8 passed, 0
failed, 13.2 minutes); later commits change only documents.

### Open items

- The top is not routed in detail. Its global route has no overflow, after
  the channel blockages (2 min 26 s). Its GDS, `signoff run`, flat timing, clock tree
  check and gate-level simulations of final netlists are still to come.
- The top misses setup by 677 ps at global route on scan input paths
  (`test_si` to `u_shard7`, timed in func mode at the core period). After the
  tree, one repair buffer drove 444 ps of wire across the die there.
- The shard's four sign-off misses (mutants, ir, slack, electrical) are listed
  in `signoff/pending`. Slew and setup are left for an ECO on the routed
  database. A first ECO stage (`make eco`, outside the default chain) found
  the same slack as sign-off and made its repairs, but its detailed route
  ignored the existing wires and was stopped at 2.15 million violations. The mutant survivors need a blocked
  kickout walk and a faulty macro in the bench.
- The table cannot hold 8,192 flows: a two-way table of two-slot buckets stops
  placing near 70% fill with 16 moves. This is a property of the structure
  that the plan fixes, listed as `capacity_flows`.
- The top's own logic is 38,463 cells, above the locked ceiling of 36,000
  (the sign-off size bar, 1.5 times the ceiling, is met). Listed as
  `top_cells`.
- The shard's tree is over its shares of insertion (246 against 210 ps) and
  skew (88 against 50 ps) after the leaf clusters were made smaller to meet
  the clock slew limit. The top's tree reaches the shard pins at 363 ps
  against 330 ps on placement parasitics and at 278 ps on global-route ones.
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
| `make LEVEL=fcl_shard final gds abstract` | the shard through routing to its final database, GDS and views (`place`, `cts`, `groute`, `route` stop earlier) |
| `make LEVEL=fcl_top final gds views` | the top on the shard's final views, with the shard's GDS merged |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains and TAP description of both levels in `build/handoff` |
| `make LEVEL=... check-targets`, `make flat-sta clock-check reset-sim mbist-sim` | the project's own checks of the final levels, each with a `-bad` case that must fail |
| `make LEVEL=fcl_shard scan scan-check scan-sim` | scan stage, chain check and shift simulation |
| `make model` | Murphi models (outside CI) |
| `make fill` | reference model fill test |
| `make picture` | the layout picture above |

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed, so that every run starts from the committed files. A stage reruns
when the content of its inputs changes.
