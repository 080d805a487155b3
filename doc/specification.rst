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

After the event's last vote, every bin is examined in scan order. Neighbours
outside the plane count as 0. Bin ``(y, x)`` with ``v`` votes is a local
maximum when

- ``v`` is greater than the event's PEAK_THRESHOLD,
- ``v`` is greater than each neighbour that comes later in scan order
  (``(y, x+1)``, ``(y+1, x-1)``, ``(y+1, x)``, ``(y+1, x+1)``), and
- ``v`` is not less than each neighbour that comes earlier
  (``(y-1, x-1)``, ``(y-1, x)``, ``(y-1, x+1)``, ``(y, x-1)``).

So a flat pair gives one maximum, the earlier one. The maxima are then taken in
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
