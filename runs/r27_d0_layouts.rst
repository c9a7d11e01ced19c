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
6      gate leads no longer reach the gated       see 5      see 5       see 5      see 5
       registers at placement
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
