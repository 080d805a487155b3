signoff-1: first whole sign-off run
===================================

The first whole run of ``signoff run signoff/ring_hough.toml`` was made on a
routed and filled GDS of the full 4-lane design (commit 494d953, 38,584
synthesized cells), before any timing repair after routing. It took 37
minutes on 8 cores and ended in SIGNOFF FAIL with 19 checks passed. The
verdict lines are in ``signoff-1/summary.txt`` and the worst setup path in
``signoff-1/setup_func_slow_worst.txt``.

.. code-block:: text

   FAIL  slack        46 of 57 items passed
           fail setup/func/slow_1p08V_125C: -5.9649 ns ... 98 of 17492 endpoints miss
           fail hold/func/slow_1p08V_125C: -0.39566 ns ... 103 of 17490 endpoints miss
   FAIL  electrical   10 of 28 items passed
           fail slew/func/slow_1p08V_125C: 143 pins over
           fail capacitance/func/slow_1p08V_125C: 36 pins over; worst ... u_macro/A_DOUT[12] 291 fF (at most 64)
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   SIGNOFF FAIL ring_hough (not signed off): 19 passed; failed: gatesim, equiv, rtl,
   structure, crossings, power, ir, parasitics, slack, electrical, record

Three causes were read from the reports.

Netlist names. Seven checks stopped in the netlist reader: a buffer of the
scan-enable and reset trees and its output net had one name
(``reset_0_0``), and so did the spare groups' tie cells and their nets
(``spare_103_1000_tie_gates``). The same clash left 299 nets without
parasitics. Both scripts now name a cell apart from its net (commits 494d953
and 9a2ef25).

Timing after routing. The worst setup path had an ``sg13g2_inv_1`` driving
453 fF and an ``sg13g2_a22oi_1`` driving 425 fF, and axis bank 3's read data
pin drove 291 fF against the macro's 64 fF. The placer had put read-data
registers on the far side of their macro, away from its pin edge, and the
data went round the macro, which blocks Metal1 to Metal4. The flow had no
repair after global routing, and the placement estimate (+0.87 ns) had missed
these detours. Repair at global route and an ECO stage on the routed database
followed (run eco-1).

DRC and LVS passed on this GDS, with the SRAMs as black boxes and without the
kit's extra rules. The ``record`` check failed because ``runs/signoff.csv``
had no row yet.

=======================  ==========================================
Check                    Result
=======================  ==========================================
lock, design, bench      pass
coverage, mutants        pass (100% lines and branches; 27 of 30)
size, placement, grid    pass
routing, antenna         pass
drc, lvs                 pass
corners, clocks, sdc     pass
constrained, exceptions  pass
goals                    pass (center_stage_load 1.00)
slack, electrical        fail
gatesim, equiv, rtl,     did not run (netlist names)
structure, crossings,
power, ir, parasitics
record                   fail (no recorded row)
=======================  ==========================================
