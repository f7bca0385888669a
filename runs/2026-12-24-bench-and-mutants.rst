Benches and mutants
===================

Both benches pass on the RTL of commit 90396f6 through the sign-off
command's ``bench`` check, with the workload figures inside the locked
goals.

============================ ========== ==========
Figure                       Measured   Goal
============================ ========== ==========
Slice ``cycles_per_cell``    768.00     768
Slice ``latency_cycles``     42         72
Top ``cycles_per_cell``      96.00      96
============================ ========== ==========

The first mutant runs on the slice caught enough mutants to pass the bars,
but seven survived. A top run on an earlier RTL caught 25 of 30 mutants
over all modules, one short of the bar, because the bench wrote the geometry
registers in one fixed order, never reused slots without a reset between
runs, and had no case in which a small score error changes the winner.

Three generated cases (``tie_short``, ``tie_middle``, ``tie_long``) put the
best two scores of most cells within 1% and make the separation sum small and
odd. The slice's ``ties`` run holds a cell's output near its end while the
next cell is written, and the top writes the geometry registers in turn and
plays 56 cells in ``lastbeat`` with no reset between runs.

Four slice survivors remain, each with its reason:

======== ============================================= ===================================
Mutant   Place                                         Why no test shows it
======== ============================================= ===================================
7        ``twiddle_lookup.sv`` lane 4 rate bit 4       moves the table index only within
         stuck at 1                                    496 of a rounding point; a case
                                                       aimed at it is not written yet
25       ``residual_est.sv`` slot hold condition       the held slot can change only when
                                                       the next cell's pairs arrive, 672
                                                       cycles later, long after the
                                                       residual is done
93       ``rec_stage.sv`` slot 2 tag written without   slot 2's record always leaves
         ``in_first``                                  before a later tag can reach it
95       ``twiddle_gen.sv`` clock gate always on       costs power only
======== ============================================= ===================================

On commit 90396f6, in a clean checkout with an empty HOME, ``.ci/run`` passed
in 15.5 minutes: the slice's mutants in 110 s and the top's in 590 s, both
inside the bars. Four top survivors remain and get better tests next: a
lane-7 product bit of slice 4's scorer (``score_lane.sv``), slice 0's
record slot pointer bit 1 inverted (``rec_stage.sv``), slice 1's scorer
reset stuck inactive (``dmc_slice.sv``, which shows only when a core reset
lands while slice 1 is scoring), and the LSB of slice 3's imaginary pair
sums (``pair_tap.sv``).

The top bench's 12 runs took 29 s outside the sign-off command and 49 s
under it with the machine loaded, against the 40 s that keeps gate
simulation and mutants quick.
