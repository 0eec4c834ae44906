Run s9: release 1.1 with the release bars from a clean checkout
===============================================================

Run s9 is the second half of the ``make signoff SIGNOFF_ARGS=--release`` in a
clean clone of commit 5a0968c whose first half is run s8. It ran every check of
the sign-off command on release 1.1, layout e1, with the release bars, after
the ECO build, views, own checks and equivalence check of e1 had passed beside
s8::

  signoff run signoff/ciip_eco1.toml -j 4 --release --out build/signoff/ciip_eco1

It took 88 minutes and ended::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      10 of 10 items passed, 3 s
  PASS  frozen       6 of 6 items passed, 666 s
  PASS  slack        36 of 36 items passed, 1930 s
  PASS  rtl          7 of 7 items passed, 4452 s
  PASS  drc          3 of 3 items passed, 4853 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       1 of 1 items passed, 189 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ciip_eco1: 32 passed; not applicable: antenna, levels

The rebuilt check found the abstract, the three timing models and the six
stand-alone constraint files of ``views/1.1`` equal to those that this
checkout's ``make eco-views`` wrote. The record check found every figure within
its bound of those that s7 wrote, and the frozen figures were cells added 25,
removed 6, resized 0, moved 0 and nets rerouted 81, each at its goal's bound.
Setup slack is +16.0 ps at SS, hold slack +9.8 ps at FF, scan shift setup
+446.2 ps at SS, IR drop 2.39%, 123,673 placed cells and 99.5 mW, the figures
of s7. The fault check caught the wrong minor field.

After it, ``make eco-check-handoff-sdc`` compared e1's six constraint files
with this run::

  PASS handoff_sdc: every port within 1.0 ps of sign-off in func, shift at SS, TT, FF (worst 0.001 ps, 174 s)

The whole ``make signoff`` took 203 minutes here and ended with no failed
step. Like every whole run, the DRC covered 100 of the die's 500 windows.
