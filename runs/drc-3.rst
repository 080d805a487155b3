drc-3: sign-off of the earlier derivative layout fails on the solid fill
========================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
ff04199 from 00:37, and was stopped at about 01:30 once the derivative's sign-off
had ended and its one failure was known; the released configurations' runs
had not ended and give no result here. The derivative's layout was that of
runs place-2 and route-2, with Metal2 and Metal3 filled whole.

    SIGNOFF FAIL ring_hough_compact (not signed off): 30 passed; failed: drc; not applicable: frozen, levels, record

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 2336 s
           fail rule/M2Fil.a1: 1129 of 'Min. Metal2:filler width = 1.00'
           fail rule/M2Fil.b: 975 of 'Min. Metal2:filler space = 0.42'
           fail rule/M3Fil.a1: 872 of 'Min. Metal3:filler width = 1.00'
           fail rule/M3Fil.b: 410 of 'Min. Metal3:filler space = 0.42'

These are rules of the kit's extra rule set, which the development checks of
the fill (the kit's main filler table and its density rules) had not run. The
3,386 marks all lie on the solid fill; the cause and the fix are in run
route-3, section Metal fill. Every other check of the derivative passed in
this run, on a layout that route-3 replaced.
