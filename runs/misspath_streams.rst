Miss path over random streams
=============================

The Rates table gives 1.000 filter snoops a cycle for the miss-path run,
whose requests take the slices and sets in a fixed order. Other streams of
the same kind of traffic read slightly less, and the table now says so.

Run
---

A scratch copy of the testbench (not committed) drew each request of the
miss-path run at random: a new line in a random slice and set, half of
them writes, snoop-dones two to six cycles and I/O cache dones one to four
cycles after their messages, every credit returned one cycle after use. Filter snoops
were counted over 8,192 cycles after 3,000 cycles of settling, at seeds 1
to 40 with ``core_clk`` at 1.052 ns for odd seeds and 1.176 ns for even
ones, in Verilator.

.. list-table::
   :header-rows: 1

   * - RTL
     - filter snoops a cycle, 40 streams
     - streams below 1.0000
   * - release 2.0.1 (``1189ac5``)
     - 0.9979 to 1.0000
     - 13
   * - release 2.0.2 (``cc09609``)
     - 0.9982 to 1.0000
     - 13

Cause
-----

In the cycles without a filter snoop, the root ports' FIFOs are full and
their heads wait for one or two slices with full request queues, while the
other slices have no miss left to send, and a slice sends at most one
filter snoop every two cycles. This is the head-of-line blocking at the
root-port FIFOs that the specification lists under Known weaknesses. The
requirements set no rate for misses, so the design stands.

Not checked
-----------

- The bench's own ``misspath`` run, with its fixed order, still reads
  1.000; the random streams are not part of the repository.
