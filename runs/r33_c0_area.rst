.. ============================================================================
.. r33_c0_area.rst
.. C0 partition area given back by downsizing in place
.. ============================================================================

=============================================
r33 C0 Partition Area Given Back in Place
=============================================

Cause
=====

The C0 partition of r32 filled 48.2 % of its core (12,228 of 25,389 um2),
over the band of 44 to 48 %. It is B0's layout (47.7 %) with the patch, its
repair and 771 spare cells. B0's repair left many cells at larger drives
than their paths need: on the r32 database the flow's timer found 6,224
logic cells with 60 ps of setup slack, and 5,685 of them kept every limit
one drive down, about 99 um2 in all (mostly BUFx3, INVx2 and INVx3).

Fix
===

Round 2 of the C0 ECO, on extracted wires, now takes such cells one drive
down in place (commit 2058929). Four builds were judged with sign-off's
slack, transition and frozen checks (``--only slack,electrical,frozen``).
The following table gives them in order.

==============================  ===========  ================================
Build                           Given back   Slack and transition checks
==============================  ===========  ================================
60 ps of slack, restore only    91.2 um2     slack met (+0.6, +3.3 ps), 5
the cells that break a limit                 pins over 110 ps, worst 113.0 ps
                                             at ``_091289_/C1``
The same, smaller drive kept    72.5 um2     setup -0.1 ps from
only under 88 ps                             ``table_data[20]``, one pin at
                                             115.7 ps
60 ps, input drivers with 30    34.8 um2     every item met (+0.7, +3.1 ps),
ps, output under 70 ps                       48.0 % (12,193 um2), over
50 ps, input drivers with 15    45.8 um2     every item met (+2.1, +2.3 ps),
ps, output under 75 ps                       47.98 % (12,182 um2)
==============================  ===========  ================================

Every net of a resized cell is routed again. In the second build, the
table_data paths, which B0 left with about 1 ps of setup, lost 1.2 ps when
their nets were rerouted, and a BUFx3 taken to BUFx2 drove a rerouted net
at 115.7 ps. A cell therefore keeps its size when the driver of one of its
inputs has under 15 ps of setup, or when its new transition would be over
75 ps, which leaves about 35 ps for a longer route. The fourth build is the
one committed. It downsized 2,336 cells and moved 516 (0.73 % against the
2 % goal).

Results
=======

Both C0 levels and the C1 top were signed off again with ``--record``, and
the own checks, the hand-off packages and their checks, the write-bound
margin and the stepping read ran at C0 and C1. The following table compares
r32 and r33.

==============================  ==================  ==================
Figure                          r32                 r33
==============================  ==================  ==================
C0 partition verdict            SIGNOFF PASS        SIGNOFF PASS
C0 partition setup, hold        +1.1, +2.8 ps       +2.1, +2.3 ps
Partition cell area             10,701.2 um2        10,655.5 um2
Partition utilization           48.2 %              47.98 %
Partition power, traffic, TT    73.1 mW             73.0 mW
Cells resized, moved            36, 16              2,315, 516
C0 top verdict                  SIGNOFF PASS        SIGNOFF PASS
C0 top setup, hold              +2.4, +1.8 ps       +3.5, +1.8 ps
C1 top verdict                  SIGNOFF PASS        SIGNOFF PASS
Flat setup SS, hold FF          +7.6, +3.3 ps       +7.8, +3.6 ps
Skew within the partition, SS   70.1 ps             67.3 ps
==============================  ==================  ==================

The verdicts of the three runs::

  SIGNOFF PASS acs_port_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS acs_station_c0: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS acs_station_c1: 31 passed; not applicable: antenna, rebuilt, record

The own checks at C0 and C1 now fail only on the reset edge, which stays
listed (partition -390.0 ps, C0 top -677.1 ps and C1 top -681.5 ps at SS).
The metric check reads::

  PASS utilization (acs_port): 48.0 % of the core area (12182 of 25389 um2), limit 44 % to 48 %

The utilization row of C0 is removed from ``signoff/pending``. The hand-off
packages of C0 and C1 and their checks pass, the write-bound margin is
1.111 ns against the derived 1.000 ns, and the stepping read passes. The
D0 partition was not laid out again. On its r31 database the flow's timer
finds about 71 um2 that one drive step could give back, and C0 kept less
than half of its own such figure once rerouted nets were allowed for, which
would leave D0 near 48.1 %. The same estimate on the g1125 partition of
r30 gives at most about 205 um2, against the 484 um2 that its band needs.
