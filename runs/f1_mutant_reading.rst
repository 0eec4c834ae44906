f1: first mutant run
====================

The first run of sign-off's mutant check failed before it drew any mutant.
With no mutant on, the workload run failed on the design as the check reads
it, from the first prediction beat on::

  error run: with no mutant on, run test=workload of ciip_tb does not pass on
  the RTL as Yosys reads it: BENCH FAIL at 91000 ps: prediction beat 0 (CU 0,
  beat 0)

The same RTL passed every bench run in Verilator and in the four-state
simulator.

Diagnosis
---------

The check has Yosys write the RTL out as Verilog and simulates that file in
Verilator. A bisection by module, taking one subtree from Yosys's output and
the rest from the RTL, isolated the line capture of the reference loader. Its
write ``raw[40*group +: 40] <= group_data`` is read correctly by Yosys as a
shift by ``-40*group``, which it writes out as a part-select with a negative
base. Verilator 5.046 evaluates that select wrongly (a 40-bit value read at
base -40 comes back shifted right by 24), while Icarus and Yosys's own
evaluation give the right value. In the simulated netlist the reference lines
were therefore never written.

Fix and result
--------------

The write was recoded as a loop over the 36 group codes with constant
part-selects, which keeps the function. Every bench run passes on the RTL and
on Yosys's output of it, and a 20,000-cycle random comparison of the loader
against its written-out version shows no difference.

.. list-table::
   :header-rows: 1

   * - Mutant check
     - Caught
     - Proved equal
     - Survived
   * - All modules
     - 27 of 30
     - 4
     - 3
   * - Control logic
     - 19 of 20
     - 2
     - 1

Both bars pass (26 of 30 and 14 of 20). The four survivors are in
``ciip_weight`` (``decision_valid`` inverted), ``ciip_reference_loader``
(``dc_length[5]`` stuck at 0 in the left target), ``ciip_nbr_writer`` (the
left part-done condition stuck at 1) and ``ciip_scheduler`` (``copy_ok[1]``
stuck at 1). Each needs a better bench test.

New RTL should avoid variable-index part-select writes of the form
``x[K*i +: K] <= ...`` for the same reason.
