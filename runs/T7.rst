T7: metal-only change on the 1.1 top, qualification
===================================================

Run T7 makes the change that ``METAL`` exists for on the routed top of
release 1.1 (run T6) and signs it off. ``REVISION`` bit 8 (``METAL`` bit 0)
moves from its tie-low cell to its tie-high cell, so that the field reads
0x0000_0101 on IHP. It is a qualification of the metal-only path and not a
release: release 1.1 stays the product, and the lanes are those of run L6.

``eco/metal/flow/edit.tcl`` finds the bit's net from the A2 pin of
``u_register_file.revision_read_8``, its driver ``u_metal0_low`` and the
partner ``u_metal0_high``, clears ``dont_touch`` on both, moves the net from
``u_metal0_low/L_LO`` to ``u_metal0_high/L_HI``, sets the flag again and
destroys the net's wire. The router's incremental session
(``eco/flow/common/route.tcl``) routed the one net without wires and ended
with no marker and no antenna violation. ``eco/metal/flow/finish.tcl``
writes the database and extracts both corners without touching a cell or
filler, and the GDS is merged with L6's lane and filled again.

The router moved one neighbour, ``net3718`` (from ``load_slew3722/X`` to
the D pin of ``u_register_port.read_data[30]``), whose Metal2 riser at
x = 1,509.12 um now steps aside around the bit's new Via2 and rejoins over
two Metal3 jogs of 1.44 um. The bit's net itself left its Metal3 run at
y = 900.48 um for one starting at the tie-high cell, 3.84 um east of the
tie-low cell.

.. image:: ../doc/images/isabela_dsr_metal_zoom.png
   :alt: the bit's net and net3718 in release 1.1 and in run T7

.. code-block:: text

   connections changed: 1
     u_register_file.revision_metal\[0\]
   rerouted: 2
     net3718
     u_register_file.revision_metal\[0\]

.. list-table::
   :header-rows: 1

   * - figure
     - T6 (release 1.1)
     - T7
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, ``[frozen]`` with ``base_layers``, no exception
   * - ``REVISION`` from the ties (``revision-ties``)
     - 0x0000_0001
     - 0x0000_0101
   * - nets with changed connections, rerouted
     - 
     - 1, 2
   * - cells added, removed, moved, resized (DEF)
     - 
     - 0, 0, 0, 0
   * - wire on Metal2, Metal3 (um)
     - 117,359.54, 257,260.35
     - 117,360.11, 257,260.59
   * - wire on Metal4, Metal5, TopMetal1, TopMetal2 (um)
     - 147,322.49, 313,597.61, 18,084.76, 14,748.52
     - unchanged
   * - Via1, Via2, Via3, Via4
     - 21,985, 23,476, 7,161, 5,131
     - 21,985, 23,480, 7,161, 5,131
   * - Metal3 fill (tiles, um2)
     - 21,272, 316,127
     - 21,271, 316,123
   * - fill on Metal1, Metal2, Metal4, Metal5, TopMetal1, TopMetal2
     - 30,385, 26,230, 26,048, 18,416, 4,396, 3,853 tiles
     - unchanged
   * - density Metal1 to Metal5 (%)
     - 39.26, 38.05, 40.54, 45.04, 43.23
     - unchanged
   * - layers that differ from 1.1's record
     - 
     - Metal1, Via1, Metal2, Via2, Metal3, Metal3 fill
   * - base layers (Activ, GatPoly, Cont, pSD, NWell)
     - ``runs/base_layers.csv``
     - equal to the record
   * - setup at slow, func and shift (ns)
     - +1.265, +20.533
     - +1.265, +20.533
   * - setup at fast, func (ns)
     - +3.361
     - +3.361
   * - hold at slow, func and shift (ns)
     - +0.392, +0.134
     - +0.392, +0.134
   * - hold at fast, func and shift (ns)
     - +0.113, +0.038
     - +0.113, +0.038
   * - flat timing, setup and hold, func at slow
     - +0.967, +0.331
     - +0.967, +0.331
   * - flat timing, setup and hold, func at fast
     - +3.384, +0.094
     - +3.384, +0.094
   * - flat timing, setup and hold, shift at slow
     - +20.580, +0.066
     - +20.580, +0.066
   * - flat timing, setup and hold, shift at fast
     - +25.502, +0.013
     - +25.502, +0.013
   * - worst data edge at slow (ns)
     - 0.696
     - 0.696
   * - IR drop (%)
     - 0.076
     - 0.076

Every sign-off slack of T7 is within 0.2 ps of T6's, and flat timing on T7's
own extraction gives T6's figures to the picosecond in both modes at both
corners, so the rerouted neighbour costs no hold. Sign-off's ``frozen`` check
reports 0 changes for base layers, placement, pins, outline and clock tree.
Its cell count gives 1 added and 1 removed, because it counts cells from the
netlist and a tie cell whose output drives no net is not in it: at 1.1 the
tie-high cell was open, in T7 the tie-low cell is. Both stand in the DEF
where 1.1 placed them.

The 1.1 testbench ran its twelve sign-off runs on the RTL whose IHP wrapper
gives ``METAL`` 1 (``eco/metal/rtl/ihp/revision_code.sv``) with
``+revision=00000101``, on RTL and on the routed netlist, and read
0x0000_0101 after every reset release. Equivalence proved the routed netlist
against the synthesized RTL with ``METAL`` 1. The own checks of
``make own-checks-metal`` passed: ``revision-ties`` read 0x0000_0101,
``base-layers`` equalled 1.1's record, ``flat-timing`` read T7's sign-off
extraction with L6's, and ``cycle-match`` matched the routed netlist's voxel
stream with the sky130 reference.

The figures are from ``make metal`` at commit ``e2a8db2`` in the reissue run
(``release_1.1.1.rst``), after ``make signoff`` had rebuilt 1.1 there. The
router's stages of the change took under 2 s, the fill 146 s, and the whole
target 1,322 s, most of it sign-off's DRC (1,050 s). Not checked: the lane,
which the change does not touch, was not signed off again for T7, and the
change was not compared with a second router.
