Release 1.0
===========

This record covers the runs behind release 1.0: one ``make signoff`` of a
clean clone with the figures recorded, the own checks of the same make, the
hand-off views written from its layouts, and ``signoff run --release`` on
all four configurations over those layouts. The release runs of both
slices passed; those of both top levels ended SIGNOFF FAIL on DRC alone,
the open item of ``signoff/pending``. The ECO stage itself and its attempts
are in ``2026-12-24-slot-offset-eco.rst``.

What ran
--------

#. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
   commit 9c7cbf0, with an empty build folder, in a place where the lock
   check compares the locked limits. It built the closed slice and top, the
   ECO slice and the ECO top, ran the whole sign-off of all four levels
   (``dmc_slice.full``, ``dmc_top.full``, ``dmc_slice_eco.full``,
   ``dmc_top_eco.full``) and the own checks of both runs, and wrote the four
   levels' figures into ``runs/signoff.csv``. The closed levels' figures came
   out equal to those already committed from the clean run of 138a0e4.
#. The ECO levels' figures were committed (891b110 and 16501bc). The
   release bars compare a run with the recorded figures, and the sign-off
   command refuses ``--record`` together with ``--release``, so the release
   runs come after the record.
#. ``signoff run signoff/NAME.toml --release`` on the same build folder,
   so on the layouts, parasitics and views of step 1 (``NAME.release``),
   from checkouts of later commits. Between 9c7cbf0 and those commits only
   the ECO levels' configurations and the record changed in what the
   sign-off reads: the ECO top gained its ``[frozen]`` table and both ECO
   levels their own targets (1ff720f, b345a7b), and the ECO levels'
   figures were recorded (891b110, 16501bc). The two slices ran at
   891b110, side by side at ``-j 4``, and passed. A first release run of
   the closed top, at b912a7b beside the ECO top's whole run, was stopped
   after 48 minutes before its DRC, for want of session time, and gave no
   verdict. The two top levels then ran at 81427a6, side by side, the
   closed top at ``-j 8`` (06:05 to 07:52 UTC on 25 December) and the ECO
   top at ``-j 7`` (06:18 to 08:18 UTC); DRC took most of each run (it
   ended at 6,404 s and 7,139 s). Both ended SIGNOFF FAIL with DRC the
   only failed check.
#. ``make handoff`` (the tables, then the closed and the ECO views) from
   a checkout of b60930f on the same build, so on step 1's layouts and
   parasitics. It replaced the views written earlier from 16501bc; the
   only change in between writes the top's timing models in sessions of
   their own without the ports' driving cell (section Hand-off views).

Verdicts
--------

=============== =================================== ===================================
Level           ``make signoff`` (``NAME.full``)    ``--release`` (``NAME.release``)
=============== =================================== ===================================
dmc_slice       SIGNOFF PASS, 28 passed             SIGNOFF PASS, 29 passed (record
                                                    18 of 18)
dmc_slice_eco   SIGNOFF PASS, 29 passed             SIGNOFF PASS, 30 passed (record
                                                    19 of 19)
dmc_top         SIGNOFF OPEN, 28 passed, open: drc  SIGNOFF FAIL, 29 passed, failed:
                                                    drc (record 21 of 21)
dmc_top_eco     SIGNOFF OPEN, 28 passed, open: drc  SIGNOFF FAIL, 30 passed, failed:
                                                    drc (record 21 of 21, frozen and
                                                    targets)
=============== =================================== ===================================

Not applicable in these runs: ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no committed view is listed), ``faults`` (no project fault is
listed), ``frozen`` at the closed levels (they freeze nothing), ``levels``
at the slices (they contain no hardened block), and ``record`` in the
``--record`` runs.

The verdict lines::

    SIGNOFF PASS dmc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dmc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    OPEN  drc          3 of 5 items passed, 8169 s
            fail rule/M4.S.2: 46 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
            fail rule/M4.W.3: 276 of 'M4 vertical width may not be an even integer multiple ...' [open: tool: ...]
    SIGNOFF OPEN dmc_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN dmc_top_eco (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

    SIGNOFF PASS dmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dmc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FAIL  drc          3 of 5 items passed, 6404 s
            fail rule/M4.S.2: 46 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
            fail rule/M4.W.3: 276 of 'M4 vertical width may not be an even integer multiple ...' [open: tool: ...]
    SIGNOFF FAIL dmc_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults
    FAIL  drc          3 of 5 items passed, 7139 s
            (the same two rules, 46 and 276 markers)
    SIGNOFF FAIL dmc_top_eco (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults

The top's only open check at both top levels is DRC: the same 276 M4.W.3 and
46 M4.S.2 markers as in the closure record, all inside the slices' SRAM
banks, which the kit gives without layout. They stand in ``signoff/pending``
with a reason that starts ``tool:``, and ``check_bank_markers`` holds each
one to a bank outline. The pending rows were tried again with the sign-off
command of this machine (1.6d): the markers are unchanged, so the rows stay;
the release runs of 81427a6 found the same 322 markers again: the sorted
M4.W.3 and M4.S.2 lines of ``drc/violations.txt`` are equal in all four top
runs (``.full`` and ``.release`` of both top levels). Under ``--release`` an
open item fails, so the top levels end SIGNOFF FAIL and are not released as
signed off; the release goes on from these routed databases, with the misses
in ``signoff/pending``.

Figures
-------

Setup at SS and hold at the worst corner on sign-off's parasitics; IR drop
static at the worst rail; power of the bench workload at TT.

=============================== ============= ============= ============= =============
Figure                          dmc_slice     dmc_slice_eco dmc_top       dmc_top_eco
=============================== ============= ============= ============= =============
Setup slack (ps)                +22.9         +22.9         +0.8          +0.8
Hold slack (ps)                 +4.9          +13.1         +4.6          +4.6
Static IR drop                  0.34%         0.35%         1.61%         1.61%
Power (mW)                      28.39         28.35         236.73        236.44
Placed cells                    67,098        69,691        37,693        37,699
Cell area (um2)                 10,056.9      10,296.9      5,792.7       5,793.2
Bench cycles per cell           768           768           96            96
Latency, last sample in to      42 cycles     42 cycles     n/a           n/a
first out (slice bench)
Coverage, lines and branches    100%, 100%    100%, 100%    100%, 100%    100%, 100%
Mutants caught, all and control 96.7%, 90%    96.7%, 90%    96.7%, 100%   96.7%, 100%
DRC markers                     0             0             322 (pending) 322 (pending)
=============================== ============= ============= ============= =============

The ECO slice's ``[frozen]`` check passes on all seven items (ports, pins,
pin order, outline, placement and clock tree of the closed slice, and no
exception that matches nothing), with 3,279 cells added, 686 removed (the
old cones, listed as exceptions), 62 resized, none moved and 6,102 nets
routed again. Both of its own targets pass in the release run (no closed
cell moved; 3,279 added against at most 3,354). The ECO top's configuration at 9c7cbf0 had no ``[frozen]``
table (``frozen`` reads not applicable in its whole run). Its release run
at 81427a6, with the table of b345a7b, passed all six items (ports, pins,
pin order, outline, placement, logic) with 6 cells added, none removed,
resized or moved, and 12 nets routed again, and all four of its targets
(96 cycles per cell, die area, no closed cell moved, 6 cells added against
at most 1,884).

Own checks
----------

``make own-checks`` and ``make own-checks-eco`` of the same ``make signoff``.

Closed levels::

    session      mode   corner     setup   setup TNS      hold    hold TNS     s  result
    func_slow    func   slow        2.0         0.0      18.7         0.0   124  passed
    func_fast    func   fast      119.4         0.0       4.8         0.0   112  passed
    shift_slow   shift  slow     2361.1         0.0      18.7         0.0   132  passed
    shift_fast   shift  fast     4124.3         0.0       4.8         0.0   128  passed
    check_slvt: PASS, SLVT 9.8% of cells (6571 of 67098) and 8.5% of cell area (854.6 of 10056.9 um2), at most 28%; ...
    check_slvt: PASS, SLVT 19.8% of cells (7447 of 37693) and 15.2% of cell area (882.6 of 5792.7 um2), at most 28%; ...
    check_outline: PASS, outline 135.216 x 200.880 um (1.486:1 portrait, at most 1.5), core 130.896 x 196.560 um, ...
    check_channels: PASS, 10 channels between 8 slices, 10.800 to 10.800 um (open and at most 12 um)
    check_ir_sum: PASS, dmc_slice + dmc_top: VDD 0.333 + 1.570 = 1.903% (13.3 mV); VSS 0.342 + 1.610 = 1.951% (13.7 mV), at most 3% each
    check_bank_markers: PASS, markers inside the 24 banks of 8 slices: M4.W.3 276 of 276, M4.S.2 46 of 46
    SCAN CHECK PASS (33 s)      (dmc_slice: every chain matches its reference, shift simulation passes)
    SCAN CHECK PASS (243 s)     (dmc_top)
    four-state dmc_slice_tb reset_midcell: pass
    four-state dmc_slice_tb workload: pass
    four-state dmc_top_tb core_reset: pass
    four-state dmc_top_tb apb_reset: pass
    own checks passed

ECO levels::

    session      mode   corner     setup   setup TNS      hold    hold TNS     s  result
    func_slow    func   slow        2.0         0.0      18.7         0.0   104  passed
    func_fast    func   fast      119.4         0.0       4.8         0.0    99  passed
    shift_slow   shift  slow     2361.1         0.0      18.7         0.0   115  passed
    shift_fast   shift  fast     4124.3         0.0       4.8         0.0   107  passed
    check_slvt: PASS, SLVT 11.1% of cells (7733 of 69691) and 9.2% of cell area (947.8 of 10296.9 um2), at most 28%; ...
    check_slvt: PASS, SLVT 19.8% of cells (7453 of 37699) and 15.2% of cell area (883.1 of 5793.2 um2), at most 28%; ...
    check_outline: PASS, outline 135.216 x 200.880 um (1.486:1 portrait, at most 1.5), core 130.896 x 196.560 um, ...
    check_channels: PASS, 10 channels between 8 slices, 10.800 to 10.800 um (open and at most 12 um)
    check_ir_sum: PASS, dmc_slice + dmc_top: VDD 0.337 + 1.568 = 1.905% (13.4 mV); VSS 0.346 + 1.608 = 1.954% (13.7 mV), at most 3% each
    check_bank_markers: PASS, markers inside the 24 banks of 8 slices: M4.W.3 276 of 276, M4.S.2 46 of 46
    SCAN CHECK PASS (31 s)      (dmc_slice_eco: chains 0 to 9 of 1,000 flops but 4 and 9 of 1,001)
    SCAN CHECK PASS (178 s)     (dmc_top_eco)
    four-state dmc_slice_tb reset_midcell: pass     (and the three other runs, as above, on the patched sources)
    0 failed                                        (the patched model's tests)
    0 differences against .../eco/src/tests/cases   (the patched cases)
    multicycle check self-test passed: both one-cycle cases failed
    four-state dmc_slice_tb workload: pass          (the two-cycle check: 12 slice and 12 top runs, all pass)
    ECO own checks passed
    make signoff: every run and check passed

The last line is that of the make at 9c7cbf0, which counts a sign-off run
that ends OPEN as not failed (its exit status is 0); both top runs ended
OPEN. The line now reads "no run or check failed (a sign-off run may still
end OPEN on its pending list)".

The ECO's flat timing equals the closed one to the tenth of a picosecond:
its worst paths are the top's own, and the ECO slice's ports keep their
timing within their budgets. The ECO's flat timing adds the two-cycle paths
of each slice (``constraints/dmc_top_eco``).

Flat timing reads both levels flat on sign-off's parasitics (``SS.spef``
of the ``.full`` runs, one RC set for every corner); the columns are worst
setup and hold slack in ps, their totals, and the session's time.

Hand-off views
--------------

``make handoff`` from a checkout of b60930f on the build of the ``make
signoff`` (2 minutes at one thread), which replaced the views written
before from 16501bc. Each run's views are in ``build/handoff/closed`` and
``build/handoff/eco`` (none is committed), per level:

=============== ================================================================
Level           Files
=============== ================================================================
dmc_slice       ``6_final.gds``, ``6_final.v``, ``dmc_slice.lef``,
                ``dmc_slice_slow.lib``, ``dmc_slice_typical.lib``,
                ``dmc_slice_fast.lib`` (the views the top was built on),
                ``dmc_slice_SS.spef``, ``_TT.spef``, ``_FF.spef``,
                ``dmc_slice_func.sdc``, ``dmc_slice_shift.sdc``
dmc_top         ``6_final.gds`` (slices merged), ``6_final.v``, ``dmc_top.lef``,
                ``dmc_top_slow.lib``, ``_typical.lib``, ``_fast.lib`` (one
                session a corner, without the ports' driving cell),
                ``dmc_top_SS.spef``, ``_TT.spef``,
                ``_FF.spef``, ``dmc_top_func.sdc``, ``dmc_top_shift.sdc``
=============== ================================================================

The SPEF files are sign-off's extraction, one RC set for every corner, so
the three corners' files are the same. Each of the six timing-model
sessions of the top printed ``views: 1 set_driving_cell dropped for the
timing model``. Before b60930f the model was written with a BUFx24 as the
ports' driver, in the session that also wrote the SDC and LEF; on the
closed top, the FF model of b60930f is byte-equal to one written by the
earlier script on the same layout, so the change guards the rule and
changes no view here. ``make handoff-tables`` printed::

    slice_pins: 649 pins (north 274, east 0, south 259, west 116) to build/handoff/tables/dmc_slice_pins.csv
    slice_pins: 649 pins (north 274, east 0, south 259, west 116) to build/handoff/tables/dmc_slice_eco_pins.csv
    handoff-tables: the ECO slice's pins equal the closed slice's
    slice_budgets: 3 groups, 20 port patterns, clk period 868 ps, to build/handoff/tables/dmc_slice_budgets.csv
    handoff-tables: doc/generated matches

What stays open
---------------

- The top levels' DRC markers inside the slices' banks (``signoff/pending``,
  ``tool:``). Both top levels therefore fail the release bars; neither is
  signed off.
- Two ECO slice chains of 1,001 flip-flops against the integration notes'
  bound of 1,000 (``doc/integration.rst``, Open items).
- The two-cycle rule of the ECO's configuration paths rests on a simulation
  assertion in every bench run, not on a proof.
- The release runs ran on the build of the ``make signoff`` from later
  checkouts (891b110 for the slices, 81427a6 for the top levels); no
  single ``make signoff SIGNOFF_FLAGS=--release`` of a clean checkout has
  been run, as the record had to exist first.
- The top's hold-cell count and clock insertion are those of closure; no
  ATPG has been run (``doc/integration.rst``, Open items).
