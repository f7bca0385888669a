Slice first synthesis and twiddle width
=======================================

The first synthesis of the full slice RTL at SS (three thresholds, registers
kept, 868 ps clock, 434 ps port budgets) gave 62,075 cells and 8,431
registers at ``TWIDDLE_WIDTH`` 12, against a plan of 26,000 cells. The
estimate missed the clock by 161 ps before any repair.

A synthesis with the hierarchy kept shows where the cells are. The count
comes from the arithmetic that the specification asks for, not from
overhead.

================================ ========
Unit                             Cells
================================ ========
``hyp_scorer`` (8 lanes, 9 table lookups)  21,800
``rotator`` (32 real multipliers)          18,700
``pair_tap`` (1,024 captured sample bits)  11,800
``twiddle_gen``                             3,700
everything else                   under 10,000
================================ ========

Trial synthesis at the three widths of the allowed range:

======================= ======== ======== ========
``TWIDDLE_WIDTH``       10       12       14
======================= ======== ======== ========
Slice cells             57,500   62,200   66,100
======================= ======== ======== ========

Width 10 is the nearest to the plan, so the slice package sets it, and the
reference model reads it from there. The bench cases were regenerated at
width 10, and both benches gave the same verdicts as at 12. The count stays
at about twice the plan. It is inside the size check's bound of 78,000 (1.5
times the locked 52,000), but the slice outline grows with it, from the
planned 100 x 150 um to about 130 x 195 um. Halving the scorer's lanes (two
passes per pair, 16 more cycles of latency inside the 72-cycle bound) is
the next lever on size; it was not tried.
