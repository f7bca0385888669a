Valladolid-DMC design review
============================

The plan was reviewed twice against the requirements before the RTL was
written. The reviewers worked concrete cases through the plan and reported
only faults that they could show. The table keeps each failing case, the
change it caused and the test or run that covers it. Bench runs are named
``bench:RUN`` for the top-level bench and ``slice-bench:RUN`` for the slice
bench (``tb/README.rst`` lists them).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Twiddles produced in slot order meet a staggered schedule (slot ``j``
       fires transmitter ``3*(j % 8) + j / 8``) with beats in transmitter
       order, so 88 of the 96 beats of a cell are rotated by the wrong
       twiddle.
     - ``twiddle_gen`` gives ``twiddle(tx)`` for tx 0 to 23 in beat order,
       each from ``slot_phase(tx)``.
     - ``bench:workload`` and ``slice-bench:workload`` on the staggered
       schedule, every sample checked against the model.
   * - R2
     - high
     - Gated units that are idle during reset keep their gate closed, so the
       synchronous reset never reaches them and a stale valid leaves the
       slice when the gate first opens.
     - ``dmc_clock_gate`` opens while reset is asserted, and the minimum
       reset length covers the deepest gated pipeline.
     - ``make four-state`` (bench runs from an unknown start, failing on
       an unknown control output after reset); ``slice-bench:reset_midcell``.
   * - R3
     - high
     - Bank 1 turned on its side gets vias to the slice's straps only by
       chance, and its 84 um pin row does not fit the centre column.
     - All three banks stand upright: bank 0 mirrored at the west edge,
       bank 1 facing it, bank 2 at the east edge, ``clk`` below bank 0.
     - ``flow/check_floorplan.py`` (macro orientation and pin-edge
       clearance) in CI; sign-off grid and macros checks.
   * - R4
     - high
     - A toggle handshake with a reset on each side repeats or invents a
       configuration write when only one side is reset.
     - Four-phase request and acknowledge with held data; each reset
       synchronized into the other domain; either reset returns both ends
       to idle without a transfer.
     - ``bench:reset_cdc_sweep``: each reset alone at minimum length in
       every cycle of a transfer, then readback and a checked run.
   * - R5
     - high
     - A core reset with 32 reads outstanding: returns arriving after the
       reset are taken as beats of the next cell.
     - Return latency at most 24 cycles; the minimum ``rst_n`` length
       covers it, the synchronizer and the capture pipeline;
       ``cm_rsp_valid`` is ignored in reset.
     - ``bench:core_reset`` with the full window outstanding and 24 cycles
       of return latency, next run checked.
   * - R6
     - high
     - Per-chip offsets held only in the slices are lost by a core reset
       alone and can't be read back.
     - ``apb_regs`` holds a readable copy of all 256 configuration words,
       reserved ones included, and the replay sends all of them.
     - ``bench:reserved_replay``: reserved words written, core reset alone,
       readback and a checked run.
   * - R7
     - medium
     - After a core reset, a run can start while the replay is still
       running, so the first cells use reset configuration.
     - ``req_seq`` waits for the replay; CFG writes and START wait behind
       it; STATUS.REPLAY shows it.
     - ``bench:reserved_replay``: START during and right after a core
       reset, first cell checked.
   * - R8
     - medium
     - Pairs oriented by arrival order get separations of both signs, and
       the winner's sum cancels, so the refined velocity is wrong.
     - Pair products are later-fired times conjugate of earlier-fired; the
       residual is scaled by the mean separation.
     - ``bench:workload`` on the staggered case, whose pairs fire in both
       orders, records checked against the model.
   * - R9
     - medium
     - The slice's IR analysis fed along its whole M5 straps hides the
       drop along a strap between the top's landings.
     - The top lands on the slice's straps every 20 um or closer, and the
       slice's analysis is fed only there.
     - Slice and top sign-off ``ir`` with those sources (``dmc_slice.full``
       0.44% from 250 VDD and 260 VSS landings, ``dmc_top.full`` 1.57%),
       and ``make check-ir-sum`` on the two reports.
   * - R10
     - medium
     - A flow that sets ``test_mode`` times no clock through the gates, so
       shift paths through gated registers get no hold repair.
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free;
       only the sign-off mode files set them.
     - Sign-off ``slack`` in mode ``shift`` at the fast corner, both levels:
       +11.3 ps in ``dmc_slice.full``; in ``dmc_top.full`` -3.9 ps on the
       cube-memory inputs, the same paths as in ``func`` (open in
       ``signoff/pending``).
   * - R11
     - medium
     - The slice ceiling of 52,000 cells fills 76% of an outline sized for
       26,000 at 52%.
     - None: the ceiling bounds gross growth only. The outline comes from
       the first synthesis and is frozen at RTL freeze.
     - ``flow/check_floorplan.py`` (utilization and outline) in CI.
   * - R12
     - low
     - A read and a write each need two of the three banks, so a cell can't
       be read while another is written.
     - Stated: a read waits while a cell is written, at most 96 cycles.
     - ``bench:backpressure`` with a long hold of ``afft_ready``, output
       checked and recovery measured.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - Credits that cover only the bank slots let records pile up behind a
       low ``vel_ready`` until they are overwritten, and a newer cell's
       winner replaces the one still needed to rotate an older cell under
       a low ``afft_ready``.
     - A slot keeps its own tag, winner and record; twiddles come from the
       slot being read; a credit returns only when both the samples and the
       record of the slot have left.
     - ``slice-bench:rec_hold``, ``slice-bench:out_hold`` and
       ``bench:backpressure``.
   * - S2
     - high
     - A per-chip offset of a fraction of a slot does not fit integer slot
       numbers, and a residual scaled by a fixed separation is wrong once
       the offsets move the firing times.
     - Slot times are Q5.10 from the first RTL, carried through all phase
       arithmetic, and the mean separation is computed from
       ``slot_phase``.
     - ``bench:fracslot`` and ``slice-bench:fracslot`` (fractional slot
       times, records checked).
   * - S3
     - high
     - A configuration write during a run can leave a pair that never
       completes, or a cell scored with one schedule and rotated with
       another.
     - CFG writes and START while BUSY end with ``apb_pslverr`` and change
       nothing; BUSY is set with the START write in ``pclk``.
     - ``bench:cfg_midrun``.
   * - S4
     - medium
     - The cube-memory output budget leaves 277 ps for clock insertion,
       clock-to-output and the output buffer, which ideal clocks hide.
     - Port delays count from the mean clock arrival at the port registers
       (``at_mean_arrival``). The ``cm_*`` port registers get a short, early
       clock branch at the clock tree step, with its latency budgeted.
     - Sign-off ``slack`` and ``clocks`` on the routed top (first full
       pass); not built yet.
   * - S5
     - medium
     - With a rectangle of 9 cells, a gather that continues its rotation
       waits for a slice that has no cell, and units that restart at slice
       0 send two adjacent cells to one slice.
     - ``req_seq`` and both gathers continue the rotation across runs and
       restart it only at a core reset; the slice input rule (seven other
       cells between two cells of a slice) is stated.
     - ``bench:fracslot`` (a 9-cell run followed directly by a second run).
   * - S6
     - medium
     - ``presetn`` alone clears the held copy while the slices keep the old
       tables, so readback and behaviour differ.
     - After ``presetn`` the run stops starting cells, the cells in flight
       drain, and the cleared copy is replayed before a run can start.
     - ``bench:apb_reset``: after ``presetn`` a run on the cleared
       configuration is checked against the model.

Slot offset change
------------------

The late change of ``doc/slot_offset.rst`` is kept here in the same form:
the case that the frozen slice fails, the change and the runs that cover
it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - high
     - Each slave chip starts its chirps a fraction of a slot after the
       master, and the lag is calibrated per chip apart from the slot
       schedule. The frozen slice has no place for it. With chip 5 lagging
       1023/1024 slot, the twiddles of transmitters 15 to 17 are off by
       8184 phase units (45 degrees) at ``phi_w`` = 8192, and the pair from
       transmitter 0 to 15 is scored with a separation of 5120 in place of
       6143. Where the lag is added to a slot time near 32 slots, a sum
       that wraps moves the transmitter to the start of the frame.
     - Eight OFFSET words at 0x18 to 0x1F, 10 bits in 1/1024 slot, and
       ``slot_phase(tx) = min(SLOT[tx] + OFFSET[tx / 3], 32767)`` in the
       slice alone. The top holds, reads back, replays and refuses them
       like every other CFG word.
     - ``slice-bench:offset`` (``offset_one``, ``offset_full``,
       ``offset_chips``, ``offset_saturate``, then every OFFSET back at
       0), ``slice-bench:reserved``, ``slice-bench:lastbeat`` (42 cycles
       with offsets set), ``bench:offset``, ``bench:cfg_midrun``,
       ``bench:reserved_replay`` and ``bench:apb_reset``. The case
       generator checks that each of the 80 offset bits, flipped alone,
       changes an expected beat or record.

Top clock, release 1.1
----------------------

The top's clock structure changed after release 1.0: a repeated trunk, wire
estimates fitted to sign-off's extraction, chains by clock gate and hold
cells taken out in the routed repair (specification, section Clock trees;
run record ``runs/2026-12-25-top-clock-and-hold.rst``). One reviewer with
no part in the change read it against the layouts of runs A and C.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - The balance misses its band at sign-off. On the estimate the top's
       registers sat at 625.3 ps and the latest slice at 625.8; sign-off
       of the same tree reads the top's mean at 594.5 ps at SS, so the
       slices' registers land 16 to 45 ps behind it (46 at FF), and the
       view's insertion at ``u_slice_6``'s own 111 ps pin slew would add
       9 ps more. Slice-to-top setup at SS is the top's tightest group
       (+7.9 ps in run A).
     - Not fixed yet. The band is to be set against sign-off: the estimate
       reads the register tree some 31 ps later than sign-off, so the
       band moves by that offset, or the routed repair balances on
       sign-off's parasitics. The insertion is to be read at each pin's
       slew.
     - ``make clock-arrivals`` (slice registers less the top's mean, at
       SS and FF) on the routed top, and sign-off slack on the slice
       outputs at SS.
   * - C2
     - high
     - The routed repair read the constraints before sign-off's SPEF, so
       ``at_mean_arrival`` picked another reference register than
       sign-off (``u_cfg_bcast.row_cfg_valid[1]`` against
       ``u_out_gather.u_west.u_skid.out_data[10]``, 13.9 ps later at FF).
       On run C's layout the repair read hold +13.9 ps where sign-off read
       -0.36, and eleven cube-memory inputs ended 1 ps short at FF.
     - Fixed in commit 826e588: the repair reads the constraints again
       after the SPEF. ``post_cts.tcl`` reads them before the estimate,
       where no extracted parasitics exist; that order stays.
     - Sign-off slack of run D (hold at FF, func and shift).
   * - C3
     - medium
     - The trunk and the register tree share no clock path, so every
       slice-to-top path carries the derate of both whole trees (about
       62 ps at SS on the run A path from ``u_slice_3`` to the east
       skid), while five delay cells at the register root spend the time
       that the trunk's first repeater reaches (80 ps).
     - Not fixed yet. The register tree is to hang on the trunk's first
       repeater in place of the delay cells, which shares about 76 ps of
       clock path (about 7.6 ps of slack at SS on each such path).
     - Sign-off slack on the paths between slices and top at SS and FF,
       with clock reconvergence pessimism above zero.
   * - C4
     - medium
     - The south row's last 151 um has no repeater, and the slice pins'
       spread depends on the route: 29 ps at SS (315.9 to 344.8 ps) where
       the estimate gave 5, ``u_slice_5`` 28.9 ps ahead of ``u_slice_6``
       with no delay added, and ``u_slice_4`` and ``u_slice_6`` at 110 to
       116 ps of slew against 56 to 62 at their neighbours.
     - Not fixed yet. The south row is to be fed along the south strip,
       which has rows, leaving about 60 um up the vertical channels, or
       its four tails routed alike.
     - ``make clock-arrivals`` (pin arrivals and slews at SS and FF); a
       bound on the pins' spread is to be added to it.

Slice clock gate copies, release 1.1
------------------------------------

The slice's pre-tree step copies every clock gate with more than 20
registers, once for each 20 of them by placement (specification, section
Clock trees; commit 4dfd594). One reviewer with no part in the change read
it against the slice's tree, route and sign-off logs and its ECO run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C5
     - medium
     - The ECO's frozen table belonged to release 1.0's slice. On the new
       slice the ECO sweeps 690 cells where the table listed 686, and the
       repair's cell names differ (``rebuffer5351`` now names a BUFx6f
       some 40 um from the cell that the table meant), so the ECO stopped
       at its frozen check.
     - Fixed in commit 4dfd594: the table is regenerated by
       ``frozen_table.py`` from the ECO on the new slice.
     - ``make eco-slice`` (its frozen check), then the frozen check of the
       ECO slice's sign-off run.
   * - C6
     - low
     - Halving fills every group but the last, which takes what is left:
       ``u_hyp_scorer``'s 2,141 registers leave a copy with one register,
       and ``u_pair_tap`` and ``u_rotator`` leave one with one and one with
       two. Those registers see the clock at 234.8 to 239.7 ps at SS,
       inside the slice's spread, and their copies were placed within
       9.1 um of their centres.
     - Not changed. Groups of nearly equal size (108 groups of 19 or 20
       for 2,141 registers) would save three ICGx2.
     - The group report of the tree stage's log; sign-off placement and
       clocks checks.
   * - C7
     - none
     - Each copy takes its gate's enable and test input, so the enable of
       ``u_rotator`` feeds 141 gates and ``test_mode`` 435. The chains were
       stitched before the copies, so shift hops cross between them. Every
       SE leads through buffers to ``test_mode``. Gating setup at SS is
       +142.4 ps at worst (+208.0 on the single gates of release 1.0),
       gating hold at FF +98.6 ps, the worst shift hop +10.3 ps.
     - None needed.
     - Sign-off slack (func SS, shift FF) and ``make scan-shift-slice``,
       whose chain check follows each gate's SE back to ``test_mode``.
   * - C8
     - none
     - The ECO clocks each new offset word from the nearest gate named
       ``u_cfg_regs.g_*``, and a copy of a word gate would match. Word
       gates clock 10 to 16 registers, under the group of 20, so none is
       copied; the ECO took ``g_slot[7]`` and ``g_slot[10]``.
     - None needed while the group stays above 16.
     - The ECO log's line for each new gate; the ECO slice's clocks check.
   * - C9
     - low
     - The ECO traces a chain through BUF, HB and INV cells only. The
       repair after the new tree put a CKINVDCx20 into chain 3, so the
       ECO sees 289 of its 992 flops and picks its splice point among
       those. Had such a cell stood before the second flop, the ECO would
       have stopped.
     - Not fixed yet. The ECO's trace is to follow CKINV cells too, as the
       chain check does.
     - ``make own-checks-eco`` (scan shift on the ECO netlist).
   * - C10
     - medium
     - The change is to take the top under 582 ps. Sign-off puts the
       slice's mean register arrival at 241.9 ps at SS (289.0 in release
       1.0), and the top balances to the slices.
     - Measured on run F's closed top: the top's mean is 546.0 ps at SS
       and 339.1 ps at FF, with the slices' registers 18 to 33 ps behind
       it at SS.
     - ``make clock-arrivals`` (passed on run F); the top's slack between
       the slices and the top at SS and FF.
   * - C11
     - low
     - Above the copies the tree runs free: the buffers that fed
       ``u_rotator``'s registers behind one gate now drive 141 gates every
       cycle, and 340 ICGx2 are added. The slice's workload power at TT
       is 29.91 mW with 4.16 mW in the clock, against 28.39 and 2.61 mW
       in release 1.0.
     - Accepted for the 47 ps of insertion. Larger groups would trade some
       of it back (copies of 40: 268 to 291 ps).
     - Sign-off power check (clock power figure).
