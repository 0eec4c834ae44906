Run s17: release 1.3 with the release bars from a clean clone
==============================================================

In a clean clone of commit e947a5a, with an empty build folder, an empty home
folder and the locked limits beside it, ``make signoff-1.3
SIGNOFF_ARGS=--release`` built layout r13 (for the frozen check) and the
grade's layout l2 from the RTL, wrote the grade's views, ran every check of the
sign-off command with the release bars while the own checks, the floorplan
and scan check and the equivalence check ran beside it, and then compared the
stand-alone constraints and the gate enables with the run. It exited 0 in
84 min 44 s, about 17 minutes of it in the two builds; CI ran beside it for
27 minutes. Memory in use peaked at 35 GB, sampled every 10 s.

::

  figures: bench_block_period_cycles=71.4 bench_latency_cycles=53 bench_cycles=3552 synth_cells=1.0775e+05
  die_area_um2=46195 core_area_um2=45266 cell_area_um2=17681 wire_length_um=8.1062e+05 power_mw=64.078
  period_ns=0.666 setup_slack_ns=0.016899 hold_slack_ns=0.010223 timed_endpoints=74618 exceptions=14
  SIGNOFF PASS ciip_lp: 31 passed; not applicable: antenna, levels, faults

The record check passed 18 of 18 (every figure equal to run s16's), the lock
check 3 of 3, the rebuilt check found the committed ``views/1.3`` equal to the
rebuilt ones, and the frozen check passed 9 of 9 against the r13 built in the
same clone.

.. list-table::
   :header-rows: 1

   * - Own check on l2
     - Result
   * - SLVT share
     - 3.80%
   * - Clock insertion, skew, port registers (worst of SS, TT, FF)
     - 317.5, 28.6, 15.4 ps
   * - Scan shift
     - longest chain 382, every SRAM clocked in shift
   * - Four-state reset, RTL copy and final netlist
     - no unknown sample
   * - Liberty models against the block, SS, TT, FF
     - 3.88, 3.26, 2.98 ps
   * - Floorplan and scan check
     - every part passed
   * - Equivalence
     - EQUIVALENT
   * - Stand-alone constraints against sign-off
     - 0.001 ps
   * - Gate enables at their gates' clocks, SS
     - worst +37.9 ps (``inter_valid``)

Both layouts came out as in the working checkout: l2's final DEF has the same
digest as the one that run s16 signed off, and its GDS the same by
``scripts/gds_digest.py``, which leaves the GDS dates out.

Releases 1.0 to 1.2
-------------------

The four release targets were not run as one ``make signoff`` in this
session: s17 and the three earlier targets take about 4 h 45 min together,
more than was left. The earlier releases stand on runs s12 to s14 (one ``make
signoff SIGNOFF_ARGS=--release`` from a clean clone of 129141d). Since then
their inputs changed only in the scan check (which now also counts each SRAM's
clock edges) and in the make files. To show that they still rebuild unchanged,
``make grade`` in a clean clone of commit 5f1f51f rebuilt r13, e1 and g1: their
final DEFs and netlists have the digests of the 129141d build, and their GDS
files the same digests by ``scripts/gds_digest.py``. In that clone the new scan
check passed on r13, e1 and g1 (``make scan-sim`` with each layout's results),
and in s17's clone r13's final DEF again had the same digest. Their sign-off
runs were not repeated.
