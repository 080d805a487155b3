bench-3: memory test with a stuck bit, and the survivors of bench-2
===================================================================

The memory test was run with one read data bit of a macro held at a constant,
to check ``bist_fail`` and ``bist_done`` against the interface document,
section Memory test. The run holds the bit from the rising edge of
``bist_start`` to the rise of ``bist_done``, once in each of the three groups:
histogram bank 3 (bit 5 at 0), replay buffer 1 (bit 17 at 1, with the request
in mid-event) and the locus table (bit 40 at 0). It passed in the sign-off
command's Verilator build and in the simulator.

==============================================  ================================================
Check                                           Result
==============================================  ================================================
``bist_done`` after the request                 falls when the request is taken, as in a clean
                                                test
length of the test                              7,695 edges from ``bist_start`` rising, equal to
                                                a clean test in all three groups
``bist_fail`` while the test runs               stays 0
``bist_fail`` when ``bist_done`` rises          1, and both hold for 2,000 cycles and through
                                                two events
next clean test                                 ``bist_fail`` falls when its request is taken
                                                and is 0 when ``bist_done`` rises
reset after a failed test                       clears both outputs
block after a failed test                       clear sweep, ``partial`` and ``no_table`` on the
                                                first event, event numbers from 0, and words as
                                                predicted once the table is reloaded
==============================================  ================================================

The run is not part of the bench. A held read bit can only be forced inside
the design, because no port reaches the fail path with fault-free macros, and
sign-off's design check fails a bench that reaches inside the design. The bench
also has its twelve runs, the most that sign-off takes. The run is kept out of
the repository until it has a place in sign-off. The memory test simulation on
the final netlist (``make bist-sim``) still holds one read data bit at 0.

The interface document does not say everything that the run checks. It does
not say whether ``bist_fail`` may rise before ``bist_done``, nor whether a
fault ends the test early. The run takes both as no, from "``bist_done`` rises
when the test ends, and ``bist_fail`` is then the OR of the fail map". Nor does
it give the bit order of the fail map, which is not seen at the ports, so the
run checks only the OR. That the block behaves after a failed test as after a
clean one is also taken from the document's silence.

Simulator
---------

In the simulator every run exited with 1 before this change, although each
printed ``BENCH PASS``. The locus table's assertion on a read and a write in
one cycle failed at 18.75 ns, on the second clock edge before the power-on
reset, because the registers were still unknown in the four-state simulation.

The bench now lowers ``rst_n`` 1 ps after time 0 with ``test_mode`` high, so
that the reset reaches the gated flip-flops as an edge through the reset
bypass, and drops ``test_mode`` on the first falling clock edge. ``rst_n``
rises on the same edge as before, and is low three cycles longer. Lowering
the reset before the first clock edge without the bypass made Verilator fail
several runs with empty axis fields, as in bench-1. The likely cause is that
the synchronizer's output can start at 0 in a two-state simulation and then
never falls, which was not traced in a waveform. With the change, all twelve
runs print the same lines as before in Verilator and in the simulator, and
the simulator exits with 0. Sign-off's netlist simulation (``--only
gatesim``) passes with the change, 24 of 24 items.

Survivors
---------

The mutant draw is the same as in bench-2 (the numbers below are those of the
mutant check's list), and no survivor was caught by a bench run. The stuck-bit run catches the state decode of ``bist_fail``
(survivor 19), checked by hand with the mutant written into a copy of the RTL:
``bist_fail`` stays high into the next test. Because the run is not part of
the bench, the mutant remains a survivor.

==========================================  =====================================================
Survivor                                    Why no port shows it
==========================================  =====================================================
locus table read enable during a write      a write is granted only when no table read is in
(14)                                        flight, and the next read replaces the macro output
                                            before the lanes use it
replay buffer 1 read enable during a write  its data register loads only after a read, and a
(17)                                        write excludes a read in the same cycle
control state decode of ``bist_fail``       with fault-free macros the fail map stays 0, so
(19)                                        ``bist_fail`` is 0 in both versions
``event_start`` every cycle while idle      nothing reads the working copy while idle, and both
(96)                                        versions copy the same staging values on leaving it
``hold_valid`` left out of ``lanes_idle``   a held group means the scatter stalled, so part of
(97)                                        the group is still pending and the scatter is not
                                            idle either, and the readout can't start
axis vote refill of an empty offset stage   it costs a cycle when the offset stage has run empty
(107)                                       and loses no hit, and no figure fixes the axis
                                            stage's timing to the cycle
==========================================  =====================================================

Figures
-------

From ``signoff run --only bench,coverage,mutants -j 4``.

==============================  =================  =================
Check                           bench-2            bench-3
==============================  =================  =================
bench                           12 of 12 runs      12 of 12 runs
mutants, all modules            27 of 30 (90%)     27 of 30 (90%)
mutants, control logic          17 of 20 (85%)     17 of 20 (85%)
coverage, lines                 100%               100%
coverage, branches              100%               100%
==============================  =================  =================

The bars are 85% over all modules and 70% in control logic. Coverage counts
1,172 lines and 469 branches after the four exclusions of the sign-off
configuration. The figures come from the bench at commit 4b1d89c.
