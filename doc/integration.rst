Isabela-DSR integration
=======================

The block ``isabela_dsr`` is delivered to the chip as a hard macro of
3,021.12 x 2,324.70 um in IHP SG13G2. It holds four placements of the lane
partition ``dsr_lane``, four voxel FIFOs and the top's own logic, runs on one
supply pair (``VDD`` and ``VSS`` at 1.2 V) and is timed at 104 MHz on ``clk``
and 25 MHz on ``reg_clk``. The function is given in ``specification.rst``, the
ports and registers in ``interface.rst`` and the floorplans with their
derivation in ``floorplan.rst``.

Delivered views
---------------

``make handoff`` writes the hand-off of release 1.3, the views of both levels,
into ``build/handoff/``. They are made from the layouts of release 1.3 that
sign-off judged, the files named in ``release/1.3/signoff/dsr_lane.toml`` (the
lane of release 1.1, unchanged) and ``release/1.3/signoff/isabela_dsr.toml``. Each file is listed in
``build/handoff/MANIFEST.csv`` with the name of the hand-off, the release, the
target that made it, the commit, its SHA-256 and its size, and files of an
earlier hand-off that no stage makes any more are removed.

.. list-table::
   :header-rows: 1

   * - file in ``build/handoff/``
     - content
   * - ``isabela_dsr/isabela_dsr.gds``
     - layout of the top with the four lanes and all macros merged, exactly
       as sign-off read it
   * - ``isabela_dsr/isabela_dsr.lef``
     - abstract: outline, signal pins with their antenna areas, supply pins
       on TopMetal2, and an obstruction of Metal1 to TopMetal2 over the whole
       outline
   * - ``isabela_dsr/isabela_dsr.v``, ``isabela_dsr_pg.v``
     - routed netlist, and the same with supply pins for LVS, with the lanes
       as instances of ``dsr_lane``
   * - ``isabela_dsr/isabela_dsr_{slow,typ,fast}.lib``
     - timing model of the top in ``func``, one for each corner
   * - ``isabela_dsr/isabela_dsr_shift_{slow,typ,fast}.lib``
     - timing model of the top in ``shift``, one for each corner
   * - ``isabela_dsr/isabela_dsr_{slow,typ,fast}.spef``
     - parasitics of the top, one for each corner
   * - ``isabela_dsr/isabela_dsr_{func,shift}_{slow,typ,fast}.sdc``
     - constraints for each mode and corner, port budgets as plain numbers
   * - ``dsr_lane/dsr_lane.*``
     - the same set for the lane, needed to time or compare the top's
       netlist down to the lanes' cells
   * - ``sky130_reference/isabela_dsr.v``
     - flat sky130 reference netlist
   * - ``sky130_reference/synth_results.txt``, ``synth_cells.txt``,
       ``synth_paths.txt``
     - its synthesis report: totals, cells by type and the latest paths
   * - ``memory_map.rst``
     - the map table of the memories and clock cells of both kits, a copy of
       ``doc/memory_map.rst``
   * - ``MANIFEST.csv``
     - hand-off, release, file, target, commit, SHA-256 and bytes of each
       view

The corners are slow_1p08V_125C (``slow``), typ_1p20V_25C (``typ``) and
fast_1p32V_m40C (``fast``). The parasitics come from one nominal extraction
of the routed DEF with OpenROAD's extractor, with all capacitances scaled by
1.12 at the slow corner, 1.00 at the typical and 0.88 at the fast one, as in
sign-off. The timing models are written from each level's ``func.sdc`` and
``shift.sdc`` less the ``set_driving_cell`` line, which would otherwise count
the port driver into every arc, one session for each mode and corner.

Each timing model carries the 0.9 ns data transition bound of the
constraints as ``max_transition`` on every port that the constraints bound,
in the library's time unit, so the chip's timing checks the edges that it
drives into the block's inputs and loads onto its outputs against that
bound. The model writer gives each pin only the limit of the cells behind it
(about 2.5 ns). In the same session the bound that timing gives each port
under the model's constraints is listed, and ``flow/handoff/port_transition.py``
writes it into the model, keeping a cell's own limit where that is tighter.
The value is therefore taken from the constraints and not repeated in the
flow.

A port counts as a data port, and carries the bound, when an input or output
delay ties it to a clock whose data paths are bounded and no
``set_case_analysis`` holds it constant. Scan and reset ports count wherever
the constraints time them. The lane's outputs also have a port bound of
1.0 ns, and the tighter 0.9 ns applies. Clock ports keep the cells' limits.

.. list-table::
   :header-rows: 1

   * - level and mode
     - ports with the bound
     - ports without it
   * - ``dsr_lane``, ``func`` and ``shift``
     - 133 of 134
     - ``clk``
   * - ``isabela_dsr``, ``func``
     - 229 of 235
     - ``clk`` and ``reg_clk``, ``rst_n`` and ``reg_rst_n`` (timed by
       ``set_max_delay`` alone), ``scan_en`` and ``test_mode`` (held at 0)
   * - ``isabela_dsr``, ``shift``
     - 233 of 235
     - ``clk``, and ``test_mode`` (held at 1)

Before it writes the manifest, ``make handoff`` checks each level against its
sign-off report. The report must say PASS, the GDS and DEF must be the files
that sign-off read, and the wire capacitance of each SPEF must lie within
0.1% of sign-off's at that corner. All views are then read back in fresh
sessions of the router and of OpenSTA, and the top's timing models of both
modes must agree with flat timing of both levels at the top's ports within
20 ps. The read-back of each mode and corner also places one instance of the
level's model beside the routed netlist, reads the limit that OpenSTA gives
each of its pins, and fails unless every port that the hand-off SDC of that
mode and corner bounds carries a limit no larger than the bound. It finds the
bound ports in the SDC itself (input and output delays, clock bounds, port
bounds and constant ports), independently of the list made in the model
session.
``make handoff-bad`` shows each of these checks failing on views with faults
from ``tests/cases/handoff_readback/``, among them a lane model with the bound
taken off ``pix_valid``.

The hand-off of release 1.3 starts only after the own check
``full-layers-1.3`` has found every layer of both levels' filled GDS equal to
``runs/full_layers_1.3.csv``, the record of release 1.3, so it is made only
from a rebuild that equals the release. It carries release 1.1's sky130
reference, since the sky130 part keeps 1.1's RTL. Release 1.0's hand-off
(``HANDOFF_CONFIGS=signoff``) keeps its name, release 1.0, and has no such
condition. The hand-offs of releases 1.1 and 1.2 are made at commit
``1e66c5d``.

Placement and outline
---------------------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - aspect ratio
     - placed
   * - ``isabela_dsr``
     - 3,021.12 x 2,324.70
     - 1.2996:1
     - once on the chip
   * - ``dsr_lane``
     - 1,477.92 x 986.58
     - 1.498:1
     - four times inside the top

The views describe the block in orientation R0 with its origin at the lower
left corner of the die. The camera ports lie on the west edge, the voxel
stream on the east edge and the register port on the south edge. The north
edge has no pin. The camera budget of 3.8 ns assumes the camera receiver next
to the west edge, while the 4.8 ns of the voxel stream allow the frame writer
to stand across the die. The signal pins lie on the 0.42 um track grid on the
west and east edges and on the 0.48 um grid on the south edge, counted from
the block's origin, so the origin must be placed on the chip's track grid for
the pins to stay on track.

The abstract obstructs all layers from Metal1 to TopMetal2 over the whole
outline, because the top routes over the lanes on TopMetal2 and carries its
supply stripes there. The chip places no cell and routes no wire over the
block, and reaches the pins from outside the outline.

Inside the top the lanes stand two above and two below a central spine, each
with its pin edge towards the spine. The positions below are those of the
routed DEF of run T5, which every later top keeps, run T9 included.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - lower left (um)
     - orientation
   * - ``u_lane0``
     - north west
     - 20.16, 1,315.44
     - R0
   * - ``u_lane1``
     - south west
     - 20.16, 22.68
     - MX
   * - ``u_lane2``
     - north east
     - 1,523.04, 1,315.44
     - R0
   * - ``u_lane3``
     - south east
     - 1,523.04, 22.68
     - MX
   * - ``u_voxel_alignment.u_fifo0.u_sram``
     - west stack, upper
     - 864.96, 1,174.69
     - R0
   * - ``u_voxel_alignment.u_fifo1.u_sram``
     - west stack, lower
     - 864.96, 1,013.04
     - MX
   * - ``u_voxel_alignment.u_fifo2.u_sram``
     - east stack, upper
     - 2,367.84, 1,174.69
     - R0
   * - ``u_voxel_alignment.u_fifo3.u_sram``
     - east stack, lower
     - 2,367.84, 1,013.04
     - MX

The lanes stand 20.16 um from the west and east edges and 22.68 um from the
north and south edges, with a channel of 24.96 um between the two lanes of a
row. The spine is 306.18 um high (y 1,009.26 to 1,315.44) and holds the top's
logic and the two FIFO stacks. Rows are cut 3 um around every lane and FIFO,
and placement blockages extend the keep-out to 8 um along each FIFO's pin edge
and to 6 um along each lane's pin window. The lanes use Metal2 to Metal5 for
signals and TopMetal1 for their supply only, so the top crosses them on
TopMetal2 alone.

Pins
----

The block has 235 signal pins and two supply pins. Each signal pin is
1.0 x 0.2 um and touches the die edge, and neighbouring pins alternate between
the two layers of their edge. Pins are listed in order along the edge, each
bus from bit 0. Positions are pin centres in the routed DEF of run T5.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - count
     - span (um)
     - step (um)
     - layers
   * - west, south to north
     - ``scan_in[9:0]``, ``scan_out[9:0]``, ``scan_en``, ``test_mode``
     - 22
     - y 1,014.72 to 1,083.60
     - 3.28
     - Metal3, Metal5
   * - west
     - ``rst_n``, ``clk``
     - 2
     - y 1,086.96 and 1,090.32
     - 3.28
     - Metal3, Metal5
   * - west
     - ``cam_valid``, ``cam_ready``, ``cam_first``, ``cam_data[63:0]``
     - 67
     - y 1,093.68 to 1,309.98
     - 3.28
     - Metal3, Metal5
   * - east, south to north
     - ``vox_valid``, ``vox_ready``, ``vox_last``, ``vox_data[63:0]``
     - 67
     - y 1,015.56 to 1,309.14
     - 4.45
     - Metal3, Metal5
   * - south, west to east
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr[7:0]``
     - 12
     - x 1,478.40 to 1,488.00
     - 0.48 or 0.96
     - Metal2, Metal4
   * - south
     - ``reg_wdata[31:0]``
     - 32
     - x 1,488.48 to 1,514.88
     - 0.48 or 0.96
     - Metal2, Metal4
   * - south
     - ``reg_ack``, ``reg_rdata[31:0]``
     - 33
     - x 1,515.84 to 1,542.72
     - 0.48 or 0.96
     - Metal2, Metal4

The steps are averages, since each pin is snapped to its track. The south pins
span the channel between the two south lanes and 20 um to each side of it,
and their wires reach the spine up that channel. ``reg_wdata[31:24]`` reach no
gate inside the block, because no register has a writable field above bit 23.

Supplies
--------

The block has one supply pair. The memories' ``VDD!`` and ``VDDARRAY!`` join
``VDD`` and their ``VSS!`` joins ``VSS``, so the block needs no separate array
supply. The top's supply pins are its TopMetal2 stripes, which run across the
whole die from the west edge to the east edge. The chip's grid must join
every stripe at its ends on both edges, since TopMetal2 is the kit's top metal
and the abstract obstructs everything over the block. Centres are from the
routed DEF of run T5. They lie symmetric about the die's horizontal centre
line, which the lanes' TopMetal2 fill relies on, so the chip must not move
them. The hand-off LEF gives the exact shapes.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - shape
     - width (um)
     - pitch (um)
     - centres (um)
   * - ``VSS``
     - TopMetal2
     - 30 horizontal stripes from x 0 to 3,021.12
     - 5.0
     - 75.6
     - y 47.25 + 75.6 k, k = 0 to 29
   * - ``VDD``
     - TopMetal2
     - 30 horizontal stripes from x 0 to 3,021.12
     - 5.0
     - 75.6
     - y 85.05 + 75.6 k, k = 0 to 29

``VSS`` and ``VDD`` alternate every 37.8 um, with centres at y 9.45 + 37.8 k
for k = 1 to 60, and lie symmetric about the die's horizontal centre line, so
all four lanes meet them at the same heights, mirrored or not. Below them the top has Metal1 rails, TopMetal1 pairs over the
spine and the channels, and Metal5 stripes over the FIFOs. Each lane
brings its own grid with TopMetal1 stripes of 2.2 um at 75.6 um for each net,
which the top stripes join with two TopVia2 cuts at each crossing.

The stripes are 5.0 um wide because the kit's rule TM2.bR asks 5 um between
TopMetal2 lines that run side by side for over 50 um where one of them is
wider than 5 um. A wider line of the chip, such as a ring, must therefore keep
5 um from every TopMetal2 line beside it.

The specification allows a static drop of 3% of 1.2 V (36 mV) on each rail in
the block, 1.5% (18 mV) to each level, measured from that level's supply pins.
The measured drops in the first table under Figures are far below these
shares, and the two levels' worst figures together come to at most 0.12%
(1.43 mV) on either rail. Sign-off takes each level's supply pins as ideal
sources, so the drop of the chip's grid, package and bumps up to the stripes
comes on top of these figures. The estimate in ``floorplan.rst``, which feeds
each stripe at the two die edges alone, gives under 9 mV on each rail for the
top and at most 3.6 mA at a stripe's end.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - mode
     - frequency
     - period (ns)
     - uncertainty, setup and hold (ns)
     - clocks
   * - ``clk``
     - west
     - ``func``
     - 104 MHz
     - 9.615
     - 0.2885, 0.05
     - camera, lanes, FIFOs, voxel stream and registers
   * - ``reg_clk``
     - south
     - ``func``
     - 25 MHz
     - 40.0
     - 1.2, 0.05
     - register port front end
   * - ``clk``
     - west
     - ``shift``
     - 20 MHz
     - 50.0
     - 1.5, 0.05
     - every flop, the register port's through the clock mux

Both levels carry their own routed clock trees, so the chip delivers each
clock to one pin. Insertion delay and skew at the ports are listed under
Figures. The port budgets count from the mean clock arrival at the block's
registers, and the hand-off SDC and timing models include that arrival at each
corner, so the chip's timing needs no clock latency of its own for the block.
To meet the budgets as they stand, the chip's registers at the camera and
voxel ports should be clocked at about the block's mean arrival.

``reg_clk`` and ``clk`` are asynchronous. Each crossing between them is
synchronized inside the block or held stable by the four-phase handshake, so
the chip needs no phase relation between them. In ``shift`` the scan clock is
applied on ``clk``, and ``test_mode`` switches the register port's clock mux
to ``clk``. ``reg_clk`` then clocks nothing and is constrained like the other
tester inputs.

Resets
------

``rst_n`` (west edge) resets the core and ``reg_rst_n`` (south edge) the
register port's front end. Both are active low, asserted asynchronously and
released through a reset synchronizer in their own domain, two edges of that
domain's clock after the pin rises. Each must be held low for at least 160 ns,
four cycles of ``reg_clk`` and 16 of ``clk``. The two may be asserted and
released in any order and may overlap in any way. The outcome of each reset in
each phase of a register access is given in ``interface.rst``.

Inside the block each reset pin reaches only its synchronizer, on a path held
to 9.6 ns without a hold check, so the chip may drive the resets from any
source without a timing relation to the clocks. In ``shift``, ``test_mode``
bypasses both synchronizers. The resets then act on the flops directly and are
timed as tester inputs within the 20 ns budget.

Test mode and scan
------------------

``test_mode`` and ``scan_en`` are static inputs on the west edge. ``scan_en``
is also the test enable of the clock gates, so the gated branches run during
shift.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocking
   * - functional (``func``)
     - 0
     - 0
     - ``clk`` and ``reg_clk``, both reset synchronizers in use
   * - shift (``shift``)
     - 1
     - 1
     - the scan clock on ``clk`` for every flop, reset synchronizers
       bypassed
   * - capture
     - 1
     - 0
     - both register domains on ``clk``, timed in ``shift.sdc``

All flops of both levels are scan flops, and the SRAMs are not scanned. The
block has ten chains, each of at most 2,000 flops.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - flops
   * - 2l and 2l+1, for lane l from 0 to 3
     - ``scan_in[2l+1:2l]`` to ``scan_out[2l+1:2l]``
     - lane l, chain 2l in its west half and 2l+1 in its east half
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - the top's flops in the west half of the die
   * - 9
     - ``scan_in[9]`` to ``scan_out[9]``
     - the top's flops in the east half of the die

The chains are stitched by location after the first placement. A lane's flops
are split at its median x and ordered in strips two rows high from the pin
edge upwards, and the top's flops in strips of 37.8 um. Between the ports and
a lane's pins a chain passes through port and repair buffers only. A
synchronizer's first stage never ends a chain. All flops shift on ``clk``,
so no chain needs a lockup latch. The order of the flops is that of the routed
netlists, which hold each chain as connections to the flops' ``SCD`` pins. The
hand-off holds no separate scan description. Flop counts and chain lengths are
listed under Figures.

Port budgets
------------

A budget is the time spent outside the block, counted from the mean clock
arrival at the block's registers. The minimum delays are 0 in both modes, and
each input is taken as driven by ``sg13g2_buf_4``.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input and output delay, max (ns)
     - load (fF)
   * - ``cam_valid``, ``cam_first``, ``cam_data[63:0]``, ``cam_ready``
     - ``func``
     - ``clk``
     - 3.8
     - 10
   * - ``vox_ready``, ``vox_valid``, ``vox_last``, ``vox_data[63:0]``
     - ``func``
     - ``clk``
     - 4.8
     - 50
   * - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - ``func``
     - ``reg_clk``
     - 18.0
     - 20
   * - ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``func``
     - ``clk``
     - 4.81
     - 20
   * - ``rst_n``, ``reg_rst_n``
     - ``func``
     -
     - 9.6 to their synchronizers, no hold
     -
   * - every port but ``clk``
     - ``shift``
     - ``clk``
     - 20.0
     - 20

In ``func``, ``test_mode`` and ``scan_en`` are held at 0 by case analysis. In
``shift``, ``scan_en`` is left free, so capture cycles are timed on the scan
clock as well as the shift paths.

The project's constraints, ``constraints/isabela_dsr/func.sdc`` and
``shift.sdc``, compute each budget against the mean arrival of the built
tree, with the sign-off command's SDC procedures. They therefore need the
routed design and are not meant for the chip's own timing. The hand-off SDC,
``build/handoff/isabela_dsr/isabela_dsr_<mode>_<corner>.sdc``, holds the same
budgets as plain numbers with the insertion delay of that corner added (late
for maximum delays, early for minimum delays) and reads without any file of
the project. The lane's hand-off SDC holds the lane's own budgets (6.0 ns for
its data ports, 4.5 ns for ``rst_n``, ``scan_en`` and the scan ports, 25.0 ns
in ``shift``), which matter only for timing the lane alone and are derived in
``floorplan.rst``.

Both levels bound every data edge at 0.9 ns (``specification.rst``, Levels and
clocks), and the hand-off SDC of each mode and corner carries that bound. From
hand-off 1.1.1 on, the timing models carry it as well, on the ports listed
under Delivered views.

Memory BIST
-----------

The block holds 20 two-port SRAMs, the 16 slab banks of the lanes
(``RM_IHPSG13_2P_1024x32_c2_bm_bist``) and the four FIFOs of the top
(``RM_IHPSG13_2P_256x16_c2_bm_bist``). Their ``A_BIST_*`` and ``B_BIST_*``
inputs are tied to 0 by tie cells, so ``*_BIST_EN`` is 0 and the built-in test
is never selected. No BIST pin reaches a port of the block. The BIST is left
unused because the sky130 part has no memory BIST and its test program stays.
The other ties of the macros are given in ``memory_map.rst``.

Antenna protection
------------------

The ports of the block have no diode. The hand-off LEF gives the gate area
behind each connected input and the diffusion area of each output (see
Figures), so that the router of the chip can protect the nets it draws to
them. ``reg_wdata[31:24]`` connect to no gate.

Inside the top, each lane input and each gate that a lane output drives has
a diode of its own (``sg13g2_antennanp``) placed at the pin. The lanes'
abstracts state no antenna area that the router can trust, so without these
diodes a net across a lane's edge could break the rule in the merged layout
while the router's check passes. The router repairs any other net with
diodes, with 10% margin on the ratio. Sign-off's antenna check passes on both
levels, and the strict antenna check of ``checks.rst`` runs on the GDS of both
levels, where the top's holds the four lanes as drawn.

Fill and density
----------------

Both levels are filled after routing (``floorplan.rst``, Fill), on the kit's
filler datatype in each level's own top cell: Metal1 to Metal5, TopMetal1 and
TopMetal2, and no device fill, since both levels meet the Activ and GatPoly
rules without it. The hand-off GDS is the filled layout that sign-off read
with the kit's density rules on. Each lane carries TopMetal2 fill between
11 um bands that hold the top's stripes, so no chip wire may cross the block
on TopMetal2 other than the block's own stripes, which the abstract states by
obstructing the whole outline. The chip fills around the block and keeps its
fill outside the outline.

Every density rule of the kit passes on both levels. The top's densities,
listed under Figures, are those of the whole block with the four lanes
merged.

Revision register and spare cells
---------------------------------

The word at register address 0x04 is ``REVISION`` (``interface.rst``). On
release 1.3 its ``KIT`` field reads 1 and its ``METAL`` field 2. Each of the
field's eight bits comes from a pair of tie cells of its own, an
``sg13g2_tiehi`` and an ``sg13g2_tielo`` named
``u_register_file.u_revision_code.u_<field><bit>_high`` and ``_low``. The
bit's net is joined to one cell of the pair and the other cell's output is
left open. Synthesis keeps the wrapper, the floorplan keeps its cells out of
the tie repair, and placement puts the open cell of each pair beside the
driving one, next to the read logic in the spine. A metal-only change raises
``METAL`` by moving the bits' nets to the other cells of their pairs, in the
same change as the fix itself, so that software can tell the layouts apart.
The own check ``revision-ties`` reads the field from the routed DEF and
compares it with the release's value.

A layout of release 1.0 reads 0 at 0x04, the value of the sky130 part, so
release 1.1 replaces 1.0 for any IHP mask set.

Both levels carry spare cells for metal-only fixes. Each group has two
``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one ``sg13g2_mux2_1``, one
``sg13g2_a21oi_1``, one ``sg13g2_o21ai_1`` and two ``sg13g2_dfrbp_1``, with
every input, clock and reset pin tied low by four ``sg13g2_tielo`` of the
group and every output open. The flops are held in reset, so their state is
known and they stay off the clock trees and scan chains. Instances are named
``spare_<unit>_<group>_<cell>``. A fix joins the cells it needs with new metal
and moves their inputs from the tie cells to its own nets. The lane's groups
were placed by release 1.1's ECO, and the top's by the 1.3 flow on filler
sites of the routed top (``flow/isabela_dsr/spares.tcl``), at the centre of
the same units.

The spare cells and the unused cell of each revision pair are the only cells
of the layouts without a function. They are there for later metal-only
changes and for nothing else: every other cell drives logic, a register, a
macro, the clock tree, a scan chain or a port, or is a tie, tap, fill or
antenna cell. Their outputs drive no net, so sign-off's structure, crossing
and equivalence checks report nothing on them, and they need no entry in the
sign-off configurations. Only the lane's ``[frozen]`` table lists the spare
flops, as new registers that the 1.0 lane did not have.

.. list-table::
   :header-rows: 1

   * - level
     - group
     - placed at the centre of
     - cells in (um)
   * - lane
     - ``spare_plane_writer_0``, ``_1``
     - ``u_plane_writer``
     - x 746 to 828, y 329 to 412
   * - lane
     - ``spare_walker_0``, ``_1``
     - ``u_walker``
     - x 1,199 to 1,323, y 450 to 533
   * - lane
     - ``spare_gather_scheduler_0``, ``_1``
     - ``u_gather_scheduler``
     - x 1,067 to 1,115, y 491 to 541
   * - lane
     - ``spare_tap_aligner_0``, ``_1``
     - ``u_tap_aligner``
     - x 738 to 805, y 480 to 582
   * - lane
     - ``spare_interpolator_0``, ``_1``
     - ``u_interpolator``
     - x 359 to 400, y 480 to 552
   * - top
     - ``spare_camera_0``
     - the camera input register
     - x 191 to 206, y 1,198 to 1,210
   * - top
     - ``spare_fifo_west_0``
     - the FIFO stack of lanes 0 and 1
     - x 1,360 to 1,378, y 1,145 to 1,172
   * - top
     - ``spare_fifo_east_0``
     - the FIFO stack of lanes 2 and 3
     - x 2,791 to 2,812, y 1,108 to 1,221
   * - top
     - ``spare_registers_0``
     - the register file and geometry set-up
     - x 1,518 to 1,552, y 1,123 to 1,164
   * - top
     - ``spare_output_0``
     - the output register
     - x 2,915 to 2,944, y 1,160 to 1,172

Coordinates are the cells' lower left corners in each level's own outline,
from run L6 for the lane and run T9 for the top. The centre of the east FIFO
stack lies on a FIFO macro, so its group stands on the nearest free sites
east of it. Every cell of every group is free on release 1.3, since the fix of
release 1.2 that took two cells of the west FIFO group is in the 1.3 RTL.
``METAL`` bit 1 is on its tie-high cell and bits 0, 2 and 3 on their tie-low
cells.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change starts from the routed database of the release it
changes, built from the checkout, and touches only connections. The path was
qualified on the 1.1 top by run T7 (``runs/T7.rst``) and used for release 1.2
(run T8, ``runs/T8.rst``). Their scripts, in ``eco/metal/`` and ``eco/1.2/``,
ran at commit ``1e66c5d`` and are the pattern for a fix on release 1.3:

#. An edit script finds the cells and nets by query, clears ``dont_touch``
   on the cells it edits (every revision tie and spare cell carries it),
   disconnects and connects pins, sets ``dont_touch`` again and destroys the
   wires of each net whose pins changed. No cell is added, removed, moved or
   resized, and the fillers stay.
#. ``eco/flow/common/route.tcl`` routes the nets without wires in an
   incremental session. The router moves a neighbour only where a new wire
   needs its room, and it leaves no marker or antenna violation. Release
   1.2's route script adds no antenna diode, since a diode is a new cell on
   the base layers, and compares every cell with the release's DEF.
#. A finish script writes the database, netlist and DEF, and extracts both
   corners. The GDS is merged with the release's lane and the metal fill is
   made again.
#. The nets whose connections or wires differ from the release and the
   layers that differ from the release's full-layer record are listed. Only
   Metal1 to Metal4, Via1 to Via3 and their fill may change.

A fix that uses spare cells also moves each used input from its group's tie
cell to the fix's own net, and raises ``METAL`` in the same change. The change
is signed off with its own configuration: the locked limits, the release's
RTL with the fix and the new ``METAL`` value as reference, and ``[frozen]``
against the release's DEF keeping ``base_layers``, placement, pins, outline
and clock tree with no exception. Because a metal-only change can add no hold
buffer, flat timing on the change's own extraction must hold at every corner
in both modes, and a hold miss is mended by routing. A change that needs the
camera group's cells must keep its nets inside that group, since the groups
stand over 1,100 um apart and a drive-1 spare cell cannot drive such a net
within the 0.9 ns bound.

sky130 reference
----------------

The reference netlist is the release 1.1 RTL built with the sky130 wrappers.
The sky130 part in production keeps the faults of the errata
(``interface.rst``), so release 1.3 delivers 1.1's reference and its IHP
netlists are matched against it. It is
synthesized flat at the typical corner (sky130_fd_sc_hd, tt_025C_1v80), with
the SRAMs ``sky130_sram_2kbyte_1rw1r_32x512_8`` and
``sky130_sram_1kbyte_1rw1r_32x256_8`` as black boxes known by their Liberty
and LEF views. Its slack in ``synth_results.txt`` is reckoned with ideal
clocks and fan-out wires before any repair. The reference is not timed and
serves the cycle match only.

``make cycle-match`` runs one workload harness on the sky130 reference, on the
synthesized and routed IHP netlists of both levels and on the RTL, and
compares each record of transferred words with the reference's, line by line.
The workload is the specification's sustained camera stream on the standard
grid, followed by planes with ``vox_ready`` stalls that hold the camera, and
ends with reads of ``VOXEL_WORD_COUNT``, ``PLANE_COUNT`` and ``STATUS``. The
runs are zero-delay, and the routed netlists carry no parasitics or SDF. The
match does not cover register accesses while words stream, a reset after the
first, early ``cam_first`` or timing. The harness and the last results are in
``checks.rst``.

Not checked
-----------

* Package and bump resistance, and the drop of the chip's grid up to the
  block's stripes, since each level's drop is measured from its own supply
  pins as ideal sources.
* Metal density of the chip around the block. The block's own density is
  checked by sign-off on each level alone.
* Crosstalk. The flat timing check covers the slow and fast corners only, with
  one extraction of each level scaled for each corner.
* Capture cycles, the SRAMs and the clock gates' function outside shift are
  not simulated. The scan check only shifts the chains.
* The faults of the errata (``interface.rst``) are in the sky130 part and in
  the earlier IHP releases, which the chip must not mix up with release 1.3
  (``REVISION`` 0x0000_0201).
* The sky130 reference is not timed.
* The block holds about 71,800 placed instances (15,890 a lane and 8,248 at
  the top) against the plan's estimate of about 81,000, because the control
  needs fewer flops than planned (``runs/README.rst``).

Rebuilding
----------

The tools and their versions are listed in ``tools/README.rst``. The views
must be rebuilt after any change to either level's layout, because
``make handoff`` refuses a GDS or DEF that differs from what sign-off read.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make signoff``
     - both levels from the RTL, sign-off of the lane and then the top into
       ``build/signoff/r13/<level>/report.json``, and the own checks
   * - ``make sky130-reference``
     - the sky130 reference and its synthesis report in
       ``build/sky130_reference/``
   * - ``make handoff``
     - the views of the table above in ``build/handoff/``, checked and
       listed in ``MANIFEST.csv``
   * - ``make handoff-bad``
     - the hand-off checks on views with faults, each of which must fail
   * - ``make cycle-match``
     - the cycle match against the sky130 reference

``make handoff`` makes the sky130 reference itself when it is missing or
older than the RTL. ``HANDOFF_DIR`` sets the output folder
(``build/handoff``) and ``HANDOFF_THREADS`` the threads of each session (4).

Figures
-------

The first table is from the sign-off runs of release 1.3 (commit
``8dfe8ab``, ``runs/release_1.3.rst``). Lane figures come from run L6,
the lane of release 1.1 signed off under 1.3
(``build/signoff/r13/dsr_lane/report.json``), and top figures from run T9
(``build/signoff/r13/isabela_dsr/report.json``). Corners are given as slow,
typical and fast.

.. list-table::
   :header-rows: 1

   * - figure
     - report figure or check
     - lane (L6)
     - top (T9)
   * - die (um)
     - ``die_width_um``, ``die_height_um``
     - 1,477.92 x 986.58
     - 3,021.12 x 2,324.70
   * - static drop on ``VDD``
     - check ``ir``, ``drop/VDD``
     - 0.043% (0.52 mV)
     - 0.067% (0.81 mV)
   * - static drop on ``VSS``
     - check ``ir``, ``drop/VSS``
     - 0.034% (0.41 mV)
     - 0.074% (0.89 mV)
   * - worst static drop, share 1.5%
     - ``ir_drop_pct``
     - 0.043%
     - 0.074%
   * - ``clk`` insertion delay in ``func`` (ns)
     - ``clock_arrival_clk_func_*``
     - 1.193, 0.731, 0.475
     - 2.030, 1.248, 0.800
   * - ``clk`` insertion delay in ``shift`` (ns)
     - ``clock_arrival_clk_shift_*``
     - 1.193, 0.731, 0.475
     - 2.037, 1.252, 0.802
   * - ``reg_clk`` insertion delay in ``func`` (ns)
     - ``clock_arrival_reg_clk_func_*``
     -
     - 0.979, 0.606, 0.390
   * - skew of the tree (ns)
     - ``clock_skew_ns``
     - 0.124
     - 0.270
   * - worst port skew (ns)
     - ``port_skew_ns``
     - 0.070 (slow)
     - 0.162 (``shift``, slow)
   * - port skew in ``func`` at the slow corner (ns)
     - check ``clocks``, ``port_skew/func/slow_1p08V_125C``
     - ``clk`` 0.070
     - ``clk`` 0.089, ``reg_clk`` 0.090
   * - setup slack, ``func``, slow (ns)
     - ``setup_slack_func_slow_1p08V_125C_ns``
     - +0.967
     - +1.537
   * - worst hold slack (ns)
     - ``hold_slack_ns``
     - +0.092 (fast, both modes)
     - +0.076 (``shift``, fast)
   * - worst data transition, slow, bound 0.9 ns (ns)
     - check ``electrical``, ``slew/func/slow_1p08V_125C``
     - 0.688
     - 0.692
   * - power on the workload, ``func``, typical (mW)
     - ``power_mw``
     - 15.62
     - 71.19, with 65.42 in the lanes and FIFOs
   * - nets breaking an antenna rule
     - check ``antenna``
     - 0
     - 0
   * - Activ and GatPoly density, limits 35 to 55 and at least 15 (%)
     - check ``drc``, ``density.log``
     - 37.60, 19.01
     - 35.64, 19.38
   * - Metal1 to Metal5 density, limits 35 to 60 (%)
     - check ``drc``, ``density.log``
     - 37.95, 36.09, 40.73, 44.34, 45.62
     - 39.29, 37.82, 40.39, 44.89, 43.22
   * - TopMetal1 and TopMetal2 density, limits 25 to 70 (%)
     - check ``drc``, ``density.log``
     - 45.10, 39.17
     - 43.83, 51.04

Port skew is the largest difference between a port register's clock arrival
and the mean arrival. In ``shift`` all flops of the top count as port
registers.

The second table is from other files of the same runs and from the hand-off
of release 1.3, whose views ``make handoff`` made at commit ``8dfe8ab`` in the
release run, with no change in the tree. The lanes' scan chains are those of
run L5, which the ECO of release 1.1 kept.

.. list-table::
   :header-rows: 1

   * - figure
     - source
     - lane
     - top
   * - flops in each chain
     - runs L5 and T9, ``scan_chains.txt`` of each level
     - 796 and 796 (chains 2l and 2l+1)
     - 771 and 771 (chains 8 and 9)
   * - wire length of each chain (mm)
     - runs L5 and T9, ``scan_chains.txt`` of each level
     - 22.46 and 16.13
     - 21.24 and 21.51
   * - diodes at the lanes' pins
     - run T9, routed DEF of the top
     -
     - 544
   * - cycle match
     - runs L6 and T9, own check ``cycle-match``
     -
     - 16,576 words equal in all four records, the last at cycle 38,012
   * - insertion delay in the hand-off SDC, ``func``, slow, late and
       early (ns)
     - hand-off, ``isabela_dsr/isabela_dsr_func_slow.sdc``
     -
     - ``clk`` 2.127 and 1.924, ``reg_clk`` 1.028 and 0.928
   * - largest difference of the top's timing models from flat timing,
       tolerance 20 ps (ps)
     - hand-off, ``work/isabela_dsr/model_check.txt``
     -
     - ``func`` 14.1, 11.9, 10.2 over 440 port paths at each corner;
       ``shift`` 8.1, 4.8, 4.4 over 448
   * - wire capacitance of the SPEF against sign-off's
     - hand-off, ``work/<level>/signoff.txt``
     - equal at all three corners
     - equal at all three corners
   * - read-back items passed
     - hand-off, ``work/<level>/readback.txt``
     - 174
     - 194
   * - ports carrying the 0.9 ns bound in the models, ``func`` and ``shift``
     - hand-off, ``work/<level>/readback.txt``, item ``model:transition``
     - 133 and 133 of 134
     - 229 and 233 of 235
   * - gate area behind an input pin (um2)
     - hand-off, ``isabela_dsr/isabela_dsr.lef``
     -
     - 0.109 to 0.725, the most on ``clk`` and ``scan_in[8]``
   * - diffusion area of an output pin (um2)
     - hand-off, ``isabela_dsr/isabela_dsr.lef``
     -
     - 0.709 to 2.827
   * - sky130 reference
     - hand-off, ``sky130_reference/synth_results.txt``
     -
     - 32,784 cells, 7,705 registers, 10,230,683 um2, worst slack -3.122 ns
       before repair

The model is compared with flat timing on every port path but the setup arcs
of ``rst_n``, ``reg_rst_n`` and ``scan_in[8]``, which end at path exceptions in
flat timing. The model is slower on those three by up to 2.17 ns.
