T4: crossing schemes listed, first SIGNOFF PASS of the top
==========================================================

Run T3 left four items of the top's whole sign-off open, none of them in the
layout. ``structure`` found ``reg_wdata[31:24]`` unread, which is right,
because no register has a writable field above bit 23. ``crossings`` found
1,881 crossings without a scheme, and took the register port's inputs, which
are timed against ``reg_clk``, for asynchronous ones. In ``shift`` it found
``reg_rst_n`` reaching the register port's flops without its synchronizer,
which ``test_mode`` bypasses by design. ``levels`` read a lane run that had
failed on the testbench, and ``record`` had no row for the top.

The configuration now names the request and acknowledge levels as
synchronizers, the request bundle and the read data as qualified by them, and
the resets as synchronized in ``func`` and direct in ``shift``. The unread bits
are listed. The layout is that of T3, unchanged. The lane's run L4 had passed
in the meantime.

.. list-table::
   :header-rows: 1

   * - item
     - T3
     - T4
   * - structure
     - FAIL, 8 unread inputs
     - PASS, 8 listed
   * - crossings
     - FAIL, 3 of 6 items
     - PASS
   * - levels
     - FAIL, lane run failed
     - PASS
   * - verdict
     - SIGNOFF FAIL, 27 passed
     - SIGNOFF PASS, 30 passed

The run was ``signoff run signoff/isabela_dsr.toml -j 8 --record`` at commit
``e217296``, 535 s. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, slow / fast (ns)
     - +1.099 / +3.316
   * - hold, func, slow / fast (ns)
     - +0.424 / +0.128
   * - hold, shift, slow / fast (ns)
     - +0.345 / +0.098
   * - clock latency, skew, port skew (ns)
     - 2.500, 0.317, 0.234
   * - clock-pin slew at typical (ps)
     - 110
   * - die, core (mm2)
     - 7.023, 6.794
   * - top's own cells, all levels' cells
     - 3,296, 48,400
   * - standard-cell area of the top (um2)
     - 133,952
   * - power at the workload (mW)
     - 71.2, 65.5 of it in the lanes and FIFOs
   * - static IR drop
     - 0.9 mV (0.075%)
   * - mutants, all and control (%)
     - 90, 90
   * - router and DRC markers
     - 0, 0

.. code-block:: text

   PASS  drc          3 of 3 items passed, 503 s
   PASS  mutants      2 of 2 items passed, 535 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS isabela_dsr: 30 passed; not applicable: frozen, rebuilt, faults, record

The drop is measured with the top's TopMetal2 pins as ideal supplies. Metal
density was not checked: the TopMetal2 stripes cover about 13% against the
kit's minimum of 25%, so the die needs fill before tape-out.
