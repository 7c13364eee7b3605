=====================================================
016 ECO with the 2% electrical margin (stopped)
=====================================================

What ran
========

``make route THREADS=6 ROUTE_THREADS=8 FINISH_THREADS=4 VIEW_THREADS=4
SIGNOFF_THREADS=8`` from a fresh clone of commit cd3b778 into an empty build
folder, then, with commits 66d4e5e to e7ef0d9 pulled in (models, the ECO's
2% electrical margin, pending rows), ``make signoff`` at the same thread
counts with ``SIGNOFF_ARGS=--record``. It was stopped by hand in the views
stage, once the ECO's report showed a setup miss; no sign-off ran.

Repeatability
=============

Its ``route.odb`` has the same MD5 sum (6e291508948f075d2036faa259467fc2)
as that of run 015 (a fresh clone of b7089ec) and that of run 017 (a fresh
clone of e7ef0d9): three builds from synthesis to detailed routing, on
clones of three commits that leave those stages' inputs alone, gave the
same database byte for byte at the pinned thread counts.

ECO
===

The ECO completed in 4,068 s with setup -0.568 ns at slow on its own
extraction (``u_select.replace_q``), hold +0.052 ns at both corners, no
slew or capacitance miss and no pin within 2% of a limit after three passes
of the last round.

.. list-table::
   :header-rows: 1

   * - figure at the ECO's start
     - run 015, ECO start 6
     - run 016
   * - setup WNS at fast
     - 1.862 ns
     - 1.867 ns
   * - hold WNS / TNS at fast
     - -0.037 / -0.097 ns
     - -0.039 / -0.089 ns
   * - hold endpoints repaired in round 2
     - 33
     - 34

Cause: commit c181b83 wrote the slow SPEF with 2% more capacitance between
the slow and the fast SPEF, by scaling the extraction up by 1.02 and then
down by 0.88 / 1.12 / 1.02. The slow corner read as before (setup -1.995
ns), but the fast SPEF came out different, so round 2's hold repair and
everything after it changed. In the last round ``u_select.replace_q``
failed by 0.647 ns (0.515 in run 015), which needs a delay chain of 9
buffers, and the useful skew stopped at 8, so no register was skewed and
setup repair alone left -0.568 ns.

Fix (f26a58c): the margin SPEF is written after both corners, so the fast
SPEF is the one of run 015 again (run 017's round 2 found 33 hold
endpoints, as run 015 did), and the chains may run to 12 buffers.
