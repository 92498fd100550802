Rockwood-XC integration notes
=============================

``rockwood`` is delivered as one hard block with six placed copies of the
``port_slice`` partition. These notes give what chip integration needs
beyond the interface manual: the views, the pin plan, clocks and resets,
the port budgets, test access and power.

Two revisions are delivered. The base revision is the routed top of the
sign-off record. The ECO revision is a patch of a copy of the routed base
that moves the PHY buses of port 5 to the east edge and widens the PHY
budgets. Both hold the same slice.

Views
-----

``make handoff`` builds the views of every revision whose routed top
exists into ``build/handoff/REVISION/`` (``base``, and ``eco`` once the
ECO's database has been built). It reads only the routed databases and
never rebuilds a level, so a missing input stops it with the make target
that builds it. ``make handoff-base`` and ``make handoff-eco`` build one
revision, and the second fails if the ECO has not been built.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``gds/rockwood.gds``
     - Top layout with the six slices' own layouts merged
     - The top's stream step, checked for six full slice copies
   * - ``lef/rockwood.lef``
     - Abstract of the top
     - The router's abstract writer, from the routed database
   * - ``lib/rockwood_CORNER.lib``
     - Timing model of the top at slow, typical and fast
     - The timer's model writer, one corner a session, from the
       functional hand-off SDC without its driving cells
   * - ``lef/port_slice.lef``, ``lib/port_slice_CORNER.lib``
     - Abstract and timing models of the slice
     - The slice's abstract step (``make slice-abstract``)
   * - ``netlist/rockwood.v``, ``netlist/port_slice.v``
     - Routed netlists of each level, without taps and fill
     - The finish step of each level
   * - ``spef/rockwood_CORNER.spef``, ``spef/port_slice_CORNER.spef``
     - Extracted parasitics of each level
     - OpenRCX on the final DEF, as the sign-off extracts them
   * - ``sdc/rockwood_MODE_CORNER.sdc``
     - Stand-alone constraints of the functional and the scan shift mode,
       one file for each corner
     - ``scripts/handoff_sdc.tcl`` from the working SDC
   * - ``sdc/budgets_MODE_CORNER.txt``
     - Port budgets of the mode in ps and as a share of the period, and
       the reference pin of each clock at the corner
     - The same script
   * - ``readback/summary.txt``
     - Read-back of the hand-off SDC against the working SDC
     - ``make handoff-readback``
   * - ``records/``
     - The ECO revision's sign-off report, which counts the changed cells,
       and the clock arrival at every sink before and after the patch
     - Copied from the ECO's build, where present
   * - ``SHA256SUMS``
     - Checksum of every file above
     - ``make handoff``

Each timing model is written in a session that loads its own corner
alone. With several corners loaded, every model would take the slow
clock-to-output. The SDC for the models has no ``set_driving_cell``,
because the model writer would count the driver's delay into every arc.

The ASAP7 kit has one set of extraction rules, so the three SPEF files of
a level are the same extraction under three names. Via resistances are
taken from the kit's RC settings, because its technology LEF gives the
cuts none. The router's own extraction, which the flow's ``final.spef``
holds, reads the base top's setup slack at SS about 11 ps longer than
this one and the sign-off, and is not delivered.

The register file macro (``fakeregfile_64x64``) has no layout in the kit.
Its 48 instances stand in the GDS as empty cells of that name, to be
replaced by the memory's own layout.

Constraints
-----------

The working SDCs of the flow take their port budgets from a helper of the
sign-off tools, which measures the mean clock arrival at the registers on
the routed tree. The hand-off SDC stands alone. It is generated from the
working SDC on the routed netlist and parasitics with one corner loaded,
as the sign-off reads each corner, so each mode has one file for each
corner; its first line names the generator, its source and the corner.
Every expression is written as its value, in ps and fF. Each budget counts
from the clock pin of one register, named by ``-reference_pin``, whose
arrival lies nearest the mean of its clock's registers at that corner. The
budgets themselves are the same at every corner; only the reference pin
may differ. One file a mode with its pin chosen over all three corners
read the rebuilt base's port slacks 2.24 ps away from the working SDC's at
the slow corner (read-back of commit 25430ae), beyond the read-back's
tolerance; one file a corner reads them 0.00 ps apart in both modes and at
every corner, on both revisions. The clocks are propagated.

The mean is taken over the registers of the top's own logic. The slices'
and the register files' clock pins are left out, since the LEF views mark
them as macros. A timing session that reads the netlist without the LEF
views counts the six slice clock pins as registers and picks another
reference register, which moved the base's setup slack at SS by 0.34 ps.

``make handoff-readback`` reads each hand-off SDC once at every corner in
a plain OpenROAD timing session with the hand-off netlist, the LEF views,
the slice's timing model and the hand-off SPEF, and reads the working SDC
the same way in a session of its own. It fails on any warning in the
hand-off session, and on any difference of more than 0.5 ps from the
working SDC in the worst setup or hold slack of all paths, of the paths
from inputs, of the paths to outputs, or through any one data port.
``make handoff-readback-bad`` reads two broken copies of the base's
functional SDC at SS and passes only if both fail: a misspelled port
(``reg_akc``) fails on its warning and on the port left unconstrained, and
a receive budget 20 ps longer fails on the slack of the 1,686 receive
ports.

Read-back of both revisions in run 27 (``make handoff`` on that run's
build, after each revision's sign-off run), worst slack of all paths in
ps; the hand-off SDC of each mode and corner against the working SDC on
the same hand-off netlist and SPEF, and the sign-off's figure of run 27:

.. list-table::
   :header-rows: 1

   * - Check
     - Base: hand-off
     - Base: working
     - Base: sign-off
     - ECO: hand-off
     - ECO: working
     - ECO: sign-off
   * - Setup at SS, functional
     - +40.50
     - +40.50
     - +40.5
     - +20.57
     - +20.57
     - +20.6
   * - Hold at SS, functional
     - +23.74
     - +23.74
     - +23.7
     - +23.74
     - +23.74
     - +23.7
   * - Hold at FF, functional
     - +10.03
     - +10.03
     - +10.0
     - +10.03
     - +10.03
     - +10.0
   * - Setup at SS, scan shift
     - +4,935.01
     - +4,935.01
     - +4,935.0
     - +4,935.01
     - +4,935.01
     - +4,935.0

At every mode and corner, and at each of the 3,511 data ports, the
hand-off SDC reads the working SDC's slack within 0.00 ps at both
revisions, and the worst slack of all paths equals the sign-off's.

Pin plan
--------

The PHY buses of ports 0 to 2 leave on the south edge and those of ports 3
to 5 on the north edge, each directly over the slice that serves it. Along
the edge, from west to east, a port's pins run in lane-major order: for
lane 0 to 3 the 66 data bits from 66l to 66l + 65, the three tag bits
from 3l to 3l + 2 and the valid bit l, first for receive and then for
transmit, each followed by its boundary marker. The north row is the south
row mirrored about the x axis, so both rows keep the same west-to-east
order. The register port, both clocks, both resets and the test pins are on
the west edge.

The die is 684.072 x 427.95 um. Pin centres in the base revision:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span (um)
     - Pitch (um)
   * - ``rx0_``, ``tx0_``, ``rx3_``, ``tx3_``
     - south (port 0), north (port 3)
     - M5
     - x 1.980 to 104.604, 108.636 to 211.260
     - 0.384
   * - ``rx1_``, ``tx1_``, ``rx4_``, ``tx4_``
     - south (port 1), north (port 4)
     - M5
     - x 224.892 to 327.516, 331.548 to 434.172
     - 0.384
   * - ``rx2_``, ``tx2_``, ``rx5_``, ``tx5_``
     - south (port 2), north (port 5)
     - M5
     - x 447.804 to 550.428, 554.460 to 657.084
     - 0.384
   * - ``scan_out[0:25]``, ``scan_in[0:25]``
     - west
     - M4
     - y 157.068 to 173.868, 174.540 to 191.340
     - 0.672
   * - ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``reg_rst_n``,
       ``reg_clk``, ``reg_req``, ``reg_we``
     - west
     - M4
     - y 192.012 to 196.716, in this order from south to north
     - 0.672
   * - ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - west
     - M4
     - y 197.388 to 207.468, 208.140 to 228.972, 229.644, 230.316 to
       251.148
     - 0.672

On the west edge, bit 0 of each bus is its northmost pin.

In the ECO revision the receive and transmit buses of port 5 move to the
upper half of the east edge. The base's west-to-east order runs there from
north to south, so ``rx5_data[0]`` is the northmost pin and
``tx5_boundary`` the southmost. The other pins keep their base positions.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span (um)
     - Pitch (um)
   * - ``rx5_``
     - east
     - M4
     - y 426.972 down to 373.212
     - 0.192
   * - ``tx5_``
     - east
     - M4
     - y 373.020 down to 319.260
     - 0.192

A north strip above the north row and an east strip beside slice 5, each
about 25 um wide, are kept free of top logic in the base revision for that
route, and hold its port buffers in the ECO revision.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Domain
   * - ``clk``
     - 853.333 ps
     - 10 ns
     - slices, switch, calendar controller, core side of the register hub
   * - ``reg_clk``
     - 4 ns
     - 10 ns
     - register side of the register hub

The clocks are asynchronous to each other. Each reset must be held for at
least 128 ns with both clocks running. The interface manual gives what a
reset of one domain alone does. In test mode (``test_mode`` high) the
reset pins reach the flops directly.

Both clocks carry 25 ps of setup and 8 ps of hold uncertainty, and every
cell and net a 5% derate early and late. The resets are bounded to one
period of the mode from their pins and have no hold check. Paths between
the two clocks are bounded to one period of ``clk`` in the mode, with
their clock latency ignored, and have no hold check either, because the register crossing
holds its values stable for two cycles of the destination clock. The
exception is ``scan_en``, which is timed against the clock of each flop
that it reaches. Its paths into the other clock are bounded to one period
of ``reg_clk`` instead, since their budget would otherwise count one
clock tree's insertion against the other clock.

The time of a register access is given in the interface manual (register
port).

Port budgets
------------

A budget is the delay outside the block, from the reference register's
clock arrival to an input pin, or from an output pin to the capture at the
reference register's arrival. Every budget has a minimum of 0. Each input
is driven by a ``BUFx4_ASAP7_75t_R`` and each output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Base, functional
     - ECO, functional
     - Scan shift (both)
   * - ``rx*`` (input)
     - ``clk``
     - 358.400 ps (42%)
     - 443.733 ps (52%)
     - 4,200 ps (42%)
   * - ``tx*`` (output)
     - ``clk``
     - 358.400 ps (42%)
     - 426.666 ps (50%)
     - 4,200 ps (42%)
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (input)
     - ``reg_clk``
     - 1,800 ps (45%)
     - 1,800 ps (45%)
     - 4,500 ps (45%)
   * - ``reg_ack``, ``reg_rdata`` (output)
     - ``reg_clk``
     - 1,800 ps (45%)
     - 1,800 ps (45%)
     - 4,500 ps (45%)
   * - ``scan_en`` (input), to ``clk`` flops
     - ``clk``
     - 170.667 ps (20%)
     - 170.667 ps (20%)
     - held high
   * - ``scan_en`` (input), to ``reg_clk`` flops
     - ``reg_clk``
     - 800 ps (20%)
     - 800 ps (20%)
     - held high
   * - ``scan_in[0:24]``, ``scan_out[0:24]``
     - ``clk``
     - 85.333 ps (10%)
     - 85.333 ps (10%)
     - 4,200 ps (42%)
   * - ``scan_in[25]``, ``scan_out[25]``
     - ``reg_clk``
     - 400 ps (10%)
     - 400 ps (10%)
     - 4,500 ps (45%)

``test_mode`` is held low in the functional mode and high in scan shift.
In the functional mode the scan budgets only keep the long wires to the
west edge buffered, since scan data moves in shift alone.

Test
----

Every flop is a scan flop except the first stages of the synchronizers.
There are 26 chains: chains 4p to 4p + 3 run through slice p, chain 24
through the top's ``clk`` flops and chain 25 through its ``reg_clk`` flops.
In shift both clocks run at 10 ns with ``scan_en`` high. ``scan_en`` is
also the test enable of every clock gate.

Power
-----

The core supply is 0.7 V on one domain (``VDD``, ``VSS``). The top's grid
runs M1 and M2 rails under its rows, straps on M5 and M6 at a 10.8 um
pitch over its own cells, and a mesh over the whole die: M7 at 5.4 um
outside the slices and 1.35 um over them (0.544 um straps), and M8 and M9
at 6 um (1.9 um straps, 1.1 um apart). M7 crosses each slice's M6 supply
pins and joins them to M8. The bumps land on M9.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
   * - ``VDD``
     - x = 50.895 + 44.5824i, y = 17.285 + 50j, within the die
   * - ``VSS``
     - x = 28.604 + 44.5824i, y = 42.285 + 50j, within the die

The pitch in x is a fifth of the slice column pitch, so that each slice's
centre column lies midway between a VDD and a VSS bump column, and the
lower slices' centre row midway between a VDD and a VSS row. Each bump has
a 16 um pad, lies wholly on the die, and feeds each M9 strap of its rail
under it at five points 3.5 um apart. The power grid stage computes the
centres from the slices' places and writes the points into
``power_sources.toml`` of the top's build, which the sign-off's IR drop
analysis reads. The slice's drop is 0.42% on ``VDD`` and 0.40% on ``VSS``
from its own M6 pins (run 27), against 0.5%. The sign-off feeds each slice
copy's current in at the copy's centre column; on the grid of release 1.0
the top's drop was 3.67% and 3.28% against 1.5% (run 17). The grid above
was chosen at the power grid stage by an estimate that feeds the slices so
(run 19: 1.06% and 1.32%), and the sign-off reads 1.08% and 1.33% on the
base and 1.08% and 1.33% on the revision (run 27).

Estimates
---------

The register file macro has a typical timing view only. At the slow and
fast corners its arcs are the typical ones derated by 10%, early and
late, in every SDC, so each figure below that passes through a register
file is an estimate:

* slack of the slice's paths into and out of its register files at SS and
  FF
* hold into the register files at FF in flat timing, +13.8 ps (run 27)
* power of each register file, counted at 1.5 mW, in the slice's 92.8 mW
  at TT (run 27)

Open items and limits
---------------------

Release 1.2, the current RTL with the adapter changes for design review
R42, R48 to R51 (which also close R47) and R52, is signed off at every
level of both revisions (run 27) and passed the sign-off's release bars
on that build (run 28). The rules
on the marks of the interface manual (client port, calendar switch) close
R43 to R46. A calendar switch is hitless only within the rules of the
interface manual (calendar switch), which the slice does not check.

The sign-off does not judge flat timing across the levels, the slice's
timing models against its layout, or whether the two levels' budgets
match. The project's own flat timing gave +6.3 ps setup at SS and +6.1 ps
hold at FF on the base and on the ECO revision (run 27), both inside the
slices. The top's LEF and timing models in the
hand-off are checked by no sign-off run, and the hand-off SDC only by the
read-back above.

