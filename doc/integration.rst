Integration
===========

The chip carries two ring Hough engines, one for each mirror half. Each takes
hits from the hit concentrator on its west edge and delivers ring candidates
to the ring fitter on its east edge, and everything runs on the core clock
``clk``. The ports, word formats and registers are given in the interface
document. This document gives what the chip must provide around the block.

Outline and pins
----------------

The block is a rectangle of 2,131.20 x 1,640.52 um, 1.3:1 wide east-west,
fixed at RTL freeze. Signals use Metal1 to Metal5 and the power grid Metal5
and TopMetal1. TopMetal2 belongs to the chip. The block draws nothing on it
but metal fill, which is needed for the TopMetal2 density rule (25% at least)
and sits in a fill cell of its own, ``ring_hough_fill_TopMetal2``, placed once
at the block's origin, so that the chip can remove it or replace it with its
own fill. The fill keeps out of a corridor over each feed position of section
Supply taps, 40 um wide and of the block's full height, centred on the feed
position. A corridor holds one strap of each rail up to 12.5 um wide side by
side at 5 um spacing (the kit's spacing for TopMetal2 lines wider than 5 um
over a parallel run of 50 um), and leaves 5 um from the straps to the fill on
either side, which also covers the 3 um fill-to-metal spacing. With the
corridors kept free, the block's TopMetal2 fill covers 33.2% of its area.

=====  ============================================  =====  =====================================  ======
Edge   Pins                                          Count  Position                               Layer
=====  ============================================  =====  =====================================  ======
north  ``clk``, ``rst_n``                            2      middle of the edge, x = 1,077.12 and   Metal2
                                                            1,079.52 um
west   ``hit_valid``, ``hit_data``, ``hit_ready``    34     y = 876.12 to 959.28 um, by the        Metal3
                                                            intake
east   ``cand_valid``, ``cand_data``,                66     y = 367.08 to 530.88 um, by the        Metal3
       ``cand_ready``                                       output
south  ``test_mode``, ``scan_en``, ``scan_in``,      21     west end (x = 13.92 to 215.52 um),     Metal2
       ``scan_out``, ``bist_start``,                        and the gaps of the south macro row
       ``bist_done``, ``bist_fail``                         (x = 642.72 to 1,413.12 um)
=====  ============================================  =====  =====================================  ======

Every signal port is registered next to its pins. The hit stream leaves
2.8 ns to the adjacent concentrator in both directions, and the candidate
stream 4.0 ns to the fitter across the die, counted from the mean clock
arrival at the registers. The drivers and loads that the block is timed with
are given with the port budgets in the specification, section Timing budgets.

Supply taps
-----------

Each rail is fed at exactly five points, where the chip's TopMetal2 straps
cross the block's north and south edges. The points lie at x = (2i + 1) W / 10
from the west edge, for i = 0 to 4, where W is the block's width. With W =
2,131.20 um they lie at x = 213.12, 639.36, 1,065.60, 1,491.84 and 1,918.08
um, 426.24 um apart.

=====  ====================================
Edge   West to east
=====  ====================================
north  VDD, VSS, VDD, VSS, VDD
south  VSS, VDD, VSS, VDD, VSS
=====  ====================================

The block's static drop is at most 2% per rail at 1.25 times the power of its
overlap workload, counted from these feed points. The chip's own drop up to
the feed points adds to it and is held within the chip's share.

Clock
-----

The insertion delay from the ``clk`` pin to every clock pin of a register or
a macro is at most 3.0 ns, and the skew among them at most 0.6 ns, at every
corner. Both engines and the concentrator are built to these figures, so that
the top balances them without delay cells. From release 1.3 the block's
tree is built anew. In run signoff-13 (release 1.6) the insertion delay of
the hand-off database is 1.566 to 1.942 ns at the slow corner (skew
0.376 ns), 0.988 to 1.240 ns at the typical (0.252 ns) and 0.663 to 0.861 ns
at the fast corner (0.198 ns), over every register and macro clock pin, on the extracted wires
with the kit's cut resistance and with the 5% derate on every arrival, in
each of the func, capture and shift modes. These are the figures that the
chip can rely on, and they lie about 0.6 ns earlier at the slow corner than
release 1.2.1's (2.099 to 2.675 ns), so the chip's tree must take them from
the models of release 1.3 or later. The largest typical slew at a register is
61.7 ps by the project's check.

Reset
-----

``rst_n`` is asserted low asynchronously and may fall at any time. Its release
is synchronized, so the block leaves reset on the second rising edge of
``clk`` after ``rst_n`` rises, and the clock must run for it. A clear sweep of
256 cycles follows, and only then does ``hit_ready`` rise, on the 263rd rising
edge of ``clk`` after ``rst_n`` rises (the 264th on the speed grade). The concentrator
may hold a word valid throughout, and the word is taken once ``hit_ready``
rises.

A reset of the block alone loses the events in flight, and no word of them is
delivered after it. If the fitter has taken some words of an event but not its
last, that last word never comes, so the fitter must drop the unfinished event
when words with the ``partial`` flag arrive. The concentrator need not be
reset with the block. The block processes the first event after a reset as it
comes, flags its words ``partial``, and numbers events from 0 again.

Configuration after reset
-------------------------

Reset returns every register to its reset value and clears the table-valid
bit. The table must then be loaded in full before TABLE_VALID is sent, in this
order:

1. For each of the 256 table addresses, four LOCUS_DATA words with index 0 to
   3 and a LOCUS_WRITE word with the address as index, 1,280 words in all.
2. A TABLE_VALID word with data bit 0 set.
3. PEAK_THRESHOLD, RADIUS_WINDOW, LENGTH_BASE and the 64 AXIS_TABLE entries,
   where their reset values don't serve.

Settings sent between two events govern the next event, and those sent in
mid-event govern the event after it. They may therefore be sent before the
table as well. Hits sent before TABLE_VALID are accepted and counted and cast
no center vote, but they vote in the axis stage like the event's other first
256 hits, and their events carry the ``no_table`` flag. Part of the table can
be reloaded while it is valid, and each hit votes with the table as the stream
order gives it.

Test
----

The test pins select three modes. In the test modes the clock runs at 25 MHz.

=========  ===============  ===========  ======================================
Mode       ``test_mode``    ``scan_en``  Use
=========  ===============  ===========  ======================================
func       0                0            operation and memory test
capture    1                0            scan capture, with reset from the pin
shift      1                1            scan shift
=========  ===============  ===========  ======================================

Every flip-flop of the block is on one of eight scan chains, from
``scan_in[i]`` to ``scan_out[i]``, whose lengths differ by one flip-flop at
most (999 or 1000 flip-flops in the hand-off database). In ``test_mode`` the reset
synchronizer is bypassed and the flip-flops take ``rst_n`` directly, so
``rst_n`` must be held high during shift. The SRAMs are not on the chains, but
the memory test's fail map is.

Memory test runs in functional mode on the core clock. The chip raises
``bist_start``, which is synchronized inside, and holds it high until the test
has ended. On the request ``hit_ready`` falls and no new event starts on the
candidate stream; configuration words taken before ``hit_ready`` falls take
effect. If the fitter has taken some words of an event but not its
last, the test waits until it has, so the fitter must keep taking words for
the test to begin. The events in flight are then discarded and the March C-
test runs on all 15 SRAMs. With an idle hit port, ``bist_done`` rises on the
7,696th rising edge of ``clk`` after ``bist_start`` rises (58 us; interface
document, section Memory test; run edges-1). ``bist_done`` is low
from the request until the test ends, and then ``bist_fail`` gives the
result. Both hold until the next test or reset. The clear sweep follows,
events are numbered from 0 again and the next event is flagged ``partial``.
Memory test overwrites the table and clears the table-valid bit, so the table
must be loaded again and TABLE_VALID sent, as after reset.

From release 1.6 the hand-off database, the compact derivative and the speed
grade keep every configuration word that the hit port took before
``hit_ready`` fell. Release 1.5 and earlier flushed a word taken on the edge
after the request, or one waiting behind a LOCUS_WRITE, so a chip that
carries them must send its settings again after each memory test. The repair
was added to each layout after routing, with five cells beside the control
unit (``repair/``); pins and outline are those of release 1.5, and
the views are written anew from the repaired databases.

Candidate word bit 63
---------------------

The hand-off database carries the metal-only change made after freeze, which
drives bit 63 of every candidate word with the event's saturation flag, as the
interface document specifies. The flag is set in every word of an event,
the empty word included, when any vote of the event in either stage was lost
to a counter at 255. The change was built from spare cells on the frozen
layout: no cell was added, moved or removed, every front-end layer is equal to
the frozen one, and the ports, pins and outline are unchanged.

Kit layouts
-----------

The GDS merges the kit's own layouts of the standard cells and of the four
SRAM types unchanged.

The hand-off GDS (the filled layout of the changed database) and the frozen
one were checked by sign-off's DRC against the kit's KLayout rules: its main
rules, its extra rules (extra front-end and latch-up rules, back-end rules on
Metal1 to Metal5, their vias and slots, and fill rules on every metal up to
TopMetal2) and its density rules, 862 rules in all, with
no marker on either, in run signoff-7 (release 1.1, commit fec569c) and
before it in run drc-2. Sign-off's DRC takes the SRAMs as black boxes: it
checks their pins and the spacing of the block's metal to theirs, not their
insides. The release run release-2 applied the main and density rules.

Run alone on the whole filled GDS of run route-1, without its extra rules,
the kit's deck reports 2,048 ``metal1_pin_Offgrid`` markers, and all of them
lie inside the kit's ``RM_IHPSG13_1P_256x64_c2_bm_bist`` layout (the locus
table): 1,024 Metal1 pin vertices off the 5 nm grid, each counted once in the
cell and once where the block places it. They belong to the kit's layout, and
no wiring of the block touches them. The chip's own DRC run will show them
wherever this SRAM is used. The same deck's main rules on the filled GDS of
the hand-off database (run drc-1) report these 2,048 markers and no other.

Hand-off views
--------------

``make views`` writes the hand-off views of the database after the
metal-only change into ``build/ring_hough/views/``. The abstract and the timing models are also committed in
``views/`` (``make update-views`` copies them there), and sign-off holds the
committed files equal to the built ones.

=========  ==========================  ==========================================
View       File                        Use at the chip
=========  ==========================  ==========================================
GDS        ``ring_hough.gds``          merged into the chip's layout
LEF        ``ring_hough.lef``          floorplan, placement and routing
Liberty    ``ring_hough_CORNER.lib``   timing at each corner
netlist    ``ring_hough.v``            LVS, netlist simulation and flat timing
SPEF       ``ring_hough_RC.spef``      flat timing, with the netlist
SDC        ``ring_hough_MODE.sdc``     timing of the block in each of its modes
=========  ==========================  ==========================================

The GDS is the filled layout with the standard cell and SRAM layouts merged.
The netlist is the gate-level Verilog of the same database, with scan chains,
spare cells, decap and fill cells, and without supply pins. The SPEF files
(``slow``, ``typ`` and ``fast``) come from one extraction of the routed wires
at the rules' nominal values, as in the ECO stage, with the capacitance scaled
by 1.12, 1.0 and 0.88. From release 1.2.1 the extraction has the kit's cut
resistance (20 ohm a Via1 to Via4 cut). The SPEF leaves out the metal fill,
which stands only in the GDS, and couplings to it.

The hand-off timing is therefore also checked with the fill, as part of
``make signoff`` (``make eco-fill-timing``). The fill pieces of the GDS are
added to the routed database and extracted as floating metal, each piece's
couplings to the signal wires reduced to the grounded share that it passes on
while its other neighbours are quiet, and once more as one grounded net,
which bounds the effect from above. With the floating fill, the slack of
setup at the slow corner and of hold at the slow and fast corners must not be
negative in any of the func, capture and shift modes. The hand-off layout
passes this check. The block's routed repair was made on such parasitics,
and its square fill keeps 0.6 um (Metal2, Metal3) and 1.3 um (Metal4,
Metal5) from the wires. In run signoff-13 the fill leaves the changed block
+0.476 ns of setup at the slow corner (+0.565 ns without fill) and +0.118 ns
of hold at the fast corner in the project's extraction, functional mode (run
fill-2 gives the method and the 34 pF, 7%, of wire capacitance that the fill
added to release 1.3's layout). The chip should still
leave that difference when it times the block on the SPEF, which has no
fill.

The SDC files are the committed constraints of the func, capture and shift
modes. They are copied rather than written from a timing session, because
their port delays count from the mean clock arrival at the registers, which
the sign-off procedures that they source find again on the database and
corner they are read with. A written copy would fix one reference register
and drop the reason given for each exception.

The abstract is a block of 2,131.20 x 1,640.52 um. Its signal pins lie on the
edges and layers given in section Outline and pins, and its supply pins are
the 6 x 10 um rectangles on TopMetal1 at the feed points of section Supply
taps. Metal1 to Metal5 and TopMetal1 are obstructed over the whole block.
TopMetal2 is obstructed everywhere but in the corridors that the fill keeps
free (section Outline and pins), where the chip's straps reach the supply
pins. The obstruction stands for the fill, so it holds as well if the chip
replaces the fill cell with fill of its own outside the corridors. The build
of the abstract fails if a TopMetal2 shape of the GDS lies outside this
obstruction.

Each timing model is the block as one Liberty cell at one corner, extracted
from the routed block with that corner's SPEF, in functional mode. It is
written from a copy of the functional constraints without the clock port's
driving cell, which would otherwise count into every arc, and in a session
of its own with only that corner's Liberty of cells and SRAMs loaded, because
with several corners loaded the fast model takes the slow corner's
clock-to-output.

==============================  =================  =================  ====================
Model                           Cells              SRAMs              Clock tree path (ns)
==============================  =================  =================  ====================
``ring_hough_slow_1p08V_125C``  slow_1p08V_125C    slow_1p08V_125C    1.41 to 1.77
``ring_hough_typ_1p20V_25C``    typ_1p20V_25C      typ_1p20V_25C      0.90 to 1.14
``ring_hough_fast_1p32V_m40C``  fast_1p32V_m40C    fast_1p32V_m55C    0.61 to 0.80
==============================  =================  =================  ====================

The kit has no SRAM view at -40 C, so the fast model takes the SRAMs' view at
-55 C. The clock tree path runs from ``clk`` to every register and macro clock
pin at zero input slew, on the extracted wires without the derate, and the
figures above are those of the models of release 1.6 (commit 196d0b2),
which run signoff-13 rebuilt from the changed database and compared with the
committed ones. They are smaller than those of section
Clock, which include the derate and the clock port's driver.

A model holds the setup and hold of every input against the rising edge of
``clk``, the clock-to-output of every output, the clock tree path, the minimum
period and pulse width of ``clk``, the pin capacitances and the transition and
load limits. The minimum period stands for the paths inside the block, the
SRAM read paths among them, which the block's own sign-off closes with the
kit's SRAM Liberty as it is. It is 7.32 ns in the slow model and includes
the setup uncertainty of 0.23 ns. A model leaves out:

- the test modes, since ``test_mode`` and ``scan_en`` are held at 0 and have
  no arcs, so scan timing at the chip needs the netlist, the SPEF and the
  capture and shift constraints
- the bound of 3.75 ns on ``rst_n`` and ``bist_start``, which carry only the
  setup or recovery arc of their synchronizer's first flip-flop and no hold
  arc
- the 5% derate in the clock-to-output delays and the clock tree path, which
  are the corner's nominal delays (the setup and hold values include it)
- clock uncertainty in the port arcs, and crosstalk, which are the chip's to
  add (no crosstalk analysis was run)
- power and leakage

The cell's area attribute in every model is the die's area, 3,496,276 um2
(from release 1.2.1; before, it was the area of the instances).

The memory test and scan shift simulations run on the final netlist and are
part of the hand-off.

Compact derivative
------------------

``ring_hough_compact`` is the block laid out anew for the chip's next
revision, which gives each engine a smaller slot. Its function is that of the
hand-off database: the frozen RTL with the saturation-flag change of section
Candidate word bit 63 applied to the RTL (``make eco-rtl``), so bit 63 carries
the flag without a metal-only change. Ports, pin edges and layers, the clock,
the three modes, the constraints and every target of the specification are
those of the block. The derivative is built by ``make VARIANT=compact``
targets in ``build/ring_hough_compact/`` and signed off by its own
configuration, ``signoff/ring_hough_compact.toml``.

The outline is 1,926.72 x 1,481.76 um (2.855 mm2, 18% less than the block's
3.496 mm2), sized in the specification, section Floorplan, for 65%
starting utilization at 1.3:1. The histogram pairs stand on the north edge,
the accumulator pairs on the south edge 40 um clear of the east core edge,
and the replay pair in the south half of the middle band.

=====  ==============================  =====  ==================================  ======
Edge   Pins                            Count  Position                            Layer
=====  ==============================  =====  ==================================  ======
north  ``clk``, ``rst_n``              2      x = 976.32 and 978.72 um, in the    Metal2
                                              north row's middle gap
west   ``hit_valid``, ``hit_data``,    34     y = 853.44 to 936.60 um             Metal3
       ``hit_ready``
east   ``cand_valid``, ``cand_data``,  66     y = 367.08 to 606.48 um             Metal3
       ``cand_ready``
south  ``scan_in[0]`` to [7]           8      x = 13.92 to 30.72 um               Metal2
south  ``test_mode``, ``scan_out[7]``  13     x = 397.92 to 426.72 um             Metal2
       to [0], ``scan_en``,
       ``bist_start``, ``bist_fail``,
       ``bist_done``
=====  ==============================  =====  ==================================  ======

All test pins lie in the south row's free west part, west of the accumulator
pairs; none stands in a gap of the row.

Each rail is fed at five points at x = (2i + 1) W / 10 of the new width W =
1,926.72 um: x = 192.672, 578.016, 963.360, 1,348.704 and 1,734.048 um,
385.344 um apart, with the rails in the order of section Supply taps. The
supply pins are 6 x 10 um rectangles on TopMetal1 at the north and south
edges, centred 5 um east (VDD) or west (VSS) of the feed position, and the
TopMetal2 fill keeps out of a 40 um corridor of the full height centred on
each feed position, as in the block. The TopMetal2 fill is the cell
``ring_hough_compact_fill_TopMetal2``, so that both engines' GDS files can
stand in one chip's layout without a name clash with the block's
``ring_hough_fill_TopMetal2``.

From release 1.4 the derivative gates the clock of the registers that hold
an enable in the RTL, by 565 ``sg13g2_slgcp_1`` gates that synthesis infers
and 101 copies of them that the tree stage places beside registers of a gate
that lie apart. Each gate or copy takes its clock from a leaf of the tree and
drives one leaf buffer or up to eight registers directly, and its test enable
is on ``scan_en``, so every flip-flop shifts in the shift mode. The tree
balances the registers behind the gates against the others. On the workload
the 4,063 gated registers see 8.6% of the clock edges, and the derivative's
workload power falls from 68.0 mW (release 1.3) to 54.5 mW at the typical
corner.

The clock reaches every register and macro clock pin of the derivative in
the times below, on the extracted wires with the kit's cut resistance and
with the 5% derate on every arrival, in each of the func, capture and shift
modes, registers behind the gates included (the project's clock check in run
signoff-13). The largest slew at a register at the typical corner is 63.0 ps
by that check, against 150 ps.

======  ====================  ========
Corner  Insertion delay       Skew
======  ====================  ========
slow    1.791 to 2.173 ns     0.381 ns
typ     1.115 to 1.397 ns     0.282 ns
fast    0.735 to 0.954 ns     0.219 ns
======  ====================  ========

The tree's leaves span 100 um at most, so that none drives registers on both
sides of a macro (run clock-2), and its upper branches have a repeater every
600 um, as the block's (run clock-4). In run signoff-13 the derivative has
+0.398 ns of setup slack at the slow corner and +0.091 ns of hold slack at
the fast corner, and its workload power is 54.50 mW. Its static drop from the
five feed points is 0.98% (VDD) at 1.25 times that power, against 2% per
rail. Its SPEF leaves out the fill as the block's does; with the fill as
floating metal its setup slack is +0.023 ns and its hold slack +0.056 ns in
functional mode and +0.041 ns in the test modes (run signoff-13). Its routed repair, like the block's, reads the
fill's parasitics. Its Metal2 and Metal3 solid fill keeps 0.8 um from the
wires.

What differs from release 1.1:

- the outline, the macro arrangement and the pin positions above; the feed
  points follow the width
- the test pins all lie at the south row's west end, and the memory test
  controller's registers beside them, held there during global placement
- bit 63 of the candidate word comes from the RTL; no spare cell is used for
  it, and the spare groups are all unused
- Metal2 and Metal3 are filled with pieces of the whole free area, cut on a
  5 um grid, instead of squares, because the macros cover 36% of the die and
  square fill left both layers under the kit's 35% global density minimum
- the clock tree is built to a skew target of 0.15 ns instead of 0.3 ns,
  with leaves of 100 um at most and wires estimated on Metal4 and Metal5
- from release 1.4, the clock gates inferred by synthesis and their copies,
  and the tree's repeater distance of 600 um; the outline, floorplan, pins,
  grid, modes and constraints are those of release 1.3
- its own hand-off views, written by ``make VARIANT=compact views`` into
  ``build/ring_hough_compact/views/``, with the abstract and the three timing
  models committed in ``views/compact/``; the block's views do not fit it

The area attribute of the derivative's Liberty cells is its die area, 2,854,937 um2.

Speed grade
-----------

``ring_hough_fast`` is the compact derivative closed at 150 MHz, for a faster
bin of the next revision. Its outline, macro arrangement, pins, grid, feed
points, modes and hand-off views are those of the compact derivative above,
and so is its function at the ports. The candidate words of an event come
later, and the first word of the next event can be taken later (see the
interface document, section Speed grade). It is built by ``make
VARIANT=fast`` targets in ``build/ring_hough_fast/`` from its own copy of the
sources (``make fast-rtl``: the compact derivative's sources with the patches
of ``fast/``) and signed off by ``signoff/ring_hough_fast.toml``, with the
constraints ``constraints/ring_hough_fast_func.sdc`` in ``func`` and the
block's 40 ns files in the test modes. Its views are written by ``make
VARIANT=fast views`` into ``build/ring_hough_fast/views/``, with the abstract
and the three timing models committed in ``views/fast/``, and its TopMetal2
fill is the cell ``ring_hough_fast_fill_TopMetal2``.

Each macro's read port clock (``A_CLK``) is taken from one tree buffer before
the leaf that drives the macro's other clock pins, so that the SRAM reads start
at the early side of the register window. The clock reaches every register
and macro clock pin as below (the project's clock check in run signoff-13,
on the layout of trial E1 of run route-4 with the repair), and the largest
slew at a register at the typical corner is 65.1 ps.

======  ====================  ========
Corner  Insertion delay       Skew
======  ====================  ========
slow    1.623 to 2.053 ns     0.430 ns
typ     1.027 to 1.317 ns     0.290 ns
fast    0.698 to 0.900 ns     0.202 ns
======  ====================  ========

The earliest pin is a read port clock and the latest a memory test clock. At
150 MHz the speed grade keeps +0.249 ns of setup slack at the slow corner and
+0.070 ns of hold slack at the fast corner by sign-off, +0.088 ns of setup
with its fill floating, and draws 63.19 mW on the workload (run signoff-13).
Its static drop from the five feed points is 1.14% (VDD) at 1.25 times that
power, against 2% per rail.

What differs from the compact derivative:

- ``func`` at 6.666 ns, with the test pins and ``rst_n`` at 3.333 ns
- the vote banks, the peak readout, the argmax and the scatter re-timed in
  RTL (``fast/10-loop.patch`` and ``fast/20-scatter.patch``), 39,999 cells
  with 8,501 flip-flops at placement
- the read port clocks one tree buffer early
- the macro rows and their 50 um margins keep more of Metal3 and Metal5 for
  global routing
