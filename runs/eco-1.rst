eco-1: repair at global route and the ECO stage
===============================================

After signoff-1 the global-route stage loads both corners and the tree's port
budgets, and repairs slew, capacitance, setup and hold in two rounds inside an
incremental global route. A first round took setup from -3.44 to -2.15 ns, but
the nets that repair creates are timed by placement estimates until they are
routed, and the incremental route put setup back at -3.92 ns, so a second
round follows. An ECO stage then works on the routed database with
parasitics extracted by the platform's rules: it resized 12 cells, added 2
buffers for slew and 406 hold buffers, legalized only the new and resized
cells, destroyed the wires of the 844 nets whose pins changed, and routed
them again (250 router violations at the start of that pass, 0 at the end).

=================================  =====================  ==================
Step (slow / fast)                 Setup WNS, ns          Hold WNS, ns
=================================  =====================  ==================
clock tree, placement estimate     +0.866 / +2.294        +0.249 / +0.056
first global route                 -3.440 / +1.521        -0.222 / -0.192
after repair round 2               -3.920 / +0.016        +0.230 / +0.050
detailed route, extracted          -0.190 / +1.913        +0.146 / +0.047
ECO, extracted                     +0.112 / +2.144        +0.300 / +0.052
=================================  =====================  ==================

Sign-off's own timing groups on the ECO database read setup -0.357 ns on 5 of
17,492 endpoints (``u_center.g_bank[5].u_bank.forward_older`` to
``last_word[1]``), hold met in every mode and corner, and one slew pin and one
capacitance pin over, against 98 setup endpoints, about 100 hold endpoints,
143 slew pins and 36 capacitance pins in signoff-1. The flow's extraction is
nominal, while sign-off's maximum corner adds 12% of capacitance, which
explains why the flow read +0.112 ns where sign-off reads -0.357 ns.

Moving the 174 registers that SRAM outputs drive to the pin side of their
macros before global routing improved global-route slack to -1.34 ns but
left an overflow of 10, so it was taken out.
