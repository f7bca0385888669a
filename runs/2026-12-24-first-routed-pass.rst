First routed pass of both levels
================================

Both levels were taken from placement to GDS on the RTL of commit 90396f6,
with the flow of commit fd17704, and run through the whole sign-off. The
slice routes clean and passes every check. The top routes clean, misses a
few picoseconds at its cube-memory and record ports, and breaks three DRC
rules in its own shapes. Every figure below comes from the sign-off
runs ``dmc_slice.full`` and ``dmc_top.full`` of this record, or from the
timing-only runs (``--only slack,electrical``) named in the table.

Slice
-----

The slice's clock tree is the tree builder's, with the banks taken off the
clock before it and put back after it. The first routed slice hung each
bank's clock pin on the nearest leaf net of the register tree. Sign-off's
``equiv`` and the final-netlist gate simulation both failed on it: the
nearest leaf lay behind a clock gate, so the banks lost edges. The leaf is
now chosen among those that reach the clock port through buffers alone.
The next run failed ``clocks``: a bank's 25 fF clock pin on a BUFx4f leaf
gave 73.8 ps of slew at TT on the 12 registers of that leaf, against 60 ps.
Each bank now has a BUFx8 of its own beside the leaf's buffer, fed from the
same net.

The gate simulation from an all-ones start also failed on every run, at
0.4 ns: the bench counted the power-up value of ``in_credit`` before the
first clock edge as a credit. The interface defines the outputs from the
first edge on, so the bench now judges them from the second sample.

The whole run ``dmc_slice.full`` ended ``SIGNOFF PASS dmc_slice: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record`` (``record``
was written by that run). Its main figures:

================================ ======================================
Figure                           dmc_slice.full
================================ ======================================
Cells placed (synthesized)       64,485 (56,648), 9,922 registers
Die, core                        135.216 x 200.880 um, 130.896 x 196.560 um
Cell area, utilization           9,860.6 um2, 55.1% with the banks
Setup slack SS / TT / FF         +25.7 / +169.7 / +214.6 ps
Hold slack SS / TT / FF          +28.5 / +17.6 / +11.3 ps
Shift mode setup at SS           +4.642 ns
Clock latency, skew, slew        278 ps at SS, 32.7 ps, 26.2 ps at TT
Port skew                        10.0 ps
Power (workload, TT)             28.05 mW, 18.77 mW of it in the banks
Static IR drop                   0.44% (3.07 mV), fed at 250 VDD and
                                 260 VSS landing points
Router violations, DRC           0, 0 judged (54,967 stock markers)
Wire length                      424,740 um on M2 to M5
Mutants                          96.7% all, 90% control
================================ ======================================

::

    PASS  slack        36 of 36 items passed, 544 s
    PASS  clocks       10 of 10 items passed, 1081 s
    PASS  ir           2 of 2 items passed, 1368 s
            note: static, with ideal supplies: VDD at the 250 points of power.sources; VSS at the 260 points of power.sources
    PASS  drc          3 of 3 items passed, 1327 s
    SIGNOFF PASS dmc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

The tree builder builds the register trees of ``clk`` and ``pclk`` for the
top's own registers, with the slices taken off the clock. With the slices
on the tree, as the builder balanced them against their views' insertion,
it buffered a chain 24 levels deep, the registers' latency spread from 350
to 658 ps, and the cube-memory inputs lost hold by 23 ps. The slices now
have their own H-tree trunk (``flow/dmc_top/post_cts.tcl``), and delay at
the register tree's root brings the top's registers level with the slices'
registers. The trunk takes about 260 ps at SS by the placement estimate and
about 340 ps by sign-off's extraction; the aim in the flow allows for that.

Each step below was judged by a timing-only sign-off run on the routed top.
Worst slack in ns, with the failing endpoints in brackets; slews are the
pins over the cells' 320 ps limit at SS.

======= ============================================ ================ ================ =====
Run     Change                                       Setup SS         Hold FF          Slew
======= ============================================ ================ ================ =====
full1   first route, six-stage trunk                 -0.060 (150)     -0.038 (2)       73
t2      trunk on double-width wires                  -0.069 (33)      -0.055 (81)      27
t3      each slice balanced, leaves midway           -0.046 (25)      -0.010 (209)     50
t4      margins 15 ps hold, 30 ps setup              -0.055 (8)       -0.019 (281)     36
t5      setup margin back to 5 ps                    met              -0.009 (144)     40
t6      hold padding behind inputs after GR          -0.005 (5)       -0.007 (124)     48
t7      routed repair (ECO), bank buffers in slice   -0.037 (10)      -0.006 (8)       40
t8      flow slew limit 260 ps, ECO setup 30 ps      -0.023 (2)       -0.005 (56)      56
t9      ECO widens nets over 290 ps on sign-off RC   -0.006 (3)       -0.006 (40)      0
t10     ECO hold margin 18 ps                        -0.005 (1)       -0.004 (32)      0
t11     ECO setup margin 15 ps                       -0.019 (8)       -0.002 (10)      0
======= ============================================ ================ ================ =====

The settings of t10 were kept. Two causes set the floor:

- The cube-memory inputs have 565 of the 868 ps outside. With about 560 ps
  of latency on the register tree, 5% of derate each way on the reference
  register's clock and on the capturing one leaves some 30 ps between their
  setup and hold. The repair's hold buffers at each register cost the same
  path's setup, so the flow pads behind the input pin instead
  (``flow/dmc_top/port_hold.tcl``), and the remaining misses are a few ps.
- The north row's outputs cross the south row on M7, some 200 um with no
  room for a repeater. Sign-off's extraction gives these wires about twice
  the resistance that the router's does (3,057 ohm on 210 um of M7 for one
  net), so their slews and setup were invisible to the flow's repair. The
  ECO stage now reads sign-off's own parasitics of the routed layout and
  routes the nets over 290 ps again on double-width wires (69 nets).

The whole run ``dmc_top.full`` (settings of t10, bumps at a 36 um pitch)
ended ``SIGNOFF FAIL dmc_top (not signed off): 27 passed; failed: drc,
slack`` Its main figures:

================================ ======================================
Figure                           dmc_top.full
================================ ======================================
Die                              588.384 x 438.480 um, slices at x =
                                 12.96 + 146.016 k um
Own cells placed                 36,512 (SLVT 18.9% of cells)
Setup slack SS                   -5.2 ps (1 endpoint)
Hold slack FF                    -3.9 ps (32 endpoints, func and shift)
Clocks                           16 of 16 items passed
Power (workload, TT)             234 mW, each slice at its own 28.05 mW
Static IR drop                   1.52% VDD, 1.57% VSS, from 480 points
                                 of 96 bumps a rail
DRC, LVS                         3 rules fail in the top's own shapes, LVS passed (slices traced to
                                 their pins)
Gate simulation, mutants         24 of 24, passed (survivor 18 only)
================================ ======================================

::

    FAIL  slack        33 of 36 items passed, 106 s
            fail setup/func/SS: -0.005203 ns (at least 0), u_slice_7/rec_data[10] to u_rec_gather.u_east.u_skid.skid_data[10]$_DFFE_PP_/D; 1 of 17222 endpoints miss, by 0.005203 ns in all
            fail hold/func/FF: -0.003876 ns (at least 0), cm_rsp_data[44] to u_rsp_capture.pin_data[44]$_DFF_P_/D; 32 of 17214 endpoints miss, by 0.03519 ns in all
    PASS  ir           2 of 2 items passed, 574 s
            note: static, with ideal supplies: VDD at the 480 points of power.sources; VSS at the 480 points of power.sources
    FAIL  drc          3 of 6 items passed, 2368 s
            fail rule/M4.S.2: 36 of 'Min. horizontal spacing between M4 : 40nm' at (323.82, 101.29) in dmc_top ...
            fail rule/M4.W.3: 250 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
            fail rule/M6.W.2: 785 of 'Max. vertical width of M6 : 640nm' at (303.84, 6.44) in dmc_top ...
            note: the deck ran on 520 of the die's 2596 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL dmc_top (not signed off): 27 passed; failed: drc, slack; not applicable: frozen, antenna, rebuilt, faults, record

The top's IR analysis first read single points at a 40 um pitch (3.2% VDD,
3.8% VSS), then 16 um pads fed along their straps at that pitch (2.04% VDD),
then pads at 36 um (1.52%), which the power plan of the specification now
states.

Own checks
----------

All run on the layouts of the two full runs; flat timing on their parasitics.

=============================== ========================================= ========
Check                           Result                                    Verdict
=============================== ========================================= ========
``make flat-timing``            func SS setup -3.4 ps (the same record     fail
                                path), FF hold -3.9 ps (the same cube-
                                memory inputs); shift SS +543.7 ps; the
                                slices' own paths match the slice alone
``make check-ir-sum``           VDD 0.438 + 1.521 = 1.96%, VSS 0.340 +       pass
                                1.576 = 1.92%                                    
``make check-slvt``             slice 6.8%, top 18.9% of cells            pass
``make check-outline``          1.486:1 portrait, 51.9% at the start      pass
``make check-channels``         10 channels, all 10.8 um                  pass
``make scan-shift-slice``       8 chains (6 x 1,240, 2 x 1,241)           pass
``make scan-shift-top``         73 chains, 86,619 flops                   pass
``make four-state``             4 runs, no unknown control output         pass
=============================== ========================================= ========

With the router's own parasitics (``6_final.spef``) flat timing passed at
both corners (+19.2 ps setup, +0.7 ps hold). Sign-off's extraction gives the
long M7 nets about twice the resistance, so only the run on its parasitics
counts here.

Open
----

- Top timing: the setup miss on one record path and the hold misses on
  32 cube-memory inputs (``signoff/pending``). Next levers: a register tree
  with less latency (the trunk's delay sets it), and the slices' record and
  output pins placed so that the north row's nets need not cross the south
  row.
- Slice scan chains of 1,240 and 1,241 flops against about 1,000; more
  chains need more scan ports on the slice and the top.
- The top bench took 39.6 to 41.7 s under the bench check on a loaded
  machine, against the suggested 40 s.
- The router's extraction and sign-off's differ by about two in M7
  resistance; the ECO stage reads sign-off's parasitics to pick nets, but
  the routed repair judges its rounds on its own.
- Top DRC: the deck ran on 520 of the die's 2,596 windows and found three
  rules broken in the top's own shapes: M6.W.2 (785 markers, M6 wider than
  640 nm vertically, among them near the clock port at (3.17, 217.64) and
  on the south strip), M4.W.3 (250) and M4.S.2 (36) around (323.8, 101 to
  108). The cause was not analysed in this pass; the supply vias from M5 to
  M8 and the double-width trunk and signal wires are the first suspects.
- Not run: the top's DRC on every window (the deck samples windows, with
  the sample noted in the report), and ATPG.
