Hold margin and the release run
===============================

Run 06 signed off with 3.5 ps of hold at the fast corner, on an input path
(``ld1_addr`` to the load port register). The flow had repaired hold to 8 ps
on its own extraction, and the sign-off extraction read about 4.5 ps less.
Timed flat inside a top, hold in a block also reads a few picoseconds worse
than alone. The flow's hold repair margin was raised from 8 to 16 ps
(commit f2e4de0) and the same netlist was rebuilt from the floorplan. Nothing else in the
flow changed.

This run is the first made by ``make signoff`` in a clean clone with an empty
build folder, at commit 4f29bf7 with ``SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``.
It took 43 minutes from synthesis to the verdict. A first attempt at commit
f2e4de0 stopped in the own checks, because the scan rule listed the cell models
before the same run had made the platform copy. Commit 4f29bf7 fixed the rule,
and the rerun went on from the stages already built.

=============================== ============== ==============
figure                          run 06         run 07
=============================== ============== ==============
hold slack func FF / TT / SS    +3.5 / n/a /   +10.9 / +19.4
                                +13.6 ps       / +28.4 ps
setup slack func SS             +51.4 ps       +66.2 ps
hold buffers at the clock tree  3,307          6,954
placed and routed cells         56,469         60,330
standard-cell area              8,829 um2      9,084 um2
utilization                     50.1%          51.3%
static IR drop VDD / VSS        1.84 / 2.36%   1.85 / 2.36%
power, workload window          86.1 mW        86.1 mW
router and deck DRC             0              0
=============================== ============== ==============

The whole run passed::

    PASS  slack        36 of 36 items passed, 452 s
            pass hold/func/FF 0.010858 ns (at least 0), sta_addr[19] to store_queue.entry[18].addr[16]$_DFF_P_/D
            pass setup/func/SS 0.06618 ns (at least 0), fwd0_ready to result0.buffer.skid_count[2]$_DFF_P_/D
    PASS  mutants      2 of 2 items passed
            pass all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
            pass control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    SIGNOFF PASS ancona_lsq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is N/A because a clean clone holds no locked copy to compare
with, and the record check is N/A in a recording run. The own checks passed
in the same run: scan shift through all 16 chains (760 to 761 flops on
``clk``, 55 on ``cfg_clk``), SLVT 0.37% of 60,330 standard cells, clock trees
23.3 ps apart at SS (limit 30) with 46.4 ps of skew, no withdrawn macro, and
the four-state reset simulation. The withdrawn-macro, scan, SLVT and
clock-tree checks also failed on their bad inputs in the same run. The reset
check had no bad input then; one was added afterwards (``make xcheck-bad``).

The 16 ps margin cost 3,650 more hold buffers at the clock-tree stage and
2.9% more standard-cell area. Setup at SS
rose by 14.8 ps; those paths were not read to find out why. The clock trees now
read 23.3 ps apart against 17.0 ps in run 05, closer to the own limit of
30 ps.

The bench changed after this run (a stricter scoreboard and directed cases
for four ordering corners). The bench, coverage, mutant and gate-level
simulation checks were run again on commit fd58808 with ``--only`` and
``--record``, and their figures were renewed in ``runs/signoff.csv``. The
layout checks were not rerun, since no file that they read changed.

A confirming ``make signoff`` at commit eabba51, again in a clean clone and
without ``--record``, ended in SIGNOFF PASS with 29 checks passed in 46
minutes. Its record check found every figure equal to ``runs/signoff.csv``,
its rebuilt check found the committed views equal to the ones it built, and
the reset check's bad input failed as it should.
