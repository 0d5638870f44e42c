Kit cells in the GDS
====================

Release 1.3's stream step read the kit's GDS files one after another into
one layout (the standard cells, then each memory), and a second file's cell
of a name already read took on that file's shapes. The kit's memory files
share the names of their inner cells and draw 100 of those names in more
than one way. ``RSC_IHPSG13_CDLYX1`` and ``RM_IHPSG13_1P_COLCTRL2`` of the
512x32 memory, for example, carry shapes on layer 235/4, a boundary marker
and not a mask layer, which the other memories' do not. So the 256x32,
256x64 and 512x64 memories in both levels' GDS held shapes on 235/4 that the
kit's cells do not, and every inner cell that two files share was drawn once
for each file, on the same shapes.

The stream step now reads one file of the kit's cells that ``make
kit-cells`` writes from the kit's seven files (``flow/scripts/kit_cells.py``).
A cell drawn alike wherever its name stands keeps its name; each form of a
name that two files draw differently takes the name of the first memory
whose file holds that form (``RSC_IHPSG13_CDLYX1_1P_512x32_c2_bm_bist``), and
a parent of a renamed cell is renamed the same way. ``make gds-kit``
(``scripts/check_kit_cells.py``) compares every kit cell that a level's GDS
holds, flattened, with the same cell flattened from the kit's own file, on
every layer of either file: XOR area, labels and the count of shapes. It
runs in ``make signoff``'s own checks and in ``make handoff``'s read-back.

Runs
----

Release 1.3's build folder of attempt 4 is gone with the machine that held
it, so release 1.3 was built again: ``make signoff`` on a fresh clone of
88e1384 with an empty build folder, beside another ``make signoff``, 1 h
41 min, exit 0, both levels SIGNOFF PASS with every goal met (the rebuild
of 2026-12-23 in :doc:`release-1.3`). Its core equals attempt 4 in every
sign-off figure; its top does not, for the cause in :doc:`top-repeat`. Its
final databases were streamed again, unchanged, by ``make stream`` at
commit 1bae3d1 (``STREAM_LEVEL=ldpc_core``, then ``ldpc_top`` with the
core's new stream as ``STREAM_CORE_GDS``), into the flow variant
``stream`` beside the release's own results.

.. list-table::
   :header-rows: 1

   * - step
     - outcome
   * - ``make kit-cells``
     - 90 library cells from 7 files, 711 cells: 468 drawn alike wherever
       their name stands, 243 forms of 100 names drawn differently, each
       under a name of its own
   * - ``make stream``, both levels
     - each DEF identical to the flow's own ``6_final.def``; merge without
       error, no orphan cell
   * - ``make gds-kit`` on release 1.3's own GDS
     - fails at both levels: ``GDS KIT CELLS DIFFER: 4 cells, 103 layers``
       (core), ``6 cells, 153 layers`` (top)
   * - ``make gds-kit`` on the new stream
     - ``GDS KIT CELLS MATCH`` at both levels: 56 standard cells and 4
       memories in the core (614 cell layers), 59 and 6 in the top (695)
   * - whole layout, old against new stream, XOR on every layer
     - core: 35 layers, only 235/4 differs (75,693.450 um2); top: 39
       layers, only 235/4 differs (302,773.800 um2, four cores)
   * - ``signoff run --only drc,lvs``, core, new stream
     - PASS: drc 3 of 3 items (1,010 s), lvs 13 of 13 (631 s)
   * - ``signoff run --only drc,lvs``, top, new stream, the core's run above
     - PASS: drc 3 of 3 items (515 s), lvs 12 of 12 (323 s)
   * - ``make gds-kit-bad-input``
     - fails as it must: the core's five kit files stacked as release 1.3
       read them, 235/4 in exactly the 256x32, 256x64 and 512x64 memories

Release 1.3's own GDS, 235/4 (the same at both levels):

.. list-table::
   :header-rows: 1

   * - memory
     - XOR on 235/4 (um2)
     - shapes, GDS against kit
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 30,255.960
     - 68 against 0
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 15,149.400
     - 36 against 0
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 30,288.090
     - 71 against 0

Every other difference in release 1.3's own GDS is a count of shapes on
equal area: inner cells drawn once for each file that names them, for
example ``RM_IHPSG13_1P_256x64_c2_bm_bist`` on 1/0 with 1,032,932 shapes
against the kit's 258,560. The 512x32 memory and the top's two two-port
memories differ only in such counts. The masks are the same: only 235/4
differs between the old and the new stream.

Release 1.3's hand-off GDS is therefore the new stream of its databases
(``make stream`` at 1bae3d1 on the rebuild's databases), not the GDS that
its own run wrote. Its layout, netlists, extraction and sign-off figures
are those of the rebuild, since only the stream changed.

After these runs, a1c160d moved the shape key that ``kit_cells.py`` and
``core_gds.py`` share into ``flow/scripts/gds_shapes.py``. Run again on the
same inputs, both scripts write layouts that KLayout's layout comparison
finds equal to those above (the kit's cells file, 711 cells; the top's copy
of the core, 75 cells); the streams were not made again.

Not run: sign-off's other checks on the new stream (they read the databases
and netlists, which did not change); the hand-off read-back on the new
stream (main's run of ``make signoff`` runs it on main's own stream).
