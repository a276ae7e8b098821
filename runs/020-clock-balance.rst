Run 020: the banks' clocks against the top's registers, on the routed wires
===========================================================================

Run 020 rebuilt the top of run 019a from the clock tree on, three times, on a side
branch (8 threads), with the bank of run 018. It closes the open item of runs 018 and
019: the flat run and the top's own run disagreed on the reference of the port budgets,
because the banks' registers and the top's own came out of routing some 10 to 20 ps
apart. The flat and skew figures of this record come from the project's check scripts
run on OpenROAD's extraction of each layout (the ECO stage's extraction), which read
run 018's flat figures exactly as sign-off's parasitics did; the layout's sign-off is
``make signoff`` on commit ``d59b4fd`` (run 021).

Cause
-----

The tree step balances the banks' clock pins against the mean arrival of the top's
registers on the placement's wire estimates, and the intake capture flops at 10 ps after
it. A diagnosis script compared the delay of every clock wire of layout 019a on those
estimates (``8_cts.odb``) with the extracted wires (``10_final.odb``, both at SS). One net
accounts for the gap::

  wire delay, estimate -> extracted        net
  clkbuf_leaf_6_clk_tex/A   12.0 -> 40.6   clknet_5_0__f_clk_tex
  clkbuf_6_0__f_clk_tex/A    8.4 -> 30.1   clknet_5_0__f_clk_tex
  next worst load            10.2 -> 15.8   clknet_6_2_0_clk_tex
  mean over all 8,281 clock loads: -0.1 ps

The router had taken that trunk net (a buffer at 184, 181 um driving two buffers 80 and
108 um away) 52 um south on M7 and back north 127 um, about twice its length. The
registers behind it include the split's ready flops, whose capture buffers the tree
step had put on top, so those flops ended 41 ps after the top's mean. Over the whole
top the mean arrival moved from 473.7 ps (estimates) to 494.5 ps (extracted), while the
bank pins moved by 5 to 9 ps; the banks' registers thus sat 5.7 to 24.1 ps before the
top's mean at SS, where the tree step had judged them within -8.1 to +6.8 ps.

A second cause lay in the intake capture step: it kept the buffer of its best size even
where that brought the flops further from the aim, since one buffer adds some 20 ps
(groups at +3.4 and +3.7 ps went to +19.6 and +25.0 ps).

Fixes and results
-----------------

==========  =====================================================  ============  ============  ============  ==========  ==========
Layout      Change (cumulative)                                    Top's mean    Banks from    Port          Flat setup  Flat hold
                                                                   from the      the top's     registers     at SS       at FF
                                                                   flat mean     mean (1)      (window
                                                                                               46.3 ps)
==========  =====================================================  ============  ============  ============  ==========  ==========
018         base, on sign-off's parasitics                         +9.1 / +8.7   -             50.1 FAIL     +3.5        -1.03 FAIL
019a        L2 inputs' hold 8 ps tighter                           -             -24 to -6     -             +18.8       -0.03 FAIL
020a        trunk nets held to a length; both balances judged      -13.9 / -7.4  +7 to +14     36.6          +29.8       +2.5
            again on the global routes
020b        bank buffer next to the pin sized again on the         -4.9 / -3.0   -2 to +11     27.0          +26.9       +4.4
            extracted wires; capture buffers only where nearer
020c        every buffer in front of a bank pin sized there        -3.6 / -2.3   -2 to +2      26.2          +27.9       +4.0
==========  =====================================================  ============  ============  ============  ==========  ==========

(1) At SS, on the layout tool's extraction at the end of the route stage, against the
mean of the top's own registers. The other columns are the flat run's; "top's mean"
gives SS / FF.

* The trunk nets (385 on the top) get a greatest length: the half perimeter of their
  pins and a tenth, the shortest tree for three pins or fewer, or half as much again for
  more pins, and 10 um. The router takes such nets first. After detailed routing
  ``clknet_5_0__f_clk_tex`` read +3.3 and +5.8 ps against the estimates.
* The global routes did not follow the limit: the top's mean read 494.4 ps there and
  482.9 ps once routed in detail. Balanced on the global routes alone (020a), the banks
  then came out 7 to 14 ps late. The route stage therefore sizes the bank buffers once
  more after detailed routing, on the extracted wires, with sizes x2 to x8 in LVT, SLVT
  and RVT, and routes the changed nets again (020b, 020c). With two buffers in front of
  ``u_bank5``, only the one next to the pin was sized in 020b, which left that bank at
  +11.1 ps.
* On the global routes the intake step finds more groups behind the split's gated
  clock, 23 to 27 ps before the mean, and brings them to +3 to +10 ps; the group that
  the trunk net's detour had made late is at +20.4 ps.

Layout 020c is commit ``b1927ec``. Its route stage takes 478 s (266 s in 019a). The
top's own figures on the layout tool's extraction: setup +25.5 ps at SS (worst path
inside the split engine), hold +12.0 ps at FF; the worst intake path +46.8 ps, the worst
L2 input path +25.5 ps. The global route ends with 1,319 edges over the router's reserve
(1,237 in 019a), which detailed routing clears. A second build of the whole design from
an empty folder on the same sources gave the same DEF for both levels, byte for byte.

The ECO of layout 020c
----------------------

``make eco-top`` on layout 020c, with the ECO bank of run 019 (the bank is unchanged):

================  ===================================================================
Round             Result at 892.9 ps
================  ===================================================================
frozen            setup -1.40 ps, hold +11.26 ps (019a: setup -26.5 ps)
1                 met: setup +35.49 ps, hold +10.88 ps; 2.36% of the cells changed,
                  farthest move 6.6 um; proved equivalent to the frozen netlist
================  ===================================================================

The flat run of the ECO databases passes at 892.9 ps in both modes (setup +22.2 ps at
SS, hold +4.4 ps at FF), and the port registers lie within 26.4 ps (SS) and 23.3 ps (FF)
of the flat mean, against a window of 44.6 ps.

The ECO's sign-off configurations on layout 019a
------------------------------------------------

Before this layout, the ECO's sign-off ran whole for the first time on the ECO
databases of layout 019a:

* ``tl1_bank`` ECO: SIGNOFF FAIL. Every check passed but mutants (25 of 30, as the
  base's), power and ir, and record (no row yet in runs/signoff.csv for the ECO
  configurations; ``--record`` writes it). Power failed because the workload test ran
  clk_tex at the base's 0.926 ns while the ECO's functional mode signs off 0.8929 ns,
  and ir had then no power to work from. The ECO configurations now pass the bench
  that period (commit ``92f4b8c``); a partial run of power and ir on the same database
  then passed both (73.0 mW).
* ``syros_tl1`` ECO: stopped after 4,518 s to free the machine for run 021. Passed until
  then: lock, size, structure, design, equiv, bench, placement, coverage, gatesim,
  frozen, rtl, crossings, mutants, lvs and drc. Power and ir failed for the same
  workload period.
