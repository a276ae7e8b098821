Run 026: a freed slot given one cycle later, and make signoff on a8ad86d
========================================================================

Question
--------

With the slot ring full, did the block give a freed slot to a new quad in the cycle of
the old quad's ``stage_done_valid``, inside the filter's read window, and does the
mended scoreboard close it at both levels and in both databases?

The fault
---------

*Syros-TL1 integration notes*, Filter staging, lets the filter read a completed slot
until ``d + 7`` and gives the slot a new quad from ``d + 1``, staged from ``d + 8``. The
scoreboard loaded the intake's ready flop for cycle ``d`` with the slot it freed in
``d - 1`` already counted as free (``slot_free_next = free || ...``), so with 64 quads in
flight the next quad was accepted into that slot in ``d`` and staged in ``d + 7``.

The bench did not see it. Its filter model read each slot before the same cycle's
staging writes and allowed a write in ``d + 7``, and nothing checked the acceptance
cycle. Commit ``16b0ffb``:

* drops the ``free`` term, so intake follows the ring count alone;
* makes the filter model fail on a staging write to a slot up to seven cycles after its
  completion, and the bench fail on an acceptance into a slot in the cycle of its
  completion (the reference model records each slot's completion cycle);
* adds a step to the ``pressure`` run: one quad whose bank 0 lookup misses, with L2
  answering after 120 cycles, ahead of 192 all-hit conflict-free quads offered in every
  cycle, two texels in each bank; the filter reads every slot in its last allowed cycle,
  and at least 63 slots must be taken again in the cycle after their completion.

A 13th run of its own did not fit: the sign-off command's design check allows at most 12
bench runs (it failed with 13), so the step went into ``pressure``, the run that
exhausts the bank's and the block's resources.

Bench results, in the simulator on the RTL:

==================  ==========================  ==========================================
Run                 RTL before ``16b0ffb``      RTL at ``16b0ffb``
==================  ==========================  ==========================================
workload            pass                        pass, 1,000 quads in 1,000 cycles
random, seeds 1-3   fail (100, 73, 131 errors)  pass
fill_under_hits     fail (142)                  pass
multi_lookup        fail (105)                  pass
pressure            fail, in the new step       pass, 129 slots taken again at ``d + 1``
tex_reset, 1 and 2  fail (8, 41)                pass
csr_reset           fail (111)                  pass
parity, registers   pass                        pass
==================  ==========================  ==========================================

On the old RTL the first failure of the new step is in cycle 4,269: a quad accepted into
slot 52 in the cycle of that slot's ``stage_done_valid``; the filter model then reports
its texels staged seven cycles after the completion. The sign-off command's design and
bench groups passed on the mended RTL (a partial run, 12 runs).

The same cause elsewhere: the other resources that intake or a link hands out again
were read for a free that counts in the cycle it happens. The top's line buffers return
their L2 fill credit in the cycle after their last row leaves, and the bank fill
credits and lookup credits are registered before they count; none has a read window
that a reuse in the freeing cycle would break. Only ``slot_free_next`` had the term.

Commit ``8342a3d`` corrects the reason of the unread-input waiver on ``fill_entry[5]``
in both bank configurations (``MISS_ENTRIES`` is 20, and any accepted count keeps bit 5
at 0), and ``a8ad86d`` corrects documents only.

make signoff
------------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on commit ``a8ad86d``
(the mended RTL and bench of ``16b0ffb``, the waiver reason of ``8342a3d`` and the
documents of ``a8ad86d``), 8 threads, started at 19:35 on 2026-12-23 and ended at 22:55
with ``make signoff: PASS``: every step ran to its end with exit status 0, in one piece,
in 3 hours 20 minutes. Before it, a layout of the same sources (``make signoff-build``
and ``make eco``, 4 min 45 s and 4 min) gave the top +30.1 ps of setup at SS and
+12.2 ps of hold at FF on the layout tool's extraction, and the ECO met 892.9 ps in one
round at each level.

==================  ===========  ==============================================================
Step                Time         Verdict
==================  ===========  ==============================================================
build               6 min        both levels to GDS and the bank's views
signoff-bank        6 min        SIGNOFF OPEN: 27 checks pass, open only mutants (25 of 30)
check-floorplan     under 1 min  PASS, both levels
check-own           under 1 min  PASS: scan shift (26 and 232 chains), four-state reset, Vt
                                 (SLVT 0.81% of the bank's cells, 0.70% of the top's)
signoff-top         81 min       SIGNOFF OPEN: 28 checks pass, open only levels, which follows
                                 the bank
check-flat          under 1 min  PASS in both modes
check-skew          under 1 min  PASS at both levels
signoff-eco-build   4 min        ECO met at both levels in one round each, each proved equal
signoff-bank-eco    8 min        SIGNOFF OPEN: 28 checks pass, open only mutants (25 of 30)
signoff-top-eco     94 min       SIGNOFF OPEN: 29 checks pass, open only levels, which follows
                                 the ECO bank
check-eco-own       1 min, the   PASS: scan shift, four-state reset, Vt (SLVT 1.25% of the
check-eco-flat      three        bank's cells, 1.52% of the top's); flat run in both modes;
check-eco-skew      together     skew at both levels
==================  ===========  ==============================================================

Step times are read from the log and from the times of the step files in
``build/signoff/steps/``.

Figures
-------

The bank is the same database as in run 024: its figures in runs/signoff.csv, base and
ECO, did not change, and its routed picture is byte for byte the committed one. The top
was synthesized and laid out again from the mended RTL (36,875 cells from synthesis,
against 37,073).

==============================  ==============  ==============  ==============  ==============
Figure                          ``tl1_bank``    ``syros_tl1``   ``tl1_bank``    ``syros_tl1``
                                                                ECO             ECO
==============================  ==============  ==============  ==============  ==============
period (ns)                     0.9259          0.9259          0.8929          0.8929
setup slack, SS (ps)            +32.5           +18.8 (+42.6)   +6.8            +15.3 (+41.5)
hold slack, FF (ps)             +4.8            +10.6 (+11.2)   +4.4            +10.6 (+10.9)
power (mW)                      71.6            589.4 (589.0)   73.0            601.8 (601.4)
static IR drop, VDD             0.77%           1.39% (1.39%)   0.79%           1.42% (1.42%)
mutants caught, all / control   25/30, 20/20    28/30, 15/20    25/30, 20/20    28/30, 15/20
==============================  ==============  ==============  ==============  ==============

Run 024's figures of the top are in brackets. The top's worst setup path at SS is now
the L2 fill input ``l2_fill_valid`` into ``u_fill.beat_valid`` (+18.8 ps, with the 490 ps
outside delay of *Syros-TL1 integration notes*, L2 links), and in the ECO a quad line
input into the split's compare (+15.3 ps). The scoreboard change removed one term from
``slot_free_next``; the other paths moved with the new synthesis and placement.

The project's checks:

* Flat run, base: setup +14.34 ps at SS and hold +4.83 ps at FF in the functional mode,
  none failing; the shift mode passes. ECO at 892.9 ps: setup +8.24 ps at SS, hold
  +4.42 ps at FF.
* Port-register skew of the top: 62,927 registers of ``clk_tex``, mean insertion
  529.7 ps at SS and 340.8 ps at FF (ECO 529.8 and 340.8 ps); the top's own registers
  3.7 ps before the mean at SS and 2.1 ps after it at FF, each bank copy within 3.7 ps at
  SS and 4.1 ps at FF; the port registers within 29.7 ps at SS against a window of
  46.3 ps (ECO 29.7 ps against 44.6 ps). ``clk_csr``: 360.2 ps at SS and 226.3 ps at FF.
  The bank's port registers lie within 13.6 ps at SS and 12.3 ps at FF.
* ECO rounds: the bank, one round, 0.55% of its instances changed, farthest move
  5.1 um; the top, one round with the ECO bank's views, frozen -6.22 ps, round 1
  -6.22 to +36.51 ps on OpenROAD's extraction (met against its 20 ps target), 0.94%,
  1.1 um. Both rounds proved equivalent to their frozen netlists.
* Global route: the top ends with 1,325 gcell edges over the capacity left by the
  router's adjustment (1,319 in run 024), the bank with 40; detailed routing left no
  violation at either level.

The mutants
-----------

The bank's draw and its five survivors (0, 9, 13, 17 and 24) are those of run 024. The
top's draw catches 28 of 30 (survivors 4 and 18) and 15 of 20 in control logic
(survivors 96, 97, 99, 106 and 109), with one more proved equivalent, as before.

After the run
-------------

On this run's databases:

* ``make handoff`` and ``make handoff-eco`` each passed their check: 24 views, every port
  of each level's netlist in each of its timing views, and every clock-to-output and
  insertion arc shorter at each faster corner (the top 6,276 arcs, fast over slow 0.56
  to 0.70; the bank 1,024 arcs, 0.55 to 0.64, and 0.56 to 0.64 in the ECO).
  ``make check-handoff-cases`` failed each damaged case as it must.
* ``make doc-picture`` drew the three pictures in ``doc/images/``: the routed top
  changed, and the placed top and the routed bank came out byte for byte as committed.
* The integration notes now give this run's clock insertion, supply current and IR
  drop figures.
