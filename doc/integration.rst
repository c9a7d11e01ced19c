.. ============================================================================
.. integration.rst
.. Integration notes for the chip
.. ============================================================================

=========================================
Cascabel-ACS Station Integration Notes
=========================================

The station is delivered as a hardened block, ``acs_station``, that contains
four hardened partitions ``u_port0`` to ``u_port3``. It sits between the link
layers of four x8 ports and the switch crossbar, and the switch carries two
stations. The ports and registers are specified in the Cascabel-ACS Station
Interface, and the design in the Cascabel-ACS Station Specification. These
notes give what the chip must provide around the block.


1 Clocks and Resets
===================

The chip provides ``clk`` at 1.0625 GHz and ``apb_pclk`` at 100 MHz, with no
phase relation between them. In scan shift both run at 100 MHz. Each clock
enters on the north edge. The top's clock tree is balanced to the four
partition clock pins, and every port budget counts from the mean clock
arrival at the station's registers. The chip's tree must therefore balance
the station's clock pin against the link-layer and crossbar registers, with
the insertion delay at ``clk`` that the station's timing model of each corner
gives (Section 8).

Both resets are active low, asserted asynchronously and released through
synchronizers inside the station. Each clock must run while its reset is
asserted, for at least two cycles, so that the synchronous resets take effect.
The two resets may be asserted and released in any order.

The ready outputs fall asynchronously with ``rst_n``. The chip must drive the
falling edge of ``rst_n`` from a flop on ``clk``, so that the link layer, the
crossbar and every partition see the reset begin at the same edge. Otherwise a
qf offered in the cycle of the reset edge can be counted as taken by the link
layer and discarded by the partition.

The falling edge of each reset is timed as a single-cycle path of its clock,
through the synchronizer's clear and the AND to every ready and valid output,
with the budgets of the following table. Each budget counts from the mean
clock arrival at the station's registers, like the port budgets of Section 9.

===============  ============  ======  =====================================
Input            Clock         Budget  Left for the station
===============  ============  ======  =====================================
``rst_n``        ``clk``       100 ps  343 ps to ``egress<n>_valid``,
                                       393 ps to ``drop<n>_valid``, 433 ps
                                       to ``ingress<n>_ready``
``apb_presetn``  ``apb_pclk``  4 ns    972 ps to ``apb_pready``
===============  ============  ======  =====================================

The 100 ps of ``rst_n`` are the clock-to-output delay of a
``DFFHQNx1_ASAP7_75t_L`` flop at SS (about 70 ps) and 30 ps of wire, so the
flop must be placed next to the pin. The station is left what remains of the
941 ps cycle after 28 ps of setup uncertainty, the chip's budget and the
output's own budget. The APB reset is derived in the same way from the 10 ns
period and the 5 ns of ``apb_pready``. The rising edges are released through
the synchronizers and are only bounded to one cycle of their clock, with the
same budgets counted from the clock's edge at its source, because the bound
ignores clock latency.


2 Reset Sequence
================

The power-on sequence is listed in the following table.

====  ===============================================  =================================
Step  Action                                           Time
====  ===============================================  =================================
1     assert ``rst_n`` and ``apb_presetn``, clocks on  at least 2 cycles of each clock
2     release ``apb_presetn``                          APB ready after 2 ``apb_pclk``
3     release ``rst_n``                                synchronizer, 2 ``clk``
4     table clear in every partition and in the top    128 ``clk``
5     STATUS bit 0 rises                               synchronizer, 2 to 3 ``apb_pclk``
6     program tables, CTRL and INT_ENABLE over APB     software
7     start the link-layer streams                     software
====  ===============================================  =================================

The clear ends about 130 ``clk`` cycles (123 ns) after the release of
``rst_n``, and STATUS bit 0 shows it about 30 ns later. After the clear every table
entry is invalid, so the link layer should carry traffic only after the
entries of its functions are programmed. Any TLP that arrives earlier is
dropped with INVALID_ENTRY and reported.

A core reset alone, in operation, asserts ``rst_n`` as in step 1 and then
follows steps 3 to 7. The tables, log,
counters and CTRL are cleared and must be programmed again. An APB reset alone
leaves the core state and traffic as they were.


3 Link-Layer Obligations
========================

The link layer of each port must meet the following rules:

* raise ``ingress_valid`` without waiting for ``ingress_ready``, because
  ``ingress_ready`` stays low while the partition's clock is gated and only a
  valid opens the gate,
* send whole DWs, with NOP DWs between TLPs and local prefixes removed,
* keep the header span of a TLP (prefixes, header base and OHC) within
  16 DW,
* after a core reset, restart the stream on a TLP boundary, so that the first
  qf accepted starts with a unit and nothing continues into it,
* absorb the cycles in which ``ingress_ready`` is low, after a wake and under
  egress back-pressure.

The partition accepts one qf per cycle (544 Gb/s), which is more than the
512 Gb/s line, so the link layer's own buffering is not drained by the
station in normal operation.


4 Crossbar Obligations
======================

The crossbar side of each port must meet the following rules:

* take every drop-notice lane in the cycle in which it is valid, up to six
  per cycle per port, because the notices have no ready,
* accept that under back-pressure a notice can arrive before its qf leaves
  on the egress,
* raise ``egress_ready`` at any time, before or after ``egress_valid``,
* discard a partly received TLP when ``rst_n`` is asserted, because the
  egress stream also restarts on a TLP boundary after a core reset.

The drop notice carries the requester ID, tag, TC, attributes, Type and reason
of the dropped TLP, which is what the completion generator needs to answer a
dropped request.


5 APB Host Obligations
======================

The host must wait for ``apb_pready`` without a short time-out. A commit to a
table entry (TABLE word 1) completes only after the partition has written its
replicas, and it waits for as long as the crossbar holds the port's egress
buffer full. The host must check STATUS bit 0 before core-domain accesses
after a reset, repeat any write that was in flight during an APB reset, and
service the log by reading records and then freeing them with LOG_FREE.
``log_interrupt`` is a level that stays high while the log holds records.


6 Scan
======

Scan uses mux-D scan flops on every flop except those of the reset
synchronizers, and no chain mixes clock domains or clock edges. The chains
are connected as listed in the following table.

=============================  ================  ============  ======
Chains                         ``scan_in`` bits  Domain        Count
=============================  ================  ============  ======
``u_port<n>``, n = 0 to 3      8n+7 to 8n        ``clk``       8 each
top core logic                 34 to 32          ``clk``       3
top APB logic                  35                ``apb_pclk``  1
=============================  ================  ============  ======

``scan_out`` uses the same bit numbers. During shift both clocks run at
100 MHz, ``scan_enable`` and ``test_mode`` are 1, and every clock gate is
open. ``rst_n`` and ``apb_presetn`` must be held high during scan test. The
scan ports have a budget of 30 % of the shift period. The SRAM chip enables
are held off while ``scan_enable`` is high, and the SRAMs have no built-in
self-test in this design.

The chains are checked in simulation on the routed netlists of both levels
(``make scan-shift``), with the kit's cell models and no timing, in the shift
conditions above with both resets high and every other input low. Random bits
are shifted through every chain for the length of the longest chain plus 512
cycles. Each chain must repeat its input on ``scan_out`` after exactly the
number of flops in the layout's chain report, inverted when that number is
odd, because every scan flop passes QN to the next scan input. The top's run
holds the four partition netlists, so chains 0 to 31 pass through the top's
wiring as well. The chain lengths are listed in the following table.

=============================  ================  ==========  ========
Chains                         ``scan_in`` bits  Flops each  Output
=============================  ================  ==========  ========
``u_port<n>``, chains 0 to 6   8n to 8n+6        1735        inverted
``u_port<n>``, chain 7         8n+7              1731        inverted
top core logic                 32 to 34          714         true
top APB logic                  35                89          inverted
=============================  ================  ==========  ========

A full shift load takes 1735 cycles, or 17.35 us at 100 MHz. Within each
column of flops a chain visits one clock branch after another, because a
scan input fed from a flop on another gated branch needs a hold buffer.

The reset is simulated in four states from unknown registers
(``make reset-x``), on the RTL and again with the routed partition netlist in
place of ``u_port0``. Every input is held at a known value, ``egress_ready``
is low throughout, and ``rst_n`` and ``apb_presetn`` are each asserted for two
cycles of their own clock. The control outputs ``ingress<n>_ready``,
``egress<n>_valid``, ``drop<n>_valid``, ``apb_pready``, ``apb_pslverr`` and
``log_interrupt`` must be known within 140 ``clk`` cycles of the release of
``rst_n``. The core outputs are known from the first cycle after the release.
``apb_pslverr`` and ``log_interrupt`` stay unknown until the first rising edge
of ``apb_pclk`` in reset, so ``apb_pclk`` must run while ``apb_presetn`` is
asserted, as Section 1 requires.


7 Power
=======

The station has one supply pair (VDD, VSS) and no power domains. The top's
grid is on M7 over the partitions and is fed at points that model the chip's
M8 straps, so the chip must provide M8 straps over the block at those
points. The static IR drop inside the station is held to 1.5 % in the
partitions plus 1.5 % in the top, per rail. The chip's grid above M7 has its
own share. The SRAM power counted in the analysis is 72 mW (20 macros of
3 mW and 2 of 6 mW).

Idle ports gate their clock at the root after the number of idle cycles set in
CTRL bits 7:0 (32 after reset). Writing 0 keeps the root gates open.

Standard-cell power is measured at the typical corner from netlist
simulations of the station testbench (``make idle-power``), with ``u_port0``
on its routed netlist, over the bench's idle span (2,500 cycles, root gates
closed) and its workload span (3,000 cycles). SRAMs are left out. The
partition draws 1.0 % of its full-load power when idle, and the station as a
whole 2.2 %, against the specification's 15 %. The top's own cells keep about
28 % of theirs, because its clock trunk to the partitions and the input
registers of the record buffers run while the ports are idle. The top is a
small share of the total, so the station meets the target, and the figure of
the top alone is not judged.


8 Hand-Off Views
================

``make handoff`` builds one package for each revision in
``build/handoff/a0`` and ``build/handoff/b0``. The release targets build the
packages of the other steppings: ``make g1125`` in
``build/g1125/handoff/g1125``, ``make revision-c0`` in ``build/handoff/c0``,
``make revision-c1`` in ``build/handoff/c1`` and ``make revision-d0`` in
``build/d0/handoff/d0``. Each package holds a manifest of every file's size
and SHA-256, and the files listed in the following table.

===========  ==================================================  ==========================
File         Content                                             Corners or modes
===========  ==================================================  ==========================
.odb, .def   routed database of each level                       none
.gds         layout, partitions merged at the top                none
.lef         abstract of the partition and of the station        none
.lib         timing model of the partition and of the station    slow, typical and fast
.v           netlist of each level after routing                 none
.spef        extracted parasitics of each level                  nominal RC, one file
.sdc         constraints of each level                           ``func`` and ``shift``
===========  ==================================================  ==========================

The slow corner is SS 0.63 V 100 C, the typical corner TT 0.70 V 25 C and the
fast corner FF 0.77 V 0 C. The station's views are written from the routed
top of the package's own stepping, with that stepping's partition views
inside, so the B0, C0 and C1 packages never carry A0's station. C1 keeps
C0's partition and its views. Each timing model is written in a session of
its own corner, because with several corners loaded the fast model takes
the slow delays, and from constraints without driving cells, because a
model counts the clock port's driver into every arc. The models are written
in the ``func`` mode with the test inputs free, as the layout is timed, and
neither level's model has modes of its own.

The station's timing model carries the clock insertion delay at ``clk`` and
``apb_pclk`` as its minimum and maximum clock tree paths, setup and hold arcs
at every input with a budget, a clock-to-output arc at every output with a
budget, and a setup arc for the assertion of each reset. ``scan_enable``,
``test_mode`` and ``apb_pprot``, which no register reads, carry none. The
following table gives the insertion delays of the A0 layout of release 1.0
at zero input transition, early and late with the 5 % derates.

==========  ================  ================  ================
Clock       Slow (ps)         Typical (ps)      Fast (ps)
==========  ================  ================  ================
clk         410.8 to 494.8    309.5 to 376.5    250.3 to 309.0
apb_pclk    99.3 to 109.1     73.6 to 82.0      58.7 to 66.9
==========  ================  ================  ================

The station's abstract has its pins where the routed DEF has them, and an
obstruction over the whole outline on every metal layer from M1 to M7.

``make handoff-check`` checks the A0 and B0 packages, and
``handoff-check-grade``, ``handoff-check-c0``, ``handoff-check-c1`` and
``handoff-check-d0`` the others. Each file must match the manifest, and the
manifest must list every file of the table above. The station's views must
give both insertion delays in every corner, lower at each faster corner,
the arcs of every port with a budget, each pin on its edge of the floorplan
(ingress on the west, egress and drop on the east, the rest on the north)
and the obstructions over the layers that the top wires on.
``make handoff-check-rejects`` passes only if the check rejects six bad
copies of the A0 package, each with one of these faults.

The kit has one set of extraction rules, a nominal RC corner, so each level
has one SPEF (``acs_port_nominal.spef``, ``acs_station_nominal.spef``), which
serves the slow, typical and fast timing corners alike, and the manifest's
header says so. The SRAM views are typical only and carry a 10 % derate, so
figures that rest on them are estimates, and so are the top's figures that
rest on the partition's timing model, the station's own timing model among
them.

9 Boundary Timing
=================

The budgets at the top's pins are given in the Station Interface, Section 3.
They assume a ``BUFx2_ASAP7_75t_L`` driver and a 10 fF load on every port,
and they count from the mean clock arrival at the station's registers. The
APB ports and ``log_interrupt`` are timed against ``apb_pclk`` with 5 ns
each way. Inside, the top's own registers are clocked at the partitions' mean
register latency, so that the top's run and flat timing count from one
reference, and each partition takes its west and east inputs with a hold
margin of 20 ps before its own mean clock arrival. The crossings between the
two clocks are inside the station, and
``rst_n`` and ``apb_presetn`` are treated as asynchronous inputs.

The station can also be timed flat (``make flat-timing``). The partition and
top netlists are read together and the top is linked with its hierarchy
kept, because the partition's SPEF is read onto each of ``u_port0`` to
``u_port3`` with ``read_spef -path`` after the top's own SPEF. The top's
constraints apply with ``SIGNOFF_MODE`` set to ``func`` or ``shift``, one
corner a session. Skew is the spread of clock arrival at the clock pins of
every register and SRAM in the func mode, early and late arrivals taken
apart so that the derates do not count as skew. It is held to 80 ps within
each partition and 100 ps over the whole station (``make metrics``), which
also checks the partition utilization (44 to 48 %), the SLVT share (35 %),
the hold-buffer area (under 8 % of the standard-cell area at each level) and
the plain channels (12 um).


10 Figures by Revision
======================

The clock reaches each partition's clock pin with the latencies in the
following table, measured on the routed top with the partitions' timing
views (A0, r16). The partition's mean register latency behind its pin is
277 ps at SS and 161 ps at FF, and the top's own registers are clocked at a
mean of 472 ps at SS and 285 ps at FF. B0 keeps the clock tree of A0.

==========  ===========  ===========
Partition   SS (ps)      FF (ps)
==========  ===========  ===========
u_port0     185.6        121.3
u_port1     175.9        112.4
u_port2     182.6        110.3
u_port3     189.4        117.3
==========  ===========  ===========

The static IR drop and the power of each level at full load, the bench's
traffic window, are given in the following table (A0, r30). The drop limit
of 3 % per rail is shared as 1.5 % for the partitions and 1.5 % for the top.
Power is at TT, with the SRAMs counted at 3 mW (128 x 64) and 6 mW
(256 x 128), so power and the drop that follows from it are estimates. The
top's power includes its four partitions. Over the whole workload run, which
also holds reset, the table clear, the programming and the drain, the power
is less than half as much.

=====================  ==============  ==============  ==============
Figure                 Partition       Top             Sum
=====================  ==============  ==============  ==============
IR drop, VDD           0.43 %          1.00 %          1.43 %
IR drop, VSS           0.42 %          0.94 %          1.36 %
Power, traffic window  72.6 mW         338.1 mW        338.1 mW
=====================  ==============  ==============  ==============

B0 is an ECO on the routed A0 databases of both levels (runs/r17). The
clock tree, every register and macro, the pins and the outline are those of
A0, so the pin map, the budgets and the clock latencies above hold for both
revisions. The ECO changed the cells listed in the following table.

=============================  ============  ============
Change                         acs_port      acs_station
=============================  ============  ============
Cells added (hold buffers)     1,702         7
Cells resized                  145           21
A0 cells moved                 12 (0.02 %)   13 (0.04 %)
Nets routed again              3,702         63
=============================  ============  ============

At the top, the 14 drivers of the long M7 wires that cross a partition were
resized to ``BUFx24_ASAP7_75t_SL`` for the 110 ps transition limit. The B0
partition's timing views are written from its B0 database at the B0
revision of the constraints.

11 Speed Grade g1125
====================

The speed grade g1125 is a layout of its own of the same RTL, outline, pins
and floorplan, with ``clk`` at 1.125 GHz (0.888 ns). ``apb_pclk`` and the
scan shift stay at 100 MHz. It is signed off to B0's 10 ps of hold
uncertainty and 110 ps of data transition and to every other A0 figure
(Cascabel-ACS Station Specification, Section 15), and ``make g1125`` builds
it in ``build/g1125``, with its hand-off package in
``build/g1125/handoff/g1125``. Sections 1 to 9 hold for the grade with the
clock and the figures below.

The station's port budgets stay in picoseconds: 380 ps on the ingress
ports, 470 ps on the egress ports and ``egress_ready``, 420 ps on the drop
notices and 5 ns on the APB ports, each from the mean clock arrival at the
station's registers. The link layer and the crossbar must therefore meet
the same delays at the grade's shorter cycle, and the block's inside share
is 53 ps shorter than at A0. Inside, the partitions' north wires are split
600 ps (top, into a partition) and 620 ps (out of it), derived from the
top's wires measured at the grade; the specification gives the derivation.
The partition's functional-mode budgets of ``scan_in`` and ``scan_out``
count the top's 339 ps chain wire from ``u_port0`` as outside.

The clock reaches each partition's clock pin with the latencies in the
following table, the mean of early and late arrival on the routed top with
the partitions' timing views at the grade (r19, build 10, repeated by
r20). The partition's
mean register latency behind its pin is 284.2 ps at SS and 167.0 ps at FF,
and the top's own registers are clocked at a mean of 496.7 ps at SS and
304.9 ps at FF, behind two levels of reference buffers.

==========  ===========  ===========
Partition   SS (ps)      FF (ps)
==========  ===========  ===========
u_port0     216.9        140.8
u_port1     206.5        131.6
u_port2     219.2        142.6
u_port3     218.3        145.1
==========  ===========  ===========

The static IR drop and the power of each level at the grade, at full load
in the bench's traffic window, are given in the following table (r30). The
SRAM power is counted at 3.18 mW (128 x 64) and 6.36 mW (256 x 128), scaled
with the clock, so power and the drop that follows from it are estimates.
The top's power includes its four partitions. Each level stays under its
share of 1.5 % per rail.

=====================  ==============  ==============  ==============
Figure                 Partition       Top             Sum
=====================  ==============  ==============  ==============
IR drop, VDD           0.47 %          1.06 %          1.53 %
IR drop, VSS           0.56 %          0.99 %          1.55 %
Power, traffic window  79.1 mW         366.6 mW        366.6 mW
=====================  ==============  ==============  ==============

Standard-cell power idle is 1.02 % of full load in the partition and
2.15 % in the station (``make idle-power`` at 0.888 ns, r30).

Open items of the grade:

* The top's flow repairs hold on the egress output ports that the extracted
  wires show met: ``egress1_data[17]`` keeps two hold buffers and 52.8 ps of
  hold slack at FF. The top's hold-buffer share is 3.91 %, under the 8 %
  target (r19).
* Hold slack at FF is under 1 ps at sign-off at both levels, on the
  ingress inputs (+0.7 ps in the partition, +0.1 ps at the top), whose hold
  margin is 6 ps at the grade. The figures repeat from a rebuild, as the
  flow runs at a fixed thread count, but leave no room for a change.
* The clock reference step corrects the tree stage's estimate by the mean
  offset of five builds, which varied from 7 to 20 ps at FF, so a rebuilt
  tree may land the top's registers up to about 8 ps from the partitions'
  mean; flat timing and the hold-buffer check show the result.
* The APB hazard of Section 15 holds at the grade too.

12 Revision C0
==============

Revision C0 makes a table write (TABLE word 1) complete within a fixed
bound whatever the crossbar does with the port's egress. In A0, B0 and g1125
the write waits for its port's stages to advance. C0 therefore closes the
APB hazard that Section 15 lists, for C0 alone. C0 is a functional ECO on the routed B0
databases of both levels, signed off at the A0 clock with B0's figures
(Cascabel-ACS Station Specification, Section 16), and ``make revision-c0``
builds it with its hand-off package in ``build/handoff/c0``. Pins, pin
order, port budgets, the register map, latency, throughput, macros and
outlines are those of A0, so Sections 1 to 9 hold for C0.

The chip sees the following changes.

* A TABLE word-1 write completes within 8 ``apb_pclk`` cycles, from the
  setup phase to the cycle with ``apb_pready`` high, for any
  ``egress<n>_ready``. Later core-domain accesses are no longer held by a
  stalled port, so the bus may put a time-out on table writes.
* A write to a port whose egress is held makes that port hold its stages
  for two core cycles. If the crossbar takes the qf in the egress port
  register meanwhile, ``egress<n>_valid`` is low for up to two cycles
  before the next qf. No qf, notice or event is lost or repeated.
* An APB reset that cuts a table write no longer waits for the port's
  egress in the core domain; whether the cut write took effect is still
  free, so software repeats it (interface, Section 6).

The patch, its registers and its spares are as follows.

* The partition's RTL changes in ``table_port``, ``slot_check``,
  ``egress_buffer`` and ``acs_port``. The top's RTL is unchanged.
* Registers added in the partition: ``td_index`` (7 bits in each of the
  four slots, on TD's stage gate), ``side_write``, ``side_hold`` and
  ``ta_cancel`` (on the free branch). Each joined the nearest leaf of its
  RTL clock that had room, and each is stitched into the scan chain of the
  flop next to it, so chains 2 and 3 of every partition are 17 and 14 flops
  longer than in B0.
* Spare cells at about 1 % of each level's logic cells, with inputs and
  clock pins tied low by a tie cell of their group: NAND2, NOR2, AND2,
  INV, AO22 (which makes a multiplexer with an inverter) and SDFH scan
  flops. They are named ``spare_<kind>_<n>``, with their tie cells
  ``spare_tie_<n>``, and spread over 20 um bins in proportion to the logic
  cells of each bin. A later metal-only fix finds them by name and place.
* Scan chains, clock tree buffers, macros, pins and outlines are those of
  B0, and at most 2 % of B0's cells moved at each level (runs/r21).

Open items of C0 are listed in Section 15.

13 Revision C1
==============

Revision C1 lets software read the stepping. STATUS bits 15:8 read 8'hC1
(STEPPING), where every earlier layout reads 0, and ID stays 32'h4143_5301
(Cascabel-ACS Station Interface, Section 5.3). Nothing else changes: the
register map, the access rules, the crossings and every outcome of C0 hold,
so Sections 1 to 9 and Section 12 hold for C1. C1 is a metal-only change of
the routed C0 top (Cascabel-ACS Station Specification, Section 17). Every
cell of C0 keeps its master and place, fill included, and the partition is
C0's in every view. Only M1 to M3 with V1 and V2 differ from C0's GDS, so
the masks from V3 up are C0's. ``make revision-c1`` builds it with its
hand-off package in ``build/handoff/c1``.

The chip's software team reads STATUS once after reset and follows the rule
that the following table gives for the value read.

==============  ==============================  ======================================================
STATUS[15:8]    Layouts                         Table writes (TABLE word 1)
==============  ==============================  ======================================================
8'h00           A0, B0, g1125, C0               Write a port's table only while its egress flows, or
                                                accept that the transfer and every later core-domain
                                                access wait while the egress is held. Put no time-out
                                                on this slave's transfers.
8'hC1           C1                              A write completes within 8 ``apb_pclk`` cycles for any
                                                ``egress<n>_ready``. A bus time-out above 8 cycles may
                                                cover it.
==============  ==============================  ======================================================

Software must not compare ID with a new value to find C1, since ID is the
same in every layout, and must treat any STEPPING value other than 8'hC1 as
0 until a later stepping states otherwise. C0 completes table writes as C1
does but reads 0, so a driver keeps the A0 rule on it.

The change uses six spare cells of the top, all in the 20 um bin beside the
APB slave (``spare_and_052``, ``spare_mux_043``, ``spare_mux_051``,
``spare_nand_048``, ``spare_nand_054``, ``spare_inv_042``), and redraws 13
nets on M1 to M3 (runs/r23, r24). The spares left for later metal-only
fixes are listed in runs/r24.

14 Revision D0
==============

Revision D0 is the C1 design with clock gates on register groups that keep
their value for many cycles under traffic, laid out anew at both levels
(Cascabel-ACS Station Specification, Section 18). Its function, register
map, access rules, crossings and outcomes are C1's, so Sections 1 to 9 and
Sections 12 and 13 hold for it. STATUS bits 15:8 read 8'hD0, and software
follows C1's rule for that value: a table write completes within 8
``apb_pclk`` cycles for any ``egress<n>_ready``. ID stays 32'h4143_5301.

The partition and the top keep C1's outline, pins, pin order and power
grid, which an own check compares on the LEF views (``make d0-pins``), so
the chip's floorplan and routing to the station do not change. The
partition's timing views, LEF and GDS are new. ``make d0`` builds both
levels in ``build/d0``, and ``make revision-d0`` the sign-off, the own
checks and the hand-off package in ``build/d0/handoff/d0``.

Full-load power is measured over the bench's traffic window. The
partition's standard cells draw 40.38 mW there against C1's 47.27 mW
(85.4 %), and the top's 7.11 mW against 7.47 mW (95.2 %, above D0's goal of
90 %), per runs/r31.
A partition's ``drop_notice`` and ``event_reason`` outputs may keep an
old value while their valids are 0 where C1 would show a new one, which
the interface already allows (Cascabel-ACS Station Interface, Section 2).

15 Status
=========

This section lists what is closed and open in each revision.

* Release 1.0 is commit e825d3a. Both revisions were signed off in one
  release run from a clean checkout (runs/r18), and the hand-off packages
  of Section 8 were built from that run.
* Release 1.1 is commit 1bda822. The speed grade g1125 (Section 11) was
  signed off at both levels in one release run from a clean checkout
  (runs/r20), which also built its hand-off package and rebuilt the A0 and
  B0 layouts of release 1.0 with their DEF checksums.
* Release 1.2 is commit 3633e95. Revision C0 (Section 12) was signed off at
  both levels in one release run from a clean checkout (runs/r22), which
  also built its hand-off package and rebuilt the layouts of releases 1.0
  and 1.1 with their DEF checksums.
* Release 1.3 is commit 62e9728. Revision C1 (Section 13) was signed off in
  one release run from a clean checkout (runs/r25): the partition by its C0
  run and the top by its C1 run. The run also built C1's hand-off package
  and rebuilt the layouts of releases 1.0, 1.1 and 1.2 with their DEF
  checksums.
* The repairs after release 1.3 change the RTL of every stepping, so each
  was laid out again (runs/r30, layouts of commit 773814e and the B0, C0
  and C1 tops of commit 88c9eda): A0, g1125 and D0 from synthesis, B0, C0
  and C1 as their ECOs on the new databases. The partitions of A0, B0 and
  D0 give SIGNOFF PASS, and so do the tops of A0 and B0. The g1125
  partition was laid out once more with a denser placement, repair staged
  by transition limit and downsizing off the critical paths, which keeps it
  within its utilization band (runs/r34, the partition of commit eb6bc4d
  and the top of commit e30e045), and both g1125 levels give SIGNOFF PASS.
  D0 was laid out once more with more setup
  in its partition's repair (runs/r31), and its top is open on its
  cell-power goal alone. C0 and C1 were laid out once more with useful
  skew on the C0 patch's slowest registers, B0's tree buffers in place,
  and a proven C1 spare term (runs/r32), and the C0 partition's cells with
  setup to spare were then taken one drive down in place to keep it within
  its utilization band (runs/r33): both C0 levels and the C1 top give
  SIGNOFF PASS, and flat timing passes at C0 and C1. All misses are listed
  in the project's open items. Power and static IR drop are judged at
  full load, the bench's traffic window, at every stepping. Every level
  that sign-off ran on stays under its 1.5 % share per rail on the top grid
  with one M7 pair over the partitions' middle (A0: 0.43 % and 1.00 % of
  VDD). Release 1.4 is not yet made.
* The outlines are those of release 1.0 (partition die 253.584 x
  103.140 um, top die 276.624 x 562.950 um), and every top puts its north
  pins at their places of release 1.3, so the chip's floorplan and routing
  to the station do not change.
* ``HEADER_SLOTS`` is 4. Three slots would come nearer the cell estimate but
  cannot hold the latency rule with table writes, so the partition stays at
  about 1.9 times its estimate.
* Throughput, latency, timing, IR drop and idle power are figures of the runs
  in ``runs/``, which the README lists.
* The falling edges of both resets are timed with the budgets of Section 1
  by ``make reset-edge``, one of the own checks of every stepping, because
  sign-off's timing leaves the timer's preset and clear arcs off and so
  stops at each synchronizer's clear pin. No stepping meets the budget of
  ``rst_n``. At SS the A0 top misses ``egress0_valid`` by 668 ps and the A0
  partition alone misses ``table_ready`` by 390 ps with 300 ps at its pin
  (the chip's 100 ps and 200 ps for the top's wire); the other steppings
  miss by 342 to 390 ps in the partition and 665 to 798 ps at the top
  (runs/r30 to r34). The reset runs about 460 um from the north pin to
  ``u_port0``, and each partition's synchronizer stands under its
  ``rst_n`` pin, from whose clear the outputs lie up to about 230 um away.
  The promise of the Cascabel-ACS Station Interface, Sections 7.1 and 7.3,
  is therefore not met in one cycle. The release of ``rst_n`` is bounded
  to one cycle and met in flat timing at every stepping (runs/r30 to r34).
* Open hazard for the chip's bus and software in A0, B0 and g1125, closed in
  C0 and C1 (Sections 12 and 13): a table write (TABLE word 1)
  to a port whose egress buffer the crossbar holds full waits for that port,
  as the Cascabel-ACS Station Interface states under Requests That Meet.
  Condition: ``egress<n>_ready`` low while a commit to port n is in flight.
  Effect: the APB transfer is stretched (``apb_pready`` stays low) for as
  long as the crossbar holds port n, and every later core-domain access, to
  any port's table, the log, the counters or CTRL, waits behind it, since
  the bridge carries one access at a time. An APB bus with a time-out, or
  software that polls the log or counters while it reprograms a stalled
  port, sees the whole station's registers stop. The chip must not put a
  time-out on this slave's transfers, and software should write the tables
  of a port only while its egress flows, or accept the stall. The design is
  not changed for this in release 1.0 or the speed grade. In C0 the write
  completes within 8 ``apb_pclk`` cycles whatever the egress does, so the
  hazard does not arise there. Software can tell C1 from the others by
  STATUS[15:8] (Section 13), but not C0, which reads 0.
* Open items of C0: the longest table write measured by the bench equals
  the derived bound of 8 APB cycles, so the bench reaches the bound but
  never shows how close the worst case comes to a ninth cycle (r21). The bench
  checks one ``table_ready`` per request only through its effects on
  headers and readback, and a second pulse for a cancelled TA write cannot
  be seen at the pins (r21). C1's RTL asserts one pulse per request, and its
  bench catches that mutant (r24), but the released C0 bench keeps the
  weakness. The partition's flow reads -11.5 ps at
  ``table_ready`` against a stricter budget reference than sign-off, which
  reads +31.3 ps, as in B0 (-1.8 ps against sign-off's pass). The worst
  data transition in the partition, 107.8 ps, is on a patch cell, within
  the 110 ps limit.
* Open items of C1: none of its own beyond those of C0. The bench's longest
  table write still equals the 8-cycle bound at 0.941 ns, and the
  write-bound check shows the margin instead: every worst-case write keeps
  8 cycles up to a core period of 1.111 ns, against 1.000 ns derived
  (runs/r24). The C1 stage's own extraction of the top reads about 13 %
  more wire resistance than the C0 stage's, so its flat setup figure is
  7 ps lower than C0's on the same path. Sign-off's extraction gives both
  tops the same slacks.
