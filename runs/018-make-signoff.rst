Run 018: make signoff with held port buffers and SLVT input clock gates
=======================================================================

Run 018 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_STEPS="signoff-bank signoff-top
check-floorplan check-own check-flat check-skew"`` (8 threads) on commit ``03d1df8``, from
an empty build folder. The ECO's sign-off was left out on make's command line, since
its whole run would not have ended within the session. The run took from 12:22 to
16:19; the top's sign-off alone took 3 h 22 min.

Sign-off
--------

The bank came out as in runs 013 and 016: SIGNOFF OPEN on mutants alone (25 of 30),
+32.5 ps of setup at SS, +4.8 ps of hold at FF, 0.77% of IR drop.

The top's sign-off ended SIGNOFF FAIL on one item::

  FAIL  electrical   13 of 14 items passed
        fail pending/port_buffers: nothing fails under the pending row
        syros_tl1:electrical:port_buffers: remove the row

The port-buffer fault of run 014 is gone: every input drives only its held buffer. The
row is removed from ``signoff/pending``. Every other check passed:

==================  ==============================================================
Check               Figure
==================  ==============================================================
slack               +22.3 ps setup at SS, +9.3 ps hold at FF, 42 of 42 items
ir                  1.39% on VDD, 1.34% on VSS (at most 2%)
power               589.2 mW
coverage            98.7% of lines, 98.0% of branches
mutants             28 of 30, control 15 of 20
routing, drc, lvs   no violation; 1,176 edges over the router's reserve at global
                    route, cleared by detailed routing
clocks, sdc         passed
levels              open while the bank is open
==================  ==============================================================

Project's checks
----------------

Scan shift through all 232 chains, the four-state reset, the Vt share (SLVT 0.81% of
the bank's cells and 2.63% of the top's) and the floorplan targets passed. Two failed::

  check-flat syros_tl1 func: FAIL (fast hold -1.0 ps)
  check-skew syros_tl1: FAIL (clk_tex slow: u_split.ready_pairs[3]$_DFF_P_/CLK +50.1 ps
    from the mean; clk_tex fast: +48.3 ps from the mean)

The flat run's shift mode did not run after the functional mode failed. The flat miss
is on ``l2_fill_data`` into the fill beat flops (9 ends); run 019 gives the cause and the
fix. The skew check shows where the flat and the top's own references part:

=============  ===============  ===============
Registers      SS, from mean    FF, from mean
=============  ===============  ===============
top (7,423)    +9.1 ps          +8.7 ps
``u_bank0``    -10.7 ps         -4.0 ps
``u_bank1``    -10.6 ps         -3.9 ps
``u_bank2``    +2.8 ps          +1.6 ps
``u_bank3``    +3.8 ps          +2.6 ps
``u_bank4``    -0.3 ps          -1.1 ps
``u_bank5``    -4.4 ps          -3.7 ps
``u_bank6``    +5.4 ps          +0.1 ps
``u_bank7``    +4.4 ps          -0.8 ps
=============  ===============  ===============

The tree step balanced each bank's clock pin to within 6 ps of the top's mean at both
corners, on placement estimates. On the extracted layout the top's own registers lie
9 ps after the block's mean, and the two west banks 11 ps before it at SS. The intake
capture flops, which that step aims 10 ps after the top's mean, end 41 ps after it.
Neither was reworked in this session.
