Valladolid-DMC specification
============================

Valladolid-DMC is the Doppler motion compensator of an eight-chip cascaded
imaging radar. Eight transceivers fire 24 transmitters in staggered TDM slots,
and 32 receivers give a virtual array of 768 elements. A moving target leaves
a phase ramp across that array which depends on its radial velocity and on the
firing time of each transmitter. For every range-Doppler cell the design
estimates that velocity from a few element pairs, picks one of eight
velocity-ambiguity hypotheses, removes the ramp from all 768 channels and
reports a refined velocity.

The design is built in ASAP7 at 1.152 GHz as two levels. ``dmc_slice`` is a
hardened partition placed eight times, each with three 256x128 single-port
SRAMs (``fakeram_256x128``). ``dmc_top`` holds the eight slices, the
cube-memory read port, the output gathers and the APB register file. Ports,
registers and the rules at each interface are given in the interface
specification (``doc/interface.rst``).

Rates
-----

A cell is one range-Doppler bin with all 768 channels. A channel sample is 32
bits, with the signed 16-bit I part in bits 15:0 and the signed 16-bit Q part in
bits 31:16. A beat is 256 bits, eight samples, so a cell is 96 beats. Channel
``c = 32*tx + rx`` travels in beat ``c / 8``, lane ``c % 8``, lane ``l`` in
bits ``32*l+31:32*l`` of the beat. Every beat therefore belongs to exactly one
transmitter (``tx = beat / 4``) and needs one twiddle.

A slice takes one cell per 768 cycles. Eight slices then take one cell every
96 cycles, which is one beat per cycle at the cube-memory port and one beat per
cycle at the angle-FFT port. The top deals whole cells round-robin: the n-th
cell requested since the last core reset goes to slice ``n % 8``. The rotation
continues across runs and restarts only at a core reset, so two cells for the
same slice always have at least seven other cells between them. There is no
bubble budget at the top: every lost cycle per cell is lost throughput.

Processing of a cell
--------------------

All arithmetic below is exact integer arithmetic, and the reference model
(``model/dmc_model.py``) computes it bit for bit. ``>>>`` is an arithmetic
(floor) shift, ``W`` is ``TWIDDLE_WIDTH`` (10), and a phase is an unsigned
16-bit fraction of a turn (65536 is one turn).

Slot phase
~~~~~~~~~~

``SLOT[tx]`` holds the firing time of transmitter ``tx`` in units of one slot,
as an unsigned Q5.10 number (15 bits, 0 to 31.999). Every phase in the slice,
for scoring, twiddles and the residual alike, reads the firing time through one
function::

    slot_phase(tx) = SLOT[tx]

A change to slot timing, such as a per-chip start offset, then touches one
place. ``chip(tx) = tx / 3``. The default staggered schedule fires
transmitter ``3*(j % 8) + j / 8`` in slot ``j``, so ``SLOT[tx] = 1024 *
(8*(tx % 3) + tx / 3)``.

The slice patched by the slot offset ECO (``doc/slot_offset.rst``) adds the
start lag of each chip, ``OFFSET[c]`` in 1/1024 slot (0 to 1023), and
saturates the sum at the largest Q5.10 value::

    slot_phase(tx) = min(SLOT[tx] + OFFSET[chip(tx)], 32767)

For example, OFFSET[5] = 1023 moves transmitter 15 from 5120 to 6143, and
SLOT[21] = 32000 with OFFSET[7] = 1023 gives 32767, not the 255 that a 15-bit
wrap would give. With every OFFSET at 0, the ECO slice computes exactly what
the frozen slice computes.

Pairs
~~~~~

The pair table holds 16 pairs of element indices ``(A[p], B[p])``, each 0 to
767. The element with the later firing time is the late element ``L``, the
other the early element ``E``; when both fire at the same time, ``L = B``.
The separation is ``delta[p] = slot_phase(tx(L)) - slot_phase(tx(E))``, never
negative. With ``x = (xr, xi)`` the received samples, the pair product is the
late element times the conjugate of the early one::

    pr = (Lr*Er + Li*Ei) >>> 16        17-bit signed
    pi = (Li*Er - Lr*Ei) >>> 16        17-bit signed

Orienting by firing time and not by arrival keeps every separation positive,
so the products of the winning hypothesis add up in phase.

Hypotheses
~~~~~~~~~~

The Doppler bin ``dop`` is ``cell[6:0]`` of the cell tag. Hypothesis ``h``
(0 to 7) has the phase advance per slot::

    phi[h] = (HYP_BASE + dop*DOP_SCALE + h*HYP_STEP) mod 65536

and, for pair ``p``, the expected pair phase::

    theta[h][p] = ((signed16(phi[h]) * delta[p]) >>> 10) mod 65536

Twiddles
~~~~~~~~

A phase maps to a cosine and sine of ``W`` bits through a quarter-wave table.
``C16[r] = round(32767 * cos(pi * r / 512))`` for ``r`` = 0 to 256 (Python
rounding) is the only table in the design, and ``C[r] = min((C16[r] +
2**(15-W)) >> (16-W), 2**(W-1) - 1)``. For a phase ``t``, ``k = ((t + 32) >> 6)
mod 1024``, ``q = k >> 8`` and ``r = k & 255``:

== =================== ===================
q  cos                 sin
== =================== ===================
0  ``C[r]``            ``C[256-r]``
1  ``-C[256-r]``       ``C[r]``
2  ``-C[r]``           ``-C[256-r]``
3  ``C[256-r]``        ``-C[r]``
== =================== ===================

The table is generated by ``model/gen_cos_table.py`` into
``rtl/dmc_cos_table_pkg.sv``.

Scoring and selection
~~~~~~~~~~~~~~~~~~~~~

Each pair product is rotated back by each hypothesis and summed::

    (c, s) = cos and sin of theta[h][p]
    sr = (pr*c + pi*s) >>> (W-1)
    si = (pi*c - pr*s) >>> (W-1)
    Sr[h] += sr,  Si[h] += si          24-bit signed, from 0 for each cell

The winner is the hypothesis with the largest ``Sr[h]``, the lowest index on a
tie. Its phase is ``phi_w = phi[winner]``.

Rotation
~~~~~~~~

Transmitter ``tx`` gets the twiddle of ``tw(tx) = ((signed16(phi_w) *
slot_phase(tx)) >>> 10) mod 65536``. Every sample of beat ``b`` is rotated by
the twiddle of ``tx = b / 4``, rounded half up and saturated to 16 bits::

    yr = sat16((xr*c + xi*s + 2**(W-2)) >>> (W-1))
    yi = sat16((xi*c - xr*s + 2**(W-2)) >>> (W-1))

Residual and refined velocity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The residual phase ``res`` is the angle of the winner's sum ``(Sr, Si)`` by a
14-step CORDIC in vectoring mode. With ``X = Sr`` and ``Y = Si`` in 27-bit
signed registers: if ``X < 0`` then ``X, Y = -X, -Y`` and ``z = 32768``, else
``z = 0``. Then for ``i`` = 0 to 13, with ``a = [8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5, 3, 1]``::

    if Y >= 0:  X, Y, z = X + (Y >>> i), Y - (X >>> i), z + a[i]
    else:       X, Y, z = X - (Y >>> i), Y + (X >>> i), z - a[i]

``res`` is ``z mod 65536`` read as a signed 16-bit number. The mean separation
comes from the same slot phases as the scoring, as the sum ``D`` of
``delta[p]`` over the 16 pairs. The refined velocity, in phase per slot, is::

    v = (phi_w + trunc(res * 16384 / D)) mod 65536      (v = phi_w when D = 0)

where ``trunc`` rounds toward zero. This is the winner's phase advance plus the
residual phase spread over the mean separation (``D / 16`` slots, Q.10).

Record
~~~~~~

Each cell gives one 64-bit velocity record:

======= ========================================
Bits    Field
======= ========================================
63:48   cell tag (range 63:55, Doppler bin 54:48)
47:35   zero
34:32   winning hypothesis
31:16   ``phi_w``
15:0    refined velocity ``v``
======= ========================================

Slice
-----

Units
~~~~~

================ ==========================================================
Unit             Job
================ ==========================================================
``in_stage``     registers ``in_*`` at the pins, counts beats, tags the cell
``bank_ctrl``    the three banks behind ``dmc_bank_ram``; write and read
                 sequencing; slot bookkeeping and ``in_credit``
``pair_tap``     holds the earlier-arriving sample of each of 16 pairs and,
                 once both are in, forms the pair product (one pipelined
                 16x16 complex multiplier, one pair per cycle)
``hyp_scorer``   eight hypothesis lanes, each forming ``theta``, its
                 twiddle, the rotated product and the running sum
``hyp_select``   largest real score, lowest index on a tie
``twiddle_gen``  ``slot_phase``, the twiddles of the slot being read, in
                 transmitter (beat) order
``rotator``      bank read mux, eight complex multipliers, round and saturate
``residual_est`` CORDIC, divider and refined velocity
``rec_stage``    the 64-bit record of each slot, held for ``rec_ready``
``out_stage``    skid buffer, so ``out_ready`` only loads registers
``cfg_regs``     slot schedule, pair table and hypothesis parameters
================ ==========================================================

Memories and slots
~~~~~~~~~~~~~~~~~~

Each slice stripes a cell over its three banks. Word ``w`` (0 to 191, four
channels) goes to bank ``w % 3`` at address ``64*slot + w / 3``. The two words
of a beat land in different banks, so a beat is written or read in one cycle.
Three slots of 64 words hold three cells in flight: one being written, one
being estimated and one being read out. Bank addresses 192 to 255 are not
used. A read and a write each need two of the three banks, so they never share
a cycle. Writes never stall, because the top sends a cell only against a
credit, and a read waits while a cell is written (96 cycles at most).

Each slot keeps its own cell tag, winner, ``phi_w`` and record. The twiddles
are generated from the slot being read, so a new cell that is scored while an
older one is still read out under back-pressure never changes the older cell's
rotation. A slot is freed, and ``in_credit`` pulses for one cycle, once both
its last sample and its record have left the slice. After a reset the top
holds three credits for each slice.

Latency
~~~~~~~

Latency is counted from the cycle in which the last beat of a cell is taken at
the slice's ``in_*`` pins to the cycle in which its first beat is offered on
``out_*``, with ``out_ready`` high throughout. The limit is 72 cycles. The
worst case has all 16 pairs completing on the last beat. The budget is:

===================================================== ========
Step                                                  Cycles
===================================================== ========
``in_stage`` pin register, qualification, beat count  3
``pair_tap``: 16 pairs through one multiplier          16 + 4
``hyp_scorer``: phase, twiddle, rotate, accumulate     7
``hyp_select``                                        3
``twiddle_gen``: twiddle of transmitter 0             4
``bank_ctrl`` and ``rotator``: read, mux, multiply    7
``out_stage``                                         1
Sum of the steps above                                45
Measured on the ``lastbeat`` case                     42
Margin of the measured figure to the limit            30
===================================================== ========

The estimate and correction are in series, so the loop can't be stretched
beyond this budget. The bench reports the measured figure as
``latency_cycles``.

Clock gating
~~~~~~~~~~~~

``pair_tap``, ``hyp_scorer``, ``twiddle_gen`` and the rotator's multipliers run
from gated clocks through ``dmc_clock_gate``, which wraps an ASAP7 ICG cell.
Each gate is enabled while its unit has work and always while reset is
asserted, so a synchronous reset reaches the gated registers. Its test enable
is ``test_mode``.

Top
---

================ ======= ===================================================
Unit             Clock   Job
================ ======= ===================================================
``apb_regs``     pclk    control, status, cube geometry and a held,
                         readable copy of the whole slice configuration space
``cfg_cdc``      both    one configuration word at a time into ``clk`` by a
                         four-phase request and acknowledge with held data
``cfg_bcast``    clk     writes each word to all slices; replays the held copy
                         after a reset
``req_seq``      clk     walks the cell rectangle and issues ``cm_req_*``
``rsp_capture``  clk     ``cm_rsp_*`` into flops at the pins, then a broadcast
                         pipeline to the slices
``out_gather``   clk     cells from the slices in cell order to ``afft_*``
``rec_gather``   clk     records in the same order to ``vel_*``
``rst_sync``     both    reset synchronizers for ``rst_n`` and ``presetn``
================ ======= ===================================================

Requests
~~~~~~~~

A run walks the rectangle of cells given by the ``RANGE`` and ``DOPPLER``
registers, Doppler bin fastest. Cell ``(r, d)`` starts at beat address
``CUBE_BASE + 96*(128*r + d)`` (modulo ``2**24``). ``req_seq`` starts a cell
only when its slice has a credit and issues its 96 beat addresses in order.
It keeps at most 32 reads outstanding. The return latency is at most 24
cycles, so the window keeps the port at full rate.

Configuration path
~~~~~~~~~~~~~~~~~~

Software writes the slice configuration through the APB window. Each write
updates the held copy and is then carried into ``clk`` by ``cfg_cdc`` and
written to all slices at once by ``cfg_bcast``. A configuration write while
BUSY is set (a run is active) ends at once with ``apb_pslverr`` and leaves
the held copy unchanged; a pair entry above 767 is refused the same way, after
the waits of an accepted write. While the replay runs or a word is still
crossing, a write waits (``apb_pready`` low); the interface's section Ordering
and conflicts gives the exact rules. After either reset ends, the
clk side replays the whole held copy, 256 words, to all slices before
``req_seq`` may start again. The replay takes about 1,540 ``pclk`` cycles
(15.4 us). After ``presetn`` it begins only once the cells in flight have
left the top, and a CFG write or START waits until then.

Clocks, resets and modes
------------------------

========= ============ ========== ============================================
Clock     Source port  Period     Domain
========= ============ ========== ============================================
``clk``   ``clk``      0.868 ns   slices and top core logic
``pclk``  ``pclk``     10 ns      APB register file, asynchronous to ``clk``
========= ============ ========== ============================================

The core clock is 24 times the 48 Msps ADC clock, so processing tones land on
ADC bins. ``rst_n`` resets the core and every slice, and ``presetn`` resets the
APB domain. Each reset is synchronized into both domains, and what each reset
alone does is given in the interface specification. Flip-flops behind
``rst_n`` use a synchronous reset from the synchronizer, because ASAP7's scan
flip-flops have no asynchronous reset.

Modes are ``func`` and ``shift``. In ``shift`` both clock ports run at 100 MHz
with ``test_mode`` at 1; ``scan_en`` switches between shift and capture
there and is timed at that clock. Every flip-flop is a scan flip-flop,
with separate chains for ``clk`` and ``pclk``. The flow's constraints leave
``scan_en`` and ``test_mode`` free, so that clocks pass the gates and shift
paths get hold repair; only the sign-off mode files set them (``func``: both
at 0; ``shift``: ``test_mode`` at 1).

Scan chains
~~~~~~~~~~~

The flow stitches the scan flip-flops of each clock by location and cuts
them into chains of equal length, so no two chains of one clock differ by
more than one flip-flop. A chain holds at most 1,000 flip-flops, except in
the ECO slice below. The slice has ten ``clk`` chains on ``scan_in[9:0]``
and ``scan_out[9:0]``. The top brings the 80 slice chains out unchanged and
adds four ``clk`` chains and five ``pclk`` chains of its own.

Every chain shifts at once, at 100 MHz in the ``shift`` mode, so loading one
pattern takes as many 10 ns cycles as the longest chain has flip-flops. The
capture cycles are not counted here.

===================== ====== ========== ============================ ==================
Chains                Count  Flip-flops Per chain                    Shift per pattern
===================== ====== ========== ============================ ==================
closed slice          10     9,922      993 in chains 4 and 9, 992   9.93 us
                                        in the others
ECO slice             10     10,002     1,001 in chains 4 and 9,     10.01 us
                                        1,000 in the others
top's own, ``clk``    4      3,006      751 or 752                   7.52 us
top's own, ``pclk``   5      4,237      847 or 848                   8.48 us
===================== ====== ========== ============================ ==================

The slice chains are the longest, so a pattern on the whole top takes as
long as on its slices: 9.93 us on the closed top and 10.01 us on the ECO
top. The scan shift check of the ``make signoff`` at commit 9c7cbf0 (release
1.0) traced these lengths on the routed netlists of all four levels and
shifted a pattern through every chain.

The slot offset ECO adds 80 scan flip-flops to the closed slice, the eight
10-bit OFFSET words. It keeps the slice's pins, their order and its ten
chains, because a new chain would need a new pair of scan pins on the slice
and two more scan ports on the top, whose RTL and layout the ECO leaves as
they are. Each chain therefore takes a run of eight new flip-flops, and
chains 4 and 9 grow from 993 to 1,001. No other spread of the new
flip-flops would stay within the bound either, because ten chains of 1,000
hold 10,000 and the ECO slice has 10,002. The two chains of 1,001 are a
stated exception of the ECO slice. They add one shift cycle per pattern
over the bound, and eight (80 ns) over the closed slice.

Floorplan
---------

Slice
~~~~~

The slice is a portrait rectangle near 1.5:1, sized from its synthesized
netlist so that cells and banks fill 52% of the core. At the second
placement (56,677 cells, 12,552 um2 of cells and 4,213 um2 of banks) that
gives a core of 130.90 x 196.56 um inside a 2.16 um margin. All three banks
stand upright in the middle of the core height, so their M4 supply straps
cross the slice's M5 straps. Bank 0 is mirrored at the west core edge with
its pins facing east, bank 1 faces it, and bank 2 stands at the east edge
facing west. Two logic columns of about 40 um remain, one in front of the
pins of banks 0 and 1 and one in front of bank 2, each with a band of rows
kept free for hold buffers along the pin edges. ``in_*`` pins are on the
north edge, ``out_*`` pins on the south edge, and the control pins, ``clk``
among them, on the west edge below bank 0. Signals route on M2 to M5. The
supply is on M1 and M2 followpins and M5 straps at a 5.184 um pitch, which
are also the slice's supply pins and reach the banks' M4 straps through
M4-M5 vias.

Top
~~~

The slices stand in two rows of four, all in R0: slices 0 to 3 form the north
row and 4 to 7 the south row, west to east. The channels between them and
the west, north and south strips are 10.8 um wide, under the 12 um limit.
That gives a die of 588.384 x 438.480 um with the slices at x = 12.96 +
146.016 k um. The cube-memory pins and the capture flops are on the north
strip, the angle-FFT pins on the west half of the south strip (next to the
gather's last node), and APB, records, clocks, resets and test pins on the
west strip. Signals route on M2 to M7. M8 and M9 carry a supply mesh at a
19.44 um pitch that lands on every slice strap at most 20 um apart.

Clock trees
~~~~~~~~~~~

In the slice, the tree builder drives every register from the clock pin on
the west edge. The banks are taken off the clock before the tree is built
and joined afterwards to the nearest leaf of the register tree that no clock
gate lies behind, so they see the registers' clock and not a macro tree of
their own. The constraints are read again once the tree stands, so that the
port budgets count from the registers' mean arrival, and timing is repaired
after that.

Four clock gates clock whole units (2,802 registers in ``u_rotator``, 2,141
in ``u_hyp_scorer``, 721 in ``u_pair_tap`` and 514 in ``u_twiddle_gen``).
Behind a single gate the tree builder hangs a subtree five or six levels
deep, and it then delays every free-running register by a chain of buffers
to match. Before the tree is built, each gate that clocks more than 20
registers is therefore copied once for every 20 of them, split by
placement, and each copy stands at the centre of its group with the gate's
own enable and test inputs. The gated registers then sit one cell behind a
leaf of the tree, as the free-running ones do. The tree's buffers stand at
most 120 um apart. The tree builder puts the latency at 261 to 276 ps at SS
with 15 ps of skew, against 306 to 325 ps with one gate for each unit.

At the top, the tree builder builds the trees of ``clk`` and ``pclk`` for the
top's own registers alone. The eight slices get a trunk of their own, an
H-tree of BUFx12f buffers. It runs from a buffer beside the clock port to the
middle of the channel between the rows, splits west and east, then into the
four columns, and ends in one leaf buffer for each slice in the channel
beside its column. Each straight run is cut into equal steps of at most
110 um with a buffer at the end of each. We derived the spacing from the M6
and M7 resistance fitted to sign-off's extraction (15.3 and 13.8 ohm/um): a
BUFx12f line costs 0.51 ps/um at 110 to 150 um and 0.58 ps/um at 60 um, and
BUFx16f and BUFx24 lines are slower at every spacing. The router keeps the
least width on M4 to M7 under a wide rule, so the trunk has none. The south
row's clock pins lie 151 um below the channel in a vertical channel too
narrow for cells, so their last wire has no repeater.

A slice's registers see the clock at the trunk's delay plus the slice's own
insertion, which its timing view gives as the clock-tree path of its clock
pin (about 238 ps at SS, midway between its shortest and longest path).
Delay buffers at the root of the register tree or of the trunk bring the
latest slice's registers within -15 to +5 ps of the top registers' mean, and
the slices that the trunk reaches more than 20 ps early get delay in front of
their leaf buffer. The flow's estimates take per-layer wire values fitted to
sign-off's extraction of the previous layout (``flow/dmc_top/fitted_rc.tcl``,
``make fit-wire-rc``), since the platform's values put M6 some 29% under it
and the balance of release 1.0 was set on a trunk 90 ps faster than the one
that sign-off saw.

The top's arrival is bounded below by the slices. The trunk runs about
450 um from the port to the farthest column and 150 um more down to a south
pin, which costs some 300 ps at 0.51 ps/um; with the slice's own 238 ps the
slices' registers see the clock near 540 ps at SS, and the top's registers
are balanced to them.

All the top's registers, the port flops included, hang on the one register
tree, because the port budgets count from its mean arrival and the sign-off
holds the registers on port paths within 30 ps of that mean. The insertion
delay of the trunk therefore reaches the port paths too. With about 560 ps
of latency at SS, on-chip variation of 5% each way on the launching and the
capturing clock leaves a window of only some 30 ps between setup and hold on
the cube-memory inputs, whose outside delay takes 565 of the 868 ps. The
flow pads their hold right behind the input pins, where one delay cell
serves every register behind a pin, since the repair's own hold buffers at
each register would cost the same path's setup. The last routed repair
times on sign-off's own parasitics and lays these hold chains in SLVT,
whose delay grows least from the fast to the slow corner, so that each
picosecond of hold costs the least setup.

The repairs before routing time hold on estimates, which read the clock tree
and the slices' pins later than extraction does, and they pad some paths far
beyond need. The last routed repair therefore also takes hold cells out: from
the end of each chain of hold cells, while twice the cells' delay at the fast
corner fits in the hold slack through the chain, less 8 ps. The ECO top keeps
its hold cells, since its frozen check counts a removed cell. The top's scan
chains take the flip-flops behind one clock gate in a row, so that most shift
hops have their whole clock path in common and need no hold cell.

Budgets
-------

================================ ============================================
Budget                           Derivation
================================ ============================================
Cube-memory capture              868 - 565 - 26 = 277 ps for the input
                                 buffer, wire and setup of the flops at the
                                 north pins, with no logic in front
Cube-memory request outputs      868 - 565 - 26 = 277 ps for clock-to-output,
                                 buffer and wire; the port delay counts from
                                 the mean clock arrival at the top's
                                 registers, the port flops among them
Slice data ports                 half the period (434 ps) outside each
                                 input; three quarters (651 ps) outside
                                 each output, moved from half by flat
                                 timing of the routed top, where the north
                                 row's outputs cross the south row
Scan and test pins               a tenth of their clock's period outside
Static IR drop                   1% in a slice and 2% at the top, 3% in all,
                                 with 3 mW for each bank; the slice is fed
                                 only where the top's M8 straps land on its
                                 M5 straps (every 19.2 um), the top from a
                                 bump array
================================ ============================================

Power plan
----------

The top is fed from a bump array at a 36 um pitch in both directions, with
VDD and VSS bumps alternating like a checkerboard, so each rail has a bump
every 72 um along a column and 96 bumps in all. Each bump is a 16 um pad on
the nearest M9 strap of its net, and feeds the strap along the pad's height.
The whole chip draws about 234 mW at TT (eight slices of 28 mW and the
top's own logic), or 3.5 mA a bump at 0.7 V. At a 40 um pitch (70 bumps a
rail) the top's VDD dropped 2.04% against its 2% share. The M9 straps (1.6 um wide, 19.44 um pitch) cross the M8 straps (1.6 um,
19.2 um pitch for each rail), and the M8 straps land on the slices' M5 straps
and on the strips' grids. The feed points that the sign-off's IR analysis
uses are written from the top's final DEF by ``flow/dmc_top/bump_sources.py``
and ``flow/dmc_top/slice_sources.py``.

RTL freeze
----------

The RTL is frozen at commit 90396f6, the RTL on which both levels were first
routed and taken through the whole sign-off. From it the slice is 135.216 x
200.880 um (27,162 um2, 1.486:1 portrait, core 130.896 x 196.560 um) and the
top die is 588.384 x 438.480 um (257,998 um2). After the freeze an RTL change
needs a reason from a report, a review finding or a failing test, and its
commit message states it.
