Runs s25 and later: release targets with the chroma-load resets in the bench
============================================================================

Commit 05c8cff extends the bench's ``core_reset`` run with core resets during
the chroma line loads of an 8x32 and a 32x16 CU (the testbench's README,
section Runs), which every release's sign-off repeats in its bench, gate-level
simulation, coverage and mutant checks. The RTL and the layouts are those of
runs s21 to s24 (RTL 8ad5498). These runs repeat release targets of ``make
signoff`` on that commit, each in a clean clone with an empty build folder, an
empty home folder and the locked limits beside it, with the release bars::

  make signoff-1.0 SIGNOFF_ARGS=--release

Run s27 ran on commit 45efb30, whose changes after 05c8cff touch only the
bench's README and that README's part of release 1.1's bench patch.

``--release`` also compares each figure with the release's rows of
``runs/signoff.csv``, which runs s21 to s24 wrote. Wall time is read from the
clock around each make call, and peak memory in use is the machine's used
memory (``free -m``), read every 10 s beside the call.

.. list-table::
   :header-rows: 1

   * - Run
     - Target and commit
     - Wall time
     - Peak memory in use
     - Verdict
   * - s25
     - ``signoff-1.0``, 05c8cff
     - 65 min
     - 29,205 MiB
     - ``SIGNOFF PASS ciip: 30 passed``
   * - s26
     - ``signoff-1.3``, 05c8cff
     - 69 min
     - 31,692 MiB
     - ``SIGNOFF PASS ciip_lp: 31 passed``
   * - s27
     - ``signoff-1.1``, 45efb30
     - 71 min
     - 30,222 MiB
     - ``SIGNOFF PASS ciip_eco1: 32 passed``

Run s25: release 1.0 on layout r14
----------------------------------

Layout r14 was rebuilt from the RTL in the clone, and every figure equals run
s21's: 105,758 cells synthesized, 123,180 placed, setup +18.0 ps at SS, hold
+9.7 ps at FF, scan shift +470.5 ps, 96.04 mW at TT on the workload. The
record check found all 18 recorded figures within their bounds, and the
rebuilt check found the committed views equal to the rebuilt ones. The
gate-level check ran the longer ``core_reset`` run (12,895 cycles, 4,509
before) on the synthesized and the final netlist from three random starts and
from all ones, and passed every run. The mutant check caught 30 of 30 mutants
and 19 of 20 control mutants (survivor 108, as in s21); coverage 99.90% of
lines and 99.65% of branches.

Among the sign-off run's lines, with its verdict::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  size         2 of 2 items passed, 47 s
  PASS  design       14 of 14 items passed, 53 s
  PASS  structure    7 of 7 items passed, 83 s
  PASS  placement    4 of 4 items passed, 112 s
  PASS  crossings    6 of 6 items passed, 233 s
  PASS  lvs          7 of 7 items passed, 501 s
  PASS  equiv        6 of 6 items passed, 581 s
  PASS  grid         7 of 7 items passed, 702 s
  PASS  bench        16 of 16 items passed, 1151 s
  PASS  electrical   13 of 13 items passed, 1282 s
  PASS  parasitics   3 of 3 items passed, 1286 s
  PASS  slack        36 of 36 items passed, 1289 s
  PASS  corners      11 of 11 items passed, 1289 s
  PASS  coverage     3 of 3 items passed, 1367 s
  PASS  power        4 of 4 items passed, 1395 s
  PASS  macros       15 of 15 items passed, 1415 s
  PASS  routing      6 of 6 items passed, 1467 s
  PASS  ir           2 of 2 items passed, 1788 s
  PASS  gatesim      24 of 24 items passed, 2358 s
  PASS  exceptions   3 of 3 items passed, 2530 s
  PASS  clocks       16 of 16 items passed, 2530 s
  PASS  constrained  19 of 19 items passed, 2530 s
  PASS  sdc          23 of 23 items passed, 2530 s
  PASS  rtl          7 of 7 items passed, 2829 s
  PASS  drc          3 of 3 items passed, 2933 s
  PASS  mutants      2 of 2 items passed, 3211 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ciip: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks beside it and the comparison of the stand-alone constraints
after it::

  PASS slvt_share_pct 5.18 (limit 28.0)
  PASS clock_figures: clock_insertion_ps 310.0, clock_skew_ps 44.1, port_register_spread_ps 11.5 (worst of SS TT FF)
  PASS scan_chain_longest 382 (limit 450)
  PASS xprop_unknown_samples 0
  PASS xprop_unknown_samples 0
  PASS check_views: liberty_arc_error_ps SS 4.12, TT 3.29, FF 2.99 (limit 5.0 ps)
  PASS handoff_sdc: every port within 1.0 ps of sign-off in func, shift at SS, TT, FF (worst 0.001 ps, 114 s)

Run s26: release 1.3 on layout l3
---------------------------------

r14 and then l3 were rebuilt in the clone, and every figure equals run s24's:
105,957 cells synthesized, 123,786 placed, 59.65 mW at TT on the workload,
setup +19.4 ps at SS, hold +10.0 ps at FF, SLVT 2.83%, clock insertion 327.5
ps, skew 32.3 ps and port registers 12.1 ps (``make clock-figures``, worst
corner). The record check found all 18 recorded figures within their bounds,
the frozen check held l3 to r14, and the gate-level check passed the longer
``core_reset`` run on both netlists from every start. The mutant check caught
30 of 30 mutants and 19 of 20 control mutants (survivor 107, the same
``copy_ok[1]`` in the grade's copy). The floorplan and scan check and the
equivalence check passed beside it, and after it the clock gate enables at
their gates' clocks passed with +30.3 ps at worst.

Among the sign-off run's lines, with its verdict::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      10 of 10 items passed, 2 s
  PASS  size         2 of 2 items passed, 55 s
  PASS  design       14 of 14 items passed, 92 s
  PASS  placement    4 of 4 items passed, 102 s
  PASS  structure    7 of 7 items passed, 104 s
  PASS  grid         7 of 7 items passed, 299 s
  PASS  frozen       9 of 9 items passed, 305 s
  PASS  bench        16 of 16 items passed, 412 s
  PASS  equiv        6 of 6 items passed, 440 s
  PASS  lvs          7 of 7 items passed, 566 s
  PASS  crossings    6 of 6 items passed, 623 s
  PASS  coverage     3 of 3 items passed, 633 s
  PASS  power        4 of 4 items passed, 1181 s
  PASS  electrical   13 of 13 items passed, 1188 s
  PASS  parasitics   3 of 3 items passed, 1190 s
  PASS  slack        36 of 36 items passed, 1194 s
  PASS  corners      11 of 11 items passed, 1194 s
  PASS  macros       15 of 15 items passed, 1402 s
  PASS  ir           2 of 2 items passed, 1600 s
  PASS  routing      6 of 6 items passed, 2215 s
  PASS  exceptions   3 of 3 items passed, 2383 s
  PASS  clocks       16 of 16 items passed, 2383 s
  PASS  constrained  19 of 19 items passed, 2384 s
  PASS  sdc          23 of 23 items passed, 2384 s
  PASS  gatesim      24 of 24 items passed, 2546 s
  PASS  drc          3 of 3 items passed, 2912 s
  PASS  rtl          7 of 7 items passed, 3050 s
  PASS  mutants      2 of 2 items passed, 3086 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ciip_lp: 31 passed; not applicable: antenna, levels, faults

The own checks beside it and after it::

  PASS slvt_share_pct 2.83 (limit 28.0)
  PASS clock_figures: clock_insertion_ps 327.5, clock_skew_ps 32.3, port_register_spread_ps 12.1 (worst of SS TT FF)
  PASS scan_chain_longest 382 (limit 450)
  PASS xprop_unknown_samples 0
  PASS xprop_unknown_samples 0
  PASS check_views: liberty_arc_error_ps SS 4.36, TT 3.56, FF 3.10 (limit 5.0 ps)
  PASS outline        width to height 1.2500 (1.25)
  PASS keep-out       24 um square at (216.300, 168.240): empty
  PASS utilization    starting 61.6% (62%, at most 2 points under), over 44740 um2 of core less keep-out
  PASS macros         10 fixed, R0 or MY, on M4 tracks: all
  PASS pins           739 ports on their edges and layers: all
  PASS mirroring      162 pred pins against the inter pins: all equal
  PASS layers         signals up to M6, M7 free of wires: yes
  PASS scan-flops     17994 scan flops, 0 plain registers, 0 with the enable open
  PASS chains         48 chains, longest 382 flops (at most 450), 17994 of 17994 flops on them: all reach their scan output
  PASS equivalence: 6_final.v equals the RTL
  PASS handoff_sdc: every port within 1.0 ps of sign-off in func, shift at SS, TT, FF (worst 0.001 ps, 91 s)
  PASS gates

Run s27: release 1.1 on layout e2
---------------------------------

r14 and then e2 were rebuilt in the clone, and every figure equals run s22's:
the patched synthesis gave 106,935 cells and e2 holds 123,207 placed, setup
+18.0 ps at SS, hold +9.7 ps at FF, scan shift +472.2 ps, 96.04 mW at TT. The
record check found all 18 recorded figures within their bounds, the frozen
check held e2 to r14, the fault check showed the bench failing on the wrong
minor field, and the gate-level check passed the longer ``core_reset`` run,
with the patch's ``VERSION`` reads, on both netlists from every start. The
mutant check caught 30 of 30 mutants and 19 of 20 control mutants (survivor
108). The equivalence check passed beside it.

Among the sign-off run's lines, with its verdict::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      10 of 10 items passed, 2 s
  PASS  size         2 of 2 items passed, 80 s
  PASS  design       14 of 14 items passed, 86 s
  PASS  placement    4 of 4 items passed, 87 s
  PASS  structure    7 of 7 items passed, 115 s
  PASS  grid         7 of 7 items passed, 122 s
  PASS  frozen       6 of 6 items passed, 380 s
  PASS  equiv        6 of 6 items passed, 553 s
  PASS  crossings    6 of 6 items passed, 602 s
  PASS  lvs          7 of 7 items passed, 670 s
  PASS  coverage     3 of 3 items passed, 806 s
  PASS  bench        16 of 16 items passed, 1204 s
  PASS  electrical   13 of 13 items passed, 1223 s
  PASS  parasitics   3 of 3 items passed, 1229 s
  PASS  slack        36 of 36 items passed, 1232 s
  PASS  corners      11 of 11 items passed, 1232 s
  PASS  power        4 of 4 items passed, 1539 s
  PASS  ir           2 of 2 items passed, 1747 s
  PASS  macros       15 of 15 items passed, 2104 s
  PASS  routing      6 of 6 items passed, 2295 s
  PASS  exceptions   3 of 3 items passed, 2433 s
  PASS  constrained  19 of 19 items passed, 2434 s
  PASS  clocks       16 of 16 items passed, 2434 s
  PASS  sdc          23 of 23 items passed, 2434 s
  PASS  gatesim      24 of 24 items passed, 2516 s
  PASS  drc          3 of 3 items passed, 3062 s
  PASS  rtl          7 of 7 items passed, 3171 s
  PASS  mutants      2 of 2 items passed, 3291 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       1 of 1 items passed, 131 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ciip_eco1: 32 passed; not applicable: antenna, levels

The own checks beside it and after it::

  PASS slvt_share_pct 5.18 (limit 28.0)
  PASS clock_figures: clock_insertion_ps 310.0, clock_skew_ps 44.1, port_register_spread_ps 11.5 (worst of SS TT FF)
  PASS scan_chain_longest 382 (limit 450)
  PASS xprop_unknown_samples 0
  PASS xprop_unknown_samples 0
  PASS check_views: liberty_arc_error_ps SS 4.12, TT 3.29, FF 2.99 (limit 5.0 ps)
  PASS equivalence: 6_final.v equals the RTL
  PASS handoff_sdc: every port within 1.0 ps of sign-off in func, shift at SS, TT, FF (worst 0.001 ps, 120 s)
