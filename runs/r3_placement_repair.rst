r3: setup repair after placement
================================

The flow's placement step buffers for slew and capacitance but leaves setup to the
clock tree step, so the placed slack of r2 was that of the netlist on placed wires.
A setup repair after detailed placement, followed by legalization, was added to the
placement step and run on the r2c netlist. The placement log reports 4,697
buffers removed, 4,381 inserted and 105,868 instances resized (26,338 up, 17,145
down, 62,385 to another flavor), and that not every setup violation could be
repaired; the lines are in ``tools/logs/r3_placement_repair.txt``.

===================  ==========  ==========  ================  ===================
Placement            WNS (ps)    TNS (ns)    Cell area (um2)   Failing endpoints
===================  ==========  ==========  ================  ===================
without repair       -409.6      -713.2      16,153            6,266
with setup repair    -258.5      -475.8      15,891            5,076
===================  ==========  ==========  ================  ===================

The repair took 13 s and no cell moved far in legalization. What is left is logic
depth: the worst 20 groups lie between -258 and -184 ps, inside the projection,
weight, SATD, blend, lane and scheduler stages, and on the reads from the template
stores and the inter window into the SATD units and the blend. The placed goal of
-33 ps (5% of the period) needs those stages split in the RTL.

Every floorplan check passed (61.1% starting and 62.7% placed utilization, keep-out
empty, 10 macros in R0 or MY on track, 707 ports on their edges, 162 mirrored pred
pins, no signal above M6, 16,418 scan flops). The chains were not judged, since they
are not stitched. Hold, the clock tree and routing were not run.

The estimated congestion of the placed design (``r3_congestion.png``, drawn by
``make layout-image`` from the routing demand of each net's box) stays between 20 and
60% over the logic. The one hot line runs down the channel of the output reorder pair
toward the prediction pins, at about 90%. Global routing was not run, so there is no
overflow figure yet.
