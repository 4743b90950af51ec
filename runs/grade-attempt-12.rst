Release 2.0 attempt 12: M7 pairs over each slice, and the ready's data nets left alone
=====================================================================================

What changed and why
--------------------

Attempt 10 left two misses in the 1.2 GHz bin of the top, both read from its sign-off run:

- ``ir``, VDD 1.70% at ``u_slice0``. Sign-off's drop analysis draws each slice's current from nodes on
  the slice's M6 supply pins at the slice's middle (its current file shows up to 1.4 mA on the M6 pieces
  between x = 62.1 um, ``u_slice0``'s middle, and the M7 straps of VDD at 56.7 and 67.5 um). M6 is 0.288 um
  wide, so the 5.4 um from the middle to the nearest VDD strap cost about 10 of the 11.9 mV. The other
  slices' middles lie 1.1 to 3.2 um from a strap of their rail, and their drops (9.0 to 10.7 mV on VDD,
  4.5 to 10.2 mV on VSS) follow that distance.
- ``slack``, -10.2 ps from ``uniq_ready`` into ``u_spine_unique.uniq_data[75]``. Two hold buffers
  (``hold10480``, ``hold10481``, 52 ps at SS) stood between the register's last gate and its D pin. They
  came from the hold repair after global routing; at FF sign-off's timer reads 61.2 ps of hold slack at that
  pin with them, so 38 ps without them. 45 of the 194 link registers behind the two ready inputs had hold
  buffers on their D nets.

The grid was worked out on attempt 10's routed database before any layout: a scratch script rebuilt the
top's grid with the router, wrote the DEF, and solved it in OpenROAD's drop analysis with the bump feed
points of ``signoff/riu_bumps.toml``, the layer resistances of sign-off's IR script and attempt 10's
instance powers at 1.2 GHz. On attempt 10's own grid it gave 11.87 mV at ``u_slice0`` on VDD and 1.46% on
VSS, as sign-off did (11.9 mV, 1.46%). The script is a design aid and was not committed.

.. list-table::
   :header-rows: 1

   * - grid (drop analysis of attempt 10's routed database)
     - worst VDD
     - worst VSS
   * - attempt 10: M7 VDD and VSS evenly on a 10.8 um pitch
     - 1.70% (``u_slice0``, 11.87 mV)
     - 1.46% (``u_slice3``, 10.22 mV)
   * - each slice's own M7 straps in VDD/VSS pairs 0.6 um apart on a 10.8 um pitch, one pair astride its
       middle
     - 1.16% (``u_slice1``, 8.02 mV)
     - 1.19% (``u_sensor``, 8.30 mV)

This attempt laid the top out again from attempt 10's netlist and slice with two changes:

- The slices' macro grid lays its own M7 straps over each slice in such pairs, with an M7 to M8 connection,
  in place of the core's M7 straps over the slices.
- Before the tree, the data nets of the 214 registers that ``uniq_ready`` and ``edge_ready`` reach are set
  ``dont_touch`` (``flow/riu/clock_prepare.tcl``), so that hold repair puts its delay on the words' own
  paths, one gate up, and not on the ready's path.

Result
------

The layout stopped at global routing (21:39 to 21:43 UTC) with 14 gcell edges over capacity: 13 on one net
running horizontally over ``u_slice2`` at y = 186 um, where no horizontal layer is open, and one at the
bottom edge of ``u_slice0``. The core's M7 straps now ended at each slice's edge, about 0.6 um into it,
while the slice's own straps stood elsewhere, so columns open over a slice were shut just below it, and a
wire that came down such a column had no way out. The tree stage had read setup -100.6 ps (147 endpoints)
at SS after its repair, against -147.7 ps at attempt 10.

The cure kept in attempt 13 is a core pattern whose straps run the full height and still put a pair astride
every slice's middle.

.. image:: grade_attempt12_placed.png
   :width: 100%
