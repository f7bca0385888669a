Top clock insertion and hold cells
==================================

Release 1.0 closed the top with 7,950 hold cells, a fifth of its placed
cells, and with the top's registers 582 ps behind the clock port at SS. This
record follows the work on both for the next release. The RTL and the
constraints' limits did not change. Runs A to E are of the closed top on the
release 1.0 slice (commit 9c7cbf0), run F on the slice with clock gate
copies, all in ``build/flow_top`` at four threads and judged by sign-off's
own extraction.

=========== =====================================================================
Run         What changed against the run before
=========== =====================================================================
release 1.0 ``dmc_top.full`` of the 9c7cbf0 ``make signoff``
A           fitted wire values, repeated trunk, chains by clock gate, no reroute
            of the nets over 290 ps slew (commits 0bb8c23, 0ad94f3, 2d99d8d)
B           A without the flow's 260 ps slew limit
C           A with the reroute kept and hold cells taken out in the second
            repair's two rounds (c82ce7b)
D           C's routed repair again with the constraints read on sign-off's
            parasitics, slew on them, and three rounds (826e588)
E           D through one more round of the repair, which also routes again the
            nets still over the slew limit (49b79b0)
F           the slice's clock gate copies (4dfd594), four rounds of the repair
            from end to end, and scan-port hold chains kept (78a5389); see
            section Run F
=========== =====================================================================

Hold cells by group
-------------------

Counted by ``count_hold_cells`` (``make check-hold-cells``) on each run's
netlist. The project's script traces a hold cell through buffers to all its
first loads and counts it in the first group that any of them falls in; on
release 1.0 it gives the closure record's totals and moves 126 cells from
the slice inputs to "other" (142 cells that end only at output ports).

=================== =========== ======= ======= ======= ======= ======= =======
Group               release 1.0 A       B       C       D       E       F
=================== =========== ======= ======= ======= ======= ======= =======
Slice data inputs   2,619       110     77      50      55      55      59
pclk scan inputs    2,851       170     154     151     153     153     169
Cube-memory inputs  1,843       1,546   2,013   1,572   1,596   1,594   1,536
Other               637         3,496   4,830   963     773     773     527
Total               7,950       5,322   7,074   2,736   2,577   2,575   2,291
SLVT among them     1,057       372     1,291   1,494   847     847     302
=================== =========== ======= ======= ======= ======= ======= =======

A, B and C are the flow's final netlists, D, E and F sign-off's.

Estimates fitted to sign-off
----------------------------

``rc_fit.py`` fits each layer's R and C to release 1.0's routed top and
sign-off's SPEF (14,283 nets of 20 um or more); ``make fit-wire-rc`` writes
them to ``flow/dmc_top/fitted_rc.tcl``, which every stage reads. On the
release 1.0 layout the placement estimate then puts the slices' clock pins
at 353 to 401 ps (late arrival, SS), where sign-off reads 360 to 406. The
flow had balanced that layout on 246 to 261 ps (midway), against 338 to 381
at sign-off, so the slices' registers ended 50 to 93 ps behind the top's,
and the paths into the slices took 2,619 hold cells. In run A the same
balance, on the fitted values, left them 15 to 45 ps behind, and the slice
inputs took 110.

The two workarounds of release 1.0 were tried without:

- The flow's 260 ps slew limit (``constraints/dmc_top/flow.sdc``). Run B
  left it out: 7,074 hold cells against A's 5,322, and the last repair ended
  18 ps short of hold on the flow's extraction. It stays.
- The reroute of nets over 290 ps slew in ``eco.tcl``. The router writes the
  wide rule's wires at the least width (taper), so the step only routes the
  nets again. Run A left it out, and sign-off found 45 pins over the 320 ps
  limit at SS (``--only slack,electrical``). It stays.

The slices' trunk
-----------------

The trunk of release 1.0 had seven BUFx16f stages over runs of up to 146 um,
with a wide rule that the router dropped. Its runs now have a BUFx12f at
most 110 um apart. The spacing comes from a repeated line on the fitted M6
and M7 values (placement estimate, SS, a 400 to 440 um line):

=========== ====== ====== ====== ====== ====== ======
ps per um   30 um  45 um  60 um  80 um  110 um 150 um
=========== ====== ====== ====== ====== ====== ======
BUFx8       1.117  0.880  0.768  0.694  0.649  0.631
BUFx12f     0.824  0.657  0.580  0.534  0.512  0.514
BUFx16f     0.893  0.701  0.613  0.560  0.531  0.531
BUFx24      1.049  0.801  0.687  0.617  0.576  0.570
=========== ====== ====== ====== ====== ====== ======

At 110 um the line's slew is 71 ps, at 150 um 115 ps.

Clock arrivals by ``make clock-arrivals`` (ps, the midway of early and late):

================================= ============= ============= =============
Figure                            release 1.0   A             D and E
================================= ============= ============= =============
Top flops, mean at SS             582.0         594.4         594.3
Top flops, mean at FF             353.7         366.2         366.1
Slice clock pins at SS, mean      351.7         329.4         328.7
Slice clock pins at SS, skew      42.9          29.0          27.2
Slice clock pins at FF, mean      240.4         216.1         215.3
Slice clock pins at FF, skew      40.4          26.3          24.4
Slice registers less top mean, SS +50 to +93    +16 to +45    +16 to +43
Slice registers less top mean, FF +54 to +95    +19 to +46    +19 to +44
================================= ============= ============= =============

The routed repairs do not touch the clock, so D and E read alike.

The trunk is 22 ps faster and 14 ps tighter, but the top's registers now
wait for the slices: release 1.0 kept them 50 to 93 ps ahead, and with them
the hold cells at every slice input. The floor is the slices' side. From the
port on the west edge to the farthest column is about 450 um, and a south
row's pin lies 151 um further down a vertical channel with no rows, so about
300 ps of trunk comes before the slice's own 294 ps. The top's mean at SS is
therefore above release 1.0's 582 ps, and ``make clock-arrivals`` fails its
bound. It is listed in ``signoff/pending``. A shorter slice tree is what
would move it (next section).

The slice's tree
----------------

Four clock gates clock whole units: 2,802 registers behind ``u_rotator``'s,
2,141 behind ``u_hyp_scorer``'s, 721 behind ``u_pair_tap``'s and 514 behind
``u_twiddle_gen``'s. The tree builder hangs a subtree of five or six levels
behind each of them, then delays the free-running registers by fanout-one
chains of buffers to match. The closure record's four tree settings (clusters
of 24, 48 and 64, and a first BUFx16f stage) all kept those chains, since
none of them touches the gates.

The slice's pre-tree step now copies every gate that clocks more than
``SLICE_GATE_GROUP`` registers, once for each group of that many registers,
split by placement (recursive halving along the longer side). Each copy takes
the gate's clock, enable and test inputs and stands at its group's centre.
The gated registers then sit one cell behind a leaf of the main tree, as the
free-running ones do. The tree builder's option that clones clock gates
itself changed nothing on this slice. Every row below is the tree builder's
report of one clock tree run from release 1.0's placed slice:

======================================== ============= ===== ===== ======
Slice tree                               latency, SS   skew  depth hold
                                         ps            ps          cells
======================================== ============= ===== ===== ======
release 1.0 (one gate for each unit)     306.1 - 325.3 19.2  9-12  2,441
the tree builder's own gate cloning      306.1 - 325.3 19.2  9-12  2,441
copies of 40                             268.2 - 290.8 22.6  8-11  1,983
copies of 40, clusters of 48 in 60 um    263.4 - 279.6 16.2  8-9   1,850
copies of 20                             263.5 - 284.8 21.3  7-9   1,586
copies of 20, clusters of 48 in 60 um    282.6 - 299.5 16.9  9-10  1,824
copies of 20, slew aim 1.5 times         280.0 - 297.2 17.2  8-10  1,870
copies of 20, slew aim 1.5, BUFx16f      291.9 - 325.4 33.6  9-11  2,367
copies of 20, buffers 120 um apart       261.0 - 276.1 15.2  7-9   1,732
======================================== ============= ===== ===== ======

The last row is the flow (340 copies). Its latency is 49 ps shorter at the
latest register and its skew 4 ps less; the hold cells are those that the
repair after the tree put in. The whole sign-off of the slice in the
``make signoff`` of commit 4dfd594 (``dmc_slice.full``) ended SIGNOFF PASS:

================================= ============= =============
Figure (``dmc_slice.full``)       release 1.0   4dfd594
================================= ============= =============
Setup at SS, hold at FF           +22.9, +4.9   +24.0, +10.3
Mean register clock arrival, SS   289.0 ps      241.9 ps
Clock skew, clock slew            26.7, 31.6 ps 34.0, 25.2 ps
Placed cells, cell area           67,098,       66,882,
                                  10,057 um2    10,153 um2
Workload power at TT, clock       28.39, 2.61   29.91, 4.16
                                  mW            mW
Static IR drop                    0.34%         0.35%
================================= ============= =============

The copies cost clock power: the buffers in front of them run on every
cycle, where those behind the unit gates ran only while a unit was enabled
(design review, row C11). The view's clock path at SS, midway between its
shortest and longest at the middle slew index, is 238 ps against 294.

pclk scan chains
----------------

Shift hops of the ``pclk`` chains on sign-off's arrivals at FF, by whether
the two flops share a leaf of the tree or a clock gate:

=============================== ====================== ======================
Hop                             release 1.0            C
=============================== ====================== ======================
Same leaf                       875 hops, 0 cells      3,657 hops, 0 cells
Same gate, other leaf           79 hops, 11 cells      281 hops, 4 cells
Other gate                      3,239 hops, 2,832      255 hops, 137 cells
=============================== ====================== ======================

The arrival difference of the two flops was within 10 ps for 97% of the hops or more
in both, so the tree's skew was not the cause: a hop between gates is timed
over two branches, whose derate and uncertainty the repair padded. The
chains now take one gate's flops in a row (257 gates), and the chain count,
the ports and their lengths are as before.

Cube-memory inputs
------------------

The ten worst holds at FF (``make cube-hold``, ps): the capturing register's
late clock, that less the mean, less the early clock of the register that
the port budget counts from (``at_mean_arrival``), the path without its hold
cells, the hold cells, uncertainty with library hold, and the slack.

================================ ======= ====== ======= ===== ===== ====== ===== =====
Endpoint (run)                   capture -mean  -budget path  hold  margin cells slack
================================ ======= ====== ======= ===== ===== ====== ===== =====
pin_data[146] (release 1.0)      376.6   23.0   46.4    14.8  47.9  11.7   4     4.6
pin_data[246] (release 1.0)      389.6   35.9   59.4    14.6  62.2  12.3   7     5.1
pin_data[41] (release 1.0)       390.3   36.6   60.0    13.0  65.1  12.5   7     5.6
pin_data[201] (C)                385.7   19.5   43.5    13.6  40.1  11.2   3     -1.0
pin_data[146] (C)                387.8   21.6   45.7    13.0  44.5  12.1   4     -0.3
================================ ======= ====== ======= ===== ===== ====== ===== =====

Input paths share no clock path with the register that the budget counts
from, so the whole derate of both clocks falls on them: about 35 ps of the
41 to 60 between the two clocks at FF, the rest being the capture register's
skew to the mean. The path itself is 13 ps. In C the skew part fell from up
to 37 to about 20 ps and the inputs take three or four cells instead of up
to seven, but the group keeps about 1,550 cells. One attempt at an early
branch (each capture register's leaf buffer moved one level up the tree in
``post_cts.tcl``) moved their mean by 0.4 ps on the estimate and was taken
out again. A short branch for these registers, with the transfer into the
core timed both ways (design review S4), is still open.

Hold cells in excess
--------------------

Run A's repair after global route put 3,336 hold buffers on 328 ends; an
end of the west gather, ``skid_data[139]``, had six of them and 131 ps of
hold slack at sign-off (43 ps without them). The second routed repair now
takes such cells out on sign-off's parasitics (``eco_signoff.tcl``). In run
C its rounds took out 2,761 and 859 cells and put back 500 and 526.

In C, sign-off still found 11 cube-memory inputs 1 ps short of hold at FF
and two pins over the slew limit. The repair had read the constraints before
the SPEF, so its port budgets counted from another register than sign-off's;
read again after the SPEF, a trial round on C's layout found 156 ends short
and sign-off's slack check then passed (setup +10.1, hold +7.6 ps). The
slew misses sit on nets that cross a slice from a BUFx5 (210 um over
``u_slice_7`` to the south strip), which repair_design times on estimates;
buffers in front of a slew over 80% of the limit on sign-off's parasitics
now become BUFx12f. Run D is the full three rounds of this repair.

Run D
-----

Run D took three rounds of the repair of 826e588 from C's first routed
repair (``5_4_eco.odb``). Its rounds took out 2,815, 791 and 456 hold cells
and put back 419, 452 and 438, and made 60, 4 and 2 buffers BUFx12f. Sign-off
with every check but DRC, the benches, coverage, mutants and faults
(``--only``): slack passed (36 of 36) and so did the clocks, routing, LVS,
gate simulation, equivalence, crossings and constraint checks; electrical
failed on two pins over the slew limit at SS (``remap17488/B2`` 430.7 ps,
``remap22912/A1`` 361.2 ps). Both sit on nets of BUFx12f buffers in the
channel above ``u_slice_7`` that run 212 um across it to the gather's node in
the south strip. Power, IR drop and the levels check could not run in that
build, which lacked the slice's sign-off report.

Run E took D's layout through one round of the repair of 49b79b0, which
routes the nets still over the limit again under the first repair's wide
rule. It routed the two nets again, took out 435 hold cells and put back
433. Sign-off's slack and electrical checks passed (setup +2.1 ps, hold
+4.3 ps).

With every check but DRC, the benches, coverage, mutants, goals and faults,
E ended SIGNOFF PARTIAL with 24 checks passed and none failed (run
``dmc_top.E2``): slack, electrical, clocks (port skew 30.5 ps), power, IR
drop (1.61%), LVS, gate simulation, equivalence, crossings and levels among
them. Against release 1.0:

=============================== ============= =============
Figure                          release 1.0   E
=============================== ============= =============
Power at TT, whole run          236.73 mW     237.23 mW
Power of the eight slices       227.10 mW     227.10 mW
Top's own power                 9.63 mW       10.13 mW
Clock power                     3.12 mW       3.39 mW
Top cell area                   5,793 um2     5,589 um2
Top cells (sign-off netlist)    37,701        32,196
SLVT share of cells             19.8%         22.2%
Static IR drop                  1.61%         1.61%
Setup at SS, hold worst corner  +0.8, +4.6    +2.1, +4.3
=============================== ============= =============

The top's own power rose by 0.5 mW, 0.26 of it in the clock (20 BUFx12f in
the trunk against 17 BUFx16f, and 9 delay cells against 8), while cell area
fell with the hold cells. Hold at the worst corner is 0.3 ps under release
1.0's, within the repair's margins.

Each round takes out some 450 hold cells that the padding of ends that meet
hold "too narrowly" then puts back, and routes about 650 nets again, which
is how new slew misses appear late. The committed flow runs four rounds of
the repair of 49b79b0.

Scan enable hold in shift
-------------------------

The four rounds ran from end to end for the first time in a ``make signoff``
of a clean clone, on the slice with clock gate copies. The first round's
recovery took out the two hold cells on ``scan_en`` in front of
``rebuffer1601``, a buffer that feeds SE pins of both ``pclk`` and ``clk``
registers, and every later round read sign-off's slack as::

    fail hold/shift/FF: -0.002452 ns (at least 0), scan_en to
    u_apb_regs.g_held[8].word[2]$_DFF_P_/SE; 2 of 24477 endpoints miss

Layout's constraints time ``scan_en`` against ``clk`` alone and leave it
into the ``pclk`` registers to the crossing rules, so the chain looked in
excess there; sign-off's shift mode times it against ``pclk``. The first two
fixes guessed at the cause and left the run unchanged: a guard for chains
with no finite hold slack (2763cc7), and a stop at shared nets in the step
that strips the chains in front of ends still short of hold (e1c6479). The
third (78a5389) keeps every chain fed from ``scan_en`` or ``test_mode``
through buffers, two chains of two cells here, and the rounds' slack then
passed. The two earlier guards stay, since each closes a case of its own.

Run F
-----

Run F is the flow of 78a5389. The slices and the ECO slice come from a
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of a clean clone at
e1c6479, whose first step built them and ran the closed slice's whole
sign-off (``dmc_slice.full``, SIGNOFF PASS, 28 checks). That make was
stopped in its second step for the miss above. On the same build, from a
checkout of 78a5389, make then built the closed top again from its first
routed repair (content stamps left the earlier stages), and sign-off ran
on it as a whole (``dmc_top.full``, 28 checks passed, DRC open on the two
pending bank rules with 224 markers of M4.W.3 and 30 of M4.S.2; the record
check failed, since the figures were not recorded). The top's own checks of
the same layout ran by ``make own-checks``.

=============================== ============= ============= =============
Figure                          release 1.0   E             F
=============================== ============= ============= =============
Setup at SS, hold worst corner  +0.8, +4.6    +2.1, +4.3    +3.3, +7.8
Hold cells                      7,950         2,575         2,291
Top registers' mean clk, SS/FF  582.0, 353.7  594.3, 366.1  546.0, 339.1
Slices' clock pins at SS, mean  352, 43       329, 27       333, 15
and skew
Port skew                       40.3 ps       30.5 ps       16.2 ps
Power at TT, whole run          236.73 mW     237.23 mW     249.13 mW
Power of the eight slices       227.10 mW     227.10 mW     239.31 mW
Top's own power                 9.63 mW       10.13 mW      9.82 mW
Clock power                     3.12 mW       3.39 mW       3.22 mW
Top cell area                   5,793 um2     5,589 um2     5,388 um2
Top cells (sign-off netlist)    37,701        32,196        30,763
Static IR drop                  1.61%         1.61%         1.70%
DRC markers, all in the banks   322           not run       254
=============================== ============= ============= =============

The slices draw 1.53 mW more each, the price of the gate copies (design
review, row C11), and the top's IR drop rises with them by 0.09 points.
The top's own power is 0.19 mW above release 1.0's and its cell area 7%
under it.

The ECO top, repaired on this build's ECO slice, passed slack (setup +3.3
ps, hold +7.8 ps), frozen (4 cells added, 3 resized, none moved) and every
other check of ``signoff run --only`` but power, IR and levels, which found
no report of the ECO slice yet, and electrical: ``u_slice_2/test_mode`` at
267 ps against the ECO slice view's limit of 239 ps. The ECO had wired its
eight new clock gates' SE pins to the ``test_mode`` port itself, so the ECO
slice's pin loaded 20 fF against 0.87 fF in the closed slice. In 8bb53c0
the gates take ``test_mode`` behind the port's input buffer. On the same
build the ECO slice was made again (frozen table unchanged, its pin back to
0.87 fF and 320 ps) and the ECO top on it, whose slack, electrical, frozen,
placement, parasitics and corners checks then passed (``dmc_top_eco.check3``:
setup +3.3 ps, hold +7.8 ps, 4 cells added, 4 resized, none moved).

What was not run
----------------

- DRC ran on layouts C and F only, each in its whole run, and ended OPEN on
  the two pending bank rules alone (C: M4.W.3 250 and M4.S.2 36 markers; F:
  224 and 30). It was not run on D or E.
- Run F is not one ``make signoff`` of a clean clone: its closed top was
  built again on the build of the stopped make, and its ECO levels were
  made again at 8bb53c0. The ECO slice of 8bb53c0 passed its whole run
  (``dmc_slice_eco.full2``, SIGNOFF PASS, 29 checks, setup +24.0 ps, hold
  +13.3 ps, 3,334 cells added, none moved; its figures are recorded). The
  ECO top of 8bb53c0 was judged by ``signoff run --only`` without DRC, the
  benches, gate simulation, power and IR.
- The slice's ``--release`` run passed on run F's build (from a checkout of
  78a5389, 29 checks, record 18 of 18). No other level had a release run.
  Release 1.1 still needs one ``make signoff`` from a clean checkout of the
  final flow and the release runs of all four levels.
- Flat timing across both levels was not run on A to E.
