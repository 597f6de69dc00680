Ermine-FCL hand-off views
=========================

Chip integration receives both hardened levels, each in a folder of its own.
``make handoff`` brings the GDS of ``fcl_shard`` and then of ``fcl_top`` up to
date, collects every view of a level into ``build/handoff/fcl_shard`` or
``build/handoff/fcl_top``, and writes a manifest. The top's GDS already holds
the eight shards, while its netlist, LEF and Liberty treat ``fcl_shard`` as a
macro, so an integrator needs both folders.

Contents
--------

``LEVEL`` stands for ``fcl_shard`` or ``fcl_top``, and ``CORNER`` for ``SS``,
``TT`` and ``FF``.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - taken from
   * - ``LEVEL.gds``
     - the final layout, every cell drawn, in the kit's layer map
     - ``build/LEVEL/9_final.gds``
   * - ``LEVEL.lef``
     - abstract of the level
     - ``build/LEVEL/views/LEVEL.lef``
   * - ``LEVEL_CORNER.lib``
     - timing model of one corner
     - ``build/LEVEL/views/LEVEL_CORNER.lib``
   * - ``LEVEL.v``
     - gate-level netlist without taps and fill
     - sign-off's ``layout/final.v``, or written from ``9_final.odb``
   * - ``LEVEL_CORNER.spef``
     - parasitics that sign-off extracted for the corner
     - sign-off's ``parasitics/CORNER.spef``
   * - ``LEVEL.sdc``
     - constraints of all four modes
     - ``constraints/LEVEL.sdc``
   * - ``modes.rst``
     - how the SDC selects a mode, and the modes' clocks and test settings
     - opening and section Modes of Ermine-FCL timing constraints
   * - ``scan_chains.tsv``
     - one line per chain element in shift order
     - ``build/LEVEL/5_scan_chains.tsv``
   * - ``tap.rst`` (top only)
     - instructions and data registers of the TAP
     - section Test access port of Ermine-FCL interface
   * - ``signoff_report.json``
     - verdict, figures and input hashes of the sign-off run
     - sign-off's ``report.json``
   * - ``SOURCES.tsv``
     - the source of each file above, and whether it was copied or written
     - written by the hand-off
   * - ``MANIFEST.sha256``
     - the sha256 of every other file, readable by ``sha256sum -c``
     - written by the hand-off

Sign-off output is read from ``build/signoff/LEVEL``. When that run left no
netlist, the hand-off writes one from the final database with OpenROAD's
``write_verilog``, leaving out the cells without signal pins as sign-off does,
and ``SOURCES.tsv`` says so. The folder is written only when every piece is
present. It is assembled beside the old one and replaces it at the end, so a
failed run leaves the previous hand-off in place.

Note that the hand-off does not require a passing sign-off. It copies the
report, whose verdict is printed at the end of the run, and it is the
report's verdict that tells whether the views are signed off.

Which database
~~~~~~~~~~~~~~

Every view must come from ``build/LEVEL/9_final.odb`` as it is now. The
LEF and Liberty views are accepted only if their content stamps
(``build/LEVEL/stamps/view_lef.sha256`` and ``view_CORNER.sha256``) list that
database with its present sha256, and the netlist and SPEF only if sign-off's
report lists it among its inputs with the same hash. A view written from an
earlier stage, such as the clock tree database that the top's floorplan may
start from, therefore fails the hand-off. The GDS is rebuilt by make whenever
the final DEF changes.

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

Scan chains and test access
---------------------------

``scan_chains.tsv`` is the chain description written by the scan stage. Its
columns are ``chain``, ``element``, ``bit``, ``kind``, ``instance``,
``master``, ``clock``, ``x_um`` and ``y_um``, and Ermine-FCL scan chains and
test access, section Chain description, gives their meaning and the rule for
the bit that each flop holds after a shift. The shard's file numbers its
chains 0 to 3 as they are wired inside one shard, and shard ``n`` of the top
carries them as block chains ``4n`` to ``4n+3``. The top's file lists its own
chains 32 to 35 alone.

``tap.rst`` is the section Test access port of Ermine-FCL interface, taken
unchanged when the hand-off is written. The TAP is in the top alone. The
shard has no TAP of its own, and its MBIST ports are driven by the top's TAP.

Rebuilding
----------

.. code-block:: sh

   make handoff                            # GDS of both levels, then both folders
   make LEVEL=fcl_top gds                  # one level's GDS; the top also rebuilds the shard's
   sha256sum -c MANIFEST.sha256            # inside a hand-off folder

``make gds`` depends on the final database, so it reruns any stale stage of
the flow first. Two targets check that bad input is refused.
``make LEVEL=fcl_top gds-bad`` merges a copy of the shard's GDS in which one
standard cell that the top also uses has an M1 shape moved by 36 nm, and
passes only if the merge names that cell and writes nothing.
``make LEVEL=fcl_shard handoff-bad`` runs the hand-off on a copy of the
sign-off folder without ``parasitics/TT.spef``, and passes only if the
missing SPEF is the one reason given and no folder is written.
