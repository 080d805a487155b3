release-6: release 1.4
======================

``signoff run signoff/NAME.toml --release --out ...`` on the build of run
signoff-11 (commit 19b9562), one run for each configuration, started after
that run had written its figures to ``runs/signoff.csv``. The frozen design's
and the derivative's ran side by side, and the changed design's after them;
no sign-off ran beside any of them.

.. code-block:: text

   SIGNOFF PASS ring_hough: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS ring_hough_compact: 31 passed; not applicable: lock, frozen, levels
   SIGNOFF PASS ring_hough-eco: 32 passed; not applicable: lock, levels

The record check compared each run with the figures of signoff-11, among
them the derivative's power of 54.49 mW. As in release-5, a release run of a
design of this size applies the kit's main DRC rules alone; the extra rules
were applied in signoff-11.
