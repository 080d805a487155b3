edges-1: edge counts at the ports
=================================

The port edge bench (``tests/rtl/port_edges_tb.sv``, ``make port-edges``)
drives the block's RTL from its ports and counts the rising edges of ``clk``
from a change of an input, made on a falling edge, to the edge on which an
output changes; the first edge after the input's change is edge 1. It ran in
the simulator at commit e953a42 on the frozen RTL with the memory test
request repair, on the compact derivative's sources (``make VARIANT=compact
port-edges``) and on the speed grade's (``make VARIANT=fast port-edges``,
``+speed_grade``).

==============================================================  =========  ===========
Count                                                           Block      Speed grade
==============================================================  =========  ===========
``rst_n`` rises: ``hit_ready`` first rises                      263        264
``bist_start`` rises: ``bist_done`` and ``bist_fail`` fall      3          3
``bist_start`` rises: ``hit_ready`` falls                       4          4
``bist_done`` rises, idle port with ``hit_ready`` high          7,696      7,696
``bist_done`` rises, request during a readout                   7,695      7,695
``bist_done`` rises, a threshold word taken on the fourth edge  7,697      7,697
``bist_done`` rises: ``hit_ready`` rises                        261        262
request in the clear sweep after a test: ``bist_done`` falls    3          3
an empty event's end-of-event word taken: next hit taken        272        273
==============================================================  =========  ===========

The compact derivative gives the block's counts. The test starts on the first
edge from the fourth on that follows a cycle with ``hit_ready`` low, the hit
port's buffer empty and no event partly delivered, and ``bist_done`` rises
7,691 edges later: on edge 5 with an idle port (``hit_ready`` falls on edge
4), on edge 4 during a readout (``hit_ready`` already low), and on edge 6 when
the port takes a word on edge 4, which leaves the buffer on edge 5.

On the RTL before the repair (commit 481c142's parent) the bench fails on the
two test lengths, which were both 7,695 there:

.. code-block:: text

   FAIL: idle port: bist_done rises after bist_start rises: edge 7695, expected 7696
   FAIL: word stream: bist_done rises after bist_start rises: edge 7695, expected 7697
   FAIL: port edges, 2 errors

Every other count is the same before and after the repair. The interface
document gives these counts in its sections Reset and Memory test, and the
specification and integration notes the length with an idle port. CI runs the
bench on the block's and the speed grade's RTL.

Not counted here: the readout's length with possible maxima (the
specification, section Peak finder, gives its rule), and the next event's
first word where the axis stage sets the pace.
