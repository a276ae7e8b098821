Run 007: both levels rebuilt and signed off by make signoff
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` on commit 643939c emptied both build folders,
rebuilt the bank and the top to GDS (8 threads), ran the sign-off command whole on the
bank (16 minutes) and then on the top (about two hours, most of it in the clock and DRC
checks), and then the project's own checks. It wrote the first rows of
``runs/signoff.csv``. This commit's RTL is the frozen one (``adef688``).

===============================  ========================  ===============================
Figure                           ``tl1_bank``              ``syros_tl1``
===============================  ========================  ===============================
Verdict                          SIGNOFF OPEN (mutants)    SIGNOFF FAIL (ir, drc, lvs)
Setup WNS, SS / TT / FF (ps)     +32.5 / +90.5 / +104.3    +2.5 / +128.0 / +200.4
Hold WNS, SS / TT / FF (ps)      +8.9 / +5.8 / +4.8        +20.2 / +11.7 / +6.2
Clock insertion, SS (ps)         230                       507
Port registers about the mean    13.6 ps                   22.5 ps
Synthesis cells                  21,744                    37,073
Placed cells                     31,288                    64,134
Utilization                      58.6%                     77.7%, banks counted
Wire                             274,578 um                1,305,532 um
Power (workload, typical)        68.5 mW                   563.5 mW
Static IR drop                   0.77%                     2.78% VDD, 2.64% VSS
Coverage, lines / branches       97.4% / 97.1%             98.7% / 98.0%
Mutants, all / control           21 of 30 / 17 of 20       28 of 30 / 15 of 20
===============================  ========================  ===============================

What passed at the top for the first time: crossings, after the scan-mode reset select
was built from kit cells (the raw texture reset now reaches only its two synchronizer
flops in functional mode), and equiv and rtl, after the banks' scan inputs were held
low in the RTL and gated by ``scan_en`` in the layout.

What failed:

* ``tl1_bank:mutants``: 21 of 30 (bar 85%). Three tests were added before this run and
  raised the count from 20. The nine survivors and their causes are in
  ``signoff/pending``.
* ``syros_tl1:lvs`` and ``drc``: "12 cells differ between the GDS and the database:
  u_bank1 (tl1_bank) is not at its place in the GDS, ...". The GDS merge found no LEF for
  the bank, because KLayout took the relative path from the DEF's folder, and placed
  every mirrored or rotated bank without its orientation offset. The DRC deck then saw
  overlapping banks (6.8 million markers). Fixed in commit 56fc783. On the GDS rebuilt
  with that fix from the same database, ``signoff run --only lvs,drc`` passed both
  ("lvs 7 of 7 items passed", "drc 3 of 3 items passed", 35 minutes).
* ``syros_tl1:ir``: "drop/VDD: 2.7761 % (at most 2), 19.4 mV at u_bank3 (280.608,
  325.569)", VSS 2.64% at ``u_bank2``. The worst drop lies over the top row of banks,
  farthest from the supply pins, with 548 mW of the 563 mW in the banks. A scratch
  build of the same sources with the M8 and M9 strap pitch halved (21.6 to 10.8 um,
  twice the straps, 52 supply pin shapes a net in place of 26) read 1.78% on VDD and
  1.62% on VSS with ``signoff run --only ir``. The new grid moved the placement, and
  ``--only slack`` on that build gave "setup/func/SS: -0.008837 ns, quad_line[460] to
  u_split.ready_pairs[12]; 5 of 16835 endpoints miss", against +2.5 ps in this run. The
  grid change is not committed, and waits for more margin on the intake path.
* ``syros_tl1:levels`` is open while the bank is open.
* Flat timing (own script): -8.5 ps of setup at SS in functional mode, 14 endpoints and
  -43.3 ps in total, all from ``quad_line`` inputs to the split's ready flops. The top
  alone meets +2.5 ps on these paths. The flat run takes the input budget's reference
  register at the mean clock arrival of all 62,927 registers, banks included (510.6 ps),
  where the top's own run counts only its 7,423 registers (491.7 ps), so the input
  budget starts about 19 ps later. Paths across the banks' pins meet with at least +124.9 ps of
  setup and +6.4 ps of hold. Hold across the hierarchy is +4.4 ps at FF.

The floorplan, scan shift, four-state reset, Vt share and port skew checks passed at
both levels.
