Run 009: the top's intake margin and the clock across the hierarchy
====================================================================

Nine top layouts, 009a to 009i, built with ``make top-final`` (8 threads) on the bank of
run 007, each from the floorplan. Each final DEF was extracted and timed at SS as
sign-off does it (OpenROAD's extraction with sign-off's via resistances, the kit's SS
libraries, the bank's slow view), in a diagnosis script outside the project. For 009e
``signoff run --only parasitics,slack,clocks`` gave the same setup slack to 0.1 ps
(+18.3 ps) and +11.4 ps of hold at FF.

Cause
-----

Run 007 met by +2.5 ps at SS on ``quad_line`` into ``u_split.ready_pairs``. The worst
path read, at SS on sign-off's extraction::

  360.0  input external delay, from u_split.u_engine.offset[22]/CLK at 541.2
   41.0  port and pin buffer
   91.6  M7 intake wire and hub buffer
   42.7  hold buffer behind the hub buffer
   48.4  two fanout inverters
  230.7  compare and ready logic, 10 cells
  capture clock at 472.4 (early), 68.8 ps before the reference (late)

Four causes stood out:

* The layout tool's extraction spread an intake wire's coupling along the line, and
  sign-off's lumped its two 14.5 fF neighbours on one 1,498 ohm segment at the far end.
  The neighbours were other intake wires on the next tracks: the hub buffers had
  shifted along packed rows, up to 9 um off their pins, so wires converged.
* The input budget counts from the mean arrival, with 5% derates on both clock paths, so
  the intake paths lose about a tenth of the insertion delay, and the ready flops were
  clocked 18 ps before the mean.
* The wire estimates of the top went by the platform's layer values, not the extraction
  rules. At the tree stage they read the mean arrival 48 ps late and the banks 12 ps off
  their extracted place (run 007: macros -6.1 to +4.6 ps at the tree, +6.5 to +16.6 ps
  extracted), so the flat run, whose reference is the mean of all registers, banks
  included, read the top's registers 18.9 ps early.
* No gate of the intake cone was SLVT: the flow's repairs keep synthesis's Vt.

Fixes and before-and-after
--------------------------

=====  ====================================================  ========  ==========  ==========  ========
Run    Change (cumulative unless said)                       Mean SS   Ready       All paths   Edges
                                                             (1)       flops (2)   (2)         over (3)
=====  ====================================================  ========  ==========  ==========  ========
007    base                                                  491.7     +2.5        +2.5        1,429
009a   estimates from the extraction rules; free track       -         -           -           -
       beside each intake wire (NDR)
009b   estimates from the rules; no NDR; intake buffers      644.2     +2.7        +2.7        1,441
       under their pins
009c   clock tree of BUFx6f and stronger                     507.1     -1.8        -1.8        1,853
009d   bank clock buffers sized for both corners             503.7     -3.6        -3.6        1,462
009e   intake capture flops clocked up to 17 ps after the    500.0     +18.3       +18.3       1,203
       mean; bank scan ports by channel
009f   intake gates under 40 ps (layout tool) in SLVT        500.0     +19.2       +19.2       1,203
009g   SLVT under 50 ps; scan ports in four groups            471.5     +37.1       +30.4       1,311
009h   009f with SLVT 50, soft placement blockage in the     463.0     -           +4.8 (4)    1,404
       bus channels
009i   009f with SLVT 50 and the grid of run 010             602.7     +45.2       +15.5       1,218
=====  ====================================================  ========  ==========  ==========  ========

(1) Mean clock arrival of the top's registers, on the layout tool's extraction. (2) Worst
setup slack at SS on sign-off's extraction, at the split's ready flops and over all
paths. (3) Global route edges over the capacity left by the router's reserve, after
repair; run 011 reads them. (4) The layout tool's own figure; not timed on sign-off's
extraction.

* 009a was stopped at global route. By our count the free tracks asked for about 1,870
  of the some 2,030 M7 tracks that the straps leave over the north bank, the router
  dropped the rule on 50 nets, and setup on the global routes read -160 ps after repair.
* 009b's receiving buffer stage fell from 92 to 71 ps. Its tree builder drove the trunk
  with BUFx4 at 70 to 95 ps of slew, hence the 644 ps mean.
* With the rules read, the banks' offsets from the top's mean at SS moved by a few ps
  from the tree stage to extraction (009e: -1.8 to +5.8 ps at the tree, -7.5 to +6.5 ps
  extracted; 009i: -6.4 to +6.7 ps and -5.8 to +7.7 ps).
* 009e moved 18 flops on three leaf nets by 19 to 22 ps. Port registers stayed within
  17.1 ps of the mean in the layout tool's reading (sign-off allows 46 ps).
* 009i swapped 1,141 gates to SLVT (1.6% of the top's cells) in eight rounds, 714 of
  them in the first, and stopped at its round limit with one intake path at 47.0 ps on
  the layout tool's extraction, under its 50 ps aim.

The mean arrival of the tree varied between 463 and 644 ps over these runs with the same
tree settings, and 009i came out at the high end. Its worst path is now inside the hub
(``u_split.u_engine.remaining`` to ``u_split.ready_remainder``), not an intake path.

009h's blockage is withdrawn (run 011). 009i is the configuration of run 013.

Not checked here: hold on sign-off's extraction for runs other than 009e, the flat run
(it needs sign-off's parasitics of both levels, run 013), and IR for 009b to 009h.
