.. ============================================================================
.. specification.rst
.. Station specification, floorplan and clocking
.. ============================================================================

===================================
Cascabel-ACS Station Specification
===================================

The Cascabel-ACS station is the flit-mode ACS and TLP-prefix policy engine for
four x8 ports of a PCIe 6.0 switch. The switch carries two stations for its
eight ports. The station is implemented in ASAP7 and signed off at 1.0625 GHz
(0.941 ns) at SS 0.63 V 100 C with 5 % OCV, with hold also checked at FF
0.77 V 0 C.


1 Design Overview
=================

The station has two levels. The partition ``acs_port`` holds the policy
pipeline of one port. It is hardened once and placed four times, as
``u_port0`` to ``u_port3``. The top ``acs_station`` holds the APB4 slave, the
table-update sequencer, the readback shadows of the tables, the violation
counters and the shared header log.

A partition takes TLP bytes from the link layer as 64-byte quarter-flits (qf),
one per cycle, which gives 544 Gb/s against the 512 Gb/s line. It finds the
TLP boundaries and extracts up to ``HEADER_SLOTS`` headers per cycle, each
with its OHC-A word and its first end-to-end prefix. Every header slot reads
its own replica of the requester table (128 functions by 64 bits). A TLP that
fails a check is removed from the stream, the qf is compacted and NOP-filled,
and the drop is reported to the completion generator of the port.

``HEADER_SLOTS`` (S) is the sizing parameter of ``acs_port``. It is 4 in this
revision, and the top instantiates the partition without an override. After
the first synthesis it may be set to any value from 3 to 5. The replica count
and the number of headers checked per cycle follow it. Figures in this
document are given for S = 4.

The main figures of the station are listed in the following table.

=====================================  ==========================
Item                                   Value
=====================================  ==========================
Ports                                  4 (x8, flit mode)
Core clock                             1.0625 GHz (0.941 ns)
Ingress and egress width               512 bits (one qf)
Latency, ingress to egress register    10 cycles nominal, 12 max
Headers checked per cycle              S = 4
Requester table                        128 x 64 bits per port
Header log                             256 records of 256 bits
SRAM macros                            22
Cell estimate                          122,000
=====================================  ==========================

The ports and registers are specified in the Cascabel-ACS Station Interface.


2 Clocks, Modes and Resets
==========================

The station has two clocks, listed in the following table.

============  ===========  ============  ====================================
Clock         func period  shift period  Domain
============  ===========  ============  ====================================
``clk``       0.941 ns     10 ns         every partition and the top's core
``apb_pclk``  10 ns        10 ns         APB4 slave, top only, asynchronous
============  ===========  ============  ====================================

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz, ``scan_enable`` and ``test_mode`` are 1, and every clock gate is
open through its test enable.

Each clock has its own reset, ``rst_n`` for the core domain and
``apb_presetn`` for the APB domain. Both are asserted asynchronously and
released through a two-stage reset synchronizer. Each partition has one for
``rst_n``, and the top has one for each domain. Every other register uses a
synchronous reset from the synchronized reset, or none, because no ASAP7 scan
flop has an asynchronous reset. Each ready output is its flop ANDed with the
synchronizer output, so no transfer is accepted at the edge at which reset
begins. The synchronizer output falls asynchronously, and two registers that
it reaches can see it on opposite sides of one clock edge. Apart from a
registered copy, it therefore drives only the synchronous resets of registers
that it clears, the ready outputs and clock gate enables. A load enable of
registers that keep their contents through the reset takes the copy instead.
The partition's synchronous resets take such a copy, and the APB slave
decides each core-domain request and the load of its 45 held fields from
one. An access whose first access cycle meets the fall of ``apb_presetn`` is
then made with its own fields or not at all (Station Interface, Section 7.2).

After ``rst_n`` is released, each partition clears its replicas and the top
clears its shadows, which takes 128 cycles. ``ingress_ready`` and
``table_ready`` stay low until the clear is done. The effect of each reset
alone is given in the Station Interface, Section 7.


3 Data Path and Pipeline
========================

3.1 Stream
----------

A qf is 16 DW (512 bits) of the TLP byte stream, with DW 0 in bits 31:0.
TLPs are whole DWs and may continue from one qf into the next. Idle DWs are
NOP TLPs (one DW of zero). The length of any TLP follows from its first DW
alone, and an end-to-end prefix counts as a 1-DW unit that belongs to the
header after it. Local prefixes are consumed by the link layer and never reach
the engine. The span of one header (prefixes, header base and OHC) is at most
16 DW.

3.2 Pipeline
------------

The partition pipeline is listed in the following table, counted from the
ingress port register.

=====  =====  ===========================================================
Cycle  Stage  Work
=====  =====  ===========================================================
0      IR     ingress port register, two-entry buffer behind a registered
              ``ingress_ready``
1      LD     length decode at each of the 16 DW positions, as if a unit
              started there, and the exit offsets of each 8-DW half by
              pointer doubling
2      BR     boundary resolution, which closes the carried-offset loop and
              gives the start mask
3      HX     slot assignment, header extraction from this qf and the next
4      TA     table index registered at the replica address pins
5      TD     replica read data registered
6      CK     slot checks, verdict and reason
7      KM     keep mask over the 16 DW, verdicts collected from up to three
              cycles, drop state carried to the next qf
8      C1     compaction, shifts of 1 and 2 DW
9      C2     compaction, shifts of 4 and 8 DW, NOP fill
10     ER     egress port register, drop notices, events and log records
=====  =====  ===========================================================

LD resolves each 8-DW half on its own in three doubling rounds, which gives
the chain of unit starts from every entry position of the half and the exit
offset from the half. Four rounds over all 16 positions did not close in one
cycle at SS, and the halves also take half the cells.

The carried-offset loop holds only the count of DWs left in the unit in
flight (11 bits). If the count is 16 or more it decreases by 16. Otherwise BR
selects the chain of the low half at that entry position, then the chain of
the high half at the low half's exit, and the new count is the high half's
exit offset less 16. The loop is therefore two 8:1 multiplexers and one
subtraction.

ER heads a two-entry egress buffer. HX to ER advance together whenever the
egress buffer has room, and ``egress_ready`` only removes entries from it. As
a result ``egress_valid`` never waits for ``egress_ready``. The stage advance
drives the stage clock gates, not flop enables.

3.3 Latency Rule
----------------

Latency is counted in cycles from the cycle in which a qf is first held in
the ingress port register (the cycle after the edge that accepted it) to the
cycle in which it is first held in the egress port register (``egress_valid``
high with that qf). The nominal pipeline gives 10 cycles. The latency is at
most 12 cycles while ``egress_ready`` is high, in every traffic mix, with
carried headers and table writes included. The rule applies to a qf while
``egress_ready`` is high in every cycle from the one in which the qf is
accepted to the one in which it is first held in the egress port register.
For a qf that ends in a straddling header, the count starts when the next qf
is first held in the ingress port register.

The exception follows from the stream itself. One qf in gives one qf out, and
the TLPs ahead of a straddling header cannot leave before its verdict, which
needs the next qf. A qf that ends in an open prefix run, whose header lies in
the next qf, is treated the same way.

The front throttles ``ingress_ready`` so that no captured qf waits longer than
the rule allows. A qf accepted in the next cycle must leave HX within seven
cycles, and HX assigns S slots in each of them in which it advances. A table
write's slot hold may take one of the seven. HX also stops in a cycle in
which the skid entry of the egress buffer is full, and a low ``egress_ready``
in this cycle fills it for the next. The egress buffer tells the front
whether the stages stop in the next cycle, and ready is then low for that
cycle, so no qf is accepted in a cycle in which HX stops. A stall in any later
cycle of the seven needs ``egress_ready`` low after the qf is accepted, which
takes the qf out of the rule. Ready is otherwise set only while the slots
needed ahead of the new qf stay within 6S. The count takes the groups left at
HX, the groups of each qf at BR and LD but at least S for each (S + 1 if it
ends in an open prefix run, because every qf leaves HX in a cycle of its own
and its last group is never assigned early), S more if the qf at HX waits for
a next qf that has not reached BR, 6 for the new qf and 5 for each qf not yet
decoded (a qf that follows one of six groups holds at most five).

3.4 Carried and Straddling Headers
----------------------------------

HX assigns up to S headers per cycle. When a qf has more than S header
starts, the rest are carried into the next cycle, where they take the first
slots ahead of the next qf's headers. Slots are filled in order of group
position across qfs, older qf first. A qf leaves HX in the cycle in which its
last header is assigned. Its slots come in at most three advancing
cycles, consecutive unless a table write holds the slots empty for one cycle
between them, and the earlier ones carry its first groups while the qf is
still at BR or HX. Each verdict is tagged with the qf sequence number (2 bits)
and the group position, and KM applies the verdicts of a qf when it arrives.
This sustains S headers per cycle on streams of short TLPs.

For example, three qfs each hold one 4-DW read and four 3-DW reads, and the
backlog of carried headers grows by one with each of them. The fourth qf holds
six 3-DW reads at DW 0, 3, 6, 9, 12 and 15. Its first read is assigned with
the last headers of the third qf, the next four in the following cycle, and
the straddling read at DW 15 one cycle later, so its verdicts come from three
cycles.

A header whose span reaches into the next qf holds its qf at HX until the next
qf reaches BR. Only HX holds in this case. IR, LD and BR keep moving into
empty stages, and they stall only while BR holds a valid qf that cannot
advance. ``ingress_ready`` then falls.

3.5 Back-Pressure
-----------------

While ``egress_ready`` is low the egress buffer fills and HX to ER stop. The
front then fills and ``ingress_ready`` falls. Contents are held for any length
of stall, and notices and events are not repeated. The latency rule does not
apply to a qf that meets back-pressure.


4 Header Groups and Decode
==========================

4.1 Header Base
---------------

The engine reads the flit-mode header base defined in the PCI Express Base
Specification, Revision 6.0, Section 2.2.1.2. The fields of DW0 are listed in
the following table.

=====  ==========  ============================================
Bits   Field       Use
=====  ==========  ============================================
31:24  Type[7:0]   unit kind, base size and data
23:21  TC[2:0]     reported in the drop notice
20:16  OHC[4:0]    OHC words after the header base
15:13  TS[2:0]     trailer size, by the TS table below
12:10  Attr[2:0]   reported in the drop notice
9:0    Length      data length in DW, 0 means 1024
=====  ==========  ============================================

The base specification gives every Type the size of its header base and
whether Length DW of data follow, reserved values included. Every Type that
the engine decodes has a 4-DW base when Type[5] = 1 and data when Type[6] =
1. The decoded values are listed in the following table, with the class that
selects their checks (Section 5.2). Every other value is reserved.

====================  =========================  ==========  ==========  =============
Type                  Unit                       Base DW     Data        Class
====================  =========================  ==========  ==========  =============
0x00                  NOP                        1 (unit)    none
0x03                  MRd32                      3           none        memory
0x20                  MRd64                      4           none        memory
0x01                  MRdLk32                    3           none        memory
0x21                  MRdLk64                    4           none        memory
0x40                  MWr32                      3           Length      memory
0x60                  MWr64                      4           Length      memory
0x4C, 0x4D, 0x4E      FetchAdd32, Swap32, CAS32  3           Length      memory
0x6C, 0x6D, 0x6E      FetchAdd64, Swap64, CAS64  4           Length      memory
0x5B                  DMWr32                     3           Length      memory
0x7B                  DMWr64                     4           Length      memory
0x02                  IORd                       3           none        I/O
0x42                  IOWr                       3           Length      I/O
0x04, 0x05            CfgRd0, CfgRd1             3           none        configuration
0x44, 0x45            CfgWr0, CfgWr1             3           Length      configuration
0x0A                  Cpl                        3           none        completion
0x4A                  CplD                       3           Length      completion
0x0B                  CplLk                      3           none        completion
0x4B                  CplDLk                     3           Length      completion
0x30 to 0x37          Msg                        4           none        message
0x70 to 0x77          MsgD                       4           Length      message
0x90 to 0x97          end-to-end prefix          1 (unit)    none
0x80 to 0x8F          local prefix               3 (unit)    none        reserved
other                 reserved, malformed        see below   see below   reserved
====================  =========================  ==========  ==========  =============

A reserved Type is sized as the base specification's Type encodings give
it, and is then dropped as malformed. The values whose sizes do not follow
Type[5] and Type[6] are listed in the following table. Every other reserved
value has bit 7 clear and takes a 4-DW base when Type[5] = 1 and data when
Type[6] = 1.

==========  ==========  ===================================================
Base DW     Data        Reserved Type
==========  ==========  ===================================================
4           Length      0x06, 0x07, 0x5A, 0x5C, 0x5D, 0xE4, 0xE5, 0xF0, 0xF1
4           none        0x4F, 0xE0, 0xE1
5           Length      0x10 to 0x15, 0x5E, 0x5F, 0xB0 to 0xBF, 0xCA, 0xCB,
                        0xF2, 0xF3
5           none        0x2E, 0x2F, 0x3E, 0x3F, 0xA0 to 0xA7, 0xAC, 0xAD
6           Length      0x41, 0x43, 0x50 to 0x55, 0xCC, 0xCD, 0xD0 to 0xDF,
                        0xE6, 0xE7, 0xF4, 0xF5
6           none        0x1E, 0x1F, 0x98 to 0x9B, 0xA8, 0xA9, 0xAE, 0xAF,
                        0xC0 to 0xC7, 0xE2, 0xE3
7           Length      0x16, 0x17, 0x1A, 0x1B, 0x56, 0x57, 0xCE, 0xCF,
                        0xF6 to 0xFF
7           none        0x18, 0x19, 0x9C to 0x9F, 0xAA, 0xAB, 0xC8, 0xC9,
                        0xE8 to 0xEF
==========  ==========  ===================================================

A reserved TLP counts its OHC words and trailer like any other. Local
prefixes never reach the engine. Should one arrive, it is taken as a 3-DW
unit whose OHC, TS and Length fields are ignored, so that every header unit
stays at least 3 DW (Section 4.4).

TS[2:0] gives the trailer size listed in the following table, which
follows the base specification for the reserved values too.

======  ========  ============================
TS      Trailer   Content
======  ========  ============================
000b    0 DW      none
001b    1 DW      ECRC
010b    1 DW      reserved
011b    2 DW      reserved
100b    2 DW      reserved
101b    3 DW      IDE MAC
110b    4 DW      IDE MAC and PCRC
111b    5 DW      reserved
======  ========  ============================

The prefix type is Type[2:0]. A NOP is never checked.

4.2 Unit Length
---------------

The OHC word count is OHC[0] + OHC[1] + OHC[2] plus 0, 1, 2 or 4 for
OHC[4:3] = 0, 1, 2 or 3. The trailer count follows TS[2:0] by the table of
Section 4.1. The length of the unit at a position follows from that DW alone:

* a NOP or a prefix is 1 DW,
* a header unit, reserved or not, is base + OHC count + trailer count, plus
  Length when its Type carries data,
* a local prefix is 3 DW.

The longest unit is 7 + 7 + 1024 + 5 = 1043 DW, which needs 11 bits. In LD
the base and data come from a decode of the whole Type byte by the tables
of Section 4.1, and the trailer from an 8-entry table of TS, beside the NOP
and prefix compares.

4.3 Fields Used by the Checks
-----------------------------

The following table lists the other header fields that the checks and
reports use. Requester ID and Tag follow Section 2.2.6.2 of the base
specification, the PASID fields its Section 6.20, and end-to-end prefixes its
Section 2.2.10.

===============  =================================================================
Field            Position
===============  =================================================================
Requester ID     DW1[31:16] of every request and completion
Tag              DW1[13:0], with EP in DW1[15]
Completer ID     DW2[31:16] of Cpl, CplD, CplLk and CplDLk
AT[1:0]          bits 1:0 of the last header-base DW of a memory request (DW2 or DW3)
OHC-A            first DW after the header base, present when OHC[0] = 1
                 and the group is not malformed
PASID            OHC-A[19:0]
PV               OHC-A[20], PASID valid
PMR              OHC-A[21], privileged mode requested
ER               OHC-A[22], execute requested
===============  =================================================================

An ID holds the bus in bits 15:8, the device in bits 7:3 and the function in
bits 2:0. The table index is ID[6:0], and ID[7] is stored in the entry as a
tag.

4.4 Header Groups
-----------------

A header group is a run of k end-to-end prefixes (k may be 0) followed by a
header unit, which is any unit that is neither NOP nor prefix. The group
starts at its first prefix, or at the header when k is 0, and extends to the
end of the TLP. For a group that starts at position p, the header base is at
p + k and OHC-A, when present, at p + k + base.

A group with more than four prefixes is malformed. Its header base is taken as
the 4 DW at p + 4 to p + 7, without OHC-A, and the group still extends to the
end of its real header unit's TLP.

A run of prefixes ended by a NOP belongs to no group. Such orphan prefixes are
removed like dropped DWs, without notice, event or record. Forwarding them
would let compaction attach them to another TLP.

The header span of a group is min(k, 4) + base + OHC count, or 8 for a
group with more than four prefixes. A group straddles when its start plus its
span exceeds 16, so that its header reaches into the next qf. A reserved Type
with a base of 5 to 7 DW counts its whole base and OHC in the span, up to
7 + 7 DW, although only its first four base DWs are extracted. Its group is
malformed, so its log record holds those four DWs and no OHC-A. Because every
header unit is at least 3 DW, at most six groups start in one qf.

The first prefix of a group is the DW at p when k is at least 1. The
prefix-type set holds the types of the group's prefixes, or of the first four
in a malformed group.


5 Checks and Tables
===================

5.1 Table Entry
---------------

Each table entry is 64 bits, with the layout listed in the following table.
The same layout is written over APB and held in the shadows and replicas.

=====  =====================  ==========================================
Bits   Field                  Use
=====  =====================  ==========================================
0      valid                  entry programmed
1      acs_sv                 source validation
2      acs_tb                 translation blocking
3      request redirect       stored only
4      completion redirect    stored only
5      upstream forwarding    stored only
6      egress control         stored only
7      direct translated P2P  stored only
15:8   segment                bus segment
23:16  mask                   bus mask
43:24  pasid_base             PASID window base
48:44  pasid_size             PASID window size, log2
49     pasid_required         PASID required on memory requests
50     priv_allowed           privileged mode allowed
51     exec_allowed           execute allowed
59:52  prefix_allowed[7:0]    allowed end-to-end prefix types
60     rid7_tag               ID[7] of the function
63:61  reserved               written as 0, read 0
=====  =====================  ==========================================

The ACS bits take their names from the ACS controls of the base
specification, Section 6.12. Bits 3 to 7 are stored and read back, and the
switch's routing stage keeps its own copy. After ``rst_n`` every entry is 0,
so every lookup fails with INVALID_ENTRY until the entry is programmed.

5.2 Lookup
----------

A completion is looked up by its Completer ID, and every other group by its
Requester ID. The entry is ``e = table[ID[6:0]]``. The checks of Section 5.3
that apply to each class of Section 4.1 are listed in the following table.

=============  ============  ====================
Class          Lookup ID     Checks
=============  ============  ====================
memory         Requester ID  1 to 9
I/O            Requester ID  1 to 3 and 9
configuration  Requester ID  1 to 3 and 9
message        Requester ID  1 to 3 and 9
completion     Completer ID  1 to 3 and 9
reserved       Requester ID  1, which always fails
=============  ============  ====================

Only memory requests carry AT and a PASID, so the other classes skip checks
4 to 8. The AtomicOps and DMWr carry both, as MWr does. The locked reads
MRdLk32 and MRdLk64 address memory and carry AT, so they take the checks of
MRd. IORd and IOWr carry neither AT nor a PASID, and CplLk and CplDLk are
checked as Cpl and CplD are.

5.3 Check Order and Reason Codes
--------------------------------

The checks of a group are applied in the order of the following table, and
the first failure gives the reason code. Code 0 is a pass, and codes 10 to 15
are unused.

====  ===============  =======================================================================
Code  Reason           Drop when
====  ===============  =======================================================================
1     MALFORMED        reserved Type (Section 4.1), or more than four prefixes
2     INVALID_ENTRY    e.valid = 0, or e.rid7_tag differs from ID[7]
3     SEGMENT          e.acs_sv and ((ID[15:8] XOR e.segment) AND e.mask) not 0
4     TRANSLATION      memory request, e.acs_tb and AT not 0
5     PASID_MISSING    memory request, e.pasid_required, and no OHC-A with PV = 1
6     PASID_WINDOW     memory request, OHC-A with PV = 1, e.pasid_size below 20 and
                       ((PASID XOR e.pasid_base) >> e.pasid_size) not 0
7     PRIVILEGE        memory request, OHC-A with PV = 1, PMR = 1 and not e.priv_allowed
8     EXECUTE          memory request, OHC-A with PV = 1, ER = 1 and not e.exec_allowed
9     PREFIX           a prefix type t of the group has e.prefix_allowed[t] = 0
====  ===============  =======================================================================

5.4 Replicas, Writes and Clear
------------------------------

Each partition holds S replicas of its table, one per header slot, written in
lockstep. A replica is accessed only in a cycle in which the stages advance,
because a stalled TD must keep the read data of the header it holds.

The top's sequencer writes one entry at a time. It writes the port's shadow
and sends the entry to the partition, which writes all S replicas in the same
cycle. The partition takes a write in an advancing cycle in which TA has no
read. It uses the cycles that carried headers and traffic gaps leave free, and
holds the header slots empty for one cycle only when no free cycle comes
within 16 cycles of the request. A header that reaches TA before the write
sees the old entry, and every later header sees the new one. The APB write
completes only after the partition has written its replicas.


6 Drop, Compaction and Egress
=============================

A dropped group's DWs are removed from every qf that it occupies, its prefixes
included. Orphan prefixes are removed in the same way.

Within an egress qf the kept DWs move toward DW 0 in order, and the freed DWs
become NOP (32'h0). If the last TLP of the qf is kept and continues into the
next qf, it keeps its place at the end and the NOPs are put in front of it, so
that it stays contiguous on the egress. A qf that lies entirely inside one
kept TLP passes unchanged. NOPs of the ingress stream are kept DWs.

For example, a qf holds a 4-DW read A at DW 0, a dropped 4-DW read B at DW 4,
a 3-DW read C at DW 8 and a write D from DW 11 that continues into the next
qf. The egress qf holds A at DW 0 to 3, C at DW 4 to 6, NOPs at DW 7 to 10
and D at DW 11 to 15.

Every accepted qf leaves as one egress qf, in order, which may be all NOP.


7 Notices, Events and Log
=========================

Each dropped group gives one drop notice, one event to the top's counters
and, when the record path accepts it, one log record. Orphan prefixes give
none. Notices and events use six lanes whatever S is, because up to six
groups start in one qf. The lanes of a qf are valid together for one cycle
after the stage advance that moves the qf into the egress buffer. They come
from flops on the free clock branch, so a stalled ER never repeats them.

A partition sends at most one record per qf, that of the first dropped group
in position order. It needs its log credit and a free record buffer, and the
event of every drop whose record is not sent is marked lost. The top takes
records from the four per-port buffers in round-robin order, one per cycle,
and writes them into the log with the port number and a timestamp. When the
log is full or disabled, the record is discarded and counted lost. Software
reads records and frees them over APB.

The notice, event and record formats, the credit protocol and the log
registers are given in the Station Interface, Sections 2.4 to 2.6 and 5.


8 Memories
==========

All memories sit behind the wrappers ``sram_128x64`` and ``sram_256x128``.
The memories at S = 4 are listed in the following table.

=========  ======================  ===================  =============  ======
Level      Use                     Macro                Size (um)      Count
=========  ======================  ===================  =============  ======
partition  table replicas          ``fakeram7_128x64``  16.72 x 21.60  16
top        readback shadows        ``fakeram7_128x64``  16.72 x 21.60  4
top        header log              ``fakeram_256x128``  16.72 x 84.00  2
=========  ======================  ===================  =============  ======

The station holds 22 SRAMs. Each partition holds S replicas. The log stores
record bits 127:0 in one 256 x 128 macro and bits 255:128 in the other.

The kit ships no simulation model of ``fakeram7_128x64``, and its model of
``fakeram_256x128`` ORs each write into the old word. The project therefore
has its own behavioural models of both macros. A write replaces the word, read
data is registered at the clock edge (a write returns the old word), and the
read data holds its value while the chip enable is low. The wrappers hold the
chip enable off while ``scan_enable`` is high, so that shift patterns never
write an array.

Both macros have only a typical timing view (0.7 V 25 C). Sign-off applies a
10 % derate to them, and timing figures that rest on these views are
estimates.


9 Clocking, Clock Gating and Scan
=================================

9.1 Clock Tree
--------------

Each partition's clock pin is on its north edge. The top builds its tree from
a trunk that runs in the channels and is balanced to the four partition clock
pins, with the partition insertion delay taken from the partition's timing
view. The skew targets are 80 ps within a partition and 100 ps across the
hierarchy, and the maximum clock transition is 60 ps.

Both levels count their port budgets from one reference, the partitions'
mean register clock arrival. The routed partition gives its mean register
latency behind the clock pin for each corner (278 ps at SS and 161 ps at FF).
The tree builder balances the top's registers against the shortest path in
the view, which left them about 25 ps (SS) ahead of the partitions' mean.
Every trunk net on the way to a partition clock pin therefore drives its
other loads through one more buffer, and the top's registers and SRAMs hang
below it.

9.2 Clock Gating
----------------

Each partition has a clock gate at the root of its tree. It closes when
``idle_cycles`` is not 0 and the port has been idle for ``idle_cycles``
consecutive cycles. Idle means no ``ingress_valid`` and no ``table_valid``,
with IR to ER, the egress buffer and the record buffer empty, the log credit
returned and the table clear done. The wake logic, the table port registers
and the notice and event valids run on the free branch. A wake comes from
``ingress_valid`` or ``table_valid``, sampled on the free branch, and
``ingress_ready`` and ``table_ready`` stay low until the gate is open.

``ingress_ready`` falls two cycles before the gate closes, so that a qf
accepted in that window cancels the close. It therefore falls between
``idle_cycles`` - 3 and ``idle_cycles`` + 6 cycles after the last activity.
The last activity is the last cycle with ``ingress_valid`` or
``egress_valid`` high, and the upper bound also counts from 16 cycles after
the last drop notice and from 8 cycles after the last APB table or CTRL
write completes. ``ingress_ready`` rises within 16 cycles of a valid on an
idle port. The testbench holds the port to this window.

The link layer may lower ``ingress_valid`` without a transfer. An
``ingress_valid`` that the port refuses while IR to HX are empty therefore
counts as activity until the port next takes a qf, and the gate stays open
for that time. ``ingress_ready`` rises as on any wake and stays high until
the transfer, so the qf is taken at the first valid after ``ingress_ready``
has risen, however far apart the link layer spaces its valids. The rule
covers a valid that arrives while the gate is closing and a port that a
table write has woken. A link layer that withdraws a qf for good keeps the
gate open until the port next takes one. ``table_valid`` needs no such rule,
because the top holds it until ``table_ready`` and the port is not idle
while it is high.

Stage clock gates below the root gate clock HX to ER and are enabled by the
stage advance. Reset forces every gate enable on, so that every register sees
clock edges during reset. Every gate is a ``clock_gate`` wrapper around the
kit's ICG cell, with ``scan_enable`` on its test enable.

The top gates its counter and log logic in the same way. Its event and record
inputs and its timestamp counter run on the free branch, and APB requests are
a wake source. ``idle_cycles`` comes from CTRL and is 32 after reset, and 0
keeps the root gates open.

9.3 Scan
--------

Scan uses mux-D scan flops (SDFH), swapped in after the floorplan and stitched
by location after a first global placement. Every flop is scanned except those
of the reset synchronizers. No chain mixes clock domains or clock edges. Each
partition has 8 chains of about 1,100 flops, each ending on a flop of the root
gate's own branch, which the tree clocks earliest, so that the scan output
leaves the partition in time for the top's wire to its north pin. The top adds
three chains in the ``clk`` domain and one in the ``apb_pclk`` domain. ``test_mode`` is 1
throughout scan test and 0 in functional operation.


10 Power
========

The station has one supply pair (VDD, VSS) with no power switching, retention
or isolation. Idle power is reduced by clock gating alone. The target is a
standard-cell idle power of at most 15 % of the power under the sustained
workload.

Cells are LVT, with SLVT on critical paths up to 35 % of the cells and RVT
where leakage matters.

The SRAM power that is counted is listed in the following table.

===================  ==================  =====  ===========
Macro                Power per macro     Count  Total
===================  ==================  =====  ===========
``fakeram7_128x64``  3 mW                20     60 mW
``fakeram_256x128``  6 mW                2      12 mW
===================  ==================  =====  ===========

The static IR drop limit is 3 % per rail. The drops of the two levels add, so
the limit is shared as 1.5 % for each partition and 1.5 % for the top.

The partition grid uses the M1 and M2 followpins, M5 straps and M6 straps,
with the supply pins on M6. The top grid has the same followpins, M5 straps
(0.12 um at 5.4 um pitch) and M6 straps (0.288 um at 5.4 um pitch) outside
the partitions, and M7 straps over the whole die in VSS and VDD pairs
(0.544 um wide, 0.48 um apart, 10.8 um pitch), which are the supply pins of
the station. The chip's M8 straps feed them at points that the power-grid
stage lists, and each M7 strap meets each partition M6 pin of its net in an
array of 4 x 7 V6 cuts at a pitch of 0.078 um, since the rule deck wants
45 nm between cuts.

Static drop is judged at full load, the bench's traffic window, with each
partition drawing the power of its own run and the SRAMs their counted
power. Sign-off feeds every M7 strap over its whole length and takes a
partition's current at the middle of each of its 19 M6 pins of a net, so
the top's drop at a partition is the current of one pin through the M6 pin
from its middle to the nearest M7 straps of its net and their V6 arrays.
The figures of that path are listed in the following table, at A0's full
load.

===============================================  =====================
Item                                             Value
===============================================  =====================
partition power at full load                     70.81 mW
current per net and partition                    101.2 mA
current per M6 pin (19 per net)                  5.33 mA
M6 pin resistance (0.38 ohm/sq, 0.288 um)        1.319 ohm/um
V6 array resistance (28 cuts of 8.2 ohm)         0.293 ohm
===============================================  =====================

In the grid of releases 1.0 to 1.3 the pins' middle (x = 138.312 um) lay
5.112 um and 5.688 um from the nearest VDD straps, so each VDD pin dropped
18.9 mV in its M6 and 0.8 mV in the V6 array, 19.7 mV (2.81 %) in all. The
M7 pitch alone moves little. At 5.4 um the middle could still lie 2.7 um
from a strap on each side, which gives 10.3 mV (1.47 %) and doubles the
straps across the M7 tracks that the north wires use. The pitch therefore
stays at 10.8 um, and one pair straddles the partitions' middle on the M7
track grid, with VSS at 137.808 um and VDD at 138.832 um. The drop per
segment is derived in the following table.

===============================  =================  =================
Segment                          VDD                VSS
===============================  =================  =================
near path: M6 from the middle    0.520 um, 0.686    0.504 um, 0.665
                                 ohm                ohm
near path with its V6 array      0.979 ohm          0.958 ohm
far path: M6 and V6              10.280 um, 13.85   10.296 um, 13.88
                                 ohm                ohm
both paths in parallel           0.914 ohm          0.896 ohm
drop at 5.33 mA                  4.87 mV (0.70 %)   4.77 mV (0.68 %)
===============================  =================  =================

The worst drop of the top is then at the shadow SRAMs of the strip, whose
3 mW enter over 28 M4 bars and reach M7 over the M5 and M6 straps. About
2.7 mV of the 7.0 mV (1.00 %) at ``u_table.u_shadow1`` is in the M6 strap
between the macro's M5 straps and the nearest M7 strap, and the figure does
not change with the stepping, since every stepping counts the same SRAM power. The
partition's own grid drops 0.46 % of VDD and 0.52 % of VSS at full load, so
each rail stays within the 3 % of the two levels together.


11 Floorplan
============

11.1 Partition
--------------

The partition is a rectangle near 1:2.5 with its long side along the data
flow from west to east, routed on M1 to M6. The main sizes follow from the
cell estimate, as listed in the following table.

=================================================  ============
Item                                               Area (um2)
=================================================  ============
scan flops (about 8,600)                           3,150
other logic                                        2,050
cells after scan insertion                         5,200
clock tree and repair (15 %)                       780
replicas (4 x 16.72 x 21.60 um)                    1,445
placed area                                        7,425
core area at 46 % utilization                      16,140
=================================================  ============

The eleven 512-bit stage registers and the second entries of the ingress and
egress buffers hold about 6,650 flops. The slot fields, the replica read data
and the control hold about 1,950 more. A 1:2.5 rectangle of 16,140 um2
measures 201 x 80 um, so the outline is about 200 x 80 um. It is fixed at RTL
freeze from the measured area. At freeze the placed area (cells, taps and
replicas) was 11,678 um2, and 46 % utilization at 1:2.5 gives a core of
251.424 x 100.980 um (4,656 sites by 374 rows) in a die of 253.584 x 103.140
um. The top's die is then 276.624 x 562.950 um with channels of 11.52 um.
Both outlines are fixed figures of the floorplan scripts.

The pins are placed by edge as listed in the following table.

=====  ====  =================================================
Edge   Pins  Ports
=====  ====  =================================================
west   514   ingress
east   808   egress and drop notices
north  270   clock, reset, table, log, events, idle time, scan
=====  ====  =================================================

The east pins average one per 99 nm of the 80 um edge, about two M4 tracks,
so the west and east pins are spread over the horizontal layers M4 and M6.
The north pins are on M5, and the clock pin enters between the two replica
pairs. The west and east pins follow DW order, and the pipeline registers form
columns across the height of the partition, so that the DW lanes keep their
order from the west pins to the east pins.

The replicas sit in one row along the north edge, between the extraction and
check stages. Every signal pin of the macro is on its left edge on M4, and a
macro turned by 90 degrees would put horizontal pins on a horizontal edge. The
replicas are therefore placed as two back-to-back pairs in R0 and MY, with
the outer pins of each pair facing the extraction and check logic.

The reset synchronizer is placed in a region of 16 x 6 um under the ``rst_n``
pin, so that the chip's reset reaches its clear and data pins over a short
wire. The release then crosses the partition on its buffered net within its
one-cycle bound.

11.2 Top
--------

The top is about 225 um wide and 470 um tall, routed on M1 to M7. Its logic
and SRAMs fill a strip along the north edge, with the log SRAMs upright. The
four partitions are stacked south of the strip, with ``u_port3`` nearest to
it and ``u_port0`` at the bottom. The sizes are derived in the following
table.

=========================================================  ===========
Item                                                       Size (um)
=========================================================  ===========
width: partition 200 plus west and east channels of 12     224
height: four partitions of 80                              320
height: four channels of at most 12                        48
height: strip set by the 84 um log SRAMs with halos        about 100
height in all                                              about 470
=========================================================  ===========

Every channel is 12 um wide at most. The stock tap step places no taps in rows
under 14 um, so the floorplan script places the taps in channel rows. The port
buses run straight from the die edges through the top's port buffers in the
west and east channels to the partition pins, at the height of each
partition. Wires between the strip and the partitions' north edges run on M7
over the partitions, with repeaters in the channels. The IO placer puts the
APB, log, clock, reset and scan pins on the north edge by the netlist that
they drive, and the floorplan then moves each back to its place and layer
of release 1.3, so a new layout of any stepping keeps the chip's pins.


12 Budgets
==========

The port budgets are listed in the following table, with the partition's
derived from the top's. The 40 ps between the levels covers the top's port
buffer and its wire. Every budget counts from the mean clock arrival at the
registers.

===============================================  ==============  ==================
Interface                                        Top budget      Partition budget
===============================================  ==============  ==================
ingress data and valid in                        380 ps          420 ps
ingress ready out                                380 ps          420 ps
egress data and valid out, egress ready in       470 ps          510 ps
drop notices out                                 420 ps          460 ps
APB and ``log_interrupt``                        5 ns            none
table, log, event and idle-time wires            none            flop to flop
scan ports                                       30 % of period  30 % of period
===============================================  ==============  ==================

The table, log and event wires between the top and the partitions are
registered at both ends and get a full cycle less 28 ps of uncertainty. The
partition's constraints give the top 700 ps of that cycle on the wires into
a partition and 750 ps on the wires out of it. The partition's input
registers sit on the free clock branch and need hold delay at FF, which the
larger inside share leaves room for at SS.

Hold at the partition's west and east inputs is timed for data 20 ps before
the partition's mean clock arrival. The top's registers are clocked within
about 10 ps of that mean, and flat timing read hold inside a partition up to
6 ps worse than the partition's own run. The margin keeps the hold delay of
every ingress bit inside the partition, where B0's 5 ps of added hold
uncertainty also falls.

The other targets of A0 are listed in the following table. Section 14 gives
the two that change in B0.

=============================  ======================================
Target                         Value
=============================  ======================================
setup uncertainty              28 ps
hold uncertainty               5 ps
maximum data transition        160 ps
maximum clock transition       60 ps
OCV derate                     5 %
derate on SRAM timing views    10 %
skew                           80 ps in a partition, 100 ps across
SLVT share                     at most 35 % of cells
idle power                     at most 15 % of full load
hold buffers                   under 8 % of cell area at each level
static IR drop                 1.5 % per level and rail
ingress throughput             512 Gb/s per port
read burst throughput          472 Gb/s per port
=============================  ======================================

The cell estimates are 27,000 per partition and 14,000 at the top. The locked
``cells`` setting is twice each estimate (54,000 and 28,000), and sign-off
allows 1.5 times that setting after synthesis.

The throughput targets are measured on two streams. The sustained workload is
a random mix on all four ports with ``ingress_valid`` and ``egress_ready``
always high: 40 % memory reads (3 or 4 DW header), 40 % memory writes (4 DW
header and 1 to 32 DW of data) and 20 % completions (3 DW header and 0 to 16
DW of data). Of these TLPs 25 % carry OHC-A, 10 % carry one end-to-end prefix
and 5 % fail a check. The figure is the lowest port's accepted TLP bytes per
second, without NOP DWs. The read burst is a stream of back-to-back 3 and 4 DW
reads. Each read is a 3-DW or a 4-DW read with equal probability, without
OHC, prefix or trailer. Its target is the line's TLP byte rate of 472 Gb/s
(236 TLP bytes in every 256-byte flit at 512 Gb/s).


13 Verification and Sign-Off
============================

13.1 Bench Runs
---------------

The reference model is written in SystemVerilog, without DPI, and serves as
the scoreboard of the self-checking station testbench. The testbench is
written from this specification and the Station Interface, independently of
the RTL. It predicts the egress stream, the drop notices, the counters and
the log contents of every port, and it tests each partition where it stands
in the station. Every run without egress back-pressure asserts the latency
rule on every qf. The runs are listed in the following table.

=================  ===============================================================
Run                Content
=================  ===============================================================
``workload``       sustained mix of Section 12, prints ``FIGURE ingress_gbps``
``read_burst``     back-to-back 3 and 4 DW reads, prints ``FIGURE read_burst_gbps``
``backpressure``   random egress stalls, a long stall with the ingress idle, a
                   crossbar that raises ``egress_ready`` only after
                   ``egress_valid``, one notice and count per drop
``small_tlp``      3-DW reads and NOPs, six starts per qf after 0 to 3 carried
                   headers with every pattern of failing reads, with and
                   without ingress gaps
``ingress_gaps``   single-cycle ingress gaps after straddling headers, and
                   (``wake_short_idle``, ``wake_sparse``) qfs offered with
                   ``ingress_valid`` high in one cycle of every 2 to 300 at
                   closed root gates with ``idle_cycles`` 1 to 255
``throttle_case``  the stream of ``tests/cases/throttle/wait_term.txt``, which
                   the throttle search found, with every qf accepted in the
                   cycle that the throttle rule of Section 3.3 gives
``stall_case``     the stream of ``tests/cases/throttle/stall_charge.txt``,
                   which the search with egress stalls found against a 5S
                   budget for a qf accepted in a cycle in which the stages
                   stop, with ``egress_ready`` low in the cycles that it
                   gives and every qf accepted as in ``throttle_case``
``table_writes``   writes in mid-traffic, to the entry in use under back-pressure,
                   to an idle port with its root gate closed, and into sparse
                   traffic, where every qf must keep the nominal 10 cycles,
                   (``window_move``) an entry moved between PASID windows
                   under traffic, and (``stall_write``) a one- or two-cycle
                   egress stall at every core-cycle offset of a write under
                   read bursts, during which port 0 must take at least
                   424.8 Gb/s (90 % of 472 Gb/s)
``core_reset``     ``rst_n`` alone in mid-traffic and inside a TLP, resets one
                   edge apart across a notice cycle and its way to the
                   counters, each followed by a read of every counter, a
                   reset while every root gate is closed, access in the
                   first cycle after the reset and after the clear
``apb_reset``      ``apb_presetn`` alone in mid-traffic, access in the first cycle
                   after the reset, and (``cut_write``) a table write cut by
                   the reset while it waits for egress, then a write to another
                   port, and (``reset_edge``) CTRL, TABLE and LOG_FREE writes
                   with ``apb_presetn`` falling before, around and after the
                   edge that ends their first access cycle
``log_overflow``   log full with records from four ports, wrap, free and refill
``drop_reasons``   every reason code and decoded type with OHC, trailers and
                   prefixes, six failing reads in one qf with every notice
                   field varied, aliased requesters and tables, completions,
                   prefix cases, a dense random mix with and without
                   back-pressure, and (``trailer_size``, ``type_sizes``,
                   ``reserved_sizes``) every TS value, every Type class and
                   a reserved Type of each base size and data of Section
                   4.1, each followed by a read that must be checked at its
                   own boundary, then every Type value at rotating starts
``idle``           traffic followed by idle spans around every idle limit from
                   0 to 6, for idle power and the root gate
=================  ===============================================================

In revision C0 (Section 16) the patched testbench asserts the write bound of
Section 16.2 on every TABLE word-1 write of every run. ``table_writes`` adds
writes under read bursts that fill every slot, writes with every egress held
for over ten times the bound with log, counter, CTRL and table accesses
completing behind them, a release of ``egress_ready`` at every core-cycle
offset of a write at every port, and back-to-back writes to one index and
to two indices with the egress held from a swept cycle of the first.
``apb_reset`` and ``cut_write`` cut a write while its egress is held and
check that the next access does not wait for it.

13.2 Sign-Off
-------------

Sign-off uses the installed ``signoff`` command with
``signoff/acs_port.toml`` for the partition and ``signoff/acs_station.toml``
for the top. Each includes the locked limits of its level. The project's own
scripts cover the scan shift simulation through every chain, a short
four-state reset simulation in which no control output is unknown after reset,
flat timing across the hierarchy, and the targets that the command does not
measure (utilization, skew, Vt mix, idle power and hold-buffer area).

Every landing runs ``signoff run --only lock,design,bench`` and the flow of
the partition through global placement. That flow fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, and its netlist is then proved equivalent to the RTL.
``signoff run --early`` checks every level on its placed design, and a short
script holds the placed design to the floorplan and scan targets.
``make signoff`` rebuilds every level from a clean checkout to GDS, the ECO
included, and runs the command and the project's scripts. The design is
signed off when one such run gives SIGNOFF PASS at every level and the
scripts pass. Until then each miss stands in ``signoff/pending`` with its
figure.


14 Revision B0
==============

A0 signs off to the figures above. B0 is an ECO on the routed A0 database
with a hold uncertainty of 10 ps and a maximum data transition of 110 ps. In
B0 the clock tree, flops, macros and pins stay frozen. Cells may be added or
resized, and at most 2 % of the existing instances may move, so the floorplan
leaves room near the logic for the B0 buffers. Function is unchanged and
proved equivalent, and setup still closes at every level.

The A0 RTL and scripts stay as they are, so that make rebuilds the A0
database. The ECO is a script on that database, and any RTL or test change is
a patch in ``eco/`` that make applies to a copy. B0 has its own sign-off
configuration with the same limits, a ``[frozen]`` table and its own targets.


15 Speed Grade g1125
====================

The speed grade g1125 runs the core clock at 1.125 GHz (0.888 ns, 53 ps less
than A0). It is a new layout of the same RTL at ``HEADER_SLOTS`` = 4, with the
same macros, outlines, pin places and order, power grid and floorplan, signed
off to the B0 figures of Section 14 (10 ps of hold uncertainty and 110 ps of
data transition) and to every other target of Section 12. Scan shift and APB
stay at 100 MHz. The SRAM power counted scales with the clock to 3.18 mW and
6.36 mW. A0 and B0 stay as released.

The station's port budgets stay in picoseconds, because the link layer's and
the crossbar's delays do not shrink with this block's clock. The partition's
inside share of the west and east paths therefore shrinks by the full 53 ps,
as the following table gives.

===============================================  ==============  ==================  ==============
Interface                                        Top budget      Partition budget    Inside
===============================================  ==============  ==================  ==============
ingress data and valid in, ingress ready out     380 ps          420 ps              440 ps
egress data and valid out, egress ready in       470 ps          510 ps              350 ps
drop notices out                                 420 ps          460 ps              400 ps
APB and ``log_interrupt``                        5 ns            none                none
table, log, event and idle-time wires            none            600 ps in,          260 ps in,
                                                                 620 ps out          240 ps out
===============================================  ==============  ==================  ==============

The split of the north wires is derived again from the top's wire delays
measured at the grade (r19). On the routed top of the grade's first build,
with extracted wires at SS and counted from the mean clock arrival at the
top's registers, the wires into a partition used at most 571.6 ps
(``idle_cycles`` into ``u_port0``, the partition farthest from the strip;
``table_data`` 553.8 ps) and the wires out of a partition at most 580.4 ps
(``event_lost`` from ``u_port0``; ``log_data`` 543.1 ps). Each budget is
that worst figure plus 28 ps, one setup uncertainty, for a rebuild, rounded
up to the next 20 ps: 600 ps into the partition and 620 ps out of it. The
partition keeps 260 ps (888 - 28 - 600) for the port buffer, hold delay and
setup of its north inputs, more than the 213 ps of A0, and 240 ps for its
north outputs. A split of 700 ps would have left it 160 ps, below the 163 ps
that r16 found too little for the hold delay of the free-branch input
registers.

Hold at the partition's ``egress_ready`` input is timed for data 20 ps
before the partition's mean clock arrival, as in A0, and at its ingress
inputs 6 ps before it. The top's registers are clocked within 8 ps of the
partitions' mean at the grade (r19), so the clock offset that first called
for the margin is gone. The margin places hold delay inside the partition,
next to the registers that need it, and covers the up to 6 ps by which flat
timing reads hold inside a partition worse than the partition's own run.
``egress_ready`` fans out to the egress buffer's registers with 350 ps
inside: with 6 ps there the top put a 31 ps hold buffer on
``egress3_ready`` ahead of the partition, and flat timing missed
``egress_ready`` into ``egress_data`` by 8.9 ps at SS. Each ingress bit has
a path of its own with 440 ps inside, where hold delay at the top costs no
setup, while a 20 ps margin on them cost the partition 157 um2 of hold
buffers and took it over 48 % of its core (r19).

The latency rule is unchanged: the worst case is already 12 cycles, so no
stage can be added on the ingress-to-egress path. The grade's design files
(``designs/acs_port_g1125.json``, ``designs/acs_station_g1125.json``) name
the RTL, and the bench runs at the grade's period from them.


16 Revision C0
==============

In A0, B0 and g1125 a table write waits for an advancing cycle of its port
(Section 5.4). While the crossbar holds the port's egress, the write and its
APB transfer wait with it, and the bridge, which carries one core-domain
access at a time, holds every later access to any port, the log, the
counters and CTRL. A held egress has no bound, so the register file can stop
for as long as the crossbar chooses. Revision C0 writes the replicas in a
stalled cycle instead, so that a TABLE word-1 write completes within a fixed
bound whatever ``egress_ready`` does. A0, B0 and g1125 stay as released.

C0 is a functional ECO on the routed B0 databases of both levels, at the A0
clock with B0's figures (10 ps of hold uncertainty and 110 ps of data
transition). Pins, pin order, port budgets, the register map, the latency
rule, the throughput, ``HEADER_SLOTS`` = 4, the macros and the outlines stay.
The top's RTL is unchanged.

16.1 Side Write
---------------

A request that is still pending in a stalled cycle is written by a side path
of its own. The side path has its own enable registers on the free branch
(``side_write``, ``side_hold``, ``ta_cancel`` in ``table_port``), takes its
write address and data from the table port's input registers, and reaches
the replica pins through multiplexers ahead of TA's address and data. It
holds every stage for two cycles, the write and a re-read, at the source of
``stage_advance``: the egress buffer keeps its skid entry full for those
cycles, so HX, the stage gates, the egress push and drop reporting wait
together. The following table gives the order, counted
from the edge s at which the side write starts.

=========  =====================  ==============================================  ===========
Cycle      Side path              Replica pins                                    Stages
=========  =====================  ==============================================  ===========
s - 1      request pending        TA's, chip enable low (stalled)                 stalled
s          ``side_write`` high    write: the request's index and data             held
s + 1      ``side_hold`` high     read: TD's index (``td_index``)                 held
s + 2      idle                   TA's                                            advance if
                                                                                  the skid
                                                                                  entry is
                                                                                  empty
=========  =====================  ==============================================  ===========

``table_ready`` pulses in cycle s + 1, once for the request. The rules are
as follows.

* The side write starts at an edge after which the request is pending, the
  table clear is done, ``stage_advance`` was low in the cycle before and no
  side write is under way. It never starts without back-pressure. Its two
  held cycles can follow a stall into cycles with ``egress_ready`` already
  high, where the latency rule of Section 3.3 applies. The egress buffer
  reports the stages stopped in the next cycle for each held cycle as well,
  so the front accepts no qf in one, and the qfs accepted before the stall
  are outside the rule.
* The macro returns the old word of the written address, which replaces the
  read data that TD holds. The re-read in cycle s + 1 reads TD's index again
  and restores it, so the header in TD sees one whole entry: the new one if
  it has the written index, otherwise its own entry as before. Its index is
  held in ``td_index`` on TD's stage gate.
* The hold covers cycle s + 1 even when ``egress_ready`` rises in cycle s,
  which empties the skid entry at edge s + 1. Without it CK would take the
  written index's old word at edge s + 2 in place of TD's entry.
* A write that TA latched at the last advancing edge before the stall is
  carried out by the side path and cancelled in TA by ``ta_cancel``, because
  TA's registers keep their stage gate and are not clocked in the stall. At
  the next advancing edge TA neither writes nor pulses ``table_ready``
  again, so a second request written in the same stall is never overwritten
  with older data.
* TA's write data register is not clocked in a stall, so a side write takes
  its data from the table port's input register, which holds the pending
  request's data, through a multiplexer at the replicas' data pins.
* The hold keeps the skid entry full for the write and re-read cycles, which
  is what ``stage_advance`` is made from, so no stage gate or stage enable
  changes. If the crossbar takes the egress port register's qf in a held
  cycle, the port register takes a bubble, and the skid entry's qf follows
  once the hold ends. A side write can therefore cost the egress two cycles,
  and only under back-pressure.

The order rules of the interface are those of A0. Headers in CK and beyond
have read the old entry, TD's header and TA's read the new one, so there is
one cut point in each replica's header order, and the four replicas of a port
are written in the same cycle.

Replica read data into the four slot checks is the partition's critical path
(Section 3). The side path adds nothing after the macro's read data. Every new
control comes from a register, so the new logic ahead of the macro is one
multiplexer on the address and on the data and one gate on chip enable and
write enable, on paths that start at registers. ``stage_advance`` stays an
inverted register output. The hold enters the next state of the skid entry
and of the port register's valid bits, in logic that ``egress_ready`` already
selects.

16.2 Write Bound
----------------

A TABLE word-1 write completes on APB within 8 APB cycles, counted from the
setup phase to the cycle with ``apb_pready`` high, for any ``egress_ready``.
The bound holds for the A0 clock (0.941 ns) and any faster core clock, with
APB at 100 MHz, after the table clear. It is derived from the worst case, a
port with every slot full and the egress high, as follows (core cycles of
0.941 ns, edges counted from c, at which the synchronized request is high).

==================================================  ==============
Step                                                Core edge
==================================================  ==============
bridge start, sequencer ``table_valid``             c + 1, c + 2
partition input register, request pending           c + 3, c + 4
wait counter reaches 16, slots held empty           c + 20, c + 21
write placed in TA                                  c + 22
replica write, ``table_ready`` register             c + 23
one cycle more if the port stalls after TA took it  c + 24
sequencer ready register, done                      c + 25, c + 26
bridge acknowledge                                  c + 27
==================================================  ==============

A stall at any other point starts the side write at the next edge, which
finishes earlier. The request reaches c at most three core edges after the
APB edge that sets it, the edge at the end of the access phase's first
cycle, so the acknowledge is set at most 30 core cycles (28.2 ns) after that
edge. The acknowledge then takes at most three APB
edges to cross (the first that samples it within 10 ns, and two synchronizer
stages), and ``apb_pready`` is registered at the next. That gives the setup
cycle, the first access cycle, three cycles for the core domain and three for
the crossing and the ready register: 8 cycles.

16.3 ECO and Spares
-------------------

The RTL, the reference model and the testbench of A0 stay frozen. C0's
change to all three is ``eco/c0.patch``, which make applies to a copy in the
build folder, and C0's design files (``designs/acs_port_c0.json``,
``designs/acs_station_c0.json``) name that copy. The ECO starts from B0's
routed databases. It synthesizes the patched copy, finds by simulation the
endpoints whose next state changed, copies their fan-in cones from the new
netlist into the B0 partition wherever no B0 net already gives the same
function, removes the gates left without loads, places each new cell at the
mean of the pins it drives for legalization into free space, with every
other cell locked, and routes and repairs in two rounds at B0's figures.

Each new register joins the nearest leaf of the gated clock that its RTL
clock names, among the leaves whose sink count stays within the largest leaf
of that clock in B0, and is placed next to that leaf's driver. ``td_index``
joins TD's stage gate, and the side path's registers join the free branch.
Each new scan flop is stitched into the chain ahead of its nearest stitched
flop. Clock tree buffers, macros, pins, pin order and outlines stay.

The patch's cones from ``u_front.u_resolve.carry_count`` and from
``egress_ready`` into the ingress ready register and the egress skid flag
cross most of the partition, and the reset synchronizer's output stage
reaches ``table_ready`` through B0's cells. These three registers therefore
take useful skew, with every B0 tree buffer left in place. The ready
register and the skid flag each capture two clock buffers (BUFx2) after
their leaf, since the paths that they launch keep over 90 ps of setup, and
the output stage is clocked by a buffer of its own (BUFx6f) from the tree net
two levels above its leaf. The three registers and the new clock buffers
are listed under the frozen table's exceptions. On extracted wires, patch
cells on paths under the repair's setup margin take the SLVT cell of the
same footprint before repair. The paths from the ``idle_cycles`` inputs,
which B0 left with 10 to 24 ps of setup at SS and 0 to 6 ps of hold at FF,
keep B0's cells, except that the AND gate of bit 2 takes its RVT cell for
the hold that the skew's load on the free branch took from it.

In the partition, a B0 logic cell whose outputs keep 50 ps of setup on
extracted wires takes the next smaller drive of the same function and
threshold voltage in place, which gives back the area of the patch and the
spares. Because every net of a resized cell is routed again, a cell keeps
its size where the driver of one of its inputs has under 15 ps of setup,
and also where the smaller drive would give its output more than 75 ps of
transition. Registers, clock gates, the tree, hold and port buffers and the
spares keep their sizes.

C0 is an all-layer stepping, so it also places spare cells for later
metal-only fixes at each level, at 1 % of the level's logic cells (every
cell but fill, decap, taps, macros and partitions). The core is cut into
bins of 20 um, and the spares are shared out among the bins in proportion
to the logic cells that each holds, by largest remainder, so that dense
logic, where fixes are most likely, has most spares. The kinds follow each
other in the order NAND2, NOR2, INV, AO22 (a multiplexer with an inverter),
AND2, INV, NAND2 and SDFH scan flop. The spares of a bin share one tie-low
cell, which ties every input and clock pin. Spares are named
``spare_<kind>_<n>`` and their tie cells ``spare_tie_<n>``, so that a later
ECO finds them by name, and they are placed at their bin's centre for
legalization. The partition has 679 spares and the top 184 (runs/r21).


17 Revision C1
==============

No register of A0, B0, g1125 or C0 tells the steppings apart, so a driver
cannot know whether table writes to a held port stall (A0, B0, g1125) or
complete within the bound of Section 16.2 (C0), and must keep the A0 rule
everywhere. Revision C1 makes the stepping readable. It changes nothing
else, and every outcome of C0 holds. C0 is an all-layer stepping with spare
cells, so C1 is made by metal alone: every cell of the C0 top keeps its
master and place, fill included, and the partition is C0's in every view.
A0, B0, g1125 and C0 stay as released.

17.1 Stepping Field
-------------------

STATUS bits 15:8 are the read-only field STEPPING, 8'hC1 in C1: the
stepping letter (A to F) and the metal revision as two hex digits. In every
released layout these bits read 0, so 0 tells software to assume that a
table write may wait for a held egress. ID keeps 32'h4143_5301, because
software written to the released interface compares all 32 bits of it. A
write to STATUS still completes with PSLVERR and no effect. The field is a
constant of the APB slave's local read data, so a STATUS read in its access
phase sets bits 15, 14 and 8 of the read-data register, and nothing else of
the register's next state changes.

17.2 Metal-Only Change
----------------------

The C1 RTL is synthesized only as a reference. Bit-parallel simulation of
the routed C0 netlist of the top against that synthesis finds the register
inputs whose next state changed, the read-data register's bits 15, 14 and
8, and the term that each gains, the STATUS read in its access phase. The
term is found as an AND of existing nets near those registers, and it is
built, with one OR for each bit, from the spare cells of the top's bin
beside the APB slave (``spare_<kind>_<n>``, Section 16.3): a chain of AND2
that takes the factors down to two nets, an AO22 (A1 = A2 = the old input)
for bits 15 and 14, and NAND(INV(old input), NAND of the two nets) for
bit 8. A used spare's inputs leave its tie net, and the tie cell stays
with its other loads.

Half of the patterns hold an access with its conditions fixed, so an AND
that matches the term on every pattern can still miss one of them. The
chosen term must therefore be proven. The ANDs that match are taken
smallest first and nearest first, each is built on the spares, and the
equivalence checker compares the changed registers' next states in the
mapped netlist with those of the C1 synthesis, as combinational cones
over every register state, port and partition output (scan_enable and
test_mode low). The first AND that is proven is kept. ANDs of four nets
are tried only when no smaller one is proven, and the mapping fails when
none is, or when a proof does not finish.

Every C0 shape of an existing net stays. A net that gains a pin gets a new
branch from one of its cell pins, the nearest whose access is free. A net
that loses a pin loses only the wiring that served that pin alone, its
stub, and only the part of it on M1 to M3 with V1 and V2 that runs from
the lost pin up to the first shape on a held layer. The held wiring beyond
it stays on the net, unchanged, as a dangling tail. A statement that the
stub ends inside is written as two pieces. Where the M3 pad of the tail's
first V3 is left under the M3 minimum area, an M3 patch restores C0's
outline of the removed M3 there. The lost pin must touch no shape of the
net's final wiring on any layer. The old nets of bits 15 and 8 lie on M1
to M3, so their whole wire is such a stub. The old net of bit 14 steps
over M4 beside its register and keeps that step as its tail. The branch
of each of these nets starts at its driver. New nets and branches are
routed on M2 and M3.

The router cannot add to a net's wiring without routing the whole net
again, and in a routed design it moves neighbouring wires. The branches
and new nets are therefore routed in a copy of the top in which every other
net within 20 um of the change is held as special wiring, and each net that
gains a pin keeps only its join pin and new pins, with its C0 wiring held
as another net. The routed branches are then added to the C0 wiring of
their nets in C0's DEF. Where a branch meets C0's wiring inside a segment,
the segment is written as two pieces of the same shape, and a via that a
branch repeats is dropped, so that the extractor and the cut rules see one
contact. Where a branch reaches the join pin by another access point than
C0's wiring, an M1 strap inside the pin's own shape joins the two. M1 to M3,
V1 and V2 change, and V3, M4 to M7 and V4 to V6 are C0's masks.

Timing keeps C0's figures: the A0 period, 10 ps of hold uncertainty and
110 ps of data transition. The read-data register is on ``apb_pclk``, so the
new paths have several nanoseconds of setup slack. A spare drives a longer
wire than synthesis would give it, so the spares' transitions and the hold
at FF of the registers that they reach are read from the C1 reports. A
repair, had one been needed, would have used other spares or other routes,
never new cells.

17.3 Sources and Verification
-----------------------------

The C1 change to the RTL, the model and the testbench is one patch,
``eco/c1.patch``. ``make c1-sources`` copies ``rtl/``, ``model/`` and
``tb/`` into ``build/c1/src`` and applies ``eco/c0.patch`` and then
``eco/c1.patch``, and ``designs/acs_station_c1.json`` names that copy, so
C0's copy and design files stay as C0 built them. The partition's files of
the copy equal C0's, and its C0 sign-off run, on the same GDS and RTL,
serves the C1 top.

The C1 bench reads ID on all 32 bits, unchanged, and STATUS with bits 15:8
equal to 8'hC1. The released benches of A0, B0, g1125 and C0 are not
changed, and an own check (``make stepping-check``) reads ID and STATUS over
APB from the released RTL, from C0's copy and from C1's, and expects 8'h00,
8'h00 and 8'hC1.

The bench may not reach inside the design, and ``table_ready`` runs between
the top's sequencer and the partitions. The C1 RTL of ``table_sequencer``
therefore asserts that a port's ``table_ready`` is high only while a request
to that port is outstanding, and only once for it: the pulse is registered
a cycle before ``table_valid`` falls, so a pulse in that cycle, or with
``table_valid`` low, fails the run. The assertion adds no logic. The
``table_writes`` run adds a step on a port that carries only NOP qfs, so
that TA takes a commit at the first advancing edge, with the egress held
from a swept cycle of the commit (0 to 64) and released only after the
commit has completed on APB, with nothing else sent to the port. At the
offsets where the stall begins just after TA took the write, the side path
carries it out and TA cancels it, so the stages advance over a cancelled
write with no request outstanding. A second pulse there, the hand-made C0
mutant, meets the assertion. The C1 configuration plants that mutant as a
fault, which must fail the bench.

A write lasts whole APB cycles at the pins, so the bound's margin lies
inside the core domain's share of it and cannot show at 0.941 ns. An own
check (``make write-bound-margin``) repeats the ``table_writes`` run at
slower core periods and finds by bisection, to 1 ps, the slowest period at
which every write of the worst-case scenarios (read bursts that fill every
slot with the egress high, and the egress held at every port) completes
within 8 APB cycles. The derivation of Section 16.2 gives 1.000 ns: three
APB cycles (30 ns) remain for the core domain, and the acknowledge is set
at most 30 core cycles after the APB edge that sets the request.


18 Revision D0
==============

Under traffic the stage gates of HX to ER open on every advancing cycle, so
the root and stage gates of Section 9.2 save power only at idle. Revision D0
clocks register groups that keep their value for many cycles of full load
through gates of their own, and is laid out anew at both levels from its
netlists. Its function is C1's. STATUS bits 15:8 read 8'hD0, and ID and
every other register, field, access rule and outcome stay as in C1. A0, B0,
g1125, C0 and C1 stay as released.

18.1 Full Load
--------------

Full load is the traffic window of the bench's ``workload`` run, from its
``traffic_start_ns`` to its ``traffic_end_ns`` figure, at the A0 period and
the typical corner. The whole run also holds reset, the table clear, the
programming of every port and the drain, so its mean is not full-load
power. The standard-cell power of a level is sign-off's ``power_mw`` less
its ``macro_power_mw``. In that window D0's is at most 90 % of C1's at each
level, the partition against C0's partition layout and the top against
C1's top, each measured by sign-off with the same window and workload.

18.2 Record Gates
-----------------

Each new gate is a ``clock_gate`` wrapper instance with ``scan_enable`` on
its test enable. Its enable is the group's load condition, ORed with the
reset synchronizer's output (``~rst_sync_n`` in a partition,
``~core_rst_n`` at the top), so that every register still sees edges while
the core is in reset. Every enable term comes from a register. In a
partition the gates take the root clock, and the load condition of a group
that its stage gate clocked in C1 includes the stage advance, so that a
record gate passes exactly the stage gate's edges at which its group
loads and the gated registers lie no deeper in the tree than the stage
gate's. The first registers behind the partition's ``table_valid`` and
``table_data`` and the top's ``log_valid``, ``log_data`` and event inputs
stay on their clocks, since those inputs arrive late in the cycle.

The partition's gates are listed in the following table. The stage advance
is ANDed into every load condition but that of ``u_beat_gate``.

============================  ========  ====================================  ======
Gate (instance)               C1 clock  Load condition                        Flops
============================  ========  ====================================  ======
``u_ta_record_gate``          clk_ta    the slot's HX valid                   218
``u_td_record_gate``          clk_td    ``ta_valid``                          221
``u_ck_record_gate``          clk_ck    ``td_valid``                          277
``u_verdict_record_gate``     clk_km    ``ck_valid``                          216
``u_pending_gate``            clk_c1    the held drops' next valid            504
``u_notice_gate``             clk_c1    a current drop or a held base         486
``u_c2_notice_gate``          clk_c2    any ``c1_lane_valid``                 486
``u_er_notice_gate``          clk_er    any ``c2_lane_valid``                 312
``u_beat_gate``               root_clk  ``c2_lane_valid[0]`` or first beat    200
``u_write_gate``              clk_ta    ``insert_write``                      64
============================  ========  ====================================  ======

The first four stand in each slot's ``slot_check``, so a partition has 22
new gates. ``u_beat_gate`` loads its registers on a superset of C1's
loads and keeps C1's values, so the stage advance is not in its enable.
``ta_addr``, ``ta_we``, ``ta_valid``, ``td_index`` and the other valid bits
stay on the stage clocks, because the table clear and every table write
drive the replica's address from them while every slot is empty.

The top's gates are listed in the following table. Each loads exactly the
values that C1 loads, because its enable covers every cycle in which a
register of its group can change.

=================================  ========  ============================================  ======
Gate (instance)                    Clock in  Enable, ORed with ~core_rst_n                 Flops
=================================  ========  ============================================  ======
``u_table.u_entry_gate``           clk       table clear, or a request                     78
``u_table.u_staging_gate``         clk       a request to write the first word             128
``u_table.u_rdata_gate``           clk       staging write, write wait done, read data     32
``u_bridge.u_request_gate``        clk       a new APB request accepted                    45
``u_bridge.u_response_gate``       clk       the access done while busy                    32
``u_registers.u_access_gate``      clk       an access start                               41
``u_log.u_access_gate``            log_clk   a free or read request, or a read wait        51
``gen_count[p].u_violation_gate``  log_clk   a clear of the count or an increment          32
``gen_count[p].u_lost_gate``       log_clk   a clear of the count or an increment          32
=================================  ========  ============================================  ======

18.3 Registers That Keep a Stale Value
--------------------------------------

In the partition, a group that a gate closes while C1 would load it keeps
its old value. The following table lists each such group, every reader and
the reason that no reader uses the old value. The valid bit that qualifies
each group is loaded at the same edge as the group and from the signal that
opens its gate, and the RTL asserts at every edge of the ungated clock that
the valid is never set while the gate is closed. The top's gates keep C1's
values.

==========================  =======================================  ==================================================
Group                       Readers                                  Why none reads a stale value
==========================  =======================================  ==================================================
TA record of a slot         type decode into the TD record           the TD record loads only with ``ta_valid``
TD record of a slot         the CK record                            the CK record loads only with ``td_valid``
CK record and read-data     the checks, then ``verdict_drop``,       each is ANDed with ``ck_valid`` or loads only
register of a slot          ``verdict_current`` and the verdict      with it
                            record
Verdict record of a slot    KM's merges and ``later_seq``            every use is under ``verdict_drop``, which is 0
                                                                     unless the record was loaded with it
KM held drops               the merges' bases and ``later_seq``      read only under a nonzero base count or the
                                                                     pending flags, set only when they were loaded
KM notice lanes and record  the C2 copy                              loaded only with a lane valid
C2 notice lanes and record  ``drop_notice``, ``event_reason`` and    loaded only with a lane valid, and a beat is
                            the log beats                            sent only under ``c2_lane_valid[0]``
``drop_notice``,            the crossbar and the top                 fields are undefined while their valids are 0
``event_reason``                                                     (interface, Section 2)
``write_data`` (TA)         the replicas' write-data pins            a replica writes only under ``ta_we``, which is
                                                                     loaded with ``insert_write``
==========================  =======================================  ==================================================

18.4 Layout
-----------

Both levels are laid out from the D0 netlists with the A0 floorplan, outline,
macro places, pins and power grid, at the A0 period with B0's 10 ps of hold
uncertainty and 110 ps of data transition from the first run, as the speed
grade was. The partition's ingress inputs allow 6 ps of data ahead of the mean
clock for hold, and its scan chain ends leave 640 and 660 ps outside it in
functional mode, both as at the grade (Section 15), in place of A0's 20 ps and
30 %. The partition is placed and repaired to A0's transition limit and then
repaired to B0's on the settled cells, its clock gates are held at the centre
of their registers, where the tree builder puts them, and cells with setup
slack to spare take a smaller drive on global routes. With ideal clocks at
placement each new gate's clock pin would arrive with its registers', so the
gate's lead over them, taken as 130 ps as measured after the tree, is set as
an earlier clock at its pin, and the enables are judged again after the tree
with propagated clocks. The top takes the grade's clock reference rule, and
its record buffers stay where the tree builder puts them (runs/r27 gives the
branch rules that were tried). The top's 171 north-edge pins are put back at
the places and layers of release 1.3 after the IO placer, as in every top
floorplan. Spares at 1 % of each level's logic cells are placed as in C0
(Section 16.3), and spare flops join no chain until an ECO uses them.

At full load the top's grid drops more than at the whole run's mean,
because the partitions draw about twice their mean there. Sign-off judges
static IR drop at the power of its window, the traffic window at every
stepping, on the top grid of Section 10 with its M7 pair over the
partitions' middle (runs/r29).

18.5 Sources and Verification
-----------------------------

The D0 change to the RTL and the bench's STEPPING constant is one patch,
``eco/d0.patch``. ``make d0-sources`` copies ``rtl/``, ``model/`` and
``tb/`` into ``build/d0/src`` and applies ``eco/c0.patch``, ``eco/c1.patch``
and ``eco/d0.patch``, and ``designs/acs_port_d0.json`` and
``designs/acs_station_d0.json`` name that copy, so C0's and C1's copies
stay as they were built. The patch changes no other line of the testbench
or the model, so the workload behind the power figures is C1's. Sign-off's
equivalence proves each D0 netlist against the D0 RTL.

The RTL's assertions (Section 18.3) run in every bench run. The reset check
binds a monitor to every clock gate, which must pass two gated edges with a
known enable while ``rst_n`` is held and every input is idle, and the
floorplan check requires every gate's test enable on ``scan_enable``. Each
of the two has a case that it must reject (``make reset-x-gates-rejects``,
``make floorplan-check-gate-rejects``). ``make activity-d0`` counts the
workload's register clock edges against the edges at which each group
changes.
