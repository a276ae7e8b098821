Run 016: held port buffers, and the first ECO rounds on the new base
=====================================================================

Run 016 is ``make signoff SIGNOFF_FLAGS=--record`` (8 threads) on commit ``ac7d35c``,
from an empty build folder. It holds each input's port buffer and port net from
placement on, and repairs hold after routing to 12 ps, the two fixes that run 015 left
apart (run 013 gives both causes).

Base
----

The bank came out as in run 013 and its sign-off ended SIGNOFF OPEN on mutants alone,
with the same figures (+32.5 ps setup at SS, +4.8 ps hold at FF, 25 of 30 mutants).

The top held 511 input buffers. Its routed layout read, on the layout tool's
extraction, +5.9 ps of setup at SS and +12.2 ps of hold at FF. The worst setup path now
ran from ``l2_fill_valid`` through its held buffer into the enable of the fill beat's
clock gate, which the tree clocks about 210 ps ahead of the port reference::

  l2_fill_valid (in)                        1079.44
  rebuffer25/Y (BUFx2_ASAP7_75t_L)          1118.57   the held port buffer
  remap27731/Y (OR2x6_ASAP7_75t_L)          1148.97
  u_fill.u_beat_gate.u_icg/ENA              1180.92
  u_fill.u_beat_gate.u_icg/CLK              1278.65   library setup time -64.01
  slack (MET)                                  5.92

The top's sign-off was stopped after 44 minutes, with lock, size, structure, design,
crossings, equivalence, bench, coverage, gate simulation, the RTL comparison, mutants
and placement passed, once the ECO below had shown that this base could not reach the
1.12 GHz stepping.

ECO rounds on this base
-----------------------

The ECO stage ran on a copy of the base's databases at 892.9 ps. The bank met in one
round (-1.5 ps to +3.5 ps, 1.24% of its cells changed, 5.1 um farthest move, proved
equal to the frozen netlist). The top did not:

=========================================  ==========  ===========  ========  ===============
Attempt                                    Frozen      Round 1      Round 2   Cells changed
=========================================  ==========  ===========  ========  ===============
1: scripts of ``84867de``                  -32.49 ps   -23.37 ps    no gain   4 (0.01%)
2: area priced lower, port buffers sized   -32.49 ps   -11.54 ps    -11.48    20 (0.03%)
=========================================  ==========  ===========  ========  ===============

In attempt 1 the repair stopped after four cells, because the layout tool priced each
further step's area above its gain in period (it said so, with 42,000 um2 of the core
free). Attempt 2 raised the price of period against area and let the rounds size the
held input buffers and swap their Vt, keeping their nets held. It then stopped on two
paths whose cells were all SLVT already:

=============================================================  ==========
Path at 892.9 ps, SS                                           Slack
=============================================================  ==========
``quad_valid`` to ``u_split.u_engine.u_capture_gate`` enable   -11.54 ps
``l2_fill_valid`` to ``u_fill.u_beat_gate`` enable             -9.42 ps
=============================================================  ==========

Both end on a clock gate whose enable comes from an input port. The tree clocks such a
gate some 200 ps ahead of the port reference, since the registers it gates hang below
it, and its RVT cell needs 64 ps of setup. An ECO may change no cell of the clock tree,
so the cause has to be met in the base.

Fix
---

After the tree, the top's clock gates whose enable paths from ``quad_*`` and ``l2_*``
have less than 60 ps at SS take the SLVT cell, whose setup is about 20 ps shorter (run
017). The two ECO changes of attempt 2 stay.

What was not run
----------------

The top's sign-off did not finish, so its electrical check, slack, IR, DRC, LVS and the
project's flat and skew checks were not run on this base.
