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

The picture is the routed top (735.8 x 530.3 um) of run t9, with the routed
shard of run s10 (164.2 x 238.7 um) drawn into each copy, the south row
mirrored: macros in orange, standard cells in blue, decaps and fillers left
out. The channels between shards are kept free of cells. `make picture`
draws it from the most advanced databases in `build/`.

## Status

Not signed off. RTL freeze is declared at commit `0bd70d5` (the specification,
section RTL freeze); later RTL changes name their reason in the commit. No
RTL has changed since.

Both levels are routed with no violation, streamed to GDS and have had a
whole `signoff run` in every mode:

- Shard, run s10: the flow of commit `fd4c36c` from the power grid on
  (the synthesized netlist and floorplan of s8), with the ECO stage. Its
  sign-off run read the configuration of `signoff/fcl_shard.toml` with the
  files of run s10, because the top's run still read the s8 shard at that
  time. It read SIGNOFF FAIL with 23 checks passed: IR (0.410% VDD, 0.362% VSS, after the grid fix), gate-level simulation (24 of 24), mutants (29 of 30), DRC, LVS, equivalence, the RTL proof and crossings among them. It failed on the clock slew at TT (7 pins at 61.9 ps against 60), on the record (setup moved from s8's recorded -13.4 ps), and on the IR pending row, which was then removed; setup (-55.3 ps) and slew (4 pins) were open under their rows.
- Top, run t9: commit `8bf611f` (its final stage `28a68ff`) from the scanned database of t8 on, with
  the shard views of s8. Its sign-off run (`-j 4`, with the s8 shard's
  views, GDS and sign-off run) read SIGNOFF FAIL. Eighteen checks passed, among them DRC of the merged GDS, LVS, equivalence, mutants (26 of 30), the bench and its goals, coverage, power (715 mW at TT on the workload), placement and grid. It failed structure, crossings and gate-level simulation (all three mended since in the configuration and the macro model, not yet read by a run), macros, electrical, slack, rtl, IR, routing, clocks, levels (the s8 shard fails) and record (the run was made without `--record`). The remaining misses are rows of `signoff/pending`.

The project's own checks on the final levels (t9 with the s8 shard, whose
final netlist and parasitics the flat scripts read): the scan shift simulation passes all 36 chains, the target checks of both levels pass every item, the scan-input proof passes at both levels, and the four-state reset simulation passes. Flat timing fails setup at SS by 20.6 ps on ingress inputs (hold at FF passes), and the clock tree check fails flat skew (134.4 ps against 100; insertion 562.3 ps meets 595). The gate-level MBIST simulation of the final netlists passes all 80 macros in 3,202 core cycles.

| target | specification | measured | from |
|---|---|---|---|
| core clock, shard | 0.937 ns at SS with 5% OCV | -55.3 ps setup at SS (15 endpoints, MBIST write data into `u_sram3`), +6.2 ps hold at FF, extracted. **Miss** | `signoff run`, s10 |
| core clock, top | 0.937 ns at SS with 5% OCV | -16.1 ps setup at SS (13 endpoints in the hash signature tree); hold at FF met in func, -315 ps at SS in the scan modes (247 AXI4-Lite endpoints). **Miss** | `signoff run`, t9 |
| flat timing | both netlists, each shard copy's SPEF | -20.6 ps setup at SS on ingress inputs; hold at FF met | `make flat-sta`, t9 with s8 |
| capacity | 8,192 flows | 8,192 slots; first FAILED insert at 70.4% fill (mean of 8 seeds, worst 66.6%), so about 5,770 flows. **Miss** | `make fill` |
| header interval | at most 4.0 cycles a port | 4.0 | bench `workload` |
| insert interval | at most 16.0 cycles | 16.0 | bench `workload` |
| latency | at most 15 cycles | 14 | bench `latency` |
| MBIST, all 80 macros | within 20,000 core cycles | 3,261 in the RTL bench; 3,202 in the gate-level MBIST simulation of the final netlists (t9 with s8) | bench `mbist`, `make mbist-sim` |
| cells, shard | planned about 24,000, locked ceiling 48,000 | 31,308 at synthesis; the plan is corrected to about 31,000 | `1_synth`, s8 |
| cells, top | planned about 18,000, locked ceiling 36,000 | 38,463 at synthesis, 35,281 without buffers; 46,474 routed. **Over the ceiling** | `1_synth`, t8; target check, t9 |
| SLVT share | at most 32% at each level | shard 4.1% (s8); top 3.0% | target check |
| shard utilization | 52% routed | 52.1% (s8) | target check |
| top aspect | about 1.4:1 | 1.388:1 (735.8 x 530.3 um) | target check, t9 |
| channels | at most 12 um | 11.79 um in the shard, 10.08 um between shards | target check |
| insertion delay | 595 ps flat; 330 ps to a shard pin and 210 ps inside | flat 562.3 ps over 61,122 flops; top flops 428 to 496 ps and shard pins 268 to 276 ps at SS after extraction. **Over the shard's share** | `make clock-check`, t9 |
| skew | 100 ps flat, 50 ps inside a shard | flat 134.4 ps (427.9 to 562.3 ps), 87.6 ps inside each shard (s8). **Miss**; 68 ps over the top's flops. **Over the share** | `make clock-check`, t9 |
| scan | 4 chains a level, within 2%, lockups | shard 4 x 1,640/1,641 (0.06%); top 2,220/2,220/2,220/2,221 (0.05%) with 2 lockup latches; shift simulation passes all 36 chains of the final netlists | target check, scan shift, t9 |
| IR drop | 0.6% shard, 1.8% top | shard 0.410% VDD, 0.362% VSS (s10); top 3.91% on VSS. **Miss** on the top | `signoff run`, s10, t9 |
| DRC, LVS, antennas | clean | shard DRC and LVS clean (the kit has no antenna rules); top LVS clean, DRC clean (258 rules); 8 shorts of the top's VSS rail with the shard obstruction on M2 | `signoff run`, s10, t9 |
| coverage | 90% of lines and branches | 99.35% lines, 96.71% branches (in CI) | `signoff --only coverage` |
| mutants | 26 of 30 and 14 of 20 | top 26 of 30 and 18 of 20 (signoff run, t9); shard 29 of 30 and 19 of 20 (s10) | CI, s10 |

The shard's figures come from run s10 and those of the top from run t9
(commits named above); the bench and CI figures from CI's run on a clean
clone of `c3cdbff` (8 passed, 0 failed, 13.2 minutes, empty HOME) and again on `8f900e1` (8 passed, 0 failed, 14.5 minutes); later commits change only documents.

### Open items

- The top's sign-off misses, each with its cause in the run record of t9:
  the abstract that the top was floorplanned on is an earlier shard run's
  (macros), `test_mode`, the `tck` port wire and the `test_so` gates are
  unbuffered nets under case analysis (electrical, clocks), setup in the
  hash signature tree (-16.1 ps), hold in the scan modes on the AXI4-Lite
  tree (the delay chain stood after the test clock mux; the tree stage is
  changed, and a placement-level run t10 went from -526 to -268 ps), the
  rtl check's 160 registers of `u_parser_eth` with no partner or a
  different next state (cause not found), 3.9% IR drop on VSS, and the top's
  M2 rail ending on each shard's obstruction. The structure and crossings
  misses and the macro model's stuck bit in gate-level runs are mended in
  the configuration and the model but not yet read by a run. The top must
  be floorplanned again on the new shard abstract, so it is rebuilt from
  its floorplan in the next run.
- The shard's ECO stage routes the whole level again, because the router
  keeps old wires as obstacles: s10's repair reached +15.4 ps on the old
  wires and -55.3 ps after the new route. An incremental route of only the
  changed nets is still to be found.
- The table cannot hold 8,192 flows: a two-way table of two-slot buckets stops
  placing near 70% fill with 16 moves. This is a property of the structure
  that the plan fixes, listed as `capacity_flows`.
- The top's own logic is 38,463 cells, above the locked ceiling of 36,000
  (the sign-off size bar, 1.5 times the ceiling, is met). Listed as
  `top_cells`.
- The shard's tree is over its shares of insertion (246 against 210 ps) and
  skew (88 against 50 ps) in s8.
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
| `make LEVEL=fcl_shard final gds abstract` | the shard through routing and the ECO stage to its final database, GDS and views (`place`, `cts`, `groute`, `route`, `eco` stop earlier; `ECO_LEVELS` names the levels that take the ECO stage) |
| `make LEVEL=fcl_top final gds views` | the top on the shard's final views, with the shard's GDS merged |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains and TAP description of both levels in `build/handoff` |
| `make LEVEL=... check-targets scan-input-check`, `make flat-sta clock-check reset-sim mbist-sim` | the project's own checks of the final levels, each with a `-bad` case that must fail |
| `make LEVEL=fcl_shard scan scan-check scan-sim` | scan stage, chain check and shift simulation |
| `make model` | Murphi models (outside CI) |
| `make fill` | reference model fill test |
| `make picture` | the layout picture above |

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed, so that every run starts from the committed files. A stage reruns
when the content of its inputs changes.
