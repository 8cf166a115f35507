L4: lane outline for FRACTION_BITS 10, first SIGNOFF PASS
=========================================================

With ``FRACTION_BITS`` at 10 the lane's netlist grew, and the floorplan check
failed on starting utilization: 60.7% of the core less the banks against the
specification's 56%. The outline was recomputed as ``floorplan.rst``
describes, to a core of 1,468.32 x 979.02 um (3,059 sites by 259 rows). The
channel between the bank columns widened from 82.03 to 96.91 um and the logic
band from 196.94 to 208.28 um.

The same layout passed the whole sign-off run once the testbench had caught up
with the design. An earlier run on this layout failed bench, gatesim,
coverage and mutants, because the stalls run had found ``cam_ready`` falling
at beat 1 of a plane (fixed in the pixel distribution, commit ``fc3e01f``).

.. list-table::
   :header-rows: 1

   * - figure
     - L3
     - L4
   * - starting utilization
     - 60.7% (check failed)
     - 55.7%
   * - setup WNS at slow, func (ns)
     - +0.866
     - +1.168
   * - hold at fast, func and shift (ns)
     - +0.096
     - +0.077
   * - hold at slow (ns)
     - +0.321
     - +0.271
   * - clock skew, latency (ns)
     - 0.13, -
     - 0.129, 1.401
   * - standard-cell area (um2)
     - 228,560
     - 228,232
   * - static IR drop
     - 1.05 mV
     - 0.61 mV (0.05% of 1.2 V)
   * - power at the workload (mW)
     - 15.8
     - 15.6, 9.7 of it in the banks
   * - router and DRC markers
     - 0, 0
     - 0, 0

The run was ``signoff run signoff/dsr_lane.toml -j 8 --record`` at commit
``d50ff7b``, 405 s. Its last lines:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 217 s
   PASS  power        3 of 3 items passed, 249 s
   PASS  bench        14 of 14 items passed, 283 s
   PASS  ir           2 of 2 items passed, 294 s
   PASS  gatesim      22 of 22 items passed, 297 s
   PASS  coverage     3 of 3 items passed, 316 s
   PASS  mutants      2 of 2 items passed, 346 s
   PASS  drc          3 of 3 items passed, 405 s
   SIGNOFF PASS dsr_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Mutants were 93% over all modules and 100% in control logic. The drop is
measured with the lane's TopMetal1 pins as ideal supplies, so the top's share
adds to it. Metal density was not checked.
