Run s7: the shard's global-route congestion
===========================================

The first global route of the shard with its clock tree took 68 minutes and
50 extra iterations to reach no overflow, and it left the slot compare 705 ps
short on detours. A one-iteration route of the placed database
(``5_place.odb`` of the earlier run) showed where the overflow was:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              828572        295318           35.64%             1 /  7 / 4010
   M5              712020        200329           28.14%             1 /  9 / 11767
   Total          3535925        802830           22.70%             8 / 19 / 16573

Of 9,268 congestion markers, 8,584 were vertical, all between y = 70 and
140 um and x = 20 and 120 um, which is the upper half of way 1's macro tier
and its pin channels. Over the macros only M5 and M6 are open, and nets from
way 0 and the band between the tiers cross the tier there. The cell area per
10 um square showed the pin channels packed to 30 to 43% and the east column
(x > 144 um) and the west channel of ``u_sram0`` nearly empty, since the
placer was timing-driven only.

We put two changes into the next run. M5 and M6 carry no cell pins, so their
global-route derating went from 0.25 to 0.10, with M2 to M4 left at 0.25.
Global placement became routability-driven as well, reading the same
adjustments. The placer inflated cells by 2.6% in its first routability pass.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - s7
   * - extra iterations at ``5_place``
     - 15
     - 7
   * - congestion estimate at ``5_place``
     - 6 min 3 s
     - 2 min 2 s
   * - global route of ``6_cts``
     - 68 min, 50 iterations
     - 2 min 12 s, 7 iterations
   * - setup at SS on global-route parasitics, before repair
     - -705 ps
     - -159.6 ps
   * - setup at SS after repair at global route
     - not run
     - +0.1 ps
   * - hold at FF after repair at global route
     - -22 ps
     - +9.9 ps
   * - overflow
     - 0
     - 0

Repair at global route is new in this run: ``repair_design``, then setup and
hold repair on global-route parasitics, each followed by legalization and an
incremental route of the nets it moved. It inserted 166 buffers for slew, 13
for setup and 193 for hold.
