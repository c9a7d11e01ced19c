.. ============================================================================
.. r27_d0_layouts.rst
.. D0 layouts of both levels, power at full load and sign-off
.. ============================================================================

=====================================================
r27 D0 Layouts, Power at Full Load and Sign-Off
=====================================================

Revision D0 was laid out anew at both levels with ``make d0`` (``GRADE=d0``,
build folder ``build/d0``) from the D0 sources (``eco/c0.patch``,
``eco/c1.patch`` and ``eco/d0.patch`` on ``rtl/``), with the A0 floorplan
and the B0 hold and transition figures. Each build below changed one thing
and was judged by sign-off's power check in the traffic window (3826.4 to
6651.9 ns, as in r26) and by the hold buffers that the flow inserted. The
figures of the last build come from the sign-off runs of Section 5.

1 Builds
========

The following table gives the figures of each build. Partition and top
power are standard-cell power, ``power_mw - macro_power_mw``, against
C1's 47.268 and 7.474 mW (r26).

=====  =========================================  =========  ==========  =========  ==========
Build  Change                                     Partition  Partition   Top        Top hold
                                                  mW         hold bufs.  mW         buffers
=====  =========================================  =========  ==========  =========  ==========
1      D0 RTL with gates below the stage gates,   41.269     6,249       n/m        2,302
       grade's record-branch rule at the top
2      gates on the root clock with the stage     39.751     3,900       n/m        9,227
       advance in their enables; top leaves
       moved to 15 ps ahead of the partitions
3      top: no record-branch step                 39.751     3,900       n/m        1,230
4      top: SRAM clocks off the gated branches,   39.751     3,900       6.991      1,516
       electrical repair on global routes
5      top: output port buffers sized down, no    39.751     3,900       6.671      1,068
       repair on global routes
6      gate leads no longer reach the gated       40.065     5,207       n/m        3,306
       registers at placement
7      top: north pins at release 1.3's places    40.065     5,207       6.614      581
8      partition: the grade's scan split; top:    39.898     4,429       6.707      833
       SRAM buffers on separate branches
=====  =========================================  =========  ==========  =========  ==========

n/m: not measured.

Build 1 put each record gate below its stage gate. The tree builder
balanced every register to the deepest level, so the partition's mean
clock latency rose from 170 to 203 ps at FF (placement estimates), the
non-common part of every stage-to-stage path grew with it, and hold repair
added buffers on the qf data and slot records (481 on ``td_data``, 509 on
``ck_data``, 406 on the verdict headers). From build 2 the record gates take
the root clock and AND the stage advance into their enables, so they stand
at the stage gates' level: the latency fell back to 170 ps and the hold
buffers to 3,900, against C1's 5,712, of which 1,650 remain on the ingress
spare data (2,464 in C1, where the ingress hold margin was 20 ps).

From build 6 on, the placement stage models each leaf gate 40 ps ahead of
its registers (P4). The first builds set that latency on the gate's clock
pin alone, and the timer carried it on to every pin that the gate drives,
so all 12,715 gated clock pins were timed 40 ps early at placement. Setting
those pins back to the ideal arrival changed the placement repair little
(11,416 cells sized up against 9,722 with the fault, 2,240 in A0), so the
faulty model was not what made D0's cells larger.

2 Gate Enables
==============

Each gate's enable slack is written at placement, with the modelled lead
and estimated wires (``place/reports/gate_enables.rpt``), and after the
tree with propagated clocks, before repair (``cts/reports/gate_enables.rpt``).
In build 1, with the record gates below the stage gates, the TA record
gates met +127 to +174 ps at placement and -76 to -26 ps after the tree,
and the TA write gate +65 and -57 ps: the enables out of HX lost their
margin once the gates' real lead showed, as P4 expected, and the repair
after the tree closed them. On the root clock (build 2 on) no enable path
was among the failing ends after the tree.

3 Power
=======

The partition's standard-cell power in the traffic window falls from
47.268 to 40.065 mW (84.8 %) in build 6, by kind as in the following
table (mW, ``flow/d0/power_breakdown.py`` on sign-off's instance table),
and to 39.898 mW (84.4 %) in build 8.

=====================  ========  ========  =======
Kind                   C1 (r26)  D0        Change
=====================  ========  ========  =======
Tree buffers           7.692     5.600     -2.092
Clock gates            0.024     0.047     +0.023
Register clock pins    17.691    11.843    -5.848
Register data          7.868     6.981     -0.887
Logic                  12.262    13.893    +1.631
Hold buffers           1.731     1.701     -0.030
Standard cells         47.268    40.065    -7.203
=====================  ========  ========  =======

The register clock pins row, the largest of r26, falls by a third, and the
tree below the gates with it. Logic rises because D0 is laid out to B0's
110 ps transition from the start, which buffers more than A0 did, and by
the gates' enable logic. In the workload's RTL run the register bits take
109.5 M clock edges against C1's 164.4 M (``make activity-d0``).

4 The Top's Hold Buffers
========================

C1's top has 1,005 hold buffers, 802 of them on ``log_data`` into the
record buffers' beat registers, and D0's goal is at most 502. The beat
registers are the first stage behind ``log_valid`` and ``log_data`` and stay
ungated (P6), so their hold must be met by the tree. The following builds
of the top were made, with the partition of the row before them.

==============================================  ===========  ============================
Top build                                       Hold bufs.   Where
==============================================  ===========  ============================
Grade's rule: leaves of the record buffers      2,302        1,356 header, 761 beat
more than 5 ps late driven one level up
Leaves driven up to 15 ps ahead of the          9,227        3,651 header, 1,245 on
partitions' mean, gates moved as a unit                      egress and drop ports
No branch step                                  1,230        466 ports, 450 beat,
                                                             220 header
No branch step, SRAM clocks off the gates       3,306        2,311 on egress ports
(the partition's views moved its mean)
Partition clock pins behind a buffer when the   1,435        setup -25.7 ps on
top lags (discarded)                                         ``scan_out[4]``
North pins at release 1.3's places              581          495 beat
==============================================  ===========  ============================

Moving the beat registers' leaves up the tree left the gated copies behind
them, so the header registers took the hold buffers that the beat
registers lost. The egress and drop outputs are timed from the top's mean
clock, so each build in which the top's registers lagged the partitions'
mean put a hold buffer on every egress bit. With the north pins where
release 1.3 has them (the IO placer had moved 121 of them after D0's
netlist) the top's own registers sit near the partitions' mean and 581
buffers remain, 495 of them on the beat registers. The goal of 502 is
missed by 79 after these attempts; the record buffers' branch is the next
lever.

5 Sign-Off
==========

The last layouts were built from commit 40e45fd (``make d0``) and run
through ``make signoff-d0-port signoff-d0-station SIGNOFF_FLAGS=--record``,
one after the other, in the development build folder. The partition's run
ended::

  figures: ... cell_area_um2=10870 power_mw=63.841 setup_slack_ns=0.021755 hold_slack_ns=0.002666 cell_power_mw=39.898
  SIGNOFF PASS acs_port_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run ended::

  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.5353 % (at most 1.5), 17.7 mV at u_port0 (138.312, 62.097) [open: ...]
          fail drop/VSS: 2.4034 % (at most 1.5), 16.8 mV at u_port0 (138.312, 61.713) [open: ...]
  FAIL  levels       0 of 1 items passed
          fail acs_port: build/d0/signoff/acs_port_d0/report.json says PASS, but changed since:
          build/d0/src/rtl/header_log.sv, build/d0/src/rtl/violation_counters.sv
  figures: ... cell_area_um2=2497 power_mw=301.97 setup_slack_ns=0.05603 hold_slack_ns=0.003576 cell_power_mw=6.7071
  SIGNOFF FAIL acs_station_d0 (not signed off): 27 passed; failed: levels; open: ir

The top's standard-cell power is 6.707 mW, 89.7 % of C1's 7.474 mW, and
its goal passes. The levels check failed because the partition's run was
made before the last change of two top files (the counter and log
assertions), which the partition's bench reads too. The partition's run
was therefore repeated on the final sources, with the same figures and
SIGNOFF PASS, and the top's levels check then passed alone
(``--only levels``). A whole run of the top was not repeated after it,
so the top's last whole verdict is the one above; every item that failed
in it is either open in ``signoff/pending`` (IR) or passed since
(levels).

Before the partition's scan chain ends took the grade's split
(specification, Section 18.4), the top's flow missed ``scan_out[4]`` by
24 to 30 ps, and a run with a buffer ahead of each partition's clock pin
missed it by 25.7 ps. An earlier top run failed sign-off's electrical
check on two SRAM clock buffers (126 ps at SS) that the SRAM step had
hung on one branch with two others; the step now spreads them.

6 Own Checks
============

``make own-checks-d0``, ``floorplan-check-d0`` and ``d0-pins`` on the same
layouts gave::

  scan-shift acs_port: PASS, 8 of 8 chains shift intact over 2251 cycles
  scan-shift acs_station: PASS, 36 of 36 chains shift intact over 2251 cycles
  PASS reset-x gates: 136 gates opened through reset
  reset-x: PASS on the RTL and with the u_port0 netlist
  FAIL utilization (acs_port): 48.8 % of the core area (12396 of 25389 um2), above the band, limit 44 % to 48 %
  PASS hold_buffers (acs_port): 3.32 % of the cell area (4429 buffers, 361.0 of 10869.6 um2), limit under 8 %
  PASS hold_buffer_count (acs_port): 4429 buffers, limit at most 5712
  PASS hold_buffers (acs_station): 2.77 % of the cell area (833 buffers, 69.2 of 2497.0 um2), limit under 8 %
  FAIL hold_buffer_count (acs_station): 833 buffers, limit at most 502
  PASS skew_clk (acs_station flat slow): 64.6 ps over 57802 clock pins, limit 100 ps
  PASS setup_func (acs_station flat slow): worst slack 30.3 ps, TNS 0.0 ps, 0 failing ends, limit 0 ps
  PASS hold_func (acs_station flat fast): worst slack 3.5 ps, TNS 0.0 ps, 0 failing ends, limit 0 ps
  PASS idle-power acs_port: idle 0.486 mW is 1.20 % of full load 40.680 mW (limit 15 %)
  PASS idle-power acs_station: idle 3.748 mW is 2.21 % of full load 169.442 mW (limit 15 %)
  floorplan check acs_port: PASS
  floorplan check acs_station: PASS
  PASS d0-pins: acs_port and acs_station keep C1's outline and pins, 11 s

The partition's SLVT share is 7.2 % and the top's 8.9 %. Before their
fixes the reset check and the idle-power run failed on the top's counter
assertions, which fired on unknown values from the partition netlist, and
the floorplan check required the spare flops on a chain.

7 Not Run and Open
==================

The release run of ``make revision-d0`` with ``--release`` was not made,
so release 1.4 does not exist, and the rebuild of releases 1.0 to 1.3
beside D0 was not repeated after the flow changes of this run (the A0
flow files changed only at the grade hooks, which A0 does not run).
``make handoff-d0`` was not run. Open, and listed in ``signoff/pending``:
the top's IR drop at full load (Section 5), the top's hold-buffer count
(Section 4) and the partition's utilization. The partition's cells grew
from C0's 10,356 to 10,870 um2, mostly in buffers and sizing for B0's
110 ps transition from the first run, as at the grade (r19).
