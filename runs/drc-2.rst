drc-2: sign-off's DRC with the kit's extra rules on both GDS files
==================================================================

``signoff run --only drc``, each with its own output folder, ran side by side
for the frozen configuration (``signoff/ring_hough.toml``) and for the changed
one (``signoff/ring_hough_eco.toml``), as they stand in commit fec569c, with
the ``[decks] extra_rules = false`` line removed. The GDS files were the
filled layouts that the layout scripts of release 1.0 (commit e76f38c) build;
KLayout's layout comparison found them equal in geometry to those of runs
signoff-6 and release-1. Commit 6386f90 changed no shape of them (its rebuild
gave the same DEFs and GDS geometry).

    frozen:   PASS  drc          3 of 3 items passed, 2321 s
    changed:  PASS  drc          3 of 3 items passed, 2339 s

Items of each run:

===========  ====================================================================
Item         Result (both runs)
===========  ====================================================================
gds/wires    0 shapes of the database are missing from the GDS
gds/cells    0 cells differ between the GDS and the database
deck         ran 862 KLayout rules, density; no marker in its reports
===========  ====================================================================

``drc_violations`` is 0 in both. The deck ran in tiles over the 2,131 x
1,641 um die, in these parts (start and end times of the frozen run; the
changed run's were within 30 s of them):

============  ====================================================  ===========
Part          Rules                                                 Minutes
============  ====================================================  ===========
front, back,  the main rules                                        5 to 6 each
wells
density       the density rules, after fill                         13
extra0        extra front-end rules: 179 outputs (Activ, Cont,      35
              gate, well, implant, resistor, MIM, pad, seal and
              bipolar groups)
extra1 to 4   latch-up rules (LU)                                   8 to 19 each
extra5        extra back-end rules: 88 outputs (Metal1 to Metal5,   7
              their fill, TopMetal1 and TopMetal2 fill, vias,
              slots)
============  ====================================================  ===========

No marker was reported, so no marker needed a cause or a fix. The places that
the main deck could not hold (the wide TopMetal1 and Metal5 straps of the grid
under the slot rules, the TopMetal2 fill cell with its corridors under the fill
rules, the decap and spare rows under the latch-up rules) are all inside the
checked area; the SRAMs are black boxes, checked at their pins and for spacing
and shorts to their metal, not inside. Peak memory was 4.9 GB for each
sign-off process and about 25 GB for the machine with both runs and their
KLayout processes.

This run differs from drc-1, which ran the kit's ``run_drc.py`` in one deep
process outside sign-off and did not finish its extra rules: sign-off splits
the extra rules into six parts that run side by side.
