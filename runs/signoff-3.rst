signoff-3: whole sign-off on the clock-1 database
=================================================

Sign-off ran in full on the database of clock-1 (commit 5089187, with the
fault entries and the hand-off views of the next two commits in the working
tree). 30 checks passed and two failed, neither in the design. The summary
lines are in ``signoff-3/summary.txt``.

- ``rebuilt``: the committed views did not exist yet when the check ran,
  ``there is no file views/ring_hough.lef``. They were written a minute later
  and committed in 53e972e.
- ``record``: ``setup_slack_ns: 0.28869, recorded as 0.078217 (within 0.15)``.
  The clock fix moved the slack by more than 2% of the period, so the record
  is renewed from the next whole run.

The clocks check passed in every mode and corner, and the faults check caught
all 10 planted mistakes of the project's checks.

==================================  ================  ================
Figure                              signoff-2         signoff-3
==================================  ================  ================
setup slack, slow corner            +0.078 ns         +0.289 ns
hold slack, fast corner             +0.044 ns         +0.047 ns
clock slew, typical                 157.6 ps          123.3 ps
``clock_skew_ns``                   0.918 ns          0.439 ns
workload power                      68.1 mW           67.9 mW
DRC markers, LVS                    0, clean          0, clean
cell area                           908,566 um2       904,625 um2
checks passed                       28 of 29          30 of 32
==================================  ================  ================

The database was replaced before the next whole run by the denser spare grid
of spares-1, so these figures were not carried into the documents.
