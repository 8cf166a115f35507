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

The core area is that area over 0.56 plus the four banks::

   A_core = 196,627 / 0.56 + 4 x 264,167 = 1,407,788 um2

The die adds 4.80 um (10 sites) at the sides and 3.78 um (one row) at the top
and bottom. A die of exactly 1.5:1 around that core is 1,454.0 x 968.2 um of
core. Rounded to whole rows and sites:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 1,453.44 x 967.68 um (3,028 sites, 256 rows)
   * - die
     - 1,463.04 x 975.24 um, 1.500:1
   * - core less banks
     - 349,796 um2
   * - starting utilization (L1)
     - 56.2%
   * - logic band, 967.68 - 2 x 385.37
     - 196.94 um
   * - channel, 1,453.44 - 2 x 685.49 less the right column's snap to the site grid
     - 82.03 um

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
the shift paths. ``shift.sdc`` holds it at 1 by case analysis.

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
