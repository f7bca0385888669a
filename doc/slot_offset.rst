Valladolid-DMC per-chip slot offset
===================================

The eight transceivers of the cascade do not start their chirps together.
Each slave chip starts a fraction of a slot after the master, so its three
transmitters fire later than the slot schedule says by that chip's lag. The
slice therefore adds a programmable offset per chip to the firing time of
each transmitter. Every firing time in the slice is read through one
function, ``slot_phase`` (Valladolid-DMC specification, section Slot phase),
so the offset is added there and scoring, twiddles and the refined velocity
follow it without any change of their own.

The eight offsets are new words of the slice configuration space, written
over the existing ``cfg_*`` port at addresses that are reserved today. The
top's RTL does not change, because ``apb_regs`` already holds, reads back
and replays all 256 configuration words (Valladolid-DMC design review, row
R6). The slice takes the change as an ECO on its closed layout and keeps its
outline, pins, macro placement and the 72-cycle latency bound.

Offset registers
----------------

Chip ``c`` fires transmitters ``3c``, ``3c + 1`` and ``3c + 2``, since the
specification sets ``chip(tx) = tx / 3``. Its offset is the word OFFSET[c]
at slice configuration address ``0x18 + c``, which software reaches as
CFG[0x18 + c] at APB address ``0x460 + 4c``.

===== ============== ======================== ============= ===========
Chip  Transmitters   Slots, default schedule  cfg address   APB address
===== ============== ======================== ============= ===========
0     0, 1, 2        0, 8, 16                 0x18          0x460
1     3, 4, 5        1, 9, 17                 0x19          0x464
2     6, 7, 8        2, 10, 18                0x1A          0x468
3     9, 10, 11      3, 11, 19                0x1B          0x46C
4     12, 13, 14     4, 12, 20                0x1C          0x470
5     15, 16, 17     5, 13, 21                0x1D          0x474
6     18, 19, 20     6, 14, 22                0x1E          0x478
7     21, 22, 23     7, 15, 23                0x1F          0x47C
===== ============== ======================== ============= ===========

With the change, the slice configuration space of the interface
specification (section Slice configuration space) reads as follows. Only
the second row is new, and the reserved space shrinks to 0x43-0xFF.

============ ============ =====================================================
Address      Name         Fields
============ ============ =====================================================
0x00-0x17    SLOT[tx]     14:0 firing time of transmitter ``tx``, Q5.10 slots
0x18+c       OFFSET[c]    9:0 chirp start lag of chip ``c``, in 1/1024 slot
0x20+2p      PAIR_A[p]    9:0 element A of pair ``p`` (0 to 767)
0x21+2p      PAIR_B[p]    9:0 element B of pair ``p`` (0 to 767)
0x40         HYP_BASE     15:0 phase per slot of hypothesis 0
0x41         HYP_STEP     15:0 phase step per slot between hypotheses
0x42         DOP_SCALE    15:0 phase per slot for one Doppler bin
0x43-0xFF    reserved
============ ============ =====================================================

OFFSET bits 15:10 are stored in the held copy and read back as written, and
the slice ignores them, as it ignores bit 15 of SLOT. Every OFFSET word
resets to 0 with ``presetn``, like the rest of the held copy, and the slices
get the zeros with the replay that follows. A slice's own OFFSET registers
have no reset, like its other configuration words.

Why these addresses
~~~~~~~~~~~~~~~~~~~

Addresses 0x18-0x1F are reserved today because no reader decodes them. The
interface specification lists them as reserved words, which ``apb_regs``
stores, reads back and replays but the slices ignore. In the RTL,
``apb_regs`` keeps one gated 16-bit register for each of the 256 addresses
and its replay walks all of them, while ``cfg_regs`` in the slice compares
the full 8-bit write address with ``CFG_SLOT + tx`` for ``tx`` below 24,
with ``CFG_PAIR`` plus 0 to 31 and with the three hypothesis addresses, so
0x18 to 0x1F match no word. The reference model reads ``SLOT_ADDR + tx``
only for ``tx`` below 24. The one effect of a write there today is that it
restarts the slice's pair walk (the ``written`` flag of ``cfg_regs``), which
then derives the same table again.

The block is exactly eight words and lies between the slot schedule and the
pair table, so the slot timing stays together. The decode is address bits
7:3 at 00011 with the chip in bits 2:0. The one value check of
``apb_regs``, PAIR words above 767, looks at addresses whose bits 7:5 are
001 and does not reach this block.

Writes and readback
~~~~~~~~~~~~~~~~~~~

OFFSET words are CFG words, and every rule of the interface specification
(sections APB registers and Ordering and conflicts) applies to them
unchanged. A read returns the held copy at once, all 16 bits, and never the
slice's register. A write waits while REPLAY is set, is taken into the held
copy alone while CORE_RESET is set and reaches the slices with the replay
after the reset, and applies to every cell whose first beat arrives 32 or
more cycles after it reaches a slice.

A write while a run is active is refused by the existing logic of
``apb_regs``, which decides every access at the end of its setup phase. The
CFG window is decoded from ``paddr[11:10]`` alone, and for a CFG write
outside a core reset ``write_error`` is the BUSY flag (or a bad PAIR word).
The access then ends with ``apb_pready`` and ``apb_pslverr`` high. Since
``write_ok`` stays low, the held word's clock gate doesn't open and no word
is sent to ``cfg_cdc``, so the slices never see the write and the run goes
on with the offsets it started with. BUSY is set in the ``pclk`` cycle of
the START write and falls only once the start has crossed into ``clk`` and
``run_active``, synchronized back, is low, which is after the last sample
and record of the run have left the top. The OFFSET words follow this rule
without any change to the top.

Slot phase with offsets
-----------------------

OFFSET[c] bits 9:0 are an unsigned fraction of a slot, the value ``n``
standing for a lag of ``n/1024`` slot (0 to 1023/1024). That is the weight
of the least significant bit of the Q5.10 slot times, so the offset adds to
SLOT[tx] without a shift. With SLOT[tx] read as bits 14:0 and OFFSET[c] as
bits 9:0, the specification's slot phase becomes::

    slot_phase(tx) = min(SLOT[tx] + OFFSET[tx / 3], 32767)

The sum saturates at 32767 (31 + 1023/1024 slots), the largest Q5.10 value.
We chose saturation over a wrap and over a wider slot phase for three
reasons:

* ``slot_phase`` stays 15 bits, so the pair separations, the scorer's theta
  products, the twiddle lookups and the separation sum keep their widths.
  Sixteen separations of at most 32767 sum to 524,272, which still fits the
  19-bit sum in front of the divider.
* Saturation never reverses the order of two firing times, though it can
  tie them at the limit. A wrap would turn a transmitter at the end of the
  range into the earliest one and reverse every pair it is in.
* Real schedules never reach it. A frame has 24 slots, and the default
  schedule's latest firing time is 23 slots, which an offset below one slot
  keeps under 24. Only a schedule with firing times above 31 slots can
  saturate, and its results then follow the saturated times, not the
  physical ones.

For example, take the default schedule and chip 5, whose transmitters 15, 16
and 17 fire in slots 5, 13 and 21. The last column gives the twiddle phase
``tw(tx)`` for a winning phase ``phi_w`` of 2731.

==== ============= ======== ========================= ========
tx   SLOT[tx]      OFFSET   ``slot_phase``             ``tw``
==== ============= ======== ========================= ========
15   0x1400 (5)    0        0x1400 (5)                13655
15   0x1400 (5)    1        0x1401 (5 + 1/1024)       13657
15   0x1400 (5)    1023     0x17FF (5 + 1023/1024)    16383
16   0x3400 (13)   0        0x3400 (13)               35503
16   0x3400 (13)   1        0x3401 (13 + 1/1024)      35505
16   0x3400 (13)   1023     0x37FF (13 + 1023/1024)   38231
17   0x5400 (21)   0        0x5400 (21)               57351
17   0x5400 (21)   1        0x5401 (21 + 1/1024)      57353
17   0x5400 (21)   1023     0x57FF (21 + 1023/1024)   60079
==== ============= ======== ========================= ========

At the top of the range, SLOT 0x7C00 (31 slots) with an offset of 1023 gives
exactly 0x7FFF without saturating. SLOT 0x7D00 with 1023 (a sum of 33023)
and SLOT 0x7FFF with 1 (a sum of 32768) both give 0x7FFF, where a wrap
would have given 0x00FF and 0.

Effect on estimation and correction
-----------------------------------

Scoring, the twiddles and the residual's mean separation all read
``slot_phase``, in the model and in the RTL alike.

================ ============================================ ==============================================
Use              Model (``model/dmc_model.py``)               RTL
================ ============================================ ==============================================
Pair orientation ``orient`` reads ``slot_phase`` for both     The pair walk of ``twiddle_gen`` reads
and separation   elements and returns the late element and    ``slot_phase`` into ``phase_a`` and
                 ``delta``                                    ``phase_b``, then forms ``late_is_a`` and
                                                              ``separation[p]``
Scoring          ``process_cell`` forms ``theta`` by          ``pair_tap`` orients each product by
                 ``scaled_phase(phi[h], delta)``              ``late_is_a`` and hands its separation to
                                                              ``hyp_scorer``, where each ``score_lane``
                                                              forms theta in its ``twiddle_lookup``
Twiddles         ``process_cell`` forms ``scaled_phase(phi_w, The generator of ``twiddle_gen`` registers
                 slot_phase(config, tx))`` for each           ``issue_time`` from
                 transmitter                                  ``slot_phase(generate_tx)`` into its
                                                              ``twiddle_lookup``, whose results queue for
                                                              the ``rotator``
Mean separation  ``process_cell`` sums ``delta`` of the 16    The third step of the pair walk adds each
                 pairs into ``separation``, which ``refine``  separation into ``separation_sum``, which
                 divides by                                   ``residual_est`` divides by
================ ============================================ ==============================================

For a pair inside one chip the offset cancels, so its separation and theta
don't change. For a pair across chips the separation grows by
``OFFSET[chip(L)] - OFFSET[chip(E)]``. A pair from transmitter 0 (chip 0, no
offset) to transmitter 15 has a separation of 5120 with OFFSET[5] at 0 and
6143 with OFFSET[5] at 1023, while the pair from transmitter 15 to 16 keeps
8192. In the default schedule, transmitters of different chips fire at least
a slot apart, so offsets below a slot never reverse or tie a pair. In other
schedules the specification's rule stands, and the later ``slot_phase`` is
the late element, with B late on a tie. The separation sum ``D`` changes by
the sum of those differences, and the refined velocity follows through the
divide. Every twiddle of a chip moves by about ``phi_w * OFFSET[c] / 1024``
phase units, 2728 for chip 5 in the example above.

Slice changes
-------------

The change touches four RTL files of the slice. The ports stay as they are,
because ``cfg_addr`` already spans 256 words and ``cfg_data`` 16 bits.

==================== =========================================================
File                 Change
==================== =========================================================
``dmc_pkg.sv``       ``CFG_OFFSET`` (0x18), ``CHIPS`` (8) and
                     ``OFFSET_WIDTH`` (10)
``cfg_regs.sv``      eight 10-bit OFFSET words at ``CFG_OFFSET + c``, each
                     behind its own clock gate and without reset, as the other
                     words are, and an output ``chip_offset``
``twiddle_gen.sv``   a saturated firing time for each transmitter,
                     ``SLOT[tx] + OFFSET[tx / 3]``, formed beside the
                     configuration words, and ``slot_phase`` selecting among
                     these in place of the raw slot times
``dmc_slice.sv``     ``chip_offset`` from ``cfg_regs`` to ``twiddle_gen``
==================== =========================================================

The 24 adders sit between the configuration words and the data inputs of
the ``slot_phase`` multiplexers. The select paths from ``walk_pair`` and
``generate_tx`` are unchanged, and the new paths start at registers that
only change while no cell is in flight. They are timed as ordinary
single-cycle paths, with no exception. No register is added anywhere, so
the twiddle of transmitter 0 still takes 4 cycles and the latency budget
of the specification (section Latency) is unchanged. An OFFSET write
restarts the pair walk like any other write, and the walk takes no longer,
so the 32-cycle rule for configuration writes holds as before.

A count by hand gives about 1,500 new cells (24 saturating adders, 80
flip-flops, eight clock gates and the decode), some 2% of the slice's 64,485
placed cells. No synthesis of the patch has been run yet. The 80 flip-flops
are scan flip-flops and raise the slice's count from 9,922 to 10,002, which
has a consequence for the chain lengths (see Open questions).

Verification
------------

Cases
~~~~~

The patched case generator writes the new cases from the patched model. For
``offset_one``, ``offset_full`` and ``offset_chips`` it asserts that flipping
any one of the 80 offset bits changes at least one expected beat or record,
so that a fault on any bit of any chip shows in the bench.

=================== ===========================================================
Case                Configuration and the generator's own check
=================== ===========================================================
``offset_one``      staggered schedule with pairs across chips, every OFFSET at
                    1 (1/1024 slot)
``offset_full``     the same with every OFFSET at 1023 (1023/1024 slot)
``offset_chips``    a different offset on every chip, 0 on chip 0, 1 and 1023
                    among the others, and every chip in at least two pairs
                    with another chip, so that each offset moves ``D``
``offset_saturate`` slot times of chips 6 and 7 above 31 slots, one at 32767,
                    with offsets of 1 and 1023. At least three transmitters
                    saturate, and the generator checks that wrapped sums would
                    give a different output
``offset_lastbeat`` the ``lastbeat`` case with every OFFSET at 1023
``reserved``        changed, because 0x18-0x1F are no longer reserved. The
                    OFFSET words carry an offset per chip in bits 9:0 and
                    random bits 15:10, the words at 0x43-0xFF stay random,
                    and the output must equal that of the clean
                    configuration with the same offsets
=================== ===========================================================

Offsets of 0 stay covered by every existing case, whose OFFSET words are 0,
and by the runs below that write them back to 0 after nonzero values.

Bench runs
~~~~~~~~~~

Runs are named as in the Testbenches document, ``bench:RUN`` for the top
and ``slice-bench:RUN`` for the slice. To keep the top bench's time, the
offsets ride on its existing runs where they fit.

=========================== ===================================================
Run                         What it covers
=========================== ===================================================
``slice-bench:offset``      ``offset_one``, ``offset_full``, ``offset_chips``
                            and ``offset_saturate`` in turn, the configuration
                            written between cases without a reset, then every
                            OFFSET written back to 0 and ``stagger`` checked
``slice-bench:lastbeat``    adds ``offset_lastbeat`` and prints
                            ``latency_cycles``
``slice-bench:reserved``    the changed ``reserved`` case
``bench:offset``            ``offset_chips`` written through APB with bits
                            15:10 set in four OFFSET words, every OFFSET word
                            read back, a checked run, a checked run of
                            ``offset_saturate``, then every OFFSET written to
                            0 and a checked run of ``stagger``
``bench:cfg_midrun``        adds an OFFSET write in mid-run, which must end
                            with ``apb_pslverr`` and leave the readback and
                            the rest of the run unchanged, and the same write
                            once BUSY has cleared, which the next run must use
``bench:reserved_replay``   the changed ``reserved`` case, with an OFFSET write
                            during CORE_RESET kept in the held copy, a core
                            reset alone, readback during the replay and a run
                            checked with the offsets that were held and
                            replayed
``bench:apb_reset``         starts from ``offset_chips``, so the readback of
                            zeros and the run on the cleared configuration
                            show that ``presetn`` clears the offsets
=========================== ===================================================

The latency goal stays at 72 cycles. Since the change adds no register on
the path, ``slice-bench:lastbeat`` should measure the frozen design's 42
cycles with the offsets set, and any other figure means that the patch
touched the path.

Mutants
~~~~~~~

The sign-off command draws its own mutants from the patched RTL. The cases
are built so that each of these faults on the new logic fails at least one
run, whichever of them the draw includes.

=================================================== ===========================
Fault                                               Caught by
=================================================== ===========================
offset not added, or subtracted                     every offset case
offset added in the pair walk only, or in the       ``offset_chips`` (beats or
generator only                                      records)
chip taken as ``tx % 8``, or a chip boundary one    ``offset_chips``
transmitter off
OFFSET word decoded one address off, or two chips   ``offset_chips``
sharing a word
any offset bit stuck at 0 or 1                      the bit-flip rule of
                                                    ``offset_one``,
                                                    ``offset_full`` and
                                                    ``offset_chips``
an OFFSET word's clock gate stuck open or shut      every offset case
bits 15:10 taken into the sum                       ``reserved``
a wrap in place of saturation, or a different       ``offset_saturate``
saturation bound
=================================================== ===========================

Implementation as an ECO
------------------------

The frozen design stays as it is, so that make still rebuilds the closed
databases from the frozen RTL and scripts. Every RTL, model, case and bench
change is one patch, ``eco/slot_offset.patch``, which make applies to a copy
of the checkout under ``build/eco``. The ECO's design descriptions list the
patched files and the new runs.

The ECO stage is a script on the closed, routed slice. It writes a new flow
variant, so the closed database is kept, and takes these steps:

#. Synthesize the patched RTL with the slice's own synthesis settings.
#. Read the closed slice's final database and remove its fillers.
#. Bring the fan-in cones of the changed registers into the database, with
   registers matched by name. These are ``phase_a``, ``phase_b`` and
   ``issue_time`` in ``u_twiddle_gen`` and the new OFFSET words and their
   clock gates in ``u_cfg_regs``. The cells of the old cones that are left
   without a load are removed.
#. Place the new cells in free space near their cones with every other cell
   held. The new clock gates join the nearest leaf of the register tree that
   no clock gate lies behind, as the banks do, and the new flip-flops are
   spliced into the nearest scan links, eight to a chain.
#. Route incrementally, so that only nets whose pins changed are routed
   again, then repair setup and hold on sign-off's own parasitics at the
   slow and fast corners, fill, and write the database, DEF and GDS.

Each ECO level has its own sign-off configuration, ``dmc_slice_eco`` and
``dmc_top_eco``. Each includes the same locked limits as its frozen level,
names the ECO's outputs as its files and the patched RTL's netlist for
equivalence, and keeps the frozen level's goals (768 and 96 cycles per cell,
72 cycles of latency measured with offsets set, and the die areas at RTL
freeze). The ``[frozen]`` table compares each level with its closed layout.

=========== ============================================ =========================================
Setting     ``dmc_slice_eco``                            ``dmc_top_eco``
=========== ============================================ =========================================
start       the closed slice's final database            the closed top's final database
keep        ports, pins, pin order, outline, placement   ports, logic, pins, pin order, outline
            and clock tree
except      the removed cells of the old cones           none
            (placement) and the new flip-flops and
            clock gates (clock tree), by the names
            that the first run prints, each with its
            reason
=========== ============================================ =========================================

The top is then built again by its own unchanged flow on the ECO slice's
LEF, Liberty and GDS, and its sign-off simulates the patched slice RTL.
Because the slice keeps its outline, pins and supply straps, the top's
floorplan and the committed feed points of both levels stay valid, which
make's check of the feed points confirms. Flat timing of both levels, the
scan shift through every chain, the four-state simulation and the other own
checks run again on the ECO layouts, and the hand-off views are written from
them. None of this has been run.

Open questions
--------------

* The documents don't say which chip is the master. The cases put chip 0 at
  offset 0, but all eight registers behave alike, so the hardware does not
  depend on the answer. A lag of one slot or more, or a lead, can't be
  expressed.
* With 10,002 scan flip-flops on ten chains, at least two chains hold 1,001,
  while the interface specification (section Scan ports of the top) and the
  integration notes (section Scan and test) allow no chain over 1,000. The
  ECO keeps the slice's pins, so it can't add a chain. Either the bound is
  raised to 1,001 for the ECO slice, which lengthens the shift by eight
  cycles, or flip-flops have to be found elsewhere.
* Software could be stopped from writing a SLOT and OFFSET whose sum
  saturates, as PAIR words above 767 are refused, but that check belongs in
  ``apb_regs`` and the top's RTL does not change. Saturation in the slice is
  therefore the only guard.
* The specification (section Processing of a cell) gives ``TWIDDLE_WIDTH``
  as 12, while the slice package sets 10 and the model reads the package.
  The new cases follow the package, where a twiddle step is 64 phase units,
  and the bit-flip rule depends on that step.
* The interface specification describes the frozen slice, where 0x18-0x1F
  are reserved. It is not yet decided whether its tables take the OFFSET
  rows when the ECO lands or this document stands for the ECO slice.
