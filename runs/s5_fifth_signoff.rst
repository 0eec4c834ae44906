s5: fifth whole sign-off run, SIGNOFF PASS
==========================================

The fifth whole run judged layout r13 (RTL 148cfe9) from a clean checkout of commit
4084c07 with an empty build folder, as a new user would run the release: ``make
signoff`` and then ``make views``. The only addition was ``SIGNOFF_ARGS=--record``, which
writes the main figures to ``runs/signoff.csv``::

  make signoff SIGNOFF_ARGS=--record
  make views

The rebuild gave the ECO rounds of r13 line for line, and the project's own checks passed
first: SLVT share 3.84%, clock figures (insertion 306.7 ps, skew 39.2 ps, port registers
11.2 ps, worst of SS, TT and FF), scan shift (longest chain 382 flops), four-state reset
in the RTL and the netlist, and ``check-views`` (4.04, 3.27 and 3.02 ps at SS, TT and FF).
The sign-off command then ended::

  PASS  rtl          7 of 7 items passed
          note: not a full proof: 3939 of 44418 compare points rest on 20000 random cycles
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ciip: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``make signoff`` took 80 minutes here and ``make views`` 1.5 minutes. The views that
``make views`` wrote equal the committed ones in ``views/`` byte for byte, and the
figures written to ``runs/signoff.csv`` equal those of s4.

The figures against the README's table, which was written from s4:

.. list-table::
   :header-rows: 1

   * - Figure
     - README (s4)
     - s5
   * - Setup slack, func, SS / TT / FF
     - +16.0 / +121.2 / +164.2 ps
     - +16.0 / +121.2 / +164.2 ps
   * - Hold slack, func, FF / SS / TT
     - +9.8 / +29.1 / +17.2 ps
     - +9.8 / +29.1 / +17.2 ps
   * - Setup slack, scan shift, SS
     - +459 ps
     - +459 ps
   * - Clock latency, skew, port skew at SS (sign-off)
     - 271, 25.8, 13.8 ps
     - 271, 25.8, 13.8 ps
   * - Static IR drop on the worst rail
     - 2.39%
     - 2.39% (16.7 mV)
   * - Placed cells, power, of it in the SRAMs
     - 123,654, 99.5 mW, 59.9 mW
     - 123,654, 99.5 mW, 59.9 mW
   * - Coverage (lines, branches), control mutants
     - 99.9%, 99.7%, 18 of 20
     - 99.9%, 99.7%, 90%
   * - Latency, block period (bench ``workload``)
     - 53, 71.4 cycles
     - 53, 71.4 cycles

Every figure matched. ``make ci`` from a clean checkout of the same commit with an
empty HOME, run beside s5, ended ``ci: all steps passed`` in 20 minutes.

Not made: the sign-off command's release run (``--release``) on this layout.
