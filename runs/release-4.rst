release-4: release 1.2.1
========================

``signoff run signoff/NAME.toml --release`` on the build of run signoff-9
(commit 711ba1b), one run for each configuration, side by side:

.. code-block:: text

   SIGNOFF PASS ring_hough: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS ring_hough-eco: 32 passed; not applicable: lock, levels
   SIGNOFF PASS ring_hough_compact: 31 passed; not applicable: lock, frozen, levels

As in release-3, a release run of a design of this size applies the kit's
main DRC rules alone; the extra rules were applied in signoff-9.
