.. ============================================================================
.. r29_steppings.rst
.. Every stepping laid out again with the repairs
.. ============================================================================

=======================================
r29 Every Stepping with the Repairs
=======================================

Every delivered stepping was laid out again from the repaired RTL: A0 and
g1125 from synthesis, B0 as the ECO on the new A0 databases, C0 as the ECO
on the new B0 databases, C1 as the metal change of the new C0 top, and D0
from its own synthesis. Each level was then signed off with ``--record``,
one run at a time, and the own checks and hand-off targets of every
stepping ran. The layouts are those of commit 44dcc8b. The partitions'
layouts did not change after their first build at commit b980fdb.

Four faults were found and mended on the way, each in a commit of its own.

- Flat timing at A0 read -83.3 ps on the release of ``rst_n`` into port 0's
  reset synchronizer. The release's input delay was set at the mean clock
  arrival, which counted 561 ps of the reference register's latency on the
  launch side, while the one-cycle bound ignores clock latency at capture.
  The release now takes its budget against the clock's source edge, which
  gives +474 ps on that path (commit 0fbb11c). Sign-off's sdc, constraint,
  exception and slack checks passed with the change before the tops were
  laid out again.
- The B0 top's frozen-tree check failed: hold repair's own placement of a
  new buffer pushed the clock gate ``u_log.gen_buffer[3].u_buffer.u_second_gate``
  one row aside. The B0 and C0 ECOs now lock every frozen cell through the
  repair (commit 7418dfa).
- The D0 pin check found ten APB address pins of the new C1 top up to 41 um
  from their places of release 1.3, because the IO placer follows the
  netlist and the APB slave had changed. Every top floorplan now puts the
  north pins back at those places, as D0's did (commit c75894b).
- The C1 spare mapping found no spare within 12 um of the STATUS registers
  and took a factor net that reaches a port, whose wiring runs on the held
  layers; its branch routing then joined a pin where no M1 strap meets C0's
  wiring. The spare reach is 16 um, port nets are left out, and such a join
  is passed over like a pin without access (commits bc0d568, 5e94b56,
  68fe55a).

The following table gives the sign-off verdicts and main figures. Power is
in the bench's traffic window at TT.

========  ============  =========  =========  ========  =========  ==========
Stepping  Level         Verdict    Setup ps   Hold ps   Power mW   IR VDD %
========  ============  =========  =========  ========  =========  ==========
A0        acs_port      PASS       +11.1      +5.7      71.7       0.45
A0        acs_station   PASS       +83.8      +2.2      334.4      1.00
B0        acs_port      PASS       +7.8       +5.5      72.0       0.43
B0        acs_station   FAIL       +76.8      +0.2      47.5       1.00
g1125     acs_port      PASS       +10.7      +5.5      76.7       0.48
g1125     acs_station   PASS       +1.0       +3.4      357.3      1.06
C0        acs_port      PASS       +3.5       +5.8      72.1       0.43
C0        acs_station   FAIL       +13.0      +0.2      335.7      1.00
C1        acs_station   not run
D0        acs_port      PASS       +0.6       +3.7      63.1       0.43
D0        acs_station   FAIL       +40.6      +3.5      299.4      1.00
========  ============  =========  =========  ========  =========  ==========

The following lines come from the runs' last lines.

::

  SIGNOFF PASS acs_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS acs_station: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS acs_port_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL acs_station_b0 (not signed off): 28 passed; failed: electrical, levels; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS acs_port_g1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS acs_station_g1125: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS acs_port_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL acs_station_c0 (not signed off): 28 passed; failed: slack, electrical; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS acs_port_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL acs_station_d0 (not signed off): 27 passed; failed: electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

The D0 top fails two items, now listed in ``signoff/pending``.

::

  FAIL  electrical   11 of 13 items passed, 53 s
    fail slew/func/SS: 1 pins over; worst u_log_u_log_high_u_macro_clock_buffer/A 0.1112 ns (at most 0.11)
  FAIL  goals        3 of 4 items passed, 0 s
    fail cell_power_mw: 7.0397 (at most 6.727)

The top's standard cells drew 6.707 mW in r27, before the repairs, and the
0.33 mW more was not traced to a block. The B0 top's first run failed one
pin at 124 ps against 110 ps behind a 112 um net whose load the first ECO
round had sized up; the second round now strengthens such drivers again
(commit 44dcc8b). On the ECO that followed, the B0 top failed again at
another pin, rebuffer18308/A, with 123.4 ps, behind a buffer that the second
round's repair inserted after its strengthening. That change also streamed
the B0 and C0 partitions' GDS files again from byte-identical DEFs, so the
B0 top's levels item finds no partition run on its file. The C0 top fails
the same pin and a minimum period 0.64 ps over 0.941 ns from its partition's
timing view, on the path of the C0 flat-timing miss. The C1 top was not
signed off again.

The own checks pass at every stepping but these, listed in
``signoff/pending``.

=========  =================================  ==================================
Stepping   Check                              Figure
=========  =================================  ==================================
every      ``reset-edge``, SS                 -412.1 to -555.1 ps in the
                                              partition, -688.9 to -909.7 ps at
                                              the top
g1125      ``flat-timing``, setup SS          -34.6 ps, rst_n release to
                                              port 0's synchronizer
C0, C1     ``flat-timing``, setup SS          -10.6 and -9.5 ps, into
                                              ``u_front.u_ingress.ready_reg``
D0         ``metrics``, top hold buffers      1,026 against at most 502
=========  =================================  ==================================

``make apb-reset-edge`` passed for A0, C0, C1 and D0, ``write-bound-margin``
(1.111 ns against 1.000 ns) and ``stepping-check`` passed for C1,
``d0-pins`` and the D0 floorplan check passed, and every hand-off package
built and passed its check with the station's views.

The A0 top had 868 hold buffers in the first build of this run and 197 in
the final one, after the constraint and pin changes; which of the two moved
them was not traced. The D0 top keeps 1,026. Not run: the release runs of the steppings, the
checksum lists of releases 1.0 to 1.3 (which match only their own commits),
and ``--release`` on any configuration.
