Isabela-DSR interface
=====================

This page gives what is seen at the ports and registers of both levels. Times
are in cycles of the clock named. Terms such as slab, stack, credit and
watermark are defined in ``specification.rst``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - edge
     - function
   * - ``clk``
     - in
     -
     - west
     - core clock, 104 MHz; scan clock in ``shift``
   * - ``rst_n``
     - in
     - async
     - west
     - core reset, active low
   * - ``cam_valid``
     - in
     - ``clk``
     - west
     - camera beat valid
   * - ``cam_ready``
     - out
     - ``clk``
     - west
     - beat accepted when high with ``cam_valid``
   * - ``cam_data[63:0]``
     - in
     - ``clk``
     - west
     - four pixels, pixel j in bits 16j+15 to 16j
   * - ``cam_first``
     - in
     - ``clk``
     - west
     - first beat of a plane
   * - ``vox_valid``
     - out
     - ``clk``
     - east
     - voxel word valid
   * - ``vox_ready``
     - in
     - ``clk``
     - east
     - frame writer takes the word
   * - ``vox_data[63:0]``
     - out
     - ``clk``
     - east
     - lane l's voxel in bits 16l+15 to 16l
   * - ``vox_last``
     - out
     - ``clk``
     - east
     - last word of a slab
   * - ``reg_clk``
     - in
     -
     - south
     - register port clock, 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - async
     - south
     - register port reset, active low
   * - ``reg_req``
     - in
     - ``reg_clk``
     - south
     - request, four-phase
   * - ``reg_write``
     - in
     - ``reg_clk``
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr[7:0]``
     - in
     - ``reg_clk``
     - south
     - word address
   * - ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - south
     - write data
   * - ``reg_ack``
     - out
     - ``reg_clk``
     - south
     - acknowledge, four-phase
   * - ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - south
     - read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - static
     - west
     - 1 in scan test: clock mux and reset bypass
   * - ``scan_en``
     - in
     - static per pattern
     - west
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in[9:0]``
     - in
     - ``clk``
     - west
     - chain inputs: 2l and 2l+1 in lane l, 8 and 9 in the top
   * - ``scan_out[9:0]``
     - out
     - ``clk``
     - west
     - chain outputs

Every output is driven by a flop, and every input goes to a flop, except the
clocks, the resets and the test inputs.

Lane ports
----------

All lane data ports are registered inside the lane next to the pin, and the
top registers the other end, so each signal below is seen by the far side one
cycle after its register changes.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``clk``, ``rst_n``
     - in
     - core clock and the top's synchronized core reset
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - scan
   * - ``pix_valid``, ``pix_data[63:0]``
     - in
     - one beat of the lane's segment; the lane takes every beat sent
   * - ``pix_first``
     - in
     - with ``pix_valid``: first beat of a plane in this lane
   * - ``pix_close``
     - in
     - one cycle, without a beat: end the current plane early; with
       ``pix_first``, a plane that the lane has not yet begun is begun and
       ended at once
   * - ``pix_ready``
     - out
     - row credit for the next segment
   * - ``cfg_valid``, ``cfg_addr[3:0]``, ``cfg_data[31:0]``
     - in
     - write one walker parameter; only while the lane is idle
   * - ``cfg_start``
     - in
     - start the next slab; ``cfg_data[0]`` = 1 makes it empty
   * - ``vox_valid``, ``vox_data[15:0]``, ``vox_last``
     - out
     - one voxel; last voxel of the slab; the top takes every voxel sent
   * - ``vox_ready``
     - in
     - the lane may issue gathers while it is high
   * - ``stat_busy``
     - out
     - a slab is running: high from its ``cfg_start`` until its last voxel
       has left the lane
   * - ``stat_error``
     - out
     - one cycle for each voxel emitted as 0 by the row rules

The lane's parameters use the same field layout as the top's geometry
registers, at ``cfg_addr`` equal to the register address less 0x10.

Register port
-------------

The port is a four-phase request/acknowledge handshake in ``reg_clk``. The
host sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, raises ``reg_req`` and
holds all four until it sees ``reg_ack`` high. It then lowers ``reg_req``.
``reg_ack`` falls after ``reg_req`` is seen low and the crossing into ``clk``
has completed, and the host may raise ``reg_req`` again once it sees
``reg_ack`` low. Read data are valid while ``reg_ack`` is high. With both
clocks running and neither domain in reset, ``reg_ack`` rises between 4 and 7
``reg_clk`` edges after the edge that first samples ``reg_req`` high, and
falls at most two ``reg_clk`` edges after the edge that first samples
``reg_req`` low. The access itself takes place in one ``clk`` cycle before
``reg_ack`` rises.

Registers
---------

Addresses are word addresses. Unlisted addresses read as 0 and ignore writes.
Writes to read-only fields are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4453_5201
     - block identifier
   * - 0x01
     - ``CONTROL``
     - W, R
     - 0
     - bit 0 ``START``: write 1 to request a stack, writing 0 has no effect;
       reads 1 while the request is pending
   * - 0x02
     - ``STATUS``
     - R, W1C
     - 0
     - bit 0 ``STACK_ACTIVE`` (RO), bit 1 ``START_PENDING`` (RO), bit 2
       ``LANES_BUSY`` (RO), bit 4 ``RANGE_ERROR`` (W1C), bit 5 ``FRAME_ERROR``
       (W1C)
   * - 0x03
     - ``STACK_PLANES``
     - RW
     - 64
     - bits 15:0, planes per stack
   * - 0x04
     - ``REVISION``
     - RO
     - 0x0000_0201 (IHP), 0 (sky130)
     - bits 3:0 ``KIT`` (0 sky130, 1 IHP SG13G2), bits 11:8 ``METAL`` (2 in
       release 1.3, 1 in release 1.2, 0 in release 1.1)
   * - 0x08
     - ``PLANE_COUNT``
     - R, write clears
     - 0
     - planes begun in stacks
   * - 0x09
     - ``SHORT_PLANE_COUNT``
     - R, write clears
     - 0
     - planes of a stack ended by an early ``cam_first``
   * - 0x0A
     - ``DROPPED_BEAT_COUNT``
     - R, write clears
     - 0
     - beats dropped after row 63 of a stack's plane, up to the next
       ``cam_first``
   * - 0x0B
     - ``VOXEL_WORD_COUNT``
     - R, write clears
     - 0
     - voxel words sent
   * - 0x10
     - ``GRID_SIZE``
     - RW
     - 0x0000_243F
     - bits 7:0 columns - 1, bits 15:8 rows - 1, bits 19:16 steps - 1
   * - 0x11
     - ``U_START``
     - RW
     - 0x0000_8000
     - bits 21:0, unsigned Q6.16
   * - 0x12
     - ``U_COL_INC``
     - RW
     - 0x0001_0000
     - bits 21:0, unsigned Q6.16
   * - 0x13
     - ``V_START``
     - RW
     - 0x0000_4CCD
     - bits 23:0, signed Q8.16
   * - 0x14
     - ``V_ROW_INC``
     - RW
     - 0x0001_999A
     - bits 23:0, signed Q8.16
   * - 0x15
     - ``V_STEP_INC``
     - RW
     - 0
     - bits 23:0, signed Q8.16
   * - 0x16
     - ``W_START``
     - RW
     - 0x0000_199A
     - bits 15:0, unsigned Q0.16
   * - 0x17
     - ``W_ROW_INC``
     - RW
     - 0x0000_599A
     - bits 15:0, unsigned Q0.16
   * - 0x18
     - ``W_STEP_INC``
     - RW
     - 0
     - bits 15:0, unsigned Q0.16
   * - 0x19
     - ``SHEAR``
     - RW
     - 0x0000_4000
     - bits 23:0, signed Q8.16

Unused bits of a register read as 0. The counters are 32 bits and wrap.
``REVISION`` is a constant of the layout and needs no reset. ``METAL`` is
raised by each later change of a release's masks. A layout of release 1.0
reads 0 at 0x04, the value of the sky130 part, so release 1.1 replaces 1.0 for
any IHP mask set. Release 1.2 (a change of the metal masks) reads 0x0000_0101,
and release 1.3 (a new layout of the top) reads 0x0000_0201 and replaces 1.2
for IHP.
``FRAME_ERROR`` is set by a short plane and by a dropped beat, the events that
``SHORT_PLANE_COUNT`` and ``DROPPED_BEAT_COUNT`` count. ``RANGE_ERROR`` is set
by any lane's ``stat_error``.
``STACK_ACTIVE`` is high from the first plane of a stack until the stack's last
word has been sent. A stack of one plane sends no word, and the time at which
``STACK_ACTIVE`` then falls is not specified. ``LANES_BUSY`` is the OR of the
lanes' ``stat_busy``.

A counter or status bit follows the event that it records by at most three
``clk`` cycles. Counted from the edge at which the camera beat or voxel word
transfers, the top releases a held beat, or a lane's ``stat_error`` or
``stat_busy`` changes, a read whose access cycle begins three or more cycles
later returns the new value. ``STACK_ACTIVE`` needs the three cycles after the
first beat of a stack, and every other field needs two or fewer.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - register write and a hardware increment of the same counter in one
       cycle
     - the counter becomes 1: the event is not lost
   * - write of 1 to a W1C status bit and a hardware set of it in one cycle
     - the bit stays set
   * - write of ``START`` while a start is pending
     - one start stays pending
   * - write of ``START`` in the cycle in which a pending start is taken
     - the taken start begins its stack and the new one stays pending
   * - write of ``START`` while a stack runs
     - the start is pending and the new stack begins at the first
       ``cam_first`` after the running stack's last plane
   * - geometry or ``STACK_PLANES`` write while a stack runs
     - the running stack is unchanged; the next stack uses the new value. A
       stack runs from the cycle in which the port takes its first
       ``cam_first`` (``specification.rst``, Stacks).
   * - geometry or ``STACK_PLANES`` write and the ``cam_first`` that begins a
       stack
     - The write takes effect in one ``clk`` cycle of its window, from e1 of
       the access to the ``reg_clk`` edge at which ``reg_ack`` rises. A
       ``cam_first`` taken after the window begins a stack that uses the new
       value. One taken before the window begins a stack that keeps the old
       value, and the next stack uses the new one. One taken inside the window
       may do either.
   * - read of a counter or status bit in the cycle of its update
     - returns the value before the update
   * - bank write and gather read of one word in one cycle
     - cannot occur (memory protocol in ``specification.rst``)
   * - camera beat and a lane without credit at a segment boundary
     - ``cam_ready`` is low for that beat until the credit arrives
   * - early ``cam_first`` and a lane's credit for the old plane
     - the beat is held in the top until every lane gives credit for row 0
       of the new plane
   * - write of ``START`` and a ``cam_first`` that the port takes while no
       stack is taking planes
     - The write takes effect in one ``clk`` cycle of its window, which runs
       from e1 of the access (Register access against resets) to the
       ``reg_clk`` edge at which ``reg_ack`` rises. A ``cam_first`` taken
       before the window begins no stack, and the start stays pending for
       the next ``cam_first``. A ``cam_first`` taken after the window begins
       the stack. One taken inside the window may do either.
   * - write of ``START`` and an early ``cam_first`` that the top holds
     - Whether the held beat begins a stack is decided in the cycle in which
       the port takes it, as in the row above. If it does, it is forwarded
       with ``pix_first`` once every lane gives credit for row 0 of the new
       plane. If not, it is dropped once every lane gives that credit, and
       the start stays pending for the next ``cam_first``. A write made while
       the beat is held is of the second kind. Release 1.1 drops a beat that
       begins no stack at the end of the close wait, without the credit.

Register access against resets
------------------------------

The front end samples ``reg_req`` at every ``reg_clk`` edge. Call e0 the first
edge that samples it high. The front end passes the request to the core side
at e1, the next edge, unless the core is in reset. The phases of an access are:

* A: ``reg_req`` high, before e1.
* B: from e1 until ``reg_ack`` rises.
* C: ``reg_ack`` high, ``reg_req`` still high.
* D: ``reg_req`` low, ``reg_ack`` still high.

.. list-table::
   :header-rows: 1

   * - reset
     - phase
     - outcome
   * - ``rst_n`` alone
     - before the request, A, or B up to two ``reg_clk`` periods before
       ``reg_ack`` would rise
     - the request is held and performed after the core leaves reset, on the
       reset values; ``reg_ack`` rises only then. A write that the core side
       had already performed before the reset is performed again.
   * - ``rst_n`` alone
     - the last two ``reg_clk`` periods of B
     - the outcome of B above or that of C
   * - ``rst_n`` alone
     - C, D
     - the access was performed before the reset and the handshake ends
       normally; a written value is replaced by the reset value
   * - ``reg_rst_n`` alone
     - A
     - the access is not performed
   * - ``reg_rst_n`` alone
     - the first 20 ns of B
     - the access is performed at most once
   * - ``reg_rst_n`` alone
     - later in B, C, D
     - the access is performed exactly once; ``reg_ack`` is low from the
       reset on and read data are lost
   * - both
     - any
     - the access is not performed after the resets, and may or may not have
       been performed before them

The register port sees the core's reset state only through a two-flop
synchronizer in ``reg_clk``, so it learns of a core reset at the second
``reg_clk`` edge after ``rst_n`` falls. Until then it may still raise
``reg_ack`` for an access that the core performed before the reset, which
gives the last two periods of B the outcome of C. Every ``reg_clk`` flop reads
the core's reset state and acknowledge from flops, so one reset edge is taken
alike by all of them.

After ``reg_rst_n`` ends, ``reg_ack`` stays low and the first request is taken
once the core side has finished the cut access, at most 8 ``reg_clk`` cycles
later. A request may be raised in the first cycle after either reset ends and
is then performed normally.

Errata
------

Three faults of released parts are fixed in later IHP releases. The table
gives the parts that have each fault, known by ``REVISION``, and the sections
below say what software must do on them.

.. list-table::
   :header-rows: 1

   * - part
     - ``REVISION``
     - lane 3 gets a second close
     - geometry written as a stack begins
     - core reset during an access
   * - sky130
     - 0 (``KIT`` 0)
     - yes
     - yes
     - yes
   * - IHP SG13G2, release 1.0
     - 0
     - yes
     - yes
     - yes
   * - IHP SG13G2, release 1.1
     - 0x0000_0001
     - yes
     - yes
     - yes
   * - IHP SG13G2, release 1.2
     - 0x0000_0101
     - no
     - yes
     - yes
   * - IHP SG13G2, release 1.3
     - 0x0000_0201
     - no
     - no
     - no

Lane 3 gets a second close
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane can receive a second close while it holds one, which breaks the
one-close bound of the lane protocol (``model_check.rst``, M-5). Lane 3 then
counts one plane fewer than the top, and every later voxel of that lane is
written to the wrong plane until the next reset.

The fault needs three things in a row. A plane is cut short by an early
``cam_first`` that begins no stack, because no stack is taking planes and no
start is pending when the port takes it. A write of ``START`` takes effect
while the top holds that beat, in the close wait of 8 cycles and up to about
3 cycles after it. The next ``cam_first`` then begins the new stack, and the
camera cuts that plane short too while lane 3 still writes the last row of
the whole plane before the first cut plane. This happens when the first cut
plane is cut within its first few beats.

On these parts software must not write ``START`` while the camera may send
planes outside a stack. Either ``START`` takes effect before the ``cam_first``
that follows the previous stack's last plane, so that this ``cam_first`` begins
the new stack (Requests that meet), or the camera is stopped and ``STATUS.LANES_BUSY``
has cleared before the write, and the camera is started again only after
``reg_ack`` of the write has risen, when the start is pending. A camera that never cuts a plane
short does not meet the fault.

Geometry written as a stack begins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These parts load the lanes from the live geometry registers when a stack's
first slab starts, which waits for the previous stack's last slab to leave the
block. A geometry write that takes effect after the stack has begun (the port
has taken its first ``cam_first``) and before that load is used by the stack
that runs. The window lasts until the previous stack's last slab has left, so
while the frame writer holds ``vox_ready`` low it lasts as long as the stall.
``STACK_PLANES`` is taken when the stack begins, as on later parts.

On these parts software writes a stack's geometry while
``STATUS.STACK_ACTIVE`` is low, before it writes ``START``. Where stacks follow
each other without a gap, it writes the next stack's geometry only after
``PLANE_COUNT`` has counted the running stack's second plane, by which time
that stack's lanes are loaded, and before the next stack begins. A stack of one
plane sends no word, so its geometry does not matter.

Core reset during a register access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port of these parts takes the asynchronous assertion of the core
reset as data in ``reg_clk``. If ``rst_n`` falls alone inside the setup window
of the ``reg_clk`` edge at e1 of an access, or of the edge at which
``reg_ack`` rises, the port's flops can take that edge differently. The port
may then perform the previous access again after the reset, raise ``reg_ack``
for a write that it never performs, answer the host's next request with the
acknowledge of a repeated access so that the request itself is never issued,
or give a read the previous access's data. A repeated ``START`` begins an
extra stack, and a lost or stale geometry write survives the reset. The
failure depends on the edge's timing to within the flops' setup window and
cannot be reproduced at will.

On these parts software asserts ``rst_n`` only while no register access is in
progress, with ``reg_req`` and ``reg_ack`` low from at least one ``reg_clk``
period before ``rst_n`` falls until it has risen again. Where that cannot be
ensured, ``reg_rst_n`` is asserted together with ``rst_n`` for the minimum
reset length, after which the cut access is not performed (Register access
against resets) and the host writes again what it had written since its last
known good state.
