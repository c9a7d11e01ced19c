==========
ECO Inputs
==========

1. B0
=====

The B0 stepping changes only the hold uncertainty (10 ps) and the maximum
data transition (110 ps). It is a timing ECO on the routed A0 databases of
both levels, so B0 needs no RTL patch and no testbench patch, and this
folder holds none.

2. Functional Patches
=====================

The RTL in ``rtl/`` is frozen and is never edited for a stepping. A later
functional ECO would add its patch here, one file for each stepping, in the
format of ``patch -p1``. Make would then copy the RTL into the build folder,
as synthesis already does for the partition (``$(BUILD)/acs_port/synth/rtl``),
apply the patch to that copy alone, and synthesize and prove the patched
copy. The changed registers' fan-in cones would then be copied into the
routed database, since no tool computes a functional patch of a layout.
