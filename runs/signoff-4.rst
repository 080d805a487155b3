signoff-4: the first clean-checkout run on the spares-1 database
================================================================

``make signoff`` ran on a clean checkout of commit 022522b. The project's own
checks and the netlist simulations passed, and sign-off passed 30 checks and
failed one, ``faults``. The summary lines are in ``signoff-4/summary.txt``.

    fail spare_group_removed: the command exited with 0 and did not print 'spare check failed'

The planted mistake removed the one spare group nearest the middle of the die.
With the 130 um grid of spares-1 every cell keeps another complete group
within 150 um when one is missing, which is the point of that grid, so the
spare check rightly passed on the damaged layout and the fault caught
nothing. The planted mistake now removes the five groups within 140 um of that
group, a region's spares left out, and the spare check fails on it (the
farthest cell 157.1 um from a complete group). signoff-5 repeats the run with
that change.

Every other figure of this run equals signoff-5's, since the flow repeats
exactly at a fixed thread count.
