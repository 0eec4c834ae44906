r4: unused small cells in the repairs
=====================================

On RTL be21742 (104,866 synthesized cells, 16,725 registers, 48 scan chains) the
placed design held 10,169 cells of the xp and x1p variants, such as INVxp33 and
NAND2xp67, which the flow keeps out of use for their poor pin access. Synthesis had
used none. The floorplan step's timing repair runs before anything bars them, and the
detailed placement step does not bar them for the repair that follows it, so both
sized into them. The same holds for r1 to r3.

Both hooks now bar the flow's unused cells before repairing. The floorplan then held
none of them (14,827 before), and neither did the placed design.

==============================  ==========  ==========  ================  ===================
Placement                       WNS (ps)    TNS (ns)    Cell area (um2)   Failing endpoints
==============================  ==========  ==========  ================  ===================
small cells in use              -105.4      -135.2      16,389            3,557
small cells barred              -89.4       -126.8      16,845            3,584
==============================  ==========  ==========  ================  ===================

Placed cell area rose 3%, and the worst slack gained 16 ps, since the barred cells are
also the slowest. The worst groups are now the lanes (-88 ps), the SATD units (-87 and
-83 ps), the weights into the output and blend stages (-86 to -78 ps) and the reads
from the neighbor and template stores into the loader and SATD units (-77 to -59 ps).
The floorplan check passed, at 60.7% starting and 63.4% placed utilization. Hold,
the clock tree and routing were not run, and the chains are not stitched.
