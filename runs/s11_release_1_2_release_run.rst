Run s11: release 1.2 with the release bars from a clean checkout
=================================================================

Run s11 is ``make signoff-1.2 SIGNOFF_ARGS=--release`` in a clean clone of
commit 142df20 (the record of run s10 committed), with an empty build folder
at first: ``make grade`` there rebuilt r13, e1 and g1 (at commit 17fc503, in
11 min 51 s, each final DEF byte for byte the working build's; the later
commits change no input of a layout). The target rebuilt the grade's views,
ran the own checks, the floorplan and scan check and the equivalence check
beside the sign-off run, and compared the stand-alone constraints afterwards::

  signoff run signoff/ciip_1g6.toml -j 4 --release --out build/signoff/ciip_1g6

The target ran from 17:30 to 19:34 UTC, with the CI run of commit c87d542
beside it for its first 40 minutes; the sign-off run took 108 minutes (the
mutants check ended last, at 6,452 s). Among its lines::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      10 of 10 items passed, 3 s
  PASS  frozen       9 of 9 items passed, 745 s
  PASS  slack        36 of 36 items passed, 1997 s
  PASS  clocks       16 of 16 items passed, 4759 s
  PASS  drc          3 of 3 items passed, 6216 s
  PASS  rtl          7 of 7 items passed, 6427 s
  PASS  mutants      2 of 2 items passed, 6452 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ciip_1g6: 31 passed; not applicable: antenna, levels, faults

Every figure equalled run s10's (setup +8.8 ps at SS, hold +9.8 ps at FF,
power 106.1 mW, 106,040 synthesized cells), so the record check passed 18 of
18 items, and the rebuilt check found ``views/1.2`` equal to this checkout's
views. The own checks beside it::

  PASS slvt_share_pct 10.44 (limit 28.0)
  PASS clock_figures: clock_insertion_ps 306.7, clock_skew_ps 39.2, port_register_spread_ps 11.2 (worst of SS TT FF)
  PASS scan_chain_longest 382 (limit 450)
  PASS xprop_unknown_samples 0
  PASS xprop_unknown_samples 0
  PASS check_views: liberty_arc_error_ps SS 4.04, TT 3.27, FF 3.02 (limit 5.0 ps)
  PASS keep-out       24 um square at (216.300, 168.240): empty
  PASS layers         signals up to M6, M7 free of wires: yes
  PASS chains         48 chains, longest 382 flops (at most 450), 17990 of 17990 flops on them: all reach their scan output
  PASS equivalence: 6_final.v equals the RTL
  PASS handoff_sdc: every port within 1.0 ps of sign-off in func, shift at SS, TT, FF (worst 0.001 ps, 357 s)

Every part of the floorplan and scan check passed (outline, keep-out,
utilization 61.8% at the start and 66.1% placed over the core less the
keep-out, macros, pins, mirroring, layers, scan flops, chains).

In the same clone at commit 17fc503, ``make views`` and ``make eco-views``
rebuilt the views of releases 1.0 and 1.1, and ``signoff run
signoff/ciip.toml --only lock,rebuilt`` and ``signoff run
signoff/ciip_eco1.toml --only rebuilt`` passed (4 of 4 and 10 of 10 items):
both releases still rebuild to their committed views. Their whole sign-off
runs under the new targets ``make signoff-1.0`` and ``make signoff-1.1`` were
not made in this session.
