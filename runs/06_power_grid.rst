Power grid above the memories
=============================

Run 05 failed the static IR-drop limit at the memories (3.59% on VDD, 3.51%
on VSS, against 3%), while no standard cell saw more than 1.9%. The memories
take their current from M4 supply bars through 0.12 um M5 straps, and the M7
level above them had one strap pair every 21.6 um. Two settings were
changed (commit 041f6a3) and the same netlist was rebuilt from the floorplan:

* M7 straps at the 10.8 um pitch of M8 and M9, twice as many;
* memory M5 straps 0.216 um wide, the next legal width above 0.12 um.

The frozen outline, the pins and the macro places did not change. The layout
was built with ``make final views FLOW_BUILD=build/flow44b`` and judged by one
whole sign-off run with ``-D layout=build/flow44b/final --record``.

=============================== ============== ==============
figure                          run 05         run 06
=============================== ============== ==============
static IR drop VDD / VSS        3.59 / 3.51%   1.84 / 2.36%
setup slack func SS             +62.0 ps       +51.4 ps
hold slack func FF              +4.4 ps        +3.5 ps
placed setup WNS (flow, SS)     n/a            +81.7 ps
routed cells                    56,330         56,469
global route overflow           0              0
router and deck DRC             0              0
utilization                     50.1%          50.1%
=============================== ============== ==============

The whole run passed::

    PASS  ir           2 of 2 items passed, 1810 s
            pass drop/VDD: 1.8449 % (at most 3), 12.9 mV at data0.lower_low.u_macro (21.4, 92.64)
            pass drop/VSS: 2.3576 % (at most 3), 16.5 mV at data0.lower_low.u_macro (21.4, 91.872)
    SIGNOFF PASS ancona_lsq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Other figures of this run: power 86.1 mW over the workload window (macros
72.4 mW), clock skew 45.6 ps, port skew 27.2 ps, clock slew 41.3 ps, shift
setup +4,403 ps, coverage 100% of lines and branches, mutants 100% and 95%
(control), 40,541 stock DRC markers on 48 of 240 windows. The record check
is N/A in a recording run, and the figures went to ``runs/signoff.csv``.

Setup slack fell by 10.6 ps and hold at FF by 0.9 ps against run 05, from the
wider straps on M7 taking signal tracks. Hold at FF (+3.5 ps) is the thinnest
margin of the block.

Note that the IR check adds the specification's memory power (1.2 mW per
32x46 macro, 2.5 mW for the 256x64 macro) to the power of their Liberty
views, so it counts each 32x46 macro at about 5.6 mW, where the requirements
assume 1.2 mW. The limit is met under that stricter load.

Not run in this session: ``make signoff`` itself from a clean checkout. The
layout was built by the same rules in a second build folder and the sign-off
configuration was pointed at it, as described above.
