Run 011: the top's global route overflow at the north-east channel
===================================================================

The top layouts of run 009 were read for their global route reports
(``congestion.rpt`` after the first global route and ``congestion_repaired.rpt`` after
repair) and their routed DEFs. Run 007's last global route left 1,429 gcell edges over
the capacity that the router's 25% reserve leaves, 45 of them short of real tracks, and
detailed routing cleared them all.

Cause
-----

Binned by 40 um, the edges left after repair in 009e lay in three places::

  x 360-440, y 240-280   north-east channel mouth    1,034
  x 240-320, y 200-280   hub under the north bank       71
  x 360-440, y 120-160   south-east channel mouth      126

and in 009d also 117 at the die's north-east corner, where the pin placer had put all
232 scan inputs.

The channel between ``u_bank5`` and ``u_bank4`` is 11.9 um high. Both banks face it with
their north edge, ``u_bank5`` mirrored and ``u_bank4`` turned, so the 242 fill and lookup
pins of each stand over the same 45 um next to the hub's north-east corner. Every wire
to those pins leaves the channel westward into the hub. In 009e's routed layout, 510
horizontal wires cross the channel at x = 380 um (M2 210, M4 170, M6 130), against 245
at the south-west channel, whose banks bring their buses from the hub's west side. The
channel offers 330 M2, 248 M4 and 186 M6 tracks, less the rails and straps, so the
wires take about 70% of its tracks, more than the router's reserve leaves. Traced to
their ends, they are 128 fill data bits shared by both banks, about 130 lookup bits, 164 scan
wires of the banks' chains to the east edge and repeater chains on those nets.

Attempts
--------

================================================  =========  =========  =============
Attempt                                           Edges      Short of   Edges after
                                                  first GR   tracks     repair
================================================  =========  =========  =============
007 (base)                                        -          45         1,429
009e: bank scan ports by channel, two groups      3,211      61         1,203
009g: bank scan ports in four groups              3,520      381        1,311
009h: 009e with a soft placement blockage over    3,262      3          1,404
the bus stretch of the four column channels
009i: 009e with the grid of run 010               3,040      4          1,218
================================================  =========  =========  =============

* The scan port groups cleared the die corner (117 edges to none) but left the channel
  as it was (1,034 edges in 009e, 1,022 in 009g). The four groups sent the north banks'
  scan wires through the hub under the north bank instead, and raised the edges short
  of real tracks to 381.
* The blockage kept cells out of the channel between the bus pins and the hub. It left
  the channel's count unchanged (1,051) and cost setup: the lookup flops moved away from
  their pins, and the layout tool's worst slack fell to +4.8 ps. It is withdrawn.

The channel's load is set by the floorplan: two banks' bus pins facing each other at a
hub corner, which the outline, the pin sides and the bank orientations fix. The
overflow stays open. Detailed routing of every layout in run 009 that reached it ended
with no violation.

Not tried: a smaller reserve in the channels, which would only change the count.
