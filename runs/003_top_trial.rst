Top trial
=========

``cre_top`` was placed on views of the placed, unrouted partition of run 2, so its
figures are estimates. The partitions stood as two end columns in their planned
orientations with 10.3 um channels, and the twelve SRAMs in two rows with the west banks
mirrored and the pins facing each pair's channel.

::

    group           WNS ps     TNS ps   failing
    core_clk          13.8        0.0         0
    ech_clk_0        325.9        0.0         0
    ech_clk_1        269.0        0.0         0
    ech_clk_2        423.9        0.0         0
    ech_clk_3        286.5        0.0         0
    path delay        43.8        0.0         0
    ring_clk          50.7        0.0         0

The worst register-to-register path ran from an ingress's ``log_stay`` to the drain's
read pointer in 19 levels with +19 ps. Global routing had no overflow, and
``signoff run --early`` gave SIGNOFF PARTIAL.

The outline was 630.9 x 85.9 um, a 7.3:1 strip against the specification's 6:1, and the
top's own cells filled 25.4% of the area left by the partitions and SRAMs. Both follow
from the wide partitions of run 2. The floorplan was redone with taller, narrower
partitions.
