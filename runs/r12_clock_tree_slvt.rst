r12: clock tree in SLVT, setup swap to 15 ps
=============================================

Run r12 took RTL 148cfe9 through the whole flow from an empty build folder at 8
threads. The flow up to detailed routing is that of r11, and this build gave the same
synthesized cells (106,873, with 17,990 registers) and the same 2 gcell edges over the
derated capacity after the first global route. Only the ECO stage changed.

Cause
-----

r11 kept 3 ps of setup slack after the ECO (5.2 ps at sign-off) and 368.8 ps of clock
insertion at SS against the limit of 380 ps. Both margins were thin for one reason.
The tree is built from LVT buffers, and at SS each of its stages is slow, which
lengthens the latency that the port budgets carry and the paths that launch late.

Fix
---

The ECO stage now gives every buffer and inverter that drives a clock net its SLVT twin
(``flow/eco_clock_swap.tcl``) before the repair on extracted wires. A twin has the same
footprint and pins, so no wire changes. The flops and clock gates keep their flavor.
The later setup swap (``flow/eco_vt_swap.tcl``) runs up to 10 rounds to a margin of
15 ps instead of 6 rounds to 3 ps.

::

   eco: 672 clock buffers and inverters to SLVT
   eco: swap round 1, worst setup slack -15.1 ps
   eco: 1285 cells to SLVT
   eco: swap round 2, worst setup slack 0.8 ps
   eco: 1842 cells to SLVT
   eco: swap round 3, worst setup slack 7.8 ps
   eco: 1310 cells to SLVT
   eco: swap round 4, worst setup slack 14.5 ps
   eco: 82 cells to SLVT
   eco: swap round 5, worst setup slack 15.0 ps
   eco: 4519 cells to SLVT in all

The first round starts from -15.1 ps, not from the -22.6 ps of r11, because the
faster tree shortens the latency of the port budgets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - r12
   * - Setup at SS after the ECO swap
     - +3.0 ps
     - +15.0 ps
   * - Routed check, setup at SS, hold at FF (flow's constraints)
     - +3.0, +9.7 ps
     - +9.8, +10.1 ps
   * - Clock insertion at SS, TT, FF (``make clock-figures``)
     - 368.8, 285.4, 238.4 ps
     - 317.5, 252.7, 220.8 ps
   * - Clock skew at SS, TT, FF
     - 43.2, 36.2, 35.9 ps
     - 38.0, 29.8, 31.7 ps
   * - Port registers from the mean at SS, TT, FF
     - 17.0, 14.6, 13.0 ps
     - 14.1, 12.9, 12.1 ps
   * - SLVT share (``make slvt-share``)
     - 1.82%
     - 4.25% (5,191 of 122,127 cells)
   * - Router violations
     - 0
     - 0

The flow check passed with no open item. The routed check reads less setup slack than
the swap step because the last detailed route after the fill moves some wires, and it
times with the flow's own constraints. The SLVT cells raise the leakage. No sign-off
run judged r12: ``make check-views`` failed on its output arcs, and layout r13 followed.
