T8: release 1.2, the lane-3 close fix in metal alone
=====================================================

Run T8 makes release 1.2 on the routed top of release 1.1 (run T6). The pixel
distribution's release rule changes so that a held ``cam_first`` after a
close waits for every lane's credit whether or not a stack takes it, and
``REVISION`` bit 8 (``METAL`` bit 0) moves to its tie-high cell, so the
register reads 0x0000_0101. The lanes are those of run L6, unchanged in every
layer.

The 1.1 netlist already computes the credit term of the new rule. Gate
``_2664_`` gives ``(close_held AND NOT (credit[1] AND credit[2] AND
credit[3])) OR NOT credit[0]``, the condition in which credit blocks a
release, and two gates AND it with ``first_forward``: ``_2665_`` (the release
that sets the next ``close_held`` and ``!forward_first``) and ``_4230_`` (the
stay term of ``hold_state[1]``, which also feeds ``cam_ready``). The 1.2 rule
is the 1.1 rule with ``first_forward`` replaced by ``first_forward OR
close_held`` in those two gates alone. ``_2666_``, which forms
``forward_first``, and ``_2679_`` (``stack_take``) keep the real
``first_forward``. The change therefore needs one NOR2 and one inverter and
no tap on a ``credit`` net:

.. list-table::
   :header-rows: 1

   * - cell
     - place (um)
     - inputs
     - output
   * - ``spare_fifo_west_0_nor2_0`` (sg13g2_nor2_1)
     - 1,369.92, 1,168.02
     - ``first_forward``, ``close_held``
     - ``first_or_close_n``
   * - ``spare_fifo_west_0_inv_0`` (sg13g2_inv_1)
     - 1,372.32, 1,164.24
     - ``first_or_close_n``
     - ``first_or_close`` to ``_2665_/A1`` and ``_4230_/A``

The west FIFO stack's group stands 40 to 70 um from the release logic
(``first_forward`` at 1,307.5, 1,171.8 um, ``close_held`` at 1,335.8,
1,183.1 um). The camera group is 1,140 um away and was not used.
``eco/1.2/flow/edit.tcl`` finds the gates from the RTL nets, checks each by
cell type and connection, and stops on anything else. It moves the two spare
inputs off their tie-low nets, connects the new nets, moves ``METAL`` bit 0
as run T7 did, and destroys the wire of every changed net.
``eco/1.2/flow/route.tcl`` routes them in an incremental session without
antenna diodes (a violation would be mended by a jumper and otherwise stop
the stage) and stops on any marker or on any cell whose master, place or
orientation changed. Equivalence with the 1.2 reference passed on the first
patch.

.. image:: ../doc/images/isabela_dsr_1.2_zoom.png
   :alt: the two spare cells and the changed nets in release 1.1 and in release 1.2

.. code-block:: text

   spare cells used 2, cells added 0, removed 0, moved 0, resized 0
   added: 2
     u_pixel_distribution.first_or_close
     u_pixel_distribution.first_or_close_n
   connections changed: 5
     spare_fifo_west_0_low_1
     spare_fifo_west_0_low_2
     u_pixel_distribution.close_held
     u_pixel_distribution.first_forward
     u_register_file.revision_metal\[0\]
   rerouted besides those: net3718

The router moved one neighbour, ``net3718`` (the D net of
``u_register_port.read_data[30]``), the same as in T7.

.. list-table::
   :header-rows: 1

   * - new or changed net
     - length measured in 1.1 (um)
     - routed (um)
     - load at slow (fF)
     - slew at slow (ns)
   * - ``first_or_close_n``
     - 5.64
     - 4.38
     - 3.47
     - 0.092
   * - ``first_or_close``
     - 57.95
     - 57.90
     - 13.69
     - 0.100
   * - ``first_forward``
     - 69.02 + branch 25.86
     - 89.22
     - 23.59
     - 0.167
   * - ``close_held``
     - 47.33 + branch 29.06
     - 76.61
     - 23.01
     - 0.166

Every new net stays far inside the 0.9 ns bound at slow. The new paths, at
slow and fast in ``func`` (``build/r12/isabela_dsr/reports/new_paths.txt``):

.. list-table::
   :header-rows: 1

   * - path
     - setup at slow (ns)
     - hold at fast (ns)
   * - ``credit`` flops to ``cam_ready``, ``hold_state[1]``, ``close_held``
     - +4.308, +7.425, +7.478
     - +0.585, +0.388, +0.383
   * - ``close_held`` and ``first_forward`` through the spare cells
     - +4.707 (to ``cam_ready``)
     - +0.287 (to ``close_held``)
   * - ``cam_valid``, ``cam_first`` to ``cam_ready`` (3.8 ns budget)
     - +3.490, +3.792
     - +0.226, +0.161 (to ``beat_valid``, ``beat_first``)

In ``shift`` the register paths have over 43 ns of setup and the camera
ports over 26 ns, and hold is within 11 ps of ``func``'s (``cam_first`` to
``beat_first`` +0.172 ns at fast).

.. list-table::
   :header-rows: 1

   * - figure
     - T6 (release 1.1)
     - T8 (release 1.2)
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, ``[frozen]`` with ``base_layers``, no exception
   * - ``REVISION`` from the ties (``revision-ties``)
     - 0x0000_0001
     - 0x0000_0101
   * - spare cells used, nets added, connections changed, rerouted
     - 
     - 2, 2, 5, 6
   * - cells added, removed, moved, resized (DEF)
     - 
     - 0, 0, 0, 0
   * - wire on Metal2, Metal3, Metal4 (um)
     - 117,359.54, 257,260.35, 147,322.49
     - 117,373.25, 257,350.66, 147,329.64
   * - wire on Metal5, TopMetal1, TopMetal2 (um)
     - 313,597.61, 18,084.76, 14,748.52
     - unchanged
   * - Via1, Via2, Via3, Via4
     - 21,985, 23,476, 7,161, 5,131
     - 21,987, 23,482, 7,163, 5,131
   * - fill on Metal2, Metal3, Metal4 (tiles)
     - 26,230, 21,272, 26,048
     - 26,231, 21,269, 26,053
   * - fill on Metal1, Metal5, TopMetal1, TopMetal2
     - 30,385, 18,416, 4,396, 3,853 tiles
     - unchanged
   * - density Metal1 to Metal5 (%)
     - 39.26, 38.05, 40.54, 45.04, 43.23
     - unchanged
   * - layers that differ from 1.1's record
     - 
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, and the fill of
       Metal2, Metal3 and Metal4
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
   * - IR drop (%)
     - 0.076
     - 0.076

Metal1 changes only where the new Via1 cuts land on cell pins. Sign-off's
``frozen`` check reports 0 changes for base layers, placement, pins, outline
and clock tree. Its cell count gives 1 added and 1 removed for the same
reason as in T7: it counts cells from the netlist, where a tie cell whose
output drives nothing does not appear. The lane was signed off again under
1.2's configuration on L6's layout, with L6's figures.

Spare cells left after 1.2 (``doc/integration.rst``): the west FIFO group
keeps one NOR2, one inverter, two NAND2, the MUX2, AOI21, OAI21 and both
flops; every other group of the top and every lane group is as 1.1 placed it.

The figures come from ``make top-1.2``, ``make signoff-1.2-top`` and
``make own-checks-1.2`` in the working checkout at commit ``3e61f7e``. The
release run (``release_1.2.rst``) rebuilt T8 from a depth-1 clone of
``be4540d``, with a filled GDS byte for byte the same and the same sign-off
figures. The router's stages took
under 2 s, the fill 143 s, the lane's sign-off 391 s and the top's 999 s
(DRC 994 s). Not checked in this run: the route stage's jumper mend of an
antenna never ran, because no violation came up. Its guards were later given
bad inputs of their own (``make route-1.2-bad``, ``rebuild_1.2.rst``).
