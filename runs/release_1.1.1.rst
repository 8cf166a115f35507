Hand-off 1.1.1 and run T7
=========================

The reissue run was made in a ``git clone --depth 1`` of commit ``e2a8db2``
with a fresh build folder, on 8 threads, the three steps one after the other.
The clone holds no earlier commit, so both levels' 1.0 base and the 1.1 ECO
were built from the checkout alone. A second depth-1 clone of the same
commit ran ``.ci/run`` with an empty ``HOME`` while the first step ran.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``
     - both levels' 1.0 base rebuilt from the RTL to the filled GDS, the 1.1
       ECO, SIGNOFF PASS for ``dsr_lane`` (31 checks passed) and
       ``isabela_dsr`` (32 passed), and all 32 own-check targets of 1.1
       passed, among them ``full-layers``: every one of the 87 layers of
       both filled GDS equal to ``runs/full_layers.csv``
     - 3,757 s
   * - ``make metal``
     - run T7: the metal-only change on the rebuilt 1.1 top, SIGNOFF PASS
       with its own configuration (32 checks passed, ``[frozen]`` with
       ``base_layers`` among them), and the 4 own-check targets of
       ``make own-checks-metal`` passed
     - 1,322 s
   * - ``make handoff``
     - ``full-layers`` passed again, then hand-off 1.1.1 of release 1.1: 43
       views of both levels, every read-back passed (174 items for the lane,
       194 for the top), the top's models within 9.4 ps (``func``) and
       8.4 ps (``shift``) of flat timing at slow (limit 20 ps)
     - 217 s
   * - ``.ci/run``, separate clone
     - ``make ci``, 14 of 14 steps passed
     - 1,004 s

The rebuild of release 1.1 equals its record in every layer, so the views of
hand-off 1.1.1 are made from the layouts of release 1.1. The manifest names
``hand-off 1.1.1 of release 1.1`` and commit ``e2a8db2`` for every file,
with no change in the tree, and lists the sky130 reference among its 43
files. Against the views of hand-off 1.1 only the twelve timing models differ,
in their ``max_transition`` lines, and the SPEF headers' dates.

The sign-off figures of both 1.1 levels are those of runs L6 and T6. The
lane's mutant draw now catches 29 of 30 (96.7%), since the geometry run
catches ``u_walker.u_start[3]`` stuck at 0; the top's stays at 90%. T7's
filled GDS is byte for byte the one built earlier in the working checkout
from the same sources, and its figures are in ``T7.rst``.

Lines from the run:

.. code-block:: text

   SIGNOFF PASS dsr_lane: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS isabela_dsr: 32 passed; not applicable: rebuilt, faults
   own-checks: 32 passed, 0 failed

   PASS  frozen       5 of 5 items passed, 59 s
   SIGNOFF PASS isabela_dsr: 32 passed; not applicable: rebuilt, faults
   REVISION read: KIT 0x1, METAL 0x1, word 0x00000101
   PASS base layers: 0 faults, 10 layers of 2 levels compared with runs/base_layers.csv
   own-checks: 4 passed, 0 failed

   PASS full layers: 0 faults, 87 layers of 2 levels compared with runs/full_layers.csv
   PASS timer:slow:model:transition: 133 of 133 bound ports carry max_transition within 0.900000 in dsr_lane_slow.lib; no bound on clk
   build/handoff/MANIFEST.csv: 43 files of hand-off 1.1.1 of release 1.1

Not run in this work: ``signoff run ... --release`` (``signoff/pending``
now lists the failing own check ``model-formal-lane3``) and
``make signoff-1.0``. ``make model-formal`` and
``make model-formal-lane3-bench`` fail on lane 3 as listed in the README.
