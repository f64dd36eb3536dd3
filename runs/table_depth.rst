Pending-table depth
===================

``PT_DEPTH`` is the sizing parameter of the filter. The slice was
synthesized at the slow corner at eight depths from the same RTL (runs
``d32`` to ``d48``), and the depth whose total came nearest the
plan's 209,000 cells was set in the package (commit ``c042df1``). The
total is eight slices plus the top's 28,541 cells.

.. list-table::
   :header-rows: 1

   * - ``PT_DEPTH``
     - slice cells
     - slice flops
     - slice cell area
     - setup slack (e)
     - filter cells
   * - 32
     - 19,155
     - 4,792
     - 5,833 um2
     - -30.0 ps
     - 181,781
   * - 36
     - 21,250
     - 5,098
     - 6,076 um2
     - -65.9 ps
     - 198,541
   * - 38
     - 21,842
     - 5,250
     - 6,185 um2
     - -103.5 ps
     - 203,277
   * - 40
     - 22,194
     - 5,402
     - 6,273 um2
     - -61.6 ps
     - 206,093
   * - 41
     - 22,379
     - 5,478
     - 6,323 um2
     - -10.8 ps
     - 207,573
   * - 42
     - 22,767
     - 5,554
     - 6,365 um2
     - -120.0 ps
     - 210,677
   * - 44
     - 23,506
     - 5,706
     - 6,470 um2
     - +4.6 ps
     - 216,589
   * - 48
     - 26,994
     - 6,010
     - 6,780 um2
     - -57.5 ps
     - 244,493

Depth 41 gives 207,573 cells and depth 42 gives 210,677, so 41 is the
nearer. The slack at synthesis does not follow the depth and was not used
to choose it. At 41 the worst path ran from one entry's kind to another's
unsent flag (``u_pending.unsent[37]``, -10.8 ps), which commit ``39a3029``
later removed. Slack figures are synthesis estimates and rest on the
macros' typical-only view where a path touches a macro.

Since this sweep the slice has grown to 23,803 cells at 41 entries (rules
from the protocol models, the six-entry completion FIFO and the age
matrices), which puts the filter at 218,965 cells, about 5% over the plan.
No sweep was made again at the present RTL.
