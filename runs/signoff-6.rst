signoff-6: SIGNOFF PASS of the frozen design and of the changed design
======================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
e76f38c with an empty build folder. It rebuilt the frozen design from its
RTL, applied the metal-only change to it, built the hand-off views of the
changed database, ran the project's checks of both layouts and both sign-off
configurations, and exited with 0.

    SIGNOFF PASS ring_hough: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ring_hough-eco: 32 passed; not applicable: levels, record

The check lists are in ``signoff-6/summary_frozen.txt`` and
``signoff-6/summary_eco.txt``, and the changed layout's own checks in
``signoff-6/eco_checks.txt``. ``record`` wrote both configurations' figures
into ``runs/signoff.csv``. The frozen design's figures equal those of
signoff-5, since the flow repeats exactly.

========================================  =====================  =====================
Figure                                    Frozen                 Changed
========================================  =====================  =====================
setup slack, slow corner                  +0.294 ns              +0.211 ns
hold slack, fast corner                   +0.048 ns              +0.054 ns
clock slew at registers, typical          109.8 ps               119.4 ps
clock insertion, slow (project check)     2.015 to 2.531 ns      2.038 to 2.581 ns
clock skew, slow (project check)          0.516 ns               0.543 ns
``clock_skew_ns`` (sign-off)              0.406 ns               0.459 ns
workload power                            67.8 mW                67.9 mW
static drop at 1.25 x power (project)     1.39% VDD, 1.34% VSS   1.39% VDD, 1.34% VSS
cells added, moved, removed               --                     0, 0, 0
nets rerouted                             --                     695
front-end layers against the frozen GDS   --                     7 layers, 0 differ
complete unused spare group, farthest     88.5 um                149.8 um
unused spare of each kind, farthest       --                     146.2 um
scan chains                               997 to 998 flops       999 to 1000 flops
DRC markers, LVS                          0, clean               0, clean
faults caught                             10 of 10               1 of 1
========================================  =====================  =====================

The changed design's sign-off also passed ``frozen`` (ports, pins, pin order,
outline, placement and base layers held against the frozen database),
``equiv`` against the resynthesized patched RTL, ``rebuilt`` (the committed
abstract and timing models equal those just built from the changed
database) and its goals of no cell added, moved or removed. The equivalence
checker proved the changed netlist equal to the patched RTL, the scan shift,
four-state and memory-test simulations passed on the changed netlist, and
every read-increment-write loop kept positive slack, losing 0.028 to 0.260 ns
to the taps (``eco_checks.txt``).

Not run here: the kit's DRC deck with its extra rules, which sign-off leaves
out for a design of this size (run separately, drc-1). The SRAMs are black
boxes in DRC and LVS.
