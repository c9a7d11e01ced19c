.. ============================================================================
.. r22_release_1_2.rst
.. Release 1.2: revision C0 from a clean checkout
.. ============================================================================

================
r22 Release 1.2
================

Release 1.2 is commit 3633e95. A fresh clone of that commit, with an empty
build folder, was taken through one ``make revision-c0
SIGNOFF_FLAGS=--release``. The run rebuilt the A0 and B0 layouts of release
1.0 and compared their DEF checksums with ``runs/r18_def_checksums.txt``,
applied ``eco/c0.patch`` to a copy of the RTL, model and testbench, took both
levels from the B0 databases through the C0 stage to GDS, signed off the
partition and then the top with ``signoff/acs_port_c0.toml`` and
``signoff/acs_station_c0.toml``, ran the own checks on the C0 layouts and
built C0's hand-off package. In the background of the same recipe it rebuilt
the speed grade's layouts of release 1.1 and compared their DEF checksums
with ``runs/r20_def_checksums.txt``. Both sign-off runs carried
``--release``, so nothing could stay open, and compared their figures with
``runs/signoff.csv`` (rows of r21). The run started at 01:27 and ended at
02:14 (UTC), 47 minutes in all, with one sign-off run at a time.

1 Results
=========

Every step passed. The make ended with the following lines.

::

  PASS release 1.0 layouts: 4 DEFs match runs/r18_def_checksums.txt
  PASS build/handoff/c0: 18 files match the manifest
  release 1.1 layouts (build/checks/release_1_1/rebuild.log):
  g1125/acs_port/final/acs_port.def: OK
  g1125/acs_station/final/acs_station.def: OK
  PASS release 1.1 layouts: 2 DEFs match runs/r20_def_checksums.txt
  revision C0: 47 min
  revision C0 steps passed

The following table gives the verdict of each sign-off run.

==================  ==============  ====================================
Run                 Verdict         Checks not applicable
==================  ==============  ====================================
acs_port_c0         SIGNOFF PASS    antenna, rebuilt, levels, faults
acs_station_c0      SIGNOFF PASS    antenna, rebuilt, faults
==================  ==============  ====================================

The kit has no antenna rules, no view is listed for a rebuild and no
``[[fault]]`` is listed; the partition has no hardened block below it. The
lock and record checks passed: the six locked files were unchanged, and
every recorded figure lay within 2 % of the rows that r21 wrote. The frozen
check compared each level with its B0 DEF and passed with the new registers
and the spares as its only exceptions, and both equivalence checks proved
each netlist against the resynthesized patched RTL and against that RTL.
The following lines come from the sign-off reports.

::

  SIGNOFF PASS acs_port_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    setup/func/SS 0.005495 ns (at least 0), table_data[31] to u_table_port.data_q[31]$_DFF_P_/D
    hold/func/FF 0.005154 ns (at least 0), u_qf_delay.ta_nop[10]$_DFF_P_/QN to u_qf_delay.td_nop[10]$_DFF_P_/D
    slew/func/SS 0 pins over; worst c0_eco_37/B2 0.1078 ns (at most 0.11)
  SIGNOFF PASS acs_station_c0: 31 passed; not applicable: antenna, rebuilt, faults
    setup/func/SS 0.018885 ns (at least 0), ingress1_valid to u_port1/ingress_valid
    hold/func/FF 0.001477 ns (at least 0), apb_pwdata[8] to u_bridge.hold_wdata[8]$_DFFE_PP_/D
    slew/func/SS 0 pins over; worst u_log_u_log_low_u_macro_clock_buffer/A 0.1027 ns (at most 0.11)

2 Own Checks and Hand-Off
=========================

The own checks ran on the C0 databases with the constraints at B0's
figures, the C0 design files and the chain report that the C0 stage wrote
with its new flops (``make own-checks-c0``).

::

  own checks passed: scan-shift reset-x metrics flat-timing idle-power
  scan-shift: PASS at both levels
  reset-x: PASS on the RTL and with the u_port0 netlist
  PASS setup_func (acs_station flat slow): worst slack 9.4 ps, TNS 0.0 ps, 0 failing ends, limit 0 ps
  PASS hold_func (acs_station flat fast): worst slack 2.4 ps, TNS 0.0 ps, 0 failing ends, limit 0 ps
  PASS utilization (acs_port): 46.8 % of the core area (11883 of 25389 um2), limit 44 % to 48 %
  PASS hold_buffers (acs_port): 4.28 % of the cell area (5712 buffers, 443.3 of 10356.1 um2), limit under 8 %
  PASS hold_buffers (acs_station): 3.67 % of the cell area (1005 buffers, 84.5 of 2300.8 um2), limit under 8 %
  PASS skew_clk (acs_station flat slow): 66.5 ps over 57802 clock pins, limit 100 ps
  PASS idle-power acs_port: idle 0.483 mW is 1.01 % of full load 47.780 mW (limit 15 %)
  PASS idle-power acs_station: idle 4.315 mW is 2.17 % of full load 198.610 mW (limit 15 %)

The hand-off package holds 18 files (0.80 GB) in ``build/handoff/c0``, with
one SPEF per level named for the kit's nominal RC corner.

3 Repeatability
===============

The C0 DEFs equal those of r21, made in the working build folder at the same
thread count:

::

  c5a3afd045e8f0c5a9230c80ad2c60df29d578b4de4bd9636777723b94a44112  acs_port/c0/acs_port.def
  63b1473037f907be381a648bf59d424a8ed20baac311d74d241175797f849192  acs_station/c0/acs_station.def

Every figure of the sign-off runs and the own checks equals r21's. The A0,
B0 and g1125 DEFs rebuilt in the same run equal those of r18 and r20.

4 Not Run
=========

The throttle search is not part of ``make revision-c0`` and was not run
again. A0, B0 and g1125 were rebuilt but not signed off again in this run;
their sign-off stands in r18 and r20.
