.. ============================================================================
.. r12_coverage.rst
.. Line and branch coverage of the testbench
.. ============================================================================

=====================================
r12 Testbench Coverage at Both Levels
=====================================

Both levels were run with ``signoff run --only
lock,design,bench,mutants,coverage`` on the RTL of commit 3ef80e5, before and
after the testbench was extended (commit 32fcd8c). All runs count together,
and the instances of a module count as one. The bar is 90 % of lines and of
branches. The following table compares the runs.

===========  ==============  ================  ==============  ===============
Level        Lines, before   Branches, before  Lines, after    Branches, after
===========  ==============  ================  ==============  ===============
acs_port     895 of 895      302 of 302        895 of 895      302 of 302
acs_station  1196 of 1206    432 of 438        1200 of 1204    434 of 437
===========  ==============  ================  ==============  ===============

At the top no write ever cleared a LOST_COUNT, and no APB reset cut a core
access that was still running. ``log_overflow`` now clears every counter once
while drops arrive, and each counter must end between the drops seen after its
write completed and those seen from its start. ``apb_reset`` cuts a table write
that a full egress buffer holds, and the read behind it must return the new
entry. ``drop_reasons`` adds the register decode errors. With a fault put into
a copy of the RTL outside the repository, each new check fails:

::

  LOST_COUNT 0 reads 814 after a clear in traffic, expected 368 to 441
  read behind a cut table write: done 1 PSLVERR 0 data 00000000, expected 13c6c0f0

The default item of the table sequencer's state case is excluded, because the
state register takes only its five named codes. Counter saturation is not
reached, since it needs over 700 million cycles. The APB slave's wait for an
acknowledge that a reset cut short is also not reached, since it needs an APB
reset pulse between two clock edges while the master holds a core access open.

The mutant scores are unchanged at 27 of 30 and 16 of 20 for the partition and
27 of 30 and 20 of 20 for the top. The eleven runs take 8.7 s at the partition
and 10.7 s at the top in wall time, against the bench limit of 12 s. Coverage
is part of ``make ci`` from commit 71342fe on.
