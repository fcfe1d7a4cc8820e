Frozen RTL through the whole sign-off run
=========================================

The RTL frozen at commit fa8ac24 (``LQ_DEPTH`` 44) was synthesized, laid out
with the outline frozen at 3474 sites by 428 rows, and judged by one whole
run of the sign-off command (layout scripts as of commit d1ddf8e, eight
cores, 35 minutes). Every group ran, both modes, at SS, TT and FF.

=============================== ===============================
figure                          value
=============================== ===============================
synthesized cells               47,341 (sign-off count), 47,354 (synthesis)
placed cells                    56,330, 8,827 um2, utilization 50.1%
die / core                      23,006.9 / 21,678.6 um2
setup slack func, SS / TT / FF  +62.0 / +158.4 / +207.8 ps
hold slack func, SS / TT / FF   +11.0 / +9.5 / +4.4 ps
setup slack shift, SS           +4,398.8 ps
clock skew / port skew          29.7 / 14.9 ps
clock slew                      40.2 ps (limit 60)
power (workload window)         85.9 mW, of which macros 72.4 mW
static IR drop                  3.59% VDD, 3.51% VSS (limit 3%)
wire length                     460,904 um, 654,820 vias
router and deck DRC             0, plus 32,716 stock markers
coverage                        100% of lines and branches
mutants                         100% (30 of 30), control 95% (19 of 20)
=============================== ===============================

The verdict line::

    SIGNOFF FAIL ancona_lsq (not signed off): 27 passed; failed: ir, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

The two failures::

    FAIL  ir           0 of 2 items passed, 1892 s
            fail drop/VDD: 3.5907 % (at most 3), 25.1 mV at drain_data_copy.lower_low.u_macro (146.032, 10.704)
            fail drop/VSS: 3.5146 % (at most 3), 24.6 mV at data0.lower_low.u_macro (21.4, 91.872)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ancona_lsq: run once with --record, and commit it

Diagnosis of the drop. The worst standard cell saw 1.9% and the worst
memory 3.6%, so the drop is in the path that feeds the memories: their M4
supply bars reach the grid through 0.12 um M5 straps, and the M7 level above
had one strap pair every 21.6 um. Note also that the command adds the
specification's memory power (1.2 mW per 32x46 macro, 2.5 mW for the 256x64
macro) to the power of their Liberty views, 4.4 mW and 2.3 mW each in this
workload, so each 32x46 macro is counted at 5.6 mW where the requirements
assume 1.2 mW. Run 06 records the grid change.

The record check needs a recorded row, which run 06 writes.

Also from this run:

* The one control mutant left alive is the clock-gate enable of store-queue
  entry 5's allocation (``'from[6] == to[6]' stuck at 1``), which only clocks
  those registers more often. No test reaches a difference at the ports.
* The own checks on this layout passed: scan shift through all 16 chains
  (chains 0 to 14 of 760 to 761 flops, 0.13% apart, chain 15 of 55 flops on
  ``cfg_clk``), SLVT 0.39% of 56,330 cells, clock trees 17.0 ps apart at SS
  with 32.0 ps skew, no withdrawn macro in the DEF, GDS and netlist, and the
  four-state reset simulation. The placed netlist proved equal to the RTL
  with scan held off.
