Run s10: release 1.2's first whole sign-off
===========================================

Run s10 is the first whole sign-off of release 1.2, the 1.6 GHz speed grade,
layout g1, made in the working checkout at commit 0197329 with ``make
signoff-1.2 SIGNOFF_ARGS=--record``. The target rebuilt the grade's views
(the rebuilt check then found ``views/1.2`` equal to them), ran the project's
own checks and the equivalence check beside the sign-off run, and compared the
stand-alone constraints with the run afterwards::

  signoff run signoff/ciip_1g6.toml -j 4 --record --out build/signoff/ciip_1g6

The target ran from 15:40 to 17:28 UTC; the sign-off run in it took 98 minutes
(the mutants check ended last, at 5,871 s, and the rtl check at 5,268 s). Its
lines, in the order they ended::

  PASS handoff_sdc: stand-alone constraints written for func, shift at SS, TT, FF in 157 s
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      10 of 10 items passed, 4 s
  PASS  size         2 of 2 items passed, 109 s
  PASS  placement    4 of 4 items passed, 142 s
  PASS  structure    7 of 7 items passed, 175 s
  PASS  grid         7 of 7 items passed, 209 s
  PASS  design       14 of 14 items passed, 220 s
  PASS  crossings    6 of 6 items passed, 603 s
  PASS  frozen       9 of 9 items passed, 932 s
  PASS  equiv        6 of 6 items passed, 1135 s
  PASS  lvs          7 of 7 items passed, 1229 s
  PASS  coverage     3 of 3 items passed, 2024 s
  PASS  bench        14 of 14 items passed, 2053 s
  PASS  electrical   13 of 13 items passed, 2383 s
  PASS  parasitics   3 of 3 items passed, 2386 s
  PASS  slack        36 of 36 items passed, 2394 s
  PASS  corners      11 of 11 items passed, 2395 s
  PASS  power        4 of 4 items passed, 2450 s
  PASS  routing      6 of 6 items passed, 3032 s
  PASS  ir           2 of 2 items passed, 3227 s
  PASS  macros       15 of 15 items passed, 3352 s
  PASS  gatesim      20 of 20 items passed, 3761 s
  PASS  exceptions   3 of 3 items passed, 5186 s
  PASS  constrained  19 of 19 items passed, 5187 s
  PASS  clocks       16 of 16 items passed, 5188 s
  PASS  sdc          23 of 23 items passed, 5189 s
  PASS  rtl          7 of 7 items passed, 5268 s
  PASS  drc          3 of 3 items passed, 5578 s
  PASS  mutants      2 of 2 items passed, 5871 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS slvt_share_pct 10.44 (limit 28.0)
  PASS clock_figures SS
  PASS clock_figures TT
  PASS clock_figures FF
  PASS clock_figures: clock_insertion_ps 306.7, clock_skew_ps 39.2, port_register_spread_ps 11.2 (worst of SS TT FF)
  PASS scan_chain_longest 382 (limit 450)
  PASS xprop_unknown_samples 0
  PASS xprop_unknown_samples 0
  PASS check_views: liberty_arc_error_ps SS 4.04, TT 3.27, FF 3.02 (limit 5.0 ps)
  PASS equivalence: 6_final.v equals the RTL
  PASS handoff_sdc: every port within 1.0 ps of sign-off in func, shift at SS, TT, FF (worst 0.001 ps, 204 s)

Among its notes: the rtl check rests 4,433 of 55,926 compare points on
random cycles (the ``[[retimed]]`` registers, as in releases 1.0 and 1.1, and
the equivalence check below proves the whole netlist); the DRC deck ran on 100
of the die's 500 windows; power and drop count the SRAMs at 1.92 mW each, as
the locked limits give; mutants 107 and 110 survive, as in releases 1.0 and
1.1 (the testbench's README argues both).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (s10, 625 ps)
     - Release 1.1 (s7, 666 ps)
   * - Setup at SS, TT, FF (worst path at SS)
     - +8.8, +94.4, +136.3 ps (``inter_valid`` to the inter writer's clock
       gate enable)
     - +16.0, +121.2, +164.2 ps
   * - Hold at FF, SS, TT
     - +9.8, +29.1, +17.1 ps
     - +9.8, +29.1, +17.2 ps
   * - Scan shift setup at SS (the bounded ``done_count`` to ``hrdata``
       crossing)
     - +405 ps (bound 625 ps)
     - +446 ps (bound 666 ps)
   * - Port registers from the mean arrival at SS (sign-off)
     - 13.8 ps (limit 31.25 ps)
     - 13.8 ps (limit 33 ps)
   * - Power at TT on the workload (leakage, SRAMs)
     - 106.1 mW (1.51 mW, 63.7 mW)
     - 99.5 mW (1.44 mW, 59.9 mW)
   * - Static drop, VDD and VSS
     - 2.54% (17.8 mV) and 1.68%
     - 2.39% (16.7 mV) and 1.58%
   * - Synthesized cells, cell area
     - 106,040, 17,875.3 um2
     - 106,040, 17,875.3 um2
   * - Latency and block period (bench at 0.625 ns)
     - 53 and 71.4 cycles
     - 53 and 71.4 cycles

Power rose 6.6%, near the clock's 6.6% (666 to 625 ps); leakage rose 5% with
8,164 more SLVT cells, well under the estimate of about 2 mW for 20% SLVT
behind finding G4 of the design review (section Review of the 1.6 GHz speed
grade plan), so the drop rose only 0.15 points, against the 2.6% overall that
G4 estimates. The release 1.1 column is from run s7 on layout e1.

Own checks beside it
--------------------

From ``build/signoff/ciip_1g6_side_checks.log``::

  PASS slvt_share_pct 10.44 (limit 28.0)
  PASS clock_figures: clock_insertion_ps 306.7, clock_skew_ps 39.2, port_register_spread_ps 11.2 (worst of SS TT FF)
  PASS scan_chain_longest 382 (limit 450)
  PASS xprop_unknown_samples 0
  PASS xprop_unknown_samples 0
  PASS check_views: liberty_arc_error_ps SS 4.04, TT 3.27, FF 3.02 (limit 5.0 ps)
  PASS equivalence: 6_final.v equals the RTL

and after the run::

  PASS handoff_sdc: every port within 1.0 ps of sign-off in func, shift at SS, TT, FF (worst 0.001 ps, 204 s)

The two four-state runs are the grade's RTL copy and g1's final netlist. The
floorplan and scan check was not among the side checks of this run (the
target gained it while the run was going); it ran by hand on g1's final DEF
(``make grade-check-floorplan``) and passed every part, as the commit that
made it read routed wires records.
