=====================================
Top DRC: where the extra rules' time goes
=====================================

Layout of 371b523, as judged in ``top-signoff-3``. Sign-off's ``drc`` check
writes the GDS that it checks without the contents of its black boxes: the
four cores (whose own run passed ``drc`` and ``lvs`` on the same GDS) and the
two top memories. Of each black box it keeps the marker layers and the metal
and NWell shapes within 3 um of its outline. The cores' content therefore
costs nothing. The kit's extra deck runs flat, in six parts, one thread each.

Shapes
======

.. list-table::
   :header-rows: 1

   * - source
     - instances
     - flat shapes
   * - fill, ``sg13g2_fill_2``
     - 820,503
     - 36,102,132
   * - fill, ``sg13g2_fill_1``
     - 2,889
     - 104,004
   * - the top's standard cells
     - 8,629
     - 1,477,251
   * - the top's wires, grid straps and vias
     -
     - 1,880,919
   * - kept inside the four core outlines
     -
     - 120,454
   * - kept inside the two memory outlines
     -
     - 147,585
   * - total
     -
     - 39,564,306

Fill is 91% of the shapes. Via cuts of every level are 3.5%, and no via layer
takes part in the slow statements.

Time by rule
============

Each part was run on clips of the checked GDS with sign-off's switches and
per-statement profiling, at a load average of about 6.

.. list-table::
   :header-rows: 1

   * - clip
     - extra4 (LU.c, LU.c1)
     - extra0 (other rules)
   * - fill only, 200 x 200 um
     - 55.6 s
     - 55.1 s
   * - fill only, 400 um wide
     - 244.8 s
     - 84.2 s
   * - spine, 200 x 200 um
     - 39.7 s
     - 55.2 s
   * - spine, full width (1,281 um), 13 rows
     - 697.1 s
     - 134.3 s

In extra4, one statement takes 76 to 91% of the time: the deck's
``ext_interacting`` on Activ (LU.c and its tie layers). The cells' tie strips
abut into one Activ polygon per row, and every fill cell adds an island that
touches the strip, so a filled row becomes a comb of about 4.3 vertices per
um. The statement's time grows with the sum of the squared vertex counts of
those polygons (0.7 to 1.05 us each). That model gives 670 s for the full
spine clip (697 s measured) and 5,340 s for the core (5,612 s in sign-off's
log), and about 33,000 s (nine hours) for the top. Two thirds of that sum
comes from the 495 spine rows, 1.3 mm long, and a third from the 19 rows
that run the whole die in the channels. In extra0, pSD.d and pSD.e grow with
row length in the same way; the top's estimate is about 3.5 hours.

Fix
===

.. list-table::
   :header-rows: 1

   * - fill
     - top shapes
     - merged Activ vertices
     - sum of squared vertex counts
     - extra4, full spine clip
   * - ``sg13g2_fill_2`` and ``_1`` (as built)
     - 39.56 M
     - 3.16 M
     - 38.8e9
     - 697 s
   * - widest first, ``sg13g2_fill_8`` to ``_1``
     - 9.78 M
     - 1.05 M
     - 2.62e9
     - 39.3 s

Widest-first fill (3187707) cuts the sum fifteenfold, to an estimated 40
minutes for extra4. The spine's cells fill about a tenth of its rows, so the
top's rows are also cut, before fill, to the stretches that hold cells with a
5 um margin (``flow/ldpc_top/trim_rows.tcl``): on the same layout, 76.3 of
829.6 mm of row remain and 16,180 fill cells are placed instead of 823,392.
Resizing the via arrays would gain nothing measurable.

Noted and not changed: the top's ``6_final.gds`` draws every kit cell that the
core's GDS also holds twice (``sg13g2_fill_2`` with 44 shapes against the
kit's 22), because the flow merges the core's GDS into cells of the same name.
The duplicates coincide, and removing them changed extra4's time by less
than the noise.
