s3: third whole sign-off run
============================

The third whole run judged layout r11 (RTL 148cfe9, supply vias split every
1.08 um, the ECO's SLVT swap step) in both modes at every corner, and wrote
its main figures to ``runs/signoff.csv``::

  signoff run signoff/ciip.toml -D flow=build/backend/r11/flow -j 4 --record --out build/backend/signoff-full3

It took 58 minutes and ended ``SIGNOFF FAIL ciip (not signed off): 26
passed; failed: ir, slack``. Both failures were the open-item rows of s2,
which this layout made stale::

  FAIL  slack        36 of 37 items passed, 756 s
          fail pending/setup/func/SS: nothing fails under the pending row
          ciip:slack:setup/func/SS: remove the row
  FAIL  ir           2 of 3 items passed, 1678 s
          fail pending/drop/VDD: nothing fails under the pending row
          ciip:ir:drop/VDD: remove the row

Both rows were removed, and a run of the two checks alone on the same layout
with the empty open-item list passed::

  signoff run signoff/ciip.toml -D flow=build/backend/r11/flow -j 3 --only slack,ir --out build/integ/s3b
  PASS  slack        36 of 36 items passed, 1187 s
  PASS  ir           2 of 2 items passed, 1396 s

No whole run has yet given SIGNOFF PASS, so the block is not signed off. The
next whole run on the committed flow is expected to pass.

.. list-table:: Figures against s2
   :header-rows: 1

   * - Figure
     - s2 (r9)
     - s3 (r11)
   * - Setup slack, func, SS / TT / FF
     - -18.2 / +98.5 / +153.3 ps
     - +5.2 / +100.6 / +155.4 ps
   * - Hold slack, FF
     - +8.0 ps
     - +9.7 ps
   * - Clock latency, skew, port skew
     - 327, 25, 12.2 ps
     - 322, 36, 19.1 ps
   * - Static IR drop on VDD
     - 3.17%
     - 2.34%
   * - DRC markers outside the stock rules
     - 0
     - 0
   * - Placed cells, registers
     - 122,369, 17,990
     - 122,253, 17,990
   * - Power on the workload
     - 97.9 mW
     - 99.1 mW
