# Ancona-LSQ

Ancona-LSQ is the load-store queue of a server core that keeps total store
order. It sits behind two load pipes and one store-address pipe, forwards
store data to loads (full and partial), checks each resolving store address
against the younger loads that have already executed and flushes the oldest
one that read stale bytes, drains retired stores to the L1 in program order,
and tells dispatch which loads must wait through a store-set predictor. It is
one flat hard block in ASAP7 at three levels with the same boundary: the
800 MHz level, a 900 MHz grade, and a compact derivative at 800 MHz in 80%
of the die. Each has a 44-entry load queue, a 48-entry store queue, three
store-data copies on twelve 32x46 two-port macros and the predictor on one
256x64 macro, about 47,000 cells.

![Routed layout](runs/ancona_lsq.png)

The routed block is 191.9 x 119.9 um. The two load-pipe store-data copies sit
at the west edge, the drain copy at the south-east corner and the predictor
at the north edge. The picture is the 800 MHz level; the 900 MHz grade keeps
the same floorplan ([runs/ancona_lsq_g900.png](runs/ancona_lsq_g900.png)).
The compact derivative is 171.5 x 107.2 um with the same placement of
macros and pins by edge
([runs/ancona_lsq_compact.png](runs/ancona_lsq_compact.png)).

## Release 1.4

Release 1.4 holds all three levels of the block:

- `ancona_lsq`, the 800 MHz level: release 1.2 unchanged, its release
  layout held to run 19's by `make check-release12`;
- `ancona_lsq_g900`, the 900 MHz grade of release 1.3, rebuilt from RTL as
  run 22 built it;
- `ancona_lsq_compact`, the compact derivative: the release 1.2 RTL (CONTROL
  bit 2 in the RTL), bench, cases, clocks, port budgets, uncertainties,
  OCV, corners and macro powers of the 800 MHz level, laid out afresh from
  RTL in build/compact (`make compact`) in a die of 171.504 x 107.190 um
  (18,383.5 um2, 79.9% of the release's 23,006.9 um2, 1.6:1), with the
  limits of `signoff/ancona_lsq_compact.limits.toml` (specification,
  section Compact derivative). Across 96 queues it saves 0.444 mm2 of the
  die.

The derivative keeps the 13 macros in the release's places by edge (load
pipe copies at the west edge, predictor at the north edge, drain copy at
the south-east), every pin on its release edge in the release order, on
its release layer and size, and the release's scan chains, clock gates,
trees, grid pitches and spare islands. Its core is 3,096 sites by 381 rows,
58.1% utilized at the floorplan, and its placement density (0.66) is its
rows' fill plus 8 points. The first floorplan routed with no overflow
(tightest spot 121%, run 24), so no second attempt was needed. The first
layout missed the +60 ps setup goal on two `fwd1_ready` ends behind hold
buffers (+52.5 ps); with setup repair aimed at the goal plus 10 ps and the
ECO stage repairing below the goal, the second layout passed every check of
the sign-off: SIGNOFF PASS, 30 checks, setup +69.8 ps, hold +8.1 ps at FF
and +19.8 ps at SS (run 25, [runs/25_compact_signoff.rst](runs/25_compact_signoff.rst)).
The sign-off's `[frozen]` table holds its ports and each edge's pin order
to release 1.2's pins (with the release's macros, since a start without
cells is refused), and `make check-pin-layers` holds each pin's layer and
size. Its views stand in `views/compact`.

The derivative's rows in the constraints' table carry the 800 MHz values,
and its row in the layout settings' level table its outline, utilization,
density headroom, 70 ps setup target and the constraints read again on
parasitics. The change that added them kept the other levels: `make
check-release12` passed and the grade's DEF, netlist, SPEF and LEF came out
as run 22's (run 25).

Release 1.4 is commit 7d0b1d4, signed off by its release run (run 26,
[runs/26_release14.rst](runs/26_release14.rst)): in one clean clone with an
empty build folder beside the lock, `make signoff SIGNOFF_FLAGS=--release`
(800 MHz level, SIGNOFF PASS, 31 checks, `make check-release12` passing),
`make signoff-compact SIGNOFF_FLAGS=--release` (derivative, SIGNOFF PASS,
31 checks) and `make signoff-g900 SIGNOFF_FLAGS=--release` (grade, SIGNOFF
PASS, 30 checks, its layout byte for byte as run 22), nothing pending. CI
passed on the same commit. The commits after it hold the run record, the
documents and the bad input of `make check-release12-pins`.

## Release 1.3

Release 1.3 held the first two levels of the block:

- `ancona_lsq`, the 800 MHz level, which is release 1.2 unchanged: its
  release layout (the base layers and the metal-only ECO) comes out of
  `make all` as run 19 built it, and `make check-release12` holds its DEF
  and netlist to run 19's checksums and its GDS to run 19's apart from the
  streamer's timestamps;
- `ancona_lsq_g900`, the 900 MHz grade: the release 1.2 RTL (CONTROL bit 2
  in the RTL), bench, cases, outline, pins, pin order, layers and 13 macros,
  laid out afresh from RTL in build/g900 (`make g900`) and closed at a
  1.111 ns core clock and a 2.222 ns `cfg_clk`, with the limits of
  `signoff/ancona_lsq_g900.limits.toml` (specification, section 900 MHz
  grade).

Both levels read one set of constraints: `constraints/ancona_lsq_func.sdc`
takes each level's periods and port budgets from one table by `LSQ_LEVEL`,
every budget the same share of the period (65%, 44.8%, 54.4%, 50%, and 50%
of `cfg_clk`). The grade's budgets are 723 ps (`ld`, `fwd`), 498 ps (`st`,
`drain`), 605 ps (`ret`, `flush`), 556 ps (`disp` and the rest) and
1.111 ns (`axi`); its macros count 1.35 and 2.82 mW, the 800 MHz figures
times 9/8. Each level carries its own goals: setup of at least +60 ps at
800 MHz, at least 0 in the grade, and each level's hold repair keeps its
own floor.

Release 1.3 is commit 594e2bf, signed off by its release run (run 23,
[runs/23_release13.rst](runs/23_release13.rst)): in one clean clone with an
empty build folder beside the lock, `make signoff SIGNOFF_FLAGS=--release`
(800 MHz level, SIGNOFF PASS, 31 checks) and `make signoff-g900
SIGNOFF_FLAGS=--release` (grade, SIGNOFF PASS, 30 checks), nothing
pending. CI passed on the same commit.

The grade closed on its second layout (runs 20 to 22). Timed at 1.111 ns,
the release 1.2 layout missed setup by 22.8 ps on 12 ends inside five units
([runs/20_g900_release_paths.rst](runs/20_g900_release_paths.rst));
synthesis at the grade's clock closed those, and repair put SLVT cells on
the paths that needed them, the `fwd` ready paths among them (0.48% of the
cells in all). The first layout missed hold at FF by
3.9 ps on the store-address inputs, because the flow picked the port
budgets' reference registers before any parasitics existed and the
sign-off on its extraction (review row G6,
[runs/21_g900_first_layout.rst](runs/21_g900_first_layout.rst)). With the
constraints read again on the parasitics, the second layout passed every
check of the sign-off: SIGNOFF PASS, 29 checks
([runs/22_g900_signoff.rst](runs/22_g900_signoff.rst)). Its LEF matches
release 1.2's at the boundary (`make check-lef-boundary`), and its views
stand in `views/g900`, apart from the 800 MHz level's.

## Release 1.2 (the 800 MHz level)

Release 1.2 is the release 1.1 block with one functional change made on the
metals alone. CONTROL bit 2 (`train_disable`) is read-write and 0 after a
configuration reset; while it is 1, a flush that transfers starts no
predictor training, so the ID table and its set counter keep their state,
TRAININGS does not count, and neither `disp_ready` nor `flush_valid` waits
for a training ([doc/interface.rst](doc/interface.rst), register map and
store-set prediction). The limits, outline, macros, ports, pin order,
latencies and throughput are those of release 1.1.

The layout is built in two parts:

- the base layers, from the release 1.1 RTL (`rtl/` with
  `eco/train_disable.patch` taken back out), with 35 islands of spare cells
  on a 7 by 5 grid: 531 cells, 0.99% of the block, every row point within
  18.8 um of an island ([runs/14_spare_base.rst](runs/14_spare_base.rst));
- the metal-only ECO (`make metal-eco`), which maps the patch onto nine
  spares of three islands by reconnecting pins, routes the 21 touched nets
  on M2 to M5 with every other net held, and writes the release layout to
  build/eco/final ([runs/15_metal_eco.rst](runs/15_metal_eco.rst)).

The sign-off configuration holds the release layout to the base with a
`[frozen]` table (M6 to M9 and V5 to V9 listed) and proves it against the
synthesis of the release 1.2 RTL. Run 16 passed every check of the layout
([runs/16_release12_signoff.rst](runs/16_release12_signoff.rst)):

| frozen figure | release 1.2 |
|---|---|
| cells added, removed, moved, resized | 0, 0, 0, 0 |
| nets rerouted | 21 |
| base layers, ports, pins, pin order, outline, clock tree | 0 changes |
| M6, M7, M8, M9, V5, V6, V7, V8, V9 | 0 changes |

Release 1.2 is commit 1fa0281, signed off by its release run (run 19,
`make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release` in a clean clone
with an empty build folder, beside the lock): SIGNOFF PASS, 31 checks,
nothing pending, every own check passing and failing on its bad input
([runs/19_release.rst](runs/19_release.rst)). CI passed on the same commit.
The commits after it hold the run record and documents only.

The bench's scoreboard carries bit 2 (`eco/scoreboard.patch`). It reads
CONTROL back with three bits, and a flush that takes the bit set trains
nothing in its predictor model, counts no TRAININGS and brings no
`disp_ready` or wait window of its own. A flush at `clk` edge E takes the
bit as CONTROL held it after edge E-2, which the interface document now
states (configuration registers). The reference model carries the bit and
regenerated the `axi` case, whose CONTROL read-backs after writes that set
bit 2 now expect 0x6. The main bench plays a case of the bit
(`+test=predictor +case=tests/cases/train_disable.hex`), which also writes
the bit two and one `clk` edges ahead of a flush. The sign-off takes at most
twelve bench runs, so its list holds that case in place of the second
random seed (`make bench` runs both seeds). The case fails in the scoreboard
on the base RTL, where the bit does nothing, and on three RTL copies that
get the bit wrong (`make bench-case-bad`, `make bench-control-bad`). On the
release 1.2 RTL the sign-off scored 750 of 750 lines, 261 of 261 branches,
30 of 30 mutants and 19 of 20 control mutants, and no mutant survived in
the bit's logic. The bit's own bench (`make train-disable`, three runs, an
`[[extra_bench]]` of the sign-off) also passes.

The base layers carry the release 1.1 RTL, and their bench plays the
release 1.1 `axi` case, which the model writes with two CONTROL bits,
against the release 1.1 scoreboard (the scoreboard patch taken back out).
They were signed off on
their own in a clean clone with the release bars: SIGNOFF PASS, 29 checks
(run 14, commit 714890d), and again under the base's own name at commit
d2acfc4 with 28 checks (run 16). In the clone of run 18 at commit 825d2d3,
`make signoff-base` passed again with the release 1.1 `axi` case: SIGNOFF
PASS, 29 checks, lines 743 of 743, branches 258 of 258, mutants 29 of 30 and
19 of 20, and the layout figures of run 16. In the clone of run 19 at commit
1fa0281, after the release run, `make signoff-base SIGNOFF_CORES=6` passed
with the release 1.1 scoreboard: SIGNOFF PASS, 29 checks, lines 743 of 743,
branches 258 of 258, mutants 30 of 30 (one proved equivalent, one set aside)
and 19 of 20, setup +92.2 ps at SS, hold +4.4 ps at FF and +1.2 ps at SS
([runs/19_release.rst](runs/19_release.rst)).

Release 1.1 is commit 4db75de and release 1.0 is commit ad1aaff. No tag
names either. Each is built from its commit: clone the repository, check
out the commit, and run `make signoff SIGNOFF_FLAGS=--release` with an empty
build folder beside the lock, as runs 09 and 13 did; the README of each
commit gives its figures. Neither was rebuilt in the release 1.2 work. Release 1.0 was built that way
again after release 1.1 and passed with 30 checks.

## Targets and results

The 900 MHz grade's figures come from its sign-off run 22 (the grade's
layout of commit b20d004, judged at commit 31c85eb, SIGNOFF PASS), which
wrote the grade's rows of `runs/signoff.csv`; the release run of release
1.3 (run 23, commit 594e2bf) rebuilt that layout byte for byte and repeated
every figure. Release 1.2 figures come from its release run (run 19, commit
1fa0281), which built the layout of run 16 byte for byte, and run 23
repeated them at commit 594e2bf; release 1.1 figures from its release run
(run 13). The compact derivative's figures come from its sign-off run 25
(commit 1d9c3c5 with release 1.4's documents, SIGNOFF PASS), which wrote the
derivative's rows of `runs/signoff.csv`; the release run of release 1.4 (run
26, commit 7d0b1d4) rebuilt that layout byte for byte and repeated every
figure, and repeated those of the grade and the 800 MHz level. Where the grade's or the
derivative's specification differs from the 800 MHz level's, both are
given.
Sign-off figures are the command's own. Every figure that passes a memory
rests on the memories' typical-only Liberty views with a 10% derate and is
an estimate.

| target | specification (800 MHz; grade and derivative where they differ) | release 1.1 (run 13) | release 1.2, 800 MHz level of release 1.3 (runs 19, 23) | 900 MHz grade, release 1.3 (runs 22, 23) | compact derivative, release 1.4 (runs 25, 26) | by |
|---|---|---|---|---|---|---|
| power in the workload window at TT | at most 65 mW (grade: memories at 1.35 and 2.82 mW) | 53.69 mW | 53.46 mW | 60.27 mW | 53.53 mW | sign-off, goal |
| core clock, setup at SS (0.63 V, 100 C, 5% OCV, 40 ps) | 1.25 ns, at least +60 ps; grade 1.111 ns, at least 0 | +67.9 ps | +94.8 ps | +26.1 ps | +69.8 ps | sign-off, `func`, goal |
| hold at FF (8 ps) | met in both modes | +6.5 ps | +4.2 ps | +6.6 ps | +8.1 ps | sign-off, both modes |
| hold at SS | met in both modes | +20.9 ps | +3.8 ps | +14.6 ps | +19.8 ps | sign-off, both modes |
| hold buffers | at most 1,500 | 784 | 731 | 1,164 | 1,214 | own check |
| frozen against the base | release 1.2: no cell added, removed, moved or resized; M6 to M9, V5 to V9 unchanged; derivative: ports and pin order of release 1.2 | n/a | met | n/a (laid out from RTL) | ports and pin order against release 1.2: 0 changes | sign-off, `frozen` |
| configuration clock | 2.5 ns; grade 2.222 ns; synchronous | met | met | met | met | sign-off |
| port budgets | 810, 560, 680, 625, 1,250 ps; grade 723, 498, 605, 556, 1,111 ps | met | met | met | met (800 MHz budgets) | sign-off, `sdc`, `slack` |
| scan shift, `scan_en` timed | 10 ns | +3,810 ps | +3,837 ps | +3,883 ps | +3,923 ps | sign-off, `shift` |
| load address to forwarded data | at most 5 cycles | 5 edges | 5 edges | 5 edges | 5 edges | bench, latency run |
| store address to flush | at most 5 cycles | 4 edges | 4 edges | 4 edges | 4 edges | bench, latency run |
| throughput per 1,000 cycles: load lookups, store searches, store-data writes, drains | 2000, 1000, 1000, 1000 | met | met | met | met | bench, workload run |
| cells | about 47,000 | 47,138 synthesized, 53,185 routed | 47,326 synthesized, 53,508 routed with 531 spares | 47,172 synthesized, 54,021 routed with 531 spares | 47,326 synthesized, 54,247 routed with 531 spares | synthesis, sign-off |
| standard-cell area | none set | 8,641.1 um2 | 8,657.5 um2 | 8,768.4 um2 | 8,717.5 um2 | sign-off |
| spare cells | islands within 20 um of every row point, about 1% | none | 35 islands, 531 cells, 18.8 um, 9 used | 35 islands, 531 cells (0.98%), 18.8 um, none used | 35 islands, 531 cells (0.98%), 16.0 um, none used | own check |
| macros | 13, no withdrawn macro | 12 x 32x46, 1 x 256x64 | the same | the same | the same | own check |
| SLVT share | at most 32% | 0.43% | 0.47% | 0.48% | 0.45% | own check |
| outline | die at most 23,007 um2; the grade keeps release 1.2's; the derivative at most 18,405 um2 at 1.6:1 | die 191.916 x 119.880 um | the same | the same, LEF boundary equal to release 1.2's | die 171.504 x 107.190 um, 18,383.5 um2; pins held by edge, order, layer and size | layout, sign-off, own check |
| static IR drop | 3% per rail | 1.18% VDD, 1.25% VSS | 1.18% VDD, 1.25% VSS | 1.33% VDD, 1.41% VSS | 1.29% VDD, 1.27% VSS | sign-off |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7 | the same | the same | the same | sign-off |
| scan | 16 chains, 0 to 14 on `clk` within 1% | 760 to 761 flops, chain 15 of 55 | 764 to 765 flops, chain 15 of 61 | 764 to 765 flops, chain 15 of 62 | 764 to 765 flops, chain 15 of 62 | own check |
| clock trees | one per clock, balanced | means 3.0 ps apart at SS, 12.4 ps at FF, skew 53 ps | means 2.7 ps apart at SS, 8.1 ps at FF, skew 63 ps | means 15.8 ps apart at worst (SS), skew 49.1 ps; port registers within 24.5 ps of the mean (sign-off) | means 7.6 ps apart at worst (FF), skew 60.2 ps; port registers within 33.2 ps of the mean (sign-off) | own check, sign-off |
| DRC, LVS | no error beyond a stock block's | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | sign-off |
| testbench, coverage, mutants | bench passes; 85% of mutants, 70% of control | met | 12 of 12 runs, 750 of 750 lines, 261 of 261 branches, 30 of 30 and 19 of 20 mutants | the same | the same | sign-off |

## Status

Release 1.4 is signed off at commit 7d0b1d4: its release run (run 26, all
three levels with the release bars in one clean clone with an empty build
folder, beside the lock) gave SIGNOFF PASS for the 800 MHz level (31
checks), the compact derivative (31 checks) and the 900 MHz grade (30
checks), nothing pending, every own check passing and failing on its bad
input. The 800 MHz level's release layout came out as run 19 built it, the
grade's as run 22 built it and the derivative's as run 25 built it. CI
passed on the same commit. The commits after it hold the run record, the
documents, and the bad input of the derivative's frozen-start check
(`make check-release12-pins-bad`, the release DEF with `ld0_valid` moved,
seen to fail), which was written after the release commit.

Closed for the compact derivative:

- its limits (locked), configuration (`signoff/ancona_lsq_compact.toml`),
  its rows in the constraints' table (the 800 MHz values) and in the
  layout settings' level table, the floorplan check by level with the 46%
  kept for the other two levels, the placement density derived from the
  rows, the build in build/compact and its hand-off set, the views in
  `views/compact`;
- the first floorplan judged at global route with the congestion map and
  its hot spots (run 24), the first layout's setup miss and its cause, and
  the second layout signed off (run 25);
- its own checks, each failing on its bad input: the layout checks of the
  800 MHz level run on the derivative (`make compact-own-checks`), the pin
  layers and sizes against release 1.2 (`make check-pin-layers`,
  `make check-pin-layers-bad`), and the derivative floorplanned at 46%,
  refused (`make check-floorplan-46`);
- the frozen start of release 1.2's pins and macros, written from the
  release's final DEF and held to it (`make check-release12-pins`, in
  `make signoff`, with its bad input `make check-release12-pins-bad`);
- the other two levels unchanged by the derivative's rows: `make
  check-release12` and the grade's DEF, netlist, SPEF and LEF as run 22;
- CI places the derivative and runs the sign-off's early check on it;
- specification section Compact derivative, integration notes on the
  derivative with its pins by edge and scan chains, review rows C1 to C5,
  runs 24 to 26, the layout picture and both congestion maps.

Open: nothing of release 1.4.

Release 1.3 is signed off at commit 594e2bf: its release run (run 23, both
levels with the release bars in a clean clone with an empty build folder,
beside the lock) gave SIGNOFF PASS for the 800 MHz level (31 checks) and
for the 900 MHz grade (30 checks), nothing pending, every own check passing
and failing on its bad input. The 800 MHz level's release layout came out
as run 19 built it (DEF and netlist checksums, GDS apart from its
timestamps), and the grade's as run 22 built it. CI passed on the same
commit. The commits after it hold the run record and documents only.
Release 1.2 is commit 1fa0281 (run 19).

Closed for the 900 MHz grade:

- its limits (locked), configuration, design file (`scripts/level_design.py`
  from design.json), one constraints table for both levels, the layout
  settings by level, the build in build/g900 and its hand-off set, the views
  in `views/g900`;
- the release 1.2 layout timed at the grade's clock with its path classes
  (`make g900-release-paths`, run 20), and the grade's own table
  (`make g900-paths`);
- the grade's layout: SIGNOFF PASS in run 22, setup +26.1 ps, hold +6.6 ps
  at FF and +14.6 ps at SS, 1,164 hold buffers, SLVT 0.48%, 60.27 mW, IR
  1.41%;
- its own checks, each failing on its bad input: the layout checks of the
  800 MHz level run on the grade (`make g900-own-checks`), and the LEF
  boundary against release 1.2 (`make check-lef-boundary`,
  `make check-lef-boundary-bad`);
- the 800 MHz level's release layout check (`make check-release12`,
  `make check-release12-bad`, in `make signoff`);
- CI places the grade and runs the sign-off's early check on it;
- specification section 900 MHz grade, integration notes on the grade with
  its scan chains, review rows G1 to G6, runs 20 to 22.

Open: nothing of release 1.3.

Closed before release 1.3:

- specification, interface, integration notes with the hand-off section
  and the use of CONTROL bit 2, review table (R1 to R41), rebank note, and
  protocol models in [doc/](doc/); the plan's metal-only ECO section;
- full RTL at `LQ_DEPTH` 44, frozen at commit fa8ac24, with the memory clock
  gates (commit 3c8570b) and CONTROL bit 2 (commit 8101999, its diff in
  `eco/train_disable.patch`) added after the freeze; the outline is fixed at
  die 191.916 x 119.880 um and core 187.596 x 115.560 um, 3474 sites by 428
  rows;
- the self-checking bench (twelve runs) with a scoreboard that carries
  CONTROL bit 2 (`eco/scoreboard.patch`), the reference model with all three
  CONTROL bits and the cases it writes (`axi` regenerated for bit 2, the
  base's `axi` case for two bits), the bit's case in the main bench with
  its bad inputs (the base RTL and three RTL copies that get the bit wrong),
  the CONTROL bit 2 bench (three runs) with its bad input, the clock-gate
  check and the memory clock-gate check, which also follows the bit;
- constraints for `func` and `shift`, synthesis of both RTLs, floorplan,
  power grid, spare islands (fixed and dont_touch), scan, clock trees,
  routing, the hold ECO stage, the metal-only ECO stage with its two guards
  (`make metal-eco-bad`) and its steps keyed to their inputs' content, GDS
  and the hand-off set with its manifest (`make handoff`), its LEF unchanged
  from release 1.1;
- the own checks, each with a bad input that fails: scan shift through every
  chain, four-state reset simulation, both clock-gate checks, SLVT share,
  clock-tree balance, withdrawn macro, hold-buffer count, spare cells of the
  base database (also fixed and dont_touch) and of the release database
  (held pin by pin to the base and to the patch), and the judge of the
  checker runs;
- the Murphi models of the port protocol and of the pipeline
  (`make model`, `make model-bad`, at commit 5be69e4).

Open: nothing of release 1.2.

Known weaknesses, listed so that they are not lost:

- the derivative closed on its first floorplan, so its channels are the
  plan's rule (18.36 um, the shortest row piece with taps plus halos), judged
  by the congestion map and not narrowed or widened by a second attempt;
  its route stage's hottest windows read 98% of capacity beside the pipe 1
  and drain copies, and 0.9% of the die is above 100% by the router's
  figure against the release's 0.2%;
- the derivative's setup is +69.8 ps against the +60 ps goal, 25 ps less
  than the release's, on the `fwd1_ready` paths into the pipe 1 result
  buffer; its flow reads hold 1.9 ps better than the sign-off at FF (+10.0
  against +8.1 ps) and 1.8 ps at SS;
- the derivative has 1,214 hold buffers against the release's 731, 696 of
  them on input ports to `clk` registers (review row R24);
- the sign-off reads the derivative's frozen start as a netlist and refuses
  one without cells, so the start holds release 1.2's 13 macros beside its
  pins; its figures then count every cell of the derivative as added and 9
  macros as moved, and only ports and pin order are kept;
- the derivative's west-edge pins stand 0.342 um apart (release 0.388 um);

- the 800 MHz level keeps the flow that reads the constraints before any
  parasitics, so its reference registers are not the sign-off's (review row
  G6); its hold margins at sign-off (+4.2 ps at FF, +3.8 ps at SS) are what
  that flow left, and only the grade reads the constraints again;
- the grade's flow reads hold 3.2 to 3.5 ps better than the sign-off at its
  worst ends, within its 10 ps margin; the margin was set from the 7.7 ps of
  R30 before G6 showed where most of that came from, and was not lowered;
- the grade's input hold class holds 569 of its 1,164 hold buffers, for the
  reason of R24 below;
- the grade's power run clocks the bench at 1.112 ns, the bench's nearest
  whole picoseconds of a half period, against the 1.111 ns signed off;
- the 800 MHz level's GDS carries the streamer's timestamps, so its check
  against run 19 compares the stream with them blanked, by a script of the
  project's own (`scripts/compare_gds.py`), and the DEF and netlist by
  checksum;
- the grade's LEF boundary check compares pins, shapes, outline and the M8
  and M9 obstructions; obstructions on M1 to M7 may differ, as the routing
  inside does;
- CI grew with the grade's and the derivative's placements and early
  checks: 2,107 s on release 1.4's commit with the machine idle (run 26),
  against an aim of 20 minutes;
- the grade's own checks are those that read its layout; the checks of the
  RTL alone (four-state reset, clock gates, the bit's benches) read the
  same files at both levels and run under `make signoff` of the 800 MHz
  level;
- most hold buffers sit on the input paths (557 of release 1.1's 784; the
  731 of release 1.2 were not classed again): every input has a minimum
  external delay of 0, and the derates put the two clocks of an input's hold
  check about 24 ps apart at FF; the limits allow no minimum input delay
  above 0 (review row R24);
- hold at SS fell to +3.8 ps in the base layers, on a scan input path that
  the flow read 7.7 ps better than the sign-off (review row R30); the flow's
  8 ps hold margin was set at FF, and most of such a gap comes from the
  constraints' reference registers (review row G6), which the 800 MHz
  level's flow still picks before any parasitics;
- the two equivalent mutants of release 1.1 (the wrap compare of store-queue
  entry 5's allocation range, and the reset of `retire.port_valid`) stay
  unproved; the release run's draw held no mutant of the bit's register or
  write path (one on the training line, which the `train_disable` run
  caught), so those are covered only by the bad inputs of `make
  bench-control-bad` and by the scratch draws of run 18;
- the random runs of the locked bench write only bits 0 and 1 of CONTROL,
  so bit 2 is set only by the `axi` and `train_disable` cases and by the
  bit's own bench, which a release run does not read;
- the `train_disable` case places its writes against a flush through the
  player's fixed timing and a `cfg_clk` phase that an AXI read fixes; the
  player checks the flush edges, not the write's edge, which only the
  scoreboard's trace shows (run 19);
- the sign-off's run list drops the second random seed to make room for the
  bit's case; on the base RTL the eleven other runs scored the same
  coverage and mutants as all twelve (743 of 743 lines, 258 of 258
  branches, 29 of 30 and 19 of 20 mutants);
- the memory clock-gate check takes the forward decision, the predictor's
  training handshake and CONTROL bit 2 from inside the block, and runs in
  `func` only;
- the ECO maps the patch onto the base's synthesis names; a base built from
  another synthesis stops the edit, and the patch must be mapped again;
- the spare check measures reach in straight lines (26.4 um along the
  routing directions);
- the spare flops are dont_touch only from the final stage on, because the
  stitching, the clock tree and repair must connect their pins, so a repair
  before it could resize one, and the spare check accepts any drive of a spare
  kind (all 76 are SDFHx1 in the base);
- the release database's spare check repeats the ECO's naming rules for
  the patch nets, takes FIRM in the release and LOCKED in the base both as
  fixed, and reads the routed databases, so it runs in `make signoff` and
  not in CI;
- the sign-off's DRC deck reads 48 of the die's 240 windows, so not every
  new ECO wire need have been under it; the router's check of the whole
  layout found none;
- the base configuration goes by its own name, so the lock does not judge
  which limits it includes (review row R29);
- the scan order is made on estimated clock arrivals, the scan shift
  simulation runs without cell delays, and the clock-tree balance reads a
  few picoseconds apart by the flow, the own check and the sign-off;
- the IR check counts each memory at its Liberty power plus the
  specification's 1.2 mW, where the requirements assume 1.2 mW;
- the Liberty views are estimates, because the memories have typical-only
  views, and the GDS and SPEF are not committed;
- the store-set predictor is about 11,300 cells against the plan's 6,500.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command on the sources (lock, design, bench, coverage,
mutants) and on the base RTL with the base bench (`make signoff-ci-base`),
the two clock-gate checks, the CONTROL bit 2 bench, the bit's main-bench
case and its bad inputs, synthesis of both RTLs, the base layout
through global placement with its checks, the proof that the placed netlist
equals the base RTL, the early constraint check, and the 900 MHz grade and
the compact derivative through global placement with the sign-off's early
check on each.

| target | what it does |
|---|---|
| `make all` | both syntheses, the base layout to GDS in build/base, the metal-only ECO to build/eco/final, and the hand-off set in build/handoff with its manifest |
| `make signoff` | `make all`, the own checks and the whole sign-off run; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `--release` applies the release bars |
| `make handoff-update` | copies the LEF, Liberty and SDC views of a new layout into views/ |
| `make bench` | the twelve runs of the bench (both random seeds) |
| `make cases` | writes the directed cases from the reference model |
| `make bench-case`, `make bench-case-bad` | the main bench's CONTROL bit 2 case, and the same case failing its own checks and the scoreboard on the base RTL |
| `make bench-control-bad` | the bit's case failing in the scoreboard on three RTL copies that get CONTROL bit 2 wrong |
| `make train-disable`, `make train-disable-bad` | the three runs of the CONTROL bit 2 bench, and its failing copy |
| `make signoff-base` | the base layout, its own checks on the base RTL and layout, and the sign-off of the base under its own name |
| `make model`, `make model-bad` | the two Murphi models, and the pipeline model's failing copy (needs rumur; outside CI) |
| `make own-checks` | the project's own checks and their bad-input runs, the hold-buffer count and the spare cells of the base and release databases among them |
| `make hold-classes`, `make hold-correlation` | hold buffers by class, and hold slack on the flow's against the sign-off's extraction |
| `make flat-read` | the hand-off set read flat in OpenSTA at SS and at FF, as the parent reads it |
| `make g900` | the 900 MHz grade from RTL: its synthesis, layout to GDS in build/g900 and its hand-off set in build/g900/handoff |
| `make signoff-g900` | `make g900`, the grade's own checks and the grade's whole sign-off run; `SIGNOFF_FLAGS` as above |
| `make g900-own-checks` | the layout checks on the grade, with the LEF boundary against release 1.2 and their bad inputs |
| `make g900-handoff-update` | copies the grade's LEF, Liberty and SDC views into views/g900 |
| `make g900-release-paths`, `make g900-paths` | setup path classes at the grade's clock, of the release 1.2 layout and of the grade's own |
| `make compact` | the compact derivative from RTL: its synthesis, layout to GDS in build/compact and its hand-off set in build/compact/handoff |
| `make compact-place`, `make compact-route` | the derivative to placement with the congestion map of its global route, and to the route stage with that stage's map |
| `make signoff-compact` | `make compact`, the derivative's own checks and its whole sign-off run; `SIGNOFF_FLAGS` as above |
| `make compact-own-checks` | the layout checks on the derivative, the pin layers and sizes against release 1.2, the derivative floorplanned at 46%, and their bad inputs |
| `make compact-handoff-update` | copies the derivative's LEF, Liberty and SDC views into views/compact |
| `make check-release12-pins`, `make check-release12-pins-bad`, `make release12-pins-update` | the derivative's frozen start (release 1.2's pins and macros) held to, or written from, the release's final DEF |
| `make congestion-map`, `make route-congestion-map` | the congestion map of a level's placement and of its route stage's global route |
| `make check-release12`, `make check-release12-bad` | the 800 MHz level's release layout held to run 19's, and the base layers' refused |
| `make metal-eco`, `make metal-eco-bad` | the metal-only ECO of release 1.2 (CONTROL bit 2 on spare cells) on the base layout in build/base, written to build/eco/final, and its two guards failing on bad inputs |

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), together with Verilator,
OpenROAD, KLayout, Python 3 and the ASAP7 platform. The release set-up script
(`scripts/release_setup.py`) copies the platform into build/ without the
withdrawn 64x64 two-port macro, and every step reads that copy.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| eco/ | the functional patch of release 1.2, its mapping onto the spare cells, and the scoreboard patch of the same release |
| tb/ | the testbench, the clock-gate checker, the four-state reset bench and the macro models; all but the scoreboard are locked |
| model/ | the Python reference model, the case generator and the Murphi models |
| tests/ | directed cases, bad inputs of the own checks, the scan shift bench, the memory clock-gate checker, the CONTROL bit 2 bench, the listed bench misses |
| constraints/ | SDC of the `func` and `shift` modes, with each level's periods and budgets in one table |
| flow/ | the layout scripts, by stage |
| scripts/ | the release set-up script, the own checks and the hand-off scripts |
| tools/ | everything that names the four tools |
| signoff/ | the sign-off configurations of the 800 MHz level, its base, the 900 MHz grade and the compact derivative, their shared parts, the specification's limits of the three levels and the pending list |
| doc/ | specification, interface, integration notes, review table, protocol models, rebank note |
| runs/ | the run table, run records and sign-off excerpts |
| views/ | LEF, Liberty (SS, FF) and SDC of the signed-off 800 MHz layout, generated by `make handoff-update`, in views/g900 those of the 900 MHz grade, generated by `make g900-handoff-update`, and in views/compact those of the compact derivative, generated by `make compact-handoff-update`, with the derivative's frozen start written by `make release12-pins-update` |
