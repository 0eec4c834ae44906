v1: VERSION register bench
==========================

Release 1.1 adds the read-only ``VERSION`` register at offset 0x014, which
reads 0x00010001. Its testbench checks are a patch on the release 1.0 bench,
``eco/version_tb.patch``, which ``make eco-source`` applies after the RTL
patch to the copy in ``build/eco/source``. The ``registers`` run reads
``VERSION`` in the first cycle after ``hresetn``, writes ones and zeros to
it, reads it and ``STATUS`` in the cycle after a write, and checks that
``ID``, ``CONFIG``, ``STATUS`` and ``SCRATCH`` kept their values. The unused
offsets now start at 0x018, and 0x414, 0x814 and 0xC14 were added to the
aliases. The ``fabric_reset`` run reads ``VERSION`` after every release of
``hresetn``, and two more releases read it in the first cycle and write it in
the first cycle. The ``core_reset`` and ``registers`` runs read it while
``rst_n`` is low and in the first ``hclk`` cycle after ``rst_n`` rises, with
``hresetn`` held at 1. No run was added.

The deliberate fault ``eco/faults/wrong_minor.patch`` makes ``VERSION`` read
0x00010002. It names ``build/eco/source/rtl/ciip_regs.sv``, because the
sign-off command plants a fault in a copy of the project and its build, and
the patched RTL exists only there. The fault has no build step, since ``make
eco-source`` would copy the unpatched file back over it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Sources
     - Result
   * - v1a
     - ``make eco-sim``
     - patched RTL and bench, Verilator
     - every run passes
   * - v1b
     - ``make eco-sim-four-state``
     - patched RTL and bench, four-state simulator
     - every run passes
   * - v1c
     - ``make eco-sim-fault``
     - patched bench, RTL with the wrong minor field, Verilator
     - ``registers``, ``fabric_reset`` and ``core_reset`` fail on
       ``VERSION`` alone, so the target passes
   * - v1d
     - ``signoff run signoff/ciip_eco1.toml --only design,bench``
     - patched RTL and bench
     - design 14 of 14, bench 14 of 14
   * - v1e
     - ``signoff run signoff/ciip_eco1.toml --only bench,faults``
     - patched RTL and bench, and the fault
     - bench 14 of 14, faults 1 of 1
   * - v1f
     - ``signoff run signoff/ciip.toml --only bench``
     - release 1.0 RTL and bench
     - bench passes
   * - v1g
     - ``make sim-four-state`` with the release 1.0 RTL and the patched bench
       (runs ``registers``, ``fabric_reset`` and ``core_reset``)
     - release 1.0 RTL, patched bench, four-state simulator
     - all three fail on ``VERSION`` reading 0

The sign-off runs v1d and v1e gave the same figures as release 1.0
(``bench_latency_cycles=53``, ``bench_block_period_cycles=71.4``,
``bench_cycles=3552``). In v1d the ten runs took 2.2 s of simulation
together, against the bench's limit of 40 s.

Bench lines
-----------

The ``registers`` run on the patched RTL (v1a)::

  [17] hresetn high, VERSION read in its first cycle
  [494] VERSION writes ignored, other registers unchanged
  [2213] unused offsets checked
  [3998] rst_n high, streams restart at CU 6
  [4007] VERSION read in the first hclk cycle after rst_n rose
  registers: every check held
  BENCH PASS

The same run with the wrong minor field (v1c) fails at each read of
``VERSION`` and nowhere else::

  BENCH FAIL at 11000 ps: VERSION read in the first cycle after hresetn returned 0x00010002
  BENCH FAIL at 124000 ps: VERSION read 0x00010002, expected 0x00010001
  BENCH FAIL at 281000 ps: VERSION read in the cycle after a write to it returned 0x00010002
  BENCH FAIL at 2669000 ps: VERSION in the first hclk cycle after rst_n rose read 0x00010002, expected 0x00010001
  BENCH FAIL: 8 errors in run registers

``fabric_reset`` failed with 5 errors and ``core_reset`` with 3, all of them
on ``VERSION``. On the release 1.0 RTL (v1g) the same runs fail with the same
counts, each read returning 0x00000000.

The sign-off command caught the fault in v1e with the first failing run::

  PASS  faults       1 of 1 items passed, 227 s
  wrong_minor: caught by bench:run/test=core_reset: BENCH FAIL at 134000 ps:
  VERSION in the first hclk cycle after rst_n rose read 0x00010002, expected 0x00010001

Not run
-------

Coverage, mutants and the netlist simulations of the release 1.1
configuration were not run with this bench. The fault was run in Verilator
only, and the release 1.0 RTL under the patched bench (v1g) in the
four-state simulator only.
