r7: routing the timing-closed RTL
=================================

The RTL of a1f0a43 met setup at placement (WNS +2.2 ps at SS, ideal clocks) and was
taken through the whole flow. Three runs decided the clock tree's cells and the price
that the repairs put on period against area.

Clock tree cells
----------------

With the libraries' full choice of buffers, the tree builder rooted the tree in BUFx5
and BUFx6f and reached 404 to 413 ps of insertion delay at SS, over the limit of 380 ps,
and setup after the tree fell to -52.6 ps. Restricting the tree to BUFx8, BUFx12f,
BUFx16f and BUFx24, with a BUFx24 root, gave 329 to 339 ps by the tree builder's own
estimate, with 832 clock buffers instead of 887.

.. list-table::
   :header-rows: 1

   * - Tree cells
     - Insertion, estimate (ps)
     - Skew, estimate (ps)
     - Setup after the tree (ps)
   * - Libraries' choice
     - 404 to 413
     - 8.9
     - -52.6
   * - BUFx8 to BUFx24
     - 329 to 339
     - 10.0
     - -38.9

Repair price
------------

On the routed design the repair rounds stopped at once (``Round 1 undone: too little
gain``), because at the default price one percent of the period was worth 2.2% of area.
The repairs now spend area where it gains time, from the post-tree repair on, and the
rounds on extracted wires keep any gain. Setup after the tree improved from -38.9 to
-28.9 ps and the routed result from -34.5 to -17.3 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Routed WNS, SS (ps)
     - TNS (ns)
     - Hold SS, FF (ps)
     - Insertion, skew, port spread at SS (ps)
   * - Strong tree buffers, default price
     - -34.5
     - -2.86
     - 28.5, 9.1
     - 357.3, 40.8, 12.0
   * - Strong tree buffers, repairs priced for period
     - -17.3
     - -0.27
     - 28.7, 10.2
     - 356.4, 41.0, 11.1

Both routed with no router violation, no antenna fault and no global-route overflow in
the first route. The scan shift mode met setup and hold at both corners, and the final
netlist was proved equal to the RTL with scan_en held at 0. At TT the insertion delay
was 272 ps and the skew 31 ps.

A third run asked every repair for 15 ps of setup margin. It routed at -17.3 ps again
(TNS -0.18 ns) with more buffers, so the margin was dropped.

The paths left at SS are ``u_nbr_writer.words_left`` (-17.3 ps), reached from the
neighbor port through the header decode, and ``u_engine.u_blend.intra_q`` (-13.1 ps),
from the fusion quotient through the fused sum. Both were within 15 ps of zero at
placement, so they need a register or a shorter cone in the RTL, or more margin from
the repairs before routing.
