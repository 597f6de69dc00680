Ermine-FCL timing constraints
=============================

Each hardened level has one SDC file, ``constraints/fcl_top.sdc`` and
``constraints/fcl_shard.sdc``, and each file serves all four modes. The mode
comes from the Tcl or environment variable ``SIGNOFF_MODE``, which the sign-off
tool sets, and is ``func`` when neither is set. Times are in ps and
capacitances in fF, because the ASAP7 libraries use those units.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - modes
     - level
   * - ``clk``
     - ``clk``
     - 937 ps, 10 ns in ``scan_shift`` and ``scan_capture``
     - all
     - both
   * - ``axil_clk``
     - ``s_axil_aclk``
     - 1,874 ps, rising at 0 and falling at 937
     - ``func``, ``mbist``
     - top
   * - ``tck``
     - ``tap_tck``
     - 40 ns
     - all
     - top

The AXI4-Lite clock is the core clock divided by two at the SoC. It reaches
the block on its own port, so it cannot be a generated clock of ``clk``. We
define it as a clock of its own whose rising edges fall on every other rising
edge of ``clk``, and we set no clock groups. The timer then takes every path
between the two clocks over the 937 ps between their nearest edges, just as
for a core path. ``tck`` is asynchronous to both.

Every clock has 28 ps of setup and 8 ps of hold uncertainty. Cell and net
delays are derated by 5% early and late. The ``fakeram_256x128`` macro has
only a typical view, so its cell delays get 10% each way instead. Every input,
the clock ports included, is driven by ``BUFx4_ASAP7_75t_R``, and every output
carries 5 fF except ``lrn_ready``, which carries 10 fF because the learning
agent sits across the die.

Once the flow sets ``clock_tree_built`` to 1 the clocks are propagated, and
every port delay counts from the mean clock arrival at the registers
(``at_mean_arrival`` from the sign-off tool's ``sdc.tcl``). Before that the
clocks are ideal and the same numbers count from the clock edge.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``test_mode``
     - ``test_se``
     - AXI4-Lite tree
   * - ``func``
     - 937 ps
     - 0
     - 0
     - ``s_axil_aclk``
   * - ``mbist``
     - 937 ps
     - 0
     - 0
     - ``s_axil_aclk``
   * - ``scan_shift``
     - 10 ns
     - 1
     - 1
     - ``clk`` through the test clock mux
   * - ``scan_capture``
     - 10 ns
     - 1
     - 0
     - ``clk`` through the test clock mux

MBIST runs on the core clock with the functional constraints. It is a mode of
its own only because the table is not usable while it runs.

In the top, ``test_mode`` selects the source of the AXI4-Lite tree in
``u_axil_clock_mux``, the bypass of both reset synchronizers and the gating
of ``test_so``. ASAP7 has no 2:1 mux cell, so synthesis builds the clock mux
from one ``AO22x2_ASAP7_75t_L`` named ``clk_out_mux`` and an inverter on the
select. OpenSTA keeps the ``clk`` leg of that cell live even with its select
held at 0, which would clock every AXI4-Lite register by both clocks. We
therefore disable the ``A1`` to ``Y`` arc of ``u_axil_clock_mux/clk_out_mux``
in ``func`` and ``mbist``. In the scan modes ``axil_clk`` is not defined and
``s_axil_aclk`` is an ordinary input.

Block port budgets
------------------

These budgets are the specification's and are locked in the sign-off limits.
Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``ing0_*``, ``ing1_*``
     - ``clk``
     - 330
     - 330
   * - ``res0_*``, ``res1_*``, ``rpt_*``
     - ``clk``
     - 420
     - 420
   * - ``lrn_*``
     - ``clk``
     - 470
     - 470
   * - ``s_axil_*``
     - ``axil_clk``
     - 937 (50%)
     - 937 (50%)
   * - ``test_*``
     - ``clk``
     - 374.8 (40%)
     - 374.8 (40%)
   * - ``tap_*``
     - ``tck``
     - 16,000 (40%)
     - 16,000 (40%)
   * - every other port in the scan modes
     - ``clk``
     - 4,000 (40%)
     - 4,000 (40%)

In the scan modes the ``tap_`` ports keep their ``tck`` budget, which is also
40% of their clock's period.

Shard port budgets
------------------

The shard's ports face the spine. The request bus register of ``fcl_dispatch``
at the spine centre drives up to about 340 um to a shard's pins in cycle 6,
and each shard's output register drives the 8:1 return to ``fcl_merge`` at
the spine centre in cycle 11. The learn completions (``lcp_``) take the same
route to ``fcl_report``. We split each of these cycles between the top and the
shard from the wire delay.

To get the wire delay we timed a chain in ``sta`` at SS with the 5% late
derate: an LVT flop driving 340 um in four 85 um segments, each ended by a
``BUFx12f_ASAP7_75t_L``, with the platform's signal RC of 32 ohm/um and
0.173 fF/um. The data arrived 346 ps after the clock (316 ps with M4's RC of
20 ohm/um).

For an input of the shard, the top's share is built up as follows.

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - launch and 340 um of repeated wire
     - 346
   * - branching of the bus to eight shards
     - 40
   * - top register against the shard's mean clock arrival
     - 50
   * - total
     - 436

For an output, the top's share is the wire, the 8:1 select and the capture.

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - 340 um of repeated wire, the chain less its launch
     - 250
   * - 8:1 select (``AO222x2`` and ``OR3x1`` at synthesis)
     - 115
   * - setup of the capture register
     - 10
   * - top register against the shard's mean clock arrival
     - 50
   * - total
     - 425

We give the top 500 ps in both directions, which leaves it 64 ps of margin on
inputs and 75 ps on outputs. The shard keeps 937 - 500 - 28 = 409 ps. A
shard port needs about 80 ps of that, since the input register of
``fcl_shard_lookup`` sits behind the pins and the outputs leave their
registers through a few gates at most.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``rst_n``, ``req_*``, ``lcp_ready``, ``mbist_run``
     - 500
     - (none)
   * - ``req_ready``, ``rsp_*``, ``lcp_valid``, ``lcp_status``, ``lcp_tag``,
       ``mbist_done``, ``mbist_fail``
     - (none)
     - 500
   * - ``test_*``
     - 374.8 (40%)
     - 374.8 (40%)
   * - every port in the scan modes
     - 4,000 (40%)
     - 4,000 (40%)

The minimum delays are 0, which is safe but makes the shard fix hold on its
own inputs. The top's real minimum is the spine wire, so flat timing may show
that some of those hold buffers are not needed.

Note that the shard's ``rst_n`` is a synchronous reset that reaches about 930
flops, some of them through several levels of next-state logic. The 409 ps
must then hold its buffer tree and that logic, which is tight, so the reset is
best registered once more at the shard edge before it fans out.

Crossings and resets
--------------------

Every crossing keeps a bound. We set a maximum delay with
``-ignore_clock_latency`` and drop the hold check with ``set_false_path
-hold``. There are no clock groups and no full false paths. The bounds on the
asynchronous reset ports (``rst_n``, ``s_axil_aresetn``, ``tap_trst_n``) keep
the capture clock's latency, because their port delays already count from the
mean clock arrival at the registers. With the latency ignored on the capture
side alone, the first top clock tree showed ``tap_trst_n`` 510 ps short.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - bound
     - modes
     - logic
   * - ``tck``
     - ``clk``
     - one core period
     - all
     - MBIST start bit into ``u_mbist_ctrl/u_start_sync``
   * - ``clk``
     - ``tck``
     - one core period
     - all
     - done flags into ``u_tap/u_done_sync``, and fail flags, which are held
       and captured only after the synchronized done
   * - ``rst_n``
     - ``clk``
     - 0 + 937
     - ``func``, ``mbist``
     - first stage of ``u_core_reset_sync``
   * - ``s_axil_aresetn``
     - ``axil_clk``
     - 937 + 937
     - ``func``, ``mbist``
     - first stage of ``u_axil_reset_sync``
   * - ``tap_trst_n``
     - ``tck``
     - 16,000 + one core period
     - all
     - asynchronous clear of the TAP registers

The bound of a raw reset is its port delay plus one core period, because the
timer counts the input delay into the maximum delay. In the scan modes the
tester drives ``rst_n`` and ``s_axil_aresetn`` through the synchronizer bypass,
so they are timed there as ordinary inputs. The TAP stays off the chains, so
``tap_trst_n`` is asynchronous in every mode. No path joins ``tck`` and
``axil_clk``, and no exception is written for that pair because sign-off
fails an exception that matches nothing.

Scan inputs
-----------

Thirty-two of the 36 scan inputs feed the shards' ``test_si`` pins, and the
farthest shard sits across the die from the test ports. The shard's timing
view gives those pins a setup check against ``clk`` whatever ``test_se`` is,
because a Liberty arc carries no mode. Inside a shard, each ``test_si`` pin
reaches only the SI pin of a scan flop whose SE follows the shard's
``test_se``, and at the top each shard's ``test_se`` follows the port. With
``test_se`` held at 0, as in ``func`` and ``mbist``, every scan flop takes D
and no value on ``test_si`` reaches a register. The same holds for the top's
own chains. In those two modes the SDC bounds the setup of the ``test_si``
ports at the 10 ns scan period; the hold check stays. The exception names the ports and
no pin, because flat timing of both netlists reaches the shards' SI pins,
whose setup check in the Liberty ignores SE (run t9 read -551 ps there with
an exception that ended at the shards' pins). The scan modes time the same paths against the 10 ns scan
clock.

The exception rests on the structure, and ``scripts/scan_input_check.tcl``
(``make scan-input-check`` for each level) proves it on a final database: it
follows every ``test_si`` port through buffers and inverters to its loads,
fails on any load that is not a scan flop's SI pin or a shard's ``test_si``
pin, and fails where the select pin of such a load is not driven from
``test_se`` through buffers with even inversion. ``make scan-input-check-bad``
plants a scan input on a flop's D pin and requires the check to fail on it.
In the global-routed top of run ``t8`` these pins missed setup by up to
676 ps in the flow's reading, on wires over the shards where no buffer can
stand.

SRAM hold
---------

The ``fakeram_256x128`` Liberty requires 50 ps of hold on every input
(``ce_in``, ``we_in``, ``addr_in`` and ``wd_in``) with one view for all
corners. The check comes from the Liberty, so the SDC adds nothing for it.
With ideal clocks every macro input already has at least 70 ps of hold slack
at synthesis, because it passes the port mux of ``fcl_sram_256x128``. The
margin that is left after the clock tree depends on the delay of the macros'
clock branch against the registers that drive them.

Use in the flow
---------------

The flow reads the SDC with ``SIGNOFF_MODE`` unset. It then gets the
functional constraints with ``test_se`` left free, so that hold repair also
covers the shift paths once the chains are stitched. At the top, the paths
from ``test_se`` then get ten core periods for setup in this reading alone,
since its tree across the die takes about 1.5 ns at SS (``5_scan`` of the top
read -1,082 ps at one period). The scan inputs ``test_si`` get the same ten
periods in this reading, since with ``test_se`` free their paths into the scan
flops are shift paths too. This relaxes nothing that sign-off times. Every
named mode with the 937 ps clock holds ``test_se`` by case analysis, and
``scan_shift`` times the same paths against its 10 ns clock. After clock tree
synthesis the flow sets ``::clock_tree_built`` to 1 and reads the file again.
OpenSTA cannot replace a port delay that has a reference pin, so the file can
be read only once after the tree is built.
