.. ----------------------------------------------------------------------------
.. route-15.rst : release 2.0 rebuilt by one make signoff
.. ----------------------------------------------------------------------------

==============================================
Run route-15: Release 2.0 from a clean clone
==============================================

1. Setup
========

``make signoff RECORD=--record`` at twelve threads in a clean clone of
de99c24 under ``/var/cache``, run once from synthesis to the own scripts of
the sign-off set with no stage repeated or restarted. de99c24 differs from
release 2.0's commit 8336f97 only in the README. The run began at 09:35 and
ended at 11:06 (exit status 0): final database at 10:10, sign-off at
10:55 (DRC 2,288 s), the own scripts of the layout set at 10:47 and those
of the sign-off set at 11:06. Tree-stage trials of another checkout ran
beside it at four threads from 10:05 on.

2. Result
=========

The final database has sha256 9909816b..., equal to
``release-2.0-database.sha256`` of ``route-14``, so release 2.0 is rebuilt
bit for bit by one uninterrupted ``make signoff`` from a clean clone; the
GDS after seal ring and fill has sha256 53d25339....

.. code-block:: text

   SIGNOFF PASS tohp: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The 17 figures written to ``runs/signoff.csv`` equal ``route-14``'s (setup
+0.596 ns, hold +0.029 ns, cell area 799,300 um2, power 54.07 mW). The own
scripts gave ``route-14``'s results: every check passes but the three open
rows of ``signoff/pending`` (repair and hold area 77,994 um2, standby
15.4%, register latency 3.696 / 3.079 / 3.279 ns at most on ``core_clk``,
``rx_clk`` and ``add_clk``). The lock item reads not applicable in the
clone, which has no locked copy beside it.

This run's placed, tree and global-route databases are the starting point
of the latency trials of ``lat-01``.
