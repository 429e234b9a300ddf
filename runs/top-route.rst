Top routing
===========

Run ``top-route-a`` took the top from its netlist to GDS with the routed partition's views. The
clk_core tree balances the top's registers against the partitions' insertion delay from their
timing views, so that the core clock spreads over 0.65 ns of the block's registers at the slow
corner and 0.33 ns at the fast one, against a limit of 0.8 ns. The memories' clock pins hang on
tree nets 0.35 to 0.56 ns ahead of their read registers. clk_rx is a tree of five buffers in the
south margin, wired three times wide, from a port midway between the partitions' clk_rx pins, so
that the four branches match; it reaches the pins 0.25 ns after the port at the fast corner, and
the block's clk_rx registers lie within 0.13 ns.

Global routing first overflowed at the mouth of the west fence under the result log. A channel of
100 um between the fence and the macro row, a read-register strip of 20 um, lower layer
adjustments (0.3 on Metal2, 0.2 on Metal3, 0.1 above) and a final global route from the start
after the repairs leave no gcell edge over capacity. Signals route on Metal2 to TopMetal2;
Metal1 as a signal layer overflowed by 759 tracks. 684 diodes sit beside the partitions' pins.

::

    final: 17338 cells, 9 macros, utilization 23.24%, hold cells 4.99% of cell area
      slow: WNS 0.202 ns, TNS 0.000 ns, hold WNS 0.244 ns, hold TNS 0.000 ns
      fast: WNS 2.425 ns, TNS 0.000 ns, hold WNS 0.084 ns, hold TNS 0.000 ns
      shift_fast: WNS 5.376 ns, TNS 0.000 ns, hold WNS 0.048 ns, hold TNS 0.000 ns

The hold cells miss the 2% limit. 834 of them delay the samples: the top's constraints take the
sample inputs at 0 ns against clk_rx at its port, since the top has no clk_rx register of its own,
while the partitions capture them behind the top's clk_rx tree. Hold at the top is repaired on the
extracted wires in the ECO stage, because estimates price the wide margin tree as a plain one and
padded for 0.2 ns of latency that is not there (6.73% of the area then, against 4.41% with that
order). The final check counts 3 antenna faults left after the ECO's routing; the router reports
no violation. Sign-off of the top was not run on this database.
