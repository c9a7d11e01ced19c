.. ============================================================================
.. r16_closure.rst
.. Frozen outline, one clock reference and hold repair to the margin
.. ============================================================================

=====================================================
r16 Frozen Outline, One Clock Reference, Hold Repair
=====================================================

Both levels were rebuilt from an empty build folder on commit 8d842c5 with
4 threads (``make final final-station``, 16 minutes) and judged by whole
sign-off runs with ``--record`` (8 cores) and by ``make own-checks``.
Whole runs were made from a clean checkout, never from a working tree with
changes. The
figures before are those of r14, on the layouts of commit 337d6c1.

1 Outline
=========

The outline no longer follows the netlist. The partition's die of 253.584 x
103.140 um (a core of 4,656 sites by 374 rows) and the top's die of 276.624
x 562.950 um are fixed figures of the floorplan settings, and the floorplan
check compares the placed die with them. The first partition route on the
new outline stopped with DRT-0073: the core grew by two rows, which moved
the replica row 0.54 um up and put every replica pin off the M4 tracks.
The row is now snapped down to the 2.16 um grid on which rows and M4 tracks
meet, which leaves the two new rows under the replicas' halo.

The following table compares the outlines.

=================  ======================  ======================
Figure             r14 (337d6c1)           r16 (8d842c5)
=================  ======================  ======================
Partition die      252.720 x 102.600 um    253.584 x 103.140 um
Partition area     25,929 um2              26,155 um2 (goal 25,600 to 26,200)
Utilization        46.6 %                  45.9 %
Top die            275.778 x 560.790 um    276.624 x 562.950 um
Top area           154,654 um2             155,724 um2 (goal 152,500 to 156,000)
Widest channel     11.64 um                11.676 um
=================  ======================  ======================

2 Clock reference
=================

Flat timing missed func setup at SS by 4.7 ps (r14) because the top's own
registers were clocked about 25 ps (SS) and 15 ps (FF) ahead of the
partitions' registers. The tree builder balances them against the shortest
clock path of the partition's view, and port budgets count from the mean
arrival, so flat timing counted the top's input budgets from a later
reference than the top's own run. The partition's view stage now also
writes the mean register latency behind the clock pin for each corner
(277.2 ps SS, 161.1 ps FF). After the tree is built, every trunk net on the
way to a partition clock pin drives its other loads through one more
``BUFx6f``, and the SRAMs hang below it. The clock tree stage reports the
gap on estimated wires (``cts/reports/clock_reference.rpt``), which read
24.5 ps on the other side before the buffer. The estimate is not reliable
for the top's long branches, so the mean arrivals were measured again in
flat timing on the extracted wires of both levels.

===============================================  ==========  ==========
Mean clock arrival, flat, func                   SS (ps)     FF (ps)
===============================================  ==========  ==========
Top's own registers, r14                         477.9       290.8
Partitions' registers, r14                       502 to 504  302 to 311
Top's own registers, r16                         472.3       285.2
Partitions' registers, r16                       456 to 471  274 to 284
Top minus partitions' mean, r14 and r16          -25 and +8  -15 and +7
===============================================  ==========  ==========

The top now runs about 8 ps (SS) and 7 ps (FF) after the partitions' mean,
within the skew that the tree leaves, and flat setup closed.

The partition's west and east input hold margin of 20 ps and the 700 and
750 ps split of the north wires were kept. The first keeps ingress hold
delay inside the partition, where the 5 ps of B0 hold uncertainty and the
up to 6 ps that flat timing reads worse inside a partition also fall. The
second leaves the north input registers on the free branch room for hold
delay at FF.

3 Hold repair
=============

The repair at global route added 728 hold buffers at the top where one end
was under the margin, and the repair on extracted wires 294 where none was.
Its log gives the cause: the repair pads ends that already meet the margin
narrowly, against coupling and variation, which no limit here asks for.
The layout tool's make include now passes the option that keeps the repair
to the ends under the margin. The margins stay as they were set from the
measured gap between the flow's slack and sign-off's at FF: the flow read
7.3 ps where sign-off read 4.7 ps in the partition (r14), and 6.7 against
7.6 ps at the top, so the partition keeps 8 ps on extracted wires and the
top 2 ps.

The following table gives the hold buffers that each stage inserted.

===================  =========  =========  =========  =========
Stage                Top, r14   Top, r16   Port, r14  Port, r16
===================  =========  =========  =========  =========
Clock tree           127        969        2,871      4,017
Global route         730        29         1,194      37
Extracted wires      294        0          1,005      60
In the final layout  1,151      998        5,048      4,126
Share of cell area   4.03 %     3.70 %     3.92 %     3.21 %
===================  =========  =========  =========  =========

At the top, 802 of the 998 buffers delay ``log_data`` into the record
buffers' beat registers. These registers are on the free branch, not behind
a gate, at the end of a 15-level branch: at FF the clock reaches
``u_log.gen_buffer[2].u_buffer.beat_data[70]`` at 302.6 ps, 17 ps after the
top's mean and about 24 ps after the partitions' mean, while ``log_data``
leaves ``u_port2`` 193 ps after its clock pin (103.3 ps). The path met hold
by -8.3 ps before its three buffers. Balancing that branch earlier in the
tree would remove most of them. It was not done here, as the share is well
under the 8 % target.

4 Results
=========

Both whole sign-off runs passed. The partition's took 57 minutes and the
top's 65, of which DRC took 65 minutes beside other runs on the machine.
The partition's run was made on commit 8d842c5 and the top's on commit
74a5ccb, which adds the three directed runs of r15 to the bench and changes
no layout input.

::

  SIGNOFF PASS acs_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS 0.024696 ns (at least 0), table_data[29] to u_table_port.data_q[29]$_DFF_P_/D
    hold/func/FF 0.005598 ns (at least 0), u_table_port.write_data[55]$_DFF_P_/QN to slot[1].u_slot_check.u_replica.u_macro/wd_in[55]
  SIGNOFF PASS acs_station: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS 0.022171 ns (at least 0), u_log.count[7]$_SDFFE_PP0P_/QN to u_log.count[8]$_SDFFE_PP0P_/D
    hold/func/FF 0.002453 ns (at least 0), apb_pwdata[1] to u_bridge.hold_wdata[1]$_DFFE_PP_/D
    ir drop/VDD 1.2189 % (at most 1.5), 8.53 mV at u_port0 (138.312, 62.097)
    slew/func/SS 0 pins over; worst rebuffer7957/A 0.1181 ns (at most 0.16)

Both runs were made with ``--record``, which wrote their figures to
``runs/signoff.csv``.

The own checks (``make own-checks``) all passed on these layouts.

::

  PASS setup_func (acs_station flat slow): worst slack 10.2 ps, TNS 0.0 ps, 0 failing ends, limit 0 ps
  PASS hold_func (acs_station flat fast): worst slack 3.7 ps, TNS 0.0 ps, 0 failing ends, limit 0 ps
  PASS skew_clk (acs_station flat slow): 67.2 ps over 57678 clock pins, limit 100 ps
  PASS skew_clk (acs_station flat fast): 53.2 ps over 57678 clock pins, limit 100 ps
  PASS hold_buffers (acs_port): 3.21 % of the cell area (4126 buffers, 324.8 of 10121.9 um2), limit under 8 %
  PASS hold_buffers (acs_station): 3.70 % of the cell area (998 buffers, 84.0 of 2274.0 um2), limit under 8 %
  PASS slvt_share (acs_port): 7.5 % (4969 SLVT of 66416 cells, 20313 LVT, 41134 RVT), limit 35 %
  PASS idle-power acs_station: idle 4.260 mW is 2.17 % of full load 196.530 mW (limit 15 %)
  own checks passed: scan-shift reset-x metrics flat-timing idle-power

The following table compares the figures of the station.

==============================  ==============  ==============
Figure                          r14 (337d6c1)   r16 (8d842c5)
==============================  ==============  ==============
Partition setup, hold           +15.4, +4.7 ps  +24.7, +5.6 ps
Top setup, hold                 +36.6, +7.6 ps  +22.2, +2.5 ps
Flat setup, func, SS            -4.7 ps         +10.2 ps
Flat hold, FF                   +4.1 ps         +3.7 ps
Skew across the hierarchy, SS   79.4 ps         67.2 ps
Skew across the hierarchy, FF   52.5 ps         53.2 ps
Skew in a partition, SS and FF  30.7, 23.1 ps   26.0, 18.6 ps
SLVT share, port and top        3.7, 9.2 %      7.5, 6.5 %
Idle power, port and top        0.95, 2.15 %    1.00, 2.17 %
==============================  ==============  ==============

The top's hold at FF fell from +7.6 to +2.5 ps, on the APB input
``apb_pwdata[1]``. The repair keeps 2 ps at the top now that it no longer
pads, and B0's repair adds the 5 ps that its uncertainty takes.

5 Unchecked
===========

The clock reference step inserts its buffer without a measured condition,
because the gap that the tree stage reads on estimated wires differed from
the extracted one by 17 to 33 ps in two builds. A build whose tree comes
out differently could leave the top late or early by more than here, which
flat timing and the hold-buffer check would show.
