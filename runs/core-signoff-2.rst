=====================================
Core rebuilt, repaired and signed off
=====================================

The build folder of the earlier runs was lost, so the core was built again
from an empty folder with ``make core-eco`` (8 threads), after three changes
that the first full sign-off run and the netlist checks had asked for:

* the shift registers of ``q_delay_line`` and ``core_ctrl`` are packed
  arrays (e43cb22), so that synthesis keeps their flip-flop names and the
  rtl check can pair them;
* each scan chain ends on the flip-flop with a reset nearest its
  ``scan_out`` pin (488e4ed), since a chain that ended on a reset-less
  flip-flop left ``scan_out`` unknown after reset;
* the repair on the routed database puts a buffer half way on a register
  clock pin that the tree builder left 500 um or more from its driver
  (488b76c).

The flow took 78 min from synthesis to the repaired GDS, detailed routing of
the base variant most of it. Synthesis gave 29,348 cells (27,579 without
buffers and ties, as the size check counts them), and the die stayed at
1,667.52 by 1,111.32 um. Chains end on ``u_bist`` done and fail flip-flops,
``bist_run_pin`` and ``bist_select_pin``, 519 or 520 long::

   [INFO FLW-0913] scan chain 2: 520 flip-flops, ends at bist_select_pin\[2\]$_DFF_PN0_
   [INFO FLW-0961] 1 register clock pins put behind a buffer
   [INFO RSZ-0032] Inserted 86 hold buffers.
   nets to route again: 433

The first sign-off run of the rebuilt core failed clocks on one pin:
``u_inverse/g_half.g_stage[0].phase`` hung on an upper branch of the tree
690 um from its driver, with 186.41 ps of clock slew at the typical corner
against 150 ps. The buffer of 488b76c fixed it (119.65 ps worst, now at
``u_forward/g_half.g_stage[1].phase``). A second run was stopped when the
last two assertions of ``core_ctrl`` were given ``disable iff`` (43ee261),
since a run counts for the top only on the RTL it was made with.

.. list-table::
   :header-rows: 1

   * - figure
     - flow (``6_report``)
     - sign-off
   * - setup, slow corner
     - +0.477 ns
     - +0.554 ns, all four modes
   * - hold
     - +0.030 ns
     - +0.023 ns (fast corner)
   * - worst clock slew, typical
     -
     - 119.65 ps (limit 150)
   * - port registers from the mean, slow
     -
     - 0.167 ns (limit 0.5)
   * - power, low-SNR workload, typical
     -
     - 67.05 mW
   * - IR drop, VDD and VSS
     -
     - 0.046% and 0.037% (limit 0.6%)
   * - cells (no fill), area with SRAMs
     - 38,522, 1,045,350 um2
     -
   * - router violations
     - 0
     - 0

Sign-off
========

``signoff run signoff/ldpc_core.toml --record`` on the repaired layout at
43ee261 (6 threads) ended with ``SIGNOFF PASS ldpc_core: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``. It took 116 min, 113
of them in the DRC deck (862 rules, no marker; density not checked). LVS
compared 237,529 instances and 38,820 nets with no difference. The rtl check now proves 5,268 of
5,291 registers and 876 of 876 macro inputs equal to the RTL, and the 23
left rest on 64 random runs of 20,000 cycles with no difference.
Mutants: 27 of 30 caught, and 18 of 20 in control logic. Coverage: 98.5% of
lines and 98.0% of branches. The figures went to ``runs/signoff.csv``.
