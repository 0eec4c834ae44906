r13: output port buffers at their pins
======================================

Run r13 took RTL 148cfe9 through the whole flow at 8 threads. Synthesis and the
floorplan up to the pins are those of r12 (106,873 cells, 17,990 registers). The south
edge's scan pins, the placement of the output port buffers and the VT swap step changed.

Cause
-----

``make check-views`` on r12 compared every port arc of the Liberty models with the
routed block at nine points of the models' own index ranges. The input arcs were within
2 ps at every point, but the clock-to-output arcs failed at the middle and the highest
loads: the worst by 51.6 ps at SS, 40.5 at TT and 48.9 at FF, at 239 of 246 outputs.
At zero load every output was within 1.5 ps.

The timer writes an output's table from the lumped-load table of the buffer that drives
the port, and it leaves out the resistance of the wire from that buffer to the pin,
which shields the buffer from part of the load. The error of each output grew with the
distance from its buffer to its pin: the correlation over the 246 outputs was 0.94 at SS
and 0.95 at FF. Global placement had pulled the port buffers toward the registers that
feed them, up to 48 um from the pins, and the outputs whose buffers stood within 2 um of
their pins agreed with the block at every load.

Clipping the models' tables at 8 fF over the pin's own capacitance did not cure it: at
4 fF, the specification's port load, the error was still up to 16 ps at SS.

Fix
---

- ``flow/port_buffers.tcl`` runs after global placement and the scan stitch. It puts
  each output port's buffer on the free row site nearest its pin, clear of the macros,
  taps and keep-out, and marks it firm and do-not-touch. With do-not-touch alone, a
  rebuffering step after the clock tree took buffers up to 29 um back from their pins,
  and detailed placement moved those at the south edge up to 25 um.
- Ten scan outputs still ended 8 to 18 um from their pins, because the pins stood in
  front of the inter window SRAMs, which reach down to the first rows. ``flow/pins.tcl``
  now spreads the scan pins only over the spans of the south edge that no macro stands
  in front of, in the same order.
- The VT swap step of the ECO (``flow/eco_vt_swap.tcl``) failed on the first path that
  ended at an output port, which has no cell, and on a do-not-touch buffer. It now skips
  the port and gives the buffer its SLVT twin, which keeps its place and footprint.
- The models' output tables end at 32 fF over each pin's own capacitance
  (``VIEWS_OUTPUT_LOAD_FF`` in ``mk/views.mk``), eight times the specification's port
  load. At 64 fF the check found up to 6.2 ps at SS.

::

   port_buffers: 246 output buffers put next to their pins, the farthest 4.4 um away, before 42.5 um
   eco: swap round 1, worst setup slack -23.1 ps
   eco: swap round 2, worst setup slack 3.5 ps
   eco: swap round 3, worst setup slack 7.7 ps
   eco: swap round 4, worst setup slack 14.9 ps
   eco: swap round 5, worst setup slack 15.2 ps
   eco: 4116 cells to SLVT in all

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - r12
     - r13
   * - Farthest output port buffer from its pin
     - 47.8 um
     - 4.7 um
   * - Liberty arcs against the block, SS, TT, FF (``make check-views``)
     - 51.62, 40.48, 48.89 ps (unclipped)
     - 4.04, 3.27, 3.02 ps (to 32 fF)
   * - Setup at SS after the ECO swap
     - +15.0 ps
     - +15.2 ps
   * - Routed check, setup at SS, hold at FF (flow's constraints)
     - +9.8, +10.1 ps
     - +15.2, +9.8 ps
   * - Gcell edges over the derated capacity, first global route
     - 2
     - 3, all with free tracks
   * - Router violations
     - 0
     - 0
   * - Clock insertion at SS, TT, FF (``make clock-figures``)
     - 317.5, 252.7, 220.8 ps
     - 306.7, 239.7, 205.5 ps
   * - Clock skew at SS, TT, FF
     - 38.0, 29.8, 31.7 ps
     - 39.2, 27.2, 22.1 ps
   * - Port registers from the mean at SS, TT, FF
     - 14.1, 12.9, 12.1 ps
     - 11.0, 10.8, 11.2 ps
   * - SLVT share (``make slvt-share``)
     - 4.25% (5,191 of 122,127 cells)
     - 3.84% (4,750 of 123,654 cells)
   * - Scan chains of ``clk``, of ``hclk``
     - 362 to 382 flops, 101
     - 361 to 382 flops, 101
   * - ``make check-floorplan``
     - PASS
     - PASS

The flow check passed with no open item. Sign-off's judgement of r13 is the run s4.
