Release 2.0 attempt 13: M7 pairs on a twelfth of the slices' pitch
===================================================================

What changed and why
--------------------

Attempt 12 stopped at global routing on columns that were open over a slice and shut just below it, where
the core's M7 straps ended at the slice's edge and the slice's own straps stood elsewhere. The slices stand
136.08 um apart, twelve times 11.34 um, so a core pattern on an 11.34 um pitch meets every slice at the same
phase: the core's M7 straps go in VDD/VSS pairs 0.6 um apart on that pitch, placed so that one pair stands
astride the middle of every slice, and they run the full height as before (``flow/riu/pdn.tcl`` derives the
pitch and offset from the placed slices). Each rail keeps 4.8% of M7 (5.0% before). The slices' macro grid
goes back to a connection from their M6 pins to the core's M7. The ready's data nets stay ``dont_touch``.

The tree builder then used the kit's clock inverters (``CKINVDC``) near the root, and the post-tree script,
which looks for register leaf nets that buffers and inverters alone lead back to the clock port, found
none and stopped (FLW-0961). It now takes ``CKINVDC`` cells as tree cells too
(``flow/common/clock_finish.tcl``). The slice's tree has none at that point, so its layout is unchanged.

The top was laid out from attempt 10's netlist and slice, from 21:47 to 21:55 UTC (the tree stage again
after the fix).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 10
     - attempt 13
   * - tree stage, setup at SS (router's timer)
     - -147.7 ps, 170 endpoints
     - -97.4 ps, 68 endpoints
   * - global routing
     - no overflow; tightest (271.3, 30.8) um at 117%
     - no overflow; tightest the same place at 117%
   * - routed, setup at SS (router's timer)
     - -18.4 ps, 10 endpoints (``uniq_ready`` paths)
     - -16.4 ps, 2 endpoints (``smp_valid`` into ``u_hub_ingress.remaining[11]`` and ``[10]``)
   * - routed, setup at SS in OpenSTA on the top's extracted wires, 1.2 GHz constraints
     - -10.2 ps (sign-off)
     - -10.4 ps (``remaining[11]``), -0.6 ps (``remaining[10]``); ``uniq_data`` +17.7 ps and better
   * - routed, hold at FF in OpenSTA
     - +11.6 ps (sign-off)
     - +10.6 ps (``u_spine_reassembly.edge_data[22]``)
   * - drop analysis of the routed database at attempt 10's powers (1.2 GHz)
     - VDD 1.70%, VSS 1.46%
     - VDD 1.18% (``u_slice1``, 8.0 mV), VSS 1.47% (``u_sensor``, 10.3 mV)
   * - cells (taps, fill and decap apart), SLVT
     - 116,025 with the slices; top 12.3%
     - top 24,748, 14.1%

The ``uniq_ready`` paths are cured: none of the 214 registers behind the ready inputs has a hold buffer on
its data net, and the worst of them has 17.7 ps of setup slack in OpenSTA. The new miss is the sampler
link: ``smp_valid`` arrives at 40% of the period and entered the ingress count as the borrow of a 12-bit
subtraction, ``remaining - accept``, so it crossed the whole borrow chain (ten gates after three input
buffers), and the count's registers were clocked 100 ps before the port budget's reference register at SS.
That path is mended in the RTL in attempt 14.

The sensor's VSS drop rose from 8.3 to 10.3 mV: over the sensor's 20 um, only one M7 strap of each rail now
crosses its M6 straps (two before), and the sensor's current is drawn from the middle of its M5 bars.

.. image:: grade_attempt13_placed.png
   :width: 100%

.. image:: grade_attempt13_routed.png
   :width: 100%
