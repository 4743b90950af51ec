Top trial placement and the reset bypass
========================================

The first top placement (flow of commit e91dd9c) used the L-shaped die, the four slices from the slice's
placed views, the sensor at mid-spine and the grid to M9. With the reset synchronizer of commit 2cd4c09,
functional-mode timing at SS showed 33 failing endpoints from ``hresetn`` (worst -197.9 ps, TNS -6,306 ps)
and 2 from ``rst_n`` (-106 ps), and the sign-off crossings check failed with ``rst_n reaches
u_slice0.rst_n ... and 717 more``.

Cause: synthesis had merged the test-mode bypass multiplexer of the reset synchronizer into OA222 gates of
the logic that the reset drives. The timer's case analysis on ``test_mode = 0`` could then no longer close
the bypass, so the reset pins appeared to reach every flop in the core domain. In the RTL only the
synchronizer takes either reset into ``clk``, so this was a fault of structure, not of function.

Fix: the pin's leg of the bypass goes through an instantiated AND cell (``u_bypass``) that synthesis keeps
(commit ca3c165). After it, the only core-domain endpoint of either reset pin is its synchronizer's first
stage, crossings passed 8 of 8 on the placed DEF, and placed timing was WNS +79.5 ps, TNS 0, hold +24.9 ps.

Open: synthesis's own timing estimate still lists ``hresetn`` through ``u_bypass`` into ``clk`` as its worst
path (-62 to -76 ps), because its case analysis stops at the pin of ``test_mode``. The timer of the layout
flow and of sign-off has no such path.
