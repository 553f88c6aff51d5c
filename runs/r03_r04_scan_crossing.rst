R03 and R04: scan paths between the clocks
==========================================

R03 ran the flow at queue depth 8 with the row gap. Every functional path met, but setup failed in func and bist on two paths:

.. code-block:: text

   u_ahb_slave.address[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L) 4087.5 4344.9 -257.4 (VIOLATED)
   u_ahb_slave.size[0]$_DFFE_PP_/SI    (SDFHx1_ASAP7_75t_L) 4088.2 4341.3 -253.1 (VIOLATED)

Each chain ends with its ``ahb_clk`` registers behind a lockup latch clocked by ``core_clk``. Outside shift the clocks are asynchronous, and the timer took the latch-to-scan-input wire as a setup path between them, with the latch's time borrowing in the arrival. These paths carry data only while ``test_scan_en`` is high, which func and bist hold low. Repair could not help, since the failure is in the relation of the two clocks.

We bounded them like the other crossings: one core cycle of ``set_max_delay -ignore_clock_latency`` from the lockup latches to ``ahb_clk`` registers, with the hold check cut, in func and bist only, and only once the latches exist (commit ``8fdaf69``). Shift still times them as ordinary paths.

================== ======== =======
Figure, slow       R03      R04
================== ======== =======
func WNS           -257.4   +57.8
func TNS           -510.5   0
shift WNS          +782.6   +768.9
hold, fast         +8.6     +8.8
================== ======== =======

The worst functional path in R04 is in the CRC, ``u_crc32_unit.middle_e13`` at +57.8 ps.
