.. ============================================================================
.. r32_c0_c1.rst
.. C0 and C1 closed on the useful-skew partition
.. ============================================================================

=============================================
r32 C0 and C1 Closed on the Useful-Skew ECO
=============================================

Cause
=====

The whole C0 partition run of r31 failed two items. The frozen clock-tree
check counted eight changes: the five clock buffers of the useful skew and
the three registers that they re-clock. Hold missed by 0.3 ps from
``idle_cycles[2]`` into ``u_clocking.idle_limit[2]``, an input window that
B0 left with 10 to 24 ps of setup at SS and 0 to 6 ps of hold at FF on
every bit. The skew's buffer on the free branch moved that register's FF
latency by about as much. The C0 and C1 tops missed setup by 1.0 ps from
``egress3_ready`` into the partition's pin, whose timing view carries the
partition's worst path from ``egress_ready``. That path crosses about
170 um of the partition to the skid flag and the ingress ready register,
through the repair's four-buffer chain and two of the patch's RVT AO32
cells (57 and 60 ps at SS).

Fix
===

The C0 ECO leaves every B0 tree buffer in place. A register whose clock
branch changes is listed under the frozen table's exceptions with its
reason, as the ECO's rules ask, so the three skewed registers and the new
clock buffers are now listed (commit ed4710a). On extracted wires, the four
patch cells on paths under the setup margin take the SLVT cell of the same
footprint before repair, and the kept AND gate of ``idle_cycles[2]`` takes
its RVT cell, about 4 ps more at FF for 12 ps at SS (commit a48d444). A
first build padded every ``idle_cycles`` bit with a BUFx2 instead. That cost
27 ps at SS and left the bits up to 19 ps short of setup, so it was
dropped before any sign-off run.

Results
=======

Both C0 levels and the C1 top were signed off with ``--record``, and the
own checks, the hand-off packages and their checks ran at C0 and C1. The
following table compares r31 and r32.

==============================  ==================  ==================
Figure                          r31                 r32
==============================  ==================  ==================
C0 partition verdict            SIGNOFF FAIL        SIGNOFF PASS
C0 partition setup, hold        +0.2, -0.3 ps       +1.1, +2.8 ps
egress_ready worst inside       +9.6 ps             +31.3 ps
C0 top verdict                  not run             SIGNOFF PASS
C0 top setup, hold              -1.0 ps (slack)     +2.4, +1.8 ps
C1 top verdict                  not run             SIGNOFF PASS
Flat setup SS, C0 and C1        -22.8 ps (r30)      +7.6 ps, +7.6 ps
Flat hold FF, C0 and C1         +2.3 ps (r30)       +3.3 ps, +3.3 ps
Skew within the partition, SS   32.0 ps (r30)       70.1 ps
Partition utilization           48.2 %              48.2 %
==============================  ==================  ==================

The three runs end::

  SIGNOFF PASS acs_port_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS acs_station_c0: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS acs_station_c1: 31 passed; not applicable: antenna, rebuilt, record

The C1 top reroutes 16 nets and adds, removes, resizes and moves no cell.
``make write-bound-margin`` (1.111 ns against 1.000 ns), ``make
stepping-check``, ``make handoff-check-c0`` and ``make handoff-check-c1``
pass.

The partition's frozen check now reads::

  pass clock_tree: 0 changes (frozen.except allows 127 changes)
  figures: cells_added 1451, cells_removed 608, cells_resized 36,
           cells_moved 16, nets_rerouted 2026

The skew took the partition's clock skew from 32.0 to 70.1 ps at SS, inside
the 80 ps limit. The useful skew and the SLVT swaps are in the ECO's
reports (``useful_skew.rpt``, ``fast_patch_cells.rpt``,
``slower_cells.rpt``).

Not met
=======

The partition fills 48.2 % of its core, B0's 47.3 % with the patch and the
spares, and the reset edge misses by -388.2 ps in the partition and
-667.2 ps at the C0 top. Both stay in ``signoff/pending``, and the own
checks fail on exactly these two (``metrics`` and ``reset-edge``).

D0's partition utilization (48.3 %, r31) was tried once more with the
route stage's downsizing threshold at 35 ps of slack instead of 50 ps. It
gave back 119.6 um2 against 119.3 um2, because the restore step took back
most of the new candidates, and the D0 top then needed 841 hold buffers
against 672. The setting was returned to 50 ps, and D0 rebuilt with the
DEF and view checksums of r31, so D0's figures stay those of r31.
