Integration
===========

The chip carries two ring Hough engines, one for each mirror half. Each takes
hits from the hit concentrator on its west edge and delivers ring candidates
to the ring fitter on its east edge, and everything runs on the core clock
``clk``. The ports, word formats and registers are given in the interface
document. This document gives what the chip must provide around the block.

Outline and pins
----------------

The block is a rectangle of about 2,030 x 1,570 um, 1.3:1 wide east-west. Its
exact outline is in the LEF view. Signals use Metal1 to Metal5 and the power
grid Metal5 and TopMetal1, so TopMetal2 is free over the whole block for the
chip.

=====  ============================================  =====  =====================================  ======
Edge   Pins                                          Count  Position                               Layer
=====  ============================================  =====  =====================================  ======
north  ``clk``, ``rst_n``                            2      middle of the edge                     Metal2
west   ``hit_valid``, ``hit_data``, ``hit_ready``    34     middle of the edge, by the intake      Metal3
east   ``cand_valid``, ``cand_data``,                66     middle of the edge, by the output      Metal3
       ``cand_ready``
south  ``test_mode``, ``scan_en``, ``scan_in``,      21     west end, and the gaps of the south    Metal2
       ``scan_out``, ``bist_start``,                        macro row
       ``bist_done``, ``bist_fail``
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
from the west edge, for i = 0 to 4, where W is the block's width, so they are
about 403 um apart.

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
the top balances them without delay cells. In run signoff-2 the insertion
delay is 2.246 to 2.507 ns at the slow corner, 1.455 to 1.654 ns at the
typical and 1.019 to 1.186 ns at the fast corner, measured over every register
and macro clock pin.

Reset
-----

``rst_n`` is asserted low asynchronously and may fall at any time. Its release
is synchronized, so the block leaves reset on the second rising edge of
``clk`` after ``rst_n`` rises, and the clock must run for it. A clear sweep of
256 cycles follows, and only then does ``hit_ready`` rise. The concentrator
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
table as well. Hits sent before TABLE_VALID are accepted and counted but cast
no vote, and their events carry the ``no_table`` flag. Part of the table can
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

Every flip-flop of the block is on one of eight scan chains of equal length,
from ``scan_in[i]`` to ``scan_out[i]``. In ``test_mode`` the reset
synchronizer is bypassed and the flip-flops take ``rst_n`` directly, so
``rst_n`` must be held high during shift. The SRAMs are not on the chains, but
the memory test's fail map is.

Memory test runs in functional mode on the core clock. The chip raises
``bist_start``, which is synchronized inside, and holds it high until the test
has ended. On the request ``hit_ready`` falls and no new event starts on the
candidate stream. If the fitter has taken some words of an event but not its
last, the test waits until it has, so the fitter must keep taking words for
the test to begin. The events in flight are then discarded and the March C-
test runs on all 15 SRAMs, in about 7,700 cycles (58 us). ``bist_done`` is low
from the start of the test and rises at its end, when ``bist_fail`` gives the
result. Both hold until the next test or reset. The clear sweep follows,
events are numbered from 0 again and the next event is flagged ``partial``.
Memory test overwrites the table and clears the table-valid bit, so the table
must be loaded again and TABLE_VALID sent, as after reset.

Candidate word bit 63
---------------------

Bit 63 of the candidate word reads 0. A later metal-only change drives it with
a per-event flag that is set when a vote of the event clamps at 255. The
fitter must not rely on the bit reading 0.

Hand-off views
--------------

The views are to be built by make from a clean checkout, from the database
after the metal-only change. That target and the metal-only change are not
built yet. Today the flow writes the filled GDS, the gate-level netlist and
the DEF of the ECO database, and sign-off extracts the SPEF of each corner;
the LEF abstract and the Liberty timing model are open.

=========  ===============================================================
View       Content
=========  ===============================================================
GDS        the filled layout, with the standard cell and macro layouts
           merged
LEF        the abstract: outline, pins with their layers, supply pins at
           the feed points, obstructions on Metal1 to TopMetal1
Liberty    the timing model at the slow and fast corners, with the port
           timing and the clock insertion delay
netlist    the gate-level Verilog, with scan chains and spare cells
SPEF       the extracted parasitics at each corner
SDC        the constraints of the func, capture and shift modes
=========  ===============================================================

The memory test and scan shift simulations run on the final netlist and are
part of the hand-off.
