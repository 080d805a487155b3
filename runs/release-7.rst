release-7: release 1.5
======================

``signoff run signoff/NAME.toml --release --out ...`` on the build of run
signoff-12 (commit 068a666), one run for each configuration, started after
that run had written its figures to ``runs/signoff.csv``. The frozen design's
and the speed grade's ran side by side, then the compact derivative's and the
changed design's; no sign-off ran beside any of them.

.. code-block:: text

   SIGNOFF PASS ring_hough: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS ring_hough_fast: 31 passed; not applicable: lock, frozen, levels
   SIGNOFF PASS ring_hough_compact: 31 passed; not applicable: lock, frozen, levels
   SIGNOFF PASS ring_hough-eco: 32 passed; not applicable: lock, levels

The record check compared each run with the figures of signoff-12, among
them the speed grade's power of 63.19 mW and its setup of +0.249 ns at
6.666 ns (22 of 22 items). As in release-6, a release run of a design of this
size applies the kit's main DRC rules alone; the extra rules were applied in
signoff-12.
