First placement of both levels
==============================

Both levels were taken through placement at 0.868 ns on the first full RTL
(``TWIDDLE_WIDTH`` 12, commit bc2b7c1).

Slice
-----

The floorplan script sized the core from the synthesized netlist at 52%
utilization and 1.5:1, which gave 131.76 x 198.72 um and logic columns of
40.8 um. Placed at SS with scan flops, clock gates, 5% OCV and 26 ps of
uncertainty, WNS was -35.6 ps and TNS -219.6 ps, inside the 43 ps goal. The
worst paths were arithmetic stages without margin::

    -35.6  u_hyp_scorer.g_lane[1].u_lane.u_lookup.cosine[0] -> u_lane.real_low[21]   24 cells
    -21.3  u_rotator.g_lane[3].mix_sum[2] -> sum_high[21]                             20 cells
     -9.4  u_residual_est.y[13] -> x[18]                                              21 cells

At a 434 ps input budget the ``scan_en`` tree to 8,431 scan enables was the
worst path (-42.6 ps). ``scan_en`` and ``test_mode`` are static in ``func``
and run at 100 MHz in ``shift``, so they now get a tenth of the period.

Top
---

The top placed with the slice abstract from the slice's placement database.
Every functional path met (worst +14.5 ps), and the miss of -161.3 ps was on
scan pins that had half-period budgets across 600 um of die. Scan pins now
get a tenth of their clock's period, and the top gets a fifth ``pclk``
chain, because its 4,237 ``pclk`` flops made chains of 1,060.

Bench
-----

Two faults were found and fixed in the RTL. The slice lost one cycle when
``out_ready`` was low in a cell's first output cycle, so the top ran at
96.78 cycles per cell against 96. The capture shifted a one-bit valid by a
slice number read from an unwritten tag entry, which gave X on every
slice's ``in_valid`` in four-state simulation.

============================ ============ ============
Figure                       Before       After
============================ ============ ============
Top cycles per cell          96.78        96.00
Slice ``late_grant`` run     fails        passes
Top runs under four states   0 of 12      12 of 12
============================ ============ ============
