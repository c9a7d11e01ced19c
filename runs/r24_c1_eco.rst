.. ============================================================================
.. r24_c1_eco.rst
.. C1 metal-only change of the routed C0 top
.. ============================================================================

===============================
r24 C1 Metal-Only Change
===============================

The mapping of r23 was routed and merged into the C0 top by ``make
c1-station`` (``flow/c1/``), and the top was signed off at C1 in the
development build at commits 307fe14 (layout) and 2d3bd35 (final
``eco/c1.patch``, whose RTL change the layout already held). The routing
copy takes about 20 s and the merged top's reports about a minute, with
4 threads. The sign-off run took 29 minutes with ``-j 8``.

1 Routing
=========

The router cannot add a branch to a routed net. Run in the full top, it
would route each changed net again in full and move neighbouring wires. The
branches and new nets were therefore routed in a copy of the top (2,437 nets
within 20 um of the change held as special wiring, 12 nets to route) on M2
and M3. The first two attempts found no access to the planned join pin of
``net8355`` (``_09273_/A1``, then ``_09273_/B1``), which the held wiring of
its neighbours encloses, and the third took the next nearest pin,
``_09271_/A2``. The routing copy then had 0 violations after three
optimization passes.

The first merged top failed two sign-off checks, which the merge step now
prevents::

  FAIL  parasitics   fail SS: 1 of 25079 loaded nets have no or partial parasitics (unrouted or open?): net8355
  FAIL  routing      fail rules/Cut_Short/V1: 2 ... _04937_ at 116.397 559.593 um, net8355 at 115.533 549.603 um

Both branches had left their join pin by C0's own access, so they repeated
C0's V1 cut at the same point (a cut short to the rule deck), and the
branch of ``net8355`` landed inside a C0 segment, which the extractor does
not join. The merge now writes a C0 segment that a branch node falls inside
as two pieces of the same shape, drops a branch statement that repeats a C0
one, and adds an M1 strap inside the pin's own shape where a branch reaches
the join pin by another access point (``_04951_``, three M1 pieces inside
``_09228_/Y``). The merged top's router check on the window then read 0
violations, and both checks passed.

2 Changes
=========

The merge report gives, for each changed net, what was kept, removed and
added::

  _04937_: 21 C0 statements kept, 0 stub statements removed, 32 branch statements added, 1 repeated statements dropped
  _04951_: 14 C0 statements kept, 0 stub statements removed, 42 branch statements added, 3 of them an M1 strap along the join pin
  _04980_: 0 C0 statements kept, 5 stub statements removed, 19 branch statements added
  _04992_: 0 C0 statements kept, 5 stub statements removed, 17 branch statements added
  _04994_: 0 C0 statements kept, 5 stub statements removed, 23 branch statements added
  net8355: 83 C0 statements kept, 0 stub statements removed, 18 branch statements added, 2 repeated statements dropped, 1 C0 segments written in two pieces at a junction
  spare_tie_033_low: 63 C0 statements kept, 32 stub statements removed, 0 branch statements added

The GDS layers whose shapes differ from C0's (``flow/c1/gds_layers.py``,
every cell and layer of both files compared) are the masks that C1 needs::

  layer      name                removed      added      cells
  19/0       M1 drawing                0          1          1
  20/0       M2 drawing                9         52          1
  30/0       M3 drawing                4         43          1
  via        V1 drawing (VIA_VIA12)         12         19 acs_station
  via        V2 drawing (VIA_VIA23)          9         89 acs_station

  layers that differ: M1 drawing, M2 drawing, M3 drawing, V1 drawing, V2 drawing

No cell placement differs, and V3, M4 to M7 and V4 to V6 are unchanged.
``doc/images/acs_station_c1.png`` (``make pictures-c1``) shows the window of
the change on the top's north strip, with the six used spares in red, the
three read-data registers in orange and the new M2 and M3 wires in green and
white.
Sign-off's frozen check agrees, and counts the rerouted nets as the mapping
does::

  ports=0 changes; base_layers=0 changes; clock_tree=0 changes; pins=0 changes; pin_order=0 changes; outline=0 changes
  layer/V3 ... layer/M7: 0 changes each
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 13

3 Timing
========

The read-data register is on ``apb_pclk`` (10 ns), so every path through
the changed nets has setup slack of 683 ps or more at SS. Hold at FF through
the changed nets is +60.0 ps or more, and the spares' worst transition is
68.9 ps (``spare_nand_048/Y``, rising, at SS), against 110 ps. No repair was
needed. The following table gives the worst path through each new net, from
``build/acs_station/c1/reports/changed_paths.rpt``.

======================  ==============  =============  ==================================
Net                     Setup, SS (ps)  Hold, FF (ps)  Endpoint
======================  ==============  =============  ==================================
``c1_status_select``    +3910.1         +71.0          ``prdata_reg[8]``, ``[14]``
``c1_status_read_n``    +3910.1         +67.0          ``prdata_reg[8]``
``c1_prdata_8_n``       +683.5          +71.5          ``prdata_reg[8]``
``c1_prdata_8_next``    +683.5          +67.0          ``prdata_reg[8]``
``c1_prdata_14_next``   +687.8          +60.0          ``prdata_reg[14]``
``c1_prdata_15_next``   +703.2          +62.1          ``prdata_reg[15]``
======================  ==============  =============  ==================================

4 Sign-Off
==========

``signoff run signoff/acs_station_c1.toml --record`` gave SIGNOFF PASS with
31 checks passed, and the partition's C0 run served the levels check::

  PASS  equiv        registers=2236 of 2236 registers' next states proved equal to the synthesised netlist
  PASS  rtl          registers=2236 of 2236 registers' next states proved equal to the RTL
  PASS  frozen       14 of 14 items passed
  PASS  levels       acs_port=build/signoff/acs_port_c0/report.json says PASS
  PASS  faults       second_table_ready=caught by bench:run/test=table_writes,window_move: %Error:
                     table_sequencer.sv:168: Assertion failed ... table_ready from port 1 with no request outstanding
  PASS  goals        cells_added=0 (at most 0); cells_removed=0; cells_resized=0; cells_moved=0
  PASS  ir           drop/VDD=1.2237 % (at most 1.5); drop/VSS=1.16 % (at most 1.5)
  SIGNOFF PASS acs_station_c1: 31 passed; not applicable: antenna, rebuilt, record

Setup (+18.9 ps), hold (+1.5 ps), power (164.5 mW) and IR drop equal C0's,
and the wire length is 86 um longer (390,951 um). The planted fault is
caught first by the back-to-back writes to port 1, which also release an
egress over a cancelled TA write. The new step on port 2 catches it alone
too, as a build with the fault and a raised error limit showed. Mutants
(27 of 30 caught, the same draw and survivors as C0, none in the changed
lines) and coverage (99.51 % of lines, 99.12 % of branches) are unchanged.
Each of the 30 constant bits of the new STATUS term, inverted by hand in a
private build, fails the ``drop_reasons`` run.

5 Own Checks
============

``make own-checks-c1`` passed with the C0 partition and the C1 top: 44 of 44
scan chains intact, reset-x clean, flat setup +2.4 ps at SS and hold +2.0 ps
at FF, skew 25.8 ps in a partition and 71.8 ps across the hierarchy at SS,
hold buffers 4.28 % and 3.67 %, SLVT 7.1 % and 6.4 %, utilization 46.8 %,
channels 11.676 um, idle power 1.01 % and 2.17 %. The flat setup figure is
7 ps below C0's +9.4 ps on the same path, to ``scan_out[3]``. The C1 stage
reads the merged DEF into a new database, and its extraction gives the
path's nets the same capacitance as C0's but about 13 % more resistance
(``net5063``: 988 ohm against 874), so the flow's own SPEF is the more
pessimistic of the two. Sign-off's extraction of both tops gives the same
slacks.

``make write-bound-margin`` kept every worst-case write within 8 APB cycles
up to a core period of 1.111 ns, against the 1.000 ns that Section 16.2's
derivation gives (1.112 ns takes 9). ``make stepping-check`` read ID
32'h4143_5301 from the released RTL, C0 and C1, and STATUS[15:8] of 8'h00,
8'h00 and 8'hC1.

6 Spares Left
=============

The top keeps 178 of its 184 spares for later changes: 22 AND2, 45
inverters, 21 AO22, 44 NAND2, 23 NOR2 and 23 scan flops. Bin 33, beside the
APB slave, keeps one AND2, three inverters, one NAND2, one NOR2 and two
flops.

7 Finding in the Bench's Latency Rule
=====================================

The write-bound search, which runs odd periods exactly at 1 fs, printed
``MISMATCH cycle 11893: port 3 qf 7595 latency 14 cycles`` for C0's and
C1's sources at exactly 0.941 ns with seed 1, in the ``table_writes`` step
of entries in use under random egress stalls. It does not show at the
bench's own 1 ps resolution, at which 0.941 ns runs as 0.942 ns, nor at
0.939 or 0.943 ns, with seeds 2 to 4, or with the released RTL. Probes in
a private copy showed the cause. ``egress3_ready`` was low up to the cycle
before the qf's first cycle, so the skid entry was still full in that
cycle, and a table request pending then started a side write, whose two
cycles of hold followed with ``egress_ready`` high (Section 16.1). The qf
thus met back-pressure, and the design did what Section 16.1 states. The
bench counts a qf as free of back-pressure when ``egress_ready`` is high
from its first cycle on, so it misses the one-cycle lag of the skid entry
and the side write's hold, which can stall the stages up to three cycles
after the last low cycle. Section 16.1's sentence that the latency rule is
untouched holds only with that reading of back-pressure. The released C0
bench and the C1 bench keep the rule as it is, and the item is listed as
open.

8 Not Checked
=============

The router's rule check of the merged wiring ran on the 46 um window of the
change. Sign-off's DRC ran on 320 of the top's 1,596 windows, as in every
top run, and its routing check covered every net.
