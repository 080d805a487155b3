fill-2: the block closed with its metal fill
============================================

Release 1.2.1's changed block missed setup at the slow corner by 0.292 ns with
its fill extracted as floating metal (run fill-1), on a path that its repair
had built of minimum cells without seeing the fill (run trace-1). This run
lays the block out again with three changes and holds every layout to its
fill timing in ``make signoff``.

Repair with the fill
--------------------

The ECO stage no longer repairs on the bare routed database. The routed DEF
is streamed and filled as the hand-off GDS is, every fill piece is extracted
as a net of its own with the kit's layer and cut resistance, each piece's
couplings are reduced to the grounded share that floating metal passes on
(the method of run fill-1), and the repair reads those parasitics at the slow
and fast corners (``ECO_FILL_PARASITICS``). The fill of the final GDS differs
from that copy's only round the nets that the repair changed. On the first
trial layout (commit 1ecd67d, fill 0.43 um from the wires) the repair took
the frozen block to +0.532 ns without fill and +0.459 ns with it.

Square fill farther from the wires
----------------------------------

The block fills every metal layer with squares, 0.43 um from drawn shapes.
Square fill was made on the streamed GDS of that trial layout at wider
keep-outs, and each result was checked with the kit's density deck
(``run_drc.py --density_only``). The global minimum on Metal1 to Metal5 is
35%, and each 800 x 800 um window must hold 25%.

============================  ======  ======  ======  ======  =====================================
Keep-out (um)                 Metal2  Metal3  Metal4  Metal5  Deck
============================  ======  ======  ======  ======  =====================================
0.43 on all                   39.2%   40.5%   46.7%   47.6%   clean
0.8 on all                    35.8%   37.3%   43.1%   43.5%   M2Fil.h (2 windows), M3Fil.h (1)
1.0 on all                    34.7%   36.1%   41.4%   40.9%   M2.j, M2Fil.h (2), M3Fil.h (2)
1.3 on all                    33.4%   34.9%   39.2%   38.3%   M2.j, M3.j, M2Fil.h (3), M3Fil.h (2)
0.6 / 0.6 / 1.6 / 1.6         37.6%   38.7%   37.1%   36.6%   M4Fil.h
0.6 / 0.6 / 1.3 / 1.3, kept   37.6%   38.7%   39.1%   38.7%   clean (release 1.3's changed GDS)
============================  ======  ======  ======  ======  =====================================

The windows that fail lie where the macros, which take no fill on Metal1 to
Metal4, cover most of a window. The block keeps 0.6 um on Metal2 and Metal3
and 1.3 um on Metal4 and Metal5 (``FILL_SQUARE_KEEP_OUT``), the widest that
every rule allows in these runs. The derivative keeps its released fill.

=====================================  ==================  ==================
Changed block, slow corner             Release 1.2.1       Release 1.3
=====================================  ==================  ==================
square fill, Metal2 / 3 / 4 / 5 (um2)  821,584 / 744,218   751,650 / 673,682
                                       1,011,715 /         795,667 / 859,514
                                       1,064,156
coupling from signal nets to fill      20.14 pF            6.15 pF
wire capacitance, without / floating   499.4 / 551.4 pF    522.1 / 556.5 pF
setup without fill                     +0.164 ns           +0.563 ns
setup with floating fill               -0.292 ns           +0.477 ns
setup with grounded fill               -0.306 ns           +0.477 ns
=====================================  ==================  ==================

Part of the wire-to-fill capacitance is counted by the extractor as ground
capacitance of the wire, which the reduction can't reach, so the wire
capacitance still rises by 34 pF where the couplings are only 6 pF.

The fill check
--------------

``make check-fill-timing`` (the frozen block and the derivative) and ``make
eco-fill-timing`` (the changed block) run inside ``make signoff``. Each times
the functional, capture and shift modes at the slow and fast corners, each
mode and corner in a session of its own, and fails unless setup at the slow
corner and hold at both corners are at least zero with floating fill; the
grounded figure and the figure without fill stand beside each. It also fails
on a missing fill, report, mode, corner or figure and on a line it can't
read, and each sign-off configuration plants a fault that it must catch. On
the build of commit f33c67c:

.. code-block:: text

   build/ring_hough/fill_timing/fill_timing.txt: func slow setup: +0.550 ns with floating fill, grounded bound +0.550 ns, without fill +0.601 ns
   build/ring_hough/fill_timing/fill_timing.txt: func fast hold: +0.122 ns with floating fill, grounded bound +0.122 ns, without fill +0.124 ns
   build/ring_hough_eco/fill_timing/fill_timing.txt: func slow setup: +0.477 ns with floating fill, grounded bound +0.477 ns, without fill +0.563 ns
   build/ring_hough_eco/fill_timing/fill_timing.txt: func fast hold: +0.099 ns with floating fill, grounded bound +0.099 ns, without fill +0.104 ns
   fill timing check passed

The test modes keep +16.6 ns of setup at the slow corner and the hold figures
of functional mode. The path of run trace-1, from ``u_axis.event_ready`` to
``u_axis.record[285]``, now has +2.494 ns without fill and +2.339 ns with it:
``accept``'s NOR now drives a single inverter of twice the strength beside it,
which drives the fanout, where the NOR had driven four loads itself. The
flip-flop still drives the 622 um to the NOR.

The figures of the sign-off build, the derivative's among them, are in run
signoff-10. Sign-off's own extraction of a filled layout was not compared
with the project's.
