.. ============================================================================
.. r17_b0_eco.rst
.. B0 timing ECO on the routed A0 layouts
.. ============================================================================

=================
r17 B0 Timing ECO
=================

B0 differs from A0 in two limits: the hold uncertainty is 10 ps (5 ps at A0)
and the maximum data transition is 110 ps (160 ps at A0). The ECO
(``make b0 b0-station``, ``flow/b0/eco.tcl``) ran on the routed A0 databases
of r16, the layouts of commit 8d842c5, with the clock tree, every register,
every macro, the pins and the outline held fixed. The flow ran with 4
threads and took 4 minutes for the partition and 6 for the top. The stage
was first tried on the layouts of commit 337d6c1, which gave the same
classes of misses.

1 Misses before the ECO
=======================

The A0 databases were timed with the B0 constraints in the stage's first
session, with each corner's SPEF read before the constraints as sign-off
reads them. Hold is listed against the repair margin of each level (8 ps in
the partition, 2 ps at the top).

The following table gives the hold ends at FF by class.

===========  ==============  ======  ============  =======
Level        Class           Missed  Under margin  Worst
===========  ==============  ======  ============  =======
acs_port     boundary input  0       272           +2.8 ps
acs_port     gated branch    0       1,430         +3.1 ps
acs_port     free branch     0       45            +3.2 ps
acs_station  boundary input  4       13            -1.4 ps
===========  ==============  ======  ============  =======

Hold at SS was met everywhere. The top's misses are APB inputs into the
bridge's holding registers (``apb_pwdata`` into ``u_bridge.hold_wdata``).

The partition had 13 nets over the 110 ps data transition at SS in the
flow's timing, 7 of them long nets (43 to 69 um) and 6 with a weak driver,
the worst at -12.2 ps. At the top the flow read none, but sign-off read
118.1 ps on ``rebuffer7957/A`` and two more pins over 110 ps. These are M7
wires of about 120 um that cross a partition between repeaters in the
channels, where the flow read 77 ps. The flow also lists one clock net of the
top (``clknet_2_0__f__03416_``, 142.7 um, 16 loads) 41 ps over the 60 ps clock
path limit at SS. The tree is frozen, and sign-off judges clock transition at
register clock pins at TT, where the top reads 32.0 ps, so it was left.

2 Repair
========

The stage runs twice. The first round works on the A0 wires and the second
repairs what the new wires cost, on extracted ones. Each round marks the
tree, the registers, the clock gates and the macros don't-touch, buffers the
data nets to 95 % of the transition limit, repairs hold to the level's
margin at the ends that miss it, and repairs setup without rebuilding logic.
The cells that the repair left unchanged are LOCKED while the new and
resized cells are legalized, and the nets of every changed cell are routed
again.

At the top, a first attempt gave the 14 long M7 nets on which the flow read
over 55 % of the limit a 0.16 um wide M7 rule. Sign-off then read 131 ps,
with 14 pins over the limit, so it was taken out. The stage now gives the
drivers of those nets ``BUFx24_ASAP7_75t_SL``, which leaves less of the
transition to the wire, and sign-off read every pin under 110 ps.

::

  acs_port round 1: Found 26 slew violations. Resized 2 instances. Inserted 24 buffers in 24 nets.
  acs_port round 1: Found 1748 endpoints with hold violations. Resized 141 instances. Inserted 1666 hold buffers.
  acs_port round 1: 1839 cells changed, 3674 nets to route again. Number of violations = 0.
  acs_port round 2: Found 8 endpoints with hold violations. Inserted 12 hold buffers.
  acs_station round 1: 14 drivers of long nets take BUFx24_ASAP7_75t_SL
  acs_station round 1: Found 13 endpoints with hold violations. Resized 7 instances. Inserted 7 hold buffers.
  acs_station round 2: 0 cells changed, 0 nets to route again

The following table gives the changes against the A0 database of each level.
Moved cells are A0 cells that the legalizer shifted beside a resized
neighbour.

=============================  ============  ============
Figure                         acs_port      acs_station
=============================  ============  ============
A0 cells (fill aside)          69,232        28,998
Cells added                    1,702         7
Cells resized                  145           21
Cells moved                    12 (0.02 %)   13 (0.04 %)
Cells removed                  0             0
Nets routed again              3,702         63
Router violations              0             0
Hold buffers at A0             4,126         998
Hold buffers at B0             5,804         1,005
=============================  ============  ============

The B0 netlists of both levels are equivalent to their RTL and to their A0
netlists (``make equivalence-b0``, four proofs, each exit 0).

3 Results
=========

The own checks passed at B0 (``make own-checks-b0``), among them flat timing
of the B0 station, skew, hold buffers, SLVT share and the scan shift through
all 44 chains.

::

  PASS setup_func (acs_station flat slow): worst slack 9.6 ps, TNS 0.0 ps, 0 failing ends, limit 0 ps
  PASS hold_func (acs_station flat fast): worst slack 2.4 ps, TNS 0.0 ps, 0 failing ends, limit 0 ps
  PASS hold_buffers (acs_port): 4.39 % of the cell area (5804 buffers, 450.3 of 10249.0 um2), limit under 8 %
  PASS hold_buffers (acs_station): 3.71 % of the cell area (1005 buffers, 84.5 of 2277.4 um2), limit under 8 %
  PASS idle-power acs_station: idle 4.259 mW is 2.15 % of full load 198.130 mW (limit 15 %)
  own checks passed: scan-shift reset-x metrics flat-timing idle-power

Both levels were judged by whole sign-off runs of their B0 configurations
(``signoff/acs_port_b0.toml``, ``signoff/acs_station_b0.toml``) with
``--record``, from a clean checkout of commit 102095e. Each configuration
includes a limits file of its own that repeats every A0 limit with the B0
figures, a ``[frozen]`` table whose start is the routed A0 DEF, and a goal
that holds moved cells to 2 % of the start's cells.

::

  SIGNOFF PASS acs_port_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup/func/SS 0.009036 ns (at least 0), table_data[36] to u_table_port.data_q[36]$_DFF_P_/D
    hold/func/FF 0.005113 ns (at least 0), u_table_port.write_data[42]$_DFF_P_/QN to slot[0].u_slot_check.u_replica.u_macro/wd_in[42]
    slew/func/SS 0 pins over; worst _059999_/A 0.1063 ns (at most 0.11)
    frozen: ports, logic, clock_tree, pins, pin_order, outline: 0 changes
  SIGNOFF PASS acs_station_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
    setup/func/SS 0.018222 ns (at least 0), ingress1_valid to u_port1/ingress_valid
    hold/func/FF 0.001477 ns (at least 0), apb_pwdata[8] to u_bridge.hold_wdata[8]$_DFFE_PP_/D
    slew/func/SS 0 pins over; worst u_log_u_log_low_u_macro_clock_buffer/A 0.1027 ns (at most 0.11)
    frozen: ports, logic, clock_tree, pins, pin_order, outline: 0 changes

The partition's run took 50 minutes and the top's 58, of which DRC took
29. Sign-off counted 0.018 % of the partition's cells and 0.071 % of the
top's as moved, against the goal of 2 %.

The following table compares the B0 figures with A0's.

=================================  ============  ============
Figure (sign-off)                  A0 (r16)      B0
=================================  ============  ============
Hold uncertainty                   5 ps          10 ps
Partition setup at SS              +24.7 ps      +9.0 ps
Partition hold at FF               +5.6 ps       +5.1 ps
Partition worst data transition    117.4 ps      106.3 ps
Partition moved cells              n/a           0.018 %
Top setup at SS                    +22.2 ps      +18.2 ps
Top hold at FF                     +2.5 ps       +1.5 ps
Top worst data transition          118.1 ps      102.7 ps
Top moved cells                    n/a           0.071 %
Flat setup at SS                   +10.2 ps      +9.6 ps
Flat hold at FF                    +3.7 ps       +2.4 ps
Hold buffers, partition            3.21 %        4.39 %
Hold buffers, top                  3.70 %        3.71 %
=================================  ============  ============

The partition's worst setup is on the north inputs into
``u_table_port.data_q``, where the 213 ps inside the cycle also carry the
hold delay that the wider uncertainty asks for.
