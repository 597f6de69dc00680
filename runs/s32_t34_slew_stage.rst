t33's sign-off, the slew stage, and the rebuild on a new machine
==============================================================

Run t33, the top of this round's RTL (record
``runs/s31_t32_mbist_dispatch_power.rst``), reached its final stage and
sign-off, which failed electrical on two pins. Its machine was then
replaced, so its folder, its reports and its sign-off run's report were
lost; the figures below are those read from them while the run was
going. The shard and the top are built again on the new machine (s32 and
t34), and the top takes a new stage, 8_slew, for nets like t33's two.

t33 to its final stage
----------------------

The fix stage's route (214 nets) ended with no violation. The final
stage's own reading (``9_slacks.rpt``):

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
   * - slow (SS)
     - +3.4
     - +28.5
   * - fast (FF)
     - +140.1
     - +9.9

Its area report gave 263,972 instances, 208,037 of them fillers and 8,908
taps, a design area of 321,211 um2 and 85% utilization; its classes of
standard cells were 719 buffers, 505 clock buffers, 10,137 repair
buffers, 4,456 inverters, 9,017 sequential cells, 22,051 combinational
cells and 134 ties (47,019 in those classes).

t33's sign-off
--------------

``signoff run signoff/fcl_top.toml -j 10 --record``, on t33 with s31's
views, in the release clone. About half an hour in, these checks had
passed: lock, design, size, structure, crossings, lvs, equiv, routing,
placement, bench, rtl, power, parasitics, mutants, slack (72 of 72 items)
and corners. Electrical had **failed**: two pins over the 320 ps limit in
every mode and corner, at SS:

- ``wire20531/A``, 394.6 ps, on ``net17509`` from ``wire17510`` at
  (41.148, 55.08) um to ``wire20531`` at (41.148, 212.76) um;
- ``wire20530/A``, 354.5 ps, on ``net17516`` from ``wire17517`` at
  (41.148, 54.27) um to ``wire20530`` at (41.148, 212.49) um.

Each is a two-pin net of about 158 um straight north along the west side,
from one ``BUFx16f`` to the next. The machine was stopped about 90
minutes into the run, before its DRC, IR, clock and remaining checks had
ended, so their verdicts were not read and no record was written; the
shard's ``signoff run --release`` on s31, started beside it, was stopped
with it and had not ended either.

The flow had seen both pins. The VT stage reported them (FLW-0179, 394.6
and 354.5 ps after its swaps); their drivers are already of the largest
buffer, so a flavour swap does not mend them. The fix stage's slew repair
(``repair_design`` in the mbist and func sessions, on the route's
extraction) found two slew violations and changed nothing: it sizes a
driver or buffers a net by pin load, and the wire sets these nets' edges.
The ECO puts a buffer midway on each net slowed by its wire, but on its own
route, before the ECO's new route, the VT stage and the fix stage; nothing
after that buffers such a net. The nets' routing layers were not read
before the machine was replaced.

The slew stage
--------------

``flow/slew.tcl`` (stage 8_slew, ``SLEW_LEVELS``, the top only) runs
between the fix stage and the final stage. It extracts the fix stage's
route in a session of its own, reads it with the SDC of mode func after
the SPEF, as the final stage does, and gives each signal net that has an
input pin at 300 ps or more (the larger of SS and FF) a ``BUFx6f`` midway
between its driver and the centre of its sinks, as the ECO does on its
route. The new buffers are legalized alone, the nets that change lose
their wires, and a route of those nets follows in a session of its own,
with the fix stage's retries for pins without access points. Where no net
is found it writes the fix stage's database unchanged. It judges nothing;
sign-off reads the result.

A run of the stage outside the flow, on s32's fix stage database with the
limit lowered to 290 ps (``SLEW_STAGE_LIMIT``, two threads), found two
nets (``net8531``, 293.5 ps at ``_49133_/A``, and ``net8148``, 315.7 ps at
``_49981_/B2``), put a buffer on each and cleared four nets' wires.
Its route session (two threads, beside t34) routed the four nets with no
violation and wrote the stage's database after 68 minutes, most of them
the detailed router's passes over the whole shard. The session then
stopped on an error (``invalid command name "unrouted]"``) after its last
command: ``flow/slew.tcl`` had been edited during the run (``af8d354``
added five comment lines), and OpenROAD reads a script as it runs it, so
it read on from the old file's length in the new file. A script is
therefore not to be edited while a run reads it.

On that database, a probe with the flow's extraction and the SDC of mode
func (``runs/probes/slew_pins.tcl``, one thread, beside the fix stage's database read the
same way) read:

.. list-table::
   :header-rows: 1

   * - reading
     - fix stage (s32)
     - after the slew stage
   * - ``_49133_/A`` slew
     - 293.5 ps
     - 129.5 ps
   * - ``_49981_/B2`` slew
     - 315.7 ps
     - 189.9 ps
   * - setup at SS
     - +1.1 ps
     - +2.8 ps
   * - hold at FF
     - +9.8 ps
     - +10.0 ps

The stage is not in the shard's flow, so s32's views and sign-off are the
fix stage's.

Top t34
-------

t34 is ``make LEVEL=fcl_top THREADS=10 fix`` of ``8110cce`` on s32's
views, in the same clone, ten threads from the floorplan on (the top's
synthesis had run there beside s32's first stages). The clone was moved to
``d743616`` during its global route stage, so its 8_ports stage reads that
commit's ``flow/ports.tcl`` (a comment changed), and its slew and final
stages are to follow from ``make LEVEL=fcl_top final gds views``.

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS
     - hold
   * - placement (ideal clocks)
     - -246.9 ps, TNS -138.7 ns
     - not read
   * - tree stage
     - -66.5 ps, TNS -0.18 ns (t33: -126.1 ps, -36.0 ns)
     - +8.8 ps at FF
   * - global route, before repair (first route with two extra rounds, as
       t33)
     - -100.4 ps, TNS -10.9 ns (t33: -161.3 ps, -65.4 ns)
     - -83.3 ps at SS, -44.9 ps at FF
   * - global route, repaired
     - -45.4 ps, TNS -85.1 ps (t33: -75.1 ps, -2.1 ns)
     - +10.5 ps at SS, +10.0 ps at FF

Floorplan to scan took 16 minutes and the tree stage 15; the detailed
route took 16 minutes of the router's time and ended with no violation.
8_ports moved one gate (``_41511_``), removed four buffers and took two
inputs ahead of their buffers, with the ready ports at -432.3, -407.1 and
-471.0 ps in its placement estimate before the ECO (t33: one OR4 moved,
seven buffers removed). The fix stage read setup +15.7 ps at SS; the slew
stage buffered one net (``net20261``, 324.1 ps at ``wire20261/A``, on the
west side) and routed it with no violation; the final stage read setup
+9.1 ps at SS and hold +9.4 ps at FF.

``signoff run signoff/fcl_top.toml -j 12 --record`` on t34 with s32 gave
**SIGNOFF FAIL** on crossings alone, 28 checks passed: slack (setup
+15.7 ps at SS, hold +9.4 ps at FF, every mode), electrical (worst slew
283.8 ps at ``wire17244/A``), clocks (38 of 38, clock slew 51.5 ps, port
skew 32.4 ps on clk), IR 1.083% VDD and 1.063% VSS against 1.8%, DRC and
LVS clean, mutants, power 758.4 mW over the window, 47,589 placed cells.
Crossings failed in func, scan_capture and mbist: the stale flag
(``u_mbist_ctrl.stale_q_reg``, clk) reaches the done flags' synchronizer
first stages in tck, and the configuration named it only as a gate of the
done flags' entry. ``31a9d88`` adds its own entry; with it ``signoff run
--only crossings`` on t34 passed (14 of 14). No record was written. The
project's own checks on t34 with s32 pass: scan shift, scan inputs,
targets, reset and MBIST simulations (3,202 cycles), flat timing (func
setup +1.0 ps at SS, hold +9.6 ps at FF) and the flat clock check
(insertion 571.6 ps, skew 93.1 ps).

That first run was made in the clone at ``b4a83a7``. ``signoff run
signoff/fcl_top.toml -j 12 --record`` on the same t34 databases, in the
clone at ``22d46b1`` (the stale flag's entry, and both of its crossing
reasons worded for a core reset), gave **SIGNOFF PASS**, 29 checks passed,
in 56 minutes, and wrote the top's rows of ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup +15.7 ps at SS (``u_dispatch.grant_key_q[267]_reg`` to
       ``u_hash.out_sig[22]_reg``), hold +9.4 ps at FF, 72 of 72 items,
       every mode; output setup at SS +24.8 ps at ``lrn_ready``
   * - electrical
     - worst slew 283.8 ps at ``wire17244/A`` at SS, 0 pins over 320;
       worst capacitance 11.34 fF against 23.04
   * - clocks
     - 38 of 38: clock slew 51.5 ps at TT (limit 60), port skew 32.4 ps on
       ``clk`` at SS (limit 46.85)
   * - crossings
     - 14 of 14
   * - power
     - 758.4 mW at TT over the workload's full-rate window (5,753 to
       13,249 ns of the run), each shard counted at its own 89.97 mW
   * - IR
     - 1.083% VDD, 1.063% VSS (limit 1.8%)
   * - DRC, LVS
     - 258 rules, no violation; LVS traced to the cells' pins
   * - placement
     - 47,589 placed cells, cell area 7,558.4 um2, 84.7% utilisation
   * - mutants, coverage
     - 29 of 30 and 18 of 20; 99.54% lines, 96.77% branches

The shard's own checks on s32 pass: the scan shift simulation of its 4
chains (1,640, 1,640, 1,640 and 1,641 flops, no mismatch), the scan-input
proof and the targets.

Release and hand-off
--------------------

In the same clone at ``fc35b12``, after the record, ``signoff run
--release`` ran on both levels side by side, each in its own folder (five
jobs for the shard, eight for the top). Both gave **SIGNOFF PASS**: the
shard with 29 checks and the top with 30, the record comparison with
``runs/signoff.csv`` included (24 of 24 top figures). ``make handoff``
beside them wrote 48 files for the shard and 53 for the top, every step
passing, with the slack step within 2.09 ps of sign-off at the shard (its
reference offset at SS) and 0.74 ps at the top. ``make integration-figures``
then wrote ``doc/integration_figures.rst`` from that hand-off and from the
flat checks of t34 with s32.
