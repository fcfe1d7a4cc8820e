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

The layout above is the routed block (191.9 x 119.9 um): the two load-pipe
store-data copies at the west edge, the drain copy at the south-east corner
and the predictor at the north edge.

## Targets and results

Figures come from commit 4f29bf7 (RTL frozen at commit fa8ac24), run
`07_hold_margin` in [runs/](runs/index.rst): `make signoff` in a clean clone,
which built the layout from the RTL, ran the own checks and one whole run of
the sign-off command that ended in SIGNOFF PASS. The bench, coverage,
mutant and gate-level simulation figures were renewed on commit fd58808; the
commits between the two change only the bench and the documents. The whole
run at commit eabba51 (see Status) repeated every figure. Sign-off figures are
the `signoff` command's own; figures that depend on the macros rest on their
typical-only Liberty views with a 10% derate and are estimates.

| target | specification | measured | by |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C, 5% OCV, 40 ps) | 1.25 ns met | +66.2 ps | sign-off, func |
| hold at FF (8 ps) and SS | met | +10.9 ps at FF, +28.4 ps at SS | sign-off, func |
| configuration clock | 2.5 ns, synchronous | met in the same runs | sign-off |
| scan shift | 10 ns | +4,380 ps setup, +10.9 ps hold | sign-off, shift |
| load address to forwarded data | at most 5 cycles | 5 edges | bench, latency run |
| store address to flush | at most 5 cycles | 4 edges | bench, latency run |
| throughput per 1,000 cycles: load lookups, store searches, store-data writes, drains | 2000, 1000, 1000, 1000 | 2000, 1000, 1000, 1000 | bench, workload run |
| cells | about 47,000 | 47,354 synthesized (47,341 by the sign-off count), 60,330 placed and routed | synthesis, sign-off |
| macros | 13, no withdrawn macro | 12 x 32x46 and 1 x 256x64; no 64x64 in netlist, DEF or GDS | own check |
| SLVT share | at most 32% | 0.37% | own check |
| outline | 1.6:1 at 46% starting utilization | die 191.916 x 119.880 um (1.601:1), 46.0% at the floorplan, 51.3% routed | layout, sign-off |
| static IR drop | 3% per rail | 1.85% VDD, 2.36% VSS | sign-off |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7 only, supply pins on M9 | sign-off |
| scan | 16 chains, 0 to 14 on clk within 1% | 760 to 761 flops (0.13%), chain 15 holds 55 cfg_clk flops | own check |
| clock trees | one per clock, balanced | mean insertion 275.3 and 252.0 ps at SS (23.3 ps apart), skew 46.4 ps | own check |
| DRC, LVS | no error beyond a stock block's | 0 and 0 (40,593 stock markers, not judged) | sign-off |

## Status

`make signoff` at commit eabba51, in a clean clone with an empty build folder,
ended in **SIGNOFF PASS** (29 checks passed, the rebuilt views and the record
among them; lock, frozen, antenna, levels and faults not applicable). It took
46 minutes at eight threads. Every own check in the same run passed, and each
also failed on its bad input. The lock check had no locked original to
compare with in a clean clone. Its figures equal those of run 07, which
recorded them at commit 4f29bf7 (bench figures renewed at fd58808). CI
(`.ci/run` in a clean clone with an empty HOME) passed in 14 minutes at
commit 0be8703, which differs from eabba51 only in documents and in one make
rule moved into tools/.

Closed:

- specification, interface, integration notes and review table in [doc/](doc/);
- the Murphi models of the port protocol and of the pipeline (`make model`);
- full RTL at `LQ_DEPTH` 44, the self-checking bench (twelve runs), coverage
  and mutants at their bars;
- constraints for the `func` and `shift` modes, synthesis, floorplan, power
  grid, scan, clock trees, routing, ECO stage, GDS and hand-off views;
- the own checks: scan shift through every chain, four-state reset
  simulation, SLVT share, clock-tree balance, withdrawn macro;
- `make signoff` from a clean clone, from synthesis to the verdict, with the
  committed views rebuilt equal and the recorded figures repeated;
- four ordering corners found in a second reading of the plan (R13 to R16 in
  [doc/design_review.rst](doc/design_review.rst)): a store that drains before
  its check finishes, a flush that transfers just after the squash that
  covers it, predictor waits for stores that resolved or left, and dispatch
  at the squash edge. The design already handled each, the specification
  now states each rule in full, and a directed test shows each and fails on a
  copy of the RTL with that mechanism broken;
- the two Murphi models follow the settled squash rules (no clamp of the
  limit, groups from R1 allocated from the restored tails, the flush register
  emptied at R1) and pass in 187 s and 203 s (`make model`, commit 7ed665f);
- the scoreboard checks `ret_load_limit` against one exact value at every
  edge, takes the `CONTROL` bits at the edges the specification gives, fails
  any load that retires after a store's check found it stale, and holds a
  told-to-wait load only as the integration notes allow.

No sign-off item is pending. Known weaknesses, listed so that they are not
lost:

- hold at FF has 10.9 ps of margin, bought with 3,650 more hold buffers
  ([runs/07_hold_margin.rst](runs/07_hold_margin.rst)), and the two clock
  trees now read 23.3 ps apart against the own limit of 30 ps;
- the IR check counts each memory at its Liberty power plus the specification's
  1.2 mW (about 5.6 mW for a 32x46 macro), where the requirements assume 1.2 mW;
  the limit holds under that load;
- one control mutant survives, the clock-gate enable of store-queue entry 5
  (it only clocks those registers more often);
- the stale-load check of the bench cannot see a flush register left set
  after a squash (that shows only as a held `ret_load_limit`, which the exact
  limit compare catches);
- the bench never squashes at a store without the loads younger than it,
  which the integration notes rule out; the RTL kills a discarded store's
  check only through its matched loads, which is the same under that rule;
- the Murphi models are cut down to finish in five minutes (a branch squash
  takes no load issue or store data at its own edge, and dispatch responses
  have no latency in the pipeline model), and liveness is not checked, so a
  copy that keeps the flush register set after a transfer at R1 ran without
  an error until it was stopped
  ([doc/protocol_models.rst](doc/protocol_models.rst));
- the scan shift simulation runs without cell delays; shift timing is the
  sign-off command's;
- the latencies are measured by the bench and held to their bounds by the
  sign-off command's goals, with no separate script;
- the store-set predictor is about 11,300 cells against the plan's 6,500.

## RTL freeze

The RTL is frozen at commit fa8ac24 with `LQ_DEPTH` 44, the depth nearest the
planned 47,000 cells ([runs/01_depth_sweep.rst](runs/01_depth_sweep.rst)).
Synthesis gives 47,354 cells and 8,888.9 um2 with the macros. The outline is
fixed at 46% utilization and 1.6:1: die 191.916 x 119.880 um (23,006.9 um2),
core 187.596 x 115.560 um (21,678.6 um2), 3474 sites by 428 rows. Later RTL
changes need a reason from a report, a review or a failing test, named in
their commit.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command on the sources (lock, design, bench, coverage,
mutants), synthesizes, takes the layout through global placement with its
checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies, the floorplan and scan targets), proves the
placed netlist equal to the RTL and runs the early constraint check.

Other targets:

| target | what it does |
|---|---|
| `make all` | synthesis to GDS, the hand-off views in build/views and their committed form in build/handoff |
| `make handoff-update` | copies a new set of hand-off views into views/ (generated files: commit them with the layout change that made them) |
| `make signoff` | the whole layout, the own checks and the whole sign-off run; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make bench` | the twelve bench runs in Verilator |
| `make model` | the two Murphi models (needs rumur; outside CI) |
| `make own-checks` | the project's own checks and their bad-input runs |

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), together with Verilator,
OpenROAD, KLayout, Python 3 and the ASAP7 platform. The release set-up script
(`scripts/release_setup.py`) copies the platform into build/ without the
withdrawn 64x64 two-port macro, and every step reads that copy.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | the testbench, the four-state reset bench and the macro models |
| model/ | the Python reference model, the case generator and the Murphi models |
| tests/ | directed cases, bad inputs of the own checks, the scan shift bench |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | the layout scripts, by stage |
| scripts/ | the release set-up script and the own checks |
| tools/ | everything that names the four tools |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes, review table, protocol models, rebank note |
| runs/ | the run table, run records and sign-off excerpts |
| views/ | the LEF, Liberty (SS, FF), netlist and SDC hand-off views of the signed-off layout, generated by `make handoff-update` |
