.. ============================================================================
.. r31_d0_c0.rst
.. D0 laid out again, C0 ECO with useful skew
.. ============================================================================

============================================
r31 D0 Laid Out Again and the C0 Useful Skew
============================================

D0
==

The D0 top of r30 read a minimum period 1.8 ps over the cycle from its
partition's timing view. The view takes the flow's own extracted timing,
which read the length decode's path into ``u_front.u_decode.next_low[2]``
1.8 ps short, while the partition's sign-off passed it by 10.4 ps. The D0
partition's repair on extracted wires now keeps 8 ps of setup in hand
(commit 0fd78bf), and D0 was laid out again at both levels. Both levels
were signed off with ``--record`` and the D0 own checks ran.

The following table compares the two runs.

==============================  ==================  ==================
Figure                          r30                 r31
==============================  ==================  ==================
Partition verdict               SIGNOFF PASS        SIGNOFF PASS
Partition setup, hold           +10.4, +1.8 ps      +9.7, +0.5 ps
View minimum period             942.8 ps            934.2 ps
Top verdict                     SIGNOFF FAIL        SIGNOFF OPEN
Top setup, hold                 +24.0, +3.8 ps      +27.4, +0.6 ps
Flat setup SS                   -1.8 ps             +6.8 ps
Top cell power, traffic         6.806 mW            7.114 mW
Top hold buffers                751                 672
Partition utilization           48.1 %              48.3 %
==============================  ==================  ==================

The top's sign-off is open on its cell-power goal alone::

  OPEN  goals        3 of 4 items passed
          fail cell_power_mw: 7.1139 (at most 6.727)

The goal has now been missed by three layouts of the top (7.040, 6.806 and
7.114 mW). The reset edge misses by -385.6 ps in the partition and -797.9 ps
at the top, the top has 672 hold buffers against 502, and the partition
fills 48.3 % of its core. All stay in ``signoff/pending``.

C0
==

The C0 partition of r30 missed setup by 12.9 ps from
``u_front.u_resolve.carry_count`` through the patch's cone into
``u_front.u_ingress.ready_reg``, output setup by 7.7 ps from the reset
synchronizer to ``table_ready``, and one transition by 1.3 ps. The C0 ECO
now gives the patch's slowest ends useful skew (commit ab524e7). The ingress
ready register and the egress skid flag each get two clock buffers of their
own, about 38 ps at SS, since their own paths keep over 100 ps of setup.
The synchronizer's output stage takes a clock buffer of its own from the
net two levels above its leaf. Data nets are buffered to 90 % of the
transition limit, and the repair keeps 5 ps of hold in hand.

Several builds were judged with sign-off's slack and transition checks
alone (``--only slack,electrical``). The following table gives them in
order.

==============================  ============================================
Build                           Slack and transition checks
==============================  ============================================
Ready register late, both       setup -20.0 ps egress_ready to the skid
synchronizer stages early       flag, -12.2 ps into ready_reg, -6.4 ps
                                idle_cycles[2]; table_ready met
Patch pins moved to the source  setup -20.8 ps, 74 transitions over
of the repair's buffer chains   (the chains carried the long wires)
Skid flag late too, output      setup -6.3 ps idle_cycles[2], hold -1.9 ps
stage from two levels up        on table_index[5]; table_ready +4.0 ps
The same with 5 ps of hold      setup -7.8 ps idle_cycles[2]; hold +1.6 ps;
kept in hand (ab524e7)          every transition met
==============================  ============================================

The last miss lies on an input window that B0 left with under 8 ps of hold
at FF and about one hold buffer's delay of setup (``idle_cycles[2]`` into
``u_clocking.idle_limit[2]``). The ECO's hold repair added a third hold
buffer there, which costs 30 ps at SS. The ECO now keeps the paths from the
``idle_cycles`` inputs as B0 built them (commit 60709e4), and the slack and
transition checks then pass every item. The partition's view reads a
minimum period of 933.3 ps.

The C0 top was laid out again on that partition and judged by the same
checks. It meets its minimum period and misses setup by 1.0 ps on three
ends from ``egress3_ready`` into ``u_port3/egress_ready``, against 14.4 ps
in r30::

  fail setup/func/SS: -0.000953 ns (at least 0), egress3_ready to
  u_port3/egress_ready; 3 of 7435 endpoints miss

The first whole sign-off run of the C0 partition stopped in its netlist
reader, because each skew buffer's output net had the buffer's own name,
and the same nets lacked parasitics. The nets now take names of their own,
and the partition was built and signed off again with ``--record``. The
run fails two items::

  FAIL  frozen       5 of 6 items passed
          fail clock_tree: 8 changes: c0_clock_delay_1 (added), ...
  FAIL  slack        40 of 42 items passed
          fail hold/func/FF: -0.000343 ns (at least 0), idle_cycles[2] to
          u_clocking.idle_limit[2]$_DFF_P_/D

C0 keeps B0's clock tree frozen, so the useful skew cannot stand as it is.
Every setup, output and transition item passes with it. The C0 and C1 tops
were not signed off in whole.

C1
==

The spare mapping now proves the term that it picks (commit b5d8470). It
compares the changed registers' next states in the mapped netlist with the
C1 synthesis as combinational cones, and takes the first AND of nearby nets
that is proven equal. On the r30 C0 top it chose an AND of four nets,
proved in 0.5 s, and rejected the r30 term AND(_05062_, _07526_, net1) with
a STATUS read in which ``core_pending`` is set. On the C0 top of r31 it
took the same term, proved in 1.0 s, and the C1 top was built with it.
Sign-off's equivalence, RTL and slack checks on that top pass equivalence
and RTL and miss setup by 1.0 ps, as C0's top does.
