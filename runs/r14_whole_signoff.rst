.. ============================================================================
.. r14_whole_signoff.rst
.. Whole sign-off runs of both levels and the boundary hold budgets
.. ============================================================================

===============================================
r14 Whole Sign-Off Runs and Boundary Hold
===============================================

Each level was judged by a whole sign-off run (``signoff run
signoff/NAME.toml``, 8 cores), first on the layouts of commit fe48edc and
then on those of commit 337d6c1. The flow ran with 4 threads throughout.

1 Runs on the layouts of commit fe48edc
=======================================

The partition's run took 43 minutes and the top's 61, of which DRC took 45
minutes on 320 windows. Every check ran to its verdict.

::

  acs_port     SIGNOFF FAIL: 27 passed; failed: slack, record
    fail hold/func/FF: -0.00457 ns, table_data[30] to u_table_port.data_q[30]; 16 of 27949 endpoints miss
    fail hold/func/TT: -0.002193 ns, table_data[19] to u_table_port.data_q[19]; 3 of 27949 endpoints miss
    error run: runs/signoff.csv has no row for acs_port: run once with --record, and commit it
  acs_station  SIGNOFF FAIL: 28 passed; failed: levels, record
    fail acs_port: build/signoff/acs_port/report.json says FAIL
    figures: setup_slack_ns=0.007602 hold_slack_ns=0.009517

The top passed every check of its own, including slack in both modes at SS,
TT and FF, DRC, LVS, IR drop and the netlist simulation. It failed levels
only because the partition's run failed. The record check wants the runs'
figures in ``runs/signoff.csv``, which the runs in Section 3 write.

2 Boundary hold
===============

North inputs
------------

The partition's hold misses were on the north inputs into the table-port
and idle-limit registers, which sit on the free clock branch (34 ps after
the mean at FF, 14 ps before it at SS). With 750 ps of the cycle given to
the top, the partition kept 163 ps, and the repair could not add the hold
delay that FF wants without missing setup at SS. The inputs now give the
top 700 ps and keep 213 ps (commit 9563c84). Outputs keep 750 ps.

=================================  ==============  ==============
Figure (partition, sign-off)       750 ps outside  700 ps outside
=================================  ==============  ==============
Hold at FF                         -4.6 ps         +5.6 ps
Hold at TT                         -2.2 ps         met
Setup, worst of both modes         +0.7 ps         +15.9 ps
=================================  ==============  ==============

West and east inputs
--------------------

The top's hold buffers (4,404, 12.96 % of its cell area) were traced by
following each buffer chain to its load: 3,362 of them delayed the
``ingress_data`` bits into the four partitions, 756 fed the record buffers'
beat registers and the rest were scattered. The record buffers, which r13
named as the cause, hold only a sixth of them. Flat timing gives the mean clock
arrival of each group of registers:

=============================  ============  ============
Registers                      SS (ps)       FF (ps)
=============================  ============  ============
Top's own registers            477.9         290.8
``u_port0`` to ``u_port3``     502.0-504.3   302.4-310.9
=============================  ============  ============

The tree builder balances the top's registers against the shortest clock
path in the partition's timing view, so they are clocked about 15 ps before
the partitions' registers at FF. The top's input budgets count from the top's
own mean, and inputs with a minimum delay of 0 then reach the partitions'
ingress registers early, by up to 15 ps at FF.

The partition now times hold on its west and east inputs for data 20 ps
before its mean clock arrival (commit 337d6c1), and the hold delay is added
inside the partition, where the area is.

Three trials that were not kept moved the top's own registers to the
partitions' mean with one more clock buffer ahead of them. Alone, it moved
the top's hold buffers to the egress outputs (5,733 buffers, 2,820 on the
outputs). With the input margin and 20 ps of hold margin on the west and
east outputs, flat setup closed (+22.2 ps), but the top kept 2,840 hold
buffers (8.95 %), 1,313 of them on the record buffers' beat registers. With
30 ps on every output the top came to 1,883 (6.52 %), the beat registers
still took 1,308, and flat setup missed by 38.3 ps.

=================================  ================  ================
Figure                             Input hold 0      Input hold -20
=================================  ================  ================
Partition hold buffers             6,411 (5.01 %)    5,048 (3.92 %)
Top hold buffers                   4,404 (12.96 %)   1,151 (4.03 %)
Top setup, flow, extracted         -13.3 ps          +3.4 ps
Flat setup, func, SS               -3.4 ps, 1 end    -4.7 ps, 3 ends
Flat hold, FF                      +8.0 ps           +4.1 ps
Skew across the hierarchy, SS      69.6 ps           79.4 ps
=================================  ================  ================

The flat setup misses are ``egress_ready`` into ``egress_data[159]`` of
``u_port0``, ``u_port2`` and ``u_port3``. Flat timing counts the budget from
the mean arrival of all the station's registers, which is about 26 ps (SS)
after the top's own mean that the top's timing against the views uses, so
the top's port buffer on ``egress_ready`` has less than its 40 ps there. The
miss stands in ``signoff/pending``.

3 Runs on the layouts of commit 337d6c1
=======================================

Both runs were started with ``--record``, which wrote their figures to
``runs/signoff.csv``. The partition's run took 47 minutes and the top's
56, of which DRC took 32.

::

  acs_port     SIGNOFF PASS acs_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.015375 hold_slack_ns=0.004708 cell_area_um2=10196 power_mw=30.614
  acs_station  SIGNOFF PASS acs_station: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: setup_slack_ns=0.036629 hold_slack_ns=0.007628 cell_area_um2=2314.8 power_mw=163.86

The project's own checks (``make own-checks``) on the same layouts passed
but flat timing:

::

  PASS hold_buffers (acs_port): 3.92 % of the cell area (5048 buffers, 399.3 of 10195.8 um2), limit under 8 %
  PASS hold_buffers (acs_station): 4.03 % of the cell area (1151 buffers, 93.3 of 2314.8 um2), limit under 8 %
  PASS utilization (acs_port): 46.6 % of the core area (11722 of 25166 um2), limit 44 % to 48 %
  PASS skew_clk (acs_station flat slow): 79.4 ps over 57678 clock pins, limit 100 ps
  FAIL setup_func (acs_station flat slow): worst slack -4.7 ps, TNS -12.8 ps, 3 failing ends, limit 0 ps
  PASS hold_func (acs_station flat fast): worst slack 4.1 ps, TNS 0.0 ps, 0 failing ends, limit 0 ps
  PASS idle-power acs_station: idle 4.232 mW is 2.15 % of full load 196.640 mW (limit 15 %)

The 44 scan chains shift intact, and no control output is unknown after
reset on the RTL or with the ``u_port0`` netlist. The SLVT share is 3.7 % in
the partition and 9.2 % at the top.
