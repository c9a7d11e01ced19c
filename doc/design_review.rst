.. ============================================================================
.. design_review.rst
.. Findings of the design reviews and their coverage
.. ============================================================================

==================================
Cascabel-ACS Station Design Review
==================================

The station plan was reviewed before any design work by working concrete
cases through it: ordinary traffic, limits and mode changes, and the area,
pin and timing budgets. Findings R1 to R15 come from that review. A second
review of the refined specification found cases C1 to C6, a review of the
plan for the speed grade g1125 found G1 to G6 (Section 2), a review of
the plan for revision C0 found E1 to E5 (Section 3), and a review of the
plan for revision C1 found S1 to S5 (Section 4). The plan and
the specification were corrected for every finding, and each one is covered
by a bench run, a check or a run record. Bench runs are named as in the
Cascabel-ACS Station Specification, Section 13.1.


1 Findings
==========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - A qf ends in a straddling header and ``ingress_valid`` drops for one
       cycle. The qf waits at HX for the next qf at BR, the whole front
       stalls, the next qf never leaves LD and ``ingress_ready`` stays low.
     - serious
     - Only HX holds. IR, LD and BR move into empty stages and stall only
       while BR holds a qf that cannot advance.
     - ``ingress_gaps`` run with a forward-progress watchdog
   * - R2
     - A dropped read reaches ER and ``egress_ready`` stays low for 8 cycles.
       The notice valid stays high, so 8 completions are built for one tag
       and the counter counts 8.
     - serious
     - Notice, event and record valids come from a flop on the free clock
       branch and are high for one cycle after the stage advance.
     - ``backpressure`` run (one notice, one count, at most one record per
       drop)
   * - R3
     - The root gate closes on an idle port and software writes a table
       entry. ``table_valid`` is never captured and the APB write hangs, or
       the shadow and replicas disagree. Data held under a long egress stall
       and the first events after a quiet spell are also stranded.
     - serious
     - The root gate closes only with the pipeline, egress buffer and record
       buffer empty and the clear done. ``table_valid`` and, at the top, APB
       requests wake the gates. Table registers and event and record inputs
       sit on the free branch.
     - ``table_writes`` run (idle port) and ``backpressure`` run (long stall
       with ingress idle)
   * - R4
     - Six failing 3-DW reads start at DW 0, 3, 6, 9, 12 and 15, but only
       ``HEADER_SLOTS`` = 4 notice lanes exist, so two requesters time out.
     - serious
     - Notices and events have six lanes whatever the slot count. A reserved
       type is sized as a 3-DW header, so no qf holds more than six starts.
     - ``drop_reasons`` run (six failing reads in one qf)
   * - R5
     - Back-to-back 3-DW reads give 6, 5 and 5 starts per qf. A whole second
       HX pass for each such qf limits a port to 272 Gb/s.
     - serious
     - Surplus headers are carried into the free slots of the next cycle,
       which sustains ``HEADER_SLOTS`` headers per cycle. Read bursts are
       measured against the line's TLP byte rate of 472 Gb/s.
     - ``read_burst`` run (``FIGURE read_burst_gbps``)
   * - R6
     - The table index is RID[6:0] while device and function use RID[7:0].
       Function 01:10.0 reads the entry of 01:00.0 and passes under its
       settings.
     - serious
     - Entry bit 60 holds RID[7] as a tag, and a mismatch fails with
       INVALID_ENTRY.
     - ``drop_reasons`` run (aliased requester pair)
   * - R7
     - ``rst_n`` falls while ``ingress_valid`` and ``ingress_ready`` are
       high. The link layer counts the qf as taken and the reset discards
       it. ``table_ready``, ``log_ready`` and ``apb_pready`` behave alike.
     - serious
     - Each ready output is its flop ANDed with the asynchronously asserted
       reset synchronizer output.
     - ``core_reset`` and ``apb_reset`` runs (reset at random phases with
       valid high)
   * - R8
     - ``egress_ready`` is low at power-on, so the stage gates get no enable
       and HX to ER see no clock edge during reset. Outputs stay unknown and
       a TLP tail can leave without its header.
     - serious
     - Reset forces every clock-gate enable on.
     - four-state reset simulation with ``egress_ready`` low
       (``make reset-x``), ``core_reset`` run with egress back-pressure. The
       gates also open in reset without the force, because the stage enable
       follows an empty skid buffer, so the simulation shows the outcome and
       not the force itself.
   * - R9
     - Back-to-back 3-DW reads with ``egress_ready`` high reach ER after up
       to 15 cycles with whole second passes, and a forced table-write
       bubble adds one more.
     - serious
     - Carried headers limit the wait at HX, table writes use free cycles,
       and ``ingress_ready`` is throttled so that no captured qf waits past
       12 cycles. For a qf that ends in a straddling header the count starts
       with the next qf.
     - latency assertion in every run without back-pressure, ``small_tlp``
       run included
   * - R10
     - A header's entry is read, the stages stop, and a table write changes
       the read data before TD captures it. The header is checked against
       another entry.
     - serious
     - Replicas are accessed only in advancing cycles, and a write takes an
       advancing cycle with TA empty. The APB write waits out the stall.
     - ``table_writes`` run (entry in use written under back-pressure)
   * - R11
     - About 8,600 scan flops and the extraction and compaction logic give
       about 5,200 um2, so a 190 x 76 um partition runs at 51 %.
     - serious
     - The partition is about 200 x 80 um and the top about 225 x 470 um.
       The outline is fixed at RTL freeze from the measured area.
     - first synthesis and placement record in runs/
   * - R12
     - Over 4,100 port buffers sit in channels of at most 12 um, where the
       stock tap step places no taps, so they fail the 30 um tap rule.
     - serious
     - The floorplan script places taps in the channel rows.
     - ``signoff run --early`` on the placed top, floorplan check script in
       CI (taps per channel row)
   * - R13
     - The kit model of the 256 x 128 SRAM ORs each write into the old word.
       After a wrap the 257th record reads back as the OR of two records.
     - minor
     - The project has its own models of both SRAMs.
     - ``log_overflow`` run (free and refill the whole log)
   * - R14
     - The signal pins of the 128 x 64 SRAM are on its left edge on M4. A
       90 degree turn leaves horizontal pins on a horizontal edge.
     - minor
     - The replicas are placed as two back-to-back pairs in R0 and MY, with
       the outer pins facing the extraction and check logic.
     - floorplan check script in CI (macro orientation)
   * - R15
     - The plan read the cell ceiling as twice the estimate, while sign-off
       allows 1.5 times the locked setting.
     - minor
     - Wording corrected: the locked setting is twice the estimate. No
       number changed.
     - none needed
   * - C1
     - A crossbar raises ``egress_ready`` only after it sees
       ``egress_valid``. Stages that advance only on the registered
       ``egress_ready`` never present a qf, the port hangs, and a table write
       to that idle port hangs APB.
     - serious
     - HX to ER advance whenever the egress buffer has room, and
       ``egress_valid`` never waits for ``egress_ready``.
     - ``backpressure`` run (ready after valid) and ``table_writes`` run
   * - C2
     - Completions were looked up by Requester ID, so a completion returning
       to a requester outside the port's segment was dropped.
     - serious
     - Completions are looked up by Completer ID and skip the translation,
       PASID, privilege and execute checks.
     - ``drop_reasons`` run
   * - C3
     - With carried headers one qf's verdicts can come from three cycles.
       Three qfs each of one 4-DW and four 3-DW reads, then one of six 3-DW
       reads at DW 0, 3, 6, 9, 12 and 15, spread the last qf over three
       cycles.
     - serious
     - Verdicts are tagged with the qf sequence number and position, and KM
       collects them over up to three cycles.
     - ``small_tlp`` run (first read of the sixth qf fails)
   * - C4
     - After a core reset inside a TLP the next qf from the link layer would
       be parsed from a payload DW.
     - serious
     - The link layer and crossbar streams restart after a core reset, and
       the first qf accepted after reset starts on a TLP boundary.
     - ``core_reset`` run
   * - C5
     - A table entry is moved from one PASID window to another under
       traffic. The window base lies in both APB words (entry bits 31:24 and
       43:32), so a header checked between the two words, or against
       replicas written one half at a time, sees a window that is neither
       the old nor the new one.
     - serious
     - Word 0 only loads the port's staging register, and word 1 commits the
       whole entry to the shadow and to every replica in one write. Reads
       return the shadow, never the staging register.
     - ``window_move`` test in the ``table_writes`` run: probes from the
       old, the new and both mixed windows, every verdict against the model
   * - C6
     - A table write to one port waits behind its egress back-pressure when
       ``apb_presetn`` cuts it, and software then writes an entry of another
       port. If the late acknowledge of the cut write were taken for the
       next access, the second port's low word would be lost or its commit
       acknowledged before its replicas hold the entry.
     - serious
     - The core side of the bridge finishes the cut access without an
       acknowledge and takes the next access only after it. The cut write
       completes in the core once its egress has room.
     - ``cut_write`` test in the ``apb_reset`` run

One risk was noted without a fault. LD holds the length decode and four
doubling rounds and closes in one cycle at the slow corner only with SLVT. If
it is split, the pipeline must still meet the latency rule.

The C6 test also shows that every access after the APB reset waits for the
cut write, so a write to the second port is held for as long as the first
port's egress stays full. The Station Interface, Section 6, states this.


2 Speed-Grade Findings
======================

The plan for the speed grade g1125 (1.125 GHz, Cascabel-ACS Station
Specification, Section 15) was reviewed against the requirements, the
grade's limits and the released project. Its findings are listed in the
following table, each with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - G1
     - The grade is a new layout that tapes out after A0, but its first
       limits kept A0's 5 ps of hold uncertainty and 160 ps of data
       transition, while the A0 layout's worst data transitions are
       117.4 ps and 118.1 ps.
     - serious
     - The grade's limits take 10 ps and 110 ps, and the constraints read
       them from the revision variable at B0 (``REVISION=B0`` in the grade's
       make and sign-off modes).
     - The grade's sign-off runs at both levels and the own checks at the
       grade pass (runs/r19, repeated in the release run runs/r20)
   * - G2
     - The bench takes its period from the design file's first clock
       (0.941 ns), so the workload activity behind power, IR drop and idle
       power would stay at 1.0625 GHz, and an RTL change behind a parameter
       could not be selected for a hardened block.
     - serious
     - Design files of the grade with ``clk`` at 0.888 ns, named in the
       grade's sign-off configurations; the idle-power runs take the same
       period; an RTL change would be selected there.
     - The grade's bench run prints ``FIGURE ingress_gbps`` 575.6 at
       0.888 ns (runs/r19); power and idle power at the grade (runs/r20)
   * - G3
     - Vt lists, placement settings, the clock-reference buffer and the log
       branch's balance live in the A0 flow files, so editing them changes
       the A0 DEF and B0's frozen start.
     - serious
     - Every grade setting is read from ``flow/g1125/`` through named grade
       steps that do nothing without ``GRADE``, and the grade builds in
       ``build/g1125``.
     - ``make g1125`` rebuilds A0 and B0 and compares their four DEF
       checksums with runs/r18 (``release-1.0-checksums``, and its rejects
       target with one wrong checksum)
   * - G4
     - The requirements count 3 mW and 6 mW of SRAM power at the A0 clock;
       the first grade limits kept them, and the plan called them measured.
     - minor
     - The grade's limits count 3.18 mW and 6.36 mW, scaled with the
       clock, and the documents call them counted.
     - The grade's IR-drop and power checks (runs/r20)
   * - G5
     - 1/1.125 GHz is 0.8889 ns; a limit of 0.889 ns signs off 1.1249 GHz.
     - minor
     - 0.888 ns in the limits, the constraints and the design files.
     - The sign-off run's clock check at the grade (runs/r20)
   * - G6
     - The station's constraints bound the bridge crossings with 941 ps and
       call it one core cycle; at the grade the bound would exceed the
       888 ps cycle.
     - minor
     - The bound is the grade's core period, read from the same grade
       variable as the clock.
     - The grade's crossings and timing checks (runs/r20)


3 Revision C0 Findings
======================

The plan for revision C0, a table write that no longer waits for a held
egress (Cascabel-ACS Station Specification, Section 16), was reviewed
against the requirements, the C0 limits and the released project. Its
findings are listed in the following table, each with the test or run that
covers it. Bench runs are named as in the specification, Section 13.1.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E1
     - ``stage_advance`` is made from the skid entry, which empties at the
       first edge with ``egress_ready`` high. A stall write with
       ``egress_ready`` high in its cycle lets the stages advance at the
       next edge, so CK takes the written index's old word instead of the
       entry of the header held in TD. Holding only the stage gates would
       let HX, the egress push and drop reporting run on without TA.
     - serious
     - The side write holds every stage for the write and the re-read at
       the source of ``stage_advance``: the egress buffer keeps the skid
       entry full for both cycles, and the re-read of TD's index restores
       its read data.
     - ``table_writes``: ``egress_ready`` released at every core-cycle
       offset of the write's window at every port, with the held headers
       on other entries than the written one (runs/r21)
   * - E2
     - If the stall write loads TA's address register, the header held in
       TA reads another entry at release. If it has a path of its own, a
       write latched in TA before the stall stays there, and after a
       second write to the same index TA writes the older data back and
       pulses ``table_ready`` again.
     - serious
     - The side write has its own enable registers and takes its address
       and data from the table port's input registers through multiplexers
       at the replica pins. A write latched in TA is carried out in the
       stall and cancelled in TA (``ta_cancel``), so each request writes
       once and pulses ``table_ready`` once.
     - ``table_writes``: back-to-back writes to one index and to two
       indices with the egress held from the edge after the first write
       enters TA, checked against the shadow readback and the model
       (runs/r21)
   * - E3
     - A new register joined to the nearest ``clk_ta`` leaf is gated off
       in the cycles that it serves, and a register for TD's index on a
       free-branch leaf takes TA's index during the stall. Equivalence
       fails, and registers moved to another branch change the frozen tree.
     - serious
     - Each new register joins the nearest leaf, with room, of the gated
       net that its RTL clock names (``td_index`` on TD's stage gate, the
       side path's registers on the free branch). No existing register
       changes branch in the final patch. The new registers are listed
       under the frozen table's exceptions with their reason.
     - The C0 sign-off runs' equivalence (against the resynthesized
       patched RTL and against that RTL) and frozen checks at both levels,
       with the clock joins in runs/r21
   * - E4
     - In advancing cycles the replica still serves TA, so a write waits
       up to 16 cycles for an empty TA and then forces one. With full slots
       a write takes about 16 core cycles longer than on an idle port, and
       a bound taken from an idle port fails.
     - serious
     - The specification derives one bound from the worst case, egress
       high with full slots, the wait and the forced cycle, a stall after
       TA took the write and both crossings: 8 APB cycles from the setup
       phase to ``apb_pready``. The testbench asserts it on every table
       write.
     - ``table_writes``: writes under full slots and under held egress at
       every port, the bound asserted on each, and log, counter and CTRL
       accesses completing while the egress is held; longest write 8 APB
       cycles (runs/r21)
   * - E5
     - A revision define in ``rtl/`` edits frozen files, which the
       synthesis script does not read, and a new directed run would be the
       thirteenth, over the bench's limit of twelve.
     - serious
     - The C0 change to the RTL, the model and the testbench is one patch,
       ``eco/c0.patch``, that make applies to a copy in the build folder,
       which C0's design files name. The C0 tests join the run that
       carries table writes.
     - The C0 design and bench checks of both levels; the rebuild of A0,
       B0 and g1125 with their DEF checksums in the release run of C0
       (runs/r22)


4 Revision C1 Findings
======================

The plan for revision C1, the stepping in STATUS as a metal-only change of
the C0 top (Cascabel-ACS Station Specification, Section 17), was reviewed
against the requirements, the C1 limits and the released project. Its
findings are listed in the following table, each with the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - S1
     - The interface defines ID as one 32-bit constant, and the released
       bench compares all 32 bits. A driver that probes for
       32'h4143_5301 does not attach to a part with a new ID, so its tables
       are never written and every port drops every TLP.
     - serious
     - ID stays as released. The stepping goes into STATUS bits 15:8, which
       read 0 in every released layout, so 0 means that table writes may
       wait for a held egress and C1 reads 8'hC1.
     - The C1 bench reads ID unchanged and STATUS[15:8] = 8'hC1; the
       stepping check (``make stepping-check``) reads ID and STATUS[15:8]
       of the released RTL (A0, B0, g1125), C0 and C1 over APB, 8'h00,
       8'h00 and 8'hC1; the released benches pass unchanged on their own
       design files (runs/r25)
   * - S2
     - Routing a changed net again in full redraws all of its wiring. A net
       that starts at a north-edge pin on M5 or runs partly on M4 then
       changes V3 to M5, and the frozen check, which compares every shape
       on a held layer, fails. M2 is horizontal, so a vertical step needs
       M3, and the claim that every mask above V2 is reused was wrong.
     - serious
     - Every C0 shape of an existing net stays. A net that gains a pin gets
       a branch from a cell pin, a net that loses one loses only its stub
       on M1 to M3 up to the first held shape, whose held remainder stays
       on the net, and the mapping lists each net's C0 layers and join pin.
       M1 to M3, V1 and V2 may change, and V3, M4 to M7 and V4 to V6 are
       held.
     - The C1 sign-off's frozen check with the held layers, and the GDS
       layers that differ from C0 (M1, M2, M3, V1, V2) in the run record;
       the mapping with its joins and stubs (runs/r23, r24)
   * - S3
     - ``table_ready`` runs between the top's sequencer and the partitions,
       inside the design. A bench that names ``dut.u_port0`` is rejected by
       sign-off's design check, and sign-off's random mutants never include
       the hand-made one, so nothing in the C1 run would show it caught.
     - serious
     - An assertion in the top's C1 RTL (``table_sequencer``) allows a
       port's ``table_ready`` only while a request to that port is
       outstanding, once per request. A bench step releases the egress of
       a cancelled TA write while no request to that port is outstanding.
       A planted fault of the C1 configuration makes the hand-made mutant.
       The partition's RTL stays C0's.
     - The C1 sign-off's design, bench and faults checks, with the planted
       fault (``tests/faults/second_table_ready.patch``) failing the bench
       (runs/r24)
   * - S4
     - C0's design files name ``build/c0/src``. Patching that copy for C1
       makes a later C0 sign-off run C1's RTL and bench, and a second C1
       build applies the patch twice and stops.
     - serious
     - C1 has its own copy, ``build/c1/src``, with both patches applied.
       C0's copy and design files stay as they are.
     - In one build folder, ``make revision-c1``, ``make revision-c0
       SIGNOFF_FLAGS=--release`` and ``make revision-c1`` again, with
       ``build/c0/src`` unchanged (runs/r25)
   * - S5
     - ``apb_pready`` is a register on ``apb_pclk``, so a write lasts whole
       APB cycles and a count at the pins cannot show the margin, which
       lies inside the core domain's share of the bound, under 2 ns of
       30 ns.
     - serious
     - An own bench script repeats the worst-case writes at slower core
       periods and reports the slowest period that still completes in 8
       APB cycles, against the value of the specification's derivation.
     - ``make write-bound-margin``: 1.111 ns measured against 1.000 ns
       derived (runs/r24, r25)


5 Revision D0 Findings
======================

The plan for revision D0, power recovery at full load as a new layout of
the C1 design (Cascabel-ACS Station Specification, Section 18), was
reviewed against the requirements, the D0 limits and the released project.
Its findings are listed in the following table, each with the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - No C1 configuration sets a power window, so sign-off's ``power_mw``
       averages the whole workload run of 10,835 cycles: reset, the table
       clear, the programming of every port, about 3,000 cycles of traffic
       and the drain. A gate that saves power while ports are programmed
       could meet a 10 % goal on the whole run with no cut at full load.
     - serious
     - Full load is the bench's traffic window (``traffic_start_ns`` to
       ``traffic_end_ns``). D0's configurations set sign-off's power window
       to it, and C1's baseline is measured by sign-off's power check with
       the same window on C1's layouts.
     - The baseline runs with the window (runs/r26), D0's sign-off runs
       with it (runs/r27), and the goals in D0's configurations
   * - P2
     - ``ta_addr`` takes the header's lookup index while HX is valid and
       the insert index otherwise, and ``td_index`` copies it. A gate
       enabled by slot valid would hold them through the 128 cycles of the
       clear and every table write, which come with every slot empty, so
       the clear writes one index 128 times and a write lands on the last
       header's entry.
     - serious
     - ``ta_addr``, ``ta_we``, ``td_index`` and the valid bits stay on the
       stage clocks, outside every record gate. The specification lists
       each register that may keep a stale value with every reader, the
       replicas' write-data pins included.
     - The bench's clear, table-write and shadow checks on D0 (runs/r27);
       the stale-register table of the specification (Section 18.3) and
       its assertions
   * - P3
     - The scan step connects scan enable on swapped flops only, so the
       test enable of a gate that synthesis inferred would follow a
       functional enable driven by shifting flops, its registers would miss
       shift edges, and equivalence, which holds ``scan_enable`` at 0,
       would not see it.
     - serious
     - Every new gate is a ``clock_gate`` wrapper instance with
       ``scan_enable`` on its test enable, and synthesis infers none.
     - Scan shift of all 44 chains at D0 (own checks, runs/r27); the
       floorplan check's clock-gate test, which fails on a gate whose test
       enable is off ``scan_enable`` (``make
       floorplan-check-gate-rejects``, in CI)
   * - P4
     - With ideal clocks at placement a gate's clock pin arrives with its
       registers', so the lead that eats into the enable path shows only
       after the tree. Enables out of HX would pass at placement and fail
       after it.
     - serious
     - At placement every leaf gate's clock pin is modelled 40 ps ahead of
       its registers, and the enables are judged again after the tree with
       propagated clocks.
     - The enable slack of every gate at placement and after the tree
       (``place/reports/gate_enables.rpt``, ``cts/reports/gate_enables.rpt``,
       runs/r27)
   * - P5
     - A counter or record behind a gate enabled only by its event gets no
       edge while reset is held with no events, and leaves reset with an
       old or random value.
     - serious
     - Every new gate's enable is its load condition ORed with the reset
       synchronizer's output, as the stage gates' are.
     - The reset check at D0 with every input idle, whose gate monitor
       requires each gate to pass clock edges through reset; the bench's
       core-reset run in mid-traffic (runs/r27)
   * - P6
     - ``table_valid`` arrives about 700 ps into the cycle. As a gate
       enable it must also meet the gate's setup at its earlier clock, so
       the path fails, and the rule that every partition port is
       registered inside breaks. The top's record buffers gated by an
       arriving ``log_valid`` meet the same case.
     - serious
     - The first registers behind ``table_valid``, ``table_data``,
       ``log_valid``, ``log_data`` and the event inputs stay on their
       clocks. Every new enable comes from registers.
     - The partition's and the top's input paths and flat timing of the
       station at D0 (own checks, runs/r27)
