.. ----------------------------------------------------------------------------
.. README.rst : table of flow runs
.. ----------------------------------------------------------------------------

=====================
Madurai-TOHP Runs
=====================

1. Run table
============

Each row is one run of the flow on the whole chip, at four to twelve threads, with the
commit whose scripts and RTL it ran. Slack is slow-corner setup at placement
with placement parasitics and ideal clocks (``cts-01``: after the tree, with
its hold slack), so routing overflow and DRC are not judged yet. The record of each run that decided something is the
``.rst`` file of its name.

.. table::

   ========== ======== ========== ============= =========== ======== ========== ===== ============= ===========
   Run        Commit   Stage      core_clk WNS  TNS         Hold     Overflow   DRC   Std. cells    Cell area
   ========== ======== ========== ============= =========== ======== ========== ===== ============= ===========
   place-01   0e2482d  placement  -0.557 ns     -19.82 ns   not run  0 (1)      n/a   28,600        634,628 um2
   place-02   c3cb5cd  placement  -1.440 ns     -73.61 ns   not run  not run    n/a   28,612        633,539 um2
   place-03   a07e516  placement  +0.536 ns     0           not run  not run    n/a   29,188        678,205 um2
   cts-01     a07e516  clock tree +0.021 ns     0           -4.752   not run    n/a   32,336        not read
   place-04   af2a2bd  placement  +0.558 ns     0           not run  not run    n/a   29,630        681,431 um2
   cts-02     c7bc23c  clock tree +0.076 ns     0           -1.331   not run    n/a   not read      not read
   route-01   80d3676  routing    +0.056 ns (2) 0           +0.039   0          0 (3) 35,424        802,166 um2
   route-02   24deeb1  sign-off   -1.475 ns     -112.2 ns   -0.336   0          (4)   35,447        802,291 um2
   standby-01 1d1a418  placement  +1.012 ns     0           not run  not run    n/a   not read      not read
   route-03   6783965  sign-off   -2.260 ns     -198.9 ns   -1.596   0          2 (5) 35,863        808,373 um2
   eco-01     a3f2f59  ECO        -1.475 ns (6) -110.9 ns   -0.002   n/a        n/a   35,447        802,291 um2
   route-04   48e9b8e  stopped    not read      not read    not read 0          1 (7) not read      not read
   corr-01    1a8893d  correlate  -2.046 ns (8) not read    n/a      n/a        n/a   35,863        808,373 um2
   route-05   153c843  stopped    -0.662 ns (9) -42.5 ns    +0.021   0          (10)  not read      not read
   place-05   153c843  global rt. -2.008 ns (9) -121.9 ns   +0.029   0          n/a   not read      not read
   route-06   e52c7b3  sign-off   +0.597 (11)   0           +0.004   0          0     37,435        818,316 um2
   route-07   ec9fdd1  stopped    -0.491 (12)   -22.47 ns   +0.003   0          n/a   38,324        861,904 um2
   place-06   81b8588  global rt. -1.520 (13)   -45.68 ns   +0.140   0          n/a   not read      not read
   route-08   5b1b3e0  sign-off   +0.753 (14)   0           +0.051   0          0     37,889        831,643 um2
   route-09   410626a  sign-off   +0.752 (15)   0           +0.001   0          0     37,858        831,313 um2
   corr-02    1649147  correlate  -0.517 (16)   not read    n/a      n/a        n/a   37,858        831,313 um2
   eco-02     7ac03f2  ECO trial  n/a           n/a         n/a      n/a        0     0 added       n/a
   eco-03     77b0ef4  sign-off   +0.752 (17)   0           +0.026   n/a        3     37,858        831,313 um2
   eco-04     bd447df  sign-off   +0.752        0           +0.026   n/a        0     37,858        831,313 um2
   eco-05     94a44ba  sign-off   +0.752 (18)   0           +0.026   n/a        0     37,858        831,313 um2
   eco-06     16da874  sign-off   +0.752 (19)   0           +0.026   n/a        0     37,858        831,313 um2
   eco-07     718741c  sign-off   +0.752 (20)   0           +0.026   n/a        0     37,858        831,313 um2
   eco-08     4d7e325  sign-off   +0.752 (21)   0           +0.026   n/a        0     37,858        831,313 um2
   eco-09     1ae325a  sign-off   +0.752 (22)   0           +0.026   n/a        0     37,858        831,313 um2
   fold-01    e0b8b6b  CI         n/a           n/a         n/a      n/a        n/a   n/a           n/a
   spare-01   e0b8b6b  placement  not read      not read    not run  not run    n/a   not read      729,158 um2
   base-01    410626a  measures   +0.752        0           +0.001   n/a        n/a   37,858        831,313 um2
   rel-01     125e4b7  sign-off   +0.752 (24)   0           +0.026   n/a        0     37,858        831,313 um2
   place-07   11170a5  global rt. -0.580 (23)   -19.88 ns   +0.013   0          n/a   not read      824,589 um2
   tree-01    2711b78  clock tree +0.036 (25)   not read    n/a      n/a        n/a   not read      772,011 um2
   route-10   2711b78  sign-off   +0.487        0           -0.033   0          0     not read      792,457 um2
   route-11   5033e18  routed     +0.492 (26)   0           +0.022   0          0     not read      793,170 um2
   route-12   5e8994a  sign-off   +0.620 (27)   0           +0.025   0          0     not read      801,636 um2
   route-13   3d149a8  stopped    +0.463 (28)   0           +0.049   0          0     37,786        796,110 um2
   route-14   5f702d7  sign-off   +0.596 (29)   0           +0.029   0          0     37,936        799,301 um2
   route-15   de99c24  sign-off   +0.596 (30)   0           +0.029   0          0     37,936        799,301 um2
   lat-01     56c00e4  global rt. -0.056 (31)   not read    n/a      0          n/a   not read      not read
   route-16   56c00e4  sign-off   +0.930 (32)   0           +0.025   0          0     not read      800,250 um2
   route-17   e1357b4  sign-off   +0.135 (33)   0           +0.051   54 / 0     0     not read      821,711 um2
   route-18   62fb9ec  sign-off   +0.525 (34)   0           +0.039   0          0     not read      818,465 um2
   route-19   506582e  sign-off   +0.802 (35)   0           +0.070   0          0     38,217        815,963 um2
   route-20   0dc41b3  sign-off   +0.566 (36)   0           +0.043   0          0     38,466        818,639 um2
   route-21   9c97dce  sign-off   +0.590 (37)   0           +0.040   0          0     38,657        819,456 um2
   route-22   51abbcc  sign-off   +0.756 (38)   0           +0.070   0          0     38,704        819,067 um2
   route-23   9303cba  sign-off   +0.781 (39)   0           +0.070   0          0     38,693        819,142 um2
   route-24   d7cebb3  sign-off   +0.758 (40)   0           +0.070   0          0     38,726        819,236 um2
   ========== ======== ========== ============= =========== ======== ========== ===== ============= ===========

\(1) From a global route of the placed database run apart from the flow.
(2) The flow's own figure at global route, with both corners loaded and
global-route parasitics. (3) Router markers; the stage failed afterwards in
antenna repair. (4) Sign-off figures on the routed database, slow corner,
extracted parasitics; the DRC and LVS of the finished GDS did not finish in
the session. ``cts-02`` gives the RTL commit of its trials, whose scripts
were committed afterwards in 80d3676. (5) Router markers, both one Metal5
short; sign-off figures on the final database, slow corner, with the hold
of shift mode. (6) The stage's own extraction of ``route-02``'s database
before repair, equal to sign-off's; its routing did not end
(``eco-01.rst``). (7) Router markers when stopped, in its 53rd pass
(``eco-01.rst``). (8) ``route-03``'s global-route database timed with the
wire RC fitted to sign-off's extraction (``corr-01.rst``); the cell figures
are ``route-03``'s. (9) The flow's own figure after global-route repair,
fitted RC, density 0.45 (``route-05``) against 0.60 (``place-05``); hold
after the tree. (10) 1,824 router markers in its third pass when the session
ended; no sign-off run. (11) Router markers; sign-off figures on the final database,
setup at the slow corner, hold the worst of every mode and corner (fast);
the clone of e7bdd0b ran the route stage three times from the same global
route and stood at e52c7b3 for sign-off (``route-06.rst``). (12) The flow's
own figures at global route; the run was stopped there, because the clock
leaf cut at 300 um had added 717 buffers and a point of utilization
(``route-08.rst``). (13) The control run without regions and without
timing-driven placement, at global route; the guided run's global route did
not converge (``place-06.rst``, scripts of ec9fdd1 with the guides, as
committed in 81b8588). (14) The flow's final report on sign-off's
extraction; sign-off's slack check passed, but the machine was shut down
before the sign-off run ended and its figures were lost (``route-08.rst``);
router markers. (15) Sign-off figures on the final database,
setup at the slow corner, hold the worst of every mode and corner (fast),
and sign-off's DRC markers; the verdict was SIGNOFF PASS (``route-09.rst``).
(16) ``route-09``'s global-route database timed with the flow's estimate,
against its final database on sign-off's extraction (``corr-02.rst``); the
cell figures are ``route-09``'s. (17) Release 1.2 on ``route-09``'s base; its DRC and routing
checks found three Metal2 spacings beside held wires (``eco-03.rst``). (18) Both releases by one
``make signoff`` from a clean clone: release 1.1 rebuilt equal to
``route-09`` and release 1.2 on it, each SIGNOFF PASS; figures are release
1.2's (``eco-05.rst``). (19) As (18), from a clean clone of 16da874 with
release 1.2's reset runs added to the bench and played on both releases'
RTL; figures are release 1.2's (``eco-06.rst``). (20) Release 1.3 built on
release 1.2 in a build folder that held both earlier releases; figures are
release 1.3's (``eco-07.rst``). (21) All three releases by one ``make
signoff`` from a clean clone of 4d7e325, releases 1.1 and 1.2 equal to
their records; release 1.2's sign-off run was killed for memory and run
again alone; figures are release 1.3's (``eco-08.rst``). (22) All three releases by one ``make signoff``
from a clean clone of 1ae325a, in the order that runs at most two sign-off
runs at once: every part passed, releases 1.1 and 1.2 equal to their
records; figures are release 1.3's (``eco-09.rst``). (23) Trial ``p1``
of ``place-07``, the flow's own figure at global route after repair, from a
netlist of release 1.3's RTL; ``spare-01`` gives the placed cell area and
``base-01`` ``route-09``'s figures read again. (24) Releases 1.1 to 1.3
rebuilt by ``make releases-1x`` from commit 36bfce0's tree: every part
passed; figures are release 1.3's. (25) Trial ``t12`` of ``tree-01``, the
planned tree on ``route-09``'s placed database, setup after the flow's
repair on the placement estimate. (26) Stopped after the routed repair;
slack and hold on the repair's own copy extracted as sign-off extracts,
cell area on ``5_route``. (27) Clean checkout, resumed after stops
(``route-12.rst``); setup and hold from the flow's final extraction,
sign-off's in ``route-12.rst``. (28) Clean checkout of f6c36ee through
placement, scripts of fa18a6c from the tree on and 3d149a8's routed repair
(``route-13.rst``); setup and hold on the repair's copy extracted as
sign-off extracts. Its sign-off run passed slack and electrical and was
stopped once clocks had failed on register clock slew at five pins. (29) Release 2.0: ``route-13``'s placement, scripts of d1a01f8 from the
tree on and 5f702d7's routed repair, sign-off at b1d567b; sign-off's
figures, SIGNOFF PASS (``route-14.rst``). (30) Release 2.0 again, one
``make signoff`` from a clean clone with no stage repeated; final database
bit for bit that of ``route-14`` (``route-15.rst``). (31) Tree-stage trials
on ``route-15``'s placement judged by register latency at global route;
the figure is the last trial's global-route estimate (``lat-01.rst``).
(32) ``lat-01``'s last tree from a clean clone, SIGNOFF PASS, strict
antenna deck failed (``route-16.rst``). (33) The respin's RTL with release 2.0's scripts in the
working checkout; the first global route overflowed (54), and with the
capacity of 1715b98 it had none; SIGNOFF FAIL on crossings and the setup
goal (``route-17.rst``). (34) Release 2.1: ``route-17``'s placement, the
tree of 639972f, global route with 1715b98's capacity and the routed
repair of 62fb9ec, sign-off at 29a52e6 (``route-18.rst``). (35) Release
2.2: release 1.3's outline and a hold target of 70 ps in the routed
repair, one flow from an empty build folder and ``make signoff`` at
506582e; sign-off's figures, SIGNOFF PASS; standard cells without the 980
spare cells (``route-19.rst``). (36) Release 2.3: the transmit copy's mend (f763979), series
buffers taken out before global routing and drivers of slow transitions
buffered in the routed repair, the route stage run four times from the same
tree; sign-off's figures at 0dc41b3; standard cells without the 980 spare
cells; the strict antenna deck failed (``route-20.rst``). (37) Release 2.3 as
signed off: a diode at each SRAM input on a net over 150 um, one flow from
an empty build folder at 9c97dce whose stages up to the tree equal
``route-20``'s byte for byte, ``make signoff`` at a445ab8; sign-off's
figures, SIGNOFF PASS, strict antenna deck 0 markers; standard cells
without the 980 spare cells (``route-21.rst``). (38) Release 2.4's RTL
(3888c8b): synthesis to the tree from an empty build folder, global route
on at 51abbcc after the stage stopped with EST-0104; sign-off's figures,
SIGNOFF PASS, standby ratio 15.5% (missed); standard cells without the 980
spare cells (``route-22.rst``). (39) Release 2.4 as signed off: the tree
stage repairs the design before its gating checks, one flow and ``make
signoff`` from an empty build folder in a clean checkout of 9303cba;
sign-off's figures, SIGNOFF PASS, standby ratio 14.2%; standard cells
without the 980 spare cells (``route-23.rst``). (40) Release 2.5: the core
ring's rails 5.0 um apart for the kit's rule TM2.bR, one flow from an
empty build folder in a clean checkout of d7cebb3 and ``make signoff`` on
it at 50c3e32, which adds the top metal space check; sign-off's figures,
SIGNOFF PASS, standby ratio 14.2%, no TM2.bR marker; standard cells
without the 980 spare cells (``route-24.rst``).

2. Sizing
=========

``SCHED_ENTRIES`` was set from placed standard-cell counts. The first
synthesis gave 25,668 standard cells at 96 entries, and the first placement
28,600. After the scheduler's read port was rebuilt (``place-02``), placement
gave 27,451 standard cells at 96 entries and 29,188 at 124. The entry count is
124 (the Madurai-TOHP Specification, section 10.1, gives the reason for not taking 128).
