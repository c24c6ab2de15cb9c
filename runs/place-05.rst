.. ----------------------------------------------------------------------------
.. place-05.rst : placement density judged at global route
.. ----------------------------------------------------------------------------

=================================================
Run place-05: Placement Density at Global Route
=================================================

1. Setup
========

Two runs of the same commit (153c843: the core of 1,706.88 um, the fitted
wire RC, buf_8 leaves, the chain-head fixes) went to global route side by
side. ``route-05`` used the committed density of 0.45 at twelve threads, and
this run 0.60 at four threads (``make flow-route PLACE_DENSITY=0.60
NUM_CORES=4``). It was stopped once its global route and repair had ended.

2. Results
==========

Slack is the flow's own at the slow corner, with the fitted estimates of
``runs/corr-01.rst``. The table compares the two densities stage by stage.

.. table::

   ================================ ================ ================
   Figure                           Density 0.45     Density 0.60
   ================================ ================ ================
   setup after detailed placement   +0.28 ns         +0.41 ns
   setup after the tree and repair  -0.718 ns        -0.690 ns
   hold after the tree and repair   +0.021 ns        +0.029 ns
   global-route wire length         4,032,273 um     4,175,200 um
   overflow                         0                0
   setup after global-route repair  -0.662 ns        -2.008 ns
   TNS after global-route repair    -42.5 ns         -121.9 ns
   violating endpoints              83               133
   design area after the tree       1,511,015 um2    1,501,758 um2
   ================================ ================ ================

3. Decision
===========

At 0.60 the cells were packed into the core's centre, and routing detoured
more: 3.5% more wire, and the global route's worst path (``m_result[28]``)
was 1.35 ns worse. The density of 0.45 stays. Placement alone would have
favoured 0.60 by 0.13 ns, which is why density is judged at global route.
