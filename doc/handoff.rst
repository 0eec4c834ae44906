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

``make views`` writes the views into ``build/views`` from the routed layout. They
are rebuilt from the flow's results and are never committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - Layout
     - ``ciip_top.gds``
     - The flow's merged GDS, copied
   * - Abstract
     - ``ciip_top.lef``
     - The routed database, by ``write_abstract_lef``
   * - Pin list
     - ``ciip_top_pins.txt``
     - The routed database, every signal pin by edge with its offset and layer
   * - Timing models
     - ``ciip_top_SS.lib``, ``ciip_top_TT.lib``, ``ciip_top_FF.lib``
     - The routed database and the extracted parasitics, by ``write_timing_model``
   * - Netlist
     - ``ciip_top.v``
     - The flow's final netlist, scan chains stitched
   * - Parasitics
     - ``ciip_top_SS.spef``, ``ciip_top_TT.spef``, ``ciip_top_FF.spef``
     - The routed DEF, extracted in OpenROAD as sign-off extracts it
   * - Constraints
     - ``ciip_top_func.sdc``, ``ciip_top_shift.sdc``
     - Copies of the block's functional and scan shift constraints

The parasitics are extracted with the kit's rules and with the via resistances of
its ``setRC.tcl``, which its technology LEF lacks. The flow's own SPEF comes from
another extractor, and the block's timing on it differed from sign-off's by up to
10 ps at SS, so it is not handed off. ASAP7 has one set of extraction rules, so the
three SPEF files hold the same extraction. They are named by corner so that a chip
flow can give each corner its own file.

The constraints source the sign-off command's ``sdc.tcl`` for the port budgets,
which count from the mean clock arrival at the block's registers.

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

The setup and hold arcs already hold the block's 5% on-chip variation, the flops'
checks and the clock tree's latency inside the block. The clock-to-output arcs are
plain delays. Time the models at the top with the same derates as the block
(``set_timing_derate -early 0.95`` and ``-late 1.05``), which the timer applies to
cell delays but not to the checks. The models were compared against the block in
exactly that way.

An input's hold arc is large at every corner because data is captured at the end of
the block's clock tree. At SS, data must stay up to about 220 ps after the ``clk``
edge at the stream ports, and up to 240 ps at the scan inputs. The top's clock to
the three instances must therefore be balanced with the block's insertion delay,
as the Tuskegee-CIIP floorplan and clocking guide, section Clocks, describes.

The block's constraints bound the paths from ``rst_n`` with ``set_max_delay`` and
take no hold check on them. The models hold them as a setup arc of ``rst_n`` to
``clk`` with no hold arc. The paths between the two clocks have no arcs.

The models describe functional operation, with ``scan_en`` held at 0, and carry no
power data. Scan shift at the top is timed on the netlist and parasitics, with
``ciip_top_shift.sdc``.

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
       ``scan_out[24]`` and so on to ``scan_out[47]``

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
another folder of results. It writes the abstract, extracts the parasitics, writes
one model for each corner in a session of its own, and copies the other views. The
logs are in ``build/views/run``.

``make check-views`` fails when a view is missing and holds the abstract to the
rules above: pins against the netlist's ports, signal and supply layers, M7, the
keep-out, the pin order and the mirrored prediction pins. It then times the routed
block flat at each corner, from its netlist, parasitics and that corner's
libraries, with the functional constraints less the driving cell. It also times
each model as the only instance of a top with the same ports and constraints. With
zero port delays and no clock uncertainty, it compares every arc (setup and hold of
each input to ``clk`` or ``hclk`` for each transition, and the earliest and latest
clock-to-output of each output). An arc that differs by more than 5 ps, or that
one side has and the other lacks, fails the check. It prints the worst arc of each
corner as ``FIGURE liberty_arc_error_ps_SS`` (and ``_TT``, ``_FF``), and a last
line that starts with ``PASS`` or ``FAIL``. The block's arcs take about five
minutes a corner and are kept in ``build/views/check``. They are measured again
only when the netlist, parasitics or constraints change.
