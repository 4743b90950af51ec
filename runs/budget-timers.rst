Port budgets in the router's timer and in sign-off's
=====================================================

Release 1.0.1's record left one difference open: flat timing's worst setup path, from the top's
``u_ctrl.u_core_reset.stage[1]`` to the output ``edge_valid``, has +15.0 ps at SS, and sign-off gives the
same path +76.6 ps. This run finds the cause. It changes no design file and no layout.

What was run
------------

``make budget-timers`` (``scripts/budget_timers.tcl``, commit 4d055df) in the release build of commit
9438099 (the clean checkout of the release-1.0.1 run, with that commit's ``scripts/port_compare.mk``,
``scripts/budget_timers.tcl`` and ``tools/tools.mk`` copied in), on 2026-12-26. It times the top as
sign-off does, with the slices as their Liberty models, the hand-off SPEF and the func SDC with the tree
declared built, at SS and FF, once in the router's timer and once in OpenSTA, the timer that sign-off
runs. For the three outputs with the least setup slack at sign-off it reports the worst setup and hold
path, the register clock pin that the output budget counts from, its capture time and the reconvergence
credit. Both sessions read the same netlist, SPEF and SDC; the only change between the two rows of a port
is the timer.

Result (``build/budget_timers/table.tsv``, slack and times in ps):

.. code-block:: text

   timer    corner  port        check  slack_ps  reconvergence_ps  capture_pin                                                                capture_time_ps
   router   SS      edge_valid  setup  41.6      41.2              u_hub_queue.entry_key[1][82]$_DFFE_PP_/CLK                                 1505.1
   router   SS      edge_valid  hold   104.2     -17.5             u_hub_queue.entry_key[1][82]$_DFFE_PP_/CLK                                 577.2
   router   SS      smp_ready   setup  46.4      41.2              u_hub_queue.entry_key[1][82]$_DFFE_PP_/CLK                                 1505.1
   router   SS      smp_ready   hold   230.6     -41.2             u_hub_queue.entry_key[1][82]$_DFFE_PP_/CLK                                 577.2
   router   SS      uniq_valid  setup  66.5      41.2              u_hub_queue.entry_key[1][82]$_DFFE_PP_/CLK                                 1505.1
   router   SS      uniq_valid  hold   190.7     -17.5             u_hub_queue.entry_key[1][82]$_DFFE_PP_/CLK                                 577.2
   router   FF      edge_valid  setup  212.6     23.9              u_hub_ingress.in_data[82]$_DFF_P_/CLK                                      1293.1
   router   FF      edge_valid  hold   41.2      -10.2             u_hub_ingress.in_data[82]$_DFF_P_/CLK                                      334.0
   router   FF      smp_ready   setup  224.8     23.9              u_hub_ingress.in_data[82]$_DFF_P_/CLK                                      1293.1
   router   FF      smp_ready   hold   117.1     -23.9             u_hub_ingress.in_data[82]$_DFF_P_/CLK                                      334.0
   router   FF      uniq_valid  setup  228.1     23.9              u_hub_ingress.in_data[82]$_DFF_P_/CLK                                      1293.1
   router   FF      uniq_valid  hold   90.0      -10.2             u_hub_ingress.in_data[82]$_DFF_P_/CLK                                      334.0
   opensta  SS      edge_valid  setup  76.8      0.0               u_spine_reassembly.g_response[3].u_response.entry[3][3][2]$_DFFE_PP_/CLK   1577.7
   opensta  SS      edge_valid  hold   159.8     0.0               u_spine_reassembly.g_response[3].u_response.entry[3][3][2]$_DFFE_PP_/CLK   504.1
   opensta  SS      smp_ready   setup  81.7      0.0               u_spine_reassembly.g_response[3].u_response.entry[3][3][2]$_DFFE_PP_/CLK   1577.7
   opensta  SS      smp_ready   hold   262.4     0.0               u_spine_reassembly.g_response[3].u_response.entry[3][3][2]$_DFFE_PP_/CLK   504.1
   opensta  SS      uniq_valid  setup  101.3     0.0               u_spine_reassembly.g_response[3].u_response.entry[3][3][2]$_DFFE_PP_/CLK   1577.7
   opensta  SS      uniq_valid  hold   246.2     0.0               u_spine_reassembly.g_response[3].u_response.entry[3][3][2]$_DFFE_PP_/CLK   504.1
   opensta  FF      edge_valid  setup  230.2     0.0               u_spine_reassembly.g_response[1].u_response.entry[0][0][15]$_DFFE_PP_/CLK  1334.8
   opensta  FF      edge_valid  hold   72.9      0.0               u_spine_reassembly.g_response[1].u_response.entry[0][0][15]$_DFFE_PP_/CLK  292.0
   opensta  FF      smp_ready   setup  245.3     0.0               u_spine_reassembly.g_response[1].u_response.entry[0][0][15]$_DFFE_PP_/CLK  1334.8
   opensta  FF      smp_ready   hold   135.1     0.0               u_spine_reassembly.g_response[1].u_response.entry[0][0][15]$_DFFE_PP_/CLK  292.0
   opensta  FF      uniq_valid  setup  248.3     0.0               u_spine_reassembly.g_response[1].u_response.entry[0][0][15]$_DFFE_PP_/CLK  1334.8
   opensta  FF      uniq_valid  hold   121.6     0.0               u_spine_reassembly.g_response[1].u_response.entry[0][0][15]$_DFFE_PP_/CLK  292.0


Cause
-----

The data arrival at ``edge_valid`` differs by 3.7 ps between the timers (974.7 ps in the router's, 971.0
in OpenSTA). The rest of the difference lies in the required time, that is in how each timer counts an
output delay from its ``-reference_pin``:

- The router's timer counts a setup budget from the reference register's early clock arrival (505.1 ps at
  SS, with the SDC's 0.95 derate) and a hold budget from its late one (577.2 ps), and then credits the
  reconvergence of the launching and the reference clock paths.
- OpenSTA counts the setup budget from the late arrival (577.7 ps) and the hold budget from the early one
  (504.1 ps), with no reconvergence credit.

A one-off OpenSTA session at func SS (``report_arrival``, not a make target) gave early and late arrivals
of 505.11 and 577.19 ps at ``u_hub_queue.entry_key[1][82]``, the router's figures, and 504.07 and 577.74 ps
at OpenSTA's reference register, so each timer takes the other side of the same arrival window.
At SS the early and late arrivals of a register lie about 72 ps apart, so the router's timer reads each
output budget about 30 to 70 ps tighter than sign-off does, by that spread less its reconvergence credit.
OpenSTA gives ``edge_valid`` +76.8 ps against sign-off's +76.6 ps. The two timers also pick different
registers as nearest the mean arrival, since each computes the arrivals by its own commands; sign-off
counted from ``u_sequencer.batch_unique_count[0]`` (its timing audit), the OpenSTA session here from a
register of ``u_spine_reassembly``. That moves the figures by about 0.2 ps.

Flat timing runs in the router's timer and takes the mean over both levels' registers. With its reference
register in ``u_slice0``, whose clock path leaves the launching register's after three buffers, the credit
falls to 17.5 ps and the slack to +15.0 ps. In a one-off flat session at func SS (not a make target), with
the output delay set by hand to count from sign-off's reference register, the path had +17.3 ps.

Consequences
------------

- The router's timer, which the repair steps, the ECO stage, flat timing and the slice-model comparison
  all run in, reads these three ports' budgets more tightly than sign-off: setup by 18 to 35 ps and hold
  by 18 to 56 ps at SS and FF. Only these ports were compared; the same rule applies to every port
  budget that counts from a reference register, inputs included.
- The slice-model comparison (``make port-compare``) sets the router's timer against itself, so this
  difference does not enter it.
- The hand-off constraints name a reference register for each port delay (integration notes, Hand-off
  views), so a tile's timer counts the block's budgets in its own way, as above. The integration notes'
  Port budgets section says so.
