drc-4: sign-off of the derivative fails on off-grid fill
========================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
1bcdcfd from 01:35 to 02:36 and exited with 2. The frozen design and the
derivative (the layout of run route-3) were signed off side by side; make
stopped on the derivative's failure before the changed design's sign-off
began, so that configuration has no result here.

    SIGNOFF PASS ring_hough: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF FAIL ring_hough_compact (not signed off): 30 passed; failed: drc; not applicable: frozen, levels, record

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 2270 s
           fail rule/metal2_filler_Offgrid: 2537 of '3.1 metal2_filler_Offgrid: metal2_filler layer is Offgrid (All features are on a drawing grid of 5 nm)'
           fail rule/metal3_filler_Offgrid: 781 of '3.1 metal3_filler_Offgrid: metal3_filler layer is Offgrid (All features are on a drawing grid of 5 nm)'

The filler width and space rules that failed in run drc-3 passed. The 3,318
off-grid marks came from the boxes that the solid fill cuts out around those
rules' marks: a box took the mark's corners, on the 1 nm database grid, plus
0.5 um. From commit bc291d9 the boxes are widened to the 5 nm grid, and the
fill generator itself stops with an error if a vertex of the solid fill lies
off the grid. A probe of KLayout's ``ongrid``, width and space checks on the
Metal2 and Metal3 fill, not part of the flow, found 2,537 and 781 off-grid
vertices on this run's GDS, the same counts as sign-off, and none on the GDS
of the corrected fill.

The derivative's other figures in this run were the same as in run
signoff-8: setup +0.204 ns slow, hold +0.074 ns, power 67.15 mW, and the
project's checks of its layout all passed.
