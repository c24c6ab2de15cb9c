.. ----------------------------------------------------------------------------
.. route-10.rst : first full build of release 2.0
.. ----------------------------------------------------------------------------

=============================================
Run route-10: First Full Build of Release 2.0
=============================================

1. Setup
========

The working build (``build/`` emptied) ran the flow from synthesis to the
final database at twelve threads and then ``make signoff``, with the RTL of
``rtl-01``, the spare groups and outline of ``spare-01``, the placement
estimate of ``place-07``, the planned tree of ``tree-01`` and the routed
repair round repeating against 20 ps of hold. Placement ran at commit
6d68e44's RTL and scripts with the tree scripts then in the working tree;
those were committed unchanged as 2711b78 before the tree stage, so the run
matches commit 2711b78. It is not the clean-checkout run of the release.

2. Results
==========

Sign-off ended in SIGNOFF FAIL with 27 checks passed, among them DRC, LVS,
routing, antenna, electrical, equiv, gatesim, power, IR drop, crossings and
mutants; it failed slack, clocks, goals and record.

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.032629 ns (at least 0), u_core.u_host_spi.host_wdata[13]$_DFFE_PN0P_/Q to u_core.u_cpu.dmem1.u_macro/A_DIN[13]; 2 of 16731 endpoints miss
   fail port_skew/func/slow_1p08V_125C/add_clk: 0.53314 ns (at most 0.5), u_core.u_tx_add.in_j1$_DFF_PN0_/CLK at 2.18, mean 2.713
   fail port_skew/func/slow_1p08V_125C/rx_clk: 0.52357 ns (at most 0.5), u_core.u_rx_pointer.drop_j1$_DFF_PN0_/CLK at 1.751, mean 2.274
   fail port_skew/shift/slow_1p08V_125C/add_clk: 1.6536 ns (at most 1.2), u_core.u_add_clock_monitor.divider[1]$_DFF_PN0_/CLK at 1.06
   fail slew/func/typ_1p20V_25C: 565.08 ps (at most 150), u_core.u_sched.g_entry[69].u_entry.data_out[13]$_DFF_PN0_/CLK; 39 of 7810 pins over
   fail cell_area_um2: 7.9246e+05 (at most 7.7e+05)
   fail hold_slack_ns: -0.032638 (at least 0.02)

The record item fails because ``runs/signoff.csv`` still holds ``route-09``'s
figures. The table compares the release 2.0 figures with ``route-09``.

.. table::

   =================================== ============ ============ ==========
   Figure                              ``route-09`` ``route-10`` Goal
   =================================== ============ ============ ==========
   clock network power (sign-off)      10.480 mW    4.487 mW     7.3 mW
   sequential power                    14.074 mW    7.713 mW
   combinational power                 1.343 mW     2.186 mW
   standard-cell power                 25.897 mW    14.385 mW    22.0 mW
   clock tree buffers and gates        93,071 um2   39,732 um2   50,000 um2
   repair + hold buffers               73,030 um2   72,953 um2   40,000 um2
   standard-cell area                  831,313 um2  792,457 um2  770,000 um2
   die area                            6,726,120    6,662,640    6,726,120
   setup, slow corner                  +0.752 ns    +0.487 ns    +0.40 ns
   hold, fast corner                   +0.001 ns    -0.033 ns    +0.020 ns
   max latency core / rx / add         3.362 /      3.170 /      2.690 /
                                       2.883 /      2.966 /      2.306 /
                                       2.758 ns     3.114 ns     2.206 ns
   standby ratio                       10.8%        19.7%        15%
   =================================== ============ ============ ==========

Own scripts: utilization 52.7%, spare coverage (1.48%, farthest cell
169.3 um), signal layers, pad order, scan shift (chains 946, 947 x 4, 847 x
2 and 1,382, the 49 spare flops off them), four-state, BIST on the netlist
and the long runs pass. Area limits, standby power, the strict antenna deck
(8 nets over 200, two beyond 220, worst 262.2 at ``rf1`` A_ADDR[5]) and
register latency fail.

3. Causes and next steps
========================

Hold. The repair round ran three times and stopped at -33 ps, because its
session read the two ``dmem1`` A_DIN endpoints about 230 ps better than the
extraction and made no change. The round now puts a delay cell before each
endpoint that the copy's check lists under the target (commit 27a4564); in
a session on this database one ``dlygate4sd3_1`` moved A_DIN[13] by 190 ps
with 4.18 ns of setup left. It has not been routed.

Standby. Standby power, 3.46 mW, is unchanged from ``route-09``'s 3.35 mW,
while full-load standard-cell power in the standby script fell from 30.9 to
17.56 mW, so the ratio rose past the 15% limit. The clock trunks that run in
standby are the next target.

Clocks. The port registers of ``add_clk`` and ``rx_clk`` lie 0.52 to 0.53 ns
from their clock's mean, where the planned tree has no balance cells, and 39
scheduler entry registers see 565 ps of clock slew at typical. Maximum
latency is 6% below ``route-09``'s on ``core_clk`` and above it on the
other two.

Area. The repair buffers stay near 61,000 um2 and hold buffers rose to
12,051 um2. With the 15,074 um2 of ``rtl-01``'s gates, cell area is 22,457
um2 over its goal.
