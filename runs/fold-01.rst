.. ----------------------------------------------------------------------------
.. fold-01.rst : releases 1.2 and 1.3 folded into the tree
.. ----------------------------------------------------------------------------

======================================================
Run fold-01: Releases 1.2 and 1.3 Folded Into the Tree
======================================================

1. Setup
========

The bench that judges release 2.0 is locked as release 1.3's. Until the
tree carried it, every sign-off run failed its lock item, and a partial fold
failed as well: release 1.1's RTL fails ``reset_core``, ``reset_tx`` and
``bist`` on the new bench, and the revision patches no longer apply once
``rtl/`` holds their change. The fold therefore went in as one commit,
e0b8b6b.

The patches ``eco/rtl.patch``, ``eco/bench.patch``, ``eco13/rtl.patch`` and
``eco13/bench.patch`` were applied in that order to the committed tree,
``model/generate.py`` wrote every case folder again, and the locked bench
and cases were copied over ``tb/`` and ``tests/cases``. The revision
folders, their configurations, the release runs and the identity and layer
checks left the tree; releases 1.1 to 1.3 are rebuilt from commit 36bfce0
by ``make releases-1x``.

2. Results
==========

Each comparison below was made on the working tree before the commit.

.. table::

   ========================================= ================================================
   Comparison                                Result
   ========================================= ================================================
   ``rtl/`` against release 1.3's copy       equal (``diff -r`` against ``build/eco13/src/rtl``
                                             of ``eco-09``)
   ``model/`` against release 1.3's copy     equal
   cases written by the model against lock   equal, 19 run folders
   ``tb/`` against the lock                  equal after the copy; the patched copy's
                                             ``tohp_tb_pkg.sv`` read its cases from
                                             ``build/eco13/src``
   ``signoff lock``                          LOCK PASS, 0 of 107 locked files missing or
                                             changed
   ========================================= ================================================

``signoff run signoff/tohp.toml --only lock,design,bench,faults`` passed
with the four extra runs in the bench item (17 of 17) and the three faults
failing their runs (3 of 3): the transmit detector of release 1.1 fails
``reset_tx``, and the receive detector and arming of release 1.2 fail
``reset_core``. ``make listed-misses`` fails as it must while
``tx_flip_core_reset_copied`` is a miss:

.. code-block:: text

   tx_flip_core_reset_copied  fail     BENCH FAIL tx at 889102.0 ns: entry 48628 (frame 5, row 0, byte 28) class 8
   LISTED-MISSES FAIL: listed misses still fail, logs in build/listed_misses

``.ci/run`` on a clean clone of e0b8b6b, with an empty HOME, passed in 16
minutes 17 seconds, with ``make releases-1x`` running beside it at twelve
threads:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  bench        17 of 17 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 315 s
   PASS  faults       3 of 3 items passed, 54 s
   CLEAR-EDGE PASS: the monitor fails on the fault

Coverage by the design's own bench reads 97.6% of lines and 94.5% of
branches, and mutants 27 of 30 and 18 of 20, as in ``eco-09``. The three
survivors are the ones that ``make mutant-proofs`` covers (5, 17 and 90).
