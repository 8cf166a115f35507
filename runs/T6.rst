T6: top of release 1.1, REVISION patch and spare cells by a functional ECO
==========================================================================

Release 1.1 adds ``REVISION`` at register address 0x04 and five spare groups
to the routed top of run T5. The patch is a script of netlist edits
(``eco/flow/isabela_dsr/patch.tcl``): the 16 tie cells of the
``revision_code`` wrapper, the decode of 0x04 from the address flops (one
NOR4, one NOR3 and one AND3 beside those flops), and for each of the eight
field bits an A21O that ANDs the decode with the bit and ORs it into the D
input of its read-data flop. This is exact because 1.0 reads 0 at 0x04, and
sign-off's equivalence with the synthesized 1.1 RTL proves it. The ECO then
places the spare groups, routes the changed nets, repairs in ``func`` and
``shift`` with every 1.0 cell fixed, and fills the free sites again, as for
the lane (``L6.rst``). The top's ``[frozen]`` table keeps placement, pins,
outline and clock tree against T5's DEF, with the ten spare flops as the only
exception. The lanes are those of run L6.

The decode was first placed beside the read-data flops, about 700 um up the
south channel from the address flops. The address nets then stretched, and
the repair put 9 buffers on 1.0 address nets and 15 hold buffers on 1.0
paths, since shift hold at fast fell to 0.049 ns against the repair's margin
of 0.05 ns. Beside the address flops only the new select net runs the long
way, and the repair added one buffer on it and sized the AND3 up.

.. list-table::
   :header-rows: 1

   * - figure
     - T5
     - T6
   * - setup WNS at slow, func (ns)
     - +1.269
     - +1.265
   * - setup WNS at slow, shift (ns)
     - +20.536
     - +20.533
   * - TNS, both modes (ns)
     - 0
     - 0
   * - hold at slow, func and shift (ns)
     - +0.392, +0.134
     - +0.392, +0.134
   * - hold at fast, func and shift (ns)
     - +0.113, +0.037
     - +0.113, +0.038
   * - worst data edge at slow (ns)
     - 0.696 (bound 0.9)
     - 0.696
   * - Activ, GatPoly density (%)
     - 35.59, 19.45
     - 35.61, 19.42
   * - Metal1 to Metal5 density (%)
     - 39.34, 38.08, 40.55, 45.05, 43.24
     - 39.32, 38.06, 40.54, 45.04, 43.23
   * - TopMetal1, TopMetal2 density (%)
     - 43.85, 50.92
     - 43.85, 50.92
   * - cells added, removed, moved, resized
     -
     - 103 in the DEF (95 by sign-off's count), 0, 0, 0
   * - nets rerouted
     -
     - 121 (40 new, 16 with other pins, the rest neighbours)
   * - fillers removed, added
     -
     - 147, 92
   * - spare cells
     -
     - 5 groups of 15
   * - patch cells
     -
     - 27, and one buffer of the repair
   * - placed instances
     - 7,646
     - 7,749
   * - standard-cell area (um2)
     - 140,366
     - 141,676
   * - die area (um2)
     - 7,023,198
     - 7,023,198
   * - static IR drop
     - 0.076%
     - 0.076%

Sign-off counts 95 cells added, eight fewer than the DEF holds: the eight
tie cells of the revision pairs whose outputs are open have no net, so a
count by connection does not see them. The own check ``revision-ties`` finds
all 16 in the DEF, placed, with each field bit on one cell of its pair and
the field reading 0x0000_0001.

Register port nets and the global route
---------------------------------------

Global routing of the top reports 3,235 tracks of overflow, 99.4% of it on
the vertical edges of the four gcell columns over the 24.96 um channel
between the south lanes. ``make port-nets`` measured the routed layout of
T6, whose wires in the channel are T5's, and the logs of T5's routing
(report in ``build/own_checks_eco/port_nets/``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - register port nets measured
     - 69 port nets and the 68 nets behind their port buffers (the eight
       unread ``reg_wdata[31:24]`` carry no wire)
     - final DEF
   * - routed against Manhattan length
     - 21,995 um against 20,784 um (1.058), port nets 1.006, worst 1.46
     - final DEF
   * - global router's capacity across the channel
     - 53 tracks a gcell row, usage 70 to 90 (median 76)
     - global route's congestion report
   * - layer derating in the global route
     - 53% off Metal2, 23% off Metal4
     - global route's log
   * - free vertical tracks in the channel
     - 102.6 (Metal2 49.8, Metal4 49.8, TopMetal1 3.0), 85 clear of supply
       shapes over the whole height
     - final DEF
   * - wires across each of nine cuts along the channel
     - 72 to 88, of them 0 to 54 from the port's nets
     - final DEF
   * - detailed route of T5
     - 1,724, 1,078, 961, 586, 515 and 63 markers in the first route's six
       iterations, then 29 short routes after repairs, ending at 0
     - route stage's log
   * - ECO routes of T6
     - 111, 18, 0 markers in the patch's route; 1, 0 in the func repair
     - ECO stages' logs

The overflow is the global router's capacity model, not crowding. With the
flow's layer adjustments the router counts 53 tracks across the channel,
where the DEF leaves 103 free and 85 clear over the full height. Its usage
of about 76 is the real demand, since the detailed route carries 72 to 88
wires across every cut and closes with no marker. The port's nets run only
6% over their Manhattan length, so they are not pushed round, and most
wires in the channel belong to the register port's own logic: its 209 cells
are placed in the channel, and 158 of the 295 nets along it join them.

The run was part of the same ``make signoff`` as L6, 1,273 s on 8 threads.
Lines of its log:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 60 s
   PASS  frozen       5 of 5 items passed, 74 s
           note: clock_tree: frozen.except allows 10 changes
   PASS  mutants      2 of 2 items passed, 794 s
   PASS  drc          3 of 3 items passed, 1273 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS isabela_dsr: 31 passed; not applicable: rebuilt, faults, record

The equivalence check compares the patched top with the synthesized 1.1 RTL,
whose ``revision_code`` keeps its hierarchy and its 16 tie cells, and so
proves the patch. Its structure check lists no constant output or undriven
net for the open tie cells and spare cells.
