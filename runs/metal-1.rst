metal-1: the metal-only change of the saturation flag
=====================================================

The change was built three times on the frozen database, each time by the
scripted stage of ``eco/eco.mk`` from the patched RTL's synthesis. Every build
routed with 0 router and 0 antenna violations, added, moved and removed no
cell, and left every front-end layer of the filled GDS equal to the frozen
one. They differ in timing.

==========================================  ==========  =========  ==================
Build                                       Setup,      Hold,      Slew, capacitance,
                                            slow (ns)   fast (ns)  fanout over
==========================================  ==========  =========  ==================
frozen database (signoff-5)                 +0.302      +0.068     0, 0, 0
1: spares chosen by reach, 200 um grid      -7.301      --         32, 12, 4
2: spares chosen near their logic           -1.906      +0.074     0, 0, 0
3: accumulator pairs registered per byte    +0.181      +0.071     0, 0, 0
==========================================  ==========  =========  ==================

The slacks are the project's, on the flow's extraction with sign-off's corner
scaling.

Build 1 ran on the database of clock-1, whose 104 spare groups stood on a
200 um grid. Keeping an unused spare of each kind within 150 um of every cell
left only far cells to use, so a function's gates lay up to 1.9 mm apart and
the long taps on the byte carries loaded the read-increment-write loops, which
lost up to 1.9 ns. spares-1 moved the groups to a 130 um grid.

Build 2 chose each function's spares from the groups next to its sources,
opening a group only where every cell keeps a complete unused group within
150 um. Every loop kept positive slack, but the register of each accumulator
pair at its channel mouth missed by 1.906 ns (A0/A1) and 0.129 ns (A2/A3).
The accumulator byte carries settle 7.5 to 7.9 ns after the clock edge, and a
bank's four bytes lie along the 700 um channel. The same build fixed the one
register that the equivalence check had failed, the copy of the center part
(``u_center.u_peak_finder.saturated``), whose load was rebuilt from terms that
random vectors never proved together. The copy now loads on a net of the
frozen netlist that decodes the end of the readout, and the plan proves the
next state of every new or changed register with a solver.

For build 3 the RTL patch registers each accumulator pair once per byte
position (review finding E6). With straight-line distances the layout still
missed by 1.273 ns: only two of the four byte positions face each other across
the channel, and for the other six byte terms the route goes round a macro's
end, 370 to 660 um, which single-strength NORs drove with slews up to 2.4 ns.
The plan now measures routes round the macros, puts each byte register half
way along its route, drives those routes from spare muxes and puts relays on
the long nets of the OR of the eight registers.

Build 3 uses 123 spare gates and 17 spare flip-flops in 61 of the 221 groups.
Every cell keeps a complete unused group within 149.8 um, and an unused cell of
each kind within 146.2 um. 28 of the 32 carry taps are within 50 um, and the
longest is 84.6 um. The new flip-flops join the eight chains, which hold 999
or 1000 flip-flops, and the scan shift simulation passes on the changed
netlist. The changed netlist is equal to the patched RTL in the solver's
proof of every new or changed register, in the equivalence checker and in
sign-off's equiv check. The worst setup path ends at a histogram pair register
(``u_center.pair_clamp[3]``, +0.181 ns), and the loops lose 0.028 to 0.260 ns
to the taps (``eco/README.rst`` has the table).

Two taps of a histogram bank's valid signal (banks 3 and 5) reach their spare
only round a macro's end, about 540 and 570 um along the route, over the
150 um budget of a tap. The signal settles early and the loops keep their
slack, so they were left.

Sign-off of the changed design in run signoff-6 reads setup +0.211 ns at the
slow corner and hold +0.054 ns at the fast corner, with 695 nets rerouted and
no cell added, moved or removed.
