.. ============================================================================
.. r18_release_1_0.rst
.. Release 1.0 from one clean sign-off run
.. ============================================================================

================
r18 Release 1.0
================

Release 1.0 is commit e825d3a. A clean checkout of that commit, with an
empty build folder, was taken through one ``make -j2 signoff
SIGNOFF_FLAGS=--release``. The run rebuilt both levels to GDS, signed off
A0 at both levels, ran the own checks, took both levels through the B0 ECO,
signed off B0 at both levels and ran the own checks at ``REVISION=B0``.
Each of the four sign-off runs carried ``--release``, so that nothing could
stay open, and compared its figures with ``runs/signoff.csv``. The run
started at 09:46 and ended at 12:32 (UTC), 2 h 46 min in all, with one
sign-off run at a time.

1 Results
=========

Every step passed. The make ended with the following line.

::

  sign-off steps passed

The following table gives the verdict and the time of each sign-off run.

===============  ==============  ======  ==========================================
Run              Verdict         Time    Checks not applicable
===============  ==============  ======  ==========================================
acs_port         SIGNOFF PASS    32 min  frozen, antenna, rebuilt, levels, faults
acs_station      SIGNOFF PASS    36 min  frozen, antenna, rebuilt, faults
acs_port_b0      SIGNOFF PASS    31 min  antenna, rebuilt, levels, faults
acs_station_b0   SIGNOFF PASS    40 min  antenna, rebuilt, faults
===============  ==============  ======  ==========================================

The kit has no antenna rules and no view is listed for a rebuild. No
``[[fault]]`` is listed, and the partition has no hardened block below it.
The A0 configurations freeze nothing. The B0 runs counted 30 and 31 passed
checks against 29 in r17, because the record check now has B0 rows.

The following lines come from the sign-off reports.

::

  SIGNOFF PASS acs_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup/func/SS 0.024696 ns (at least 0), table_data[29] to u_table_port.data_q[29]$_DFF_P_/D
    hold/func/FF 0.005598 ns (at least 0), u_table_port.write_data[55]$_DFF_P_/QN to slot[1].u_slot_check.u_replica.u_macro/wd_in[55]
    slew/func/SS 0 pins over; worst _054432_/A 0.1174 ns (at most 0.16)
  SIGNOFF PASS acs_station: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup/func/SS 0.022171 ns (at least 0), u_log.count[7]$_SDFFE_PP0P_/QN to u_log.count[8]$_SDFFE_PP0P_/D
    hold/func/FF 0.002453 ns (at least 0), apb_pwdata[1] to u_bridge.hold_wdata[1]$_DFFE_PP_/D
    slew/func/SS 0 pins over; worst rebuffer7957/A 0.1181 ns (at most 0.16)
  SIGNOFF PASS acs_port_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    setup/func/SS 0.009036 ns (at least 0), table_data[36] to u_table_port.data_q[36]$_DFF_P_/D
    hold/func/FF 0.005113 ns (at least 0), u_table_port.write_data[42]$_DFF_P_/QN to slot[0].u_slot_check.u_replica.u_macro/wd_in[42]
    slew/func/SS 0 pins over; worst _059999_/A 0.1063 ns (at most 0.11)
    cells_moved_pct 0.018068 (at most 2)
    frozen: ports, logic, clock_tree, pins, pin_order, outline: 0 changes
  SIGNOFF PASS acs_station_b0: 31 passed; not applicable: antenna, rebuilt, faults
    setup/func/SS 0.018222 ns (at least 0), ingress1_valid to u_port1/ingress_valid
    hold/func/FF 0.001477 ns (at least 0), apb_pwdata[8] to u_bridge.hold_wdata[8]$_DFFE_PP_/D
    slew/func/SS 0 pins over; worst u_log_u_log_low_u_macro_clock_buffer/A 0.1027 ns (at most 0.11)
    cells_moved_pct 0.070556 (at most 2)
    frozen: ports, logic, clock_tree, pins, pin_order, outline: 0 changes

2 Repeatability
===============

The flow runs with a fixed thread count, and the rebuilt layouts equal
those of r16 and r17. The DEF of each level, A0 and B0, has the same
SHA-256 as in those runs (listed in ``runs/r18_def_checksums.txt``, which
later rebuilds compare with), and every figure that the record check compares
equals its recorded value. Only the GDS files differ, in their time stamps.
The own checks gave the same figures as in r16 and r17.

The following table gives the own checks of this run.

=================================  ==================  ==================
Own check                          A0                  B0
=================================  ==================  ==================
Scan shift                         44 of 44 chains     44 of 44 chains
Unknown control outputs            none                none
Flat setup at SS, func             +10.2 ps            +9.6 ps
Flat hold at FF, func              +3.7 ps             +2.4 ps
Skew within a partition            26.0 ps SS          26.0 ps SS
Skew across the hierarchy          67.2 ps SS          67.2 ps SS
Hold buffers, partition            3.21 %              4.39 %
Hold buffers, top                  3.70 %              3.71 %
SLVT share                         7.5 % port, 6.5 %   7.2 % port, 6.5 %
                                   top                 top
Idle power                         1.00 % port, 2.17   0.99 % port, 2.15
                                   % station           % station
=================================  ==================  ==================

3 Hand-off
==========

``make handoff`` and ``make handoff-check`` ran after the sign-off, in the
same build folder and took 41 s. Each revision's package holds 22 files
(about 1.05 GB), and both match their manifests.

::

  PASS build/handoff/a0: 22 files match the manifest
  PASS build/handoff/b0: 22 files match the manifest

4 Not run
=========

The throttle search (``make throttle-search``) is not part of ``make
signoff`` and was not run again. The CI test command (``.ci/run``) passed on
a clean clone of this commit in 11 minutes, before this run.
