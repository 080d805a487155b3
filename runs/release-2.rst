release-2: release 1.1
======================

``signoff run --release`` ran for both configurations on the build of run
signoff-7 (a clean checkout of commit fec569c, with the figures that
signoff-7 recorded in ``runs/signoff.csv``). The two runs went side by side,
from 22:06 to 22:26, with a swap file on the machine against the memory limit
that stopped the first try of release-1.

    SIGNOFF PASS ring_hough: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ring_hough-eco: 33 passed; not applicable: levels

``record`` passed 22 of 22 items in each, so every main figure lies within 2%
of its recorded value. The check lists are in ``release-2/summary_frozen.txt``
and ``release-2/summary_eco.txt``; they hold the same checks and item counts
as release-1's.

DRC in these runs:

============  =========================  =========================
Item          Frozen (1,092 s)           Changed (1,122 s)
============  =========================  =========================
gds/wires     pass, 0 shapes missing     pass, 0 shapes missing
gds/cells     pass, 0 cells differ       pass, 0 cells differ
deck          pass, main and density     pass, main and density
============  =========================  =========================

A release of a design of over 10,000 cells leaves out the kit's extra rules,
and each run says so in a note ("the kit's extra rules were not run: this is
a release of over 10,000 cells"). The extra rules were applied to the same
two GDS files by ``make signoff`` in run signoff-7, with no marker. The SRAMs
are black boxes in DRC and LVS.

Release 1.1 is the changed design of commit fec569c, with the hand-off views
that ``make views`` builds from it and the abstract and timing models
committed in ``views/``. Its layout, netlists and views are those of release
1.0 (commit e76f38c); it adds the kit's extra DRC rules to every whole
sign-off run.
