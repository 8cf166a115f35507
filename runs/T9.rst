T9: release 1.3, the top laid out anew from the 1.3 RTL
========================================================

Run T9 lays out the top of release 1.3 from its RTL with the top flow of
release 1.0 and the views of the 1.1 lane (run L6), and then adds the spare
groups of release 1.1 on filler sites. The floorplan, pins, lanes and FIFOs
stand where runs T5 to T8 have them, and the lanes are L6's, unchanged in
every layer. It is built by ``make top-1.3`` in ``build/r13/pnr`` (place and
route) and ``build/r13/isabela_dsr`` (spares, GDS and fill), and its figures
below are from the whole sign-off of commit ``5aac8b6`` in the working tree,
which the release run repeated (``release_1.3.rst``).

The 1.3 RTL adds about 210 flops to the geometry set-up, the copy of the ten
geometry registers taken when a stack begins, and changes the register port's
synchronizers into ``reg_clk``. Synthesis gives 3,688 cells against 3,463 for
the 1.2 RTL, and 3,520 logic cells against 3,306.

The first build lost the sixteen tie cells of the ``REVISION`` wrapper: the
floorplan's tie repair replaced the eight driving cells by cells of its own
and removed the eight open ones, so ``revision-ties`` found no pair. The
floorplan now sets the wrapper's cells ``dont_touch`` before the repair, and
placement moves each open cell onto its partner after global placement, so
that detailed placement puts it beside it. Each pair then stands within 4 um
next to the read logic in the spine, and the check reads 0x0000_0201.

.. list-table::
   :header-rows: 1

   * - figure
     - T9
     - T8 (release 1.2)
   * - setup slack, ``func``, slow (ns)
     - +1.537
     - +1.265
   * - worst hold slack (ns)
     - +0.076 (``shift``, fast)
     - +0.038 (``shift``, fast)
   * - flat hold across both levels (ns)
     - +0.037 (``shift``, fast)
     - +0.013 (``shift``, fast)
   * - worst data transition, slow (ns)
     - 0.692
     - 0.696
   * - static drop, worst rail
     - 0.074%
     - 0.076%
   * - power on the workload, ``func``, typical (mW)
     - 71.19
     - 71.27
   * - placed instances
     - 8,248
     - 7,749
   * - logic cells
     - 3,520
     - 3,306
   * - standard-cell area (um2)
     - 156,341
     - 141,676
   * - global-route overflow
     - 1,116 gcell edges, 3,308 tracks
     - T5's, 1,049 gcell edges, 3,235 tracks
   * - router and kit DRC markers, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - scan chains of the top
     - 771 and 771 flops
     - 667 and 667 flops

The spare groups took 104 fillers' sites. Their places follow the centres of
the same units as in release 1.1, which moved by up to 60 um with the new
placement (``doc/integration.rst``). The port-net report
(own check ``port-nets``) reads the overflow as T5's was read: the channel
between the south lanes, where the global router counts fewer tracks than
the DEF leaves free, and the detailed route ends with no marker.

Sign-off passed every check of both levels, 30 at each, with ``frozen`` not
applicable at the top, whose layout is new. The own checks of release 1.3
passed, among them the cycle match of the RTL, synthesized and routed
netlists with 1.1's sky130 reference (16,576 words equal), ``revision-ties``
at ``METAL`` 2, ``flat-timing`` at every corner in both modes,
``antenna-strict`` and ``fill-flat`` on both filled GDS, and ``full-layers``
against the record written from this run (``full_layers_1.3.csv``).
