route-4: the speed grade laid out at 150 MHz
============================================

The speed grade's patched RTL (``fast/10-loop.patch`` and
``fast/20-scatter.patch``, commit 39bd1fc) was laid out with the compact
derivative's settings at the new period, and then with one change at a time,
each judged at the global route before it was routed in detail. Each trial
ran from synthesis to its stage with ``make VARIANT=fast eco fill-timing
fill-classes check-clock``, four threads (eight for routing), in a worktree of
its own. Trial E1's settings are those of commit 5fb37dd.

Placement
---------

With the patches the netlist grows from 36,535 to 39,999 cells (8,501 scan
flip-flops) and its cell area by 8%, to 67.1% of the core. Placed with an
ideal clock (``route-4/classes_placed.txt``) the loop, take and argmax classes
keep +0.96 ns or more, the worst path is an axis vote queue at +0.453 ns, the
SRAM read +0.464 ns and ``cand_ready`` +0.533 ns. These three are under the
+0.8 ns that the plan asks of a trial, but they lose less than the long paths
from placement to the filled layout: the read registers stand beside their
consumers, and the read gains from the tree (below).

Trials
------

===  ===========================================  ========  ==========  ===========  ========  ===========
Run  Change over the one before                   Tree      Route       Repaired     Overflow  Filled
===  ===========================================  ========  ==========  ===========  ========  ===========
B0   compact settings at 150 MHz                  -0.241    -1.126      +0.100       5         --
B1   B0, read port clocks one buffer up           -0.280    -1.089      +0.213       2         --
C0   B0, band Metal2 0.6 and Metal3 0.45          -0.241    -0.973      -0.072       9         --
C1   B1, band Metal2 0.6 and Metal3 0.45          -0.280    -1.080      +0.168       3         --
D1   B1, locus table gap 50 um                    -0.062    -0.299      +0.207       24        --
D2   B1, placement density 0.58                   -0.020    -0.101      -0.053       9         --
E1   B1, rows' Metal3 0.2 and Metal5 0.05         -0.280    -0.943      +0.150       0         +0.197
E2   B1, row margin 80 um                         -0.280    -1.341      +0.191       9         --
===  ===========================================  ========  ==========  ===========  ========  ===========

The tree column is the tree stage's slack at the slow corner on placement
estimates, the route column that of the first global route before repair,
and repaired the global route's after repair. Overflow is that of the last
global route, over the adjusted capacity; a trial with any stops there.

Every overflow of B0 to E2 lay in one spot, x = 885 to 907 um and y = 1,087
to 1,137 um, on Metal3 and Metal5 (horizontal), just below the north row and
40 to 60 um west of its middle gap. The congestion report names the
histogram banks' take words, read and last words and clamp selects, the
scatter's bank ops and clock nets there: the wires of histogram banks 2 and
3, whose logic now spans the channel and the band below the row, leave the
gap and turn west. The spot lies within 50 um of the row, where the rows'
adjustments apply. A wider gap to the locus table (D1) and a lower placement
density (D2) moved cells, not wires, and overflowed more. The band's own
adjustments (C0, C1) do not reach the spot, and a wider row margin (E2) drew
more wires under the row. E1 gives the rows and their margins more of
Metal3 and Metal5, which the macros block in the rows themselves, and routed
with no overflow.

Read clocks
-----------

Every macro's clock pins hang on a leaf buffer of their own. In B1 and after,
the tree stage moves each read port clock (``A_CLK``) to its leaf's input net,
one buffer (0.14 to 0.19 ns) earlier (``CTS_MACRO_CLOCKS_UP``); 13 of the 15
pins moved, the two others sharing a leaf with other sinks. On the tree
stage's estimates the SRAM read class went from +0.251 to +0.506 ns on the
unpatched RTL. The macros' read-port inputs kept 0.97 ns or more with fill in
measure-2, and their memory test pins have clocks of their own.

E1, routed and filled
---------------------

::

    router violations 0
    routed slow: setup -0.382 ns (tns -1.438), hold 0.243 ns (tns 0.000)
    eco slow: setup 0.229 ns (tns 0.000), hold 0.250 ns (tns 0.000)
    eco fast: setup 1.619 ns (tns 0.000), hold 0.062 ns (tns 0.000)
    corner slow floating fill: setup 0.197 ns (tns 0.000), hold 0.252 ns (tns 0.000), wire capacitance 544.37 pF
    func/slow: 8736 clock pins (54 of macros), insertion 1.625 to 2.043 ns, skew 0.418 ns

With its fill floating the worst path is the peak threshold (a configuration
register) to histogram bank 6's ``take_over`` register, +0.197 ns. By class
(``route-4/classes_filled_e1.txt``):

===================  ==========  ===========
Class                measure-2   E1
===================  ==========  ===========
take                 -0.325      +0.197
loop registers       -0.319      +0.467
SRAM read            +0.135      +0.237
gate enables         +0.137      +0.562
scatter              +0.265      +0.418
``cand_ready``       +0.402      +0.344
memory test pins     +0.329      +0.396
loop write pins      +0.386      +0.717
argmax               +0.449      +1.508
===================  ==========  ===========

The earliest clock pin is now histogram bank 7's read clock and the latest
bank 3's memory test clock, 0.418 ns apart at the slow corner, inside the
0.543 ns kept. Hold keeps +0.062 ns at the fast corner with the fill floating
in the test modes and +0.077 ns in ``func``.

Sign-off's parasitics, slack, clocks, electrical and power groups ran on E1's
build (``signoff run signoff/ring_hough_fast.toml --only
parasitics,slack,clocks,electrical,power``, its own output folder), all
passing::

    figures: power_mw=63.191 period_ns=6.666 setup_slack_ns=0.2491 hold_slack_ns=0.068921

Its own clock skew over the registers is 0.369 ns and its typical clock slew
60.6 ps.
