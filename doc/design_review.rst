Ancona-LSQ design review
========================

The plan was reviewed before any design work, against the requirements and
the plan alone. Concrete cases were worked through it step by step and its
budgets recomputed. Each fault below was shown with a failing case, and the
plan was fixed before the RTL was written.

R13 to R16 come from a second reading of the plan, after the RTL freeze. The
design at the freeze already behaved as their fixes say, and the tests named
were added and pass on it. Each test fails on a copy of the RTL with that one
mechanism broken. The specification now states the rules of R14 to R16 in
full.

R17 to R19 come from the hold buffers and clock figures of the first signed-off
layout (run 07). The plan's clocking and constraints were changed as their
fixes say, and run 08 shows the result.

R20 comes from the setup slack of run 08. The flow was changed as its fix says,
and run 11 shows the result.

R21 to R24 come from the power report of the release 1.0 sign-off and the hold
buffers of run 08. R21 is an RTL change after the freeze. Runs 10 and 12 show
the results.

R25 to R30 come from the work on release 1.2: the CONTROL bit 2 bench, the
base layers with spare islands (run 14) and the metal-only ECO (run 15).
R31 onwards come from the release 1.2 sign-off work that followed it.

G1 to G5 come from a reading of the 900 MHz grade's plan and limits against
the release's records (runs 13, 16 and 19), before the grade was laid out,
and G6 from the grade's first layout (run 21). The grade is the subject of
the specification's section 900 MHz grade.

C1 to C5 come from a reading of the compact derivative's plan and limits
against the release's records (runs 05, 19, 22 and 23) and the floorplan,
pin, macro, grid and spare scripts, before the derivative was laid out.
The derivative is the subject of the specification's section Compact
derivative.

E1 and E2 are faults of the ports at the start and end of a reset, found in
the RTL of all three levels after release 1.4. E3 to E5 come from the
layouts of their mend (run 27). The specification's section Reset release
patch covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 12 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A store address and a younger load to the same address transfer at one
       edge. The load searches before the store is in the queue, and the
       store's check samples the load queue before the load is executed, so
       the load keeps stale data.
     - serious, wrong data
     - The store address is written into its entry from the pins at the
       capture edge, and the check compares against the load queue as of that
       edge.
     - ``+test=forward``, ``+test=violation`` on both pipes, model
       ``lsq_pipeline``
   * - R2
     - With the load compare split over two cycles, the load is marked
       executed one edge late and the check misses it in the same way.
     - serious, wrong data
     - The load is marked executed at the end of its compare cycle. Until
       its forwarding fields follow, the check treats every byte as taken from
       the cache.
     - model ``lsq_pipeline`` at the split the RTL uses, ``+test=violation``
   * - R3
     - The flush register holds a load while ``flush_ready`` is low. Every
       older store has finished its check, so the reorder buffer retires the
       load with stale data and the flush later names a reused tag.
     - serious, wrong data
     - A check finishes only when its match has left the flush port or merged
       into an older flush, and no load at or past the flushed one may retire.
     - ``+test=backpressure``
   * - R4
     - A wrong-path store never sends its address. Holding ``ret_ready`` low
       for younger loads also blocks the squash on the same port, which is a
       deadlock. Holding it only for the head load lets a load retire before
       an older check ends.
     - serious, deadlock or wrong data
     - ``ret_ready`` falls only in reset. The block drives
       ``ret_load_limit`` and the reorder buffer retires no load at or past
       it.
     - ``+test=squash``, model ``lsq_ports`` (deadlock)
   * - R5
     - A result for a load that a squash has just discarded still transfers
       from its output flop. After a flush, a younger match enters the empty
       register and is sent before the squash arrives.
     - serious, recovery from a wrong tag
     - Such results may transfer at the squash edge and the edge after it,
       never later, and the neighbours drop them by tag. After a flush the
       register takes only older matches until its squash.
     - ``+test=squash``, model ``lsq_ports``
   * - R6
     - With every input registered, ``fwd0_ready`` reaches the output register
       a cycle late, so a result is lost, sent twice, or the port runs at half
       rate. Drain, flush and dispatch response have the same fault.
     - serious, throughput or lost data
     - Each output port's ready drives its register enable and skid pointer
       directly, within the port budget.
     - ``+test=backpressure``, ``+test=workload``, ``+test=random``
       (seeds 1, 2)
   * - R7
     - A store and a dependent load of one store set dispatch in one group.
       The lookup reads the table as it was before the group, so the load
       never waits and is flushed on every iteration.
     - serious, repeated flushes
     - A load waits for the youngest older store slot of its set in the group
       ahead of the table, and the table takes the youngest store slot of each
       set.
     - ``+test=predictor``
   * - R8
     - Store data is written to all twelve macros. A write to entry 5 also
       writes word 5 of the upper bank, entry 37, in all three copies.
     - serious, wrong data
     - A write enables only the bank that holds the entry, six macros in all.
     - ``+test=forward`` (entries 5 and 37, forwarded and drained)
   * - R9
     - ``rst_n`` is first sampled at an edge while a ready computed before it
       is high. A load transfers into logic that is in reset and is lost. A
       configuration reset loses an AXI write the same way.
     - serious, missed requirement
     - Each reset is registered once and resets its logic from the next edge.
       The ready flops take the reset pin directly.
     - ``+test=core_reset``, ``+test=cfg_reset`` (each reset alone in
       mid-traffic, and an access in the first cycle after it)
   * - R10
     - The cell table did not add up, the store-set table and the drain
       address select were undercounted, and no outline was given for 40 or
       64 entries.
     - moderate, area plan wrong
     - The table was corrected to about 48,800 cells at 48 entries, with
       outlines for 40, 48 and 64.
     - the first synthesis count and the choice of ``LQ_DEPTH``
   * - R11
     - ``cfg_clk`` reaches its pin after ``clk`` by the divider's delay, which
       the constraints did not model, so hold from ``clk`` to ``cfg_clk`` was
       optimistic.
     - moderate, silicon hold risk
     - The integration notes allow 0 to 50 ps, and the SDC carries it as
       source latency on ``cfg_clk``.
     - sign-off hold at the fast corner in ``func``
   * - R12
     - Counters on ``cfg_clk`` see one-cycle ``clk`` events only at every
       other edge and miss half of them.
     - moderate, wrong counts
     - The counters run on ``clk``, and the AXI side reads them as a stable
       synchronous value.
     - ``+test=axi`` (single-cycle events)
   * - R13
     - A store's address matches a younger load that read the cache while
       ``flush_ready`` stays low. The store retires and drains, its entry
       and its check-pending bit go, and the limit moves past the load,
       which retires with stale data.
     - serious, wrong data
     - The limit also holds the load in the flush register, pending or sent,
       until its squash. A store retires at its address edge at the
       earliest, so it drains at S0+4, after its match reached the register
       at S3.
     - ``drain_before_check`` in ``+test=violation``
   * - R14
     - A squash discards the load of a pending flush, and the flush still
       transfers at the edge after it. The register then keeps filtering
       for a load that no squash will come for, and a load of the new path
       that read stale data is never flushed.
     - serious, wrong data
     - A squash that discards the held load empties the register at R1,
       whatever the flush did at R0 and R1.
     - ``squash_covers_flush`` in ``+test=squash``
   * - R15
     - The last-fetched-store table keeps a store after it resolved, drained
       or was squashed, so a load waits for an address that has already gone,
       and the core stops.
     - serious, deadlock
     - An address transfer clears the store's entries and a squash clears the
       table. A store that resolves between the lookup and the response can
       still be named, and the core then counts every address transfer up to
       the response edge.
     - ``stale_waits`` in ``+test=predictor``
   * - R16
     - A dispatch group transfers at the squash edge. Allocated from the
       restored tail, its store is one the core regards as discarded, so it
       never sends an address and the SQ stops.
     - serious, deadlock
     - A group that transfers at the squash edge is discarded without an
       entry or a response. Groups from the edge after it are allocated and
       answered, and dispatch sends only the new path from then on.
     - ``dispatch_at_squash`` in ``+test=squash``
   * - R17
     - The memories' clock pins hang at the level of the register tree's
       leaves. The 32x46 macro asks 50 ps of input hold, which fell on the
       write data registers: 309 hold buffers in run 07, while setup into the
       memories had 237 ps to spare.
     - minor, area
     - The memory clock buffers hang two tree levels above the leaves, about
       50 ps at FF ahead of the registers.
     - run 08, 5 hold buffers on memory inputs
   * - R18
     - The ``cfg_clk`` divider window of 0 to 50 ps is a source latency
       window, so it also lies between a ``cfg_clk`` port and its own
       registers, where the divider's delay is common to both ends. An AXI
       input then needs 58 ps of hold at FF.
     - minor, area
     - The window's middle is a 25 ps source latency and its half width
       25 ps of uncertainty between the two clocks only.
     - run 08, 4 hold buffers on ``cfg_clk`` inputs
   * - R19
     - Both modes hold ``scan_en`` by case analysis, so its tree to every scan
       flop and clock gate test enable is never timed. Timed on run 07's
       layout, one scan flop missed hold by 27 ps in shift mode.
     - serious, scan
     - Shift mode times ``scan_en`` as an input, and hold repair frees it.
     - run 08, sign-off shift timing
   * - R20
     - Hold repair keeps no setup slack of its own. A short branch that leaves
       a gate with long paths gets its hold buffer ahead of that gate: in run
       08 a 56 ps buffer on the ``fwd1_ready`` paths took setup at SS from
       +66.2 to +37.8 ps.
     - moderate, setup margin
     - Hold repair leaves at least 60 ps of setup at SS, so the buffer goes on
       the short branch's own pins.
     - run 11, sign-off setup in ``func`` at SS
   * - R21
     - The plan clocks every memory port at every edge. The Liberty view of the
       32x46 macro charges 1.345 pJ on each edge of ``rclk`` and ``wclk``
       whatever the enables, so the twelve macros took about 52 of the
       block's 86.15 mW, while a write uses one bank of each copy and a read
       one bank of one copy.
     - serious, power
     - Each memory port's clock is gated with its enable in the wrapper,
       with ``scan_en`` as test enable.
     - run 12, sign-off power; the memory clock-gate check
   * - R22
     - Scan chains are stitched by location before the clock tree exists, so
       a hop often runs from an earlier clock leaf to a later one. Run 08 had
       2,774 hold buffers on scan inputs.
     - minor, area
     - Each chain keeps its flops and is stitched again along the built tree,
       latest subtree first.
     - run 10, hold buffers by class; scan shift check
   * - R23
     - A clock gate with a buffer behind it, hung where the memory clock
       buffers were, clocks the macro about 85 ps after the gate at SS, at the
       registers' mean arrival. Hung one level higher, all 25 gates shared one
       net near the root with 200 ps of clock slew.
     - minor, hold
     - Each memory gate is placed at its pin as the x5 gate, with no buffer,
       two levels above the nearest leaf.
     - run 12, memory clock arrivals and hold buffers
   * - R24
     - The plan put the input hold padding down to port registers clocked up
       to 30 ps after the mean. They lie within 13 ps of it. The gap is the
       5% derate on about 160 ps of clock latency at FF, between the early
       clock of the reference register that launches an input and the late
       clock of the port register, with no common path between them.
     - minor, area
     - None within the specification, whose limits allow no minimum input
       delay above 0. The plan states the cause, and about 560 input hold
       buffers stay.
     - run 11, input hold paths read by interface
   * - R25
     - The locked ``axi`` case writes 0xFFFFFFFE to CONTROL and expects it to
       read 0x2 afterwards. With CONTROL bit 2 read-write, the block reads
       0x6, and the case fails with four read-back errors. The sign-off's
       coverage and mutant checks need every bench run to pass, so they give
       no score on the release 1.2 RTL.
     - serious, verification
     - None in the design, whose register follows its specification. The
       case was regenerated from the reference model with the bit (R31), and
       the scoreboard now carries the bit (R38). Closed by R38.
     - CONTROL bit 2 bench, runs ``apply``, ``training``, ``reset``; bench
       run ``axi``
   * - R26
     - The memory gate checker counted every flush as a training request, so
       with bit 2 set a training that no flush asked for would have passed.
     - minor, verification
     - The checker carries the bit to ``clk`` as the block does and asks for
       a training only for a flush that transferred with the bit clear.
     - ``make memory-gate-check-train-bad``
   * - R27
     - The kit has no two-input multiplexer cell, which each spare island
       must carry.
     - minor, ECO
     - An ``AO22x1`` with one of the island's inverters on its select pair
       stands in for it.
     - spare check, run 14
   * - R28
     - The direct mapping of the bit's patch gates the flush transfer into
       the base's training gate. Both nets of the transfer run on M6 and M7
       in the base, so rerouting either would change the upper masks.
     - major, ECO
     - The patch taps the gate's output, which lies on M2 and M3, for two
       spare gates more. The edit refuses any tap above M5.
     - ``make metal-eco-bad``, run 15
   * - R29
     - The open rows of release 1.2 are keyed by the block's name, and a row
       under which nothing fails is an error. The base, which carries the
       release 1.1 RTL and passes the locked bench, failed on them.
     - minor, sign-off
     - The base is signed off under a name of its own. Its configuration
       includes the block's limits, which the lock then does not judge.
     - base sign-off, run 16
   * - R30
     - The flow's extraction read the base's worst hold path at SS
       (``scan_in[6]`` to the head of chain 6) at +8.9 ps, the sign-off at
       +1.2 ps. The 8 ps hold margin was set from a gap of 5.3 ps at FF.
     - minor, hold
     - None in the base, which is built once. Hold at SS passes, and the ECO
       layout reads +3.8 ps there.
     - run 14, run 15
   * - R31
     - The reference model masked CONTROL to two bits, so the ``axi`` case
       that it wrote still read a reserved bit 2 back as 0. A change of the
       register map changes that case's expected read-backs.
     - minor, verification
     - The model carries bit 2 as the interface document states it, and
       ``make cases`` regenerated the case. It differs from release 1.1's
       only in the two CONTROL read-backs after the writes that set bit 2
       (0x6 for 0x2), and every other case is byte for byte the same.
     - ``make cases``, bench run ``axi`` (its own checks)
   * - R32
     - The locked scoreboard treats CONTROL as two bits. It expects a
       read-back without bit 2, trains its predictor model and counts
       TRAININGS at every flush, and expects ``disp_ready`` low at every
       flush edge, whatever the bit says. It fails the regenerated ``axi``
       run with two errors and the bit's main-bench case with ten, while the
       cases' own checks pass.
     - serious, verification
     - None in the design. Both runs stood in as listed misses with their
       exact error lines, and the bench, coverage, mutant and gate-level
       items stood open until the scoreboard carried the bit. Closed by R38.
     - ``make bench-case``, ``make gate-check``, bench runs ``axi`` and
       ``train_disable``
   * - R33
     - No run of the main bench set bit 2 around a flush, and a release run
       reads no extra bench, so coverage and mutants of the release 1.2 RTL
       would not have seen the bit's logic.
     - major, verification
     - The model writes a ``train_disable`` case, which the main bench plays
       as ``+test=predictor`` with ``+case`` and the sign-off lists among its
       runs. Its own checks fail on the base RTL.
     - ``make bench-case-bad``
   * - R34
     - The spare flops were not dont_touch, so a repair could have resized
       or removed one. Marking them at placement stops the flow, since the
       database refuses pin changes on a dont_touch cell and the scan
       stitching, the clock tree and repair must connect the flops.
     - minor, ECO
     - The spare gates and ties are dont_touch from placement on, the flops
       from the final stage on, and the metal-only ECO lifts the flag on
       exactly the spares it takes and sets it again. The spare check reads
       every spare of the base database as fixed and dont_touch.
     - ``make check-spares-bad`` (one spare unfixed)
   * - R35
     - The metal-only ECO's make rules went by file dates. A build folder
       whose files all had one date kept an ECO abstract older than the
       abstract's own fix, and a fresh checkout over a kept build would have
       rerun the whole ECO.
     - minor, flow
     - Each ECO step is keyed to a checksum of its inputs, as the layout
       stages are. The rebuilt abstract equals the base's.
     - a fresh checkout over a kept build reruns no ECO step
   * - R36
     - The sign-off takes at most twelve bench runs, and the main bench
       already had twelve, so a thirteenth run for the bit failed its design
       check.
     - minor, verification
     - The sign-off's list holds the bit's case in place of the second random
       seed. ``make bench`` still runs both seeds, and the base keeps the
       twelve runs of release 1.1.
     - design check
   * - R37
     - The regenerated ``axi`` case expects bit 2 to read back, so the base,
       which carries the release 1.1 RTL, failed it in its sign-off and in
       its own clock-gate checks.
     - minor, verification
     - The model writes the base's ``axi`` case with the two CONTROL bits of
       release 1.1, which equals release 1.1's case byte for byte. The
       base's sign-off and checker runs play that copy.
     - base sign-off, ``make signoff-base``
   * - R38
     - The scoreboard held CONTROL to two bits, trained at every flush and
       expected ``disp_ready`` low at every flush edge. In run 18 it failed
       the ``axi`` run (two read-backs of 0x6, expected 0x2) and the
       ``train_disable`` run (ten errors), on the RTL and both netlists, so
       the release run gave no coverage or mutant score.
     - serious, verification
     - The scoreboard reads CONTROL back with three bits, and a flush that
       takes bit 2 set trains nothing, counts no TRAININGS and brings no
       ``disp_ready`` or wait window of its own (``eco/scoreboard.patch``).
       Every other expectation is unchanged. Closes R25 and R32.
     - bench runs ``axi`` and ``train_disable``, ``make bench-case-bad``,
       ``make bench-control-bad``, run 19
   * - R39
     - The interface document let a flush between the AW or W transfer and
       the B transfer of a CONTROL write take either value of bit 2. A
       scoreboard cannot judge such a flush, and a block that decided at a
       different edge in that window would have passed.
     - minor, verification
     - The document names the edge, which the block already had: a flush at
       ``clk`` edge E takes the bit as it stood after edge E-2. The
       scoreboard models the block's register on the bit, and the
       ``train_disable`` case writes the bit on E-2 and on E-1.
     - ``make bench-control-bad`` (the bit one edge early and one edge late)
   * - R40
     - With the scoreboard carrying bit 2, the base, which carries the
       release 1.1 register map, would fail the read-back of its ``axi``
       case in its sign-off and checker runs.
     - minor, verification
     - The base bench takes the release 1.1 scoreboard, made by taking the
       scoreboard patch back out. It equals release 1.1's byte for byte.
     - ``make signoff-ci-base``, base sign-off
   * - R41
     - Only the base database's spares were checked by make. An ECO that
       left a spare unfixed, wired an unused one into the logic or put a
       patch pin on the wrong net would have reached the release layout
       unseen.
     - minor, ECO
     - The release database is held to the base and to the patch pin by pin
       (Spare cells in the specification). On the release layout all 531
       spares are in place, the 29 patch pins are on their nets and the 522
       unused spares are unchanged.
     - ``make check-spares-release-bad``
   * - G1
     - The +60 ps setup goal stood in the configuration part that both
       levels share, and the flow's hold repair kept a 60 ps setup floor. At
       1.111 ns the grade's goal would fail on paths that meet the clock,
       and hold repair would skip every end below 60 ps.
     - serious, hold and goals
     - Each level carries its own goals: the +60 ps goal moved to the
       800 MHz level's include, which its base shares, and the grade's goal
       is setup of at least 0. The flow's hold repair takes the setup goal
       of the level that it builds (0 in the grade).
     - grade sign-off (runs 22, 23); 1,164 hold buffers, setup +26.1 ps
   * - G2
     - The plan budgeted hold at FF alone, while the sign-off judges SS too,
       and release 1.2 had only +3.8 ps at SS, with the flow 7.7 ps kinder
       than the sign-off (R30).
     - serious, hold
     - Hold of at least 0 at SS and FF in both modes. The grade repairs hold
       to 10 ps, from the 7.7 ps gap; hold slack by class is in the run
       record. G6 found the larger part of the gap.
     - grade sign-off hold items at SS and FF (runs 22, 23);
       ``make hold-classes``
   * - G3
     - The load and forward budget is derived from 65%, while 810 ps is
       64.8% of 1.25 ns (723 against 720 ps).
     - minor
     - Kept at 65%, the share that the requirements state; it is 3 ps
       stricter on the block.
     - none
   * - G4
     - The macros' power figures (1.2 and 2.5 mW) are stated for 800 MHz, so
       power and IR drop at 900 MHz would be judged on about 2 mW too
       little.
     - moderate, power
     - The grade's limits scale them by 9/8 to 1.35 and 2.82 mW.
     - grade sign-off power and IR drop (runs 22, 23)
   * - G5
     - The 800 MHz level compares ``views/ancona_lsq*.lib`` and
       ``views/ancona_lsq_*.sdc`` with its rebuilt views, so the grade's
       views under those names would fail the released level.
     - serious, hand-off
     - The grade's views stand in ``views/g900``, which the 800 MHz level's
       patterns do not reach.
     - ``make signoff`` of the 800 MHz level at the release 1.3 commit
       (run 23)
   * - G6
     - The constraints pick each port budget's reference register at the
       mean clock arrival when they are read. The flow read them before any
       wire was estimated or extracted, the sign-off on its extraction, so
       the two picked different registers. On the grade's first layout the
       flow read +10.0 ps of hold at FF on ``sta_addr[7]`` into an SQ entry,
       the sign-off -3.9 ps (10 ends). With the same register picked, the
       two extractions differ by at most 4.3 ps at FF; the 7.7 ps of R30 was
       mostly this.
     - serious, hold
     - The grade's flow reads the constraints again once estimates or
       extracted parasitics are in place, in the tree, route, ECO, final and
       view stages. The 800 MHz level keeps its flow as built, so that its
       release layout stays as run 19 built it.
     - run 21 against run 22
   * - C1
     - The floorplan check failed any floorplan more than half a point from
       46% and read only unindented settings. The derivative holds 8,056 um2
       of cells and 1,928 um2 of macros in a 17,198 um2 core (58.1%), so the
       check would fail it, and a level's own settings would never be judged.
     - serious, own check
     - Each level's settings stand in one table of the flow settings, which
       the check reads too, and the check takes its targets by level: 46% at
       3,474 by 428 for the 800 MHz level and the grade, 58.0% at 3,096 by
       381 for the derivative.
     - floorplan check on the derivative (run 25); ``make
       check-floorplan-46``, the derivative's netlist floorplanned at 46%,
       refused for its settings, utilization and core
   * - C2
     - With the macros and halos taking about 3,080 um2, the derivative's
       rows hold 14,110 um2, which the placed cells fill to 57.5%. The
       release's fixed density of 0.60 leaves 2.5 points, and two sites of
       padding on the search fabric would pass it. Pin spread and
       timing-driven placement were already used.
     - serious, congestion
     - The derivative's density is its rows' fill plus 8 points (0.66), and
       padding gets only what that leaves. The load-pipe copies' channels
       (18.36 um or more) are the lever for the release's 117% spot at the
       pipe 1 copy.
     - global route of the first floorplan (run 24): no overflow, tightest
       spot 121%, 0.8% of the die above 100%; routed with 0 violations
   * - C3
     - Nothing held the derivative's pins to their order and layers. The
       grade's boundary check compares exact shapes, so it fails on every
       pin of a smaller outline, and the floorplan check reads only each
       pin's edge. ``ld1_`` before ``fwd0_`` on the west edge, or M2 for
       M6, would pass.
     - serious, hand-off
     - The sign-off's frozen table keeps ports and pin order against release
       1.2's pins and macros, written from its final DEF. ``make check-pin-layers``
       holds each pin's layer and shape size to the release LEF.
     - sign-off ``frozen`` of the derivative (run 25);
       ``make check-pin-layers-bad`` (``ld0_valid`` moved to M2)
   * - C4
     - The plan took hold handling "as in the grade", whose settings set the
       hold-repair setup floor to 0. At the +60 ps goal a floor of 0 lets
       repair put a 56 ps buffer on a net that the ``fwd1_ready`` paths
       share, which took the release from +66.2 to +37.8 ps in run 08.
     - minor
     - The derivative reads the constraints on parasitics as the grade does
       and keeps the 800 MHz level's 60 ps floor. Its setup repair aims at
       the goal plus 10 ps, and the ECO stage repairs below the goal (run 24
       found two ``fwd1_ready`` ends under 60 ps after extraction).
     - derivative sign-off setup and hold buffers (run 25)
   * - C5
     - The derivative could run under neither existing level name: under
       ``ancona_lsq`` the settings freeze the release's 3,474 by 428 core
       (23,007 um2, over the goal), and a new name stopped in the
       constraints' table and the settings. Both files feed every stage of
       the other levels, so adding rows re-lays them all.
     - minor
     - The derivative joins the constraints' table with the 800 MHz values
       and the settings' level table with its outline and density. The
       change that added them reran ``make check-release12`` and the grade's
       rebuild.
     - release 1.2 layout checksums and the grade's DEF, netlist, SPEF and
       LEF as run 22 at commit c2a0457 (run 25) and in the release run
       (run 26)
   * - E1
     - ``rst_n`` low at one edge only (X = R+1). The registered copy clears
       the state at X, but the output valid and ready flops took only the
       pin, so at X they loaded from the state that the reset discards:
       ``fwd0_valid``, ``fwd1_valid``, ``disp_resp_valid``, ``flush_valid``
       and ``drain_valid`` came back with their old content and transferred,
       and ``disp_ready`` stayed low after X while a training had been
       running.
     - serious, function
     - The ``clk`` output valid flops take ``rst_n & ~rst``, and the ready
       flops that hold the room of their queue ``rst_n & (rst | room)``.
       Resets of two cycles or more behave as before.
     - ``make reset-release`` (runs ``core_reset`` and ``core_reset_long``)
       and its bad input, the RTL before the change
   * - E2
     - A configuration reset that finds a B and an R waiting. ``axi_bvalid``
       and ``axi_rvalid`` took only the registered ``cfg_rst``, so they
       stayed high in the cycle after K and a handshake at K+1 was taken,
       against the AMBA AXI and ACE Protocol Specification, Clock and reset,
       Reset.
     - serious, protocol
     - Both valids take ``cfg_rst_n`` as the AXI readies do.
     - ``make reset-release`` (run ``cfg_reset``) and its bad input
   * - E3
     - The mend of E1 and E2 on the spare cells of the release 1.2 layout:
       the nearest free AO22 lay 8 to 42 um from each register, and the
       ``ld0_ready`` path from the ``fwd0_ready`` input fell from +114.0 to
       -18.3 ps at SS, ``disp_ready`` from +141.3 to +8.8 ps.
     - serious, timing
     - The release takes the mend as new gates placed beside their
       registers (E5) in place of spare cells.
     - run 27
   * - E4
     - The new RTL laid out afresh at the 800 MHz level, with the base's or
       the derivative's settings: the latest registers were clocked 48 ps
       later than in the base, the tree stage found 2,022 hold ends against
       635, and hold buffers on the ``ld`` and ``fwd`` input paths left
       +8.1 ps of setup at SS one corner at a time, where the flow with both
       corners loaded read +41.9 ps. The grade laid out afresh missed setup
       by 7.5 ps.
     - serious, timing
     - No fresh layout is used. The figures of a layout are judged one
       corner at a time before it is taken further.
     - run 27
   * - E5
     - The placement patch on the release 1.2 layout, which was read back
       from DEF, wrote an abstract with the supply straps as pins, unlike
       the release 1.2 and grade abstracts that the LEF boundary check
       compares.
     - minor, hand-off
     - The 800 MHz level keeps release 1.2's abstract, which the patch
       cannot change (no pin, outline or layer use changes). The grade and
       the derivative write theirs from the flow's own databases.
     - ``make check-lef-boundary`` of the grade; the 800 MHz level's
       ``rebuilt`` views

The review also worked these cases through the plan and found them consistent:
a store-data write against a forward read of the same entry, a drained entry
against forward reads in flight, partial forwarding and replay on two stores,
the 7-bit color compares at 40, 48 and 64 entries, full queues, the four
sustained rates, shift mode with the clock gates on ``scan_en``, the derated
macro timing, the port margins, pin density and the IR drop at the stated macro
powers.
