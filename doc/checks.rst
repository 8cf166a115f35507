Own checks
==========

Nine checks of the project's own cover what the sign-off command does not.
Four run in the simulator: that the IHP netlists give the sky130 reference's
voxel stream cycle for cycle, that no control output is unknown from X, that
every scan chain shifts, and that a gather reaches the lane's voxel port in
time. Three of them run the top in one workload harness,
``checks/cycle_match_tb.sv``, and the simulator's command lines are in
``tools/checks.mk``. Five more read the layouts: timing of the whole chip
flat across both levels in OpenSTA, the kit's TopMetal2 rule TM2.bR on the
top's GDS in KLayout, the top's floorplan targets in OpenROAD, and the
antenna rules and the metal fill rules on the GDS of both levels in KLayout.

Release 1.1 adds three checks of its layouts and one of its testbench.
``revision-ties`` reads the ``REVISION`` field from its tie cells in the
routed top, ``base-layers`` compares the layers below Metal1 of both levels
with the release's record, and ``port-nets`` reports on the register port's
nets and the channel they cross. ``bench-eco-sky130`` runs the 1.1
testbench on the sky130 RTL. ``full-layers`` compares every layer of both
levels' filled GDS with release 1.1's record, and ``make handoff`` runs it
before it reissues the views.

The metal-only change of run T7 (``runs/T7.rst``) has its own target,
``make own-checks-metal``, which runs ``revision-ties`` with ``METAL`` 1,
``base-layers`` against 1.1's record, ``flat-timing`` on T7's sign-off
extraction with L6's, and ``cycle-match`` of T7's routed netlist against the
sky130 reference of the 1.1 RTL, with output in ``build/own_checks_metal/``.

``make own-checks`` runs every check and every bad input, each in its own
make, prints one line a target with its time and ends with the number of
targets passed and failed. A simulation passes when the simulator exits
with 0, its log holds ``CHECK DONE`` and no line begins with ``CHECK FAIL``.
A layout check passes when its script exits with 0 and prints its closing
line with no item failed. A missing netlist, chain list, layout, view or tool,
a script error and a time-out fail the target that needs it.

Release 1.3 runs release 1.0's checks on its layouts with the checks and bad
inputs of 1.1 that still apply and adds its own. ``revision-ties`` expects
``METAL`` 2 and reads a synthesized read path, ``full-layers`` compares both
filled GDS with ``runs/full_layers_1.3.csv``, and ``port-nets`` reads the
1.3 top's route logs. The fixes are checked by the testbench targets of
``mk/bench_r13.mk``: the sign-off runs in both simulators, run
``geometry_begin`` and the reset split failing on the 1.2 RTL, the split
passing on 1.3, the sweep failing on the 1.1 RTL and three hand-made faults
(``doc/verification.rst``). The one-close proof, its bad inputs and the
``queue_drained`` proof run on the 1.3 RTL (``doc/model_check.rst``).
``make signoff`` signs off release 1.3 and runs them all with
``make own-checks-1.3`` (48 targets), with output in
``build/own_checks_r13/``. That target reads the top from
``build/r13/isabela_dsr/`` and its synthesized netlist, scan chains and
placement from ``build/r13/pnr/``, its sign-off runs from
``build/signoff/r13/``, 1.1's lane and 1.1's sky130 reference.

The own checks of releases 1.1 and 1.2 and of run T7 (``own-checks-eco``,
``own-checks-1.2``, ``own-checks-metal``), with the checks that judge only
their ECO or metal-only layouts (``base-layers`` against 1.1's record,
``new-paths-1.2-bad``, ``route-1.2-bad``, ``masks-1.2-bad``), ran at commit
``1e66c5d``. Their make files stand beside their scripts in ``eco/``, where
make does not read them, and the sections below that describe them give
their last results.

``make signoff-1.0`` signs off release 1.0 and then runs ``make own-checks`` on
its layouts, with output in ``build/own_checks/``.

The paths named in the sections on 1.0's checks are those of release 1.0.
Release 1.3 reads these in their place.

.. list-table::
   :header-rows: 1

   * - input
     - release 1.0
     - release 1.3
   * - RTL
     - ``design.json``
     - ``release/1.3/design.json``
   * - top, synthesized netlist, scan chain list and ``placed.def``
     - ``build/isabela_dsr/``
     - ``build/r13/pnr/``
   * - top, routed netlist, DEF, SPEF and filled GDS
     - ``build/isabela_dsr/``
     - ``build/r13/isabela_dsr/``, with the spare groups
   * - lane views at the top
     - ``build/isabela_dsr/views/``
     - ``build/r13/pnr/views/``, written from the 1.1 lane
   * - lane, synthesized netlist and scan chain list
     - ``build/dsr_lane/``
     - the same, as the lane's RTL is unchanged and the spare flops stay
       off the chains
   * - lane, routed netlist, DEF, SPEF and filled GDS
     - ``build/dsr_lane/``
     - ``build/eco/dsr_lane/``
   * - sky130 reference
     - ``build/sky130_reference/``
     - ``build/eco/sky130_reference/``, from the 1.1 RTL with the sky130
       wrappers
   * - sign-off runs (``CHECK_SIGNOFF``)
     - ``build/signoff/``
     - ``build/signoff/r13/``

Workload harness
----------------

The harness places the top as ``dut`` with ``scan_en`` and ``test_mode`` at
0, drives every input on the falling edge of its clock and samples every
output there. It runs the sustained workload of the specification on the
standard grid (the register reset values) and then a stretch with
``vox_ready`` stalls.

.. list-table::
   :header-rows: 1

   * - step
     - stimulus
   * - clocks
     - ``clk`` at 9.615 ns, ``reg_clk`` at 40 ns starting 3.1 ns late
   * - resets
     - both from X to 0 at 1 ns, ``reg_rst_n`` released after 200 ns, then
       ``rst_n`` at the next falling edge of ``clk``
   * - start
     - one four-phase write of 1 to ``CONTROL`` after 20 cycles
   * - camera
     - planes of 64 rows of 64 beats, 3 idle cycles after rows 0 to 35 and
       2 after rows 36 to 63, ``cam_first`` on the first beat of a plane.
       A beat is held while ``cam_ready`` is low.
   * - pixels
     - column c of row r of plane q is (40503 q + 2719 r + 977 c + 13 rc +
       4099 (c / 8)) modulo 65536
   * - ``vox_ready``
     - high in the steady planes. From the first stall plane on, low in
       about one cycle of four (a 16-bit LFSR), for 700 cycles from the
       first beat of the first stall plane and for 6,000 from the first beat
       of the next, which holds the camera.
   * - end
     - once no word has been sent for 3,000 cycles, reads of
       ``VOXEL_WORD_COUNT``, ``PLANE_COUNT`` and ``STATUS``

.. list-table::
   :header-rows: 1

   * - plusarg
     - default
     - meaning
   * - ``+record=FILE``
     - none
     - write the record
   * - ``+planes=N``
     - 8
     - planes sent
   * - ``+steady_planes=N``
     - 4
     - planes with ``vox_ready`` high
   * - ``+hold_stall=N``
     - 6000
     - length of the second stall in cycles
   * - ``+stimulus_delay=N``
     - 0
     - extra idle cycles before the first plane
   * - ``+cycle_limit=N``
     - 100000
     - the run fails and ends at this cycle

The record has one line for every word transferred: the cycle, counted in
rising edges of ``clk`` from time 0 up to the edge that takes the word, the
64 bits of ``vox_data`` in hex and ``vox_last``. Four lines follow with the
three registers read at the end and the number of cycles in which a beat was
held. An unknown value is written as ``x``.

Cycle match
-----------

``make cycle-match`` runs the harness on four designs and compares each
record with that of the sky130 reference netlist, line by line.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - models
   * - ``sky130``
     - ``build/sky130_reference/isabela_dsr.v``, flat
     - sky130_fd_sc_hd with ``primitives.v``, the two sky130 SRAMs
   * - ``synth``
     - ``build/isabela_dsr/synth.v`` with ``build/dsr_lane/synth.v`` as the
       four lanes
     - sg13g2_stdcell with ``sg13g2_udp.v``, the two-port IHP SRAMs
   * - ``routed``
     - ``build/isabela_dsr/final.v``, or ``synth.v`` while the top has no
       routed netlist, with ``build/dsr_lane/final.v``
     - as ``synth``
   * - ``rtl``
     - the sources of ``design.json``
     - as ``synth``

Every model is read as the kit ships it, with ``FUNCTIONAL`` defined,
``UNIT_DELAY`` empty and the timing blocks off, and every flop starts at X.
The target first makes the sky130 reference, which synthesis redoes when
an RTL file is newer than the netlist. The log names every netlist with the
first 12 digits of its SHA-256 and its date, and says which top the routed
run used.

The check fails unless every record equals the reference, the reference
holds at least one word and all four lines that follow the words, and every
run ends normally. The sky130 SRAM model needs three measures:

* It prints every access. Those lines are kept out of the log.
* It drives its read data unknown 1 ns after the rising edge and gives the
  word 3 ns after the falling edge, in units of the simulator's default
  timescale of 1 ns, since the model sets none. The design captures read
  data at the next rising edge, which sees the word.
* It warns of a read and a write of one word in one cycle. Such a warning
  fails the check, because the lane memory protocol rules the meeting out.

In zero-delay simulation a flop behind a clock buffer can take its
neighbour's new value. The simulator was seen to keep the old value behind
three buffers of ``sg13g2_buf_1`` where Icarus took the new one, so no delay
is added to the models' outputs.

The harnesses keep to what Verilator also runs. Both resets fall from 1 at
1 ns, so that a two-state start sees a falling edge. The latency run gave
the same figures there as in the simulator.

Four states
-----------

``make four-state`` runs ``checks/four_state_tb.sv``, the harness with two
planes, the second with stalls and without the 6,000-cycle stall, once on
the RTL and once on ``build/isabela_dsr/synth.v`` with
``build/dsr_lane/synth.v``. The simulator holds four states and starts every
variable and flop at X.

.. list-table::
   :header-rows: 1

   * - output
     - must be known
   * - ``cam_ready``, ``vox_valid``, ``vox_last``
     - on every falling edge of ``clk`` from the second rising edge with
       ``rst_n`` low
   * - ``reg_ack``
     - on every falling edge of ``reg_clk`` from the second rising edge with
       ``reg_rst_n`` low
   * - ``vox_data``
     - while ``vox_valid`` is high
   * - ``reg_rdata``
     - while ``reg_ack`` is high after a read
   * - ``scan_out``
     - never checked

The run also fails when it checked no cycle, no valid word or no read data.

Scan shift
----------

``make scan-shift`` shifts through every chain of ``build/dsr_lane/final.v``
and of ``build/isabela_dsr/final.v`` with the routed lane as its four
lanes, in ``checks/scan_shift_tb.sv``. The expected lengths come from
``scan_chains.txt`` of each block, by the index of ``scan_in``. Chains 2l
and 2l+1 of the top are chains 0 and 1 of lane l, and chains 8 and 9 are the
top's own.

The harness holds ``rst_n`` low for four cycles of the 50 ns shift clock,
raises ``scan_en`` (and ``test_mode`` at the top, where ``reg_rst_n``
follows ``rst_n`` and ``reg_clk`` stays low) and shifts a stream from a
32-bit LFSR of its own into every chain for twice the longest chain plus 64
cycles. A chain of L flops passes when the bit seen on ``scan_out`` at every
shift n from L on is the bit shifted in at n - L, none is unknown, and a
length of L - 1 or L + 1 does not fit the stream. The bits shifted out first
are the flops' contents after reset and are not compared.

Without a routed top netlist or its chain list the target fails.

Latency
-------

``make latency`` runs ``checks/latency_tb.sv``, the full workload on the
RTL with one probe in each lane. A probe reads signals inside the lane by
name.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - gather issue
     - the rising edge that sets ``issue_valid`` of the gather scheduler
       for the first slot of a voxel whose ``issue_zero`` is low. The
       ``read_enable`` of bank 0 must have been high before it.
   * - voxel at the port
     - the rising edge that sets the lane's ``vox_valid``

Voxels leave a lane in issue order, so each voxel is paired with the oldest
issue still in flight. The second read of a straddled gather is no issue.
Zero voxels take a place in the order and are not measured. The check fails
above 8 cycles (``+latency_limit=N``), and when no gather was seen, a voxel
had no issue, an issue slot read no bank or a voxel never arrived. The log
gives the number of gathers at each latency, single and straddled apart.

Flat timing
-----------

``make flat-timing`` times the routed top with the routed lane in its four
places, in OpenSTA (``sta``) with ``checks/flat_timing.tcl``.
``build/isabela_dsr/final.v`` is linked with ``build/dsr_lane/final.v``, so
each lane stays a hierarchical instance. Four runs are made, one for each of
``func`` and ``shift`` at the slow and the fast corner, each with the top's
constraints of that mode and the libraries of that corner alone. The lane's
own constraints are not read, because they set nothing inside the lane that
the top's do not.

The top's SPEF is read at the top and the lane's once for each lane with
``read_spef -path``. Both come from sign-off's extraction of their level,
one SPEF a corner with the corner's capacitance scale, in the
``parasitics`` folder of that level's sign-off run. Before any run, make
compares sign-off's copy of each layout (``layout/final.def`` in the run)
with the DEF under check. Where the copy is missing or differs, make stops
with an error that names both files, because the extraction would then be
of another layout. The router's own extraction is never taken in its place.
The log names the files read.

The clock tree is taken as built, so every clock propagates. The top's
constraints count the port budgets from the register whose clock arrives
nearest the mean, and flat that mean covers the lanes' registers too. The
register chosen lies in a lane, which the log names, so port paths do not
time as they do in the top's own sign-off run.

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - ``parasitics``
     - every driver that has a load has parasitics. The read ports of the
       SRAMs that nothing reads, unused tie cells and inputs that drive
       nothing are counted apart.
   * - ``setup MODE CORNER``
     - a constrained path exists and the worst setup slack is 0 or more
   * - ``hold MODE CORNER``
     - a constrained path exists and the worst hold slack is 0 or more
   * - ``crossing setup``, ``crossing hold``
     - at least one path passes through a lane pin

Each run logs the worst setup slack with the TNS, the worst hold slack, the
number of endpoints below 0 and the worst endpoint. Lines beginning with
``CROSS`` give the three worst paths of each path group through a lane pin,
in both directions and for setup and hold, with start, end and slack. The
target ends with a table of the worst figures of each run. A run is given 15
minutes.

Inputs
~~~~~~

Every input is a make variable, so the check can time any routed top with
any routed lane. The defaults are release 1.0's. ``make own-checks-eco``
sets those of release 1.1 (``eco_check_vars`` in ``mk/release.mk``).

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``CHECK_TOP_ROUTED``, ``CHECK_LANE_ROUTED``
     - ``build/isabela_dsr/final.v``, ``build/dsr_lane/final.v``
     - routed netlists
   * - ``CHECK_TOP_DEF``, ``CHECK_LANE_DEF``
     - ``build/isabela_dsr/final.def``, ``build/dsr_lane/final.def``
     - layouts that sign-off's copies must equal
   * - ``CHECK_SIGNOFF``
     - ``build/signoff``
     - folder with a sign-off run of each level, named after the level
   * - ``CHECK_TOP_SIGNOFF``, ``CHECK_LANE_SIGNOFF``
     - ``$(CHECK_SIGNOFF)/isabela_dsr``, ``$(CHECK_SIGNOFF)/dsr_lane``
     - sign-off run of each level, for levels signed off in different
       folders
   * - ``CHECK_EXTRACTION``
     - ``signoff``
     - ``router`` reads ``CHECK_TOP_SPEF`` and ``CHECK_LANE_SPEF`` for every
       corner instead, and only the bad cases set it
   * - ``CHECK_TOP_VIEWS``
     - ``build/isabela_dsr/views``
     - the lane's views, which the top's configuration names
   * - ``CHECKS_BUILD``
     - ``build/own_checks``
     - output, in ``flat_timing/`` below it
   * - ``CHECK_THREADS``
     - 4
     - threads of each run

A metal-only change of the 1.1 top keeps 1.1's lane, so only the top's
inputs and sign-off run change. With its layout in
``build/metal/isabela_dsr`` and its sign-off run in
``build/signoff/metal/isabela_dsr``, it is checked with

.. code-block:: text

   make flat-timing flat-timing-bad CHECKS_BUILD=build/own_checks_metal \
     CHECK_TOP_ROUTED=build/metal/isabela_dsr/final.v CHECK_TOP_DEF=build/metal/isabela_dsr/final.def \
     CHECK_TOP_SPEF=build/metal/isabela_dsr/final.spef CHECK_TOP_VIEWS=build/eco/isabela_dsr/views \
     CHECK_LANE_ROUTED=build/eco/dsr_lane/final.v CHECK_LANE_DEF=build/eco/dsr_lane/final.def \
     CHECK_LANE_SPEF=build/eco/dsr_lane/final.spef \
     CHECK_SIGNOFF=build/signoff/metal CHECK_LANE_SIGNOFF=build/signoff/eco/dsr_lane

Bad cases
~~~~~~~~~

``make flat-timing-bad`` runs five cases. ``heavy_lane_wires`` and
``missing_lane_nets`` edit the lane's SPEF of sign-off's extraction and run
``func`` at the slow corner. ``hold_margin`` raises the hold uncertainty of
``clk`` from 0.05 to 0.25 ns in both modes and runs each at the fast corner,
once on sign-off's extraction and once on the router's
(``make flat-timing-bad-hold CHECK_EXTRACTION=signoff`` and
``CHECK_EXTRACTION=router``). Each of these four runs must fail hold with a
worst slack of -0.040 ns or less, twice the 20 ps by which the two
extractions differ, so that the case is caught on either of them.

The planted 0.2 ns follows from the worst hold at the fast corner of release
1.1 on each extraction. The largest is +0.114 ns, so the smallest failure is
-0.086 ns.

.. list-table::
   :header-rows: 1

   * - mode
     - sign-off's extraction (ns)
     - the router's extraction (ns)
   * - ``func``
     - +0.094
     - +0.114
   * - ``shift``
     - +0.013
     - +0.009

``other_layout`` and ``no_layout`` run ``make flat-timing`` against a
sign-off folder built in ``flat_timing/bad/other_signoff``, whose
``parasitics`` are links to the real runs. In ``other_layout`` the top's
``layout/final.def`` is the checked DEF with its first cell placed ``N``
mirrored to ``FN``. In ``no_layout`` the lane's run has no
``layout/final.def``. Make must stop with its error on the top and on the
lane in turn.

Results
~~~~~~~

Both releases were checked with ``make flat-timing flat-timing-bad`` at
commit ``c1c4377`` on two threads, each in 195 s. Release 1.1 ran with the
variables of ``make own-checks-eco``. Release 1.0 ran with the defaults,
except that ``CHECK_TOP_SIGNOFF`` and ``CHECK_LANE_SIGNOFF`` named
slack-only sign-off runs whose copies equal the 1.0 DEFs, because the runs
in ``build/signoff`` held an older 1.0 layout and the check stopped on them.
Every run read sign-off's extraction, and no loaded driver lacked
parasitics. Both targets passed for both releases.

.. list-table::
   :header-rows: 1

   * - release
     - mode
     - corner
     - setup WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - worst setup through a lane pin (ns)
     - worst hold through a lane pin (ns)
   * - 1.1
     - ``func``
     - slow
     - 0.967
     - 0
     - 0.331
     - 2.020
     - 0.675
   * - 1.1
     - ``func``
     - fast
     - 3.384
     - 0
     - 0.094
     - 3.554
     - 0.199
   * - 1.1
     - ``shift``
     - slow
     - 20.580
     - 0
     - 0.066
     - 20.580
     - 0.678
   * - 1.1
     - ``shift``
     - fast
     - 25.502
     - 0
     - 0.013
     - 25.502
     - 0.200
   * - 1.0
     - ``func``
     - slow
     - 0.967
     - 0
     - 0.331
     - 2.020
     - 0.678
   * - 1.0
     - ``func``
     - fast
     - 3.385
     - 0
     - 0.092
     - 3.553
     - 0.201
   * - 1.0
     - ``shift``
     - slow
     - 20.583
     - 0
     - 0.066
     - 20.583
     - 0.681
   * - 1.0
     - ``shift``
     - fast
     - 25.503
     - 0
     - 0.013
     - 25.503
     - 0.202

The worst hold of ``shift`` at the fast corner is the port path into
``u_register_port.access_write_data[19]`` in both releases, and the worst
hold of ``func`` at the fast corner is at ``u_lane0/u_bank2.u_sram/A_DIN[21]``.

.. list-table::
   :header-rows: 1

   * - case
     - extraction
     - release 1.1
     - release 1.0
   * - ``heavy_lane_wires``
     - sign-off
     - setup -0.888 ns, TNS -27.785 ns
     - setup -0.888 ns, TNS -27.836 ns
   * - ``missing_lane_nets``
     - sign-off
     - 6,446 loaded drivers without parasitics
     - 6,430
   * - ``hold_margin``, ``func``
     - sign-off
     - hold -0.106 ns
     - hold -0.108 ns
   * - ``hold_margin``, ``shift``
     - sign-off
     - hold -0.187 ns
     - hold -0.187 ns
   * - ``hold_margin``, ``func``
     - router
     - hold -0.086 ns
     - hold -0.087 ns
   * - ``hold_margin``, ``shift``
     - router
     - hold -0.191 ns
     - hold -0.191 ns
   * - ``other_layout``, ``no_layout``
     - none
     - make stopped
     - make stopped

.. code-block:: text

   flat-timing-bad-hold: hold_margin func on the router extraction caught: FAIL hold func fast: worst -0.086 ns, 5361 endpoints below 0, at u_lane2/u_plane_writer.g_entry[8].entry_beat[6]$_DFF_P_/SCD
   flat-timing-bad: other_layout caught: mk/checks.mk:261: *** flat-timing: sign-off's layout build/flat_work/1.1/flat_timing/bad/other_signoff/isabela_dsr/layout/final.def differs from build/eco/isabela_dsr/final.def, so its extraction is of another layout.  Stop.
   flat-timing-bad: no_layout caught: mk/checks.mk:261: *** flat-timing: no sign-off layout build/flat_work/1.1/flat_timing/bad/other_signoff/dsr_lane/layout/final.def to hold against build/eco/dsr_lane/final.def.  Stop.

TopMetal2 spacing
-----------------

``make tm2-spacing`` measures the kit's rule TM2.bR on
``build/isabela_dsr/filled.gds``, the final layout with its fill, with
``checks/tm2_spacing.py`` in KLayout's Python module. Where one of two
TopMetal2 lines is wider than 5.0 um and the two run side by side for more
than 50.0 um, they must stand at least 5.0 um apart. The kit's deck holds
TM2.bR among its recommended rules, which run only when asked for.

The drawing layer is looked up by name in the kit's KLayout layer map
(TopMetal2, purpose NET, 134/0). Every shape on it in the top cell and its
subcells is read flat and merged, power stripes, rings and the router's wires
alike. The parts wider than 5.0 um are what survives shrinking the metal by
2.5 um and growing it back, so a line of exactly 5.0 um is not wide. Each wide
part is measured against the rest of the metal and against the other wide
parts, by edge pairs closer than 5.0 um whose projection on each other is
longer than 50.0 um by at least one database unit (1 nm). Every violation is
printed with its centre, distance, run and box.

The top's TopMetal2 stripes are exactly 5.0 um wide, so today no part is
wide and the check passes with no candidate. It guards against a wider
stripe, a ring or a wide strap added later.

Top floorplan
-------------

``make top-floorplan`` holds the top to the floorplan targets of the
specification that the sign-off command does not measure, with
``checks/top_floorplan.tcl`` in OpenROAD. It reads
``build/isabela_dsr/final.def``, or ``placed.def`` while the top has no routed
layout, with the lane's abstract from ``build/isabela_dsr/views/``.

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - ``outline:aspect``
     - die width over height is 1.3 within 1%
   * - ``lanes:count``
     - the top holds four ``dsr_lane`` instances
   * - ``lanes:rows``
     - two lanes share one lower edge, the other two share another above the
       upper edges of the first two, and the gap between the rows (the spine)
       is positive
   * - ``lanes:orientation``
     - the north lanes are R0 and the south lanes MX
   * - ``lanes:channel``
     - in each row the lanes are apart by more than 0 and at most 25 um
   * - ``pins:west``, ``pins:east``, ``pins:south``
     - every shape of every ``cam_*`` port touches the west die edge, of every
       ``vox_*`` port the east edge and of every ``reg_*`` port the south edge
   * - ``fifos:count``
     - the top holds four ``RM_IHPSG13_2P_256x16_c2_bm_bist``
   * - ``fifos:stacks``
     - the FIFOs stand in two stacks of two, each stack with one left edge and
       its two FIFOs apart, all four inside the spine
   * - ``fifos:windows``
     - no FIFO overlaps in x the pin window of a lane, the span from its first
       to its last signal pin
   * - ``layers``
     - every wire and via of every net, supplies included, lies on the layers
       from Metal1 to TopMetal2
   * - ``clock:slew MODE CORNER CLOCK``
     - only where the mode's SDC limits the clock path with
       ``set_max_transition -clock_path``: the rise and fall slew at every
       input pin in the network of the limited clock is within the limit

The clock slew is judged in one OpenROAD session for each mode and each of
the slow, typical and fast corners, with the lane's timing view of that
corner. The session reads the mode's SDC and records every
``set_max_transition`` with ``-clock_path``. Only if it finds one does it read
the top's parasitics of that corner, chosen as for flat timing, and measure
the slews. Neither ``func.sdc`` nor ``shift.sdc`` of the top sets such a
limit, so the check prints that no clock slew is required, for each mode, and
passes.

Strict antennas
---------------

``make antenna-strict`` runs a strict copy of the kit's antenna deck in
KLayout on the GDS of both levels and fails on any marker. The sign-off
command checks antennas from the database and reads the lane only as its
abstract at the top, so it cannot see a net that crosses a lane's edge. This
check stands in for it there, because the top's GDS holds the four lanes as
drawn.

The kit's deck gives a net the limit with a diode (Ant.e, a ratio of 20,000)
as soon as any diffusion joins it on any layer up to TopMetal2. A driver that
only a higher metal reaches thus protects the gate in the deck, although the
lower metals were etched before it was joined. The strict copy counts each
layer's area toward the ratio until a driver or diode is joined on that
layer, and holds every net to the limits without a diode (Ant.b, 200 for the
cumulative metal, and Ant.d, 20 for the cumulative vias). It is made at run
time as ``antenna/strict.drc`` in the release's output folder from the
kit's ``antenna.drc`` with ``checks/antenna_strict.sed``, and ``script_dir``
is pointed back at the kit for the rule values. The target fails unless exactly
four lines changed. The kit's own deck passes the bad input
``antenna_fault``, whose driver joins the gate only on Metal3, and the strict
copy marks it.

.. list-table::
   :header-rows: 1

   * - level
     - top cell
     - GDS
     - time (s)
   * - lane
     - ``dsr_lane``
     - ``build/dsr_lane/filled.gds``
     - 182
   * - top
     - ``isabela_dsr``
     - ``build/isabela_dsr/filled.gds``
     - 310

Both levels run side by side with four threads each (``CHECK_THREADS``),
and each run is stopped after 720 s (``CHECK_ANTENNA_LIMIT``), about twice
the top's time. The times above were measured so on the unfilled
``final.gds`` of both levels, in about 1.5 GB a run. The deck reads only the
drawing layers, so metal fill on datatype 22 adds no antenna area.

``checks/antenna_report.py`` reads each report (``lane.lyrdb`` and
``top.lyrdb``) and prints, for every rule with markers, the number of
markers, the worst ratio and the first five locations. A marker is a gate of
the net, so a net gives one marker for each transistor gate it reaches. The
check also fails on a time-out, a non-zero exit, a missing or unreadable
report, a report of another cell and a report that lacks any of the deck's
31 rules. KLayout exits with 0 when it cannot write the report, so only the
report shows that the deck ran to its end.

Flat fill rules
---------------

``make fill-flat`` runs the kit's DRC runner (``run_drc.py``) with only its
fill rule tables on the filled GDS of both levels and fails on any marker.
The sign-off command runs the kit's DRC on the top with each lane as a black
box, since the lane passed its own run, so it never measures a top-level wire
over a lane against the lane's own fill. This check stands in for it there,
because the top's GDS holds the four lanes as drawn. The runner keeps its
default hierarchical mode (deep), which measures shapes across cell
boundaries, so a top-level wire is measured against the fill inside a lane.

.. list-table::
   :header-rows: 1

   * - table
     - rules
     - space of fill to drawn metal
   * - ``metalnfiller``
     - M1Fil.c to M5Fil.c, M1Fil.a2 to M5Fil.a2
     - 0.42 um
   * - ``topmetal1filler``
     - TM1Fil.c, TM1Fil.a1
     - 3.0 um
   * - ``topmetal2filler``
     - TM2Fil.c, TM2Fil.a1
     - 3.0 um

The ``.a`` rules limit the width of a fill tile (5.0 um on Metal1 to Metal5,
10.0 um on TopMetal1 and TopMetal2). The runner splits the tables over
separate KLayout processes (``--mp=4``) with four threads each
(``CHECK_THREADS``) and merges their reports into
``fill_flat/NAME/filled_TOP_full.lyrdb`` in the release's output folder.

.. list-table::
   :header-rows: 1

   * - level
     - top cell
     - GDS
     - time (s)
   * - lane
     - ``dsr_lane``
     - ``build/dsr_lane/filled.gds``
     - 41
   * - top
     - ``isabela_dsr``
     - ``build/isabela_dsr/filled.gds``
     - 123

The two levels run one after the other, and each run is stopped after 360 s
(``CHECK_FILL_LIMIT``). The ``metalnfiller`` table takes most of the time,
about 100 s on the top, while the two TopMetal tables end within 30 s.

``checks/drc_report.py`` reads the runner's log and the merged report and
prints, for every rule with markers, the number of markers, the rule's text
and the first five locations. A marker in a lane's own cell is given in that
cell's coordinates. The runner exits with 1 both on markers and when a table
fails, so the check also fails on a time-out, an exit status above 1, a log
without the runner's closing line of run time, a table that raised an
exception, a missing or unreadable report, a report of another cell, a
marker that cannot be read and a report that lacks any of the 14 rules.

Revision ties
-------------

``make revision-ties`` reads the ``REVISION`` field of release 1.1 from the
routed top's DEF (``build/eco/isabela_dsr/final.def``, or
``REVISION_TIES_DEF``) with ``checks/revision_ties.py``. Bit i of ``KIT``
reaches the read data through ``u_register_file.revision_read_<i>`` and bit i
of ``METAL`` through ``revision_read_<8+i>``, each an ``sg13g2_a21o_1`` that
takes the bit on its input A2. The bit's pair of tie cells is
``u_register_file.u_revision_code.u_<field><i>_high`` (``sg13g2_tiehi``) and
``_low`` (``sg13g2_tielo``), with ``kit`` or ``metal`` as the field.

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - pair
     - both cells of the bit's pair are in the DEF, of their masters, and
       ``PLACED`` or ``FIXED``
   * - read cell
     - the read cell is in the DEF as an ``sg13g2_a21o_1`` and its A2 is on
       exactly one net
   * - tie
     - that net reaches exactly one tie cell of the design, which is of the
       bit's own pair and joined at its output (``L_HI`` or ``L_LO``)
   * - other loads
     - neither cell of the pair drives anything but the read cell. An
       antenna diode (``sg13g2_antennanp``) on the net is noted, not failed.
   * - ``KIT``, ``METAL``
     - the field read from the tie cells, 1 for a tie-high and 0 for a
       tie-low, equals ``REVISION_KIT`` (1) or ``REVISION_METAL`` (0)

A top laid out from RTL, as release 1.3's, has no read cells of the patch.
With ``--reader synthesized`` (``REVISION_READER``) the read cell and tie
items give way to one: exactly one cell of the bit's pair drives logic, with
no other tie cell on its net, and the other cell drives nothing. The field is
read from which cell drives. ``revision-ties-bad`` removes the pair of
``METAL`` bit 2 from the top, which must fail on both missing cells, and
holds the top to ``METAL`` plus 1, which must fail on the field's value.

The check passes on exit 0 with the line ``PASS revision ties``. The log gives
each bit's net, tie cell and value, and the word read and expected. A
``COMPONENTS`` or ``NETS`` section that cannot be read statement by statement,
or whose count differs from its header, fails the check. A later metal-only
release runs it with ``REVISION_METAL`` set to the value it must read.

Base layers
-----------

``make base-layers`` compares the base layers of both levels of release 1.1
with the release record ``runs/base_layers.csv``, so that a rebuild, or a
later release that changes only metal, can show that its base layers are
those of 1.1. It reads ``build/eco/dsr_lane/filled.gds`` and
``build/eco/isabela_dsr/filled.gds`` with ``checks/base_layers.py`` in
KLayout's Python module. The base layers are those listed before Metal1 in
the kit's KLayout layer properties (``sg13g2.lyp``).

Each base layer, with its datatype, gets a SHA-256 built up the hierarchy. A
cell's digest covers its own shapes on the layer, written as text, and for
every placement of a subcell with shapes on the layer, the subcell's digest
and the placement's transformation, all sorted. Arrays are listed element by
element. Cell names are left out, so a renamed cell keeps its digest, while
the same shapes in another hierarchy give another digest. The digest of the
level's top cell is the layer's checksum.

``make base-layers-record`` writes the record, which begins with a line
naming its generator and the GDS it was made from. It holds one row for each
level and layer, with the layer's name, its shapes counted flat and its
checksum. Release 1.1's record holds five layers of each level: Activ,
GatPoly, Cont, pSD and NWell.

The check passes on exit 0 with the line ``PASS base layers``, when every
layer of every level in the record is drawn with the recorded shape count and
checksum, every base layer drawn is in the record, and every level of the
record was given a layout. Layers above the base are named in a note and not
compared. A GDS that cannot be read, lacks its top cell or uses a cell it
does not define, a level that draws no base layer, and a record without its
first line or header or with a row that cannot be read fail the check.

Full layers
-----------

``make full-layers`` compares every layer of both levels of release 1.1
with the release record ``runs/full_layers.csv``, so that a rebuild that
changes metal, fill, pins or text is caught where ``base-layers`` covers
only the layers below Metal1. It reads the same two filled GDS with
``checks/full_layers.py``, which takes the digest of ``base-layers`` for
every layer and datatype that the level's hierarchy draws, fill, pin, text
and boundary layers included. The five base-layer rows of the record
therefore equal those of ``runs/base_layers.csv``. Text strings, positions,
sizes and alignments are covered, while cell names and GDS properties (net
and instance names on shapes) are not.

``make full-layers-record`` writes the record, 40 layers of the lane and 47
of the top for release 1.1, and is run only when a release is cut. The check
passes on exit 0 with the line ``PASS full layers``, when every recorded
layer of every level is drawn with its shape count and checksum, every drawn
layer is in the record and every level was given a layout. It fails in the
cases of ``base-layers`` and also on a GDS whose top cells are not the level
alone. ``LAYERS_LANE_GDS`` and ``LAYERS_TOP_GDS`` name the two layouts, and
``base-layers`` reads the same variables. The own checks of T7 and of release
1.2 set them to their own top and leave the build variables alone, so a
layout, fill or synthesis rule is the same in the check's make as in the
build's.

Metal-only masks
----------------

The GDS stage of run T7 and of release 1.2 compares the filled top and the
1.1 lane with ``runs/full_layers.csv``, the record of release 1.1. The layers
that differ are the masks that the change needs, and the stage writes them
to ``metal_masks.txt`` or ``r12_masks.txt``, one ``mask`` line each. A
metal-only change may alter only the top's Metal1 to Metal4, Via1 to Via3 and
their fill. The stage fails with ``FAIL masks`` on a layer outside that set,
listed as ``outside``, on any layer of the lane, on a comparison that did not
finish, and when no layer differs at all. It passes with ``PASS masks`` and
the count. The full comparison, whose own closing line counts the changed
layers as faults against 1.1's record, stays in the ``.log`` beside the
report.

``make masks-1.2-bad`` judges three edits of release 1.2's comparison log
(``tests/cases/masks/``): the top's Activ changed, the lane's Metal1
changed, and every layer as recorded. Each must end in ``FAIL masks``.

Release 1.2 route stage
-----------------------

The route stage of release 1.2 (``eco/1.2/flow/route.tcl``) routes the nets
that the edit left without wire, and four guards can stop it. Detailed route
must leave no DRC marker, every signal net with two or more pins must
have wire, and no antenna violation may be left after the bridges of
``repair_antennas -jumper_only``. Every instance must also keep the name,
master, location and orientation that it has in the routed 1.1 top, and none
may be added or removed. That top is read from the ``COMPONENTS`` section of
the ``final.def`` beside ``R12_BASE``, because a session holds one database.
A component line that cannot be read, or a count that differs from the
section's header, stops the stage as well.

``make route-1.2-bad`` makes five databases from
``build/r12/isabela_dsr/edit.odb`` with the scripts in
``tests/cases/r12_route/`` and routes each of them in its own folder under
``build/own_checks_r12/route_bad/``, at 4 threads. It writes nothing under
``build/r12/``. Four cases must stop the stage with their guard's message.
The fifth gives the bridges a violation to mend, and passes when the stage
either passes with every cell as in the 1.1 top or stops at a guard. The
target prints which of the two happened. It fails when a message is missing,
a case database is not written or the fifth case leaves the bridges nothing
to mend. The target takes about 30 s.

.. list-table::
   :header-rows: 1

   * - case
     - edit of the database
     - expected stop
   * - ``moved_filler.tcl``
     - ``FILLER_100_3086`` moved one site (0.48 um) east, over its neighbour
     - ``cells differ from the routed 1.1 top``, with the filler named
   * - ``special_net.tcl``
     - ``u_pixel_distribution.first_or_close_n`` marked special, which
       global and detailed route skip
     - ``nets left without wires``, with that net named
   * - ``spare_obstruction.tcl``
     - a Metal2 obstruction over the whole spare NOR
       ``spare_fifo_west_0_nor2_0``
     - ``detailed route left DRC markers``
   * - ``antenna_strict.tcl``
     - the cumulative area ratio of Metal2 at 50 in place of 200
     - ``antenna violations left after bridging``
   * - ``antenna_dont_touch.tcl``
     - the cumulative area ratio of Metal2 at 100, and ``dont_touch`` on net
       ``_0525_``, one of the ten nets of the 1.1 top above that ratio
     - none needed

The DRC case uses an obstruction and not a lower limit on the detailed
route's iterations, so the stage runs with the settings of the flow and has no
setting that only the check uses. The obstruction leaves five Metal2 shorts
on the NOR's three nets. An obstruction on Metal1 over one pin alone left no
marker.

Detailed route mends antenna violations itself before the stage counts them,
with bridges in every case run here, so a violation reaches
``repair_antennas`` only on a net under ``dont_touch``, as the spare tie nets
are. In ``antenna_dont_touch`` detailed route bridged the other nine nets and
left ``_0525_``. The stage then counted 1 violation before the bridges and 0
after, and passed with its 47,705 cells as in the 1.1 top. In
``antenna_strict`` the stage counted 86 violations before the bridges and 86
after, 85 of them on nets into the lanes, which bridges cannot mend.

The cases cover the routed 1.1 top and its real edit only. The cell guard
reads the DEF, so placement status and cell properties are not compared.

Make rules
----------

A check reads the layouts and netlists that it judges through its own
variables, so that every file of a build is made by one rule in every make.
``make make-rules`` runs ``checks/make_rules.py``, which dry-runs
(``make -n``) the release goals ``signoff``, ``signoff-1.0``, ``handoff`` and
``ci``, and each step of ``ci`` with the variables
that ``ci`` passes it, eight at a time. In a dry run make still runs a
recipe line that calls ``$(MAKE)``, so the sub-makes are read too. Each make
prints a trace line when ``MAKE_RULES_TRACE`` is set, and the check counts
them. Because make runs the whole of such a line, the flow's tools (the
router, synthesis, the simulator, equivalence, ``sby``, ``sta``, KLayout,
``signoff`` and a few more) are replaced on ``PATH`` by stand-ins that log
the call and fail, and only a version query passes through.

A goal fails when make warns of an overriding or ignored recipe, when a tool
was started, when ``make -n`` exits non-zero or does not finish in 900 s, and
when fewer makes are traced than the goal must call. The check passes with
``PASS make rules``. It runs first in ``make ci`` and takes about a minute.

A sub-make that a recipe calls through another variable, as ``ci`` and the
testbench targets call theirs, is not run by ``make -n``. The check reaches
``ci``'s steps by running them itself. The testbench sub-makes are covered
only by the logs of a real run, which the release runs search for the same
warnings.

``make make-rules-bad`` runs the check on four goals that must fail, and runs
in ``make ci`` after it. The first lays the 1.3 top's build folder over the
folder of its place and route (``tests/cases/make_rules/two_builds.mk``), which
gives eleven rules of ``build/r13/isabela_dsr/`` a second recipe,
``final.odb`` among them. The others are ``sby`` on the same line as a sub-make, a goal that does not exist
and a goal with no sub-make where two makes are expected.

On the make files of release 1.2 as landed (``5c01534``), which then held the
goals ``signoff-1.1`` and ``metal`` too, the check failed
four goals. ``signoff`` gave ten rules of ``build/r12/isabela_dsr/`` a second
recipe, and its dry run started ``sby`` for lanes 0 to 2 of the one-close
proof and ``sta`` twice for the flat-timing bad inputs, because those shared
a line with a sub-make. ``signoff-1.1`` started the same two ``sta`` runs.
``metal`` gave eleven rules of ``build/metal/isabela_dsr/`` a second recipe
and ``handoff`` ten of ``build/r12/isabela_dsr/``. Those two recipes now call
make on a line of its own.

Register port nets
------------------

``make port-nets`` writes a report on the nets of the register port's 77
``reg_*`` ports and on the south channel between the two south lanes, which
they cross. For release 1.1 it reads the top's ``final.def`` with the lane's
abstract from ``build/eco/isabela_dsr/``, and the router's logs and the
global router's congestion report of the 1.0 top that the ECO started from
(``build/isabela_dsr/logs/groute.log``, ``route.log`` and ``eco_*.log``, and
``reports/groute_congestion.rpt``). Run alone, it reads everything from
``build/isabela_dsr/`` and writes to ``build/ports/``.

OpenROAD runs ``flow/isabela_dsr/port_nets.tcl`` on the DEF with four
threads for at most 600 s and writes the layout's figures to ``layout.txt``.
``flow/isabela_dsr/route_log.py`` reads them with the logs and writes
``port_nets.txt``, which names every input it read.

.. list-table::
   :header-rows: 1

   * - part
     - contents
     - read from
   * - nets
     - each port net, and the net beyond its port buffer where there is one,
       with its pins, its Manhattan length (the half-perimeter of the pins'
       centres), its routed length on each layer and their ratio
     - DEF
   * - global route
     - the last routing resources table and the final congestion table, and
       the gcell edges over capacity in the channel's columns, with the
       capacity and usage across the channel
     - ``groute.log``, congestion report
   * - tracks along the channel
     - the vertical tracks of every routing layer from Metal2 up that keep
       their spacing from both lane outlines, less the length that supply
       shapes take, the wires crossing nine cuts along the channel, and the
       cells placed in it
     - DEF
   * - detailed route
     - every optimization iteration with its violations by type, the closing
       count of each log, and the DEF's wire totals against each log's
     - ``route.log``, ``eco_*.log``
   * - conclusion
     - whether the global router's overflow in the channel comes from its
       capacity model or from crowding
     - all of the above

The report is not judged. The target fails only when it cannot read or parse
its inputs: a missing file, a table or line that cannot be parsed (an
iteration without its violation count, for example), a route log with no
iteration, a count of ``reg_*`` ports other than 77, a layout without four
lanes or a channel between the south lanes, a routing layer without tracks, a
port without a net, a net of several pins without a routed wire, and no port
net routed at all.

Release 1.1 benches
-------------------

``make bench-eco-sky130`` runs the 1.1 testbench (``verification.rst``) in
Verilator on the sky130 RTL, which is the RTL of ``eco/design.json`` with the
sky130 wrappers of ``rtl/sky130/`` and ``eco/rtl/sky130/revision_code.sv`` in
place of IHP's, with the kit's cell and SRAM models. It runs
``+test=revision``, ``+test=registers`` and ``+test=resets``, each with
``+kit=sky130``, so every ``REVISION`` read must give 0. A run passes as in
``make bench``. The IHP RTL, which reads 1, is run by ``make bench-eco``.

``make bench-eco-kit-bad`` and ``make bench-eco-revision-bad`` build the
testbench on faulty inputs, listed under bad inputs below, and run
``+test=revision``. Each run must print ``BENCH FAIL`` with a wrong
``REVISION`` read.

Bad inputs
----------

``make own-checks`` also runs one target for each check that must fail on
the inputs in ``tests/cases/``. Each edit is made on a copy in the check's
``bad`` folder, and a target whose edit changes nothing fails. The targets of
release 1.1 run with ``make own-checks-eco``. ``base-layers-bad`` first writes
a record of the built layouts in its own folder and compares the layouts with
it, which must pass. It judges its cases against that record, so they do not
depend on ``runs/base_layers.csv``. Each case of ``bench-eco-revision-bad``
must change exactly one of ``eco/rtl/common/dsr_register_file.sv`` and
``eco/rtl/ihp/revision_code.sv``, and is built on IHP.

.. list-table::
   :header-rows: 1

   * - target
     - case
     - input
     - expected failure
   * - ``cycle-match-bad``
     - ``cycle_match/changed_cell.sed``
     - the first xnor on an ``x`` net of the interpolator in the
       synthesized lane becomes an xor
     - the ``synth`` set's record differs from the reference
   * - ``cycle-match-bad``
     - ``cycle_match/delayed_stimulus.args``
     - the camera starts one cycle late on the ``synth`` set
     - the record differs from the reference
   * - ``four-state-bad``
     - ``four_state/unreset_vox_last.sed``
     - ``vox_last`` of the voxel alignment loses its reset
     - ``vox_last`` unknown
   * - ``scan-shift-bad``
     - ``scan_shift/short_chain.txt``
     - chain 0 of the lane listed one flop short
     - chain 0 wrong at its length
   * - ``scan-shift-bad``
     - ``scan_shift/scan_enable_cut.sed``
     - the first scan enable of the routed lane tied to 0
     - a chain shifts wrong bits
   * - ``latency-bad``
     - ``latency/late_voxel.sed``
     - the lane's ``vox_valid`` and ``vox_last`` three cycles late
     - a gather of 9 cycles
   * - ``flat-timing-bad``
     - ``flat_timing/heavy_lane_wires.sed``
     - every lane SPEF with 2 pF as its capacitance unit, where sign-off's
       slow corner has 1.12 pF
     - setup in ``func`` at the slow corner
   * - ``flat-timing-bad``
     - ``flat_timing/missing_lane_nets.sed``
     - every lane SPEF without the nets whose index ends in 0
     - loaded drivers without parasitics
   * - ``flat-timing-bad``
     - ``flat_timing/hold_margin.sed``
     - the top's ``func.sdc`` and ``shift.sdc`` with the hold uncertainty of
       ``clk`` raised from 0.05 to 0.25 ns, on sign-off's and on the
       router's extraction
     - hold in both modes at the fast corner on both extractions, by the
       margin that flat timing gives
   * - ``flat-timing-bad``
     - ``flat_timing/other_layout.sed``
     - a sign-off run of the top whose ``final.def`` has its first cell
       placed ``N`` mirrored
     - make stops on the top's sign-off layout
   * - ``flat-timing-bad``
     - none
     - a sign-off run of the lane without ``final.def``
     - make stops on the lane's missing sign-off layout
   * - ``tm2-spacing-bad``
     - ``tm2_spacing/boundary.txt``, drawn by ``tm2_spacing/draw.py``
     - a layout of its own with the cases in the table below
     - violations at exactly the places of ``boundary_expected.txt``
   * - ``tm2-spacing-bad``
     - ``tm2_spacing/strap_beside.txt``
     - the top's GDS with a 6 um strap 3 um above its lowest TopMetal2
       stripe over 300 um
     - a violation at (250.00, 45.58)
   * - ``top-floorplan-bad``
     - ``top_floorplan_faults/faults.tcl``
     - the top's DEF with the die 60 um taller, the south east lane 10 um
       low, the north west lane MX, the north east lane 10 um east, one
       ``cam_*``, ``vox_*`` and ``reg_*`` pin each on a wrong edge, the lower
       east FIFO 20 um east, the west stack 100 um west and a supply strap on
       GatPoly
     - every item of ``expected.txt``
   * - ``top-floorplan-bad``
     - ``top_floorplan_faults/clock_slew.sed``
     - the top's ``func.sdc`` with a clock-path limit of 0.05 ns on ``clk``
     - clock slew in ``func`` at the slow corner
   * - ``antenna-strict-bad``
     - ``antenna_fault/make_gds.py``
     - two ``sg13g2_inv_1`` from the kit's GDS, the input of one on a
       Metal2 wire of 160 um2 without a diode, joined to the output of the
       other only on Metal3
     - Ant.b_Metal2 on both gates of the input, at a ratio of about 663
   * - ``antenna-strict-bad``
     - ``antenna_fault/make_gds.py``
     - the same layout with ``isabela_dsr`` named as its top cell
     - the deck exits with an error
   * - ``antenna-strict-bad``
     - ``antenna_fault/make_gds.py``
     - the same layout with a limit of 0.5 s
     - time-out
   * - ``fill-flat-bad``
     - ``fill_flat/tm2_wire.py``
     - the top's filled GDS with a drawn TopMetal2 wire 2 um wide from the
       south to the north edge of the south east lane, centred in the gap
       between two columns of the lane's fill nearest its centre
     - TM2Fil.c
   * - ``fill-flat-bad``
     - ``fill_flat/missing_rules.sed``
     - the report of that run without its two TopMetal1 filler rules
     - the report lacks 2 of 14 rules
   * - ``fill-flat-bad``
     - none
     - the lane's filled GDS run with ``isabela_dsr`` as its top cell
     - every table of the runner crashes
   * - ``fill-flat-bad``
     - ``fill_flat/tm2_wire.py``
     - the layout with the wire and a limit of 5 s
     - time-out
   * - ``revision-ties-bad``
     - ``revision_ties/tie_block.def``
     - a DEF of its own with the 16 tie cells, the eight read cells and
       their nets for ``KIT`` 1 and ``METAL`` 0, beside two tie-high cells
       that join no bit
     - none, the check must pass it before the next case runs
   * - ``revision-ties-bad``
     - ``revision_ties/remove_pair.py``
     - the routed top's DEF without the two cells of the pair of ``METAL``
       bit 2 and their pins, the nets kept
     - both cells of the pair missing
   * - ``base-layers-bad``
     - ``base_layers/move_instance.py``
     - the lane's GDS with its lowest, then leftmost, logic cell that draws
       Activ moved one site (0.48 um) east
     - checksum of the lane's Activ
   * - ``base-layers-bad``
     - none
     - the lane's GDS cut after its first 1,000,000 bytes
     - the lane's GDS cannot be read
   * - ``base-layers-bad``
     - ``base_layers/missing_layer.sed``
     - a record with a row of nSD copied from the lane's Activ
     - nSD in the record but not drawn
   * - ``base-layers-bad``
     - none
     - both layouts compared without the top's
     - the top in the record but given no layout
   * - ``full-layers-bad``
     - ``full_layers/move_wire.py``
     - the lane's GDS with its lowest, then leftmost, Metal2 path of the top
       cell moved by the kit's 0.005 um grid
     - checksum of the lane's Metal2, and no other layer
   * - ``full-layers-bad``
     - none
     - the lane's GDS cut after its first 1,000,000 bytes
     - the lane's GDS cannot be read
   * - ``full-layers-bad``
     - ``full_layers/add_top.py``
     - the lane's GDS with a second top cell holding one Metal2 box
     - top cells besides ``dsr_lane``
   * - ``full-layers-bad``
     - ``full_layers/missing_layer.sed``, ``extra_layer.sed``
     - a record without the lane's Metal2 row, and one with a TopMetal2 row
       added to the lane
     - Metal2 drawn but not in the record, and TopMetal2 in the record but
       not drawn
   * - ``full-layers-bad``
     - none
     - both layouts compared without the top's
     - the top in the record but given no layout
   * - ``port-nets-bad``
     - ``port_nets/no_iterations.sed``
     - the top's ``route.log`` without its lines that start an
       optimization iteration
     - an unparsed route log
   * - ``port-nets-bad``
     - ``port_nets/no_nets.sed``
     - the top's DEF without its ``NETS`` section
     - port nets without a routed wire
   * - ``bench-eco-kit-bad``
     - ``revision_kit/swapped_kits.txt``
     - the sky130 build run as IHP, the default
     - ``REVISION`` reads 0 where 1 is expected
   * - ``bench-eco-kit-bad``
     - ``revision_kit/swapped_kits.txt``
     - the IHP build run with ``+kit=sky130``
     - ``REVISION`` reads 1 where 0 is expected
   * - ``bench-eco-revision-bad``
     - ``revision_decode/address_compare.sed``
     - ``REVISION`` decoded at 0x0C
     - ``REVISION`` reads 0
   * - ``bench-eco-revision-bad``
     - ``revision_decode/field_placement.sed``
     - ``KIT`` and ``METAL`` swapped in the read data
     - ``REVISION`` reads 0x100
   * - ``bench-eco-revision-bad``
     - ``revision_decode/kit_value.sed``
     - ``KIT`` bit 0 taken from its tie-low cell
     - ``REVISION`` reads 0
   * - ``bench-eco-revision-bad``
     - ``revision_decode/metal_value.sed``
     - ``METAL`` bit 0 taken from its tie-high cell
     - ``REVISION`` reads 0x101

.. list-table::
   :header-rows: 1

   * - ``boundary.txt`` case
     - shapes
     - violation
   * - ``even``
     - two straps of exactly 5.0 um, 2 um apart over 200 um
     - no
   * - ``close``
     - a 6 um strap and a wire 4 um from it over 60 um
     - yes
   * - ``short``
     - the same over 40 um
     - no
   * - ``far``
     - a 6 um strap and a wire exactly 5.0 um from it
     - no
   * - ``ring``
     - a ring 10 um wide and a wire 3 um inside it over 100 um
     - yes
   * - ``pair``
     - two 6 um straps 4 um apart over 100 um
     - yes

Last results
------------

Runs OC1 and OC2 were made on release 1.0. Run OC1 took its netlists from RTL equal to that of commit c559397. The top's
synthesized netlist was built from the RTL of fc3e01f and the lane's from
that of 6985500, which the later commits leave unchanged, and the routed
top from that synthesized netlist. The sky130 reference was synthesized
again for the run. The simulator took four threads, and the whole of
``make own-checks`` 41 s.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - seconds
     - figures
   * - ``cycle-match``
     - pass
     - 16.0
     - 16,576 words in all four records, the last at cycle 38,012, with
       1,892 cycles of a held camera beat
   * - ``four-state``
     - pass
     - 3.4
     - 11,742 cycles, 3,719 with ``vox_valid`` high and 9 with read data,
       no unknown value, on the RTL and the netlist alike
   * - ``scan-shift``
     - pass
     - 1.4
     - lane chains of 796 and 796 flops; top chains of 796 (eight in the
       lanes), 666 and 667
   * - ``latency``
     - pass
     - 3.4
     - 66,304 gathers: 34,188 single at 6 cycles, 32,116 straddled at 7
   * - bad inputs
     - each caught
     - 16.7
     - first lines below

.. code-block:: text

   FAIL changed_cell: differs from sky130 at line 1: '4513 6d2be5ff70ae14dc 0' where sky130 has '4513 6d2be5ff70ad14dc 0'
   FAIL delayed_stimulus: differs from sky130 at line 1: '4514 6d2be5ff70ad14dc 0' where sky130 has '4513 6d2be5ff70ad14dc 0'
   CHECK FAIL vox_last unknown at 19.2 ns, cycle 2
   CHECK FAIL chain 0: 438 of 861 bits wrong and 0 unknown at a length of 795
   CHECK FAIL chain 1: 428 of 860 bits wrong and 0 unknown at a length of 796
   CHECK FAIL lane 0: a single gather took 9 cycles to the voxel port at cycle 4462

Run OC2 added the three layout checks and ran the whole of
``make own-checks`` again, in 205 s with every target passing. It read the
top's ``final.def``, ``final.v`` and ``final.gds`` with SHA-256 beginning
``9d08176ba8ee``, ``bbff747be163`` and ``3ff962359e00``, and the lane's
``final.def`` and ``final.v`` beginning ``2e06b21bbd7f`` and ``55c2690a23c9``.
Sign-off's copies of both layouts equalled these DEFs, so flat timing read
sign-off's extraction of both levels.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - seconds
     - figures
   * - ``flat-timing``
     - pass
     - 78.0
     - the table below, and 616 drivers without parasitics, none with a load
   * - ``tm2-spacing``
     - pass
     - 0.9
     - 163 merged TopMetal2 polygons, none wider than 5.0 um
   * - ``top-floorplan``
     - pass
     - 14.1
     - die 3,021.12 x 2,324.70 um (1.2996:1), both channels 24.96 um, spine
       306.18 um, 67 ``cam_*``, 67 ``vox_*`` and 77 ``reg_*`` pins on their
       edges, stacks at x 864.96 and 2,367.84 um clear of the pin windows by
       59.90 um, wires on Metal1 to TopMetal2, no clock slew required
   * - bad inputs
     - each caught
     - 67.0
     - first lines below

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - worst setup through a lane pin (ns)
     - worst hold through a lane pin (ns)
   * - ``func``
     - slow
     - 1.168
     - 0
     - 0.271
     - 1.482
     - 0.580
   * - ``func``
     - fast
     - 3.359
     - 0
     - 0.077
     - 3.578
     - 0.167
   * - ``shift``
     - slow
     - 19.991
     - 0
     - 0.249
     - 19.991
     - 0.580
   * - ``shift``
     - fast
     - 25.356
     - 0
     - 0.060
     - 25.356
     - 0.167

The worst setup path of ``func`` at the slow corner lies inside a lane (into
``u_tap_aligner.capture_word``), and the worst hold of ``func`` at the fast
corner is at a bank input inside a lane (``u_lane1/u_bank0.u_sram/A_DIN[21]``).
Both equal the lane's own sign-off figures, 1.168 and 0.077 ns, so flat
timing found hold inside the lanes no worse than the lane alone. The worst
paths through a lane pin are the core reset into the lanes (recovery), the
lanes' ``vox_valid`` and ``vox_last`` into the voxel alignment (hold) and the
lanes' scan chains out to ``scan_out`` (setup at the fast corner). The worst
hold of ``shift`` at the fast corner, 0.060 ns, is a port path from
``reg_req`` into ``u_register_port.request_seen``, whose input delay counts
from a lane register in the flat run. The top's own sign-off run on the same
DEF gave 0.098 ns as its worst hold of ``shift`` at the fast corner, with the
budgets counted from a register of the top.

.. code-block:: text

   FAIL setup func slow: worst -1.202 ns, TNS -31.839 ns, 80 endpoints below 0, at u_lane0/u_interpolator.x[0][14]$_DFF_P_/D
   FAIL parasitics: 6334 loaded drivers without parasitics, such as u_lane0/_10304_/Y u_lane0/_10314_/Y u_lane0/_10326_/Y, 624 unloaded
   FAIL hold func fast: worst -0.023 ns, 4 endpoints below 0, at u_lane1/u_bank0.u_sram/A_DIN[21]
   FAIL TM2.bR at (250.00, 45.58): 3.00 um apart over 300.00 um, box 100.00 44.08 400.00 47.08
   FAIL TM2.bR at (80.00, 108.00): 4.00 um apart over 60.00 um, box 50.00 106.00 110.00 110.00
   FAIL TM2.bR at (411.50, 100.00): 3.00 um apart over 100.00 um, box 410.00 50.00 413.00 150.00
   FAIL TM2.bR at (750.00, 8.00): 4.00 um apart over 100.00 um, box 700.00 6.00 800.00 10.00
   FAIL outline:aspect: die 3021.12 x 2384.70 um, 1.2669:1 against 1.3:1 within 1.0%
   FAIL lanes:rows: south lanes at y 12.68 and 22.68, north lanes at 1315.44 and 1315.44, spine 306.18 um
   FAIL lanes:orientation: north lanes R0, south lanes MX, not u_lane0 north MX
   FAIL lanes:channel: south 24.96 um, north 34.96 um between the lanes of each row, at most 25.00 um
   FAIL pins:west: 66 of 67 cam_* ports on the west edge, not cam_data[0]
   FAIL pins:east: 66 of 67 vox_* ports on the east edge, not vox_valid
   FAIL pins:south: 76 of 77 reg_* ports on the south edge, not reg_req
   FAIL fifos:stacks: 2 at x 764.96, 1 at x 2367.84, 1 at x 2387.84, two stacks of two inside the spine wanted
   FAIL fifos:windows: least clearance in x between a fifo and a pin window -40.10 um, not u_voxel_alignment.u_fifo0.u_sram in front of u_lane0, ...
   FAIL layers: wires on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2, Metal1 to TopMetal2 allowed, not GatPoly
   FAIL clock:slew func slow clk: worst 0.304 ns at clkbuf_leaf_1_clk/A against 0.050 ns, 3158 transitions over it at 1629 clock pins

Run OC3 is ``make own-checks-eco`` of release 1.1, part of
``make signoff`` in the release run, a ``git clone --depth 1`` of commit
``91c788d`` with a fresh build folder (``runs/release_1.1.rst``). It read the
1.1 layouts of that run, whose ``filled.gds`` begin ``4cb350b67a8c`` (lane)
and ``567f4fb2ea8a`` (top), and sign-off's extraction of both levels. All 27
targets passed.

.. list-table::
   :header-rows: 1

   * - target
     - seconds
     - figures
   * - ``cycle-match``
     - 20.2
     - 16,576 words equal in the sky130, synthesized, routed and RTL records,
       the last at cycle 38,012
   * - ``four-state``, ``scan-shift``, ``latency``
     - 4.0, 2.8, 4.5
     - as in OC1; ten chains shifted; 66,304 gathers, at most 7 cycles
   * - ``flat-timing``
     - 80.4
     - setup +0.967 ns (func, slow), hold +0.094 ns (func, fast) and
       +0.013 ns (shift, fast, at ``u_register_port.access_write_data[19]``)
   * - ``tm2-spacing``, ``top-floorplan``
     - 3.0, 15.7
     - as in OC2
   * - ``antenna-strict``
     - 306.3
     - no marker on either level (31 rules)
   * - ``fill-flat``
     - 122.2
     - no marker on either level (14 rules)
   * - ``revision-ties``
     - 3.0
     - 8 of 8 bits read, ``KIT`` 0x1 and ``METAL`` 0x0, the word 0x0000_0001
   * - ``base-layers``
     - 7.1
     - Activ, GatPoly, Cont, pSD and NWell of both levels equal to
       ``runs/base_layers.csv``
   * - ``port-nets``
     - 5.6
     - the report of ``runs/T6.rst``
   * - ``bench-eco-sky130``
     - 124.8
     - ``REVISION`` reads 0 in the revision, registers and resets runs
   * - bad inputs
     - 4.4 to 459.4
     - each caught; the first lines of the 1.1 targets below

.. code-block:: text

   revision-ties-bad: removed_pair high caught: FAIL metal2: u_register_file.u_revision_code.u_metal2_high is missing from the layout
   base-layers-bad: moved_instance caught: FAIL dsr_lane 1/0 Activ.drawing: checksum e84b335ed46b2da8 with 3586064 shapes, recorded 86668429e47564cc with 3586064
   base-layers-bad: missing_layer caught: FAIL dsr_lane 7/0 nSD.drawing: in the record with 3586064 shapes, not drawn in build/eco/dsr_lane/filled.gds
   port-nets-bad: no_iterations caught: port-nets: unparsed: build/own_checks_eco/port_nets/bad/logs/route.log:15: a violation table outside an iteration
   bench-eco-kit-bad: sky130 build with test=revision caught: REVISION reads 0x00000000 after the reset released at 481.5 ns, expected 0x00000001 on ihp
   bench-eco-revision-bad: field_placement caught: REVISION reads 0x00000100 after the reset released
   flat-timing-bad: hold_margin caught: FAIL hold func fast: worst -0.006 ns, 12 endpoints below 0, at u_lane0/u_bank2.u_sram/A_DIN[21]

The bad case ``hold_margin`` adds 0.1 ns to the hold uncertainty and fails
flat timing at 1.1 by 6 ps only, since the worst func hold at fast is
+0.094 ns. On the router's own extraction, which the 1.1 checks read before
``CHECK_SIGNOFF`` named 1.1's sign-off folder, the same case passed at
+0.014 ns and was not caught. From commit ``c1c4377`` the case adds 0.2 ns in both modes and is run on
both extractions (flat timing, bad cases above).

Run OC4 is ``make own-checks-eco`` in the reissue run of hand-off 1.1.1, a
``git clone --depth 1`` of commit ``e2a8db2`` (``runs/release_1.1.1.rst``).
It read the rebuilt 1.1 layouts, whose ``filled.gds`` begin ``4cb350b67a8c``
(lane) and ``567f4fb2ea8a`` (top) as in OC3, and all 32 targets passed. The flat
timing check read sign-off's extraction at both corners. The targets added since OC3:

.. list-table::
   :header-rows: 1

   * - target
     - seconds
     - figures
   * - ``flat-timing-bad``
     - 106.9
     - ``hold_margin`` caught at -0.106 and -0.187 ns (``func``, ``shift``)
       on sign-off's extraction and at -0.086 and -0.191 ns on the
       router's; ``other_layout`` and ``no_layout`` stopped
   * - ``full-layers``
     - 10.6
     - 87 layers of both levels equal to ``runs/full_layers.csv``
   * - ``full-layers-bad``
     - 63.7
     - every case caught, the moved wire on the lane's Metal2 alone
   * - ``bench-revision-builds``
     - 12.7
     - 0x0505, 0x0606, 0x0708 and 0x0800 read as built
   * - ``bench-revision-builds-bad``
     - 50.4
     - 7 faults, each caught by at least one build
   * - ``bench-eco-mutants-bad``
     - 127.4
     - the walker's ``u_start[3]`` stuck at 0 fails run ``geometry``

Run OC5 is ``make own-checks-metal`` of run T7 in the same clone. All four
targets passed: ``revision-ties`` read 0x0000_0101, ``base-layers`` equalled
1.1's record, ``flat-timing`` gave OC4's figures to the picosecond on T7's
own extraction, and ``cycle-match`` matched T7's routed netlist with the
sky130 reference.

What the checks leave out
-------------------------

* Cycle match: one workload on the standard grid, with no register access
  while words stream, no reset after the first and no early ``cam_first``.
  Timing is left to the sign-off command, since every run is zero-delay.
  The ``routed`` set holds netlists without parasitics or SDF.
* Four states: the RTL and the synthesized netlists only, one workload,
  and the register port only at the start and the end. The bad input is
  an RTL edit.
* Scan shift: shift alone. Capture, the SRAMs and the clock gates'
  function outside shift are not tested, and the chains' order of flops is
  not compared with the chain lists.
* Latency: the RTL alone and the standard grid, which has no zero voxels.
  The probe depends on the names of the gather scheduler's issue flags and
  of the bank wrapper's ``read_enable``, and fails to build if they change.
* Flat timing: the slow and fast corners only, no crosstalk, and one
  extraction of each level scaled for each corner. Port paths are timed
  against a lane register, since the budgets follow the mean over the whole
  chip. The figures of ``CROSS`` lines are the worst three of each path group,
  not every path across a lane pin.
* TopMetal2 spacing: TM2.bR alone, on the drawing layer, without pins (134/2)
  or fill (134/22). A run is measured edge by edge, so a line broken by
  notches into pieces of 50 um or less is not caught.
* Top floorplan: the DEF, not the GDS. The pin windows are compared in x
  only, and the keep-outs, row cuts and pin layers of the top are not
  checked. The clock slew is measured only where a constraint asks for it,
  so today it is not measured at all.
* Strict antennas: the rules of the kit's antenna deck alone, without a
  margin below the limits. Markers are gates, not grouped by net, and the
  GDS names no nets.
* Flat fill rules: the kit's spacing and width rules of metal fill alone,
  not the density rules or any other table. TM2Fil.c and the other spacing
  rules measure fill beside drawn metal, so a fill tile that overlaps drawn
  metal gives no marker.
* Revision ties: the DEF's connections, not the GDS. A bit's net is followed
  from the read cell's input to the tie cells only, not on through the read
  cell to the read-data flops. The RTL's decode of the field is left to the
  benches.
* Base layers: the layers below Metal1 alone. The checksum follows the
  hierarchy, so a layout that draws the same shapes in other cells fails as
  if it had changed.
* Register port nets: a report, not a verdict, so it fails only on inputs it
  cannot read. In release 1.1 the router's figures are those of the 1.0 run
  that the ECO started from, while the layout figures come from the 1.1 DEF.
  The ECO's own route logs are not read, so the DEF's wire totals need not
  agree with any log.
* Release 1.1 benches: the sky130 RTL in three runs only. The IHP RTL reads
  0 in every bit of ``METAL`` and in bits 3 to 1 of ``KIT``, so a fault that
  holds one of these bits at 0 reads the same there. The four field-bit
  builds of ``make bench-revision-builds`` cover such faults in the RTL's
  read of the field (``verification.rst``).
* Full layers: shapes and texts only, not cell names or GDS properties. The
  checksum follows the hierarchy, as for the base layers.
