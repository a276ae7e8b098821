Run 008: the bank's global route overflow at the tag and recombine column
=========================================================================

The bank was built from its floorplan to the repaired global route with ``make
bank-route`` (4 threads) in three attempts, 008a to 008c in the table, on a side branch
whose route stopped before detailed routing while edges were over the adjusted
capacity. None of these builds went on to detailed routing or sign-off. With the run
007 settings and the pins read from a file of their run 007 places, the flow gave run
007's placed DEF and congestion reports byte for byte, so every column compares with
run 007.

None of the three attempts reached a global route without overflow, and the best of
them lost some 15 ps of estimated setup, so none was merged. The bank keeps run 007's
floorplan and routing, and its overflow stays open with the figures below.

Cause
-----

Run 007 ended its global routes with these lines::

  [INFO GRT-9010] 70 gcell edges exceed the adjusted capacity by 72 tracks; all have free tracks.
  [INFO GRT-9010] 44 gcell edges exceed the adjusted capacity by 46 tracks; all have free tracks.
  global route: 40 gcell edges over the capacity left by the adjustment

Of the 40 markers after repair, 27 lie above the tag and recombine column (x 117.7 to
132.4, y 110 to the die edge) and 11 along the column. The column (y 73.2 to 110.2)
stands against the east data SRAM (y 2.2 to 86.2), and together they leave no M2 or M4
path west from the east strip below y 110.2. Every M2 and M4 wire between the east
strip and the rest of the bank therefore passed through the 4.32 um of core above the
column and the 2.16 um die margin. Over an SRAM only M6 is left, 5 to 7 tracks per
0.57 um gcell edge after the adjustment, against 12 to 27 in the open. In the routed
run 007 layout 253 nets cross x = 125 above the column, and 169 of them run from the
input port buffers under the north pins (x 127 to 172) to their registers and hold
buffers at x 72 to 110. On a picture of the placement the markers sit at the west end
of the row of port buffers, right above the column.

Along the column the crossing nets were general logic, clock nets and the recombine
SRAMs' own pins. Those SRAMs faced east, but 32 to 35 of the 54 nets on each had their
other pins west of the column and only 6 to 9 east of it. The tag SRAMs had 30 to 31
nets east.

Fix
---

* 008a: the column stands 8.64 um below the core's top edge instead of 4.32 um. This
  cleared the space above the column.
* 008b: the recombine SRAMs face west (R0), toward the texel select and the line buffer.
  The markers along the column after the first global route fell from 19 to 7.
* 008c: the small SRAMs stand 1.152 um (24 M4 tracks) apart, which gives two M2 and M4
  passages across the column above the east data SRAM, and the target placement density
  is 45% instead of 55%. No marker is left near the column.

The attempts read the pins from a file written from the run 007 DEF, because
``place_pins`` followed the moved SRAMs and moved 444 of the 497 pins in a first build
of 008a. All 499 pins of 008c were where run 007 put them, and ``make
check-floorplan-bank`` passed on 008c (1,034 targets).

===============================  ===========  ===========  ===========  ===========
Figure                           007          008a         008b         008c
===============================  ===========  ===========  ===========  ===========
Column top below the core (um)   4.32         8.64         8.64         8.64
Recombine SRAMs face             east         east         west         west
Space between small SRAMs (um)   0.192        0.192        0.192        1.152
Target density                   0.55         0.55         0.55         0.45
Edges over, first route          70           31           15           17
Edges over, repaired route       40           23           10           5
... at the column or above it    38           10           6            0
Cells at global route            31,288       30,648       30,440       31,362
Cell area (um2)                  4,997.7      4,922.8      4,905.9      4,982.5
Utilization                      58.6%        58.2%        58.1%        58.5%
Global route wire (um)           344,208      336,714      335,552      358,393
Setup, slow (ps) (1)             +20.6        +19.0        +13.6        +5.8
Hold, fast (ps) (1)              +5.0         +6.4         +6.4         +7.1
===============================  ===========  ===========  ===========  ===========

(1) Estimated on the repaired global routes, before detailed routing. Run 007 signed
off at +32.5 ps of setup (SS) and +4.8 ps of hold (FF).

The first global route's overflow edges after each of its passes:

=====  ====================================================================
Run    Edges over the adjusted capacity, pass by pass
=====  ====================================================================
007    10,472, 1,441, 746, 341, 197, 144, 115, 87, 70
008a   9,376, 1,130, 533, 217, 123, 66, 39, 31
008b   8,873, 675, 351, 187, 67, 41, 20, 15
008c   9,143, 1,336, 947, 254, 184, 42, 17
=====  ====================================================================

What is open
------------

008c still ends its repaired global route with 5 edges, each one track over, and stops
before detailed routing. One vertical edge in the east data channel (x 87.2, y 59.9)
and two horizontal M6 edges over the middle pair of data SRAMs (x 74.7 to 75.8, y 58.1)
carry the line buffer's wires. The line buffer sits in the east channel and reaches the
write data pins of the west pair only over the middle pair, where M6 is the one
horizontal layer. Two vertical edges in the west data channel (x 29 and 37, y 61 to 64)
carry the muxes of the tags' pending and valid vectors, which the lower density spread
into that channel. These need a fix of their own.

The lower density of 008c cost wire (+7% against 008b) and about 8 ps of setup in the
estimate, and its share in the cleared column cannot be told apart from the passages',
since both came in one build. 6,581 of run 007's 31,288 cells are
hold buffers, most of them on scan inputs, and they add to every crowded area.

Not checked: detailed routing, timing after extraction and sign-off of any 008 build.
