.. ----------------------------------------------------------------------------
.. place-04.rst : scan chains stitched, abort path fixed
.. ----------------------------------------------------------------------------

==========================================
Run place-04: Scan Chains and Abort Path
==========================================

1. Scan chains
==============

Eight chains are stitched by location after global placement
(``flow/place/scan_chains.tcl``, commit fb2cbe2): five on core_clk of 946 or
947 flops, two on rx_clk of 834 and 835, one on add_clk of 1,378. The first
shift simulation on the placed netlist failed on chains 1, 6 and 7, because
the soft-reset and BIST-hold bits, themselves scan flops, reached the
asynchronous inputs of the domain reset synchronizers in test mode. Those
inputs now take the pad reset alone in test mode (commit 56232d1). After that,
``make scan-shift`` passed on every chain:

.. code-block:: text

   scan_shift: chain lengths 946 947 946 947 947 834 835 1378, 4924 flops with a known capture
   scan shift: 3764 flush bits and 4924 captured bits checked, 0 errors
   SCAN PASS

2. Abort path
=============

The stitched placement of commit fb2cbe2 (CI run on a clean clone) left
core_clk 0.68 ns short, on the abort registers and ``m_valid``, through the
ALU's 32-bit carry chain into the address range checks. The range checks now
take a carry-select address of their own (commit af2a2bd).

3. Before and after
===================

The table compares slow-corner setup at placement from
``flow/check_flow.tcl``. The shift simulation of the second column ran on
that run's placed netlist.

.. table::

   ======================= =================== ===================
   Figure                  fb2cbe2 (stitched)  af2a2bd (fixed)
   ======================= =================== ===================
   core_clk WNS            -0.676 ns           +0.558 ns
   core_clk TNS            -7.130 ns           0
   rx_clk WNS              +3.225 ns           +4.178 ns
   add_clk WNS             +3.675 ns           +4.192 ns
   drop_clk WNS            -0.105 ns           -0.039 ns
   tx_clk WNS              not read            +1.844 ns
   crossing bounds         +0.153 ns           +0.155 ns
   standard cells          not read            29,630
   utilization             not read            50.7%
   scan shift              0 errors            0 errors
   ======================= =================== ===================

4. Open points
==============

drop_clk misses by 0.039 ns on one endpoint. The flop that drives
``drop_data[3]`` now also drives a long scan wire to the next flop of its
chain, which loads it to 0.071 pF. Ordering the drop registers next to each
other in the chain, or buffering long hops, is left for the next stage.
