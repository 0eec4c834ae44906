Run s8: release 1.0 from a clean checkout of the release 1.1 commit
===================================================================

Run s8 is the first half of one ``make signoff`` in a clean clone of commit
5a0968c with an empty build folder and the locked limits beside it, started at
06:13 and made with the release bars::

  make signoff SIGNOFF_ARGS=--release

The make call rebuilt layout r13 (RTL 148cfe9) with the release 1.0 flow,
which no commit of release 1.1 changes, and wrote its views. Then it ran the
sign-off command on r13 while the project's own checks of r13, the ECO build of
release 1.1 with its views and own checks, and the ECO's equivalence check ran
beside it. The second half, run s9, is the sign-off of release 1.1.

Sign-off of release 1.0
-----------------------

The sign-off run on r13 took 93 minutes and ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 5 s
  PASS  slack        36 of 36 items passed, 2071 s
  PASS  rtl          7 of 7 items passed, 4415 s
  PASS  drc          3 of 3 items passed, 5092 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ciip: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of s5 and s6: setup slack +16.0, +121.2 and +164.2 ps at
SS, TT and FF, hold slack +9.8 ps at FF, scan shift setup +459 ps at SS, clock
latency 271 ps, skew 25.8 ps and port skew 13.8 ps, IR drop 2.39% (16.7 mV),
123,654 placed cells, 99.5 mW, lines 99.9% and branches 99.7% covered, 30 of
30 mutants and 18 of 20 control mutants caught. The rebuilt check found the
committed views of ``views/`` equal to those that this checkout's ``make
views`` wrote.

Own checks and the ECO build beside it
--------------------------------------

From ``build/signoff/side_checks.log``:

.. list-table::
   :header-rows: 1

   * - Check
     - Layout r13 (release 1.0)
     - Layout e1 (release 1.1)
   * - SLVT share
     - 3.84%
     - 3.84%
   * - Clock insertion, skew, port registers (worst corner)
     - 306.7, 39.2, 11.2 ps
     - 306.7, 39.2, 11.2 ps
   * - Scan chains, longest
     - 48 shift, 382 flops
     - 48 shift, 382 flops
   * - Four-state reset, unknown samples
     - 0 (RTL and synthesized netlist)
     - 0 (patched RTL and e1's final netlist)
   * - Liberty models against the block, SS, TT, FF
     - 4.04, 3.27, 3.02 ps
     - 4.04, 3.27, 3.02 ps
   * - Equivalence
     - not run here (``make ci``)
     - EQUIVALENT (exit 0), e1's final netlist against the patched RTL

After the sign-off run, ``make check-handoff-sdc`` compared r13's six
stand-alone constraint files with it::

  PASS handoff_sdc: every port within 1.0 ps of sign-off in func, shift at SS, TT, FF (worst 0.001 ps, 181 s)

The ECO build of this clean checkout gave the same edit list, changes and
final DEF as the working checkout's run e1, byte for byte, as did the clean
clone of ``make ci`` at commit 76b58a0. Like every whole run, the DRC covered 100
of the die's 500 windows.
