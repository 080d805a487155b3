release-3: release 1.2
======================

``signoff run --release`` ran for the three configurations on the build of
run signoff-8 (a clean checkout of commit bc291d9, with the figures that
signoff-8 recorded in ``runs/signoff.csv``), each with its own ``--out``
folder, so that signoff-8's reports stayed as they were. The derivative's
run went from 03:28 to 03:47 and the frozen design's from 03:47 to 04:09,
each beside one of signoff-8's runs, and the changed design's from 04:29 to
04:51, after signoff-8 had ended.

    SIGNOFF PASS ring_hough_compact: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS ring_hough: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ring_hough-eco: 33 passed; not applicable: levels

``record`` passed 22 of 22 items in each, so every main figure lies within 2%
of its recorded value. The check lists are in ``release-3/``.

DRC in these runs:

============  =========================  =========================  =========================
Item          Frozen (1,324 s)           Changed (1,208 s)          Compact (1,050 s)
============  =========================  =========================  =========================
gds/wires     pass, 0 shapes missing     pass, 0 shapes missing     pass, 0 shapes missing
gds/cells     pass, 0 cells differ       pass, 0 cells differ       pass, 0 cells differ
deck          pass, 590 rules, density   pass, 590 rules, density   pass, 590 rules, density
============  =========================  =========================  =========================

A release of a design of over 10,000 cells leaves out the kit's extra rules,
and each run says so in a note ("the kit's extra rules were not run: this is
a release of over 10,000 cells"). The extra rules were applied to the same
three GDS files by ``make signoff`` in run signoff-8, with no marker. The
SRAMs are black boxes in DRC and LVS.

The derivative's release run lists six mutant survivors (the write term of
the locus and replay SRAM wrappers' read enables, the memory test's
fail-state decode, ``event_start`` in idle, ``hold_valid`` in the lanes' idle
and an axis-vote refill term), the sites that run bench-2 lists as open with
their reasons.

Release 1.2 is commit bc291d9: the frozen design and the changed design of
releases 1.0 and 1.1, with the same layout and figures, and the compact
derivative ``ring_hough_compact`` with its hand-off views (``make
VARIANT=compact views``), its abstract and timing models committed in
``views/compact/``.
