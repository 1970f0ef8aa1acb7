First synthesis, counted by unit
================================

The full-size RTL (ROWS = 8, ten SRAMs) was synthesized at the slow corner
with registers kept, and `make unit-cells` counted the cells of each unit.
The netlist has 135,769 cells and 44,471 flops, 1.58 times the plan's estimate
of 86,100 cells. The design was neither padded nor cut.

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - cells each
     - estimate
     - ratio
   * - ingest
     - 2
     - 6,858
     - 4,000
     - 1.71
   * - asynchronous FIFO
     - 2
     - 2,393
     - 2,900
     - 0.83
   * - feed
     - 1
     - 2,080
     - 1,500
     - 1.39
   * - row engine
     - 8
     - 3,624
     - 5,000
     - 0.72
   * - bank
     - 8
     - 2,070
     - 600
     - 3.45
   * - link stage
     - 7
     - 9,349
     - 2,600
     - 3.60
   * - tracklet writer
     - 1
     - 555
     - 1,000
     - 0.56
   * - tracklet buffer
     - 1
     - 548
     - 1,200
     - 0.46
   * - configuration
     - 1
     - 2,552
     - 2,500
     - 1.02
   * - pass-through
     - 1
     - 264
     - 300
     - 0.88

Most of the excess is in the link stages and banks. Each link stage holds its
claim and chain table of 64 entries of 22 bits in flops (about 6,300 cells of a
stage), which the plan's estimate did not count. Each bank answers six count
lookups combinationally (about 1,400 cells of a bank). Both are candidates for
a smaller implementation, for example one count lookup port read over several
cycles, but neither was changed here.

The larger netlist moved the outline. At 56% starting utilization of cells,
taps and macros over the core (flops counted at their scan-twin area), the
3:2 core is 3,690.12 x 2,458.88 um, against the planned 3,370 x 2,250 um.
