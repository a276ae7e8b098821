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
threads), started 18:31 on 2026-12-22, with an empty pending list. It had not ended when
this record was written; a later session resumes it on the same sources if the build
folder is still there, else starts it again.
