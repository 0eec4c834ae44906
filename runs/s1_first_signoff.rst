s1: first whole sign-off run
============================

The first whole run of the sign-off command judged the routed layout of run
r7b (RTL a1f0a43) in both modes at every corner::

  signoff run signoff/ciip.toml -D flow=build/backend/flow -j 4 --out build/backend/signoff-full

It took 56 minutes and ended ``SIGNOFF FAIL ciip (not signed off): 26
passed; failed: drc, slack, record``. Every other check passed: lock, design,
bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, corners, parasitics, clocks,
electrical, sdc, constrained, exceptions and goals.

Report excerpts
---------------

::

  FAIL  slack        35 of 36 items passed, 1278 s
          fail setup/func/SS: -0.011618 ns (at least 0), nbr_data[2] to
          u_nbr_writer.words_left[3]$_DFFE_PP_/D; 10 of 36817 endpoints miss,
          by 0.04713 ns in all
  FAIL  drc          3 of 4 items passed, 3106 s
          fail rule/M7.W.5: 418 of 'Min. vertical width of M7 : 44nm' at
          (176.85, 71.81) in ciip_top, (176.85, 71.78) in ciip_top, (182.25,
          71.81) in ciip_top and 415 more; stock blocks have none
  PASS  mutants      2 of 2 items passed, 3330 s
          note: survivor 107 (control): rtl/ciip_scheduler.sv:461:
          u_engine.u_scheduler.copy_ok[1] stuck at 1 in 'copy_ok[tile_copy]'
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for ciip: run once with
          --record, and commit it

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, func, SS / TT / FF
     - -11.6 / +96.3 / +150.8 ps
     - 0
   * - Hold slack, func, FF / TT / SS
     - +9.8 / +16.2 / +30.1 ps
     - 0
   * - Setup slack, shift, SS
     - +429 ps
     - 0
   * - Clock latency at SS, skew, port skew
     - 309 ps, 20 ps, 9.7 ps
     - 380 ps, 60 ps, 33 ps
   * - Clock slew at the registers
     - 31 ps
     - 60 ps
   * - Static IR drop
     - 2.74% (19.2 mV)
     - 3%
   * - Power on the workload
     - 98.6 mW, of which 59.9 mW in the SRAMs
     -
   * - Lines and branches covered
     - 99.9%, 99.6%
     - 90%
   * - Mutants caught, all and control
     - 100%, 90%
     - 85%, 70%
   * - Synthesized and placed cells
     - 106,700 and 124,067
     - 240,000 synthesized
   * - Router violations, DRC markers outside the stock rules
     - 0, 418
     - 0

Diagnosis and next step
-----------------------

The setup miss is the cone from the neighbor header's size bits through the
word count of the first line into ``words_left``. The RTL now takes that
count from a table on registered header fields one beat later, with no loss
of a beat per packet, and the blend's fused sum was shortened the same way
(RTL 148cfe9).

The DRC markers lie on M7, which carries no signal wire. They are the M7
pads of the power grid's via stacks between the M6 straps and the M8 straps.
The grid script must give those pads a size that meets the M7 width rule.

``record`` fails until a whole run writes ``runs/signoff.csv`` with
``--record``, which the next whole run does.
