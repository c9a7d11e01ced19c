.. ============================================================================
.. r21_c0_eco.rst
.. C0 functional ECO on the routed B0 layouts
.. ============================================================================

========================
r21 C0 Functional ECO
========================

Revision C0 writes the table in a stalled cycle, so that a TABLE word-1
write no longer waits for a held egress (Cascabel-ACS Station Specification,
Section 16). The RTL, model and testbench change in ``eco/c0.patch``, and the
ECO (``make c0 c0-station``, ``flow/c0/``) runs on the routed B0 databases of
r18's commit, which the A0 and B0 DEF checksums of ``runs/r18_def_checksums.txt``
identify. The layouts below are those of commit d3f72a2, with 4 threads;
the stage takes about 4 minutes for the partition and 5 for the top.

1 Patch
=======

The C0 netlist is synthesized from the patched copy as A0 was (51,159 cells
against A0's 50,923, with 31 more registers). ``flow/c0/netlist_patch.py``
then simulates the routed B0 netlist and the new netlist with 4,096 random
patterns and confirms every equal word with 16,384 more under another seed.
Registers, macro outputs and inputs are the free variables, matched by name.
The released synthesis netlist against B0 gives no changed endpoint, which
checks the method on each run. The following table gives the endpoints of
the partition that changed.

===========================================  ===========  ======
Endpoint                                     Kind         Count
===========================================  ===========  ======
replica ``addr_in``, ``ce_in``, ``we_in``    changed      36
replica ``wd_in``                            changed      256
``slot[*].u_slot_check.td_index``            new          28
``u_egress_buffer`` skid and port valids     changed      3
``u_table_port`` pending, wait count, ready  changed      7
``u_table_port`` side registers              new          3
===========================================  ===========  ======

The patch adds 201 cells (31 of them scan flops) and 201 nets, moves 302
pins, and the stage removes 457 gates that lost their loads, most of them
the buffer trees of the old write-data nets. An N1 net is reused from B0
only where a B0 net gives the same word and reads every variable that the
new net reads.

Each new register joined the nearest leaf, with room, of the clock its RTL
clock names, and was put next to that leaf's driver: the 28 ``td_index``
registers on four leaves of TD's stage gate (7 each), the three side
registers on three leaves of the free branch. Every new flop went into the
scan chain ahead of its nearest stitched flop, which made chains 2 and 3 of
the partition 17 and 14 flops longer. Spares were placed at 1 % of the
logic cells: 679 in the partition and 184 at the top, with 66 and 82 tie
cells.

2 Attempts
==========

The first patch held ``stage_advance`` itself for the write and the
re-read. Every stage enable then changed, and the patch copied 866 cells,
among them the front's slot-count adder into ``ready_reg``. On estimates the
partition started at -573.6 ps and repair left -26 ps after routing on the
ingress throttle, ``ta_addr`` and ``table_ready``. The hold was then moved
into the skid entry, which is what ``stage_advance`` is made from, and the
changed endpoints fell from 394 to 77 of the present table.

With synthesis's register names, ``skid_valid``, ``valid_q`` and
``valid_prev`` took another inferred type in the new netlist, and the patch
counted every cone behind them as new. The script now matches a register by
its RTL name where only the type suffix differs.

Moving the 64 write-data registers to the free branch put 22 sinks on one
leaf, whose clock slew reached 59.5 ps against the 60 ps limit. The side
write now takes its data from the input register through a multiplexer at
the replica pins, and no existing register changes branch.

New cells at the mean of all their pins left the egress buffer's valid
logic between the egress buffer and the table port, and the partition's
timing view gave ``egress_ready`` a setup of 88 ps (B0: -6.5 ps), which
missed the top by 11.0 ps at ``u_port1``. Cells now sit at the mean of
their loads, and the view gives 30.1 ps; the top met with +18.9 ps.

3 Figures
=========

The following table compares B0 (r18) with C0. Sign-off figures come from
runs of the C0 configurations on these layouts without the bench groups,
the rest from the own checks.

==============================  ================  ================
Figure                          B0                C0
==============================  ================  ================
Partition setup, hold           +9.0, +5.1 ps     +5.5, +5.2 ps
Top setup, hold                 +18.2, +1.5 ps    +18.9, +1.5 ps
Flat setup SS, hold FF          +9.6, +2.4 ps     +9.4, +2.4 ps
Skew in the partition, SS/FF    26.0, 18.6 ps     25.8, 19.6 ps
Skew across the top, SS/FF      67.2, 53.1 ps     66.5, 52.0 ps
Hold buffers, partition         4.39 % (5,804)    4.28 % (5,712)
Hold buffers, top               3.71 % (1,005)    3.67 % (1,005)
Partition utilization           46.4 %            46.8 %
Data transition, partition      106.3 ps          107.8 ps
Cells added, partition          n/a               1,271 (745 spares)
Cells removed, resized, moved   n/a               457, 45, 9
Nets rerouted, partition        n/a               1,613
Cells added, top                n/a               266 (all spares)
Cells removed, resized, moved   n/a               0, 0, 0
Nets rerouted, top              n/a               92
==============================  ================  ================

The moved share is 0.013 % in the partition (9 of 68,118 start cells) and 0
at the top. The frozen check passes at both levels with the new registers
and the spares as its only exceptions. Both equivalence checks pass at
both levels, against the resynthesized patched RTL and against that RTL.

The worst paths after the patch are as follows.

* Partition setup: ``table_data[31]`` into ``u_table_port.data_q[31]``,
  +5.5 ps, unchanged logic; the flow's own report, which counts the port
  budget from a stricter reference, reads -11.5 ps on ``table_ready``,
  where sign-off reads +31.3 ps.
* Partition hold at FF: ``u_qf_delay.ta_nop[10]`` into ``td_nop[10]``,
  +5.2 ps.
* Partition transition: ``c0_eco_37/B2``, 107.8 ps, a patch cell.
* Top setup: ``ingress1_valid`` into ``u_port1``, +18.9 ps.

The picture shows the partition's placement with the patch's cells in red
and the spares in blue (``make pictures-c0``).

.. image:: ../doc/images/acs_port_c0.png
   :width: 700
   :alt: C0 partition with the patch cells and the spares marked

4 Bench
=======

The patched testbench holds every TABLE word-1 write to the 8-cycle bound.
The longest write was 8 APB cycles in every scenario, with seeds 1 to 4 and
at 0.888 ns as well, so the derived bound is reached and has no margin.
Core-domain accesses behind a write to a held port took at most 7 cycles.
The following table gives the writes of seed 1 by scenario.

========================================  =======  =======
Scenario                                  Writes   Longest
========================================  =======  =======
read bursts, egress high                  32       8
egress held at every port                 16       8
egress released in the write              261      8
back to back, one index                   174      8
back to back, two indices                 174      8
earlier table_writes steps, window_move   181      8
cut_write, apb_reset, core_reset          153      8
========================================  =======  =======

The twelve runs take 10.6 s together (8.7 s before), and throughput is
unchanged (543.4 Gb/s ingress, 474.4 Gb/s read burst). Seventeen mutants of
the changed lines were made by hand and run with ``table_writes`` and
``apb_reset``, and 16 fail. Those that drop or misuse the TA cancel fail
only in the back-to-back steps. The survivor makes ``table_ready`` pulse a
second time at release for a cancelled TA write. That pulse can complete
only the next write early, whose replica write lands within about 17 core
cycles, while the acknowledge takes over 20 core cycles to reach
``apb_pready``, so no pin shows it. It is a weakness of the bench, which
checks one ``table_ready`` per request only through its effects.

The model cannot score two overlapping writes to one index that both change
verdicts. In the one-index back-to-back step the first write therefore
changes only the PASID window base, which reads without OHC-A never check.

5 Sign-Off
==========

Both C0 configurations were then run in full on these layouts with the
patched bench, with ``--record``, which wrote C0's rows of
``runs/signoff.csv``. The following lines are from the two reports.

::

    SIGNOFF PASS acs_port_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      setup/func/SS 0.005495 ns, table_data[31] to u_table_port.data_q[31]$_DFF_P_/D
      hold/func/FF 0.005154 ns, u_qf_delay.ta_nop[10]$_DFF_P_/QN to u_qf_delay.td_nop[10]$_DFF_P_/D
      slew/func/SS worst c0_eco_37/B2 0.1078 ns (at most 0.11)
      power 30.81 mW; IR drop 0.31 % VDD, 0.32 % VSS
    SIGNOFF PASS acs_station_c0: 30 passed; not applicable: antenna, rebuilt, faults, record
      setup/func/SS 0.018885 ns, ingress1_valid to u_port1/ingress_valid
      hold/func/FF 0.001477 ns, apb_pwdata[8] to u_bridge.hold_wdata[8]$_DFFE_PP_/D
      power 164.5 mW; IR drop 1.22 % VDD, 1.16 % VSS

The own checks passed on these layouts at C0 (``make own-checks-c0``):
scan shift through 44 of 44 chains, reset-x on the RTL and the netlist, flat
timing +9.4 ps SS and +2.4 ps FF, and idle power 1.01 % in the partition and
2.17 % in the station. The partition's own mutant and coverage checks pass
(sign-off's draw), and CI passed on a clean clone of commit 5bd79fe in
990 s with C0's bench, mutant and coverage checks beside A0's.
