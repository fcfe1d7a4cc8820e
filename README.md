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

## Release 1.0

Release 1.0 is commit ad1aaff, tagged `v1.0`. `make signoff` with the release
bars (`SIGNOFF_FLAGS=--release`), run in a clean clone of that commit with an
empty build folder, ended in SIGNOFF PASS with 29 checks passed, every own
check passing and each failing on its bad input
([runs/09_release.rst](runs/09_release.rst)). CI passed on the same commit.
The hand-off set is built by `make handoff` (part of `make all`) into
build/handoff, with a manifest; the integration notes describe it.

After `v1.0`, run 10 changed the layout flow so that hold repair keeps 60 ps
of setup at SS ([runs/10_hold_repair_setup.rst](runs/10_hold_repair_setup.rst)).
Its layout passed the sign-off command's slack group with +66.0 ps of setup
at SS and +7.3 ps of hold at FF, and has 3,356 hold buffers. A whole sign-off
run has not been made on it, so the table below keeps the release figures.

## Targets and results

Figures come from run 09, the release run at commit ad1aaff, which built
the layout from the frozen RTL and repeated every recorded figure of run 08
([runs/08_hold_at_cause.rst](runs/08_hold_at_cause.rst)) exactly. Sign-off
figures are the command's own. Every figure that passes a memory rests on the memories'
typical-only Liberty views with a 10% derate and is an estimate.

| target | specification | measured | by |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C, 5% OCV, 40 ps) | 1.25 ns met | +37.8 ps | sign-off, `func` |
| hold at FF (8 ps) and SS | met | +6.9 ps at FF, +16.4 ps at SS | sign-off, both modes |
| configuration clock | 2.5 ns, synchronous | met in the same run | sign-off |
| scan shift, `scan_en` timed | 10 ns | +3,905 ps setup, +6.9 ps hold | sign-off, `shift` |
| load address to forwarded data | at most 5 cycles | 5 edges | bench, latency run |
| store address to flush | at most 5 cycles | 4 edges | bench, latency run |
| throughput per 1,000 cycles: load lookups, store searches, store-data writes, drains | 2000, 1000, 1000, 1000 | 2000, 1000, 1000, 1000 | bench, workload run |
| cells | about 47,000 | 47,156 synthesized (47,143 by the sign-off count), 55,657 placed and routed, 3,373 of them hold buffers | synthesis, sign-off |
| macros | 13, no withdrawn macro | 12 x 32x46 and 1 x 256x64; no 64x64 in netlist, DEF or GDS | own check |
| SLVT share | at most 32% | 0.45% | own check |
| outline | 1.6:1 at 46% starting utilization, die at most 23,007 um2 | die 191.916 x 119.880 um (23,006.9 um2, 1.601:1), 46.0% at the floorplan, 50.0% routed | layout, sign-off |
| static IR drop | 3% per rail | 1.84% VDD, 2.36% VSS | sign-off |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, supply pins on M9 | sign-off |
| scan | 16 chains, 0 to 14 on `clk` within 1% | 760 to 761 flops (0.13%), chain 15 holds 55 `cfg_clk` flops | own check |
| clock trees | one per clock, balanced | mean register arrivals 9.5 ps apart at SS (own limit 30), skew 24.0 ps | own check |
| power | none set | 86.15 mW in the workload window at TT | sign-off |
| DRC, LVS | no error beyond a stock block's | 0 and 0 (41,028 stock markers, not judged) | sign-off |

## Status

Signed off: no sign-off item is pending, and release 1.0 passed with the
release bars. CI (`.ci/run` in a clean clone with an empty HOME) passed in 13
minutes at commit ad1aaff.

Closed:

- specification, interface, integration notes with the hand-off section,
  review table (R1 to R20), rebank note and protocol models in [doc/](doc/);
- full RTL at `LQ_DEPTH` 44, frozen at commit fa8ac24 (the depth nearest the
  planned 47,000 cells, [runs/01_depth_sweep.rst](runs/01_depth_sweep.rst));
  the outline is fixed at die 191.916 x 119.880 um and core 187.596 x 115.560
  um, 3474 sites by 428 rows;
- the self-checking bench (twelve runs), coverage and mutants at their bars,
  and the clock-gate check, which holds every gate to the rule in the
  specification on all twelve runs;
- constraints for `func` and `shift` (with `scan_en` timed in `shift`),
  synthesis, floorplan, power grid, scan, clock trees, routing, ECO stage,
  GDS and the hand-off set with its manifest (`make handoff`);
- hold repair at its causes: 3,373 hold buffers where run 07 had 7,687, each
  class read from its paths (run 08);
- the own checks: scan shift through every chain, four-state reset
  simulation, clock-gate rule, SLVT share, clock-tree balance, withdrawn
  macro, each with a bad input that fails;
- the Murphi models of the port protocol and of the pipeline, with a progress
  check in the pipeline model under which a copy that keeps the flush
  register set after a transfer at R1 fails (`make model`, 190 s and 193 s,
  and `make model-bad`, at commit 5be69e4;
  [doc/protocol_models.rst](doc/protocol_models.rst)).

Open:

- the bench does not catch the surviving control mutant (see below), so the
  clock-gate rule is checked by the own clock-gate check, which fails on
  another faulty gate enable instead.

Known weaknesses, listed so that they are not lost:

- hold at FF has 6.9 ps of margin, on a scan hop; the flow's margin of 8 ps
  rests on a measured gap of at most 5.3 ps between the flow's extraction and
  the sign-off's;
- setup at SS fell from +66.2 to +37.8 ps in run 08, because a 56 ps hold
  buffer sits on the shared part of the `fwd1_ready` input paths (mended in
  run 10, see above);
- about 500 hold buffers sit on the input paths: every input has a minimum
  external delay of 0, and the derates put the two clocks of an input's hold
  check about 24 ps apart at FF; a 21 ps minimum, the fastest flop's clock to
  output, took out 286 of them in a trial, but the limits allow no minimum
  above 0;
- the IR check counts each memory at its Liberty power plus the
  specification's 1.2 mW (about 5.6 mW for a 32x46 macro), where the
  requirements assume 1.2 mW; the limit holds under that load;
- one control mutant survives: it fixes the wrap compare of store-queue
  entry 5's allocation range, which changes nothing that the block can reach
  after a reset, but the sign-off command cannot prove that within its time
  limit;
- the bench never squashes at a store without the loads younger than it,
  which the integration notes rule out; the RTL kills a discarded store's
  check only through its matched loads, which is the same under that rule;
- the Murphi models are cut down to finish in five minutes (a branch squash
  takes no load issue or store data at its own edge, and dispatch responses
  have no latency in the pipeline model); the progress check follows one
  fixed behaviour of the neighbours, with a stall limit of 12 edges against
  the passing model's longest of 11, and the ports model relies on its
  deadlock check;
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
mutants), the clock-gate check, synthesis, the layout through global
placement with its checks, the proof that the placed netlist equals the RTL
and the early constraint check.

| target | what it does |
|---|---|
| `make all` | synthesis to GDS and the hand-off set in build/handoff with its manifest |
| `make signoff` | `make all`, the own checks and the whole sign-off run; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `--release` applies the release bars |
| `make handoff-update` | copies the LEF, Liberty and SDC views of a new layout into views/ |
| `make bench` | the twelve bench runs |
| `make model`, `make model-bad` | the two Murphi models, and the pipeline model's failing copy (needs rumur; outside CI) |
| `make own-checks` | the project's own checks and their bad-input runs |
| `make hold-classes`, `make hold-correlation` | hold buffers by class, and hold slack on the flow's against the sign-off's extraction |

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
| tests/ | directed cases, bad inputs of the own checks, the scan shift bench |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | the layout scripts, by stage |
| scripts/ | the release set-up script, the own checks and the hand-off scripts |
| tools/ | everything that names the four tools |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes, review table, protocol models, rebank note |
| runs/ | the run table, run records and sign-off excerpts |
| views/ | LEF, Liberty (SS, FF) and SDC of the signed-off layout, generated by `make handoff-update` |
