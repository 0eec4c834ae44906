r2: synthesis settings against placed slack
===========================================

Synthesis missed the clock by far, and most failing paths ran through chains of the
full-adder cell FAx1 at 40 to 50 ps a bit. On one RTL (commit 29325db) three netlists
were placed with the same floorplan and placement settings: the medium effort used
for r1, the same with FAx1 barred, and high effort.

==================  ===========  ==========  =======  ================  ===========
Synthesis           WNS (ps)     TNS (ns)    Cells    Cell area (um2)   Die (um)
==================  ===========  ==========  =======  ================  ===========
medium effort       -460.5       -705.0      113,414  16,420            237.6 x 190.08
FAx1 barred         -448.5       -648.7      123,875  17,663            243.0 x 194.4
high effort         -409.6       -713.2      110,353  16,153            237.6 x 190.08
==================  ===========  ==========  =======  ================  ===========

Barring FAx1 gained 12 ps for 8% more area and a larger outline, so the cell stays in
use. High effort gained 51 ps of worst slack, kept the total and saved 2% of placed
cell area, for about 40 s more synthesis. Synthesis now runs at high effort.

The RTL changed between r1 and r2 (the SATD went to three stages and the projection
grew), which is why r2a is worse than r1 with the same settings.
