Run t2: synthesis of the low-power grade
=========================================

``make lp-synth`` synthesized the grade's RTL (release 1.1's copy with
``lp/01_sram_clock_gates.patch`` and ``lp/02_read_register_gates.patch``,
written by ``make lp-source``) with the release's script and settings against
``constraints/ciip_lp_flow.sdc`` (666 ps). It took 48 s on 8 threads. ``make
lp-gated-registers`` counts the clock gates and the registers behind them, and
the same script read release 1.1's synthesis from the clean-clone run s13.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Registers
     - Clock gates
     - Registers gated
     - Area (um2)
   * - release 1.1 (e1's netlist)
     - 106,050
     - 17,990
     - 13
     - 14,956 (83.1%)
     - 26,077.0
   * - t2, the grade
     - 107,759
     - 17,990
     - 33
     - 15,916 (88.5%)
     - 26,153.0

The grade adds 20 gates, one for each SRAM macro and one for each wrapper's read
register, and keeps every register. The 960 read-data flops join the gated
share, and the synthesis log's estimate of the layout reads the clock missed by
28 ps against 30 ps for release 1.1's netlist. The count stays under the 110,000
cells that sign-off fits on these machines, with about 2,200 to spare, and
1,709 cells over release 1.1's synthesis, which differs in structure throughout
as flat synthesis does.

The macros' gates are instantiated cells, so synthesis keeps them, and no gate
was inferred. The placed design held a starting utilization of 61.9% and 64.0%
placed (``make lp-check-floorplan``), within the floorplan's rules.
