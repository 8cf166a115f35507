Verification
============

The top level is verified by one self-checking testbench, ``tb/isabela_dsr_tb.sv``,
against a bit-exact reference model, ``tb/dsr_reference.sv``. Both were written
from ``specification.rst`` and ``interface.rst`` alone and do not look inside
the design. The design is placed once as ``dut`` with its default parameters.
The testbench uses no DPI and writes no files, and every run ends with the
line ``BENCH PASS`` or ``BENCH FAIL``.

Testbench
---------

``clk`` runs at the period given by ``+period_ns`` (9.615 ns by default) and
``reg_clk`` at 40 ns, with a phase offset that depends on ``+seed``. The
testbench drives and samples every port on the falling edge of its clock, so
that no check races the design. A camera process sends planes from a queue of
orders, each a number of complete rows followed either by a partial row or by
beats after row 63. A register host process runs the four-phase handshake and
can place a reset in any phase of an access. The frame writer's ``vox_ready``
is always high, periodic, random or held low for a given number of cycles.

Every accepted camera beat is passed to the model, which keeps the top's
framing and stack state and each lane's slab buffer. When a plane ends, the
model walks the slab of that plane and appends its words to the expected
stream. Received words are compared with that stream in order, lane by lane,
with ``vox_last``. Rows that a short plane never received still hold the
plane written two planes earlier in the same banks, and the model checks the
voxels that use them. A voxel with a tap that the model cannot know is marked
unspecified, and only its value is skipped. This applies to the columns of a
partly received segment and to anything not written since the last core
reset. A core reset cuts the stream, and the words sent before it must be a
prefix of the expected one.

All runs are started by two resets of both domains. The first falls 1 ns
after time 0 and resets a four-state simulator from X. A two-state simulator
that starts every flop at 0 sees no falling edge on the synchronized resets
until the second one, and the flops behind a stopped clock gate would keep
their start values without it.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - every voxel value and ``vox_last`` equal to the model's, except
       unspecified values
     - Output stream, Interpolation and rounding
   * - no word beyond the expected stream, every expected word sent within
       100,000 cycles
     - Output stream
   * - ``cam_ready`` and ``vox_valid`` low while ``rst_n`` is low and for two
       ``clk`` edges after it rises
     - Core reset alone
   * - ``reg_ack`` never rises while the core is in reset, and stays low from
       a ``reg_rst_n`` until the next request
     - Core reset alone, Register access against resets
   * - ``reg_ack`` rises 4 to 7 ``reg_clk`` edges after the request is first
       sampled, or within 15 edges for the first access after any reset
     - Register port
   * - ``cam_ready`` is low for a beat inside a lane segment only during a
       held early ``cam_first``
     - Camera stream
   * - no unknown value on ``cam_ready``, ``vox_valid``, ``vox_last`` and
       ``reg_ack`` outside reset
     - Top ports
   * - a watchdog ends the run after 1.5 ms of simulated time, and a beat
       held for 50,000 cycles fails it
     -

Runs
----

The runs keep planes at full size and stacks at 2 to 6 planes, and together
take about 20 s in Verilator. The review findings are those of
``design_review.rst``.

.. list-table::
   :header-rows: 1
   :widths: 18 46 20 16

   * - run
     - what it checks
     - specification
     - findings
   * - ``+test=workload``
     - Standard grid from the reset values, a stack of six planes at the
       full camera rate with ``vox_ready`` always high. ``cam_ready`` must
       never fall once the stack has begun. ``FIGURE voxels_per_kcycle`` is
       measured from the first beat of plane 2 to that of plane 5, four
       voxels to a word, and must be at least 2200.
     - Standard output grid, Camera stream
     - DR-1, DR-2, DR-6, DR-9
   * - ``+test=registers``
     - Reset values of every register, unmapped addresses, read and write
       of every field width, writes to read-only fields, W1C status bits,
       counters cleared by a write, two start requests giving one stack, a
       plane after the stack being dropped. A counter read and a counter
       clear while words stream must fall inside the access window. At the
       end, register accesses with ``test_mode`` 1 and ``scan_en`` 0.
     - Registers, Requests that meet, Clock gating, scan and test
     -
   * - ``+test=resets``
     - Each reset alone in mid-traffic, both together for 160 ns, an access
       in the first cycle after each reset, and every reset in phases A,
       early B, late B, C and D of a write (and of a read for ``rst_n``)
       with the outcomes of the table. The bench fails a reset that misses
       its planned phase.
     - Resets, Register access against resets
     - DR-4
   * - ``+test=resets +seed=7``
     - The same with random reset lengths and phase offsets, after the
       design has run free from its start state.
     - Resets
     - DR-4
   * - ``+test=framing``
     - Planes ended by an early ``cam_first`` after rows 0, 1 and 40 and
       inside row 63, an early ``cam_first`` inside a segment, a 65-row
       plane, a plane after a stack and ``rst_n`` in mid-plane. Counters,
       status and the following planes must be exact.
     - Framing
     - DR-5, R-1
   * - ``+test=stalls``, ``+test=stalls +seed=3``
     - Stalls of 1 and 2 cycles, a 5,500-cycle stall that holds the camera
       in the next plane, random stalls, then a grid that walks longer than
       a plane with random stalls and camera gaps. Last, a stall that begins
       when the rest of a slab fits the FIFOs, so that the slab ends and the
       camera must not be held in the whole next plane.
     - Output stream, Row credit
     - DR-1, DR-2, DR-6
   * - ``+test=range``
     - Grids with v from -2.5 to 65.9, v rising inside a row and falling at
       the next, and v wrapping past 127. Zeros where the row rules say,
       ``RANGE_ERROR`` set and cleared, a clean grid after it.
     - Taps and edge rules
     - DR-3
   * - ``+test=geometry``
     - Geometry, ``STACK_PLANES`` and the next start written in the third
       plane of a stack. The running stack keeps its values, the next stack
       takes the new ones and a plane after it is dropped.
     - Stacks, Requests that meet
     - DR-8
   * - ``+test=stacks``
     - Back-to-back stacks of 3, 1 (``STACK_PLANES`` 0), 2, 3 and 2 planes,
       each start written during the stack before. The fourth stack's grid
       walks longer than a plane, so the fifth begins while its last slab
       still walks, which ``LANES_BUSY`` must show.
     - Stacks, Lane memory protocol
     - DR-1, R-3
   * - ``+test=credit``
     - An early ``cam_first`` at cycles 128, 97 and 150 of plane q, counted
       from its first beat, with slab (q-2, q-1) finished before plane q.
       The new plane must neither overwrite rows still read by slab
       (q-1, q) nor lose pixels.
     - Framing, Row credit
     - R-1

Open points of the specification
--------------------------------

Where the specification leaves a choice, the testbench takes the one a user
would expect and checks only what is stated.

* The events that set ``FRAME_ERROR`` are not given. The testbench expects a
  short plane or a dropped beat after row 63 to set it, and reports a
  difference as a note, not as a failure.
* Beats dropped after a core reset, before the next ``cam_first``, are not
  counted in ``DROPPED_BEAT_COUNT``, which counts beats after row 63.
* Framing counts of planes outside a stack, and beats after row 63 of a
  stack's last plane, are not exercised.
* A geometry write between a stack's first ``cam_first`` and its first slab
  start is not exercised, because that window is both inside the stack and
  before the copy into the active set.
* Writing ``CONTROL`` with 0 while a start is pending is not exercised.
* With ``test_mode`` 1 and ``scan_en`` 0 the register port is expected to
  work on ``clk`` alone, with both resets bypassing their synchronizers. The
  4 to 7 edge window is not applied there.
* ``cam_ready`` may stay low for 10 cycles after the core leaves reset,
  since its flop leaves reset low and the lanes' credits need a few cycles.
* The slab buffer is treated as unknown after a core reset, because lane
  plane numbers restart at 0.

Running
-------

``make bench`` builds the testbench in Verilator under ``build/bench/`` and
runs every run, and ``make bench-sim`` runs them in the simulator. Both print
one line a run and end with the number of runs passed and failed. A run
passes when it exits with 0, its last ``BENCH`` line is ``BENCH PASS`` and it
printed no ``BENCH FAIL``. The commands of the simulator are in ``tools/``.
