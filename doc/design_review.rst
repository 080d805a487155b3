Design review
=============

The plan was reviewed against its requirements before any design work, in
ordinary operation, at its limits, through errors and mode changes, and in its
budgets. Every finding came with a case that fails, and the plan was fixed.
Findings R1 to R10 concern the plan as first written, S1 to S4 the plan
after those fixes, and E1 to E5 the metal-only change of the saturation flag,
which was reviewed in the same way before it was built (E6 was found on its
first layout). D1 to D6 concern the compact derivative ``ring_hough_compact``,
whose plan was reviewed at 70% starting utilization before it was laid out and
then changed to 65%. H1 to H5 concern the hand-off of release 1.2, whose
layout picture, congestion map, worst paths, settings, run records and views
were reviewed after its sign-off, and H6 the derivation of the static drop
after release 1.2.1. J1 to J6 concern the block of release 1.2.1, whose
traces, fill method and figures were reviewed after its release, and the
block's new layout of release 1.3. P1 to P6 concern the plan to bring the
compact derivative to 15% less power for release 1.4 by clock gating, and
were raised before it was laid out. The table lists each finding with its failing case, its
severity, the fix or the reason for none, and the run that covers it. The
findings on the 150 MHz speed grade ``ring_hough_fast`` have a table of their
own in section Speed grade, numbered S1 to S8 apart from the plan's S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``hit_ready`` low while the lanes were busy, hit n + 1 was
       accepted two cycles after hit n's last table read and its table data
       came two cycles later still. The lanes idled 3 cycles a hit, so a hit
       took 11 cycles with 8 lanes before any conflict, against 10. Accepting
       early into the skid buffer instead put the first write 13 to 14
       cycles after acceptance, against 10.
     - serious
     - ``hit_ready`` is a credit from the lanes' group counter, so the next
       hit's first table read follows the last one of the hit before. The
       specification gives the stage table, with the first write 9 edges
       after acceptance.
     - latency, workload
   * - R2
     - Bins (row 10, column 16) and (row 10, column 24) share word 41 of one
       bank, in bytes 0 and 1. A vote to the second, two slots behind a vote
       to the first, read the word on the edge of its write and got undefined
       data. A match on word and byte forwarded nothing, so byte 1 became
       undefined plus 1.
     - serious
     - The bank forwards on a word address match, as a whole word.
     - forwarding
   * - R3
     - With bank ``(x + 3 y) mod 8``, a point and its mirror image share a
       bank whenever their offset maps to 0 or 4. A 12 x 9 ellipse tilted 46
       degrees put 18 of its 64 votes on one bank, and the model gave 10.1 to
       12.1 cycles a hit on the workload, against 10.
     - serious
     - Bank ``x[2:0] XOR h(y)``, with the hash chosen on the most tilted loci
       of the mirror geometry, and bank queues sized on the worst region.
     - scatter study, workload
   * - R4
     - At 16 cycles a hit-candidate pair, the 160 ring pairs of a workload
       event cost 2,688 cycles with the argmax, against 1,976 to 2,196 for
       the center stage. The center stage waited 490 to 710 cycles an event,
       and both stages voted together for 72% of the time or less.
     - serious
     - The four orientations of one bank that give one length merge into one
       word write, about 7 cycles a pair on ring hits. The throughput figure
       states what it leaves out, and the power activity comes from a window
       in which both stages vote. The cycle model of the axis stage found
       about 350 pairs an event on the modelled workload, since other rings'
       hits and noise fall in the radius window, so with 8 lanes the axis
       stage would set the event period. The block is built with 4 lanes,
       where the workload run gives an event period of 3,612 cycles against
       2,186 for the axis stage, so the axis stage keeps pace (section
       Throughput of the specification).
     - workload, scatter study (``--axis``)
   * - R5
     - Hits h1 and h2, a threshold word, h3 and end-of-event. The intake held
       the threshold word until h1 and h2 were done with the old threshold,
       which happens only at the readout after end-of-event, which waited
       behind the held word. ``hit_ready`` stayed low for good.
     - serious
     - Thresholds, windows and the axis table are staged and take effect with
       the next event. Only a locus table write waits for the table reads of
       earlier hits.
     - config
   * - R6
     - ``bist_start`` during traffic. After March C- and the sweep, the axis
       stage went on replaying zeroed words and the center stage voted the
       rest of its event through a zeroed table, giving false candidates with
       no flag.
     - serious
     - Memory test discards the events in flight and empties the output as a
       reset does, and clears the table-valid bit. Until the table is loaded
       again, hits are accepted but not voted, and their events are flagged.
     - bist, bist_traffic
   * - R7
     - ``rst_n`` after hit 100 of 200. The concentrator, not reset, sent hits
       101 to 200 and the end-of-event word, which the block took as a whole
       event 0 with no flag.
     - serious
     - The first event after a reset is processed and flagged ``partial``,
       and event numbers restart at 0.
     - reset, reset_stages
   * - R8
     - A bin at 253 receives a merged increment of 3. The counter clamps and
       a vote is lost, but the flag rule, a vote reaching a counter already
       at 255, does not fire.
     - minor
     - The flag is set whenever an add clamps, merged increments included.
     - saturation
   * - R9
     - Bins (2, 3), (3, 2) and (3, 4) hold 40 votes and their other
       neighbors fewer. The scan-order rule marks both (3, 2) and (3, 4) as
       maxima of one plateau.
     - minor
     - A maximum close to a kept one is dropped, in the form that S4 gives.
     - peaks
   * - R10
     - The read path of the 2P 256x32 macro at the slow corner keeps about
       1.3 ns after the 5% derate, the 0.23 ns uncertainty and the scan
       flip-flop's setup, not the 1.5 ns stated.
     - minor
     - The figure is corrected. Read data stays registered at the macro
       pins, with no logic in between.
     - placed timing
   * - S1
     - The state of the table-valid bit after reset was not defined, so an
       event could vote through a table of unknown content.
     - serious
     - Every reset and every memory test clear the bit, and a TABLE_VALID
       word sets it after a full load. An explicit word was chosen over
       counting 256 written words, because a user can reload part of the
       table while it is valid.
     - config, bist
   * - S2
     - Settings sent between two events could apply to the next event or to
       the one after, depending on timing.
     - minor
     - The working copy is taken when the event's first word, a hit or its
       end-of-event word, is accepted.
     - config
   * - S3
     - Memory test started while a candidate word was offered withdrew the
       word and cut its event short.
     - serious
     - The test waits until an event whose first word was offered has
       delivered its last word.
     - bist_traffic
   * - S4
     - Suppression dropped a real maximum with fewer votes near a kept one,
       and the result depended on the direction of the scan.
     - serious
     - Only a maximum with exactly the votes of a kept candidate, within two
       bins of it, is dropped. Maxima with different votes never suppress
       each other.
     - peaks, with a pair of 60 and 50 votes in both orders
   * - E1
     - The center part of the flag was to be cleared when the next event's
       first word is accepted. That word can be accepted during the peak
       readout of event n, about 256 cycles before the axis stage takes
       record n, so n's words lose the flag and a clamp still in flight
       flags event n + 1.
     - serious
     - At the end of the readout the center part is copied into a flip-flop
       held with the candidates and cleared on the same edge. The copy goes
       with the event record.
     - saturation (patched bench), a clamp in an event's last votes with the
       next event offered back to back. The frozen handshake keeps
       ``hit_ready`` low from the end-of-event word until 2 to 3 edges after
       the readout ends, so the next first word is never accepted inside the
       readout and the ports can't show the fault that E1 describes.
   * - E2
     - One register for bit 63 at the output lets a word waiting in the
       output buffer's second entry take the live flag when it moves up.
       Under back-pressure a one-word event shows the next event's flag and
       loses its own axis clamp.
     - serious
     - Each word takes the flag when it is issued, and bit 63 travels with
       its word through both entries of the output buffer on the frozen
       select.
     - saturation (patched bench), one-word and empty events under
       back-pressure, and two-word events whose last word waits in the second
       entry with ``cand_ready`` held low. A one-word event never waits in the
       second entry, because a new event's first word enters only an empty
       buffer, so only the two-word phases catch a live-flag output.
   * - E3
     - Flip-flops of the change left off the scan chains have an
       uncontrolled state after a shift, bit 63 must then be masked in every
       capture, and no fault on the new gates can be observed.
     - serious
     - The new flip-flops are spare scan flip-flops and join the chains by
       metal, so that the eight chains still differ by one flip-flop at most.
     - scan shift simulation on the netlist of the change
   * - E4
     - The spare flip-flop beside each bank is the only one inside its SRAM
       channel. Taking them empties the channels' groups, which alone are
       within 150 um of the cells in the channel middles, and the spare reach
       fails after the change.
     - serious
     - Each facing pair's clamps are ORed into one flip-flop at the channel
       mouth, where groups overlap, and the spares are chosen with the reach
       check run on the unused cells only.
     - spare check of the changed layout, unused cells only
   * - E5
     - A tap on a saturation net is a wire of up to 150 um, about 20 fF, not
       one gate input, on a one-cycle read-increment-write loop.
     - minor
     - Each tap is budgeted as wire and pin, and every loop's slack is
       measured before and after the change on extracted routes.
     - loop margins of the closed and the changed layouts (``make margins``)
   * - E6
     - Measured on the first layout of the change: with one register for
       each facing accumulator pair at the channel mouth, that register
       missed setup by 1.9 ns at the slow corner. The accumulator byte carries
       settle 7.5 to 7.9 ns after the clock edge, and a bank's four bytes lie
       along a channel of 700 um, which single-strength spare gates can't
       cross in the rest of the cycle.
     - serious
     - The accumulator pairs are registered once for each byte position, so
       each register ORs only two carries. The register stands halfway along
       the route between the two banks' adders of its byte, which face each
       other across the channel for two of the four bytes and lie on either
       side of a macro for the other two; there each bank's term is driven by
       a spare mux beside its carry, which drives the long route about twice
       as fast as a NOR. The eight registers are ORed into the axis part in
       the next cycle, so the flag's latency and function are unchanged. The
       histogram pairs keep one register each.
     - timing of the changed layout (``make eco-timing``) and its sign-off
   * - D1
     - At 70% starting utilization the core is 1,841 um wide. The four
       histogram pairs then fit only with 30 um gaps and about 36 um free at
       each end, and A2/A3 still has no opening to the east. The macros block
       Metal1 to Metal4, so every net of an SRAM channel leaves it through a
       gap or a row end. The released global route overflowed only there, in
       the 40 um gaps of the south row and at the closed east end of A2/A3
       (3,006 with the usual layer adjustments, and 0 only when the rows kept
       nearly all of Metal2 and Metal4, run route-1). A 30 um gap has
       about 122 vertical tracks, against about 119 nets of one histogram
       pair's channel and the clock trunk in the middle gap.
     - serious
     - Every gap stays 40 um, both ends of both rows stay open, and A2/A3
       stands 40 um clear of the east core edge. The utilization is set from
       these openings to 65%, which leaves about 55 um at each end of the
       north row.
     - global route overflow and congestion map of the derivative before
       detailed routing (run place-2, and run route-3 for the layout that
       stands), outline check of the floorplan (``make VARIANT=compact
       check-floorplan``)
   * - D2
     - A spare group needs its own width and 6 um of keep-out beside each
       macro, so none fits in a 30 um gap. The input buffer of ``rst_n`` at
       the top of the middle gap was then about 154 um from the nearest
       group, against 150 um.
     - serious
     - The gaps stay 40 um (D1), which leaves legal spare positions at every
       height, as in the released layout.
     - spare check on the derivative's layout (runs place-2 and route-3),
       and ``make VARIANT=compact check-spares`` in sign-off (run signoff-8)
   * - D3
     - The floorplan, pin and routing band scripts held the released
       arrangement. The south row placed the replay pair and both
       accumulator pairs flush with the east core edge, two scan pin pairs
       stood in the gap west of A0/A1, and the routing band was measured from
       the bounds of the replay and accumulator pairs. At the derivative's
       width the replay pair would start west of the core, an illegal macro.
       Editing the scripts would also change what make rebuilds for the
       released design, on which the frozen table of its change and the
       committed views depend.
     - serious
     - Macro rows, pin regions and routing bands become settings whose
       defaults are the released values. The released floorplan and routed
       databases are rebuilt and compared with the build before the change,
       and both released configurations are signed off again against their
       recorded figures.
     - rebuild of the released design compared with the build before the
       change (run rebuild-1), ``make signoff`` of the released
       configurations (run signoff-8)
   * - D4
     - The derivative can't include the block's locked limits, because their
       outline goal would fail on the new die and a file that includes them
       can't override a goal.
     - minor
     - The derivative has locked limits of its own, the block's limits with
       the outline goal replaced by a ceiling of 2.87e6 um2 on die area.
     - lock check and the derivative's sign-off (runs signoff-8 and
       release-3)
   * - D5
     - The derivative's views keep the RTL's top name ``ring_hough``, and its
       TopMetal2 fill cell had the released name, so two different layouts
       could be mixed up in one library.
     - minor
     - The TopMetal2 fill cell and every other fill cell of the derivative
       are named with the prefix ``ring_hough_compact``, and the integration
       notes state which outline the views hold.
     - the derivative's views (``views/compact``,
       ``make VARIANT=compact views``), and the integration document,
       section Compact derivative
   * - D6
     - The plan placed the replay pair by its read timing. The pair is read
       once per replayed hit and its read data is registered at the macro, so
       its timing doesn't decide where it stands.
     - minor
     - The pair's place is judged from the climbs into the A0/A1 channel and
       the path of the event record to the axis stage, at global route. Also
       corrected: the core and die are derived in whole sites and rows
       (section Floorplan of the specification), and the released feed
       points are 426.24 um apart, not about 403 um (the integration
       document, section Supply taps).
     - the replay pair's place judged at global route from the congestion
       map (run place-2), and the congestion map of the layout that stands
       (run route-3)
   * - H1
     - Sign-off gave the derivative's typical clock slew as 148.4 ps at
       ``u_center.u_locus_table.read_data[37]``, where the project's clock
       check read 106 ps at that pin and 116 ps at most. Every extraction of
       the project had put 2 ohm on a Via1 to Via4 cut instead of the
       kit's 20 ohm, since the platform's estimate settings overwrite the
       layers' resistance in the database, and the check read the rising
       transition alone. The leaf of that register drove registers on both
       sides of the locus table over a route of 996 um.
     - serious
     - Extraction and the drop analysis take the kit's layer resistance, the
       check holds the larger of both transitions and fails on a line it
       can't read, and the derivative's leaves span 100 um at most, less
       than any macro's height. The released layout's repair keeps its
       extraction, so that its databases stay as released.
     - run clock-2, the fault ``clock_fall_slew_high``, and the clock checks
       and sign-off of run signoff-9
   * - H2
     - The derivative's extracted skew lay 0.45 ns above the tree builder's
       figure, and its target had been lowered to 0.15 ns without a cause.
       The latest pin's path had five nets routed two to five times their
       straight length round the locus table, and the earliest pin's path
       was 0.23 ns earlier than estimated, since the estimates gave clock
       wires four times the resistance of Metal4 and Metal5, on which the
       tree is routed.
     - serious
     - The derivative's tree is estimated with the values of Metal4 and
       Metal5 and has leaves of 100 um at most; its target stays at 0.15 ns,
       since 0.3 ns gave 0.597 ns. The extracted skew is 0.488 ns. The
       remaining 0.38 ns between the builder's figure and the extracted one
       comes from branches that cross macro rows, and is listed as open.
     - run clock-2 (``make clock-trace``), run signoff-9
   * - H3
     - The Liberty models gave the cell the area of its instances, 3,331,901
       um2 for the block and 2,691,537 um2 for the derivative, where the
       chip's area accounting reads the die, 3,496,276 and 2,854,937 um2.
     - minor
     - Each corner's model carries the die's area, and its build stops if
       the model has other than one area attribute.
     - the committed views of both outlines, held by sign-off's rebuilt
       check (run signoff-9)
   * - H4
     - Timing is signed off on parasitics of the routed database, without
       the metal fill that only the GDS carries. Taken as floating metal,
       the fill took the changed block's setup slack at the slow corner from
       +0.164 to -0.292 ns and the derivative's from +0.187 to -0.074 ns.
     - serious
     - ``make fill-timing`` times a layout with its fill as floating metal
       and as grounded metal, and ``make signoff`` holds the setup and hold
       slack of every layout with its floating fill to zero (``make
       check-fill-timing``, ``make eco-fill-timing``). The derivative's solid
       fill keeps 0.8 um
       from the wires, and the derivative keeps +0.268 ns of setup with its
       fill. Release 1.2.1 kept the changed block as released, with its miss
       of 0.292 ns open, and release 1.3 closes it (J1). The integration
       notes say what the hand-off SPEF leaves out.
     - run fill-1 (``make fill-timing``)
   * - H5
     - Sign-off gives one power figure, and the power recovery of the next
       revision needs it by group and unit.
     - minor
     - ``make power-breakdown`` gives the power by group, unit and cell
       from the activity of the layout's sign-off at the typical corner,
       and fails if its total is more than 1% from sign-off's.
     - run power-1
   * - H6
     - The specification derived the static drop as 1.39% on VDD, the figure
       of releases up to 1.2, where release 1.2.1's analysis of the same
       layout reads 1.28%, and no record said which layer's resistance moved
       it. The earlier figure had every layer at the platform's estimate
       values, with Metal1 at 1.367 ohm a square against the kit's 0.135
       and 2 ohm a Via1 to Via4 cut against 20.
     - minor
     - The drop analysis can leave named layers at the estimate values
       (``IR_DROP_ESTIMATE_LAYERS``, none by default) and stops on a name the
       technology lacks. The specification derives the drop from the kit's
       values, 15.3 mV (1.28%) on VDD, and names the layers that move it.
     - run drop-1
   * - J1
     - With its metal fill extracted as floating metal, release 1.2.1's
       changed block missed setup at the slow corner by 0.292 ns (-0.306 ns
       grounded) from ``u_axis.event_ready`` to ``u_axis.record[285]``, a
       chain of 17 minimum cells, and the 1,000 worst endpoints lost 0.18 ns
       on average. Sign-off passed, since its extraction sees no fill.
     - serious
     - The block is laid out again. The routed repair reads parasitics of a
       copy of the routed design that carries its fill as floating metal,
       square fill keeps 0.6 um (Metal2, Metal3) and 1.3 um (Metal4, Metal5)
       from the wires, and ``make signoff`` holds every layout's setup and
       hold with floating fill to zero in all three modes. The changed block
       keeps +0.477 ns with its fill.
     - runs trace-1, fill-2 and signoff-10, the faults
       ``fill_hold_negative`` and ``fill_setup_negative``
   * - J2
     - The block's routed repair had been made on an extraction without the
       kit's cut resistance, kept only so that the released databases
       rebuilt (``ROUTED_EXTRACTION_CUTS = estimate``).
     - serious
     - Every extraction takes the kit's layer and cut resistance, and the
       setting is gone.
     - runs fill-2 and signoff-10
   * - J3
     - The block's skew by the project's check was 0.576 ns at the slow
       corner, 24 ps under the limit, with insertion from 2.099 to 2.675 ns.
       Built with the derivative's settings alone, the tree had 18 levels and
       reached its latest registers at 3.017 ns.
     - serious
     - Leaves of 100 um at most, Metal4 and Metal5 wire values, a 0.15 ns
       target and a repeater every 600 um on the upper branches. The tree
       has 10 levels, skew 0.361 ns and insertion 1.570 to 1.931 ns on the
       changed layout.
     - runs clock-3 (``make clock-trace``) and signoff-10
   * - J4
     - Two taps of the change, histogram banks 3 and 5, were over the 150 um
       budget (574.2 and 540.6 um), and three more were found (168.7 to
       227.5 um).
     - minor
     - The plan measures each tap to the copy it connects and fails on a
       tap over budget, valid is relayed where no mux reaches valid and take,
       and spare groups stand beside the tapped registers. One tap, the take
       of accumulator bank 3 in its closed channel, stays at 155.9 um and is
       listed (``ECO_LISTED_TAPS``).
     - run spares-2
   * - J5
     - On three of the new layouts the plan's register proof of
       ``u_center.u_peak_finder.clamp_seen`` failed: the inverted flush had
       been found on a net that matched it on random values but also took a
       rare term of other registers.
     - serious
     - A net found without a proof counts only if its cone holds exactly
       the signal's registers.
     - the plan's register proofs (run spares-2)
   * - J6
     - On a trial layout the functional constraints read 0.003 ns of hold at
       the fast corner on a scan-in path that the repair, timing the flow's
       constraints with scan_en free, saw at 0.047 ns.
     - serious
     - The routed repair keeps a hold margin of 0.1 ns
       (``ECO_HOLD_MARGIN``); the derivative keeps its released 0.03 ns.
     - run signoff-10 (hold in every mode and corner)
   * - P1
     - The memory test reads the macros through datapath registers (the vote
       banks' ``read_word``, the locus table's ``read_data``) while
       ``flush`` holds every functional valid low. An enable on a read
       stage's valid would stop those registers in the test, and
       ``bist_fail`` would rise on fault-free macros.
     - serious
     - The gates are inferred only on registers that have an enable in the
       RTL. The read stages have none, so they load on every edge as
       before. No enable was added (the second lever was not needed), so no
       read stage loads on its valid.
     - the testbench's bist run in sign-off's bench check and the memory
       test simulation on the final netlist (runs gate-1 and signoff-11)
   * - P2
     - A gate's clock pin balanced as an ordinary sink puts its registers
       0.2 to 0.4 ns after the ungated ones, against a derivative skew of
       0.488 ns and a limit of 0.543 ns.
     - serious
     - The tree builder balances the branches behind each gate against the
       rest of the tree, and the tree takes the block's repeater distance of
       600 um. The project's clock check measures every register and macro
       clock pin, behind gates or not: 0.385 ns of skew at the slow corner,
       insertion 1.791 to 2.177 ns. At 300 um one trial came to 0.546 ns.
       Gates whose registers span more than a leaf are copied by location.
     - runs gate-1, clock-4 (``make clock-trace``) and signoff-11
   * - P3
     - The clock tree is no power lever (the derivative's 546 extra tree
       cells cost about 0.2 mW), so it must absorb the gate stage.
     - minor
     - With a repeater every 600 um the gated tree has 12 levels, against
       17 in release 1.3 and 19 for the gated tree at 300 um. It has 3,170
       cells against 2,240, but they draw 10.18 mW against 13.52 mW, since
       most of its last nets now run behind gates. The 666 gates draw
       1.35 mW.
     - runs gate-1 and clock-4
   * - P4
     - ``accept`` into the event record drives 721 selects, which a few
       gates would replace.
     - minor
     - The event record is gated: its 721 registers stand behind inferred
       gates whose clock runs under 0.1% of the workload's cycles.
     - run gate-1
   * - P5
     - A mutant that widens an enable of the second lever back to every
       edge cannot be seen at the ports.
     - minor
     - The second lever was not applied, since the inferred gates alone
       brought the derivative to 54.5 mW, so no such enable and no such
       mutant exist. Sign-off's mutants run on the derivative's RTL, which
       is unchanged.
     - run signoff-11 (mutants)
   * - P6
     - The derivative's design description is built from every patch of
       the change's folder, so a power patch placed there would reach the
       changed block too.
     - minor
     - No power patch was written. The derivative's sources are those of
       the change's patch set, and the gates come from its synthesis
       settings alone (``flow/compact.mk``).
     - the frozen and changed blocks rebuilt to release 1.3's databases
       (run signoff-11)

The review also recomputed the following and found them sound: the macro
area of 1.037 mm2 and the die for 53% utilization, the north and south macro
rows of 1,800 and 1,902 um, the center bank map giving 16 bins of one row for
one word address, the 4,096 bins of both memories, the forwarding depth of two
votes, the port budgets with registers at the pins, a clock tree of about 2.3
to 2.8 ns, the cell estimate, and the IR scaling of 2% / 1.25 = 1.6%. The
review of the compact derivative found sound the static drop, which it scaled
and did not analyze, the TopMetal2 fill density with the corridors kept free
(about 32.7% against a 25% minimum), and the port budgets, clock figures, scan
chains, decap share and feed positions at the new width.

Speed grade
-----------

The plan for the speed grade, the compact derivative closed at a 6.666 ns
period for release 1.5, was reviewed with the released RTL of the vote banks,
scatter, argmax, output skid and memory test controller, the timing budgets
and the records of the compact derivative, before any of it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The loop's flip-flop endpoints get 6.666 - 0.23 - 0.6 - 0.3 = 5.54 ns
       less the derate, not the write pins' 6.22 ns. The take from
       ``forward_last`` through the ``current_word`` mux and ``take_data``
       into the argmax's ``pair_votes`` kept +0.302 ns at 7.5 ns and missed
       by 0.325 ns with fill at 150 MHz (run measure-2).
     - serious
     - ``take_data`` and its valid bit are registered at each bank, and each
       bank adds to the read, last and older words from their own registers
       (``fast/10-loop.patch``). Only the readout and the argmax search come
       later, outside the center stage's figure.
     - the locked testbench on the patched RTL; take class +0.735 to
       +1.706 ns placed (run loop-1), +0.197 ns filled (run route-4)
   * - S2
     - A queue's ``level`` ran through ``free`` and ``limit`` to the enqueue,
       the entries' write enables and their inferred gates, whose clock comes
       about 0.2 ns early. A register stage there would change the queue,
       since ``advance`` stalls the lanes in the same cycle.
     - serious
     - The level is held as a thermometer code (``filled``) and a bank's
       room for a whole group a cycle ahead (``crowded``), so the queue
       admits the same ops in the same cycles (``fast/20-scatter.patch``).
     - workload run at 16.0 cycles a hit with the same event period; the
       enqueue +0.943 to +1.996 ns placed, the scatter class +0.418 ns
       filled (run route-4). A simulation of the old and the new scatter side
       by side, 2,000,000 random cycles with every level from 0 to 8, matched
       on every output; it ran outside the repository and is not kept
   * - S3
     - ``cand_ready`` decides on the transfer edge whether the output skid's
       130 registers load. One register seeing it would hand ``cand_data`` a
       transfer a cycle late, and the fitter would take a word twice.
     - serious
     - ``cand_ready`` stays on the skid's enables. The skid registers stand
       at the east pins (x = 1,818 to 1,902 um) and the pin's buffer tree
       reaches them in the 2.14 ns inside budget.
     - stalls run; ``cand_ready`` +0.533 ns placed and +0.344 ns filled (run
       route-4), the port budget at sign-off
   * - S4
     - A memory test stage clocked behind the controller's gate would miss
       the last ``group_active`` of zero and the last compare, so
       ``bist_en`` would stay high and a fault in the last word tested would
       escape ``bist_fail``.
     - serious
     - No stage was added. The memory test pins keep +0.329 ns with fill at
       150 MHz without one (run measure-2) and +0.396 ns in the speed
       grade (run route-4), so the controller, its gate and ``bist_done``
       are those of the compact derivative. The netlist run with a stuck
       bit in each group's last word, which the fix would need, was not
       written.
     - bist and bist_traffic runs, the memory test simulation on the final
       netlist
   * - S5
     - From placement to the filled layout the compact lost 0.78 ns, so a
       trial with +0.6 ns placed would end about 0.2 ns negative, and square
       fill on Metal2 and Metal3 is under the kit's 35% minimum.
     - serious
     - Every routed trial was repaired on the solid fill's parasitics, and
       judged at the global route first. Three classes stayed under
       +0.8 ns placed (SRAM read +0.464, an axis vote queue +0.453,
       ``cand_ready`` +0.533 ns) and lost less than that, ending at +0.197 ns
       or more with fill.
     - run route-4 (trials B0 to E2)
   * - S6
     - The read's spend beyond access is not mostly a late macro clock, and
       one leaf can't align a macro with read registers along its pin edge.
     - minor
     - The read was traced first: the register stands beside its consumers,
       up to 417 um from the pin, and the macro's read clock came 93 ps after
       its register's (run measure-2). Each read port clock now hangs one
       buffer up the tree (13 of 15 macros), inside the 0.543 ns kept: skew
       0.418 ns, earliest pin a read clock.
     - ``make path-trace`` and ``make clock-trace`` of the read (runs
       measure-2 and route-4), the project's clock check
   * - S7
     - The half period on the test pins bounds the reset's paths through the
       bypass, +0.646 ns at 3.75 ns in route-3.
     - minor
     - The locked budget stands. The class is watched: ``rst_n`` to the
       accumulator banks' take registers keeps +0.346 ns under the flow's
       constraints after the routed repair (run route-4).
     - the routed repair's report and the margins report
   * - S8
     - ``u_center.u_skid.in_ready``, behind ``hit_ready``, kept 0.860 ns
       with fill on the intake's state, about +0.026 ns at 150 MHz.
     - minor
     - The skid's pop and the ``hit_ready`` credit are decoded from a copy of
       the intake's state (``skid_state``). Placement puts the copy beside
       the state, not beside ``in_ready``. The worst path into ``in_ready``
       is now from the control's state, +0.627 ns with fill.
     - fill timing of run route-4

The review also recomputed the speed grade's inside port budgets (3.34 ns
for the hit inputs, 3.64 ns for ``hit_ready``, 2.44 ns for the candidate
outputs and 2.14 ns for ``cand_ready``), its power scaled with the clock
(about 61.3 mW before repair), the drop at the new power and the unchanged
outline, and found them sound.

Runs
----

The runs named above are these. A testbench run is selected with
``+test=NAME``. Every run also checks the valid/ready protocol of both streams
and that voting hits are accepted at least 64 / ``VOTE_LANES`` cycles apart.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Kind
     - Checks
   * - workload
     - testbench
     - the overlap workload against the reference model, the center stage's
       cycles per hit, the event period, the axis stage's cycles, and the
       activity of the power window
   * - forwarding
     - testbench
     - votes to the two bins of one word issued one and two cycles apart, a
       point with its mirror image in one word, and a locus that fills one
       bank queue and holds the lanes; in the speed grade's copy also votes
       that make every accumulator bank forward from its last and its older
       write (run forwarding-1)
   * - saturation
     - testbench
     - bins driven past 255 by single and merged votes, and the clamp report
   * - peaks
     - testbench
     - flat pairs, an L-shaped plateau, equal and unequal maxima within two
       bins in both orders, more than eight maxima, edges, and the threshold
   * - sizes
     - testbench
     - events with no hit, one and two hits, 256, 257, 300 and 1030 hits, and
       event numbers wrapping at 256
   * - config
     - testbench
     - configuration words in mid-event, a locus table write among hits and
       one that waits for the hit ahead of it with hits right behind it,
       settings between events, TABLE_VALID after reset and a partial reload
   * - stalls
     - testbench
     - ``cand_ready`` in patterns from always to never ready, with idle gaps in
       the hit stream, and nothing lost
   * - reset
     - testbench
     - ``rst_n`` in mid-event and between events, with the concentrator going
       on, and a hit offered in the first cycle after reset ends
   * - bist
     - testbench
     - memory test after a drain and in mid-traffic, hits before the reload
       of the table, and settings kept through the test
   * - latency
     - property
     - back-to-back hits, the second of a burst included, are accepted
       exactly 64 / ``VOTE_LANES`` cycles apart. The 9 edges from acceptance
       to the first write are inside the block and are not seen at the ports
   * - reset_stages
     - property
     - no port accepts or offers a transfer while the logic behind it is in
       reset or sweeping, a reset at each stage of an event, a reset while a
       hit's votes wait in a bank queue, and a reset in ``test_mode``, where
       ``hit_ready`` rises two edges earlier
   * - bist_traffic
     - property
     - memory test requested in traffic never withdraws an offered word or
       cuts an event, a finished event held back behind the offered last
       word, and ``bist_start`` held through a reset, with and without
       ``test_mode``
   * - scatter study
     - model
     - cycles a hit for each region's locus against queue depth and enqueue
       width (``model/scatter_study.py``)
   * - placed timing
     - layout
     - the timing report of the placed design at the slow corner
