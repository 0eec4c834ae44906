r5: engine timing rounds
========================

Runs r5a and r5b placed RTL commits 5fdfc71 and a1f0a43 with the flow of r4b
and timed setup at the slow corner with placement parasitics, ideal clocks,
5% derates and 20 ps uncertainty (``scripts/report_timing.tcl``). The
baseline is r4b's RTL timed the same way: WNS -105.4 ps, TNS -133.9 ns, 3,557
failing endpoints.

Round 1 (r5a) split the stages that r4b showed as too deep. The lanes gained a
stage, with the four filter products registered before their sum. The last
SATD butterfly became a compare, since ``|x+y| + |x-y| = 2 max(|x|, |y|)``.
The fusion weights are carried as one quotient, the inter tile is weighted as
it is captured, and the blend-weight compares are registered before their
decode. The new lane stage adds two cycles of latency.

Round 2 (r5b) moved the late issue decision off the scheduler's angle
registers, computed the lane offsets from the low five bits of the angle
products, and copied the blend weights per sample.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS
     - TNS
     - Failing endpoints
     - Registers
     - Latency, period
   * - r4b (retimed)
     - be21742
     - -105.4 ps
     - -133.9 ns
     - 3,557
     - 16,820
     - 51, 69.4 cycles
   * - r5a
     - 5fdfc71
     - -31.4 ps
     - -1.07 ns
     - 169
     - 17,820
     - 53, 71.4 cycles
   * - r5b
     - a1f0a43
     - +2.8 ps
     - 0
     - 0
     - 17,877
     - 53, 71.4 cycles

The closest paths after r5b are the output ring (+2.8 ps, blend weight
through the blend sum to the ring muxes), the lane products (+5.4 ps) and the
scheduler's angle register (+9.5 ps). Clock tree and routing were not run in
these rounds. The block period is 0.6 cycles under its limit of 72, so a
further latency cycle on the tile path must be found elsewhere first.
