Run 16: release bars on both levels from a clean checkout (8a48be0)
===================================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 8a48be0 with
an empty build folder, the testbench at 30 of 30 top mutants. Both levels
were rebuilt to the same DEFs as before. The slice's and the top's runs
went side by side, as ``make signoff`` then ran them. (``--release`` with
``--record`` is refused, so the record of run 15 was compared.)

::

   SIGNOFF PASS port_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL rockwood (not signed off): 29 passed; failed: levels; not applicable:
     frozen, antenna, rebuilt, faults
   fail port_slice: no run of its own has judged this GDS
   pass mutants (top): 30 of 30, control 20 of 20     pass record: 19 of 19
   pass ir (top): with the slices at 0 W, their run unfinished

The top's ``levels`` failed, and its IR drop passed, only because the
slice's run had not finished when the top's run read it. Run again in the
same clone once the slice's run had passed:

::

   PASS  levels       1 of 1 items passed, 11 s
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.662 % (at most 1.5), 25.6 mV at u_slice_2 (552.447, 77.577)
         fail drop/VSS: 3.2711 % (at most 1.5), 22.9 mV at u_slice_1 (329.535, 79.893)

``make signoff`` now runs the slice to the end before the top. The top's
IR drop is the one open item of the base (run 18). The project's own
checks in the same clone all passed: flat timing (setup +5.90 ps at SS,
+39.5 ps into slice 5; hold +3.88 ps at FF, +13.55 ps into the register
files), the layout and target checks of both levels, the bad cases, scan
shift through all 4 and 26 chains with its bad netlists, and the reset
state.
