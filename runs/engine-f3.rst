engine-f3: the engine signed off
================================

The engine's layout is that of run engine-f2 (its GDS streamed again from the same DEF). The bench gained one
check, which the control-logic mutant bar asked for: after a core reset during an attempt, a read of a random
accumulator-window cell must be answered OKAY, since the interface serves the window once the core is idle and
no engine request is pending (Interface, Accumulator window). A request valid that kept its state through the
reset would hold the readout port and fail the read. Shown failing on an RTL copy without that reset (see
own-checks).

``signoff run signoff/engine.toml -j 4`` on the tree of the commit that adds this record::

  PASS  mutants      2 of 2 items passed, 758 s
        all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
        control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)
  figures: ... power_mw=4.9645 period_ns=8.68 setup_slack_ns=2.0092 hold_slack_ns=0.038536
  SIGNOFF PASS engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The six survivors change nothing that the ports can show: the clock gate's drain count (three mutants) only keeps
the idle engine's clock running longer, ``start`` and ``eng_saturated`` without a reset are overwritten at the
first clock edge of the reset or by every START before they are read, and the ``start`` condition of
``stage_begin`` would need a START within four cycles of a request, which the control never issues. A check on
the engine's internal clock enable was tried and left out: the design check refuses a bench that reaches inside
the design, and the gate-level runs have no such name.
