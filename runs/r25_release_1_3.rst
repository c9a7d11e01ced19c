.. ============================================================================
.. r25_release_1_3.rst
.. Release 1.3: revision C1 from a clean checkout
.. ============================================================================

================
r25 Release 1.3
================

Release 1.3 is commit 62e9728. A fresh clone of that commit, with an empty
build folder, was taken through one ``make revision-c1
SIGNOFF_FLAGS=--release``. The run applied ``eco/c0.patch`` and
``eco/c1.patch`` to a copy in ``build/c1/src``, rebuilt the A0 and B0
layouts of release 1.0 and compared their DEF checksums, took both levels
through the C0 stage and compared the C0 DEF checksums with
``runs/r22_def_checksums.txt``, mapped the C1 change onto the C0 top's
spares, routed and merged it, signed off the partition with
``signoff/acs_port_c0.toml`` and then the top with
``signoff/acs_station_c1.toml``, ran the own checks on the C1 layouts, the
write-bound margin and the stepping read, and built C1's hand-off package.
In the background of the same recipe it rebuilt the speed grade's layouts
of release 1.1 and compared their DEF checksums. Both sign-off runs carried
``--release``, so nothing could stay open, and compared their figures with
``runs/signoff.csv``. The run started at 04:39 and ended at 05:40 (UTC),
60 minutes in all, with one sign-off run at a time.

1 Results
=========

Every step passed. The make printed the following lines among others.

::

  C1 sources: 9 files patched in build/c1/src
  PASS release 1.0 layouts: 4 DEFs match runs/r18_def_checksums.txt
  PASS release 1.2 layouts: 2 DEFs match runs/r22_def_checksums.txt
  route: attempt 3 routed, log build/acs_station/c1/routing/route_3.log
  layers that differ: M1 drawing, M2 drawing, M3 drawing, V1 drawing, V2 drawing
  SIGNOFF PASS acs_port_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS acs_station_c1: 32 passed; not applicable: antenna, rebuilt
  own checks passed: scan-shift reset-x metrics flat-timing idle-power
  PASS write-bound-margin c1: every named write keeps 8 APB cycles up to 1.111 ns, at or above the derived 1.000 ns
  stepping-check: PASS for rtl, c0 and c1
  PASS build/handoff/c1: 18 files match the manifest
  PASS release 1.1 layouts: 2 DEFs match runs/r20_def_checksums.txt
  revision C1: 60 min
  revision C1 steps passed

The following table gives the verdict of each sign-off run.

==================  ==============  ====================================
Run                 Verdict         Checks not applicable
==================  ==============  ====================================
acs_port_c0         SIGNOFF PASS    antenna, rebuilt, levels, faults
acs_station_c1      SIGNOFF PASS    antenna, rebuilt
==================  ==============  ====================================

The kit has no antenna rules and no view is listed for a rebuild. The lock
check found the eight locked files unchanged, and the record checks found
every figure within 2 % of the rows of r21 (partition) and r24 (top). The
following lines come from the top's report.

::

  frozen  ports=0 changes; base_layers=0 changes; clock_tree=0 changes; pins=0 changes;
          pin_order=0 changes; outline=0 changes; layer/V3 ... layer/M7=0 changes
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 13
  equiv   registers=2236 of 2236 registers' next states proved equal to the synthesised netlist
  rtl     registers=2236 of 2236 registers' next states proved equal to the RTL
  levels  acs_port=build/signoff/acs_port_c0/report.json says PASS
  faults  second_table_ready=caught by bench:run/test=table_writes,window_move: %Error:
          table_sequencer.sv:168: Assertion failed ... table_ready from port 1 with no request outstanding
  goals   cells_added=0 (at most 0); cells_removed=0 (at most 0); cells_resized=0 (at most 0); cells_moved=0 (at most 0)

2 Figures
=========

The following table gives the main figures of the run. The top's equal
those of r24, and the C1 DEF of the top has the SHA-256 of the
development build (``runs/r25_def_checksums.txt``, a file of its own for
later releases).

================================  ====================  ====================
Figure                            acs_port (C0)         acs_station (C1)
================================  ====================  ====================
Setup slack, worst mode, SS       +5.5 ps               +18.9 ps
Hold slack, FF                    +5.2 ps               +1.5 ps
Static IR drop, VDD               0.32 %                1.22 %
Power, workload at TT (est.)      30.8 mW               164.5 mW
Cells moved from the start        9 (0.013 %)           0
Nets rerouted from the start      1,613 (from B0)       13 (from C0)
Flat setup SS, hold FF            n/a                   +2.4 ps, +2.0 ps
Skew SS (partition, hierarchy)    25.8 ps               71.8 ps
Hold buffers                      4.28 %                3.67 %
Idle power                        1.01 %                2.17 %
Scan chains shifted intact        8 of 8                36 of 36
================================  ====================  ====================

The write-bound margin is 1.111 ns against the 1.000 ns derived, and the
stepping read gives 8'h00 for the released RTL and C0 and 8'hC1 for C1, with
ID 32'h4143_5301 in all three.

3 C0 and C1 in One Build Folder
===============================

In the same build folder, after the release run, ``make revision-c0
SIGNOFF_FLAGS=--release`` (05:43 to 06:24) and then ``make revision-c1``
again (06:24 to 07:00) both passed. The C0 run rebuilt nothing and signed off
both C0 levels with ``--release``, so C0's sign-off read C0's copy and
design files, untouched by the C1 build. The second C1 run applied no patch
again, since the copy's inputs had not changed, and gave the same verdicts.
The SHA-256 over every file of ``build/c0/src`` was the same after the
release run, after the C0 run and after the second C1 run::

  SIGNOFF PASS acs_port_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS acs_station_c0: 31 passed; not applicable: antenna, rebuilt, faults
  revision C0: 40 min
  revision C0 steps passed
  8c3321fec08c503081680b103a047e9610e74ccff49967594c650446f27dc8a1  -   (build/c0/src)
  SIGNOFF PASS acs_port_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS acs_station_c1: 32 passed; not applicable: antenna, rebuilt
  revision C1: 36 min
  revision C1 steps passed
  8c3321fec08c503081680b103a047e9610e74ccff49967594c650446f27dc8a1  -   (build/c0/src)

The released benches of A0, B0 and g1125 passed unchanged on their own
design files (``signoff run --only lock,design,bench`` of
``signoff/acs_station.toml``, ``acs_station_b0.toml`` and
``acs_station_g1125.toml`` at commit 3a68b3f), and C0's passed in the C0
run above.

4 Not Checked
=============

The top's DRC ran on 320 of its 1,596 windows, as every top run does. A0,
B0, g1125 and C0 were rebuilt and compared by checksum, not signed off
again.
