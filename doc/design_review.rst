Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each row below is a fault that was shown
with a failing case, the change that was made to the plan, and the test or
run that covers it. Rows R-1 to R-3 come from a second review of the plan,
made after the first RTL was written, and cover changes to the architecture
(stacks and ``pix_close``). Row R-4 comes from the formal check of the
one-close bound and changes the framing rule after a close. Rows DR-12 to
DR-15 come from the review of the release 1.1 plan (revision register and
spare cells by a functional ECO), rows DR-16 to DR-20 from the review of
the plan for a metal-only change on release 1.1 and hand-off 1.1.1, and rows
DR-21 to DR-25 from the review of the release 1.2 plan (the lane-3 close fix
in metal alone). The run that gives a figure is named in
``runs/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With one written-row and one consumed-row counter that both restart at
       row 0, the gathers at v = 62 of the slab ending with plane q wait for
       rows 62 and 63 of q, while the writer has moved on to row 0 of q+1 and
       waits for those same gathers. The lane deadlocks at the end of every
       plane.
     - high
     - Both watermarks carry the number of their plane or slab. An ended
       plane counts as 64 rows written and an ended slab as fully consumed.
     - testbench runs ``workload``, ``stalls`` and ``stacks`` (four planes or
       more at full rate, all lanes); protocol assertions in the lane RTL;
       Murphi models (``model_check.rst``)
   * - DR-2
     - A write queue of 16 words equals the burst peak, while about 14 words
       are still on their way when the lane lowers a plain ready. The camera
       is then held in most rows, or 28 pixels are lost when the writer
       stalls.
     - high
     - ``pix_ready`` is a row credit, read by the top only at the first beat
       of a lane's segment. The queue peaks at 17 words.
     - ``workload`` (``cam_ready`` never falls), ``stalls`` (no pixel lost,
       the camera held only at segment boundaries); queue assertion in the
       lane RTL
   * - DR-3
     - Rows are not clamped. A gather at v = 63.0 waits for row 64, which is
       never written, and its address wraps to row 0.
     - medium
     - A voxel whose row lies outside 0 to 62 is emitted as 0 without a
       gather and sets ``RANGE_ERROR``, identically in every lane.
     - testbench run ``range``
   * - DR-4
     - A register read cut by ``rst_n`` after the register side has seen the
       acknowledge returns reset data with ``reg_ack`` while the core is in
       reset. A write cut by ``reg_rst_n`` writes reset values.
     - high
     - The bundled registers have no reset, the core's reset state enters
       ``reg_clk`` through a synchronizer, a request is held until the core
       leaves reset, and a register-port reset drops its request while the
       core side finishes on its own. Minimum reset length 160 ns. The
       outcome of each reset in each phase is in ``interface.rst``.
     - testbench run ``resets`` and ``resets +seed`` (each reset alone and
       both, at minimum length, in each phase, from a random start state, an
       access in the first cycle after each reset)
   * - DR-5
     - A short plane leaves gathers waiting for rows that never come, the
       next writer blocks and ``cam_ready`` stays low until reset. A 65-row
       plane makes the next plane short. A reset in mid-plane misplaces beats
       across lanes.
     - high
     - An early ``cam_first`` closes the plane as fully written and is
       counted. Beats after row 63 are dropped and counted. After a reset,
       beats are dropped until ``cam_first``.
     - testbench run ``framing`` (planes ending after rows 0, 1, 40 and 63, a
       65-row plane, ``rst_n`` in mid-plane)
   * - DR-6
     - A FIFO with a one-cycle read feeding one output register gives 0.5
       words per clock, 2.0 voxels against the 2.2 needed. Leaving read data
       on the macro's output during a stall breaks the cycle match, because
       the sky130 model drives it unknown.
     - high
     - Each FIFO is read ahead into a two-entry stage. Read data are taken
       only in the cycle after the read. No path depends on a same-word read
       and write.
     - ``workload`` (throughput figure), ``stalls`` (stalls of 1, 2 and many
       cycles), the cycle match against the sky130 reference
   * - DR-7
     - Registering the lane's ``rst_n`` and ``scan_en`` at its port lets
       shifted data reset the lane and turns the clock gates' test enable off
       in mid-shift.
     - medium
     - ``clk``, ``rst_n``, ``scan_en`` and the scan ports are not registered
       in the lane. The lanes take the top's synchronized reset, bypassed in
       ``shift``, and its release is timed as recovery and removal.
     - scan shift simulation through every chain of the routed top (own
       check scan-shift: ten chains shift); recovery and removal slack in
       sign-off, top +3.70 and +0.69 ns in func, +0.46 ns removal in shift
       at slow (run T4)
   * - DR-8
     - Geometry written while a slab runs gives the lanes a mix of old and
       new parameters.
     - medium
     - Geometry is copied when a stack begins and loaded into the lanes from
       that copy when its first slab starts (release 1.3; releases 1.0 to 1.2
       read the registers at the first slab's start, an erratum).
     - testbench runs ``geometry`` and, from release 1.3, ``geometry_begin``
   * - DR-9
     - Two FIFOs side by side (840 um) do not fit east of the east lanes' pin
       window (706 um) and would cover the lanes' pins.
     - high
     - Two stacks of two FIFOs, one for the west lanes and one for the east
       lanes, with the pop on registered levels.
     - top floorplan script (macro placement check) and layout picture; the
       pop in ``workload`` (2,223 voxels per 1,000 cycles); two stacks placed
       clear of the pin windows in run T4
   * - DR-10
     - SRAM input hold is about 1.0 ns at the slow corner against 0.4 ns at
       the fast one. A repair sized at fast leaves about -0.1 ns at slow on
       some 228 inputs per lane.
     - medium
     - Hold is signed off at both corners, and the delay cells at the SRAM
       inputs are sized at slow, with room kept along the pin edges.
     - hold slack at slow and fast in the lane's sign-off: bank inputs needed
       0.05 ns more margin in repair (run L3); worst hold +0.271 ns at slow and
       +0.077 ns at fast over all endpoints (run L4)
   * - DR-11
     - A 17-bit subtraction, a 17 x 8 multiply and an add in series take
       about 7.2 ns at best and 8.4 ns with a plain mapping in this library,
       against 8.2 ns available.
     - medium
     - Each lerp is one carry-save tree for a x 2^F + b x f - a x f with one
       final adder, budgeted at 7.0 ns. The spare latency cycle stays in
       reserve.
     - placed timing of the lerp levels at the slow corner: 6.7 to 7.4 ns a
       level before layout, lane setup +1.168 ns at sign-off (run L4)
   * - R-1
     - An early ``cam_first`` arrives at cycle 128 of plane q, while lane 0,
       having written rows 0 and 1, already holds credit for row 2 of q and
       the gathers of slab (q-1, q) read row 0 of plane q-1. The top forwards
       the new plane's row 0 on that old credit, and its place is row 0 of
       plane q-1: the lane overwrites rows still being read or loses pixels.
       A ``cam_first`` inside a segment is taken with no credit check at all.
     - high
     - The top holds the early beat with ``cam_ready`` low, sends
       ``pix_close`` to every lane, waits 8 cycles and forwards the beat only
       on lane 0's fresh credit, which is for row 0 of the new plane. A
       partly received segment is dropped in the lane.
     - testbench runs ``credit`` and ``framing``
   * - R-2
     - In a capture cycle ``test_mode`` is 1 and ``scan_en`` 0, so both
       register domains capture on ``clk``. ``func`` declares the domains
       asynchronous, and ``shift`` holds ``scan_en`` at 1, so no mode times
       the paths between them for capture. A register-domain tree 1 ns
       earlier than the core's makes a 0.4 ns path change before the core
       flop captures.
     - medium
     - Scan capture paths between the domains are timed on the common
       ``clk`` at both corners: the ``shift`` mode's constraints leave
       ``scan_en`` free and apply the crossing exceptions only in ``func``.
     - sign-off hold in mode ``shift`` at slow and fast
   * - R-3
     - Nothing marks a stack boundary. If the top treats the last plane of
       one stack and the first of the next as a slab, it emits a slab mixed
       from two stacks. If it skips that slab, the writer of the second plane
       of the new stack waits for a slab that never starts, and ``cam_ready``
       stays low for good. Which event loads the new stack's geometry is not
       said.
     - high
     - A stack is a start command and a plane count. Every plane gets one
       slab start, and the first plane of a stack an empty slab, which ends
       at once. Geometry is loaded after the old stack's last slab has left
       the block.
     - testbench run ``stacks``; Murphi model of the lane protocol
   * - R-4
     - After a close the top forwards the held ``cam_first`` on lane 0's
       credit alone. Lane 3 writes row 63 until the plane's last beat, so
       when two planes cut at beat 1 follow a complete plane, the second
       close reaches lane 3 11 cycles after the first, while the first still
       waits. The two are merged, and lane 3 counts one plane fewer than the
       top from then on.
     - high
     - After a close the held ``cam_first`` waits for every lane's credit,
       which a lane gives only with no close pending (commit ``b75b4ac``).
     - testbench run ``two_closes``; assertion ``one_close_pending`` in
       every RTL run; formal proof for lanes 0 to 2. The fix was incomplete
       for lane 3 (row DR-16) and is completed in release 1.2.
   * - DR-12
     - The ECO's base was to be rebuilt from a worktree of the release 1.0
       commit. A depth-1 clone or an exported tree lacks that commit, and
       after ``rm -rf build`` git refuses the still-registered worktree, so
       neither level gets a base. Editing 1.0's sources in place would also
       leave 1.0 unbuildable from the checkout.
     - high
     - 1.0's sources stay as released and build from the checkout alone. The
       1.1 changes stand in ``eco/`` as whole files that replace or add to
       1.0's, with the ECO scripts and each level's 1.1 sign-off
       configuration.
     - ``make signoff`` of 1.1 from a ``git clone --depth 1``, which builds
       the 1.0 base in the same tree; ``make signoff-1.0`` from the same
       checkout (``runs/release_1.1.rst``)
   * - DR-13
     - With 1.0 as the base of every later change, a metal-only 1.2 would
       redo the 1.1 ECO, and nothing would show that the rebuilt spare and
       tie cells sit where the 1.1 masks have them.
     - high
     - Each release starts from the release before it. The 1.1 release
       record holds a checksum of each base layer (up to the contacts) of
       both levels' GDS, and a rebuild compares them.
     - own checks ``base-layers`` (in the 1.1 release run) and
       ``base-layers-bad`` (one cell moved by one site)
   * - DR-14
     - An IHP layout of release 1.0 reads 0 at address 0x04, which
       ``REVISION`` defines as the sky130 part.
     - medium
     - Release 1.1 replaces 1.0 for any IHP mask set, and the interface
       states that a 1.0 layout reads 0.
     - ``interface.rst`` (registers) and the README's release notes
   * - DR-15
     - The ECO's legalization and its hold repair in ``shift`` (aimed at
       0.05 ns, above the top's 0.037 ns in run T5) can move placed cells,
       which fails the frozen placement.
     - medium
     - Every placed 1.0 cell is fixed and kept from resizing during the ECO,
       and only new cells and the buffers that repair adds are placed, on
       sites that only fillers held.
     - ``[frozen]`` placement at both levels, cells moved 0 in runs L6 and T6
   * - DR-16
     - A proof of lane 3 that rests on its plane writer being the module of
       lanes 0 to 2 would also prove the RTL from before ``b75b4ac``, where
       lane 3 alone breaks the bound, because its last segment decides when
       ``pix_close`` reaches it with words still queued.
     - high
     - The bound of lane 3 is decided on lane 3's own model by k-induction
       with six lemmas proved in the same induction, and the release rule
       from before ``b75b4ac`` is kept as the proof's bad input. The
       induction fails on the 1.1 RTL: a held ``cam_first`` that no
       stack takes is let go without every lane's credit, and lane 3 can
       receive a second close. The fix of R-4 was therefore incomplete.
       Release 1.2 makes such a ``cam_first`` wait for every lane's credit
       as well (rows DR-21 to DR-25).
     - ``make model-formal-lane3`` (proves on the 1.2 RTL),
       ``model-formal-lane3-bad`` and ``model-formal-lane3-1.1-bad`` (the
       rule from before ``b75b4ac`` and the 1.1 RTL fail), testbench run
       ``dropped_first`` (``make model-formal-lane3-bench``, passes on 1.2,
       fails in lane 3 on 1.1) (``model_check.rst``, M-5)
   * - DR-17
     - The tie pair of ``REVISION`` bit 8 stands among the register port's
       nets, and the router moves neighbours. A neighbour 20 ps slower would
       leave sign-off's hold at fast in ``shift`` near +0.018 ns while flat
       timing, +0.013 ns at 1.1, went negative, and a metal-only change can
       add no hold buffer.
     - medium
     - Flat timing of the changed top on its own sign-off's extraction at
       both corners in both modes, with the rerouted neighbours named.
     - run T7: one neighbour rerouted (``net3718``, the D net of
       ``read_data[30]``), flat timing as at 1.1 (``runs/T7.rst``)
   * - DR-18
     - With a value and its complement, bits 1 and 3 of a field always read
       alike, so a read mux that swaps them passes (0x0505, then 0x0A0A).
     - medium
     - Four test builds of the wrapper in which field bit k is 1 in build j
       when bit j of k+1 is 1, so that each bit has a pattern of its own,
       never all 0 or all 1 (0x0505, 0x0606, 0x0708, 0x0800).
     - ``make bench-revision-builds`` and ``bench-revision-builds-bad``
       (seven faults, bits held at 0 or 1 and swaps, each caught)
       (``verification.rst``)
   * - DR-19
     - The hold-margin bad case of the flat timing check failed by 6 ps on
       sign-off's extraction and passed at +0.014 ns on the router's, to
       which the check fell back without failing when sign-off's copy was
       of another layout.
     - medium
     - The case adds 0.2 ns of hold uncertainty in both modes and fails by
       at least 86 ps on either extraction. Flat timing reads only
       sign-off's extraction of the same DEF and stops otherwise.
     - ``make flat-timing-bad`` (``hold_margin`` on both extractions,
       ``other_layout``, ``no_layout``) (``checks.rst``)
   * - DR-20
     - The reissue rebuilds 1.1 from the checkout. A change in the shared
       ECO scripts or the router would alter 1.1's metal, which the
       base-layer record, sign-off and the read-back, all of that same
       rebuild, would not see.
     - medium
     - ``runs/full_layers.csv`` holds a checksum of every layer of both
       levels' filled GDS of release 1.1. ``make handoff`` starts only when
       the rebuild equals it, and the manifest names hand-off 1.1.1.
     - own checks ``full-layers`` (in ``make signoff`` and ahead of
       ``make handoff``) and ``full-layers-bad`` (one Metal2 wire moved by
       5 nm)
   * - DR-21
     - A patch that ANDs the four credits under a select on ``close_held``
       releases in the first cycle of ``HOLD_WAIT``, where ``close_held`` is
       already set and the top's ``credit`` still shows a withdrawn credit,
       so a ``cam_first`` would begin a plane on stale credit (M-4, M-6). A
       patch that leaves ``cam_ready``'s cone on the old rule raises
       ``cam_ready`` with the beat still held.
     - high
     - With ``close_held`` set the release term is ``hold_state ==
       HOLD_CREDIT`` and all four registered ``credit`` bits, in the next
       states of ``hold_state``, ``close_held`` and ``cam_ready``. The patch
       is derived from the 1.1 netlist, and equivalence with the 1.2
       reference decides it.
     - sign-off's equivalence of the patched routed top with the 1.2
       reference; the new paths to all three endpoints in ``runs/T8.rst``
   * - DR-22
     - The cells named in the plan are every NAND2, NOR2, inverter and MUX2
       of a group, groups stand over 1,100 um apart, and a drive-1 cell on
       about 200 fF gives edges of 1.3 to 2.6 ns at slow against the 0.9 ns
       bound. The ``credit`` flops stand at the lanes' pin windows, up to
       2 mm from the camera group.
     - high
     - The cells are counted from the 1.1 netlist before any edit, each new
       net is measured in the 1.1 DEF and tapped at the segment nearest the
       group, every new net holds 0.9 ns at slow, and no net runs between
       groups; a fix that one group cannot carry goes to the functional-ECO
       fallback.
     - the change's report of each new net's length, load and slew at slow,
       and sign-off's electrical check (``runs/T8.rst``)
   * - DR-23
     - The shared ECO route script adds antenna diodes on any violation. A
       diode is a new base-layer cell, so ``[frozen]`` ``base_layers``
       fails, and editing that script would change 1.1's rebuild and its
       full-layer record.
     - high
     - Release 1.2 routes with a script of its own with diode repair off,
       which mends an antenna by a layer change and fails otherwise. The
       shared script stays as it is.
     - ``[frozen]`` ``base_layers`` passes with no diode added; the 1.1
       rebuild still equals ``runs/full_layers.csv``
   * - DR-24
     - The register port is asynchronous and the specification places an
       access only within about twelve core cycles, so a reference written
       from it cannot know on which side of a ``cam_first`` a start falls,
       and 1.2 holds the dropped ``cam_first`` longer than 1.1 did. Sign-off
       takes at most twelve runs, all used, and neither the induction nor
       the model shows that the new wait ends.
     - medium
     - The interface gains the meeting rows for a start against a taken and
       a held ``cam_first``. The reference accepts either outcome where the
       window overlaps and is strict elsewhere, one run sweeps every offset,
       and a held ``cam_first`` is asserted to be let go within a stated
       bound.
     - the sweep run passes on 1.2 and fails on the 1.1 RTL; the release
       bound holds in every run (``verification.rst``)
   * - DR-25
     - A sky130 reference rebuilt from the 1.2 RTL would no longer stand for
       the sky130 part in production, which keeps the fault and reads
       ``REVISION`` 0, while IHP 1.2 behaves differently on the
       ``dropped_first`` stream.
     - medium
     - The sky130 reference stays 1.1's, as cycle-match base and delivered
       reference. The interface states the difference as an erratum keyed
       to ``REVISION``, with the start timing that software must avoid on
       the parts that carry the fault.
     - own check ``cycle-match`` of 1.2's netlists against 1.1's sky130
       reference; the erratum in ``interface.rst``
