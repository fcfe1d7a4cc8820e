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

## Release 1.5

Release 1.5 mends two faults at the ports, in all three levels:

- after a core reset of one cycle (`rst_n` low at one edge), the output
  valid and ready flops loaded from the state that the reset discards, so
  old results, a flush and a retired store came back at the ports and
  `disp_ready` stayed low; they now also take the registered reset, so at
  the edge that ends any reset they load as from the emptied state;
- `axi_bvalid` and `axi_rvalid` stayed high in the cycle after a
  configuration reset started; they now take `cfg_rst_n` as the AXI readies
  do, as the AMBA AXI and ACE Protocol Specification (Clock and reset,
  Reset) asks.

The interface document states both (Resets). A directed bench
(`make reset-release`, three runs, also an extra bench of every level's
sign-off) fails on the release 1.4 RTL and passes on release 1.5's
(`make reset-release-bad`).

The RTL change puts a gate in front of ten registers. Each level takes it as
a placement patch on its release 1.4 layout: ten gates beside their
registers, every other cell locked, only the touched nets routed again, then
the level's ECO stage (`make release-layout`; specification, section Reset
release patch). The 800 MHz level starts from the release 1.2 layout, which
still comes out as run 19 built it (`make check-release12`), and its
sign-off holds the release to it: 10 cells added, none moved, removed or
resized, and ports, pins, pin order, outline and clock tree unchanged. The
grade and the derivative start from their release 1.4 layouts, built again
from the release 1.2 RTL byte for byte. The same change on the spare cells
cost the load pipes' ready paths up to 132 ps, and a layout afresh from the
RTL kept 8 ps of setup at SS (run 27).

Signed off with every check of the sign-off (run 27):

| level | verdict | setup at SS | hold at FF, SS | hold buffers | power | IR drop |
|---|---|---|---|---|---|---|
| `ancona_lsq`, 800 MHz | SIGNOFF PASS, 30 checks | +75.7 ps (goal +60) | +4.0, +3.5 ps | 731 | 53.46 mW | 1.25% |
| `ancona_lsq_g900`, 900 MHz | SIGNOFF PASS, 29 checks | +12.1 ps (goal 0) | +6.7, +14.6 ps | 1,164 | 60.27 mW | 1.41% |
| `ancona_lsq_compact`, 800 MHz | SIGNOFF PASS, 30 checks | +69.7 ps (goal +60) | +8.0, +19.8 ps | 1,217 | 53.53 mW | 1.29% |

## Earlier releases

Each release is built from its commit: clone the repository, check out the
commit and run its README's release command with an empty build folder
beside the lock.

- Release 1.4 (commit 7d0b1d4, run 26) added the compact derivative
  `ancona_lsq_compact`, the 800 MHz block in 80% of the die (171.504 x
  107.190 um), laid out afresh from the release 1.2 RTL with the release's
  macros and pins by edge (runs 24 and 25).
- Release 1.3 (commit 594e2bf, run 23) added the 900 MHz grade
  `ancona_lsq_g900`, the release 1.2 RTL laid out afresh at a 1.111 ns core
  clock in the release's outline and pins (runs 20 to 22).
- Release 1.2 (commit 1fa0281, run 19) added CONTROL bit 2
  (`train_disable`) on the metals alone: the base layers, built from the
  release 1.1 RTL with 35 spare islands, and a metal-only ECO of nine spare
  cells (runs 14 to 16).
- Release 1.1 is commit 4db75de (run 13) and release 1.0 commit ad1aaff
  (run 09).

## Targets and results

The figures are those of run 27: each level's sign-off at commit 1d51a29,
which wrote its rows of `runs/signoff.csv`. Sign-off figures are the
command's own. Every figure that passes a memory rests on the memories'
typical-only Liberty views with a 10% derate and is an estimate. Where the
grade's or the derivative's specification differs from the 800 MHz level's,
both are given. The README of each earlier release's commit gives its
figures.

| target | specification (800 MHz; grade and derivative where they differ) | 800 MHz level | 900 MHz grade | compact derivative | by |
|---|---|---|---|---|---|
| power in the workload window at TT | at most 65 mW (grade: memories at 1.35 and 2.82 mW) | 53.46 mW | 60.27 mW | 53.53 mW | sign-off, goal |
| core clock, setup at SS (0.63 V, 100 C, 5% OCV, 40 ps) | 1.25 ns, at least +60 ps; grade 1.111 ns, at least 0 | +75.7 ps | +12.1 ps | +69.7 ps | sign-off, `func`, goal |
| hold at FF (8 ps) | met in both modes | +4.0 ps | +6.7 ps | +8.0 ps | sign-off, both modes |
| hold at SS | met in both modes | +3.5 ps | +14.6 ps | +19.8 ps | sign-off, both modes |
| hold buffers | at most 1,500 | 731 | 1,164 | 1,217 | own check |
| frozen | 800 MHz: release 1.2's cells, ports, pins, pin order, outline and clock tree; derivative: ports and pin order of release 1.2 | 10 cells added, 0 removed, moved or resized, 0 changes to the rest | n/a (LEF boundary held instead) | 0 changes | sign-off, `frozen` |
| configuration clock | 2.5 ns; grade 2.222 ns; synchronous | met | met | met | sign-off |
| port budgets | 810, 560, 680, 625, 1,250 ps; grade 723, 498, 605, 556, 1,111 ps | met | met | met (800 MHz budgets) | sign-off, `sdc`, `slack` |
| scan shift, `scan_en` timed | 10 ns | +3,837 ps | +3,883 ps | +3,923 ps | sign-off, `shift` |
| load address to forwarded data | at most 5 cycles | 5 edges | 5 edges | 5 edges | bench, latency run |
| store address to flush | at most 5 cycles | 4 edges | 4 edges | 4 edges | bench, latency run |
| throughput per 1,000 cycles: load lookups, store searches, store-data writes, drains | 2000, 1000, 1000, 1000 | met | met | met | bench, workload run |
| cells | about 47,000 | 47,257 synthesized, 53,518 routed with 531 spares | 47,354 synthesized, 54,031 routed with 531 spares | 47,257 synthesized, 54,260 routed with 531 spares | synthesis, sign-off |
| standard-cell area | none set | 8,658.4 um2 | 8,769.2 um2 | 8,718.6 um2 | sign-off |
| spare cells | islands within 20 um of every row point, about 1% | 35 islands, 531 cells, 9 used | 35 islands, 531 cells, none used | 35 islands, 531 cells, none used | own check |
| macros | 13, no withdrawn macro | 12 x 32x46, 1 x 256x64 | the same | the same | own check |
| SLVT share | at most 32% | 0.47% | 0.48% | 0.46% | own check |
| outline | die at most 23,007 um2; the grade keeps release 1.2's; the derivative at most 18,405 um2 at 1.6:1 | die 191.916 x 119.880 um | the same, LEF boundary equal to release 1.2's | die 171.504 x 107.190 um, 18,383.5 um2; pins held by edge, order, layer and size | layout, sign-off, own check |
| static IR drop | 3% per rail | 1.25% | 1.41% | 1.29% | sign-off |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7 | the same | the same | sign-off |
| scan | 16 chains, 0 to 14 on `clk` within 1% | 764 to 765 flops, chain 15 of 61 | 764 to 765 flops, chain 15 of 62 | 764 to 765 flops, chain 15 of 62 | own check |
| clock trees | one per clock, balanced | means 8.1 ps apart at worst (FF), skew 63.5 ps; port registers within 32.4 ps of the mean | means 15.7 ps apart at worst (SS), skew 45.0 ps; port registers within 24.5 ps | means 7.5 ps apart at worst (FF), skew 58.6 ps; port registers within 33.3 ps | own check, sign-off |
| DRC, LVS | no error beyond a stock block's | 0 and 0 | 0 and 0 | 0 and 0 | sign-off |
| testbench, coverage, mutants | bench passes; 85% of mutants, 70% of control | 12 runs and two extra benches of 3 runs, 750 of 750 lines, 261 of 261 branches, 30 of 30 (1 equivalent, 1 set aside) and 19 of 20 mutants | the same, but 29 of 30 mutants: the reset of `retire.port_valid` counted as surviving | as the grade | sign-off |

## Status

Release 1.5 is commit c678fd4, signed off by its release run (run 28,
[runs/28_release15.rst](runs/28_release15.rst)): in one clean clone with
an empty build folder beside the lock, `make signoff SIGNOFF_FLAGS=--release`
(800 MHz level, SIGNOFF PASS, 31 checks, `make check-release12` passing),
`make signoff-g900 SIGNOFF_FLAGS=--release` (grade, SIGNOFF PASS, 30
checks) and `make signoff-compact SIGNOFF_FLAGS=--release` (derivative,
SIGNOFF PASS, 31 checks), nothing pending, each layout equal to run 27's.
CI (`.ci/run` in a clean clone with an empty HOME) passed on the same
commit in 2,936 s, beside the release run. The commits after it hold the run record and documents only.

Closed for release 1.5:

- both mends in the RTL (commit 4569289, `eco/reset_release.patch`), the
  interface document's Resets section and the plan's reset paragraph;
- the reset release bench (`make reset-release`: a one-cycle core reset
  that lands on results waiting in every output buffer, a running training
  and a full load pipe, with requests on every `clk` port at X+1; the same
  with a two-cycle reset; a configuration reset that finds B and R waiting),
  failing on the release 1.4 RTL (`make reset-release-bad`), and counted in
  each level's sign-off as an extra bench;
- the placement patch (`flow/patch.tcl`, `eco/reset_release.tcl`) on each
  level's release 1.4 layout with the level's ECO stage after it, the grade's
  and the derivative's starts rebuilt from the release 1.2 RTL byte for byte,
  and the 800 MHz level frozen against release 1.2 (ports, pins, pin order,
  outline, placement, clock tree) with release 1.2's abstract;
- the three levels signed off with every check (run 27), their views in
  `views/`, `views/g900` and `views/compact`, and the release 1.2 layout
  still held to run 19 (`make check-release12`);
- specification section Reset release patch, review rows E1 to E5, run 27;
- the specification's corrections of this release: the default
  `LQ_DEPTH` of 44, the training hold with a group at the flush edge, the
  pins by edge at the release pitches, the models' replay timing, the squash
  of an empty group, the edges of the last-fetched-store table, waits of a
  group at R0, the edge of an event against a counter clear, the
  last-fetched-store table at reset and a write applied by K.

Open: nothing of release 1.5.

Known weaknesses of release 1.5, listed so that they are not lost:

- the bench cannot show the part of the one-cycle reset fault where
  `ldN_ready` stays low after X with six loads outstanding: the pin drops
  the result buffer's output valid at R, so the buffer has room again at X,
  and a pipe cannot hold six loads without that register full; the bench
  checks `ld0_ready` high at X+1 but its bad input does not look for it;
- the requests of the `core_reset` run at X+1 name entries that a group of
  the same edge allocates, against the integration notes, so only their
  edges and LQ indexes are checked, and a squash throws them away before
  the legal round whose content is checked exactly; `ret_load_limit` is not
  checked across the reset, and the configuration reset runs without core
  traffic;
- the sign-off proved equivalent the mutant that drops `~rst` from the
  hold branch of `drain_valid`: at the edge that ends a reset the register
  is already low, so its load branch is taken; the hold branches of the
  result buffers' output valids carry the same term;
- the 800 MHz level lost 19.1 ps of setup to the patch (+94.8 to +75.7 ps),
  on the load pipes' ready paths, and the grade 14.0 ps (+26.1 to +12.1 ps);
  hold at SS of the 800 MHz level fell from +3.8 to +3.5 ps;
- the patch takes its reset inputs from the reset trees by polarity and
  distance, so a tree net may gain a load far from its other loads (the
  flush valid's is 53 um away);
- the flow times with both corners loaded, which read the fresh layouts'
  setup 34 ps better than one corner at a time (run 27); the figures above
  are the sign-off's, one corner at a time;
- a release run scores coverage and mutants on the main bench alone, and
  the locked bench holds no reset of one cycle, so the reset release bench
  counts in no release score; it runs in `make signoff` and in CI.

Closed in earlier releases:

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
  (`make model`, `make model-bad`, at commit 5be69e4);
- the 900 MHz grade (release 1.3): its limits, configuration, design file,
  constraints and layout settings by level, its layout (runs 20 to 22), its
  own checks with the LEF boundary against release 1.2, and specification
  section 900 MHz grade with review rows G1 to G6;
- the compact derivative (release 1.4): its limits, configuration,
  floorplan by level with the density derived from the rows, its layout
  (runs 24 and 25) with both congestion maps, its own checks with the pin
  layers and the 46% floorplan refused, the frozen start of release 1.2's
  pins (`make check-release12-pins`), and specification section Compact
  derivative with review rows C1 to C5.

Known weaknesses of earlier releases, listed so that they are not lost:

- the derivative closed on its first floorplan, so its channels are the
  plan's rule (18.36 um, the shortest row piece with taps plus halos), judged
  by the congestion map and not narrowed or widened by a second attempt;
  its route stage's hottest windows read 98% of capacity beside the pipe 1
  and drain copies, and 0.9% of the die is above 100% by the router's
  figure against the release's 0.2%;
- the derivative's setup is +69.7 ps against the +60 ps goal, on the
  `fwd1_ready` paths into the pipe 1 result buffer; its flow reads hold
  2.0 ps better than the sign-off at FF (+10.0 against +8.0 ps);
- the derivative has 1,217 hold buffers against the 800 MHz level's 731,
  696 of release 1.4's 1,214 on input ports to `clk` registers (review row
  R24);
- the sign-off reads the derivative's frozen start as a netlist and refuses
  one without cells, so the start holds release 1.2's 13 macros beside its
  pins; its figures then count every cell of the derivative as added and 9
  macros as moved, and only ports and pin order are kept;
- the derivative's west-edge pins stand 0.342 um apart (release 0.388 um);

- the 800 MHz level keeps the flow that reads the constraints before any
  parasitics, so its reference registers are not the sign-off's (review row
  G6); its hold margins at sign-off (+4.0 ps at FF, +3.5 ps at SS) are what
  that flow and the patch left, and only the grade and the derivative read
  the constraints again;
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
  checks and the reset release bench: 2,107 s on release 1.4's commit with
  the machine idle (run 26), 2,440 s on commit 67e74e1 beside three
  sign-off runs (run 27) and 2,936 s on release 1.5's commit beside its
  release run (run 28), against an aim of 20 minutes;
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
case and its bad inputs, the reset release bench and its bad input, synthesis of both RTLs, the base layout
through global placement with its checks, the proof that the placed netlist
equals the base RTL, the early constraint check, and the 900 MHz grade and
the compact derivative through global placement with the sign-off's early
check on each.

| target | what it does |
|---|---|
| `make all` | the syntheses, the base layout to GDS in build/base, the metal-only ECO of release 1.2 to build/eco/final, the release layout to build/release/final, and the hand-off set in build/handoff with its manifest |
| `make release-layout` | the reset release patch on the release 1.2 layout, the ECO stage and the final stage, to build/release/final |
| `make reset-release`, `make reset-release-bad` | the three runs of the reset release bench, and the same runs failing on the release 1.4 RTL |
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
| `make g900` | the 900 MHz grade: its release 1.4 layout from the release 1.2 RTL in build/g900, the reset release patch on it in build/g900/release, and its hand-off set in build/g900/handoff |
| `make signoff-g900` | `make g900`, the grade's own checks and the grade's whole sign-off run; `SIGNOFF_FLAGS` as above |
| `make g900-own-checks` | the layout checks on the grade, with the LEF boundary against release 1.2 and their bad inputs |
| `make g900-handoff-update` | copies the grade's LEF, Liberty and SDC views into views/g900 |
| `make g900-release-paths`, `make g900-paths` | setup path classes at the grade's clock, of the release 1.2 layout and of the grade's own |
| `make compact` | the compact derivative: its release 1.4 layout from the release 1.2 RTL in build/compact, the reset release patch on it in build/compact/release, and its hand-off set in build/compact/handoff |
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
| eco/ | the functional patches of releases 1.2 and 1.5, the mapping of the first onto the spare cells and the gates of the second, and the scoreboard patch of release 1.2 |
| tb/ | the testbench, the clock-gate checker, the four-state reset bench and the macro models; all but the scoreboard are locked |
| model/ | the Python reference model, the case generator and the Murphi models |
| tests/ | directed cases, bad inputs of the own checks, the scan shift bench, the memory clock-gate checker, the CONTROL bit 2 bench, the reset release bench, the listed bench misses |
| constraints/ | SDC of the `func` and `shift` modes, with each level's periods and budgets in one table |
| flow/ | the layout scripts, by stage |
| scripts/ | the release set-up script, the own checks and the hand-off scripts |
| tools/ | everything that names the four tools |
| signoff/ | the sign-off configurations of the 800 MHz level, its base, the 900 MHz grade and the compact derivative, their shared parts, the specification's limits of the three levels and the pending list |
| doc/ | specification, interface, integration notes, review table, protocol models, rebank note |
| runs/ | the run table, run records and sign-off excerpts |
| views/ | LEF, Liberty (SS, FF) and SDC of the signed-off 800 MHz layout, generated by `make handoff-update`, in views/g900 those of the 900 MHz grade, generated by `make g900-handoff-update`, and in views/compact those of the compact derivative, generated by `make compact-handoff-update`, with the derivative's frozen start written by `make release12-pins-update` |
