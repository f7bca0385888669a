Release 1.0
===========

This record covers the runs behind release 1.0: one ``make signoff`` of a
clean clone with the figures recorded, the own checks of the same make, the
hand-off views written from its layouts, and ``signoff run --release`` on
the configurations over those layouts. The release runs of both slices
passed; those of the two top levels were not completed (section What ran). The ECO stage itself and its
attempts are in ``2026-12-24-slot-offset-eco.rst``.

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
   the ECO levels' configurations changed in what the sign-off reads: the
   ECO top gained its ``[frozen]`` table and both ECO levels their own
   targets (1ff720f, b345a7b). The two slices ran at 891b110, side by side
   at ``-j 4``, and passed. The closed top's run started at b912a7b, also
   at ``-j 4``, beside the ECO top's whole run of step 1; after 48 minutes
   it had passed 24 checks (lock to IR drop) and its DRC had read 26 of 520
   windows at one window at a time, which would have ended some two hours
   later, past this session. It was stopped there, so it has no verdict.
   The ECO top's release run could only start once its figures were
   recorded (step 2), and was not run.
#. ``make handoff-closed``, ``make handoff-eco`` and ``make
   handoff-tables`` from that checkout on the same build (step 1's
   layouts and parasitics).

Verdicts
--------

=============== =================================== ===================================
Level           ``make signoff`` (``NAME.full``)    ``--release`` (``NAME.release``)
=============== =================================== ===================================
dmc_slice       SIGNOFF PASS, 28 passed             SIGNOFF PASS, 29 passed (record
                                                    18 of 18)
dmc_slice_eco   SIGNOFF PASS, 29 passed             SIGNOFF PASS, 30 passed (record
                                                    19 of 19)
dmc_top         SIGNOFF OPEN, 28 passed, open: drc  stopped before DRC, no verdict
dmc_top_eco     SIGNOFF OPEN, 28 passed, open: drc  not run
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

The top's only open check at both top levels is DRC: the same 276 M4.W.3
and 46 M4.S.2 markers as in the closure record, all inside the slices'
SRAM banks, which the kit gives without layout. They stand in
``signoff/pending`` with a reason that starts ``tool:``, and
``check_bank_markers`` holds each one to a bank outline. The pending rows
were tried again with the sign-off command of this machine (1.6d): the
markers are unchanged, so the rows stay. Under ``--release`` an open item
fails, so the top levels are not released as signed off; the release goes
on from these routed databases, with the misses in ``signoff/pending``.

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
table (``frozen`` reads not applicable in its whole run); ``signoff run
signoff/dmc_top_eco.toml --only frozen,goals`` with the table of b345a7b
on the same ECO top passed all six items (ports, pins, pin order, outline,
placement, logic) with 6 cells added, none removed, resized or moved, and
12 nets routed again, and both of its targets.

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

``make handoff-closed``, ``make handoff-eco`` and ``make handoff-tables``
from a checkout of 16501bc on the build of the ``make signoff``, with the
flow of 5ddb030 for the table check. Each run's views are in
``build/handoff/closed`` and ``build/handoff/eco`` (none is committed),
per level:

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
                session a corner), ``dmc_top_SS.spef``, ``_TT.spef``,
                ``_FF.spef``, ``dmc_top_func.sdc``, ``dmc_top_shift.sdc``
=============== ================================================================

The SPEF files are sign-off's extraction, one RC set for every corner, so
the three corners' files are the same. ``make handoff-tables`` printed::

    slice_pins: 649 pins (north 274, east 0, south 259, west 116) to build/handoff/tables/dmc_slice_pins.csv
    slice_pins: 649 pins (north 274, east 0, south 259, west 116) to build/handoff/tables/dmc_slice_eco_pins.csv
    handoff-tables: the ECO slice's pins equal the closed slice's
    slice_budgets: 3 groups, 20 port patterns, clk period 868 ps, to build/handoff/tables/dmc_slice_budgets.csv
    handoff-tables: doc/generated matches

What stays open
---------------

- ``dmc_top_eco --release``: not run, and the closed top's release run
  stopped before its DRC; both top levels fail the release bars on the
  open DRC item in any case.
- The top levels' DRC markers inside the slices' banks (``signoff/pending``,
  ``tool:``). Both top levels therefore fail the release bars; neither is
  signed off.
- Two ECO slice chains of 1,001 flip-flops against the integration notes'
  bound of 1,000 (``doc/integration.rst``, Open items).
- The two-cycle rule of the ECO's configuration paths rests on a simulation
  assertion in every bench run, not on a proof.
- The release runs ran on the build of the ``make signoff`` from later
  checkouts (891b110 for the slices, b912a7b for the closed top); no
  single ``make signoff SIGNOFF_FLAGS=--release`` of a clean checkout has
  been run, as the record had to exist first.
