RTL freeze
==========

The RTL is frozen at commit e872aff. Its last change armed the slice's assertions by the first reset,
because a gate-level run of the top starts the slice RTL from a random state and the ingress check fired
before any reset had reached the slice (:doc:`top-route-1`). Synthesis gave the same slice netlist, byte
for byte, so the routed slice of :doc:`slice-route-1` stands.

From here on a change to ``rtl/`` needs a reason from a report, a review or a failing test, written in its
commit message.

.. list-table::
   :header-rows: 1

   * - figure
     - ``riu_slice``
     - ``riu``
   * - ``INGRESS_DEPTH``
     - 16
     -
   * - synthesized cells (memories apart)
     - 18,417 (4,209 flops, 28 clock gates)
     - 16,665 (4,772 flops, 13 clock gates), slices and sensor as black boxes
   * - routed cells (taps, fill and decap apart)
     - 22,205
     - 25,186 in the third pass (:doc:`top-route-2`)
   * - memories
     - 5 ``fakeram_256x128``, 4 ``fakeregfile_128x64``
     - 4 ``fakeram7_256x256``
   * - core
     - 122.04 x 176.04 um, 53.4% used when placed, 54.2% routed
     -
   * - die
     - 124.2 x 178.2 um
     - 532.44 x 355.05 um, an L with the northeast 45% x 40% left out
   * - slice pitch and channels
     -
     - 136.08 um, 11.88 um channels

The whole design holds 4 x 22,205 + 25,186 = 114,006 routed cells and 40 memories. The synthesized counts
come from ``make synth-slice`` and ``make synth-top`` (``build/*/synth/counts.txt``), the routed ones from
the final stage reports.

The slice's width was set for 53% utilization of its core (cells, taps and memories), from the synthesized
cells grown by about 26% for floorplan repair, the scan swap and placement repair, as the plan derives.
The die keeps 1.08 um round the core for the pins. The top's outline follows from the slice
(``flow/riu/outline.py``).

Known weaknesses carried past the freeze:

- The relabel lanes stall on a set's spill flag even for a key found at home, so about 7 in 100,000
  nominal batches may exceed 5,400 cycles (review finding P2, open).
- One mutant survives that no input at the top's ports can show (:doc:`bench-mutants`).
