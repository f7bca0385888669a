Mutant survivors and the top bench's time
=========================================

On the RTL of commit 01fe000 the sign-off command's mutant check left four
survivors at each level, and the top bench's twelve runs took longer than the
40 s that the command suggests for all runs together. The RTL and the mutant
draw are unchanged. The benches and the generated cases changed, and every
figure below comes from ``signoff run ... --only
lock,design,bench,coverage,mutants -j 4``.

::

  PASS  mutants      2 of 2 items passed, 161 s
          note: survivor 7 (all): rtl/twiddle_lookup.sv:43: u_hyp_scorer.g_lane[4].u_lane.u_lookup.signed_rate[4]
                stuck at 1 in 'signed_rate * time_low'
  PASS  mutants      2 of 2 items passed, 828 s
          note: survivor 7 (all): rtl/score_lane.sv:66: u_slice_4.u_hyp_scorer.g_lane[7].u_lane.operand_real[0]
                stuck at 0 in 'operand_real * cosine_low'

Survivors that a test now catches
---------------------------------

Slice mutant 7 sets bit 4 of lane 4's phase rate in the partial product with
the low five bits of the separation. That adds at most 496 to ``rate * delta``
before the shift by 10, so the table index of theta moves only when the product
lies that close under a rounding point, and no case had such a product. The new
case ``rounding`` lets the Doppler scale cancel the hypothesis step, so that in
the cell of Doppler bin 8 + h lane h wins at the same rate (15). Two chains of
transmitters give separations of 2184 and 2185, which put every product of
the winning lane 1 to 8 units under or over a rounding point. The generator
checks that a product error of 8 units either way moves the refined velocity
of every cell. The slice's ``ties`` run now plays ``rounding`` and catches the
mutant.

Top mutant 7 clears bit 0 of lane 7's real operand in slice 4, in the product
with the low bits of the cosine. The term then drops by one when the operand is
odd and the term lies just above a multiple of 512, which only a winning lane
shows. The tie cases deal cell n to slice n mod 8 and let hypothesis (n + n/8)
mod 8 win, so slice 4 never saw lane 7 win. Top mutant 29 sets bit 0 of the
second chunk of slice 3's imaginary pair sum. That adds 32 to the sum when the
chunk is even, and ``pi`` changes only when the sum lies within 32 under a
multiple of 2**16. The new case ``edges`` is built from the winning lane's
twiddles. In each cell four pairs put the imaginary product sum one under a
multiple of 2**16, four put the real sum on one, four put the winning lane's
imaginary term on a multiple of 512 and four put its real term one step under
the next. A pair whose twiddle allows no such term nearby takes a product edge
instead. The 18 cells move the dealing on by two slices a run, so the four runs
at the end of the top's ``lastbeat`` let every hypothesis win in every slice.
``lastbeat`` catches both mutants, and the slice's ``ties`` run plays
``edges`` as well.

Top mutant 8 inverts the output of bit 1 of slice 0's ``record_slot``. The
flop holds through its own output, so while a record waits for ``rec_ready``
the slot it reports alternates between the right one and the slot with bit 1
flipped. ``bank_ctrl`` then marks the wrong slot's record as sent whenever a record
waited an odd number of cycles. Slice 0 heads the gather's order, and in every
old run its records left at once or after an even wait. The second phase of
``backpressure`` now holds ``vel_ready`` low in bursts of up to 200 cycles,
high for one to four, in place of a per-cycle random ``vel_ready`` (which the
third phase keeps). Records then back up into the slices and wait odd and even
numbers of cycles, a slot is freed too early or never, and the run fails.

Survivors that no port shows
----------------------------

These four change nothing at the ports for any input that the interface
allows, so we leave them and no test is forced on them.

======== ====================================== ===============================================
Mutant   Change                                 Why no allowed input shows it
======== ====================================== ===============================================
slice 25 ``residual_est`` loads the slot of     ``select_slot`` changes only after the next
         the residual in every cycle            cell's first beat, at least 672 cycles after
                                                the last beat of the cell being estimated,
                                                and its residual is done about 140 cycles
                                                after that last beat
slice 93 ``rec_stage`` writes a slot's tag      the tag of the slot that the write pointer
         without ``in_first``                   moves to changes only until the next first
                                                beat, and that slot's old record is already
                                                in the output register, because the cell
                                                just written was sent against the credit of
                                                the record ahead of it
slice 95 ``twiddle_gen`` clock gate always      every register behind the gate loads under
         open                                   its own enable or feeds the lookup and queue
                                                only where ``lookup_valid`` marks it, so the
                                                gate saves power only
top 18   slice 1's scorer reset never           the reset clears only pipeline flags, and in
         asserted                               any reset of 16 cycles or more ``pair_tap``'s
                                                own reset keeps pairs out, so the flags shift
                                                in zeros within seven cycles; the registers
                                                behind the scorer's gate have no reset
======== ====================================== ===============================================

The top bench's time
--------------------

Every reset ends with the replay of the 256-word held copy, and each word takes
a four-phase crossing of about 6 ``pclk`` cycles, so one replay takes 15.4 us.
The old runs made 30 replays (one at each power-up, 14 more in
``reset_cdc_sweep`` and one more each in ``core_reset``, ``apb_reset``,
``random_start`` and ``reserved_replay``), which is 462 of their 685 us. Eleven
full readbacks took 7.8 us each, and each case's configuration crossed one word
at a time, 3.5 us for most cases and 15 us for ``reserved``. The simulator's
cost hardly depends on traffic: a dmc_top with constant inputs cost 78% as many
instructions per microsecond as the ``extreme`` run, a large part of them on
the triggers of about a thousand gated clocks. Only fewer simulated
microseconds make the bench faster.

We made these changes, keeping every check:

- Every run but ``reset_cdc_sweep`` and ``random_start`` ends ``presetn``
  first and writes its first case while ``rst_n`` is still held, which the
  interface allows. The words take two ``pclk`` cycles each and reach the
  slices with the replay that follows, so each run's replay now also carries a
  full configuration.
- Readbacks take place while a replay or a run goes on, since reads are
  answered at once. ``lastbeat`` reads back once, after its last case, instead
  of after each tie case.
- APB accesses that the bench issues in a row follow one another without an
  idle cycle.
- ``reset_cdc_sweep`` places 6 points per reset instead of 7. The seventh hit
  the same cycle of the transfer as the first, at a later ``clk`` phase.
- The 200-cycle core reset of ``reserved_replay`` now comes while the
  power-up replay is still running, so that run also shows a replay cut short.

=================== =========== ==========
Run                 Before (us) After (us)
=================== =========== ==========
``workload``        29          19
``fracslot``        29          19
``backpressure``    39          37
``stalls``          32          29
``cfg_midrun``      33          26
``extreme``         20          18
``core_reset``      45          35
``apb_reset``       44          34
``reset_cdc_sweep`` 241         208
``random_start``    51          43
``reserved_replay`` 63          31
``lastbeat``        59          48
Total               685         547
=================== =========== ==========

Results
-------

=========================================== ============== ==============
Figure                                      Before         After
=========================================== ============== ==============
Slice mutants, all                          28 of 30       29 of 30
Slice mutants, control                      18 of 20       18 of 20
Top mutants, all                            26 of 30       29 of 30
Top mutants, control                        20 of 20       20 of 20
Lines and branches covered, both levels     100%           100%
Top runs, CPU time on the same machine      38.1 s         32.9 s
=========================================== ============== ==============

The CPU times are the mean of two passes that ran the old and the new bench
one after the other, run by run, with the sign-off command's own build. The
bench check's own figure follows the machine's load and its four parallel runs
more than the bench. The old bench gave 35.9 s at a load of 17 and 43 to 49 s
in earlier checks. The new one gave 39.6 s to 41.7 s at loads of 12 to 22,
with the note

::

  PASS  bench        16 of 16 items passed, 162 s
          note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

``make four-state`` and ``python3 model/gen_cases.py --check`` pass.

The 28 replays that remain are 431 of the 547 us, so twelve runs at a 10 ns
``pclk`` cannot go much lower, and on a busy machine the runs can still pass
40 s. Each run that is dropped from the bench's run list saves its power-up
replay. A faster ``pclk`` in the runs about the datapath would save more, but
the interface gives 100 MHz, so we did not do it.
