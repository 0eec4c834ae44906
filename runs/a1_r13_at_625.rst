Run a1: layout r13 timed at 625 ps
==================================

Before any layout of the 1.6 GHz speed grade, release 1.0's routed layout r13
was timed at SS with the grade's functional constraints, to find the path
classes below zero at 625 ps and to choose the levers for each.

What was run
------------

``scripts/path_classes.tcl`` in the router's timer, on r13's
``6_final.odb`` rebuilt by ``make final`` (byte for byte the database of the
clean-clone run s8), with the SS parasitics that sign-off run s8 extracted
(``parasitics/SS.spef``), the slow-corner LVT, RVT and SLVT libraries and the
SRAMs' view. The script groups every endpoint of ``clk`` below zero by unit
and register (generate indices folded), and gives for the worst path of each
class its startpoint, how many of its data cells are SLVT, their share of the
path's cell delay, and the path's slack with those cells back in LVT.
``make grade-classes`` runs it with the grade's functional constraints
(``constraints/ciip_1g6_func.sdc``) and writes the classes to
``build/g6/analysis/classes.tsv``::

  make grade-classes CLASSES_PARASITICS=<s8 sign-off folder>/parasitics/SS.spef

``CLASSES_LAYOUT`` defaults to r13's database,
``build/flow/results/asap7/ciip/base/6_final.odb``, and
``CLASSES_PARASITICS`` to the SS parasitics that ``make signoff-1.0`` writes.

The same script with ``constraints/ciip_func.sdc`` (666 ps) read +16.0 ps,
the figure of sign-off runs s5 and s8, so the set-up matches sign-off's timing.

Result
------

At 625 ps r13 reads **-25.05 ps** worst and -12,169 ps total over **1,671
endpoints in 65 classes**. The 24 worst classes:

.. list-table::
   :header-rows: 1

   * - class (unit.register)
     - worst (ps)
     - endpoints
     - TNS (ps)
     - start of the worst path
     - SLVT data cells (delay share)
     - worst path, its SLVT cells in LVT (ps)
     - worst of the class, whole layout in LVT (ps)
   * - ``u_engine.u_blend.inter_part``
     - -25.0
     - 45
     - -461.3
     - ``u_engine.tag_result``
     - 0 of 16 (0%)
     - -25.0
     - -27.8
   * - ``u_engine.u_intra_satd.stage_a_q``
     - -23.6
     - 15
     - -140.8
     - ``u_engine.u_lanes.g_lane[*].u_lane.sample``
     - 0 of 16 (0%)
     - -23.6
     - -43.9
   * - ``u_engine.u_blend.first``
     - -22.5
     - 37
     - -305.3
     - ``u_engine.u_lanes.g_lane[*].u_lane.sample``
     - 1 of 15 (3%)
     - -27.0
     - -46.6
   * - ``u_engine.u_blend.intra_q``
     - -21.9
     - 42
     - -392.5
     - ``u_engine.u_blend.digits``
     - 0 of 15 (0%)
     - -21.9
     - -42.5
   * - ``u_engine.u_intra_satd.stage_c_q``
     - -21.7
     - 20
     - -216.0
     - ``u_engine.u_intra_satd.stage_a_q``
     - 0 of 15 (0%)
     - -21.7
     - -45.6
   * - ``u_nbr_writer.line_last_beat``
     - -21.2
     - 1
     - -21.2
     - ``u_nbr_writer.header_wcode``
     - 0 of 12 (0%)
     - -21.2
     - -22.6
   * - ``u_engine.u_lanes.g_lane[*].u_lane.product_q``
     - -20.2
     - 155
     - -1140.8
     - ``u_engine.u_lanes.g_lane[*].u_lane.coefficient_q``
     - 0 of 15 (0%)
     - -20.2
     - -45.5
   * - ``u_engine.u_inter_satd.stage_c_q``
     - -20.2
     - 16
     - -184.5
     - ``u_engine.u_inter_satd.stage_a_q``
     - 0 of 16 (0%)
     - -20.2
     - -39.9
   * - ``u_engine.u_weight.remainder``
     - -19.8
     - 4
     - -39.4
     - ``u_engine.u_weight.pair_sum``
     - 0 of 13 (0%)
     - -19.8
     - -20.0
   * - ``u_engine.u_inter_satd.stage_a_q``
     - -19.6
     - 16
     - -157.8
     - ``u_inter_writer.u_tmpl_store.read_data``
     - 0 of 15 (0%)
     - -19.6
     - -32.5
   * - ``u_engine.u_geometry.window_shift``
     - -19.5
     - 3
     - -35.8
     - ``u_engine.u_scheduler.issue_j0``
     - 0 of 17 (0%)
     - -19.5
     - -26.2
   * - ``u_engine.u_projection.extension``
     - -18.7
     - 839
     - -5960.0
     - ``u_engine.u_projection.window``
     - 1 of 16 (5%)
     - -24.3
     - -38.9
   * - ``u_engine.u_weight.above_multiple``
     - -18.7
     - 2
     - -36.2
     - ``u_engine.u_weight.remainder``
     - 0 of 15 (0%)
     - -18.7
     - -20.6
   * - ``u_engine.u_geometry.group_offsets``
     - -18.6
     - 43
     - -330.0
     - ``u_engine.u_scheduler.issue_j0``
     - 1 of 16 (5%)
     - -23.3
     - -43.0
   * - ``u_engine.u_lanes.g_lane[*].u_lane.tap_q``
     - -18.4
     - 92
     - -549.5
     - ``u_engine.u_crossbar.first_word``
     - 0 of 11 (0%)
     - -18.4
     - -31.8
   * - ``u_engine.u_output.ring_data``
     - -18.2
     - 101
     - -573.3
     - ``u_engine.u_weight.blend_weight``
     - 0 of 17 (0%)
     - -18.2
     - -45.4
   * - ``u_engine.u_output.pred_data``
     - -18.0
     - 33
     - -182.0
     - ``u_engine.u_weight.blend_weight``
     - 0 of 17 (0%)
     - -18.0
     - -39.3
   * - ``u_engine.u_loader.u_above.sum``
     - -17.8
     - 4
     - -52.6
     - ``u_engine.u_scheduler.load_above_word``
     - 0 of 17 (0%)
     - -17.8
     - -38.7
   * - ``u_engine.u_weight.threshold_q``
     - -17.6
     - 3
     - -28.0
     - ``u_engine.u_weight.inter_multiple``
     - 0 of 13 (0%)
     - -17.6
     - -32.7
   * - ``u_engine.u_scheduler.job_magnitude``
     - -16.9
     - 4
     - -49.0
     - ``u_engine.u_projection.last_index``
     - 6 of 19 (30%)
     - -50.2
     - -66.6
   * - ``u_engine.u_weight.pair_multiple``
     - -16.7
     - 9
     - -66.5
     - ``u_engine.u_weight.pair_sum``
     - 0 of 14 (0%)
     - -16.7
     - -39.8
   * - ``u_engine.u_lanes.g_lane[*].u_lane.total_q``
     - -16.6
     - 18
     - -162.4
     - ``u_engine.u_lanes.g_lane[*].u_lane.product_q``
     - 0 of 12 (0%)
     - -16.6
     - -41.0
   * - ``u_engine.u_geometry.word_index``
     - -16.5
     - 4
     - -39.5
     - ``u_engine.u_scheduler.issue_j0``
     - 0 of 18 (0%)
     - -16.5
     - -32.5
   * - ``u_engine.u_projection.slot_valid``
     - -16.3
     - 3
     - -23.8
     - ``u_engine.u_scheduler.job_magnitude``
     - 0 of 12 (0%)
     - -16.3
     - -23.0

The classes below these run from -3.4 ps to -0.7 ps: the scheduler's issue
registers (from ``u_projection.last_index``), the output unit's write tile,
the crossbar's first word, queue credits and the inter writer's clock gate
enable from ``inter_valid`` (-2.0 ps).

Two readings of "in LVT" were made. With only the worst path's own SLVT cells
back in LVT (column 7), most classes read the same, because **55 of the 65
worst paths have no SLVT cell at all**: the swap step of r13 stopped at its
15 ps margin, and these paths then had 16 to 28 ps at 666 ps. With every SLVT
cell of r13 in LVT, the clock tree's too (``make grade-classes
CLASSES_ALL_LVT=1``, 16,968 cells with the SLVT fillers), r13 reads
**-66.6 ps** over 3,891 endpoints in 91 classes, the worst being
``u_scheduler.job_magnitude`` from ``u_projection.last_index`` (6 of its 19
cells SLVT in r13, 30% of its delay).

This confirms both sizes of the gap that the grade's plan gave (the design
review, section Review of the 1.6 GHz speed grade plan, finding G5), about
-25 ps with r13's SLVT cells and about -64 ps in LVT, but not the plan's
reading of them: the cells of the worst classes are not SLVT already. The
41 ps between the two totals is what r13's 4,750 swapped cells (the clock
tree among them) bought; the classes that limit at 625 ps are ones that the
swap never reached.

What a swap would give
----------------------

The flow's swap step (``flow/eco_vt_swap.tcl``) was run on the same database
in the same session (``make grade-classes CLASSES_SWAP_MARGIN=5
CLASSES_SWAP_ROUNDS=20``), which writes nothing back: six rounds gave 5,489
more cells their SLVT twins (1,472, 1,237, 1,402, 1,337, 41) and the worst
slack went -25.0, -13.6, -7.4, -3.9, +4.8, **+5.1 ps**, with no endpoint below
zero. Every class closed.

Levers chosen
-------------

Every class below zero closes with SLVT on its own paths, at about 8% of the
cells, inside the 20% at which the design review estimates the IR drop
(section Review of the 1.6 GHz speed grade plan, finding G4), and a swap
changes no wire. So:

1. Synthesis: the release's settings are kept. The trial synthesis at 625 ps
   (run t1) is recorded, but no class needs other cones.
2. SLVT as a planned resource, on the paths that miss 625 ps, by the swap step
   with a margin of its own.
3. Placement: none needed. The grade keeps release 1.1's placement, tree and
   routes (run g1), which keeps the drop-in fit beyond what the frozen table
   asks.
4. RTL: none needed, so no patch under G1.
