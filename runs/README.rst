Runs
====

Each row is one run of the flow. WNS and TNS are setup at the slow corner
(slow_1p08V_125C), hold is the worst hold slack of the slow and fast corners,
overflow is global-route overflow, DRC the router's markers, and area the
standard-cell area without the macros. A dash means the run did not reach the
stage that gives the figure. Runs that decided something have a record of
their own in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - L1
     - lane
     - 3f03d11
     - global placement
     - +0.317
     - 0
     - -0.23 (fast, before hold repair)
     - -
     - -
     - 196,627 at placement start
   * - T1
     - top
     - 900514c
     - global placement
     - +0.681
     - 0
     - -0.261 (slow, before hold repair)
     - -
     - -
     - 122,657
   * - L2
     - lane
     - 845395a
     - detailed route, GDS, sign-off timing
     - +0.932
     - 0
     - +0.051 (fast)
     - 3 gcell edges, 3 tracks
     - 0
     - 228,340
   * - L3
     - lane
     - 845395a
     - detailed route, GDS, whole sign-off
     - +0.866
     - 0
     - +0.096 (fast)
     - 3 gcell edges, 4 tracks
     - 0, and 0 from the kit's deck
     - 228,560
   * - T2
     - top
     - fc3e01f
     - detailed route, GDS, whole sign-off
     - +0.997
     - 0
     - +0.025 (fast)
     - 1,047 gcell edges, 3,375 tracks
     - 0, and 0 from the kit's deck
     - 133,164
   * - T3
     - top
     - fc3e01f
     - detailed route, GDS, whole sign-off
     - +1.099
     - 0
     - +0.098 (fast, shift)
     - 1,077 gcell edges, 3,417 tracks
     - 0, and 0 from the kit's deck
     - 133,952
   * - L4
     - lane
     - d50ff7b
     - whole sign-off, SIGNOFF PASS
     - +1.168
     - 0
     - +0.077 (fast)
     - 3 gcell edges
     - 0, and 0 from the kit's deck
     - 228,232
   * - T4
     - top
     - e217296
     - whole sign-off, SIGNOFF PASS
     - +1.099
     - 0
     - +0.098 (fast, shift)
     - 1,077 gcell edges, 3,417 tracks
     - 0, and 0 from the kit's deck
     - 133,952
   * - L5
     - lane
     - 1d3d129
     - whole sign-off with fill and density, SIGNOFF PASS
     - +0.967
     - 0
     - +0.092 (fast)
     - 3 gcell edges, 6 tracks
     - 0, and 0 from the kit's deck with density
     - 230,146
   * - T5
     - top
     - 1d3d129
     - whole sign-off with fill and density, SIGNOFF PASS
     - +1.269
     - 0
     - +0.037 (fast, shift)
     - 1,049 gcell edges, 3,235 tracks
     - 0, and 0 from the kit's deck with density
     - 140,366
   * - L6
     - lane
     - 91c788d
     - release 1.1 ECO, whole sign-off with ``[frozen]``, SIGNOFF PASS
     - +0.967
     - 0
     - +0.092 (fast)
     - 3 gcell edges, 6 tracks (L5's global route)
     - 0, and 0 from the kit's deck with density
     - 232,250
   * - T6
     - top
     - 91c788d
     - release 1.1 ECO, whole sign-off with ``[frozen]``, SIGNOFF PASS
     - +1.265
     - 0
     - +0.038 (fast, shift)
     - 1,049 gcell edges, 3,235 tracks (T5's global route)
     - 0, and 0 from the kit's deck with density
     - 141,676
   * - T7
     - top
     - e2a8db2
     - metal-only change on T6, whole sign-off with ``[frozen]`` base
       layers, SIGNOFF PASS; a qualification, not a release
     - +1.265
     - 0
     - +0.038 (fast, shift)
     - T5's global route
     - 0, and 0 from the kit's deck with density
     - 141,676
   * - T8
     - top
     - be4540d
     - release 1.2: metal-only fix on T6 with two spare cells, whole
       sign-off with ``[frozen]`` base layers, SIGNOFF PASS, and
       ``--release`` at d3983e1
     - +1.265
     - 0
     - +0.038 (fast, shift)
     - T5's global route
     - 0, and 0 from the kit's deck with density
     - 141,676
   * - T9
     - top
     - 5aac8b6
     - release 1.3: the top laid out anew from the 1.3 RTL beside the L6
       lanes, spare groups on filler sites, whole sign-off, SIGNOFF PASS
     - +1.537
     - 0
     - +0.076 (fast, shift)
     - 1,116 gcell edges, 3,308 tracks
     - 0, and 0 from the kit's deck with density
     - 156,341

L6 and T6 are release 1.1: the routed layouts of L5 and T5 with spare cells
and, at the top, the ``REVISION`` patch added by a functional ECO, which
routes only the changed nets, so their global route is that of L5 and T5.

T7 moves ``REVISION`` bit 8 of T6 from its tie-low to its tie-high cell and
routes that net again, with one neighbour moved (``T7.rst``). Its cells,
fillers and base layers are T6's.

T8 is release 1.2: T6 with the pixel distribution's release rule changed
through one NOR2 and one inverter of a spare group and ``METAL`` bit 0 moved
as in T7 (``T8.rst``). Its cells, fillers and base layers are T6's, and the
lane of release 1.2 is L6, signed off again under 1.2's configuration.
T8 and L6 were rebuilt at ``b32d003``, after the flow fixes that followed
the release, with every sign-off figure and every filled GDS unchanged
(``rebuild_1.2.rst``).

T9 is release 1.3: a new layout of the top from the 1.3 RTL with the flow of
T5, the lanes of L6 and the spare groups of release 1.1 added on filler sites
(``T9.rst``). The lane of release 1.3 is L6, signed off again under 1.3's
configuration.

L1 and T1 were built with ``FRACTION_BITS`` = 8 and an earlier datapath, L2,
L3, T2 and T3 with 10. From L2 on, WNS, TNS and hold are sign-off's, on
extracted parasitics. The top's overflow counts tracks over the adjusted
capacity at the first global route.

Between T4 and L5 the steps that both levels repeated (tree, global route,
route, finish, scan swap, GDS merge) moved into ``flow/common``. Rebuilt from
the sources of commit ``6e042e5`` before and after the move, both levels'
DEF, netlists, SPEF, GDS and reports were byte-identical, and sign-off's
slack and electrical checks gave the same figures (lane +1.168 ns setup,
+0.077 ns hold; top +1.099 ns, +0.098 ns).

Interpolation fraction width
----------------------------

The lane was synthesized for each accepted ``FRACTION_BITS`` at the slow
corner with the RTL of commit ``5a3c2f7`` and the datapath that followed it
(run S1). Logic cells exclude buffers, ties and the four banks. Slack is the
synthesis tool's own layout estimate after its repair.

.. list-table::
   :header-rows: 1

   * - FRACTION_BITS
     - logic cells
     - logic area (um2)
     - flops
     - estimated slack (ns)
   * - 6
     - 8,120
     - 139,936
     - 1,543
     - +0.268
   * - 7
     - 8,773
     - 146,643
     - 1,555
     -
   * - 8
     - 9,924
     - 156,828
     - 1,567
     - +0.012
   * - 9
     - 10,653
     - 163,874
     - 1,579
     -
   * - 10
     - 11,254
     - 170,443
     - 1,591
     - +0.225

The requirements give the size as about 81,000 placed instances, 17,000 a
lane and 13,000 at the top. The logic cells of the table above are a
different figure: they count the synthesized netlist without buffers, ties
and macros. Placed instances are sign-off's ``placed_cells``, every standard
cell of the routed level except fill, decap and tap cells, so they also count
the buffers of repair and of the ports, the clock tree, hold delay cells, tie
cells, antenna diodes and, from release 1.1, the spare cells. The macros are
not counted in either figure.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
     - block (four lanes and the top)
   * - plan
     - 17,000
     - 13,000
     - about 81,000
   * - placed instances, runs L5 and T5
     - 15,740
     - 7,646
     - 70,606
   * - placed instances, runs L6 and T6
     - 15,890
     - 7,749
     - 71,309
   * - logic cells, runs L5 and T5
     - 11,276
     - 3,298
     - 48,402
   * - logic cells, runs L6 and T6
     - 11,276
     - 3,329
     - 48,433
   * - placed instances, runs L6 and T8
     - 15,890
     - 7,749
     - 71,309
   * - logic cells, runs L6 and T8
     - 11,276
     - 3,306
     - 48,410
   * - placed instances, runs L6 and T9
     - 15,890
     - 8,248
     - 71,808
   * - logic cells, runs L6 and T9
     - 11,276
     - 3,520
     - 48,624

Run T8 counts 23 fewer logic cells at the top than T6 with the same placed
instances. Sign-off counts logic cells in the level's reference netlist, and
T8's reference is the 1.2 RTL synthesized afresh (3,463 cells against 3,493
for 1.1), while its layout is T6's with two spare cells put to use.

Every accepted width stays below the estimate, and 10 comes nearest, so
``FRACTION_BITS`` is 10. Counted as the requirements count, the lane is about
1,100 instances short of its estimate, because its control is smaller than
planned (1,591 flops against about 3,000), and the top about 4,750 short at
release 1.3 (T9),
because its registers and FIFO control are what the function needs. The block
is about 11% below the estimate of 81,000 at release 1.3. No logic was added
to reach it.
