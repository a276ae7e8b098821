Run 012: the bank's mutants under its own partition bench
=========================================================

``signoff run signoff/tl1_bank.toml --only bench,coverage,mutants`` on the bank's RTL
(frozen at ``adef688``) with three versions of the bench.

Cause
-----

Run 007 caught 21 of 30 mutants drawn over the bank (bar 26) and 17 of 20 in control
logic. The bank's bench was the top's, with the mutants drawn in ``dut.u_bank0``. There
the hub's intake hold and bubble rules shape the traffic, so the bank's input FIFO never
filled, parking never ran near full, and some parking ready bits never mattered.

Fix
---

The bank got a partition bench of its own (``tb/bank/``), written from *Syros-TL1
interface*, sections Bank partition ports, Bank links, Where requests meet and Ports in
reset, and from the bank pipeline, miss handling and parking of the specification. It
drives the bank's ports alone, in a mode that follows the hub's intake rules and one
that ignores hold and bubbles, which the bank interface allows, and emulates the top's
request credits and shared fill bus. A bank-level reference of tags, valid and pending
state and pseudo-LRU order, built from the specification, checks every staging write,
report, event, credit, busy count, hold and bubble level and the hit latency.

The bench was seen to fail on broken copies, in scratch: a texel reference shifted by one
offset, a reversed PLRU tree, a residency record that forgets evictions, request credits
counted a cycle late, and RTL copies with the FIFO, ready-bit, valid-flop, PLRU-touch,
``bubble_req`` and hold faults of the earlier survivors.

=========================  ================  ==============  ==========  ==========
Bench                      Runs              Lines/branches  Mutants     Control
=========================  ================  ==============  ==========  ==========
top's bench (run 007)      12, 14.2 s        97.4/97.1%      21 of 30    17 of 20
partition bench, first     12                100/100%        23 of 30    17 of 20
partition bench, final     12, 1.6 s         100/100%        25 of 30    20 of 20
=========================  ================  ==============  ==========  ==========

All 12 runs also pass in the simulator, to the same cycle counts as in Verilator, and
30 seeds of every test passed in Verilator with the RTL as it is.

What is open
------------

Five mutants survive, one short of the bar:

* 0, 13 and 17 change only the miss-entry number written into the recombine records,
  which no later step reads.
* 9 holds a tag SRAM's enable high while idle. Every use of its read word is gated by a
  lookup at compare, so no output changes. Sign-off's rule that sets aside a change of a
  RAM's pins while idle did not set it aside; its analysis may not finish on a design of
  this size, which its documentation allows for.
* 24 moves the clear of entry 12's waiting vector from the write phase to the replay
  phase. In that cycle the entry is busy and closed, so nothing can join or read it. Only
  a fill for an entry that was never requested could show it, which the interface rules
  out.

The bench does not test a second read of a tag word that failed parity. Gate-level
simulation of the new bench runs in the whole sign-off of run 013.
