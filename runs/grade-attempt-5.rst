Release 2.0 attempt 5: ready selects between words formed in advance
====================================================================

What changed and why
--------------------

The local-edge and unique-list data registers, and the unique list's count of allocated rows, take their
late ready as the select of a two-way choice whose inputs are formed in advance, against attempt 4's ready
class. The edge data register also takes no reset. The top was laid out from 17:57 to 18:14 UTC.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - attempt 4
     - attempt 5
   * - global route
     - -74.4 ps, 223 endpoints
     - -74.3 ps, 2 endpoints
   * - routed (router's timer)
     - -38.8 ps, 92 endpoints
     - -2.9 ps, 1 endpoint; hold +12.2 ps (FF)
   * - flat timing at 0.833 ns (``make flat-timing CHECK_BIN=1g2``)
     - not run
     - -38.5 ps (``smp_ready``), -26.1 ps (``u_sequencer.base_sum[35]``)
   * - SLVT, top
     - 15.7%
     - 20.5%

Failing paths
-------------

::

    smp_ready (output)                          1022.98 1025.89   -2.91 (VIOLATED)

``smp_ready`` is ``ready_q`` gated by the core data reset. The flop stood 258 um east of the pin, by the
queue that decides it, the gate beside it, and the reset came from the spine: the path ran about 650 um
of wire. In flat timing the registered prefix sums still crossed from the spine's status register to the
sequencer in the hub within a cycle.

.. image:: grade_attempt5_placed.png
   :width: 100%

.. image:: grade_attempt5_routed.png
   :width: 100%
