Release 1.1
===========

The release run was made in a ``git clone --depth 1`` of commit ``91c788d``
with a fresh build folder, on 8 threads. The clone holds no earlier commit,
so the 1.0 base of both levels was built from the checkout alone.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff SIGNOFF_OPTIONS=--record`` at ``91c788d``
     - both levels' 1.0 base rebuilt from the RTL to the filled GDS, the ECO
       of both levels, SIGNOFF PASS for ``dsr_lane`` (run L6, 30 checks
       passed, ``[frozen]`` among them) and ``isabela_dsr`` (run T6, 31
       passed); all 27 own-check targets passed (run OC3), ``base-layers``
       among them, so the rebuild reproduced the base-layer record
     - 3,970 s
   * - ``signoff run eco/signoff/dsr_lane.toml --release`` at ``6ede696``
     - SIGNOFF PASS, 31 checks passed, the record check among them
     - 367 s
   * - ``signoff run eco/signoff/isabela_dsr.toml --release`` at ``6ede696``
     - SIGNOFF PASS, 32 checks passed
     - 1,182 s
   * - ``make handoff`` at ``6ede696``
     - stopped at the lane's read-back, 12 items failed (below)
     - 95 s
   * - ``make handoff`` at ``2f2c4a0``
     - 43 views of both levels, every read-back passed (168 items for the
       lane, 188 for the top); the top's models within 9.4 ps (``func``) and
       8.4 ps (``shift``) of flat timing at slow (limit 20 ps)
     - 174 s
   * - ``make signoff-1.0``, started at ``6ede696``
     - release 1.0 from the same checkout: SIGNOFF PASS for ``dsr_lane`` (30
       checks passed) and ``isabela_dsr`` (31 passed) with 1.0's
       configurations, and all 18 own-check targets of 1.0 passed
     - 2,452 s

After the first step, ``runs/signoff.csv`` from its ``--record`` was
committed as ``6ede696``, and the clone was moved to that commit with
``git fetch --depth 1`` and ``git reset --hard``. Between ``91c788d`` and
``6ede696`` only documents and ``runs/signoff.csv`` changed, which no stage
reads, so the build stayed current and the tree clean, and the hand-off
manifest names ``6ede696`` with no change in the tree.

The first hand-off stopped at the read-back of the lane's views: the spare
cells' outputs have no net, and the read-back script passed OpenSTA's
``NULL`` for such a pin's net to a further query, whose warnings count as
failures. Commit ``2f2c4a0`` counts such a pin as driving nothing, and the
second hand-off read every view back in full. The views themselves were
made at ``6ede696`` and were not made again. The clone moved to ``2f2c4a0``
while ``make signoff-1.0`` ran, which changed the read-back script alone.

Release 1.0's sign-off compared its figures with ``runs/signoff.csv`` as 1.1
recorded it, and every figure lay within the record check's 2%.

The last lines of the release runs:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  frozen       6 of 6 items passed, 55 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dsr_lane: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed, 65 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS isabela_dsr: 32 passed; not applicable: rebuilt, faults

From the second ``make handoff``:

.. code-block:: text

   PASS model:func:slow: 440 port paths, the model within 9.4 ps of flat timing (limit 20 ps)
   PASS model:shift:slow: 448 port paths, the model within 8.4 ps of flat timing (limit 20 ps)
   PASS model:shift:typ: 448 port paths, the model within 5.2 ps of flat timing (limit 20 ps)
   PASS model:shift:fast: 448 port paths, the model within 2.8 ps of flat timing (limit 20 ps)
   CHECK DONE 0 failed
   build/handoff/MANIFEST.csv: 43 files of release 1.1

The base-layer checksums of the record (``runs/base_layers.csv``), which the
release run reproduced:

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - shapes
     - SHA-256, first 16 digits
   * - lane
     - Activ
     - 3,586,064
     - 86668429e47564cc
   * - lane
     - GatPoly
     - 2,836,399
     - 94e3fc707dba94c3
   * - lane
     - Cont
     - 4,687,773
     - 76f475d8b8aff725
   * - lane
     - pSD
     - 434,191
     - 669e301e3a244e48
   * - lane
     - NWell
     - 349,209
     - 1414c52694a9c401
   * - top
     - Activ
     - 14,986,904
     - 34a3cb11cbd3e684
   * - top
     - GatPoly
     - 11,812,042
     - 17ac6e1ff301747c
   * - top
     - Cont
     - 20,444,666
     - ee0a804df71a3ed2
   * - top
     - pSD
     - 1,900,003
     - b5727dc65e8a3fdf
   * - top
     - NWell
     - 1,494,083
     - a06e31b678ebc8b4

``.ci/run``, which runs ``make ci``, passed all 14 steps with an empty
``HOME`` from a ``git clone --depth 1`` of commit ``6ede696`` in 1,111 s, and
of commit ``36c1dac``, which adds the read-back fix and documents, in
1,135 s.

Release 1.0's record stays in ``release.rst``.
