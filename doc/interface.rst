Interface
=========

The ring Hough engine takes one mirror half's hits on a 32-bit valid/ready
stream from the hit concentrator and delivers ring candidates on a 64-bit
valid/ready stream to the ring fitter. Every port belongs to the core clock
``clk``. This document gives everything that is seen at the ports, with the
word formats, the programmable registers and the outcome wherever two requests
can meet on one address or resource. The algorithm that turns hits into
candidates is given exactly in the specification (section *Algorithm*), which
the reference model follows bit for bit.

Ports
-----

=================  =====  =====  ====  ===============================================
Port               Dir    Width  Edge  Function
=================  =====  =====  ====  ===============================================
``clk``            in     1      N     core clock, 133 MHz (7.5 ns)
``rst_n``          in     1      N     reset, asserted low asynchronously
``hit_valid``      in     1      W     hit stream word valid
``hit_data``       in     32     W     hit stream word
``hit_ready``      out    1      W     hit stream ready, from a flip-flop
``cand_valid``     out    1      E     candidate word valid, from a flip-flop
``cand_data``      out    64     E     candidate word
``cand_ready``     in     1      E     fitter ready
``test_mode``      in     1      S     test mode: reset bypass, scan capture
``scan_en``        in     1      S     scan shift enable
``scan_in``        in     8      S     scan chain inputs
``scan_out``       out    8      S     scan chain outputs
``bist_start``     in     1      S     memory test start, asynchronous
``bist_done``      out    1      S     memory test finished
``bist_fail``      out    1      S     memory test found a fault
=================  =====  =====  ====  ===============================================

A transfer takes place on a rising edge of ``clk`` where valid and ready are
both high. A word offered with valid high stays unchanged, and valid stays
high, until it is taken. Neither stream accepts or offers a transfer while the
block is in reset, during the clear sweep that follows every reset and every
memory test, or while memory test runs.

In functional mode ``test_mode`` and ``scan_en`` must be held low. Until the
scan chains are stitched in the layout, ``scan_out`` reads 0.

Hit stream words
----------------

The top two bits of a hit stream word give its type.

=========  ====================  ==================================================
Bits       Type                  Meaning
=========  ====================  ==================================================
``00``     hit                   one photodetector hit
``01``     end of event          closes the current event
``10``     configuration         writes a register or the locus table
``11``     reserved              accepted and ignored
=========  ====================  ==================================================

Hit word:

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
31:30      type        ``00``
29:12      --          ignored
11:6       row         pixel row, 0 to 63
5:0        column      pixel column, 0 to 63
=========  ==========  =====================================================

End-of-event word: bits 31:30 are ``01``; the other bits are ignored.

Configuration word:

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
31:30      type        ``10``
29:24      register    register number (table below)
23:16      index       table index, where the register has one
15:0       data        value
=========  ==========  =====================================================

Events
------

An event begins with the first hit or end-of-event word accepted after the
previous end-of-event word, after a reset or after memory test, and ends with
its end-of-event word. Configuration words and reserved words do not begin an
event. An event may hold any number of hits, including none. Every event
produces at least one candidate word.

Registers
---------

Every register is written by a configuration word and cannot be read back.
Unknown register numbers are ignored. Bits of index and data outside a
register's fields are ignored.

========  ================  =========================  =======  =============  ============
Number    Name              Fields                     Reset    Applies        Width
========  ================  =========================  =======  =============  ============
``0x01``  PEAK_THRESHOLD    data[7:0]                  20       next event     8
``0x02``  RADIUS_WINDOW     data[6:0] lower bound,     0, 127   next event     7 + 7
                            data[14:8] upper bound
``0x03``  LENGTH_BASE       data[7:0]                  0        next event     8
``0x04``  AXIS_TABLE        index[5:0] =               0        next event     64 x 8
                            {ratio[1:0], delta[3:0]},
                            data[7:0], unsigned
``0x08``  LOCUS_DATA        index[1:0] selects the     0        holding        4 x 16
                            16-bit quarter, data       
``0x09``  LOCUS_WRITE       index = table address      --       in order       --
``0x0A``  TABLE_VALID       data[0]                    0        in order       1
========  ================  =========================  =======  =============  ============

**Staged settings.** PEAK_THRESHOLD, RADIUS_WINDOW, LENGTH_BASE and
AXIS_TABLE are written into a staging copy. The staging copy is copied into the
working copy when the first word of an event (a hit or its end-of-event word)
is accepted, so that settings sent between two events govern the event that
follows, and settings sent in mid-event govern the next event. The working
copy then travels with its event through the peak finder and the axis stage,
so a later configuration word never changes an event that has begun.

**Locus table.** LOCUS_DATA loads one 16-bit quarter of a 64-bit holding
register (index 0 is bits 15:0, index 3 bits 63:48). LOCUS_WRITE writes the
holding register to the table word at its index. The write takes place after
every hit accepted ahead of it has finished reading the table, and before any
hit accepted after it reads the table, so each hit votes with the table as the
stream order gives it. ``hit_ready`` stays low while the write waits.

**Table valid.** Hits cast center votes only while the table-valid bit is
set. A hit accepted while the bit is clear is counted and casts no center
vote, but it votes in the axis stage like the event's other first 256 hits,
and its event's words carry the ``no_table`` flag. Every reset and every memory
test clear the bit, because the table contents can't be trusted afterwards
(memory test overwrites them, and a reset may have ended a test). TABLE_VALID
with data[0] = 1 sets the bit and with data[0] = 0 clears it, in stream order.
Writing the table does not change the bit. After a reset the table must be
loaded in full and TABLE_VALID sent before the first event that is to vote.

Candidate words
---------------

=========  ==============  ===========================================================
Bits       Field           Meaning
=========  ==============  ===========================================================
63         saturated       an add of the event clamped at 255 (section *Saturation flag*);
                           reads 0 before the metal-only change
62         last            last word of its event
61         empty           the event has no candidate; the candidate fields read 0
60         partial         first event after a reset or memory test
59         overflow        the event had more than 256 hits; only the first 256 voted
                           in the axis stage
58         no_table        at least one hit of the event was accepted while the table
                           was not valid
57:55      index           candidate number within the event, 0 for the strongest
54:47      event           event number, modulo 256
46:41      row             center row
40:35      column          center column
34:27      center_votes    votes of the center bin
26:23      orientation     orientation, in steps of 11.25 degrees
22:21      ratio           axis ratio index
20:18      length          axis length index
17:10      axis_votes      votes of the winning axis bin
9:0        hits            hits of the event, saturating at 1023
=========  ==============  ===========================================================

The words of an event leave in candidate order (index 0 first), and events
leave in the order in which they ended. Event numbers count events from 0
after each reset and after each memory test. The flags ``partial``,
``overflow``, ``no_table``, the event number and ``hits`` are equal in every
word of one event.

Saturation flag
---------------

Bit 63 is driven by the metal-only change that follows RTL freeze. Before it,
bit 63 reads 0 in every word.

Bit 63 is set in every word of an event, the single empty word included, when
any add of that event clamps. An add is the write of a vote operation to a
histogram bank in the center stage or to an accumulator bank in the axis
stage. It clamps when a counter byte plus that byte's increment exceeds 255,
so that the counter holds 255 and at least one vote is lost. The increment is
the merged one of the operation: several votes merged into one operation
count as one add of their sum. A counter that reaches exactly 255 does not
clamp. A byte whose increment is 0 never clamps, even at 255.

Only the votes of the event's own hits count: the point and mirror votes of
its hits in the center stage, and the votes of its hit and candidate pairs in
the axis stage. Take operations never count, so the clear sweep, the peak
finder's readout and the argmax's readout can't set the flag. No add is
counted for a center vote that was not cast (a hit accepted while the table
was not valid) or, in the axis stage, for a hit beyond the 256th of the event.
A hit accepted while the table was not valid votes in the axis stage like the
other first 256 hits, and a clamp of its axis votes sets bit 63.

The flag of an event collects the clamps of its center vote and of its axis
vote, although the two stages work on different events at the same time.
Neither a clamp of the event before nor one of the event after ever sets it,
and back-pressure on ``cand_ready`` never moves a flag from one word to
another. All words of an event therefore carry the same value of bit 63.

Reset and memory test clear the flag with the events in flight. The first
event after either carries the flag only for clamps of its own adds after the
reset or test, and is flagged ``partial`` as usual.

Requests that meet
------------------

=====================================================  ==========================================================
Case                                                   Outcome
=====================================================  ==========================================================
Votes to one bin in consecutive cycles                 every vote counts; the counter saturates at 255
Votes to the two bins of one bank word in consecutive  every vote counts in both bins
cycles
A point and its mirror image in one bin or one word    both votes count
Both ports of a vote bank on one address in one cycle  never issued; the bank forwards the younger data instead
Configuration word while hits of an event are in       the staged settings govern the next event; the current
flight                                                 event keeps its working copy
LOCUS_WRITE while earlier hits still read the table    the write waits for them; later hits see the new word
TABLE_VALID in mid-event                               hits after it vote; the event carries ``no_table``
Replay buffers                                         an event's hits go into the buffer that the axis stage
                                                       has released; the center stage waits for it
``cand_ready`` held low                                the output holds its word; the axis stage, then the
                                                       center stage, then ``hit_ready`` stop in turn; nothing is
                                                       lost
``bist_start`` during traffic                          see *Memory test* below
``rst_n`` alone in mid-event                           see *Reset* below
Merged votes that take a counter to exactly 255        no clamp, bit 63 stays clear; to 256 or more, the
                                                       counter holds 255 and bit 63 is set
=====================================================  ==========================================================

Reset
-----

``rst_n`` resets every register of the block at once. Its release passes a
two-stage synchronizer, so the block leaves reset on the second rising edge of
``clk`` after ``rst_n`` rises. The SRAMs keep their contents, but the
histogram and accumulator banks are cleared by the clear sweep (256 cycles),
which follows every reset before ``hit_ready`` first rises, on the 263rd
rising edge of ``clk`` after ``rst_n`` rises (the 264th on the speed grade). A
word may be offered on the hit stream in any cycle; it is taken once
``hit_ready`` rises.

Events in flight at a reset are lost, and no word of them is delivered after
it. The concentrator need not be reset with the block, so the first event after
a reset is processed as it comes and its words carry ``partial``; event numbers
restart at 0. The registers return to their reset values and the table-valid
bit is cleared.

Memory test
-----------

A rising edge of ``bist_start``, after its two-stage synchronizer, requests
memory test. ``bist_start`` must stay high and then low for at least two
cycles of ``clk`` each to be seen. The request is taken on the third rising
edge of ``clk`` after ``bist_start`` rises: ``bist_done`` and ``bist_fail``
fall on that edge, and ``hit_ready`` falls on the fourth. Every word taken up
to then is processed: configuration words take effect, and hits and
end-of-event words join the events that the test discards. If the fitter has
been offered a word of an event whose last word it has not taken yet, the test
waits until that last word has been taken, so the candidate stream never ends
an event early. The test starts on the first edge from the fourth on that
follows a cycle in which ``hit_ready`` is low, the hit port holds no word and
no event is partly delivered. Then every event in flight is discarded, the
output is emptied, and the March C- test runs on all 15 SRAMs through their
test ports, one group after another: the eight histogram banks, the four
accumulator banks, then the locus table and both replay buffers. ``bist_done``
rises when the test ends, 7,691 edges after it starts, and ``bist_fail`` is
then the OR of the fail map of the 15 SRAMs. Both hold until the next test or
reset, which clears them to 0.

With an idle hit port and no event partly delivered, ``bist_done`` rises on
the 7,696th rising edge after ``bist_start`` rises, and on the 7,695th where
``hit_ready`` was already low (during a readout, say). A word taken on the
fourth edge makes it the 7,697th, and a word that waits in the port, such as a
LOCUS_WRITE behind the table reads of earlier hits, delays the test until it
has left. ``hit_ready`` rises on the 261st edge after the one on which
``bist_done`` rises (the 262nd on the speed grade). The counts of this
section and of section Reset are those of the port edge bench (run edges-1).

The registers and the locus holding register keep their values through
memory test. After the test the clear sweep runs, the table-valid bit is clear, event
numbers restart at 0 and the first event is flagged ``partial``, as after a
reset. A ``bist_start`` that rises from the request until ``bist_done`` rises
is ignored, and one that rises in the clear sweep after a test starts a new
test. The synchronizer reads 0 during reset, so a ``bist_start`` held high
through a reset starts a new test once the reset ends.

Speed grade
-----------

The speed grade ``ring_hough_fast`` runs ``clk`` at up to 150 MHz. Its ports,
words, registers, events, reset and memory test are those above. The
candidate words of an event come later: the peak readout takes one cycle
more, and one more for each window with a bin over the threshold while five
words are in flight, and the axis search of each candidate ends two cycles later.
The first word of the next event can be taken later too, by the readout's
extra cycles and, where the axis stage is the slower, by the argmax's. Words
within an event are taken on the same cycles as before. The valid/ready
protocol of both streams absorbs this.
