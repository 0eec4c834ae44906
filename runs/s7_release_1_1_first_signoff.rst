Run s7: first whole sign-off of release 1.1
===========================================

Run s7 is the first whole run of the sign-off command on release 1.1, layout e1
(the functional ECO of the ``VERSION`` register on layout r13), in the working
checkout whose changes became commits 6616a97 and 6b5f6d7, with the ECO built as
``runs/e1_version_eco.rst`` describes. It wrote the release's figures to ``runs/signoff.csv``::

  signoff run signoff/ciip_eco1.toml -j 4 --record --out build/signoff/ciip_eco1

It took 103 minutes, with other runs sharing the machine, and ended::

  PASS  frozen       6 of 6 items passed, 961 s
  PASS  equiv        6 of 6 items passed, 1102 s
  PASS  slack        36 of 36 items passed, 1811 s
  PASS  ir           2 of 2 items passed, 3789 s
  PASS  rtl          7 of 7 items passed, 5632 s
  PASS  drc          3 of 3 items passed, 5775 s
  PASS  mutants      2 of 2 items passed, 5877 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       1 of 1 items passed, 296 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ciip_eco1: 31 passed; not applicable: antenna, levels, record

The lock check compared the project with the locked limits, and the rebuilt
check found the committed abstract and timing models of ``views/1.1`` equal to
those that ``make eco-views`` wrote. The six constraint files joined that
check after this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (s5)
     - Release 1.1 (s7)
   * - Setup slack at SS, TT, FF
     - +16.0, +121.2, +164.2 ps
     - +16.0, +121.2, +164.2 ps
   * - Hold slack at FF
     - +9.8 ps
     - +9.8 ps
   * - Scan shift setup at SS
     - +459 ps
     - +446 ps
   * - Clock latency, skew, port skew
     - 271, 25.8, 13.8 ps
     - 271, 25.8, 13.8 ps
   * - Static IR drop, VDD
     - 2.39% (16.7 mV)
     - 2.39% (16.7 mV)
   * - Placed cells
     - 123,654
     - 123,673
   * - Power on the workload, TT
     - 99.5 mW
     - 99.5 mW
   * - Line and branch coverage
     - 99.9%, 99.7%
     - 99.9%, 99.7%
   * - Mutants, control mutants caught
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - DRC violations (100 of 500 windows)
     - 0
     - 0

In functional mode the worst paths of every corner are those of r13, since the
change lies on ``hclk`` paths with hundreds of picoseconds to spare. In scan
shift the worst setup path is the bounded crossing from ``done_count`` to
``hrdata`` (666 ps), and the new cone of ``hrdata[16]`` makes it 12.8 ps longer
than r13's worst one to ``hrdata[29]``: +446.2 against +459.0 ps at SS. The frozen figures were
cells added 25, removed 6, resized 0, moved 0 and nets rerouted 81, each at
its goal's bound. The fault check planted ``eco/faults/wrong_minor.patch`` in
a copy and the bench caught it (``core_reset``: VERSION in the first hclk cycle
after rst_n rose read 0x00010002). The control mutants 107 and 110 survive, as
in release 1.0.

Not covered by this run: it was made in the working checkout, not a clean
one, and without the release bars. The project's own checks ran on e1 beside it
(``runs/e1_version_eco.rst``). Like every whole run, its DRC covered 100 of the
die's 500 windows.
