=======================
Syros-TL1 design review
=======================

Before any design work, the plan was read against the requirements from three sides,
each working concrete cases through it: ordinary traffic, limits with errors and mode
changes, and the area, pin, timing, clock and power budgets, which were recomputed. Each
finding below gives its failing case, its severity and the change made to the plan, which
came before the RTL was started. The changes are part of *Syros-TL1 specification*.

The last column says whether the covering test or run has been run, and its result. Runs
named in lower case are testbench runs, and ``tl1_messages`` and ``tl1_bank_pipeline`` are
the Murphi models (see *Syros-TL1 specification*, Model checking).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A fill cannot write the tag and data SRAMs in one free cycle. An intake bubble in
       cycle 20 frees the tag SRAMs at the end of cycle 24 and the data SRAMs at the end of
       cycle 25, while quads 19 and 21 use the others. A replay splits the same way
       between record read and staging write.
     - serious
     - The fill follows the free cycle down the pipeline: tag SRAM and flops at issue, data
       SRAMs one cycle later. A replay reads its records at compare and stages one cycle
       later.
     - ``tl1_bank_pipeline``, ``fill_under_hits`` (data of lookups just before and after
       the write)
     - passed: ``tl1_bank_pipeline``, ``fill_under_hits``
   * - R2
     - The bank's one line buffer is overwritten. L2 returns lines X and Y for bank 0 back
       to back, the top forwards Y at t + 4, and the first usable free cycle comes near
       t + 10. A buffer per entry would cost 8,192 flops, more than the bank's cell
       estimate.
     - serious
     - One line buffer per bank, counted in the flop budget. The bank returns a fill credit
       when the buffer is free, and the top forwards any complete line whose bank holds
       its credit.
     - ``tl1_messages``, ``fill_under_hits`` (back-to-back fills to one bank)
     - passed: ``tl1_messages``, ``fill_under_hits``
   * - R3
     - Fill credits counted per half line while the top holds whole lines. L2 spends three
       credits on beat 0 of lines A, B and C, and C has no buffer, or four half lines
       deadlock the link.
     - serious
     - One fill credit per free line buffer, covering both beats. Beats of different lines
       may interleave and the first beat of a line takes the buffer.
     - ``tl1_messages``, ``random`` (L2 model interleaves beats of different lines)
     - passed: ``tl1_messages``, ``random``
   * - R4
     - The intake hold starts one cycle late. Quad A (k = 3 in bank 3) is accepted in cycle
       0 and quad B, conflict-free, in cycle 1. B's hit reaches staging in cycle 10, nine
       cycles after its acceptance, and at k = 2 the margin cycle is gone.
     - serious
     - The line compare moves into the acceptance cycle, straight from the ports, and the
       registered ``quad_ready`` is loaded from it. Intake is then held in cycles 1 to
       k - 1.
     - ``multi_lookup`` (bound asserted on every hit of a conflict-free quad, mixed with
       multi-lookup quads), placed timing of the intake compare path at the slow corner
     - passed: ``multi_lookup``; the compare path to the ready flops meets setup at SS in the
       top's whole sign-off, whose worst path over all ends has +18.8 ps at 925.9 ps and
       +15.3 ps at 892.9 ps after the ECO (run 026)
   * - R5
     - A bubble does not reach a bank a fixed number of cycles later. The extra lookup of a
       multi-lookup quad, or a backlog in the bank's FIFO, takes the empty cycle, and a
       bank writing at the fixed offset collides with a lookup.
     - moderate
     - Banks find free cycles from their pipeline valid bits and keep requesting
       bubbles until their work is done.
     - ``tl1_bank_pipeline``, ``multi_lookup`` (bubbles during multi-lookup quads)
     - passed: ``tl1_bank_pipeline``, ``multi_lookup``
   * - R6
     - A miss that finds every entry busy, or all four ways of its set pending, has no
       legal action. At full rate with a new line per quad in bank 3, the 17th miss reaches
       compare in cycle 21 with no entry. A texture 4,096 texels wide walked down a column
       pends all four ways of one set.
     - serious
     - Such a miss, or one whose slot records are in use, parks in a per-bank queue outside
       the pipeline and re-enters in a free cycle. The bank holds intake while its parking
       queue could not take every lookup still in flight (``hold_intake``, raised when
       more than 9 of its 32 places are taken), and the specification lists where the
       hit bound then fails.
     - both models, ``pressure`` (all entries busy, a column walk that pends every way of a
       set, written so that it also holds at ``MISS_ENTRIES`` = 8)
     - passed: both models, ``pressure`` at 20 entries; not run at 8 entries, since the bench may not override parameters
   * - R7
     - A texture reset alone breaks the L2 links. With one request outstanding and another
       queued in L2, the reset restores the credit count and L2 returns one credit more
       than it has room for. A fill for entry 7 after the reset lands in the line that
       entry 7 now tracks.
     - serious
     - The L2 end of both links is reset with ``rst_tex_n`` and discards responses to
       requests taken before it, the block ignores ``l2_fill_valid`` in reset, and a
       texture reset drops every outstanding miss. The integration notes state the rule.
     - ``tex_reset`` (reset in mid-traffic with the L2 model reset too, and a quad in the
       first cycle after release)
     - passed: ``tex_reset``
   * - R8
     - Asynchronous reset cannot be built from the kit's scan flop, which has no reset pin,
       and a synchronous reset misses flops behind closed clock gates. A pending bit gated
       by allocate-or-fill stays set after reset, and a registered ``quad_ready`` stays
       high for two cycles after ``rst_tex_n`` falls.
     - serious
     - Scan flops reset synchronously. Only the synchronizer flops are asynchronous, off
       the chains and bypassed by ``scan_mode``. Clock gates are open in reset, the clock
       runs for a stated number of cycles, and ``quad_ready``, ``l2_fill_credit`` and
       ``csr_ack`` fall at once with the synchronizer's output.
     - four-state reset simulation with no unknown control output, ``tex_reset`` and
       ``csr_reset`` (a transfer offered in the cycle the reset falls), scan shift
       simulation through every chain
     - passed: the reset and scan checks of both placed levels, ``tex_reset``, ``csr_reset``
   * - R9
     - Recombine records are lost because the 64x28 SRAM has no bit mask. A slot's second
       missed lookup in one bank writes the same word and overwrites the first record. A
       count checked at the bank input is also stale, and stalling the input there blocks
       conflict-free quads for an L2 round trip.
     - serious
     - The first missed lookup of a slot in a bank writes all four records in one cycle and
       a per-slot flop marks them in use. A further missed lookup of that slot in that bank
       parks (R6), and the check is made at compare.
     - ``tl1_bank_pipeline``, ``multi_lookup`` (16 texels of one quad in one missed line,
       and in 16 missed lines of one bank)
     - passed: ``tl1_bank_pipeline``, ``pressure``
   * - R10
     - The register port acts while its domain is in reset. With ``rst_csr_n`` low, a
       write passes straight into the texture-side synchronizer and is performed, and
       ``csr_ack`` later completes it. With ``rst_tex_n`` low, the acknowledge flop still
       drives ``csr_ack`` high.
     - moderate
     - ``csr_req`` is registered in a flop cleared by the register-port reset before it is
       synchronized, and ``csr_ack`` is low while either domain is in reset. An access cut
       short by a register-port reset is dropped. One held across a texture reset is
       performed once that reset ends.
     - ``csr_reset``, ``tex_reset`` (each reset alone during an access, and an access in
       the first cycle after release), ``registers``
     - passed: ``csr_reset``, ``tex_reset``, ``registers``
   * - R11
     - Parity injection hits several banks. Banks 2 and 6 write tag words in the same cycle
       and both flip parity.
     - minor
     - The control register names one bank and carries an arm bit.
     - ``parity`` (exactly one error counted)
     - passed: ``parity``
   * - R12
     - Reading duplicate texel requests as separate texels makes a magnified quad run at a
       quarter of the rate, against a reading of the full-rate condition as distinct
       texels.
     - moderate
     - No design change. The staging port carries one texel index per texel, and four
       requests of one texel are four requests, and the specification states this
       reading.
     - specification (Split), ``workload`` (states its stimulus)
     - passed: ``workload``
   * - R13
     - The output budgets seemed not to cover clock insertion plus wires at 1.12 GHz (L2
       outputs about 70 ps over, north-row staging at the limit).
     - none
     - No design change. Port budgets count from the mean clock arrival at the port
       registers, and insertion delay is not spent from them. The specification now says
       so and gives the staging wire lengths.
     - sign-off port budget checks in both databases, flat timing across the hierarchy
     - passed: port budgets in the whole sign-off of the bank and the top, and flat
       timing in both modes at SS and FF (setup +14.3 ps, hold +4.8 ps); at 892.9 ps,
       the port budgets in the whole sign-off of the ECO bank and the ECO top (setup
       +15.3 ps at SS, hold +10.6 ps at FF) and the ECO's flat run (setup +8.2 ps, hold
       +4.4 ps), all in run 026
   * - R14
     - The staging pins of ``u_bank1`` to ``u_bank4`` face north (MX and R180), contrary to
       the plan's text, and their wires run about 350 um.
     - minor
     - The specification states the pin sides and the longest staging wire, with repeaters
       in the channels and the hub.
     - placed timing of the staging outputs of ``u_bank2`` to ``u_bank4``
     - passed: the staging budgets, stated at the final clock, in the top's whole
       sign-off and in the ECO top's (run 026)
   * - R15
     - The quad was given as 622 bits wide instead of 620. The top's estimate of 17,000
       cells looks low against a count of its flops, comparators and scoreboard (about
       27,000). The testbench was planned for one simulator only.
     - minor
     - Width corrected. The first synthesis settles the top's size and the plan follows
       it, not the design. The testbench runs in both simulators.
     - first synthesis cell counts (specification, Cell counts)
     - passed: run 001 and later syntheses (bank 21,744 cells, top 36,875 in run 026)
   * - R16
     - A second missed lookup of a quad in one bank closes intake for an L2 round trip. A
       cold bank 0 gets a quad reading all 16 texels of one line (four lookups): the first
       takes the slot's records, the other three park, and intake stays closed until the
       line returns. With 16 missing lines in one bank the requests go out one per round
       trip.
     - serious
     - A lookup that parks for its slot's records first joins or allocates its entry, so
       its request leaves at once, and hits on re-entry. Intake is held only when the
       parking queue (now 32 places) could not take every lookup still in flight.
     - ``tl1_bank_pipeline`` (records-parked lookups that allocate); ``pressure`` (a cold
       one-line quad followed by 60 conflict-free quads to other banks while L2 holds the
       line 200 cycles, and the 16 requests of a 16-line quad within 60 cycles)
     - passed: the model, and ``pressure`` (60 quads taken in 64 cycles, 16 requests in
       46 cycles)
   * - R17
     - An L2 response to a request from before a texture reset fills a new miss with the
       wrong line, because L2 serves many SMs and is not reset, and the fill link carries
       no line address.
     - serious
     - The L2 reset rule says that L2 discards every response to a request accepted before
       the reset (integration notes, L2 links).
     - ``tex_reset`` (responses that become ready after the reset ends are discarded by
       the L2 model)
     - passed
   * - R18
     - A register access cut short by a texture reset can hang the port: the request flop
       stays high, and a master that waits for the acknowledge waits forever.
     - moderate
     - A request still high when the texture reset ends is performed then and acknowledged
       normally; only a register-port reset drops an access. The master holds ``csr_req``
       until ``csr_ack``.
     - ``csr_reset`` (texture reset alone during an access)
     - passed
   * - R19
     - A texture reset changed ``csr_ack`` asynchronously in the register-port master's
       setup window, while that domain runs.
     - moderate
     - ``csr_ack`` and ``csr_rdata`` come from ``clk_csr`` flops, and the texture reset
       reaches them only through a ``clk_csr`` synchronizer.
     - sign-off's crossing check (the texture reset's path into ``clk_csr``), ``csr_reset``
     - passed: ``csr_reset``, and the crossing check at the top (runs 018 and 021)
   * - R20
     - A completed quad's staged texels can be overwritten before the filter reads them,
       since a new quad can take the freed slot and be staged eight cycles after quad
       complete.
     - moderate
     - The interface states the last cycle in which the filter may read a completed slot,
       seven cycles after ``stage_done_valid``. Intake counts a slot freed in the cycle
       before ``stage_done_valid`` as taken, so the slot takes a new quad from one cycle
       after ``stage_done_valid`` and is staged from eight cycles after it.
     - every testbench run (the filter model reads completed slots in their last allowed
       cycle and fails on a staging write to a slot within seven cycles of its
       completion, and the bench fails on an acceptance into a slot in the cycle of its
       completion), ``pressure`` (a full ring emptied at one quad per cycle)
     - passed: every testbench run, ``pressure`` among them (run 026)

These cases were also worked through, and held: an all-hit
conflict-free quad (staging in cycle 7, completion two cycles later), two quads joining
one missed line, allocation without tag writes, the scoreboard's one slot per cycle, the
field widths, the orientation table and the die arithmetic, the keep-out clearance of
``u_bank7`` (0.7 um), the tag-to-data-address path (about 490 ps with OCV against 866 ps
at 1.12 GHz), the scoreboard path (about 510 ps), M7 demand over the north partition
(777 of 2,421 tracks), the L2 channels, chain lengths and the IR split.
