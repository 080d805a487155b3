bench-1: first testbench runs and the mutant netlist
====================================================

All twelve runs of the testbench passed on the RTL in the sign-off command's
Verilator build and in the simulator. Two problems showed up on the way.

With ``rst_n`` low from time zero, Verilator never reset the flops behind
clock gates, because a reset that is low from the start gives no falling edge
and the gated clocks do not run during reset. The configuration unit then kept
a radius window of 0, and five runs failed with empty axis fields, for example
expected ``1000187a4010300c`` and got ``1000187a4000000c``. The event-driven
simulator passed. The testbench now holds ``rst_n`` high for three cycles
before the first reset, so that the reset arrives as an edge. The design
still depends on that edge in a two-state simulator, which is noted as a
weakness; silicon's asynchronous clear does not.

The mutant check could not start: with no mutant on, 9 of 12 runs failed on
the netlist that the sign-off flow builds from the RTL. A waveform of that
netlist showed the locus holding register keeping only its first quarter
(``0x7f`` instead of ``0x007f007f007f007f``). The RTL wrote the quarter with
an indexed part-select, ``locus_data[16*index[1:0] +: 16]``, which the netlist
turned into a part-select of a wider vector at a signed offset; in Verilator
that select kept the first quarter's position whatever the index. The RTL now writes the four quarters in a
case statement (commit 11c4e34), and the mutant runs start.

==========================  =================================  ==================
Check                       Before                             After
==========================  =================================  ==================
mutants, unmutated runs     9 of 12 fail                       12 of 12 pass
mutants, all modules        not run                            24 of 30 (80%)
mutants, control logic      not run                            passes
==========================  =================================  ==================

The mutant figure is below the bar of 85%, and its survivors are listed in
signoff/pending until the testbench catches them.
