.. ============================================================================
.. r10_partition_signoff.rst
.. Partition routed to GDS and its first whole sign-off run
.. ============================================================================

===============================================
r10 acs_port to GDS and the First Sign-Off Run
===============================================

The partition was taken from placement through the clock tree, routing, a
repair on extracted wires and the hand-off stage to GDS (``make final``,
4 threads), on the RTL of commit 78612ce and the flow of commit 71342fe with
the last repair's hold margin at 2 ps. The whole sign-off run
(``signoff run signoff/acs_port.toml``) then read that layout.

Hold was repaired at FF for the first time. Chains stitched by location alone
fed most scan inputs from a flop on another gated branch, about 20 ps apart at
FF, and hold repair added 12,064 buffers (930 um2, 8.6 % of the cell area). The
chains now visit one clock branch after another within each column, and the
count fell to 4,749 (380 um2, 3.75 %). The flow's timer also kept its wire
estimates after ``extract_parasitics``, so the route stage now writes the SPEF
and reads it back, and the repair stage on extracted wires starts from it.

===============================  =============  =============
Figure                           Chains by x    By branch
===============================  =============  =============
Hold buffers after repair        12,064         4,749
Hold-buffer area                 930 um2        380 um2
Router violations                0              0
Func setup, flow, extracted      -10.1 ps       -10.7 ps
===============================  =============  =============

The sign-off run passed 24 checks, among them drc, lvs, routing, ir, power,
equiv, rtl, gatesim, mutants and coverage, and failed two:

::

  FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  FAIL  slack        fail hold/func/FF: -0.00496 ns (at least 0), table_data[30] to u_table_port.data_q[30]$_DFF_P_/D; 16 of 27949 endpoints miss

``test_mode`` has no load in the partition, since the clock gates take their
test enable from ``scan_enable``, and it is now listed under ``[[allow]]``.
The hold misses are the north inputs into the table-port and idle-limit
registers. They sit on the free clock branch, which arrives 34 ps after the
mean at FF and 14 ps before it at SS, so hold wants delay at FF that setup
cannot give at SS. The repair on extracted wires stopped at -1.5 ps, and
sign-off reads -5.0 ps. Raising that repair's margin to 8 ps changed nothing,
because setup binds. The miss stands in ``signoff/pending``. Setup passed in
both modes at SS and FF.

The run was stopped after 70 minutes in the audit of the constraints
(``timing/*/SS/audit.tcl``), so the checks clocks, sdc, constrained,
exceptions, levels and goals have no verdict. A second whole run on the GDS
of the 8 ps margin was started beside the top's run and stopped before its
verdict.
