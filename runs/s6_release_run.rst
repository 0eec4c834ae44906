s6: the sign-off command's release run, SIGNOFF PASS
====================================================

Run s6 applied the sign-off command's release bars to layout r13 (RTL 148cfe9). It was
made in a clean clone of commit 2a2b995 with an empty build folder. Commit 2a2b995 differs
from the release commit 4084c07 only in the README, the design review, the integration
notes and the record of s5 (``git diff --stat 4084c07 2a2b995``), so the RTL, the
constraints, the flow and the committed views are those of 4084c07. The rebuild and the
project's own checks came first, then the release run with its own output folder::

  make signoff SIGNOFF_ARGS="--release --record"
  signoff run signoff/ciip.toml -j 4 -D flow=build/flow --release --out build/signoff/release

The first command rebuilt the layout to GDS and passed every own check: SLVT share 3.84%,
clock figures (insertion 306.7 ps, skew 39.2 ps, port registers 11.2 ps, worst of SS, TT
and FF), longest scan chain 382 flops, four-state reset with 0 unknown samples in the RTL
and the netlist, and ``check-views`` (4.04, 3.27 and 3.02 ps at SS, TT and FF, limit
5.0 ps). Its sign-off call then stopped at once with::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since a release run compares its figures with ``runs/signoff.csv`` and may not write it.
The second command is the release run on the same build folder, without ``--record``.
It took 63 minutes at 4 cores and ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  ...
  PASS  drc          3 of 3 items passed, 3007 s
          note: the deck ran on 100 of the die's 500 windows; --seed draws others
          note: 53383 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 3277 s
          note: survivor 107 (control): ... copy_ok[1] stuck at 1 ...
          note: survivor 110 (control): ... sync_second stuck at 1 ... mode_count
  PASS  rtl          7 of 7 items passed, 3743 s
          note: not a full proof: 3939 of 44418 compare points rest on 20000 random cycles
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ciip: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` of the run holds ``"release": true`` and no check left out. The lock
check compared the project with the locked limits (2 of 2 items); in s5 it had nothing to
compare. The record check passed its 18 items against the 16 figures that s5 wrote to
``runs/signoff.csv``, each within its bound; read from the report, setup slack
at SS, TT and FF is +16.0, +121.2 and +164.2 ps, hold slack at FF +9.8 ps, clock latency
271 ps, skew 25.8 ps, port skew 13.8 ps, IR drop 2.39% (16.7 mV), 123,654 placed cells,
99.5 mW, lines 99.9% and branches 99.7%: the figures of s5 and of the README's table.
``signoff/pending`` was empty.

Not covered by this run, as its notes say: DRC on 400 of the 500 windows (another
``--seed`` draws others), SRAM paths beyond their typical views, and power without glitches.
``make ci`` was not rerun for this record, which changes no built file.
