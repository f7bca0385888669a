Slot offset ECO on the closed slice
===================================

The late change of ``doc/slot_offset.rst`` went into the closed slice as a
scripted ECO (``flow/eco``) on the routed database of the closed run. The
RTL, model, case and bench changes are one patch, ``eco/slot_offset.patch``,
applied by ``make eco-src`` to a copy under ``build/eco/src``. This record
covers the slice ECO's attempts and the reassembled top. The attempts
eco-1 to eco-6 are development runs in the working build at 8 threads;
eco-7 is the ECO of the clean ``make signoff`` behind release 1.0, whose
whole runs and figures are in ``2026-12-25-release-1.0.rst``.

How the ECO is built
--------------------

Synthesis of the patched RTL uses the closed slice's own settings. Its
netlist and the closed netlist are compared by register name: 80 new
registers (the OFFSET words), 8 new clock gates, and 45 changed registers
(``phase_a``, ``phase_b`` and ``issue_time`` of ``u_twiddle_gen``), whose
next-state function reads the new firing times. ``eco_cones.py`` copies the
fan-in cones of those 133 registers and of the new gates' enables into the
database under new names, 2,001 cells in all. Cones end at registers and
ports, which are taken from the database by name. The changed registers'
D pins then move to the copied cones, and the old cones, now without loads,
are swept: 686 cells. Sign-off's ``equiv`` and ``rtl`` checks prove the
result against the patched RTL's netlist and the patched RTL.

The new cells are placed by a global placement of their own, with every
cell of the closed slice held as an obstacle, then legalised with the closed
cells locked. The new gates take the clock net of the nearest configuration
word's gate, and each new flop takes its scan enable from the nearest closed
flop. Each of the ten chains gets a run of eight new flops, spliced in ahead
of the chain's flop nearest to them, with a buffer at each end of the run.
Repair runs on the closed slice's sign-off parasitics, then the changed nets
are routed incrementally, and a second repair round runs on the ECO
layout's own sign-off parasitics with the closed cells held (threshold
swaps allowed, which keep places and pins).

Attempts
--------

========= =============================================== ====================================== ============================================
Attempt   Change                                          Result                                 Cause and next step
========= =============================================== ====================================== ============================================
eco-1     cones placed at their pins' mean, new gates on  setup -412 ps (offset word to          a 15-bit ripple sum and the 24:1 slot
          the nearest free-running leaf                   ``issue_time``), 1,329 hold buffers    multiplexer in one cycle, and the new gates'
                                                                                                 registers clocked 158 ps late
eco-2     prefix adder in the RTL, gates on the           setup -181 ps after repair             the sum and the multiplexer still do not fit
          configuration words' clock net                                                         one cycle: the words get two cycles
eco-3     two-cycle paths (``offset.sdc``)                setup +6.1 ps, hold +13.7 ps           the cones crowd the configuration words:
                                                          (estimates); detailed route left       global-route overflow 4,482, 149% of the
                                                          13,521 violations                      tracks near (10.3, 157.3) um
eco-4     global placement of the new cells alone         overflow 61, 0 route violations;       a long SI wire on a functional output, and
                                                          sign-off setup -2.2 ps, hold -7.4 ps,  new instance names with bare brackets, which
                                                          123 nets without parasitics            the extraction does not match
eco-5     buffered splices, escaped names, a second       slice slack passes; the slice view's   the slot multiplexer's select path at -2.9 ps
          round with 4 ps of setup margin                 minimum period 870.9 ps fails the top  on the flow's own extraction
eco-6     second round with 20 ps of setup margin         minimum period 851.4 ps; whole run:    the new gates drive ten registers unbuffered,
                                                          clock slew 64.1 ps at TT (limit 60),   and the new flops took scan enable from the
                                                          scan enable slew 338 ps at 34 pins     port
eco-7     ICGx4 for the new gates, scan enable from the   in ``make signoff`` at 9c7cbf0:        none; this is the release's ECO
          nearest closed flop, ``repair_design`` in the   SIGNOFF PASS, setup +22.9 ps, hold
          second round                                    +13.1 ps, clock slew 39.9 ps
========= =============================================== ====================================== ============================================

The two-cycle rule rests on the RTL: every configuration write restarts the
pair walk one cycle after the word changes, and that restart clears
``walk_step``, so a slot phase taken in the cycle after a write is never
used. The generator issues only while a cell is in flight, when no
configuration write reaches a slice (interface specification, Slice ports).
``tb/dmc_eco_checks.sv`` of the patched copy checks both in every run of
both benches (``make eco-multicycle-check``), bound into ``twiddle_gen``.
The sign-off command's bench may not bind into the design (``design``
failed with ``bench/inside`` when it did), so the check runs through the
simulator instead. ``make eco-checks-selftest`` shows it failing on a step
and on an issue one cycle after a write.

The ECO stage of eco-7
----------------------

In the ``make signoff`` of 9c7cbf0 the stage printed (``flow/eco``)::

    slice_eco: 2089 cells added, 80 flops, 8 clock gates
    slice_eco: 2298 cells more, 4589 nets routed again
    ECO slice repair, round 1
    FAIL  slack        35 of 36 items passed      (the ECO layout before the round)
    slice_eco_signoff: 69866 cells of the closed slice held
    slice_eco_signoff: 295 cells added, 614 nets routed again

and ``make eco-frozen-check`` found the committed ``[frozen]`` table equal
to the stage's list of 686 removed cells. The whole run of the ECO slice
then passed every check, with 3,279 cells added against the closed slice,
none of its cells moved, and the setup slack of the closed slice (+22.9 ps)
unchanged. ``doc/images/dmc_slice_eco_routed.png`` (``make pictures-eco``)
draws the added cells: the OFFSET words and their cones beside the
configuration words in the north-west, and the repair's buffers spread over
the slice.

The top's repair round on the ECO slice's views started from setup +7.2 ps
and hold +4.3 ps on sign-off's parasitics, found no end short of hold, and
added 6 cells on 12 nets (``eco_signoff``); ``--only slack`` passed 36 of
36 before it.
