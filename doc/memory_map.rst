Isabela-DSR memory map
======================

The design holds two kinds of memory, the slab banks of the lanes and the
voxel FIFOs of the top, and reaches each only through its wrapper. A wrapper
has the same module name and ports on both kits (``rtl/ihp/`` and
``rtl/sky130/``). Every memory is a two-port macro with one write port and one
read port on ``clk``. On IHP SG13G2 each wrapper holds one macro. On sky130 a
slab bank is built from two macros and a FIFO uses half of one.

Memories
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - words x bits
     - count
     - IHP SG13G2 macro
     - size (um)
     - sky130 macros
     - size (um)
   * - ``slab_bank``
     - 1024 x 32
     - 16 (4 per lane)
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 685.49 x 385.37
     - two ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.1 x 416.54 each
   * - ``fifo_ram``
     - 256 x 16
     - 4 (top)
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 419.95 x 136.97
     - one ``sky130_sram_1kbyte_1rw1r_32x256_8``, bits 15 to 0 used
     - 479.78 x 397.5

Sizes are width by height from the macros' LEF views. The sky130 slab bank
takes ``read_address[9]`` and ``write_address[9]`` as the macro select, 0 for
``u_sram_lower`` (words 0 to 511) and 1 for ``u_sram_upper`` (words 512 to
1023), and bits 8 to 0 as the macro address. Its read data are chosen by a
register that loads ``read_address[9]`` in every read cycle.

Ports and ties
--------------

Port A of the IHP macro and port 0 of the sky130 macro write. Port B and port 1
read. The other pins are tied as below.

.. list-table::
   :header-rows: 1

   * - function
     - IHP SG13G2
     - sky130
   * - write
     - ``A_MEN`` = ``A_WEN`` = ``write_enable``, ``A_REN`` = 0
     - ``csb0`` = not (``write_enable`` and half selected), ``web0`` = 0
   * - read
     - ``B_MEN`` = ``B_REN`` = ``read_enable``, ``B_WEN`` = 0, ``B_DIN`` = 0
     - ``csb1`` = not (``read_enable`` and half selected)
   * - masks
     - ``A_BM`` and ``B_BM`` all ones
     - ``wmask0`` = 1111 (slab bank), 0011 (FIFO)
   * - unused data
     - ``A_DOUT`` left open
     - ``dout0`` left open, FIFO ``din0[31:16]`` = 0
   * - timing adjust
     - ``A_DLY`` = ``B_DLY`` = 1, as the datasheet requires
     - none
   * - BIST
     - ``A_BIST_*`` and ``B_BIST_*`` all 0, so ``*_BIST_EN`` = 0
     - none

Chip selects and ``web0`` on sky130 are active low. The upper half of every
FIFO word on sky130 is masked, never written and never read.

Timing
------

A read takes one cycle on both kits. Address and ``read_enable`` are sampled
at a rising edge of ``clk``, and the data are captured at the next rising edge.

.. list-table::
   :header-rows: 1

   * - figure
     - IHP 1024x32
     - IHP 256x16
     - sky130 32x512
     - sky130 32x256
   * - corner
     - slow_1p08V_125C
     - slow_1p08V_125C
     - TT_1p8V_25C (only one)
     - TT_1p8V_25C (only one)
   * - read data after
     - rising edge
     - rising edge
     - falling edge
     - falling edge
   * - clock to output (ns)
     - 7.30 to 7.71
     - 4.97 to 5.39
     - 0.38 to 0.53
     - 0.34 to 0.48
   * - input hold (ns)
     - up to 1.38 (address)
     - up to 1.38 (address)
     - -0.06
     - -0.06

The clock-to-output ranges span the Liberty tables (clock slew 8 to 595 ps,
load 0.8 to 64 fF for IHP). With the 5% late derate and 0.2885 ns of setup
uncertainty, a 1024x32 read leaves about 1.2 ns of the 9.615 ns period for
wire and setup at the capturing register, so its read data go into a register
with no logic in front. The 256x16 leaves about 3.7 ns.

Clock cells
-----------

.. list-table::
   :header-rows: 1

   * - wrapper
     - IHP SG13G2
     - sky130
   * - ``clock_gate``
     - ``sg13g2_slgcp_1`` (``GATE``, ``SCE``, ``CLK``, ``GCLK``)
     - ``sky130_fd_sc_hd__sdlclkp_1`` (``GATE``, ``SCE``, ``CLK``, ``GCLK``)
   * - ``clock_mux``
     - ``sg13g2_mux2_1`` (``A0``, ``A1``, ``S``, ``X``)
     - ``sky130_fd_sc_hd__mux2_1`` (``A0``, ``A1``, ``S``, ``X``)

``test_enable`` drives ``SCE`` and is tied to ``scan_en``. Neither kit has a
clock mux cell, so both use the plain two-input mux, with ``select`` = 1 giving
``clk1``. The test bypass of ``reset_synchronizer`` is the same mux cell
(instance ``u_bypass``), to keep it out of the reset logic in synthesis.

Revision code
-------------

From release 1.1 the ``REVISION`` register reads its field from a wrapper of
its own.

.. list-table::
   :header-rows: 1

   * - wrapper
     - IHP SG13G2
     - sky130
   * - ``revision_code``
     - ``sg13g2_tiehi`` (``L_HI``) and ``sg13g2_tielo`` (``L_LO``), one pair
       for each of the eight field bits, instances ``u_kit0_high`` to
       ``u_metal3_low``
     - none, the field is driven to 0

On IHP each bit's net is joined to one cell of its pair and the other cell's
output is left open, so that a metal-only change can move a bit. The
wrapper's hierarchy and cells are kept through synthesis, so the constants
are not folded into the read mux.

Model differences and design rules
----------------------------------

The simulation models of the two kits differ in two cases. Each gives a rule
that the RTL keeps, so that both builds give the same voxel stream cycle for
cycle.

.. list-table::
   :header-rows: 1

   * - case
     - IHP SG13G2 model
     - sky130 model
     - design rule
   * - cycle without a read
     - read data hold the last word read
     - read data go unknown just after the rising edge
     - read data are captured at the rising edge after the read, never later
   * - read and write of one word in one cycle
     - the read returns the old word
     - write and read act at the falling edge in two processes, whose order
       the simulator picks, and the model prints a warning
     - no design path depends on a same-word read and write
