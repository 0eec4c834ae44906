Tuskegee-CIIP own checks
========================

The sign-off command judges timing, layout, the testbench and equivalence,
but some targets of the macro lie outside what it measures. Four short
checks of the project's own cover them: the SLVT share of the cells, the core
clock's insertion delay, skew and port register spread at every corner, a
scan shift through every chain, and a four-state run in which no control
output is unknown after reset. Each prints its progress, a ``FIGURE`` line
and a last line that starts with ``PASS`` or ``FAIL``, and it exits non-zero
on a failure. A missing input, report section or tool is a failure, never a
pass.

Running the checks
------------------

Each check is a make target. ``make -k own-checks`` runs all four and
reports each one. The inputs default to the flow's results and can be set on
the command line.

.. list-table::
   :header-rows: 1

   * - Target
     - Variable
     - Default input
   * - ``slvt-share``
     - ``SLVT_LAYOUT``
     - the final DEF (``6_final.def``)
   * - ``clock-figures``
     - ``CLOCK_LAYOUT``, ``CLOCK_PARASITICS``
     - the final DEF and the extracted SPEF (``6_final.spef``)
   * - ``scan-sim``
     - ``SCAN_NETLIST``
     - the final netlist with its chains stitched (``6_final.v``)
   * - ``xprop-sim``
     - ``XPROP_RTL``, ``XPROP_NETLIST``
     - ``rtl/*.sv`` and the synthesized netlist (``1_2_yosys.v``)

The flow's results lie in ``build/flow/results/asap7/ciip/base``. Until the
flow has written an input, its target stops with a message that names the
missing file. For example, you can check a placed design before routing:

.. code-block:: sh

   make clock-figures CLOCK_PARASITICS=placement \
     CLOCK_LAYOUT=build/flow/results/asap7/ciip/base/3_place.def

Each release runs the same checks on its own layout: ``make eco-own-checks``
on release 1.1's layout e2, with the four-state run on its patched RTL and
final netlist, and ``make grade-own-checks`` on release 1.2's layout g2, with
the four-state run on the grade's RTL copy and final netlist and the clock
figures read with the grade's constraints (``CLOCK_SDC``), and ``make
lp-own-checks`` on release 1.3's layout l3 in the same way. The scan shift run also
counts each SRAM's clock edges and fails when a macro gets none, so a gate shut in
shift is caught (``make lp-scan-gate-fault`` shows it on a copy of the grade's netlist
with one SRAM gate tied shut). ``make lp-gate-enables`` times every clock gate's enable
at its placed gate's clock at SS. ``make signoff`` runs each release's checks beside
its sign-off run.

Figures and limits
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - SLVT share
     - ``slvt_share_pct``
     - 28% of the standard cells at most
   * - Clock insertion delay
     - ``clock_insertion_ps``
     - 380 ps at most, at SS, TT and FF
   * - Clock skew
     - ``clock_skew_ps``
     - 60 ps at most, at SS, TT and FF
   * - Port register spread
     - ``port_register_spread_ps``
     - 25 ps at most from the mean arrival, at SS, TT and FF
   * - Scan shift
     - ``scan_chain_longest``
     - 450 flops a chain at most, every pattern intact
   * - Four-state reset
     - ``xprop_unknown_samples``
     - 0

SLVT share
----------

``scripts/slvt_share.tcl`` reads a DEF or a Verilog netlist and counts the
standard cells by threshold flavor. The SLVT cells are those whose names end
in ``_SL``. Tap, filler and decap cells carry no function and are left out
of both counts. A DEF must have a complete ``COMPONENTS`` section whose count
matches its header. You can run it on any netlist or layout:

.. code-block:: sh

   tclsh scripts/slvt_share.tcl build/flow/results/asap7/ciip/base/1_2_yosys.v

Clock figures
-------------

``scripts/clock_figures.tcl`` runs in OpenROAD. It starts one session for
each of the SS, TT and FF corners, because a session with several corners
mixes their latencies. Each session reads the kit's NLDM Liberty of that
corner for the RVT, LVT and SLVT cells, the SRAM macros' typical Liberty (the
kit has no other view), the layout, the functional constraints and the
parasitics, and it propagates the clocks. Note that the figures of the SRAM
clock pins rest on a typical-only model and are estimates.

The sinks of the core clock are the clock pins of every rising-edge register
on ``clk`` and of every SRAM macro. Clock gates are part of the tree and are
not sinks. For each sink the script takes the latest rising arrival from the
``clk`` port, with the constraints' derates.

* The insertion delay is the latest arrival over all sinks.
* The skew is the latest arrival minus the earliest.
* The port registers are the sinks on a path from an input port or to an
  output port of the ``clk`` domain, SRAM macros included. Clocks, ``rst_n``
  and the scan ports are left out. The spread is the largest distance of a port register's arrival
  from the mean arrival over the flops, the same mean that the port budgets
  count from.

With ``CLOCK_PARASITICS=placement`` the wires are estimated from placement
and the script says so. Such figures are estimates and never sign the macro
off.

Scan shift simulation
---------------------

``tests/scan/scan_tb.sv`` loads the stitched netlist with the kit's cell
models and the project's SRAM models in the simulator, without timing. It
holds ``scan_en`` at 1 and runs both clocks at the 10 ns shift period. It
first flushes every chain with zeros for 1000 cycles, so that each flop holds
a known value, and then shifts a 64-bit pattern into each of the 48 chains.
A chain's length is the delay at which its pattern leaves ``scan_out``.
ASAP7's scan flop has only an inverted output, so the pattern may leave
inverted, and the testbench accepts either polarity. The check fails when a
pattern never leaves intact, when a chain holds more than 450 flops (the limit of the
Tuskegee-CIIP specification, section Clocks and resets), or when the chains
together hold fewer flops than the netlist has.

The kit's models cover the RVT cells only. The LVT, SLVT and SRAM-flavor cells
have the same functions, so the check simulates a run-time copy of the
netlist under ``build/checks`` that names them by their RVT twins.

Four-state reset simulation
---------------------------

``tests/xprop/xprop_tb.sv`` runs the RTL and the synthesized netlist in four
states from an unknown start. It holds ``rst_n`` and ``hresetn`` low with
idle inputs, releases ``hresetn`` in step with ``hclk`` and ``rst_n``
between two ``clk`` edges, and runs 400 core cycles with ``pred_ready`` at 1.
After release it reads ``ID``, writes and reads ``SCRATCH`` and ``CONFIG``,
and reads ``STATUS`` and ``CU_DONE``.

From the third ``clk`` edge on, the testbench samples ``cmd_ready``,
``inter_ready``, ``nbr_ready``, ``pred_valid`` and ``scan_out[46:0]`` in the
middle of every core cycle. From the first ``hclk`` edge on, it samples
``hreadyout``, ``hresp`` and ``scan_out[47]`` in the middle of every fabric
cycle. These edges follow the reset behavior in the Tuskegee-CIIP interface
document, section Resets. Any unknown bit in a sample counts, and a register
access that answers ERROR or returns the wrong value fails the run.

Note that ``scan_out`` is driven by the last flop of each chain once the
chains are stitched. A chain that ends on a flop without a reset therefore
shows an unknown ``scan_out`` in functional operation, and this check fails.

Hand-off views
--------------

``scripts/check_views.tcl`` holds the hand-off views to the rules of the
Tuskegee-CIIP integration notes and compares each Liberty model with the
routed block at the same corner. ``make check-views`` builds the views first.
``make check-views-only`` checks views that are already built, and
``CHECK_VIEWS`` names their folder:

.. code-block:: sh

   make check-views-only CHECK_VIEWS=/path/to/views

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``CHECK_VIEWS``
     - ``build/views``
     - the views to check
   * - ``CHECK_DIR``
     - ``$(CHECK_VIEWS)/check``
     - the timing sessions' logs, the measured arcs and the list of misses

At each of SS, TT and FF the check times the routed block flat, from its
netlist, parasitics and that corner's cell libraries, and it times the model
as the only instance of a top with the same ports. Both read the functional
constraints without their ``set_driving_cell`` line. Port delays are zero,
clock uncertainty is off, the paths between ``clk`` and ``hclk`` are cut, and
the ``set_max_delay`` bound on ``rst_n`` is replaced by a setup check, as the
model holds it. The arcs compared are the setup and hold of every input, the
setup of ``rst_n``, and the earliest and latest clock-to-output of every
output, each for a rising and a falling port.

Each arc is compared at nine points of a grid that the check reads from the
model's own tables. Every quantity takes three values: the smallest and the
largest index of its tables and the middle of that range.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Index in the model
     - Range on r13 at SS
   * - Clock slew at ``clk`` and ``hclk``
     - related pin transition of that clock's arcs
     - 0 to 319 ps (``clk``), 0 to 318 ps (``hclk``)
   * - Slew at each input
     - constrained pin transition of its setup and hold tables
     - 0 to 320 ps
   * - Load on each output
     - output capacitance of its delay tables, less the pin's own capacitance
     - 0 to 32 fF, where the model's tables end

The clock slew is swept like the data, because every table of the model runs
over it and the chip's clock tree sets it. Both clocks take the same point of
their own ranges, and each clock point is combined with the three points of
the inputs' slews and the outputs' loads, which move together. An input's
setup and hold do not depend on the output loads, and a clock-to-output arc
does not depend on the input slews. The check reports an output that an input
reaches by logic alone, where this would not hold. The model's load index
includes the pin's own capacitance, which the timer adds to the port's
``set_load``, so the loads are set without it.

Each corner takes one session of the block and one of the model, and the sessions of
the three corners run side by side, each at 4 threads. At the first
grid point every arc comes from a path search from or to its port. At the
other points an input's setup and hold come from the slack at its port, which
takes seconds instead of minutes. That slack equals the worst path's value only
while every path of the port ends at a check of one clock, so the first point
compares the two for every input and keeps the path search for any input that
differs by more than 0.01 ps. The block's arcs are kept in ``CHECK_DIR`` and
measured again only when the netlist, parasitics, constraints, script or grid
change. On r13 the whole check took 6 minutes here, most of it the block's first
path search at each corner.

Every arc must lie within 5 ps of the block's at every grid point. An arc that
is off by more, or that only one side has, fails the check. Each miss is
printed with its corner, port, arc, clock slew, input slew or load, and both
values, for example::

   check_views: SS: over 5.0 ps: cmd_valid setup rise clk, clock slew 0.000 ps, slew 312.680 ps: model 14.38 ps, block 8.31 ps

The first 40 misses of a corner are printed and all of them are written to
``misses_SS.txt`` (and ``_TT``, ``_FF``) in ``CHECK_DIR``. The check prints
the worst error of each corner as ``FIGURE liberty_arc_error_ps_SS`` (and
``_TT``, ``_FF``), the worst error at each grid point, and a last line that
starts with ``PASS`` or ``FAIL``.

The check does not compare the output transition tables, the clock pins'
clock tree paths, pulse widths and minimum period, or scan shift.

``make check-views-fault`` shows that the check fails on a wrong model. It
links the views of ``CHECK_VIEWS`` into ``build/views_fault`` (``FAULT_VIEWS``),
writes the SS model there with the setup arc of ``cmd_valid`` moved up by
6 ps by ``tests/views/move_arc.tcl``, copies the block's arcs from
``CHECK_DIR`` and runs the check. It passes only if the check fails and names
that arc at SS. ``FAULT_CORNER``, ``FAULT_PORT`` and ``FAULT_ARC`` (``setup``,
``hold``, ``early`` or ``late``) choose another arc. Note that the move is
upward, so choose an arc whose model does not already read more than 1 ps
below the block.

On layout r14 ``make check-views`` passed with the worst arcs 4.12, 3.29 and 2.99 ps
off at SS, TT and FF (run s21), and ``make check-views-fault`` passed on layout
r13. On layout r12, with the port buffers up
to 48 um from their pins and the tables unclipped, the same check failed on
the clock-to-output arcs of 239 outputs, by up to 51.6 ps at SS.

Hand-off constraints
--------------------

``scripts/handoff_sdc.tcl`` compares the port slacks that the stand-alone constraints
of the hand-off views give with sign-off's. ``make check-handoff-sdc`` reads the views of
``HANDOFF_VIEWS`` (by default ``build/views``) and the timing that a sign-off run left
in ``HANDOFF_SIGNOFF_DIR`` (by default ``build/signoff/ciip``, which ``make signoff``
fills, or the ``--out`` folder of a run with ``--only timing``). For every mode in
``HANDOFF_MODES`` and corner in ``HANDOFF_CORNERS`` (by default both modes at SS, TT
and FF) it times the routed block in OpenROAD as sign-off does, with the views'
netlist and parasitics and that mode and corner's own file, and it compares every
port's worst setup and hold slack. The six sessions run side by side and take about
four minutes.

The sign-off run records the worst path to every endpoint, with its slack and start
point (``timing/MODE/CORNER/sta.tsv``), which its slack check judges. It keeps no
slack for each port as such. An output is an endpoint, so its figure is its own. An
input's figure is the worst slack of the endpoints whose worst path starts at it, and
the check derives the stand-alone side's figures in exactly the same way. An input
whose paths are never the worst into any endpoint has no setup figure on either side,
and the check prints how many there are. The check fails when a figure differs by
more than 1 ps, when a figure is found on one side only, when the sign-off run or the
views lack a mode and corner, or when a session fails. It prints the reference pins
of both sides, the worst difference of each mode and corner as
``FIGURE handoff_port_slack_difference_ps_MODE_CORNER``, each miss, and a last line
that starts with ``PASS`` or ``FAIL``. For example:

.. code-block:: sh

   make check-handoff-sdc HANDOFF_SIGNOFF_DIR=build/handoff_sdc/signoff

``make check-handoff-sdc-fault`` shows that the comparison fails on a wrong file. It
links the netlist and parasitics of ``HANDOFF_VIEWS`` into ``build/handoff_sdc_fault``,
writes a copy of ``ciip_top_func_SS.sdc`` there with the setup output delay of
``cmd_ready`` moved from 233 to 238 ps, and runs the comparison on the functional mode
at SS alone. It passes only if the comparison fails and names ``cmd_ready`` setup.

In run v2 on layout r13 ``make check-handoff-sdc`` passed, with every port figure of
both modes at all three corners within 0.001 ps of sign-off's, and
``make check-handoff-sdc-fault`` passed.
