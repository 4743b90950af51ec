Release 2.0 attempt 9: setup rounds in the ECO stage
====================================================

What changed and why
--------------------

Attempt 6's netlist and regions, laid out again (the same databases to the routed one, byte for byte in
their reports), with the ECO stage on the routed top extended: besides the drivers of nets over the slew
limit, it upsized the buffers and inverters on every data path that ended within 5 ps of its setup
check, in sign-off's extraction, for up to six rounds. Attempts 7 and 8 had shown that changing the
netlist to mend attempt 6's last miss overfilled the spine's wires over the sensor, and an ECO on the
routed database changes only the cells that it resizes and the nets on them.

Result
------

The rounds did not converge, and the stage stopped after six::

    round 1: 2 setup ends within 5 ps: u_sequencer.slice_base[36] -6.7, u_hub_ingress.remaining[11] 2.5
    round 2: 6 setup ends within 5 ps: u_sequencer.slice_base[36] -34.4, u_hub_ingress.remaining[11] -8.8, ...
    round 4: 6 setup ends within 5 ps: u_sequencer.slice_base[36] -59.0, u_hub_ingress.remaining[11] -13.6, ...
    round 6: 6 setup ends within 5 ps: u_sequencer.slice_base[36] -32.3, u_hub_ingress.remaining[9] -10.2, ...

Each larger buffer loads the stage before it, and the detailed router moves the rerouted wires of these
long nets, so the slack swung by tens of ps from round to round instead of rising. The change was not kept
in the flow, and attempt 6's layout was made again with the slew rounds alone for sign-off.

No picture was kept of the rounds' layouts.
