r6: first route to GDS and the SRAM clock pins
==============================================

The first pass through the clock tree, routing, the repair on extracted wires and the
GDS merge ran on the RTL between be21742 and 5fdfc71, placed again with the scan chains
stitched (placed WNS -43 ps at SS). Its purpose was to make every stage work before the
timing-closed RTL arrived, and it decided how the SRAM clock pins join the tree and how
far the global router derates M6.

SRAM clock pins
---------------

The SRAM clock pins are taken off their nets before the tree is built and hung on the
register tree afterwards. Three ways of hanging them were tried on the same tree.

.. list-table::
   :header-rows: 1

   * - Hanging
     - Latest SRAM clock arrival at SS
     - Skew at SS
     - Result
   * - On the leaf net whose driver is nearest
     - 455 ps (placement estimate), 226 ps slew
     - 118 ps (tree builder's estimate)
     - Leaf buffers are too weak for 25 fF at up to 57 um
   * - BUFx12 at the pin, fed from the input of the nearest leaf buffer
     - 381.4 ps (routed, reconstructed-template store)
     - 51.7 ps
     - Insertion over 380 ps at one macro
   * - BUFx12 at the pin, input chosen by trial among the 16 nearest nets one and two
       levels above the leaves, nearest the registers' mean arrival
     - Below the latest register (routed insertion 374.5 ps, at a register)
     - 42.4 ps
     - Kept

A buffer placed beside the leaf buffer, driving the long wire to the pin, was also tried
and dropped, since the macro pin's slew rose to 108 ps. With the kept hanging the tree
needed 3,175 hold buffers after the tree instead of 5,346, because the SRAM inputs no
longer see a late macro clock.

Global routing
--------------

With the platform's derate of 0.25 on every layer, global routing ended with 69 gcell
edges over the derated capacity, 54 of them on M6, whose supply straps already remove
their tracks from the grid. A derate of 0.10 on M6 left one edge on M3 over the south
window store in the first route and none in the next run, and two edges after the
repairs' incremental reroutes, all with free tracks. Detailed routing then finished
with no violation and no antenna fault.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage (SS unless named)
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
   * - After the tree and repair, placement parasitics
     - -72.1
     - -63.7
     - 1.7
   * - Routed, extracted, before the repair rounds
     - -65.8
     - -42.2
     - 1.4
   * - Routed, after the repair rounds
     - -46.5
     - -35.8
     - 0 or more at SS and FF

Scan shift simulation on the routed netlist passed (48 chains, longest 357 flops, all
16,820 flops on chains) and so did the four-state reset run (0 unknown samples,
``scan_out`` included). The equivalence check of this netlist was not completed: the
RTL had moved on, and without the synthesis stages as hints the prover found no
relation for 436 registers. Both were fixed for the next run.
