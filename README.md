# Ancona-LSQ

Ancona-LSQ is the load-store queue of a server core that keeps total store
order. It sits behind two load pipes and one store-address pipe, forwards
store data to loads (full and partial), checks each resolving store address
against the younger loads that have already executed and flushes the oldest
one that read stale bytes, drains retired stores to the L1 in program order,
and tells dispatch which loads must wait through a store-set predictor. It is
one flat hard block in ASAP7 at 800 MHz: a 44-entry load queue, a 48-entry
store queue, three store-data copies on twelve 32x46 two-port macros and the
predictor on one 256x64 macro, about 47,000 cells.

![Routed layout](runs/ancona_lsq.png)

The routed block is 191.9 x 119.9 um. The two load-pipe store-data copies sit
at the west edge, the drain copy at the south-east corner and the predictor
at the north edge.

## Release 1.1

Release 1.1 is commit 4db75de. It is the same block as release 1.0, with the
same limits, outline, macros, ports, latencies and throughput, and three
changes:

- each memory port's clock is gated with its enable in the memory wrappers
  (an RTL change after the freeze, whose reason is the release 1.0 power
  report: the 32x46 macro's Liberty view charges every clock edge;
  [runs/12_memory_clock_gates.rst](runs/12_memory_clock_gates.rst));
- each scan chain is stitched again along the clock tree once it is built,
  so a scan hop's capture flop is clocked no later than its launch flop
  within a subtree ([runs/10_scan_order.rst](runs/10_scan_order.rst));
- hold repair keeps 60 ps of setup at SS, so a short branch's hold buffer
  goes on its own pins
  ([runs/11_hold_repair_setup.rst](runs/11_hold_repair_setup.rst)).

`make signoff` with the release bars (`SIGNOFF_FLAGS=--release`), run in a
clean clone of 4db75de with an empty build folder, ended in SIGNOFF PASS with
30 checks passed, the lock and the goals of power and setup among them, and
every own check passing and each failing on its bad input
([runs/13_release.rst](runs/13_release.rst)). CI passed on the same commit.
The hand-off set is built by `make handoff` (part of `make all`) into
build/handoff, with a manifest; the integration notes describe it. The
commits after 4db75de add the release record, this README and a flat read
of the hand-off set (`make flat-read`); none changes the design, the layout
or the sign-off configuration.

Release 1.0 is commit ad1aaff. No tag names it. It builds as it did: clone
the repository, check out ad1aaff, and run
`make signoff SIGNOFF_FLAGS=--release` with an empty build folder; its README
gives its figures. Built that way beside the lock after release 1.1, it
passed again with 30 checks, the lock among them, and the same figures
(86.15 mW, setup +37.8 ps at SS, hold +6.9 ps at FF; see the release 1.1
record).

## Targets and results

Figures come from run 13, the release run at commit 4db75de, which repeated
every recorded figure of run 12
([runs/12_memory_clock_gates.rst](runs/12_memory_clock_gates.rst)) exactly.
Release 1.0 figures come from its release run (run 09). Sign-off figures are
the command's own. Every figure that passes a memory rests on the
memories' typical-only Liberty views with a 10% derate and is an estimate.

| target | specification | release 1.0 | release 1.1 | by |
|---|---|---|---|---|
| power in the workload window at TT | at most 65 mW (release 1.1) | 86.15 mW | 53.69 mW | sign-off, goal |
| core clock, setup at SS (0.63 V, 100 C, 5% OCV, 40 ps) | 1.25 ns met, at least +60 ps (release 1.1) | +37.8 ps | +67.9 ps | sign-off, `func`, goal |
| hold buffers | at most 1,500 (release 1.1) | 3,373 | 784 | own check |
| hold at FF (8 ps) | met in both modes | +6.9 ps | +6.5 ps | sign-off, both modes |
| configuration clock | 2.5 ns, synchronous | met | met | sign-off |
| scan shift, `scan_en` timed | 10 ns | +3,905 ps | +3,810 ps | sign-off, `shift` |
| load address to forwarded data | at most 5 cycles | 5 edges | 5 edges | bench, latency run |
| store address to flush | at most 5 cycles | 4 edges | 4 edges | bench, latency run |
| throughput per 1,000 cycles: load lookups, store searches, store-data writes, drains | 2000, 1000, 1000, 1000 | met | 2000, 1000, 1000, 1000 | bench, workload run |
| cells | about 47,000 | 47,143 synthesized, 55,657 routed | 47,138 synthesized, 53,185 routed | synthesis, sign-off |
| standard-cell area | none set | 8,799.8 um2 | 8,641.1 um2 | sign-off |
| macros | 13, no withdrawn macro | 12 x 32x46, 1 x 256x64 | the same, behind 25 clock gates | own check |
| SLVT share | at most 32% | 0.45% | 0.43% | own check |
| outline | 1.6:1 at 46% starting utilization, die at most 23,007 um2 | die 191.916 x 119.880 um | the same | layout, sign-off |
| static IR drop | 3% per rail | 1.84% VDD, 2.36% VSS | 1.18% VDD, 1.25% VSS | sign-off |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7 | the same | sign-off |
| scan | 16 chains, 0 to 14 on `clk` within 1% | 760 to 761 flops | 760 to 761 flops, chain 15 holds 55 `cfg_clk` flops | own check |
| clock trees | one per clock, balanced | means 9.5 ps apart at SS | means 3.0 ps apart at SS, 12.4 ps at FF, skew 53 ps | own check |
| DRC, LVS | no error beyond a stock block's | 0 and 0 | 0 and 0 | sign-off |

## Status

Signed off: no sign-off item is pending, and release 1.1 passed with the
release bars and the goals of power and setup. CI (`.ci/run` in a clean clone
with an empty HOME) passed in 13 minutes at commit 4db75de.

Closed:

- specification, interface, integration notes with the hand-off section,
  review table (R1 to R24), rebank note with the memory clocking, and protocol
  models in [doc/](doc/);
- full RTL at `LQ_DEPTH` 44, frozen at commit fa8ac24 (the depth nearest the
  planned 47,000 cells, [runs/01_depth_sweep.rst](runs/01_depth_sweep.rst)),
  with the memory clock gates added after the freeze (commit 3c8570b); the
  outline is fixed at die 191.916 x 119.880 um and core 187.596 x 115.560 um,
  3474 sites by 428 rows;
- the self-checking bench (twelve runs), coverage and mutants at their bars,
  the clock-gate check and the memory clock-gate check, which hold every gate
  to the rules in the specification on all twelve runs;
- constraints for `func` and `shift` (with `scan_en` timed in `shift`),
  synthesis, floorplan, power grid, scan, clock trees with the gated memory
  clocks, routing, ECO stage, GDS and the hand-off set with its manifest
  (`make handoff`);
- power 53.69 mW against 86.15 mW, 784 hold buffers against 3,373, and
  setup at SS +67.9 ps against +37.8 ps;
- the own checks: scan shift through every chain, four-state reset
  simulation, both clock-gate checks, SLVT share, clock-tree balance,
  withdrawn macro and the hold-buffer count, each with a bad input that
  fails;
- the Murphi models of the port protocol and of the pipeline, with a progress
  check in the pipeline model (`make model`, `make model-bad`, at commit
  5be69e4; [doc/protocol_models.rst](doc/protocol_models.rst)).

Open:

- the bench does not catch the surviving control mutant (see below), so the
  clock-gate rule is checked by the own clock-gate check, which fails on
  another faulty gate enable instead.

Known weaknesses, listed so that they are not lost:

- about 560 hold buffers sit on the input paths: every input has a minimum
  external delay of 0, and the derates put the two clocks of an input's hold
  check about 24 ps apart at FF; the port registers lie within 13 ps of the
  mean arrival, and the limits allow no minimum input delay above 0, so
  neither remedy removes them (review row R24);
- hold at FF rests on the flow's 8 ps margin, set from a measured gap of at
  most 5.3 ps between the flow's extraction and the sign-off's (run 07);
- setup at SS sits 7.9 ps above the 60 ps goal; the floor in hold
  repair works on estimated wires, and nothing but the sign-off checks the
  extracted result against it;
- the scan order is made on estimated clock arrivals, and the floorplan check
  reads the placed DEF from before it, so only the scan trace on the final
  netlist checks the reordered chains;
- the memory clock-gate check takes the forward decision and the predictor's
  training handshake from inside the block, and runs in `func` only;
- synthesis warns that the drain copy's bank-select flop gives an unknown
  `drain_mask` from power-up since the gates went in; the four-state check
  passes because it judges control outputs, and the sign-off's netlist
  simulations from random starts passed;
- the IR check counts each memory at its Liberty power plus the
  specification's 1.2 mW (about 5.6 mW for a 32x46 macro), where the
  requirements assume 1.2 mW; the limit holds under that load;
- two mutants survive, and the bars hold (29 of 30, 19 of 20): one fixes the
  wrap compare of store-queue entry 5's allocation range, which changes
  nothing that the block can reach after a reset, and one, drawn since the
  memory gates went in, drops the reset of `retire.port_valid`, which clears
  without it because `ret_ready` is low whenever `rst` is high; the sign-off
  command proves neither within its time limit, and no test can tell either
  apart from the design;
- the bench never squashes at a store without the loads younger than it,
  which the integration notes rule out; the RTL kills a discarded store's
  check only through its matched loads, which is the same under that rule;
- the Murphi models are cut down to finish in five minutes; the progress
  check follows one fixed behaviour of the neighbours, and the ports model
  relies on its deadlock check;
- the scan shift simulation runs without cell delays; shift timing is the
  sign-off command's;
- the clock-tree balance reads a few picoseconds apart by the flow, the own
  check and the sign-off command, a difference that was not traced;
- the Liberty views are estimates, because the memories have typical-only
  views, and the GDS and SPEF are not committed;
- the store-set predictor is about 11,300 cells against the plan's 6,500.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command on the sources (lock, design, bench, coverage,
mutants), the two clock-gate checks, synthesis, the layout through global
placement with its checks, the proof that the placed netlist equals the RTL
and the early constraint check.

| target | what it does |
|---|---|
| `make all` | synthesis to GDS and the hand-off set in build/handoff with its manifest |
| `make signoff` | `make all`, the own checks and the whole sign-off run; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `--release` applies the release bars |
| `make handoff-update` | copies the LEF, Liberty and SDC views of a new layout into views/ |
| `make bench` | the twelve bench runs |
| `make model`, `make model-bad` | the two Murphi models, and the pipeline model's failing copy (needs rumur; outside CI) |
| `make own-checks` | the project's own checks and their bad-input runs, the hold-buffer count among them |
| `make hold-classes`, `make hold-correlation` | hold buffers by class, and hold slack on the flow's against the sign-off's extraction |
| `make flat-read` | the hand-off set read flat in OpenSTA at SS and at FF, as the parent reads it |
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
| tb/ | the testbench, the clock-gate checker, the four-state reset bench and the macro models |
| model/ | the Python reference model, the case generator and the Murphi models |
| tests/ | directed cases, bad inputs of the own checks, the scan shift bench, the memory clock-gate checker |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | the layout scripts, by stage |
| scripts/ | the release set-up script, the own checks and the hand-off scripts |
| tools/ | everything that names the four tools |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes, review table, protocol models, rebank note |
| runs/ | the run table, run records and sign-off excerpts |
| views/ | LEF, Liberty (SS, FF) and SDC of the signed-off layout, generated by `make handoff-update` |
