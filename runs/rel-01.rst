.. ----------------------------------------------------------------------------
.. rel-01.rst : releases 1.1 to 1.3 rebuilt from their record
.. ----------------------------------------------------------------------------

=========================================================
Run rel-01: Releases 1.1 to 1.3 Rebuilt From Their Record
=========================================================

1. Setup
========

After the fold, the tree no longer holds the sources from which releases
1.1, 1.2 and 1.3 were built. ``make releases-1x`` clones this repository's
history at commit 36bfce0 (the record of ``eco-09``) into
``build/releases/1.3`` and runs that tree's own ``make signoff``. The
target was started once at commit 125e4b7, with ``build/`` an empty folder,
at the pinned thread counts of that tree (twelve for the flow, four for the
revision router, eight for each sign-off run).

It did not run alone for its whole length. The clean-clone CI run of the
fold commit (``fold-01``, 16 minutes at eight and twelve threads) ran beside
its first 16 minutes, and other work of up to two threads at a time ran
beside the rest. The wall time is therefore longer than ``eco-09``'s.

2. Results
==========

The target ended with exit 0 after 186 minutes (``eco-09``: 157), and
``flow/releases/verdicts.sh`` read its log:

.. code-block:: text

   BASE-IDENTITY PASS: database and every GDS layer equal release 1.1's
   SIGNOFF PASS tohp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS tohp-eco: 31 passed; not applicable: lock, rebuilt, levels
   BASE-IDENTITY PASS: database and every GDS layer equal release 1.2's
   LAYERS PASS 8 of 58 layers differ, all on the may-differ list
   LAYERS PASS 13 of 58 layers differ, all on the may-differ list
   SIGNOFF PASS tohp-eco13: 31 passed; not applicable: lock, rebuilt, levels
   RELEASE-RUNS PASS
   ROUTE-CASE PASS: the spacing check fails on the case
   118 check lines passed, 0 failed or open
   RELEASES PASS: releases 1.1, 1.2 and 1.3 signed off in build/releases/1.3

The table compares the verdicts with ``eco-09``.

.. table::

   ==================================== =================== ===================
   Item                                 ``eco-09``          ``rel-01``
   ==================================== =================== ===================
   Release 1.1 against its records      equal               equal
   Release 1.2 against its records      equal               equal
   Release 1.3 database sha256          3ac9353e...         3ac9353e...
   ``tohp``                             SIGNOFF PASS, 30    SIGNOFF PASS, 29
   ``tohp-eco``                         SIGNOFF PASS, 32    SIGNOFF PASS, 31
   ``tohp-eco13``                       SIGNOFF PASS, 32    SIGNOFF PASS, 31
   Own scripts of each release          pass                pass
   Wall time                            157 min             186 min
   ==================================== =================== ===================

Each configuration passed one check fewer because the lock item reads not
applicable in the cloned tree ("there is no ../shared/lock, so nothing was
compared"), as the README states. In ``eco-09`` the tree lay beside the
locked files and the item compared them. No other item changed its verdict.
