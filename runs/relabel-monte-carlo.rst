Relabel stall Monte Carlo and cycle tie
=======================================

Design review P2: the relabel lanes stalled 2 cycles (a stop and an answer cycle) for every lookup whose
home set had spilled, also when the key was then found at home or in the overflow store. Commit 186747a
takes that stall out: a lane holds both lanes only when its key is in neither its home ways nor the store
and its home set has spilled. This record ties the reference model's cycle model to the RTL and then runs
it on 200,000 nominal batches with the lanes before and after the change.

Cycle model tied to the RTL
---------------------------

``make cycle-tie`` on commit d342357 (RTL of commit 3708b30) runs the bench in the simulator with
``+cycle_trace`` on the model's 12 nominal cases (4,096 edges, 1,024 uniformly spread unique IDs; seeds 1 to
10, 84 and 91, the last two with displaced keys), a case that fills one slice's ID buffer, the nine batches of
the overflow run, the ``spill_found`` run and the workload. The model reads each batch and the sampler's
offers and ready levels that the bench drew, and predicts every transfer and ``BATCH_CYCLES``:

.. code-block:: text

   cycles.log nominal_1: BATCH_CYCLES 4606, model 4606, tie
   cycles.log nominal_2: BATCH_CYCLES 4538, model 4538, tie
   cycles.log nominal_3: BATCH_CYCLES 4660, model 4660, tie
   cycles.log nominal_4: BATCH_CYCLES 4577, model 4577, tie
   cycles.log nominal_5: BATCH_CYCLES 4602, model 4602, tie
   cycles.log nominal_6: BATCH_CYCLES 4606, model 4606, tie
   cycles.log nominal_7: BATCH_CYCLES 4566, model 4566, tie
   cycles.log nominal_8: BATCH_CYCLES 4552, model 4552, tie
   cycles.log nominal_9: BATCH_CYCLES 4559, model 4559, tie
   cycles.log nominal_10: BATCH_CYCLES 4592, model 4592, tie
   cycles.log nominal_84: BATCH_CYCLES 4601, model 4601, tie
   cycles.log nominal_91: BATCH_CYCLES 4822, model 4822, tie
   cycles.log one_slice_full: BATCH_CYCLES 47662, model 47662, tie
   overflow_spill_found.log displaced: BATCH_CYCLES 4347, model 4347, tie
   overflow_spill_found.log table_full: BATCH_CYCLES 1834, model 1834, tie
   overflow_spill_found.log list_full: BATCH_CYCLES 2783, model 2783, tie
   overflow_spill_found.log list_before_table: BATCH_CYCLES 2686, model 2686, tie
   overflow_spill_found.log spill_from_0: BATCH_CYCLES 5719, model 5719, tie
   overflow_spill_found.log spill_from_256: BATCH_CYCLES 5743, model 5743, tie
   overflow_spill_found.log one_set: BATCH_CYCLES 8438, model 8438, tie
   overflow_spill_found.log full_list: BATCH_CYCLES 2606, model 2606, tie
   overflow_spill_found.log clean: BATCH_CYCLES 249, model 249, tie
   overflow_spill_found.log spill_found: BATCH_CYCLES 8514, model 8514, tie
   workload.log workload: BATCH_CYCLES 4536, model 4536, tie
   cycle tie: 24 of 24 batches tie (found-key stall 0)

The overflow batches are not nominal batches (they crowd sets and slices on purpose), so some of them take
more than 5,400 cycles; the limit is on nominal batches.

``make cycle-tie-selftest`` on the same commit shows both ways in which the tie must fail: with the model one
cycle off, 0 of 24 batches tie; and with the relabel lanes of commit 1b69520 in a scratch folder, the bench's
``spill_found`` run fails at the ports (``BATCH_CYCLES 11961, the count with a stall for every found key in
a spilled set``), and the model with ``--found-stall 2`` ties that batch exactly (11,961).

The directed run ``spill_found`` spills 200 sets of one slice and relabels keys that are mostly found at home,
with the lanes kept full. It passes with ``BATCH_CYCLES`` 8,514, the model's count with no found-key stall,
against 11,961 with it, and with the edges and the unique list exact. The sign-off bench runs it with the
overflow run (``+test=overflow,spill_found``), since the command takes at most 12 bench runs.

Monte Carlo of 200,000 nominal batches
--------------------------------------

Commands, on commit 603ab06 (the cycle model of commit 45599b5 with the rows output), in two parts on
their own cores, then summed:

.. code-block:: text

   python3 model/riu_ref.py --cycle-monte-carlo 100000 --seed 1 --jobs 2 --rows build/mc/part1.txt
   python3 model/riu_ref.py --cycle-monte-carlo 100000 --seed 100001 --jobs 4 --rows build/mc/part2.txt
   python3 model/riu_ref.py --rows-in build/mc/part1.txt build/mc/part2.txt

Each batch is the model's nominal batch of its seed (4,096 edges, 1,024 uniformly spread 30-bit IDs, the
sampler always valid, both output links always ready). Each is run twice on the same keys: with the lanes as
they are (found-key stall 0) and as they were (``--found-stall 2``).

.. list-table:: BATCH_CYCLES of 200,000 nominal batches (seeds 1 to 200,000), cycle model
   :header-rows: 1

   * - relabel lanes
     - mean
     - 99.99th percentile
     - maximum
     - batches over 5,400
   * - after commit 186747a (no stall for a found key)
     - 4,596.6
     - 5,035
     - 5,264 (seed 101389)
     - 0
   * - before (2-cycle stall for a found key in a spilled set)
     - 4,597.4
     - 5,096
     - 5,395 (seed 101389)
     - 0

8,187 of the 200,000 batches have displaced keys, and the old stall slows 8,180 of them, by up to 166 cycles
(seed 150526: 5,385 cycles before, 5,219 after). The 99.99th percentile is the nearest rank. No batch passes
5,400 cycles either way; the slowest batch before the change came within 5 cycles of the limit, and after it
keeps 136 cycles.

The earlier estimate of about 7 in 100,000 batches over 5,400 cycles (design review P2 before this change)
came from the approximate cycle model, with every stall cycle charged in full and slow-path and nominal
cycles taken as independent; the exact model shows that part of the stall overlaps the work of the other
slices. Part 1 took 3,519 s on 2 processes and part 2 1,743 s on 4 (about 70 ms a batch on one process).
