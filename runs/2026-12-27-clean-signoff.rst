Clean make signoff of 78d54a5
=============================

This record covers one ``make signoff`` of a clean clone of the flow after
the top's clock and hold-cell work (``2026-12-25-top-clock-and-hold.rst``),
with the figures recorded. No release run was made.

What ran
--------

#. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
   commit 78d54a5 with an empty build folder, from 15:00 to 18:25 UTC on
   27 December 2026, with the sign-off command at version 1.6d, on a
   machine of 15 cores and 47 GB.
#. The first step built the closed top (final GDS at 15:41) beside a
   serial branch: the closed slice's whole run (``dmc_slice.full``, report
   at 15:32), the ECO slice, its timing views and the ECO slice's whole run
   (``dmc_slice_eco.full``, report at 16:05). The second step ran the
   closed top's whole run (``dmc_top.full``, report at 18:03) and then its
   own checks, beside the ECO top's layout (final GDS at 16:13) and then its
   whole run (``dmc_top_eco.full``, report at 18:15). The ECO levels' own
   checks came last. The make ended with "make signoff: no run or check
   failed (a sign-off run may still end OPEN on its pending list)".
#. The run wrote the four levels' figures into ``runs/signoff.csv``
   (committed in 09e7207). The slices' rows came out equal to those
   already committed. In each of the four runs the record check is N/A,
   as the command notes ("figures were written to runs/signoff.csv, not
   compared").
#. ``signoff run signoff/dmc_top_eco.toml --only
   slack,routing,power,ir,record`` on the same build, from the clone with
   the new rows (``dmc_top_eco.recordcheck``), compared the ECO top's
   figures with them (section Record check).

Verdicts
--------

=============== =================================================================
Level           ``make signoff`` of 78d54a5 (``NAME.full``)
=============== =================================================================
dmc_slice       SIGNOFF PASS, 28 passed
dmc_slice_eco   SIGNOFF PASS, 29 passed
dmc_top         SIGNOFF OPEN (not signed off), 28 passed, open: drc
dmc_top_eco     SIGNOFF OPEN (not signed off), 29 passed, open: drc
=============== =================================================================

The tops' DRC is open on the two pending rules alone, which were tried
again in this run with the sign-off command 1.6d: M4.S.2 with 30 markers
and M4.W.3 with 224 at each top level, and ``check_bank_markers`` found
every one of them inside the 24 banks of the eight slices. The power and IR
checks of ``dmc_top_eco.full`` read the report of ``dmc_slice_eco.full``
and passed (power 4 of 4 items, 248.8 mW at TT; IR 1.651% VDD and 1.694%
VSS).

Figures
-------

From the reports of the four whole runs, and the own checks' lines of the
same make. Setup at SS and hold at the worst corner.

=================================== ================ ================ ================ ================
Figure                              dmc_slice        dmc_slice_eco    dmc_top          dmc_top_eco
=================================== ================ ================ ================ ================
Setup, hold (ps)                    +24.0, +10.3     +24.0, +13.3     +3.3, +7.8       +3.3, +7.8
Cell area (um2)                     10,153.0         10,396.0         5,387.6          5,388.0
Placed cells                        66,882           69,526           30,763           30,767
Wire length (um)                    424,593          437,194          1,213,624        1,213,625
Workload power at TT (mW)           29.91            29.88            249.13           248.83
Static IR drop                      0.35%            0.38%            1.70%            1.69%
DRC markers                         0                0                254 (pending)    254 (pending)
Cells added, moved (ECO)            n/a              3,334, 0         n/a              4, 0
=================================== ================ ================ ================ ================

Own checks (``make own-checks``, ``make own-checks-eco``), all passed:

- flat timing of both levels, setup at SS and hold at FF: +3.2 ps and
  +6.2 ps on the closed layouts, the same on the ECO layouts;
- IR sum of both levels: VDD 2.002%, VSS 2.042% (closed); VDD 2.030%, VSS
  2.040% (ECO), at most 3% each;
- hold cells in the top: 2,291 (closed) and 2,295 (ECO), at most 3,000;
- mean ``clk`` arrival at the top's flops at SS: 546.0 ps, under 582 ps;
- SLVT share of cells: slice 9.4%, ECO slice 10.8%, top 20.3%, at most
  28%.

These equal run F's figures (``2026-12-25-top-clock-and-hold.rst``) for
the closed levels, and for the ECO slice of 8bb53c0.

Record check
------------

``dmc_top_eco.recordcheck`` (18:27 to 18:45 UTC) ended SIGNOFF PARTIAL
with its five checks passed. Its record check compared the five figures
that those checks make with the committed rows and passed 6 of 6 items::

    hold_slack_ns pass 0.00783, recorded as 0.00783 (within 0.0174)
    period_ns pass 0.868, recorded as 0.868 (within 0.0174)
    power_mw pass 248.83, recorded as 248.83 (within 4.98)
    setup_slack_ns pass 0.003331, recorded as 0.003331 (within 0.0174)
    wire_length_um pass 1.2136e+06, recorded as 1.2136e+06 (within 2.43e+04)

Its power check took each ECO slice at the 29.88 mW of
``dmc_slice_eco.full``. The cell area and the other figures of the checks
left out were not compared.

What was not run
----------------

- No ``--release`` run of any level. Release 1.1 needs the release runs
  of all four levels on a make like this one.
- The hand-off views were not written from these layouts (``make
  handoff``); those of release 1.0 stand.
- The record check compared the committed rows only in the partial run
  of the ECO top named above; no whole run without ``--record`` has
  compared them, and none at the other three levels.
