T3: hold margin for the input budgets, whole sign-off of the top
================================================================

In run T2 the worst hold at sign-off was 0.025 ns at the fast corner, from
``scan_in[9]`` through its port buffer into
``u_register_file.g_counter[0].count[27]`` (``SCD``). The flow had repaired it
to 0.101 ns on the global routes. An input's budget counts from the clock
arrival of one register near the mean (here ``u_voxel_alignment.vox_data[42]``),
and on extracted wires the capturing register was clocked 0.095 ns later than
that reference, against about 0.02 ns in the estimate. No other endpoint lost
as much.

Hold is now repaired to 0.15 ns after the tree and on the global routes, in
place of 0.1 ns. The FIFO inputs keep their extra 0.05 ns on top. Netlist,
floorplan, placement and tree are those of T2.

.. list-table::
   :header-rows: 1

   * - figure
     - T2
     - T3
   * - hold repair margin (ns)
     - 0.10
     - 0.15
   * - hold buffers
     - 154 after the tree, 36 on the global routes
     - 196 after the tree, 58 on the global routes
   * - setup WNS at slow, sign-off (ns)
     - +0.997
     - +1.099
   * - hold at slow, typical, fast, sign-off (ns)
     - +0.130, +0.065, +0.025
     - +0.345, +0.189, +0.098
   * - worst hold endpoint
     - ``scan_in[9]`` into ``count[27]``, ``func``
     - ``reg_req`` into ``u_register_port.request_seen``, ``shift``
   * - standard-cell area, fill aside (um2)
     - 133,164
     - 133,952

The worst hold is now in ``shift``, where the register port is clocked from
``clk`` through the clock mux, which the tree was built for in ``func``. In
``func`` the worst hold is +0.128 ns at fast.

Stages
------

Setup at the slow corner and hold at both. Up to the global route the
parasitics are estimated, from then on they are the flow's extraction at
nominal RC. Times are at 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold at slow, fast (ns)
     - standard-cell area (um2)
     - time (s)
   * - placement, ideal clocks
     - +1.193
     - -0.265 (worst of both)
     - 122,325
     - 1.3
   * - clock tree and repair
     - +0.923
     - +0.414, +0.150
     - 130,058
     - 2.8
   * - global route, diodes and repair
     - +1.350
     - +0.401, +0.152
     - 133,952
     - 7.8
   * - detailed route
     - 
     - 
     - 133,952
     - 12.1
   * - fill and extraction
     - +1.263
     - +0.413, +0.134
     - 133,952
     - 0.7
   * - GDS, picture
     -
     -
     -
     - 5.1, 1.9
   * - sign-off (RC 12% over and under nominal)
     - +1.099
     - +0.345, +0.098
     - 133,952
     - 582

The first global route ended 3,417 tracks over the adjusted capacity on
1,077 gcell edges. After repair 40 edges had more wires than real tracks.
Nine in ten of the crowded gcells of the final congestion report lie in the
channel between the two south lanes, which carries the register port's 77
nets up to the spine. Detailed
routing closed with no marker. The router cured its antenna faults with 19
jumpers and no diode, beside the 543 diodes at the lanes' pins. The
tree holds 322 buffers for 1,345 sinks.

Sign-off
--------

The whole run took 9 min 42 s at ``-j 8``. The drc check took 9 min 11 s,
4 min 52 s of it in the KLayout decks with the extra rules. It ended
``SIGNOFF FAIL`` with 27 checks passed and the same four failures as T2:
``structure`` (``reg_wdata[31:24]`` unread and not listed under
``[[allow]]``), ``crossings`` (1,881 unlisted crossings in ``func``, the
``reg_req`` synchronizer's first stage feeding the register file, and
``reg_rst_n`` reaching the register port's state in ``shift``), ``levels``
(the lane's own whole run failed and its RTL changed since) and ``record``
(no row in ``runs/signoff.csv``). Every layout check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock latency, skew at slow
     - 2.500 ns, 0.317 ns
   * - clock-pin slew at typical
     - 110 ps
   * - port register skew at slow, against 0.5 ns
     - 0.085 ns
   * - power at the workload
     - 71.2 mW
   * - static drop, VSS
     - 0.90 mV (0.075%), against 1.5%
   * - wire length, vias
     - 846 mm, 56,717
   * - router and DRC markers
     - 0, 0

Not checked: metal density (TopMetal2 stripes cover 13% against the kit's
least of 25%, so fill is still owed), the inside of the lanes and FIFOs in
drc and lvs (black boxes, the lane by its own run), and timing flat across
the levels.

Sign-off's antenna check reads the lane's abstract, so it does not see the
nets across the lanes' edges as drawn. A copy of the kit's antenna deck in
which no diode excuses a net outright, and each ratio counts unless a diode
of over 0.16 um2 is on the net, was run on ``final.gds`` outside the flow. It found
no marker in 5 min 23 s.
