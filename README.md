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

The picture is the routed top (735.8 x 530.3 um) of run t21 with the routed
shard of run s20 (164.2 x 238.7 um) drawn into each copy, the south row
mirrored: macros in orange, standard cells in blue, decaps and fillers left
out. The channels between shards are kept free of cells. `make picture`
draws it from the most advanced databases in `build/`.

## Status

The shard is signed off (**SIGNOFF PASS**, run s20, built with the ECO stage
of `daa459d`); the top is not (**SIGNOFF OPEN**, run t21, built with the
flow of `ba9a4a7`, this commit's but for comments: hold on one scan-mode port path and slew on the sinks of two nets). RTL freeze is declared at commit
`0bd70d5` (the specification, section RTL freeze); later RTL changes name
their reason in the commit. One RTL change has followed: the Ethernet
parser's later-beat store became a packed array (`bb8efeb`), for the rtl
check of the top's first sign-off run.

Both levels are routed with no violation and no unrouted net, streamed to
GDS and have had a whole `signoff run --record` in every mode, the top on the
shard's final views and GDS:

- Shard, run s20: the route of s10 (flow of `fd4c36c` from the power grid
  on), the ECO stage of `daa459d` and the VT and final stages.
  `signoff run --record`: **SIGNOFF PASS**, 27 checks passed, among them
  slack (+7.2 ps setup at SS, +6.6 ps hold at FF, every mode), electrical
  (no pin over the 320 ps slew limit at any corner, worst 314.1 ps at SS),
  clocks (56.6 ps of clock slew at TT), constrained, IR, DRC, LVS,
  parasitics, equivalence, the RTL proof, gate-level simulation, mutants
  and coverage. The ECO stage has changed since (below), and no shard run
  has been made with this commit's flow: run s21, with the second repair
  of `792e3f6`, was stopped in its detailed route when `ba9a4a7` changed
  the stage again.
- Top, run t21: t12's route (commit `5e7badb` from synthesis with the RTL
  of `bb8efeb`), then the ECO and VT stages of `ba9a4a7`, on s20's views
  and GDS. The ECO's hold session reads the SDC after the extraction, as
  sign-off does, and buffers the port paths of the scan modes; its first
  repair works on the extraction with a 20% capacitance margin; every net
  but the clock nets that the repair leaves alone is routed again; a
  second repair runs on the router's estimate of every net; the level is
  routed again in detail. The VT stage gives the drivers of slow pins the
  SLVT flavour, then swaps flavours for setup and hold. `signoff run
  --record` (`-j 8`): **SIGNOFF OPEN**, 27 checks
  passed, among them levels (the shard's run s20 says PASS), setup (+9.1 ps
  at SS), hold in func and mbist (+0.97 ps at FF), clocks (55.4 ps of clock
  slew at TT), capacitance, constrained, IR (1.06% VDD, 1.01% VSS against
  1.8%), routing, DRC of the merged GDS (258 rules), LVS, rtl, structure,
  crossings, gate-level simulation (24 of 24), equivalence, mutants (26 of
  30, 18 of 20), coverage and power (716.7 mW at TT on the workload). Open
  under their rows: slack (hold -8.1 ps at FF in the scan modes, one
  endpoint, `s_axil_wdata[1]` into `u_axil.w_value_q[1]`) and electrical
  (41 pins over the 320 ps slew limit at FF and 25 at SS, worst 374.4 ps,
  on the sinks of `net12359` and one other net).
- Earlier tops, which this commit does not build: t18 (t14's database,
  the ECO code of `cbe1b8c` and `bfe3341`): SIGNOFF OPEN, hold -1.6 ps at
  FF on learn-port inputs and two split clock leaf inputs at 328.2 ps;
  t19v (the ECO of `792e3f6`, the VT stage of `5df8236`): SIGNOFF FAIL,
  hold -8.4 ps at FF in func and -12.7 ps in the scan modes on port
  paths, three scan-input buffers at up to 197.2 fF against 184.3, and
  62.2 ps of clock slew at TT against 60. Their records are in `runs/`.

What the runs of this commit's parents found (record
`runs/t19_t20_eco_estimate_and_slew.rst`):

- The ECO's second repair had timed the data nets without wires: reading
  the kept clock nets' SPEF after the router's estimate removed the
  estimate of every other net (a probe, `runs/probes/spef_read.tcl`). It
  now runs on the router's estimate of every net (`792e3f6`).
- Sign-off counts port delays from the register nearest the mean clock
  arrival, measured when the SDC is read after its SPEF; the flow read
  the SDC first and measured without wires, so its port-path hold read up
  to 15 ps better than sign-off's (t19v). Every stage that reads a SPEF
  now reads the SDC after it (`ba9a4a7`); in t21 the func and mbist hold
  misses of t19v are gone.
- A last repair that routes only the nets it changes does not work with
  this router: with the other nets' wires kept, the detailed router read
  some 600,000 violations early in its first iteration, with or without
  their guides. Not kept.

The project's own checks on the final levels (t21 with s20, run one by one
as `make signoff` runs them): the scan shift simulation passes all 36
chains, the scan-input proof passes at both levels, the four-state reset
simulation passes, the gate-level MBIST simulation passes all 80 macros in
3,202 core cycles, and the target checks of both levels pass. Flat timing
annotates every driver and passes: setup +5.0 ps at SS, hold +6.6 ps at FF
(t18 missed setup by 14.6 ps). The clock tree check fails skew only: 134.9
ps (446.1 to 580.9 ps) against 100, with 91.9 ps of it inside each shard
copy; insertion is 580.9 ps against 595 and every shard clock pin meets its
330 ps budget (299.6 to 309.3 ps). The shard's own checks come from s20.

| target | specification | measured | from |
|---|---|---|---|
| core clock, shard | 0.937 ns at SS with 5% OCV | +7.2 ps setup at SS, +6.6 ps hold at FF, every mode, extracted | `signoff run`, s20 |
| core clock, top | 0.937 ns at SS with 5% OCV | +9.1 ps setup at SS; hold +0.97 ps at FF in func and mbist, -8.1 ps at FF in the scan modes (one port path, `s_axil_wdata[1]` into `u_axil.w_value_q[1]`). **Miss** | `signoff run`, t21 |
| flat timing | both netlists, each shard copy's SPEF | setup +5.0 ps at SS, hold +6.6 ps at FF, every driver annotated | `make flat-sta`, t21 with s20 |
| capacity | 8,192 flows | 8,192 slots; first FAILED insert at 70.4% fill (mean of 8 seeds, worst 66.6%), so about 5,770 flows. **Miss** | `make fill` |
| header interval | at most 4.0 cycles a port | 4.0 | bench `workload` |
| insert interval | at most 16.0 cycles | 16.0 | bench `workload` |
| latency | at most 15 cycles | 14 | bench `latency` |
| MBIST, all 80 macros | within 20,000 core cycles | 3,261 in the RTL bench; 3,202 in the gate-level MBIST simulation of the final netlists (t21 with s20) | bench `mbist`, `make mbist-sim` |
| cells, shard | planned about 24,000, locked ceiling 48,000 | 31,308 at synthesis (28,661 without buffers and ties); 37,565 in the final database (fillers, decaps and taps aside) | `signoff run`, target check, s20 |
| cells, top | planned about 18,000, locked ceiling 36,000 | 38,584 at synthesis, 35,346 without buffers; 46,956 routed. **Over the ceiling** | `signoff run`, target check, t21 |
| SLVT share | at most 32% at each level | shard 4.7%, top 3.9% | target check, s20, t21 |
| shard utilization | 52% routed | 52.2% | target check, s20 |
| top aspect | about 1.4:1 | 1.388:1 (735.9 x 530.3 um) | target check, t21 |
| channels | at most 12 um | 11.79 um in the shard, 10.08 um between shards | target check |
| insertion delay | 595 ps flat; 330 ps to a shard pin and 210 ps inside | flat 580.9 ps over 61,122 flops; the AXI4-Lite tree 545.3 ps (limit 714); shard pins 299.6 to 309.3 ps at SS; inside the shard 229.5 ps mean (s13, the tree that s15 and s20 keep). **Over the shard's share** | `make clock-check`, t21 with s20 |
| skew | 100 ps flat, 50 ps inside a shard | flat 134.9 ps (446.1 to 580.9 ps); 91.9 ps inside each shard copy in the flat reading. **Miss** | `make clock-check`, t21 with s20 |
| scan | 4 chains a level, within 2%, lockups | shard 4 x 1,640/1,641 (0.06%); top 2,220/2,220/2,220/2,221 (0.05%) with 1 lockup latch; the shift simulation passes all 36 chains of the final netlists | target check, scan shift, t21 with s20 |
| IR drop | 0.6% shard, 1.8% top | shard 0.425% VDD, 0.364% VSS (s20); top 1.06% VDD, 1.01% VSS (t21) | `signoff run`, s20, t21 |
| DRC, LVS, antennas | clean | shard DRC and LVS clean (the kit has no antenna rules); top DRC (258 rules) and LVS clean, no routing short | `signoff run`, s20, t21 |
| coverage | 90% of lines and branches | 99.38% lines, 99.35% branches of the shard's run; 99.54% lines, 96.89% branches of the top's run | `signoff run`, s20, t21 |
| mutants | 26 of 30 and 14 of 20 | shard 29 of 30 and 19 of 20; top 26 of 30 and 18 of 20 | `signoff run`, s20, t21 |

The shard's figures come from run s20 and those of the top from run t21
(sources named above; the records are in `runs/`); the bench figures from
both runs and from CI. CI's run on a clean clone of `c025eaa` passed (8
passed, 0 failed, 12 minutes, empty HOME); later commits change only
comments and documents. t21 ran the flow of `ba9a4a7`, which differs from
this commit's in comments only.

### Open items

- Top, t21: 41 pins over the 320 ps slew limit at FF (25 at SS), up to
  374.4 ps, on the sinks of `net12359` (an LVT BUFx10 from placement with
  79 sinks, which the VT stage took to SLVT) and of one other net. The
  ECO's second repair, on the router's estimate, does not buffer the net,
  and the new route leaves it slow; t19 had it under the limit, t17, t20
  and t21 not. Hold misses by 8.1 ps at FF in the scan modes on
  the port path from `s_axil_wdata[1]`: the hold session buffers such paths
  to 10 ps on the old route, and the new route takes this one back under
  zero. Neither has a fix in the flow yet.
- The ECO's global-route estimate reads far worse than the extraction on
  the top (t19 and t21: hold -136 ps at SS and -108 ps at FF, where the
  extraction ahead of it read +13.8 and +0.7 ps), and the second repair
  then puts 650 hold buffers in; which paths read so is not known.
- No shard run has been made with this commit's flow. A rebuild from a
  clean checkout runs the shard's ECO anew, so its views change, and then
  the top from its floorplan, since every top stage depends on them; t21
  took t12's route and stages with `make -o`. Neither rebuild has been run
  with this commit's flow.
- The shard's tree is over its shares of insertion and skew (row
  `shard_clock_budget`).
- Flat timing (t21 with s20): setup and hold pass; the flat clock check
  misses skew (134.9 ps against 100).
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
