T5: top with the data-transition bound, fill, and the close fix
================================================================

The top took the same changes as lane run L5: the 0.9 ns bound on data
edges, repair to 60% of it before routing, the ECO stage after routing in
``func`` and ``shift``, the technology LEF's cut resistances, and the fill
stage. Run T4 had data edges of up to 1.90 ns on the register port's read
data, and its TopMetal2 stripes covered 13.4% against the kit's 25%.

Three changes were particular to the top.

* The stripes moved 5.67 um up, so that they lie symmetric about the die's
  centre line and cross all four lanes, mirrored or not, at the same lane
  heights, where the lanes' TopMetal2 fill leaves bands. The top keeps its
  router off that fill by 27 TopMetal2 obstructions a lane. Obstructions in
  the lane's abstract made the grid builder cut every stripe over the lanes
  and join no lane supply pin (PDN-0233), so they stand in the top instead.
  Two wires of T4 crossed the south lanes on TopMetal2 and now route over the
  spine. Sign-off does not hold them to the lanes' fill, since it reads a lane
  as a black box, so the own check ``fill-flat`` runs the kit's fill rules
  flat: on a layout with one such wire it gave 116 TM2Fil.c markers where
  sign-off's DRC passed.
* The register port's clock mux took ``clk`` 900 um from its tree driver.
  With the bound, that input's edge (0.90 ns) failed in ``func``, where the
  mux does not select it and the pin counts as data. It gets a buffer half
  way.
* In ``shift`` the register port's flops are clocked from ``clk`` through
  that mux, a tree that hold repair in ``func`` never times; 11 hold paths
  from ``reg_addr`` missed by up to 0.256 ns at fast. The ECO stage's
  ``shift`` session now also repairs hold.

The RTL of this run has the fix of commit ``b75b4ac``: after a close the held
``cam_first`` waits for every lane's credit, since lane 3 could receive a
second close while one waited (``model_check.rst``, M-5; testbench run
``two_closes``).

.. list-table::
   :header-rows: 1

   * - figure
     - T4
     - T5
   * - setup WNS at slow, func (ns)
     - +1.099
     - +1.269
   * - TNS (ns)
     - 0
     - 0
   * - hold at fast (ns)
     - +0.098 (shift), +0.128 (func)
     - +0.037 (shift), +0.113 (func)
   * - hold at slow (ns)
     - +0.345 (shift), +0.424 (func)
     - +0.134 (shift), +0.392 (func)
   * - worst data edge at slow (ns)
     - 1.90
     - 0.696 (bound 0.9)
   * - Activ, GatPoly density (%)
     - 35.6, 19.5
     - 35.6, 19.5
   * - Metal1 to Metal5 density (%)
     - 31.2, 28.6, 32.6, 32.2, 9.4
     - 39.3, 38.1, 40.6, 45.1, 43.2
   * - TopMetal1, TopMetal2 density (%)
     - 6.0, 13.4
     - 43.9, 50.9
   * - strict antenna deck, markers
     - 0
     - 0 (own check ``antenna-strict``)
   * - die area (um2)
     - 7,023,198
     - 7,023,198 (goal at most 7,030,000, passed)
   * - standard-cell area of the top (um2)
     - 133,952
     - 140,366
   * - static IR drop
     - 0.075%
     - 0.076%

Hold in ``shift`` at fast lost 0.06 ns, because the ECO stage's hold repair
aims at 0.05 ns and stops there. Global routing still reports 3,235 tracks
of overflow in the 24.96 um channel between the south lanes, which
carries the register port's 77 wires to the spine; detailed routing ends
with no marker, as in T2 to T4.

The run was part of ``make signoff SIGNOFF_OPTIONS=--record`` from a clean
clone of commit ``1d3d129``, 1,314 s with 8 threads, most of it the kit's
DRC deck with density. Its last lines:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 513 s
   PASS  coverage     3 of 3 items passed, 516 s
   PASS  mutants      2 of 2 items passed, 793 s
   PASS  drc          3 of 3 items passed, 1314 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS isabela_dsr: 30 passed; not applicable: frozen, rebuilt, faults, record

The T4 densities are those of the kit's density deck on the unfilled T4 GDS,
run by hand; the T5 densities are sign-off's. The T4 data edge was measured
on T4's layout with sign-off's slow parasitics, since T4's constraints set no
bound.
