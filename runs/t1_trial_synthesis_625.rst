Run t1: trial synthesis of release 1.1's RTL at 625 ps
======================================================

``make grade-synth`` synthesized the grade's RTL (release 1.1's copy: ``rtl/``
with the VERSION patch, written by ``make grade-source``) with the release's
script and effort, against ``constraints/ciip_1g6_flow.sdc`` (625 ps). It ran
3 min 35 s with a peak of 1.8 GB. The netlist stays in the grade's build
folder; no layout was made from it.

.. list-table::
   :header-rows: 1

   * - synthesis
     - clock
     - cells
     - registers
     - area (um2)
     - estimate of the layout (synthesis' own)
   * - release 1.0 (r13's netlist)
     - 666 ps
     - 106,873
     - 17,990
     - 26,146.1
     - missed by 26 ps
   * - release 1.1 (e1's netlist)
     - 666 ps
     - 106,050
     - 17,990
     - 26,077.0
     - missed by 30 ps
   * - t1, release 1.1's RTL
     - 625 ps
     - 110,119
     - 17,990
     - 26,429.5
     - missed by 27 ps

The synthesis log of t1 gives the figures of its row in the table. Synthesis' own
estimate of the layout counts the wires, the clock tree and the buffers at
the ports. Its latest path runs from the ``cmd_ready`` register of
``u_cmd_queue`` to the ``cmd_ready`` output. The log's lines stand in
``tools/logs/t1_synthesis.txt``.

Reading
-------

At 625 ps synthesis added 4,069 cells (3.8%) and 1.4% of area over release
1.1's synthesis, and its own estimate of the slowest path fell from 696 ps to
652 ps. The count, 110,119, sits at the 110,000 cells that sign-off fits on
these machines (the design review, section Review of the 1.6 GHz speed grade
plan, finding G3), with none of the headroom that r13's placement and repair
cells (about 17,000 more) would need.

The analysis of r13 (run a1) found every class below zero at 625 ps closed by
SLVT on its own paths, with no new cones. So the grade keeps release 1.1's
synthesized netlist and the release's synthesis settings, since finding G3
tightens synthesis only where it pays, and the trial is kept as a record
only.
