signoff-13: release 1.6 signed off
==================================

A clean checkout of commit 196d0b2, ``make -j2 signoff SIGNOFF_FLAGS=--record``
(21:33 to 23:25, 6,715 s), with nothing else running beside it. make ran the
compact derivative's and the speed grade's sign-offs side by side first, then
the frozen and the changed block's. The lock check is not applicable in a
checkout without the shared lock folder; ``signoff lock`` passed in the
working tree. An earlier checkout of commit ded1925 stopped after the first
pair: both failed the fault ``fail_bit_stuck``, whose expected message still
named the memory test's old length of 7,695 cycles (the netlist run's clean
test now ends after 7,696); commit 196d0b2 changes only that message.

.. code-block:: text

   SIGNOFF PASS ring_hough_compact: 30 passed; not applicable: lock, frozen, levels, record
   SIGNOFF PASS ring_hough_fast: 30 passed; not applicable: lock, frozen, levels, record
   SIGNOFF PASS ring_hough: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS ring_hough-eco: 31 passed; not applicable: lock, levels, record

=================================  ==============  ==============  ==============  ==============
Figure                             frozen          changed         compact         speed grade
=================================  ==============  ==============  ==============  ==============
period in ``func``                 7.5 ns          7.5 ns          7.5 ns          6.666 ns
setup, slow                        +0.582 ns       +0.570 ns       +0.398 ns       +0.249 ns
hold, fast                         +0.118 ns       +0.114 ns       +0.091 ns       +0.070 ns
setup, slow, floating fill         +0.539 ns       +0.476 ns       +0.023 ns       +0.088 ns
hold, fast, floating fill          +0.121 ns       +0.118 ns       +0.041 ns       +0.062 ns
sign-off skew                      0.352 ns        0.358 ns        0.325 ns        0.374 ns
sign-off typical clock slew        58.7 ps         59.4 ps         59.9 ps         60.6 ps
project's skew, slow               0.382 ns        0.376 ns        0.381 ns        0.430 ns
project's insertion, slow          1.547-1.929 ns  1.566-1.942 ns  1.791-2.173 ns  1.623-2.053 ns
project's typical slew             61.1 ps         61.7 ps         63.0 ps         65.1 ps
power (workload)                   67.86 mW        67.94 mW        54.50 mW        63.19 mW
sign-off drop                      0.69%           0.70%           0.56%           0.63%
own drop at 1.25x                  1.29% VDD       1.30% VDD       0.98% VDD       1.14% VDD
decap share                        60.0%           61.3%           60.0%           59.9%
spare reach                        88.9 um         146.1 um        89.3 um         90.5 um
cell area                          940,667 um2     940,667 um2     871,828 um2     942,673 um2
synthesized cells                  37,798          37,930          29,631          33,247
DRC, main, extra and density       0               0               0               0
=================================  ==============  ==============  ==============  ==============

The fill figures are the project's fill timing check, the worst over the
func, capture and shift modes (``signoff-13/fill_timing.txt``); the capture
and shift modes keep over 16 ns of setup. Every project check passed on all
four layouts: floorplan, scan, clock, spares, decap, fill timing, netlist
scan, four-state and memory-test simulations, margins, equivalence with the
repaired RTL, and for the changed layout the front-end comparison (7 layers,
0 shapes differ), the loops, the spare checks (62 groups used, every tap
within 155.9 um, the one listed) and the proof of its netlist.
``signoff-13/verdicts.txt`` holds every check's line.

The synthesized cells are those of the repaired RTL, which sign-off compares
with the final netlist; the layouts start from the synthesis of the RTL
before the repair, as in release 1.5, and take the repair's five cells in
their ECO stage (run request-1). The speed grade keeps its goals (63.19 mW
against at most 65.0 mW, a die of 2,854,937 um2, a center stage load of 1.00)
and the review's margins (hold +0.070 ns against +0.03 ns, skew 0.430 ns
against 0.543 ns).

Against release 1.5 (run signoff-12): the changed block's setup +0.579 to
+0.570 ns and hold +0.100 to +0.114 ns, with fill +0.477 to +0.476 ns; the
compact derivative's setup +0.387 to +0.398 ns, with fill +0.023 ns as
before; the speed grade's setup +0.249 ns as before and with fill +0.197 to
+0.088 ns, its project skew 0.418 to 0.430 ns. Power moved by 0.03 mW or
less. The release runs are release-8.
