r10: ECO with SLVT cells allowed
================================

Layout r9 (RTL 148cfe9) missed setup at the slow corner by 23 ps after the
ECO stage, on the cones into ``u_scheduler.job_magnitude``,
``u_scheduler.issue_recon_addr`` and ``u_geometry.group_offsets``. The SLVT
share is 0% against a limit of 28%, so r10 repeated r9's ECO stage on its
routed database with the SLVT libraries of both corners loaded
(``ASAP7_USE_VT=LVT RVT SLVT`` for that stage only), to let the repair move
those cones to faster cells.

The repair inserted 98 buffers, resized 2 gates and swapped pins on 8, and
swapped no cell to SLVT. It stopped with ``RSZ-0062 Unable to repair all
setup violations`` and reported that further steps gained less than they
cost in area.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold at FF
   * - r10 before repair
     - -24.3 ps
     - -1.99 ns
     - +8.8 ps
   * - r10 after repair
     - -23.1 ps
     - -1.04 ns
     - +10.4 ps

The failing cones are logic depth in the scheduler and geometry units, which
sizing and Vt choice barely shorten. This was the fourth attempt at the last
23 ps after the repair margins (r7c), the placement's repair price (r8b) and
placement seeds 2 and 3 (r9), so the miss stays listed in
``signoff/pending`` with its figure. The flow keeps LVT and RVT, and r10's
database was not carried forward. Closing it needs the scheduler's
``job_magnitude`` and ``issue_recon_addr`` and the geometry's
``group_offsets`` registered a cycle earlier, which is an RTL change after
freeze with this record as its reason.
