Isabela-DSR specification
=========================

Isabela-DSR resamples a stage-scanned oblique light-sheet stack onto an
isotropic coverslip grid. The camera delivers one plane per frame, 256 columns
by 64 tilted rows of 16-bit pixels, four pixels to a beat. Every output voxel
is mapped back into the raw stack and interpolated trilinearly from the eight
pixels around it: two columns by two rows by two planes. The design is one
SystemVerilog source for two processes. Only the wrappers of the memories,
clock gates, clock muxes and synchronizers differ between the IHP SG13G2 build
and the sky130 reference build, and both must give the same voxel stream cycle
for cycle.

The RTL is frozen at commit ``fc3e01f``. A later change needs a reason from a
report, a review or a failing test.

The ports and registers are listed in ``interface.rst``, the memories of both
kits in ``memory_map.rst`` and the floorplans in ``floorplan.rst``.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - placement
   * - lane partition
     - ``dsr_lane``
     - hardened once, placed four times (north lanes R0, south lanes MX)
   * - top
     - ``isabela_dsr``
     - one block holding the four lanes as macros

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - use
   * - ``clk``
     - 104 MHz
     - 9.615 ns
     - core: camera, lanes, FIFOs, voxel stream, registers
   * - ``reg_clk``
     - 25 MHz
     - 40 ns
     - register port front end, asynchronous to ``clk``
   * - ``clk`` in mode ``shift``
     - 20 MHz
     - 50 ns
     - scan shift

104 MHz carries the camera receiver's 400 Mpixel/s at four pixels a beat with
4% line overhead. Two modes are constrained. In ``func`` both clocks run and
``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1, the scan clock is
applied on ``clk``, and the ``clock_mux`` wrapper clocks the register-port
domain from ``clk``, so every flop shifts on one clock.

Every data edge must settle within 0.9 ns at the slow corner, in both modes.
A tenth of the core period is 0.96 ns, and the kit's delay tables step from
0.64 ns to 1.26 ns of input transition, so an edge under 0.9 ns keeps the
delay of the next stage within the tables' finer steps and costs no more than
a tenth of a cycle. Both levels' constraints set the bound on the data paths
of every clock (``set_max_transition -data_path``). The flow repairs every net
to it, scan enable and the test inputs included, with 40% in hand at the tree
and global-route stages, and again after routing on extracted wires in each
mode with 25% in hand, since sign-off's extraction reads long nets up to a
tenth slower than the flow's. Before the bound, routed runs L4 and T4 had data
edges of up to 1.23 ns in the lane and 1.90 ns at the top.

Data flow
---------

Pixel distribution in the top registers each camera beat at the west edge and
forwards it to the lane that owns its 64 columns: beats 16l to 16l+15 of a row
go to lane l, which therefore receives one 16-beat segment per row. Each lane
writes its slice of the plane into its slab buffer, walks the output grid of
the current plane pair (the slab), gathers the eight taps of each voxel,
interpolates, and sends one 16-bit voxel at a time to the top. Four FIFOs at
the east end of the spine take up the differences between lanes. The top pops
one voxel from every FIFO in the same cycle and sends the 64-bit word, lane l
in bits 16l+15 to 16l, to the frame writer.

Camera stream
~~~~~~~~~~~~~

A beat carries four pixels of one row, pixel j in bits 16j+15 to 16j. Beat b
of a row (0 to 63) holds columns 4b to 4b+3. A plane is 64 rows of 64 beats,
row 0 first, and its first beat is marked by ``cam_first``. A beat transfers
in a cycle where ``cam_valid`` and ``cam_ready`` are both high. The camera may
idle between beats at any point.

``cam_ready`` falls only at the first beat of a lane segment (beat 16l of a
row) and only when that lane has no credit for the segment, during a held
early ``cam_first`` (see Framing), while ``rst_n`` or its synchronizer holds
the core in reset, and after a core reset until lane 0's first credit reaches
the top, three cycles after the synchronizer releases the core. Between two
planes the next beat may be the first of a plane, which is the first beat of
lane 0's segment, so there ``cam_ready`` follows lane 0's credit. With the
standard grid below and no backpressure on the voxel stream it never falls.

Stacks
~~~~~~

The block works on stacks. A stack begins when a start command is pending
(``CONTROL.START``) and a beat with ``cam_first`` arrives while no stack is
taking planes. It then takes ``STACK_PLANES`` planes, counted from that beat
(a value of 0 counts as 1). Planes q-1 and q of the stack form slab q, for q
from 1 to ``STACK_PLANES``-1, so a stack of N planes gives N-1 slabs of
voxels. Beats that arrive while no stack is taking planes are accepted and
dropped, except that a beat that may begin a plane waits for lane 0's credit
(Camera stream).

A start command written while a stack runs stays pending. The next stack then
begins with the first ``cam_first`` after the running stack's last plane, so
stacks can follow each other without a gap. A second start command while one
is pending has no further effect.

``STACK_PLANES`` and the ten geometry registers are copied in the cycle in
which the camera port takes the ``cam_first`` that begins the stack, and the
stack runs on that copy. The lanes are loaded from it when the stack's first
slab starts, after the previous stack's last slab has left the block. A
register write that takes effect in that cycle or later applies to the next
stack, so a write during a stack never changes it. A host that writes the
geometry and then ``START`` while no stack runs gets the new geometry for
that stack.

Output grid and walker
~~~~~~~~~~~~~~~~~~~~~~

Coordinates are fixed point with 16 fraction bits. A lane's source position is
(u, v, w): u is the column inside the lane (0 to 63), v the row (0 to 63) and
w the fraction of the way from the slab's first plane to its second. For each
slab every lane walks the same three nested loops, output row k (outermost),
slab step m and column i (innermost):

.. code-block:: text

   v_row = V_START ; w_row = W_START
   for k in 0 .. ROWS-1
       v = v_row ; w = w_row
       for m in 0 .. STEPS-1
           u = U_START
           for i in 0 .. COLUMNS-1
               emit voxel (u, v, w)
               u = min(u + U_COL_INC, 64.0)
           (v, w) = step(v, w, V_STEP_INC, W_STEP_INC)
       (v_row, w_row) = step(v_row, w_row, V_ROW_INC, W_ROW_INC)

   step(v, w, dv, dw):
       w' = w + dw ; v' = v + dv
       if w' >= 1.0 : w' = w' - 1.0 ; v' = v' + SHEAR
       return (v' modulo 256.0 as a signed Q8.16 number, w')

u is unsigned with 7 integer bits and saturates at 64.0. v is a 24-bit two's
complement number (Q8.16) and wraps. w is unsigned Q0.16 and always lies in
[0, 1), because W_ROW_INC and W_STEP_INC are below 1.0. The wrap rule moves a
point whose plane fraction passes 1.0 back by one plane and along the sheet's
shear by ``SHEAR`` rows, so the walk follows the slab's sheared edge. v and w
depend only on k and m, so every lane walks the same (v, w) sequence and emits
the same number of voxels, ROWS x STEPS x COLUMNS per slab.

Lanes differ only in the pixels that they hold: lane l's column c is camera
column 64l + c.

Taps and edge rules
~~~~~~~~~~~~~~~~~~~

Let u_int, v_int be the integer parts of u and v (v_int by floor, so it is
negative for negative v), and fu, fv, fw the top ``FRACTION_BITS`` (F) bits of
the three 16-bit fractions, truncated. ``FRACTION_BITS`` is 10. The plan
allowed 6 to 10 and asked for the width that brings a lane nearest its
estimate of 17,000 cells, which the trial synthesis in ``runs/README.rst``
found at 10.

* Columns: for u_int below 63 the taps lie in columns u_int and u_int+1. For
  u_int of 63 or more both taps are column 63, the lane's last column, so no
  lane needs another lane's pixels.
* Rows: a voxel whose v_int lies outside 0 to 62 has no second row. It is
  emitted as 0 without a gather, and the sticky status bit ``RANGE_ERROR`` is
  set. Because v is the same in every lane, this happens in all four lanes
  together.
* Row order: within a slab a gather may not read a row below one that an
  earlier gather of the same slab has already released to the writer. A voxel
  whose v_int is below the highest v_int gathered so far in the slab is
  therefore emitted as 0 without a gather and sets ``RANGE_ERROR`` too. The
  standard grid and every grid whose v never decreases within a slab are not
  affected.

The taps are p(a, r, c) for plane a in {q-1, q}, row r in {v_int, v_int+1} and
the two columns above.

Interpolation and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~

One linear interpolation (lerp) between samples a and b with fraction f is::

   lerp(a, b, f) = (a x (2^F - f) + b x f + 2^(F-1)) >> F

which rounds half up and always fits 16 bits. The voxel is formed in three
levels, each rounded to 16 bits before the next:

1. along columns, for each plane and row: x(a, r) = lerp(p(a, r, c0), p(a, r, c1), fu)
2. along rows, for each plane: y(a) = lerp(x(a, v_int), x(a, v_int+1), fv)
3. across planes: voxel = lerp(y(q-1), y(q), fw)

The hardware forms each lerp as a x 2^F + b x f - a x f in a single carry-save
tree with one final adder, because a subtraction ahead of the multiply does
not fit one cycle in IHP SG13G2, whose library has no full-adder cell. The
sum is regrouped as a + sum over j of 2^j x (f[j] ? b : a), since
a x (2^F - f) = a x ~f + a. That gives F+1 rows of 2:1 multiplexers, no
negative term and no correction constant, and the rounding constant is
spread over the low columns so that no column grows taller.

Output stream
~~~~~~~~~~~~~

Voxels leave each lane in walk order. The top sends word n of a slab with
voxel n of lane l in bits 16l+15 to 16l, and marks the last word of each slab
with ``vox_last``. A word transfers in a cycle where ``vox_valid`` and
``vox_ready`` are both high. The frame writer may hold ``vox_ready`` low at
any time. The block then stops, in this order, popping its FIFOs, issuing
gathers and, once a lane's slab buffer has no free rows, taking camera beats.

Standard output grid
~~~~~~~~~~~~~~~~~~~~

The standard grid is the register reset state. It gives 37 x 64 voxels per
lane per slab, 2,368 words of four voxels (9,472 voxels) per plane time. At
4% line overhead (4,260 cycles per plane, see below) that is 2.22 voxels per
clock, above the 2.2 that the specification asks of the standard grid.

.. list-table::
   :header-rows: 1

   * - register
     - value
     - meaning
   * - ``GRID_SIZE``
     - 0x0000_243F
     - 64 columns, 37 rows, 1 step
   * - ``U_START``, ``U_COL_INC``
     - 0x0000_8000, 0x0001_0000
     - u = i + 0.5
   * - ``V_START``, ``V_ROW_INC``, ``V_STEP_INC``
     - 0x0000_4CCD, 0x0001_999A, 0
     - v from 0.3 in steps of 1.6 rows
   * - ``W_START``, ``W_ROW_INC``, ``W_STEP_INC``
     - 0x0000_199A, 0x0000_599A, 0
     - w from 0.1 in steps of 0.35 planes
   * - ``SHEAR``
     - 0x0000_4000
     - 0.25 rows per plane wrap
   * - ``STACK_PLANES``
     - 0x0000_0040
     - 64 planes

The sustained workload of the testbench sends the camera at its full rate:
each row is 64 back-to-back beats followed by three idle cycles after rows 0
to 35 and two after rows 36 to 63, 4,260 cycles per plane.

Lane
----

Each lane has five units and a slab buffer.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - plane writer
     - counts beat, row and plane, queues the two words of each beat, writes
       port A of the banks, keeps the written-row watermark and the row credit
   * - walker
     - the three loops above, one voxel position per issue slot
   * - gather scheduler
     - issues one read per cycle on all four banks, two for a straddled
       gather, keeps the consumed-row watermark, stops on ``vox_ready`` low
   * - tap aligner
     - captures the 128 bits of the four read ports, merges the two reads of a
       straddled gather and orders the eight taps by plane and row
   * - interpolator
     - seven lerps in three one-cycle levels, rounded to 16 bits each

Slab buffer
~~~~~~~~~~~

Four banks of 1024 x 32 bits hold two pixels a word, the even column in bits
15 to 0. A pixel of plane q, row r and lane column c lies in bank
(q mod 2, r mod 2) at word address 32 x (r / 2) + c / 2. One bank therefore
holds exactly the lane's even or odd rows of one plane, and the lane holds its
two latest planes. Port A of every bank writes and port B reads. Plane q is
written into the banks of parity q mod 2, over plane q-2.

A gather at row v reads rows v and v+1 of both planes, which always lie in
four different banks, so one gather reads every bank once. Columns c and c+1
lie in one word when c is even. When c is odd (and below 63) they straddle two
words, and the gather takes a second read of all four banks in the next issue
slot. A voxel without a gather (out of range) takes one issue slot and no
read.

Lane memory protocol
~~~~~~~~~~~~~~~~~~~~

Planes in a lane are numbered from 0 after reset, counting only planes that
the top forwards (planes of a stack). Slab s pairs planes s-1 and s. The top
starts one slab for every plane, in plane order: slab s with ``cfg_start``
after plane s has begun in the top. The first plane of a stack gets an empty
slab (``cfg_start`` with ``cfg_data[0]`` = 1), which emits nothing and counts
as ended at once. After reset, slab -1 counts as ended.

The writer and the gather scheduler are ordered by two watermarks, each tagged
with the plane or slab that it refers to (tags count modulo 4):

* written rows W(p): the number of complete rows of plane p in the banks. A
  plane that has ended (its 64th row written, or closed by ``pix_close``)
  counts as 64 rows.
* consumed rows C(s): the rows of plane s-1 that slab s will not read again.
  Gathers of a slab run in order of non-decreasing v (see Row order), so C(s)
  is the v_int of the latest gather issued, and 0 before the slab's first
  gather. An ended slab counts as 64.

Rules:

1. A gather of slab s at row v issues only when plane s has begun and
   W(s) >= v + 2, or plane s has ended.
2. The writer of plane p takes row r only when slab p-1 has started and
   C(p-1) > r, or slab p-1 has ended.
3. Slab s+1 starts only after slab s has ended in every lane and its last
   voxel has left the top (the top enforces this).

A read and a write therefore never meet on one word in one cycle. The macros
have no conflict handling, and the sky130 and IHP models resolve such a
meeting differently.

Row credit
~~~~~~~~~~

Pixel flow control is a row credit. ``pix_ready`` high at the first beat of a
segment means that the lane takes the whole 16-beat segment, so the top needs
the credit only there and holds the camera only at segment boundaries. The
credit is for the lane's next row: row r+1 of its current plane, or row 0 of
the next plane once the current one has ended. The lane raises it when rule 2
allows that row and its write queue is empty, and keeps it high until the
segment's first beat arrives or ``pix_close`` withdraws it, since it may
have been given for the closed plane's next row. A segment's 32 words arrive in 16 beats and the
write port takes one word a cycle, so the queue peaks at 17 words and never
overflows, however late the top sees ``pix_ready``. The top uses a copy of
``pix_ready`` that is up to 4 cycles old, which is safe because a lane's next
segment is at least 48 beats away and a credit is withdrawn only by a close.

Framing
~~~~~~~

Framing is checked on planes of a stack, in the top, which counts beat and
row of the plane.

* A ``cam_first`` that arrives before the plane has 64 complete rows (an early
  ``cam_first``, also inside a segment) ends that plane short. The top holds
  the beat, lowers ``cam_ready``, sends ``pix_close`` to all lanes and counts
  the short plane. ``cam_ready`` is low from the cycle after the early
  ``cam_first`` transfers until the held beat is forwarded or dropped. The
  lanes close the plane as if all 64 rows had been written and drop a partly
  received segment. A lane that has not yet had a
  beat of the plane gets ``pix_first`` with ``pix_close`` and counts the plane
  as begun and ended, so every lane counts the same planes. A lane counts a
  closed plane as ended only once the complete rows still in its write queue
  are written, and begins and ends a plane that it has not seen only once its
  queue holds no word of the previous plane. The top then waits 8 cycles,
  counted from the cycle after the one in which its ``pix_close`` register is
  set, and forwards the held beat with ``pix_first`` only once every lane gives
  credit for row 0 of the new plane. A lane gives no credit while it still
  writes the closed plane or waits to begin and end a plane that it has not
  seen, so a lane never holds more than one close. Voxels of the closed plane's slabs that use rows it
  never received take whatever the bank held and are unspecified. Their
  number and order are not.
* Beats after row 63 without a ``cam_first`` are dropped and counted.
* After any reset of the core, beats are dropped until the next ``cam_first``.

The last plane of a stack that ends short ends the stack in the same way,
and the 8-cycle wait then applies to the ``cam_first`` that begins the next
stack.

Lane pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

Issue is the edge at which the banks take the read address (edge 0). The read
data are captured at edge 1 directly from the banks' outputs, the aligned taps
at edge 2, the three lerp levels at edges 3, 4 and 5, and the voxel is in the
lane's output register at edge 6. A straddled gather issues its second read at
edge 1 and its voxel reaches the output register at edge 7. The specification
allows 8 cycles from gather issue to voxel at the lane port without conflicts.
One read per cycle with half the gathers straddled gives two voxels every
three cycles, 0.667 voxels per clock per lane and 2.67 for the block.

Read data are taken from the banks' outputs only in the cycle after the read,
because the sky130 model drives them unknown after a cycle without a read
while the IHP model holds them.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - pixel distribution
     - camera input register at the west edge, framing, stack planes, one
       register stage towards each lane, ``cam_ready`` from the lanes' credits
   * - geometry set-up
     - copies the geometry registers when a stack begins, writes each
       lane's walker parameters from that copy at the stack's first slab,
       starts each slab in all lanes in the same cycle
   * - register file
     - ``reg_clk`` front end, four-phase crossing into ``clk``, control,
       status, revision, geometry and counter registers in ``clk``
   * - voxel alignment
     - four FIFOs, each read ahead into a two-entry stage, popped together on
       registered levels, output register at the east edge, credit towards
       each lane

Every lane data port is registered inside the lane next to its pin, and the
top registers both ends of each lane connection, so a crossing of the spine
takes one cycle with no logic in it. ``clk``, ``rst_n``, ``scan_en`` and the
scan ports are not registered.

The FIFOs are 256 x 16 bits. A lane issues gathers only while its
``vox_ready`` is high, and the top lowers it while its FIFO has fewer than 32
free words, which covers every voxel in flight in the lane pipeline and the
registers on both sides. ``vox_last`` is not stored in the FIFOs. Because a
slab starts only once the previous one has left the block, the top marks the
last word of a slab when the FIFOs hold one word each and every lane's
``vox_last`` for the slab has arrived.

Resets
------

``rst_n`` resets the core: the lanes, the FIFO control, pixel distribution,
geometry set-up and every register in ``clk``, to the values in
``interface.rst``. ``reg_rst_n`` resets the register port's front end in
``reg_clk``. Both are asserted asynchronously and released through a reset
synchronizer in their own domain, two edges of that domain's clock after the
pin rises. The lanes take the top's synchronized core reset through a buffer
tree. In ``shift`` mode ``test_mode`` bypasses both synchronizers.

Each reset must be held low for at least 160 ns, four cycles of ``reg_clk``
and 16 of ``clk``, so that the far side of the register crossing sees it
(two edges) and withdraws or completes its half of the handshake (two edges
more). The two resets may be asserted and released in any order and overlap
in any way.

Core reset alone
~~~~~~~~~~~~~~~~

Every core register returns to its reset value, including the geometry,
control, status and counter registers, the slab buffer's watermarks and the
FIFO pointers. The contents of the SRAMs are kept but never read before being
written again. While the core is in reset, ``cam_ready`` and ``vox_valid`` are
low and no register access completes. After the reset ends, beats are dropped
until the next ``cam_first``, and a start command is needed for the next
stack. The register port keeps running: a request made while the core is in
reset, or cut by a core reset, is held and performed after the core leaves
reset. ``reg_ack`` rises while the core is in reset only in the first two
``reg_clk`` periods of the reset, and then only for an access that the core
performed before it (``interface.rst``, Register access against resets).

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The front end returns to idle with ``reg_ack`` low, and the request in
progress is dropped. The core side completes its half of the four-phase cycle
on its own, without a second access. The core keeps running, and voxel
traffic is not disturbed.

The outcome of each reset in each phase of a register access is given in
``interface.rst``.

Clock gating, scan and test
---------------------------

Every register group with an enable of its own is clocked through a
``clock_gate`` wrapper, whose test enable is ``scan_en``. A lone flop with an
enable keeps a multiplexer instead, because a gate is larger than the flop. All flops are
scanned (the SRAMs are not): two chains per lane on ``scan_in[2l+1:2l]`` and
``scan_out[2l+1:2l]`` and two in the top on ``scan_in[9:8]`` and
``scan_out[9:8]``, each at most 2,000 flops. The flops are swapped for scan
flops after the floorplan and stitched by location after the first placement.
The SRAMs' BIST ports are tied inactive, because the sky130 part has no
memory BIST and its test program stays.

From release 1.1 both levels also hold spare cells for metal-only fixes
(``integration.rst``). They are outside the RTL and the scan chains, with
every input tied low and every output open, and their flops are held in
reset.

Revision
--------

``REVISION`` (register 0x04, from release 1.1) gives the kit in ``KIT`` (0
for sky130, 1 for IHP SG13G2) and the metal revision in ``METAL`` (0 in
release 1.1). The field comes from the ``revision_code`` wrapper of each kit
and passes through the same read mux and read register as every other
address, so it reads correctly in the first access after any reset. On IHP
every field bit has a tie-high and a tie-low cell of its own, and a
metal-only change raises ``METAL`` by moving bits from one cell to the other.
The sky130 wrapper drives 0, which is what the sky130 part in production
reads at this address. Nothing else of the register map, the voxel stream or
the latency changes from release 1.0.
