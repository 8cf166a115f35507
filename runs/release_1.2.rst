Release 1.2
===========

The release run was made in a ``git clone --depth 1`` of commit ``be4540d``
with a fresh build folder, on 8 threads. The clone holds no earlier commit,
so the 1.0 base of both levels, the 1.1 ECO and the 1.2 change were all built
from the checkout alone. Whole sign-off runs were made one at a time; the own
checks of one release ran beside the next release's sign-off.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff SIGNOFF_OPTIONS=--record`` at ``be4540d``
     - both levels' 1.0 base rebuilt from the RTL, the 1.1 ECO, the 1.2
       metal-only change (run T8), SIGNOFF PASS for ``dsr_lane`` (30 checks
       passed) and ``isabela_dsr`` (31 passed, ``[frozen]`` with
       ``base_layers`` among them, no exception); 42 of the 43 own-check
       targets of 1.2 passed, ``model-formal`` among them, and
       ``bench-1.2-sweep-bad`` failed (below)
     - 5,190 s
   * - ``make signoff-eco-top`` then ``make own-checks-eco``, the two steps
       of ``make signoff-1.1``
     - release 1.1 from the same checkout: SIGNOFF PASS for ``dsr_lane`` (31
       checks passed) and ``isabela_dsr`` (32 passed) with 1.1's
       configurations, and all 32 own-check targets of 1.1 passed, among
       them ``full-layers``: the rebuilt 1.1 equals ``runs/full_layers.csv``
       in every layer
     - 1,452 s and 1,929 s
   * - ``make signoff-top`` then ``make own-checks``, the two steps of
       ``make signoff-1.0``
     - release 1.0 from the same checkout: SIGNOFF PASS for ``dsr_lane`` (30
       checks passed) and ``isabela_dsr`` (31 passed) with 1.0's
       configurations, and all 18 own-check targets of 1.0 passed
     - 1,536 s and 793 s
   * - ``signoff run eco/1.2/signoff/dsr_lane.toml --release`` at ``d3983e1``
     - SIGNOFF PASS, 31 checks passed, the record check among them
     - 358 s
   * - ``signoff run eco/1.2/signoff/isabela_dsr.toml --release`` at
       ``d3983e1``
     - SIGNOFF PASS, 32 checks passed, ``[frozen]`` with ``base_layers`` and
       the record check among them
     - 1,051 s
   * - ``make own-checks-1.2`` at ``d3983e1``
     - all 43 own-check targets of 1.2 passed, ``bench-1.2-sweep-bad`` among
       them
     - 2,021 s
   * - ``make handoff`` at ``d3983e1``
     - ``full-layers-1.2`` passed (all 87 layers of both filled GDS equal
       ``runs/full_layers_1.2.csv``), then hand-off 1.2: 43 views of both
       levels with 1.1's sky130 reference, every read-back passed (174 items
       for the lane, 194 for the top), the top's models within 9.4 ps
       (``func``) and 8.4 ps (``shift``) of flat timing at slow (limit
       20 ps), the manifest at ``d3983e1`` with no change in the tree
     - 217 s
   * - ``.ci/run``, separate clone of ``c4b4c96``, empty ``HOME``
     - ``make ci``, 18 of 18 steps passed
     - 1,618 s
   * - ``.ci/run``, separate clone of ``a8d5a42``, empty ``HOME``
     - ``make ci``, 18 of 18 steps passed
     - 1,455 s

``bench-1.2-sweep-bad`` wrote its log into its build folder before anything
had made that folder, which the working build already had, so in the fresh
build it stopped without running its case. Commit ``d497965`` makes the
folder first. After the first step, ``runs/signoff.csv`` from its
``--record`` and the removal of ``signoff/pending`` were committed as
``d3983e1``, and the clone was moved to that commit with
``git fetch --depth 1`` and ``git reset --hard``. Between ``be4540d`` and
``d3983e1`` only documents, ``runs/signoff.csv``, ``signoff/pending``, the CI
steps and that make target changed, which no stage of the layouts reads, so
the build stayed current. ``make own-checks-1.2`` then ran again in full at
``d3983e1`` beside the ``--release`` runs. The own checks of 1.1 and 1.0 ran
beside the next sign-off, and the clone moved to ``d3983e1`` while they
ran, which changed no file that they read.

The record of ``--record`` differs from 1.1's in two figures of the top: the
reference netlist, now of the 1.2 RTL, has 3,463 cells where 1.1's had 3,493,
and the wire is 868,484 um where 1.1 had 868,373. Releases 1.1 and 1.0 were
signed off against this record, and every figure lay within the record
check's 2%.

The 1.2 top's sign-off draw of mutants caught 27 of 30 and 18 of 20 in
control logic, the five survivors being those of releases 1.0 and 1.1
(``doc/verification.rst``). Line and branch coverage were 99.29% and 98.92%.
The GDS of T8 and its layer record equal those of the working build, and
the rebuilt lane equals 1.1's record in every layer.

The last lines of the release runs:

.. code-block:: text

   SIGNOFF PASS dsr_lane: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS isabela_dsr: 31 passed; not applicable: rebuilt, faults, record
   own-checks: 42 passed, 1 failed

   SIGNOFF PASS dsr_lane: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS isabela_dsr: 32 passed; not applicable: rebuilt, faults
   own-checks: 32 passed, 0 failed

   SIGNOFF PASS dsr_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS isabela_dsr: 31 passed; not applicable: frozen, rebuilt, faults
   own-checks: 18 passed, 0 failed

   SIGNOFF PASS dsr_lane: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS isabela_dsr: 32 passed; not applicable: rebuilt, faults
   own-checks: 43 passed, 0 failed
   PASS full layers: 0 faults, 87 layers of 2 levels compared with runs/full_layers_1.2.csv
   build/handoff/MANIFEST.csv: 43 files of release 1.2
