signoff-10: release 1.3 signed off
==================================

A clean checkout of commit f33c67c, ``make -j2 signoff SIGNOFF_FLAGS=--record``
(19:20 to 20:24). The frozen design and the derivative signed off in that
run. The changed design's project checks all passed in it, but its sign-off
process was killed by the kernel for memory, because two release runs had
been started beside it; ``signoff run signoff/ring_hough_eco.toml --record``
and the drop check were then run alone on the same build (20:34 to 21:16).
The lock check is not applicable in a checkout without the shared lock
folder; ``signoff lock`` passed in the working tree.

.. code-block:: text

   SIGNOFF PASS ring_hough_compact: 30 passed; not applicable: lock, frozen, levels, record
   SIGNOFF PASS ring_hough: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS ring_hough-eco: 31 passed; not applicable: lock, levels, record

=================================  ==============  ==============  ==============
Figure                             frozen          changed         compact
=================================  ==============  ==============  ==============
setup, slow                        +0.595 ns       +0.579 ns       +0.447 ns
hold, fast                         +0.123 ns       +0.100 ns       +0.061 ns
setup, slow, floating fill         +0.550 ns       +0.477 ns       +0.268 ns
hold, fast, floating fill          +0.122 ns       +0.099 ns       +0.069 ns
sign-off skew                      0.330 ns        0.344 ns        0.460 ns
sign-off typical clock slew        59.7 ps         60.0 ps         61.9 ps
project's skew, slow               0.353 ns        0.361 ns        0.488 ns
project's insertion, slow          1.553-1.907 ns  1.570-1.931 ns  2.002-2.490 ns
project's typical slew             62.3 ps         62.3 ps         64.1 ps
power (workload)                   67.83 mW        67.91 mW        68.00 mW
sign-off drop                      0.69%           0.70%           0.66%
own drop at 1.25x                  1.28% VDD       1.28% VDD       1.21% VDD
spare reach                        88.9 um         146.1 um        90.1 um
cell area                          936,464 um2     936,464 um2     917,870 um2
DRC, main, extra and density       0               0               0
=================================  ==============  ==============  ==============

The fill figures are the project's fill timing check in functional mode; the
capture and shift modes keep +16.6 ns of setup and the same hold. Every
project check passed on all three layouts: floorplan, scan, clock, spares,
decap, fill timing, netlist scan, four-state and memory-test simulations,
margins, equivalence, and for the changed layout the front-end comparison
(7 layers, 0 shapes differ), the loops (0.924 ns at least), the spare checks
and the proof of its netlist.

Against release 1.2.1 (run signoff-9) the changed block's sign-off setup rose
from +0.211 to +0.579 ns and its hold from +0.054 to +0.100 ns, its setup with
floating fill from -0.292 to +0.477 ns, and the project's skew fell from
0.576 to 0.361 ns and the typical slew from 119.2 to 62.3 ps. The cell area
grew by about 3% (906,913 to 936,464 um2 on the frozen design), from the
stronger spare gates and the repair on the fill's parasitics. The derivative's
layout is that of release 1.2.1 (its ECO DEF is identical, byte for byte),
and so are its figures.

The fill timing reports of the three layouts are in ``signoff-10/``, with the
trace of run trace-1's path on the new frozen layout. The release runs are
release-5.
