Second placement of both levels
===============================

After the fixes of the first placement, both levels were built again from a
clean flow folder on commit 2a52960 (``TWIDDLE_WIDTH`` 10). The slice
registers its reset and every data input at the pins, and the long
arithmetic stages were split, which added 2,300 registers.

================================ =============== ===============
Figure                           slice-1         slice-2
================================ =============== ===============
Cells after synthesis            62,075          56,677
Registers                        8,431           9,923
Core                             131.76 x 198.72 130.90 x 196.56
Utilization at the floorplan     52.1%           52.3%
Placed WNS at SS                 -35.6 ps        +7.8 ps
Placed TNS at SS                 -219.6 ps       0.0 ps
Hold at FF, ideal clocks         +4.5 ps         +4.6 ps
SLVT share of placed cells       7.3%            4.6%
================================ =============== ===============

The slice's remaining worst paths start at ``u_pair_tap.pick_separation``
and end in the scorer's twiddle lookups. The placed netlist was proved
equal to the RTL, and ``flow/check_floorplan.py`` passed (core 130.90 x
196.56 um, aspect 1.502, utilization 52.3%, 8 chains).

The top placed with the new slice abstract. In the ``func`` view every path
meets, the worst by +70.5 ps, and hold is +4.2 ps. With ``scan_en`` free, as
the flow's constraints leave it, the enable's tree to the slices' pins misses
by up to 1,043 ps against the core clock. That path only matters in
``shift`` at 10 ns, which the sign-off mode times, so it was left.

Open after this run: the slice's chains hold 1,241 flops against about
1,000, and no clock tree, routing or whole sign-off run exists yet.
