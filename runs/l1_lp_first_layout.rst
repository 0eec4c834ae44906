Run l1: first layout of the low-power grade
============================================

Layout l1 is the grade's synthesis (run t2) placed and routed by release 1.0's
flow on r13's footprint with the grade's settings (``flow/ciip_lp.mk``): ``make
lp-final`` in ``build/lp``, 8 threads. Floorplan, macros, pins and grid come
from the same scripts as r13's. The SRAM gates were hung on the register tree
by ``flow/lp_post_cts.tcl`` in place of r13's SRAM clock buffers. The repair
on extracted wires was release 1.0's (``flow/eco.tcl``). The whole flow took
about 9 minutes.

Placement and the trial tree
----------------------------

The placed design held 61.9% starting and 64.0% placed utilization, 48
chains with the longest at 382 flops, and every other part of ``make
lp-check-floorplan``. Placed setup at SS with ideal clocks read -7.5 ps after
the placement repair.

The trial tree was judged on the tree stage's database before routing, with
wires estimated from placement and the tree still in LVT, by ``make
clock-figures`` (``CLOCK_PARASITICS=placement``). The same measure on r13's
tree stage, from the clean-clone build of run s12, is beside it.

.. list-table::
   :header-rows: 1

   * - Tree stage, placement parasitics
     - Insertion at SS (ps)
     - Skew (ps)
     - Port registers from the mean (ps)
   * - r13
     - 499.4
     - 120.1
     - 25.2
   * - l1
     - 442.2
     - 59.1
     - 17.6

The grade's tree is no deeper than r13's by this measure, so it was kept. The
ten SRAM gates were hung 0.2 to 10.7 ps from the registers' mean arrival, as
the hook's log reports for each (for example ``u_nbr_writer.u_left_store``
10.7 ps). At this stage, before the flavor swap, ``scripts/gate_enables.tcl``
read the worst enable at +6.2 ps (the blend's), and the three port-fed gates
at +12.2 ps (``cmd_valid``), +11.7 ps (``inter_valid``) and +6.9 ps
(``nbr_valid``).

Routing
-------

Global routing read -35.3 ps at SS after its repair, 5.3% of the period
(r13: -38.4 ps, 5.8%), with 2 gcell edges over the derated capacity, all with
free tracks (r13: 3). Detailed routing ended with no violation. The repair on
extracted wires put 893 clock buffers in SLVT and, in four swap rounds, gave
3,791 cells their SLVT twins; the flow then read +15.1 ps setup and +10.6 ps
hold.

Sign-off (run s15)
------------------

``make signoff-1.3 SIGNOFF_ARGS=--record`` on l1 in the working checkout took
59.5 minutes. Every check passed except ``frozen``, which could not run:
that checkout had no build of r13, whose final DEF is the frozen table's
start. ``make signoff-1.3`` now builds r13 first.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (e1, run s13)
     - l1 (run s15)
   * - Power at TT on the workload
     - 99.53 mW
     - 64.21 mW
   * - SRAM macros (with the 18.0 mW of the limits)
     - 59.87 mW
     - 25.80 mW
   * - Clock network, registers, combinational
     - 10.14, 19.16, 10.36 mW
     - 10.54, 17.52, 10.35 mW
   * - Leakage
     - 1.44 mW
     - 1.45 mW
   * - Setup at SS, TT, FF
     - +16.0, +121.2, +164.2 ps
     - +18.7, +118.6, +163.7 ps
   * - Hold at FF
     - +9.8 ps
     - +10.3 ps
   * - Static IR drop
     - 2.39%
     - 1.28%
   * - Clock latency, skew, port skew (sign-off)
     - 271, 25.8, 13.8 ps
     - 280, 29.5, 11.2 ps
   * - Placed cells, utilization
     - 123,673, 65.4%
     - 123,127, 65.2%

Beside it, own checks on l1 passed: SLVT 3.80%, clock figures 319.4, 29.8 and
15.2 ps (worst of SS, TT, FF), longest chain 382 with every SRAM clocked in
shift, no unknowns after reset on the RTL or the netlist, Liberty within 3.88,
3.37 and 2.98 ps, the floorplan and scan check, and equivalence (EQUIVALENT).
After it, the stand-alone constraints matched sign-off within 0.001 ps, and
every gate enable met setup at its gate's clock at SS, the port-fed ones at
+77.3 ps (``cmd_valid``), +48.3 ps (``inter_valid``) and +49.9 ps
(``nbr_valid``).

The SRAM gates took 34.1 mW, as the breakdown (run p1) estimated to the
0.1 mW, and the read-register gates 1.6 mW of register power. The clock
network grew by 0.4 mW, the cost of the twenty gates and the stronger SRAM
gates. Leakage did not change.

Not done in l1
--------------

The plan's downsizing after routing was not in l1's flow. Run l2 adds it.
