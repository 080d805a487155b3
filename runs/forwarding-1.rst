forwarding-1: accumulator forwarding in the speed grade's bench
================================================================

Sign-off's mutant check on the speed grade (``make VARIANT=fast fast-rtl``,
then ``signoff run signoff/ring_hough_fast.toml --only
lock,design,bench,coverage,mutants -j 4``) left the ``forward_last`` compare of
accumulator bank 3 stuck at 0 as a survivor. Run loop-1 lists the same site as
survivor 104. The draw has since been renumbered by the scatter patch, and it
is survivor 106 below. The fault makes a vote that follows a vote to the same
word add to the stale read word, so axis votes are lost. A probe bound into a
copy of every vote bank counted, on the locked bench's workload run, 1 vote
forwarded from the last write and 5 from the older write in accumulator bank
3, and none in the forwarding run. No lost vote decided a candidate.

``fast/40-bench.patch`` adds sixteen events to the copy's forwarding case, made
by ``model/make_cases.py --saturation-flag --speed-grade``. The speed grade's
README describes them. A first version added the events as a thirteenth bench
run, and sign-off's design check failed it:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/runs: 13 runs (at most 12)

The events therefore extend the forwarding case, as the saturation-flag change
extended the saturation case. Regenerating the cases without the new option
gives the repository's ``tests/cases`` and the saturation-flag change's copies
byte for byte.

Results
-------

In the simulator, the extended forwarding case passes on the speed grade's
copy (21,493 cycles) and on the compact derivative's sources from ``make
eco-rtl`` (21,473 cycles). Eight mutants written by hand into a copy of the
speed grade's RTL, the ``forward_last`` and ``forward_older`` compares stuck at
0 in each accumulator bank, each fail it in the event of their own bank:

.. code-block:: text

   ERROR cycle 18968 (142256.2 ns): expected word 45: 400741008608c048 (saturated 0 last 1
   empty 0 partial 0 overflow 0 no_table 0 index 0 event 14 row 32 column 32 votes 16
   orientation 12 ratio 0 length 2 axis_votes 48 hits 72), got 4007410086086048 (... axis_votes 24 hits 72)

Both columns come from sign-off's run at the same commit. Before is the speed
grade without ``40-bench.patch``.

==============================  =================  =================
Check                           Before             After
==============================  =================  =================
bench                           12 of 12 runs      12 of 12 runs
bench time                      34 s               38 s
mutants, all modules            27 of 30 (90%)     27 of 30 (90%)
mutants, control logic          17 of 20 (85%)     18 of 20 (90%)
coverage, lines                 1,308 of 1,308     1,308 of 1,308
coverage, branches              510 of 510         510 of 510
center stage, cycles a hit      16.0               16.0
==============================  =================  =================

The draw is the same in both runs, and only survivor 106 changed, caught by the
forwarding run. The forwarding run takes 0.10 s in sign-off's simulator, where
it took 0.03 s.

Survivors
---------

========================================  ====================================================
Survivor                                  Reason
========================================  ====================================================
14, locus table read enable in a write    the next read replaces the macro output before the
                                          lanes use it
17, replay buffer 1 read enable in write  its data register loads only after a read, and a
                                          write excludes a read in the same cycle
19, state decode of ``bist_fail``         with fault-free memories the fail map stays 0
99, ``event_start`` every cycle in idle   both versions copy the same staging values on
                                          leaving idle
100, ``hold_valid`` out of ``lanes_idle`` a held group always leaves a merged operation
                                          pending, so the scatter is not idle either way
106, A3's ``forward_last`` compare at 0   before only, caught by the forwarding run after
========================================  ====================================================

The same probe found no take that read a forwarded word in an accumulator bank,
in the new events or elsewhere. The search's first take reaches the banks three
cycles after the last vote operation, and forwarding reaches back two, so the
design gives the take's copies of the select (``take_forward_*``) nothing to
forward there. Their faults are not drawn in this run. A vote that clamps while
it forwards (``clamp_forward_*``) is not driven either, because the replay's
256 hits can't bring a forwarded bin past 255 behind the heavy hits that the
back-to-back issue needs.

Not run: synthesis, layout and the netlist simulations, which the patch does not
touch, and sign-off's bench on the compact derivative's configuration.
