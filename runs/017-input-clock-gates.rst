Run 017: SLVT clock gates behind the intake and L2 inputs
=========================================================

Run 017 rebuilt the top of run 016 from the clock tree on (4 threads, on a side branch
that became commit ``d493381``), with the clock gates whose enables come from input
ports in SLVT, and ran the ECO stage on it at 892.9 ps.

Change
------

Once the tree stands, the CTS stage times every clock gate's enable from ``quad_*`` and
``l2_*`` at the slow corner and swaps those under 60 ps to the SLVT cell. Before the
repair that follows, 130 gates were under it: the fill beat gate (-89.1 ps), the split's
capture gate (-37.5 ps) and the 128 slot gates of the scoreboard and its tag store,
whose enables come from ``quad_valid`` through the slot allocation (-56.7 to +11.8 ps).
They add 130 cells to the top's SLVT share.

Results
-------

===========================================  ================  ================
Figure                                       Run 016           Run 017
===========================================  ================  ================
Routed setup at SS, layout tool's view       +5.9 ps           +13.5 ps
Routed hold at FF, layout tool's view        +12.2 ps          +12.2 ps
Edges over the router's reserve              1,257             1,176
ECO frozen, 892.9 ps (OpenROAD extraction)   -32.49 ps         -18.44 ps
ECO round 1                                  -11.54 ps (2)     +24.24 ps
Cells changed by the ECO                     0.03%             2.08%
Farthest move                                0 um              7.6 um
===========================================  ================  ================

(2) With the two ECO changes of run 016's attempt 2.

The top's round 1 met the 20 ps target and was proved equal to the frozen netlist. The
bank's ECO, made again with the same scripts, met in one round at +3.2 ps (0.55% of its
cells changed, 5.1 um farthest move). The new base was not signed off in this run; run
018 rebuilds it from an empty build folder with ``make signoff``.
