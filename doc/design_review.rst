=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second review of the plan and requirements
followed. Each finding below gives the failing case, its severity, the fix
now in the specification, and the test or run that covers it. Test names are
the testbench runs of :doc:`verification` (``core:`` for ``ldpc_core_tb``,
``top:`` for ``ldpc_top_tb``).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Output held off for more than eight frame times, or frame 0 at seven
       iterations while later frames stop after one: frame 8 takes sequence
       number 0 and overwrites slot 0 or leaves ahead of frame 0.
     - serious
     - The dispatcher issues sequence number n only once reorder slot n has
       been read out; a slot is readable only after its last word.
     - ``top:backpressure``, ``top:order``
   * - D2
     - A stall inside a check misaligns the combine and the Q delay line.
     - serious
     - Stalls only before a check's first read, in whole two-cycle slots,
       sized for the worst edge; at most 8 cycles a boundary.
     - loop and scoreboard assertions in ``core_ctrl``; ``core:iters``
       (``iteration_cycles``); stall table in :doc:`specification`
   * - D3
     - BIST started while a core is mid-frame: ``BIST_EN`` rises next to an
       access, against the datasheet, and March C- overwrites the frame.
     - serious
     - Start only while the block is quiet; ``BIST_EN`` from a register,
       changed only with both enables low around it; each engine stops at
       its own memory's last word; a TAP reset ends BIST the same way.
     - ``top:bist_traffic``, ``top:reset_tap``, ``core:bist``; datasheet
       assertions in every SRAM wrapper
   * - D4
     - With ``rst_n`` alone asserted, a ring access waits forever for the
       ``clk`` domain, or the node stops forwarding and the modem's ring
       stops.
     - serious
     - The ``clk`` reset state is synchronized into ``ring_clk``; while set,
       the node forwards every frame, answers not ready, raises no request
       and drops a pending one.
     - ``top:reset_clk``
   * - D5
     - ``tck`` missing from ``shift`` and ``bist``, ``ring_clk`` from ``bist``.
     - serious
     - All three clocks are defined in every mode.
     - ``signoff run`` timing (sdc, constrained), all four modes at the top
   * - D6
     - Inverse permutation, add, minimum, subtract and write in one cycle
       take about 10.8 ns at the slow corner.
     - serious
     - Subtract and permutation share cycle 2e+2; the minimum search is
       split over cycles 26+2e and 27+2e.
     - placed slow-corner timing of ``ldpc_core`` (:doc:`implementation`,
       runs record)
   * - D7
     - ``scan_out`` driven from a lockup latch inside ``u_core3``, about 2.2 ns
       from the top's port-register arrival.
     - serious
     - Each top chain ends on a top-level scan flip-flop near the south pins.
     - ``signoff run`` timing (clocks) in ``shift``; scan shift simulation
   * - D8
     - SRAM read margin overstated; 512-deep and two-port clock-to-output are
       6.5 and 6.6 ns.
     - minor
     - Figures corrected; ``CLK`` and ``BIST_CLK`` on one net, hung on the
       register tree after clock tree synthesis.
     - slow-corner timing of every SRAM output path in ``func`` and ``bist``
   * - D9
     - ``BUTTERFLIES`` of 5 to 7 leave butterflies idle; one shared transform
       halves the edge rate.
     - minor
     - Values 4 or 8 only, two transform instances.
     - first-synthesis cell counts in the runs record
   * - D10
     - The early-stop decision races the next iteration's writes, and a
       limit change in mid-frame changes a running frame.
     - minor
     - Change flags count for the iteration of the check that wrote them;
       the decision blocks the next iteration's writes; the limit is
       sampled at the first load beat.
     - ``core:iters``, ``core:limit``, ``top:limit``
   * - D11
     - A stock clock tree over 4.3 mm gives about 5.3 ns of insertion.
     - minor
     - A placed trunk of large buffers on wide upper-metal wire.
     - the project's insertion and skew script on the routed top (not yet
       run)
   * - D12
     - The top's SRAM supply pins (Metal4) are not reached by a TopMetal1
       and TopMetal2 grid.
     - minor
     - TopMetal1 straps over the stripes with via stacks.
     - ``signoff run`` layout (grid, macros) at the top
   * - D13
     - The TAP had no TDO enable.
     - minor
     - ``tdo_en``, high only in Shift-IR and Shift-DR.
     - ``top:tap``
   * - D14
     - The cell bars (34,000 and 22,000) read as too loose.
     - minor
     - Not changed: the bar is a ceiling, and the size is steered to 17,000
       and 11,000 by ``BUTTERFLIES``.
     - first-synthesis cell counts in the runs record

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - BIST starts once input is held, dispatch has stopped and the cores and
       reorder slots are empty, while a complete frame and a partial one
       still sit in ``u_in_buf``. March C- leaves zeros, and the waiting
       frame is returned as a converged all-zero word.
     - serious
     - Input stops at a frame boundary, every complete input frame is
       dispatched and decoded, and the start also requires an empty
       ``u_in_buf`` and ``s_axis_tready`` low, so that no beat is taken in
       the cycle of the grant.
     - ``top:bist_traffic``, ``top:bist_grant``
   * - R2
     - A reset at beat 100 leaves the source mid-frame, and a 256-beat
       counter joins its last 156 beats to the next frame for good.
     - serious
     - An early TLAST discards the partial frame; a beat 256 without TLAST
       discards through the next TLAST; writing restarts at symbol 0.
     - ``top:framing``
   * - R3
     - With every core pin registered, a valid and ready unload handshake
       either loses or repeats a word when two cores unload together.
     - serious
     - ``load`` and ``unload`` have no back-pressure; a core sends one word
       every four cycles at most, and the top has a holding register for
       each core, served round robin.
     - ``top:workload``, ``top:order`` (four cores unloading together);
       ``core:workload`` checks the word spacing
   * - R4
     - Port delays measured from the ``clk`` pin cannot close (4.6 + 3.9 +
       0.26 ns exceeds the period), and a neighbour with 1 ns of latency
       breaks hold by about 3 ns.
     - serious
     - Port budgets count from the mean clock arrival at the block's port
       registers (``at_mean_arrival``); the integration notes state the
       latency that the neighbours must match and the allowed mismatch.
     - ``signoff run`` timing (sdc, clocks); :doc:`implementation`

Review of the first full pass
=============================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R5
     - No run places a memory fault, so no BIST is ever seen to fail. A
       core whose ``u_post_lo`` engine writes instead of reading, or whose
       ``u_chk_hi`` engine makes no reads, passes every bench run, and both
       mutants survive the core's mutant check.
     - serious
     - Stuck-at cells and coupling faults are placed in the memory models,
       in a memory of each of the six macros at both levels. The fail bits
       must show exactly the faulty memories, on the RTL and on the final
       netlists.
     - ``core:bist_faults``, ``top:bist_traffic``; the core's mutant check;
       ``bist-faults``, ``bist-faults-netlist`` (:doc:`netlist_sims`)
   * - R6
     - Each core draws 96.6 mW on the low-SNR workload by ``make power``
       and 67.05 mW by sign-off's power check, whose figure the top's
       IR-drop check counts. At 96.6 mW a core the top's drop is 1.09% on
       VSS, over the top's 1.0%.
     - serious
     - None needed by the power figures. With sign-off's gate-level
       activity on every pin the project's session gives 67.65 mW, and
       96.65 mW when only the RTL's pins keep it, so the difference is the
       propagated activity of the combinational logic. BIST is lower by
       sign-off's method too (54.65 mW a core, top drop 0.635%), so the
       peak is the workload at sign-off's figures. The top has the six
       taps a rail of the requirements, north and south, and sign-off
       reads 0.707% on VSS at 54.80 mW a core, which leaves the 1.0% share
       up to about 77 mW a core.
     - ``make power-compare``; ``signoff run`` power and ir at both levels,
       and their BIST variants (:doc:`power_peak`)
   * - R7
     - The flow repairs against the kit's Liberty in ``libs.ref`` and
       sign-off times with the platform's copies. Hold differs by up to
       30 ps, about the whole hold slack of either level.
     - moderate
     - The flow and the project's own timing sessions read the platform's
       cell views, as sign-off does. The platform's copies of two memory
       views differ from the kit's only in a max_capacitance written in
       farads, which stops repair, so the memories' views stay the kit's.
     - the clean ``make signoff`` run (``runs/``)
   * - R8
     - The top's SPEF is written before its nets are renamed, so nine
       clock nets have no parasitics under their new names, in the flow's
       SPEF and in the hand-off view.
     - moderate
     - The renaming runs ahead of the final report
       (``PRE_FINAL_REPORT_TCL``), so the database, netlist, DEF and SPEF
       carry the same names.
     - ``make handoff`` (the SPEF is read against the netlist)
   * - R9
     - The core's abstract LEF has no antenna data, so sign-off's antenna
       check cannot judge the top's nets into the cores, nor can an
       integrator's check judge nets into the top.
     - moderate
     - ``flow/scripts/antenna_pins.py`` writes each pin's gate and
       diffusion area, summed from the routed database, into the core's
       abstract and the top's hand-off LEF.
     - ``signoff run`` antenna at the top; ``make handoff`` (LEF read-back)
   * - R10
     - The core's timing model and the clock latency that the top's tree
       matches were written with the core's ``set_driving_cell``, which
       ``set_drive 0`` does not undo. Every arc carried the clock port's
       buffer (clock to ``bist_done[0]``, slow: 2.707 ns against 2.439 ns
       from the pin).
     - moderate
     - Both sessions read the core's constraints with the driving cells
       left out.
     - flat timing and flat clock (:doc:`flat_checks`)
   * - R11
     - The top's DRC, with the kit's extra rules, cannot finish in a
       working session: the latch-up statement's time grows with the
       square of each filled row's Activ outline, and fill was 91% of the
       shapes.
     - serious
     - Fill widest first at both levels, and the top's rows cut to the
       stretches that hold cells before fill (``runs/top-drc-profile``).
     - ``signoff run`` drc at the top

Release 1.2 ECO
===============

The plan of the release 1.2 metal ECO (:doc:`eco`) and its interface change
were reviewed before the RTL patch was written, against the release 1.1 RTL
and routed netlist. The gate table was modelled on a copy of the netlist and
compared with the planned function by random simulation, and the scan chains
were traced from the cores' ``scan_in`` pins and the ``scan_out`` ports.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Both new flip-flops were planned into chain 6 (after
       ``u_bist_ctrl.bist_cycles[15]`` at position 6 and after
       ``u_axis_in.frames_in[2]`` at position 21), which would grow to 2,176
       while the other nine stay at 2,174. The spread is within 2%, but the
       chain table and the 2,174-cycle load would be wrong for chain 6.
     - moderate
     - The copy is stitched into chain 7 after ``u_reorder.read_data[13]``,
       on its own clock leaf and 30 to 50 um away, so chains 6 and 7 are
       2,175 long.
     - scan flush of the ECO's netlist with each chain's length; shift-mode
       hold in the ECO's sign-off
   * - E2
     - The plan's gate section cited the spare table by a file name and a
       document that does not exist.
     - minor
     - It cites "Spare cells" in :doc:`integration`.
     - documentation build

The cases below were worked through with no fault: the flag's next state
over 20,000 random states; a clearing write at the edge of the counter's
step and at the next edge (the discard is kept); a read racing the set (bit
7 reads 0 at the first edge that shows the new count, then 1); two discards
on consecutive beats; the counter's wrap from 255 to 0; ``rst_n`` alone with
the flag set, and a discard during ``rst_n`` (none is counted); a ring write
in the first cycles after the reset; every read address on both channels
(only 0x01 and bit 7 of 0x04 change); ``IDCODE`` bits 28 and 29 in
Capture-DR, Shift-DR and the hold states; the spare cells in reach and the
fanout of every net that gains a load; the crossing of the clearing write,
which needs the flag named in the qualified entry; and the scan clocking of
both new flip-flops, which sit in the ``clk`` part of their segments. Hold
of the counter bit into the copy, across two clock leaves, was left to
static timing.
