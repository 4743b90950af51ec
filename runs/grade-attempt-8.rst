Release 2.0 attempt 8: the bases without their reset
====================================================

What changed and why
--------------------

Against attempt 6's flat-timing miss from the core data reset into ``u_sequencer.slice_base[36]``, the
bases' register kept its place in the hub and lost its reset: the relabel phase that reads the bases
always follows the prefix phase that loads them. The placement regions were attempt 6's. The top was
laid out from 18:34 UTC.

Result
------

Global routing failed with congestion at the same place as attempt 7::

    [INFO GRT-9011] Tightest area (271.3, 30.8) (273.6, 33.1) um: 119% of what detailed routing can fill;
    1.1% of the die is above 100%.
    M6             1319454        233235           17.68%             1 /  0 / 30

A change of a few dozen cells moves the repair enough to overfill the strip above the sensor, so attempts
6 to 8 show that the spine's M6 over the sensor is close to its limit at 0.833 ns. The RTL change was
reverted, and attempt 9 keeps attempt 6's netlist and regions and mends the last miss on the routed
database instead.

No picture was kept, since the layout did not reach a routed database.
