Runs
====

One row per run that decided something. WNS and TNS are setup figures at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and 3% uncertainty; hold is
the worst hold slack at the fast corner where it was measured. Overflow is global
routing overflow and DRC the router's violation count; a dash means that the run did
not reach that stage. Area is the core area, with utilization in brackets.

=====  ========  ==========  ==============  ========  =======  =========  =========  =====  =====================
Run    Commit    Level       Stage reached   WNS (ps)  TNS      Hold (ps)  Overflow   DRC    Area (um2)
=====  ========  ==========  ==============  ========  =======  =========  =========  =====  =====================
001    d97bd7d   both        synthesis       see 001   see 001  -          -          -      -
002    6da40e9   tl1_bank    placement       +69.7     0        -5.2 (1)   -          -      18,616 (54.9%)
003    e8cac34   tl1_bank    placement       +47.1     0        -          -          -      18,664 (54.6%)
003    e8cac34   syros_tl1   placement       -466.6    (2)      -          -          -      die 215,595
004    e1249fb   tl1_bank    sign-off        +51.1     0        +4.8       0 (3)      0      18,633 (57%)
005    7c8d740   tl1_bank    routing         +31.8     0        +4.4       -          0      19,166 (55%)
005    7c8d740   syros_tl1   placement       +36.3     0        -          -          -      die 221,212
006    9347aff   tl1_bank    sign-off        +51.1     0        +4.8       0          0      -
006    9347aff   syros_tl1   sign-off        -134.6    -        +3.2       0 (3)      0      die 221,212
007    643939c   tl1_bank    sign-off        +32.5     0        +4.8       72 (5)     0      19,166 (58.6%)
007    643939c   syros_tl1   sign-off        +2.5      0        +6.2       3,608 (5)  (4)    218,984 (77.7%)
008    (6)       tl1_bank    global route    +5.8 (7)  0        +7.1 (7)   17 (5)     -      19,166 (58.5%)
009i   2959e97   syros_tl1   routing         +15.5     0        -          3,040      0      218,984 (8)
010    d0b37f4   syros_tl1   IR only         -5.1      -        +8.9       -          0      218,984
013    693fd28   tl1_bank    sign-off        +32.5     0        +4.8       70 (5)     0      19,166 (58.6%)
013    693fd28   syros_tl1   sign-off        -         -        -          3,040      0      218,984 (9)
014    4f3aeca   syros_tl1   sign-off        +38.4     0        +5.7       3,061      0      218,984 (77.6%) (10)
016    ac7d35c   tl1_bank    sign-off        +32.5     0        +4.8       70 (5)     0      19,166 (58.6%)
016    ac7d35c   syros_tl1   routing (11)    +5.9      0        +12.2      1,257      0      218,984 (12)
017    d493381   syros_tl1   routing (11)    +13.5     0        +12.2      1,176      0      218,984
018    03d1df8   tl1_bank    sign-off        +32.5     0        +4.8       70 (5)     0      19,166 (58.6%)
018    03d1df8   syros_tl1   sign-off        +22.3     0        +9.3       1,176      0      218,984 (13)
019a   bd3086d   syros_tl1   routing (11)    +13.4     0        +12.1      1,237      0      218,984
020a   (6)       syros_tl1   routing (11)    +29.8     0        +12.0      1,208      0      218,984
020b   (6)       syros_tl1   routing (11)    +24.5     0        +12.0      1,319      0      218,984
020c   b1927ec   syros_tl1   routing (11)    +25.5     0        +12.0      1,319      0      218,984
021    d59b4fd   tl1_bank    sign-off        +32.5     0        +4.8       70 (5)     0      19,166 (58.6%)
021    d59b4fd   syros_tl1   sign-off        +42.6     0        +11.2      1,319      0      218,984 (77.7%) (14)
022    ef262a6   tl1_bank    sign-off        +32.5     0        +4.8       70 (5)     0      19,166 (58.6%)
022    ef262a6   syros_tl1   sign-off        +42.6     0        +11.2      1,319      0      218,984 (77.7%) (15)
023a   997f97a   tl1_bank    RTL bench       -         -        -          -          -      - (16)
023b   6b50356   tl1_bank    RTL bench       -         -        -          -          -      - (17)
024    6f36eab   tl1_bank    sign-off        +32.5     0        +4.8       70 (5)     0      19,166 (58.6%)
024    6f36eab   syros_tl1   sign-off        +42.6     0        +11.2      1,319      0      218,984 (77.7%) (18)
025    d6ae7ed   both        hand-off views  -         -        -          -          -      - (19)
026    a8ad86d   tl1_bank    sign-off        +32.5     0        +4.8       70 (5)     0      19,166 (58.6%)
026    a8ad86d   syros_tl1   sign-off        +18.8     0        +10.6      1,325      0      218,984 (77.8%) (20)
=====  ========  ==========  ==============  ========  =======  =========  =========  =====  =====================

(1) Hold at the input ports before clock tree synthesis and hold repair, slow corner,
ideal clocks.

(2) -1,162 ns in the flow's own mode, where ``scan_en`` is left free and 6,849 scan
paths with a half-period input delay fail. Run 003 gives the causes.

(3) No edge over the real track capacity; 8 to 22 edges one track over the capacity
left after the router's reserve.

(4) The router left no violation. The sign-off DRC run failed on a GDS with misplaced
banks; see run 007.

(5) Tracks over the capacity left after the router's reserve, at the last global
route: on 70 edges of the bank, none short of real tracks, and on 3,074 edges of the
top, 45 of them short of real tracks. Detailed routing left no violation at either
level. From run 008 on, the figure is the count of edges over that capacity after the
first global route, on the bank in run 008 and on the top after it.

(6) Built on a side branch that was not merged; the record gives the settings.

(7) Estimated on the repaired global routes.

(8) Timed at SS as sign-off does it, on OpenROAD's extraction of the final DEF, in a
diagnosis script; run 009 gives the other layouts of the run.

(9) Stopped by the machine's memory limit after 76 minutes, with the electrical check
failed on five port buffers; see run 013.

(10) SIGNOFF FAIL on one port buffer in the electrical check; see run 013.

(11) On the layout tool's extraction, at the end of the flow.

(12) Its sign-off was stopped after 44 minutes; see run 016.

(13) SIGNOFF FAIL only on a pending row with nothing left under it; see run 018.

(14) SIGNOFF OPEN only on the levels check, open while the bank is; see run 021.

(15) As run 021, whose sources it repeats with the ECO bank's pending row. Stopped when
the ECO top's sign-off began and resumed on the same sources; the ECO top then read
SIGNOFF OPEN on levels alone (+41.5 ps setup at SS, +10.9 ps hold at FF at 892.9 ps);
see run 022.

(16) Bench, coverage and mutants only: the bank's bench with its SRAM probe catches 29
of 30 mutants (was 25), but the design check fails on it, since the probe is bound
inside the design; withdrawn by 6b50356. Run 023, make signoff on the same commit, was
stopped with the session before it ended; see run 023.

(17) Design, bench, coverage and mutants on the probe's withdrawal: 25 of 30 mutants,
as run 012; see run 023.

(18) As run 022, on the same design, bench and flow sources, from an empty build
folder in one piece (3 hours 17 minutes); every figure equal; see run 024.

(19) The hand-off views of run 024's databases, base and ECO, with the new check that
every clock-to-output and insertion arc is shorter at each faster corner: PASS at both
levels, and the damaged case with slow delays in the bank's fast view fails; see run
025.

(20) The scoreboard's slot reuse mended and the top laid out again, ``make signoff``
from an empty build folder in one piece (3 hours 20 minutes): the bank as run 024, the
top SIGNOFF OPEN on levels alone at both periods (ECO: +15.3 ps setup at SS, +10.6 ps
hold at FF at 892.9 ps); see run 026.
