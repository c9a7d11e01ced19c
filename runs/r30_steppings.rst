.. ============================================================================
.. r30_steppings.rst
.. Every stepping laid out with the reserved-Type decode
.. ============================================================================

================================================
r30 Every Stepping with the Reserved-Type Decode
================================================

The length decode, the OHC-A select and the TD header now size every Type
by the base specification's Type encodings (commit 279594d), so every
delivered stepping was laid out again: A0, g1125 and D0 from synthesis, B0
as the ECO on the new A0 databases, C0 as the ECO on the new B0 databases
and C1 as the metal change of the new C0 top. The same layouts carry the
layout changes of commit b8c0161: the partition's reset synchronizer is
placed under its ``rst_n`` pin, the B0 ECO strengthens long top nets again
after each round's repair, and the C0 ECO keeps 20 and 15 ps of setup in
hand and goes on past ends that it cannot close. Each level was then
signed off with ``--record``, one run at a time, and the own checks and
hand-off targets of every stepping ran. The layouts are those of commit
773814e, except the B0, C0 and C1 tops (commit 88c9eda) and the g1125 top
(commit ca1c04e), which were built again after their first sign-off.

The first build of the layouts (commit defa60f) showed three faults, each
mended in a commit of its own before the layouts were built again.

- The A0 partition gave SIGNOFF PASS (setup +3.2 ps), but the A0 top
  failed ``output_setup/func/SS`` by 11.0 ps on ``scan_out[4]``, and flat
  timing read -16.8 ps on the same path. Port 0's chain 4 ended on
  ``slot[1].u_slot_check.td_header[49]``, which the tree clocks behind the
  root and TD gates (549 ps at SS against about 470 ps on the root gate's
  branch), and the top's wire to the north pin takes 312 ps. Every chain now
  ends on a flop of the root gate's own branch (commit 773814e). The A0 top
  then gave SIGNOFF PASS with +32.5 ps.
- The C1 spare mapping found no free NAND within 16 um of one STATUS read
  register of the new C0 top. Its reach is 24 um (commit b07252e). The
  mapping then stopped on ``_05111_``, the old input of read-data bit 14,
  whose wire to the lost register pin C0's router had taken up to M4. The
  stub now loses only its part below the first held shape, and the held
  remainder stays on the net (commit d51548a); the C1 layer check finds
  only M1, M2, M3, V1 and V2 changed.
- The D0 top's transition miss at the log SRAM clock buffer (111.2 ps in
  r29) is met by a BUFx12f driver where the flow reads over 90 ps (commit
  1b3f2a4). An analysis of the r29 D0 top found no flow change that would
  bring its standard-cell power under the goal: the output and input port
  buffers draw 4.2 of the 7.04 mW, the tree 1.0 mW and the 1,026 hold
  buffers 0.036 mW, and the cells that the top flow may change draw about
  1.8 mW.

Two more faults showed in the tops' first sign-off runs of the second
build, and each top was built and signed off again.

- The B0 top failed ``setup/func/SS`` by 5.9 ps from ``scan_in[4]`` to port
  0's ``scan_in[4]``. The A0 top had 132 ps there, and B0's transition
  repair put five RVT buffers on the 450 um net (``load_slew*`` and
  ``max_length*``); the ECO's setup repair kept 3 ps, which the flow read
  as +3.6 ps. The top's repair now keeps 15 ps (commit 88c9eda), and the
  flow reads +17.7 ps there. The C0 and C1 tops follow from it.
- The g1125 top failed six transition items, with 381 ps at SS on
  ``clkbuf_leaf_4__03419_/A``, and hold by 0.2 ps at a log SRAM input. The
  grade's tree step, which drives late record-buffer leaves one level
  higher, had moved five leaves in its second round onto the output net of
  ``u_log.gen_buffer[1].u_buffer.u_first_gate``, 150 um of wire on an
  ICGx1. A leaf now moves only onto a net that a clock buffer drives, and
  goes back where the move lifts its input over 50 ps on estimated wires
  (commits 253c8a4 and ca1c04e). Flat skew across the hierarchy fell from
  180.1 to 72.1 ps.

The following table gives the sign-off verdicts and main figures. Power is
in the bench's traffic window at TT.

========  ============  =========  =========  ========  =========  ==========
Stepping  Level         Verdict    Setup ps   Hold ps   Power mW   IR VDD %
========  ============  =========  =========  ========  =========  ==========
A0        acs_port      PASS       +1.8       +5.0      72.6       0.43
A0        acs_station   PASS       +32.5      +2.7      338.1      1.00
B0        acs_port      PASS       +0.1       +5.2      73.0       0.43
B0        acs_station   PASS       +7.9       +0.2      339.6      1.00
g1125     acs_port      PASS       +16.3      +2.8      79.1       0.47
g1125     acs_station   PASS       +43.1      +3.7      366.6      1.06
C0        acs_port      FAIL       -12.9      +3.3      73.1       0.43
C0        acs_station   FAIL       -14.4      +0.2      340.0      1.00
C1        acs_station   FAIL       -14.3      +0.2      340.0      1.00
D0        acs_port      PASS       +10.4      +1.8      64.0       0.54
D0        acs_station   FAIL       +24.0      +3.8      302.9      1.00
========  ============  =========  =========  ========  =========  ==========

Each run ended as follows::

  SIGNOFF PASS acs_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS acs_station: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS acs_port_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL acs_station_b0 (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS acs_port_g1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL acs_station_g1125 (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS acs_port_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL acs_station_d0 (not signed off): 27 passed; failed: slack, goals; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF FAIL acs_port_c0 (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL acs_station_c0 (not signed off): 28 passed; failed: slack, levels; not applicable: antenna, rebuilt, faults, record
  SIGNOFF FAIL acs_station_c1 (not signed off): 27 passed; failed: equiv, rtl, slack, levels; not applicable: antenna, rebuilt, record
  SIGNOFF PASS acs_station_b0: 30 passed; not applicable: antenna, rebuilt, faults, record  (second build)
  SIGNOFF PASS acs_station_g1125: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record  (second build)

Misses
======

The C0 partition fails three slack and transition items. Setup misses by
12.9 ps on the path from ``u_front.u_resolve.carry_count[2]`` through the
patch's cone to ``u_front.u_ingress.ready_reg`` (+3.5 ps in r29); the C0
ECO's repair, now with 20 and 15 ps in hand and going on past ends it
cannot close, did not close it within the frozen placement. Output setup
misses by 7.7 ps from the reset synchronizer to ``table_ready``, which A0
and B0 meet with the synchronizer at the same place, and one patch cell's
input reads 111.3 ps. The C0 top then fails its levels item, a minimum
period 22.8 ps over the cycle from the partition's view, and setup by 14.4
ps from ``egress3_ready`` into the partition pin, which the C0 top's ECO
read as -12.6 ps. The D0 top fails its cell-power goal (6.806 mW against
6.727 mW, 7.040 mW in r29) and a minimum period 1.8 ps over the cycle from
the partition's view, whose worst path runs through the length decode into
``u_front.u_decode.next_low[2]``; the partition's own run passes with
+10.4 ps. Each stands in ``signoff/pending``.

Bench and searches
==================

The ``reserved_sizes`` bench run fails on the RTL before commit 279594d and
passes on it. On the earlier RTL, with the new testbench and reference
model, the run's first case, a Type 0x06 TLP with two DW of data ahead of a
read whose entry is not valid, gives::

  MISMATCH cycle 6032: port 0 egress qf 0:
  MISMATCH cycle 6032: port 0 drop notice lane 1: expected 2030000120a1 seen 440001012000

(20 mismatches), where the engine takes DW 3 of the reserved TLP as an
MWr32 header. The ``drop_reasons`` run fails there too, at its Type 0x1F
case. With the mend the A0 bench, mutants and coverage pass (543.2 and
473.6 Gb/s), and so do the C0, C1 and D0 benches in their sign-off runs.
``.ci/run`` passed on fresh clones of commits b07252e and f67dda8 with an
empty HOME, in 31 and 32 minutes.

The throttle search with egress stalls ran on commit f67dda8 (``make
throttle-search-stalls``, one thread, 50 minutes and 5.0 GB)::

  stall=ready: no violation in 285165034 states (BFS depth 116), worst age at HX exit 5
  stall=c0: no violation in 308323596 states (BFS depth 119), worst age at HX exit 5

and ``make throttle-search-stall-rejects`` finds the earlier 5S stall
charge broken at depth 22 after 48.8 million states.

Own checks and hand-off
=======================

The own checks of every stepping ran on its final layouts (``make
own-checks`` and the stepping targets), with the following results.
Flat figures are the worst setup at SS and hold at FF in ps, and the reset
columns the worst SS slack of ``make reset-edge`` in ps.

========  ==========  ==========  ==========  ===========  ===========  ==========================
Stepping  Flat SS     Flat FF     Util. %     Reset port   Reset top    Own checks failed
========  ==========  ==========  ==========  ===========  ===========  ==========================
A0        8.0         4.8         47.2        -389.7       -667.8       reset-edge
B0        7.7         2.3         47.7        -389.3       -665.2       reset-edge
g1125     21.9        4.8         49.9        -334.4       -735.3       metrics reset-edge
C0        -22.8       2.3         48.2        -393.2       -668.7       metrics flat-timing reset-edge
C1        -22.8       2.2         48.2        -393.2       -670.9       metrics flat-timing reset-edge
D0        -1.8        2.6         48.1        -381.0       -759.9       metrics flat-timing reset-edge
========  ==========  ==========  ==========  ===========  ===========  ==========================

Every flat miss is listed in ``signoff/pending`` with its path. The
release of ``rst_n`` meets its bound at every stepping, g1125 included
(-34.6 ps in r29), with the partition's synchronizer under its pin. The
utilization band is missed at g1125, C0 and D0 by the reserved-Type
decode's cells. ``make apb-reset-edge``, ``write-bound-margin`` (1.111 ns
against 1.000 ns), ``stepping-check``, ``d0-pins``, D0's floorplan check and
every hand-off check of the station views pass.

What was not run: the release targets, since release 1.4 is not made, and
a whole sign-off of the C1 partition, which is C0's and signed off by its
C0 run.

