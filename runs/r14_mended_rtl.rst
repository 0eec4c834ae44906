Runs v3, r14, e2, g2 and l3: the mended RTL and its four layouts
================================================================

Two faults in RTL 148cfe9 gave wrong prediction samples with legal input, so
every release built from it carried them. Commit 8ad5498 mends both, and the
four releases were laid out again from it with their own flows.

The faults
----------

The blend weight did not wait for the CU's inter template cost. The decision
pipeline of ``ciip_weight`` is started by the end of the intra search, and its
stage 6 read ``inter_cost`` and stage 7 the inter multiples, which are loaded
only once the inter template's SATD passes end. The scheduler issues those
passes only when every inter template block is written, and at the lowest
priority, so a CU whose inter template came late was blended with the previous
CU's inter cost. Stage 6 now holds until ``inter_done``. The tile issue already
waits for ``inter_done``, and the weight is registered two cycles after it,
five cycles before the first blend of the CU (a trace of the workload run shows
the tile passes at cycles 41 and 42 and the weight at 46 in the normal order,
and the first blend at 50).

A ``CONFIG`` write made during a core reset missed the first CUs after it. The
register block starts a restore transfer as soon as it sees the core in reset,
and that transfer stays open through the reset, because the core holds its
acknowledge at 0. A write made during the reset could only wait behind it, so
the held value from before the write landed first and ended the core's wait.
The register block now marks an open transfer as superseded by a later write,
and the core keeps waiting when it lands such a transfer. Its clear of
``config_needed`` is taken one edge after the landing, because the superseded
flag can cross one edge behind the request. A transfer no longer starts in the
data phase of a ``CONFIG`` write, so it holds the written value.

Run v3: the bench on the old and the mended RTL
-----------------------------------------------

Two bench runs were added for the faults, ``late_inter`` (16 CUs, among them
an 8x32 CU whose inter stream is held 100 to 400 cycles and a 64x64 CU whose
neighbor set is resident before its command) and ``config_in_reset`` (four
core resets with a ``CONFIG`` write, after power-on, with ``hresetn`` pulsed,
and with two writes). On RTL 148cfe9 (commit a107044) both fail, in the
simulator and the four-state simulator::

  BENCH FAIL at 271000 ps: CU 0 (8x32, inter held 193 cycles after the neighbor set): 24 of 24 beats differ from the model
  BENCH FAIL at 128000 ps: CU 6 (8x8, CONFIG written before rst_n rose at power-on): 6 of 6 beats differ from the model
  BENCH FAIL at 391000 ps: CU 0 (8x8, CONFIG written during a core reset): 6 of 6 beats differ from the model
  BENCH FAIL at 668000 ps: CU 2 (8x8, hresetn and a CONFIG write during a core reset): 6 of 6 beats differ from the model

On the mended RTL all 12 runs pass in both simulators, on release 1.1's and
1.3's RTL copies too, and the changed runs pass with seeds 2 to 9 and at
0.625 ns. Three CUs of ``late_inter`` (8x64, 32x32 and the second 64x64) also
match on the old RTL, and only the first CU after each reset in
``config_in_reset`` tests the fault. The ``workload`` run now measures the
worst case of the period, a stream of 8x8 CUs with eight modes that all fuse:
72.00 cycles on both RTLs, and 68.00 cycles with fusion off; the latency stays
53 cycles.

The sign-off command's function checks on the mended RTL (``make
signoff-function``, 10 minutes) passed the bench 16 of 16, coverage and
mutants. Two control mutants survived. Mutant 103 inverts ``config_lands`` in
the new ``config_restore_due`` term, and mutant 108 is the scheduler's
``copy_ok[1]`` stuck at 1, which the testbench's guide already discusses.
Mutant 103 changes no sample, because after a short core reset the
configuration still lands before a CU can be taken, but it lets ``cmd_ready``
rise before the register block has seen the reset. The ``config_in_reset`` run
gained a short core reset during a waiting ``CU_DONE`` read, which checks that
``cmd_ready`` rises after the read's ERROR, as the interface document, section
Resets, now states. On a copy of the RTL with the mutant it fails::

  BENCH FAIL at 1181000 ps: short core reset during a CU_DONE read: cmd_ready rose 1.896 ns before the read's ERROR, ahead of any restore of CONFIG

and on the mended RTL ``cmd_ready`` rose 2.93 ns after it. The function checks
again (commit 85cc894) caught mutant 103; mutant 108 is the one survivor.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Release
     - Build
     - Result
   * - r14
     - 1.0
     - ``make final``, 6 min: 105,768 cells synthesized (17,994 registers,
       four more than r13 for the superseded flag, its synchronizer and the
       delayed clear)
     - Flow +15.1 ps setup and +9.7 ps hold. Sign-off's slack check: +18.0
       ps at SS (TT +120.3, FF +164.3), hold +9.7 ps at FF, scan shift
       +470.5 ps
   * - e2
     - 1.1
     - ``make eco`` on r14: 33 cells copied in for ``hrdata[0]`` and
       ``hrdata[16]``, six gates removed
     - The check after the held wires were given back found 7 end-of-line and
       spacing violations on M2 between a held net and new wires. The step
       now routes once more with every net free in that case, which cleared
       them. Frozen check: 33 added, 6 removed, 0 moved, 0 resized, 101 nets
       rerouted, 10 of them moved by that repair
   * - g2
     - 1.2
     - ``make grade`` on e2 at 625 ps: 8,848 cells to SLVT in eleven rounds
     - Flow +1.1 ps at SS, sign-off's slack check -1.6 ps on ``nbr_valid`` to
       the neighbor writer's clock gate enable, every data cell SLVT already.
       With the new repair step (6 ps margin) 3 cells resized on that path and
       65 hold buffers added: flow +3.5 ps, sign-off +0.7 ps
   * - l3
     - 1.3
     - ``make lp``, 7 min
     - Flow +15.1 ps setup, +10.1 ps hold. The downsizing step resized no
       cell, since its 15 ps margin is at the layout's worst slack

The swap of the clock gates' flavor would gain about 20 ps of setup time at
that enable, but the kit has no simulation model of the SLVT clock gate, so
the swap leaves clock gates as they are. The grade's margin is therefore
+0.7 ps at SS.
