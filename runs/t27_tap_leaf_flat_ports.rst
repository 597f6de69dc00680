Run t27: the TAP leaf, the flat port budgets and the fix stage's buffers
========================================================================

t27 is the top built by the flow of ``6f36645`` from its tree stage on, on
s28's views, eight threads. Its stages up to the scan stage are t26's: their
inputs are unchanged since t26 (the content stamps kept them), and the
shard's views, written again from a copy of s28's final database by the
view stage of ``6f36645``, are byte for byte s28's. The tree stage and the
ECO of ``6f36645`` are those of ``927dd2c`` and ``67ffba7``, which count a
clock net as a leaf when its sinks are neither tree buffers nor macros.
The sign-off run and the project's own checks ran in the snapshot of
``d2c5d01``, whose flow stages are those of ``6f36645``.

s29 was to be the shard built again by the same flow, beside t27, in a
folder of its own. Its tree stage differs from s28's in one cell: the
legaliser's mirroring step turned 14,722 instances against s28's 14,721
(``DPL-0020``; apart from run times and the HPWL after it, 0.5 um apart, the stage's log is the same line for line), so a
shard built again cannot give the same views, and a top on them would start
again from its floorplan. s29's ECO route was stopped once by the kernel's
out-of-memory killer (22 GB, beside t27's sign-off run and own checks), and
the run was then stopped to give the machine to t28. s29 has no result;
the pair signed off in this build is s28 and t27.

How the runs shared the machine: the detailed routes of both levels take 20
to 31 GB each, so a wrapper outside the repository let one detailed route
(route, the ECO's route session or the fix stage's route) run at a time;
waiting on it changes nothing in a run. t27's first start was stopped by
mistake 4 minutes into its detailed route, together with s29, and started
again 41 minutes later from the route.

The TAP leaf
------------

t26 failed clock slew at TT on 7 pins of ``clknet_4_5_0_tap_tck``, a leaf
holding the TAP's clock inverter beside ten flops up to 77.1 um from its
buffer, which the leaf reach and the ECO took for no leaf. t27's tree stage
moved that buffer to its sinks' centre (far sink 77.1 to 13.5 um;
``reports/6_clock_leaves.rpt``: 20 of 275 leaves split or moved). At global route (10 minutes, no overflow) the flow's clock estimate,
read by the record's probe, put the worst clock pin at 80.8 ps at SS on
the shard pin ``u_shard0/clk``, where t26's read 86.3 ps at
``u_tap.dr_shift[11]_reg/CLK``; setup +1.0 ps at SS (t26: -11.3), hold
+17.2 ps at SS and +9.9 ps at FF; the top's flops at 479.4 to 542.0 ps and
the shard pins at 275.2 to 281.5 ps (6.4 ps of spread; t26: 18.5).

.. list-table:: t27's stages, eight threads
   :header-rows: 1

   * - stage
     - minutes
   * - floorplan to the scan stage
     - t26's (inputs unchanged)
   * - tree
     - 14
   * - global route
     - 10
   * - detailed route (0 violations)
     - 42
   * - ECO, with its route session (43 minutes, 0 violations)
     - 47
   * - VT
     - 1.5
   * - fix (four mode sessions 7, route of 98 nets in one attempt, 0
       violations, 29)
     - 36
   * - final, views, GDS with the shards merged
     - 9

The ECO read setup -29.7 ps at SS and hold -3.1 ps at FF on the first
route's extraction, and resized 4 clock buffers for clock slew, split no
clock net and put 8 buffers on nets slowed by their wire. The fix stage's
modes: scan_shift 30 hold buffers, scan_capture 3, mbist 14 slew buffers,
func 6 hold buffers. The final stage reads setup +7.7 ps at SS and hold
+10.1 ps at FF; the tree at SS from 480.3 to 539.4 ps over the top's 8,634
flops (59.0 ps) and 269.7 to 283.4 ps at the eight shard pins (13.7 ps;
t26: 29.2); ``axil_clk`` 569.7 to 591.5 ps; ``tck`` 423.5 to 475.9 ps.

Sign-off
--------

``signoff run --record`` (``signoff/fcl_top.toml``, six jobs, 70
minutes, in the snapshot of ``d2c5d01``): **SIGNOFF FAIL**, 28 checks
passed, electrical failed. Clocks passed (38 items): clock slew 58.9 ps at
TT against 60, skew 69.4 ps, insertion 548.5 ps, port skew 54.8 ps; the TAP
leaf is mended. Slack passed in every mode and corner (setup +7.9 ps at SS
in func and mbist, hold +10.1 ps at FF, with s28's derated views); IR
1.036%; DRC of the merged GDS and LVS clean; goals (die 390,211 um2);
mutants 28 of 30 and 18 of 20; power 723.1 mW; 46,866 placed cells.
Electrical failed on 2 pins over 320 ps at SS in each of the four modes,
``wire16915/A`` 358.8 ps and ``wire16952/A`` 329.0 ps; no pending row
covered them, hence FAIL rather than OPEN.

Electrical: the fix stage's buffers. The two pins over 320 ps sit on the
repeater chains of ``test_si[11]`` and ``test_si[6]``, which run from the
west edge to the shards' scan inputs through ``BUFx16f`` repeaters. The fix
stage's mbist session found 14 slew violations on the final route's
extraction and split each net with a buffer; on these two it put a
``BUFx2`` 80 and 61 um from the driving ``BUFx16f`` (pin to pin, of 234
and 199 um), leaving 153 and 137 um to the next ``BUFx16f``. A new net has no extraction in that session, so
repair_design sized the buffer by pin load alone; after the stage's route
the two read 358.8 and 329.0 ps at SS (t26's sign-off had no pin over the limit, worst 306.5 ps). ``b14db44``
keeps the stage's slew repair to buffers of ``BUFx6f`` and up (the ECO's
wire buffer).

The project's own checks
------------------------

In the snapshot of ``d2c5d01``, on t27 with s28 (the flat checks read both
sign-off runs' netlists and SPEF):

- Flat timing: **FAIL** on setup at SS, WNS -8.2 ps, TNS -72.6 ps, 357,082
  leaf cells, every driver annotated; hold at FF passes, +9.8 ps. The five
  worst paths all run from ``rpt_ready`` into ``u_report.offered_q`` (the
  worst into ``offered_q[79]``).
- Flat clock check: **PASS** at SS in func, insertion 559.7 ps over 61,122
  flops (limit 595), skew 79.9 ps (479.8 to 559.7 ps; limit 100), the
  AXI4-Lite tree 591.5 ps (limit 714); the top's flops 479.8 to 534.1 ps;
  the shard pins 290.7 to 304.9 ps (budget 320); each shard copy 61.1 to
  61.2 ps of skew (budget 65).
- Scan shift simulation of all 36 chains, the scan-input proof (36 inputs),
  the targets (SLVT 5.6%), the four-state reset simulation: pass. The
  gate-level MBIST simulation runs all 80 macros through March C- in 3,202
  core cycles.

Flat timing: the mean arrival. Every clk port delay counts from the mean
clock arrival at the registers that the reading sees. The flat reading
sees the shards' 52,488 flops too, which arrive later than the top's own:
it refers ``rpt_ready`` to a clock arrival of 518.9 ps at SS, where t27's
sign-off run refers it to ``u_dispatch.bus_key_q[244]_reg/CLK`` at 508.1 ps
(its ``timing/func/SS/setup.rpt``), 10.8 ps earlier. On the worst path,
through four buffers to 13 of the report FIFO's flops, the sign-off run's
arrival is 1,326.9 ps and the flat reading's 1,337.7 ps against nearly the
same required time, so the top's repairs met a budget that flat timing
reads as 10.8 ps tighter. t26 passed flat timing by 0.5 ps with the same
kind of gap. ``c4403c1`` makes the flow's own reading (no mode named) take
the -max delays of the ingress, ``rpt_ready`` and learn inputs 15 ps later;
sign-off, the flat check and the flow's named-mode stages read the modes as
written.

t28: the two mends
------------------

Scratch run t28 is the top from its floorplan by the flow of ``b14db44``
(``d2c5d01`` with the two mends) on s28's views, eight threads; the
constraints' comment on the margin was corrected after it started (to the
sign-off run's reference above), with no change to what they set. It had
not ended when this record was written.
