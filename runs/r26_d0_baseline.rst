.. ============================================================================
.. r26_d0_baseline.rst
.. C1 power at full load, before any D0 change
.. ============================================================================

==========================================
r26 C1 Power at Full Load (D0 Baseline)
==========================================

Before any D0 change, sign-off's power check was run on C1 with its window
set to the bench's traffic window: C0's partition layout, which C1 uses,
with ``signoff/acs_port_c0_traffic.toml``, and C1's top with
``signoff/acs_station_c1_traffic.toml``. Each includes the released
configuration and adds only ``[power] from_ns = "traffic_start_ns"`` and
``to_ns = "traffic_end_ns"``; the released configurations are unchanged.
Both layouts were rebuilt from a clean build folder at commit bf6dfd8 and
equal release 1.3 (``runs/r25_def_checksums.txt`` and
``runs/r22_def_checksums.txt`` match). The configurations are those of
commit b966836. Run with ``--only power``::

  note: activity is counted from 3826.4 to 6651.9 ns of the run's 10206.4
  figures: power_mw=71.211                  (partition, u_port0 of the workload)
  figures: power_mw=170.63                  (top, with four partitions as macros)

1 Figures
=========

The following table gives sign-off's figures in the window (mW). The
standard-cell power, ``power_mw - macro_power_mw``, is D0's baseline. The
top's macro power holds the four partitions at their own whole-run figure
and the SRAMs.

========================  =========  ========
Figure                    Partition  Top
========================  =========  ========
power_mw                  71.211     170.629
macro_power_mw            23.943     163.155
standard cells            47.268     7.474
clock_power_mw            7.814      1.129
sequential_power_mw       25.559     1.765
combinational_power_mw    13.895     4.581
internal_power_mw         41.127     18.547
switching_power_mw        17.440     4.006
leakage_power_mw          0.643      0.821
========================  =========  ========

2 By Kind
=========

``flow/d0/power_breakdown.py`` sums ``power/instances.tsv`` by kind, with
the netlist of the layout and the pin activity that the check annotated.
Tree cells are those that drive register or gate clock pins, directly or
through other tree cells. A register's clock-pin share is fitted per cell
type by least squares over all registers of that type, as internal power
against the clock pin's and the output's toggle rates (0.62 fJ a clock
toggle for SDFHx1, r26). Hold buffers are the cells that hold repair names
``hold<n>``.

=====================  ====================  ====================
Kind                   Partition mW (share)  Top mW (share)
=====================  ====================  ====================
Tree buffers           7.692 (16.3 %)        1.011 (13.5 %)
Clock gates            0.024 (0.1 %)         0.006 (0.1 %)
Register clock pins    17.691 (37.4 %)       1.672 (22.4 %)
Register data          7.868 (16.6 %)        0.093 (1.2 %)
Logic                  12.262 (25.9 %)       4.655 (62.3 %)
Hold buffers           1.731 (3.7 %)         0.037 (0.5 %)
=====================  ====================  ====================

Register clock pins and the tree are 54 % of the partition's cells. At the
top most of the logic is the port buffers and repeaters of the buses that
cross it (3.17 mW on output buffers, 0.79 mW on input buffers, 0.42 mW on
repair buffers), which toggle with the data.

By unit, logic takes the unit of the first register that it feeds, so
shared logic goes to the first unit in name order (slot 0 holds 5.3 mW
of logic for that reason). The partition's largest units are slot 0
(7.10 mW), the qf delay line (5.66), the ingress buffer (3.69, of which
1.48 are hold buffers on the ingress bits) and the egress buffer (3.66).

3 Register Activity
===================

``make activity-c1`` runs the C1 RTL bench's workload, dumps the station
over the same window (3000 core edges) and counts, for each register
group, its clock edges and the edges at which any of its bits changes.
Summed over ports and slots, the largest groups by edges at which the
group keeps its value are::

  group                      bits  clock       edges  changes  chg%
  slot_check.verdict_header  2048  clk_km      47968  20822    43.4
  slot_check.ck_header       2048  clk_ck      47968  20828    43.4
  slot_check.td_header       2048  clk_td      47968  20835    43.4
  slot_check.ta_header       2048  clk_ta      47968  20841    43.4
  keep_mask.pending_lanes    1152  clk_c1      11992    313     2.6
  drop_report.c2_lanes       1152  clk_c2      11992   1199    10.0
  drop_report.drop_notice    1152  clk_er      11992   1199    10.0
  keep_mask.c1_lanes         1152  clk_c1      11992   1199    10.0
  keep_mask.pending_record    792  clk_c1      11992    313     2.6
  drop_report.c2_record       792  clk_c2      11992   1180     9.8

The root and stage clocks of every port rise on 2998 of 3000 edges, so
the stage gates save nothing under load. In u_port0 a slot's TA header
changes on 99.4 % of edges in slot 0, 50.2 % in slot 1, 19.5 % in slot 2
and 4.1 % in slot 3. The 512-bit data registers change on nearly every
edge and gain nothing from a gate. 40.1 % of all bit-clock-edges
(65.9 M of 164.4 M) fall where the register's group keeps its value.

At the top the table staging (128 bits), entry data (64), APB request
and response registers (about 140) never change in the window, and the
eight counters change on under 1 % of their edges. The record buffers'
beat registers (512 bits) change on 8.6 %, but they are the first stage
behind ``log_valid`` and ``log_data`` and stay ungated.

4 Baseline and Goals
====================

D0's goals follow from these figures: standard-cell power at most
42.541 mW at the partition and 6.727 mW at the top (90 %), at most 5,712
hold buffers in the partition and at most 502 at the top (C1's 1,005
halved).
