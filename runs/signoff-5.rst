signoff-5: SIGNOFF PASS of the frozen design
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
d04d55a, with an empty build folder. The flow rebuilt the design from its
RTL, the project's own checks and the netlist simulations passed, and
sign-off gave

    SIGNOFF PASS ring_hough: 31 passed; not applicable: frozen, levels, record

``frozen`` has nothing to compare in the frozen design's configuration,
``levels`` finds no hardened block inside it, and ``record`` wrote the run's
figures into ``runs/signoff.csv`` instead of comparing them. The command's
summary is in ``signoff-5/summary.txt``, the project's checks in
``signoff-5/project_checks.txt`` and the worst path of each class in every
mode and corner in ``signoff-5/margins.txt``. The make command exited with 0.

=================================================  =======================  ==============
Figure                                             Value                    Limit
=================================================  =======================  ==============
setup slack, func, slow corner                     +0.294 ns                >= 0
hold slack, fast corner                            +0.048 ns                >= 0
clock slew at registers, typical                   109.8 ps                 <= 150 ps
clock insertion, slow (project check)              2.015 to 2.531 ns        <= 3.0 ns
clock skew, slow / typical / fast (project check)  0.516 / 0.326 / 0.214    <= 0.6 ns
``clock_skew_ns`` (sign-off, registers only)       0.406 ns
workload power                                     67.8 mW
static drop, sign-off, at the workload power       0.68%                    <= 1.6%
static drop, project check, at 1.25 x power        1.39% VDD, 1.34% VSS     <= 2%
decap share outside the SRAM channels              60.0%                    >= 50%
farthest cell from a complete spare group          88.5 um                  <= 150 um
scan chains                                        8, 997 to 998 flops      within one flop
DRC markers, LVS                                   0, clean                 clean
faults of the project's checks caught              10 of 10
mutants, all / control                             27 of 30, 17 of 20       85%, 70%
coverage, lines and branches                       100%                     90%
cell area                                          906,913 um2
=================================================  =======================  ==============

The read-increment-write loops keep +0.355 ns of setup at the slow corner by
the project's extraction, against +0.241 ns on the database of signoff-2, so
the margin that the metal-only change taps is larger than before closure.
The thinnest hold slacks at the fast corner, +0.088 ns, are on scan data
from the ``scan_in`` pins and on ``cand_ready``.

Not run: the kit's DRC deck with its extra rules, which sign-off leaves out
for a design of this size; the SRAMs are black boxes in DRC and LVS.
