First placement
===============

Each level was placed on its designed floorplan with ``make place``
(8 threads): floorplan, power grid, pins, global placement, repair and detailed
placement. The top was placed with the partitions' placed abstracts.

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ps)
     - TNS (ns)
     - utilization
   * - ``rtu_lane``
     - -779
     - -5,333
     - 52%
   * - ``rtu_node_cache``
     - -254
     - -1,406
     - 49%
   * - ``isabelline_rtu``
     - -1,016
     - -127
     - 71%

The lane figure is from a clean checkout of commit c4a07eb, the node cache's and the top's
from commit d0432a7 with the same flow. An earlier lane netlist placed at -443 ps, and the
datapath edits of c4a07eb moved it to -779 ps, which is not yet explained.

The lane's worst path in the earlier run starts at its ``rst_n`` port and reaches a flop of the box tester
through 18 buffers::

    960.0  960.0 v input external delay
    ...
   1634.8 data arrival time
   1210.0 data required time

The partition budget gives an input 250 ps inside the partition, and the lane's reset
goes straight from the port to all 14,000 flops. The reset has to be registered at the
partition's input, as the specification's reset section already says, and then spread
from that flop in a full cycle. In the top, flat synthesis merged the per-partition
copies of the reset register into one flop that drives all five partitions across the
die, and every violation among the top's 1,000 worst endpoints starts there. Without the
reset, the lane's worst register-to-register path is -66 ps (the distance tag match feeding
the state address in one cycle) and its outputs -32 ps, the node cache's +235 ps and -24 ps. The node cache's worst paths are in its crossbar.

The top's global placement overflowed 61.6% of its tiles, because its own cells were
pushed into channels of at most 12 um and its west strip. The utilization of 71% counts
the partitions, so the channels are tighter than that figure shows. This run is not
converged and is kept as the first data point. Placed WNS within 63 ps at every level is
open.
