CI steps side by side
=====================

``make test`` used to run every step in turn. Its last rehearsal before this
change (``.ci/run`` in a clean clone at commit b60930f, ``env -i`` with an
empty HOME) passed in 44 minutes, against the 20 that CI aims at. The two
top benches took 28 of them, mostly in their mutants, and no other step
ran beside them.

The target now makes the model and the ECO's patched copy, and then runs
three branches side by side. Each branch is a serial make on its own share
of ``THREADS``, and ``.ci/run`` passes ``THREADS=15``, the machine's cores,
since CI has the machine to itself.

=================== ============================================== ======== ==============
Branch              Steps                                          Share    Threads at 15
=================== ============================================== ======== ==============
test-benches        slice bench, top bench                         6/15     6
test-eco-top-bench  ECO top bench                                  5/15     5
test-layout-and-eco four-state simulation, ECO model, two-cycle    4/15     4
                    check and its self-test, slice flow to GDS,
                    self-tests, floorplan check, equivalence,
                    early runs of slice and top, ECO slice bench
=================== ============================================== ======== ==============

The model runs before the copy is made because its tests write
``model/__pycache__``. A file under ``model/`` newer than the copy makes it
stale, and a later make would delete it under a running ECO bench. The
top's early run still takes its slice views from the routed slice, since it
follows the self-tests in its branch. A branch stops at its first failure
and prints its result and time, while the other branches go on, and any
failed branch fails the target.

Rehearsals
----------

Every rehearsal ran ``.ci/run`` as CI does, in a clean clone with
``env -i`` and an empty HOME. Step times come from the times of the files
that each step wrote into ``build/``.

========== ========= ========================================== ========== ========
Rehearsal  Commit    Arrangement                                Wall time  Result
========== ========= ========================================== ========== ========
serial     b60930f   one step at a time, ``-j 8``               44:23      passed
first      d58e018   four branches of 5, 6, 2 and 2 threads     28:03      passed
second     8bb2cad   three branches of 6, 5 and 4 threads       21:07      passed
========== ========= ========================================== ========== ========

In the first arrangement the two top benches had a branch each, and the
slice benches and the slice layout had two threads each. The top benches
ended after about 20 minutes, and the other two branches then ran on for
another 6 and 7.5 minutes with most cores idle. At two threads the slice's
early run alone took 742 s, against 225 s at eight. We then put the slice
bench into the top bench's branch and the ECO slice bench after the layout,
and the three branches of the second arrangement ended within 140 s of each
other.

=========================================== ============ ================= ========
Step                                        In turn (s)  Side by side (s)  Threads
=========================================== ============ ================= ========
model and the ECO's patched copy            4            4                 1
slice bench, coverage and mutants           199          235               6
top bench, coverage and mutants             786          940               6
ECO top bench, coverage and mutants         915          1,125             5
four-state simulation                       5            4                 4
ECO model, two-cycle check and self-test    24           38                4
slice flow, synthesis to GDS                174          288               4
self-tests of the own checks                14           19                4
placed DEFs and floorplan check             10           12                4
equivalence of the placed netlist           27           39                4
early run of the slice                      225          369               4
top views, synthesis and early run          91           139               4
ECO slice bench, coverage and mutants       186          352               4
whole target                                2,663        1,267
=========================================== ============ ================= ========

The serial column is from the rehearsal at b60930f with ``-j 8``, and the
other from the second rehearsal at 8bb2cad. The branches took 1,182 s
(benches), 1,127 s (ECO top bench) and 1,263 s (layout and ECO), and the
whole run used about 203 minutes of user time and 6 of system time.

Other runs shared the machine during the second rehearsal. They kept 2.5
cores busy on average and 5.5 at most (measured every 30 s from the third
minute on), the one-minute load average was 13.9 on average and 17.9 at
most, and at least 31.5 GB of memory stayed free. The first rehearsal
shared the machine in the same way, with a load average of 11.8 on average
and 18.3 at most. A run with CI alone on the machine was not made, so
its time is not measured, and under this load the 20-minute aim is missed
by about a minute.

The thread counts changed none of the results that we compared. The slice's synthesized netlist,
placed and final DEF and final netlist, and the top's synthesized netlist,
are byte-equal at 8, 4 and 2 threads. All four benches drew the same
mutants with the same verdicts as in the serial run, and only the bench run
that caught a mutant first differs.

The failure path was checked in a scratch clone with ``make test
THREADS=15`` given an unwritable sign-off folder and a missing slice RTL
file. All three branches reported a failure (after 2, 3 and 40 s), the top
bench did not start after the slice bench failed, and the target exited
with 2. Other values of ``THREADS`` were not rehearsed.
