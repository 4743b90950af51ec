Release 2.0 attempt 7: bases fenced into the spine
==================================================

What changed and why
--------------------

Against attempt 6's flat-timing miss on ``u_sequencer.slice_base[36]``, the bases' register and the batch's
unique counts were fenced into the spine with the registered sums, beside the slices' base pins and the
spine's readers of the counts. The top was laid out from 18:27 UTC.

Result
------

Global routing failed with congestion (``GRT-0116``), two gcell edges over their tracks in the end::

    [INFO GRT-9011] Tightest area (272.5, 28.5) (274.7, 30.8) um: 115% of what detailed routing can fill;
    0.3% of the die is above 100%.

The 92 added flops landed at mid-spine, beside the sensor's keep-out, where only M6 crosses the sensor
and a strip of 4.5 um separates its halo from the slices, so the spine's horizontal wires are densest
there. The bases' register went back to the hub.

No picture was kept, since the layout did not reach a routed database.
