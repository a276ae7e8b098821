Run 022: make signoff on ef262a6
================================

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on commit
``ef262a6``, the sources of run 021 with the pending row of the ECO bank added (layout
020c, 8 threads), started at 23:44. The whole run is longer than a working session, so
it was stopped when the ECO top's sign-off began (03:13), as run 021 was. The same
sources resumed it the next morning at 05:01 (sources checksum ``adc64625``): the steps
that had ended kept their exit status in ``build/signoff/steps/``, and the ECO top's
sign-off and the ECO's own checks ran and ended at 07:53 with ``make signoff: PASS``
(every step ran to its end with exit status 0).

==================  ===========  ==============================================================
Step                Time         Verdict
==================  ===========  ==============================================================
build               10 min       both levels to GDS and the bank's views
signoff-bank        12 min       SIGNOFF OPEN: every check passes but mutants (25 of 30)
check-floorplan     under 1 min  PASS, both levels
check-own           under 1 min  PASS: scan shift (26 and 232 chains), four-state reset, Vt
                                 (SLVT 0.81% of the bank's cells, 1.87% of the top's)
signoff-top         168 min      SIGNOFF OPEN: every check passes; levels open while the bank
                                 is open
check-flat          1 min        PASS in both modes
check-skew          1 min        PASS at both levels
signoff-eco-build   under 1 min  ECO met at both levels in one round each, each proved equal
                                 (see below)
signoff-bank-eco    16 min       SIGNOFF OPEN: every check passes but mutants (25 of 30)
signoff-top-eco     167 min      SIGNOFF OPEN: every check passes; levels open while the ECO
                                 bank is open
check-eco-own       under 1 min  PASS: scan shift (26 and 232 chains), four-state reset, Vt
                                 (SLVT 1.25% of the bank's cells, 4.01% of the top's)
check-eco-flat      1 min        PASS in both modes
check-eco-skew      1 min        PASS at both levels
==================  ===========  ==============================================================

Every figure of the base at both levels equals run 021's: ``--record`` left
runs/signoff.csv unchanged, and the flat run and the skew check printed the same lines
(setup +41.16 ps at SS and hold +4.83 ps at FF in the flat run, insertion means 497.5 ps
at SS and 319.3 ps at FF). The layouts are rebuilt from the same sources and the flow
repeats exactly at its fixed thread count.

The ECO build
-------------

The ECO databases were made by ``make eco`` on this run's base databases at 01:38, in
the same build folder, while the top's sign-off ran. The ``signoff-eco-build`` step
then found every ECO stage current (their inputs' content unchanged) and made nothing.
The rounds gave run 021's figures: the bank -1.47 to +3.24 ps (0.55% changed, 5.1 um
farthest move), the top -1.40 to +35.49 ps with the ECO bank's views (2.36%, 6.6 um),
both proved equivalent to their frozen netlists.

The ECO bank's sign-off
-----------------------

SIGNOFF OPEN on mutants alone, now listed for the ECO configuration: setup +6.8 ps at
SS and hold +4.4 ps at FF at 892.9 ps, power 73.0 mW, IR drop as run 021's, 0.55% of
its cells changed. Its figures equal run 021's, so runs/signoff.csv did not change.

The ECO top's sign-off
----------------------

The first whole sign-off of ``syros_tl1-eco``: SIGNOFF OPEN, 29 checks passed, open only
``levels`` (the ECO bank's report reads OPEN on its listed mutants); antenna, rebuilt,
faults and record not applicable (the record wrote its 17 figures to runs/signoff.csv).
At 892.9 ps on sign-off's extraction, setup +41.5 ps at SS and hold +10.9 ps at FF
(37,018 ends timed), power 601.4 mW, IR drop within its share, DRC, LVS, routing,
equivalence to the frozen netlist and to the RTL, the bench (1,000 quads per 1,000
cycles, hit latency 7), coverage, mutants, clocks, constraints and exceptions all pass,
and the goals with them: period 0.8929 ns and 2.36% of the top's cells changed.

==========================  ==================  ==================
Figure (runs/signoff.csv)   ``syros_tl1``       ``syros_tl1-eco``
==========================  ==================  ==================
period_ns                   0.9259              0.8929
setup_slack_ns              0.042568            0.041504
hold_slack_ns               0.011243            0.010882
power_mw                    589.0               601.4
cell_area_um2               8878.43             8872.45
wire_length_um              1.27462e+06         1.27487e+06
eco_changed_pct             -                   2.36166
==========================  ==================  ==================

The ECO's own checks (``build/eco/``): scan shift through 26 chains of the bank (longest
267 flops) and 232 of the top (longest 296), the four-state reset of both levels, SLVT
1.25% of the bank's cells and 4.01% of the top's. The flat run at 892.9 ps, each bank
copy on its own parasitics: setup +22.15 ps at SS and hold +4.42 ps at FF in the
functional mode, with no failing end, and the shift mode passes. Port-register skew: in
the top, 62,927 registers of ``clk_tex`` with mean insertion 497.5 ps at SS and 319.4 ps
at FF, the port registers within 26.4 ps at SS and 23.3 ps at FF of it (window 44.6 ps);
in the bank, within 13.6 ps and 12.3 ps. These equal run 021's figures on OpenROAD's
extraction.

The ECO top: partial sign-off runs
----------------------------------

While the base top's sign-off ran, the ECO top was judged by ``signoff run
signoff/syros_tl1_eco.toml --only parasitics,electrical,slack,corners,goals,routing``,
and once run 022 had stopped by ``--only power,ir,grid,macros``, each with a folder of
its own (no sign-off, as a partial run is not one). A first start of the second run was
ended by the stop of run 022 itself, whose stopper ends every sign-off run of the ECO
top's configuration, and it was started again. On sign-off's own extraction at
892.9 ps:

==========================  ==================
Check                       Result
==========================  ==================
parasitics                  PASS
electrical                  PASS (13 of 13)
slack                       PASS (42 of 42): setup +41.5 ps at SS, hold +10.9 ps at FF
corners                     PASS (11 of 11)
routing                     PASS (6 of 6)
power                       PASS (4 of 4): 601.4 mW on the workload at 0.8929 ns, each
                            bank counted with its own ECO run's 73.0 mW
ir                          PASS (2 of 2): 1.42% on VDD, 1.37% on VSS
grid                        PASS (7 of 7)
macros                      PASS (7 of 7)
goals                       ERROR: the groups that measure the bench, the die and the
                            changed share were left out of the partial run
==========================  ==================

The goals error is the partial run's own: those figures come from groups that it did
not run. A third partial run, ``--only clocks,sdc,constrained,exceptions``, was started
at 04:02 and stopped unfinished at 04:45 for the landing, in its timing audits; those
checks had not run on the ECO top then; the whole sign-off above ran them, and its
figures equal the partial runs'.

Hand-off views before the run
-----------------------------

Before run 022 started, ``make handoff`` and, for the first time, ``make handoff-eco``
ran on run 021's databases. For the ECO, the top's parasitics came from a partial
sign-off run of ``syros_tl1-eco`` (``--only parasitics``, stopped once they were
written), since run 021 had not signed the ECO top off. Both passed their own check:
24 views each, every port of each level's netlist in each of its timing views. The
check's damaged-copy cases (``make check-handoff-cases``) each failed as they must.
Run 022's build folder replaced those databases, so the hand-off was made again on
them once its sign-off had ended: ``make handoff`` and ``make handoff-eco`` on run 022's
databases both passed their own check (24 views each, every port of each level's
netlist in each of its timing views).
