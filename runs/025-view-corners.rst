Run 025: each corner's timing view against the others
=====================================================

Question
--------

A block's timing view written in a session with several corners loaded takes the slow
corner's clock to output in its fast view too, which hides hold misses at the level
above. Do the bank's views, which the top is built with, and the hand-off views of both
levels each carry their own corner's delays?

Reading
-------

The flow already writes the bank's views one corner per session, from the constraints
without their input drivers (``flow/backend.mk``, bank views; ``flow/handoff.mk`` for
the top's views). Read from run 024's build, the clock-to-output of the bank's
``mreq_valid`` at the tables' first point is 291.63 ps in the slow view, 215.45 ps in
the typical and 171.88 ps in the fast.

No check held this, so a change to the flow could have brought the fault back
unseen. The hand-off check (commit ``d6ae7ed``) now reads each level's SS, TT and FF
views and requires every clock-to-output and clock-insertion arc, at the first point of
its table, to be shorter at TT than at SS and at FF than at TT. Setup and hold
constraints are differences of two delays and are not held to an order.

Results
-------

``make handoff`` and ``make handoff-eco`` on run 024's databases, at ``d6ae7ed``:

===========  ==========  ==============  ===================  =======
Hand-off     Level       Arcs compared   FF over SS           Verdict
===========  ==========  ==============  ===================  =======
base         syros_tl1   6,276           0.56 to 0.68         PASS
base         tl1_bank    1,024           0.55 to 0.64         PASS
ECO          syros_tl1   6,276           0.56 to 0.68         PASS
ECO          tl1_bank    1,024           0.56 to 0.64         PASS
===========  ==========  ==============  ===================  =======

``make check-handoff-cases`` gives the bank's fast view the slow view's tables under
the fast library's name; the check fails on it as it must (1,024 of 1,024 arcs out of
order; the first, ``bubble_req``'s clock-to-output, reads 306.63, 226.97 and 306.63 ps
at FF, TT and SS). The other three cases fail as before.

No layout or sign-off was run; the figures of run 024 stand.
