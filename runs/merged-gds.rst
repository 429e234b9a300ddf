Merged GDS cells
================

The GDS merge (``flow/common/gds.py``) streams each level's final DEF and reads the layouts of its
cells: the kit's standard cells and SRAMs, and at the top also the partition's own GDS. KLayout
adds the shapes of a cell that it reads twice into the one cell, so every cell that two of those
files define was merged twice. The README of Release 1.0 named only the 256 x 64 SRAM, which a
hand-off check had found. This record covers the whole fault, its fix and the check that now runs
in ``make signoff`` and CI.

Check
-----

``scripts/check_gds_cells.py`` reads a level's merged GDS, the GDS files that the merge read and
the routed DEF. It fails on any cell whose shapes or instances differ from its source cell, layer
by layer, and on any shape or instance that a cell holds more often than its source does. The top
cell and the DEF's vias are compared with the DEF as KLayout reads it with the flow's LEF files.
Repeats are counted against the source because the kit's own cells repeat some contacts (42
standard cells and 3 SRAM cells), and label alignment is not compared, because the kit's SRAM files
differ in it alone. ``make gds-check`` runs it on both levels, and ``make gds-check-faults`` on 14
bad layouts that ``tests/cases/gds/gds_cases.py`` writes at run time (a kit cell with a shape
repeated, moved or lost, a repeated instance, a wrongly renamed cell, an unplaced cell, a missing
or unreadable file, and others), each of which must fail with its own message, and on two clean
merges, which must pass.

Before
------

Run ``gds-before`` checked the Release 1.0 GDS files. The partition passed, and the top failed
on 215 of its 344 cells::

  gds-check: fpv_chain: PASS, 206 cells, 206 compared with 2 GDS files and the DEF, 0 differ from a source, 0 hold repeated shapes or instances
  gds-check: fpv_top: FAIL RM_IHPSG13_1P_256x64_c2_bm_bist: 1285 shapes appear twice or more on 10/0 10/2 10/25 189/4 50/2 50/25, ...
  gds-check: fpv_top: FAIL sg13g2_inv_1 differs from its source in .../sg13g2_stdcell.gds: 44 extra and 0 missing shapes on ...
  gds-check: fpv_top: FAIL VIA_Via1_XY: 3 shapes appear twice or more on 10/0 19/0 8/0, ...
  gds-check: fpv_top: FAIL, 344 cells, 344 compared with 5 GDS files and the DEF, 215 differ from a source, 203 hold repeated shapes or instances

Every standard cell that the partition uses was doubled, the top's via cells held the partition's
copies as well, and the cells that the three SRAM files share were read up to four times. The kit's
512 x 32 SRAM defines three inner cells (``RSC_IHPSG13_CDLYX1``, ``RM_IHPSG13_1P_DLY_MUX``,
``RM_IHPSG13_1P_COLCTRL2``) differently from the other two SRAM files, with a cell boundary on
layer 235/4 instead of 189/4 among other shapes, so each SRAM of the top received the other
version's shapes too. DRC and LVS passed on that layout, since the extra shapes coincide or lie
inside the macros.

Fix
---

The merge now reads each GDS file into a layout of its own and adds a cell only if its name is
new or it fills a cell that the DEF's LEF views left empty. A cell whose name is already taken is
compared by content, its children by their content rather than their names. An equal cell is
referenced as it stands. A differing inner cell or via is kept under the name ``NAME_TOPCELL``, and
the merge says so. A differing LEF macro (a standard cell, an SRAM or the partition) stops the merge
with an error. In this design the top's DEF and the partition's GDS share 15 via names, all equal,
and the only cells kept under a new name are the 512 x 32 SRAM's three, for example
``RSC_IHPSG13_CDLYX1_RM_IHPSG13_1P_512x32_c2_bm_bist``.

After
-----

Run ``gds-after`` streamed both levels of the Release 1.0 DEF files again with the new merge. Both
DEF files were unchanged, and both levels passed::

  gds-check: fpv_chain: PASS, 206 cells, 206 compared with 2 GDS files and the DEF, 0 differ from a source, 0 hold repeated shapes or instances
  gds-check: fpv_top: PASS, 280 cells, 280 compared with 5 GDS files and the DEF, 0 differ from a source, 0 hold repeated shapes or instances

=====================================  ===========  ===========
Shapes, flattened                      Release 1.0  New merge
=====================================  ===========  ===========
256 x 64 SRAM                          10,762,389   2,698,112
256 x 32 SRAM                          5,478,848    1,376,194
512 x 32 SRAM                          10,421,168   2,616,882
``fpv_chain`` inside the top           32,222,833   10,914,385
Whole ``fpv_top``                      180,180,381  58,810,005
=====================================  ===========  ===========

The SRAM counts now equal those of the kit's own files, and the partition's count inside the top
equals that of its own GDS. Of the shapes that the new merge drops, all but two are copies of a
shape that it keeps, and those two are the 512 x 32 versions, now in the renamed cells. No shape
was added. The partition's GDS is the same as Release 1.0's, cell by cell. ``make gds-check``
took 38 to 48 s for both levels and ``make gds-check-faults`` about 3 s.

Not checked
-----------

The check compares the top cell with the DEF only on real layouts. No bad input changes the
top cell against its DEF, so that comparison has been seen to pass but never to fail. The 256 x 32
SRAM now references the 256 x 64 file's copies of the shared cells, whose labels carry that file's
alignment. The chip must not merge the kit's 512 x 32 file again by cell name without the same
care (integration notes, section Hand-off). DRC, LVS and the strict antenna deck ran on the new
top GDS in the release run (record Release 1.0.1).
