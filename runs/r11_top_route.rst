.. ============================================================================
.. r11_top_route.rst
.. Top clock tree, detailed route and GDS
.. ============================================================================

======================================
r11 acs_station Clock Tree and Routing
======================================

The top was taken through its clock tree, routing, the repair on extracted
wires and the hand-off stage to GDS (``make final-station``, 4 threads) on
the partition views of r10's flow at commit 7d83b07. The partition's routed
Liberty carries its insertion delay, so the trunk reaches the four partition
clock pins about 300 ps before the top's registers.

The first clock tree hung each SRAM's clock pin on the leaf net of its
nearest register. The tall log SRAMs then saw 189 ps of wire delay at FF, hold
repair strung 16 buffers on each data input, and the timestamp counter lost
300 ps of setup. Each SRAM now has a clock buffer of its own beside its pin,
fed from the net above that leaf. The flow also stopped repairing hold from
``scan_enable`` and ``test_mode``, which every sign-off mode holds constant.

The first detailed route left 544 violations. 374 were end-of-line spacing on
M4 between the west die pins and the via stacks of an M5 strap pair 0.3 um
from the die edge, 144 were M6 spacing between the top's M6 straps and the
wires into the partitions' M6 pins, and the rest were north pins on M5 placed
over the M5 straps. The first strap pair now starts at 1.92 um, the top's M6
straps stop 1.08 um short of each partition, and the north pins keep clear of
the straps. The next route left 10 violations and the last none.

===============================  ==========  ==========  ==========
Figure                           Route 1     Route 2     Route 3
===============================  ==========  ==========  ==========
Router violations                544         10          0
Func setup WNS, flow             n/m         n/m         -23.6 ps
Hold buffers                     n/m         n/m         4,482
===============================  ==========  ==========  ==========

The func-mode miss is ``u_port0``'s scan outputs against 30 % of the period,
since ``u_port0`` lies farthest from the north pins. A retiming flop in the
strip on each partition chain would remove it. The hold-buffer share misses
its target (r13). The top's whole sign-off run was started and stopped
before its verdict. Its structure check failed on the unread ``apb_pprot``,
which the interface leaves undecoded and which is now listed under
``[[allow]]``.
