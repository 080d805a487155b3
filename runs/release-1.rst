release-1: release 1.0
======================

``signoff run --release`` ran for both configurations on the build of run
signoff-6 (commit e76f38c, with the figures that signoff-6 recorded in
``runs/signoff.csv``). A release runs every check, with nothing on the pending
list and the recorded figures compared.

    SIGNOFF PASS ring_hough: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ring_hough-eco: 33 passed; not applicable: levels

``record`` passed 22 of 22 items in each, so every main figure lies within 2%
of its recorded value. The check lists are in ``release-1/summary_frozen.txt``
and ``release-1/summary_eco.txt``. Release 1.0 is the changed design of commit
e76f38c, with the hand-off views that ``make views`` builds from it and the
abstract and timing models committed in ``views/``.

The first try of the changed design's release, started beside the frozen
one, was ended by the machine's memory limit (the kernel killed the sign-off
process, exit 137) while its DRC ran. It was run again alone, and passed.

As at every sign-off of a design of this size, DRC ran the kit's main deck
without its extra rules, and the SRAMs are black boxes in DRC and LVS.
