Tile to GDS: utilization, hold after extraction, scan outputs
=============================================================

The first routed tile (40.3 x 112.3 um die) closed timing but came out at
62.5% utilization, which the layout target check fails against 58% (with its
tolerance of three points). Taps, the clock tree and repair had added 6.6 to
7.9% of cell area to the synthesized netlist. The floorplan now sizes the core
for 8% of growth, which widened the die to 43.2 um and brought the routed tile
to 57.0%.

On the same run, hold at FF read +2.1 ps after extraction against +8 ps at
global route. The route reports had shown the estimates, because the layout
tool keeps its estimated parasitics until a SPEF is read back, and extraction
reads hold up to 6 ps worse than the global route estimate. The route stage
now writes and reads back the SPEF, and repairs hold at global route with a
12 ps margin.

The first sign-off timing run failed ``electrical``: nine inputs met logic
with no buffer (``lane_en[3:0]``, ``ray_*``, ``rst``), and after those got
buffers, ``scan_out[2]``, which the scan stitch had joined to a flop output
that also fed logic. Every input now gets a buffer after the scan stitch, and
each scan output a buffer of its own.

.. list-table::
   :header-rows: 1

   * - figure (routed, extracted, one corner a session)
     - first route
     - now
   * - die
     - 40.3 x 112.3 um
     - 43.2 x 112.3 um
   * - utilization (cells and taps over core)
     - 62.5%
     - 57.0%
   * - setup at SS, worst / total
     - met
     - +31.8 ps / 0
   * - hold at FF, worst / total
     - +2.1 ps
     - +14.7 ps / 0
   * - cells (buffers), SLVT share
     -
     - 16,885 (1,144), 5.7%
   * - router violations, overflow at global route
     - 0, 0
     - 0, 0

Clock tree: 86 LVT buffers, register latency 161 to 178 ps at SS and 94 to
105 ps at FF after routing. The four lane gates clock 424 registers each, the
input gate 266 and the output gate 128; 32 registers run on the free clock.
The scan shift simulation passes on all four chains (530 and 531 flops).

Not checked here: the kit's KLayout DRC deck outside sign-off, which ran for
over 30 minutes on one rule and was stopped; sign-off's own ``drc`` check
passed on the routed tile.
