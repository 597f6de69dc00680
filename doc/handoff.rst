Ermine-FCL hand-off views
=========================

Chip integration receives both hardened levels, each in a folder of its
own, ``build/handoff/fcl_shard`` and ``build/handoff/fcl_top``. The top's
GDS already holds the eight shards, while its netlist treats ``fcl_shard``
as a macro, so an integrator who times or simulates the block at gate level
needs both folders. ``make handoff`` builds the shard's folder first and
then the top's, since the top's reads the shard's.

Every view comes from the final database of its level and from the output
of the sign-off run on that database, and the descriptions of the scan
chains and the TAP come from the database and the committed RTL. Nothing is
copied from an earlier hand-off. Each view is then opened once by a tool
that reads it, as a step of the hand-off, and the step's log stays in the
folder under ``logs/``. A folder is written only when every step passes.

Contents
--------

``LEVEL`` stands for ``fcl_shard`` or ``fcl_top``, ``CORNER`` for ``SS``,
``TT`` and ``FF``, and ``MODE`` for ``func``, ``scan_shift``,
``scan_capture`` and ``mbist``.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - from
   * - ``LEVEL.gds``
     - the final layout, every cell drawn, the top with the eight shards
       merged
     - ``build/LEVEL/9_final.gds``
   * - ``LEVEL.lef``
     - abstract of the level
     - ``build/LEVEL/views/LEVEL.lef``
   * - ``LEVEL_CORNER.lib``
     - timing model of one corner, clock pins checked (below)
     - ``build/LEVEL/views/LEVEL_CORNER.lib``
   * - ``LEVEL.v``
     - gate-level netlist without taps and fill, the one that sign-off
       judged
     - sign-off's ``layout/final.v``
   * - ``LEVEL_CORNER.spef``
     - parasitics that sign-off extracted, named as in the netlist
     - sign-off's ``parasitics/CORNER.spef``
   * - ``LEVEL_MODE.sdc``
     - constraints of one mode, written out whole by OpenSTA
     - ``constraints/LEVEL.sdc`` on the netlist and SPEF
   * - ``LEVEL.sdc``
     - the committed constraints of all four modes, with their reasons
     - ``constraints/LEVEL.sdc``
   * - ``clock_insertion.tsv``
     - earliest, latest and mean clock arrival from each clock pin, every
       corner
     - measured on the netlist and SPEF
   * - ``clock_tree_paths.tsv``
     - each clock tree path of the Liberty views against that measurement
     - the hand-off
   * - ``slack.tsv``
     - worst setup and hold under the written SDCs against sign-off's
     - the hand-off
   * - ``pins.tsv``
     - every signal pin with its direction, layer, edge and centre
     - the LEF
   * - ``scan_chains.tsv``
     - every element of the level's own chains in shift order
     - the final database
   * - ``scan_summary.tsv``
     - one line a chain, at the top all 36 of the block
     - the final database, at the top with the shard's table
   * - ``LEVEL_scan.def``
     - the ``SCANCHAINS`` section of the level's DEF
     - written by OpenROAD from the chains above
   * - ``scan_settings.tsv``
     - ``test_mode``, ``test_se`` and the clock for shift and capture
     - the scan modes' SDCs
   * - ``tap.rst``, ``tap_registers.tsv``, ``tap_mbist.tsv``,
       ``tap_mbist.vec`` (top only)
     - the TAP, its registers and the MBIST sequence as vectors
     - Ermine-FCL test access port and the TAP's RTL
   * - ``modes.rst``
     - how the SDC selects a mode, and the modes' clocks and test settings
     - opening and section Modes of Ermine-FCL timing constraints
   * - ``signoff_report.json``
     - verdict, figures and input hashes of the sign-off run
     - sign-off's ``report.json``
   * - ``logs/``
     - one log for each step that opened or wrote a view
     - the hand-off
   * - ``SOURCES.tsv``
     - each file with its sha256, its source and how it was made
     - the hand-off
   * - ``MANIFEST.sha256``
     - the sha256 of every other file, readable by ``sha256sum -c``
     - the hand-off

The hand-off does not require a passing sign-off. It copies the report,
whose verdict is printed at the end of the run, and it is the report's
verdict that tells whether the views are signed off. The figures below
come from the hand-off of shard run s32 and top run t34, whose verdicts
are both PASS.

Which database
~~~~~~~~~~~~~~

Every view must come from ``build/LEVEL/9_final.odb`` as it is now. The
LEF and Liberty views are accepted only if their content stamps
(``build/LEVEL/stamps/view_lef.sha256`` and ``view_CORNER.sha256``) list that
database with its present sha256, and the netlist and SPEF only if sign-off's
report lists it among its inputs with the same hash. The top also needs the
shard's hand-off folder, which must match its own manifest and hold the
shard GDS whose hash the top's sign-off lists. A view written from an
earlier stage, or a shard folder of another shard, therefore fails the
hand-off before any tool runs.

How each view is read
---------------------

The table gives the step, its tool and what it found on the current build.
Every step writes its log to ``logs/`` under the step's name.

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - check
     - found (s32, t34)
   * - LEF
     - OpenROAD, with the kit's technology LEF (``lef``)
     - class BLOCK, every netlist port a pin of the same direction on one
       edge, ``VDD`` and ``VSS`` present
     - shard 457 pins on M5, all on the south edge, supplies on M6; top
       1,473 pins on M4, M5 and M6 and supplies on M8 and M9
   * - GDS
     - KLayout (``gds``)
     - one top cell spanning exactly the LEF's size from the origin, no
       empty cell, the top placing ``fcl_shard`` eight times
     - shard 164.16 by 238.68 um, metal M1 to M6, 10 SRAM outlines; top
       735.858 by 530.28 um, metal M1 to M9, ``fcl_shard`` placed four times in R0 and four in MX, 80 SRAM outlines
   * - netlist, SPEF and SDC of each mode
     - OpenSTA at SS, TT and FF together (``timing_MODE_write``,
       ``timing_MODE_check``)
     - every loaded net annotated, no unconstrained endpoint or unclocked
       register, worst setup and hold at each corner against sign-off's
     - every net annotated, no unconstrained logic; slack within 2.09 ps
       of sign-off at the shard (its reference offset at SS, below) and
       0.74 ps at the top (setup at TT, within its offset of 3.23 ps)
   * - Liberty
     - OpenSTA, the level as a macro in a wrapper of its ports, one corner
       a session (``model_CORNER``)
     - every pin of the model meets a netlist port, and the clock latency
       that OpenSTA reads from the model equals the measured insertion
       within 0.5 ps (OpenSTA shows no inverting path through a macro pin,
       so those of the TAP's falling-edge register are compared in the
       Liberty text only)
     - both levels pass after the correction below
   * - scan DEF
     - OpenROAD ``read_def -incremental`` on the final database (``scan``)
     - every chain element exists, and the chains read back equal the
       trace
     - shard 4 chains, top 4 chains
   * - TAP vectors
     - Icarus, on the TAP's RTL (``tap``)
     - the 649 vectors give the expected ``tap_tdo``, each of the 16
       instructions selects the register length of ``tap_registers.tsv``,
       and both resets behave as described
     - pass

Two steps measure rather than read: ``insertion_CORNER`` (OpenSTA, flat at
the top) and ``slack``, which compares ``slack.tsv`` with the sign-off
report. The written SDC names one reference register for the port delays at
all three corners, where sign-off takes the register nearest the mean
arrival at each corner, so port paths move by the difference between the two
registers' arrivals. The check step measures that difference at each corner,
early and late, and the slack step fails where a slack differs from sign-
off's by more than it (and 0.05 ps for the rounding). In s32 the shard's
reference register arrives 2.09 ps before sign-off's at SS, and the scan
modes' setup, set by a port path, differs by exactly that. A negative slack
does not stop the hand-off, since the verdict is sign-off's. The written
SDCs reproduce t21's hold miss in the scan modes at FF (-9.02 ps against
sign-off's -8.08 ps).

Liberty
-------

The top's Liberty views are its timing model in the SoC, so their clock
pins must carry the insertion delay that the SoC's tree balances. OpenSTA's
``write_timing_model`` writes a clock pin's ``min_clock_tree_path`` and
``max_clock_tree_path`` from the earliest and latest register, but with the
delay only up to that register's clock pin. At the top the latest and
earliest registers are shard clock pins, so the flow's views of t21 carry
251.7 and 265.3 ps on ``clk`` at SS and leave out the shards' own trees.

The hand-off therefore measures the insertion itself (``insertion_CORNER``).
At the top it reads the design flat, the top's netlist with every shard copy
as the shard's own netlist and SPEF, and takes OpenSTA's earliest and latest
clock arrival at every register clock pin. It follows the model's own
convention, which is a sharp edge at the pin and nominal delays, so it
leaves out the SDC's port drivers and its 5% derates. On every clock pin
where no shard is involved (``s_axil_aclk``, ``tap_tck``, and ``clk`` of the
shard) the measurement equals the flow's view within 1 fs, which
shows that the two use the same convention. On the top's ``clk`` it differs
by the shards' trees.

.. list-table:: ``clk`` of ``fcl_top``, rising edges, ps
   :header-rows: 1

   * - corner
     - view, earliest
     - measured, earliest
     - view, latest
     - measured, latest
   * - SS
     - 251.7
     - 368.4
     - 265.3
     - 540.9
   * - TT
     - 205.6
     - 301.5
     - 217.5
     - 450.1
   * - FF
     - 182.1
     - 267.1
     - 193.1
     - 404.4

Where a view's value differs from the measurement by more than 0.5 ps,
``scripts/handoff_liberty.py`` writes the measured value into the hand-off's
copy and records both in ``clock_tree_paths.tsv``, and ``SOURCES.tsv`` marks
the file. In the current build that changes the four ``clk`` values of each
top corner and nothing else. The ``model_CORNER`` step then reads the copy
as a macro and checks that OpenSTA sees exactly the measured insertion. The
timing arcs are left as the flow wrote them. They were made on the shards'
models, whose clock tree paths are scalars and do not follow the slew at
the shard pin, so they can differ from the flat timing by some ps (t21 with
s20: setup +9.1 ps at SS on the shard models, +5.0 ps flat).

The setup and hold checks of every input against ``clk`` are not the
model writer's. ``write_timing_model`` leaves the SDC's derates out and
takes each check with an ideal edge at the input, so its checks fold the
level's own data and clock paths with no derate and no slew; in t24 the
shard's check at ``req_key[208]`` was -106.5 ps, and the top read +28.7 ps
on a path that the flat reading gave -10.5 ps. The view stage
(``flow/abstract.tcl``) therefore times each level on its own with its
derates, every input at delay 0 from the clock, at input edges of 10, 40,
80, 160 and 320 ps, and writes each check as a table over the input's edge
(``constrained_pin_transition``), never below the model's value; a report
``LEVEL_CORNER_checks.rpt`` beside each view lists the model's value and
the derated ones. Checks against ``s_axil_aclk`` and ``tap_tck`` stay as
the model writer made them (runs s28 and t26 record).

The models also list ``VDD`` and ``VSS`` as plain inputs, as the model
writer leaves them. A netlist of the SoC that does not connect them is
still linked by OpenSTA.

Constraints and parasitics
--------------------------

The committed SDC selects its mode from ``SIGNOFF_MODE`` and counts port
delays from the register nearest the mean clock arrival, through a
procedure of the sign-off tool's ``sdc.tcl``. For the integrator, each mode
is read on the netlist and the SPEF of all three corners together and
written out whole by OpenSTA.
The written file names its reference register, one for all three corners,
in ``-reference_pin``, states its units with ``set_units -time ps
-capacitance fF`` and needs nothing else. Sign-off picks a reference
register for each corner alone, so port paths can move by a fraction of a
picosecond, and ``slack.tsv`` shows by how much.

The top's layout holds names with a slash (the cells that the tree stage put
into the kept clock mux module, ``u_axil_clock_mux/``), so its SPEF is
extracted with the divider ``|``. Read with the Verilog netlist, which keeps
such a name as one escaped identifier, the timer finds none of the 34
names under ``u_axil_clock_mux/`` in t21's SPEF, the AXI4-Lite clock tree's
among them. The hand-off's copy takes the divider ``/`` and escapes
every slash inside a name (``scripts/handoff_spef.py``), so that the
netlist and the SPEF annotate every net together. The shard's SPEF already
has the divider ``/`` and is copied unchanged. The kit's extraction rules
have one corner, so the three SPEF files of a level are the same.

Scan chains
-----------

``scan_chains.tsv`` is traced from the final database, from each
``test_si`` port through buffers, lockup latches and output gates to its
``test_so`` port. Its columns are those of the scan stage's chain
description (Ermine-FCL scan chains and test access, section Chain
description): ``chain``, ``element``, ``bit``, ``kind``, ``instance``,
``master``, ``clock``, ``x_um`` and ``y_um``. The masters and positions are
the final database's, which differ from the scan stage's after the VT stage
and the ECO, and the step fails unless the order of every chain equals the
scan stage's.

``scan_summary.tsv`` gives each chain's ports, length, lockup latches, the
clock trees it passes, whether it inverts, its output gate and its first and
last flop. At the top it holds all 36 block chains. The top's trace shows,
for each of chains 0 to 31, the shard copy and shard chain that it passes,
and the length and ends come from the shard's table.

OpenROAD writes a ``SCANCHAINS`` section only from chains held in its
database, and it cannot build them from Tcl (the chain name and the access
pins take types that its Tcl interface does not pass). The hand-off
therefore writes the section itself, reads it back with ``read_def
-incremental``, which fails on any unknown instance or pin, compares the
chains that OpenROAD then holds with the trace, and lets OpenROAD write the
DEF. ``LEVEL_scan.def`` keeps that DEF's header and its ``SCANCHAINS``
section. Each flop is listed as ``( IN SI ) ( OUT QN )`` and each lockup
latch as ``( IN D ) ( OUT Q )``, one partition a chain.

``scan_settings.tsv`` takes the clock period and the values of
``test_mode`` and ``test_se`` from the written ``scan_shift`` and
``scan_capture`` SDCs, and adds the other test pins at the top as
Ermine-FCL scan chains and test access gives them.

GDS
---

Each level's GDS is streamed by KLayout from ``build/LEVEL/9_final.def``
(``make LEVEL=fcl_shard gds``, then ``make LEVEL=fcl_top gds``). The DEF is
read with the kit's technology LEF, the LEFs of the R, L and SL cells and the
SRAM LEF, and every cell is then replaced by its layout from the kit's GDS of
its own Vt flavour. Only the libraries that the level actually uses are read.

We give KLayout the LEF paths as absolute paths. The kit's technology file
counts its LEF paths from the DEF's folder, and a DEF streamed from anywhere
else would lose its vias with nothing worse than a warning. The stream
therefore fails on any reader warning except the one on the DEF's unit
(1 nm against the kit's 0.25 nm), and it counts the vias. Every via that the
DEF places in its wiring must be placed as often in the GDS and must have a
cut. It also fails when any used cell has no layout.

The kit ships no layout for ``fakeram_256x128``. Each SRAM is therefore kept
as a cell that holds only its LEF outline (16.72 by 84 um) on the boundary
layer (100/0). It has no metal, so sign-off takes it as a black box of its LEF
pins. Any other empty cell stops the stream.

Merging the shards
~~~~~~~~~~~~~~~~~~

The top's DEF places ``fcl_shard`` as a LEF macro. The top is first streamed
with that cell left empty (``build/fcl_top/tmp/9_final_cells.gds``), and the
shard's own GDS is then merged into it. The merge fails unless all of the
following hold:

- the shard's GDS has the single top cell ``fcl_shard``, the master of the
  eight instances, and it is not empty;
- every cell that both files hold (the standard cells and the supply vias
  appear in both) draws the same shapes and texts in each of them;
- the merged ``fcl_shard`` spans exactly the size in the shard's LEF, from
  the origin (164.16 by 238.68 um in the current build);
- every cell under the merged ``fcl_shard`` holds the same shapes and
  instances as in the shard's GDS;
- no cell of the result is empty, and no name appears twice.

Cells that both files hold are taken once, from the top's file, after the
comparison has shown them equal.

Rebuilding
----------

.. code-block:: sh

   make handoff                            # GDS of both levels, then both folders
   make LEVEL=fcl_top gds                  # one level's GDS; the top also rebuilds the shard's
   sha256sum -c MANIFEST.sha256            # inside a hand-off folder

``make gds`` depends on the final database, so it reruns any stale stage of
the flow first. The hand-off runs its tools with two threads
(``HANDOFF_THREADS``) and takes about 8 minutes for the shard and 19 for
the top, half of it in the flat reading of the top and most of the rest in
the eight timing sessions. A failed run leaves the previous folder in place and its own work in
``LEVEL.partial``, logs included.

Two targets check that bad input is refused.
``make LEVEL=fcl_top gds-bad`` merges a copy of the shard's GDS in which one
standard cell that the top also uses has an M1 shape moved by 36 nm, and
passes only if the merge names that cell and writes nothing.
``make LEVEL=fcl_shard handoff-bad`` runs the hand-off on a copy of the
sign-off folder without ``parasitics/TT.spef``, and passes only if the
missing SPEF is the one reason given and no folder is written.
