Release 1.2 rebuilt after the flow fixes
========================================

Release 1.2 stays commit ``d3983e1``. Later commits changed the flow's make
files, own checks and records, and none changed a source, script or setting
that a layout is built from:

* The own checks of T7 and 1.2 had called make again with
  ``ECO_TOP_BUILD`` set to their own build, which gave the 1.1 rules of
  ``mk/eco.mk`` and ``mk/release.mk`` a second recipe for the files of
  ``build/r12/isabela_dsr/`` and ``build/metal/isabela_dsr/``, ``synth.v``
  among them. The layer checks now read ``LAYERS_LANE_GDS`` and
  ``LAYERS_TOP_GDS``, and ``make make-rules`` holds every release goal to
  one recipe a file (``f8ff1c1``, ``ffb497d``).
* The 1.2 route stage compares every cell with the routed 1.1 top, and
  ``make route-1.2-bad`` sees each of its guards stop it (``c2a96de``).
* The GDS stage of T7 and 1.2 lists the changed layers as masks and fails on
  one outside the metal masks (``a2fb0cc``).
* The README's size figures name their runs (``b32d003``).

The run was made in a ``git clone --depth 1`` of commit ``b32d003`` with a
fresh build folder, on 8 threads, so every level was built from the RTL.
Whole sign-off runs were made one at a time, and 1.1's own checks ran beside
1.0's sign-off. ``.ci/run`` ran from a depth-1 clone of ``ffb497d``, the
commit that leaves a dry run's summary unwritten, beside the 1.2 sign-off.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff`` at ``b32d003``
     - both levels' 1.0 base, the 1.1 ECO and the 1.2 change rebuilt from
       the RTL; SIGNOFF PASS for ``dsr_lane`` (31 checks passed) and
       ``isabela_dsr`` (32 passed, ``[frozen]`` with ``base_layers`` among
       them, no exception); ``PASS masks: 10 layers``; all 45 own-check
       targets of 1.2 passed, ``full-layers`` (87 layers equal to
       ``runs/full_layers_1.2.csv``), ``route-1.2-bad`` and
       ``masks-1.2-bad`` among them
     - 5,385 s
   * - ``make signoff-1.1`` at ``b32d003``
     - release 1.1 from the same checkout: SIGNOFF PASS for ``dsr_lane``
       (31 checks passed) and ``isabela_dsr`` (32 passed) with 1.1's
       configurations, and all 32 own-check targets of 1.1 passed,
       ``full-layers`` among them (87 layers equal to
       ``runs/full_layers.csv``)
     - 3,609 s (sign-off 1,541 s, own checks 2,068 s)
   * - ``make signoff-1.0`` at ``b32d003``, beside 1.1's own checks
     - release 1.0 from the same checkout: SIGNOFF PASS for ``dsr_lane`` (30
       checks passed) and ``isabela_dsr`` (31 passed) with 1.0's
       configurations, and all 18 own-check targets of 1.0 passed
     - 2,470 s
   * - ``make metal`` at ``b32d003``, after the three above
     - run T7 again: ``PASS masks: 6 layers``, SIGNOFF PASS for
       ``isabela_dsr`` (32 checks passed) with T7's configuration, and its
       4 own checks passed
     - 1,493 s
   * - ``.ci/run``, separate clone of ``ffb497d``, empty ``HOME``
     - ``make ci``, 20 of 20 steps passed, ``make-rules`` and
       ``make-rules-bad`` among them
     - 1,657 s
   * - ``.ci/run``, separate clone of ``6f4b206``, empty ``HOME``
     - ``make ci``, 20 of 20 steps passed
     - 1,872 s

Every sign-off figure of both 1.2 levels equals that of the release run
(``release_1.2.rst``) but the testbench's run time: lane +0.967 ns setup and
+0.092 ns hold, top +1.265 ns and +0.038 ns (fast, ``shift``), static drop
0.043% and 0.076%, top power 71.27 mW, 3,306 logic cells at the top. The
filled GDS of the 1.1 lane, the 1.1 top and the 1.2 top are byte for byte
those of the release run (SHA-256 beginning ``4cb350b67a8c``,
``567f4fb2ea8a`` and ``4e58283f060d``).

No log of the four goals holds an ``overriding recipe`` or
``ignoring old recipe`` warning (``grep -c`` gave 0 on each).

The route stage's guards, from ``route-1.2-bad`` in this run:

.. code-block:: text

   moved_filler caught: cells differ from the routed 1.1 top (1): changed FILLER_100_3086 sg13g2_fill_8 1501440 400680 R0 -> sg13g2_fill_8 1501920 400680 R0
   special_net caught: nets left without wires: u_pixel_distribution.first_or_close_n
   spare_obstruction caught: detailed route left DRC markers
   antenna_strict caught: 86 antenna violations left after bridging
   antenna_dont_touch passed, antenna violations: 1 before the bridges, 0 after, cells as in the routed 1.1 top: 47705

Before the change, ``make make-rules`` on the make files of ``5c01534``
failed four goals. ``signoff`` gave ten files of ``build/r12/isabela_dsr/``
a second recipe and its dry run started ``sby`` and ``sta``, ``signoff-1.1``
started ``sta``, ``metal`` gave eleven files of ``build/metal/isabela_dsr/``
a second recipe and ``handoff`` ten of ``build/r12/isabela_dsr/``. In a
fresh clone of ``b32d003`` it also failed ``signoff``, ``signoff-1.1``,
``signoff-1.0`` and ``metal``, because a dry run of the own checks wrote
their summary into a build folder that did not exist. ``ffb497d`` mends
that, and CI's ``make-rules`` passed on it.

Not run: ``signoff run --release`` and ``make handoff``, since no view
changed and hand-off 1.2 stands. The testbench sub-makes, which recipes call
through a variable, are outside the dry run and were judged only by the logs
above.
