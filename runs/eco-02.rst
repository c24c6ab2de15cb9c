.. ----------------------------------------------------------------------------
.. eco-02.rst : routing trial on release 1.1's final database
.. ----------------------------------------------------------------------------

==================================================
Run eco-02: Changed Nets Routed With Others Held
==================================================

1. Setup
========

The earlier router sessions on a routed database (``eco-01``) stopped on
DRT-1010 at SRAM and pad pins, then on ODB-0370 at held cells, and with the
cells released took every net as new work. ``flow/eco/route_changed.py`` now
routes only the nets that an edit list names. Every other signal net's
wiring is detached from its net and stands, shape for shape, as special
wiring while the router runs, so the router sees it as fixed metal and
builds no work for it. The detached wires are attached again afterwards.
Do-not-touch is released on the edited instance and on the nets of each
reconnection, and on nothing else. ``flow/eco/compare_wires.py`` then reads
the base and the result in a session of its own and lists every net whose
wiring or pins differ, every clock net among them, and every cell that was
added, removed, moved or resized.

The trial ran on ``route-09``'s final database (``6_final.odb``, sha256
260ebab1...), at four threads, in two steps: ``eco/trial_out.edits`` moves
input A of ``spare_g01_inv_1_1`` from its tie net ``spare_g01_low_0`` to
``spare_g01_low_3``, and ``eco/trial_back.edits`` moves it back on the
result. ``make eco-trial`` repeats it.

2. Results
==========

The first router session on the database crashed in the router's write-back
of pin access (``odb::dbITerm::setAccessPoint``, signal 11), over the access
points that the database keeps from the first routing. The script clears
them before routing, and the router computes them again. The old global
route guides of the held nets are cleared too, because the router took them
as work (DRT-0218, "Guide is not connected to design", on every held net).

The router's own lines for the first step:

.. code-block:: text

   route_changed: 2 nets to route, 36325 nets held
   [INFO GRT-0014] Routed nets: 2
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 28 um.
   route_changed: 2 changed nets routed, no router marker

The comparison with the base, step by step:

.. table::

   ========================== ================== =================
   Figure                     Spare input moved  Moved back
   ========================== ================== =================
   Nets compared              36,482             36,482
   Nets rerouted              2                  1
   Clock nets rerouted        0                  0
   Nets added or removed      0                  0
   Cells added or removed     0                  0
   Cells moved or resized     0                  0
   Router markers             0                  0
   Time (both steps, compare) 1 min 33 s
   ========================== ================== =================

The two rerouted nets are the two tie nets. After the second step the tie
net ``spare_g01_low_3`` has exactly its base wiring again, and
``spare_g01_low_0`` is routed anew on another path. No other net, clock
nets included, differs from the base in a shape.

The comparison was seen to fail on bad inputs: with ``spare_g01_low_0`` left
off the list of routed nets (``WIRES FAIL: 2 nets rerouted``, one outside
the list), and against ``route-09``'s database before its antenna round
(``WIRES FAIL: 155 nets rerouted, 11 clock nets, 486 cells added, removed,
moved or resized``).

3. Decision
===========

Release 1.2 is routed this way (``make eco-route``). A marker between a
changed net and a held one is answered by routing the held net too, in a
new attempt from the start (at most two), and clock nets are never released.
The trial checks the router's own markers only; the DRC of the result is
sign-off's, on the revision's GDS.
