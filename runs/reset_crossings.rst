Reset crossings on the synthesized top
======================================

The sign-off's crossings check was run alone on the synthesized top to
draft its crossing entries. Beside two register-bridge echoes that lacked
an entry (listed since), it found the raw ``core_rst_n`` pin reaching the
core registers in functional mode. Run ``setup/probe_top_3``::

   fail reset/core_rst_n: core_rst_n to g_cpl[0].u_cpl_port.cpl_valid: stage 1 of 2
   (g_cpl[0].u_cpl_port.cpl_valid) must feed one flip-flop of its own clock and
   nothing else, ... and 2399 more

Its crossings table lists 2,427 registers reached from the pin. The commit
that fixed it quotes 2,561 registers from its own probe, which was not
kept.

Cause
-----

Two paths were found. The pin cleared both synchronizer stages
asynchronously, and synthesis had built the test-mode multiplexer of
``reset_sync`` with a consensus term that passed the pin to the output
whatever ``test_mode`` was. Case analysis on ``test_mode`` does not cut a
consensus term, so the check saw the raw reset at every register that the
synchronized reset drives.

Fix
---

The bypass was rebuilt from an INV, an OR2 and an OA21 cell, so that
synthesis cannot restructure it, and the first stage alone sampled the pin
(commit ``39371c8``). Run ``xprobe`` then passed crossings 10 of 10.
A second probe, ``xprobe2``, put the asynchronous clear of both
stages back with the cell-built bypass kept, and also passed 10 of 10,
with the pin reaching only the eight synchronizer stages. So the consensus
term was the only path, and asynchronous assertion was restored (commit
``6076423``).

.. list-table::
   :header-rows: 1

   * - run
     - reset synchronizer
     - registers reached from the pin, functional mode
     - crossings
   * - ``setup/probe_top_3``
     - clears both stages, synthesized bypass
     - 2,427
     - fail
   * - ``xprobe``
     - pin sampled by the first stage, cell-built bypass
     - synchronizer stages only
     - 10 of 10
   * - ``xprobe2``
     - clears both stages, cell-built bypass
     - 8 synchronizer stages
     - 10 of 10

Still failing
-------------

The sign-off run of the routed top (``snoop_filter/signoff_r1``) fails
``reset/core_rst_n`` again. Its crossings table lists 2,435 registers
reached from the pin (748 in the root ports, 640 in the ordering tracker,
440 in the slice sides), together with the slices' ``core_rst_n`` pins.
The layout's netlist therefore reopens a path that the synthesized netlist
does not have. This has not been diagnosed. The check is structural only,
and the bench does not cover a reset that is released near a clock edge.
