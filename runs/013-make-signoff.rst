Run 013: make signoff, and run 014: the top again with its port buffers kept
============================================================================

Run 013 is ``make signoff SIGNOFF_FLAGS=--record`` (8 threads) on commit ``693fd28``,
from an empty build folder. The commits after it up to ``7339fc3`` change documents only. Both levels were rebuilt to GDS. The bank came out byte for
byte as in run 007, since none of the changes since then reach its flow, and the top as
layout 009i of run 009.

Run 013
-------

The bank's sign-off ended SIGNOFF OPEN, with mutants its only open item (25 of 30, run
012). Its figures are those of run 007 but for the bench's (2,773 cycles) and power
(71.6 mW, now from the bank's own workload).

The top's sign-off failed the electrical check::

  FAIL  electrical   12 of 13 items passed, 4559 s
        fail port_buffers: 5 ports meet logic with no buffer or pad between:
        csr_wdata[0], csr_wdata[1], csr_wdata[2], csr_wdata[3], csr_wdata[4]

and was stopped by the machine's memory limit after 76 minutes, while other sign-off
runs shared the machine. Ir, DRC, slack, equivalence, the RTL comparison and crossings had
passed by then. The project's checks that followed passed the floorplan targets, scan
shift, four-state reset, Vt share and skew, and failed flat timing by 0.25 ps of hold at
FF, on ``l2_fill_data[196]`` into ``u_fill.beat_data[196]``, whose capture flop sat 27 ps
after the mean arrival.

The port buffers that ``buffer_ports`` adds at detailed placement had been taken away by
the repair that follows it, in the same stage. The setting that keeps them was read only
from the clock tree on. Run 007 had passed the same check because other buffers stood on
these ports there.

Fix
---

The top's placement stage reads the top's repair settings too, so port buffers stay
from the moment they are placed. With them kept, the repair drove part of one top scan
chain with CKINVDCx20 repeaters, which the floorplan check's chain trace did not follow
(chain 22 stopped after 284 flops) although the scan shift simulation passed on all 232
chains. The trace now passes through those inverters, and still fails its damaged cases.

Run 014
-------

The top was rebuilt from placement on commit ``4f3aeca`` with the bank of run 013, and
signed off whole with ``signoff run signoff/syros_tl1.toml --record``. The project's
checks were run on the same build folder by ``make check-flat check-skew
check-floorplan check-own``, the floorplan check with the trace of ``93373a5``.

Its sign-off failed the electrical check on one port::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: l2_fill_valid

In the final netlist ``l2_fill_valid`` drives an inverter and an OR gate: a repair after
the tree rebuilt the logic of the fill beat's clock gate enable behind the port and hung
its gates on the port's own net. The layout tool's setting keeps port buffers only where
a buffer is alone behind the input. Setup (+38.4 ps at SS), hold (+5.7 ps at FF), IR
(1.39% on VDD, 1.34% on VSS), LVS, equivalence, the RTL comparison, crossings, clocks,
power, coverage (98.7% of lines, 98.0% of branches), mutants (28 of 30, control 15 of
20), DRC, routing and the goals passed, and the levels check stayed open while the bank
is open: SIGNOFF FAIL on the electrical item alone. Its figures renewed the top's rows of
``runs/signoff.csv``. The project's checks passed: flat timing in both
modes at SS and FF, skew and insertion, scan shift, four-state reset, Vt share and the
floorplan targets. The figures are in the README's targets table.

Run 015
-------

A second fix held each input's buffer and its net untouched from the moment
``buffer_ports`` places them (on a side branch). The top rebuilt with it passed the
electrical and slack checks of a partial sign-off (+40.5 ps of setup at SS, +0.5 ps of
hold at FF, in both modes), and every switching input drove only its buffer. Its flat
run failed hold at FF by 2.5 ps on 10 ends, where run 014's passed with +4.1 ps, so it
was not merged, and the port stays open in ``signoff/pending``. It was not signed off
whole.
