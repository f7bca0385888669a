Valladolid-DMC interface
========================

This document gives what is seen at the ports and registers of ``dmc_top`` and
``dmc_slice``, and the outcome wherever two requests can meet on one address or
resource. The processing of a cell is given in the specification
(``doc/specification.rst``, section Processing of a cell).

Top ports
---------

Every transfer on a valid/ready pair takes place in a cycle in which both are
high. A valid, once raised, stays high with its data unchanged until the
transfer.

===================== ===== ====== =============================================
Port                  Dir   Width  Meaning
===================== ===== ====== =============================================
``clk``               in    1      core clock, 1.152 GHz
``rst_n``             in    1      core reset, active low, asynchronous
``pclk``              in    1      APB clock, 100 MHz
``presetn``           in    1      APB reset, active low, asynchronous
``cm_req_valid``      out   1      read request
``cm_req_ready``      in    1      request accepted
``cm_req_addr``       out   24     beat address
``cm_rsp_valid``      in    1      read data returned
``cm_rsp_data``       in    256    one beat
``afft_valid``        out   1      corrected beat
``afft_ready``        in    1      angle FFT takes the beat
``afft_data``         out   256    corrected samples
``afft_last``         out   1      last beat of a cell
``vel_valid``         out   1      velocity record
``vel_ready``         in    1      record taken
``vel_data``          out   64     record
``apb_psel``          in    1      APB select
``apb_penable``       in    1      APB access phase
``apb_pwrite``        in    1      write
``apb_paddr``         in    12     byte address
``apb_pwdata``        in    32     write data
``apb_prdata``        out   32     read data
``apb_pready``        out   1      end of access
``apb_pslverr``       out   1      access refused
``scan_en``           in    1      scan shift enable
``test_mode``         in    1      test mode: clock gates open, resets held
``scan_in``           in    89     chain inputs
``scan_out``          out   89     chain outputs
===================== ===== ====== =============================================

Cube-memory port
~~~~~~~~~~~~~~~~

Reads are pipelined in the Avalon style described in the newsgroup thread
comparing Avalon and SimpCon pipelined reads: the acceptance of a request is
separate from the return of its data, and several in-order reads can be in
flight. A request is accepted in a cycle with
``cm_req_valid`` and ``cm_req_ready`` high. Its data returns later on
``cm_rsp_valid``, in request order, between 1 and 24 cycles after acceptance,
and can't be stalled. The top never has more than 32 reads outstanding, so it
can always take a return. ``cm_rsp_valid`` is ignored while the core is in
reset. A read accepted before a core reset returns within 24 cycles, which the
minimum length of ``rst_n`` covers, so no such return is seen after the reset.

Output ports
~~~~~~~~~~~~

Cells leave ``afft_*`` in request order, 96 beats each, channels in beat order,
with ``afft_last`` on beat 95. Records leave ``vel_*`` in the same cell order.
The two ports are independent: back-pressure on one holds it alone until the
slices run out of slots, and then ``req_seq`` waits for a credit. With
``vel_ready`` low, 28 cells leave ``afft_*`` before ``req_seq`` waits, since
the record gather holds four records; with ``afft_ready`` low, 24 records
leave ``vel_*``. No sample or record is dropped or reordered under any pattern
of ``afft_ready`` and ``vel_ready``.

APB registers
-------------

APB accesses take two cycles with ``apb_pready`` high in the access phase,
unless a row below says that they wait. A CFG write or START also waits until
its word has been taken into the ``clk`` domain, which takes up to 4 ``pclk``
cycles. ``apb_paddr[1:0]`` is ignored.
Unlisted addresses read 0 and end with ``apb_pslverr``.

========== =========== ======= ================================================
Address    Name        Access  Fields
========== =========== ======= ================================================
0x000      CTRL        W       bit 0 START: writing 1 starts a run;
                               writing 0 has no effect, and bits 31:1 are
                               ignored
0x004      STATUS      R       bit 0 BUSY, bit 1 REPLAY, bit 2 CORE_RESET
0x008      CUBE_BASE   RW      23:0 beat address of cell (0, 0)
0x00C      RANGE       RW      8:0 first range bin, 24:16 last range bin
0x010      DOPPLER     RW      6:0 first Doppler bin, 22:16 last Doppler bin
0x400-7FC  CFG[a]      RW      15:0 slice configuration word ``a = paddr[9:2]``
0x460-47C  OFFSET[c]   RW      CFG[0x18 + c], chip ``c = paddr[4:2]``, ECO
                               slice only (see below)
========== =========== ======= ================================================

Bits outside the listed fields read 0 and are ignored on write (CUBE_BASE
31:24, RANGE 15:9 and 31:25, DOPPLER 15:7 and 31:23, CFG 31:16).

All registers reset to 0 on ``presetn``, except that STATUS.REPLAY reads 1
while the replay that follows the reset is pending. BUSY is set by a START
write in the same cycle and stays set until the last sample and the last
record of the run have left the top, and falls within 4 ``pclk`` cycles after
that. Either reset clears BUSY without waiting for the cells in flight, and
after ``presetn`` these are still delivered while REPLAY reads 1. REPLAY is
set while a replay is pending or running. The replay takes about 1,540
``pclk`` cycles (15.4 us). After ``presetn`` it begins only once the cells in
flight have left the top, and a CFG write or START waits until then.
CORE_RESET is set while ``rst_n`` holds the core in reset. While CORE_RESET is
1, REPLAY also reads 1 and BUSY reads 0, except that a read in its first
``pclk`` cycle can still return them as they were. CTRL reads 0, and a write
to STATUS is ignored; neither gives an error.

A run covers range bins first to last and, within each, Doppler bins first to
last. A last bin below the first gives no cells, and BUSY falls within 7
``pclk`` cycles after the START is accepted.

Ordering and conflicts
~~~~~~~~~~~~~~~~~~~~~~

=========================================== ==================================
Case                                        Outcome
=========================================== ==================================
Write to CFG, CUBE_BASE, RANGE or DOPPLER   ``apb_pslverr``, register unchanged
while BUSY
START while BUSY                            ``apb_pslverr``, no new run
Write to CFG or START while REPLAY, with    waits (``apb_pready`` low) until the
CORE_RESET clear                            replay ends, then as the other rows
                                            say
Write to CFG while CORE_RESET               held copy updated; the slices get
                                            it with the replay after the reset
START while CORE_RESET                      ``apb_pslverr``, no run (CORE_RESET
                                            follows ``rst_n`` by up to 3
                                            ``pclk`` cycles)
PAIR word with bits 9:0 above 767           ``apb_pslverr``, register unchanged
Read of CFG at any time                     the held copy, at once
Two CFG writes in a row                     the second waits until the first
                                            has reached the slices
CFG write followed by START                 the run uses the new value
=========================================== ==================================

A write or START refused for BUSY ends at once. A PAIR word above 767 first
waits as an accepted CFG write would. The CORE_RESET rows apply also in that
first cycle.

Slice configuration space
~~~~~~~~~~~~~~~~~~~~~~~~~

The same 256 words are held in ``apb_regs`` and in every slice. Reserved words
are stored and read back by ``apb_regs`` and replayed, and the slices ignore
them.

The OFFSET words exist only in the slice patched by the slot offset ECO
(``doc/slot_offset.rst``). The frozen slice ignores 0x18-0x1F like any other
reserved word. The top is the same for both slices, so OFFSET words are held,
read back, replayed and refused while BUSY exactly as other CFG words are.
Bits 15:10 of an OFFSET word are held and read back as written, and the slice
ignores them.

============ ============ =====================================================
Address      Name         Fields
============ ============ =====================================================
0x00-0x17    SLOT[tx]     14:0 firing time of transmitter ``tx``, Q5.10 slots
0x18+c       OFFSET[c]    9:0 chirp start lag of chip ``c``, in 1/1024 slot
                          (ECO slice only, reserved in the frozen slice)
0x20+2p      PAIR_A[p]    9:0 element A of pair ``p`` (0 to 767)
0x21+2p      PAIR_B[p]    9:0 element B of pair ``p`` (0 to 767)
0x40         HYP_BASE     15:0 phase per slot of hypothesis 0
0x41         HYP_STEP     15:0 phase step per slot between hypotheses
0x42         DOP_SCALE    15:0 phase per slot for one Doppler bin
0x43-0xFF    reserved
============ ============ =====================================================

Resets
------

=========== ================ ==================================================
Reset       Minimum length   Effect
=========== ================ ==================================================
``rst_n``   64 ``clk`` and   Core and slices go idle: no request, no output,
            4 ``pclk``       returns ignored, cells in flight are lost, the
            cycles           rotation restarts at slice 0, every slice has
                             three credits. STATUS.CORE_RESET is 1 meanwhile.
                             The APB domain, its held copy and its registers
                             are kept. An unfinished configuration transfer is
                             dropped at both ends. After the reset the held
                             copy is replayed, and only then can a run start.
``presetn`` 4 ``pclk`` and   APB registers and the held copy return to 0.
            8 ``clk``        The run completes the cells it has started and
            cycles           starts no other. A cell has started when its
                             first request is offered up to 6 ``clk`` cycles
                             after ``presetn`` falls, or when that request is
                             queued behind the last request of the cell
                             before it while ``cm_req_ready`` is low. Cells
                             in flight are delivered. An unfinished
                             configuration transfer is dropped at both ends.
                             Once the cells have drained, the cleared copy is
                             replayed, so the slices match the readback.
=========== ================ ==================================================

Both resets are asynchronous at the pins and act through synchronizers, so
a reset takes effect, and ends, 4 ``clk`` cycles or 3 ``pclk`` cycles after
the pin changes. The minimum lengths above include that delay. After
``rst_n`` falls, a transfer on ``cm_req_*``, ``afft_*`` or ``vel_*`` can
still take place on the 5th ``clk`` edge, and the valids are 0 from then on.
No port accepts a transfer while the logic behind it is in reset:
``cm_req_valid``, ``afft_valid`` and ``vel_valid`` are 0 and ``cm_rsp_valid``
is ignored during ``rst_n``, and ``apb_pready`` is 0 during ``presetn``.
An access that begins in the 3 ``pclk`` cycles after ``presetn`` rises waits
with ``apb_pready`` low until the APB logic leaves reset, and is then served.
An access in the first cycle after a reset ends is served normally, except
that CFG writes and START wait for the replay.

Slice ports
-----------

Every data port of the slice is registered at the pin.

=============== ===== ====== ==================================================
Port            Dir   Width  Meaning
=============== ===== ====== ==================================================
``clk``         in    1      core clock
``rst_n``       in    1      synchronous reset, active low, at least 16 cycles
``in_valid``    in    1      beat of the cell being written
``in_first``    in    1      first beat of a cell
``in_cell``     in    16     cell tag: range bin 15:7, Doppler bin 6:0
``in_data``     in    256    eight samples
``in_credit``   out   1      one-cycle pulse: a slot is free
``out_valid``   out   1      corrected beat
``out_ready``   in    1      beat taken
``out_last``    out   1      last beat of a cell
``out_data``    out   256    corrected samples
``rec_valid``   out   1      velocity record
``rec_ready``   in    1      record taken
``rec_data``    out   64     record
``cfg_valid``   in    1      configuration write
``cfg_addr``    in    8      configuration address
``cfg_data``    in    16     configuration data
``scan_en``     in    1      scan shift enable
``test_mode``   in    1      test mode
``scan_in``     in    10     chain inputs
``scan_out``    out   10     chain outputs
=============== ===== ====== ==================================================

The slice registers ``rst_n`` at the pin and acts two cycles behind it,
except that ``out_valid``, ``rec_valid`` and ``in_credit`` are 0 from the
first clock edge with ``rst_n`` low.

The top sends a cell to a slice only against a credit, as 96 beats with
``in_first`` on the first one. Beats of a cell may have gaps between them, and
``in_cell`` is read with ``in_first``. Two cells for one slice have at least
seven other cells, 672 cycles, between the last beat of one and the first
beat of the next. Configuration writes come only while the slice has no cell
in flight, and apply to every cell whose first beat arrives 32 or more cycles
after the write. The slice's configuration words are not reset, because the
top replays the whole configuration after every reset.
Records leave ``rec_*`` in the order in which the cells arrived.

Scan ports of the top
~~~~~~~~~~~~~~~~~~~~~

``scan_in[10*i + j]`` and ``scan_out[10*i + j]`` are chain ``j`` of slice ``i``
for ``i`` = 0 to 7 and ``j`` = 0 to 9. Bits 80 to 83 are the top's ``clk``
chains and bits 84 to 88 its ``pclk`` chains, so that no chain holds more
than 1,000 flip-flops. The ECO slice is the one exception, with 1,001
flip-flops in its chains 4 and 9, which are bits ``10*i + 4`` and
``10*i + 9`` of the ECO top (Valladolid-DMC specification, section Scan
chains). Outside shift mode ``scan_out`` is undefined.
