.. ============================================================================
.. r13_own_checks.rst
.. Own checks on the routed levels and RTL freeze
.. ============================================================================

==========================================
r13 Own Checks on Both Levels, RTL Freeze
==========================================

``make own-checks`` ran on the hand-off files of the partition (r10's flow,
repair margin 8 ps) and the top (r11), at commit 7d83b07. Each check was also
run through its ``-rejects`` target on a bad input, and each failed there for
the expected reason. The following lines come from the reports.

::

  scan-shift acs_port: PASS, 8 of 8 chains shift intact over 2247 cycles
  reset-x: PASS on the RTL and with the u_port0 netlist
  PASS utilization (acs_port): 46.4 % of the core area (11678 of 25166 um2), limit 44 % to 48 %
  PASS hold_buffers (acs_port): 3.75 % of the cell area (4753 buffers, 381.0 of 10152.0 um2), limit under 8 %
  FAIL hold_buffers (acs_station): 13.64 % of the cell area (4482 buffers, 368.1 of 2698.5 um2), limit under 8 %
  PASS channels (acs_station): 4 partitions, 13 channels, widest 11.640 um, limit 12 um
  PASS skew_clk (acs_station flat slow): 74.2 ps over 57678 clock pins, limit 100 ps
  PASS skew_clk (acs_station flat fast): 41.2 ps over 57678 clock pins, limit 100 ps
  PASS skew_clk_u_port0 (acs_station flat slow): 31.3 ps over 13882 clock pins, limit 80 ps

The top's 36 chains passed as well. The SLVT share is 7.2 % in the partition
and 5.0 % at the top. Idle power is 1.0 % of full load in the partition and
2.2 % for the station, from the bench's idle and workload runs on the routed
partition netlist. The top's own cells keep 28 % of theirs, mostly its clock
trunk and the record buffers' input registers, and are a small share of the
station's power. Flat timing of the whole station (both netlists, the partition's SPEF on each
copy) gives the following figures. Setup misses in the func mode at SS by
15.3 ps on 182 ends, and hold is met in both modes at SS and FF, 9.0 ps at FF.
The flat hold figure inside the partition is better than the partition alone
(r10), because the top's real wires replace the zero minimum input delay.

::

  FAIL setup_func (acs_station flat slow): worst slack -15.3 ps, TNS -1096.9 ps, 182 failing ends, limit 0 ps
  PASS hold_func (acs_station flat fast): worst slack 9.0 ps, TNS 0.0 ps, 0 failing ends, limit 0 ps
  PASS setup_shift (acs_station flat slow): worst slack 637.5 ps, TNS 0.0 ps, 0 failing ends, limit 0 ps

The top's hold buffers sit mostly on the record buffers' link from each beat
register to the held header copy, whose clock gate puts the copy 37 ps after
the beat register at FF and 65 ps before it at SS. The miss stands in
``signoff/pending``.

The RTL is frozen at commit 78612ce. These runs called for no RTL change:
every miss lies in the clock trees, the repair or the constraints. Line and
branch coverage is over 99 % at both levels (r12) and runs in CI. From the
measured placed area of 11,678 um2 (cells, taps and SRAMs), 46 % utilization
at the aspect ratio of 2.5 gives a partition core of 251.424 x 100.980 um
(25,389 um2, 4,656 sites by 374 rows) and a die of 253.584 x 103.140 um
(26,155 um2) with the 1.08 um margin. With channels of 11.52 um the top's
die becomes 276.624 x 562.950 um.
