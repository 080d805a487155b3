spares-2: every tap of the metal-only change within 150 um
=========================================================

The plan of the metal-only change on the release 1.2.1 database (0be2bd9,
rebuilt here) had five taps over the 150 um budget of a tap, not two. Three
of them stand on the vote mux of a histogram bank, which taps the bank's valid
on its select and its take on one data input.

Bank 3 holds valid only in the channel above its macro (``add_valid`` and the
hold copy that drives the macro's write enables) and every copy of take in
the channel below. The shortest route between the two is about 430 um round
the macro's east end, so no spare cell, wherever it stands, has both taps
within 150 um. The plan also chose the mux by its distance to the hold copy,
which it measured at the macro's centre, 91 um away, and then connected
``add_valid`` instead, because a copy that reaches a macro pin is left alone.
That tap came to 574.2 um. Bank 5's second vote mux was chosen the same way
(121 um to the macro centre, 540.6 um connected). The groups in the H4/H5
channel near valid were all used by banks 4 and 5, and opening another would
have left cells of the channel without a complete unused group. The taps of
the record's accept and of the output head's select (227.5 and 198.4 um)
came from cells chosen by the centre of their inputs alone.

Three changes were made. The plan measures each tap to the copy that the
connection will take (the macro pins and copies at the fanout limit left
out), takes a spare whose tap is over 150 um only where no other will do,
and fails on any tap over 150 um. Where a bank's valid and take lie more
than 300 um apart along the route, an XOR beside valid relays it to the vote
mux beside take, so the long wire is a new net driven by a spare. Only bank
3 gets one. In the block's layout, a spare group now stands beside each
histogram bank's valid register and the output buffer's bit 63 head register
(``SPARE_BESIDE`` in ``flow/config.mk``), 9 groups with 54 spare cells and 27 tie cells in
addition to the 221 of the grid. The derivative sets it empty.

Each fix alone falls short. The new plan on the released placement failed
with three taps over budget::

  FAIL tap u_center.g_bank[5].valid on u_center.g_bank[5].u_bank.add_valid to spare_1065_1445_mux/S is 189.7 um, over 150 um
  FAIL tap u_center.g_bank[7].valid on u_center.g_bank[7].u_bank.add_valid to spare_1937_1447_mux/S is 166.3 um, over 150 um
  FAIL tap head_load on _02938_ to spare_1936_695_mux/S is 198.4 um, over 150 um

The released plan on the new placement still tapped bank 3's valid at
582.0 um.

The figures below come from ``make eco-spares eco-timing`` on a full rebuild
of the block with both changes, from synthesis, in this branch.

================================  ===================================  ===================================
Tap                               Release 1.2.1                        spares-2
================================  ===================================  ===================================
bank 3 valid                      ``spare_811_1276_mux/S``, 574.2 um   ``spare_817_1447_xor/A``, 8.1 um
bank 3 take                       ``spare_811_1276_mux/A1``, 168.7 um  ``spare_811_1276_mux/A1``, 37.6 um
bank 5 valid, second vote         ``spare_1309_1276_mux/S``, 540.6 um  ``spare_1315_1447_mux/S``, 11.2 um
bank 5 take, second vote          ``spare_1309_1276_mux/A1``, 52.9 um  ``spare_1315_1447_mux/A1``, 120.4 um
accept, record bit                ``spare_1065_820_mux/S``, 227.5 um   ``spare_1065_820_mux/S``, 71.0 um
head select                       ``spare_1936_695_mux/S``, 198.4 um   ``spare_1943_542_mux/S``, 51.2 um
taps over 150 um, of 81           5                                    0
longest tap                       574.2 um                             120.6 um (``scanning``)
================================  ===================================  ===================================

==========================================  ==================  ==================
Spare check                                 Release 1.2.1       spares-2
==========================================  ==================  ==================
groups, used by the change                  221, 61             230, 65
farthest cell from a group, frozen          88.5 um             89.7 um
farthest cell from a complete unused group  149.8 um            146.1 um
farthest cell from an unused NAND           145.3 um            135.1 um
farthest cell from an unused NOR            146.2 um            142.8 um
farthest cell from an unused inverter       138.5 um            139.2 um
farthest cell from an unused XOR            128.6 um            123.3 um
farthest cell from an unused flip-flop      137.2 um            138.6 um
farthest cell from an unused mux            143.4 um            141.3 um
spare XORs used                             2                   5
==========================================  ==================  ==================

The change routed with 0 router and 0 antenna violations and added, moved and
removed no cell (``metal eco: cells 243800 against 243800, 0 moved or
removed``). Two of the five XORs are new relays on the flag's register
outputs (``spare_942_1447``, ``spare_1439_1447``), placed because the
changed choices moved cells farther apart.

The rebuilt layout does not close timing, before or after the change, and
this run does not establish why. The frozen database misses setup at the slow
corner by 1.461 ns (released +0.272 ns on the same flow) on a memory test path
from ``u_axis.g_bank[1].u_bank.read_word[18]`` to ``u_mbist.fail_map[9]``
whose slews of 1.0 to 2.0 ns the repair left, and has one slew violation at a
macro input (``B_DIN[6]`` of H4, 0.60 ns). The global route stage read
-4.447 ns before repair against -2.557 ns released. The changed design reads
setup -2.489 ns at the slow corner, hold -0.010 ns at the fast corner and one
clock leaf with 9 loads against the fanout limit of 8
(``clkbuf_leaf_71__00661_``). The loops lose 0.046 to 0.429 ns and
``u_axis.g_bank[0]`` gains 0.012 ns, all still positive. Sign-off, the
equivalence check and the scan shift simulation were not run.

The derivative's spares DEF from ``make VARIANT=compact spares`` is the same,
byte for byte, with and without these changes (181 groups).
