signoff-12: release 1.5 signed off
==================================

A clean checkout of commit 068a666, ``make -j2 signoff SIGNOFF_FLAGS=--record``
(05:00 to 06:43, 6,192 s), with nothing else running beside it. make ran the
compact derivative's and the speed grade's sign-offs side by side first, then
the frozen and the changed block's. The lock check is not applicable in a
checkout without the shared lock folder; ``signoff lock`` passed in the
working tree.

.. code-block:: text

   SIGNOFF PASS ring_hough_compact: 30 passed; not applicable: lock, frozen, levels, record
   SIGNOFF PASS ring_hough_fast: 30 passed; not applicable: lock, frozen, levels, record
   SIGNOFF PASS ring_hough: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS ring_hough-eco: 31 passed; not applicable: lock, levels, record

=================================  ==============  ==============  ==============  ==============
Figure                             frozen          changed         compact         speed grade
=================================  ==============  ==============  ==============  ==============
period in ``func``                 7.5 ns          7.5 ns          7.5 ns          6.666 ns
setup, slow                        +0.595 ns       +0.579 ns       +0.387 ns       +0.249 ns
hold, fast                         +0.123 ns       +0.100 ns       +0.091 ns       +0.069 ns
setup, slow, floating fill         +0.550 ns       +0.477 ns       +0.023 ns       +0.197 ns
hold, fast, floating fill          +0.122 ns       +0.099 ns       +0.056 ns       +0.062 ns
sign-off skew                      0.330 ns        0.344 ns        0.330 ns        0.369 ns
sign-off typical clock slew        59.7 ps         60.0 ps         59.9 ps         60.6 ps
project's skew, slow               0.353 ns        0.361 ns        0.385 ns        0.418 ns
project's insertion, slow          1.553-1.907 ns  1.570-1.931 ns  1.791-2.177 ns  1.625-2.043 ns
project's typical slew             62.3 ps         62.3 ps         63.0 ps         65.1 ps
power (workload)                   67.83 mW        67.91 mW        54.49 mW        63.19 mW
sign-off drop                      0.69%           0.70%           0.56%           0.63%
own drop at 1.25x                  1.28% VDD       1.28% VDD       0.97% VDD       1.14% VDD
decap share                        60.0%           61.1%           60.0%           59.9%
spare reach                        88.9 um         146.1 um        89.3 um         90.5 um
cell area                          936,464 um2     936,464 um2     871,787 um2     942,633 um2
synthesized cells                  --              --              29,590          33,181
DRC, main, extra and density       0               0               0               0
=================================  ==============  ==============  ==============  ==============

The fill figures are the project's fill timing check in functional mode,
except the speed grade's hold with fill, which is its test modes' (+0.077 ns
in ``func``); the capture and shift modes keep over 16 ns of setup. Every
project check passed on all four layouts: floorplan, scan, clock, spares,
decap, fill timing, netlist scan, four-state and memory-test simulations,
margins, equivalence, and for the changed layout the front-end comparison,
the loops, the spare checks and the proof of its netlist.

The speed grade's goals passed: its power of 63.19 mW against at most
65.0 mW, its die of 2,854,937 um2 against at most 2.87e6 um2, and its center
stage load of 1.00 (16.0 cycles a hit) against at most 1.25. It also keeps
the review's margins, hold of +0.069 ns at sign-off against +0.03 ns and skew
of 0.418 ns against 0.543 ns. The bench gives it an event period of 3,612.82
cycles and 2,188.82 axis cycles, against the compact derivative's 3,611.55 and
2,185.55. Its layout is trial E1 of run route-4 byte for byte, and its
figures are those of route-4's sign-off groups.

The frozen block's ECO DEF, the changed block's DEF and the compact
derivative's ECO DEF are those of release 1.4 (run signoff-11) byte for byte,
and their figures in ``runs/signoff.csv`` are unchanged; this run added the
speed grade's rows.

The speed grade's power by group, from ``make VARIANT=fast power-breakdown`` on
this build (63.20 mW against sign-off's 63.19 mW), is in
``signoff-12/power_fast.txt``, and its fill timing report beside it.

==============  ==================  ==============
Group           compact, 133 MHz    speed grade
==============  ==================  ==============
macros          21.58 mW            24.27 mW
registers       17.09 mW            20.82 mW
clock network   11.55 mW            13.13 mW
==============  ==================  ==============

The macros and the clock network scale with the clock (x 1.125), and the
registers by more, with the speed grade's 506 added flip-flops. The release
runs are release-7.
