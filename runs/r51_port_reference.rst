R51: where the port budgets count from
======================================

The constraints count every port budget from ``at_mean_arrival``, which names as a reference the register nearest the mean clock arrival over the block's registers (macros and clock gates left out), at each corner once the tree is built. The integration notes had counted the MAC budget from the mean arrival and had the sign of the MAC's clock offset reversed, and the chip is told to clock the MAC at the east-edge mean of the arrival table, which is a different figure. R51 measures the reference on every final layout.

We rebuilt the six layouts from the checkout (``make signoff-layouts``). Their final DEFs equal R50's (``2ab629e4``, ``639bb991``, ``7377a3c6``, ``eec7da80``, ``b1b0dfed`` and ``2e141abf``, first eight hex digits of each SHA-256). ``make port-references`` then ran ``scripts/port_reference.tcl`` in one session for each corner and layout, in the functional mode, on the own extraction that the clock tree check and the arrival tables use. At commit ``9142bad`` it took 15 minutes, the corners one after another, and exited 0.

Lines of its output (release 1.0 and release 1.5):

.. code-block:: text

   slow     registers 15056 mean  258.5 ps reference g_template[1].u_collar.config_wdata_q[4]$_DFF_P_/CLK  258.5 ps (early  238.5 late  278.5) east registers 522 mean  256.1 ps reference - east  +2.5 ps
   typical  registers 15056 mean  193.8 ps reference u_descriptor_queue.entries[4][34]$_DFF_P_/CLK  193.8 ps (early  179.3 late  208.3) east registers 522 mean  192.0 ps reference - east  +1.7 ps
   fast     registers 15056 mean  156.9 ps reference g_header[2].u_collar.expected_check[0]$_DFF_P_/CLK  156.9 ps (early  145.8 late  168.1) east registers 522 mean  155.5 ps reference - east  +1.4 ps
   slow     registers 15160 mean  241.5 ps reference g_template[15].u_collar.macro_wdata[27]$_DFF_N_/CLK  241.5 ps (early  221.2 late  261.7) east registers 522 mean  236.0 ps reference - east  +5.5 ps
   typical  registers 15160 mean  181.5 ps reference g_header[0].u_collar.config_wdata_q[215]$_DFF_P_/CLK  181.5 ps (early  167.1 late  195.9) east registers 522 mean  178.0 ps reference - east  +3.5 ps
   fast     registers 15160 mean  147.5 ps reference g_template[7].u_collar.macro_wdata[1]$_DFF_N_/CLK  147.5 ps (early  136.5 late  158.4) east registers 522 mean  144.9 ps reference - east  +2.6 ps

The reference lies within 0.1 ps of the helper's mean on every layout and corner, and later than the east-edge mean by 1.4 to 5.5 ps. The east means equal the committed arrival tables'. The helper's mean differs from the tables' mean arrival by up to 0.1 ps. The tables count 24 clock pins more than the helper's registers, the 22 macros' among them. The reference can be a falling-edge register, whose clock pin the rising edge reaches like any other.

The ``mac_valid`` path that the script reports with its budget counted from the reference shows which arrival the timer takes. At the slow corner of release 1.0 the required time of the 355 ps check counts from the reference's late arrival, and that of the 0 ps check from its early arrival:

.. code-block:: text

   888.0  888.0   clock core_clk (rise edge)
     1.9 1166.5 ^ g_template[1].u_collar.config_wdata_q[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -25.0 1141.5   clock uncertainty
  -355.0  786.5   output external delay
     1.4  238.5 ^ g_template[1].u_collar.config_wdata_q[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0  248.5   output external delay

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Layout
     - Reference, slow / typical / fast (ps)
     - After its table's east mean (ps)
     - Late at slow, early at fast (ps)
   * - Release 1.0
     - 258.5 / 193.8 / 156.9
     - 2.5 / 1.7 / 1.4
     - 278.5, 145.8
   * - Revision 1.1
     - 258.6 / 193.8 / 157.0
     - 2.5 / 1.8 / 1.5
     - 278.9, 144.9
   * - 1.25 GHz grade
     - 262.3 / 194.2 / 155.4
     - 3.3 / 2.0 / 1.5
     - 282.1, 143.7
   * - Release 1.3
     - 261.1 / 195.9 / 158.6
     - 4.8 / 3.3 / 2.6
     - 281.9, 146.6
   * - Release 1.4
     - 261.2 / 196.0 / 158.7
     - 4.9 / 3.3 / 2.6
     - 282.0, 146.6
   * - Release 1.5
     - 241.5 / 181.5 / 147.5
     - 5.5 / 3.5 / 2.6
     - 261.7, 136.5

Not run: the sign-off command's own timing sessions were not read for the reference, so these figures rest on the own extraction and session, which the arrival tables use too. ``make port-references`` measures and judges nothing, and stops only when a session cannot run (shown on an empty parasitics file).
