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
