Own checks
==========

Four checks of the project's own cover what the sign-off command does not:
that the IHP netlists give the sky130 reference's voxel stream cycle for
cycle, that no control output is unknown from X, that every scan chain
shifts, and that a gather reaches the lane's voxel port in time. Three of
them run the top in one workload harness, ``checks/cycle_match_tb.sv``. All
of them run in the simulator, whose command lines are in ``tools/checks.mk``.

``make own-checks`` runs every check and every bad input, each in its own
make, prints one line a target with its time and ends with the number of
targets passed and failed. A simulation passes when the simulator exits
with 0, its log holds ``CHECK DONE`` and no line begins with ``CHECK FAIL``.
A missing netlist, chain list or tool fails the target that needs it. Output
goes to ``build/own_checks/``.

Workload harness
----------------

The harness places the top as ``dut`` with ``scan_en`` and ``test_mode`` at
0, drives every input on the falling edge of its clock and samples every
output there. It runs the sustained workload of the specification on the
standard grid (the register reset values) and then a stretch with
``vox_ready`` stalls.

.. list-table::
   :header-rows: 1

   * - step
     - stimulus
   * - clocks
     - ``clk`` at 9.615 ns, ``reg_clk`` at 40 ns starting 3.1 ns late
   * - resets
     - both from X to 0 at 1 ns, ``reg_rst_n`` released after 200 ns, then
       ``rst_n`` at the next falling edge of ``clk``
   * - start
     - one four-phase write of 1 to ``CONTROL`` after 20 cycles
   * - camera
     - planes of 64 rows of 64 beats, 3 idle cycles after rows 0 to 35 and
       2 after rows 36 to 63, ``cam_first`` on the first beat of a plane.
       A beat is held while ``cam_ready`` is low.
   * - pixels
     - column c of row r of plane q is (40503 q + 2719 r + 977 c + 13 rc +
       4099 (c / 8)) modulo 65536
   * - ``vox_ready``
     - high in the steady planes. From the first stall plane on, low in
       about one cycle of four (a 16-bit LFSR), for 700 cycles from the
       first beat of the first stall plane and for 6,000 from the first beat
       of the next, which holds the camera.
   * - end
     - once no word has been sent for 3,000 cycles, reads of
       ``VOXEL_WORD_COUNT``, ``PLANE_COUNT`` and ``STATUS``

.. list-table::
   :header-rows: 1

   * - plusarg
     - default
     - meaning
   * - ``+record=FILE``
     - none
     - write the record
   * - ``+planes=N``
     - 8
     - planes sent
   * - ``+steady_planes=N``
     - 4
     - planes with ``vox_ready`` high
   * - ``+hold_stall=N``
     - 6000
     - length of the second stall in cycles
   * - ``+stimulus_delay=N``
     - 0
     - extra idle cycles before the first plane
   * - ``+cycle_limit=N``
     - 100000
     - the run fails and ends at this cycle

The record has one line for every word transferred: the cycle, counted in
rising edges of ``clk`` from time 0 up to the edge that takes the word, the
64 bits of ``vox_data`` in hex and ``vox_last``. Four lines follow with the
three registers read at the end and the number of cycles in which a beat was
held. An unknown value is written as ``x``.

Cycle match
-----------

``make cycle-match`` runs the harness on four designs and compares each
record with that of the sky130 reference netlist, line by line.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - models
   * - ``sky130``
     - ``build/sky130_reference/isabela_dsr.v``, flat
     - sky130_fd_sc_hd with ``primitives.v``, the two sky130 SRAMs
   * - ``synth``
     - ``build/isabela_dsr/synth.v`` with ``build/dsr_lane/synth.v`` as the
       four lanes
     - sg13g2_stdcell with ``sg13g2_udp.v``, the two-port IHP SRAMs
   * - ``routed``
     - ``build/isabela_dsr/final.v``, or ``synth.v`` while the top has no
       routed netlist, with ``build/dsr_lane/final.v``
     - as ``synth``
   * - ``rtl``
     - the sources of ``design.json``
     - as ``synth``

Every model is read as the kit ships it, with ``FUNCTIONAL`` defined,
``UNIT_DELAY`` empty and the timing blocks off, and every flop starts at X.
The target first makes the sky130 reference, which synthesis redoes when
an RTL file is newer than the netlist. The log names every netlist with the
first 12 digits of its SHA-256 and its date, and says which top the routed
run used.

The check fails unless every record equals the reference, the reference
holds at least one word and all four lines that follow the words, and every
run ends normally. The sky130 SRAM model needs three measures:

* It prints every access. Those lines are kept out of the log.
* It drives its read data unknown 1 ns after the rising edge and gives the
  word 3 ns after the falling edge, in units of the simulator's default
  timescale of 1 ns, since the model sets none. The design captures read
  data at the next rising edge, which sees the word.
* It warns of a read and a write of one word in one cycle. Such a warning
  fails the check, because the lane memory protocol rules the meeting out.

In zero-delay simulation a flop behind a clock buffer can take its
neighbour's new value. The simulator was seen to keep the old value behind
three buffers of ``sg13g2_buf_1`` where Icarus took the new one, so no delay
is added to the models' outputs.

The harnesses keep to what Verilator also runs. Both resets fall from 1 at
1 ns, so that a two-state start sees a falling edge. The latency run gave
the same figures there as in the simulator.

Four states
-----------

``make four-state`` runs ``checks/four_state_tb.sv``, the harness with two
planes, the second with stalls and without the 6,000-cycle stall, once on
the RTL and once on ``build/isabela_dsr/synth.v`` with
``build/dsr_lane/synth.v``. The simulator holds four states and starts every
variable and flop at X.

.. list-table::
   :header-rows: 1

   * - output
     - must be known
   * - ``cam_ready``, ``vox_valid``, ``vox_last``
     - on every falling edge of ``clk`` from the second rising edge with
       ``rst_n`` low
   * - ``reg_ack``
     - on every falling edge of ``reg_clk`` from the second rising edge with
       ``reg_rst_n`` low
   * - ``vox_data``
     - while ``vox_valid`` is high
   * - ``reg_rdata``
     - while ``reg_ack`` is high after a read
   * - ``scan_out``
     - never checked

The run also fails when it checked no cycle, no valid word or no read data.

Scan shift
----------

``make scan-shift`` shifts through every chain of ``build/dsr_lane/final.v``
and of ``build/isabela_dsr/final.v`` with the routed lane as its four
lanes, in ``checks/scan_shift_tb.sv``. The expected lengths come from
``scan_chains.txt`` of each block, by the index of ``scan_in``. Chains 2l
and 2l+1 of the top are chains 0 and 1 of lane l, and chains 8 and 9 are the
top's own.

The harness holds ``rst_n`` low for four cycles of the 50 ns shift clock,
raises ``scan_en`` (and ``test_mode`` at the top, where ``reg_rst_n``
follows ``rst_n`` and ``reg_clk`` stays low) and shifts a stream from a
32-bit LFSR of its own into every chain for twice the longest chain plus 64
cycles. A chain of L flops passes when the bit seen on ``scan_out`` at every
shift n from L on is the bit shifted in at n - L, none is unknown, and a
length of L - 1 or L + 1 does not fit the stream. The bits shifted out first
are the flops' contents after reset and are not compared.

Without a routed top netlist or its chain list the target fails.

Latency
-------

``make latency`` runs ``checks/latency_tb.sv``, the full workload on the
RTL with one probe in each lane. A probe reads signals inside the lane by
name.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - gather issue
     - the rising edge that sets ``issue_valid`` of the gather scheduler
       for the first slot of a voxel whose ``issue_zero`` is low. The
       ``read_enable`` of bank 0 must have been high before it.
   * - voxel at the port
     - the rising edge that sets the lane's ``vox_valid``

Voxels leave a lane in issue order, so each voxel is paired with the oldest
issue still in flight. The second read of a straddled gather is no issue.
Zero voxels take a place in the order and are not measured. The check fails
above 8 cycles (``+latency_limit=N``), and when no gather was seen, a voxel
had no issue, an issue slot read no bank or a voxel never arrived. The log
gives the number of gathers at each latency, single and straddled apart.

Bad inputs
----------

``make own-checks`` also runs one target for each check that must fail on
the inputs in ``tests/cases/``. Each edit is made on a copy in the check's
``bad`` folder, and a target whose edit changes nothing fails.

.. list-table::
   :header-rows: 1

   * - target
     - case
     - input
     - expected failure
   * - ``cycle-match-bad``
     - ``cycle_match/changed_cell.sed``
     - the first xnor on an ``x`` net of the interpolator in the
       synthesized lane becomes an xor
     - the ``synth`` set's record differs from the reference
   * - ``cycle-match-bad``
     - ``cycle_match/delayed_stimulus.args``
     - the camera starts one cycle late on the ``synth`` set
     - the record differs from the reference
   * - ``four-state-bad``
     - ``four_state/unreset_vox_last.sed``
     - ``vox_last`` of the voxel alignment loses its reset
     - ``vox_last`` unknown
   * - ``scan-shift-bad``
     - ``scan_shift/short_chain.txt``
     - chain 0 of the lane listed one flop short
     - chain 0 wrong at its length
   * - ``scan-shift-bad``
     - ``scan_shift/scan_enable_cut.sed``
     - the first scan enable of the routed lane tied to 0
     - a chain shifts wrong bits
   * - ``latency-bad``
     - ``latency/late_voxel.sed``
     - the lane's ``vox_valid`` and ``vox_last`` three cycles late
     - a gather of 9 cycles

Last results
------------

Run OC1 took its netlists from RTL equal to that of commit c559397. The top's
synthesized netlist was built from the RTL of fc3e01f and the lane's from
that of 6985500, which the later commits leave unchanged, and the routed
top from that synthesized netlist. The sky130 reference was synthesized
again for the run. The simulator took four threads, and the whole of
``make own-checks`` 41 s.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - seconds
     - figures
   * - ``cycle-match``
     - pass
     - 16.0
     - 16,576 words in all four records, the last at cycle 38,012, with
       1,892 cycles of a held camera beat
   * - ``four-state``
     - pass
     - 3.4
     - 11,742 cycles, 3,719 with ``vox_valid`` high and 9 with read data,
       no unknown value, on the RTL and the netlist alike
   * - ``scan-shift``
     - pass
     - 1.4
     - lane chains of 796 and 796 flops; top chains of 796 (eight in the
       lanes), 666 and 667
   * - ``latency``
     - pass
     - 3.4
     - 66,304 gathers: 34,188 single at 6 cycles, 32,116 straddled at 7
   * - bad inputs
     - each caught
     - 16.7
     - first lines below

.. code-block:: text

   FAIL changed_cell: differs from sky130 at line 1: '4513 6d2be5ff70ae14dc 0' where sky130 has '4513 6d2be5ff70ad14dc 0'
   FAIL delayed_stimulus: differs from sky130 at line 1: '4514 6d2be5ff70ad14dc 0' where sky130 has '4513 6d2be5ff70ad14dc 0'
   CHECK FAIL vox_last unknown at 19.2 ns, cycle 2
   CHECK FAIL chain 0: 438 of 861 bits wrong and 0 unknown at a length of 795
   CHECK FAIL chain 1: 428 of 860 bits wrong and 0 unknown at a length of 796
   CHECK FAIL lane 0: a single gather took 9 cycles to the voxel port at cycle 4462

What the checks leave out
-------------------------

* Cycle match: one workload on the standard grid, with no register access
  while words stream, no reset after the first and no early ``cam_first``.
  Timing is left to the sign-off command, since every run is zero-delay.
  The ``routed`` set holds netlists without parasitics or SDF.
* Four states: the RTL and the synthesized netlists only, one workload,
  and the register port only at the start and the end. The bad input is
  an RTL edit.
* Scan shift: shift alone. Capture, the SRAMs and the clock gates'
  function outside shift are not tested, and the chains' order of flops is
  not compared with the chain lists.
* Latency: the RTL alone and the standard grid, which has no zero voxels.
  The probe depends on the names of the gather scheduler's issue flags and
  of the bank wrapper's ``read_enable``, and fails to build if they change.
