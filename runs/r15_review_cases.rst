.. ============================================================================
.. r15_review_cases.rst
.. Throttle mutant stream and review cases C5 and C6
.. ============================================================================

============================================
r15 Throttle Mutant and Review Cases C5, C6
============================================

The partition's mutant 4 survived every run since r06. Sign-off describes it
as ``rtl/port_front.sv:314: u_front.br_held_next stuck at 1 in
'~br_held_next', in the logic of u_front.slots_ahead``. It removes the S
slots that the throttle charges when the qf at HX will wait for a next qf and
BR will be empty, which is argument 9 of the throttle search set to 0. Three
directed tests were added and run at both levels on the RTL of commit
78612ce. Each shares a run with an older test, because the bench allows
twelve runs.

1 Throttle Stream
=================

The search now writes the stream of a violation to a file. Group limits 2
offer only the qfs that a link layer can send, and group limits 3 also apply
the write scheduler's rule, under which a bubble comes only 16 cycles after a
request that found no free cycle. The searches of the mutated rule at four
slots gave the following results.

=======================  ================================  =================================
Arguments                Bubbles                           Result
=======================  ================================  =================================
``4 24 2 4 5 6 28 5 0``  any cycle, at most once in 16     violation at depth 12 after
                                                           69,830,820 states, 14 minutes
``4 24 3 4 5 6 28 5 0``  only where the scheduler forces   no violation in 59,309,301
                         one                               states (depth 27), worst age 5
=======================  ================================  =================================

With group limits 0 or 1 the search is unchanged. The four-slot search of
``make throttle-search`` again explored 86,793,075 states to depth 16 with no
violation and a worst age of 5, in 24 minutes and 8.8 GB.

The stream is ``tests/cases/throttle/wait_term.txt``:

::

  qf 0 0 6 1 0 0
  qf 1 2 5 1 0 2
  qf 0 1 5 0 0 3
  qf 0 0 5 0 0 5
  hold 10
  late 3 6

A qf of six groups ends in a straddling read. After a one-cycle gap come a
straddling qf of five groups and two more qfs of five, and the mutant takes
the last of them one cycle early. The violation needs a bubble 10 cycles
after the first qf, while HX has assigned slots only since that qf. The
scheduler writes a waiting entry in the first cycle without slots, so it
never forces that bubble, and the second search finds no stream that reaches
one. Within the model of the front, the latency assertion therefore cannot
catch mutant 4, and the removed term is not needed for the 12-cycle rule.

``throttle_case`` plays the stream on all four ports with the root gates open
and checks each qf's acceptance against the cycle that the search's replay
of the specified rule gives (ACCEPT). The real RTL takes every qf in exactly
that cycle. The mutant takes the last qf at cycle 4, and its worst latency is
12 cycles, against 11 for the RTL:

::

  rtl:    latency: 16 qfs checked, worst 11 cycles
  rtl:    BENCH PASS
  mutant: MISMATCH cycle 4184: port 0 took qf 3 of the stream 4 cycles after the first, before the throttle allows (5)
  mutant: latency: 16 qfs checked, worst 12 cycles
  mutant: BENCH FAIL

``make throttle-case`` repeats both runs on a copy of the RTL with the term
removed, and ``make throttle-case-stream`` checks that the search still
writes the committed stream. Both are outside CI.

2 Review Cases
==============

``window_move`` (C5) moves one entry of every port through six PASID windows
of 16 PASIDs while probes from the old window, the new window and both mixed
windows flow, and some moves meet egress back-pressure. The low halves of all
four ports are staged before the commits, and a read of a staged word must
return the shadow. ``cut_write`` (C6) cuts a table write that waits behind a
full egress with ``apb_presetn``, then moves the entry of another port, on the
port pairs 2 then 0 and 0 then 3. Lines from the top's bench run:

::

  NOTE cycle 35421: window moves: 2025 probes checked while a move was in flight
  NOTE cycle 18333: low word of port 0 still waits 100 cycles after the cut write's port 2 was stalled
  NOTE cycle 18383: low word of port 0 done 149 cycles after it began

The second port's words wait until the first port's egress has room, which
the Station Interface does not state. With a fault put into a copy of the RTL
outside the repository, each test fails. A sequencer that also writes the
moved entry's replicas at word 0, with the new low half and the old high
half, fails ``window_move``, and a bridge that keeps the acknowledge of a cut
access fails ``cut_write`` on the second port's egress.

3 Sign-Off Runs
===============

The partition's mutants were run with ``signoff run signoff/acs_port.toml
--only mutants`` before the new tests and with ``--only bench,mutants``
after them. The following table compares the runs.

==========  ==========  ==========  ===========================
Run         All         Control     Survivors
==========  ==========  ==========  ===========================
before      27 of 30    16 of 20    4, 9, 25, 91, 95, 102, 104
after       28 of 30    16 of 20    9, 25, 91, 95, 102, 104
==========  ==========  ==========  ===========================

Mutant 4 is now caught by the throttle run:

::

  4,all,caught,"test=throttle_case,stream=wait_term.txt","rtl/port_front.sv:314: u_front.br_held_next stuck at 1 in ..."

``signoff run --only design,bench`` passes at the top with
``flow/acs_station/setup.tcl`` as the flow configuration, and ``--only
bench`` passes all twelve runs at both levels. The runs take 10.4 to 10.9 s
of processor time and 11.6 to 12.8 s of wall time at each level, so the
bench's time is now given as 13 s. Coverage, gate simulation and the top's
mutants were not run.
