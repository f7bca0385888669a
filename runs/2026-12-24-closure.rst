Closure of the top
==================

This record follows the first routed pass (``2026-12-24-first-routed-pass.rst``),
whose top missed setup by 5.2 ps, hold by 3.9 ps and broke three DRC rules. It
takes the findings of that pass class by class. Figures name the run that made
them: ``top_tN`` are timing-only sign-off runs (``--only slack,clocks,electrical``
or a part of it), ``dmc_slice.full`` and ``dmc_top.full`` the whole runs at the
end, all on the flow of the commit named in each section or later.

Scan chains and scan_en
-----------------------

The slice's 9,922 scan flops now form ten chains of 992 or 993 (commit 29afb3f),
against eight of 1,240 or 1,241 before; the top stitches 89 chains. Both
levels time ``scan_en`` in the shift mode: it is left free there with
``test_mode`` at 1, so its buffer tree is checked at the 100 MHz shift clock,
against ``pclk`` for the ``pclk`` chains (commit 6f2c9d8). The first run of
that change failed setup by 2.9 ns, because the ``clk`` copy of ``scan_en``
was timed into ``pclk`` registers; one copy per clock, each false to the
other clock's registers, removed it. Shift setup at SS is now +556 ps at the
top (``top_t6``) and passes in the slice.

With ``scan_en`` free, the raw resets reach the first synchronizer stage
through the scan flops' capture input in the shift mode too. The whole run
listed these four crossings as unlisted; ``signoff/dmc_top.toml`` now names
them for the shift mode, with ``test_mode`` holding every synchronized reset
released (``--only crossings`` run ``top_cross``: 10 of 10 items pass).

North-row and south-row crossings, and the slice budgets
--------------------------------------------------------

The worst setup path of ``top_t2`` ran from ``u_slice_7``'s record port to the
east record gather's skid buffer in the channel between the rows, some 300 um
away (-30.9 ps on 6 endpoints)::

    u_slice_7/clk (dmc_slice)                   0.3452
    u_slice_7/rec_data[53] (dmc_slice)  0.4888  0.8340
    ...
    u_rec_gather.u_east.u_skid.out_data[53]$_DFFE_PP_/D   1.3860 arrival, 1.3551 required

The slice had 140 to 190 ps to spare on every output against its budget of
half the period: an unsized flop, an inverter and a BUFx2 port buffer
(518 ps from the clock edge to ``rec_data[53]``, including 295 ps of the
slice's own clock). The output budget moved to three quarters of the period
(651 ps outside, commit a5c4567); no slice output depends on an input within
the cycle, so the inputs keep half. The slice now drives ``rec_data[53]`` at
454 ps (SLVT flop and inverter), and its own sign-off still passes.

=========================== ============== =============
Record path, setup at SS    before (t2)    after (t6)
=========================== ============== =============
u_slice_7 to east skid      -30.9 ps       +11.1 ps
Worst top setup endpoint    -30.9 ps       +0.8 ps (cm_rsp_data)
=========================== ============== =============

The after column is an own session on ``top_t6``'s layout and SPEF with the
same constraints (the worst 400 endpoints of the ``clk`` group).

No register stage was added in the channel, and the RTL did not change.

Extraction correlation
----------------------

Sign-off extracts with the router's own extractor and the kit's rules file, and
writes the same parasitics for every corner. Per net, the totals of the two
agree: on the routed top of the first pass, total R within 1 to 3% and total C
within about 6%, the long M7 nets included. Two things differ:

- The placement estimate. ``flow/checks/rc_fit.py`` fits each layer's R and C per
  micron to the routed top's DEF and sign-off's SPEF (``top_t4``, 14,283 nets
  of 20 um or more). Its R includes each net's share of vias.

  ===== ========== ============ ============ ============ ============
  Layer share      fit ohm/um   platform     fit fF/um    platform
  ===== ========== ============ ============ ============ ============
  M2    10.2%      37.8         46.2         0.165        0.185
  M3    5.7%       41.9         36.3         0.121        0.154
  M4    15.6%      26.0         20.3         0.226        0.189
  M5    7.0%       23.6         19.3         0.167        0.172
  M6    27.8%      15.3         11.9         0.195        0.176
  M7    33.7%      13.8         12.5         0.148        0.147
  ===== ========== ============ ============ ============ ============

  The fit is within 7.0% in R and 12.8% in C for the median net, the
  platform's values within 17.2% and 14.9%. M6, which carries the slices'
  trunk, is 29% more resistive than the platform's estimate. That is why the
  placement estimate put the trunk at about 255 ps and sign-off at about 345.
- The distribution on long coupled nets. On a 2.9 kohm net of 44 fF, mostly
  coupling, the router's own SPEF has 62 resistor segments and sign-off's 13,
  with the coupling lumped nearer the far end. In one timing session that gave
  about 45 ps more wire delay per such net at sign-off (``rec_data[53]``: -31.2 ps
  on sign-off's SPEF, +57.0 on the router's).

The fitted values are not set in the flow's estimates yet. The tree's balance
at the top is aimed with the platform's values, and raising M6 would add
delay at the register root (see below), so that change needs its own pass
through placement. Instead, the routed repair now reads sign-off's parasitics
directly. ``flow/dmc_top/eco_signoff.tcl`` (commit f088d7f) runs in two
rounds, each on sign-off's SPEF of the round before: upsizing on late paths,
then the hold buffers in front of every end short of 4 ps of hold are taken
out and laid again in SLVT. The slack of the 20 worst endpoints on both files
of one layout (``make compare-parasitics``, ps):

=============================== ========== ========== ==================
Side, layout                    sign-off   router     router minus
=============================== ========== ========== ==================
Setup, first pass (worst 20)    -86.6 ...  -70.5 ...  +16 to +27 on the
                                +20.2      +20.2      apb scan inputs and
                                                      +22 on a record path
Hold, first pass (worst 20)     +1.1 ...   +7.3 ...   +5.1 to +6.6
                                +10.1      +16.3
Setup, top_t6 (worst 20)        +0.8 ...   +2.6 ...   +0.9 to +4.2
                                +2.6       +6.9
Hold, top_t6 (worst 20)         +4.6 ...   +8.9 ...   +3.5 to +7.2
                                +6.3       +13.1
=============================== ========== ========== ==================

The first-pass rows come from a session of the same kind on the layout of
``dmc_top.full`` of commit fd17704, run by hand before the script existed; the
``top_t6`` rows are ``build/compare_parasitics/*.txt`` of the script. The
router's extraction is still some 5 ps optimistic on hold at the cube-memory
inputs, which is why the second repair times on sign-off's file. The
workarounds of the first pass stay: the 260 ps slew limit of the flow's
constraints and the widening of nets over 290 ps (73 nets in this layout).
No run without them was made, so whether the table still needs them is open.

Clock insertion and hold cells
------------------------------

Both misses of the first pass came from the clock's depth. With about 580 ps
at SS from the clock port to the top's registers, 5% of derate on the
reference register and on the capturing one leaves a narrow window at the
cube-memory inputs (565 ps of their 868 are outside): in ``top_t3`` the
worst input needed 5.6 ps more hold at FF and had 16 ps of setup at SS. Five
RVT BUFx2 hold buffers give 56 ps at FF and some 120 ps at SS there; SLVT
buffers give the same hold for about 12 ps less setup (delay ratio SS to FF
1.6 against 1.9 in the library tables). The second repair lays those chains
again in SLVT, and hold passes with setup kept (``top_t6``: setup +0.8 ps,
hold +4.6 ps).

Insertion itself was not cut. The attempts, each a clock tree run of the slice
from the same placement (``CTS-0901`` of the tree builder):

======================================================= =============== ======= =====
Slice tree                                              latency, ps     skew    depth
======================================================= =============== ======= =====
clusters of 24 within 30 um (kept)                      306.1 - 325.3   19.2    9-12
clusters of 48 within 60 um                             297.2 - 315.9   18.7    8-9
clusters of 64 within 80 um                             311.4 - 331.2   19.8    10-12
48 within 60 um, BUFx16f first, no balancing wait       284.2 - 312.1   27.9    8-9
======================================================= =============== ======= =====

Fanout-one chains of four buffers at about 17 ps each balance the ungated
registers against those behind the clock gates; none of the settings removed
them, and the best mean gain (11 ps) came with 9 ps more skew. At the top,
the placement estimate puts the top's register tree at 459 ps and the slices'
registers at 560 ps (trunk 255 ps plus the view's 294 ps), so the balance
adds eight BUFx4f (130 ps) at the register root; sign-off then measures a
mean clock arrival of 582 ps at SS and 354 ps at FF (``top_t6``). A shorter
slice tree or a trunk on the fitted R values is what would cut it.

Hold cells by path group (BUF cells named ``hold*`` in sign-off's netlist,
traced through buffers to the first other cell):

============================================ ============= =============
Group                                        top_t2        top_t6
============================================ ============= =============
Slice data inputs                            593           2,745
u_apb_regs scan inputs (pclk chains)         1,643         2,851
Cube-memory inputs (u_rsp_capture)           1,390         1,843
Other register inputs                        1,131         511
Total (of them SLVT)                         4,757 (229)   7,950 (1,057)
============================================ ============= =============

The hold cells rose by 3,200, most of them at the slice inputs and the
``pclk`` scan inputs. By sign-off's clock arrivals the slices' registers
sit later than the top's, against the aim of the balance, so paths into
the slices need hold; why these two groups grew between ``top_t2`` and
``top_t6`` was not analysed. This class is not closed: the top's 7,950 hold
cells are listed as a finding for the next pass, with the fitted R values in
the estimate and a shorter slice tree as the first candidates.

Top DRC
-------

The first pass broke M6.W.2 (785 markers), M4.W.3 (250) and M4.S.2 (36).

- M6.W.2: the M5-to-M8 supply stacks drew their M6 landing 1.5 um tall.
  ``add_pdn_connect -max_rows 8`` for those stacks makes it 600 nm (commit
  56dccce); a grid test of that setting alone showed the landing at 600 nm.
- M4.W.3 and M4.S.2: the markers lie inside ``u_slice_6``'s first bank. The
  slice's bank grid lands its M5 straps on the bank's M4 supply pins with
  vias whose M4 pad is 268 x 96 nm, the pin's height, and 24 nm from the
  bank's signal pins. The kit's bank has no layout, so at the top the pads
  stand alone, 96 nm being an even multiple of M4's 24 nm minimum. The
  slice's own DRC sets the banks aside and passes. Setting ``-max_rows``,
  ``-fixed_vias`` or ``-min_width_layers`` on the bank connect made no
  change to the pads. These two rules are on ``signoff/pending`` with a
  reason that starts ``tool:``, and ``check_bank_markers`` (in ``make
  own-checks``) holds every marker of them to a bank outline.

Windows judged: the whole run's draw and two further draws (``--seed 1`` and
``--seed 2``, ``--only drc``, runs ``top_drc_seed1`` and ``top_drc_seed2``),
each 520 windows of 10 um, on the layout of ``top_t6``. Each draw breaks the
same two rules and no other, and ``check_bank_markers`` places every marker
inside a bank:

================ ========== ========== ====================================
Draw             M4.W.3     M4.S.2     check_bank_markers
================ ========== ========== ====================================
first pass       250        36         (M6.W.2 785 as well)
whole run        276        46         PASS, all 322 inside the banks
seed 1           354        60         PASS, all 414 inside the banks
seed 2           204        38         PASS, all 242 inside the banks
================ ========== ========== ====================================

M6.W.2 is gone in all three draws.

Flat timing
-----------

``make flat-timing`` on sign-off's parasitics of ``top_t6`` and
``dmc_slice.full``, both levels flat, passes in both modes:

============ ========= ========= ========
Mode, corner setup ps  hold ps   result
============ ========= ========= ========
func SS      +2.0      +18.7     passed
func FF      +119.4    +4.8      passed
shift SS     +556.1    +18.7     passed
shift FF     +692.6    +4.8      passed
============ ========= ========= ========

The slice ports' budgets that flat timing showed wrong were the outputs,
moved as above.

Picture
-------

``doc/images/dmc_top_routed.png`` now draws the slices with their names, the
banks inside them, the top's strips and channels, and the top's M6 and M7
wires over them (``make pictures``, from the final DEFs).

The clean run
-------------

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 138a0e4 built both levels, ran both whole sign-off runs and the own
checks, and wrote ``runs/signoff.csv``. The top's layout came out the same as
``top_t6`` (the same 73 widened nets, the same repair figures, setup +0.8 ps
and hold +4.6 ps), so the figures above stand for it::

    SIGNOFF PASS dmc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  drc          3 of 5 items passed, 3334 s
            fail rule/M4.S.2: 46 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
            fail rule/M4.W.3: 276 of 'M4 vertical width may not be an even integer multiple ...' [open: tool: ...]
    SIGNOFF OPEN dmc_top (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
    check_slvt: PASS, SLVT 9.8% of cells (6571 of 67098) ... ; SLVT 19.8% of cells (7447 of 37693) ...
    check_ir_sum: PASS, dmc_slice + dmc_top: VDD 0.333 + 1.570 = 1.903% (13.3 mV); VSS 0.342 + 1.610 = 1.951% (13.7 mV), at most 3% each
    check_bank_markers: PASS, markers inside the 24 banks of 8 slices: M4.W.3 276 of 276, M4.S.2 46 of 46
    own checks passed

``lock`` reads not applicable there because the clean checkout has no locked
limits beside it; the runs in the working copy compared them and passed. The
scan shift simulations passed through every chain at both levels, and the
four-state reset simulations passed. Flat timing in that run gave the same
func figures as above, and in shift +2361.1 ps setup at SS.

What stays open
---------------

- The top's M4.W.3 and M4.S.2 markers inside the banks (``signoff/pending``,
  reason ``tool:``). Three settings of the bank connect did not change the
  pads; a bank with a real layout, or a top DRC that sets the slices' banks
  aside as the slice's own run does, would settle it.
- Clock insertion was not cut, and the top has 7,950 hold cells. The fitted
  R and C values are not yet in the estimates.
- The workarounds of the first pass (260 ps flow slew limit, widened nets)
  were not tested without.
