Tuskegee-CIIP integration notes
===============================

``ciip_top`` is delivered as a hard macro for the decoder's array. It is one flat
block of 240.3 x 192.24 um in ASAP7 with ten SRAMs, two clock ports (``clk`` at
1.5 GHz and ``hclk`` at 400 MHz) and its supply pins on M8 and M9. The decoder
places it three times, and every view below serves all three positions. The
floorplan, pin placement and power grid behind these views are explained in the
Tuskegee-CIIP floorplan and clocking guide.

Views
-----

``make views`` writes every view into ``build/views`` from the routed layout. The
abstract and the three timing models are also committed in ``views/``, written from
the layout that signed off, and the sign-off command compares them with the ones that
``make views`` rebuilds. Take them from ``views/`` for floorplanning and timing at the
top. The layout, netlist and parasitics are too large to commit, so rebuild them with
``make final`` and ``make views``.

These are the views of release 1.0, layout r14. Release 1.1 (layout e2, the
functional ECO that adds the ``VERSION`` register) has the same views, written by
``make eco-views`` into ``build/eco/views``. Its abstract, timing models and six
constraint files are committed in ``views/1.1/`` and compared with rebuilt ones by its
own sign-off configuration. Its pins, outline and clock tree are those of r14. Its
abstract's obstructions follow the rerouted wires in the register block, and its models
were written from the ECO layout's own extraction, so both differ from release 1.0's in
small amounts. Use the views of the release that you integrate.

Release 1.2, the 1.6 GHz speed grade (layout g2), is release 1.1's layout with the
cells of the paths that missed setup at 625 ps in SLVT, and three cells resized and 65
hold buffers added by the repair of the one path that the swap left short. ``make grade-views`` writes its
views into ``build/g6/views``, and its abstract, timing models and six constraint files
(with the 625 ps clock) are committed in ``views/1.2/`` and compared with rebuilt ones
by its sign-off configuration. Its pins, outline and grid are release 1.1's and its
obstructions differ only around the repaired cells, so both grades fill one array
position with one chip grid. Its timing models and constraints are its own. Its clock
tree is release 1.1's, so the clock figures below hold for releases 1.0 to 1.2.

Release 1.3, the low-power grade (layout l3), is a layout of its own at 1.5 GHz, with a
clock gate on each SRAM and on each SRAM wrapper's read register. ``make lp-views``
writes its views into ``build/lp/views``, and its abstract, timing models and six
constraint files are committed in ``views/1.3/`` and compared with rebuilt ones by its
sign-off configuration. Its pins, pin order, outline and grid from M7 up are r14's, as
its frozen check shows, so it fills the same array position. Its abstract's
obstructions, timing models and clock tree are its own; the README gives its clock
figures.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
     - Made from
   * - Layout
     - ``ciip_top.gds``
     - No
     - The flow's merged GDS, copied
   * - Abstract
     - ``ciip_top.lef``
     - Yes
     - The routed database, by ``write_abstract_lef``, with its obstructions reduced to
       routing and cut layers and the M7 via pads written one by one
   * - Pin list
     - ``ciip_top_pins.txt``
     - No
     - The routed database, every signal pin by edge with its offset and layer
   * - Timing models
     - ``ciip_top_SS.lib``, ``ciip_top_TT.lib``, ``ciip_top_FF.lib``
     - Yes
     - The routed database and the extracted parasitics, by ``write_timing_model``
   * - Netlist
     - ``ciip_top.v``
     - No
     - The flow's final netlist, scan chains stitched
   * - Parasitics
     - ``ciip_top_SS.spef``, ``ciip_top_TT.spef``, ``ciip_top_FF.spef``
     - No
     - The routed DEF, extracted in OpenROAD as sign-off extracts it
   * - Constraints
     - ``ciip_top_func_SS.sdc``, ``ciip_top_func_TT.sdc``, ``ciip_top_func_FF.sdc``,
       ``ciip_top_shift_SS.sdc``, ``ciip_top_shift_TT.sdc``, ``ciip_top_shift_FF.sdc``
     - No (``constraints/``)
     - The block's functional and scan shift constraints, with the reference pin of
       every port delay written out for each corner by ``scripts/handoff_sdc.tcl``

Each committed view names ``scripts/write_views.tcl`` as its generator on its first
line. Do not edit them by hand, since sign-off fails when they differ from the rebuilt
ones.

The parasitics are extracted with the kit's rules and with the via resistances of
its ``setRC.tcl``, which its technology LEF lacks. The flow's own SPEF comes from
another extractor, and the block's timing on it differed from sign-off's by up to
10 ps at SS, so it is not handed off. ASAP7 has one set of extraction rules, so the
three SPEF files hold the same extraction. They are named by corner so that a chip
flow can give each corner its own file.

Constraints
-----------

There is one constraint file for each mode and corner, ``ciip_top_MODE_CORNER.sdc``
with MODE ``func`` or ``shift`` and CORNER ``SS``, ``TT`` or ``FF``. Each holds the
constraints that the block was signed off with: clocks, uncertainty, case analysis on
``scan_en``, derates, port drive and load, port delays, the bound on ``rst_n`` and the
paths between ``clk`` and ``hclk``. They need no file outside the views. Time each
corner with its own file and that corner's Liberty.

The port budgets count from the mean clock arrival at the block's registers. The
block's own constraints take that point from the sign-off command's
``at_mean_arrival``, which picks the register clock pin nearest the mean arrival once
the tree is built and gives it to every port delay as ``-reference_pin``. Sign-off
times each mode and corner in a session of its own with that corner's Liberty alone,
so ``at_mean_arrival`` picks a pin for each corner. On layout r14 it picks a different
pin at each corner, the same in both modes:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - ``u_engine.u_scheduler.issue_y0[1]$_DFFE_PP_/CLK``
     - ``u_inter_writer.tile1_high[52]$_DFFE_PP_/CLK``
     - ``u_engine.u_weight.pair_sum[1]$_DFFE_PP_/CLK``
   * - ``hclk``
     - ``u_regs.scratch[5]$_SDFFE_PP0P_/CLK``
     - ``u_regs.scratch[27]$_SDFFE_PP0P_/CLK``
     - ``u_regs.scratch[6]$_SDFFE_PP0P_/CLK``

No single register times like all three ``clk`` pins. With one file for each mode and
one pin for each clock, the ``clk`` port slacks lay up to 2.22 ps from sign-off's
(run v2), so each corner gets its own file with its own pins.

``make views`` resolves the pins as sign-off does, with ``at_mean_arrival`` in one
OpenROAD session for each mode and corner. Each session reads the routed block (its
final netlist, the kit's Liberty of that corner and the SRAM models), then the
parasitics, then the block's constraints with the tree built. The pin depends on the
clock arrivals alone, so these sessions read only the clock nets' parasitics, which a
shorter session for each mode first copies out of the views' SPEF (989 nets on layout
r14). The six sessions run side by side. ``make views`` then writes each corner's pins
into the port delays in place of the call. The first line of each file names the
mode, the corner, the generator and the layout's netlist with its checksum.

The pins belong to one layout. Use the constraints only with the netlist and
parasitics of the same ``make views``, and take new ones with every new layout.

The kit's clock gate models pass the clock only under a condition on the enables, and
under it OpenSTA passes no rising edge through a gate whose enable is held at 1, as
``scan_en`` is in scan shift (the sign-off command's help, section closing). Sign-off
times the gates without that condition, and ``make views`` and the comparison below
read a run-time copy of the kit's flop and clock gate Liberty with the condition left
out of the clock gates' clock arcs. Time the block flat with such a copy too.

``make check-handoff-sdc`` times the routed block at every corner with that corner's
file and compares each port's worst setup and hold slack with a sign-off run's. In run
v2 every port figure of both modes at all three corners lay within 0.001 ps of
sign-off's. The guide to the project's own checks, section Hand-off constraints,
describes the comparison.

Corners
-------

Each timing model is written in a session that has only that corner's cell
libraries loaded. A session with several corners gives the fast model the slow
corner's clock-to-output delays.

.. list-table::
   :header-rows: 1

   * - Model
     - Cell libraries
     - Use at the top
   * - ``ciip_top_SS.lib``
     - SS, 0.63 V, 100 C
     - Setup, and hold at the slow corner
   * - ``ciip_top_TT.lib``
     - TT, 0.70 V, 25 C
     - Typical timing
   * - ``ciip_top_FF.lib``
     - FF, 0.77 V, 0 C
     - Hold

The SRAM macros have a typical view only, which stands at every corner. Arcs that
pass through an SRAM are therefore estimates.

Timing models
-------------

The models are written from the functional constraints with their
``set_driving_cell`` line left out. With the driving cell in place, the timer adds
that cell's delay to every arc of the model, and the top would count it again.
The routed parasitics are read before the model is written.

Each input has setup and hold arcs to the clock that captures it, as tables over
the clock's slew and the input's slew. Each output has a clock-to-output arc from
its launching clock with two timing groups: the one with an ``sdf_cond`` holds the
earliest delays and the other the latest, both as tables over the clock's slew and
the output's load. The clock pins carry the block's shortest and longest clock tree
paths, its minimum period and its pulse width.

The output tables end at 32 fF over each pin's own capacitance, eight times the
4 fF port load that the specification gives, and each output's ``max_capacitance``
says so. Keep each output's load at the top within that limit, with a buffer near
the pin where a net is long. The timer writes an output's table from the lumped-load
table of the buffer that drives the port, without the shielding of the wire from the
buffer to the pin, so the model reads later than the block as the load grows. Every
output's buffer stands within 5 um of its pin (the Tuskegee-CIIP floorplan and
clocking guide, section Output port buffers), and ``make check-views`` finds the
models within 5 ps of the routed block up to 32 fF at every corner. At 64 fF it
found up to 6.2 ps at SS.

The setup and hold arcs already hold the block's 5% on-chip variation, the flops'
checks and the clock tree's latency inside the block. The clock-to-output arcs are
plain delays. Time the models at the top with the same derates as the block
(``set_timing_derate -early 0.95`` and ``-late 1.05``), which the timer applies to
cell delays but not to the checks. The models were compared against the block in
exactly that way.

An input's hold arc is large at every corner because data is captured at the end of
the block's clock tree. In the SS model of layout r14, data must stay up to 225 ps
after the ``clk`` edge at the stream ports and up to 238 ps at the scan inputs, at the
largest slews of the tables (155 and 162 ps in the FF model). The top's clock to
the three instances must therefore be balanced with the block's insertion delay,
as the Tuskegee-CIIP floorplan and clocking guide, section Clocks, describes.

The block's constraints bound the paths from ``rst_n`` with ``set_max_delay`` and
take no hold check on them. The models hold them as a setup arc of ``rst_n`` to
``clk`` with no hold arc. The paths between the two clocks have no arcs.

The models describe functional operation, with ``scan_en`` held at 0, and carry no
power data. Scan shift at the top is timed on the netlist and parasitics, with
``ciip_top_shift_SS.sdc`` and its TT and FF files.

Pins
----

Every signal pin sits on the die's edge, on M4 or M6 on the west and east edges and
on M5 on the north and south edges. The order along each edge is the one that the
Tuskegee-CIIP floorplan and clocking guide gives in its section Ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order from the south or west end
   * - West
     - ``inter_data[0]`` to ``inter_data[159]``, ``inter_valid``, ``inter_ready``,
       ``cmd_valid``, ``cmd_ready``, ``cmd_data[0]`` to ``cmd_data[63]``
   * - North
     - ``nbr_valid``, ``nbr_ready``, ``nbr_data[0]`` to ``nbr_data[159]``, ``hclk``,
       ``hresetn``, ``hsel``, ``haddr[0]`` to ``haddr[11]``, ``htrans[0]``,
       ``htrans[1]``, ``hwrite``, ``hsize[0]`` to ``hsize[2]``, ``hwdata[0]`` to
       ``hwdata[31]``, ``hready``, ``hreadyout``, ``hresp``, ``hrdata[0]`` to
       ``hrdata[31]``
   * - East
     - ``pred_data[0]`` to ``pred_data[159]``, ``pred_valid``, ``pred_ready``
   * - South
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]`` and so on to
       ``scan_out[23]``, then ``scan_en``, ``clk``, ``rst_n``, then ``scan_in[24]``,
       ``scan_out[24]`` and so on to ``scan_out[47]``, none in front of a macro

``ciip_top_pins.txt`` gives every pin with its offset and layer. Each prediction
pin sits at the same height and on the same layer as the inter pin of the same name
and bit, so the prediction of one instance lines up with the inter input of the
next when the instances abut in a row.

Supply pins
-----------

``VDD`` and ``VSS`` are pins on M8 and M9 only. The M8 straps run east to west at a
pitch of 16.2 um and the M9 straps south to north at 10.8 um, each 1.6 um wide, as
the Tuskegee-CIIP floorplan and clocking guide, section Power grid, gives. Connect
the chip's grid to them from M9 or above. The straps stop short of the keep-out.

The block's static drop at its power on the workload, with the SRAMs at 1.8 mW
each and each rail fed over its whole M9 pins, is 2.39% (16.7 mV) on the worst rail in
sign-off run s5 (limit 3%). The drop in the chip's grid down to the M9 pins
comes on top of that, so the chip's budget for the drop from the bumps to the pins
is its own limit less this figure.

Clocks
------

Both clocks enter on the pins that the section Pins gives, and each has a tree of
its own inside the block. Balance the chip's clock to the three instances against
the block's insertion delay, so that the stream registers of neighboring
instances and of the decoder pipe see the same edge. The figures below are from
layout r14, measured on its extracted parasitics by ``make clock-figures`` for
``clk``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion at the latest flop (ps)
     - Mean arrival at the flops (ps)
     - Skew (ps)
     - Stream registers from the mean (ps)
   * - SS
     - 310.0
     - 293.8
     - 44.1
     - 11.5
   * - TT
     - 242.5
     - 227.7
     - 33.0
     - 9.5
   * - FF
     - 207.7
     - 192.8
     - 29.3
     - 10.9

Sign-off run s21 read a mean latency of 271 ps and a skew of 29.4 ps at SS. Balance
to the mean arrival, since the port budgets count from it. ``hclk`` has a short tree
of its own at the register block.

The timing models carry the insertion delay in their arcs, so a top timed with
them needs no latency of its own for the block. A top that is timed flat, from the
netlist and parasitics, sees the tree directly.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Behavior inside the block
   * - ``rst_n``
     - ``clk``
     - Asynchronous at the pin, synchronized by two flops, so it acts only while
       ``clk`` runs. Hold it low for at least three ``clk`` cycles.
   * - ``hresetn``
     - ``hclk``
     - Synchronous to ``hclk`` with no synchronizer. Release it in step with
       ``hclk``, as AHB-Lite requires.

At power-on, hold both low with both clocks running, release ``hresetn`` first and
``rst_n`` afterwards, as the testbench does (eight ``clk`` cycles low, then
``hresetn``, then ``rst_n``). The core then asks the register block for its
configuration, and ``cmd_ready`` rises once the configuration lands, within the
bound that the interface document, section Resets, gives. Either reset can also be
pulsed alone later. That section gives what each reset does at the ports and how
every stream partner restarts.

Registers
---------

The AHB-Lite register block on ``hclk`` holds the identification, configuration,
status, completed-CU count and scratch registers. The interface document, section
Registers, gives the map, the reset values and the rules for reading ``CU_DONE``.

Scan
----

Every flop is a scan flop, stitched into 48 chains after placement. Chains 0 to 46
hold the ``clk`` flops and chain 47 the ``hclk`` flops, so no chain crosses between
clocks. The ports are ``scan_in[47:0]``, ``scan_out[47:0]`` and ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
     - Constraints
   * - Functional
     - 0
     - ``clk`` at 666 ps, ``hclk`` at 2.5 ns
     - ``ciip_top_func_SS.sdc``, ``_TT``, ``_FF``
   * - Scan shift
     - 1
     - Both at 10 ns from the tester
     - ``ciip_top_shift_SS.sdc``, ``_TT``, ``_FF``

The ASAP7 scan flop has only an inverted output, so a chain inverts a pattern when
its length is odd. In layout r14 chains 0 to 46 hold 364 to 382 flops
(17,892 in all) and chain 47 holds 102. ``build/flow/results/asap7/ciip/base/scan_chains.tsv``
lists each chain's clock, length, first flop and last flop. Tie ``scan_en`` to 0
outside test. Scan capture is not constrained, and no test patterns are delivered.

Keep-out
--------

The 24 x 24 um square at the northeast corner of the die holds the chip's process
monitor in each array position. No cell, wire, via or pin of the block lies in it.
The block's own router is kept out of it by obstructions on every layer. These are
left out of the abstract, so the abstract shows the square empty on every layer and
the chip can place the monitor there and route to it. ASAP7's technology LEF has no
overlap layer, so the abstract's size is the whole rectangle. Your placement checks
must accept the monitor inside the block's outline.

M7
--

The block has no pin and no wire on M7, so the chip can route over the array on
that layer. The only M7 shapes are the landing pads of the supply vias from M6 to
M8, each well under a micron on a side. They lie under the M8 straps and stand as
obstructions in the abstract, and ``make check-views`` fails on any larger M7 shape.

Rebuilding and checking
-----------------------

Build the routed layout first (``make final``), then the views and their check:

.. code-block:: sh

   make views
   make check-views

``make views`` takes the flow's final results from
``build/flow/results/asap7/ciip/base``. Set ``VIEWS_SOURCE`` to take them from
another folder of results and ``VIEWS_DIR`` to write them elsewhere. It writes the
abstract, extracts the parasitics, writes the constraints, writes one model for each
corner in a session of its own, and copies the other views. The logs are in
``build/views/run``. The constraints take about three minutes in sessions side by
side, which need about 11 GB of memory together. Set ``HANDOFF_JOBS`` to run fewer
at a time.

``make check-views`` fails when a view is missing and holds the abstract to the
rules above: pins against the netlist's ports, signal and supply layers, M7, the
keep-out, the pin order and the mirrored prediction pins. It then times the routed
block flat at each corner, from its netlist, parasitics and that corner's
libraries, with the functional constraints less the driving cell. It also times
each model as the only instance of a top with the same ports and constraints. With
zero port delays and no clock uncertainty, it compares every arc (setup and hold of
each input to ``clk`` or ``hclk`` for each transition, the setup of ``rst_n``, and
the earliest and latest clock-to-output of each output) at nine points of a grid of
clock slews, input slews and output loads taken from the model's own tables. An arc
that differs by more than 5 ps, or that one side has and the other lacks, fails the
check. It prints the worst arc of each corner as ``FIGURE liberty_arc_error_ps_SS``
(and ``_TT``, ``_FF``), and a last line that starts with ``PASS`` or ``FAIL``. The
three corners are timed side by side. The block's arcs are kept in
``build/views/check`` and measured again only when the netlist, parasitics,
constraints or grid change. The guide to the project's own checks, section
Hand-off views, describes the grid.
