Runs s12, s13 and s14: one whole make signoff of the three releases
===================================================================

Runs s12 (release 1.0, layout r13), s13 (release 1.1, layout e1) and s14
(release 1.2, layout g1) are the three parts of one ``make signoff`` in a
clean clone of commit 129141d, with an empty build folder, an empty home
folder and the locked limits beside it, made with the release bars::

  make signoff SIGNOFF_ARGS=--release

The call ran the targets ``signoff-1.0``, ``signoff-1.1`` and ``signoff-1.2``
one after another. Each built its layout to GDS (``signoff-1.0`` built r13
from the RTL, ``signoff-1.1`` built e1 on it, ``signoff-1.2`` built g1 on
e1), wrote its views, ran the sign-off command on it with the project's own
checks beside it, and then compared its stand-alone constraints with the
sign-off run. Nothing else ran on the machine (15 cores, 48 GiB) meanwhile.
The call started at 20:32 UTC and exited with status 0 after 3 h 31 min::

  Elapsed (wall clock) time (h:mm:ss or m:ss): 3:30:58
  Maximum resident set size (kbytes): 19089752
  Exit status: 0

.. list-table::
   :header-rows: 1

   * - Run
     - Target
     - Wall time of the target
     - Sign-off run
     - Last check to end
     - Peak memory in use
   * - s12
     - ``signoff-1.0`` (with the build of r13, 8 min)
     - 83 min (20:32 to 21:56)
     - 72 min
     - rtl, 4,300 s
     - 25.1 GB
   * - s13
     - ``signoff-1.1`` (with the build of e1)
     - 68 min (21:56 to 23:04)
     - 58 min
     - mutants, 3,468 s
     - 30.1 GB
   * - s14
     - ``signoff-1.2`` (with the build of g1)
     - 59 min (23:04 to 00:03)
     - 54 min
     - mutants, 3,226 s
     - 32.2 GB

Peak memory in use is the machine's used memory, read every 10 s by a
sampling loop beside the call (the sign-off run and the side checks
together; the largest single process was 19.1 GB). At 32 GB for one target,
two targets side by side would not fit in 48 GiB, so ``make signoff`` keeps
them one after another. The targets ran faster than run s11 (108 min for
the sign-off run of g1), which had the CI run beside it.

The verdicts::

  SIGNOFF PASS ciip: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS ciip_eco1: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS ciip_1g6: 31 passed; not applicable: antenna, levels, faults

Run s12: release 1.0 on layout r13
----------------------------------

Among the sign-off run's lines::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  slack        36 of 36 items passed, 1127 s
  PASS  clocks       16 of 16 items passed, 2449 s
  PASS  drc          3 of 3 items passed, 3149 s
  PASS  mutants      2 of 2 items passed, 3439 s
  PASS  rtl          7 of 7 items passed, 4300 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s

Figures, equal to those of runs s5, s6 and s8: setup slack +16.0, +121.2 and
+164.2 ps at SS, TT and FF, hold slack +9.8 ps at FF, scan shift setup
+459 ps at SS, clock latency 271 ps, skew 25.8 ps and port skew 13.8 ps,
123,654 placed cells, 106,863 synthesized, utilization 65.4%, 99.5 mW at TT
(leakage 1.44 mW), IR drop 2.39% (16.7 mV), latency 53 and block period 71.4
cycles. The own checks beside it (``build/signoff/ciip_side_checks.log``)::

  PASS slvt_share_pct 3.84 (limit 28.0)
  PASS clock_figures: clock_insertion_ps 306.7, clock_skew_ps 39.2, port_register_spread_ps 11.2 (worst of SS TT FF)
  PASS scan_chain_longest 382 (limit 450)
  PASS xprop_unknown_samples 0
  PASS xprop_unknown_samples 0
  PASS check_views: liberty_arc_error_ps SS 4.04, TT 3.27, FF 3.02 (limit 5.0 ps)
  PASS handoff_sdc: every port within 1.0 ps of sign-off in func, shift at SS, TT, FF (worst 0.001 ps, 146 s)

Run s13: release 1.1 on layout e1
---------------------------------

Among the sign-off run's lines::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  rebuilt      10 of 10 items passed, 2 s
  PASS  frozen       6 of 6 items passed, 430 s
  PASS  slack        36 of 36 items passed, 1335 s
  PASS  drc          3 of 3 items passed, 3295 s
  PASS  rtl          7 of 7 items passed, 3455 s
  PASS  mutants      2 of 2 items passed, 3468 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       1 of 1 items passed, 141 s
  PASS  record       18 of 18 items passed, 0 s

Figures, equal to those of run s9: setup slack +16.0 ps at SS, hold slack
+9.8 ps at FF, scan shift setup +446 ps at SS, 123,673 placed cells (25 added,
6 removed, none moved, 81 nets rerouted against r13), 106,040 synthesized,
99.5 mW at TT, IR drop 2.39%. The own checks beside it
(``build/signoff/ciip_eco1_side_checks.log``)::

  PASS slvt_share_pct 3.84 (limit 28.0)
  PASS clock_figures: clock_insertion_ps 306.7, clock_skew_ps 39.2, port_register_spread_ps 11.2 (worst of SS TT FF)
  PASS scan_chain_longest 382 (limit 450)
  PASS xprop_unknown_samples 0
  PASS xprop_unknown_samples 0
  PASS check_views: liberty_arc_error_ps SS 4.04, TT 3.27, FF 3.02 (limit 5.0 ps)
  PASS equivalence: 6_final.v equals the RTL
  PASS handoff_sdc: every port within 1.0 ps of sign-off in func, shift at SS, TT, FF (worst 0.001 ps, 123 s)

Run s14: release 1.2 on layout g1
---------------------------------

Among the sign-off run's lines::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      10 of 10 items passed, 2 s
  PASS  frozen       9 of 9 items passed, 331 s
  PASS  slack        36 of 36 items passed, 1133 s
  PASS  clocks       16 of 16 items passed, 2526 s
  PASS  rtl          7 of 7 items passed, 2803 s
  PASS  drc          3 of 3 items passed, 2978 s
  PASS  mutants      2 of 2 items passed, 3226 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s

Figures, equal to those of runs s10 and s11, at 625 ps: setup slack +8.8,
+94.4 and +136.3 ps at SS, TT and FF, hold slack +9.8 ps at FF, scan shift
setup +405 ps at SS, clock latency 271 ps, skew 25.8 ps and port skew 13.8 ps,
123,673 placed cells, utilization 65.4%, 106.1 mW at TT (leakage 1.51 mW),
IR drop 2.54%, latency 53 and block period 71.4 cycles with the bench at
0.625 ns. The own checks and the floorplan and scan check beside it
(``build/signoff/ciip_1g6_side_checks.log``)::

  PASS slvt_share_pct 10.44 (limit 28.0)
  PASS clock_figures: clock_insertion_ps 306.7, clock_skew_ps 39.2, port_register_spread_ps 11.2 (worst of SS TT FF)
  PASS scan_chain_longest 382 (limit 450)
  PASS xprop_unknown_samples 0
  PASS xprop_unknown_samples 0
  PASS check_views: liberty_arc_error_ps SS 4.04, TT 3.27, FF 3.02 (limit 5.0 ps)
  PASS outline        width to height 1.2500 (1.25)
  PASS keep-out       24 um square at (216.300, 168.240): empty
  PASS mirroring      162 pred pins against the inter pins: all equal
  PASS layers         signals up to M6, M7 free of wires: yes
  PASS scan-flops     17990 scan flops, 0 plain registers, 0 with the enable open
  PASS chains         48 chains, longest 382 flops (at most 450), 17990 of 17990 flops on them: all reach their scan output
  PASS equivalence: 6_final.v equals the RTL
  PASS handoff_sdc: every port within 1.0 ps of sign-off in func, shift at SS, TT, FF (worst 0.001 ps, 100 s)

What it shows and what it leaves
--------------------------------

One ``make signoff`` from a clean checkout signs off all three releases with
the release bars and their own checks, and each release's rebuilt check
found its committed views equal to the views that this checkout built, so
the three layouts rebuild from the committed files. The notes that every run
printed stand as before: the SRAM timing views are typical only; the DRC
deck ran on 100 of the die's 500 windows; the rtl check rests 3,939 (r13)
and 4,535 (g1) of its compare points on 20,000 random cycles; control mutants
107 and 110 survive, as the README and the bench's guide argue. These runs
were not repeated with another DRC seed.
