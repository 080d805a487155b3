signoff-7: SIGNOFF PASS of both configurations with the kit's extra DRC rules
============================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
fec569c with an empty build folder, from 21:10 to 21:58 (47 min 47 s). It
rebuilt the frozen design from its RTL, applied the metal-only change to it,
built the hand-off views of the changed database, ran the project's checks of
both layouts and both sign-off configurations, and exited with 0. From this
commit on, neither configuration sets ``[decks] extra_rules``, so sign-off's
``drc`` check runs the kit's main rules, its extra rules and its density
rules on each filled GDS.

    SIGNOFF PASS ring_hough: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ring_hough-eco: 32 passed; not applicable: levels, record

``signoff-7/signoff_lines.txt`` holds the check lines of both runs as the two
parallel jobs printed them (the frozen run's lines come first; from the line
that names ``ring_hough-eco`` the two are interleaved).
``signoff-7/own_checks.txt`` and ``signoff-7/eco_checks.txt`` hold the
project's checks of the frozen and the changed layout.

DRC
---

============  =========================  =========================
Item          Frozen (2,339 s)           Changed (2,356 s)
============  =========================  =========================
gds/wires     pass, 0 shapes missing     pass, 0 shapes missing
gds/cells     pass, 0 cells differ       pass, 0 cells differ
deck          pass, 862 rules, density   pass, 862 rules, density
============  =========================  =========================

The deck item ran the kit's KLayout rules (main rules, extra front-end,
latch-up and back-end rules) and its density rules, and reported no marker on
either GDS, so ``drc_violations`` is 0 and no marker needed a cause or a fix.
The parts and their times are in run drc-2, which ran the same check on GDS
files of the same geometry. The SRAMs are black boxes, checked at their pins
and for spacing and shorts to their metal. DRC was the longest check of each
run: the next longest, lvs, took 689 and 714 s.

Figures
-------

``record`` wrote 20 figures of each configuration into ``runs/signoff.csv``;
the file came out equal to the one committed from signoff-6, so every
recorded figure repeats: setup +0.294 ns (frozen) and +0.211 ns (changed),
hold +0.048 and +0.054 ns, power 67.8 and 67.9 mW. The project's checks
repeat signoff-6's figures too: clock insertion 2.015 to 2.531 ns and 2.038
to 2.581 ns at the slow corner (skew 0.516 and 0.543 ns), static drop 1.39%
on VDD at 1.25 times the workload power, spare reach 88.5 and 149.8 um, scan
chains of 997 to 998 and 999 to 1000 flops, 0 shapes differing on the 7
front-end layers, and the decap share of the empty sites outside the SRAM
channels:

    frozen:   64935 decap cells fill 795322 um2 of 1325940 um2 empty (60.0 %)
    changed:  64935 decap cells fill 795322 um2 of 1315685 um2 empty (60.4 %)

Both layouts have the same decap cells. The frozen figure is read from the
database after the decap stage, before routing; the changed one from the
final changed database, whose empty area is smaller by the 10,255 um2 of the
1,766 cells that routing's antenna repair and the ECO stage added after the
decap stage.

The two runs shared the machine's 47 GB with a swap file added for the run;
memory was not recorded beyond the peak of 9.2 GB for one process.
