Tuskegee-CIIP floorplan and clocking
====================================

Tuskegee-CIIP is hardened as one flat macro, ``ciip_top``, with ten SRAMs and about
124,000 placed standard cells in ASAP7 (106,863 from synthesis). The decoder places it
three times in an array, so its outline, pin pattern and supply pins are the same in
every position. The layout is built by OpenROAD-flow-scripts with the settings in
``flow/config.mk`` and the project's own hooks in ``flow/``. This guide explains how
each part of the floorplan follows from the data flow and the numbers, and how you
rebuild and check it.

.. image:: ciip_placed.png
   :alt: Placed layout r14 with the ten SRAMs and the port edges

The placed layout r14, drawn by ``make layout-image``.

Outline
-------

The outline is a rectangle of 1.25:1 that holds the synthesized cells and the macros
at a starting utilization of 62%. The starting utilization is the cell and macro area
over the core area less the keep-out, with every flop counted as the scan flop that
replaces it, since the swap follows the floorplan. The outline is the smallest step
that keeps it at or under 62%, and every other document uses this figure. The die
grows in steps of 2.7 x 2.16 um. Each step keeps 1.25:1 exactly, and with a core margin
of 1.08 um it puts the core on whole rows (0.27 um), whole placement sites (0.054 um)
and whole M4 tracks (0.048 um).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cells (RTL 8ad5498)
     - 105,768, of which 17,994 registers
   * - Cell area with scan flops
     - 15,982.5 um2
   * - Macro area (ten SRAMs)
     - 11,539.1 um2
   * - Die
     - 240.3 x 192.24 um
   * - Core
     - 238.14 x 190.08 um, 45,265.6 um2
   * - Keep-out inside the core
     - 22.92 x 22.92 um, 525.3 um2
   * - Core less the keep-out
     - 44,740.3 um2
   * - Starting utilization
     - 61.5% (the next smaller step gives 63.0%)

The outline step (``flow/outline.tcl``) computes this from the netlist at every run
and prints it in the floorplan log. The figures above are from layout r14. The
outline was frozen with the RTL, and the sign-off limits hold the die to 46,196 um2.
The estimate before the RTL was 11,000 um2 of cells and a core near 216 x 173 um. The RTL has
about 47% more cell area than that, which makes each side about 11% longer.

The keep-out is a 24 x 24 um square at the northeast corner of the die, where the
chip's process monitor sits in each array position. It is a placement blockage and a
routing obstruction on every routing and cut layer, and the rows are cut short of it,
so no cell, port, supply strap or signal wire enters it.

Macros
------

Every macro stays in R0 or MY, with its pins toward the logic that reads and writes
it. The fakeram pins lie on the macro's west edge on M4, so R0 faces them west and MY
east. Each macro's lower edge lies on a multiple of 2.16 um, which puts every pin on
an M4 track. Facing macros leave a channel of 17.28 um for their write and read
registers. After the 2 um row halo on each side, the channel keeps rows of 13 um, each
with its own taps.

.. list-table::
   :header-rows: 1

   * - Memory
     - Instance
     - Orientation
     - Lower left (um)
   * - Inter window, words 0 and 1
     - ``u_inter_writer.g_window[0]``, ``g_window[1]``
     - MY, R0
     - (3.24, 2.16), (37.15, 2.16)
   * - Inter window, words 2 and 3
     - ``u_inter_writer.g_window[2]``, ``u_window_last``
     - MY, R0
     - (54.97, 2.16), (88.99, 2.16)
   * - Inter template store
     - ``u_inter_writer.u_tmpl_store``
     - MY
     - (3.24, 95.04)
   * - Neighbor stores, above and left
     - ``u_nbr_writer.u_above_store``, ``u_left_store``
     - MY, R0
     - (74.95, 149.04), (108.97, 149.04)
   * - Reconstructed-template store
     - ``u_nbr_writer.u_recon_tmpl_store``
     - R0
     - (142.99, 142.56)
   * - Output reorder pair
     - ``u_engine.u_output.g_memory[0]``, ``g_memory[1]``
     - MY, R0
     - (188.46, 120.96), (222.48, 120.96)

The inter stream enters on the west edge, so the four window memories form two facing
pairs in the southwest, mirrored then unmirrored, with the inter writer's packing and
read registers in the channel of each pair. The backs of the second and third memory
abut. The inter template store sits on the west edge just above the window, beside the
inter writer and the command queue. The neighbor stream enters on the north edge, so
the neighbor store pair faces across its channel under the neighbor pins, and the
reconstructed-template store follows to the east with its pins toward the pair. The
register block and the AHB-Lite pins take the 40 um between that store and the
keep-out. The output reorder pair faces across its channel on the east edge, 4.32 um
below the keep-out, above the prediction pins. The reference loader, lanes, SATD units,
weight derivation and blend fill the centre between these groups.

``flow/macros.tcl`` finds each memory by its master and its owning unit, places it
from the core edges and the keep-out, and fixes it.

Ports
-----

Ports are placed on free routing tracks of their edge, clear of the supply straps on
the same layer, by ``flow/pins.tcl`` after the power grid. The west and east edges use
M4 and M6 in turn, and the north and south edges use M5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order from south or west
     - Layers
     - Span (um)
   * - West
     - ``inter_data[0]`` to ``[159]``, ``inter_valid``, ``inter_ready``
     - M4, M6
     - y 2.46 to 85.90, beside the window
   * - West
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[0]`` to ``[63]``
     - M4, M6
     - y 88.43 to 120.91
   * - East
     - ``pred_data[0]`` to ``[159]``, ``pred_valid``, ``pred_ready``
     - M4, M6
     - y 2.46 to 85.90
   * - North
     - ``nbr_valid``, ``nbr_ready``, ``nbr_data[0]`` to ``[159]``
     - M5
     - x 75.28 to 175.93, over the neighbor and template stores
   * - North
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``, ``hreadyout``, ``hresp``, ``hrdata``
     - M5
     - x 178.48 to 214.14, west of the keep-out
   * - South
     - ``scan_in[i]``, ``scan_out[i]`` for the first half of the chains, then
       ``scan_en``, ``clk``, ``rst_n``, then the second half
     - M5
     - x 22.28 to 236.12, the clock at 120.49, none in front of a macro

The scan ports are spread over the spans of the south edge that no macro stands in
front of, 2 um clear of the macros: three spans west of the clock (x 22.28 to 34.57,
73.74 to 86.60 and 107.96 to 111.85) and one east of it. In front of the inter window
SRAMs, which reach down to the core's first rows, a scan output's buffer could not sit
next to its pin (see Output port buffers below).

Each prediction port sits on the east edge at the same height and on the same layer as
the inter port of the same name and bit (``pred_data[n]`` and ``inter_data[n]``,
``pred_valid`` and ``inter_valid``, ``pred_ready`` and ``inter_ready``). One bus
pattern therefore serves all three instances, since the prediction of one instance
lines up with the inter input of the next.

Power grid
----------

The grid is built by ``flow/pdn.tcl``. VDD and VSS reach the cells on M1 and M2 rails
and the SRAMs through their M4 supply stripes, which the M5 straps cross. The M8 and
M9 straps are the block's supply pins. M7 carries no wires, so the chip can route over
the array on it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - Rails along the rows
     - 0.018
     - 0.54
   * - M5
     - Vertical straps in VDD and VSS pairs 0.072 um apart, also over the SRAMs
     - 0.12
     - 5.4
   * - M6
     - Horizontal straps, the nets alternating every 2.7 um, also over the SRAMs
     - 0.288
     - 5.4
   * - M7
     - Landing pads of the M6 to M8 vias only
     -
     -
   * - M8
     - Horizontal supply pins, each over an M6 strap of its own net
     - 1.6
     - 16.2
   * - M9
     - Vertical supply pins
     - 1.6
     - 10.8

Because the M8 straps lie over M6 straps of their own net, the two layers join through
stacked vias. These are split into single cuts 1.08 um apart, so each leaves only a
small landing pad on M7 (32 x 54 nm). The via arrays are spread to a cut pitch of 0.078 um up to M8
and 0.114 um between M8 and M9, as the design rules need. The platform gives M8 and M9
no resistance, so ``flow/layer_rc.tcl`` sets 8.4e-3 and 8.9e-3 kohm/um for them.

Placement and scan
------------------

Taps and endcaps are placed 25 um apart in a checkerboard (``flow/tapcell.tcl``), so
every cell lies within the 30 um that ASAP7 allows. Synthesis maps every register to a
DFFHQN flop, the only flops kept in use that have a scan twin, and after the floorplan
``flow/scan_swap.tcl`` replaces each with the SDFH flop of its drive and joins its
scan enable to ``scan_en``. The scan inputs stay open until the chains are stitched
after global placement.

Placement is timing-driven at the slow corner (SS, 0.63 V, 100 C) with the layout
constraints, which carry the 5% derates and the 20 ps setup uncertainty. After detailed
placement, ``flow/place_repair.tcl`` repairs setup on the placed wires and legalizes
again. Signals route on M2 to M6, and the clock on M4 to M6.

Output port buffers
-------------------

Each output port is driven by a buffer of its own. After global placement and the scan
stitch, ``flow/port_buffers.tcl`` puts each of these on the free row site nearest its
pin, clear of the macros, taps and keep-out, and marks it firm and do-not-touch, so
that no later placement or repair step moves or removes it. In layout r14 the farthest
stands 4.4 um from its pin, where global placement had left them up to 48 um away
(r12). A timing model takes each output's delay over its load from the lumped-load
table of the buffer that drives the port, without the shielding of the wire from the
buffer to the pin. With the buffers 48 um away the models read up to 52 ps later than
the routed block at SS; with the buffers at their pins they agree within 5 ps up to
32 fF (the guide to the project's own checks, section Hand-off views). The long wire
now runs from the output register to the buffer, inside the block, where every view
sees it.

Scan chains
-----------

``flow/scan_stitch.tcl`` stitches 48 chains after global placement, when every flop has
its place but nothing is legalized yet. Chains 0 to 46 hold the ``clk`` flops and chain 47
the ``hclk`` flops, so no chain crosses between the clocks. The flops of each clock are
ordered by clock gate, from west to east, and within a gate along a Hilbert curve over
the die, which keeps neighbours in a chain a few microns apart and gives each chain a
compact region. The order is then cut into chains of equal length, and the chains take
their scan ports from west to east. Each flop's inverted output drives the scan input
of the next, since the ASAP7 scan flop has only an inverted output, so a pattern
leaves a chain inverted when its length is odd.

Every chain ends on a flop that the synchronous reset sets. These are found by case
analysis, with the reset synchronizer's output and ``hresetn`` held active, and the
end flop of each chain is taken from its own tail or, where the chain holds none, the
nearest free one. ``scan_out`` therefore has a known value in functional operation
after reset, and no chain ends on a synchronizer's first stage. Each scan port gets a
buffer of its own, and the constant that synthesis left on ``scan_out`` is removed.
``results/asap7/ciip/base/scan_chains.tsv`` lists each chain's clock, length, first flop
and last flop.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
   * - 0 to 46
     - ``clk``
     - 364 to 382 (17,892 in all, layout r14)
   * - 47
     - ``hclk``
     - 102

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Entry
     - Registers
   * - ``clk``
     - 666 ps (10 ns in scan shift)
     - South edge, centre
     - All but the register block
   * - ``hclk``
     - 2.5 ns (10 ns in scan shift)
     - North edge, west of the keep-out
     - Register block and the fabric side of the crossings

``clk`` enters at the middle of the south edge, so the tree's first level reaches the
southwest window, the centre and the east edge over similar distances. The tree must
keep insertion at or under 380 ps and skew at or under 60 ps at every corner, and the
registers on port paths (the inter, command, neighbor and prediction stream registers
along the west, north and east edges) must lie within 25 ps of the mean arrival,
because sign-off holds them to 5% of the period. ``rst_n`` enters beside ``clk`` and
reaches only the first flop of the core's two-flop reset synchronizer, bounded to one
period.

``hclk`` serves only the register block, which sits next to its pins, so its tree is
short. The two clocks are asynchronous. Every path between them is bounded to one core
period with no hold check, and none is cut entirely.

Port budgets count from the mean clock arrival at the registers. After the tree is
built, ``flow/post_cts.tcl`` reads the layout constraints again, so that the budgets
follow the built tree, and repairs timing before legalizing.

Clock tree
----------

The tree is built from BUFx8, BUFx12f, BUFx16f and BUFx24 buffers with a BUFx24 root.
With the libraries' full choice (run r6) the tree builder picked small root buffers
and reached 404 to 413 ps of insertion at SS. The tree builder's skew bound is
30 ps, and clock wires are estimated on M5 (19 ohm/um) rather than at the platform's
average of 51 ohm/um. The tree is built in LVT, and the ECO on the routed database gives
each of its buffers and inverters the SLVT twin of the same footprint. That took the
insertion at SS from 368.8 ps (r11) to 317.5 ps (r12) with no change to the wires.
Layout r14 reads 310.0 ps.

The SRAM clock pins are taken off their nets while the tree is built
(``flow/clock_tree.tcl``), because the tree builder would otherwise put the macros on a
tree of their own, clocked apart from their registers. Afterwards each macro gets a
BUFx12 at its clock pin, since the pin is a 25 fF load. Its input is taken from one of
the sixteen nets one or two levels above the leaves whose drivers stand nearest the
pin, the one that clocks the macro nearest the registers' mean arrival. The tree is
then evened out with the macros on it. Hung straight on the nearest leaf net instead,
the macros saw 226 ps of slew and arrived about 90 ps after the registers.

The figures below are measured by ``make clock-figures`` on the routed layout with its
extracted parasitics (layout r14).

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Port registers from the mean (ps)
   * - SS
     - 310.0
     - 44.1
     - 11.5
   * - TT
     - 242.5
     - 33.0
     - 9.5
   * - FF
     - 207.7
     - 29.3
     - 10.9

``scan_en`` reaches 18,003 pins (17,990 scan flops and 13 clock gates) through a
buffer tree that the placement's repair builds for slew and load.

Routing and repair
------------------

The stages after placement repair setup and hold at the slow and the fast corner
together, with a hold margin of 10 ps. Global routing derates M2 to M5 by 0.25 and M6 by
0.10 (``flow/global_route.tcl``), since the M6 supply straps already take their tracks
out of the grid, and a flat derate of 0.25 left 69 gcell edges over capacity, 54 of them
on M6. With these derates the first global route of layout r14 leaves two gcell edges
over the derated capacity, one track each, and these have free tracks. Detailed routing runs
on M2 to M6 and leaves M7 free, and antennas are checked and repaired after it.

``flow/eco.tcl`` then times the routed design on extracted wires, repairs setup, hold
and limits in rounds that route and extract again, keeps only the rounds that gain, and
fills the rows with filler cells. Decap cells are left out of the fill, because their
M1 shapes were not seen by the router. The final stage writes the database and the DEF
before extraction, the netlist, the parasitics and the merged GDS.

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Use
   * - ``constraints/ciip_func.sdc``
     - Functional, ``scan_en`` 0
     - Sign-off
   * - ``constraints/ciip_shift.sdc``
     - Scan shift, ``scan_en`` 1, both clocks at 10 ns
     - Sign-off
   * - ``constraints/ciip_flow.sdc``
     - Functional, ``scan_en`` free
     - Synthesis and layout

The layout's constraints leave ``scan_en`` free, so that hold repair also sees the
shift paths through the clock gates, which a held enable would hide. They leave out
the enable's own paths, which sign-off never times because it holds the enable
constant in both modes.

Building and checking
---------------------

Each stage is redone only when the content of its inputs changes, and is otherwise
left as it is.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make synth``
     - Synthesizes ``rtl/*.sv`` and loads the netlist into the flow
   * - ``make floorplan``
     - Outline, keep-out, scan flops, macros, taps, power grid and ports
   * - ``make place``
     - Global and detailed placement and setup repair, with a DEF of each stage
   * - ``make check-floorplan``
     - Holds the placed design to the outline, keep-out, macro, port, layer and scan rules
   * - ``make early``
     - Runs sign-off's early checks of constraints and taps on the placed DEF
   * - ``make layout-image``
     - Draws the placed design for this guide
   * - ``make cts``
     - Clock tree with the SRAM clock pins on it, and repair at both corners
   * - ``make grt``, ``make route``
     - Global routing with its repair, then detailed routing and antenna repair
   * - ``make eco``
     - Repair rounds on extracted wires and filler cells
   * - ``make final``
     - Final database, DEF, netlist, parasitics and merged GDS
   * - ``make routed-checks``
     - Times the routed design in each mode at both corners and counts what the flow
       check judges
   * - ``make flow-ci``
     - Placement to the final netlist and the routed checks, then the flow check against
       ``signoff/pending``
   * - ``make equivalence``
     - Proves the final netlist equal to the RTL, with ``scan_en`` held at 0
   * - ``make routed-image``
     - Draws the routed design for this guide

``make check-floorplan`` fails when the aspect ratio is off, when the starting
utilization is above 62% or more than 2 points under it, when anything lies in the
keep-out, when a macro is not fixed in R0 or MY on an M4 track, when a port is off its
edge or layer or a prediction port is off its inter port's height, when a signal is
wired above M6 or anything but a via pad lies on M7, when a register is not a scan
flop, and, once the chains are stitched, when a chain does not reach its scan output
or holds more than 450 flops.

``make flow-ci`` fails on an unconstrained endpoint, a name in the constraints that
matches nothing, an illegal macro, a supply pin on no supply net, an unrouted net, a
router violation, or negative setup or hold slack in either mode at either corner,
unless ``signoff/pending`` lists it. From an empty build folder it took about 5 minutes
on 8 threads on the project's machine for layout r14.

The SRAM timing views are typical only, so every slack on an SRAM path is an estimate.
The run records in ``runs/`` give the placed and routed timing of each run.

.. image:: ciip_routed.png
   :alt: Routed layout r14

The routed layout r14, drawn by ``make routed-image``: the SRAMs outlined and named,
the standard cells, and the M9 VDD straps.

The 1.6 GHz speed grade
-----------------------

Release 1.2 uses this floorplan unchanged: the same die, keep-out, macros, pins, grid,
clock tree and routes as release 1.1's layout e2, which is r14 with the ``VERSION``
change. The flow's swap step gives the cells of the paths that miss setup at 625 ps
their SLVT twins (``flow/grade_eco.tcl``), which have the same footprints and pins. On
e2 one path, from ``nbr_valid`` to the neighbor writer's clock gate, stayed under the
grade's 6 ps repair margin with every data cell SLVT, and the router's repair on
extracted wires resized three of its cells and padded hold (run g2). Its utilization is
e2's to within those cells. ``make grade-check-floorplan`` runs the floorplan and scan
check on its routed layout.

The low-power grade
-------------------

Release 1.3 is release 1.1's function at 1.5 GHz for array positions with a
tighter power budget. It drops into the same position: its die, keep-out, macro
placement, pins, pin order and grid are r14's, and its frozen table checks the
pins, pin order, outline and the grid from M7 up against r14's final DEF. Its
netlist is a new synthesis of release 1.1's RTL with the power patches
(``lp/*.patch``), so placement, tree and routes are its own, built by release
1.0's flow with the grade's settings (``flow/ciip_lp.mk``) in ``build/lp``.

Power at TT on the workload is set by the SRAMs' clocks. Each macro's view
charges 1.345 pJ on every clock edge whether or not the chip enable is high, so a
running macro clock costs 4.04 mW, and on the workload the ten macros are idle in
59.5 to 100% of cycles (run p1). Each wrapper therefore gates its macro's clock
with ``read | write``, the access that the macro samples at the next edge, and its
read register's clock with ``read_issued``. Both gates take ``scan_en`` as test
enable, so every clock runs in shift. Neither takes the core reset: the macro and
the read register hold nothing that reset clears, and the read data are used only
after a read.

Every register and macro has one gate at most between the clock root and its
clock pin. The SRAM gates are placed at their macros' clock pins and take the
place of the buffers that hang the macros on the register tree in r14
(``flow/lp_clock_tree.tcl`` and ``flow/lp_post_cts.tcl``). Each gate's clock input
is taken from the net, one or two levels above the leaves, that clocks its macro
nearest the registers' mean arrival, and the gate is an ``ICGx4`` as strong as the
buffer that it replaces. The read register gates are ordinary gated banks, built
by the tree builder as the unit gates are. The tree keeps release 1.0's buffer list and
its SLVT swap, and the repair leaves the clock cells alone.

A gate's enable must meet setup at the gate's own clock arrival, which is a leaf
buffer earlier than its registers'. ``make lp-gate-enables`` reports each enable's
slack at SS and the ports in its cone. The three gates whose enables come from
ports (``cmd_valid``, ``inter_valid`` and ``nbr_valid``) keep release 1.1's unit
gates and their terms.

The grade's repair on extracted wires (``flow/lp_eco.tcl``) is release 1.0's,
with its flavor swap for setup, and one more step once setup is met: the cells
of paths with more than 15 ps of setup slack at both corners take smaller sizes
of their own flavor, the clock tree's cells kept, and the changed nets are routed
and repaired again. On l3 the worst slack after the swap was 15.1 ps, at the step's
margin, and it resized no cell. No cell changes flavor for power, since leakage is
1.4% of the power.

``make lp`` builds the grade's layout, ``make lp-check-routed-floorplan`` runs the
floorplan and scan check on it, and ``make lp-views`` writes its hand-off views.
