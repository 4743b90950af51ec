First passes of the top-level bench
===================================

The bench (twelve runs) was first built under sign-off on the RTL of commit 3dc21c6 with the slice's
configuration (``signoff run signoff/riu_slice.toml --only lock,design,bench``). No run passed:

.. code-block:: text

   fail run/test=workload: BENCH FAIL test=workload: 1 failed checks, after: CHECK FAILED at 133.872 ns
   (clk cycle 134): workload: STATUS 00000000 right after START, expected BUSY or DONE alone

Diagnosis and fixes, each seen to fail on the older RTL:

- A STATUS read right after a START returned the previous snapshot (specification review P5). The core side
  now flips a bit in the status word for every START that the sequencer has acted on, accepted or refused,
  and reads of core registers wait until the fabric's copy has caught up.
- ``edge_valid`` and ``uniq_valid`` were high in the first cycle of a core data reset (P7); they are now
  gated with the core reset like ``smp_ready``. Seen in reset_core at cycles 3193 and 6839.
- After an accepted START, STATUS and UNIQUE_COUNTn showed the previous batch's errors and counts until each
  slice had cleared; the sequencer now reads them as 0 until the slice has taken START.
- The round-trip assertion fired on a beat that met a bank conflict and a slice's slow path
  (small_odd, seed 8); the exemption is written above the assertion.

After commit ca3c165 all twelve runs pass under sign-off at the top (bench 16 of 16 items) with
``bench_batch_cycles`` 4536, ``bench_scatter_ids_per_cycle`` 4 and ``bench_alarm_cycles`` 3, and the seeds
1 to 20 of each run pass in the simulator.
