route-3: the compact derivative with its memory test controller beside the test pins
====================================================================================

The plan and the specification's region table put the memory test
controller in the south row's free west part, beside the test pins. In runs
place-2 and route-2 the placer had spread the controller's 38 registers from
x = 553 to 1,409 um and y = 363 to 1,293 um. From this run on, a placement
guide (``PLACEMENT_GUIDES`` in the derivative's settings, the procedures in
``flow/guides.tcl``) holds the cells named ``u_mbist.*`` in a box of 400 x
320 um over the core's lower left corner during global placement, and takes
the guide off before the placed database is written. The 38 registers end at
x = 340 to 398 um and y = 227 to 329 um, above the south pins of
``test_mode``, ``scan_out``, ``scan_en`` and ``bist_*`` at x = 398 to 427 um.
The released design has no guide, and its placed, routed and ECO databases
came out byte for byte the same as in run rebuild-1.

Clock tree
----------

With the controller held there, the tree built to the released skew target of
0.3 ns failed the clock check at the slow corner in every mode, with two guide
boxes. The tree builder's own figure lay about 0.4 ns under the skew of the
extracted tree, so the target was lowered in the derivative's settings:

==================  ===========  ==============  ========  ===================  ============  ===========
Guide box (um)      Skew target  Builder's skew  Skew      Insertion, slow      Setup, ECO    Hold, ECO
==================  ===========  ==============  ========  ===================  ============  ===========
none (route-2)      0.3 ns       316 ps          0.491 ns  2.04 to 2.53 ns      +0.330 ns     +0.064 ns
400 x 320           0.3 ns       310 ps          0.655 ns  1.950 to 2.606 ns    +0.230 ns     +0.061 ns
330 x 300           0.3 ns       306 ps          0.658 ns  1.852 to 2.510 ns    +0.325 ns     +0.064 ns
400 x 320           0.2 ns       170 ps          0.590 ns  2.001 to 2.591 ns    +0.377 ns     +0.069 ns
400 x 320           0.15 ns      113 ps          0.568 ns  2.058 to 2.627 ns    +0.236 ns     +0.064 ns
==================  ===========  ==============  ========  ===================  ============  ===========

Skew and insertion are the project's clock check over every register and
macro clock pin with the 5% derate (limits 0.6 and 3.0 ns); setup is at the
slow corner and hold at the fast one, after the ECO stage. The last row is
the layout that stands (``CTS_MAX_SKEW = 0.15``): its skew leaves 32 ps to the
limit, the least of the guided trees. The latest pin is a register of the
locus table's read data, and the earliest a spare flip-flop. Where the
extracted skew comes from, 0.45 ns above the builder's figure, was not traced.

Placement and global route
--------------------------

``make VARIANT=compact place global_route`` on the layout that stands, at four
threads (``route-3/worst_paths.txt``, written by ``make VARIANT=compact
worst-paths``; the congestion map is ``route-3/congestion.png``):

========================  ===========================================
Figure                    Value
========================  ===========================================
placed setup (ideal)      +0.806 ns slow, within 5% of 7.5 ns
placed utilization        66.8%
global route overflow     6 first route, 0 after repair
setup, global route       +0.646 ns slow (``rst_n`` into registers)
hold, global route        +0.060 ns fast (histogram SRAM write ports)
========================  ===========================================

The map shows crowding in the same places as place-2's, along the channels
of both rows and in the middle band; the south-west corner, where the guide
box lies, carries little.

Metal fill
----------

Sign-off of the earlier derivative layout, in the stopped run of commit
ff04199 (row drc-3), failed its drc check on the kit's filler rules for the
layers filled whole:

.. code-block:: text

   fail rule/M2Fil.a1: 1129 of 'Min. Metal2:filler width = 1.00'
   fail rule/M2Fil.b: 975 of 'Min. Metal2:filler space = 0.42'
   fail rule/M3Fil.a1: 872 of 'Min. Metal3:filler width = 1.00'
   fail rule/M3Fil.b: 410 of 'Min. Metal3:filler space = 0.42'

The marks that were read, a few of each rule, lay at steps of about 0.11 um
in the free area's edges and where the opening of the free area had regrown
two parts to within 0.11 um of each other. The solid fill now takes out a box
0.5 um larger than each mark of a filler width or space check and opens the
rest again, until nothing is marked; it stops the fill with an error if marks
remain after six rounds, which it did on a first version that took out the
marks' own polygons with rounded corners. The boxes first took the marks'
corners on the 1 nm database grid, which sign-off's DRC then marked as off
the kit's 5 nm drawing grid (run drc-4); from commit bc291d9 they are widened
to the 5 nm grid, and the generator stops with an error if a vertex of the
solid fill lies off it. The same grid check, applied to the pieces of the
routine before that correction, counts 2,537 off-grid vertices on Metal2, as
sign-off did. On this layout Metal2 needs two rounds (2,051 marks, then 26)
and the fill covers Metal2 26.1% and Metal3 23.0% of the die, besides the
wiring.

On the filled GDS of commit bc291d9 the kit's density rules, run alone
(``run_drc.py --density_only``), reported no violation, and KLayout's width
and space checks of 1.0 and 0.42 um and its 5 nm grid check on the Metal2
and Metal3 fill, run as a probe that is not part of the flow, marked nothing.
The kit's extra rules on this GDS are sign-off's, in run signoff-8.

The project's checks
--------------------

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
floorplan, outline and pins            65.0%, 1.300, 2,854,937 um2
scan chains                            8 chains of 1,000 or 999 flip-flops
spare reach                            181 groups, farthest cell 90.5 um
decap outside the 7 channels           60.1% of 691,915 um2 of empty sites
clock, every mode and corner           insertion <= 2.627 ns, skew <= 0.568 ns
typical slew at registers              116 ps
routing                                0 router and 0 antenna violations
ECO stage                              249 nets rerouted, +0.236 / +0.064 ns
=====================================  ==========================================

Sign-off of this layout is run signoff-8's.
