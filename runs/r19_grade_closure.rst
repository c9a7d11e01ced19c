.. ============================================================================
.. r19_grade_closure.rst
.. Speed grade g1125: first builds, misses by class and closure
.. ============================================================================

================================
r19 Speed Grade g1125 Closure
================================

The speed grade g1125 runs the core clock at 0.888 ns with B0's 10 ps of
hold uncertainty and 110 ps of data transition (Cascabel-ACS Station
Specification, Section 15). This record covers its builds from the first
placed run to the layout that was signed off, commits c4b37e1 to the commit
that records it. Every build ran ``make GRADE=g1125`` into ``build/g1125``
with four threads a stage; the A0 and B0 layouts were rebuilt beside it.
Timing is at SS 0.63 V 100 C, hold at FF 0.77 V 0 C. "Flow" figures are the
layout tool's own on estimated or extracted wires, "sign-off" figures come
from ``signoff run --only slack,electrical`` on the partition, and "flat"
figures from ``make flat-timing``.

1 First Placed Run and Misses by Class
======================================

Build 1 changed only the period, the revision figures and the north split
(670 ps in, 700 ps out, the A0 split less the 53 ps). Synthesis at 0.888 ns
gave 51,548 partition cells with a worst estimated slack of -97.3 ps on
``u_front.u_ingress.ready_reg`` (-50.1 ps at A0's period). The following
table gives the worst setup path of each class on the placed databases
(placement estimates, ideal clocks at the partition, the partition's
timing views at the top), and at the top after the clock tree.

==================================  =========  ====================================================
Class, build 1                      Worst ps   Worst path
==================================  =========  ====================================================
Partition register to register      +23.2      no end under 0 (whole partition, placed)
Partition north ports, clock tree   -11.0      ``u_clocking.u_reset_sync.stage2`` to ``table_ready``
                                               (160 ps inside at a 700 ps split)
Partition north inputs, sign-off    -0.6       ``port_id[1]`` to ``u_drop_report.beat_high[69]``
                                               (190 ps inside at a 670 ps split)
Top register to register, placed    -20.1      ``u_log.write_valid`` to ``u_log.write_port[1]``
Top north wires into partitions     +1.9       ``u_table.entry_data[42]`` to ``u_port0/table_data[42]``
Top north wires out of partitions   +66.4      ``u_port0/event_valid[3]`` to ``u_counters.lost_reg[3]``
Top west and east inputs            +97.3      ``ingress2_valid`` to ``u_port2/ingress_valid``
Top west and east outputs           +84.1      ``u_port1/egress_valid`` to ``egress1_valid``
Flat, after routing                 +9.3       ``u_port<n>/u_front.u_decode.next_low[9]`` (LD)
Transition, top after the tree      106.4 ps   ``u_table_u_shadow3_u_macro_clock_buffer/A``
                                               (limit 110 ps)
==================================  =========  ====================================================

Build 1 routed at both levels. The partition's sign-off read setup
-0.6 ps and hold +1.2 ps, with every transition under 110 ps; the top's
flow read +33.7 ps, and flat timing passed at +9.3 ps (SS) and +4.2 ps
(FF). The misses were the partition's north ports, whose inside share the
670/700 split had cut to 190 and 160 ps. No class called for the Vt mix,
sizing or new drivers beyond what the repairs chose: repair at the
B0 transition limit planned the long M7 wires in the first pass, and the
partition's SLVT share stayed at 4 to 9 %.

2 North Split
=============

The top's north wires were measured on build 1's routed top, with
extracted wires at SS, from the mean clock arrival at the top's registers
(481.5 ps): into a partition at most 571.6 ps (``idle_cycles`` into
``u_port0``; ``table_data`` 553.8 ps, ``table_valid`` 491.8 ps), out of a
partition at most 580.4 ps (``event_lost`` from ``u_port0``; ``log_data``
543.1 ps). ``port_id`` is tied at the top and has no path. With 28 ps
added for a rebuild and the sum rounded up to the next 20 ps, the split is
600 ps into the partition and 620 ps out, which leaves the partition 260
and 240 ps. Build 2 took it: the partition's sign-off then read +21.4 ps
setup and +3.2 ps hold.

3 Scan Ports at the Top
=======================

The station's scan ports have 30 % of the period in the func mode too. In
build 2 ``u_port0/scan_out[4]`` missed the top's ``scan_out[4]`` by 35.7 ps:
the partition's path from its mean to the pin took 255.5 ps and the top's
repeated wire from ``u_port0`` to the north edge 339 ps. The partition's
func-mode budgets of ``scan_in`` and ``scan_out`` now count that wire as
outside: 640 and 660 ps, leaving the partition 220 and 200 ps. Build 3 gave
the same budget to ``scan_enable`` by mistake, which the flow times into
every scan flop and clock gate, and missed by 191.7 ps at the root clock
gate; it was stopped. Build 4 limited the budgets to the chain ends, and the
top's ``scan_out`` ends met with 32 ps or more.

4 Clock Reference and the Record-Buffer Branch
==============================================

The tree stage reads the gap between the partitions' and the top's mean
register clock arrival on placement estimates. Flat timing on extracted
wires measured the top's registers earlier than that estimate by 33 and
20 ps (SS, FF) in A0 (r16) and by 24 and 14 ps in build 1, where the
A0 rule inserted the reference buffers (estimate after them -30.3 and
-15.2 ps, flat -5.7 and -1.3 ps). Global-route estimates were no closer
(-38.9 ps at SS). From build 2 on, the grade's tree stage inserts the
buffers only if the estimate before them, corrected by the mean offset of
the two builds (28.5 and 17.0 ps), leaves the top's registers more than
8 ps (half the buffer's delay) ahead of the partitions' at both corners
(``cts/reports/clock_reference_condition.rpt``).

The record buffers' leaf buffers that are more than 5 ps late at FF on
estimated wires are driven one level higher. Build 1's extracted tree had
them 3 to 11 ps late at FF. The following table gives the top's hold
buffers, and those on the record buffers' registers.

=======================  =========================  ==========  ===========  =============
Build                    Reference buffers          Leaves      Top hold     On record
                                                    moved       buffers      buffers
=======================  =========================  ==========  ===========  =============
A0 (r16, r18)            inserted (A0 rule)         none        998          802
1                        inserted (A0 rule)         none        1,043        771
2                        inserted (corrected gap    none        545          373
                         38.6 and 15.6 ps)
4                        none (6.9 and 13.4 ps)     5           433          299
7                        one level                  none        1,915        n/a (1,600 on
                                                                             ingress bits)
9                        three levels               none        2,011        n/a
10                       two levels                 none        1,304        319
=======================  =========================  ==========  ===========  =============

In build 4 flat timing put the top's registers 4 to 7 ps after the
partitions' mean at SS and 0 to 8 ps before it at FF without the buffers.
Build 7 showed that one level cannot close a large gap (the top stayed
14 ps ahead at FF), so from build 8 the step adds levels while the
corrected gap exceeds the threshold, and from build 10 the offsets are the
mean of five measured builds (21.5 ps at SS, 12.4 ps at FF). The branch
step moved leaves only in build 4: in the other builds no record-buffer
leaf was more than 5 ps late at FF on estimated wires, and the hold buffers
on those registers fell with the top's reference instead (771 in build 1,
319 in build 10).

5 Utilization
=============

Build 4 met timing everywhere (partition sign-off +12.7 ps setup, +5.7 ps
hold; flat +22.9 and +2.6 ps) but its partition filled 48.6 % of the core,
over the 44 to 48 % band: the repairs at 0.888 ns added 13,542 setup
buffers (9,236 at A0) and 6,286 hold buffers (4,126). Three attempts
followed, each on build 4's netlist:

=====================================================  ================  ============
Attempt                                                Cell area, final  Hold buffers
=====================================================  ================  ============
Build 4 (placement density 0.62, as A0)                10,820 um2        6,286
Spare slack given to area after placement repair       10,593 um2 at     n/a
                                                       the clock tree
                                                       (-74)
Repair giving slack beyond its target to area          10,796 um2        6,154
Placement density 0.72                                 10,505 um2        3,791
=====================================================  ================  ============

Denser placement clustered the cells along the data path and shortened the
clock branches, and was kept for the grade (build 5, 47.4 %).

6 Later Builds
==============

The following table gives every build of the grade. Partition figures are
sign-off's setup and hold slack (``--only slack,electrical``), the
utilization of the own check and its verdict on transitions; the top's are
its hold buffers and flat timing at SS (setup) and FF (hold).

=====  =======  ==============================  ============  =======  ======  ===============
Build  Commit   Change                          Partition     Util.    Top     Flat setup,
                                                setup, hold                    hold (ps)
                                                (ps)                   hold
                                                                       bufs
=====  =======  ==============================  ============  =======  ======  ===============
1      c4b37e1  period, B0 figures, 670/700     -0.6, +1.2    n/a      1,043   +9.3, +4.2
2      a80b68a  split 600/620, reference on     +21.4, +3.2   n/a      545     not run
                condition, branch step
3      none     scan budgets on scan_enable     stopped       n/a      n/a     n/a
                too
4      92396af  scan budgets on chain ends      +12.7, +5.7   48.6 %   433     +22.9, +2.6
5      d7aea75  placement density 0.72          +18.4, +0.3   47.4 %   474     -8.9, +3.3
6      none     20 ps hold margin on all west   +7.3, +5.5    48.2 %   155     +6.6, +4.2
                and east inputs
7      none     20 ps on ``egress_ready``,      +20.6, +0.5,  n/a      1,915   +4.1, +3.3
                6 ps on ingress                 190 ps slew
8      f45d60f  electrical and hold repair      +19.2, +0.7   47.6 %   2,011   n/a
                after the partition's timing
                repairs; reference levels
9      f45d60f  no electrical repair at the     as build 8    47.6 %   2,011   +22.1, 0.0
                top; three reference levels
10     cfc064b  reference offsets of five       as build 8    47.6 %   1,304   +18.8, +1.7
                builds: two levels
=====  =======  ==============================  ============  =======  ======  ===============

Build 5 missed flat timing on ``egress3_ready`` into
``u_port3/u_egress_buffer.egress_data[111]``: with the grade's hold margin
of 6 ps on the west and east inputs, the top had put a 31 ps hold buffer on
``egress3_ready`` ahead of the partition. Build 6 restored A0's 20 ps on
those inputs, but the margin on every ingress bit cost the partition
157 um2 of hold buffers (48.2 %). Build 7 keeps 20 ps on ``egress_ready``
only. In build 7 sign-off read a 190 ps transition on an ``INVx1`` that the
setup repair on global routes had left driving a ``CKINVDCx20``; from
build 8 the partition runs the electrical repair and hold repair again
after each timing repair on routed wires. Build 7's top, with one level of
reference buffers, kept its registers 14 ps ahead of the partitions' at FF
and repaired hold on 1,600 ingress bits; build 9's three levels put them
5 ps behind and the hold repair went to the egress outputs and the record
buffers. Build 10's two levels put them 4 ps ahead (-5.2, +4.4, -6.8 and
-8.7 ps against ``u_port0`` to ``u_port3``).

Of build 10's 1,304 hold buffers at the top, 676 lie ahead of egress output
ports and 319 on the record buffers' beat registers. The repair on global
routes put them there; on extracted wires ``egress1_data[17]`` keeps
52.8 ps of hold slack at FF with its two buffers.

7 Bench and Release 1.0 Layouts
===============================

The grade's bench run (``signoff run signoff/acs_station_g1125.toml --only
lock,design,bench``) printed ``FIGURE ingress_gbps 575.6`` and
``FIGURE read_burst_gbps 503.3`` at 0.888 ns, against 543.4 and 474.4 at
A0's period. After commits c4b37e1 and 92396af, ``make release-1.0-layouts
release-1.0-checksums`` rebuilt A0 and B0 with the grade's changes in the
shared files, and the four DEFs matched ``runs/r18_def_checksums.txt``.
``make release-1.0-checksums-rejects`` failed the comparison on a list
with one wrong checksum, as it must.

8 Sign-Off of Build 10
======================

Build 10 (commit 4740d69, whose last change was a comment in the top's
grade folder, so the top was rebuilt with the same result) was signed off
with ``--record`` at both levels, one run at a time, and the figures went
into ``runs/signoff.csv``. Both runs gave SIGNOFF PASS. The own checks
passed at the grade's period. The following lines come from the sign-off
reports.

::

  SIGNOFF PASS acs_port_g1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS 0.019207 ns (at least 0), scan_in[0] to u_front.u_ingress.spare_data[491]$_DFF_P_/SI
    hold/func/FF 0.000708 ns (at least 0), ingress_data[350] to u_front.u_ingress.head_data[350]$_DFF_P_/D
    slew/func/SS 0 pins over; worst rebuffer7602/A 0.1081 ns (at most 0.11)
    drop/VDD 0.34914 % (at most 1.5); drop/VSS 0.405 % (at most 1.5)
    power total 32.22 mW on the run test=workload, mode func, corner TT, clk at 0.888 ns
  SIGNOFF PASS acs_station_g1125: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS 0.028114 ns (at least 0), egress1_ready to u_port1/egress_ready
    hold/func/FF 0.000125 ns (at least 0), ingress3_data[39] to u_port3/ingress_data[39]
    slew/func/SS 0 pins over; worst load_slew19503/A 0.1059 ns (at most 0.11)
    clock slew/func/TT 32.104 ps (at most 60)
    drop/VDD 1.2796 % (at most 1.5); drop/VSS 1.213 % (at most 1.5)
    power total 172.7 mW on the run test=workload, mode func, corner TT

The following table gives the own checks of build 10 (``make GRADE=g1125
own-checks`` pieces: ``metrics``, ``flat-timing``, ``scan-shift``,
``reset-x`` and ``idle-power``).

=================================  ==========================
Own check                          Build 10
=================================  ==========================
Flat setup at SS, func             +18.8 ps
Flat hold at FF, func              +1.7 ps
Skew within a partition            24.9 ps SS, 16.3 ps FF
Skew across the hierarchy          41.2 ps SS, 32.7 ps FF
Utilization, partition             47.6 %
Hold buffers                       2.99 % port, 3.91 % top
SLVT share                         8.9 % port, 15.0 % top
Channels                           11.676 um widest
Idle power                         1.08 % port, 2.32 % station
Scan shift                         44 of 44 chains
Unknown control outputs            none (RTL and u_port0
                                   netlist)
=================================  ==========================

The hold slack at FF is under 1 ps at both levels, on ingress inputs. It
repeats in a rebuild at the fixed thread count, but leaves no room for a
change; it is listed as open.
