r8: first whole sign-off and the M7 landing pads
================================================

The routed layout of run r7b (RTL a1f0a43) went through one whole sign-off run.

::

   FAIL  slack        35 of 36 items passed, 1278 s
         fail setup/func/SS: -0.011618 ns (at least 0), nbr_data[2] to u_nbr_writer.words_left[3]$_DFFE_PP_/D;
         10 of 36817 endpoints miss, by 0.04713 ns in all
   FAIL  drc          3 of 4 items passed, 3106 s
         fail rule/M7.W.5: 418 of 'Min. vertical width of M7 : 44nm' at (176.85, 71.81) in ciip_top, ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ciip (not signed off): 26 passed; failed: drc, slack, record

Every other check passed, among them lvs, routing, clocks, electrical, constrained,
sdc, equiv, rtl, gatesim, crossings, ir (2.74% on VDD) and power (98.6 mW). Sign-off's
setup figure was 5.7 ps better than the flow's own routed check (-17.3 ps), and its hold
figure (+9.8 ps) matched the flow's at FF. The record check fails until
``runs/signoff.csv`` holds a row of a run made with ``--record``.

M7 landing pads
---------------

The M8 supply straps join the M6 straps through stacked vias split into single cuts, so
that M7 holds only landing pads. The power rule's wide V6 via has no M7 enclosure, so
each pad was 288 nm wide and 32 nm tall, under the 44 nm that M7 needs across its
length. ``flow/pdn.tcl`` now bars that via, and the plain V6 via leaves a pad 32 nm
wide and 54 nm tall, which also gives V7 its 11 nm enclosure on two sides. The next
runs were made with this grid.

Runs on 148cfe9
---------------

The RTL of 148cfe9 closed the two cones that failed above, but synthesis of it gave
new worst paths in the scheduler and the geometry unit, so the routed result did not
improve.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ps)
     - Routed WNS (ps)
     - Routed TNS (ns)
   * - r8a
     - As r7b
     - -24.8
     - -22.7
     - -0.57
   * - r8b
     - Repairs priced for period at placement too
     - -16.5
     - -41.8
     - n/a
   * - r8c
     - As r8a with the plain V6 via in the grid
     - -11.1
     - -23.0
     - -0.99

Two more global placement seeds of r8c gave -28.6 ps (TNS -0.30 ns) and -54.2 ps
routed, against placed slacks of +0.6 and -48.9 ps, so the default seed was kept and
r8c went to the second whole sign-off. Its DRC alone (``--only drc``) passed first, with
no M7.W.5 marker left.

Pricing the placement's repair for period gave a better placed slack but a worse tree
and routed result, so the placement keeps the default price. In r8a and r8c the worst
endpoints are ``u_scheduler.job_magnitude``, ``u_scheduler.issue_recon_addr`` and
``u_geometry.group_offsets``, between -23 and -15 ps. Hold, the scan shift mode, router
violations were clean in both. r8c's first global route left two gcell edges over the
derated capacity, on M2 and M4 in the strip between the south edge and the window
stores near x = 37 um, where the scan ports' wires run along the edge. Both had free
tracks and detailed routing finished with no violation.
