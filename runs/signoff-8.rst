signoff-8: SIGNOFF PASS of the frozen design, the changed design and the compact derivative
===========================================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
bc291d9 with an empty build folder, from 02:40 to 04:29 (1 h 49 min). It
rebuilt the frozen design from its RTL, applied the metal-only change to it, built the
hand-off views of the changed database, laid out the compact derivative from
the changed RTL and built its views, ran the project's checks of all three
layouts and the three sign-off configurations, and exited with 0. Make ran
the frozen design's and the derivative's sign-off side by side, and the
changed design's after them.

    SIGNOFF PASS ring_hough: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ring_hough-eco: 32 passed; not applicable: levels, record
    SIGNOFF PASS ring_hough_compact: 31 passed; not applicable: frozen, levels, record

``signoff-8/signoff_lines.txt`` holds the check lines of the three runs as
the parallel jobs printed them, and ``signoff-8/project_checks.txt`` the
project's checks of the three layouts with the command that ran each, in the
order of the log (the folder in each command, ``build/ring_hough``,
``build/ring_hough_eco`` or ``build/ring_hough_compact``, names the layout).

DRC
---

====================  =====================  =====================  =====================
Item                  Frozen (3,511 s)       Changed (3,169 s)      Compact (2,334 s)
====================  =====================  =====================  =====================
gds/wires             pass, 0 missing        pass, 0 missing        pass, 0 missing
gds/cells             pass, 0 differ         pass, 0 differ         pass, 0 differ
deck                  pass, 862 rules,       pass, 862 rules,       pass, 862 rules,
                      density                density                density
====================  =====================  =====================  =====================

The deck item ran the kit's KLayout rules (main rules, extra front-end,
latch-up and back-end rules) and its density rules on each filled GDS,
with no marker. The derivative's solid Metal2 and Metal3 fill passed the
filler width, space and grid rules that failed it in runs drc-3 and drc-4.
The SRAMs are black boxes, checked at their pins and for spacing and shorts
to their metal.

Figures
-------

``record`` wrote 20 figures of each configuration into ``runs/signoff.csv``.
The frozen and changed designs' figures came out equal to the rows committed
from signoff-7, so every recorded figure of releases 1.0 and 1.1 repeats; the
derivative's 20 rows are new.

=====================================  ============  ============  ============
Figure                                 Frozen        Changed       Compact
=====================================  ============  ============  ============
setup slack, slow                      +0.294 ns     +0.211 ns     +0.204 ns
hold slack                             +0.048 ns     +0.054 ns     +0.074 ns
power at the workload                  67.78 mW      67.89 mW      67.15 mW
sign-off static drop                   0.68%         0.68%         0.66%
sign-off clock skew                    0.406 ns      0.459 ns      0.568 ns
sign-off clock slew, typical           109.8 ps      119.4 ps      148.4 ps
cells synthesized                      38,584        38,605        38,605
standard-cell area                     906,913 um2   906,913 um2   917,072 um2
=====================================  ============  ============  ============

The derivative's typical clock slew is sign-off's at
``u_center.u_locus_table.read_data[37]``, the register that the project's
clock check finds latest; that check's largest typical slew on the same
database is 116 ps, at another register. The difference between the two was
not traced, and the derivative keeps 1.6 ps to the 150 ps limit.

The project's checks:

=====================================  =====================  =====================  =====================
Check                                  Frozen                 Changed                Compact
=====================================  =====================  =====================  =====================
floorplan, outline                     53.0%, 1.299           --                     65.0%, 1.300,
                                                                                     2,854,937 um2
scan chains                            997 to 998             999 to 1000            999 to 1000
clock insertion, slow                  2.015 to 2.531 ns      2.038 to 2.581 ns      2.058 to 2.627 ns
clock skew, slow                       0.516 ns               0.543 ns               0.568 ns
spare reach                            88.5 um                149.8 um               90.5 um
decap share                            60.0%                  60.4%                  60.1%
static drop at 1.25 x power            1.39% (VDD)            1.39% (VDD)            1.28% (VSS)
front-end layers against frozen        --                     0 shapes differ        --
scan shift, four-state, memory test    PASS                   PASS                   PASS
equivalence                            --                     EQUIVALENT             EQUIVALENT
=====================================  =====================  =====================  =====================

The memory had a swap file of 24 GB beside its 47 GB; memory was not
recorded.
