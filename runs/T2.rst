T2: first routed top, first whole sign-off of the top
=====================================================

The top was taken through placement again with the lane views of the lane
whose core is 1,468.32 x 979.02 um (abstract 1,477.92 x 986.58 um), and then
through the new stages ``make cts-top groute-top route-top gds-top``. The
floorplan script derived the larger outline by itself: the die is now
3,021.12 x 2,324.70 um (1.2996:1) with the spine unchanged at 306.18 um. The
netlist is ``build/isabela_dsr/synth.v`` of commit ``fc3e01f``, 3,296 logic
cells and 1,333 flops.

Clock tree
----------

The tree builder counts the lanes' clock pins with the insertion delay that
their views give (1.02 to 1.35 ns at the slow corner). The lanes' pins are
reached at about 1.0 ns, which puts the lanes' registers at about 2.0 to
2.4 ns, and the top's registers come out at 2.4 to 2.6 ns. The
``reg_clk`` registers hang below the clock mux on the same tree. One clock
gate with ten registers or fewer was left without a tree and got a leaf
buffer, as in the lane.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock buffers
     - 322, at most 8 loads each
   * - mean clock arrival of the top's registers, slow (sign-off)
     - 2.568 ns
   * - clock-pin slew at typical (sign-off)
     - 111 ps
   * - port register skew at slow, against 0.5 ns
     - 0.092 ns

Lane pins
---------

Each lane input and each gate driven by a lane output has an
``sg13g2_antennanp`` of its own, placed at the pin before global routing and
legalized. Repair on the global routes moved 32 of the 540 pins to new nets,
and their diodes followed them. The lane's ``cfg_data[31:24]`` pins have no
gate area in its abstract, since the lane leaves them unread.

Routing
-------

The first global route ended 3,375 tracks over the adjusted capacity on
1,047 gcell edges. Only 55 edges had more wires than real tracks, and
detailed routing closed with no marker in 20 s.

At the first run of the finish stage, four FIFO read-data pins
(``B_DOUT``) drove more than their 0.06 pF limit on the extracted wires
(up to 0.08 pF). Repair now keeps 30% of every capacitance limit and 20% of
every slew limit in hand, after which the worst ``B_DOUT`` load at sign-off
was 50.2 fF.

Sign-off
--------

The whole run took 10 min 8 s at ``-j 8``, of which the KLayout decks took
about 5 min and the whole drc check 9 min 49 s. It ended ``SIGNOFF FAIL``
with 27 checks passed and four failed. None of them is a layout fault.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 3 s
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[24], reg_wdata[25], reg_wdata[26], reg_wdata[27], reg_wdata[28] and 3 more
   FAIL  crossings    3 of 6 items passed, 49 s
           fail unlisted/func: 1881 crossings with no [[crossing]] entry: ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail dsr_lane: build/signoff/dsr_lane/report.json says FAIL, but changed since: rtl/common/dsr_pixel_distribution.sv
   ERROR record       0 of 1 items passed, 0 s

The crossings check also fails its ``synchroniser/reg_req`` item, because
the first register-port stage fans out to the register file, and its
``reset/rst_n`` item in ``shift``, where the register port's flops are
reached from ``reg_rst_n``.

Setup, hold, clocks, electrical, routing, antenna, grid, drc and lvs passed.
The worst hold was thin, 0.025 ns at the fast corner from ``scan_in[9]`` into
the first register of its chain, against 0.101 ns on the global routes. That
led to run T3.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - value
   * - setup WNS at slow
     - +0.997 ns, ``scan_in[8]`` into ``u_register_port.access_address[5]``
   * - hold at slow, typical, fast
     - +0.130, +0.065, +0.025 ns
   * - standard-cell area, fill aside
     - 133,164 um2
   * - wire length, vias
     - 841 mm, 55,899
   * - power at the workload
     - 71.2 mW, 65.5 mW of it in the lanes and FIFOs
   * - static drop
     - 0.84 mV (0.07%)
   * - router and DRC markers
     - 0, 0

Density was not checked.
