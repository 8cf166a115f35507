Release 1.0
===========

The release run was made in a clean clone of commit ``1d3d129`` with a fresh
build folder, on 8 threads, in four steps.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff SIGNOFF_OPTIONS=--record``
     - both levels rebuilt from the RTL to the filled GDS; SIGNOFF PASS for
       ``dsr_lane`` (run L5, 29 checks passed) and ``isabela_dsr`` (run T5,
       30 passed); all 18 own-check targets passed
     - 2,886 s
   * - ``signoff run signoff/dsr_lane.toml --release``
     - SIGNOFF PASS, 30 checks passed, the record check among them
     - 420 s
   * - ``signoff run signoff/isabela_dsr.toml --release``
     - SIGNOFF PASS, 31 checks passed
     - 1,325 s
   * - ``make handoff``
     - 37 views of both levels, every read-back passed; the top's timing
       model within 9.4 ps of flat timing on all 440 port paths at slow
       (limit 20 ps)
     - 167 s

The ``--record`` of the first step rewrote ``runs/signoff.csv`` in the clone,
so the release runs compared their figures with that run's, and the
hand-off manifest marks the tree as changed in that file alone. Commit
``3cbcd46`` holds the same ``runs/signoff.csv``. As the sign-off command does
at a release of over 10,000 cells, the release runs left the kit's extra
DRC rules out; the runs of the first step ran them.

The last lines of the release runs:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dsr_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS isabela_dsr: 31 passed; not applicable: frozen, rebuilt, faults

From ``make handoff``:

.. code-block:: text

   PASS model:slow: 440 port paths, the model within 9.4 ps of flat timing (limit 20 ps)
   PASS model:typ: 440 port paths, the model within 6.2 ps of flat timing (limit 20 ps)
   PASS model:fast: 440 port paths, the model within 5.8 ps of flat timing (limit 20 ps)
   CHECK DONE 0 failed
   build/handoff/MANIFEST.csv: 37 files

``.ci/run`` passed in 689 s from a clean clone of commit ``3cbcd46`` with an
empty ``HOME``.
