.. ============================================================================
.. r20_release_1_1.rst
.. Release 1.1: the speed grade g1125 from one clean run
.. ============================================================================

================
r20 Release 1.1
================

Release 1.1 is commit 1bda822. A fresh clone of that commit, with an empty
build folder, was taken through one ``make g1125 SIGNOFF_FLAGS=--release``.
The run built both levels of the speed grade to GDS in ``build/g1125``,
signed off the partition and then the top with ``signoff/acs_port_g1125.toml``
and ``signoff/acs_station_g1125.toml``, ran the own checks at the grade's
period and built the grade's hand-off package. In the background of the
same recipe it rebuilt the A0 and B0 layouts of release 1.0 in ``build`` and
compared their DEF checksums with ``runs/r18_def_checksums.txt``. Both
sign-off runs carried ``--release``, so nothing could stay open, and
compared their figures with ``runs/signoff.csv`` (rows of r19). The run
started at 20:14 and ended at 21:07 (UTC), 52 minutes in all, with one
sign-off run at a time.

1 Results
=========

Every step passed. The make ended with the following lines.

::

  PASS release 1.0 layouts: 4 DEFs match runs/r18_def_checksums.txt
  grade g1125: 52 min
  grade g1125 steps passed

The following table gives the verdict of each sign-off run.

==================  ==============  ====================================
Run                 Verdict         Checks not applicable
==================  ==============  ====================================
acs_port_g1125      SIGNOFF PASS    frozen, antenna, rebuilt, levels,
                                    faults
acs_station_g1125   SIGNOFF PASS    frozen, antenna, rebuilt, faults
==================  ==============  ====================================

The grade freezes nothing, the kit has no antenna rules, no view is listed
for a rebuild and no ``[[fault]]`` is listed; the partition has no hardened
block below it. The lock and record checks passed: the eight locked files
were unchanged, and every recorded figure lay within 2 % of the rows that
r19 wrote. The following lines come from the sign-off reports.

::

  SIGNOFF PASS acs_port_g1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup/func/SS 0.019207 ns (at least 0), scan_in[0] to u_front.u_ingress.spare_data[491]$_DFF_P_/SI
    hold/func/FF 0.000708 ns (at least 0), ingress_data[350] to u_front.u_ingress.head_data[350]$_DFF_P_/D
    slew/func/SS 0 pins over; worst rebuffer7602/A 0.1081 ns (at most 0.11)
  SIGNOFF PASS acs_station_g1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup/func/SS 0.028114 ns (at least 0), egress1_ready to u_port1/egress_ready
    hold/func/FF 0.000125 ns (at least 0), ingress3_data[39] to u_port3/ingress_data[39]
    slew/func/SS 0 pins over; worst load_slew19503/A 0.1059 ns (at most 0.11)

2 Own Checks and Hand-Off
=========================

The own checks ran at ``GRADE=g1125`` on the grade's final databases, with
the constraints at 0.888 ns and the B0 figures and the bench at 0.888 ns.

::

  own checks passed: scan-shift reset-x metrics flat-timing idle-power
  PASS setup_func (acs_station flat slow): worst slack 18.8 ps, TNS 0.0 ps, 0 failing ends, limit 0 ps
  PASS hold_func (acs_station flat fast): worst slack 1.7 ps, TNS 0.0 ps, 0 failing ends, limit 0 ps
  PASS utilization (acs_port): 47.6 % of the core area (12094 of 25389 um2), limit 44 % to 48 %
  PASS hold_buffers (acs_port): 2.99 % of the cell area (3951 buffers, 316.4 of 10567.9 um2), limit under 8 %
  PASS hold_buffers (acs_station): 3.91 % of the cell area (1304 buffers, 101.5 of 2594.1 um2), limit under 8 %
  PASS idle-power acs_station: idle 4.880 mW is 2.32 % of full load 210.600 mW (limit 15 %)
  PASS build/g1125/handoff/g1125: 18 files match the manifest

The hand-off package holds 18 files (0.79 GB), with one SPEF per level named
for the kit's nominal RC corner.

3 Repeatability
===============

The grade's DEFs equal those of r19's build 10, made in the working build
folder at the same thread count:

::

  1fe1826cb99a0db3b951dd64d0f619f5ed00f1156984789f4d2e7db30062f62d  g1125/acs_port/final/acs_port.def
  a4ad06410a47f2b53d6b60dc184b94d8885f4b6e182c33293ae1ae31d3b7b313  g1125/acs_station/final/acs_station.def

Every figure of the own checks equals r19's. The A0 and B0 DEFs rebuilt in
the same run equal those of r18.

4 Not Run
=========

The throttle search (``make throttle-search``) is not part of ``make
g1125`` and was not run again. A0 and B0 were rebuilt but not signed off
again in this run; their sign-off stands in r18. The CI test command
(``.ci/run``) passed on a fresh clone of this commit in 534 s, beside this
run.
