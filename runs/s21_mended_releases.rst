Runs s21 to s24: the four releases on the mended RTL
====================================================

Runs s21 (release 1.0, layout r14), s22 (release 1.1, layout e2), s23 (release
1.2, layout g2) and s24 (release 1.3, layout l3) ran the four release targets
of ``make signoff`` on RTL 8ad5498, each in a clean clone of its commit with an
empty build folder, an empty home folder and the locked limits beside it::

  make signoff-1.0 SIGNOFF_ARGS=--record
  make signoff-1.1 SIGNOFF_ARGS=--record
  make signoff-1.2 SIGNOFF_ARGS=--record
  make signoff-1.3 SIGNOFF_ARGS=--record

Each target built its layouts to GDS from the RTL, wrote its views, ran the
sign-off command on them with the project's own checks beside it, and then
compared its stand-alone constraints with the sign-off run. ``--record``
renews each release's rows of ``runs/signoff.csv``, which later runs with the
release bars compare with, so the record check reads not applicable in these
runs. s22 started while s21 was in its last checks with 16 GB in use, s23
after s22 had ended, and s24 while s23 was in its middle checks. For that
overlap a 32 GB swap file was added to the machine. s23 and s24 overlapped by
40 minutes, filled its 48 GiB and used up to 3 GB of swap; both passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Target and commit
     - Wall time
     - Peak memory in use
     - Verdict
   * - s21
     - ``signoff-1.0``, debb7e9
     - 68 min 24 s
     - 31.7 GB
     - ``SIGNOFF PASS ciip: 29 passed``
   * - s22
     - ``signoff-1.1``, d7769aa
     - 74 min 3 s
     - 32.1 GB
     - ``SIGNOFF PASS ciip_eco1: 31 passed``
   * - s23
     - ``signoff-1.2``, a138e46
     - 70 min 33 s
     - 49.2 GB with s24 beside it
     - ``SIGNOFF PASS ciip_1g6: 30 passed``
   * - s24
     - ``signoff-1.3``, c1a4883
     - 72 min 8 s
     - 48.8 GB with s23 beside it
     - ``SIGNOFF PASS ciip_lp: 30 passed``

Wall time is that of ``/usr/bin/time -v`` around each make call, and peak
memory in use is the machine's used memory, read every 10 s beside the call.
A first start of s21 at commit 393fcf1 was stopped after its crossing check
failed on the new synchronized level ``u_regs.config_superseded``, which no
``[[crossing]]`` entry listed; commit debb7e9 lists it in each configuration.

Run s21: release 1.0 on layout r14
----------------------------------

Commit debb7e9. Layout r14 was built from the RTL in the clone: 105,758 cells synthesized, 123,180 placed. Setup +18.0 ps at SS (TT +120.3, FF +164.3), hold +9.7 ps at FF, scan shift +470.5 ps, clock latency 271 ps, skew 29.4 ps and port skew 12.9 ps, 96.04 mW at TT on the all-fused workload (leakage 1.46 mW), IR drop 2.26%, utilization 65.1%, latency 53 and period 72.0 cycles. The mutant check caught every mutant and 19 of 20 control mutants (survivor 108).

Among the sign-off run's lines, with its verdict::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  size         2 of 2 items passed, 45 s
  PASS  placement    4 of 4 items passed, 56 s
  PASS  design       14 of 14 items passed, 70 s
  PASS  structure    7 of 7 items passed, 77 s
  PASS  grid         7 of 7 items passed, 86 s
  PASS  lvs          7 of 7 items passed, 408 s
  PASS  equiv        6 of 6 items passed, 519 s
  PASS  crossings    6 of 6 items passed, 547 s
  PASS  bench        16 of 16 items passed, 1254 s
  PASS  electrical   13 of 13 items passed, 1291 s
  PASS  parasitics   3 of 3 items passed, 1297 s
  PASS  slack        36 of 36 items passed, 1302 s
  PASS  corners      11 of 11 items passed, 1303 s
  PASS  coverage     3 of 3 items passed, 1343 s
  PASS  macros       15 of 15 items passed, 1454 s
  PASS  power        4 of 4 items passed, 1573 s
  PASS  ir           2 of 2 items passed, 1834 s
  PASS  routing      6 of 6 items passed, 2384 s
  PASS  gatesim      24 of 24 items passed, 2515 s
  PASS  exceptions   3 of 3 items passed, 2971 s
  PASS  constrained  19 of 19 items passed, 2972 s
  PASS  clocks       16 of 16 items passed, 2972 s
  PASS  sdc          23 of 23 items passed, 2973 s
  PASS  drc          3 of 3 items passed, 3135 s
  PASS  rtl          7 of 7 items passed, 3334 s
  PASS  mutants      2 of 2 items passed, 3417 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS ciip: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks beside it and the comparison of the stand-alone constraints after it::

  PASS slvt_share_pct 5.18 (limit 28.0)
  PASS clock_figures: clock_insertion_ps 310.0, clock_skew_ps 44.1, port_register_spread_ps 11.5 (worst of SS TT FF)
  PASS scan_chain_longest 382 (limit 450)
  PASS xprop_unknown_samples 0
  PASS xprop_unknown_samples 0
  PASS check_views: liberty_arc_error_ps SS 4.12, TT 3.29, FF 2.99 (limit 5.0 ps)
  PASS handoff_sdc: every port within 1.0 ps of sign-off in func, shift at SS, TT, FF (worst 0.001 ps, 124 s)


Run s22: release 1.1 on layout e2
---------------------------------

Commit d7769aa. r14 and then e2 were built in the clone: the patched synthesis gave 106,945 cells and e2 holds 123,207 placed. Its frozen check against r14 found 33 cells added, 6 removed, none moved or resized and 101 nets rerouted, each at its bound, and the equivalence check proved e2's final netlist equal to the patched RTL. Every figure equals r14's but the scan shift setup, +472.2 ps, and the cell counts. The fault check showed the bench failing on the wrong minor field.

Among the sign-off run's lines, with its verdict::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  rebuilt      10 of 10 items passed, 3 s
  PASS  size         2 of 2 items passed, 63 s
  PASS  placement    4 of 4 items passed, 87 s
  PASS  grid         7 of 7 items passed, 122 s
  PASS  structure    7 of 7 items passed, 127 s
  PASS  design       14 of 14 items passed, 142 s
  PASS  frozen       6 of 6 items passed, 362 s
  PASS  lvs          7 of 7 items passed, 508 s
  PASS  crossings    6 of 6 items passed, 724 s
  PASS  equiv        6 of 6 items passed, 823 s
  PASS  parasitics   3 of 3 items passed, 1399 s
  PASS  electrical   13 of 13 items passed, 1399 s
  PASS  slack        36 of 36 items passed, 1402 s
  PASS  corners      11 of 11 items passed, 1402 s
  PASS  coverage     3 of 3 items passed, 1464 s
  PASS  power        4 of 4 items passed, 1470 s
  PASS  bench        16 of 16 items passed, 1492 s
  PASS  ir           2 of 2 items passed, 1888 s
  PASS  macros       15 of 15 items passed, 2037 s
  PASS  routing      6 of 6 items passed, 2206 s
  PASS  gatesim      24 of 24 items passed, 2574 s
  PASS  exceptions   3 of 3 items passed, 2818 s
  PASS  constrained  19 of 19 items passed, 2818 s
  PASS  clocks       16 of 16 items passed, 2818 s
  PASS  sdc          23 of 23 items passed, 2819 s
  PASS  rtl          7 of 7 items passed, 3256 s
  PASS  drc          3 of 3 items passed, 3293 s
  PASS  mutants      2 of 2 items passed, 3489 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       1 of 1 items passed, 134 s
  SIGNOFF PASS ciip_eco1: 31 passed; not applicable: antenna, levels, record

The own checks beside it and the comparison of the stand-alone constraints after it::

  PASS slvt_share_pct 5.18 (limit 28.0)
  PASS clock_figures: clock_insertion_ps 310.0, clock_skew_ps 44.1, port_register_spread_ps 11.5 (worst of SS TT FF)
  PASS scan_chain_longest 382 (limit 450)
  PASS xprop_unknown_samples 0
  PASS xprop_unknown_samples 0
  PASS check_views: liberty_arc_error_ps SS 4.12, TT 3.29, FF 2.99 (limit 5.0 ps)
  PASS equivalence: 6_final.v equals the RTL
  PASS handoff_sdc: every port within 1.0 ps of sign-off in func, shift at SS, TT, FF (worst 0.001 ps, 126 s)


Run s23: release 1.2 on layout g2 at 625 ps
-------------------------------------------

Commit a138e46. r14, e2 and then g2 were built in the clone. The grade's swap gave 8,848 cells their SLVT twins and its repair resized 3 cells and added 65 hold buffers, as in run g2, and the slack check read +0.7 ps at SS (TT +82.6, FF +129.1), the worst path being nbr_valid to the neighbor writer's clock gate enable. Hold +9.7 ps at FF, scan shift +431.2 ps, 102.32 mW, SLVT 12.33% (15,199 of 123,272 cells), IR drop 2.38%. The floorplan and scan check and the equivalence check passed beside it.

Among the sign-off run's lines, with its verdict::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      10 of 10 items passed, 3 s
  PASS  size         2 of 2 items passed, 60 s
  PASS  placement    4 of 4 items passed, 77 s
  PASS  grid         7 of 7 items passed, 109 s
  PASS  structure    7 of 7 items passed, 125 s
  PASS  design       14 of 14 items passed, 138 s
  PASS  frozen       9 of 9 items passed, 306 s
  PASS  lvs          7 of 7 items passed, 494 s
  PASS  equiv        6 of 6 items passed, 596 s
  PASS  crossings    6 of 6 items passed, 694 s
  PASS  parasitics   3 of 3 items passed, 970 s
  PASS  electrical   13 of 13 items passed, 970 s
  PASS  slack        36 of 36 items passed, 975 s
  PASS  corners      11 of 11 items passed, 975 s
  PASS  coverage     3 of 3 items passed, 1429 s
  PASS  bench        16 of 16 items passed, 1663 s
  PASS  power        4 of 4 items passed, 1753 s
  PASS  macros       15 of 15 items passed, 1757 s
  PASS  ir           2 of 2 items passed, 2020 s
  PASS  exceptions   3 of 3 items passed, 2249 s
  PASS  clocks       16 of 16 items passed, 2250 s
  PASS  constrained  19 of 19 items passed, 2250 s
  PASS  sdc          23 of 23 items passed, 2250 s
  PASS  routing      6 of 6 items passed, 2365 s
  PASS  gatesim      24 of 24 items passed, 2792 s
  PASS  drc          3 of 3 items passed, 3063 s
  PASS  rtl          7 of 7 items passed, 3243 s
  PASS  mutants      2 of 2 items passed, 3310 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS ciip_1g6: 30 passed; not applicable: antenna, levels, faults, record

The own checks beside it and the comparison of the stand-alone constraints after it::

  PASS slvt_share_pct 12.33 (limit 28.0)
  PASS clock_figures: clock_insertion_ps 310.0, clock_skew_ps 44.1, port_register_spread_ps 11.5 (worst of SS TT FF)
  PASS scan_chain_longest 382 (limit 450)
  PASS xprop_unknown_samples 0
  PASS xprop_unknown_samples 0
  PASS check_views: liberty_arc_error_ps SS 4.12, TT 3.29, FF 2.98 (limit 5.0 ps)
  PASS outline        width to height 1.2500 (1.25)
  PASS keep-out       24 um square at (216.300, 168.240): empty
  PASS utilization    starting 61.8% (62%, at most 2 points under), over 44740 um2 of core less keep-out
  PASS macros         10 fixed, R0 or MY, on M4 tracks: all
  PASS pins           739 ports on their edges and layers: all
  PASS mirroring      162 pred pins against the inter pins: all equal
  PASS layers         signals up to M6, M7 free of wires: yes
  PASS scan-flops     17994 scan flops, 0 plain registers, 0 with the enable open
  PASS chains         48 chains, longest 382 flops (at most 450), 17994 of 17994 flops on them: all reach their scan output
  PASS equivalence: 6_final.v equals the RTL
  PASS handoff_sdc: every port within 1.0 ps of sign-off in func, shift at SS, TT, FF (worst 0.001 ps, 104 s)


Run s24: release 1.3 on layout l3
---------------------------------

Commit c1a4883. r14 and then l3 were built in the clone: the grade's synthesis gave 105,960 cells. 59.65 mW at TT on the all-fused workload against release 1.1's 96.04 mW (goal 80.0 mW), setup +19.4 ps at SS, hold +10.0 ps at FF, SLVT 2.83%, clock insertion 327.5 ps, skew 32.3 ps and port registers 12.1 ps (make clock-figures, worst corner). The floorplan and scan check and the equivalence check passed beside it, and after it the clock gate enables at their gates' clocks passed with +30.3 ps at worst (nbr_valid).

Among the sign-off run's lines, with its verdict::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      10 of 10 items passed, 2 s
  PASS  size         2 of 2 items passed, 63 s
  PASS  placement    4 of 4 items passed, 76 s
  PASS  grid         7 of 7 items passed, 99 s
  PASS  structure    7 of 7 items passed, 111 s
  PASS  design       14 of 14 items passed, 131 s
  PASS  frozen       9 of 9 items passed, 318 s
  PASS  equiv        6 of 6 items passed, 396 s
  PASS  lvs          7 of 7 items passed, 564 s
  PASS  crossings    6 of 6 items passed, 598 s
  PASS  coverage     3 of 3 items passed, 1188 s
  PASS  parasitics   3 of 3 items passed, 1230 s
  PASS  electrical   13 of 13 items passed, 1230 s
  PASS  slack        36 of 36 items passed, 1234 s
  PASS  corners      11 of 11 items passed, 1234 s
  PASS  bench        16 of 16 items passed, 1239 s
  PASS  power        4 of 4 items passed, 1332 s
  PASS  ir           2 of 2 items passed, 1669 s
  PASS  macros       15 of 15 items passed, 1678 s
  PASS  routing      6 of 6 items passed, 1784 s
  PASS  gatesim      24 of 24 items passed, 2358 s
  PASS  constrained  19 of 19 items passed, 2591 s
  PASS  exceptions   3 of 3 items passed, 2591 s
  PASS  clocks       16 of 16 items passed, 2591 s
  PASS  sdc          23 of 23 items passed, 2592 s
  PASS  drc          3 of 3 items passed, 3007 s
  PASS  rtl          7 of 7 items passed, 3243 s
  PASS  mutants      2 of 2 items passed, 3246 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS ciip_lp: 30 passed; not applicable: antenna, levels, faults, record

The own checks beside it and the comparison of the stand-alone constraints after it::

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
  PASS handoff_sdc: every port within 1.0 ps of sign-off in func, shift at SS, TT, FF (worst 0.001 ps, 104 s)

Not run: the release bars (``--release``), which compare with the records that
these runs wrote, and the whole ``make signoff`` as one call. The DRC of each
run covered 100 of the die's 500 windows.

