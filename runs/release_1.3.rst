Release 1.3
===========

The release run was made from commit ``8dfe8ab`` with a fresh build folder,
on 8 threads. ``make signoff`` ran in a ``git clone --depth 1`` of that
commit, which holds no earlier commit, so the 1.0 lane, its 1.1 ECO and the
1.3 top were all built from the checkout alone. The ``--release`` sign-offs
and the hand-off ran in a second depth-1 checkout of the same commit beside
the project's lock files, with the same build folder linked, so that
sign-off's ``lock`` check could read them; in the first clone it was not
applicable. The ``--release`` runs went one at a time, beside the own checks
of ``make signoff``. ``runs/signoff.csv`` and ``runs/full_layers_1.3.csv``
had been written from a build of the same sources in the working tree
(``make signoff-1.3-top SIGNOFF_OPTIONS=--record`` and
``make full-layers-record-1.3``).

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``: build, lane and top sign-off
     - the 1.0 lane and its 1.1 ECO (run L6) and the 1.3 top (run T9)
       built from the RTL, SIGNOFF PASS for ``dsr_lane`` and
       ``isabela_dsr`` (30 checks passed each, the record check among
       them)
     - 2,740 s
   * - ``make signoff``: ``make own-checks-1.3``
     - all 48 own-check targets of 1.3 passed, among them the cycle match of the 1.3 RTL, synthesized and routed netlists with 1.1's sky130 reference, ``full-layers`` against ``runs/full_layers_1.3.csv``, ``revision-ties`` at ``METAL`` 2, the formal proofs, ``geometry_begin`` and the reset split failing on the 1.2 RTL and the split passing on 1.3, and the three faults of ``bench-1.3-mutants-bad``; no log of the run warned of a rule with two recipes
     - 7,411 s
   * - ``signoff run release/1.3/signoff/dsr_lane.toml --release``
     - SIGNOFF PASS, 31 checks passed, ``lock`` and ``record`` among them
     - 708 s
   * - ``signoff run release/1.3/signoff/isabela_dsr.toml --release``
     - SIGNOFF PASS, 31 checks passed, ``lock`` and ``record`` among them
     - 1,404 s
   * - ``make handoff``
     - ``full-layers-1.3`` passed (all 87 layers of both filled GDS equal ``runs/full_layers_1.3.csv``), then the hand-off of release 1.3: 43 views of both levels with 1.1's sky130 reference, every read-back passed (174 items for the lane, 194 for the top), the top's models within 14.1 ps (``func``) and 8.1 ps (``shift``) of flat timing at slow (limit 20 ps), the manifest at ``8dfe8ab`` with no change in the tree
     - 341 s
   * - ``.ci/run``, separate depth-1 clone of ``8dfe8ab``, empty ``HOME``
     - ``make ci``, 23 of 23 steps passed
     - 3,281 s

Every filled GDS of the run equals ``runs/full_layers_1.3.csv`` in all 87
layers, so the layouts are byte for byte those of the working-tree build from
which the records were written, and the lane's layers equal release 1.1's
record. Sign-off's figures equal the record: setup slack +0.967 ns in the
lane and +1.537 ns at the top, hold +0.092 ns and +0.076 ns (``shift``,
fast), static drop 0.043% and 0.074%, power 15.62 mW a lane and 71.19 mW in
all, 8,248 placed instances and 3,520 logic cells at the top.
