Slice sign-off pass
===================

The routed slice of :doc:`slice-route-1` (layout of commit 1858697) was signed off with
``signoff run signoff/riu_slice.toml -j 7`` at commit 3ae16c7, after a run with ``--record`` had written
its figures to ``runs/signoff.csv`` and the last pending row had been dropped. Its last line:

.. code-block:: text

   SIGNOFF PASS riu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, worst mode and corner
     - +62.1 ps
     - >= 0
   * - hold slack, worst mode and corner
     - +11.2 ps
     - >= 0
   * - clock insertion delay at SS
     - 173.9 ps
     -
   * - register clock skew
     - 22.5 ps
     -
   * - port registers from their mean arrival
     - 10.1 ps
     - 30 ps (5% of the period or 30 ps)
   * - clock-pin slew at TT
     - 32.9 ps
     - 60 ps
   * - static IR drop
     - 0.57%
     - 1.0%
   * - power on the workload at TT
     - 44.4 mW (36.2 mW of it from the memories' Liberty)
     -
   * - placed cells, utilization of the core
     - 22,205, 54.2%
     -
   * - router markers, DRC markers beyond stock blocks
     - 0, 0
     - 0
   * - synthesized cells
     - 18,417
     - 75,000 (1.5 x the locked 50,000)

Not applicable, with sign-off's reasons: the kit has no antenna rules, no view is listed for ``rebuilt``,
nothing is frozen, no macro of the slice is a hardened block, and its configuration sets no goal or fault.
Timing through the memories rests on their typical-only Liberty with a 10% derate, and their power on
that Liberty alone, so those figures are estimates. Flat timing of the slice inside the top has not been
run yet.
