release-5: release 1.3
======================

``signoff run signoff/NAME.toml --release --out ...`` on the build of run
signoff-10 (commit f33c67c), one run for each configuration. The frozen
design's and the derivative's ran side by side. The changed design's first
release run failed its record check (setup 0.579 against 0.211 ns recorded,
cell area 936,464 against 906,913 um2), because it had been started before
that design's sign-off wrote its figures to ``runs/signoff.csv``; it was run
again after them:

.. code-block:: text

   SIGNOFF PASS ring_hough: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS ring_hough-eco: 32 passed; not applicable: lock, levels
   SIGNOFF PASS ring_hough_compact: 31 passed; not applicable: lock, frozen, levels

As in release-4, a release run of a design of this size applies the kit's
main DRC rules alone; the extra rules were applied in signoff-10.
