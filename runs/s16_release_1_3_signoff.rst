Run s16: first whole sign-off of release 1.3
=============================================

``make signoff-1.3 SIGNOFF_ARGS=--record`` ran in the working checkout at
commit 2ffe962, with layout l2 (run l2) built by ``make lp`` and r13's flow results copied
from a clean-clone build of commit 5f1f51f, whose inputs to r13 are unchanged. The target
wrote the grade's views, ran every check of the sign-off command on l2 with
``--record`` while the own checks, the floorplan and scan check and the
equivalence check ran beside it, and then compared the stand-alone constraints
and the gate enables with the run's parasitics. It took 62 minutes on
``-j 4``, with 33 GB in use at its peak, sampled every 10 s.

Verdict
-------

::

  figures: bench_block_period_cycles=71.4 bench_latency_cycles=53 bench_cycles=3552 synth_cells=1.0775e+05
  die_area_um2=46195 core_area_um2=45266 cell_area_um2=17681 wire_length_um=8.1062e+05 power_mw=64.078
  period_ns=0.666 setup_slack_ns=0.016899 hold_slack_ns=0.010223 timed_endpoints=74618 exceptions=14
  SIGNOFF PASS ciip_lp: 30 passed; not applicable: antenna, levels, faults, record

The frozen check passed against r13's final DEF (pins, pin order, outline, and
the layers M7, M8, M9, V6, V7 and V8), the rebuilt check found the views in
``views/1.3`` equal to the rebuilt ones, and the goals check held power at
64.08 mW under 80.0 mW and the bench at 53 and 71.4 cycles. The mutant check
passed with the two control mutants that survive in every release, here
numbered 106 (``copy_ok[1]``) and 109 (``mode_count``'s reset), since the
patches moved their lines. The record check wrote 16 figures to
``runs/signoff.csv``.

Own checks on l2
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - 3.80% (4,684 of 123,127 cells)
   * - Clock insertion, skew, port registers at SS, TT, FF
     - 317.5, 28.6, 15.4 ps at SS; 244.0, 20.0, 10.6 at TT; 206.7, 18.3, 8.5 at FF
   * - Scan shift
     - 48 chains, longest 382, every SRAM clocked (2,064 edges each)
   * - Four-state reset, RTL copy and final netlist
     - no unknown sample after reset
   * - Liberty models against the block
     - 3.88, 3.26, 2.98 ps
   * - Floorplan and scan check on the routed layout
     - every part passed
   * - Equivalence of the final netlist with the RTL copy
     - EQUIVALENT
   * - Stand-alone constraints against sign-off
     - 0.001 ps at worst
   * - Gate enables at their gates' clocks, SS
     - 33 gates, worst +37.9 ps (``inter_valid``), ``nbr_valid`` +49.8,
       ``cmd_valid`` +65.8

Power
-----

From ``make power-breakdown`` on the run, against release 1.1's run s13:

.. list-table::
   :header-rows: 1

   * - Group
     - s13 (mW)
     - s16 (mW)
   * - SRAM macros with the limits' 18.0 mW
     - 59.87
     - 25.80
   * - Clock network
     - 10.14
     - 10.53
   * - Registers
     - 19.16
     - 17.51
   * - Combinational
     - 10.36
     - 10.24
   * - Total
     - 99.53
     - 64.08

Not covered
-----------

This run was made in the working checkout, not from a clean one, and without
the release bars; the release run from a clean clone is recorded separately.
The DRC check ran on 100 of the die's 500 windows, as the command samples them.
The SRAM timing and power views are typical only.
