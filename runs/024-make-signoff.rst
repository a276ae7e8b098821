Run 024: make signoff on 6f36eab
================================

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder (on a fresh
machine's checkout, with no earlier build) on commit ``6f36eab``, 8 threads, started at
19:43 on 2026-12-22 and ended at 23:00 with ``make signoff: PASS`` (every step ran to
its end with exit status 0). Its sources are those of ``6b50356``, which withdrew the
SRAM probe of run 023; the design, bench, flow and constraint files equal those of
``ef262a6`` (run 022), and ``signoff/pending`` holds the bank's two rows again, with
their text now naming the withdrawn probe. The whole run took 3 hours 17 minutes, in
one piece: both top-level sign-offs ran in 81 and 86 minutes here, against about 168
in runs 021 and 022.

==================  ===========  ==============================================================
Step                Time         Verdict
==================  ===========  ==============================================================
build               4 min        both levels to GDS and the bank's views
signoff-bank        6 min        SIGNOFF OPEN: 27 checks pass, open only mutants (25 of 30)
check-floorplan     under 1 min  PASS, both levels
check-own           under 1 min  PASS: scan shift (26 and 232 chains), four-state reset, Vt
                                 (SLVT 0.81% of the bank's cells, 1.87% of the top's)
signoff-top         81 min       SIGNOFF OPEN: 28 checks pass, open only levels, which follows
                                 the bank
check-flat          under 1 min  PASS in both modes
check-skew          under 1 min  PASS at both levels
signoff-eco-build   4 min        ECO met at both levels in one round each, each proved equal
signoff-bank-eco    7 min        SIGNOFF OPEN: 28 checks pass, open only mutants (25 of 30)
signoff-top-eco     86 min       SIGNOFF OPEN: 29 checks pass, open only levels, which follows
                                 the ECO bank
check-eco-own       8 min, the   PASS: scan shift, four-state reset, Vt (SLVT 1.25% of the
                                 bank's cells, 4.01% of the top's)
check-eco-flat      three        PASS in both modes
check-eco-skew      together     PASS at both levels
==================  ===========  ==============================================================

Step times are read from the log and from the times of the step files in
``build/signoff/steps/``.

Figures
-------

Every figure equals run 022's: ``--record`` rewrote runs/signoff.csv with the same
content, so git shows no change to it.

==============================  ==============  ==============  ==============  ==============
Figure                          ``tl1_bank``    ``syros_tl1``   ``tl1_bank``    ``syros_tl1``
                                                                ECO             ECO
==============================  ==============  ==============  ==============  ==============
period (ns)                     0.9259          0.9259          0.8929          0.8929
setup slack, SS (ps)            +32.5           +42.6           +6.8            +41.5
hold slack, FF (ps)             +4.8            +11.2           +4.4            +10.9
power (mW)                      71.6            589.0           73.0            601.4
==============================  ==============  ==============  ==============  ==============

The project's checks, as in run 022:

* Flat run, base: setup +41.16 ps at SS and hold +4.83 ps at FF in the functional
  mode, none failing; the shift mode passes. ECO at 892.9 ps, each bank copy on its own
  parasitics: setup +22.15 ps at SS, hold +4.42 ps at FF.
* Port-register skew of the top: 62,927 registers of ``clk_tex``, mean insertion
  497.5 ps at SS and 319.3 ps at FF (319.4 ps in the ECO); the top's own registers
  +1.3 ps and +1.0 ps from it, each bank copy within 3.5 ps; the port registers within
  26.2 ps at SS (ECO 26.4 ps) against a window of 46.3 ps (ECO 44.6 ps). The bank's
  port registers lie within 13.6 ps at SS and 12.3 ps at FF.
* ECO rounds: the bank, one round, setup -1.47 to +3.24 ps on OpenROAD's extraction,
  0.55% of its instances changed, farthest move 5.1 um; the top, one round with the ECO
  bank's views, -1.40 to +35.49 ps, 2.36%, 6.6 um. Both rounds proved equivalent to
  their frozen netlists.

The bank's mutants
------------------

Sign-off drew the same 30 mutants over the bank, and the same five survive (0, 9, 13,
17 and 24), all listed in ``signoff/pending``. Read again on the RTL in this run: the
records' 14-bit fields hold the lane, index, offset and miss-entry number, and the
texel select reads back the lane, index and offset alone, so survivors 0, 13 and 17
(the entry number from the match and the free-entry encoders, which feed nothing but
that field) change only bits that no later step reads. Survivor 9 holds tag SRAM way 0
enabled in cycles where the bank issues no lookup; the extra read reaches the hit, the
victim choice and the data SRAMs' address, each of which is used only with a lookup in
compare, and sign-off's proof of it ends at the macro's enable pin, with no set-aside
verdict. Survivor 24 moves the clear of entry 12's waiting vector from the cycle in which
its fill op is in compare, where no lookup is, to the replay cycles, where the entry is
closed to joins; only a fill for entry 12 while it is free could show it. This reading is not a proof.

After the run
-------------

On this run's databases, ``make doc-picture`` wrote the three pictures in
``doc/images/`` byte for byte as committed (git shows no change), so the README's
pictures are this run's layouts as well. ``make handoff`` and ``make handoff-eco`` each
passed their own check: 24 views, every port of each level's netlist in each of its
timing views.
