v2: stand-alone hand-off constraints
====================================

Run v2 wrote the hand-off constraints of layout r13 (RTL 148cfe9, as ``make final``
had rebuilt it in ``build/flow``) with their reference pins written out, and compared
the port slacks that they give with those of a sign-off timing run on the same layout.
The commands were::

  signoff run signoff/ciip.toml -j 4 -D flow=build/flow --only timing --out build/handoff_sdc/signoff
  make views
  make check-handoff-sdc HANDOFF_SIGNOFF_DIR=build/handoff_sdc/signoff
  make check-handoff-sdc-fault HANDOFF_SIGNOFF_DIR=build/handoff_sdc/signoff

The sign-off run passed all eight timing checks and ended::

  SIGNOFF PARTIAL ciip (not signed off): 8 passed; not run: lock, design, bench, ...

Its ``report.json`` holds only the worst slack of each check, mode and corner, so the
port figures were taken from its ``sta.tsv`` tables. The same sign-off run served both
attempts below.

Cause
-----

Until this run ``make views`` copied ``constraints/ciip_func.sdc`` and
``constraints/ciip_shift.sdc`` into the views. Both source the sign-off command's
``sdc.tcl`` and call its ``at_mean_arrival``, so a chip team without the sign-off
install could not read them.

The sign-off run leaves a script, a log and a table for each mode and corner in
``timing/MODE/CORNER``. The scripts show how ``at_mean_arrival`` is resolved: one OpenROAD
session a mode and corner, with that corner's Liberty alone, the parasitics read
before the constraints, ``clock_tree_built`` set, and the parasitics read again after
them. The flop Liberty is a copy of the kit's with the condition left out of the clock
gates' clock arcs. The table ``sta.tsv`` holds the pin that it picked (``nearest``) and the
worst path to every endpoint. It picked a different pin at each corner, the
same in both modes:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - ``u_engine.u_lanes.tap_bottom_left[1][3]$_DFFE_PP_/CLK``
     - ``u_engine.u_intra_satd.stage_c_q[8][5]$_DFFE_PP_/CLK``
     - ``u_engine.u_lanes.g_lane[2].u_lane.tap_q[0][5]$_DFF_P_/CLK``
   * - ``hclk``
     - ``u_regs.u_ack_sync.sync_second[2]$_DFF_P_/CLK``
     - ``u_regs.hrdata[14]$_SDFFE_PP0P_/CLK``
     - ``u_regs.hrdata[25]$_SDFFE_PP0P_/CLK``

First attempt: one file for each mode
-------------------------------------

The first attempt wrote ``ciip_top_func.sdc`` and ``ciip_top_shift.sdc`` with one pin
for each clock. It first took the pin that ``at_mean_arrival`` picks in a session with all three
corners loaded, ``u_engine.inter_addr_geometry[0]$_DFF_P_/CLK``, which lies within
0.04 ps of the mean midpoint at every corner. Its port slacks differed from sign-off's
by up to 0.72 ps at SS, 2.41 ps at TT and 0.19 ps at FF. The midpoints agree, but the
TT pin's early and late arrivals lie 30.2 ps apart and this register's 33.8 ps.

It then took the register whose early and late arrivals lie nearest to those of
sign-off's pin at every corner: ``u_regs.scratch[1]$_SDFFE_PP0P_/CLK`` for ``hclk``,
within 0.014 ps of all three, and
``u_engine.u_lanes.g_lane[9].u_lane.product_q[2][3]$_DFF_P_/CLK`` for ``clk``, no
closer than 1.64 ps. ``make check-handoff-sdc`` failed::

  handoff_sdc: func TT: over 1.0 ps: nbr_valid setup: stand-alone 120.86 ps, sign-off 122.50 ps
  handoff_sdc: func FF: over 1.0 ps: nbr_data[99] hold: stand-alone 44.72 ps, sign-off 42.91 ps
  FAIL handoff_sdc: 2558 port figures differ by more than 1.0 ps or were found on one side only (worst difference 2.224 ps)

The ``hclk`` ports agreed within 0.014 ps, but the ``clk`` ports differed by up to
0.99 ps at SS, 2.22 ps at TT (hold of ``nbr_data[30]``) and 1.81 ps at FF, in both
modes. No register times like all three of sign-off's ``clk`` pins. That attempt's
``make views`` took 19 minutes, 16 of them in six resolving sessions that ran three at
a time and each read the full parasitics twice and recorded the clock arrival at every
register. Its comparison ran in two rounds of three sessions of about 265 s each.

Fix
---

``make views`` now writes one file for each mode and corner,
``ciip_top_MODE_CORNER.sdc``, each with the pins that ``at_mean_arrival`` returns in a
session with that corner alone. The first line names the mode, corner, generator and the
layout's netlist with its checksum. ``make check-handoff-sdc`` times each corner with
its own file.

To make the step fast, all six sessions of each task now run side by side, one thread
each, and the resolving sessions read only the parasitics of the clock nets. The pin
that ``at_mean_arrival`` picks depends on the clock arrivals alone, and two sessions of
about 55 s first find the clock nets of each mode (649, the same in both) and copy their
sections of the views' SPEF into a file of their own. With the data nets left without
parasitics a resolving session took about 90 s. The same session with all the
parasitics took 258 s, and those of the first attempt 434 s. It found the same pins as
sign-off at every mode and corner. The timing sessions of the comparison read
the parasitics with ``read_spef -reduce``. On ``func`` at SS that gave the same slack
to every one of the 74,572 endpoints as the plain read, to the last digit, in 1.7 GB
of memory instead of 2.2 GB. They also write out only the paths that end or start at a
port.

Results
-------

``make views`` printed, among its other lines::

  handoff_sdc: func TT: core (clk) -> u_engine.u_intra_satd.stage_c_q[8][5]$_DFFE_PP_/CLK
  handoff_sdc: func TT: fabric (hclk) -> u_regs.hrdata[14]$_SDFFE_PP0P_/CLK
  handoff_sdc: func TT: wrote build/views/ciip_top_func_TT.sdc, 28 port delay lines with their reference pin
  PASS handoff_sdc: stand-alone constraints written for func, shift at SS, TT, FF in 139 s

``make check-handoff-sdc`` passed. Every port figure was found on both sides (1,389 to
1,400 a mode and corner, from 246 outputs and 490 inputs), and the reference pins of both
sides were the same at every mode and corner. Worst difference between the
stand-alone timing and sign-off's, in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - First attempt
     - Per-corner files
   * - func SS
     - 0.99
     - 0.001
   * - func TT
     - 2.22
     - 0.001
   * - func FF
     - 1.81
     - 0.001
   * - shift SS
     - 0.99
     - 0.001
   * - shift TT
     - 2.22
     - 0.001
   * - shift FF
     - 1.81
     - 0.001

The remaining 0.001 ps is the rounding of sign-off's table, which gives slacks in ns
to six places. Lines of the check::

  handoff_sdc: func TT: clk reference pin, sign-off u_engine.u_intra_satd.stage_c_q[8][5]$_DFFE_PP_/CLK, stand-alone u_engine.u_intra_satd.stage_c_q[8][5]$_DFFE_PP_/CLK (the same)
  handoff_sdc: func TT: 1400 port figures compared (246 outputs, 490 inputs timed), worst difference 0.001 ps (hrdata[7] setup)
  FIGURE handoff_port_slack_difference_ps_func_TT 0.001
  PASS handoff_sdc: every port within 1.0 ps of sign-off in func, shift at SS, TT, FF (worst 0.001 ps, 199 s)

``make check-handoff-sdc-fault`` moved the setup output delay of ``cmd_ready`` from 233
to 238 ps in a copy of ``ciip_top_func_SS.sdc`` and compared the functional mode at SS
alone. The comparison failed and named it, and the target passed::

  handoff_sdc: func SS: over 1.0 ps: cmd_ready setup: stand-alone 171.44 ps, sign-off 176.44 ps
  FAIL handoff_sdc: 1 port figures differ by more than 1.0 ps or were found on one side only (worst difference 5.000 ps, 179 s)
  PASS check-handoff-sdc-fault: the comparison fails on cmd_ready in ciip_top_func_SS.sdc with its output delay moved to -max 238

The same steps were run on release 1.1 with its own views and sign-off run, the views
written to a scratch folder so that those of ``make eco-views`` stayed as they were::

  make views VIEWS_SOURCE=build/eco/flow/results/asap7/ciip/base VIEWS_DIR=build/handoff_sdc/eco_views
  make check-handoff-sdc HANDOFF_VIEWS=build/handoff_sdc/eco_views HANDOFF_SIGNOFF_DIR=build/signoff/ciip_eco1

The resolved pins were those of that sign-off run at every mode and corner (at SS
``u_engine.u_lanes.tap_dc_value[1][4]$_DFFE_PP_/CLK`` and
``u_regs.hrdata[16]$_SDFFE_PP0P_/CLK``), and the check passed with every port within
0.001 ps. Its timing tables were read while the rest of that sign-off run was still
going.

Wall times on this machine, beside a whole sign-off run and other engineers' jobs:

.. list-table::
   :header-rows: 1

   * - Step
     - First attempt
     - Per-corner files
   * - Constraints in ``make views``
     - 16 min
     - 139 s
   * - ``make views``
     - 19 min
     - 295 s
   * - ``make check-handoff-sdc``
     - About 9 min (two rounds of 255 to 270 s)
     - 199 s
   * - ``make check-handoff-sdc-fault``
     - About 4.5 min (one round of 236 to 258 s)
     - 179 s (SS alone)

Not checked
-----------

- Sign-off records only the worst path to each endpoint, so an input whose paths are
  never the worst into any endpoint has no setup figure on either side (55 to 66
  inputs a mode and corner). Their port delays are the same lines of the files as
  those of the inputs that were compared.
- The files were read in OpenROAD only. The pin names hold brackets and ``$``, and
  another reader must take them literally.
- The clock nets are found by following the clocks through the cells that pass them
  on. A clock net that this misses would time without parasitics and move the
  resolved pin. The comparison would then show the pins of the two sides apart, but
  it fails only on the slacks.
- Six sessions side by side took about 11 GB of memory together, 1.7 to 1.8 GB each.
- ``make check-views`` was not run. Its list of views in ``scripts/check_views.tcl``
  still names ``ciip_top_func.sdc`` and ``ciip_top_shift.sdc``, so it will report them
  missing until the list names the six files.
- The abstract and the timing models are made as before, and the sign-off command's
  ``rebuilt`` check was not run on them.
