=============
Specification
=============

The ring Hough engine finds the elliptical Cherenkov rings in the hits of one
mirror half of the RICH photodetector. It votes every hit into a 64 x 64
histogram of ring centers, takes up to eight local maxima of the histogram as
candidates, and then replays the event's hits to vote for the orientation,
axis ratio and axis length of each candidate. The chip carries two such
blocks, one per mirror half, between the hit concentrator and the ring fitter.

The block ``ring_hough`` is built flat in IHP SG13G2 at 133 MHz (7.5 ns). It
contains 15 SRAM macros and about 31,000 standard cells. Two stages work on
consecutive events. The center stage votes event n + 1 while the axis stage
votes event n, and a ping-pong pair of replay buffers carries the hits from
one stage to the other. The ports, word formats and registers are given in
the interface document. The result of an event is defined exactly in section
Algorithm below, and the reference model follows it.

Pipeline
========

Intake and configuration
------------------------

The hit port is a two-entry skid buffer, so ``hit_ready`` comes straight from
a flip-flop. The intake decodes every accepted word by its type. A hit goes to
the vote lanes and is written at the same time to the current replay buffer,
at its position within the event. Hits past the 256th are counted but not
written, and the event is flagged ``overflow``. An end-of-event word closes
the event. Configuration words go to the configuration registers, which hold
the staging and working copies of the per-event settings, the locus holding
register and the table-valid bit. When they take effect is given in the
interface document, section Registers.

``hit_ready`` is a credit computed one cycle ahead from the lanes' group
counter. It lets the next hit in exactly when that hit's first table read will
follow the last table read of the hit before it, so back-to-back hits leave
the lanes no idle cycle and a hit that votes is accepted at most once every
64 / ``VOTE_LANES`` cycles. Hit and end-of-event words are accepted at most
every second cycle. The credit is withheld while a LOCUS_WRITE waits
for earlier hits, while the scatter holds the lanes, during the clear sweep
and from a memory test request on.

Locus table
-----------

One single-port 256x64 macro holds the table, eight words for each of the 32
regions, with four 16-bit points in a word. A hit reads the eight words of its
region, one a cycle with 8 lanes and one every two cycles with 4. A
LOCUS_WRITE uses the same port between the reads of two hits. Read data is
registered at the macro.

Vote lanes
----------

The parameter ``VOTE_LANES`` sets the number of lanes, 4 or 8, and the block
is built with 4. Other values are not legal, because a hit's 64 votes must
divide evenly. The lane count was chosen by the cell count at the first
synthesis, against the estimate of 31,000 instances. With the same synthesis
settings (area, no constraints) the design came to 42,355 cells with 8 lanes
and 37,537 with 4, so 4 lanes come nearer the estimate. Both counts are above
it, mostly because of the scatter's queues and the axis stage's event record,
and no function was cut to close the gap. One
table word gives eight votes, a vote for each of its four points and one for
each mirror image. With 8 lanes, lane 2j adds point j of the word to the hit
position and lane 2j + 1 subtracts it. With 4 lanes the word is used in two
halves over two cycles. A hit therefore takes 64 / ``VOTE_LANES`` cycles.
Votes that fall off the plane are dropped, and every other vote is registered
with its bank, word and byte.

The stage table below gives the path of a hit's first vote when its bank queue
is empty. Edges are counted from the edge on which the hit is accepted.

=====  =====================================================================
Edge   Step
=====  =====================================================================
0      the hit is accepted into the skid buffer
1      the intake registers the position and the address of table word 0
2      the locus table reads word 0
3      the table data is registered at the macro
4      the lanes register the first votes with bank, word and byte
5      the scatter merges the votes and enters them in the bank queues
6      the queue issues, and the operation is registered beside its bank pair
7      the bank reads the word on port A
8      the read data is registered at the macro
9      the sum is written through port B
=====  =====================================================================

The first write lands 9 edges after acceptance, one cycle inside the limit of
10. The next hit is accepted on the edge of the current hit's last table read,
so the lanes never idle between back-to-back hits. The testbench's latency run
sees every hit of a conflict-free burst accepted exactly 64 / ``VOTE_LANES``
cycles after the one before.

Scatter
-------

The scatter merges the votes of one cycle that fall on one bank word into a
single operation, which carries a separate increment for each byte of the
word, and enters the operations in eight queues, one per bank. Each queue
takes up to its enqueue width of operations a cycle and issues one a cycle.
When a queue can't take a cycle's votes, the lanes hold and the credit keeps
``hit_ready`` low, so bank conflicts show up as cycles per hit at the port.
Because the lanes sit up to about 1 mm from the farthest bank pair, the queue
output is registered once more next to each pair.

The bank of a center bin is ``x[2:0] XOR h(y)`` (section Algorithm). The hash
spreads a tilted locus over the eight banks. A linear map such as
``(x + 3 y) mod 8`` was rejected, because it puts a point and its mirror image
in one bank whenever their offset maps to 0 or 4, so a locus tilted by about
45 degrees would load one bank with up to 18 of its 64 votes on every hit.

The hash and the queues were sized with the cycle model of the lanes and the
scatter in the reference model (``model/scatter_study.py``). Eight lanes take
one locus-table word a cycle, votes to one bank word in one cycle are merged
into one operation, each queue takes up to its enqueue width of operations a
cycle and issues one, and a group whose operations don't all fit is held with
the lanes until the rest are taken. The figure is the vote phase in cycles a
hit, on 40 events of the overlap workload and on 400 hits spread evenly over
each region, of which the worst region is given.

=================================  =============  =============  =============  =============
Bank map                           depth 8,       depth 8,       depth 12,      depth 12,
                                   width 3        width 4        width 3        width 4
=================================  =============  =============  =============  =============
``{y[0], y[2], y[1]} ^ y[5:3]``    8.36 / 9.27    8.29 / 9.23    8.20 / 8.86    8.10 / 8.83
``(x + 3 y) mod 8``                8.91 / 11.02   8.30 / 9.90    8.88 / 11.02   8.09 / 9.32
``y[2:0]``                         9.20 / 10.51   8.93 / 10.45   8.91 / 9.74    8.45 / 9.59
``y[2:0] ^ y[5:3]``                8.73 / 9.71    8.56 / 9.65    8.51 / 9.19    8.25 / 9.10
no hash                            10.48 / 14.00  9.74 / 13.91   10.18 / 11.90  8.97 / 11.18
=================================  =============  =============  =============  =============

Each entry gives the workload figure and the worst region's. The chosen hash
has the best worst region in every column, and an enqueue width above 4 gains
nothing with it. The queues are 8 deep and take 4 operations a cycle, because the queue
storage is built as four interleaved sub-queues and its depth must be a power of two. The
worst region is region 9, whose locus is nearly circular, and the most tilted
corner loci give 8.01 to 8.03 cycles a hit for every XOR hash. With 4 lanes
every map gives 16.01 cycles a hit. These figures rest on the model's mirror
geometry, which is a smooth assumed variation of the ellipse over the plane,
and the study must be run again with the real mirror loci.

Vote banks
----------

The twelve vote banks are one module in two sizes. The eight center banks on
2P 256x16 macros hold two bins a word, and the four axis banks on 2P 256x32
macros hold four. Port A only reads and port B only writes. A vote operation
reads its word on port A, and the read data is registered at the macro with no
logic in between. In the next cycle each byte's increment is added, saturating
at 255, and the word is written through port B with the byte mask of the bytes
that have a non-zero increment. The write therefore lands two edges after the
read.

The macro returns undefined data on every byte of port A when port B writes
the same address on the same edge. The two operations ahead of a vote can
still be writing its word. The one two slots ahead writes on the edge of the
vote's read, and the one directly ahead writes an edge later. The bank
compares the word address with both and forwards the younger match as a whole
word, which is the older operation's read word with its own bytes replaced by
their sums. Back-to-back votes to one bin, to the two bins of one word, and a
point with its mirror image in one word then all count. A read that meets a
write on one address is never used, and an assertion in the bank checks it.

A take operation returns the word, forwarded where needed, and writes zero to
it. The peak finder, the argmax and the clear sweep use take operations. The
bank also reports every add that clamps at 255, merged increments included.

Peak finder
-----------

When the event's last vote has been written, the peak finder reads word
addresses 0 to 255 from all eight center banks at once, 16 bins of one row a
cycle, with take operations that clear each word. The readout takes
4,096 / 16 = 256 cycles and one more for each possible maximum, because the
maxima of a window enter the candidate list one a cycle. A possible maximum is
a bin over the threshold that is not less than any of its four earlier
neighbours and is greater than its right neighbour; a plane holds at most
2,048. Two row buffers of 64 bins give the 3x3 window. The
test for a local maximum and the list of at most eight candidates are those of
section Algorithm. The candidates, the event's flags and hit count, and its
working copy of the settings go to the axis stage as one event record. The
peak finder runs on its own gated clock.

Replay buffers
--------------

Two single-port 256x32 macros form a ping-pong pair. The center stage writes
an event's hits into one buffer while the axis stage replays the previous
event from the other. The first event after a reset or memory test uses
buffer 0. The center stage switches buffers when the axis stage takes its
event record, and the axis stage takes a record only when it has finished the
event before. The buffer the center stage turns to has then been released,
and the next event's hits wait at the port until the switch.

Axis vote
---------

The axis stage replays the event's first 256 hits in their order of arrival.
For each hit the polar offset, log radius and direction against every
candidate are computed in parallel, and pairs outside the radius window are
skipped. For each pair in the window and each of the four ratios, the 16
orientations are normalized at once through the event's axis table, which
gives one length per orientation. The accumulator bank is ``o[3:2]`` (section
Algorithm), so the four orientations of one bank that give the same length
merge into one word operation with an increment per byte. Each of the four
axis banks works through its own short queue. A pair costs each bank four to
sixteen operations (four ratios with one to four different lengths), so a pair
takes about 7 cycles on ring hits and 16 at most.

Argmax and output
-----------------

The argmax reads each candidate's 512 bins from the four axis banks, 16 bins a
cycle, in 512 / 16 = 32 cycles, and clears them as it reads. It keeps the
winning bin in the order given in section Algorithm. The output formats the
candidate words, one per candidate or a single empty word, and offers them
through a two-entry skid buffer, so ``cand_valid`` comes from a flip-flop.
While ``cand_ready`` is low the output holds its word, and the axis stage,
the center stage and finally ``hit_ready`` stop in turn. The axis vote
and the argmax share one gated clock.

Bit 63 of the candidate word reads 0 from a register of its own in the
frozen design. The metal-only change after freeze drives it from spare cells
with the per-event saturation flag of the interface document. The banks'
clamps are registered in facing pairs (one register for each histogram pair
and one for each byte position of an accumulator pair), ORed into a sticky
center part and axis part, and the center part is copied at the end of the
peak readout and travels with the event record. Each word takes the OR of the
record's copy and the axis part when it is issued, and bit 63 travels with it
through both entries of the output buffer. The change is kept as a patch in
``eco/`` and built by a script on the frozen database (``eco/README.rst``).

Control and clear sweep
-----------------------

Reset does not clear the SRAMs. After every reset and every memory test each
stage therefore sweeps its vote banks with take operations at addresses 0 to
255, which write zero, in 256 cycles. The center stage raises ``hit_ready`` and
the axis stage accepts an event record only after their sweeps. The locus
table is not swept, because it is reloaded and the table-valid bit is cleared.
The replay buffers are not swept either, because a word is always written
before it is replayed.

The control unit sequences memory test. The synchronized rising edge of
``bist_start`` stops the intake at once and keeps the output from offering the
first word of a new event. The control unit then waits until no event is
partly delivered and the hit port's buffer is empty with ``hit_ready`` low, so
that every configuration word taken before ``hit_ready`` fell has been
written, and holds a flush that returns every stage to its
post-reset state while the test runs. The configuration registers keep their
values through the flush, apart from the table-valid bit. When the test ends
the flush is released and the stages sweep their banks.

Memory test controller
----------------------

The memory test controller runs March C- on the core clock through the
macros' test ports. The sequence is up(w0), up(r0, w1), up(r1, w0),
down(r0, w1), down(r1, w0) and up(r0), ten operations a word, so 2,560 cycles
for 256 words. The macros are taken in three groups, one group at a time: the
eight histogram banks, the four accumulator banks, then the locus table and
both replay buffers. All macros of a group share the address, the controls
and one data bit, which is copied across the word. At most eight macros are
active at once, so test power stays below that of the functional workload.

The test enable of a group changes only with a quiet cycle before and after,
as the macro requires. Read data is registered at the macro and compared in
the next cycle, and every mismatch sets the macro's bit in a 15-bit fail map
held in flip-flops, which scan can read. Each group takes 2,560 cycles and
three for settling and draining, so the groups take 3 x 2,563 = 7,689
cycles. With an idle hit port, ``bist_done`` rises on the 7,696th rising edge
of ``clk`` after ``bist_start`` rises (58 us; interface document, section
Memory test; run edges-1), and the 256-cycle sweep follows. The
controller runs on its own gated clock.

Algorithm
=========

This section defines the result of an event exactly. The reference model
follows it bit for bit, and the RTL must give the same candidate words.

Plane, bins and regions
-----------------------

A hit has a column ``x`` and a row ``y``, each 0 to 63. The center histogram
has one 8-bit saturating counter for each of the 64 x 64 bins, indexed the same
way. The scan order of the plane is row-major: bin ``(y, x)`` comes before
``(y', x')`` when ``64 y + x < 64 y' + x'``.

The plane is divided into 32 regions of 16 columns by 8 rows. A hit's region
is ``{y[5:3], x[5:4]}`` (row band in the upper three bits).

Locus table
-----------

The locus table has 256 words of 64 bits. Word ``{region, k}`` (``k`` from 0
to 7) holds the points ``4k`` to ``4k + 3`` of the region's half-locus, point
``4k + j`` in bits ``16 j + 15`` to ``16 j``. A point is a pair of signed
8-bit offsets, ``dx`` in its low byte and ``dy`` in its high byte.

Center vote
-----------

A hit at ``(x, y)`` with the table valid reads the eight words of its region in
order ``k = 0 .. 7``. Each point ``(dx, dy)`` gives two votes: one at
``(x + dx, y + dy)`` and its mirror image at ``(x - dx, y - dy)``. A vote whose
column or row falls outside 0 to 63 is dropped. Every other vote adds 1 to its
bin, and a bin that holds 255 stays at 255. The order in which votes are
counted does not change the result.

A bin maps to a bank, a word and a byte:

- bank ``x[2:0] XOR h(y)``, where ``h(y) = {y[0], y[2], y[1]} XOR y[5:3]``
- word ``{y[5:0], x[5:4]}`` (8 bits)
- byte ``x[3]`` (byte 0 is bits 7:0)

Reading one word address from all eight banks thus gives the 16 bins
``x[5:4]`` of one row.

Peak finder
-----------

After the event's last vote, every bin is examined in scan order. Neighbors
outside the plane count as 0. Bin ``(y, x)`` with ``v`` votes is a local
maximum when

- ``v`` is greater than the event's PEAK_THRESHOLD,
- ``v`` is greater than each neighbor that comes later in scan order
  (``(y, x+1)``, ``(y+1, x-1)``, ``(y+1, x)``, ``(y+1, x+1)``), and
- ``v`` is not less than each neighbor that comes earlier
  (``(y-1, x-1)``, ``(y-1, x)``, ``(y-1, x+1)``, ``(y, x-1)``).

So a flat pair gives one maximum, the later one in scan order. The maxima are then taken in
scan order into a list of at most eight candidates, ordered by votes, highest
first, with equal votes in scan order:

1. A maximum is dropped if the list already holds a candidate with exactly the
   same votes whose row and column each differ from it by 2 or less. This
   removes the second maximum of an L-shaped plateau.
2. Otherwise it is inserted behind every candidate with as many votes or more.
   If the list then holds nine, the last is dropped.

Maxima with different votes never suppress each other, so the result does not
depend on the direction of the scan. The candidates' index in the output is
their place in the list.

Axis vote
---------

The first 256 hits of the event are replayed in their order of arrival, each
against every candidate. For candidate ``(cx, cy)`` and hit ``(x, y)``:

- ``dx = x - cx`` and ``dy = y - cy``, each from -63 to 63, and
  ``s = dx^2 + dy^2``. A pair with ``s = 0`` is skipped.
- The log radius is ``L = 8 e + m``, where ``e`` is the position of the
  leading one of ``s`` (``2^e <= s < 2^(e+1)``) and ``m`` is the three bits of
  ``s`` that follow it, ``m = ((8 s) >> e) mod 8``. ``L`` is from 0 to 103 and
  approximates ``16 log2 r``.
- A pair whose ``L`` is outside the event's RADIUS_WINDOW (lower bound to
  upper bound, both included) is skipped.
- The direction is folded into the upper half plane: if ``dy < 0``, or
  ``dy = 0`` and ``dx < 0``, both are negated. With ``a = |dx|`` and
  ``b = dy``, the first-quadrant sector ``q`` is the number of true tests in
  ``256 b >= 51 a``, ``256 b >= 106 a``, ``256 b >= 171 a``, ``b >= a``,
  ``171 b >= 256 a``, ``106 b >= 256 a`` and ``51 b >= 256 a``. The direction
  ``p`` is ``q`` if ``dx >= 0`` after folding and ``15 - q`` otherwise. It is
  the polar angle modulo 180 degrees in 16 steps of 11.25 degrees.
- For each ratio ``j`` (0 to 3) and orientation ``o`` (0 to 15), with
  ``d = (p - o) mod 16`` and ``t`` the AXIS_TABLE entry ``{j, d}``, the value
  ``n = L + t - LENGTH_BASE`` gives the length ``l = n >> 2`` when
  ``0 <= n < 32``. Otherwise that (ratio, orientation) casts no vote.
- Each vote adds 1 to the accumulator bin ``(candidate, j, o, l)``, saturating
  at 255.

An accumulator bin maps to bank ``o[3:2]``, word ``{candidate, j, l}`` and byte
``o[1:0]``, so the four orientations of one bank that give one length form one
word write.

Argmax and output
-----------------

For each candidate the 512 bins ``(j, l, o)`` are searched in the order
``j``, then ``l``, then ``o``, each ascending, and the first bin with the most
votes wins. A candidate with no axis vote reports bin ``(0, 0, 0)`` with 0
votes. The candidate word carries the center, its votes, and the winning
orientation ``o``, ratio ``j``, length ``l`` and its votes. An event with no
candidate gives one word with ``empty`` set.

Units
=====

The RTL has one module per file. The top instantiates the two stages, the
control unit, the memory test controller and the synchronizers. Every SRAM,
clock gate and synchronizer sits behind a wrapper.

=====================  =========  ===================  =====================================================
Module                 Instances  Within               Role
=====================  =========  ===================  =====================================================
``ring_hough``         1          top                  ports, parameter ``VOTE_LANES``
``rh_reset_sync``      1          top                  reset synchronizer with the ``test_mode`` bypass
``rh_sync``            1          top                  ``bist_start`` synchronizer
``rh_control``         1          top                  reset and memory test sequencing, flush
``rh_mbist``           1          top                  March C- controller and fail map
``rh_center_stage``    1          top                  center vote and peak finder
``rh_axis_stage``      1          top                  replay, axis vote, argmax and output
``rh_skid``            1          center stage         two-entry skid buffer at the hit port
``rh_intake``          1          center stage         word decode, event framing, hit count, credit
``rh_config``          1          center stage         staging and working settings, holding register,
                                                       table-valid bit
``rh_locus_table``     1          center stage         locus table and its read and write ordering
``rh_lanes``           1          center stage         ``VOTE_LANES`` vote lanes
``rh_scatter``         1          center stage         merging and the eight bank queues
``rh_vote_bank``       12         both stages          read-increment-write loop with forwarding
                                                       (eight with two bytes, four with four)
``rh_peak_finder``     1          center stage         readout, 3x3 maxima, candidate list
``rh_replay``          1          axis stage           ping-pong replay buffers
``rh_axis_vote``       1          axis stage           polar offset, normalization, word operations, queues
``rh_log_radius``      8          axis vote            log radius of a hit against one candidate
``rh_sector``          1          axis vote            direction of a hit-candidate pair
``rh_axis_queue``      4          axis vote            word operations waiting for one axis bank
``rh_argmax``          1          axis stage           winning bin of each candidate
``rh_output``          1          axis stage           candidate word format and two-entry output buffer
``rh_sram_*``          15         banks and buffers    macro wrappers
``rh_clock_gate``      4          gated units          integrated clock gate with test enable
``rh_pkg``             none       all                  center bank hash, event record type
=====================  =========  ===================  =====================================================

Memories
========

The sizes follow from the algorithm. The center histogram has
64 x 64 = 4,096 bins of 8 bits, which is eight banks of 256 words of 16 bits,
so that one word address gives 16 bins of one row. The axis accumulator has
8 candidates x 4 ratios x 8 lengths x 16 orientations = 4,096 bins, which is
four banks of 256 words of 32 bits. The locus table holds 32 regions x 32
points x 16 bits = 256 words of 64 bits. A replay buffer holds 256 hits.

===  ============================  =======================================  =============  ==============
Bit  Use                           Macro                                    Words x bits   Size (um)
===  ============================  =======================================  =============  ==============
0    histogram bank 0              ``RM_IHPSG13_2P_256x16_c2_bm_bist``      256 x 16       420.0 x 137.0
1    histogram bank 1              ``RM_IHPSG13_2P_256x16_c2_bm_bist``      256 x 16       420.0 x 137.0
2    histogram bank 2              ``RM_IHPSG13_2P_256x16_c2_bm_bist``      256 x 16       420.0 x 137.0
3    histogram bank 3              ``RM_IHPSG13_2P_256x16_c2_bm_bist``      256 x 16       420.0 x 137.0
4    histogram bank 4              ``RM_IHPSG13_2P_256x16_c2_bm_bist``      256 x 16       420.0 x 137.0
5    histogram bank 5              ``RM_IHPSG13_2P_256x16_c2_bm_bist``      256 x 16       420.0 x 137.0
6    histogram bank 6              ``RM_IHPSG13_2P_256x16_c2_bm_bist``      256 x 16       420.0 x 137.0
7    histogram bank 7              ``RM_IHPSG13_2P_256x16_c2_bm_bist``      256 x 16       420.0 x 137.0
8    accumulator bank 0            ``RM_IHPSG13_2P_256x32_c2_bm_bist``      256 x 32       702.8 x 137.0
9    accumulator bank 1            ``RM_IHPSG13_2P_256x32_c2_bm_bist``      256 x 32       702.8 x 137.0
10   accumulator bank 2            ``RM_IHPSG13_2P_256x32_c2_bm_bist``      256 x 32       702.8 x 137.0
11   accumulator bank 3            ``RM_IHPSG13_2P_256x32_c2_bm_bist``      256 x 32       702.8 x 137.0
12   locus table                   ``RM_IHPSG13_1P_256x64_c2_bm_bist``      256 x 64       784.5 x 118.8
13   replay buffer 0               ``RM_IHPSG13_1P_256x32_c2_bm_bist``      256 x 32       416.6 x 118.8
14   replay buffer 1               ``RM_IHPSG13_1P_256x32_c2_bm_bist``      256 x 32       416.6 x 118.8
===  ============================  =======================================  =============  ==============

The bit is the macro's place in the memory test fail map. The macros cover
8 x 0.0575 + 4 x 0.0963 + 0.0932 + 2 x 0.0495 = 1.038 mm2. Each wrapper ties
``A_DLY`` and ``B_DLY`` high and puts the functional and test clock pins of
its macro on one leaf net. In the two-port banks, port A only reads and port B
only writes, in function and in test alike.

Throughput
==========

The overlap workload sends events of 200 hits back to back, each with four
rings of about 40 hits and 40 hits of uniform noise, with the fitter always
ready. It runs with PEAK_THRESHOLD 20, RADIUS_WINDOW 40 to 62, LENGTH_BASE 32
and the axis table of the ratios 1.0, 0.85, 0.7 and 0.55. Its rings and locus
table follow the reference model's geometry (``model/geometry.py``): the
semi-major axis grows with the distance from the plane's center, from 8.5
pixels there to 13.5 at the corner regions, while the axis ratio falls from 1
to 0.55 and the major axis points away from the center. The center stage then votes one event while the axis stage votes the
one before. An event is in steady state when its first hit is accepted while
the axis stage votes the event before it.

The center stage's figure is measured at the hit port. For every steady-state
event the testbench counts the cycles from the acceptance of the event's first
hit to the acceptance of its end-of-event word. The sum over these events,
divided by their hits, is the figure, and the specification's limit is
1.25 x 64 / ``VOTE_LANES`` cycles a hit, which is 10 with 8 lanes and 20 with
4. Since the credit spaces hits 64 / ``VOTE_LANES`` cycles apart, the figure
is about 8 cycles a hit with 8 lanes plus the cycles that bank conflicts hold
the lanes. Idle cycles between hits count. The drain of the bank queues after
the end-of-event word, the readout and any wait for a free replay
buffer fall outside the figure, because they come after the end-of-event word
and before the next event's first hit. The workload run prints the figure as
``center_cycles_per_hit`` and the lane count as ``vote_lanes``.

The event period is the number of cycles between the last words of two
consecutive events. The axis stage's figure is the mean number of cycles from
an event's end-of-event word to its first candidate word, which covers the
queue drain, the readout and the axis stage.

The plan expected the axis stage to keep pace with the center stage, at about
7 cycles for each of the 160 pairs of a ring hit and its own candidate. On the
overlap workload the hits of the other rings and the noise hits also fall in
the radius window of a candidate, which gives about 350 pairs an event at 5.6
cycles a pair (cycle model, ``model/scatter_study.py --axis``). With 8 lanes
the axis stage would then set the event period. With 4 lanes the center stage
is the slower one, and the axis stage waits for it.

=============================  ==========  ==========  ==========================================
Figure (workload run)          8 lanes     4 lanes     Limit
=============================  ==========  ==========  ==========================================
``center_cycles_per_hit``      8.245       16.0        10 with 8 lanes, 20 with 4
``event_period_cycles``        2,256       3,612
``axis_cycles``                2,382       2,186
=============================  ==========  ==========  ==========================================

The 4-lane figures come from the workload run of ``signoff run --only
design,bench`` at commit a6a8210, and the 8-lane figures from the same run at
commit 11c4e34, the last with 8 lanes. Both rest on the model's mirror
geometry.

Clocks, reset and test
======================

The block has one clock, ``clk``, and no asynchronous clock in functional
mode. Three modes are timed.

=========  ============  ===========  ===============  ====================================
Mode       Clock period  ``scan_en``  ``test_mode``    Timed paths
=========  ============  ===========  ===============  ====================================
func       7.5 ns        0            0                function and memory test
capture    40 ns         0            1                scan capture, reset from the pin
shift      40 ns         1            1                scan shift at 25 MHz
=========  ============  ===========  ===============  ====================================

``rst_n`` is asserted asynchronously. It clears the two flip-flops of the reset
synchronizer at once, and the synchronizer's output drives the asynchronous
reset of every other flip-flop. Release passes the two flip-flops, so the block leaves reset
on the second rising edge of ``clk`` after ``rst_n`` rises. In ``test_mode``
the synchronizer is bypassed and the flip-flops take ``rst_n`` directly, so
that the tester controls reset during capture. ``bist_start`` passes a
two-flop synchronizer, and the control unit acts on its rising edge.

Units that are idle for long stretches run on gated clocks. Each gate is an
``sg13g2_slgcp_1`` behind a wrapper, with its test enable on ``scan_en`` so
that shift clocks every flip-flop. The enable of a gate is computed by its own
unit and is true whenever any flip-flop of the unit changes at the next edge,
because a missed edge is a functional fault.

From release 1.4 the compact derivative also gates the registers that hold
an enable in the RTL, by gates that synthesis infers from those enables
(``sg13g2_slgcp_1``, 565 of them for 4,063 registers, and 101 copies). A gate stands for
every enable that holds 8 registers or more, up to the eight clock pins that
the cell may drive. The skid registers at both ports, the configuration and
memory test registers, whose own gates stay shut in operation, and the
groups that load on most cycles are left ungated. The floorplan puts each
inferred gate's test enable on ``scan_en``, as on the RTL's own gates, and
where a gate's registers span more than 100 um the tree stage gives each part
a copy of the gate. The tree balances the registers behind the gates against
the others, and skew is measured over every register.

=================================  ==============================================
Gated clock                        Runs
=================================  ==============================================
configuration registers            while configuration words and event starts
                                   are taken
peak finder                        during readout and the hand-over of candidates
axis vote and argmax               from taking an event record to its last word
memory test controller             from the start of a test to its end
=================================  ==============================================

Every flip-flop is a mux-scan flip-flop with asynchronous reset. The flip-flops
are stitched into eight chains, equal in length within one flip-flop, by
placement, after the first global placement, between ``scan_in`` and
``scan_out`` on the south edge. The SRAMs are not on the chains, since memory
test covers them, but the fail map is. The synthesized design has 7,978
flip-flops, so the chains hold 997 or 998 flip-flops each, and one load takes
998 x 40 ns = 39.9 us. The metal-only change adds its 17 spare flip-flops to
the chains, which then hold 999 or 1000. Until the chains are stitched, the
RTL drives ``scan_out`` with 0. The scan shift simulation shifts a pattern
through all eight chains of the final netlist, of the frozen and of the
changed design (run signoff-6).

Floorplan
=========

The die is derived from the synthesized netlist. The plan estimated 0.62 mm2
of cells; the synthesized design with 4 lanes has 38,599 cells and 7,978
registers, and with every flip-flop counted as its scan twin its cells and the
15 macros cover 1.821 mm2 (0.784 mm2 of cells and 1.037 mm2 of macros). A
utilization of 53% over the core then needs 1.821 / 0.53 = 3.437 mm2. At
1.3:1 wide east-west the core is sqrt(3.437 / 1.3) = 1.626 mm high and
1.3 x 1.626 = 2.114 mm wide, and in whole sites (0.48 um) and rows (3.78 um)
it is 2,115.84 x 1,625.40 um. With a margin of 7.68 um at the west and east
edges and 7.56 um at the north and south edges, the die is
2,131.20 x 1,640.52 um. Synthesis is repeatable, so the same RTL gives the
same outline, and the outline is frozen with the RTL.

The compact derivative ``ring_hough_compact`` is derived in the same way for
65% starting utilization. The changed RTL, which carries the saturation flag,
synthesizes to 38,620 cells with 7,995 registers, and with every flip-flop
counted as its scan twin its cells and the 15 macros cover 1.822 mm2
(1,822,147 um2). At 65% the core needs 1.822 / 0.65 = 2.803 mm2, which at
1.3:1 gives a core of 1,911.36 x 1,466.64 um in whole sites and rows. With the
same margins the die is 1,926.72 x 1,481.76 um, or 2.855 mm2, under the
derivative's ceiling of 2.87 mm2 (2.87e6 um2 in its limits). The project's
floorplan check measures the die area from the DEF and holds it to that
ceiling, because sign-off's area figures count the bounding box. From release
1.4 the derivative's netlist carries clock gates in place of most enable
selects and synthesizes to 29,605 cells, which at 65% would give a die 4%
smaller. The outline is kept as given (``DIE_SIZE``), at a starting
utilization of 62.8%, and the floorplan check holds the die to it.

The derivative's utilization is set by the openings of the macro rows rather
than by cell density. The macros block Metal1 to Metal4, and every wire into
an SRAM channel leaves through a gap between pairs or an end of the row, so
every gap stays 40 um and both ends of both rows stay open (the design review,
finding D1). At 70% the core would be only 1,841 um wide, while four histogram
pairs with 40 um gaps need 1,800 um, which leaves about 20 um at each end.

All pins of a macro lie on one long edge, on Metal2. The macros are placed in
facing pairs, the upper one in R0 with its pins on its lower edge and the
lower one in MX with its pins on its upper edge, so that a channel of about
60 um separates the two pin edges. The channel holds both banks'
read-increment-write logic and registers. R0 and MX
are the only orientations allowed, because the macros' supply pins run
upright on Metal4 and the Metal5 stripes must cross them.

===========================  =====================================================================
Region                       Contents
===========================  =====================================================================
north edge, west to east     histogram pairs H0/H1, H2/H3, H4/H5, H6/H7, 40 um apart
south edge, west to east     test pin gap, replay pair R0/R1, accumulator pairs A0/A1 and A2/A3,
                             40 um apart
middle band, west            hit intake at the west pins, configuration, locus table with its
                             pins facing south
middle band, center          lanes and scatter below the histogram pairs, peak finder
middle band, east            axis vote above the accumulator pairs, argmax, output at the east
                             pins
middle band, south           memory test controller near the test pins
===========================  =====================================================================

A histogram pair is 420 um wide and 137 + 60 + 137 = 334 um high, and the
north row is 4 x 420 + 3 x 40 = 1,800 um long, which leaves about 158 um at
each end of the 2,116 um core. The south row is
416.6 + 2 x 702.8 + 2 x 40 = 1,902 um long, and its free 214 um at the west
end and its gaps let the test pins in. The replay pair is
118.8 + 60 + 118.8 = 298 um high and the accumulator pairs 334 um, so the
middle band is about 1,625 - 2 x 334 = 957 um high. The clock and reset pins
enter through the middle gap of the north row, the hit stream pins at the
middle band of the west edge and the candidate pins at the middle band of the
east edge.

The compact derivative arranges the regions as below, with positions over the
core's lower left corner (run route-3).

===========================  =====================================================================
Region                       Contents
===========================  =====================================================================
north edge, west to east     histogram pairs H0/H1, H2/H3, H4/H5, H6/H7, 40 um apart, centered,
                             with about 55 um free at each end
south edge, west to east     test pins and memory test controller in the free west part of about
                             425 um, accumulator pairs A0/A1 and A2/A3, 40 um apart and 40 um
                             clear of the east core edge
middle band, west            hit intake at the west pins, configuration, locus table with its
                             pins facing south, 120 um from the west core edge and 40 um below the
                             north row, as in the released layout
middle band, center          lanes and scatter below the histogram pairs, peak finder
middle band, east            axis vote above the accumulator pairs, argmax, output at the east
                             pins
middle band, south           replay pair R0/R1, west edge at 568 um and bottom at 437 um, about
                             100 um above the south row
===========================  =====================================================================

The north row of 1,800 um leaves about 55 um at each end of the 1,911 um core.
The south row is 2 x 702.8 + 40 = 1,446 um long, and with the 40 um clearance
at the east end it leaves about 425 um free at the west end. The middle band
is about 789 um high between the rows. The replay pair no longer fits the
south row. It is read once per replayed hit with its read data registered at
the macro, so its place is set by the wiring around it instead of its timing.
It keeps the climbs into the A0/A1 channel and the path of the event record
to the axis stage clear, as judged from the congestion map at global route
(run place-2). Every test pin of the derivative enters through the free west
part of the south row, where a placement guide of 400 x 320 um over the
core's corner also holds the memory test controller's registers during
global placement (run route-3), and the clock and reset pins enter through
the middle gap of the north row.

Soft blockages at the mouths of the SRAM channels keep the placer from
filling them with unrelated logic.

Spare-cell groups are placed so that every standard cell has one within
150 um, before and after a change built from them. A group holds a NAND, a
NOR, an inverter, an XOR, a scan flip-flop and a mux, with their inputs tied
off, about 140 um2. The gates are of double strength and the inverter of
fourfold, since a change drives routes of up to 300 um round the macros from
them. A change takes whole groups near the logic it changes, so
the groups sit on a grid of at most 130 um pitch: a point is then at most
130 / sqrt(2) = 92 um from a node, and a cell beside a used group is at most
about one pitch, 130 um, from the next one. A node that falls on a macro moves
to the nearest free row site, often the channel of its pair. About 17 x 13 =
221 groups take about 0.03 mm2. Nine more stand beside the registers whose
nets the metal-only change taps (the histogram banks' valid and the output
head's bit 63), so that its taps stay within 150 um.

Decap fills at least half of the empty row sites outside the SRAM channels and
is placed before detailed routing. The core outside the macros is about
3.13 - 1.04 = 2.09 mm2, the channels take about 0.21 mm2, and the cells about
0.6 mm2, so about 1.3 mm2 of row sites is empty and at least 0.65 mm2 of it
takes decap. In run signoff-5, 221 spare groups are placed on a 17 x 13 grid
of 124.5 x 125.0 um (93 of them moved off macros), the farthest cell lies
88.5 um from a group, and decap fills 0.80 mm2 of the 1.33 mm2 of empty row
sites outside the seven channels, 60.0%.

Power
=====

Signals route on Metal1 to Metal5. The grid uses Metal1 rails in the rows,
Metal5 stripes across the whole core, the macros' own grids where the Metal5
stripes cross their Metal4 supply pins, and TopMetal1 stripes running
north-south in VDD and VSS pairs. TopMetal2 belongs to the chip. The block
carries only metal fill on it, for the layer's density rule, in a fill cell of
its own, and keeps that fill out of a full-height corridor 40 um wide over each
feed position, where the chip's straps come down to the supply pins (the
integration document, section Outline and pins, sizes the corridor).

Each rail is fed at five points only, where the chip's TopMetal2 straps cross
the north and south edges. VDD is fed at three points on the north edge and
two on the south, and VSS at two on the north and three on the south. The
points are spread evenly in x and alternate between the rails, so that every
TopMetal1 stripe pair at a feed position is fed with one rail at each end.
The positions are given in the integration document, section Supply taps.

The static drop limit is 2% per rail at 1.25 times the power of the overlap
workload. A static drop is linear in current, so the limit at the workload's
own power is 2% / 1.25 = 1.6%, which is 19.2 mV at the nominal 1.2 V. The
drop is analyzed with the activity of the workload's power window. A first
estimate of the drop is 4 to 15 mV at 1.25 times the power, against 24 mV.

The project's own analysis takes the kit's resistance for every layer, the
technology LEF's sheet resistance of each metal and resistance of each cut
(20 ohm a Via1 to Via4 cut, 4 ohm a TopVia1 cut). In run signoff-9 the
changed block's workload power window draws 67.89 mW, and sign-off's static
drop at that power is 0.68%. The project's analysis at 1.25 x 67.89 = 84.9 mW
gives 15.3 mV (1.28%) on VDD and 14.9 mV (1.24%) on VSS, with the worst
points near (1,307, 783) and (1,318, 771) um (run drop-1). The figure moves
most with the Metal1 rails, the Metal5 stripes, the two-cut via stacks from
each rail to the stripes and the TopVia1 cuts, and by 0.1 mV at most with
Metal2 to Metal4. Releases up to 1.2 read 1.39% on VDD, because the
platform's estimate settings had given Metal1 ten times the kit's sheet
resistance and every cut a tenth of the kit's resistance. On the block laid
out again for release 1.3 (run signoff-10), on the same power grid, the
changed block draws 67.91 mW, sign-off's drop is 0.70%, and the project's
analysis gives 1.28% on VDD at 1.25 times that power. With the memory test
request repair of release 1.6 (run signoff-13) these are 67.94 mW, 0.70% and
1.30%.

The compact derivative of release 1.3 draws 68.00 mW on the same workload
(run signoff-10). The chip's next revision asks each engine for 15% less, so
the derivative's goal is 0.85 x 68.00 = 57.8 mW. Release 1.3 put 28.2 mW of
the derivative's power into the clock pins of its flip-flops and 13.5 mW into
its clock tree, while the registers with an enable held their value on most
cycles of the event (run measure-1), so the gates of section Clocks, reset and
test take the derivative to 54.49 mW (run gate-1). Its drop limits stay 2% at
1.25 times its power and 1.6% at its power. The project's analysis at
1.25 x 54.49 = 68.1 mW gives 0.97% on VDD and 0.99% on VSS, on the same grid
and feed points as release 1.3 (1.21% on VDD at 1.25 x 68.00 mW).

Timing budgets
==============

SRAM read data arrives late. The slow-corner Liberty of the macros gives the
access times below, from the fastest to the slowest entry of their tables.

===================  ====================
Macro                Access at slow (ns)
===================  ====================
2P 256x16            5.07 to 5.21
2P 256x32            5.25 to 5.39
1P 256x64            5.15 to 5.29
1P 256x32            5.13 to 5.26
===================  ====================

For the slowest, the read path keeps 7.5 - 1.05 x 5.39 - 0.23 - 0.3 = 1.3 ns
for the wire to its register, after the 5% derate, the 0.23 ns setup
uncertainty and the scan flip-flop's setup of 0.2 to 0.35 ns. Read data is
therefore registered at the macro pins, with no logic in between. The
read-increment-write loop then starts from a register, and has
7.5 - 0.23 - 0.6 + 0.38 = 7.05 ns, less the derate, for the forwarding
select, the saturating add and the wire along a pin edge of up to 700 um. Here
0.6 ns is the flip-flop's clock-to-output at a moderate load and 0.38 ns the
least negative setup of the write data pins. The write pins need up to 1.0 ns
of hold at the slow corner and 0.4 ns at the fast corner, so the short paths
into the macros take hold buffers. These figures are estimates until the
placed timing report at the slow corner.

Port delays count from the mean clock arrival at the registers, so the clock
insertion delay doesn't eat into them. Every port is registered next to its
pins.

=============================  ========  ===============  =======================
Port                           Outside   Inside           Load or driver
=============================  ========  ===============  =======================
``hit_valid``, ``hit_data``    2.8 ns    4.2 ns           ``sg13g2_buf_4``
``hit_ready``                  2.8 ns    4.5 ns           10 fF
``cand_valid``, ``cand_data``  4.0 ns    3.3 ns           20 fF
``cand_ready``                 4.0 ns    3.0 ns           ``sg13g2_buf_4``
test pins in func              3.75 ns   3.2 to 3.5 ns    10 fF, ``sg13g2_buf_4``
every pin in the test modes    10 ns     29.5 to 29.8 ns  10 fF, ``sg13g2_buf_4``
=============================  ========  ===============  =======================

The inside budget is the period less the outside delay and the 0.23 ns
uncertainty, and for inputs less about 0.3 ns of setup as well. The hit stream
counts 2.8 ns in both directions because the concentrator is adjacent, and
the candidate stream 4.0 ns because the fitter is across the die. ``rst_n``
and ``bist_start`` have no clocked budget. Their wires to the synchronizers
are bounded to half a period, and hold is not checked on them.

The clock insertion delay is at most 3.0 ns and the skew at most 0.6 ns. Both
engines and the concentrator are built to these figures, so that the top
balances them without delay cells. The tree drives 7,978 flip-flops, six
clock gates, the 230 spare flip-flops and 54 macro clock pins, from the middle
of the north edge across a core of 2.1 x 1.6 mm, from a ``sg13g2_buf_16``
root.

The tree is built and balanced on placement estimates, which run straight
across the SRAMs, while its routes must go round them, since the SRAMs block
Metal1 to Metal4 and Metal5 runs east-west. A branch whose two buffers the
legaliser puts on either side of the locus table is routed round the table's
end, several times its span. The tree's nets are therefore routed on Metal4
and Metal5, whose resistance is about a quarter of Metal2's, and after the
first global route every tree buffer is sized up until its output slew on the
global routes is at most 0.14 ns at the slow corner (run clock-1). A leaf
spans 100 um at most, less than a macro's height, so that no leaf drives
registers on both sides of a macro, the builder estimates the tree's wires
with the values of Metal4 and Metal5, and its upper branches take a repeater
every 600 um, which gives a tree of 10 levels (run clock-3).

=========  ==================  ==========
Corner     Insertion (ns)      Skew (ns)
=========  ==================  ==========
slow       1.570 to 1.931      0.361
typical    0.990 to 1.252      0.262
fast       0.664 to 0.880      0.216
=========  ==================  ==========

These figures come from the project's clock check of run signoff-10, over
every register and macro clock pin of the changed database, on its extracted
wires, with the 5% derate on every arrival, and are the same in the three
modes. On the frozen database of the same run sign-off's own skew over the
register clock pins alone is 0.330 ns, its clock slew at the typical corner
59.7 ps, its setup slack +0.595 ns at the slow corner and its hold slack
+0.123 ns at the fast corner.

The worst path of each class in functional mode, from ``make margins`` in the
same run:

==================================  ==============  ==============
Class                               Setup, slow     Hold, fast
==================================  ==============  ==============
read-increment-write loops          +0.919 ns       +0.204 ns
SRAM read data                      +0.601 ns       +1.649 ns
input ports                         +0.805 ns       +0.124 ns
output ports                        +1.934 ns       +0.131 ns
reset and test pins                 +1.977 ns       +0.124 ns
scan data (shift mode, 40 ns)       +28.227 ns      +0.124 ns
all paths                           +0.601 ns       +0.124 ns
==================================  ==============  ==============

The loops are measured at the write data and byte mask pins of the vote banks
and at the forwarding registers. These slacks come from the flow's own
extraction with sign-off's corner scaling, so they differ from sign-off's by a
few tens of ps. The worst path of all is the read of accumulator bank 3's
SRAM into its read register.

Speed grade
===========

The speed grade ``ring_hough_fast`` is the compact derivative, with its clock
gates and on its outline, closed at 150 MHz (a 6.666 ns period in ``func``).
The ports, their function and protocol, the pin order, the grid and feed
points, the modes and every other target are the compact derivative's. The
outside delays of both streams are absolute, because the wires outside do not
scale with the clock, and the test pins and ``rst_n`` keep half a period.

=============================  ========  ===========
Port                           Outside   Inside
=============================  ========  ===========
``hit_valid``, ``hit_data``    2.8 ns    3.34 ns
``hit_ready``                  2.8 ns    3.64 ns
``cand_valid``, ``cand_data``  4.0 ns    2.44 ns
``cand_ready``                 4.0 ns    2.14 ns
test pins and ``rst_n``        3.333 ns  half a period
=============================  ========  ===========

The SRAM read limits the period. The slowest access leaves
6.666 - 1.05 x 5.39 - 0.23 - 0.3 = 0.48 ns for the wire to the read register
and for the macro clock's lag behind the register's, and a flip-flop endpoint
gets 6.666 - 0.23 - 0.6 - 0.3 = 5.54 ns less the derate. Each macro's read
port clock is therefore taken from one tree buffer before its leaf, so that
it comes at the early side of the registers' window (useful skew inside the
0.543 ns of skew kept), and the loop, its take, the argmax and the scatter's
enqueue are re-timed in the speed grade's own RTL patches.

============================================  ================================================
Change                                        Latency
============================================  ================================================
vote bank adds from registered words, take    none in the center stage; the take word reaches
registered at the bank                        the peak finder and the argmax a cycle later
clamp registered at the bank                  the saturation flag reaches its part register
                                              one edge later and is read as before
argmax compare tree, one more stage           the axis search of a candidate ends two cycles
                                              later, with the take register's cycle
peak readout                                  one cycle, and one more for each window with a
                                              bin over the threshold while five words are in
                                              flight
scatter level as a thermometer code           none
copy of the intake state for ``hit_ready``    none
============================================  ================================================

The center stage keeps 16.0 cycles a hit on the overlap workload. On that
workload the event period grows from 3,611.55 to 3,612.82 cycles and the time
from the end-of-event word to the first candidate word from 2,185.55 to
2,188.82 cycles (run loop-1). The first word of the next event can also be
taken later, by the readout's extra cycles and, where the axis stage is the
slower, by the argmax's; words within an event are taken on the same cycles
as before.

Power rises with the clock. At 150 MHz the speed grade draws 63.19 mW on the
overlap workload at the typical corner (run signoff-12), against the
next revision's energy a cycle, 57.8 x 150 / 133.33 = 65.0 mW. Its drop limits
stay 2% at 1.25 times that power and 1.6% at it. The project's analysis at
1.25 x 63.19 = 79.0 mW gives 1.14% on VDD, on the compact derivative's grid
and feed points.

Sizes and margins
=================

The remaining sizes are set against the overlap workload.

====================  ============================  ==============================================
Size                  Value                         Margin
====================  ============================  ==============================================
replay buffer         256 hits                      56 hits over the workload's 200
candidates            8 an event                    twice the workload's 4 rings
vote counters         8 bits, saturating at 255     a ring of about 40 hits gives its center and
                                                    its axis bin of the order of 40 votes
hit count             10 bits, saturating at 1023   5 times the workload's 200 hits
====================  ============================  ==============================================
