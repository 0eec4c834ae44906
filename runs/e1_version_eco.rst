Run e1: the VERSION register as a functional ECO on layout r13
===============================================================

Run e1 is the layout of release 1.1: layout r13 of release 1.0, rebuilt by
``make final`` from commit 2c9871c's flow, with the cones of ``hrdata[0]`` and
``hrdata[16]`` from the synthesis of the patched RTL copied in by ``make eco``.
The method is described in the Release 1.1 functional ECO document.

Edit list
---------

``make eco-edits`` compared the three netlists by structure::

  eco_cones: 16652 register, macro and port inputs differ in structure between the two syntheses
  eco_cones: change point u_regs.hrdata[0]$_SDFFE_PP0P_ D
  eco_cones: change point u_regs.hrdata[16]$_SDFFE_PP0P_ D
  eco_cones: 2 changed inputs, 25 new cells, 25 new nets, 39 layout nets reused

The synthesis of the patched RTL came out at 106,050 cells against 106,873 for
release 1.0, with its logic arranged differently all over the design, which is
why the change points are given from the RTL patch and not found by structure.

Placement and routing
---------------------

The 25 cells took filler sites within 1.6 um of the cells that they connect to,
in the register block at the north edge (the figure below). Six gates of r13
drove only the two old ``D`` nets and were removed. The step removed 93 filler
cells and added 31.

The first tries routed the 75 changed nets with ``global_route
-start_incremental`` and ``-end_incremental`` and an incremental
``detailed_route``. The router cleared its 18 first violations in three
iterations, but it moved ten nets that the change had not touched. Setting
``dont_touch`` on every other net did not stop it. The step now copies the
wires of the 1,373 other nets that cross the changed cells' window (plus
10 um) into special wires, routes, and gives the wires back:

.. list-table::
   :header-rows: 1

   * - Try
     - Nets held
     - Violations after routing
     - Nets whose wires changed
   * - Incremental route alone
     - none
     - 0
     - 60 of r13 (50 touched, 10 neighbours), 25 new
   * - Every other net ``dont_touch``
     - none in effect
     - 0
     - 60 of r13 (50 touched, 10 neighbours), 25 new
   * - Wires around the change held as special wires
     - 1,373
     - 0 (router's check of the whole layout after the wires are given back)
     - 50 of r13, all touched, 25 new

The router's own count at the end of the held route reads 16,145 cut shorts,
all on the held nets, because its last check reads their wires twice while
they are special. The step therefore checks the whole layout again once the
wires are back and stops on any violation: that check found none.

.. image:: ../doc/ciip_eco_cells.png
   :width: 600
   :alt: The 25 new cells of run e1 and their nets in the register block

The picture, drawn by ``make eco-image``, shows the 25 new cells (green) and
their nets (yellow) among the cell outlines of r13, 177.6 to 196.6 um by 178.8
to 191.9 um.

Frozen figures
--------------

The sign-off command's frozen check against r13's final DEF
(``signoff run signoff/ciip_eco1.toml --only frozen``)::

  PASS  frozen       6 of 6 items passed, 425 s
          pass placement: 0 changes
          pass pins: 0 changes
          pass pin_order: 0 changes
          pass outline: 0 changes
          pass clock_tree: 0 changes
          pass listed: 0 frozen.except names that match no change
          note: placement: frozen.except allows 6 changes
  figures: cells_added=25 cells_removed=6 cells_resized=0 cells_moved=0 nets_rerouted=81

Timing and checks
-----------------

The step's own timing on extracted wires gave worst setup and hold slack of
+15.2 and +9.8 ps, as for r13, since the changed paths run on ``hclk``. The new
cones have 33.5 and 21.2 ps of hold slack at FF from ``hwdata[0]`` and
``hwdata[16]``, and at least 443 ps of setup slack at SS.

The project's own checks on e1: SLVT share 3.84% (4,750 of 123,673 cells),
clock insertion 306.7 ps and skew 39.2 ps at SS, port registers 11.2 ps from
the mean arrival, 48 chains with the longest at 382 flops, every chain shifting,
and 0 unknown samples in the four-state reset runs of the patched RTL and of
e1's final netlist.

The equivalence check proved e1's final netlist equal to the patched RTL
(EQUIVALENT, exit 0) with the hints of the patched synthesis. A first try with
the hints of release 1.0's synthesis ended INCONCLUSIVE (exit 2) after 2,859 s,
since its middle netlists lack the change.
