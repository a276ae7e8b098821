Run 010: the top's static IR drop
=================================

The top's grid was redesigned from the load and checked with ``signoff run
signoff/syros_tl1.toml --only ir`` on layouts built from run 007's sources (4 threads),
then in the whole sign-off of runs 013 and 014. *Syros-TL1 specification*, Power grid and
IR drop, gives the derivation and the budget by layer.

Cause
-----

Run 007 read 2.78% on VDD (19.4 mV at ``u_bank3``) and 2.64% on VSS (18.5 mV at
``u_bank2``) against the top's 2%. A script of the project's, ``checks/ir_drop_by_layer.py``,
splits each bank's drop by layer from sign-off's voltage and current maps, as the power
lost in the grid over the bank divided by the bank's current (97.8 mA a rail). Its parts
add up to the reported drop within 2%, and a run with M6's resistance doubled showed a
60% miss in its last column. At ``u_bank3`` on VDD::

  M6 11.7   V6 0.2   M7 2.9   V7 0.2   M8 4.5   V8 0.2   (mV)

Sign-off draws a hardened block's current at its supply pins' middles, so each bank's
load leaves the top's grid on the bank's centre line and runs sideways in the bank's own
M6 straps from the nearest M7 straps. Every bank read between 17.4 and 19.4 mV, so the
miss was not confined to the north row. M8 rows every 21.6 um carried up to 6.4 mA
sideways each, and no M9 strap came within 8.7 um of the centre lines of ``u_bank3`` and
``u_bank7``.

Fix
---

M7 keeps its pattern (0.544 um straps in pairs every 10.8 um), on which the intake pins
and staging corridors were laid. M8 now runs 1.6 um straps every 5.4 um, and each M9 pair
stands over an M7 pair, so every M7 strap is fed at each M8 row. Via arrays are full at
every crossing, with the cut pitches that the kit's spacing rules need. The grid stage
finds the banks, the intake pins and the staging corridors by query, and stops if an M7
strap would cover an intake pin or leave the pattern in a staging corridor.

Run 007's record says that the scratch build with halved M8 and M9 pitches moved the
placement. Its logs show otherwise: placement and clock tree were those of run 007, and
the first difference was in the repair after the tree, which moves a few cells off the
rails that sag most (the layout tool's message RSZ-9496, 14 cells there against 15) and
so reads the grid. Its paths diverged from there. The new grid's M8 rows every 5.4 um do
change global placement, whose first routing estimate reads the straps, so from this
grid on the top's placement is not run 007's.

A second design, M8 every 10.8 um with the same M9, left the placement as it was and read
1.56% and 1.51%. It was not taken, for too little margin.

================================  ===========  ===========  ========================
Layout                            VDD          VSS          Check
================================  ===========  ===========  ========================
run 007                           2.78%        2.64%        FAIL (2% budget)
run 007's sources, M8 at 10.8 um  1.56%        1.51%        PASS
run 007's sources, new grid       1.33%        1.28%        PASS
================================  ===========  ===========  ========================

On run 007's sources the new grid's layout read -5.1 ps of setup at SS on the intake
path, which run 009 then worked on. Runs 013 and 014 passed ir and DRC in their whole
sign-off runs with this grid; run 014 gives the figures.

Not checked: the drop with the banks' current spread along their straps, which sign-off
does not model; the specification estimates 0.3 mV for it.
