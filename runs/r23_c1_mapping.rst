.. ============================================================================
.. r23_c1_mapping.rst
.. C1 spare mapping of the top, before routing
.. ============================================================================

=====================================
r23 C1 Spare Mapping of the Top
=====================================

The C1 change (STATUS bits 15:8 read as STEPPING = 8'hC1) was mapped onto
the routed C0 top before any routing. ``make c1-map`` synthesizes the C1
RTL of the top and runs ``flow/c1/spare_map.py`` on the C0 netlist and DEF
of the top (``build/acs_station/c0``, release 1.2, DEF SHA-256
``63b14730...``). The lines below are taken from the report that it writes,
``build/acs_station/c1_map/c1_mapping.rpt``, at commit 15e2f0b.

1. Change
=========

Bit-parallel simulation of both netlists, with half of the patterns held
in an APB access phase at the first-page register addresses (a random
16-bit address meets STATUS once in 65,536 patterns), found three changed
register inputs and nothing else: no register added, removed or
re-clocked. Each changed input only gains ones, by one common term, the
STATUS read in its access phase::

  Changed endpoints (C0 netlist against the C1 synthesis)
    u_apb.prdata_reg[14]$_DFFE_PP_ D
    u_apb.prdata_reg[15]$_DFFE_PP_ D
    u_apb.prdata_reg[8]$_DFFE_PP_ D

  STATUS read term: AND of net8355, _04937_, _04951_ (22 factorizations found among 2373 nearby nets)

``_04937_`` equals the STATUS address decode (a NOR2 at the end of the
address decode). ``_04951_`` is an AND3 that holds the inverted
``apb_pwrite``, and ``net8355`` a buffered net of the read-data select that
already feeds the AO332 cells of the other bits. The nearest of the 22
factorizations within 25 um of the three registers was taken. No single
existing net and no AND of two gives the term.

2. Spares
=========

The term is made once by an AND2 and ORed into each register input: by an
AO22 (A1 = A2 = the old input, B1 and B2 the term's factors) where one lies
within 12 um of the register, and by NAND(INV(old input), NAND(factors))
for bit 8, since bin 33 holds only two AO22 spares. Every spare used lies
in one 20 um bin, the one at (110, 550) on the north strip beside the APB
slave, tied to ``spare_tie_033``::

  spare_and_052  AND2x2_ASAP7_75t_R   (110.862, 549.990)  A=net8355 B=_04937_ Y=c1_status_select
  spare_mux_051  AO22x1_ASAP7_75t_R   (110.376, 549.720)  A1=_04992_ A2=_04992_ B1=c1_status_select B2=_04951_ Y=c1_prdata_14_next
  spare_mux_043  AO22x1_ASAP7_75t_R   (109.998, 549.990)  A1=_04994_ A2=_04994_ B1=c1_status_select B2=_04951_ Y=c1_prdata_15_next
  spare_nand_054 NAND2xp5_ASAP7_75t_R (110.268, 550.800)  A=c1_status_select B=_04951_ Y=c1_status_read_n
  spare_inv_042  INVx1_ASAP7_75t_R    (109.674, 550.800)  A=_04980_ Y=c1_prdata_8_n
  spare_nand_048 NAND2xp5_ASAP7_75t_R (109.836, 550.260)  A=c1_prdata_8_n B=c1_status_read_n Y=c1_prdata_8_next

The three registers take the new nets ``c1_prdata_{14,15,8}_next`` on D.
The mapped netlist equals the C1 synthesis at every endpoint over 8,192
patterns and 16,384 more. Sign-off's equivalence proves it formally (r24).

3. Nets and Joins
=================

The following table gives, for each existing net that gains or loses a
pin, the layers of its C0 wiring, the pin where the new branch joins it
(the nearest kept pin) and the stub that a lost pin leaves.

==================  ====================  ======================  ============================================
Net                 C0 layers             Branch joins at pin     Stub removed
==================  ====================  ======================  ============================================
``_04937_``         V1 M2 V2 M3 V3 M4     ``_09238_/B``           none
``_04951_``         V1 M2 V2 M3           ``_09228_/Y``           none
``net8355``         V1 M2 V2 M3 V3 M4     ``_09273_/A1``          none
``_04980_``         V1 M2 V2 M3           ``_09257_/Y``           whole wire (5 statements), V1 M2 V2 M3
``_04992_``         V1 M2 V2 M3           ``_09269_/Y``           whole wire (5 statements), V1 M2 V2 M3
``_04994_``         V1 M2 V2 M3           ``_09271_/Y``           whole wire (5 statements), V1 M2 V2 M3
``spare_tie_033``   V1 M2 V2 M3 V3 M4     (loses pins only)       32 of 95 statements, V1 M2 V2 M3
==================  ====================  ======================  ============================================

Every join is at a cell pin, reached by V1 from M2, and every stub lies on
M1 to M3 with V1 and V2, so no join or removal touches V3 or above. The
old register inputs (``_04980_``, ``_04992_``, ``_04994_``) each had two
pins, their driver and the register's D, so their whole wire serves only
the lost pin, and their new wire starts at the driver's pin. The tie net
keeps its cell and its other loads. The six new nets are routed on M2 and
M3. Thirteen nets are routed in all (7 existing, 6 new).

4. Spares Left
==============

The mapping leaves, by kind, 22 AND2, 45 inverters, 21 AO22, 44 NAND2 and
23 NOR2 spares at the top, and all 23 spare flops. Bin 33 keeps spare
AND2 ``spare_and_044``, inverters ``spare_inv_045``, ``_050`` and
``_053``, ``spare_nand_046``, ``spare_nor_049`` and the flops
``spare_flop_047`` and ``_055``.
