Run 021: make signoff on layout 020c
====================================

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on commit
``d59b4fd`` (layout 020c, 8 threads), started at 19:08. The whole run is longer than a
working session, so it was stopped when the ECO top's sign-off began (22:44). The steps
that ended:

==================  ===========  ==============================================================
Step                Time         Verdict
==================  ===========  ==============================================================
build               9 min        both levels to GDS and the bank's views
signoff-bank        12 min       SIGNOFF OPEN: every check passes but mutants (25 of 30)
check-floorplan     under 1 min  PASS, both levels
check-own           under 1 min  PASS: scan shift (26 and 232 chains), four-state reset, Vt
                                 (SLVT 0.81% of the bank's cells, 1.87% of the top's)
signoff-top         168 min      SIGNOFF OPEN: every check passes; levels open while the bank
                                 is open
check-flat          2 min        PASS in both modes
check-skew          under 1 min  PASS at both levels
signoff-eco-build   9 min        ECO met at both levels in one round each, each proved equal
signoff-bank-eco    15 min       SIGNOFF FAIL, on mutants alone (25 of 30): the pending list
                                 had no row for the ECO configuration
==================  ===========  ==============================================================

The bank is the same database as in runs 018 and 020 (its DEF is byte for byte the
same), and its figures in runs/signoff.csv did not change.

The top
-------

==========================  ==================  ==================
Figure                      Run 018             Run 021
==========================  ==================  ==================
Setup, SS                   +22.3 ps            +42.6 ps
Hold, FF                    +9.3 ps             +11.2 ps
Static IR drop, VDD         1.39%               1.39%
Power                       589.2 mW            589.0 mW
Cell area                   9,155 um2           8,878 um2
Port-register skew          -                   26.1 ps
Coverage, lines/branches    98.7 / 98.0%        98.7 / 98.0%
Mutants, all/control        28 of 30, 15 of 20  28 of 30, 15 of 20
DRC, LVS, routing           PASS                PASS
==========================  ==================  ==================

Flat timing and skew
--------------------

On sign-off's parasitics of both levels (``build/flat/``)::

  flat: func  slow   setup worst    41.16 ps, total       0.00 ps, 0 failing ends
  flat: func  fast   hold  worst     4.83 ps, total       0.00 ps, 0 failing ends
  flat: shift slow   setup worst  4172.28 ps
  flat: shift fast   hold  worst     4.83 ps
  skew: clk_tex  slow   62927 registers, insertion mean  497.5 ps,  472.7 to  533.8
  skew: clk_tex  slow    syros_tl1    7423 registers, mean  498.8 ps (+1.3)
  skew: clk_tex  slow    7492 port registers within 26.2 ps of the mean (window 46.3)
  skew: clk_tex  fast   62927 registers, insertion mean  319.3 ps,  301.3 to  346.1
  skew: clk_tex  fast    syros_tl1    7423 registers, mean  320.4 ps (+1.0)
  skew: clk_tex  fast    7492 port registers within 23.4 ps of the mean (window 46.3)

The banks' registers lie between -2.8 and +2.5 ps of the flat mean at SS and between
-3.5 and +3.8 ps at FF, and the top's own 1.3 and 1.0 ps after it; the flat run's port
reference and the top's own thus lie within about 1 ps. The flat run's worst setup path
reads 1.4 ps below the top's own sign-off, and its worst hold 6.4 ps below the top's own
(+4.8 ps against +11.2 ps), on paths inside the banks, which the top's views do not
hold. ``clk_csr``: insertion mean 265.5 ps at SS and 159.5 ps at FF, port registers
within 6.7 ps.

The ECO
-------

``make eco`` on this run's databases: the bank met 892.9 ps in one round (setup -1.47
to +3.24 ps, 0.55% changed, 5.1 um farthest move), the top in one round with the ECO
bank's views (-1.40 to +35.49 ps, 2.36%, 6.6 um), each proved equivalent to its frozen
netlist. These are the figures of run 020's ECO, as the databases are the same.

The ECO bank's sign-off at 892.9 ps passed every check but mutants: setup +6.8 ps at SS,
hold +4.4 ps at FF, IR drop 0.79% on VDD, power 73.0 mW on the workload at 0.8929 ns,
the frozen check and the goals (0.55% of its cells changed). Its mutants are the base's
(the ECO changes no logic), but the pending list named only the base configuration, so
the miss counted as a FAIL and not as OPEN. The list now has the same row for
``tl1_bank-eco``. That changes the run's sources, so run 021 does not resume: the next
``make signoff`` starts again from an empty build.

Not run by ``make signoff``: the ECO top's sign-off and the project's checks of the
ECO databases. The checks were then run by hand on this run's ECO databases
(``make check-eco-own``, ``check-eco-flat``, ``check-eco-skew``, with the ECO stage's
OpenROAD extraction): scan shift through all chains, the four-state reset and the Vt
share pass (SLVT 1.25% of the bank's cells, 4.01% of the top's); flat timing at 892.9 ps
passes in both modes (setup +22.2 ps at SS, hold +4.4 ps at FF); and the port registers
lie within 26.4 ps of the flat mean at SS and 23.3 ps at FF (window 44.6 ps), the
bank's within 13.6 ps.
