Release 1.1 functional ECO
==========================

Release 1.1 adds the read-only ``VERSION`` register at AHB-Lite offset 0x014,
which reads 0x00010001 (major 1, minor 1). It is made as a functional ECO on
the routed layout r14 of release 1.0, so that the signed-off placement, clock
tree, pins and wiring stay as they are. The interface document, section
Registers, gives the register map of each release.

Release 1.0 stays buildable and unchanged. ``rtl/``, ``tb/``, the constraints
and the flow scripts of release 1.0 are not touched: the change is a patch on
copies of them under the build folder.

Sources of the change
---------------------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco/version_rtl.patch``
     - The register in ``ciip_regs``: one address and one constant in the
       read multiplexer
   * - ``eco/version_tb.patch``
     - The testbench's checks of ``VERSION`` in the ``registers``,
       ``core_reset`` and ``fabric_reset`` runs
   * - ``eco/faults/wrong_minor.patch``
     - A deliberate test bug, ``VERSION`` reading 0x00010002, which the bench
       must catch
   * - ``eco/version_points.txt``
     - The register inputs that the change reaches
   * - ``eco/design.json``
     - The design description of release 1.1, naming the patched copies
   * - ``signoff/ciip_eco1.toml``
     - The sign-off configuration of release 1.1

``make eco-source`` copies ``rtl/`` and ``tb/`` to ``build/eco/source`` and
applies the two patches. Every later step of release 1.1 reads that copy.

How the change reaches the layout
---------------------------------

No tool computes a functional patch, so the ECO copies logic from a new
synthesis into the routed database:

1. ``make eco-synth`` synthesizes the patched copy with the synthesis script
   and constraints of release 1.0.
2. ``make eco-edits`` runs ``scripts/eco_cones.py``. It hashes every net of
   the release 1.0 synthesis, the new synthesis and the routed netlist of
   r14 by structure, with registers, macros and ports as leaves, buffers
   passed through and inverter pairs removed. For each register input in
   ``eco/version_points.txt`` it walks the new synthesis back from the
   register and stops at every net that the routed netlist already has. The
   cells on the way are the new cells, and the script writes them, their nets
   and the moved register inputs as an edit list.
3. ``make eco-layout`` runs ``flow/functional_eco.tcl`` on r14's final
   database. It creates the new cells and nets, moves ``D`` of the two
   ``hrdata`` registers to the new cones, and removes the gates that then
   drive nothing. Each new cell takes the nearest run of filler cells to the
   cells that it connects to, so no cell of r14 moves. The rest of the freed
   sites get new filler cells.
4. The script destroys the wires of every net whose pins changed and routes
   those nets alone. The router otherwise moves neighbouring nets to clear its
   own violations, and holding them as ``dont_touch`` does not stop it. So
   the wires of all other nets within 10 um of the changed cells are copied
   into special wires for the routing step, and given back afterwards. A
   check of the whole layout by the router then looks for violations. A held
   wire can hide one, such as the line end of a held net beside a new wire
   (7 on M2 on r14), so where the check finds any the router runs once more
   with every net free, and a second check has to find none. That repair
   moved 10 nets that the change did not touch.
5. ``make eco`` writes the final database, DEF, netlist, parasitics and the
   merged GDS in ``build/eco/flow``.

The change points are derived from the RTL patch: the read multiplexer feeds
only ``hrdata``, and 0x00010001 has ones in bits 0 and 16, so only the next
state of ``hrdata[0]`` and ``hrdata[16]`` changes. The script stops if either
point does not differ from release 1.0's synthesis. Flat synthesis of the
patched RTL differs in structure from release 1.0's synthesis at 16,772
register, macro and port inputs, so the script cannot find the change points by
structure alone. The equivalence check proves that the two points are enough.

Bounds of the change
--------------------

The edit list gives the bounds that ``signoff/ciip_eco1.toml`` holds as goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - Cells added
     - 33
     - The cells of the two new cones that r14 lacks
   * - Cells removed
     - 6
     - The AO222, AO221, AO32 and AO332 gates that drove the two ``D`` pins and
       drive nothing after the change, listed under ``except`` of the frozen
       table
   * - Cells moved or resized
     - 0
     - New cells take only filler sites
   * - Nets rerouted
     - 101
     - The 33 nets of the new cells, the 52 nets of r14 that gain or lose a
       pin, the 6 output nets of the removed gates, and the 10 nets that the
       repair beside held wires moved

Filler cells are not counted by the sign-off command's frozen check. The
change removes 119 filler cells and adds 30.

Checks of release 1.1
---------------------

Release 1.1 is judged on its own layout, e2, with the same limits as release
1.0:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Reads
   * - Sign-off command, every check
     - ``signoff run signoff/ciip_eco1.toml``
     - The patched RTL and bench, the patched synthesis, e2's DEF and GDS,
       r14's final DEF as the frozen start
   * - Own checks (SLVT share, clock figures, scan shift, four-state reset,
       views)
     - ``make eco-own-checks``
     - e2's final DEF, parasitics and netlist, the patched RTL, the views in
       ``build/eco/views``
   * - Equivalence with the patched RTL
     - ``make eco-equivalence``
     - e2's final netlist, with the middle netlists of the patched synthesis as
       hints
   * - Stand-alone constraints against the sign-off run
     - ``make eco-check-handoff-sdc``
     - The views in ``build/eco/views`` and ``build/signoff/ciip_eco1``
   * - Bench on the patched copy, and its wrong-minor run
     - ``make eco-sim``, ``make eco-sim-four-state``, ``make eco-sim-fault``
     - ``build/eco/source``

``make signoff`` runs all but the bench targets, which the sign-off command's
bench and fault checks cover, after the same checks of release 1.0 on r14.
``make ci`` runs the design and bench checks of ``signoff/ciip_eco1.toml`` and
``make eco-sim-fault``. The scan chains of e2 are those of r14: the change
moves only ``D`` of two scan flops, so every chain keeps its order.
