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

The picture is the routed top (735.8 x 530.3 um) of run t14, signed off as
run t18, with the routed shard of run s20 (164.2 x 238.7 um) drawn into
each copy, the south row mirrored: macros in orange, standard cells in blue,
decaps and fillers left out. The channels between shards are kept free of
cells. `make picture` draws it from the most advanced databases in `build/`.

## Status

The shard is signed off (**SIGNOFF PASS**, run s20); the top is not
(**SIGNOFF OPEN**, run t18: hold and slew). RTL freeze is declared at commit `0bd70d5` (the specification,
section RTL freeze); later RTL changes name their reason in the commit. One
RTL change has followed: the Ethernet parser's later-beat store became a
packed array (`bb8efeb`), for the rtl check of the top's first sign-off run.

Both levels are routed with no violation and no unrouted net, streamed to
GDS and have had a whole `signoff run --record` in every mode, the top on the
shard's final views and GDS:

- Shard, run s20: the route of s10 (flow of `fd4c36c` from the power grid
  on), the ECO stage of `daa459d` (the clock nets that the repair leaves
  alone keep their route, every other net is routed again, and slew, setup
  and hold are repaired once more on the new guides) and the VT and final
  stages. `signoff run --record`: **SIGNOFF PASS**, 27 checks passed, among
  them slack (+7.2 ps setup at SS, +6.6 ps hold at FF, every mode),
  electrical (no pin over the 320 ps slew limit at any corner, worst 314.1
  ps at SS; s15 had 8 pins up to 373 ps), clocks (56.6 ps of clock slew at
  TT), constrained, IR, DRC, LVS, parasitics, equivalence, the RTL proof,
  gate-level simulation, mutants and coverage.
- Top, run t18: the final database of run t14, unchanged (t12's route,
  commit `5e7badb` from synthesis with the RTL of `bb8efeb`, the first ECO
  round of `cbe1b8c`, a second round `8_eco2` with the ECO code of
  `bfe3341`, and the VT and final stages, on the views of s15), with its GDS
  merged again with s20's shard GDS, signed off on s20's views and GDS.
  `signoff run --record` (`-j 8`): **SIGNOFF OPEN**, 27 checks passed,
  among them levels (the shard's run s20 says PASS), setup (+21.8 ps at
  SS), clocks (59.0 ps of clock slew at TT, limit 60), constrained, IR
  (1.03% VDD, 1.01% VSS against 1.8%), routing, DRC of the merged GDS (258
  rules), LVS, rtl, structure, crossings, gate-level simulation (24 of 24),
  equivalence, mutants (26 of 30, 18 of 20), coverage and power (716.6 mW at
  TT on the workload). Open under their rows: slack (hold -1.6 ps at FF in
  func and mbist and -0.8 ps in the scan modes, on learn-port inputs into
  `u_dispatch.learn_rule_q`) and electrical (two inputs of split clock leaf
  buffers at 328 ps against 320).
- The top's ECO stage at `daa459d` has been run once (t17, on t12's route,
  not signed off): its split leaves leave the shards' column nets alone and
  have repeaters on long links, and its clock slew at TT read 57.6 ps at
  worst, but its route missed hold by 14.9 ps at FF on a scan path into the
  far end of a split leaf (`u_report.taken_last_q[5]`), and a standalone
  reading found 62 of the top's own pins over the slew limit. A rebuild of
  the top from this commit gives t17's database, not t14's.

The project's own checks on the final levels (t18 with s20, run one by one
as `make signoff` runs them): the scan shift simulation passes all 36
chains, the scan-input proof passes at both levels, the four-state reset
simulation passes, the gate-level MBIST simulation passes all 80 macros in
3,202 core cycles, and the target checks of both levels pass. Flat timing
annotates every driver; it fails setup by 14.6 ps at SS (TNS -25.1 ps) on
two paths from `u_dispatch.bus_tag_q[7]` into `u_shard3` and `u_shard7`
(t14 with s15: -9.7 ps), and hold at FF passes (+6.6 ps). The clock tree
check fails: flat skew 161.0 ps against 100 and insertion 618.3 ps against
595 (t12: 573.4 ps), with `u_shard4`'s clock pin at 349.4 ps against its
330 ps budget. The cause is read: t14's ECO split the H-tree's column net
of `u_shard4` and put the pin two buffers behind the column buffer, and the
top's region feeds one buffer, 20 ps later at `u_dispatch`. The ECO of
`daa459d` no longer splits such a net, but t18 keeps t14's database.

| target | specification | measured | from |
|---|---|---|---|
| core clock, shard | 0.937 ns at SS with 5% OCV | +7.2 ps setup at SS, +6.6 ps hold at FF, every mode, extracted | `signoff run`, s20 |
| core clock, top | 0.937 ns at SS with 5% OCV | +21.8 ps setup at SS; hold -1.6 ps at FF in func and mbist and -0.8 ps in the scan modes (learn-port inputs into `u_dispatch.learn_rule_q`). **Miss** | `signoff run`, t18 |
| flat timing | both netlists, each shard copy's SPEF | setup -14.6 ps at SS (TNS -25.1 ps, two paths into the shards' `in_tag[7]`), hold +6.6 ps at FF, every driver annotated. **Miss** | `make flat-sta`, t18 with s20 |
| capacity | 8,192 flows | 8,192 slots; first FAILED insert at 70.4% fill (mean of 8 seeds, worst 66.6%), so about 5,770 flows. **Miss** | `make fill` |
| header interval | at most 4.0 cycles a port | 4.0 | bench `workload` |
| insert interval | at most 16.0 cycles | 16.0 | bench `workload` |
| latency | at most 15 cycles | 14 | bench `latency` |
| MBIST, all 80 macros | within 20,000 core cycles | 3,261 in the RTL bench; 3,202 in the gate-level MBIST simulation of the final netlists (t18 with s20) | bench `mbist`, `make mbist-sim` |
| cells, shard | planned about 24,000, locked ceiling 48,000 | 31,308 at synthesis (28,661 without buffers and ties); 37,565 in the final database (fillers, decaps and taps aside) | `signoff run`, target check, s20 |
| cells, top | planned about 18,000, locked ceiling 36,000 | 38,584 at synthesis, 35,346 without buffers; 46,282 routed. **Over the ceiling** | `signoff run`, t18 (t14's database) |
| SLVT share | at most 32% at each level | shard 4.7%, top 3.9% | target check, s20, t18 |
| shard utilization | 52% routed | 52.2% | target check, s20 |
| top aspect | about 1.4:1 | 1.388:1 (735.8 x 530.3 um) | target check, t18 |
| channels | at most 12 um | 11.79 um in the shard, 10.08 um between shards | target check |
| insertion delay | 595 ps flat; 330 ps to a shard pin and 210 ps inside | flat 618.3 ps over 61,122 flops. **Miss**; the AXI4-Lite tree 545.9 ps (limit 714); shard pins 293.8 to 349.4 ps at SS, u_shard4 over its 330 ps; inside the shard 229.5 ps mean (s13, the tree that s15 and s20 keep). **Over the shard's share** | `make clock-check`, t18 with s20 |
| skew | 100 ps flat, 50 ps inside a shard | flat 161.0 ps (457.3 to 618.3 ps); 91.9 ps inside each shard copy in the flat reading. **Miss** | `make clock-check`, t18 with s20 |
| scan | 4 chains a level, within 2%, lockups | shard 4 x 1,640/1,641 (0.06%); top 2,220/2,220/2,220/2,221 (0.05%) with 1 lockup latch; the shift simulation passes all 36 chains of the final netlists | target check, scan shift, t18 with s20 |
| IR drop | 0.6% shard, 1.8% top | shard 0.425% VDD, 0.364% VSS (s20); top 1.03% VDD, 1.01% VSS (t18) | `signoff run`, s20, t18 |
| DRC, LVS, antennas | clean | shard DRC and LVS clean (the kit has no antenna rules); top DRC (258 rules) and LVS clean, no routing short | `signoff run`, s20, t18 |
| coverage | 90% of lines and branches | 99.38% lines, 99.35% branches of the shard's run; 99.54% lines, 96.89% branches of the top's run | `signoff run`, s20, t18 |
| mutants | 26 of 30 and 14 of 20 | shard 29 of 30 and 19 of 20; top 26 of 30 and 18 of 20 | `signoff run`, s20, t18 |

The shard's figures come from run s20 and those of the top from run t18
(t14's database; sources named above; the records are in `runs/`); the
bench figures from both runs and from CI. CI's runs on clean clones of
`daa459d` and `013d773` passed (8 passed, 0 failed, 13 and 12 minutes,
empty HOME); later commits change only documents.

### Open items

- Top, t18: hold misses by 1.6 ps at FF in func and mbist and by 0.8 ps in
  the scan modes, on learn-port inputs, whose register is clocked 20 ps
  later than in t12 because t14's ECO split the column net that also feeds
  the top's region trees. Two inputs of split clock leaf buffers are at 328
  ps against the 320 ps slew limit: 160 and 170 um links of the split
  chains, routed on M2. The ECO of `daa459d` mends both causes, but its one
  run on the top (t17) missed hold by 14.9 ps at FF on a scan path into the
  far end of a split leaf, and a standalone reading found 62 of the top's
  own pins over the slew limit (cause not read); no second round has been
  run on it. A rebuild of the top from this commit gives t17, not t14.
- The ECO's second repair reads the kept clock nets' SPEF after the
  router's estimate; right after that read the timer reads far lighter
  data nets than the guides give (s20: +140.1 ps of setup at SS), and
  whether the repairs then see the router's parasitics is not settled.
- The shard's tree is over its shares of insertion and skew (row
  `shard_clock_budget`).
- Flat timing (t18 with s20): setup -14.6 ps at SS on two top-to-shard
  paths that the top's sign-off, on the shard's timing views, reads as met.
  The flat clock check misses skew (161.0 ps against 100) and insertion
  (618.3 ps against 595; 573.4 ps before t14's ECO rounds).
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
