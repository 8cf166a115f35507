L5: lane with a data-transition bound, post-route repair and metal fill
========================================================================

Run L4 left data edges of up to 1.23 ns at the slow corner, where one gate on
the lerp fraction fan-out spent 1.42 ns driving 119 fF in run L3. The lane's
GDS was not filled, and the kit's density rules were not run: Metal1 and
Metal2 were just under their 35% minimum, Metal5 was at 9.8%, TopMetal1 at
5.8% and TopMetal2, which the lane does not route, at 0%.

The constraints now bound every data edge at 0.9 ns (``specification.rst``,
Levels and clocks). Repair before routing aims at 60% of the bound, and a new
ECO stage repairs on extracted wires after routing, once in ``func`` and once
in ``shift``. The flow's extraction first read far less resistance than
sign-off's, because the platform's wire values give a cut 2 ohm where the
technology LEF gives 20. With the LEF's values in every stage, the flow and
sign-off agree. A fill stage adds Metal1 to TopMetal2 tiles on the kit's
filler datatype, clear of the banks on Metal1 to Metal4 and of the pin edge,
and TopMetal2 only between 11 um bands that the top's stripes cross
(``floorplan.rst``, Fill). Sign-off reads the filled GDS with
``[decks] density = true``.

The RTL change of commit ``b75b4ac`` is in the top, and the lane gained only
the assertion ``one_close_pending``, so the lane's netlist is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - L4
     - L5
   * - setup WNS at slow, func (ns)
     - +1.168
     - +0.967
   * - TNS (ns)
     - 0
     - 0
   * - hold at fast, func and shift (ns)
     - +0.077
     - +0.092
   * - hold at slow (ns)
     - +0.271
     - +0.326
   * - worst data edge at slow (ns)
     - 1.23
     - 0.688 (bound 0.9)
   * - Activ, GatPoly density (%)
     - 37.6, 19.1
     - 37.6, 19.0
   * - Metal1 to Metal5 density (%)
     - 34.0, 32.4, 36.7, 36.5, 9.8
     - 38.0, 36.1, 40.7, 44.4, 45.6
   * - TopMetal1, TopMetal2 density (%)
     - 5.8, 0.0
     - 45.1, 39.2
   * - strict antenna deck, markers
     - 0
     - 0 (own check ``antenna-strict``)
   * - die area (um2)
     - 1,458,086
     - 1,458,086 (goal at most 1,460,000, passed)
   * - standard-cell area (um2)
     - 228,232
     - 230,146
   * - static IR drop
     - 0.051%
     - 0.043%

Setup lost 0.2 ns on the same kind of path as in L4, from a tap aligner
fraction register through the interpolator's x stage, which repair now
buffers for the bound where it fans out. It still meets with 10% of the
period in hand.

The run was part of ``make signoff SIGNOFF_OPTIONS=--record`` from a clean
clone of commit ``1d3d129``, 450 s with 8 threads. Its last lines:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 257 s
   PASS  gatesim      24 of 24 items passed, 314 s
   PASS  mutants      2 of 2 items passed, 374 s
   PASS  drc          3 of 3 items passed, 450 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dsr_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The L4 densities are those of the kit's density deck on the unfilled L4 GDS,
run by hand; the L5 densities are sign-off's. The L4 data edge was measured
on L4's layout with sign-off's slow parasitics, since L4's constraints set no
bound.
