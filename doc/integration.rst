Ermine-FCL integration notes
============================

Ermine-FCL reaches the SoC as one hard macro, ``fcl_top``, with the eight
copies of ``fcl_shard`` already placed and routed inside it. The views are
described in Ermine-FCL hand-off views. The ports and registers are specified
in Ermine-FCL interface, and these notes add what the SoC needs around them.

Every figure that moves from one run to the next (die size, pin spans, clock
insertion, slack, power, IR drop, chain lengths, wire by layer and the
sign-off verdicts) is in Ermine-FCL integration figures, which
``scripts/integration_figures.py`` writes from a hand-off folder and a folder
of flat checks. Each of its tables names the runs that it comes from, and the
document is written again after every sign-off run. The figures that stay in
these notes come from the constraints, the interface and the floorplan. The
shard is signed off and the top is not, and the last section lists what is
still open.

Pins
----

Every signal pin lies on the west or east edge except ``clk``, which moved
to the north edge in run t8 so that its trunk comes down the channel between
the middle columns of shards to the spine. In run t6 the trunk from the west
edge had reached the shard pins about 100 ps after their share of the
insertion budget.

The ingress, learn, AXI4-Lite, TAP and test pins are on the west edge, with
ingress 1 on the south half, ingress 0 on the north half and ``rst_n`` at the
spine between them. Results and reports leave on the east edge where the
spine meets it. The south edge has no pins. The span and layers of each port
group and the die size are in Ermine-FCL integration figures, section Pins,
and the hand-off's ``pins.tsv`` gives every pin with its layer and centre.

Port budgets
------------

The SoC may use the part of each cycle that the block does not. Each input
delay below is the time after the clock edge that the SoC's driver may take
to bring the data to the pin, and each output delay the time that the SoC
needs after the pin. They count from the clock arrival at one register of
the top, the one nearest the mean arrival at the top's own registers (see
Clocks), which each of the hand-off's written SDCs names in its
``-reference_pin``. Every minimum delay is 0, so an input must not change
before that arrival, and an output may change right after it.

.. list-table:: Port budgets in ps
   :header-rows: 1

   * - ports
     - clock
     - ``func`` and ``mbist``
     - ``scan_shift`` and ``scan_capture``
   * - ``ing0_``, ``ing1_`` in and out
     - ``clk``
     - 330
     - 4,000
   * - ``res0_``, ``res1_``, ``rpt_`` in and out
     - ``clk``
     - 420
     - 4,000
   * - ``lrn_`` in and out
     - ``clk``
     - 470
     - 4,000
   * - ``s_axil_``
     - ``axil_clk``
     - 937
     - 4,000, on ``clk``
   * - ``test_``
     - ``clk``
     - 374.8
     - 4,000
   * - ``tap_``
     - ``tck``
     - 16,000
     - 16,000

``rst_n`` and ``s_axil_aresetn`` are asynchronous at the pins in ``func`` and
``mbist``. Their paths are bounded to one core period beyond their port
delay (0 for ``rst_n``, 937 ps for ``s_axil_aresetn``), and they are timed as
ordinary inputs in the scan modes. ``tap_trst_n`` is bounded to its 16,000 ps
port delay plus one core period. Ermine-FCL timing constraints gives the
reasons for each budget and bound.

The committed SDC also has a reading with no mode named, which only the flow
uses. In that reading the maximum delays of the ``clk`` inputs are 20 ps
longer, to leave room for the later reference of the flat timing. It is not
handed off, and the budgets above are those of the four named modes.

Every input was timed with a ``BUFx4_ASAP7_75t_R`` as its driver, the clock
ports included, and every output with a load of 5 fF, except ``lrn_ready``
with 10 fF because the learning agent sits across the die. A stronger load
or a weaker driver at the SoC takes from the budgets above.

Clocks
------

``clk`` (937 ps) must come from the root that also clocks the header fabric
and the packet buffer. The block's port budgets assume that the mean clock
arrival at the top's own registers is balanced against those registers.
``s_axil_aclk`` must be the SoC's divide-by-two of that root, with every
rising edge on a rising edge of ``clk`` at the block's pins. The block times
the two clocks together and has no synchronizer between them, so a
free-running or re-phased AXI4-Lite clock is not allowed. ``tap_tck`` is
asynchronous and at most 25 MHz.

Ermine-FCL integration figures, section Clock insertion, gives the
insertion from each clock pin at SS, TT and FF to the earliest register, on
the mean of the top's own registers and to the latest register. These are
the hand-off's own measurement (``clock_insertion.tsv``), read flat so that
every flop inside the shard copies counts. They are nominal delays from a
sharp edge at the pin, without the 5% derates and without a port driver.
The earliest and latest registers are what the top's Liberty views carry as
``min_clock_tree_path`` and ``max_clock_tree_path``. The mean is taken over
the rising-edge registers of the top's own logic, outside the shard copies
and the SRAMs, which is where the port budgets count from. Sign-off takes
its own mean under the SDC, and that figure, given beside the hand-off's,
differs from it by some ps.

The SoC's tree should therefore bring ``clk`` to the pin the mean ahead of
the fabric's registers, read at SS. Note that a tree builder that balances a
macro pin by its ``max_clock_tree_path`` (OpenROAD's takes the middle of the
rise and fall values) would place the block's port registers early at every
corner, by the amount that the figures give in section Liberty clock tree
paths, and the input budgets do not allow for that. Such a builder must be
given the mean instead, for example as the pin's own latency.

The project's flat clock check reads the insertion and skew of ``clk`` over
every core flop of the block, and the insertion of the AXI4-Lite tree, with
the derates and the driver of the SDC, against the specification's limits.
Its figures are in section Flat clock check of the integration figures. The
SoC sees that skew only through the Liberty arcs, which include it.

Resets
------

The three resets are independent. They may be asserted in any order and
may overlap, and each one alone leaves the other domains running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone, it
   * - ``rst_n``
     - 16 ``clk`` cycles, with ``clk`` running
     - clears every core register, FIFO and credit and stops a running or
       requested MBIST. The tables are then cleared by a sweep of 256
       cycles after the reset ends, and ``ing0_tready``, ``ing1_tready`` and
       ``lrn_ready`` stay low until that ends. The AXI4-Lite registers and
       the TAP keep their state.
   * - ``s_axil_aresetn``
     - 16 ``s_axil_aclk`` cycles
     - clears the AXI4-Lite slave, ``DEFAULT_QUEUE`` and the DSCP table.
       Traffic goes on, and headers parsed meanwhile take the reset values.
   * - ``tap_trst_n``
     - 2 ``tap_tck`` periods, or 100 ns with ``tap_tck`` stopped
     - clears the TAP and aborts a running MBIST, after which the tables
       are cleared as after ``rst_n``.

``rst_n`` and ``s_axil_aresetn`` each pass a two-stage synchronizer, so
their logic is in reset from the second rising edge after the pin falls to
the second rising edge after it rises. ``tap_trst_n`` clears the TAP
registers directly. An agent must not expect ``lrn_ready`` or either
``tready`` earlier than the end of the clearing sweep.

Data outputs carry no reset. While its valid is low, a data output may hold
a stale or unknown value, so the SoC's receivers must ignore data whenever
its valid is low. Ermine-FCL interface, section Resets, gives what each one
holds.

Learning agent and traffic
--------------------------

The agent must take reports without waiting for ``lrn_ready``. Learn credits
return only as LEARN records leave the report port, so an agent that drains
reports only while ``lrn_ready`` is high can deadlock the block. Misses are
reported for every header of an unknown flow until the agent's INSERT
reaches the shard, so the agent should expect duplicates. A miss is dropped,
and counted in ``MISS_DROP``, only when the miss FIFO is full, and LEARN
records are never dropped.

The table holds 8,192 slots, but the first FAILED insert comes at about 70%
fill in the reference model's fill test. The agent should treat FAILED as a
normal outcome, for example by deleting idle flows.

MBIST destroys the table. From the start bit until it is cleared again,
ingress and learn are closed, so the SoC must hold traffic off for that time.
Ermine-FCL test access port gives the TAP sequence.

Layers, power and IR drop
-------------------------

The top may route signals on M1 to M7 and the shards on M1 to M6, and
sign-off fails a level with a signal net above its top layer. M8 and M9
carry only power. The wire on each layer is in Ermine-FCL integration
figures, section Routing layers. The top's abstract blocks M1 to M9 over the
whole outline, so the SoC routes nothing over the block.

The SoC's grid connects on M9. Each supply pin of the top is a set of
vertical M9 straps the full height of the die, with VDD and VSS alternating.
Their count, width, pitch and positions are in section Supply pins of the
integration figures, and the LEF also gives each net short stubs where its
M8 and M9 meshes meet the die edge. The flow plans bumps on a 50 um grid from
(31.82, 31.82) um, VDD where the column and row indices add up to an even
number and VSS elsewhere, each 2.5 um from an M9 strap of its own net. Below
M9 an M8 mesh of the same width and pitch runs east to west, and M7 straps
over the whole core reach the shards' M6 supply pins. Ermine-FCL floorplan
and power grid, section Power grid and bumps, gives the whole grid.

Ermine-FCL integration figures, section Power and IR drop, gives each
level's power at the sign-off workload and its static drop on VDD and VSS
against its share of the budget. The specification allows 3% per rail at
1.25 times the workload power, which is 2.4% at the measured power, and the
two levels' drops add, so the figures also give their sum on each rail. The
SRAMs are counted at 4 mW each on top of their Liberty power. Note that
sign-off holds the top's M9 straps at the ideal supply over their whole
length, and the shards' M6 pins likewise inside their own run. The drop from
the bumps into M9 and along the straps is therefore in neither figure, and
the SoC's grid analysis must fit it in the rest of the budget.

Test
----

The block has 36 scan chains on ``test_si[35:0]`` and ``test_so[35:0]``.
Chains 0 to 31 run through the shards, shard ``n`` carrying chains ``4n`` to
``4n + 3``, and chains 32 to 35 run through the top. A shift takes as many
clocks as the longest chain has flops, and the length of every chain is in
Ermine-FCL integration figures, section Scan chains. Every scan flop inverts
the shifted bit, so a chain of odd length returns its input inverted. A
chain that starts on the AXI4-Lite tree passes a lockup latch into the
``clk`` tree, and the figures give the trees and latches of each chain.

.. list-table::
   :header-rows: 1

   * - signal
     - shift
     - capture
   * - ``test_mode``
     - 1
     - 1
   * - ``test_se``
     - 1
     - 0
   * - ``clk``
     - 100 MHz
     - 100 MHz
   * - ``rst_n``, ``s_axil_aresetn``
     - tester
     - tester
   * - ``tap_trst_n``
     - 0
     - 0

In test mode a clock mux runs the AXI4-Lite tree from ``clk``, so
``s_axil_aclk`` is unused, and both resets reach their registers through
the synchronizers' bypass. ``test_se`` must be stable for one scan period
before the next rising edge of ``clk`` after each change, since its tree
across the die takes longer than a core period at SS. ``test_so`` is low
whenever ``test_mode`` is 0, so the SoC can leave it unconnected in mission
mode. The chain order, the DEF scan section and these settings are in the
hand-off, and Ermine-FCL scan chains and test access explains them.

The TAP (``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``,
``tap_trst_n``) starts MBIST and reads its result, and its description is
in Ermine-FCL test access port. ``tap_tdo`` is driven low, not tristated,
when the TAP is not shifting, so it cannot share a wire with another TAP's
output.

Open items
----------

* Both levels are signed off: the hand-off of the current figures holds
  shard run s32 and top run t34, each SIGNOFF PASS with its figures
  recorded.
* Flat timing of t34 with s32 passes in every mode (section Flat timing of
  the figures gives func); the flat clock skew, 93.1 ps against 100,
  leaves 6.9 ps.
* The shard views are those of s32. A shard built again will change them,
  and the top must then be built on them from its floorplan.
* The table holds 8,192 slots, but inserts start to fail at about 70% fill
  (the specification asks for 8,192 flows).
* The top's own logic is 35,519 cells at synthesis, buffers and ties aside,
  against a locked ceiling of 36,000 (38,769 with them).
* The top's Liberty views as the flow writes them carry only the delay to
  the shard clock pins on ``clk``. The hand-off replaces those values by the
  measured insertion, so the hand-off's views differ from the flow's
  (Ermine-FCL hand-off views, section Liberty). Section Liberty clock tree
  paths of the figures shows which values were replaced.
* The timing arcs of the top's views were made on the shards' models, whose
  clock tree paths are scalars, so they can differ from the flat timing by
  some ps. Their checks against ``s_axil_aclk`` and ``tap_tck`` stay as
  OpenSTA's timing model writer made them.
* The Liberty views list ``VDD`` and ``VSS`` as signal inputs without
  ``pg_pin`` groups, as OpenSTA's timing model writer leaves them.
