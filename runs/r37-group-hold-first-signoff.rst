r37: first make signoff of the group-hold RTL
=============================================

Run r37 is one ``make signoff`` of commit ``f506fc4`` in a clean clone beside the project's folder, with an empty build folder and 11 threads. The commit holds the RTL change of ``c2229b5``: a group-entry write marks only the lists of its own group, the register core takes such a write only once its slice's STATUS bit 2 reads 0, SENSOR_STATUS keeps its conversion in progress until its reading is valid, and a template access stops the walk only before its grant. The run built all four levels and signed each off whole, then failed three of the own checks, and it was stopped during ``idle-power``, because the fix of one of them changes the engine's top.

.. code-block:: text

   == signoff-mre_slice        SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   == signoff-mre_top          SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   == signoff-mre_col_slice    SIGNOFF PASS mre_col_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   == signoff-mre_col_top      SIGNOFF PASS mre_col_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   == equiv-spine              equiv: mre_spine_sensor: FAILED, rtl/spine/mre_spine_sensor.sv differs from release 1.4 and is neither proved nor listed
   == eco-reach-check          ECO REACH CHECK FAIL: the stage did not stop on the gate out of reach
   == flat-timing              FLAT TIMING FAIL   (func SS, setup -3.1 ps)

.. list-table:: Sign-off figures of the four levels (``report.json``)
   :header-rows: 1

   * - Level
     - Setup SS / hold FF
     - Standard-cell area
     - Mutants, all and control
   * - ``mre_slice``
     - +10.5 / +11.9 ps
     - 3,375.6 um2, utilization 54.6%
     - 93.3% and 90.0%
   * - ``mre_top``
     - +11.6 / +10.6 ps
     - 3,650.3 um2
     - 93.3% and 95.0%
   * - ``mre_col_slice``
     - +15.1 / +12.2 ps
     - 3,335.7 um2, utilization 54.6%
     - 93.3% and 90.0%
   * - ``mre_col_top``
     - +13.0 / +10.2 ps
     - 3,911.9 um2
     - 93.3% and 95.0%

Flat timing of the engine
-------------------------

The flat run failed at SS in the functional mode on one path of the top alone:

.. code-block:: text

   u_return.g_buffer[2].entry[821]$_DFF_P_/CLK    509.5   clock network delay (propagated)
   .../QN (SDFHx2_ASAP7_75t_R)                    121.1   630.6
   rebuffer2529/Y, rebuffer2589/Y (BUFx3_SL)       71.8   702.4
   port_buffer_scan_out_33/Y (BUFx12f_R)           38.0   740.5
   scan_out[33] (out)                              50.2   790.7   data arrival time
   u_slice1/u_ingress.entries[0][77]$_DFFE_PP_/CLK        1257.6  (452.6 clock, -28.0 uncertainty)
   output external delay                          -470.0   787.6   data required time
                                                            -3.1   slack (VIOLATED)

The flat run counts the output budget from the register nearest the whole engine's mean clock arrival, here a slice register at 452.6 ps, 57 ps before the spine register that launches the chain's last bit. The routed repair of the top (stage ``13_eco``) had taken the core clock's ports with 50 ps more output delay and met them by 5.7 ps, so the flat run's reference lay 58.8 ps before the top's timer's on this layout, against 45 to 51 ps in releases 1.4 and 1.5. The path is kept out of the threshold recovery, so no later stage took the slack. The fix repairs the engine top's core ports with 80 ps more output delay, 21 ps over what this layout needs, as the column top's 95 ps is over its 70 ps (``flow/top/settings.tcl``, commit ``a3b02e7``). The rest of the engine's flat run passed: hold +22.8 ps at SS and +7.7 ps at FF, and in shift +107.9 / +7.7 ps.

Other failures
--------------

The ECO stage's reach check asked for 28 inverters at the slice's root clock gate. On this slice the seven spare clusters within 30 um of the gate hold exactly 28 inverters, the farthest at 28.8 um, so the stage placed them all and did not stop. The case now asks for 48, and the stage stops on the 29th in the engine's slice (38.7 um) and on the 25th in the column's (35.4 um). The spine's equivalence failed because the register core and the sensor controller were changed and were not yet listed as changed, which ``4bb867a`` does with the testbenches that hold them.

The column levels' layouts of this run are the same files as those of run r38, and their flat run passed here (+12.3 / +10.3 ps) as in r38.
