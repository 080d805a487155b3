place-2: placement and global route of the compact derivative
==============================================================

The derivative starts from the changed RTL, synthesized in its own build:
38,620 cells with 7,995 registers. With every flip-flop counted as its scan
twin, cells and macros cover 1,822,147 um2, and the floorplan sizes the core
for 65% at 1.3:1 in whole sites and rows. The die is 1,926.72 x 1,481.76 um
(2,854,937 um2), under the ceiling of 2.87e6 um2, and the floorplan check
reads 65.0% starting utilization and an aspect of 1.300. The histogram pairs
stand centered on the north edge with 55.7 um free at each end, the
accumulator pairs on the south edge 40 um clear of the east core edge, and the
replay pair in the middle band with its west edge 568 um and its bottom 437 um
over the core's corner, 100 um above the south row.

Placement, with the same steps as the released layout, reads at the slow corner
with an ideal clock, 5% OCV and 0.23 ns of uncertainty (``make VARIANT=compact
place``):

.. code-block:: text

   cells 44961 (scan flops 7995, other flops 0)
   cell area 834784 um2, macro area 1037388 um2, core 2803277 um2
   utilization 66.8 %
   worst setup slack 0.826 ns
   worst hold slack -0.704 ns
   slew, capacitance and fanout violations 3 0 0

The worst paths run inside the scatter, from a level register to the bank
entries (``place-2/worst_paths.txt``). The hold misses wait for the tree, and
the tree stage repairs the three slews.

Global route
------------

The first global route used the released layer adjustments and left 113
tracks of overflow, 73 after the repair rounds, all upright on Metal4 and
Metal2 and all in one row of gcells at y = 1,080 to 1,087 um, between x = 900
and 1,175 um. That row is the upper edge of the middle band, 50 um under the
inner histogram macros of the two middle pairs, where the band's Metal4 cut
of 0.15 begins and the rows have none. Wires climbing towards the north row's
middle gap and the registers under the inner macros turn there. Moving the
edge down moved the overflow with it, and more Metal2 in the band only drew
more wires onto it. With all of Metal4 in the band, as in the rows, the first
route left 1 and the repaired route 0.

=================================================  ===========  ========  ===============
Band adjustments (Metal2 / 3 / 4 / 5), row margin  First route  Repaired  Setup, repaired
=================================================  ===========  ========  ===============
0.65 / 0.5 / 0.15 / 0.15, 50 um (released)         113          73        +0.810 ns
0.65 / 0.5 / 0.15 / 0.15, 100 um                   111          107       +0.832 ns
0.5 / 0.5 / 0.15 / 0.15, 50 um                     417          365       +0.169 ns
0.5 / 0.5 / 0.15 / 0.15, 100 um                    576          509       +0.753 ns
0.65 / 0.5 / 0 / 0.15, 50 um                       1            0         +0.619 ns
=================================================  ===========  ========  ===============

These five ran on one clock-tree database. The tree was then rebuilt with
inverters allowed (run route-2), and on that tree the chosen adjustments give
1 and 0 tracks and +0.787 ns. The placement density was set from three
targets on the final settings, each taken through global route:

=========  ==============  ===========  ===========  ==============
Density    Placed setup    Utilization  Overflow     Setup, repaired
=========  ==============  ===========  ===========  ==============
0.56       +0.857 ns       66.8%        2, then 0    +0.510 ns
0.62       +0.826 ns       66.8%        1, then 0    +0.787 ns
0.70       +0.684 ns       66.3%        0, then 0    +0.757 ns
=========  ==============  ===========  ===========  ==============

All three route, and 0.62 keeps the most setup slack at global route. After
repair the worst setup path is an accumulator SRAM's read into its data
register in the A0/A1 channel (+0.787 ns slow), and the worst hold paths are
the write ports of the histogram and accumulator SRAMs (+0.058 ns fast, with
the SRAMs' 0.1 ns hold margin).

The congestion map of the final global route is ``place-2/congestion.png``,
drawn by ``make VARIANT=compact global_route``. Where the replay pair stands
was judged from it and from the usage of the route's grid around the openings
of the accumulator channels, read from the first route by a script of this run
that is not part of the flow:

===============================  ======  ======  ======  ======
Zone, mean usage of capacity     Metal2  Metal3  Metal4  Metal5
===============================  ======  ======  ======  ======
west end of A0/A1                49%     66%     52%     39%
gap between A0/A1 and A2/A3      60%     71%     58%     37%
east end of A2/A3                37%     41%     37%     32%
band between replay and A0/A1    50%     74%     18%     66%
middle gap of the north row      56%     57%     53%     37%
middle band as a whole           76%     78%     33%     51%
===============================  ======  ======  ======  ======

The openings of the accumulator channels carry less than the middle band
around them, and the 100 um band under the replay pair keeps Metal4 nearly
free for the climbs into A0/A1. The event record's path from the peak finder
to the axis stage runs east of the pair, clear of it.

========================  =================================
Figure                    Value
========================  =================================
commit                    48dbecb
die                       1,926.72 x 1,481.76 um
placed setup (ideal)      +0.826 ns, within 5% of 7.5 ns
global route overflow     1 first route, 0 repaired
setup, global route       +0.787 ns slow
hold, global route        +0.058 ns fast
========================  =================================

Not checked in this run: detailed routing and the clock check, which are
run route-2's.
