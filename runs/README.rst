Runs
====

One row for each run that decided something. WNS and TNS are setup at SS,
hold at FF, both with ideal clocks before the clock tree. Area is the cell
area without macros. A record of each run is in this folder.

=========== ================ ========== ========= ========== ========= ===== ============ ===========================================
Run         Stage reached    WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC   Area (um2)   Record
=========== ================ ========== ========= ========== ========= ===== ============ ===========================================
slice-0     synthesis        -161 est.  -65,515   n/a        n/a       n/a   12,840       2026-12-23-slice-first-synthesis.rst
slice-1     placement        -35.6      -219.6    +4.5       n/a       n/a   12,840 synth 2026-12-23-first-placement.rst
explore-1   global route     -179.1     -19,650   n/a        6         n/a   n/a          2026-12-23-explore-slice-clock-tree.rst
top-1       placement        -161.3     -4,234    +6.3       n/a       n/a   4,758        2026-12-23-first-placement.rst
slice-2     placement        +7.8       0.0       +4.6       n/a       n/a   12,552 synth 2026-12-24-second-placement.rst
top-2       placement        +70.5      0.0       +4.2       n/a       n/a   n/a          2026-12-24-second-placement.rst
=========== ================ ========== ========= ========== ========= ===== ============ ===========================================

slice-0, slice-1, explore-1 and top-1 ran on the RTL of commit bc2b7c1
(``TWIDDLE_WIDTH`` 12). slice-2 and top-2 ran on commit 2a52960
(``TWIDDLE_WIDTH`` 10, pipelined paths). Top WNS is for the ``func`` view
(``scan_en`` and ``test_mode`` at 0, as the sign-off mode holds them).

The benches and mutants are recorded in 2026-12-24-bench-and-mutants.rst,
and the tests that caught the surviving mutants in
2026-12-24-mutant-survivors.rst.

Routed runs are judged by the whole sign-off: setup at SS and hold at the
worst corner, on extracted parasitics with the tree built.

=============== ============ ========== ========== ========== ===== ============ =====================================
Run             Verdict      Setup (ps) Hold (ps)  IR drop    DRC   Area (um2)   Record
=============== ============ ========== ========== ========== ===== ============ =====================================
dmc_slice.full  PASS         +25.7      +11.3      0.44%      0     9,861        2026-12-24-first-routed-pass.rst
dmc_top.full    FAIL         -5.2       -3.9       1.58%      3     5,838        2026-12-24-first-routed-pass.rst
=============== ============ ========== ========== ========== ===== ============ =====================================

Both ran on commit fd17704 (RTL of 90396f6).

Closure of the top (``2026-12-24-closure.rst``): timing-only runs of the
routed top (``--only slack,clocks,electrical`` or part of it), then the
whole runs of one clean ``make signoff``. Setup at SS and hold at FF in ps,
with the failing endpoints in brackets.

=============== ================ ============ ============ ================================================ ===========
Run             Verdict          Setup (ps)   Hold (ps)    Change                                           Commit
=============== ================ ============ ============ ================================================ ===========
top_t2          FAIL             -30.9 (6)    -2.9 (51)    ten slice chains, slice outputs drive 12 fF      6913f43
top_t3          FAIL             +1.5         -5.2 (80)    slice outputs get 651 ps outside                 a5c4567
top_t4          FAIL             -0.8 (1)     +4.5         second repair on sign-off's parasitics, 1 round  f28299b
top_t6          PASS (timing)    +0.8         +4.6         second repair in two rounds                      f088d7f
dmc_slice.full  PASS             +22.9        +4.9         clean make signoff                               138a0e4
dmc_top.full    OPEN (drc)       +0.8         +4.6         clean make signoff; M4 markers in the banks only 138a0e4
=============== ================ ============ ============ ================================================ ===========


Slot offset ECO and release 1.0 (``2026-12-24-slot-offset-eco.rst``,
``2026-12-25-release-1.0.rst``): the whole runs of one ``make signoff
SIGNOFF_FLAGS=--record`` of a clean clone at commit 9c7cbf0 (``.full``),
and ``signoff run --release`` on its layouts (``.release``, from the commit
named). Setup at SS and hold at the worst corner in ps.

====================== ================ ============ ============ ======================================== ============
Run                    Verdict          Setup (ps)   Hold (ps)    Note                                     Commit
====================== ================ ============ ============ ======================================== ============
dmc_slice.full         PASS             +22.9        +4.9         figures equal those of 138a0e4           9c7cbf0
dmc_top.full           OPEN (drc)       +0.8         +4.6         322 M4 markers in the banks, pending     9c7cbf0
dmc_slice_eco.full     PASS             +22.9        +13.1        3,279 cells added, none moved            9c7cbf0
dmc_top_eco.full       OPEN (drc)       +0.8         +4.6         the same 322 markers, pending            9c7cbf0
dmc_slice.release      PASS             +22.9        +4.9         record 18 of 18                          891b110
dmc_slice_eco.release  PASS             +22.9        +13.1        record 19 of 19, frozen and targets      891b110
dmc_top.release        FAIL (drc)       +0.8         +4.6         the 322 pending markers; record 21 of 21 81427a6
dmc_top_eco.release    FAIL (drc)       +0.8         +4.6         the same; record, frozen and targets     81427a6
====================== ================ ============ ============ ======================================== ============

Top clock and hold cells after release 1.0 (``2026-12-25-top-clock-and-hold.rst``):
closed tops on the release 1.0 slice, judged by ``signoff run`` with the
checks named. Setup at SS and hold at the worst corner in ps; hold cells by
``count_hold_cells``.

===== ==================== ============ ============ =========== ===================================== ========
Run   Checks               Setup (ps)   Hold (ps)    Hold cells  Note                                  Commit
===== ==================== ============ ============ =========== ===================================== ========
A     slack, electrical    +7.9         -9.8         5,322       45 pins over the slew limit at SS     2d99d8d
B     none (flow only)     n/a          n/a          7,074       flow's hold -18 ps; slew limit kept   2d99d8d
C     whole                see record   -1.0         2,736       DRC open on the bank rules only       c82ce7b
D     all but DRC          +2.1         +4.3         2,577       2 slew pins over                      826e588
E     all but DRC          +2.1         +4.3         2,575       SIGNOFF PARTIAL, 24 passed, 0 failed   49b79b0
F     whole                +3.3         +7.8         2,291       slice with gate copies; DRC open on   78a5389
                                                                 the bank rules only; 546.0 ps at SS
===== ==================== ============ ============ =========== ===================================== ========

B is run A without the flow's 260 ps slew limit. Run F's closed slice
(``dmc_slice.full`` of the ``make signoff`` of e1c6479) passed with setup
+24.0 ps and hold +10.3 ps, and its ``dmc_slice.release`` at 78a5389 on
the same build passed (29 checks, record 18 of 18). F's top ended SIGNOFF
FAIL on its record check alone, as its figures were not recorded, with DRC
open on the pending rules (224 and 30 markers).

Clean ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of the flow after
the top's clock work (``2026-12-27-clean-signoff.rst``). Setup at SS and
hold at the worst corner in ps.

====================== ================ ============ ============ ======================================== ============
Run                    Verdict          Setup (ps)   Hold (ps)    Note                                     Commit
====================== ================ ============ ============ ======================================== ============
dmc_slice.full         PASS             +24.0        +10.3        figures equal the committed rows         78d54a5
dmc_slice_eco.full     PASS             +24.0        +13.3        3,334 cells added, none moved            78d54a5
dmc_top.full           OPEN (drc)       +3.3         +7.8         254 M4 markers in the banks, pending     78d54a5
dmc_top_eco.full       OPEN (drc)       +3.3         +7.8         the same 254 markers; 4 cells added      78d54a5
====================== ================ ============ ============ ======================================== ============
