=====================
Release 1.2 metal ECO
=====================

Release 1.2 is release 1.1 with one metal-only change at the top. It adds a
sticky frame-discard flag to ``STATUS`` and raises the revision marks in
``VERSION`` and ``IDCODE`` (see :doc:`interface`). The four cores and every
base layer of the top are unchanged. ``rtl/``, ``tb/`` and the flow still
build release 1.1, and ``make`` builds release 1.2 from that database with
the files in ``eco/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``eco/release-1.2.patch``
     - the RTL and testbench change, applied with ``patch -p1`` to a copy
       under ``build/eco/src``
   * - ``eco/release_check.tcl``
     - the check that the rebuilt database is release 1.1's
   * - ``eco/discard_flag.tcl``
     - the gate-level change on the routed top and its routing
   * - ``eco/make.mk``
     - the copy, its synthesis, the ECO and its reports
   * - ``signoff/ldpc_top_eco.toml``
     - the ECO's sign-off, with the top's limits, a ``[frozen]`` table and
       its own goals

Logic
=====

The discard event is at ``u_axis_in``, but only ``FRAMES_DROPPED`` reaches
the register file. Every discard steps the counter by one, so its bit 0
toggles on each discard. A copy of that bit is registered beside the
register file, and a difference between the two sets the flag. The clearing
write is the register file's own write strobe for address 0x04.

.. code-block:: text

   discard      = frames_dropped[0] ^ dropped_copy
   status_clear = write strobe, address 0x04
   flag'        = discard | (flag & !status_clear)
   dropped_copy' = frames_dropped[0]

Both registers are reset by ``rst_n`` through the ``clk`` domain's reset
synchronizer, like the counter. ``VERSION`` bit 0 at address 0x01 is cut
from the read path and bit 1 is added. In the TAP, the capture term that
sets ``IDCODE`` bit 28 is moved to bit 29.

Gates
=====

The gates use spare groups 1, 4 and 2 ("Spare cells" in
:doc:`integration`), the nearest to the logic that each gate joins.
Two existing pins are moved between nets and one is tied high, with no new
gate.

.. list-table::
   :header-rows: 1

   * - gate
     - spare cell
     - function
     - inputs
     - drives
   * - flag
     - ``spare_1_flop_0``
     - frame-discard flag
     - ``flag_next``
     - ``status_read_7``, ``hold_n``, scan chain
   * - ``addr4_n``
     - ``spare_1_inv_0``
     - not address 0x04
     - read decode of address 0x04
     - ``status_clear``, ``status_read_7``
   * - ``status_clear``
     - ``spare_1_nor2_0``
     - write strobe of address 0x04
     - write strobe (inverted), ``addr4_n``
     - ``clear_n``
   * - ``clear_n``
     - ``spare_1_inv_1``
     - inverse
     - ``status_clear``
     - ``hold_n``
   * - ``hold_n``
     - ``spare_1_nand2_0``
     - not (flag and not clear)
     - flag, ``clear_n``
     - ``flag_next``
   * - ``flag_next``
     - ``spare_1_nand2_1``
     - discard or hold
     - ``discard_n``, ``hold_n``
     - flag D
   * - ``status_read_7``
     - ``spare_1_mux2_0``
     - read data bit 7: the flag at 0x04, else the old bit
     - ``addr4_n``, flag, old bit 7
     - both channels' ``response_data`` bit 7
   * - copy
     - ``spare_4_flop_0``
     - ``frames_dropped[0]`` one cycle late
     - ``frames_dropped[0]``
     - ``discard_n``, scan chain
   * - ``dropped_n``
     - ``spare_4_inv_0``
     - inverse
     - ``frames_dropped[0]``
     - ``discard_n``
   * - ``discard_n``
     - ``spare_4_mux2_0``
     - not discard (XNOR of counter bit and copy)
     - copy, ``frames_dropped[0]``, ``dropped_n``
     - ``flag_next``
   * - ``bits_3_2``
     - ``spare_2_inv_0``
     - address bit 3 or bit 2
     - read decode of address bits 3:2 = 00
     - ``addr1``
   * - ``addr1``
     - ``spare_2_nor2_0``
     - address 0x01
     - read decode of bits 6:4 = 0 and 1:0 = 01 (inverted), ``bits_3_2``
     - ``read_1_n``
   * - ``read_1_n``
     - ``spare_2_nor2_1``
     - not (old bit 1 or address 0x01)
     - old read bit 1, ``addr1``
     - ``read_1``
   * - ``read_1``
     - ``spare_2_inv_1``
     - read data bit 1
     - ``read_1_n``
     - both channels' ``response_data`` bit 1
   * - ``VERSION`` bit 0
     - none
     - the 0x01 term of read bit 0, whose input is tied high
     - ``spare_1_hi_0``
     - existing gate
   * - ``IDCODE`` bits 28, 29
     - none
     - the capture term of ``IDCODE`` moves from bit 28's gate to bit 29's,
       and bit 28's gate takes the plain "not Capture-DR" net
     - existing nets
     - existing gates

The new flip-flops are scan flip-flops on existing ``clk`` leaves, and each
enters a chain between two flip-flops of its own leaf or next to it. Two
chains grow from 2,174 to 2,175 flip-flops.
