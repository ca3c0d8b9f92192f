.. ===========================================================================
.. design_review.rst
.. Plan review findings, fixes and coverage
.. ===========================================================================

=======================
Foyer-TTB Plan Review
=======================

1 Method
========

The plan was reviewed against the requirements before design work started,
by reading only the requirements and the plan. Each finding was worked
through as a concrete failing case. A second reading of the plan found cases
S1 to S6. The plan and this specification were fixed for every finding, and
each fix is covered by a bench run, an assertion or a flow check, as listed
in the tables below.

2 First review
==============

The findings of the first review are listed below.

===  ========  ==============================================================  ==============================================================  ==========================================
ID   Severity  Failing case                                                    Fix                                                             Covered by
===  ========  ==============================================================  ==============================================================  ==========================================
R1   high      At depth 12 a plain Gray count wraps 23 to 0 by changing three  Pointers count through the central 2 x depth codes of the next  assertion in ``elastic_buffer`` on every
               bits, so the core can read 9 words where there is 1.            power of two's reflected Gray sequence (binary 4 to 27 at       pointer step; bench run ``handoff`` (more
                                                                               depth 12), so every step changes one bit.                       than 24 words per lane, skewed lanes)
R2   medium    A lane reset clears the write pointer in one step, so the core  The reset flag crosses first, with a four-phase exchange. The   bench runs ``lane_reset`` and
               reads stale words or a mixed code.                              far side freezes its copy of the pointer while it is up.        ``core_reset``
R3   high      Configuration registers were never reset, so release and the    ``core_rst_n`` loads every core-side register with its          Icarus four-state run
               output controls were unknown after reset.                       default. A ring reset alone keeps them.                         (``make four-state``); bench run
                                                                                                                                               ``config``
R4   high      A release that waits for every lane stalls all lanes when one   The release never waits. A late lane gives missing towers,      bench run ``lane_reset``
               lane is in reset, and the others overflow.                      flagged, and its partner is read alone.
R5   medium    The top's AND of ``pair_ready`` is older than the head that     Lateness is decided in the partition at the release edge and    bench run ``phase``
               the partition reads, so the two disagree on lateness.           returned in the status word. The AND is only monitored.
R6   medium    A page switch splits one crossing across two pages.             The page is latched at release n for crossing n + 1.            bench runs ``handoff`` and
                                                                                                                                               ``page_phase`` (page writes performed at
                                                                                                                                               five phases of a crossing)
R7   medium    A saturated digitizer becomes an ordinary tower after the       A raw 255 or a clamp overflow gives 255 with the saturation     bench run ``calibration``
               pedestal and gain.                                              bit, and either saturated side forces the total to 511.
R8   high      The core clock budget of 560 ps leaves nothing for OCV or the   An unbranched trunk to the spine centre and a balanced tree,    ``make flat-timing`` on runs P14 and E7,
               port driver.                                                    budgeted at 525 ps derated and 95 ps of skew.                   core_clk at SS with the derates and the
                                                                                                                                               port driver over 17,360 registers:
                                                                                                                                               insertion 449.3 ps (limit 590), skew
                                                                                                                                               95.5 ps (limit 100, plan 95); whole chip
                                                                                                                                               setup +26.6 ps at SS, hold +2.4 ps at FF
R9   medium    A south row mirrored MX puts two partitions' SRAM pins over     The south row is placed R180.                                   macro placement stops on it;
               one SRAM.                                                                                                                       ``make targets``
R10  medium    A partition outline sized from the synthesis area reads 64% at  Core = first-synthesis area x 1.2 / 0.58.                       ``make targets``; CI floorplan check
               placement and up to 77% at routing.
R11  high      With one register per column the banks reach the framers at     Every bank's path to the framers has the same register          assertion at each framer input; bench run
               different latencies, breaking one word per slot.                count.                                                          ``workload`` (every port word for word)
R12  medium    The frame header could not carry a CRC error of its crossing.   Each partition sends a per-crossing status word, and the frame  bench run ``calibration``
                                                                               starts at a fixed offset after all eight have arrived.
===  ========  ==============================================================  ==============================================================  ==========================================

3 Second review
===============

The cases of the second reading are listed below. Each held for the plan.

===  ========  ==============================================================  ==============================================================  ==========================================
ID   Severity  Failing case                                                    Fix                                                             Covered by
===  ========  ==============================================================  ==============================================================  ==========================================
S1   high      A lane judged late once drops up to its next header, which is   A late lane drops every word until a header newer than the      bench run ``lane_reset``
               the late header itself, and then stays one crossing late for    last released crossing is at its head.
               ever.
S2   high      A lane that stops mid-crossing stalls its pair, and stale bank  Each word has a latest cycle ``D(k)``. A lane that misses it    bench run ``lane_reset``
               words go out unmarked.                                          is missing for the rest of the crossing, and its partner goes
                                                                               on.
S3   medium    Nothing defined the crossing number released after a core       Heads are kept current until the first release, which takes     bench run ``core_reset``
               reset.                                                          the number shown by most ready partitions. It is taken again
                                                                               after two crossings with every lane late.
S4   medium    The lookup offset gave energy to towers removed by the noise    A zero flag forces the calibrated value to exactly 0.           bench run ``calibration``
               cut or missing.
S5   medium    The tower order in a frame depended on the phase of a global    Each frame starts its own rotation at bank 0. Releases are      bench run ``core_reset``; framer
               rotation counter, which a core reset can restart.               held to a 25-cycle grid, so frames never meet on a bank.        assertion
S6   medium    A reset of one side of a toggle-handshake bridge could lose,    A four-phase level handshake that returns to idle after         bench run ``config``
               repeat or invent a write, and a write during core reset was     either reset, and a refused status during core reset.
               accepted unseen.
===  ========  ==============================================================  ==============================================================  ==========================================
