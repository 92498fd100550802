Run 03: first top placement and spine congestion
================================================

The top was placed with the slice LEF of run 02 and a stand-in timing view
of the slice (receive setup 240 ps, transmit clock-to-output 250 ps), since
the slice's own views, written from a placement without a clock tree, gave
a clock-to-output of 1.85 ns and no usable figures.

The die was 757.8 x 410.7 um (1.85:1) with the 237.8 x 140.1 um slice, a
9.8 um channel, a 99.9 um spine and 25 um north and east strips. Placed at
SS the worst slack was +85.7 ps, and +75.3 ps at a global-route trial, on
the scan output of slice 5 running about 700 um to the west edge and on the
switch stage into slice 2.

Two fixes came from the trial. A soft blockage on the PHY strips had pushed
the receive buffers of slice 2 to the spine (-50 ps), and was removed. A
placement density of 0.35 instead of 0.45 cut the congested gcell edges
from 3,135 to 1,266, each over by one track with free tracks beside it. The
congestion map shows the spine's centre mostly idle and the hot bands along
the slices' spine edges, where each slice has about 640 pins.

The ratio of 1.85:1 missed the 1.6:1 target, which set the slice outline
of run 01. Not run: clock tree, routing, IR drop and the full sign-off.
