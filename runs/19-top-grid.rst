Run 19: the top's grid for the slices' power
=============================================

Run 18 left the top's static drop at 3.66% on ``VDD`` and 3.27% on
``VSS`` (limit 1.5%) with each slice copy at its own run's power. This
run chose a new grid at the power grid stage with ``make
top-ir-estimate`` (``flow/rockwood/ir_estimate.tcl``): each slice at
91.871 mW (run 15), the bump points that the stage writes for the
sign-off, and OpenROAD's solver, which puts a slice's current into each
of its M6 supply pins at the slice's centre column, as the sign-off's
drop does. The top's own cells (under 2% of the power) are left out. On
the committed grid of release 1.0 the estimate read 3.65% and 3.26%,
within 0.02 of the sign-off's 3.662% and 3.271%.

What the estimate showed
------------------------

The drop lies between the bumps and each slice's centre column: the
slice with the farthest bump column of a rail had the largest drop on
that rail (15 to 20 um away: 8 to 10.6 mV; 5 to 8 um: 5 mV). Three
causes were fixed, each on its own and then together:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - release 1.0: M7 0.544 um every 5.4 um, M8 and M9 1.6 um every 10 um, bumps every 50 um
     - 3.65%
     - 3.26%
   * - M8 and M9 1.9 um every 6 um, M7 over the slices 0.544 um every 1.35 um,
       bumps every 50 um (columns from 17 and 42 um, rows from 15 and 40 um)
     - 1.40%
     - 1.50%
   * - the same with bumps every 44.58 um in x, each slice's centre column and
       the lower slices' centre row midway between a VDD and a VSS bump
     - 1.20%
     - 1.47%
   * - the same, each pad feeding its straps at five points over its 16 um
       (committed)
     - 1.06%
     - 1.32%

* M8 and M9 at 2 um every 5 um (run 18's attempt, 2.12% and 2.03%) break
  the deck's spacing of 1 um between long M8 or M9 wires (M8.S.8,
  M9.S.8); pdngen warned of it (PDN-9521). The committed 1.9 um every
  6 um keeps 1.1 um.
* No top signal runs on M7 over a slice in either revision (0 um of M7
  inside the six outlines of the routed base and of the ECO revision), so
  M7 over the slices is the densest of the widest straps (0.544 um at
  0.675 um a rail), in a grid of the slices' own, and joins M8. M7 in the
  spine and channels stays at 5.4 um.
* The bump pitch in x is a fifth of the slice column pitch (222.912 um),
  so every slice column sees the same bumps. The pad pitch is 44.58 um by
  50 um a rail, 351 and 320 pad straps.

The top was then rebuilt to GDS with the new grid (``make top-finish
top-gds``, four threads, 3 minutes) and the ECO revision on it (``make
eco-finish eco-gds``, 2 minutes). The flow's own reports: base setup
+39.5 ps, hold +10.4 ps, router 0 violations; revision setup +33.5 ps,
hold +10.4 ps, router 0 violations.

Not done in this run
--------------------

The rebuilt top and revision have not had a sign-off run: timing, DRC,
LVS and the rest were signed off on the grid of release 1.0 (runs 16 and
17), and the figures in the README are those runs'.

The sign-off's own drop
-----------------------

``signoff run signoff/rockwood.toml -j 4 --only grid,power,ir`` on the
rebuilt base top, with the slice's release run (run 16, 91.87 mW, PASS)
in place, in its own folder (30 minutes):

::

   PASS  power        4 of 4 items passed, 355 s
           note: each port_slice counts with the 91.87 mW of its own run
   PASS  grid         7 of 7 items passed, 436 s
   FAIL  ir           2 of 3 items passed, 1118 s
           fail pending/*: nothing fails under the pending row rockwood:ir: remove the row
   drop/VDD  1.0716 % (at most 1.5), 7.5 mV at u_slice_5 (552.447, 330.663)
   drop/VSS  1.3129 % (at most 1.5), 9.19 mV at u_slice_1 (329.535, 79.893)
   figures: power_mw=561.11

The drop passes on both rails, within 0.02 of the estimate, and the row
``rockwood:ir`` left the pending list. The revision's row stays until a
run of the revision reads it.
