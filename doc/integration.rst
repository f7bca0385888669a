Valladolid-DMC integration notes
================================

Valladolid-DMC removes the phase ramp that staggered TDM firing leaves on a
moving target across the 768-element virtual array of an eight-chip cascaded
radar, and reports a refined velocity for every range-Doppler cell. It is
built in ASAP7 at 1.152 GHz as ``dmc_top``, which reads the cube memory,
deals whole cells round-robin to eight hardened ``dmc_slice`` partitions and
gathers their corrected samples and velocity records.

Release 1.0 has two sets of levels. The closed ``dmc_slice`` and
``dmc_top`` are the design as frozen; the ECO levels ``dmc_slice_eco`` and
``dmc_top_eco`` add a programmable chirp start offset per chip
(``doc/slot_offset.rst``) as an ECO on the closed slice, with the top
repaired on the ECO slice's views. Everything below holds for both unless
the section on the ECO levels says otherwise. Both slices are signed off,
and neither top level is, for the reason given under Open items below. What is seen at the ports and registers of both levels is in
the interface specification (``doc/interface.rst``), and the reasoning
behind the figures here is in the specification (``doc/specification.rst``).
Every measured figure names its run. ``dmc_slice.full``, ``dmc_top.full``,
``dmc_slice_eco.full`` and ``dmc_top_eco.full`` are the whole sign-off runs
of the ``make signoff`` behind release 1.0 (commit 9c7cbf0,
``runs/2026-12-25-release-1.0.rst``) and the README's table of targets and
results; the closed levels' figures there equal those of the clean run of
138a0e4 named in earlier sections, ``top_tN`` the timing-only runs of the closure record
(``runs/2026-12-24-closure.rst``). The tools behind each step are listed in
``tools/README.rst``.

Clocks
------

The two clocks are asynchronous to each other. Both run at 100 MHz in the
shift mode.

========= ================== ============= ========================================
Clock     Func               Shift         Drives
========= ================== ============= ========================================
``clk``   868 ps (1.152 GHz) 10 ns         every slice and the top's core logic
``pclk``  10 ns (100 MHz)    10 ns         ``apb_regs`` and the top's ``pclk`` chains
========= ================== ============= ========================================

Both levels are timed with 26 ps of setup and 8 ps of hold uncertainty and
5% on-chip variation (``signoff/dmc_slice.limits.toml``,
``signoff/dmc_top.limits.toml``, ``constraints/*/clocks.sdc``).

Inside the slice, the tree drives every register from the clock pin on the
west edge, and the three banks hang on leaves of that tree with no clock
gate in front. Each clock gate with more than 20 registers is copied by
placement before the tree is built, so the gated registers are no deeper
than the free-running ones. The slice's timing view gives its insertion as
the clock-tree path of the clock pin.

At the top, the eight slices get a trunk of their own: an H-tree of BUFx12f
buffers at most 110 um apart, from a buffer beside the clock port to one
leaf buffer per slice in the channel beside its column. The top's own
registers, its port flops among them, hang on one register tree. Delay
buffers at the root of that tree bring the top's registers to the time at
which the slices' registers see the clock, which is the trunk's delay plus
the slice's insertion. Slices that the trunk reaches early get delay in
front of their leaf buffer (specification, section Clock trees).

The figures below come from the flow of commit 13fefc9: the slice's whole
sign-off run (``dmc_slice.full``) and the closed top's (``dmc_top.full``)
with ``make clock-arrivals`` on it (record
``runs/2026-12-25-top-clock-and-hold.rst``, run F).

=========================================== ===================================== ==========================================
Insertion                                   SS                                    FF
=========================================== ===================================== ==========================================
Slice view, clock pin to registers          238.4 ps (midway between the          149.7 ps
                                            shortest and the longest path)
Slice registers, mean arrival in the slice  241.9 ps                              148.4 ps
Trunk, ``clk`` port to the slices' pins     325.4 to 340.1 ps, mean 332.8         212.7 to 230.1 ps, mean 220.1
Top registers, mean ``clk`` arrival         546.0 ps                              339.1 ps
Slice registers less the top's mean         +17.7 to +32.5 ps                     +23.2 to +40.7 ps
Top registers, mean ``pclk`` arrival        331.5 ps                              206.9 ps
=========================================== ===================================== ==========================================

The port budgets of each level count from the mean clock arrival at that
level's own registers, and sign-off holds the registers on port paths within
30 ps of that mean. A chip that times the top as a block should therefore
read the top's budgets against the edge as the top's registers see it,
some 546 ps after the edge at the ``clk`` port at SS. The slices' registers
sit 18 to 33 ps behind the top's at SS, since the balance is set on the
flow's estimate, which reads the register tree about 30 ps later than
sign-off (design review, row C1).

Resets
------

=========== ====== ========================= ================================ ========================
Reset       Level  Kind                      Synchronizer                     Minimum length
=========== ====== ========================= ================================ ========================
``rst_n``   top    asynchronous, active low  ``u_core_reset_clk`` (3 stages), 64 ``clk`` and 4 ``pclk``
                                             ``u_core_reset_pclk`` (2 stages) cycles
``presetn`` top    asynchronous, active low  ``u_apb_reset_clk`` (3 stages),  4 ``pclk`` and 8 ``clk``
                                             ``u_apb_reset_pclk`` (2 stages)  cycles
``rst_n``   slice  synchronous, active low   none, registered at the pin      16 ``clk`` cycles
=========== ====== ========================= ================================ ========================

Each synchronizer (``rtl/rst_sync.sv``) ends in a registered output, so a
top reset takes effect, and ends, 4 ``clk`` or 3 ``pclk`` cycles after the
pin changes. The registers behind it reset synchronously, because ASAP7's
scan flip-flops have no asynchronous reset. The top drives every slice's
``rst_n`` from the synchronized core reset through one register and then one
register per row of slices. Inside the slice the reset acts two cycles
behind the pin, except that ``out_valid``, ``rec_valid`` and ``in_credit``
are 0 from the first clock edge with ``rst_n`` low. What each reset clears
and keeps is given in the interface specification, section Resets.

With ``test_mode`` at 1 every synchronized reset is held released, so scan
capture is never cleared by a reset. The tester must still keep ``rst_n``
and ``presetn`` released through shift and capture, because in the shift
mode the raw resets reach the first synchronizer stage through the scan
flops' capture input (the shift-mode crossings in ``signoff/dmc_top.toml``).

Power
-----

The top is fed from a bump array at a 36 um pitch in both directions, with
VDD and VSS alternating like a checkerboard, so each rail has 96 bumps. Each
bump is a 16 um pad on the nearest M9 strap of its net. The M9 straps
(1.6 um wide, 19.44 um pitch) cross the M8 straps (1.6 um wide, 19.2 um
pitch for each rail), and the M8 straps land on the slices' M5 straps and on
the grids of the top's strips (specification, section Power plan).

The slice has no ring and no pads. Its supply pins are its M5 straps, which
run over its whole height at a 5.184 um pitch, stand on the M1 and M2
followpins and reach the banks' M4 straps through M4-M5 vias. The slice was
judged with the feed that the top gives it, so a chip that places it
anywhere else should land straps on it at least as densely, one for each
rail every 19.2 um.

======= ============================================ ================= =================================== ==================================
Level   Feed points                                  Points per rail   File                                Written by
======= ============================================ ================= =================================== ==================================
top     five along each bump pad, on M9              480 VDD, 480 VSS  ``signoff/dmc_top.sources.toml``    ``flow/dmc_top/bump_sources.py``
slice   landings of the top's M8 on the slice's M5,  250 VDD, 260 VSS  ``signoff/dmc_slice.sources.toml``  ``flow/dmc_top/slice_sources.py``
        taken from ``u_slice_0``, the slice with
        the fewest
======= ============================================ ================= =================================== ==================================

Both files are written from the top's final DEF, and ``make signoff`` fails
when the committed files differ from those of the layout it built.

The static IR drop limit of 3% per rail is shared between the levels,
because their drops add. Each bank is taken at 3 mW.

================== ======= ============================ ============================ =========================================
Level              Limit   Closed levels                ECO levels                   Run
================== ======= ============================ ============================ =========================================
slice              1%      0.34%                        0.35%                        ``dmc_slice.full``, ``dmc_slice_eco.full``
top                2%      1.61%                        1.61%                        ``dmc_top.full``, ``dmc_top_eco.full``
both, per rail     3%      1.90% VDD, 1.95% VSS         1.91% VDD, 1.95% VSS         ``make check-ir-sum``
================== ======= ============================ ============================ =========================================

The workload draws 28.4 mW in a slice and 236.7 mW in the whole top at TT
(``dmc_slice.full``, ``dmc_top.full``); the ECO slice draws 28.35 mW
(``dmc_slice_eco.full``).

Scan and test
-------------

Every flip-flop is a scan flip-flop, with separate chains for ``clk`` and
``pclk``. The top brings out the slices' chains unchanged and adds its own.
No chain holds more than 1,000 flip-flops, except two in each ECO slice.

=============================== ======== ============================== ======== ==================================
Chain group                     Clock    Flip-flops per chain           Chains   Top ``scan_in``/``scan_out`` bits
=============================== ======== ============================== ======== ==================================
slice ``i``, chain ``j``        ``clk``  993 for ``j`` = 4 and 9,       80       ``10*i + j``
                                         992 for the others
ECO slice ``i``, chain ``j``    ``clk``  1,001 for ``j`` = 4 and 9,     80       ``10*i + j``
                                         1,000 for the others
top                             ``clk``  751 or 752                     4        80 to 83
top                             ``pclk`` 847 or 848                     5        84 to 88
=============================== ======== ============================== ======== ==================================

A slice holds 9,922 scan flip-flops in its ten chains and an ECO slice
10,002. The scan shift check of the release 1.0 ``make signoff`` traced
these lengths on the routed netlists of all four levels and shifted a
pattern through every chain (``make scan-shift-slice`` and ``make
scan-shift-top`` in ``make own-checks`` and ``make own-checks-eco``).

All chains shift together at 100 MHz, so loading one pattern takes as many
10 ns cycles as the longest chain, which is a slice chain at both levels.
Capture cycles come on top of these figures.

=================================== ============== ===================
Levels                              Longest chain  Shift per pattern
=================================== ============== ===================
``dmc_slice``, ``dmc_top``          993            9.93 us
``dmc_slice_eco``, ``dmc_top_eco``  1,001          10.01 us
=================================== ============== ===================

The two chains of 1,001 in each ECO slice are a stated exception, not an
open item. The ECO added 80 scan flip-flops (the eight 10-bit OFFSET
words), a run of eight in each chain, and kept the slice's scan pins and its
ten chains. Ten chains within the bound hold no more than 10,000 flip-flops
(specification, section Scan chains). A pattern on the ECO levels therefore
takes eight shift cycles more than on the closed levels. The chain ports,
their order and the top's chains are unchanged, and ``make own-checks-eco``
shifts through every chain of the ECO levels, reading the chains from the
ECO netlists.

====== ================================== ============= ==========================
Mode   ``scan_en``                        ``test_mode`` Clocks
====== ================================== ============= ==========================
func   0                                  0             ``clk`` 868 ps, ``pclk``
                                                        10 ns
shift  switches between shift and         1             both at 100 MHz
       capture, timed at the shift clock
====== ================================== ============= ==========================

``test_mode`` is the test enable of every clock gate, so it opens them all,
and it holds the synchronized resets released. Each clock has its own copy
of ``scan_en``. ``scan_out`` is undefined outside the shift mode. ATPG has
not been run (first routed pass record, section Open).

Slice ports
-----------

Every data port of the slice is registered at the pin. The pin order is in
``doc/generated/dmc_slice_pins.csv``, written by
``flow/handoff/slice_pins.py`` from the slice's final DEF. It lists each pin
with its layer and its position along the edge, west to east on the north
and south edges and south to north on the west edge, measured from the die's
lower left corner. The die is 135.216 x 200.880 um. The supply straps are
not in the file.

====== ====== ====== ============== =====================================================
Edge   Pins   Layer  Span (um)      Ports, in order along the edge
====== ====== ====== ============== =====================================================
north  274    M5     4.428-131.868  ``in_valid``, ``in_first``, ``in_cell``, ``in_data``
south  259    M5     4.428-131.868  ``out_valid``, ``out_ready``, ``out_last``,
                                    ``out_data``
west   116    M4     3.372-54.924   ``scan_out``, ``scan_in``, ``test_mode``,
                                    ``scan_en``, ``rec_data``, ``rec_ready``,
                                    ``rec_valid``, ``cfg_data``, ``cfg_addr``,
                                    ``cfg_valid``, ``in_credit``, ``rst_n``, ``clk``
east   0
====== ====== ====== ============== =====================================================

The budgets are in ``doc/generated/dmc_slice_budgets.csv``, written by
``flow/handoff/slice_budgets.py`` from the slice's sign-off configuration
(``signoff/dmc_slice.toml``) and its port constraints
(``constraints/dmc_slice/ports.sdc``). The script fails when the two
disagree. A budget is the delay allowed outside the slice, counted from the
mean clock arrival at the slice's registers. The minimum delay outside is 0
on every port.

============================ ============ ============= ===================== ==============
Ports                        Input (ps)   Output (ps)   Driving cell          Output load
============================ ============ ============= ===================== ==============
``scan_en``, ``test_mode``   86.8         none          BUFx2_ASAP7_75t_R     none
every other port             434          651           BUFx2_ASAP7_75t_R     12 fF
============================ ============ ============= ===================== ==============

Inputs get half the period. Outputs got three quarters when timing of the
routed top (``top_t2``) showed the north row's records 30.9 ps short
after crossing the south row, while every slice output had 140 to 190 ps to
spare against half the period. No slice output depends on an input within
the cycle, so the inputs kept half (closure record, section North-row and
south-row crossings, and the slice budgets). The 12 fF load covers the wire
to the top's first buffer, which the top's parasitics put at 7 fF in the
median and 18 fF at most. ``scan_en`` and ``test_mode`` switch only around
shift, so they get a tenth of the period.

Top ports
---------

The die is 588.384 x 438.480 um, with the slices in two rows of four. The
cube-memory pins are on the north strip, the angle-FFT pins on the west half
of the south strip, and APB, records, clocks, resets and test pins on the
west strip (specification, section Floorplan). No pin-order file is
generated for the top.

========================================= ======== ============ ============= ===================================
Ports                                     Clock    Input (ps)   Output (ps)   Source
========================================= ======== ============ ============= ===================================
``cm_*``                                  ``clk``  565          565           ``signoff/dmc_top.limits.toml``
``afft_*``                                ``clk``  390          390           ``signoff/dmc_top.limits.toml``
``vel_*``                                 ``clk``  350          350           ``signoff/dmc_top.limits.toml``
``apb_*``                                 ``pclk`` 4000         4000          ``signoff/dmc_top.limits.toml``
``scan_en``, ``scan_in``, ``test_mode``   ``clk``  86.8         none          ``signoff/dmc_top.toml``
``scan_out``                              ``clk``  none         86.8          ``signoff/dmc_top.toml``
========================================= ======== ============ ============= ===================================

Every input is driven by BUFx2_ASAP7_75t_R and every output drives 4 fF. The
minimum delay outside is 0 on every port. The cube-memory port gets 65% of
the period outside because its return comes straight off the neighbour's
bank mux, which leaves 868 - 565 - 26 = 277 ps for the input buffer, wire
and setup of the capture flops (specification, section Budgets). The port
constraints (``constraints/dmc_top/ports.sdc``) give the pins of the five
``pclk`` chains a tenth of ``pclk``'s period, 1 ns, and the other scan and
test pins a tenth of ``clk``'s.

The ECO levels
--------------

The ECO slice keeps the closed slice's outline, pins, pin order, abstract
and supply straps, and no cell of the closed slice moved: the sign-off's
``[frozen]`` check passes against the closed layout
(``signoff/dmc_slice_eco.toml``). Its LEF equals the closed slice's, which
``make eco-top`` checks before it uses the ECO slice, and ``make handoff``
checks that the two pin tables are equal. Its timing views are written
again from its own layout, one corner a session; the insertion at the
registers moves by less than 1 ps (242.7 ps at SS, 182.5 ps at TT, 148.8 ps
at FF, ``dmc_slice_eco.full`` of run F). The port budgets and the feed points of the
supplies are the closed slice's.

The ECO top is the closed top's routed database repaired on the ECO
slice's views (one round on sign-off's parasitics, 6 cells added on 12
nets, none moved), with the ECO slice's GDS merged. Its ports,
pins, outline, placement and logic but for the repair are the closed top's,
which its ``[frozen]`` check holds (``signoff/dmc_top_eco.toml``). Flat
timing of the ECO levels adds the slot offset's two-cycle paths for each
slice (``constraints/dmc_top_eco``).

New in the ECO slice's configuration space: OFFSET[c] at slice addresses
0x18 to 0x1F, APB 0x460 to 0x47C (``doc/interface.rst``). The top's RTL is
unchanged, so software that never writes these words sees the closed
design's behaviour.

Open items
----------

============================================ ==================================================
Item                                         State
============================================ ==================================================
Top clock and hold cells, next release       Reworked after release 1.0 at both levels (README,
                                             Since release 1.0). Run F has 2,291 hold cells
                                             in the top and its registers see ``clk``
                                             546.0 ps after the port at SS. The views handed
                                             off are still those of release 1.0. One clean
                                             ``make signoff`` at 78d54a5 gave run F's
                                             figures (``runs/2026-12-27-clean-signoff.rst``);
                                             the new flow's only release run is the slice's,
                                             on run F's build.
Top DRC rules M4.W.3 and M4.S.2              322 markers in ``dmc_top.full`` and
                                             the same 322 in ``dmc_top_eco.full``, all inside
                                             the slices' SRAM banks, which the kit gives
                                             without layout. Both rules stand in
                                             ``signoff/pending`` for both top levels with a
                                             reason that starts ``tool:``, and
                                             ``check_bank_markers`` holds every marker to a
                                             bank outline. The slices' own DRC passes. Tried
                                             again with the sign-off command of release 1.0:
                                             unchanged. Tried again with version 1.6d in the
                                             ``make signoff`` of 78d54a5: 224 M4.W.3 and 30
                                             M4.S.2 markers at each top level, all inside
                                             the banks. Under ``--release`` it fails both
                                             top levels (``dmc_top.release`` and
                                             ``dmc_top_eco.release``, SIGNOFF FAIL with DRC
                                             the only failed check).
ECO two-cycle paths                          the configuration words reach the slot phase
                                             registers in two cycles
                                             (``constraints/dmc_slice_eco/offset.sdc``). The
                                             rule rests on an assertion run in every bench
                                             run through the simulator
                                             (``make eco-multicycle-check``), not on a proof;
                                             the sign-off command's bench may not bind it.
Hold cells at the top                        7,950 (1,057 of them SLVT) in ``top_t6`` against
                                             4,757 in ``top_t2``, most at the slice inputs and
                                             the ``pclk`` scan inputs. The growth was not
                                             analysed and stands as a finding for the next
                                             pass (closure record, Clock insertion and hold
                                             cells).
ATPG                                         not run (section Scan and test).
============================================ ==================================================
