First synthesis of the full RTL
===============================

The first ORFS synthesis of the complete RTL, with two MAC lanes, at the SS corner with
``ASAP7_USE_VT = LVT RVT SLVT``, an empty adder map and ``-noabc``. The register-file Liberty
is our own, generated from the LEF, so the macro timing is an estimate.

From ``synth_stat.txt``::

    56694 1.11E+04 cells
       4 2.75E+03   fakeram_256x64
       4   936.32   fakeregfile_64x64
    Chip area for module '\vpu': 11128.348840
      of which used for sequential elements: 2710.713600 (24.36%)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 56,686
   * - flip-flops (DFFHQNx1)
     - 9,296
   * - clock gates
     - 114
   * - buffers
     - 4,640
   * - SLVT cells
     - 9,244 (16.3%)
   * - standard-cell area
     - 7,383 um2

The count is 13% over the planned 50,000 cells and the flip-flops are about 50% over the
6,000 that the outline estimate assumed. The flip-flops come mostly from the op queues
(1,515), the LSU (1,633), the MAC pipe (1,494), the ALU (800) and the return FIFO (541). The
next run decides the number of MAC lanes from this count.
