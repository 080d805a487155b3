release-8: release 1.6
======================

``signoff run signoff/NAME.toml --release --out ...`` on the build of run
signoff-13 (commit 196d0b2), one run for each configuration, started after
that run had written its figures to ``runs/signoff.csv``. The frozen design's
and the speed grade's ran side by side, then the compact derivative's and the
changed design's; no sign-off ran beside any of them, and CI started in a
checkout of its own while the changed design's run was on its last checks.

.. code-block:: text

   SIGNOFF PASS ring_hough_fast: 31 passed; not applicable: lock, frozen, levels
   SIGNOFF PASS ring_hough: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS ring_hough_compact: 31 passed; not applicable: lock, frozen, levels
   SIGNOFF PASS ring_hough-eco: 32 passed; not applicable: lock, levels

The record check compared each run with the figures of signoff-13 (22 of 22
items each). As in release-7, a release run of a design of this size applies
the kit's main DRC rules alone ("the kit's extra rules were not run: this is a
release of over 10,000 cells"); the extra rules were applied in signoff-13.
