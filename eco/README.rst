Saturation flag change
======================

The metal-only change after RTL freeze drives bit 63 of every candidate word
with the event's saturation flag, as the interface document specifies in its
sections Candidate words and Saturation flag. The frozen RTL and scripts stay
as they are, so that make still rebuilds the frozen database. The RTL change is
``rtl.patch`` in this folder, which make applies to a copy of the sources. The
copy, synthesized, is the reference netlist of the change, and the layout
builds the same logic from spare cells.

Logic
-----

Every vote bank already forms a clamp signal for an add that is valid, not a
take, and saturating in any byte. The frozen RTL leaves it unconnected. The two
banks of each facing pair share one register at the mouth of their channel,
which holds the OR of their clamps for one cycle.

==========================  =================  ==============================
Register                    Banks              Pair
==========================  =================  ==============================
``u_center.pair_clamp[0]``  histogram 0 and 1  H0/H1
``u_center.pair_clamp[1]``  histogram 2 and 3  H2/H3
``u_center.pair_clamp[2]``  histogram 4 and 5  H4/H5
``u_center.pair_clamp[3]``  histogram 6 and 7  H6/H7
``u_axis.pair_clamp[0]``    accumulator 0, 1   A0/A1
``u_axis.pair_clamp[1]``    accumulator 2, 3   A2/A3
==========================  =================  ==============================

The center part of the flag is set by any histogram pair during the center
vote. At the end of the peak readout it is copied into a register held with the
candidates and cleared on the same edge, and the copy goes to the axis stage in
the event record. The axis part is set by either accumulator pair during the
record's axis vote and is cleared when the record is taken. At the hand-off,
where the argmax or the empty-word path passes the event's results to the
output, the OR of the record's copy and the axis part is held with the other
results. The hold is needed because the axis stage can take the next record
while the words of this one are still leaving. Bit 63 of each word comes from
the held flag and passes through the two-entry output buffer in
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
``u_axis.axis_saturated``                  axis stage clock     either accumulator pair       record taken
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

The change adds 11 flip-flops. The two flip-flops of bit 63 in the output
buffer exist in the frozen netlist, holding 0, and only their inputs change.
The synthesized counts come from ``make eco-synth``, taken as the cells whose
every load is a new register, bit 63 of the output buffer or another such
cell. Three of those cells replace the frozen cells at the inputs of the two
bit-63 flip-flops. The spare-cell counts are a mapping by hand onto the spare
group's NAND, NOR, inverter and mux, assuming that the banks' carry nets are
available in true form. The layout stage sets the final figure from the nets
that the frozen netlist holds.

==================================  =====  ================================  ==========================
Function                            Flops  Synthesized cells                 Spare cells (estimate)
==================================  =====  ================================  ==========================
histogram clamps and pair ORs       4      12 nand2, 8 nand3                 16 NOR, 12 NAND
accumulator clamps and pair ORs     2      4 nand3, 3 nand2, 1 nand2b,       12 NOR, 10 NAND, 4 INV
                                           1 nand4, 1 and3, 2 a21oi,
                                           1 o21ai
center part                         1      1 nor4, 1 nor2b, 1 nor3           5 NOR, 1 NAND, 1 INV
copy at the end of readout          1      1 a22oi, 1 inv                    1 MUX
record bit                          1      1 a22oi, 1 inv                    1 MUX
axis part                           1      1 nor3, 1 a21oi                   1 NOR, 1 NAND, 1 INV, 1 MUX
OR at the hand-off and hold         1      2 nor2, 1 nor3                    1 NOR, 1 INV, 1 MUX
bit 63 of the output buffer         0      2 a22oi, 2 inv, 1 o21ai           2 NAND, 1 MUX
total                               11     50                                35 NOR, 26 NAND, 7 INV,
                                                                             5 MUX
==================================  =====  ================================  ==========================

A spare group holds one NAND, one NOR, one inverter, one XOR, one scan
flip-flop and one mux. An accumulator pair's clamps take about 13 gates and a
histogram pair's about 7. They draw on four to six groups near an accumulator
channel and two to four near a histogram channel, depending on how the gates
are spread over the groups' cell types. Eleven
flip-flops can't join the eight scan chains in equal numbers, so the chains
grow from 997 or 998 flip-flops to 998 or 999.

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

The sign-off configuration ``signoff/ring_hough_eco.toml`` includes the same
locked limits under the name ``ring_hough-eco``, a variant of ``ring_hough``.
So far it holds the function checks' settings, the files that the layout of
the change will give, a frozen table against the frozen database
(``build/ring_hough/eco/ring_hough.def``: ports, pins, pin order, outline,
placement and base layers) and goals of no cell added, moved or removed.

Status
------

``signoff run signoff/ring_hough_eco.toml --only
lock,design,bench,coverage,mutants`` passes lock and design. The bench fails
in the runs ``saturation`` and ``reset_stages``, because the frozen testbench
fails any word with bit 63 set and both runs clamp. Coverage and mutants can't
run while a bench run fails. The testbench change is a second patch in this
folder, which the same rules apply. The layout of the change is not built yet.
