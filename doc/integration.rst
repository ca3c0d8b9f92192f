.. ===========================================================================
.. integration.rst
.. Notes for chip and board integration
.. ===========================================================================

===========================
Foyer-TTB Integration Notes
===========================

1 Views
=======

The block is delivered as the views listed below, all written by ``make
handoff`` from the routed results of both levels into
``build/handoff/<level>/``. None of them is committed.

================================  =============================================================
View                              File
================================  =============================================================
GDS                               ``<level>.gds``
LEF abstract                      ``<level>.lef``
Liberty, one file a corner        ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
Routed netlist                    ``<level>.v``
Parasitics                        ``<level>.spef``, from the flow's final extraction
Constraints, one file a mode      ``<level>_func.sdc``, ``<level>_shift.sdc``, standalone
================================  =============================================================

Each Liberty view is written in a session with that corner alone, from
constraints without input drivers, so that the integrator's own drivers are
not counted twice.

2 Clocks and resets
===================

``core_clk`` must be the 1.0 GHz clock of the card PLL, 25 times the crossing
rate, and it enters at the southwest corner. Each lane clock comes from its
own SerDes and may run at any phase to the core clock. ``ring_clk`` is an
independent 100 MHz clock.

Every reset input is asynchronous and active low, and is synchronized inside
its own domain. Each reset must be held for at least four cycles of its own
clock with the clock running. The resets may be applied in any order and
alone. A usual start-up is:

1. Release ``ring_rst_n`` and ``core_rst_n``.
2. Release the lane resets once the SerDes has recovered its clocks.
3. Program the lookups of a page that is not in use, the noise cuts,
   pedestals and thresholds through the ring, then select the page.
4. Set ``release_offset`` so that every lane's header reaches its buffer
   head before the release, with the skew of the lanes within
   ``ELASTIC_DEPTH - 4`` words.
5. Start ``crossing_marker``, one pulse every 25 core cycles.

The first release after a core reset takes its crossing number from the
lanes, and the lanes are on time from the crossing after it.

3 Configuration ring
====================

The ring runs through the chips of a crate. The controller sends one request
at a time and waits for its response before the next. A response with status
1 was refused because the core was in reset, and must be sent again. The
address map and registers are in section 8 of the specification.

4 Timing at the pins
====================

The budgets at the pins are those of the interface, counted from the mean
clock arrival at the registers behind them. Each input is characterized with
a ``BUFx4_ASAP7_75t_L`` driver and each output with a 10 fF load. Every
asynchronous input (the resets) is bounded by a maximum delay of 700 ps
from the pin to its first synchronizer stage.

5 Power
=======

The top's supply pins are its M7 straps. The static drop is budgeted at 1.5%
in the top and 1.0% in each partition. For the IR analysis each lookup SRAM
draws 4 mW and each bank 2.5 mW at 1.0 GHz.

6 Limits of use
===============

A vote for the crossing number needs the lanes of most partitions to show
their header about 17 cycles or more before the release. Otherwise the chip
can settle one crossing behind its lanes until the next resynchronization
(section 5.2 of the specification), so the release offset must leave that
margin.

Writing ``release_offset`` in traffic stops releases until 127 cycles after
the last one and then resynchronizes, which costs at most one crossing.
