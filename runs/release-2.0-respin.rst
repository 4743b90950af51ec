Release 2.0 respin at 1.0 GHz
=============================

Release 2.0 starts from release 1.1's function in ``rtl/`` and ``tb/``: the throttle hold patches of the
ECO were applied to the sources, and the ECO stage left the build (commit 32e85ed). Both levels were then
laid out again with the flow as it stood, closed to the 1.0 GHz constraints, and signed off under the
1.0 GHz limits. This is the baseline of the 1.2 GHz grade.

The runs were ``make final-slice slice-views`` and ``make synth-top place-top cts-top grt-top route-top
eco-top final-top`` on commit 32e85ed, then ``signoff run signoff/riu_slice.toml --record`` and
``signoff run signoff/riu.toml --record``, on 2026-12-26 from 16:52 to 17:57 UTC in
``/var/cache/riu2-build``.

Verdicts
--------

::

    SIGNOFF PASS riu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS riu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the record: both runs renewed their rows of
``runs/signoff.csv``. A first slice run without ``--record`` failed only ``record``, on the new figure
``bench_throttle_release_cycles``, which the slice's bench now prints too.

The slice's sources are unchanged since release 1.0.1, and its netlist and routed DEF are byte for byte
those of release 1.1. The top's netlist carries the hold logic that the ECO had added by hand.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (a9ae1e2, ECO top)
     - respin (32e85ed)
   * - slice setup (SS) / hold (FF)
     - +43.2 / +7.1 ps
     - +43.2 / +7.1 ps
   * - top setup (``func``, SS) / hold (FF)
     - +51.3 / +11.5 ps
     - +51.5 / +13.5 ps
   * - flat timing, setup / hold (router's timer)
     - +10.2 / +11.6 ps
     - +43.3 / +12.8 ps
   * - IR drop, slice / top
     - 0.56% / 1.42%
     - 0.56% / 1.42%
   * - power at TT, slice / top
     - 44.5 / 229.4 mW
     - 44.5 / 229.5 mW
   * - cells (4 slices and the top)
     - 114,269
     - 114,612 (4 x 22,451 + 24,808)
   * - SLVT share
     - 4.41%
     - 4.2% (slice 4.1%, top 4.6%)
   * - coverage, mutants (top's draw)
     - 99.1% / 98.8%, 29 of 30, 20 of 20
     - 99.1% / 98.8%, 29 of 30, 20 of 20

Flat timing was run with ``make top-views`` and ``make flat-timing`` on the respin's hand-off SPEFs. Its
worst setup is now inside the slices (+43.3 ps), where release 1.1's was the ``edge_valid`` output budget
(+10.2 ps), since the respin's reference register for the port budgets sits nearer the mean arrival.

At 0.833 ns
-----------

The same files, timed at 0.833 ns, show where the grade must work (plan, Release 2.0, Where the time goes):

- ``signoff run signoff/riu_slice_1g2.toml`` failed ``slack`` at -123.8 ps, from the register file through
  the tag compare and the stall into ``u_relabel.probe_set``. Its ``record`` had no rows yet.
- ``make flat-timing CHECK_BIN=1g2`` failed at -123.7 ps in the slices and -97.6 ps in the top, with 1,825
  failing endpoints; ``uniq_valid`` read -14.9 ps and ``edge_valid`` -5.6 ps. The classes are in the plan.

What was not run: the views' own checks (``make views``) and the project's post-route checks on the
respin, since the grade replaces its layout; the full sign-off of the top under the 1.2 GHz limits.
