r11: SLVT swap after the repair rounds, denser supply vias
==========================================================

Run r11 took RTL 148cfe9 through the whole flow again with two changes that answer
the second whole sign-off (s2), and with one fix to the GDS merge that the new cells
needed.

Setup
-----

The repair rounds on extracted wires never chose an SLVT cell (r10), so the ECO stage
now ends with its own step (``flow/eco_vt_swap.tcl``). It times the routed design on a
fresh extraction and gives every cell on a path that still misses setup its SLVT twin,
the worst 200 paths a round, until the worst slack reaches +3 ps. A twin has the same
footprint and pins, so no wire moves. SLVT filler cells fill the rows beside them.

::

   eco: swap round 1, worst setup slack -22.6 ps
   eco: 1153 cells to SLVT
   eco: swap round 2, worst setup slack -1.8 ps
   eco: 1074 cells to SLVT
   eco: swap round 3, worst setup slack 3.0 ps
   eco: 2227 cells to SLVT in all

Static drop
-----------

s2 found 3.17% of static drop on VDD, over the 3% limit, after the plain V6 via replaced
the wide one under the M8 straps. The stacks between M6 and M8 are now split every
1.08 um instead of every 5.4 um, five times the cuts, and M7 still holds only 32 x 54 nm
pads.

GDS merge
---------

A sign-off DRC run on the first r11 GDS found 8,006 cells away from their places. The
merge places each cell from its LEF size, and its layer file listed no SLVT LEF, so
every flipped SLVT cell stood one row low, and the deck then saw overlapping cells
(ACTIVE.S.2A, LIG.LISD.S.9A and others). The merge now reads that LEF too, and the
regenerated GDS has every SLVT cell in its row.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - r9 (before)
     - r11
   * - Setup at SS, routed (flow's check)
     - -23.0 ps, TNS -0.99 ns
     - +3.0 ps, TNS 0
   * - Hold at SS, FF
     - +28.0, +10.4 ps
     - +30.7, +9.7 ps
   * - SLVT share
     - 0%
     - 1.82%
   * - Clock insertion, skew, port spread at SS
     - 367.3, 27.7, 14.4 ps
     - 368.8, 43.2, 17.0 ps
   * - Router violations, first global route overflow
     - 0, 2 edges
     - 0, 2 edges

The flow check passed with no open item, the final netlist was proved equal to the RTL,
and the scan shift (48 chains, longest 382 flops) and four-state reset runs passed.
Clock figures at TT and FF: 285.4, 36.2, 14.6 ps and 238.4, 35.9, 13.0 ps. The two
global-route edges over the derated capacity lie in the strip between the south edge
and the window stores and have free tracks. Sign-off's judgement of r11 is the third
whole run (s3).
