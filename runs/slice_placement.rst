First slice placement
=====================

The first synthesis of ``filter_slice`` at a pending table of 32 entries
(19,961 cells, 5,006 flops) was placed in the planned outline with the four
presence macros along the far edge and every signal pin on the band edge.
Three problems were found in these runs and fixed before the slice was
placed again at 41 entries.

Outline
-------

In the planned core of 100.2 um height the placed cells (scan flops,
buffers and taps included) filled 54.1%, above the 52% target. Run
``slice-layout/real1`` reported::

   PASS utilization            54.1% of 12138 um2 (23289 cells, 5 macros), 52 +- 3 wanted
   worst slack max 87.89

The core was raised to 386 rows (104.2 um), which brought the placement to
the target in ``slice-layout/real4``::

   PASS utilization            52.0% of 12629 um2 (23379 cells, 5 macros), 52 +- 3 wanted
   worst slack max 55.33

The slack fell by 32.6 ps in the taller outline, a change that was
not traced path by path. The die was later set to 132.4 by 105.6 um for 41 entries (commit
``917cab0``).

Pin-face hotspot
----------------

A trial global route of the placed slice peaked at 106% in one gcell in
front of a presence macro's M4 pin face, where placement had packed cells
to its target density. Partial placement blockages of 40% density, from
2.6 to 6 um in front of each presence macro's pin face, took that gcell
below the peak found elsewhere (96 to 97%, in the logic under the pins) at
the same setup slack (commit ``e71f6de``). The congestion figures come
from that commit. The trial route's report was not kept.

Macro orientation
-----------------

The fakerams' read data pins are the lowest third of the pin edge. With
the macros in MY and R0 the read data left 20 to 40 um from the compare
logic, and the macro-to-compare paths were the slice's worst. Turned to
R180 and MX, the pin edges still face the channels and the read data leaves
at the top (commit ``db82987``). Run ``slice-layout/flip`` against
``slice-layout/real5``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``real5`` (MY, R0)
     - ``flip`` (R180, MX)
   * - macro-to-compare slack, SS
     - 72.7 ps
     - 99.2 ps
   * - worst setup slack, SS, ideal clocks
     - +56.4 ps
     - +78.1 ps
   * - worst hold slack, SS, ideal clocks
     - +16.0 ps
     - +16.6 ps
   * - trial global route, overflowing tracks
     - 1
     - 0
   * - utilization
     - 51.9%
     - 51.9%

Every slack here passes through an SRAM macro or ends at one, and rests
on the macros' typical-only view, so it is an estimate. The floorplan
check of ``flip`` still failed its pin-face density item (2 of 4 presence
macros with a blockage of 50% or less), which the later settings cleared.
The macro-to-compare slacks come from the commit message, not from a kept
report.
