First placement
===============

The first layout run took the depth-48 netlist of the first synthesis through
the floorplan, power grid, scan swap, global placement, chain stitching and
placement with timing repair (``make place``, layout scripts of commit
d675f6a, six threads).

========================= ===========================================
figure                    value
========================= ===========================================
die                       192.89 x 120.42 um (1.602:1)
core                      188.57 x 116.10 um
utilization               46.0% at the floorplan, 48.0% placed
setup WNS / TNS at SS     +76.7 ps / 0 (estimated wires, ideal clocks)
cells                     51,352 (99.1% LVT, 0.4% SLVT, 0.5% RVT)
global route (trial)      no overflow, 17% average use
scan                      15 chains of 770 to 771 flops on clk, 55 on cfg_clk
========================= ===========================================

The worst path was ``fwd1_ready`` to the output buffer's count register,
the ready input that drives the output-register enable, as the plan expects::

    810.0  810.0 ^ input external delay
      8.8  818.8 ^ fwd1_ready (in)
    ...
           1110.0   data arrival time
             76.7   slack (MET)

The tightest spot of the trial global route was 119% at the pins of the lower
left store-data cluster (0.3% of the die over 100%), which the later routed
runs did not show as overflow.

Timing-driven repair turned 93% of the cells into RVT when that flavour was
allowed, so RVT is barred in the layout as in synthesis. The RVT cells left
are the RTL's clock gates.
