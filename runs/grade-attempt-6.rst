Release 2.0 attempt 6: the sampler's ready gate at its pin
==========================================================

What changed and why
--------------------

- ``smp_ready``'s gate is an instantiated cell, fenced for global placement in two rows at the
  ``smp_ready`` pin on the west face, against attempt 5's output path.
- The registered prefix sums are fenced into the spine, beside the status register that holds the counts.

The top was laid out from 18:10 to 18:26 UTC.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 5
     - attempt 6
   * - routed, setup (router's timer, SS)
     - -2.9 ps, 1 endpoint
     - +3.6 ps, none failing
   * - routed, hold (FF)
     - +12.2 ps
     - +10.4 ps
   * - port registers from their mean (SS)
     - 42.1 ps
     - 31.9 ps (limit 41.65 ps)
   * - flat timing at 0.833 ns, setup / hold
     - -38.5 / +17.5 ps
     - -7.1 / +4.4 ps
   * - SLVT, top
     - 20.5%
     - 12.3%

Failing path in flat timing
---------------------------

::

    -7.1  u_sequencer.slice_base[36]$_SDFFE_PP0P_/D  from u_ctrl.u_core_reset.stage[1]$_DFF_P_/QN

The bases' register stayed in the hub while the sums it loads, and the slices' base pins that read it, are
in the spine, so the mux in front of it stood by the sums and its output and the reset each crossed the
slice row. The next paths were ``smp_ready`` at +1.9 ps and ``uniq_valid`` at +12.0 ps.

.. image:: grade_attempt6_placed.png
   :width: 100%

.. image:: grade_attempt6_routed.png
   :width: 100%
