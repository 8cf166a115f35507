L2: first routed lane
=====================

The lane was taken from its placed database through the clock tree, global
and detailed routing and fill to ``final.def`` and ``final.gds``, with the
hold margin of 0.1 ns applied alike at every endpoint. The netlist is the one
of run L3 (``build/dsr_lane/synth.v``, SHA-256 beginning ``2b23a97346d7``).
Sign-off's slack, electrical and clock checks all passed.

The bank inputs kept less hold than they were repaired to. Hold repair ran on
placement estimates, where the worst bank input at the fast corner stood at
the 0.1 ns margin. The extracted layout left 0.069 ns, and sign-off, with its
capacitance 12% under nominal at the fast corner, left 0.051 ns on
``A_DIN[18]`` of ``u_bank2``. The slow corner, which DR-10 of the design
review is about, kept 0.21 ns.

.. code-block:: text

   Startpoint: u_plane_writer.g_entry[1].entry_beat[50]$_DFF_P_
   Endpoint: u_bank2.u_sram (rising edge-triggered flip-flop clocked by clk)
                      0.4617 ^ u_bank2.u_sram/A_CLK (RM_IHPSG13_2P_1024x32_c2_bm_bist)
             0.3597    0.8487   library hold time
                                0.8993   data arrival time
                                0.0506   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - after placement
     - after the tree and repair
     - routed, flow's extraction
     - sign-off
   * - setup WNS at slow (ns)
     - -2.106
     - +0.975
     - +1.056
     - +0.932
   * - hold at slow (ns)
     - not reported
     - +0.200
     - +0.173
     - +0.208
   * - hold at fast (ns)
     - not reported
     - +0.100
     - +0.069
     - +0.051
   * - standard-cell area (um2)
     - 222,202
     - 227,598
     - 228,340
     - 228,340

Placement repairs no setup. Its -2.1 ns lie on the first lerp level, from
``u_tap_aligner.taps_fu`` into ``u_interpolator.x[0][15:8]``, and repair after
the tree closes them.

The hold repair of run L3 asks the bank inputs for 0.05 ns more than the
other endpoints.
