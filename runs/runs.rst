.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

====
Runs
====

The following table lists every run that decided something. Timing is at SS
0.63 V 100 C with 5 % derates and 28 ps of setup uncertainty, before the clock
tree unless the stage says otherwise. Hold, overflow and DRC are not measured
before routing, which only r09 has reached.

=====  =======  ===========  ===============  ========  ========  ====  ========  ====  ===========
Run    Commit   Level        Stage reached    WNS (ps)  TNS (ps)  Hold  Overflow  DRC   Area (um2)
=====  =======  ===========  ===============  ========  ========  ====  ========  ====  ===========
r01    bf29fdf  acs_port     synthesis        n/a       n/a       n/a   n/a       n/a   7,809
r01    bf29fdf  acs_station  synthesis        n/a       n/a       n/a   n/a       n/a   975
r02    737458f  acs_port     placement        0.0       0.0       n/a   n/a       n/a   25,210 core
r03    737458f  acs_station  placement        -295.6    -1,281    n/a   n/a       n/a   154,896 core
r04    737458f  both         testbench        n/a       n/a       n/a   n/a       n/a   n/a
r05    e697e74  acs_port     mutants          n/a       n/a       n/a   n/a       n/a   n/a
r06    3b21f0b  both         mutants          n/a       n/a       n/a   n/a       n/a   n/a
r07    a43591f  acs_port     testbench        n/a       n/a       n/a   n/a       n/a   n/a
r08    6c765bb  acs_station  placement        -118.6    -475.3    n/a   n/a       n/a   154,654 core
r08    6c765bb  acs_station  global route     -267.4    -5,025    n/a   n/m       n/a   154,654 core
r08    78612ce  acs_station  placement        -109.9    -816.3    n/a   n/a       n/a   154,654 core
r08    78612ce  acs_station  global route     -18.8     -20.2     n/a   n/m       n/a   154,654 core
r09    78612ce  acs_port     detailed route   -6.0      -6.0      n/m   n/m       0     25,166 core
r10    71342fe  acs_port     GDS, sign-off    met       0         -5.0  0         0     25,166 core
r11    7d83b07  acs_station  GDS              -23.6     -23.6     met   0         0     154,654 core
r12    32fcd8c  both         coverage         n/a       n/a       n/a   n/a       n/a   n/a
r13    7d83b07  both         own checks       n/a       n/a       n/a   n/a       n/a   11,678 placed
r14    fe48edc  acs_port     GDS, sign-off    +0.7      0         -4.6  0         0     25,166 core
r14    fe48edc  acs_station  GDS, sign-off    +7.6      0         +9.5  0         0     154,654 core
r14    337d6c1  acs_port     GDS, sign-off    +15.4     0         +4.7  0         0     25,166 core
r14    337d6c1  acs_station  GDS, sign-off    +36.6     0         +7.6  0         0     154,654 core
r15    74a5ccb  both         testbench        n/a       n/a       n/a   n/a       n/a   n/a
r16    8d842c5  acs_port     GDS, sign-off    +24.7     0         +5.6  0         0     25,389 core
r16    8d842c5  acs_station  GDS, sign-off    +22.2     0         +2.5  0         0     155,705 core
r17    102095e  acs_port     B0, sign-off     +9.0      0         +5.1  0         0     25,389 core
r17    102095e  acs_station  B0, sign-off     +18.2     0         +1.5  0         0     155,705 core
r18    e825d3a  acs_port     release 1.0, A0  +24.7     0         +5.6  0         0     25,389 core
r18    e825d3a  acs_station  release 1.0, A0  +22.2     0         +2.5  0         0     155,705 core
r18    e825d3a  acs_port     release 1.0, B0  +9.0      0         +5.1  0         0     25,389 core
r18    e825d3a  acs_station  release 1.0, B0  +18.2     0         +1.5  0         0     155,705 core
r19    c4b37e1  acs_port     g1125 build 1    -0.6      n/m       +1.2  0         0     25,389 core
r19    4740d69  acs_port     g1125, sign-off  +19.2     0         +0.7  0         0     25,389 core
r19    4740d69  acs_station  g1125, sign-off  +28.1     0         +0.1  0         0     155,705 core
r20    1bda822  acs_port     release 1.1      +19.2     0         +0.7  0         0     25,389 core
r20    1bda822  acs_station  release 1.1      +28.1     0         +0.1  0         0     155,705 core
r21    d3f72a2  acs_port     C0, sign-off     +5.5      0         +5.2  0         0     25,389 core
r21    d3f72a2  acs_station  C0, sign-off     +18.9     0         +1.5  0         0     155,705 core
r22    3633e95  acs_port     release 1.2, C0  +5.5      0         +5.2  0         0     25,389 core
r22    3633e95  acs_station  release 1.2, C0  +18.9     0         +1.5  0         0     155,705 core
r23    15e2f0b  acs_station  C1 mapping       n/a       n/a       n/a   n/a       n/a   155,705 core
r24    307fe14  acs_station  C1, sign-off     +18.9     0         +1.5  0         0     155,705 core
r25    62e9728  acs_port     release 1.3, C0  +5.5      0         +5.2  0         0     25,389 core
r25    62e9728  acs_station  release 1.3, C1  +18.9     0         +1.5  0         0     155,705 core
r26    b966836  acs_port     C0 power         n/a       n/a       n/a   n/a       n/a   25,389 core
r26    b966836  acs_station  C1 power         n/a       n/a       n/a   n/a       n/a   155,705 core
r27    40e45fd  acs_port     D0, sign-off     +21.8     0         +2.7  0         0     25,389 core
r27    40e45fd  acs_station  D0, sign-off     +56.0     0         +3.6  0         0     155,705 core
r28    f32c365  acs_port     A0, sign-off     +1.7      0         n/m   0         0     25,389 core
r28    f32c365  acs_station  A0, sign-off     +17.8     0         +2.9  0         0     155,705 core
r29    44dcc8b  acs_port     A0, sign-off     +11.1     0         +5.7  0         0     25,389 core
r29    44dcc8b  acs_station  A0, sign-off     +83.8     0         +2.2  0         0     155,705 core
r29    44dcc8b  acs_port     B0, sign-off     +7.8      0         +5.5  0         0     25,389 core
r29    44dcc8b  acs_station  B0, sign-off     +76.8     0         +0.2  0         0     155,705 core
r29    44dcc8b  acs_port     g1125, sign-off  +10.7     0         +5.5  0         0     25,389 core
r29    44dcc8b  acs_station  g1125, sign-off  +1.0      0         +3.4  0         0     155,705 core
r29    44dcc8b  acs_port     C0, sign-off     +3.5      0         +5.8  0         0     25,389 core
r29    44dcc8b  acs_station  C0, sign-off     +13.0     0         +0.2  0         0     155,705 core
r29    44dcc8b  acs_port     D0, sign-off     +0.6      0         +3.7  0         0     25,389 core
r29    44dcc8b  acs_station  D0, sign-off     +40.6     0         +3.5  0         0     155,705 core
r30    773814e  acs_port     A0, sign-off     +1.8      0         +5.0  0         0     25,389 core
r30    773814e  acs_station  A0, sign-off     +32.5     0         +2.7  0         0     155,705 core
r30    773814e  acs_port     B0, sign-off     +0.1      0         +5.2  0         0     25,389 core
r30    88c9eda  acs_station  B0, sign-off     +7.9      0         +0.2  0         0     155,705 core
r30    773814e  acs_port     g1125, sign-off  +16.3     0         +2.8  0         0     25,389 core
r30    ca1c04e  acs_station  g1125, sign-off  +43.1     0         +3.7  0         0     155,705 core
r30    773814e  acs_port     C0, sign-off     -12.9     n/m       +3.3  0         0     25,389 core
r30    88c9eda  acs_station  C0, sign-off     -14.4     n/m       +0.2  0         0     155,705 core
r30    88c9eda  acs_station  C1, sign-off     -14.3     n/m       +0.2  0         0     155,705 core
r30    773814e  acs_port     D0, sign-off     +10.4     0         +1.8  0         0     25,389 core
r30    773814e  acs_station  D0, sign-off     +24.0     0         +3.8  0         0     155,705 core
r31    0fd78bf  acs_port     D0, sign-off     +9.7      0         +0.5  0         0     25,389 core
r31    0fd78bf  acs_station  D0, sign-off     +27.4     0         +0.6  0         0     155,705 core
r32    a48d444  acs_port     C0, sign-off     +1.1      0         +2.8  0         0     25,389 core
r32    a48d444  acs_station  C0, sign-off     +2.4      0         +1.8  0         0     155,705 core
r32    a48d444  acs_station  C1, sign-off     +2.4      0         +1.8  0         0     155,705 core
r33    2058929  acs_port     C0, sign-off     +2.1      0         +2.3  0         0     25,389 core
r33    2058929  acs_station  C0, sign-off     +3.5      0         +1.8  0         0     155,705 core
r33    2058929  acs_station  C1, sign-off     +3.3      0         +1.8  0         0     155,705 core
r34    eb6bc4d  acs_port     g1125, sign-off  +6.5      0         +5.9  0         0     25,389 core
r34    e30e045  acs_station  g1125, sign-off  +7.6      0         +3.6  0         0     155,705 core
=====  =======  ===========  ===============  ========  ========  ====  ========  ====  ===========

The r03 figure is the scan group, which the layout constraints time at the
core period. In the func mode as sign-off reads it, r03 gives -143.7 ps on the
scan chain outputs, and the functional clock group has +17.5 ps. The r08 rows
are func-mode figures as sign-off reads them.
n/m marks a figure that the stage could have given but did not measure.
From r10 on, hold is at FF as sign-off reads it (r10, r14) or as the flow's
extracted timing reads it (r11), and the setup of r10 and r14 is sign-off's
verdict in both modes. The figures of the last whole sign-off run of each
level are kept in ``runs/signoff.csv``, which ``signoff run --record``
writes and the sign-off command's record check compares later runs with. The RTL is frozen at commit 78612ce (r13).
Area is the standard-cell area after synthesis (r01) or the core area at
placement (r02, r03).
