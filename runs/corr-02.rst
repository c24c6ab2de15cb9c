.. ----------------------------------------------------------------------------
.. corr-02.rst : global-route estimate against sign-off's extraction, route-09
.. ----------------------------------------------------------------------------

===================================================
Run corr-02: Global-Route Estimate Against Sign-off
===================================================

1. Method
=========

On ``route-09`` (commit 410626a) the flow read -0.517 ns of setup slack at
the slow corner after its global-route repair, and the flow's check of the
routed copy read +0.752 ns on sign-off's extraction: the estimate is about
1.27 ns pessimistic, as in ``route-06`` and ``route-08``. ``corr-01`` had
fitted the wire capacitance to the extraction of ``route-03``, whose worst
nets detoured round ``rf1``.

``flow/eco/correlate.tcl`` timed, in ``func`` at the slow corner, the
global-route database ``5_1_grt.odb`` with the flow's estimate and fitted RC
(``flow/route/parasitics.tcl``), and the final database ``6_final.odb`` with
sign-off's slow-corner extraction from the same run (capacitance times 1.12).
The second timing reads +0.752 ns, as the flow's check did. Both wrote their
paths point by point for the 955 worst endpoints of the estimate (200 of each
path group). ``flow/eco/correlate_paths.py`` split each endpoint's slack
difference into its parts, and a short script compared every net's total
wire capacitance in the two SPEF files (36,316 nets in both). The netlists of
the two databases differ only by the repair round after routing (four sized
drivers, one hold buffer) and the antenna diodes.

2. Slack by part
================

Mean difference, estimate minus extraction, over the estimate's worst 200
endpoints (``correlate_paths.py grt/paths.json spef/paths.json 200``):

.. code-block:: text

   part             mean difference (ns)
   launch clock     -0.534
   data cells       -1.351
   data wires       -0.012
   clock to output  -0.020
   capture clock    +0.466
   crpr             +0.039
   setup            -0.007
   other            +0.021
   slack            -1.398

   worst endpoint u_core.u_cpu.abort_pc[7]$_DFFE_PN0P_/D
   part             estimate  extracted
   launch clock     3.087     2.568
   data cells       7.489     6.273
   data wires       0.081     0.075
   clock to output  0.443     0.423
   capture clock    2.666     2.203
   setup            0.412     0.402
   slack            -0.517    0.752

Ordered by the extraction's worst 200 of the same endpoints, the parts are
-0.547, -1.101, -0.011, +0.062, +0.459, +0.037 and -0.006 ns, for -1.130 ns
of slack. The clocks arrive about half a nanosecond later in the estimate at
both ends, and that cancels to 0.07 ns. Nearly all of the gap is cell delay
on the data path; the wires' own RC delay is the same at both stages.

3. Capacitance by net size
==========================

Total wire capacitance of the nets in both SPEF files, slow corner, and the
ratio of the extraction to the estimate:

.. code-block:: text

   nets                           count   estimate  extracted  ratio  median per net
   all                            36,316  872.4 pF  586.8 pF   0.673  0.500
   clock tree (clk* names)         2,332  142.9 pF   98.1 pF   0.687  0.580
   signal, extracted under 10 fF  23,543  181.8 pF   81.1 pF   0.446  0.427
   signal, 10 to 30 fF             6,790  198.4 pF  115.1 pF   0.580  0.572
   signal, 30 to 100 fF            2,725  195.1 pF  144.4 pF   0.740  0.698
   signal, 100 to 300 fF             898  145.6 pF  138.6 pF   0.952  1.009
   signal, over 300 fF                28    8.7 pF    9.4 pF   1.079  1.155

The steps whose delay differs most on the 200 paths are the clock pad's
output net (398 fF estimated, 201 fF extracted, on 194 paths), the first
clock buffer behind it (251 against 145 fF) and the root of the ``dmem0``
register tree (512 against 308 fF), and on the data path small nets such as
``_23559_/Y`` (22.4 against 14.4 fF) and ``_35255_/Y`` (30.6 against 17.5 fF),
each of which adds 20 to 60 ps a stage.

4. Cause
========

The fit of ``corr-01`` holds for long nets: above 100 fF the estimate is
within 5 to 8% of the extraction. Short nets carry two to more than two
times their extracted wire. The global router's grid has 7.2 um cells
(``GCELLGRID ... STEP 7200``), and the estimate builds each net from the
centres of the cells that its route crosses, so a net whose pins lie a few
microns apart gets a grid cell's length or two, which the factor of 1.34
then scales up further. The worst paths are chains of 20 to 30 cells on such
nets, so each stage is a little slow and the chain 1.1 to 1.4 ns slow. The
clock tree's nets read about 1.5 times their extraction too, but the launch
and capture clocks move together and cancel.

One factor cannot serve both sizes: a factor of about 0.67, which would give
the total capacitance, would make every net above 100 fF read a third light,
and those are the nets whose capacitance and slew the flow's repair must see
(``route-06`` and ``route-08`` missed the electrical limits on them). The
global router of this OpenROAD has no setting for its grid size. The fit is
therefore left as it is, and the estimate stays about 1.1 to 1.4 ns
pessimistic in setup on this floorplan, for the reason above. What that
costs is the repair at global route: 56 setup buffers in ``route-09``, and
timing that passes at sign-off by +0.752 ns.

5. Placement estimate
=====================

The placed database ``3_place.odb``, timed the same way with the placement
estimate (``wire_fit(place)`` 1.50), gives the nets that exist in both
stages (33,141) the capacitance below, against sign-off's extraction of the
final database:

.. code-block:: text

   nets                           count   estimate  extracted  ratio  median per net
   signal, all                    33,141  698.6 pF  476.7 pF   0.682  0.639
   signal, extracted under 10 fF  22,844  125.0 pF   79.3 pF   0.634  0.634
   signal, 10 to 30 fF             6,717  186.8 pF  113.9 pF   0.610  0.633
   signal, 30 to 100 fF            2,692  220.8 pF  142.5 pF   0.645  0.648
   signal, 100 to 300 fF             862  158.4 pF  132.4 pF   0.836  0.754
   signal, over 300 fF                26    7.7 pF    8.7 pF   1.127  1.233

The placement estimate reads nets up to 100 fF about 1.55 times heavy and
the longest nets light. Its paths are timed with ideal clocks, so only the
data part compares: on the extraction's worst 200 endpoints the data path's
cells read 1.66 ns slower than extracted, about as at global route. Repair
at placement therefore also works against a pessimistic estimate on most
nets, while the nets above 300 fF, which the electrical limits bind, read
light; a lower factor would widen that.

6. Not done
===========

Hold at the fast corner was not compared, and the slack of the placement
estimate was not split into clock and data beyond the data path's cells. No
run has tried a fit by net size, which the flow's estimate does not offer.
