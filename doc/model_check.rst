Lane protocol model check
=========================

The lane memory protocol of ``specification.rst`` (sections Slab buffer, Lane
memory protocol, Row credit, Framing and Stacks) is checked with two Murphi
models in ``model/``, explored by Rumur. ``lane_protocol.m`` follows the
messages between the top and two lanes. ``scheduler_pipeline.m`` follows lane
0 cycle by cycle, with the register stages between the plane writer and the
gather scheduler, the straddled gather and the stops on ``vox_ready``. Both are
reduced to the smallest sizes at which the writer and the gathers contend for
the same rows. In both, a message that arrives in a state that does not expect
it is an error.

Message model
-------------

The model contains the top's pixel distribution, slab sequencer and voxel
alignment, and in each lane the plane writer, the gather scheduler and the
lane's FIFO. Each rule is one message or one step of one agent, and the rules
interleave freely. Messages from the top reach all lanes in order and at once,
because every lane port has the same register delay. The top reads a lane's
credit, watermarks and voxels as they are, so staleness is left to the cycle
model.

* The camera sends beats, a ``cam_first`` at any beat of a plane or after its
  last row, and start commands at any time. Beats after the last row are
  dropped in the top and reach no lane, so a long plane is a late
  ``cam_first``.
* The top forwards a segment only on the lane's credit. An early
  ``cam_first`` sends ``pix_close`` to every lane, with ``pix_first`` to each
  lane that has had no beat of the plane, and the beat is held until the next
  plane may begin. Every plane gets one slab start in plane order, an empty
  one for the first plane of a stack. A stack takes 1 to 3 planes.
* The writer raises credit when rule 2 allows its next row and its write
  queue is empty, and keeps W tagged with the plane number modulo 4.
* The gather scheduler walks a row sequence chosen freely for each slab and
  shared by all lanes. A row out of range or below C gives a zero voxel.
  Every other voxel waits for rule 1, reads rows v and v+1 of both planes and
  sets C.
* The frame writer pops all FIFOs together and may stop at any time.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - no read before the write
     - a gather reads row x of plane q only when the row is complete or plane
       q has ended in that lane
   * - no read after an overwrite
     - no gather reads row x of plane q once the writer of plane q+2 has taken
       row x
   * - no read under a write
     - no gather reads a row whose segment is still arriving or in the write
       queue
   * - no overwrite of a needed row
     - the writer takes row r of plane p only when no later gather of slab
       p-1 can read row r of plane p-2
   * - order
     - every word leaves the top with the same voxel index in every lane, in
       order, and the top's ``vox_last`` rule marks exactly the last word of
       each slab
   * - numbering
     - lanes and top number every plane alike, slabs start in plane order and
       both tag differences stay within one of the slab or plane asked about
   * - no deadlock
     - liveness: from every state the block can reach a state in which the
       camera has stopped between stacks and no slab, segment or voxel is
       left
   * - reach
     - cover statements for each scenario of interest, among them
       ``pix_close`` with a partial and with a complete segment,
       ``pix_first`` with ``pix_close``, the next stack's first plane while
       the last slab runs, and a zero voxel below C

Cycle model
-----------

The cycle model has one rule, which is one edge of ``clk``. Its parameters are
the inputs of that cycle: the camera (idle, beat or ``cam_first``), whether the
FIFO has the threshold of free words, whether the frame writer takes the
slab's last word, and the walker's next position (row, straddle, last of the
slab). It contains lane 0 and the top's logic towards it. The other three
lanes' segments appear only as camera beats between lane 0's segments, so that
lane 0's next segment comes 8 beats after its last one. Every plane may begin
a stack.

.. list-table::
   :header-rows: 1

   * - path
     - registers in the model
   * - top pixel and configuration outputs to the lane logic
     - top output register and lane input register
   * - ``pix_ready`` to the top's check
     - lane output register, top input register, then a copy 4 cycles older
   * - W to the gather scheduler
     - one register stage (none in the ``scheduler_direct`` run)
   * - C to the plane writer
     - one register stage (none in the ``scheduler_direct`` run)
   * - ``vox_ready``
     - top output register set from the FIFO level before the edge, lane
       input register
   * - gather issue to the lane's output register
     - 6 edges, 7 for a straddled gather and 6 for a zero voxel
   * - lane output to the FIFO
     - top input register, then the FIFO write

A word enters the write queue in the edge after its beat reaches the lane's
input register and the bank port writes one word an edge. W counts a row at
the edge that writes its last word. C takes the row of a gather at the edge of
its first read, and 64 at the issue of the slab's last voxel. The second read
of a straddled gather follows in the next edge whatever ``vox_ready`` does,
and no voxel issues in that slot.

Every read and write is checked at the edge at which it happens, against the
writer's registers before that edge, with the same properties as the message
model. The cycle model also checks that a segment's first beat finds
``pix_ready`` high, that the write queue never exceeds one segment's beats plus
one word (17 words at 16 beats), that voxels reach the output register in
issue order, and how many words reach the FIFO after its last cycle with the
threshold of free words.

The file runs three times. ``scheduler_pipeline`` is the model as written.
``scheduler_direct`` connects both watermarks without a register.
``scheduler_stream`` follows every voxel through the pipeline for the order
and FIFO checks, at 2 rows, without early ``cam_first`` and with a
``pix_ready`` copy 1 cycle old. The other two runs follow only each slab's
last voxel, which is all that the slab sequencing and so the watermarks depend
on, and they check liveness.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - ``lane_protocol``
     - ``scheduler_pipeline``, ``scheduler_direct``
     - ``scheduler_stream``
   * - lanes
     - 4
     - 2
     - lane 0, with 3 lanes' beats
     - lane 0, with 3 lanes' beats
   * - rows per plane
     - 64
     - 4
     - 3
     - 2
   * - beats per segment
     - 16
     - 2
     - 2
     - 2
   * - words per beat
     - 2
     - a segment is written in one step
     - 2
     - 2
   * - voxels per slab
     - ROWS x STEPS x COLUMNS
     - 2
     - any number
     - any number
   * - planes per stack
     - 1 to 65,535
     - 1 to 3
     - any
     - any
   * - FIFO
     - 256 words, ``vox_ready`` low below 32 free
     - 2 words
     - level free, threshold 32
     - level free, threshold 32
   * - ``pix_ready`` copy age
     - up to 4 cycles
     - none
     - 4 cycles
     - 1 cycle
   * - wait after ``pix_close``
     - 8 cycles
     - none
     - 8 cycles
     - no early ``cam_first``

Two lanes are needed because lane 0 always has the first beat of a plane and
gives the credit that the top waits for, so the faults of ``pix_close`` show
only in a second lane. Two beats are the fewest that leave a partly received
segment. At 3 rows a gather at row 0 needs rows 0 and 1 while the writer still
has row 2 to write, and a gather at row 1 releases row 0 to the next plane's
writer while rows 1 and 2 are still read, so writer and gathers overlap on one
plane pair under both rules. The message model runs at 4 rows, where a gather
also releases two rows at once, because it costs 6 s. The cycle model runs at
3, where its liveness check takes 75 s against 234 s at 4 rows. Two voxels a
slab are enough for a gather followed by a zero voxel below C, and stacks of
1, 2 and 3 planes give a stack of empty slabs only, one real slab, and a
writer that waits for C of a real slab.

The cycle model keeps four segments to a row. With two, lane 0's next segment
comes 4 beats after its last, and the top takes a credit that its 4-cycle-old
copy still shows after the lane has lowered it. That failure comes from the
reduced row alone. At 64 beats a row the next segment is at least 48 beats
away.

What the models leave out
-------------------------

* Resets, the register port and the walker's parameters. The walk is any row
  sequence, and ``cfg_valid`` writes are not modelled.
* Columns. Reads and writes are checked by row, so a read and a write of one
  row in one edge count as a meeting whether or not the words are the same.
  The second word of a straddled gather is the same row.
* Pixel and voxel values. Data is checked as the plane that a row of the bank
  holds.
* The FIFOs' read-ahead stages and the east output register. The frame
  writer is free.
* In the message model, all timing, including the credit copy, the wait
  after ``pix_close`` and the write queue depth.
* In the cycle model, lanes 1 to 3 and so ``pix_first`` with ``pix_close``,
  which never goes to lane 0, and stack lengths.
* In ``scheduler_stream``, early ``cam_first`` and liveness.

Decisions
---------

The models had to settle the following points, which the specification leaves
open or which the findings below change. Each is checked as stated.

.. list-table::
   :header-rows: 1

   * - point
     - decision in the models
   * - when a plane begins in the top
     - when its first beat is forwarded to lane 0, which needs lane 0's
       credit, so the slab request follows that beat
   * - C(s) before the slab's first gather
     - 0, so the writer of plane s+1 waits for a gather above row 0 or for
       the slab's end
   * - when a slab counts as ended in the lane
     - at the issue of its last voxel. A straddled last gather still reads in
       the next edge, which is safe because a credit becomes a bank write 5
       edges after it is raised at the earliest
   * - when W counts a row
     - at the edge that writes the row's last word
   * - a zero voxel
     - takes one issue slot and the 6-edge pipeline like a gather, with no
       bypass
   * - the top's slab end
     - when the slab's last word leaves the FIFO, after any delay of the
       frame writer
   * - ``STACK_PLANES`` of a stack
     - taken when the stack's first ``cam_first`` is accepted (see M-7)
   * - a stack ended by a short plane with no start pending
     - the held beat is dropped
   * - rows of a closed plane that never arrived
     - read as they are, which the check accepts because the plane has ended
   * - the camera's stop for the liveness check
     - only between stacks, so the check includes finishing every stack

Results
-------

Rumur 2025.02.02 generated each verifier, and cc 12.4 compiled it with
``-O2 -mcx16``. Each ran on 4 threads with ``--deadlock-detection off``, since
the clocked model always has a next state and the liveness property stands in
for the deadlock check. The command is ``make model``.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``lane_protocol``
     - 473,932
     - 1,852,212
     - 6 s
     - no error, 10 covers hit
   * - ``scheduler_pipeline``
     - 480,752
     - 3,832,864
     - 74 s
     - no error, 8 covers hit
   * - ``scheduler_direct``
     - 444,708
     - 3,255,536
     - 67 s
     - no error, 8 covers hit
   * - ``scheduler_stream``
     - 4,620,080
     - 27,264,536
     - 76 s
     - no error, 8 covers hit

The liveness check takes most of the time of ``scheduler_pipeline`` and
``scheduler_direct``. The whole target took 3 minutes 53 seconds.

``make model-counterexamples`` runs the models once for each finding with one
rule changed, either to the reading of the specification that the finding
shows to fail or to one step below a specified margin, and passes only when
the counterexample is found again. These runs use one thread, so that the search
order and the trace are the same every time, and their covers are taken out,
so that a liveness failure is reported on its own. The states are those
explored up to the error.

.. list-table::
   :header-rows: 1

   * - run
     - change from the model
     - error
     - states
   * - ``close-ignored``
     - ``pix_close`` alone to every lane, ignored where no plane is open
     - lane and top number the plane differently
     - 396
   * - ``close-begins-next``
     - ``pix_close`` alone, which begins and ends the next plane where none
       is open
     - consumed-row tag outside its window
     - 90,336
   * - ``empty-plane-at-once``
     - ``pix_first`` with ``pix_close`` begins and ends the plane at once
     - ``pix_first`` with ``pix_close`` inside a plane
     - 167,092
   * - ``close-at-once``
     - a closed plane counts 64 rows while a complete segment is still queued
     - gather reads a row under write
     - 693
   * - ``close-keeps-credit``
     - ``pix_ready`` stays high through ``pix_close``
     - plane begins before the last plane's slab has started
     - 324
   * - ``first-beat-lane-0``
     - after ``pix_close`` the next plane begins on lane 0's credit alone
     - ``pix_close`` while a close is pending
     - 1,700
   * - ``no-empty-slab``
     - no slab start for the first plane of a stack
     - liveness violated
     - 774
   * - ``close-wait-7``
     - the top waits 7 cycles after ``pix_close``
     - segment without row credit
     - 19,657
   * - ``fifo-threshold-10``
     - ``scheduler_stream`` with a FIFO threshold of 10 words
     - voxel FIFO overflows
     - 1,137,998

Findings
--------

M-1 to M-6 are faults that a counterexample showed, M-7 and M-8 points that
the models had to decide. Each names the test that should cover it, in the
terms of the testbench runs of ``verification.rst``. Every test named below is
now in the testbench and passes on the 1.2 RTL. Run ``dropped_first`` of M-5
fails on the 1.0 and 1.1 RTL.

.. list-table::
   :header-rows: 1

   * - finding
     - resolution
   * - M-1
     - specification and lane: ``pix_first`` with ``pix_close`` begins and
       ends a plane that the lane has not seen (commit ``5a3c2f7``)
   * - M-2
     - lane: that plane waits until the write queue holds no word of the
       previous plane (commit ``6985500``)
   * - M-3
     - already so in the lane: a closed plane counts as ended once its
       complete rows are written
   * - M-4
     - already so in the lane; the specification now says that
       ``pix_close`` withdraws the credit (commit ``609f5af``)
   * - M-5
     - top, in release 1.2 (commit ``ca429c4``): a held ``cam_first`` after
       a close waits for every lane's credit, whether or not a stack takes
       it. Commit ``b75b4ac`` had made only a ``cam_first`` that begins a
       plane wait, where lane 0's credit alone had let lane 3 receive a
       second close. The 1.0 and 1.1 RTL keep the fault. There a held
       ``cam_first`` that no stack takes is let go without any credit, the
       plane of the next stack begins on lane 0's credit, and lane 3 can
       receive a second close (`Dropped cam_first`_). The bound is proved
       for all four lanes on the 1.2 RTL and fails for lane 3 on the 1.0 and
       1.1 RTL. The Murphi model's rule ``CLOSE_WAITS_ALL_LANES`` asks for
       every lane's credit before any plane that follows a close. Every RTL
       run asserts the bound (``one_close_pending``). Testbench runs
       ``two_closes`` and ``dropped_first`` pass on the 1.2 RTL, and
       ``dropped_first`` fails on the 1.0 and 1.1 RTL. Closed by the release
       run of release 1.2, whose own checks proved the bound with
       ``make model-formal`` at commits ``be4540d`` and ``d3983e1``
       (``runs/release_1.2.rst``).
   * - M-6
     - specification: where the 8 cycles are counted from, and that they
       apply to the ``cam_first`` of a new stack after a short last plane
       (commit ``609f5af``)
   * - M-7
     - specification: ``STACK_PLANES`` is taken when the stack begins
   * - M-8
     - specification: C is 0 before a slab's first gather (commit
       ``609f5af``)

M-1 Which plane ``pix_close`` ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``pix_close`` alone, a lane whose plane has ended cannot tell whether the
close is for that plane or for one that has begun in the top but not yet in
the lane. Both readings fail.

* ``close-ignored``: plane 0 of a 2-plane stack is closed after lane 0's
  first beat, and lane 1, which has had no beat of it, ignores the close. The
  held beat begins plane 1, and lane 1's first segment carries ``pix_first``,
  which lane 1 counts as plane 0 where the top counts plane 1.
* ``close-begins-next``: a one-plane stack is closed in its last row after
  lane 0's segment and before lane 1's. Once that segment is written lane 0
  has all rows, takes the close for the next plane and runs one plane ahead
  of the top.

The current text of Framing, in which a lane that has had no beat of the
plane gets ``pix_first`` with ``pix_close``, resolves this, and the model
checks that rule. Tests: framing test "early ``cam_first`` before lanes 1 to 3
have a beat of the plane", and framing test "early ``cam_first`` inside lane
1's segment of row 63, after lane 0's".

M-2 ``pix_first`` with ``pix_close`` while the last row is still written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane 3's last segment of a plane ends at beat 63 of row 63, and the next
plane's first beat may follow at once. An early ``cam_first`` in the next 15
beats reaches lane 3 as ``pix_first`` with ``pix_close`` while up to 16 words
of row 63 are still in its write queue. If the lane begins and ends the new
plane at once, W moves to the new plane with the old plane's last row
incomplete, and the rest of that row is written under the new plane's number.

Trace (``empty-plane-at-once``): a stack of 2 planes, plane 0 complete, lane
1's row 3 segment still queued. Plane 1 begins on lane 0's credit and is
closed after lane 0's first beat. Lane 1 gets ``pix_first`` with
``pix_close`` with its plane still open.

Proposed fix, in Framing: "A lane that has not yet had a beat of the plane
gets ``pix_first`` with ``pix_close`` and, once its write queue has drained,
counts the plane as begun and ended." Test: framing test "early ``cam_first``
on beats 1 to 15 of row 0, the plane following the last one without a gap",
with rows 62 and 63 of the previous plane used by the slab.

M-3 A plane closed with a complete segment in the write queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane that has received all 16 beats of a segment still writes its words for
up to 16 cycles. If ``pix_close`` in that time makes the plane count 64 rows
at once, rule 1 lets a gather read the row that is being written.

Trace (``close-at-once``): in a stack of 2 planes, plane 0 is closed after
lane 0's first beat. Plane 1 begins, lane 0 receives its whole row 0 segment,
and ``cam_first`` follows. Lane 0 counts plane 1 as ended with the segment
still queued. Slab 1 starts, and lane 0's gather at row 0 reads row 0 of
plane 1 under the write.

Proposed fix, in Framing: "A lane drops a partly received segment, writes a
completely received one, and counts the closed plane as 64 rows once that
segment's last word is written." Test: framing test "early ``cam_first`` on
the beat after a lane's sixteenth", with a slab that reads that row and a
check that no bank word is read and written in one cycle.

M-4 Credit across ``pix_close``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Row credit says that the lane keeps ``pix_ready`` high until the segment's
first beat and that an early credit is never withdrawn. A credit raised for
row r+1 of the closed plane would then stand for row 0 of the next plane,
whose rule 2 asks about a different slab.

Trace (``close-keeps-credit``): in a stack of 2 planes lane 0 writes row 0 of
plane 0 and raises credit for row 1. ``cam_first`` closes plane 0, and the top
forwards plane 1 on that credit while slab 0 has not started, so the top has
two slab requests and lane 0 takes row 0 of plane 1 against rule 2.

Proposed fix, in Row credit: "``pix_close`` withdraws ``pix_ready`` in every
lane. The lane raises it again when rule 2 allows row 0 of the next plane."
The sentence on the copy then reads "an early credit is withdrawn only by
``pix_close``, which the top covers by its wait (see Framing)". Test: credit
test "early ``cam_first`` while a lane holds credit for its next row and the
slab that frees row 0 has not started".

M-5 A second ``pix_close`` while the first waits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With M-3, a lane can hold a close until its queue drains. The top forwards the
next plane on lane 0's credit alone, so a second early ``cam_first`` can reach
a lane that still holds the first close. A lane would then need a queue of
closes whose depth depends on timing.

Trace (``first-beat-lane-0``): a stack of 2 planes begins, lanes 0 and 1
receive their row 0 segments, and ``cam_first`` closes plane 0 with both
segments queued.
Lane 0 drains and gives credit for row 0 of the next plane, which begins, and
the next beat is again ``cam_first``. Lane 1 receives the second close with the
first still waiting.

Proposed fix, in Framing: "The top then waits 8 cycles and forwards the next
plane's first beat only once every lane gives credit for row 0 of the new
plane." Every write queue is then empty, and each lane holds at most one close.
Test: framing test "two early ``cam_first`` in a row, the first on the beat
after lane 3's sixteenth".

M-6 The wait after ``pix_close`` is exact
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pix_close`` enters the top's output register at edge t and lowers lane 0's
``pix_ready`` at edge t+2. The top's input register holds the low level from
edge t+3, and a copy 4 cycles older from edge t+7. A first beat forwarded at
edge t+8 therefore sees the withdrawn credit, and one at edge t+7 may not.

Trace (``close-wait-7``): lane 0 writes row 0 of plane 0, and its queue
empties with rule 2 allowing row 1 at the edge at which ``pix_close`` reaches
its input register, so ``pix_ready`` is high for one cycle. With a wait of 7 the top sees that pulse
in its old copy and forwards the next plane, whose first segment finds no
credit.

Proposed fix, in Framing: "The wait is counted from the cycle in which
``pix_close`` leaves the top, and the copy of ``pix_ready`` is at most 4
cycles older than the top's input register." The wait applies to the first
beat of the next plane whatever brings it, also a later ``cam_first`` after a
short last plane has ended the stack and its held beat was dropped. Tests:
credit test "lane 0's credit rises in the cycle of ``pix_close``", and framing
test "short last plane, start command and ``cam_first`` within 8 cycles".

M-7 When ``STACK_PLANES`` is taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stacks says that ``STACK_PLANES`` and the geometry are copied when the
stack's first slab starts, after the previous stack's last slab has left. A
stack that follows without a gap begins while that slab still runs, and the
top must know its plane count at the next ``cam_first``. A register write in
that window is also made during the stack and yet takes effect in it. The
models take ``STACK_PLANES`` at the stack's first ``cam_first``.

Proposed fix, in Stacks: "``STACK_PLANES`` and the geometry registers are
copied into the active set when the stack's first ``cam_first`` is taken. The
lanes' parameters are written from the active set before the stack's first
slab starts." Test: stacks test "``STACK_PLANES`` of 1 written between a
stack's first ``cam_first`` and its first slab start, with the previous
stack's last slab still running". Releases 1.0 to 1.2 took ``STACK_PLANES``
at the ``cam_first`` but read the geometry when the first slab started, which
``interface.rst`` lists as an erratum. Release 1.3 copies both at the
``cam_first``, and testbench run ``geometry_begin`` writes the geometry in
that window.

M-8 C before the first gather
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane memory protocol defines C(s) as the row of the latest gather issued, and
so leaves it undefined until the slab's first gather. The models use 0, under
which the next plane's writer waits for a gather above row 0. Proposed
addition: "C(s) is 0 from the slab's start until its first gather." Test:
stalls test "slab whose first voxels are zero voxels, with the camera ahead".

Rules confirmed
~~~~~~~~~~~~~~~

* The empty slab of a stack's first plane is needed. Without it
  (``no-empty-slab``) plane 0 of a 2-plane stack is closed in row 1, and the
  held beat of plane 1 waits for credit for row 0, which rule 2 gives only
  after slab 0 has started. Slab 0 never starts and the camera is held for
  good. With the empty slab, every state drains.
* Tags modulo 4 suffice. Both tag differences stay within one plane or slab
  either side in every run, which needs three values and so more than one bit.
* One register stage on each watermark crossing is safe, and so is none.
* The write queue peaks at one segment's beats plus one word, 17 words at 16
  beats.
* At most 11 words reach a FIFO after the last cycle in which it had the
  threshold of free words. Eight are already in the pipeline and the port
  registers, and three issue before the lane's ``vox_ready`` register falls.
  A threshold of 10 overflows (``fifo-threshold-10``), and 32 leaves 21 words
  spare.
* Voxels reach the lane's output register in issue order, with a straddled
  gather at edge 7 and no bypass for zero voxels.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - scenario and check
     - finding
   * - framing test: early ``cam_first`` before lanes 1 to 3 have a beat
     - ``cam_first`` on beats 1 to 47 of row 0, then a full plane. The next
       slabs' voxels are exact.
     - M-1
   * - framing test: early ``cam_first`` inside lane 1's segment of row 63
     - lane 0 has all 64 rows when the close arrives. The next slabs' voxels
       are exact.
     - M-1
   * - framing test: early ``cam_first`` on beats 1 to 15 of row 0
     - the plane follows the last one without a gap, so lane 3 still writes
       row 63. Voxels that use rows 62 and 63 are exact.
     - M-2
   * - framing test: early ``cam_first`` after a lane's sixteenth beat
     - a running slab reads that row. No bank word is read and written in
       one cycle, and the row's voxels are exact.
     - M-3
   * - credit test: early ``cam_first`` with a credit for the next row
     - ``vox_ready`` held low keeps slab (q-1, q) running, so rule 2 does not
       allow row 0 of the next plane. Row 0 is not written before it does.
     - M-4
   * - framing test: two early ``cam_first`` in a row
     - the first on the beat after lane 3's sixteenth, the second on the beat
       after the held beat. The lanes count the same planes.
     - M-5
   * - credit test: lane 0's credit rises in the cycle of ``pix_close``
     - the held beat waits for the credit for row 0 of the new plane.
     - M-6
   * - framing test: short last plane, then a new stack within 8 cycles
     - the new plane's first segment finds credit.
     - M-6
   * - stacks test: ``STACK_PLANES`` written in the stack's first plane
     - the stack takes the value in force at its first ``cam_first``.
     - M-7
   * - stalls test: a slab that starts with zero voxels
     - the next plane's row 0 waits for a gather above row 0 or the slab's
       end.
     - M-8
   * - stacks test: next stack while the last slab runs
     - covered by the existing ``stacks`` run.
     - empty slab
   * - stalls test: ``vox_ready`` low with a full lane pipeline
     - gathers every cycle until the FIFOs reach the threshold. At most 11
       words arrive after it and no FIFO overflows.
     - FIFO margin

Formal check of the one-close bound
-----------------------------------

Property
~~~~~~~~

A close that reaches a lane with ``pix_first``, for a plane that the lane has
not seen, sets ``empty_pending`` in the plane writer while the write queue
still holds words or ``closing`` is set. The flag clears once the queue has
drained, when the lane counts the plane as begun and ended. A second such
close while the flag is set is merged with the first, and the lane then
counts one plane fewer than the top. The property is checked in every state
after reset:

.. code-block:: systemverilog

   !(u_plane_writer.pix_close && u_plane_writer.empty_pending)

``pix_close`` here is the writer's input, the lane's input register
``pix_close_q``. A close with ``pix_first`` that arrives while a first close
still drains (``closing``) is allowed. It takes the one waiting place.

Model
~~~~~

``model/formal/one_close.sby`` reads the RTL from ``rtl/`` with the pixel
distribution of release 1.3, ``release/1.3/rtl/common/dsr_pixel_distribution.sv``,
which is release 1.2's rule with one more output (the cycle in which a stack
begins), left open by the model. The 1.2 results below were repeated on the
1.3 file at commit ``71ca0e5`` with the same verdicts. It runs SBY with
``multiclock on``, because the lane's flops sit behind clock gates. The clock
has one edge every two solver steps. ``rst_n`` is low in the first step and
free after it.

.. list-table::
   :header-rows: 1

   * - part
     - in the model
   * - ``dsr_pixel_distribution``
     - RTL, as the top connects it to lane ``LANE``
   * - lane input registers, ``dsr_plane_writer``
     - RTL
   * - ``clock_gate``
     - RTL of ``rtl/ihp/``, with a behavioural model of the kit cell that
       latches the enable while the clock is low (``cells.v``)
   * - ``dsr_gather_scheduler``
     - cut, so ``slab_tag`` and ``consumed_rows`` are free in every step
   * - walker, tap aligner, interpolator, ``slab_bank``
     - cut or black boxes, with free outputs
   * - ``pix_ready`` of the other three lanes
     - free in every step
   * - camera port, ``start_pending``, ``STACK_PLANES``
     - free in every step
   * - ``scan_en``
     - 0
   * - assertions of the RTL
     - left out, because the SystemVerilog front end reads no concurrent
       assertions

Every cut part is replaced by inputs that may take any value in any step, so
the model has every behaviour of the design and more. A property that holds
in the model therefore holds in the design. A counterexample of the model
may need values that the real units never produce, so a failure is confirmed
in the testbench before it is taken as a fault of the design. Lane 0's credit is free when another lane is checked,
so the proofs for lanes 1 and 2 do not rest on rule 2 delaying it. The check
covers the functional mode only.

More tasks support the property. ``monitor`` proves that the close monitor
(``lane_close_monitor.sv``, see ``verification.rst``), which reads only the
lane's ports, holds the same state as the plane writer for any input
sequence. On the 1.2 RTL ``idle1`` and ``idle2`` prove that lanes 1 and 2
never hold a waiting close (``wait_unused``, ``empty_pending`` low), so the
bound holds there without the waiting place. Lane 3 still uses it, because a
close with ``pix_first`` can reach it with row 63 of the previous plane
queued (M-2), and testbench run ``two_closes`` does so. That state follows a
complete plane, which no bounded cover reaches, so no formal cover shows the
waiting place in use on the 1.2 RTL. On the 1.1 RTL ``reach`` shows that
lane 1 uses it: lane 1 receives a close with ``pix_first`` while its first
close still drains. Both covers are reached there through a held
``cam_first`` that no stack takes and that is let go without lane 1's
credit. ``idle1`` proves them unreachable on the 1.2 RTL, so ``reach`` runs
with the 1.1 RTL only.

Results
~~~~~~~

SBY 0.68 with Yosys 0.69 and its built-in SystemVerilog front end, 4 tasks at
a time (``FORMAL_JOBS=4``). abc pdr finds an inductive invariant, so no depth
applies to it. The times are the whole task, including the model build of
about 25 s, and for abc pdr the time of pdr itself in parentheses.
``FORMAL_RTL=1.1`` runs the same tasks on the 1.0 and 1.1 file of the pixel
distribution.

.. list-table::
   :header-rows: 1

   * - task
     - engine
     - 1.2 RTL
     - 1.1 RTL
   * - ``lane0``
     - abc pdr
     - proved, 26 s (0.2 s)
     - proved, 25 s (0.2 s)
   * - ``lane1``
     - abc pdr
     - proved, 27 s (1.3 s)
     - proved, 57 s (32 s)
   * - ``lane2``
     - abc pdr
     - proved, 27 s (1.2 s)
     - proved, 58 s (33 s)
   * - ``lane3`` by ``model-formal-lane3``
     - smtbmc yices, k-induction of length 8 with six lemmas and the release
       bound
     - proved, 25 s
     - no proof, the induction step fails on ``waiting_until_release``
       (`Induction of lane 3`_), 30 s
   * - ``idle1``
     - abc pdr
     - proved, 46 s (19 s)
     - not run
   * - ``idle2``
     - abc pdr
     - proved, 69 s (22 s)
     - not run
   * - ``monitor``
     - smtbmc z3, k-induction of length 4
     - proved, 49 s
     - proved, 25 s
   * - ``reach``
     - smtbmc yices, cover to 120 steps
     - not run
     - both covers reached, in steps 89 and 91, 90 s

``make model-formal`` passes on the 1.3 RTL in 141 s. With
``FORMAL_RTL=1.1`` it fails on lane 3 alone after 119 s. abc pdr also proves
lane 3 of the 1.2 RTL (task ``lane3`` of ``one_close.sby``) in 1.2 s of pdr,
but ``make model-formal`` keeps the induction, which also proves the release
bound.

On the 1.2 RTL the bound no longer depends on the wait after ``pix_close``.
abc pdr proves lanes 1 to 3 with ``CLOSE_WAIT`` cut to any value from 1 to
5, and lanes 0 to 2 with a held ``cam_first`` let go at the end of the full
wait without any credit. ``make model-formal-bad`` therefore makes both
changes (``close_wait_5.sed`` and ``release_without_credit.sed``), and
``lane1`` fails with a counterexample of 119 steps in 91 s. On the 1.1 RTL
``close_wait_5.sed`` alone had failed ``lane1`` with a counterexample of 119
steps (commit ``0548464``), through a ``cam_first`` that no stack takes. The
wait itself is checked by the release bound (`Release bound`_). On the 1.1
RTL ``idle1`` fails with a counterexample of 93 steps in 75 s
(``make model-formal-idle-1.1-bad``). The step counts and times are those of
the runs at commit ``71ca0e5`` on a loaded machine; earlier runs of the same
files gave 109 and 103 steps, since the solver's path is not fixed.

Lane 3
~~~~~~

With the earlier rule, in which the held ``cam_first`` waited for lane 0's
credit alone, the property did not hold in lane 3. Lane 3's last segment of a
plane ends at the plane's last beat, so a close with ``pix_first`` can reach
it with up to 16 words of row 63 queued. When the slab of the cut plane
starts at once and gathers above row 0, lane 0's credit is back by the end of
the wait, the held beat begins the next plane, and a second close with
``pix_first`` follows 11 cycles after the first. Lane 3 still held the first
close and merged the two. The lines below come from a testbench run of that
stream (a complete plane with no gap after row 63, two planes cut at beat 1,
and a slab of one voxel at row 2) that printed the close monitor's state of
lane 3:

.. code-block:: text

   TRACE cycle 9037 lane3 receives its last beat of the plane
   TRACE cycle 9039 lane3 close 1 first 1 words 16 closing 0 waiting 0
   TRACE cycle 9050 lane3 close 1 first 1 words 5 closing 0 waiting 1
   TRACE cycle 9055 lane3 empty plane taken
   cycle 9374: slab 3 word 0 lane 3 at cycle 9374: vox_data 0x6133, expected 0x6296

The last line is the first voxel error. The earlier cycle count assumed that
the first close drains a segment of its own plane, which holds for lanes 1
and 2 only. The stream is now testbench run ``two_closes``, which fails on
the earlier RTL with ``one_close_pending`` in lane 3's plane writer and passes
with the fix. The shortest counterexample of the formal model contained a
whole plane, at least 4,096 beats, which no engine reached. With the fix of
commit ``b75b4ac``, abc pdr found no invariant for lane 3 within 600 s, and a
run of the same task with a limit of 3,000 s also ended with
``DONE (TIMEOUT, rc=8)``. There is no such invariant, because that fix leaves
a second way to a merged close in lane 3, which the induction below found
(`Dropped cam_first`_). Release 1.2 closes it.

Induction of lane 3
~~~~~~~~~~~~~~~~~~~

``model/formal/one_close_induction.sby`` runs k-induction with smtbmc and
Yices on the model of lane 3 described under Model, which is lane 3 where the
top connects it, with its own timing of ``pix_close``.
``close_induction_scope.sv`` wraps ``one_close_scope`` with ``LANE`` set to 3
and brings out the top's hold state and credit, the top's ``pix_close``
register of the lane and the writer's credit. ``one_close_induction.sv``
asserts six lemmas beside the bound:

.. list-table::
   :header-rows: 1

   * - lemma
     - in every state after reset
   * - ``hold_stops_port``
     - while a ``cam_first`` is held, ``cam_ready`` is low and the input
       register holds no new beat
   * - ``close_holds``
     - ``close_held`` is set only while a ``cam_first`` is held
   * - ``close_leaves_top``
     - the top's ``pix_close`` register of the lane is set only in
       ``HOLD_WAIT`` with ``wait_count`` at 7
   * - ``close_reaches_writer``
     - the writer's ``pix_close`` is set only in ``HOLD_WAIT`` with
       ``wait_count`` at 6
   * - ``waiting_without_credit``
     - the writer gives no credit while ``empty_pending`` is set
   * - ``waiting_until_release``
     - ``empty_pending`` is set only while ``close_held`` is set

The bound follows from these. A second close needs a new plane, and a plane
that follows a close begins only after the held ``cam_first`` has been let go,
which clears ``close_held``. If that release waits for lane 3's credit, lane 3
has no close waiting by then.

The base case checks every assertion, including those of the release bound,
in the first 8 steps after reset.
The induction step assumes them in 8 consecutive steps from any state and
checks them in the next. Each lemma is therefore proved before it is relied
on, and nothing constrains the model beyond the reset in the first step, so a
proof holds for the design as argued under Model. The lemmas name the top's
registers and the writer's, so the proof rests on the top's release rule and
on lane 3's position, and not on the plane writer being the same module in
every lane.

.. list-table::
   :header-rows: 1

   * - input
     - make target
     - result
     - time
   * - 1.2 RTL
     - ``model-formal-lane3``
     - proved, base case and induction step
     - 25 s
   * - 1.0 and 1.1 RTL
     - ``model-formal-lane3-1.1-bad``, which runs ``model-formal-lane3``
       with ``FORMAL_RTL=1.1``
     - base case passes, the induction step fails on
       ``waiting_until_release``
     - 30 s
   * - release rule from before commit ``b75b4ac`` in the 1.2 RTL
     - ``model-formal-lane3-bad``
     - base case passes, the induction step fails on
       ``waiting_until_release``
     - 26 s

The times include the model build of about 23 s. In the failing step of the
1.1 RTL, the top lets go a held ``cam_first`` that no stack takes
(``first_forward`` low). ``release_held`` asks for no credit in that case, so
``close_held`` clears while lane 3 still holds a close. Once a start has
arrived, the next ``cam_first`` begins its plane through the port
(``first_now``), which asks for lane 0's credit only. The bad input
``tests/cases/one_close/release_lane0_credit.sed`` puts the release rule from
before commit ``b75b4ac`` into a copy of the 1.2 distribution. That copy
differs from the earlier file only by ``close_held``, which nothing reads but
itself and an assertion. Its failing step lets go a ``cam_first`` that begins
a plane, on lane 0's credit, which is the fault that commit ``b75b4ac``
fixed. A trace from reset to either failure holds a complete plane, so the
base case cannot reach them, and the testbench decides. A bad input that
fails the induction step only is accepted, and a time-out or an error is
not.

Release bound
~~~~~~~~~~~~~

The same induction bounds the hold of the top. Two registers in
``one_close_induction.sv`` follow it: ``release_due`` is set after a cycle in
``HOLD_CREDIT`` with all four bits of the top's ``credit`` at 1, and
``wait_cycles`` counts the cycles spent in ``HOLD_WAIT``.

.. list-table::
   :header-rows: 1

   * - assertion
     - in every state after reset
   * - ``release_on_credit``
     - after a cycle in ``HOLD_CREDIT`` with every credit bit at 1, the hold
       state is ``HOLD_NONE``
   * - ``wait_counted``
     - in ``HOLD_WAIT``, ``wait_cycles`` and ``wait_count`` add up to 7
   * - ``wait_exact``
     - once ``HOLD_WAIT`` has ended, ``wait_cycles`` is 8 and the hold state
       is ``HOLD_CREDIT``

A held ``cam_first`` in ``HOLD_CREDIT`` is therefore let go in the cycle in
which the top's copy of every lane's credit is set, whether or not a close
came before it, and ``HOLD_WAIT`` lasts exactly ``CLOSE_WAIT`` (8) cycles.
Nothing is proved about when the lanes return their credit, so the hold has
no bound from the close itself.

Each bad input below changes a copy of the 1.2 distribution, and its make
target runs a bounded check of 48 steps from reset on a copy of
``one_close_induction.sby``. That depth reaches the failures, where the base
case of 8 steps does not.

.. list-table::
   :header-rows: 1

   * - input
     - make target
     - result
     - time
   * - after a close, a held ``cam_first`` leaves only when a stack takes it
       (``hold_dropped_first.sed``)
     - ``model-formal-lane3-release-bad``
     - counterexample on ``release_on_credit`` in step 29
     - 27 s
   * - ``HOLD_WAIT`` ends with ``wait_count`` at 1 (``wait_ends_early.sed``)
     - ``model-formal-lane3-wait-bad``
     - counterexample on ``wait_exact`` in step 25
     - 26 s
   * - ``CLOSE_WAIT`` of 5 (``close_wait_5.sed``)
     - ``model-formal-lane3-wait-bad``
     - counterexample on ``close_leaves_top`` and ``wait_counted`` in step 11
     - 25 s

Dropped ``cam_first``
~~~~~~~~~~~~~~~~~~~~~

Testbench run ``dropped_first`` follows the failing step in the design.
``make model-formal-lane3-bench`` adds it to a copy of the testbench with
``tests/cases/one_close/dropped_first.sed`` and runs it with the close monitor
bound. A stack of 2 planes begins with a complete plane that has no gap after
row 63. Its second plane is cut at beat 1 by a ``cam_first`` that no stack
takes, and the start of the next stack is written ``+offset`` cycles after the
camera reaches row 63. The next two ``cam_first`` begin a plane and cut it at
beat 1. At offsets 52 to 62 the start reaches the top while the cutting
``cam_first`` is held.

In the run at offset 56 on the 1.1 RTL, lane 3 receives the first close in
cycle 4779 with the 16 words of its row 63 segment queued. The top lets the
held ``cam_first`` go in cycle 4786 with lane 3's credit low, the next plane
begins in cycle 4788, and its close reaches lane 3 in cycle 4791 with 4 words
still queued. Every run at offsets 52 to 62 stops in Verilator on:

.. code-block:: text

   [46075000] %Error: dsr_plane_writer.sv:290: Assertion failed in isabela_dsr_tb.dut.u_lane3.u_plane_writer.one_close_pending: 'assert' failed.

The simulator reports the same assertion and the close monitor's in lane 3 in
the same cycle. At lower offsets the start arrives before the cutting
``cam_first``, which then begins a plane and waits for every lane. The
testbench's reference takes a register write at the acknowledge, 12 cycles
after the top, so at offsets 44 to 50 it drops a ``cam_first`` that the top
begins, and those runs fail in the comparison whatever the release rule is.
From offset 64 the start also comes after the next ``cam_first``, which is
dropped as well.

Release 1.2 changes the top so that a held ``cam_first`` after a close waits
for every lane's credit whether or not a stack takes it
(``eco/1.2/rtl/dsr_pixel_distribution.patch``):

.. code-block:: systemverilog

   assign release_held = hold_state == HOLD_CREDIT && (close_held ? &credit : !first_forward || credit[0]);

A lane's credit does not depend on whether the held ``cam_first`` begins a
plane, so this wait ends whenever the wait for a ``cam_first`` that begins a
plane ends. In the Murphi model a close holds until the next plane begins,
and every way of beginning that plane asks for every lane's credit, which has
the same effect.

.. list-table::
   :header-rows: 1

   * - RTL
     - make target
     - result
     - time
   * - 1.3 (``release/1.3/design.json``)
     - ``model-formal-lane3-bench``
     - every run passes in Verilator and in the simulator
     - 165 s
   * - 1.1 (``eco/design.json``)
     - ``model-formal-lane3-bench-1.1-bad``, which runs
       ``model-formal-lane3-bench`` with ``FORMAL_RTL=1.1``
     - every run stops on lane 3's ``one_close_pending`` in Verilator and
       in the simulator
     - 205 s

The times include the Verilator build of the testbench.

Running
-------

``make model`` (``mk/model.mk``) writes the verifiers, their C code and logs
under ``build/model/`` and fails when a run finds an error, misses a cover or
passes its 5-minute limit. It installs the Debian package ``rumur`` where the
command is missing. ``make model-counterexamples`` reruns the counterexamples
above. The constants at the head of each model select the rule variants and
sizes, and the make file derives the other runs from them.

``make model-formal`` (``mk/formal.mk``) runs the formal check on the 1.3
RTL under ``build/model/formal/1.3/``, prints each task's result lines and
fails unless every task ends in PASS. A time-out or an unknown result is a
failure. ``FORMAL_LANES`` selects the lanes. Lane 3 runs as ``make
model-formal-lane3`` under ``build/model/formal_lane3/1.3/``, which passes
only on a proof by k-induction. ``FORMAL_RTL=1.1`` runs both, and ``make
model-formal-lane3-bench``, on the 1.0 and 1.1 file of the pixel distribution
under folders named ``1.1``. The sby files name the 1.3 file, and every run
reads a copy of them with the file that it checks. ``make model`` runs
``make model-formal`` and ``make model-formal-bench`` (``verification.rst``)
before the Murphi models.

Each bad input has its own make target, which passes only when the check
ends without a proof. For abc pdr and a bounded check that is a
counterexample. For the induction it is a counterexample in the base case or
a failed induction step on the assertion named, never a time-out or an
error.

.. list-table::
   :header-rows: 1

   * - make target
     - input
     - must end in
   * - ``model-formal-bad``
     - 1.2 RTL with ``close_wait_5.sed`` and ``release_without_credit.sed``
     - a counterexample of ``lane1``
   * - ``model-formal-idle-1.1-bad``
     - 1.1 RTL
     - a counterexample of ``idle1``
   * - ``model-formal-lane3-1.1-bad``
     - 1.1 RTL
     - no proof of lane 3 on the bound or a lemma
   * - ``model-formal-lane3-bad``
     - 1.2 RTL with ``release_lane0_credit.sed``
     - no proof of lane 3 on the bound or a lemma
   * - ``model-formal-lane3-release-bad``
     - 1.2 RTL with ``hold_dropped_first.sed``
     - a counterexample on ``release_on_credit``
   * - ``model-formal-lane3-wait-bad``
     - 1.2 RTL with ``wait_ends_early.sed``, then with ``close_wait_5.sed``
     - a counterexample on ``wait_exact``, then on ``wait_counted`` or
       ``wait_exact``
   * - ``model-formal-lane3-bench-1.1-bad``
     - 1.1 RTL in the testbench run ``dropped_first``
     - lane 3's ``one_close_pending`` in every run of both simulators

The sed files are in ``tests/cases/one_close/``.
