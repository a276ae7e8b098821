Run 019: hold from the inputs, as the flat run reads it
=======================================================

Run 019 rebuilt the top of run 018 from the clock tree on (8 threads, on side branches)
to meet the flat run's hold at the ports, and made the ECO on each result. The flat
figures of this record come from a flat run of the project's check script on OpenROAD's
extraction of each layout (the ECO stage's extraction), not on sign-off's parasitics.

Cause
-----

The flat run takes the reference of the port budgets at the register nearest the mean
clock arrival of every register, banks included; the top's own runs take it among the
top's registers and the banks' clock pins. On run 018's base the two references lay
about 10 ps apart at FF, and the extraction that the flow's repair uses read the same
ends some 3 ps better than OpenROAD's. The fill beat flops, which their clock gate puts
late, then missed hold from ``l2_fill_data`` in the flat run::

  flat: func  fast   hold  worst    -1.03 ps, total  -6.21 ps, 9 failing ends
  l2_fill_data[94] to u_fill.beat_data[94]: +9.39 ps in the top's own view, -1.03 ps flat

An ECO round with a hold margin of 12 ps over the whole top was tried first and refused
by the ECO's change check (31% of the cells changed, a buffer moved 10.8 um); its setup
fell to -6.7 ps.

Fixes and results
-----------------

=====  =========================================  ============  =============  ============  ==============
Base   Repairs judge hold tighter by 8 ps on      Flat setup    Flat hold      ECO rounds    ECO flat
=====  =========================================  ============  =============  ============  ==============
018    (none)                                     +3.5 ps       -1.03 ps       1, +24.2 ps   -1.10 ps hold
019a   L2 inputs                                  +18.8 ps      -0.03 ps (3)   3, +22.2 ps   -8.5 ps setup (4)
019b   L2 inputs and scan inputs                  -             -              2, +5.9 ps    -
=====  =========================================  ============  =============  ============  ==============

(3) One end, ``scan_in[4]`` into its stage flop, in both modes.

(4) On ``l2_req_line[5]`` and ``l2_req_line[6]`` at SS, with -0.04 ps of hold on
``scan_in[4]``. The flat run reads these outputs some 30 ps worse than the top's own
view, where the ECO left +22.2 ps.

Layout 019a is commit ``bd3086d``: the L2 inputs' hold is judged 8 ps tighter in the
repairs after the tree and after routing, and in the ECO rounds. Its L2 input paths grew
by up to four hold buffers, which the ECO then had to make up at 892.9 ps (the frozen
layout started at -26.5 ps on ``l2_req_credit`` into ``u_miss_arbiter.credit_return``), in
three rounds, 1.81% of the top's cells changed and 6.9 um farthest move, each round proved
equal to the frozen netlist. Layout 019b also tightened the texture chains' scan inputs;
its ECO stopped at +5.9 ps after two rounds and it was dropped.

The ECO of layout 019a
----------------------

A partial sign-off of the ECO top (``signoff run signoff/syros_tl1_eco.toml --only
frozen,slack,electrical,goals,ir``, with the ECO bank's views) and of the ECO bank
(``--only frozen,slack,electrical,goals``, on the same bank database made from run
018's copy of the bank) gave:

==========  ==========================================  ==========================================
Check       ``tl1_bank`` ECO                            ``syros_tl1`` ECO
==========  ==========================================  ==========================================
frozen      PASS                                        PASS (ports, clock tree, logic, pins, outline)
electrical  PASS                                        PASS
slack       PASS, +6.8 ps setup, +4.4 ps hold           PASS (42 items)
goals       not measured in a partial run               not measured in a partial run
==========  ==========================================  ==========================================

The project's checks on the ECO databases: scan shift through all 232 chains, the
four-state reset and the Vt share (SLVT 1.25% of the bank's cells and 4.05% of the
top's) pass. Skew at the port registers fails at the top: ``u_split.ready_pairs[3]``
is clocked 54.6 ps after the mean of all registers at SS and 51.7 ps at FF, against a
window of 44.6 ps. The ECO does not touch the tree, so the base's tree has the same
skew; the intake capture step aimed these flops 10 ps after the top's own mean, and
the flat mean, banks included, lies some 40 ps earlier at SS on this layout.

Open
----

The flat run and the top's own run still disagree on the port reference by about 10 ps
at FF and 30 to 40 ps at SS, against a few ps asked for: the banks' registers come out
earlier than the top's own in the flat run, although the tree step balanced the banks'
clock pins to within 6 ps of the top's mean with the banks' own insertion figures. Where
the two part is not yet found. Neither layout was signed off whole.
