signoff-11: release 1.4 signed off
==================================

A clean checkout of commit 19b9562, ``make -j2 signoff SIGNOFF_FLAGS=--record``
(23:48 to 01:14), with nothing else running beside it. The lock check is not
applicable in a checkout without the shared lock folder; ``signoff lock``
passed in the working tree.

.. code-block:: text

   SIGNOFF PASS ring_hough_compact: 30 passed; not applicable: lock, frozen, levels, record
   SIGNOFF PASS ring_hough: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS ring_hough-eco: 31 passed; not applicable: lock, levels, record

=================================  ==============  ==============  ==============
Figure                             frozen          changed         compact
=================================  ==============  ==============  ==============
setup, slow                        +0.595 ns       +0.579 ns       +0.387 ns
hold, fast                         +0.123 ns       +0.100 ns       +0.091 ns
setup, slow, floating fill         +0.550 ns       +0.477 ns       +0.023 ns
hold, fast, floating fill          +0.122 ns       +0.099 ns       +0.056 ns
sign-off skew                      0.330 ns        0.344 ns        0.330 ns
sign-off typical clock slew        59.7 ps         60.0 ps         59.9 ps
project's skew, slow               0.353 ns        0.361 ns        0.385 ns
project's insertion, slow          1.553-1.907 ns  1.570-1.931 ns  1.791-2.177 ns
project's typical slew             62.3 ps         62.3 ps         63.0 ps
power (workload)                   67.83 mW        67.91 mW        54.49 mW
sign-off drop                      0.69%           0.70%           0.56%
own drop at 1.25x                  1.28% VDD       1.28% VDD       0.97% VDD
spare reach                        88.9 um         146.1 um        89.3 um
cell area                          936,464 um2     936,464 um2     871,787 um2
DRC, main, extra and density       0               0               0
=================================  ==============  ==============  ==============

The fill figures are the project's fill timing check in functional mode; the
capture and shift modes keep over 16 ns of setup and the same hold. Every
project check passed on all three layouts: floorplan, scan, clock, spares,
decap, fill timing, netlist scan, four-state and memory-test simulations,
margins, equivalence, and for the changed layout the front-end comparison,
the loops, the spare checks and the proof of its netlist. The derivative's
goals passed: its power of 54.49 mW against at most 57.8 mW, and its die of
2,854,937 um2 against at most 2.87e6 um2.

The frozen block's ECO DEF and the changed block's DEF are those of release
1.3 byte for byte (run signoff-10), and so are their figures. The
derivative's ECO DEF is that of trial G' of run gate-1, byte for byte.
Against release 1.3 the derivative's power fell from 68.00 to 54.49 mW, its
cell area from 917,870 to 871,787 um2 and its synthesized cells from 38,605 to
29,590, its setup from +0.447 to +0.387 ns and with the fill from +0.268 to
+0.023 ns, while its hold rose from +0.061 to +0.091 ns and its skew fell
from 0.488 to 0.385 ns.

The derivative's power by group, from ``make VARIANT=compact
power-breakdown`` on this build, is in ``signoff-11/power_compact.txt``, and
the fill timing reports of the three layouts are beside it. The release runs
are release-6.
