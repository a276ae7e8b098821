====================
Syros-TL1 interface
====================

This document gives the ports of ``syros_tl1`` and of its bank partition ``tl1_bank``,
the register map, the handshake of each link, and the outcome wherever two requests can
meet on one address or resource. Cycle numbers count from quad acceptance as in
*Syros-TL1 specification*, Hit pipeline. A pulse is one cycle high, and one cycle of a
pulse means one unit (one credit, one request). All ports except those of the register port
and of test are on ``clk_tex``.


Top-level ports
===============

Parameters
----------

======================  =====  ==========================================================
Parameter               Value  Meaning
======================  =====  ==========================================================
``L2_REQUEST_CREDITS``  8      request credits the block holds after reset
``TOP_SCAN_CHAINS``     24     scan chains of the top level
``BANK_SCAN_CHAINS``    26     scan chains per bank, equal to ``tl1_bank.SCAN_CHAINS``
======================  =====  ==========================================================

Ports
-----

In the packed buses below, ``i`` is the texel index (0 to 15), ``b`` the bank (0 to 7)
and ``j`` the lane (0 to 3).

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_tex``
     - in
     - 1
     -
     - texture clock, 1.08 GHz base, 1.12 GHz final
   * - ``rst_tex_n``
     - in
     - 1
     - async
     - texture reset, active low, asserted asynchronously
   * - ``clk_csr``
     - in
     - 1
     -
     - register-port clock, 200 MHz, asynchronous to ``clk_tex``
   * - ``rst_csr_n``
     - in
     - 1
     - async
     - register-port reset, active low, asserted asynchronously
   * - ``quad_valid``
     - in
     - 1
     - tex
     - a quad is offered
   * - ``quad_ready``
     - out
     - 1
     - tex
     - the block takes a quad at this edge (register output, low in reset)
   * - ``quad_line``
     - in
     - 544
     - tex
     - line address of texel ``i`` in ``quad_line[34*i +: 34]``
   * - ``quad_offset``
     - in
     - 64
     - tex
     - offset of texel ``i`` in ``quad_offset[4*i +: 4]``
   * - ``quad_tag``
     - in
     - 12
     - tex
     - filter tag, returned with the quad's completion
   * - ``stage_valid``
     - out
     - 8
     - tex
     - bit ``b``: bank ``b`` writes the staging buffer
   * - ``stage_slot``
     - out
     - 48
     - tex
     - slot of bank ``b``'s write in ``stage_slot[6*b +: 6]``
   * - ``stage_index``
     - out
     - 128
     - tex
     - texel index of bank ``b`` lane ``j`` in ``stage_index[16*b + 4*j +: 4]``
   * - ``stage_mask``
     - out
     - 32
     - tex
     - lane ``j`` of bank ``b`` carries a texel when ``stage_mask[4*b + j]`` is 1
   * - ``stage_texel``
     - out
     - 1024
     - tex
     - texel of bank ``b`` lane ``j`` in ``stage_texel[128*b + 32*j +: 32]``
   * - ``stage_done_valid``
     - out
     - 1
     - tex
     - pulse: a quad is complete, in acceptance order
   * - ``stage_done_slot``
     - out
     - 6
     - tex
     - slot of the completed quad
   * - ``stage_done_tag``
     - out
     - 12
     - tex
     - filter tag of the completed quad
   * - ``l2_req_valid``
     - out
     - 1
     - tex
     - pulse: one miss request, only while the block holds a request credit
   * - ``l2_req_id``
     - out
     - 6
     - tex
     - request id, the bank's miss entry (bits above the entry count are 0)
   * - ``l2_req_line``
     - out
     - 34
     - tex
     - line address, bank in bits 2:0
   * - ``l2_req_credit``
     - in
     - 1
     - tex
     - pulse: L2 returns one request credit
   * - ``l2_fill_valid``
     - in
     - 1
     - tex
     - one fill beat
   * - ``l2_fill_beat``
     - in
     - 1
     - tex
     - 0 carries ``line[255:0]`` (rows 0 and 1), 1 carries ``line[511:256]`` (rows 2 and 3)
   * - ``l2_fill_id``
     - in
     - 9
     - tex
     - ``{bank[2:0], request id[5:0]}`` of the request answered
   * - ``l2_fill_data``
     - in
     - 256
     - tex
     - beat data
   * - ``l2_fill_credit``
     - out
     - 1
     - tex
     - pulse: one line buffer is free (low in reset)
   * - ``csr_req``
     - in
     - 1
     - csr
     - four-phase request, held until ``csr_ack``
   * - ``csr_write``
     - in
     - 1
     - csr
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 3
     - csr
     - register word index
   * - ``csr_wdata``
     - in
     - 32
     - csr
     - write data (bits 31:7 are not used by any register)
   * - ``csr_ack``
     - out
     - 1
     - csr
     - acknowledge, from a ``clk_csr`` flop (low in either reset)
   * - ``csr_rdata``
     - out
     - 32
     - csr
     - read data, valid while ``csr_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, selects the raw resets in place of the synchronizers
   * - ``scan_in``
     - in
     - 232
     -
     - chain inputs: top chains 0 to 23, bank ``b`` chains at 24 + 26 ``b``
   * - ``scan_out``
     - out
     - 232
     -
     - chain outputs, same numbering (tied low in RTL, stitched in the layout)


Links
=====

Quad intake
-----------

A quad is transferred at each rising edge of ``clk_tex`` at which ``quad_valid`` and
``quad_ready`` are both high. ``quad_ready`` is a register output that does not depend on
``quad_valid``, and it can fall without a transfer (for a bubble, for example). The
block places no rule on ``quad_valid`` between transfers. Each quad takes the next slot of
the ring. After a texture reset the first quad gets slot 0, and each later one the next
slot modulo 64.

``quad_ready`` stays low while any of the conditions in *Syros-TL1 specification*, Intake,
fails. With conflict-free quads that all hit, it stays high, and the block takes one quad
per cycle.

Filter staging
--------------

The staging ports have no back-pressure. In any cycle each bank can write up to four
texels of one slot. Each texel index of a quad is written once, by the bank that holds
its line (bank = ``line[2:0]``), and the texel is ``line[32*o +: 32]`` for the
request's offset ``o``. The index and texel of a lane whose mask bit is 0 are undefined.

Hits of a conflict-free quad accepted in cycle 0 are written in cycle 7, and all hits of
such a quad are written by cycle 8, except in the cases listed in
*Syros-TL1 specification*, Where the hit bound does not hold. A texel that misses is
written when its line has returned and been replayed, and has no bound.

``stage_done_valid`` pulses once for each quad, in acceptance order, with the quad's slot
and ``quad_tag``. It comes at least two cycles after the last staging write of that quad,
in cycle 9 at the earliest. When ``stage_done_valid`` is high in cycle ``d``, the same
slot can receive staging writes of a new quad from cycle ``d + 8`` on.

L2 request link
---------------

The block keeps a request credit count that starts at ``L2_REQUEST_CREDITS`` (8) after a
texture reset. Each ``l2_req_valid`` pulse spends one credit and carries one request,
``{l2_req_id, l2_req_line}``, and at most one request is sent per cycle. Each
``l2_req_credit`` pulse returns one credit. L2 must not return more credits than it has
taken requests, and the count stays at 8 or below.

A response names the request by ``{l2_req_line[2:0], l2_req_id}``. An id is not reused
until its line has been returned and replayed, but it can be reused before L2 returns
that request's credit. One line can be requested twice in a row by one bank: when its
line is evicted while its entry is still replaying, a later miss takes a new entry and
requests the line again while the old entry finishes its replays.

L2 fill link
------------

L2 may start a line only while it holds a fill credit, and one credit covers both beats
of a line. After a texture reset L2 holds none, and the block sends two ``l2_fill_credit``
pulses, one per line buffer, once intake opens. Later pulses come one for each line that has been passed on
to its bank.

Each outstanding request is answered by one line of two beats, each beat one cycle with
``l2_fill_valid`` high. The beat bit says which half a beat carries. The two beats of one
line can come in either order, and beats of two lines may interleave. Lines can return in
any order. L2 must not send a beat for an id that has no outstanding request, or the same
beat twice. The block ignores ``l2_fill_valid`` while in reset.

Register port
-------------

The port is four-phase. The master raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
``csr_wdata`` stable, waits for ``csr_ack`` high, drops ``csr_req``, and waits for
``csr_ack`` low before the next access. ``csr_rdata`` is valid while ``csr_ack`` is high.
When neither domain is in reset, ``csr_ack`` rises within six ``clk_csr`` cycles of
``csr_req`` and falls within six ``clk_csr`` cycles of its fall. Reads have no side
effects.


Registers
=========

``csr_addr`` is a word index. Registers live on the texture side and are reset by the
texture reset only.

=======  ================  ======  ======================================================
Address  Name              Access  Contents
=======  ================  ======  ======================================================
0        CONTROL           RW      enables, counter clear, parity injection
1        HIT_COUNT         RO      lookups that hit
2        MISS_COUNT        RO      lookups that missed
3        OCCUPANCY         RO      quads in flight and busy miss entries
4        PARITY_ERRORS     RO      tag reads that failed parity
5 to 7   reserved          RO      read 0, writes ignored
=======  ================  ======  ======================================================

Writes to a read-only register are ignored. A write to CONTROL writes all fields at
once, and software that changes one field must write the others back.

CONTROL (address 0)
-------------------

======  ================  =======  =====  ==================================================
Bits    Field             Access   Reset  Description
======  ================  =======  =====  ==================================================
0       ``enable``        RW       1      0 holds ``quad_ready`` low, quads in flight finish
1       ``count_enable``  RW       1      0 stops HIT_COUNT, MISS_COUNT and PARITY_ERRORS
2       ``count_clear``   W1       0      writing 1 clears those three counters, reads 0
3       ``parity_arm``    W1       0      writing 1 arms the bank in bits 6:4 of the same
                                          write, reads 0
6:4     ``parity_bank``   RW       0      bank for parity injection
31:7    reserved          RO       0
======  ================  =======  =====  ==================================================

An armed bank flips bit 0 of its next tag write, which is the tag write of its next fill.
Arming a bank whose earlier arm is not yet used has no further effect.

Counters (addresses 1, 2 and 4)
-------------------------------

HIT_COUNT, MISS_COUNT and PARITY_ERRORS are 32-bit counters that reset to 0, wrap, and
add up the events of all eight banks (up to eight in one cycle).

* HIT_COUNT counts lookups that hit at the compare stage.
* MISS_COUNT counts lookups that missed and joined or allocated an entry. Each lookup is
  counted once. One that parks after joining or allocating (its slot's records were in
  use) counts as a miss then, and not again when it re-enters. One that parks without an
  entry counts when it re-enters and completes, as a hit or as a miss.
* PARITY_ERRORS counts tag reads of a way whose valid flop is set and whose word fails
  parity. The read that finds the bad word also clears the way's valid flop, so later
  lookups of the line miss and fetch it again, and the word is not counted a second
  time. The bank bench does not test a second read of a bad word.

Replays are not counted. Events reach the counters a few cycles after the compare stage,
so a read or a clear can fall on either side of an event that is in flight.

OCCUPANCY (address 3)
---------------------

=======  ===================  ==============================================================
Bits     Field                Description
=======  ===================  ==============================================================
6:0      ``quads``            quads accepted and not yet freed by the scoreboard, 0 to 64
15:7     reserved             0
24:16    ``busy_entries``     busy miss entries summed over the banks, 0 to 8 x MISS_ENTRIES
31:25    reserved             0
=======  ===================  ==============================================================


Bank partition ports
====================

``tl1_bank`` has the parameters ``MISS_ENTRIES`` (default 20, 8 to 32 accepted) and
``SCAN_CHAINS`` (default 26). The top instantiates it with no parameter override. All
inputs are registered at the port inside the partition, and all outputs come straight
from a register.

.. list-table::
   :header-rows: 1
   :widths: 20 6 12 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_tex``
     - in
     - 1
     - texture clock
   * - ``rst_tex_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset stages
   * - ``scan_en``
     - in
     - 1
     - clock-gate test enable and scan shift enable
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - chain outputs (tied low in RTL)
   * - ``lk_valid``
     - in
     - 1
     - a lookup, sent only with a lookup credit
   * - ``lk_slot``
     - in
     - 6
     - slot of the lookup
   * - ``lk_line``
     - in
     - 31
     - ``line[33:3]``
   * - ``lk_req_valid``
     - in
     - 4
     - lanes in use
   * - ``lk_req_index``
     - in
     - 16
     - texel index of lane ``j`` in ``[4*j +: 4]``
   * - ``lk_req_offset``
     - in
     - 16
     - offset of lane ``j`` in ``[4*j +: 4]``
   * - ``lk_credit``
     - out
     - 1
     - pulse per lookup that leaves the input register or FIFO into the pipeline
   * - ``hold_intake``
     - out
     - 1
     - level: the parking queue is nearly full (more than 9 of 32 places taken)
   * - ``bubble_req``
     - out
     - 1
     - level: a fill write, replay or re-entry waits for a free cycle
   * - ``stage_valid``
     - out
     - 1
     - staging write
   * - ``stage_slot``
     - out
     - 6
     - slot of the write
   * - ``stage_index``
     - out
     - 16
     - texel index of lane ``j`` in ``[4*j +: 4]``
   * - ``stage_mask``
     - out
     - 4
     - lanes that carry a texel
   * - ``stage_texel``
     - out
     - 128
     - texel of lane ``j`` in ``[32*j +: 32]``
   * - ``rpt_valid``
     - out
     - 1
     - delivery report, in the same cycle as the staging write
   * - ``rpt_slot``
     - out
     - 6
     - slot of the report
   * - ``rpt_mask``
     - out
     - 16
     - one bit per texel index delivered by this staging write
   * - ``mreq_valid``
     - out
     - 1
     - pulse: miss request, only while the bank holds a request credit
   * - ``mreq_entry``
     - out
     - 6
     - miss entry (bits above the entry count are 0)
   * - ``mreq_line``
     - out
     - 31
     - ``line[33:3]``
   * - ``mreq_credit``
     - in
     - 1
     - pulse: the top has forwarded one of this bank's requests
   * - ``fill_valid``
     - in
     - 1
     - one fill row
   * - ``fill_row``
     - in
     - 2
     - row number, 0 to 3 in order on four consecutive cycles
   * - ``fill_entry``
     - in
     - 6
     - miss entry the line belongs to
   * - ``fill_data``
     - in
     - 128
     - row data
   * - ``fill_credit``
     - out
     - 1
     - pulse: the line buffer is free again
   * - ``ev_hit``
     - out
     - 1
     - a lookup hit at compare
   * - ``ev_miss``
     - out
     - 1
     - a lookup missed and joined or allocated
   * - ``ev_parity``
     - out
     - 1
     - a valid way's tag word failed parity
   * - ``busy_entries``
     - out
     - 6
     - number of busy miss entries
   * - ``parity_arm``
     - in
     - 1
     - pulse: flip the parity of this bank's next tag write

Bank links
----------

**Lookup.** The hub holds 8 lookup credits per bank after reset, the capacity of the
bank's input register and FIFO. It sends a lookup only with a credit, and the bank returns
one with each ``lk_credit`` pulse. The lanes in use carry distinct texel indices of one
slot, at most four, in one even and one odd row of ``lk_line``.

**Hold and bubble.** ``hold_intake`` is high while more than 9 of the parking queue's
32 places are taken, and
``bubble_req`` while the bank has work waiting for a free cycle. Both are levels, and
the bank does not rely on when the hub answers them.

**Staging and report.** ``stage_*`` and ``rpt_*`` are loaded in the same cycle. The bits
set in ``rpt_mask`` are the texel indices of the lanes set in ``stage_mask``, and no
others.

**Miss request.** The bank holds 2 request credits after reset. Each ``mreq_valid`` pulse
spends one and each ``mreq_credit`` pulse returns one.

**Fill.** The top holds one fill credit per bank after reset. It sends a line only with
that credit, as four ``fill_valid`` cycles in a row with ``fill_row`` 0, 1, 2, 3 and the
same ``fill_entry``. The bank pulses ``fill_credit`` when its line buffer is free again.
``fill_row``, ``fill_entry`` and ``fill_data`` are shared by all banks and only
``fill_valid`` is per bank.

**Events.** ``ev_hit``, ``ev_miss`` and ``ev_parity`` are per-cycle events, and
``busy_entries`` is a level.

**Parity.** A ``parity_arm`` pulse in cycle ``c`` arms the bank from cycle ``c + 2`` for
one flipped tag write. If the bank is still armed then, the pulse has no effect.


Where requests meet
===================

The table gives, for each place where two requests can meet on one address or resource,
what happens or that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two lookups to one line
     - A line maps to one bank, and a bank takes one lookup per cycle. The two reach
       compare in different cycles. If both hit, both are served independently. If the
       first misses, it allocates an entry at the end of its compare cycle, and the second
       (even one cycle behind) finds the way pending and the entry busy, and joins it
       without a second request. If both belong to the same slot, the second finds the
       slot's records in use and parks instead (see below).
   * - Second missed lookup of a slot in one bank
     - It joins or allocates the entry of its line, so its request leaves at once, and
       parks without records. It re-enters after the slot's records have been freed by
       the slot's replay in that bank, and then normally hits. Nothing is lost, intake
       stays open, and the slot completes after both.
   * - Lookup racing a fill
     - A lookup issued before the fill's tag write misses on the pending way, joins the
       entry and is replayed from the line buffer. A lookup issued after it hits, and reads
       the data SRAMs one cycle after the fill wrote them. The two cannot be issued in one
       cycle, because the lookup has priority and the fill waits for a free cycle.
   * - Lookup racing an allocation of its line's way
     - A hit that passed compare before the allocation reads the old line, which stays in
       the data SRAMs until the fill. A lookup of the old line after it misses.
   * - Two banks reporting one slot in one cycle
     - The scoreboard clears both masks in that cycle. The masks of different banks are
       disjoint, because each texel index belongs to one bank, and the order is free.
   * - Two beats of different lines
     - They may interleave in any order. Each beat joins the buffer that holds its id, or
       takes a free buffer if it is the first of its line. A second line needs a second
       credit, which guarantees a free buffer.
   * - Two beats of one line
     - Either order. The line is complete when both halves are in.
   * - Two complete lines in the top's buffers
     - They go to their banks one after the other over the shared fill bus, each once its
       bank holds the fill credit. Their order is free.
   * - Miss requests of several banks in one cycle
     - They wait in the top's per-bank queues and go to L2 one per cycle, round-robin. The
       order on the link is free.
   * - Fill, replay and re-entry wanting one free cycle
     - Fill write first, then replay, then re-entry. Lookups come before all three.
   * - Register access racing a register-port reset
     - ``csr_ack`` falls at once and the access is dropped. A write may or may not have
       taken effect, and the master must repeat it after the reset. Register contents are
       not reset.
   * - Register access racing a texture reset
     - ``csr_ack`` falls by the fourth rising edge of ``clk_csr`` after ``rst_tex_n``
       falls. All registers take their reset values, which undoes a write made before. If
       ``csr_req`` is still high when the texture reset ends, the access is performed on
       the reset values and acknowledged.
   * - Register access in the first cycle after a reset
     - Performed once and acknowledged normally. The request waits in the synchronizers
       until both domains are out of reset.
   * - Counter clear racing events
     - Events that reach a counter in the cycle of the clear are lost. Events a few cycles
       either side can land on either side of it, and the order is free.
   * - Parity arm racing a tag write
     - The arm applies to the first tag write from two cycles after the pulse reaches the
       bank's port.
   * - Quad offered in the cycle a texture reset falls
     - ``quad_ready`` falls with the reset. The quad is not taken unless the clock edge
       came first. A quad taken before the reset is dropped.
   * - A freed slot given to a new quad
     - The new quad's first staging writes come 8 cycles after ``stage_done_valid`` of the
       old one at the earliest.


Ports in reset
==============

====================================  ==============================================  =================
Port                                  ``rst_tex_n`` low                               ``rst_csr_n`` low
====================================  ==============================================  =================
``quad_ready``                        low from the second rising edge of ``clk_tex``  not affected
``stage_valid``                       low from the second rising edge                 not affected
``stage_done_valid``                  low from the second rising edge                 not affected
``l2_req_valid``                      low from the second rising edge                 not affected
``l2_fill_credit``                    low from the second rising edge, two pulses     not affected
                                      after release
``l2_fill_valid``, ``l2_req_credit``  ignored                                         not affected
``csr_ack``                           low by the fourth rising edge of ``clk_csr``    low at once
``csr_rdata``                         holds                                           0
====================================  ==============================================  =================

The transfer outputs are ANDed with the texture reset synchronizer's output, whose
flops are cleared asynchronously, so they fall as soon as ``rst_tex_n`` falls. The path
from ``rst_tex_n`` to them crosses the die, and it is timed against a bound of two
``clk_tex`` periods. The receivers must therefore take the outputs as low from the
second rising edge after the fall. A quad that the texture unit saw accepted at the
first edge belongs to those that the reset drops. After ``rst_tex_n`` rises,
``quad_ready`` stays low until the banks are out of reset and rises within 16
``clk_tex`` cycles if nothing else holds intake.
