Run 023: the bank's SRAM probe, and make signoff on 997f97a
===========================================================

Run 023a: the bank's mutants with a probe on the SRAMs
------------------------------------------------------

``signoff run signoff/tl1_bank.toml --only bench,coverage,mutants -j 8`` on the sources
of ``a0eaf51`` and then with the probe (commit ``997f97a``).

Cause. Four of the five survivors of run 012 change nothing on the bank's ports: three
(0, 13, 17) change only the miss-entry number written into the recombine records, and
one (9) holds tag SRAM way 0 enabled while idle. The mutated design is flattened, so a
hierarchical reference from the bench cannot reach them, but the SRAM macros stay
instances in every form of the design (RTL, flattened copy, netlists).

Fix. ``tb/bank/tl1_bank_sram_probe.sv`` is bound to every instance of the 64x28 macro
and tells the tag and recombine SRAMs apart by instance name (the bench fails if it
finds other than four and two). The bench checks, from the specification's Bank pipeline
and Addresses and data sections, that the four tag SRAMs are read all together or not
at all in every cycle, and that each pending record read by a replay names the entry
whose line the bank holds. A first version judged records at the staging write and
failed on the unchanged RTL, since a re-entered parked lookup can hit without an event;
the check now keys on the records SRAMs' reads.

=========================  ===========  ================  ==========  ==========
Bench                      Bench runs   Lines/branches    Mutants     Control
=========================  ===========  ================  ==========  ==========
run 012 (a0eaf51)          12 pass      100/100%          25 of 30    20 of 20
with the probe (997f97a)   12 pass      100/100%          29 of 30    20 of 20
=========================  ===========  ================  ==========  ==========

Mutants 0, 9, 13 and 17 are caught by ``+test=entries``, which shows the new checks
failing on bad designs. Survivor 24 (tl1_miss_tracker.sv line 147, entry 12's
``phase == LINE_WRITE`` constant) stays: only a fill for an entry never requested can
show it. ``--only gatesim`` passed all 12 runs on the synthesized netlist with the
probe's counts equal to the RTL's; the final netlist was not built at that point.

Run 023: make signoff
---------------------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on ``997f97a`` (8
threads), started 18:31 on 2026-12-22, with an empty pending list. It was stopped with
the working session while the bank's layout was still being built, and the build folder
did not survive; it gave no verdict and no figures.

Withdrawn: the probe reaches inside the design
----------------------------------------------

Run 023a left the design check out (``--only bench,coverage,mutants``). CI on
``891d51a`` ran it and failed after 622 s::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/bank/tl1_bank_sram_probe.sv:104 bind fakeram7_64x28

The sign-off command's bench rules (``signoff help function``, design check) let a
bench drive and read the design's ports only. A bind into the SRAM macros is a reach
inside, so the probe's four catches cannot count, and run 023 would have failed the
same check. Commit ``6b50356`` reverts ``997f97a``: the bank's bench is again the
ports-only partition bench of run 012, and the bank's two pending rows come back,
naming the withdrawn probe. The design, bench and flow sources are again those of
``ef262a6`` (run 022), whose figures stand.

``signoff run signoff/tl1_bank.toml --only design,bench,coverage,mutants -j 8`` on
``6b50356`` (run 023b): design 14 of 14, bench 15 of 15, coverage 3 of 3 pass;
mutants OPEN on the pending row, 25 of 30 (bar 26), control 20 of 20, with survivors 0,
9, 13, 17 and 24 as in run 012.

What the withdrawn probe showed stays true of the design: four of the five survivors
change only the SRAM macros' pins or the records' miss-entry field, which no port
shows. Sign-off's proof of survivor 9 (tag SRAM way 0's chip enable held high) finds
the macro's enable pin different in the first frame, with the macro cut out, and the
mutant was not set aside as a RAM pin changed while idle; its log gives no reason, and
no proof of the project's own was made that the extra reads reach no port.
