Run l2: downsizing after routing, the low-power grade's layout
===============================================================

Layout l2 is layout l1 with one more step in the repair on extracted wires
(``flow/lp_eco.tcl``): after release 1.0's repair and flavor swap, the router's
power recovery gives the cells of paths with more than 15 ps of setup slack,
at the slow and the fast corner together, smaller sizes of their own flavor
(``repair_timing -recover_power`` with the flavor swap turned off). The clock
tree's cells are marked do-not-touch for the step. The nets whose pins changed
lose their wires and are routed again, and the wires are extracted and the
router's repair runs once more before the rows are filled. l2 is the layout of
release 1.3.

Why the step stands where it does
---------------------------------

The recovery gives away only slack above its margin, and does nothing while
the worst path misses. Placed at the start of the repair stage, where l1's
routed wires read -22.9 ps, it changed no cell. ``make lp-downsize-trial``
then ran it on l1's routed and filled layout (``flow/lp_downsize_trial.tcl``,
which writes no database): from +13.9 ps setup and +10.6 ps hold, with a
margin of 1 ps, it resized 8,226 cells and left +1.1 ps. So the step follows
the flavor swap, where setup is met, and its margin is the swap's 15 ps, so
that no downsized path calls for a swap.

Result
------

From the repair stage's log::

  eco: swap round 4, worst setup slack 15.1 ps
  eco: 3791 cells to SLVT in all
  eco: 18926 clock tree cells kept out of downsizing
  eco: downsizing resized 6892 cells and changed the pins of 14103 nets
  eco: after downsizing
  worst slack max 11.49
  worst slack min 10.68

The rerouted nets ended with no router violation, and the repair after it
found nothing to change. A partial sign-off run of power and slack on l2 (in a
separate clone, before run s16) read:

.. list-table::
   :header-rows: 1

   * - Figure
     - l1 (run s15)
     - l2
   * - Power at TT on the workload
     - 64.21 mW
     - 64.08 mW
   * - Setup at SS, hold
     - +18.7 ps, +10.3 ps
     - +16.9 ps, +10.2 ps
   * - Cells resized down, flavors changed for power
     - none
     - 6,892, none

Downsizing gained 0.13 mW. The combinational cells hold 10.35 mW, of which
most is switching power in the wires and pins that a smaller driver does not
remove, and the downsized cells sit on paths that were already small. The
step is kept, since it costs no margin below the swap's and the plan calls
for it, but it is not a lever of size for this block.
