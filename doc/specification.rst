========================
Syros-TL1 specification
========================

Syros-TL1 is the texture L1 cache of one streaming multiprocessor. The texture address
unit hands it one quad per cycle, that is 16 texel requests and a 12-bit filter tag. We
split the quad by cache line into per-bank lookups, serve hits from eight
address-interleaved banks straight to the filter's staging ports, and replay the texels
that missed once their line has come back from L2. A merge scoreboard follows the 16
texels of each of 64 quads in flight and tells the filter, in acceptance order, when a
quad is complete.

The block is hierarchical. One bank partition, ``tl1_bank``, is hardened once and placed
eight times (``u_bank0`` to ``u_bank7``). The top level, ``syros_tl1``, holds the hub:
intake and slot allocation, the split, the scoreboard, the miss arbiter, fill collection
and the register port. It is built in ASAP7 for 1.08 GHz and then taken to 1.12 GHz by
timing ECO on the routed databases. The ports and registers are specified in
*Syros-TL1 interface*, and the obligations of the blocks around us are in
*Syros-TL1 integration notes*.


Addresses and data
==================

A texel is named by a 34-bit line address and a 4-bit offset. A line is a 4x4 tile of
RGBA8 texels (512 bits). Offset bits 3:2 give the row in the tile and bits 1:0 the column,
and the texel at offset ``o`` is ``line[32*o +: 32]``. Row ``r`` is
``line[128*r +: 128]``. The texel index (0 to 15) is a texel's position in its quad.

The line address is cut as follows:

============  ==========  ==============================================
Field         Bits        Use
============  ==========  ==============================================
bank          2:0         selects one of the eight banks
set           8:3         one of 64 sets in the bank
tag           33:9        25 bits, compared in the tag SRAMs
============  ==========  ==============================================

Inside a bank a line travels as ``line[33:3]`` (31 bits). There the set is bits 5:0 and
the tag bits 30:6.

Each bank is 4-way set associative with 64 sets and holds 256 lines (16 KiB). Its
storage is:

=====================  =====  ========================================  ==================
SRAM                   Count  Contents                                  Address
=====================  =====  ========================================  ==================
256x128 data           4      E0 row 0, O0 row 1, E1 row 2, O1 row 3    {set, way}
64x28 tag              4      one per way, tag word                     set
64x28 recombine        2      word A records 1 and 0, word B 3 and 2    slot
=====================  =====  ========================================  ==================

Because even and odd rows sit in different SRAMs, any 2x2 bilinear footprint inside a
tile is one access to one even and one odd SRAM.

The tag word is ``{valid[27], pending[26], tag[25:1], parity[0]}``. Parity is the XOR of
bits 27:1, which makes the XOR of all 28 bits 0. A fill writes ``{1, 0, tag, parity}``.
The valid and pending state of each way is also held in flops (two per way and set), and
the hit test and the victim choice use the flops. An allocation therefore writes no tag
SRAM.

A recombine record is 14 bits, ``{pending, texel index[3:0], offset[3:0], entry[4:0]}``
with pending in bit 13. The two words of a slot hold four records, one for each request
of the slot's missed lookup in this bank.

The macros have no bit mask, and a write replaces the whole word. A read returns the
stored word one cycle later. The macros' clock-to-output time is 218 ps, with 50 ps
setup and hold. Only a typical timing view exists for both macros, and the figures below
that involve an SRAM path are estimates.


Hit pipeline
============

We count cycles from quad acceptance. Cycle 0 is the cycle at whose closing clock edge
``quad_valid`` and ``quad_ready`` are both high. A hit of a quad without bank conflicts is
on its bank's staging port in cycle 7. The requirement allows 8 cycles, and we keep the
eighth as margin rather than spend it on a stage.

=====  ===========  ==============================================================
Cycle  Place        Work
=====  ===========  ==============================================================
0      hub          intake capture register (quad, slot from the ring tail, tag),
                    120 pairwise line compares and the flag ``multi``
1      hub          split engine forms one lookup per bank
2      hub          lookup register at the hub corner, loaded against credits
3      top wiring   transport to the partition, bank input register
4      bank         issue, tag SRAM read (all four ways)
5      bank         tag compare and miss-tracker match, data SRAM address
6      bank         data SRAM read, texel select, staging and report registers
7      ports        ``stage_*`` of the bank valid, report crosses to the hub
8      hub          report registered beside the scoreboard, scoreboard update
9      ports        ``stage_done_*`` valid
=====  ===========  ==============================================================

Two paths must keep one cycle each, because the 8-cycle bound leaves no room for
another stage: the split's fan-out to the eight banks (cycle 3) and the bank's tag compare
into the data SRAM address (cycle 5). All partition ports are registered inside the
partition, which makes each top-level path between the hub and a bank one flop-to-flop
cycle.

The delivery report is loaded in the same cycle as the staging register and registered
again beside the scoreboard. A quad cannot be reported complete before the last of its
texels is on the staging ports.


Split
=====

The split turns a quad into lookups. A lookup names one line, the slot, and up to four
requests (texel index and offset) that lie in one even and one odd row of that line. Each
bank receives at most one lookup per cycle. The number of cycles a quad spends in the
split, ``k``, is therefore the lookup count of its worst bank.

Grouping rule
-------------

The split engine holds the quad and a mask ``R`` of the texels not yet sent. In each
cycle it does the following for each bank, independently:

1. Take the lowest-numbered remaining texel ``t`` of the bank, and let ``L`` be its line.
2. The even row ``E`` is the row of ``t`` if that row is even. Otherwise it is the row of
   the lowest-numbered remaining texel of ``L`` with an even row, and if there is none the
   lookup has no even row. The odd row ``O`` is found the same way.
3. The lookup takes the (up to) four lowest-numbered remaining texels of ``L`` whose row
   is ``E`` or ``O``. They leave ``R``.

The quad leaves the engine when ``R`` is empty.

As an example, take a quad whose texels 4 to 8 fall in bank 5, with texels 4 to 7 in line
B at rows 0, 1, 2 and 3 and texel 8 in line C at row 1. In the first cycle ``t`` is 4,
``E`` is row 0 and ``O`` is row 1 (from texel 5), and the lookup carries texels 4 and 5.
The second cycle starts at texel 6 (row 2), finds row 3 from texel 7 and sends 6 and 7.
The third cycle sends texel 8 alone on line C. Bank 5 needs three lookups, and ``k`` is 3
for this quad even if the other banks need one each.

A quad has ``k`` = 1 (we call it conflict-free) when, in each bank, its texels lie in one
line, number at most four, and use at most one even and one odd row. This is the
full-rate condition. Two texel indices that ask for the same texel are two requests,
because the staging port carries one texel index per texel. A magnified quad whose 16
texels all fall in one 2x2 footprint therefore needs four lookups and runs at a quarter
of the rate.

The flag ``multi`` (``k`` > 1) is computed in cycle 0 straight from the intake ports.
The 120 pairwise compares of ``line[33:3]`` between texels of the same bank, together with
per-bank row and count tests, give it, and the 120-bit equality matrix is registered with
the quad for the engine's use in cycle 1.


Intake
======

Slots are taken from a ring in acceptance order and freed in the same order. The oldest
quad holds the ring head. After a texture reset the first quad gets slot 0
and each later quad the next slot modulo 64. The filter tag is kept per slot in 64 x 12
flops and returned with the quad's completion.

``quad_ready`` is a register output. The flop that drives it in cycle ``t + 1`` is loaded
at the end of cycle ``t`` and is set only if all of the following hold in ``t``:

========================  ==============================================================
Condition                 Meaning
========================  ==============================================================
out of reset              the banks have left reset (see Resets)
enable                    CONTROL.enable is 1
slot free                 fewer than 64 quads in flight, counting a quad accepted in ``t``
                          and still counting the slot freed in ``t``
engine not busy           the engine will not still hold a quad at the end of ``t + 1``
no hold                   no bank raises ``hold_intake``
no bubble                 no bubble is due (see Free cycles and bubbles)
credits                   each bank holds at least three lookup credits
========================  ==============================================================

The engine-busy term uses ``multi`` for a quad accepted in ``t`` and, for a quad already
in the engine, whether its remaining texels fit in one more lookup per bank. A quad with
``k`` > 1 therefore holds intake in cycles 1 to ``k`` - 1 after its acceptance and in no
others, and a conflict-free quad cannot queue behind one.

Each bank starts with 8 lookup credits, which is the capacity of its input register and
FIFO. The hub spends one for each lookup it loads into the lookup register and gets one
back with each ``lk_credit`` pulse, which is registered beside the hub. A credit is away
for four cycles (spent at the end of cycle 2, returned at the end of cycle 6). A bank
running at full rate thus shows four credits, and the test for three does not throttle it.
The three cover the quads accepted in ``t`` and ``t + 1``, which have not spent their
credits when the decision is made. If a bank lacks a credit in cycle 2, the engine stalls.
This can only happen for quads with ``k`` > 1, and their intake hold lasts longer.


Bank pipeline
=============

A lookup enters the bank's input register at the end of cycle 3. A FIFO behind it holds
the lookups that cannot be issued at once, and input register and FIFO together hold 8.

Issue (cycle 4)
    One operation is issued per cycle, in this priority order: a lookup (the input
    register if the FIFO is empty, else the FIFO head), a fill write, a replay, a parked
    lookup's re-entry. A lookup reads all four tag SRAMs at its set. A fill write writes
    the victim way's tag SRAM and updates that way's valid and pending flops at the end of
    the cycle. ``lk_credit`` pulses once for each lookup that leaves the input register or
    FIFO.

Compare (cycle 5)
    A way hits when its valid flop is set, its pending flop is clear, its tag word passes
    parity and its tag is equal. The line is also matched against all busy miss entries.
    For a hit we address one even and one odd data SRAM. A missed lookup joins, allocates
    or parks (see Misses, fills and replays). A fill write writes all four data SRAMs in
    this cycle, and a replay reads its slot's two recombine words.

Staging (cycle 6)
    For a hit, the two SRAM rows come out and each lane selects its texel by offset. For a
    replay, the texels come from the line buffer and the lanes are the slot's pending
    records, and the slot's in-use flop clears. The staging register and the report
    register (slot and a 16-bit mask of the texel indices delivered) are loaded together.

The bank raises ``ev_hit`` or ``ev_miss`` at the compare stage for each lookup that
completes there, and ``ev_parity`` when a way whose valid flop is set fails parity. Such a
way reads as invalid, for the hit test and for the victim choice of that lookup, and the
line is fetched again. A register field names one bank and arms a parity flip of bit 0 of
that bank's next tag write. This lets tests reach the path.

The victim is chosen among the ways of the set that are not pending, an invalid way
first (the lowest) and otherwise by tree pseudo-LRU (3 bits per set, in flops). The
tree's root chooses between ways 0 and 1 and ways 2 and 3, and every hit and every
allocation turns each node on its path away from the way it used. At each node the
tree's choice is taken unless every way on that side is pending, in which case the other
side is taken. For example, after four
misses fill an empty set in ways 0 to 3, a fifth line replaces the line of way 0.


Misses, fills and replays
=========================

Each bank has ``MISS_ENTRIES`` miss entries (16 planned, 8 to 32 accepted, set to 20 after
synthesis, see Cell counts). An entry holds the line, the victim way, a state and a 64-bit
vector of waiting slots.

==========  ============================================  ===============================
State       Meaning                                       Next
==========  ============================================  ===============================
free        unused                                        request, when allocated
request     request waits for a bank request credit       wait, when ``mreq_valid`` sent
wait        request sent, line not yet here               filled, after the fourth row
filled      line in the line buffer, fill write due       replay, after the fill write
replay      waiting slots being replayed                  free (see release rule)
==========  ============================================  ===============================

**Missed lookups.** At compare a missed lookup is handled in this order. If its line
matches a busy entry that still takes joins, it joins that entry and sends no request.
Otherwise, if a free entry and a victim way that is not pending both exist, it allocates:
the entry takes the line and the way, the victim's valid flop is cleared and its pending
flop set, and the entry sends its request. Otherwise it parks. A lookup that joins or
allocates while its slot's records in this bank are free writes both recombine words of
its slot in the same cycle, all four records at once, sets the slot's in-use flop and
sets its slot's bit in the entry's waiting vector. Only the first missed lookup of a slot
in a bank can do this. A further missed lookup of that slot in that bank still joins or
allocates, so its request leaves at once, but it writes no records, sets no waiting bit
and parks until the records are free again (see Parked lookups).

The entry's state and the flops change at the end of the compare cycle. The next lookup
to the same line, one cycle behind, already sees the pending way and the busy entry, and
joins. The victim way's data SRAM rows stay untouched until the fill, and a hit that
passed compare before the allocation still reads the old line.

**Requests.** An entry in the request state raises ``mreq_valid`` when the bank holds one
of its two request credits. The top keeps a two-deep queue per bank, picks one bank per
cycle round-robin, and sends ``{entry, line}`` to L2 while it holds an L2 request credit
(8 at reset). It returns the bank's credit with ``mreq_credit`` as the request leaves.
L2 answers with the id ``{bank, entry}``.

**Fills.** The top keeps two line buffers and gives L2 one fill credit per free buffer. A
credit covers both beats of a line. The first beat to arrive for an id takes a free buffer
and the second joins it. Beats of two lines may therefore interleave, and the two beats of
one line can come in either order. A complete line is sent to its bank as rows 0 to 3 on
four consecutive cycles over a fill bus that all banks share, with a valid per bank, as
soon as that bank holds its one fill credit. A busy bank does not block another bank's
line. The buffer is then free and ``l2_fill_credit`` pulses.

The bank collects the four rows in its one 512-bit line buffer, and the entry becomes
filled. Only one entry per bank can be in the filled or replay state, since there is only
one line buffer.

**Fill write.** The fill follows a free cycle down the pipeline. When the free cycle
passes issue, the victim way's tag word is written as valid and not pending, with the
flops updated at the end of that cycle. One cycle later, at compare, all four data SRAMs
are written from the line buffer. A lookup issued before the fill write misses on the
pending way and joins the entry. A lookup issued after it hits, and its data SRAM read
comes one cycle after the data write.

**Replay.** Each waiting slot of the entry then takes one free cycle, lowest slot number
first. Its records are read
at compare, and in the next cycle the texels come from the line buffer into the staging
register, with the report. The slot's in-use flop clears.

**Release.** The last lookup that could join the entry is the one at compare in the cycle
of the fill write. Once it has left compare and all waiting slots have replayed, the entry
and the line buffer are freed and ``fill_credit`` pulses to the top.


Parked lookups
==============

A missed lookup parks when it finds its slot's records in use, no free entry, or no
victim way that is not pending. A lookup that parks only because its slot's records are
in use first does what any other miss does: it joins the entry that holds its line, or
allocates a free entry and a victim way, and that entry sends its request as usual. It
writes no records and sets no bit in the entry's waiting vector, because only the lookup
that owns the records is replayed. An entry can therefore have no waiting slot, and such
an entry is released in the cycle after its fill write has passed compare. A lookup that
parks for want of an entry or a victim way sends nothing.

Each bank has a parking queue of 32 places outside the pipeline. A parked lookup
re-enters through the issue stage in a free cycle, after fills and replays, and goes
through tag compare again. Usually its own request has filled the line by then, and it
hits. If the line is still on its way it joins the entry, now with its records, and if
the line was evicted meanwhile it allocates again. A lookup whose slot's records are
still taken parks once more. Parked lookups re-enter in queue order from the head, and
only a ready head re-enters. Each time an entry is released, a fill write issues or a
replay frees its slot's records (the cycle after its compare), every parked lookup
becomes ready. A re-entering lookup gives up its place, and if it parks again it takes a
new one at the tail, not ready unless it parks in such a cycle. The bank raises ``bubble_req`` while the head of the parking queue is
ready. Each lookup is counted
once, as a miss when it first allocates or joins, and otherwise as a hit or miss when it
completes.

For example, a quad that reads all 16 texels of one missing line needs four lookups in
one bank. The first allocates an entry and takes the records, and the other three match
that entry and park. One request goes to L2, intake stays open, and the three parked
lookups hit after the fill and the first lookup's replay. A quad with 16 missing lines
in one bank allocates 16 entries on 16 consecutive compare cycles, and its requests
leave as fast as the bank's two request credits come back through the miss arbiter
(two in about five cycles).

The bank raises ``hold_intake`` only when the free places of the queue could no longer
hold every lookup that can still reach compare after the hold takes effect. The hold
flop is loaded at the end of cycle t, the hub registers it at the end of t + 1, and
``quad_ready`` is low from t + 3, so quads are still accepted in t, t + 1 and t + 2. The
lookups that can still arrive are the one issued in t, the three on their way from the
hub (sent in t - 2, t - 1 and t), one sent in each of t + 1 and t + 2, and the 16 of a
quad accepted in t + 2 with 16 lines in this bank. That makes 22, and one more place
covers a lookup that parks in the cycle after the last decision to keep intake open. The
bank therefore holds intake when fewer than 23 places will be free at the end of the
cycle, that is when more than 9 of the 32 will be taken. The bank still stops taking
lookups from its input when the queue could not hold both the lookup at compare and the
one it would issue, which never happens while the hub keeps the timing above.

Where the hit bound does not hold
---------------------------------

Under this hold the input never stops, so every hit of a conflict-free quad reaches
staging by cycle 8, whether or not lookups are parked in its banks. The figure of 22
rests on two facts of the hub: the hold reaches the ready flop through exactly one
register beside the hub, and a quad sends at most 16 lookups to one bank. Each cycle
added to the hold path adds one lookup to that figure. If the input did stop, a lookup
waiting in the input register or FIFO, and those queued behind it, would reach staging
late.

The following are outside the bound by definition:

* the lookups of a quad with ``k`` > 1 after its first in a bank (lookup ``j``, counted
  from 0, reaches staging in cycle 7 + ``j`` at the earliest, later if the engine stalls
  for credits),
* texels that miss, which arrive with the replay,
* a parked lookup that hits when it re-enters, including one that parked for its slot's
  records after sending its own request.

The testbench asserts the bound on all other hits.


Free cycles and bubbles
=======================

Lookups have priority over fills, replays and re-entries in each bank. Hit latency
therefore does not depend on fills and replays. A bank finds its free cycles from its
pipeline valid bits, as any cycle in which its input register and FIFO hold no lookup. It
does not assume when one will come.

A bank with a fill write, a replay or a re-entry waiting raises ``bubble_req``. The hub
registers it and answers with one cycle of ``quad_ready`` low, but only after a cycle in
which ``quad_ready`` was high. Bubbles thus take at most one intake cycle in two. Four
cycles later the missing quad leaves a free cycle in all banks. The free cycle can still
be taken by the extra lookup of a multi-lookup quad or by a backlog in the FIFO, and the
bank keeps requesting until its work is done. A quad with no texel in a bank also leaves
that bank a free cycle, and banks use those without asking.

The request stays high until the bank has used its free cycle, and the hub goes on giving
a bubble every other cycle until it sees the request fall. Those later free cycles serve
the bank's next waiting work, if there is any, and are lost otherwise. As an example, a
miss of bank 3 with one waiting slot, at the head of a full-rate stream of hits in every
bank, costs the intake five cycles: the first bubble serves the fill write, the second the
replay, and three more are given before the request falls. In a stream of hits no bubble
is ever requested, and intake stays at one quad per cycle.


Merge scoreboard
================

The scoreboard has 64 slots of 16 pending bits. A slot's bits are set when its quad is
accepted. In one cycle the scoreboard takes the eight delivery reports registered beside
it, clears their bits, tests whether the head slot is then empty, and if so frees it,
advances the head and loads ``stage_done_*`` (valid, slot and filter tag). One slot is
freed per cycle at most, which matches the intake rate. A conflict-free quad whose texels
all hit completes in cycle 9.

A slot freed in the cycle before ``stage_done_valid`` can be given to a new quad that is
accepted one cycle after ``stage_done_valid``, and that quad's first staging writes come
seven cycles later. This is where the filter's 7-cycle read window comes from (see
*Syros-TL1 integration notes*, Filter staging).


Register port
=============

The register port is a four-phase request and acknowledge port on ``clk_csr`` (200 MHz,
asynchronous to ``clk_tex``). ``csr_req`` is registered in a ``clk_csr`` flop that the
register-port reset clears and is then synchronized into ``clk_tex`` by two flops. The
texture side acts on the level: a request with the acknowledge flop low performs the
access, captures the read data and sets the acknowledge flop, and a low request clears it.
The acknowledge is synchronized back by two ``clk_csr`` flops, and the read data is
captured into ``clk_csr`` flops as it rises. Address, data and read data are held stable
by the handshake itself.

The registers live on the texture side: control, hit count, miss count, occupancy and
parity errors. Banks send per-cycle hit, miss and parity events and their count of busy
entries, and the hub sums them. The register map is in *Syros-TL1 interface*, Registers.


Resets
======

Each clock domain has a reset synchronizer of two asynchronously cleared flops. These are
the only asynchronous-reset cells of the block, because the kit's scan flop has no reset
pin. They stay off the scan chains, and ``scan_mode`` selects the raw reset in their
place. All other flops reset synchronously from the synchronizer's output, and the clock
must therefore run during reset. Clock-gate enables are ORed with the domain's reset to
let gated flops see the reset too. The minimum reset lengths are given in
*Syros-TL1 integration notes*, Clocks and resets.

The transfer outputs ``quad_ready``, ``stage_valid``, ``stage_done_valid``,
``l2_req_valid`` and ``l2_fill_credit`` are ANDed with the texture domain's synchronizer
output, and ``csr_ack`` with the register-port domain's. They fall as soon as the reset is asserted, and no port accepts a
transfer while the logic behind it is in reset. The hub's reset reaches each bank through
two top register stages and then the bank's input register, and a bank enters and leaves
reset three cycles after the hub. Intake opens only after a release counter shows
that the banks are out of reset, at least four cycles after the hub.

**Texture reset alone** (``rst_tex_n``). The hub, the banks and all texture-side
registers return to their reset values. All quads in flight and all outstanding misses are
dropped, the line buffers are emptied, and credits return to their reset values (8 L2
request credits, 8 lookup credits, 2 request credits and 1 fill credit per bank). The
block ignores ``l2_fill_valid`` in reset, and the L2 end of both links is reset with the
same reset (see *Syros-TL1 integration notes*, L2 links). After the reset the block sends
L2 two fill credits. Toward the register port, a texture-side "alive" flag is cleared and
reaches ``clk_csr`` through a two-flop synchronizer, which takes ``csr_ack`` low. The
register-port flops themselves are not reset. A register access still requested when the
texture reset ends is then performed and acknowledged, and a write acknowledged before
the reset is undone by it, like any other texture-side register.

**Register-port reset alone** (``rst_csr_n``). The request flop, the synchronizers of
acknowledge and alive flag, the acknowledge and the read data on the ``clk_csr`` side are
cleared, and ``csr_ack`` falls at once. The texture side sees the request fall and clears
its acknowledge flop. An access in progress is dropped. A write may or may not have taken
effect, depending on whether the texture side had performed it, and the master repeats
it. Texture traffic and register contents are not affected.


Floorplan
=========

The eight partitions stand around a central hub in a 3x3 grid. This is the only
arrangement we found that meets the 1.4:1 top, the 54% starting utilization of the
partition and channels of at most 12 um, and still leaves the keep-out in top-level space.

Partition
---------

The partition's macros take 6,145 um2:

===========================  =====  ====================  ==========
Macro                        Count  Size (um)             Area (um2)
===========================  =====  ====================  ==========
fakeram_256x128 (data)       4      16.72 x 84.0          5,618
fakeram7_64x28 (tag, rec.)   6      14.63 x 6.0           527
===========================  =====  ====================  ==========

The planned 22,000 cells come to about 2,700 um2 (0.12 um2 per cell on average).
Utilization counts the cells of the netlist that enters placement (scan flops included),
taps and macros over the core area. At 54% we need (2,700 + 6,145) / 0.54 = 16,400 um2.
That gives a core of about 155 x 106 um (1.46:1, within 2:1). The outline follows from
the first synthesis. At twice the cell count, for example, the core would grow to about
21,400 um2 (about 177 x 121 um).

Inside the partition the four data SRAMs stand in two facing pairs, one in MY and one in
R0, with a logic channel between the two SRAMs of each pair. The pin edge of each SRAM
then faces logic. Their address pins are at the top of the pin edge, near the tag compare,
and their read data at the bottom, near the staging select and the south edge. The 84 um
SRAMs leave a 22 um band in the 106 um core, where the tag and recombine SRAMs sit near
the control corner. The four data SRAMs use 67 um of the 155 um width.

All control pins (lookup, credits, report, miss request, fill, events, clock, reset and
scan) sit at the north-east corner in R0, along the east part of the north edge and the
north part of the east edge. Staging pins sit on the south edge in R0.

Top
---

The top die is 3 x 155 + 2 x 12 + 2 x 10 = 509 um wide and 3 x 106 + 2 x 12 + 2 x 10 =
362 um high (1.41:1), with 12 um channels and 10 um edge margins. The hub takes the
center slot, 155 x 106 um from (177, 128) to (332, 234). The top's 17,000 to 27,000 cells
(see Cell counts) take about 2,100 to 3,300 um2, 13% to 20% of that slot, which leaves
room for the repeaters of the staging wires.

The 20 x 20 um keep-out for the process monitor and thermal sensor is centered at 40% of
the width and 35% of the height, at (203.6, 126.7), and spans x 193.6 to 213.6 and y 116.7
to 136.7. It cuts an 8.7 um notch into the hub's south edge, 16.6 um east of the hub's
south-west corner, where the scoreboard would otherwise go, and the scoreboard is placed
beside it. The south partition ``u_bank7`` ends at y 116 and clears the keep-out by
0.7 um. In general the clearance is 0.05 h - 4.6 um for a partition h um tall, which is
positive for any partition taller than 92 um. No cell of the block is placed in the
keep-out.

The orientations bring the control corners of two partitions to each corner of the hub,
so the clock tree and the hub's wiring are symmetric:

===========  ===========  ===========  ======================  =================
Slot         Instance     Orientation  Control corner at hub   Staging pins face
===========  ===========  ===========  ======================  =================
south-west   ``u_bank0``  R0           south-west              south
west         ``u_bank1``  MX           south-west              north
north-west   ``u_bank2``  MX           north-west              north
north        ``u_bank3``  R180         north-west              north
north-east   ``u_bank4``  R180         north-east              north
east         ``u_bank5``  MY           north-east              south
south-east   ``u_bank6``  MY           south-east              south
south        ``u_bank7``  R0           south-east              south
===========  ===========  ===========  ======================  =================

The staging wires of ``u_bank1`` to ``u_bank4`` first cross their partition. They run
south on M7 over the partitions below, with repeaters in the channels and the hub, and are
about 350 um long for the north row.

The top's pins are placed by edge:

======  =======================================================  =====
Edge    Ports                                                    Pins
======  =======================================================  =====
north   ``quad_*``, over the north partition                     622
south   ``stage_*``, below each bank's column                    1,259
west    ``l2_*``, at the two west channels                       310
east    ``csr_*``, ``clk_*``, ``rst_*``, ``scan_*``              540
======  =======================================================  =====

The intake pins run down on M7 to the intake register in the hub's north part. Over the
north partition the top needs 622 intake and 155 staging wires on M7, 777 of the 2,421
tracks (32%) that the 155 um width offers at a 64 nm pitch. The L2 pins enter at the two
west channels, about 155 signals each, toward the miss arbiter and fill buffers on the
hub's west side. A 12 um channel offers 250 M4 and 187 M6 tracks.

Top routing uses M1 to M7 for signals (M7 vertical over the partitions) and M8 and M9
for power. The partition routes on M1 to M6.


Clocking
========

``clk_tex`` enters on the east edge, runs to the center of the hub and is distributed as a
balanced tree to the four hub corners, where the partitions' clock pins are, and to the
hub's registers. The top's tree is balanced against the clock latency that the
partition's timing view states. ``clk_csr`` reaches only the register block.

Clock gates sit behind a wrapper around the kit's integrated gating cell, with the test
enable on ``scan_en``. In the shift mode both clocks run at 10 ns (100 MHz) with
``scan_en`` at 1.

A gate sits at the root of the subtree that it feeds, so the tree clocks it about 200 ps
ahead of the mean arrival, while an input port's budget counts from the mean. A gate
whose enable comes from an input port therefore has the least time of any path into it.
The fill beat gate is enabled straight from ``l2_fill_valid``, the split's capture gate
from ``quad_valid``, and the scoreboard's slot gates from ``quad_valid`` through the slot
allocation. The layout gives every such gate with under 60 ps of slack after the tree
the SLVT cell, whose setup time is about 20 ps shorter than the RVT cell's, so that the
1.12 GHz ECO, which may not change a clock-tree cell, finds the rest on the data side.

The only crossings are those of the register port: the request into ``clk_tex``, and the
acknowledge and the alive flag into ``clk_csr``, each through a two-flop synchronizer.
Address, write data and read data cross as held buses, stable while the handshake signal
that qualifies them is up.


Power grid and IR drop
======================

The partition's grid runs from the M1 rails to M6 straps, with M5 straps over the SRAMs'
M4 supply pins. Its supply pins are its M6 straps, 43 for each rail, 0.288 um wide and
2.7 um apart, across its whole width. In the hub and the channels the top has its own
rails and M5 and M6 straps. M7 straps run over the whole die and land on the partitions'
M6 pins, and M8 and M9 straps bring the supply down from the top's pins, which are its
M9 straps.

Because the drops of the two levels add, the 3% static IR limit per rail is shared as 1%
for the partition and 2% for the top. Sign-off computes static IR at the typical corner
(0.7 V), where this is 7 mV and 14 mV. It feeds each rail along the whole length of its
M9 pins and takes the kit's resistances: 0.38 ohm/sq on M6, 0.401 ohm/sq on M7 to M9,
and 8.2 ohm a cut on V6 and V7 and 6.3 ohm a cut on V8.

Load
----

In run 007 each bank drew 68.5 mW on the sign-off workload, 63.5 mW of it in its SRAMs,
and the whole block 563.5 mW. A bank thus takes 97.8 mA from each rail, and the hub's own
cells take only 15.8 mW. The analysis draws a hardened block's current at the middle of
each of its supply pin shapes, all tied to one node. A bank's 97.8 mA therefore leaves the
top's grid on the bank's centre line, and each M6 strap carries its share sideways from
the nearest M7 straps to its middle. The top's grid is designed for this case. A bank
that drew its current evenly along its straps would lose about 0.3 mV in them.

Where run 007 lost its drop
---------------------------

Run 007's grid had M8 and M9 straps every 21.6 um and read 2.78% on VDD (19.4 mV at
``u_bank3``) and 2.64% on VSS (18.5 mV at ``u_bank2``). Every bank read between 17.4 and
19.4 mV, so the miss was not confined to the north row. We split each bank's drop by
layer as the power lost in the grid over the bank divided by the bank's current. The
parts add up to the drop that sign-off reports within 2%:

========================  =====  =====  =====  =====  =====  =====  =====
Bank, rail and grid       M6     V6     M7     V7     M8     V8     Drop
========================  =====  =====  =====  =====  =====  =====  =====
``u_bank3`` VDD, run 007  11.7   0.2    2.9    0.2    4.5    0.2    19.4
``u_bank2`` VSS, run 007  11.5   0.2    3.2    0.2    3.4    0.2    18.5
``u_bank1`` VDD, new      8.3    0.3    0.4    0.1    0.1    0.1    9.3
``u_bank2`` VSS, new      7.9    0.3    0.4    0.1    0.1    0.1    9.0
========================  =====  =====  =====  =====  =====  =====  =====

All figures are in mV. The rows marked new are the sign-off IR check of the first layout
built with the grid below (run 010).

Most of run 007's drop lay in the banks' own M6 straps. The M7 pairs stand 10.8 um apart,
so a centre line lies 3 to 8 um from the nearest strap of a rail on either side, and the
M7 straps sagged between M8 rows 21.6 um apart, so the M6 straps near an M8 row took a
larger share of the load. ``u_bank3`` and ``u_bank7`` were worst on VDD because no M9
strap came within 8.7 um of their centre line, and their M8 rows carried up to 6.4 mA
sideways. The intake wires over ``u_bank3`` draw no current of their own. What the intake
corridor fixes is where the M7 straps stand.

Design
------

The M7 straps keep their pattern of 0.544 um straps, the widest that the kit allows on M7,
in pairs every 10.8 um, where the floorplan placed the intake pins between them. The
intake wires over ``u_bank3`` and the staging wires of every column run on the M7 tracks
between these straps, and every bank's centre line lies inside a staging corridor. An
added M7 strap would stand at least 7.7 um from a centre line and would help little. The
M6 share is then set by the existing straps, and the layers above are made dense enough to
add little to it:

* M8 straps 1.6 um wide every 5.4 um, 1.0 um apart (the wide-metal spacing), so that no
  point of an M7 strap is more than 2.7 um from an M8 row.
* M9 straps 1.6 um wide in pairs 1.0 um apart, centred over the M7 pairs at the M7 pitch.
  Each M7 strap is then fed at every M8 row from a via stack whose M8 part is 0.87 um
  long.
* Full via arrays at every crossing: 4 x 7 cuts on V6 and 21 x 7 on V7 at a 0.078 um
  cut pitch, and 14 x 14 on V8 at 0.114 um. The default arrays on V6 and V8 break the
  via spacing rules.

The estimates below are for one bank, with I = 97.8 mA, n = 43 M6 straps and a and b the
distances from the centre line to the nearest M7 strap of the rail on either side. The
worst case is VDD in the west column, with a = 5.8 um and b = 5.0 um. The M6 share is
I r6 ab / (n (a + b)) with r6 = 1.32 ohm/um. The M7 share takes half the bank's current
spread evenly over its 116.6 um height in each of the two nearest straps, with
r7 = 0.737 ohm/um and a run of up to half the M8 pitch. It is an upper bound, since the
tied load moves current toward the M8 rows. Each V6 array carries I / 2n. In each of the
two straps the 21 M8 rows over a bank share I / 2, which gives 2.3 mA through each V7
array, each M8 via stack (r8 = 0.25 ohm/um) and each V8 array.

======  ====================  ===========  =============  ==========
Layer   Straps or cuts        Budget (mV)  Estimate (mV)  Read (mV)
======  ====================  ===========  =============  ==========
M6      bank's own straps     9.0          8.1            8.3
V6      4 x 7                 0.5          0.3            0.3
M7      0.544 um, 10.8 um     2.0          1.1            0.4
V7      21 x 7                0.5          0.1            0.1
M8      1.6 um, 5.4 um        1.5          0.5            0.1
V8      14 x 14               0.5          0.1            0.1
total                         14.0 (2%)    10.2 (1.46%)   9.3 (1.33%)
======  ====================  ===========  =============  ==========

The read column is ``u_bank1`` on VDD, the worst point of the first layout with this grid
(run 010).
The same layout read 1.28% on VSS (9.0 mV at ``u_bank2``), and the top's own cells saw at
most 2.9 mV. The grid stage stops if an M7 strap covers an intake pin or if a strap off
the regular M7 pattern stands in a staging corridor. It also prints, for each bank, the
distance from the centre line to the nearest M7 and M9 straps of each rail.


Scan
====

The design is full scan, with chains of at most 300 flops stitched after placement. The
top has ``TOP_SCAN_CHAINS`` = 24 chain ports and each bank ``SCAN_CHAINS`` = 26, with one
top-level port per bank chain, 232 chain ports in all. At 300 flops a chain, 24 chains
hold 7,200 flops against about 7,000 in the top, and 26 chains hold 7,800 against about
6,900 in a bank with 20 miss entries and its parking queue. The reset synchronizer flops
are off the chains.


Budgets
=======

======================  =================================================================
Item                    Budget
======================  =================================================================
``clk_tex`` period      925.9 ps base (1.08 GHz), 892.9 ps final (1.12 GHz)
``clk_csr`` period      5 ns (200 MHz), asynchronous to ``clk_tex``
shift mode              10 ns on both clocks
corners                 setup at SS 0.63 V 100 C, hold also at FF 0.77 V 0 C, 5% OCV
uncertainty             setup 3% of the period (27.8 ps base, 26.8 ps final), hold 8 ps
Vt                      LVT main, SLVT at most 28% of cells, kept under 10% in the base
ECO round               at most 4% of a level's instances, no move over 10 um,
                        one bank ECO for all eight placements
======================  =================================================================

Port delays are stated at the final clock and count from the mean clock arrival at the
port registers, as sign-off measures them. The tree's insertion delay is not spent from
them, and port registers stay within sign-off's skew window around that mean.

===============================  ======  ================  ================
Ports                            Delay   Left at 892.9 ps  Left at 925.9 ps
===============================  ======  ================  ================
``quad_*`` in, ``quad_ready``    360 ps  506 ps            538 ps
``stage_*`` out                  360 ps  506 ps            538 ps
``l2_*`` in and out              490 ps  376 ps            408 ps
``csr_*`` in and out             2.5 ns  2.35 ns           2.35 ns
===============================  ======  ================  ================

The time left is the period less the port delay and the setup uncertainty, before the
register's setup or clock-to-output time. The paths that use it most are these:

* The intake compare runs from the ports through the 120 line comparators to ``multi``
  and the ``quad_ready`` flop within 506 ps.
* The staging outputs cross up to 350 um of M7 with repeaters within 506 ps.
* The tag compare path has 866 ps: the SRAM's 218 ps (240 ps with the 10% derate on a
  typical-only view), parity, compare and way select, and the data SRAM's 50 ps setup.
  *Syros-TL1 design review* estimates about 490 ps with OCV.
* The scoreboard path (eight reports, clear, head test, free) is estimated there at about
  510 ps.

All figures that rest on the SRAMs' typical-only view are estimates.


Cell counts
===========

The sizes above start from the estimates in the table below. The real counts come
from the first synthesis, which also settles ``MISS_ENTRIES``. This specification is then
corrected to them, and the design is neither padded nor cut to meet an estimate.

=============  ===========================================  ==================================
Level          Estimate                                     First synthesis (run 001)
=============  ===========================================  ==================================
``tl1_bank``   about 22,000 (``MISS_ENTRIES`` = 16)          17,572 at 16 entries, 21,839 at 20
``syros_tl1``  about 17,000, possibly nearer 27,000          34,464, banks as black boxes
whole block    about 193,000 placed cells and 80 SRAMs       209,416 before layout
=============  ===========================================  ==================================

At 16 entries the bank came out 4,400 cells under its estimate, and ``MISS_ENTRIES`` was
first set to 28 (21,869 cells). The parking queue then grew from 8 to 32 places (see
Parked lookups), which took the bank to 24,939 cells at 28 entries, so ``MISS_ENTRIES``
was set again, to 20 (21,839 cells and 6,928 registers), the value within the accepted
range that comes nearest 22,000 cells. The right-hand column gives the counts at the
values in force. The top came out
at about twice its estimate. Most of it is the split (the cycle-0 compare, the quad
held in the grouping engine and the eight lookup registers), the scoreboard and the two
fill line buffers, and the plan is corrected to about 34,500 cells rather than the
design being cut. Run 001 in the run records gives the figures.


Model checking
==============

The miss, fill and replay rules were model-checked in Murphi before the miss-path RTL
was written. ``make model`` runs both models (it needs the ``rumur`` package), and each
finishes within five minutes.

======================  ====================================================  ===========  ======
Model                   Size                                                  States       Time
======================  ====================================================  ===========  ======
``tl1_messages``        2 banks of 2 entries, 2 slots of 2 texels, 3 lines,   4,001,873    169 s
                        2 top line buffers, 2 request credits, one texture
                        reset at any point
``tl1_bank_pipeline``   1 set of 2 ways, 3 entries, 3 slots, 3 lines, input   4,241,242    173 s
                        of 2, parking queue of 2, up to 4 lookups
======================  ====================================================  ===========  ======

The message model checks that every texel arrives once with its own line's data, that
quads complete in age order, that no buffer or queue is overrun, that credits are kept,
and that every started quad completes. It sends one lookup per line of a quad, with no
row grouping and no bubbles, returns credits at once, and treats a quad's texels as
interchangeable. The pipeline model takes one clock edge per rule through the issue,
compare and staging stages. It checks one way per line, one open entry per line,
records against entries, data on hits and replays, and that every lookup is held in
exactly one place and can still be served. Its environment may send a lookup in any
cycle, so starvation under a saturating stream is left to the testbench. Neither model
covers parity, counters or the register port.

The models settled these rules, which the RTL follows:

* A lookup is tested for a hit first, then for a join, then for an allocation. A
  lookup whose slot's records are in use still joins or allocates, and then parks
  without records or a waiting bit. It parks without joining only if no entry or victim
  way is free.
* An entry takes joins in its request, wait and filled states and until its fill write
  has passed the compare stage, and no longer. Joining an entry that is already
  replaying loses the lookup. A lookup for that line after this point takes a new entry,
  so one bank can hold one line in two entries for a while (one replaying, one
  requesting), and L2 can see the same line requested twice.
* The bank takes a lookup from its input only if the parking queue's free places cover
  that lookup and any lookup in the compare stage.
* An entry and the line buffer are released only after the last replay has left the
  compare stage.
* A parked lookup re-enters from the head of the queue, only in an empty issue slot.
* A request id may be reused before L2 returns that request's credit, so L2 must count
  credits apart from ids (*Syros-TL1 integration notes*, L2 links).
* The L2 end must be out of reset when the first two fill credits are sent, so they are
  sent only when intake opens.

Each rule was checked for failure too. With one rule broken at a time (no fill credit
per bank, credits per half line, L2 keeping requests across a reset, records not
checked for use, the input-stop rule without the lookup being taken, an early release,
joins to a replaying entry) the model fails on the intended check.
