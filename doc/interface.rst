.. ============================================================================
.. interface.rst
.. Ports, registers and ordering rules of the station
.. ============================================================================

==============================
Cascabel-ACS Station Interface
==============================

The station ``acs_station`` connects four link-layer ports to the switch
crossbar and to an APB4 host. Each port passes through its own partition
``acs_port`` (instances ``u_port0`` to ``u_port3``), which checks every TLP
header against a requester table and removes the TLPs that fail. The top holds
the APB4 slave, the table shadows, the violation counters and the header log.
This document states what is seen at the ports and in the registers of both
levels. The pipeline, the header decode and the checks are given in the
Cascabel-ACS Station Specification.


1 Conventions
=============

All ports are synchronous to ``clk`` except the APB ports and
``log_interrupt``, which are synchronous to ``apb_pclk``. The two clocks are
asynchronous. A stream or table transfer takes place at a rising edge of
``clk`` at which both valid and ready are high.

A quarter-flit (qf) is 16 DW (512 bits) of the TLP byte stream. DW *i* is
carried in bits ``32*i+31 : 32*i``, and bits 31:24 of a DW hold its byte 0
(the Type byte of a header).

The port tables give a budget for each port. It is the part of the clock
period that the logic outside the block may use (input or output delay),
counted from the mean clock arrival at the registers. "Input flop" means that
the pin drives flops directly and "output flop" that a flop drives the pin.
A ready output marked "flop AND reset" is a flop ANDed with the output of the
reset synchronizer, which falls asynchronously with ``rst_n``.


2 Partition Ports
=================

2.1 West Edge
-------------

The west edge carries the ingress stream from the link layer.

==================  ===  ====  =====  ==============  ======  ================================
Port                Dir  Bits  Clock  Register        Budget  Function
==================  ===  ====  =====  ==============  ======  ================================
``ingress_data``    in   512   clk    input flop      420 ps  qf from the link layer
``ingress_valid``   in   1     clk    input flop      420 ps  qf offered
``ingress_ready``   out  1     clk    flop AND reset  420 ps  qf can be taken
==================  ===  ====  =====  ==============  ======  ================================

2.2 East Edge
-------------

The east edge carries the egress stream and the drop notices to the crossbar
side.

==================  ===  ====  =====  ==============  ======  ================================
Port                Dir  Bits  Clock  Register        Budget  Function
==================  ===  ====  =====  ==============  ======  ================================
``egress_data``     out  512   clk    output flop     510 ps  qf after compaction
``egress_valid``    out  1     clk    output flop     510 ps  qf offered
``egress_ready``    in   1     clk    load enable     510 ps  crossbar takes the qf
``drop_valid``      out  6     clk    output flop     460 ps  notice lane valid
``drop_notice``     out  288   clk    output flop     460 ps  six notice lanes of 48 bits
==================  ===  ====  =====  ==============  ======  ================================

``egress_ready`` is the one input that is not captured in a flop of its own.
It drives the load enable of the egress port register and of the skid entry
behind it, so that the next qf can be loaded at the edge of a transfer.

2.3 North Edge
--------------

The north edge carries the clock, the reset, the table, log and event
interfaces to the top, and scan. The table, log, event and ``idle_cycles``
wires are registered at both ends and get the full cycle less the setup
uncertainty, shared between the two levels by the constraints.

==================  ===  ====  ======  ==============  ==========  ====================================
Port                Dir  Bits  Clock   Register        Budget      Function
==================  ===  ====  ======  ==============  ==========  ====================================
``clk``             in   1     clock   none            none        core clock
``rst_n``           in   1     async   synchronizer    none        core reset, active low
``port_id``         in   2     static  none            none        port number, tied at the top
``idle_cycles``     in   8     clk     input flop      flop-flop   root gate idle time, 0 = off
``table_valid``     in   1     clk     input flop      flop-flop   table write request
``table_index``     in   7     clk     input flop      flop-flop   entry index
``table_data``      in   64    clk     input flop      flop-flop   entry contents
``table_ready``     out  1     clk     flop AND reset  flop-flop   write done, one-cycle pulse
``log_valid``       out  1     clk     output flop     flop-flop   record beat valid
``log_data``        out  128   clk     output flop     flop-flop   record beat
``log_last``        out  1     clk     output flop     flop-flop   second beat of a record
``log_ready``       in   1     clk     input flop      flop-flop   credit return, one-cycle pulse
``event_valid``     out  6     clk     output flop     flop-flop   event lane valid
``event_reason``    out  24    clk     output flop     flop-flop   reason code, 4 bits per lane
``event_lost``      out  6     clk     output flop     flop-flop   record of this drop not sent
``scan_enable``     in   1     clk     none            30 %        scan shift enable
``test_mode``       in   1     static  none            30 %        1 during scan test
``scan_in``         in   8     clk     chain head      30 %        scan chain inputs
``scan_out``        out  8     clk     chain tail      30 %        scan chain outputs
==================  ===  ====  ======  ==============  ==========  ====================================

``scan_out`` is tied to 0 in the RTL and is driven by the last flop of each
chain after scan insertion. ``port_id`` and ``test_mode`` are constant in each
mode. ``idle_cycles`` changes only when software writes CTRL.

2.4 Drop Notices
----------------

Every dropped header group gives one drop notice. The dropped groups of one qf
take lanes 0, 1 and upward in order of their position in the qf, so up to six
lanes can be valid together. All notices of a qf are valid in the same single
cycle, which follows the stage advance that moves the qf into the egress
buffer. If ``egress_valid`` was low or ``egress_ready`` high in the cycle
before the notices, this is the first cycle in which ``egress_valid`` is high
with that qf; otherwise the notices come earlier. A notice is never repeated and has no
ready. Orphan prefixes give no notice.

Lane *i* of ``drop_notice`` is ``drop_notice[48*i+47 : 48*i]`` and holds the
following fields.

=======  ============  ======================================================
Bits     Field         Source
=======  ============  ======================================================
15:0     requester ID  DW1[31:16] of the header base, for completions too
29:16    tag           DW1[13:0]
32:30    TC            DW0[23:21]
35:33    Attr          DW0[12:10]
43:36    Type          DW0[31:24]
47:44    reason        reason code of the Station Specification, Section 5.3
=======  ============  ======================================================

For a malformed group with more than four prefixes the fields come from the
4 DW that are taken as its header base. The fields of a lane are undefined while
its valid is 0.

2.5 Events
----------

Events carry the same drops to the top's counters and are timed like the
notices. Lane *i* consists of ``event_valid[i]``, ``event_reason[4*i+3:4*i]``
and ``event_lost[i]``. ``event_lost[i]`` is 1 when the partition did not send
the log record of that drop.

2.6 Log Records
---------------

A partition sends at most one log record per qf. It is the record of the first
dropped group in position order, and it is sent only when the partition holds
the log credit and its record buffer is free. Every other dropped group of the
qf, and the first one when the record cannot be sent, reports
``event_lost`` = 1. A record is 256 bits with the following layout.

=======  ==================  ===============================================
Bits     Field               Filled by
=======  ==================  ===============================================
127:0    header base DW0-3   partition, DW0 in 31:0, zero past a 3-DW base
159:128  OHC-A               partition, 0 if none
191:160  first prefix        partition, first end-to-end prefix, 0 if none
195:192  reason              partition
197:196  port                top, from the partition it came from
198      OHC-A present       partition
199      prefix present      partition
223:200  reserved            0
255:224  timestamp           top, TIMESTAMP in the cycle the log is written
=======  ==================  ===============================================

The header base field holds DW0 to DW3 of a base of 4 to 7 DW, which only
reserved Types have beyond 4 DW.

The record leaves in two beats on consecutive cycles. Beat 0 carries bits
127:0 with ``log_last`` = 0, and beat 1 carries bits 255:128 with
``log_last`` = 1. ``log_valid`` is high for the two beat cycles only. The
first beat comes no earlier than the cycle of the drop's event.

The partition holds one credit after reset and uses it for each record. The
top returns it with a one-cycle pulse on ``log_ready`` once the record has
left its per-port buffer, whether it was written into the log or discarded.
The credit is back in the partition within 16 cycles of the record's second
beat.

2.7 Table Writes
----------------

The top raises ``table_valid`` with ``table_index`` and ``table_data``
stable and holds all three until it sees ``table_ready``. It then lowers
``table_valid`` for at least one cycle before the next request. The partition
takes each request once, on the rising edge of its registered
``table_valid``, and pulses ``table_ready`` for one cycle when all
``HEADER_SLOTS`` replicas hold the new entry. A request raised while the
partition is clearing its replicas is taken once the clear is done.
``table_valid`` also opens a closed root clock gate.

The replicas are written only in a cycle in which the pipeline stages advance
and the table-address stage (TA) holds no read. The partition uses the free
cycles that traffic leaves, and holds the header slots empty for one cycle if
no free cycle comes within 16 cycles of the request. A write therefore
completes only after the egress buffer has room, because the stages do not
advance while it is full.


3 Station Ports
===============

3.1 West and East Edges
-----------------------

The port buses pass through buffers in the top to the partition pins with no
register in the top. The budgets are those of the top level, 40 ps tighter than
the partition's, which covers the buffer and its wire. Every top port is timed
with a ``BUFx2_ASAP7_75t_L`` driver and a 10 fF load. In the following table
*n* is 0 to 3.

=========================  ===  ====  =====  ==============  ======
Port                       Dir  Bits  Clock  Register        Budget
=========================  ===  ====  =====  ==============  ======
``ingress<n>_data``        in   512   clk    in u_port<n>    380 ps
``ingress<n>_valid``       in   1     clk    in u_port<n>    380 ps
``ingress<n>_ready``       out  1     clk    in u_port<n>    380 ps
``egress<n>_data``         out  512   clk    in u_port<n>    470 ps
``egress<n>_valid``        out  1     clk    in u_port<n>    470 ps
``egress<n>_ready``        in   1     clk    in u_port<n>    470 ps
``drop<n>_valid``          out  6     clk    in u_port<n>    420 ps
``drop<n>_notice``         out  288   clk    in u_port<n>    420 ps
=========================  ===  ====  =====  ==============  ======

The ingress ports are on the west edge and the egress and drop ports on the
east edge, each at the height of its partition.

3.2 North Edge
--------------

The north edge carries the clocks, resets, APB4, the interrupt and scan.

=================  ===  ====  ========  ==============  ======  =================================
Port               Dir  Bits  Clock     Register        Budget  Function
=================  ===  ====  ========  ==============  ======  =================================
``clk``            in   1     clock     none            none    core clock, 0.941 ns
``rst_n``          in   1     async     synchronizer    none    core reset, active low
``apb_pclk``       in   1     clock     none            none    APB clock, 10 ns
``apb_presetn``    in   1     async     synchronizer    none    APB reset, active low
``apb_psel``       in   1     apb_pclk  sampled         5 ns    select
``apb_penable``    in   1     apb_pclk  sampled         5 ns    access phase
``apb_pwrite``     in   1     apb_pclk  sampled         5 ns    write
``apb_paddr``      in   16    apb_pclk  sampled         5 ns    byte address
``apb_pwdata``     in   32    apb_pclk  sampled         5 ns    write data
``apb_pstrb``      in   4     apb_pclk  sampled         5 ns    byte strobes
``apb_pprot``      in   3     apb_pclk  none            5 ns    not decoded
``apb_prdata``     out  32    apb_pclk  output flop     5 ns    read data
``apb_pready``     out  1     apb_pclk  flop AND reset  5 ns    transfer done
``apb_pslverr``    out  1     apb_pclk  output flop     5 ns    transfer error
``log_interrupt``  out  1     apb_pclk  output flop     5 ns    log holds records
``scan_enable``    in   1     clk       none            30 %    scan shift enable
``test_mode``      in   1     static    none            30 %    1 during scan test
``scan_in``        in   36    clk       chain head      30 %    scan chain inputs
``scan_out``       out  36    clk       chain tail      30 %    scan chain outputs
=================  ===  ====  ========  ==============  ======  =================================

The APB inputs are sampled by ``apb_pclk`` flops through the address decode,
within the 5 ns budget. In shift mode every port has a budget of 30 % of the
10 ns period.

The scan ports are mapped as follows.

================  ===================================
Bits              Chains
================  ===================================
``[8n+7 : 8n]``   the eight chains of ``u_port<n>``
``[34:32]``       top chains in the ``clk`` domain
``[35]``          top chain in the ``apb_pclk`` domain
================  ===================================


4 Stream Transfers
==================

The link layer may raise ``ingress_valid`` at any time and may lower it
without a transfer. It must not wait for ``ingress_ready`` before raising
``ingress_valid``, because ``ingress_ready`` stays low while the root clock
gate is closed and only ``ingress_valid`` or ``table_valid`` opens it.
``ingress_ready`` does not depend on ``ingress_valid`` in the same cycle.

The ingress stream must meet the following rules:

* TLPs are whole DWs and may continue from one qf into the next.
* DWs between TLPs are NOP (32'h0).
* Local TLP prefixes are removed by the link layer.
* The header span of a TLP (prefixes, header base and OHC) is at most 16 DW.
* The first qf accepted after a core reset starts on a TLP boundary (DW 0 is
  the start of a unit and nothing continues into it).

Every accepted qf leaves as one egress qf, in order, which may be all NOP.
``egress_valid`` never waits for ``egress_ready``. Once ``egress_valid`` is
high, it stays high with ``egress_data`` unchanged until the transfer. The
crossbar may raise ``egress_ready`` before ``egress_valid``, with it, or only
after it has seen ``egress_valid``, and may lower it at any time.

The latency rule of the Station Specification, Section 3.3, applies while
``egress_ready`` is high. Under back-pressure the egress buffer fills, the
stages stop, and ``ingress_ready`` falls once the front is full. No qf,
notice or event is lost or repeated, for any length of stall.


5 Registers
===========

5.1 Access Rules
----------------

The APB4 slave ignores ``apb_pprot``, and ``apb_pstrb`` on a read. The
number of wait states is not fixed, so the master must wait for
``apb_pready``. In C0, C1 and D0 every access completes within 8
``apb_pclk`` cycles once STATUS bit 0 is 1, except one in flight at a reset
and the first core-domain access after an APB reset, which can also wait for
a cut access to complete. ``apb_pslverr`` is valid in the cycle in which ``apb_pready``
is high.

A transfer completes with ``apb_pslverr`` = 1, read data 0 and no effect in
the following cases:

* the address is not mapped or not word-aligned,
* a write has ``apb_pstrb`` other than 4'hF,
* a write is addressed to a read-only register,
* the register is in the core domain and the core domain is in reset or still
  clearing its tables (STATUS bit 0 is 0).

A read of LOG_FREE returns 0. Bits not listed read 0 and ignore writes.
Registers in the core domain are reached through a request and acknowledge
handshake with the data held stable, so their transfers take several
``apb_pclk`` cycles.

5.2 Register Map
----------------

The registers are listed in the following table. Addresses are byte addresses
of 32-bit registers, and *p* is the port, 0 to 3.

==========================  ==============  =======  ======  ============  ==============================
Address                     Name            Access   Domain  Reset         Function
==========================  ==============  =======  ======  ============  ==============================
0x0000                      ID              RO       APB     0x4143_5301   block identifier
0x0004                      INT_ENABLE      RW       APB     0x0000_0000   interrupt enable
0x0008                      STATUS          RO       APB     see 5.3       ready, log, stepping
0x0010                      CTRL            RW       core    0x0000_0120   idle time, log enable
0x0014                      LOG_HEAD        RO       core    0             oldest record index
0x0018                      LOG_COUNT       RO       core    0             records held
0x001C                      LOG_FREE        WO       core    none          frees oldest records
0x0020                      TIMESTAMP       RO       core    0             core cycle counter
0x0100 + 8p                 VIOL_COUNT p    RO, WC   core    0             dropped groups of port p
0x0104 + 8p                 LOST_COUNT p    RO, WC   core    0             lost records of port p
0x1000 + 0x400p + 8i + 4w   TABLE p,i,w     RW       core    0             entry i of port p, word w
0x2000 + 0x20e + 4w         LOG e,w         RO       core    undefined     record at index e, word w
==========================  ==============  =======  ======  ============  ==============================

WC means that a write with any data clears the register. Every other address
is unmapped, including 0x000C, 0x0024 to 0x00FC, 0x0120 to 0x0FFF and 0x4000
to 0xFFFF. APB-domain registers are reset by ``apb_presetn`` and core-domain
registers by ``rst_n``.

5.3 Register Fields
-------------------

The fields of each register are listed in the following table.

=============  ======  =================================================================
Register       Bits    Field
=============  ======  =================================================================
ID             31:0    32'h4143_5301
INT_ENABLE     0       ``log_interrupt`` enable
STATUS         0       core ready: core domain out of reset and the table clear done
STATUS         1       log non-empty (LOG_COUNT not 0)
STATUS         15:8    STEPPING, a constant: 8'hC1 in C1, 8'hD0 in D0, 0 in every earlier one
CTRL           7:0     ``idle_cycles`` of all four partitions, reset 32
CTRL           8       log enable, reset 1
LOG_HEAD       7:0     index of the oldest record
LOG_COUNT      8:0     records held, 0 to 256
LOG_FREE       8:0     N, frees the min(N, LOG_COUNT) oldest records
TIMESTAMP      31:0    core cycles since the release of ``rst_n``, wraps at 2^32
VIOL_COUNT p   31:0    dropped groups of port p, saturates at 2^32-1
LOST_COUNT p   31:0    lost records of port p, saturates at 2^32-1
TABLE p,i,0    31:0    entry bits 31:0
TABLE p,i,1    31:0    entry bits 63:32, bits 31:29 read 0
LOG e,w        31:0    record bits 32w+31 : 32w, w = 0 to 7
=============  ======  =================================================================

STATUS bits 0 and 1 are synchronized into the APB domain, so they follow the
core domain by a few ``apb_pclk`` cycles. ``log_interrupt`` is a registered
``INT_ENABLE[0]`` AND STATUS bit 1. It is a level and falls when the log is
emptied or the enable is cleared.

CTRL bits 7:0 set how many idle cycles a partition waits before its root
clock gate closes, and 0 keeps the root gates open. With CTRL bit 8 at 0 every
record that reaches the top is discarded and counted lost.

VIOL_COUNT p counts the dropped groups of port p, up to six in a cycle.
LOST_COUNT p counts the drops of port p whose record was not sent
(``event_lost`` = 1) and the records of port p that the top discarded, so it
can grow by up to seven in a cycle.

A write to TABLE p,i,0 only loads the low half into the staging register of
port p. A write to TABLE p,i,1 commits ``{apb_pwdata, staged low half}`` as
entry i of port p, with bits 63:61 forced to 0, to the shadow and to the
partition. That transfer completes after the partition's ``table_ready``, so
in A0, B0 and g1125 it waits out egress back-pressure. In revisions C0, C1
and D0 it completes within 8 ``apb_pclk`` cycles whatever ``egress_ready`` does
(Section 6). The staging register holds data only, keeps
its value after a commit, and is cleared by ``rst_n``. Reads of TABLE return
the shadow, never the staging register. The entry layout is given in the
Station Specification, Section 5.1.

STEPPING gives the stepping letter (A to F) and the metal revision as two
hex digits. ID is 32'h4143_5301 in every stepping, since software compares
all of its bits, so STEPPING is the only register that tells the steppings
apart. The following table gives its value in each released layout and the
rule for TABLE word-1 writes that software must follow for that value.

==============================  ==============  ==================================================
Layout                          STATUS[15:8]    TABLE p,i,1 write
==============================  ==============  ==================================================
A0, B0, grade g1125, C0         8'h00           may wait for a held ``egress<p>_ready``
C1                              8'hC1           completes within 8 ``apb_pclk`` cycles (Section 6)
D0                              8'hD0           completes within 8 ``apb_pclk`` cycles (Section 6)
==============================  ==============  ==================================================

A value of 0 does not tell C0 from the steppings before it, so software that
reads 0 must assume that a table write to a port can wait for as long as its
egress is held, and that every later access waits behind it. C0 behaves as
C1 here, but cannot show it. D0 is C1 with lower power at full load, and
every outcome of this document holds for it as for C1.

The log holds up to 256 records, from LOG_HEAD to LOG_HEAD + LOG_COUNT - 1
modulo 256. A read of LOG e,w outside that range returns undefined data.
Software reads the records and then frees them with LOG_FREE.


6 Requests That Meet
====================

The following table gives the outcome wherever two requests can meet on one
address or resource, and states where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Table write and lookup of the same entry, at the partition
     - A header that reaches TA before the replica write sees the old entry,
       and every later header sees the new one. The write uses a cycle in
       which TA holds no read, so there is one cut point in header order.
   * - Table write and lookup, seen from APB
     - Every header accepted after the APB transfer of TABLE p,i,1 completes
       sees the new entry. A header accepted before it completes may see
       either entry, but once one header sees the new entry every later
       header does. A header accepted before the transfer began sees the old
       entry unless it meets back-pressure or is a straddling header held at
       HX while the ingress is idle, which is checked only when the next qf
       arrives. A straddling header counts as accepted with the qf in which
       it starts.
   * - Table write to an idle port
     - ``table_valid`` opens the root clock gate. The write takes the next
       advancing cycle, ``table_ready`` follows and the APB transfer
       completes. No traffic is needed.
   * - Table write during egress back-pressure
     - The write waits until the stages advance. The APB transfer stays
       stretched until the crossbar frees room in the egress buffer.
   * - ``egress_ready`` raised only after ``egress_valid``
     - The partition presents the qf and holds it. Stages advance while the
       egress buffer has room, so an idle port with an empty buffer still
       completes table writes.
   * - Two APB accesses and a core reset
     - APB transfers are sequential. Each core-domain access either completes
       without error before the APB domain sees the core reset, and its
       effect is then cleared by the reset, or completes with PSLVERR and
       has no effect. Which of the two happens near the reset edge is free.
       Every core-domain access that starts while STATUS bit 0 is 0 gets
       PSLVERR. APB-domain registers are not affected.
   * - Core-domain access in flight when ``rst_n`` asserts
     - The bridge aborts the access when the synchronized core-ready
       indicator falls, and the access completes with PSLVERR and read data
       0. If the core domain had already acknowledged it, it completes
       normally. In both cases the core registers hold their reset values
       after the clear.
   * - Core-domain access in flight when ``apb_presetn`` asserts
     - The access completes in the core domain if its request had crossed,
       and its acknowledge is discarded. Whether a write in flight took
       effect is free, so software repeats it after the APB reset. The core
       domain takes the next access only after the cut one has completed
       there, so a table write that waits for its port's egress holds every
       later core-domain access, to any port, until that egress has room.
   * - Log full with records from four ports
     - The top takes one record per cycle from the per-port buffers in
       round-robin order. While the log holds 256 records, each record taken
       is discarded, LOST_COUNT of its port increments and its credit is
       returned. If one place is left, the first port in round-robin order
       fills it.
   * - Six drops in one qf
     - Six notice and six event lanes are valid in one cycle, in position
       order. At most one record is sent, that of lane 0, and the other five
       lanes have ``event_lost`` = 1.
   * - LOG_FREE and a record waiting to be written
     - The free is applied first, and no record is taken from the per-port
       buffers in its cycle. A waiting record is taken in the next cycle, so
       the free never removes it, and it is written if the free made room.
   * - Counter clear and an increment in the same cycle
     - The clear applies first and the increment of that cycle counts after
       it, so the counter holds that increment.
   * - APB read of a log record and a record write
     - A record inside the held range is not written again until it is
       freed, so the read returns it. Reads outside the range are undefined.
   * - TABLE p,i,0 then TABLE p,j,1 with j not i
     - The staging register has no index, so entry j receives the staged low
       half.

In revisions C0, C1 and D0 the outcomes of the following table replace
those of the table above where both name the same requests. Every other row
holds for C0, C1 and D0 as stated. Revision C0 is described in the Station
Specification, Section 16, C1, which changes only STATUS bits 15:8, in
Section 17, and D0, which has C1's function, in Section 18.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests (C0)
     - Outcome
   * - Table write during egress back-pressure
     - The write is made in a cycle in which the port's stages are stalled,
       and the port's stages then hold for two cycles. The APB transfer of
       TABLE p,i,1 completes within 8 ``apb_pclk`` cycles, counted from the
       setup phase to the cycle with ``apb_pready`` high, whatever
       ``egress_ready`` does. The bound holds with the slots full and the
       egress high too.
   * - Core-domain accesses after a table write to a port whose egress is
       held
     - They complete while the egress is still held, each as it would on an
       idle port.
   * - Table write and lookup of the same entry, at the partition
     - There is one cut point in each replica's header order, as in A0. The
       header held at TD during the write sees one whole entry: the new one
       if it has the written index, its own entry otherwise. No header sees
       a mix of two entries.
   * - ``egress_ready`` raised in the cycle of a write made in a stall
     - The stages still hold for the next cycle. No qf, notice or event is
       lost or repeated, and every header is checked against its own entry.
   * - A write placed at TA just before the egress is held, then a second
       write to the same or another index during the hold
     - The first write is made in the stall and is not made again when the
       stages advance. Each request writes the replicas once and gives one
       ``table_ready``. The second write follows the first, so the newest
       data stays, and the shadow and the replicas agree.
   * - Core-domain access in flight when ``apb_presetn`` asserts, with a
       table write cut while its port's egress is held
     - The cut write completes in the core domain within the bound, whatever
       the egress does, and its acknowledge is discarded. Whether it took
       effect is free, and the readback and every later header agree on the
       entry. The next core-domain access after the APB reset waits at most
       for that completion.


7 Resets
========

7.1 Core Reset Alone
--------------------

``rst_n`` resets every partition and the core domain of the top. The outputs
and state are as follows.

* ``ingress_ready`` and ``table_ready`` are low from the edge at which reset
  begins until the table clear is done (128 cycles after the release of the
  synchronizers).
* ``egress_valid`` and ``drop_valid`` are 0 from the assertion of ``rst_n``,
  so they are already 0 at the first clock edge that samples ``rst_n`` low and
  no transfer completes on that edge. ``event_valid`` and ``log_valid`` fall
  within two clock edges of the assertion, and the top, which the same
  ``rst_n`` resets, discards what arrives meanwhile. Data outputs are undefined while their
  valid is 0.
* The replicas and shadows are cleared to all-zero (invalid) entries. Every
  lookup then fails with INVALID_ENTRY until the entry is programmed.
* The log is emptied (LOG_HEAD and LOG_COUNT are 0), the counters and staging
  registers are cleared, and CTRL returns to its reset value.
* Core-domain APB accesses get PSLVERR until STATUS bit 0 is 1.

The APB domain and ``log_interrupt`` keep working, and the interrupt falls
because the log is empty. After the reset the link layer must restart its
stream so that the first qf accepted starts on a TLP boundary. A TLP cut by
the reset is lost on both sides.

7.2 APB Reset Alone
-------------------

``apb_presetn`` resets the APB slave, INT_ENABLE and the APB side of the
bridge. ``apb_pready`` is low during reset, and ``log_interrupt`` is 0
because INT_ENABLE is cleared. The tables, shadows, log, counters and CTRL
keep their contents, and traffic is not disturbed. STATUS bit 0 keeps its
value, so core-domain accesses complete normally after the release. A
core-domain access in flight is handled as given in Section 6. A core-domain
access whose first access cycle meets the fall of ``apb_presetn`` is either
passed to the core domain with its own address and data, and then completes
there as an access in flight, or is not made at all.

7.3 Transfers During Reset
--------------------------

No port accepts a transfer while the logic behind it is in reset. Reset
begins at the first rising clock edge after the reset input falls. Each ready
output falls asynchronously with its reset, so no transfer is taken at that
edge. The Station Integration Notes, Section 1, state how the chip times the
falling edge of ``rst_n``. The APB slave answers a core-domain access with
PSLVERR while the core domain is in reset.

An access in the first cycle after ``apb_presetn`` is released waits for
``apb_pready``. A core-domain access in the first cycle after ``rst_n`` is
released gets PSLVERR until the clear is done.
