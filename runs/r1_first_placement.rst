r1: first placement of the complete RTL
=======================================

The first RTL in which the engine elaborated was synthesized at the slow corner and
taken through floorplan and placement with the layout constraints. It sets the cell
count, the outline and the first list of long paths.

Synthesis gave 101,812 cells, of which 16,249 are registers, and 25,409.6 um2 with the
ten SRAMs (13,870.5 um2 of cells). That is 27% over the planned 80,000 cells and 35%
over the planned 12,000 registers, but under the 110,000 cells that one sign-off run
takes on ASAP7. Counted as scan flops, the cells come to 15,303.7 um2, and the outline
step picked a die of 237.6 x 190.08 um at 61.4% of the core less the keep-out.

::

   outline: cells 15303.7 um2 with scan flops, macros 11539.1 um2
   outline: die 237.600 x 190.080 um, core less keep-out 43718.6 um2, utilization 61.4%
   scan: 16249 flops swapped for scan flops
   wns max -313.93
   tns max -424432.90

All 5,869 failing endpoints lie inside the engine's stages or on input ports whose
logic runs far into the block. The worst groups were the blend weight, which one
register drives into every blend multiplier through three buffer levels before an
eight-deep full-adder chain (-314 ps), the fusion weight (-256 ps), the projected line
(-247 ps, 1,736 endpoints), the scheduler into the geometry unit (-207 ps), the lanes'
filters (-197 ps) and both SATD units (-188 ps). pred_ready reached 647 output
registers (-116 ps) and nbr_valid 626 neighbor-writer registers (-61 ps). Wires were a
small share of each path. The paths, with the fix that each needs, went to the RTL
designers.

The 16,249 registers do not fit 32 chains of at most 450 flops (14,400). The number
of scan ports has to grow to at least 37 or the register count has to fall.

The floorplan check passed on this layout. On a copy of the DEF with one reorder
macro turned to R180, pred_data[5] moved up 2 um and one tap cell placed in the
keep-out, it failed those three checks and exited 1::

   FAIL keep-out       24 um square at (213.600, 166.080): {cell PHY_EDGE_ROW_0_2_Left_1539}
   FAIL macros         10 fixed, R0 or MY, on M4 tracks: {u_engine.u_output.g_memory\[0\].u_reorder.u_macro R180 at 118.800}
   FAIL mirroring      162 pred pins against the inter pins: {pred_data[5] at 7.056 on M6, inter_data[5] at 5.056 on M6}
   check: FAIL, 3 checks failed

Not run: setup repair after placement, the clock tree, hold, routing and the scan
chains, which are not stitched.
