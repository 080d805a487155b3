drc-1: the kit's deck with its extra rules on the changed GDS
=============================================================

The kit's KLayout deck (``run_drc.py --mp=4``, with its extra rules) was run
outside ``make signoff`` on the filled GDS of the changed design, the build of
commit e76f38c (the same file as in runs signoff-6 and release-1).

The deck's main rule tables finished in about 80 minutes and report one rule:

    metal1_pin_Offgrid 2048

Of these, 1,024 lie in the cell ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and 1,024
are the same pin vertices counted again where the block places that cell (the
locus table). They are the kit's, as in route-1, and none lies in the block's
own wiring. The integration notes list them.

The extra rules (``sg13g2_maximal.drc``, deep mode, one process) started at
16:20 and had not finished at 19:02, after 2 h 42 min, when this record
was written, and the session's end stops it. Its result is therefore not
known: the extra rules are not checked, and a marker in the block's own wiring
that only they would find cannot be ruled out. A run of the extra rules on the
frozen GDS of the clock-1 database was stopped the same way after 1 h 40 min.
