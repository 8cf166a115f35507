Floorplans
==========

Lane partition
--------------

The lane ``dsr_lane`` is hardened once and placed four times in the top, the
north lanes R0 and the south lanes MX. Every lane pin therefore lies on one
long edge, the lower one, which faces the spine in all four places. The lane
is a rectangle of 1.5:1 with a starting utilization of 56%, counted as the
standard-cell area over the core area less the banks.

The four slab banks (``RM_IHPSG13_2P_1024x32_c2_bm_bist``, 685.49 x 385.37 um,
signal pins along one long edge) stand in two columns and two rows, flush with
the core edges. The upper row is placed R0, so its pin edge faces down. The
lower row is mirrored about the x axis (MX), so its pin edge faces up. The
logic band lies between the two pin edges, and a vertical channel between the
columns runs the full height of the lane. The lane pins sit on the lower edge
inside that channel. Banks are found by their cell name and placed in the
order of their instance names: ``u_bank0`` upper left, ``u_bank1`` upper right,
``u_bank2`` lower left and ``u_bank3`` lower right.

Figures marked (L1) come from run L1, the first synthesis and placement of the
complete lane RTL, whose netlist ``build/dsr_lane/synth.v`` has a SHA-256
beginning ``e97a0e12e6b0``.

Outline
~~~~~~~

The outline follows from the standard-cell area at the start of placement,
which is the synthesized area with the synthesis buffers removed, one tie cell
for each constant pin added, and every flop at the size of its scan twin.

.. list-table::
   :header-rows: 1

   * - item
     - cells
     - area (um2)
   * - standard cells from synthesis (L1)
     - 10,189
     - 159,009
   * - synthesis buffers, removed before placement (L1)
     - -383
     - -3,387
   * - tie cells, one for each constant pin in place of the two of synthesis (L1)
     - 2,508
     - 18,202
   * - scan twins of 1,567 flops, 14.52 um2 each (L1)
     -
     - 22,745
   * - at the start of placement, by the cells' LEF sizes (L1)
     - 12,314
     - 196,627

The table above is from run L1, at ``FRACTION_BITS`` = 8. At 10 (run L4) the
lane starts placement with about 212,000 um2 of cells, and the core below is
sized for that area. The core area is that area over 0.56 plus the four
banks (L1 figures shown)::

   A_core = 196,627 / 0.56 + 4 x 264,167 = 1,407,788 um2

The die adds 4.80 um (10 sites) at the sides and 3.78 um (one row) at the top
and bottom. A die of exactly 1.5:1 around that core is 1,454.0 x 968.2 um of
core. Rounded to whole rows and sites:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 1,468.32 x 979.02 um (3,059 sites, 259 rows)
   * - die
     - 1,477.92 x 986.58 um, 1.498:1
   * - core less banks
     - 380,846 um2
   * - starting utilization (L1)
     - 55.7%
   * - logic band, 979.02 - 2 x 385.37
     - 208.28 um
   * - channel, 1,468.32 - 2 x 685.49 less the right column's snap to the site grid
     - 96.91 um

A channel of 200 um at 1.5:1 needs a core of 1,571 um width, which at 56% would
hold 330,000 um2 of cells. The lane holds 196,627 um2, so the channel closes to
82 um. The outline is recomputed in the same way whenever the lane's cell area
moves by more than two points of utilization, which the floorplan check
reports.

Keep-outs and room for hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows are cut 10 um across each pin edge and 3 um beside each bank. The pin
edge carries 380 signal pins at about 0.5 um spacing on Metal2, and the wires
into them need the 10 um to turn. The sides carry no pins.

One row (3.78 um) along each pin edge, just outside its keep-out, is blocked
during placement and repair and freed at the end of placement. It holds the
hold buffers of the bank inputs, which later stages insert: about 228
``sg13g2_dlygate4sd3_1`` (16.3 um2 each, 3,720 um2 in all) against 10,360 um2
of free rows.

The placer sees 302,180 um2 of rows for 196,627 um2 of cells, a least density
of 0.651 (L1), and is run at a target density of 0.72.

Pins
~~~~

The 134 signal pins lie on the lower die edge between the two lower banks,
2 um in from each bank edge, which leaves a window of 78 um. They are spaced
evenly at 0.58 um, snapped to the 0.48 um track grid, and alternate between
Metal2 and Metal4, so pins on one layer stand about 1.16 um apart. Each pin is
0.2 x 1.0 um. The order from west to east follows the spine, since the pixel
and configuration traffic comes from the west and the voxels leave to the
east. Mirroring about the x axis keeps that order in the south lanes.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - pins
   * - ``pix_valid``, ``pix_ready``, ``pix_first``, ``pix_close``, ``pix_data[63:0]``
     - 68
   * - ``cfg_valid``, ``cfg_start``, ``cfg_addr[3:0]``, ``cfg_data[31:0]``
     - 38
   * - ``scan_in[1:0]``, ``scan_en``, ``rst_n``, ``clk``, ``scan_out[1:0]``
     - 7
   * - ``vox_ready``, ``vox_valid``, ``vox_last``, ``vox_data[15:0]``
     - 19
   * - ``stat_busy``, ``stat_error``
     - 2

Routing uses Metal2 to Metal5 for signals and clocks. TopMetal1 carries only
the supply, and nothing in the lane reaches TopMetal2, which the top keeps for
its own grid and wiring over the lanes.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
     - joins
   * - Metal1
     - rails along the rows
     - 0.44
     - 3.78
     - TopMetal1, by via stacks at each crossing
   * - Metal5
     - horizontal stripes over each bank
     - 2.0
     - 37.8
     - the banks' Metal4 supply pins below, TopMetal1 above
   * - TopMetal1
     - vertical stripes over the whole lane, the lane's supply pins
     - 2.2
     - 75.6 for each net, VDD and VSS alternating every 37.8
     - Metal1, Metal5

Both ``VDD!`` and ``VDDARRAY!`` of the banks join ``VDD``, and ``VSS!`` joins
``VSS``. Each bank's Metal4 supply pins run upright at 17.7 um spacing, so
every Metal5 stripe over a bank crosses all of them. Metal5 runs parallel to
the rails and could join them only through TopMetal1, so the band and the
channel have no Metal5 stripes. The top joins the lane from TopMetal2 with
connections at the crossings alone.

The lane's share of static drop is 1.5% of 1.2 V, 18 mV on each rail. The
estimate below takes the placed lane's logic power at the slow corner
(13.1 mW, L1) twice over, and each bank at its datasheet's 61.88 uW/MHz with
an access in every cycle (6.4 mW). At 1.08 V the logic current then averages
8e-8 A/um2 over the rows. Resistances come from the technology LEF: Metal1
0.135, Metal5 0.103 and TopMetal1 0.021 ohm a square, 20 ohm a cut from Via1
to Via4 and 4 ohm for TopVia1.

.. list-table::
   :header-rows: 1

   * - part
     - model
     - drop (mV)
   * - Metal1 rail between two stripes of its net
     - 8e-8 A/um2 x 3.78 um x 0.307 ohm/um x 75.6^2 / 8
     - 0.07
   * - via stack from a rail to TopMetal1
     - 23 uA through 5 cuts on each of four levels and 2 cuts of TopVia1, 18 ohm
     - 0.41
   * - Metal5 stripe over a bank, between TopMetal1 stripes
     - 0.86 uA/um x 0.052 ohm/um x 75.6^2 / 8
     - 0.03
   * - TopMetal1 stripe, with the top's straps at most 100 um apart
     - 2.6 uA/um x 9.5 mohm/um x 100^2 / 8
     - 0.03

The lane's own drop stays under 1 mV on each rail, well inside its share. The
pitch is set by what the stripes cost in routing rather than by the drop. Each
via stack blocks 2.2 um of Metal2 to Metal5 at every rail, so the 38 stripes
take about 6% of the vertical tracks, and a stripe lands in the 82 um channel
whatever its offset.

Port budgets
~~~~~~~~~~~~

Every lane data port is registered next to its pin, and the top registers the
other end, so a crossing of the spine is one register-to-register path with no
logic. The budgets split each such path between the lane and the top. Delays
count from the lane's mean clock arrival at its registers.

Inside the lane a data input needs its port buffer, at most a few hundred um of
wire in the channel, and the setup of a scan flop, under 1 ns at the slow
corner together with the 0.2885 ns of uncertainty. The top spends the rest on
its own register's clock-to-output, the short wire from a register placed at
the lane's pin window, and the difference between its clock tree and the
lane's. The lane is given 3.6 ns of the 9.615 ns period and the top 6.0 ns. The
same split holds for outputs.

``rst_n`` and ``scan_en`` are not registered. The top drives them from its reset
synchronizer and its scan enable port through a buffer tree, and the lane
spreads them over some 1,600 flops through its own tree, so the period is split
about evenly. The scan ports are held to the same budget, since ``scan_out``
is driven by the last flop of a chain wherever it was placed.

In ``shift`` the clock is 50 ns with 1.5 ns of setup uncertainty. The top
allows the tester 20 ns on its own scan ports, and every lane port gets half
the period, which covers the tester and the top's wiring to the lane.

The minimum delays are 0 in both modes: data from the other side change no
earlier than the clock edge. Every input is driven by ``sg13g2_buf_4``. Every
output carries 40 fF, the load of 200 um of Metal3 or Metal4 at 0.173 fF/um
and one flop input, and has a transition limit of 1.0 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay, min and max (ns)
     - output delay, min and max (ns)
   * - ``pix_*``, ``cfg_*``, ``vox_*``, ``stat_*``
     - ``func``
     - 0.0, 6.0
     - 0.0, 6.0
   * - ``rst_n``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - ``func``
     - 0.0, 4.5
     - 0.0, 4.5
   * - all ports but ``clk``
     - ``shift``
     - 0.0, 25.0
     - 0.0, 25.0

``scan_en`` is left free in ``func``, so that placement and hold repair see
the shift paths. ``shift.sdc`` leaves it free as well, so that capture
cycles are timed on the scan clock.

Scan
~~~~

Every flop is swapped for its scan twin after the floorplan and before the
power grid, under its own name and with ``SCE`` on ``scan_en``. After the first
global placement the scan flops are split at the median x into two chains of
equal length, ``scan_in[0]`` to ``scan_out[0]`` in the west half and
``scan_in[1]`` to ``scan_out[1]`` in the east half. Each chain is ordered in
strips two rows high from the pin edge upwards, each strip run away from the
pins and the next back. A synchronizer's first stage (``*meta*``) never ends a
chain. Repair then gives ``scan_en``, ``rst_n`` and the long chain wires their
buffer trees.

.. list-table::
   :header-rows: 1

   * - chain
     - flops (L1)
     - length (mm, L1)
     - changes of clock branch (L1)
   * - ``scan_in[0]`` to ``scan_out[0]``
     - 783
     - 21.9
     - 352
   * - ``scan_in[1]`` to ``scan_out[1]``
     - 784
     - 15.6
     - 544

All flops are on one clock. A change of clock branch is a step between flops
behind different clock gates, or between a gated and a free branch. No lockup
latch is needed within one clock, but each such step is a hold path across two
branches of the tree, which hold repair after the clock tree must cover.

Stages
~~~~~~

Each stage reads the database of the one before and writes its own database
and a DEF under ``build/dsr_lane/``, with its log and run time under
``build/dsr_lane/logs/``. A stage reruns only when the content of one of its
inputs changes, its scripts, the constraints and the tool versions included.

.. list-table::
   :header-rows: 1

   * - target
     - stage
     - script
     - output
   * - ``make synth-lane``
     - synthesis at the slow corner
     - ``tools/synth.tcl``
     - ``synth.v``, ``synth_cells.txt``
   * - ``make floorplan-lane``
     - outline, banks, keep-outs, ties, pins
     - ``flow/dsr_lane/floorplan.tcl``
     - ``floorplan.odb``, ``floorplan.def``
   * -
     - scan flops swapped in
     - ``flow/dsr_lane/scan_swap.tcl``
     - ``scan.odb``, ``scan.def``
   * -
     - power grid
     - ``flow/dsr_lane/pdn.tcl``
     - ``pdn.odb``, ``pdn.def``
   * - ``make place-lane``
     - global placement, chains, port buffers, repair, legal placement
     - ``flow/dsr_lane/place.tcl``
     - ``placed.odb``, ``placed.def``, ``scan_chains.txt``, ``reports/``
   * - ``make check-lane``
     - the targets of this section on ``pdn.def`` and ``placed.def``
     - ``flow/check_floorplan.tcl``
     - ``checks/``
   * - ``make check-lane-bad``
     - the same check on a placed lane with one fault for each target, which must fail
     - ``tests/cases/lane_floorplan_faults/``
     - ``bad/``

The check holds the lane to its aspect ratio within 1%, the starting
utilization within two points, four banks in two columns and two rows with
the upper row R0 and the lower row MX, the keep-outs, the room for hold
buffers (at most 60% filled after placement), every signal pin on the lower
edge inside the channel on Metal2 or Metal4, the supply pins on TopMetal1,
no shape above TopMetal1 and no signal wire above Metal5, every flop a scan
flop with its test enable on ``scan_en``, and two chains of at most 2,000
flops that hold every scan flop.

Results
~~~~~~~

The slack below is at the slow corner after global placement and repair, with
ideal clocks and parasitics estimated from placement (L1).

.. list-table::
   :header-rows: 1

   * - figure
     - value (L1)
   * - logic cells without buffers and ties, synthesis
     - 9,804 (155,607 um2)
   * - flops
     - 1,567
   * - cells after placement, banks aside
     - 13,605 (9,804 logic, 1,293 buffers, 2,508 ties)
   * - standard-cell area after placement
     - 206,455 um2, 59.0% of the core less banks
   * - setup WNS, TNS
     - +0.317 ns, 0
   * - hold WNS, TNS at the fast corner, before hold repair
     - -0.23 ns, -2.72 ns, 26 bank inputs of the east column

.. list-table::
   :header-rows: 1

   * - latest paths (L1)
     - slack (ns)
   * - bank read (``B_CLK`` to ``B_DOUT``, 7.85 ns with derate) into ``u_tap_aligner.capture_word``
     - +0.32
   * - ``u_interpolator`` first lerp level into ``x[*]``
     - +0.77
   * - ``u_walker`` plane step from ``w`` into ``v[23]``
     - +0.96

Top
---

The top ``isabela_dsr`` holds the four lanes as hardened blocks, four FIFOs
(``RM_IHPSG13_2P_256x16_c2_bm_bist``, 419.95 x 136.97 um, signal pins along
one long edge) and its own logic. The lanes stand two above and two below a
central spine. The north lanes are placed R0 and the south lanes MX, so every
lane's pin edge faces the spine. From west to east the spine holds the camera
input and pixel distribution, the FIFO stack of the west lanes, the register
file and geometry set-up around the mouth of the channel between the lanes,
and the FIFO stack of the east lanes with the output alignment. The camera,
clock, reset and test ports lie on the west edge, the voxel stream on the east
edge and the register port on the south edge. The register port's 77 nets run
up the channel between the two south lanes to the spine.

Figures marked (T1) come from run T1, the first placement of the top. Its
netlist ``build/isabela_dsr/synth.v`` has a SHA-256 beginning ``f2b91b5c6a9a``,
and its lane views were written from the placed lane of run L1.

Lane views
~~~~~~~~~~

The top knows the lane by an abstract LEF and one Liberty view for each of the
slow, typical and fast corners, written from the lane's latest layout
(``build/dsr_lane/final.odb`` once it exists, else ``placed.odb``). Each corner is
written in a session of its own, with only that corner's libraries loaded,
because a session with several corners gives every view the slow
clock-to-output. The views are written from the lane's ``func.sdc`` without its
``set_driving_cell`` line, which would count the port driver into every arc.
The abstract blocks Metal1 to TopMetal1 over the whole lane and leaves
TopMetal2 free. Views from a placed lane have ideal clocks and estimated
wires, so the top's clock tree can be balanced against the lane's insertion
delay only once the views come from a lane with its tree.

Outline
~~~~~~~

The outline is derived from the lane's abstract as built and is recomputed by
the floorplan script whenever that changes. The table was derived for the lane
of L1, 1,463.04 x 975.24 um. With the lane of L4, 1,477.92 x 986.58 um, the
same rules give a die of 3,021.12 x 2,324.70 um (1.2996:1) with the spine
still 306.18 um high, as built in run T4.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - lanes to the west and east die edges
     - 20.16 um (42 sites), which keeps the lanes' pins on the 0.48 um track grid
   * - lanes to the north and south die edges
     - 22.68 um (6 rows), which keeps the rows on the die's 3.78 um grid
   * - channel between the lanes
     - 24.96 um (52 sites)
   * - die width, 2 x 20.16 + 2 x 1,463.04 + 24.96
     - 2,991.36 um
   * - spine, 2,991.36 / 1.3 - 2 x 22.68 - 2 x 975.24 = 305.21, in whole rows
     - 306.18 um (81 rows), y 997.92 to 1,304.10
   * - die
     - 2,991.36 x 2,302.02 um, 1.2995:1
   * - core
     - 2,951.04 x 2,256.66 um, 6,659,494 um2
   * - lanes and FIFOs
     - 5,937,343 um2
   * - core less macros
     - 722,151 um2

The spine is set by the aspect ratio, not by the top's logic, which fills 17%
of the rows (T1). Its least height is that of a FIFO stack, which needs
301.28 um for two FIFOs, one row between each FIFO and its lane, a keep-out of
8 um at each pin edge and one row of cells between them. The floorplan script
stops if the spine comes out lower.

Lanes and FIFOs
~~~~~~~~~~~~~~~

Lanes and FIFOs are found by their cell names and placed by instance name.
Each FIFO stands in the stack of its lane's column, the north lane's FIFO
above, with its pin edge towards the spine's centre line.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - lower left (um)
     - orientation
   * - ``u_lane0``
     - north west
     - 20.16, 1,304.10
     - R0
   * - ``u_lane1``
     - south west
     - 20.16, 22.68
     - MX
   * - ``u_lane2``
     - north east
     - 1,508.16, 1,304.10
     - R0
   * - ``u_lane3``
     - south east
     - 1,508.16, 22.68
     - MX
   * - ``u_voxel_alignment.u_fifo0.u_sram``
     - west stack, upper
     - 850.08, 1,163.35
     - R0
   * - ``u_voxel_alignment.u_fifo1.u_sram``
     - west stack, lower
     - 850.08, 1,001.70
     - MX
   * - ``u_voxel_alignment.u_fifo2.u_sram``
     - east stack, upper
     - 2,338.08, 1,163.35
     - R0
   * - ``u_voxel_alignment.u_fifo3.u_sram``
     - east stack, lower
     - 2,338.08, 1,001.70
     - MX

The lanes' signal pins lie between x 692.54 and 770.02 of the lane, so the pin
windows of the west and east lanes span 712.70 to 790.18 and 2,200.70 to
2,278.18 um in the top. Each FIFO stack starts 60 um east of its window, which
leaves room for the top's registers at the window and keeps the window clear.
The stacks end 213 um short of the channel and of the east core edge, where
the register file, the geometry set-up and the output register stand. The
FIFOs' pin edges are 24.68 um apart.

Keep-outs
~~~~~~~~~

Rows are cut 3 um around every lane and FIFO, which leaves 18.96 um of rows in
each channel and none between a FIFO and its lane. Placement blockages extend
the keep-out along each FIFO pin edge to 8 um, 3 um past the FIFO's sides, and
along each lane's pin window by 6 um, 6 um past the window's ends. Both stay in
place for the later stages, since they give the wires into the pins room to
turn.

Pins
~~~~

Pins are spaced evenly over their span and alternate between two layers. Each
is 1.0 x 0.2 um, on the 0.42 um grid on the west and east edges and on the
0.48 um grid on the south edge.

.. list-table::
   :header-rows: 1

   * - edge
     - span (um)
     - pins, in order
     - step (um)
     - layers
   * - west
     - the spine less 4 um at each end, y 1,001.92 to 1,300.10
     - 91, south to north, each bus from bit 0: ``scan_in``, ``scan_out``,
       ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``cam_valid``,
       ``cam_ready``, ``cam_first``, ``cam_data``
     - 3.28
     - Metal3, Metal5
   * - east
     - as the west edge
     - 67, south to north: ``vox_valid``, ``vox_ready``, ``vox_last``,
       ``vox_data``
     - 4.45
     - Metal3, Metal5
   * - south
     - the channel and 20 um to each side, x 1,463.20 to 1,528.16
     - 77, west to east: ``reg_clk``, ``reg_rst_n``, ``reg_req``,
       ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - 0.84
     - Metal2, Metal4

The south pins beside the channel reach it through the 22.68 um margin below
the south lanes. Signals and clocks are routed on Metal2 to TopMetal2. Over
the lanes only TopMetal2 is free.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
     - joins
   * - Metal1
     - rails along the rows of the spine and the channels
     - 0.44
     - 3.78
     - TopMetal1, by via stacks at each crossing
   * - TopMetal1
     - upright pairs, VDD and VSS 6 um apart, over the spine and the
       channels, one pair centred in the channel between the lanes
     - 2.2
     - 75.6 for each pair
     - Metal1, Metal5 over the FIFOs, TopMetal2
   * - Metal5
     - horizontal stripes over each FIFO
     - 2.0
     - 37.8
     - the FIFOs' Metal4 supply pins, TopMetal1
   * - TopMetal2
     - horizontal stripes across the die to its edges, the top's supply pins
     - 5.0
     - 75.6 for each net, VDD and VSS alternating every 37.8
     - the lanes' TopMetal1 supply pins and the spine's TopMetal1, two
       TopVia2 cuts at each crossing

Both ``VDD!`` and ``VDDARRAY!`` of the FIFOs join ``VDD``, and ``VSS!`` joins
``VSS``. The TopMetal2 stripes are 5.0 um wide because the kit's rule TM2.bR
asks 5 um between TopMetal2 lines that run side by side for over 50 um where
one of them is wider than 5 um. At 5.0 um the router's TopMetal2 wires keep to
the ordinary 2 um spacing. A wider stripe, or a ring, must keep 5 um to every
TopMetal2 line beside it. The stripes cover 13% of TopMetal2, below the kit's
least density of 25%, which metal fill must make up.

The top's share of static drop is 1.5% of 1.2 V, 18 mV on each rail. The
estimate below feeds each TopMetal2 stripe at the two die edges only. The load
is four lanes at the lane's own estimate (51.9 mW each), four FIFOs at the
datasheet's 24.99 uW/MHz with both ports in use every cycle (5.2 mW each) and
the top's logic at twice its placed power at the slow corner (6.7 mW, T1),
235 mW or 218 mA at 1.08 V, 3.2e-8 A/um2 over the die. TopMetal2 has
0.0145 ohm a square and TopVia2 2.2 ohm a cut.

.. list-table::
   :header-rows: 1

   * - part
     - model
     - drop (mV)
   * - TopMetal2 stripe across the die
     - 3.2e-8 A/um2 x 75.6 um x 2.9 mohm/um x 2,991^2 / 8
     - 7.8
   * - TopVia2 onto a lane's TopMetal1 stripe
     - 0.19 mA (a lane's 48 mA over 19 stripes and 13 crossings) through 2 cuts
     - 0.2
   * - spine rails and via stacks
     - as in the lane, at a lower current density
     - below 0.5

The top's drop stays under 9 mV on each rail with the feed at the die edges
alone. A stripe carries at most 3.6 mA at its feed, against 80 mA that the
kit's 16 mA/um allows on 5 um.

Constraints
~~~~~~~~~~~

The constraints are in ``constraints/isabela_dsr/func.sdc`` and ``shift.sdc``.
Both are arranged by clock and interface, and the layout stages read
``func.sdc``.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
     - exceptions
   * - ``func``
     - ``clk`` 9.615 ns, ``reg_clk`` 40 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``rst_n``, ``reg_rst_n`` and both directions between ``reg_clk`` and
       ``clk`` bounded to 9.6 ns with ``-ignore_clock_latency``, without hold
   * - ``shift``
     - ``clk`` 50 ns
     - ``test_mode`` = 1
     - none

In ``shift`` the clock mux clocks the register-port domain from ``clk`` and
``test_mode`` bypasses both reset synchronizers. ``scan_en`` is left free and
no crossing exception applies, because a capture cycle (``test_mode`` 1,
``scan_en`` 0) clocks both register domains from ``clk``. The paths between
the domains therefore get setup and hold checks on the common clock at both
corners in ``shift``, as well as the shift paths (R-2 in
``design_review.rst``).

In ``func``, ``scan_en`` is held at 0. With half the period outside the
block, as every port without a budget of its own has, the far lanes'
``scan_en`` pins would need the top's tree within 1.4 ns of the west edge,
since the lanes' views ask for ``scan_en`` 3.1 ns before the clock edge (L1).
The library's setup and hold checks on a scan flop's ``SCD`` carry no
condition, so the chain paths are still timed in ``func``, and hold repair
sees them. Port buffering passes over inputs under case analysis, so
``scan_en`` and ``test_mode`` get their port buffers by name. The synchronized
core reset is timed as recovery and removal at every flop it reaches, and
against the lanes' views at their ``rst_n`` pins.

Every input is driven by ``sg13g2_buf_4``. Port delays count from the mean
clock arrival at the registers, and the minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input and output delay, max (ns)
     - load (fF)
   * - ``cam_*``
     - ``func``
     - ``clk``
     - 3.8
     - 10
   * - ``vox_*``
     - ``func``
     - ``clk``
     - 4.8
     - 50
   * - ``reg_*``
     - ``func``
     - ``reg_clk``
     - 18.0
     - 20
   * - ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``func``
     - ``clk``
     - 4.81
     - 20
   * - all ports but ``clk``
     - ``shift``
     - ``clk``
     - 20.0
     - 20

Scan
~~~~

The top's flops are swapped for their scan twins after the floorplan, as in
the lane. After global placement they are split at the median x into two
chains, ``scan_in[8]`` to ``scan_out[8]`` in the west half and ``scan_in[9]``
to ``scan_out[9]`` in the east half. The chains are ordered in strips of
37.8 um (10 rows), since the spine is long and low. On the placement of T1,
strips of 7.56 um, as in the lane, give 83 mm of chain in all, and strips of
37.8 um give 40 mm. The lane chains run from
``scan_in[2l+1:2l]`` straight to lane l and back to ``scan_out[2l+1:2l]``,
through port and repair buffers only. Every flop shifts on ``clk``, so no
lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - chain
     - flops (T1)
     - length (mm, T1)
     - changes of clock branch (T1)
   * - ``scan_in[8]`` to ``scan_out[8]``
     - 666
     - 19.4
     - 228
   * - ``scan_in[9]`` to ``scan_out[9]``
     - 667
     - 18.1
     - 306

Top stages
~~~~~~~~~~

Each stage reads the database of the one before and writes its own database
and a DEF under ``build/isabela_dsr/``, with its log and run time under
``build/isabela_dsr/logs/``. Stages rerun on the content of their inputs, as
in the lane. The run times are those of T1 at 4 threads.

.. list-table::
   :header-rows: 1

   * - target
     - stage
     - script
     - output
     - time (s)
   * - ``make lane-views``
     - lane abstract and timing views, one session a corner
     - ``flow/isabela_dsr/lane_views.tcl``
     - ``views/dsr_lane.lef``, ``views/dsr_lane_{slow,typ,fast}.lib``
     - 0.5, 0.5, 0.5
   * - ``make synth-top``
     - synthesis at the slow corner, the lanes by their views
     - ``tools/synth.tcl``
     - ``synth.v``, ``synth_cells.txt``
     - 0.6
   * - ``make floorplan-top``
     - outline, lanes, FIFOs, keep-outs, ties, pins
     - ``flow/isabela_dsr/floorplan.tcl``
     - ``floorplan.odb``, ``floorplan.def``
     - 0.1
   * -
     - scan flops swapped in
     - ``flow/isabela_dsr/scan_swap.tcl``
     - ``scan.odb``, ``scan.def``
     - 0.1
   * -
     - power grid
     - ``flow/isabela_dsr/pdn.tcl``
     - ``pdn.odb``, ``pdn.def``
     - 0.1
   * - ``make place-top``
     - global placement, chains, port buffers, repair, legal placement
     - ``flow/isabela_dsr/place.tcl``
     - ``placed.odb``, ``placed.def``, ``scan_chains.txt``, ``reports/``
     - 1.3
   * -
     - pictures of the placed top and of the spine
     - ``flow/isabela_dsr/picture.tcl``
     - ``placed.png``, ``placed_spine.png``
     - 1.7

Top results
~~~~~~~~~~~

The slack below is at the slow corner after global placement and repair, with
ideal clocks and parasitics estimated from placement (T1).

.. list-table::
   :header-rows: 1

   * - figure
     - value (T1)
   * - logic cells without buffers and ties, synthesis
     - 3,299 (83,992 um2)
   * - flops
     - 1,333
   * - cells after placement, macros aside
     - 5,811 (3,299 logic, 1,144 buffers, 1,368 ties)
   * - standard-cell area after placement
     - 122,657 um2, 17.0% of the core less macros
   * - setup WNS, TNS
     - +0.681 ns, 0
   * - hold WNS, TNS at the slow corner, before hold repair
     - -0.261 ns, -5.28 ns
   * - hold WNS, TNS at the fast corner, before hold repair
     - -0.116 ns, -3.01 ns
   * - hold misses at either corner
     - 73, all FIFO address and write-data inputs

.. list-table::
   :header-rows: 1

   * - latest paths (T1)
     - slack (ns)
   * - lane's ``scan_out[1]`` (2.22 ns behind the lane's clock pin) to ``scan_out[7]``
     - +0.68
   * - ``scan_in`` ports to the lanes' ``scan_in`` pins
     - +1.70
   * - 32-bit counters of the register file
     - +1.77
   * - FIFO read (``B_DOUT``) into the read-ahead stage
     - +2.07
   * - ``vox_ready`` into ``u_voxel_alignment.slab_drained``
     - +2.22

There is one tie cell for each constant pin. They hold the FIFOs' BIST, mask
and delay inputs and the reset pins of the flops that have no reset.

Fill
----

Both levels are filled after their GDS is written. ``flow/common/fill.py``
reads ``build/NAME/final.gds`` in KLayout's Python module and writes
``build/NAME/filled.gds``, which sign-off reads. Fill shapes are plain
rectangles on the kit's filler purpose (datatype 22) in the level's own top
cell. The settings of both levels are in ``flow/dsr_lane/fill.tcl``, which the
top's grid stage reads as well. The top takes the fill of its lanes from the
filled lane layout, so each lane carries its own fill and the top fills only
around the lanes.

Each layer is filled with its largest tile first and then with smaller tiles
in what is left. Tiles keep the pattern's space from one another, and a tile
that would come nearer to a tile of a neighbouring area is dropped. The rule
values are read from the kit's ``sg13g2_tech_default.json`` at run time, and the
script stops when a pattern below breaks one of them.

.. list-table::
   :header-rows: 1

   * - layers
     - tiles (um)
     - space (um)
     - distance to drawn shapes (um)
   * - Metal1 to Metal4
     - 5 x 5, 5 x 2, 2 x 5, 2 x 2
     - 0.6 (MFil.b)
     - 0.6 (MFil.c asks 0.42)
   * - Metal5
     - 5 x 5, 5 x 2, 2 x 5, 2 x 2
     - 1.2 (the kit's pattern)
     - 1.0
   * - TopMetal1, TopMetal2
     - 10 x 10, 10 x 5, 5 x 10, 5 x 5
     - 3.1 (TM1Fil.b and TM2Fil.b ask 3.0)
     - 3.5 (TM1Fil.c and TM2Fil.c ask 3.0)
   * - Activ
     - 3.4 x 3.4
     - 1.6
     - AFil.c1, AFil.c, AFil.d, AFil.e and AFil.i
   * - GatPoly
     - 5.0 x 1.4
     - 3.6
     - GFil.d, GFil.e and GFil.f

Metal1 to Metal4 can be filled only in the logic band and the channel, so
they take the least space of the rules. At 0.6 um from the rails a 2 um tile
fits into a row of filler cells. The kit's own fill script notes that exactly
3.0 um between TopMetal tiles gives random markers, so the space is 3.1 um. No tile is longer than 10 um, so no fill edge runs beside another line
for more than 50 um and TM2.bR never applies to the fill.

Keep-outs
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - keep-out
     - layers
     - size (um)
   * - every drawn shape of the layer, and its nofill and slit shapes
     - all
     - the distance above
   * - every macro (the lane's banks, the top's FIFOs)
     - Metal1 to Metal4
     - outline and a halo of 2.0
   * - every cell outline (standard cells, filler cells, macros)
     - Activ, GatPoly
     - outline
   * - band along the die edges
     - all
     - 3.0
   * - band along each die edge with signal pins
     - all
     - 10.0
   * - each lane outline, at the top
     - all
     - outline and a band of 2.0
   * - bands kept for the top's TopMetal2 stripes, in the lane
     - TopMetal2
     - 13.0 around each stripe centre

The banks and FIFOs draw no Metal5 or TopMetal, so those layers are filled
over them. The top's router sees the lane as one obstruction and may route
along its outline at the least spacing. The 3.0 um band keeps the lane's fill
3 um away from such wires. The pin band leaves the top room to land its wires
and vias on the 1 um deep pins of the lane's lower edge from any side. The
top's own band of 2.0 um keeps its fill at least 5 um from a lane's fill.

Device fill is added only to a level that misses the kit's Activ or GatPoly
density rules, and only outside every cell outline. Unfilled, the lane has
37.6% Activ and 19.1% GatPoly and the top 35.6% and 19.5%, so neither level
gets device fill. The top's Activ is only 0.6 points above its minimum, since
its spine and margins hold little Activ. A top with a smaller share of lanes
will need Activ fill between its cells.

TopMetal2 in the lane
~~~~~~~~~~~~~~~~~~~~~

The lane draws no TopMetal2, but its own density run asks 25%. Its fill
leaves bands free for the top's stripes, which are 5.0 um wide with their
centres at die y = 9.45 + 37.8k. A north lane stands at y = 1,315.44 in
orientation R0, and a south lane at y = 22.68 mirrored about the x axis, so a
die y of Y lies at these lane y::

   north:  Y - 1,315.44           = 9.45 + 37.8k - 1,315.44  = 17.01 + 37.8 (k - 35)
   south:  22.68 + 986.58 - Y     = 1,009.26 - 9.45 - 37.8k  = 17.01 + 37.8 (26 - k)

Every stripe therefore crosses all four lanes at lane y = 17.01 + 37.8j, and 26
of them cross the lane (j from 0 to 25). The band around each centre holds the
half stripe, TM2Fil.c and a margin of 1.0 um, 2.5 + 3.0 + 1.0 = 6.5 um on each
side. Between two bands 37.8 - 13.0 = 24.8 um are left, which take two rows of
10 um tiles at 3.1 um space (23.1 um).

.. list-table::
   :header-rows: 1

   * - setting in ``flow/dsr_lane/fill.tcl``
     - value (um)
   * - ``stripe_first``, ``stripe_pitch``, ``stripe_width``
     - 17.01, 37.8, 5.0
   * - ``stripe_clearance``, on each side of a stripe
     - 4.0
   * - ``stripe_obstruction_overlap``
     - 1.0

The top's router must keep its TopMetal2 wires off this fill. The top's grid
stage therefore adds TopMetal2 routing obstructions of its own over each lane
(``flow/isabela_dsr/pdn.tcl``, 27 a lane), over the whole lane but an 11.0 um
band around each stripe centre, mirrored with the lane. Each obstruction
reaches 1.0 um past the fill below it, because the router keeps TM2.b
(2.0 um) from an obstruction and TM2Fil.c asks 3.0 um between the fill and a
wire. The lane's abstract leaves TopMetal2 free, since with obstructions there
the grid builder cuts every stripe over the lanes and no lane supply pin is
joined. A 5 um stripe fits its band with 3 um to each side, so the top routes
no signal over the lanes on TopMetal2. The bands hold only while the top's
stripes lie on 9.45 + 37.8k. Sign-off reads a lane as a black box at the top
and does not hold the top's wires to the lane's fill, so the own check
``fill-flat`` runs the kit's fill rules flat over the filled top.

Densities
~~~~~~~~~

Global densities before fill are those of the kit's density deck on the GDS
of runs L4 and T4, and after fill those of sign-off in runs L5 and T5. The
worst window is the lowest 800 x 800 um window after fill, from the kit's
deck on the filled layouts of the same scripts before the last re-layout of
the top.

.. list-table::
   :header-rows: 1

   * - layer
     - lane before (%)
     - lane after (%)
     - lane worst window (%)
     - top before (%)
     - top after (%)
     - top worst window (%)
     - limits, global and window (%)
   * - Activ
     - 37.6
     - 37.6
     - 37.3
     - 35.6
     - 35.6
     - 33.5
     - 35 to 55, 25 to 65
   * - GatPoly
     - 19.1
     - 19.0
     -
     - 19.5
     - 19.5
     -
     - 15 or more
   * - Metal1
     - 34.0
     - 38.0
     - 38.3
     - 31.2
     - 39.3
     - 37.8
     - 35 to 60, 25 to 75
   * - Metal2
     - 32.4
     - 36.1
     - 33.4
     - 28.6
     - 38.1
     - 33.8
     - 35 to 60, 25 to 75
   * - Metal3
     - 36.7
     - 40.7
     - 37.7
     - 32.6
     - 40.6
     - 36.9
     - 35 to 60, 25 to 75
   * - Metal4
     - 36.5
     - 44.4
     - 41.8
     - 32.2
     - 45.1
     - 41.1
     - 35 to 60, 25 to 75
   * - Metal5
     - 9.8
     - 45.6
     - 42.8
     - 9.4
     - 43.2
     - 36.7
     - 35 to 60, 25 to 75
   * - TopMetal1
     - 5.8
     - 45.1
     -
     - 6.0
     - 43.9
     -
     - 25 to 70
   * - TopMetal2
     - 0.0
     - 39.2
     -
     - 13.4
     - 50.9
     -
     - 25 to 70

No window is above 53%. Metal1 to Metal4 stay below the middle of their range,
because the banks, 72% of the lane, take no fill on those layers. The top's
figures over the lanes count each lane's own fill, and its TopMetal2 figure
counts its stripes at 13%.
