Ermine-FCL floorplan and power grid
===================================

The block is hardened in two levels. The shard partition ``fcl_shard`` holds
the ten ``fakeram_256x128`` macros of one shard in two tiers, and the top
``fcl_top`` places it eight times in two rows of four around a spine that runs
west to east. Every shard turns its pin edge towards the spine, so the request
bus and the 8:1 return never leave it. The settings live in
``flow/fcl_shard.tcl`` and ``flow/fcl_top.tcl``, and the stage scripts find
the macros and ports by name and master.

All sizes below are in um. The placement grid of ASAP7 is a site of 0.054 by a
row of 0.27, and the macro pins sit on M4 tracks only when a macro's origin is
on the 0.048 M4 pitch, so every coordinate of the macro and pin plans is kept on those grids.

Shard
-----

Tiers and bands
~~~~~~~~~~~~~~~

The die is 164.16 by 238.68 with the core 1.08 inside it on every side. The
macros stand upright in R0, 16.72 wide and 84 tall, with their pins on the
west edge. Way 0 (``u_sram0`` to ``u_sram4``) is flush with the north edge of
the core and way 1 (``u_sram5`` to ``u_sram9``) stands one tier band lower.
Each column of macros is 28.512 from the next, so every macro has a pin
channel of 11.79 on its west side (11.77 for the first column, against the
core edge).

.. list-table:: Regions of the shard core (x from the west, y from the south edge of the die)
   :header-rows: 1

   * - region
     - x
     - y
     - contents
   * - south band
     - 1.08 to 163.08
     - 1.08 to 49.584
     - pins, input register, pending tracker, engine, way 1 compares
   * - way 1 tier
     - 12.852 to 143.62
     - 49.584 to 133.584
     - ``u_sram5`` to ``u_sram9`` and their pin channels
   * - tier band
     - 1.08 to 163.08
     - 133.584 to 153.6
     - way 0 read registers and compares
   * - way 0 tier
     - 12.852 to 143.62
     - 153.6 to 237.6
     - ``u_sram0`` to ``u_sram4`` and their pin channels
   * - east column
     - 143.62 to 163.08
     - 1.08 to 237.6
     - overflow of the south band logic

We do not fence any unit, and the read path of each way sits in the
channels beside its macros.

Sizing the outline
~~~~~~~~~~~~~~~~~~

Utilization is counted as cells, taps and macros over the core, and the
routed shard must come to 52%. The outline was first taken from the old
netlist (PENDING_DEPTH 16, 43,676 cells) and was far too large for the
current one, so we placed and repaired the current netlist on a trial
outline of 164.16 by 240.84 and measured what each stage adds. The table
comes from the run that was then taken through the clock tree on the final
outline.

.. list-table:: Area of the routed shard
   :header-rows: 1

   * - item
     - um2
     - source
   * - macros
     - 14,045
     - ten times 16.72 by 84
   * - taps
     - 260
     - 8,914 TAPCELL, endcaps included
   * - standard cells after placement and repair
     - 4,665
     - 32,948 cells in ``5_place``, 5% over synthesis
   * - clock tree, macro branch, hold and setup repair
     - 141
     - measured in ``6_cts``: 187 tree buffers, 12 macro branch buffers,
       1,418 hold buffers
   * - scan flops
     - 478
     - 6,561 flops, each 0.0729 larger as SDFHx1 (estimate)
   * - growth to routing
     - 280
     - about 6% of the cells (estimate)
   * - total
     - 19,869
     -

At 52% this needs a core of 38,200. We took 3,000 sites by 876 rows
(162.0 by 236.52, 38,316), which gives 51.9% for the total above and 49.9%
for the clock tree database as it stands. The width is a multiple of eight
sites. The height is eight rows times a whole number plus four, which keeps
way 0 flush with the core edge on the M4 grid, and it leaves a south band of
48.5, against the 44 that the plan asked for. The top's aspect ratio comes
out at 1.39:1 with this shard, so it no longer ties the shard's width.

One point of utilization is 383 um2 of cells. Two figures can still move
it. Hold repair after scan stitching will see the shift paths, and the
clock tree after a routed extraction may add buffers. If the routed shard
leaves the window of 50 to 54%, the outline is resized here and the top
follows.

Pins
~~~~

Every signal pin is on the south edge, on M5, 0.5 long and on a track.
``clk`` stands alone at the middle of the edge (x = 82.08), just below the
root of the register tree. With the pin at the east end of the edge, as it
was first, the wire from the pin to the root cost 45 ps more at SS. The
other 456 pins are spread evenly over x = 2 to 81.08 and 83.08 to 162.16 in
data-flow order from west to east:

#. request bus (``req_valid``, ``req_op``, ``req_key``, ``req_h0``,
   ``req_h1``, ``req_sig``, ``req_tid``, ``req_queue``, ``req_rule``,
   ``req_tag``, ``req_ready``)
#. response (``rsp_``)
#. completion (``lcp_``)
#. MBIST (``mbist_``)
#. ``rst_n``
#. test (``test_mode``, ``test_se``, ``test_si``, ``test_so``)

Bus bits run from bit 0 up. Mirroring about the x axis keeps this order, so
the north and the south row of the top see the same pin order along the
spine, and every shard's clock pin lies on the spine edge at the middle of
the shard.

Taps and keep-outs
~~~~~~~~~~~~~~~~~~

The rows are cut 2 around every macro, which keeps standard cells off the
macro pins. TAPCELL_ASAP7_75t_R is placed in a checkerboard, one every 50
along each row with neighbouring rows offset by 25, and at both ends of every
row segment. The short rows in the pin channels (7.8 wide) therefore have a
tap at each end, and no cell is more than 25 from a tap in its own row, inside
the kit's 30.

Power grid
~~~~~~~~~~

.. list-table:: Shard grid
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - straps over the core
     - 0.12
     - 2.7
   * - M5
     - straps over each macro, with vias to its M4 supply pins
     - 0.12
     - 1.44
   * - M6
     - straps over the whole core, the partition's supply pins
     - 0.288
     - 5.4

The macros block M1 to M4 only, so the M5 straps cross them and land on the
horizontal M4 supply pins, which repeat every 0.768 with VDD and VSS
alternating. The top reaches the M6 straps from its own M7.

The core straps stop short of each macro. On the pin edges they keep 2 um,
the placement halo, but on the south and north edges they stop 1 um from
the macro. With 2 um there the straps ended 15 nm past the last rail below
each tier, which then had no via and was fed only from the pin channels;
that rail gave the worst drop of run s8 (0.621% on VSS), and run s10 with
the shorter halo read 0.362%.

Top
---

Outline
~~~~~~~

The die is 735.858 by 530.28 (1.388:1) with the core 4.32 inside it. From
west to east it holds the west column (40.32), then four shards with channels
of 10.08 between them. From south to north it holds the south row in MX, the
spine (44.28) and the north row in R0. The rows are flush with the north,
south and east edges of the core, the east end less than a site short
because the core is rounded up to whole sites.

.. list-table:: Shard instances
   :header-rows: 1

   * - instance
     - x
     - y
     - orientation
   * - ``u_shard0`` to ``u_shard3``
     - 44.64, 218.88, 393.12, 567.36
     - 287.28
     - R0
   * - ``u_shard4`` to ``u_shard7``
     - 44.64, 218.88, 393.12, 567.36
     - 4.32
     - MX

The width is 2 x 4.32 + 40.32 + 4 x 164.16 + 3 x 10.08, rounded up to whole
sites, and the height is 2 x 4.32 + 2 x 238.68 + 44.28. A shard that grows by
one row pair (0.54) makes the top 1.08 taller.

From the spine centre (x = 368) the farthest shard pin, at the west end of
``u_shard0``, is about 340 away. The request bus from dispatch and the
return to merge each cover that distance in one cycle.

The spine gives 44.28 of horizontal tracks on M2, M4 and M6 for the one
arbitrated record, the request bus and the returns, since the shards block M1
to M6 and M7 runs north and south. The west column holds the parsers, the
arbitration, learn input, AXI4-Lite, the TAP and the reset synchronizers.

Pins
~~~~

.. list-table:: Top pin plan (y from the south edge of the die)
   :header-rows: 1

   * - edge
     - y
     - layers
     - ports, south to north
   * - west
     - 6.32 to 262.14
     - M4, M6
     - ``test_mode``, ``test_se``, ``test_si``, ``test_so``, ``ing1_``, ``lrn_``
   * - west
     - 265.16
     - M4
     - ``rst_n``
   * - west
     - 268.14 to 523.96
     - M4, M6
     - ``ing0_``, ``s_axil_``, ``tap_``
   * - east
     - 244.0 to 286.28
     - M4, M6
     - ``res1_``, ``rpt_``, ``res0_``
   * - north
     - x 388.09
     - M5
     - ``clk``

Ingress 0 is on the north half of the west edge and ingress 1 on the south
half, with ``rst_n`` at the spine centre. ``clk`` is on the north edge, where
the clock trunk comes down the channel between the middle columns of shards
to the spine. The 370 result and
report pins share the 42 of the spine on the east edge, which is one pin
every 0.114 with M4 and M6 alternating.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Top grid
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch
   * - M1, M2
     - rails on the top's own rows
     - 0.018
     - 0.54
   * - M5
     - straps over the top's own rows
     - 0.12
     - 5.4
   * - M6
     - straps over the top's own rows
     - 0.288
     - 10.8
   * - M7
     - straps over the whole core, with vias to the shards' M6 pins
     - 0.544
     - 5.4
   * - M8
     - mesh to the die edge
     - 1.6
     - 10
   * - M9
     - mesh to the die edge, the block's supply pins
     - 1.6
     - 10

The top's rows stop short of each shard: the row along each shard edge is
cut, and the rows beside a shard end 2.16 from it. With rows up to the edge,
the outer M2 rails of the spine lay on the shard outlines. The VSS rail along
the south shards' edge then got no vias from the straps above, since their
enclosures reached into the shards, and held every node over the 1.8% limit
of run t9 (3.9% at worst); each rail also ended on a shard's obstruction
(8 shorts). With the cut rows no M1 or M2 rail of the top overlaps a shard
in the power grid database of run t12, against 16 overlaps in t9's (counted
by a one-off query of the databases, not a committed check).

The bumps are on a 50 grid from (31.82, 31.82), VDD where the column and row
indices add up to an even number and VSS elsewhere. Every bump lies 2.5 from an
M9 strap of its own net, and the power grid stage writes the feed points in
``build/fcl_top/reports/3_bumps.rpt`` in the form of the sign-off power
sources.

Note that the default via arrays between M6 and M7 space their cuts closer
than the sign-off deck allows, so every M6 to M7 connection, in the shard
grid too, uses a cut pitch of 0.078, and M8 to M9 uses 0.114. The kit gives
M8 and M9 no resistance, so the flow's own drop analysis cannot run on this
grid until they get a ``set_layer_rc``.

Clock tree
----------

Both levels build their trees in ``flow/cts.tcl`` from SLVT buffers
(``BUFx4``, ``BUFx8`` and ``BUFx12f``), with clock nets routed on M5 and M6
in the shard and on M6 and M7 at the top. The estimate of the tree's wires
uses the RC of those layers (``set_wire_rc -clock -layers``) rather than the
platform's clock default of 51 ohm/um. Macro clock pins are taken off the
clock net before the builder runs, because it would otherwise put them on a
macro tree of its own at an arrival nobody chose. After the tree the stage
sets ``::clock_tree_built``, reads the SDC again, repairs setup and then
hold at SS and FF together (hold margin 10 ps) and legalizes.

Shard
~~~~~

The register tree is the builder's H-tree with clusters of up to 30 sinks
within 45 um, five buffers deep. The builder splits the sinks into regions
of equal count, not of equal size, so the sparse flops in the macro
channels of the way 0 tier hang on 150 um of wire, and in s20 they arrived
up to 70 ps after the south band. The stage now balances the tree. First,
the children that a wire of more than 25 ps at SS makes late get a
``BUFx12f`` at their centre. Then every subtree whose latest flop ends
earlier than the tree's latest gets whole ``BUFx4`` stages ahead of its
driver, about 21.5 ps each at SS, top down. A subtree's need is counted
from the tree's latest flop, less the stages already put in above it, so the
insertion stays where it was. In s24 the tree spans 297.7 to 326.3 ps at
SS on the tree's estimate (28.6 ps of skew, against 78.4 ps for s20's
tree) with 2 repeaters and about 160 delay stages.

The macros hang on a branch of two levels for each row of five: a
``BUFx12f`` beside every clock pin and one at the middle of the row. The
pins sit at the north end of each macro's west edge, 28.5 apart, and each
is 25 fF, so a single buffer for the row left the far pins 70 ps behind the
near ones. The row buffer hangs on the root's net, whose load is the same
for every flop, and ``BUFx4`` stages at the row buffer bring the row to its
target at FF, the mean arrival of the 497 registers that drive the macros
less 50 ps. The tree is then balanced again for the rows' load. In s24 the
macros are 49.5 to 68.3 ps ahead of their drivers at FF. A row on any
other net made that subtree the latest by the row's load.

Top
~~~

The eight shard clock pins all lie on the spine edges, at x = 126.7, 301.0,
475.2 and 649.5, with a north and a south pin in each column. They get an
H-tree of their own along the spine centre: a buffer for each column, one
for each pair of columns and one between the pairs, with a repeater on
every stretch longer than 90 and a trunk of repeaters from the port at the
west edge. Every path from the port to a shard pin is therefore the same
671 of wire.

One builder tree over all of the top's own 8,630 core flops spans the west
column and the spine and came to 460 ps at SS from its root alone, so the
flops are split into regions, each half of the west column and the stretch
of spine nearest each column of shards, and each region gets a compact tree.
Each region root is fed from an H-tree net within 270 through a buffer
beside that net's driver, so that the shard tree sees one small load there.
Each region's tree is balanced like the shard's. The target is the
shards' latest flop, the mean pin arrival plus the latest clock path that
the shard's SS view gives (its earliest path is a macro's), and a region
whose taps are all too early gets a chain of ``BUFx4`` delay buffers ahead
of its root. The AXI4-Lite tree comes in on its own port and gets a chain of
its own to the core flops' mean arrival.

Checks
------

Stage guards
~~~~~~~~~~~~

Every stage stops with a non-zero exit on these faults, which CI sees through
global placement of the shard:

* a constraint that names an object that does not exist (a ``not found`` or
  ``no valid objects`` warning while the SDC is read),
* an unconstrained endpoint or an unclocked register (``check_setup``),
* a macro outside the core, off the manufacturing grid, in an orientation the
  plan does not give, over another macro or its halo, or missing from the
  plan,
* a port missing from the pin plan,
* a supply pin without a net after ``global_connect``, or a supply net that
  ``check_power_grid`` finds open (macros and taps only before detailed
  placement, every cell after it),
* global routing that still overflows after its iterations (the route is
  then kept as ``7_groute_overflow.odb`` and ``7_groute.odb`` is not
  written).

Rebuilds
~~~~~~~~

A stage is rebuilt when the content of its inputs changes, never for a date
alone. Each stage has a stamp in ``build/LEVEL/stamps/`` that lists the
sha256 of its inputs: its scripts, the level's settings, the SDC, the
previous stage's checkpoint, and for synthesis the RTL files named in the
design file and that list itself. The stamp is rewritten only when the list
changes, and the stage depends on the stamp alone. A ``touch`` of an input
therefore rebuilds nothing, while a new netlist that differs by one gate
rebuilds every later stage. Note that ``make -n`` cannot show what would run,
because the stamps are only compared when their recipes run. From the top,
the shard's own make is asked every time for the checkpoint that the views
are written from, so a changed shard reaches the top's views.

Floorplan check
~~~~~~~~~~~~~~~

``make LEVEL=fcl_shard check-floorplan`` holds the most advanced placed
database (``4_gplace`` to ``7_groute``) to the targets below and ends with ``FLOORPLAN CHECK PASS``,
``OPEN`` or ``FAIL``. ``make check-floorplan-bad`` overlays
``tests/cases/floorplan_turned_sram.def`` (``u_sram7`` mirrored so that its
pins face east, and ``rsp_valid`` moved to the north edge) on the same
database and passes only if the check rejects it.

.. list-table:: Floorplan check items
   :header-rows: 1

   * - item
     - rule
   * - utilization
     - shard only, 50 to 54% when routed, shifted down at earlier stages by the
       area still to come, from the sizing table (scan 0.0729 a flop, hold
       110, tree 30, routing 280, and 20 of repair before ``5_place``)
   * - channels
     - every gap between two macros facing each other east to west, and the
       halo, at most 12
   * - pin_channels
     - every SRAM's west gap at most 12
   * - orientation
     - SRAMs in R0 in their tier, ``u_shard0`` to ``u_shard3`` in R0 north of
       the spine and ``u_shard4`` to ``u_shard7`` in MX south of it
   * - aspect
     - top only, 1.3 to 1.5
   * - pin_sides
     - as in the pin plans above
   * - layers
     - the flow's top signal and supply layers equal the locked limits, and no
       pin or strap lies above them
   * - scan_chains
     - four chains traced from ``test_si`` to ``test_so`` (the top's own are 32
       to 35) within 2% of each other, or OPEN while ``signoff/pending``
       holds a ``scan_chains`` row and no chain is stitched

The bands between macro rows (the tier band and the spine) hold logic and are
reported with their height, not limited.

Results
-------

The shard was taken through the clock tree stage with the netlist of the
shard RTL as it stood at 03:15 (32,948 placed and repaired cells), and
through global routing from that database. The top was taken through the
clock tree stage with the shard's views written from the shard's clock
tree database and its own netlist as placed at 03:21. The SRAM has a
typical view only, and the top reads the shard through its views, so every
top figure is an estimate. Arrivals are late ones, derates included, from
placement parasitics unless noted.

.. list-table:: Runs
   :header-rows: 1

   * - level and stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at SS / FF (ps)
     - overflow
     - utilization
     - cells
   * - shard ``5_place``
     - 0 / 0 (ideal clocks)
     - not judged
     - 0 (estimate)
     - 49.5%
     - 32,948
   * - shard ``6_cts``
     - +16.9 / 0
     - +26.6 / +7.2
     - not routed
     - 49.9%
     - 34,564
   * - shard ``7_groute``
     - -705.5 / -14,181
     - +0.7 / -22.1
     - 0
     - not written
     - 34,564
   * - top ``6_cts``
     - -510.5 / -60,920
     - +23.3 / -49.4
     - not routed
     - not judged
     - 50,937 of its own

.. list-table:: Clock trees at SS
   :header-rows: 1

   * - tree
     - insertion (ps)
     - skew (ps)
     - limit
   * - shard flops, from the port with the SDC's driving cell
     - 182.7 to 249.7
     - 67.0
     - 210 and 50 inside a shard
   * - shard flops, from the root buffer's input
     - 127.8 to 194.8
     - 67.0
     -
   * - top, shard clock pins
     - 424.0 to 427.2
     - 3.2
     - 330 to the pin
   * - top, its own core flops
     - 569.3 to 753.2
     - 183.9
     - 595 and 100 flat
   * - top, AXI4-Lite flops
     - 624.6 to 633.5
     - 9.0
     - 714

The shard's tree meets 210 ps from its root but not from the port, where
the driving cell and the 95 um from the pin to the root take 55 ps. Its
skew of 67 ps comes from a few early flops (the earliest is a way 0 read
register at 182.7 ps), since the middle 98% of the flops lie within 28 ps
(217.5 to 245.7). Hold repair added 1,418 buffers, every one on a
flop endpoint and none on a macro input.

Global routing of the shard ends without overflow, but only after 50
further iterations (68 minutes). The detours cost timing: the worst setup
path at SS, from ``u_lookup.key_at_compare`` into a slot compare, has a
buffer driving 101 fF and an XOR that takes 1,031 ps behind it, and the
clock skew at SS grows from 67 to 110 ps. The stage stopped before writing
``7_groute.odb`` because the router's congestion heat map cannot be read in
a batch session (GUI-0072), so the script now reports the layer table
alone. There is no congestion map yet.

At the top the shard pins meet within 3.2 ps, but at 425 ps they are 95 ps
over the 330 ps budget, and the flat insertion is estimated at 753 ps
against 595. The west column's north half is the late region: its root is
fed over 240 um of unrepeated wire from the nearest column buffer, which
costs 131 ps, so the feed needs repeaters like the H-tree. The shards' own
flops come to about 548 to 632 ps with their view's internal latency. The
worst setup path at the top is the ``tap_trst_n`` maximum delay (-510 ps),
whose input delay counts from the mean clock arrival while its bound
ignores clock latency, and the next are ingress inputs into late flops of
the west column (-118 ps). Hold repair added 9,467 buffers and still left
-49 ps at FF.

The paragraphs above describe the tree and routing runs up to t6. Both
levels have since been routed and signed off once in every mode; their
figures, among them IR drop, DRC and the extracted timing, are in the run
records of s8, s10 and t9.
