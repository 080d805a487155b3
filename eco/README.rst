Saturation flag change
======================

The metal-only change after RTL freeze drives bit 63 of every candidate word
with the event's saturation flag, as the interface document specifies in its
sections Candidate words and Saturation flag. The frozen RTL and scripts stay
as they are, so that make still rebuilds the frozen database. The frozen RTL
carries the memory test request repair, which the frozen database takes in
its ECO stage (``repair/``), and the change is built on that
database. The RTL change is
``rtl.patch`` in this folder, which make applies to a copy of the sources. The
copy, synthesized, is the reference netlist of the change, and the layout
builds the same logic from spare cells.

Logic
-----

Every vote bank already forms a clamp signal for an add that is valid, not a
take, and saturating in any byte. The frozen RTL leaves it unconnected. The two
histogram banks of each facing pair share one register at the mouth of their
channel, which holds the OR of their clamps for one cycle. The patch adds a
per-byte output to the vote bank (``byte_clamp``), and each accumulator pair
has one register for each byte position, which holds the OR of that byte's
clamps in the two banks.

The accumulator pairs are registered by byte because of timing. Their byte
carries settle 7.5 to 7.9 ns after the clock edge at the slow corner, and the
four bytes of a bank lie along a 700 um channel, so one register for the pair
could not be reached from the far bytes in the rest of the cycle. With one
register for each byte, each carry feeds only the logic of its own byte
position, and the OR of the eight registers into the axis part has a whole
cycle.

===================================  ===================  =====  ======
Register                             Banks                Pair   Bytes
===================================  ===================  =====  ======
``u_center.pair_clamp[0]``           histogram 0 and 1    H0/H1  all
``u_center.pair_clamp[1]``           histogram 2 and 3    H2/H3  all
``u_center.pair_clamp[2]``           histogram 4 and 5    H4/H5  all
``u_center.pair_clamp[3]``           histogram 6 and 7    H6/H7  all
``u_axis.pair_clamp[0]`` to ``[3]``  accumulator 0 and 1  A0/A1  0 to 3
``u_axis.pair_clamp[4]`` to ``[7]``  accumulator 2 and 3  A2/A3  0 to 3
===================================  ===================  =====  ======

Register ``u_axis.pair_clamp[4 * pair + byte]`` holds byte ``byte`` of
accumulator pair ``pair``.

The center part of the flag is set by any histogram pair during the center
vote. At the end of the peak readout it is copied into a register held with the
candidates and cleared on the same edge, and the copy goes to the axis stage in
the event record. The axis part is set by any of the eight accumulator
registers during the record's axis vote and is cleared when the record is
taken. At the hand-off, where the argmax or the empty-word path passes the
event's results to the output, the OR of the record's copy and the axis part is
held with the other results. The hold is needed because the axis stage can take
the next record while the words of this one are still leaving. Bit 63 of each
word comes from the held flag and passes through the two-entry output buffer in
``cand_data[63]`` and ``spare_data[63]``, with the same select as the other
bits, so a waiting word keeps its own flag.

=========================================  ===================  ============================  ==========================
Register                                   Clock                Set or loaded                 Cleared
=========================================  ===================  ============================  ==========================
``u_center.u_peak_finder.clamp_seen``      core clock           any histogram pair            memory test flush, end of
                                                                                              readout
``u_center.u_peak_finder.saturated``       peak finder clock    ``clamp_seen`` at the end of  reset
                                                                readout
``u_axis.record[720]``                     axis stage clock     the copy, when the record is  reset
                                                                taken
``u_axis.axis_saturated``                  axis stage clock     any accumulator register      record taken
``u_axis.u_output.held_saturated``         core clock           record flag OR axis part, at  reset
                                                                the hand-off
=========================================  ===================  ============================  ==========================

Every new register has the asynchronous reset of its neighbours. The flag is
the first field of the event record, so that the frozen record bits keep their
positions (``record[719:0]``) and the new bit is ``record[720]``.

Timing of the registered clamp
------------------------------

A registered clamp reaches its pair register on the edge of the add's write
and the part register one edge later. Neither stage reads the flag when its
readout starts. The peak readout starts when the lanes and the bank queues are
idle, so the last add of an event is written up to 2 edges after it starts
(``readout_start``). The flag is read at the end of the readout, which issues
261 words one a cycle at most, so it comes more than 256 cycles after the
event's last add. The next event votes only after the record is handed over,
and its first add is written at least 9 edges after the hand-over (the stage
table of the specification, section Vote lanes), so none of its clamps reach
the part register before the copy and the clear. The
argmax starts when the axis queues are empty, and the last axis add is written
up to 1 edge after it starts. The axis part is read at the hand-off, after at
least 32 take cycles for each candidate. An event without candidates casts no
axis vote.

The copy register runs on the peak finder's gated clock, which is on in the
scan state, and it loads on the edge that leaves that state. The axis part runs
on the axis stage's gated clock, which is on in the vote and search states. The
registered clamp of the last axis vote arrives 2 edges after the search starts,
and the search lasts at least 32 cycles, so the clock is running when it is
taken.

Cells
-----

The change adds 17 flip-flops. The two flip-flops of bit 63 in the output
buffer exist in the frozen netlist, holding 0, and only their inputs change.
The layout builds the logic from 125 spare gates and 17 spare flip-flops in 62
of the 230 spare groups. The carries of the vote banks exist in the frozen
netlist only inverted. Each carry is tapped in the group nearest that byte's
adder, and the bank's vote condition (valid and not a take) is formed once for
bytes that lie close together.

The histogram banks' byte terms are NORs, ORed on the way to the channel mouth.
The accumulator banks do not all face each other across their channel. The
adders of bytes 0 and 1 of A1 lie in the channel opposite those of A0, but
those of bytes 2 and 3 of A1, and of every byte of A3, lie on the far side of
the bank's own macro. So a byte register of a pair is placed half way along the
route between the two adders, and that route goes round the end of the macro
for six of the eight byte positions (370 to 660 um). On those routes each
bank's term is formed inverted by a MUX beside the adder and the two terms meet
in a NAND at the register. A MUX output drives such a route in about half the
time of a NOR output, whose pull-up has two transistors in series. Where the
adders face each other, each term is a NOR or a MUX, whichever spare lies
nearer the carry, and a MUX at the register ORs the two. The vote conditions of
the accumulator banks are built from an inverter and a NAND, so that the MUXes
are left for the byte terms. The plan estimates every route, tap and relay
length round the macros that lie across it.

================================  =====  ======================================
Function                          Flops  Spare cells
================================  =====  ======================================
histogram clamps (8 banks)        0      16 NOR, 16 INV, 8 NAND, 12 MUX, 1 XOR
histogram pair ORs at the mouths  4      4 MUX
accumulator vote conditions       0      8 INV, 8 NAND
accumulator byte terms (16)       0      3 NOR, 13 MUX
accumulator byte registers        8      6 NAND, 2 MUX
center part                       1      4 NOR, 3 NAND
copy at the end of readout        1      1 MUX
record bit                        1      1 MUX
axis part and its OR of 8 inputs  1      5 NOR, 3 NAND, 1 INV, 1 MUX
OR at the hand-off and hold       1      1 NAND, 1 INV, 1 MUX
bit 63 of the output buffer       0      3 MUX
relays on long new nets           0      3 XOR
total                             17     28 NOR, 26 INV, 29 NAND, 38 MUX, 2 XOR
================================  =====  ======================================

The frozen netlist has no net for the end of the peak readout. The copy loads
when the peak finder is in its scan state and the next state's low bit is set,
which happens only when the scan ends without a flush, so the load is the NAND
of a frozen net that decodes the scan state and the data input of
``u_center.u_peak_finder.state[0]``.

``scripts/eco_plan.py`` finds every tapped net by its function on random
register values, proves the candidates with the solver, and then proves the
next state of every new or changed register in the changed netlist equal to the
patched netlist's, with all registers and inputs free. A spare group is used
only if every cell keeps a complete unused group within the reach afterwards,
and the plan prefers groups that the same function already uses. The new scan
flip-flops are shared out among the chains by the least total of squared extra
wire, and each goes between two neighbours of its chain, so that the chains hold
999 or 1000 flip-flops. The longest link adds 432 um of wire.

Build
-----

``make eco-rtl`` copies ``design.json``, ``rtl/``, ``tb/`` and ``tests/`` to
``build/ring_hough_eco/src/`` and applies every ``eco/*.patch`` in name order
with ``patch -p1`` and no fuzz. A patch that does not apply stops the build.
Because the sign-off command reads the paths of ``design.json`` from the
project's root, and the testbench reads its cases from there, the copy's
``design.json`` names the copied files and every bench run gets
``+case_dir=build/ring_hough_eco/src/tests/cases``. ``make eco-synth``
synthesizes the copy into ``build/ring_hough_eco/synth/``.

The layout of the change is built on the frozen routed database, which these
rules read and never make. Each rule can be run alone, after the ones it needs.

=====================  ==========================================================
Rule                   Result
=====================  ==========================================================
``eco-plan``           the spare cells, tapped nets, clock leaves and scan links
``eco-layout``         the rewired and rerouted DEF and its netlist
``eco-timing``         every loop's setup slack before and after, the whole
                       design's setup and hold, and slew, capacitance and fanout
``eco-gds``            the changed GDS, streamed and filled as the frozen one
``check-xor``          every front-end layer against the frozen GDS
``eco-spares``         both spare checks on the changed layout
``eco-check-scan``     the floorplan and scan check, with the used spare flops
``eco-equivalence``    the changed netlist against the patched RTL
``eco-scan-sim``       the scan shift simulation through the rewired chains
=====================  ==========================================================

The sign-off configuration ``signoff/ring_hough_eco.toml`` includes the same
locked limits under the name ``ring_hough-eco``, a variant of ``ring_hough``.
It holds the function checks' settings, the files of the changed layout, a
frozen table against the frozen database (``build/ring_hough/eco/ring_hough.def``:
ports, pins, pin order, outline, placement and base layers), goals of no cell
added, moved or removed, and a fault that moves one cell of the changed GDS,
which the front-end comparison must catch.

Status
------

The figures below come from the layout of the change of release 1.3 in run
signoff-10, on the frozen database laid out again with its repair on
parasitics that include the metal fill, spare groups of double-strength gates
at a 130 um pitch and nine groups beside the tapped registers. The project's
checks and sign-off of the changed design ran in the same run.

=======================================  =====================================
Check                                    Result
=======================================  =====================================
router and antenna violations            0 and 0
cells added, moved or removed            0, 0, 0
front-end layers against the frozen GDS  7 layers, 0 shapes differ
complete unused group within 150 um      every cell, the farthest at 146.1 um
unused cell of each kind within 150 um   every cell and kind, at most 139.9 um
taps (81)                                80 within 150 um, one listed at 155.9 um
equivalence with the patched netlist     equal (solver, checker and sign-off)
scan chains and shift simulation         passes
setup at the slow corner                 +0.563 ns (frozen +0.601 ns)
setup at the slow corner with fill       +0.477 ns (frozen +0.550 ns)
hold at the fast corner                  +0.095 ns (frozen +0.124 ns)
slew, capacitance and fanout violations  0, 0, 0
=======================================  =====================================

Every read-increment-write loop keeps positive setup slack at the slow corner
on extracted routes. The loops lose 0.015 to 0.218 ns to the taps.

======================  ===========  ============
Loop                    Frozen (ns)  Changed (ns)
======================  ===========  ============
``u_axis.g_bank[0]``    2.107        2.082
``u_axis.g_bank[1]``    1.677        1.636
``u_axis.g_bank[2]``    1.042        0.924
``u_axis.g_bank[3]``    1.689        1.674
``u_center.g_bank[0]``  1.841        1.623
``u_center.g_bank[1]``  1.590        1.455
``u_center.g_bank[2]``  1.723        1.660
``u_center.g_bank[3]``  1.182        1.082
``u_center.g_bank[4]``  1.520        1.474
``u_center.g_bank[5]``  1.616        1.466
``u_center.g_bank[6]``  1.373        1.289
``u_center.g_bank[7]``  1.410        1.289
======================  ===========  ============

The first layout of the change had one register for each accumulator pair at
the channel mouth, which missed setup by 1.906 ns (A0/A1) and 0.129 ns (A2/A3).
With a register for each byte position, the layout still missed by 1.273 ns
while the plan measured distances in straight lines. The reports showed why:
the byte registers and the OR of the eight stood across the A1 and A3 macros
from half their inputs, and single-strength NORs drove the detours round the
macros' ends (up to 190 fF, slews up to 2.4 ns). The plan now measures routes
round the macros, places each byte register half way along its route, drives
those routes from MUXes and puts relays on the long nets of the OR.

In release 1.0 the worst setup path of the changed layout ended at the
histogram register of H6/H7 (``u_center.pair_clamp[3]``, +0.181 ns). On the
layouts of release 1.3's trials the same registers missed by 0.20 to 0.45 ns
where a single-strength NAND drove 91 to 121 fF round a macro, so the groups
now hold double-strength gates and a fourfold inverter, and a histogram
bank's two byte terms meet towards the channel mouth (run spares-2).

Every tap of the change must be within 150 um along the route, and the plan
fails on a longer one unless it is listed (``ECO_LISTED_TAPS``). In the
release 1.2.1 layout two taps of a histogram bank's valid signal
(``u_center.g_bank[3]`` and ``[5]``) reached their spare MUX only round the
end of a macro, 574.2 and 540.6 um along the route, and three more were 168.7
to 227.5 um. An XOR beside valid now relays it to the vote MUX beside take
wherever no free MUX reaches both, and a spare group stands beside each
histogram bank's valid register and the output buffer's head register. One
tap stays over the budget and is listed: the take of accumulator bank 3
(``u_axis.g_bank[3]``) reaches its inverter 155.9 um along the route, because
that bank's channel is closed at its east end and the groups within reach
there are needed to keep every cell a complete unused group (run spares-2).
