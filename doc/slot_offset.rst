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
slice's register. A write waits while REPLAY is set with CORE_RESET clear,
is taken into the held copy alone while CORE_RESET is set and reaches the
slices with the replay after the reset, and applies to every cell whose first beat arrives 32 or
more cycles after it reaches a slice.

A write while a run is active is refused by the existing logic of
``apb_regs``, which decides every access at the end of its setup phase. The
CFG window is decoded from ``paddr[11:10]`` alone, and for a CFG write
outside a core reset ``write_error`` is the BUSY flag (or a bad PAIR word).
The access then ends with ``apb_pready`` and ``apb_pslverr`` high. Since
``write_ok`` stays low, the held word's clock gate doesn't open and no word
is sent to ``cfg_cdc``, so the slices never see the write and the run goes
on with the offsets it started with. BUSY is set in the ``pclk`` cycle of
the START write and, unless a reset clears it, falls only once the start
has crossed into ``clk`` and ``run_active``, synchronized back, is low, which
is after the last sample and record of the run have left the top (interface
specification, section APB registers). The OFFSET words follow this rule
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
Saturation was chosen over a wrap and over a wider slot phase for three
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
``generate_tx`` are unchanged. No register is added anywhere, so the
twiddle of transmitter 0 still takes 4 cycles and the latency budget of the
specification (section Latency) is unchanged. An OFFSET write restarts the
pair walk like any other write, and the walk takes no longer, so the
32-cycle rule for configuration writes holds as before.

A 15-bit sum and the 24:1 slot multiplexer behind it do not fit one cycle
in the cells that the closed slice leaves free (the first ECO attempt missed
setup by 412 ps, and a prefix adder by 181 ps: ``runs/2026-12-24-slot-offset-eco.rst``).
The paths from the SLOT and OFFSET words to ``phase_a``, ``phase_b`` and
``issue_time`` of ``twiddle_gen`` therefore get two cycles
(``constraints/dmc_slice_eco/offset.sdc``). The words change only through a
configuration write, and:

* every write restarts the pair walk one cycle after the word changes, and
  the restart clears ``walk_step``, so a slot phase that the walk takes in
  the cycle after a write is never used;
* the generator takes a firing time only while a cell is in flight, and no
  configuration write reaches a slice then (interface specification,
  section Slice ports).

Both rules are assertions, ``tb/dmc_eco_checks.sv`` of the patched copy,
which ``make eco-multicycle-check`` binds into ``twiddle_gen`` in every run
of both benches, and which ``make eco-checks-selftest`` shows failing on a
walk step and on an issue one cycle after a write. The sign-off command's
bench may not bind into the design, so the check runs through the
simulator beside it.

Synthesis of the patch gives 80 new flip-flops (the OFFSET words), eight
new clock gates and new fan-in cones for the 45 changed registers: the ECO
copies 2,001 cells into the closed slice and removes 686 cells of the old
cones. The 80 flip-flops are scan flip-flops and raise the slice's count
from 9,922 to 10,002. The ECO keeps the ten chains and their pins, so two
chains hold 1,001 flip-flops, a stated exception to the bound of 1,000
(Valladolid-DMC specification, section Scan chains).

Verification
------------

Everything below ran on the patched copy that ``make eco-src`` writes under
``build/eco/src``, with Verilator as the sign-off command builds it. The
physical ECO, gate-level simulation and equivalence are not covered here.

Model
~~~~~

The patched model forms ``slot_phase`` as above. Its tests gain five checks
derived from the specification: the chip of each transmitter (2 and 3 sit on either side
of a chip boundary), saturation (31744 + 1023 is 32767 exactly, 31745 + 1023
saturates, 32767 + 1 saturates), bits 15:10 ignored, the example separations
5120 and 6143, and a twiddle shift of 8184 for chip 5 alone at ``phi_w`` =
8192. ``make eco-model`` passes all 17 tests and the generator's ``--check``.
Run against the frozen model, four of the five new tests fail, as they
should. The fifth (bits 15:10 ignored) passes there too, because the frozen
model ignores the whole word. ``make model`` on the frozen tree still passes.

Cases
~~~~~

The patched generator writes five new cases and changes ``reserved``. Every
other case's files are byte for byte those of the frozen tree, since their
OFFSET words are 0. ``offset_one`` and ``offset_full`` keep the other 248
words of ``stagger``, which the generator asserts, so that the top bench can
turn ``stagger`` into ``offset_full`` with the eight OFFSET writes alone.

=================== ===== ====================================================
Case                Cells Configuration and the generator's own check
=================== ===== ====================================================
``offset_one``      8     ``stagger`` with every OFFSET at 1. Each of the 80
                          offset bits, flipped alone, changes an expected beat
                          or record (by cell 6 at the latest)
``offset_full``     8     the same with every OFFSET at 1023, same check (by
                          cell 6)
``offset_chips``    16    OFFSET 0, 1023, 1, 700, 341, 86, 512 and 955 on
                          chips 0 to 7, and 16 pairs across chips. Every chip
                          is in at least two pairs and is the late element
                          more often than the early one, or less, so that the
                          separation sum (141,245) moves with every offset.
                          Same bit check (by cell 7)
``offset_saturate`` 8     chips 6 and 7 at 31,750 to 32,767 with OFFSET[6] =
                          1 and OFFSET[7] = 1023, so that transmitters 19, 21,
                          22 and 23 saturate. A 15-bit wrap in their place,
                          or any of the 15 bounds one bit below 32767, changes
                          the output
``offset_lastbeat`` 8     the ``lastbeat`` pairs and schedule with every OFFSET
                          at 1023
``reserved``        8     a random offset on every chip, random bits 15:10 in
                          the OFFSET words and random words at 0x43-0xFF. The
                          output equals that of the clean configuration with
                          the same offsets
=================== ===== ====================================================

In ``reserved`` and the four new cases with targets, the true hypothesis
wins in every cell. The bit check rests on the twiddle step, 64 phase units
at a ``TWIDDLE_WIDTH`` of 10, so a change of width needs the cases generated
and checked again. The generator's checks have been seen to fail. With the first seed and Doppler
bins tried, flipping bit 0 of chip 4 in ``offset_one`` changed no output,
and in ``offset_saturate`` a bound of 32766 gave the same output as 32767.
The cases use seeds and bins for which both checks pass.

Bench runs
~~~~~~~~~~

Runs are named as in the Testbenches document, ``bench:RUN`` for the top and
``slice-bench:RUN`` for the slice. Sign-off takes twelve runs a bench at
most, and both benches had twelve. The slice's ``zero`` run is therefore the
last part of ``slice-bench:offset``, and the top's ``extreme`` run the last
part of ``bench:stalls``, each with its own settings as before. Both benches
now read their cases from ``build/eco/src/tests/cases``.

=========================== ===================================================
Run                         What it covers
=========================== ===================================================
``slice-bench:offset``      ``offset_one``, ``offset_full``, ``offset_chips``,
                            ``offset_saturate``, ``stagger`` (every OFFSET
                            back at 0) and ``zero``, with no reset between
                            them. Each configuration is written once the next
                            cell is allowed, so that its first cell follows
                            the last write while the pair table is walked
                            again, as after a reset
``slice-bench:workload``    adds ``offset_lastbeat`` after the power window,
                            so that ``latency_cycles`` is measured with
                            offsets set
``slice-bench:lastbeat``    adds ``offset_lastbeat`` and prints the worst
                            ``latency_cycles`` of both cases
``slice-bench:reserved``    the changed ``reserved`` case
``bench:offset``            ``offset_chips`` written during the power-up reset
                            with bits 15:10 set in the words of chips 0, 2, 5
                            and 7, the eight OFFSET words read back during the
                            replay, a checked run, a checked run of
                            ``offset_saturate``, then ``stagger`` with every
                            OFFSET written back to 0, read back and checked
``bench:cfg_midrun``        the eight OFFSET words written as 1023 in mid-run
                            of ``stagger``, each ending with ``apb_pslverr``
                            and reading back 0 while the run goes on
                            unchanged. After the last run the same writes are
                            taken, and the next run is checked as
                            ``offset_full``
``bench:reserved_replay``   the changed ``reserved`` case with HYP_STEP and
                            OFFSET[5] held wrong after power-up, both written
                            right during the core reset alone (the bench
                            checks that CORE_RESET is still set after them),
                            and a run checked with the held and replayed
                            values
``bench:apb_reset``         ``presetn`` in mid-run of ``offset_chips``,
                            readback of zeros, the run on the cleared
                            configuration (``zero``), then a ``fracslot`` run.
                            The ``zero`` case has every phase rate at 0, so it
                            does not depend on the offsets. ``fracslot`` has
                            OFFSET words of 0, which are not written again, so
                            its run passes only if the replay after
                            ``presetn`` cleared the slices' offsets
``bench:stalls``            adds the former ``extreme`` run at its end
=========================== ===================================================

Results
~~~~~~~

The figures below come from the whole sign-off runs of both ECO levels in
one ``make signoff`` of a clean clone at commit 9c7cbf0
(``dmc_slice_eco.full`` and ``dmc_top_eco.full``, record
``runs/2026-12-25-release-1.0.rst``). The whole run of the ECO slice ended
SIGNOFF PASS, and that of the ECO top SIGNOFF OPEN with DRC its only open
check (the bank markers of ``signoff/pending``). Their release runs on the
same layouts: ``dmc_slice_eco.release`` SIGNOFF PASS (891b110),
``dmc_top_eco.release`` SIGNOFF FAIL with DRC the only failed check
(81427a6). The ECO slice is signed off; the ECO top is not.

================ ======================================= =======================================
Check            ``dmc_slice_eco``                       ``dmc_top_eco``
================ ======================================= =======================================
bench            12 of 12 runs pass                      12 of 12 runs pass
coverage         lines and branches 100%                 lines and branches 100%
mutants (all)    29 of 30                                29 of 30
mutants (contr.) 18 of 20                                20 of 20
figures          ``latency_cycles`` 42,                  ``cycles_per_cell`` 96
                 ``cycles_per_cell`` 768
================ ======================================= =======================================

The two-cycle check is not part of these runs, since the sign-off command's
bench may not bind into the design. ``make eco-multicycle-check`` runs it in
every run of both benches through the simulator (24 runs, all passing in
the same ``make signoff``), and ``make eco-checks-selftest`` sees it fail on
a walk step and on an issue one cycle after a write. The check counts a
configuration bit as changed when it is known and differs from its last
value, an unknown one included. An earlier form counted no change while any
bit of the words was unknown, which could have turned the check off in a
run that leaves a word unwritten; it was replaced before these runs.

The latency runs measure 42 cycles with every OFFSET at 1023, the frozen
design's figure.

The survivors are the frozen levels' own, and no run within the interface's
rules reaches them:

========= ================================================= ============================================
Level     Mutant                                            Why no run reaches it
========= ================================================= ============================================
slice     25: ``select_valid`` stuck at 1 for               ``select_slot`` changes only after the next
          ``slot_held`` in ``residual_est``                 cell's first beat, at least 672 cycles after
                                                            the last beat, long after the velocity left
slice     93: ``cell_start`` stuck at 1 for ``slot_tag``    the slot that the write moves to holds the
          in ``rec_stage``                                  oldest cell, whose record is already in the
                                                            output register or gone
slice     95: the clock gate of ``twiddle_gen`` always on   every register behind it either holds its
                                                            value or is read only while it is enabled
top       18: ``scorer_rst_n`` of slice 1 stuck at 1        the scorer's flags are a 6-stage shift
                                                            register fed from units that are reset, so
                                                            they clear within the 16-cycle minimum reset
========= ================================================= ============================================

A fourth slice survivor of the first run, 29 (bit 11 of the constant in
``pair_tap``'s pick), was caught by ``zero`` in the frozen sign-off and
escaped once ``zero`` was folded into ``slice-bench:offset``. The mutant
drops a pair that completes while the pair table is walked, and the first
``zero`` cell came only after the walk had ended. The run now waits for the
input rule before it writes, and the mutant hangs it (second sign-off run of
``dmc_slice_eco``, and a scratch build with the mutant planted in the source).

Faults on the new logic
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command draws its own mutants, and none of the 50 fell on the
new logic. Each fault below was therefore planted in a scratch copy
of the patched RTL (not part of the patch), and the slice bench was built
and run with ``tb/run.sh slice offset reserved lastbeat fracslot``.

=============================================== ==================================
Fault                                           Failing slice runs
=============================================== ==================================
offset not added, or subtracted                 offset, reserved, lastbeat
offset in the pair walk only                    offset, reserved, lastbeat
offset in the generator only                    offset, reserved
chip taken as ``tx % 8``                        offset, reserved
chip boundary one transmitter off               offset, reserved
wrap in place of saturation                     offset
saturation at 32766                             offset
OFFSET decoded one address up                   offset, reserved, lastbeat, fracslot
chip 3 reading chip 2's word                    offset, reserved
an OFFSET clock gate always open                offset, reserved, lastbeat, fracslot
an OFFSET clock gate always shut                offset, reserved, lastbeat
bits 15:10 taken into the sum                   reserved
bit 0 of chip 4 stuck at 0                      offset, lastbeat
bit 0 of chip 1 stuck at 0                      offset, lastbeat
bit 0 of chip 0 stuck at 1                      offset, reserved, lastbeat, fracslot
bit 9 of chip 7 stuck at 1                      offset, lastbeat, fracslot
an OFFSET word that ignores a write of 0        offset
=============================================== ==================================

Three faults were also built into the top bench (``tb/run.sh top`` with the
runs named), to see the new top checks fail:

=============================================== ============================================
Fault                                           Failing top runs
=============================================== ============================================
offset not added                                offset, cfg_midrun, reserved_replay,
                                                apb_reset
the replay in ``cfg_bcast`` skips 0x18-0x1F     offset, reserved_replay, apb_reset
                                                (cfg_midrun passes, as it has no replay)
an OFFSET word that ignores a write of 0        offset (at ``stagger``) and apb_reset,
                                                where the ``zero`` run passes and the
                                                ``fracslot`` run after it fails
=============================================== ============================================

Implementation as an ECO
------------------------

The frozen design stays as it is, so that make still rebuilds the closed
databases from the frozen RTL and scripts. Every RTL, model, case and bench
change is one patch, ``eco/slot_offset.patch``, which ``make eco-src``
applies to a copy of the checkout under ``build/eco/src``. The ECO's design
descriptions (``designs/dmc_slice_eco.json``, ``designs/dmc_top_eco.json``)
list the patched files and the new runs.

The ECO stage (``flow/eco``) is a script on the closed slice's final,
routed database. It writes a flow variant of its own (``eco``), so the
closed database is kept, and takes these steps:

#. Synthesize the patched RTL with the slice's own synthesis settings.
#. Read the closed slice's final database and remove its fillers.
#. Bring the fan-in cones of the changed registers into the database, with
   registers and ports matched by name (``flow/eco/eco_cones.py``). These
   are ``phase_a``, ``phase_b`` and ``issue_time`` in ``u_twiddle_gen`` and
   the new OFFSET words and their clock gates in ``u_cfg_regs``. The cells
   of the old cones that are left without a load are removed.
#. Place the new cells by a global placement of their own, with every cell
   of the closed slice held, and legalise them with the closed cells locked.
   The new clock gates (ICGx4, since each drives ten registers with no
   buffer behind it) take the clock net of the nearest configuration word's
   gate; each new flip-flop takes its scan enable from the nearest closed
   flip-flop; and each of the ten chains gets a run of eight new
   flip-flops, spliced in ahead of its flop nearest to them, with a buffer
   at both ends of the run.
#. Repair setup and hold on the closed slice's sign-off parasitics with the
   closed cells held, route the changed nets incrementally, then run one
   more repair round on the ECO slice's own sign-off parasitics (closed
   cells held but for threshold swaps), fill, and write the database, DEF
   and GDS.

Each ECO level has its own sign-off configuration, ``dmc_slice_eco`` and
``dmc_top_eco``. Each includes the same locked limits as its closed level,
names the ECO's outputs as its files and the patched RTL's netlist for
equivalence, and keeps the closed level's goals (768 and 96 cycles per
cell, 72 cycles of latency measured with offsets set). The slice's
``[frozen]`` table (``signoff/dmc_slice_eco.frozen.toml``, generated by
``flow/eco/frozen_table.py`` from the stage's list of removed cells, and
checked against the layout by ``make eco-frozen-check``) compares the ECO
slice with the closed slice: ports, pins, pin order, outline, placement
and clock tree, with the new OFFSET registers and gates and the 686
removed cells as its exceptions.

The top's RTL and netlist do not change, and the ECO slice keeps its
outline, pins and abstract (``make eco-top`` fails if the ECO slice's LEF
differs from the closed slice's). The closed top's routed database is
therefore taken as it is and repaired on the ECO slice's timing views, in
one round on sign-off's parasitics as the closed top's second repair, and
its GDS merges the ECO slice's GDS. Flat timing of both levels (with the
two-cycle paths in ``constraints/dmc_top_eco``), the scan shift through
every chain, the four-state simulation and the other own checks run again
on the ECO layouts (``make own-checks-eco``), and ``make handoff`` writes
the ECO run's views beside the closed run's. The runs and their figures are
in ``runs/2026-12-24-slot-offset-eco.rst``.

Open questions
--------------

* The documents don't say which chip is the master. ``offset_chips`` puts
  chip 0 at offset 0, but all eight registers behave alike, so the hardware does not
  depend on the answer. A lag of one slot or more, or a lead, can't be
  expressed.
* Software could be stopped from writing a SLOT and OFFSET whose sum
  saturates, as PAIR words above 767 are refused, but that check belongs in
  ``apb_regs`` and the top's RTL does not change. Saturation in the slice is
  therefore the only guard.
