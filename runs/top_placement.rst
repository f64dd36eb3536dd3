First top placement
===================

The top was first placed with a provisional slice view (121 by 100 um,
pins on the band edge). Run ``top_layout/run1`` reached +74.6 ps of setup
slack at the slow corner with ideal clocks, no gcell of the band over
capacity and a worst band cut of 86% of the raw horizontal tracks
(commit ``ab7f8a9``).

Placement guides
----------------

Guides that held the registers and gates of each unit (a root port, for
example) in a box over its slice column were tried in ``top_layout/run2_guides``. The placer closes a
guide's box to all other cells, so the band's middle was squeezed::

   worst slack max 10.7
   M2: 604 of 419528 gcells over capacity
   M4: 850 of 419528 gcells over capacity
   M6: 566 of 419528 gcells over capacity

Slack fell from +74.6 to +10.7 ps and 2,045 gcells went over capacity
(M2 to M7 together). The guides were dropped and never committed.

Boundary registers
------------------

Placed with the slice's own view, the top failed at the slow corner with
ideal clocks: -93.6 ps of worst slack and -966 ps of TNS. The failing
paths started at slice outputs, which entered the arbiters without a
register on the top side, and at root-port inputs, which passed the FIFO
and ready logic before their first flop. The report of that run was overwritten, and these figures come
from commit ``655f271``.

The fix was made in the RTL (commit ``655f271``). Every slice output now
lands in a two-entry FIFO beside its slice whose head is written straight
from the slice pins, the arbiters work from these heads in one cycle,
credit counters are thermometer flags, and the root-port and fabric FIFOs
drive ready from registers. The snoop path stays at 10 cycles and
completions take one cycle more. Run ``top_fix2/b``::

   tns max 0.0
   wns max 0.0
   worst slack max 37.6
   worst band cut at x 251.4 um: 3180 of 3306 horizontal tracks, 96.2 %

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - ``top_fix2/b``
   * - worst setup slack, SS
     - -93.6 ps
     - +37.6 ps
   * - TNS
     - -966 ps
     - 0
   * - top cells (synthesis)
     - 28,944
     - 28,541
   * - top flops
     - 9,702
     - 9,223
   * - gcells over capacity
     - not kept
     - 122 (all edges with free tracks)

The number of failing endpoints before the fix was not kept. Hold was not
timed in these placed runs, and the band cut of 96.2% was left for the
routing runs (see ``top_routed.rst``).
