L3: bank hold margin, first whole sign-off of the lane
======================================================

Run L2 showed the bank inputs losing about 0.05 ns of hold at the fast corner
between the placement estimate, on which hold is repaired, and sign-off's
extraction. Hold repair after the tree and on the global routes now asks the
bank inputs for 0.05 ns more than the 0.1 ns margin of every other endpoint.
The extra margin is a minimum delay to the bank data, address and enable pins
that only the repair session holds. The committed constraints are unchanged.

The netlist is that of L2 (``build/dsr_lane/synth.v``, SHA-256 beginning
``2b23a97346d7``). The extra margin cost 12 hold cells and 221 um2. Setup
moved by 0.07 ns on the lerp path below, which does not end at a bank, with
the cells that legalization shifted.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - L2
     - L3
   * - setup WNS at slow (ns)
     - +0.932
     - +0.866
   * - hold at slow (ns)
     - +0.208
     - +0.321
   * - hold at typical (ns)
     - +0.120
     - +0.185
   * - hold at fast (ns)
     - +0.051, ``u_bank2`` ``A_DIN[18]``
     - +0.096, ``pix_data[2]`` into ``pix_data_q[2]``
   * - standard-cell area (um2)
     - 228,340
     - 228,560

The worst hold at fast is now an input port with its minimum delay of 0 into
its first register, repaired to the common 0.1 ns. The worst setup path is
the first lerp level, from ``u_tap_aligner.taps_fu[5]`` into
``u_interpolator.x[0][14]``. It takes 8.06 ns from the launching clock pin,
1.42 ns of it in one ``sg13g2_o21ai_1`` that drives 119 fF with a slew of
1.77 ns.

Stages
------

Figures at the slow corner for setup. Up to the global route the parasitics
are estimated, from then on they are the flow's extraction at nominal RC.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold at slow, fast (ns)
     - standard-cell area (um2)
     - time (s, 8 threads)
   * - placement, before setup repair
     - -2.106
     -
     - 222,202
     - 1.0
   * - clock tree and repair
     - +0.975
     - +0.324, +0.104
     - 227,788
     - 7.9
   * - global route and repair
     - +1.059
     - +0.320, +0.103
     - 228,561
     - 1.8
   * - detailed route and fill
     - +1.050
     - +0.290, +0.108
     - 228,561
     - 2.5
   * - sign-off (RC 12% over and under nominal)
     - +0.866
     - +0.321, +0.096
     - 228,560
     - 415

The tree holds 346 buffers for 1,600 sinks, at most 8 on a net, with a skew of
0.13 ns and a clock-pin slew of 106 ps at the typical corner by sign-off's
count. Global routing ended 4 tracks over the adjusted capacity on 3 gcell
edges, all at the corners where the channel meets the logic band, with free
tracks on each. Detailed routing closed with no marker. Antenna repair on
the global routes found nothing, and the router bridged 22 nets itself.

Sign-off
--------

The whole run took 6 min 55 s at ``-j 8`` and ended ``SIGNOFF FAIL``, with 27
checks passed and two failed. Neither is a layout fault.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 20 s
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": cfg_data[24], cfg_data[25], cfg_data[26], cfg_data[27], cfg_data[28] and 3 more
   PASS  drc          3 of 3 items passed, 417 s
   PASS  lvs          10 of 10 items passed, 175 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dsr_lane: run once with --record, and commit it

The lane takes only bits 23:0 of ``cfg_data``, as ``dsr_lane.sv`` states, so
``cfg_data[31:24]`` need an entry under ``[[allow]]`` in
``signoff/dsr_lane.toml``. The record needs a run with ``--record`` once that
entry is in. Density was not checked, and the banks were checked as black
boxes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power at the workload
     - 15.8 mW, 9.7 mW of it in the banks
   * - static drop
     - 1.05 mV (0.09%)
   * - wire length
     - 705 mm, 106,077 vias
   * - router and DRC markers
     - 0, 0
