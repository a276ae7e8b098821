=============================
Syros-TL1 integration notes
=============================

Syros-TL1 is handed to chip integration as a hard macro, ``syros_tl1``, placed once in
each streaming multiprocessor (128 on the die). Two databases are delivered, with the
same outline, pins, macros, power grid and clock tree. The base serves the 1.08 GHz bin
of the first stepping, and its timing ECO the 1.12 GHz bin of the next. The ECO changes
only cell sizes and threshold voltages and adds buffers, so every figure below holds
for both unless it names one. These notes give what the blocks around it must do. The
ports and registers themselves are in *Syros-TL1 interface*.


Clocks and resets
=================

``clk_tex`` runs at 1.08 GHz (1.12 GHz after the ECO). ``clk_csr`` runs at 200 MHz and is
asynchronous to it. Both enter on the east edge. Neither is divided or generated inside
the block.

The chip balances each clock to the block's insertion delay, the mean clock arrival at
all of the block's registers, the banks' included. The port budgets in *Syros-TL1
interface* count from the same mean. The top's own registers and each bank's are to share it
within 5 ps at both corners:

=============  ===========================  ==========  ==========
Clock          Registers                    SS          FF
=============  ===========================  ==========  ==========
``clk_tex``    62,927 (7,423 in the top)    529.7 ps    340.8 ps
``clk_csr``    53                           360.2 ps    226.3 ps
=============  ===========================  ==========  ==========

These are the figures of run 026 (flat timing of both levels on their sign-off
parasitics). The top's own registers lie 3.7 ps before the mean at SS and 2.1 ps after
it at FF, and each bank's within 3.7 ps of it at SS and 4.1 ps at FF. The ECO database
has the same clock tree; its flat run at 892.9 ps gives 529.8 ps at SS and 340.8 ps at
FF for ``clk_tex``, and the same figures for ``clk_csr``.

Both resets are active low, asserted asynchronously and released through a two-flop
synchronizer inside the block. All other flops reset synchronously, and each clock must
run while its reset is asserted:

=============  ======================================  ====================================
Reset          Minimum length                          Released inside
=============  ======================================  ====================================
``rst_tex_n``  16 ``clk_tex`` cycles, clock running    2 ``clk_tex`` edges after it rises
``rst_csr_n``  8 ``clk_csr`` cycles, clock running     2 ``clk_csr`` edges after it rises
=============  ======================================  ====================================

The 16 cycles also matter to the register port. The texture side's alive flag is then low
for more than three ``clk_csr`` cycles, long enough for the register port to see the
reset. The resets can be asserted in any order and independently. What a reset of one domain
alone does to the other is stated in *Syros-TL1 specification*, Resets.

After ``rst_tex_n`` rises, ``quad_ready`` stays low until the banks are out of reset, and
it rises within 16 ``clk_tex`` cycles of the release if nothing else holds intake. A quad may be offered from the first cycle, and
it is taken when ``quad_ready`` rises.

``stage_valid`` is ANDed with the texture reset synchronizer's output, like
``stage_done_valid``, ``l2_req_valid``, ``quad_ready`` and ``l2_fill_credit``, and it is
low from the second rising edge of ``clk_tex`` after ``rst_tex_n`` falls.

The block has no invalidation other than the texture reset. Texture data must not change
in memory while its lines can be cached, or the texture reset must be asserted after such
a change.


L2 links
========

Both links are credit-based, and L2 must follow these rules.

* The L2 end of both links is reset with ``rst_tex_n``. L2 discards all responses to
  requests that it accepted before the reset, and returns no request credit for them.
* After the reset L2 must be able to take ``L2_REQUEST_CREDITS`` (8) requests, because
  the block starts with that many credits. Each ``l2_req_credit`` pulse gives one back.
* After the reset L2 holds no fill credit. The block returns two ``l2_fill_credit``
  pulses, one per line buffer, and one more after each line it has passed on. The first
  two come when intake opens, about 10 ``clk_tex`` cycles after ``rst_tex_n`` rises and
  two cycles apart, and the L2 end must have left reset within 8 cycles of the rise to
  count them. L2 starts
  a line only with a credit, and one credit covers both beats of the line.
* Each request is answered by one line, on ``l2_fill_id`` = ``{bank, id}``. Lines
  may come in any order, the beats of two lines may interleave, and the two beats of a
  line may come in either order.
* An id names one request only until both beats of its line have been sent. The bank
  can send a new request with the same id as soon as it has replayed the line, which
  may be before L2 returns the request credit of the first one. Request credits are
  counted apart from ids.

Without the first rule, a texture reset alone would break both links. L2 would return one
credit more than it has room for, and a fill for an old request of entry 7 would land in
the line that entry 7 tracks after the reset.

Both links are timed with 490 ps of outside delay at the final clock, counted from the
mean clock arrival at the block's port registers, because L2 sits on the far side of the
multiprocessor.


Quad intake
===========

The block takes one quad per cycle as long as each bank needs at most one lookup for it,
that is four texels from one even and one odd row of one line. Two texel indices that ask
for the same texel count as two requests, because the staging port carries one texel
index per texel. A magnified quad whose 16 texels all fall in one 2x2 footprint of one
line therefore takes four lookups in that bank and holds intake for three further cycles.
The sustained workload that measures the rate states the stimulus it uses, and it uses
conflict-free quads that hit.

A miss can cost intake one cycle for the fill write and one for each waiting quad's
replay. Intake also closes while a bank's parking queue is nearly full, and when
CONTROL.enable is 0.


Filter staging
==============

The filter must take up to eight staging writes in each cycle, one per bank, with no
back-pressure. It keeps the texels per slot (64 slots of 16 texels) and learns from
``stage_done_valid`` that a slot is complete, in acceptance order.

When ``stage_done_valid`` is high in cycle ``d``, the filter must have read that slot's
texels by the end of cycle ``d + 7``. The slot is free again from the cycle of
``stage_done_valid``, a new quad can be accepted in it in cycle ``d + 1``, and its hits
are written from cycle ``d + 8``.

The staging outputs are timed with 360 ps of outside delay, counted from the mean clock
arrival at the banks' staging registers.


Register-port master
====================

The master drives a four-phase handshake on ``clk_csr`` and must:

* raise ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, and hold all
  four until ``csr_ack`` is high, even across a texture reset,
* take ``csr_rdata`` while ``csr_ack`` is high,
* drop ``csr_req`` and wait for ``csr_ack`` to fall before the next access,
* repeat an access that a register-port reset cut short, since a write may or may not have
  taken effect,
* write all fields of CONTROL, since a write replaces them all.

A write acknowledged before a texture reset is undone by it, because the registers are
reset with the texture domain. Inputs and outputs are timed at half the ``clk_csr`` period
(2.5 ns).


Scan
====

The block is full scan with chains of at most 300 flops, stitched in the layout. The RTL
ties ``scan_out`` low, and the delivered netlists hold the stitched chains.

==============  ===========  ==============================================================
Port            Width        Use
==============  ===========  ==============================================================
``scan_en``     1            shift enable, also opens the clock gates
``scan_mode``   1            test mode, replaces the reset synchronizers by the raw resets
``scan_in``     232          chains 0 to 23 in the top, bank ``b`` at 24 + 26 ``b`` to
                             49 + 26 ``b``
``scan_out``    232          same numbering
==============  ===========  ==============================================================

There are two modes. In the functional mode ``scan_en`` and ``scan_mode`` are 0. In the
shift mode both clocks run at 10 ns (100 MHz) with ``scan_en`` at 1, and ``scan_mode``
must be 1 for the whole test, which gives the tester direct control of the resets. The two
synchronizer flops of each domain are the only flops off the chains. The SRAMs are not on
the chains.

Every chain begins and ends in a scan flop beside its east-edge port, so that the ports'
half-period budget covers only a short wire. A bank chain has one more stage beside the
bank's ``scan_out`` pin. These stages lengthen a top chain by two flops and a bank chain by
three, and each stage inverts the data, as every scan flop of the kit does (its only
output is inverted). Test patterns must be generated from the stitched netlist.


Physical integration
====================

The outline is a rectangle of 561.168 x 394.200 um, frozen with the RTL. The quad intake
pins are on the north edge, staging on the south edge, the L2 links on the west edge, and
register port, clocks, resets and scan on the east edge. On the east edge the chain ports
of banks 2 to 5 stand between 205 and 317 um from the south edge and those of banks 0,
1, 6 and 7 between 77 and 189 um. Every signal pin is a 0.084 x 0.024 um shape at the
die edge:

=====  ======================================================  ===========  ======
Edge   Ports                                                   Layers       Pins
=====  ======================================================  ===========  ======
North  ``quad_*``                                              M7           622
South  ``stage_*``                                             M5 and M7    1,259
West   ``l2_*``                                                M4 and M6    310
East   ``clk_*``, ``rst_*``, ``csr_*``, ``scan_*``             M4 and M6    540
=====  ======================================================  ===========  ======

The pin places are in the hand-off LEF.

The 20 x 20 um keep-out for the multiprocessor's process monitor and thermal sensor is
centered 40% of the width from the west edge and 35% of the height from the south edge.
The block places no cell in it.

The block routes signals on M1 to M7 and uses M8 and M9 for its power grid. Its supply
pins are its M9 straps, 52 for ``VDD`` and 52 for ``VSS``, 1.6 um wide and running the
full height of the die, which the chip's grid must land on along their length. The
static IR limit of 3% per rail is shared as 1% for the bank partition and 2% for the
top, and sign-off measures it with the supply ideal at these straps. The chip's grid
must be budgeted on top of that.

On the sign-off workload at the typical corner (0.7 V) the block drew 589.4 mW in run
026, about 842 mA from each rail, of which each bank took 71.6 mW (102 mA). The static
drop inside the block was 1.39% on ``VDD`` and 1.34% on ``VSS`` at its worst, over
``u_bank1`` and ``u_bank2``. The ECO database, on its workload at 892.9 ps, drew
601.8 mW (about 860 mA from each rail), each bank 73.0 mW (104 mA), with a static drop
of 1.42% on ``VDD`` and 1.37% on ``VSS``. The SRAMs' power is an estimate, as their
views are.


Hand-off views
==============

``make handoff`` writes the views of the base into ``build/handoff/base/``,
and ``make handoff-eco`` those of the ECO into ``build/handoff/eco/``. Both take the
databases that sign-off judged and build no layout. Each view is given for the top
(``syros_tl1``) and for the bank partition (``tl1_bank``):

==========  ===================================================================
View        Contents
==========  ===================================================================
GDS         the level's layout; the top's holds the banks and SRAMs
LEF         the abstract: outline, pins, obstructions
Liberty     timing views at SS, TT and FF, one file each
netlist     Verilog, with the stitched scan chains
SPEF        parasitics at SS, TT and FF, as sign-off extracted them; the bank's
            serve all eight instances
SDC         constraints of the functional and shift modes, one file each
database    the final database
==========  ===================================================================

The top's Liberty views are timed on sign-off's parasitics and leave out the input
drivers of the constraints, which would count into every arc, and each corner is
written in a session of its own. The bank's Liberty views and abstract are those that
the top was built with, written the same way from the layout tool's own extraction.
The hand-off's check holds every clock-to-output and insertion arc of each level
shorter at TT than at SS and at FF than at TT, so a view written with another
corner's delays fails it (run 026: fast over slow 0.55 to 0.70 on both databases).
Each SDC file holds the level's constraints evaluated in its mode on the final layout
and sign-off's parasitics, so it needs no other file. Its port budgets name the register
nearest the mean clock arrival. ``MANIFEST`` lists every file with its size and SHA-256.
The timing views leave out the constraints' exceptions that name a target clock: the
bounds between the two clocks inside the block and the one from ``scan_en`` into the
``clk_csr`` flops, so the arcs of ``scan_en`` can read tighter than its constraint.

The SRAMs have only a typical timing view, and the timing figures that involve an SRAM
path, in the Liberty views too, are estimates. Port delays count from the mean clock
arrival at the port registers. The block's clock insertion delay is not spent from the
outside budgets.
