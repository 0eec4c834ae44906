Runs s18, s19 and s20: releases 1.0 to 1.2 from clean clones of e947a5a
=======================================================================

Runs s18 (release 1.0, layout r13), s19 (release 1.1, layout e1) and s20
(release 1.2, layout g1) ran the first three release targets of ``make
signoff``, each in a clean clone of commit e947a5a of its own, with an empty
build folder, an empty home folder and the locked limits beside it, with the
release bars::

  make signoff-1.0 SIGNOFF_ARGS=--release
  make signoff-1.1 SIGNOFF_ARGS=--release
  make signoff-1.2 SIGNOFF_ARGS=--release

Commit e947a5a is release 1.3's, whose own target ran in run s17 from a clean
clone of the same commit, so the four release targets have now each run from
a clean checkout of one commit. Each target built its layout to GDS from the
RTL (s19 built r13 and then e1, s20 built r13, e1 and then g1), wrote its
views, ran the sign-off command on it with the project's own checks beside
it, and then compared its stand-alone constraints with the sign-off run. The
three ran one after another on 24 December 2026 by one shell loop; nothing
else ran on the machine (15 cores, 48 GiB) meanwhile.

.. list-table::
   :header-rows: 1

   * - Run
     - Target
     - Wall time of the target
     - Builds to GDS
     - Last check to end
     - Peak memory in use
     - Exit status
   * - s18
     - ``signoff-1.0``
     - 76 min 20 s (06:57 to 08:13 UTC)
     - r13, 5 min
     - rtl, 3,991 s
     - 26 GB
     - 0
   * - s19
     - ``signoff-1.1``
     - 64 min 32 s (08:13 to 09:18)
     - r13 and e1, 6 min
     - mutants, 3,116 s
     - 27 GB
     - 0
   * - s20
     - ``signoff-1.2``
     - 67 min 51 s (09:18 to 10:26)
     - r13, e1 and g1, 7 min
     - mutants, 3,313 s
     - 28 GB
     - 0

Wall time and exit status are those of ``/usr/bin/time -v`` around each
make call; build time runs from the start to the last layout's GDS, by the
files' times; peak memory in use is the machine's used memory, read every
10 s by a sampling loop beside the call. The verdicts::

  SIGNOFF PASS ciip: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS ciip_eco1: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS ciip_1g6: 31 passed; not applicable: antenna, levels, faults

Run s18: release 1.0 on layout r13
----------------------------------

Among the sign-off run's lines::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  slack        36 of 36 items passed, 956 s
  PASS  clocks       16 of 16 items passed, 2267 s
  PASS  drc          3 of 3 items passed, 2955 s
  PASS  mutants      2 of 2 items passed, 3253 s
  PASS  rtl          7 of 7 items passed, 3991 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s

Figures, equal to those of run s12 (the record check compares 18 of them
with the committed record): setup slack +16.0, +121.2 and +164.2 ps at SS,
TT and FF, hold slack +9.8 ps at FF, scan shift setup +459 ps at SS, clock
latency 271 ps, skew 25.8 ps and port skew 13.8 ps, 123,654 placed cells,
106,863 synthesized, utilization 65.4%, 99.53 mW at TT (leakage 1.44 mW), IR
drop 2.39%, latency 53 and block period 71.4 cycles. r13's final DEF has the
same SHA-256 digest as the r13 that run s17 built in its clone. The own
checks beside it (``build/signoff/ciip_side_checks.log``)::

  PASS slvt_share_pct 3.84 (limit 28.0)
  PASS clock_figures: clock_insertion_ps 306.7, clock_skew_ps 39.2, port_register_spread_ps 11.2 (worst of SS TT FF)
  PASS scan_chain_longest 382 (limit 450)
  PASS xprop_unknown_samples 0
  PASS xprop_unknown_samples 0
  PASS check_views: liberty_arc_error_ps SS 4.04, TT 3.27, FF 3.02 (limit 5.0 ps)
  PASS handoff_sdc: every port within 1.0 ps of sign-off in func, shift at SS, TT, FF (worst 0.001 ps, 114 s)

The scan check is the one changed since run s12: it now also counts each
SRAM's clock edges in shift, and passed on r13.

Run s19: release 1.1 on layout e1
---------------------------------

Among the sign-off run's lines::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  rebuilt      10 of 10 items passed, 2 s
  PASS  frozen       6 of 6 items passed, 224 s
  PASS  slack        36 of 36 items passed, 1437 s
  PASS  rtl          7 of 7 items passed, 2419 s
  PASS  drc          3 of 3 items passed, 2842 s
  PASS  mutants      2 of 2 items passed, 3116 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       1 of 1 items passed, 120 s
  PASS  record       18 of 18 items passed, 0 s

Figures, equal to those of run s13: setup slack +16.0 ps at SS, hold slack
+9.8 ps at FF, scan shift setup +446 ps at SS, 123,673 placed cells (25 added,
6 removed, none moved, 81 nets rerouted against r13), 106,040 synthesized,
99.53 mW at TT, IR drop 2.39%. The own checks beside it
(``build/signoff/ciip_eco1_side_checks.log``)::

  PASS slvt_share_pct 3.84 (limit 28.0)
  PASS clock_figures: clock_insertion_ps 306.7, clock_skew_ps 39.2, port_register_spread_ps 11.2 (worst of SS TT FF)
  PASS scan_chain_longest 382 (limit 450)
  PASS xprop_unknown_samples 0
  PASS xprop_unknown_samples 0
  PASS check_views: liberty_arc_error_ps SS 4.04, TT 3.27, FF 3.02 (limit 5.0 ps)
  PASS equivalence: 6_final.v equals the RTL
  PASS handoff_sdc: every port within 1.0 ps of sign-off in func, shift at SS, TT, FF (worst 0.001 ps, 133 s)

Run s20: release 1.2 on layout g1
---------------------------------

Among the sign-off run's lines::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      10 of 10 items passed, 2 s
  PASS  frozen       9 of 9 items passed, 280 s
  PASS  slack        36 of 36 items passed, 1201 s
  PASS  clocks       16 of 16 items passed, 2662 s
  PASS  rtl          7 of 7 items passed, 3099 s
  PASS  drc          3 of 3 items passed, 3125 s
  PASS  mutants      2 of 2 items passed, 3313 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s

Figures, equal to those of run s14, at 625 ps: setup slack +8.8, +94.4 and
+136.3 ps at SS, TT and FF, hold slack +9.8 ps at FF, scan shift setup +405
ps at SS, clock latency 271 ps, skew 25.8 ps and port skew 13.8 ps, 123,673
placed cells, utilization 65.4%, 106.1 mW at TT (leakage 1.51 mW), IR drop
2.54%. The own checks and the floorplan and scan check beside it
(``build/signoff/ciip_1g6_side_checks.log``)::

  PASS slvt_share_pct 10.44 (limit 28.0)
  PASS clock_figures: clock_insertion_ps 306.7, clock_skew_ps 39.2, port_register_spread_ps 11.2 (worst of SS TT FF)
  PASS scan_chain_longest 382 (limit 450)
  PASS xprop_unknown_samples 0
  PASS xprop_unknown_samples 0
  PASS check_views: liberty_arc_error_ps SS 4.04, TT 3.27, FF 3.02 (limit 5.0 ps)
  PASS outline        width to height 1.2500 (1.25)
  PASS keep-out       24 um square at (216.300, 168.240): empty
  PASS utilization    starting 61.8% (62%, at most 2 points under), over 44740 um2 of core less keep-out
  PASS macros         10 fixed, R0 or MY, on M4 tracks: all
  PASS pins           739 ports on their edges and layers: all
  PASS mirroring      162 pred pins against the inter pins: all equal
  PASS layers         signals up to M6, M7 free of wires: yes
  PASS scan-flops     17990 scan flops, 0 plain registers, 0 with the enable open
  PASS chains         48 chains, longest 382 flops (at most 450), 17990 of 17990 flops on them: all reach their scan output
  PASS equivalence: 6_final.v equals the RTL
  PASS handoff_sdc: every port within 1.0 ps of sign-off in func, shift at SS, TT, FF (worst 0.001 ps, 114 s)

What it shows and what it leaves
--------------------------------

With run s17, each of the four release targets of ``make signoff`` has
printed ``SIGNOFF PASS`` with the release bars and with every own check of
its layout passed, each from a clean checkout of commit e947a5a, and each
release's rebuilt check found its committed views equal to the views that its
clone built. Together the four targets took 4 h 53 min (76, 65, 68 and 85 minutes) of wall time (s17 had the
CI run beside it). The whole ``make signoff``, which runs the four in one
call, was not run as one call from this commit: it would take about as long
as the four together, and runs s12 to s14 ran the three-target form of it
once from commit 129141d. The notes that every run printed stand as before:
the SRAM timing views are typical only; the DRC deck ran on 100 of the die's
500 windows; the rtl check rests part of its compare points on random
cycles; control mutants 107 and 110 survive, as the README and the bench's
guide argue.
