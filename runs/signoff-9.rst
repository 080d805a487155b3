signoff-9: release 1.2.1 signed off
===================================

A clean checkout of commit 711ba1b, ``make -j2 signoff SIGNOFF_FLAGS=--record``
(07:12 to 08:48). The lock check is not applicable in a checkout without the
shared lock folder; ``signoff lock`` passed in the working tree (0 of 23
locked files changed).

.. code-block:: text

   SIGNOFF PASS ring_hough_compact: 30 passed; not applicable: lock, frozen, levels, record
   SIGNOFF PASS ring_hough: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS ring_hough-eco: 31 passed; not applicable: lock, levels, record

=============================  ==============  ==============  ==============
Figure                         frozen          changed         compact
=============================  ==============  ==============  ==============
setup, slow                    +0.294 ns       +0.211 ns       +0.447 ns
hold, fast                     +0.049 ns       +0.054 ns       +0.061 ns
sign-off skew                  0.406 ns        0.459 ns        0.460 ns
sign-off typical clock slew    109.8 ps        119.4 ps        61.9 ps
project's skew, slow           0.548 ns        0.576 ns        0.488 ns
project's insertion, slow      2.075-2.623 ns  2.099-2.675 ns  2.002-2.490 ns
project's typical slew         111.5 ps        119.2 ps        64.1 ps
power (workload)               67.78 mW        67.89 mW        68.00 mW
sign-off drop                  0.68%           0.68%           0.66%
own drop at 1.25x              1.28% VDD       1.28% VDD       1.21% VDD
DRC, main, extra and density   0               0               0
=============================  ==============  ==============  ==============

The project's clock check now extracts with the kit's cut resistance and reads
both transitions; its typical slew agrees with sign-off's to 0.2 ps on the
changed block and 2.2 ps on the derivative, whose worst pins differ by one
register of the same leaf group. The block's project skew figures are higher
than release 1.2's (0.543 ns) only because the check now has the cuts'
resistance; its layout is unchanged. The derivative's figures against the
limits: skew 0.488 ns (limit 0.6), slew 64.1 ps (limit 150), both with more
margin than the block. Every project check passed on all three layouts
(floorplan, scan, clock, spares 90.1 / 149.8 / 88.5 um, decap 60.0%,
netlist simulations, margins, equivalence and the faults planted in them).

After the sign-off, on the same build: ``make fill-timing`` for the changed
block and the derivative (``signoff-9/fill_timing_*.txt``, run fill-1),
``make power-breakdown`` (run power-1) and ``make VARIANT=compact
clock-trace`` (run clock-2). The release runs are release-4.
