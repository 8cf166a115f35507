Verification
============

The top level is verified by one self-checking testbench, ``tb/isabela_dsr_tb.sv``,
against a bit-exact reference model, ``tb/dsr_reference.sv``. Both were written
from ``specification.rst`` and ``interface.rst`` alone and do not look inside
the design. The design is placed once as ``dut`` with its default parameters.
The testbench uses no DPI and writes no files, and every run ends with the
line ``BENCH PASS`` or ``BENCH FAIL``. Release 1.1 is verified by
``eco/tb/isabela_dsr_tb.sv``, the same testbench with the ``REVISION``
register added, release 1.2 by ``eco/1.2/tb/`` and release 1.3, the product,
by ``release/1.3/tb/``, as described under each release.

Testbench
---------

``clk`` runs at the period given by ``+period_ns`` (9.615 ns by default) and
``reg_clk`` at 40 ns, with a phase offset that depends on ``+seed``. The
testbench drives and samples every port on the falling edge of its clock, so
that no check races the design. A camera process sends planes from a queue of
orders, each a number of complete rows followed either by a partial row or by
beats after row 63. An order can leave out the gap after its last complete
row, so that the next plane follows at once. It can also stop the camera after
its first beat until every expected word has been sent, so that the slab of
the plane it begins is already running when the rest of the plane arrives. A
register host process runs the four-phase handshake and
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
   * - ``reg_ack`` rises while the core is in reset only in the first two
       ``reg_clk`` periods of the reset and with a request outstanding (1.0
       to 1.2: never), and stays low from a ``reg_rst_n`` until the next
       request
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
   * - a watchdog ends the run after 2.5 ms of simulated time, and a beat
       held for 50,000 cycles fails it
     -

Close monitor
-------------

``model/formal/lane_close_monitor.sv`` holds the assertion of finding M-5
(``model_check.rst``) for simulation. Its module ``lane_close_monitor`` is
bound to every instance of ``dsr_lane`` and reads only the lane's ``clk``,
``rst_n``, ``pix_valid``, ``pix_first`` and ``pix_close``, which the RTL and
the lane's netlists have alike. The monitor copies the lane's input register
and follows the plane writer's rules for the write queue count, the receive
position, the open plane, ``closing`` and ``empty_pending``. The formal task
``monitor`` proves that all of this state equals the writer's for any
sequence on these ports.

The assertion ``one_close_pending`` fails a run when ``pix_close`` leaves the
monitor's input register while ``empty_pending`` is set, since the writer
would merge that close with the waiting one. The monitor checks only once
the lane's reset has been low, so that no start state before the first reset
is judged.

The plane writer holds the same property as an assertion of its own
(``one_close_pending`` in ``dsr_plane_writer.sv``), so every RTL run checks
it. The monitor is not one of the testbench files of ``design.json``, because
the sign-off command's design check refuses a bench that reaches inside the
design (item ``bench/inside``), and a bind into ``dsr_lane`` counts as such.
``make model-formal-bench`` runs every run below with the monitor, in
Verilator and in the simulator. The sign-off runs on the netlists do not
include it.

Runs
----

The runs keep planes at full size and stacks at 1 to 23 planes, and together
take about 25 s in Verilator. The review findings (DR, R) are those of
``design_review.rst``, the model findings (M) those of ``model_check.rst``.
A close is an early ``cam_first``, and beat numbers count from 0 within the
row.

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

       Then a stack of 23 planes on a grid of six rows that reads rows 0
       and 1 first, rows 25 and 26 in the middle and rows 62 and 63 last.
       It contains closes on beats 1, 15, 16, 17, 33 and 47 of row 0, the
       first two in a plane that follows a complete one without a gap, so
       that lane 3 still writes row 63. Two closes fall in row 63, on the
       beat after lane 0's segment and inside lane 1's. Four fall on the
       beat after lane 0's, 1's, 2's and 3's sixteenth beat of row 0, each
       in a plane whose slab already waits for rows 0 and 1. Last come two
       closes in a row, the first on the beat after lane 1's, 2's or 3's
       sixteenth beat of row 25, where lane 0 already has credit for the
       next plane, and the second on the beat after the held beat.

       ``rst_n`` is then asserted in each of the six cycles after an early
       ``cam_first``, while ``pix_close`` is on its way to the lanes.

       Last, the ``cam_first`` that cuts a stack's short last plane begins
       the next stack and is cut itself on the next beat. That stack's
       last plane is cut by a beat outside any stack, and the start of the
       stack after it is written only once that beat has been taken.
     - Framing, Stacks
     - DR-5, R-1, M-1, M-2, M-3, M-5, M-6
   * - ``+test=stalls``, ``+test=stalls +seed=3``
     - Stalls of 1 and 2 cycles, a 5,500-cycle stall that holds the camera
       in the next plane, random stalls, then a grid that walks longer than
       a plane with random stalls and camera gaps. Last, a stall that begins
       when the rest of a slab fits the FIFOs, so that the slab ends and the
       camera must not be held in the whole next plane. The same stall
       follows with a grid whose last row is all zero voxels, the last
       gather being at row 61.

       A grid of 32 even columns and four steps a row then gathers every
       cycle and walks longer than a plane. ``vox_ready`` is high for 4
       cycles in 13, then low for 700 cycles, then random, so that the
       FIFOs reach their threshold with the lane pipelines full.

       Last, every slab of a stack begins with three rows of zero voxels
       and gathers at row 0 first. Slabs 2 and 4 start behind a slab held
       in the FIFOs, so that the camera already waits for row 0 of plane 3,
       after a short plane, and of plane 5, after a complete one. The camera
       must not go on before the held slab has left and 192 words of the
       late slab have been sent, and after a complete plane it must be held
       at the first beat of the new one.
     - Output stream, Row credit, Camera stream, Lane memory protocol
     - DR-1, DR-2, DR-6, M-8, FIFO margin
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
       still walks, which ``LANES_BUSY`` must show. ``STACK_PLANES`` is
       written with 1 in the fifth stack's first plane, before that stack's
       first slab start. The fifth stack must keep its two planes, and a
       sixth stack of one plane follows with the new value.
     - Stacks, Lane memory protocol
     - DR-1, R-3, M-7
   * - ``+test=credit``
     - An early ``cam_first`` at cycles 128, 97 and 150 of plane q, counted
       from its first beat, with slab (q-2, q-1) finished before plane q.
       The new plane must neither overwrite rows still read by slab
       (q-1, q) nor lose pixels.

       Then a close in row 10 of plane 2 while ``vox_ready`` is low from
       row 20 of plane 1 on, so that the lanes hold credit for their next
       row and slab 2, which frees row 0 of plane 3, cannot start. The beat
       after the held ``cam_first`` must not be taken during the stall,
       nor before the last word of slab 1 has been sent.

       Last, closes on beats 26 to 42 of row 0 on a grid of four rows, each
       plane with its slab already running. Lane 0's credit for row 1 rises
       within that range, so one close meets it in the cycle of
       ``pix_close``.
     - Framing, Row credit
     - R-1, M-4, M-6
   * - ``+test=two_closes``
     - A complete plane with no gap after row 63, then two planes cut at
       beat 1, on a slab of one voxel at row 2. Lane 0's credit for the next
       plane returns within the close wait while lane 3 still writes row 63,
       so the held ``cam_first`` must wait for every lane's credit, and no
       lane may receive a close while one waits.
     - Framing
     - M-5

Release 1.1
-----------

Release 1.1 adds ``REVISION`` at register address 0x04 (``interface.rst``),
whose ``KIT`` field reads 1 on IHP and whose whole word reads 0 on sky130.
``METAL`` reads 0 on both. The 1.1 testbench is listed in ``eco/design.json``
with the same reference model and the same twelve sign-off runs, because
sign-off's design check allows at most twelve. ``+kit=sky130`` tells it that
the design is built for sky130, IHP being the default, and any other kit fails
the run. ``+revision=HEX`` replaces the kit's value with the given 32-bit word,
which every ``REVISION`` read after a reset release and every check of the
reset values must then return. A metal-only change whose wrapper raises
``METAL`` to 1 runs the sign-off runs with ``+revision=00000101`` added to
each, as ``make bench-revision-metal`` does on a generated wrapper.

The register host reads ``REVISION`` in the first ``reg_clk`` cycle after
every reset release, once both ``rst_n`` and ``reg_rst_n`` are high, ahead of
any access that the test has queued. A core reset alone that ends while one of
the test's accesses is in flight gets its read as soon as that access ends.
The read leaves the read data and the word counts of the test's own accesses
as they were. Each run prints how many releases and reads it saw, how many
reads fell in the first cycle and how many a reset cut.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - every ``REVISION`` read after a reset release equals the kit's value
     - Revision
   * - every reset release is followed by a ``REVISION`` read, unless another
       reset cut that read
     - Revision, Resets

The runs change as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - change in release 1.1
   * - every run
     - ``REVISION`` is read after every reset release, and every check of the
       reset values includes it.
   * - ``+test=registers``
     - ``REVISION`` is written with all ones and with its complement and
       must read back unchanged. It is read with ``test_mode`` 1 as well.
       Address 0x04 leaves the list of unmapped addresses, and its one-bit
       neighbours 0x24, 0x44 and 0x84 join 0x05, 0x06, 0x07 and 0x0C there,
       all of which must read 0.
   * - ``+test=resets``
     - The checks that 1.0 makes on the first access after a core reset, a
       port reset and both resets now fall on the second access, since the
       ``REVISION`` read comes first.
   * - ``+test=geometry``
     - A last stack of three planes follows, on the standard grid with
       ``U_START`` 0x0000_41BF, ``U_COL_INC`` 0x0000_FC15, ``V_START``
       0x0000_6A3F, ``V_ROW_INC`` 0x0001_A3B7, ``W_START`` 0x0000_2C7F,
       ``W_ROW_INC`` 0x0000_5B1B and ``SHEAR`` 0x0000_3F3F. Bits 5:0 of a
       coordinate lie below the ten fraction bits that reach the taps and
       act only through their carry into bit 6. The starts have these bits
       set and the increments odd, so the carry falls at every phase across
       a row, and the words are compared with the model as in every stack.
   * - ``+test=revision``
     - A short run for the make targets, not one of the sign-off runs.
       After start-up, ``REVISION``, ``ID`` and ``V_ROW_INC`` are read, and
       0x05, 0x06, 0x07, 0x0C, 0x24, 0x44, 0x84 and 0xC4 must read 0. These
       neighbours and ``REVISION`` are written with ones, ``REVISION`` also
       with zeros, and all are read again. A core reset, a port reset and
       both follow, each of the minimum length, and the run fails with
       fewer than four ``REVISION`` reads.

REVISION field-bit builds
-------------------------

The IHP part of release 1.1 reads 0x0000_0001. An RTL fault that holds a
``METAL`` bit or ``KIT`` bit 3, 2 or 1 at 0, or swaps two of these bits,
leaves that value as it is (review finding DR-18). Four test builds of the IHP wrapper give every field bit a
pattern of its own. Field bit k is ``KIT`` bit k for k from 0 to 3 and
``METAL`` bit k - 4 for k from 4 to 7, and it is 1 in build j when bit j of
k + 1 is 1. No bit is 0 in all four builds or 1 in all four, so a bit held at
either value reads wrong in at least one build. No two bits have the same
pattern, so a swap of any two also reads wrong in at least one build.

``tests/cases/revision_builds/revision_wrapper.py`` writes each build's
wrapper from ``eco/rtl/ihp/revision_code.sv`` and prints the value that the
build must read. The copy keeps both tie cells of every bit and only moves the
bit's connection to the other cell, as a metal-only change does, and the
script stops if the source has lost that structure. Each build runs
``+test=revision`` and ``+test=registers`` with ``+revision`` set to its
value.

.. list-table::
   :header-rows: 1

   * - build
     - ``KIT``
     - ``METAL``
     - ``REVISION``
   * - 0
     - 0101
     - 0101
     - 0x0000_0505
   * - 1
     - 0110
     - 0110
     - 0x0000_0606
   * - 2
     - 1000
     - 0111
     - 0x0000_0708
   * - 3
     - 0000
     - 1000
     - 0x0000_0800

Seven faults in the read of ``REVISION`` are sed scripts in
``tests/cases/revision_builds/``, each applied to a copy of
``eco/rtl/common/dsr_register_file.sv``. Every fault runs ``+test=revision``
on all four builds and must fail at least one of them with a wrong
``REVISION`` read. The swap of ``KIT`` bits 1 and 3 keeps the value of the
release, and that of ``KIT`` bit 2 with ``METAL`` bit 2 shows in build 2
only, because both bits are 1 in builds 0 and 1.

.. list-table::
   :header-rows: 1

   * - fault
     - case
     - builds that fail
   * - ``METAL`` bit 2 held at 0
     - ``metal2_low.sed``
     - 0, 1, 2
   * - ``METAL`` bit 1 held at 1
     - ``metal1_high.sed``
     - 0, 3
   * - ``KIT`` bit 3 held at 0
     - ``kit3_low.sed``
     - 2
   * - ``KIT`` bit 3 held at 1
     - ``kit3_high.sed``
     - 0, 1, 3
   * - ``METAL`` bits 1 and 3 swapped
     - ``metal1_metal3_swap.sed``
     - 1, 2, 3
   * - ``KIT`` bits 1 and 3 swapped
     - ``kit1_kit3_swap.sed``
     - 1, 2
   * - ``KIT`` bit 2 and ``METAL`` bit 2 swapped
     - ``kit2_metal2_swap.sed``
     - 2

The builds and faults run in the simulator by default, because each of the 32
builds is compiled anew, and ``BENCH_REVISION_ENGINE=bench`` runs them in
Verilator. The figures above are from ``make bench-revision-builds`` and
``make bench-revision-builds-bad`` at commit ``82df03c``.

Release 1.2
-----------

Release 1.2 changes the top's release rule. A held ``cam_first`` after a close
now waits for every lane's credit whether or not a stack takes it
(``interface.rst``, Requests that meet). Its testbench is
``eco/1.2/tb/isabela_dsr_tb.sv`` with ``eco/1.2/tb/dsr_outcomes.sv``, listed in
``eco/1.2/design.json`` with the reference model ``tb/dsr_reference.sv`` and
the twelve runs of release 1.1, each with ``+revision=00000101``. The files of
releases 1.0 and 1.1 are unchanged. The testbench differs from 1.1's in three
ways: the reference takes a ``START`` write at any cycle of its window, a held
``cam_first`` must be let go within a bound, and run ``two_closes`` ends with
the ``dropped_first`` sweep.

START window
~~~~~~~~~~~~

A register write takes effect in the core in one ``clk`` cycle of its window.
The window opens at e1, where the front end passes the request to the core
side, and closes at the ``reg_clk`` edge at which ``reg_ack`` rises
(``interface.rst``, Register port and Register access against resets). The
testbench raises ``reg_req`` at a falling ``reg_clk`` edge, so e1 is 60 ns
after the request. ``reg_ack`` rises 4 to 7 edges after e0, so the window is
3 to 6 ``reg_clk`` cycles long, 12.5 to 25 ``clk`` cycles. It was 12.5 cycles
in every access of the sweep.

The reference of release 1.1 takes every write at the acknowledge. The 1.2
testbench keeps a set of outcomes instead, each a copy of the model. When the
port takes a ``cam_first`` inside the window of a ``START`` write, every
outcome that has not yet had the write gets a copy that takes it just before
that ``cam_first``. The copy is kept only if that ``cam_first`` begins a stack
in it, since otherwise it equals the outcome in which the write comes later.
When ``reg_ack`` rises, the write takes effect in every outcome that has not
had it. Every word sent, every counter read and every ``STATUS`` read is
compared with each outcome. An outcome that differs is dropped while another
one agrees, with a ``NOTE`` line. When none agrees, the differences of the
first outcome fail the run, as the single model's did in release 1.1. A
``cam_first`` taken outside every window leaves one outcome, so the comparison
there is as strict as before. Other register writes are still taken at the
acknowledge, and no run places one near a ``cam_first`` that begins a stack.

Held cam_first
~~~~~~~~~~~~~~

A ``cam_first`` is held when ``cam_ready`` is low in the cycle after the port
takes it. It must be let go, with ``cam_ready`` high again, within 32 cycles
once the voxel stream has sent the words that the lanes' credit for row 0 of
the new plane waits for. Cycles before that are not counted, because rule 2
of the lane memory protocol ties that credit to the slab of the lanes' latest
plane, whose walk the grid sets. The words are those of that slab up to the
first one whose gather lies at row 1 or above, all of it if it has none, and
every word before the slab. For the empty slab of a stack's first plane they
are the words of the slab before. Counted from the cycle in which the port
takes the ``cam_first``, the rest of the wait is set by the lanes' write
queues and the top's registers, as below.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step after the port takes the ``cam_first`` in cycle 0
     - cycles
   * - the last beat before it and the close cross to the lane (input
       register, register towards the lane, lane port)
     - 2
   * - the lane's write queue drains, at most 17 words at one a cycle
     - 17
   * - the lane ends the closed plane and registers its credit
     - 1
   * - the top's copy of ``pix_ready`` is up to 4 cycles old
     - 4
   * - the top lets the beat go and registers ``cam_ready``
     - 1
   * - total
     - 25

The close wait ends in cycle 10 and is covered. Once the last word of the
slab has left the top, the slab has ended in every lane and the credit takes
6 cycles of the steps above. An empty slab starts only then and adds the
geometry set-up's ten parameter writes and the slab start, 17 cycles in all.
The bound of 32 leaves 7 cycles for single steps inside the lane that the
specification does not time. The longest wait counted in the sign-off runs
is 22 cycles, in ``+test=framing``. Every run prints how many ``cam_first``
were held and the longest wait counted. A hold that ends before its words
have been sent is not judged, which is the case in ``+test=credit`` and in the
stalls runs.

dropped_first sweep
~~~~~~~~~~~~~~~~~~~

``+test=two_closes`` ends with the sweep, and ``+test=dropped_first`` runs the
sweep alone. Each step begins a stack of two planes on a grid of one voxel at
row 2. Plane 0 is complete with no gap after row 63, so that lane 3 still
writes row 63 when plane 1 is cut at beat 1 by the cam_first of plane 2, which
no stack takes unless the ``START`` has taken effect. Planes 2, 3, 5, 6 and 7
have one beat and plane 4 has four rows, so that the slab of each outcome has
other words. The ``START`` is written during the step. The camera waits before
row 63 of plane 0 and goes on at the falling ``clk`` edge that puts e1 of the
``START`` the step's number of cycles after the port takes the cutting
``cam_first``. The steps run from -20 to 32, and ``+sweep_first`` and
``+sweep_last`` change the range. Each step checks the words, the counters and
``STATUS``, and prints its window and the plane that began the stack in every
outcome left. The run fails if no step reached one of the five window
positions below. On the 1.2 RTL every step passed with one outcome left.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - window, against the cutting ``cam_first`` and the next, 24 cycles later
     - steps
     - stack begun by
   * - closes before the cutting ``cam_first``
     - -20 to -13
     - plane 2, the only outcome
   * - holds the cutting ``cam_first``
     - -12 to 0
     - plane 2 up to step -3, then plane 3
   * - lies between the two
     - 1 to 11
     - plane 3, the only outcome
   * - holds the next ``cam_first``
     - 12 to 23
     - plane 3 up to step 20, plane 4 at 21, then plane 5
   * - opens after the next ``cam_first``
     - 24 to 32
     - plane 5

In the RTL the write takes effect about 3 cycles after e1. The ``cam_first``
of plane 4 follows that of plane 3 by one cycle, so a window that holds the
one holds the other too. Plane 5 begins the stack when the write comes after
both, and plane 7 then closes the stack's last plane.

On the 1.1 RTL the cutting ``cam_first`` that no stack takes is let go at the
end of the close wait, and plane 3 comes 11 cycles after it. At step -2
plane 3 begins the stack and its close at beat 1 reaches lane 3 while the
close of plane 1 still waits there. Verilator stops on the plane writer's
assertion ``one_close_pending`` in lane 3, as sign-off would. The simulator
goes on and the testbench's own comparison fails the step: the slab's word is
never sent, ``STATUS`` reads ``0x0000_0025`` with ``STACK_ACTIVE`` and
``LANES_BUSY`` set, and the next slab's words differ in every lane.

Runs and times
~~~~~~~~~~~~~~

The runs of release 1.2 are those of release 1.1 with the sweep in
``+test=two_closes``, whose watchdog is 6 ms of simulated time. The times are
wall-clock seconds on an idle machine at commit ``e07c3f4``, one run at a
time, against the sign-off limit of 30 s a run. The 1.1 columns are the 1.1
testbench on the same 1.2 RTL.

.. list-table::
   :header-rows: 1

   * - run
     - Verilator, 1.1
     - Verilator, 1.2
     - simulator, 1.1
     - simulator, 1.2
   * - ``workload``
     - 0.7
     - 0.8
     - 1.9
     - 2.0
   * - ``registers``
     - 0.6
     - 0.6
     - 1.3
     - 1.6
   * - ``resets``
     - 1.4
     - 1.4
     - 1.7
     - 2.3
   * - ``resets +seed=7``
     - 1.3
     - 1.4
     - 1.5
     - 1.6
   * - ``framing``
     - 3.4
     - 3.4
     - 5.3
     - 5.8
   * - ``stalls``
     - 3.5
     - 3.5
     - 5.5
     - 5.4
   * - ``stalls +seed=3``
     - 3.6
     - 3.5
     - 5.3
     - 5.5
   * - ``range``
     - 1.2
     - 1.2
     - 2.2
     - 2.2
   * - ``geometry``
     - 1.2
     - 1.3
     - 2.2
     - 2.4
   * - ``stacks``
     - 1.5
     - 1.4
     - 2.5
     - 2.6
   * - ``credit``
     - 2.4
     - 2.4
     - 4.2
     - 4.0
   * - ``two_closes``
     - 0.5
     - 6.0
     - 1.0
     - 6.0
   * - all runs
     - 21.3
     - 26.9
     - 34.6
     - 41.4

With other builds on the machine the sweep's run took up to 8.2 s in the
simulator.

Coverage
~~~~~~~~

``make bench-1.2-coverage`` builds the 1.1 testbench and the 1.2 testbench on
the 1.2 RTL in Verilator with line and toggle coverage, runs the twelve runs
of each and counts the points of the RTL files, each point once over the
instances of its module. Verilator's line points are blocks, not the lines
that sign-off counts, so the figures below compare the two sets of runs and
are not sign-off's. The 1.2 runs reach every point that the 1.1 runs reach.

.. list-table::
   :header-rows: 1

   * - points
     - 1.1 runs
     - 1.2 runs
   * - line
     - 200 of 222 (90.1%)
     - 200 of 222 (90.1%)
   * - branch
     - 190 of 206 (92.2%)
     - 190 of 206 (92.2%)
   * - toggle
     - 18,852 of 19,432 (97.0%)
     - 18,860 of 19,432 (97.1%)

The sweep adds eight toggle points. In the pixel distribution the one branch
that no run takes is still that of a ``cam_first`` held for lane 0's credit
without a close (``hold_begin``), as in sign-off's report of release 1.0.

Faults
~~~~~~

Each fault is a sed script in ``tests/cases/bench_r12/`` applied to a copy of
the 1.2 pixel distribution (``build/r12/rtl/dsr_pixel_distribution.sv``).
``make bench-1.2-mutants-bad`` runs the first two through every sign-off run
with the RTL's assertions off, as sign-off runs its mutants. With the
assertions on, which is how sign-off's bench check would see such an RTL, the
runs stop earlier on the assertion named.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - fault
     - case
     - runs that fail, assertions off, and the first failure
     - runs that fail, assertions on
   * - release 1.1's rule back
     - ``rule_1.1.sed``
     - ``two_closes``, step -2 of the sweep: the slab's word is not sent
     - ``two_closes``, ``one_close_pending`` in lane 3
   * - lane 3's credit left out of ``&credit``
     - ``credit_without_lane3.sed``
     - ``two_closes``, before the sweep: lane 3's voxel of slab 3 differs
     - ``registers``, ``framing``, ``credit`` and ``two_closes``,
       ``plane_after_close_with_credit`` in the top
   * - a held ``cam_first`` never let go
     - ``never_release.sed``
     - ``two_closes``, first failure the bound, 64 cycles after the hold
       began (``make bench-1.2-bound-bad``)
     -

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what passes
   * - ``bench-1.2``
     - the twelve runs of ``eco/1.2/design.json`` on the 1.2 RTL pass in
       Verilator and in the simulator, under ``build/tb12/r12/``
   * - ``bench-1.2-sweep-1.1``
     - the sweep's run on the 1.1 RTL of ``eco/design.json``, without
       ``+revision``, fails in both, and each log holds the lines of
       ``tests/cases/bench_r12/sweep_1.1.txt``
   * - ``bench-1.2-mutants-bad``
     - each fault of ``tests/cases/bench_r12/mutants.txt`` fails the listed
       run with the listed message, and the target prints every run that
       each fault fails
   * - ``bench-1.2-bound-bad``
     - with ``never_release.sed`` the first failure of ``+test=two_closes`` is
       the bound on a held ``cam_first``
   * - ``bench-1.2-sweep-bad``
     - a sweep that stops at step 4 fails on the window positions that it
       never reached
   * - ``bench-1.2-coverage``
     - the 1.2 runs reach no fewer points of any kind than the 1.1 runs, and
       miss none that the 1.1 runs reach

The two misses listed under Open misses for releases 1.0 and 1.1 are closed in
release 1.2. Run ``dropped_first`` passes at every step as part of a sign-off
run, and the reference no longer takes a ``START`` at the acknowledge.

Release 1.3
-----------

Release 1.3 copies the geometry when a stack begins and lets the register
port see the core reset only through ``reg_clk`` flops (``interface.rst``,
Requests that meet and Register access against resets). Its testbench is
``release/1.3/tb/isabela_dsr_tb.sv`` with ``release/1.3/tb/dsr_outcomes.sv``
and the reference model ``tb/dsr_reference.sv``, listed in
``release/1.3/design.json``, each run with ``+revision=00000201``. It is the
1.2 testbench with three changes. The window in which a ``START`` write may
take effect now covers geometry and ``STACK_PLANES`` writes too: the reference
keeps a second outcome only where the ``cam_first`` taken inside the window
began a stack with other settings, and stays strict elsewhere. Run
``geometry_begin`` takes the place of ``geometry`` in the sign-off list, since
sign-off builds at most twelve runs, and ends with the checks of the old run.
The judge of a core reset accepts C's outcome in the last two ``reg_clk``
periods of B, and ``reg_ack`` may rise in a core reset only in its first two
``reg_clk`` periods and only with a request outstanding, which every run
checks.

Run ``geometry_begin`` makes the failing sequence of the 1.2 RTL. Stack A has
two planes and one slab of several hundred words, and the frame writer holds
``vox_ready`` low once about half of it has been sent. Plane 2 then begins
stack B, whose start was written during plane 1. ``PLANE_COUNT`` and
``STATUS`` are read, the ten geometry registers and ``STACK_PLANES`` are
written with new values, ``vox_ready`` rises and planes 3 and 4 follow. B must
be computed with A's geometry and stack C with the new one. Two sweeps follow.
The load sweep lets A's last word go at 32 offsets from -18 to +13 cycles
around e1 of a geometry or ``STACK_PLANES`` write, so that the write lands
while the previous slab drains (offsets -1 to +13), inside B's ten-cycle
parameter load (-11 to -2) and after it (-18 to -12). The window sweep
moves B's ``cam_first`` across a write's window until two steps land after
``reg_ack``. The offsets were read from the design's ``cfg_valid`` and
``access_valid`` in a probe that is not part of the testbench, which itself
finds its moments from the ports.

Run ``reset_split`` reproduces a core reset edge inside the setup window of a
``reg_clk`` edge, which a zero-delay simulation never shows. ``rst_n`` falls
just before the edge at e1 of an access or at the edge at which ``reg_ack``
rises, so that every flop takes its value after the reset, and the value
that each listed element would have taken without the reset is forced into it
right after the edge, for every subset of the list. The list is a fact of each
RTL and stands in ``release/1.3/tb/split_1.3.svh`` and ``split_1.2.svh``, the
only files that reach inside the design: on 1.3 the first stages of the two
synchronizers, on 1.2 ``request_level`` and the bundle at e1 and ``reg_ack``,
``request_level`` and the read data at the acknowledge edge. Each subset is
held to the documented outcome: a write of ``STACK_PLANES`` cut at e1 after
``GRID_SIZE`` was written reads 7 after the reset with ``GRID_SIZE`` at its
reset value, ``reg_ack`` rises once for the cut access and not before the
core leaves reset where B's outcome applies, the next access is performed and
answered by its own acknowledge, and a cut read returns the value that its
outcome gives. The run is white-box, so it is an own check in the simulator
and not a sign-off run.

.. list-table::
   :header-rows: 1

   * - target
     - RTL
     - result
   * - ``bench-1.3``
     - 1.3
     - 12 of 12 runs pass in Verilator and in the simulator
   * - ``bench-1.3-geometry-1.2``
     - 1.2
     - ``geometry_begin`` fails in both simulators, stack B's first word
       computed with the new geometry (``slab 2 word 0 lane 0``: 0xb794
       where 0xcda9 is expected), and the load sweep fails alone
   * - ``bench-1.3-split``
     - 1.3
     - all 12 subsets pass
   * - ``bench-1.3-split-1.2``
     - 1.2
     - exactly the six subsets of ``tests/cases/bench_r13/split_1.2.txt``
       fail: at e1 ``request_level`` alone (``STACK_PLANES`` 0x40 and
       ``GRID_SIZE`` 0x1234 after the reset), and at the acknowledge edge
       every subset in which ``reg_ack`` keeps its value without the reset
       (the access repeated, the next request answered by its acknowledge,
       or the previous access's data read)
   * - ``bench-1.3-sweep-1.1``
     - 1.1
     - the ``dropped_first`` sweep fails on lane 3's ``one_close_pending``
   * - ``bench-1.3-mutants-bad``
     - 1.3 with a fault
     - 1.1's release rule and lane 3's credit left out are caught by
       ``two_closes``, and an acknowledge synchronizer cleared by the core
       reset by ``resets`` (``reg_ack`` rose 94.5 ns into the reset)
   * - ``bench-1.3-bound-bad``, ``bench-1.3-sweep-bad``
     - 1.3 with a fault
     - the bound on a held ``cam_first`` and a short sweep fail as in 1.2

The 1.2 RTL passes both ``resets`` runs of this testbench, since it always
gives B's outcome. On the 1.3 RTL an access cut at the acknowledge edge
always gives C's outcome, because ``reg_ack`` rises at that edge whatever the
reset does, and at e1 the first stage of the acknowledge synchronizer holds 0
with or without the reset, so half of the 1.3 subsets repeat the others.
Nothing checks that the load sweep still lands inside the parameter load if
the design's latency changes.

Sign-off's draw on the 1.3 top catches 27 of 30 mutants over all modules and
18 of 20 in control logic, with the same five survivors as releases 1.0 and
1.1 (below), and covers 711 of 716 lines (99.3%) and 275 of 277 branches
(99.3%). The lane's draw under 1.3 catches 29 of 30 and 20 of 20. These are
from the sign-off runs of ``make signoff-1.3-top`` at commit ``5aac8b6``.

Open points of the specification
--------------------------------

Where the specification leaves a choice, the testbench takes the one a user
would expect and checks only what is stated.

* With ``test_mode`` 1 and ``scan_en`` 0 the register port is expected to
  work on ``clk`` alone, with both resets bypassing their synchronizers. The
  4 to 7 edge window and the bound on ``reg_ack`` falling are not applied
  there.
* The slab buffer is treated as unknown after a core reset, because lane
  plane numbers restart at 0.
* The scan capture paths between the register domains (review finding R-2)
  are a timing matter. They are left to sign-off in mode ``shift`` and are
  not simulated.

Stated and not checked
----------------------

These rules of the specification are not checked by any run:

* A ``FRAME_ERROR`` that differs from the reference is reported as a note,
  not as a failure.
* Framing counts of planes outside a stack, and beats after row 63 of a
  stack's last plane, are not exercised.
* Writing ``CONTROL`` with 0 while a start is pending is not exercised.
* The bound on ``reg_ack`` falling, the window in which ``cam_ready`` is low
  behind an early ``cam_first``, the three cycles by which ``cam_ready``
  follows the release of a core reset and the three cycles by which a counter
  or status bit follows its event are not measured. The testbench allows 10
  cycles after a core reset.

Mutants and coverage
--------------------

The sign-off command draws the mutants and measures coverage over all runs
together. With the runs above it gives these figures. Those of release 1.1
are from the sign-off run of the 1.1 bench at commit ``d375d04``.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
     - bar
   * - mutants over all modules
     - 27 of 30 caught
     - 27 of 30 caught
     - 26
   * - mutants in control logic
     - 18 of 20 caught
     - 18 of 20 caught
     - 14
   * - lines
     - 697 of 702 (99.3%)
     - 700 of 705 (99.3%)
     - 90%
   * - branches
     - 275 of 278 (98.9%)
     - 276 of 279 (98.9%)
     - 90%

Sign-off drew no mutant in the ``REVISION`` code of release 1.1, in two
draws. The decode is covered instead by the four faults of
``bench-eco-revision-bad`` (``checks.rst``), each of which the revision run
must catch, and by the seven faults of the field-bit builds.

Five mutants survive, the same in both releases. None of them changes what
the ports show under the rules of the specification.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port-level test sees it
   * - first stage of the request synchronizer without reset
     - The stage samples a request level that the front end holds low
       while the core is in reset, and a reset lasts at least 16 cycles of
       ``clk``. It therefore holds 0 at every release, with or without its
       reset.
   * - ``pix_close_q`` of lane 2 without reset
     - The flop reloads at the next edge from the top's ``pix_close``
       register, which the same reset clears, while the lane is still held
       in reset. The framing run asserts ``rst_n`` in each cycle of the
       close's way to the lanes and sees no difference.
   * - lane 0's term in the OR of the lanes' range errors
     - Every lane emits the same zero voxels, so lanes 1 to 3 set
       ``RANGE_ERROR`` for each of them. Only the cycle of the setting can
       differ, by less than the 4 to 7 ``reg_clk`` edges in which an access
       may fall.
   * - ``!plane_open`` stuck at 1 in lane 1's begin-and-end request
     - Lane 1's last segment of a plane ends at least 33 beats before a
       close of the next plane can reach it with ``pix_first``, and its
       queue drains within 17 cycles. The framing run's two closes in a row
       after lane 1's sixteenth beat do not show it either.
   * - ``pix_valid`` stuck at 1 in lane 0's plane begin
     - The first beat of every plane is lane 0's, so lane 0 never receives
       ``pix_first`` without a beat.

The lane's sign-off (``eco/signoff/dsr_lane.toml``) draws its own mutants in
``dsr_lane`` and runs them through the same testbench, with the lane at
``dut.u_lane0``. Its draw at release 1.1 caught 28 of 30 over all modules and
20 of 20 in control logic. One of the two survivors is now caught by
``+test=geometry``, and ``signoff run eco/signoff/dsr_lane.toml --only
mutants`` at commit ``82df03c`` catches 29 of 30 and 20 of 20.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant of the lane's draw
     - outcome
   * - ``u_walker.u_start[3]`` stuck at 0 (``dsr_walker.sv``, line 53)
     - Caught by ``+test=geometry``. Bit 3 of ``U_START`` was 0 in every grid
       that the runs walked before, and it acts only through the carry into
       the fraction bits. The last stack of the geometry run sets it (Release 1.1).
       ``make bench-eco-mutants-bad`` applies
       ``tests/cases/mutants/walker_u_start_bit3.sed`` to a copy of the
       walker and passes only when the geometry run then fails on a voxel of
       lane 0.
   * - ``queue_drained`` stuck at 0 as the condition of
       ``written_rows <= PLANE_ENDED;``, in the logic of ``write_word``
       (``dsr_plane_writer.sv``, line 175)
     - Survives. A formal proof shows that no port of the lane can show it
       (``make model-formal-queue``).

In the cycle in which the queue of a closed plane has drained, this mutant
steps ``write_word`` where the design holds it. ``written_rows`` still becomes
``PLANE_ENDED`` and ``closing`` still falls, because the change lies in the
logic of ``write_word`` alone. The plane writer reads ``write_word`` only in
``row_written`` and in the bank write address, and both take effect only with
a pop, which needs a word in the queue. A word enters the queue only with a
beat of an open plane, and the first beat of the next plane sets
``write_word`` to 0 in the same cycle. That beat cannot come before the drain,
because the close withdraws ``pix_credit``, the writer gives none while
``closing`` is set, and a segment reaches a lane only on its credit (assertion
``segment_on_credit``). A plane that a close begins and ends alone pushes no
word and leaves ``write_word`` as it is. Until the next plane the write enable
of every bank is low, so the mutant changes only the address pins of idle SRAM
write ports. Sign-off sets such a mutant aside when its analysis of the RAM
pins finishes in time, which it did not here.

``model/formal/queue_drained.sby`` proves this with SBY on the model of the
one-close bound (``model_check.rst``), with the same clock gates, cut units and
one clock edge every two solver steps. ``tests/cases/queue_drained/write_word_step.sed``
makes a copy of the plane writer with the mutant, which is placed beside the
lane's own writer on the same inputs. The proof has two parts.

* Task ``lane`` leaves the lane's ports and the gather scheduler's outputs
  free and assumes the writer's input checks ``segment_on_credit`` and
  ``close_without_beat``. It proves by k-induction that in every state after
  reset both writers drive the same ``pix_credit``, ``written_plane``,
  ``written_rows`` and bank write enables, and the same bank address and
  data whenever a bank is written.
* Tasks ``top0`` to ``top3`` prove with abc pdr that both assumptions hold
  at each lane under the pixel distribution, with no assumption beyond the
  reset.

The lane reads nothing else of its plane writer, and an SRAM ignores its write
address while its enable is low, so the lane's ports are the same with and
without the mutant. The induction needs the lemmas below, which are asserted
beside the outputs and proved in the same induction.

.. list-table::
   :header-rows: 1

   * - lemma
     - in every state after reset
   * - ``control_match``
     - every register of the two writers other than ``write_word`` and the
       queue entries is equal
   * - ``words_differ_idle``
     - the two ``write_word`` differ only while the queue is empty and no
       plane is open
   * - ``closing_without_credit``
     - while ``closing`` is set, ``pix_credit`` and ``plane_open`` are low
   * - ``credit_on_empty_queue``
     - ``pix_credit`` is set only with an empty queue, and inside a plane
       only between segments
   * - ``segment_queue_bound``
     - inside a segment the queue holds at most ``receive_beat`` + 1 words
   * - ``queue_within_depth``
     - the queue holds at most 17 words
   * - ``pointers_in_range``
     - ``queue_head`` and ``queue_tail`` are below 9
   * - ``tail_after_words``
     - ``queue_tail`` lies as many entries past ``queue_head`` as the queued
       words occupy
   * - ``live_beats_match``
     - the two copies hold the same beat in every entry that holds a queued
       word

The queue entries have no reset, so the copies may differ in entries that hold
no queued word. Two cover tasks show that the model is not empty. In ``reach``
the mutant's ``write_word`` differs from the design's (``mutant_acts``), and
in ``top_reach`` a close and a segment reach lane 1's writer.

.. list-table::
   :header-rows: 1

   * - task
     - engine
     - result
     - time
   * - ``lane``
     - smtbmc yices, k-induction of length 4
     - proved
     - 26 s
   * - ``top0`` to ``top3``
     - abc pdr
     - proved
     - 8 to 19 s of pdr
   * - ``reach``
     - smtbmc yices, cover to 40 steps
     - ``mutant_acts`` reached in step 11
     - 25 s
   * - ``top_reach``
     - smtbmc yices, cover to 80 steps
     - close reached in step 13, segment in step 43
     - 24 s

The times are whole tasks, including a model build of about 24 s. The whole
target took 1 minute 57 seconds with two jobs. abc pdr on the miter without
the lemmas found no invariant within 600 s and reached frame 37.

``make model-formal-queue-bad`` runs two bad inputs, which must each end in a
counterexample at the writer's outputs. Task ``credit_free`` drops
``segment_on_credit``. A plane then begins while the close of the previous
one drains, the drain steps that plane's ``write_word`` in the mutant, and
``write_port_match`` fails in step 15 when the plane's next word goes to bank
address 3 in place of 2. Task ``rows_held`` uses
``tests/cases/queue_drained/written_rows_held.sed``, which holds
``queue_drained`` at 0 in the logic of ``written_rows``, and ``ports_match``
fails in step 11 because the closed plane never counts as ended. Both run
smtbmc to 20 steps and take 35 s.

Open misses
-----------

No run of the sign-off list above fails on the current design. Run
``two_closes`` failed on the RTL before commit ``b75b4ac`` (``model_check.rst``,
M-5).

Run ``dropped_first`` fails on releases 1.0 and 1.1, whose RTL is the
released design of those parts. It cuts a plane with a ``cam_first`` that no
stack takes and writes a start while that beat is held, and at offsets 52 to
62 the plane writer's assertion ``one_close_pending`` fires in lane 3
(``make model-formal-lane3-bench-1.1-bad``). It passes on release 1.2, and the
1.2 testbench's sign-off run ``two_closes`` sweeps the start over its whole
window (Release 1.2 above, ``model_check.rst``, M-5).

The 1.1 testbench's reference model takes a register write at the
acknowledge, 12 cycles after the top does, so its runs ``dropped_first`` at
offsets 44 to 50 fail in the comparison whatever the release rule is. The
1.2 testbench gives a ``START`` write its window, and the 1.3 testbench
geometry and ``STACK_PLANES`` writes as well; other register writes are still
taken at the acknowledge.

Runs ``geometry_begin`` and ``reset_split`` fail on the RTL of releases 1.0 to
1.2, whose geometry set-up and register port are those of the sky130 part
(``bench-1.3-geometry-1.2``, ``bench-1.3-split-1.2``). They pass on release
1.3.

In release 1.1, an RTL fault that changes only ``METAL``, or holds a bit of
``METAL`` or bit 3, 2 or 1 of ``KIT`` at 0, reads the same on the IHP part,
because those bits are 0 there. The field-bit builds catch such faults in the
RTL's read of ``REVISION``, and the own check ``revision-ties`` reads the tie
connections of the layout.

Running
-------

``make bench`` builds the testbench in Verilator under ``build/bench/`` and
runs every run, and ``make bench-sim`` runs them in the simulator. Both print
one line a run and end with the number of runs passed and failed. A run
passes when it exits with 0, its last ``BENCH`` line is ``BENCH PASS`` and it
printed no ``BENCH FAIL``. The commands of the simulator are in ``tools/``.

``make bench-eco`` builds the 1.1 testbench in Verilator with the IHP RTL of
``eco/design.json`` under ``build/tb11/ihp/`` and runs the twelve sign-off
runs and ``+test=revision``. ``make bench-eco-sky130`` runs
``+test=revision``, ``+test=registers`` and ``+test=resets`` with
``+kit=sky130`` on the sky130 RTL under ``build/tb11/sky130/``. It is one of
the own checks of release 1.1, with the bad inputs ``bench-eco-kit-bad`` and
``bench-eco-revision-bad`` (``checks.rst``).

``make bench-eco-mutants-bad`` applies each edit listed in
``tests/cases/mutants/mutants.txt`` to a copy of the 1.1 sources, builds the
testbench in Verilator and passes only when the listed run fails with the
listed message. ``make bench-revision-builds`` runs the four field-bit builds
and ``make bench-revision-builds-bad`` the seven faults on each of them, both
under ``build/tb11/revision_builds/``. The bad target also stops on a run
that fails without a wrong ``REVISION`` read, such as a copy that does not
compile. ``make bench-revision-metal`` runs the twelve sign-off runs with
``+revision=00000101`` on a wrapper with ``METAL`` 1. All twelve passed at
commit ``82df03c``, in the simulator and with ``BENCH_REVISION_ENGINE=bench``
in Verilator.

``make model-formal-queue`` runs the proof of the ``queue_drained`` mutant
under ``build/model/queue_drained/`` and passes only when every task passes,
with the k-induction of ``lane`` and abc pdr of each top task reported as
proofs and every cover reached. A time-out or a failed induction step fails
the target. ``make model-formal-queue-bad`` passes only when both of its tasks
fail at the writer's outputs.

``make model-formal-bench-bad`` applies ``tests/cases/one_close/extra_close.sed``
to a copy of the testbench, which forces ``pix_close`` of lane 3 high for one
cycle while its close waits. It passes only when the framing run in the
simulator reports the close monitor's ``one_close_pending`` in lane 3. Lane 1
never holds a waiting close with the 1.2 rule (task ``idle1``), and in the
1.0 RTL the framing run does not reach one either, so a forced close there
changed nothing and the target had stopped failing. Verilator stops on the
plane writer's own assertion in the same cycle, before the monitor reports,
so the target reads the simulator's log.
