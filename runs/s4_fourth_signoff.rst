s4: fourth whole sign-off run
=============================

The fourth whole run judged layout r13 (RTL 148cfe9) from a clean checkout of commit
ae304c4, with an empty build folder, in both modes at every corner::

  make signoff SIGNOFF_ARGS=--record

The clean rebuild gave the ECO stage's rounds of r13 line for line (setup +15.2 ps after
the swap, 4,116 cells to SLVT), and the project's own checks passed first: SLVT share
3.84%, clock figures (insertion 306.7 ps at SS), scan shift (longest chain 382 flops),
four-state reset in the RTL and the netlist, and ``check-views`` (4.04, 3.27 and 3.02 ps
at SS, TT and FF). The views that it rebuilt equal those committed in ``views/``.

The run took 71 minutes and ended::

  PASS  rebuilt      4 of 4 items passed, 2 s
  ...
  PASS  ir           2 of 2 items passed, 1621 s
  PASS  routing      6 of 6 items passed, 2121 s
  PASS  drc          3 of 3 items passed, 3025 s
  FAIL  rtl          4 of 6 items passed, 3088 s
          fail registers: 2187 of 14278 registers' next states differ from the RTL:
          u_engine.u_inter_satd.satd[0], ... and 2182 more
          fail macros: 96 of 1386 macro inputs differ from the RTL:
          u_engine.u_output.g_memory[1].u_reorder.u_macro/addr_in[0], ... and 91 more
          note: 3718 registers of the RTL have no partner: u_engine.u_projection.slot_position[10], ...
          note: 3712 registers of the final netlist have no partner: u_engine.u_inter_satd.larger_q[0][0], ...
  PASS  mutants      2 of 2 items passed, 3256 s
  SIGNOFF FAIL ciip (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen,
  antenna, levels, faults, record

Every check but one passed. The main figures went to ``runs/signoff.csv``.

Diagnosis
---------

The check of the final netlist against the RTL pairs the two designs' registers by
name. Its list of points not proved shows that the registers without a partner are the
same registers on both sides, bit for bit as many:

.. list-table::
   :header-rows: 1

   * - Registers
     - In the RTL as the check reads it
     - In the final netlist
   * - Unpacked arrays of the projection, both SATD units and the 16 lanes
     - one flattened index, such as ``slot_position[43]`` (3,622 bits)
     - two indices, such as ``slot_position[3][7]`` (3,622 bits)
   * - Address and write data in the two reorder SRAM wrappers
     - ``g_memory[k].u_reorder.addr``, ``macro_write_data`` (96 bits)
     - joined with the output unit's equal ``request_address`` and
       ``request_data`` (96 bits)

The 2,187 registers whose next state "differs" are those that these registers feed,
and the 96 macro inputs are the reorder SRAMs' address and data pins. Synthesis keeps
these registers (``set_register_policy keep``); only their names differ. The equivalence
check of the final netlist against the RTL (``make equivalence``) proves the two equal.

Fix
---

``signoff/ciip.toml`` lists the RTL's registers above under ``[[retimed]]`` with this
reason, as the sign-off command's guide gives for registers that synthesis moved or
renamed and that the equivalence check proves. The check then pairs the rest by name
and judges what these registers feed by its random runs.

Figures
-------

.. list-table:: Figures against s3
   :header-rows: 1

   * - Figure
     - s3 (r11)
     - s4 (r13)
   * - Setup slack, func, SS / TT / FF
     - +5.2 / +100.6 / +155.4 ps
     - +16.0 / +121.2 / +164.2 ps
   * - Hold slack, func, FF
     - +9.7 ps
     - +9.8 ps
   * - Setup slack, scan shift, SS
     - +454 ps
     - +459 ps
   * - Clock latency (mean arrival), skew, port skew at SS
     - 322, 36, 19.1 ps
     - 271, 25.8, 13.8 ps
   * - Static IR drop on the worst rail
     - 2.34%
     - 2.39% (16.7 mV)
   * - Placed cells, cell area
     - 122,253, 17,697 um2
     - 123,654, 17,874 um2
   * - Power on the workload, of it in the SRAMs
     - 99.1 mW
     - 99.5 mW, 59.9 mW
   * - Router violations, DRC markers outside the stock rules
     - 0, 0
     - 0, 0

With the ``[[retimed]]`` list, the check alone on the same layout passed::

  signoff run signoff/ciip.toml -j 4 -D flow=build/flow --only rtl --out build/signoff/rtl_only
  PASS  rtl          7 of 7 items passed, 2046 s
          note: not a full proof: 3939 of 44418 compare points rest on 20000 random cycles
  SIGNOFF PARTIAL ciip (not signed off): 1 passed; not run: ...

The equivalence check proved the final netlist of r13 equal to the RTL
(``make equivalence``: EQUIVALENT, exit 0).
