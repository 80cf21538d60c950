r17: the driver on clk against slack and insertion delay
========================================================

Sign-off drives every input, ``clk`` included, with a ``BUFx4_ASAP7_75t_R`` from a sharp edge. The SoC's clock root will not be exactly that, so we timed both delivered databases (revision A with functional ECO 1 and revision B's round 2, from the clean-checkout build of run r16) with other drivers on ``clk``: a weaker and a stronger buffer, a slow edge into the buffer, and the weak hold buffer ``HB1xp67_ASAP7_75t_R``. ``make clock-drive`` runs ``scripts/clock_drive.tcl`` with the final database, its SPEF and the functional mode SDC, setup at SS and hold at FF, with the 5% and 10% derates of sign-off. It reports the slew at the input of the first clock buffer (``clk_trunk_pin``, the only load of the pin), the earliest and latest clock arrival over the register and SRAM clock pins of ``clk``, and the worst slack of paths that neither start nor end at a port.

With the sign-off driver the script reads sign-off's own figures: +5.06 ps setup (revision A), +5.15 ps (revision B, 0.943 ns), +5.38 ps hold at FF, and a latest sink at 315.9 ps at SS.

Revision A at SS, setup (revision B gives the same arrivals and +5.15 ps in every row)::

   driver               edge in  slew  earliest  latest  worst setup
   BUFx4_ASAP7_75t_R      0 ps  24.5     232.9   315.9      +5.06
   BUFx2_ASAP7_75t_R      0 ps  33.5     239.0   324.1      +5.06
   BUFx12f_ASAP7_75t_R    0 ps  12.0     225.9   307.1      +5.06
   BUFx4_ASAP7_75t_R    100 ps  27.4     233.9   317.1      +5.06
   BUFx2_ASAP7_75t_R    100 ps  35.6     240.1   325.3      +5.06
   HB1xp67_ASAP7_75t_R  100 ps  88.5     266.6   359.2      +5.06

Both revisions at FF, hold::

   driver               edge in  slew  earliest  latest  worst hold
   BUFx4_ASAP7_75t_R      0 ps  13.0     155.5   212.6      +5.38
   BUFx2_ASAP7_75t_R      0 ps  16.8     158.2   216.1      +5.38
   BUFx12f_ASAP7_75t_R    0 ps   7.4     152.6   208.9      +5.38
   BUFx4_ASAP7_75t_R    100 ps  15.7     156.4   213.7      +5.38
   BUFx2_ASAP7_75t_R    100 ps  18.8     159.1   217.1      +5.38
   HB1xp67_ASAP7_75t_R  100 ps  42.4     170.5   231.6      +5.38

The slack inside the block does not move at all, because every path between two registers shares the tree's root and trunk, and the timer takes the common part out of the early and late difference. The whole tree moves instead, by 0.4 to 0.9 ps for each ps of slew at SS. With the weak hold buffer the latest sink comes at 359.2 ps, over the specification's 350 ps and 43 ps later than with the sign-off driver. The timing models take the slews behind each port from the sign-off driver, so their clock arcs stay where that driver puts them. The port paths move with the tree, so the SoC must bring ``clk`` with a slew no larger than the sign-off driver's at the first clock buffer (24.5 ps at SS, 13.0 ps at FF) or add the difference to the models' clock arcs. The integration notes say so.

The script stops with a failure on a missing file and on a delay type other than min or max (both seen once). ``ring_clk`` was not probed, since its ports have microseconds of margin.
