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
swapped no cell to SLVT. It stopped with a warning that not every setup
violation could be repaired (``tools/logs/r10_slvt_eco.txt``) and reported
that further steps gained less than they cost in area.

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

The repair's own Vt choice did not take up the SLVT cells, because it priced
the area of each step above its gain. The ECO stage therefore gained a step
of its own that swaps the cells of the paths still failing after the repair
rounds to their SLVT twins, which is run r11.
