L6: lane of release 1.1, spare cells by a functional ECO
========================================================

Release 1.1 adds ten spare groups to the routed lane of run L5, two for each
of its five units, and changes nothing else of the lane. The ECO stage reads
L5's routed database, fixes every placed cell and keeps it from resizing,
puts each spare cell on the run of filler sites nearest its unit's centre,
routes the 40 new tie nets with an incremental global route and detailed
route, repairs on extracted wires in ``func`` and then ``shift`` with only
new cells placed, and fills the free sites again. Neither repair round found
anything to change. The lane's ``[frozen]`` table keeps logic, placement,
pins, outline and clock tree against L5's DEF, with the 20 spare flops as the
only exception (new registers with clock, data and reset tied low).

.. list-table::
   :header-rows: 1

   * - figure
     - L5
     - L6
   * - setup WNS at slow, func (ns)
     - +0.967
     - +0.967
   * - setup WNS at slow, shift (ns)
     - +20.837
     - +20.836
   * - TNS, both modes (ns)
     - 0
     - 0
   * - hold at slow, func and shift (ns)
     - +0.326
     - +0.325
   * - hold at fast, func and shift (ns)
     - +0.092
     - +0.092
   * - worst data edge at slow (ns)
     - 0.688 (bound 0.9)
     - 0.688
   * - Activ, GatPoly density (%)
     - 37.58, 19.04
     - 37.60, 19.01
   * - Metal1 to Metal5 density (%)
     - 37.96, 36.12, 40.73, 44.35, 45.62
     - 37.95, 36.09, 40.73, 44.34, 45.62
   * - TopMetal1, TopMetal2 density (%)
     - 45.10, 39.17
     - 45.10, 39.17
   * - cells added, removed, moved, resized
     -
     - 150, 0, 0, 0
   * - nets rerouted
     -
     - 88 (40 new tie nets, 48 neighbours)
   * - fillers removed, added
     -
     - 236, 80
   * - spare cells
     -
     - 10 groups of 15 (two NAND2, two NOR2, two inverters, MUX2, AOI21,
       OAI21, two flops, four tie-low cells)
   * - placed instances
     - 15,740
     - 15,890
   * - standard-cell area (um2)
     - 230,146
     - 232,250
   * - die area (um2)
     - 1,458,086
     - 1,458,086
   * - static IR drop
     - 0.043%
     - 0.043%

The 48 neighbours are nets whose pins did not change but whose wires the
router moved to reach the spare cells' pins, three of them clock nets of the
tree's leaves. Their drivers, loads and the tree's cells and sinks are L5's,
which ``[frozen]`` clock_tree confirms. Every group lies within about 125 um
of its unit's centre (``doc/integration.rst``).

The run was part of ``make signoff SIGNOFF_OPTIONS=--record`` from a
``git clone --depth 1`` of commit ``91c788d``, which first built the 1.0 base
of both levels from the checkout, 504 s on 8 threads. Its GDS, DEF and
figures equal those of the working build of the same commit. Lines of its
log:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 36 s
   PASS  frozen       6 of 6 items passed, 60 s
           note: logic: frozen.except allows 20 changes
           note: clock_tree: frozen.except allows 20 changes
   PASS  mutants      2 of 2 items passed, 448 s
   PASS  drc          3 of 3 items passed, 504 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dsr_lane: 30 passed; not applicable: rebuilt, levels, faults, record

The figures of the L5 column are those of ``runs/L5.rst``. The spare cells
add 2,105 um2 of cell area and change no timing figure by more than 1 ps.
Structure, crossings and equivalence say nothing of the spare cells: their
outputs drive no net, and the lane's logic compares with L5's netlist
register by register.
