Run p1: where release 1.1 spends its power on the workload
===========================================================

Before any change for the low-power grade, the power of release 1.1 (layout
e1) was broken down from the sign-off run s13, the ``ciip_eco1`` run of one
``make signoff`` from a clean clone of commit 129141d. Sign-off computes power
at TT on the bench's ``workload`` run (48 8x8 CUs) with the activity of a
netlist simulation, and adds 1.8 mW to each SRAM macro as the limits ask.

What was run
------------

``make power-breakdown POWER_RUN=<s13 sign-off folder>`` sums sign-off's
instance table (``power/instances.tsv``, 420,067 rows) by class, by unit and
by macro, and checks the sum against the run's figures. ``make activity``
traces the bench's ``workload`` run on release 1.1's RTL copy and counts, edge
by edge, the accesses of each SRAM, the loads of each wrapper's read register
and, for each unit clock gate, the cycles with its enable high against the
cycles in which a register behind it changes. Synthesis names the
combinational cells and the tree's buffers without their unit, so those two
classes are given for the whole block only.

Power by class
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - mW
   * - SRAM macros, instance table
     - 41.87
   * - SRAM macros, added by the limits (10 x 1.8)
     - 18.00
   * - Clock network (tree buffers, clock gates, SRAM clock buffers)
     - 10.14
   * - Registers
     - 19.16
   * - Combinational cells
     - 10.36
   * - **Total** (sign-off ``power_mw``)
     - **99.53**
   * - of which internal, switching, leakage
     - 67.03, 13.07, 1.44

The sum of the table equals sign-off's ``clock_power_mw``,
``sequential_power_mw``, ``combinational_power_mw`` and ``macro_power_mw``
to 0.01 mW.

Power by macro and accesses per CU
----------------------------------

Each macro draws 4.04 mW of internal power whatever it does, because the
macro's view charges 1.345 pJ on each clock edge and does not look at the chip
enable. The workload run takes 3,553 cycles for 48 CUs (71.4 cycles a CU in
steady state).

.. list-table::
   :header-rows: 1

   * - Macro
     - mW (s13)
     - Reads a CU
     - Writes a CU
     - Cycles with an access
     - Estimated saving with its clock gated (mW)
   * - ``u_engine.u_output.g_memory[0].u_reorder``
     - 4.168
     - 0
     - 0
     - 0.0%
     - 4.04
   * - ``u_engine.u_output.g_memory[1].u_reorder``
     - 4.168
     - 0
     - 0
     - 0.0%
     - 4.04
   * - ``u_inter_writer.g_window[0..2].u_window``, ``u_window_last``
     - 4.175 to 4.180 each
     - 6
     - 2
     - 10.8%
     - 3.60 each, 14.41 for the four
   * - ``u_inter_writer.u_tmpl_store``
     - 4.180
     - 2
     - 2
     - 5.4%
     - 3.82
   * - ``u_nbr_writer.u_above_store``
     - 4.180
     - 15
     - 15
     - 40.5%
     - 2.40
   * - ``u_nbr_writer.u_left_store``
     - 4.177
     - 15
     - 15
     - 40.5%
     - 2.40
   * - ``u_nbr_writer.u_recon_tmpl_store``
     - 4.287
     - 18
     - 2
     - 27.0%
     - 2.95

The reorder pair is never accessed on this workload, because 8-wide CUs are
reordered in registers and 4x4 chroma takes the direct path.

Registers by unit
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers (mW)
     - Gate open
     - Cycles with work
   * - ``u_engine.u_lanes``
     - 5.39
     - 54.9%
     - 54.7%
   * - ``u_inter_writer`` (its four wrappers and the template store's included)
     - 2.52
     - 94.0%
     - 17.5%
   * - ``u_nbr_writer`` (its three wrappers included)
     - 1.63
     - 38.0%
     - 31.1%
   * - ``u_engine.u_weight``
     - 1.51
     - no gate
     - 39.1%
   * - ``u_engine.u_loader``
     - 1.44
     - 24.7%
     - 24.3%
   * - ``u_engine.u_intra_satd``, ``u_inter_satd``
     - 1.23, 1.01
     - no gate
     - 39.1%
   * - ``u_engine.u_projection``
     - 1.17
     - 32.6%
     - 25.5%
   * - ``u_engine.u_scheduler``
     - 0.70
     - 96.5%
     - 72.4%
   * - ``u_engine.u_output`` (its two wrappers included)
     - 0.67
     - 19.1%
     - 18.7%
   * - ``u_cmd_queue``
     - 0.33
     - 91.2%
     - 8.0%
   * - Others (crossbar, blend, geometry, tag, configuration, registers)
     - 1.55
     - 1.8% to 69.7%
     - 1.5% to 69.3%

The SRAM wrappers' 970 flops on the core clock (960 of them read data) draw
1.79 mW of the registers' 19.16 mW. They load only in the cycle after a read:
8.1% of cycles in each window wrapper, 2.7% in the inter template store, 20.3%
in the above and left stores, 24.3% in the reconstructed template store and
never in the reorder pair.

Levers and their estimated savings
----------------------------------

.. list-table::
   :header-rows: 1

   * - Lever
     - Estimated saving
     - Taken
   * - SRAM clock gates, enabled by the next cycle's access
     - 34.1 mW
     - Yes (``lp/01_sram_clock_gates.patch``)
   * - Gates on the wrappers' read registers, enabled in the cycle after a read
     - about 1.5 mW (1.79 mW at 0 to 24.3% loads, less the gates)
     - Yes (``lp/02_read_register_gates.patch``)
   * - Unit gate enables that open only with work
     - about 0.9 mW, most of it in the command queue and the inter writer
     - No: both gates take their enable from a port (``cmd_valid``,
       ``inter_valid``), which may get no new term
   * - Operands held steady on idle cycles
     - not estimated: the combinational cells carry no unit in the table
     - No
   * - Downsizing after routing, flavors kept
     - a share of the 10.36 mW in combinational cells
     - Yes, after the flavor swap: 6,892 cells for 0.13 mW (run l2)

With the first two levers the grade is estimated at 99.5 - 34.1 - 1.5 = 63.9 mW,
16 mW under the goal of 80.0 mW. The other gates are open in no more than 4%
more cycles than they have work, except the scheduler (96.5% against 72.4%),
whose enable feeds the CU's start and stays as it is.

Not checked
-----------

The activity counts come from the RTL in a two-state simulation, so they count
RTL registers, not the netlist's, and they include the 86 cycles before the
first command. The table gives no unit for combinational cells or tree buffers,
so lever 4 has no figure.
