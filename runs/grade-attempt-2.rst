Release 2.0 attempt 2: reset copies and a wider grid
====================================================

What changed and why
--------------------

- Copies of the core data reset synchronizer's last stage by the sampler ingress, the reassembly and the
  unique list, each sampling the first stage (the fix that the plan's review G1 proposed), against
  attempt 1's reset class.
- The top's grid for 1.2 times the current: M7 straps of 1.088 um (from 0.544), M8 of 2.0 um (from 1.6)
  and M9 of 2.4 um (from 1.6), at the same pitches and centres.

The top alone was laid out again from attempt 1's slice (2026-12-26, 17:32 to 17:45 UTC).

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - attempt 1
     - attempt 2
   * - clock tree, setup (SS)
     - -110.9 ps
     - -259.6 ps, 68 endpoints
   * - global route
     - -42.8 ps
     - -131.7 ps, 27 endpoints
   * - detailed route
     - -16.6 ps
     - -51.5 ps, 9 endpoints
   * - clock insertion (SS, routed)
     - 533 ps
     - 502 ps mean, 47.7 ps skew

Failing paths
-------------

The reset class was gone, but the sequencer's registers in the hub now failed from the spine's ports and
status register::

    u_sequencer.phase[0]$_DFFE_PP_/D            1247.70 1299.15  -51.45 (VIOLATED)
    u_sequencer.cmd_code[0]$_DFFE_PP_/D         1238.43 1284.55  -46.12 (VIOLATED)
    u_sequencer.slice_base[45]$_DFFE_PP_/D      1294.31 1337.60  -43.29 (VIOLATED)

``uniq_ready`` and ``edge_ready`` reach the sequencer's phase, command and status registers through the
end-of-link decision, and the prefix sum runs from the spine's status register, each across the slice row
in one cycle. The slew stage (``make eco-top``) also stopped with 3 pins over their limit behind drivers of
the largest size, so the attempt ended before the final stage.

The reviewer of the grade plan then showed that the copies make the synchronizer's first stage feed four
flops, which sign-off's reset scheme forbids (review G6). They were dropped in attempt 3.

What was not kept
-----------------

The databases and pictures were overwritten by attempt 3.
