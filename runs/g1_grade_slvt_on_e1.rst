Run g1: the 1.6 GHz grade as SLVT on release 1.1's layout
=========================================================

Layout g1 is release 1.2, the 1.6 GHz speed grade. It is release 1.1's routed
layout e1 (rebuilt by ``make eco`` from release 1.0's r13), timed with the
grade's constraints at 625 ps, with the cells of the paths that miss setup
given their SLVT twins. ``make grade`` runs it: ``flow/grade_eco.tcl`` in the
router's flow (stage ``5_5_grade_eco``), then the flow's finish and GDS merge.

Why this layout
---------------

The analysis of r13 at 625 ps (run a1) found every class below zero closed by
SLVT on its own paths, at +5.1 ps with 5,489 more SLVT cells, and the trial
synthesis at 625 ps (run t1) not needed. A twin has the same footprint, pins
and pin shapes as its LVT cell, so the swap moves no cell and changes no wire.
The grade therefore keeps release 1.1's synthesized netlist, placement, macro
placement, clock tree, grid on every layer and routes, and differs from it only
in cell flavors. That is more than the drop-in fit asks (the frozen table keeps
the pins, pin order, outline and the grid from M7 up); placement was not made
again, because no class needed it.

The stage
---------

``flow/grade_eco.tcl`` reads e1's ``6_final.odb`` with both corners of the
flow, the grade's layout constraints (``constraints/ciip_1g6_flow.sdc``, scan
enable free as in the flow), extracts the wires with the kit's rules, and runs
the flow's swap step (``flow/eco_vt_swap.tcl``) with the grade's margin of
10 ps and at most 20 rounds (``flow/ciip_1g6.mk``). It stops with an error if
setup or hold is then below zero at either corner. From its log::
  grade_eco: at release 1.1's flavors, slow: worst setup slack -25.8 ps, worst hold slack 29.6 ps
  grade_eco: at release 1.1's flavors, fast: worst setup slack 118.6 ps, worst hold slack 9.8 ps
  eco: swap round 1, worst setup slack -25.8 ps
  eco: 1367 cells to SLVT
  eco: swap round 2, worst setup slack -19.1 ps
  eco: 1263 cells to SLVT
  eco: swap round 3, worst setup slack -12.5 ps
  eco: 1363 cells to SLVT
  eco: swap round 4, worst setup slack -8.8 ps
  eco: 1407 cells to SLVT
  eco: swap round 5, worst setup slack -0.6 ps
  eco: 1249 cells to SLVT
  eco: swap round 6, worst setup slack 2.0 ps
  eco: 1208 cells to SLVT
  eco: swap round 7, worst setup slack 2.0 ps
  eco: 307 cells to SLVT
  eco: swap round 8, worst setup slack 2.0 ps
  eco: 0 cells to SLVT
  eco: 8164 cells to SLVT in all
  grade_eco: after the swap, slow: worst setup slack 2.0 ps, worst hold slack 29.6 ps
  grade_eco: after the swap, fast: worst setup slack 130.3 ps, worst hold slack 9.8 ps

The rounds stop at +2.0 ps in the flow's constraints, whose worst path runs
through a clock gate's test enable with the scan enable free; sign-off holds
the scan enable at 0 and does not time it. The 10 ps margin was not reached
on one path that had nothing left to swap: the inter writer's clock gate
enable from ``inter_valid`` (8.6 ps, five of five data cells SLVT), which the
grade's path classes read on g1's extracted wires (``make grade-classes``
with ``CLASSES_LAYOUT`` on g1 and the stage's SPEF): one class of ``clk``
below 10 ps, none below zero. The stage ran in 16.5 s with a peak of 2.0 GB;
the finish and GDS merge took about a minute more.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - e1 at 666 ps
     - g1 at 625 ps
     - From
   * - Setup at SS (TT, FF)
     - +16.0 ps (+121.2, +164.2)
     - +8.8 ps (+94.4, +136.3)
     - sign-off timing, ``--only timing,frozen`` on g1
   * - Hold at FF (SS, TT)
     - +9.8 ps (+29.1, +17.2)
     - +9.8 ps (+29.1, +17.3)
     - the same
   * - SLVT cells
     - 4,750, 3.84%
     - 12,914, 10.44% (4,750 of e1 and 8,164 swapped here)
     - ``make slvt-share`` on g1
   * - Cells, and utilization of the core
     - 123,673, 65%
     - 123,673, 65% (29,585 um2 of cells and macros)
     - the flow's final report
   * - Clock insertion, skew, port registers at SS
     - 306.7, 39.2, 11.2 ps
     - 306.7, 39.2, 11.0 ps
     - ``make clock-figures`` on g1
   * - Frozen against r13 (pins, pin order, outline, M7 to M9, V6 to V8)
     -
     - 9 of 9 items passed
     - sign-off ``frozen``
   * - Final netlist against release 1.1's RTL
     - EQUIVALENT
     - EQUIVALENT
     - ``make grade-equivalence``

The flavor swap leaves the clock tree as it was, so the clock figures repeat
e1's, and hold is unchanged: the swapped cells lie on long paths. The
utilization is e1's, since no cell was added.

The abstract that ``make grade-views`` writes is byte for byte release 1.1's
(``views/1.1/ciip_top.lef``), as a swap of flavors leaves pins and
obstructions alone; the timing models and the stand-alone constraints
differ, the latter by the period, bounds and scan port delays of 625 ps.
