.. ============================================================================
.. r34_g1125_area.rst
.. Speed grade g1125 partition brought back into its utilization band
.. ============================================================================

=================================================
r34 Speed Grade g1125 Partition Utilization
=================================================

Cause
=====

The g1125 partition of r30 (layout of commit 773814e) gave SIGNOFF PASS but
filled 49.9 % of its core (12,671 of 25,389 um2), over the band of 44 to
48 %. The layout was built again from 79b5ada on a new build folder and came
out the same (12,670.7 um2, 6,100 hold buffers), and its cells were read by
kind. The following table gives the standard cells of that layout.

==============================  =========  ==========
Cells                           Count      Area (um2)
==============================  =========  ==========
Scan flops                      13,879     5,071.0
Logic                           26,484     3,440.4
Inverters                       21,130     1,118.1
Setup and transition buffers    7,455      785.4
Hold buffers                    6,100      485.3
Clock tree                      530        118.4
Port buffers                    1,483      122.0
==============================  =========  ==========

Placement took the cells from 9,653 um2 after synthesis to 12,055 um2,
including the scan flops' 1,030 um2. Its timed placement repaired to B0's
110 ps transition limit while the cells still moved, and put in 8,348
buffers and 7,526 inverters as repeaters, which the later repairs kept in
large part. Hold added 485 um2, 198 um2 of it on the ingress registers
(``u_front.u_ingress.spare_data`` and ``head_data``), whose clock comes
after two gates and arrives about 25 ps after the partition's mean at FF.

Layouts Tried
=============

Each build below ran the partition from placement to the repair on
extracted wires with four threads, on the synthesized netlist of 79b5ada.
Utilization is the own metric check's figure (standard cells, macros and
taps over the core), setup is the flow's worst slack on extracted wires,
and the last two rows were also judged with ``signoff run --only
slack,electrical``. Builds 1 to 9 ran in scratch copies of the tree.

=====  ========================================  ======  ======  =========
Build  Change from r30                           Util.   Hold    Setup
                                                 (%)     bufs    (ps)
=====  ========================================  ======  ======  =========
0      none (r30 settings)                       49.91   6,100   +10.5
1      timed placement keeps none of its         49.45   4,706   +12.3
       repairs, which run after it alone
2      repairs price area at half the rate       49.48   4,989   +9.3
       per unit of period
3      placement density 0.80 (0.72)             48.78   3,804   +12.4
4      3 with 1 and 2                            49.45   5,432   +15.8
5      placement density 0.88                    48.84   3,852   +7.5
6      5 with 1 and 2                            48.72   3,352   +6.0
7      3, with the timed placement and the       48.02   4,198   +2.9
       setup repair after the tree at A0's
       160 ps, and B0's 110 ps repaired on
       the settled cells
8      7 at density 0.72                         48.32   4,786   +4.2
9      7, and cells with 50 ps of setup slack    47.67   4,221   +1.4
       one drive down on global routes                           (+1.2 at
                                                                 sign-off)
10     9, and 8 ps of setup in hand on           47.67   4,221   +6.8
       extracted wires                                           (+6.5 at
                                                                 sign-off)
=====  ========================================  ======  ======  =========

A denser placement (build 3) shortened the clock branches and the wires of
the data path, which took a third of the hold buffers away. Beyond 0.80 the
repeaters grew again (build 5). Builds 1 and 2 each gave back about 110 um2
alone, but added to a denser placement they left 169 um2 more at 0.80
(build 4 against 3) and 31 um2 less at 0.88 (build 6 against 5), and were
dropped. The transition staging
of D0 (build 7) gave back 195 um2 more than build 3, most of it inverters
and repeaters of the timed placement. The downsizing of D0 on global routes
(build 9) took 6,091 cells one drive down, 109.7 um2, of which the repairs
after it kept 87 um2, and left the register paths with 1.2 ps of setup at
sign-off. The setup margin of D0 on extracted wires brought that to 6.5 ps
in build 10 at no cost in area.

Fix
===

Commit eb6bc4d takes build 10 into the grade's flow settings: placement at
a target density of 0.80, the timed placement and the setup repair after
the tree at the A0 figures with B0's transition and hold repaired on the
settled cells, downsizing off the critical paths on global routes and 8 ps
of setup in hand on extracted wires. The RTL and the netlist are unchanged.
D0's global-route repair now sources the grade's electrical and hold repair
under its new file name, with the same commands, and D0 was not laid out
again.

The first build of the g1125 top on the new partition read hold at
``u_log.u_log_high.u_macro/wd_in[105]`` 0.7 ps short at FF in sign-off's
slack check. That top had been placed against the r30 partition's timing
views: the top's placement stage followed only the power grid's database,
which a new partition with the same abstract leaves unchanged. Commit
e30e045 adds the partition's abstract and slow view to the inputs of the
top's placement stage, and the top placed again on the new views passes.

Results
=======

Both g1125 levels were signed off with ``--record``, and the own checks and
the hand-off package ran at the grade. The following table compares the
layouts of r30 and r34.

==============================  ==================  ==================
Figure                          r30                 r34
==============================  ==================  ==================
Partition verdict               SIGNOFF PASS        SIGNOFF PASS
Partition setup, hold           +16.3, +2.8 ps      +6.5, +5.9 ps
Partition utilization           49.9 %              47.7 %
Partition cell area             11,144 um2          10,577 um2
Partition hold buffers          6,100 (4.35 %)      4,221 (3.22 %)
Partition power, traffic, TT    79.1 mW             76.3 mW
Top verdict                     SIGNOFF PASS        SIGNOFF PASS
Top setup, hold                 +43.1, +3.7 ps      +7.6, +3.6 ps
Flat setup SS, hold FF          +21.9, +4.8 ps      +0.5, +4.1 ps
Skew within the partition, SS   21.2 ps             26.7 ps
Skew across the hierarchy, SS   72.1 ps             55.3 ps
Top hold buffer share           1.73 %              2.30 % (702)
==============================  ==================  ==================

The verdicts of the two runs::

  SIGNOFF PASS acs_port_g1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS acs_station_g1125: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The metric check reads::

  PASS utilization (acs_port): 47.7 % of the core area (12103 of 25389 um2), limit 44 % to 48 %

The own checks at the grade fail only on the reset edge, which stays listed
(partition -341.7 ps at ``table_ready`` and top -739.4 ps at
``drop0_valid[0]``, at SS). Scan shift, the reset simulation, the metric
checks, flat timing and idle power (1.02 % of full load in the partition,
2.21 % at the top) pass, and so does the hand-off check of the grade's
station views. Flat setup keeps 0.5 ps at SS, at
``u_port1/u_egress_buffer.egress_data[240]``. The bench's runs all pass in
the partition's sign-off, ``reserved_sizes`` included. The utilization row
of g1125 is removed from ``signoff/pending``. A build of both g1125 levels
from commit 7e3626f in an empty folder gave the same DEFs as the signed-off
layouts (SHA-256 of the partition's ``5b9fc997...`` and of the top's
``7f3da36b...``). The A0, B0, C0, C1 and D0 layouts were not built again in
this run.
