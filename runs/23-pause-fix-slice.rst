Run 23: the slice with the proposed pause change (branch pause-fix)
===================================================================

The slice rebuilt from the proposed change for design review R42 (the
adapter makes a client vacant in a cycle without a block outside a
packet while its fill is below the low mark), with the bench's new
``+test=pause``, and judged by a full sign-off run without ``--record``.

The first rebuild missed setup at the router's final report by 2.87 ps on
62 receive inputs (``rx_data`` to ``u_adapter.rx_data_q``), each padded by
hold repair with a chain of BUFx2 and BUFx4 cells; the base slice had met
them by +0.90 ps. The new stage after detailed routing
(``flow/port_slice/route_repair.tcl``) swaps such hold cells between the
two sizes where a path is within 3.5 ps of setup or 2 ps of hold, keeping
the other margin, and routes their nets again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the repair stage
     - After it
   * - Setup at SS, router's final report
     - -2.87 ps
     - +1.70 ps
   * - Hold at FF, router's final report
     - +0.81 ps
     - +2.03 ps
   * - Hold cells swapped
     - -
     - 208
   * - Router violations
     - 0
     - 0

The sign-off run on the repaired slice:

::

   SIGNOFF FAIL port_slice (not signed off): 28 passed; failed: record; not applicable:
     frozen, antenna, rebuilt, levels, faults
   pass setup/func/SS: 0.003832 ns, rx_data[126] to u_adapter.rx_data_q[126]
   pass hold/func/FF: 0.001222 ns, rx_data[16] to u_adapter.rx_data_q[16]
   pass cells: 82196 (at most 1.66e+05)
   pass all: 96.667 %, 29 of 30 caught (1 others proved equivalent); control: 100 %, 20 of 20
   pass bench: nine runs with run/test=pause
   fail wire_length_um: 7.6752e+05, recorded as 7.3296e+05 (within 1.47e+04)

The one failure is the record of the signed-off slice, which this layout
no longer matches (wire length 4.7% longer); a run with ``--record``
writes the new figures. The tops were rebuilt to their final reports
(base setup +64.7 ps and hold +11.5 ps) but not signed off, and neither
flat timing nor the own checks were run on this branch. Design review R45
(a low mark near three rounds of a small client) fails at more start
phases with this change, so it is not merged.
