s2: second whole sign-off run
=============================

The second whole run judged layout r9 (RTL 148cfe9, with the M7 via pads of
the grid made 54 nm tall) in both modes at every corner, and wrote the main
figures to ``runs/signoff.csv``::

  signoff run signoff/ciip.toml -D flow=build/backend/r9/flow -j 4 --record --out build/backend/signoff-full2

It took 57 minutes and ended ``SIGNOFF FAIL ciip (not signed off): 26
passed; failed: ir, slack``. The DRC markers of s1 are gone, and the record
check now has its file.

Report excerpts
---------------

::

  FAIL  slack        35 of 36 items passed, 987 s
          fail setup/func/SS: -0.01819 ns (at least 0),
          u_engine.u_projection.last_index[3]$_DFFE_PP_/QN to
          u_engine.u_scheduler.job_magnitude[0]$_DFFE_PP_/D; 81 of 37043
          endpoints miss, by 0.3795 ns in all
  FAIL  ir           1 of 2 items passed, 1874 s
          fail drop/VDD: 3.172 % (at most 3), 22.2 mV at
          sram_clock_buffer_85851 (94.23, 190.89)
  PASS  drc          3 of 3 items passed, 3146 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared

.. list-table:: Figures against s1
   :header-rows: 1

   * - Figure
     - s1 (r7b)
     - s2 (r9)
   * - Setup slack, func, SS
     - -11.6 ps
     - -18.2 ps
   * - Hold slack, FF
     - +9.8 ps
     - +8.0 ps
   * - Clock latency, skew, port skew
     - 309, 20, 9.7 ps
     - 327, 25, 12.2 ps
   * - Static IR drop on VDD
     - 2.74%
     - 3.17%
   * - DRC markers outside the stock rules
     - 418
     - 0
   * - Placed cells, registers
     - 124,067, 17,877
     - 122,369, 17,990
   * - Power on the workload
     - 98.6 mW
     - 97.9 mW

Diagnosis
---------

The setup miss moved from the neighbor writer to the scheduler and geometry
cones once the RTL closed the first two, and repair after routing does not
shorten them (record r10). The IR drop rose by 0.4 points because the grid
now joins each M6 strap to the M8 straps with a single V6 via every 5.4 um
where it used a via array, which met the M7 width rule but raised the
resistance between the layers. The grid now splits those vias every 1.08 um.
