Static IR drop of the top
=========================

The top's whole run ``signoff/snoop_filter`` failed its static drop with
2.14% on VDD and 2.19% on VSS against the top's 2.0%, where the earlier
run ``snoop_filter/signoff_r1`` had read 0.21%. The grid now has M7 and M8
straps of each net every 5.4 um, and the drop is 1.54% on VDD and 1.16% on
VSS (run ``so_ir_2``). Runs are named by their folder under ``build/``.

Why the figure grew tenfold
---------------------------

Both runs fed the grid at the same points and through the same grid. The
222 VDD and 228 VSS feed points of ``power_sources.toml`` had not changed
since commit ``ef5d920``, made before either run, the slice's abstract had
the same hash in both, and the VDD networks held 1,107,424 and 1,105,735
resistors. What changed is the power that the runs counted:

.. list-table::
   :header-rows: 1

   * - figure
     - ``snoop_filter/signoff_r1``
     - ``signoff/snoop_filter``
   * - power, TT
     - 11.9 mW
     - 246.2 mW
   * - power of the eight slices
     - 0
     - 234.3 mW (29.28 mW each)
   * - worst VDD drop
     - 1.40 mV at a band clock buffer
     - 15.0 mV at ``u_slice0``
   * - worst VSS drop
     - 1.49 mV at a band clock buffer
     - 15.3 mV at ``u_slice6``

A hardened block counts with the power of its own sign-off run, found under
``build/signoff``. When ``signoff_r1`` ran there was no such run of the
slice, and its levels item says so::

   fail filter_slice: no run of its own has judged this GDS

Its power item then took the slices at what their Liberty states, which is
nothing, so 0.21% was the drop of the top's own cells alone. The whole run
found the slice's run and counted each slice at 29.28 mW, so it was the
first to put the slices' current through the top's grid. That is also 2.25
times the 13 mW a slice that the placed estimate of the specification
assumed. The first run of this change, ``so_ir_1``, repeated the mistake,
since this checkout had no slice run under ``build/signoff``. It read 11.9 mW
and 0.20%, and is not a figure of the grid. For ``so_ir_2`` and ``so_ir_3``
the slice's passing run ``filter_slice/signoff_r7`` was copied to
``build/signoff/filter_slice``.

Where the drop builds up
------------------------

The analysis takes a slice's current at the middle of each of its M6 supply
pins, which run the whole 132.4 um width of the slice, 0.288 um wide. The
top's M7 straps land on them every 10.8 um for each net, so the middle of a
pin can lie 5 um from a strap of its net. At ``u_slice0`` the nearest VDD
straps stood at x 66.15 and 76.95 um, and the pin's middle at 70.28 um. From
the sign-off's current file, for the pin at y 54.627 um (in amperes)::

   M6,66.1500,54.6270,M6,70.2840,54.6270,2.436e-03
   M6,66.1500,54.6270,M7,66.1500,54.5700,2.337e-03
   M6,70.2840,54.6270,M6,76.9500,54.6270,1.030e-03

The 4.13 um of pin at 1.32 ohm a um carry 2.4 mA. The share of each level
in the worst VDD drop was taken with ``make top-ir-levels``, which reads the
routed DEF with the sign-off's feed points, supply and resistances and
raises each level's resistance by 10% in turn. Its shares add up to the
drop, and it reads the whole run's layout within 0.6 mV of the sign-off
(14.43 mV on VDD, 15.28 mV on VSS).

.. list-table::
   :header-rows: 1

   * - level
     - grid of the whole run, at ``u_slice0``
     - present grid, at ``u_slice6``
   * - M6, the slice's supply pin
     - 8.85 mV
     - 4.53 mV
   * - V6
     - 0.27 mV
     - 0.20 mV
   * - M7
     - 1.06 mV
     - 0.79 mV
   * - V7
     - 0.15 mV
     - 0.11 mV
   * - M8
     - 2.24 mV
     - 3.11 mV
   * - V8
     - 0.18 mV
     - 0.17 mV
   * - M9
     - 1.35 mV
     - 1.34 mV
   * - M1 to M5 and V1 to V5, the rest
     - 0.33 mV
     - 0.27 mV
   * - worst VDD drop
     - 14.43 mV
     - 10.52 mV

Three fifths of the drop lay in the slice's own pins, between the top's
straps and the pins' middles, and the spread over M8 and M9 from the bumps
made most of the rest. At ``u_slice0`` a VDD feed point lay right above the
strap at x 66.15 um. At ``u_slice6`` the nearest one lies 11.5 um away
(x 508.95 um), so M8 takes a larger share there. The slices' pins and macros were not
changed, and the slice's drop stays 0.73% (VDD) and 0.75% (VSS) within its
1.0% (``filter_slice/signoff_r7``).

Fix
---

The top's M7 and M8 straps of each net now stand every 5.4 um, with the
same widths and via arrays. A pin's middle then lies at most 2.7 um from an
M7 strap of its net, and M8 halves the lateral run from each bump's straps.
M8 carries no signals. The M7 straps now close about a quarter of the M7
tracks instead of an eighth, and the routed top uses at most 134 of the
2,068 M7 tracks over a slice (``u_slice4``). The bumps and their feed
points are those of the specification, unchanged.

.. list-table::
   :header-rows: 1

   * - grid (M7, M8 pitch of each net)
     - layout
     - analysis, VDD / VSS
     - sign-off, VDD / VSS
     - run
   * - 10.8 um, 10.8 um
     - of the whole run
     - 14.43 mV / 15.28 mV
     - 2.14% / 2.19%
     - ``signoff/snoop_filter``
   * - 5.4 um, 10.8 um
     - ``snoop_filter/layout``
     - 12.67 mV / 10.84 mV
     - no slice power counted
     - ``so_ir_1``
   * - 5.4 um, 5.4 um
     - ``snoop_filter/layout_m8``
     - 10.52 mV / not run
     - 1.54% / 1.16%
     - ``so_ir_2``

In ``so_ir_2`` the worst points are::

   pass drop/VDD: 1.541 % (at most 2), 10.8 mV at u_slice6 (497.436, 54.627)
   pass drop/VSS: 1.1631 % (at most 2), 8.14 mV at u_slice4 (355.02, 56.943)

Both layouts routed with no violation of the detailed router, and the
layout of the present grid ends at +69.8 ps of setup slack in its final
report. With the pending rows of the drop removed, ``so_ir_3`` on the same
layout ends ``PASS ir, 2 of 2 items passed`` with the same figures.

Not checked
-----------

Only the ir item was run on the new layout. Timing, DRC, LVS and the rest
of the sign-off were not, and the denser V6, V7 and V8 arrays have not been
through the sign-off's DRC deck. Current density was not judged. The level
shares were taken for VDD only. The analysis of the VSS drop on the present
grid was not run. The placed estimate of ``make top-ir`` still takes 13 mW a
slice for the macros, so it reads low against the sign-off.
